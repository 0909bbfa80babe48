Host port, registers and mailbox
================================

The host unit gives the vehicle controller its view of the detector. It runs entirely in the core
domain. ``spi_port`` samples the SPI pins and turns each select into byte reads and writes,
``host_regs`` holds the registers, the table load port, the interrupt and the lamps, and one
``mailbox`` per camera keeps the two newest good or partial detection lists. The protocol,
register map and mailbox layout as the host sees them are in ``doc/interface.rst``. This section
covers how they are built.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - SPI pins, unsynchronized
   * - ``spi_miso``
     - out
     - SPI data out, a core register, low while not selected
   * - ``host_irq_n``, ``led_heartbeat``, ``led_fault``
     - out
     - interrupt (low active) and lamps (high lit), core registers
   * - ``detect_enable``, ``det_threshold``, ``close_timer``
     - out
     - detection settings for the frame control, engines and candidate units
   * - ``detect_idle``
     - in
     - detection has drained (frame control)
   * - ``tbl_wr_valid``, ``tbl_wr_ready``, ``tbl_wr_addr``, ``tbl_wr_data``
     - out, in
     - tree record writes to both table copies
   * - ``overlay_enable``, ``overlay_color0``, ``overlay_color1``
     - out
     - quasi-static overlay settings, color as ``{Y, Cb, Cr}``
   * - ``locked_sdram``
     - in
     - lock of the SDRAM PLL, synchronized here
   * - ``core_reset_request``, ``sdram_reset_request``, ``cam0_reset_request``,
       ``cam1_reset_request``
     - out
     - domain reset requests for ``clock_reset``
   * - ``sensor_reset_n``, ``sensor_power_down``
     - out
     - ``CAMn_RESET_N`` and ``CAMn_PWDN``, bit n for camera n
   * - ``cam_lost``, ``cam_lost_count``, ``cam_rate_khz``, ``cam_fault_cause``
     - in
     - camera status from both capture paths, camera 1 in the upper bits
   * - ``overlay_late``, ``drawn_valid``, ``drawn_list_frame``, ``drawn_output_frame``
     - in
     - overlay status from both overlay units, camera 1 in the upper bits
   * - ``list0_*``, ``list1_*``
     - in
     - list write and publish ports of the two candidate units

The list ports extend the units' list interface with the publish fields below, which the unit
list names without widths. Every field is valid in the cycle of ``list_publish``, and a box write
in that same cycle belongs to the list being published.

==========================  =====  ===============================================
Signal                      Width  Meaning
==========================  =====  ===============================================
``list_pub_frame``          16     frame number of the list
``list_pub_status``         3      0 good, 1 partial, 2 bad, 3 lost, 4 dropped
``list_pub_overflow``       1      more than 2048 candidates arrived
``list_pub_box_limit``      1      the 64th box was kept with candidates left
``list_pub_candidates``     12     candidates kept, 0 to 2048
``list_pub_boxes``          7      boxes in the list, 0 to 64
==========================  =====  ===============================================

SPI sampling
------------

The three SPI inputs pass through one ``sync_bits`` that has no reset, so the first cycle after a
reset already sees the pins as they are. An edge of SCLK is acted on two to three core cycles after
it reaches the pin. A select is accepted only if CS_N was seen high after the last reset, which
makes a select that spans the end of a reset inert until CS_N rises. MISO is a register updated on
the third core edge that can see SCLK low at the synchronizer (at most 33.3 ns after the fall at
90 MHz) and must be valid at the host's next rising edge, half an SCLK period after the fall. At
6 MHz that leaves at least 50.0 ns for the input and output routes, the pads, the board and the
host's setup time, which the SPI budget of the timing section divides.

A read fetches its first byte when the address is complete. The host then clocks one dummy byte,
so the fetch has a whole byte time rather than half a bit. Each later byte is fetched when the
previous one is loaded into the MISO shift register, again a byte time ahead. The fetch takes five
core cycles (address split, mailbox RAM, box word register, byte select with the choice between
header, box and zero, output register). The box RAM has no output register, so its word is held
in a register before any logic.

Registers and snapshot
----------------------

Writable settings take effect in the cycle after their byte is written, except multi-byte fields,
whose lower bytes wait in a stage register until the most significant byte arrives. The threshold
and close timer are then held until ``detect_idle`` is set before they reach the detector. Status
bytes (``STATUS``, ``ERROR``, ``IRQ_STATUS``, camera status and counters, drawn-list report) are
copied into a snapshot in the cycle after the address of a read arrives, and every byte of that
read comes from the snapshot. The snapshot is 390 flip-flops.

Address bit 12 selects the previous list, so 0x1400 and 0x1800 decode like 0x0400 and 0x0800.
The mailbox offset of a box byte is split into box and byte as ``(offset - 16) / 12``, computed as
``((offset - 16) >> 2) * 171 >> 9`` with shifts and adds, which is exact for every offset below
1024. Offsets beyond the last box of the list read as 0. The host testbench reads every offset of
a 64-box mailbox, so each quotient is exercised.

