Releases
========

A release of Rameswaram-ENC is a commit from which ``make signoff`` builds
both levels from a clean checkout to GDS and signs them off, after which
``signoff run --release`` passes at each level in the same clone. Every
release keeps the outlines, pin order, floorplan and bumps that were frozen
with the RTL of release 1.0. Releases 1.0 (commit ``5e47f96``) and 1.1
(commit ``f9d92f6``) are rebuilt from their own commits with ``make
signoff``. Each figure below names the run that gave it, and the record of
every run is in ``runs/``.

Release 2.1
-----------

Release 2.1 has the outlines, pin order, floorplan and bumps of release 2.0,
and a base from which a later fix can be made in the metal layers alone:

* islands of spare cells after global placement at both levels, each with
  two-input NAND and NOR gates, two inverters, a buffer, an AOI21, an OAI21,
  an XOR, a scan flop and its ties, and at the engine's west edge an
  asynchronous-reset flop (``doc/plan.rst``, Spare cells);
* spare flops on the leaves of the RTL's own clock gates, stitched into the
  chains;
* the low byte of ``ID`` read from eight tie pairs (``rtl/enc_revision.v``),
  kept through synthesis and tie repair and locked as abutted pairs beside
  their reader;
* base-layer fingerprints in ``doc/base``, which every layout ECO compares
  with its start, and a metal-only form of the layout ECO flow
  (``eco/revision``, ``scripts/README.rst``).

The RTL of release 2.1 differs from that of release 2.0 in two changes. The
low byte of ``ID`` is read from ``rtl/enc_revision.v`` in ``rtl/enc_regs.v``
(``c347428``), and ``ID`` still reads ``0x454e4301``. The AXI4-Lite port takes
a request only with its valids high at the ready edge, and answers SLVERR
with zero data to one taken as the core reset is applied
(``rtl/enc_axil_port.v``, ``64b23b9``; design review rows RS-1 and RS-2).

``make signoff`` from a clean clone of ``caafa92`` (run 031,
``runs/031-make-signoff.rst``) gave SIGNOFF PASS at the slice (29 checks) and
the engine (30 checks), DRC and LVS included, and all 26 own checks passed.
``signoff run --release`` has not been run on it, and neither has the trial
metal-only change of run 028 on its base layers, so release 2.1 is not yet a
release. The spare-cell and utilization figures below are those of the base's
first layouts (run 027 at ``f7de1e6``); run 031's records do not count them.

==============================================  =======================  =======================  =======================
Figure                                          Release 2.0 (run 026)    2.1 base (run 027)       ``main`` (run 031)
==============================================  =======================  =======================  =======================
Spare cells, slice                                                       517, 55.5 um2
Spare cells, engine                                                      665, 72.8 um2, 5 reset
                                                                         flops
Nearest spare of each kind, worst                                        15.6 / 15.5 um
Utilization at start, slice, without / with                              54.37% / 54.56%
spares
Cell area, slice / engine                       8,106.9 / 3,677.2 um2    8,214.8 / 3,824.0 um2    8,312.1 / 3,818.5 um2
Setup, func SS, slice / engine                  +18.9 / +48.8 ps         +20.0 / +33.0 ps         +24.0 / +59.8 ps
Hold, worst, slice / engine                     +1.1 / +5.1 ps           +9.5 / +13.2 ps          +5.9 / +21.2 ps
Chains, slice / engine                          30 x 382-383 /           30 x 384-385 /           30 x 384-385 /
                                                13 x 391-392             13 x 396-397             13 x 396-397
Clock gating, slice / engine                    99.97% / 94.65%          99.97% / 94.65%          99.97% / 94.63%
                                                                         (spares apart)
SLVT, slice / engine                            5.02% / 2.56%            5.66% / 1.63%            4.19% / 2.92%
                                                                         (spares apart)
==============================================  =======================  =======================  =======================

Release 2.0
-----------

Release 2.0 is a new base revision with the function of release 1.1 and less
full-load power. It took the ``KEEP_ERRORS`` change into ``rtl/`` and ``tb/``
and was built from synthesis on the frozen outlines, pin order, floorplan and
bumps. Its RTL is frozen at ``e73687c``. The changes cut power where the
breakdown of release 1.1 showed the cause (``doc/power_breakdown_1_1.rst``,
run 021, and the Low-power revision in ``doc/plan.rst``):

