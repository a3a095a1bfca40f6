==============================
Helenor-RAST Verification Plan
==============================

1. Testbench
============

The top-level testbench ``rast_tb`` (``tb/rast_tb.sv``) holds one instance of
``rast`` as ``dut`` and drives it only through its ports. It is written from
the specification and takes every expected result from the reference model.
Stimulus and expected coverage words are generated offline by
``tb/gen_vectors.py`` and read with ``$readmemh`` from ``tests/cases/bench``.
The bench writes no file, uses no DPI and overrides no parameter.

``clk`` takes its period from ``+period_ns``, and ``+workload_gap`` (default
0) sets the largest random gap in clocks between the workload's primitives.
``+rate_gap`` (default 0) does the same for the rate groups of section 6.1.
``aclk`` toggles on every rising edge of ``clk``, so it runs at twice the
period and its rising edges coincide with every other rising ``clk`` edge.
Both resets are driven synchronously, ``rst_n`` for at least 8 ``clk`` cycles
and ``aresetn`` for at least 4 ``aclk`` cycles. Inputs change on the falling
edge of ``clk`` and outputs are sampled on the rising edge. ``scan_en`` and
``scan_in`` are held at 0.

A monitor follows every handshake at the ports. Each accepted primitive joins
a queue together with the profile versions that it may use, and every
coverage word is compared, bit for bit, with the next expected word of the
line at the head of that queue. A run passes when its last line is
``BENCH PASS``. Every failure prints ``BENCH FAIL`` with the run, the ``clk``
cycle and, for a word, the expected and the seen fields. A watchdog ends a run
after 25,000 ``clk`` cycles, and a run also fails when no word leaves for 6,000
cycles while lines are outstanding and ``cov_ready`` is high.

2. Vectors
==========

The generator writes five files for each run. Every file starts with a
comment line that names the generator, and the files are committed with it.

====================  ====  ===================================================
File                  Bits  Entry
====================  ====  ===================================================
``RUN.lines.hex``     176   Primitive record, first word variant, first profile
                            version, number of versions, group, present flag
``RUN.variants.hex``   32   First word and word count of one line at one
                            profile version
``RUN.words.hex``     471   Coverage word as ``{cov_pixel, cov_origin,
                            cov_mask, cov_line_id, cov_last}``
``RUN.commits.hex``   288   Profile row, profile index, version, group,
                            present flag
``RUN.rates.hex``     162   Label (16 ASCII characters), clocks from the first
                            word to the last, group, ``prim_ready`` check flag,
                            present flag. Empty in runs without rate groups
====================  ====  ===================================================

A profile version is the content of one profile after a given commit of the
run. Lines are sent in groups, and the bench issues the commits of a group at
the point that its run defines. Where a line can meet a commit, the generator
writes its words for each profile version that it may see.

``python3 tb/gen_vectors.py`` rewrites every run, and ``python3
tb/gen_vectors.py RUN`` rewrites one. The output is the same on every call.

3. Profile Selection
====================

The bench assigns each accepted line the profile versions it may use, by the
rule of section 8.3 of the specification. A commit's handshake is the
``aclk`` edge at which the later of AW and W is taken. A line accepted at that
edge or earlier uses the old row, and a line accepted at a later ``clk`` edge
uses the new row.

A commit whose B response has not been given when ``aresetn`` is asserted may
have been applied whole or not at all. The lines of that profile accepted
after its handshake may then use either row. Once the words of such a line
show which row it used, every later line of that profile must use that row or
a newer one. A row that no commit wrote, a mixture of the old and the new
staging words, and a return to an older row all fail.

After a core reset, the words of the lines accepted before it must form a
prefix of their expected words, and every later word must belong to a line
accepted after the reset.

4. Port-Level Checks
====================

The monitor applies the following checks in every run, from the first edge
of the power-on reset.

=========================================  ====================================
Check                                      Rule
=========================================  ====================================
Core reset                                 ``prim_ready`` and ``cov_valid`` are
                                           low at every edge with ``rst_n``
                                           low, the first one included
