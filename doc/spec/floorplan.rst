Floorplan
---------

The floorplan gives every unit a rectangle of the die between its pins and the units it streams
to, so that the data crosses the die once, from the sensors on the left to the SDRAM pair on the
right, and comes back into the engines from the band reader on the right. The block RAMs and
multipliers of each unit are fixed on sites inside its rectangle, so that the placer draws each
unit's logic towards its own blocks and pins. On the present netlist this does not yet improve
the placement (see Runs below), so the flow does not use it by default. ``constraints/floorplan.txt`` lists the
rectangles by unit, and ``flow/floorplan.py`` applies them as a nextpnr ``--pre-place`` script.

You enable it in any place-and-route target of the flow with
``FLOW_PNR_EXTRA="--pre-place flow/floorplan.py"``. ``make floorplan-place`` runs the placement
alone on ``SEED`` with and without the floorplan and prints the placer's estimate of each clock,
and ``make floorplan-route`` routes one seed with it. ``FLOORPLAN`` names another regions file.

Device grid
~~~~~~~~~~~

The figures come from the nextpnr chip database of the LFE5U-85F, read through the script's own
bel list. Tile coordinates grow to the right (x) and downwards (y).

==========================  ============================================================
Item                        Value
==========================  ============================================================
Tile grid                   127 x 96, logic tiles at x 2 to 124 and y 2 to 93
Logic tiles                 10,455 (123 columns by 85 rows), each 8 LUTs and 8 flip-flops
DP16KD rows                 y 22, 46, 70 and 82, 52 blocks each
MULT18X18D rows             y 10, 34 and 58, 52 multipliers each
DP16KD columns              4 6 8 10 13 15 17 19 22 24 26 28 31 33 35 37 40 42 44 46 49 51 53
                            55 58 60 62 64 69 71 73 75 78 80 82 84 87 89 91 93 96 98 100 102
                            105 107 109 111 114 116 118 120
MULT18X18D columns          4 5 8 9 13 14 17 18 22 23 26 27 31 32 35 36 40 41 44 45 49 50 53
                            54 58 59 62 63 69 70 73 74 78 79 82 83 87 88 91 92 96 97 100 101
                            105 106 109 110 114 115 118 119
==========================  ============================================================

The rows of block RAMs and multipliers hold no logic, so a unit with blocks needs a rectangle that
crosses one of those rows, and the block count often sets a rectangle's size before its LUTs do.

Pins
~~~~

=========================  =============================  ======================================
Interface                  Pins (tile)                    Units placed beside them
=========================  =============================  ======================================
Camera 0                   left edge, y 17 to 44          capture and channels of camera 0
Camera 1                   left edge, y 47 to 74          capture and channels of camera 1
Video 0                    top edge, x 4 to 51            overlay of camera 0
Video 1                    top edge, x 54 to 76           overlay of camera 1
SDRAM command and clocks   top edge, x 96 to 119          SDRAM pair, pyramid writer
SDRAM data and masks       right edge, y 11 to 92         SDRAM pair
SPI, interrupt, LEDs       bottom edge, x 107 to 114      host port and mailboxes
PLLs                       x 125, y 4 (upper right)
=========================  =============================  ======================================

Regions
~~~~~~~

The rectangles below were sized for the netlist of the second round of timing fixes
(``runs/pnr/``). Need and hold are the cells that the script gives the region against the sites
inside it, as the script prints them at the start of every run. The LUTs include the carry feed
cells that nextpnr adds.

===================  =============  =============================  ===============  ====  =======  =======
Region               Tiles (x, y)   Units                          LUTs need/hold   Fill  DP16KD   MULT
===================  =============  =============================  ===============  ====  =======  =======
``cam0_front``       2-50, 2-58     capture and channels of        10,387 / 20,384  51%   39 / 42  26 / 66
                                    camera 0, its resampler group
