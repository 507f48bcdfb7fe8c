..
   ============================================================================
   design_review.rst
   Design review findings, fixes and covering runs
   ============================================================================

========================
vagos-disp Design Review
========================

The plan of record of vagos-disp was reviewed in one round before any RTL:
three reviews by reading, each aimed at one kind of failure across the whole
design. Each finding below came with a concrete failing case, and the plan
was fixed before the specification was written. Findings DR-1 to DR-12 come
from that round and DR-13 to DR-15 from a second review of the fixed plan. No
requirement was eased.

DR-16 to DR-20 are architecture changes made after the review. Each was
reviewed by reading the RTL against the requirements and the specification
and by searching for a failing case of the change itself. Section 3 gives
what was checked and what was found.

DR-21 to DR-29 come from the closure of the layout on its final outline:
hold margins, utilisation, clamps, chain ends and the chain trace, flat hold,
the surviving mutants, a reset of one domain alone and the instance count.
Section 3.6 gives why the surviving mutants of DR-27 show at no port.

DR-30 to DR-33 come from the review of the release 1.1 plan, which added
STALL_CNT as an ECO on the routed 1.0 top. The review covered the
requirements, the whole plan and the released 1.0 files, and worked through
ordinary operation, limits, mode changes and budgets. Release 1.2
supersedes release 1.1: the counter is part of the top's RTL (Specification,
section 17), and DR-33 concerns the ECO alone.


1 Severity and state
====================

* Critical means that ops are lost, duplicated or corrupted, or that an
  unpowered domain can reach live logic.
* Major means that a limit of the specification or a sign-off check would be
  missed.
* Minor means that a plan figure or an estimate changes, and no limit or
  check is affected.
* A finding is closed when every test or run of its row has passed on the
  final design. The state column says what has passed so far.

The following has been run, all by one ``make signoff THREADS=8`` on a
clean checkout of commit fe436c4, release 1.2 (runs 16). ``signoff run
--release`` was not run on this build.

* Testbench: its twelve runs pass on the RTL and on both netlists, in the
  bench and gate simulation checks of top run 16. Coverage at the top by the
  design's own bench: lines 99.1% and branches 98.1%; mutants 100% of all
  drawn (30 of 30, one equivalent, one set aside by rule) and 95% of control
  (19 of 20; 98 survives).
* Tile: tile run 16 gives SIGNOFF PASS (27 checks passed). Setup +32.4 ps at
  SS, hold +6.6 ps at FF, IR drop 0.46% against the tile's 0.5% share, port
  skew 8.7 ps, utilisation 67.68% at the final DEF.
* Top: top run 16 gives SIGNOFF PASS in func, func_swoff and shift (30
  checks passed). Setup +39.6 ps at SS, hold +10.0 ps at FF, worst drop
  1.27% against the top's 1.9% share, port skew 19.4 ps, no router
  violation and no DRC violation.
* IR drop summed over both levels per rail at 1.25 x peak: VDD 2.03%,
  VDD_SW 1.97%, VSS 2.16%, against 3%.
* Flat timing of the top and its eight tiles, nine mode and corner sessions:
  worst setup +28.7 ps (func and func_swoff, SS), worst hold +4.1 ps (func
  and shift, FF); insertion 444.3 ps and skew 27.2 ps at SS.
* Scan flush of all 32 chains on the routed netlists, with the iso flop at
  1, at 0 and moving: pass, 0 misses. The four-state power-off run with
  every ``scan_out`` checked: pass. Its merged-clamp bad input fails the
  netlist step, as required. The endpoint check at both levels: pass.


2 Findings
==========

The findings are given in the following table. Sections refer to the
vagos-disp Specification unless Ports and Registers or this review is named.
Bench runs are named as in the testbench.

