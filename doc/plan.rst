Implementation plan
===================

Rameswaram-ENC is the entropy encoder of a compression offload engine. Two
levels are hardened in ASAP7: ``slice`` (module ``enc_slice``) and ``engine``
(module ``enc_engine``), which holds eight slices and the logic between them.
The core clock is 1.06 GHz (943 ps) at SS, 0.63 V, 100 C. Ports and registers
are in :doc:`interface`, the coding rules in :doc:`coding`.

Targets
-------

============================  =====================================================
Item                          Target
============================  =====================================================
Core clock                    943 ps at SS, 0.63 V, 100 C, 5% OCV
AXI4-Lite clock               1,886 ps, core clock divided by two, synchronous
Scan shift                    10 ns on ``scan_clk``
Uncertainty                   setup 28 ps, hold 8 ps
I/O budgets                   literal stream 425 ps, encoded stream 380 ps, AXI4-Lite 940 ps
Throughput                    at most 512 core cycles per block over eight slices
Vt                            SLVT at most 25% of cells
Utilization                   54% at the start in each slice
Channels                      at most 10 um between slices
Layers                        slice M1 to M6, engine signals M1 to M7, M8 and M9 power only
Static IR drop                3% at 1.25 times full load: engine 1.8%, slice 0.6% at full load
Idle power                    standard cells at most 15% of full load
Two slices busy               standard cells at most 38% of full load
Clock gating                  at least 92% of flops behind clock gates, per level
SRAM enables                  none asserted in an idle slice
Scan                          chains of 360 to 400 flops, within 10% of each other
Spare cells                   a spare of each kind within 20 um of every cell
============================  =====================================================

Throughput
----------

Each lane counts one byte a cycle, so a slice with two lanes counts a
4,096-byte block in 2,048 cycles. The code builder then takes at most 2,000
cycles, while the lanes encode the previous block alongside the next count. A
slice's cycles per block are the count, the build and about 140 other cycles.
The longest build found takes 1,759 cycles, in 4,096-byte blocks of 90 byte
values with counts 90 down to 1 and one further byte. At full rate with every
slice enabled, the engine takes 493.2 cycles for each such block, so a slice
takes 8 x 493.2 = 3,946 cycles, which is 2,048 + 1,759 + 139. The 512-cycle
target (8.48 GB/s at 1.06 GHz) allows 8 x 512 = 4,096 cycles a slice, so it
holds for builds up to about 1,900 cycles (4,096 - 2,048 - 139 = 1,909), 150
cycles above the longest found. A build at the 2,000-cycle limit would take
2,048 + 2,000 + 139 = 4,187 cycles a slice, 523 a block, above the target.
With one lane the count alone takes 4,096 cycles,
which misses the target whatever the builder does, so one lane is ruled out. A frame of at most 281 words takes 281 cycles on the
output link plus the credit round trip, so the merger is not the limit.

Slice
-----

=========================================================================  ==============================================================  ======================================
Unit                                                                       Function                                                        Memories (LANES = 2)
=========================================================================  ==============================================================  ======================================
``enc_link_in``                                                            registers the input link, writes words into a free input slot
``enc_input_buffer``                                                       two block slots striped over four SRAMs, arbitrated reads       4 x ``fakeram_256x64``
``enc_count_feed``                                                         reads a lane's segment and feeds its histogram, per lane
``enc_histogram``                                                          256 16-bit counts per lane, read-modify-write with forwarding   ``fakeregfile_64x64`` per lane
``enc_builder``                                                            code lengths, frequencies, reciprocals, prices, table writes    works in the histogram files
``enc_lane``                                                               Huffman or four interleaved rANS states, per lane               ``fakeram_256x64`` code table per lane
``enc_packer``                                                             merges up to two bytes per lane per cycle into the output slot  2 x ``fakeram_256x64`` per lane
``enc_table_copy`` packs a block's table header into an idle output slot
``enc_link_out``                                                           frame header, table, lane streams, raw lanes, 128-bit output
``enc_slice_ctrl`` block phases, slot bookkeeping, clock and SRAM enables
=========================================================================  ==============================================================  ======================================

