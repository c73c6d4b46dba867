#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# modes.py  timing modes of a sign-off configuration
# ----------------------------------------------------------------------------
"""Usage, from the project's root, where sign-off reads its paths:

    modes.py names  signoff/prach_corr.toml
    modes.py sdc    signoff/prach_corr.toml
    modes.py mode   signoff/prach_corr.toml func OUT.tcl
"""

import glob
import os
import re
import sys
import tomllib


def load(path, root):
    with open(path, "rb") as source:
        config = tomllib.load(source)
    merged = {"mode": [], "vars": {}, "timing": {"clock": []}}
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    for include in includes:
        other = load(os.path.join(root, include), root)
        merged["mode"] += other["mode"]
        merged["vars"].update(other["vars"])
        merged["timing"]["clock"] += other["timing"]["clock"]
    merged["mode"] += config.get("mode", [])
    merged["vars"].update(config.get("vars", {}))
    merged["timing"]["clock"] += config.get("timing", {}).get("clock", [])
    return merged


def expand(text, variables):
    def value(match):
        name = match.group(1) or match.group(2)
        if name in variables:
            return str(variables[name])
        if name in os.environ:
            return os.environ[name]
        sys.exit(f"modes.py: ${name} is neither in [vars] nor in the environment")
    return re.sub(r"\$\{(\w+)\}|\$(\w+)", value, text)


# The first [[timing.clock]] entry whose name and modes match binds, and its
# period_ns is the longest period allowed.
def period_limits(clocks, mode):
    periods = {}
    seen = set()
    for entry in clocks:
        name = entry["name"]
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if name in seen or name == "*":
            continue
        seen.add(name)
        if "period_ns" in entry:
            periods[name] = float(entry["period_ns"])
    return periods


def sdc_files(mode, variables, root):
    files = []
    for pattern in mode.get("sdc", []):
        matches = sorted(glob.glob(os.path.join(root, expand(pattern, variables))))
        if not matches:
            sys.exit(f"modes.py: mode {mode['name']}: no SDC matches {pattern}")
        files += matches
    if not files:
        sys.exit(f"modes.py: mode {mode['name']} names no SDC")
    return files


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("names", "sdc", "mode"):
        sys.exit(__doc__)
    command, path = sys.argv[1], sys.argv[2]
    root = os.getcwd()
    config = load(path, root)
    modes = config["mode"]
    if not modes:
        sys.exit(f"modes.py: {path} has no [[mode]]")

    variables = dict(config["vars"])

    if command == "names":
        print(" ".join(mode["name"] for mode in modes))
        return
    if command == "sdc":
        print(" ".join(sorted({file for mode in modes for file in sdc_files(mode, variables, root)})))
        return

    name, out = sys.argv[3], sys.argv[4]
    chosen = [mode for mode in modes if mode["name"] == name]
    if len(chosen) != 1:
        sys.exit(f"modes.py: {path} has {len(chosen)} modes named {name}")
    mode = chosen[0]

    mode_vars = {key: expand(str(value), variables) for key, value in mode.get("vars", {}).items()}
    periods = period_limits(config["timing"]["clock"], name)
    if not periods:
        sys.exit(f"modes.py: mode {name}: no [[timing.clock]] gives a period")

    with open(out, "w") as target:
        target.write(f"# Written by scripts/handoff/modes.py from {os.path.relpath(path, root)}\n")
        target.write(f"set mode_name          {name}\n")
        target.write(f"set mode_sdc           {tcl_list(sdc_files(mode, variables, root))}\n")
        target.write("set mode_vars          {" + " ".join(f"{{{k}}} {{{v}}}" for k, v in mode_vars.items()) + "}\n")
        target.write("set mode_period_limits {" + " ".join(f"{k} {v * 1000.0:.3f}" for k, v in periods.items()) + "}\n")


if __name__ == "__main__":
    main()
