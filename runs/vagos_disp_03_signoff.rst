.. ============================================================================
.. vagos_disp_03_signoff.rst
.. Top run 03: second whole sign-off run, static drop over the share
.. ============================================================================

======================================================
Run 03: top sign-off, second try, drop over its share
======================================================

1. Run
======

``signoff run signoff/vagos_disp.toml -j 4`` on the layout with the fixes of run 02 (buffers named
apart from their nets, the stream merged by ``merge_gds.py``, the register port's tree balanced to
core_clk, the last leaf delay trimmed). It was stopped after 1 hour 45 minutes, with drc on 90 of
its 160 windows, once every other check but mutants had reported and the drop had shown that the grid
must change, which asks for a new stream in any case.

2. Results
==========

The checks that reported are listed below.

================  ======  ========================================================================
Check             Status  Figure or cause
================  ======  ========================================================================
ir                OPEN    VDD 2.80%, VDD_SW 2.04%, VSS 3.13% against the top's 1.9%
slack             OPEN    hold in shift -13.1 ps (SS), -24.7 ps (TT), -35.3 ps (FF): 2 endpoints,
                          rst_n into the first stages of the two reset synchronisers
structure         OPEN    20 unread bits of rp_wdata_i, not listed under [[allow]]
crossings         OPEN    5,872 crossings between core_clk and rp_clk with no [[crossing]] entry
equiv, rtl,       FAIL    only "nothing fails under the pending row": the rows of run 02 stand
power,                    while the checks pass
parasitics,
gatesim
placement, grid,  PASS    func setup +112.1 ps at SS, hold +8.8 ps at FF; 0 router markers
lvs, routing,
electrical,
corners, bench,
coverage, macros
================  ======  ========================================================================

The tree fix of run 02 took the shift hold misses from 135 endpoints to these 2. The flow's own
constraints take the reset pin into the synchronisers out of hold (asynchronous pin), and the
shift constraints do not; in shift test_mode takes the reset around the synchronisers.

3. Diagnosis of the drop
========================

The drop was read again with the same inputs (sign-off's per-instance power, its layer resistances
and the bump sources) in an OpenROAD session on run 03's layout, each time with one group of layers
taken as ideal. The worst places were clock leaf buffers and FIFO cells of the dense west end of the
spine (95.6, 99.1 um).

==============================================  =======  =======  ==========
Variant (VDD unless named)                      VDD      VSS      VDD_SW
==============================================  =======  =======  ==========
run 03 grid                                     2.80%    3.13%    2.04%
M8, M9, V8 ideal                                2.02%             0.75%
M7, V6, V7 ideal                                2.00%             1.67%
M5, M6, V5 ideal                                1.04%
M1, M2, V1 to V4 ideal                          1.43%
M5 and M6 at 5.4 um added                       1.64%    1.84%
new grid, rebuilt layout                        1.11%    1.10%    1.42%
==============================================  =======  =======  ==========

The new grid (``3_pdn.tcl``) puts M5 and M6 at 5.4 um as in the tile, and gives M8 and M9 twelve
straps in each 50 um where they had six. On the rebuilt layout the same reading matched 66.5 mW of
the 74.4 mW on VDD by instance name (repair renamed the rest), so VDD there is an estimate; VDD_SW
(the four east tiles, 28.2 mW) matched in full. Global routing still left no overflow in the spine
(tightest place 113%), and the extracted setup and hold of the flow read +40.3 ps and +8.8 ps.

4. Not checked here
===================

- drc on 70 of 160 windows and mutants did not report; clocks, sdc, constrained, exceptions,
  levels and goals had not reported either.
- The synchroniser hold in shift is left to the shift constraints (see the report of this work).
