Coding and frame format
=======================

Rameswaram-ENC turns each literal block of 1 to 4,096 bytes into one frame. The
frame carries either a Huffman code, an rANS code, the raw bytes, or a short
form for a block of one distinct symbol. Every rule below is exact: the
reference model (``model/``), the RTL and the testbench's decoder follow it bit
for bit. ``N`` is the block length in bytes, ``c[s]`` the count of byte value
``s`` in the block, and ``n`` the number of byte values with ``c[s] > 0``.

Lanes
-----

A slice has ``LANES`` lanes (2 in this design). The block is cut into
``LANES`` segments of ``S = ceil(N / LANES)`` bytes. Lane ``k`` takes bytes
``k*S`` up to, but not including, ``min((k+1)*S, N)``. A lane can be empty (for
example lane 1 of a one-byte block). Counts are summed over all lanes, so one
code serves the whole block.

Coder choice
------------

The coder mode comes from the ``CTRL`` register with each block.

=====  ============  ==========================================================
Mode   Name          Coder used
=====  ============  ==========================================================
0      auto          the lowest price of raw, Huffman and rANS
1      huffman       Huffman
2      rans          rANS
3      raw           raw
=====  ============  ==========================================================

A block with ``n = 1`` is always sent in the short form (coder 3), whatever the
mode, because it has no Huffman length and its rANS frequency (4,096) does not
fit in 12 bits.

Prices are kept in 1/256 bit.

* Raw: ``P_raw = 256 * 8 * N``.
* Huffman: ``P_huf = 256 * (1024 + sum(c[s] * len[s]))``. The 1,024 bits are the
  table header.
* rANS: ``P_rans = 256 * (3072 + 96 * L_busy) + sum(c[s] * (3072 - lg(f[s])))``,
  where ``L_busy`` is the number of non-empty lanes, ``f[s]`` the final
  normalized frequency and ``lg`` the table below. The 3,072 bits are the
  table header and 96 bits per lane are the four flushed states.

``lg(f)`` approximates ``256 * log2(f)``. With ``p`` the position of the
leading one of ``f`` (``f >> p == 1``) and ``m`` the four bits below it
(``m = ((f << 4) >> p) & 15``), ``lg(f) = 256 * p + T[m]`` with

=====  ==  ==  ==  ==  ==  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
m      0   1   2   3   4   5    6    7    8    9    10   11   12   13   14   15
T[m]   0   22  44  63  82  100  118  134  150  165  179  193  207  220  232  244
=====  ==  ==  ==  ==  ==  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

In auto mode the lowest price wins, and a tie goes to the first of raw,
Huffman, rANS.

Huffman code lengths
--------------------

Lengths come from package-merge with a limit of 11 bits.

1. The leaves are the ``n`` present symbols, ordered by ``(c[s], s)``
   ascending. Only their weights ``c[s]`` enter the merge.
2. ``list[11]`` is the leaf weights in that order. For ``j`` from 10 down to 1,
   the packages of level ``j`` are ``list[j+1][2i] + list[j+1][2i+1]`` for
   ``i`` from 0 to ``floor(len(list[j+1]) / 2) - 1``, and ``list[j]`` is the
   merge of the leaves and these packages by ascending weight. On equal
   weight a leaf goes before a package, and leaves and packages each keep
   their own order.
3. ``m[1] = 2n - 2``. For ``j`` from 1 to 11, ``a[j]`` is the number of leaves
   among the first ``m[j]`` items of ``list[j]`` and ``m[j+1] = 2 * (m[j] -
   a[j])``.
4. The leaf of rank ``r`` (0 for the first in ``(c[s], s)`` order) gets the
   length ``len = #{ j : r < a[j] }``.

Weights stay below 2^16 at every level. Canonical codes follow from the
lengths: ``count[l]`` is the number of symbols of length ``l``, ``next[1] =
0``, ``next[l] = (next[l-1] + count[l-1]) << 1`` for ``l`` from 2 to 11, and
symbols take ``code[s] = next[len[s]]++`` in ascending ``s``.

