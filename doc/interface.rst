Interface guide
===============

The detector sits between two sensors and two video monitors, and the vehicle controller reaches
it through an SPI register port. Each sensor sends 16-bit YCbCr 4:2:2 video on its own pixel clock.
The detector passes each feed to its video output a few pixel clocks later with the newest
detection boxes drawn on it, and it keeps the newest detection list of each camera in a mailbox
that you read over SPI. An interrupt line tells you when a list arrives, when a camera is lost or
comes back, and when something went wrong. Two lamps show that the device runs and whether a fault
is present.

This guide gives what you see at the pins and registers. The detection arithmetic and the list
contents are defined in ``doc/specification.rst``, and the tree record format is its "Tree table
and scoring" table.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Bank voltage
     - Meaning
   * - ``REF_CLK``
     - in
     - 3.3 V
     - 25 MHz reference for the core and SDRAM PLLs
   * - ``HOST_RESET_N``
     - in
     - 3.3 V
     - resets the whole device while low
   * - ``CAMn_PCLK``
     - in
     - 1.8 V
     - pixel clock of sensor n, at most 75 MHz
   * - ``CAMn_D[15:0]``
     - in
     - 1.8 V
     - ``D[15:8]`` is Y, ``D[7:0]`` is Cb on even columns and Cr on odd columns
   * - ``CAMn_HSYNC``, ``CAMn_VSYNC``, ``CAMn_DE``
     - in
     - 1.8 V
     - line sync, frame sync and data enable, all high active
   * - ``CAMn_RESET_N``
     - out
     - 1.8 V
     - sensor reset, low while the core is in reset or ``SENSOR_RESET`` is set
   * - ``CAMn_PWDN``
     - out
     - 1.8 V
     - sensor power-down, high while ``POWER_DOWN`` is set
   * - ``VIDn_PCLK``
     - out
     - 3.3 V
     - forwarded pixel clock of camera n, the inverse of ``CAMn_PCLK``
   * - ``VIDn_D[15:0]``, ``VIDn_HSYNC``, ``VIDn_VSYNC``, ``VIDn_DE``
     - out
     - 3.3 V
     - video of camera n with boxes, same format and polarity as the sensor
   * - ``SPI_SCLK``, ``SPI_CS_N``, ``SPI_MOSI``
     - in
     - 3.3 V
     - SPI from the vehicle controller, mode 0
   * - ``SPI_MISO``
     - out
     - 3.3 V
     - SPI data to the controller, low while ``SPI_CS_N`` is high. It is never
       released, so another device on the same MISO line needs a buffer.
   * - ``HOST_IRQ_N``
     - out
     - 3.3 V
     - interrupt, low active level
   * - ``LED[0]``, ``LED[1]``
     - out
     - 3.3 V
     - heartbeat and fault lamps, high lights the lamp (see "Lamps")
   * - ``SDRAM_*``
     - both
     - 3.3 V
     - the two SDRAM devices, described in ``doc/spec/sdram.rst``

Pins
----

The table gives every pin with its direction, site, bank, bank voltage (VCCIO), I/O type, drive
and slew rate, in the order of ``constraints/pinmap.frozen``, which is frozen with the board
layout. The 1.8 V outputs keep the device's default drive. The constraints set no pull mode, so
every input keeps the device's default bias. Give ``SPI_CS_N`` and ``HOST_RESET_N`` a pull-up on
the board so that they stay high while nothing drives them.

.. include:: pin_table.rst

Bringing the unit up
--------------------

Bring a new board up in this order. Each step names what you should see before you go on.

1. Power. Banks 6 and 7 (the sensors) take 1.8 V on VCCIO and banks 0 to 4 take 3.3 V. Supply the
   core, auxiliary and configuration bank as the ECP5 data sheet requires, and configure the
   device.
2. Clocks. Apply the 25 MHz reference on ``REF_CLK`` (A24). Both PLLs lock on it. Nothing runs in
   the core domain until PLL A has locked, and ``HOST_RESET_N`` low holds every domain in reset.
3. Reset. Raise ``HOST_RESET_N``. The core leaves reset on the second or third 90 MHz edge after
   both PLL A lock and ``HOST_RESET_N`` are high. ``LED[0]`` then toggles every 0.5 s, and
   ``CAMn_RESET_N`` rises one core cycle after the reset.
4. Identification. Raise ``SPI_CS_N`` at least once after the reset, then read ``ID`` at 0x0000.
   It returns ``PDET``, ``VERSION_MAJOR`` reads 1 and the geometry reads 1280 by 720. Check that
   ``SDRAM_LOCKED`` is set in ``STATUS``. The memories are initialized about 200 us after the SDRAM
   reset ends, which the table load below always outlasts.
5. Cameras. Set ``SENSOR_CONTROL`` if your sensors need a reset or power-down sequence. Each
   camera shows ``LOST`` until its pixel clock has run for 1 ms. ``CAMn_CHANGE`` is then set in
   ``IRQ_STATUS``, ``PCLK_KHZ`` reads about 74,250, and the video output follows the sensor.
