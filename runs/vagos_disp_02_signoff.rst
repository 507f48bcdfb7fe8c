..
   ============================================================================
   vagos_disp_02_signoff.rst
   Top run 02: first whole sign-off run of the top
   ============================================================================

=================================
Run 02: top sign-off, first run
=================================

1. Run
======

``signoff run signoff/vagos_disp.toml -j 4`` on the routed top of run 01 (``final.def``, ``final.gds`` and
``1_synth.v`` built from the RTL of commit e314b84 and the stage scripts before commit 46ae5fc), with the
tile's views and GDS of tile run 05. The checks listed below had ended after 2,494 s; the rest of the run
(routing, DRC, clocks, SDC, constraints, exceptions, mutants, levels) was still going when the work stopped,
so its verdict is not recorded.

2. Checks ended
===============

The following table gives each check that had ended, with its result.

==============================================  ========  ==========================================================
Check                                           Result    Cause
==============================================  ========  ==========================================================
lock, rebuilt, size, design                     pass
placement, grid, LVS, macros                    pass
bench, coverage                                 pass      eleven runs; lines and branches over 90%
electrical, corners                             pass
rtl, structure, crossings, equiv, power, ir     error     the netlist reader stopped: a clock buffer and its output
                                                          net were both named ``clk_branch_east``
gatesim                                         error     11 of 12 items; the final netlist's runs stopped on the
                                                          same name
parasitics                                      fail      15 clock nets of the trunk and H-tree without parasitics,
                                                          the nets that shared their names with their buffers
slack                                           fail      hold in shift: -198.5 ps at SS, -148.9 ps at TT, -121.8 ps
                                                          at FF; rst_n into ``u_core_rst_sync.stage1_q``; 62, 75 and
                                                          135 endpoints, on flops off the scan chains
==============================================  ========  ==========================================================

3. Diagnosis and fix
====================

The trunk's buffers were created with the name of the net they drive. Verilog keeps nets and cells in
one name space, so the written netlist held both under one name. Commit 46ae5fc creates each buffer as
``NAME_buffer`` driving net ``NAME``; the top has not been routed and signed off again since.

The shift-mode hold misses lie on paths that the flow's hold repair did not reach: rst_n into the reset
synchronisers' first stage, and the register file's flops behind the test-mode reset bypass. Not fixed.
