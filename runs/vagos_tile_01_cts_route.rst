.. ============================================================================
.. vagos_tile_01_cts_route.rst
.. Tile run 01: clock tree, routing and hand-off files
.. ============================================================================

==========================================
Run 01: tile clock tree, routing and views
==========================================

1. Run
======

``make vagos_tile`` from the placed tile (18,894 cells with taps, 68.0% utilisation, setup +30.8 ps at
SS on placement estimates) through the stages ``5_cts``, ``6_route``, ``7_final`` and ``7_views``.
Setup is repaired at the slow corner and hold at the fast one in the same session. The whole run takes
under two minutes on four threads, and a second run gave the same routed database byte for byte.

2. Clock tree
=============

The tree is built from the north pin with LVT buffers (BUFx4, BUFx8, BUFx12f), clock wires valued as M5
and a skew bound of 30 ps. The tree builder balanced the 28 entry clock gates against the ungated
registers. The latency of each register group against the mean is listed below
(``reports/5_cts.latency.rpt``).

========  ==============  =====  =======  =========
Corner    Group           Sinks  Mean ps  Worst ps
========  ==============  =====  =======  =========
SS        all             3504   160.9    10.3
SS        write port      194    160.9    4.8
SS        tag register    88     160.9    5.2
SS        issue           95     160.9    4.9
FF        all             3504   94.9     9.2
FF        write port      194    94.9     3.0
========  ==============  =====  =======  =========

The insertion of 161 ps at SS is inside the tile's 220 ps share. Repair then found 847 hold endpoints
(worst -21.8 ps at ``wr_slot_q[54]/D``): the write-port and tag inputs have a minimum delay of 0 ps
from the mean arrival, and the scan paths between neighbouring flops are short. 1,048 hold buffers
went in, with a hold margin of 10 ps.

3. Routing
==========

Global routing ended with no overflow on M2 to M6 (usage 21 to 36% a layer; the tightest place,
20.5 to 22.8 um by 27.4 to 29.6 um, at 107% of what detailed routing fills, 1.4% of the die over
100%). Before repair, setup was -5.1 ps at ``free_q[4]``; repair on the global routes brought it to
+11.9 ps and added 386 hold buffers. Detailed routing left 0 violations after five iterations.

The first try stopped at fill with DPL-0050 (no filler for LVTN): fillers of every flavour in use are
now placed. Decap cells are left out, since decap added after routing can break spacing to wires.

4. Results
==========

The figures before and after the stages are listed below.

============================  ==========  ===========  ==========  ==========
Figure                        Placed      Tree         Global      Extracted
============================  ==========  ===========  ==========  ==========
setup slack SS, ps            +30.8       +17.0        +11.9       +21.3
hold slack FF, ps             n/a         +10.0        +10.4       +8.5
cells (no taps)               18,233      19,436       19,814      19,814
utilisation, %                68.0        71.9         73.0        73.0
overflow, gcell edges         n/a         n/a          0           n/a
router violations             n/a         n/a          n/a         0
============================  ==========  ===========  ==========  ==========

The final netlist proved equal to the RTL (``make vagos_tile-equiv``, the equivalence checker
exiting 0 in 11 s, scan_en held at 0, scan outputs removed). The same job with one AND2 changed to an OR2 in the netlist ended
NOT-EQUIVALENT (exit 1).

5. Not checked here
===================

- Utilisation grew from 68.0% at placement to 73.0%, mostly by 1,434 hold buffers; the target is met
  at placement only.
- The stream-out was read back for its cells, layers and pins only; drc and lvs are sign-off's (run 02).
