Release checks
==============

Three simulation checks are run at a release, outside CI and in addition to place and route. A short
four-state run in Icarus shows that no control output of ``pdet_top`` stays unknown after reset.
The smoke case of the top-level testbench is run on the synthesized netlist in Verilator. The
short cases of the same testbench are run with line coverage, which must reach 90 % of the RTL
lines. Each check is one make target, builds under ``build/release/`` and prints one verdict.

=========================  ==================================================================
Target                     Result
=========================  ==================================================================
``make four-state``        Icarus run of ``pdet_top`` at RTL, ``four-state: PASS`` or a list
                           of the outputs and SDRAM commands found unknown
``make four-state-plant``  the same run with one reset removed, which must fail
``make netlist-smoke``     the cell model test, synthesis at 320 x 256, the testbench built
                           on the netlist, then the ``smoke`` case
``make coverage``          the short cases with line coverage, a table of files and the
                           total, failing below 90 %
``make coverage-plant``    the coverage report on a run that simulates no design, which must
                           fail
=========================  ==================================================================

Every target uses the design file list ``flow/files.f``. To check another list, for example
while a unit is being integrated, you can set ``RELEASE_FILES=path/to/files.f``. Paths in the list
are relative to the repository root or absolute.

Four-state run
--------------

``tb/release/four_state_tb.v`` instantiates ``pdet_top`` at RTL in Icarus (``iverilog -g2012``)
with the full geometry. You can set ``FOUR_STATE_GEOMETRY=ci`` for the short one. The board around
it is reduced to what a reset needs:

* ``REF_CLK`` at 25 MHz and both pixel clocks at 74.25 MHz run from the start, with the pixel
  clocks 2 ps apart in period (13.468 ns and 13.470 ns) and 6.8 ns apart in phase.
* ``HOST_RESET_N`` is low for 2 us and then high.
* The sensor inputs are held low, as an idle sensor drives them, and the SPI bus is idle
  (``SPI_CS_N`` high, ``SPI_SCLK`` and ``SPI_MOSI`` low).
* No SDRAM device is connected, so ``SDRAM_DQ`` floats whenever the design releases it.

The Icarus on the path (version 13) requires every net, variable and parameter to be declared
before its first use, as IEEE 1800-2017 section 6.5 does, and stops at elaboration on each use
that comes first. Icarus 12, the Debian package in ``/usr/bin``, accepts such uses. You can pick
it with ``make four-state ICARUS_BIN=/usr/bin/``, and each version builds in a folder of its own
(``four_state/full/icarus-12.0``) because the VPI module fits one version only.

Registers start unknown. Icarus starts every RTL register at X, and the design keeps only the
initial values that it declares itself (the reset handshake of ``reset_bridge``, the
synchronizer chains of ``sync_bits`` and the toggle flop of ``clock_monitor`` declare them). The
cell models would start at their GSR value, which the run does not rely on, so the VPI task
``$register_start`` (``tb/release/register_state.c``) sets these registers to X 1 ps after the
start:

================  =====================================  ==========================================
Cell              Model                                  Registers set to X
================  =====================================  ==========================================
``OFS1P3IX``,     yosys ``cells_ff.vh`` and              ``Q`` of ``TRELLIS_FF``
``OFS1P3JX``,     ``common_sim.vh``
``IFS1P3IX``
``BB``            yosys ``cells_io.vh``                  none
``ODDRX1F``       ``tb/models/ecp5_cells.v``             ``first``, ``second``
``DP16KD``        ``tb/models/ecp5_cells.v``             ``latch_a``, ``out_a``, ``latch_b``,
                                                         ``out_b`` (the array keeps ``INITVAL``)
``EHXPLLL``       ``tb/release/ehxplll_model.v``         none, the PLL state is the model's own
================  =====================================  ==========================================

The two models of ``tb/models/ecp5_cells.v`` are copied into the build by
``tb/release/pick_modules.py``, because that file also defines the flip-flop and buffer cells
that yosys models, and Icarus rejects a second definition. The PLL has a model of its own here.
The model in ``tb/models/ehxplll.v`` never leaves time 0 in Icarus: its edge loops test
``!running`` while ``running`` is still X, fall through without a delay and spin. The model in
``tb/release/ehxplll_model.v`` follows the same rules (VCO at ``CLKFB_DIV * CLKOP_DIV`` times the
phase detector frequency, phases in whole and eighth VCO cycles, lock after 250 steady
reference edges) and waits for an exact 1.

The control outputs are sampled every nanosecond from 20 us after the release of
``HOST_RESET_N`` until 400 us after it. The window opens after the PLLs have locked (10 us) and
every domain has left reset, and it runs past the 200 us power-up wait of the SDRAM controller.
The run fails when any of these bits is X or Z at any sample:

``SDRAM_CKE``, ``SDRAM_CS_N``, ``SDRAM_RAS_N``, ``SDRAM_CAS_N``, ``SDRAM_WE_N``, ``SDRAM_CLK[1:0]``,
``VID0_HSYNC``, ``VID0_VSYNC``, ``VID0_DE``, ``VID0_PCLK`` and the same four of ``VID1``,
``SPI_MISO``, ``HOST_IRQ_N``, ``CAM0_RESET_N``, ``CAM0_PWDN``, ``CAM1_RESET_N``, ``CAM1_PWDN`` and
``LED[1:0]``.

The SDRAM address pins are also judged at every command that reads them, on each rising edge of
``SDRAM_CLK[0]`` at which ``SDRAM_CKE`` is high and ``SDRAM_CS_N`` low:

================  =============================================
Command           Pins that must be known
================  =============================================
LOAD MODE         ``SDRAM_BA``, ``SDRAM_A``
ACTIVE            ``SDRAM_BA``, ``SDRAM_A``
READ, WRITE       ``SDRAM_BA``, ``SDRAM_A[10:0]``
PRECHARGE         ``SDRAM_A[10]``, and ``SDRAM_BA`` when it is 0
================  =============================================

Each output that turns unknown is printed with the time, and so is its return to a known value,
up to eight times each. The summary gives, per output, the time it first became known, the first
and last unknown sample and the number of unknown samples, then per command the number issued and
the number with an unknown address. ``SDRAM_BA``, ``SDRAM_A``, ``SDRAM_DQM`` and both ``VIDn_D``
buses are also reported in a note when they hold X or Z at any sample, which does not fail the
run. At the end ``$register_unknown`` lists every register of the design that is still unknown
in ``unknown_registers.txt``, and the make target prints the 40 largest groups. An unknown output
is traced from that list to the register that lacks its reset.

The run does not check data values, the SDRAM initialization sequence or any behaviour after a
sensor starts. It covers one reset from power-up, not the reset of one domain alone, and it
leaves the SDRAM data pins floating.

``make four-state-plant`` copies the design list, removes ``state <= S_POWER;`` from the reset of
the sequencer in ``rtl/sdram/sdram_controller.v`` and runs again. It passes only when the run
reports ``SDRAM_CKE`` unknown.

Netlist smoke test
------------------

``pdet_top`` is synthesized at the CI geometry (320 x 256) with the command of the build flow,
``synth_ecp5 -nowidelut``. The testbench of ``tb/top/`` observes the design through internal
signals, so before synthesis ``tb/release/netlist_taps.py`` writes yosys commands that keep
every module named in the tap table of ``tb/top/find_taps.py`` as its own level of hierarchy,
keep the signals that the testbench reads in those modules, and keep the nets of ``pdet_top``
that the wrapper reads or forces (``clk_capture``, ``core_reset_request`` and the four ``rst_*``).
Everything else is flattened and optimized as in the product netlist.

The synthesized design then goes through these steps before it is written with
``write_verilog -noattr``:

* ``CLKAMUX`` and ``CLKBMUX`` are removed from every ``DP16KD`` after a check that none inverts
  its clock, because the block RAM model of ``tb/models/ecp5_cells.v`` does not declare them.
* Bidirectional ``TRELLIS_IO`` cells are written as ``BB``, the same buffer, because Verilator
  does not accept the test for a floating ``T`` in the yosys model.
* ``DP16KD`` cells with both data widths at 36, the pseudo dual-port mode that yosys uses for
  wide memories, are written as ``DP16KD_WIDE``, because the block RAM model of
  ``tb/models/ecp5_cells.v`` covers the widths up to 18 only.
* The kept instances get plain names (``cam_0__channels``), which the tap macros can reach.

``tb/release/netlist_taps.py`` then finds the observation points in the netlist and writes
``taps.svh`` in the format of ``tb/top/find_taps.py``. It fails when a kept signal was lost.
``tb/release/netlist_cells.py`` fails when the netlist holds a cell without a simulation model:

==================================================  =================================================
Cells                                               Model
==================================================  =================================================
``LUT4``, ``PFUMX``, ``L6MUX21``, ``TRELLIS_FF``,   yosys ``common_sim.vh``, read with ``NO_INCLUDES``
``TRELLIS_DPR16X4``
``CCU2C``                                           yosys ``ccu2c_sim.vh``
``DP16KD``, ``ODDRX1F``, ``BB``                     ``tb/models/ecp5_cells.v``
``DP16KD_WIDE``                                     ``tb/release/dp16kd_wide_model.v``
``EHXPLLL``                                         ``tb/models/ehxplll.v``
``MULT18X18D``                                      ``tb/release/mult18x18d_model.v``
==================================================  =================================================

