SDRAM pair controller
=====================

Two 512 Mbit x32 SDR SDRAMs share one command bus at 125 MHz and act as one 64-bit memory of
16M words. Device 0 holds DQ[31:0] with DQM[3:0] and device 1 holds DQ[63:32] with DQM[7:4]. The
unit ``sdram_pair`` (``rtl/sdram/``) takes commands from two clients in the core domain, crosses
them into the SDRAM domain through asynchronous FIFOs, and runs the memories with CAS latency 3,
bursts of two and an open-row policy. The top level owns the pins, the pad registers
(``rtl/top/sdram_pads.v``), the forwarded clocks and the PLL.

====================  ==========================  ==============================================
Module                Clock                       Contents
====================  ==========================  ==============================================
``sdram_arbiter``     core                        grant, write data routing, read data return,
                                                  error words after an SDRAM reset
``async_fifo`` (3)    core and sdram              commands (16 x 30), write data (512 x 72),
                                                  read data (512 x 64)
``reset_bridge``      core and sdram              joint reset of the three FIFOs
``sdram_controller``  sdram                       initialization, refresh, bank scheduling,
                                                  command, DQ and DQM registers
``sdram_capture``     sdram and capture           read strobe with its falling-edge stage,
                                                  capture FIFO (16 x 64)
====================  ==========================  ==============================================

Ports
-----

Both client ports have the same form. Client 0 (``c0_``) is the pyramid writer and client 1
(``c1_``) the band reader, but either may read and write.

==================  ===  =====  ============================================================
Port                Dir  Width  Meaning
==================  ===  =====  ============================================================
cN_cmd_valid        in   1      command present
cN_cmd_ready        out  1      command taken
cN_cmd_write        in   1      1 write, 0 read
cN_cmd_addr         in   24     64-bit word address, even
cN_cmd_len          in   6      words, even, 2 to 32, within one 512-word row
cN_wdata_valid      in   1      write word present
cN_wdata_ready      out  1      write word taken
cN_wdata, cN_wmask  in   64, 8  write word and byte enables (1 writes the byte)
cN_rdata_valid      out  1      one read word, always accepted
cN_rdata            out  64     read word
cN_rdata_error      out  1      word of a read lost in an SDRAM reset
cN_port_up          out  1      the port takes commands
sdram_reset_seen    out  1      one-cycle pulse when an SDRAM reset has begun
==================  ===  =====  ============================================================

A write command must be followed by exactly ``cmd_len`` words, in order, from the cycle after its
grant on. The pin side has ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``,
``sdram_we_n``, ``sdram_ba[1:0]``, ``sdram_a[12:0]``, ``sdram_dqm[7:0]``, ``sdram_dq_out[63:0]``
and ``sdram_dq_oe[63:0]`` (1 drives) as registers on ``sdram_clk``, and takes ``sdram_dq_in[63:0]``
from the DQ input registers of the pads on ``capture_clk``. The clocks and resets are
``core_clk``, ``core_rst``, ``sdram_clk``, ``sdram_rst`` and ``capture_clk``, which has no reset
of its own.

=================  =======  ===========================================================
Parameter          Default  Meaning
=================  =======  ===========================================================
INIT_WAIT          25024    clocks of NOP after CKE rises, 200 us at 125 MHz
REFRESH_INTERVAL   937      clocks between refresh requests, 7.5 us at 125 MHz
READ_DELAY         5        clocks from a READ at the controller to its strobe, CL + 2
=================  =======  ===========================================================

Address map
-----------

A word address maps to both devices at once. Bits [8:0] are the column, [10:9] the bank and
[23:11] the row, so a 400-word cell row of the pyramid fills one SDRAM row and consecutive cell
rows fall in consecutive banks. A command never crosses a row. The controller drives the column
on A[8:0] with A10 low, so it never uses auto precharge.

Ordering and arbitration
------------------------

Commands from both clients enter one command FIFO in the order the arbiter grants them, and the
controller performs their data transfers in exactly that order. A read granted after a write
therefore returns that write's data, and read data return in grant order. The writer can report
a row as readable once it has seen the grant of its last write command.

The arbiter grants at most one command a cycle, round robin per command: when both clients
present a command, the one not granted last wins. Neither client waits for more than one command
of the other. A command is held back only while the queue for its kind is full. The arbiter keeps
the client and length of every granted write whose data have not all arrived (16 entries) and of
every granted read whose data have not all returned (16 entries). Write data are taken only from
the client that owns the oldest of those writes.

The controller starts a write command only when all its words have arrived, and it
starts each read burst only when the read FIFO has room for it and two bursts more. The second
spare burst covers the cycle between a READ and its count in the words in flight, which is taken
from the first stage of the strobe pipe next to the capture logic. The core drains read data at one
word a cycle, so it never refuses a word.

Controller
----------

After ``sdram_rst`` the controller holds CKE low for one clock, raises it, waits INIT_WAIT clocks
of NOP, then issues PRECHARGE ALL, two AUTO REFRESH and LOAD MODE REGISTER (burst length 2,
sequential, CAS latency 3). A refresh is requested every REFRESH_INTERVAL clocks and served
between commands with PRECHARGE ALL and AUTO REFRESH. 8192 refreshes then take 61.4 ms, within
the 64 ms of the device.

