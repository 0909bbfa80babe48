Clocks and resets
=================

The detector runs on six clocks. A 25 MHz board oscillator feeds two PLLs on
the device. PLL A makes the 90 MHz core clock and PLL B makes the 125 MHz
SDRAM clock together with a delayed copy of it that samples read data. Each
sensor brings its own pixel clock, which also clocks that camera's video
output. The core, SDRAM and pixel clocks each have a reset domain, and every
reset comes from a synchronizer of the same structure.

The clocks and resets are built in ``rtl/top/clock_reset.v``. The top level
``rtl/top/pdet_top.v`` hands them to the units.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Phase
     - Reset
     - Logic
   * - ``REF_CLK``
     - 25 MHz
     - oscillator on pin A24 (``URC_GPLL1T_IN``)
     - reference
     - none
     - PLL A and PLL B only
   * - ``clk_core``
     - 90 MHz
     - PLL A, ``CLKOP``
     - unrelated to every other clock
     - ``rst_core``
     - channels, resamplers, pyramid writer, window cache, engines, tables,
       candidates, host port
   * - ``clk_sdram``
     - 125 MHz
     - PLL B, ``CLKOP``
     - reference of PLL B
     - ``rst_sdram``
     - SDRAM controller, command and address pads, forwarded ``SDRAM_CLK``
   * - ``clk_capture``
     - 125 MHz
     - PLL B, ``CLKOS``
     - 0.4 ns (18 degrees) after ``clk_sdram``
     - none
     - DQ pad registers, write side of the controller's capture FIFO
   * - ``CAM0_PCLK``
     - 74.25 MHz nominal, constrained at 75 MHz
     - sensor 0, pin N6 (``PCLKT7_0``)
     - unrelated
     - ``rst_cam0``
     - capture, overlay and video output of camera 0
   * - ``CAM1_PCLK``
     - 74.25 MHz nominal, constrained at 75 MHz
     - sensor 1, pin H2 (``PCLKT6_0``)
     - unrelated
     - ``rst_cam1``
     - capture, overlay and video output of camera 1
   * - ``VIDn_PCLK``
     - that of ``CAMn_PCLK``
     - ``ODDRX1F`` on ``CAMn_PCLK``
     - inverse of ``CAMn_PCLK``
     - keeps running
     - video receiver of camera n
   * - ``SDRAM_CLK[1:0]``
     - 125 MHz
     - ``ODDRX1F`` on ``clk_sdram``
     - inverse of ``clk_sdram``
     - keeps running
     - SDRAM device 0 and device 1

The LPF constrains ``REF_CLK`` and both pixel clocks as ports and the three
PLL outputs as nets (``clk_core``, ``clk_sdram`` and ``clk_capture``), so you
must keep those three net names in ``pdet_top``.

PLL settings
------------

Both output frequencies are reached exactly from 25 MHz, so no target had to
be moved. The output is the input divided by ``CLKI_DIV`` and multiplied by
``CLKFB_DIV``, with the feedback taken from ``CLKOP``. The VCO runs at the
output frequency times ``CLKOP_DIV`` and must stay within 400 to 800 MHz.

.. list-table::
   :header-rows: 1

   * - Setting
     - PLL A (core)
     - PLL B (SDRAM)
   * - Site
     - ``EHXPLL_LR``
     - ``EHXPLL_UR``
   * - ``CLKI_DIV``
     - 5
     - 1
   * - ``CLKFB_DIV``
     - 18
     - 5
   * - Phase detector
     - 5 MHz
     - 25 MHz
   * - ``CLKOP_DIV``, ``CLKOP_CPHASE``, ``CLKOP_FPHASE``
     - 7, 3, 0
     - 5, 2, 0
   * - ``CLKOS_DIV``, ``CLKOS_CPHASE``, ``CLKOS_FPHASE``
     - disabled
     - 5, 2, 2
   * - VCO
     - 630 MHz
     - 625 MHz
   * - Outputs
     - 90.000 MHz
     - 125.000 MHz on ``CLKOP`` and ``CLKOS``
   * - ``FEEDBK_PATH``
     - ``CLKOP``
     - ``CLKOP``
   * - Loop filter attributes
     - ``ICP_CURRENT`` 12, ``LPF_RESISTOR`` 8, ``MFG_ENABLE_FILTEROPAMP`` 1,
       ``MFG_GMCREF_SEL`` 2
     - the same
   * - ``LOCK`` goes to
     - ``sync_core``, ``sync_cam0``, ``sync_cam1``
     - ``sync_sdram``, and ``SDRAM_LOCKED`` in ``STATUS``

