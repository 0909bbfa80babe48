Floorplan
---------

The release image is placed by the static placer of nextpnr with the frozen pins and twelve block
RAM anchors, and with no other region or location constraint. The anchors
(``constraints/anchors.txt``) hold the SDRAM pair's four FIFO RAMs by the controller on the right
edge, each overlay's box RAMs by its video pins on the top edge and the mailboxes' box RAMs by the
host port, so that each RAM sits by the logic that reads it. Every other cell ends up where its
nets and its pins draw it, and the floorplan of the image is that placement, measured unit by unit
from the routed design of the committed seed.

The table and the picture below are generated files. They are regenerated from the routed
committed seed of the release run, and the first line of the table names the seed and commit that
they came from. The version in this document comes from seed 1 of the release run of commit
7dbab51 (Whole-image place and route, section "Release run: commit 7dbab51"), which met every clock
and hold.

Regenerating the table
~~~~~~~~~~~~~~~~~~~~~~

You regenerate both files with ``make floorplan-report SEED=1``. The target reads
``build/flow/full/sweep/seed1/routed.json`` from ``make pnr-seeds``, lists the sites of the
LFE5U-85F through nextpnr's chip database and runs ``flow/floorplan_regions.py``, which writes
``doc/spec/floorplan_regions.rst`` and ``runs/pnr/floorplan_regions.png``. It fails with a message
when the routed design is missing, has no placement, is placed but not routed, was made for
another device, or holds a cell on a tile where the site list has no site of its kind.

=====================  ==========================================================================
Variable               Use
=====================  ==========================================================================
``SEED``               seed folder of ``make pnr-seeds`` (default 1, the committed seed)
``FLOORPLAN_ROUTED``   another routed design, for example a release folder outside the checkout
``FLOORPLAN_SOURCE``   the seed and commit for the header line, needed with ``FLOORPLAN_ROUTED``
                       because the default names the commit of the checkout
=====================  ==========================================================================

The committed version was made with::

    make floorplan-report SEED=1 \
        FLOORPLAN_ROUTED=<release folder>/src/build/flow/full/sweep/seed1/routed.json \
        FLOORPLAN_SOURCE="seed 1 of commit 7dbab51"

Unit regions
~~~~~~~~~~~~

A unit is the set of cells whose hierarchical name starts with its instance name, in the grouping
and colours of ``flow/placement_png.py``. The overlays and the capture units are listed by camera
because each pair shares a colour in the picture. The carry feed cells that nextpnr adds
(``$nextpnr_CCU2C_...``) count with the unit of their carry chain. Pins count with the unit that
they serve: ``CAMn_*`` with the capture unit, ``VIDn_*`` with the overlay, ``SDRAM_*`` with the SDRAM
pair and ``SPI_*``, ``HOST_*`` and ``LED`` with the host port. The top-level shell holds the rest,
which is the reset copies, the clock logic, ``REF_CLK`` and 77 LUTs of the top level's own logic.

=================  ==============================================================================
Column             Meaning
=================  ==============================================================================
Box                bounding box of the unit's LUTs, flip-flops, LUT RAM, block RAMs and
                   multipliers, in tiles (x to the right, y downwards), pins not included
90% box            the box shrunk one edge column or row at a time, always at the edge with the
                   fewest of the unit's cells, for as long as it still holds 90% of them
Cell counts        the unit's ``TRELLIS_COMB`` (carry and LUT RAM included), ``TRELLIS_FF``,
                   ``DP16KD``, ``MULT18X18D`` and ``TRELLIS_IO`` cells in the whole image
Pins               bounding box of the unit's I/O cells
LUT and FF fill    the unit's LUTs or flip-flops inside the 90% box against the box's sites
All LUTs           the LUTs of every unit inside the 90% box against its sites
DP16KD, MULT fill  the unit's blocks inside the 90% box, then the box's sites of that kind
=================  ==============================================================================

.. include:: floorplan_regions.rst

The die holds 72,813 of 83,640 LUTs (87%), and every 90% box is between 81% and 95% full of LUTs
from all units. The boxes therefore overlap, and each unit shares its area with its neighbours.
Only the engines (68%) and camera 0's candidate unit (68%) fill more than half of their own box.

``runs/pnr/floorplan_regions.png`` shows each tile in a pale shade of the colour of the unit with
most cells on it, and each 90% box as an outline in the unit's own colour: engines red, scheduler
and band reader orange, channel units blue, resamplers green, candidate units purple, writer brown,
SDRAM pair yellow, host dark grey, overlays pink and capture light green. The shell is grey and
has no outline.

