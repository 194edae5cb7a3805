# Rameswaram-ENC

Rameswaram-ENC is the entropy encoder of a storage controller's compression
offload engine. It takes 4 KiB literal blocks on a 256-bit AXI4-Stream, deals
them to eight identical slices, and returns one frame per block, in block
order, on a second 256-bit AXI4-Stream. Each slice counts its block in two
lanes, builds a length-limited Huffman code and a normalized rANS code,
prices both against the raw bytes and sends the cheapest. The design is
implemented in ASAP7 at 1.06 GHz (943 ps) as two hardened levels: `slice`
(`enc_slice`) and `engine` (`enc_engine`, eight slices and the spine logic).

![Routed engine with the supply hidden: eight slices in two rows, the spine logic in the channel between them, and the stream wires on M7 crossing the lower row from the south edge](doc/pictures/engine_routed_signals.png)

**Status: release 2.0, SIGNOFF PASS at both levels.** Release 2.0 is a new base revision with
release 1.1's function and less full-load power, built from synthesis on the
frozen outlines, pin order, floorplan and bumps. Its RTL is frozen at
`e73687c`, and `make signoff` ran from a clean clone of `5976c64` (run 025,
`runs/025-make-signoff.rst`): slice SIGNOFF PASS (29 checks) and engine
SIGNOFF PASS (30 checks), with both power goals met. Of the project's own
checks 21 of 23 passed in that run. The scan chain tracer did not know the
kit's CKINVDC inverters, which timing repair had put on one slice chain, so
`scan-shift` and the hand-off failed on it; the tracers were mended in
`5162218` and `24631f6`, and both steps then passed in the same clone, not in
a new clean run. `signoff run
--release` passed at both levels. `tb/pending` is empty. All SRAM power and
IR figures rest on the kit's placeholder SRAM views and are estimates.

Releases 1.0 (commit `5e47f96`) and 1.1 (commit `f9d92f6`) are rebuilt from
their own commits with `make signoff`. They were signed off against the
limits of their time, in runs 017, 019 and 020, whose records stay in
`runs/`. Release 1.1 added `KEEP_ERRORS` by a functional ECO on the routed
engine of release 1.0; the slices were unchanged. `make signoff` was run from
a clean checkout of `f9d92f6` (run 019 in `runs/`): it rebuilt release 1.0
and signed off its slice and engine unchanged, ran the ECO stage on the
rebuilt release database and signed off the ECO engine, with every project
check on both engines. `signoff run signoff/engine_eco.toml --release` then
passed in the same clone. `signoff/pending` was empty.
The run took 2 h 41 min and ended 33 passed, 0 failed: slice SIGNOFF PASS
(28 checks), engine SIGNOFF PASS (29), ECO engine SIGNOFF PASS (31, with the
frozen check and its goals, DRC over 564 windows and LVS), and every own check
on both engines. The release run of the ECO engine gave SIGNOFF PASS with 32
checks (record 18 of 18). In run 019 the release levels' runs found no locked limits
beside the clone and gave the lock check as not applicable; `signoff lock`
passed in the repository. Run 020 repeated `make signoff` from a clean
checkout of `d51fba0` on a new host with the locked limits beside it: 33
passed, 0 failed in 8,789 s, the lock check passed at all three levels, and
the figures it gave (slack, power, cell area, frozen counts, mutant scores,
own-check counts) equal run 019's (`runs/020-make-signoff.rst`).

Release 1.0 (run 017) closed the `axil_clk` balance, the stream slew, the
bench's SRAM enable and cycle checks, the size by unit, the worst paths and
the hand-off. Open: the SRAM macros have typical-only timing views and their
power is an estimate, so every figure marked (est.) below rests on them; the
mutants that the bench does not catch are written down in
`doc/verification.rst`; and DRC runs on a draw of windows. In release 1.1 no
mutant of the sign-off's draw fell in the ECO's added logic, which the bench
and a wrap bench tested.

## Release 2.0: the low-power revision

