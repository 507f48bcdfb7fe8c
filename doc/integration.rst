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
* The UPF of the hand-off (``vagos_disp.upf``, section 6) describes the
  supplies, the domains PD_TOP and PD_SW, the power states ``run`` (all on)
  and ``off`` (VDD_SW off), and the isolation by the existing clamps with
  their control.
* The clamps are one AND2 for each of the 420 east tile outputs, in PD_TOP,
  clamp value 0. Their control is the sequencer's iso flop AND NOT
  ``scan_en`` (Specification, section 8.4). In the hand-off netlist it is the
  net the UPF names as ``-isolation_signal``, active low at the clamps; the
  net's name is taken from the netlist by the script that writes the UPF,
  since synthesis renamed the RTL's ``clamp_iso``.
* In the netlist of the build of runs 16 (commit fe436c4), 35 of the 420
  east outputs pass one to six buffers on VDD, added by timing repair, before
  their clamp (``vagos_disp.upf`` lists them). The inputs of these buffers
  float while VDD_SW is off. The power-down run shows no unknown past the
  clamps (section 9), but it does not model the current such a floating input
  draws.


2 Power controller protocol
===========================

The chip's power controller drives the block through the register port. The
sequences are given in Ports and Registers, section 9.1, and are repeated here
at the level of register accesses, as the controller must run them. The
register map is given in Ports and Registers, section 8.3, and the fields of
PWR_CTRL and PWR_STAT in section 8.5.

2.1 One register access
-----------------------

Each write or read below is one four-phase access on ``rp_clk`` (Ports and
Registers, section 8.1).

1. Drive ``rp_we_i`` (1 for a write, 0 for a read), ``rp_addr_i`` and
   ``rp_wdata_i``, and raise ``rp_req_i`` in the same cycle.
2. Hold all four until ``rp_ack_o`` = 1. For a read, take ``rp_rdata_o``
   while ``rp_ack_o`` = 1.
3. Lower ``rp_req_i``.
4. Wait until ``rp_ack_o`` = 0 before the next access.

* ``rp_ack_o`` rises at ``rp_clk`` edge P0 + 3 when ``rp_req_i`` is sampled
  high at edge P0, and falls at the first edge that samples ``rp_req_i`` low.
  The next request is taken at P0 + 6 at the earliest (Ports and Registers,
  section 8.2).
* A write is performed at a core edge C3 between P0 and P0 + 1. A PWR_CTRL
  write is seen by the sequencers in the cycle after C3, and a state change
  follows at C3 + 1 at the earliest (Ports and Registers, section 8.2).

2.2 Removing VDD_SW
-------------------

1. Write PWR_CTRL (address 0x48) with sw_off (bit 0) = 1, keeping the west
   qen bits [8], [9], [12] and [13]. With every west queue running the value
   is 0x0000_3301.
2. Read PWR_STAT (address 0x49) until off (bit 1) = 1. ack (bit 0) rises to 1
   with off. DRAIN lasts at least 8 core cycles and until every op already in
   an east queue has issued, so the wait depends on the ops in flight and has
   no fixed bound. The east group reaches OFF 12 ``clk`` edges after the edge
   at which the write is performed at the earliest (DRAIN 8, STOP, CLAMP and
   HOLD 1 each; Ports and Registers, section 9.2). PWR_STAT.state [7:4] reads
   0 in OFF.
3. Remove VDD_SW.

2.3 Restoring VDD_SW
--------------------

1. Restore VDD_SW and wait until it is within its tolerance.
2. Write PWR_CTRL with sw_off = 0, keeping the west qen bits: 0x0000_3300
   with every west queue running.
3. Read PWR_STAT until ack (bit 0) = 0. The east group reaches RUN 10
   ``clk`` edges after the edge at which the write is performed (UP_CLK 4,
   UP_RST 2, UP_ISO 3; Ports and Registers, section 9.2). PWR_STAT.state
   reads 4 in RUN. The east tiles are reset in UP_CLK, with their clocks
   running, and the clamps open at UP_ISO (Specification, section 8.1).

2.4 Rules
---------

