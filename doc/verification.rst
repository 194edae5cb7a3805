Verification
============

The design is checked against :doc:`coding` and :doc:`interface` at three
levels: a bit-exact reference model, unit benches for the larger units, and a
self-checking engine bench written from the specification alone. The engine
bench is the one that the sign-off command runs on the RTL and the netlists.

Reference model
---------------

``model/enc_model.py`` encodes blocks into frames by the coding rules and
decodes frames with a separate decoder. ``python3 model/enc_model.py
--self-test`` runs 93,084 checks: round trips of structured and random blocks
in every mode with one to three lanes, the reciprocal rule for every frequency,
and package-merge lengths against an independent optimum under the 11-bit
limit. It fails on copies with the reciprocal rounded down, the tie rule
reversed, the deficit on the wrong symbol and the flush order reversed.
``model/gen_cases.py`` writes the bench's case sets into ``tests/cases/``, and
``tb/gen_reader_cases.py`` writes the reader set from the model.

=============  ======  =========  ===================================================
Set            Blocks  Bytes      Content
=============  ======  =========  ===================================================
``workload``   48      196,608    random 4 KiB blocks, rANS forced (full load)
``mixed``      45      100,812    single-symbol blocks and 4,095-to-1 splits in every
                                  mode, the 11-bit limit binding over 256 symbols,
                                  text, repeats at distances 1 to 4, short and odd
                                  lengths, lanes sent raw, every forced coder
``short``      32      1,135      small blocks for the reset and back-pressure runs
``merge``      6       4,897      Fibonacci counts 1 to 34 under 2 to 31 equal
                                  counts, and a chain of ten counts that gives a
                                  count of 64 a 9-bit code, Huffman forced, codes
                                  of 9 to 10 bits
``reader``     4       5,899      histograms 0, 43, 165 and 244 of the builder's
                                  random unit vectors (seed 7), Huffman forced
=============  ======  =========  ===================================================

Engine bench
------------

``tb/enc_engine_tb.sv`` decodes every frame with its own decoder, compares it
with the model's frame word for word, and checks block order, the dispatch
rule, the stream protocols and every AXI4-Lite response. Its twelve runs are
listed in ``tb/README.rst``. Its checks were each seen to fail on a
behavioural engine with 30 injected faults while the bench was written, and
the ``one_slice`` run hangs on a dispatcher copy with one slot credit too
many. A failed run prints ``BENCH FAIL`` and exits with a non-zero code.

Every run also holds each SRAM enable to the life of a block that uses the
SRAM, and the runs at full rate check the cycle budgets of the phases, as
``tb/README.rst`` states. The bench sees the enables through its own copies of
the SRAM models in ``tb/enc_sram_models.sv``, which report each enabled cycle.
These checks were seen to fail on copies of the RTL, each with one fault and
built with the bench, while every run passed on the RTL itself.

========================================  ===================================================
Fault in the copy                         Failure
========================================  ===================================================
enable of input-buffer bank 1 held high   ``idle``: input buffer of each slice enabled in
                                          cycles 1 to 91, before any block
output-buffer reads also during a raw     ``mixed``, ``registers``, ``backpressure``: output
lane                                      buffer enabled while the slice held only a raw frame
code-table read of lane 0 held high       ``idle``: code table of each slice enabled with no
                                          block
count feed emitting every other cycle     ``one_slice``: 5,215 cycles between two frames of
                                          slice 0 (limit 4,096), also in ``two_slice`` and
                                          ``workload``
output link sending every other cycle     ``workload``, ``one_slice``: a frame took 558 cycles
                                          from first to last beat (limit 512)
``models/fakeram_256x64.v`` compiled      ``idle``: no SRAM model reports to the bench
ahead of the bench's models
========================================  ===================================================

