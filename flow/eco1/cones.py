#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cones.py    Fan-in cones of changed registers as an ECO patch
# ------------------------------------------------------------------------------

"""Write the fan-in cones of the changed registers of a new netlist as Tcl.

Usage: cones.py NEW_NETLIST OLD_NETLIST LEF_DIR OUT_TCL OUT_REPORT PATTERN...

PATTERN names the changed registers of the new netlist by their instance
name, with * as wildcard. A changed register that the old netlist (the
released layout's) already holds keeps its outputs and gets a new D cone;
one that it lacks is new, with new output nets. The generated Tcl file is sourced by patch.tcl in
an OpenROAD session holding the released database. It is generated into the
build folder and never committed.
"""

import fnmatch
import glob
import os
import re
import sys

# ==============================================================================
# Cell pins
# ==============================================================================

def read_directions(lef_dir):
    directions = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions

# ==============================================================================
# Netlist
# ==============================================================================

IDENT = r"(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"

def plain(name):
    """Verilog identifier as Yosys and OpenROAD print it, without escape."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    ports = {}
    for direction, rng, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = plain(name)
            if rng:
                high, low = (int(value) for value in rng[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+" + IDENT + r"\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*" + IDENT + r"?\s*\)", connections):
            if net:
                pins[pin] = plain(net)
        instances[plain(name)] = (master, pins)
    assigns = re.findall(r"^\s*assign\s+" + IDENT + r"\s*=\s*" + IDENT + r"\s*;", body, re.M)
    return ports, instances, [(plain(left), plain(right)) for left, right in assigns]

def is_register(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG")) or master.startswith("fakeram")

# ==============================================================================
# Cones
# ==============================================================================

def main():
    netlist, old_netlist, lef_dir, out_tcl, out_report, *patterns = sys.argv[1:]
    if not patterns:
        sys.exit("cones.py: no register pattern given")
    directions = read_directions(lef_dir)
    ports, instances, assigns = read_netlist(netlist)
    if assigns:
        sys.exit(f"cones.py: {len(assigns)} assign statements in {netlist}; expected a mapped netlist with buffers")

    drivers = {}
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name, None)
    for name, (master, pins) in instances.items():
        if master not in directions:
            sys.exit(f"cones.py: no LEF macro {master} for {name}")
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                if net in drivers:
                    sys.exit(f"cones.py: net {net} has two drivers")
                drivers[net] = ("cell", name, pin)

    changed = sorted(name for name, (master, _) in instances.items()
                     if is_register(master) and any(fnmatch.fnmatchcase(name, p) for p in patterns))
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in changed):
            sys.exit(f"cones.py: pattern {pattern} names no register")
    with open(old_netlist) as handle:
        old_names = set(plain(name) for name in re.findall(r"^\s*\w+\s+" + IDENT + r"\s*\(", handle.read(), re.M))
    added = [name for name in changed if name not in old_names]
    kept = [name for name in changed if name in old_names]

    # Walk back from each D pin through combinational cells to registers,
    # macros and ports, which are the leaves.
    cone = {}
    leaves = {}
    queue = [instances[name][1]["D"] for name in changed]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            sys.exit(f"cones.py: net {net} has no driver")
        kind, name, pin = drivers[net]
        if kind == "port":
            leaves[net] = ("port", name, None)
            continue
        master, pins = instances[name]
        if is_register(master):
            leaves[net] = ("pin", name, pin)
            continue
        cone[name] = master
        for input_pin, input_net in pins.items():
            if directions[master].get(input_pin) == "INPUT":
                queue.append(input_net)

    # Internal nets get new names; a leaf that is a changed register's own
    # output is an internal net too, since new registers exist only here.
    net_names = {}
    for index, net in enumerate(sorted(net for net in seen if net not in leaves)):
        net_names[net] = f"eco1_net_{index}"
    for name in added:
        for pin, net in instances[name][1].items():
            if directions[instances[name][0]].get(pin) == "OUTPUT" and net not in net_names:
                net_names[net] = f"eco1_q_{len(net_names)}"
    cell_names = {name: f"eco1_cell_{index}" for index, name in enumerate(sorted(cone))}

    def reference(net):
        if net in net_names:
            return f"[eco1_new_net {net_names[net]}]"
        kind, name, pin = leaves[net]
        if kind == "port":
            return f"[eco1_port_net {{{name}}}]"
        if name in added:
            return f"[eco1_new_net {net_names[net]}]"
        return f"[eco1_pin_net {{{name}}} {pin}]"

    # ==========================================================================
    # Tcl
    # ==========================================================================

    lines = ["# Generated by flow/eco1/cones.py from " + netlist + "; do not edit", ""]
    lines.append("set eco1_added_registers {")
    for name in added:
        lines.append(f"  {{{name}}} {instances[name][0]}")
    lines.append("}")
    lines.append("set eco1_kept_registers {")
    for name in kept:
        lines.append(f"  {{{name}}} {instances[name][0]}")
    lines.append("}")
    lines.append("")
    for name in sorted(cone):
        lines.append(f"eco1_cell {cell_names[name]} {cone[name]}")
    lines.append("")
    for name in sorted(cone):
        master, pins = instances[name]
        for pin in sorted(pins):
            if directions[master].get(pin) in ("INPUT", "OUTPUT"):
                lines.append(f"eco1_connect {cell_names[name]} {pin} {reference(pins[pin])}")
    lines.append("")
    for name in changed:
        master, pins = instances[name]
        for pin in sorted(pins):
            if pin == "CLK":
                continue
            direction = directions[master].get(pin)
            if direction == "INPUT" or (direction == "OUTPUT" and name in added):
                lines.append(f"eco1_register_pin {{{name}}} {pin} {reference(pins[pin])}")
    with open(out_tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    masters = {}
    for master in cone.values():
        masters[master] = masters.get(master, 0) + 1
    with open(out_report, "w") as handle:
        handle.write(f"changed registers     {len(changed)}\n")
        handle.write(f"  added               {len(added)}\n")
        handle.write(f"  kept, new D cone    {len(kept)}\n")
        handle.write(f"cone cells            {len(cone)}\n")
        handle.write(f"cone nets             {len(net_names)}\n")
        handle.write(f"leaf signals          {len(leaves)}\n")
        for master in sorted(masters):
            handle.write(f"  {master:<28} {masters[master]:5d}\n")
        handle.write("leaves\n")
        for net in sorted(leaves):
            kind, name, pin = leaves[net]
            handle.write(f"  {name}{'/' + pin if pin else ''}\n")
    print(f"cones.py: {len(changed)} registers, {len(cone)} cone cells, {len(leaves)} leaves")


if __name__ == "__main__":
    main()