With ``LANES`` at 1 the slice keeps two histogram files, because the builder
needs both as working store. The SRAM count is 4 + 3 ``LANES`` + max(2,
``LANES``), 12 at two lanes, 96 in the engine.

Block phases
~~~~~~~~~~~~

A block passes through fill, count, build, encode and drain. The input buffer
has two slots and the output buffer of each lane has two slots, so a slice
holds at most two blocks. The phases of consecutive blocks overlap as follows.

1. Fill of block ``b`` goes into a free input slot as soon as the engine sends
   it.
2. Count of ``b`` starts when ``b`` is filled and the builder has finished
   block ``b-1``, which clears the histograms.
3. Build of ``b`` starts when its count ends. Its table writes wait until the
   lanes have finished encoding ``b-1`` and the table of ``b-1`` has been copied.
4. Encode of ``b`` starts when its build ends and the table of frame ``b-1``,
   which sits in the output slot that ``b`` will use, has been sent.
5. Once encode of ``b`` ends, its table is copied from the lane 0 code table
   into the other output slot, and the frame is drained after frame ``b-1``.
6. The input slot of ``b`` is freed when its last frame word has left, because
   raw lanes are read from it.

Raw and single-symbol blocks skip encode and copy.

Memories
~~~~~~~~

The project's own models of ``fakeram_256x64`` and ``fakeregfile_64x64``
(``models/``) have the pins of the kit's LEF. A write overwrites the word (the
register file applies ``wmask_in`` bit by bit). ``rd_out`` and ``rdata_out``
change only on a read, one clock after it, and keep their value otherwise. A
read of the register file's word being written on the same edge returns the
old word. A read of the single-port SRAM happens only with ``ce_in`` high and
``we_in`` low.

In the input buffer, byte ``i`` of the block in slot ``s`` lies in 64-bit word
``w = i >> 3``, byte lane ``i & 7``. The word is in SRAM ``w & 3`` at row
``{s, w >> 2}``. A 16-byte input word ``k`` is 64-bit words ``2k`` and ``2k+1``,
so an incoming word writes two SRAMs and the other two stay free for reads.
Writes from the link have priority, then the raw drain, then the lanes'
encoders, then the counters.

In a lane's output buffer, 64-bit word ``w`` of slot ``s`` is in SRAM ``w & 1``
at row ``{s, w >> 1}``, so 16-byte word ``k`` is row ``{s, k}`` of both SRAMs.
Huffman streams are written upward from byte 0 of the slot and rANS streams
downward from byte 2,047. The table copy writes the packed table header from
byte 0 of lane 0's other slot.

The code table of each lane holds one word per symbol, written by the builder
and read by the lane and by the table copy.

=======  ==================================
Bits     Code table field
=======  ==================================
10:0     Huffman code, right aligned
14:11    Huffman length, 0 when absent
26:15    rANS frequency ``f``
38:27    rANS cumulative frequency ``cum``
63:39    reciprocal ``rcp``
=======  ==================================

Histogram
~~~~~~~~~

Each lane's counts are 16-bit fields, four to a word: byte value ``v`` is field
``v & 3`` of word ``v >> 2``. An update reads the word, increments the field
behind the registered read data, and writes it back with ``wmask_in`` selecting
the field, over three cycles. Each read is compared with every update still in
flight, and the newest count is forwarded, so repeats at distances one to three
are counted correctly.

Code builder
~~~~~~~~~~~~

The builder works in the histogram register files after reading them out, and
in its own registers. It never uses a code table as working store. The table
gives each step's budget and the cycles measured by the builder's unit bench
for ``n = 256`` present symbols.

