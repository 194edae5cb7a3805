Placement after the scan and constraint fixes
=============================================

Run 003 repeats run 002 after four changes: the inferred clock gates' ``SE``
pins are moved onto ``scan_en`` in the scan swap, the flow constraints no
longer time scan port paths for setup at the core period, the reset bypass is
built from kit cells, and the engine instantiates the slice without parameter
overrides.

The first attempt stopped at the floorplan::

    Error: floorplan.tcl, 157 dbInst_getMaster: the object was destroyed.

The scan swap destroyed each freed tie cell while it was still walking the
instance list. It now collects the gates first and removes the ties after
the walk: 1,145 gates moved onto ``scan_en`` and 1,145 tie cells removed.

=====================================  ============  ============
Figure                                 Run 002       Run 003
=====================================  ============  ============
Slice setup WNS after global route     +49.5 ps      +16.4 ps
Slice global-route overflow            4             0
Slice utilization after placement      54.90%        54.60%
Engine setup WNS after global route    -82.8 ps      +90.8 ps
Engine hold, fast                      +2.0 ps       +5.0 ps
Engine global-route overflow           17            3
Floorplan and scan check               14 of 14      14 of 14 at each level
=====================================  ============  ============

The slice lost 33 ps of setup margin against run 002. Its critical path has
not been read yet, so the cause is open; the margin is still positive. Hold
at the slice is before the clock tree (-7.7 ps, from the SRAMs' hold and input
ports with no minimum delay). The engine's slack is now that of its
functional paths alone.