A domain reset request is held for 16 core cycles. A core request resets ``host_regs`` itself, so
it lasts until the core reset asserts, one or two cycles, and the reset synchronizer then releases
the core on its own. ``cam_lost`` of a camera also drives that camera's request, so a returning
clock finds the pixel logic already in reset.

Mailbox
-------

Each camera's mailbox holds five slots of 64 boxes in 72-bit words (x, y, w and h in 11 bits,
score in 24 bits and scale in 4). A slot plays one of five roles, and each role has one slot:

==================  ==============================================================
Role                Contents
==================  ==============================================================
``newest``          the newest good or partial list, read at 0x0400
``previous``        the list before it, read at 0x1400
``held``            the newest list published while the host held the lock
``held_previous``   the list before that one, also published during the lock
``fill``            the list the candidate unit is writing
==================  ==============================================================

The candidate unit always writes the ``fill`` slot, and a box write in the cycle of the publish
still goes there. A publish of a good or partial list moves the slots in one of three ways, and
each of them rotates or swaps roles, so the five slots always differ:

* No lock and nothing held: ``fill`` becomes ``newest``, ``newest`` becomes ``previous``, and the
  old ``previous`` slot is the next ``fill``.
* Locked, or lists already held: ``fill`` becomes ``held``, ``held`` becomes ``held_previous``,
  and the old ``held_previous`` slot is the next ``fill``. ``held_count`` counts up to 2, so a
  third list during one lock pushes out the oldest held one.
* In a later cycle with no lock and no publish, the held lists move into the view. One held list
  rotates ``held``, ``newest`` and ``previous``. Two swap ``held`` with ``newest`` and
  ``held_previous`` with ``previous``.

The lock test includes the lock set in the same cycle, so a publish that meets the first mailbox
read leaves the view in place. The end of a select clears the lock even when a lock is set in the
same cycle. The fetch of the byte after the last one can reach the mailbox in the cycle in which
``bus_end`` arrives, when ``SPI_CS_N`` rises about 8 to 18 ns after the last SCLK fall, and a lock set
then would outlive the select until the end of the next one. A publish in the cycle in which held lists would move in is held
as well, and the move follows in the next cycle without one. Each role carries its 54-bit header
(frame, partial flag, both list flags, candidates, boxes and ``SEQUENCE``) in flip-flops, and the
header and the box word of a read come from ``newest`` or ``previous`` as address bit 12 says.

A bad, lost or dropped list writes no box and moves no slot. Like every list it counts in
``count_lists`` and its status counter, raises ``published`` for ``LISTn``, and sets
``close_frame`` and ``close_status``, which ``host_regs`` shows as ``CLOSE_FRAME`` and
``CLOSE_STATUS``.

The five slots need 320 words of 72 bits. The box memory needs a 72-bit write in every cycle that
a candidate unit may write, and a DP16KD writes at most 36 bits a cycle, so each camera takes two
blocks in their 512 x 36 shape, which hold up to eight slots. The second list and the lock
therefore cost no block RAM over the two buffers they replace. The plan gave the host unit two
blocks in all. Four blocks keep the list port free of back-pressure, as the unit interfaces
require.

Resets
------

A core reset returns every register to its reset value, empties both mailboxes and clears the
counters, the snapshot, the locks and any held table record. No list write, table write or SPI
byte is accepted while the core is in reset. Camera and SDRAM resets do not touch the host unit.
The mailbox keeps taking lists while a camera is lost.

Verification
------------

``make host-test`` lints ``host`` with ``verilator -Wall`` and runs ``tb/host/tb_host.cpp``, a
Verilator testbench with a 90 MHz core clock and an SPI master that drives the pins at 6 MHz (and
once at 1.25 MHz) between core edges. The lamps are timed with the core clock parameter set to
90 kHz, so a half second is 45,000 cycles. The testbench checks the following and fails on any
difference.

* A select spanning the end of a reset is ignored, and a read started in the first cycle after a
  reset returns ``PDET``.
* Identification, geometry, reset values, unmapped addresses reading 0.
* Multi-byte fields changing only at their last byte, settings held during detection and applied
  at idle, ``SETTINGS_PENDING``.
* Table records rejected during detection (error flag, interrupt, index unchanged), three records
  in one select at index 5 to 7 with a table port that is ready half the time, and a record
  rejected while the previous one is still held.
* A bad command, overlay settings, camera status fields, the lost interrupt and the fault lamp.
* Lists of 5 and 64 boxes on both ports at once, read back with a zero box beyond the end, the
  drawn-list report, a locked read during four publications of which one is bad (the old list is
  returned whole, and the two newest good or partial lists are the newest and previous lists
  afterwards), status counters of all five kinds, sequence numbers.
* A dropped list that leaves both lists in place and sets ``LIST0``, ``CLOSE_FRAME`` and
  ``CLOSE_STATUS``, three status lists among four good or partial ones on camera 1, and a list
  held by a read of the previous list with a status list 0 to 7 core cycles after ``SPI_CS_N``
  rises, which covers the cycle in which the held list moves in.
* A header read whose ``SPI_CS_N`` rises 0 to 30 ns after the last SCLK fall, in 2 ns steps,
  followed by a publish that the next read must show as the newest list.
