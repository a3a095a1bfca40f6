=============================
Helenor-RAST Design Review
=============================

1. Scope
========

The architecture was reviewed before design work by reviewers who had no part
in it and had only the requirements and the plan. Each finding below was shown
with a failing case. The table gives the fix and the testbench run (``+test=``
name of the top-level testbench) or flow run that covers it. A second set of
cases, found later by reading the plan, is in section 3.

2. Findings on the Plan
=======================

The findings of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Horizontal line (100, 1) to (400, 1), half-width 0.5: rows below 0 are
       off screen, so columns hold fewer stamps than the packer assumed, and
       masks differ from the second word. Off-screen columns cost clocks.
     - High
     - A beat takes stamps from at most three consecutive columns and the
       model packs by the same rule (specification 4.3). Setup clips the walk
       range to the viewport (3.4).
     - ``clipped`` run, bit-exact against the model. Model tests of the same
       lines.
   * - 2
     - Output stage of three places against a four-clock read loop gives 0.75
       words per clock, about six stamps per clock.
     - High
     - Output queue of four places read directly at the port, reads issued
       from its registered occupancy, ``cov_ready`` only on the read pointer,
       the not-empty register that drives ``cov_valid`` and the copies of the
       read select (7.4).
     - ``workload`` run (``FIGURE stamps_per_clock``). RTL assertions that the
       coverage FIFO is read every clock while it holds a word and
       ``cov_ready`` stays high, and that the not-empty register equals the
       pointers' difference.
   * - 3
     - During an n-clock stall the collector writes the held tile word n
       times, and the FIFO overflows in the backpressure run.
     - High
     - Registers after the tiles take a word only if the tile's last stage
       advanced at the previous edge. The threshold counts that word (7.1).
     - ``backpressure`` and ``fifo_full`` runs. RTL assertions that the FIFO
       never overflows and that no word is written twice.
   * - 4
     - Stall and scan enable registered at the tile pin: the tiles hold one
       clock after the walker and sideband, and a word is joined to the
       wrong origins.
     - High
     - ``clk``, ``stall`` and ``scan_en`` go from the tile pin straight to
       their loads. The stall's budget ends at the clock-gate enable.
     - ``backpressure`` run bit-exact. RTL assertion that all stall copies
       agree. Scan shift simulation. Timing report of the stall path.
   * - 5
     - Three one-beat lines with profiles 1, 2 and 3: a two-entry operand
       buffer is overwritten while line 1 is still at the lookup stage.
     - High
     - Every operand field that a later tile stage needs travels with the
       stamp (4.5).
     - ``one_beat`` run.
   * - 6
     - A line accepted before a commit reads the old profile with
       ``cov_ready`` high and the new one under backpressure.
     - Medium
     - The commit records the number of accepted lines and is written once
       setup has read the profile for all of them (8.3).
     - ``profile_race`` run, with and without backpressure.
   * - 7
     - Registered ready and valid outputs keep handshaking for up to two
       clocks after a reset asserts.
     - Medium
     - Ready and valid outputs are gated by their domain's raw reset pin.
       Budgets for ``rst_n`` and ``aresetn`` leave room for the gate.
     - ``core_reset``, ``axi_reset`` and ``both_resets`` runs.
   * - 8
     - With the FIFO full and the stall set, a reset cannot reach the tile
       valids behind closed clock gates.
     - Medium
     - Clock-gate enables are forced open during reset, and the stall copies
       are reset.
     - ``core_reset`` run (reset during a long stall).
   * - 9
     - The profile macro (46.8 um tall) does not fit a 40 um south strip, and
       turned by 90 degrees its pins face an edge.
     - High
     - Strip at least 52 um tall, macros upright with pins facing the logic.
     - Floorplan check in CI on the top's detailed placement, which holds
       the macros, and on the tile's global placement.
   * - 10
     - Over a macro east of centre only M6 carries horizontal wiring, 625
       tracks against at least 660 nets to tiles 5 to 7.
     - High
     - Profile store and primitive FIFO at the east end under tile 7, pins
       facing west.
     - Global route of the top with no overflow, congestion map with the run
       record.
   * - 11
     - At 0.08 um2 a cell, 26,000 cells with 2,000 scan flops cannot fit the
       planned tile at 58% utilization.
     - Medium
     - 0.115 um2 a cell as the basis, outline derived from the first
       synthesis.
     - First synthesis of both levels, floorplan derived from it.
   * - 12
     - Tile hold repaired to +2 ps reads 4 to 6 ps worse in a flat run of the
       hierarchy.
     - Medium
     - Hold repaired to 14 ps inside the tile.
     - Flat timing script at FF over the top and all eight tiles.
   * - 13
     - Accuracy stated for lines up to 8,192 pixels, but the format allows
       about 92,700.
     - Medium
     - Accuracy stated for every issued sample of every line the format
       allows (10).
     - Model accuracy test with endpoints at the format's extremes.

3. Later Cases
==============

These cases were found by reading the plan and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - The ROP holds ``cov_ready`` low through a core reset. The output
       queue's state sits behind clock gates that only ``cov_ready`` opens,
       so the reset never clears it and a stale word is offered after reset.
     - High
     - The output queue's pointers, not-empty register and read selects run
       on the free clock and are cleared by the core reset. Only its places sit behind clock gates,
       which open on the FIFO's read data valid (7.4).
     - ``core_reset`` run, with ``cov_ready`` low from before the reset until
       after it.
   * - 15
     - An AXI4-Lite reset while a commit waits for setup, followed by partial
       staging writes, lets the core complete the old commit with four new
       and four old words.
     - High
     - The request falls with ``aresetn`` and the core drops a commit that is
       not yet written. A commit is applied whole or not at all (9).
     - ``axi_reset`` run.
