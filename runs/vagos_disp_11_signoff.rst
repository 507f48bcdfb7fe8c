..
   ============================================================================
   vagos_disp_11_signoff.rst
   Runs 11: make signoff on a clean checkout of 405abaf; the top endpoint check fails
   ============================================================================

=====================================================================
Runs 11: clean-checkout run of 405abaf, top endpoint check fails
=====================================================================

1. Run
======

``make signoff THREADS=8`` on a clean checkout of commit 405abaf, with an empty ``build/``, on
2026-12-22. The target built both levels from synthesis to GDS, ran ``signoff run`` whole on the tile
(tile run 11) and on the top (top run 11), and then the project's own checks.

==================================  ==========================================================
Part                                Result
==================================  ==========================================================
tile run 11, ``signoff run``        SIGNOFF PASS vagos_tile in func and shift: setup +32.4 ps,
                                    hold +6.6 ps, utilisation 67.68% at the final DEF
top run 11, ``signoff run``         SIGNOFF PASS vagos_disp in func, func_swoff and shift:
                                    setup +36.8 ps, hold +8.1 ps
own checks                          all pass but the top endpoint check
whole target                        non-zero exit, from the endpoint check alone
==================================  ==========================================================

2. The miss
===========

- The endpoint check of the top (``scripts/endpoints.py``) found 55 endpoints that sign-off times in func
  and that the flow left untimed: the SE pins of the register port's rp_clk scan flops.
- Cause: the flow SDC took the setup path from ``scan_en`` to ``rp_clk`` out with a false path (commit
  405abaf), so the flow's repair never saw those ends.
- Sign-off held ``scan_en`` at 0 by case analysis in func and func_swoff and at 1 in shift, so no mode of
  top run 11 timed the path either; the endpoint check is the project's own guard on the flow SDC.

3. Decision
===========

- Commit 9f5dff6 bounds ``scan_en`` to ``rp_clk`` at one rp_clk period, 5,000 ps, the budget of the
  register port's other inputs, in place of the false path.
- The endpoint check on the runs 11 netlists with that SDC: 0 untimed endpoints at both levels.
- ``make handoff`` on the runs 11 build: exit 0, 23 views built and read back, 6 min, 4 GB peak.
- Runs 12 repeat the whole target on a clean checkout of 9f5dff6.