A Huffman lane stream is the codes of the lane's bytes in order, each written
most significant bit first. Bit 0 of the stream is bit 7 of byte 0. The last
byte is padded with zeros.

rANS
----

Frequencies sum to ``M = 4096``. For each present symbol ``f[s] = floor(c[s] *
4096 / N)``, which is at least 1 because ``N <= 4096``. The deficit ``4096 -
sum(f)`` is added to the symbol with the largest count, the lowest ``s`` on a
tie. The cumulative frequency is ``cum[s] = sum(f[t] for t < s)``. With
``n >= 2`` every ``f[s]`` fits in 12 bits.

Each lane has four 24-bit states ``x[0..3]``, all starting at ``2^16``. The lane
codes its bytes from last to first, and the byte at position ``i`` in the lane
uses state ``i mod 4``:

1. While ``x >= f << 12``, the byte ``x & 255`` is emitted and ``x >>= 8``. This
   emits at most two bytes.
2. ``x = ((x / f) << 12) + (x mod f) + cum``.

The quotient is taken with the reciprocal in the code table: ``sh =
ceil(log2 f)`` and ``rcp = ceil(2^(24 + sh) / f)``, which has at most 25 bits,
and ``x / f = (x * rcp) >> (24 + sh)`` for every ``x < 2^24``.

After the first byte of the lane is coded, the states are flushed. The stream
as stored reads: ``x[0]``, ``x[1]``, ``x[2]``, ``x[3]``, three bytes each with
the least significant byte first, then the emitted bytes in the reverse order
of their emission. An empty lane has an empty stream.

The decoder reads the four states, then for each position ``i`` from 0 with
``x = x[i mod 4]``: ``slot = x & 4095``, the symbol is the one with ``cum[s] <=
slot < cum[s] + f[s]``, ``x = f[s] * (x >> 12) + slot - cum[s]``, and while ``x
< 2^16`` the next byte ``b`` gives ``x = (x << 8) | b``.

Lanes sent raw
--------------

A Huffman or rANS lane whose stream would be longer than 2,048 bytes (its
output slot) is sent raw: its stream is then the lane's bytes as they arrived,
and its bit in the header's raw flags is set. In a raw frame every lane is raw
and every raw flag is set.

Frame layout
------------

A frame is a whole number of 16-byte words. Byte ``b`` of a word is bits
``8b+7`` to ``8b`` of the 128-bit slice word. On the 256-bit encoded stream the
earlier word of a pair is in bits 127 to 0. Every section below starts on a
word and is padded with zero bytes to a whole word.

1. Header, one word.
2. Table header: 128 bytes for Huffman, 384 bytes for rANS, none otherwise.
3. The stream of each lane in lane order.

=========  ======================================================================
Bits       Header field
=========  ======================================================================
15:0       block sequence number
28:16      ``N``
31:29      zero
33:32      coder: 0 raw, 1 Huffman, 2 rANS, 3 single symbol
35:34      zero
39:36      ``LANES``
42:40      index of the slice that coded the block
47:43      zero
55:48      the symbol of a single-symbol block, else zero
58:56      raw flags, bit ``k`` for lane ``k``
63:59      zero
76:64      stream length of lane 0 in bytes
79:77      zero
92:80      stream length of lane 1 in bytes
95:93      zero
108:96     stream length of lane 2 in bytes
111:109    zero
127:112    frame length in words, header included
=========  ======================================================================

Lane fields beyond ``LANES`` are zero. A single-symbol frame is the header
alone, with zero lane lengths and raw flags.

The Huffman table header holds ``len[s]`` in four bits at byte ``s / 2``, in
the low nibble for even ``s``. The rANS table header holds ``f[s]`` in 12 bits:
the three bytes at ``3i`` form a little-endian 24-bit value holding ``f[2i]``
in bits 11 to 0 and ``f[2i+1]`` in bits 23 to 12. Absent symbols read 0.

The longest frame is 1 + 24 + 2 * 128 = 281 words.
