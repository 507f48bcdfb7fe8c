.. ============================================================================
.. vagos_tile_04_signoff.rst
.. Tile run 04: whole sign-off run with its record
.. ============================================================================

==============================
Run 04: tile sign-off, second
==============================

1. Run
======

``signoff run signoff/vagos_tile.toml -j 4 --record`` on the same layout as run 02 (the flow was run
again after comment changes and gave the same ``final.def`` and ``final.gds``, checked by their
MD5 sums). It took 30 minutes and wrote the run's figures to ``runs/signoff.csv``. Verdict:
``SIGNOFF FAIL``, 24 checks passed, failed: ``gatesim``, ``sdc``.

2. Changes against run 02
=========================

The results of both runs are compared below.

===========  =====================================  ==========================
Check        Run 02                                 Run 04
===========  =====================================  ==========================
bench        FAIL, unknown test ready_stall         PASS, 14 of 14
coverage     ERROR, same cause                      PASS, lines and branches 100%
mutants      ERROR, same cause                      PASS, 27 of 30 caught
record       ERROR, no row in runs/signoff.csv      written by this run
gatesim      FAIL, 0 of 24                          FAIL, 0 of 22
sdc          FAIL, scan ports                       FAIL, scan ports
===========  =====================================  ==========================

The bench changed between the runs; the layout did not. Layout and timing figures are those of
run 02 (setup +28.7 ps at SS, hold +8.3 ps at FF, port skew 6.9 ps, insertion 157.0 ps at SS, IR drop
0.34%, 0 router and 0 drc violations).

3. Failing items
================

- ``gatesim``, every test with the random (seed2) and all-ones start states, for the synthesized and
  the final tile netlist alike: ``vagos_dispatch.sv:327`` (occupancy) or ``:330`` (stall bits equal)
  fails at time 0. The assertions are disabled while the dispatch's ``rst_ni`` is low, but that is
  the output of the core reset synchroniser, which powers up at a random value, so at the first edge
  they read flops that no reset has set yet. The tile is not involved: the failing assertions and
  flops are in the top's RTL around it.
- ``sdc``, func and shift: ``scan_in[0..2]`` and ``scan_out[0..2]`` have no ``[[timing.port]]``
  budget in the sign-off configuration. The proposal of run 02 stands.

4. Not checked here
===================

- Flat timing of the tile inside the top was not run.