.. image:: ../../runs/pnr/floorplan_regions.png

Pins and the units they pull
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pin plan (Pins and banks) puts the sensors on the left, the SDRAM data on the right, the
SDRAM command bus and both video outputs along the top and the host port on the bottom edge. The
I/O tiles are columns 0 and 126 and rows 0 and 95. The placement follows the pins as below.

=========================  ======================  ================================================
Interface                  Pins (x, y)             Units placed by them (90% box)
=========================  ======================  ================================================
Camera 0                   0, 17-44                capture of camera 0 (6-50, 2-24) and its overlay
                                                   (2-20, 6-25), in the upper left
Camera 1                   0, 47-74                capture of camera 1 (2-38, 2-22), above its own
                                                   pins rather than beside them
Video 0 and video 1        4-51, 0 and 54-76, 0    both overlays (2-20, 6-25 and 40-68, 3-25),
                                                   their box RAMs anchored by these pins
SDRAM command and clocks   96-119, 0               SDRAM pair
SDRAM data and masks       126, 11-92              SDRAM pair (112-124, 2-51, its FIFO RAMs
                                                   anchored there), then the writer (74-115,
                                                   2-25), both resamplers (69-93, 4-38 and 64-101,
                                                   2-23) and the scheduler and band reader
                                                   (53-124, 6-64) in the upper right
SPI, interrupt, LEDs       107-114, 95             none
=========================  ======================  ================================================

The sensor pins and the video pins together pull the capture units and camera 0's overlay into
the upper left corner, and camera 1's overlay lies along the top edge beside its video pins. Each
overlay takes its sensor bus from the input registers in the pads and drives its video pins on the
top edge, and the capture unit reads the same bus. The channel units are not held on the left:
camera 1's fills the left and centre (2-68, 21-80) and camera 0's the right (70-124, 29-93).

The SDRAM pins pull the SDRAM pair to the upper right, and the units that read and write through
it gather along the top right of the die. The engines take most of the lower two thirds (13-106,
37-93), with the candidate units on the left edge above them.

The host pins on the bottom edge pull nothing. The host port is placed in the upper left (23-54,
2-71) with its mailbox RAMs anchored there, among the capture and candidate units that feed its
monitors and mailboxes, so the SPI signals cross the die between their pads and the port. Those
routes are in the SPI budget of Clock crossings and interface timing (section "SPI"), which
``make spi-budget-seeds`` checks on every routed seed.

The placement differs from the rectangles of ``constraints/floorplan.txt`` (below). Those put the
camera front ends on the left and the engines in columns 50 to 106, while the placer puts the
engines across the lower two thirds and the channel units on either side of them.

Device grid
~~~~~~~~~~~

The figures come from the nextpnr chip database of the LFE5U-85F, read through its bel list.

==========================  ============================================================
Item                        Value
==========================  ============================================================
Tile grid                   127 x 96, logic tiles at x 2 to 124 and y 2 to 93
I/O tiles                   x 0 and 126, y 0 and 95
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

The rows of block RAMs and multipliers hold no logic, so a box that holds a unit's blocks must
cross one of those rows.

Why only twelve block RAMs are anchored
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the release route of commit a9f6b9e, placed with no anchor, four of the six paths that failed
a clock ran between a block RAM and logic on its other port across the die (Whole-image place and
route, section "Release run: commit a9f6b9e"). Each of these RAMs is written from one side of the
die and read on the other, and the placer drew it to its write port. The route therefore anchors
those RAMs alone, through ``flow/floorplan.py`` in ``mode anchors`` with
``constraints/anchors.txt``, on every run of ``make pnr`` and ``make pnr-seeds`` (``FLOW_ANCHORS``
in ``flow/flow.mk``).

``flow/floorplan.py`` can also constrain whole units to the rectangles of
``constraints/floorplan.txt``, and neither of its two modes improved the placement. With ``mode
anchors`` on every unit's blocks the placer's estimate was worse on every clock, and with ``mode
regions`` the whole image never finished legalization. You should therefore not add that file to
the whole-image routes. The closing run of commit 84ecf63 met every clock on the committed seed
without it.

Every run below placed the netlist of the second round of timing fixes (Whole-image place and
route, section "Second round of fixes") on seed 1 with ``--placer static --threads 1 --no-route
--timing-allow-fail``, so the clock figures are the placer's own estimates after placement, not
routed results. The free run gives the same figures as the placement of that round's routed
seed 1, so one thread does not change the result.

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
The fixed blocks hold each unit's memories in place, but the logic does not follow them. The
engines spread over the right two thirds of the die, including the columns kept for the
scheduler, the writer and the SDRAM pair, and much of the scheduler's logic ends up on the left
among the channel units and the host port near x 40 to 55 on the bottom edge, far from its
blocks and from the SDRAM and SPI pins. The long paths from the scheduler and writer to the SDRAM
pair are a likely cause of the lower ``clk_sdram`` estimate, which was not traced further.

