Integration notes
=================

``enc_engine`` is hardened as one block with eight hardened ``enc_slice``
blocks inside. This page gives what chip integration needs beyond
:doc:`interface`: the outline, the pins, the clocks and resets, the supplies,
power and IR drop, scan, and the views that ``make handoff`` writes.
Its figures are those of release 1.0, commit ``5e47f96``: ``make signoff``
from a clean checkout and ``signoff run --release`` at both levels, all
passing (run 017, ``runs/017-make-signoff.rst``), unless a figure names
another run. Release 2.0 keeps the outline, the pins, the clocks and resets,
the supplies and the scan ports, and changes power alone; its figures are in
``README.md`` and ``runs/025-make-signoff.rst``, and the section on power
below says what changed.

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
netlist is 41,990 cells (see :doc:`plan`). Its height is set by the four-SRAM
columns on its west and east edges.

Pins
----

Both 256-bit streams lie on the south edge of the engine, on M5, from west to
east: ``s_lit_tdata[0]`` to ``s_lit_tdata[255]``, ``s_lit_tkeep[0]`` to
``s_lit_tkeep[31]``, ``s_lit_tlast``, ``s_lit_tvalid``, ``s_lit_tready``, then
the same order for ``m_enc_``. Each stream net crosses the south row of slices
as one M7 wire between two supply straps, so the pins stand two to each gap
between the engine's M7 straps (3.6 um apart), spread evenly and 0.2 um clear
of them: 582 pins from x = 57.948 um to x = 580.332 um. No other pin lies on
the south edge. A neighbour that abuts the south edge must take the streams
at these positions.

The AXI4-Lite port, the clocks, the resets, ``scan_en``, ``test_mode`` and
``scan_in`` enter on the west edge on M4. Each ``scan_out`` pin lies on the
west or east edge nearer the end of its chain. The north edge has no pin.
Every slice port lies on the slice's south edge on M5, which faces the spine,
with ``clk`` at the middle of that edge.

The pin order of each level is kept in ``doc/pins/slice.csv`` and
``doc/pins/engine.csv``, one row per port bit with its edge, its order along
the edge, direction, layer and the centre of the pin in um. The south and
north edges are counted from the west end, the west and east edges from the
south end. Both tables are written by ``scripts/pin_order.py`` from the final
DEF, which fails when the engine's south edge does not hold exactly the order
above, when an AXI4-Lite pin lies off the west edge or a slice pin off the
south edge. Each whole sign-off run compares the committed tables with the
ones written from the layout that it judges.

Clocks and resets
-----------------

``clk`` and ``axil_clk`` must come from one source with aligned rising edges,
``axil_clk`` at half the rate. They are timed as synchronous clocks, and no
path between them has an exception, so the two pins must arrive with the same
insertion delay from that source. Inside the engine the two trees reach the
engine's registers within 20 ps of each other at SS, TT and FF (``make
clock-balance``). Both resets are asynchronous inputs, synchronized inside
and applied and released on clock edges (see :doc:`interface`). In shift mode
one 10 ns clock drives both clock pins.

Supplies
--------

The engine has one supply, VDD and VSS. Its grid ends in an M8 and M9 mesh
under a 50 um bump array with VDD and VSS bumps in alternate columns, 54 VDD
and 63 VSS bumps, each a source of the IR analysis at the middle M9 strap of
its column (``scripts/bump_sources.py``). The IR budget at full load is 1.8%
for the engine and 0.6% inside each slice.

Power
-----

Power is given at TT for the three workloads of the testbench: full load
(``workload``, all eight slices coding forced rANS on random bytes), two
slices busy (``two_slice``) and idle (``idle``, the engine configured and the
clocks running). ``make power-ratios`` simulates the routed netlists of both
levels without cell delays and records the activity of a 6,400-cycle window
of each run, and ``make power-table`` writes the table below into
``doc/power_table.rst`` from those runs, with the extracted wires of both
levels. The slice rows are the mean of the eight slices in the engine's runs.

.. include:: power_table.rst

