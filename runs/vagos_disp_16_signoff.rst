..
   ============================================================================
   vagos_disp_16_signoff.rst
   Runs 16: release 1.2 signed off from the RTL
   ============================================================================

===================================================
Runs 16: make signoff at fe436c4, release 1.2
===================================================

1. Run
======

``make signoff THREADS=8`` ran on a clean checkout of commit fe436c4 on 2026-12-24 from 00:03 to 01:35
UTC, exit 0 after 5,548 s. The checkout's ``build/`` held the stages of two stopped attempts at
64f992d and 8372240 (section 3); the stage runner redid every stage whose inputs' content differed and
reused the others. The sign-off command is version 1.6d.

=============================================  =============  ====================================================
Part                                           Time           Result
=============================================  =============  ====================================================
flow of both levels                            about 4 min    tile stages reused; top from synthesis to final
tile run 16, ``signoff run --record``          about 11 min   SIGNOFF PASS vagos_tile: 27 passed
top run 16, ``signoff run --record``           about 45 min   SIGNOFF PASS vagos_disp: 30 passed
budgets and flat timing, nine sessions         about 25 min   all pass
endpoint check, both levels                    about 1 min    pass
scan flush, 32 chains                          28.5 s         pass, 0 misses
power-off run and merged-clamp input           about 3 min    pass; the merged clamp fails the netlist step
``make handoff``                               about 7 min    23 views, 0 failed
=============================================  =============  ====================================================

2. Figures
==========

==============================================  ==================================  ==================
Figure                                          Value                               Source
==============================================  ==================================  ==================
tile setup, SS, func                            +32.4 ps                            tile run 16
tile hold, FF, func and shift                   +6.6 ps                             tile run 16
tile IR drop at peak, VSS                       0.46% (limit 0.5%)                  tile run 16
tile flops clocked in shift                     3,504 of 3,504                      tile run 16, clocks
top setup, SS, func                             +39.6 ps                            top run 16
top hold, FF, func and shift                    +10.0 ps                            top run 16
top setup, SS, shift                            +97.8 ps                            top run 16
top IR drop at peak, VDD, VDD_SW, VSS           1.21%, 1.15%, 1.27% (limit 1.9%)    top run 16
IR drop, top plus tile, 1.25 x peak             VDD 2.03%, VDD_SW 1.97%, VSS 2.16%  ``ir.py``
die                                             402.192 x 201.096 um, 80,879.2 um²  top run 16, goals
power, workload run                             100.6 mW top, 6.83 mW a tile        runs 16
flat setup, nine sessions                       +28.7 ps (func, SS)                 ``flat.py``
flat hold, nine sessions                        +4.1 ps (func and shift, FF)        ``flat.py``
flat insertion and skew, SS                     444.3 ps, 27.2 ps                   ``clock.py``
port registers to the mean, flat, SS            13.8 ps                             ``clock.py``
placed cells, eight tiles and the top           220,874 (233,778 with taps)         ``instances.py``
mutants of the top, all and control             30 of 30, 19 of 20 (98 survives)    top run 16
coverage of the top, lines and branches         99.1%, 98.1%                        top run 16
bench, twelve runs on the RTL                   8.9 s; longest run 67,373 cycles    top run 16
==============================================  ==================================  ==================

- In shift the flat sessions time every tile's edge: the worst hold into a tile is +16.2 ps at FF
  (``scan_in[3]`` to a flop of ``u_tile1``), and the worst setup into a tile runs from ``scan_en`` to an
  entry clock gate's SE pin (+7,226 ps at SS).
- The scan flush passes on all 32 chains: chains 0 to 23 at 1,168 flops, 24 to 30 at 1,212 or 1,213,
  chain 31 (``rp_clk``) at 57.
- The power-off run passes all nine phases; 5,760 top flops without reset are unwritten through west
  traffic, as before. Its defeated copy fails seven phases, as it must.

3. Attempts stopped before this run
===================================

- 64f992d, ``make signoff``: the top run failed the rebuilt check; the committed bump list was that of
  the earlier outline. Its IR figures read the old feed points, so the run was stopped and the list
  committed anew (8372240).
- 8372240, ``make signoff``: the top run failed one goal, the die at 81,925 um² against 81,700. The
  reset bypass as kit INV and AO22 cells kept synthesis from folding the select into the flops' logic,
  and the spine estimate rose from 1,381 to 1,468 wires at the worst boundary. With the raw pin gated by
  one kit AND2 and the select left to synthesis (fe436c4), the boundary needs 1,335 wires and the die
  is 80,879.2 um²; the crossing check passes.
- At fe436c4 the tile halo of the top's grid is on the north and south edges alone: on all four
  edges, the narrower channels left 22 M6 to M7 vias unbuilt.

4. What is not run
==================

- ``signoff run --release`` was not run on release 1.2.
- ``make handoff-test`` was not run on these views.
