..
   ============================================================================
   integration.rst
   Chip integration notes for vagos-disp
   ============================================================================

=============================
vagos-disp Integration Notes
=============================

vagos-disp is placed once in each of the 96 cores, between rename on its west
side and the execution ports on its north and south sides. Four of its eight
scheduler tiles (q2, q3, q6 and q7, the east half) sit on the core's switched
supply, which the chip's power controller removes at the package with the
core's floating-point and vector half. The block itself switches nothing. It
drains the east queues, stops their clocks and clamps their outputs on
request, and reports when the supply may go. The ports and registers are
specified in vagos-disp Ports and Registers.


1 Supplies
==========

The block has three supply nets, given in the following table.

.. table:: Supplies

   +--------+----------------------+---------------------------------------------------------------------------+
   | Net    | Kind                 | Feeds                                                                     |
   +========+======================+===========================================================================+
   | VDD    | always on            | The top (FIFO, matcher, crossbar, tag registers, register port,           |
   |        |                      | sequencers, clamps, tile clock gates) and the west tiles q0, q1, q4 and   |
   |        |                      | q5                                                                        |
   +--------+----------------------+---------------------------------------------------------------------------+
   | VDD_SW | switched off the die | The east tiles q2, q3, q6 and q7                                          |
   +--------+----------------------+---------------------------------------------------------------------------+
   | VSS    | common               | Everything, joined in metal across both domains                           |
   +--------+----------------------+---------------------------------------------------------------------------+

* No power switch, level shifter or isolation cell is inside the block. Both
  domains run at the same voltage, and the clamps are ordinary gates in the
  always-on top.
* The UPF of the hand-off describes the domains PD_TOP and PD_SW, their
  supplies and the isolation by the existing clamps.


2 Power controller protocol
===========================

The chip's power controller drives the block through the register port. The
sequences are given in Ports and Registers, section 9.1, and are repeated here
as the controller must run them.

2.1 Removing VDD_SW
-------------------

1. Write PWR_CTRL (address 0x48) with sw_off = 1, keeping the west qen bits.
2. Poll PWR_STAT (address 0x49) until off (bit 1) = 1. DRAIN lasts at least
   8 core cycles and until every op already in an east queue has issued, so
   the wait depends on the ops in flight and has no fixed bound. The east
   group reaches OFF 12 ``clk`` edges after the edge at which the write is
   performed at the earliest.
3. Remove VDD_SW.

2.2 Restoring VDD_SW
--------------------

1. Restore VDD_SW and wait until it is within its tolerance.
2. Write PWR_CTRL with sw_off = 0.
3. Poll PWR_STAT until ack (bit 0) = 0. The east group reaches RUN 10
   ``clk`` edges after the edge at which the write is performed.

2.3 Rules
---------

* VDD_SW is removed only while PWR_STAT.off = 1.
* sw_off = 0 is written only while VDD_SW is present and stable.
* After every reset the east group is OFF and PWR_CTRL.sw_off = 1, whatever
  the supply. If VDD_SW is on after a reset, the controller restores service
  by writing sw_off = 0.
* While the east group is out of service, an op whose class allows only east
  queues stops dispatch and sets ERR_STAT.no_queue. The op-class table
  (CLASS registers) must allow a west queue for every class that can appear
  while VDD_SW is off.
* This covers ops already accepted by the block. An op of such a class that
  was transferred before the write of sw_off = 1 and not yet placed in a
  queue also waits, and stops every younger op, until the east group is back
  in RUN. Before it requests the power-down, the controller therefore has
  rename stop the traffic of every class that reaches only east queues, or
  rewrites those classes' CLASS entries to allow a west queue. The same holds
  for a west queue stopped by its qen bit.


3 Clocks
========

* ``clk`` is the core clock, 1.2 GHz, and enters at the south-east corner,
  where the core's clock spine ends. It is driven by a BUFx8_ASAP7_75t_R or
  an equal driver.
* The insertion delay from the corner pin to every register is at most
  640 ps, to balance with the neighbouring blocks of the core.
* ``rp_clk`` is 200 MHz, asynchronous to ``clk``, on the south edge.
* In scan shift both pins carry a 10 ns clock.
* Both clocks run during reset.


4 Reset and test pins
=====================

* ``rst_n`` is asynchronous and active low. It is held low for at least
  15 ns (3 ``rp_clk`` periods) with both clocks running, so that both
  domains see it.
* The first transfer after reset is sampled at the fifth ``clk`` edge that
  sees ``rst_n`` high (edge R5 of Ports and Registers, section 10.2).