The reader blocks were found with the builder unit bench on a copy in which a
leaf reader counts a run in flight twice when a grant and a delivery meet.
With that reader in one package-merge level, 80 to 202 of the first 300
histograms of the random set (seed 7) hang the build when the level is 1 to 7,
but only 5 to 9 when it is 8 to 11. The four blocks together hang it at each of
levels 6 to 11.

The sign-off command also runs the bench on the RTL as its mutation check
reads it, through a netlist writer and a two-state simulator. That form first
failed: a compaction loop in the builder stored fields at a variable position,
which came back as an out-of-range part select and read as zero. The loop now
stores at constant positions, and both forms pass.

The figures below come from the sign-off command's bench check on the RTL
(``signoff run signoff/engine.toml --only design,bench,coverage,mutants``). A
slice interval is the longest time between two frames of one slice, and a
drain the longest time from a frame's first beat to its last.

==================  ===========  ======================================================
Run                 Result       Figures
==================  ===========  ======================================================
``workload``        pass         397.22 cycles per block (limit 512), longest build
                                 1,164 cycles, slice interval 3,214 (limit 4,096),
                                 drain 281 (limit 512)
``idle``            pass         only the histogram files enabled, until the stream
                                 opens
``two_slice``       pass         slice interval 3,214, drain 281
``one_slice``       pass         five full blocks back to back into slice 0, slice
                                 interval 3,203, drain 281
``mixed``           pass         longest build 1,455 cycles
``backpressure``    pass
``mask_mode``       pass
``reset_core``      pass
``reset_axil``      pass
``registers``       pass
``merge``           pass         80 frames, longest build 973 cycles
==================  ===========  ======================================================

Unit benches
------------

=================================  ==========================================================
Bench                              What it checks
=================================  ==========================================================
``tb/unit/enc_builder_tb.sv``      every table word, the coder, the symbol and the build
                                   time of 62 histograms against the model, longest build
                                   1,745 cycles (limit 2,000), every register-file read
                                   against a copy of the files (38,449 reads, 9,839 of them
                                   meeting a write of the same word on one edge), and one
                                   gated clock on both pins of each file
``tb/unit/enc_back_tb.sv``         every frame word of 40 blocks against the model at one,
                                   two and three lanes, with random grant and credit rates
``tb/unit/enc_histogram_tb.sv``    counts with repeats at distances 1 to 4 against a plain
                                   count
``tb/unit/enc_slice_tb.sv``        twelve blocks through one slice: frame lengths, header
                                   fields, credits, idle and SRAM enables
``tb/unit/enc_axil_unit_tb.sv``    AXI4-Lite port and registers, both resets alone,
                                   valids dropped with ``axil_rst_n`` while a ready is
                                   high, core reset pulses of one cycle and of less
                                   than one swept across a request, and the core reset
                                   swept across a slice's build report
                                   (``make axil-bench``)
``tb/unit/enc_engine_unit_tb.sv``  dispatch and merge with a behavioural slice
=================================  ==========================================================

The register-file checks of the builder bench were seen to fail on two copies
of ``rtl/enc_regfile_64x64.v`` with a gate for each pin, the read clock enabled
by ``ren`` and the write clock by ``wen``. With the read clock 20 ps behind the
write clock, 3,826 reads that met a write of the same word returned the new
word, and 51 of the 62 cases ended with a wrong table word, coder or symbol.
Without the delay every read returned the old word, as in any zero-delay
simulation, but the two pins of file 0 rose apart in 12,340 cycles. A copy of
the builder that never writes the files fails the count of same-edge reads.

Own checks
----------

The checks in ``scripts/`` cover targets that the sign-off command does not
measure (see ``scripts/README.rst``). ``make signoff`` runs each of them after
the two sign-off runs. Each was seen to fail on a doctored copy of its input.

================================  ============================================  ==========================================
Check                             Target                                        Seen failing on
================================  ============================================  ==========================================
``scripts/four_state.sh``         no control output unknown after power-up      an RTL copy without a reset on a valid
``scripts/sram_idle.sh``          no SRAM enable asserted and no SRAM clock     an RTL copy with a code-table enable held,
                                  edge in an idle slice                         a copy with ungated SRAMs and the slice
                                                                                clock gate held open