AXI4-Lite reset                            ``axi_awready``, ``axi_wready``,
                                           ``axi_arready``, ``axi_bvalid`` and
                                           ``axi_rvalid`` are low at every edge
                                           with ``aresetn`` low
Known outputs                              No control output is unknown after
                                           reset
Coverage word                              Every word is bit-exact and in
                                           order, none lost, none repeated
Coverage hold                              ``cov_valid`` stays high with a
                                           stable payload until ``cov_ready``
B and R hold                               ``axi_bvalid`` and ``axi_rvalid``
                                           stay high with a stable payload
                                           until their handshake
Write ordering                             B only after AW and W were both
                                           taken. No second AW or W before the
                                           B response is accepted
Read ordering                              One read at a time. R no earlier
                                           than the edge after AR
Register read                              Value as before every write that
                                           completes at the AR edge or later.
                                           Either value while a write to the
                                           same register waits for its B
Responses                                  OKAY for mapped registers, SLVERR
                                           for other addresses, which a write
                                           does not change
Commit in core reset                       The B response of a commit written
                                           during a core reset waits for the
                                           end of that reset. ``STATUS`` bit 0
                                           reads 1 from two ``aclk`` cycles
                                           after its handshake to that end
``STATUS`` idle                            Reads 0 when no commit is
                                           outstanding
=========================================  ====================================

Assertions in the RTL add internal checks to every run of every bench. The
output queue's not-empty register, which drives ``cov_valid``, must equal
the test that its pointers differ. A scratch copy of the RTL that loaded the
register from the fill before the edge, a clock late, failed that assertion
in the top unit bench's ``stream`` case.

5. Runs
=======

The bench has twelve runs, each named by its ``+test`` plusarg. The following
table gives the stimulus of each and what it checks beyond the port-level
checks.

===================  ==========================================================
Run                  Stimulus and checks
===================  ==========================================================
``workload``         CAD lines inside the viewport, log-uniform lengths of 4 to
                     512 pixels, half-widths 0.5 to 8, every angle, six
                     falloff profiles, back to back with ``cov_ready`` high.
                     Fails on any clock without a word between the first
                     word and the last (section 7.1). Prints
                     ``FIGURE stamps_per_clock``
``backpressure``     Mixed lines with ``cov_ready`` low on a random 30% of
                     cycles. Prints ``FIGURE ready_low_pct``
``clipped``          Lines along and across each viewport edge and corner,
                     endpoints far off screen and at the format's extremes,
                     lines entirely off screen, zero length, half-width 0 and
                     maximum, (100, 1) to (400, 1) at half-width 0.5 and the
                     same line at y = -3, a line whose length square uses
                     reciprocal square root seed entry 107, then eight lines
                     at arithmetic edges (section 7.1). Then six rate groups
                     of lines along an edge whose columns hold 2, 3 or 5
                     stamps, along x and along y, which must run at one
                     column a clock (section 6.1)
``one_beat``         One-word lines back to back, with stamps near a corner or
                     off screen, six profiles and varied half-widths, with
                     ``cov_ready`` high and then low half of the time. Then
                     rate groups with ``cov_ready`` high (section 6.1): 600
                     empty lines at one word a clock with ``prim_ready`` high
                     throughout, 300 dots of two words at one word a clock,
                     and twelve groups of lines just outside an edge, along
                     x and along y, whose columns hold no stamp, at one
                     column a clock
``profile_race``     Eight commits to one profile while lines of that profile
                     are sent, with ``cov_ready`` high, random and held low.
                     At least one line must meet a commit's handshake edge
``axi``              Every register, all strobe patterns, ten unmapped
                     addresses, writes to read-only registers, AW before W and
                     W before AW, delayed BREADY and RREADY, reads at the edge
                     of a write to the same register (at least one must occur),
                     reads while a B waits, a second write offered while a B
                     waits, and a commit checked by the lines after it
