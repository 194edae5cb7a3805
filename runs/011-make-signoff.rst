Second make signoff from a clean checkout
=========================================

``make signoff THREADS=14`` was run in a fresh clone of commit ``37b5eee``
with an empty build folder. It synthesized both levels, took them through
the flow to GDS, ran the whole sign-off at each level (``--record``) and then
the project's own checks. It took 3 h 05 min and ended ``12 passed, 1
failed``, the failed step being flat timing. Nothing in the clone changed
during the run.

Slice
-----

The slice's run ended in ``SIGNOFF PASS`` (27 checks passed; frozen, antenna,
rebuilt, levels, goals, faults and record not applicable), with the figures
of run 008.

Engine
------

The engine's run ended in ``SIGNOFF OPEN``: 28 checks passed, and only the
mutant score, listed in ``signoff/pending``, failed::

    OPEN  mutants      1 of 2 items passed, 1603 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
    PASS  lvs          7 of 7 items passed, 1904 s
    PASS  drc          3 of 3 items passed, 5702 s
            note: the deck ran on 564 of the die's 2816 windows; --seed draws others
            note: 1184056 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN engine (not signed off): 28 passed; open: mutants

This is the first finished DRC of the engine. Its 564 windows took about
63 minutes, fourteen at a time, after 10 minutes of cutting. No rule beyond the
stock blocks' was broken, so the two classes seen in the 48 windows of run
008 (``V1.M2.EN.2`` and ``M5.W.5``) did not come back on this layout.

=========================  ==============  ===============
Worst slack                Setup           Hold
=========================  ==============  ===============
func, SS                   +41.3 ps        +25.5 ps
func, TT                   +176.8 ps       +25.6 ps
func, FF                   +237.8 ps       +20.5 ps
shift, SS                  +4,911.5 ps     +23.1 ps
shift, TT                  +5,257.9 ps     +25.5 ps
shift, FF                  +5,447.8 ps     +20.1 ps
=========================  ==============  ===============

TNS is 0 in every mode and corner.

==========================  ==============================================
Figure                      Run 011
==========================  ==============================================
Power, full load            373.3 mW at TT, each slice at 45.71 mW
IR drop                     1.621% VDD, 1.666% VSS (limit 1.8%)
Slew                        worst rebuffer2205/A at 314.1 ps (limit 320)
Global routing              1 gcell edge over its adjusted capacity by
                            1 track, with free tracks; 206 stream nets
                            gave up their double-width rule
Router violations           0
DRC                         no class beyond the stock blocks'
Coverage                    lines 99.8%, branches 99.6%
Mutants                     25 of 30 (open), control 15 of 20
==========================  ==============================================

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
                        94.61% gated, 3.05% SLVT
scan-shift              285 passed: 30 slice chains of 382 to 383       pass
                        flops, 253 engine chains of 382 to 390
flat-timing             func slow +22.6 ps setup, +22.9 ps hold; func   fail
                        fast +9.8 ps hold; shift slow pass; shift fast
                        hold -2.46 ps at ``s_axil_rvalid``
power-ratios            cell power 88.57 mW at full load, 24.07 mW      pass
                        with two slices (27.18%), 2.73 mW idle (3.08%)
handoff, pictures       written                                         pass
======================  ==============================================  ============

Flat timing
-----------

The one failing endpoint is a port path in shift mode at the fast corner::

    hold  engine     10807 endpoints,      1 failing, worst     -2.46 ps, total      -2.46 ps, u_axil_port.rvalid_q$_SDFFE_PP0P_/QN -> s_axil_rvalid
    hold engine endpoints of the engine: worst -2.46 ps flat, 21.54 ps sign-off
      flat minus sign-off, all 10807 endpoints: least -48.28, median 0.00, mean -0.94, most 0.18 ps; least at s_axil_rdata[11]

The engine's sign-off gives the same path +45.7 ps. Both use the same
reference pin for the port budget, ``u_dispatch.entry_odd_q[124]/CLK``, and
the same launch arrival (259.1 ps), and both timers give that pin the same
early and late clock arrivals at FF with the 5% derates: 291.6 ps and
339.7 ps. They differ in which one the hold check of an output port takes.
The sign-off's timer takes the early arrival (required time 299.6 ps with the
8 ps uncertainty), the layout tool's timer, which the flat timing runs in,
takes the late one (347.8 ps). The engine alone, timed in the layout tool's
timer with the sign-off's netlist, parasitics, libraries and SDC, gives the
same -2.46 ps, so the slices' netlists play no part. Every port path against
the core clock's reference reads up to 48 ps worse in the flat timing for
this reason. The late arrival is the pessimistic reading of an outside
register on that clock, so the check stands failed, and it is listed in
``signoff/pending``. Closing it needs about 3 ps more hold on the AXI4-Lite
outputs, which means a new layout and a whole sign-off run.

The script's other timer (``--timer sta``) was tried on the same inputs and
found only 1,068 of the engine's endpoints and none inside the slices, while
still printing a pass. The script now fails when a group of endpoints is
empty, and on the same inputs it then stopped with ``no setup endpoint found
in: slice crossing``.

After the run
-------------

The engine's surviving package-merge mutant got a new bench run, ``merge``
(commit ``4b65db7``). ``signoff run --only bench,mutants`` on the engine at
that commit (run 012 in ``runs/runs.csv``) then caught 26 of 30 mutants (86.7%) and 15 of 20 control
mutants, and the bench passed all 15 items. The mutants row is removed from
``signoff/pending``. An earlier trial that appended the new blocks to the
``short`` set caught only 24 of 30, because it changed how the
``backpressure`` run deals blocks to slices, and was dropped.