SRAM power is an estimate on two bases. The specification charges 1.5 mW to
a 256x64 SRAM and 0.8 mW to a 64x64 register file at one access a cycle,
scaled by enable activity. A 256x64 SRAM counts the cycles in which
``ce_in`` is asserted, and a register file counts its reads and writes
apart, so a file that does both on every cycle draws 1.6 mW. The kit's
Liberty views charge 1.345 pJ on every edge of an SRAM clock pin, enabled or
not. That gives about 3.0 mW for a 256x64 SRAM and 5.8 mW for a register
file while their clock runs, and 1.55 mW of SRAM leakage in each idle slice.
The sign-off command uses the Liberty figures.

At full load every SRAM clock pin of a busy slice toggles on every cycle.
The code tables are the busiest 256x64 SRAMs (0.72 to 0.81 accesses a cycle)
and the histogram files make 1.38 to 1.60 accesses a cycle. No SRAM enable
is asserted in the idle run. The standard-cell power of the engine is 3.29%
of full load when idle and 27.27% with two slices busy (limits 15% and 38%,
run 017).

The slice's sign-off run measures ``gen_slice[0]`` over the power table's
full-load window and gives 25.73 mW, of which 17.23 mW is SRAM power in
Liberty. At the engine the sign-off command counts every slice at 25.73 mW
and gives 215.42 mW in all (run 031).

Since release 2.0 each SRAM wrapper gates its macro's clock with the access
of the same cycle, so a macro sees a clock edge only when it is read or
written, while the core reset is asserted, and in scan shift. Both clock pins
of a register file are driven by one gated net. In ``shift`` every gate is
open, so the macros take reads and writes from whatever the chains hold, and
their contents are not kept across a scan test. The power table above is
written by ``make signoff`` and holds run 031, while the access rates and
shares in the paragraphs between it and the sign-off figures are release
1.0's (run 017).

Static IR drop
--------------

The limit is 3% of the supply at 1.25 times full-load power, that is 2.4% at
full load. The engine takes 1.8% and each slice 0.6%. The sign-off command
solves the static drop of each rail at full-load power with ideal supplies,
at the slice's M6 pins or at the engine's bumps. Its power is the average of
cycles 9,600 to 16,000 of the ``workload`` run, the window of the power
table (``[power] from_ns`` and ``to_ns``). Each SRAM draws its Liberty power
and, at the engine, each slice draws the power of its own sign-off run at
its supply pins.

=======  ====  ========================  =====
Level    Net   Liberty basis (run 031)   Limit
=======  ====  ========================  =====
slice    VDD   0.299% (2.09 mV)          0.6%
slice    VSS   0.295% (2.06 mV)          0.6%
engine   VDD   0.924% (6.47 mV)          1.8%
engine   VSS   0.943% (6.60 mV)          1.8%
=======  ====  ========================  =====

The slice's sign-off run measures ``gen_slice[0]`` over that window and gives
25.73 mW, of which 17.23 mW is SRAM power in Liberty. At the engine every
slice counts at 25.73 mW, and the engine gives 215.42 mW. The two levels add
up to 1.24% on VSS at full load, within the 2.4%. The specification's basis
of the SRAMs draws less current everywhere (below), so these figures bound
its drop.

``[power] macro_mw`` adds its figure to the power that Liberty gives each
instance of the macro, and does not replace it. In run 017, with 1.5 mW for
``fakeram_256x64`` and 0.8 mW for ``fakeregfile_64x64`` in a copy of
``signoff/slice.toml``, the slice's power rose from 45.71 mW to 62.31 mW
(45.71 + 10 x 1.5 + 2 x 0.8), and the solver's input for
``u_input_buffer.gen_bank[0]`` rose from 2.733 to 4.233 mW. For a block whose
Liberty carries no power, as the slice's views at the engine, the figure is
the whole power, and it stands in place of the block's own sign-off run.

