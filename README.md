# Helenor-RAST

Helenor-RAST is the antialiased wide-line coverage rasterizer of one raster
unit of a CAD workstation GPU, built for ASAP7 at 1.1 GHz. It takes one line
primitive per clock, normalizes the line axis with a seed-table reciprocal
square root and one Newton step, walks the line in 2x2-pixel stamps and
evaluates eight stamps per clock in eight hardened sample tiles (`rast_tile`),
each with sixteen samples in a rotated grid, 32 profile lookups and sixteen
radix-4 Booth weight products. The top (`rast`) holds the primitive FIFO, line
setup, the stamp walker, the collector, the coverage FIFO, the output queue,
the AXI4-Lite slave and eleven SRAM macros.

![Placed top, run r4](runs/top_placed_r4.png)

The design is **not signed off**. Both levels are placed at full size (runs
r1 and r2); clock trees, routing, GDS and the whole sign-off runs are open.

## Targets and results

Each figure names the run that made it (records in `runs/`).

| Item | Target | Measured | Run |
|---|---|---|---|
| Core clock, tile | 909 ps at SS, 5% OCV | placed: WNS -5.0 ps, TNS -89.4 ps (ideal clocks) | r1 |
| Core clock, top | 909 ps at SS, 5% OCV | placed: WNS -36.1 ps, TNS -1.2 ns (ideal clocks, `scan_en` buffered by hand) | r4 |
| Sustained workload | at least 7 stamps per clock | 7.965 stamps per clock | bench `workload` |
| Backpressure run | bit-exact, ready low 27-33% | bit-exact, 30.47% low | bench `backpressure` |
| Distance accuracy | within 1/64 pixel | worst 0.0029 pixel over 7.6 M samples | model tests |
| Tile size | about 26,000 cells | 36,065 after synthesis, 36,788 placed | r1 |
| Top size | about 16,000 cells of its own | 84,589 after synthesis (69,737 logic) | r0, r2 |
| SLVT share | at most 35% of cells | tile 0.9%, top 1.0% | r1, r2 |
| Tile starting utilization | 58% | 54.4% at the floorplan (buffers removed after sizing) | r1 |
| Outline | 2.4:1, long edge south | 511.2 x 213.0 um, channels as placed | r2 |
| Scan chains | at most 2,000 flops | tile 4 x 568, top 8 x 1,806 and 355 | r1, r2 |
| Static IR | 3% per rail | not run | |

## Open items

- The top's own logic is far above the planned 16,000 cells (`signoff/pending`,
  `rast:size`). Line setup and the walker were cut by about a quarter each and
  are still the bulk. `PIXELS_PER_STAMP` stays at 4; 2 was not built.
- Placed timing of the top is -36.1 ps (run r4), but only with `scan_en`
  buffered by hand ahead of the placement stage. Held constant by case
  analysis, the net is left unbuffered by the stage's repair, which then
  stalls on a -15.5 ns artifact at the profile macro's enable. The flow has to
  buffer it. Two walker pipeline changes placed worse and were reverted
  (runs r3 and r5). Mapped by the first ABC pass alone instead of the
  `speed` script, the same top places at -32.6 ps with 10,142 fewer cells and
  9 failing endpoints (run r7); the flow's ABC script is open.
- Clock trees, routing, GDS, the tile's final views and the whole `signoff`
  runs have not been run at either level. The tile's timing views are
  estimates from its placed database.
- The tile's starting utilization is 54.4%, under the 58% target.
- Five mutants survive the testbench (a tile index-sum bit, two bits of the
  setup row estimate, a coverage-FIFO read enable held high, a packer ready
  term); each needs a better test.

## Using the repository

The project needs the machine's installed tools: Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog, KLayout with its Python module,
Python 3.11 with pytest, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the `signoff` command, which is the project's sign-off. Only
SIGNOFF PASS counts as signed off.

The test command, which `.ci/run` calls, is:

    make ci

It runs the model tests, the project's own check tests, `signoff run` with
`lock,design,bench,coverage,mutants` on the top and `lock,design` on the tile,
the tile's flow through global placement with `signoff run --early` and the
floorplan check, and the top's synthesis with `signoff run --early`.

| Target | Result |
|---|---|
| `make tile-place` | Sample tile through detailed placement |
| `make top-place` | Top through detailed placement |
| `make ci` | The landing checks |

`build/` is a link to a folder outside the checkout, and every result is
rebuilt from committed files.

## Documents

- `doc/specification.rst`: the design, arithmetic, flow control and resets.
- `doc/interface.rst`: ports and budgets.
- `doc/verification.rst`: the testbench and its runs.
- `doc/design_review.rst`: review findings and what covers them.
- `doc/own_checks.rst`: the project's own checks.
- `doc/flow.rst`: the implementation flow.
