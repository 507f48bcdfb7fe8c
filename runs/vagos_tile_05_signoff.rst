..
   ============================================================================
   vagos_tile_05_signoff.rst
   Tile run 05: whole sign-off, SIGNOFF PASS
   ============================================================================

============================
Run 05: tile sign-off, pass
============================

1. Run
======

``signoff run signoff/vagos_tile.toml -j 4 --record`` on the tile built by ``make vagos_tile`` from the
tile RTL of commit 8fa7f76 (its netlist, DEF and GDS are byte for byte those of run 04). The run took
28 minutes. Verdict: ``SIGNOFF PASS vagos_tile``, 26 checks passed, the rest not applicable.

2. What changed since run 04
============================

Run 04 failed two checks. Each was answered as given in the following table.

==========  ==========================================================  ===============================
Check       Cause in run 04                                             Fix
==========  ==========================================================  ===============================
gatesim     Assertions of the top's RTL fired at time 0 from random     Assertions start at the first
            power-up states, before the first reset edge had reached    reset seen (commit 8fa7f76);
            the reset synchronisers' outputs.                           synthesis output unchanged.
sdc         No port budget for ``scan_in`` and ``scan_out``.            Budgets of 450 and 400 ps in
                                                                        func and 3.0 ns in shift in the
                                                                        tile's configuration.
==========  ==========================================================  ===============================

The top's dispatch RTL changed during this run (commit e314b84: one reset flop fewer). The bench and the
gate simulation of this run read the top's RTL around the tile, so part of them ran on the earlier
version; both versions pass the bench check at the top.

3. Figures
==========

The run gave the figures below, which are in ``runs/signoff.csv``.

=========================  ==========
Figure                     Value
=========================  ==========
setup slack, SS            +28.7 ps
hold slack, FF             +8.3 ps
synthesised cells          16,555
cell area                  3,131.2 um2
power, workload, TT        7.04 mW
timed endpoints            14,282
=========================  ==========

Gate simulation passed 22 of 22 runs (synthesised and final netlist, random and all-ones starts); mutants
passed both bars; IR drop and DRC passed.