``cam1_front``       2-64, 47-93    the same for camera 1          10,405 / 22,176  47%   39 / 56  26 / 28
``cam0_overlay``     2-64, 2-30     overlay of camera 0            928 / 13,608     7%    2 / 28   0 / 28
``cam1_overlay``     20-76, 2-46    overlay of camera 1            917 / 18,696     5%    2 / 48   0 / 48
``cam0_candidates``  36-64, 24-46   candidate unit of camera 0     3,391 / 4,872    70%   10 / 13  4 / 13
``cam1_candidates``  36-76, 47-93   candidate unit of camera 1     3,329 / 14,432   23%   10 / 34  4 / 17
``engines``          50-106, 2-93   engines, window cache,         31,747 / 38,760  82%   48 / 96  0 / 75
                                    tree tables
``frames``           96-118, 14-80  frame control, scheduler,      6,882 / 11,408   60%   2 / 33   0 / 22
                                    ring, band reader
``writer``           104-124, 2-50  pyramid writer                 2,150 / 7,560    28%   4 / 16   0 / 16
``memory``           112-124, 2-93  SDRAM pair                     1,693 / 8,840    19%   4 / 16   0 / 12
``host``             96-124, 76-93  host port, mailboxes           1,298 / 3,944    33%   4 / 12   0 / 0
===================  =============  =============================  ===============  ====  =======  =======

Of the 118,288 cells that can move, 117,504 get a region. The other 784 are top-level glue and
unnamed cells outside any carry chain or LUT RAM, and they are never constrained.

Sizes
~~~~~

Each rectangle is drawn in three steps.

#. It must hold the unit's block RAMs and multipliers. A block RAM row gives a rectangle one DP16KD
   for about every 2.4 columns, so the 39 blocks of a camera front end in two rows need 20 block
   columns. The camera 0 front end reaches x 50 and takes the block rows at y 22 and 46 (42 blocks)
   and the multiplier rows at y 10, 34 and 58. The camera 1 front end takes y 47 to 93 with the
   block rows at 70 and 82, so its 26 multipliers must come from the one row at y 58, which needs
   the columns up to x 64 (28 sites).
#. Its LUTs must not exceed 90% of the rectangle's. The engines need 31,747 LUTs, so at 90% they
   need 35,275 LUT sites, which is 4,410 tiles or 52 columns of 85 rows. Their rectangle takes the
   57 columns from x 50 to 106 (38,760 LUTs, 82%).
#. Neighbouring rectangles may overlap. The whole die holds 73,612 of 83,640 LUTs (88%), inside
   the same 90%, so the units cannot all have rectangles of their own with that margin.

The candidate units and the overlays are small, so their rectangles overlap the camera front ends
and the engines, and they only keep each unit together near its outputs.

Modes
~~~~~

The first line of the regions file chooses one of two modes.

``mode anchors`` (the committed setting, because it is the one that finishes) fixes every DP16KD and MULT18X18D of a region on a site
inside it and constrains no logic. The script serves the regions with the fewest spare sites
first, and each region takes the free sites that the fewest other regions could use, nearest its
centre first. Because the blocks are fixed before the placer starts, its analytic solve treats
them as fixed points like the pins, and the logic of each unit is drawn towards them.

``mode regions`` also constrains every logic cell to its rectangle with
``ctx.constrainCellToRegion``. The static placer of nextpnr 0.11.1 keeps such regions only in its
strict legalization and its final annealing, and its analytic solve ignores them, so each cell is
first placed as in a free run and then moved into its region by a random search outwards from its
solved position. On the whole image this did not finish (see below), so the mode is kept for
smaller designs and experiments.

How cells are assigned
~~~~~~~~~~~~~~~~~~~~~~

