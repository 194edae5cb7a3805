Fifth make signoff from a clean checkout, and release 1.0
=========================================================

``make signoff THREADS=14`` was run in a fresh clone of commit ``5e47f96``
with an empty build folder, from 23:49 to 01:12 UTC (4,965 s, 1 h 23 min).
The commit differs from run 016's in the stream crossing alone: the stream
pins stand two to a gap between the engine's M7 straps (three before), and
the fences over the slice row part neighbouring output wires as well as
input wires. ``signoff/pending`` is empty. The run ended
``18 passed, 0 failed``. Nothing in the clone changed during the run but the
files that the run writes (``runs/signoff.csv``, ``doc/power_table.rst``,
the IR maps and the routed pictures); the hand-off manifest names the commit
with those four files changed.

The release runs followed in the same clone, one level at a time (see
Release below).

Sign-off
--------

``SIGNOFF PASS`` at both levels: the slice with 29 checks passed (frozen,
antenna, levels, faults and record not applicable), the engine with 30
(frozen, antenna, faults and record not applicable) after 1,949 s::

    PASS  mutants      2 of 2 items passed, 772 s
    PASS  drc          3 of 3 items passed, 1818 s
            note: the deck ran on 564 of the die's 2816 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, faults, record

=================  ==============  ==============  ==============  ==============
Worst slack        Slice setup     Slice hold      Engine setup    Engine hold
=================  ==============  ==============  ==============  ==============
func, SS           +23.1 ps        +25.5 ps        +48.2 ps        +42.9 ps
func, TT           +149.6 ps       +15.5 ps        +166.5 ps       +33.2 ps
func, FF           +197.9 ps       +7.7 ps         +234.3 ps       +22.6 ps
shift, SS          +5,567.1 ps     +25.5 ps        +5,048.3 ps     +42.9 ps
shift, TT          +5,678.1 ps     +15.5 ps        +5,322.8 ps     +33.2 ps
shift, FF          +5,726.4 ps     +7.7 ps         +5,474.4 ps     +22.6 ps
=================  ==============  ==============  ==============  ==============

TNS is 0 in every mode and corner at both levels.

===============================  ==============================  ==============================
Figure                           Run 016                         Run 017
===============================  ==============================  ==============================
Engine setup, func SS            +38.5 ps                        +48.2 ps
Engine hold, func FF             +23.3 ps                        +22.6 ps
Stream nets within 288 ps (SS)   578 of 582                      582 of 582
Worst stream net (SS)            351.2 ps, ``m_enc_tdata[184]``  241.1 ps, ``s_lit_tdata[200]``
Slew, worst cell pin (SS)        304.8 ps                        263.1 ps (``output1754/A``)
Clock balance, SS/TT/FF (a)      -12.2, -12.9, -12.8 ps          -11.6, -9.2, -6.8 ps
IR drop, engine                  1.626% VDD, 1.667% VSS          1.623% VDD, 1.669% VSS
Power, engine (TT, sign-off)     373.5 mW                        374.0 mW
Cell area, engine                3,585.0 um2                     3,677.2 um2
Wire length, engine              630,401 um                      647,613 um
SLVT share, engine               3.95%                           3.56%
Mutants, engine                  28 of 30, control 16 of 20      28 of 30, control 16 of 20
Mutants, slice                   27 of 30, control 19 of 20      27 of 30, control 19 of 20
Die area goals                   pass                            pass
===============================  ==============================  ==============================

(a) ``make clock-balance``: ``axil_clk`` minus ``core_clk`` mean arrival at
the engine's registers, on the sign-off's extraction.

The slice is unchanged since run 014 and gives the same figures. The worst
stream net, ``s_lit_tdata[200]``, is 197.4 um long, 189.6 um of it on M7,
an input wire from the pin to the port's BUFx4f, driven from outside. Global routing ended with 1
gcell edge over its adjusted capacity by 1 track at the slice and 11 edges
by 11 tracks at the engine, all with free tracks; the router reported 0
violations at both levels. The wider stream crossing (57.9 to 580.3 um of
the south edge, against 144.3 to 492.2 um) came with 92 um2 more cell area
and 17,212 um more wire.

Own checks
----------

======================  ==============================================  ============
Check                   Result                                          Verdict
======================  ==============================================  ============
ir-maps                 four maps drawn, worst nodes equal the runs'    pass
layout-check-slice      15 of 15                                        pass
layout-check-engine     15 of 15                                        pass
check-bumps             54 VDD and 63 VSS sources on their straps       pass
clock-balance           -11.6, -9.2, -6.8 ps at SS, TT, FF; no          pass
                        negative slack between the clocks
stream-nets             582 of 582 within 288 ps; worst                 pass
                        ``s_lit_tdata[200]`` 241.1 ps
four-state              65 passed, 0 failed                             pass
sram-idle               229 passed, 0 failed                            pass
netlist-shares          slice 99.97% gated, 3.18% SLVT; engine          pass
                        94.61% gated, 3.56% SLVT
scan-shift              285 passed                                      pass
flat-timing             4 of 4 (table below)                            pass
worst-paths             12 of 12 modes and corners equal the            pass
                        sign-off's within 1 ps