The specification's basis was therefore computed in two runs of the same
kind on copies of the configurations. At the slice, copies of the two SRAM
Liberty views without internal and leakage power were named as the macros'
``lib``, and ``macro_mw`` gave each type the largest power on the
specification's basis that any instance reaches at full load (1.212 mW for a
256x64 SRAM and 1.278 mW for a register file, from the table above). That
slice draws 22.53 mW. At the engine, ``macro_mw.enc_slice`` was set to that
22.53 mW, and the engine then draws 188.5 mW on the layout of run 017.

The worst drop of the slice does not move with the SRAM power. In the three
slice runs (45.71, 62.31 and 22.53 mW), the solved voltage of every
standard-cell node is the same to the microvolt, so no resistance of the
slice's grid carries the current of both SRAMs and cells on its way to the
M6 pins. Only the SRAM nodes move, for example the register files' ``VDD``
node from 1.65 mV to 0.40 mV.

At full load every SRAM instance draws more in Liberty than on the
specification's basis: at least 2.985 mW against at most 1.212 mW for a
256x64 SRAM, and at least 5.842 mW against at most 1.278 mW for a register
file (``make power-table``, which fails otherwise). In run 017's slice
sign-off, over the whole run, they drew 2.72 to 2.73 mW and 5.32 mW. Every load current is then no
larger on the specification's basis, and the static drop of a resistive grid
with fixed sources cannot rise when a load current falls, so the Liberty
figures that are signed off bound the drop on the specification's basis.

IR maps
-------

``make ir-maps`` draws the static drop at full load of each rail and level
from the node voltages of the last whole sign-off run
(``build/signoff/LEVEL/ir/NET.voltage.csv``). Each pixel is the worst node in
its bin, and white bins hold no instance. The solver gives a macro one node,
so every SRAM of the slice and every slice of the engine is marked as a
square at that node. The colour scale runs from 0 to the level's limit, in
millivolts and in percent of the 0.7 V supply. The engine's maps mark the
bumps of the rail.

.. figure:: pictures/ir_slice_VDD.png

   Slice, ``VDD``: worst 3.07 mV (0.439%) at ``clkbuf_leaf_18_clk``,
   (100.55, 183.87) um on M1, in the top row beside the north SRAMs.

.. figure:: pictures/ir_slice_VSS.png

   Slice, ``VSS``: worst 3.38 mV (0.483%) at
   ``u_back.gen_lane[0].u_code_table.read_data[58]``, (76.06, 143.64) um on
   M1, below the code tables.

.. figure:: pictures/ir_engine_VDD.png

   Engine, ``VDD``: worst 11.36 mV (1.623%) at the supply node of
   ``gen_slice[5]``, (238.90, 100.27) um, which the solver reports on M1.

.. figure:: pictures/ir_engine_VSS.png

   Engine, ``VSS``: worst 11.68 mV (1.669%) at the supply node of
   ``gen_slice[4]``, (81.65, 100.66) um, which the solver reports on M1.

In run 016's maps, the drop inside the spine stayed below 8 mV. The slices draw nearly all of
the engine's current, so their nodes carry the worst drop, and a slice's
node drops more the farther it lies from the nearest bump column of the rail
(on ``VDD``, 7.5 mV at 5.6 um and 11.4 mV at 37.2 um).

Scan
----

Each slice has 30 chains and the engine 13 of its own, 253 chains in all, of
382 to 390 flops. Chain ``i`` of slice ``s`` runs from ``scan_in[30s + i]`` to
``scan_out[30s + i]``, and the engine's own chains follow at 240 to 252. The
reset synchronizers' flops are on no chain. ``scan_chains.csv`` in each
level's hand-off gives every chain's ports, length and polarity, traced in the
final DEF by the same script that ``scripts/scan_shift.sh`` checks against.
ASAP7's scan flop has only an inverted output, so a chain inverts where it
passes an odd number of them.

A tester shifts with ``test_mode`` and ``scan_en`` high and both resets high,
driving ``clk`` and ``axil_clk`` with one clock of 10 ns, the period at which
the shift mode is signed off. ``scan_en`` opens every clock gate, and ``test_mode``
makes the reset pins drive the resets directly, bypassing the synchronizers.
A chain's first bit appears at its ``scan_out`` after as many clock cycles as
the chain has flops. Capture is a pulse with ``scan_en`` low, whose paths are
the functional ones, timed in the functional mode.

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
``make pins-doc``               the pin tables in ``doc/pins`` from the final DEFs
``make handoff``                the hand-off views of both levels in
                                ``build/handoff``, after both sign-off runs
