..
   ============================================================================
   vagos_disp_05_signoff.rst
   Top run 05: whole sign-off run, every check but levels passes
   ============================================================================

============================================
Run 05: top sign-off, levels stale
============================================

1. Run
======

``signoff run signoff/vagos_disp.toml -j 8 --record`` from commit d8f6266 on the top built by
``make vagos_disp`` from that commit's files, with the tile's views and GDS of tile run 05. The run took
5,312 s. Its verdict is SIGNOFF FAIL on one check, levels.

2. Results
==========

The checks and their figures are given in the following table.

================================================  ======  ===================================================
Check                                             Result  Figure
================================================  ======  ===================================================
lock, rebuilt, size, design, structure            pass    49,819 cells synthesised, 8,514 registers
bench, coverage, mutants                          pass    12 runs; lines 99.1%, branches 97.5%; mutants 96.7%
                                                          of all, 90% of control
equiv, rtl, gatesim                               pass    gate simulation 24 of 24
crossings, clocks, sdc, constrained, exceptions   pass    5,874 crossings listed; 58,922 timed endpoints
placement, routing, drc, lvs, macros              pass    0 router violations; drc 0 on 160 of 800 windows
parasitics, electrical, corners                   pass
slack                                             pass    setup +58.5 ps (func, SS), hold +5.2 ps (shift, FF)
power, ir, grid                                   pass    103.3 mW; worst static drop 1.46% against 1.9%
goals                                             pass    8 dispatches and 8 issues a cycle
levels                                            FAIL    the tile's run 05 is older than a comment change in
                                                          ``rtl/vagos_pwr_seq.sv`` (commit 1fa6cfc)
================================================  ======  ===================================================

3. Cause and action
===================

- The levels check needs the tile's own whole run on the same RTL files. Tile run 05 predates commit
  1fa6cfc, which changed a comment of the power sequencer, a file that the tile's bench also reads.
- The tile is signed off again (tile run 06) on the same layout, and the top is run again (top run 06).

4. Surviving mutants
====================

The mutant check passes its bars. Three drawn mutants survive; each is listed with why no test within the
specification tells it apart.

- 17: the reset of ``u_regs.u_req_sync``'s first stage is lost. The register port's front end clears its
  request level within two rp_clk edges of reset, so the first stage samples 0 before the core's last
  reset edge whenever ``rst_n`` is low for the 15 ns that the Ports and Registers, section 10.1, ask.
- 99: the clear of a west queue's drain counter is lost. The counter is read only in WDRAIN and WSTART and
  is cleared on entering either, so no output differs.
- 109: the reset of the issue valid flop of ``u_tile2`` is lost. The flop loads the OR of the grant
  flops, which the reset clears, so it is 0 from the second reset edge on. An east tile's reset lasts
  longer than that, in UP_CLK and UP_RST with its clamps on, so no output differs.
