Pedestrian detector specification
=================================

The detector takes two 1280x720 YCbCr 4:2:2 camera feeds, each on its own pixel clock, passes
each feed to a video output with the newest detection boxes drawn on it, and reports the people
it finds to the vehicle controller over an SPI register port. Detection follows the aggregate
channel features method of Design of Object Detection Systems on a SoC-FPGA Platform, sections 5.6
to 5.10: ten channels (LUV, normalized gradient magnitude and six orientations) summed over 4x4
pixel cells, a pyramid of ten scales built from three computed octaves and seven resampled
scales, 128x64-pixel windows scored by 2048 depth-2 boosted trees with soft-cascade exit, and
greedy overlap suppression.

This document defines the design as built. Every arithmetic step is given in fixed point so that
the reference model (``model/``) and the RTL agree bit for bit. The port list, register map and
mailbox layout are in ``doc/interface.rst``. Unit documents are included at the end.

Clock domains
-------------

==========  ===============  ============================================================
Domain      Frequency        Logic
==========  ===============  ============================================================
core        90 MHz           color, channels, resamplers, pyramid writer, band reader,
                             window cache, engines, tree tables, candidates, host port,
                             mailbox, clock monitors, frame control
sdram       125 MHz          SDRAM pair controller, forwarded memory clocks
cam0, cam1  74.25 MHz        capture, overlay, video output (constrained at 75 MHz)
==========  ===============  ============================================================

Each domain has one active-high synchronous reset ``rst`` from a synchronizer that asserts
asynchronously and releases synchronously, with PLL lock included. A port whose logic is in reset
never accepts a transfer. Streams between units use valid/ready: a transfer takes place on a
rising edge where both are high, valid never depends combinationally on ready, and data holds
while valid is high and ready is low.

Geometry and scales
-------------------

The image is ``W`` x ``H`` pixels, both multiples of 16 (1280x720 in the product, 320x256 in the
short testbench case). Scale ``k`` (0 to 9) has the factor ``s = 2^(-k/4)``. Octaves are k = 0, 4
and 8, with image sizes ``W >> (k/4)`` by ``H >> (k/4)``. Every other scale has image size
``round(W * s)`` by ``round(H * s)``, rounding halves up. Cells are 4x4 pixels, so a scale has
``cells_w = img_w >> 2`` by ``cells_h = img_h >> 2`` cells. A window is 16 cells wide and 32 cells
tall and steps by one cell with no padding, so scale k has ``(cells_h - 31) * (cells_w - 15)``
windows (none where either term is not positive).