Rows stay open after a command. The controller holds the current command, whose bursts it
issues, and the next command, whose bank it prepares. The next command sits in a register that
refills from the command FIFO whenever it is empty. In a cycle that the current command cannot
use (none is current, or its row is open and the bus is busy with its previous burst), the next
command precharges its bank or activates its row, provided it uses another bank. Each bank has a
counter and a ready flag for tRCD, for the earliest PRECHARGE and for the earliest ACTIVE, and
the scheduler decides from these registered flags only. The current and the next command keep
their own copies of their bank's flags, so the decision never selects a flag by bank. Each copy is
loaded with the flag that its bank will have in the next cycle, and the command of this cycle
enters that value last, through whether it used the same bank. The write conditions of the current
command (READ to WRITE turnaround, all words present or first burst issued) are joined into one
register in the same way.

The device figures are assumed and must be replaced by those of the chosen part.

=======================  =============  =======  ======================================
Figure                   Value          Clocks   Rule in the controller
=======================  =============  =======  ======================================
tRCD (assumed)           18 ns          3        ACTIVE to READ or WRITE
tRP (assumed)            18 ns          3        PRECHARGE to ACTIVE or REFRESH
tRAS min (assumed)       42 ns          6        ACTIVE to PRECHARGE
tRC (assumed)            60 ns          8        ACTIVE to ACTIVE or REFRESH, one bank
tRRD (assumed)           12 ns          2        ACTIVE to ACTIVE, two banks
tWR (assumed)            2 clocks       2        last write word to PRECHARGE
tRFC (assumed)           60 ns          8        REFRESH to any command
tMRD (assumed)           2 clocks       2        LOAD MODE REGISTER to any command
Refresh (assumed)        8192 in 64 ms  937      one request every 7.5 us
Power-up wait (assumed)  200 us         25024    CKE high to the first command
tHZ (assumed)            5.4 ns         6        READ to WRITE, so DQ is released
READ to PRECHARGE        one burst      2        no burst is cut short
=======================  =============  =======  ======================================

A WRITE sends its first word with the command and the second on the next clock. The data come
from two local slots, which refill from a spare register, which refills from the write FIFO, so
neither FIFO waits on a scheduling decision. A burst may start when the first slot is full and
either the second slot or the spare register is, so the burst decision reads registers of the
controller only and never the FIFO's valid, which carries the link reset. The spare register
counts with the slots and the FIFO towards the words that a write command needs before it starts.
The registered count covers the two slots alone, and the spare's flag enters the sum as its carry
in. The spare's data register loads in every cycle in which the spare may fill, so the FIFO's
valid enters only the spare's flag.

The DQ enable and DQM follow the state of the current command, not the burst decision. Their
registers feed the pad stage of 64 and 8 pins and are pulled towards them, away from the decision
logic. DQ is driven for the second word of a burst and whenever a write is current and the READ
to WRITE turnaround has passed, which is the earliest a WRITE could issue. DQM carries the mask of
the second slot with a second word, is low in the two clocks after a READ, and otherwise carries
the mask of the first slot. The devices only use DQM on write data edges and two clocks before
read data, so its value on other edges has no effect. While a write waits for its data, DQ is
therefore driven with a stale word that no device takes.

Reset behaviour
---------------

``core_rst`` and ``sdram_rst`` are joined by a ``reset_bridge``, so either one resets both sides
of all three crossing FIFOs together. A port takes no transfer while its side is in reset.

``sdram_rst`` passes two flip-flops inside ``sdram_pair`` before it reaches the bridge, the
controller and the capture logic, because the reset synchronizer is placed by the PLLs, far from
the controller. Each of the three has its own kept copy of these two flip-flops, so each copy is
placed by the logic it resets, and all three leave reset in the same cycle. The pads hold their
own registers in reset from the first cycle of ``sdram_rst`` until a cycle after the controller's
reset ends, so no command that the controller issues in the two cycles before its reset reaches
the pins, and CKE stays low throughout.

The controller takes the bridge's link reset a cycle late, from a register of its own
(``link_rst_seen``), for the command FIFO's ready, the write slots and the spare register. This
keeps the reset out of the command and slot logic. It is safe because the read sides of the
command and write FIFOs are reset by the same net as the controller's ``link_rst``
(``sdram_link_rst`` in ``sdram_pair.v``), and ``async_fifo`` holds its valid low while its read
side is in reset (``rd_valid = rd_full && !rd_rst``) and ignores a read in that time. A ready that
is high in the first cycle of the link reset therefore takes no word. The valid rises again only
for a word written after the reset, which needs at least three SDRAM cycles to cross, so the
cycle after the reset ends, in which ``link_rst_seen`` is still high, has no word to refuse either.

In the first cycle of a link reset the current command is still valid, so a write burst can
start, and its second word is masked with DQM. The slots may also take the spare's word in that
cycle. From the second cycle until the cycle after the reset ends, the slots and the spare are
held empty, so no word from before the reset reaches a later write.

An SDRAM reset clears the controller, the capture logic and both sides of every FIFO. Queued
commands and write data are lost. Because refresh stops and the devices are initialized again,
the contents of the whole memory are lost too. The core side sees the following:

