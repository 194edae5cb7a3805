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

**Status: release 2.0 (commit `cf5d3a2`) is the last release.** `main`
holds the base of release 2.1 (spare-cell islands, a metal revision number in
the `ID` register and base-layer fingerprints, run 027) with an AXI4-Lite
port that takes a request only with its valids high and answers SLVERR to
one taken as a core reset acts (design review rows RS-1 to RS-5). Sign-off
power and IR drop are taken over the steady full-load window, the SRAMs'
setup and hold checks are derated, and the flow repairs hold from the reset
pins through the test-mode bypass.

`make signoff` of `312386c` (run 032, `runs/032-make-signoff.rst`), on
layouts built at `12a47b2` from an empty build folder in the same clean clone,
gave slice SIGNOFF PASS (29 checks) and engine SIGNOFF PASS (30 checks), and
all 26 own checks passed, with every figure of run 031 (a clean clone of
`caafa92`). Its layouts are those
of runs 029 (slice) and 030 (engine, with 80 ps more routed hold on the
AXI4-Lite outputs), with equal base-layer fingerprints.
`tb/pending` is empty, and the known weaknesses are listed in
`doc/integration.rst`. Release 2.0's RTL is frozen at `e73687c` and signed off
by run 026.

The trial metal-only change of run 028 (`eco/revision`,
`signoff/engine_revision.toml`) ran at `4d82c5d` on that commit's base
layers. The layout of runs 029 to 031 replaced them, and the trial has not been run
on it. Earlier releases and their figures are in
[doc/releases.rst](doc/releases.rst). Releases 1.0 (`5e47f96`) and 1.1
(`f9d92f6`) are rebuilt from their own commits with `make signoff`.

## Targets

Timing is at SS, 0.63 V, 100 C with 5% OCV and the uncertainties, and power
at TT under full load, unless the row says otherwise. Each figure names its
run in `runs/`. Figures marked (est.) rest on the SRAMs' typical-only timing
views or on an SRAM power estimate.

| Target | Limit | `main` | Run |
|---|---|---|---|
| Core clock, slice | 943 ps, no negative slack | setup +24.0 ps, hold +5.9 ps, worst of every mode and corner (est. at SRAM pins) | 032 |
| Core clock, engine | 943 ps, no negative slack | setup +59.8 ps, hold +21.2 ps, worst of every mode and corner | 032 |
| Flat timing across the hierarchy | no negative slack | func setup +20.23 ps (SS), hold +5.87 ps (FF); shift setup +4,897.83 ps, hold +5.87 ps | 032 |
| `axil_clk` against `core_clk` | within 20 ps at the engine's registers | -5.5 / -5.2 ps at SS / FF | 032 |
| Stream slew | 320 ps at cell pins, 288 ps own target | within 320 ps in the sign-off; 582 of 582 nets within 288 ps, worst 269.5 ps | 032 |
| SRAM gate requests | no negative slack at SS | worst +63.6 ps, branch 65.6 ps | 032 |
| Throughput | at most 512 cycles per block | 397.22 | 032 (bench) |
| Code build | at most 2,000 cycles | 1,164 in the bench; 1,745 longest in the builder bench | 032 (bench); `doc/verification.rst` |
| Sign-off power (`power_mw`) at full load, slice / engine | at most 29.3 / 243.0 mW | 25.73 / 215.42 mW | 032 |
| Standard cells, slice (mean of eight) / engine | at most 8.9 / 80.4 mW | 8.654 / 79.02 mW | 032 |
| Idle / two slices, standard cells | at most 15% / 38% of full load | 3.69% / 27.64% | 032 |
| SRAM enables in an idle slice | none | none (454 checks) | 032 |
| Static IR drop, slice / engine | 0.6% / 1.8% at full load | VDD 0.299% / 0.924%, VSS 0.295% / 0.943% (est.) | 032 |
| Outline | frozen at RTL freeze | slice 28,575.9 um2, engine 274,259 um2, die-area goals pass | 032 |
| Slice utilization at start | 54% | 54.09% at the floorplan that set the frozen outline | 017 |
| Channels between slices | at most 10 um | 5.18 to 5.62 um in the frozen floorplan | 017 |
| Cells (synthesis) | at most 54,000 per slice, 28,000 at the top | 42,822 and 12,605 | 032 |
| Clock gating | at least 92% of flops | slice 99.97%, engine 94.63% | 032 |
| SLVT share | at most 25% | slice 4.19%, engine 2.92% | 032 |
| Scan chains | 360 to 400 flops, within 10% | slice 30 x 384-385, engine 13 x 396-397, spare flops included | 032 |
| DRC | no class beyond a stock block's | pass at both levels | 032 |
| LVS | pass | pass at both levels | 032 |
| Coverage | lines and branches at least 90% | pass at both levels | 032 |
| Mutants | at least 85%, control 70% | slice 26 of 30 (control 19 of 20), engine 28 of 30 (control 16 of 20) | 032 |
| CI | about 20 minutes | 730 s, `.ci/run` with CI=true and an empty HOME in a clean clone | `312386c` |

