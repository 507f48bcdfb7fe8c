# vagos-disp

vagos-disp is the dispatch crossbar and the scheduler banks of one core of an 8-wide server processor, in
ASAP7 at 1.2 GHz. Rename hands it eight 96-bit micro-op slots a cycle. A wavefront matcher pairs them with
sixteen write ports of eight scheduler queues, a crossbar carries them to the queues, and each queue, a
hardened tile of 28 entries placed eight times, wakes its entries from eight result tags a cycle and issues
the oldest ready op. The four east tiles sit on a supply that the chip switches off at the package.

![vagos_tile, routed](doc/images/vagos_tile.png)

![vagos_disp, routed, M7 to M9 hidden](doc/images/vagos_disp.png)

The tile `vagos_tile` and the top `vagos_disp` give SIGNOFF PASS in every mode (func and shift at the
tile; func, func_swoff and shift at the top), from `make signoff` on a clean checkout of commit 8249293.
Two of the requirements' targets stay open, tile utilisation at the final DEF and the instance count; each
stands in `signoff/pending`.

## Targets and results

The targets are the specification's: the locked limits in `signoff/*.limits.toml` and the requirements'
targets. Every figure comes from one run of `make signoff THREADS=8` on a clean checkout of commit 8249293
(RTL unchanged since commit 1fa6cfc; record `runs/vagos_disp_07_signoff.rst`). Tile run 07 and top run 07
are its whole sign-off runs (`runs/signoff.csv`, `runs/runs.csv`); "flat" is its flat timing over nine
mode and corner sessions (`scripts/budgets/flat.py`, `scripts/budgets/clock.py`); "flow" is the top's
flow report of the same build. Short excerpts of the reports are in `runs/excerpts/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Dispatches a cycle, workload run | >= 8.0 | 8.0 | top run 07, bench |
| Issues a cycle, workload run | >= 8.0 | 8.0 | top run 07, bench |
| Slot register to entry written | <= 7 cycles | 6 cycles | top run 07, bench FIGURE |
| Wakeup to select | 1 cycle | 1 cycle | top run 07, bench FIGURE |
| Tile setup slack, SS 0.63 V 100 C, 5% OCV, 25 ps | >= 0 | +28.7 ps | tile run 07 |
| Tile hold slack, FF, 8 ps | >= 0 | +8.3 ps | tile run 07 |
| Top setup slack, SS, tile by its views | >= 0 | +58.5 ps (func) | top run 07 |
| Top hold slack, FF, tile by its views | >= 0 | +5.2 ps (shift) | top run 07 |
| Setup slack, flat, top and eight tiles | >= 0 | +22.5 ps (func, SS) | flat |
| Hold slack, flat, top and eight tiles | >= 0 | +0.2 ps (func, FF, `disp_slot_i` into the FIFO) | flat |
| Free count of the far column to the credit registers, flat, SS | >= 0 | +132.0 ps (`u_tile7`) | flat |
| Clock insertion from the corner pin, flat | <= 640 ps | 453.1 ps at SS, 281.3 ps at FF | flat |
| Skew over all registers of all tiles and the top, flat | <= 120 ps | 35.7 ps at SS, 23.8 ps at FF | flat |
| Port registers to the mean arrival | <= 30 ps | tile 6.9 ps; top 22.9 ps; flat 18.8 ps at SS | tile run 07; top run 07; flat |
| Tile IR drop, its share of 3% at 1.25 x peak | <= 0.5% | 0.34% at peak, 0.42% at 1.25 x | tile run 07 |
| Top IR drop, its share | <= 1.9% | 1.46% at peak, 1.83% at 1.25 x | top run 07 |
| IR drop, top plus tile per rail, 1.25 x peak | <= 3% | VDD 2.07%, VDD_SW 2.15%, VSS 2.24% | `scripts/budgets/ir.py` |
| Tile utilisation | 68% | 68.0% placed; 73.0% routed | `scripts/budgets/utilisation.py` |
| Plain channels between tiles | <= 12 um | 9.99 um | `scripts/budgets/utilisation.py` |
| SLVT share, all levels | <= 25% | 0% | `scripts/budgets/slvt.py` |
| Placed instances, whole block | about 275,000 | 229,412 cells; 241,863 with taps | `scripts/budgets/instances.py` |
| Global-route overflow, top spine | 0 | 0 | flow |
| Router violations, DRC markers | 0 | 0 and 0 at both levels | tile run 07; top run 07 |
| Power, workload run | | 103.3 mW, 7.0 mW a tile | top run 07 |

Peak power is the power of the workload run, at 8 dispatches and 8 issues a cycle; sign-off computes the
static drop at that power, and the drop scales linearly to 1.25 x.

The size stays 17% below 275,000 instances. The sizing parameter QUEUE_ENTRIES is at 28, the top of its
range; a tile synthesises to 16,549 cells, where the plan estimated 31,000. Nothing is padded.

## Status

RTL freeze: `rtl/` is frozen at commit 1fa6cfc. From then on an RTL change names its reason: a report, a
review finding or a failing test.

Closed:
- Specification, ports and registers, integration notes and the design review with twenty findings (`doc/`).
- RTL of both levels at full size (`rtl/`), the cycle model with 116 tests (`model/`), and the self-checking
  bench of twelve runs (`tb/`). At the top, coverage is 99.1% of lines and 97.5% of branches, and mutants
  96.7% of all and 90% of control.
- `vagos_tile`: SIGNOFF PASS in func and shift (tile run 07).
- `vagos_disp`: SIGNOFF PASS in func, func_swoff and shift (top run 07), with the tile's views, GDS and
  its own run 07 on the same RTL.
- IR drop summed over both levels per rail at 1.25 x peak: at most 2.24% (VSS) against 3%.
- `make signoff` rebuilds every result from committed files: on a clean checkout of commit 8249293 it ran in
  138 minutes at 8 threads, with 12.6 GB in its largest process (tile flow 64 s, top flow 431 s, tile run
  07 867 s, top run 07 4,040 s, own checks about 48 minutes). It exits non-zero only on the open tile
  utilisation. The endpoint check, added to it after that commit, ran on the same build in 5 minutes.
- The flow's SDC times every endpoint that sign-off's func SDC times, at both levels
  (`scripts/endpoints.py`, design review DR-6).
- Scan flush of all 32 chains on the routed netlists (`make scan-flush`): 0011 and a walking 1 with the iso
  flop at 1, at 0 and moving; lengths 55 to 1,208 flops.
- Four-state power-off run on the routed netlists (`make power-off-sim`): east tiles unknown while off,
  west traffic, a reset and register requests while off; no unknown at any always-on flop or at any output
  but `scan_out`, no grant to an east queue. The same run with the clamps tied open fails
  (`make power-off-defeated`). Its netlist step finds a clamp of its own on each of the 420 east outputs,
  with one always-on control; it fails on a clamp merged into an AND3 (`make power-off-merged`).
- Flat timing of the top and its eight tiles in func, func_swoff and shift at SS, TT and FF.

Open (each in `signoff/pending` with its figure and reason):
- Tile utilisation at the final DEF is 73.0% against 68%. The floorplan sizes the core for 68% at
  placement (68.0% measured); the clock tree and hold repair then add 1,581 cells, 1,434 of them hold
  buffers (864 on scan shift paths). 68% at the final DEF needs a core of about 4,630 um2 for the
  4,317 um2 now, which moves the tile's outline and with it the top's floorplan. A trial with that core
  (runs 08 and 09, `runs/vagos_tile_08_utilisation_trial.rst`) gave 67.98% and SIGNOFF PASS at both levels,
  but left the top's flat hold at -0.5 ps and its scan flush and power-off checks failing; it is not
  adopted, and its record lists what the next attempt needs.
- Size below the requirement's 275,000 instances, as above.

Own check failing on the runs 07 build:
- `make power-off-sim`: `scan_out[24]` to `[28]` are unknown from the end of reset into the first
  traffic, since top chains 24 to 28 end on FIFO slot flops without reset (power-off run of 2026-12-22,
  `tb/netlist/power_off/README.rst`, section 5). Each chain is to end on a flop with reset.

Weaknesses found and kept:
- Three drawn mutants survive at the top, and no test within the specification tells them apart
  (`runs/vagos_disp_05_signoff.rst`, section 4): 17, a lost reset of the request synchroniser's first
  stage; 99, a lost clear of a west drain counter; 109, a lost reset of an east tile's issue valid flop.
- 5,760 top flops (FIFO slots, crossbar heads and sources, match class halves) have no reset and are
  unknown after reset until first written; the power-off run counts them apart and fails any flop that
  goes from known to unknown.
- Rename must not reuse a tag value in the cycle before a consumer's transfer (Integration Notes,
  section 7).

## Use

The project needs these tools on the machine: the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator, and Python 3
with pytest.

- `make test` runs what continuous integration runs: the model's tests, the budget and hand-off scripts' tests, the
  sign-off command's lock, design, bench, coverage and mutant checks at both levels, the bench figures
  against the model's, the flow of both levels at full size through detailed routing, the early sign-off
  checks on each placed level, the floorplan and scan check, equivalence of each level's final netlist, the
  tile's endpoint check and its bad-input run, and the flow's slack against the pending list.
- `make vagos_tile` and `make vagos_disp` build each level; every stage writes its database under
  `build/LEVEL/`, and a stage is redone only when the content of its inputs changes.
- `make signoff` rebuilds every level, runs the sign-off command on the tile and then the top (each with
  `--record`), then the budget checks, the endpoint check, the scan flush and the power-off run. It leaves each level's hand-off files in
  `build/LEVEL/` (GDS, DEF, netlist, SPEF, SDC; the tile's LEF and Liberty views in
  `build/vagos_tile/abstract/`), the sign-off reports in `build/signoff/LEVEL/`, and the budget, flush and
  power-off reports in `build/budgets/`, `build/scan_flush/` and `build/power_off/`.
- `make budgets` runs the project's own budget checks, and `make flat-timing` the flat sessions they read
  (one mode and corner a session, about 8 minutes and 5 GB each).
- `make scan-flush` flushes every chain of the routed netlists, and `make power-off-sim` runs the
  four-state power-off simulation (about 4 minutes, 4 GB); `make power-off-defeated` shows that run fail
  with the clamps tied open, and `make power-off-merged` its netlist step fail on a merged clamp.
- `make handoff` writes the chip's views of `vagos_disp` into `build/handoff/` from the final databases
  (GDS, LEF with the bump pads, bump map and its picture, Liberty at SS, TT and FF, netlists and SPEF of
  both levels, UPF, one stand-alone SDC a mode), runs the power-down simulation on the netlists it ships,
  reads every view back and writes `build/handoff/handoff.tsv`; a missing or unreadable view fails it
  (about 15 minutes). `make handoff-figures` prints the figures that the integration notes quote.
- `make doc-pictures` redraws `doc/images/`; `python3 scripts/excerpts.py` rewrites `runs/excerpts/`
  from the latest build and whole sign-off runs.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | self-checking testbench of the top; netlist runs in `tb/netlist/` |
| `model/` | cycle model of the block and its tests |
| `constraints/` | constraints by level and mode |
| `upf/` | power intent of the two domains |
| `flow/` | stage scripts of each level, the hand-off scripts and the shared procedures |
| `tools/` | the tool layer: make include, synthesis script, equivalence jobs, versions |
| `signoff/` | sign-off configurations, locked limits, bump list, pending items |
| `scripts/` | stage runner, CI driver, budget checks and the project's other checks |
| `runs/` | table of runs, a record of each run that decided something, report excerpts |
| `doc/` | specification, ports and registers, design review, integration notes |
