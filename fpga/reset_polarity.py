#!/usr/bin/env python3
"""Move reset inverters into the flop reset multiplexers of an ECP5 netlist.

Yosys maps only active-high resets onto TRELLIS_FF, so every flop reset written active low
(`negedge rst_n`) reaches the LSR input through a LUT4 inverter. There is one such LUT per
reset net and module, and all of the net's reset inputs wait behind it, so the net runs from
its source to the LUT and from the LUT to every load: two long hops where one would do. The
ECP5 slice can invert LSR itself (LSRMUX = INV). This script rewires each flop whose LSR is
driven by a LUT4 that is a pure inverter of one signal to that signal, flips the flop's
LSRMUX, repeats while the new driver is again such an inverter, and removes the inverters
left without loads.

A LUT4 counts as an inverter only when, with its constant inputs applied, its truth table is
the complement of exactly one connected input and ignores the others; the table is checked
over every input combination. The result is exact: the flop sees the same reset in every
cycle. The netlist must be flattened (one module with cells).

A copy of a source flop is an exact duplicate of it: same type, parameters, attributes, inputs
and initial value, with only its Q net new. The script checks every copy against its source
after the rewrite and stops with an error on any difference, so more settling for a group of
loads has to be a further synchronizer stage in the RTL.

usage: reset_polarity.py IN.json OUT.json [--summary FILE] [--no-flip]
       reset_polarity.py --check-copies NETLIST.json
--no-flip rewires without flipping LSRMUX; it exists only so that the check can show that a
wrong rewrite is caught, and its netlist must never be placed. --check-copies only checks the
copies of a netlist that has already been rewritten.
"""

import argparse
import collections
import json
import sys


MIN_COPY_LOADS = 8


def fail(message):
    print("reset_polarity: " + message, file=sys.stderr)
    sys.exit(1)


def initial_value(netnames, bit):
    """The init attribute of a net bit as one character, or None."""
    for net in netnames.values():
        value = net.get("attributes", {}).get("init")
        if value is None or bit not in net["bits"]:
            continue
        text = str(value).strip()
        if isinstance(value, int) or set(text) - set("01xz"):
            fail("init attribute %r is not a bit string" % value)
        return text.rjust(len(net["bits"]), "0")[-1 - net["bits"].index(bit)]
    return None


def check_copies(top):
    """Stop unless every source flop copy duplicates its source exactly. Returns the count."""
    cells = top["cells"]
    netnames = top.get("netnames", {})
    reset_loads = collections.Counter()
    other_loads = set()
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                continue
            if port == "LSR":
                reset_loads.update(bit for bit in bits if isinstance(bit, int))
            else:
                other_loads.update(bit for bit in bits if isinstance(bit, int))
    for port in top.get("ports", {}).values():
        other_loads.update(bit for bit in port["bits"] if isinstance(bit, int))
    count = 0
    for name, copy in cells.items():
        if "$reset_copy" not in name:
            continue
        source_name = name.rsplit("$reset_copy", 1)[0]
        source = cells.get(source_name)
        if source is None:
            fail("copy %s has no source flop %s" % (name, source_name))
        differences = [key for key in ("type", "parameters", "attributes", "port_directions")
                       if copy.get(key) != source.get(key)]
        ports = set(copy["connections"]) | set(source["connections"])
        differences += ["input %s" % port for port in sorted(ports) if port != "Q"
                        and copy["connections"].get(port) != source["connections"].get(port)]
        copy_q = copy["connections"].get("Q", [None])[0]
        source_q = source["connections"].get("Q", [None])[0]
        if copy["type"] != "TRELLIS_FF" or not isinstance(copy_q, int) or copy_q == source_q:
            differences.append("Q net")
        elif initial_value(netnames, copy_q) != initial_value(netnames, source_q):
            differences.append("initial value")
        elif copy_q in other_loads:
            differences.append("loads other than LSR")
        if differences:
            fail("copy %s is not an exact duplicate of %s: %s" % (name, source_name, ", ".join(differences)))
        if not reset_loads[copy_q]:
            fail("copy %s has no reset loads" % name)
        count += 1
    return count


