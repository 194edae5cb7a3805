Base of release 2.1: spare islands and revision ties
====================================================

Both levels were laid out from synthesis at ``f7de1e6`` in the working build
(``make layout-engine-final THREADS=4``), with the spare islands of
``flow/scripts/spare_cells.tcl`` inserted after global placement, the chains
stitched after them, and the sixteen revision ties kept and locked beside
their reader. The sign-off command then ran in part on these layouts
(``--only structure,crossings,equiv,rtl,electrical,slack,clocks,constrained,exceptions``,
``--out build/signoff_try/LEVEL``, ``-j 4``), beside the own checks named
below. No whole sign-off run, power run, DRC or LVS was made of this base; that
is the next ``make signoff``.

Causes and fixes on the way
---------------------------

The first layouts hung each spare flop on the leaf of the nearest register of
any core-clock gate. The sign-off's ``equiv`` then left the next state of 28
of the slice's 47 spare flops and 27 of the engine's 63 undecided, and it
fails on an undecided register::

    error registers: 28 of 11539 registers' next states are undecided: spare_02_flop, ...

Every undecided flop was on a gate that synthesis had inferred from a register
enable. The RTL's own gates open while reset is applied, so a spare flop on
one holds its tied value from reset on. ``SPARE_LEAF_GATES`` now lists the
gates that spare flops may take: ``*.u_cell`` in the slice, and at the engine
the spine segments' gates. With these, ``equiv`` passed 6 of 6 at both
levels.

At the engine the register block's count gate first took the flops of the
two west-edge islands, 130 um from its registers, on a branch back from the
middle of the spine. The tree builder balanced every register to that branch:
the mean clock arrival after the tree rose from 620.7 ps (release 2.0) to
732.1 ps, setup after the tree was -8.0 ps, and the routed engine had 26,383
cells. With the segment gates alone the mean is 660.2 ps after the tree and
617.8 ps routed, setup after the tree +5.7 ps, and 24,966 cells.

Figures
-------

===========================================  ==================  ==================
Figure                                       Slice               Engine
===========================================  ==================  ==================
Islands, spare cells, area                   47, 517, 55.5 um2   60, 665, 72.8 um2
Share of release 2.0's cell area             0.68%               1.98%
Reset flop spares                                                5
Nearest spare of each kind, worst            15.1 to 15.6 um     14.8 to 15.5 um
Nearest reset flop from the west edge                            14.5 um
Chains (floorplan check)                     30 x 384 to 385     13 x 396 to 397
Utilization at start, before / with spares   54.37% / 54.56%
Cells, cell area (routed)                    49,052, 8,214.8     24,966, 3,824.0
Clock-gated flops, spares apart              99.97%              94.65%
SLVT, spares apart                           5.66%               1.63%
Setup, func SS / TT / FF (sign-off)          +20.0 / +144.1 /    +33.0 / +138.8 /
                                             +206.2 ps           +201.5 ps
Hold, func SS / TT / FF (sign-off)           +23.8 / +16.0 /     +15.8 / +15.6 /
                                             +9.5 ps             +13.8 ps
Hold, shift, worst (sign-off)                +9.5 ps (FF)        +13.2 ps (FF)
===========================================  ==================  ==================

The slice's worst hold rose from +1.1 to +9.5 ps and the engine's from +5.1 to
+13.2 ps, with the chains stitched after global placement rather than before
it. The engine's worst setup at SS fell from +48.8 to +33.0 ps.

Own checks on this base, each passed: ``make spare-distance`` (slice 10 of 10,
engine 11 of 11), ``make netlist-shares`` (3 of 3 at each level, every spare
flop on a gate leaf), ``make layout-check-slice layout-check-engine`` (16 of
16 at each), ``make scan-shift`` (285 passed, 0 failed, the spare flops
shifted with their chains), ``make equivalence-slice-placed`` (passed), and
the tie map of ``scripts/tie_map.py`` (eight bits, revision ``0x01``, each
pair abutted, the live tie driving two pins of one AO32 or AO332 gate).
``scripts/spare_map.py`` mapped 517 and 665 spares, with 47 and 60 flops on
chains and the engine's 5 reset flops on none. The fingerprints of both
levels were written from these DEFs into ``doc/base``.

After release 2.0's runs, ``signoff run signoff/slice.toml -j 14`` ran whole
on this slice in the working build (02:29 to 03:07 UTC). Every check passed
but ``rebuilt``, which failed because the pin table had not been written
first (``make signoff-slice`` writes it; the run was started without it)::

    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.built: there is no file build/pins/slice.csv
    SIGNOFF FAIL slice (not signed off): 29 passed; failed: rebuilt

After ``make pins-slice``, ``--only rebuilt`` passed. That run gave
``power_mw`` 20.66 mW (release 2.0: 20.44 mW, goal 29.3), mutants 86.7%
(control 95.0%), DRC on 61 windows and LVS passed. At the engine,
``--only lvs,power,ir,size`` passed LVS and size; power and IR drop could not
run without the slice's whole report.

Not run on this base: the engine's whole sign-off run (bench, coverage,
mutants, power, IR drop, DRC); clock balance, stream nets, memory gates, flat
timing and the power table. A slice verdict from a run in the working build
is no release: the clean ``make signoff`` of release 2.1 is open.
