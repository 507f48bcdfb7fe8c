.. ============================================================================
.. vagos_disp_01_cts_route.rst
.. Top run 01: clock tree, routing and hand-off files
.. ============================================================================

===========================================
Run 01: top clock tree, routing and GDS
===========================================

1. Run
======

``make vagos_disp`` from the placed top (70,737 cells, 13.4% of the core, setup -4.6 ps at SS on
placement estimates with ideal clocks) through the stages ``5_cts``, ``6_route``, ``7_final`` and
``7_flat``. Trials of each setting ran on copies of the same placement (``build/vagos_disp/trial``);
the flow then ran again whole after each change of the RTL and the flow constraints. The stages from
the clock tree to the GDS take about 7 minutes on four threads.

2. Clock structure
==================

The trunk is built by the script: BUFx16f repeaters 75 um apart from the corner pin up the east
strip and west along the spine centre line, then an H-tree of two branch buffers and four column
taps, routed on M6 and M7 with double width and spacing. Each tap drives the two tile clock gates,
placed at their tiles' clock pins, and one leaf root; the tree builder builds only the four leaf
trees and the register port's tree. The trials that decided it are listed below (SS, placement
estimates; tile registers are the tile pin plus the midpoint of the tile view's clock tree paths).

=====================================  ===========  ==============  ==================
Trial                                  Tile pins    Top registers   Note
=====================================  ===========  ==============  ==================
stock tree from the pin                266-270 ps   437-443 ps      286 buffers, no trunk
own trunk, leaves unbalanced, ICGx1    331-333 ps   347-426 ps      85 ps edge at pin
own trunk, leaf delays, ICGx3          277-279 ps   431-444 ps      2 to 5 BUFx4 a leaf
=====================================  ===========  ==============  ==================

The leaf delays are derived in the script: the tile registers' mean arrival (435.5 ps at SS) is
the pin arrival plus the midpoint of the tile Liberty view's ``min_clock_tree_path`` and
``max_clock_tree_path`` at the pin's edge, and each column gets BUFx4 stages until it is within half
a stage, then the size of the last one that lands nearest (``5_cts.balance.rpt``).

3. Repair settings
==================

After the tree the port paths lose about 44 ps against ideal clocks: input and output budgets count
from a reference register whose 440 ps latency takes the late derate at launch and the early one at
capture, with no reconvergence credit. Repair at the default area price stopped at -61.4 ps.

=======================================================  ==========  ========================
Setting (one placement, repair after the tree)           Setup, ps   Worst group
=======================================================  ==========  ========================
default price, normal effort                             -54.2       scan_en to iss_op_o
default price, high effort                               -48.1       D4 to crossbar head_q
area price 20% of area for 1% of period                  -41.7       scan_en to iss_op_o
area price 20%, high effort                              -31.4       scan_en to iss_op_o
as above, scan_en's paths within 20 ps on M6 and M7      +14.5       met
=======================================================  ==========  ========================

The flow constraints have since taken scan_en to the issue outputs out of the functional budget;
the upper-layer rule still serves scan_en's paths to the tiles' scan_en pins and the scan outputs.

At global route repair_design added 6,594 buffers on 5,901 nets into or over the tiles (RSZ-9972),
which no limit asks for. With those cures off the route had 5,790 fewer cells, no slew or load
violator, and extracted setup +32.3 ps against +33.7 ps; the stage now turns them off.

4. Results
==========

The figures of the last whole flow run are listed below (SS setup, FF hold).

==============================  ========  ========  ==========  ==========
Figure                          Placed    Tree      Global      Extracted
==============================  ========  ========  ==========  ==========
setup slack, ps                 -4.6      +6.1      +0.3        +25.8
hold slack, ps                  n/a       +10.0     +20.0       +4.2
cells (no taps)                 70,737    72,400    73,774      73,774
cell area, um2                  10,127.9  10,187.2  10,633.4    10,633.4
global route overflow           n/a       n/a       0           n/a
router violations               n/a       n/a       n/a         0
==============================  ========  ========  ==========  ==========

The flat clock of the top and its eight routed tiles (``7_flat.clock.rpt``: routed netlists, each
tile with its own SPEF) is listed below.

======  ===============  ===============  ===================
Corner  Latest arrival   Register skew    Top port registers
======  ===============  ===============  ===================
SS      477.7 ps         31.3 ps          E0 19 ps early
FF      296.7 ps         22.5 ps          E0 15 ps early
======  ===============  ===============  ===================

The limits are 640 ps and 120 ps. After extraction the east taps arrive 9 to 14 ps before the west
ones: the two H-tree branches are 97 um each, but the west one carries 21.0 fF of wire against
11.5 fF in the east, where the spine is less crowded. The E0 registers at the east end sit that
much early against the top's mean (sign-off's window is 30 ps).

Global routing left no overflow in the spine or elsewhere (``6_grt.spine.rpt``); the tightest place
was at 113% of what detailed routing fills, 0.8% of the die over 100%.

The final netlist proved equal to the RTL with the tile boxed (``make vagos_disp-equiv``, the equivalence checker
exiting 0 in 32 s, 8 boxes, scan_en held at 0). The same job with one clamp AND2 changed to an OR2 in
the netlist ended NOT-EQUIVALENT (exit 1).

5. Not checked here
===================

- Hold after extraction rests on a margin of 20 ps at global route: 10 ps left +0.6 ps.
- The GDS was read back for its cells and the eight tile instances only; drc and lvs are sign-off's.
