Design review
=============

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. A second
review of the plan added the R2 rows, a reading of the first signed-off
layout (run 014) the R3 rows, a reading of release 1.0 the R4 rows, and the
KEEP_ERRORS ECO of release 1.1 the ECO rows. The low-power revision (release
2.0) brought the LP rows, found in its plan before the design changed, and the
LPR rows, found by one more review of the changed plan against the
requirements alone. The SP rows come from a review of the plan's tape-out
base with spare cells (release 2.1) against the requirements, the kit's cell
list and the sign-off command's help. The RS rows come from a reading of the
2.1 base against the interface's reset behaviour and the requirements' power,
IR and timing rules. Each row gives the failing case, its
severity, the fix, and the test or run that covers it. The status of each test
is kept in :doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-1
     - serious
     - Package-merge over 256 symbols to 11 bits, one item a cycle in a
       single-port code table, plus 256 reciprocals from a serial divider,
       takes several times the 2,048-cycle build.
     - The builder works in both histogram files and its own registers,
       pipelines the eleven levels, and uses a pipelined divider. Each step
       has a cycle budget in :doc:`plan`, 1,804 cycles in total.
     - Bench run with all 256 symbols and the 11-bit limit binding, auto
       mode; ``BUILD_MAX`` at most 2,000.
   * - DR-2
     - serious
     - Build N+1 waited for the last symbol of encode N, giving 513.9 cycles
       per block.
     - Build starts when count ends; only its table writes wait for the
       encode and table copy of the previous block.
     - Full-load run, ``cycles_per_block`` at most 512.
   * - DR-3
     - serious
     - Draining the table from the code table (256 cycles) before the lane
       streams makes a frame take over 512 cycles on the merger.
     - The table is packed into the idle output slot (at most 24 words), so a
       frame takes at most 281 words. The merger moves to the next frame when
       the last word arrives, with exact word credits, instead of granting
       early: an early grant lets two slices drive the OR bus together when a
       slice stalls. The round trip costs under 30 cycles a frame.
     - Full-load run, ``cycles_per_block`` at most 512.
   * - DR-4
     - serious
     - The slice clock gate closed before the slice's pipelined reset
       arrived, so slices never saw a reset edge.
     - Each slice gate is open from the core reset until the slice reports
       idle, gates inside the slice are open during reset, and the literal
       stream is not ready until every slice is idle.
     - Four-state simulation from power-up; reset runs in every block phase
       with a literal beat in the first cycle after release.
   * - DR-5
     - serious
     - Repeated bytes at distance two read the count before the previous
       update is written, so a count is lost.
     - Every read is compared with every update in flight (distances one to
       three) and the newest count is forwarded.
     - Mixed run with repeats at distances one to four, on RTL and netlist.
   * - DR-6
     - serious
     - The kit's register-file model has the wrong ports, and its SRAM model
       ORs each write into the old word and gives X when disabled.
     - Own models with the LEF's pins, plain overwrite, the write mask and a
       stated read-during-write rule.
     - Runs of more than 24 blocks reuse every slot, on RTL and netlist.
   * - DR-7
     - serious
     - At 54% a square slice is too short for a column of four SRAMs, and
       turning SRAMs to face south puts their supply pins parallel to M5.
     - Upright SRAMs in a slice about 115 um by 185 um, four-SRAM columns on
       the west and east edges, code tables at the north edge.
     - Slice floorplan and placement, and the floorplan check script.
   * - DR-8
     - moderate
     - A single-symbol block has no Huffman length and a rANS frequency of
       4,096, which 12 bits store as 0.
     - A short frame form carries the symbol and the length, in every mode.
     - Mixed run: one-byte block, zero page and 4,095 to 1 in every mode.
   * - DR-9
     - moderate
     - VDD and VSS bumps in a checkerboard put half the feed points on
       straps of the other rail.
     - VDD and VSS bumps alternate by column, with M9 straps of that rail
       under each column.
     - Engine IR check with the written source list, and
       ``scripts/bump_sources.py --check``, which fails when a source is off
       the middle strap of its rail's column.
   * - R2-1
     - serious
     - An asynchronously asserted reset reaches synchronous-reset flops at
       any time, so an AXI4-Lite handshake can be half cleared and pass a
       false request to the core.
     - Each synchronizer is followed by two ordinary flops in the same
       domain, so assertion and release both reach the logic on clock edges.
     - Reset runs with a request in progress; the reset path is timed as a
       synchronous path from the last flop.
   * - R2-2
     - serious
     - With ready registered on both sides of the slice link, words sent
       after ready falls are lost once the receiver's skid buffer is full.
     - The input link uses whole-slot credits, so a block is sent only into
       a free slot that takes a word every cycle; the output link uses word
       credits. Neither link has per-word ready.
     - The ``one_slice`` run sends five full blocks back to back into one
       slice; a dispatcher that starts with three slot credits hangs it. The
       back-pressure run covers the output link.
   * - R2-3
     - serious
     - A core reset alone loses an accepted AXI4-Lite request, so the
       master waits for a response forever.
     - Outstanding-request state stays in the AXI4-Lite domain; on a core
       reset an accepted request completes with SLVERR and a valid response
       is held until taken.
     - Core reset run with a read and a write outstanding.
   * - R3-1
     - moderate
     - The ``axil_clk`` delay chain of light BUFx2 stages was tuned at SS
       only. It slows down more from FF to SS than the core tree, so at FF
       ``axil_clk`` reached the engine's registers 30 ps before ``core_clk``
       (72 ps against the shift-mode reference at the outputs), and 41
       AXI4-Lite outputs needed 100 ps of extra hold in the routed repair.
     - The chain mixes core-trunk stages (BUFx12f driving 35 um hops) with
       light stages, chosen on the SS and FF estimates together. The extra
       output hold is removed.
     - ``make clock-balance``: mean arrivals within 20 ps at SS, TT and FF,
       and no negative slack between the clocks; flat timing across the
       hierarchy in both modes.
   * - R3-2
     - moderate
     - The stream ports' slew was 314.1 ps against 320 at a cell pin and up
       to 388 ps at an output port. Output drivers stood up to 130 um aside
       of their pins, and the double-width rule was never drawn, because
       the kit allows only tabled widths on M5 to M7 (0.032 um, then
       0.16 um on M7); it only took global-routing capacity over the slices,
       where 206 nets gave it up. A wire beside an M7 strap or between two
       stream wires on adjacent tracks took up to 45 fF of coupling.
     - No rule. Each stream port's cell stands straight above its pin in the
       spine's lowest rows (outputs on BUFx12f). The pins stand two to a
       gap between M7 straps, wires keep 0.2 um from the straps, neighbouring
       stream wires are fenced apart over the slice row, and only M7 is open
       for the crossing. With three pins to a gap and only the input wires
       fenced, four nets stayed over 288 ps (351.2 ps at
       ``m_enc_tdata[184]``, run 016).
     - ``make stream-nets``: every switching stream net at most 288 ps at
       SS on the sign-off's extraction, with its length by layer (run 017:
       582 of 582, worst 241.1 ps; worst cell pin 263.1 ps).
   * - R3-3
     - moderate
     - Mutants survived where the bench watched neither the SRAM enables
       nor cycle counts: engine 4, 5, 12, 15, 93, 94, 98, 101 and 107, slice
       9, 18, 27, 29 and 96.
     - The bench checks the specification's SRAM enable rules through its
       own SRAM models and bounds each slice's frame interval and drain; a
       ``reader`` case set goes through every slice. Survivors that change
       nothing observable are written down as equivalent in
       :doc:`verification`.
     - Mutants in ``make signoff``: engine 28 of 30 and control 16 of 20,
       slice 27 of 30 and control 19 of 20.
   * - R3-4
     - minor
     - CI took 25 to 33 minutes on this host, 21 minutes on the CI machine.
     - The steps other than the engine's mutants run beside them in a second
       lane (``scripts/ci.sh``).
     - Clean-clone CI runs with an empty HOME: 913 and 988 s, every step and
       verdict as before.
   * - R3-5
     - minor
     - The size was known only as a total: 41,990 cells per slice against
       27,000 planned.
     - Cells, flops and area by unit in :doc:`plan`, with the corrected
       planned size and the units that take the cells beyond the estimate.
     - ``make unit-size`` rewrites the tables from the synthesized
       netlists.
   * - R3-6
     - minor
     - The run records gave each level's worst slack, not the paths behind
       it.
     - ``scripts/worst_paths.sh`` lists the five worst setup and hold paths
       of each level, mode and corner with depth, cell and wire delay and
       skew.
     - The ``worst-paths`` step of ``make signoff``, held to the sign-off's
       worst slack within 1 ps.
   * - R4-1
     - moderate
     - The claim that slice mutant 9 cannot change an output rested on the
       Fibonacci bound of an unlimited code and a search. A legal block of
       3,587 bytes with counts 1, 64, 64, 66, 130, 196, 326, 522, 848 and
       1,370 gives a level-8 threshold weight of 64, and the mutant then
       builds a code whose Kraft sum is 2,052/2,048.
     - The claim is withdrawn. The block is added to the end of the
       ``merge`` set, which sends every block to every slice.
     - ``merge`` run; slice mutants in ``make signoff`` (run 019).
   * - R4-2
     - minor
     - The README's picture showed the power grid: the M7 to M9 straps cover
       the die and hide the slices, the spine and the stream crossing.
     - The README opens on the routed engine drawn without supply nets and
       without the layers above M7. The full picture stays in
       ``doc/pictures``.
     - ``make pictures-routed`` draws both.
   * - ECO-1
     - serious
     - The new clock gate drove its 33 registers directly: 263.5 ps of clock
       slew and setup -161.0 ps on the counter in the first ECO layout.
     - One BUFx12f after the gate, as the tree gives every other gate of the
       engine.
     - ``clocks`` and ``slack`` of ``signoff/engine_eco.toml`` (run 018).
   * - ECO-2
     - serious
     - Taps straight off release registers far from the counter loaded their
       QN pins with long wires. ``u_axil_port.address_q[7]`` went from 0.9 to
       16.4 fF and from 81.5 to 174.8 ps, and the read data path failed
       setup by 84.2 ps.
     - Each tap of a register outside the stage's window goes through a
       BUFx2 placed beside the register (45 of 49 taps).
     - ``make eco-paths``: every touched path, before and after (run 018).
   * - ECO-3
     - moderate
     - The counter's increment, synthesized at the core period, was a
       16-level OR chain of 740 ps, which reached 1,070 ps once placed in
       the gaps between fill.
     - The added logic is synthesized 350 ps inside the period (593 ps).
     - Run 018: counter paths +91.5 ps at SS.
   * - ECO-4
     - moderate
     - Repair in the ECO stage put a buffer on a release net of the read data
       path, and could not mend hold at the SI pins of the new registers
       while every release net was held (-21.2 ps).
     - Repair may use the cells and nets of the change alone: nets that carry
       a pin of a new cell are free, all other nets and every release cell
       are held.
     - ``frozen``: no release cell moved, removed or resized; ``slack``
       hold at FF +17.1 ps (run 018).
   * - ECO-5
     - minor
     - The read data registers lose 86.5 ps of setup at SS (132.7 to 46.2 ps)
       to the AO21 stage that now enters their D pins.
     - None. The paths stay above the engine's worst path (+47.8 ps).
     - ``make eco-paths`` fails on any negative slack of a touched path.
   * - LP-1
     - serious
     - A register file's ``rclk`` and ``wclk``, gated apart by read and
       write, get their own insertion delays. Where ``wclk`` arrives first,
       the builder's same-edge read and clear returns the cleared word and
       the frame is wrong. Zero-delay simulation and the Liberty miss it.
     - One gate per register file, enabled by read or write, and one net on
       both pins. The tree builder buffers the two pins apart, so the flow
       joins them on one net after the tree is built.
     - ``make builder-bench`` (every read against a copy of the files, 9,839
       same-edge reads, one clock on both pins), ``make memory-gates``, and
       the sign-off's timing of both pins on one net.
   * - LP-2
     - moderate
     - Eight slices at 29.7 mW give 8 x 29.7 + 8.28 = 245.9 mW, above the
       engine's 243.0 mW, and the standard-cell baseline was release 1.0's.
     - Slice goal 29.3 mW, (243.0 - 8.3) / 8. Baseline 89.39 mW (release
       1.1).
     - ``goals`` of both levels' sign-off.
   * - LP-3
     - moderate
     - The Liberty-based cut comes from the kit's placeholder SRAM clock
       energy alone and is zero on the specification's SRAM basis.
     - Standard-cell targets of their own, 10% below release 1.1, and every
       record gives both SRAM bases.
     - ``make power-ratios`` and ``make power-breakdown`` before and after.
   * - LP-4
     - moderate
     - ICGx1 gives about 268 ps of transition at a 25 fF SRAM clock pin at
       SS (limit 227 ps), and the branch delay comes off every request path
       to the gate's enable.
     - ``enc_memory_clock_gate`` with a stronger gate, which the tree may
       size down behind a clock buffer. The request paths were budgeted at
       60 to 130 ps against release 1.1's worst of +194.5 ps.
     - ``electrical`` and ``slack`` of the slice's sign-off, and ``make
       memory-gates`` (worst request path and branch delay of each gate).
   * - LPR-1
     - serious
     - The expected gains (0.75 mW a slice and nothing in the engine's own
       9.97 mW) leave the slice near 9.1 mW and the engine near 82.8 mW,
       above 8.9 and 80.4 mW.
     - Each change is measured as it lands, and a target that three
       attempts miss stays listed with its figure and cause.
     - ``make power-ratios`` on each trial layout (runs 022 to 024).
   * - LPR-2
     - moderate
     - The sign-off power goals have no stated basis, and eight slices on
       the slice goal plus the engine's 9.97 mW exceed 243.0 mW.
     - The goals are the specification's and locked. Sign-off power is the
       sign-off's power check of each level on the kit's Liberty, with the
       testbench's full-load workload, and is recorded beside the
       standard-cell figures on both SRAM bases.
     - ``goals`` of both levels' sign-off.
   * - LPR-3
     - moderate
     - A valid-qualified load saves power only where synthesis makes it a
       clock gate, and more small gates lengthen the trunk.
     - Synthesis maps every load enable to a gate (the gating share is
       checked), the merge gate hangs beside the builder's gate on the
       slice's own clock, and the breakdown is repeated on the release.
     - ``make netlist-shares`` and ``make power-breakdown`` on release 2.0.
   * - LPR-4
     - moderate
     - The trial's request slack (+62.9 ps) is 42 ps below release 1.1's
       slack at the macro less the branch delay, and the reset term of the
       enable meets the same early clock.
     - The gate's own setup at SS is larger than the macro pin's, which
       explains the rest. Reset and ``scan_en`` reach the enables without
       any exception in ``func``.
     - ``slack`` of the slice's sign-off at SS with 5% OCV, and ``make
       memory-gates``.
   * - LPR-5
     - moderate
     - Joining the register file's clock nets after the tree is built puts
       two pins on one buffer and moves that branch, and a later repair
       could split the net again.
     - The join keeps the read pin's buffer (BUFx16f or BUFx24), whose
       load rises by one pin. Slew, skew and hold are judged on the routed
       slice.
     - ``electrical``, ``clocks`` and ``slack`` of the slice's sign-off, and
       ``make memory-gates``, which fails unless both pins of each file are
       on one net.
   * - LPR-6
     - moderate
     - The package-merge gate may close while the unit still has to clear
       or hand over state, so a later block starts from stale state.
     - The gate is open at ``merge_start`` (the clear), in the merge phase
       and while reads drain. On the release RTL the merge's outputs never
       changed outside that window in 52,521 checked cycles of the
       ``workload``, ``merge`` and ``mixed`` runs.
     - ``make builder-bench`` (62 builds back to back), every engine bench
       run, and the mutants of both levels.
   * - LPR-7
     - minor
     - Hold at the gated SRAMs rests on typical-only SRAM views, and the
       branch behind the gate scales with the corner unlike the registers.
     - Unchanged rule: the SRAM arcs are derated by 10% and hold is judged
       at SS, TT and FF.
     - ``slack`` of the slice's sign-off at every corner.
   * - LPR-8
     - minor
     - Scan cannot observe a stuck SRAM gate enable, and opening the SRAM
       gates in ``shift`` lets the macros take reads and writes while
       shifting.
     - The requirement keeps every gate open in ``shift``. A stuck enable
       is left to the memory tests of the chip, and is listed as a
       weakness in :doc:`verification`.
     - None.
   * - SP-1
     - serious
     - One row of twenty islands along the 510 um spine leaves points 24 to
       26 um from any island, and the stream port cells at the south edge and
       the AXI4-Lite port and reset synchronizers at the west edge about
       190 um from the spine, so a fix there needs a long route.
     - Two staggered rows of islands along the spine, islands beside the
       south-edge port cells and beside the west-edge port and
       synchronizers, which also hold an asynchronous-reset flop.
     - ``make spare-distance``: the largest distance from any standard cell
       to the nearest island of each kind, at both levels, against 20 um
       (run 027: 15.6 um in the slice, 15.5 um at the engine, 14.5 um to a
       reset flop from the west edge).
   * - SP-2
     - serious
     - A spare flop left out of the chains breaks full scan once a fix uses
       it, and stitching it in by metal can push a chain above 400 flops,
       while a new chain would change the frozen scan ports.
     - Spare flops are scan flops of the design's register type, stitched
       into the chains of the base, with every chain at 400 flops or fewer.
     - ``make scan-shift`` through every chain with its spares, and the
       chain lengths of the release table (run 027: 285 passed, chains of
       384 to 385 and 396 to 397 flops).
   * - SP-3
     - serious
     - A rebuilt base that drifts by one filler or tap still passes the
       frozen check of a later metal-only change, while its masks would be
       drawn on another base.
     - A fingerprint of each level's base layers is committed with the
       release, and the first step of a layout ECO compares its rebuilt
       start with it and stops on a difference.
     - ``scripts/base_fingerprint.py --check``, seen to fail on a database
       with one moved filler (``scripts/README.rst``), and the first step of
       run 028.
   * - SP-4
     - moderate
     - Synthesis drops an unloaded tie cell even in a kept wrapper, and the
       floorplan's tie repair replaces each tie with a fresh one at its
       load, so the opposite cells vanish and flipping a bit would need a
       new cell.
     - The sixteen ties are kept in synthesis, marked ``dont_touch`` with
       their nets before tie repair, locked as abutted pairs beside the
       ``ID`` read gate, and the tie map is written from the routed
       database.
     - The hand-off's tie map, checked against the routed database (run
       027), and the trial metal-only change that flips one bit (run 028).
   * - RS-1
     - serious
     - The AXI4-Lite port latched a request on its one-cycle ready alone, so
       a master that dropped its valids with ``axil_rst_n`` had its write
       performed and answered before the port's own reset applied.
     - A request is taken only at an edge where its ready and its valids are
       all high.
     - ``make axil-bench``, valids dropped with the pin after a ready edge
       (run 031).
   * - RS-2
     - serious
     - A request taken at the edge where a one-cycle core reset pulse shows
       on the early reset was not executed, since the core copies the toggle
       in reset, and was answered OKAY with stale data. The port sampled
       that reset only while busy.
     - A request taken while the early core reset is low is flagged and
       finishes with SLVERR and zero data.
     - ``make axil-bench``, pulses of one cycle and of less than one swept
       across a read and a write (run 031).
   * - RS-3
     - moderate
     - Sign-off power and the IR drop at that power averaged the whole
       workload run, start-up and drain included, about 80% of full load.
     - Both configurations take the power table's steady full-load window,
       cycles 9,600 to 16,000 (``[power] from_ns``, ``to_ns``).
     - Whole sign-off at both levels (run 031).
   * - RS-4
     - minor
     - The SRAMs' setup and hold checks kept their typical 50 ps at SS and
       FF while their delays were derated, so SRAM slacks were about 5 ps
       optimistic.
     - ``set_timing_derate -cell_check`` of 1.10, late for setup and early
       for hold, in both slice modes.
     - Whole sign-off at both levels (run 031).
   * - RS-5
     - minor
     - The flow held ``test_mode`` at 0 from the tree stage on, so no repair
       saw hold from the reset pins through the synchronizer bypass, which
       only the shift mode times.
     - ``test_mode`` is free in the flow, its own paths are false, and the
       bypass paths from the pins are false for setup only.
     - The engine's final stage report gives that hold: +211.9 ps at the
       slow corner and +96.3 ps at the fast one (run 031).
