..
   ============================================================================
   interface.rst
   Ports, registers and port-visible behaviour of vagos-disp
   ============================================================================

==============================
vagos-disp Ports and Registers
==============================

vagos-disp is the dispatch crossbar and scheduler bank of an 8-wide server
core. It accepts up to eight micro-ops a cycle from rename, places each in one
of eight scheduler queues (q0 to q7, one tile each), wakes their sources from
eight result tags a cycle, and issues up to one op a cycle from each queue to
its execution port. The four east queues (q2, q3, q6, q7) sit on the switched
supply VDD_SW and can be powered down through the register port.

This document states what is seen at the ports and registers of both levels,
``vagos_disp`` and ``vagos_tile``. The testbench and the reference model are
written from it. The internal structure is given in the vagos-disp
Specification.


1 Conventions
=============

1.1 Clocks and edges
--------------------

* ``clk`` carries the core clock ``core_clk``, 1.2 GHz (833.3 ps).
* ``rp_clk`` carries the register port clock, 200 MHz (5.0 ns), asynchronous
  to ``core_clk``.
* Every flop samples on the rising edge. An edge is named by a number counted
  from a reference edge (edge 0). "After edge n" means the cycle that begins
  at edge n.
* A latency of N cycles means that an output is launched by the Nth
  ``core_clk`` edge after the edge that samples the input.

1.2 Lanes, queues and ports
---------------------------

* Lanes 0 to 7 of a dispatch group. Lane 0 is the oldest. Lane k is
  ``disp_slot_i[96k+95:96k]``.
* Queues q0 to q7, tiles ``u_tile0`` to ``u_tile7``. The south row holds q0
  to q3 and the north row q4 to q7. Column = q mod 4, west (0) to east (3).
* West queues on VDD are q0, q1, q4 and q5. East queues on VDD_SW are q2, q3,
  q6 and q7.
* Each queue has two write ports. Write port w = 2q + p (p = 0 or 1). Port 0
  of a queue is the older of the two in a cycle.
* Result tag k is ``res_tag_i[10k+9:10k]`` with ``res_valid_i[k]``.

1.3 Sizing parameter
--------------------

``QUEUE_ENTRIES`` is the number of entries of a queue. It is a parameter of
``vagos_tile`` with default 28 and accepted range 14 to 28, and it is never
overridden at instantiation. The block is built at 28 (Specification, section
16). Every figure below that depends on it is written with its name, and every
rule holds at any value of the range.


2 Ports of vagos_disp
=====================

2.1 Port list
-------------

The top level has the following ports. Budgets are the external delays
assumed at the pin, minimum and maximum, counted from the clock edge at the
mean arrival at the port registers. An input delay is the time after the edge
at which the input settles. An output delay is the time the receiver needs
before the next edge.

.. table:: Ports of vagos_disp

   +------------------+-------+-----+------------+----------+-------------------+--------------------------------+
   | Port             | Width | Dir | Edge       | Clock    | Budget (min /     | Function                       |
   |                  |       |     |            |          | max)              |                                |
   +==================+=======+=====+============+==========+===================+================================+
   | ``clk``          | 1     | in  | south-east | core_clk | driver            | Core clock, 833.3 ps           |
   |                  |       |     | corner     |          | BUFx8_ASAP7_75t_R |                                |
   +------------------+-------+-----+------------+----------+-------------------+--------------------------------+
   | ``rp_clk``       | 1     | in  | south      | rp_clk   | driver            | Register port clock, 5.0 ns    |
   |                  |       |     |            |          | BUFx8_ASAP7_75t_R |                                |
   +------------------+-------+-----+------------+----------+-------------------+--------------------------------+
   | ``rst_n``        | 1     | in  | south      | none     | asynchronous      | Reset, active low (section 10) |
   +------------------+-------+-----+------------+----------+-------------------+--------------------------------+
   | ``disp_valid_i`` | 8     | in  | west       | core_clk | in 0 / 330 ps     | Lane k holds a micro-op        |
   +------------------+-------+-----+------------+----------+-------------------+--------------------------------+
   | ``disp_slot_i``  | 768   | in  | west       | core_clk | in 0 / 330 ps     | Eight 96-bit slots (section 4) |
   +------------------+-------+-----+------------+----------+-------------------+--------------------------------+
   | ``disp_stall_o`` | 8     | out | west       | core_clk | out 0 / 375 ps    | Lane k is not accepted this    |
   |                  |       |     |            |          |                   | cycle (from flops)             |
   +------------------+-------+-----+------------+----------+-------------------+--------------------------------+
   | ``res_valid_i``  | 8     | in  | east       | core_clk | in 0 / 450 ps     | Result tag k is valid          |
   +------------------+-------+-----+------------+----------+-------------------+--------------------------------+
   | ``res_tag_i``    | 80    | in  | east       | core_clk | in 0 / 450 ps     | Eight 10-bit result tags       |
   +------------------+-------+-----+------------+----------+-------------------+--------------------------------+
   | ``iss_valid_o``  | 8     | out | q0..q3     | core_clk | out 0 / 375 ps    | Queue q issues an op this      |
   |                  |       |     | south,     |          |                   | cycle (from flops)             |
   |                  |       |     | q4..q7     |          |                   |                                |
   |                  |       |     | north      |          |                   |                                |
   +------------------+-------+-----+------------+----------+-------------------+--------------------------------+
   | ``iss_op_o``     | 768   | out | q0..q3     | core_clk | out 0 / 375 ps    | Op of queue q at               |
   |                  |       |     | south,     |          |                   | ``[96q+95:96q]`` (from flops)  |
   |                  |       |     | q4..q7     |          |                   |                                |
   |                  |       |     | north      |          |                   |                                |
   +------------------+-------+-----+------------+----------+-------------------+--------------------------------+
   | ``rp_req_i``     | 1     | in  | south      | rp_clk   | in 0 / 2.0 ns     | Register request (four-phase)  |
   +------------------+-------+-----+------------+----------+-------------------+--------------------------------+
   | ``rp_we_i``      | 1     | in  | south      | rp_clk   | in 0 / 2.0 ns     | 1 = write, 0 = read            |
   +------------------+-------+-----+------------+----------+-------------------+--------------------------------+
   | ``rp_addr_i``    | 8     | in  | south      | rp_clk   | in 0 / 2.0 ns     | Word address (section 8)       |
   +------------------+-------+-----+------------+----------+-------------------+--------------------------------+
   | ``rp_wdata_i``   | 32    | in  | south      | rp_clk   | in 0 / 2.0 ns     | Write data                     |
   +------------------+-------+-----+------------+----------+-------------------+--------------------------------+
   | ``rp_ack_o``     | 1     | out | south      | rp_clk   | out 0 / 2.0 ns    | Access done (from a flop)      |
   +------------------+-------+-----+------------+----------+-------------------+--------------------------------+
   | ``rp_rdata_o``   | 32    | out | south      | rp_clk   | out 0 / 2.0 ns    | Read data, zero while          |
   |                  |       |     |            |          |                   | ``rp_ack_o`` is 0 (from flops) |
   +------------------+-------+-----+------------+----------+-------------------+--------------------------------+
   | ``scan_en``      | 1     | in  | south      | core_clk | 0 in func, 1 in   | Scan shift enable (section 11) |
   |                  |       |     |            |          | shift             |                                |
   +------------------+-------+-----+------------+----------+-------------------+--------------------------------+
   | ``test_mode``    | 1     | in  | south      | core_clk | 0 in func, 1 in   | Reset synchroniser bypass for  |
   |                  |       |     |            |          | shift             | scan                           |
   +------------------+-------+-----+------------+----------+-------------------+--------------------------------+
   | ``scan_in``      | 32    | in  | south      | core_clk | in 0 / 375 ps     | Chain k input                  |
   |                  |       |     |            | (chains  | (func), 0 / 2.0   |                                |
   |                  |       |     |            | 0 to     | ns (shift)        |                                |
   |                  |       |     |            | 30),     |                   |                                |
   |                  |       |     |            | rp_clk   |                   |                                |
   |                  |       |     |            | (31)     |                   |                                |
   +------------------+-------+-----+------------+----------+-------------------+--------------------------------+
   | ``scan_out``     | 32    | out | south      | core_clk | out 0 / 375 ps    | Chain k output                 |
   |                  |       |     |            | (chains  | (func), 0 / 2.0   |                                |
   |                  |       |     |            | 0 to     | ns (shift)        |                                |
   |                  |       |     |            | 30),     |                   |                                |
   |                  |       |     |            | rp_clk   |                   |                                |
   |                  |       |     |            | (31)     |                   |                                |
   +------------------+-------+-----+------------+----------+-------------------+--------------------------------+

2.2 Electrical conditions
-------------------------