6. Settings. Write ``DET_THRESHOLD``, ``CLOSE_TIMER``, the overlay settings and ``IRQ_ENABLE``.
7. Table. Load the tree table as "Loading the tree table" describes and check it.
8. Enable. Write ``CONTROL`` = 1. Detection starts at each camera's next frame, and ``LIST0`` and
   ``LIST1`` follow within one frame period of each frame's last line.

If the ID read returns zeros, the core is still in reset. Check ``REF_CLK``, ``HOST_RESET_N`` and
that ``SPI_CS_N`` went high after the reset. If ``LED[1]`` is lit or blinks, a camera is lost or
an error is flagged (see "Interrupts and lamps").

Board timing
------------

The pin budgets of the specification ("Clock crossings and interface timing") assume the board
and device figures below. Check your layout and parts against them, and measure each interface
where that section says.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Interface
     - Assumed figures
   * - sensors
     - sensor outputs change 0.5 to 5.0 ns after the falling PCLK edge, PCLK duty cycle 45 to
       55%, skew between PCLK and any data line at most 0.5 ns
   * - video
     - skew between ``VIDn_PCLK`` and any data line at most 0.5 ns at the receiver, receiver setup
       and hold 1.5 and 1.0 ns
   * - SDRAM
     - two 512 Mbit x32 SDR devices at 125 MHz with CAS latency 3, tAC 5.4 ns, tOH 2.7 ns,
       tIS 1.5 ns and tIH 0.8 ns, every trace 0.5 ns with at most 0.2 ns between two traces.
       The read capture allows up to 0.66 ns more on the clock and data traces of one device.
   * - SPI
     - board delay and skew between two SPI lines at most 1.0 ns, host setup 10 ns

Sensor timing
-------------

The detector samples ``CAMn_D``, ``CAMn_HSYNC``, ``CAMn_VSYNC`` and ``CAMn_DE`` in the input
registers of the I/O cells on the rising edge of ``CAMn_PCLK``. All three sync signals are high
active. DE marks the active pixels and is the only signal that decides which samples are pixels.
HSYNC and VSYNC are checked for presence, not for their width or position.