Release 2.0 took the `KEEP_ERRORS` change into `rtl/` and `tb/`, then cut
full-load power where the breakdown of release 1.1 showed the cause
(`doc/power_breakdown_1_1.rst`, run 021; the plan's Low-power revision):

* each SRAM wrapper gates its macro's clock with the access of the same cycle,
  with one gate and one net for both clock pins of a register file;
* the package-merge has a gate of its own, and the builder's dividers, table
  pass, compaction and read registers load only with valid data;
* the code tables' and output buffers' read registers load only after a read.

The figures come from run 025 (`make signoff` at `5976c64`) against release
1.1's (runs 019 and 021). Power is at TT on the full-load workload unless the
row says otherwise; timing at SS, TT and FF with 5% OCV.

| Figure | Target | Release 1.1 | Release 2.0 |
|---|---|---|---|
| Sign-off power, slice (`power_mw`) | at most 29.3 mW | 45.71 mW | 20.44 mW |
| Sign-off power, engine (`power_mw`) | at most 243.0 mW | 373.97 mW | 171.51 mW |
| Standard cells, engine, full load | at most 80.4 mW | 89.39 mW | 76.28 mW |
| Standard cells, slice, full load (mean of eight) | at most 8.9 mW | 9.93 mW | 8.33 mW |
| Standard cells, engine, two slices / idle | | 24.37 / 2.94 mW | 21.10 / 2.85 mW |
| Two slices / idle, share of full load | 38% / 15% | 27.27% / 3.29% | 27.67% / 3.74% |
| Clock network, engine, full load | | 33.57 mW | 26.04 mW |
| SRAMs, engine, specification's basis (est.) | | 47.43 mW | 47.43 mW |
| SRAMs, engine, Liberty (est.) | | 332.79 mW | 138.08 mW |
| Builder's gate with its tree and registers, engine | | 14.50 mW | 3.63 mW |
| IR drop, slice VDD / VSS (est.) | 0.6% | 0.439% / 0.483% | 0.232% / 0.227% |
| IR drop, engine VDD / VSS (est.) | 1.8% | 1.623% / 1.669% | 0.736% / 0.749% |
| Slice setup, func SS / TT / FF | no negative slack | worst +23.1 ps | +18.9 / +149.9 / +207.3 ps |
| Slice hold, func SS / TT / FF | no negative slack | worst +7.7 ps | +12.3 / +7.8 / +1.1 ps |
| Slice setup, shift SS / TT / FF | | | +5,567.6 / +5,678.4 / +5,735.9 ps |
| Engine setup, func SS / TT / FF | no negative slack | +47.8 / +166.7 / +234.4 ps | +48.8 / +196.5 / +256.6 ps |
| Engine hold, func SS / TT / FF | no negative slack | +42.8 / +27.7 / +17.1 ps | +5.7 / +9.8 / +9.2 ps |
| Engine setup, shift SS / TT / FF | | +5,014.7 / +5,303.2 / +5,459.6 ps | +5,101.4 / +5,374.1 / +5,520.4 ps |
| Engine hold, shift SS / TT / FF | | +42.8 / +27.7 / +17.1 ps | +5.1 / +10.2 / +9.3 ps |
| Flat timing, func slow / fast (setup, hold) | no negative slack | +22.63, +25.53 / +234.96, +9.80 ps | +18.53, +5.71 / +256.72, +9.46 ps |
| Flat timing, shift slow / fast (setup, hold) | no negative slack | +4,873.86, +25.53 / +5,415.57, +9.80 ps | +4,904.54, +5.35 / +5,415.86, +9.49 ps |
| `axil_clk` against `core_clk` at SS / TT / FF | within 20 ps | -12.0 / -9.4 / -7.0 ps | -8.6 / -9.0 / -7.8 ps |
| Stream slew, worst switching net | 288 ps own target | 241.1 ps | 266.8 ps |
| SRAM gate requests, worst at SS | no negative slack | | +58.9 ps, branch 74.2 ps |
| Cells, slice / top (synthesis) | at most 54,000 / 28,000 | 41,990 / 12,344 | 42,563 / 12,555 |
| Cell area, slice / engine | | 8,112.9 / 3,715.0 um2 | 8,106.9 / 3,677.2 um2 |
| Clock gating, slice / engine | at least 92% | 99.97% / 94.65% | 99.97% / 94.65% |
| SLVT share, slice / engine | at most 25% | 3.18% / 3.54% | 5.02% / 2.56% |
| Scan chains, slice / engine | 360 to 400, within 10% | 30 x 382-383 / 13 x 391-392 | 30 x 382-383 / 13 x 391-392 |
| Mutants, slice | 85%, control 70% | 28 of 30, 19 of 20 | 26 of 30, 19 of 20 |
| Mutants, engine | 85%, control 70% | 28 of 30, 16 of 20 | 28 of 30, 16 of 20 |
| Throughput, build | 512 cycles a block, 2,000 | 397.22, 1,164 | 397.22, 1,164 |
| DRC, LVS | | pass | pass |

The slice's two mutant survivors in the new SRAM
gates are caught by `make sram-edges` (`doc/verification.rst`). The
breakdown of release 2.0 is `doc/power_breakdown.rst`.

## Release 1.1: the KEEP_ERRORS ECO

The RTL change was `eco/keep_errors/rtl.patch` and the bench change
`eco/keep_errors/tb.patch` (at commit `f9d92f6`); make applied both to a copy
under `build/eco`, never to `rtl/` or `tb/`, so `make` still rebuilt release
1.0. The layout stage `eco/keep_errors/layout.tcl` added the separately
synthesized logic to the routed release database in the spine beside the
register block, tapped the release registers it reads through buffers placed
beside them, moved the D pins of the read data and response registers onto
the patched values (no release cell was replaced), clocked the 33 new flops
from a core leaf behind a new clock gate and one clock buffer, stitched them
into the shortest engine chains, and routed and repaired the change alone
before the flow streamed the GDS. `signoff/engine_eco.toml` held the frozen
check on the release database and the ECO's own goals, set before its first
layout. Release 2.0 took the change into `rtl/` and `tb/` and retired these
files; their steps stay as the project's layout ECO flow (`scripts/README.rst`,
Layout ECOs).

