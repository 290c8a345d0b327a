.. ============================================================================
.. incast_parked.rst : parked queues of one bank under an incast
.. ============================================================================

==============================================
Run B3: parked queues under an incast
==============================================

The incast run ends with eight parked queues and four fast queues in bank
11. Returns at full rate into that bank start before the wake window of the
parked queues opens and last one sweep pass of a busy bank (6,144 cycles)
beyond their targets. LATE_SLOTS is written as 1, which the base stepping
ignores. In the base, returns beat every wake, so the parked queues wake
after the incast. In the second stepping a wake past its target closes the
bank, and every parked queue must wake within the incast.

The first version ran at two cycles per slot, where a pass is up to 3,072
slots. Both steppings passed the testbench's own checks, but the internal
check of parked queues, which expects a wake within 1,100 slots of the
target, failed in the internal incast run::

  internal: queue 471 parked at slot 735 for target 1831 is not woken at slot 2965

At eight cycles per slot a pass is at most 768 slots, and the incast ends 30
slots after that. Both steppings then pass the testbench and the internal
bench. The table below gives the figures of the incast run at commit f625834.

=======================================  ==========  ===============
Figure                                   Base        Second stepping
=======================================  ==========  ===============
Slots from target to the woken visit     865         464
Last woken visit after the incast        543 cycles  within it
Reported lateness of the woken visits    15          15
Wake closings of the bank (internal)     none        25
=======================================  ==========  ===============

Every woken visit reported lateness 15, so the check that the reported
lateness covers the delay was not exercised by these runs.
