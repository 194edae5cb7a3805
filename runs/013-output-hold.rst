Hold margin on the AXI4-Lite outputs (stopped make signoff)
==========================================================

Run 011's flat timing missed shift-mode hold at ``s_axil_rvalid`` by 2.46 ps
at the fast corner (``runs/011-make-signoff.rst``). The flow repairs hold in
the functional mode only. There the AXI4-Lite outputs count from an
``axil_clk`` register; in shift mode the same outputs count from the core
register ``u_dispatch.entry_odd_q[124]``, whose clock arrives later at the
fast corner. The ``axil_clk`` delay chain is sized to the core tree's mean
arrival at the slow corner, and a chain of cells speeds up more from SS to FF
than the core tree, whose wires don't.

Commit ``07f21d3`` lets the routed repair (``tools/routed_repair.tcl``) ask
named outputs for extra hold while it repairs on extracted wires, as a
negative minimum output delay from the same mean-arrival reference, and puts
the constraints' budget back afterwards, so the written SDC is unchanged.
Commit ``7bc0269`` named the 41 AXI4-Lite output bits with 60 ps.

Run 013: make signoff at ``7bc0269``, stopped
---------------------------------------------

``make signoff THREADS=14`` was started in a fresh clone of ``7bc0269`` with an
empty build folder at 14:21 UTC.

* The slice's whole sign-off run ended in ``SIGNOFF PASS`` (27 passed) after
  24 minutes, as in run 011.
* The engine's layout took about 10 minutes. Its route log showed the 60 ps
  to be too little. The outputs' functional reference had a late clock arrival
  of 267.4 ps at the fast corner, 72.3 ps before the shift-mode reference's
  339.7 ps. The repair put 7 hold buffers on other outputs and none on
  ``s_axil_rvalid``, whose slack with the extra 60 ps was already +10.6 ps::

      s_axil_rvalid (output)                335.4  346.0   10.6 (MET)

* The engine's sign-off had passed 26 checks (mutants 26 of 30 with the
  ``merge`` run among them; DRC, levels and goals still running) when flat
  timing was run beside it in shift mode at the fast corner, on that run's
  extraction. It gave the same -2.46 ps at ``s_axil_rvalid``, since that
  path had not changed. The make run was then stopped, and its records were
  not kept in ``runs/signoff.csv``.

With 100 ps
-----------

In the same build folder, with ``ROUTED_OUTPUT_HOLD_EXTRA = 100`` and the
routed database removed, ``make layout-engine-final`` took 3 minutes. The
repair then found 11 outputs short, inserted 8 hold buffers and resized 3
cells, and the router reported 0 violations after its third pass. The
earliest AXI4-Lite output arrived at 387.4 ps at the fast corner
(``s_axil_rresp[1]``), 39.7 ps after the shift-mode reference's late
arrival and uncertainty. ``scripts/flat_timing.sh`` on the router's own
parasitics for the engine and the sign-off's for the slice then passed all
four sessions:

======  ======  ==========  ========  ========
Mode    Corner  Setup ps    TNS ps    Hold ps
======  ======  ==========  ========  ========
shift   fast    5,443.35    0.00      9.80
shift   slow    4,900.26    0.00      12.38
func    fast    246.15      0.00      9.80
func    slow    22.63       0.00      12.46
======  ======  ==========  ========  ========

In shift mode at the fast corner the worst hold of the engine's own
endpoints is now +17.76 ps (at ``s_lit_tkeep[17]``); the 9.80 ps lies inside a
slice, where the slice alone gives 9.78 ps. Commit ``0277848`` made
the 100 ps the setting; run 014 is the make signoff that followed.
