..
   ============================================================================
   design_review.rst
   Design review findings, fixes and covering runs
   ============================================================================

========================
vagos-disp Design Review
========================

The plan of vagos-disp was reviewed before any design work by reviewers who
had no part in it and were given only the requirements and the plan. Each
finding below was shown with a concrete failing case, and the plan was fixed
before the specification was written. Findings DR-1 to DR-12 come from the
first review and DR-13 to DR-15 from a second review of the fixed plan. No
requirement was eased.

1 Severity and state
====================

* Critical means that ops are lost, duplicated or corrupted, or that an
  unpowered domain can reach live logic.
* Major means that a limit of the specification or a sign-off check would be
  missed.
* A finding is closed when every test or run of its row has passed on the
  final design. The state column says what has passed so far.

The following has been run.

* Testbench: its eleven runs (workload, random with seed 1, random with seed
  2, contention, inflight, thresholds, regport, power, reset, stall_reset and
  clock_enable) pass on the RTL, in the bench check of the top's sign-off
  configuration.
* Tile: routed. Its first sign-off run (tile run 02) passes every layout and
  timing check: setup +28.7 ps at SS, hold +8.3 ps at FF, IR drop 0.34%
  against 0.5%, port skew 6.9 ps and 0 router violations.
* Top: placed only, in a trial placement with no clock tree and no route.
* Not built yet: the four-state power-down simulation on the final netlist
  and the scan flush of every chain.

2 Findings
==========

