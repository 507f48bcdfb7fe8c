..
   ============================================================================
   vagos_disp_15_signoff.rst
   Runs 15: both releases signed off, the long stall run
   ============================================================================

===================================================================
Runs 15: make signoff-1.0 at d2231cc, make signoff-eco1 at 2c17931
===================================================================

1. Run
======

``make signoff-1.0 THREADS=8`` ran on a clean checkout of commit d2231cc, with an empty ``build/``, on
2026-12-23 from 06:14 to 07:38 UTC, exit 0 (84 min). The checkout was then fast-forwarded to commit
2c17931, whose changes since d2231cc are in the ECO's bench patch alone, and ``make signoff-eco1
THREADS=8`` ran on the same build from 08:01. The two commands are ``make signoff`` of 2c17931.
``make eco1-handoff`` ran beside the ``--release`` run.

=============================================  =============  ====================================================
Part                                           Time           Result
=============================================  =============  ====================================================
tile run 15, ``signoff run --record``          about 9 min    SIGNOFF PASS vagos_tile: 27 passed
top run 15, ``signoff run --record``           about 41 min   SIGNOFF PASS vagos_disp: 30 passed
own checks of 1.0                              29 min         all pass, as runs 14
``make eco1``, patched copy to final files     2 min          netlist, DEF, SPEF and scan order equal runs 14's
ECO run 15, ``signoff run --record``           2,263 s        SIGNOFF PASS vagos_disp_eco1: 31 passed
ECO run 15, ``signoff run --release``          2,096 s        SIGNOFF PASS vagos_disp_eco1: 32 passed
``make eco1-checks eco1-checks-bad``           26 min         eco1-checks PASS; bad inputs fail as they must
``make eco1-handoff``                          291 s          23 views built and read back, 0 failed
=============================================  =============  ====================================================

- ``runs/signoff.csv`` was unchanged after the three ``--record`` runs: the figures of 1.0 equal runs 12's
  and the ECO's equal runs 14's, value for value. The sign-off command is version 1.6d.
- ``build/eco1/final.v``, ``final.def``, ``final.spef``, ``final.scan`` and ``1_synth.v`` are the files of
  runs 14 byte for byte. The stream ``final.gds`` differs in 1,272 bytes, all of them in the time
  stamps of its library and structure records (BGNLIB, BGNSTR).

2. The long stall
=================

ECO run 14 left two of the counter's mutants alive: 18 (``u_regs.u_stall_cnt.full_q[2]`` stuck at 1) and
109 (``carry[1]`` stuck at 0). No run of the top bench was longer than 17,913 cycles, so none counted
past 2^16. The
stall_reset run of the patched bench now holds one stall from its start, clears STALL_CNT and reads it
exactly past 2^8, past 2^16 and once more (Specification, section 17.5).

=========================================  =====================  =====================
Figure                                     ECO run 14             ECO run 15
=========================================  =====================  =====================
stall_reset cycles                         1,720                  67,589
STALL_CNT reads in the long stall                                 263, 65,544, 65,598
stall_reset wall time, RTL                 0.15 s                 3.4 s
twelve runs together, RTL                  10.3 s                 12.1 s
stall_reset wall time, gates, final        0.28 to 0.45 s         9.6 to 12.2 s
mutants, all                               29 of 30               30 of 30
mutants, control                           18 of 20               19 of 20
mutant 18                                  survived               caught by stall_reset
mutant 109                                 survived               caught by stall_reset
coverage, lines and branches               99.1%, 97.6%           99.1%, 97.6%
=========================================  =====================  =====================

- The scoreboard's hang check (3,000 cycles without a transfer or an issue) restarts after each step of
  at most 1,000 cycles in which the stall was 1 throughout, since the held op makes no progress by design.
- The bench's reference now fails a run that asks it for a cycle past its 2^17 cycles; it returned 0 there.
- Copies of the counter with ``full_q[2]`` stuck at 1, the carry into segment 1 stuck at 0 and the carry
  into segment 2 stuck at 0 each failed stall_reset with a STALL_CNT read off the bench's count (the first
  read 0x0101_0008 where the bench counted 65,544); the unmutated copy passed.
- Survivor 99 is 1.0's west drain counter clear (Design Review, DR-27).

3. Own checks on the ECO netlist
================================

``make eco1-checks`` ran the own checks of ``make signoff-1.0`` on the ECO's top with the 1.0 tile; every
one passes, with the figures of runs 14. ``make eco1-checks-bad`` ran their bad inputs on the same files.

==============================================  ==============================================  ======
Check                                           Figure                                          Result
==============================================  ==============================================  ======
flat setup, nine sessions                       +28.7 ps (func, SS)                             pass
flat hold, nine sessions                        +7.1 ps (func, FF)                              pass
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

- The record of runs 14 gave six failing phases for the defeated power-off run. Its log shows seven
  (bring_up and every phase from off to drain), as this run does; the record is corrected.

4. Not run
==========

- The top bench reaches no carry into segment 3 (2^24 cycles) and not the hold at 0xFFFF_FFFF (2^32
  cycles). The unit bench covers both at ``WIDTH`` 8, and runs unmutated in the mutant check.
- Flat timing and the own checks ran on the 1.1 top with the 1.0 tile only, as the tile is unchanged.
