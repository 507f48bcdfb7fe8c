# Releases of vagos-disp

Each release is recorded here with the commit that was signed off, the run that signed it off, and what
changed. Tags (`v1.0`, `v1.1`) mark the same commits in the repository of record; a fresh clone may not
carry them, so this file is the reference.

| Release | Commit | Signed off by | What changed |
|---|---|---|---|
| 1.0 | 9f5dff6 | Runs 12: `make signoff THREADS=8` on a clean checkout, 2026-12-22; tile run 12 and top run 12 SIGNOFF PASS, `--release` PASS at both levels, every own check passes (`runs/vagos_disp_12_signoff.rst`) | First release: `vagos_tile` placed eight times and the `vagos_disp` top, RTL to GDS |
| 1.1 | bcd8949 | Runs 14: `make signoff THREADS=8` on a clean checkout of b88a19d (1.0 repeated), then the commands of `make signoff-eco1` on its build at bcd8949, 2026-12-23; ECO run 14 SIGNOFF PASS in func, func_swoff and shift, `--release` PASS, every own check on the ECO netlist passing (`runs/vagos_disp_14_signoff.rst`). Runs 15: `make signoff-1.0 THREADS=8` on a clean checkout of d2231cc, then `make signoff-eco1` on its build at 2c17931, 2026-12-23, with the same netlist, DEF, SPEF and scan order byte for byte and the top bench's longer stall_reset run; ECO run 15 SIGNOFF PASS, `--release` PASS (`runs/vagos_disp_15_signoff.rst`) | STALL_CNT at 0x4B (32-bit stall-cycle counter, a write clears it), added as an ECO on the routed 1.0 top database (`eco/`, `flow/eco1/`); unlisted addresses become 0x4C to 0xFF. No port, pin, outline, clock or supply change; the tile and its views are those of 1.0 |
| 1.2 | fe436c4 | Runs 16: `make signoff THREADS=8` on a clean checkout, 2026-12-24, exit 0 in 5,548 s; tile run 16 and top run 16 SIGNOFF PASS in every mode, every own check and the hand-off read-back passing (`runs/vagos_disp_16_signoff.rst`). `--release` not run | Built from the RTL at both levels: STALL_CNT of release 1.1 in `rtl/`; the register port repaired across resets (a read acknowledged between the two domains' resets keeps its data, an acknowledged request is never taken or performed again, a flush after every reset of the front end); shift constraints that time every scan flop and chain link; reset bypass with one kit gate on the raw pin; top outline 402.192 x 201.096 um and the bump list with it. Release 1.1's ECO stays in `eco/` and `flow/eco1/`, run at 11f828e |