The dividers agree with ``ecppll -i 25 -o 90`` and with
``ecppll -i 25 -o 125 --clkout1 125 --phase1 18``. The ``CPHASE`` of an
output counts whole VCO cycles and ``FPHASE`` counts eighths of one, so
``CLKOS`` trails ``CLKOP`` by (2 - 2) + 2/8 = 0.25 VCO cycles, which is
0.4 ns or 18 degrees at 1.6 ns a cycle.

PLL B sits in the upper right corner, next to the ``REF_CLK`` pin, and takes
the reference through the dedicated input path. PLL A is placed in the lower
right corner and receives ``REF_CLK`` over general routing, because one pin
can serve only one PLL directly. Both sites are fixed with a ``BEL``
attribute.

Capture phase
-------------

The SDRAM clock leaves through an ``ODDRX1F`` that drives the inverse of
``clk_sdram``. Its rising edge leaves the FPGA half a period after the
internal edge, and the ``ODDRX1F``, its route to the pad, the output buffer
and the trace bring it to the devices 7.16 to 7.54 ns after that edge. A read
word leaves the devices tAC after such a late edge and comes back through the
trace, the input buffer and the pad route, so it is valid at the DQ input
registers from 14.46 to 19.33 ns after the internal edge whose device edge it
follows.

The output, tristate and input registers of a DQ pin share the clock of their
I/O cell, so ``clk_capture`` times the read capture and the write data
together. Its 0.4 ns phase samples read data on the edge 16.4 ns after the
internal edge, with 1.33 ns of setup and 2.37 ns of hold, and launches write
data 0.4 ns after the command's edge, with 0.85 ns of setup for the first
word and 3.00 ns of hold at the devices. ``doc/spec/timing.rst`` derives
these margins, compares the phases from 0.2 to 0.8 ns and marks every
assumed figure.

SDRAM pads
----------

``rtl/top/sdram_pads.v`` sits between the SDRAM pair controller and the pins.
The controller drives it from its own ``clk_sdram`` registers with the port
names of its pin side (``cke``, ``cs_n``, ``ras_n``, ``cas_n``, ``we_n``,
``ba``, ``a``, ``dqm``, ``dq_out``, ``dq_oe``) and reads ``dq_in`` back. The
command registers run on ``clk_sdram``. All three registers of a DQ pin sit in
its I/O cell on ``clk_capture``, and ``dq_out`` and ``dq_oe`` reach them
through one flop each on the falling edge of ``clk_sdram``. The enable is
inverted into the release of the tristate register after its flop.

.. list-table::
   :header-rows: 1

   * - Signal presented in cycle n
     - Pad register
     - Reaches the device or the controller
   * - ``cke``, ``cs_n``, ``ras_n``, ``cas_n``, ``we_n``, ``ba``, ``a``,
       ``dqm``
     - ``clk_sdram`` edge n + 1
     - device clock edge of n + 1
   * - ``dq_out``, ``dq_oe``
     - falling edge of ``clk_sdram`` after edge n, then ``clk_capture``
       0.4 ns after edge n + 1
     - the same device clock edge as the command
   * - ``READ`` command
     - ``clk_sdram`` edge n + 1
     - first word on ``dq_in`` from the ``clk_capture`` edge 0.4 ns after
       edge n + CL + 2

Compared with driving the pins straight from the controller registers, the
pads delay every command by one ``clk_sdram`` cycle and keep write data
aligned with its command. The first word of a ``READ`` presented in cycle n
is on ``dq_in`` CL + 2 cycles and 0.4 ns later, and the controller's read
delay meets it through the falling-edge stage of its strobe
(``doc/spec/sdram.rst``).

A transfer from a rising ``clk_sdram`` edge into ``clk_capture`` would have
only 0.4 ns, so none exists. The falling-edge flops give the write data and
the enables 4.4 ns to the ``clk_capture`` edge, less 0.3 ns of skew between
the two global trees (assumed). The step into the falling-edge flops has half
a period of ``clk_sdram``, which nextpnr times. nextpnr treats the two clocks
as unrelated, so ``flow/timing_report.py`` reads the routed delay of the
second step from the cross-domain section of the nextpnr report. Only the
maximum delay matters, because the hold check falls on the ``clk_capture``
edge 3.6 ns before the launch and always passes.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Budget
     - Limit checked
     - Routed (``make pnr``, seed 1)
   * - falling edge of ``clk_sdram``
     - ``clk_capture``
     - 4.4 ns
     - 4.1 ns
     - 2.65 ns (release run, commit 7dbab51)

The way back from ``dq_in`` to ``clk_sdram`` belongs to the controller's
capture FIFO.

Forwarded clocks
----------------

