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

**Status: not signed off.** Both levels are routed to GDS. The slice's whole
sign-off run passes every check but the static IR drop (0.691% against 0.6%).
The engine's whole sign-off run was stopped in its DRC step and had failed on
IR drop (6.22% against 1.8%), scan-output and shift-mode reset slack, two
long input wires and unbuffered ports. Open items stand in `signoff/pending`,
and `runs/` holds the record of each run.

## Targets and results

Figures at SS, 0.63 V, 100 C with 5% OCV and the uncertainties. Slice timing,
power and IR come from its whole sign-off run (run 005 in `runs/`, RTL of
commit `a4e392d`), the engine's from its stopped sign-off run (run 004,
commit `5e9ddd4`); throughput from the bench on the RTL.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slice | 943 ps | setup +26.5 ps, hold +8.4 ps (sign-off, all corners) | run 005 |
| Core clock, engine | 943 ps | functional setup +82.2 ps, hold +14.9 ps (sign-off); scan outputs -236.9 ps (open) | run 004 |
| Throughput | at most 512 cycles per block | 397.22 | bench `workload` |
| Code build | at most 2,000 cycles | 1,164 in the bench, 1,745 longest found | bench, builder unit bench |
| SLVT share | at most 25% | slice 5.4% (routed), engine 0.6% (synthesis) | `scripts/netlist_shares.py` |
| Slice utilization at start | 54% | 53.99% at floorplan | run 003 |
| Channels between slices | at most 10 um | 5.1 to 5.7 um | run 002 |
| Clock gating | at least 92% of flops | slice 99.97% (routed), engine 94.6% (synthesis) | `scripts/netlist_shares.py` |
| SRAM enables in an idle slice | none | none in 229 checks | `scripts/sram_idle.sh` |
| Scan chains | at most 400 flops, within 10% | 30 x 382-383 per slice, 13 x 389-390 | run 003 |
| Static IR drop, slice share | 0.6% at full load | 0.691% (open) | run 005 |
| Static IR drop, engine share | 1.8% at full load | 6.22% (open) | run 004 |
| Full-load power, one slice | | 45.7 mW (37.9 mW in SRAMs) | run 005 |
| Idle and two-slice power | 15% and 38% of full load | not measured yet | |
| Cells | about 27,000 per slice, 14,000 at the top | 41,958 per slice, 12,352 at the top | run 005, run 001 |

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
