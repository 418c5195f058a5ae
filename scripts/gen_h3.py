#!/usr/bin/env python3
import sys

WAYS = 4
INDEX_BITS = 9
KEY_BITS = 104
SEED = 0x5A61726167


def splitmix64(state):
    state = (state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF
    value = state
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF
    return state, value ^ (value >> 31)


def rows():
    state = SEED
    matrix = []
    for way in range(WAYS):
        way_rows = []
        for bit in range(INDEX_BITS):
            word = 0
            for _ in range(2):
                state, value = splitmix64(state)
                word = (word << 64) | value
            way_rows.append(word & ((1 << KEY_BITS) - 1))
        matrix.append(way_rows)
    return matrix


def main(path):
    lines = ["// H3 matrices of the four ways, written by scripts/gen_h3.py; do not edit.",
             "package fle_h3_pkg;",
             "",
             "  // index bit b of way w is the parity of key & H3_ROW[w][b]",
             f"  localparam logic [{WAYS - 1}:0][{INDEX_BITS - 1}:0][{KEY_BITS - 1}:0] H3_ROW = {{"]
    matrix = rows()
    entries = []
    for way in reversed(range(WAYS)):
        for bit in reversed(range(INDEX_BITS)):
            entries.append(f"    {KEY_BITS}'h{matrix[way][bit]:026x}")
    lines.append(",\n".join(entries))
    lines.append("  };")
    lines.append("")
    lines.append("endpackage")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "rtl/fle_h3_pkg.sv")
