Interface
=========

``enc_engine`` takes literal blocks on a 256-bit AXI4-Stream, codes them in
eight ``enc_slice`` instances and returns one frame per block on a second
256-bit AXI4-Stream, in the order in which the blocks arrived. A 32-bit
AXI4-Lite port sets the slice mask and coder mode and reads counters. The frame
format is in :doc:`coding`.

Clocks and resets
-----------------

==============  ===  =====================================================================================
Port            Dir  Function
==============  ===  =====================================================================================
``clk``         in   core clock, 943 ps (``core_clk``)
``axil_clk``    in   AXI4-Lite clock, ``clk`` divided by two; its rising edges are rising edges of ``clk``
``rst_n``       in   core reset, active low, asynchronous
``axil_rst_n``  in   AXI4-Lite reset, active low, asynchronous
==============  ===  =====================================================================================

Each reset pin feeds a two-stage synchronizer that asserts at once and releases
on its own clock, followed by two ordinary flops in the same domain. All logic
takes its reset from the last flop, so a reset is applied and released on
clock edges. A reset takes effect at the third edge of its clock after the pin
falls and ends at the fourth edge after the pin rises. ``axil_rst_n`` must
stay low for at least three ``axil_clk`` cycles, so that its reset is applied
before the pin rises. With ``test_mode`` high the synchronizers are bypassed
and the pin drives the reset directly.

Literal stream
--------------

======================  ===  =============================================
Port                    Dir  Function
======================  ===  =============================================
``s_lit_tdata[255:0]``  in   literal bytes, byte ``b`` in bits ``8b+7:8b``
``s_lit_tkeep[31:0]``   in   valid bytes of the beat
``s_lit_tlast``         in   last beat of a block
``s_lit_tvalid``        in   beat valid
``s_lit_tready``        out  beat taken when high with ``s_lit_tvalid``
======================  ===  =============================================

A block ends at a beat with ``s_lit_tlast`` or when it reaches 4,096 bytes.
A longer packet therefore continues as the next block. ``s_lit_tkeep`` must be
all ones on every beat but the last of a packet, and on that beat it must be a
run of ones from bit 0. A beat whose ``s_lit_tkeep`` is zero carries no byte;
with ``s_lit_tlast`` it ends a non-empty block and is otherwise ignored. The
engine takes at most one beat every two cycles, because the slice links move
16 bytes a cycle.

Malformed beats
~~~~~~~~~~~~~~~

A beat that carries at least one byte and breaks the rule above is malformed.
That is a beat without ``s_lit_tlast`` whose ``s_lit_tkeep`` is not all ones,
or a beat with ``s_lit_tlast`` whose ``s_lit_tkeep`` is not ``2**n - 1`` for
some ``n`` from 1 to 32. A beat whose ``s_lit_tkeep`` is zero is never
malformed, because it delivers no byte and its handling is defined above, and
AXI4-Stream allows beats of null bytes. From release 1.1 the engine counts
malformed beats in ``KEEP_ERRORS``. It takes them and codes their bytes
exactly as release 1.0 does, as follows.

* Each beat is split into two 16-byte words, the low word from bits 127:0 and
  the high word from bits 255:128. The count of a word is the number of ones
  in its half of ``s_lit_tkeep`` (bits 15:0 or 31:16), whatever their
  positions.
* The low word of every beat that carries a byte goes to the block. The high
  word follows it only when its count is above zero.
* The block's length is the sum of its words' counts. Its bytes are the first
  that many bytes of its words laid end to end, each word whole. A byte whose
  ``s_lit_tkeep`` bit is low can therefore be coded, and a byte whose bit is
  high can be left out.
* A block ends at a beat with ``s_lit_tlast`` that carries a byte, at an empty
  beat with ``s_lit_tlast`` once the block holds a byte, and after its 128th
  beat that carries a byte. A block of malformed beats can thus end short of
  4,096 bytes without ``s_lit_tlast``.
* The frame is the frame of a block of those bytes, as :doc:`coding` defines
  it, and ``BYTES_IN`` grows by the number of ones in ``s_lit_tkeep``.

A legal stream gives the same blocks under these rules as under the rule above.

Encoded stream
--------------

======================  ===  =====================================================================
Port                    Dir  Function
======================  ===  =====================================================================
``m_enc_tdata[255:0]``  out  two frame words, the earlier in bits 127:0
``m_enc_tkeep[31:0]``   out  all ones, or ``0x0000ffff`` on the last beat of a frame of odd length
``m_enc_tlast``         out  last beat of a frame
``m_enc_tvalid``        out  beat valid
``m_enc_tready``        in   beat taken when high with ``m_enc_tvalid``
======================  ===  =====================================================================