* Each SRAM wrapper gates its macro's clock with the access of the same
  cycle, with one gate and one net for both clock pins of a register file.
* The package-merge has a gate of its own, and the builder's dividers, table
  pass, compaction and read registers load only with valid data.
* The code tables' and output buffers' read registers load only after a read.

``make signoff`` ran from a clean clone of ``5976c64`` (run 025,
``runs/025-make-signoff.rst``) and gave SIGNOFF PASS at the slice (29 checks)
and the engine (30 checks), with both power goals met. ``signoff run
--release`` then passed at both levels in the same clone, with 30 and 31
checks. Of the project's own checks 21 of 23 passed. Timing repair had put a
CKINVDC inverter on one slice chain, which the scan chain tracer did not
know, so ``scan-shift`` and the hand-off failed on it. The tracers take these
inverters since ``5162218`` and ``24631f6``.

Release 2.0 is commit ``cf5d3a2``. ``make signoff`` from a clean clone of it
(run 026, ``runs/026-make-signoff.rst``) gave SIGNOFF PASS at both levels and
passed all 23 own checks, and wrote the record, the power table and the
breakdown byte for byte as run 025, so the figures below are those of both
runs. ``signoff run --release`` then passed at both levels in the same
clone, with 30 and 31 checks. The thinnest hold slacks, +1.1 ps in the slice and +5.1 ps at the
engine, are port paths whose capturing register is clocked later than the
register from which the port budget counts; run 026's record names them.

The figures come from run 025 against those of release 1.1 (runs 019 and
021). Power is at TT on the full-load workload unless the row says
otherwise, and timing is at SS, TT and FF with 5% OCV.

==================================================  =========================  =======================================  ======================================
Figure                                              Target                     Release 1.1                              Release 2.0
==================================================  =========================  =======================================  ======================================
Sign-off power, slice (``power_mw``)                at most 29.3 mW            45.71 mW                                 20.44 mW
Sign-off power, engine (``power_mw``)               at most 243.0 mW           373.97 mW                                171.51 mW
Standard cells, engine, full load                   at most 80.4 mW            89.39 mW                                 76.28 mW
Standard cells, slice, full load (mean of eight)    at most 8.9 mW             9.93 mW                                  8.33 mW
Standard cells, engine, two slices / idle                                      24.37 / 2.94 mW                          21.10 / 2.85 mW
Two slices / idle, share of full load               38% / 15%                  27.27% / 3.29%                           27.67% / 3.74%
Clock network, engine, full load                                               33.57 mW                                 26.04 mW
SRAMs, engine, specification's basis (est.)                                    47.43 mW                                 47.43 mW
SRAMs, engine, Liberty (est.)                                                  332.79 mW                                138.08 mW
Builder's gate with its tree and registers, engine                             14.50 mW                                 3.63 mW
IR drop, slice VDD / VSS (est.)                     0.6%                       0.439% / 0.483%                          0.232% / 0.227%
IR drop, engine VDD / VSS (est.)                    1.8%                       1.623% / 1.669%                          0.736% / 0.749%
Slice setup, func SS / TT / FF                      no negative slack          worst +23.1 ps                           +18.9 / +149.9 / +207.3 ps
Slice hold, func SS / TT / FF                       no negative slack          worst +7.7 ps                            +12.3 / +7.8 / +1.1 ps
Slice setup, shift SS / TT / FF                                                                                         +5,567.6 / +5,678.4 / +5,735.9 ps
Engine setup, func SS / TT / FF                     no negative slack          +47.8 / +166.7 / +234.4 ps               +48.8 / +196.5 / +256.6 ps
Engine hold, func SS / TT / FF                      no negative slack          +42.8 / +27.7 / +17.1 ps                 +5.7 / +9.8 / +9.2 ps
Engine setup, shift SS / TT / FF                                               +5,014.7 / +5,303.2 / +5,459.6 ps        +5,101.4 / +5,374.1 / +5,520.4 ps
Engine hold, shift SS / TT / FF                                                +42.8 / +27.7 / +17.1 ps                 +5.1 / +10.2 / +9.3 ps
Flat timing, func slow / fast (setup, hold)         no negative slack          +22.63, +25.53 / +234.96, +9.80 ps       +18.53, +5.71 / +256.72, +9.46 ps
Flat timing, shift slow / fast (setup, hold)        no negative slack          +4,873.86, +25.53 / +5,415.57, +9.80 ps  +4,904.54, +5.35 / +5,415.86, +9.49 ps
``axil_clk`` against ``core_clk`` at SS / TT / FF   within 20 ps               -12.0 / -9.4 / -7.0 ps                   -8.6 / -9.0 / -7.8 ps
Stream slew, worst switching net                    288 ps own target          241.1 ps                                 266.8 ps
SRAM gate requests, worst at SS                     no negative slack                                                   +58.9 ps, branch 74.2 ps
Cells, slice / top (synthesis)                      at most 54,000 / 28,000    41,990 / 12,344                          42,563 / 12,555
Cell area, slice / engine                                                      8,112.9 / 3,715.0 um2                    8,106.9 / 3,677.2 um2
Clock gating, slice / engine                        at least 92%               99.97% / 94.65%                          99.97% / 94.65%
SLVT share, slice / engine                          at most 25%                3.18% / 3.54%                            5.02% / 2.56%
Scan chains, slice / engine                         360 to 400, within 10%     30 x 382-383 / 13 x 391-392              30 x 382-383 / 13 x 391-392
Mutants, slice                                      85%, control 70%           28 of 30, 19 of 20                       26 of 30, 19 of 20
Mutants, engine                                     85%, control 70%           28 of 30, 16 of 20                       28 of 30, 16 of 20
Throughput, build                                   512 cycles a block, 2,000  397.22, 1,164                            397.22, 1,164
DRC, LVS                                                                       pass                                     pass
==================================================  =========================  =======================================  ======================================