* ``sdram_reset_seen`` pulses once, a few core cycles after the reset begins. The frame control
  must close every open frame as bad.
* ``port_up`` falls with the pulse and rises only when the memory has been initialized again,
  about 200 us after the reset ends.
* Every read granted before the reset returns its full length. Words that did not arrive before
  the reset come back with ``rdata_error`` set and ``rdata`` zero, one a cycle, in grant order.
* Write data still owed for writes granted before the reset are taken and dropped, so the client
  finishes its command as usual. The write data port takes them during the reset, because the
  arbiter behind it is not in reset.

A core reset clears the arbiter and both sides of the FIFOs. The controller keeps refreshing. It
drops its current and next command, masks with DQM the second word of a write burst it had
started, drops the read data still in flight and issues no read until they have all arrived.
The memory keeps its contents, except for writes that had not completed. ``port_up`` rises a few
cycles after the reset ends.

Clock crossings and I/O timing
------------------------------

The timer checks each clock alone, so every bound below is arithmetic that the release run must
confirm from the routed delays.

==========================  ====================  =========================  =====================
From                        To                    Method                     Bound on routed delay
==========================  ====================  =========================  =====================
core                        sdram                 command and write FIFOs,   one period of
                                                  Gray pointers              ``sdram_clk``, 8.0 ns
sdram                       core                  read FIFO, Gray pointers   8.0 ns
core and sdram              each other            ``reset_bridge`` request   none, levels held
                                                  and echo, init done        until seen
``sdram_clk`` strobe        ``capture_clk``       falling-edge flop, fixed   4.4 - 0.3 = 4.1 ns
                                                  phase
``capture_clk``             ``sdram_clk``         capture FIFO, Gray         8.0 ns
                                                  pointers
==========================  ====================  =========================  =====================

The pin budgets, with the choice of the 0.4 ns capture phase, are in ``doc/spec/timing.rst``, and
the pads in ``doc/spec/clocks.rst``. For the controller they come down to the cycle timing below.

Every command, mask, data and enable bit passes one flip-flop on ``sdram_clk`` in the pads before
the pad registers, so the route from the controller to the pins is split into two whole periods
with no logic in them. A READ enters the command register of the controller on edge n, the pad
stage on edge n + 1 and leaves the command pad register on edge n + 2. It is sampled by the devices
at the device clock edge of n + 2, which reaches them 7.16 to 7.54 ns after edge n + 2. With CAS
latency 3 the DQ input registers take the first word on the ``capture_clk`` edge 0.4 ns after edge
n + 6. The controller raises ``capture_strobe`` after edges n + 5 and n + 6 (``READ_DELAY`` is 5),
``sdram_capture`` moves it to a flop on the falling
edge of ``sdram_clk`` and samples that on the next ``capture_clk`` edge, 4.4 ns later, together
with the DQ registers of that edge. The word enters the capture FIFO one edge on. The strobe is a
single bit, so its only risk is its own delay. The step from the controller to the falling-edge
flop has half a period, which nextpnr times, and the step into ``capture_clk`` has the 4.1 ns
bound above. The data themselves never cross on a phase offset: they enter the capture FIFO on
``capture_clk`` and leave it through Gray pointers, so two bits of one word cannot be split across
cycles (design review finding R10). The capture FIFO holds 16 words, because its write side sees a
word leave about nine cycles after writing it.

The testbench checks the capture window with ideal registers (``sdram-window``). With the nominal
flight of the forwarded clock (3.25 ns) and return delay (1.45 ns) of the testbench, the first
word is seen at the DQ input registers from 1.9 ns before to 3.4 ns after a ``clk_sdram`` edge,
that is from tAC plus flight plus return less 12 ns to tOH plus flight plus return less 4 ns.

====================================================================  ===========
Capture phase, flight and return                                      Expected
====================================================================  ===========
0.4 ns at every corner of 3.058 to 3.436 ns and 1.421 to 1.470 ns     pass
-1.9 and 3.3 ns, nominal flight and return                            pass
-2.0 and 3.4 ns, nominal flight and return                            fail
5.6 ns (the former phase), nominal flight and return                  fail
====================================================================  ===========

The bus model samples commands and write data at the pin clock with no flight time, so write data
would pass for any phase from -4 to 4 ns and the window test does not reach their edge. Write data
one edge early or late are caught by the data comparison and the DQ write data rule instead. A
copy of ``sdram_pads`` without the falling-edge stage stopped on that rule, and a copy of
``sdram_capture`` without it failed the data comparison.

Bus model
---------

``tb/sdram/sdram_device.sv`` models one device, and ``tb/sdram/sdram_pair_model.sv`` joins two of
them into the pins of the pair. They are Verilog that samples on the device clock edge, with no
delays, so they build in Verilator without ``--timing``. Storage is a sparse associative array
per device. The model follows the mode register (CAS latency 2 or 3, burst length 1, 2, 4 or 8,
sequential) and stops the simulation with a message of the form ``ERROR sdram_model devN cycle
C: <rule> violated: <detail>`` on any of the rules below.

==================  ======================================================================
Rule                Violation
==================  ======================================================================
tRCD, tRP, tRAS,    a command earlier than the figure after the one it depends on
tRC, tRRD, tWR,
tRFC, tMRD
refresh interval    more than 8 refreshes owed, counted at one per 7.8125 us from the end
                    of initialization
