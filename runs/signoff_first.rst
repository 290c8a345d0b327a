.. ============================================================================
.. signoff_first.rst : first whole sign-off run of the routed layout
.. ============================================================================

====================================
Run s01: first whole sign-off run
====================================

The whole sign-off command ran on the routed layout of commit bbcb403 (RTL of
commit a241297, flow of commit 4df3881 with the scan_en net names of commit
88b86d3 rebuilt from the scan stage at 8 threads), with -j 8. It finished
after the first version of this record was written, with the verdict
SIGNOFF FAIL. Its checks are listed below.

=============  ========  ==========================================================
Check          Result    Figure or reason
=============  ========  ==========================================================
lock           pass
design         pass
size           pass      synthesized cells within 1.5 times the limit file's size
bench          open      13 of 14 runs; fastqueue fails on review case S4
coverage       error     not measured while fastqueue fails
mutants        open      not drawn while fastqueue fails
gatesim        fail      18 of 20; only fastqueue, on both netlists
equiv          pass      scan_en and test_mode held at 0
rtl            pass      180 of 41,833 points rest on 20,000 random cycles
crossings      fail      ts_rst_n traced through the time register (below)
placement      pass
macros         pass
grid           pass
lvs            pass      macros as black boxes; metal and vias traced to pins
drc            pass      the flow's deck, no rule beyond a stock block's
parasitics     pass
corners        pass
slack          pass      41 of 41 items
power          pass      156 mW at TT on the workload run
electrical     fail      rst_n has no input buffer
ir             fail      VDD 3.99% (27.9 mV), VSS 2.03% (14.2 mV), limit 2%
constrained    pass
clocks         pass      16 of 16 items
routing        pass
antenna        n/a
goals          pass      1.845 returns and 1.841 requests per cycle
faults         pass      the four-state fault case fails its run as it must
record         error     runs/signoff.csv had no row yet
structure      fail      18 unread inputs, enq_data[29:12], not yet listed
sdc            fail      shift resets bounded by 10 ns (limit 3.2); fixed in bbcb403
exceptions     fail      reasons (fixed in bbcb403); 6 shift exceptions match no path
=============  ========  ==========================================================

The worst slack of each mode and corner, from the command's own timing
reports, is listed below in ps.

======  ======  ======  ======
Mode    Corner  Setup   Hold
======  ======  ======  ======
func    SS      +45.3   +18.8
func    TT      +268.6  +20.0
func    FF      +347.7  +11.8
shift   SS      +3,041  +18.8
shift   TT      +3,092  +20.0
shift   FF      +3,121  +11.8
======  ======  ======  ======

The VDD drop peaks at the easternmost wheel macro (271.75, 122.78 um). The
feed sites stand in columns, VDD every 60 um from x = 43 um, so the nearest
VDD site is 49 um from that macro, and the block draws 156 mW against the
plan's 75 mW. Sites alternating in both directions, with M9 straps under
them, bring a VDD site within about 20 um of every point and are the next
change. The crossing failure reads::

  ts_rst_n to u_time_sync.time_gray[0]: stage 1 of 2 (u_time_sync.time_gray[0])
  must feed one flip-flop of its own clock and nothing else

The first reading of this failure, that the reset entry and the Gray entry
meet on the time register, was wrong. The crossing table of a later run
(run L1) shows the raw ts_rst_n reaching the time register
itself through the test bypass of its reset synchronizer, which synthesis had
mapped with a consensus term.

The run read the shift constraints from before commit bbcb403, which gives
every exception its reason and holds the resets released in shift; the early
run on the placed design passes sdc and exceptions with that file. Whether
the shift mode's crossing bound (ts_clk to clk) matches a path was not judged
again: with scan_en at 1 the synchronizers take their chain inputs, so it may
match none and then has to go.
