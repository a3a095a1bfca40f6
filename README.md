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

![Routed top after fill, run r39](runs/top_final_r39.png)

The design is **not signed off**. The sample tile is: `signoff run` gives
**SIGNOFF PASS rast_tile** with 26 checks passed, setup +8.45 ps at SS and
hold +6.88 ps at FF (run r40, the tile of r29 rebuilt on a new machine).
The top, on a die of 545.5 x 227.3 um with the eight tiles as hardened
blocks, its AXI4-Lite and scan ports on the west edge, routes without a
router marker and passes LVS, DRC (on the windows that it samples),
routing, static IR, grid, macros, clocks, equivalence, gate-level
simulation and the function checks: **SIGNOFF OPEN rast**, 26 checks
passed (run r39). After
the routed repair, which swaps threshold flavours, clock-gate buffers among
them, and keeps every wire, it misses setup by 117.4 ps at SS on 215
endpoints, the far tiles' chain outputs in the functional mode by 146.5 ps,
hold by 7.5 ps at FF on 9 endpoints, the slew limit on 25 pins and the size
estimate. Every timing figure of the top is an estimate, because the SRAM
macros have typical views only, which sign-off derates by 10%. The misses
and their causes are listed in `signoff/pending` and in the run records,
and `runs/index.rst` holds the history of both levels. The RTL freeze and
the RTL changes made under it are described below.

## Targets and results

Each figure names the run that made it (records in `runs/`) and the commit
whose flow and RTL built it. Bench, coverage and mutant figures are from the
sign-off run of the routed tile and CI; the model figure is from
`tests/model`.