``core_reset``       ``rst_n`` for 8 cycles in mid-traffic with a line offered
                     at its first edge and in the first cycle after it, a reset
                     with ``cov_ready`` low from before until after it, and a
                     reset during a stall of 500 cycles with the coverage FIFO
                     full. AXI4-Lite reads during each reset
``axi_reset``        ``aresetn`` for 4 cycles during register traffic with
                     lines running, an access in the first cycle after it, then
                     a commit waiting behind queued lines cut off by
                     ``aresetn``, partial staging writes and a commit to
                     another profile. The lines after show which rows were used
``both_resets``      Both resets together from three random states of lines,
                     backpressure and register traffic, then at each of 28
                     ``clk`` cycles from a commit's handshake, past its B
                     response
``fifo_full``        320 lines with ``cov_ready`` low until ``prim_ready`` is
                     low, which must follow at least 128 accepted lines, then
                     stalls of 100 to 400 cycles on medium lines
``commit_in_reset``  A commit written during a core reset of 200 cycles with
                     lines offered through it, a commit waiting behind queued
                     lines when a core reset comes, and commits taken up to 4
                     cycles before the end of a core reset or written up to 3
                     cycles after it
``column_queue``     Lines of one ramp profile, back to back with
                     ``cov_ready`` high, whose columns take every entry of the
                     walker's column queue (section 7.2)
===================  ==========================================================

6. Figures
==========

The workload run prints ``FIGURE stamps_per_clock``, the number of set mask
bits divided by the ``clk`` cycles from the first to the last coverage word,
and the times of those words as ``FIGURE workload_start_ns`` and
``FIGURE workload_end_ns``. The backpressure run prints
``FIGURE ready_low_pct``, the share of ``clk`` cycles with ``cov_ready`` low
from the start of its traffic to its last word. Every run prints
``FIGURE cycles`` with the ``clk`` cycles it ran. Each rate group prints
``FIGURE LABEL_clocks`` and the empty lines also ``FIGURE
empty_lines_ready_low`` (section 6.1).

6.1 Walker Rate
---------------

The walker generates one column a clock and issues one beat a clock, a new
line starts with no bubble, and setup accepts one primitive a clock. A line
without a column (``empty`` set) takes one clock. A beat leaves once the last
column that it reaches has been generated, and a column split between two
beats is reached by both. From these rules the generator derives, for each
rate group, the clocks from the group's first word to its last, and writes
them into ``RUN.rates.hex``. The bench sends each group alone to an idle
design with ``cov_ready`` high and fails when the measured clocks differ. For
the empty lines it also fails when ``prim_ready`` is low at any edge at which
a line of the group is offered. The words are checked as in every other run.

Every group is checked against the model before it is written: the empty
lines give one word with no stamp, the dots walk one column of 9 stamps
(words of 8 and 1 stamps), the lines outside an edge walk exactly C columns
with no row on screen, and the lines along an edge walk 103 columns that
each hold the stated number of stamps. The lines outside and along an edge
alternate between the near edge and the far one (x or y above 8191). The
following table gives the groups.

=================  =====  ============================================  ======
Label              Lines  Shape                                         Clocks
=================  =====  ============================================  ======
``empty_lines``      600  Off the viewport along the major axis, up to     600
                          20,000 pixels, half-widths 0 to 8
``dot_lines``        300  Zero length at x = -5.9 to -4.1 or 8196.1 to     600
                          8197.9, half-width 0
``outside_xC``        10  y = -40 to -11 or 8203 to 8232, C columns,    9C + 1
                          half-width 0, for C = 8, 9, 12, 24, 48, 96
``outside_yC``        10  The same with x and y exchanged               9C + 1
``edge_x2``           10  y = -8 to -6 or 8198 to 8200, length 192       1,028
``edge_x3``           10  y = -6 to -4 or 8196 to 8198                   1,029
``edge_x5``           10  y = -2 to 0 or 8192 to 8194                    1,030
``edge_yS``           10  The same with x and y exchanged, S = 2, 3, 5    as x
=================  =====  ============================================  ======