At the FPGA balls, ``CAMn_D``, ``CAMn_HSYNC``, ``CAMn_VSYNC`` and ``CAMn_DE`` must be stable from
0.5 ns before to 6.0 ns after each rising edge of ``CAMn_PCLK``, with PCLK at most 75 MHz and a
duty cycle of 45 to 55%. A sensor that changes its outputs 0.5 to 5.0 ns after the falling edge
of PCLK meets this over a board skew of 0.5 ns. The window holds for a clock insertion delay of up
to 5.65 ns, which has to be measured on the board (specification, "Clock crossings and interface
timing", "Sensor input").

A sensor in either of these modes meets every requirement below: 720p30 with 3300 clocks a line
and 750 lines a frame at 74.25 MHz, or 1650 clocks a line and 750 lines at 37.125 MHz. Your sensor
must keep to these rules.

* DE is high for exactly 1280 consecutive pixel clocks on each of 720 lines of a frame, and low
  while VSYNC is high.
* HSYNC is high for at least one pixel clock between the end of DE on one line and the start of DE
  on the next, and between the rise of VSYNC and the first line of a frame. Sensors that pulse
  HSYNC on every line, blanking included, meet this.
* VSYNC is high for at least one pixel clock once per frame, in the vertical blanking. A frame
  starts when VSYNC falls.
* The line period (DE rise to DE rise) is at least 3 x (``IMAGE_WIDTH`` + 2) core cycles, because
  the channel unit takes three core cycles a pixel. At 1280 pixels that is 3,846 cycles, so give
  lines of at least 42.8 us (3,210 pixel clocks at 75 MHz).
* VSYNC rises at least 1000 pixel clocks before the first DE of the frame. With a shorter lead the
  overlay may leave lines without boxes.

The detector numbers frames from 0 after each reset of the camera. A frame that breaks a rule is
reported as bad and its list carries the bad status. The detector then waits for the next VSYNC
and captures the frame after it as usual, unless that frame is dropped as the table below and
"Frame status" describe.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule broken
     - What you see
   * - a line shorter or longer than 1280 pixels
     - the frame is bad, ``FAULT_CAUSE`` 1 or 2
   * - no HSYNC before a line
     - the frame is bad, ``FAULT_CAUSE`` 3
   * - lines continue after line 720 with no VSYNC
     - the frame is good, and the extra lines form one more frame that is bad,
       ``FAULT_CAUSE`` 4. The frame after that is dropped if it starts while the good frame
       still holds its buffer.
   * - VSYNC before line 720
     - the frame is bad, ``FAULT_CAUSE`` 5, and the next frame starts at this VSYNC. If the bad
       frame followed a good frame within a few lines, the next frame starts while the good
       frame still holds its buffer and is dropped.
   * - lines shorter than the line period above
     - every frame is bad, ``FAULT_CAUSE`` 6
   * - the pixel clock stops for 100 us
     - the camera is lost, as described below

``FAULT_CAUSE`` 6 means that the core fell more than 2048 words behind the sensor.

Lost camera
~~~~~~~~~~~

When ``CAMn_PCLK`` shows no edge for 100 us, the camera is flagged lost, ``LOST`` is set in its
status, ``LOST_COUNT`` counts up, and the camera's logic is held in reset. The frame that was being
captured is closed with the lost status. Frames whose last line had already arrived are finished
and published as usual, and the other camera is not affected. When the clock returns, the
detector waits for 1 ms in which no two clock edges are more than 178 ns (16 core cycles) apart,
then releases the camera without a reset of the device and starts capture at the next VSYNC, with
the frame number back at 0. A clock that stops again during that millisecond restarts the wait.
``PCLK_KHZ`` shows the pixel clock counted over the last millisecond, so you can tell a 74.25 MHz
sensor from a 37.125 MHz one.

Recovery needs nothing from you. On ``CAMn_CHANGE``, read ``CAMERA_STATUS`` to see whether the
camera was lost or has returned. While it is lost its video outputs are low and its lists carry
the lost status only for the frame that was cut. After it returns, its frame numbers start again
from 0, so order its lists by ``SEQUENCE`` rather than by ``FRAME``. If your sensor needs a reset
after its cable is reconnected, pulse ``SENSOR_RESET``. A domain reset through ``RESET_REQUEST``
is not needed.

Video output timing
-------------------

Each video output carries its sensor's bus four pixel clocks later, with the same HSYNC, VSYNC
and DE, which are never changed. ``VIDn_PCLK`` is the inverse of ``CAMn_PCLK``, so every output
changes on the falling edge of ``VIDn_PCLK`` and is stable for half a clock period before its
rising edge. Your monitor samples on the rising edge of ``VIDn_PCLK``. At the FPGA balls, with
PCLK at 75 MHz and a 45% duty cycle, the data is valid from 5.62 ns before to 6.18 ns after that
edge on camera 0, and from 5.25 ns before to 5.80 ns after it on camera 1, whose
``VID1_D[15:8]`` are in another bank than ``VID1_PCLK``. That leaves at least 3.25 ns of setup
and 4.30 ns of hold for a receiver that needs 1.5 and 1.0 ns behind a board skew of 0.5 ns.

The boxes are the outlines of the newest list of that camera, two pixels thick inside each box.
A drawn pixel takes Y from ``COLOR_Y`` and C from ``COLOR_CB`` on even columns or ``COLOR_CR``
on odd columns. The list is taken a few pixel clocks after VSYNC rises and is used for the whole
frame. A list is drawn only if ``OVERLAY_ENABLE`` is set, detection is enabled, and the list is at
most two frames older than the frame being output. With both cameras in phase and a table at the
budget, the list of frame N is complete about 5 ms after the frame's last line, so frame N + 1 is
output before it and the list appears on frame N + 2. The mailbox header of each camera names the
list drawn on the most recent output frame.

While a camera is held in reset, because it was lost, during the first millisecond after a core
reset, or after a ``RESET_REQUEST``, its video data and sync outputs are driven low. ``VIDn_PCLK``
follows ``CAMn_PCLK`` and stops with it.

SPI protocol
------------

The port is an SPI slave in mode 0 (SCLK idles low, data is sampled on the rising edge and
changes after the falling edge), most significant bit first, with SCLK up to 6 MHz. Every select
carries one command byte, a 16-bit byte address, most significant byte first, and then any number
of data bytes. The address advances by one after each data byte and wraps from ``0xFFFF`` to
``0x0000``, except inside the table data window, where it wraps from ``0x0041`` back to
``0x0030``.

=======  =======  ===========================================================
Command  Name     Bytes after the command
=======  =======  ===========================================================
0x02     WRITE    address high, address low, data bytes
0x03     READ     address high, address low, one dummy byte, data bytes
=======  =======  ===========================================================

The dummy byte of a read gives the detector a full byte time to fetch the first data byte. Its
MISO value is 0, and so is MISO during the command and address bytes and during a write. Any
other command byte sets ``BAD_COMMAND`` in ``ERROR``, and the rest of the select is ignored. A
byte cut short by the end of the select is discarded. Reads of unmapped addresses return 0 and
writes to them or to read-only registers are ignored.

::

    CS_N  --\____________________________________ ... ______________/---
    SCLK  _____/-\_/-\_/-\_/-\_/-\_/-\_/-\_/-\_ ... _/-\_/-\_/-\______
    MOSI  ---X 7 X 6 X 5 X 4 X 3 X 2 X 1 X 0 X ... ________________
    MISO  ____________________________________ ... ___X 7 X 6 X 5 X ...
               ^                                        ^
               MOSI is sampled on each rising edge      MISO changes after each falling edge

    WRITE  | 0x02 | A[15:8] | A[7:0] | D0 | D1 | ... |
    READ   | 0x03 | A[15:8] | A[7:0] | dummy | D0 | D1 | ... |

The port samples the pins with the 90 MHz core clock, which sets the limits below. They apply at
the FPGA balls and hold for SPI routes of 4.5 to 8.5 ns, which every routed run is checked
against (specification, "Clock crossings and interface timing", "SPI").

==============================================  =========  =========
Parameter                                       Min        Max
==============================================  =========  =========
SCLK frequency                                             6 MHz
SCLK high time, SCLK low time                   83 ns
CS_N fall to first SCLK rise                    83 ns
last SCLK rise to CS_N rise                     83 ns
CS_N high between selects                       100 ns
MOSI setup before SCLK rise                     5 ns
MOSI hold after SCLK rise                       25 ns
MISO held after SCLK fall                       33 ns
MISO valid after SCLK fall                                 56 ns
==============================================  =========  =========

At 6 MHz the 56 ns leave 27.3 ns of the half period for the board and your setup time. Run SCLK
slower if your board needs more. MISO returns to 0 at most 52 ns after ``SPI_CS_N`` rises.

Register map
------------

All registers are bytes. A field of several bytes is stored least significant byte first at the
lower address. When you write such a field, its lower bytes are held until its most significant
byte is written, and the whole field then changes at once, so write it lowest byte first in one
select, as the auto-increment does. A lower byte not written since the last core reset is taken
as 0, not as the field's reset value. When you read, every status byte of one select (``STATUS``,
``ERROR``, ``IRQ_STATUS``, camera status, counters and close registers) is taken at the same
instant, when the address has arrived. RW1C bits are cleared by writing 1, and an event in the same cycle as the
clear leaves the bit set. A field reads back its committed value, so lower bytes that wait for
their top byte do not show.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 12 46

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000-0x0003
     - ``ID``
     - R
     - ``PDET``
     - ASCII ``P``, ``D``, ``E``, ``T`` at 0x0000 to 0x0003
   * - 0x0004
     - ``VERSION_MAJOR``
     - R
     - 1
     -
   * - 0x0005
     - ``VERSION_MINOR``
     - R
     - 0
     -
   * - 0x0006-0x0007
     - ``IMAGE_WIDTH``
     - R
     - 1280
     - active pixels a line
   * - 0x0008-0x0009
     - ``IMAGE_HEIGHT``
     - R
     - 720
     - active lines a frame
   * - 0x0010
     - ``CONTROL``
     - RW
     - 0x00
     - bit 0 ``DETECT_ENABLE``
   * - 0x0011
     - ``STATUS``
     - R
     -
     - bit 0 ``DETECT_IDLE``, bit 1 ``CAM0_LOST``, bit 2 ``CAM1_LOST``, bit 3
       ``TABLE_BUSY``, bit 4 ``SETTINGS_PENDING``, bit 5 ``SDRAM_LOCKED``
   * - 0x0012
     - ``ERROR``
     - RW1C
     - 0x00
     - bit 0 ``TABLE_REJECTED``, bit 1 ``BAD_COMMAND``, bit 2 ``OVERLAY0_LATE``, bit 3
       ``OVERLAY1_LATE``
   * - 0x0013
     - ``IRQ_ENABLE``
     - RW
     - 0x00
     - one enable for each bit of ``IRQ_STATUS``
   * - 0x0014
     - ``IRQ_STATUS``
     - RW1C
     - 0x00
     - bit 0 ``LIST0``, bit 1 ``LIST1``, bit 2 ``CAM0_CHANGE``, bit 3 ``CAM1_CHANGE``,
       bit 4 ``ERROR``, bit 5 ``IDLE``
   * - 0x0015
     - ``RESET_REQUEST``
     - W
     -
     - write 1 to reset a domain: bit 0 core, bit 1 SDRAM, bit 2 camera 0, bit 3 camera 1, reads
       as 0
   * - 0x0018-0x001A
     - ``DET_THRESHOLD``
     - RW
     - 0
     - detection threshold, 24-bit signed
   * - 0x001C-0x001E
     - ``CLOSE_TIMER``
     - RW
     - 2,880,000
     - time from a frame's end to its forced close, in 90 MHz core cycles
   * - 0x0020-0x0021
     - ``TABLE_INDEX``
     - RW
     - 0
     - index of the next tree record, 0 to 2047
   * - 0x0030-0x0041
     - ``TABLE_DATA``
     - W
     -
     - the 18 bytes of one tree record, reads as 0

