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
``model/gen_cases.py`` writes the bench's case sets into ``tests/cases/``.

=============  ======  =========  ===================================================
Set            Blocks  Bytes      Content
=============  ======  =========  ===================================================
``workload``   48      196,608    random 4 KiB blocks, rANS forced (full load)
``mixed``      45      100,812    single-symbol blocks and 4,095-to-1 splits in every
                                  mode, the 11-bit limit binding over 256 symbols,
                                  text, repeats at distances 1 to 4, short and odd
                                  lengths, lanes sent raw, every forced coder
``short``      32      1,135      small blocks for the reset and back-pressure runs
``merge``      5       1,310      Fibonacci counts 1 to 34 under 2 to 31 equal
                                  counts, Huffman forced, codes of 9 to 10 bits
=============  ======  =========  ===================================================

Engine bench
------------

``tb/enc_engine_tb.sv`` decodes every frame with its own decoder, compares it
with the model's frame word for word, and checks block order, the dispatch
rule, the stream protocols and every AXI4-Lite response. Its eleven runs are
listed in ``tb/README.rst``. Its checks were each seen to fail on a
behavioural engine with 30 injected faults while the bench was written, and
the ``one_slice`` run hangs on a dispatcher copy with one slot credit too
many. A failed run prints ``BENCH FAIL`` and exits with a non-zero code.

The sign-off command also runs the bench on the RTL as its mutation check
reads it, through a netlist writer and a two-state simulator. That form first
failed: a compaction loop in the builder stored fields at a variable position,
which came back as an out-of-range part select and read as zero. The loop now
stores at constant positions, and both forms pass.

The figures below come from the Verilator build of the bench on the RTL at the
commit named in ``runs/``.

==================  ===========  ======================================
Run                 Result       Figures
==================  ===========  ======================================
``workload``        pass         397.22 cycles per block (limit 512),
                                 longest build 1,164 cycles
``idle``            pass
``two_slice``       pass
``one_slice``       pass         five full blocks back to back into slice 0
``mixed``           pass         longest build 1,143 cycles
``backpressure``    pass
``mask_mode``       pass
``reset_core``      pass
``reset_axil``      pass
``registers``       pass
``merge``           pass         40 frames, longest build 821 cycles
==================  ===========  ======================================

Unit benches
------------

=================================  ==========================================================
Bench                              What it checks
=================================  ==========================================================
``tb/unit/enc_builder_tb.sv``      every table word, the coder, the symbol and the build
                                   time of 62 histograms against the model, longest build
                                   1,745 cycles (limit 2,000)
``tb/unit/enc_back_tb.sv``         every frame word of 40 blocks against the model at one,
                                   two and three lanes, with random grant and credit rates
``tb/unit/enc_histogram_tb.sv``    counts with repeats at distances 1 to 4 against a plain
                                   count
``tb/unit/enc_slice_tb.sv``        twelve blocks through one slice: frame lengths, header
                                   fields, credits, idle and SRAM enables
``tb/unit/enc_axil_unit_tb.sv``    AXI4-Lite port and registers, both resets alone
``tb/unit/enc_engine_unit_tb.sv``  dispatch and merge with a behavioural slice
=================================  ==========================================================

Own checks
----------

The checks in ``scripts/`` cover targets that the sign-off command does not
measure (see ``scripts/README.rst``). ``make signoff`` runs each of them after
the two sign-off runs. Each was seen to fail on a doctored copy of its input.

================================  ============================================  ==========================================
Check                             Target                                        Seen failing on
================================  ============================================  ==========================================
``scripts/four_state.sh``         no control output unknown after power-up      an RTL copy without a reset on a valid
``scripts/sram_idle.sh``          no SRAM enable asserted in an idle slice      an RTL copy with a code-table enable held
``scripts/netlist_shares.py``     92% of flops gated, at most 25% SLVT          an ungated and an all-SLVT netlist copy
``scripts/check_floorplan.py``    utilization, channels, pins, chains, layers   a layout copy with a scan input on a D pin
``scripts/bump_sources.py``       bump sources on their rail's strap            a source moved off its strap
``scripts/scan_shift.sh``         every chain shifts, with its traced length    a netlist copy with two SI nets swapped and
                                                                                a third tied low
``scripts/flat_timing.sh``        setup and hold with the slices flat           a missing SPEF, a SPEF of another layout,
                                                                                a halved period, a mistyped SDC command,
                                                                                a timer that found no slice endpoint
``scripts/power_ratios.sh``       idle at most 15%, two slices at most 38%      a missing activity file, full-load activity
                                  of full-load standard-cell power              given as idle, a tightened limit
================================  ============================================  ==========================================

The results of each run are in ``runs/``.

Coverage and mutants
--------------------

The sign-off command measures coverage and draws mutants on the RTL, with
the engine bench as the only bench. The figures below come from run 014
(``make signoff`` at commit ``0277848``), whose bench includes the ``merge``
run; run 012 had given the engine the same mutant figures in a partial run.
The slice's configuration runs the ten older runs.

=========  ==========================================  ==========================================
Level      Coverage                                    Mutants caught
=========  ==========================================  ==========================================
slice      lines 100%, branches 99.9%                  26 of 30 (86.7%), control 19 of 20
engine     lines 99.8%, branches 99.6%                 26 of 30 (86.7%), control 15 of 20
=========  ==========================================  ==========================================

Two survivors led to new blocks in the ``mixed`` set: a sorter entry that
only a block with many counts of 256 and more reaches, and a package-merge
queue flag that only histograms with small counts repeated two to four times
reach. A builder unit run with 1,500 random histograms found the second.

The engine's run at commit ``37b5eee`` caught 25 of 30. Two survivors stick
bits that no legal block sets: bit 12 of a lane's count, which stays below
2,049, and bit 10 of a count-of-counts entry, which stays below 257. One holds
an input buffer SRAM enable on, which costs power only and which
``scripts/sram_idle.sh`` catches. One adds output-buffer reads during a raw
drain that nothing uses. None of these four changes a port of the engine. The
fifth inverts the comparison that picks component 7 of the partial run in the
top level of the package merge, in slice 5 only. It changes the code lengths
only when a build ends on a tail load with leaves left to subtract while some
code is 9 bits or longer, which no block in the sets did on slice 5.

The ``merge`` set and run were added for it. Each of its five blocks has nine
Fibonacci counts under a group of equal counts, and the run sends each block
eight times with every slice enabled, so that every slice builds every code.
A copy of the RTL with the mutation in slice 5 alone passes the ten older runs
and fails ``merge`` on each of the five blocks' slice-5 copies (Kraft sums of
2,052/2,048 and 2,056/2,048). A first attempt that appended small blocks to
the ``short`` set was dropped, because it changed the order in which
``backpressure`` deals blocks to slices and so lost a code-table mutant in
slice 3 (24 of 30 in its trial run). The sign-off's mutation check with the
``merge`` run (``signoff run --only bench,mutants`` at the commit that adds
it) caught 26 of 30 (86.7%) and 15 of 20 control mutants (75%, at least 70%).
The control survivors are an input-buffer bank arbitration term, the sorter
comparison, a leaf reader's in-flight count, and two lane activity terms.
