Clock crossings and interface timing
====================================

nextpnr times each clock on its own and never sees a pin, so the project carries two kinds of
timing itself. Every path between two clocks is found in the synthesized netlist, checked against
a committed list of intended crossings and bounded in the routed delays. Every external interface
has a budget built from the I/O cell figures of the Trellis timing database (speed grade 8) and
from device and board figures that are assumed until the parts and the board are fixed. Assumed
figures are marked "(assumed)" wherever they appear.

Clocks
------

=====================  ==========  =======  ==================================================
Domain                 Frequency   Period   Relation
=====================  ==========  =======  ==================================================
core                   90 MHz      11.11    ``clk_core`` from PLL A, unrelated to the others
sdram                  125 MHz     8.00     ``clk_sdram``, PLL B ``CLKOP``
capture                125 MHz     8.00     ``clk_capture``, PLL B ``CLKOS``, 0.4 ns after
                                            ``clk_sdram``
cam0, cam1             75 MHz      13.33    ``CAMn_PCLK``, 74.25 MHz nominal
async                  none        none     pins without a clock and PLL lock outputs
=====================  ==========  =======  ==================================================

``clk_sdram`` and ``clk_capture`` come from one PLL, so a transfer between them is timed against
the phase offset. A rising ``clk_sdram`` edge is followed by a ``clk_capture`` edge only 0.4 ns
later, so every transfer into ``clk_capture`` leaves a flop on the falling edge of ``clk_sdram``
and has 4.4 ns to the next ``clk_capture`` edge. The tree skew between the two clocks is 0.3 ns
(assumed), which leaves 4.1 ns. Transfers back to ``clk_sdram`` would have 7.6 ns, but none exists
outside a FIFO. All other pairs are unrelated.

Crossing methods
----------------

``tools/cdc/crossings.py`` reads the yosys JSON after ``synth_ecp5`` and marks every flop, block
RAM port and distributed RAM write port whose data, enable or reset input depends on a flop,
RAM or pin of another domain. It traces through LUTs, carry chains, wide multiplexers and
distributed RAM read ports. A block RAM written on one clock and read on another is a crossing
of its own. Each crossing gets one of the methods below, and any other structure is unknown.

.. list-table::
   :header-rows: 1

   * - Method
     - Structure in the netlist
     - Routed bound
   * - two-flop
     - the first flop takes one bit from one other domain, has no enable and feeds only a
       second flop of its own domain
     - faster period
   * - Gray FIFO
     - a synchronizer of several bits whose source register passes the Gray test, or data and
       memory whose load is controlled by such a synchronizer
     - faster period
   * - handshake
     - data whose load is controlled by a one-bit synchronizer from the same source domain
     - faster period
   * - quasi-static
     - a synchronizer of several bits that can change together, so the receiver samples it at a
       safe time or waits for two equal samples
     - destination period
   * - phase
     - a transfer from a falling-edge flop of ``clk_sdram`` into ``clk_capture`` with no
       synchronizer
     - offset less 0.3 ns skew
   * - reset
     - a two-flop synchronizer whose every source enters the asynchronous set of both flops
     - none from a pin, the shorter period from a register

The Gray test simulates the source register and the flops that feed it directly for 256 random
lanes at once, with reset nets held inactive. It passes when no cycle changes two bits and every
bit changes at least once. A load counts as controlled when a synchronizer from the source domain
lies within five flops behind the enable or data path. Of those, only the synchronizers that share
the most hierarchy levels with the destination count, and only nets named in the RTL count as
reset nets.

The bound of a two-flop synchronizer, a Gray pointer or a handshake is one period of the faster
clock, so a pointer or request is never older than a cycle when it is sampled. A quasi-static
bus gets one destination period, because two equal samples of a bus whose bits arrive a period
apart could hold a mix of two values. Crossings from pins and PLL lock have no bound, as their
timing is that of the external interface. The routed figure is the clock-to-output of the source,
the routing and logic delays and the setup of the first destination flop, all taken from the SDF
that nextpnr writes for the routed design. The SDF has no arc from the write clock of a
distributed RAM to its read data, so ``tools/cdc/routed.py`` takes 0.717 ns from the ``SDPRAME``
cell of the Trellis database. A block RAM crossing has no routed path.

The bound of a phase crossing is the offset of its ``related`` line less the skew. The inventory
does not see which edge a flop uses, so a rising-edge source, which has only 0.4 ns, would pass
against the 4.1 ns meant for a falling-edge one. ``rtl/sdram/phase_check.py``, run by ``make
sdram-test``, therefore requires every source of a phase crossing to be a falling-edge flop and
every destination a rising-edge one. It failed as it should on a copy of ``sdram_pads`` with a
rising-edge stage.

Running the checks
------------------

==========================  ===========================================================================
Command                     What it does
==========================  ===========================================================================
``make cdc``                synthesizes each unit with crossings alone and checks it, then checks
                            ``pdet_top`` from ``make synth`` (about 20 s)
``make cdc-routed``         routes each unit out of context at its product clocks and checks every
                            crossing against its bound, then checks ``pdet_top`` on the route of
                            ``make pnr`` (about 2 minutes)
``make cdc-routed-seeds``   checks every crossing of ``pdet_top`` on each seed of ``make pnr-seeds``
``make cdc-selftest``       plants faults and requires each check to catch them
==========================  ===========================================================================

The targets are in ``flow/checks.mk`` and write under ``build/cdc/``. The inventory fails on an
unknown crossing, on a crossing missing from ``tools/cdc/crossings.txt``, on a listed crossing
that has gone, on a method that differs from the list and on a listed file that does not hold
the crossing. The routed check fails when a crossing exceeds its bound, when a listed
destination or source is not in the routed design or when a delay is missing from the SDF.

``tools/cdc/crossings.txt`` has one section per design, made of the lines below.

=================================================  ================================================
Line                                               Meaning
=================================================  ================================================
``design NAME``                                    starts the section of one synthesized top module
``clock DOMAIN MHZ NET...``                        product frequency of a domain and the nets or
                                                   ports that carry its clock
``port DOMAIN PATTERN...``                         domain of the input ports that match, ``async``
                                                   for pins without a clock
``related FROM TO OFFSET SKEW``                    a FROM edge is followed by a TO edge OFFSET ns
                                                   later, with SKEW ns between the two trees
``crossing FROM TO METHOD SOURCES DEST FILE``      one intended crossing
``instance PREFIX DESIGN UNIT=TOP...``             the crossings of DESIGN under PREFIX, with its
                                                   domains renamed
=================================================  ================================================

A crossing line names the source registers (comma separated), the destination register and the
file that implements the crossing, for example::

    crossing pixel core gray fifo.wr_gray fifo.sync_wr_gray.chain rtl/common/async_fifo.v