.. list-table::
   :header-rows: 1
   :widths: 4 70 10 16

   * - #
     - Step
     - Budget
     - Measured
   * - 1
     - Read every file, sum the counts into file 0, clear file 1
     - 70
     - 68
   * - 2
     - Count of counts: for each count 1 to 255, the number of symbols with that count, read-modify-write into file 1; counts of 256 and more go to a 16-entry sorted register list. The unadjusted frequencies and their sum come out of the same pass
     - 270
     - 267
   * - 3
     - Compact the count-of-counts table in place into 16-bit runs (value, multiplicity) and append the large counts: the sorted leaf weights
     - 110
     - 74
   * - 4
     - Package-merge on runs of equal weight: eleven level stages in a pipeline, each with a two-entry queue and its own leaf reader sharing file 1's read port; each run carries the leaf counts of the levels below it, so ``a[j]`` is read off at the end
     - 950
     - 519 to 907
   * - 5
     - Thresholds: one scan over the runs gives each level's threshold and the count of each length
     - 80
     - 37 to 72
   * - 6
     - Table pass: lengths, canonical codes, frequencies with the deficit, cumulative frequencies, reciprocals from a pipelined divider, prices, table writes, clearing both files
     - 300
     - 282
   * - 7
     - Choose the coder
     - 4
     - 3
   * - \ 
     - Total
     - 1,784
     - 1,745 (longest found)

A plan that stopped the level pipeline after ``2n - 2`` items at level 1 and
read each level's leaf count there gives wrong lengths, because the deeper
levels run ahead of what the top level takes. Counting leaves per run removes
that error. The package-merge time depends on the histogram, so the longest
build of the bench (1,745 cycles) comes from a search over histograms and is
not a bound.
Step 6 waits for the lanes to finish the previous block and for its table
copy. That wait is not part of the build time that ``BUILD_MAX`` reports.

Lane
~~~~

A Huffman lane looks up one symbol a cycle and appends up to 11 bits. Its bit
pointer is the only one-cycle loop. An rANS lane runs four states in turn, so
each state's update (renormalization, the 24 by 25-bit reciprocal multiply,
the remainder and the cumulative add) has four cycles. A lane emits at most two
bytes a cycle into its packer.

Engine
------

==================  ==============================================================
Unit                Function
==================  ==============================================================
``enc_axil_port``   AXI4-Lite handshakes in the ``axil_clk`` domain
``enc_regs``        control and counters in the core domain
``enc_dispatch``    cuts the literal stream into blocks and deals them over the enabled slices on a 128-bit bus along the spine, with slot credits per slice and a record of the deal order
``enc_merge``       follows the deal order, grants word credits to one slice at a time, collects words from an OR-reduced 128-bit bus and packs two per beat
``enc_slice_gate``  one clock gate per slice at the clock root, its enable a flop beside it
``enc_reset_sync``  one synchronizer per reset with asynchronous assertion and two ordinary flops after it
==================  ==============================================================

The dispatcher raises a slice's clock enable at least four cycles before the
block's first word reaches it. A slice gate is held open from the core reset
until the slice reports idle, and otherwise closes only when the slice is idle
and its output register empty. Every gate inside a slice is open while the
slice's reset is applied.

Size
----

The specification estimates 27,000 cells per slice and 14,000 at the top,
about 230,000 in the engine, and leaves the lane count to trial synthesis. At
two lanes the synthesized slice has 41,990 cells, 55.5% over its estimate,
and the top has 12,344, 11.8% under it. The planned size is therefore
corrected to the synthesized counts: 41,990 cells and 12 SRAMs per slice, and
8 x 41,990 + 12,344 = 348,264 cells and 96 SRAMs in the engine. Sign-off
holds each synthesized netlist to 1.5 times the planned cells of its
configuration (54,000 per slice and 28,000 at the top).

