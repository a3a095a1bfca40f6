===========================================
Helenor-RAST Wide-Line Coverage Rasterizer
===========================================

1. Design
=========

Helenor-RAST is the antialiased wide-line coverage rasterizer of one raster
unit of a CAD workstation GPU. It accepts one line primitive per clock from
geometry setup, normalizes the line axis, walks the line in 2x2-pixel stamps
and evaluates eight stamps per clock in eight identical sample tiles. Each
output word carries the coverage of 32 pixels to the ROP. The core clock is
1.1 GHz (909 ps) in ASAP7.

The design is built at two levels. The hardened sample tile ``rast_tile`` is
placed eight times. The top ``rast`` holds the primitive FIFO, line setup, the
stamp walker, the sideband delay line, the output collector, the coverage FIFO,
the output queue, the AXI4-Lite slave and all eleven SRAM macros.

The data path is summarized in the following table.

========================  =====  ===============================================
Unit                      Level  Work
========================  =====  ===============================================
Primitive input           top    Input register on ``prim_``, FIFO write
Primitive FIFO            top    128 lines of 128 bits in two 128x64 macros
Line setup                top    Axis normalization, unit vector, start values
Setup queue               top    Line records split by the stage that frees them
Stamp walker              top    Column generator, packer, operand broadcast
Sample tile (x8)          tile   16 sample distances, 32 lookups, 16 products
Sideband delay line       top    Origins, mask, line ID and last flag
Collector                 top    Assembles the 471-bit coverage word
Coverage FIFO             top    128 words of 512 bits in eight 128x64 macros
Output queue              top    Four places, ``cov_`` read from them
AXI4-Lite slave           top    Register file, profile staging and commit
========================  =====  ===============================================

2. Geometry and Number Formats
==============================

2.1 Coordinates
---------------