yosys describes ``DP16KD``, ``ODDRX1F``, ``EHXPLLL`` and ``MULT18X18D`` only as black boxes. The
multiplier model covers the unregistered multiply that ``synth_ecp5`` infers and stops the
simulation on any registered, bypass or shift configuration. The wide block RAM model writes
512 words of 36 bits on port A with a byte enable on each of ``ADA0`` to ``ADA3``, reads them on
port B, and stops the simulation on any other configuration.

Before the netlist is simulated, ``make netlist-model-test`` checks the models against RTL.
``tb/release/model_test.v`` holds a 512 x 36 memory with byte enables, initial contents and a
read reset, a 2048 x 9 memory, a signed, an unsigned and a mixed multiplier, a 16 x 8
distributed memory and a 36-bit adder. It is synthesized and converted as the design is, and
the netlist runs beside its RTL for 200,000 cycles of random inputs, with a third of the
accesses crowded onto eight addresses. Any difference fails the test. Run with a copy of the multiplier
model that ignores ``SIGNEDA`` in place of the model (``make netlist-model-test
NETLIST_MODELS=...``), it fails on 99,705 cycles, and with a copy of the wide memory model that
swaps the halves of its initial words, on 3,703 cycles. The testbench is built from the
wrapper, harness and models of ``tb/top/top.mk`` with the netlist in place of the RTL and run with
``tb/top/run_cases.py`` on the ``smoke`` case, so its checks and its verdict are those of the RTL
run.

The netlist gives about 200 MB of C++. The code that runs once is compiled with ``-O0`` and the
rest with ``-O1`` (``NETLIST_OPT``), which took 37 minutes on one core. The smoke case then runs
about 20 times slower than at RTL, 82 minutes on a loaded machine.

The netlist is simulated without delays, so the test finds synthesis and simulation mismatches,
missing initial values and wrong cell use, not timing faults. Kept hierarchy stops optimization
across the boundaries of the observed modules, and the kept report signals of ``detect_engines``
add logic that the product removes. ``make netlist-smoke`` prints the cell counts of both
netlists side by side so that you can judge the difference.

Line coverage
-------------

``make coverage`` builds the testbench of ``tb/top/`` with ``verilator --coverage-line`` into
``build/release/coverage/`` and runs each short case of ``tb/top/top.mk`` (``harness``,
``smoke``, ``stalls``, ``faults``, ``resets``, ``table``, ``kept``, ``follow-fault``,
``cause-reset`` and ``deep-share``), two at a time (``RELEASE_JOBS``
sets the number of cases and of compile jobs). The harness of the
testbench does not write the counters, so ``tb/release/coverage_write.sv`` binds a module into
``tb_top`` whose final block calls ``tb/release/coverage_write.cpp``, which writes them to the
file given by ``+verilator+coverage+file+``. A case that fails its checks still counts its lines,
and the report prints its verdict. A case that crashes writes no counters, and the target fails.

``verilator_coverage --write-info`` merges the runs into one lcov file and
``tb/release/coverage_report.py`` reads it. A line is covered when its count is above zero. The
report lists every file of ``flow/files.f`` (and every ``rtl/`` header that has line points) with
its lines and hits, then the total, and fails when:

* the total is below 90 %,
* a Verilog file under ``rtl/`` is not in the design list, so none of its lines can be covered,
* a file under ``rtl/`` has line points but is not in the design list,
* no RTL line was measured, or the lcov file has a record it does not know.

Every uncovered line is written with its text, file by file, to ``uncovered.txt`` in the build
folder.

Only the testbench and the simulation models are excluded, and the report names each excluded
file with its line count: ``tb/top/tb_top.sv``, ``tb/sdram/``, ``tb/models/``,
``tb/release/coverage_write.sv`` and the yosys cell files. Lines in ``ifdef`` blocks that the
build does not define (for example ``SDRAM_FAULTS``) are not compiled and do not count.

``make coverage-plant`` runs the report on the counters of the ``harness`` case alone, which
simulates no design, and passes only when the report fails.

Results
-------

The runs, their figures and what failed are recorded in ``runs/release/README.rst``. On commit
7dbab51, release 1.1, from ``make release-runs``:

=========================  =================================================================
Command                    Result
=========================  =================================================================
``make coverage``          passes, 4,968 of 5,108 RTL lines (97.3 %), every case passes
``make four-state``        passes with Icarus 13, every control output known from 0.071 us
                           and the address pins known at every SDRAM command of the run
``make netlist-smoke``     passes, the cell model test and every check of ``smoke`` on
                           the netlist (21.42 ms simulated in 1,942 s)
=========================  =================================================================

On earlier copies, ``make coverage-plant`` failed the ``harness`` counters at 10.0 % as it must,
and ``make four-state-plant`` found five SDRAM command pins unknown in every sample. The first
four-state run found the LOAD MODE command with an unknown ``SDRAM_BA``, which the controller now
drives to 0.
