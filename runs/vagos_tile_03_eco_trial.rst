.. ============================================================================
.. vagos_tile_03_eco_trial.rst
.. Tile run 03: ECO script tried on a tightened clock
.. ============================================================================

====================================
Run 03: ECO script on a 790 ps clock
====================================

1. Run
======

The routed tile of run 01 meets timing, so the ECO stage (``flow/vagos_tile/8_eco.tcl``) has nothing
to do on it. To see its rounds work, it was run on a copy of the routed database in a scratch folder,
with a copy of the flow constraints at a 790 ps clock in place of 833.3 ps. Nothing of it went into
the tile's build.

2. First version
================

Each round repaired setup and hold together with a 10 ps hold margin. Hold was met from the start
(+8.5 ps), yet every round added 222 to 268 hold buffers to lift the ends under the margin, and setup
ended at -0.02 ps after three rounds.

============  ==========  =========  ============
Round         Setup ps    Hold ps    Hold buffers
============  ==========  =========  ============
start         -22.0       +8.5       n/a
1             -0.7        +10.2      268
2             -0.0        +11.9      222
3             -0.0        +11.9      250
============  ==========  =========  ============

3. Fix
======

A round now repairs only what misses: setup when setup fails, hold when hold fails. Setup is aimed
2 ps past 0, since rerouting and extraction move slack by that much. The second version closed in
two rounds.

============  ==========  =========  ============
Round         Setup ps    Hold ps    Hold buffers
============  ==========  =========  ============
start         -22.0       +8.5       n/a
1             -3.5        +8.2       1
2             +2.1        +8.5       1
============  ==========  =========  ============

Detailed routing of each round ended with 0 violations and 0 wiring faults.

4. Not checked here
===================

- Sign-off was not run on the tightened copy.
- Limit violations (slew, load) did not occur, so the ``repair_design`` branch of a round was not run.