Registers are named by their hierarchical path in the flattened netlist, and the method is one
of ``sync``, ``gray``, ``handshake``, ``quasi-static`` and ``phase``. When you place a unit in
``pdet_top``, add an ``instance`` line to the ``pdet_top`` section, for example
``instance cam0_capture capture_port pixel=cam0 core=core``, and the unit's lines are expected
under that prefix. Lines whose sources are ports of the unit are not carried over, so you must
add a ``pdet_top`` line that names the register that drives the port. A crossing that synthesis
removes in the top level, for example behind an output that nothing reads, is then reported as
gone, and the section needs its own lines instead. ``python3 tools/cdc/crossings.py NETLIST
--design pdet_top --print-lines`` prints a line for every crossing it finds, which you can check
and copy into the list.

``make cdc-selftest`` ran these cases, and each check failed as it should.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Reported
   * - clock monitor samples the pixel toggle without its synchronizer (copy of
       ``capture_port``)
     - ``unknown crossing pixel -> core: monitor.toggle -> monitor.toggle_last``, and unlisted
   * - FIFO pointers left binary (copy of ``async_fifo`` in ``capture_port``)
     - both pointer synchronizers ``listed as gray, found quasi-static``, the FIFO memory
       unknown
   * - list without the clock monitor line and with one invented line
     - the ``monitor.toggle`` crossing unlisted, the invented line ``was not found``
   * - one Gray pointer net raised to 20 ns in a copy of the SDF
     - ``routed 20.395 ns exceeds the 11.111 ns bound``
   * - synchronizer cells renamed in a copy of the routed JSON
     - ``cannot be found in the routed design``

Crossing table
--------------

The figures come from one ``make cdc-routed`` run. Each unit was synthesized alone with
``synth_ecp5 -nowidelut`` and placed and routed out of context at its product clocks
(static placer, seed 1, one thread). ``pdet_top`` is the shell from ``make synth`` with the units
still tied off, routed with the frozen LPF on seed 1. Delays and bounds are in ns. "in RAM"
marks a block RAM crossing, and "at top" a source that is a port of the unit, whose figure comes
with the integrated top level. ``python3 tools/cdc/table.py`` prints the table from the
``delays.json`` files of the run.

============  =======  =======  ===========================================  ================================  ============  =====  ======
Run           From     To       Source                                       Destination                       Method        Bound  Routed
============  =======  =======  ===========================================  ================================  ============  =====  ======
capture_port  core     pixel    bridge.a_state                               bridge.sync_into_b.chain          two-flop      11.11  1.25
capture_port  core     pixel    bridge.sync_into_a.chain                     bridge.sync_into_b.chain          two-flop      11.11  0.97
capture_port  core     pixel    fifo.rd_gray                                 fifo.sync_rd_gray.chain           Gray FIFO     11.11  1.19
capture_port  pixel    core     bridge.b_state                               bridge.sync_into_a.chain          two-flop      11.11  1.24
capture_port  pixel    core     bridge.sync_into_b.chain                     bridge.sync_into_a.chain          two-flop      11.11  0.97
capture_port  pixel    core     fifo.memory                                  fifo.memory                       Gray FIFO     11.11  in RAM
capture_port  pixel    core     fifo.wr_gray                                 fifo.sync_wr_gray.chain           Gray FIFO     11.11  1.15
capture_port  pixel    core     monitor.toggle                               monitor.sync_toggle.chain         two-flop      11.11  0.91
capture_port  pixel    core     capture.fault_cause                          sync_fault.chain                  quasi-static  11.11  1.02
overlay_unit  core     pixel    list.list_info                               overlay.frame_draw                handshake     11.11  6.48
overlay_unit  core     pixel    list.list_info                               overlay.list_count                handshake     11.11  1.38
overlay_unit  core     pixel    list.list_info                               overlay.list_slot                 handshake     11.11  1.16
overlay_unit  core     pixel    list.list_info                               overlay.report_latest             handshake     11.11  5.92
overlay_unit  core     pixel    list.list_ack                                overlay.sync_in.chain             two-flop      11.11  0.99
overlay_unit  core     pixel    list.report_ack                              overlay.sync_in.chain             two-flop      11.11  1.28
overlay_unit  core     pixel    port:overlay_color                           overlay.sync_in.chain             quasi-static  13.33  at top
overlay_unit  core     pixel    port:overlay_enable                          overlay.sync_in.chain             two-flop      11.11  at top
overlay_unit  core     pixel    ram.memory                                   ram.memory                        handshake     11.11  in RAM
overlay_unit  pixel    core     overlay.report_info                          list.drawn_list_frame             handshake     11.11  1.13
overlay_unit  pixel    core     overlay.report_info                          list.drawn_output_frame           handshake     11.11  0.96
overlay_unit  pixel    core     overlay.report_info                          list.drawn_valid                  handshake     11.11  0.94
overlay_unit  pixel    core     overlay.late_toggle                          list.sync_in.chain                two-flop      11.11  0.76
overlay_unit  pixel    core     overlay.list_req                             list.sync_in.chain                two-flop      11.11  0.78
overlay_unit  pixel    core     overlay.report_req                           list.sync_in.chain                two-flop      11.11  0.94
sdram_pair    capture  sdram    capture.bridge.b_state                       capture.bridge.sync_into_a.chain  two-flop      8.00   1.38
sdram_pair    capture  sdram    capture.bridge.sync_into_b.chain             capture.bridge.sync_into_a.chain  two-flop      8.00   0.93
sdram_pair    capture  sdram    capture.fifo.memory                          capture.fifo.rd_data              Gray FIFO     8.00   0.83
sdram_pair    capture  sdram    capture.fifo.wr_gray                         capture.fifo.sync_wr_gray.chain   Gray FIFO     8.00   0.92
sdram_pair    core     sdram    cmd_fifo.memory                              cmd_fifo.rd_data                  Gray FIFO     8.00   0.83
sdram_pair    core     sdram    cmd_fifo.wr_gray                             cmd_fifo.sync_wr_gray.chain       Gray FIFO     8.00   0.97
sdram_pair    core     sdram    link_bridge.a_state                          link_bridge.sync_into_b.chain     two-flop      8.00   1.42
sdram_pair    core     sdram    link_bridge.sync_into_a.chain                link_bridge.sync_into_b.chain     two-flop      8.00   0.93
sdram_pair    core     sdram    rdata_fifo.rd_gray                           rdata_fifo.sync_rd_gray.chain     Gray FIFO     8.00   1.22
sdram_pair    core     sdram    wdata_fifo.memory                            wdata_fifo.memory                 Gray FIFO     8.00   in RAM
sdram_pair    core     sdram    wdata_fifo.wr_gray                           wdata_fifo.sync_wr_gray.chain     Gray FIFO     8.00   1.12
sdram_pair    sdram    capture  capture.bridge.a_state                       capture.bridge.sync_into_b.chain  two-flop      8.00   1.23
sdram_pair    sdram    capture  capture.bridge.sync_into_a.chain             capture.bridge.sync_into_b.chain  two-flop      8.00   0.94
sdram_pair    sdram    capture  capture.fifo.rd_gray                         capture.fifo.sync_rd_gray.chain   Gray FIFO     8.00   0.97
sdram_pair    sdram    capture  capture.falling_strobe                       capture.strobe_sample             phase         4.10   0.76
sdram_pair    sdram    core     cmd_fifo.rd_gray                             cmd_fifo.sync_rd_gray.chain       Gray FIFO     8.00   1.19
sdram_pair    sdram    core     link_bridge.b_state                          link_bridge.sync_into_a.chain     two-flop      8.00   1.42
sdram_pair    sdram    core     link_bridge.sync_into_b.chain                link_bridge.sync_into_a.chain     two-flop      8.00   0.97
sdram_pair    sdram    core     rdata_fifo.memory                            rdata_fifo.memory                 Gray FIFO     8.00   in RAM
sdram_pair    sdram    core     rdata_fifo.wr_gray                           rdata_fifo.sync_wr_gray.chain     Gray FIFO     8.00   1.11
sdram_pair    sdram    core     controller.init_done                         sync_ready.chain                  two-flop      8.00   0.92
sdram_pair    sdram    core     wdata_fifo.rd_gray                           wdata_fifo.sync_rd_gray.chain     Gray FIFO     8.00   1.12
host          async    core     port:locked_sdram                            regs.sync_lock.chain              two-flop      none   at top
host          async    core     port:spi_cs_n                                spi.sync_pins.chain               two-flop      none   at top
host          async    core     port:spi_mosi                                spi.sync_pins.chain               two-flop      none   at top
host          async    core     port:spi_sclk                                spi.sync_pins.chain               two-flop      none   at top
pdet_top      async    cam0     pll:clocks.pll_core.LOCK,port:HOST_RESET_N   clocks.sync_cam0.stage            two-flop      none   7.19
pdet_top      async    cam1     pll:clocks.pll_core.LOCK,port:HOST_RESET_N   clocks.sync_cam1.stage            two-flop      none   5.97
pdet_top      async    core     pll:clocks.pll_core.LOCK,port:HOST_RESET_N   clocks.sync_core.stage            two-flop      none   5.99
pdet_top      async    sdram    pll:clocks.pll_sdram.LOCK,port:HOST_RESET_N  clocks.sync_sdram.stage           two-flop      none   5.42
============  =======  =======  ===========================================  ================================  ============  =====  ======