``DETECT_IDLE`` is set while detection has stopped and every open frame has been closed.
``TABLE_BUSY`` is set while a tree record waits to be written. ``SETTINGS_PENDING`` is set while
a written ``DET_THRESHOLD`` or ``CLOSE_TIMER`` has not yet reached the detector. ``LIST0`` and
``LIST1`` are set for each published list of any status, ``CAM0_CHANGE`` and ``CAM1_CHANGE``
whenever the lost flag of that camera changes either way, ``ERROR`` whenever a bit of ``ERROR``
is set, and ``IDLE`` when ``DETECT_IDLE`` rises. ``HOST_IRQ_N`` is low while any bit of ``IRQ_STATUS`` is set
with its enable. The reset value of ``CLOSE_TIMER`` (32.0 ms) leaves 1.33 ms of the 33.33 ms
frame period for suppression. The frame control's specification derives the close time, and you
set ``CLOSE_TIMER`` from it. When a table is too slow for both cameras, the engines pass from one
camera to the other about a sixteenth of ``CLOSE_TIMER`` after the other camera falls
behind, so each camera is given about half of the windows. No window is started that could not
be scored before its frame's timer closes it, so every window given is scored, and a frame with
time left for one more round of windows is served first, unless the other camera is owed more
than half a round.

Camera registers
~~~~~~~~~~~~~~~~