.. table:: Design review findings

   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | ID    | Failing case                       | Severity | Fix (section)                    | Test or run                      | State                              |
   +=======+====================================+==========+==================================+==================================+====================================+
   | DR-1  | A group is cut while the stall     | Critical | Lane-aligned FIFO with           | contention, random (seed 1),     | Passes on the RTL                  |
   |       | flop is low, so rename's next      |          | stationary payload, registered   | random (seed 2); FIFO overflow   |                                    |
   |       | group completes its handshake      |          | cut, kill and rematch, stall     | and commit-order assertions      |                                    |
   |       | while the cut group still holds    |          | from occupancy (3.1, 3.2)        |                                  |                                    |
   |       | the input. Up to a group of ops is |          |                                  |                                  |                                    |
   |       | lost or reordered.                 |          |                                  |                                  |                                    |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-2  | Threshold 0, one free entry, two   | Critical | Per-port request rule with       | thresholds, contention; tile     | Passes on the RTL                  |
   |       | slots of a one-queue class: both   |          | reserve, 6-bit compare, exact    | assertions on writes and entry   |                                    |
   |       | ports are granted and one op       |          | credits, no-queue error (4.1 to  | choice; credit assertion         |                                    |
   |       | overwrites the other. Three groups |          | 4.3)                             |                                  |                                    |
   |       | in flight count one credit. A      |          |                                  |                                  |                                    |
   |       | threshold of ``QUEUE_ENTRIES``     |          |                                  |                                  |                                    |
   |       | strands a class with no error.     |          |                                  |                                  |                                    |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-3  | Two entries wait on one tag. The   | Critical | Only the payload behind the      | inflight, random (seed 1),       | Passes on the RTL                  |
   |       | younger's ready bit is lost under  |          | entry's write gate (5.1, 6.1)    | random (seed 2); tile assertions |                                    |
   |       | the write gate, and the granted    |          |                                  | (one grant, free count)          |                                    |
   |       | entry stays valid and issues       |          |                                  |                                  |                                    |
   |       | twice.                             |          |                                  |                                  |                                    |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-4  | A reset after power-down returns   | Critical | Reset state OFF, sw_off resets   | power, reset; four-state         | Closed. power and reset pass on    |
   |       | the sequencer to running. The      |          | to 1 (8.1; Ports and Registers,  | power-down simulation on the     | the RTL. The four-state power-off  |
   |       | clamps open onto the dead domain   |          | 10.4)                            | final netlist                    | run on the routed netlists passes  |
   |       | and ops are granted into it.       |          |                                  |                                  | (make power-off-sim): a reset      |
   |       |                                    |          |                                  |                                  | while off leaves the east group    |
   |       |                                    |          |                                  |                                  | off, with no unknown at any        |
   |       |                                    |          |                                  |                                  | always-on flop or output and no    |
   |       |                                    |          |                                  |                                  | grant to q2, q3, q6 or q7 until    |
   |       |                                    |          |                                  |                                  | power-up.                          |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-5  | The iso flop sits on a chain,      | Major    | iso = iso flop AND NOT           | Scan flush of every chain on the | Closed. The scan flush of all 32   |
   |       | shifts a 1 and clamps the east     |          | ``scan_en``, scan with VDD_SW on | netlist, iso flop at 1 and at 0  | chains on the routed netlists      |
   |       | ``scan_out`` pins, so eight chains |          | (8.4, 11)                        |                                  | passes with the iso flop at 1, at  |
   |       | flush wrong.                       |          |                                  |                                  | 0 and moving (make scan-flush).    |
   |       |                                    |          |                                  |                                  | The run with the clamps' scan_en   |
   |       |                                    |          |                                  |                                  | term tied fails on the twelve east |
   |       |                                    |          |                                  |                                  | chains.                            |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-6  | West tile gates with the enable    | Major    | Every gate enable from a flop,   | clock_enable; the flow's         | Closed. clock_enable passes on the |
   |       | tied to 1: the flow times and      |          | ``scan_en`` free in the flow's   | unconstrained endpoints; flow    | RTL. The constrained check passes  |
   |       | repairs nothing behind them, and   |          | SDC (6.6, 8.3, 10)               | and sign-off endpoints in        | at both levels (tile run 16; top   |
   |       | sign-off, which times them, fails. |          |                                  | ``func``                         | run 16). scripts/endpoints.py on   |
   |       |                                    |          |                                  |                                  | the routed netlists of the same    |
   |       |                                    |          |                                  |                                  | build: the flow's SDC times every  |
   |       |                                    |          |                                  |                                  | register pin and output (tile      |
   |       |                                    |          |                                  |                                  | 10,617; top, flat, 110,591), so    |
   |       |                                    |          |                                  |                                  | every endpoint that the func SDC   |
   |       |                                    |          |                                  |                                  | times (7,113; 74,013) is timed in  |
   |       |                                    |          |                                  |                                  | the flow too. With scan_en tied to |
   |       |                                    |          |                                  |                                  | 1 after the flow's SDC, the check  |
   |       |                                    |          |                                  |                                  | fails: 5,837 func-timed endpoints  |
   |       |                                    |          |                                  |                                  | of the tile lose their check       |
   |       |                                    |          |                                  |                                  | (build of runs 07, which predates  |
   |       |                                    |          |                                  |                                  | release 1.2).                      |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-7  | Randomised east outputs in a       | Major    | Four-state netlist run, issue op | Four-state power-down simulation | Closed. The assertion passes in    |
   |       | two-state simulator make a leak    |          | zero while not valid (6.4; Ports | on the final netlist (west       | the twelve runs on the RTL. The    |
   |       | look like data. ``iss_op_o`` is    |          | and Registers, 7)                | traffic at full rate, reset and  | four-state run on the routed       |
   |       | unknown from clamp release to the  |          |                                  | request change while off);       | netlists passes: west traffic at   |
   |       | first issue.                       |          |                                  | idle-op assertion                | the rate the west queues take (3.2 |
   |       |                                    |          |                                  |                                  | slots a cycle while off), a reset  |
   |       |                                    |          |                                  |                                  | and register requests while off,   |
   |       |                                    |          |                                  |                                  | iss_op_o zero whenever iss_valid_o |
   |       |                                    |          |                                  |                                  | is low.                            |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-8  | At SS, 11 waves, the cut and the   | Major    | Grants registered after the last | workload latency figure; the     | Closed. workload: 6 cycles slot    |
   |       | fan-out to about 3,100 hold        |          | wave, cut in D4, stationary      | top's timing at SS through D2 to | register to entry written (limit   |
   |       | selects take about 840 ps in D3.   |          | payload, waves 12 and 11 (2.1,   | D4                               | 7, top run 16). Top run 16: setup  |
   |       |                                    |          | 2.3, 3.1)                        |                                  | +39.6 ps at SS over every path, D2 |
   |       |                                    |          |                                  |                                  | to D4 included; flat timing +28.7  |
   |       |                                    |          |                                  |                                  | ps at SS in func (runs 16).        |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-9  | The bumps of one rail sit 71 to    | Major    | Pad-footprint sources, wide M8   | Sign-off power and IR at both    | Closed. Static drop at the         |
   |       | 100 um apart. Point sources give   |          | and M9 straps, full via arrays,  | levels; own script summing the   | workload run's power, the peak:    |
   |       | about 4% of drop and pad           |          | VDD_SW lattice parity, targets   | levels per rail at 1.25 x peak   | tile 0.46% (0.57% at 1.25 x; share |
   |       | footprints about 2%, against 1.9%, |          | 1.6% and 0.4% (14)               |                                  | 0.5%, tile run 16), top 1.27%      |
   |       | and the split has no margin.       |          |                                  |                                  | (1.59% at 1.25 x; share 1.9%, top  |
   |       |                                    |          |                                  |                                  | run 16). Summed per rail by        |
   |       |                                    |          |                                  |                                  | scripts/budgets/ir.py at 1.25 x:   |
   |       |                                    |          |                                  |                                  | VDD 2.03%, VDD_SW 1.97%, VSS       |
   |       |                                    |          |                                  |                                  | 2.16%, against 3% (runs 16).       |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-10 | A pipeline spread over two columns | Major    | One-way data flow, spine sized   | Wire count per boundary from the | Closed. Count: 1,335 wires at the  |
   |       | sends slot data both ways across   |          | from the wire count at each      | netlist; zero global-route       | worst boundary, 73.2 um of spine   |
   |       | one boundary, about 1,650 wires    |          | boundary (1.3, 12.3)             | overflow in the spine            | needed; the floorplan has 79.7 um  |
   |       | against about 1,460 tracks in 40   |          |                                  |                                  | (12.2, 12.3). Global route of the  |
   |       | um.                                |          |                                  |                                  | top: no overflow, in the spine or  |
   |       |                                    |          |                                  |                                  | elsewhere (flow reports of runs    |
   |       |                                    |          |                                  |                                  | 16).                               |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-11 | East free-count flop, clamp, 250   | Major    | Free count registered beside its | Flat timing from the free counts | Closed. workload gives 8.0         |
   |       | um of spine, subtract, compare,    |          | column, credit registers, commit | of ``u_tile3`` and ``u_tile7``;  | dispatches and 8.0 issues a cycle  |
   |       | rank and request take about 950 ps |          | delay line (4.1)                 | workload at 8.0 dispatches a     | (top run 16). Flat timing at SS in |
   |       | in D1.                             |          |                                  | cycle                            | func: free count of u_tile7 to the |
   |       |                                    |          |                                  |                                  | credit registers +122.4 ps, of     |
   |       |                                    |          |                                  |                                  | u_tile3 +118.8 ps (runs 16).       |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-12 | A tree within 120 ps of skew can   | Major    | Port registers within 30 ps of   | Sign-off clocks check and port   | Closed. Tile: port skew 8.7 ps,    |
   |       | put D0 at +60 ps and E0 at −60 ps. |          | the mean at SS and FF, mirrored  | skew at both levels; flat script | clocks check passes (tile run 16). |
   |       | In the tile, gated entries arrive  |          | branches, tile tree balanced     | of port register latency         | Top run 16: port skew 19.4 ps,     |
   |       | 40 to 60 ps after the ungated port |          | across the entry gates (13)      |                                  | clocks check passes. Flat at SS:   |
   |       | registers.                         |          |                                  |                                  | insertion 444.3 ps (limit 640),    |
   |       |                                    |          |                                  |                                  | skew 27.2 ps (limit 120), port     |
   |       |                                    |          |                                  |                                  | registers within 13.8 ps of the    |
   |       |                                    |          |                                  |                                  | mean (runs 16).                    |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-13 | Tags arriving while a slot is      | Critical | Ready-bit rule by transfer cycle | inflight (tags at every offset,  | Passes on the RTL                  |
   |       | stalled at the input are caught by |          | (5.2; Ports and Registers, 5.3)  | also while the slot is stalled   |                                    |
   |       | nobody: the block has not taken    |          |                                  | at the input)                    |                                    |
   |       | the slot and rename has already    |          |                                  |                                  |                                    |
   |       | sampled them.                      |          |                                  |                                  |                                    |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-14 | The stall is low in reset, or      | Critical | Stall flops on the synchronised  | stall_reset (valid held through  | Fixed. stall_reset and reset pass  |
   |       | rises at the edge at which the     |          | core reset. FIFO, matcher, cut,  | assertion and release), reset    | in the bench check of the top's    |
   |       | FIFO is reset, so a valid slot     |          | credits and crossbar on a reset  |                                  | sign-off configuration. The        |
   |       | completes its handshake while the  |          | flop one edge later. Stall held  |                                  | reference model keeps one stricter |
   |       | FIFO is in reset and vanishes.     |          | at 1 while either reset is low   |                                  | test as a listed expected failure. |
   |       |                                    |          | (7.2; Ports and Registers, 10.2) |                                  | It asks for the stall at 1 in      |
   |       |                                    |          |                                  |                                  | every cycle in which the           |
   |       |                                    |          |                                  |                                  | synchronised reset is low, which   |
   |       |                                    |          |                                  |                                  | the design does not give in the    |
   |       |                                    |          |                                  |                                  | one cycle before A3. The FIFO is   |
   |       |                                    |          |                                  |                                  | not in reset in that cycle, so the |
   |       |                                    |          |                                  |                                  | requirement holds.                 |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-15 | Software clears a west queue's     | Critical | Only the sequencers drive the    | clock_enable, power              | Passes on the RTL                  |
   |       | clock enable while grants to it    |          | clock enables. A cleared west    |                                  |                                    |
   |       | are in the pipeline. The ops are   |          | enable requests mask, drain and  |                                  |                                    |
   |       | written into a stopped tile and    |          | stop (8.1 to 8.3)                |                                  |                                    |
   |       | never issue.                       |          |                                  |                                  |                                    |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-16 | At 28 entries a tile holds 3,504   | Major    | Three chains a tile of 1,168     | Floorplan and scan check in CI   | No failing case found (this        |
   |       | flops. Two chains a tile would     |          | flops, 32 chains in all (6.7,    | on the placed tile and top; scan | review, 3.1). The floorplan and    |
   |       | hold 1,752 each, over the          |          | 11; Ports and Registers, 11)     | flush of every chain (DR-5)      | scan check passes on both levels,  |
   |       | 1,600-flop chain limit.            |          |                                  |                                  | and the scan flush of every chain  |
   |       |                                    |          |                                  |                                  | passes on the routed netlists.     |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-17 | With the FIFO's snoop one edge     | Critical | Crossbar head register loaded at | inflight; reference model tests  | No failing case found (this        |
   |       | behind E1 (DR-18), a tag whose E0  |          | D4, tag compares in D4 and in T0 | of tag offsets 0 to 11, and 0 to | review, 3.2). Passes on the RTL.   |
   |       | edge is two or one edges before    |          | on the E1 copy (2.1, 5.2)        | 13 with a cut                    |                                    |
   |       | the op's last D4 edge is compared  |          |                                  |                                  |                                    |
   |       | by no stage, and the source never  |          |                                  |                                  |                                    |
   |       | wakes.                             |          |                                  |                                  |                                    |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-18 | Every FIFO slot compared on E1     | Critical | FIFO snoop on a copy of E1 one   | inflight; reference model tests  | No failing case within the         |
   |       | would load that copy with 96       |          | edge later, with no compare in   | of the window edges and of the   | ready-bit rule (this review, 3.3). |
   |       | compares of each tag. On a later   |          | the first cycle after the write  | skipped cycle                    | A weakness found by reasoning is   |
   |       | copy, the first compare after the  |          | (3.1, 5.2)                       |                                  | stated in the Integration Notes,   |
   |       | write sees tags from two cycles    |          |                                  |                                  | section 7. Passes on the RTL.      |
   |       | before the transfer cycle, and a   |          |                                  |                                  |                                    |
   |       | reused tag value wakes the new     |          |                                  |                                  |                                    |
   |       | slot.                              |          |                                  |                                  |                                    |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-19 | A commit that has left D4 but is   | Critical | inflight also covers the         | power, clock_enable; reference   | No failing case found with the     |
   |       | not yet in the registered free     |          | three-edge commit delay line, so | model drain tests with and       | 8-cycle minimum (this review,      |
   |       | count shows in no term of the      |          | the condition is exact (4.1,     | without the delay line           | 3.4). Passes on the RTL.           |
   |       | drained condition for one cycle,   |          | 8.1)                             |                                  |                                    |
   |       | so the east clock can stop on a    |          |                                  |                                  |                                    |
   |       | live entry.                        |          |                                  |                                  |                                    |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-20 | With one reset edge for the stall  | Critical | Pipeline reset flop one edge     | stall_reset, reset; reference    | Passes on the RTL. One rule of the |
   |       | flops and the FIFO, a transfer in  |          | after the stall flops, stall     | model reset tests                | tile's ports does not hold at      |
   |       | the cycle before that edge         |          | held at 1 while either reset is  |                                  | reset entry. No op is affected,    |
   |       | completes while the FIFO's reset   |          | low (7.2; Ports and Registers,   |                                  | and Ports and Registers, section   |
   |       | is low (DR-14).                    |          | 10.2)                            |                                  | 14, gives the rule as built (this  |
   |       |                                    |          |                                  |                                  | review, 3.5).                      |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-21 | A hold margin of 10 ps on every    | Major    | Margin 5 ps on register paths,   | Tile sign-off; flat timing at FF | Passes: 342 hold buffers a tile;   |
   |       | tile path, set for the 4 to 6 ps   |          | which read the same flat as      | in func, func_swoff and shift;   | tile hold +6.6 ps (tile run 16);   |
   |       | by which flat timing differs from  |          | alone; minimum input budgets     | runs 10 record                   | flat hold +4.1 ps at FF in func    |
   |       | the tile alone, gives 1,434 hold   |          | from the top's flat arrival at   |                                  | and shift (runs 16).               |
   |       | buffers a tile (864 on shift       |          | FF: 55 ps on the write ports,    |                                  |                                    |
   |       | paths) and 73.0% routed            |          | 130 ps on the tags, -10 ps on    |                                  |                                    |
   |       | utilisation against 68%.           |          | scan_in (9, 13.2)                |                                  |                                    |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-22 | The tile core sized for 68% at     | Major    | Core sized from the routed       | Floorplan check; utilisation     | Passes: 67.68% at the final DEF,   |
   |       | placement grows to 73.0% at the    |          | growth over the synthesised      | script; sign-off die_area_um2    | tile 4,862.5 um2, die 80,879.2     |
   |       | final DEF through the clock tree,  |          | area, 1.24 (12.1); floorplan     | goals at both levels             | um2, SIGNOFF PASS with the goals   |
   |       | port buffers and repair, above the |          | check on the routed DEF, 68 +-   |                                  | at both levels (runs 16).          |
   |       | requirements' 68%.                 |          | 1.5%; die_area_um2 goals of      |                                  |                                    |
   |       |                                    |          | 4,950 um2 and 81,700 um2         |                                  |                                    |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-23 | Synthesis merges a clamp into an   | Major    | Each clamp an instantiated kit   | Power-off netlist step, one      | Passes: 420 clamps of their own,   |
   |       | AND3 and splits clamp controls     |          | AND2, which synthesis keeps;     | clamp cell a switched output and | one always-on control; the merged  |
   |       | into buffered copies, so a         |          | from placement on, after         | an always-on control;            | copy fails the netlist step (runs  |
   |       | switched-tile output no longer     |          | buffer_ports, the clamp and its  | power-off-merged fails on one    | 16).                               |
   |       | passes a clamp of its own.         |          | data net from the tile are       | merged clamp                     |                                    |
   |       |                                    |          | dont_touch (8.4)                 |                                  |                                    |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-24 | Top chains 24 to 28 end on FIFO    | Major    | Every chain ends on the flop     | Power-off run, every scan_out    | Passes: every scan_out known in    |
   |       | slot flops without reset, so       |          | with reset nearest its scan_out  | checked in every phase after the | every phase after the first reset; |
   |       | scan_out[24..28] are unknown from  |          | pin (11); scan_out defined after | first reset; scan flush          | flush of 32 chains, 0 misses (runs |
   |       | reset into traffic while the east  |          | reset in func and func_swoff     |                                  | 16).                               |
   |       | tiles are off; scan_out is a block |          | (Ports and Registers, 10.3)      |                                  |                                    |
   |       | output.                            |          |                                  |                                  |                                    |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-25 | The chain trace takes only INV     | Major    | Trace classes cells by their     | Scan flush of all 32 chains; its | Passes: flush of 32 chains by      |
   |       | cells as inverters and misses tile |          | Liberty function, and an         | two bad inputs (unclassed cell   | Liberty class, 0 misses (runs 16); |
   |       | chain 2 through a CKINVDCx20 that  |          | unclassed cell fails it; CKINVDC | fails, CKINVDC pair passes)      | both bad inputs seen on an earlier |
   |       | repair put on it.                  |          | cells barred from data paths in  |                                  | build.                             |
   |       |                                    |          | the flow (13.2)                  |                                  |                                    |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-26 | Flat hold is +0.2 ps (-0.5 ps on   | Major    | Top ECO stage at FF in func and  | Flat timing, nine mode and       | Passes: flat hold +4.1 ps in func  |
   |       | the trial outline) on disp_slot_i  |          | shift: one BUFx2 at each end     | corner sessions; top sign-off    | and shift at FF, +7.3 ps in        |
   |       | into u_dispatch.u_fifo.slot_q,     |          | under 10 ps on paths from input  | hold                             | func_swoff at FF; top hold +10.0   |
   |       | where the top's own view shows 6   |          | ports and under 3 ps on register |                                  | ps (top run 16).                   |
   |       | ps: the view counts port budgets   |          | paths (13.2)                     |                                  |                                    |
   |       | from the top's registers' mean     |          |                                  |                                  |                                    |
   |       | arrival, 7.1 ps from the flat      |          |                                  |                                  |                                    |
   |       | reference.                         |          |                                  |                                  |                                    |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-27 | Three drawn mutants survive at the | Minor    | None: design and draw unchanged. | Sign-off mutant check at the     | Open: the mutant check of top run  |
   |       | top: a lost reset of the request   |          | No input sequence at the ports   | top; power run (reset in RUN     | 16 passes, all 100% (30 of 30),    |
   |       | synchroniser's first stage, a lost |          | with ``scan_en`` at 0 tells 98   | with every east queue issuing);  | control 95% (19 of 20); 98         |
   |       | clear of a west drain counter, a   |          | or 108 apart (this review, 3.6). | clock_enable run (repeated       | survives, listed with the tests    |
   |       | lost reset of an east tile's issue |          | The bench does not reach inside  | drain, mask race, reset in       | tried (3.6). 108 of runs 12 is not |
   |       | valid flop.                        |          | dut, so the off tiles get no     | WDRAIN and WSTART)               | in the draw of runs 16; its        |
   |       |                                    |          | deposited state; the power run   |                                  | hand-made copy passes the bench    |
   |       |                                    |          | stops them with grants set.      |                                  | (3.6). Coverage: lines 99.1%,      |
   |       |                                    |          |                                  |                                  | branches 98.1% (top run 16).       |
   |       |                                    |          |                                  |                                  | Mutant 17 is caught by the reset   |
   |       |                                    |          |                                  |                                  | run.                               |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-28 | A reset meets the register port's  | Critical | A round trip starts only while   | reset run, each domain alone in  | Closed. The reset run tests each   |
   |       | handshake. After a reset of the    |          | the request flop and the         | traffic with an access in the    | outcome of Ports and Registers,    |
   |       | register port alone with clk       |          | synchronised done are low. The   | first cycle after it, checking   | 10.5 and 10.6, after a reset of    |
   |       | stopped, the done synchroniser is  |          | acknowledge rises only at the    | each outcome of Ports and        | both domains, of the core domain   |
   |       | still high from an earlier access, |          | end of a taken request's round   | Registers, 10.5 and 10.6; model  | alone and of the register port     |
   |       | so the front end acknowledges a    |          | trip and falls at the first edge | tests of vagos_port_link         | alone. Its new tests fail on the   |
   |       | new access that the core never     |          | that samples the request low.    |                                  | register port RTL of release 1.1   |
   |       | performs; a request acknowledged   |          | The done synchroniser and a flop |                                  | and pass on that of release 1.2    |
   |       | before the reset and still held is |          | that marks an acknowledged       |                                  | (commit 3302a58). The reset run    |
   |       | taken and performed again; a       |          | request still on the pins keep   |                                  | passes in the bench check of top   |
   |       | request that the core's            |          | no reset. A flush on the reset   |                                  | run 16 on the RTL and in its gate  |
   |       | synchroniser caught before clk     |          | fields follows every reset of    |                                  | simulation check on both netlists. |
   |       | stopped is performed on fields     |          | the front end. The core's held   |                                  | The model's tests of               |
   |       | loaded a few ps earlier. A core    |          | read data has no reset (7.1,     |                                  | vagos_port_link pass, and all      |
   |       | reset alone performs again at R5 a |          | 7.2; Ports and Registers, 10.5,  |                                  | eleven of the repaired front end   |
   |       | PWR_CTRL write acknowledged and    |          | 10.6).                           |                                  | fail with the front end before the |
   |       | still held. A core reset clears    |          |                                  |                                  | repair (commit 26a8bc0).           |
   |       | the data of a read performed and   |          |                                  |                                  |                                    |
   |       | not yet acknowledged.              |          |                                  |                                  |                                    |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-29 | The requirements estimate about    | Minor    | The measured size is the planned | Instance script; pending list    | Closed: 220,874 placed cells       |
   |       | 275,000 placed instances; at       |          | one, a reported figure and not a |                                  | (233,778 with taps), runs 16; no   |
   |       | QUEUE_ENTRIES 28, the top of its   |          | target (16)                      |                                  | pending row.                       |
   |       | range, with nothing padded, the    |          |                                  |                                  |                                    |
   |       | block measures 18% fewer.          |          |                                  |                                  |                                    |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-30 | A loadable 32-bit STALL_CNT needs  | Major    | A write of any value clears      | ECO equivalence against the      | Passes: the counter is in the      |
   |       | write-data flops that 1.0 lacks:   |          | STALL_CNT; the front end, chain  | patched RTL; unit bench of       | top's RTL, and the equivalence     |
   |       | 1.0 registers only rp_wdata_i bits |          | 31 and the 20 unread pins stay   | vagos_stall_cnt; the top bench's | check of top run 16 passes on it.  |
   |       | 0 to 9, 12 and 13, so a preload of |          | as in 1.0. The counter is its    | clear and read checks            | The unit bench passes at 2 seeds   |
   |       | 0xFFFF_FFF0 reaches the counter as |          | own module with width            |                                  | in the coverage check of top run   |
   |       | 0x0000_33F0, or 20 new rp_clk      |          | parameters, and its unit bench   |                                  | 16 and fails on a counter without  |
   |       | flops land on a longer chain 31.   |          | covers the hold at the top value |                                  | its hold. The top bench's twelve   |
   |       |                                    |          | (17.1; Ports and Registers,      |                                  | runs pass with the clear and read  |
   |       |                                    |          | 8.7).                            |                                  | checks (top run 16). The ECO       |
   |       |                                    |          |                                  |                                  | equivalence concerned release 1.1, |
   |       |                                    |          |                                  |                                  | which release 1.2 supersedes.      |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-31 | A retiming flop beside the west    | Minor    | The stall crosses flop to flop   | ECO sign-off setup at SS in      | Passes: top setup +39.6 ps at SS   |
   |       | stall flop does not shorten the    |          | to a retiming flop beside the    | every mode; flat timing          | in every mode (top run 16), flat   |
   |       | long stage: the same wire and the  |          | counter, which loads the stall   |                                  | setup +28.7 ps (runs 16). In the   |
   |       | same enable logic follow it into   |          | AND the armed flop; the count is |                                  | release 1.1 ECO, a plain 32-bit    |
   |       | 32 counter flops, and the slack    |          | four 8-bit segments with all-    |                                  | count missed setup by 299 ps at    |
   |       | moves by one clock-to-output.      |          | ones flags, so no path runs      |                                  | placement.                         |
   |       |                                    |          | through 32 bits (17.1).          |                                  |                                    |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-32 | Nothing in 1.0 keeps the reset     | Minor    | One flop loaded from the         | reset run: STALL_CNT reads 0 at  | Passes: the reset run reads 0 at   |
   |       | sequence's stall out of the count: |          | pipeline's reset flop is 1 from  | the first access after each      | the first access after the         |
   |       | the counter resets with the        |          | after R4, and the retiming flop  | reset, a core reset alone        | power-up reset and after a reset   |
   |       | register file and counts from R3,  |          | loads the stall ANDed with it    | included                         | of the core domain alone (bench    |
   |       | while the stall falls only after   |          | (17.1; Ports and Registers,      |                                  | check of top run 16). The check    |
   |       | R4, so a read performed at R5      |          | 8.7).                            |                                  | failed with the arming removed     |
   |       | after a core reset alone returns 1 |          |                                  |                                  | (reads 2) on the bench of release  |
   |       | or 2, not 0.                       |          |                                  |                                  | 1.1.                               |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-33 | Extending a clock leaf shifts the  | Minor    | The new flops spread over the    | ECO sign-off hold at FF in every | Concerns the ECO of release 1.1,   |
   |       | sinks already on it:               |          | four small core_clk leaves next  | mode; flat hold; the clocks      | which release 1.2 supersedes;      |
   |       | u_regs.rdata_q[4] sits on a BUFx8  |          | to the register file, at most 12 | check's port-register window     | there it passed with hold +11.4 ps |
   |       | leaf with 4 sinks (2.6 fF) on the  |          | on each; every data net of a     |                                  | at FF, flat hold +7.1 ps and the   |
   |       | top's worst hold path (+11.0 ps,   |          | sink of a leaf that gains a load |                                  | clocks check (ECO run 14). In      |
   |       | shift, FF); 32 more sinks take it  |          | counts as touched and is timed   |                                  | release 1.2 the counter is in the  |
   |       | to about 25 fF and about 8 ps      |          | and repaired.                    |                                  | top's RTL, its flops are in the    |
   |       | later at FF, which a repair of new |          |                                  |                                  | clock tree when it is built, and   |
   |       | nets alone would skip.             |          |                                  |                                  | no leaf gains a load after it: top |
   |       |                                    |          |                                  |                                  | hold +10.0 ps at FF in every mode, |
   |       |                                    |          |                                  |                                  | clocks check passes (top run 16),  |
   |       |                                    |          |                                  |                                  | flat hold +4.1 ps (runs 16).       |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+


