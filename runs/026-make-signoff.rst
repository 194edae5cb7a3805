Make signoff of release 2.0, from a clean checkout
==================================================

``make signoff THREADS=14`` ran from a clean clone of ``cf5d3a2`` with an
empty build folder and the locked limits beside it, from 21:44 to 01:10 UTC
(12,355 s), and ended **23 passed, 0 failed**. ``signoff lock`` passed first.
Both sign-off runs passed:

=======  ================================  =====================  ========
Level    Verdict                           ``power_mw`` (goal)    Time
=======  ================================  =====================  ========
slice    SIGNOFF PASS, 29 passed           20.44 mW (29.3 mW)     2,540 s
engine   SIGNOFF PASS, 30 passed           171.51 mW (243.0 mW)   4,311 s
=======  ================================  =====================  ========

Each time includes the level's layout from synthesis. The run took 1.7 times
as long as run 025 because other layouts and partial sign-off runs of release
2.1 shared the machine. The lock check, DRC, LVS and the goals passed at
both levels. Every own check passed, the two that failed in run 025 among
them: ``scan-shift`` (285 passed, 0 failed) and ``handoff`` (views and
timing checks passed), with the scan tracers of ``5162218`` and
``24631f6``.

After the run, in the same clone and each with its own output folder,
``signoff run signoff/slice.toml --release`` gave SIGNOFF PASS with 30 checks
(``--out build/signoff_release/slice``), and ``signoff run
signoff/engine.toml --release`` gave SIGNOFF PASS with 31 checks, the record
included (``--out build/signoff_release/engine``; DRC on 564 windows in
5,790 s)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS engine: 31 passed; not applicable: frozen, antenna, faults

Figures against run 025
-----------------------

None differs. The run wrote ``runs/signoff.csv``, ``doc/power_table.rst``
and ``doc/power_breakdown.rst`` byte for byte as run 025 had, so every
figure of sign-off (slack, power, cell area, cells, wire length, timed
endpoints) and of the power table and breakdown is run 025's. The own
checks gave the same figures too: stream nets 582 of 582, worst 266.8 ps;
clock balance -8.6, -9.0 and -7.8 ps; SRAM idle 454 and edges 2 of 2;
four-state 65; netlist shares 99.97% and 94.65% gated; scan shift 285, slice
30 x 382-383, engine 13 x 391-392.

Hold margins
------------

The thinnest hold slacks of release 2.0 are at port registers, where the
port budget is measured from the clock of the earliest register of the port
and the capturing register's clock comes later:

* Slice, FF, +1.1 ps (func and shift): ``scan_in[11]`` to the SI pin of
  ``u_builder.u_merge.gen_level[2].u_level.carry_weight[4]``, the first flop
  of chain 11. The flop sits behind the package-merge gate of release 2.0
  (``u_builder.u_merge_gate``) and an inferred gate under it, so its clock
  arrives at 193.1 ps against the 163.7 ps from which the input delay is
  counted. Two hold buffers on the scan input close the gap to +1.1 ps.
  Release 1.1 had no merge gate, and its worst slice hold was +7.7 ps.
* Engine, SS, +5.1 ps (shift) and +5.7 ps (func): ``s_lit_tdata[57]`` to
  ``u_dispatch.beat_data_q[57]``. The input delay counts from 499.3 ps, the
  clock of ``u_merge.gen_entry[4].high_q[112]``, while the dispatch's beat
  registers, behind ``clockgate$_463`` two levels deeper in the tree, see the
  clock at 591.9 ps. The path is a port buffer and a BUFx2, 105 ps, against
  92.6 ps of skew and 8 ps of uncertainty. Release 1.1's worst engine hold
  at SS was +42.8 ps; its path was not read again for this record.

No target is set on hold beyond zero, and both pass.

================================  ============  ============
Hold, worst                       Release 1.1   Release 2.0
================================  ============  ============
Slice, FF (func = shift)          +7.7 ps       +1.1 ps
Engine, SS, func / shift          +42.8 ps      +5.7 / +5.1 ps
Engine, FF, func                  +17.1 ps      +9.2 ps
================================  ============  ============
