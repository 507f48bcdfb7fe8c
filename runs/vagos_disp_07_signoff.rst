..
   ============================================================================
   vagos_disp_07_signoff.rst
   Runs 07: make signoff on a clean checkout, SIGNOFF PASS at both levels
   ============================================================================

======================================================
Runs 07: make signoff from a clean checkout, both pass
======================================================

1. Run
======

``make signoff THREADS=8`` on a clean checkout of commit 8249293, with an empty ``build/``. The target
built both levels from synthesis to GDS, ran ``signoff run`` whole on the tile (tile run 07) and then on
the top (top run 07), both with ``--record``, and then the project's own checks. Top run 06, on the same
files, was cut off when the machine stopped; its build was lost and it has no verdict.

========================================  ===========  ===================================================
Part                                      Time         Result
========================================  ===========  ===================================================
tile flow, synthesis to GDS and views     64 s         setup +28.7 ps, hold +8.3 ps at sign-off (below)
top flow, synthesis to GDS, flat clock    431 s        0 global-route overflow, 0 router violations
tile run 07, ``signoff run``              867 s        SIGNOFF PASS vagos_tile: 26 passed
top run 07, ``signoff run``               4,040 s      SIGNOFF PASS vagos_disp: 30 passed
own checks (budgets, flat timing, flush,  48 min       all pass but tile utilisation at the final
power-off run)                                         DEF (section 3)
whole target                              138 min      exit 2, from that one miss, which stands in
                                                       ``signoff/pending``
========================================  ===========  ===================================================

The largest process of the target took 12.6 GB. The recorded figures in ``runs/signoff.csv`` are equal, value for
value, to those of tile run 06 and top run 05: the build repeats exactly from committed files.

2. Top run 07
=============

Not applicable: frozen (nothing frozen), antenna (the kit has no antenna rules), faults (none listed),
record (figures written, not compared). Every other check passes, as given in the following table.

================================================  =====================================================
Checks                                            Figure
================================================  =====================================================
lock, rebuilt, size, design, structure            49,819 cells synthesised, 8,514 registers
bench, coverage, mutants                          12 runs; lines 99.1%, branches 97.5%; mutants 96.7% of
                                                  all, 90.0% of control
equiv, rtl, gatesim                               gate simulation 24 of 24
crossings, clocks, sdc, constrained, exceptions   5,874 crossings listed; 58,922 timed endpoints; 27
                                                  exceptions over 3,724 endpoints
placement, routing, drc, lvs, macros, levels      0 router violations; drc 0 on 160 of 800 windows; the
                                                  tile's run 07 is on this GDS and RTL
parasitics, electrical, corners, slack            setup +58.5 ps (func and func_swoff, SS), hold +5.2 ps
                                                  (shift, FF)
clocks                                            core_clk latency 444.2 ps at SS, 279.9 ps at FF;
                                                  register skew 27.7 ps; port registers 22.9 ps
power, ir, grid                                   103.3 mW in the workload run; worst static drop 1.46%
                                                  (VSS) against the top's 1.9%
goals                                             8 dispatches and 8 issues a cycle
================================================  =====================================================

Worst setup, func SS: ``disp_slot_i[577]`` to ``u_dispatch.u_fifo.match_class_low_o[48]``, +58.5 ps.
Worst hold, shift FF: ``rst_n`` to ``u_core_rst_sync.stage1_q``, +5.2 ps. Both paths and the drop map of
each rail are in ``runs/excerpts/vagos_disp.txt``.

3. Own checks on the same build
===============================

==============================================  ==============================================  ======
Check                                           Figure                                          Result
==============================================  ==============================================  ======
instances (``scripts/budgets/instances.py``)    229,412 cells, 241,863 with taps; target about  open
                                                275,000
SLVT share                                      0.0% against 25%                                pass
tile utilisation                                68.00% at placement; 72.98% at the final DEF    FAIL
                                                against 68%
channels between tiles                          9.99 um against 12 um                           pass
IR drop, top plus tile per rail, 1.25 x         VDD 2.07%, VDD_SW 2.15%, VSS 2.24% against 3%   pass
clock, flat, from the clk pin                   insertion 453.1 ps SS, 281.3 ps FF (640);       pass
                                                skew 35.7 ps SS, 23.8 ps FF (120); port
                                                registers 18.8 ps SS, 11.4 ps FF (30)
flat timing, nine sessions                      worst setup +22.5 ps (func, SS); worst hold     pass
                                                +0.2 ps (func, FF); free count of u_tile7
                                                +132.0 ps, of u_tile3 +164.2 ps (SS)
scan flush, 32 chains                           0 misses; chain 30 holds the iso flop, and is   pass
                                                flushed with it moving
four-state power-off run                        every phase passes; 218.5 s, 4.1 GB             pass
endpoint check (after the target, same build)   0 func-timed endpoints untimed by the flow, at  pass
                                                both levels
==============================================  ==============================================  ======

4. Surviving mutants
====================

The same three drawn mutants survive as in top run 05 (``runs/vagos_disp_05_signoff.rst``, section 4):
17, 99 and 109. Each is listed there with why no test within the specification tells it apart.