def lut_inverter_input(cell):
    """The input port a LUT4 inverts, or None when it is not a pure inverter."""
    init = cell["parameters"].get("INIT")
    if init is None:
        fail("LUT4 without INIT")
    if isinstance(init, int):
        table = init
    else:
        text = str(init).strip()
        if len(text) != 16 or set(text) - set("01"):
            fail("LUT4 INIT %r is not 16 binary digits" % text)
        table = int(text, 2)
    connections = cell["connections"]
    ports = ["A", "B", "C", "D"]
    fixed = {}
    variable = []
    for index, port in enumerate(ports):
        bits = connections.get(port, ["0"])
        if len(bits) != 1:
            fail("LUT4 input %s has %d bits" % (port, len(bits)))
        bit = bits[0]
        if isinstance(bit, int):
            variable.append(index)
        elif bit in ("0", "1"):
            fixed[index] = int(bit)
        else:
            return None  # an undefined input: leave the LUT alone
    for candidate in variable:
        inverts = True
        for pattern in range(1 << len(variable)):
            values = dict(fixed)
            for position, index in enumerate(variable):
                values[index] = (pattern >> position) & 1
            address = sum(values[index] << index for index in range(4))
            if ((table >> address) & 1) != 1 - values[candidate]:
                inverts = False
                break
        if inverts:
            return ports[candidate]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input", nargs="?")
    parser.add_argument("output", nargs="?")
    parser.add_argument("--summary")
    parser.add_argument("--no-flip", action="store_true")
    parser.add_argument("--check-copies", metavar="NETLIST")
    args = parser.parse_args()
    if args.check_copies:
        if args.input or args.output or args.summary or args.no_flip:
            fail("--check-copies takes one netlist and no other argument")
        args.input = args.check_copies
    elif not args.input or not args.output:
        parser.error("IN.json and OUT.json are required")

    with open(args.input) as handle:
        design = json.load(handle)
    def is_top(module):
        text = str(module.get("attributes", {}).get("top", "0")).strip()
        return text not in ("", "0") and set(text) <= set("01") and int(text, 2) != 0

    modules = [name for name, module in design.get("modules", {}).items() if module.get("cells")]
    tops = [name for name in modules if is_top(design["modules"][name])]
    if len(tops) != 1:
        fail("expected one top module, found %s" % (tops or "none"))
    top = design["modules"][tops[0]]
    for name in modules:
        if name != tops[0]:
            for cell in design["modules"][name]["cells"].values():
                if cell["type"] == "TRELLIS_FF":
                    fail("module %s below the top holds flops: flatten the netlist first" % name)
    cells = top["cells"]
    if args.check_copies:
        print("source flop copies checked: %d, each an exact duplicate" % check_copies(top))
        return

    driver = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            fail("cell %s has no port directions" % name)
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (name, port)

    flops = 0
    rewired = 0
    flips = collections.Counter()
    plans = {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        flops += 1
        lsr = cell["connections"].get("LSR")
        if not lsr or not isinstance(lsr[0], int):
            continue
        bit = lsr[0]
        mux = str(cell["parameters"].get("LSRMUX", "LSR")).strip()
        if mux not in ("LSR", "INV"):
            fail("flop %s has LSRMUX %r" % (name, mux))
        steps = 0
        last_lut = None
        while bit in driver:
            lut_name, port = driver[bit]
            lut = cells[lut_name]
            if lut["type"] != "LUT4" or port != "Z":
                break
            source_port = lut_inverter_input(lut)
            if source_port is None:
                break
            if last_lut is None:
                last_lut = lut_name
            bit = lut["connections"][source_port][0]
            if not args.no_flip:
                mux = "INV" if mux == "LSR" else "LSR"
            steps += 1
            if steps > 8:
                fail("inverter chain longer than 8 at flop %s" % name)
        if steps:
            plans[name] = (bit, mux, last_lut)
            rewired += 1
            flips[steps] += 1

    # The loads that shared one inverter, split by the first two levels of their names, get a
    # copy of the source flop each, so that no reset net spans the device from one flop (the
    # router slowed by an order of magnitude on a single net of 7,494 reset loads).
    for name, (bit, mux, last_lut) in plans.items():
        cells[name]["connections"]["LSR"] = [bit]
        cells[name]["parameters"]["LSRMUX"] = mux
    groups = collections.defaultdict(list)
    for name, (bit, mux, last_lut) in plans.items():
        groups[(bit, last_lut, ".".join(name.split(".")[:-1][:2]))].append(name)
    by_source = collections.defaultdict(list)
    for key, members in groups.items():
        by_source[key[0]].append(members)
    next_bit = 1 + max(bit for module in design["modules"].values()
                       for net in module.get("netnames", {}).values()
                       for bit in net["bits"] if isinstance(bit, int))
    copies = 0
    largest = 0
    for bit, member_lists in by_source.items():
        member_lists.sort(key=len, reverse=True)
        source = driver.get(bit)
        if source is None or cells[source[0]]["type"] != "TRELLIS_FF" or source[1] != "Q":
            member_lists = [[name for members in member_lists for name in members]]
        small = [name for members in member_lists[1:] if len(members) < MIN_COPY_LOADS
                 for name in members]
        member_lists = [member_lists[0] + small] + \
            [members for members in member_lists[1:] if len(members) >= MIN_COPY_LOADS]
        for index, members in enumerate(member_lists):
            target = bit
            if index:
                copy = json.loads(json.dumps(cells[source[0]]))
                copy["connections"]["Q"] = [next_bit]
                copy_name = "%s$reset_copy%d" % (source[0], index)
                cells[copy_name] = copy
                attributes = {}
                value = initial_value(top["netnames"], bit)
                if value is not None:
                    attributes["init"] = value
                top["netnames"][copy_name + "$q"] = {"hide_name": 0, "bits": [next_bit],
                                                     "attributes": attributes}
                target = next_bit
                next_bit += 1
                copies += 1
            for name in members:
                cells[name]["connections"]["LSR"] = [target]
            largest = max(largest, len(members))

    # drop the LUT4 inverters that have no load left
    removed = 0
    while True:
        used = set()
        for cell in cells.values():
            directions = cell["port_directions"]
            for port, bits in cell["connections"].items():
                if directions.get(port) != "output":
                    used.update(bit for bit in bits if isinstance(bit, int))
        for port in top.get("ports", {}).values():
            if port.get("direction") != "input":
                used.update(bit for bit in port["bits"] if isinstance(bit, int))
        dead = [name for name, cell in cells.items()
                if cell["type"] == "LUT4" and cell["connections"]["Z"][0] not in used
                and lut_inverter_input(cell) is not None]
        if not dead:
            break
        for name in dead:
            del cells[name]
        removed += len(dead)

    # no flop may be left behind an inverter
    left = 0
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_FF":
            lsr = cell["connections"].get("LSR")
            if lsr and isinstance(lsr[0], int) and lsr[0] in driver:
                lut_name, port = driver[lsr[0]]
                if lut_name in cells and cells[lut_name]["type"] == "LUT4" and \
                        lut_inverter_input(cells[lut_name]) is not None:
                    left += 1
    if left and not args.no_flip:
        fail("%d flops still have an inverter on LSR" % left)
    checked = check_copies(top)

    lines = [
        "flops: %d" % flops,
        "flops rewired: %d" % rewired,
        "inverters passed per flop: %s" % ", ".join("%d: %d" % item for item in sorted(flips.items())),
        "reset sources after the rewrite: %d" % len(by_source),
        "source flop copies added: %d, %d checked as exact duplicates" % (copies, checked),
        "largest rewired reset net: %d loads" % largest,
        "inverter LUTs removed: %d" % removed,
    ]
    with open(args.output, "w") as handle:
        json.dump(design, handle)
    text = "\n".join(lines) + "\n"
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