``make signoff``                both levels to GDS, the sign-off command on each,
                                the project's own checks and the hand-off
==============================  ===================================================

``make handoff`` writes the following files for each level (``LEVEL`` is
``slice`` or ``engine``). Release 1.1's hand-off also gave the ECO engine the
same files for ``engine`` in ``engine_eco/`` (commit ``f9d92f6``).

======================================  =================================================================
File                                    Content
======================================  =================================================================
``LEVEL/enc_LEVEL.gds``                 final GDS, at the engine with the eight slices merged
``LEVEL/enc_LEVEL.lef``                 abstract
``LEVEL/enc_LEVEL_CORNER.lib``          timing model at ``slow``, ``typical`` and ``fast``
``LEVEL/enc_LEVEL.v``                   final netlist
``LEVEL/enc_LEVEL_CORNER.spef``         parasitics as the sign-off extracted them at SS, TT and FF
``LEVEL/enc_LEVEL_MODE_CORNER.sdc``     constraints of ``func`` and ``shift`` at SS, TT and FF, as the
                                        sign-off timed them
``LEVEL/enc_LEVEL_pins.csv``            pin order, as in ``doc/pins``
``LEVEL/enc_LEVEL_scan_chains.csv``     ports, length and polarity of every scan chain
``LEVEL/enc_LEVEL_spares.csv``          spare cells, with the chain and place of each spare flop
``LEVEL/enc_LEVEL.fingerprint``         base-layer fingerprint, as in ``doc/base``
``engine/enc_engine_revision.csv``      tie cells of the metal revision in the ID register
``power/``                              power table and full-load IR maps
``manifest.csv``                        size, SHA-256, run and commit of every file
======================================  =================================================================

The abstract and timing models are written one corner per session from the
routed database, from its constraints without the driving cells, so that the
input arcs do not count an outside buffer. Before the manifest is written,
the views are checked together: the engine netlist is linked in OpenROAD
against the ASAP7 cell views and the slice's LEF and slow Liberty, with no
instance left without a master or a timing model, exactly eight ``enc_slice``
blocks, the same pins in the slice's LEF and Liberty, and no slice pin in the
netlist that the LEF lacks. The engine GDS must hold eight instances of
``enc_slice``, each the full layout of ``slice/enc_slice.gds`` and not an
abstract.

Spare cells and metal revision
------------------------------

From release 2.1 both levels hold islands of spare cells, placed after global
placement, so that a later change can be made in metal alone. An island
``NN`` has cells named ``spare_NN_KIND`` of the kinds ``nand2``, ``nor2``,
``inv_0``, ``inv_1``, ``buf``, ``aoi21``, ``oai21``, ``xor2``, ``flop`` and
``reset_flop``, with its own ties ``spare_NN_tielo`` and ``spare_NN_tiehi`` on
the nets ``spare_NN_low`` and ``spare_NN_high``. The spare flops are scan flops
on the scan chains.

``enc_LEVEL_spares.csv`` lists every spare cell of its level, written from the
routed DEF.

===============  ================================================================
Column           Content
===============  ================================================================
``name``         instance name
``island``       the island's number ``NN``
``kind``         the kind in the name
``master``       cell master
``x_um``         placement point, x, in um
``y_um``         placement point, y, in um
``orientation``  placement orientation
``chain``        for a spare flop, its scan chain (the index of ``scan_in``)
``position``     for a spare flop, its place on that chain, 1 for the flop
                 nearest ``scan_in``, counting the flops of every slice that the
                 chain passes before it
===============  ================================================================