Camera 0 uses 0x0080 to 0x00BF and camera 1 uses 0x00C0 to 0x00FF, at the offsets below.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 12 46

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``OVERLAY_CONTROL``
     - RW
     - 0x01
     - bit 0 ``OVERLAY_ENABLE``
   * - 0x01-0x03
     - ``COLOR_Y``, ``COLOR_CB``, ``COLOR_CR``
     - RW
     - 63, 102, 240
     - box color, one field that changes when ``COLOR_CR`` is written
   * - 0x04
     - ``CAMERA_STATUS``
     - R
     -
     - bit 0 ``LOST``, bits 6:4 ``FAULT_CAUSE`` of the most recent bad frame, 0 after a reset of
       the camera and while it is lost
   * - 0x05
     - ``SENSOR_CONTROL``
     - RW
     - 0x00
     - bit 0 ``SENSOR_RESET`` drives ``CAMn_RESET_N`` low, bit 1 ``POWER_DOWN`` drives
       ``CAMn_PWDN`` high
   * - 0x06-0x07
     - ``LOST_COUNT``
     - R
     - 0
     - times the camera was lost
   * - 0x08-0x0A
     - ``PCLK_KHZ``
     - R
     - 0
     - pixel clock edges in the last millisecond, 17 bits
   * - 0x0C-0x0D
     - ``LISTS``
     - R
     - 0
     - lists published
   * - 0x0E-0x0F
     - ``GOOD``
     - R
     - 0
     - lists with status good
   * - 0x10-0x11
     - ``PARTIAL``
     - R
     - 0
     - lists with status partial
   * - 0x12-0x13
     - ``BAD``
     - R
     - 0
     - lists with status bad
   * - 0x14-0x15
     - ``LOST_FRAMES``
     - R
     - 0
     - lists with status lost
   * - 0x16-0x17
     - ``DROPPED``
     - R
     - 0
     - lists with status dropped
   * - 0x18-0x19
     - ``CLOSE_FRAME``
     - R
     - 0
     - frame number of the camera's most recent list, of any status
   * - 0x1A
     - ``CLOSE_STATUS``
     - R
     - 0x00
     - bits 2:0 status of that list (0 good to 4 dropped, as in "Frame status"), bit 7 ``VALID``
       (a list has arrived since the last core reset)

The counters are 16 bits and wrap. They count from the last core reset.

Interrupts and lamps
~~~~~~~~~~~~~~~~~~~~

``HOST_IRQ_N`` is a core register, low from the core cycle after any bit of ``IRQ_STATUS`` is set
with its enable. Setting an enable for a bit that is already set pulls the line low as well. A
handler works in this order:

1. Read ``IRQ_STATUS``.
2. Write back 1 to the bits you will handle. An event after this write sets its bit again.
3. Read the state that each bit points to: the mailbox for ``LIST0`` and ``LIST1``, ``STATUS``
   and the camera registers for ``CAM0_CHANGE`` and ``CAM1_CHANGE``, ``ERROR`` for ``ERROR``,
   ``STATUS`` for ``IDLE``.

A bit counts events only as set or clear, so two lists before your handler runs leave one
``LIST0``. ``SEQUENCE`` in the mailbox and the list counters tell you how many arrived.

==========  =============================================================================
Lamp        Pattern
==========  =============================================================================
``LED[0]``  toggles every 0.5 s while the core runs, off while it is in reset
``LED[1]``  lit while either camera is lost, otherwise blinks at 4 Hz while any ``ERROR``
            bit is set, off otherwise
==========  =============================================================================

Mailbox
-------

Each camera has a mailbox that holds its two newest good or partial detection lists. You read the
newest at 0x0400 for camera 0 and 0x0800 for camera 1, and the one before it, the previous list,
at 0x1400 and 0x1800. Both have the layout below. A list is a 16-byte header followed by one
12-byte record for each box, in the order of the list (highest score first). Bytes beyond the
last box read as 0.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Offset
     - Field
     - Contents
   * - 0x000-0x001
     - ``FRAME``
     - frame number of the list
   * - 0x002
     - ``LIST_STATUS``
     - 0 good, 1 partial (closed by the timer)
   * - 0x003
     - ``LIST_FLAGS``
     - bit 0 candidate overflow, bit 1 box limit, bit 7 ``VALID`` (this place holds a list
       published since the last core reset)
   * - 0x004-0x005
     - ``CANDIDATES``
     - candidates kept for the frame, 0 to 2048
   * - 0x006
     - ``BOXES``
     - boxes in the list, 0 to 64
   * - 0x007
     - ``DRAWN``
     - bit 0 set if a list was drawn on the most recent output frame
   * - 0x008-0x009
     - ``DRAWN_FRAME``
     - frame number of the list drawn on the most recent output frame
   * - 0x00A-0x00B
     - ``OUTPUT_FRAME``
     - frame number of that output frame
   * - 0x00C-0x00D
     - ``SEQUENCE``
     - number of this list among the camera's lists of every status since the last core
       reset, from 1
   * - 0x00E-0x00F
     -
     - 0
   * - 0x010 + 12 i
     - box i
     - the 96-bit box word of the list, least significant byte first