* Every port except the clocks is driven by BUFx2_ASAP7_75t_R and every
  output is loaded with 5 fF, which stands for the neighbouring blocks of the
  core.
* ``clk`` and ``rp_clk`` are driven by BUFx8_ASAP7_75t_R.
* In shift mode both clock pins carry a 10 ns clock, and every other port
  has a budget of 0 / 2.0 ns in and out, on ``core_clk`` or, for the
  register port and chain 31, on ``rp_clk``.

2.3 Supplies
------------

* VDD, always on, feeds the top, the west tiles (q0, q1, q4, q5), the clamps,
  the power sequencer and the tile clock gates.
* VDD_SW, switched off the die, feeds the east tiles (q2, q3, q6, q7).
* VSS is common to both.


3 Ports of vagos_tile
=====================

The tile is hardened once and placed eight times. It has the following ports.
Budgets are the tile's share of the top's cycle in mode ``func``, counted from
the mean clock arrival at the tile's port registers. The issue pins face the
die edge and every other pin faces the spine.

.. table:: Ports of vagos_tile

   +-----------------+-------+-----+--------------+-------------------+----------------------------------------+
   | Port            | Width | Dir | Clock        | Budget (min /     | Function                               |
   |                 |       |     |              | max)              |                                        |
   +=================+=======+=====+==============+===================+========================================+
   | ``clk``         | 1     | in  | core_clk     | driver            | Tile clock from the tile's clock gate  |
   |                 |       |     | (gated in    | BUFx8_ASAP7_75t_R | in the top                             |
   |                 |       |     | the top)     |                   |                                        |
   +-----------------+-------+-----+--------------+-------------------+----------------------------------------+
   | ``rst_ni``      | 1     | in  | core_clk     | in 0 / 300 ps     | Synchronous reset, active low, from a  |
   |                 |       |     |              |                   | top flop                               |
   +-----------------+-------+-----+--------------+-------------------+----------------------------------------+
   | ``wr_valid_i``  | 2     | in  | core_clk     | in 0 / 450 ps     | Write port p carries a slot            |
   +-----------------+-------+-----+--------------+-------------------+----------------------------------------+
   | ``wr_slot_i``   | 192   | in  | core_clk     | in 0 / 450 ps     | Slot of write port p at                |
   |                 |       |     |              |                   | ``[96p+95:96p]``                       |
   +-----------------+-------+-----+--------------+-------------------+----------------------------------------+
   | ``res_valid_i`` | 8     | in  | core_clk     | in 0 / 300 ps     | Result tag k is valid (from the top's  |
   |                 |       |     |              |                   | E0 register)                           |
   +-----------------+-------+-----+--------------+-------------------+----------------------------------------+
   | ``res_tag_i``   | 80    | in  | core_clk     | in 0 / 300 ps     | Eight 10-bit result tags               |
   +-----------------+-------+-----+--------------+-------------------+----------------------------------------+
   | ``free_o``      | 5     | out | core_clk     | out 0 / 400 ps    | Number of entries not valid (from a    |
   |                 |       |     |              |                   | flop)                                  |
   +-----------------+-------+-----+--------------+-------------------+----------------------------------------+
   | ``iss_valid_o`` | 1     | out | core_clk     | out 0 / 425 ps    | An op is issued this cycle (from a     |
   |                 |       |     |              |                   | flop)                                  |
   +-----------------+-------+-----+--------------+-------------------+----------------------------------------+
   | ``iss_op_o``    | 96    | out | core_clk     | out 0 / 425 ps    | Issued op, zero while ``iss_valid_o``  |
   |                 |       |     |              |                   | is 0 (from flops)                      |
   +-----------------+-------+-----+--------------+-------------------+----------------------------------------+
   | ``scan_en``     | 1     | in  | shift clock  | shift only        | Scan shift enable, also the test       |
   |                 |       |     |              |                   | enable of the entry clock gates        |
   +-----------------+-------+-----+--------------+-------------------+----------------------------------------+
   | ``scan_in``     | 3     | in  | core_clk     | in 0 / 450 ps;    | Chain j input (j = 0 to 2)             |
   |                 |       |     |              | 0 / 3.0 ns in     |                                        |
   |                 |       |     |              | shift             |                                        |
   +-----------------+-------+-----+--------------+-------------------+----------------------------------------+
   | ``scan_out``    | 3     | out | core_clk     | out 0 / 400 ps;   | Chain j output                         |
   |                 |       |     |              | 0 / 3.0 ns in     |                                        |
   |                 |       |     |              | shift             |                                        |
   +-----------------+-------+-----+--------------+-------------------+----------------------------------------+

Every tile port except ``clk`` is driven by BUFx2_ASAP7_75t_R and loaded with
5 fF, as at the top. In mode ``shift`` the scan ports have 3.0 ns of the 10 ns
period outside the tile, and the other ports keep their ``func`` budgets. The
reasons for each budget are given in the Specification, section 9.


4 Slot format
=============

A slot is 96 bits wide. The fields are given in the following table. The
issued op has the same format.

.. table:: Slot fields

   +----------+---------+-------+------------------------------------------------------------+
   | Field    | Bits    | Width | Meaning                                                    |
   +==========+=========+=======+============================================================+
   | CLASS    | [5:0]   | 6     | Op class (64 classes), which selects the class table entry |
   +----------+---------+-------+------------------------------------------------------------+
   | SRC1     | [15:6]  | 10    | Tag of source 1 in the 1,024-entry physical register file  |
   +----------+---------+-------+------------------------------------------------------------+
   | SRC1_RDY | [16]    | 1     | Source 1 is ready                                          |
   +----------+---------+-------+------------------------------------------------------------+
   | SRC2     | [26:17] | 10    | Tag of source 2                                            |
   +----------+---------+-------+------------------------------------------------------------+
   | SRC2_RDY | [27]    | 1     | Source 2 is ready                                          |
   +----------+---------+-------+------------------------------------------------------------+
   | DST      | [37:28] | 10    | Destination tag                                            |
   +----------+---------+-------+------------------------------------------------------------+
   | ROB      | [46:38] | 9     | Reorder buffer index                                       |
   +----------+---------+-------+------------------------------------------------------------+
   | OPCODE   | [54:47] | 8     | Opcode                                                     |
   +----------+---------+-------+------------------------------------------------------------+
   | IMM      | [86:55] | 32    | Immediate                                                  |
   +----------+---------+-------+------------------------------------------------------------+
   | FLAGS    | [95:87] | 9     | Flags                                                      |
   +----------+---------+-------+------------------------------------------------------------+

The block reads CLASS, SRC1, SRC1_RDY, SRC2 and SRC2_RDY. It carries every
other bit unchanged from ``disp_slot_i`` to ``iss_op_o``.


5 Dispatch port
===============

5.1 Handshake
-------------

* Lane i transfers in a cycle when ``disp_valid_i[i]`` = 1 and
  ``disp_stall_o[i]`` = 0 in that cycle. The transfer cycle of an op is that
  cycle, and the edge that closes it is the transfer edge.
* A group may have any subset of lanes valid. A lane with
  ``disp_valid_i[i]`` = 0 carries nothing and is never dispatched.
* Order is program order. Every op transferred at a later edge is younger,
  and within one transfer edge a lower lane is older.
* While ``disp_stall_o[i]`` = 1 the block ignores lane i. Rename presents a
  stalled op again before any younger op, and may change its ready bits while
  it waits (section 5.3).
* Every transferred op is issued exactly once, except for ops discarded by a
  reset (section 10).

5.2 Stall
---------

* ``disp_stall_o`` comes straight from flops. It is a thermometer, so a stall on
  lane i implies a stall on every younger lane.
* In this design all eight bits always carry the same value. The whole group
  is stalled when the dispatch FIFO could not take a whole group at the next
  edge. A value of 0 guarantees that every valid lane is accepted.
* The stall never depends on the matcher's result in the same cycle. A slot
  that finds no write port waits inside the block, and the block stalls rename
  only when its FIFO fills.
* The dispatch FIFO holds G = 6 groups. A group is written at every edge
  that ends a cycle in which the stall is 0, whether or not any lane is
  valid. A group counts from the edge that writes it up to, and not
  including, the edge after its last D4 edge (Specification, sections 2 and
  3). That is edge 5 after its write when every valid slot of it finds a port
  at its first match.
* ``disp_stall_o`` after edge k is 1 exactly when 6 groups count after edge
  k, or when edge k is one of the edges A3 to R3 of a reset (section 10.2).
* Without cuts, at most 5 groups count after any edge, so the stall stays 0 and
  eight ops a cycle are accepted. The stall rises only when cuts hold groups
  longer (a slot without a port, section 5.4).
* The stall flops reset to 1. They fall for the first time after edge R4
  (section 10.2).

5.3 Ready bits and the transfer cycle
-------------------------------------

