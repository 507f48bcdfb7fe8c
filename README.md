# vagos-disp

vagos-disp is the dispatch crossbar and the scheduler banks of one core of an 8-wide server processor, in
ASAP7 at 1.2 GHz. Rename hands it eight 96-bit micro-op slots a cycle. A wavefront matcher pairs them with
sixteen write ports of eight scheduler queues, a crossbar carries them to the queues, and each queue, a
hardened tile of 28 entries placed eight times, wakes its entries from eight result tags a cycle and issues
the oldest ready op. The four east tiles sit on a supply that the chip switches off at the package.

![vagos_disp release 1.1, routed, M7 to M9 hidden](doc/images/vagos_disp_1_1.png)

Release 1.1 (commit bcd8949) adds one register, STALL_CNT, as an ECO on the routed top database of
release 1.0 (commit 9f5dff6), which make rebuilds from the 1.0 scripts. `make signoff` signs off both
from a clean checkout. In runs 15, `make signoff-1.0` at commit d2231cc gives SIGNOFF PASS for 1.0 at
both levels in every mode with every own check passing. `make signoff-eco1` on the same build, with the
checkout at commit 2c17931, gives SIGNOFF PASS for the ECO's top in every mode (31 checks passed) and
under `--release` (32). `RELEASES.md` records each release, its commit, its run and what changed.

## Targets and results

The targets are the specification's: the locked limits in `signoff/*.limits.toml`, which the ECO's
configuration includes unchanged, and the requirements' targets. Every figure comes from runs 15, on one
clean checkout: `make signoff-1.0 THREADS=8` at commit d2231cc (release 1.0; tile run 15 and top run 15),
then, on the same build with the checkout at commit 2c17931, `make signoff-eco1 THREADS=8` (ECO run 15,
the release 1.1 top). The commits between change the ECO's bench patch only, so the two commands are
`make signoff` of 2c17931. The 1.0 figures equal runs 12's and the ECO's equal runs 14's, value for value
(`runs/signoff.csv` unchanged after `--record`). "Flat" is each release's flat timing over
nine mode and corner sessions (`scripts/budgets/flat.py`, `scripts/budgets/clock.py`). Short excerpts of
the reports are in `runs/excerpts/`.

| Target | Limit | Release 1.0 | Release 1.1 | Source |
|---|---|---|---|---|
| Dispatches a cycle, workload run | >= 8.0 | 8.0 | 8.0 | bench |
| Issues a cycle, workload run | >= 8.0 | 8.0 | 8.0 | bench |
| Slot register to entry written | <= 7 cycles | 6 cycles | 6 cycles | bench figure |
| Wakeup to select | 1 cycle | 1 cycle | 1 cycle | bench figure |
| Tile setup slack, SS 0.63 V 100 C, 5% OCV, 25 ps | >= 0 | +32.4 ps | tile of 1.0 | tile run 15 |
| Tile hold slack, FF, 8 ps | >= 0 | +6.6 ps | tile of 1.0 | tile run 15 |
| Top setup slack, SS, tile by its views | >= 0 | +32.3 ps (func) | +31.9 ps (func) | top run 15; ECO run 15 |
| Top hold slack, FF, tile by its views | >= 0 | +11.0 ps (shift) | +11.4 ps (shift) | top run 15; ECO run 15 |
| Setup slack, flat, top and eight tiles | >= 0 | +28.7 ps (func, SS) | +28.7 ps (func, SS) | flat |
| Hold slack, flat, top and eight tiles | >= 0 | +6.0 ps (func, FF) | +7.1 ps (func, FF) | flat |
| Clock insertion from the corner pin, flat | <= 640 ps | 440.9 ps at SS | 444.5 ps at SS | flat |
| Skew over all registers of all tiles and the top, flat | <= 120 ps | 24.6 ps at SS | 27.9 ps at SS | flat |
| Port registers to the mean arrival | <= 30 ps | tile 8.7 ps; top 15.8 ps | top 15.6 ps  | runs 15 |
| Tile IR drop, its share at peak | <= 0.5% | 0.46% | tile of 1.0 | tile run 15 |
| Top IR drop, its share at peak | <= 1.9% | 1.46% | 1.46% | top run 15; ECO run 15 |
| IR drop, top plus tile per rail, 1.25 x peak | <= 3% | VDD 2.16%, VDD_SW 2.12%, VSS 2.40% | VDD 2.16%, VDD_SW 2.12%, VSS 2.41% | `scripts/budgets/ir.py` |
| Tile utilisation at the final DEF | 68% | 67.68% (64.46% placed) | tile of 1.0 | `scripts/budgets/utilisation.py` |
| Tile outline, locked goal | <= 4,950 um2 | 4,862.5 um2 | tile of 1.0 | tile run 15 |
| Die, locked goal | <= 81,700 um2 | 81,401.3 um2 | 81,401.3 um2 | top run 15; ECO run 15 |
| ECO cells added, removed, moved | <= 400, 0, 0 | | 287, 0, 0 | ECO run 15, frozen check |
| ECO nets rerouted | <= 800 | | 430 | ECO run 15, frozen check |
| SLVT share, all levels | <= 25% | 0% | 0% | `scripts/budgets/slvt.py` |
| Placed instances, whole block | about 275,000 (estimate) | 223,321 | 223,608; 236,542 with taps | `scripts/budgets/instances.py` |
| Router violations, DRC markers | 0 | 0 and 0 | 0 and 0 | runs 15 |
| Power, workload run | | 105.5 mW at the top, 6.74 mW a tile | 105.6 mW at the top, tile of 1.0 | runs 15 |

