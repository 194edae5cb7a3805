Slice clock tree, routing and sign-off
======================================

The slice was taken from the placement of run 003 through the clock tree,
timing repair, global and detailed routing, fill and GDS, and its abstract
views were written from the routed database. Timing repair after the tree
runs against port budgets taken from the built tree, at the slow and the fast
corner, with a hold margin of 10 ps. Both runs started from the same netlist
of 42,002 cells.

The first route closed timing and routed without violations, but sign-off
failed on two counts that belong to this stage. ``in_valid`` and
``out_credit`` drove logic straight from their pins, because the flow places
no port buffers and timing repair had rebuilt the first gates behind them::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: in_valid, out_credit

Every input whose net reaches a gate other than a register, buffer or
inverter now gets a buffer at its pin before the tree is built, and the
buffer is kept out of later repairs. Only these two ports qualify.

The second point was the clock tree. Left unbounded, the tree builder delayed
the clocks of some registers to gain setup slack, and the input registers of
``u_link_in`` ended up 30 ps after the mean clock arrival that the port
budgets count from. Their hold slack then moved with every change of the
tree, down to 2.4 ps at the fast corner at sign-off, after the router had
added its own skew::

    Startpoint: in_seq[14] (input port clocked by core_clk)
    Endpoint: u_link_in.seq_q[14]$_DFF_P_
     136.0  136.0   clock network delay (propagated)
     166.0  166.0   clock network delay (propagated)
               2.6   slack (MET)

The tree is now built with a skew bound of 15 ps. Its insertion delay rises
from about 300 to 362 ps, and the registers and memories reach the end of
routing within 21 ps of each other. A larger hold margin (15 ps) without the
bound was tried first and gave 2.7 ps, because the port registers stayed
late.

The memories are left on the tree as the tree builder balances them: their
clock pins arrive within the registers' range in every run, so they were not
detached and hung on the register tree afterwards. The tree estimate uses M5
wires, and no buffers are added against crosstalk.

The stages of the second run read as follows in the flow's own timing, on
estimated wires up to global routing and on extracted ones after it.

===================  ========  ========  =======  =======  ========  ===  =========  ====
Stage                Setup SS  Setup FF  Hold SS  Hold FF  Overflow  DRC  Cell area  Time
                     (ps)      (ps)      (ps)     (ps)                    (um2)      (s)
===================  ========  ========  =======  =======  ========  ===  =========  ====
Placement            +17.3     +232.7    -5.5     -8.4                    7,713.6    47
Clock tree, repair   +2.0      +176.6    +18.9    +10.0                   8,010.6    50
Global route         +16.5     +195.9    +25.3    +10.5    0              8,122.4    18
Detailed route                                                       0               14
Fill, final, GDS     +19.1     +215.1    +20.2    +8.7     0         0    8,122.4    25
===================  ========  ========  =======  =======  ========  ===  =========  ====

Setup TNS is 0 at every stage, and hold TNS from the clock tree on. Repair
after the tree inserted 2,412 hold buffers. The final clock reaches the
registers between 351.7 and 372.0 ps at the slow corner (mean 362.4 ps) and
the memories between 353.0 and 369.1 ps. SLVT cells are 5.4% of the total.

==============================  ===============  ===============
Figure                          Run 1            Run 2
==============================  ===============  ===============
Tree skew bound                 none             15 ps
Port buffers                    none             2
Insertion delay, slow           270 to 309 ps    352 to 372 ps
Cell area                       7,999.3 um2      8,122.4 um2
Final setup, slow (flow)        +18.4 ps         +19.1 ps
Final hold, fast (flow)         +2.6 ps          +8.7 ps
Sign-off setup                  +23.7 ps         +26.5 ps
Sign-off hold                   +2.4 ps          +8.4 ps
Sign-off verdict                FAIL             FAIL (ir)
==============================  ===============  ===============

Sign-off of run 1 also stopped ``mutants``, ``power`` and ``ir`` on a bench
that ended a passing run through its failure branch. The bench was mended
between the two runs. ``record`` failed because ``runs/signoff.csv`` had no
row for the slice, and run 2 was signed off with ``--record``.

Run 2 fails only ``ir``. The two histogram register files drop 0.691% on
``VDD`` and 0.661% on ``VSS`` against the slice's 0.6%::

    fail drop/VDD: 0.691 % (at most 0.6), 4.84 mV at gen_histogram[0].u_histogram.u_file.u_macro (43.144, 171.6)

Each file is 8.36 um wide, so only one or two M5 straps of the 4.32 um pitch
cross its M4 supply pins, and its whole current passes through their vias.
In a trial layout the memory grid got its own M5 straps at a 1.08 um pitch,
joined to M4 and M6. The drop then read 0.50% on ``VDD`` and 0.46% on
``VSS`` (sign-off's ``power`` and ``ir`` alone), with +14.9 ps of setup and
+9.9 ps of hold from the flow and no routing violation. That grid change
belongs to the floorplan and was not applied, so the drop stands in
``signoff/pending``. The trial's DRC, LVS and timing were not signed off.