``VID0_PCLK``, ``VID1_PCLK`` and both ``SDRAM_CLK`` pins are driven by
``ODDRX1F`` cells (``rtl/top/clock_forward.v``) with ``D0`` low and ``D1``
high. Each is the inverse of its source clock, so video data changes on the
falling edge of ``VIDn_PCLK`` and is stable for half a period (6.7 ns at
75 MHz) before its rising edge. The forwarded clocks keep running during
reset.

Resets
------

Every domain has one synchronizer (``rtl/top/reset_sync.v``). Its reset is
requested by any of three sources: PLL lock low, ``HOST_RESET_N`` low, or the
domain request from the host unit high. A request sets both flops of the
synchronizer at once, without a clock. When every source has cleared, the
output ``rst`` falls on the second or third rising edge of the domain clock,
depending on whether the first edge resolves the release. ``rst`` is active
high and is used synchronously by all logic of the domain.

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock
     - Lock input
     - Request
     - Synchronizer
   * - core
     - ``clk_core``
     - PLL A
     - ``core_reset_request``
     - ``clocks.sync_core``
   * - sdram
     - ``clk_sdram``
     - PLL B
     - ``sdram_reset_request``
     - ``clocks.sync_sdram``
   * - cam0
     - ``CAM0_PCLK``
     - PLL A
     - ``cam0_reset_request``
     - ``clocks.sync_cam0``
   * - cam1
     - ``CAM1_PCLK``
     - PLL A
     - ``cam1_reset_request``
     - ``clocks.sync_cam1``

The camera domains take the lock of PLL A because the core clocks the far
side of every camera crossing. A camera whose pixel clock has stopped stays
in reset once it is requested, since its release needs clock edges. The
requests come from core-domain registers, so they are glitch free.

``clk_capture`` has no reset of its own, and the DQ pad registers have none,
so no reset crosses into ``clk_capture``. The pad reset of ``sdram_pads`` is
set on the first ``clk_sdram`` edge that sees ``rst_sdram`` and clears the
staged DQ enables on the next. Every DQ pin is therefore released 16.4 ns
after that first edge, on the ``clk_capture`` edge behind the falling-edge
flop. The input registers keep sampling the pins. The capture FIFO behind
them is in reset and its strobe is low, so nothing is taken from them.

What each reset clears, and what the other domains see meanwhile, is given
with the units.

Reset copies
~~~~~~~~~~~~

Every unit takes its reset from its own copy (``rtl/common/reset_pipe.v``),
two flops on the unit's clock that synthesis keeps apart, so the reset net of
one unit never spans the die to another. A copy asserts and releases exactly
two edges after its source. All copies of one source have the same delay, so
the units behind them leave reset in the same cycle. ``make synth`` runs
``flow/reset_check.py``, which fails when one reset register serves two units
(``doc/spec/timing.rst``, "Resets").

.. list-table::
   :header-rows: 1

   * - Reset (instance in ``pdet_top``)
     - Clock
     - Source
     - Delay (edges)
     - Serves
   * - ``rst_core``, no copy
     - ``clk_core``
     - ``sync_core``
     - 0
     - host port, registers and mailboxes, so a select is served in the first
       cycle after the reset
   * - ``cam[n].capture_reset``
     - ``clk_core``
     - ``rst_core``
     - 2
     - core side of ``capture_port`` (clock monitor, FIFO read side, bridge)
   * - ``cam[n].candidate_reset``
     - ``clk_core``
     - ``rst_core``
     - 2
     - candidate unit of camera n
   * - ``cam[n].cand_port_reset``
     - ``clk_core``
     - ``rst_core``
     - 2
     - candidate ready of that unit, next to the engines
   * - ``cam[n].close_port_reset``
     - ``clk_core``
     - ``rst_core``
     - 2
     - close ready of that unit, next to the scheduler
   * - ``sched_reset``
     - ``clk_core``
     - ``rst_core``
     - 2
     - frame control, band reader and ring (``detect_sched``)
   * - ``sched_cmd_reset``
     - ``clk_core``
     - ``rst_core``
     - 2
     - read request of the band reader, next to the arbiter
   * - ``engines_reset``
     - ``clk_core``
     - ``rst_core``
     - 2
     - engines, crossbar, window cache and tree tables (``detect_engines``)
   * - ``writer_reset``
     - ``clk_core``
     - ``rst_core``
     - 2
     - pyramid writer
   * - ``memory_reset``
     - ``clk_core``
     - ``rst_core``
     - 2
     - core side of ``sdram_pair`` (arbiter, FIFO core sides, reset bridge)
   * - ``memory_read_port_reset``, ``memory_write_port_reset``
     - ``clk_core``
     - ``rst_core``
     - 2
     - read data port and write data port of the arbiter, next to the band
       reader and the writer
   * - ``cam[n].channel_reset``
     - ``clk_core``
     - ``camera_rst[n]``
     - 2
     - channel unit of camera n
   * - ``cam[n].resample_reset``
     - ``clk_core``
     - ``camera_rst[n]``
     - 2
     - resampler group of camera n
   * - ``cam[n].overlay_reset``
     - ``clk_core``
     - ``camera_rst[n]``
     - 2
     - core side of the overlay (list store)
   * - ``cam[n].sched_camera_reset``
     - ``clk_core``
     - ``camera_rst[n]``
     - 2
     - camera reset input of ``detect_sched``
   * - ``camera_pclk_rst[n]``, no copy
     - ``CAMn_PCLK``
     - bridge of ``capture_port``
     - 0
     - capture and FIFO write side of camera n
   * - ``cam[n].overlay_pclk_reset``
     - ``CAMn_PCLK``
     - ``camera_pclk_rst[n]``
     - 2
     - pixel side of the overlay
   * - ``video0_reset``, ``video1_reset``
     - ``CAMn_PCLK``
     - ``rst_camN``
     - 2
     - video output registers of ``camera_pads``
   * - inside ``sdram_pair``
     - ``clk_sdram``
     - ``rst_sdram``
     - 2
     - controller, capture logic and the SDRAM side of the reset bridge
   * - ``pad_rst`` of ``sdram_pads``
     - ``clk_sdram``
     - ``rst_sdram``
     - 1 to assert, 3 to release
     - command, address and mask pad registers and the staged DQ enables

