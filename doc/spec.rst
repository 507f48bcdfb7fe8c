..
   ============================================================================
   spec.rst
   Specification of vagos-disp, with floorplan and clocking
   ============================================================================

========================
vagos-disp Specification
========================

vagos-disp is the dispatch crossbar and the scheduler banks of one core of a
96-core server processor. Rename hands it eight 96-bit micro-op slots a
cycle. A wavefront matcher pairs the slots with sixteen write ports, two for
each of eight scheduler queues, within what a programmable op-class table
allows. A crossbar carries the matched slots to the queues. Each queue is a
tile of ``QUEUE_ENTRIES`` entries held in flops, which wakes its entries from
eight result tags a cycle, selects the oldest ready entry and issues one op a
cycle to its execution port. The block runs at 1.2 GHz at the slow corner in
ASAP7, with the four east tiles on a supply that the chip's power controller
switches off at the package.

What is seen at the ports and registers is given in vagos-disp Ports and
Registers, which rules wherever the two documents could be read differently.
The limits of the sign-off configurations are the specification's limits and
are named as such below. Measured figures name the run or report that gave
them. Figures marked (est.) are estimates.


1 Design overview
=================

1.1 Levels
----------

* ``vagos_tile`` is the hardened partition. One layout is placed eight times,
  as ``u_tile0`` to ``u_tile7``.
* ``vagos_disp`` is the top. It holds the dispatch FIFO, the matcher, the
  crossbar, the result-tag registers, the register port, the power
  sequencers, the clamps and the tile clock gates.

1.2 Units
---------

The block is made of the units given in the following table. One module is
kept in each file.

.. table:: Units

   +----------------------+-------+------------+---------------+-----------------------------------------------+
   | Module               | Level | Clock      | Supply        | Job                                           |
   +======================+=======+============+===============+===============================================+
   | ``vagos_dispatch``   | top   | core_clk   | VDD           | Dispatch FIFO with tag snoop and stall, class |
   |                      |       |            |               | table read, request rule, wavefront matcher,  |
   |                      |       |            |               | cut and commit, credits and rank, crossbar,   |
   |                      |       |            |               | in-flight tracking (submodules                |
   |                      |       |            |               | ``vagos_fifo``, ``vagos_snoop``,              |
   |                      |       |            |               | ``vagos_request``, ``vagos_matcher``,         |
   |                      |       |            |               | ``vagos_cut``, ``vagos_credit``,              |
   |                      |       |            |               | ``vagos_xbar``)                               |
   +----------------------+-------+------------+---------------+-----------------------------------------------+
   | ``vagos_tag_reg``    | top   | core_clk   | VDD           | Result-tag register (E0 at the east edge, E1  |
   |                      |       |            |               | copy beside the dispatch pipeline)            |
   +----------------------+-------+------------+---------------+-----------------------------------------------+
   | ``vagos_regs``       | top   | core_clk   | VDD           | Register file, the core side of the register  |
   |                      |       |            |               | port and the stall counter of STALL_CNT       |
   |                      |       |            |               | (submodule ``vagos_stall_cnt``, section 17)   |
   +----------------------+-------+------------+---------------+-----------------------------------------------+
   | ``vagos_rp_front``   | top   | rp_clk     | VDD           | Register port front end                       |
   +----------------------+-------+------------+---------------+-----------------------------------------------+
   | ``vagos_pwr_seq``    | top   | core_clk   | VDD           | East sequencer, west queue sequencers, clock  |
   |                      |       |            |               | enable, isolation and tile reset hold flops,  |
   |                      |       |            |               | queue mask                                    |
   +----------------------+-------+------------+---------------+-----------------------------------------------+
   | ``vagos_icg``        | both  | core_clk   | VDD           | Clock gate wrapper (ICGx1_ASAP7_75t_R)        |
   +----------------------+-------+------------+---------------+-----------------------------------------------+
   | ``vagos_clamp``      | top   | none       | VDD           | Isolation clamp wrapper (one                  |
   |                      |       |            |               | AND2x2_ASAP7_75t_R a bit)                     |
   +----------------------+-------+------------+---------------+-----------------------------------------------+
   | ``vagos_sync``       | top   | either     | VDD           | Two-flop synchroniser for a level             |
   +----------------------+-------+------------+---------------+-----------------------------------------------+
   | ``vagos_reset_sync`` | top   | either     | VDD           | Two-flop reset synchroniser with the scan     |
   |                      |       |            |               | bypass                                        |
   +----------------------+-------+------------+---------------+-----------------------------------------------+
   | ``vagos_tile``       | tile  | tile clock | VDD or VDD_SW | Queue entries, allocation, age matrix,        |
   |                      |       |            |               | wakeup, select, issue, free count (submodules |
   |                      |       |            |               | ``vagos_tile_*``)                             |
   +----------------------+-------+------------+---------------+-----------------------------------------------+

Kit cells are instantiated only inside ``vagos_icg`` and ``vagos_clamp``.

1.3 Data flow
-------------

Data flows one way along the spine. The dispatch inputs enter at the west
edge, where the FIFO and the matcher sit. Slot payload and write-port selects
travel east to each column's crossbar. Result tags enter at the east edge and
travel west to every tile and to the dispatch pipeline. Free counts travel
west from each column to the credits. No stage sends slot data back west
across a column boundary.


2 Pipeline
==========

2.1 Stages
----------

The pipeline runs on ``core_clk``. Edges are counted from the edge that
writes the transferred group into the dispatch FIFO (edge 0). The stages are
given in the following table.

.. table:: Dispatch pipeline

   +--------+------+------------------+------------------------------------------------------------------------+
   | Stage  | Edge | Place            | Work registered at the edge                                            |
   +========+======+==================+========================================================================+
   | D0     | 0    | top, west end    | The transferred group is written into the dispatch FIFO. The D1        |
   |        |      |                  | register is loaded from the FIFO's next state with the group that D1   |
   |        |      |                  | works on next.                                                         |
   +--------+------+------------------+------------------------------------------------------------------------+
   | D1     | 1    | top, west        | Class table read, allowed-queue mask AND NOT queue mask, per-port      |
   |        |      |                  | request rule on the registered credits, 8 x 16 request matrix in the   |
   |        |      |                  | order of the rank register. The no-queue check of each lane.           |
   +--------+------+------------------+------------------------------------------------------------------------+
   | D2     | 2    | top, west        | Wavefront waves 1 to 12 (row granted, column granted, grants so far).  |
   +--------+------+------------------+------------------------------------------------------------------------+
   | D3     | 3    | top, west        | Waves 13 to 23. Grants registered.                                     |
   +--------+------+------------------+------------------------------------------------------------------------+
   | D4     | 4    | top, west        | In-order cut, commit (done bits), kill of the younger groups, release  |
   |        |      |                  | of a fully dispatched group, commit delay line. The crossbar registers |
   |        |      |                  | its selects and a copy of the head group (the head register), read     |
   |        |      |                  | from the FIFO with this cycle's wakeup.                                |
   +--------+------+------------------+------------------------------------------------------------------------+
   | T0     | 5    | tile input       | The crossbar's 8:1 lane muxes read the head register into the tile's   |
   |        |      |                  | two write-port registers.                                              |
   +--------+------+------------------+------------------------------------------------------------------------+
   | T1     | 6    | tile             | Entry written, with the tile's free count. Slot register to entry      |
   |        |      |                  | written is 6 cycles (limit 7).                                         |
   +--------+------+------------------+------------------------------------------------------------------------+
   | select | 7    | tile             | Oldest ready entry granted (one-hot, registered). The entry is freed   |
   |        |      |                  | and the free count raised.                                             |
   +--------+------+------------------+------------------------------------------------------------------------+
   | issue  | 8    | tile, outer edge | Payload read by the registered grant into the issue register.          |
   +--------+------+------------------+------------------------------------------------------------------------+

The seventh cycle that the limit allows is kept spare for a crossbar
register, should placement need one.

2.2 Wakeup path
---------------

The result tags take the following path. Edge t is the edge that samples
them at the pin.

.. table:: Wakeup path

   +--------+-------+------------------------------------------------------------------------------------------+
   | Stage  | Edge  | Work                                                                                     |
   +========+=======+==========================================================================================+
   | E0     | t     | Tags registered at the east edge.                                                        |
   +--------+-------+------------------------------------------------------------------------------------------+
   | E1     | t + 1 | E0 registered again in each tile's input register and in one copy beside the dispatch    |
   |        |       | pipeline. All copies hold the same tags in the same cycle.                               |
   +--------+-------+------------------------------------------------------------------------------------------+
   | select | t + 2 | Each entry compares its two sources with the eight E1 tags and stores the result, and    |
   |        |       | the oldest ready entry, counting those woken in this cycle, is granted.                  |
   +--------+-------+------------------------------------------------------------------------------------------+
   | issue  | t + 3 | Payload in the issue register.                                                           |
   +--------+-------+------------------------------------------------------------------------------------------+

Wakeup to select is one cycle, the specification's limit. The loop from
the grant register through the valid bits, the comparators and the select back
to the grant register cannot be pipelined, so it is the tile's critical path.

2.3 Cycle budget
----------------