| Item | Target | Measured | Run | Commit |
|---|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 26 checks passed, rebuilt on a new machine at r29's inputs with r29's figures (r40); again from r29's database with the top's RTL of r34 and of r36 | r40, r29 | bfee328, f80eb72 |
| Core clock, tile | 909 ps at SS, 5% OCV | sign-off +8.45 ps (r29); +2.8 ps (r21) | r29, r21 | f80eb72, 0f26d08 |
| Hold, tile | met at FF | sign-off +6.88 ps, hold repaired at global routing and no routed repair (r29); -0.55 ps on 4 shift links in r27 | r29, r27 | f80eb72, 1784cec |
| Routing and DRC, tile | clean | 0 router markers after 15 passes; routing, DRC (its sampled windows) and LVS checks passed (r29) | r29 | f80eb72 |
| Clocks, tile | port skew 45.5 ps, clock slew 60 ps at TT | every clocks item passed at sign-off (r29, and r25 with registers moved off branch nets); own report: insertion 216.1 to 298.9 ps at SS, 82.8 ps apart (r29); r21: port skew 50.7 ps on 2 of 416 port registers | r29, r25, r21 | f80eb72, 847a073, 0f26d08 |
| Power, tile | for IR | 14.03 mW in the workload at TT | r29 | f80eb72 |
| Core clock, top | 909 ps at SS, 5% OCV | estimate: sign-off -117.4 ps, 215 of 36,755 endpoints, TNS -7.78 ns, worst into the broadcast's `st_axial`; the far tiles' `scan_out` ports in the functional mode -146.5 ps on 12 outputs, since their chains cross the strip to the west edge (r39); r38: -111.5 ps on 27 on r36's routing | r39, r38 | 3688c16, d1b1492 |
| Hold, top | met at FF | estimate: sign-off -7.5 ps, 9 endpoints at FF (r39); r38: -11.1 ps on 36; hold repaired after the second routings to +6.2 ps on the global routes | r39, r38 | 3688c16, d1b1492 |
| Global routing, top | no overflow | 0 overflow in the full routing, the clock nets' routing alone and the signal nets' around them | r39, r36 | 3688c16, 25ef1b2 |
| Routing, top | clean | 0 markers after 10 passes at 12 threads; routing, DRC (its sampled windows) and LVS checks pass | r39 | 3688c16 |
| Static IR, top | 2% per rail | 1.72% VDD at a primitive FIFO SRAM, 1.84% VSS at a coverage FIFO SRAM (r39); r36: 1.88%, 1.78% | r39, r36 | 3688c16, 5b43b80 |
| Flat timing, both levels | setup at SS, hold at FF | estimate: setup -181.5 ps on 338 endpoints, worst `scan_in[29]` into `u_tile_7` in the functional mode (-92.3 ps out of the tiles), hold -7.5 ps on 13 (r39); r38: -111.5 ps on 102, -11.1 ps on 37 | r39, r38 | 3688c16, d1b1492 |
| Clock skew, top | port registers within 45 ps of the mean | estimate: every clocks item passes at sign-off, port skew 36.6 ps and clock-pin slew 45.8 ps at TT (r39); r38: 66.6 ps on `u_walker.op[257]`, 65.1 ps clock-pin slew on 4 pins | r39, r38 | 3688c16, d1b1492 |
| Sustained workload | at least 7 stamps per clock | 7.965 stamps per clock | bench `workload` | 9a08a04 |
| Walker rate | a new line with no bubble, one primitive a clock | 600 one-word lines in 600 clocks with `prim_ready` high, 300 two-word lines in 600, columns outside and along the viewport edges at one clock a column | bench `one_beat`, `clipped` | 10964f6 |
| Backpressure run | bit-exact, ready low 27-33% | bit-exact, 30.47% low | bench `backpressure` | 9a08a04 |
| Distance accuracy | within 1/64 pixel | worst 0.0029 pixel over 7.6 M samples | model tests | 9a08a04 |
| Tile size | about 26,000 cells | 36,065 after synthesis | r0 | 3fca53e |
| Top size | about 16,000 cells of its own | 87,921 after synthesis (71,635 logic, 16,234 flops); 81,253 in the synthesized netlist, buffers and ties aside, as sign-off counts (r39); r36: 78,124 | r39, r36 | 3688c16, 25ef1b2 |
| SLVT share | at most 35% of cells | top 7.8% after the routed repair's swaps (r39), tile 4.2% routed | r39, r40 | 3688c16, bfee328 |
| Edges | south: wide interfaces, clock and reset; west: AXI4-Lite and scan | all 796 signal pins on the edge of their row of `flow/rast.pins`, in order: 605 south, 191 west (floorplan check on the placed database, in CI) | r39 | 3688c16, a14f42c |
| Clock crossing | setup uncertainty 55 ps (AXI) | paths between `aclk` and `clk` timed with 75 ps setup and 28 ps hold uncertainty, 20 ps of it port-edge skew: setup +145.6 ps (`aclk` to `clk`) and +383.9 ps at SS, hold +10.1 ps and +38.5 ps at FF (own sta session on the final database) | r39 | 3688c16 |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | `make top` writes `build/rast/views/` (LEF, `rast_ss.lib`, `rast_ff.lib`, stand-alone SDCs of both modes) beside the GDS, netlist and SPEF | r39 | 6d6de77 |
| Tile starting utilization | 58% | 57.97% at the floorplan | r8 | ac87ab3 |
| Outline | 2.4:1, long edge south | 545.508 x 227.340 um from the synthesis of r39 (539.460 x 224.910 um in r36) | r39 | 3688c16 |
| Scan chains | at most 2,000 flops | tile 4 x 567 or 568, top 8 x 1,984 or 1,985 and 355; all 41 shift through the routed netlists (r39: 34,386 flops) | r39, r40 | 3688c16, bfee328 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30 (mutant 26 argued equivalent), 20 of 20, at the walker's new queue depths (CI); the tile's draw 96.7% and 85% (r40) | bench | 10964f6, bfee328 |
| Coverage | 90% lines and branches | 99.63% lines, 99.22% branches at the top's sign-off | r39 | 3688c16 |
| Static IR | 3% per rail (tile 1%) | tile 0.15% (VSS), 1.03 mV | r8 | ac87ab3 |

## Closed

- Placed timing at SS within 5% of the period at both levels (tile -5.3 ps
  in r8, top -2.1 ps in r14 through `make top-place`).
- Tile starting utilization at 58% (57.97%).
- The sustained workload and backpressure results, coverage above 90%, and
  the mutant bars, all in CI.
- The tile's flow to GDS, its views from the routed database and its
  `signoff` runs (r8, r18, r19, r21), whose open misses are listed in
  `signoff/pending`.
- The tile's routing, DRC and LVS: the routed repair's reroute, allowed 40
  passes, reached no marker after 17 (r21).
- The top's global routing without overflow at the widened outline (r16,
  r22, r24), its GDS and its `signoff` runs in both modes (r22, r24); its
  LVS passes (r22, r24), and its detailed routing reached no marker in r22.
- The top's scan and AXI port paths, which set r22's worst setup misses:
  the ports now stand by their logic (r24).