3 Review of the later changes
=============================

3.1 DR-16 Three scan chains a tile
----------------------------------

* Checked: the tile's flop count, 98 N + N (N − 1) / 2 + 382 (Specification,
  section 6.7), is largest at N = 28 with 3,504 flops, so three chains hold
  at most 1,168 each at every value of ``QUEUE_ENTRIES``. At 14 entries the
  tile holds 1,845.
* Checked: the chain map 3q + j, the 32 ``scan_in`` and ``scan_out`` pins of
  the top, the three clamps on the chain outputs of each east tile, and the
  top's eight chains, each in one clock and one power domain.
* Found: no failing case. The placed tile holds 3 chains of 1,168 flops and
  the placed top 8 chains, longest 1,213 flops, 8,546 scan flops each on one
  chain (placement scan reports of runs 16).
* Covered by: the scan flush of DR-5, which shifts 0011 and a walking 1
  through every chain of the routed netlists and finds each length equal to
  the flow's chain order (1,168 flops a tile chain, 57 to 1,213 at the top;
  runs 16).

3.2 DR-17 Crossbar head register and second tag compare
-------------------------------------------------------

* Checked: the stage that catches a tag of every E0 edge e, traced through
  the RTL for a first match at D4 edge 4 and for a last D4 edge m after
  cuts. The FIFO snoop covers e up to m − 3, the D4 compare on E1 into the
  head register e = m − 2, the T0 compare on E1 with the second copy of the
  source tags e = m − 1, the tile's compare on its write-port register e = m
  and the entry from e = m + 1 on.