| Figure | Goal | Release 1.0 | Release 1.1 (ECO) |
|---|---|---|---|
| Cells added | at most 400 | | 345 |
| Cells moved, removed, resized | 0 | | 0, 0, 0 |
| Nets rerouted | at most 1,500 | | 662 |
| Setup, func SS / TT / FF | no negative slack | +48.2 / +166.5 / +234.3 ps | +47.8 / +166.7 / +234.4 ps |
| Hold, func SS / TT / FF | no negative slack | +42.9 / +33.2 / +22.6 ps | +42.8 / +27.7 / +17.1 ps |
| Read data registers, setup SS | | +132.7 ps | +46.2 ps |
| Engine scan chains | 360 to 400 flops, within 10% | 389 to 390 | 391 to 392 |
| Clock gating | at least 92% of flops | 94.61% | 94.65% |
| Cell area | | 3,677.2 um2 | 3,715.0 um2 |

The paths that the change touches, before and after, are in
`runs/018-eco-layout.rst` and `runs/019-make-signoff.rst` (`make eco-paths` at
`f9d92f6`).

## RTL freeze

The RTL of releases 1.0 and 1.1 was frozen at commit `7e2c0e4`: nothing in
`rtl/` or `models/` changed after it until release 2.0 took the `KEEP_ERRORS`
change into `rtl/` (commit `c5fe001`). Release 2.0 then changed the RTL after
freeze for power, and each change has its reason in the power breakdown of
release 1.1 (`doc/power_breakdown_1_1.rst`, run 021), from which the plan derives
it (`doc/plan.rst`, Low-power revision): the SRAM wrappers' clock gates and the
read registers loaded after a read (`2415da1`), and the package-merge's gate
and the builder's valid-qualified loads (`e73687c`). The RTL of release 2.0 is
frozen at `e73687c`. The outlines, pin order, floorplan and bumps stay frozen
as they were.

| Level | Die (um) | Area (um2) | Basis |
|---|---|---|---|
| slice | 152.064 x 187.920 | 28,575.9 | 54.09% utilization of cells, taps and 12 SRAMs at the floorplan |
| engine | 635.256 x 431.730 | 274,259.1 | two rows of four slices, channels of 5.18 to 5.62 um, a 45.09 um spine |

## Targets and results