The test ``tests/own_checks/test_bench_checks.py`` also shows that the check
fails on ``one_beat`` with ``+rate_gap=2``, where the walker waits for lines,
and that ``one_beat`` and ``clipped`` pass with the lines back to back. Gaps
do not slow the ``outside`` and ``edge`` groups, whose lines take 8 clocks
or more each.

7. Mutants
==========

7.1 Former Survivors
--------------------

Five mutants of the sign-off's draw survived the bench before the checks of
this section were added. Their numbers below are those of the mutants report
with the default seed. The following table gives the condition that makes
each one visible at the ports and what now covers it.

=====  ==============================  ==============================  ==============
No.    Mutant                          Visible when                    Covered by
=====  ==============================  ==============================  ==============
6      ``rast_tile_add3``, tile 2,     The sum falls by 4 units of     ``clipped``,
       sample 15, negative-side sum,   2^-18 pixel. A sample's         arithmetic
       bit 2 of the carry-save sum     distance beyond the half-width  lines 1 and 2
       stuck at 0                      must lie within 2^-16 pixel
                                       below an eighth-pixel step,
                                       with weights that differ on
                                       either side
12     ``rast_setup_squares``,         The length square moves by      ``clipped``,
       ``a[12]`` inverted in the       2^18 units. It must cross bit   arithmetic
       product ``a[5] & a[12]``        22, the lowest bit kept, so     lines 3 to 5
                                       that the unit vector changes,
                                       on a line long enough for that
                                       to move a sample across an
                                       index step
23     ``rast_setup_reciprocal``,      The slope grows by up to 2^-9   ``clipped``,
       result bit 8 stuck at 1         of itself where the bit is      arithmetic
                                       clear. The row estimate must    lines 4 to 8
                                       then be more than two rows
                                       off, which needs a line that
                                       enters the viewport from
                                       thousands of pixels away
26     ``rast_cov_fifo``,              Never (section 7.3)             Equivalent
       ``read_enable_q`` stuck at 1
       at the read enable of macro 6
93     ``rast_walker_packer``,         The packer waits for a third    ``workload``,
       ``count_01 >= 8`` stuck at 0    column that the beat does not   bubble check
       in the ready term               reach. Words are right but a
                                       line can start a clock late
                                       (45 clocks over the run)
=====  ==============================  ==============================  ==============

The eight arithmetic lines of ``clipped`` were found by a search with the
model and are kept in the generator as fixed coordinates. The search is not
part of the repository. Each line was run alone against the mutants that it
covers and fails them. Lines 4 and 5 fail both mutants 12 and 23. With these
checks, mutant 26 was the only survivor of the draw until mutant 13 (section
7.2) entered it.

The bubble check of ``workload`` follows from sections 4.3 and 7.4 of the
specification. The walker issues one beat per clock, the coverage FIFO is read
in every clock in which it holds a word and ``cov_ready`` is high, and every
line of the run has a stamp in every column, so no clock between the first
word and the last is without a word. The test
``tests/own_checks/test_bench_checks.py`` builds the bench and shows that the
check fails when ``+workload_gap=400`` starves the walker, and passes with the
lines back to back.

7.2 Column Queue Distances
--------------------------

Mutant 13 holds bit 10 of ``push_perp`` at 0 where a column is pushed into
the first entry of the walker's column queue. The pushed value is the
perpendicular distance of the column's first row in units of 2^-26 pixel,
and a stamp's distance keeps only bits 16 and up of its sum with the row
steps. A lower bit therefore shows only where it carries into those bits and
a sample of that stamp then lies on a profile index step. No line of the
other runs does both for bit 10 in the first entry, and the walker's unit
bench is not part of the sign-off's mutant check.

The ``column_queue`` run covers every bit of the pushed distance in each of
the queue's five entries (``COLUMN_DEPTH``), so that the same fault in
another bit or entry is also caught. It commits weight 255 - 8i at index i
to profile 19, so that every index step changes a sample weight by 8 and a
pixel's coverage by 2. For a bit b below 16, the distance of the stamp k
rows after the first moves by one 2^-10 pixel unit under the following rule,
where L is the low 16 bits of its unmodified distance sum:

