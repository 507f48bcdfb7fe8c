.. ============================================================================
.. vagos_tile_02_signoff.rst
.. Tile run 02: first whole sign-off run
.. ============================================================================

=============================
Run 02: tile sign-off, first
=============================

1. Run
======

``signoff run signoff/vagos_tile.toml -j 4`` on the files of run 01 (``final.def``, ``final.gds``,
``1_synth.v``). It took 34 minutes. Verdict: ``SIGNOFF FAIL``, 21 checks passed.

2. Layout and timing
====================

Every layout and timing check passed: placement, grid, routing, drc (0 markers beyond the stock
ones), lvs, ir, power, parasitics, corners, slack, clocks, electrical, constrained, exceptions, equiv
and rtl. The main figures are listed below.

=========================  ==========  ====================
Figure                     Value       Limit
=========================  ==========  ====================
setup slack, func SS       +28.7 ps    0
hold slack, func FF        +8.3 ps     0
clock latency, SS          157.0 ps    220 ps (tile share)
clock skew                 21.9 ps     n/a
port skew                  6.9 ps      41.7 ps
clock slew, TT             31.8 ps     60 ps
IR drop                    0.34%       0.5%
utilisation                73.0%       n/a
router violations          0           0
=========================  ==========  ====================

3. Failing items
================

- ``bench``, ``coverage``, ``mutants``: ``run/test=ready_stall``: "ERROR: unknown test ready_stall".
  The testbench of the top, which tests the tile as ``dut.u_tile0``, does not have that test yet.
  A bench matter, not the flow's.
- ``gatesim``: every test fails from the random and all-ones start states with the assertion at
  ``vagos_dispatch.sv`` line 330 (all stall bits equal) at time 0, in the top's RTL around the tile
  netlist, for both the synthesized and the final netlist. The assertion is disabled only while
  ``rst_ni`` is low, so it sees the stall flops' power-up value before the first reset edge. A matter
  of the top's RTL or bench.
- ``sdc``: ``input_delay`` and ``output_delay`` in func and shift: "scan_in[0..2]: no [[timing.port]]
  gives input_ns", and the same for ``scan_out``. The sign-off configuration gives no budget for the
  scan ports. Proposed entries, ahead of the ``*`` entry: ``scan_in*`` with input_ns [0.0, 0.45] and
  ``scan_out*`` with output_ns [0.0, 0.40] under ``modes = ["func"]``, and [0.0, 3.0] for both under
  ``modes = ["shift"]``, as the tile constraints already hold.
- ``record``: "runs/signoff.csv has no row for vagos_tile". The next whole run is made with
  ``--record``.

4. Not checked here
===================

- The tile's own bench does not exist; the tile is tested only inside the top's bench.
