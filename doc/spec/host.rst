Host port, registers and mailbox
================================

The host unit gives the vehicle controller its view of the detector. It runs entirely in the core
domain. ``spi_port`` samples the SPI pins and turns each select into byte reads and writes,
``host_regs`` holds the registers, the table load port, the interrupt and the lamps, and one
``mailbox`` per camera keeps the newest detection list. The protocol, register map and mailbox
layout as the host sees them are in ``doc/interface.rst``. This section covers how they are built.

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
makes a select that spans the end of a reset inert until CS_N rises. MISO is a register updated in
the third core cycle after SCLK falls (at most 44.4 ns later at 90 MHz) and must be valid at the
host's next rising edge, half an SCLK period after the fall. At 6 MHz that leaves at least 38.9 ns
for the output pad, the board and the host's setup time.

A read fetches its first byte when the address is complete. The host then clocks one dummy byte,
so the fetch has a whole byte time rather than half a bit. Each later byte is fetched when the
previous one is loaded into the MISO shift register, again a byte time ahead. The fetch takes four
core cycles (address split, mailbox RAM, byte select, output register).

Registers and snapshot
----------------------

Writable settings take effect in the cycle after their byte is written, except multi-byte fields,
whose lower bytes wait in a stage register until the most significant byte arrives. The threshold
and close timer are then held until ``detect_idle`` is set before they reach the detector. Status
bytes (``STATUS``, ``ERROR``, ``IRQ_STATUS``, camera status and counters, drawn-list report) are
copied into a snapshot in the cycle after the address of a read arrives, and every byte of that
read comes from the snapshot. The snapshot is 350 flip-flops.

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

Each camera's mailbox holds two buffers of 64 boxes in 72-bit words (x, y, w and h in 11 bits,
score in 24 bits and scale in 4), in two DP16KD blocks. The candidate unit always writes the back
buffer. A publish stores the header fields with the back buffer and swaps the buffers unless the
host holds a lock. A read of any byte of the camera's mailbox sets the lock, and the end of the
select clears it. While locked, a published list stays complete in the back buffer and is swapped
in when the lock clears. A later list that starts writing into the back buffer first marks it
incomplete, so the swap then waits for that list's publish. The swap test includes the lock set in
the same cycle, so a publish that meets the first header read leaves the front buffer in place.

The box memory needs a 72-bit write in every cycle that a candidate unit may write, and a DP16KD
writes at most 36 bits a cycle, so each camera takes two blocks. The plan gave the host unit two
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
  drawn-list report, a locked read during two publications (the old list is returned whole and
  the newest is seen afterwards), status counters of all five kinds, sequence numbers.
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
================================================  ===================

The testbench was seen to fail on broken copies of the RTL, built under ``build/`` and never
committed: a mailbox that swaps regardless of the lock, a table port that ignores
``detect_idle``, an SPI port that accepts a select spanning a reset, and a MISO path that loads
the stale shift register. Run with SCLK at 16.7 MHz, the MISO check failed as it should.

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
     - 1,719
     - 1,522
     - 4
     - 0
     - 129.0 MHz

The first synthesis mapped the division by 12 to a MULT18X18D, and the product is now written as
shifts. The unit is over the plan's 1,400 LUTs, which also had to cover the clock monitors (now in
``capture_port``), mostly because of the status snapshot and its byte multiplexer.
