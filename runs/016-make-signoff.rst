Fourth make signoff from a clean checkout: closure with margin
==============================================================

``make signoff THREADS=14`` was run in a fresh clone of commit ``b0b4098``
with an empty build folder, from 21:36 to 22:58 UTC (1 h 22 min). It
holds the changes of run 015 (clock balance and stream crossing), the bench's
SRAM enable and cycle checks, the per-corner hand-off SDC, pin order, power
table and IR maps, and the frozen outlines as goals in the locked limits. It
ended ``17 passed, 1 failed``, the failed step being ``stream-nets``, which
``signoff/pending`` lists. Nothing in the clone changed during the run but the
files that the run writes (``runs/signoff.csv``, ``doc/power_table.rst``, the
IR maps and the routed pictures).

Sign-off
--------

``SIGNOFF PASS`` at both levels: the slice with 29 checks passed (frozen,
antenna, levels, faults and record not applicable) in 16 minutes with its
layout, and the engine with 30 (frozen, antenna, faults and record not
applicable) in 33 minutes after its layout::

    PASS  mutants      2 of 2 items passed, 814 s
    PASS  drc          3 of 3 items passed, 1834 s
            note: the deck ran on 564 of the die's 2816 windows; --seed draws others
            note: 1187556 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, faults, record

=================  ==============  ==============  ==============  ==============
Worst slack        Slice setup     Slice hold      Engine setup    Engine hold
=================  ==============  ==============  ==============  ==============
func, SS           +23.1 ps        +25.5 ps        +38.5 ps        +31.3 ps
func, TT           +149.6 ps       +15.5 ps        +157.2 ps       +31.1 ps
func, FF           +197.9 ps       +7.7 ps         +223.0 ps       +23.3 ps
shift, SS          +5,567.1 ps     +25.5 ps        +5,028.0 ps     +30.6 ps
shift, TT          +5,678.1 ps     +15.5 ps        +5,325.6 ps     +30.9 ps
shift, FF          +5,726.4 ps     +7.7 ps         +5,487.5 ps     +23.3 ps
=================  ==============  ==============  ==============  ==============

TNS is 0 in every mode and corner at both levels.

==========================  ===============================  ===============================
Figure                      Run 014                          Run 016
==========================  ===============================  ===============================
Engine setup, func SS       +41.3 ps                         +38.5 ps
Engine hold, func FF        +20.5 ps                         +23.3 ps
Slew, worst cell pin (SS)   314.1 ps                         304.8 ps
Clock balance, SS/TT/FF     (not measured)                   -12.1, -12.8, -12.7 ps (a)
IR drop, engine             1.621% VDD, 1.666% VSS           1.626% VDD, 1.667% VSS
Power, engine (TT)          373.3 mW                         373.5 mW
Cell area, engine           3,533.8 um2                      3,585.0 um2
Mutants, engine             26 of 30, control 15 of 20       28 of 30, control 16 of 20
Mutants, slice              26 of 30, control 19 of 20       27 of 30, control 19 of 20
Die area goals              (not set)                        slice 28,576 um2, engine 274,259 um2
==========================  ===============================  ===============================

(a) the sign-off's mean clock arrivals at the engine's registers,
``axil_clk`` minus ``core_clk``; ``make clock-balance`` gives -12.2, -12.9
and -12.8 ps on the same extraction, with no negative slack between the
clocks.

The slice is unchanged since run 014 and gives the same figures. Global
routing ended with 2 tracks over on 2 gcell edges at the slice and 3 on 3 at
the engine, 2 of them without a free track; the router reported 0 violations
at both levels.

Own checks
----------

======================  ==============================================  ============
Check                   Result                                          Verdict
======================  ==============================================  ============
ir-maps                 four maps drawn, worst nodes equal the runs'    pass
layout-check-slice      15 of 15                                        pass
layout-check-engine     15 of 15                                        pass
check-bumps             54 VDD and 63 VSS sources on their straps       pass
clock-balance           -12.2, -12.9, -12.8 ps at SS, TT, FF; no        pass
                        negative slack between the clocks
stream-nets             578 of 582 within 288 ps; worst                 fail
                        ``m_enc_tdata[184]`` 351.2 ps (pending)
four-state              65 passed, 0 failed                             pass
sram-idle               229 passed, 0 failed                            pass
netlist-shares          slice 99.97% gated, 3.18% SLVT; engine          pass
                        94.61% gated, 3.95% SLVT
scan-shift              285 passed                                      pass
flat-timing             4 of 4 (table below)                            pass
worst-paths             12 of 12 modes and corners equal the            pass
                        sign-off's within 1 ps
power-ratios            idle 3.02%, two slices 27.06% of 88.82 mW       pass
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
func    fast    223.20      9.80
shift   slow    4,934.94    25.53
shift   fast    5,421.25    9.80
======  ======  ==========  ========