* Checked: the head register is loaded at the D4 edge together with the
  selects, so the entry is still written at edge 6 after the transfer edge.
* Found: no failing case. Every edge from e = −1 on is caught.
* Covered by: the bench run inflight (tags at every offset, also with the op
  stalled at the input and waiting in the FIFO), and the reference model's
  tag tests at offsets 0 to 11 after the transfer cycle, and 0 to 13 with
  the op cut once.

3.3 DR-18 Delayed tag copy of the FIFO and its first-cycle skip
---------------------------------------------------------------

* Checked: the FIFO compares with a copy of E1 registered one edge later.
  The skip flag of a group is its registered write enable, so it is set for
  exactly the cycle after the write edge. The payload enables of the lanes
  equal the group enable, because the eight stall bits are equal.
* Checked: the skipped cycle holds the tags of E0 edge −2, which are rename's
  by the ready-bit rule (Ports and Registers, section 5.3). The next cycle
  holds e = −1 and is compared.
* Found: no failing case within the rule. The block sees the tags of e = −1
  as well, one cycle more than the rule asks, which Ports and Registers,
  section 5.3, states and the testbench accepts.
* Found, by reasoning: the skip keeps a reused tag value of e = −2 from
  waking the new slot, but a reused value at e = −1 wakes it. A slot that
  waits on a new producer of tag T would issue early if the earlier producer
  of T were presented in the cycle before the slot's transfer cycle. The
  Integration Notes, section 7, require that rename never does so.
