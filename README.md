# vagos-disp

vagos-disp is the dispatch crossbar and the scheduler banks of one core of an 8-wide server processor, in
ASAP7 at 1.2 GHz. Rename hands it eight 96-bit micro-op slots a cycle. A wavefront matcher pairs them with
sixteen write ports of eight scheduler queues, a crossbar carries them to the queues, and each queue, a
hardened tile of 28 entries placed eight times, wakes its entries from eight result tags a cycle and issues
the oldest ready op. The four east tiles sit on a supply that the chip switches off at the package.

![vagos_disp release 1.2, routed, M7 to M9 hidden](doc/images/vagos_disp.png)

Release 1.2 (commit fe436c4) is built from the RTL at both levels. It holds STALL_CNT, which release 1.1
added as an ECO, the register port's repair across resets (Design Review, DR-28) and shift-mode
constraints that time every scan flop and chain link. `make signoff` rebuilds both levels, signs them off
and runs the own checks and the hand-off. In runs 16 it gives SIGNOFF PASS for `vagos_tile` (func, shift)
and `vagos_disp` (func, func_swoff, shift), and every own check and the hand-off read-back pass.
`RELEASES.md` records each release, its commit, its run and what changed.

## Targets and results

The targets are the specification's: the locked limits in `signoff/*.limits.toml` and the requirements'
targets. Every figure comes from runs 16: `make signoff THREADS=8` on a clean checkout of commit
fe436c4, 2026-12-24 00:03 to 01:35 UTC (tile run 16, top run 16, own checks, hand-off). "Flat" is the flat timing of the top and
its eight tiles over nine mode and corner sessions (`scripts/budgets/flat.py`, `scripts/budgets/clock.py`).
Short excerpts of the reports are in `runs/excerpts/`.

| Target | Limit | Release 1.2 | Source |
|---|---|---|---|
| Dispatches a cycle, workload run | >= 8.0 | 8.0 | top run 16, bench |
| Issues a cycle, workload run | >= 8.0 | 8.0 | top run 16, bench |
| Slot register to entry written | <= 7 cycles | 6 cycles | bench figure |
| Wakeup to select | 1 cycle | 1 cycle | bench figure |
| Tile setup slack, SS 0.63 V 100 C, 5% OCV, 25 ps | >= 0 | +32.4 ps | tile run 16 |
| Tile hold slack, FF, 8 ps | >= 0 | +6.6 ps (func and shift) | tile run 16 |
| Top setup slack, SS, tile by its views | >= 0 | +39.6 ps (func); +97.8 ps (shift) | top run 16 |
| Top hold slack, FF, tile by its views | >= 0 | +10.0 ps (func, func_swoff and shift) | top run 16 |
| Setup slack, flat, top and eight tiles | >= 0 | +28.7 ps (func, SS) | flat |
| Hold slack, flat, top and eight tiles | >= 0 | +4.1 ps (func and shift, FF) | flat |
| Clock insertion from the corner pin, flat | <= 640 ps | 444.3 ps at SS | flat |
| Skew over all registers of all tiles and the top, flat | <= 120 ps | 27.2 ps at SS | flat |
| Port registers to the mean arrival | <= 30 ps | tile 8.7 ps; top 19.4 ps; flat 13.8 ps | runs 16 |
| Tile IR drop, its share at peak | <= 0.5% | 0.46% | tile run 16 |
| Top IR drop, its share at peak | <= 1.9% | 1.27% (VSS); VDD 1.21%, VDD_SW 1.15% | top run 16 |
| IR drop, top plus tile per rail, 1.25 x peak | <= 3% | VDD 2.03%, VDD_SW 1.97%, VSS 2.16% | `scripts/budgets/ir.py` |
| Tile utilisation at the final DEF | 68% | 67.68% (64.46% placed) | `scripts/budgets/utilisation.py` |
| Channels between tiles | <= 12 um | 9.774 um | `scripts/budgets/utilisation.py` |
| Tile outline, locked goal | <= 4,950 um2 | 4,862.5 um2 | tile run 16 |
| Die, locked goal | <= 81,700 um2 | 80,879.2 um2 (402.192 x 201.096 um) | top run 16 |
| SLVT share, all levels | <= 25% | 0% | `scripts/budgets/slvt.py` |
| Placed instances, whole block | about 275,000 (estimate) | 220,874; 233,778 with taps | `scripts/budgets/instances.py` |
| Router violations, DRC markers | 0 | 0 and 0 | runs 16 |
| Coverage, top, lines and branches | >= 90% | 99.1%, 98.1% | top run 16 |
| Mutants, top, all and control | >= 26 of 30, >= 14 of 20 | 30 of 30, 19 of 20 | top run 16 |
| Power, workload run | | 100.6 mW at the top, 6.83 mW a tile | runs 16 |

