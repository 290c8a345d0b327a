.. ============================================================================
.. reset_bypass.rst : reset crossing, port buffer and shift exceptions
.. ============================================================================

=================================================
Run L1: reset bypass, rst_n buffer, shift bound
=================================================

The layout of commit c67faa0 was rebuilt from synthesis to GDS at 3 threads
with four changes, and the sign-off command ran its structure, crossings,
electrical, exceptions and sdc checks on it. The changes became commit
c82a73d.

Run s01 failed crossings on ts_rst_n. Its crossing table listed the raw pin
reaching u_time_sync.captured, settled, running and every bit of time_gray,
all clocked by ts_clk, although they are reset only by the synchronized ts
reset. The netlist showed why. The test bypass ``test_mode ? pin : stage2``
of the ts reset synchronizer had been mapped into one OA222 cell::

  _2927_ OA222x2 (A1 = !test_mode, A2 = !pin, B1 = test_mode, B2 = !stage2,
                  C1 = !pin, C2 = !stage2)

The C term is the consensus term of the multiplexer. With test_mode held at 0
the output equals !stage2, but the pin still reaches it structurally, so the
check follows it on to every register behind. The core reset synchronizer had
been mapped as an AO32 without that term and passed. The bypass is now
written as ``stage2 | (test_mode & pin)``, the same function because the pin
clears stage2 asynchronously, and ccu_reset_sync is kept as a module. Both
copies then map to one AO21.

The other three changes: rst_n, which the flow's port buffering passed over,
gets an input buffer by insert_buffer; the shift SDC drops its ts_clk to clk
bound, since with scan_en at 1 every synchronizer stage takes a chain input
and no such path exists; and bits 29 to 12 of the enqueue word are listed as
unread inputs that the specification ignores.

=============  =========  =========  ==============================================
Check          Run s01    Run L1     Note
=============  =========  =========  ==============================================
structure      fail       pass       18 listed unread inputs
crossings      fail       fail       reset entry passes; the shift-mode entry
                                     matched nothing and was removed
electrical     fail       fail       port buffers pass; one scan_en leaf at
                                     320.1 ps against 320 ps of slew at SS
exceptions     fail       pass       12 exceptions, 62 excepted endpoints
sdc            fail       pass       23 of 23 items
=============  =========  =========  ==============================================

The slew miss led to a 5% slew margin in the repair after global routing.
The clock check of this build read 351.5 ps of insertion at SS against the
plan's 350 ps, which led to the SLVT clock buffers of commit c8cb63a. The
global route had no overflow, with SS setup +32.8 ps and FF hold +10.0 ps at
the gate, and the final layout read +43.2 ps and +12.1 ps on the flow's own
extraction with no router markers. Neither the whole sign-off run nor the
bench was run on this layout.