Power at TT in mW for each workload (run 032, `doc/power_table.rst`) is
given with the SRAMs on the specification's basis (1.5 mW per 256x64 SRAM and
0.8 mW per 64x64 register file at one access a cycle, scaled by their
measured enables) and on the kit's Liberty, which charges every SRAM clock
edge. All SRAM figures are estimates. Slice rows are the mean of eight, and
the breakdown by unit is `doc/power_breakdown.rst`.

| Workload | Cells | of which clock | SRAM, spec. (est.) | Total, spec. (est.) | SRAM, Liberty (est.) | Total, Liberty (est.) |
|---|---|---|---|---|---|---|
| Slice, full load | 8.654 | 3.116 | 5.929 | 14.583 | 17.265 | 25.919 |
| Slice, idle | 0.054 | 0.015 | 0.000 | 0.054 | 1.547 | 1.601 |
| Engine, full load | 79.02 | 28.03 | 47.43 | 126.45 | 138.12 | 217.14 |
| Engine, two slices | 21.84 | 8.59 | 11.89 | 33.73 | 43.90 | 65.74 |
| Engine, idle | 2.914 | 2.230 | 0.000 | 2.914 | 12.374 | 15.288 |

IR maps are in `doc/pictures/ir_*.png`, and the routed engine with its supply
straps in `doc/pictures/engine_routed.png`.

## RTL freeze

The RTL of releases 1.0 and 1.1 is frozen at `7e2c0e4` and that of release
2.0 at `e73687c`. After the first freeze, release 2.0 took the `KEEP_ERRORS`
change into `rtl/` (`c5fe001`) and changed the RTL for power alone
(`2415da1`, `e73687c`), each change for a reason given in
`doc/power_breakdown_1_1.rst` (run 021). The RTL of release 2.1 was frozen at
`c347428`, whose one change reads the `ID` register's low byte from the tie
pairs of `rtl/enc_revision.v`, for the reason in the design review's row SP-4
(`doc/design_review.rst`). `64b23b9` then changed `rtl/enc_axil_port.v`
alone, for the reasons in rows RS-1 and RS-2. The outlines, pin order, floorplan and bumps stay
frozen as they were.

| Level | Die (um) | Area (um2) | Basis |
|---|---|---|---|
| slice | 152.064 x 187.920 | 28,575.9 | 54.09% utilization of cells, taps and 12 SRAMs at the floorplan |
| engine | 635.256 x 431.730 | 274,259.1 | two rows of four slices, channels of 5.18 to 5.62 um, a 45.09 um spine |

## Using it

The project needs the tools installed on the build machine: Verilator, Yosys,
OpenROAD-flow-scripts with the ASAP7 platform, KLayout, Python 3, the
`signoff` command that judges the project, and the four tools named in
`tools/README.rst` (synthesis, layout, four-state simulation, equivalence).

The test command, which CI runs:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the `KEEP_ERRORS` wrap bench, the builder unit bench and the AXI4-Lite
unit bench (`make axil-bench`), places the
slice, proves the globally placed netlist equal to the RTL, runs `signoff
run --early` at both levels and checks the floorplan and scan targets
(`scripts/ci.sh`).

`make signoff` takes both levels from a clean checkout to GDS, runs the whole
sign-off at each and then the project's own checks, the power table, IR maps
and hand-off. With `THREADS=14` it took 7,084 s for release 2.0 on a machine
of its own (run 025), and 6,002 s for run 031.
Other targets are `make bench`, `keep-errors-wrap`, `builder-bench`,
`sram-edges`, `memory-gates`, `spare-distance`, `power-breakdown`, `model-check`, `synth-slice`,
`synth-engine`, `place-engine` and `handoff`, which writes the views of both
levels into `build/handoff`, with the spare-cell maps, the tie map of the
metal revision and the base-layer fingerprints (`doc/integration.rst`). The
project's checks and the layout ECO flow are described in `scripts/README.rst`.
Every ECO target first compares the rebuilt final DEFs of both levels with the
fingerprints in `doc/base` and stops on a difference.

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
| `doc/` | plan, interface, coding rules, design review, verification, integration notes, releases, pin tables (`doc/pins`) and base-layer fingerprints (`doc/base`) |
| `runs/` | the table of runs and a record of each run that decided something |