The requests of every ``reset_bridge`` reach their synchronizer through one LUT that decodes
``a_state == ASK`` (and ``b_state``), and the check reports them as a source through logic. The
decode cannot glitch high, because every transition of the two state bits that ends in ``ASK``
or leaves it passes only through codes that decode low. The reset synchronizers take their
asynchronous set through the OR of lock, reset pin and request. A glitch there can only assert
a reset early or hold it, because the release needs two clock edges with the set low.

The table above holds the units synthesized alone. The crossings between units, those driven
by ports, and the write data and enable paths of ``sdram_pads`` appear only in ``pdet_top``, whose
list takes the units in through ``instance`` lines. Their bounds and routed figures are in the
clock section (clocks and resets specification, "Clock crossings"). The check cannot tell which
data a synchronizer protects, so every handshake and FIFO line of the list stands for a protocol
that the unit's own document describes.

I/O cell figures
----------------

The figures below are the minimum and maximum values in ``ECP5/timing/speed_8/cells.json`` of
the Trellis database. The database has one figure per I/O type, so drive strength and slew rate
are not reflected. nextpnr has no delay for the global clock trees, and neither has the database,
so clock insertion is either cancelled between two leaves of one tree or left as a variable.

=====================================  ==============  ======================================
Figure                                 Value (ns)      Database cell and arc
=====================================  ==============  ======================================
LVCMOS18 input buffer                  1.145 to 1.237  ``PIO:IOTYPE=LVCMOS18`` PAD to PADDI
LVCMOS33 input buffer                  0.921 to 0.970  ``PIO:IOTYPE=LVCMOS33`` PAD to PADDI
LVCMOS33 output buffer                 1.819 to 2.193  ``PIO:IOTYPE=LVCMOS33`` PADDO to PAD
LVCMOS33 output enable                 2.113 to 2.542  ``PIO:IOTYPE=LVCMOS33`` PADDT to PAD
input register setup and hold          0.317, 0.258    ``IOLOGIC:MODE=IREG`` DI
output register clock to output        1.018           ``IOLOGIC:MODE=OREG`` CLK to IOLDO
tristate register clock to output      0.763           ``IOLOGIC:MODE=TSREG`` CLK to IOLTO
``ODDRX1F`` clock to output            0.739 to 0.743  ``IOLOGIC:MODE=ODDRX1F`` CLK to IOLDO
=====================================  ==============  ======================================

The routed SDF of the closing run (commit 84ecf63, ``make pnr-seeds``, seed 1, ``routed.sdf``)
adds the routes between the I/O cells and the fabric. The I/O register routes are fixed by the
tile and the same on every run. The SPI routes depend on placement and hold for the closing run
only.

=========================================  ==============  ==============================================
Route                                      Value (ns)      SDF ``INTERCONNECT`` entry
=========================================  ==============  ==============================================
sensor pad to its input register           0.050           ``CAMn_D[i]$tr_io/O`` to ``$IOL/PADDI``
pixel clock pad to its clock buffer        0.250           ``CAMn_PCLK$tr_io/O`` to
                                                           ``$gbuf$CAMn_PCLK$TRELLIS_IO_IN/CLKI``
clock buffer to every register of a tree   0               ``$gbuf$.../CLKO`` to ``.../CLK``
output register to its pad                 0.100           ``$IOL/IOLDO`` to ``$tr_io/IOLDO``
``SPI_SCLK`` pad to its synchronizer       5.520 to 6.156  ``SPI_SCLK$tr_io/O`` to
                                                           ``host.spi.sync_pins.chain_TRELLIS_FF_Q/M``
``SPI_MOSI`` pad to its synchronizer       5.696 to 6.397  ``SPI_MOSI$tr_io/O`` to ``..._FF_Q_2/M``
``SPI_CS_N`` pad to its synchronizer       4.886 to 5.407  ``SPI_CS_N$tr_io/O`` to ``..._FF_Q_1/M``
MISO register to its pad                   6.160 to 7.012  ``host.spi.spi_miso_TRELLIS_FF_Q/Q`` to
                                                           ``SPI_MISO$tr_io/I``