* Covered by: the bench run inflight, and the reference model's tests of the
  window edges (e = −1 caught, e = −2 left to rename) and of the skipped
  cycle.

3.4 DR-19 Commit delay line in the in-flight flag
-------------------------------------------------

* Checked: ``inflight[q]`` is the requests of the groups in D2, D3 and D4
  and the three-edge commit delay line. A commit at D4 edge e is in the line
  after edges e to e + 2, the tile writes it at e + 2, and the top's free
  count register shows it after e + 3. In every cycle the op is in
  ``inflight`` or in the registered free count.
* Checked: a request made in D1 in the last cycle of RUN is in D2 from the
  DRAIN edge d, so the condition is exact from the cycle after d. The last
  op of a queue holds ``iss_valid_o`` high in the cycle in which it is shown,
  so the condition is false then, and STOP comes two edges after
  ``iss_valid_o`` falls at the earliest.
* Found: no failing case with the minimum of 8 cycles. The condition is
  registered, so the value read in DRAIN's first cycle was taken before the
  mask took effect. The reference model shows that DRAIN needs at least 2
  cycles (a minimum of 1 fails, 2 passes) and that without the delay line a
  minimum of 3 fails.
* Covered by: the bench runs power and clock_enable, and the reference
  model's drain tests.

3.5 DR-20 Pipeline reset one edge after the stall flops
-------------------------------------------------------

