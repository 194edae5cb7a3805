Make signoff with the AXI4-Lite mend, full-load power and derated SRAM checks
==============================================================================

``make signoff THREADS=14`` ran from a clean clone of ``7b3876b`` with an
empty build folder and the locked limits beside it, from 12:49 to 14:21 UTC
(5,519 s). ``signoff lock`` passed first. Both levels signed off, and 24 of
the 26 own steps passed:

=======  ================================  =====================  ========
Level    Verdict                           ``power_mw`` (goal)    Time
=======  ================================  =====================  ========
slice    SIGNOFF PASS, 29 passed           25.73 mW (29.3 mW)     1,392 s
engine   SIGNOFF PASS, 30 passed           215.42 mW (243.0 mW)   2,181 s
=======  ================================  =====================  ========

Each time includes the level's layout from synthesis. The two failed steps:

* ``flat-timing``: shift mode, fast corner, hold -2.77 ps at
  ``s_axil_arready`` from ``u_axil_port.read_ready_q`` (2 endpoints, -2.79 ps
  in all). The sign-off gave +18.84 ps for the engine's endpoints in the same
  mode and corner. For an output's hold check the flat timer takes the late
  clock arrival at the budget's reference pin, and the AXI4-Lite outputs read
  up to 49.6 ps worse there than in the sign-off (``s_axil_rdata[10]``).
  Release 2.0 had +5.35 ps on the same check (run 026). ``489338e`` repairs
  these outputs with 80 ps more hold (run 030).
* ``power-breakdown``: ``spare_01_reset_flop/QN takes its activity from
  'propagated', not from the simulation``. The engine's five spare reset
  flops leave QN on no net, which the simulation cannot record. ``46752dc``
  counts such an output without toggles and fails on any register that is
  not a spare; on this run's simulations it then passed 26 checks.

Changes against run 026 (release 2.0)
-------------------------------------

The layouts carry release 2.1's spare islands and revision ties (run 027), the
AXI4-Lite mend of ``64b23b9``, the SRAM check derate of ``99a2499`` and the
flow's free ``test_mode`` of ``a567527``. Sign-off power and IR drop are taken
over cycles 9,600 to 16,000 of the workload run (``20fc343``), the window of
the power table, where run 026 averaged the whole run.

==============================  ========================  ========================
Figure                          Run 026                   Run 029
==============================  ========================  ========================
``power_mw``, slice / engine    20.44 / 171.51 mW         25.73 / 215.42 mW
IR drop, slice VDD / VSS        0.232% / 0.227%           0.299% / 0.295%
IR drop, engine VDD / VSS       0.736% / 0.749%           0.924% / 0.943%
Standard cells, slice / engine  8.33 / 76.28 mW           8.654 / 79.02 mW
Idle / two slices               3.74% / 27.67%            3.69% / 27.64%
Setup, slice / engine (SS)      +18.9 / +48.8 ps          +24.0 / +59.8 ps
Hold, slice / engine (FF)       +1.1 / +5.1 ps            +5.9 / +18.8 ps
Flat timing, func               +18.53 / +5.71 ps         +20.23 / +5.87 ps
Clock gating, slice / engine    99.97% / 94.65%           99.97% / 94.63%
SLVT, slice / engine            5.02% / 2.56%             4.19% / 2.94%
Chains, slice / engine          30 x 382-383, 13 x 391-2  30 x 384-385, 13 x 396-7
Mutants, slice / engine         26 / 28 of 30             26 / 28 of 30
Cells (synthesis)               42,563 / 12,555           42,822 / 12,605
==============================  ========================  ========================

Power at the engine rose with the window: the power table's full-load engine
total on the Liberty basis is 217.14 mW, and the sign-off's 215.42 mW. The
standard cells rose by 2.74 mW at the engine and 0.32 mW a slice, and now
include the spare islands and revision ties of the 2.1 base. The drop rose in
proportion to the power and stays within 0.6% and 1.8%.

The reset pins' hold through the synchronizer bypass, which the flow now
repairs, is +211.6 ps at the slow corner and +96.2 ps at the fast one in the
engine's final stage report (``u_axil_port.aw_seen_q``).

Not checked here: the ``--release`` runs and the trial metal-only change of
run 028, whose base layers this layout replaced.
