Make signoff of main with the report-reset sweep in the AXI4-Lite unit bench
============================================================================

The layouts of both levels were built by ``make layout-slice-abstract
layout-engine-final THREADS=14`` in a clean clone of ``12a47b2`` with an empty
build folder, from 13:44 to 13:49 UTC. The clone was then moved to
``312386c``, which changes ``tb/unit/enc_axil_unit_tb.sv`` and
``doc/verification.rst`` alone, so no layout stage restarted. ``signoff lock``
passed, and ``make signoff THREADS=14`` ran from 15:11 to 16:41 UTC (5,419
s). Both levels signed off, and all 26 own steps passed:

=======  ================================  =====================  ========
Level    Verdict                           ``power_mw`` (goal)    Time
=======  ================================  =====================  ========
slice    SIGNOFF PASS, 29 passed           25.73 mW (29.3 mW)     869 s
engine   SIGNOFF PASS, 30 passed           215.42 mW (243.0 mW)   2,103 s
=======  ================================  =====================  ========

The times are those of the sign-off runs alone, without the layouts. The
hand-off step found both base-layer fingerprints equal to ``doc/base``, and no
committed file changed in the clone.

``make axil-bench`` passed 6,584 of 6,584 checks, among them the new sweep of
the core reset across a build report from each slice. The bench before the
sweep passes 4,389 checks on the same RTL. Every other figure equals run
031's:

==============================  ========================  ========================
Figure                          Run 031                   Run 032
==============================  ========================  ========================
Own steps                       26 of 26                  26 of 26
``power_mw``, slice / engine    25.73 / 215.42 mW         25.73 / 215.42 mW
IR drop, slice VDD / VSS        0.299% / 0.295%           0.299% / 0.295%
IR drop, engine VDD / VSS       0.924% / 0.943%           0.924% / 0.943%
Standard cells, slice / engine  8.654 / 79.02 mW          8.654 / 79.02 mW
Idle / two slices               3.69% / 27.64%            3.69% / 27.64%
Setup, slice / engine (SS)      +24.0 / +59.8 ps          +24.0 / +59.8 ps
Hold, slice / engine (FF)       +5.9 / +21.2 ps           +5.9 / +21.2 ps
Flat timing, func (SS / FF)     +20.23 / +5.87 ps         +20.23 / +5.87 ps
Flat timing, shift hold (FF)    +5.87 ps                  +5.87 ps
Clock balance, SS / FF          -5.5 / -5.2 ps            -5.5 / -5.2 ps
Stream slew, worst              269.5 ps                  269.5 ps
SRAM gate request, worst        +63.6 ps                  +63.6 ps
Clock gating, slice / engine    99.97% / 94.63%           99.97% / 94.63%
SLVT, slice / engine            4.19% / 2.92%             4.19% / 2.92%
Chains, slice / engine          30 x 384-385, 13 x 396-7  30 x 384-385, 13 x 396-7
Mutants, slice / engine         26 / 28 of 30             26 / 28 of 30
Cells (synthesis)               42,822 / 12,605           42,822 / 12,605
==============================  ========================  ========================

The mutant survivors are those of run 031: slice 16, 19, 29 and 30 (control
97), engine 4 and 5 (control 93, 94, 103 and 109). The sweep sits in a unit
bench, which the sign-off's mutant draw does not run.

Not checked here: the ``--release`` runs and the trial metal-only change of
run 028, whose base layers this layout replaced.
