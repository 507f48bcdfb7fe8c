..
   ============================================================================
   vagos_disp_12_signoff.rst
   Runs 12: make signoff on a clean checkout of 9f5dff6, SIGNOFF PASS at both levels, release 1.0
   ============================================================================

=====================================================================
Runs 12: clean-checkout run of 9f5dff6, both levels pass
=====================================================================

1. Run
======

``make signoff THREADS=8`` on a clean checkout of commit 9f5dff6, with an empty ``build/``, on
2026-12-22, 09:36 to 10:42 UTC: exit 0 in 66 min. A hand-off run on another build shared the machine for
6 min of it. ``signoff run --release`` then ran on both levels of the same build.

=========================================  ==================================================
Part                                       Result
=========================================  ==================================================
tile run 12, ``signoff run --record``      SIGNOFF PASS vagos_tile in func and shift
top run 12, ``signoff run --record``       SIGNOFF PASS vagos_disp in func, func_swoff, shift
own checks                                 all pass (section 4)
tile, ``signoff run --release``            SIGNOFF PASS, 28 checks passed
top, ``signoff run --release``             SIGNOFF PASS, 31 checks passed
=========================================  ==================================================

Commit 9f5dff6 is tagged ``v1.0``. ``runs/signoff.csv`` holds the recorded figures of both levels.

2. Tile run 12
==============

- Setup +32.4 ps (SS), hold +6.6 ps (FF); port registers to the mean arrival 8.7 ps.
- IR drop 0.46% against 0.5%; 6.74 mW in the workload run.
- Outline 89.154 x 54.540 um, 4,862.5 um2, under the locked goal of 4,950 um2.
- 16,404 cells synthesised; 18,828 placed cells, 19,510 with taps; 342 hold buffers (runs 07: 1,434).
- Utilisation 64.46% placed, 67.68% at the final DEF, against 68%.

3. Top run 12
=============

- Setup +32.3 ps (func, SS); hold +11.0 ps (shift, FF); port registers 15.8 ps.
- IR drop 1.46% against 1.9%; 105.5 mW in the workload run.
- Die 403.488 x 201.744 um, 81,401.3 um2, under the locked goal of 81,700 um2.
- 49,797 cells synthesised; 70,935 placed, 78,413 with taps; 72,697 routed, 80,175 with taps.
- The first routed ECO round buffered 8 ends under margin (runs 11: 0); the SDC change moved placement.
- 58,922 timed endpoints; 27 exceptions over 3,724 endpoints.
- Bench 12 of 12 runs; coverage 99.1% of lines, 97.5% of branches.
- Mutants: 30 of 30 over all modules caught (one replaced as proved equivalent); 18 of 20 in control
  logic. Survivors: 98 (a lost clear of a west queue's drain counter, ``rtl/vagos_pwr_seq.sv`` line 240)
  and 108 (a lost reset of ``u_tile2``'s issue valid flop, ``rtl/vagos_tile.sv`` line 202). Mutant 17
  is caught since the register port change.

4. Own checks on the same build
===============================

==============================================  ==============================================  ======
Check                                           Figure                                          Result
==============================================  ==============================================  ======
instances                                       223,321 cells, 236,255 with taps; estimate      report
                                                about 275,000
SLVT share                                      0% against 25%                                  pass
tile utilisation at the final DEF               67.68% against 68%                              pass
channels between tiles                          10.21 um against 12 um                          pass
IR drop, top plus tile per rail, 1.25 x         VDD 2.16%, VDD_SW 2.12%, VSS 2.40% against 3%   pass
clock, flat, from the clk pin                   insertion 440.9 ps SS, 274.6 ps FF (640);       pass
                                                skew 24.6 ps SS, 20.1 ps FF (120); port
                                                registers 11.9 ps SS, 10.6 ps FF, rp_clk 1.5 ps
                                                (30)
flat timing, nine sessions                      worst setup +28.7 ps (func, SS); worst hold     pass
                                                +6.0 ps (func, FF); func_swoff and shift
                                                hold +7.3 ps (FF)
endpoint check, both levels                     0 untimed endpoints                             pass
scan flush, 32 chains                           0 misses                                        pass
four-state power-off run                        every phase passes; every ``scan_out`` known    pass
                                                after reset
clamp check on the merged-clamp netlist         fails, as it must                               pass
==============================================  ==============================================  ======
