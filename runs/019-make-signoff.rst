make signoff of release 1.1
===========================

``make signoff THREADS=14`` ran from a clean clone of ``f9d92f6`` with an
empty build folder, from 06:07 to 08:49 UTC (9,684 s), and ended **33 passed,
0 failed**. It rebuilt release 1.0 from its unchanged RTL, constraints and
flow scripts and signed off both levels, ran the ECO stage on the rebuilt
release database, signed off the ECO engine, and ran every project check on
both engines. ``signoff run signoff/engine_eco.toml --release -j 10`` then
ran in the same clone. The clone stood in another folder than the repository,
so the release levels' runs found no locked limits to compare and gave the
lock check as not applicable; a copy of the locked limits, identical to them,
was placed beside the clone before the ECO's runs, whose lock check passed,
and ``signoff lock`` passed in the repository.

Sign-off runs
-------------

==========  =====================================  ===========  =============================
Level       Verdict                                Time         Notes
==========  =====================================  ===========  =============================
slice       SIGNOFF PASS, 28 passed                1,189 s      with its layout
engine      SIGNOFF PASS, 29 passed                2,407 s      with its layout
engine_eco  SIGNOFF PASS, 31 passed                1,963 s      with the ECO stage; frozen
                                                                and goals pass, DRC 1,900 s
engine_eco  SIGNOFF PASS, 32 passed                2,568 s      ``--release``, record 18 of
==========  =====================================  ===========  =============================

The release levels gave run 017's figures again: slice setup +23.1 ps and hold
+7.7 ps, engine setup +48.2 ps and hold +22.6 ps, 373.96 mW, IR drop 1.669%,
and the same worst paths. The slice now catches 28 of 30 mutants (control 19
of 20), because the ``merge`` set's new block catches slice mutant 9 (R4-1).

Release 1.0 against release 1.1
-------------------------------

==================================  ======================  ======================
Figure                              Release 1.0 engine      ECO engine
==================================  ======================  ======================
setup, func SS / TT / FF            +48.2 / +166.5 /        +47.8 / +166.7 /
                                    +234.3 ps               +234.4 ps
hold, func SS / TT / FF             +42.9 / +33.2 /         +42.8 / +27.7 /
                                    +22.6 ps                +17.1 ps
setup, shift SS / TT / FF           +5,048.3 / +5,322.8 /   +5,014.7 / +5,303.2 /
                                    +5,474.4 ps             +5,459.6 ps
flat timing, func slow setup/hold   +22.63 / +25.53 ps      +22.63 / +25.53 ps
flat timing, func fast setup/hold   +234.38 / +9.80 ps      +234.96 / +9.80 ps
flat timing, shift slow setup/hold  +4,874.07 / +25.53 ps   +4,873.86 / +25.53 ps
flat timing, shift fast setup/hold  +5,415.48 / +9.80 ps    +5,415.57 / +9.80 ps
axil_clk minus core_clk, SS/TT/FF   -11.6 / -9.2 / -6.8 ps  -12.0 / -9.4 / -7.0 ps
stream nets within 288 ps           582 of 582, 241.1 ps    582 of 582, 241.1 ps
power (sign-off, TT)                373.96 mW               373.97 mW
cell power, full / two / idle       89.376 / 24.369 /       89.391 / 24.374 /
                                    2.937 mW                2.940 mW
IR drop, VSS                        1.669%                  1.669%
cell area                           3,677.1 um2             3,715.0 um2
wire                                647,613 um              652,503 um
engine scan chains                  13 of 389 to 390        13 of 391 to 392
scan shift through every chain      285 passed (2 levels)   254 passed (engine)
clock-gated flops                   94.61%                  94.65%
coverage, lines / branches          99.83% / 99.63%         99.83% / 99.63%
mutants, all / control              28 of 30 / 16 of 20     28 of 30 / 16 of 20
bench runs                          11                      12 (``keep_errors``)
==================================  ======================  ======================

The ECO's frozen check against the release database passed for ports, pins,
pin order, outline and placement, with 345 cells added, none moved, removed
or resized, and 662 nets rerouted, against goals of at most 400, 0, 0, 0 and
1,500 set before its first layout. No release cell is replaced, so the check
has no exception. Equivalence with the resynthesized patched RTL, the RTL
check, gate-level simulation of all twelve runs, crossings, DRC on 564
windows and LVS passed. The wrap bench passed, as did the touched paths
(``make eco-paths``, 28 passed):

===================================  =================  =============  ================  ============
Paths                                Setup SS, release  Setup SS, ECO  Hold FF, release  Hold FF, ECO
===================================  =================  =============  ================  ============
read data registers                  132.7              46.2           24.2              29.0
response registers                   349.2              257.7          36.4              36.1
beat keep registers                  502.1              495.6          102.1             104.4
beat valid and last registers        325.6              300.4          26.5              28.5
count clear register                 303.4              285.7          32.9              34.6
request address and write registers  1393.9             1373.7         26.9              29.4
new counter registers                -                  91.5           -                 17.1
===================================  =================  =============  ================  ============

These are timed with the project's functional SDC on each sign-off's
extraction. In the sign-off's own timing, the read data path from
``u_axil_port.address_q[6]`` to ``u_regs.data_q[24]`` is the ECO engine's
fourth worst setup path at SS, +62.6 ps, behind three literal-stream inputs
(``runs/019-eco-worst-paths.rst``). Hold at FF fell from +22.6 to +17.1 ps on
the new registers' scan links, which the ECO's repair holds above 10 ps on
its own extraction.

Not run or open
---------------

* No mutant of the sign-off's draw fell in the added logic; the bench's
  ``keep_errors`` run and the wrap bench are its tests.
* DRC ran on 564 of 2,816 windows of each engine.
* The SRAM timing views are typical only, so slack at SRAM pins, SRAM power
  and the IR figures that rest on them are estimates.
