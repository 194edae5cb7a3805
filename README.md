# Rameswaram-ENC

Rameswaram-ENC is the entropy encoder of a storage controller's compression
offload engine. It takes 4 KiB literal blocks on a 256-bit AXI4-Stream, deals
them to eight identical slices, and returns one frame per block, in block
order, on a second 256-bit AXI4-Stream. Each slice counts its block in two
lanes, builds a length-limited Huffman code and a normalized rANS code,
prices both against the raw bytes and sends the cheapest. The design is
implemented in ASAP7 at 1.06 GHz (943 ps) as two hardened levels: `slice`
(`enc_slice`) and `engine` (`enc_engine`, eight slices and the spine logic).

![Engine placed: eight slices in two rows around the spine](doc/pictures/engine_placed.png)

**Status: not signed off.** Both levels are placed with scan stitched. Clock
trees, routing, GDS and the full sign-off run are open; the open items stand
in `signoff/pending`.

## Targets and results

Figures from commit `8d43784` (placement, run 003 in `runs/`) and the bench
on the RTL of the same commit. Timing at placement is at SS, 0.63 V, 100 C
with 5% OCV and the uncertainties, before the clock tree.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slice | 943 ps | WNS +16.4 ps after global route | run 003 |
| Core clock, engine | 943 ps | WNS +90.8 ps after global route | run 003 |
| Throughput | at most 512 cycles per block | 397.22 | bench `workload` |
| Code build | at most 2,000 cycles | 1,164 in the bench, 1,745 longest found | bench, builder unit bench |
| SLVT share | at most 25% | slice 3.8%, engine 0.6% (synthesis) | run 001, run 003 |
| Slice utilization at start | 54% | 53.99% at floorplan, 54.60% placed | run 003 |
| Channels between slices | at most 10 um | 5.08 to 5.72 um | run 002 |
| Clock gating | at least 92% of flops | slice 99.97%, engine 94.6% | `scripts/netlist_shares.py`, synthesis |
| SRAM enables in an idle slice | none | none in 229 checks | `scripts/sram_idle.sh` |
| Scan chains | at most 400 flops, within 10% | 30 x 382-383 per slice, 13 x 389-390 | run 003 |
| Static IR drop | 3% at 1.25 x full load | not measured | needs routing |
| Idle and two-slice power | 15% and 38% of full load | not measured | needs routing |
| Cells | about 27,000 per slice, 14,000 at the top | 41,598 per slice, 12,352 at the top | run 001, run 003 |

## Using it

The project needs the tools installed on the build machine: Verilator, Yosys,
OpenROAD-flow-scripts with the ASAP7 platform, KLayout, Python 3, the
`signoff` command that judges the project, and the four tools named in
`tools/README.rst` (synthesis, layout, four-state simulation, equivalence).

The test command, which CI runs:

    make ci

It runs `signoff run --only lock,design,bench` at both levels, places the
slice through global placement, proves the placed netlist equal to the RTL,
runs `signoff run --early` at both levels and checks the floorplan and scan
targets. Other targets: `make bench` (every bench run), `make model-check`,
`make synth-slice synth-engine`, `make place-engine`, `make signoff` (every
level through the flow and the whole sign-off run, outside CI).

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