The slice's two mutant survivors in the new SRAM gates are caught by ``make
sram-edges`` (``doc/verification.rst``). The power breakdown of release 2.0
is ``doc/power_breakdown.rst``.

Release 1.1
-----------

Release 1.1 added the read-only counter ``KEEP_ERRORS`` to release 1.0 by a
functional ECO on the routed engine. The slices were unchanged.

The RTL change was ``eco/keep_errors/rtl.patch`` and the bench change
``eco/keep_errors/tb.patch``, both at commit ``f9d92f6``. Make applied them
to a copy under ``build/eco``, never to ``rtl/`` or ``tb/``, so ``make``
still rebuilt release 1.0. The layout stage ``eco/keep_errors/layout.tcl``
added the separately synthesized logic to the routed release database in the
spine beside the register block, and tapped the release registers that it
reads through buffers placed beside them. It moved the D pins of the read
data and response registers onto the patched values (no release cell was
replaced), clocked the 33 new flops from a core leaf behind a new clock gate
and one clock buffer, and stitched them into the shortest engine chains. The
change was routed and repaired alone before the flow streamed the GDS.
``signoff/engine_eco.toml`` held the frozen check on the release database and
the ECO's own goals, which were set before its first layout. Release 2.0 took
the change into ``rtl/`` and ``tb/`` and retired these files, and their steps
stay as the project's layout ECO flow (``scripts/README.rst``, Layout ECOs).

=============================  ============================  ==========================  ==========================
Figure                         Goal                          Release 1.0                 Release 1.1 (ECO)
=============================  ============================  ==========================  ==========================
Cells added                    at most 400                                               345
Cells moved, removed, resized  0                                                         0, 0, 0
Nets rerouted                  at most 1,500                                             662
Setup, func SS / TT / FF       no negative slack             +48.2 / +166.5 / +234.3 ps  +47.8 / +166.7 / +234.4 ps
Hold, func SS / TT / FF        no negative slack             +42.9 / +33.2 / +22.6 ps    +42.8 / +27.7 / +17.1 ps
Read data registers, setup SS                                +132.7 ps                   +46.2 ps
Engine scan chains             360 to 400 flops, within 10%  389 to 390                  391 to 392
Clock gating                   at least 92% of flops         94.61%                      94.65%
Cell area                                                    3,677.2 um2                 3,715.0 um2
=============================  ============================  ==========================  ==========================

The paths that the change touches, before and after, are in
``runs/018-eco-layout.rst`` and ``runs/019-make-signoff.rst`` (``make
eco-paths`` at ``f9d92f6``).