- The own checks at both levels, all run by `make own-checks`: scan shift
  through all 41 chains of the routed top (32,949 flops) and the tile's four,
  the four-state simulation, the SLVT share, the tile's utilization and the
  tile row (r21, r22).
- Gate-level simulation of the tile from every start, with the RTL checks
  armed by the first reset (`signoff run --only gatesim`, commit 420a3b6).
- The tile's setup and hold in both modes at every corner, with the routed
  repair and a full reroute (sign-off of r19). Its DRC found no miss in the
  windows that it ran, and its electrical check passes.
- The routed repair stage, which repairs on extracted parasitics and routes
  the block again (r17 to r19), now inside an incremental global routing,
  without which its setup repair crashed (r26).
- The tile's clocks check: with registers moved off the tree's branch nets
  every clock item passes, port skew 26.1 ps and clock-pin slew 28.2 ps
  (r25, r26; `rast_tile:clocks` removed).
- The tile built by make from a clean checkout to GDS, views and sign-off
  (r25, r26), and again on a new machine from an empty `build/` (r27).
- The tile's slew: repaired with 10% in hand at global routing, no pin is
  over the limit (r27; `rast_tile:electrical` removed).
- The tile's sign-off: SIGNOFF PASS, 26 checks, setup +8.45 ps and hold
  +6.88 ps, with hold repaired at global routing (r29; `rast_tile:slack`
  removed). Its first sign-off run found that the routed repair, when
  timing is met, wrote its database after extraction, which drops the
  router's patches (10,231 M2 minimum-area markers); it now writes from the
  routed database's file, with threshold-voltage swaps for pins near the
  slew limit (one flop in r29).
- The top's routing, DRC and LVS: with the signal nets routed again around
  the clock nets' own routes, the detailed router reached no marker after
  9 passes, and sign-off's routing, DRC and LVS checks pass (r31;
  `rast:routing` removed).
- The top's clocks check: with its wide clock leaves split by register
  location, every clocks item passes (r33; `rast:clocks` removed).
- The top's static IR drop: with M5 straps of their own over the 128x64
  SRAMs, 1.91% on `VDD` and 1.79% on `VSS` against 2% (r33; `rast:ir`
  removed).
- The top's `cov_valid` output budget: from a not-empty register of its own
  it meets the 450 ps budget at every corner (r36; r35: -30.9 ps).
- The output queue's read selects' port skew (r35: 56.6 ps on 6 registers):
  gone with the leaf split that takes inverter dummy loads (r36).
- The top's routed repair as a make stage: threshold-voltage swaps that keep
  every wire, with a check that no net lost its wire (r36: 1,032 swaps,
  setup -155.1 to -132.8 ps in the flow's report).
- The walker's rate on short lines and short or empty columns: one-word
  lines at one a clock with `prim_ready` high, and columns at one a clock,
  checked by the bench's rate groups (commit 10964f6, r39).
- The top's pins on the required edges: AXI4-Lite and scan on the west,
  the coverage port, clock and reset and the primitive input on the south,
  held by the floorplan check on the top's placed database in CI (r39).
- The top's clocks check: every item passes, port skew and clock-pin slew
  included (r39; `rast:clocks` removed).
- The top's hand-off views by `make top` (LEF, Liberty at SS and FF,
  stand-alone SDCs), with the GDS, netlist and SPEF (r39).

## Open items

- r39 laid the top out once with the walker's deeper queues, the AXI4-Lite
  and scan ports on the west edge and the crossing uncertainty
  (`runs/r39_top_west_pins.rst`). Its sign-off leaves size, slack and
  electrical open (rows `rast:size`, `rast:slack`, `rast:electrical`; own
  check: `flat_timing`); the clocks check passes and its row was removed.
- The far tiles' chain ports miss their functional-mode budgets now that
  they stand on the west edge: `u_tile_7` to `scan_out[29]` by 146.5 ps at
  sign-off (12 outputs), and `scan_in[29]` into `u_tile_7` by 181.5 ps in
  flat timing. The chains cross about 500 um of strip, 700 ps through 14
  buffers, and the ports carry 10% and 30% of the period in that mode,
  where they are not sampled; shift at 100 MHz meets. A functional-mode
  bound that suits unsampled ports is a constraint change and needs a new
  layout.
