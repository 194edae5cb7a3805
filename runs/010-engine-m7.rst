Engine M7 straps
================

Run 009 left the engine's IR drop at 2.206% (VDD) and 2.129% (VSS) against
1.8%. With every M9 strap fed as a source the drop had still been 1.30% (run
007), so most of it lay below M9. M7 is the only layer that carries the
current down to the slices' M6 pins, and its pairs, 0.544 um wide every
10.8 um, cover a tenth of the layer. Two trial analyses of routed engines
with denser M7 gave:

==========================================  ========  ========
M7 straps                                   VDD       VSS
==========================================  ========  ========
0.544 um pairs every 10.8 um (run 009)      2.20%     2.13%
0.544 um pairs every 5.4 um                 1.92%     1.87%
0.6 um pairs every 3.6 um, 1.2 um apart     1.62%     1.67%
==========================================  ========  ========

The last is committed. It takes a third of M7, which also carries the
stream nets and the other wires over the slices. The engine routed with 0
violations, and the flow's timing at SS went from +42.0 ps to +26.2 ps setup.

The engine was then judged with the same partial list as run 009 (``--only``
lock, power, ir, levels, electrical, crossings, slack, clocks, sdc,
exceptions, constrained, corners, parasitics, routing and grid)::

    FAIL  ir           2 of 4 items passed
            fail pending/drop/VDD: nothing fails under the pending row engine:ir:drop/VDD: remove the row
    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row engine:electrical:slew/*: remove the row

Both failures were only the pending rows, which are now removed: the drop is
1.62% (VDD, 11.3 mV) and 1.67% (VSS, 11.7 mV), and no pin is over its slew
limit, ``s_lit_tdata[222]`` included. Every other check in the list passed,
the level check among them, with setup +41.3 ps, hold +20.1 ps and 373.3 mW
at full load.

DRC, LVS and the function checks were not run on this layout, and the
engine's mutant score stays open.