``make signoff`` was run from a clean checkout of ``f9d92f6`` (run 019,
``runs/019-make-signoff.rst``). It rebuilt release 1.0 and signed off its
slice and engine unchanged, ran the ECO stage on the rebuilt release database
and signed off the ECO engine, with every project check on both engines. The
run took 2 h 41 min with ``THREADS=14``, about an hour of it in the two
engines' DRC, and ended 33 passed, 0 failed. The slice gave SIGNOFF PASS (28
checks), the engine SIGNOFF PASS (29) and the ECO engine SIGNOFF PASS (31,
with the frozen check and its goals, DRC over 564 windows and LVS), and every
own check passed on both engines. The release run of the ECO engine, ``signoff
run signoff/engine_eco.toml --release`` in the same clone, then passed with 32
checks (record 18 of 18). ``signoff/pending``, which held the open items at
that commit, was empty. The release levels' runs found no locked limits beside
the clone and gave the lock check as not applicable, and ``signoff lock``
passed in the repository.

Run 020 repeated ``make signoff`` from a clean checkout of ``d51fba0`` on a
new host with the locked limits beside it (``runs/020-make-signoff.rst``). It
ended 33 passed, 0 failed in 8,789 s, the lock check passed at all three
levels, and the figures that it gave (slack, power, cell area, frozen counts,
mutant scores, own-check counts) equal run 019's.

No mutant of the sign-off's draw fell in the logic that the ECO added, which
the bench and a wrap bench tested. The hand-off of release 1.1 held the ECO
engine in ``engine_eco/`` beside release 1.0's views. A clean-clone CI dry
run of ``bfed569`` with an empty HOME, which ran the ECO engine in two more
lanes, took 1,235 s (9 passed) beside a DRC run.

Targets and results of releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are at SS, 0.63 V, 100 C with 5% OCV and the uncertainties, from
run 019, which gave the levels of release 1.0 the figures of run 017 again,
unless a row names another source. Where the ECO engine of release 1.1
differs, its figure follows the release engine's. Throughput comes from the
bench on the RTL. Figures marked (est.) rest on the SRAMs' typical-only
timing views or on an SRAM power estimate.

=====================================  =================================  ============================================================  ===================================================
Target                                 Limit                              Measured                                                      Source
=====================================  =================================  ============================================================  ===================================================
Core clock, slice                      943 ps                             setup +23.1 ps, hold +7.7 ps, every mode and corner (est. at  run 019
                                                                          SRAM pins)
Core clock, engine                     943 ps                             setup +48.2 ps, hold +22.6 ps, every mode and corner (the     run 019
                                                                          slices' views carry the SRAM estimates); ECO engine +47.8 ps
                                                                          and +17.1 ps
Flat timing across the hierarchy       no negative slack                  func: setup +22.63 ps, hold +9.80 ps; shift: setup +4,874.07  ``scripts/flat_timing.sh``, run 019
                                                                          ps, hold +9.80 ps (SS and FF; the worst setup and hold
                                                                          inside a slice); ECO engine the same but shift setup
                                                                          +4,873.86 ps
``core_clk`` and ``axil_clk`` balance  within 20 ps at the engine's       -11.6, -9.2, -6.8 ps at SS, TT, FF; ECO engine -12.0, -9.4,   ``make clock-balance``, run 019
                                       registers                          -7.0 ps
Stream slew                            320 ps at cell pins; 288 ps own    263.1 ps at cell pins; 582 of 582 nets within 288 ps (worst   run 019, ``make stream-nets``
                                       target                             241.1 ps at ``s_lit_tdata[200]``), both engines
Throughput                             at most 512 cycles per block       397.22                                                        bench ``workload``
Code build                             at most 2,000 cycles               1,164 in the bench, 1,745 longest found                       bench, builder unit bench
Static IR drop, slice share            0.6% at full load                  0.439% VDD, 0.483% VSS (est.)                                 run 019
Static IR drop, engine share           1.8% at full load                  1.623% VDD, 1.669% VSS (est.); ECO engine 1.669% VSS          run 019
Power, full load, engine                                                  136.8 mW with the SRAMs on the specification's basis, 422.2   run 017, power table of release 1.0 below
                                                                          mW with them on Liberty (est.); the sign-off gives 374.0 mW,
                                                                          each slice at its own run's 45.71 mW
Idle and two-slice power               15% and 38% of full-load cell      3.29% and 27.27% (2.94 and 24.37 of 89.38 mW); ECO engine     ``scripts/power_ratios.sh``, run 019
                                       power                              the same shares of 89.39 mW
SRAM enables in an idle slice          none                               none in 229 checks, and none in the bench's idle runs         ``scripts/sram_idle.sh`` and bench, run 017
Slice utilization at start             54%                                54.09% at floorplan                                           ``scripts/check_floorplan.py``, run 017
Channels between slices                at most 10 um                      5.18 to 5.62 um                                               ``scripts/check_floorplan.py``, run 017
Outline                                frozen at RTL freeze               slice 28,576 um2, engine 274,259 um2 (goals pass)             run 017
Scan chains                            360 to 400 flops, within 10%       30 x 382-383 per slice; engine 253 chains of 382 to 390; ECO  ``scripts/scan_shift.sh``, run 019
                                                                          engine 382 to 392
Clock gating                           at least 92% of flops              slice 99.97%, engine 94.61%, ECO engine 94.65%                ``scripts/netlist_shares.py``, run 019
SLVT share                             at most 25%                        slice 3.18%, engine 3.56%, ECO engine 3.54%                   ``scripts/netlist_shares.py``, run 019
DRC                                    no class beyond a stock block's    none at either level or on the ECO engine (slice 61 windows,  run 019
                                                                          engines 564)