Every stage has one cycle of 833.3 ps at the slow corner, less 25 ps of setup
uncertainty and 5% derates. The stages with the least slack in the plan are
the matcher waves (D2 and D3, 12 and 11 waves of two gate levels in LVT, est.)
and the tile's wakeup and select (one cycle over ``QUEUE_ENTRIES`` entries).
The cut waits for D4 because the last waves, the cut and the fan-out to the
FIFO's done bits do not fit in D3 together.

The measured slack so far is the following.

* The routed tile meets setup at SS with +32.4 ps and hold at FF with
  +6.6 ps (tile run 16, SIGNOFF PASS).
* The routed top meets setup at SS with +39.6 ps and hold at FF with
  +10.0 ps (top run 16, SIGNOFF PASS, every mode).
* Flat, the top with its eight tiles: worst setup +28.7 ps (func, SS) and
  worst hold +4.1 ps (func and shift, FF), over nine mode and corner
  sessions (runs 16).


3 Dispatch FIFO and matcher
===========================

3.1 Dispatch FIFO
-----------------

* The FIFO holds G groups, G = 6. Each group is lane-aligned and keeps, for
  each lane, a valid bit, a done bit and the 96-bit slot. The valid and done
  bits are reset. The payload is not, because it is read only behind them.
* A group is written at every edge that ends a cycle in which the stall is
  0, with whatever lanes are valid. A group with no valid lane passes D1 to
  D4 with no request and is released like any other. Occupancy, write
  pointer and stall therefore come from flops alone.
* A group stays in place until every valid slot of it has committed. Only
  class, requests and grants move down D1 to D4. A slot's lane never changes.
* Release. D4 sets the release flop at the edge at which the last slots of a
  group commit, edge 4 without contention. The occupancy count drops at the
  next edge. The stall flops registered at that edge already count the freed
  place, so the place can be written again at edge 6 at the earliest. The
  crossbar copies the group into its head register at edge 4, so the place is
  not read after that edge.
* Depth. A group counts from its write edge up to, and not including, the
  edge after its release edge. At one group a cycle, five groups count after
  every edge, and one of them has its release flop set at that edge. The
  stall for the write at edge k + 1 is registered at edge k, before that flop
  can be seen, so it must find a sixth place. G is therefore 5 + 1 = 6.
* Stall. The stall flops after edge k are 1 exactly when 6 groups count after
  edge k, or when the core reset or the pipeline's reset flop was low before
  edge k (section 7.2). They never depend on the cut in the same cycle. All
  eight bits take the same value.
* Tag snoop. The E1 copy beside the pipeline is registered once more, in two
  copies that each serve half of the groups, so that the E1 copy drives only
  the crossbar's compares. Every FIFO slot compares its unready sources with
  these late tags each cycle and stores ready OR match.
* In the first cycle after its write a group skips the compare. The late tags
  of that cycle were presented on ``res_*`` two cycles before the transfer
  cycle, so they are rename's, and a reused tag value must not wake the new
  slot. The crossbar's own compares in D4 and T0 cover the tags that the late
  copy has not yet reached (section 5.2).
* Assertions in the RTL check that the FIFO never overflows and that the
  slots of a group commit in lane order, each once.

3.2 Cut, kill and rematch
-------------------------

* At D4 the registered grants of the head group are cut in order. The first
  valid slot that is not done and has no grant stops the group. It and every
  younger slot of the group stay in the FIFO. The slots ahead of it commit
  (their done bits are set) and go to the crossbar.
* If no slot failed, the group is fully dispatched and released (section
  3.1).
* A cut group is matched again 4 cycles later. The D1 register is loaded
  with its remaining slots at its D4 edge, which is 4 edges after the edge
  that loaded the group into D1 before. A slot that never finds a port
  therefore passes D1 every 4 cycles.
* Whenever the head group is cut, the younger groups in D1 to D3 are killed.
  The matcher restarts with the head group's remaining slots, followed by the
  killed groups in order. Nothing is lost, nothing is duplicated and order
  holds.
* Every group that reaches D4 without being killed is the head group, because
  every older group has fully dispatched.

3.3 Rank
--------

* In D1 the queues are ranked by registered credit, most credit first, ties
  by the lower queue number.
* The columns of the request matrix are the sixteen write ports in rank
  order: the rank 0 queue's port 0, its port 1, the rank 1 queue's port 0,
  and so on.
* The rank is a register loaded at every edge from the credit registers, so
  D1 compares the credits after edge k while it orders the columns by the
  credits after edge k − 1. The rank is one cycle old. It sets preference
  only. Safety comes from the request rule of section 4, which uses the
  present credits.
* The rank register resets to queue order, q0 first.

3.4 Wavefront matcher
---------------------

The matcher is a wavefront arbiter over an 8 x 16 matrix, after the scheme of
"Parallel Wrapped Wave Front Arbiter with Fast Scheduler", section "PWWFA:
Parallel Wrapped Wave Front Arbiter". Rows are the head group's lanes (lane 0
the oldest) and columns the write ports in rank order.

* Cell (i, j) is in wave i + j + 1. The 23 waves are conflict-free sets of
  cells, processed in order.
* Cell (i, j) grants when it requests and neither row i nor column j was
  granted in an earlier wave.
* Waves 1 to 12 are registered at D2 and waves 13 to 23 at D3.
* The waves are not wrapped, because age fixes the priority and no rotation
  of the first wave is wanted.

The result equals a sequential greedy match in age order, in which each slot
in turn takes its first requested free column. Cell (i, j) depends only on
the cells of row i left of column j and of column j above row i, which are
all in earlier waves. In the greedy order those cells are exactly the choices
of slot i at better ports and of older slots at port j. So each slot gets its
best-ranked free port, and an older slot always wins a conflict. Each slot
receives at most one port and each port at most one slot.

Ports are resources of one cycle. Groups in successive cycles do not compete
for them, only for credits, which the reserve of section 4 covers.


4 Credits, thresholds and the request rule
==========================================

4.1 Credits
-----------

* Each queue has a credit register in the top. Credit = the free count of
  the queue as registered in the top, less the commits to it that this count
  does not yet show.
* The tile's free count (``free_o``, a flop) counts an entry write at the
  write edge and a grant at the grant edge. It passes the clamp and is
  registered in the top beside its column. D1 reads only the credit
  registers, so the long return from the tile never sits in the D1 cycle.
* A commit at D4 edge e reaches T0 at e + 1 and the entry and ``free_o`` at
  e + 2, and the top's free count register shows it after e + 3. The commit
  delay line is therefore three edges long. It holds the commits of the last
  three edges, and a commit leaves it at edge e + 3.
* The credit register loaded at edge k holds the free count that the top's
  register takes at edge k − 1 (read one edge early from the clamped tile
  count, which the tile shows after edge k − 2), less the commits of edges
  k − 3 to k. It is exact for every commit up to edge k. The subtraction is
  held at 0 from below.
* A grant at tile edge g raises the credit from edge g + 2 on.

4.2 Request rule
----------------

* Port p (0 or 1) of queue q is requestable when credit[q] ≥ reserve[q] +
  THRESH[q] + p + 1.
* reserve[q] = (ports of q requested by any slot of the group in D2, whose
  request matrix was registered at the last edge) + (the same for the group
  in D3) + (ports of q granted to the group in D4, counted before the cut).
  Each term is at most 2, so reserve is at most 6. A group killed in the
  present cycle still counts in it.
* The compare is done on 6 bits. The sum is at most 6 + 31 + 2 = 39, so it
  never overflows.
* A slot requests port 2q + p only when its class table entry has bit q set,
  queue q is not masked by its sequencer, and the port is requestable.

In the D1 cycle after edge k, the credit covers every commit up to edge k.
The group in D4 commits at k + 1 and is in reserve by its grants, and the
groups in D3 and D2 commit no earlier than k + 2 and are in reserve by their
requests, which include their grants. So every op that can commit to queue q
ahead of a slot of the group in D1 is either in the credit or in reserve. A slot that takes port p is the
(reserve + p + 1)-th such op at most, so credit covers it. No write ever finds
a full queue, and the two ports of a queue never pick the same entry (tile
assertions).

4.3 Thresholds and the no-queue error
-------------------------------------

* THRESH[q] holds back THRESH[q] entries of queue q from every slot (Ports
  and Registers, section 8.4).
* A queue is unreachable when it is masked or when THRESH[q] ≥
  ``QUEUE_ENTRIES``. D1 flags every valid lane, not yet done, whose allowed
  queues are all unreachable, with the class table, masks and thresholds of
  that cycle. The flag does not wait for the cut. A lane behind another
  failing lane, and a group killed in the same cycle, raise it too.
* The flags are registered at the D1 edge. The next edge registers a
  one-cycle error pulse with the class of the lowest flagged lane, and the
  register file sets ERR_STAT.no_queue at the edge after that. For a group
  loaded into D1 at edge n, ERR_STAT shows the error from edge n + 3.
* Such a slot never gets a port, so the in-order cut stops dispatch at it.
  Its group is matched again every 4 cycles (section 3.2), and each pass
  through D1 raises a new pulse.
