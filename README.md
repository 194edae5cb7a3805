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

**Status: both levels are signed off.** `make signoff` was run from a
clean checkout of commit `0277848` (run 014 in `runs/`). The whole sign-off
run of each level ended in `SIGNOFF PASS`, with DRC over 564 windows of the
engine and LVS at both levels among the checks, and every own check passed,
flat timing across the hierarchy among them. `signoff/pending` is empty. The
previous such run (run 011, commit `37b5eee`) had left two items open: the
engine's mutant score, which a new bench run closed (run 012), and a flat
timing hold miss of 2.46 ps at an AXI4-Lite output in shift mode, which the
layout now repairs with more hold on those outputs (run 013).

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
014 (`make signoff` at commit `0277848`), unless a row names another run.
Throughput comes from the bench on the RTL.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slice | 943 ps | setup +23.1 ps, hold +7.7 ps, every mode and corner (SIGNOFF PASS) | run 014 |
| Core clock, engine | 943 ps | setup +41.3 ps, hold +20.1 ps, every mode and corner (SIGNOFF PASS) | run 014 |
| Flat timing across the hierarchy | no negative slack | func: setup +22.63 ps, hold +9.80 ps; shift: setup +4,910.77 ps, hold +9.80 ps (both modes at SS and FF) | `scripts/flat_timing.sh`, run 014 |
| Throughput | at most 512 cycles per block | 397.22 | bench `workload` |
| Code build | at most 2,000 cycles | 1,164 in the bench, 1,745 longest found | bench, builder unit bench |
| Static IR drop, slice share | 0.6% at full load | 0.439% VDD, 0.483% VSS | run 014 |
| Static IR drop, engine share | 1.8% at full load | 1.621% VDD, 1.666% VSS | run 014 |
| Full-load power | | slice 45.71 mW (37.92 mW of it in SRAMs); engine 373.3 mW | run 014 |
| Idle and two-slice power | 15% and 38% of full-load cell power | 3.08% and 27.18% (2.73 and 24.07 of 88.57 mW) | `scripts/power_ratios.sh`, run 014 |
| SRAM enables in an idle slice | none | none in 229 checks | `scripts/sram_idle.sh`, run 014 |
| Slice utilization at start | 54% | 54.09% at floorplan | `scripts/check_floorplan.py`, run 014 |
| Channels between slices | at most 10 um | 5.18 to 5.62 um | `scripts/check_floorplan.py`, run 014 |
| Scan chains | 360 to 400 flops, within 10% | 30 x 382-383 per slice; engine 253 chains of 382 to 390 | `scripts/scan_shift.sh`, run 014 |
| Clock gating | at least 92% of flops | slice 99.97%, engine 94.61% | `scripts/netlist_shares.py`, run 014 |
| SLVT share | at most 25% | slice 3.18%, engine 3.05% | `scripts/netlist_shares.py`, run 014 |
| DRC | no class beyond a stock block's | none at either level (slice 61 windows, engine 564) | run 014 |
| LVS | pass | pass at both levels | run 014 |
| Coverage | lines and branches at least 90% | slice 100% and 99.9%; engine 99.8% and 99.6% | run 014 |
| Mutants | at least 85% | slice 26 of 30 (control 19 of 20); engine 26 of 30 (control 15 of 20) | run 014 |
| Cells | about 27,000 per slice, 14,000 at the top | 41,990 per slice and 12,344 at the top, as sign-off counts the synthesized netlists | run 014 |

## Using it

The project needs the tools installed on the build machine: Verilator, Yosys,
OpenROAD-flow-scripts with the ASAP7 platform, KLayout, Python 3, the
`signoff` command that judges the project, and the four tools named in
`tools/README.rst` (synthesis, layout, four-state simulation, equivalence).

The test command, which CI runs:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, places the slice through global placement, proves the placed netlist
equal to the RTL, runs `signoff run --early` at both levels and checks the
floorplan and scan targets. Other targets: `make bench` (every bench run),
`make model-check`, `make synth-slice synth-engine`, `make place-engine`,
`make handoff` (GDS, LEF, Liberty, netlist, SPEF and SDC of both levels) and
`make signoff`, which takes both levels from a clean checkout to GDS, runs the
whole sign-off at each and then the project's own checks, outside CI. With
`THREADS=14` it took 1 h 51 min (run 014), 50 minutes of it in the
engine's DRC.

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