``scripts/sram_edges.sh``         every SRAM clock edge an access, at full      the ungated SRAM wrapper of ``c5fe001``,
                                  load and in the idle engine                   an ungated register file, a register-file
                                                                                gate that drops writes
``scripts/netlist_shares.py``     92% of flops gated, at most 25% SLVT,         an ungated and an all-SLVT netlist copy,
                                  spare flops on gate leaves                    release 2.0's netlist (no spares), a copy
                                                                                with a spare flop on the clock port
``scripts/check_floorplan.py``    utilization, channels, pins, chains,          a layout copy with a scan input on a D pin,
                                  layers, spare cells                           release 2.0's placement (no spares)
``scripts/spare_distance.py``     a spare of each kind within 20 um of every    a placed slice without island 20, a placed
                                  cell, a reset flop near the west edge         engine without two west reset flops
``scripts/bump_sources.py``       bump sources on their rail's strap            a source moved off its strap
``scripts/scan_shift.sh``         every chain shifts, with its traced length    a netlist copy with two SI nets swapped and
                                                                                a third tied low
``scripts/flat_timing.sh``        setup and hold with the slices flat           a missing SPEF, a SPEF of another layout,
                                                                                a halved period, a mistyped SDC command,
                                                                                a timer that found no slice endpoint
``scripts/power_ratios.sh``       idle at most 15%, two slices at most 38%      a missing activity file, full-load activity
                                  of full-load standard-cell power              given as idle, a tightened limit
``make keep-errors-wrap``         ``KEEP_ERRORS`` wraps to 0 and clears         another preset, a clear that writes 0, a
                                                                                wrong expected value after the clear
================================  ============================================  ==========================================

In release 1.1 each own check that judged the engine ran on both engines, the
release engine and the ECO engine, whose target added ``-eco`` to the name
(``make scan-shift-eco``) and read the patched RTL, the ECO's final layout and
its sign-off run (``eco/eco.mk`` at commit ``f9d92f6``). The results of each
run are in ``runs/``.

Coverage and mutants
--------------------

The sign-off command measures coverage and draws mutants on the RTL, with the
engine bench as the only bench. Both levels run every run of the bench,
twelve since release 2.0 added ``keep_errors`` to both levels' descriptions;
the figures below are of the eleven runs before it. They come from
``signoff run signoff/engine.toml --only
lock,design,bench,coverage,mutants -j 4`` and the same command with
``signoff/slice.toml``, on the RTL of commit ``f97ac10`` with the bench that
adds the SRAM and cycle checks, the reader blocks and the sixth block of the
``merge`` set. The whole sign-off runs of runs 016 and 017
(``runs/016-make-signoff.rst``, ``runs/017-make-signoff.rst``), which came
before that block, gave the same coverage at both levels and the same mutant
figures at the engine. At the slice they caught 27 of 30, because slice mutant
9 survived. Bench time is the processor time of all runs that the bench check
reports, which moves with the load on the machine.

=========  ==============================  ==================================  ==========
Level      Coverage                        Mutants caught                      Bench time
=========  ==============================  ==================================  ==========
slice      lines 100%, branches 99.9%      28 of 30 (93.3%), control 19 of 20  8.8 s
                                           (95%)
engine     lines 99.8%, branches 99.6%     28 of 30 (93.3%), control 16 of 20  9.2 s
                                           (80%)
=========  ==============================  ==================================  ==========

The same command on the bench before these checks caught 26 of 30 and 15 of
20 at the engine and 26 of 30 and 19 of 20 at the slice, with bench times of
10.0 and 9.5 s on a busier machine. Counted in instructions with
``valgrind --tool=callgrind``, which the load does not move, the engine's
eleven runs grew from 20.6 to 22.7 billion (10%). The reader blocks add 1.0
billion to ``merge``, and the SRAM reports add 1 to 9% to each other run. The
slice's runs grew from 20.1 to 22.8 billion, of which 1.7 billion is the
``merge`` run that its configuration now runs as well.