* ``scan_en`` and ``test_mode`` are 0 in functional use. For scan shift both
  are 1 and VDD_SW is on.
* The 32 scan chains are given in Ports and Registers, section 11: three
  for each tile (chains 3q to 3q + 2), seven for the top's ``core_clk``
  flops (24 to 30) and one for its ``rp_clk`` flops (31).


5 Bumps
=======

The bumps sit at 50 um pitch over the whole outline, as given in the
following table. The figures come from the top's power grid, on a die of
395.064 x 197.532 um.

.. table:: Bumps

   +--------+-------+----------------------------------------------------------+
   | Net    | Sites | Where                                                    |
   +========+=======+==========================================================+
   | VDD_SW | 4     | One over each east tile                                  |
   +--------+-------+----------------------------------------------------------+
   | VDD    | 12    | The other power sites of the lattice                     |
   +--------+-------+----------------------------------------------------------+
   | VSS    | 16    | Alternating with the power sites                         |
   +--------+-------+----------------------------------------------------------+

The lattice has 8 columns (x = 22.5 to 372.5 um) and 4 rows (y = 24.0 to
174.0 um). Site (i, j), counted from the south-west, is a power site when
i + j is even. Each pad is 16 um wide, and the sign-off IR analysis feeds each
bump at eight points on the M9 straps of its net under the pad. The final
bump map is part of the abstract and replaces this table.


6 Hand-off views
================

The Makefile builds the hand-off views from the final routed databases of
both levels. They are given in the following table.

.. table:: Hand-off views

   +-----------------------+-----------------------------------------------------------------------------------+
   | View                  | Contents                                                                          |
   +=======================+===================================================================================+
   | GDS                   | The block with the eight tiles merged, at the top level                           |
   +-----------------------+-----------------------------------------------------------------------------------+
   | LEF abstract          | Outline, pins by edge and layer, blockages of M1 to M7, supply pins VDD, VDD_SW   |
   |                       | and VSS, and the bump map                                                         |
   +-----------------------+-----------------------------------------------------------------------------------+
   | Liberty               | Timing model of the block at SS and FF, for each mode                             |
   +-----------------------+-----------------------------------------------------------------------------------+
   | Netlist               | Final netlist of the top with the tile netlist                                    |
   +-----------------------+-----------------------------------------------------------------------------------+
   | SPEF                  | Extracted parasitics of both levels                                               |
   +-----------------------+-----------------------------------------------------------------------------------+
   | SDC                   | Constraints for the chip by mode (``func``, ``func_swoff``, ``shift``), with the  |
   |                       | port budgets of Ports and Registers, section 2.1                                  |
   +-----------------------+-----------------------------------------------------------------------------------+
   | UPF                   | Power domains, supplies and isolation                                             |
   +-----------------------+-----------------------------------------------------------------------------------+
   | Power-down simulation | Four-state run on the final netlist with the east tiles' outputs forced unknown   |
   |                       | while off and west traffic at full rate, showing that no unknown reaches an       |
   |                       | always-on flop or an output                                                       |
   +-----------------------+-----------------------------------------------------------------------------------+

None of these views has been built yet for the block. The tile's abstract
and timing models exist for the top's own flow. Each view is listed with its
run once it has been built.


7 What the chip must guarantee
==============================

The block relies on the following from its neighbours and the chip.

* Rename sets each slot's ready bits from every result tag presented on
  ``res_valid_i`` and ``res_tag_i`` before the slot's transfer cycle, and
  keeps them up to date while the slot is stalled. Tags in the transfer cycle
  and later are the block's (Ports and Registers, section 5.3).
* A valid result tag equal to a waiting source of a slot is never presented
  in the cycle just before the slot's transfer cycle when that source waits
  on a later producer of the same tag value. The block wakes a waiting source
  on an equal tag of that cycle (Ports and Registers, section 5.3), so such a
  slot would issue before its source is written.
* Rename presents a stalled op again before any younger op.
* The execution ports take every issued op in its cycle. There is no
  back-pressure on ``iss_valid_o``.
* The register port is driven four-phase. The requester holds ``rp_we_i``,
  ``rp_addr_i`` and ``rp_wdata_i`` with ``rp_req_i`` high until
  ``rp_ack_o`` rises, and starts a new request only after ``rp_ack_o`` has
  fallen.
* VDD_SW is removed only while PWR_STAT.off = 1, and restored before sw_off
  is written to 0.
* ``rst_n`` meets the width of section 4, and ``scan_en`` and ``test_mode``
  are 0 in functional use.
* The ports see the drivers, loads and delays assumed by the block's
  constraints, which are the budgets of Ports and Registers, section 2.1.