* Checked: the reset edges of Ports and Registers, section 10.2. The stall
  flops rise at A3 and stay at 1 while the synchronised reset or the
  pipeline's reset flop is low. The FIFO, matcher, cut, credits and crossbar
  are reset from A4 to R3. The stall falls after R4 on the FIFO's occupancy
  alone, and the first transfer is sampled at R5. A transfer in the cycle
  before A3 is written into the working FIFO at A3 and discarded at A4.
* Checked: what the dispatch path drives in the cycle after A3, in which it
  still works while the rest of the core domain is in reset. Its error pulse
  reaches a register file in reset, and its in-flight flags and free counts
  reach sequencers in reset. Both are ignored.
* Found: a commit at A3 drives a write port in the cycle after A3, while the
  tile's ``rst_ni`` is already low, so the top does not hold ``wr_valid_i``
  at 0 through the whole of the tile's reset. No op is affected. A west
  tile's write-port register resets with priority at A4, and an east tile's
  clock has stopped after A3 and is reset with its clock running at the next
  power-up. Ports and Registers, section 14, gives the rule as built.
* Covered by: the bench runs stall_reset and reset, and the reference
  model's reset tests (transfers through assertion and release, no transfer
  into the FIFO in reset). The stricter test of DR-14 stays as a listed
  expected failure.