The tables below count the standard cells of both synthesized netlists by
unit, and are generated by ``scripts/unit_size.py``. Synthesis flattens the
design and keeps hierarchical names only on registers, memories and the clock
gates of the RTL, so every other gate is counted in the unit of the nearest
register, memory or output port that it feeds. A unit with several copies is
given for all of them together. Area is the Liberty area of the standard
cells, and the SRAMs are listed apart.

.. begin of the tables generated by scripts/unit_size.py

.. table:: Slice (``enc_slice``, ``LANES`` = 2)

   ========================  ======  ======  ======  ==========  ==============  =========================
   Unit                      Copies  Cells   Flops   Area (um2)  Share of cells  Macros
   ========================  ======  ======  ======  ==========  ==============  =========================
   ``enc_link_in``           1       343     237     80.5        0.8%
   ``enc_input_buffer``      1       741     304     123.8       1.8%            4 x ``fakeram_256x64``
   ``enc_count_feed``        2       1,589   388     235.3       3.8%
   ``enc_histogram``         2       1,080   316     166.6       2.6%            2 x ``fakeregfile_64x64``
   ``enc_build_sum``         1       375     118     64.7        0.9%
   ``enc_build_census``      1       1,433   369     216.3       3.4%
   ``enc_build_compact``     1       974     219     144.4       2.3%
   ``enc_build_merge``       1       11,187  2,866   1,682.3     26.6%
   ``enc_build_threshold``   1       1,102   300     184.7       2.6%
   ``enc_build_reciprocal``  1       2,219   564     341.9       5.3%
   ``enc_build_table``       1       3,142   617     446.2       7.5%
   ``enc_build_frequency``   1       1,007   216     153.4       2.4%
   ``enc_builder``           1       499     198     89.9        1.2%
   ``enc_huffman_coder``     2       386     92      57.0        0.9%
   ``enc_rans_coder``        2       5,267   844     759.9       12.5%
   ``enc_packer``            2       1,164   310     186.0       2.8%
   ``enc_lane``              2       1,944   646     348.0       4.6%
   ``enc_code_table``        2       232     128     43.7        0.6%            2 x ``fakeram_256x64``
   ``enc_output_buffer``     2       466     256     94.5        1.1%            4 x ``fakeram_256x64``
   ``enc_back``              1       36      7       5.4         0.1%
   ``enc_segments``          1       270     79      43.2        0.6%
   ``enc_table_copy``        1       905     287     140.5       2.2%
   ``enc_link_out``          1       4,582   1,801   846.4       10.9%
   ``enc_slice_ctrl``        1       865     309     152.5       2.1%
   own logic                 1       182     4       13.6        0.4%
   Total                             41,990  11,475  6,620.6     100.0%
   ========================  ======  ======  ======  ==========  ==============  =========================

.. table:: Engine (``enc_engine``, without the slices)

   =====================  ======  ======  =====  ==========  ==============  =================
   Unit                   Copies  Cells   Flops  Area (um2)  Share of cells  Macros
   =====================  ======  ======  =====  ==========  ==============  =================
   ``enc_reset_sync``     2       21      8      3.5         0.2%
   ``enc_axil_port``      1       155     68     28.3        1.3%
   ``enc_regs``           1       2,245   405    290.0       18.2%
   ``enc_dispatch``       1       2,943   1,330  556.0       23.8%
   ``enc_merge``          1       4,610   2,516  1,037.7     37.3%
   ``enc_spine_segment``  2       1,648   730    319.1       13.4%
   ``enc_slice_gate``     8       46      8      6.4         0.4%
   own logic              1       676     1      31.2        5.5%            8 x ``enc_slice``
   Total                          12,344  5,066  2,272.1     100.0%
   =====================  ======  ======  =====  ==========  ==============  =================

.. end of the generated tables

Three units take the cells beyond the estimate. Without them the slice holds
20,860 cells. Each is sized by the build budget or the output rate.

