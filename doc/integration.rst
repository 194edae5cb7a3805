Integration notes
=================

``enc_engine`` is hardened as one block with eight hardened ``enc_slice``
blocks inside. This page gives what chip integration needs beyond
:doc:`interface`: the outline, the pins, the clocks and resets, the supplies,
scan and the views that the Makefile builds.

Outline
-------

The outlines are frozen with the RTL (see ``README.md``). The slice's comes
from 54% utilization of its first scan netlist, widened to the routing grid;
the engine's from the slices, the channels and the spine.

=======  ====================  ==================  ==========================================
Level    Die (um)              Area (um2)          Basis
=======  ====================  ==================  ==========================================
slice    152.064 x 187.920     28,575.9            54.09% utilization of cells, taps and
                                                   12 SRAMs at the floorplan
engine   635.256 x 431.730     274,259.1           two rows of four slices, 5.18 to 5.62 um
                                                   channels, a 45.09 um spine
=======  ====================  ==================  ==========================================

The slice is 150 um wide rather than the 115 um first planned, because its
netlist is 41,600 cells. Its height is set by the four-SRAM columns on its
west and east edges.

Pins
----

Both 256-bit streams lie on the south edge of the engine, from west to east:
``s_lit_tdata[0]`` to ``s_lit_tdata[255]``, ``s_lit_tkeep[0:31]``,
``s_lit_tlast``, ``s_lit_tvalid``, ``s_lit_tready``, then the same order for
``m_enc_``. The AXI4-Lite port, clocks, resets, ``scan_en``, ``test_mode`` and
``scan_in`` enter on the west edge. Each ``scan_out`` pin lies on the west or
east edge nearer the end of its chain. The pin script is
``flow/scripts/engine_pins.tcl``. Slice ports lie on the slice's south edge,
which faces the spine, with the clock pin at the middle of that edge.

Clocks and resets
-----------------

``clk`` and ``axil_clk`` must come from one source with aligned rising edges,
``axil_clk`` at half the rate. They are timed as synchronous clocks, and no
path between them has an exception. Both resets are asynchronous inputs,
synchronized inside and applied and released on clock edges (see
:doc:`interface`). In shift mode one 10 ns clock drives both clock pins.

Supplies
--------

The engine has one supply, VDD and VSS. Its grid ends in an M8 and M9 mesh
under a 50 um bump array with VDD and VSS bumps in alternate columns. The IR
budget at full load is 1.8% for the engine and 0.6% inside each slice.

Scan
----

Each slice has 30 chains and the engine 13 of its own, 253 chains in all,
each of 360 to 400 flops. Chain ``i`` of slice ``s`` is ``scan_in[30s + i]``
to ``scan_out[30s + i]``, and the engine's own chains follow at 240 to 252.
``scan_en`` opens every clock gate. The chains are stitched by location after
global placement (``flow/scripts/scan_stitch.tcl``). The reset synchronizers'
flops are on no chain.

Views
-----

``make`` builds every view from committed files into ``build/``.

==============================  ===================================================
Target                          Result
==============================  ===================================================
``make synth-slice``            slice netlist and its flow constraints
``make synth-engine``           engine netlist with the slice as a black box
``make place-engine``           both levels placed, after the slice is routed and
                                its LEF and per-corner timing views are written
``make layout-slice-final``     slice routed, filled and streamed to GDS
``make layout-engine-final``    engine routed and streamed to GDS with the slices
``make handoff``                GDS, LEF, Liberty (slow, typical, fast), netlist,
                                SPEF and SDC of each level in ``build/handoff``
``make signoff``                both levels to GDS, the sign-off command on each,
                                and the project's own checks
==============================  ===================================================

The views of each level are written one corner per session from the routed
database, from its constraints without the driving cells, so that the input
arcs do not count an outside buffer. Both levels are signed off (run 014 in
``runs/``), and ``signoff/pending`` is empty.