A source with its ready bit at 1 is never compared. A source with its ready
bit at 0 waits for a result tag equal to its SRC field with the matching
``res_valid_i`` bit at 1. The split of responsibility between rename and the
block is set by the transfer cycle, as follows.

* Every result tag presented on ``res_valid_i`` and ``res_tag_i`` in a cycle
  before the transfer cycle is rename's. The slot's SRC1_RDY and SRC2_RDY must
  already include it.
* Every result tag presented in the transfer cycle or later is the block's.
  The block never misses one, wherever the op is in its pipeline.
* A rename unit holding a stalled slot therefore sets the slot's ready bits
  from the tags of each stalled cycle before it presents the slot again.
* A tag value may repeat. Any valid tag equal to the SRC field wakes the
  source, and a later equal tag has no further effect. Tag 0 is an ordinary
  tag.
* Several lanes of ``res_tag_i`` may carry the same value in one cycle. The
  effect is that of one.
* The block also sees the tags presented in the cycle just before the
  transfer cycle: a waiting source of the slot is woken by an equal valid tag
  of that cycle. Rename must not rely on it, and a testbench must accept the
  source as ready in that case. Tags presented two or more cycles before the
  transfer cycle are never seen by the block (Specification, section 5.2).
* A slot that breaks the rule (a source left at 0 whose tag was presented two
  or more cycles before the transfer cycle) waits for the next equal tag. The
  block does not detect it.

5.4 Placement of ops in queues
------------------------------

Each op goes to one queue. The queue is chosen by the matcher and is visible
as the issue port on which the op appears. The following is guaranteed and
may be checked.

* The queue is allowed by the op's class table entry (``CLASS[c]`` bit q =
  1), taking any value that the entry held between the op's transfer edge and
  its issue.
* The queue was not masked by its power sequencer (section 9) when the op was
  matched. No op is ever written into an east queue while the east group is
  in state OFF, UP_CLK, UP_RST, UP_ISO, STOP, CLAMP or HOLD.
* A queue never receives more ops than it has free entries, at any threshold.
* Within one queue, ops are written in program order.

The choice among allowed queues follows a preference (the queue with the
most credit first) that the Specification, section 3, describes. It is
not part of this interface. A testbench must not predict which allowed queue
an op goes to.

An op whose class allows no reachable queue is not dispatched. A queue is
unreachable when it is masked or when its threshold is at least
``QUEUE_ENTRIES``. Such an op waits at the head of the block, every younger
op waits behind it, and ``ERR_STAT.no_queue`` is set (section 8.6). While it
waits the FIFO fills and ``disp_stall_o`` rises. The op dispatches once a
class table write, a threshold write or a power sequence makes a queue
reachable.

The same holds for ops that the block has already accepted when their queues
are masked. An op transferred before its only allowed queues leave RUN, and
not yet matched to one of them, waits at the head of the block with
``ERR_STAT.no_queue`` set and stops every younger op, until one of those
queues is back in RUN or its ``CLASS`` entry is rewritten. The power sequence
does not wait for such ops, so after a power-down of the east group they
stay until the next power-up. Software therefore stops the traffic of every
class that reaches only the queues to be stopped, or rewrites those classes'
``CLASS`` entries to allow a queue that stays on, before it requests the
power-down.


6 Result tags
=============

* Eight tags a cycle, each with its valid bit, sampled at every ``clk`` edge
  into the E0 register at the east edge.
* There is no handshake. A tag is never refused.
* Every tag reaches every queue and every op in flight, including ops in the
  dispatch FIFO and in the write path to a tile (section 5.3).
* Tags presented while the block is in reset wake nothing. After reset a tag
  wakes only ops whose window of section 5.3 includes it.


7 Issue port
============

* ``iss_valid_o[q]`` = 1 in a cycle when queue q issues an op in that cycle.
  Each queue issues at most one op a cycle.
* ``iss_op_o[96q+95:96q]`` is the op as it was stored with SRC1_RDY and
  SRC2_RDY both set to 1. Every other bit equals the transferred slot.
* ``iss_op_o[96q+95:96q]`` is all zeros in every cycle in which
  ``iss_valid_o[q]`` = 0, including the cycles in which the queue is clamped.
* An op is issued only when both of its sources are ready. Among the ops of
  one queue that are ready in a cycle, the oldest is issued.
* In cycle terms, an op is a candidate at select edge s of its queue when its
  entry was written at edge s − 1 or earlier and each source was either ready
  in the slot or woken by a tag sampled at edge s − 2 or earlier. At each
  select edge the oldest candidate is granted, and it is shown on the issue
  port in the cycle after edge s + 1. Without contention at dispatch the
  entry is written at edge 6 after the transfer edge (section 12).
* The outputs of an east queue are clamped to 0 while its clamps are on
  (states OFF, UP_CLK, UP_RST, CLAMP and HOLD of section 9.2).
* There is no back-pressure. The execution port takes every issued op.


8 Register port
===============

8.1 Protocol
------------

The register port is a four-phase request and acknowledge port on
``rp_clk``. An access runs as follows.

1. The requester drives ``rp_we_i``, ``rp_addr_i`` and ``rp_wdata_i`` and
   raises ``rp_req_i`` in the same cycle. It holds all four until
   ``rp_ack_o`` rises.
2. The block performs the access in ``core_clk`` and raises ``rp_ack_o``. For
   a read, ``rp_rdata_o`` carries the data while ``rp_ack_o`` = 1. For a write
   it carries 0.
3. The requester lowers ``rp_req_i``.
4. The block lowers ``rp_ack_o``. ``rp_rdata_o`` returns to 0 with it
   (section 8.2).

A new request may start only in a cycle after ``rp_ack_o`` has been seen at
0. Every address completes the handshake, including unlisted addresses and
writes to read-only registers.

8.2 Timing
----------

The following latencies hold with ``clk`` at 1.2 GHz and ``rp_clk`` at
200 MHz. They hold whenever four ``clk`` periods and the synchroniser's setup
fit in one ``rp_clk`` period, because the request crosses by a two-flop
synchroniser, the access takes one more ``clk`` edge and the first
synchroniser stage may miss one edge.

.. table:: Register port latencies

   +-----------------------------------------------------+-----------------------------------------------------+
   | Event                                               | Outcome                                             |
   +=====================================================+=====================================================+
   | ``rp_req_i`` sampled high at rp_clk edge P0, which  | ``rp_ack_o`` rises at rp_clk edge P0 + 3. For a     |
   | takes the request                                   | read, ``rp_rdata_o`` carries the data from the same |
   |                                                     | edge. For a write it stays 0.                       |
   +-----------------------------------------------------+-----------------------------------------------------+
   | ``rp_req_i`` sampled low at rp_clk edge Q0 while    | ``rp_ack_o`` and ``rp_rdata_o`` fall at Q0, the     |
   | ``rp_ack_o`` = 1                                    | first rp_clk edge that samples ``rp_req_i`` low.    |
   |                                                     | Both are 0 after Q0.                                |
   +-----------------------------------------------------+-----------------------------------------------------+
   | Next request after the request taken at P0          | Taken at rp_clk edge P0 + 6 at the earliest, once   |
   |                                                     | the core's done of the access has crossed back low. |
   |                                                     | A request raised earlier is held by the requester   |
   |                                                     | and taken then.                                     |
   +-----------------------------------------------------+-----------------------------------------------------+
   | Request flop high, first ``core_clk`` edge C1 that  | The access is performed at core edge C3, two edges  |
   | samples it                                          | after C1. C3 lies between P0 and P0 + 1.            |
   +-----------------------------------------------------+-----------------------------------------------------+
   | Read performed at core edge C3                      | The data is the register's value in the cycle       |
   |                                                     | before C3.                                          |
   +-----------------------------------------------------+-----------------------------------------------------+
   | ``CLASS`` or ``THRESH`` write performed at core     | Used from the D1 cycle after C3 on, that is by the  |
   | edge C3                                             | group loaded into D1 at C3 and by every later D1    |
   |                                                     | cycle, retries included. Earlier D1 cycles used the |
   |                                                     | old value.                                          |
   +-----------------------------------------------------+-----------------------------------------------------+
   | ``PWR_CTRL`` write performed at core edge C3        | Seen by the sequencers in the cycle after C3. A     |
   |                                                     | state change follows at C3 + 1 at the earliest      |
   |                                                     | (section 9).                                        |
   +-----------------------------------------------------+-----------------------------------------------------+

A requester that raises ``rp_req_i`` just after ``rp_clk`` edge E and answers
each change at the next edge has its request taken at E + 1 and sees
``rp_ack_o`` launched at E + 4. It lowers ``rp_req_i`` at E + 5, and
``rp_ack_o`` falls at E + 6. It sees ``rp_ack_o`` at 0 at E + 7 and may raise
the next request then, which is taken at E + 8.