* VDD_SW is removed only while PWR_STAT.off = 1.
* sw_off = 0 is written only while VDD_SW is present and stable.
* sw_off = 1 written in UP_CLK or UP_RST returns the group to OFF at the
  next edge. Written in UP_ISO, the step completes and RUN moves to DRAIN.
  sw_off = 0 written in DRAIN returns the group to RUN at the next edge
  (Ports and Registers, section 9.3). The controller therefore reads off = 1
  again before it removes VDD_SW.
* After every reset the east group is OFF and PWR_CTRL.sw_off = 1, whatever
  the supply (Ports and Registers, section 10.4), except that a PWR_CTRL
  write not acknowledged before the reset is performed after it (Ports and
  Registers, sections 10.5 and 10.6). A write acknowledged before the reset
  is not performed again. If VDD_SW is on after a reset, the controller
  restores service by writing sw_off = 0.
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
  640 ps, to balance with the neighbouring blocks of the core (Specification,
  section 13.2).
* ``rp_clk`` is 200 MHz, asynchronous to ``clk``, on the south edge.
* In scan shift both pins carry a 10 ns clock.
* Both clocks run during a reset of both domains. A reset of one domain
  alone stops the other domain's clock (section 4).

The insertion delays of the build of runs 16 (commit fe436c4) are given in
the following table. Each corner was timed in a session of its own, with the
hand-off netlists of both levels linked flat and their SPEF, in mode
``func``. An arrival is taken midway between its early and late values
(derated), from the edge at the clock pin; clock gates are left out. Latest
is the latest late arrival. The figures are ``clock_insertion.tsv`` of
``make handoff``.

.. table:: Clock insertion from the clock pin, every register, flat

   +----------+--------+-----------+-----------+----------------+-----------+-------------+
   | Clock    | Corner | Registers | Mean (ps) | Range (ps)     | Skew (ps) | Latest (ps) |
   +==========+========+===========+===========+================+===========+=============+
   | core_clk | SS     | 36525     | 435.3     | 420.1 to 448.7 | 28.6      | 480.8       |
   +----------+--------+-----------+-----------+----------------+-----------+-------------+
   | core_clk | TT     | 36525     | 329.9     | 318.2 to 341.6 | 23.4      | 365.7       |
   +----------+--------+-----------+-----------+----------------+-----------+-------------+
   | core_clk | FF     | 36525     | 270.6     | 259.9 to 281.2 | 21.3      | 300.7       |
   +----------+--------+-----------+-----------+----------------+-----------+-------------+
   | rp_clk   | SS     | 61        | 423.1     | 419.9 to 423.9 | 4.0       | 449.8       |
   +----------+--------+-----------+-----------+----------------+-----------+-------------+
   | rp_clk   | TT     | 61        | 313.9     | 312.4 to 314.9 | 2.5       | 333.9       |
   +----------+--------+-----------+-----------+----------------+-----------+-------------+
   | rp_clk   | FF     | 61        | 249.3     | 248.2 to 250.5 | 2.2       | 265.3       |
   +----------+--------+-----------+-----------+----------------+-----------+-------------+

* The latest ``core_clk`` arrival, 480.8 ps at SS, is within the 640 ps
  limit, and the skew over all 36,525 registers, 28.6 ps at SS, within the
  120 ps limit (Specification, section 13.2).


4 Reset and test pins
=====================

* ``rst_n`` is asynchronous and active low. It is held low for at least
  15 ns (3 ``rp_clk`` periods) with both clocks running, so that both
  domains see it. A reset of one domain alone stops the other domain's clock
  around the pulse, with the lengths and margins of Ports and Registers,
  section 10.6. A pulse shorter than 15 ns with both clocks running is not
  allowed.
* The first transfer after reset is sampled at the fifth ``clk`` edge that
  sees ``rst_n`` high (edge R5 of Ports and Registers, section 10.2).
* Every reset returns the east group to OFF with PWR_CTRL.sw_off = 1 and
  every west queue to RUN (Ports and Registers, section 10.4), with the
  exception that section 2.4 gives for a PWR_CTRL write. The east tiles
  are not reset by ``rst_n`` while their clocks are stopped; they are reset
  at every power-up, in UP_CLK.