Pixel (X, Y) covers the square [X, X+1) x [Y, Y+1) in pixel units. The
viewport is the 8192 x 8192 pixels with 0 <= X, Y <= 8191. Endpoints are
signed s15.8 values (24 bits, two's complement, 8 fraction bits). The
half-width is u4.8 (12 bits). Stamp (SX, SY) covers the pixels 2SX, 2SX+1
and 2SY, 2SY+1, so the viewport holds 4096 x 4096 stamps and a stamp origin
fits 12 bits in each axis.

A fixed-point value with F fraction bits is written below as an integer in
units of 2^-F. ``floor(v / 2^k)`` is an arithmetic right shift. All
arithmetic is exact on these integers except where a floor or a truncation is
stated.

2.2 Samples
-----------

Pixel p of a stamp (p = 0..3) lies at (p mod 2, p div 2) inside the stamp.
Each pixel holds four samples in a fixed rotated grid. Sample q of a pixel
lies at the following offsets from the pixel's corner, in sixteenths of a
pixel.

======  ===  ===
Sample  x    y
======  ===  ===
0        6    2
1       14    6
2        2   10
3       10   14
======  ===  ===

Sample s = 4p + q of a stamp therefore lies at
(ox, oy) = (16 (p mod 2) + x_q, 16 (p div 2) + y_q) sixteenths from the stamp
origin, with ox and oy in {2, 6, 10, 14, 18, 22, 26, 30}.

2.3 Distances
-------------

For a line with unit direction u = (ux, uy) from endpoint P0, a point Q has
the perpendicular distance d = (Q - P0) . (-uy, ux) and the axial coordinate
a = (Q - P0) . u. With the line length L, the endcap distance is
e = max(-a, a - L). A sample's weight depends on |d| and on e only, so it is
the same whichever endpoint is taken as P0.

3. Line Setup
=============

Setup turns a primitive into a line record for the walker and the operands for
the tiles. It accepts one primitive per clock. The steps below define the
results bit for bit.

3.1 Major axis and direction
----------------------------

With all coordinates as integers in units of 2^-8 pixel::

    dx = x1 - x0
    dy = y1 - y0
    swap = |dy| > |dx|

The major axis is y when ``swap`` is set, and x otherwise. In major and minor
coordinates (M, m) each endpoint is (x, y) when ``swap`` is clear and (y, x)
when it is set. If the major difference M1 - M0 is negative, the endpoints are
exchanged, so that the walk always runs towards increasing M. Then::

    DM = M1 - M0          (DM >= |Dm| >= 0)
    Dm = m1 - m0

A zero-length line (dx = dy = 0) keeps its endpoint order and ``swap`` clear.

3.2 Reciprocal square root
--------------------------

The unit ``rsqrt(V)`` takes an unsigned integer V of up to 50 bits, V > 0. It
returns y1 (u1.24, 25 bits) and t such that 1 / sqrt(V) is close to
y1 * 2^-24 * 2^-t.

1. Normalization. p is the position of the leading one of V (0..49),
   t = floor(p / 2), and ``Mn = floor(V * 2^26 / 4^t)``. Mn is u2.26
   (28 bits) and lies in [2^26, 2^28).
2. Seed. The index is ``i = Mn[25:20]`` when Mn < 2^27, and
   ``i = 64 + Mn[26:21]`` otherwise. Entry i covers the interval
   [lo, hi) of Mn / 2^26, where lo = 1 + i/64, hi = lo + 1/64 for i < 64 and
   lo = 2 + (i - 64)/32, hi = lo + 1/32 for i >= 64. With
   y0 = 1 / sqrt((lo + hi) / 2) in double precision, the entry holds
   ``A = round(1.5 * y0 * 2^24)`` (u1.24) and
   ``B = round(0.5 * y0^3 * 2^26)`` (u0.26, below 2^25 in every entry),
   rounded half away from zero.
   The table is generated from this rule and committed with its generator.
3. Newton step. ``y1 = A - floor(Mn * B / 2^28)``. This is one Newton step
   y1 = y0 (3 - M y0^2) / 2 written with the two table values.

The relative error of y1 against 1 / sqrt(Mn / 2^26) stays below 2^-15 over
the whole range (verified by the model tests).

3.3 Unit vector and length
--------------------------

For a line of non-zero length::

    L2          = DM^2 + Dm^2                        (units of 2^-16 pixel^2)
    (y1, t)     = rsqrt(L2)
    unit_major  = floor(DM * y1 * 4 / 2^t)           (s1.26)
    unit_minor  = sgn(Dm) * floor(|Dm| * y1 * 4 / 2^t)
    length      = floor(Mn * y1 / 2^(48 - t))        (u17.10)

where Mn is the normalized value of L2 from step 1 of 3.2. The same y1 scales
the unit vector, the length and the start values, so its relative error
scales every distance alike and never moves a sample relative to the line.
Note that |unit_minor| <= unit_major by construction.

For a zero-length line, unit_major = 2^26 (1.0), unit_minor = 0 and
length = 0.

The unit vector in screen axes is (ux, uy) = (unit_major, unit_minor) when
``swap`` is clear and (unit_minor, unit_major) when it is set.

3.4 Region of influence and walk range
--------------------------------------

The region of influence extends the line by R = half-width + 4 pixels on all
sides (31 eighth-pixel steps beyond the half-width plus one). In units of
2^-8 pixel::

    R   = half_width + 1024
    Rx  = R + floor(R / 2)
    col_lo = floor((M0 - Rx) / 512)
    col_hi = floor((M1 + Rx) / 512)
    col_first = max(col_lo, 0)
    col_last  = min(col_hi, 4095)
    empty     = col_first > col_last

Rx is at least sqrt(2) R, so the walk range covers every stamp column that
the region's rectangle reaches. Columns off the viewport are never walked.
When ``empty`` is set, the fields ``col_first`` to ``axial`` of the line
record are not used and their values are undefined.

Note that the walk range is clipped along the major axis only. A line that
runs just outside the viewport along the major axis walks its columns, finds
no row on screen and costs one clock for each column (4.3).

3.5 Band half-extent
--------------------

The band of rows walked in each column reaches ``band`` rows either side of
the column's centre row::

    band = ceil(R * T / 2^13) + 2

T is a 16-entry reciprocal table on unit_major in u1.4. For
unit_major >= 2^26, T = 16. Otherwise the index is ``j = unit_major[24:21]``
(unit_major lies in [0.5, 1.0)), and T[j] = ceil(16 / (0.5 + j/32)). T is an
upper bound of 1 / unit_major, and with the two extra rows the band contains
every stamp that holds a point within R of the line axis (3.7 gives the
centre row). The band is at most 17 rows.

3.6 Slope and centre-row estimate
---------------------------------

The centre row of the first column is first estimated from the slope. DMn is
DM shifted left until its leading one is bit 24, and Dmn is |Dm| shifted by
the same amount (both 0 for a zero-length line). The reciprocal of DMn comes
from a 128-entry table and one tangent step::

    i       = DMn[23:17]
    v       = floor((DMn mod 2^17 - 2^16) / 2^7)
    r       = A[i] - floor(v * B[i] / 2^8)                (u0.18 of 2^24 / DMn)

Entry i covers DMn / 2^24 in [1 + i/128, 1 + (i+1)/128). With
c = 1 + (i + 0.5)/128 it holds ``A = round(2^18 / c)`` and
``B = round(2^9 / c^2)``, rounded half away from zero. Then::

    slope   = floor(floor(Dmn / 2^9) * r / 2^15)          (u1.18, |Dm| / DM)
    X       = 512 * col_first
    along   = X - M0 when Dm >= 0, M0 - X otherwise
    offset  = floor(floor(along / 2^8) * slope / 2^10)    (units of 2^-8)
    row_est = floor((m0 + offset) / 512)

|X - M0| is at most 2^23 for every line, so row_est lies within two rows of
the record's row. The estimate only chooses the starting row, so it needs far
less precision than the record itself.

3.7 Start values
----------------

The perpendicular distance and the axial coordinate at the stamp origin
(X, 2 row_est) are, in units of 2^-26 pixel::

    perp  = floor(((2^9 * row_est - m0) * unit_major - (X - M0) * unit_minor) / 2^8)
    axial = floor(((X - M0) * unit_major + (2^9 * row_est - m0) * unit_minor) / 2^8)

The line record holds the unique row for which -2 unit_major < perp <= 0,
with its perp and axial. The estimate is only a starting row, and the model
reaches the result by three correction steps. Each step applies the first
case that holds::

    perp > 0:                 row -= 1, perp -= 2 unit_major, axial -= 2 unit_minor
    perp <= -2 unit_major:    row += 1, perp += 2 unit_major, axial += 2 unit_minor

Here 2 unit_major means 2 * unit_major in the same units (a shift). After the
third step, -2 unit_major < perp <= 0 holds for every line that the input
format allows (checked by the model tests on 60,000 extreme lines). The RTL
applies up to two steps either way from the estimate above, which the setup
unit bench checks on 100,000 extreme lines. The result is ``row_centre``, ``perp`` and
``axial`` of the line record. An implementation may start one row off the
estimate, as long as its steps reach the same row.

Note that perp is measured in major and minor axes. When ``swap`` is set the
screen perpendicular distance is -perp (3.3 maps the unit vector and 4.4 the
distances).

3.8 Profile read
----------------

Setup reads the line's profile from the profile store once, at its last
stages, and the 256-bit row travels with the line record. Weight i of a
profile is bits [8i+7:8i] of the row, a u0.8 value. The macro output is
captured into a hold register in the clock after every read, so a read's data
is never pending for more than one clock and a waiting commit cannot block a
held pipeline.

3.9 Operands for the tiles
--------------------------

The operands broadcast to every tile with the line's first stamp are::

    op_ux          = floor(ux / 2^12)        (s1.14)
    op_uy          = floor(uy / 2^12)        (s1.14)
    op_half_width  = half_width              (u4.8)
    op_length      = length                  (u17.10)
    op_profile     = the 256-bit profile row

4. Stamp Walker
===============

4.1 Columns
-----------

The walker visits the columns col_first to col_last in increasing order. For
each column c it keeps the centre row and the distances at the stamp origin
(2c, 2 row) in major and minor axes, starting with the line record's values.
Moving to the next column applies::

    perp  -= 2 unit_minor
    axial += 2 unit_major

and then one correction step of 3.7. One step is enough because
|unit_minor| <= unit_major, so the invariant -2 unit_major < perp <= 0 holds
in every column. Only adds and compares are used.

4.2 Band
--------

Column c holds the rows row_centre - band to row_centre + band, clipped to
0..4095. A column may hold no row. Its rows are taken in increasing order.
The distances at the origin of row r of column c are::

    perp(r)  = perp  + (r - row_centre) * 2 unit_major
    axial(r) = axial + (r - row_centre) * 2 unit_minor

4.3 Packing
-----------

While it is not stalled, the walker generates one column and issues at most
one beat per clock. A beat waits until every column that it takes has been
generated, so a run of columns of at most eight stamps, empty ones included,
costs one clock for each column, and a run of longer columns one clock for
each beat. A beat has eight slots. The packer fills the slots from slot 0 upwards with the next stamps of
the line in walk order, across column boundaries, with these limits:

1. A beat takes stamps from at most three consecutive columns. A column whose
   stamps all fit into the beat, or that holds no stamp, counts as one of the
   three once the packer reaches it.
2. A beat never mixes two lines.

In detail, with ``col`` the current column and ``next`` the index of its next
stamp::

    slots = [], used = 0
    while len(slots) < 8 and col <= col_last and used < 3:
        take = min(8 - len(slots), count(col) - next)
        append stamps next .. next+take-1 of col to slots
        next += take
        used += 1
        if next == count(col): col += 1, next = 0
        else: break
    last = col > col_last

A beat is issued as a coverage word when it holds at least one stamp or when
``last`` is set. A beat with no stamp and ``last`` clear is dropped. This
affects timing only, never a word. A line with ``empty`` set gives one word with no stamp and the last
flag. So does a line whose columns hold no stamp at all.

The stamp mask has bit k set when slot k holds a stamp, so it always has the
form 2^n - 1. Slot k goes to tile k.

4.4 Per-stamp values
--------------------

For a stamp at column c and row r, the walker sends tile k::

    st_perp   = floor(s * perp(r) / 2^16)      (s8.10, s = -1 if swap else 1)
    st_axial  = floor(axial(r) / 2^16)         (s18.10)

The negation is applied to the 2^-26 value before the floor. The stamp origin
in screen axes is (x, y) = (c, r) when ``swap`` is clear and (r, c) when it is
set. A slot with no stamp has st_valid low, origin 0 and coverage 0 in the
word. Its st_perp and st_axial are undefined.

4.5 Operands
------------

The operand register is loaded with the line's operands (3.9) in the beat
that carries the line's first stamp, and the tiles capture it together with
that stamp. Every field that a later tile stage needs travels with the stamp.

5. Sample Tile
==============

Each tile evaluates one stamp per clock while it is not stalled. It has seven
register stages, counting its input and output registers, so a stamp captured
from the pins at edge E appears on the outputs after edge E+6.

5.1 Sample distances
--------------------

For each offset value o in {2, 6, ..., 30} the tile forms o * op_ux and
o * op_uy by shift and add (units of 2^-18 pixel). For sample s with offsets
(ox, oy) from 2.2::

    dp(s) = floor((oy * op_ux - ox * op_uy) / 2^8)
    da(s) = floor((ox * op_ux + oy * op_uy) / 2^8)
    d(s)  = st_perp + dp(s)                       (units of 2^-10)
    a(s)  = st_axial + da(s)
    e(s)  = max(-a(s), a(s) - op_length)

5.2 Profile indices
-------------------

The half-width in units of 2^-10 is h = 4 * op_half_width. Each distance is
turned into an index in eighth-pixels beyond the half-width, truncated and
clamped to 0..31::

    index(v) = 0                      if v - h < 0
             = min(floor((v - h) / 128), 31)   otherwise

    ip(s) = index(|d(s)|)
    ie(s) = index(e(s))

5.3 Weights and coverage
------------------------

With W[i] the profile weight i::

    w(s)        = floor((W[ip(s)] * W[ie(s)] + 128) / 256)
    coverage(p) = min(floor((w(4p) + w(4p+1) + w(4p+2) + w(4p+3) + 2) / 4), 255)

The product is a radix-4 Booth multiplication of two u0.8 values, rounded
half up to u0.8. px_coverage bits [8p+7:8p] hold pixel p. Note that the
largest weight is 254, so a fully covered pixel reads 254 and the saturation
never acts. The tile therefore has no saturation logic. A profile should end with W[31] = 0, because samples beyond R
inside the walked band otherwise receive coverage that stamps outside the
band do not.

6. Coverage Word
================

The coverage word of one beat has the following fields, which appear on the
``cov_`` ports.

===============  ====  ==========================================================
Field            Bits  Content
===============  ====  ==========================================================
``cov_pixel``    256   Pixel p of stamp s at bits [8(4s+p)+7 : 8(4s+p)]
``cov_origin``   192   Stamp s at bits [24s+23 : 24s] as {y[11:0], x[11:0]}
``cov_mask``       8   Bit s set when slot s holds a stamp
``cov_line_id``   14   Line ID of the primitive
``cov_last``       1   Set on the last word of a line
===============  ====  ==========================================================

Words leave in the order of the primitives and, within a line, in walk order.
Every primitive accepted on ``prim_`` gives at least one word.

7. Flow Control
===============

7.1 Stall
---------

The coverage FIFO's occupancy is compared with the almost-full threshold, and
the result is registered in nine copies: one for each tile and one for the
walker and the sideband delay line. Each copy holds its loads in the clock
after it is set. In the tile the stall drives only the enables of the stage
clock gates. The clock-gate enables are forced open while the tile's reset is
asserted. Registers after the tiles are never stalled. They take a tile word
only if the tile's last stage advanced at the previous edge, so a held word is
written once.

7.2 Almost-full threshold
-------------------------

The threshold leaves room for every word that can still be written after the
compare fires, that one included. The compare on the occupancy after edge c
is registered by the stall copies at c+1. The tiles still advance at c+1 and
hold from c+2, so four more words can be written, at edges c+1 to c+4: the
word in the assembly register, the word in the return stage, and the tile
output words loaded at c and at c+1. The threshold is therefore
128 - 4 = 124, and the stall is set while the occupancy is 124 or more.

The tile registers its reset at the pin, one clock after the top's core
reset register, and takes no stamp in the first clock after its own reset
ends. No stamp can reach it then, because the first stamp after a reset
passes the primitive FIFO and the seventeen setup stages first.

7.3 Setup flow control
----------------------

The setup pipeline advances as a whole. It holds when its last stage has a
line and the setup queue is full, and for one clock when a profile commit
takes the profile store's port (8.3), which costs at most two clocks. The primitive FIFO feeds setup, and
``prim_ready`` is low while the FIFO and the input register cannot take
another line.

7.4 Coverage FIFO and output queue
----------------------------------

The coverage FIFO holds 128 words. The output queue has four places, as many
as the read loop needs, so that the FIFO is read every clock while it holds a
word and ``cov_ready`` is high. A read issued in clock k fills its place at
edge k+3, and the place is shown at the port from then on. The FIFO read is
issued from the queue's registered occupancy, never from ``cov_ready``.

The ``cov_`` outputs are read from the place at the queue's head through an
AND-OR select of four places. Eight copies of the one-hot read select drive
one slice of the word each, and ``cov_valid`` is set while a place is filled.
``cov_valid`` comes from a register of its own, loaded with the fill that
follows the edge; decoded from the pointers, it missed its 450 ps output
budget by 30.9 ps at SS in run r35. ``cov_ready`` therefore reaches only the
read pointer, the not-empty register and the select copies, about 36 flops. A head register loaded under ``cov_ready`` needed it at all
471 data selects or at the head's clock gate, and missed the 450 ps input
budget by 121 to 132 ps at SS in runs r31 and r33.

8. Profiles and Configuration
=============================

8.1 Register map
----------------

The AXI4-Lite slave decodes a 12-bit byte address. Registers are 32 bits wide
and word aligned.

=========  ===========  ======  ================================================
Address    Name         Access  Content
=========  ===========  ======  ================================================
0x000      ``ID``       RO      0x48524153
0x004      ``STATUS``   RO      Bit 0: a profile commit is in progress
0x020      ``STAGE0``   RW      Staging word 0, weights 0 to 3
...        ...          RW      ...
0x03C      ``STAGE7``   RW      Staging word 7, weights 28 to 31
0x040      ``COMMIT``   RW      Bits 5:0: profile index. A write commits
=========  ===========  ======  ================================================

Byte b of staging word k holds weight 4k + b of the profile. Writes to the
staging words honour ``axi_wstrb``. A write to ``COMMIT`` stores the eight
staging words into the profile named by bits 5:0 of the written data (byte 0
must be strobed, or the write does nothing and is answered OKAY), and reads
of ``COMMIT`` return bits 5:0 of the last ``COMMIT`` write with byte 0
strobed, from its write handshake on, also when ``aresetn`` dropped that
commit. The value is undefined before the first such write. Writes to ``ID`` and ``STATUS`` are answered OKAY and change nothing.
Reserved bits read 0. Any other address, an unaligned one included, gives
SLVERR, and a write to it changes nothing. ``STATUS`` bit 0 sets at the
commit's write handshake and clears at the edge where its B response becomes
valid. ``aresetn`` clears it.

8.2 Transactions
----------------

The slave takes AW and W in either order and answers on B once both have been
taken. It accepts no further AW or W until that B response has been
accepted. The next AW or W is accepted at the edge after the B handshake at
the earliest, and the next AR at the edge after the R handshake. Reads take AR
and answer on R in the next clock at the earliest, one read at a time. A write
takes effect at its write handshake, the edge at which the later of AW and W
is accepted. A read returns the contents before every write whose handshake is
at the read's AR handshake edge or later.

8.3 Profile commit
------------------

A commit's write handshake is the ``aclk`` edge at which the later of AW and W
is accepted. A line whose ``prim_`` handshake is at that edge or earlier uses
the old profile. A line whose handshake is at a later ``clk`` edge uses the
new profile, and the commit's B response follows the store write. The commit
passes from the AXI4-Lite domain to the core by a four-phase request and
acknowledge handshake. The core records the number of lines accepted so far,
waits until setup has read the profile for all of them, and then writes the
row in a clock in which setup does not read. The count is kept modulo 256,
which holds because at most 146 lines can lie between the ``prim_`` handshake
and the profile read (128 in the FIFO and 18 in the input register and setup
stages). While the request is high, the
staging words cannot change, because the slave accepts no write.

9. Resets
=========

``rst_n`` resets the core (``clk``) domain and ``aresetn`` the AXI4-Lite
(``aclk``) domain. Both are synchronous and active low. Only control state
(valids, pointers, counters and state machines) is reset.

===========  =============  ==================================================
Reset        Minimum        Effect
===========  =============  ==================================================
``rst_n``    8 clk cycles   Empties every pipeline, FIFO and queue. Lines and
                            words in flight are lost. Profiles are kept.
``aresetn``  4 aclk cycles  Ends any AXI4-Lite transaction without a response.
                            A write whose handshake has passed keeps its
                            effect. A commit whose row is not yet written is
                            dropped.
===========  =============  ==================================================

``prim_ready`` and ``cov_valid`` are gated by the raw ``rst_n`` pin, and the
AXI4-Lite ready and valid outputs by the raw ``aresetn`` pin, so no port
accepts or offers a transfer at the first edge of a reset. During a core reset
alone, the AXI4-Lite port stays available and a commit written then is
applied after the core leaves reset, its B response waiting for that. A reset
of the AXI4-Lite domain alone leaves the handshake consistent: a commit whose
B response has not been given is either applied whole or not at all, and never
twice. A core reset that clears the acknowledge before the AXI4-Lite side has
seen it makes the core write the same row again with the same data, which is
not visible at the ports. The staging words and the profile store are not
reset. ``prim_ready`` rises at the second edge that samples ``rst_n`` high,
so a primitive offered from the first clock after ``rst_n`` rises is accepted
at the third.

``rst_n`` is registered once for each unit: the primitive FIFO, line setup,
profile store, stall copies, walker, the tiles, sideband, collector, coverage
FIFO and output queue. The ten registers take the pin at the same edge, so
every unit leaves reset in the same clock.

10. Accuracy
============

For every line that the input format allows, and every sample of every stamp
that the walker issues, the perpendicular distance d(s) and the endcap
distance e(s) of 5.1 are within 1/64 pixel of exact arithmetic wherever the
exact value lies within 64 pixels of zero. The model tests check this with
endpoints at the format's extremes, 92,700 pixels apart, on lines that cross
the viewport.

11. Supply
==========

The core runs from one supply pair (``VDD``, ``VSS``) at 0.7 V nominal. It is
fed through a staggered bump array over the whole die: the ``VDD`` bumps
stand on a 50 um square grid, and the ``VSS`` bumps on the same grid shifted
by 25 um in both directions, so that the bumps of each rail are 50 um apart
and a bump of the other rail stands at the centre of each square. Each bump
is a 16 um pad over one pair of M9 straps of the top's mesh and joins the
strap of its own rail along the pad's length. The bump columns stand 25 um
apart, over every other M9 strap pair, and the rows are 25 um apart and
centred on the die: 55 ``VDD`` and 44 ``VSS`` bumps on the die of section 12. The feed points that sign-off reads are generated from
the top's power grid by ``flow/bumps.tcl`` (``make top-bumps``).

The static drop allowed per rail is 3% of the supply, shared out between the
levels because their drops add, as given in the following table.

=========  ==============  ======================================
Level      Share of drop   Fed at
=========  ==============  ======================================
top        2.0%            the bumps
tile       1.0%            its M6 supply pins, from the top's M7
=========  ==============  ======================================

12. Outline
===========

The die is a rectangle of 539.460 x 224.910 um (2.399:1, long edge south). It
follows from two figures. Each tile is 56.592 x 137.160 um, the outline at
which its synthesized cells, with every flop counted as a scan flop
(4,259.9 um2), fill 58% of its core. The eight tiles stand in one row with
6 um channels, 494.736 um wide. The top's own cells with scan flops take
12,214.3 um2 (synthesis of run r36). The die grows from the tile
row's width at 2.4:1 until those cells fill 28% of the area left to the
top's logic, which is the south strip, the 10 um gap under the tiles and the
column west of the tile row, less the eleven SRAM macros with 2 um halos
(6,539.7 um2). That gives a 73.430 um strip, a 40.404 um west column and
43,648.9 um2 of free area. The 28% leaves room for the clock tree, hold
buffers and timing repair. ``flow/outline.py`` derives the outline from each
synthesis, so it follows the top's cell area: the synthesis of runs r14 to
r31 gave 540.540 x 225.450 um from 12,332.4 um2, that of run r33
541.836 x 225.990 um from 12,514.3 um2, and that of runs r34 and r35
539.244 x 224.910 um from 12,196.1 um2.