``camera_rst[n]`` and ``camera_pclk_rst[n]`` come from the ``reset_bridge``
of ``capture_port``, which resets both sides of the camera crossings
together. ``camera_rst[n]`` is set by ``cam[n].capture_reset``, by
``cam_lost[n]`` or by the pixel side. It passes one more core register after
the bridge. ``camera_pclk_rst[n]`` is set by ``rst_camN`` or by the core side.
The side whose source clears last drops its request, the far side releases
once its synchronizer sees the drop, and the near side releases once the drop
has been echoed back.

.. list-table::
   :header-rows: 1

   * - Source that clears last
     - ``camera_pclk_rst[n]`` releases after
     - ``camera_rst[n]`` releases after
   * - core side (``cam[n].capture_reset`` or ``cam_lost[n]``)
     - 1 core edge and 3 to 4 pixel edges
     - 6 to 7 core edges and 2 to 3 pixel edges
   * - pixel side (``rst_camN``)
     - 5 to 6 pixel edges and 2 to 3 core edges
     - 4 to 5 core edges and 1 pixel edge

A source shorter than one round trip (2 to 3 edges of each clock) is held
until the echo arrives, and the figures then count from the echo. The copies
behind ``camera_rst[n]`` add two core edges. A
pixel clock that has stopped holds both sides in reset, because the
handshake needs its edges.

Timing checks
-------------

``make pnr`` places and routes the design on the committed seed (``SEED``,
default 1) and then runs ``flow/timing_report.py``, which fails if a clock in
``flow/timing_targets.txt`` misses its target, is missing from the report or
was constrained at another frequency, if the ``clk_sdram`` to ``clk_capture``
crossing exceeds 4.1 ns, or if a PLL input is not constrained at 25 MHz.
``make pnr-seeds`` runs seeds 1 to 4. ``make flow-selftest`` shows each check
failing on broken copies of the reports and on a routed run with a raised LPF
target. The release run (commit 7dbab51, ``runs/pnr/README.rst``) gave these
figures.

.. list-table::
   :header-rows: 1

   * - Clock (``make pnr-seeds``, release run)
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - ``clk_core``
     - 90 MHz
     - 101.48
     - 86.80
     - 100.10
     - 99.35
   * - ``clk_sdram``
     - 125 MHz
     - 148.70
     - 144.51
     - 150.29
     - 148.28
   * - ``clk_capture``
     - 125 MHz
     - 240.56
     - 256.67
     - 260.28
     - 251.95
   * - ``CAM0_PCLK``
     - 75 MHz
     - 109.87
     - 106.15
     - 109.17
     - 101.40
   * - ``CAM1_PCLK``
     - 75 MHz
     - 94.08
     - 91.75
     - 94.76
     - 89.86
   * - ``clk_sdram`` to ``clk_capture`` (ns)
     - 4.10
     - 2.65
     - 2.94
     - 2.32
     - 2.81