Package-merge (``enc_build_merge``) takes one run of equal weights a cycle at
each of eleven code-length levels at once, because merging single items one
level at a time would need about 4,860 cycles for 256 symbols, against 2,000
for the whole build. Each level is a
pipeline stage with its own leaf reader, a two-entry output queue and its live
state. Every queue entry carries the leaf counts of its own level and of all
deeper levels (9 bits each, so 9 x (12 - L) bits at level L), so that each
code length is read off at the end without a second pass. These counts,
the 16-bit run weights and the comparators, adders and subtractors that
update them at every level make up its 2,866 flops and 11,187 cells.

The table pass needs 256 reciprocals within its 300 cycles. A divider that
produces one bit a cycle would take about 6,000, so ``enc_build_reciprocal``
is a 12-stage radix-4 pipeline that delivers one 24-bit reciprocal a cycle
(2,219 cells). The rest of ``enc_build_table`` prices the Huffman, rANS and
raw forms with its own multipliers and forms canonical codes and cumulative
frequencies as it writes the tables.

The output link (``enc_link_out``) sends a frame at one 128-bit word a cycle.
A word read from a buffer returns two cycles later and passes two alignment
stages, which shift a lane stream that starts at any byte offset onto the
16-byte output word (a 152-bit shift). A read is issued only against a
reserved entry of a six-word output queue, so no word is lost when the link
runs out of credits. That queue (780 flops) and the 128-bit and 152-bit word
registers around the alignment hold most of its 1,801 flops.

The two rANS coders (5,267 cells together) are counted with the rest, because
the specification sets their work. Each multiplies a 24-bit state by a 25-bit
reciprocal as four partial products, and adds a 12 by 12-bit product, within
the four-cycle loop of its interleaved states.
The top stays under its estimate. The merger and the dispatcher hold 61% of
it, and most of their flops hold stream words.

Floorplan
---------

The slice is taller than it is wide: four SRAMs and their gaps take about 175
um, so the input buffer stands as a column of four SRAMs on the west edge,
pins facing east (MY), and the output buffers as a column of four on the east
edge, pins facing west (R0). The two code tables stand back to back at the
north edge between the columns, with the two histogram files beside them. The
builder lies under the north macros, the lanes and packers in the middle, and
the link registers along the south edge, which faces the spine. Every SRAM pin
edge faces a channel at least 8 um wide, and macros sit flush with the core
edge.

The outline follows from the first scan netlist. Its 7,448 um2 of cells, the
12 SRAMs' 7,491 um2 and about 85 um2 of taps at 54% give a core of 27,822 um2.
The core height is set by the west column: four 42 um SRAMs and their gaps fit
in 185.76 um (172 rows of 1.08 um), so the core is 149.80 um wide. With the
1.08 um margin on each side, the die is 151.956 um by 187.920 um. The
floorplan of the routed slice is 152.064 um wide, and that outline
(28,575.9 um2) is frozen with the RTL.

The engine's width is four slices and five channels: 4 x 152.064 um and
channels of 5.18 to 5.62 um give 635.256 um. Its height is two slices, two
edge channels and the spine: 2 x 187.920 + 2 x 5.4 + 45.09 um gives
431.730 um, and the frozen outline is 274,259.1 um2. At a spine height of
40 um, global routing overflowed 613 edges along the spine over slices 5 and
6, and at 45 um 3 (run 003), so 45 um is used.

The engine places the slices in two rows of four. The north row is in R0 and
the south row in MX, so every port edge faces the central spine. Channels
between slices, and between a slice and the die edge, are at most 10 um wide.
The spine holds the engine's logic. Both 256-bit streams lie on the south
edge, from west to east: ``s_lit_tdata[0]`` to ``[255]``, ``s_lit_tkeep``,
``s_lit_tlast``, ``s_lit_tvalid``, ``s_lit_tready``, then the same for
``m_enc_``. AXI4-Lite, clocks, resets and test ports enter on the west edge.

Clocks
------

