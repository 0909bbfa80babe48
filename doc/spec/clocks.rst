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
     - Reset
     - Logic
   * - ``REF_CLK``
     - 25 MHz
     - oscillator on pin A24 (``URC_GPLL1T_IN``)
     - none
     - PLL A and PLL B only
   * - ``clk_core``
     - 90 MHz
     - PLL A, ``CLKOP``
     - ``rst_core``
     - channels, resamplers, pyramid writer, window cache, engines, tables,
       candidates, host port
   * - ``clk_sdram``
     - 125 MHz
     - PLL B, ``CLKOP``
     - ``rst_sdram``
     - SDRAM controller, command and address pads, forwarded ``SDRAM_CLK``
   * - ``clk_capture``
     - 125 MHz, 0.4 ns after ``clk_sdram``
     - PLL B, ``CLKOS``
     - ``rst_sdram``
     - DQ pad registers, write side of the controller's capture FIFO
   * - ``CAM0_PCLK``
     - 74.25 MHz nominal, constrained at 75 MHz
     - sensor 0, pin N6 (``PCLKT7_0``)
     - ``rst_cam0``
     - capture, overlay and video output of camera 0
   * - ``CAM1_PCLK``
     - 74.25 MHz nominal, constrained at 75 MHz
     - sensor 1, pin H2 (``PCLKT6_0``)
     - ``rst_cam1``
     - capture, overlay and video output of camera 1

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
internal edge, and the ``ODDRX1F``, the output buffer and the trace bring it
to the devices 7.06 to 7.44 ns after that edge. A read word leaves the
devices tAC after such a late edge and comes back through the trace and the
input buffer, so it is valid at the DQ input registers from 14.31 to
19.18 ns after the internal edge whose device edge it follows.

The output, tristate and input registers of a DQ pin share the clock of their
I/O cell, so ``clk_capture`` times the read capture and the write data
together. Its 0.4 ns phase samples read data on the edge 16.4 ns after the
internal edge, with 1.48 ns of setup and 2.22 ns of hold, and launches write
data 0.4 ns after the command's edge, with 1.23 ns of setup for the first
word and 3.38 ns of hold at the devices. ``doc/spec/timing.rst`` derives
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
     - none in the shell

The shell ties the controller outputs off, so the falling-edge flops are
constant and synthesis removes them. ``make pnr`` on the shell then fails
with the crossing missing from the report, and the routed figure comes with
the controller in place. The way back from ``dq_in`` to ``clk_sdram`` belongs
to the controller's capture FIFO.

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
so no reset crosses into ``clk_capture``. The controller clears its DQ
enables on the first ``clk_sdram`` edge that sees ``rst_sdram``, and every DQ
pin is released 8.4 ns after that edge. The input registers keep sampling
the pins. The capture FIFO behind them is in reset and its strobe is low, so
nothing is taken from them.

What each reset clears, and what the other domains see meanwhile, is given
with the units.

Timing checks
-------------

``make pnr`` places and routes the design on the committed seed (``SEED``,
default 1) and then runs ``flow/timing_report.py``, which fails if a clock in
``flow/timing_targets.txt`` misses its target, is missing from the report or
was constrained at another frequency, if a crossing above exceeds its limit,
or if a PLL input is not constrained at 25 MHz. ``clk_capture`` has no
interior paths in the shell and gets its own line once the controller's
capture FIFO is in place. ``make pnr-seeds`` runs seeds
1 to 4 and passes when the committed seed and at least one other meet every
target. ``make flow-selftest`` shows each check failing on broken copies of
the reports and on a routed run with a raised LPF target.

.. list-table::
   :header-rows: 1

   * - Clock (``make pnr-seeds``, shell only)
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - ``clk_core``
     - 90 MHz
     - 782.5
     - 926.8
     - 1105.0
     - 1041.7
   * - ``clk_sdram``
     - 125 MHz
     - 204.0
     - 220.5
     - 260.9
     - 236.2
   * - ``CAM0_PCLK``
     - 75 MHz
     - 188.1
     - 189.7
     - 188.1
     - 188.1
   * - ``CAM1_PCLK``
     - 75 MHz
     - 134.9
     - 134.9
     - 135.8
     - 135.8

These figures cover the shell with the units tied off and say nothing about
the full design. Every seed meets its clock targets and is reported as
failed only for the ``clk_sdram>clk_capture`` crossing, which the shell no
longer has. nextpnr does not time I/O paths, so the sensor input timing
in the pin plan and the SDRAM pad budgets above stand on assumed figures
until they are checked against the board.