Peak power is the power of the workload run, at 8 dispatches and 8 issues a cycle; sign-off computes the
static drop at that power, and the drop scales linearly to 1.25 x.

The requirements give the size as an estimate. QUEUE_ENTRIES is at 28, the top of its range, and nothing is
padded, so the measured size, 19.7% below the estimate, is the planned one (Design Review, DR-29).

## Status

RTL freeze: `rtl/` is frozen at commit fe436c4, release 1.2.

Closed:
- Specification, ports and registers, integration notes and the design review with 33 findings (`doc/`).
- RTL of both levels at full size (`rtl/`), STALL_CNT included, the cycle model and its tests (`model/`),
  the self-checking bench of twelve runs (`tb/`) and the counter's unit bench.
- Register port across resets (Ports and Registers, sections 10.5 and 10.6): a read acknowledged between
  the core's reset and the front end's carries its data; a request the requester has seen acknowledged is
  never taken or performed again, at a reset of both domains, of the core domain alone or of the register
  port alone; after every reset of the front end a flush drains the core's request synchroniser, so the
  core performs a request only after it has crossed after its fields. The reset run tests each case; each
  new test fails on the RTL of release 1.1 and passes on release 1.2.
- Shift mode holds the scan flops' own SE pins at 1 and leaves `scan_en` free, so the clock gates pass
  the clock: tile sign-off times all 3,504 flops in shift, top sign-off times the tiles by their views and
  every chain link, and the hand-off's shift SDC carries the same case analysis. The flat check times every
  tile's edge in shift.
- Release 1.2, runs 16: `make signoff THREADS=8` exit 0 in 5,548 s. SIGNOFF PASS for `vagos_tile` (func, shift; 27
  checks) and `vagos_disp` (func, func_swoff, shift; 30 checks). Every own check passes: budgets, flat
  timing over nine sessions with every tile's edge timed in shift, the endpoint check at both levels, the
  scan flush of all 32 chains, the four-state power-off run, and the merged-clamp bad input, on which the
  clamp check fails as it must. `make handoff` built and read back 23 views, none failed. The record is
  `runs/vagos_disp_16_signoff.rst`.
- Run records of runs 11 to 16 in `runs/`; releases in `RELEASES.md`.
- `signoff/pending` is empty.

Open:
- `signoff run --release` was not run on release 1.2; release 1.0 passed it in runs 12 and release 1.1
  in runs 15.
- Mutant 98 (the clear of a west drain counter) survives at the top (top run 16: 19 of 20 of control;
  30 of 30 of all). It changes no port (Design Review, DR-27 and section 3.6). The bench deposits no
  random state into the off tiles: a write into the design's hierarchy breaks the netlist benches.
- The counter's unit bench runs in the mutant check but catches no mutant there: the check mutates the
  flattened top, so the unit bench simulates the counter unmutated.
- The top bench cannot reach a carry into the counter's segment 3 (2^24 cycles) or the hold at
  0xFFFF_FFFF (2^32 cycles); the unit bench covers both at WIDTH 8.

