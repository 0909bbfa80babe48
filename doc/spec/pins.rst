Pins and banks
==============

The detector uses 187 of the 259 I/O pins of the LFE5U-85F in the CABGA554
package. The sensors sit on the two left banks at 1.8 V, the SDRAM data bus
on the two right banks, and the SDRAM command bus, reference clock and video
outputs along the top, all at 3.3 V. The host port and the status LEDs use
the bottom bank. Bank 8 carries the configuration pins and is left unused.

The pin map is frozen because the board is in layout. Every pin, its site,
bank and I/O type are listed in ``constraints/pinmap.frozen``, and
``constraints/pdet.lpf`` applies them in nextpnr. Both files were written once
by ``tools/pin_plan.py`` from the Trellis database
(``ECP5/LFE5U-85F/iodb.json``). You must never edit them or rerun the
generator to move a pin. The generator refuses to overwrite them and only
writes a fresh copy elsewhere for comparison.

Bank plan
---------

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Used
     - Signals
   * - 7
     - left, upper
     - 1.8 V
     - 22 of 32
     - camera 0: ``CAM0_PCLK``, ``CAM0_D[15:0]``, ``CAM0_HSYNC``,
       ``CAM0_VSYNC``, ``CAM0_DE``, ``CAM0_RESET_N``, ``CAM0_PWDN``
   * - 6
     - left, lower
     - 1.8 V
     - 22 of 48
     - camera 1, the same 22 signals
   * - 2
     - right, upper
     - 3.3 V
     - 32 of 32
     - ``SDRAM_DQ[28:0]``, ``SDRAM_DQM[2:0]``
   * - 3
     - right, lower
     - 3.3 V
     - 40 of 48
     - ``SDRAM_DQ[63:29]``, ``SDRAM_DQM[7:3]``
   * - 1
     - top, right
     - 3.3 V
     - 31 of 40
     - ``REF_CLK``, ``SDRAM_CLK[1:0]``, ``SDRAM_CKE``, ``SDRAM_CS_N``,
       ``SDRAM_RAS_N``, ``SDRAM_CAS_N``, ``SDRAM_WE_N``, ``SDRAM_BA[1:0]``,
       ``SDRAM_A[12:0]``, ``VID1_D[15:8]``
   * - 0
     - top, left
     - 3.3 V
     - 32 of 32
     - ``VID0_PCLK``, ``VID0_D[15:0]``, ``VID0_HSYNC``, ``VID0_VSYNC``,
       ``VID0_DE``, ``VID1_PCLK``, ``VID1_HSYNC``, ``VID1_VSYNC``,
       ``VID1_DE``, ``VID1_D[7:0]``
   * - 4
     - bottom
     - 3.3 V
     - 8 of 14
     - ``SPI_SCLK``, ``SPI_CS_N``, ``SPI_MOSI``, ``SPI_MISO``, ``HOST_IRQ_N``,
       ``HOST_RESET_N``, ``LED[1:0]``
   * - 8
     - bottom, left
     - set by the configuration interface
     - 0 of 13
     - configuration pins, not used

The package follows the plan bank for bank. Each bank runs at one voltage,
and the I/O type of a pin is that of its bank (``LVCMOS18`` on banks 6 and
7, ``LVCMOS33`` elsewhere).

Clock pins
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Site
     - Pin function
     - Use
   * - ``REF_CLK``
     - A24
     - ``URC_GPLL1T_IN``
     - dedicated input of the upper right PLL (PLL B)
   * - ``CAM0_PCLK``
     - N6
     - ``PCLKT7_0``
     - primary clock input of bank 7
   * - ``CAM1_PCLK``
     - H2
     - ``PCLKT6_0``
     - primary clock input of bank 6

A25, the complement of the reference clock input, is left free.

Placement within the banks
--------------------------

Each sensor bus is placed around its clock pin, nearest pins first, with
``HSYNC``, ``VSYNC`` and ``DE`` next to the clock, then ``D[15:0]`` and
finally the two slow outputs. Bank 7 holds its pins in two groups of 16, so
``CAM0_D[15:12]`` and the two outputs of camera 0 sit in the upper group.

The SDRAM data pins of one device stay together. Device 0 (``DQ[31:0]``,
``DQM[3:0]``) takes 36 pins from the top of the right side and device 1
(``DQ[63:32]``, ``DQM[7:4]``) takes 36 from the bottom, each byte lane
followed by its mask. Bank 2 has only 32 pins, so the last four pins of
device 0 (``DQ[31:29]`` and ``DQM[3]``) continue into the top tile of bank 3.
The eight pins between the two devices stay free.

The SDRAM clocks, command and address pins take the right end of bank 1 next
to the reference clock, close to the memory. The video outputs run along the
top from the left corner, camera 0 first, and camera 1 continues from the
right end of bank 0 into the left end of bank 1.

Output settings
---------------

.. list-table::
   :header-rows: 1

   * - Outputs
     - ``DRIVE``
     - ``SLEWRATE``
   * - SDRAM clock, command, address, mask and data; video
     - 8 mA
     - ``FAST``
   * - ``SPI_MISO``, ``HOST_IRQ_N``, ``LED[1:0]``
     - 4 mA
     - ``SLOW``
   * - ``CAMn_RESET_N``, ``CAMn_PWDN``
     - default
     - ``SLOW``