LVS                                    pass                               pass at both levels and on the ECO engine                     run 019
Coverage                               lines and branches at least 90%    slice 100% and 99.9%; engine and ECO engine 99.8% and 99.6%   run 019
Mutants                                at least 85%, control 70%          slice 28 of 30 (control 19 of 20); engine and ECO engine 28   run 019
                                                                          of 30 (control 16 of 20)
Cells                                  about 27,000 per slice, 14,000 at  41,990 per slice and 12,344 at the top; see the plan's size   run 017
                                       the top                            by unit
CI                                     about 20 minutes                   1,235 s in a clean clone of ``bfed569`` with an empty HOME,   CI dry runs
                                                                          with both engines' mutants, beside a DRC run (745 s for
                                                                          release 1.0's steps alone at ``2fcf5a4``)
=====================================  =================================  ============================================================  ===================================================

Release 1.0
-----------

Release 1.0 is commit ``5e47f96``, and its RTL was frozen at ``7e2c0e4``.
``make signoff`` from a clean checkout and ``signoff run --release`` at both
levels all passed in run 017 (``runs/017-make-signoff.rst``). That run closed
the ``axil_clk`` balance, the stream slew, the bench's SRAM enable and cycle
checks, the size by unit, the worst paths and the hand-off.

Three weaknesses stayed open. The SRAM macros have typical-only timing views
and their power is an estimate, so every figure marked (est.) rests on them.
The mutants that the bench does not catch are written down in
``doc/verification.rst``. DRC runs on a draw of windows.

Power at TT for each workload is given below with the SRAMs on the
specification's basis (1.5 mW per 256x64 SRAM and 0.8 mW per 64x64 register
file at one access a cycle, scaled by their measured enables) and on the
kit's Liberty, which charges every SRAM clock edge. All SRAM figures are
estimates, and all figures are in mW from run 017. The slice rows are the
mean of the eight slices in the engine's runs.

==================  =====  ==============  ==================  ===================  ====================  =====================
Workload            Cells  of which clock  SRAM, spec. (est.)  Total, spec. (est.)  SRAM, Liberty (est.)  Total, Liberty (est.)
==================  =====  ==============  ==================  ===================  ====================  =====================
Slice, full load    9.93   3.80            5.93                15.86                41.60                 51.53
Slice, idle         0.04   0.01            0.00                0.04                 1.55                  1.59
Engine, full load   89.38  33.57           47.43               136.81               332.79                422.17
Engine, two slices  24.37  10.02           11.89               36.26                92.48                 116.85
Engine, idle        2.94   2.29            0.00                2.94                 12.37                 15.31
==================  =====  ==============  ==================  ===================  ====================  =====================
