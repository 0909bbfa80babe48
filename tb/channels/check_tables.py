#!/usr/bin/env python3
"""Check that the normalization table equals every fourth reciprocal entry."""
import sys


def read_mem(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_tables.py recip_table.mem norm_table.mem")
    recip = read_mem(sys.argv[1])
    norm = read_mem(sys.argv[2])
    if len(recip) != 1024 or len(norm) != 256:
        sys.exit("check_tables: expected 1024 and 256 entries, found %d and %d" % (len(recip), len(norm)))
    bad = [f for f in range(256) if norm[f] != recip[4 * f]]
    if bad:
        sys.exit("check_tables: FAILED, NTAB[f] != RTAB[4f] at f = %s" % bad[:8])
    print("check_tables: NTAB[f] == RTAB[4f] for all 256 entries")


if __name__ == "__main__":
    main()