Five survivors of earlier benches are now caught. The numbers are those of
the draw.

======  ======  =========================================================  ================================
Level   Mutant  Change                                                     Caught by
======  ======  =========================================================  ================================
engine  12      enable of input-buffer bank 1 in slice 3 held high         SRAM enables, ``idle``: enabled
                                                                           before slice 3 held a block
engine  15      output buffers of slice 5 also read while a raw lane       SRAM enables, ``reset_core``:
                drains                                                     enabled while slice 5 held only
                                                                           a raw frame
engine  98      the level-8 leaf reader of slice 1 counts a run in         ``merge``: a reader block never
                flight twice when a grant and a delivery meet              leaves slice 1
slice   9       bit 6 of the level-8 threshold weight stuck at 0 in the    ``merge``: the sixth block gets a
                builder's equality test                                    Kraft sum of 2,052/2,048 in every
                                                                           slice
slice   29      code-table read of lane 0 held high                        SRAM enables, ``idle``
======  ======  =========================================================  ================================

The remaining survivors leave every frame, register and SRAM enable as the
specification allows. Six of them change nothing in any run, and no legal
input can make them differ.

======  ======  ==========================================================================================
Level   Mutant  Change, and why nothing observable differs
======  ======  ==========================================================================================
engine  4       Bit 10 of a count-of-counts field stuck at 0 in the compaction of slice 2. A field counts
                the symbols that share one count, at most 256, and the census writes 9-bit totals into
                a file that the summing step has cleared, so the bit is never set.
engine  5       Bit 12 of the third histogram update in flight in lane 0 of slice 4 stuck at 0. A lane
                counts at most 2,048 bytes of a block, so a count never reaches 4,096.
engine  94      The comparison of entry 14 in the sorter of counts of 256 or more in slice 3 stuck at
                0. It matters only when a sixteenth such count is smaller than the fifteenth held,
                which takes more than 16 x 256 = 4,096 bytes.
engine  101     The activity flag of lane 0 in slice 1 is set at a start even for an empty segment.
                A coded block has at least two bytes, so lane 0 never starts empty. Coverage shows
                that the empty-segment branch of the lane start is never taken.
slice   18      The clock gate of the output register of input-buffer bank 1 is open in every cycle
                after reset, not only after a read. The register then reloads the word that the SRAM
                holds on its output since the last read, so its content never changes.
slice   96      Lane 1 loads its input-slot register in every cycle, not only at its start. The slot
                that it is given changes only when the next encode is commanded, while the lane is
                idle.
======  ======  ==========================================================================================

Three survivors change timing alone, within every bound that the
specification gives, so no test written from it can reject them.

======  ======  ==========================================================================================
Level   Mutant  Change
======  ======  ==========================================================================================
engine  93      The round-robin pointer between the two lanes' count reads at input-buffer bank 1 of
                slice 0 returns to lane 0 whenever no count read meets the bank. The order in which
                two count reads that meet on the bank are served changes in ``mask_mode`` and
                ``reset_axil``. Counts do not depend on it, and the ports are the same to the cycle
                in every run.
engine  107     The activity flag of lane 1 in slice 2 is loaded in every cycle but the start cycle.
                In ``mask_mode`` lane 1 starts one block a cycle late, so its SRAM reads move by a
                cycle inside the block's life. The ports are the same to the cycle in every run.
slice   27      The clock gate of lane 1's histogram is fed the inverted clock, so those registers
                take the falling edge. Every count is the same and frames leave 1 to 5 cycles
                earlier. In silicon this is a half-cycle path, which timing sign-off sees.
======  ======  ==========================================================================================

