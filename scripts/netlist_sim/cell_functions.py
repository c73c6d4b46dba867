#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_functions.py  Kit cell models reduced to their function
# ----------------------------------------------------------------------------
# The sequential models spend a dozen gates a register on timing-check
# conditions and drive their primitives from the checks' delayed copies of
# the pins. The copy reads the pins directly and keeps the notifier register,
# which the bench uses for the state of the switched rail.
#
# Registers start as silicon does, at 0 or 1 and never unknown. In four-state
# simulation a register left unknown at power-up makes logic unknown that is
# defined for every two-state start value, as in the table logic of the
# Zadoff-Chu generator (design review document, section 3, LR-03). The
# notifier therefore has three meanings in the rewritten primitives.
#
#   notifier change          state
#   0 or 1 to x              unknown (rail off)
#   x to 0, x to 1           loaded with that value (power-up)
#   0 to 1, 1 to 0           unknown (the kit's meaning)
#
# Each register model draws its start value at time 0 from the bench's
# seeded generator, netlist_sim_tb.power_up_value. Set, reset and an open
# latch still win over a load, since the table's level rows come first.

import re
import sys

# ----------------------------------------------------------------------------
# Primitives
# ----------------------------------------------------------------------------
# Flip-flops and the plain latch are rewritten. The latches with set or reset
# are used by no cell of the netlists and keep the kit's table, so that their
# state stays unknown after a power-up.
NOTIFIER_ROWS = (("0x", "x"), ("1x", "x"), ("01", "x"), ("10", "x"), ("x0", "0"), ("x1", "1"))
REWRITTEN     = re.compile(r"altos_dff(_r|_s|_sr_0|_sr_1)?$|altos_latch$")


def rewrite_primitive(text):
    name = re.match(r"primitive\s+(\w+)", text).group(1)
    if not REWRITTEN.match(name):
        return text, 0

    lines = text.splitlines(True)
    rows = [index for index, line in enumerate(lines) if re.match(r"\s*\*\s.*:\s*\?\s*:\s*x;", line)]
    if len(rows) != 1:
        sys.exit("cell_functions.py: no notifier row in %s" % name)
    line = lines[rows[0]]
    indent = line[:len(line) - len(line.lstrip())]
    rest = " ".join(["?"] * (len(line.split(":")[0].split()) - 1))
    lines[rows[0]] = "".join("%s(%s) %s : ? : %s;\n" % (indent, edge, rest, state) for edge, state in NOTIFIER_ROWS)
    text = "".join(lines)

    # A closed latch holds through edges of its other pins only, because a
    # level row would outrank the notifier's load.
    if name == "altos_latch":
        text, count = re.subn(r"(?m)^(\s*)\?\s+0\s+\?\s*:\s*\?\s*:\s*-;\n",
                              r"\1? (10) ? : ? : -;\n\1? (x0) ? : ? : -;\n\1? 0 * : ? : -;\n", text)
        if count != 1:
            sys.exit("cell_functions.py: no hold row in %s" % name)
    return text, 1


# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
def reduce_module(text):
    function_start = text.find("// Function")
    timing_start = text.find("// Timing")
    if function_start < 0 or timing_start < 0:
        return text
    header = text[:function_start]
    function = text[function_start:timing_start]
    header = re.sub(r"\twire delayed_[^;]*;\n", "", header)
    header = re.sub(r"(?m)^(\s*)reg notifier;\n",
                    r"\1reg notifier;\n\n\1// Start value\n\1initial notifier = netlist_sim_tb.power_up_value(0);\n",
                    header)
    function = re.sub(r"\bdelayed_(\w+)", r"\1", function)
    return header + function.rstrip() + "\nendmodule\n"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cell_functions.py OUTPUT MODEL...")
    modules = 0
    primitives = 0
    with open(sys.argv[1], "w") as output:
        output.write("// Written by scripts/netlist_sim/cell_functions.py from the kit's cell models\n")
        for path in sys.argv[2:]:
            with open(path) as source:
                text = source.read()
            pieces = re.split(r"(?m)^((?:module|primitive)\b.*?^end(?:module|primitive)\n)", text, flags=re.S)
            for piece in pieces:
                if piece.startswith("module"):
                    output.write(reduce_module(piece))
                    modules += 1
                elif piece.startswith("primitive"):
                    piece, rewritten = rewrite_primitive(piece)
                    output.write(piece)
                    primitives += rewritten
                else:
                    output.write(piece)
    if primitives == 0:
        sys.exit("cell_functions.py: no register primitive rewritten")
    print("cell_functions.py: %d modules, %d register primitives with power-up values" % (modules, primitives))


if __name__ == "__main__":
    main()
