# vagos-disp

vagos-disp is the dispatch crossbar and the scheduler banks of one core of an 8-wide server processor, in
ASAP7 at 1.2 GHz. Rename hands it eight 96-bit micro-op slots a cycle. A wavefront matcher pairs them with
sixteen write ports of eight scheduler queues, a crossbar carries them to the queues, and each queue, a
hardened tile of 28 entries placed eight times, wakes its entries from eight result tags a cycle and issues
the oldest ready op. The four east tiles sit on a supply that the chip switches off at the package.

![vagos_tile, routed](doc/images/vagos_tile.png)

![vagos_disp, routed, M7 to M9 hidden](doc/images/vagos_disp.png)

The tile `vagos_tile` and the top `vagos_disp` give SIGNOFF PASS in every mode (func and shift at the
tile; func, func_swoff and shift at the top), and SIGNOFF PASS under `--release` at both levels, from
`make signoff` on a clean checkout of commit 9f5dff6 (runs 12). Every own check of the target passes. Release
1.0 is tag `v1.0` on commit 9f5dff6. Runs 13, the same target on a clean checkout of commit 83b5230 (the
design and flow of 9f5dff6), gave every figure below again, value for value, and `make handoff` on its build
built and read back every hand-off view.

## Targets and results

The targets are the specification's: the locked limits in `signoff/*.limits.toml` and the requirements'
targets. Every figure comes from one run of `make signoff THREADS=8` on a clean checkout of commit 9f5dff6
on 2026-12-22 (runs 12): tile run 12 and top run 12 are its whole sign-off runs (`runs/signoff.csv`,
`runs/runs.csv`); "flat" is its flat timing over nine mode and corner sessions (`scripts/budgets/flat.py`,
`scripts/budgets/clock.py`). Short excerpts of the reports are in `runs/excerpts/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Dispatches a cycle, workload run | >= 8.0 | 8.0 | top run 12, bench |
| Issues a cycle, workload run | >= 8.0 | 8.0 | top run 12, bench |
| Slot register to entry written | <= 7 cycles | 6 cycles | top run 12, bench figure |
| Wakeup to select | 1 cycle | 1 cycle | top run 12, bench figure |
| Tile setup slack, SS 0.63 V 100 C, 5% OCV, 25 ps | >= 0 | +32.4 ps | tile run 12 |
| Tile hold slack, FF, 8 ps | >= 0 | +6.6 ps | tile run 12 |
| Top setup slack, SS, tile by its views | >= 0 | +32.3 ps (func) | top run 12 |
| Top hold slack, FF, tile by its views | >= 0 | +11.0 ps (shift) | top run 12 |
| Setup slack, flat, top and eight tiles | >= 0 | +28.7 ps (func, SS) | flat |
| Hold slack, flat, top and eight tiles | >= 0 | +6.0 ps (func, FF) | flat |
| Clock insertion from the corner pin, flat | <= 640 ps | 440.9 ps at SS, 274.6 ps at FF | flat |
| Skew over all registers of all tiles and the top, flat | <= 120 ps | 24.6 ps at SS, 20.1 ps at FF | flat |
| Port registers to the mean arrival | <= 30 ps | tile 8.7 ps; top 15.8 ps; flat 11.9 ps at SS | tile run 12; top run 12; flat |
| Tile IR drop, its share at peak | <= 0.5% | 0.46% | tile run 12 |
| Top IR drop, its share at peak | <= 1.9% | 1.46% | top run 12 |
| IR drop, top plus tile per rail, 1.25 x peak | <= 3% | VDD 2.16%, VDD_SW 2.12%, VSS 2.40% | `scripts/budgets/ir.py` |
| Tile utilisation at the final DEF | 68% | 67.68% (64.46% placed) | `scripts/budgets/utilisation.py` |
| Tile outline, locked goal | <= 4,950 um2 | 89.154 x 54.540 um, 4,862.5 um2 | tile run 12 |
| Die, locked goal | <= 81,700 um2 | 403.488 x 201.744 um, 81,401.3 um2 | top run 12 |
| Plain channels between tiles | <= 12 um | 10.21 um | `scripts/budgets/utilisation.py` |
| SLVT share, all levels | <= 25% | 0% | `scripts/budgets/slvt.py` |
| Placed instances, whole block | about 275,000 (estimate) | 223,321 cells; 236,255 with taps | `scripts/budgets/instances.py` |
| Router violations, DRC markers | 0 | 0 and 0 at both levels | tile run 12; top run 12 |
| Power, workload run | | 105.5 mW at the top, 6.74 mW a tile | top run 12; tile run 12 |

Peak power is the power of the workload run, at 8 dispatches and 8 issues a cycle; sign-off computes the
static drop at that power, and the drop scales linearly to 1.25 x.

The requirements give the size as an estimate. QUEUE_ENTRIES is at 28, the top of its range, and nothing is
padded, so the measured size, 19% below the estimate, is the planned one (Design Review, DR-29).

## Status

RTL freeze: `rtl/` is frozen at commit 441880c, the register port fix of a reset of one domain alone
(Design Review, DR-28). From then on an RTL change names its reason: a report, a review finding or a
failing test.

Closed:
- Specification, ports and registers, integration notes and the design review with 29 findings (`doc/`).
- RTL of both levels at full size (`rtl/`), the cycle model and its tests (`model/`), and the self-checking
  bench of twelve runs (`tb/`), with each domain's reset alone in the reset run.
- `vagos_tile`: SIGNOFF PASS in func and shift (tile run 12), and under `--release`.
- `vagos_disp`: SIGNOFF PASS in func, func_swoff and shift (top run 12), and under `--release`.
- `make signoff` on a clean checkout of commit 9f5dff6: exit 0 in 66 minutes at 8 threads on 2026-12-22,
  while a hand-off run shared the machine for 6 minutes. Its own checks all pass: budgets, flat timing,
  the endpoint check at both levels, the scan flush of all 32 chains, the four-state power-off run with
  every `scan_out` checked after reset, and the merged-clamp bad input, on which the clamp check fails
  as it must.
- `make handoff` builds and reads back every view (`build/handoff/handoff.tsv`: 23 views, all pass, 6
  minutes at 8 threads) on a clean checkout of commit 421d4d8 over the build of runs 13; the power-down
  run passes on the shipped netlists and fails with the clamps defeated, as it must. The integration
  notes' figures come from that run (`make handoff-figures`), and the hand-off files name the commit of
  the checkout that built them.
- Run records of runs 11, 12 and 13 in `runs/`.
- `signoff/pending` is empty.

Open:
- Mutants 98 (the clear of a west drain counter) and 108 (the reset of `u_tile2`'s issue valid flop)
  survive at the top (top run 13: 18 of 20 of control; 30 of 30 of all). The bench now resets in RUN
  with the east queues issuing and watches their issue ports through power-up, and repeats, cancels,
  races and resets west drains part-way; the mutant check on that bench (commit deb42e9) still finds
  both survivors. Neither changes a port (Design Review, DR-27 and section 3.6). The bench deposits no random state into
  the off tiles: a write into the design's hierarchy breaks the netlist benches.

Weaknesses found and kept:
- 5,760 top flops (FIFO slots, crossbar heads and sources, match class halves) have no reset and are
  unknown after reset until first written; the power-off run counts them apart and fails any flop that
  goes from known to unknown.
- Rename must not reuse a tag value in the cycle before a consumer's transfer (Integration Notes,
  section 7).
- The dispatch inputs hold by 10 ps at FF with the ECO's margin; the chip drives them with a cell of at
  least BUFx2 (Integration Notes).
- The hand-off LEF's blockages cover the pins' layers over the whole outline, the Liberty models leave
  out the -to and -through exceptions, the three SPEF corners are equal (one extraction rule set), and
  the defeated power-off run is shortened.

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
  (about 6 minutes at 8 threads). `make handoff-figures` prints the figures that the integration notes quote.
- `make eco1-checks` runs the checks that `make signoff` runs after its sign-off runs (budgets, flat timing,
  endpoint check, scan flush, power-off run, merged-clamp input) on release 1.1: the ECO's top in `build/eco1/`
  (final netlist, SPEF, DEF and `final.scan`), its sign-off run in `build/signoff/vagos_disp_eco1/` and the 1.0
  tile, with every output under `build/eco1/` and the tables in `build/eco1/checks.log`. `make eco1-checks-bad`
  runs their bad inputs on the same files, and `make eco1-handoff` writes and reads back the hand-off views of
  release 1.1 into `build/eco1/handoff/`.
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