Seed 1, the committed seed, and seeds 3 and 4 meet every clock and hold. Seed
2 misses ``clk_core`` on the close handshake between the scheduler and the
candidate units (``runs/pnr/README.rst``). nextpnr does not time
I/O paths, so the pin budgets of ``doc/spec/timing.rst`` stand on the
database, the routed SDF and assumed figures until they are measured on the
board.

Clock crossings
---------------

Every transfer between two of the clocks above passes through one of six
kinds of synchronizer. ``tools/cdc/crossings.txt`` lists each crossing by the
names of its source and destination registers, together with its kind. The
``pdet_top`` section holds the crossings that the top level makes itself
(resets, SPI pins, overlay settings) and takes those of the units through
``instance`` lines, so a unit's crossing is written once and expected under
each of its instances. A renamed register or a new crossing fails the check
until the list follows it. The rules that find and classify the crossings,
and the list format, are given in "Clock crossings and interface timing".

.. list-table::
   :header-rows: 1

   * - Kind (list method)
     - Structure
     - Used for
     - Routed bound
   * - two-flop level (``sync``)
     - one bit into two flops of the destination, the first without an
       enable and feeding only the second
     - requests, acknowledges and toggles of the handshakes, overlay enable,
       SPI pins, lock of PLL B
     - shorter period of the two clocks, one destination period from a pin
   * - handshake (``handshake``)
     - data register loaded under a synchronized request or acknowledge from
       the same source clock
     - overlay list settings, drawn-list report, overlay box RAM
     - shorter period
   * - Gray pointer (``gray``)
     - pointer bus that passes the Gray test, and the FIFO memory read under
       it
     - capture FIFOs, SDRAM command, write data, read data and read-capture
       FIFOs
     - shorter period
   * - quasi-static word (``quasi-static``)
     - a bus sampled into a synchronizer and taken when two samples agree
     - fault cause, overlay colour
     - destination period
   * - reset synchronizer (``reset``)
     - asynchronous set of both flops of ``reset_sync``
     - the four domain resets
     - none from a pin or PLL lock, shorter period from a register
   * - phase (``phase``)
     - falling-edge ``clk_sdram`` flop into a ``clk_capture`` register
     - DQ write data and enables, read strobe
     - 4.1 ns

Bounds
~~~~~~

The periods are 11.11 ns for ``clk_core``, 8.00 ns for ``clk_sdram`` and
``clk_capture`` and 13.33 ns for the pixel clocks at their 75 MHz constraint.
The routed delay of a crossing is the clock-to-output time of its source,
the routing and logic delays and the setup time of the first destination
flop, taken from the worst corner of the SDF that nextpnr writes.

A two-flop level can change on any source edge, and the destination acts on
it two or three of its own edges after it arrives. The reset bridge round
trips above and the list handshakes of the overlay count on that latency. A
routed delay under one source period keeps the level that the first stage
samples no more than one source cycle old. The check takes the shorter of the
two periods, which is at most the source period: 11.11 ns between the core
and a pixel clock, 8.00 ns for every pair that includes ``clk_sdram`` or
``clk_capture``.

The SPI pins and the lock of PLL B have no source clock. Their routes to the
first stage must stay under one core period (11.11 ns), so the host unit sees
``SPI_SCLK``, ``SPI_CS_N`` and ``SPI_MOSI`` change in the order they change at
the pins, give or take one sample. The SPI host keeps MOSI still for half an
SCLK period (83 ns at 6 MHz) around its sampling edge.

A Gray pointer changes one bit at most once a source cycle. The destination
reads a value that the pointer really held as long as successive changes
arrive in the order they were made, so the skew between the bits must stay
under one source period. It must also stay under one destination period less
setup, so that the synchronized pointer is never more than one destination
cycle late, which the FIFO depths of the units assume. The shortest routed
delay cannot be negative, so a longest delay (setup included) under the
shorter period bounds the skew by both: 11.11 ns for the capture FIFOs and
8.00 ns for the four SDRAM FIFOs. The FIFO memory is read only at addresses
that the synchronized write pointer has passed, two or more destination edges
after the write. A distributed RAM (the command FIFO and the read-capture
FIFO) has a routed path from its write clock to the read register, which is
checked against the same bound with the 0.717 ns write-to-read delay of the
Trellis database. A block RAM has no routed path.

The data of a handshake is written before or together with its request, and
the destination loads it only after the request has passed both stages, at
least one destination period after the request reached the first. A data
delay under one destination period less setup therefore settles before the
load, whatever the delay of the request itself. The check takes the shorter
period (11.11 ns). The overlay's list settings are the longest of these,
because they pass the list-age compare before their register.