=========================================  ==============  ==============================================

The same SDF gives a fabric flip-flop 0.329 to 0.395 ns from clock to output, no setup and up to
0.231 ns of hold at its ``M`` input.

The budgets below use the following assumed figures as well.

.. list-table::
   :header-rows: 1

   * - Figure (assumed)
     - Value
   * - pixel clock duty cycle
     - 45 to 55%
   * - sensor data change after the falling PCLK edge
     - 0.5 to 5.0 ns
   * - skew between PCLK and data on the sensor board
     - 0.5 ns
   * - video receiver setup and hold
     - 1.5 and 1.0 ns
   * - skew between video clock and data on the board
     - 0.5 ns
   * - skew between two leaves of one clock tree
     - 0.1 ns
   * - skew between the ``clk_sdram`` and ``clk_capture`` trees
     - 0.3 ns
   * - SDRAM trace delay each way
     - 0.5 ns
   * - skew between two SDRAM traces
     - 0.2 ns
   * - SDRAM tAC, tOH, tIS and tIH
     - 5.4, 2.7, 1.5 and 0.8 ns
   * - delay difference between two output buffers of one type in one bank, which track
     - 0 ns
   * - ``SPI_MISO`` slow slew at 4 mA, beyond the database figure
     - 2.0 ns
   * - SPI board delay, also taken as the skew between two SPI traces
     - 1.0 ns
   * - SPI host setup
     - 10.0 ns

Where each budget is checked
----------------------------

Every budget below stands on the database and SDF figures above and on assumed board and device
figures. On a board you measure each interface at the FPGA balls or the device pins with an
oscilloscope of at least 1 GHz bandwidth, triggered on the clock of the interface.

.. list-table::
   :header-rows: 1

   * - Interface
     - Smallest margin (ns)
     - Measured at
     - Figures re-read from
   * - sensor input
     - 0.04
     - ``CAMn_PCLK`` against ``VIDn_PCLK`` at the FPGA (insertion), ``CAMn_D`` and ``CAMn_DE``
       against ``CAMn_PCLK`` at the FPGA
     - routed SDF (pad routes above)
   * - video output
     - 3.25 (camera 1)
     - ``VIDn_D`` and ``VIDn_DE`` against ``VIDn_PCLK`` at the receiver
     - routed SDF (output register routes)
   * - SDRAM command
     - 1.55 (``SDRAM_DQM``)
     - command, address and ``SDRAM_DQM`` pins against ``SDRAM_CLK`` at each device
     - none, every term is an I/O cell or board figure
   * - SDRAM write data
     - 0.85
     - ``SDRAM_DQ`` against ``SDRAM_CLK`` at each device, first word of a burst
     - ``make cdc-routed`` and ``timing.txt`` of each routed run (crossing into
       ``clk_capture``)
   * - SDRAM read
     - 1.33
     - ``SDRAM_DQ`` and ``SDRAM_CLK`` at the FPGA during a read burst
     - ``make sdram-test`` (capture window)
   * - SPI
     - 2.43 (MISO held, seed 2 of commit aa15146)
     - ``SPI_SCLK``, ``SPI_MOSI`` and ``SPI_MISO`` at the FPGA and at the host
     - ``make spi-budget-seeds`` on every routed seed, ``make host-test``

Sensor input
------------

The sensor launches data on the falling edge of PCLK (assumed), and the input register of each
I/O cell samples it on the rising edge of ``CAMn_PCLK`` after the global clock tree
(``camera_pads``). At 75 MHz with a 45% duty cycle the low and high times are 6.00 ns each at
least.

====================================================  ===========  ===========
Term                                                  Setup        Hold
====================================================  ===========  ===========
PCLK low time before, high time after the edge        6.00         6.00
sensor data change (assumed)                          -5.00        +0.50
board skew (assumed)                                  -0.50        -0.50
margin at the FPGA pins                               0.50         6.00
mismatch of two LVCMOS18 input buffers                -0.09        -0.09
pad to input register route (SDF)                     -0.05        +0.05
input register setup and hold                         -0.32        -0.26
clock insertion after the PCLK input buffer           +Tins        -Tins
margin                                                0.04 + Tins  5.70 - Tins
====================================================  ===========  ===========

The sensor bus is sampled correctly for any clock insertion Tins from 0 to 5.65 ns, with at least
0.04 ns left at either end. Tins is the path from the PCLK input buffer through the primary clock
input, the clock buffer and the global tree to the input registers. Neither nextpnr nor the
Trellis database gives it. In the routed SDF of the closing run the pad to clock buffer entry
(``CAM0_PCLK$tr_io/O`` to ``$gbuf$CAM0_PCLK$TRELLIS_IO_IN/CLKI``, and the same for camera 1) is a
fixed 0.250 ns, the ``DCCA`` cell of the clock buffer has a zero ``CLKI`` to ``CLKO`` path, and
every ``$gbuf$CAMn_PCLK$TRELLIS_IO_IN/CLKO`` to ``CAMn_D[i]$tr_io$IOL/CLK`` entry is 0. The
interconnect file of the database (``ECP5/timing/speed_8/interconnect.json``) has no global clock
wires at all. The range 0 to 5.65 ns therefore stays, and Tins must be measured on the board
before you rely on this margin.

Every ``VIDn_PCLK`` is an ``ODDRX1F`` on the same global tree, so it brings the insertion out to a
pin. Trigger on the rising edge of ``CAMn_PCLK`` at its ball (N6 for camera 0, H2 for camera 1)
and measure the falling edge of ``VIDn_PCLK`` at its ball (A2, E10) as Tvid. Then::

    Tins = Tvid - (1.145 to 1.237) - (0.739 to 0.743) - 0.100 - (1.819 to 2.193)

for the LVCMOS18 input buffer, the ``ODDRX1F``, the route to the pad and the LVCMOS33 output
buffer. The result carries 0.47 ns of spread from the database corners. The input registers of
the sensor and the ``ODDRX1F`` sit on different leaves of one tree, which differ by the assumed
leaf skew of 0.1 ns.

Video output
------------

Each video output register launches on the rising edge of ``CAMn_PCLK``, and ``VIDn_PCLK`` from
an ``ODDRX1F`` rises at the falling edge, so the receiver samples in the middle of the bit. Both
registers sit on the same clock tree, and their 0.100 ns routes to the pads are equal and cancel.
Every video pin of camera 0 is in bank 0, where the LVCMOS33 buffers are taken to track
(assumed). ``VID1_PCLK`` is in bank 0 and ``VID1_D[15:8]`` are in bank 1, so camera 1 is charged
the whole spread of the buffer (1.819 to 2.193 ns).

