..
   ============================================================================
   vagos_disp_14_signoff.rst
   Runs 14: release 1.0 repeated, release 1.1 ECO signed off on its build
   ============================================================================

=====================================================================
Runs 14: make signoff at b88a19d, the release 1.1 ECO at bcd8949
=====================================================================

1. Run
======

``make signoff THREADS=8`` on a clean checkout of commit b88a19d, with an empty ``build/``, on
2026-12-23, 02:41 to 04:05 UTC, exit 0 (84 min). The checkout was then fast-forwarded to commit bcd8949,
whose changes since b88a19d are the ECO's repair script alone, and the commands of ``make signoff-eco1``
ran on the same build: ``make eco1`` and ``signoff run --record`` (04:12 to 04:57), then the
``--release`` run, ``make eco1-checks eco1-checks-bad`` and ``make eco1-handoff`` side by side.

=============================================  =============  ====================================================
Part                                           Time           Result
=============================================  =============  ====================================================
tile run 14, ``signoff run --record``          about 9 min    SIGNOFF PASS vagos_tile: 27 passed
top run 14, ``signoff run --record``           about 40 min   SIGNOFF PASS vagos_disp: 30 passed
own checks of 1.0                              30 min         all pass, as runs 12
``make eco1``, patched copy to final files     2 min          as the trial of the same commit, file for file
ECO run 14, ``signoff run --record``           2,693 s        SIGNOFF PASS vagos_disp_eco1: 31 passed
ECO run 14, ``signoff run --release``          2,572 s        SIGNOFF PASS vagos_disp_eco1: 32 passed
``make eco1-checks eco1-checks-bad``           2,247 s        eco1-checks PASS; bad inputs fail as they must
``make eco1-handoff``                          460 s          23 views built and read back, 0 failed
=============================================  =============  ====================================================

- Release 1.0: the figures that ``--record`` wrote for both levels equal ``runs/signoff.csv`` of runs 12
  value for value; the file was unchanged after the two 1.0 runs. The sign-off command is version 1.6d.
- The ECO's ``--record`` added the rows of ``vagos_disp_eco1`` to ``runs/signoff.csv``.
- A first ECO sign-off run of commit b88a19d on this build was stopped at its electrical check, which
  failed: five pins of new nets had up to 325.7 ps of slew at SS against 320 ps (``eco1_read_select_31/B``
  and four pins of the counter's cones), where the flow's extraction read them under the limit. Commit
  bcd8949 gives the repair's ``repair_design`` a 20% slew and capacitance margin, which buffered 13 new
  nets; the electrical check then passed (19 of 19 items).

2. ECO figures
==============

===========================================  =====================  ==============================
Figure                                       Top run 14 (1.0)       ECO run 14 (1.1)
===========================================  =====================  ==============================
worst setup slack, SS                        +32.3 ps (func)        +31.9 ps (func)
worst hold slack, FF                         +11.0 ps (shift)       +11.4 ps (shift)
port registers to the mean arrival           15.8 ps                15.6 ps
clock skew, top registers                                           26.3 ps
static IR drop                               1.46% (limit 1.9%)     1.46%
power, workload run                          105.5 mW               105.6 mW
placed cells                                 72,697                 72,984
cells added, removed, moved                                         287, 0, 0 (bounds 400, 0, 0)
nets rerouted                                                       430 (bound 800)
timed endpoints                              58,922                 59,150
router violations, DRC markers               0, 0                   0, 0
bench                                        12 of 12               12 of 12, 1,930 cycles
coverage, lines and branches                 99.1%, 97.5%           99.1%, 97.6%
mutants, all and control                     30 of 30, 18 of 20     29 of 30, 18 of 20
===========================================  =====================  ==============================

- Equivalence of the ECO netlist against the patched RTL's synthesis passes (6 of 6 items), as do the
  frozen check (pins, pin order, outline, placement) and the goals on the ECO's bounds.
- Mutant survivors of the ECO's draw: 18 (``u_regs.u_stall_cnt.full_q[2]`` stuck at 1) and 109
  (``carry[1]`` stuck at 0 in the carry into segment 2) act only once the count passes 2^16, which no run
  of the top bench reaches; 99 is 1.0's west drain counter clear (Design Review, DR-27). The unit bench
  reaches both counter cases but runs unmutated in the mutant check.

3. Own checks on the ECO netlist
================================

``make eco1-checks`` ran the own checks of ``make signoff`` on the ECO's top with the 1.0 tile; every one
passes. ``make eco1-checks-bad`` ran their bad inputs on the ECO's files.

==============================================  ==============================================  ======
Check                                           Figure                                          Result
==============================================  ==============================================  ======
flat setup, nine sessions                       +28.7 ps (func, SS)                             pass
flat hold, nine sessions                        +7.1 ps (func, FF); 1.0: +6.0 ps                pass
flat insertion and skew, SS                     444.5 ps, 27.9 ps (limits 640, 120)             pass
port registers to the mean arrival, flat, SS    11.9 ps (limit 30)                              pass
IR drop, top plus tile, 1.25 x peak             VDD 2.16%, VDD_SW 2.12%, VSS 2.41% (limit 3%)   pass
instances, whole block                          223,608; 236,542 with taps                      report
endpoint check, both levels                     0 endpoints left untimed by the flow            pass
scan flush, 32 chains                           0 misses; chain 30 holds 1,246 flops            pass
power-off run, four-state                       every phase, no unknown at an always-on flop    pass
merged clamp, bad input                         the clamp check fails, as it must               pass
scan flush, clamps' scan_en term tied off       38 misses, east chains; the flush fails         pass
endpoint check, scan_en tied                    56,888 func-timed endpoints untimed; fails      pass
power-off run, clamps defeated                  unknowns at 5,264 flops in OFF; 7 phases fail   pass
==============================================  ==============================================  ======

4. Not run
==========

- No run of the top bench counts past 2^16, so the counter's upper segments are reached by the unit
  bench alone, and mutants 18 and 109 survive.
- Flat timing and the own checks ran on the 1.1 top with the 1.0 tile only, as the tile is unchanged.