The fault cause and the overlay colour are sampled every destination cycle
and taken only when two successive samples agree, the colour only at
vertical sync. If the bits of one change arrive within one destination period
of each other, at most one sample can hold a mix of old and new bits and the
next one holds the new value, so two agreeing samples hold a value that the
word really had. This needs the word to hold still for three destination
periods or more between changes. The fault cause changes only on a new fault,
after which capture waits for the next sync edge. The host writes the
colour's three bytes through a stage register, so all 24 bits change in one
cycle, and two writes are at least one SPI byte (1.3 us at 6 MHz) apart. The
bound is one destination period, 11.11 ns for the fault cause and 13.33 ns
for the colour.

A reset request sets both flops of ``reset_sync`` at once through their
asynchronous set, so the assertion has no timing to meet. The release passes
both flops, so a late release costs at most one more destination edge. PLL
lock and ``HOST_RESET_N`` have no clock and no bound. The host's reset
requests and the clock monitor's ``lost`` flag are core registers, and their
path to the set input is bounded by the shorter period like a level, which
keeps the release figures above within one edge.

The phase transfers are derived under "SDRAM pads" above: 4.4 ns from the
falling ``clk_sdram`` edge to the ``clk_capture`` edge, less 0.3 ns of tree
skew (assumed), gives 4.1 ns.

Checking the crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
     - Time
   * - ``make cdc-top``
     - compares the crossings of the image from ``make synth`` with the list
     - 20 s after synthesis
   * - ``make cdc-selftest-top``
     - the same, then five edited lists that must each fail, run by
       ``make test``
     - 20 s after synthesis
   * - ``make cdc-routed-top``
     - checks every crossing of the ``make pnr`` route against its bound
       (``CDC_RUN=folder`` checks another run)
     - 30 s
   * - ``make -j4 cdc-routed-seeds``
     - the same for every seed of ``make pnr-seeds``, then fails if any seed
       has no results or a crossing over its bound
     - 45 s
   * - ``make cdc-plant-top``
     - plants an unsynchronized crossing in a copy of the RTL, synthesizes
       the image and requires the inventory to fail on it
     - 10 min
   * - ``make cdc-plant-routed``
     - raises one net of the committed seed past its bound in a copy of the
       SDF and requires the routed check to fail on it
     - 75 s

The routed checks read the netlist and the routes in ``flow/full`` of the
build folder. ``CDC_FLOW`` points them at the flow folder of another build,
whose ``pdet_top.json`` must be the netlist that was routed. They do not
synthesize or route, and they fail when the netlist is newer than a route.

Results
~~~~~~~

``make -j4 cdc-routed-seeds`` on the four seeds of the release run (commit
7dbab51) found all 83 crossings of the image listed and within their bounds.
Ten are not compared with a bound, because the four reset synchronizers set
from pins have none and the six block RAM crossings have no routed path.

.. list-table::
   :header-rows: 1

   * - Seed
     - Smallest slack (ns)
     - On
     - Smallest slack other than phase (ns)
     - On
   * - 1
     - 1.445
     - ``sdram.dq_bit[*].falling_drive`` to ``dq_release_q``
     - 4.189
     - ``host.spi.sync_pins`` from ``SPI_CS_N``
   * - 2
     - 1.412
     - ``sdram.dq_bit[*].falling_drive`` to ``dq_release_q``
     - 3.963
     - ``cam[1].overlay.overlay.frame_draw``
   * - 3
     - 1.785
     - ``sdram.dq_bit[*].falling_drive`` to ``dq_release_q``
     - 4.335
     - ``cam[1].overlay.overlay.frame_draw``
   * - 4
     - 1.666
     - ``sdram.dq_bit[*].falling_drive`` to ``dq_release_q``
     - 3.901
     - ``cam[1].overlay.overlay.frame_draw``

The phase figures agree with the cross-domain figures of the nextpnr report
in "Timing checks" (2.65 ns on seed 1 of the release run). The table
below has one row a crossing, with camera 0 and camera 1 folded into
``camN`` and ``cam[N]`` and the longest routed delay of the four seeds, in
ns. "in RAM" marks a block RAM crossing. ``python3 tools/cdc/table.py --worst
1=DELAYS ... 4=DELAYS`` prints it from the ``delays.json`` files under
``build/cdc/routed/``.