Either clock may stop and restart between edges without a reset, also during
an access. The access then completes once, and the latencies count running
edges only.

8.3 Register map
----------------

The registers are listed in the following table. Addresses are word
addresses on ``rp_addr_i``, data is 32 bits, and bits not listed read 0 and
ignore writes. Unlisted addresses (0x4C to 0xFF) read 0 and ignore writes.

.. table:: Register map

   +--------------+-----------+----------------------------------------+-------------+-------------------------+
   | Address      | Name      | Fields                                 | Reset value | Access                  |
   +==============+===========+========================================+=============+=========================+
   | 0x00 to 0x3F | CLASS[c]  | [7:0] allowed-queue mask of op class c | 0x0000_00FF | read, write             |
   |              |           | = address                              |             |                         |
   +--------------+-----------+----------------------------------------+-------------+-------------------------+
   | 0x40 to 0x47 | THRESH[q] | [4:0] threshold of queue q = address − | 0x0000_0000 | read, write             |
   |              |           | 0x40                                   |             |                         |
   +--------------+-----------+----------------------------------------+-------------+-------------------------+
   | 0x48         | PWR_CTRL  | [0] sw_off, [15:8] qen[7:0]            | 0x0000_3301 | read, write (qen east   |
   |              |           |                                        |             | bits read 0)            |
   +--------------+-----------+----------------------------------------+-------------+-------------------------+
   | 0x49         | PWR_STAT  | [0] ack, [1] off, [7:4] state, [23:16] | 0x0033_0003 | read only               |
   |              |           | qrun[7:0]                              |             |                         |
   +--------------+-----------+----------------------------------------+-------------+-------------------------+
   | 0x4A         | ERR_STAT  | [0] no_queue, [13:8] class             | 0x0000_0000 | read, write 1 to clear  |
   |              |           |                                        |             | bit 0                   |
   +--------------+-----------+----------------------------------------+-------------+-------------------------+
   | 0x4B         | STALL_CNT | [31:0] stall cycles counted (section   | 0x0000_0000 | read, a write of any    |
   |              |           | 8.7)                                   |             | value clears            |
   +--------------+-----------+----------------------------------------+-------------+-------------------------+

8.4 CLASS and THRESH
--------------------

* ``CLASS[c]`` bit q = 1 allows ops of class c in queue q. A class with all
  bits 0 can reach no queue.
* ``THRESH[q]`` holds back entries of queue q. With the queue's credit (free
  entries less ops already granted to it), write port p of queue q accepts a
  slot only when credit ≥ reserve + THRESH[q] + p + 1, where reserve counts the
  ports of queue q requested or granted by the groups ahead in the matcher
  (Specification, section 4.2). With
  threshold t, an idle queue therefore receives ops until t entries remain
  free.
* A threshold of ``QUEUE_ENTRIES`` or more makes the queue unreachable.

8.5 PWR_CTRL and PWR_STAT
-------------------------

The fields of PWR_CTRL are requests to the power sequencers. They never drive
a clock enable, a clamp or a mask directly. The fields are listed in the
following table.

.. table:: PWR_CTRL and PWR_STAT fields

   +---------------------------+-------+-----------------------------------------------------------------------+
   | Field                     | Reset | Meaning                                                               |
   +===========================+=======+=======================================================================+
   | PWR_CTRL.sw_off [0]       | 1     | 1 requests the east group (q2, q3, q6, q7) off, 0 requests it on.     |
   |                           |       | Software writes 0 only after VDD_SW is present.                       |
   +---------------------------+-------+-----------------------------------------------------------------------+
   | PWR_CTRL.qen[q] [8+q], q  | 1     | 0 requests that west queue q be drained and its clock stopped, 1      |
   | = 0, 1, 4, 5              |       | requests it running.                                                  |
   +---------------------------+-------+-----------------------------------------------------------------------+
   | PWR_CTRL.qen[q] [8+q], q  | 0     | Read 0, writes ignored. The east clocks follow sw_off alone.          |
   | = 2, 3, 6, 7              |       |                                                                       |
   +---------------------------+-------+-----------------------------------------------------------------------+
   | PWR_STAT.ack [0]          | 1     | 1 while the east group is out of service (states 0 to 3). 0 in states |
   |                           |       | 4 to 8.                                                               |
   +---------------------------+-------+-----------------------------------------------------------------------+
   | PWR_STAT.off [1]          | 1     | 1 in state OFF only. VDD_SW may be removed only while off = 1.        |
   +---------------------------+-------+-----------------------------------------------------------------------+
   | PWR_STAT.state [7:4]      | 0     | East sequencer state code (section 9.2).                              |
   +---------------------------+-------+-----------------------------------------------------------------------+
   | PWR_STAT.qrun[q] [16+q]   | 0x33  | 1 while the clock of queue q runs.                                    |
   +---------------------------+-------+-----------------------------------------------------------------------+

8.6 ERR_STAT
------------

* ``no_queue`` is set by hardware when a group in D1 holds a valid slot, not
  yet dispatched, whose allowed queues are all unreachable (section 5.4). The
  D1 stage raises a one-cycle error pulse two edges after the edge that loads
  the group into D1, and ``no_queue`` is 1 from the edge after the pulse:
  edge 3 after the transfer edge when the slot is matched for the first
  time.
* The pulse repeats at every retry. A slot that finds no port stops its
  group, and the group is matched again every 4 cycles, so while the slot
  waits at the head of the block a new pulse comes every 4 cycles. A clear
  is therefore followed by a new set within 4 cycles while the slot waits.
* ``class`` holds the class of the lowest such lane of the group whose pulse
  set ``no_queue``. It keeps that class after the clear, until the next error
  sets ``no_queue``.
* A write with bit 0 = 1 clears ``no_queue``. A write with bit 0 = 0 has no
  effect. The class field is read only.
* When a pulse and a write 1 to clear act at the same edge, the set wins.
  ``no_queue`` stays 1 and ``class`` takes the class of the new pulse
  (section 13).

8.7 STALL_CNT
-------------

STALL_CNT counts the ``core_clk`` cycles in which the block stalls rename.

* A cycle counts when ``disp_stall_o`` = 1 in it (all eight bits are equal,
  section 5.2), whether or not rename offers a slot.
* Cycles count alike in ``func`` and ``func_swoff``. No count is defined in
  ``shift``.
* The count holds at 0xFFFF_FFFF and never wraps.
* A write of any value clears it. The write data is not read, so the write
  data bits that no register uses stay unread.
* The core reset clears it (edges A3 to R2, section 10.2). The stall of the
  reset sequence, in the cycles that end at edges A4 to R4, is never counted.
  With no transfer after a reset, the first read after it returns 0. This
  holds for a reset of the core domain alone too (section 10.6).
* The stall of the cycle that ends at core edge k is counted at edge k + 1.
* A read performed at core edge C3 (section 8.2) returns the count in the
  cycle before C3. It holds the stall cycles that end at or before edge
  C3 − 2, counted since the last reset or clear.
* A clear performed at core edge C3 leaves the count at 0 after C3. The stall
  cycle that ends at C3 − 1, whose count falls on C3, is lost. The cycle that
  ends at C3 is counted at C3 + 1 (section 13).


9 Power states
==============

9.1 Software sequences
----------------------

Power-down of the east group is done as follows.

1. Write PWR_CTRL.sw_off = 1 (keep the west qen bits as they are).
2. Read PWR_STAT until off = 1.
3. Remove VDD_SW.

Power-up of the east group is done as follows.

1. Restore VDD_SW and wait until it is stable.
2. Write PWR_CTRL.sw_off = 0.
3. Read PWR_STAT until ack = 0. The east queues then take ops.

A west queue is stopped by writing its qen bit to 0, and restarted by writing
it to 1. PWR_STAT.qrun shows its clock.

9.2 East sequencer states
-------------------------

The east group has one sequencer. Its states, as read in PWR_STAT.state, are
given in the following table. "Masked" means the matcher places no new op in
the east queues. Durations are in ``core_clk`` cycles.