* ERR_STAT.class holds the class of the error that set no_queue. It keeps
  that class after the clear, until the next error sets no_queue. A pulse at
  the edge of a write 1 to clear wins, and the class then takes the class of
  that pulse (Ports and Registers, section 8.6).


5 Wakeup
========

5.1 Wakeup in the tile
----------------------

* Each entry compares SRC1 and SRC2 with the eight E1 tags in every cycle.
  A source whose ready bit is 0 becomes ready when a valid tag matches.
* The entry's stored ready bits take ready OR match at every edge, whether or
  not the entry is granted in that cycle.
* The select sees ready OR match of the current cycle, so an entry woken in
  a cycle can be granted in that cycle.

5.2 In-flight wakeup
--------------------

A tag sampled at E0 edge e reaches E1 at e + 1 and the FIFO's late copy at
e + 2. It is caught by the stage given in the following table. Edge 0 is the
op's transfer edge and the op finds its ports at its first match (D4 edge 4).

.. table:: Stage that catches a tag

   +------------+------------------+------------------------------------------------------------------------------+
   | E0 edge e  | Compared after   | Caught by                                                                    |
   |            | edge             |                                                                              |
   +============+==================+==============================================================================+
   | e ≤ −2     | none             | Rename, by the ready bits of the slot (Ports and Registers, section 5.3).    |
   |            |                  | The FIFO skips its compare in the first cycle after the write, which holds   |
   |            |                  | the tags of e = −2.                                                          |
   +------------+------------------+------------------------------------------------------------------------------+
   | −1 to 1    | e + 2            | FIFO snoop on the late copy of E1. The tag of e = −1 is rename's by the      |
   |            |                  | contract and is caught with a cycle of margin. The compare after edge 3      |
   |            |                  | feeds the head read.                                                         |
   +------------+------------------+------------------------------------------------------------------------------+
   | 2          | 3                | Crossbar compare in D4 on E1, stored in the head register at edge 4.         |
   +------------+------------------+------------------------------------------------------------------------------+
   | 3          | 4                | Crossbar compare in T0 on E1. The write port carries ready OR match into the |
   |            |                  | tile's write-port register at edge 5.                                        |
   +------------+------------------+------------------------------------------------------------------------------+
   | 4          | 5                | Tile compare on the write-port register with the tile's E1. The entry write  |
   |            |                  | at edge 6 stores ready OR match.                                             |
   +------------+------------------+------------------------------------------------------------------------------+
   | ≥ 5        | e + 1            | Entry compare with the tile's E1                                             |
   +------------+------------------+------------------------------------------------------------------------------+

The stages cover every edge from e = −1 on without a gap, one cycle more than
the interface asks. When the op's final D4 edge is m > 4 because of cuts, the
FIFO covers e up to m − 3, the crossbar's D4 compare e = m − 2, its T0 compare
e = m − 1, the tile's write-port compare e = m, and the entry e > m.


6 Tile
======

6.1 Entries
-----------

* ``QUEUE_ENTRIES`` entries, each a 94-bit payload (the slot less its two
  ready bits), a valid bit and two ready bits.
* The payload sits behind the entry's write-only clock gate (one
  ``vagos_icg`` an entry, enable = a write to this entry, test enable =
  ``scan_en``).
* The valid, ready and age bits are ungated. They take every write, wakeup
  and grant. A gate on them would lose the ready bit of an entry woken in the
  cycle another entry is granted, and would keep a granted entry valid.

6.2 Allocation
--------------

* Two entries a cycle. Port 0 takes the lowest free index and port 1 the
  highest free index.
* An entry freed by a grant is free from the next edge.
* The top guarantees by credits that both ports never write when one entry
  is free. A tile assertion checks it.

6.3 Age matrix
--------------

* ``QUEUE_ENTRIES`` x (``QUEUE_ENTRIES`` − 1) / 2 bits, one for each pair of
  entries (378 bits at 28 entries).
* A new entry is younger than every valid entry. Port 0's entry is older
  than port 1's entry written at the same edge.

6.4 Select and issue
--------------------

* The select grants the oldest entry that is valid and ready on both
  sources, one a cycle. The grant is registered one-hot and the entry's valid
  bit clears at the grant edge.
* The registered grant reads the payload by an AND-OR tree into the issue
  register, at the tile's outer edge. The ready bits of the issued op are set
  to 1 when valid and the whole op is 0 when no entry is granted, so
  ``iss_op_o`` is zero whenever ``iss_valid_o`` is 0.
* ``iss_valid_o`` and ``iss_op_o`` come from flops.

6.5 Free count
--------------

* ``free_o`` is a flop that counts the entries not valid. It is decremented
  by the writes at the write edge (T1, edge 6) and incremented by the grant
  at the grant edge, so it never lags the valid bits. A tile assertion
  compares it with the valid bits.
* An entry granted at edge g is free after g and may be written at g + 1.
  The issue register takes its old payload at that same edge, because the
  payload flops change only after it.

6.6 Clock gating
----------------

* Each tile's clock comes from one ``vagos_icg`` in the top at the tile's
  clock pin. Its enable comes from the sequencer's clock enable flop and its
  test enable from ``scan_en``. All eight branches have the same structure.
* Inside the tile, one gate an entry covers only the payload. No clock gate
  pin is tied to a constant, so the flow times every register behind them.

6.7 Flop count
--------------

The tile's flops are given in the following table. The total at 28 entries
equals the 3,504 registers of the flow's synthesis of the tile. The issued
op's ready bits come from the issue valid flop, so the issue register holds
95 bits.

.. table:: Tile flops

   +-----------------------------------+------------------------------+---------------+
   | Group                             | Formula                      | At 28 entries |
   +===================================+==============================+===============+
   | Entries (payload, valid, ready)   | 97 N                         | 2,716         |
   +-----------------------------------+------------------------------+---------------+
   | Age matrix                        | N (N − 1) / 2                | 378           |
   +-----------------------------------+------------------------------+---------------+
   | Grant register                    | N                            | 28            |
   +-----------------------------------+------------------------------+---------------+
   | Write-port registers (T0)         | 2 x 97                       | 194           |
   +-----------------------------------+------------------------------+---------------+
   | Tag register (E1)                 | 88                           | 88            |
   +-----------------------------------+------------------------------+---------------+
   | Issue register (valid and the     | 95                           | 95            |
   | 94-bit payload)                   |                              |               |
   +-----------------------------------+------------------------------+---------------+
   | Free count                        | 5                            | 5             |
   +-----------------------------------+------------------------------+---------------+
   | Total                             | 98 N + N (N − 1) / 2 + 382   | 3,504         |
   +-----------------------------------+------------------------------+---------------+

7 Register port and reset
=========================

7.1 Register port
-----------------

* The front end on ``rp_clk`` holds a request flop to the core. A round trip
  starts only while the flop and the synchronised done are both low, so that
  a done never answers a later request. It starts for a request on the pins
  that has not been acknowledged, or for the flush after a reset of the
  front end. The front end loads ``rp_we_i``, ``rp_addr_i`` and
  ``rp_wdata_i`` at the edge at which the flop rises for a taken request,
  and holds them until the next taken request. The flop falls at the edge
  that sees the synchronised done high, which ends the round trip. In a
  four-phase handshake with both clocks running the done is low before the
  requester can raise its next request, so the gate costs no cycle.
* The request level crosses to ``core_clk`` by ``vagos_sync``, reset by the
  core reset. The core side performs the access at the first edge at which
  the synchronised request is high and its done flop is low, loads the read
  data into its held read-data register (0 for a write) and sets done. Done
  clears when the synchronised request is low. The held read data is loaded
  by an access alone and has no reset, so a core reset between an access
  and its acknowledge keeps the data.
* Done crosses back by ``vagos_sync``, whose reset input is tied high: it
  follows the core's done through a reset of the register port alone. The
  acknowledge flop rises at the edge that ends a taken request's round trip,
  stays high while ``rp_req_i`` is high and falls at the first edge that
  samples ``rp_req_i`` low. ``rp_ack_o`` is that flop. ``rp_rdata_o`` is
  loaded from the held read data at the edge at which the acknowledge rises,
  and is 0 while the acknowledge is low.
* A flop with no reset marks an acknowledged request still on the pins. It
  sets at the edge after the acknowledge while ``rp_req_i`` is high and
  clears at the first edge that samples ``rp_req_i`` low. A request is taken
  only while neither this flop nor the acknowledge is set, so a request that
  has been acknowledged is never taken again, through a reset of either
  domain (Ports and Registers, sections 10.5 and 10.6).
* After every reset of the front end its first round trip is a flush: the
  request flop rises with the reset fields, a read of address 0x00, and the
  round trip ends with no acknowledge. A done that the core still holds from
  before a reset of the register port alone delays the flush until it falls.
* The fields and the read data are qualified crossings. The fields are
  stable for at least two ``core_clk`` periods before the core samples them,
  because every request that the core performs reached the first stage of
  its synchroniser after its fields were loaded: a taken request's fields
  are loaded at the edge at which its request flop rises, and the core
  samples them two edges after the first edge that sees the flop high. After
  a reset of the register port alone, with ``clk`` stopped, the core's
  synchroniser may still hold a request from before the reset. The flush
  drains it: the core performs it on the reset fields, loaded at P3, at
  least two ``clk`` periods before ``clk`` restarts (Ports and Registers,
  section 10.6), and the next request starts only once the core's done of
  the flush has fallen, when both synchroniser stages hold 0. The read
  data is stable for at least one ``rp_clk`` period before the front end
  samples it, because it is loaded with the access and done arrives through
  two synchroniser flops.