The ``merge`` set was added earlier for a package-merge comparison in slice 5
that only a build ending on a tail load reaches while some code is 9 bits or
longer. Each of its first five blocks has nine Fibonacci counts under a group
of equal counts, and the run sends each block eight times with every slice
enabled, so that every slice builds every code. Adding the blocks to the
``short`` set instead changed the order in which ``backpressure`` deals blocks
to slices and lost a code-table mutant in slice 3. The reader blocks therefore
go into ``merge`` as well, which deals each block to every slice whatever the
order. The sixth block sets bit 6 of the level-8 threshold weight, as slice
mutant 9 needs and no other block of the case sets does, because its ten
counts (1, 64, 64, 66, 130, 196, 326, 522, 848 and 1,370, each after the third
one more than the sum of all counts two or more places before it) give a count
of 64 a 9-bit code beside the count of 1.

Release 1.1
-----------

Release 1.1 (commit ``f9d92f6``) verified the ``KEEP_ERRORS`` change on the
patched RTL, which ``make eco-sources`` built from ``rtl/`` and ``tb/`` with
``eco/keep_errors/rtl.patch`` and ``tb.patch``; the bench patch was written
from :doc:`interface` apart from the RTL patch. The model turns beats into
blocks by the Malformed beats rules and counts malformed beats, and its
self-test covers every kind of malformed beat, every run of ones and about
2,150 other keep values. The ``keep`` case set holds 46 blocks in 1,624 beats,
1,146 of them malformed and 8 empty, over all four coders.

The patched bench checked ``KEEP_ERRORS`` against its own count in every run
that ends at rest, and its ``keep_errors`` run sends malformed beats of every
kind and beats that carry no byte. It checks every frame against the model and
the bench's decoder, reads the counter in mid-traffic, meets a count with
``COUNT_CLEAR`` in the same cycle at two offsets, and applies the core reset in
mid-count with a read in the first cycle after it. All twelve runs passed on
the patched RTL (17.6 s in Verilator). On the release RTL the ``keep_errors``
and ``registers`` runs failed on ``KEEP_ERRORS`` alone, while all 44 frames of
the malformed blocks matched, as :doc:`interface` says of release 1.0.

The counter cannot reach 0xffffffff in a bench run, and a sign-off bench may
not reach inside the design, so a wrap bench of its own
(``eco/keep_errors/wrap_tb.sv``, ``make eco-wrap``) presets the counter to
0xfffffffd and reads 0xfffffffe, 0xffffffff, 0 and 1 across the wrap, then
checks ``COUNT_CLEAR``. It failed on two doctored copies (another preset, and
a clear that writes 0).

The sign-off of ``signoff/engine_eco.toml`` ran coverage and mutants on the
patched RTL: lines 99.83% and branches 99.63%, the same points unreached as at
the release engine, and 28 of 30 mutants caught, control 16 of 20. The
survivors are the release engine's equivalent and timing-only ones at shifted
numbers (4, 5, 93, 94, 102 and 108). None of the 50 draws fell in the added
logic, so it had no mutant evidence either way; the bench and the wrap bench
were its tests.

Release 2.0 took both patches into ``rtl/`` and ``tb/``. The ``keep_errors``
run is one of the bench's runs at both levels, which the sign-off's coverage
and mutants therefore run too, and the wrap bench is
``tb/checks/enc_keep_errors_wrap_tb.sv``, which ``make keep-errors-wrap`` runs
on ``rtl/`` in ``make ci`` and ``make signoff``.

AXI4-Lite resets
----------------