.. table:: East sequencer states

   +------+--------+--------+---------+--------+------------+-----+-----+---------------------------+
   | Code | State  | Masked | Clocks  | Clamps | Tile reset | ack | off | Duration                  |
   +======+========+========+=========+========+============+=====+=====+===========================+
   | 0    | OFF    | yes    | stopped | on     | held       | 1   | 1   | while sw_off = 1          |
   +------+--------+--------+---------+--------+------------+-----+-----+---------------------------+
   | 1    | UP_CLK | yes    | running | on     | held       | 1   | 0   | 4                         |
   +------+--------+--------+---------+--------+------------+-----+-----+---------------------------+
   | 2    | UP_RST | yes    | running | on     | released   | 1   | 0   | 2                         |
   +------+--------+--------+---------+--------+------------+-----+-----+---------------------------+
   | 3    | UP_ISO | yes    | running | off    | released   | 1   | 0   | 3                         |
   +------+--------+--------+---------+--------+------------+-----+-----+---------------------------+
   | 4    | RUN    | no     | running | off    | released   | 0   | 0   | while sw_off = 0          |
   +------+--------+--------+---------+--------+------------+-----+-----+---------------------------+
   | 5    | DRAIN  | yes    | running | off    | released   | 0   | 0   | at least 8, until drained |
   +------+--------+--------+---------+--------+------------+-----+-----+---------------------------+
   | 6    | STOP   | yes    | stopped | off    | released   | 0   | 0   | 1                         |
   +------+--------+--------+---------+--------+------------+-----+-----+---------------------------+
   | 7    | CLAMP  | yes    | stopped | on     | released   | 0   | 0   | 1                         |
   +------+--------+--------+---------+--------+------------+-----+-----+---------------------------+
   | 8    | HOLD   | yes    | stopped | on     | held       | 0   | 0   | 1                         |
   +------+--------+--------+---------+--------+------------+-----+-----+---------------------------+

The states are timed as follows.

* A state of duration N entered at edge s is left at edge s + N, so it
  lasts exactly N cycles.
* Every output of the sequencer changes at the edge at which the state
  changes: the queue mask, the clock enables, the clamp control, the tile
  reset hold and the PWR_STAT fields.
* The matcher applies a new mask from the D1 cycle after that edge. The
  clamps act from that edge. A tile clock enabled at edge s gives its first
  tile edge at s + 1, and one disabled at edge s gives its last tile edge at
  s. The east tiles' reset input comes from one more top flop, so it follows
  the reset hold one edge later. An east tile therefore leaves reset at the
  second edge after UP_RST is entered.

The east group is drained in a cycle when, for each east queue, no op matched
to it is still on its way to it, the queue is empty as its free count
registered in the top shows, and its ``iss_valid_o`` is 0. A flop takes that condition at every edge. DRAIN entered at edge d moves
to STOP at the first edge s that is at least d + 8, with sw_off = 1 in the
cycle before s and the condition met in the cycle that ended at edge s − 1.
DRAIN therefore lasts at least 8 cycles. Ops already in an east queue issue
normally during DRAIN. When the last of them issues, STOP follows two edges
after the edge at which that queue's ``iss_valid_o`` falls, or at d + 8 if
that is later.

9.3 Transitions and request changes
-----------------------------------

The sequencer reads PWR_CTRL.sw_off at every edge. A change of sw_off in the
middle of a sequence has the outcome given in the following table. sw_off = 1
in any cycle of UP_CLK or UP_RST, the last one included, sends the group to
OFF at the edge that ends that cycle.

.. table:: East sequencer transitions

   +--------+--------+-----------------------------------------------------------------------------------------+
   | State  | sw_off | Next state                                                                              |
   +========+========+=========================================================================================+
   | OFF    | 1      | OFF                                                                                     |
   +--------+--------+-----------------------------------------------------------------------------------------+
   | OFF    | 0      | UP_CLK                                                                                  |
   +--------+--------+-----------------------------------------------------------------------------------------+
   | UP_CLK | 1      | OFF at the next edge (the clocks stop again and the clamps never opened)                |
   +--------+--------+-----------------------------------------------------------------------------------------+
   | UP_CLK | 0      | UP_RST after 4 cycles                                                                   |
   +--------+--------+-----------------------------------------------------------------------------------------+
   | UP_RST | 1      | OFF at the next edge                                                                    |
   +--------+--------+-----------------------------------------------------------------------------------------+
   | UP_RST | 0      | UP_ISO after 2 cycles                                                                   |
   +--------+--------+-----------------------------------------------------------------------------------------+
   | UP_ISO | either | RUN after 3 cycles. The step completes even if sw_off rose, and RUN then moves to       |
   |        |        | DRAIN.                                                                                  |
   +--------+--------+-----------------------------------------------------------------------------------------+
   | RUN    | 1      | DRAIN                                                                                   |
   +--------+--------+-----------------------------------------------------------------------------------------+
   | DRAIN  | 0      | RUN at the next edge (the queues are unmasked again)                                    |
   +--------+--------+-----------------------------------------------------------------------------------------+
   | DRAIN  | 1      | STOP when drained                                                                       |
   +--------+--------+-----------------------------------------------------------------------------------------+
   | STOP   | either | CLAMP                                                                                   |
   +--------+--------+-----------------------------------------------------------------------------------------+
   | CLAMP  | either | HOLD                                                                                    |
   +--------+--------+-----------------------------------------------------------------------------------------+
   | HOLD   | either | OFF (then UP_CLK at the next edge if sw_off = 0)                                        |
   +--------+--------+-----------------------------------------------------------------------------------------+

9.4 West queue states
---------------------

Each west queue (q0, q1, q4, q5) has its own sequencer, driven by its
PWR_CTRL.qen bit. Its state is not coded in PWR_STAT. PWR_STAT.qrun shows
its clock. The states are given in the following table.

.. table:: West queue states

   +--------+--------+---------+-------------------------------------------------------------------------------+
   | State  | Masked | Clock   | Next state                                                                    |
   +========+========+=========+===============================================================================+
   | RUN    | no     | running | WDRAIN when qen = 0                                                           |
   +--------+--------+---------+-------------------------------------------------------------------------------+
   | WDRAIN | yes    | running | RUN when qen = 1, WSTOP when the queue is drained (as in section 9.2: at      |
   |        |        |         | least 8 cycles, on the registered condition)                                  |
   +--------+--------+---------+-------------------------------------------------------------------------------+
   | WSTOP  | yes    | stopped | WSTART when qen = 1                                                           |
   +--------+--------+---------+-------------------------------------------------------------------------------+
   | WSTART | yes    | running | RUN after 3 cycles. The step completes even if qen fell, and RUN then moves   |
   |        |        |         | to WDRAIN.                                                                    |
   +--------+--------+---------+-------------------------------------------------------------------------------+

West queues have no clamp and no reset of their own.

9.5 Ops of a masked queue
-------------------------

* A queue is masked from the edge at which its sequencer enters a masked
  state. Ops already matched to it before then are still written to it and
  issue normally. The sequencer waits for them before it stops the clock.
* An op whose class allows only masked queues waits as in section 5.4 and
  sets ``ERR_STAT.no_queue``. It dispatches when one of its queues is
  unmasked or its class entry is rewritten. This includes ops already in the
  block when the mask rises, which stop all dispatch until then (section
  5.4).


10 Reset
========

10.1 One pin, two domains
-------------------------

* ``rst_n`` is the only reset. It is active low and asynchronous at the pin.
* Each clock domain has its own two-flop synchroniser, whose first stage takes
  ``rst_n`` as data. Assertion and release each take two edges of that
  domain's clock.
* A reset of both domains holds ``rst_n`` low for at least 3 ``rp_clk``
  periods (15 ns) with both clocks running. Both domains reset; they differ
  only in when they enter and leave reset (section 10.2).
* A reset of one domain alone holds ``rst_n`` low while the other domain's
  clock is stopped: the core domain alone with ``rp_clk`` stopped, or the
  register port alone with ``clk`` stopped. Section 10.6 gives the
  conditions and the outcome.
* With both clocks running, ``rst_n`` is never low for less than 15 ns. Such
  a pulse could reach the core domain alone while the register port runs,
  which section 10.6 does not allow.
* The east tiles also have a reset of their own, held by the east sequencer
  at every power-up with the rest of the block running (sections 9.2 and
  10.4). Section 10.6 gives its outcome in traffic.
* A reset discards every op that has been transferred and not yet issued. An
  op shown on an issue port before the port's flops are reset counts as
  issued.

10.2 Edges of reset
-------------------

Edges A1 and R1 are the first ``clk`` edges that sample ``rst_n`` low and
high. Edges P1 and Q1 are the first ``rp_clk`` edges that do so. A testbench
changes ``rst_n`` between clock edges so that these edges are known. The
following table gives what happens at each edge.

