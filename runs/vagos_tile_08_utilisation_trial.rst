..
   ============================================================================
   vagos_tile_08_utilisation_trial.rst
   Runs 08 and 09: tile core sized for 68% at the routed DEF, not adopted
   ============================================================================

=====================================================================
Runs 08 and 09: tile core sized for 68% at the routed DEF, a trial
=====================================================================

1. Aim
======

Runs 07 leave the tile at 72.98% at the final DEF against the requirements' 68%. The floorplan sizes the
core for 68% at placement (synthesised area x 1.17 / 0.68); the clock tree and hold repair then add 1,581
cells. This trial sizes the core from the routed area instead. It ran on a tree of commit d62b935 with the
changes below; the tree is not on main, and the figures of the README stay those of runs 07.

2. Changes tried
================

- ``flow/vagos_tile/2_floorplan.tcl``: ``set growth 1.256``, the routed over the synthesised area of runs
  07 (3,151 um2 of cells and taps for 2,509 um2). Core 4,317 -> 4,635 um2; tile 87.21 x 52.92 ->
  89.75 x 55.08 um.
- ``scripts/floorplan_check.py``: the tile's utilisation read on ``build/vagos_tile/final.def``, 68 +- 1.5%.
- ``signoff/vagos_disp.bumps.toml``: rewritten by the grid stage for the new die (lattice offset 27.0,
  26.0 um); the rebuilt check compares it.
- ``flow/vagos_disp.mk`` and ``flow/vagos_disp/8_eco.tcl``: the ECO stage in the default top flow, timed
  with the shift SDC at both corners, one BUFx2 at the pin of each end under 5 ps of hold.

3. Results
==========

Tile and top flow (``make signoff THREADS=8`` on a clean checkout of that tree, runs 08):

- Tile: 67.98% at the final DEF, 63.50% at placement, 19,517 cells. Flow setup +21.5 ps, hold +6.9 ps.
- Top: die 404.14 x 202.07 um; spine 79.6 um for the 79.1 um that the wires need (runs 07: 79.4 um, 0.3 um
  short); channels 9.61 um; no global-route overflow; 0 router violations; flow setup +38.1 ps, hold
  +6.2 ps.

Sign-off:

- Tile run 08: SIGNOFF PASS vagos_tile, 26 passed. Setup +29.3 ps at SS, hold +6.6 ps at FF, drop 0.357%
  against 0.5%, port skew 6.2 ps, utilisation 67.98%.
- Top run 08 (no ECO stage): slack failed one item, hold in shift at FF, -0.03 ps from ``rst_n`` to
  ``u_regs.u_req_sync.meta_q``, 1 of 19,316 endpoints. In shift, ``rst_n`` is launched on ``rp_clk``
  with a minimum delay of 0. The flow, timing both corners together, read +1.6 ps on that path under the
  shift SDC. The run was stopped in drc; every check reported before it passed.
- ECO stage, first version: ``repair_timing -hold -hold_margin 10`` under the shift SDC buffered the shared
  ``rst_n`` net (790 buffers) and func setup from ``rst_n`` to ``u_rp_front.rdata_q`` fell to -67.8 ps.
  Second version: one buffer at ``u_regs.u_req_sync.meta_q/D`` and ``u_regs.no_queue_q/D``; shift hold in
  the flow's view 1.6 -> 5.1 ps, func unchanged.
- Top run 09, on the ECO build (``make vagos_disp`` redid the ECO stage and what follows; the tile's
  files and its run 08 stand): SIGNOFF PASS vagos_disp, 30 passed, in 4,711 s at -j 8 with 13.2 GB.
  Setup +41.9 ps, hold +4.1 ps, worst drop 1.34% against 1.9%, port skew 21.6 ps, DRC 0 on 173 of 861
  windows, 102.9 mW.

Own checks on the build of run 09:

- IR, SLVT, channels (9.61 um), utilisation (67.98%), clock (insertion 445.4 ps SS, skew 30.5 ps SS, port
  registers 14.1 ps SS): pass.
- Flat timing: hold -0.5 ps at func FF on two ends, ``disp_slot_i[372]`` to ``u_dispatch.u_fifo.slot_q[1140]``
  and ``slot_q[1908]`` (runs 07: +0.2 ps on the same kind of path). Both ends read 6.2 and 6.3 ps in the
  ECO's view, above its 5 ps margin. Every other session passes.
- Scan flush: every chain flushes in simulation. The chain trace missed tile chain 2, which passes a
  CKINVDCx20 after ``tag_q[61]``; the trace takes only INV cells for inverters.
- Power-off run: its file step found clamps merged with logic (AND3x1 ``remap41488``) and clamp controls
  split into buffered copies, which it does not recognise. Read with both accepted, the run fails in the
  powered phases: ``scan_out[8]``, ``[11]``, ``[20]`` and ``[23]``, the ends of the east tiles' chain 2, are
  unknown, since that chain now ends on a flop without reset. Every phase with the east tiles off passes.

4. Decision
===========

The trial meets the utilisation target and passes sign-off at both levels, but leaves three own checks
failing at the top: flat hold by 0.5 ps, the chain trace and the power-off run. It is not adopted in this
pass, and the utilisation item stays open. The next attempt needs, besides the changes of section 2:

- the ECO's margin at 7 ps or more, or a func session in the ECO, to take the two FIFO ends;
- the chain trace to take CKINV cells as inverters, and the power-off file step to take merged clamps and
  buffered controls;
- tile chain 2 to end on a flop with reset.