* The constraints bound each crossing by a maximum delay
  (``set_max_delay -ignore_clock_latency`` with no hold check) of 833.3 ps in
  each direction, one ``core_clk`` period, which settles each path a cycle
  before it is sampled. ``rst_n`` is bounded the same way into the first
  stage of each reset synchroniser. No clock group or full false path
  removes these bounds.

7.2 Reset distribution
----------------------

* ``rst_n`` feeds two ``vagos_reset_sync``, one in each clock domain. With
  ``test_mode`` = 1 each takes ``rst_n`` straight through.
* Every flop resets synchronously (``if (!rst_ni)``), because the ASAP7 scan
  flops have no reset pin. The reset synchronisers have no reset, nor have
  the front end's done synchroniser, the front end's flop that marks an
  acknowledged request still on the pins, the core's held read data (section
  7.1) and the stall counter's arming and retiming flops (section 17.1).
  After a reset of both domains the core's done is 0 from A3, before the
  front end leaves reset, so the done synchroniser holds 0 when the front
  end first samples a request.
* The core reset goes straight to the register file, the sequencers, the tag
  registers, the tiles' reset flops and the stall flops of
  ``vagos_dispatch``.
* The rest of the dispatch path (the FIFO and its late tag copy, D1 to D4,
  the credits and the crossbar registers) takes its reset from one flop in
  ``vagos_dispatch``, loaded from the core reset at every edge. It is
  therefore reset one edge later than the stall flops, from A4 to R3.
* The stall flops are set to 1 while the core reset or the pipeline's reset
  flop is low, and otherwise take the full-FIFO condition. No other flop
  marks the end of reset.
* Entry. The stall flops rise at A3. A transfer in the cycle before A3 is
  written at A3 into the FIFO, which is not in reset at that edge, and the
  FIFO's reset at A4 discards it with every op in flight. No transfer
  completes while the FIFO is in reset (Design Review, DR-14 and DR-20).
* Release. The FIFO is reset for the last time at R3. At R4 both resets are
  high, and the stall flops take the occupancy of the empty FIFO, so the
  stall falls after R4 and the first transfer is sampled at R5.
* In the cycle after A3 the dispatch path still works while the rest of the
  core domain is in reset. A commit at A3 can drive a write port in that
  cycle, when the tile's ``rst_ni`` is already low. A west tile's write-port
  register resets with priority at A4, and an east tile's clock has stopped
  after A3, so nothing is written (Ports and Registers, section 14).
* Each tile's ``rst_ni`` is a top flop, low while the core reset is low, and
  for an east tile also while the sequencer holds its reset. A west tile is
  therefore reset at the same edges as the dispatch path, A4 to R3.
* The edges of assertion and release are given in Ports and Registers,
  section 10.2.


8 Power sequencers, clamps and isolation
========================================

8.1 East sequencer
------------------

The east sequencer controls q2, q3, q6 and q7 together. Its state codes,
durations and transitions are given in Ports and Registers, sections 9.2 and
9.3. The signals it drives in each state are given in the following table.
Every one comes from a flop.

.. table:: East sequencer outputs

   +------+--------+------------+--------------+----------+------------+-------------------------+
   | Code | State  | Queue mask | Clock enable | Iso flop | Reset hold | Leaves when             |
   +======+========+============+==============+==========+============+=========================+
   | 0    | OFF    | 1          | 0            | 1        | 1          | sw_off = 0              |
   +------+--------+------------+--------------+----------+------------+-------------------------+
   | 1    | UP_CLK | 1          | 1            | 1        | 1          | 4 cycles, or sw_off = 1 |
   +------+--------+------------+--------------+----------+------------+-------------------------+
   | 2    | UP_RST | 1          | 1            | 1        | 0          | 2 cycles, or sw_off = 1 |
   +------+--------+------------+--------------+----------+------------+-------------------------+
   | 3    | UP_ISO | 1          | 1            | 0        | 0          | 3 cycles                |
   +------+--------+------------+--------------+----------+------------+-------------------------+
   | 4    | RUN    | 0          | 1            | 0        | 0          | sw_off = 1              |
   +------+--------+------------+--------------+----------+------------+-------------------------+
   | 5    | DRAIN  | 1          | 1            | 0        | 0          | drained, or sw_off = 0  |
   +------+--------+------------+--------------+----------+------------+-------------------------+
   | 6    | STOP   | 1          | 0            | 0        | 0          | 1 cycle                 |
   +------+--------+------------+--------------+----------+------------+-------------------------+
   | 7    | CLAMP  | 1          | 0            | 1        | 0          | 1 cycle                 |
   +------+--------+------------+--------------+----------+------------+-------------------------+
   | 8    | HOLD   | 1          | 0            | 1        | 1          | 1 cycle                 |
   +------+--------+------------+--------------+----------+------------+-------------------------+

* Reset state is OFF, and PWR_CTRL.sw_off resets to 1. A reset therefore
  never opens the clamps onto an unpowered domain.
* ``inflight[q]`` of the dispatch path is 1 while the group in D2, D3 or D4
  requests a port of q, or while a commit to q is in the commit delay line.
  It covers an op from the edge that registers its request matrix to the
  edge at which the top's free count register shows its write: for an op
  without contention, the cycles after edges 1 to 6. The D2 to D4 terms are
  requests, which include the grants.
* A queue is drained in a cycle when ``inflight[q]`` is 0, its registered free
  count equals ``QUEUE_ENTRIES`` and its ``iss_valid_o``, after the clamp, is
  0. A request made in D1 before the mask shows in ``inflight`` from the next
  edge, so the condition is exact in every cycle.
* The condition is registered, one flop a queue, to end the path from the far
  clamps at the sequencer, which acts on the flop. DRAIN moves to STOP at the
  first edge at least 8 edges after DRAIN was entered at which the flop is 1
  and sw_off is still 1. DRAIN thus lasts at least 8 cycles. WDRAIN works the
  same way on its own queue.
* Because the flop is registered, the value seen in DRAIN's first cycle was
  taken in the last cycle of RUN, before the mask took effect, when a request
  made in D1 in that cycle was not yet in ``inflight``. The reference model
  shows that DRAIN needs at least 2 cycles: a minimum of 1 stops a clock on a
  live entry, and 2 does not. The minimum of 8 cycles covers it.
* A counter starts at 0 at the edge that enters a timed state. UP_CLK is left
  after 4 cycles, UP_RST after 2, UP_ISO after 3 and WSTART after 3. In UP_CLK
  and UP_RST, sw_off = 1 takes priority over the count, also in the last
  cycle.
* Every control flop is loaded from the next state, so it changes at the
  edge at which the state changes. The east tiles' reset input is one top
  flop further (section 7.2). A tile's clock gate passes its first edge one
  edge after its enable rises, and its last edge at the edge at which the
  enable falls.
* UP_CLK runs the clocks with the tiles' reset held, so each east tile sees
  reset at five of its edges, which resets every east tile flop. UP_ISO
  lasts 3 cycles so that the free counts, now unclamped, reach the credit
  registers before the queues are unmasked: the clamps open at the UP_ISO
  edge u, the credit shows the full queue after u + 2, and the mask falls at
  u + 3.

8.2 West queue sequencers
-------------------------

Each west queue has a sequencer with the states RUN, WDRAIN, WSTOP and
WSTART of Ports and Registers, section 9.4. It drives the queue's mask and
clock enable only. West queues have no clamp and no reset hold.

8.3 Requests and enables
------------------------

* Only the sequencers drive the clock enable flops. PWR_CTRL holds requests.
* A cleared west qen bit is a request to mask, drain and then stop the
  clock. sw_off alone controls the east clocks. The east qen bits do not
  exist.
* A stopped or stopping queue is masked in D1.

8.4 Clamps
----------

* Every output of an east tile passes a clamp in the top: ``iss_valid_o``,
  ``iss_op_o[95:0]``, ``free_o[4:0]`` and ``scan_out[2:0]``, 105 bits a tile
  (1 + 96 + 5 + 3) and 420 clamp cells in all.
* Each clamp is one AND2x2_ASAP7_75t_R instantiated in ``vagos_clamp``:
  output = tile output AND NOT iso.
* Each clamp stays a distinct cell through every layout stage: the top's
  floorplan sets dont_touch on all 420. Their control nets may be buffered
  on the always-on side. The power-off run's netlist step fails on an east
  output without a clamp of its own and on a clamp control driven from the
  switched domain; it is seen to fail on a netlist with one clamp merged
  into an AND3.
* iso = iso flop AND NOT ``scan_en``. Shift therefore passes the east chains,
  and scan runs with VDD_SW on. The iso flop alone would let a 1 shifted
  into it block eight chains.
* Free counts clamp to 0, so an east queue shows no credit while clamped.
* The inputs of the east tiles are driven from VDD and need no isolation.

8.5 Power intent
----------------