=======  =======  ============  ===================================================  ========================================  =====  ======
From     To       Method        Source                                               Destination                               Bound  Routed
=======  =======  ============  ===================================================  ========================================  =====  ======
async    camN     reset         pll:clocks.pll_core.LOCK,port:HOST_RESET_N           clocks.sync_camN.stage                    none   10.18
async    core     reset         pll:clocks.pll_core.LOCK,port:HOST_RESET_N           clocks.sync_core.stage                    none   9.42
async    core     two-flop      pll:clocks.pll_sdram.LOCK                            host.regs.sync_lock.chain                 11.11  5.17
async    core     two-flop      port:SPI_CS_N                                        host.spi.sync_pins.chain                  11.11  6.92
async    core     two-flop      port:SPI_MOSI                                        host.spi.sync_pins.chain                  11.11  6.29
async    core     two-flop      port:SPI_SCLK                                        host.spi.sync_pins.chain                  11.11  6.25
async    sdram    reset         pll:clocks.pll_sdram.LOCK,port:HOST_RESET_N          clocks.sync_sdram.stage                   none   8.31
camN     core     Gray FIFO     cam[N].capture.fifo.memory                           cam[N].capture.fifo.memory                11.11  in RAM
camN     core     Gray FIFO     cam[N].capture.fifo.wr_gray                          cam[N].capture.fifo.sync_wr_gray.chain    11.11  1.90
camN     core     handshake     cam[N].overlay.overlay.report_info                   cam[N].overlay.list.drawn_list_frame      11.11  2.08
camN     core     handshake     cam[N].overlay.overlay.report_info                   cam[N].overlay.list.drawn_output_frame    11.11  1.88
camN     core     handshake     cam[N].overlay.overlay.report_info                   cam[N].overlay.list.drawn_valid           11.11  1.75
camN     core     quasi-static  cam[N].capture.capture.fault_cause                   cam[N].capture.sync_fault.chain           11.11  1.89
camN     core     two-flop      cam[N].capture.bridge.b_state                        cam[N].capture.bridge.sync_into_a.chain   11.11  2.89
camN     core     two-flop      cam[N].capture.bridge.sync_into_b.chain              cam[N].capture.bridge.sync_into_a.chain   11.11  1.35
camN     core     two-flop      cam[N].capture.monitor.toggle                        cam[N].capture.monitor.sync_toggle.chain  11.11  1.66
camN     core     two-flop      cam[N].overlay.overlay.late_toggle                   cam[N].overlay.list.sync_in.chain         11.11  1.36
camN     core     two-flop      cam[N].overlay.overlay.list_req                      cam[N].overlay.list.sync_in.chain         11.11  1.60
camN     core     two-flop      cam[N].overlay.overlay.report_req                    cam[N].overlay.list.sync_in.chain         11.11  1.88
capture  sdram    Gray FIFO     memory.capture.fifo.memory                           memory.capture.fifo.rd_data               8.00   0.83
capture  sdram    Gray FIFO     memory.capture.fifo.wr_gray                          memory.capture.fifo.sync_wr_gray.chain    8.00   1.39
capture  sdram    two-flop      memory.capture.bridge.b_state                        memory.capture.bridge.sync_into_a.chain   8.00   1.97
capture  sdram    two-flop      memory.capture.bridge.sync_into_b.chain              memory.capture.bridge.sync_into_a.chain   8.00   1.46
core     camN     Gray FIFO     cam[N].capture.fifo.rd_gray                          cam[N].capture.fifo.sync_rd_gray.chain    11.11  2.28
core     camN     handshake     cam[N].overlay.list.list_info                        cam[N].overlay.overlay.frame_draw         11.11  7.21
core     camN     handshake     cam[N].overlay.list.list_info                        cam[N].overlay.overlay.list_count         11.11  2.15
core     camN     handshake     cam[N].overlay.list.list_info                        cam[N].overlay.overlay.list_slot          11.11  2.72
core     camN     handshake     cam[N].overlay.list.list_info                        cam[N].overlay.overlay.report_latest      11.11  6.43
core     camN     handshake     cam[N].overlay.ram.memory                            cam[N].overlay.ram.memory                 11.11  in RAM
core     camN     quasi-static  host.regs.overlay_colorN                             cam[N].overlay.overlay.sync_in.chain      13.33  3.05
core     camN     reset         cam[N].capture.monitor.lost,host.regs.reset_request  clocks.sync_camN.stage                    11.11  4.34
core     camN     two-flop      cam[N].capture.bridge.a_state                        cam[N].capture.bridge.sync_into_b.chain   11.11  2.92
core     camN     two-flop      cam[N].capture.bridge.sync_into_a.chain              cam[N].capture.bridge.sync_into_b.chain   11.11  1.76
core     camN     two-flop      cam[N].overlay.list.list_ack                         cam[N].overlay.overlay.sync_in.chain      11.11  1.60
core     camN     two-flop      cam[N].overlay.list.report_ack                       cam[N].overlay.overlay.sync_in.chain      11.11  1.95
core     camN     two-flop      host.regs.overlay_enable                             cam[N].overlay.overlay.sync_in.chain      11.11  2.06
core     sdram    Gray FIFO     memory.cmd_fifo.memory                               memory.cmd_fifo.rd_data                   8.00   0.83
core     sdram    Gray FIFO     memory.cmd_fifo.wr_gray                              memory.cmd_fifo.sync_wr_gray.chain        8.00   1.44
core     sdram    Gray FIFO     memory.rdata_fifo.rd_gray                            memory.rdata_fifo.sync_rd_gray.chain      8.00   1.58
core     sdram    Gray FIFO     memory.wdata_fifo.memory                             memory.wdata_fifo.memory                  8.00   in RAM
core     sdram    Gray FIFO     memory.wdata_fifo.wr_gray                            memory.wdata_fifo.sync_wr_gray.chain      8.00   1.71
core     sdram    reset         host.regs.reset_request                              clocks.sync_sdram.stage                   8.00   2.09
core     sdram    two-flop      memory.link_bridge.a_state                           memory.link_bridge.sync_into_b.chain      8.00   2.24
core     sdram    two-flop      memory.link_bridge.sync_into_a.chain                 memory.link_bridge.sync_into_b.chain      8.00   1.41
sdram    capture  Gray FIFO     memory.capture.fifo.rd_gray                          memory.capture.fifo.sync_rd_gray.chain    8.00   1.62
sdram    capture  phase         memory.capture.falling_strobe                        memory.capture.strobe_sample              4.10   1.43
sdram    capture  phase         sdram.dq_bit[*].falling_data                         sdram.dq_out_q                            4.10   1.98
sdram    capture  phase         sdram.dq_bit[*].falling_drive                        sdram.dq_release_q                        4.10   2.69
sdram    capture  two-flop      memory.capture.bridge.a_state                        memory.capture.bridge.sync_into_b.chain   8.00   2.94
sdram    capture  two-flop      memory.capture.bridge.sync_into_a.chain              memory.capture.bridge.sync_into_b.chain   8.00   1.88
sdram    core     Gray FIFO     memory.cmd_fifo.rd_gray                              memory.cmd_fifo.sync_rd_gray.chain        8.00   1.39
sdram    core     Gray FIFO     memory.rdata_fifo.memory                             memory.rdata_fifo.memory                  8.00   in RAM
sdram    core     Gray FIFO     memory.rdata_fifo.wr_gray                            memory.rdata_fifo.sync_wr_gray.chain      8.00   1.32
sdram    core     Gray FIFO     memory.wdata_fifo.rd_gray                            memory.wdata_fifo.sync_rd_gray.chain      8.00   1.34
sdram    core     two-flop      memory.controller.init_done                          memory.sync_ready.chain                   8.00   1.18
sdram    core     two-flop      memory.link_bridge.b_state                           memory.link_bridge.sync_into_a.chain      8.00   1.94
sdram    core     two-flop      memory.link_bridge.sync_into_b.chain                 memory.link_bridge.sync_into_a.chain      8.00   1.20
=======  =======  ============  ===================================================  ========================================  =====  ======