A box word holds x in bits 10:0, y in 26:16, w in 42:32, h in 58:48, the score (24-bit signed) in
87:64 and the scale in 91:88, as the specification defines them. In bytes, x is at offsets 0 and
1 of the record, y at 2 and 3, w at 4 and 5, h at 6 and 7, the score at 8 to 10, and the scale in
the low four bits of offset 11.

When a good or partial list is published, the newest list becomes the previous one and the old
previous list is discarded. A bad, lost or dropped frame has no boxes, and its list never enters
the mailbox. It still takes the next ``SEQUENCE`` number, sets ``LISTn``, counts in ``LISTS`` and
in its status counter, and sets ``CLOSE_FRAME`` and ``CLOSE_STATUS``. The good list of the frame
before it therefore stays the newest.

On every close, the mailbox, the counters, ``CLOSE_FRAME`` and ``CLOSE_STATUS`` change in one core
cycle, and ``LISTn`` is set in the next. When you see ``LISTn`` or ``HOST_IRQ_N`` low, all of them
already show the list, except that a good or partial list published during a locked read enters
the mailbox only when that select ends.

Every good or partial list can be read for at least one frame period after it is published, as
long as the sensor keeps the rules of "Sensor timing". The list of frame N is published at most
33.3 ms after the frame's last line (``CLOSE_TIMER`` of 32.0 ms plus suppression). It is discarded
only by the publish of a second later list, which comes after the last line of frame N + 2, at
least 66.7 ms after that of frame N. It therefore stays readable for at least 66.7 - 33.3 = 33.3
ms. With one list, a partial list of frame N could be replaced a few ms after its publish by the
good list of frame N + 1. A frame cut short by an early VSYNC or a restart of the camera shortens
this time, and a core reset or a select held over three publishes discards lists sooner.

A read of any byte of either list of a camera locks both until ``SPI_CS_N`` rises. The port
fetches each byte one byte ahead, so a read that ends on the byte just before a list also takes the
lock, and it ends with that select as well. Lists published in the meantime are held and enter the
mailbox in order when ``SPI_CS_N`` rises. If more than two good or partial lists are published
during one select, only the two newest enter. To read a consistent list, read its header and the
boxes you need in one select, starting at the header.

A typical handler for ``LIST0`` clears the bit, reads ``CLOSE_FRAME`` and ``CLOSE_STATUS`` at
0x0098, and reads 16 + 12 x ``BOXES`` bytes from 0x0400 if the status is good or partial. If the
``SEQUENCE`` of the newest list is more than one above that of the last list you read, read the
previous list at 0x1400 as well, and use it only if its ``SEQUENCE`` lies between the two. The
lists can move between the two selects, and the ``SEQUENCE`` of each shows whether you already
have it. ``SEQUENCE`` and the counters tell you how many lists you missed.

Loading the tree table
----------------------

The tree table holds 2048 records of 144 bits, in the format of the specification's tree record
table. You load it in 18-byte records, least significant byte first: byte n of a record holds bits
8n + 7 to 8n. The detector writes each record to both table copies when its byte 17 is written.

1. Write ``CONTROL`` = 0 and wait for ``DETECT_IDLE`` (or the ``IDLE`` interrupt).
2. Write 1 to ``TABLE_REJECTED`` in ``ERROR`` to clear an old rejection.
3. Write ``TABLE_INDEX`` with the first record's index.
4. Write the records to ``TABLE_DATA`` starting at 0x0030. The address wraps inside the window,
   so all 2048 records (36,864 bytes, 49.2 ms at 6 MHz) can go in one select.
5. Check the load. ``TABLE_REJECTED`` and ``TABLE_BUSY`` must be clear, and ``TABLE_INDEX`` must
   read the first index plus the number of records, modulo 2048 (0 after a whole table from 0).
6. Write ``CONTROL`` = 1. Detection starts at each camera's next frame.

The table cannot be read back, so the index and the error flag are the whole check. If it fails,
load the whole table again. After configuration the table holds zeros, so every window scores 0,
which the reset threshold of 0 accepts. Never enable detection before the first load. A core reset keeps the table memory
but drops a record that was still waiting and sets ``TABLE_INDEX`` to 0, so load the table again
after a core reset that met a load.

``TABLE_INDEX`` advances by one after each accepted record and wraps from 2047 to 0. A record is
rejected, ``TABLE_REJECTED`` is set and ``TABLE_INDEX`` stays put if ``DETECT_ENABLE`` is set,
if ``DETECT_IDLE`` is clear, or if the previous record is still waiting (``TABLE_BUSY``). Each
record takes a few core cycles, so at 6 MHz the last case cannot arise unless the table memory is
held in reset. The bytes of a partly written record are kept across selects.

