make signoff of release 2.0
===========================

``make signoff THREADS=14`` ran from a clean clone of ``5976c64`` with an
empty build folder and the locked limits beside it, from 17:54 to 19:52 UTC
(7,084 s), and ended **21 passed, 2 failed**. Both sign-off runs passed:

=======  ================================  =====================  ========
Level    Verdict                           ``power_mw`` (goal)    Time
=======  ================================  =====================  ========
slice    SIGNOFF PASS, 29 passed           20.44 mW (29.3 mW)     1,560 s
engine   SIGNOFF PASS, 30 passed           171.51 mW (243.0 mW)   3,065 s
=======  ================================  =====================  ========

Each time includes the level's layout from synthesis. The lock check passed
at both levels, DRC and LVS passed, and the goals (die areas, power,
throughput) passed.

The two failures were one fault of the project's own scan tracer. Timing
repair had put a ``CKINVDCx20`` on the last link of slice chain 23, and the
tracers of ``scripts/scan_chains.py`` and ``scripts/check_floorplan.py`` knew
only BUF, HB and INV cells, so they found the chain open, although the shift
simulation passed it at 382 flops, and the hand-off, which traces the chains
for its map, stopped too::

    FAIL trace slice: scan_in[23] open after 382 flops
    slice chain 23 length 382 polarity noninverting expected none FAIL
    284 passed, 2 failed

Both tracers take CKINV cells as inverters since ``5162218`` and
``24631f6``. In the same clone, updated to ``24631f6`` (scripts and documents
only, so that no stage of the layout ran again), ``make layout-check-slice
layout-check-engine scan-shift handoff THREADS=4`` then passed: scan shift
285 passed, 0 failed, and the hand-off's views and timing checks passed.

After the run ``signoff run signoff/slice.toml --release`` (SIGNOFF PASS, 30
passed, the record included) and ``signoff run signoff/engine.toml
--release`` (SIGNOFF PASS, 31 passed, the record included, DRC on 564
windows) were run in the same clone, each with its own output folder.

Figures, release 1.1 (runs 019 and 021) against release 2.0:

==============================================  =====================  =====================
Figure                                          Release 1.1            Release 2.0
==============================================  =====================  =====================
Standard cells, engine, full load (TT)          89.39 mW               76.28 mW
Standard cells, slice, full load (mean)         9.93 mW                8.33 mW
Clock network, engine                           33.57 mW               26.04 mW
SRAMs, Liberty / specification's basis (est.)   332.79 / 47.43 mW      138.08 / 47.43 mW
Idle / two slices, share of full load           3.29% / 27.27%         3.74% / 27.67%
IR drop, engine VDD / VSS (est.)                1.623% / 1.669%        0.736% / 0.749%
IR drop, slice VDD / VSS (est.)                 0.439% / 0.483%        0.232% / 0.227%
Slice worst setup / hold                        +23.1 / +7.7 ps        +18.9 / +1.1 ps
Engine worst setup / hold                       +47.8 / +17.1 ps       +48.8 / +5.1 ps
Flat timing, func slow setup / fast hold        +22.63 / +9.80 ps      +18.53 / +9.46 ps
Mutants, slice / engine                         28 / 28 of 30          26 / 28 of 30
==============================================  =====================  =====================

The breakdown by kind, one slice and then the engine (``doc/power_breakdown.rst``
against ``doc/power_breakdown_1_1.rst``), in mW:

==============================  ===============  ===============
Kind                            Release 1.1      Release 2.0
==============================  ===============  ===============
Clock trunk buffers             1.731 / 15.783   1.453 / 13.323
Clock gates                     0.346 / 3.329    0.417 / 3.904
Clock branch buffers            0.835 / 6.864    0.369 / 3.151
Clock leaf nets                 0.878 / 7.531    0.630 / 5.552
Register clock pins             2.454 / 21.164   1.942 / 17.064
Register data and outputs       1.205 / 11.012   1.140 / 10.528
Buffers on data nets            0.417 / 6.182    0.374 / 5.682
Combinational logic             2.025 / 17.208   1.958 / 16.656
Leakage                         0.037 / 0.318    0.051 / 0.420
SRAM clock pins, Liberty (est.) 39.936 / 319.491 15.603 / 124.827
==============================  ===============  ===============

The builder's gate with its tree and registers fell from 14.50 to 3.63 mW
over the engine. The other own checks of the run: stream nets 582 of 582
(worst 266.8 ps), clock balance -8.6, -9.0 and -7.8 ps, SRAM idle 454 and
SRAM edges 2 of 2, four-state 65, builder bench, wrap bench, memory gates 13
(worst request +58.9 ps), netlist shares (gating 99.97% and 94.65%, SLVT 5.02%
and 2.56%), flat timing 4 of 4, worst paths, power ratios 5 of 5, the power
table and breakdown, IR maps and pictures.
