First make signoff from a clean checkout
========================================

``make signoff`` was run in a fresh clone of commit ``ca7ce5c`` with an empty
build folder and ``THREADS=10``. It synthesized both levels, took them through
the flow to GDS, ran the whole sign-off at each level (``--record``) and then
the project's own checks. The scripts of the last three own checks were added
in commits ``decd2c7`` to ``cfdf30b`` while the sign-off runs were going, and
the clone was brought up to ``cfdf30b`` before its make reached them; the flow,
constraints and sign-off configuration did not change in between.

Slice
-----

The slice's run ended in ``SIGNOFF PASS`` (27 checks passed; frozen, antenna,
rebuilt, levels, goals, faults and record not applicable).

==========================  ==============================================
Figure                      Run 008
==========================  ==============================================
Setup slack                 +23.1 ps (func, SS); TNS 0 in every mode and
                            corner
Hold slack                  +7.7 ps (func and shift, FF)
Power, full load            45.71 mW at TT
IR drop                     0.439% VDD, 0.483% VSS (limit 0.6%)
DRC                         no class beyond the stock blocks'
Coverage                    lines 100%, branches 99.875%
Mutants                     26 of 30 (86.7%), control 19 of 20
Cells, synthesis            41,990
Wire length                 330,860 um
==========================  ==============================================

Engine
------

The engine's run printed these failures before it was stopped::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 4 pins over; worst rebuffer2458/A 0.3667 ns (at most 0.32), rebuffer2194/A 0.3421 ns (at most 0.32)
    FAIL  crossings    3 of 4 items passed
            fail unlisted/func: 240 crossings with no [[crossing]] entry: scan_in[239] (asynchronous) to gen_slice[7].u_slice.scan_in[29] (core_clk).
    FAIL  ir           2 of 4 items passed
            fail pending/drop/VDD: nothing fails under the pending row engine:ir:drop/VDD: remove the row
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught

Every other check that ran passed: slack (45 of 45), clocks, corners,
constrained, exceptions, sdc, power, parasitics, grid, routing, placement,
macros, structure, equiv, rtl, size, design, bench, coverage, gatesim and
lvs.

=========================  ==============  ===============
Worst slack                Setup           Hold
=========================  ==============  ===============
func, SS                   +53.8 ps        +27.3 ps
func, TT                   +196.4 ps       +29.1 ps
func, FF                   +235.7 ps       +22.1 ps
shift, SS                  +5,039.5 ps     +27.4 ps
shift, TT                  +5,344.1 ps     +30.6 ps
shift, FF                  +5,496.2 ps     +22.1 ps
=========================  ==============  ===============

TNS is 0 in every mode and corner. Removal in shift mode, which failed by
115.6 ps in run 004, is now +44.5 ps at its worst (FF).

The IR item passed at 0.54% (VDD) and 0.47% (VSS), and so failed only on its
pending rows, but it is void. The engine's step asked the flow for the routed
slice once more, and the flow's last stage streamed the slice's GDS again with
a new date inside, 33 seconds after the slice's run had judged it. The
engine's run then found no slice run on the same GDS, noted that each slice's
power was only what Liberty states, and counted the slices with no power at
all (7.5 mW in all, against 371 mW in the trial of run 007). The check that
the two levels agree, which runs last, would have failed for the same
reason. The flow now runs its last stage only where the route is newer than
its GDS (commit ``7d245fe``).

DRC was the slowest step: its windows took about four minutes each, ten at a
time, on a loaded machine, and 564 were to be checked. The run was stopped
after 48 windows so that the own checks could run in the session, and DRC
counts as failed, not passed. The finished windows held markers of the stock
classes and of a few others that the slice's run also had in its raw
results and did not count (``M4.W.5``, ``M2.A.1``, ``GCUT.AUX.1``), and of
two that the slice's did not have (``V1.M2.EN.2``, 5 markers, and
``M5.W.5``, 2 markers). Whether sign-off counts them is not known until a DRC
run finishes.

Own checks
----------

======================  ==============================================  ============
Check                   Result                                          Verdict
======================  ==============================================  ============
layout-check-slice      15 of 15                                        pass
layout-check-engine     15 of 15                                        pass
check-bumps             54 VDD and 63 VSS sources on their straps       pass
four-state              65 passed, 0 failed                             pass
sram-idle               229 passed, 0 failed                            pass
netlist-shares          slice 99.97% gated, 3.18% SLVT; engine          pass
                        94.61% gated, 3.76% SLVT
scan-shift              285 passed: 30 slice chains of 382 to 383        pass
                        flops, 253 engine chains of 382 to 390
flat-timing             setup +22.6 ps and hold +25.5 ps (func, slow),  pass
                        setup +237.2 ps and hold +9.8 ps (func, fast),
                        shift +4,949.2 and +5,451.5 ps setup; 4 of 4
power-ratios            cell power 88.45 mW at full load, 23.96 mW      pass
                        with two slices (27.08%), 2.63 mW idle (2.97%)
======================  ==============================================  ============

The make run took 2 h 39 min and ended ``12 passed, 1 failed``, the failed
step being the engine's stopped sign-off run. The clone's flow still streamed
the GDS again at every request, and the engine's last stage ran again in the
own-check steps, because its stamp covers the slice's GDS. The slice's DEF,
netlist and SPEF were not rewritten, and the engine's rewritten netlist is
identical to the one that the power check copied.

After the run
-------------

The slew misses were stream inputs that the router had taken up a channel
between slices on M3. The channels now have no M2 to M4 capacity in global
routing, and the input port buffers are kept through repair (commit
``2eb67ad``). The scan-input crossings are listed with their reason (commit
``3cf7a40``), and a crossings run on this layout passed with the entry. The slice was judged again on its unchanged layout (``SIGNOFF PASS``, same
figures), and the engine, rebuilt with these fixes at commit ``3cf7a40``, was
run through a part of the sign-off (``--only`` lock, power, ir, levels,
electrical, crossings, slack, clocks, sdc, exceptions, constrained, corners,
parasitics, routing and grid; run 009 in ``runs/runs.csv``).

===============================  ==========================================
Item                             Run 009 (partial)
===============================  ==========================================
levels                           pass: the slice's run is on the same GDS
power, full load                 373.2 mW, each slice at 45.71 mW
IR drop                          2.206% VDD, 2.129% VSS (limit 1.8%)
slew                             one input over: s_lit_tdata[222] at
                                 347.3 ps (SS) and 325.2 ps (TT)
crossings, slack, routing and    pass; setup +50.6 ps, hold +8.6 ps
the rest of the list
===============================  ==========================================

The IR drop and the slew of ``s_lit_tdata[222]`` were closed by denser M7
straps in run 010. DRC, LVS and the function checks were not run
on this layout.