Each frame is one packet. Frames leave in the order in which their blocks were
accepted, and the block sequence number in each header counts blocks from 0
after the core reset, modulo 65,536. ``m_enc_tdata``, ``m_enc_tkeep`` and
``m_enc_tlast`` hold while ``m_enc_tvalid`` is high and ``m_enc_tready`` is low.

Dispatch
--------

The first block after the core reset goes to the lowest-numbered enabled
slice. Each later block goes to the next enabled slice above the one that took
the previous block, wrapping from 7 to 0. The slice mask and the coder mode are
read when the first byte of a block is accepted, so a change written in
mid-block applies from the next block. When the chosen slice has no free input
slot, the literal stream waits for it and does not skip to another slice. With
the mask at zero the literal stream takes no first byte of a block, and a
block already started is completed. A slice that is disabled
while it holds blocks finishes them, and their frames keep their place in the
order.

AXI4-Lite
---------

The port follows AXI4-Lite with 12-bit addresses and 32-bit data, without
``prot`` signals. It runs on ``axil_clk``. It takes one request at a time, and
takes a write's address and data in the same cycle. When a write (address and
data) and a read are both presented in the same cycle, the write is taken first
and the read returns the value after the write.

=======================  ===  ==============
Port                     Dir  Function
=======================  ===  ==============
``s_axil_awaddr[11:0]``  in   write address
``s_axil_awvalid``       in
``s_axil_awready``       out
``s_axil_wdata[31:0]``   in   write data
``s_axil_wstrb[3:0]``    in   byte enables
``s_axil_wvalid``        in
``s_axil_wready``        out
``s_axil_bresp[1:0]``    out  write response
``s_axil_bvalid``        out
``s_axil_bready``        in
``s_axil_araddr[11:0]``  in   read address
``s_axil_arvalid``       in
``s_axil_arready``       out
``s_axil_rdata[31:0]``   out  read data
``s_axil_rresp[1:0]``    out  read response
``s_axil_rvalid``        out
``s_axil_rready``        in
=======================  ===  ==============

Responses are OKAY (0), SLVERR (2) for a request that the core reset cut
short, and DECERR (3) for an address outside the map. A read with DECERR or
SLVERR returns zero. Addresses are taken with bits 1:0 ignored. Writes to
read-only registers are ignored and answered OKAY. ``wstrb`` selects the
bytes that a write changes.

Registers
---------

All registers live in the core domain. Counters are 32 bits and wrap.

=======  ==================  ====  ===========  ===============================================
Offset   Name                Type  Reset        Fields
=======  ==================  ====  ===========  ===============================================
0x000    ``ID``              RO    0x454e4301   constant
0x004    ``CONFIG``          RO    0x00000028   3:0 slices (8), 7:4 ``LANES``
0x008    ``CTRL``            RW    0x000000ff   7:0 slice mask, 9:8 coder mode (:doc:`coding`)
0x00c    ``STATUS``          RO    \-           7:0 slice idle, 8 engine idle, 9 literal stream open
0x010    ``COUNT_CLEAR``     WO    \-           0: writing 1 clears every counter; reads 0
0x020    ``BLOCKS_IN``       RO    0            blocks accepted, counted at their first byte
0x024    ``FRAMES_OUT``      RO    0            frames sent (last beat taken)
0x028    ``BYTES_IN``        RO    0            literal bytes accepted
0x02c    ``WORDS_OUT``       RO    0            16-byte frame words sent
0x030    ``FRAMES_RAW``      RO    0            frames with coder 0
0x034    ``FRAMES_HUFFMAN``  RO    0            frames with coder 1
0x038    ``FRAMES_RANS``     RO    0            frames with coder 2
0x03c    ``FRAMES_SINGLE``   RO    0            frames with coder 3
0x040    ``BUILD_MAX``       RO    0            11:0 longest code build in core cycles, waits excluded
0x044    ``KEEP_ERRORS``     RO    0            malformed literal beats taken (release 1.1)
=======  ==================  ====  ===========  ===============================================

Bits that the table does not list read 0 and ignore writes.

``STATUS`` bit 8 is high when every slice is idle and no block or frame is in
the engine. Bit 9 is high when the literal stream may take a beat apart from
flow control, that is once every slice has reported idle after the core
reset. The four coder counters count when a slice decides its coder, so
their sum can lead ``FRAMES_OUT`` by the frames still in the engine.
``BUILD_MAX`` holds the longest build reported by any slice, and
``COUNT_CLEAR`` clears it too. The builder runs for every block in every mode
(a block of one symbol stops after the sum), and each build counts.
A build's cycles leave out the time that it
waits for the lanes to finish the previous block, so the figure is the
builder's own work and does not depend on traffic. A clear and a count in the same cycle leave the
counter at zero.