The script matches each cell's hierarchical name against the prefixes of the regions, the longest
first. A carry chain or a LUT RAM with its write port is then put whole into the region that most
of its cells have, which also places the carry feed cells that nextpnr names
``$nextpnr_CCU2C_...``. The placer moves such a cluster as one piece, and the heap placer cannot
place a cluster that is split between a region and no region. Cells on I/O sites, PLLs and clock
buffers keep their sites and get no region.

Before it changes anything, the script counts the sites inside each rectangle from the chip
database and stops nextpnr with an error when a region holds fewer LUTs, flip-flops, LUT RAM
slices, block RAMs or multipliers than its cells need, or when a line of the file cannot be read.
This check matters because nextpnr does not fail on such a region: a DP16KD constrained to a
rectangle without a block RAM site kept the static legalizer searching for 10 minutes on a small
test design until the run was stopped.

Runs
~~~~

Every run below placed the netlist of the second round of timing fixes (``runs/pnr/``) on seed 1
with ``--placer static --threads 1 --no-route --timing-allow-fail``, so the clock figures are the
placer's own estimates after placement, not routed results. The free run gives the same figures
as the placement of that round's routed seed 1, so one thread does not change the result.

=================================  ==================  ==================  ================================
Run                                ``clk_core``        ``clk_sdram``       Outcome
=================================  ==================  ==================  ================================
Free (no floorplan)                60.05 MHz           91.13 MHz           16 min solve, 28 min annealing
``mode regions``, blocks and       none                none                stopped after 40 min of strict
logic in regions                                                           legalization
``mode regions``, logic only       none                none                stopped after 80 min of strict
                                                                           legalization
``mode regions``, heap placer      none                none                failed: no legal site for a
                                                                           ``frames`` LUT after 28 min
``mode anchors``                   59.00 MHz           67.32 MHz           about 16 min solve, 13 min
                                                                           annealing
=================================  ==================  ==================  ================================

The anchored run is worse than the free run on every clock. Its pixel clocks also fail (70.62 and
68.60 MHz for ``CAM0_PCLK`` and ``CAM1_PCLK`` against 80.03 and 86.60 MHz free, target 75 MHz).
The fixed blocks hold each unit's memories in place, but the logic does not follow them: the
engines spread over the right two thirds of the die, including the columns kept for the scheduler,
the writer and the SDRAM pair. Much of the scheduler's logic ends up on the left among the channel
units and the host port near x 40 to 55 on the bottom edge, far from their blocks and from the
SDRAM and SPI pins. The long paths from the
scheduler and writer to the SDRAM pair are a likely cause of the lower ``clk_sdram`` estimate,
which was not traced further. You should therefore not add the floorplan to the whole-image routes
as it stands.

With ``mode regions`` and the blocks in their regions, the blocks were legalized into their
rectangles first, and the logic solve then stayed at 20% LUT overlap for about 650 iterations
more than the free run before the legalizer started. The regions were earlier versions of the
committed ones, and their sizes did not cause the stall: every region was below 90% LUT fill.

On small designs the region constraints work as expected. 992 cells of a chain of sixteen 32-bit
adders constrained to a 11 x 11 tile rectangle were all placed inside it, a multiplier
constrained to a rectangle that crosses a multiplier row was placed on that row, and an I/O cell
with a pin location kept its pin although its region did not contain it. With a first version of
the script, which also gave unnamed cells the region of most of their neighbours, the same adder
design did not finish its legalization before it was stopped, while the committed assignment
finished, so that step was removed.

No routed run with the floorplan was made, and no seed other than 1 was placed.

Picture
~~~~~~~

``runs/pnr/floorplan.png`` shows the placement of the anchored run, drawn with
``python3 flow/placement_png.py placed.json --out runs/pnr/floorplan.png`` in the colours of
``runs/pnr/placement.png``: engines red, scheduler and band reader orange, channel units blue,
resamplers green, candidate units purple, writer brown, SDRAM pair yellow, host dark grey,
overlays pink and capture light green. It is a placement only and was never routed.

.. image:: ../../runs/pnr/floorplan.png