3.6 DR-27 Surviving mutants
---------------------------

* Drawn: the mutant check of top run 16 leaves one survivor, mutant 98. The
  draw of runs 12 also left mutant 108, the lost reset of ``iss_valid_q`` in
  ``u_tile2``. The draw of runs 16 does not hold that change; its mutant 108
  is a carry of the stall counter, which the stall_reset run catches. Both
  changes that survived are checked below.
* Checked, mutant 98: the reset of ``west_count_q`` in ``vagos_pwr_seq`` is
  lost (the assignment in the reset branch stuck at 0). The count is read
  only in WDRAIN and WSTART. Every entry into either is a state change, at
  which the count loads 0 in both designs. The same reset branch loads RUN
  into the state, and RUN is left only by a state change. So in every
  reachable cycle in WDRAIN or WSTART the count equals the design's, from a
  start of zeros and after every reset, and no output differs.
* Checked, mutant 108 of runs 12: the reset of ``iss_valid_q`` in
  ``u_tile2`` is lost, so the flop loads the OR of the grant flops at every tile edge. It differs
  from the design only after a tile edge in reset that finds a grant flop
  set, and only until the next tile edge, since that reset edge clears the
  grant flops. In a core reset the tile's clock enable falls at A3 with its
  reset flop, and the gate passes no edge after that, so the tile sees no
  edge in reset (Ports and Registers, 10.2 and 10.4). At power-up it sees
  reset at five edges, in UP_CLK and the first cycle of UP_RST, and the
  clamps stay on until UP_ISO, four edges after the second (Ports and
  Registers, 9.2). An abort to OFF leaves the 1 behind closed clamps until
  the first edge of the next power-up clears it. ``iss_valid_o[2]``, the
  ready bits of ``iss_op_o[2]`` and the drained flag read the flop only
  through its clamp, so no output differs.