``make axil-bench`` runs the AXI4-Lite unit bench in ``make ci`` and ``make
signoff``. A master that drops AWVALID and WVALID, or ARVALID, with the
``axil_rst_n`` pin while the port's ready is high must leave no effect and get
no response: ``CTRL`` keeps 0x20d, a ``COUNT_CLEAR`` clears nothing, and the
next read returns its own register. Core reset pulses of one ``clk`` cycle and
of less than one are swept across a read of ``ID``, a read of the hole at
0x014 and a write of ``CTRL``, at 35 offsets covering both phases of
``axil_clk``. Each request must get exactly one response, SLVERR only if it was
taken before the reset ended, zero data with SLVERR, and OKAY for a write only
if ``CTRL`` holds the written value afterwards. Pulses of two and four cycles
are the control. The bench fails 35 of its 6,572 checks on the port of
``ffe964b``. A one-cycle build report from each slice in turn meets a core
reset whose pin falls from three ``clk`` cycles before the report to six after
it, and ``BUILD_MAX`` and the four coder counters must then read 0, while a
report with no reset must show its length. With the core reset taken out of
the first stage that reduces the reports into ``BUILD_MAX``, the bench fails 8
checks, all where the reset first acts at the edge after the one that takes the
report.

That fault is caught at one offset alone, with two cycles of the window before
it and seven after, so the catching offset stays inside for a synchronizer up
to two stages longer or any shorter one. The sweep has one slice report at a
time with ``slice_ready`` high, drops the pin 0.3 ns after a falling edge of
``clk`` in every case, and applies the core reset alone. The engine bench
never applies the core reset in the cycle after a report, and the sign-off's
mutant draw runs the engine bench alone, so its mutant figures do not rest on
this sweep.

Release 2.0
-----------

The low-power revision changes clocking and load enables alone, so every
bench of release 1.1 must still pass with exact frames, and three checks test
the new clocking. ``make builder-bench`` holds every register-file read to a
copy of the files, including 9,839 reads that meet a write of the same word on
one edge, and requires one gated clock on both pins of each file (LP-1).
``make sram-edges`` requires every SRAM clock edge to be an access at full
load and in the idle engine. ``make memory-gates`` times the request into each
SRAM gate at SS on the routed slice and requires both pins of each register
file on one net. Before the package-merge got its own gate, a monitor on the
release RTL found that the merge's outputs never changed outside its phase,
its clear and the drain of its reads, in 52,521 checked cycles of the
``workload``, ``merge`` and ``mixed`` runs.

Two weaknesses remain. Scan cannot observe an SRAM gate's enable, because
only a macro sits behind the gate, so a stuck enable is found by function and
memory tests alone. And every gate is open in ``shift``, as the plan requires,
so the macros take reads and writes while the chains shift, and their contents
are lost across a scan test.

The sign-off's draw of mutants on release 2.0's RTL caught 26 of 30 at the
slice (control 19 of 20) and 28 of 30 at the engine (control 16 of 20), in
the CI dry run of ``16846f0``. The engine's survivors are release 1.1's at
shifted numbers (4, 5, 93, 94, 103 and 109 for 4, 5, 93, 94, 101 and 107
above). Of the slice's, 19 and 97 are the kinds of 18 and 96 above (an
output-register gate of the input buffer open after reset, lane 1's slot
register loaded every cycle), and two fall in the new SRAM gates:

======  ==============================================================  ================================
Mutant  Change                                                          Test that catches it
======  ==============================================================  ================================
16      ``scan_en`` stuck at 1 at the gate of an output-buffer SRAM     ``make sram-edges``: 22,092 clock
                                                                        edges for 1,542 accesses
29      ``~rst_n`` inverted in an SRAM gate's enable, so the gate       ``make sram-edges``: 22,092 clock
        stays open after reset                                          edges for 2,434 accesses
30      the histogram gate's clock inverted, so the histogram's         none: timing alone, as the
        registers take the falling edge                                 survivors above
======  ==============================================================  ================================

Both SRAM-gate mutants leave every frame and SRAM enable as before, so the
locked bench cannot see them. ``make sram-edges`` was run on scratch copies of
``rtl/`` carrying each change (for 16 on both output-buffer gates of lane 1,
for 29 on every SRAM gate) and failed on both.