.. table:: Reset edges

   +------+----------------------------------------------------------------------------------------------------+
   | Edge | Event                                                                                              |
   +======+====================================================================================================+
   | A2   | The core domain's synchronised reset is low after A2.                                              |
   +------+----------------------------------------------------------------------------------------------------+
   | A3   | Every core flop of the top outside the dispatch path is reset: registers, sequencers, E0 and E1    |
   |      | tag registers and the tiles' reset flops, which are low after A3. The stall flops take the         |
   |      | synchronised reset, and ``disp_stall_o`` is 1 after A3. The dispatch FIFO is not in reset at A3,   |
   |      | so it still writes a group transferred in the cycle before A3. The east clamps close and the east  |
   |      | tile clocks stop after A3.                                                                         |
   +------+----------------------------------------------------------------------------------------------------+
   | A4   | The dispatch path (FIFO, matcher, cut, credits and crossbar) is reset, from a reset flop one edge  |
   |      | behind the stall flops. Every op in it is discarded, a group written at A3 included. The west      |
   |      | tiles are reset. ``iss_valid_o`` of a west queue is 0 after A4.                                    |
   +------+----------------------------------------------------------------------------------------------------+
   | R2   | Last edge at which the core flops of the top outside the dispatch path are reset. The synchronised |
   |      | reset is high after R2. The stall stays 1, because the pipeline's reset flop is still low.         |
   +------+----------------------------------------------------------------------------------------------------+
   | R3   | The top's core flops outside the dispatch path work from R3. Last edge at which the dispatch path  |
   |      | and the west tiles are reset. The pipeline's reset flop is 1 after R3.                             |
   +------+----------------------------------------------------------------------------------------------------+
   | R4   | The dispatch path works from R4. The stall flops take the FIFO's occupancy alone, which is 0, so   |
   |      | ``disp_stall_o`` falls after R4. The first transfer is sampled at R5.                              |
   +------+----------------------------------------------------------------------------------------------------+
   | P3   | The register port front end is reset. ``rp_ack_o`` and ``rp_rdata_o`` are 0 after P3.              |
   +------+----------------------------------------------------------------------------------------------------+
   | Q3   | First ``rp_clk`` edge at which the front end works. It starts the flush of section 10.5 and takes  |
   |      | a request from the pins after it.                                                                  |
   +------+----------------------------------------------------------------------------------------------------+

Because ``rp_clk`` is six times slower, the core domain leaves reset before
the register port front end in every reset with both clocks running.

The stall flops take the synchronised core reset and rise at A3. The
dispatch FIFO, the matcher, the cut, the credits and the crossbar take a
reset flop loaded from the synchronised reset, one edge later, and are reset
from A4 to R3. The stall is held at 1 while the synchronised reset or that
flop is low. When the stall was 0 before A2, it is still 0 in the cycle
between A2 and A3, so a transfer can complete at A3. The FIFO is not in
reset at A3 and writes the group, and its reset at A4 discards it together
with every op transferred before (section 10.1). No transfer therefore
completes while the FIFO is in reset.

10.3 Ports during and right after reset
---------------------------------------

The state of each port during and right after reset is given in the
following table. No port accepts a transfer while the logic behind it is in
reset.

.. table:: Ports in reset

   +--------------------------+----------------------------------------+----------------------------------------+
   | Port                     | During reset                           | Right after reset                      |
   +==========================+========================================+========================================+
   | ``disp_stall_o``         | 1 after A3 up to R4. A transfer        | 0 after R4 (the FIFO is empty). A      |
   |                          | sampled at A3 is written into the      | group held valid through reset is      |
   |                          | FIFO, which is not in reset at A3, and | transferred at R5. The FIFO's last     |
   |                          | is discarded at A4 with every op in    | reset edge is R3, so no transfer       |
   |                          | flight (section 10.2).                 | completes while it is in reset.        |
   +--------------------------+----------------------------------------+----------------------------------------+
   | ``disp_valid_i``,        | Ignored.                               | Sampled from R5.                       |
   | ``disp_slot_i``          |                                        |                                        |
   +--------------------------+----------------------------------------+----------------------------------------+
   | ``res_valid_i``,         | Ignored.                               | Sampled at every edge from R3. They    |
   | ``res_tag_i``            |                                        | wake only ops transferred later        |
   |                          |                                        | (sections 5.3 and 6).                  |
   +--------------------------+----------------------------------------+----------------------------------------+
   | ``iss_valid_o``,         | A west queue shows an op issued up to  | 0 until the first op transferred after |
   | ``iss_op_o``             | A3 in the cycle after A3, and 0 from   | reset issues (earliest after R5 + 8).  |
   |                          | A4. An east queue is 0 from A3         |                                        |
   |                          | (clamped).                             |                                        |
   +--------------------------+----------------------------------------+----------------------------------------+
   | ``rp_ack_o``,            | 0 from P3.                             | 0 until the first request taken after  |
   | ``rp_rdata_o``           |                                        | the reset is acknowledged, at Q3 + 9   |
   |                          |                                        | at the earliest. The flush after the   |
   |                          |                                        | reset is not acknowledged (section     |
   |                          |                                        | 10.5).                                 |
   +--------------------------+----------------------------------------+----------------------------------------+
   | ``rp_req_i`` and its     | Ignored.                               | Sampled from Q3. The flush comes       |
   | fields                   |                                        | first. A request still high is taken   |
   |                          |                                        | at Q3 + 6 unless it was acknowledged   |
   |                          |                                        | before the reset (section 10.5).       |
   +--------------------------+----------------------------------------+----------------------------------------+
   | ``scan_out``             | Defined from the first edge that       | The chain end flop's state, inverted   |
   |                          | resets the chain's last flop: each     | where the chain's length is odd.       |
   |                          | chain ends on a flop that reset        | Defined in ``func`` and                |
   |                          | clears (Specification, section 11).    | ``func_swoff``; an east chain shows 0  |
   |                          | An east chain shows 0 while clamped.   | while clamped.                         |
   +--------------------------+----------------------------------------+----------------------------------------+

10.4 Reset in each power state
------------------------------

Every reset returns the east group to OFF and every west queue to RUN,
whatever state it was in. PWR_CTRL resets to sw_off = 1, so the east group
stays OFF after reset until a write of sw_off = 0 is performed after it. A
PWR_CTRL write held across the reset is performed after it when it was not
acknowledged before it (sections 10.5 and 10.6). The outcome in each state is
given in the following table.

.. table:: Reset in each power state

   +--------------------------+--------------------------------------------------------------------------------+
   | State at reset           | Outcome                                                                        |
   +==========================+================================================================================+
   | East OFF (VDD_SW off)    | Stays OFF. The clamps stay on and no unknown value from the east tiles reaches |
   |                          | an always-on flop or an output.                                                |
   +--------------------------+--------------------------------------------------------------------------------+
   | East UP_CLK, UP_RST,     | OFF. The clamps close at A3 if they had opened. Software writes sw_off = 0     |
   | UP_ISO                   | again to restart the sequence.                                                 |
   +--------------------------+--------------------------------------------------------------------------------+
   | East RUN                 | OFF. Ops in the east queues are discarded, the east clocks stop and the clamps |
   |                          | close. VDD_SW is still on, so software may write sw_off = 0 at once.           |
   +--------------------------+--------------------------------------------------------------------------------+
   | East DRAIN, STOP, CLAMP, | OFF. PWR_STAT.off = 1 after reset, so software may remove VDD_SW.              |
   | HOLD                     |                                                                                |
   +--------------------------+--------------------------------------------------------------------------------+
   | West RUN, WDRAIN         | RUN. The queue is reset with the rest of the core domain.                      |
   +--------------------------+--------------------------------------------------------------------------------+
   | West WSTOP, WSTART       | RUN. The clock restarts at A4, and the tile is reset while it runs.            |
   +--------------------------+--------------------------------------------------------------------------------+

The east tiles are not reset by ``rst_n`` while their clocks are stopped.
They are reset at every power-up, in state UP_CLK, which holds their reset
with the clock running: the tile sees reset at five tile edges, the four
that end the cycles of UP_CLK and the one that ends the first cycle of UP_RST
(section 9.2).

10.5 Register request across reset
----------------------------------

Every reset of the front end, in a reset of both domains or of the register
port alone (section 10.6), acts as follows.

* ``rp_ack_o`` and ``rp_rdata_o`` are 0 from P3.
* The front end's first round trip after the reset is a flush. Its request
  to the core rises with the reset fields, a read of address 0x00
  (``CLASS[0]``), and no acknowledge is given for it. The read changes no
  register.
* The flush is taken at Q3, or, while the core's done of an earlier access
  is still high, at the first edge that sees it low. With both clocks
  running it is taken at Q3, ends at Q3 + 3, and the front end takes a
  request from Q3 + 6.
* The core side acts on a request only when both domains are out of reset.

In a reset of both domains, a request has the following outcome.

* A request acknowledged before P3 and still high at Q3 is not taken again.
  It is not performed again and gets no new acknowledge. The front end takes
  the next request once it has sampled ``rp_req_i`` low.
* A read acknowledged before P3 carries its data on ``rp_rdata_o`` up to P3,
  also when the core reset came between the access and the acknowledge.
* A request not acknowledged before P3 and still high at Q3 is taken at
  Q3 + 6, performed once on the reset values and acknowledged at Q3 + 9. A
  request held high across reset is never lost.
* A write performed before the reset is lost with the rest of the register
  state.