``tools/gen_tables.py`` computes every per-scale constant used below and writes it for the RTL
(``rtl/geometry/*/geometry.vh``) and the model (``model/include/pdet/tables.h``). For 1280x720:

===  ==========  =========  ========  ======  ======  ========
k    Image       Cells      Windows   Bands   Source  Gain M/O
===  ==========  =========  ========  ======  ======  ========
0    1280x720    320x180    45,445    10      0       256
1    1076x605    269x151    30,480    8       0       261
2    905x509     226x127    20,256    6       0       266
3    761x428     190x107    13,300    5       4       251
4    640x360     160x90     8,555     4       4       256
5    538x303     134x75     5,236     3       4       261
6    453x255     113x63     3,136     2       4       266
7    381x214     95x53      1,760     2       8       251
8    320x180     80x45      910       1       8       256
9    269x151     67x37      312       1       8       261
===  ==========  =========  ========  ======  ======  ========

A frame has 129,390 windows. A band is up to 16 window rows of one scale: band ``b`` holds window
rows ``16b`` to ``min(16b + 15, cells_h - 32)`` and reads cell rows ``16b`` to
``min(16b + 46, cells_h - 1)``.

Pixel format
------------

The sensor bus carries one pixel per clock while DE is high: ``D[15:8]`` is Y and ``D[7:0]`` is C,
which is Cb on even columns and Cr on odd columns (column 0 is the first pixel of a line). Both
pixels of a pair (columns 2i and 2i+1) use the pair's Cb and Cr. Values are BT.709 limited range.

Channel computation
-------------------

All shifts are arithmetic (floor). ``clamp8`` limits to 0..255. Neighbourhood operations replicate
the edge pixel or cell, so coordinates outside the image are clamped to it. The triangle weights
are ``w = [1 2 1]`` in each direction (16 in total for 3x3).

Color conversion
~~~~~~~~~~~~~~~~

With ``y = Y - 16``, ``b = Cb - 128`` and ``r = Cr - 128``::

    R = clamp8((4769*y + 7343*r + 2048) >> 12)
    G = clamp8((4769*y - 873*b - 2183*r + 2048) >> 12)
    B = clamp8((4769*y + 8652*b + 2048) >> 12)

RGB is taken as linear and converted to CIE XYZ with 16 fractional bits (1.0 = 65536)::

    X = (28329*R + 22472*G + 11733*B + 128) >> 8
    Y = (14607*R + 46493*G +  4693*B + 128) >> 8
    Z = ( 1328*R +  8524*G + 61791*B + 128) >> 8

The coefficients are ``round(m * 2^24 / 255)`` of the matrix in ``tools/gen_tables.py``.

L comes from a 1024-entry cube-root table: ``L = LTAB[min(Y >> 6, 1023)]``, where
``LTAB[i] = min(255, round(2.55 * l(i/1024)))`` and ``l(y) = 116 y^(1/3) - 16`` for
``y > (6/29)^3``, else ``(29/3)^3 y``. L is 0..255 for lightness 0..100.

U and V use one reciprocal of ``D = X + 15*Y + 3*Z`` (21 bits). For ``D > 0``, ``p`` is the bit
index of the leading one of D, ``f = ((D << 10) >> p) & 1023`` are the ten bits below it, and
``RTAB[f] = round(2^26 / (1024 + f))`` (17 bits)::

    u14 = (X * RTAB[f]) >> p                 (4X/D with 14 fractional bits)
    v14 = (9 * Y * RTAB[f]) >> (p + 2)       (9Y/D with 14 fractional bits)

For ``D = 0`` both are 0 (L is then 0 as well). With ``du = u14 - 3241`` and ``dv = v14 - 7673``
(``un`` and ``vn`` of D65 with 14 fractional bits)::

    U = clamp8((L*308*du +  87672604) >> 20)
    V = clamp8((L*308*dv + 133227406) >> 20)

The gain 308 is ``round(1300/270 * 64)`` and the offsets are ``round(88*255/270 * 2^20) + 2^19``
and ``round(134*255/270 * 2^20) + 2^19``, so U and V are ``(u + 88) * 255/270`` and
``(v + 134) * 255/270`` rounded.

Octave images
~~~~~~~~~~~~~

Octave 0 is the LUV image. Octave 1 (``W/2`` x ``H/2``) averages each 2x2 block of octave 0 per
channel as ``(a + b + c + d + 2) >> 2``, and octave 2 does the same to octave 1. Each octave then
runs the steps below on its own image.

Smoothing and gradient
~~~~~~~~~~~~~~~~~~~~~~

Each of L, U and V is smoothed with the 3x3 triangle and kept with two extra bits:
``S = (sum(w_i * w_j * P) + 2) >> 2`` (0..1020). The gradient of each smoothed channel is
``gx = S(x+1, y) - S(x-1, y)`` and ``gy = S(x, y+1) - S(x, y-1)`` with clamped coordinates (11-bit
signed). The channel with the largest ``gx^2 + gy^2`` is selected, L before U before V on a tie.

Magnitude and orientation
~~~~~~~~~~~~~~~~~~~~~~~~~

The selected ``(gx, gy)`` goes through an 11-step CORDIC in vectoring mode. Angles are in units of
1/256 of 30 degrees (1536 to a half turn), and ``A[i] = round(atan(2^-i) * 1536/pi)`` is
``384 227 120 61 31 15 8 4 2 1 0``::

    if gy < 0 or (gy == 0 and gx < 0): gx, gy = -gx, -gy
    x = 4*gy; y = -4*gx; z = 0
    for i in 0..10:
        if y < 0: x, y, z = x - (y >> i), y + (x >> i), z - A[i]
        else:     x, y, z = x + (y >> i), y - (x >> i), z + A[i]
    theta = (z + 768) mod 1536        (0..1535, the result of mod is never negative)
    M = x >> 2                        (0..2375, 12 bits)

Both updates in one step use the values from before the step.

The magnitude is normalized by its own 3x3 triangle average. With
``Msm = (sum(w_i * w_j * M) + 8) >> 4`` and ``Dn = Msm + 16``, ``p`` the leading-one index of Dn,
``f = ((Dn << 8) >> p) & 255`` and ``NTAB[f] = round(2^24 / (256 + f))``::

    Mn = min(255, (M * NTAB[f]) >> (p + 10))

Mn is ``64 * M / (Msm + 16)`` saturated, so 64 stands for a magnitude equal to its neighbourhood.
The constant 16 plays the part of the 0.005 of Design of Object Detection Systems on a SoC-FPGA
Platform, section 5.6.3, in these units.

The orientation splits Mn between the two nearest of six bins centred on 0, 30, ..., 150 degrees,
in proportion to the angular distance (section 5.6.4 of the same reference)::

    b0 = theta >> 8;  b1 = (b0 + 1) mod 6;  w1 = theta & 255;  w0 = 256 - w1
    O[b0] += Mn * w0;  O[b1] += Mn * w1

An edge at 15 degrees with Mn = 100 adds 12800 to each of bins 0 and 1.

Cell sums and quantization
~~~~~~~~~~~~~~~~~~~~~~~~~~

A cell sums its 16 pixels: the smoothed S of L, U and V (14 bits), Mn (12 bits) and each
orientation (20 bits). Octave cells are quantized to one byte a channel::

    L, U, V:  (sum + 32) >> 6
    M:        min(255, (sum + 4) >> 3)
    O0..O5:   min(255, (sum + 1024) >> 11)

The cell's ten bytes are, in order, L, U, V, M, O0, O1, O2, O3, O4, O5 (byte 0 first).

Intermediate scales
~~~~~~~~~~~~~~~~~~~

Scale k is resampled from the byte cells of its source octave (table above) by bilinear
interpolation. With source size ``Ws`` x ``Hs`` cells and destination ``Wd`` x ``Hd``, the steps
are ``step_x = round(Ws * 65536 / Wd)`` and ``step_y = round(Hs * 65536 / Hd)``. For destination
column j::

    sx = (((2j + 1) * step_x) >> 1) - 32768, limited to 0 .. (Ws - 1) * 65536
    x0 = sx >> 16;  fx = (sx >> 8) & 255;  x1 = min(x0 + 1, Ws - 1)

and likewise y0, fy and y1 for destination row i. Per channel::

    h0 = C(x0, y0) * (256 - fx) + C(x1, y0) * fx
    h1 = C(x0, y1) * (256 - fx) + C(x1, y1) * fx
    v  = h0 * (256 - fy) + h1 * fy
    out = min(255, (v * G + 2^23) >> 24)

The gain G is ``round(256 * (s_k / s_o)^(-lambda))`` with lambda 0 for L, U and V and 0.11 for M
and the orientations, which gives the values in the scale table (256 for LUV).

Cell smoothing
~~~~~~~~~~~~~~

Windows are scored on smoothed cells. The band reader smooths every channel of every scale with
the 3x3 triangle: ``Q = (sum(w_i * w_j * C) + 8) >> 4``, clamped at the edges of the scale. It reads
one cell row above and below each band where they exist, so the result does not depend on the
band split.

Pyramid memory map
------------------

The two SDRAMs form one 64-bit memory with a 24-bit word address: bits [8:0] are the column,
[10:9] the bank and [23:11] the row. A frame buffer holds one camera frame's pyramid. Cell row r of
scale k in buffer ``buf`` (camera * 2 + parity) starts at word address::

    {1'b0, buf[1:0], k[3:0], r[7:2], r[1:0], 9'd0}

so each cell row sits at the start of its own SDRAM row and consecutive cell rows fall in
consecutive banks. Cell c occupies bytes ``10c`` to ``10c + 9`` of its row, byte ``n`` in word
``n >> 3`` at bits ``8*(n & 7) + 7 .. 8*(n & 7)``. The last word of a row is padded with zeros. The
longest cell row (320 cells) is 400 words. A buffer spans 928 SDRAM rows (3.7 MB), so the four
buffers take 14.8 MB of the 128 MB.

Tree table and scoring
----------------------

A tree record is 144 bits:

===========  =========  ==================================================
Bits         Field      Meaning
===========  =========  ==================================================
12:0         f0         root feature
20:13        t0         root threshold
33:21        f1         left child feature
41:34        t1         left child threshold
54:42        f2         right child feature
62:55        t2         right child threshold
78:63        leaf0      16-bit signed
94:79        leaf1      16-bit signed
110:95       leaf2      16-bit signed
126:111      leaf3      16-bit signed
143:127      cascade    17-bit signed, -65536 disables the test
===========  =========  ==================================================

A feature index is ``channel * 512 + row * 16 + col`` with row 0..31 and col 0..15 in window cells.
Its value is the smoothed cell byte at (window row + row, window column + col) of the channel. An
index with channel 10 or more reads as 0.

For tree t of window (k, row, col)::

    b0 = value(f0) >= t0
    b1 = b0 ? (value(f2) >= t2) : (value(f1) >= t1)
    score += leaf[2*b0 + b1]
    exit when cascade != -65536 and score < cascade

The score is a 28-bit signed accumulator starting at 0 and cannot overflow. Trees are applied in
index order 0 to 2047. A window that exits at tree t has evaluated t + 1 trees. A window that
passes all 2048 trees is a candidate when its score is at or above the detection threshold
register. A candidate carries its score clamped to 24-bit signed.

Candidates and boxes
--------------------

Candidates are ordered by one total order: higher clamped score first, then smaller scale k, then
smaller window row, then smaller window column. The candidate unit of each camera keeps the first 2048
candidates of a frame in this order. When more arrive, it keeps exactly the 2048 best and sets the
list's overflow flag, so the result does not depend on the order in which engines finish.

A candidate's box is the window footprint in image pixels, with ``q = box_q[k] =
round(4096 * 2^(k/4))``::

    x = (4 * col * q + 2048) >> 12        w = (64 * q + 2048) >> 12
    y = (4 * row * q + 2048) >> 12        h = (128 * q + 2048) >> 12

and w and h are cut so that ``x + w <= W`` and ``y + h <= H``.

Suppression is greedy in the total order. A candidate is dropped when it overlaps a box already
kept with ``3 * I > area_a + area_b``, where I is the intersection area, which is intersection over
union above one half (the overlap-for-all rule of Design of Object Detection Systems on a SoC-FPGA
Platform, section 5.10.3). Otherwise it is kept. The list holds at most 64 boxes; when the 64th box
has been kept and candidates remain unexamined, the list's box-limit flag is set.

Overlay
-------

The overlay draws every box of its list as an outline two pixels thick inside the box: a pixel
(x, y) with ``bx <= x < bx + bw`` and ``by <= y < by + bh`` is drawn when ``x < bx + 2``,
``x >= bx + bw - 2``, ``y < by + 2`` or ``y >= by + bh - 2``. A drawn pixel takes Y from the box
color register and C from its Cb or Cr field by the column's parity. Sync and DE timing are never
changed.

.. include:: spec/units.rst