* The UPF describes two domains. PD_TOP holds the top, the west tiles, the
  clamps, the sequencer and the clock gates on VDD. PD_SW holds the four east
  tiles on VDD_SW. VSS is common to both and joined in metal.
* Isolation is declared on the existing clamps, clamp value 0, control from
  the sequencer's iso flop. No isolation cell is inserted by the flow.


9 Tile port budgets
===================

The tile's port budgets are the top's cycle split between the two levels in
mode ``func`` (``core_clk`` 833.3 ps, counted from the mean arrival). They are
the implementation's choice and are not locked. They are given in the
following table.

.. table:: Tile port budgets

   +--------------------------+-----------------+-----------------+--------------------------------------------+
   | Ports                    | Input delay min | Output delay    | Derivation                                 |
   |                          | / max           | min / max       |                                            |
   +==========================+=================+=================+============================================+
   | ``wr_valid_i``,          | 55 / 450 ps     | none            | The top spends 450 ps from the FIFO flop   |
   | ``wr_slot_i``            |                 |                 | through the 8:1 crossbar mux and up to 270 |
   |                          |                 |                 | um of spine wire and buffers to the tile   |
   |                          |                 |                 | pin. The tile keeps about 330 ps for its   |
   |                          |                 |                 | input buffer and the T0 flop.              |
   +--------------------------+-----------------+-----------------+--------------------------------------------+
   | ``res_valid_i``,         | 130 / 300 ps    | none            | The top spends 300 ps from the E0 flop     |
   | ``res_tag_i``            |                 |                 | through the fan-out to all eight tiles.    |
   |                          |                 |                 | The tile keeps about 480 ps to its E1      |
   |                          |                 |                 | flop.                                      |
   +--------------------------+-----------------+-----------------+--------------------------------------------+
   | ``free_o``               | none            | 0 / 400 ps      | The top needs 400 ps for the clamp, the    |
   |                          |                 |                 | spine wire and the setup of the register   |
   |                          |                 |                 | beside the column. The tile keeps about    |
   |                          |                 |                 | 380 ps from its flop.                      |
   +--------------------------+-----------------+-----------------+--------------------------------------------+
   | ``iss_valid_o``,         | none            | 0 / 425 ps      | The top's output budget of 375 ps plus 50  |
   | ``iss_op_o``             |                 |                 | ps for the clamp, the strip wire and the   |
   |                          |                 |                 | output buffer between the tile pin and the |
   |                          |                 |                 | die pin.                                   |
   +--------------------------+-----------------+-----------------+--------------------------------------------+
   | ``rst_ni``               | 0 / 300 ps      | none            | A top flop and the spine wire to the tile, |
   |                          |                 |                 | like the tags.                             |
   +--------------------------+-----------------+-----------------+--------------------------------------------+
   | ``scan_in``,             | -10 / 450 ps;   | 0 / 400 ps;     | In ``func`` timed like the write ports and |
   | ``scan_out``             | -10 / 3.0 ns in | 0 / 3.0 ns in   | the free count. In ``shift`` 3.0 ns of the |
   |                          | shift           | shift           | 10 ns period outside the tile, of which    |
   |                          |                 |                 | the top's own share is 2.0 ns.             |
   +--------------------------+-----------------+-----------------+--------------------------------------------+
   | ``scan_en``              | 0 / 300 ps in   | none            | Held at 0 by case analysis in ``func``.    |
   |                          | ``shift``       |                 | Free in ``shift``, where it is the entry   |
   |                          |                 |                 | clock gates' test enable and the case      |
   |                          |                 |                 | analysis holds the scan flops' SE pins at  |
   |                          |                 |                 | 1 instead (section 10).                    |
   +--------------------------+-----------------+-----------------+--------------------------------------------+

Every tile port except ``clk`` is driven by BUFx2_ASAP7_75t_R and loaded with
5 fF, and ``clk`` by BUFx8_ASAP7_75t_R, as at the top.

The minimum budgets come from flat timing of the top with its eight tiles at
FF (build of runs 07, which predates release 1.2; u_tile0, every end within
200 ps of hold slack), less a margin of at least 15 ps for a new top layout:

* Register-to-register ends inside the tile read the same hold slack flat as
  alone, within 0.02 ps. The tile's hold margin (5 ps in the flow) therefore
  covers only its own estimate against extraction.
* The write ports arrive at least 74.3 ps later flat than a minimum input
  delay of 0 assumes, the result tags 145.3 ps: budgets of 55 ps and 130 ps.
* ``scan_in`` arrives up to 5.2 ps earlier flat than a minimum of 0 assumes:
  budget -10 ps.
* The outputs keep a minimum of 0: alone they meet it by 52.8 ps
  (``iss_op_o``) or more, with no hold buffer.
* ``rst_ni`` keeps 0.
* Flat timing of every build checks the budgets against the real arrival.


10 Modes and case analysis
==========================

The timing modes are given in the following table.

.. table:: Timing modes

   +----------------+--------+---------------------------------------------------------------------------------+
   | Mode           | Levels | Constraints                                                                     |
   +================+========+=================================================================================+
   | ``func``       | both   | ``core_clk`` 833.3 ps and ``rp_clk`` 5.0 ns, asynchronous to each other         |
   |                |        | (crossings bounded, section 7.1). Case analysis ``scan_en`` = 0 and             |
   |                |        | ``test_mode`` = 0.                                                              |
   +----------------+--------+---------------------------------------------------------------------------------+
   | ``func_swoff`` | top    | As ``func``, with case analysis on the sequencer's flops: the east clock        |
   |                |        | enables at 0 and the iso flop at 1. The east tile clocks are then constant and  |
   |                |        | the clamp outputs are 0, so nothing is timed from the switched domain.          |
   +----------------+--------+---------------------------------------------------------------------------------+
   | ``shift``      | both   | Case analysis holds the scan flops' own SE pins at 1 and, at the top,           |
   |                |        | ``test_mode`` at 1. ``scan_en`` is left free (0 / 300 ps in), so that the clock |
   |                |        | gates, whose test enable it is, pass the clock: every scan flop and every chain |
   |                |        | link is timed, into, inside and out of every tile. Both clock pins carry a 10   |
   |                |        | ns clock. Every port of the top 0 / 2.0 ns in and out, the tile's scan ports 0  |
   |                |        | / 3.0 ns.                                                                       |
   +----------------+--------+---------------------------------------------------------------------------------+

The flow's own SDC for each level leaves ``scan_en`` and ``test_mode`` free,
so that the flow times and repairs the paths through the clock gates' test
enables and the shift paths in one pass. The sign-off SDCs set the case
analysis of the table. In the timer a case of 1 on ``scan_en`` gives every
clock gate no clock at its output and leaves the flops behind the gates
untimed, so ``shift`` holds the scan flops' SE pins instead. The chip's shift
SDC of the hand-off is written from the top's sign-off SDC and holds the same
case analysis (Integration Notes, section 8).


11 Scan plan
============

* Scan flops are SDFHx1_ASAP7_75t_R, swapped for the plain flops by a
  database script after the floorplan, and stitched by location after the
  first global placement.
* SDFHx1 has only an inverting output. Each stage of a chain passes QN to
  the next scan input, so a chain of n flops inverts when n is odd. The scan
  shift simulation reads each chain's length and parity from the stitched
  netlist.
* Every chain stays within one clock and one power domain and holds at most
  1,600 flops.
* The eight synchroniser flops stay plain and are on no chain: both reset
  synchronisers, which ``test_mode`` bypasses, and the register port's
  request and done synchronisers, whose first stages would capture an
  asynchronous level.
* Tile chains go from the top's ``scan_in`` pins straight to the tile and
  from the tile through its clamp (east tiles) to ``scan_out``.
* Every chain ends on a flop that reset clears, the one nearest its
  ``scan_out`` pin: in the tile a flop that synthesis built with a
  synchronous reset, in the top a FIFO valid flop (chains 24 to 30) or a
  register port read-data flop (chain 31). ``scan_out`` is therefore defined
  from reset on in ``func`` and ``func_swoff``. The four-state power-off run
  checks all 32 bits in every phase after the first reset.

The chains are numbered as given in the following table. The flop counts come
from the scan reports of the placement of the tile and of the top, runs 16.

.. table:: Scan chains

   +----------------+------------------------------+----------------+---------------+-------------------------------+
   | Chain          | Holds                        | Clock          | Domain        | Flops                         |
   +================+==============================+================+===============+===============================+
   | 3q + j (q = 0  | tile q, chain j              | tile q's clock | VDD or VDD_SW | 1,168 each                    |
   | to 7, j = 0 to |                              |                |               |                               |
   | 2)             |                              |                |               |                               |
   +----------------+------------------------------+----------------+---------------+-------------------------------+
   | 24 to 30       | top core_clk flops           | core_clk       | VDD           | 1,212 or 1,213 each, 8,489 in |
   |                |                              |                |               | all                           |
   +----------------+------------------------------+----------------+---------------+-------------------------------+
   | 31             | top rp_clk flops (register   | rp_clk         | VDD           | 57                            |
   |                | port front end)              |                |               |                               |
   +----------------+------------------------------+----------------+---------------+-------------------------------+

