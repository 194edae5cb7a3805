Clock balance at every corner, and the stream crossing
======================================================

Two findings from reading run 014 were worked in the engine's layout alone;
the slice is unchanged. Each trial was the whole engine flow from the
floorplan (about six minutes), judged by the new own checks and by
``signoff run --only slack,electrical`` on the result. The figures before
come from the rebuild of run 014's inputs at commit ``f97ac10``, which gave
run 014's engine again.

axil_clk against core_clk (R3-1)
--------------------------------

The ``axil_clk`` chain was twenty light BUFx2 stages, sized at the slow
corner only. A lightly loaded BUFx2 slows down by 2.02 times from FF to SS
(24.8 against 12.3 ps), while the core tree, much of which is wire behind
BUFx12f and BUFx24 buffers, slows down by 1.79 times, so the chain that met
the core tree at SS arrived early at FF. The chain now takes core-trunk stages
(BUFx12f driving a 35 um hop, 52.0 and 30.7 ps) and light stages, choosing
each next stage on the SS and FF estimates together, with a look-ahead over
the trunk stages still to come. The 100 ps of extra output hold that the
routed repair gave the AXI4-Lite outputs is dropped.

Mean arrival at the engine's registers, ``axil_clk`` minus ``core_clk``, and
the worst slack from ``axil_clk`` to ``core_clk`` registers (``make
clock-balance``):

==========================  =============  =============  =============
Layout                      SS             TT             FF
==========================  =============  =============  =============
run 014 inputs (a)          -6.9 ps        -21.6 ps       -30.4 ps
first mixed chain (a)       -20.0 ps       -15.3 ps       -11.8 ps
aimed 11 ps late (a)        +20.1 ps       +15.3 ps       +12.0 ps
final chain (a)             +7.8 ps        +5.7 ps        +4.1 ps
final layout (b)            -12.2 ps       -12.9 ps       -12.8 ps
==========================  =============  =============  =============

(a) on the layout tool's extraction; (b) on the sign-off's, with the stream
changes below. Setup from ``axil_clk`` to ``core_clk`` registers at SS went
from 26.2 ps to 120.7 ps, and the difference no longer changes with the
corner. Flat timing across the hierarchy (``scripts/flat_timing.sh`` on the
final layout, sign-off extraction) passed 4 of 4 without the extra output
hold: ``s_axil_rvalid`` reads +20.13 ps of hold in shift mode at the fast
corner, where run 011 read -2.46 ps. The first trial without look-ahead took no trunk stage at all, since
one trunk stage alone never brought the two corners closer. A trial that aimed
the chain 11 ps late in the tree's estimate, to make up for the first mixed
chain's offset after routing, overshot, so the estimate's error is not a
fixed offset, and the aim was dropped.

Stream ports (R3-2)
-------------------

Run 014's worst stream slew was 314.1 ps at a cell pin, and the engine's own
report on the router's extraction gave up to 388.2 ps at an output port
(``m_enc_tdata[174]``: 355 um, 130 um of it on M6). Three causes were found.

1. Global placement put the output port buffers where the logic pulled them,
   up to 130 um aside of their pins, so outputs ran along the spine on M6
   before crossing the slice row.
2. The double-width rule was never drawn. The router's log says so::

       [WARNING DRT-9973] Wires of wide rules on M5 M6 M7 keep the least width and are written as taper ...

   The kit takes only tabled widths on M5 to M7 (M7: 0.032, 0.16, 0.288 um),
   and every stream wire of run 014 was written as taper. The rule only took
   global-routing capacity on M7 over the slices, where at a 0.384 um pin
   pitch 206 nets gave it up. Global-routing trials on run 014's tree:

   ==============================================  ===================  ==============
   Trial                                           Nets giving up rule  Final overflow
   ==============================================  ===================  ==============
   rule 0.064/0.064 on M5 to M7 (run 014)          206                  2
   M7 spacing 0.032, or 0.048 wide and spaced      206                  2
   no reserve on M7                                42                   (not read)
   pins 0.48 um apart                              0                    1,340
   pins 0.576 um apart                             0                    9
   ==============================================  ===================  ==============

3. On the sign-off's extraction a wire on the track next to an M7 strap, or
   between two stream wires on adjacent tracks, took up to 45 fF of coupling:
   ``s_lit_tdata[43]`` had 52.1 fF and 2.6 kOhm and reached 367 ps at its
   buffer, where its neighbours had 37 fF, and one clear of both 24.5 fF.
   The layout tool's own extraction had given it 242 ps, so the stream and
   balance checks now read the sign-off's SPEF.

The rule is gone. Each stream port's cell stands in the spine's lowest three
rows straight above its pin, outputs on BUFx12f. The pins stand three to a
gap between M7 straps, spread evenly 0.2 um clear of them; signal wires there
keep 0.2 um from the straps; M5 and M6 are closed over the slice row in the
crossing and M7 keeps all its tracks in global routing. The router still
packed a gap's wires on adjacent tracks, so one-track fences over the slice
row separate the input wires, which the outside BUFx4 drives. Fences on the
outputs too sent some of them round through the spine (up to 346 um, 467 ps),
so the outputs are left unfenced behind stronger drivers.

=====================================  ============  ============  =============
Trial (sign-off extraction)            Cell pins     Over 320 ps   Ports over
                                       worst, SS     at cell pins  288 ps
=====================================  ============  ============  =============
run 014                                314.1 ps      0             (not read)
cells above pins, no rule              366.9 ps      1             3
and 0.2 um beside the straps           368.9 ps      3             19
one M7 track in three open (a)         not read      not read      not read
pins three to a gap, strap gap         370.8 ps      10            12
and every wire fenced                  368.7 ps      1             16
and only M7 open, no M7 reserve        under 320     0             15
inputs fenced, BUFx12f outputs         304.8 ps      0             4
=====================================  ============  ============  =============

(a) The router left 845 violations and extraction refused the layout.

The sign-off's slew check judges cell pins; the fenced outputs' long detours
ended at ports, which only ``stream-nets`` judges.

What is open
------------

Four stream nets stay over 288 ps at SS in the final layout:
``m_enc_tdata[184]`` and ``[119]`` (351.2 and 343.6 ps at the port, straight
M7 crossings with neighbours on adjacent tracks) and ``s_lit_tdata[89]`` and
``[105]`` (304.9 and 294.1 ps, with 36 and 17 um of M6 at the crossing's
ends). ``stream-nets`` is listed in ``signoff/pending`` with them.

After run 016, one more trial was made on commit ``9030f29`` with two changes:
``STREAM_PINS_PER_GAP = 2`` in ``flow/engine/config.mk``, and fences between
the output wires too (the pin pattern in ``engine_channels.tcl`` taking
``m_enc_`` as well as ``s_lit_``). The wider lanes left global routing room
for every fenced wire. On the sign-off's extraction all 582 stream nets came
within 288 ps (worst 241.1 ps, ``s_lit_tdata[200]``), the worst cell-pin slew
was 263.1 ps, ``--only slack,electrical`` gave setup +48.2 ps and hold
+22.6 ps, and ``make clock-balance`` -11.6, -9.2 and -6.8 ps. The streams then
span 57.7 to 580.5 um of the 635 um south edge, in the same order. The trial
had no whole sign-off run, and the flow still holds three pins to a gap.