Weaknesses found and kept:
- 5,760 top flops (FIFO slots, crossbar heads and sources, match class halves) have no reset and are
  unknown after reset until first written; the power-off run counts them apart and fails any flop that
  goes from known to unknown. The register file's held read data and the front end's acknowledged-request
  flop also have no reset; the flush after reset loads the first, and the second is known at the first
  edge that samples `rp_req_i` low.
- After any reset of the register port's front end, the first request is acknowledged at Q3 + 9, six
  `rp_clk` edges later than an idle port's, for the flush (Ports and Registers, section 10.5).
- The bench places an access's first core edge from its acknowledge edge (P0 = ack - 3); where the core
  still held a done at a reset of the register port alone, it checks one acknowledge and the value
  written, not the edge (16 edges after Q3 in the reset run).
- Rename must not reuse a tag value in the cycle before a consumer's transfer (Integration Notes,
  section 7).
- The dispatch inputs hold by 10.0 ps at FF in sign-off with the BUFx2 driver; the chip drives them with a
  cell of at least BUFx2 (Integration Notes).
- In shift, the kit's scan flops keep their D arcs with SE held at 1, so shift also times the functional
  paths into scan flops, at the 10 ns shift period.
- The hand-off LEF's blockages cover the pins' layers over the whole outline, the Liberty models leave
  out the -to and -through exceptions, the three SPEF corners are equal (one extraction rule set), and
  the defeated power-off run is shortened.
- A `THREADS` given on make's command line overrides the power-off run's one-thread setting
  (`tb/netlist/power_off/power_off.mk`).

## Use

The project needs these tools on the machine: the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator, and Python 3
with pytest.

- `make test` runs what continuous integration runs: the model's tests, the budget and hand-off scripts'
  tests, the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the bench
  figures against the model's, the flow of both levels at full size through detailed routing, the early
  sign-off checks on each placed level, the floorplan and scan check, equivalence of each level's final
  netlist, the tile's endpoint check and its bad-input run, and the flow's slack against the pending list.
- `make vagos_tile` and `make vagos_disp` build each level; every stage writes its database under
  `build/LEVEL/`, and a stage is redone only when the content of its inputs changes.
- `make signoff` rebuilds every level, runs the sign-off command on the tile and then the top (each with
  `--record`), then the budget checks, the endpoint check, the scan flush, the power-off run, the
  merged-clamp input and the hand-off. It leaves each level's files in `build/LEVEL/` (GDS, DEF, netlist,
  SPEF, SDC; the tile's LEF and Liberty views in `build/vagos_tile/abstract/`), the sign-off reports in
  `build/signoff/LEVEL/`, the budget, flush and power-off reports in `build/budgets/`, `build/scan_flush/`
  and `build/power_off/`, and the chip's views in `build/handoff/`.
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
- `make doc-pictures` redraws `doc/images/`; `python3 scripts/excerpts.py` rewrites `runs/excerpts/` from
  the latest build and whole sign-off runs.
- Release 1.1's ECO (`eco/`, `flow/eco1/`, `flow/eco1.mk`, `signoff/vagos_disp_eco1.toml`) stays in the
  tree, outside the build and CI. It runs at commit 11f828e, where `make signoff` includes it and its
  patches apply to that commit's `rtl/`, `tb/` and `model/`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `eco/` | release 1.1's changes as patches on the RTL, bench and model of 11f828e (not built) |
| `tb/` | self-checking testbench of the top, the counter's unit bench; netlist runs in `tb/netlist/` |
| `model/` | cycle model of the block and its tests |
| `constraints/` | constraints by level and mode |
| `upf/` | power intent of the two domains |
| `flow/` | stage scripts of each level, the hand-off scripts and the shared procedures |
| `tools/` | the tool layer: make include, synthesis script, equivalence jobs, versions |
| `signoff/` | sign-off configurations, locked limits, bump list, pending items |
| `scripts/` | stage runner, CI driver, budget checks and the project's other checks |
| `runs/` | table of runs, a record of each run that decided something, report excerpts |
| `doc/` | specification, ports and registers, design review, integration notes |