* The top's chains hold 8,546 scan flops, each on one chain. Chain 30
  holds the 38 flops of the stall counter (section 17).
* Chain 31 holds the front end's ``seen_q`` and ``flush_q``, the flops of
  an acknowledged request and of the flush (section 7.1).

At 28 entries the tile holds 3,504 flops (section 6.7). Two chains would
hold 1,752 each, over the limit, so the tile has three, of 1,168 each. Three
chains allow up to 4,800 flops, more than the tile holds at any value of
``QUEUE_ENTRIES`` in its range.


12 Floorplan
============

12.1 Tile
---------

The tile's floorplan is derived from its synthesis at 28 entries, as given in
the following table.

.. table:: Tile floorplan

   +--------------------------+--------------------------+----------------------------------------------------------+
   | Item                     | Value                    | Derivation or source                                     |
   +==========================+==========================+==========================================================+
   | Synthesised cells        | 16,404 cells, 2,499.2    | Flow synthesis of the tile at 28 entries                 |
   |                          | um²                      |                                                          |
   +--------------------------+--------------------------+----------------------------------------------------------+
   | Core                     | 86.994 x 52.380 um, 194  | Synthesised area x 1.24 / 0.68. The factor 1.24 is the   |
   |                          | rows of 0.27 um, 4,556.7 | routed area of cells and taps over the synthesised area  |
   |                          | um²                      | (scan cells, port buffers, clock tree, repair, taps),    |
   |                          |                          | measured at 28 entries with the 5 ps hold margin.        |
   +--------------------------+--------------------------+----------------------------------------------------------+
   | Outline                  | 89.154 x 54.540 um,      | Core plus a margin of four rows on every side, which     |
   |                          | 4,862.5 um²              | keeps the pins clear of the rails and straps. Locked     |
   |                          |                          | goal: at most 4,950 um².                                 |
   +--------------------------+--------------------------+----------------------------------------------------------+
   | Shape                    | 1.66 : 1, long side      | Sets the die at 2:1 around the spine of section 12.3     |
   |                          | along the spine          | with channels of about 10 um                             |
   +--------------------------+--------------------------+----------------------------------------------------------+
   | Utilisation at placement | 64.46%, 18,181 cells     | Tile placement size report, runs 16                      |
   |                          | (18,863 with taps)       |                                                          |
   +--------------------------+--------------------------+----------------------------------------------------------+
   | Utilisation routed       | 67.68%, 18,828 cells     | Tile final size report, runs 16. The requirements' 68%,  |
   |                          | (19,510 with taps),      | held to 68 +- 1.5% by the floorplan check and to at      |
   |                          | 3,084.2 um² with taps    | most 68% by the utilisation script.                      |
   +--------------------------+--------------------------+----------------------------------------------------------+

* Pins are on M5. In the tile's own frame the issue pins (``iss_valid_o``,
  ``iss_op_o``) are on the south edge and every other pin is on the north
  edge. The corners are kept free for the top's channel wires.
* The clock pin sits at the middle of the north edge, where the top's column
  tap ends.
* The supply pins are the tile's M6 straps, on which the top lands its M7
  straps.
* Tap cells stand 25 um apart, under the kit's 30 um.

The routed tile is shown in the following figure (``make doc-pictures``).
The picture was drawn from the build of runs 12, which predates release 1.2.
The tile of runs 16 has the same cell count, wire length and slacks (tile
run 16).

.. figure:: images/vagos_tile.png

   vagos_tile, routed, M1 and M2 hidden

12.2 Top outline
----------------

* The die is 2:1. Tiles sit in two rows of four, the spine between them. The
  south row holds q0 to q3 west to east and the north row q4 to q7.
* One tile layout is used. The south row places it R0 and the north row MX,
  so the issue pins face the die edge and every other pin faces the spine.
* The width follows from the tiles, the 10 um channels and the strips, and
  the height is half of it. The tile's shape then sets the spine.

The top floorplan report gives the figures in the following table.

.. table:: Top floorplan

   +--------------------------+--------------------------+----------------------------------------------------------+
   | Item                     | Value                    | Note                                                     |
   +==========================+==========================+==========================================================+
   | Die                      | 402.192 x 201.096 um,    | 2:1. Locked goal: at most 81,700 um².                    |
   |                          | 80,879.2 um²             |                                                          |
   +--------------------------+--------------------------+----------------------------------------------------------+
   | Tile                     | 89.154 x 54.540 um       | The routed tile's abstract                               |
   +--------------------------+--------------------------+----------------------------------------------------------+
   | Spine                    | 79.7 um                  | 73.2 um needed by the wires (section 12.3)               |
   +--------------------------+--------------------------+----------------------------------------------------------+
   | Channels                 | 9.774 um                 | The plan's 10 um on the 0.432 um column grid, rounded    |
   |                          |                          | down; the spine meets its wires; limit 12 um             |
   +--------------------------+--------------------------+----------------------------------------------------------+
   | Strips                   | 8 um west and east, 6 um | North and south hold the clamps and issue output         |
   |                          | north and south          | buffers, west and east the input buffers and pins.       |
   +--------------------------+--------------------------+----------------------------------------------------------+

The figures are those of the top floorplan report of runs 16. Where the
spine that the wires need is longer than the plan's channels give, the
channels widen, with 0.8 um added for the up to 1.2 um of spine that the
0.432 um column grid and the row grid take; at runs 16 the plan's channels
give more spine than the wires need.

12.3 Spine
----------

The spine's height is set by its east-west wires, not by its cells. The
wires crossing each column boundary are counted in the synthesised netlist of
the top, with the tiles, pins and placed registers at their planned x and the
other cells at the x of a one-dimensional placement. The top's spine wire
report of runs 16 gives the counts in the following table.

.. table:: Wires across column boundaries

   +--------------------------+----------------+------------+
   | Boundary                 | x              | Wires      |
   +==========================+================+============+
   | Columns 0 and 1          | 102.2 um       | 1,335      |
   +--------------------------+----------------+------------+
   | Columns 1 and 2          | 201.3 um       | 1,130      |
   +--------------------------+----------------+------------+
   | Columns 2 and 3          | 300.5 um       | 1,107      |
   +--------------------------+----------------+------------+

* East-west wires use M4 (48 nm pitch, 20.8 tracks/um) and M6 (64 nm pitch,
  15.6 tracks/um), 36.46 tracks for each um of spine height. M2 serves the
  spine's cells.
* The crossing wires may take at most half of those tracks, which leaves the
  rest for the spine's own logic and the power straps. The worst boundary
  then needs 1,335 / (36.46 x 0.5) = 73.2 um. The spine's cells alone would
  need 32.3 um at 68%.
* The class table and threshold flops sit beside D1 at the west end, so
  their 552 outputs never cross a column boundary. Only the register port's
  write fields and read data cross the spine.
* The check is zero global-route overflow in the spine. The top's global
  route in the flow shows none, and the routing check of the top's sign-off
  run passes (runs 16).

12.4 Placement of the top's logic
---------------------------------

* The FIFO, D1 to D4, the crossbar's head register, the class table and the
  stall flops sit at the west end beside the dispatch pins.
* Each column's crossbar selects, muxes and free-count registers sit in the
  spine beside its two tiles.
* The E0 tag register sits at the east end beside the result-tag pins.
* The register port front end sits near the south-east, beside its pins.
  The sequencers sit at the spine's centre.
* Clamps and tile clock gates sit at each tile's spine-facing pins. The
  issue clamps of the east tiles sit in the north and south strips.

12.5 Pins
---------

The pins are placed by edge as given in the following table.

.. table:: Pin edges

   +---------+--------------------------------------------------------------------------------+---------+--------+
   | Edge    | Pins                                                                           | Count   | Layer  |
   +=========+================================================================================+=========+========+
   | West    | ``disp_valid_i``, ``disp_slot_i``, ``disp_stall_o``                            | 784     | M4     |
   +---------+--------------------------------------------------------------------------------+---------+--------+
   | East    | ``res_valid_i``, ``res_tag_i``                                                 | 88      | M4     |
   +---------+--------------------------------------------------------------------------------+---------+--------+
   | North   | ``iss_valid_o[7:4]`` and ``iss_op_o`` of q4 to q7, each over its tile          | 388     | M5     |
   +---------+--------------------------------------------------------------------------------+---------+--------+
   | South   | ``iss_valid_o[3:0]`` and ``iss_op_o`` of q0 to q3, each over its tile, with    | 388 +   | M5     |
   |         | the chains 3q + j of its tiles. Chains 24 to 30 under column 0. ``rp_*``,      | 144     |        |
   |         | ``rp_clk`` and chain 31 under column 3. ``scan_en``, ``test_mode`` and         |         |        |
   |         | ``rst_n`` within 20 um of the middle. ``clk`` at the south-east corner.        |         |        |
   +---------+--------------------------------------------------------------------------------+---------+--------+

The pins stand at least two tracks apart. The 784 west pins then take about
75 um of edge on M4.

12.6 Layers
-----------

* Tiles use M1 to M6 for signals and supply.
* The top's signals use M1 to M7. M7 (vertical) crosses over the tiles.
* M8 and M9 carry power only.


13 Clocking
===========

13.1 Core clock tree
--------------------