====================================================  ========  ========
Term                                                  Setup     Hold
====================================================  ========  ========
PCLK high time before, low time after the video edge  6.000     6.000
``ODDRX1F`` against output register                   -0.279    +0.275
LVCMOS33 buffers in two banks (camera 1)              -0.374    -0.374
leaf skew (assumed)                                   -0.100    -0.100
board skew (assumed)                                  -0.500    -0.500
receiver setup and hold (assumed)                     -1.500    -1.000
margin, camera 0                                      3.621     4.675
margin, camera 1                                      3.247     4.301
====================================================  ========  ========

SDRAM command
-------------

Commands, addresses and masks leave output registers on ``clk_sdram``, and each ``SDRAM_CLK``
leaves an ``ODDRX1F`` on the same clock, inverted, so the device samples half a period (4.0 ns)
after the command changes. The clocks and the command and address pins are all in bank 1, where
their LVCMOS33 buffers are taken to track (assumed). ``SDRAM_DQM`` sits with the data in banks 2
and 3 but is launched like a command bit, so this budget covers it with the whole spread of the
buffer (1.819 to 2.193 ns).

====================================================  ========  ========
Term                                                  Setup     Hold
====================================================  ========  ========
half period                                           4.000     4.000
``ODDRX1F`` against output register                   -0.279    +0.275
LVCMOS33 buffers in two banks (``SDRAM_DQM``)         -0.374    -0.374
leaf skew (assumed)                                   -0.100    -0.100
trace skew (assumed)                                  -0.200    -0.200
device tIS and tIH (assumed)                          -1.500    -0.800
margin, command and address                           1.921     3.175
margin, ``SDRAM_DQM``                                 1.547     2.801
====================================================  ========  ========

SDRAM write data
----------------

Write data and the DQ enables leave the controller on the same ``clk_sdram`` edge as the command
bits. In ``sdram_pads`` they pass the rising-edge stage that the command bits also pass, then a
flop on the falling edge of ``clk_sdram``, and enter the output and tristate registers of the I/O
cells on the ``clk_capture`` edge 0.4 ns after the next rising edge, the edge on which the command
register launches the command. The device samples data and
command at the device clock edge of that ``clk_sdram`` edge, 4.0 ns later plus the ``ODDRX1F``,
and the data change again at the next ``clk_capture`` edge, 8.4 ns after the rising edge. The
clocks are in bank 1 and every ``SDRAM_DQ`` pin is in bank 2 or 3, so the budget takes the whole
spread of the LVCMOS33 output buffer (1.819 to 2.193 ns) between them.

====================================================  ========  ========
Term                                                  Setup     Hold
====================================================  ========  ========
device edge less launch edge, next launch less edge   3.600     4.400
``ODDRX1F`` against output register                   -0.279    +0.275
LVCMOS33 buffers in two banks                         -0.374    -0.374
tree skew (assumed)                                   -0.300    -0.300
trace skew (assumed)                                  -0.200    -0.200
device tIS and tIH (assumed)                          -1.500    -0.800
margin                                                0.947     3.001
====================================================  ========  ========

The first word of a burst is on the pin only once the driver is on. The tristate register
(0.763 ns) and the LVCMOS33 enable (2.113 to 2.542 ns) turn it on at most 3.305 ns after the
``clk_capture`` edge, 0.094 ns after the data (1.018 and 2.193 ns), so the first word has 0.853 ns
of setup.

The bus changes direction without overlap. Times below are at the device pins, from the edge on
which the first command leaves its pad register.

============================================================  ==========  ==========
Turnaround                                                    Released    Driven
============================================================  ==========  ==========
READ, then WRITE six clocks later (controller minimum)        44.94       51.78
WRITE, then READ two clocks later (next burst)                20.21       40.16
============================================================  ==========  ==========

After a read the devices release DQ tHZ (5.4 ns, assumed) after the edge of the second word, and
the FPGA drivers of the WRITE turn on at the earliest 0.4 + 0.763 + 2.113 + 0.5 ns after its pad
edge. After a write the FPGA drivers turn off at the latest 0.763 + 2.542 + 0.5 ns after the
release edge, 16.4 ns after the WRITE, and the devices drive no earlier than tLZ (1.0 ns, assumed)
after the device edge before the first read word.

SDRAM read capture
------------------

The device drives read data tAC after its clock edge and holds it tOH after the next one. Its
clock edge comes 4.0 ns after the internal ``clk_sdram`` edge, plus the ``ODDRX1F``, its 0.100 ns
route to the pad, the LVCMOS33 output buffer and the trace, which is 7.158 to 7.536 ns. The data
then pass the trace, the LVCMOS33 input buffer and the 0.050 ns pad route to the DQ input
register, which samples on the ``clk_capture`` edge two periods and 0.4 ns after the internal
edge.

====================================================  ==============
Term                                                  Value (ns)
====================================================  ==============
device clock edge after the internal edge             7.158 to 7.536
data valid at the input register from                 14.456
data valid at the input register until                19.329
``clk_capture`` sampling edge                         16.400
setup margin (tree skew, register setup)              1.327
hold margin (tree skew, register hold)                2.371
====================================================  ==============

A longer trace moves the read window later by twice its extra delay, so the setup margin allows
0.66 ns more trace each way than the assumed 0.5 ns. The write data margins do not depend on the
trace, because clock and data travel together.

Capture phase
-------------

An ECP5 I/O cell has one clock input for its input, output and tristate registers. The Trellis
database gives each side of the cell only a choice between that clock and its inverse
(``CLKIMUX`` and ``CLKOMUX``), and the nextpnr packer stops on two clocks in one cell. The inverse
would launch write data 4.4 ns after the internal edge, within 0.4 ns of the device edge, so every
DQ register runs on the rising edge of ``clk_capture`` and one phase serves the read capture and
the write data. Each step of 0.2 ns later adds 0.2 ns of read setup and takes 0.2 ns of write
setup. The table gives the margins near the balance point in ns, worked as in the two budgets
above, with the first write word behind the enable.

=====  ==========  =========  ===========  ==========  ========
Phase  Read setup  Read hold  Write setup  Write hold  Smallest
=====  ==========  =========  ===========  ==========  ========
0.2    1.13        2.57       1.05         2.80        1.05
0.4    1.33        2.37       0.85         3.00        0.85
0.6    1.53        2.17       0.65         3.20        0.65
0.8    1.73        1.97       0.45         3.40        0.45
=====  ==========  =========  ===========  ==========  ========

The design uses 0.4 ns (``CLKOS_CPHASE`` 2, ``CLKOS_FPHASE`` 2). Its smallest margin, the
0.85 ns of the first write word, is 0.20 ns below that of 0.2 ns, where read and write setup come
closest. In exchange, its read setup of 1.33 ns, against 1.13 ns at 0.2 ns, allows for traces
longer than assumed.