- Setup: -117.4 ps at SS on 215 endpoints, the worst into the broadcast's
  `st_axial`, whose launch clock arrives about 100 ps after its capture
  clock; `cov_ready` into the output queue's read selects misses by up to
  94.6 ps in the flow's report, with the capture clock 53.5 ps before the
  mean arrival that the port budget counts from. The AXI4-Lite write
  address into the staging words at the east end, -78.1 ps at global
  routing, meets after the routed repair (+3.7 ps).
- Hold: -7.5 ps at FF on 9 endpoints, the line setup's `s6_mantissa` into
  its delay line (r39; r38: -11.1 ps on 36).
- Electrical: 25 pins over the slew limit at SS, worst 332.6 ps, 24 of
  them loads of one 86-load net in the walker's column queue. The scan
  enable repair after the gate copies (commit 60ee30f) cleared r38's
  misses at the output queue's scan enables.
- Routed repair: the top's make stage (`flow/rast_eco.tcl`) swaps
  threshold flavours for setup and slew and keeps every wire: on r36,
  -155.1 to -132.8 ps, 462 to 31 endpoints, 47 to 24 slew pins in the
  flow's report, in about 10 minutes. It adds no hold buffer. Its first
  form dropped the wires of 4,408 swapped cells' nets (the resizer's
  session), which its wire check now stops. A repair with new cells and a
  reroute of their nets was as slow as a full detailed routing and was
  removed from the script after r36 (it stands at commit 5b43b80).
- IR passes since r33 (`rast:ir` removed): 1.72% on `VDD` at primitive FIFO
  bank 1 and 1.84% on `VSS` at coverage FIFO bank 2 in r39 (r36: 1.88% and
  1.78%), with M5 straps of their own over the 128x64 SRAMs. The feed
  points follow the die, which grows with the synthesis; `make bumps`
  compares them with the grid, and they were generated again for r39.
- `make signoff` has not been run from a clean checkout end to end as one
  command. On new machines (r27 and r28, r39 and r40) every level was
  rebuilt from an empty `build/` by make targets: for r39, `make tile`,
  `make top-place`, then `top-cts`, `top-grt`, `top-route` and `top` with
  `TOP_TREE_VIEWS=cts`. The sign-off runs and own checks ran by hand after
  it.
- Top clock and signal routes: against the full global routing, the
  gated clock branches take detours round the crowded strip, so that
  leaves arrive up to 200 ps late (r28, section 3). Since r30 the clock
  nets are routed again alone (`flow/route_clocks.tcl`), and since r31 the
  signal nets again around them (`flow/route_signals.tcl`), which cost
  23 ps of setup on the global routes (-197.3 ps against -174.2 ps) and
  cleared the router's 88 markers. The global router keeps one list of
  nets to route a session, so the two routings run in sessions of their
  own, and the hold repair after them routes its buffers' nets without
  the other nets' usage.
- The global router's layer settings (clock layers and capacity
  adjustments) stand in four scripts: `flow/route_globally.tcl`,
  `flow/route_clocks.tcl`, `flow/route_signals.tcl` and
  `flow/repair_hold.tcl`. Moving them into one would change the inputs of
  the signed-off tile's global-route and repair stages and rebuild the
  tile, so they were left as they are.
- The top's clock tree mixes threshold flavours: 15 buffers at the root of
  `clk` are SLVT, the other 1,951 LVT, from the tree stage's repairs; a
  subtree behind each keeps its balance at one corner only (r30,
  section 2). Not changed.
- The scan reorder leaves the buffers that fed only a scan input in place,
  without a load (26 in the tile), since removing them crashed the timer
  (r26); they serve no function and are to be removed in a stage of their
  own.
- The routed repair's full reroute does not converge in the time at hand
  at either level (tile r27: 20,533 markers after six passes at 25 ps,
  9,852 after four at 18 ps; an incremental trial failed at 614,888
  markers). The signed-off tile of r29 needed no routed repair, since hold
  is repaired at global routing. The top repairs hold after its second
  global routings (r31: 1,355 buffers, FF hold on the global routes from
  -6.2 ps to -0.3 ps; r33: 3 buffers, from -38.3 ps to +6.7 ps), and
  detailed routing takes 15 to 17 ps of that back; the top's hold has no
  repair after detailed routing yet.
- The routed repair's setup repair crashed OpenROAD at its first resize
  until it was run inside an incremental global routing (r26, commit
  8afe484). The top's swap repair chooses its swaps inside one as well and
  applies them in a session without it (r36).