Peak power is the power of the workload run, at 8 dispatches and 8 issues a cycle; sign-off computes the
static drop at that power, and the drop scales linearly to 1.25 x.

The requirements give the size as an estimate. QUEUE_ENTRIES is at 28, the top of its range, and nothing is
padded, so the measured size, 19% below the estimate, is the planned one (Design Review, DR-29).

## Status

RTL freeze: `rtl/` is frozen at commit 441880c, the register port fix of a reset of one domain alone
(Design Review, DR-28). Release 1.1 changes no file of `rtl/`, `tb/`, `model/`, the 1.0 flow or the 1.0
sign-off configurations: its RTL, bench and model changes are patches in `eco/`, which `make eco1-src`
applies to a copy in `build/eco1/src/`.

Closed:
- Specification, ports and registers, integration notes and the design review with 33 findings (`doc/`).
- RTL of both levels at full size (`rtl/`), the cycle model and its tests (`model/`), and the self-checking
  bench of twelve runs (`tb/`), with each domain's reset alone in the reset run.
- Release 1.0: `make signoff-1.0` on a clean checkout of commit d2231cc (runs 15), exit 0 in 84 minutes
  at 8 threads: SIGNOFF PASS for `vagos_tile` (func, shift) and `vagos_disp` (func, func_swoff, shift), and
  every own check passes: budgets, flat timing, the endpoint check at both levels, the scan flush of all 32
  chains, the four-state power-off run with every `scan_out` checked after reset, and the merged-clamp bad
  input, on which the clamp check fails as it must. `--release` passed on release 1.0 in runs 12.
- Release 1.1 (ECO run 15, commit 2c17931, on the build of runs 15; the ECO's netlist, DEF, SPEF and scan
  order are those of release 1.1 at bcd8949, byte for byte): SIGNOFF PASS for `vagos_disp_eco1`
  in func, func_swoff and shift, with the frozen check (pins, pin order, outline, placement of every 1.0
  cell) and the ECO's goals; SIGNOFF PASS under `--release` (32 checks passed). The own checks on the ECO netlist all pass (`make eco1-checks`): flat setup +28.7 ps and hold +7.1 ps, the budgets, the endpoint check, the scan flush with chain 30 at 1,246 flops, the power-off run and the merged clamp. The bad inputs of
  the own checks fail on the ECO's files as they must (`make eco1-checks-bad`: scan flush with the clamps' scan_en term tied off, endpoint check with scan_en tied, power-off run with the clamps defeated).
- `make eco1-handoff` builds and reads back the 1.1 views from the ECO database: 23 views, none failed, in 291 s in runs 15 (`build/eco1/handoff/handoff.tsv`).
- Run records of runs 11 to 15 in `runs/`; releases in `RELEASES.md`.
- `signoff/pending` is empty.

Open:
- Mutants 98 (the clear of a west drain counter) and 108 (the reset of `u_tile2`'s issue valid flop)
  survive at the 1.0 top (top run 15: 18 of 20 of control; 30 of 30 of all). Neither changes a port (Design
  Review, DR-27 and section 3.6). The bench deposits no random state into the off tiles: a write into the
  design's hierarchy breaks the netlist benches.
- The ECO's draw (ECO run 15) passes at 30 of 30 of all and 19 of 20 of control. The survivor is 99, 1.0's
  west drain counter clear (as 98 above). The stall_reset run holds one stall past 2^16 counted cycles
  and catches the counter's mutants 18 (`full_q[2]` stuck at 1) and 109 (a carry stuck at 0).
- The counter's unit bench runs in the mutant check but catches no mutant there: the check mutates the
  flattened top, so the unit bench simulates the counter unmutated.
- The top bench cannot reach a carry into the counter's segment 3 (2^24 cycles) or the hold at
  0xFFFF_FFFF (2^32 cycles); the unit bench covers both at WIDTH 8.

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
- The ECO's read gate adds about 40 ps at SS to 1.0's register-file read paths; the repair aims 10 ps past
  zero on them, and the top's worst path stays a 1.0 path.
- A `THREADS` given on make's command line overrides the power-off run's one-thread setting
  (`tb/netlist/power_off/power_off.mk`); `make eco1-checks` passes THREADS=1 to it.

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
- `make signoff` runs `make signoff-1.0` and then `make signoff-eco1`. `make signoff-1.0` rebuilds every
  level, runs the sign-off command on the tile and then the top (each with `--record`), then the budget
  checks, the endpoint check, the scan flush and the power-off run. It leaves each level's hand-off files in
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
- `make signoff-eco1` builds release 1.1 on the build of `make signoff-1.0`: `make eco1` applies `eco/` to a
  copy (`make eco1-src`), synthesises it with the 1.0 settings, runs the ECO stages on the 1.0 final top
  database (`flow/eco1/`: patch, then repair of touched nets) and 1.0's final stage, into `build/eco1/`.
  It then runs the sign-off command on `signoff/vagos_disp_eco1.toml` with `--record` and with
  `--release`, then `make eco1-checks eco1-checks-bad`.
- `make doc-pictures` redraws `doc/images/`; `make eco1-doc-picture` draws the README's picture; `python3 scripts/excerpts.py` rewrites `runs/excerpts/`
  from the latest build and whole sign-off runs.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `eco/` | release 1.1's changes to the RTL, bench and model, as patches on a copy |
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
