..
   ============================================================================
   vagos_disp_13_signoff.rst
   Runs 13: make signoff on a clean checkout of 83b5230 repeats runs 12; make handoff on its build
   ============================================================================

=====================================================================
Runs 13: repeat of runs 12 and the hand-off views of its build
=====================================================================

1. Run
======

``make signoff THREADS=8`` on a clean checkout of commit 83b5230, with an empty ``build/``, on
2026-12-22 from 16:05 UTC. Commit 83b5230 holds the design and flow of 9f5dff6 (release 1.0); the commits
between change documents only. Then ``make handoff THREADS=8``, twice on the same build: first at commit
8cc775c, then from an empty ``build/handoff`` at commit 421d4d8. Both commits change hand-off files only.

=========================================  ==========  ==================================================
Part                                       Time        Result
=========================================  ==========  ==================================================
tile flow, synthesis to GDS and views      72 s        as runs 12
top flow, synthesis to GDS                 3 min 24 s  as runs 12
tile run 13, ``signoff run --record``      8 min 45 s  SIGNOFF PASS vagos_tile: 27 passed
top run 13, ``signoff run --record``       40 min 35 s SIGNOFF PASS vagos_disp: 30 passed
own checks                                 26 min      all pass (section 3)
whole target                               4,795 s     exit 0
``make handoff`` at 421d4d8                359 s       23 views built and read back, 0 failed
=========================================  ==========  ==================================================

- The figures that ``--record`` wrote equal ``runs/signoff.csv`` of runs 12 value for value: the file is
  unchanged in the checkout after the run.
- The build repeats exactly from committed files at 8 threads.

2. Sign-off figures
===================

===========================================  ======================  ======================
Figure                                       Tile run 13             Top run 13
===========================================  ======================  ======================
worst setup slack, SS                        +32.4 ps (func)         +32.3 ps (func)
worst hold slack, FF                         +6.6 ps (func, shift)   +11.0 ps (shift)
port registers to the mean arrival           8.7 ps                  15.8 ps
static IR drop                               0.46% (limit 0.5%)      1.46% (limit 1.9%)
power, workload run                          6.74 mW                 105.5 mW
outline                                      4,862.5 um2             81,401.3 um2
cells synthesised / placed                   16,404 / 18,828         49,797 / 72,697
===========================================  ======================  ======================

- Mutants at the top: 18 of 20 control mutants caught; 98 (``rtl/vagos_pwr_seq.sv`` line 240, the reset
  clear of ``west_count_q`` stuck at 0) and 108 (``rtl/vagos_tile.sv`` line 202, ``u_tile2``'s reset stuck
  at 1 in the logic of ``iss_valid_q``) survive, as in runs 12.
- drc ran on 173 of the top's 861 windows and 36 of the tile's 54.

3. Own checks
=============

==============================================  ==============================================  ======
Check                                           Figure                                          Result
==============================================  ==============================================  ======
instances                                       223,321 cells, 236,255 with taps                report
tile utilisation                                64.46% placed, 67.68% final, against 68%        pass
channels between tiles                          10.206 um against 12 um                         pass
IR drop, top plus tile per rail, 1.25 x         VDD 2.16%, VDD_SW 2.12%, VSS 2.40% against 3%   pass
clock, flat                                     insertion 440.9 ps SS, 274.6 ps FF; skew        pass
                                                24.6 ps SS, 20.1 ps FF; port registers
                                                11.9 ps SS, 10.6 ps FF, rp_clk 1.5 ps
flat timing, nine sessions                      setup +28.7 ps (func SS); hold +6.0 ps          pass
                                                (func FF), +7.3 ps (func_swoff and shift FF)
endpoint check, both levels                     0 untimed endpoints                             pass
scan flush, 32 chains                           0 misses; 22.5 s                                pass
four-state power-off run                        every phase passes; 110 s, 3.7 GB               pass
clamp check on the merged-clamp netlist         fails, as it must                               pass
==============================================  ==============================================  ======

4. Hand-off
===========

- ``build/handoff/handoff.tsv``: 23 views, all read back. The chip SDCs time within 0.5 ps of sign-off in
  the three read-back sessions (func at SS, func_swoff at TT, shift at FF).
- Power-down run on the shipped netlists: PASSED, 105 s. With the clamps defeated: FAILED in 7 phases,
  as required, 78 s.
- FF model session, without the inputs' driving cell: worst hold +1.2 ps, ``disp_slot_i[307]`` into
  ``u_dispatch.u_fifo.slot_q[1843]`` (runs 07: -2.5 ps). The chip's drive obligation stands (Integration
  Notes, section 7).
