SRAM clock gates, first trial
=============================

The first layout of the revision carried only the SRAM wrappers' clock gates
(the wrappers of ``2415da1`` without its read-register change) on release
1.1's function, through both levels to GDS, and ``scripts/power_ratios.sh``
simulated the routed netlists.

==========================================  ===========  ===========
Figure (TT, full load)                      Release 1.1  Trial
==========================================  ===========  ===========
Standard cells, engine                      89.39 mW     86.13 mW
Standard cells, slice (mean of eight)       9.93 mW      9.54 mW
Engine's own logic                          9.97 mW      9.84 mW
SRAMs, Liberty (est.)                       332.79 mW    138.14 mW
Idle / two slices, share of full load       3.29% / 27.27%  3.22% / 27.22%
Slice sign-off power (``power_mw``)         45.71 mW     21.38 mW
==========================================  ===========  ===========

The slice's sign-off power came from ``signoff run signoff/slice.toml --only
power``. The standard cells lost 3.26 mW, most of it the twelve 25 fF macro
clock pins and the large buffers that drove them on every edge.

The layout showed two faults. The tree builder gave each register file's
``rclk`` and ``wclk`` a buffer of its own below the file's gate (LP-1), so the
slice's post-tree hook now joins the two pins on the read pin's net and
removes the other buffer. And ``rst_n`` now reached an inverter for the gates'
enables with no port buffer between, which sign-off's ``electrical`` check
failed, because the hook that buffers ports took an inverter for a buffer; it
now counts inverters as logic. The gates' request paths kept +62.9 ps and more
at SS with branch delays of 68 to 90 ps.
