#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_functions.py  Kit cell models reduced to their function
# ----------------------------------------------------------------------------
# The sequential models spend a dozen gates a register on timing-check
# conditions and drive their primitives from the checks' delayed copies of
# the pins. The copy reads the pins directly and keeps the notifier register,
# which the bench uses to mark state as lost.

import re
import sys


def reduce_module(text):
    function_start = text.find("// Function")
    timing_start = text.find("// Timing")
    if function_start < 0 or timing_start < 0:
        return text
    header = text[:function_start]
    function = text[function_start:timing_start]
    header = re.sub(r"\twire delayed_[^;]*;\n", "", header)
    function = re.sub(r"\bdelayed_(\w+)", r"\1", function)
    return header + function.rstrip() + "\nendmodule\n"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cell_functions.py OUTPUT MODEL...")
    modules = 0
    with open(sys.argv[1], "w") as output:
        output.write("// Written by scripts/netlist_sim/cell_functions.py from the kit's cell models\n")
        for path in sys.argv[2:]:
            with open(path) as source:
                text = source.read()
            pieces = re.split(r"(?m)^(module\b.*?^endmodule\n)", text, flags=re.S)
            for piece in pieces:
                if piece.startswith("module"):
                    output.write(reduce_module(piece))
                    modules += 1
                else:
                    output.write(piece)
    print("cell_functions.py: %d modules" % modules)


if __name__ == "__main__":
    main()
