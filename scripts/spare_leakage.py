#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_leakage.py    Leakage of the spare modules at their tie levels
# ------------------------------------------------------------------------------

# Usage: scripts/spare_leakage.py MODULES [CORNER]
#
# Sums the state-dependent leakage of the Liberty tables at the levels that
# flow/eco2/spare_module.txt ties each master's inputs to, for one module and
# for MODULES modules. Each spare has a tie cell of its own at its level, and
# the tie cells are counted at their single state.

import glob
import gzip
import os
import re
import sys

MODULE_FILE = "flow/eco2/spare_module.txt"
TIE_CELLS = ["TIELOx1_ASAP7_75t_L", "TIEHIx1_ASAP7_75t_L"]


def read_module():
    cells = []
    with open(MODULE_FILE) as handle:
        for line in handle:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            master, count, level = line.split()[:3]
            if level not in ("low", "high"):
                raise SystemExit(f"spare_leakage: tie level '{level}' of {master}")
            cells.append((master, int(count), level))
    if not cells:
        raise SystemExit("spare_leakage: no cells in the module list")
    return cells


def read_libraries(corner):
    pattern = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM",
                           f"asap7sc7p5t_*_LVT_{corner}_nldm_2*.lib*")
    files = sorted(glob.glob(pattern))
    if not files:
        raise SystemExit(f"spare_leakage: no LVT {corner} Liberty files")
    text = ""
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text += handle.read()
    unit = re.search(r'leakage_power_unit\s*:\s*"1pW"', text)
    if not unit:
        raise SystemExit("spare_leakage: leakage unit is not 1pW")
    return text


def cell_body(text, master):
    start = text.find(f"cell ({master})")
    if start < 0:
        raise SystemExit(f"spare_leakage: no cell {master}")
    end = text.find("\n  cell (", start + 10)
    return text[start:end if end > 0 else len(text)]


def leakage(body, master, level):
    pins = re.findall(r"\n    pin \((\w+)\) \{(.*?)\n    \}", body, re.S)
    inputs = [name for name, block in pins if "direction : input" in block]
    state = {name: level == "high" for name in inputs}
    entries = re.findall(r'leakage_power \(\) \{\s*value : ([\d.eE+-]+);\s*when : "([^"]*)";'
                         r'\s*related_pg_pin : (\w+);', body)
    total = 0.0
    matched = 0
    for value, when, pg_pin in entries:
        literals = {name: negation != "!" for negation, name in re.findall(r"(!?)(\w+)", when)}
        if all(literals.get(name, wanted) == wanted for name, wanted in state.items()):
            total += float(value)
            if pg_pin == "VDD":
                matched += 1
    if matched == 0:
        default = re.search(r"cell_leakage_power : ([\d.eE+-]+);", body)
        if not default:
            raise SystemExit(f"spare_leakage: no leakage state of {master} at {level}")
        return float(default.group(1))
    # Sequential cells list each input state once per internal state.
    return total / matched


def leakage_at_output(body, master, output, high):
    entries = re.findall(r'leakage_power \(\) \{\s*value : ([\d.eE+-]+);\s*when : "(!?)' + output +
                         r'";\s*related_pg_pin : (\w+);', body)
    values = [float(value) for value, negation, pg_pin in entries if (negation == "") == high]
    if not values:
        raise SystemExit(f"spare_leakage: no leakage state of {master}")
    return sum(values)


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit("usage: spare_leakage.py MODULES [CORNER]")
    modules = int(sys.argv[1])
    corner = sys.argv[2] if len(sys.argv) == 3 else "TT"
    text = read_libraries(corner)
    rows = [(master, count, level) for master, count, level in read_module()]
    ties = {"low": 0, "high": 0}
    for master, count, level in rows:
        ties[level] += count
    rows += [(TIE_CELLS[0], ties["low"], "none"), (TIE_CELLS[1], ties["high"], "none")]
    module_total = 0.0
    print(f"{'master':24s} {'count':>5s} {'tie':>5s} {'pW each':>10s}")
    for master, count, level in rows:
        body = cell_body(text, master)
        if level == "none":
            output = "L" if master.startswith("TIELO") else "H"
            value = leakage_at_output(body, master, output, master.startswith("TIEHI"))
        else:
            value = leakage(body, master, level)
        module_total += count * value
        print(f"{master:24s} {count:5d} {level:>5s} {value:10.1f}")
    print(f"module leakage at {corner}: {module_total / 1000:.2f} nW")
    print(f"{modules} modules at {corner}: {modules * module_total / 1e6:.3f} uW")


if __name__ == "__main__":
    main()
