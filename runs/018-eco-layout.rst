KEEP_ERRORS ECO on the routed release engine
============================================

The ECO stage (``eco/keep_errors/layout.tcl``) joins the separately
synthesized added logic to the routed engine of release 1.0 and routes and
repairs the change alone. Each trial ran the stage from the release database
(about 35 s) and was judged first by the stage's own timing on a full
extraction, then by ``signoff run signoff/engine_eco.toml`` with ``--only``
groups. The release engine was rebuilt from commit ``5e47f96``'s scripts in
this build and gave run 017's engine again (``--only slack``: setup +48.2 ps,
hold +22.6 ps).

Trials
------

1. The clock gate drove its 33 registers directly. The stage's timing showed
   setup -161.0 ps from ``keep_errors_q[2]`` to ``keep_errors_q[31]``, with
   263.5 ps of slew and 132.9 ps of delay at the gate's output::

       33   21.4  263.5  132.9  696.9 ^ u_regs.u_keep_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)

   The scan walk of that trial also stopped at inverters on the chains, so it
   saw engine chains of 38 to 390 flops and put every new flop into one chain.
   The walk now follows buffers and inverters, as ``scripts/scan_chains.py``
   does.

2. With one BUFx12f after the gate (40.4 ps of slew), setup was still -185.5
   ps on the same path. The counter's increment, synthesized at 743 ps, was a
   16-level OR chain, and its cells spread over a 30 um window; the
   registers' QN pins also drove scan links to chains up to 82 um away
   (14.4 fF, 144 ps of slew). The added logic is now synthesized at 593 ps,
   350 ps inside the core period (278 cells, 567.6 ps in synthesis), in a
   20 um window.

3. Setup then failed by 84.2 ps at ``u_regs.data_q[24]``. The tap of
   ``u_axil_port.address_q[7]``, 90 um from the window, loaded its QN with a
   long wire::

       2   16.4  196.6  174.8  728.7 v u_axil_port.address_q[7]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)

   In release 1.0 that pin drove 0.9 fF in 81.5 ps. Every tap of a register
   outside the window now goes through a BUFx2 placed beside the register (45
   of 49 taps), with the fill around it freed for the stage.

4. Setup was then +29.3 ps and hold -21.2 ps, from
   ``u_dispatch.entry_even_q[262]`` to the SI pin of the new
   ``keep_errors_q[29]``, whose clock arrives one gate and one buffer after
   the leaf. Repair could not mend it while every release net was held. Repair
   may now use every net that carries a pin of a new cell; all other nets and
   every release cell stay untouched. It added 21 hold buffers, and the
   stage's timing ended at setup +28.1 ps and hold +17.9 ps.

Result
------

The last trial, at commit ``a92401d``, judged by ``signoff run`` with
``--only`` groups (``build/signoff_check/eco1`` and ``eco_full``):

===============================  ==================  ==================
Figure                           Release 1.0         ECO
===============================  ==================  ==================
setup, func SS / TT / FF         +48.2 / +166.5 /    +47.8 / +166.7 /
                                 +234.3 ps           +234.4 ps
hold, func SS / TT / FF          +42.9 / +33.2 /     +42.8 / +27.7 /
                                 +22.6 ps            +17.1 ps
setup, shift SS                  +5,048.3 ps         +5,014.7 ps
cell area                        3,677.2 um2         3,715.0 um2
wire                             647,613 um          652,503 um
cells added / moved / removed                        345 / 0 / 0
cells resized / nets rerouted                        0 / 662
engine scan chains               389 to 390 flops    391 to 392 flops
===============================  ==================  ==================

Frozen (ports, pins, pin order, outline, placement), equivalence with the
resynthesized patched RTL, the RTL check, slack, electrical, clocks, routing,
power, IR, gate-level simulation and the bench (12 runs) passed, as did
mutants (28 of 30, control 16 of 20, no mutant drawn in the added logic) and
coverage. DRC and LVS of that run found no GDS, because a rebuild of the
stage was writing it; they are judged in the whole runs that follow. The
levels and record checks need the slice's own run and a recorded row, which
only ``make signoff`` provides.

The paths that the change touches, worst slack on each engine's own
extraction (``make eco-paths``):

===================================  =================  =============  ================  ============
Paths                                Setup SS, release  Setup SS, ECO  Hold FF, release  Hold FF, ECO
===================================  =================  =============  ================  ============
read data registers                  132.7              46.2           24.2              29.0
response registers                   349.2              257.7          36.4              36.1
beat keep registers                  502.1              495.6          102.1             104.4
beat valid and last registers        325.6              300.4          26.5              28.5
count clear register                 303.4              285.7          32.9              34.6
request address and write registers  1393.9             1373.7         26.9              29.4
new counter registers                -                  91.5           -                 17.1
===================================  =================  =============  ================  ============

The read data registers lose 86.5 ps to the AO21 stage that now enters their
D pins and to its wire; they stay above the engine's worst path.