These are the figures of releases 1.0 and 1.1; release 2.0's are in the
table of its own section above (run 025). Figures at SS, 0.63 V, 100 C with 5% OCV and the
uncertainties, from run 019 (`make signoff` at commit `f9d92f6`), which gave
release 1.0's levels the figures of run 017 again, unless a row names
another source. Where the ECO engine of release 1.1 differs, its figure
follows the release engine's. Throughput comes from the bench on the RTL.
Figures marked (est.) rest on the SRAMs' typical-only timing views or on an
SRAM power estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slice | 943 ps | setup +23.1 ps, hold +7.7 ps, every mode and corner (est. at SRAM pins) | run 019 |
| Core clock, engine | 943 ps | setup +48.2 ps, hold +22.6 ps, every mode and corner (the slices' views carry the SRAM estimates); ECO engine +47.8 ps and +17.1 ps | run 019 |
| Flat timing across the hierarchy | no negative slack | func: setup +22.63 ps, hold +9.80 ps; shift: setup +4,874.07 ps, hold +9.80 ps (SS and FF; the worst setup and hold inside a slice); ECO engine the same but shift setup +4,873.86 ps | `scripts/flat_timing.sh`, run 019 |
| `core_clk` and `axil_clk` balance | within 20 ps at the engine's registers | -11.6, -9.2, -6.8 ps at SS, TT, FF; ECO engine -12.0, -9.4, -7.0 ps | `make clock-balance`, run 019 |
| Stream slew | 320 ps at cell pins; 288 ps own target | 263.1 ps at cell pins; 582 of 582 nets within 288 ps (worst 241.1 ps at `s_lit_tdata[200]`), both engines | run 019, `make stream-nets` |
| Throughput | at most 512 cycles per block | 397.22 | bench `workload` |
| Code build | at most 2,000 cycles | 1,164 in the bench, 1,745 longest found | bench, builder unit bench |
| Static IR drop, slice share | 0.6% at full load | 0.439% VDD, 0.483% VSS (est.) | run 019 |
| Static IR drop, engine share | 1.8% at full load | 1.623% VDD, 1.669% VSS (est.); ECO engine 1.669% VSS | run 019 |
| Power, full load, engine | | 136.8 mW with the SRAMs on the specification's basis, 422.2 mW with them on Liberty (est.); the sign-off gives 374.0 mW, each slice at its own run's 45.71 mW | run 017 (`doc/power_table.rst` now holds run 025) |
| Idle and two-slice power | 15% and 38% of full-load cell power | 3.29% and 27.27% (2.94 and 24.37 of 89.38 mW); ECO engine the same shares of 89.39 mW | `scripts/power_ratios.sh`, run 019 |
| SRAM enables in an idle slice | none | none in 229 checks, and none in the bench's idle runs | `scripts/sram_idle.sh` and bench, run 017 |
| Slice utilization at start | 54% | 54.09% at floorplan | `scripts/check_floorplan.py`, run 017 |
| Channels between slices | at most 10 um | 5.18 to 5.62 um | `scripts/check_floorplan.py`, run 017 |
| Outline | frozen at RTL freeze | slice 28,576 um2, engine 274,259 um2 (goals pass) | run 017 |
| Scan chains | 360 to 400 flops, within 10% | 30 x 382-383 per slice; engine 253 chains of 382 to 390; ECO engine 382 to 392 | `scripts/scan_shift.sh`, run 019 |
| Clock gating | at least 92% of flops | slice 99.97%, engine 94.61%, ECO engine 94.65% | `scripts/netlist_shares.py`, run 019 |
| SLVT share | at most 25% | slice 3.18%, engine 3.56%, ECO engine 3.54% | `scripts/netlist_shares.py`, run 019 |
| DRC | no class beyond a stock block's | none at either level or on the ECO engine (slice 61 windows, engines 564) | run 019 |
| LVS | pass | pass at both levels and on the ECO engine | run 019 |
| Coverage | lines and branches at least 90% | slice 100% and 99.9%; engine and ECO engine 99.8% and 99.6% | run 019 |
| Mutants | at least 85%, control 70% | slice 28 of 30 (control 19 of 20); engine and ECO engine 28 of 30 (control 16 of 20) | run 019 |
| Cells | about 27,000 per slice, 14,000 at the top | 41,990 per slice and 12,344 at the top; see the plan's size by unit | run 017 |
| CI | about 20 minutes | 1,235 s in a clean clone of `bfed569` with an empty HOME, with both engines' mutants, beside a DRC run (745 s for release 1.0's steps alone at `2fcf5a4`) | CI dry runs |