* ``rp_ack_o`` is 0 from P3, the third ``rp_clk`` edge that samples
  ``rst_n`` low, until a request taken after the reset is acknowledged. The
  front end's first round trip after its reset is a flush on its reset
  fields, a read of address 0x00 with no acknowledge.
* A request held high across a reset and not acknowledged before it is
  performed once after it and acknowledged (Ports and Registers, sections
  10.5 and 10.6). A request acknowledged before the reset and still held is
  not performed again and gets no new acknowledge; the next request is
  taken once ``rp_req_i`` has been sampled low (Ports and Registers,
  sections 10.5 and 10.6).
* ``scan_en`` and ``test_mode`` are 0 in functional use. For scan shift both
  are 1 and VDD_SW is on.
* The 32 scan chains are given in Ports and Registers, section 11: three
  for each tile (chains 3q to 3q + 2), seven for the top's ``core_clk``
  flops (24 to 30) and one for its ``rp_clk`` flops (31).


5 Supply pins and bump map
==========================

The block's supply pins are its bump pads on M9. The bump map and its picture
are written by ``make handoff`` from the bump file of the top's grid stage,
which sign-off's IR analysis reads as well. The figures of this section are
those of the build of runs 16 (commit fe436c4): ``vagos_disp_bumps.csv`` and
``tiles.tsv`` of ``make handoff``, printed by ``make handoff-figures``.

* The bumps sit at 50 um pitch over the whole outline of 402.192 x
  201.096 um: 8 columns (x = 26.0 to 376.0 um) and 4 rows (y = 25.5 to
  175.5 um), 32 sites.
* Each pad is 16 um square on M9, centred on its site. The LEF abstract gives
  each of the supply pins VDD, VDD_SW and VSS as its pads, one port a pad.
* Power and ground alternate. Site (i, j), counted from the south-west, is a
  power site when i + j is even.
* Each east tile has one power pad wholly over it, which is VDD_SW. The other
  power pads are VDD and the ground pads VSS.
* Under each pad the top's grid has four 2 um M9 straps (power, ground,
  power, ground at 4 um pitch); sign-off's IR analysis feeds each bump at the
  eight points on the two straps of its own net.

.. table:: Supply pads

   +--------+------+---------------------------------------------------------------+
   | Net    | Pads | Bumps (centre x, y in um)                                     |
   +========+======+===============================================================+
   | VDD    | 12   | B00 (26.0, 25.5), B02 (26.0, 125.5), B05 (76.0, 75.5),        |
   |        |      | B07 (76.0, 175.5), B08 (126.0, 25.5), B10 (126.0, 125.5),     |
   |        |      | B13 (176.0, 75.5), B15 (176.0, 175.5), B18 (226.0, 125.5),    |
   |        |      | B21 (276.0, 75.5), B26 (326.0, 125.5), B29 (376.0, 75.5)      |
   +--------+------+---------------------------------------------------------------+
   | VDD_SW | 4    | B16 (226.0, 25.5) over q2, B23 (276.0, 175.5) over q6,        |
   |        |      | B24 (326.0, 25.5) over q3, B31 (376.0, 175.5) over q7         |
   +--------+------+---------------------------------------------------------------+
   | VSS    | 16   | Every other site: B01, B03, B04, B06, B09, B11, B12, B14,     |
   |        |      | B17, B19, B20, B22, B25, B27, B28, B30                        |
   +--------+------+---------------------------------------------------------------+

.. figure:: images/vagos_disp_bumps.png
   :width: 100%

   Bump map of vagos_disp: pads by net over the tiles, west tiles on VDD (grey)
   and east tiles on VDD_SW (orange). Drawn by ``scripts/handoff/bump_picture.py``
   from ``vagos_disp_bumps.csv`` of the build of runs 13 (commit 421d4d8),
   which predates release 1.2: its outline is 403.488 x 201.744 um and its
   lattice lies 0.5 um east and north of the one given above. ``make
   handoff-doc-picture`` draws it again into ``doc/images``.


6 Hand-off views
================

``make handoff`` builds every hand-off view from the final routed databases
of both levels into one folder, ``build/handoff/``, reads each back once and
fails on a view that is missing or unreadable. Each file is written by a
script of the repository; none is committed. The views are given in the
following table.

