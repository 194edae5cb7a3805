Builder gates and valid-qualified loads
=======================================

The third trial added the package-merge's own gate, the valid-qualified loads
of the builder's dividers, table pass, compaction and read registers, and the
read registers of the code tables and output buffers loaded after a read only
(``e73687c`` and ``2415da1``). Both levels were laid out and simulated again.

==========================================  ===========  ==========  ==========
Figure (TT, full load)                      Release 1.1  Run 022     Run 024
==========================================  ===========  ==========  ==========
Standard cells, engine                      89.39 mW     86.13 mW    78.72 mW
Standard cells, slice (mean of eight)       9.93 mW      9.54 mW     8.62 mW
Engine's own logic                          9.97 mW      9.84 mW     9.76 mW
SRAMs, Liberty (est.)                       332.79 mW    138.14 mW   138.09 mW
Idle, share of full load                    3.29%        3.22%       3.68%
Two slices, share of full load              27.27%       27.22%      27.60%
==========================================  ===========  ==========  ==========

Both standard-cell targets (80.4 and 8.9 mW) are met on this layout. The
engine bench passed every run on the changed RTL, and the slice's sign-off
checks of timing, equivalence, clocks and structure passed (setup +19.5 ps,
hold +6.3 ps).

The engine's sign-off checks found two faults of the layout. The scan chains,
stitched by location, started one chain on ``u_axil_port.strobe_q[1]``, an
``axil_clk`` flop, behind ``scan_in[251]``, whose setup is false in
functional mode, so the ``constrained`` check found a core_clk to axil_clk
crossing without a bound. The stitcher now swaps the nearest core clock flop
to the head of each chain. And ``s_lit_tdata[66]`` reached its port cell with
380 ps of slew (limit 320 ps): the stream port cells, placed straight above
their pins in three rows, overlapped, and legalization moved three of them
about 10 um aside, so their nets left the M7 crossing. The port cells now
spread over five rows.