Read delay
----------

The controller's strobe must reach the capture FIFO with the first word of a burst. The table
follows a READ that enters the command register of the controller on edge n, with CAS latency 3.

=====================================================  ============================================
Step                                                   Edge
=====================================================  ============================================
READ in the rising-edge stage of ``sdram_pads``        n + 1
READ in the command pad register, at the devices       n + 2, device edge 7.16 to 7.54 ns later
first word driven by the devices                       after the device edge of n + 4
first word in the DQ input registers                   ``clk_capture`` edge 0.4 ns after n + 6
``capture_strobe`` high (``READ_DELAY`` 5)             after n + 5 and n + 6
strobe in the falling-edge flop of ``sdram_capture``   falling edge after n + 5
strobe in ``strobe_sample``                            ``clk_capture`` edge 0.4 ns after n + 6
=====================================================  ============================================

The strobe and the first word are therefore taken on the same ``clk_capture`` edge and enter the
capture FIFO together on the next one. Counted from edge n, the word needs two edges through the
pads, CAS latency - 1 edges in the devices and two more from the internal edge of n + 4 to the
sampling edge, which comes 16.4 ns after it (see the read capture budget above), six edges in all. The strobe needs
``READ_DELAY`` edges and one more through its falling-edge flop, so ``READ_DELAY`` is 5, CAS
latency + 2. Without the rising-edge stage of the pads it would be CAS latency + 1. The controller
parameters are in ``doc/spec/sdram.rst``.

Transfers into the capture clock
--------------------------------

Three transfers go from ``clk_sdram`` into ``clk_capture``: the write data and the DQ enables in
``sdram_pads`` and the read strobe in ``sdram_capture``. The controller clears the enables in
reset, so the I/O registers have no reset and no reset crosses. Each transfer has two steps.

==================================================  ===========  ====================================
Step                                                Budget (ns)  Checked by
==================================================  ===========  ====================================
rising ``clk_sdram`` register to falling-edge flop  4.0          nextpnr, half period of
                                                                 ``clk_sdram``
falling-edge flop to ``clk_capture`` register       4.1          ``make cdc-routed`` and the
                                                                 ``clk_sdram>clk_capture`` line of
                                                                 ``flow/timing_targets.txt``
==================================================  ===========  ====================================

The hold check of the second step falls on the ``clk_capture`` edge 3.6 ns before the launch.
``flow/hold_check.py`` times it from the ``phase`` and ``skew`` lines of
``flow/timing_targets.txt`` (see "Checks of every routed run" below). nextpnr times only the first
step. Because the write data and enables pass the rising-edge stage of the pads first, that half
period runs between two flops of the pads and carries no route from the controller. In the
``make cdc-routed`` run above the strobe takes 0.76 ns against its 4.10 ns bound. In the two
whole-image runs of the second round of fixes (``runs/pnr/README.rst``) the slowest transfer was
a DQ enable into its tristate register, 2.85 ns on seed 1 and 3.00 ns on seed 2. In the closing
run (seed 1) the slowest transfer took 2.55 ns, into the tristate register of ``SDRAM_DQ[0]``.

SPI
---

The three SPI inputs pass one two-flop synchronizer in the core clock (``spi_port``), so the port
needs no timing relation between SCLK and the core. MOSI is taken from the same core sample as
the first high sample of SCLK, and MISO is a core register. A level that reaches a synchronizer
flop inside the hold window of an edge may be taken on that edge, and one that just misses an edge
is taken a core period later, so every requirement on the inputs carries one core period or the
hold window.

The paths from the pins to the synchronizer are the LVCMOS33 input buffer and the routed SPI
routes. In the closing run (commit 84ecf63, seed 1) they take ``SPI_SCLK`` 6.441 to 7.126 ns,
``SPI_MOSI`` 6.617 to 7.367 ns and ``SPI_CS_N`` 5.807 to 6.377 ns. The flop hold is 0.231 ns and
the setup 0. The two tables below give the figures of that run.

============================  ========================================================  ======  =========
Requirement at the FPGA pins  Terms (ns)                                                Needed  Interface
============================  ========================================================  ======  =========
MOSI setup before SCLK rise   7.367 - 6.441 + 0.231 + leaf skew 0.10 + board skew 1.00  2.26    5
MOSI hold after SCLK rise     11.111 + 7.126 - 6.617 + 0.231 + 0.10 + 1.00              12.95   25
SCLK high time and low time   11.111 + 0.231 + SCLK path spread 0.685 + 1.00            13.03   83
CS_N fall to first SCLK rise  11.111 + 6.377 - 6.441 + 0.231 + 0.10 + 1.00              12.38   83
last SCLK rise to CS_N rise   11.111 + 7.126 - 5.807 + 0.231 + 0.10 + 1.00              13.76   83
CS_N high between selects     11.111 + 0.231 + CS_N path spread 0.570 + 1.00            12.91   100
============================  ========================================================  ======  =========

The CS_N rows hold because a select starts only in the core cycle after CS_N is seen low, and a
byte is taken only while CS_N is still seen low.

MISO must settle within half an SCLK period after the falling edge, 83.33 ns at 6 MHz. The MISO
register changes on the second core edge after the one that first samples SCLK low.

====================================================  ==========
Term                                                  Value (ns)
====================================================  ==========
SCLK input buffer and route to the synchronizer       7.13
wait for the first edge that samples SCLK low         11.11
two more core edges to the MISO register              22.22
leaf skew (assumed)                                   0.10
MISO register clock to output                         0.40
route to the pad                                      7.01
LVCMOS33 output buffer                                2.19
slow slew at 4 mA (assumed)                           2.00
MISO valid at the FPGA pin                            52.16
board delay and host setup (assumed)                  11.00
total                                                 63.16
margin at 6 MHz                                       20.17
====================================================  ==========

The earliest change of MISO is 6.441 - 0.231 + 22.222 + 0.329 + 6.160 + 1.819 = 36.74 ns after
the falling edge.

The figures of the interface guide do not follow one run. Each SPI input (buffer and route) and
the MISO register's route to its pad are budgeted at 4.5 to 8.5 ns, where five routed runs gave
5.1 to 7.5 ns. The latest MISO change at the pin is then 8.5 + 11.11 + 22.22 + 0.10 + 0.40 + 8.5 +
2.19 + 2.00 = 55.02 ns, given as 56 ns, and the earliest 4.5 - 0.231 + 22.222 + 0.329 + 4.5 +
1.819 = 33.14 ns, given as 33 ns. An earlier version of the guide gave the closing run's own
figures rounded (53 and 36 ns), which the route of another seed missed (table below).