Frame status
------------

Every frame that starts while detection is enabled ends with one status, and the candidate unit
publishes one list for it. A frame that starts while detection is disabled gets no list. The
camera's counters (``GOOD`` to ``DROPPED``) count the lists by status, and the mailbox section
says how each shows in the mailbox.

.. list-table::
   :header-rows: 1
   :widths: 12 50 16 22

   * - Status
     - Cause
     - Boxes
     - Also shown by
   * - 0 good
     - every window of the frame was scored
     - all
     -
   * - 1 partial
     - the close timer ran out (``CLOSE_TIMER`` after the frame's last line), or you cleared
       ``DETECT_ENABLE`` while the frame was open
     - those of the windows scored
     - ``PARTIAL``
   * - 2 bad
     - the sensor broke a rule of "Sensor timing", a camera reset (``RESET_REQUEST`` bit 2 or 3)
       came during the frame's capture, an SDRAM reset (``RESET_REQUEST`` bit 1 or a loss of the
       SDRAM PLL lock) came while the frame was open, or a read of its pyramid failed
     - none
     - ``FAULT_CAUSE`` for a sensor fault, ``BAD``
   * - 3 lost
     - the pixel clock stopped during the frame's capture
     - none
     - ``LOST``, ``CAMn_CHANGE``, ``LOST_COUNT``, ``LOST_FRAMES``
   * - 4 dropped
     - the frame's pyramid buffer was still held by the camera's frame before last, or that frame
       ended before its pyramid was written and its capture ended less than 65,536 core cycles
       (0.73 ms) earlier, so the frame was not taken
     - none
     - ``DROPPED``

A frame is dropped mostly just after a camera returns, when its new frame 0 meets the old frame 0
still in its buffer. The video timing never depends on the status.

When requests meet
------------------

The SPI port is the only master of the registers, so two host accesses never meet. The rows below
give the outcome where a host access meets the detector's own events or another resource.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A read of a camera's mailbox and a publish of a good or partial list for that camera
     - The read locks both lists of the camera at its first mailbox byte and gets one whole list.
       The new list enters the mailbox when ``SPI_CS_N`` rises. A publish in the same core cycle
       as the first mailbox byte is treated as after the lock.
   * - The end of a select and the fetch of the byte after its last byte
     - The lock ends with the select, also when that fetch reaches a list in the core cycle in
       which the select ends.
   * - Two good or partial lists published during one locked read
     - Both enter when ``SPI_CS_N`` rises, the later as the newest and the earlier as the previous
       list.
   * - Three or more good or partial lists published during one locked read
     - The two newest enter when ``SPI_CS_N`` rises and the others are lost. ``SEQUENCE`` counts
       every list.
   * - A bad, lost or dropped list published during a locked read
     - ``CLOSE_FRAME``, ``CLOSE_STATUS``, the counters and ``LISTn`` change at once. Neither the
       list you read nor a held one is touched.
   * - A bad, lost or dropped list in the core cycle in which a lock ends
     - The held lists enter as usual, and the bad, lost or dropped list changes only the close
       registers, the counters and ``LISTn``.
   * - A good or partial list published while held lists wait to enter
     - It enters after them and becomes the newest.
   * - A bad, lost or dropped list a few cycles after the good list of the frame before it
     - The good list stays the newest. This follows every bad, lost or dropped frame, because a
       camera's closes come in frame order.
   * - Lists of both cameras in the same cycle
     - Independent, the order is free.
   * - A write of 1 to an RW1C bit and a new event for that bit in the same cycle
     - The bit stays set.
   * - ``DET_THRESHOLD`` or ``CLOSE_TIMER`` written while detection runs
     - The value reads back at once. It reaches the detector in the next cycle while
       ``DETECT_IDLE`` is set, and otherwise when ``DETECT_IDLE`` is next set.
       ``SETTINGS_PENDING`` shows the wait.
   * - ``CONTROL`` written while a tree record waits
     - The detector sees ``DETECT_ENABLE`` only after the record has been written.
   * - A tree record completed while detecting or behind a waiting record
     - Rejected with ``TABLE_REJECTED``.
   * - ``OVERLAY_CONTROL`` or a color written while a frame is output
     - Applied from the next VSYNC of that camera. A color that reaches the camera's clock in the
       last few pixel clocks before the VSYNC waits one more frame.
   * - A list published near a camera's VSYNC
     - A list published before the overlay asks for it, a few pixel clocks after VSYNC rises, is
       drawn on that frame, and a later one on the next frame.
   * - A bad, lost or dropped list and the overlay
     - The overlay keeps the newest good or partial list, which is drawn while it is one or two
       frames older than the output frame. If the bad, lost or dropped list has a frame number
       that is not later than that list's, the camera has restarted its numbering, and the
       overlay's list is emptied so that boxes from before the restart are never drawn.
   * - Writes to one field from two selects
     - The field takes the lower bytes last written when its top byte arrives, and 0 for a lower
       byte not written since the last core reset.
   * - ``RESET_REQUEST`` bit 0 (core)
     - The core resets at once. The rest of the select that wrote it is ignored.
   * - A select during a reset of the core
     - Ignored until ``SPI_CS_N`` has been seen high after the reset.
   * - A status read and an event
     - The snapshot is taken in the core cycle after the address arrives. An event that sets its
       register before then shows in this read, and a later one in the next read.
   * - ``IRQ_ENABLE`` set for a bit that is already set in ``IRQ_STATUS``
     - ``HOST_IRQ_N`` falls one core cycle after the write.
   * - ``RESET_REQUEST`` with several bits set
     - Every domain named resets. Each request is held for 16 core cycles, except that with bit 0
       the core reset ends all of them after one or two cycles, which still sets every
       synchronizer named.
   * - ``RESET_REQUEST`` bit 2 or 3 while that camera is lost
     - No effect beyond the loss, which already holds the camera in reset.
   * - ``TABLE_INDEX`` written while a record waits
     - The waiting record keeps the index it was accepted with, and the next record takes the new
       index.
   * - ``TABLE_DATA`` bytes 0 to 16 written while detecting
     - Stored as usual. Only the completion of a record at byte 17 is checked.
   * - A tree record write and the engines' table reads
     - A record is written only while the engines report idle and ``DETECT_ENABLE`` is held low
       for it, so no window reads a record in the middle of its write.
   * - ``CONTROL`` cleared while frames are open
     - Open frames take no more windows and close as partial once their windows have drained,
       except a frame that is already complete, which closes good. ``DETECT_IDLE`` then sets.
   * - ``CONTROL`` set while a camera is capturing a frame
     - That frame is not taken and gets no list. Detection starts at the camera's next frame.