- The clock tree's hold margin in the tile is now 20 ps, which left 12
  endpoints and -7.0 ps after routing (r27) instead of -17.7 ps (r26), at
  the cost of 2,386 hold buffers at the tree (707 in r26).
- The top's own logic is far above the planned 16,000 cells (`signoff/pending`,
  `rast:size`). Mapped by the first ABC pass alone, the top places with 10,142
  fewer cells and better timing (run r7); the synthesis script, shared with
  the tile, still uses the `speed` script. `PIXELS_PER_STAMP` stays at 4.
  The top's hold repair at the tree adds about 14,400 buffers (r36:
  14,412). On r35's tree, of the buffers that drive a register pin, the
  largest groups fed the line setup's delay-line stages, whose stages sit
  behind different stage gates.
- One mutant survives the bench. Mutant 26, the coverage FIFO's read enable
  held high, is argued to be equivalent in `doc/verification.rst`, without
  a formal proof. Mutant 13 (a column queue entry's pushed perpendicular
  distance with one bit held at 0), which the top bench passed after commit
  27660d7, is caught by the `column_queue` run (`doc/verification.rst`,
  section 7.2).

## RTL freeze

RTL freeze was declared on the RTL of commit 6a9a0b7, when the routed runs
of both levels (tile r21, top r22) called for no RTL change: their misses
lay in the clock trees, the top's floorplan and pin placement, and repair.
Since then an RTL change needs a reason from a report, a review or a
failing test, written in its commit. The tile's RTL has not changed since.
The top's size miss (`rast:size`) may call for one, in line setup; the
synthesis script is to be tried first, and an RTL change for it is to cite
the size check's figure. The top's setup misses of r31 called for RTL
changes in the walker's issue
and broadcast paths and for `cov_ready`; they landed in commit df8a092,
with the reasons from r31's and r32's reports, after the top's synthesis
was changed to map the walker, the line setup and the output queue each on
its own, so that each change could be judged (r32, r33). The top's misses
of r33 called for more, which landed in commit e72dfe0 with their reasons:
the core reset registered once per unit, the output queue read at the port
so that `cov_ready` reaches only its read pointer and select copies, and the
head line's swap flag registered (run r34). The misses of r35 called for
two more, which landed in commit 25ef1b2 with their reasons: `cov_valid`
from a register of its own (it missed its output budget by 30.9 ps), and
the broadcast's slot selects held in four kept copies (one register drove
103 select gates through 240 ps of buffers on the worst path) (run r36).
The walker's setup queue and column queue were deepened in commit 10964f6
(line entries 4 to 6, operand entries 2 to 6, column credits 4 to 5),
because the bench's rate groups failed: one-word lines took three clocks
each and runs of short columns four clocks for three (run r39).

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
the tile's flow through global placement and the top's through detailed
placement. Each placed database gets `signoff run --early` and the floorplan
check, which must also fail on its bad inputs in `tests/cases/check_floorplan/`.
With the top's placement it takes 36 to 41 minutes on this machine, against
the aim of 20 (local runs at commits 78ff18a and 08040a1).

| Target | Result |
|---|---|
| `make tile` | Sample tile to GDS and its routed views |
| `make top` | Top to GDS and its hand-off views |
| `make top-views` | The top's hand-off views in `build/rast/views/`, also built by `make top`: `rast.lef`, `rast_ss.lib`, `rast_ff.lib` and the stand-alone `rast.func.sdc` and `rast.shift.sdc`. The GDS, netlist and SPEF are `final.gds`, `final.v` and `final.spef` in `build/rast/` |
| `make signoff` | Both levels to GDS, `signoff` at each level and the own checks |
| `make own-checks` | Every own check: four-state, SLVT share, tile utilization and row, the top's floorplan check, bump feed points, flat timing, scan shift and clock-tree report |
| `make ci` | The landing checks |

Every stage has its own target (`tile-cts`, `top-grt` and so on, listed in
`doc/flow.rst`). `TOP_TREE_VIEWS=cts` starts the top's clock tree from the
views of the tile's clock-tree database, while the tile is still routed.

`build/` is a link to a folder outside the checkout, and every result is
rebuilt from committed files.

## Documents

- `doc/specification.rst`: the design, arithmetic, flow control and resets.
- `doc/interface.rst`: ports and budgets.
- `doc/verification.rst`: the testbench and its runs.
- `doc/design_review.rst`: review findings and what covers them.
- `doc/own_checks.rst`: the project's own checks.
- `doc/flow.rst`: the implementation flow.
