Engine with the AXI4-Lite output hold repair, and every own check
=================================================================

Run 029 left two own checks failing (``runs/029-make-signoff.rst``).
``489338e`` holds the 41 AXI4-Lite output bits 80 ps longer than their budget
in the engine's routed repair, and ``46752dc`` lets the power breakdown count
a spare flop's open output without toggles. Neither touches the slice, whose
inputs are those of run 029.

In run 029's clone, updated to ``dafeeaa``, ``scripts/ci.sh`` ran every step
of ``make signoff`` except ``signoff-slice`` with ``THREADS=14``, from 14:53
UTC, on run 029's slice and its whole sign-off run. The engine was laid out
again from its floorplan (its configuration changed) and signed off:

=======  ================================  =====================  ========
Level    Verdict                           ``power_mw`` (goal)    Time
=======  ================================  =====================  ========
engine   SIGNOFF PASS, 30 passed           215.42 mW (243.0 mW)   2,611 s
=======  ================================  =====================  ========

The routed repair inserted 109 hold buffers and resized 66 cells on the
output paths, with no router violation left. Engine hold at FF went from
+18.8 to +21.2 ps, setup stayed at +59.8 ps, the cell area went from 3,811.4
to 3,818.5 um2, and the IR drop stayed at 0.924% (VDD) and 0.943% (VSS).
Flat timing then passed all four sessions::

    func   slow       20.23         0.00      25.46        0/0  pass
    func   fast      236.42         0.00       5.87        0/0  pass
    shift  slow     4897.83         0.00      25.46        0/0  pass
    shift  fast     5423.59         0.00       5.87        0/0  pass

The worst flat hold of the engine's own endpoints at FF in shift mode is now
+21.21 ps (``u_axil_port.data_q[2]`` to ``u_axil_port.rdata_q[15]``), and
the worst hold overall, +5.87 ps, lies inside a slice.

Every own step up to ``worst-paths`` passed: ``ir-maps``,
``layout-check-slice``, ``layout-check-engine``, ``check-bumps``,
``clock-balance``, ``stream-nets``, ``four-state``, ``sram-idle``,
``sram-edges``, ``keep-errors-wrap``, ``builder-bench``, ``axil-bench``,
``memory-gates``, ``netlist-shares``, ``spare-distance``, ``spare-equiv``,
``scan-shift`` (285 passed), ``flat-timing`` and ``worst-paths``, 19 steps.
The session's stop ended the run during ``power-ratios``, so
``power-ratios``, ``power-table``, ``power-breakdown``, ``pictures-routed``
and ``handoff`` did not run on this engine. The power breakdown's mend was
seen to pass only on run 029's simulations (26 passed), and the README's
power table, breakdown and pictures remain run 029's. Run 029's slice was not
signed off again.