``make host-test`` checks the register timing without the pads, and saw MISO settle 50.0 ns or
more before every rising SCLK edge at 6 MHz, which agrees with the 33.33 ns of the three core
edges.

Check of every routed run
~~~~~~~~~~~~~~~~~~~~~~~~~

The routes differ from run to run, so ``tools/spi_budget.py`` computes both tables again from the
routed SDF of a run. It follows each SPI input from its pad buffer (``SPI_SCLK$tr_io/O``) to the
one flop of ``host.spi.sync_pins`` that it drives, and the MISO register from its ``Q`` to
``SPI_MISO$tr_io/I``. From the SDF it takes the minimum and maximum of each of these four routes,
the clock to output of the MISO register and the setup and hold of the synchronizer flops, and it
checks that each of these flops is clocked by ``clk_core``. The buffer figures are those of the
database table above, the core period and the leaf skew come from ``flow/timing_targets.txt`` and
the limits from the SPI table of the interface guide. The check fails when a requirement needs
more than its interface figure, when MISO can change later or earlier after the falling SCLK edge
than the guide's figures (56 and 33 ns), or when the MISO margin at 6 MHz is negative. It also fails when a pad, a
flop, a route or a delay is missing from the SDF, when the SDF is cut short and when the interface
table cannot be read. The 52 ns from ``SPI_CS_N`` rising to MISO low is not computed by the check.

==============================  =============================================================
Command                         What it does
==============================  =============================================================
``make spi-budget-seeds``       the check on ``FLOW_BUILD/sweep/seedN/routed.sdf`` of every seed
                                of ``make pnr-seeds``, each seed checked even when another
                                fails, reports in ``build/spi/seedN/budget.txt`` (about 25 s a
                                seed)
``make spi-budget-selftest``    the check on a small SDF with the routes of the closing run,
                                which must give the figures of the two tables above, and on
                                copies with the MOSI route raised past its setup budget, the MISO
                                route raised past its valid time, the ``SPI_CS_N`` route or the MISO clock
                                to output removed, and the file cut short, and with a row of the
                                interface table removed (part of ``make test``, about 2 s)
``make spi-budget-plant``       the same broken copies made from the routed SDF of the committed
                                seed of ``make pnr-seeds``
==============================  =============================================================

The routed run of commit aa15146, seeds 1 to 4, gives the figures below, in ns. Against the
guide's earlier figures seed 2 failed: its SCLK path and MISO route are the shortest of the four,
so MISO can change 35.43 ns after the falling SCLK edge, 0.57 ns before 36 ns, and seed 1 kept
only 0.67 ns below 53 ns. With the route budget above every seed passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Interface
   * - ``SPI_SCLK`` input buffer and route
     - 6.210 to 6.812
     - 5.656 to 6.306
     - 5.865 to 6.428
     - 5.695 to 6.389
     -
   * - ``SPI_MOSI`` input buffer and route
     - 5.878 to 6.491
     - 5.158 to 5.669
     - 6.143 to 6.769
     - 5.740 to 6.335
     -
   * - ``SPI_CS_N`` input buffer and route
     - 5.882 to 6.545
     - 5.126 to 5.647
     - 6.115 to 6.708
     - 5.336 to 5.925
     -
   * - MISO register to its pad
     - 6.644 to 7.498
     - 5.636 to 6.417
     - 6.482 to 7.323
     - 6.480 to 7.367
     -
   * - MOSI setup before SCLK rise
     - 1.61
     - 1.34
     - 2.24
     - 1.97
     - 5
   * - MOSI hold after SCLK rise
     - 13.38
     - 13.59
     - 12.73
     - 13.09
     - 25
   * - SCLK high time and low time
     - 12.94
     - 12.99
     - 12.91
     - 13.04
     - 83
   * - CS_N fall to first SCLK rise
     - 12.78
     - 12.43
     - 13.29
     - 12.67
     - 83
   * - last SCLK rise to CS_N rise
     - 13.37
     - 13.62
     - 12.76
     - 13.50
     - 83
   * - CS_N high between selects
     - 13.01
     - 12.86
     - 12.94
     - 12.93
     - 100
   * - MISO valid at the FPGA pin
     - 52.33
     - 50.74
     - 51.77
     - 51.78
     - 56 at most
   * - earliest MISO change
     - 36.99
     - 35.43
     - 36.49
     - 36.31
     - 33 at least
   * - MISO margin at 6 MHz
     - 20.00
     - 21.59
     - 20.56
     - 20.56
     - 0 at least
   * - result
     - pass
     - fail
     - pass
     - pass
     -

Checks of every routed run
--------------------------

``make pnr`` places and routes ``pdet_top`` on the committed seed (``SEED``, default 1) into
``build/flow/full/seedN``, and ``make -j4 pnr-seeds`` does the same for ``SEEDS`` (1 to 4) side by
side into ``build/flow/full/sweep/seedN``. Each run keeps ``pnr.log``, ``report.json``,
``routed.json``, ``routed.sdf`` and ``placement.png``. nextpnr exits with 1 when a clock misses
its target but still writes the routed design, the SDF and the report, so the checks below run on
every run that finishes, failed or not, and ``placement.png`` always shows the routed placement.
The picture carries its label (``routed placement`` or ``placement only, not routed``) in a PNG
text chunk, and ``flow/placement_png.py`` prints it.

======================================  ===========================================================
Check                                   Fails when
======================================  ===========================================================
``flow/timing_report.py``               a clock of ``flow/timing_targets.txt`` misses its target,
                                        is missing from the report or was constrained at another
                                        frequency, a clock in the report has no target, the
                                        ``clk_sdram>clk_capture`` crossing exceeds 4.1 ns, or a PLL
                                        input is not constrained at 25 MHz
``flow/hold_check.py``                  the nextpnr log reports a hold violation or holds no timing
                                        analysis, an endpoint has negative hold slack in the SDF,
                                        or the SDF cannot be read to its end
``flow/reset_check.py``                 a register drives the reset of flip-flops in two units
======================================  ===========================================================

A run passes only when nextpnr exits with 0 and both routed checks pass. A run that is still going
after ``FLOW_PNR_TIMEOUT`` (default ``90m``) is stopped by ``timeout`` and recorded as
``TIMEOUT``, which counts as a failure. Every place and route command runs
``flow/floorplan.py`` with the block RAM anchors that ``FLOW_ANCHORS`` names (default
``constraints/anchors.txt``), and ``FLOW_PNR_EXTRA`` is passed to it, for example
``make pnr FLOW_PNR_EXTRA="--router router2"``. Each run folder
holds ``status``, ``nextpnr.rc``, ``seconds``, ``timing.txt`` and ``hold.txt``, and
``flow/seed_summary.py`` prints one line a seed with its status, the Fmax of every clock, the
worst hold slack, the LUT, flip-flop, block RAM and multiplier use and the time taken.