The low byte of the engine's ID register is a metal revision. Each of its
eight bits is set by two tie cells beside each other under
``u_regs.u_revision``, a ``TIEHIx1`` named with ``u_high`` and a ``TIELOx1``
named with ``u_low``. One of the pair, the live tie, drives the bit's net into
the read multiplexer, and the other has no load. A metal revision changes a
bit by moving the net to the opposite tie. ``enc_engine_revision.csv`` gives
one row for each bit, and its first line gives the whole byte.

==============================  ===========================================================
Column                          Content
==============================  ===========================================================
``bit``                         bit of the ID register, 0 to 7
``value``                       the value that the live tie gives the bit
``live``                        the tie that drives the bit's net
``live_master``                 its master
``live_x_um``, ``live_y_um``    its placement point in um
``live_orientation``            its orientation
``opposite``                    the unloaded tie of the other value
``opposite_master`` and on      its master, placement point and orientation, as above
``net``                         the bit's net
``load``                        the pins that the net drives (``INSTANCE/PIN``)
``load_master``                 their masters
==============================  ===========================================================

``enc_LEVEL.fingerprint`` gives the base layers of the level: the master,
placement point and orientation of every instance, fill, taps and decaps
included, the die and the rows, as SHA-256 digests in all and for each 20 um
tile (``scripts/README.rst``, Base-layer fingerprints). A metal-only change
keeps the file as it is. The hand-off copies the committed file after
comparing both final DEFs with it.

The maps are written only when the layout has spare cells and exactly eight
revision bits with one live and one unloaded tie each. Release 2.0's layouts
have neither, so ``make handoff`` fails on them. Release 2.0's hand-off of run
025 was made before these files were added.

Constraints for integration
---------------------------

The constraints in ``constraints/`` are written for the sign-off command. They
source its helper for the port budgets and branch on ``SIGNOFF_MODE``, which
no outside timer has. The hand-off SDC of each level, mode and corner holds
the same constraints as plain SDC lines, in the order and with the comments of
the project's file, and only the branch that the sign-off takes. Bus ports are
written as ``NAME[*]``. Times are in ps and capacitances in fF, as in the
ASAP7 libraries, and the file states them with ``set_units``. It ends with
propagated clocks and on-chip variation, which the sign-off sets beside the
constraints. The timer must also time recovery, removal and clock gating
checks, as the sign-off does.

