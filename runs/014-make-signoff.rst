Third make signoff from a clean checkout: both levels signed off
================================================================

``make signoff THREADS=14`` was run in a fresh clone of commit ``0277848``
with an empty build folder, from 15:20 to 17:11 UTC (1 h 51 min). It synthesized
both levels, took them through the flow to GDS, ran the whole sign-off at
each level (``--record``) and then the project's own checks, and ended
``13 passed, 0 failed``. Nothing in the clone changed during the run.

The only change from run 011's inputs that reaches a layout is the routed
repair's extra hold on the engine's AXI4-Lite outputs
(``runs/013-output-hold.rst``). The engine's routed netlist is the same file
as in that record's 100 ps trial (equal MD5 sums): the flow repeats exactly.

Slice
-----

``SIGNOFF PASS``, 27 checks passed (frozen, antenna, rebuilt, levels, goals,
faults and record not applicable), in 24 minutes, with run 011's figures:
setup +23.1 ps, hold +7.7 ps, 45.71 mW, IR drop 0.439% VDD and 0.483% VSS,
DRC on 61 windows with no class beyond a stock block's, LVS pass, coverage
100% of lines and 99.9% of branches, mutants 26 of 30 and control 19 of 20.

Engine
------

``SIGNOFF PASS``, 29 checks passed (frozen, antenna, rebuilt, faults and
record not applicable)::

    PASS  mutants      2 of 2 items passed, 1112 s
    PASS  drc          3 of 3 items passed, 3017 s
            note: the deck ran on 564 of the die's 2816 windows; --seed draws others
            note: 1184056 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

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
Figure                      Run 014
==========================  ==============================================
Power, full load            373.3 mW at TT, each slice at 45.71 mW
IR drop                     1.621% VDD, 1.666% VSS (limit 1.8%)
Slew                        worst rebuffer2205/A at 314.1 ps (limit 320)
Global routing              1 gcell edge over its adjusted capacity by
                            1 track, with free tracks; 206 stream nets
                            gave up their double-width rule
Router violations           0, also after the routed repair's 8 hold
                            buffers
DRC                         564 windows, no class beyond the stock blocks'
LVS                         pass (metal and vias traced to the pins)
Coverage                    lines 99.8%, branches 99.6%
Mutants                     26 of 30 (86.7%), control 15 of 20 (75%)
Cell area                   3,533.78 um2 at the top (3,533.71 in run 011)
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
flat-timing             4 of 4, table below                             pass
power-ratios            cell power 88.57 mW at full load, 24.07 mW      pass
                        with two slices (27.18%), 2.73 mW idle (3.08%)
handoff, pictures       written                                         pass
======================  ==============================================  ============

Flat timing, both levels timed as one design in the layout tool's timer on
the sign-off's extraction:

======  ======  ==========  ========  ========
Mode    Corner  Setup ps    TNS ps    Hold ps
======  ======  ==========  ========  ========
func    slow    22.63       0.00      22.93
func    fast    237.88      0.00      9.80
shift   slow    4,910.77    0.00      22.51
shift   fast    5,447.62    0.00      9.80
======  ======  ==========  ========  ========

The 9.80 ps hold at the fast corner lies inside a slice (9.78 ps in the
slice's own sign-off timing). In shift mode at the fast corner the engine's
own endpoints read +21.53 ps flat against +21.54 ps in the engine's sign-off,
so run 011's -2.46 ps at ``s_axil_rvalid`` is gone. The ``flat-timing`` row is removed from
``signoff/pending``, which is now empty.
