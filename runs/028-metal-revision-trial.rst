Trial metal-only change: revision bit 1 through a spare buffer
==============================================================

A copy of the routed engine of run 027 took a metal-only change that flips
bit 1 of the ``ID`` register's revision byte, by ``make eco-final eco-synth
ECO=revision THREADS=4`` at ``f7de1e6`` (``eco/revision``). This is a trial
of the metal-only ECO flow, not a release.

The first step compared both rebuilt final DEFs with ``doc/base`` and found
the same base layers::

    base: the same base layers, 119719 instances in 63 tiles, sha256 00ee02a7...
    base: the same base layers, 118804 instances in 100 tiles, sha256 bc6e3ee5...

The layout stage found the bit's pair by the loads of its ties, took the
spare buffer nearest its reader and rewired three nets; the router then
routed the changed nets with every cell held::

    revision bit 1: u_regs.u_revision.g_bit\[1\].u_low to u_regs.u_revision.g_bit\[1\].u_high through spare_11_buf, 6.59 um from the reader
    ECO: 117419 placed cells held, no cell added
    ECO follow_edits: overflow 0.0 edges 0 violations 0 setup 49.66 hold 15.65 tns 0.0

The reader (``_14545_``, an AO32) now takes the high tie of bit 1 through
``spare_11_buf``, and the low tie that drove it stands unloaded beside it.
The bench's expected ``ID`` became ``0x454e4303`` in the patched copy only
(``eco/revision/tb.patch``), as did the RTL's (``rtl.patch``).

Sign-off
--------

``signoff run signoff/engine_revision.toml`` ran in part (``--only``
every check but coverage, mutants, gate-level simulation, size, macros,
power, IR drop, DRC, LVS, levels, faults and the record, ``-j 4``), because the machine's whole sign-off runs
were given to release 2.0. Every check that ran passed, and the goals on
cells passed; the goal on ``power_mw`` failed for want of the power check,
which did not run::

    PASS  frozen       5 of 5 items passed, 117 s
            pass base_layers: 0 changes
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
    PASS  equiv        6 of 6 items passed, 251 s
    PASS  rtl          7 of 7 items passed, 304 s
    PASS  bench        16 of 16 items passed, 380 s
    ERROR goals        6 of 7 items passed, 0 s
            pass bench_cycles_per_block: 397.22 (at most 512)
            pass die_area_um2: 2.7426e+05 (at most 2.7426e+05)
            error power_mw: this run measured no figure power_mw; ...
            pass cells_added: 0 (at most 0)
            pass cells_moved: 0 (at most 0)
            pass cells_removed: 0 (at most 0)
            pass cells_resized: 0 (at most 0)

==============================  =====================  =====================
Figure                          Base (run 027)         Trial
==============================  =====================  =====================
Cells added, moved, removed,                           0, 0, 0, 0
resized
Nets rerouted                                          4
Setup, worst (sign-off)         +33.0 ps               +33.0 ps
Hold, worst (sign-off)          +13.2 ps               +13.2 ps
Router violations                                      0
==============================  =====================  =====================

``equiv`` proved the trial's netlist equal to the patched RTL's synthesis and
``rtl`` to the patched RTL, so the netlist reads ``0x454e4303``. The whole
sign-off run of the trial (with power, IR drop, DRC and LVS) is open.
