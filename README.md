# vagos-disp

vagos-disp is the dispatch crossbar and the scheduler banks of one core of an 8-wide server processor, in
ASAP7 at 1.2 GHz. Rename hands it eight 96-bit micro-op slots a cycle. A wavefront matcher pairs them with
sixteen write ports of eight scheduler queues, a crossbar carries them to the queues, and each queue, a
hardened tile of 28 entries placed eight times, wakes its entries from eight result tags a cycle and issues
the oldest ready op. The four east tiles sit on a supply that the chip switches off at the package.

![vagos_tile, routed](doc/images/vagos_tile.png)

The design is **not signed off**. The tile `vagos_tile` gives SIGNOFF PASS. The top `vagos_disp` is routed
to GDS; its first whole sign-off run does not pass (see Status). Every open item stands in `signoff/pending`.

## Targets and results

The targets are the specification's: the locked limits in `signoff/*.limits.toml` and the requirements'
targets. Tile figures come from its whole sign-off run 05 (`runs/vagos_tile_05_signoff.rst`, RTL of commit
8fa7f76). Top figures marked "flow" come from the top's flow reports of run 01
(`runs/vagos_disp_01_cts_route.rst`, stage scripts of commit 46ae5fc), not from sign-off. Bench figures come
from the sign-off command's bench check at the top. Short excerpts of the reports are in `runs/excerpts/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Dispatches a cycle, workload run | >= 8.0 | 8.0 | bench check |
| Issues a cycle, workload run | >= 8.0 | 8.0 | bench check |
| Slot register to entry written | <= 7 cycles | 6 cycles | bench FIGURE |
| Wakeup to select | 1 cycle | 1 cycle | bench FIGURE |
| Tile setup slack, SS 0.63 V 100 C, 5% OCV, 25 ps | >= 0 | +28.7 ps | tile run 05 |
| Tile hold slack, FF, 8 ps | >= 0 | +8.3 ps | tile run 05 |
| Top setup slack, SS | >= 0 | +25.8 ps | flow, top run 01 |
| Top hold slack, FF | >= 0 | +4.2 ps | flow, top run 01 |
| Clock insertion from the corner pin, flat | <= 640 ps | 477.7 ps at SS | flow, top run 01 |
| Skew over all registers of all tiles and the top, flat | <= 120 ps | 31.3 ps at SS | flow, top run 01 |
| Port registers to the mean arrival | <= 30 ps | tile 6.9 ps; top 17.7 ps (flow) | tile run 05; top run 01 |
| Tile IR drop, its share of 3% at 1.25 x peak | <= 0.5% | 0.34% | tile run 05 |
| Top IR drop, its share | <= 1.9% | not measured | open |
| Tile utilisation | 68% | 68.0% placed; 73.0% routed | flow reports |
| Plain channels between tiles | <= 12 um | 9.99 um | `scripts/budgets/utilisation.py` |
| SLVT share, all levels | <= 25% | 0% | `scripts/budgets/slvt.py` |
| Placed instances, whole block | about 275,000 | 232,286 cells; 244,737 with taps | `scripts/budgets/instances.py` |
| Global-route overflow, top spine | 0 | 0 | flow, top run 01 |
| Router violations | 0 | tile 0; top 0 (flow) | tile run 05; top run 01 |

The size stays 15% below 275,000 instances. The sizing parameter QUEUE_ENTRIES is at 28, the top of its
range; a tile synthesises to 16,555 cells, where the plan estimated 31,000. Nothing is padded.

## Status

Closed:
- Specification, ports and registers, integration notes and the design review with twenty findings (`doc/`).
- RTL of both levels at full size (`rtl/`), the cycle model with 116 tests (`model/`), and the self-checking
  bench of eleven runs (`tb/`). At the top, the bench, coverage (lines 99.1%, branches 97.5%) and mutants
  (96.7% of all, 90% of control) pass.
- `vagos_tile`: SIGNOFF PASS in func and shift (run 05).
- `vagos_disp`: floorplan at 2:1 with the spine sized from the wire count, bump lattice, clock trunk and
  H-tree, routing to M7 and GDS, in the flow; the early sign-off checks of constraints and taps pass.

Open (each in `signoff/pending` with its figure and reason):
- The top's whole sign-off run 02 failed. A clock net and a clock buffer of the trunk shared one name, which
  stopped the netlist reader of the rtl, structure, crossings, equiv, power and ir checks and left 15 clock
  nets without parasitics; the flow now names them apart (commit 46ae5fc), and the run is to be made again.
  Hold in shift misses by 199 ps at SS from rst_n into the core reset synchroniser, with 61 more endpoints
  on flops off the scan chains (`runs/vagos_disp_02_signoff.rst`).
- Tile utilisation at the final DEF (73.0% against 68%): hold repair added 1,434 buffers, 864 of them on
  scan shift paths.
- Size below the requirement's 275,000 instances, as above.
- IR drop summed over both levels at 1.25 x peak, and the top's own IR share: need the top's sign-off.
- The four-state power-off simulation on the final netlist (design review DR-4, DR-7) and the scan flush of
  every chain (DR-5) are not built.
- RTL freeze is not declared.

## Use

The project needs these tools on the machine: the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator, and Python 3
with pytest.

- `make test` runs what continuous integration runs: the model's tests, the budget scripts' tests, the
  sign-off command's lock, design, bench, coverage and mutant checks at both levels, the bench figures
  against the model's, the flow of both levels at full size through detailed routing, the early sign-off
  checks on each placed level, the floorplan and scan check, equivalence of each level's final netlist, and
  the flow's slack against the pending list.
- `make vagos_tile` and `make vagos_disp` build each level; every stage writes its database under
  `build/LEVEL/`, and a stage is redone only when the content of its inputs changes.
- `make signoff` rebuilds every level, runs the sign-off command on the tile and then the top, and the
  budget checks.
- `make budgets` runs the project's own budget checks; `make doc-pictures` redraws `doc/images/`;
  `python3 scripts/excerpts.py` rewrites `runs/excerpts/`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | self-checking testbench of the top |
| `model/` | cycle model of the block and its tests |
| `constraints/` | constraints by level and mode |
| `upf/` | power intent of the two domains |
| `flow/` | stage scripts of each level and the shared procedures |
| `tools/` | the tool layer: make include, synthesis script, equivalence jobs, versions |
| `signoff/` | sign-off configurations, locked limits, bump list, pending items |
| `scripts/` | stage runner, CI driver, budget checks and the project's other checks |
| `runs/` | table of runs, a record of each run that decided something, report excerpts |
| `doc/` | specification, ports and registers, design review, integration notes |