=========  ==============================  ==========================
Bit b      Condition on the pushed value   Condition on L
=========  ==============================  ==========================
Held at 0  Bit b set                       L < 2^b
Held at 1  Bit b clear                     L >= 2^16 - 2^b
=========  ==============================  ==========================

For each entry and each of bits 1 to 33, held at 0 and held at 1, at least
two lines of the run have a column in that entry whose words change. Bit 0
can never show, because every step that the walker adds to a pushed distance
is a multiple of twice ``unit_major`` and so never carries out of bit 0. A
mutant of bit 0 is therefore equivalent. No formal check of this argument
was run.

The run's 122 lines were found by a search with the model and are kept in
the generator as fixed coordinates. The search is not part of the
repository. The queue entry that a column takes depends on the rows of the
columns ahead of it, so the lines are of four kinds. Edge lines lie within 8
pixels of an edge of the viewport, which clips their columns to a few rows.
Nine-row lines are edge lines with 9 rows in every column, and they come
last. A new line always starts a new beat, so once one nine-row line has
run, each following one pushes the same entries, with six of every eight
columns in entry 2. The following table gives each kind, its rows per
column and the pushes into each entry over the run.

========  =====  ===================  =====  =======  =======  =======  =======  =======
Kind      Lines  Half-width (pixels)  Rows   Entry 0  Entry 1  Entry 2  Entry 3  Entry 4
========  =====  ===================  =====  =======  =======  =======  =======  =======
Wide         26  12.1 to 15.9         23-35        4       14       12       61      955
Medium       36  1.5 to 4.4           11-17        8       24       39      685       41
Edge         52  0.25 to 4.0          3-9        264      796      111       48       39
Nine-row      8  0.34 to 4.86         9            1        9      132       44        0
Total       122                                  277      843      294      838    1,035
========  =====  ===================  =====  =======  =======  =======  =======  =======

Bits 31 to 33 held at 1 are covered by columns whose pushed distance is
positive, which only a clipped column has. Edge lines that follow a wide or
medium line push such columns into entries 3 and 4.

The following table gives the runs on copies of the RTL outside the
repository, each simulated with the top bench.

============================================  ================================
RTL                                           Result
============================================  ================================
Unmodified                                    All twelve runs pass,
                                              ``column_queue`` in 6,658
                                              ``clk`` cycles
Mutant 13 written in                          ``column_queue`` fails at cycle
                                              4,117 (word 9 of line 69), the
                                              other eleven runs pass
One bit of the pushed distance forced in      ``column_queue`` alone fails
one entry at run time, for every entry, bit   all 330 cases of bits 1 to 33
and value (340 cases)                         and passes the 10 cases of bit 0
============================================  ================================

The cover was also recomputed, with the entries from a simulation and the
words from the model, with a wide, a medium or an edge line put ahead of the
run. This changes the queue state of the lines that follow, and the cover
stayed complete with at least two lines for each case. The sign-off's mutant
check has not been run with the queue at five entries.

7.3 Equivalent Mutant
---------------------

Mutant 26 holds the read enable of one coverage FIFO macro high. No input
can make it visible. The macro's output changes only at an edge with the
enable high. The output queue loads that output only at an edge where
``read_valid`` is high, and ``read_valid`` is the enable of the edge before,
delayed by one register. At that edge before, the design reads as well, so
both read the same address, because the read address register does not depend
on the enable, from the same words, because the write side does not depend on
it either. Every word that the queue loads is therefore the same, and the
extra reads of the mutant are never loaded. The sign-off's own proof does not
finish on the full top, so the mutant stays in its report as a survivor. No
formal check of this argument was run.

8. Coverage
===========

All runs together reach every line and branch of the RTL except entries 1 to
5 of the band reciprocal table in line setup. The table is indexed by bits
24 to 21 of ``unit_major``. The major component of a unit vector is at least
1/sqrt(2), and its rounding error is far below one table step, so no line
selects an entry below 6.