power-ratios            idle 3.29%, two slices 27.27% of 89.38 mW       pass
power-table             19 passed (every SRAM's Liberty power at least  pass
                        its basis power)
handoff                 views and links pass; 24 SDC figures within     pass
                        0.001 ps of the sign-off; 39 files in the
                        manifest
pictures-routed         written                                         pass
======================  ==============================================  ============

Flat timing, both levels timed as one design on the sign-off's extraction:

======  ======  ==========  ========
Mode    Corner  Setup ps    Hold ps
======  ======  ==========  ========
func    slow    22.63       25.53
func    fast    234.38      9.80
shift   slow    4,874.07    25.53
shift   fast    5,415.48    9.80
======  ======  ==========  ========

The hold of 9.80 ps lies inside a slice (9.78 ps in the slice alone); the
worst setup of 22.63 ps too (23.07 ps alone).

Power at TT by workload (``doc/power_table.rst``, SRAM figures estimates):

===================  =======  ==============  ===================  =====================
Workload             Cells    SRAM, spec.     Total, spec.         Total, Liberty
===================  =======  ==============  ===================  =====================
Slice, full load     9.93     5.93            15.86                51.53
Slice, idle          0.04     0.00            0.04                 1.59
Engine, full load    89.38    47.43           136.81               422.17
Engine, two slices   24.37    11.89           36.26                116.85
Engine, idle         2.94     0.00            2.94                 15.31
===================  =======  ==============  ===================  =====================

Worst paths
-----------

``scripts/worst_paths.sh`` matched the sign-off's worst slack in every mode
and corner of both levels; all its tables are in ``runs/017-worst-paths.rst``.
The slice's paths are those of run 016. The engine's five worst setup paths
at SS in functional mode all start at the literal stream's inputs:

==  ========  =====  =======  ======  =======  ============================================
#   Slack ps  Depth  Data ps  Cell %  Skew ps  Start to end
==  ========  =====  =======  ======  =======  ============================================
1   48.24     4      218.58   98      -98.97   ``s_lit_tdata[243]`` to ``u_dispatch.beat_data_q[243]$_DFFE_PP_/D``
2   62.70     2      205.95   93      -96.71   ``s_lit_tdata[201]`` to ``u_dispatch.beat_data_q[201]$_DFFE_PP_/D``
3   62.71     6      288.26   99      -64.34   ``s_lit_tkeep[28]`` to ``u_dispatch.beat_keep_q[28]$_DFFE_PP_/D``
4   68.08     6      257.79   100     -87.71   ``s_lit_tdata[156]`` to ``u_dispatch.beat_data_q[156]$_DFFE_PP_/D``
5   69.31     6      254.50   100     -89.06   ``s_lit_tdata[166]`` to ``u_dispatch.beat_data_q[166]$_DFFE_PP_/D``
==  ========  =====  =======  ======  =======  ============================================

The slice's setup margin (+23.1 ps) is set by logic depth, as in run 016.
The engine's (+48.2 ps) is still set by the literal stream's inputs, whose
budget of 425 ps counts from the mean clock arrival while the capturing
``u_dispatch`` registers are clocked up to 99 ps before it. The 25-cell
``u_merge`` to ``u_regs`` path of run 016 (+40.7 ps) is no longer among the
five worst.

Release
-------

Release 1.0 is commit ``5e47f96``. After the ``make signoff`` above, in the
same clone and with nothing changed but the files that run wrote,
``signoff run signoff/LEVEL.toml --release -j 14`` was run at each level,
the slice first, each with its own output folder (``build/release/LEVEL``).
The release run adds the ``record`` check, which holds the run's main
figures to ``runs/signoff.csv`` as ``make signoff`` had just written it, and
requires that nothing is open in ``signoff/pending`` (it is empty). Neither
configuration lists a ``[[fault]]``, so ``faults`` is not applicable.

======  ===========  ==========  =======================================================
Level   Time (UTC)   Duration    Result
======  ===========  ==========  =======================================================
slice   01:18-01:35  16 min      ``SIGNOFF PASS slice: 30 passed; not applicable:
                                 frozen, antenna, levels, faults``; record 17 of 17
engine  01:35-02:11  36 min      ``SIGNOFF PASS engine: 31 passed; not applicable:
                                 frozen, antenna, faults``; record 18 of 18; DRC on
                                 564 windows in 2,161 s
======  ===========  ==========  =======================================================

The release runs gave the same figures as the whole sign-off runs before
them: slice setup +23.071 ps and hold +7.658 ps, 45.711 mW; engine setup
+48.241 ps and hold +22.640 ps, 373.96 mW, cell area 3,677.1 um2. Mutants,
coverage, IR, LVS and the electrical checks gave the same results as well,
and DRC ran on 564 windows again with the same count of markers in the
rules that stock blocks break (1,184,909 at the engine, 29,259 at the
slice).

What is open
------------

Nothing in ``signoff/pending``. The weaknesses that stay are listed in
``doc/integration.rst``: the SRAMs' typical-only timing views and estimated
power, the equivalent and timing-only mutants, and DRC on a draw of windows.