* Checked: ``scan_en`` = 1 opens the clamps (8.4) and the tile clock gates.
  Raised for three cycles in OFF after a reset in RUN, in a build outside
  the bench, it shows the off tiles' issue valid flops at ``iss_valid_o`` in
  its first cycle in the design and the mutant alike, and ``iss_valid_o[2]``
  at 1 in its second cycle in the mutant alone. No specified value covers
  that cycle: ``scan_en`` = 1 also selects the scan input of every scan
  flop, which the RTL leaves out, and it is 0 in functional use (Ports and
  Registers, 11). The bench keeps it at 0.
* Checked: the bench deposits no state into the off tiles. The sign-off's
  bench rules bar references inside ``dut``, and the same bench runs on the
  netlists, where the top's flops are cells. The power run reaches that
  state from the ports: each east tile stops at A3 with a grant flop and its
  issue valid flop at 1, seen in a build with a probe of the tile's flops
  that the bench does not keep.
* Found: no input sequence at the ports with ``scan_en`` = 0 tells either
  mutant from the design; both stay listed. Two PWR_CTRL writes are
  performed at least 10 ``rp_clk`` periods (60 ``core_clk`` cycles) apart
  (Ports and Registers, 8.1 and 8.2), more than the 8 cycles of the drain
  count, so a qen bit set again never meets WDRAIN with its count part-way;
  only a reset does, which the clock_enable run applies.
* Covered by: the power run, with a reset in RUN while every east queue
  issues each cycle, at three phases, the east issue ports checked at 0 for
  378 to 380 cycles from A3 to the first op after the power-up (bench check
  of top run 16), and one ready op per east queue issued contention-free
  after it. The clock_enable run, with the drain of q0 cleared, set again in
  WDRAIN and cleared again; a q0-only op raced against the mask from C1 + 0
  to C1 + 11 (placed up to C1 + 1); and a reset with q0 in each of the 8
  cycles of WDRAIN and q1 in each of the 3 of WSTART, ten resets in all. The
  PWR_CTRL write, not acknowledged before 5 of the resets, is performed
  after each of them; acknowledged before the other 5, it is lost with the
  reset and not performed again (the run's sweep note, top run 16). Each
  reset is followed by contention-free ops in q0 and q1 and the race at
  C1 + 1. Hand-made copies of both changes (98 as the count holding
  through reset, the ``iss_valid_q`` reset lost in ``u_tile2`` alone) pass
  all twelve runs. A WDRAIN without its 8-cycle minimum fails the race, and
  the east check fails when armed before A3.
* Mutant check of top run 16: all 100% (30 of 30 caught; 29 equivalent; 23
  set aside by rule, as it changes only scan mode, and redrawn), control
  95% (19 of 20), 98 survives; 17, the lost reset of the request
  synchroniser's first stage, is caught by the reset run. Coverage by the
  design's own bench: lines 99.1% and branches 98.1%. The tile's check of tile
  run 16: mutants all 100%, control 100%, lines and branches 100%.