* A requester that had seen ``rp_ack_o`` = 1 and lowered ``rp_req_i`` sees
  ``rp_ack_o`` at 0 after reset, which completes its handshake.


10.6 Reset of one domain alone
------------------------------

A reset of one domain alone has the outcome given in the following table.
Edges A1 to R5 are those of section 10.2 in the domain that is reset.

.. table:: Reset of one domain alone

   +--------------------------+--------------------------------------------------------------------------------+
   | Case                     | Conditions and outcome                                                         |
   +==========================+================================================================================+
   | Core domain alone        | ``rp_clk`` is stopped before ``rst_n`` falls and stays stopped until at least  |
   |                          | 8 ``clk`` periods (6.7 ns) after ``rst_n`` rises. ``rst_n`` is low for at      |
   |                          | least 3 ``clk`` periods (2.5 ns) with ``clk`` running.                         |
   |                          |                                                                                |
   |                          | The core domain is reset at the edges of section 10.2, with the dispatch,      |
   |                          | issue and power states of sections 10.3 and 10.4. The first transfer is        |
   |                          | sampled at R5. The register port front end keeps its state, ``rp_ack_o`` and   |
   |                          | ``rp_rdata_o`` included.                                                       |
   |                          |                                                                                |
   |                          | A request that the front end took and had not acknowledged when ``rp_clk``     |
   |                          | stopped is performed at R5 on the reset values, whether or not it was          |
   |                          | performed before the reset, and a write performed before the reset is lost.    |
   |                          | After ``rp_clk`` restarts it is acknowledged once. A ``PWR_CTRL`` write so     |
   |                          | performed sets sw_off and the west qen bits from its data at R5. A request not |
   |                          | yet taken when ``rp_clk`` stopped is taken after it restarts and performed     |
   |                          | once, on the reset values.                                                     |
   |                          |                                                                                |
   |                          | A request already acknowledged when ``rp_clk`` stopped is not performed again  |
   |                          | and gets no new acknowledge, also while ``rp_req_i`` stays high. A read        |
   |                          | already acknowledged keeps its data on ``rp_rdata_o``. The acknowledge falls   |
   |                          | at the first edge after ``rp_clk`` restarts that samples ``rp_req_i`` low.     |
   +--------------------------+--------------------------------------------------------------------------------+
   | Register port alone      | ``clk`` is stopped before ``rst_n`` falls and stays stopped until at least 8   |
   |                          | ``clk`` periods (6.7 ns) after ``rst_n`` rises. ``rst_n`` is low for at least  |
   |                          | 3 ``rp_clk`` periods (15 ns) with ``rp_clk`` running.                          |
   |                          |                                                                                |
   |                          | The front end is reset at P3 and samples ``rp_req_i`` from Q3. The core domain |
   |                          | keeps its state: registers, ops, power states. ``rp_ack_o`` is 0 from P3 and   |
   |                          | rises only for a request taken after the reset.                                |
   |                          |                                                                                |
   |                          | The flush of section 10.5 comes first. A done that the core still holds from   |
   |                          | before the reset keeps it waiting until ``clk`` runs and the core has seen the |
   |                          | earlier request fall. A request that the core's synchroniser caught before     |
   |                          | ``clk`` stopped is performed on the flush's fields, which stand from P3: a     |
   |                          | read of address 0x00 that changes no register.                                 |
   |                          |                                                                                |
   |                          | A request acknowledged before the reset and still held high is not taken       |
   |                          | again. It is not performed again and gets no new acknowledge. The front end    |
   |                          | takes the next request once it has sampled ``rp_req_i`` low.                   |
   |                          |                                                                                |
   |                          | A request not acknowledged before the reset and held high across it, or raised |
   |                          | from Q3 on, is taken after the flush's round trip. It is performed once after  |
   |                          | ``clk`` restarts, at its own C3 = C1 + 2 (section 8.2) with C1 after the       |
   |                          | flush, and acknowledged. A request held across the reset that the core had     |
   |                          | performed before it is thus performed a second time. A register write          |
   |                          | performed twice leaves the value of one write; a write of 1 to                 |
   |                          | ``ERR_STAT.no_queue`` performed twice also clears an error set between the     |
   |                          | two.                                                                           |
   +--------------------------+--------------------------------------------------------------------------------+
   | East tiles at power-up   | Every power-up of the east group (section 9.2), with the west queues, the      |
   |                          | dispatch path and the register port running.                                   |
   |                          |                                                                                |
   |                          | Each east tile sees reset at five of its edges in UP_CLK and UP_RST, which     |
   |                          | resets every east tile flop, whatever value it held while VDD_SW was off. The  |
   |                          | clamps stay on until UP_ISO, so no such value reaches an output. Ops in the    |
   |                          | west queues issue throughout. For a PWR_CTRL write performed at core edge C3,  |
   |                          | RUN begins at C3 + 10. An op waiting for an east queue is matched in the first |
   |                          | D1 cycle after RUN in which its group is matched (every 4 cycles,              |
   |                          | Specification, section 3.2), so it issues at C3 + 18 to C3 + 21.               |
   +--------------------------+--------------------------------------------------------------------------------+


11 Modes and test pins
======================

The block has three modes, given in the following table. The tile level has
``func`` and ``shift``.

.. table:: Modes

   +----------------+------------------------------------------------------------------------------------------+
   | Mode           | Conditions                                                                               |
   +================+==========================================================================================+
   | ``func``       | ``scan_en`` = 0, ``test_mode`` = 0, VDD and VDD_SW on, ``core_clk`` 833.3 ps and         |
   |                | ``rp_clk`` 5.0 ns. Every tile clock may run.                                             |
   +----------------+------------------------------------------------------------------------------------------+
   | ``func_swoff`` | As ``func`` with VDD_SW off, the east group in OFF, the east tile clocks stopped and the |
   |                | east clamps on. West traffic runs at full rate.                                          |
   +----------------+------------------------------------------------------------------------------------------+
   | ``shift``      | ``scan_en`` = 1, ``test_mode`` = 1, VDD_SW on, both clocks 10 ns.                        |
   +----------------+------------------------------------------------------------------------------------------+

The test pins act as follows.

* ``scan_en`` = 1 selects the scan input of every scan flop, opens every
  clock gate (tile gates and entry gates) through its test enable, and opens
  the east clamps, so that the east chains reach ``scan_out``. Scan runs with
  VDD_SW on.
* ``test_mode`` = 1 takes each domain's reset straight from ``rst_n``,
  bypassing the synchronisers, so that the tester controls reset.
* Both are 0 in functional use.
* There are 32 chains. Chain 3q + j (q = 0 to 7, j = 0 to 2) is chain j of
  tile q, from ``scan_in[3q+j]`` through the tile (and its clamp, for an east
  tile) to ``scan_out[3q+j]``. Chains 24 to 30 are the top's ``core_clk``
  chains and chain 31 the top's ``rp_clk`` chain. Every chain stays within
  one clock and one power domain and holds at most 1,600 flops. The eight
  synchroniser flops (both reset synchronisers, and the register port's
  request and done synchronisers) are on no chain. The scan flops have an inverting
  output, so a chain of odd length inverts. The lengths are given in the
  Specification, section 11.


12 Latency and throughput
=========================

12.1 Latencies
--------------

