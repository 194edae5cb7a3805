Engine grid, ports and scan constraints
=======================================

The engine's sign-off findings of run 004 were taken one at a time on the
routed engine, with the slice of runs 006 and 007 inside. Each change was
judged by the flow's own timing, a trial IR analysis of the routed database,
and a sign-off run without ``drc`` (``--only``, kept apart in
``build/signoff_try``). The whole sign-off run is run 008.

IR drop
-------

Run 004 dropped 6.22% on VDD. One M9 strap 1.6 um wide ran under each bump
column, with M8 straps every 21.6 um. A bump feeds about 10 mA into a single
point on that strap, and M8 then carries it up to 50 um sideways. No M8 or M9
shape may be wider than 2 um in the kit's deck (``M8.W.5``, ``M9.W.5``), so
the mesh was made of more straps instead of wider ones.

=====================================================  =============  =============
Grid (trial analysis of the routed engine)             VDD            VSS
=====================================================  =============  =============
run 004: one M9 strap a column, M8 every 21.6 um       6.22%          5.50%
seven M9 straps 4 um apart, M8 pairs every 5.4 um      2.43%          2.46%
as above, five source points under each bump           1.94%
eleven M9 straps, M8 pairs every 5 um beside rows      2.20%          2.13%
as above, every M9 strap fed along its length          1.30%
=====================================================  =============  =============

Straps 3 um apart (1.4 um spacing) were dropped by the grid builder without
a message, which took out the middle strap under the bumps, so the bundles
use 4 um. The last two lines show where the rest of the drop lies. Even with
every M9 strap fed as a source, the slices' centres are 1.30% down, and a
slice that sits inside an M9 bundle is still 0.67% down, so most of what is
left is in M8, M7 and the vias to the slices' M6 pins, under a current density
of about 2.2 A/mm2 over the slices. The bump sources stay one point a bump, as
the plan has them. The drop stays open at 2.19% (VDD) and 2.12% (VSS) in the
trial sign-off run, against 1.8%.

Ports and wires
---------------

Ports are now buffered at global placement (585 inputs and 569 outputs), so
no switching port meets logic or a slice pin directly. The 582 stream nets
cross a row of slices on M7 to the spine, about 195 um. At the least width a
stream wire had 2.4 kOhm and 52 fF, 46 fF of it to its neighbours, and two
inputs reached 375 ps of slew at their first cell::

    load_slew6921/A    0.320000    0.374638   -0.054638 (VIOLATED)

A rule of double width and spacing on M5 to M7 is assigned to the stream nets
before global routing, and the trial run found no slew over the limit on them.
The only new slew miss was a scan-output buffer of the stitch, which had been
protected from repair (382 ps); the stitch now protects its buffers only where
the flow adds no port buffers.

Scan and reset constraints
--------------------------

``scan_out`` now keeps a nominal 5% outside budget in functional mode, since
nothing samples it at the core clock and the slice's scan-out arc alone is
638 ps. Sign-off does not accept a budget of zero::

    fail output_delay/func: scan_out[0], ... [0, 0] ns against the mean clock arrival at SS (max above 0)

The flow now keeps the hold check from ``rst_n`` and ``axil_rst_n``, so it
repairs removal into the synchronizers and hold through the test-mode bypass
as the shift mode times them. The functional mode keeps its false path on
hold from both pins. In the trial run every slack item passed, against
-236.9 ps (scan outputs), -115.6 ps (removal in shift mode) and -7.6 ps (hold
in shift mode) in run 004.

Flat timing of both levels (``scripts/flat_timing.sh``) then found 129 paths
from ``scan_in`` ports into the slices' SI pins that missed the core clock by
up to 450 ps, through the hold buffers that shift mode needs. The engine's
sign-off cannot see them, because the slice's timing view carries no setup
check on ``scan_in``. Scan inputs reach only SI pins, which capture only with
``scan_en`` high, so the functional mode now has a setup false path from
``scan_in``, with its hold check kept. ``scripts/check_floorplan.py`` proves
the fan-out on the placed layout at both levels; on a copy of the engine's
layout with ``scan_in[0]`` also wired to a D pin it printed::

    FAIL  scan inputs reach only SI pins 1 stray loads: scan_in[0] at u_regs.mode_q\[0\]$_SDFFE_PP0P_/D

==================================  ==================  ====================
Trial sign-off item                 Run 004             Run 007 (trial)
==================================  ==================  ====================
port buffers                        60 ports bare       pass
slew at SS                          375 ps (2 pins)     382 ps (1 pin, fixed)
scan-output setup, func SS          -236.9 ps           pass
removal, shift                      -115.6 ps           pass
hold, shift SS                      -7.6 ps             pass
IR drop, VDD / VSS                  6.22% / 5.50%       2.19% / 2.12%
power at full load                  366 mW of slices    371.1 mW
==================================  ==================  ====================

The trial run left out ``drc`` and the function checks, which ran in the
whole run 008.