* A read that starts at box 0 while a list is published in each of 24 cycles around the lock,
  which must return box 0 whole from either the old or the new list.
* A soak of 200 frames on camera 0. Each frame's list is published in frame order within one
  period (1 ms) of the frame's end, with 55% good, 15% partial and the rest bad, lost or dropped a
  few us after the list before. The host reads the newest or previous list at random times, and a
  quarter of the reads hold the select for up to 3.5 periods between the header and the boxes.
  Every read must return one whole list, and it must be the newest or previous good or partial
  list published before the lock, which includes every such list published less than one period
  earlier. The soak fails unless held reads saw one, two and three or more lists published.
* The heartbeat half period, sensor control pins, domain reset requests (16 cycles), a lost camera
  raising its request, a core reset through the reset register, and a reset in the middle of a
  write select.
* MISO settled at least 20 ns before every rising SCLK edge, not counting pad and board delay.

================================================  ===================
Figure (``make host-test``)                       Result
================================================  ===================
MISO settled before each rising SCLK edge         50.0 ns or more
domain reset request length                       16 cycles
core reset request length                         1 cycle
heartbeat half period at a 90 kHz core            45,000 cycles
soak reads                                        268
held reads over 0, 1, 2, 3 or more lists          10, 26, 20, 8
================================================  ===================

The testbench was seen to fail on broken copies of the RTL, built under ``build/`` and never
committed: a mailbox that swaps regardless of the lock, a table port that ignores
``detect_idle``, an SPI port that accepts a select spanning a reset, and a MISO path that loads
the stale shift register. Run with SCLK at 16.7 MHz, the MISO check failed as it should. With
the five-slot mailbox, copies in which bad, lost and dropped lists take a slot, and in which two
held lists move in as one, failed, and so did the previous two-buffer RTL. A copy that ignores the
lock set in the same cycle as a publish passed these cases, and the box 0 case now fails on it at
one offset. The soak failed on copies in which the slot released by a publish is the newest one
(a list being written shows in the previous list), in which a list published during a lock is
dropped, in which bad lists take a slot, and in which two held lists move in as one, and it failed
its coverage check when run for three frames. The select-end case failed on the RTL before the
end of a select took priority over a lock set in the same cycle, with ``SPI_CS_N`` rising 8 to
18 ns after the last SCLK fall.

``make regmap-check`` compares the register map of the interface guide with the RTL decode and
with ``tb/top/host_map.h``. It reads the guide's global, camera and mailbox tables, the case labels
of the read byte multiplexers and of the write decode in ``host_regs.v``, its mailbox address
split, and the header byte case of ``mailbox.v``. It fails on any register byte that one of them
decodes and another lacks or places elsewhere, on a byte whose read or write decode differs from
its access in the guide, and on any decode line in a form it cannot read. Every constant of the
header must name a register, bit or layout figure of the guide at the same value. Three registers
(``SENSOR_CONTROL``, ``LOST_COUNT``, ``PCLK_KHZ``) have no constant because the top-level
testbench does not use them, and the check lists them. The header's camera stride and mailbox rule
are read from its comments, because the testbench writes them as literals. The check does not
compare bit positions inside the RTL registers, reset values, the clearing of RW1C bits, the
division of a box offset by 12 or the wrap of the table data window, which the host testbench
covers. ``make regmap-selftest``, part of ``make test``, runs the check on the committed files,
which must pass, and on eight broken copies (a register moved in the guide, a constant removed
from the header, a read label and a write label moved, a mailbox header label moved, a list window
moved, a label the check cannot read and a missing file), each of which must fail.

Resources and timing
--------------------

``make host-timing`` synthesizes ``host`` at the product geometry and places and routes it out of
context at 120 MHz.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUTs
     - FFs
     - DP16KD
     - MULT18X18D
     - Core clock
   * - ``host``
     - 2,229
     - 2,326
     - 4
     - 0
     - 139.3 MHz

The first synthesis mapped the division by 12 to a MULT18X18D, and the product is now written as
shifts. The unit is over the plan's 1,400 LUTs, which also had to cover the clock monitors (now in
``capture_port``), mostly because of the status snapshot and its byte multiplexer. The five-slot
mailbox and the close registers added 440 LUTs and 631 flip-flops to the two-buffer unit (1,719
LUTs, 1,522 flip-flops, 129.0 MHz in the same run), most of them for the four header registers of
each camera and the paths that move them. The slowest path ran from the box memory output through
the byte select to ``rd_data``: 125.0 MHz out of context, and 10.66 to 11.14 ns in the whole image
on three of four seeds. The selected bytes were then registered before the choice between header,
box and zero, which added a core cycle to the fetch and gave 131.1 MHz (``make host-timing``,
commit a9f6b9e). In the release route of that commit the box RAM still sat at the left edge with
its byte select in the middle of the die (11.98 ns), so the box word is now held a cycle straight
after the RAM and the byte is selected from that register, at the same fetch latency, and the
route anchors the RAMs by the host port. The unit then reaches 139.3 MHz (``make host-timing``,
commit 8b84b2d), 55% above the 90 MHz core clock.