The findings are given in the following table. Sections refer to the
vagos-disp Specification unless Ports and Registers is named. Bench runs are
named as in the testbench.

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
   | DR-4  | A reset after power-down returns   | Critical | Reset state OFF, sw_off resets   | power, reset; four-state         | power and reset pass on the RTL.   |
   |       | the sequencer to running. The      |          | to 1 (8.1; Ports and Registers,  | power-down simulation on the     | The four-state run is not built    |
   |       | clamps open onto the dead domain   |          | 10.4)                            | final netlist                    | yet: open.                         |
   |       | and ops are granted into it.       |          |                                  |                                  |                                    |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-5  | The iso flop sits on a chain,      | Major    | iso = iso flop AND NOT           | Scan flush of every chain on the | Not built yet: open                |
   |       | shifts a 1 and clamps the east     |          | ``scan_en``, scan with VDD_SW on | netlist, iso flop at 1 and at 0  |                                    |
   |       | ``scan_out`` pins, so eight chains |          | (8.4, 11)                        |                                  |                                    |
   |       | flush wrong.                       |          |                                  |                                  |                                    |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-6  | West tile gates with the enable    | Major    | Every gate enable from a flop,   | clock_enable; the flow's         | clock_enable passes on the RTL.    |
   |       | tied to 1: the flow times and      |          | ``scan_en`` free in the flow's   | unconstrained endpoints; flow    | The tile's constrained check       |
   |       | repairs nothing behind them, and   |          | SDC (6.6, 8.3, 10)               | and sign-off endpoints in        | passes (tile run 02). The top is   |
   |       | sign-off, which times them, fails. |          |                                  | ``func``                         | not through its flow: open.        |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-7  | Randomised east outputs in a       | Major    | Four-state netlist run, issue op | Four-state power-down simulation | The assertion passes in the eleven |
   |       | two-state simulator make a leak    |          | zero while not valid (6.4; Ports | on the final netlist (west       | runs on the RTL. The four-state    |
   |       | look like data. ``iss_op_o`` is    |          | and Registers, 7)                | traffic at full rate, reset and  | run is not built yet: open.        |
   |       | unknown from clamp release to the  |          |                                  | request change while off);       |                                    |
   |       | first issue.                       |          |                                  | idle-op assertion                |                                    |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-8  | At SS, 11 waves, the cut and the   | Major    | Grants registered after the last | workload latency figure; the     | workload: 6 cycles slot register   |
   |       | fan-out to about 3,100 hold        |          | wave, cut in D4, stationary      | top's timing at SS through D2 to | to entry written (limit 7). The    |
   |       | selects take about 840 ps in D3.   |          | payload, waves 12 and 11 (2.1,   | D4                               | top is placed only, worst −6.6 ps  |
   |       |                                    |          | 2.3, 3.1)                        |                                  | before clock tree and repair       |
   |       |                                    |          |                                  |                                  | (2.3): open.                       |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-9  | The bumps of one rail sit 71 to    | Major    | Pad-footprint sources, wide M8   | Sign-off power and IR at both    | Tile 0.34% against 0.5% (tile run  |
   |       | 100 um apart. Point sources give   |          | and M9 straps, full via arrays,  | levels; own script summing the   | 02). The top is not routed and its |
   |       | about 4% of drop and pad           |          | VDD_SW lattice parity, targets   | levels per rail at 1.25 x peak   | IR is not run: open.               |
   |       | footprints about 2%, against 1.9%, |          | 1.6% and 0.4% (14)               |                                  |                                    |
   |       | and the split has no margin.       |          |                                  |                                  |                                    |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-10 | A pipeline spread over two columns | Major    | One-way data flow, spine sized   | Wire count per boundary from the | Count done: 1,420 wires, 77.9 um   |
   |       | sends slot data both ways across   |          | from the wire count at each      | netlist; zero global-route       | of spine. The trial floorplan was  |
   |       | one boundary, about 1,650 wires    |          | boundary (1.3, 12.3)             | overflow in the spine            | 1.5 um short with an earlier tile, |
   |       | against about 1,460 tracks in 40   |          |                                  |                                  | since reshaped (12.2). Zero        |
   |       | um.                                |          |                                  |                                  | overflow needs the top's route:    |
   |       |                                    |          |                                  |                                  | open.                              |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-11 | East free-count flop, clamp, 250   | Major    | Free count registered beside its | Flat timing from the free counts | workload gives 8.0 dispatches and  |
   |       | um of spine, subtract, compare,    |          | column, credit registers, commit | of ``u_tile3`` and ``u_tile7``;  | 8.0 issues a cycle. Flat timing    |
   |       | rank and request take about 950 ps |          | delay line (4.1)                 | workload at 8.0 dispatches a     | needs the routed top: open.        |
   |       | in D1.                             |          |                                  | cycle                            |                                    |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-12 | A tree within 120 ps of skew can   | Major    | Port registers within 30 ps of   | Sign-off clocks check and port   | Tile: port skew 6.9 ps, clocks     |
   |       | put D0 at +60 ps and E0 at −60 ps. |          | the mean at SS and FF, mirrored  | skew at both levels; flat script | check passes (tile run 02). The    |
   |       | In the tile, gated entries arrive  |          | branches, tile tree balanced     | of port register latency         | top has no clock tree yet: open.   |
   |       | 40 to 60 ps after the ungated port |          | across the entry gates (13)      |                                  |                                    |
   |       | registers.                         |          |                                  |                                  |                                    |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-13 | Tags arriving while a slot is      | Critical | Ready-bit rule by transfer cycle | inflight (tags at every offset,  | Passes on the RTL                  |
   |       | stalled at the input are caught by |          | (5.2; Ports and Registers, 5.3)  | also while the slot is stalled   |                                    |
   |       | nobody: the block has not taken    |          |                                  | at the input)                    |                                    |
   |       | the slot and rename has already    |          |                                  |                                  |                                    |
   |       | sampled them.                      |          |                                  |                                  |                                    |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-14 | The stall is low in reset, or      | Critical | Stall flops reset to 1 and fall  | stall_reset (valid held through  | Release passes on the RTL. Entry   |
   |       | rises at the edge at which the     |          | one edge after the end of reset  | assertion and release), reset    | open: the RTL resets the FIFO at   |
   |       | FIFO is reset, so a valid slot     |          | (7.2). At entry, the FIFO is to  |                                  | the stall flops' edge, so a        |
   |       | completes its handshake while the  |          | take the reset one flop after    |                                  | transfer in the cycle before it    |
   |       | FIFO is in reset and vanishes.     |          | the stall flops.                 |                                  | completes while the FIFO's reset   |
   |       |                                    |          |                                  |                                  | is low (Ports and Registers,       |
   |       |                                    |          |                                  |                                  | 10.2).                             |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
   | DR-15 | Software clears a west queue's     | Critical | Only the sequencers drive the    | clock_enable, power              | Passes on the RTL                  |
   |       | clock enable while grants to it    |          | clock enables. A cleared west    |                                  |                                    |
   |       | are in the pipeline. The ops are   |          | enable requests mask, drain and  |                                  |                                    |
   |       | written into a stopped tile and    |          | stop (8.1 to 8.3)                |                                  |                                    |
   |       | never issue.                       |          |                                  |                                  |                                    |
   +-------+------------------------------------+----------+----------------------------------+----------------------------------+------------------------------------+