The targets were seen to fail on these planted faults.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Reported
   * - scheduler's ``frame_number`` port fed from the pixel-clock frame
       numbers (``make cdc-plant-top``, copy of ``pdet_top.v``)
     - ``unlisted crossing cam0 -> core unknown:
       cam[0].capture.capture.frame_number -> frames.number_q``, and the same
       for camera 1
   * - overlay enable line left out of the list
     - ``unlisted crossing core -> cam0 sync: host.regs.overlay_enable -> ...``
   * - camera 1 reset request listed as ``sync``
     - ``listed as sync, found reset``
   * - overlay colour of camera 1 listed as ``sync``
     - ``listed as sync, found quasi-static``
   * - capture FIFO write pointer listed as ``handshake`` in the
       ``capture_port`` section
     - ``listed as handshake, found gray`` for both cameras
   * - ``instance`` line of ``sdram_pads`` left out
     - ``unlisted crossing sdram -> capture phase:
       sdram.dq_bit[*].falling_data (64) -> sdram.dq_out_q``
   * - ``frame_draw`` net of camera 1 raised by 4.25 ns in a copy of the
       seed 1 SDF (``make cdc-plant-routed``)
     - ``routed 11.361 ns exceeds the 11.111 ns bound``

The inventory sees structure, not protocol. It cannot tell which data a
synchronizer protects, a toggle from a level, or whether a quasi-static word
really holds still, so those rest on the units' documents and testbenches.
The routed figures come from the worst corner of the SDF, with no clock-tree
insertion, and the SDF gives no setup time for the direct (``M``) input of a
flop, so most first stages are timed without one. Register names are read
from the RTL in the working tree, so run the routed checks on a build of the
same commit as its routes.
