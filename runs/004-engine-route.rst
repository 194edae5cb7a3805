Engine clock tree, routing and GDS
==================================

The engine was taken from its placement through the clock tree, global and
detailed routing and fill to GDS, with the routed slice's abstract and GDS
inside. It was floorplanned and placed again first, because the routed slice
is 152.064 um wide against the placed slice's 151.956 um, so the die is now
635.256 by 431.730 um.

The first attempt missed setup by 123 ps after the tree, for three reasons.
The tree builder moved each slice gate from the middle of the spine to its
slice's clock pin, so the long branches to the slices ran ungated. The gates
and their enable flops are now placed at the root before the tree and held
there. Second, ``axil_clk`` reached its registers at 246 ps against 652 ps
for ``core_clk``. A chain of buffers at its pin now brings it to the core
tree's mean arrival. Third, the flow timed ``rst_n`` through the reset bypass
into every register at the core period, because it leaves ``test_mode`` free.
The flow now holds ``test_mode`` low after the tree, as the functional mode
does, and shift mode times that path at the scan period.

With the tree fixed, hold failed by 4.5 ps after extraction on
``s_lit_tkeep[30]``, whose wire from the south edge the estimate had read
34 ps slower than extraction did. A hold margin of 50 ps on the estimates
added about 4,000 buffers and still left -1.4 ps. The margin is now 25 ps,
and hold is repaired once more on extracted wires after detailed routing,
with a 10 ps margin. On the final layout that round added 29 buffers on
three endpoints.

By default the repairs also buffer slice inputs and wires over the slices
against crosstalk, which no limit asks for. That is turned off from the tree
on.

The slice was routed again while this run went on, so the final layout was
placed again on the new abstract, which has the same outline and pins. Lines
from the final reports::

    axil_clk: 13 delay stages, mean arrival 568.8 ps against 569.3 ps of core_clk
    slow corner: setup worst 90.0 ps, tns 0.0 ps; hold worst 18.0 ps, tns 0.0 ps
    fast corner: setup worst 286.9 ps, tns 0.0 ps; hold worst 16.3 ps, tns 0.0 ps
    core_clk at 5002 pins, slow: 317.5 to 583.2 ps, mean 569.3 ps
    gen_slice\[2\].u_slice clk, slow: 317.5 ps, driven by BUFx16f_ASAP7_75t_R at 373.68 234.90

The earliest core pins are the eight slice clock pins, which lead the
engine's registers by about 250 ps, the slices' own insertion delay. The
registers on port paths lie within 17.4 ps of their clock's mean arrival at
both corners.

==================================  ===============  =================  =================
Figure, flow at its own stage       First attempt    Tree fixed         Final
==================================  ===============  =================  =================
Setup WNS, slow, after the tree     -123.1 ps        +15.6 ps           +20.1 ps
Setup WNS, slow, global route       -85.5 ps         +23.2 ps           +81.5 ps
Setup WNS, slow and fast, final     \-               +31.6, +271.0 ps   +90.0, +286.9 ps
Hold worst, slow and fast, final    \-               -4.5, -1.7 ps      +18.0, +16.3 ps
Mean arrival, core and axil, slow   652, 246 ps      542, 535 ps        569, 571 ps
Cell area after routing             \-               3,241 um2          3,489 um2
Global-route overflow               \-               4                  64, 45 after repair
Router violations                   \-               0                  0
==================================  ===============  =================  =================

The first attempt stopped at the GDS merge, which needs the SRAM cells that
have no layout allowed empty. The overflow is on edges that still have free
tracks, and the detailed route is clean. The 4,660 hold buffers raise it.
Nearly nine in ten of them lie on scan shift paths, into the engine's own
flops or the slices' scan inputs.

Sign-off
--------

The whole sign-off ran on the final layout after the slice's own run had
ended. It was stopped after 35 minutes, with drc at 22 of its 564 windows
(about two a minute) and mutants unfinished, so it gave no verdict. Levels
would fail in any case, because the slice's own run fails on ir.

=============================  ===============  ========================================
Figure                         Flow, final      Sign-off
=============================  ===============  ========================================
Setup, func, SS                +90.0 ps         +82.2 ps
Hold, func, SS and FF          +18.0, +16.3 ps  +21.2, +14.9 ps
Output setup, func, SS         not timed        -236.9 ps (slice scan_out to scan_out)
Removal, shift, SS             not timed        -115.6 ps (resets into synchronizers)
Hold, shift, SS                not timed        -7.6 ps (rst_n through the bypass)
Slew on two stream inputs      \-               375 ps against 320 ps at SS
IR drop, VDD and VSS           \-               6.22%, 5.50% against 1.8%
=============================  ===============  ========================================

Structure, electrical, slack and ir failed. Placement, size, design, grid,
equiv, macros, parasitics, corners, crossings, power, routing, coverage,
exceptions, bench, constrained, clocks, sdc, rtl, gatesim and lvs passed.
The failing items and their causes are listed in ``signoff/pending``. The
three slack items come from paths that the flow's constraints set aside
(scan outputs for setup, both resets for hold), and the IR drop comes from
the eight slices' 366 mW on the M7 to M9 grid, fed at one point per bump.