* ``clk`` enters at the south-east corner, where the core's clock spine
  ends.
* A placed trunk runs north on M7 in the east strip to the spine, then west
  on M6 along the spine to its centre (about 290 um, est.).
* An H-tree from the centre drives four column taps. Its first level runs to
  the centres of the west and east halves (about 97 um each way) and its
  second to the column centres (about 49 um each way).
* Each column tap drives the two tile clock gates of its column and the
  top's local leaves in that column. Each tile builds its own tree from its
  clock pin, which sits at the centre of its spine-facing edge.
* The west end's dispatch registers (D0 and the stall flops) and the east
  end's E0 register hang on the mirrored branches of columns 0 and 3, at
  equal depth.

13.2 Budgets
------------

The clock budgets are given in the following table.

.. table:: Clock budgets

   +---------------------------------------------+----------------+--------------------------------------------+
   | Item                                        | Budget         | Note                                       |
   +=============================================+================+============================================+
   | Insertion from the corner pin               | at most 640 ps | Specification limit, to balance with the   |
   |                                             |                | neighbouring blocks                        |
   +---------------------------------------------+----------------+--------------------------------------------+
   | Trunk and H-tree                            | 350 ps         | Plan                                       |
   +---------------------------------------------+----------------+--------------------------------------------+
   | Tile tree, pin to registers                 | 220 ps         | Plan. 157.5 ps mean at SS in the routed    |
   |                                             |                | tile (runs 16).                            |
   +---------------------------------------------+----------------+--------------------------------------------+
   | Spare                                       | 70 ps          | Plan                                       |
   +---------------------------------------------+----------------+--------------------------------------------+
   | Skew over every register of all tiles and   | at most 120 ps | Specification limit, at every corner       |
   | the top, flat                               |                |                                            |
   +---------------------------------------------+----------------+--------------------------------------------+
   | Port registers against the level's mean     | within 30 ps   | At SS and FF, both levels (D0, stall, E0,  |
   | arrival                                     |                | ``rp_*``, and in the tile T0, free count   |
   |                                             |                | and issue)                                 |
   +---------------------------------------------+----------------+--------------------------------------------+

* Inside the tile, the gated entry registers arrive 40 to 60 ps after the
  ungated port registers unless the tree balances them. The tile tree
  balances the entry gates against the port registers.
* ``rp_clk`` has its own small tree for the register port front end and its
  synchronisers.
* The top's port budgets count from the mean register arrival. The top's own
  view, with the tiles as timing models, takes that mean over the top's
  registers; flat timing takes it over every register, the tiles' included.
  At FF the flat mean stands 5.7 ps before the top's (266.1 ps against
  271.8 ps, top flat clock report of runs 16), so paths from the top's input
  ports lose about that much hold flat.
* The top's ECO stage therefore holds every path from an input port to 10 ps
  of hold slack at FF, in ``func`` and in ``shift``, with one BUFx2 at the
  end, and register paths to 3 ps. An end keeps its path when its setup slack
  at SS is under 40 ps. The ECO's end report lists each end.
* Clock-tree cells serve no data path. The trees use BUF cells alone, and the
  flow bars the kit's CKINVDC inverters from synthesis and every repair.

The routed top of runs 16 gives the figures in the following table in its
flow. They are flow figures; the record of runs 16 gives the sign-off
clocks check and the flat clock budget of the same build.

.. table:: Clock figures of the routed top, flow

   +----------------------------------------------+--------------------+--------------------+--------------------------------+
   | Item                                         | SS                 | FF                 | Source                         |
   +==============================================+====================+====================+================================+
   | Corner pin to the tile clock pins (trunk,    | 271.1 to 281.3 ps  | 171.3 to 178.3 ps  | Top final tile-pin report      |
   | H-tree, tile clock gates)                    |                    |                    |                                |
   +----------------------------------------------+--------------------+--------------------+--------------------------------+
   | Tile tree, pin to registers, mean            | 157.5 ps           | 92.1 ps            | Tile final latency report      |
   +----------------------------------------------+--------------------+--------------------+--------------------------------+
   | Insertion, flat, latest register             | 476.0 ps           | 295.5 ps           | Top flat clock report          |
   +----------------------------------------------+--------------------+--------------------+--------------------------------+
   | Skew, flat, 36,525 registers of the top and  | 27.2 ps            | 20.5 ps            | Top flat clock report          |
   | the eight tiles                              |                    |                    |                                |
   +----------------------------------------------+--------------------+--------------------+--------------------------------+
   | Top port registers (D0, FIFO valid, stall,   | within 14.1 ps     | within 7.2 ps      | Top final latency report       |
   | E0, free count) against the top's mean       |                    |                    |                                |
   +----------------------------------------------+--------------------+--------------------+--------------------------------+
   | Register port registers against their mean   | within 3.6 ps      | within 1.1 ps      | Top final latency report       |
   +----------------------------------------------+--------------------+--------------------+--------------------------------+


14 Power and IR drop
====================

14.1 Supplies and grid
----------------------

* VDD (always on) feeds the top and the west tiles, VDD_SW the east tiles.
  VSS is common to both and joined in metal.
* The top's grid uses wide straps on M8 and M9, with a strap of each rail
  under every pad and full via arrays. The tile's grid uses M1 and M2 rails
  and straps up to M6, to which the top's grid connects through M7.
* Over the east tiles, the M8 and M9 power straps carry VDD_SW. The top
  connects each east tile's supply pin to VDD_SW.

14.2 IR drop split
------------------

The static IR drop limit of the requirements is 3% of the supply at 1.25
times peak power on each of VDD, VDD_SW and VSS. Static drop is linear in the
current, so the limit is 2.4% at peak. The drops of the two levels add, so
the limit is split between them as given in the following table.

.. table:: IR drop split, at peak power

   +--------------------+---------------------+---------------+----------------------------------+
   | Level              | Specification limit | Design target | Path                             |
   +====================+=====================+===============+==================================+
   | Top                | 1.9%                | 1.6%          | Bumps to tile pins and top cells |
   +--------------------+---------------------+---------------+----------------------------------+
   | Tile               | 0.5%                | 0.4%          | Tile pins to its cells           |
   +--------------------+---------------------+---------------+----------------------------------+
   | Sum at peak        | 2.4%                | 2.0%          |                                  |
   +--------------------+---------------------+---------------+----------------------------------+
   | Sum at 1.25 x peak | 3.0%                | 2.5%          |                                  |
   +--------------------+---------------------+---------------+----------------------------------+

Peak power is the workload run of the testbench, with all queues dispatching
and issuing at full rate and every result tag toggling. Its activity is used
from the first placement on.

The routed tile shows 0.46% against its 0.5% (tile run 16), and the top
1.27% against its 1.9% (top run 16). Summed per rail at 1.25 x peak: VDD
2.03%, VDD_SW 1.97%, VSS 2.16%, against 3% (runs 16).

14.3 Bump lattice
-----------------

* Bumps sit at 50 um pitch over the whole outline. On the die of 402.192 x
  201.096 um the lattice has 8 columns (x = 26.0 to 376.0 um) and 4 rows
  (y = 25.5 to 175.5 um), 32 sites (top grid bump report, runs 16).
* Power and ground alternate. Site (i, j), counted from the south-west, is
  a power site when i + j is even.
* With this parity every east tile has exactly one power site and one
  ground site over it. Those four power sites are VDD_SW. The other 12 power
  sites are VDD and the 16 ground sites VSS.
* Each pad is 16 um wide. Each bump is modelled as its pad footprint, eight
  feed points on the M9 straps of its own net under the pad, not as one
  point. The grid script writes the points into the sign-off configuration's
  bump list.


15 Budgets
==========

The budgets are given in the following table. Specification limits come from
the locked sign-off configurations and the requirements. They are never
relaxed.