Power at TT for each workload, with the SRAMs on the specification's basis
(1.5 mW per 256x64 SRAM and 0.8 mW per 64x64 register file at one access a
cycle, scaled by their measured enables) and, beside it, on the kit's
Liberty, which charges every SRAM clock edge; all SRAM figures are estimates
(run 017; `doc/power_table.rst` now holds release 2.0's run 025):

| Workload | Cells | of which clock | SRAM, spec. (est.) | Total, spec. (est.) | SRAM, Liberty (est.) | Total, Liberty (est.) |
|---|---|---|---|---|---|---|
| Slice, full load | 9.93 | 3.80 | 5.93 | 15.86 | 41.60 | 51.53 |
| Slice, idle | 0.04 | 0.01 | 0.00 | 0.04 | 1.55 | 1.59 |
| Engine, full load | 89.38 | 33.57 | 47.43 | 136.81 | 332.79 | 422.17 |
| Engine, two slices | 24.37 | 10.02 | 11.89 | 36.26 | 92.48 | 116.85 |
| Engine, idle | 2.94 | 2.29 | 0.00 | 2.94 | 12.37 | 15.31 |

All figures in mW. The slice rows are the mean of the eight slices in the
engine's runs. IR maps of both rails and levels are in `doc/pictures/ir_*.png`.
The full routed engine, supply straps included, is in
`doc/pictures/engine_routed.png`.

## Using it

The project needs the tools installed on the build machine: Verilator, Yosys,
OpenROAD-flow-scripts with the ASAP7 platform, KLayout, Python 3, the
`signoff` command that judges the project, and the four tools named in
`tools/README.rst` (synthesis, layout, four-state simulation, equivalence).

The test command, which CI runs:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, runs the `KEEP_ERRORS` wrap bench and the builder unit bench, places the slice (through detailed
placement, which the pin keep-out check needs), proves the globally placed
netlist equal to the RTL, runs `signoff run --early` at both levels, and
checks the floorplan and scan targets. The engine's mutants take most of the
time, so the other steps run beside them on half the threads
(`scripts/ci.sh`). A clean-clone dry run of `bfed569` with an empty HOME,
which also ran release 1.1's ECO engine in two more lanes, took 1,235 s
(9 passed), beside a DRC run.
Other targets: `make bench` (every bench run), `make keep-errors-wrap` (the
wrap bench `tb/checks/enc_keep_errors_wrap_tb.sv` on `rtl/`, see
`tb/README.rst`), `make builder-bench` (the builder against the model, with
the register files' same-edge read), `make sram-edges` (every SRAM clock edge
an access), `make memory-gates` (the request paths into the SRAM clock gates),
`make spare-distance` (a spare cell of each kind within 20 um of every cell,
see the plan's spare cells), `make power-breakdown`, `make model-check`, `make synth-slice synth-engine`,
`make place-engine`, `make handoff` and `make signoff`, which takes both
levels from a clean checkout to GDS, runs the whole sign-off at each and then
the project's own checks, the wrap bench, the power table, IR maps and
hand-off, outside CI. With `THREADS=14` it took 2 h 41 min for release 1.1
(run 019), about an hour of it in the two engines' DRC. A layout ECO on the
routed engine has targets of its own, which take the ECO's name
(`scripts/README.rst`, Layout ECOs).

`make handoff` writes into `build/handoff`, for each level, the GDS, LEF,
Liberty at three corners, netlist, SPEF at three corners, SDC for each mode
and corner that an outside timer reads alone, the pin order and the scan
chain map, and for both levels the power table and the IR maps, with a
manifest of sizes, SHA-256 and the runs behind them. Release 1.1's hand-off
also held its ECO engine, in `engine_eco/`. See `doc/integration.rst`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | simulation models of the SRAM macros and of the kit cells that the RTL instantiates |
| `model/` | the bit-exact reference model and the case generator |
| `tb/` | the engine bench (`tb/enc_engine_tb.sv`), unit benches, check benches and the open items (`tb/pending`) |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan and placement scripts and the flow settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and locked limits |
| `eco/` | the layout ECO flow: its make rules, the cell list of added logic and the touched-path table; an ECO adds its files in `eco/NAME/` |
| `doc/` | plan, interface, coding rules, design review, verification, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
