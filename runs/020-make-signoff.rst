make signoff of release 1.1, repeated
=====================================

``make signoff THREADS=14`` ran again from a clean clone of ``d51fba0`` (release
1.1, ``f9d92f6``, with run 019's records) on a newly set-up host, with an
empty build folder, from 11:26 to 13:52 UTC (8,789 s), and ended **33 passed,
0 failed**. The clone stood beside the locked limits this time, so the lock
check ran and passed at every level.

==========  =====================================  ===========
Level       Verdict                                Time
==========  =====================================  ===========
slice       SIGNOFF PASS, 29 passed (lock passed)  1,144 s
engine      SIGNOFF PASS, 30 passed (lock passed)  2,071 s
engine_eco  SIGNOFF PASS, 31 passed (lock passed)  2,056 s
==========  =====================================  ===========

Each time includes the layout's build. The ECO engine's frozen check passed 5
of 5 items and its goals 7 of 7. Figures read from this run and found equal to run 019's:

* worst setup and hold: slice +23.1 / +7.7 ps, engine +48.2 / +22.6 ps, ECO
  engine +47.8 / +17.1 ps;
* sign-off power 373.96 mW (engine) and 373.97 mW (ECO engine); cell area
  8,112.9, 3,677.1 and 3,715.0 um2;
* frozen check: 345 cells added, 0 moved, 662 nets rerouted;
* mutants: slice 28 of 30 (control 19 of 20), engine and ECO engine 28 of 30
  (control 16 of 20);
* own checks on the ECO engine: scan shift 254 passed, stream nets 582 of 582,
  SRAM idle 229, four-state 65, flat timing 4 of 4, worst paths 6 of 6 equal
  to the sign-off's, hand-off views and timing of both engines.

The files that the run rewrites in the checkout came out byte for byte as
committed (``git status`` clean in the clone after the run). No release run
(``--release``) was repeated; run 019 holds it.
