First placement of both levels
==============================

Both levels were placed on their floorplans with scan stitched, from the
netlists of run 001.

=====================  ====================  ========================
Figure                 Slice                 Engine
=====================  ====================  ========================
Die                    151.956 x 187.920 um  634.824 x 431.730 um
Utilization            54.24% at floorplan   85.25% (mostly slices)
Setup WNS, slow        +51.1 ps              -82.8 ps (scan ports)
Setup WNS, no scan     +51.1 ps              +30.9 ps
Hold worst, fast       -8.7 ps (no tree)     +2.0 ps
Global-route overflow  4                     17
Chains                 30 x 382 to 383       13 x 389 to 390
=====================  ====================  ========================

Three faults were found and fixed during the trials. A placement blockage in
front of the SRAM pins landed on end caps and legalization failed, so the
keep-out is now cut out of the rows before the taps go in. The engine first
overflowed 16,334 edges because 617 cells were placed in the 5.4 um channels
between slices; rows are now removed from the channels and edge strips, so
the engine's logic sits in the spine. At a spine height of 40 um, 613 edges
overflowed along the bottom of the spine, and at 45 um 17 remained. The
literal stream's byte count (``beat_keep_q`` to ``bytes_in_q``) crossed 200 um
from the south strip at -52 ps, and with the cells kept in the spine it
closed at +46.8 ps.

The engine's negative slack is entirely on scan ports, which the flow timed
at 943 ps because it leaves ``scan_en`` free. The flow constraints now set
those paths aside for setup only (they run at 10 ns in shift mode), so their
hold is still repaired.

The slice's hold misses come from the SRAMs' hold and from input ports with no
minimum delay, before any clock tree. The slice came out about 150 um wide
instead of the planned 115 um, because its netlist is larger than the plan
assumed.