The units inside the detector meet at the SDRAM arbiter. Its clients are the pyramid writer
(client 0) and the band reader (client 1), and the specification's "SDRAM pair controller"
section ("Ordering and arbitration", "Reset behaviour") gives the rules below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Commands of both clients in the same cycle
     - One command is granted a cycle. When both are eligible, the client not granted last wins,
       so neither waits for more than one command of the other.
   * - A command whose kind already has 16 granted commands outstanding (writes still owed data,
       or reads still owed words)
     - Held until one of them completes. A command of the other kind can be granted meanwhile.
   * - Any command while the port is down or the command FIFO is full
     - Held. The port is down during an SDRAM reset and until the memories are initialized again.
   * - Write data offered by both clients
     - Taken only from the client that owns the oldest granted write still owed data, one word a
       cycle, in grant order.
   * - A read granted after a write to the same address
     - Returns the written data, because the controller performs the transfers in grant order.
   * - Read data for both clients
     - Returned in grant order, one word a cycle, and always taken, so neither client holds back
       the other's data.
   * - An SDRAM reset with commands outstanding
     - Every read granted before it returns its full length, the missing words with the read
       error flag set and zero data. Write data still owed are taken and dropped, so the client
       finishes its command. The frames that were open close as bad.
   * - A core reset with commands outstanding
     - The arbiter and both sides of every FIFO clear. The controller drops its current and next
       command, masks the rest of a write burst it had started and keeps refreshing, so the
       memory keeps every completed write.

Reset behaviour
---------------

``HOST_RESET_N`` low resets every domain, a loss of the core PLL lock resets the core and both
camera domains, and a loss of the SDRAM PLL lock resets the SDRAM domain. ``RESET_REQUEST``
resets the domains you select. A lost camera resets only that camera's domain.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - What you see
   * - Core, during
     - ``SPI_MISO`` and both lamps low, ``HOST_IRQ_N`` high, ``CAMn_RESET_N`` low,
       ``CAMn_PWDN`` low. SPI is ignored. A core reset through ``RESET_REQUEST`` bit 0 lasts two
       to three core cycles, so ``CAMn_RESET_N`` is low for only about 33 ns. After a loss of
       PLL A lock it is low for the loss plus about three cycles. Set ``SENSOR_RESET`` to give a
       sensor a full reset after such a core reset.
   * - Core, after
     - Every register at its reset value, both mailboxes empty (``VALID`` 0), counters 0.
       ``IRQ_STATUS`` then sets ``IDLE``, as ``DETECT_IDLE`` rises at the end of the reset, and
       ``CAMn_CHANGE`` for each camera whose ``LOST`` the reset set, so it reads 0x2C with both
       cameras running.
       ``CAMn_RESET_N`` rises one core cycle after the reset. A select that starts in the first
       core cycle after the reset is served, and one that began during the reset is ignored until
       ``SPI_CS_N`` rises. Each camera shows ``LOST`` until its pixel clock has run for 1 ms, and
       ``CAMn_CHANGE`` is set when it clears. Its video outputs stay low for that time, and
       capture starts at the next VSYNC with frame 0. ``LOST_COUNT`` does not count this wait.
   * - Camera n
     - ``VIDn_D``, ``VIDn_HSYNC``, ``VIDn_VSYNC`` and ``VIDn_DE`` low. When it ends, the overlay
       has no list until the next publish, and capture starts at the next VSYNC with frame 0.
       Registers and the mailbox are kept.
   * - SDRAM
     - No change at these ports. Frames whose reads were lost are closed as bad.
