#!/usr/bin/env python3
import re
import sys

# ARCS
ARCS = [
    ("clk to res_valid rise", "res_valid", "rising_edge", "cell_rise"),
    ("clk to ntf_valid rise", "ntf_valid", "rising_edge", "cell_rise"),
    ("axi_clk to s_axi_rvalid", "s_axi_rvalid", "rising_edge", "cell_rise"),
    ("req_valid setup", "req_valid", "setup_rising", "rise_constraint"),
    ("req_valid hold", "req_valid", "hold_rising", "rise_constraint"),
]


def pin_block(text, pin):
    start = re.search(r'pin\("?%s"?\)\s*\{' % re.escape(pin), text)
    if not start:
        raise SystemExit("no pin %s" % pin)
    depth = 0
    for index in range(start.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start.end():index]
    raise SystemExit("pin %s not closed" % pin)


def first_value(text, pin, timing_type, table):
    for timing in re.split(r"timing\(\)\s*\{", pin_block(text, pin))[1:]:
        if re.search(r"timing_type\s*:\s*%s\s*;" % timing_type, timing):
            found = re.search(r"%s\([^)]*\)\s*\{.*?values\(\"\s*([-0-9.]+)" % table, timing, re.S)
            if found:
                return float(found.group(1))
    raise SystemExit("no %s %s arc on %s" % (timing_type, table, pin))


# TABLE
views = sys.argv[1:]
if not views:
    raise SystemExit("usage: view_arcs.py LIB...")
texts = [open(view).read() for view in views]
print("%-26s" % "arc (ps)" + "".join("%12s" % view.split("/")[-1].replace("fle_top_", "") for view in views))
for label, pin, timing_type, table in ARCS:
    print("%-26s" % label + "".join("%12.1f" % first_value(text, pin, timing_type, table) for text in texts))
