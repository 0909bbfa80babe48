SDRAM pair controller
=====================

Shared crossing primitives
--------------------------

Three small modules in ``rtl/common/`` carry every clock crossing of the SDRAM unit and may be
used by any unit.

``sync_bits`` is a plain synchronizer with ``WIDTH`` (default 1) and ``STAGES`` (default 2)
parameters and the ports ``clk``, ``d`` and ``q``. It has no reset and powers up at zero. Use it
only for single bits, quasi-static values and Gray-coded values, because the bits of a vector are
not sampled together.

``reset_bridge`` joins the resets of two domains A and B.

==========  ===  ==============================================================
Port        Dir  Meaning
==========  ===  ==============================================================
a_clk       in   clock of domain A
a_rst_in    in   reset of domain A, synchronous to a_clk
a_rst_out   out  reset for the A side of the crossing, synchronous to a_clk
b_clk       in   clock of domain B
b_rst_in    in   reset of domain B, synchronous to b_clk
b_rst_out   out  reset for the B side of the crossing, synchronous to b_clk
==========  ===  ==============================================================

A reset of either domain, even of one cycle, asserts both outputs. The side that was reset
raises a request, holds it until the far side echoes it back through a second synchronizer and
only then drops it, so the two outputs are always asserted together for several cycles of each
clock. Each output is released only after both input resets have been released. The far side is
released first, two to four of its cycles before the side that was reset. The outputs power up
asserted. Every crossing logic flop (pointers, synchronizer outputs, handshake state) must be
cleared by its own side's ``*_rst_out``, and a port of the crossing accepts no transfer while its
side's ``*_rst_out`` is asserted.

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
rd_valid    out  1            a word is at the output, a register
rd_ready    in   1            read acknowledge
rd_data     out  WIDTH        output word, a register
rd_level    out  ADDR_BITS+1  words readable, including the output word (never high)
==========  ===  ===========  =================================================

The storage is inferred and maps to DP16KD above about 64 words of 36 bits. The pointer and
handshake bits must reach their first synchronizer flop within one period of the faster of the two
clocks. The timer does not check this, so it is read from the routed delays of each release run.
