# Rameswaram-ENC

Rameswaram-ENC is the entropy encoder of a storage controller's compression
offload engine. It takes 4 KiB literal blocks on a 256-bit AXI4-Stream, deals
them to eight identical slices, and returns one frame per block, in block
order, on a second 256-bit AXI4-Stream. Each slice counts its block in two
lanes, builds a length-limited Huffman code and a normalized rANS code,
prices both against the raw bytes and sends the cheapest. The design is
implemented in ASAP7 at 1.06 GHz (943 ps) as two hardened levels: `slice`
(`enc_slice`) and `engine` (`enc_engine`, eight slices and the spine logic).

![Engine routed: eight slices in two rows around the spine](doc/pictures/engine_routed.png)

**Status: both levels are signed off; release 1.0 is not made yet.**
`make signoff` was run from a clean checkout of commit `b0b4098` (run 016 in
`runs/`). The whole sign-off run of each level ended in `SIGNOFF PASS`
(slice 29 checks, engine 30, with DRC over 564 windows of the engine, LVS and
the frozen outlines as goals among them), and every own check passed but
one: four of the 582 stream nets exceed the project's own slew target of
288 ps at SS (at most 351.2 ps at a port), which run 016 listed in
`signoff/pending`; the cells' limit of 320 ps holds at every cell pin. The
flow now stands the stream pins two to a strap gap with every wire fenced,
which kept all 582 nets within 288 ps in a trial (`runs/015-clock-and-streams.rst`). Since run 014 the `axil_clk`
tree tracks the core tree at every corner, the stream ports cross the slice
row straight, the bench checks the SRAM enable rules and cycle bounds, and
`make handoff` writes per-corner SDC, pin order, power, IR maps and a
manifest. The release run (`signoff run --release` at each level after a
clean `make signoff`) is still to be made.

## RTL freeze

The RTL is frozen at commit `7e2c0e4`: nothing in `rtl/` or `models/` has
changed since, and later changes touch only the flow, constraints, checks and tests.
The outlines are frozen with it.

| Level | Die (um) | Area (um2) | Basis |
|---|---|---|---|
| slice | 152.064 x 187.920 | 28,575.9 | 54.09% utilization of cells, taps and 12 SRAMs at the floorplan |
| engine | 635.256 x 431.730 | 274,259.1 | two rows of four slices, channels of 5.18 to 5.62 um, a 45.09 um spine |

## Targets and results

