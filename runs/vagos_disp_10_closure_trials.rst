..
   ============================================================================
   vagos_disp_10_closure_trials.rst
   Runs 10: closure trials on the final outline, before the clean-checkout run
   ============================================================================

=====================================================================
Runs 10: closure trials on the final outline
=====================================================================

1. Aim
======

Close the design on the outline of the locked ``die_area_um2`` goals, each class of miss fixed at its cause:
tile hold buffers, tile utilisation, clamps, chain ends, the chain trace, flat hold. The trials ran on a
working build (runs 07's build, then each stage redone as its inputs changed), at 6 or 8 threads. Their
figures decided the changes; the figures of the README come from runs 12, a clean checkout.

2. Flat hold against the tile alone
===================================

Hold slack of every end of ``u_tile0`` at FF, flat (top and eight tiles, the top's and the tile's SPEF)
against the tile alone (its SPEF, its sign-off SDC), build of runs 07:

=============================  ========  =====================================  =============================
Ends, by start                 Ends      Flat minus alone, min / median / max   Worst end, flat / alone
=============================  ========  =====================================  =============================
inside the tile (func)         6,723     -0.02 / 0.00 / 40.61 ps                8.46 / 8.47 ps
``wr_slot_i``                  191       74.81 / 114.75 / 184.38 ps             90.45 / 11.25 ps
``wr_valid_i``                 2         83.96 / 85.79 / 85.79 ps               99.90 / 15.94 ps
``res_tag_i``                  11        145.82 / 175.36 / 183.60 ps            163.14 / 17.32 ps
``res_valid_i``                8         160.74 / 166.69 / 167.76 ps            176.36 / 14.65 ps
``scan_in`` (func)             3         -5.22 / -1.00 / 10.52 ps               12.89 / 18.10 ps
=============================  ========  =====================================  =============================

- Register paths read the same flat as alone; the difference lies at the ports. Shift gives the same
  picture (write ports 74.3 ps, tags 145.3 ps, ``scan_in`` +5.4 ps).
- Tile outputs alone hold by 52.8 ps (``iss_op_o``) or more with a minimum output delay of 0.

Decision: tile hold margin 10 -> 5 ps; minimum input delays 55 ps (write ports), 130 ps (tags), -10 ps
(``scan_in``); outputs stay at 0 (Specification, section 9).

3. Flat hold against the top's own view
=======================================

- The top's view (tiles as timing models) counts port budgets from the mean arrival of the top's registers;
  flat timing counts the tiles' registers too. Func FF, build of runs 07: reference ``u_tile1`` register at
  250.7 ps flat against ``u_dispatch.u_xbar.head_q`` at 257.8 ps in the top's view, 7.1 ps apart.
- The six ends under 10 ps in the top's view (func, FF) were the flat worst: ``slot_q[3988]`` 6.95 ps in the
  view, +0.16 ps flat.
- Reading the SPEF once or once a corner gave equal slack in the flow's two-corner session (30.57 ps on
  ``slot_q[1140]``, worst 6.95 ps both ways).

Decision: a top ECO stage by default, one BUFx2 at each end under margin at FF, in func (flow SDC) and in
shift (its own session): 10 ps for paths from input ports, 3 ps for register paths.

4. Tile outline
===============

=================  ===========  ==================  =========  ===================  ============
Growth             Tile (um)    Routed cells        Hold bufs  Utilisation routed   Flow hold
=================  ===========  ==================  =========  ===================  ============
runs 07 (margin    87.21 x      19,814, 3,131.2     1,434      72.98%               +8.3 ps
10, 1.17)          52.92        um2                                                 (sign-off)
1.17, margin 5     87.21 x      18,692, 3,043.4     378        71.21%               +7.3 ps
                   52.92        um2
1.225              88.99 x      18,846              417        69.07%               +7.1 ps
                   54.00
1.25               89.86 x      18,576, 3,026.7     330        66.32%               +3.3 ps
                   54.54        um2
1.24 (adopted)     89.15 x      18,929, 3,068.4     413        67.68% (at the       +7.4 ps
                   54.54        um2                            chain-tail change)
=================  ===========  ==================  =========  ===================  ============

Routed area moves by +-2% from placement to placement; 1.24 lies inside 68 +- 1.5% on both sides.

5. Misses found and fixed on the way
====================================

- Tile chain tails on an entry's valid flop, 40 um from ``scan_out``: top func setup -16.5 ps at global
  route on ``u_tile7`` to ``scan_out[21]``. Tails changed to the flop with synchronous reset nearest the
  pin (an issue payload flop).
- Clamps made dont_touch at the floorplan: ``buffer_ports`` then left 400 east outputs without a port
  buffer (sign-off electrical, port_buffers). The setting moved to placement, after ``buffer_ports``.
- After the register port change (design review DR-28), ``scan_en`` into ``u_rp_front.rdata_q[24]/SE``
  read -16.3 ps at global route under the core_clk to rp_clk crossing bound, which no mode needs; the flow
  SDC takes that setup path out.

6. Trial sign-off
=================

- Tile, whole run on the adopted outline: every check passed but record (figures moved from the recorded
  run, expected): setup +32.4 ps, hold +6.6 ps.
- Top, ``--only`` layout, timing and logic checks on the outline before the clamp move: all passed but
  electrical (port_buffers, above); slack 54 of 54 items. Stopped before drc when the top was rebuilt.
- Own checks on that build: flat timing nine sessions pass (func FF hold +2.1 ps, func SS setup +28.7 ps);
  budgets pass (utilisation 67.68%, channels 10.21 um, insertion 453.9 ps, skew 38.5 ps, port registers
  22.7 ps); scan flush and the power-off run pass, every ``scan_out`` known after reset; the endpoint check
  passes.
