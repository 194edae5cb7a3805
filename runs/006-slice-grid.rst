Slice grid over the memories
============================

The slice of run 005 failed only its static IR drop, at the two histogram
register files under the north edge. Each is 8.36 um wide, and the core's M5
straps stand 4.32 um apart, so only one or two strap pairs crossed a file's
M4 supply pins::

    fail drop/VDD: 0.691 % (at most 0.6), 4.84 mV
    fail drop/VSS: 0.661 % (at most 0.6), 4.62 mV

The memories' macro grid now adds its own M5 straps every 1.08 um and joins
them to M6 (commit ``26e864b``). The slice was run again from the floorplan
with the same netlist, and its whole sign-off run was recorded.

=========================  ===============  ===============
Figure                     Run 005          Run 006
=========================  ===============  ===============
IR drop, VDD               0.691%           0.503%
IR drop, VSS               0.661%           0.462%
Setup slack, all corners   +26.5 ps         +21.0 ps
Hold slack, all corners    +8.4 ps          +10.0 ps
Power, full load           45.71 mW         45.45 mW
Cell area                  8,122.4 um2      8,110.0 um2
Wire length                331,473 um       332,913 um
=========================  ===============  ===============

The run still ended in ``SIGNOFF FAIL``, for two reasons. The two pending
rows of the IR drop had nothing left under them and had to be removed. A new
miss appeared in ``electrical``::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[1]

The scan stitch puts a buffer in front of every scan output, but timing
repair is free to remove or replace it. In this run it replaced 29 of them
with its own buffers and removed the one on ``scan_out[1]``, whose last flop
also drives functional logic. The stitch now marks its buffers as not to be
touched, so that each scan output keeps a buffer of its own (run 007).

DRC passed on the routed slice with the denser straps, as did LVS, routing
and every timing check.