``clk`` enters on the west edge and runs to the middle of the spine, where the
eight slice gates and the engine's own gated branches sit. Each slice's clock
pin is at the middle of its port edge. In the slice, the SRAM clock pins hang
on the register tree. ``axil_clk`` is balanced to the core tree's insertion
delay. ``scan_clk`` drives both clock ports in shift mode, and ``scan_en``
opens every clock gate.

Power
-----

There is one supply. The slice grid has M1 and M2 rails and M5 and M6 straps,
the M5 straps crossing the SRAMs' M4 supply pins, and its supply pins on M6.
Over the memories the slice adds M5 straps every 1.08 um, because a
histogram register file is only 8.36 um wide and the core's 4.32 um pitch
gave it one or two strap pairs. The engine adds M7 straps joining the slices'
M6 pins, 0.6 um wide in pairs every 3.6 um, and an M8 and M9 mesh that carries
power alone. The bumps lie on a
50 um array with VDD and VSS in alternate columns, and each bump is one
source point on the middle strap of the column under it.

No M8 or M9 shape may be wider than 2 um, so the mesh is made of many
straps. Each bump column has a bundle of eleven M9 straps of its rail, 1.6 um
wide and 4 um apart. M8 has a VDD and a VSS strap, 1.5 um wide, every 5 um,
placed so that a pair lies 0.5 um either side of each bump row and a bump's
current leaves its M9 strap at once. Of the 2.4% allowed at full load, the
engine takes 1.8% and the slice 0.6%.

Scan
----

Scan is full, with muxed scan flops. Flops use synchronous resets, apart from
the reset synchronizers, because no ASAP7 scan flop has a reset. Every chain
holds 360 to 400 flops. Chains are stitched by location after global
placement and after the spare cells, whose flops they take in, and no chain
ends on a synchronizer's first stage.

Spare cells
-----------