The latencies below follow from the pipeline edges of the Specification,
section 2. Edge 0 is the transfer edge of the op. They hold without
contention (every slot of the op's group finds a port at its first match) and
with the op the oldest ready op of its queue.

.. table:: Latencies at the ports

   +------------------------------------------+--------+-------------------------------------------------------+
   | Path                                     | Cycles | Derivation                                            |
   +==========================================+========+=======================================================+
   | Transfer to entry written                | 6      | FIFO write at edge 0, D1 to D4 at edges 1 to 4, tile  |
   |                                          |        | write port register at 5, entry at 6 (limit 7)        |
   +------------------------------------------+--------+-------------------------------------------------------+
   | Transfer to earliest issue of a ready op | 8      | Entry written at 6, select and grant at 7, issue      |
   |                                          |        | register at 8                                         |
   +------------------------------------------+--------+-------------------------------------------------------+
   | Result tag to issue of a woken op        | 3      | E0 at the sampling edge t, E1 at t + 1, grant at t +  |
   |                                          |        | 2, issue register at t + 3                            |
   +------------------------------------------+--------+-------------------------------------------------------+
   | Tag in the transfer cycle to issue       | 8      | The tag is caught in the FIFO, so the op issues as a  |
   |                                          |        | ready op                                              |
   +------------------------------------------+--------+-------------------------------------------------------+
   | Wakeup to select inside a tile           | 1      | Compare and select in the cycle after E1 (limit 1)    |
   +------------------------------------------+--------+-------------------------------------------------------+

For an op whose last source is woken by a tag sampled at edge t, the earliest
issue is at edge max(8, t + 3), edges counted from its transfer edge. With
contention at dispatch (a slot without a port in its group), the op and the
younger ops of its group are matched again, and the latencies grow by the
cycles they wait. Order and exactly-once issue still hold.

12.2 Throughput
---------------

* The block dispatches up to eight ops a cycle, at most two to one queue.
* It issues up to eight ops a cycle, one from each queue.
* The sustained rate is eight dispatches and eight issues a cycle when the ops
  spread across the queues, so that each queue receives on average one op a
  cycle and its ops are ready by the time they are written. The testbench's
  workload run, with all queues dispatching and issuing at full rate and
  every result tag toggling, measures it (figures ``dispatch_per_cycle`` and
  ``issue_per_cycle``, limit 8.0 each).
* The rates do not change across the range of ``QUEUE_ENTRIES``.


13 Outcomes where requests meet
===============================

The outcome wherever two requests can meet on one address or resource is
given in the following table. Where the order is free, the table says so and
gives what a testbench may rely on.

.. table:: Meeting requests

   +-----------------------------------+-----------------------------------------------------------------------+
   | Case                              | Outcome                                                               |
   +===================================+=======================================================================+
   | ERR_STAT.no_queue set by hardware | The set wins. The bit stays 1, and the class field takes the class of |
   | in the cycle in which a write 1   | the new error.                                                        |
   | to clear is performed             |                                                                       |
   +-----------------------------------+-----------------------------------------------------------------------+
   | A hardware set while no_queue is  | The class field keeps the first error's class.                        |
   | already 1                         |                                                                       |
   +-----------------------------------+-----------------------------------------------------------------------+
   | A CLASS or THRESH write against   | A write performed at core edge C3 is used from the D1 cycle after C3  |
   | the group in D1                   | on (section 8.2): by the group loaded into D1 at C3 and by every      |
   |                                   | group matched again later. A D1 cycle that ended at or before C3 used |
   |                                   | the old value. The order is free for software, which cannot tell      |
   |                                   | which group first sees the value, and a testbench accepts any value   |
   |                                   | the entry held during the op's lifetime (section 5.4).                |
   +-----------------------------------+-----------------------------------------------------------------------+
   | A PWR_CTRL write against a        | The write only changes the request. The sequencer acts on it by the   |
   | running power sequence            | transitions of sections 9.3 and 9.4. A write never stops a clock,     |
   |                                   | closes a clamp or masks a queue by itself.                            |
   +-----------------------------------+-----------------------------------------------------------------------+
   | A PWR_CTRL write changing sw_off  | Both requests are taken. The east sequencer and each west sequencer   |
   | and qen bits together             | act independently.                                                    |
   +-----------------------------------+-----------------------------------------------------------------------+
   | Two slots of one group wanting    | The older lane takes it. The younger takes its next preferred free    |
   | one write port                    | port among its allowed queues. If none is left, it and every younger  |
   |                                   | slot of its group stay in the FIFO and are matched again. Nothing is  |
   |                                   | lost, duplicated or reordered.                                        |
   +-----------------------------------+-----------------------------------------------------------------------+
   | Two slots of one group placed in  | The older slot uses port 0 and the younger port 1.                    |
   | one queue                         |                                                                       |
   +-----------------------------------+-----------------------------------------------------------------------+
   | Both write ports of one queue in  | Port 0 takes the lowest free entry and port 1 the highest. They never |
   | one cycle                         | pick the same entry, and port 0's op is older.                        |
   +-----------------------------------+-----------------------------------------------------------------------+
   | Two ready ops in one queue in one | The older issues. The younger stays ready and issues in a later       |
   | cycle                             | cycle.                                                                |
   +-----------------------------------+-----------------------------------------------------------------------+
   | Two waiting sources woken by one  | Both are marked ready in the same cycle, whether or not their op is   |
   | tag                               | selected.                                                             |
   +-----------------------------------+-----------------------------------------------------------------------+
   | A result tag in the transfer      | The block catches it (section 5.3).                                   |
   | cycle of a dependent op           |                                                                       |
   +-----------------------------------+-----------------------------------------------------------------------+
   | At the tile, a result tag sampled | The entry is written with the source ready (section 14).              |
   | at the edge that samples a write  |                                                                       |
   | port                              |                                                                       |
   +-----------------------------------+-----------------------------------------------------------------------+
   | A write to an entry in the cycle  | Independent. An entry freed by a grant is writable from the next      |
   | of a grant of another entry       | edge.                                                                 |
   +-----------------------------------+-----------------------------------------------------------------------+
   | A write to the entry granted at   | The entry's valid bit clears at edge k and the entry may be written   |
   | the previous edge                 | again at edge k + 1. At that same edge the issue register takes the   |
   |                                   | entry's old payload, so the old op is issued whole (section 14).      |
   +-----------------------------------+-----------------------------------------------------------------------+
   | An op matched to a queue that is  | The op is written to the queue and issues. The sequencer waits for    |
   | masked at the next edge           | it.                                                                   |
   +-----------------------------------+-----------------------------------------------------------------------+
   | sw_off changed during UP_CLK,     | Back to OFF from UP_CLK and UP_RST, and UP_ISO completes (section     |
   | UP_RST or UP_ISO                  | 9.3).                                                                 |
   +-----------------------------------+-----------------------------------------------------------------------+
   | sw_off cleared during DRAIN       | Back to RUN at the next edge, and ops keep flowing to the east        |
   |                                   | queues.                                                               |
   +-----------------------------------+-----------------------------------------------------------------------+
   | A reset in any power state        | Section 10.4.                                                         |
   +-----------------------------------+-----------------------------------------------------------------------+
   | A register request across reset   | Sections 10.5 and 10.6.                                               |
   +-----------------------------------+-----------------------------------------------------------------------+
   | A second register request before  | Not allowed by the protocol. The block serves requests one at a time. |
   | ``rp_ack_o`` falls                |                                                                       |
   +-----------------------------------+-----------------------------------------------------------------------+
   | A STALL_CNT clear performed at    | The clear wins. The count is 0 after C3, and that stall cycle is      |
   | core edge C3 and a stall cycle    | lost (section 8.7).                                                   |
   | counted at C3                     |                                                                       |
   +-----------------------------------+-----------------------------------------------------------------------+
   | A STALL_CNT read while the block  | The read returns the count in the cycle before the core edge C3 that  |
   | stalls                            | performs it: the stall cycles that end at or before C3 − 2. Since C3  |
   |                                   | lies between two ``rp_clk`` edges (section 8.2), a testbench bounds   |
   |                                   | the value by the stall cycles before the request and before the       |
   |                                   | acknowledge.                                                          |
   +-----------------------------------+-----------------------------------------------------------------------+

14 The tile at its own ports
============================

The tile level is verified with the following rules, which the top relies on.
Edge k is the tile clock edge that samples the input named.

* ``wr_valid_i[p]`` and ``wr_slot_i`` are sampled at edge k into the write
  port register. The entry is written at edge k + 1. Port 0 takes the lowest
  free entry and port 1 the highest free entry. The top guarantees that
  every write finds a free entry and that both ports never write when only
  one entry is free.
* The ready bits written into the entry include every tag sampled on
  ``res_valid_i`` and ``res_tag_i`` at edge k or later. Tags sampled before
  edge k are already in the slot's ready bits.
* A tag sampled at edge k wakes a waiting source in the cycle after k. The
  oldest entry that is valid and ready is granted at edge k + 1 and shown on
  ``iss_valid_o`` and ``iss_op_o`` after edge k + 2. Its entry is free after
  edge k + 1.
* An entry written at edge k + 1 with both sources ready is granted at edge
  k + 2 at the earliest and issued after k + 3.
* An entry granted at edge g may be written again at edge g + 1. The issue
  register takes the entry's old payload at that same edge, so the issued op
  is never mixed with the new one.
* ``free_o`` after an edge equals ``QUEUE_ENTRIES`` less the number of valid
  entries after that same edge. It counts writes at the edge of the entry
  write and grants at the edge of the grant.
* ``iss_op_o`` is zero whenever ``iss_valid_o`` = 0.
* ``rst_ni`` low at an edge resets the tile at that edge. After it no entry is
  valid, ``free_o`` = ``QUEUE_ENTRIES`` and ``iss_valid_o`` = 0.
* The tile ignores ``wr_valid_i`` at every edge at which ``rst_ni`` is low,
  because its write-port register resets with priority. The top may drive
  ``wr_valid_i`` = 1 in the first cycle in which ``rst_ni`` is low, after
  edge A3 of a core reset, when the dispatch path is not yet in reset
  (section 10.2). It holds ``wr_valid_i`` at 0 at the first edge after
  ``rst_ni`` rises.