power-up            any command within 200 us of CKE rising
initialization      REFRESH or LOAD MODE REGISTER before the first PRECHARGE ALL, or
                    ACTIVE, READ or WRITE before two refreshes and the mode register
CAS latency         a reserved latency, or latency 2 with a clock faster than 10 ns
                    (assumed)
burst               a READ or WRITE that cuts an earlier burst short, a PRECHARGE that cuts
                    a read burst short, auto precharge, interleaved bursts
DQM                 DQM high two clocks before a read data edge
DQ contention       the controller drives DQ while the device drives read data, checked
                    on both clock edges with tLZ 1.0 ns and tHZ 5.4 ns (assumed)
DQ write data       a write data edge with an unmasked byte that the controller does not
                    drive
bank state          ACTIVE to an open bank, READ or WRITE to a closed bank, REFRESH or
                    LOAD MODE REGISTER with a bank open
==================  ======================================================================

CKE low on any edge restarts the power-up sequence and drops the stored contents. The controller
holds CKE low only in reset. Reads of words never written return a marker pattern.

The clock input of the model is the forwarded clock at the FPGA pin, and commands and write data
are sampled on its edge. The model has no delays, so the instant at which the FPGA sees the pins is
given by the input ``view_age_ps``: the time from the last edge of that clock already simulated to
the instant, less the return delay of the board, negative when the instant lies before that edge.
The model adds the flight of the clock to the devices, ``FORWARD_DELAY_PS`` (3250 ps, the middle of
the 3.06 to 3.44 ns of the ``ODDRX1F``, the LVCMOS33 buffer and the 0.5 ns trace), which
``+sdram_forward_ps=N`` overrides. The word of a device edge holds for tOH after it, the word of
the next edge is valid from tAC, and other values read as a marker pattern. ``view_age_ps`` less
the flight must not fall below minus one period. The unit testbench sets ``view_age_ps`` at every
``capture_clk`` edge from the capture phase and a return delay of 1.45 ns (trace and LVCMOS33
input buffer), which ``+return_ps=N`` overrides. Set ``+sdram_max_errors=N`` to report more than
one violation before the model stops.

Unit testbench
--------------

``tb/sdram/sdram_tb.cpp`` drives ``tb/sdram/sdram_tb_top.sv``, which holds ``sdram_pair``, the
pads of ``rtl/top/sdram_pads.v`` with the project's I/O cell models (``tb/models/ecp5_cells.v``)
and the bus model on the forwarded clocks. The C++ side runs the three clocks on a picosecond time
line (core 11.112 ns, SDRAM 8.0 ns, capture 0.4 ns after SDRAM), keeps a byte-accurate reference
of the memory updated in grant order and compares every read word. It also fails if a forwarded
clock is not the inverse of ``sdram_clk`` at a ``capture_clk`` edge, which a copy of
``clock_forward`` with ``D0`` and ``D1`` swapped showed. Run it with ``make -f rtl/sdram/sdram.mk
sdram-test`` (``BUILD=dir`` moves the outputs from ``build/sdram``). The target lints the RTL and
the pads, checks the phase crossings (below), runs the planted faults and the capture window, then
the cases below, and fails on any error.

=============================  ==============================================================
Argument                       Meaning
=============================  ==============================================================
``+seed=N``                    traffic seed
``+capture_shift_ps=N``        ``capture_clk`` after ``sdram_clk``, 400 by default
``+sdram_forward_ps=N``        flight of the forwarded clock, 3250 by default
``+return_ps=N``               board and input buffer delay back to the pads, 1450 by default
``+fault=N``                   planted controller fault, in the fault build only
``+corrupt=N``, ``+break=N``   broken checks of ``sdram-compare``
``+case=held_words``           the held write words case alone, after power-up
=============================  ==============================================================

``sdram-phase`` synthesizes ``sdram_pads`` and ``sdram_pair`` alone, runs the crossing inventory
of ``tools/cdc/crossings.txt`` on each and then ``rtl/sdram/phase_check.py``, which requires every
``clk_sdram`` to ``clk_capture`` phase crossing to leave a falling-edge flop and end in a
rising-edge one. It then checks a copy of ``sdram_pads`` whose stage runs on the rising edge and
requires that check to fail.

=======================  ===========================================================================
Case                     What it checks
=======================  ===========================================================================
power-up                 ``port_up`` rises after initialization
pyramid fill             47 cell rows of 400 words written in 32-word commands
pyramid pattern          writer rows and band reads of 24 words in successive rows of different
                         banks, both clients saturated, then the writer held to 30% of the words;
                         data edges counted by the model
pyramid read-back        the rows written during the pattern
random traffic           1,200 commands of random length, address in six rows of every bank,
                         direction and byte mask on both clients, with gaps in the write data
core reset               reset in mid-traffic, commands waiting when it ends must be taken on the
                         first ``port_up`` cycle, later reads of older data must match
held write words         at the end, a core reset while a 32-word write waits behind ten reads of
                         one bank, so both write slots and the spare hold words when the link reset
                         starts (checked), then a write and a read of one address