Spare cells let a later revision change logic with the metal layers alone.
They are added after global placement in islands, each close to a point of a
grid over the level's standard-cell area, with their inputs tied through the
island's two tie cells, their outputs open and ``dont_touch`` on the gates and
ties. An island holds the kinds that the two synthesized netlists use most, in
the size and threshold voltage that they use most, leaving out the cells that
the layout bars (``*xp*``, ``*x1p*``). The kit has no multiplexer. The table is
written by ``scripts/spare_kinds.py`` (counts of release 2.0's netlists).

==============  ===========================  ======  ======  =============  ============
Kind            Master                       Slice   Engine  Share of kind  Per island
==============  ===========================  ======  ======  =============  ============
``nand2``       ``NAND2x1_ASAP7_75t_R``      459     363     90%            1
``nor2``        ``NOR2x1_ASAP7_75t_R``       620     148     88%            1
``inv``         ``INVx1_ASAP7_75t_R``        8,254   2,416   88%            2
``buf``         ``BUFx2_ASAP7_75t_L``        30      45      100%           1
``aoi21``       ``AOI21x1_ASAP7_75t_R``      74      20      82%            1
``oai21``       ``OAI21x1_ASAP7_75t_R``      213     26      93%            1
``xor2``        ``XOR2x2_ASAP7_75t_R``       269     22      80%            1
``flop``        ``SDFHx1_ASAP7_75t_L``       11,427  5,095   100%           1
``reset_flop``  ``DFFASRHQNx1_ASAP7_75t_L``  0       4       100%           1, west edge
ties            ``TIELOx1``, ``TIEHIx1``     1, 1    1, 1    100%           1 each
==============  ===========================  ======  ======  =============  ============

The flop counts are those of ``DFFHQNx1_ASAP7_75t_L``, whose scan twin the
spare flop is. An island has eleven cells and 1.181 um2, and 1.560 um2 with a
reset flop. Each instance is named ``spare_NN_KIND``, where ``NN`` is the
island's number in two digits or more and ``KIND`` is one of ``nand2``,
``nor2``, ``inv_0``, ``inv_1``, ``buf``, ``aoi21``, ``oai21``, ``xor2``,
``flop`` and ``reset_flop``. The ties are ``spare_NN_tielo`` and
``spare_NN_tiehi`` and drive ``spare_NN_low`` and ``spare_NN_high``. The
spare map of the hand-off and a metal-only ECO find the spares by this name.

A spare flop is an ordinary member of the scan chains. Its data input is tied
low, its scan enable is ``scan_en`` and its clock is the leaf of the core
clock gate whose register lies nearest to it, before the tree is built, so
that the tree takes it in and the clock-gated share stays high. Only the
RTL's own gates (``SPARE_LEAF_GATES``) that drive registers alone are taken.
The slice's gates open while reset is applied, so a spare flop on one holds
its tied value from reset on. With the gates that synthesis infers from
register enables also taken, the sign-off's equivalence check left the next
state of 29 of the slice's 47 spare flops undecided, all of them on inferred
gates, and that check fails on an undecided register. At the engine the
register block's access gate, which opens for an access alone, left 9 of its
19 undecided, and its count gate took the flops of the west-edge islands on a
130 um branch back from the middle of the spine, which the tree balanced by
raising every register's clock by about 70 ps, so the engine takes the spine
segments' gates alone. Spare flops
carry no ``dont_touch``, because the tree builder stops at a flop that has it,
so timing repair may size them or change their threshold voltage as it does
any free flop. In the first layout 46 of the slice's 47 and 58 of the engine's
64 took another master, most of them the RVT twin.
At the engine the islands nearest the reset synchronizers and the AXI4-Lite
and reset port cells on the west edge also hold an asynchronous-reset flop,
with its reset and set tied inactive, its data tied and its clock from a
gated core leaf.

Islands stand on a grid whose every other row is shifted by half a column.
Where a grid point falls on a macro with no row within half a pitch, it is
dropped, and any cell left more than the reach from every island gets an
island beside it. The reach leaves about 3 um for legalization and the width
of an island.

=====================================  ======================  ======================
Setting                                Slice                   Engine
=====================================  ======================  ======================
Grid area (``SPARE_AREA``)             core                    spine between the
                                                               slice rows
Pitch (``SPARE_PITCH_UM``)             24 x 24 um              22 x 22.5 um
Reach (``SPARE_REACH_UM``)             15 um                   16 um
Gates for spare flops                  ``*.u_cell``            ``gen_segment*.u_cell``
(``SPARE_LEAF_GATES``)
Reset flop near                                                ``u_core_reset.*``,
                                                               ``u_axil_reset.*``,
                                                               ``s_axil_*``, resets
=====================================  ======================  ======================

The first layout of both levels with spares, before the revision ties, gave
the figures below, from the routed DEFs (``make spare-distance``) and the
flow's reports. Release 2.1's own figures are in :doc:`releases`.

=====================================  ======================  ======================
Figure                                 Slice                   Engine
=====================================  ======================  ======================
Islands (grid, beside far cells)       47 (43, 4)              59 (57, 2)
Reset flops                                                    5
Spare cells, area                      517, 55.5 um2           654, 71.6 um2
Share of release 2.0's cell area       0.68%                   1.95%
Nearest spare of each kind, worst      15.1 to 15.6 um         15.1 to 15.7 um
Nearest reset flop, worst                                      18.3 um
Scan chains                            30 x 384 to 385         13 x 396 to 397
=====================================  ======================  ======================

Timing
------

Timing is closed at SS with 5% OCV. The SRAM views are typical only, so their
arcs are derated by 10% and every SRAM output is registered before further
logic. Slice ports are registered on both sides and each side gets half the
period. The critical loops are the histogram read-modify-write, the rANS state
update, the Huffman bit pointer and the packer's byte count to buffer address.

Low-power revision
------------------

Release 2.0 cuts full-load power and keeps release 1.1's function, outline,
pin order, floorplan and bumps. Its targets are 29.3 mW for the slice's and
243.0 mW for the engine's sign-off power, and standard-cell power at full
load and TT of at most 8.9 mW a slice (mean of eight) and 80.4 mW for the
engine, 10% below release 1.1's 9.93 and 89.39 mW. The slice target is
(243.0 - 8.3) / 8, because the engine's sign-off power is eight times the
slice's plus about 8.3 mW of its own logic. Every other target stays as
above.

The changes follow from the breakdown of release 1.1 in
:doc:`power_breakdown_1_1` (run 021). The SRAMs draw 332.79 mW of the engine's
422.19 mW on the kit's Liberty, and 319.49 mW of that is clock-pin power,
because every macro sees every clock edge while it is accessed on 6% to 81%
of cycles. Of the 89.39 mW of standard cells, the clock network takes 33.51
mW and the registers' clock pins 21.16 mW. The largest single part is the
builder's unit gate, 1.813 mW a slice and 14.50 mW over the engine. It is
open in 34.8% of cycles, while the builder's steps run one after another,
and 1,653 flops sit directly behind it, loaded on every edge and changing on
3% to 13% of them.

=========================================  ======================================  =======================
Change                                     Cause in the breakdown                  Expected gain
=========================================  ======================================  =======================
A clock gate in each SRAM wrapper,         SRAM clock pins, 39.94 mW a slice       about 27 mW a slice of
enabled by the access request of the       on Liberty, every edge charged          Liberty power (est.),
same cycle                                                                         none on the
                                                                                   specification's basis
The package-merge (``enc_build_merge``)    its 440 gates and their buffers run     about 0.3 mW a slice
on a gate of its own, open in its phase    whenever the builder's gate is open,
and while its reads drain                  three times its phase
Pipeline registers of the frequency and    1,331 of the 1,653 flops behind the     about 0.4 mW a slice
reciprocal dividers, the table pass,       builder's gate, loaded on every edge
the compaction and the builder's file
read registers loaded only with valid
data
The code tables' and output buffers'       64 and 128 flops loaded on 69% and     about 0.05 mW a slice
read registers loaded only after a read    15% of cycles, changing on fewer
=========================================  ======================================  =======================

The SRAM gate also takes the twelve macro clock pins, 300 fF a slice, off
the ungated tree. On the specification's SRAM basis, which already scales
with accesses, the SRAM change saves nothing, so the standard-cell figures
are the revision's real measure and every record gives power on both bases.

The SRAM wrappers use ``enc_memory_clock_gate``, a gate of the same kind as
``enc_clock_gate`` with a stronger cell, because the kit's ICGx1 gives about
268 ps of transition at a 25 fF SRAM clock pin at SS, above the SRAM's 227 ps
limit. The tree builder may size the gate down and buffer its branch
instead. A register file has one gate, enabled by its read or its write, and
one net drives both of its clock pins, because the builder reads and clears a
word on the same edge and relies on the read returning the old word. The tree
builder buffers ``rclk`` and ``wclk`` apart, so the flow joins them on one net
after the tree is built and removes the second buffer. Every gate of the
revision opens while reset is asserted and in ``shift``.

The request now meets the gate's enable, whose clock arrives earlier than the
macro's by the branch delay. The budget at SS is the branch delay, 60 to 130
ps, taken from the request path's slack at the macro pin. The worst request
path of release 1.1, into ``ce_in`` of an input buffer bank, had +194.5 ps at
SS on the flow's extraction, and the register files' enables +294.0 ps, so
every request keeps at least 64 ps after the largest branch delay. The first
trial layout of the revision measured branch delays of 68 to 90 ps and
request slacks of +62.9 ps and more at the gates' enables (``make
memory-gates``). The tree
balances each macro pin behind its gate against the registers, and hold at
the macro inputs is judged against that branch at every corner.