The hold of 9.80 ps lies inside a slice (9.78 ps in the slice alone). Without
the extra output hold of run 013, ``s_axil_rvalid`` reads +20.13 ps of hold in
shift mode at the fast corner.

Power at TT by workload (``doc/power_table.rst``, SRAM figures estimates):

===================  =======  ==============  ===================  =====================
Workload             Cells    SRAM, spec.     Total, spec.         Total, Liberty
===================  =======  ==============  ===================  =====================
Slice, full load     9.93     5.93            15.86                51.53
Slice, idle          0.04     0.00            0.04                 1.59
Engine, full load    88.82    47.43           136.25               421.61
Engine, two slices   24.04    11.89           35.93                116.52
Engine, idle         2.68     0.00            2.68                 15.05
===================  =======  ==============  ===================  =====================


Worst paths
-----------

``scripts/worst_paths.sh`` matched the sign-off's worst slack in every mode
and corner of both levels; all its tables are in ``runs/016-worst-paths.rst``. The five worst
setup paths at SS in functional mode:

Slice:

==  ========  =====  =======  ======  =======  ============================================
#   Slack ps  Depth  Data ps  Cell %  Skew ps  Start to end
==  ========  =====  =======  ======  =======  ============================================
1   23.07     24     841.37   100     -13.56   ``u_back.u_link_out.u_segments.size_q[1]$_DFFE_PP_`` to ``u_back.u_link_out.u_segments.segment_length[24]$_DFFE_PP_/D``
2   25.18     17     833.22   100     -18.13   ``u_back.gen_lane[0].u_lane.u_rans.negative_3[3]$_DFF_P_`` to ``u_back.gen_lane[0].u_lane.u_rans.state_in[11]$_DFF_P_/D``
3   26.84     25     838.03   99      -14.04   ``u_back.gen_lane[1].u_lane.u_rans.reciprocal_1[21]$_DFF_P_`` to ``u_back.gen_lane[1].u_lane.u_rans.partial_3[29]$_DFF_P_/D``
4   32.35     24     855.31   100     -7.49    ``u_back.gen_lane[0].u_lane.u_rans.partial_2[12]$_DFF_P_`` to ``u_back.gen_lane[0].u_lane.u_rans.quotient_3[11]$_DFF_P_/D``
5   32.45     23     830.29   100     -17.62   ``u_back.gen_lane[0].u_lane.u_rans.reciprocal_1[16]$_DFF_P_`` to ``u_back.gen_lane[0].u_lane.u_rans.partial_2[29]$_DFF_P_/D``
==  ========  =====  =======  ======  =======  ============================================

Engine:

==  ========  =====  =======  ======  =======  ============================================
#   Slack ps  Depth  Data ps  Cell %  Skew ps  Start to end
==  ========  =====  =======  ======  =======  ============================================
1   38.46     4      238.34   94      -84.57   ``s_lit_tdata[3]`` to ``u_dispatch.beat_data_q[3]$_DFFE_PP_/D``
2   40.67     25     813.81   99      -27.08   ``u_merge.words_out_q[0]$_SDFF_PP0_`` to ``u_regs.words_out_q[31]$_SDFFE_PP0P_/D``
3   45.66     3      231.07   89      -84.54   ``s_lit_tdata[8]`` to ``u_dispatch.beat_data_q[8]$_DFFE_PP_/D``
4   47.64     5      244.38   99      -90.15   ``s_lit_tdata[83]`` to ``u_dispatch.beat_data_q[83]$_DFFE_PP_/D``
5   50.26     8      316.00   91      -91.02   ``m_enc_tready`` to ``u_merge.count_q[1]$_SDFFE_PP0P_/D``
==  ========  =====  =======  ======  =======  ============================================

The slice's setup margin (+23.1 ps) is set by logic depth: its worst paths
pass 17 to 25 cells with 99 to 100% of their delay in cells and 7 to 18 ps
of early capture clock, in the segment-length arithmetic of the output link
and the rANS coders' multiply stages. The engine's margin (+38.5 ps) is set
by the literal stream's inputs: a budget of 425 ps from the mean clock
arrival leaves ``s_lit_tdata`` four cells to ``u_dispatch.beat_data_q``, and
those registers' clock arrives 85 ps before the reference. The first
core-to-core path follows at +40.7 ps (25 cells from ``u_merge`` to
``u_regs.words_out_q``). In run 014 the limit was an ``axil_clk`` to
``core_clk`` path carrying 12 hold buffers, which the balanced trees removed.

What is open
------------

``stream-nets`` fails as listed in ``signoff/pending``: four stream nets over
288 ps at SS (run 015). Release 1.0 (``signoff run --release`` at each level
after a clean ``make signoff``) was not run.
