#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

IO_LOGIC = {"IOLOGIC", "SIOLOGIC"}


def fail(message):
    print("check_io_registers: " + message, file=sys.stderr)
    sys.exit(1)


def top_module(netlist):
    modules = netlist.get("modules", {})
    tops = [name for name, module in modules.items()
            if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) == 1:
        return modules[tops[0]]
    if len(modules) == 1:
        return next(iter(modules.values()))
    fail("cannot tell the top module among %d" % len(modules))


def net_names(module):
    names = {}
    for name, net in module.get("netnames", {}).items():
        for bit in net.get("bits", []):
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name
    return names


def register_mode(cell, path):
    parameters = cell.get("parameters", {})
    mode = parameters.get("MODE", "")
    if path == "out":
        if parameters.get("OUTREG.OUTREGMODE") == "FF":
            return "output FF"
        if "ODDR" in mode:
            return "output DDR (%s)" % mode
    elif path == "tristate":
        if parameters.get("TSREG.OUTREGMODE") == "FF":
            return "tristate FF"
    elif path == "in":
        if parameters.get("FF.INREGMODE") == "FF":
            return "input FF"
    return None


def location(cell):
    match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
    return (int(match.group(1)), int(match.group(2))) if match else None


def fabric_capture(cells, names, loads, io_bits, io_location):
    """The clk_capture flip-flop that the pad feeds and the clk_mem one behind it, each in the logic
    tile next to the one before it; a reason when they are not."""
    captures = [name for net in io_bits for name, port in loads.get(net, [])
                if cells[name].get("type") == "TRELLIS_FF" and port not in ("CLK", "LSR", "CE")]
    if len(captures) != 1:
        return None, "pad feeds %d fabric flip-flops" % len(captures)
    capture = cells[captures[0]]
    clock = names.get((capture["connections"].get("CLK") or [None])[0], "none")
    if clock != "$glbnet$clk_capture":
        return None, "fabric flip-flop on %s, not on the global clk_capture" % clock
    onward = [name for net in capture["connections"].get("Q", []) for name, port in loads.get(net, [])]
    if len(onward) != 1 or cells[onward[0]].get("type") != "TRELLIS_FF" \
            or names.get((cells[onward[0]]["connections"].get("CLK") or [None])[0]) != "$glbnet$clk_mem":
        return None, "capture flip-flop does not feed exactly one clk_mem flip-flop"
    capture_tile, transfer_tile = location(capture), location(cells[onward[0]])
    if io_location is None or capture_tile is None or transfer_tile is None:
        return None, "capture flip-flops or pad unplaced"
    # the nearest logic tile is two rows or columns from an edge pad
    if abs(capture_tile[0] - io_location[0]) + abs(capture_tile[1] - io_location[1]) > 2:
        return None, "capture flip-flop at %s, not beside the pad at %s" % (capture_tile, io_location)
    if abs(transfer_tile[0] - capture_tile[0]) + abs(transfer_tile[1] - capture_tile[1]) > 1:
        return None, "clk_mem flip-flop at %s, not next to the capture tile %s" % (transfer_tile, capture_tile)
    return ("X%d/Y%d, X%d/Y%d" % (capture_tile + transfer_tile), clock), None


def main():
    parser = argparse.ArgumentParser(
        description="SDRAM pads whose registers are not packed in their I/O cells, from a routed nextpnr netlist")
    parser.add_argument("routed", nargs="?", default="build/flow/routed_seed1.json",
                        help="routed nextpnr JSON (--write)")
    parser.add_argument("--ports", default=r"^sdram_[ab]_",
                        help="regular expression of the top-level ports to check")
    args = parser.parse_args()

    try:
        with open(args.routed) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        fail("cannot read %s: %s" % (args.routed, error))
    module = top_module(netlist)
    cells = module.get("cells", {})
    names = net_names(module)

    # drivers and loads of every net
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    pad_cell = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if cell.get("type") == "TRELLIS_IO" and port == "B":
                    pad_cell[bit] = name
                elif directions.get(port) == "output":
                    drivers[bit].append((name, port))
                else:
                    loads[bit].append((name, port))

    pattern = re.compile(args.ports)
    pins = []
    for port, description in sorted(module.get("ports", {}).items()):
        if not pattern.search(port):
            continue
        bits = description.get("bits", [])
        for index, bit in enumerate(bits):
            pins.append(("%s[%d]" % (port, index) if len(bits) > 1 else port, bit))
    if not pins:
        fail("no port of %s matches %s" % (args.routed, args.ports))

    rows = []
    missing = []
    for pin, bit in pins:
        io_name = pad_cell.get(bit)
        if io_name is None:
            missing.append((pin, "pad", "no TRELLIS_IO on the pin"))
            continue
        io = cells[io_name]
        direction = io.get("parameters", {}).get("DIR", "")
        connections = io.get("connections", {})
        paths = []
        if direction in ("OUTPUT", "BIDIR"):
            paths.append(("out", connections.get("IOLDO", []), "IOLDO", drivers))
        if direction == "BIDIR":
            paths.append(("tristate", connections.get("IOLTO", []), "IOLTO", drivers))
        if direction in ("INPUT", "BIDIR"):
            paths.append(("in", connections.get("O", []), "PADDI", loads))
        if not paths:
            missing.append((pin, "pad", "I/O cell direction %r" % direction))
            continue

        for path, io_bits, logic_port, table in paths:
            found = None
            for net in io_bits:
                for name, port in table.get(net, []):
                    if port == logic_port and cells[name].get("type") in IO_LOGIC:
                        mode = register_mode(cells[name], path)
                        # an input register counts only if its output is used
                        captured = cells[name]["connections"].get("INFF", [])
                        if mode and path == "in" and not any(loads.get(b) for b in captured):
                            mode = None
                        if mode:
                            found = (name, mode)
            if found is None and path == "in":
                pair, reason = fabric_capture(cells, names, loads, io_bits, location(io))
                if pair is not None:
                    rows.append((pin, "capture", "fabric, clk_capture", pair[0], "clk_capture, clk_mem"))
                    continue
                missing.append((pin, path, reason))
                continue
            if found is None:
                reason = "no register in the I/O cell"
                if path == "in" and not any(loads.get(net) for net in io_bits):
                    reason = "input unused, no capture register"
                missing.append((pin, path, reason))
                continue
            name, mode = found
            clock = cells[name]["connections"].get("CLK", [])
            clock_name = names.get(clock[0], "?") if clock else "none"
            bel = cells[name].get("attributes", {}).get("NEXTPNR_BEL", "unplaced")
            rows.append((pin, path, mode, bel, clock_name))

    width = max(len(row[0]) for row in rows + missing) if rows or missing else 10
    for pin, path, mode, bel, clock_name in rows:
        print("%-*s  %-8s  %-22s  %-18s  %s" % (width, pin, path, mode, bel, clock_name))
    for pin, path, reason in missing:
        print("%-*s  %-8s  MISSING  %s" % (width, pin, path, reason))

    counts = collections.Counter(row[1] for row in rows)
    print("%d pins, registers in I/O cells: %d output, %d tristate, %d input; %d fabric capture pairs beside "
          "their pads; %d missing" % (len(pins), counts["out"], counts["tristate"], counts["in"], counts["capture"],
                                     len(missing)))
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