SDRAM reset              held 20 cycles and 1 cycle in mid-traffic: one ``sdram_reset_seen``, error
                         words only for reads granted before ``port_up`` fell, waiting commands
                         taken on the first ``port_up`` cycle
held request             reset bench below: a write, a read and a write and read of one address
                         placed while ``sdram_rst`` is asserted and held across its end, then
                         resets of 20 cycles and 1 cycle in mid-traffic
=======================  ===========================================================================

Every check was seen to fail once. The fault build (``-DSDRAM_FAULTS``) takes ``+fault=N`` and
breaks the controller in one way each, and ``sdram-faults`` requires that the model stops and
names the expected rule. ``sdram-compare`` flips one bit of the 5,000th read word
(``+corrupt=5000``) and requires the data comparison to fail. It also runs with ``+break=1``,
which expects a third ``sdram_reset_seen`` pulse, and ``+break=2``, which expects error words
only on reads granted after an SDRAM reset, and requires both checks to fail.

=====  ==========================================================  ===================
Fault  Change in the controller                                    Rule reported
=====  ==========================================================  ===================
1      tRCD one clock short                                        tRCD
2      tRP one clock short                                         tRP
3      tRAS two clocks short                                       tRAS
4      tRC two, tRAS two and tRP one clock short                   tRC
5      tWR one clock short                                         tWR
6      tRFC one clock short                                        tRFC
7      refresh every 72 us                                         refresh interval
8      mode register loaded between the refreshes, REFRESH next    tMRD
9      CAS latency 2 in the mode register                          CAS latency
10     bursts on every clock                                       burst
11     DQM raised during reads                                     DQM
12     power-up wait 100 clocks short                              power-up
13     tRRD one clock short, preparation during tRCD               tRRD
14     READ to WRITE two clocks short                              DQ contention
15     second write word not driven                                DQ write data
=====  ==========================================================  ===================

``sdram-slots-plant`` builds a copy of the controller whose slots and spare are cleared by
``rst`` alone and requires the held write words case, run alone, to fail the read-back. With seed 1
it stopped at the first word of the write placed after the reset (``client 1: address 1bbe80 read
6ac1f425ff4780eb expected afbe864cc8874c1a``), because the three words from before the reset
were written ahead of it. The whole bench fails the same copy earlier, in the core reset case,
whose link reset also found three words with seed 1. The held write words case makes that
condition certain and checks it. The check of the three words failed (``the link reset found 0
write words``) on a copy of the testbench that starts the reset before the write's words arrive.

tRC cannot fail alone at this clock, because tRAS and tRP together already exceed it, so fault 4
breaks those as well. The first-access check has no planted fault. It failed while the
testbench was written, on a command held back by a full queue, and now allows for that case.
The reset bench below plants faults for the same rule.

Reset bench
~~~~~~~~~~~

``tb/sdram/reset_bench.cpp`` runs the unit on the same top with the bus model, through
``tb/sdram/reset_bench_top.sv``, which adds a flag that is set once both devices have had their
PRECHARGE ALL, two refreshes and mode register. Each client model drives its own request and holds
it until it is taken. Run it with ``make -f rtl/sdram/sdram.mk sdram-reset``, which
``sdram-test`` also runs. Once built, it takes under a second.

The earliest cycle in which a port may take a command after an SDRAM reset is the first core cycle
with ``port_up`` high, because ``port_up`` rises only when the memory has been initialized again
("Reset behaviour"). A command held while ``port_up`` is low must be taken in that cycle, or in
the next when the other client takes that one or the arbiter's queue for its kind is full. The
bench also fails when any of these does not hold:

* ``port_up`` falls in the cycle of the ``sdram_reset_seen`` pulse, by the seventh core edge after
  the SDRAM edge that raises ``sdram_rst`` (three SDRAM clocks to the bridge's request, two core
  clocks of synchronizer and one for the link reset),
* no command is taken while ``port_up`` is low,
* ``port_up`` rises after ``sdram_rst`` has ended and after the devices are initialized, at most
  five core edges after they see the LOAD MODE REGISTER (``init_done`` follows it within tMRD,
  then two synchronizer flops and the ``port_up`` register),
* every command is taken once and completes within the case, and every read word equals the
  reference, which after an SDRAM reset holds the bus model's pattern for words never written,
* error words come only for reads granted before ``port_up`` fell, with ``rdata`` zero,
* ``sdram_reset_seen`` pulses once for each SDRAM reset and never otherwise,
* ``wdata_ready`` is high only while the client owes a word of a granted write,
* no word is pushed into the full read data FIFO or the full capture FIFO.

With seed 1, ``port_up`` fell 6 core cycles after ``sdram_rst`` rose in all five resets and rose
18,037 to 18,038 core cycles after each reset ended, 2 or 3 cycles after the devices were
initialized. Every held command was taken in the first ``port_up`` cycle, and in the second where
both clients held one. The resets in mid-traffic completed 203 and 163 read words with
``rdata_error``.

``sdram-reset-plant`` runs the bench on each planted fault below and requires it to fail with the
message given. Faults 1 to 8 each change one line of ``sdram_arbiter`` or ``sdram_controller``.
``tb/sdram/reset_plants.sed`` makes copies of the two files in the build folder in which each of
these lines depends on ``+plant=N``, so all eight share one build, and that build must pass with
``+plant=0``. The two FIFO faults change a depth parameter, so each is a copy with its own build.
``sdram-reset-break`` runs the normal build with ``+break=N``, which breaks one expectation of the
bench, and requires the named check to fail. The first failures below are from seed 1.