Port budgets count from the mean clock arrival at the level's registers. The
sign-off takes, at each corner, the register nearest that mean, so each corner
counts from a register of its own. A timer keeps one reference pin for each
port and clock edge, so every corner has a file of its own
(``enc_LEVEL_MODE_SS.sdc``, ``_TT.sdc`` and ``_FF.sdc``), which is read with the
Liberty files and parasitics of that corner (``slow``, ``typical`` and
``fast``). The three files of a mode differ only in the reference pins, which
are those that the sign-off took at that corner. A comment at the top of each
file names its corner, and one above the budgets names the register and its
clock latency. Read alone in OpenSTA with the final netlist and the sign-off's
Liberty files and parasitics of its corner, each SDC gives the sign-off's
worst setup and hold slack as follows (``scripts/handoff_sdc_check.sh`` in
``make handoff``, run 017, against that run's whole sign-off at each level).

======  =====  ======  =====  ===========  ========  =============
Level   Mode   Corner  Check  Sign-off ps  SDC ps    Difference ps
======  =====  ======  =====  ===========  ========  =============
slice   func   SS      setup       23.071    23.071          0.000
slice   func   SS      hold        25.518    25.518          0.000
slice   func   TT      setup      149.573   149.573          0.000
slice   func   TT      hold        15.542    15.542          0.000
slice   func   FF      setup      197.901   197.901          0.000
slice   func   FF      hold         7.658     7.658          0.000
slice   shift  SS      setup     5567.089  5567.089          0.000
slice   shift  SS      hold        25.518    25.518          0.000
slice   shift  TT      setup     5678.074  5678.074          0.000
slice   shift  TT      hold        15.542    15.542          0.000
slice   shift  FF      setup     5726.402  5726.402          0.000
slice   shift  FF      hold         7.658     7.658          0.000
engine  func   SS      setup       48.241    48.241          0.000
engine  func   SS      hold        42.853    42.853          0.000
engine  func   TT      setup      166.473   166.473          0.000
engine  func   TT      hold        33.230    33.230          0.000
engine  func   FF      setup      234.333   234.333          0.000
engine  func   FF      hold        22.640    22.640          0.000
engine  shift  SS      setup     5048.266  5048.266          0.000
engine  shift  SS      hold        42.853    42.853          0.000
engine  shift  TT      setup     5322.773  5322.773          0.000
engine  shift  TT      hold        33.230    33.230          0.000
engine  shift  FF      setup     5474.440  5474.440          0.000
engine  shift  FF      hold        22.640    22.640          0.000
======  =====  ======  =====  ===========  ========  =============

Every difference is below 0.001 ps.
The check compares SS and FF always, and TT wherever the sign-off's report
gives it. Read at the other corner, on a layout of run 015, the engine's SS
and FF shift files missed the sign-off's figures by up to 2.83 ps.

The three SPEF files of a level are equal, because ASAP7 has one set of
extraction rules.

Manifest
--------

``manifest.csv`` lists every file of the hand-off with its size in bytes, its
SHA-256 and the run that made it: the final layout of its level, the sign-off
run of its level, or the power files. In release 1.1 its header also said which
folders held release 1.0 and which the ECO engine. Its header gives the commit,
with the count of tracked files that differed from it in the working tree, the
date of each final database and sign-off run, the sign-off's verdict, the run
name where one is given (``make handoff HANDOFF_RUN=NNN``), and whether the
three checks passed: the views together, the hand-off SDC, and the final DEFs
against the base-layer fingerprints. ``make handoff`` writes no manifest and fails when
a view, the power table or an IR map is missing.

Release 1.1
-----------

Release 1.1 adds the read-only counter ``KEEP_ERRORS`` at 0x044 (see
:doc:`interface`, Malformed beats) by a functional ECO on the routed engine of
release 1.0. The slices, the outline, every pin and the pin order are those of
release 1.0, and no release cell moved, was removed or was resized. The ECO
added 345 cells in the spine beside the register block: 278 cells of added
logic, 45 tap buffers beside the registers that it reads, one clock buffer and
21 hold buffers. The read data and response registers take the patched values
on their D pins, and the 33 new scan flops joined the engine's own chains,
which then held 391 to 392 flops. 662 nets were rerouted.

Integration saw the ECO engine as the release engine with one more register.
Its views were in ``engine_eco/`` of release 1.1's hand-off (commit
``f9d92f6``), named as the release engine's, and the manifest gave the release
of each folder. The LEF was the same file as release 1.0's. Worst slack at SS
moved from +48.2 to +47.8 ps, and hold at FF from +22.6 to +17.1 ps (runs 018
and 019; the figures of the release run are in ``runs/``).

Release 2.0 has ``KEEP_ERRORS`` in its RTL and lays the engine out again from
synthesis, so its hand-off holds one engine, in ``engine/``.

Known weaknesses
----------------

* The SRAM macros have typical timing views only. Their timing at SS and FF
  is the typical view scaled by the sign-off's derate, delays and setup and
  hold checks alike, so every slack that
  ends at an SRAM pin is an estimate, as are all SRAM power and the IR drop
  that rests on it.
* Mutants that the engine bench does not catch are written down in
  :doc:`verification`. In run 031 they are engine 4, 5, 94 and 103 and slice
  19 and 97, which are equivalent; engine 93 and 109 and slice 30, which
  change timing alone within every bound of the specification; and slice 16
  and 29, which ``make sram-edges`` catches.
* A request that the master presents at the ``axil_clk`` edge at which the
  port's own reset is applied completes its handshake there, and has no
  effect and no response. Only a master that keeps its valids high while
  ``axil_rst_n`` is low, or one that holds the pin low for fewer than the
  three cycles that :doc:`interface` requires, can present one. This follows
  from the port's RTL and has no test of its own.
* DRC runs on windows drawn from the die (564 of 2,816 at the engine), and
  LVS traces metal and vias to the cells' pins, since the kit has no device
  deck.