Figures at SS, 0.63 V, 100 C with 5% OCV and the uncertainties, from run
016 (`make signoff` at commit `b0b4098`), unless a row names another source.
Throughput comes from the bench on the RTL. Figures marked (est.) rest on the
SRAMs' typical-only timing views or on an SRAM power estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slice | 943 ps | setup +23.1 ps, hold +7.7 ps, every mode and corner (est. at SRAM pins) | run 016 |
| Core clock, engine | 943 ps | setup +38.5 ps, hold +23.3 ps, every mode and corner (the slices' views carry the SRAM estimates) | run 016 |
| Flat timing across the hierarchy | no negative slack | func: setup +22.63 ps, hold +9.80 ps; shift: setup +4,934.94 ps, hold +9.80 ps (SS and FF; the hold inside a slice) | `scripts/flat_timing.sh`, run 016 |
| `core_clk` and `axil_clk` balance | within 20 ps at the engine's registers | -12.2, -12.9, -12.8 ps at SS, TT, FF | `make clock-balance`, run 016 |
| Stream slew | 320 ps at cell pins; 288 ps own target | 304.8 ps at cell pins; 578 of 582 nets within 288 ps (worst 351.2 ps at `m_enc_tdata[184]`) | run 016, `make stream-nets` |
| Throughput | at most 512 cycles per block | 397.22 | bench `workload` |
| Code build | at most 2,000 cycles | 1,164 in the bench, 1,745 longest found | bench, builder unit bench |
| Static IR drop, slice share | 0.6% at full load | 0.439% VDD, 0.483% VSS (est.) | run 016 |
| Static IR drop, engine share | 1.8% at full load | 1.626% VDD, 1.667% VSS (est.) | run 016 |
| Power, full load, engine | | 136.3 mW with the SRAMs on the specification's basis, 421.6 mW with them on Liberty (est.); the sign-off gives 373.5 mW, each slice at its own run's 45.71 mW | `doc/power_table.rst`, run 016 |
| Idle and two-slice power | 15% and 38% of full-load cell power | 3.02% and 27.06% (2.68 and 24.04 of 88.82 mW) | `scripts/power_ratios.sh`, run 016 |
| SRAM enables in an idle slice | none | none in 229 checks, and none in the bench's idle runs | `scripts/sram_idle.sh` and bench, run 016 |
| Slice utilization at start | 54% | 54.09% at floorplan | `scripts/check_floorplan.py`, run 016 |
| Channels between slices | at most 10 um | 5.18 to 5.62 um | `scripts/check_floorplan.py`, run 016 |
| Outline | frozen at RTL freeze | slice 28,576 um2, engine 274,259 um2 (goals pass) | run 016 |
| Scan chains | 360 to 400 flops, within 10% | 30 x 382-383 per slice; engine 253 chains of 382 to 390 | `scripts/scan_shift.sh`, run 016 |
| Clock gating | at least 92% of flops | slice 99.97%, engine 94.61% | `scripts/netlist_shares.py`, run 016 |
| SLVT share | at most 25% | slice 3.18%, engine 3.95% | `scripts/netlist_shares.py`, run 016 |
| DRC | no class beyond a stock block's | none at either level (slice 61 windows, engine 564) | run 016 |
| LVS | pass | pass at both levels | run 016 |
| Coverage | lines and branches at least 90% | slice 100% and 99.9%; engine 99.8% and 99.6% | run 016 |
| Mutants | at least 85%, control 70% | slice 27 of 30 (control 19 of 20); engine 28 of 30 (control 16 of 20) | run 016 |
| Cells | about 27,000 per slice, 14,000 at the top | 41,990 per slice and 12,344 at the top; see the plan's size by unit | run 016 |
| CI | about 20 minutes | 1,210 s in a clean clone beside a `make signoff` (913 and 988 s in earlier clones) | CI dry runs |

Power at TT for each workload, with the SRAMs on the specification's basis
(1.5 mW per 256x64 SRAM and 0.8 mW per 64x64 register file at one access a
cycle, scaled by their measured enables) and, beside it, on the kit's
Liberty, which charges every SRAM clock edge; all SRAM figures are estimates
(`doc/power_table.rst`, run 016):

| Workload | Cells | of which clock | SRAM, spec. (est.) | Total, spec. (est.) | SRAM, Liberty (est.) | Total, Liberty (est.) |
|---|---|---|---|---|---|---|
| Slice, full load | 9.93 | 3.80 | 5.93 | 15.86 | 41.60 | 51.53 |
| Slice, idle | 0.04 | 0.01 | 0.00 | 0.04 | 1.55 | 1.59 |
| Engine, full load | 88.82 | 33.30 | 47.43 | 136.25 | 332.79 | 421.61 |
| Engine, two slices | 24.04 | 9.76 | 11.89 | 35.93 | 92.48 | 116.52 |
| Engine, idle | 2.68 | 2.03 | 0.00 | 2.68 | 12.37 | 15.05 |

All figures in mW. The slice rows are the mean of the eight slices in the
engine's runs. IR maps of both rails and levels are in `doc/pictures/ir_*.png`.

## Using it

The project needs the tools installed on the build machine: Verilator, Yosys,
OpenROAD-flow-scripts with the ASAP7 platform, KLayout, Python 3, the
`signoff` command that judges the project, and the four tools named in
`tools/README.rst` (synthesis, layout, four-state simulation, equivalence).

The test command, which CI runs:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, places the slice (through detailed placement, which the pin keep-out
check needs), proves the globally placed netlist equal to the RTL, runs
`signoff run --early` at both levels and checks the floorplan and scan
targets. The engine's mutants take most of the time, so the other steps run
beside them on half the threads (`scripts/ci.sh`). Other targets: `make bench`
(every bench run), `make model-check`, `make synth-slice synth-engine`,
`make place-engine`, `make handoff` and `make signoff`, which takes both
levels from a clean checkout to GDS, runs the whole sign-off at each and then
the project's own checks, power table, IR maps and hand-off, outside CI. With
`THREADS=14` it took 1 h 22 min (run 016), 31 minutes of it in the
engine's DRC.

`make handoff` writes into `build/handoff`, for each level, the GDS, LEF,
Liberty at three corners, netlist, SPEF at three corners, SDC for each mode
and corner that an outside timer reads alone, the pin order and the scan
chain map, and for both levels the power table and the IR maps, with a
manifest of sizes, SHA-256 and the runs behind them. See
`doc/integration.rst`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | simulation models of the SRAM macros and of the kit cells that the RTL instantiates |
| `model/` | the bit-exact reference model and the case generator |
| `tb/` | the engine bench (`tb/enc_engine_tb.sv`), unit benches and check benches |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan and placement scripts and the flow settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | plan, interface, coding rules, design review, verification, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
