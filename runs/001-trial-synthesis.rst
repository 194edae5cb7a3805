Trial synthesis and lane count
==============================

The slice was synthesized at the SS corner with 943 ps for each accepted lane
count, with the parameter set on the synthesis command line (``make
synth-slice LANES=N``). The engine was synthesized with the slice as a black
box. Cells exclude the SRAM macros.

=====  ======  ======  ===========  ======  ====  ==============
LANES  Cells   Flops   Clock gates  SLVT    SRAM  Area (um2)
=====  ======  ======  ===========  ======  ====  ==============
1      34,939   9,957  1,024        3.7%    9     10,896
2      41,598  11,475  1,162        3.8%    12    13,950
3      48,535  13,207  1,299        4.1%    16    17,365
=====  ======  ======  ===========  ======  ====  ==============

The specification estimates 27,000 cells per slice. One lane comes nearest in
size, but it counts a 4,096-byte block in 4,096 cycles. With the build on top,
a slice then needs more than 4,096 cycles per block and eight slices more than
512 cycles per block, which misses the throughput target. Two lanes are chosen:
the full-load bench run gives 397 cycles per block. The slice is 54% over the
estimate. Most of the excess is in the code builder's package-merge levels
(2,830 flops), the builder's table pass and divider (1,181 flops) and the
link-out word queue and realignment (1,801 flops). The slice stays within the
locked planned size (54,000 cells).

The engine's own logic is 12,334 cells (14,000 estimated) with 5,066 flops,
94.6% of them behind clock gates.

The first synthesis fixed the scan chain counts: 11,475 flops give 30 chains
of about 383 in the slice, and 5,066 give 13 chains of about 390 in the
engine.