With ``mode regions`` and the blocks in their regions, the blocks were legalized into their
rectangles first, and the logic solve then stayed at 20% LUT overlap for about 650 iterations more
than the free run before the legalizer started. The regions were earlier versions of the
committed ones, and their sizes did not cause the stall, because every region was below 90% LUT
fill.

On small designs the region constraints work as expected. 992 cells of a chain of sixteen 32-bit
adders constrained to an 11 x 11 tile rectangle were all placed inside it, a multiplier
constrained to a rectangle that crosses a multiplier row was placed on that row, and an I/O cell
with a pin location kept its pin although its region did not contain it. With a first version of
the script, which also gave unnamed cells the region of most of their neighbours, the same adder
design did not finish its legalization before it was stopped, while the committed assignment
finished, so that step was removed.

No routed run with the floorplan was made, no seed other than 1 was placed with it, and the runs
were not repeated on the closing netlist.

``runs/pnr/floorplan.png`` shows the placement of the anchored run, drawn with
``python3 flow/placement_png.py placed.json --out runs/pnr/floorplan.png`` in the colours of the
unit regions picture. It is a placement only and was never routed.

.. image:: ../../runs/pnr/floorplan.png

Region constraints
~~~~~~~~~~~~~~~~~~

Every route of ``make pnr`` and ``make pnr-seeds`` runs the script with the file that
``FLOW_ANCHORS`` names (default ``constraints/anchors.txt``), so you route with the unit regions
of ``constraints/floorplan.txt`` by giving ``FLOW_ANCHORS=constraints/floorplan.txt``. ``make floorplan-place`` runs the placement
alone on ``SEED`` with and without the floorplan and prints the placer's estimate of each clock,
and ``make floorplan-route`` routes one seed with it. ``FLOORPLAN`` names another regions file.

The rectangles were sized for the netlist of the second round of timing fixes, to give every unit
an area between its pins and the units it streams to. Need and hold are the cells that the script
gives the region against the sites inside it, as the script prints them at the start of every
run. The LUTs include the carry feed cells.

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

Each rectangle must hold the unit's block RAMs and multipliers, and its LUTs must not exceed 90% of
the rectangle's. A block RAM row gives a rectangle one DP16KD for about every 2.4 columns, so the
39 blocks of a camera front end in two rows need 20 block columns, and the block count often sets
a rectangle's size before its LUTs do. The engines need 31,747 LUTs, so at 90% they need 35,275
LUT sites, which is 4,410 tiles or 52 columns of 85 rows. Their rectangle takes the 57 columns
from x 50 to 106 (82%). The whole die holds 73,612 of 83,640 LUTs (88%) on that netlist, so the
units cannot all have rectangles of their own with that margin, and the smaller rectangles overlap
the camera front ends and the engines.

The first line of the regions file chooses the mode. ``mode anchors`` (the committed setting,
because it is the one that finishes) fixes every DP16KD and MULT18X18D of a region on a site
inside it and constrains no logic. The script serves the regions with the fewest spare sites
first, and each region takes the free sites that the fewest other regions could use, nearest its
centre first. ``mode regions`` also constrains every logic cell to its rectangle with
``ctx.constrainCellToRegion``. The static placer of nextpnr 0.11.1 keeps such regions only in its
strict legalization and its final annealing, and its analytic solve ignores them, so each cell is
first placed as in a free run and then moved into its region by a random search outwards from its
solved position.

The script matches each cell's hierarchical name against the prefixes of the regions, the longest
first. A carry chain or a LUT RAM with its write port is then put whole into the region that most
of its cells have, because the placer moves such a cluster as one piece and the heap placer cannot
place a cluster that is split between a region and no region. Cells on I/O sites, PLLs and clock
buffers keep their sites and get no region.

Before it changes anything, the script counts the sites inside each rectangle and stops nextpnr
with an error when a region holds fewer LUTs, flip-flops, LUT RAM slices, block RAMs or
multipliers than its cells need, or when a line of the file cannot be read. nextpnr does not fail
on such a region by itself. A DP16KD constrained to a rectangle without a block RAM site kept the
static legalizer searching for 10 minutes on a small test design until the run was stopped.
