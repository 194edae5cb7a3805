Make signoff of main with the AXI4-Lite output hold repair
==========================================================

``make signoff THREADS=14`` ran from a clean clone of ``caafa92`` with an
empty build folder and the locked limits beside it, from 17:12 to 18:52 UTC
(6,002 s). ``signoff lock`` passed first. Both levels signed off, and all 26
own steps passed:

=======  ================================  =====================  ========
Level    Verdict                           ``power_mw`` (goal)    Time
=======  ================================  =====================  ========
slice    SIGNOFF PASS, 29 passed           25.73 mW (29.3 mW)     1,032 s
engine   SIGNOFF PASS, 30 passed           215.42 mW (243.0 mW)   2,317 s
=======  ================================  =====================  ========

Each time includes the level's layout from synthesis. The layouts are those
of runs 029 (slice) and 030 (engine): the hand-off step found both base-layer
fingerprints equal to ``doc/base``, and ``runs/signoff.csv`` came out
unchanged.

==============================  ========================  ========================
Figure                          Run 029                   Run 031
==============================  ========================  ========================
Own steps                       24 of 26                  26 of 26
``power_mw``, slice / engine    25.73 / 215.42 mW         25.73 / 215.42 mW
IR drop, slice VDD / VSS        0.299% / 0.295%           0.299% / 0.295%
IR drop, engine VDD / VSS       0.924% / 0.943%           0.924% / 0.943%
Standard cells, slice / engine  8.654 / 79.02 mW          8.654 / 79.02 mW
Idle / two slices               3.69% / 27.64%            3.69% / 27.64%
Setup, slice / engine (SS)      +24.0 / +59.8 ps          +24.0 / +59.8 ps
Hold, slice / engine (FF)       +5.9 / +18.8 ps           +5.9 / +21.2 ps
Flat timing, func (SS / FF)     +20.23 / +5.87 ps         +20.23 / +5.87 ps 
Flat timing, shift hold (FF)    -2.77 ps                  +5.87 ps
Clock balance, SS / FF          -5.5 / -5.2 ps            -5.5 / -5.2 ps
Stream slew, worst              269.5 ps                  269.5 ps
SRAM gate request, worst        +63.6 ps                  +63.6 ps
Clock gating, slice / engine    99.97% / 94.63%           99.97% / 94.63%
SLVT, slice / engine            4.19% / 2.94%             4.19% / 2.92%
Chains, slice / engine          30 x 384-385, 13 x 396-7  30 x 384-385, 13 x 396-7
Mutants, slice / engine         26 / 28 of 30             26 / 28 of 30
Cells (synthesis)               42,822 / 12,605           42,822 / 12,605
==============================  ========================  ========================

The engine's 109 hold buffers on the AXI4-Lite outputs (``489338e``) moved
its standard-cell power by 0.001 mW in the power breakdown (79.018 to
79.019 mW, limit 80.4 mW). The power breakdown passed with the spare flops'
open outputs counted without toggles (``46752dc``). The mutant survivors are
those of run 029: slice 16, 19, 29 and 30 (control 97), engine 4 and 5
(control 93, 94, 103 and 109).

Not checked here: the ``--release`` runs and the trial metal-only change of
run 028, whose base layers this layout replaced.