.. table:: Budgets

   +--------------------------+--------------------------------------+------------------------------------------+
   | Item                     | Target                               | Measured by                              |
   +==========================+======================================+==========================================+
   | Period                   | Specification limit 833.3 ps at SS   | Sign-off timing at each level, and own   |
   |                          | 0.63 V 100 C with 5% OCV derates,    | flat timing of the top with eight tiles  |
   |                          | setup uncertainty 25 ps. Hold at FF  |                                          |
   |                          | with 8 ps.                           |                                          |
   +--------------------------+--------------------------------------+------------------------------------------+
   | Port budgets of the top  | Specification limits of Ports and    | Sign-off timing (port budgets against    |
   |                          | Registers, section 2.1               | the mean arrival)                        |
   +--------------------------+--------------------------------------+------------------------------------------+
   | Port budgets of the tile | Section 9                            | Tile sign-off timing and own flat timing |
   +--------------------------+--------------------------------------+------------------------------------------+
   | Instances                | About 275,000 placed (requirement).  | Own script on the placed databases       |
   |                          | Below it at every value of           |                                          |
   |                          | ``QUEUE_ENTRIES`` (section 16)       |                                          |
   +--------------------------+--------------------------------------+------------------------------------------+
   | Synthesised cells        | Specification limit 1.5 x 62,000 =   | Sign-off size check                      |
   |                          | 93,000 (tile) and 1.5 x 54,000 =     |                                          |
   |                          | 81,000 (top). The sign-off machine   |                                          |
   |                          | fits about 110,000 a level.          |                                          |
   +--------------------------+--------------------------------------+------------------------------------------+
   | SLVT share               | Specification limit 25% of           | Own script                               |
   |                          | instances, all levels together       |                                          |
   +--------------------------+--------------------------------------+------------------------------------------+
   | Tile utilization         | 68%                                  | Own script                               |
   +--------------------------+--------------------------------------+------------------------------------------+
   | Channels                 | Specification limit 12 um, plan 10   | Own script                               |
   |                          | um                                   |                                          |
   +--------------------------+--------------------------------------+------------------------------------------+
   | IR drop                  | Specification limits 1.9% top and    | Sign-off IR at each level, and own       |
   |                          | 0.5% tile at peak, design targets    | script summing the levels per rail at    |
   |                          | 1.6% and 0.4%, on VDD, VDD_SW and    | 1.25 x peak                              |
   |                          | VSS                                  |                                          |
   +--------------------------+--------------------------------------+------------------------------------------+
   | Insertion delay          | Specification limit 640 ps from the  | Own flat script                          |
   |                          | corner pin                           |                                          |
   +--------------------------+--------------------------------------+------------------------------------------+
   | Skew                     | Specification limit 120 ps, all      | Own flat script                          |
   |                          | registers of all levels              |                                          |
   +--------------------------+--------------------------------------+------------------------------------------+
   | Port registers           | Within 30 ps of the mean at SS and   | Sign-off clock check and port skew at    |
   |                          | FF                                   | each level, and own flat script          |
   +--------------------------+--------------------------------------+------------------------------------------+
   | Slot register to entry   | Specification limit 7 cycles, plan 6 | Bench assertion and figure               |
   | written                  |                                      |                                          |
   +--------------------------+--------------------------------------+------------------------------------------+
   | Wakeup to select         | Specification limit 1 cycle          | Bench assertion                          |
   +--------------------------+--------------------------------------+------------------------------------------+
   | Throughput               | Specification limit 8.0 dispatches   | Bench figures ``dispatch_per_cycle`` and |
   |                          | and 8.0 issues a cycle, ops spread   | ``issue_per_cycle`` (workload run),      |
   |                          |                                      | locked goals                             |
   +--------------------------+--------------------------------------+------------------------------------------+
   | Scan chains              | At most 1,600 flops, one clock and   | Own scan script on the stitched netlist  |
   |                          | one power domain each                |                                          |
   +--------------------------+--------------------------------------+------------------------------------------+
   | Routing layers           | Tiles M1 to M6, top to M7, M8 and M9 | Sign-off routing check and own floorplan |
   |                          | power only                           | script                                   |
   +--------------------------+--------------------------------------+------------------------------------------+

16 Sizing parameter
===================

``QUEUE_ENTRIES`` sets the entries of every queue. It moves the size most and
leaves the peak rates unchanged across its range. The counts that set it are
given in the following table.

.. table:: QUEUE_ENTRIES and the size of the block

   +--------------------------------------+----------------------------------+--------------------------------------+
   | Item                                 | Value                            | Source                               |
   +======================================+==================================+======================================+
   | Accepted range                       | 14 to 28                         | Requirements. Peak rates do not      |
   |                                      |                                  | change across it.                    |
   +--------------------------------------+----------------------------------+--------------------------------------+
   | Tile, trial synthesis at 24 entries  | 13,588 cells                     | Slow corner, aimed at 0.9 of the     |
   |                                      |                                  | period                               |
   +--------------------------------------+----------------------------------+--------------------------------------+
   | Tile, trial synthesis at 28 entries  | 16,179 cells                     | Same settings                        |
   +--------------------------------------+----------------------------------+--------------------------------------+
   | Tile, flow synthesis at 28 entries   | 16,404 cells                     | 3,504 flops, 28 clock gates          |
   +--------------------------------------+----------------------------------+--------------------------------------+
   | Tile, placement at 28 entries        | 18,181 cells, 18,863 with taps   | Tile placement size report, runs 16  |
   +--------------------------------------+----------------------------------+--------------------------------------+
   | Tile, routed at 28 entries           | 18,828 cells, 19,510 with taps   | Tile final size report, runs 16.     |
   |                                      |                                  | Routed over synthesised area 1.24,   |
   |                                      |                                  | the growth the floorplan uses.       |
   +--------------------------------------+----------------------------------+--------------------------------------+
   | Top, flow synthesis                  | 49,889 cells and the eight tiles | Top synthesis report, runs 16        |
   +--------------------------------------+----------------------------------+--------------------------------------+
   | Top, placement                       | 70,557 cells, 78,005 with taps   | Top placement size report, runs 16   |
   +--------------------------------------+----------------------------------+--------------------------------------+
   | Top, routed                          | 70,250 cells, 77,698 with taps   | Top final size report, runs 16       |
   +--------------------------------------+----------------------------------+--------------------------------------+
   | Whole block at 28 entries            | 181,121 synthesised; 216,005     | 8 x tile + top, runs 16. With taps   |
   |                                      | placed; 220,874 routed           | 228,909 placed and 233,778 routed.   |
   +--------------------------------------+----------------------------------+--------------------------------------+
   | Requirement                          | About 275,000 placed instances   | Requirements                         |
   +--------------------------------------+----------------------------------+--------------------------------------+
   | Chosen value                         | 28                               | Package constant and tile default    |
   +--------------------------------------+----------------------------------+--------------------------------------+

* Every value of the range leaves eight tiles and the top below the
  requirement's 275,000 placed instances. At 24 entries the tile is 16% smaller
  than at 28.
* The plan's estimate of 31,000 instances a tile was high. The entries'
  payload flops and compare logic take fewer cells in ASAP7 than estimated.
* ``QUEUE_ENTRIES`` is therefore 28, the value of the range nearest the
  target. The size stays below the target for that cause alone. No logic is
  added to reach it and no function is cut.
* The requirements give the size as an estimate. With ``QUEUE_ENTRIES`` at
  the top of its range and nothing padded, the planned size is the measured
  one: 220,874 placed cells at the final DEFs (runs 16), 19.7% below the
  estimate. It is a reported figure, not a missed target (Design Review,
  DR-29).
* Three scan chains a tile (section 11) hold the tile at any value of the
  range, so the chains set no bound on it.
* The parameter is set in the package and the tile default together. The
  hardened tile is instantiated with no parameter override.


17 Stall counter
================

The counter behind the register STALL_CNT (Ports and Registers, section 8.7)
is the module ``vagos_stall_cnt``, inside the register file as
``u_regs.u_stall_cnt``. It is part of the top's RTL and is built with the
rest of the top.

17.1 Logic
----------

* ``vagos_stall_cnt`` has the parameters ``WIDTH`` (32) and ``SEGMENT_W``
  (8).
* ``armed_q`` loads the pipeline's reset flop, so it is 1 from after R4. It
  holds the stall of the reset sequence out of the count (Design Review,
  DR-32). It has no reset of its own: it is 0 after every edge from A4 to
  R3, and the count is in reset up to R2.
* ``stall_q`` is a retiming flop beside the counter. It loads
  ``disp_stall_o[0]`` AND ``armed_q``, and the count increments when it is 1.
  The stall flop at the west edge reaches it flop to flop, over about
  100 um, so the wire has a whole cycle and the increment starts from a local
  flop (DR-31). A stall cycle is therefore counted one edge after it ends.
* The count is four 8-bit segments. Each segment has a flag that is 1 while
  the segment holds all ones. The carry into a segment is the count enable
  ANDed with the flags below it, and the hold at 0xFFFF_FFFF is the AND of
  the four flags. No path runs through all 32 bits.
* A write of any value to 0x4B clears all segments and flags. A clear wins
  over a count at the same edge. The write data is not read.
* A read of 0x4B returns the count through the register file's read mux,
  like every other register.
* The counter holds 38 flops: 32 count bits, 4 segment flags, ``armed_q``
  and ``stall_q``.

17.2 Tests
----------

The top bench compares every STALL_CNT read with its own count of the
cycles in which ``disp_stall_o[0]`` is 1. The read is exact where the bench
places the core edge that performs the access, and bounded where a reset or
a stopped clock meets it. The checks are the following.

* Every run reads STALL_CNT at its end.
* A clear and a counted cycle meet at one edge with the stall held, in the
  regport, power, reset and power_literal runs. Any written value clears.
* The stall_reset run holds one stall from its start, clears the count and
  reads it exactly past 2^8 and past 2^16 and once more after (263, 65,544
  and 65,580 in the bench check of top run 16). A carry into segment 1 or 2
  that is lost, or a segment flag stuck at 1, gives a read off the count.
  The run takes 67,373 cycles.
* STALL_CNT reads 0 at the first access after each reset, a reset of the
  core domain alone included.
* The count goes on with the east group off.

The top bench cannot reach a carry into segment 3 (2^24 cycles) or the hold
at 0xFFFF_FFFF (2^32 cycles). The counter's unit bench runs it at ``WIDTH``
8 and ``SEGMENT_W`` 2, where both take a few hundred cycles. The mutant
check mutates the flattened top, so the unit bench simulates the counter
unmutated there.