.. table:: Hand-off views in build/handoff

   +-----------------------------+-------------------------------------------------------+----------------------------------+
   | File                        | Contents                                              | Written by                       |
   +=============================+=======================================================+==================================+
   | ``vagos_disp.gds``          | The block's stream, the top merged with the eight     | Copy of the top's final merged   |
   |                             | routed tiles                                          | stream (``merge_gds.py``)        |
   +-----------------------------+-------------------------------------------------------+----------------------------------+
   | ``vagos_disp.lef``          | Abstract: outline, each signal pin on its edge and    | ``flow/handoff/lef.tcl``         |
   |                             | layer (M4 west and east, M5 south and north),         |                                  |
   |                             | blockages of M1 to M9, and the supply pins VDD,       |                                  |
   |                             | VDD_SW and VSS as the M9 pads at the bump sites       |                                  |
   +-----------------------------+-------------------------------------------------------+----------------------------------+
   | ``vagos_disp_bumps.csv``    | Bump map: each bump's name, net, centre, pad size,    | ``scripts/handoff/bump_map.py``  |
   |                             | layer and feed points                                 |                                  |
   +-----------------------------+-------------------------------------------------------+----------------------------------+
   | ``vagos_disp_bumps.png``    | Picture of the bump map (section 5)                   | ``scripts/handoff/               |
   |                             |                                                       | bump_picture.py``                |
   +-----------------------------+-------------------------------------------------------+----------------------------------+
   | ``vagos_disp_ss.lib``,      | Timing model of the block at SS, TT and FF, one       | ``flow/handoff/liberty.tcl``     |
   | ``vagos_disp_tt.lib``,      | corner a session, from the hand-off top netlist, its  |                                  |
   | ``vagos_disp_ff.lib``       | SPEF of the corner and the tile's model of the        |                                  |
   |                             | corner                                                |                                  |
   +-----------------------------+-------------------------------------------------------+----------------------------------+
   | ``vagos_disp.v``,           | Final netlists of the top and of the tile             | Copies of the final netlists     |
   | ``vagos_tile.v``            |                                                       |                                  |
   +-----------------------------+-------------------------------------------------------+----------------------------------+
   | ``vagos_disp_SS.spef`` and  | Parasitics of both levels at SS, TT and FF            | Copies of sign-off's extraction  |
   | TT, FF; ``vagos_tile_SS.    |                                                       | of each level                    |
   | spef`` and TT, FF           |                                                       |                                  |
   +-----------------------------+-------------------------------------------------------+----------------------------------+
   | ``vagos_disp.upf``          | Supplies, domains PD_TOP and PD_SW, power states,     | ``flow/handoff/upf.tcl``         |
   |                             | the clamps as isolation with their control            |                                  |
   +-----------------------------+-------------------------------------------------------+----------------------------------+
   | ``vagos_disp.func.sdc``,    | Chip constraints, one file a mode, stand-alone: the   | ``scripts/handoff/sdc.py``       |
   | ``vagos_disp.func_swoff.    | port budgets' reference registers written in, the     |                                  |
   | sdc``, ``vagos_disp.shift.  | clock latency the budgets assume stated, each         |                                  |
   | sdc``                       | exception with its reason                             |                                  |
   +-----------------------------+-------------------------------------------------------+----------------------------------+
   | ``clock_insertion.tsv``,    | Clock insertion by clock and corner (section 3); the  | ``flow/handoff/clocks.tcl``,     |
   | ``clock_reference.tsv``     | budgets' reference registers (section 8)              | ``scripts/handoff/clocks.py``    |
   +-----------------------------+-------------------------------------------------------+----------------------------------+
   | ``power_off.log``,          | Power-down run on the hand-off netlists, and the same | ``make power-off-sim`` and       |
   | ``power_off_defeated.log``  | run with every clamp tied to pass                     | ``make power-off-defeated``      |
   +-----------------------------+-------------------------------------------------------+----------------------------------+
   | ``readback/*.tsv``,         | Read-back results, and one row a view with its size,  | ``flow/handoff/readback_*.tcl``, |
   | ``handoff.tsv``             | checksum and read-back result                         | ``scripts/handoff/               |
   |                             |                                                       | readback_views.py``,             |
   |                             |                                                       | ``report.py``                    |
   +-----------------------------+-------------------------------------------------------+----------------------------------+

* The timing models are written from the flow's constraints without any
  ``set_driving_cell``: a driving cell on the clock port would count into
  every arc, 25 ps on this kit. The flow's constraints leave ``scan_en`` and
  ``test_mode`` free, so the models hold the arcs of every mode; the chip's
  own case analysis selects the mode.
* The timing models leave out the exceptions given with ``-to`` or
  ``-through`` (the layout tool warns so): the reset pin's bound into the two
  synchronisers and the false path from ``scan_en`` to the issue outputs.
  The model is then tighter than the block on those two arcs.
* The parasitics are sign-off's extraction with the kit's one set of
  extraction rules. The three corners' files of a level are therefore the
  same; the corners differ in the cells' Liberty only.
* ``make handoff-figures`` prints every hand-off figure quoted in these notes
  from the files above.

6.1 Read-back
-------------

Each view is read back once as the chip reads it, in the sessions of the
following table. A view that is missing, a read that fails or a check that
fails ends ``make handoff`` with an error; ``handoff.tsv`` gives each view's
result. The counts in the table are those of the build of runs 16 (commit
fe436c4), from ``readback/*.tsv``.

.. table:: Read-back sessions

   +-------------------------------+---------------------------------------------------------------+-----------------------------+
   | Session                       | Reads and checks                                              | Views                       |
   +===============================+===============================================================+=============================+
   | Layout tool, one mode and     | Kit and tile LEF, Liberty of the corner, the top netlist      | ``vagos_disp.v``, SPEF of   |
   | corner a session: ``func`` at | linked (70,258 instances, 8 tiles), the top's SPEF, the       | the top, the three SDC,     |
   | SS, ``func_swoff`` at TT,     | mode's SDC, the UPF: domains, PD_SW's elements, the isolation | UPF                         |
   | ``shift`` at FF               | strategy and its control net in the netlist                   |                             |
   +-------------------------------+---------------------------------------------------------------+-----------------------------+
   | Sign-off's timer (openroad),  | The same netlist, SPEF and SDC with sign-off's settings;      | The three SDC               |
   | the same three sessions       | worst setup and hold within 2 ps of sign-off's                |                             |
   +-------------------------------+---------------------------------------------------------------+-----------------------------+
   | Layout tool's timer, one      | Both netlists linked flat, the top's SPEF and the tile's      | Both netlists, SPEF of both |
   | corner a session              | under each of the eight copies; no loaded driver without      | levels at each corner       |
   |                               | parasitics; every register's clock arrival (section 3)        |                             |
   +-------------------------------+---------------------------------------------------------------+-----------------------------+
   | Layout tool, the chip's view  | Kit LEF and ``vagos_disp.lef``, the three models in their     | LEF, the three Liberty      |
   |                               | corners, a chip netlist holding vagos_disp once, linked: a    | models                      |
   |                               | block of the die's size, 1,792 signal pins all connected,     |                             |
   |                               | the supply pads, each model's pins as the LEF's, paths timed  |                             |
   |                               | through each model                                            |                             |
   +-------------------------------+---------------------------------------------------------------+-----------------------------+
   | Script                        | GDS: one top cell, eight instances of a non-empty tile,       | GDS, LEF, Liberty, bump map |
   |                               | inside the LEF's outline. LEF: every signal pin on its        | and picture                 |
   |                               | edge and layer, blockages on M1 to M9, the supply pads as     |                             |
   |                               | the bump map's, VDD_SW pads over the east tiles. Liberty:     |                             |
   |                               | one cell, the LEF's pins, the kit corner's voltage. Picture:  |                             |
   |                               | a PNG                                                         |                             |
   +-------------------------------+---------------------------------------------------------------+-----------------------------+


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
  constraints, which are the budgets of Ports and Registers, section 2.1,
  counted as section 8 gives them.
* No input is driven faster than through BUFx2_ASAP7_75t_R with its wire,
  and no input changes earlier than its minimum budget after the edge: with
  the inputs' driving cell taken away, hold into the dispatch FIFO misses by
  1.1 ps at FF (section 8.2).


8 Port budgets by mode
======================

The chip constraints (``vagos_disp.func.sdc``, ``vagos_disp.func_swoff.sdc``
and ``vagos_disp.shift.sdc``, section 6) hold the port budgets of Ports and
Registers, sections 2.1 and 2.2. They are the sign-off constraints of each
mode with the reference register written in, so that they source nothing.

8.1 Clock latency the budgets assume
------------------------------------

* Each budget counts from the clock edge at the mean arrival of the top's own
  registers (Ports and Registers, section 2.1), not from the edge at the
  clock pin.
* The constraints name one reference register a clock, the top register
  nearest that mean at every corner:
  ``u_dispatch.u_fifo.match_class_high_o[25]$_DFF_P_/CLK`` for ``core_clk``
  and ``u_rp_front.rdata_q[4]$_DFFE_PP_/CLK`` for ``rp_clk``.
* A chip that times the block flat with the hand-off netlists and SPEF uses
  that register's arrival at each corner, as sign-off does. A chip that
  budgets its neighbours from the clock pin adds the latency of the following
  table to each input budget and to each output's clock-to-output.

.. table:: Latency the budgets assume, from the clock pin

   +----------+--------+---------------------+-------------------------+--------------------------+
   | Clock    | Corner | Top registers' mean | Reference register      | Reference against mean   |
   |          |        | (ps)                | (ps)                    | (ps)                     |
   +==========+========+=====================+=========================+==========================+
   | core_clk | SS     | 439.5               | 439.5                   | +0.0                     |
   +----------+--------+---------------------+-------------------------+--------------------------+
   | core_clk | TT     | 335.2               | 335.2                   | -0.0                     |
   +----------+--------+---------------------+-------------------------+--------------------------+
   | core_clk | FF     | 276.3               | 276.3                   | +0.0                     |
   +----------+--------+---------------------+-------------------------+--------------------------+
   | rp_clk   | SS     | 423.1               | 423.2                   | +0.1                     |
   +----------+--------+---------------------+-------------------------+--------------------------+
   | rp_clk   | TT     | 313.9               | 313.8                   | -0.1                     |
   +----------+--------+---------------------+-------------------------+--------------------------+
   | rp_clk   | FF     | 249.3               | 249.2                   | -0.1                     |
   +----------+--------+---------------------+-------------------------+--------------------------+

The figures are those of the build of runs 16 (commit fe436c4),
``clock_reference.tsv`` of ``make handoff``, from the same sessions as
section 3. Each constraints file states them in its header.

8.2 Budgets
-----------

The budgets of each mode are given in the following table, min / max in ps.
An input delay is the time after the edge at which the input settles; an
output delay is the time the receiver needs before the next edge. Every port
except the clocks is driven by BUFx2_ASAP7_75t_R and every output loaded with
5 fF; both clock pins are driven by BUFx8_ASAP7_75t_R.

.. table:: Port budgets by mode

   +-----------------------------------------------+-----+----------+-----------+-----------------+-----------+
   | Ports                                         | Dir | Clock    | ``func``  | ``func_swoff``  | ``shift`` |
   +===============================================+=====+==========+===========+=================+===========+
   | ``disp_valid_i``, ``disp_slot_i``             | in  | core_clk | 0 / 330   | 0 / 330         | 0 / 2000  |
   +-----------------------------------------------+-----+----------+-----------+-----------------+-----------+
   | ``disp_stall_o``                              | out | core_clk | 0 / 375   | 0 / 375         | 0 / 2000  |
   +-----------------------------------------------+-----+----------+-----------+-----------------+-----------+
   | ``res_valid_i``, ``res_tag_i``                | in  | core_clk | 0 / 450   | 0 / 450         | 0 / 2000  |
   +-----------------------------------------------+-----+----------+-----------+-----------------+-----------+
   | ``iss_valid_o``, ``iss_op_o``                 | out | core_clk | 0 / 375   | 0 / 375         | 0 / 2000  |
   +-----------------------------------------------+-----+----------+-----------+-----------------+-----------+
   | ``rp_req_i``, ``rp_we_i``, ``rp_addr_i``,     | in  | rp_clk   | 0 / 2000  | 0 / 2000        | 0 / 2000  |
   | ``rp_wdata_i``                                |     |          |           |                 |           |
   +-----------------------------------------------+-----+----------+-----------+-----------------+-----------+
   | ``rp_ack_o``, ``rp_rdata_o``                  | out | rp_clk   | 0 / 2000  | 0 / 2000        | 0 / 2000  |
   +-----------------------------------------------+-----+----------+-----------+-----------------+-----------+
   | ``scan_en``                                   | in  | core_clk | 0 / 300   | 0 / 300         | 0 / 2000  |
   |                                               |     |          | (held 0)  | (held 0)        | (free)    |
   +-----------------------------------------------+-----+----------+-----------+-----------------+-----------+
   | ``test_mode``                                 | in  | core_clk | 0 / 300   | 0 / 300         | 0 / 300   |
   |                                               |     |          | (held 0)  | (held 0)        | (held 1)  |
   +-----------------------------------------------+-----+----------+-----------+-----------------+-----------+
   | ``scan_in[30:0]``                             | in  | core_clk | 0 / 375   | 0 / 375         | 0 / 2000  |
   +-----------------------------------------------+-----+----------+-----------+-----------------+-----------+
   | ``scan_out[30:0]``                            | out | core_clk | 0 / 375   | 0 / 375         | 0 / 2000  |
   +-----------------------------------------------+-----+----------+-----------+-----------------+-----------+
   | ``scan_in[31]``                               | in  | rp_clk   | 0 / 375   | 0 / 375         | 0 / 2000  |
   +-----------------------------------------------+-----+----------+-----------+-----------------+-----------+
   | ``scan_out[31]``                              | out | rp_clk   | 0 / 375   | 0 / 375         | 0 / 2000  |
   +-----------------------------------------------+-----+----------+-----------+-----------------+-----------+
   | ``rst_n``                                     | in  | core_clk | 0 / 0     | 0 / 0           | 0 / 2000  |
   +-----------------------------------------------+-----+----------+-----------+-----------------+-----------+
   | ``rst_n``                                     | in  | rp_clk   | none      | none            | 0 / 2000  |
   +-----------------------------------------------+-----+----------+-----------+-----------------+-----------+

* ``clk`` runs at 833.3 ps in ``func`` and ``func_swoff`` and at 10 ns in
  ``shift``; ``rp_clk`` at 5.0 ns and 10 ns. Setup uncertainty is 25 ps and
  hold uncertainty 8 ps on both clocks, with derates of 0.95 and 1.05 on
  cells and nets.
* ``func_swoff`` holds the east tile clock enables at 0 and the clamps on by
  case analysis on the sequencer's flops.
* ``shift`` holds the scan flops' own SE pins at 1 and ``test_mode`` at 1 by
  case analysis, and leaves ``scan_en`` free. The clock gates, whose test
  enable is ``scan_en``, then pass the clock, so every scan flop and every
  chain link is timed, the links into and out of the tiles included
  (Specification, section 10).
* In ``func`` and ``func_swoff`` the reset pin is asynchronous: it is bounded
  by one core period (833.3 ps) into the first stage of each reset
  synchroniser, with no hold check there.
* The register port crossings, ``rp_clk`` to ``core_clk`` and back, are
  bounded by one core period (833.3 ps) without clock latency and have no
  hold check, in every mode; in ``shift`` only from register to register.
* Each exception in the files carries its reason as a comment.
* The table is printed by ``make handoff-figures`` from the three files.
* The minimum budget of 0 ps on ``disp_slot_i`` leaves the least hold margin.
  In the session that writes the FF model, whose constraints have no driving
  cell on the inputs, hold from ``disp_slot_i[290]`` into the dispatch FIFO
  (``u_dispatch.u_fifo.slot_q[1826]``) misses by 1.1 ps at FF in the layout
  tool's timer, and the next two ends by 0.8 ps each (``work/liberty_FF.log``
  of ``make handoff``, the build of runs 16, commit fe436c4). With the
  driving cell of the sign-off constraints the top's hold at FF is +10.0 ps
  (top run 16). The chip therefore drives the dispatch inputs through no
  less delay than a BUFx2_ASAP7_75t_R gives (section 7).


9 What was run on the views
===========================

The views of the build of runs 16 were built and read back by ``make
handoff``, the last part of ``make signoff THREADS=8`` on a clean checkout of
commit fe436c4, from an empty ``build/handoff``; it took 7 min. The views
name their build as that of commit fe436c4 with uncommitted changes: the
one file changed in the checkout is ``runs/signoff.csv``, which sign-off's
``--record`` writes. The figures are in ``handoff.tsv`` and
``readback/*.tsv`` and are printed by ``make handoff-figures``.

9.1 Run
-------

* Every view was written and read back, and every read-back check passed:
  23 views, none failed.
* Stand-alone SDC in sign-off's timer, worst slack against sign-off's run of
  the same mode and corner: ``func`` at SS, setup 39.6 ps (sign-off
  39.6 ps) and hold 31.9 ps (31.9 ps); ``func_swoff`` at TT, setup 171.6 ps
  (171.7 ps) and hold 18.5 ps (18.7 ps); ``shift`` at FF, setup 439.3 ps
  (439.3 ps) and hold 10.0 ps (10.0 ps).
* Power-down run on the hand-off netlists (``make power-off-sim``): PASSED
  in every phase, 102 s, 3.9 GB. No unknown value reached an always-on flop
  or an output while VDD_SW was off, across a reset while off, or after
  power-up.
* The same run with every clamp tied to pass (``make power-off-defeated``,
  shortened as in vagos-disp Power-Off Simulation on Netlist, section 6):
  FAILED in 7 phases, as required, with unknown values at 5,044 always-on
  flops and 816 output bits in the first phase off; 66 s.
* Checks of the hand-off scripts on bad inputs (``make handoff-test``): a bump
  filed under the wrong net, an exception without its reason and a helper
  variable left in an SDC each fail their script; a missing view fails the
  table. ``make signoff`` does not run them, and they were not run on the
  views of runs 16.

9.2 Not run
-----------

* No chip was floorplanned, routed or checked for DRC and LVS with the LEF
  abstract; it was read and linked only. Its obstruction covers the whole
  outline on each layer in use, the pin shapes included, as the layout tool
  writes an abstract; the top routed to the tile's abstract of the same form,
  but a chip router that treats such an overlap as blocked was not tried.
* The timing models were not compared with flat timing of the block, and the
  SDC was read in the project's two timers only. The layout tool's own timer
  reads the same files, with the tile's Liberty model, with 24.2 ps of setup
  slack in ``func`` at SS (``readback/top_func.tsv``), against sign-off's
  39.6 ps; the figures compared with sign-off are those of sign-off's timer.
* The UPF was read by the layout tool only. No power-aware simulation reads
  it: the power-down run forces the east tiles unknown from the bench, and
  does not model the current drawn by the buffers whose inputs float while
  VDD_SW is off (section 1).
* The GDS was not run through DRC or LVS again. It is the stream that
  sign-off's run of the same build checked.
* The three corners' SPEF of a level come from one extraction (section 6);
  no corner-specific extraction exists for this kit.


10 Stall counter
================

The register STALL_CNT at 0x4B (vagos-disp Ports and Registers, section 8.7)
counts the cycles in which the block stalls rename. Its counter is part of
the top's RTL and is built with the rest of the top (vagos-disp
Specification, section 17). For the chip it means the following.

* A write of any value to 0x4B clears the count. Addresses 0x4C to 0xFF are
  unlisted and read 0.
* It adds no port, pin, bump, supply, clock, reset or mode, and no crossing.
  The budgets and the clock latency they assume (section 8) do not depend on
  it.
* Its 38 flops are scan flops on the top's ``core_clk`` chains (24 to 30).
* The hand-off figures of these notes are those of the build of runs 16
  (commit fe436c4), whose RTL holds the counter and the present register
  port front end (Ports and Registers, sections 8.2 and 10.5). The bump
  picture of section 5 alone predates release 1.2.