===================  ==============================================  ==============================================
Plant or argument    Change                                          First failure
===================  ==============================================  ==============================================
``+plant=1``         ``accepting`` always high                       write accepted while ``sdram_rst`` is asserted
``+plant=2``         ``accepting`` from the command FIFO's ready     write accepted 5 core cycles after the SDRAM
                     only                                            reset ended, before ``port_up`` rose
``+plant=3``         ``wdata_ready`` of client 0 without             ``wdata_ready`` with no write word owed, in
                     ``write_pending``                               core cycle 17
``+plant=4``         ``rdata`` not cleared for error words           error word with nonzero ``rdata``
``+plant=5``         ``sdram_reset_seen`` follows ``far_reset``      pulse with no SDRAM reset at power-up, then
                                                                     14 pulses for one SDRAM reset
``+plant=6``         ``far_reset_seen`` cleared by ``rst``           pulse with no SDRAM reset at power-up
``+plant=7``         ``sdram_reset_seen`` never raised               ``port_up`` fell without an
                                                                     ``sdram_reset_seen`` pulse in the same cycle
``+plant=8``         ``init_done`` kept through a controller reset   ``port_up`` rose before the devices had their
                                                                     mode register and two refreshes
read FIFO copy       read data FIFO of 16 words                      read data FIFO full on a push
capture FIFO copy    capture FIFO of 8 words                         capture FIFO full on a push
``+break=1``         rise within one core edge                       ``port_up`` rose 3 core cycles after the
                                                                     devices were initialized
``+break=2``         no allowance for the other client               read held across the reset not taken in the
                                                                     first ``port_up`` cycle
``+break=3``         held commands withdrawn                         traffic did not complete
``+break=4``         fall within five core edges                     ``port_up`` still high after 5 core cycles
``+break=5``         reset taken as asserted until ``port_up``       ``port_up`` rose while ``sdram_rst`` is
                     rises                                           asserted
``+break=6``         devices' loss of initialization not followed    the memory was not initialized again after
                                                                     the SDRAM reset
===================  ==============================================  ==============================================

With fault 2 every transfer completes with the right data, because its commands wait in the
command FIFO until the controller is initialized, so only the port check catches it. With fault 1
the held write is lost and the held read returns error words. ``sdram-reset-plant`` also requires
that run to report an error word for a read granted after the reset, which is the only fault on
which that check fails. The capture FIFO of 8 words overflows on the first read of 16 words,
because its write side sees a word leave about nine cycles after writing it. The read data FIFO of
16 words overflows in the first mid-traffic case, because the controller still reserves room for
512 words.

Two checks have no planted fault, because no one-line change of the design provokes them, and
fail only on a broken expectation:

* ``port_up`` cannot rise while ``sdram_rst`` is asserted unless two things fail together. It is
  gated by the core side's link reset, which the bridge holds for the whole SDRAM reset, and its
  register also waits for the synchronized ``init_done``, which the controller's reset clears.
  A bridge whose SDRAM side drops its request while its reset input is still high failed the
  bench only on the pulse count (3 pulses for one reset). Together with fault 8 it failed with
  ``port_up`` rising while ``sdram_rst`` is asserted.
* The devices lose their initialization whenever CKE is low, and both the pads and the
  controller drive CKE low in reset, so keeping the devices initialized needs a change in each.
  Pads that hold CKE high in reset passed the bench, because the devices still saw CKE low from
  the controller.

These copies were built and run once by hand and are not part of ``sdram-test``.

A copy in which ``port_up`` is not gated by the link reset passed the bench, because
``port_up_reg`` then falls in the same cycle through ``far_ready``. The controller's reset clears
``init_done`` in the SDRAM cycle in which the bridge raises its request, and both cross two flops.
That fault is equivalent in this bench and is not kept, and fault 7 checks the pulse instead.