``KEEP_ERRORS`` counts every malformed beat that the literal stream takes (see
Malformed beats). A beat reaches ``KEEP_ERRORS`` in the same cycle as its
bytes reach ``BYTES_IN``, so a ``COUNT_CLEAR`` that drops a beat's bytes from
``BYTES_IN`` drops its count as well, and one that keeps them keeps it.
``COUNT_CLEAR`` and the core reset clear it like the other counters. Release
1.0 has no ``KEEP_ERRORS`` and answers DECERR at 0x044.

Reset behaviour
---------------

``rst_n`` alone resets the whole core domain: ``CTRL`` returns to its reset
value, counters clear, every block and frame in the engine is dropped, and
every slice is reset with its clock running. While the core reset is applied
and until every slice has reported idle after it, ``s_lit_tready`` is low. The
encoded stream drops ``m_enc_tvalid`` when the reset is applied, so a frame in
flight ends without ``tlast``. The AXI4-Lite side keeps its ready signals low
while the core reset is applied. A request that it had accepted and not yet
answered is answered with SLVERR, and a response already valid is held until
it is taken. A literal beat offered in the first cycle after the reset ends
waits for ``s_lit_tready`` and is taken as the first beat of block 0.

``axil_rst_n`` alone resets only the AXI4-Lite handshake. The core domain and
its registers keep their state. A write whose address and data were both
accepted before the pin fell takes effect, and no response is sent for it or
for any request in progress. Ready and valid outputs of the port are low while
the reset is applied. A request presented in the first cycle after the reset
ends waits for its ready and then completes normally.

Test ports
----------

===================  ===  =======================================================
Port                 Dir  Function
===================  ===  =======================================================
``scan_en``          in   shift enable; opens every clock gate
``test_mode``        in   bypasses the reset synchronizers; low in functional use
``scan_in[K-1:0]``   in   one input per chain
``scan_out[K-1:0]``  out  one output per chain
===================  ===  =======================================================

``K`` is eight times the slice's chain count plus the engine's own chains
(see :doc:`plan`). In functional use ``scan_en`` and ``test_mode`` are low.

Slice ports
-----------

Every slice port is registered inside the slice, and the engine registers it on
its side as well. ``LANES`` is a parameter from 1 to 3 (2 here).

=====================  ===  ==================================================================================================
Port                   Dir  Function
=====================  ===  ==================================================================================================
``clk``                in   gated core clock from the engine
``rst_n``              in   synchronous reset, active low for at least two cycles, registered in the engine
``in_valid``           in   a word of the current block is on ``in_data``
``in_data[127:0]``     in   16 block bytes
``in_bytes[4:0]``      in   valid bytes of the word, 1 to 16, fewer than 16 only with ``in_last`` (0 to 16 after a malformed beat)
``in_last``            in   last word of the block
``in_mode[1:0]``       in   coder mode, valid with every word of the block
``in_seq[15:0]``       in   block sequence number, valid with every word
``in_credit``          out  one-cycle pulse when an input slot is freed
``out_valid``          out  a frame word is on ``out_data``
``out_data[127:0]``    out  frame word
``out_last``           out  last word of the frame
``out_credit``         in   one-cycle pulse allowing one more frame word
``ctl_slice_id[2:0]``  in   static slice index, written into each frame header
``sts_idle``           out  no block held in any phase and nothing left to send
``sts_coder_valid``    out  one-cycle pulse when the coder of a block is chosen
``sts_coder[1:0]``     out  that coder, as in the frame header
``sts_build[11:0]``    out  cycles that the build took, without any wait for the code tables, with ``sts_coder_valid``
``scan_en``            in   shift enable
``test_mode``          in   test mode
``scan_in[C-1:0]``     in   chain inputs
``scan_out[C-1:0]``    out  chain outputs
=====================  ===  ==================================================================================================

Input link
~~~~~~~~~~

The input link has no per-word flow control. It uses slot credits. The engine
keeps a credit count for each slice, two after the core reset. It starts a
block on a slice only while that count is above zero, takes one credit at the
block's first word, and may then send the block's words in any cycles. The
slice takes a word in every cycle in which ``in_valid`` is high, because the
word goes straight into a free slot of its input buffer. The slice pulses
``in_credit`` once for each slot that it frees, which it does when the block's
frame has left. No word can therefore arrive without room, whatever the
register stages between the two sides.

Output link
~~~~~~~~~~~

The output link uses word credits. The merger sends credits only to the slice
whose frame is next in block order. It first sends one credit, reads the frame
length from the header that comes back, and then sends the remaining credits
as room in its receive buffer allows. The slice sends one word for each credit
that it holds, in order, and never holds more credits than the words left in
its frame. Once the last word has arrived, the merger starts on the next
frame. The words of one frame are sent in order with no gaps required between
them, and no slice ever sends a word without a credit, so two slices never
drive the spine's merge bus in the same cycle.
