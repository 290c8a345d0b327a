# Bad input for flow/check_targets.py --only vt: two of three cells are
# SLVT, against a share of at most 35%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ccu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 279990 176580 ) ;
COMPONENTS 3 ;
    - u_intake/_0001_ NAND2xp5_ASAP7_75t_SL + PLACED ( 10000 10260 ) N ;
    - u_intake/_0002_ INVx1_ASAP7_75t_SL + PLACED ( 12000 10260 ) N ;
    - u_intake/_0003_ BUFx2_ASAP7_75t_L + PLACED ( 14000 10260 ) N ;
END COMPONENTS
END DESIGN