These checks of the bench have not been seen to fail: a read word with no read outstanding, the
two ``port_up`` outputs differing, a command taken while ``port_up`` is low outside an SDRAM
reset, ``port_up`` never rising after power-up or never falling after ``sdram_rst``, and the bus
model stopping the simulation (the unit testbench's planted faults stop the same bus model).

Results
~~~~~~~

Data-bus efficiency is the share of SDRAM clocks with a word on DQ, counted by the model over the
whole pattern including refresh (``make -f rtl/sdram/sdram.mk sdram-test``, seed 1).

==============================  ===========  ==============  ===========  ==========
Pattern                         Write words  Read words      Efficiency   Budget
==============================  ===========  ==============  ===========  ==========
Writer and reader saturated     19,200       14,688          88.6%        70%
Writer held to 30% of words     9,600        21,480          93.2%        70%
==============================  ===========  ==============  ===========  ==========

The same run reports the reset figures: after a core reset the waiting commands are taken 7 and 8
core cycles after it ends, and after an SDRAM reset 18,037 to 18,039 core cycles (200 us) after
it ends, once the memory is initialized. The two SDRAM resets completed 62 and 135 words with
``rdata_error``.

Out-of-context timing
~~~~~~~~~~~~~~~~~~~~~

``make -f rtl/sdram/sdram.mk sdram-timing SDRAM_SEED=N`` synthesizes ``sdram_pair`` with
``synth_ecp5 -nowidelut`` and places and routes it alone at 167 MHz for ``sdram_clk`` and
``capture_clk`` and 120 MHz for ``core_clk`` (``rtl/sdram/sdram_ooc.py``). The 167 MHz is a third
above the product clock, which leaves room for the longer routes of the full image.

=======================  ==============  ===========  ===========  ===========  ===========
Clock or path            Before, seed 1  Seed 1       Seed 2       Seed 3       Seed 4
=======================  ==============  ===========  ===========  ===========  ===========
sdram_clk                157.3 MHz       172.6 MHz    173.8 MHz    170.4 MHz    167.7 MHz
capture_clk              239.9 MHz       236.9 MHz    236.8 MHz    203.9 MHz    219.9 MHz
core_clk                 164.2 MHz       154.0 MHz    143.4 MHz    153.7 MHz    139.5 MHz
strobe, falling edge to  0.91 ns         0.91 ns      0.94 ns      1.19 ns      0.77 ns
``capture_clk``
=======================  ==============  ===========  ===========  ===========  ===========

The first column is the controller in which the burst decision fed DQM and the DQ enable. Its
longest path ran eight LUTs from the local SDRAM reset register through the link reset, the valid
of the write data FIFO and the burst decision into the promotion of the next command (6.36 ns). In
the routed full image the worst SDRAM paths ended at the DQM register, from the link reset
(8.44 ns) and from the reset register (10.34 ns) through the burst decision and ``issue_write``.
The changes are:

* DQM and the DQ enable follow the current command's state, so the burst decision no longer
  reaches them.
* The write slots are fed through a spare register, so the FIFO's valid, which carries the link
  reset, no longer enters the burst decision.
* The current and next command keep their bank's timer flags, their write conditions and the
  count of held write words as registers, the sequencer keeps its wait flag as a register instead
  of a 16-bit comparison, and the command of the cycle enters each next value last.
* The running test is left out where a current command implies it, and the link reset is folded
  into ``nxt_known``.

The schedule did not change. The unit testbench gives the same efficiencies, cycle counts and
reset figures as before, cycle for cycle.

The path from the strobe register to its falling-edge flop is timed by nextpnr at half the period
and is not among the longest paths. The falling-edge flop is the only source of the ``negedge
sdram_clk`` to ``capture_clk`` pair, so the report gives the strobe's own delay, well inside its
4.1 ns bound.

All four seeds now pass 167 MHz, but none reaches the 175 MHz that would leave margin. All four
stop on the write side of the read data FIFO in ``rtl/common/async_fifo.v``, where the incremented
write pointer, the fill level after the write and its comparison with the depth form two carry
chains and two LUTs in one cycle (5.75 to 5.96 ns). A copy of ``async_fifo`` that keeps the
incremented write pointer in a register, as its read side already does, reached 176.1 and
180.2 MHz on seeds 1 and 2 and passed the unit testbench with the same figures. That copy is not
part of the design. Its longest path then ran from the
sequencer state through the refresh precharge into the ACTIVE flags of the banks (5.68 ns). The
full image has not been routed again with these changes.

In seed 2 of the closing whole-image run of commit 84ecf63 (record of the whole-image place and
route runs, "Closing run: commit 84ecf63"), ``clk_sdram`` reached only 82.59 MHz. One register held
the local SDRAM reset for the bridge, the controller and the capture logic and was placed apart
from all three. Its path ran through the bridge's reset output, the slot fill and a LUT by the
write FIFO, which joined the FIFO's valid with the fill for the spare's data enable and the slot
count, and back into ``slot_count`` (12.11 ns, routes of 2.88, 3.56 and 3.72 ns). The same register
also reached the capture FIFO's read side (8.23 ns) and the read FIFO's write side (7.47 ns). The
changes are:

* The bridge, the controller and the capture logic each have their own kept reset copy of the
  same delay.
* The command FIFO's ready, the slots and the spare register take the link reset from
  ``link_rst_seen``, a register in the controller. "Reset behaviour" gives the reason this is
  safe.
* The spare's data register loads whenever the spare may fill, and ``slot_count`` counts the two
  slots alone, with the spare's flag as the carry in of the word sum. Only the spare's flag still
  depends on the FIFO's valid.

On commit d5e9597 the unit testbench output of seed 1 is identical, line for line, to that of
commit 84ecf63, and ``sdram-test`` passes with every planted check caught.

On commit d5e9597, ``make -f rtl/sdram/sdram.mk sdram-timing SDRAM_SEED=N`` gives the figures
below, against 167.7 to 173.8 MHz for ``sdram_clk`` before (table above). Seeds 1 and 2 were run
again on commit aa15146, which leaves the unit as it was, and gave the same figures to the last
digit. The lowest ``sdram_clk`` figure, 176.4 MHz, is 41% above the 125 MHz product clock, and the
lowest ``core_clk`` figure, 150.7 MHz, is 67% above 90 MHz.

====  ==============  ===============  ============  =========================================
Seed  ``sdram_clk``   ``capture_clk``  ``core_clk``  Strobe, falling edge to ``capture_clk``
====  ==============  ===============  ============  =========================================
1     177.8 MHz       273.9 MHz        150.7 MHz     0.97 ns
2     182.0 MHz       236.0 MHz        153.1 MHz     0.94 ns
3     183.5 MHz       267.4 MHz        150.9 MHz     0.91 ns
4     176.4 MHz       274.7 MHz        158.0 MHz     0.78 ns
====  ==============  ===============  ============  =========================================

The longest ``sdram_clk`` paths are now inside the controller: the sequencer state into the
command register (5.62 ns, seed 1), the spare's flag through the word sum into ``write_ok``
(5.49 ns, seed 2), the command FIFO's output into the next command's row match (5.45 ns, seed 3)
and the open-bank flags into the ACTIVE timers (5.67 ns, seed 4). The write side of the read data
FIFO no longer limits any seed.

The link reset still clears the read check, masks a second write word and the read data valid,
and is folded into ``nxt_known``. Inside ``reset_bridge`` and ``async_fifo`` it is the OR of the
bridge's held request and the bridge's reset copy, and it gates the FIFOs' valid outputs. It no
longer reaches the burst decision, the next-command register or the write slots.

Synthesis gives 1,106 LUT4, 161 CCU2C, 28 TRELLIS_DPR16X4 (distributed RAM for the command, capture
and arbiter queues), 1,286 flip-flops, 4 DP16KD (write and read FIFOs, two each) and no MULT18X18D.
nextpnr packs this into 1,766 TRELLIS_COMB, against a budget of 2,200 LUTs and 8 block RAMs. Commit
84ecf63 gave 1,108 LUT4, 160 CCU2C and 1,282 flip-flops with the same synthesis, so the two extra
reset copies add four flip-flops and the slot changes none. The pads add 28 flops for the command
stage and, for each DQ pin, one rising-edge and one falling-edge flop for the data and for the
enable, 284 in all.

Shared crossing primitives
--------------------------

Three small modules in ``rtl/common/`` carry every clock crossing of the SDRAM unit and may be
used by any unit.

``sync_bits`` is a plain synchronizer with ``WIDTH`` (default 1) and ``STAGES`` (default 2)
parameters and the ports ``clk``, ``d`` and ``q``. It has no reset and powers up at zero. Use it
only for single bits, quasi-static values and Gray-coded values, because the bits of a vector are
not sampled together.

``reset_bridge`` joins the resets of two domains A and B.

============  ===  ===============================================================
Port          Dir  Meaning
============  ===  ===============================================================
a_clk         in   clock of domain A
a_rst_in      in   reset of domain A, synchronous to a_clk
a_rst_out     out  reset for the A side of the crossing, synchronous to a_clk
a_far_reset   out  domain B has been reset and asks A to join, a level on a_clk
b_clk         in   clock of domain B
b_rst_in      in   reset of domain B, synchronous to b_clk
b_rst_out     out  reset for the B side of the crossing, synchronous to b_clk
b_far_reset   out  domain A has been reset and asks B to join, a level on b_clk
============  ===  ===============================================================

A reset of either domain, even of one cycle, asserts both outputs. The side that was reset raises
a request, holds it until the far side echoes it back through a second synchronizer and only then
drops it, so the two outputs are always asserted together for several cycles of each clock. Each
output is released only after both input resets have been released. The far side is released
first, two to four of its cycles before the side that was reset. The outputs power up asserted.
Every crossing flop (pointers, synchronizer outputs, handshake state) must be cleared by its own
side's ``*_rst_out``, and a port of the crossing takes no transfer while its side's ``*_rst_out``
is asserted. A rising edge of ``a_far_reset`` marks the start of a reset of domain B.

``async_fifo`` is a first-word-fall-through FIFO of ``2**ADDR_BITS`` words of ``WIDTH`` bits with
Gray-coded pointers crossed by ``sync_bits``. Its two sides must be reset by the two outputs of one
``reset_bridge``.

==========  ===  ===========  =================================================
Port        Dir  Width        Meaning
==========  ===  ===========  =================================================
wr_clk      in   1            write clock
wr_rst      in   1            write-side reset (from ``reset_bridge``)
wr_valid    in   1            write request
wr_ready    out  1            not full and not in reset
wr_data     in   WIDTH        write data
wr_level    out  ADDR_BITS+1  words held, as seen by the write side (never low)
rd_clk      in   1            read clock
rd_rst      in   1            read-side reset (from ``reset_bridge``)
rd_valid    out  1            a word is at the output
rd_ready    in   1            read acknowledge
rd_data     out  WIDTH        output word, a register
rd_level    out  ADDR_BITS+1  words readable, the output word included (never high)
==========  ===  ===========  =================================================

Every next-state value is prepared for both outcomes of the handshake, so ``wr_valid`` and
``rd_ready`` reach only the final selects. The far pointer passes two synchronizer flops and one
register, so a word becomes visible to the far side three or four of its cycles after it was
written or read. The storage is inferred and maps to DP16KD above about 64 words of 36 bits and to
distributed RAM below. The pointer and handshake bits must reach their first synchronizer flop
within one period of the faster of the two clocks. The timer does not check this, so it is read
from the routed delays of each release run.
