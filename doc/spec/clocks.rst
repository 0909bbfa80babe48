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
     - 125 MHz, 5.6 ns after ``clk_sdram``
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
     - 5, 5, 4
   * - VCO
     - 630 MHz
     - 625 MHz
   * - Outputs
     - 90.000 MHz
     - 125.000 MHz on ``CLKOP`` and ``CLKOS``

The dividers agree with ``ecppll -i 25 -o 90`` and with
``ecppll -i 25 -o 125 --clkout1 125 --phase1 252``. The ``CPHASE`` of an
output counts whole VCO cycles and ``FPHASE`` counts eighths of one, so
``CLKOS`` trails ``CLKOP`` by (5 - 2) + 4/8 = 3.5 VCO cycles, which is 5.6 ns
or 252 degrees at 1.6 ns a cycle.

PLL B sits in the upper right corner, next to the ``REF_CLK`` pin, and takes
the reference through the dedicated input path. PLL A is placed in the lower
right corner and receives ``REF_CLK`` over general routing, because one pin
can serve only one PLL directly. Both sites are fixed with a ``BEL``
attribute.

Read capture phase
------------------

The SDRAM clock leaves through an ``ODDRX1F`` that drives the inverse of
``clk_sdram``, so each device sees its rising edge half a period after the
internal edge and samples commands and write data in the middle of their bit.
The read timing below uses assumed figures that must be replaced by those of
the chosen device and board.

.. list-table::
   :header-rows: 1

   * - Figure (assumed)
     - Value
   * - Internal edge to device clock edge
     - 4.0 ns
   * - Device access time from clock (tAC)
     - 5.4 ns
   * - Device output hold (tOH)
     - 2.7 ns
   * - Device pins back to the DQ register
     - 1.5 ns

Read data is then valid at the DQ registers from 4.0 + 5.4 + 1.5 = 10.9 ns
to 4.0 + 8.0 + 2.7 + 1.5 = 16.2 ns after an internal edge. The middle of that
window falls 13.55 ns after the edge, which is 5.55 ns after the next one.
The PLL sets phase in steps of 0.2 ns, and the nearest step is 5.6 ns
(252 degrees). That leaves 2.7 ns of setup margin and 2.6 ns of hold margin
at the pins before the setup and hold of the I/O register.

SDRAM pads
----------

``rtl/top/sdram_pads.v`` sits between the SDRAM pair controller and the pins.
The controller drives it from its own ``clk_sdram`` registers with the port
names of its pin side (``cke``, ``cs_n``, ``ras_n``, ``cas_n``, ``we_n``,
``ba``, ``a``, ``dqm``, ``dq_out``, ``dq_oe``) and reads ``dq_in`` back. All
three registers of a DQ pin (output, tristate and input) sit in its I/O
cell, and an I/O cell has one clock, so they all run on ``clk_capture``.

.. list-table::
   :header-rows: 1

   * - Signal presented in cycle n
     - Pad register
     - Reaches the device or the controller
   * - ``cke``, ``cs_n``, ``ras_n``, ``cas_n``, ``we_n``, ``ba``, ``a``,
       ``dqm``
     - ``clk_sdram`` edge n + 1
     - device clock edge n + 1, 4.0 ns later
   * - ``dq_out``, ``dq_oe``
     - ``clk_capture``, 5.6 ns after edge n
     - the same device clock edge as the command, with 6.4 ns of setup and
       1.6 ns of hold before pad skew
   * - ``READ`` command
     - ``clk_sdram`` edge n + 1
     - first word on ``dq_in`` from the ``clk_capture`` edge 5.6 ns after
       edge n + CL + 1

Compared with driving the pins straight from the controller registers, the
pads delay every command by one ``clk_sdram`` cycle and keep write data
aligned with its command. Read data reaches ``dq_in`` two cycles later than
it would reach an unregistered pin, one cycle for the command register and
one for the input register, and the controller's read delay must include
both.

The ``clk_sdram`` to ``clk_capture`` transfer carries ``dq_out``, ``dq_oe``
and ``rst_sdram``. The two clocks are phase related but nextpnr times them as
unrelated, so ``flow/timing_report.py`` reads the routed delay of this
transfer from the cross-domain section of the nextpnr report. It must stay
within the 5.6 ns phase offset less 0.3 ns of skew between the two global
trees (an assumed figure). Only the maximum delay matters, because the hold
check falls on the edge before the launch and always passes.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Budget
     - Limit checked
     - Routed (``make pnr``, seed 1)
   * - ``clk_sdram``
     - ``clk_capture``
     - 5.6 ns
     - 5.3 ns
     - 2.82 ns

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

``clk_capture`` has no reset of its own. The DQ pad registers share one set
and reset line per I/O cell and use ``rst_sdram`` as a synchronous reset,
which crosses with the same 5.6 ns budget as the write data. In reset every
DQ pin is released and its input register is cleared.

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
     - 789.3
     - 936.3
     - 1127.4
     - 934.6
   * - ``clk_sdram``
     - 125 MHz
     - 237.5
     - 246.9
     - 253.6
     - 270.5
   * - ``CAM0_PCLK``
     - 75 MHz
     - 189.7
     - 189.7
     - 188.1
     - 188.1
   * - ``CAM1_PCLK``
     - 75 MHz
     - 134.9
     - 134.9
     - 134.9
     - 134.9

These figures cover the shell with the units tied off and say nothing about
the full design. nextpnr does not time I/O paths, so the sensor input timing
in the pin plan and the SDRAM pad budgets above stand on assumed figures
until they are checked against the board.
