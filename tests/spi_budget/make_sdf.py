#!/usr/bin/env python3
# Small SDF of the SPI port
# The delays are those of the closing run (commit 84ecf63, seed 1) in the specification's I/O
# cell figures, so the budget of this file must give the figures of its SPI tables.
import argparse

# Routes in ps, minimum and maximum
ROUTES = [
    ("SPI_SCLK\\$tr_io/O", "host.spi.sync_pins.chain_TRELLIS_FF_Q/M", 5520, 6156),
    ("SPI_MOSI\\$tr_io/O", "host.spi.sync_pins.chain_TRELLIS_FF_Q_2/M", 5696, 6397),
    ("SPI_CS_N\\$tr_io/O", "host.spi.sync_pins.chain_TRELLIS_FF_Q_1/M", 4886, 5407),
    ("host.spi.sync_pins.chain_TRELLIS_FF_Q/Q", "host.spi.sclk_last_TRELLIS_FF_Q/M", 412, 466),
    ("host.spi.spi_miso_TRELLIS_FF_Q_DI_LUT4_Z/F", "host.spi.spi_miso_TRELLIS_FF_Q/DI", 0, 0),
    ("host.spi.spi_miso_TRELLIS_FF_Q/Q", "SPI_MISO\\$tr_io/I", 6160, 7012),
]

CLOCKED = [
    "host.spi.sync_pins.chain_TRELLIS_FF_Q",
    "host.spi.sync_pins.chain_TRELLIS_FF_Q_1",
    "host.spi.sync_pins.chain_TRELLIS_FF_Q_2",
    "host.spi.sclk_last_TRELLIS_FF_Q",
    "host.spi.spi_miso_TRELLIS_FF_Q",
]


def triple(low, high):
    return "(%d:%d:%d)" % (low, (low + high) // 2, high)


def flop(name, data):
    return [
        "  (CELL",
        '    (CELLTYPE "TRELLIS_FF")',
        "    (INSTANCE %s)" % name,
        "    (DELAY",
        "      (ABSOLUTE",
        "        (IOPATH CLK Q %s %s)" % (triple(329, 395), triple(329, 395)),
        "      )",
        "    )",
        "    (TIMINGCHECK",
        "      (SETUPHOLD (posedge %s) (posedge CLK) (0:0:0) %s)" % (data, triple(196, 231)),
        "      (SETUPHOLD (negedge %s) (posedge CLK) (0:0:0) %s)" % (data, triple(196, 231)),
        "    )",
        "    )",
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    args = parser.parse_args()

    # Header and routes
    lines = [
        "(DELAYFILE",
        '  (SDFVERSION "3.0")',
        '  (DESIGN "top")',
        '  (VENDOR "nextpnr")',
        '  (PROGRAM "nextpnr")',
        "  (DIVIDER /)",
        "  (TIMESCALE 1ps)",
        "  (CELL",
        '    (CELLTYPE "top")',
        "    (INSTANCE )",
        "    (DELAY",
        "      (ABSOLUTE",
    ]
    for name in CLOCKED:
        lines.append("        (INTERCONNECT \\$gbuf\\$clk_core/CLKO %s/CLK (0:0:0) (0:0:0))" % name)
    for source, sink, low, high in ROUTES:
        lines.append("        (INTERCONNECT %s %s %s %s)" % (source, sink, triple(low, high), triple(low, high)))
    lines += ["      )", "    )", "    )"]

    # Cells
    for pad in ("SPI_SCLK", "SPI_MOSI", "SPI_MISO", "SPI_CS_N"):
        lines += ["  (CELL", '    (CELLTYPE "TRELLIS_IO")', "    (INSTANCE %s\\$tr_io)" % pad, "    )"]
    for name in CLOCKED[:4]:
        lines += flop(name, "M")
    lines += flop(CLOCKED[4], "DI")
    lines += [
        "  (CELL",
        '    (CELLTYPE "TRELLIS_COMB")',
        "    (INSTANCE host.spi.spi_miso_TRELLIS_FF_Q_DI_LUT4_Z)",
        "    (DELAY",
        "      (ABSOLUTE",
        "        (IOPATH A F %s %s)" % (triple(141, 180), triple(141, 180)),
        "      )",
        "    )",
        "    )",
        ")",
    ]

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