Hold
~~~~

nextpnr prints hold violations only when it finds one, and it times them with one routing delay
for both limits. The SDF that it writes carries every routing and cell delay as min:typ:max and
the hold requirement of every clocked input, both from the Trellis database of speed grade 8.
``flow/hold_check.py`` takes the minimum of each delay and the largest hold requirement,
propagates the earliest arrival from every clock pin through routing and logic, and compares it
with the hold edge of the capturing register. Between two registers of one clock the hold edge is
the launch edge, or the edge half a period before it when the two use opposite edges. Between
``clk_sdram`` and ``clk_capture`` the check places the edges by the ``phase`` line (0.4 ns) and
takes off the skew line of the pair (0.3 ns). Paths between unrelated clocks are left to the
crossing checks above.

===============================  ===============  ==================================
Input                            Hold (ns)        Database cell
===============================  ===============  ==================================
flip-flop DI, M and CE           0.232, 0.231,    ``SLOGICB``
                                 0.116
flip-flop LSR                    0                ``SLOGICB``
distributed RAM WAD and WD       0.278, 0.224     ``SDPRAME``
block RAM inputs                 0.005 to 0.323   ``DP16KD``
I/O registers                    0                ``IOLOGIC``
===============================  ===============  ==================================

The global clock nets have no delay in the SDF, so the check takes the assumed leaf skew of
0.1 ns (the ``skew leaf`` line) off every path within one tree. The clock to output of a
flip-flop is at least 0.329 ns, so a path within one tree fails hold only through a larger skew,
which neither nextpnr nor the database gives, or at a block RAM input behind a fast route.

Resets
~~~~~~

``make synth`` runs ``flow/reset_check.py`` on the netlist it writes. The check finds the units
from the scope cells that yosys leaves when it flattens (every instance of ``pdet_top`` except the
clocks, the pads and the ``reset_pipe`` copies). A flip-flop belongs to the unit whose modules
hold its source line, because yosys may name a register after the port of another unit that it
feeds. For each flip-flop of a unit it follows the LSR input back
through logic to registers, and does the same for every input port of the unit whose name is a
reset (``rst``, ``camera_rst``, ``sdram_rst`` and so on), which also covers resets that synthesis
moved into the data logic. A register counts as a reset driver only when a net named as a reset
leaves it, because synthesis also maps synchronous clears of data (a frame start, a flush) to LSR.
The check fails when one reset driver serves flip-flops of two units, when a flip-flop cannot be
given a unit, or when the netlist has no scope cells. ``make reset-check`` prints the reset
drivers of every unit as well.

Self-test
~~~~~~~~~

``make flow-selftest`` runs ``flow/test_checks.py`` on the routed run of the committed seed. It
requires the timing report to fail exactly the clocks that nextpnr failed in that run, runs every
check on broken copies of the report, the targets, the SDF, the log, the netlist and the packed
design, and routes the netlist once with ``clk_sdram`` raised to 400 MHz in a copy of the LPF. Add
more routed runs with ``FLOW_SELFTEST_RUNS="--met RUN --missed RUN"``, and route a smaller netlist
with the raised LPF with ``--routed-netlist``. Two runs were made, both with the netlist that
keeps every ``reset_pipe`` copy for the reset cases, and every case gave the expected result.

========================================================  =====================  =====  =======
Routed run of the test                                    Other runs             Cases  Minutes
========================================================  =====================  =====  =======
SDRAM probe, seed 1 (raised LPF routed on its netlist)    both seeds of the      30     2.9
                                                          second round, missed
full image, second round of fixes, seed 1 (raised LPF     SDRAM probe, met       27     5.9
left out)
========================================================  =====================  =====  =======

Results
~~~~~~~

These runs were made on existing netlists and routed runs, on short routes of the SDRAM probe and
on one whole-image ``make pnr`` of a netlist synthesized from RTL changes that were not yet
committed (every ``reset_pipe`` copy kept). That route is not a release figure, because it did
not come from a commit.

=================================================  ===================  ==============================
Input                                              Check                Result
=================================================  ===================  ==============================
full image, second round of fixes, seed 1          timing report        fails, ``clk_core`` 74.53 MHz
                                                                        and ``clk_sdram`` 118.48 MHz,
                                                                        ``clk_capture`` 205.85 MHz
                                                                        passes
same run                                           hold                 passes, 120,406 endpoints,
                                                                        worst 0.217 ns (``clk_core``)
same run, seed 2                                   hold                 passes, worst 0.217 ns
same SDF with every flip-flop hold at 20 ns        hold                 fails
full image, uncommitted RTL with every             ``make pnr``         passes, nextpnr exit 0,
``reset_pipe`` copy kept, seed 1                                        ``clk_core`` 96.31,
                                                                        ``clk_sdram`` 135.46,
                                                                        ``clk_capture`` 190.04,
                                                                        ``CAM0_PCLK`` 113.90,
                                                                        ``CAM1_PCLK`` 76.18 MHz,
                                                                        crossing 2.73 ns, hold worst
                                                                        0.217 ns, 72 minutes,
                                                                        ``placement.png`` of the
                                                                        routed design
SDRAM probe (an earlier top level with the shell   ``make pnr``         passes, every clock met,
and the SDRAM pair only), seed 1                                        hold worst 0.259 ns, 75 s
SDRAM probe, ``make pnr-seeds`` on seeds 1 to 4,   seed summary         seeds 1 and 4 pass, seeds 2
seeds 2 and 3 with ``FLOW_PNR_TIMEOUT=40s``                             and 3 recorded as ``TIMEOUT``
netlist of the first whole-image run               reset check          fails, the ``rst_core``
                                                                        register drives all 15 units
netlist of the second round of fixes               reset check          fails, one merged
                                                                        ``reset_pipe`` register
                                                                        drives eight units
netlist with ``keep`` on the ``always`` block of   reset check          fails, 7 shared drivers
``reset_pipe`` and one copy per camera user                             (below)
SDRAM probe netlist (one unit)                     reset check          passes
=================================================  ===================  ==============================

With every ``reset_pipe`` copy kept, no merged copy is left, and the check still finds these
shared drivers:

* The pixel reset of each camera resets the capture unit and, through ``camera_pclk_rst`` of
  ``capture_port``, the pixel side of the overlay.
* The candidate reset of each camera reaches the close logic of the scheduler through the close
  ready of the candidate unit.
* The channel reset of each camera reaches the capture output slice through the channel unit's
  ready and the resampler through the output FIFO's valid.
* The writer and the arbiter share one reset register by design, and the same register reaches
  the band reader of the scheduler through the arbiter's read error flag.

Each is a reset net that leaves its unit through logic, so it can cross the die as the merged
copies did.
