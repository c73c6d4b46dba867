# ----------------------------------------------------------------------------
# broadcast_copies_check.py  tone broadcast copies kept through synthesis
# ----------------------------------------------------------------------------
# Synthesis merges registers that have the same inputs. Before the keep
# attribute it merged the two half copies of the broadcast into one register
# a bit (design review LR-07), so this check counts every half and column
# copy register by name in a netlist against the arrays that the RTL
# declares. A copy merged into another leaves one name without a flop.

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("--rtl", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--instance", required=True)
parser.add_argument("--partition", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

lines = []
errors = []


def note(text):
    lines.append(text)


def error(text):
    errors.append(text)
    lines.append("ERROR " + text)


# ----------------------------------------------------------------------------
# Copy arrays declared in the RTL
# ----------------------------------------------------------------------------
# reg [msb:lsb] half_name [first:last]; a register without a range is one bit
# wide, and yosys then names its flops name[entry] instead of name[entry][bit].
declaration = re.compile(
    r"^\s*reg\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s+)?((?:half|column)_\w+)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*;",
    re.M)

with open(args.rtl) as handle:
    rtl = handle.read()

arrays = []
for match in declaration.finditer(rtl):
    msb, lsb, name, first, last = match.groups()
    width = abs(int(msb) - int(lsb)) + 1 if msb is not None else None
    entries = list(range(min(int(first), int(last)), max(int(first), int(last)) + 1))
    arrays.append((name, width, entries))

halves = {len(entries) for name, width, entries in arrays if name.startswith("half_")}
columns = {len(entries) for name, width, entries in arrays if name.startswith("column_")}
if not halves or not columns:
    error("no half_ or column_ copy arrays declared in %s" % args.rtl)
if len(halves) > 1 or len(columns) > 1:
    error("copy arrays of one stage differ in their number of entries: half %s, column %s"
          % (sorted(halves), sorted(columns)))

# ----------------------------------------------------------------------------
# Flops and partitions in the netlist
# ----------------------------------------------------------------------------
# Flop instance names carry the register bit and, from yosys, a cell suffix
# ($_DFF_P_, $_SDFF_PN0_ and the like); written netlists escape the brackets.
with open(args.netlist) as handle:
    netlist = handle.read()

cell = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
flops = {}
partitions = 0
for master, name in cell.findall(netlist):
    if master == args.partition:
        partitions += 1
    if not re.match(r"(DFF|SDF)", master):
        continue
    name = name.lstrip("\\").replace("\\", "")
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    flops[name] = flops.get(name, 0) + 1

if not flops:
    error("no flop instances (DFF*, SDF*) found in %s" % args.netlist)

# Each column copy drives the partitions above and below it.
if columns and partitions != 2 * max(columns):
    error("%d %s instances in the netlist, but %d column copies serve two partitions each"
          % (partitions, args.partition, max(columns)))
if halves and columns and max(columns) != 2 * max(halves):
    error("%d half copies feed %d column copies, two each expected" % (max(halves), max(columns)))

# ----------------------------------------------------------------------------
# Copies by name
# ----------------------------------------------------------------------------
prefix = args.instance + "."
expected_names = set()
expected_total = 0
found_total = 0
note("%-28s %7s %7s %9s %9s" % ("register", "entries", "width", "expected", "found"))
for name, width, entries in arrays:
    expected = []
    for entry in entries:
        if width is None:
            expected.append("%s%s[%d]" % (prefix, name, entry))
        else:
            expected.extend("%s%s[%d][%d]" % (prefix, name, entry, bit) for bit in range(width))
    found = [bit for bit in expected if flops.get(bit, 0) == 1]
    missing = [bit for bit in expected if flops.get(bit, 0) == 0]
    doubled = [bit for bit in expected if flops.get(bit, 0) > 1]
    expected_names.update(expected)
    expected_total += len(expected)
    found_total += len(found)
    note("%-28s %7d %7d %9d %9d" % (name, len(entries), width or 1, len(expected), len(found)))
    for entry in entries:
        entry_missing = [bit for bit in missing if bit.startswith("%s%s[%d]" % (prefix, name, entry))]
        if entry_missing:
            error("%s[%d]: %d of its bits have no flop, first %s"
                  % (name, entry, len(entry_missing), entry_missing[0]))
    for bit in doubled:
        error("%s is the name of %d flops" % (bit, flops[bit]))

# Copy flops that no declaration accounts for (an entry or bit out of range).
copy_flop = re.compile(re.escape(prefix) + r"(half|column)_\w+\[")
strays = sorted(name for name in flops if copy_flop.match(name) and name not in expected_names)
for name in strays:
    error("flop %s matches no declared copy bit" % name)

note("copies: %d half, %d column; %d %s instances"
     % (max(halves) if halves else 0, max(columns) if columns else 0, partitions, args.partition))
note("copy flops: %d expected from %s, %d found in %s" % (expected_total, args.rtl, found_total, args.netlist))

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if expected_total == 0:
    error("no copy bits expected")
passed = not errors and found_total == expected_total
note("BROADCAST COPIES %s" % ("PASS" if passed else "FAIL"))
with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
sys.exit(0 if passed else 1)