Trellis sets ``DRIVE`` only on 3.3 V banks and warns otherwise, so the 1.8 V
outputs keep the default drive strength.

Pad registers
-------------

Every fast signal is registered in its I/O cell, so its pin timing does not
depend on placement. ``make pack`` checks that the packer has put each of
these registers in the I/O tile on the clock listed below.

.. list-table::
   :header-rows: 1

   * - Pins
     - Registers in the I/O cell
     - Clock
     - Value in reset
   * - ``CAMn_D``, ``CAMn_HSYNC``, ``CAMn_VSYNC``, ``CAMn_DE``
     - input
     - ``CAMn_PCLK``
     - not reset
   * - ``VIDn_D``, ``VIDn_HSYNC``, ``VIDn_VSYNC``, ``VIDn_DE``
     - output
     - ``CAMn_PCLK``
     - low
   * - ``VIDn_PCLK``, ``SDRAM_CLK[1:0]``
     - ``ODDRX1F``, inverted clock
     - source clock
     - keeps running
   * - ``SDRAM_CS_N``, ``SDRAM_RAS_N``, ``SDRAM_CAS_N``, ``SDRAM_WE_N``,
       ``SDRAM_DQM``
     - output
     - ``clk_sdram``
     - high
   * - ``SDRAM_CKE``, ``SDRAM_BA``, ``SDRAM_A``
     - output
     - ``clk_sdram``
     - low
   * - ``SDRAM_DQ``
     - output, tristate and input
     - ``clk_capture``
     - released, input cleared

The SDRAM pad registers are instantiated as ``OFS1P3IX``, ``OFS1P3JX`` and
``IFS1P3IX`` cells with ``keep``, because yosys would otherwise merge equal
registers (all 64 tristate controls, for example) into one that cannot sit in
several I/O cells. The camera and video registers are plain registers with
the ``syn_useioff`` attribute.

The sensor bus is sampled on the rising edge of ``CAMn_PCLK`` after the
global clock tree. This assumes a sensor that launches data on the falling
edge of its clock, so the data is stable around the rising edge at the pin.
The margin depends on the clock insertion delay, which neither nextpnr nor
the Trellis database gives. The sensor budget in ``doc/spec/timing.rst``
holds for an insertion of 0 to 5.65 ns and shows how you measure it on the
board against ``VIDn_PCLK``.

Pin table
---------

The interface guide lists every port with its direction, site, bank, bank
voltage, I/O type, drive and slew rate. ``tools/pin_table.py`` writes that
table (``doc/pin_table.rst``) from ``constraints/pinmap.frozen``, the
``IOBUF`` lines of ``constraints/pdet.lpf`` and the ports of
``rtl/top/pdet_top.v``. It fails on a port missing from any of them or an
I/O type that differs between the map and the LPF. A 1.8 V output shows the
drive as "default", because the LPF sets none and the bitstream then keeps
the device default.

.. list-table::
   :header-rows: 1

   * - Column
     - Held by
   * - site, bank, I/O type
     - ``make pincheck`` against the frozen map and the Trellis database
   * - bank voltage
     - ``make pincheck``, which fails on a bank with two I/O voltages
   * - drive and slew rate
     - ``make pincheck`` for their presence, ``make pins-test`` for the
       generator's LPF byte for byte, ``make tables-check`` for the table
   * - direction
     - ``make pincheck`` for a port without a pin, ``make tables-check`` for
       the table
   * - pad register
     - ``make pack`` (``flow/pack_check.py``)

Checks
------

.. list-table::
   :header-rows: 1

   * - Command
     - Checks
   * - ``make pincheck``
     - ``tools/pincheck.py`` compares the LPF with the frozen map, the
       package pins and the ports of ``pdet_top``. It fails on a moved,
       missing, extra or re-typed pin, a port without a pin or ``IO_TYPE``,
       an output without ``SLEWRATE`` (or ``DRIVE`` at 3.3 V), a clock pin
       without ``FREQUENCY``, and any LPF line it cannot parse.
   * - ``make pins-test``
     - ``tests/pins/test_pincheck.py`` runs the pin check on the frozen LPF
       and on ten broken inputs (a moved pin, two swapped pins, a top level
       with an extra port and so on). It also checks that the generator
       still writes the frozen files byte for byte and refuses to overwrite
       them.
   * - ``make pack``
     - runs the pin check on the synthesized netlist, packs with the frozen
       LPF and runs ``flow/pack_check.py``, which checks every pad site,
       I/O type and pad register in the packed netlist.
   * - ``make tables-check``
     - runs ``python3 tools/pin_table.py --check``, which fails when
       ``doc/pin_table.rst`` differs from what the generator writes. It
       failed as it should on the earlier four-column table, on a copy of
       the LPF with one ``DRIVE`` changed, on one with one ``SLEWRATE``
       changed and on a top level with an extra port.

You can check a modified LPF with
``python3 tools/pincheck.py --lpf FILE``.
