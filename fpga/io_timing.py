#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import shutil
import sys

# interface pin groups, by top-level port name
GROUPS = [
    ("LVDS receive", "data lanes", r"link_(left|right)_data"),
    ("LVDS receive", "forwarded clocks", r"link_(left|right)_clk"),
    ("return link", "lanes", r"return_data"),
    ("return link", "clock", r"return_clk"),
    ("SDRAM a", "clock", r"sdram_a_clk"),
    ("SDRAM a", "commands", r"sdram_a_(cke|cs_n|ras_n|cas_n|we_n|ba|addr|dqm)"),
    ("SDRAM a", "data", r"sdram_a_dq"),
    ("SDRAM b", "clock", r"sdram_b_clk"),
    ("SDRAM b", "commands", r"sdram_b_(cke|cs_n|ras_n|cas_n|we_n|ba|addr|dqm)"),
    ("SDRAM b", "data", r"sdram_b_dq"),
    ("USB FIFO", "clock", r"usb_clk"),
    ("USB FIFO", "data", r"usb_data"),
    ("USB FIFO", "byte enables", r"usb_be"),
    ("USB FIFO", "flags", r"usb_(txe_n|rxf_n)"),
    ("USB FIFO", "strobes", r"usb_(wr_n|rd_n|oe_n)"),
    ("USB FIFO", "static", r"usb_(reset_n|wakeup_n)"),
]
FAMILIES = ("LVDS receive", "return link", "SDRAM", "USB FIFO")
REPORT_SECTIONS = ("fmax", "critical_paths", "detailed_net_timings")
CONSTANT_NETS = {"$PACKER_VCC_NET", "$PACKER_GND_NET"}
EVENT = re.compile(r"(posedge|negedge) (\S+)|<async>")
PIP = re.compile(r"X(\d+)/Y(\d+)/(-?\d+)_(-?\d+)_(\w+)->(-?\d+)_(-?\d+)_(\w+)")
WIRE = re.compile(r"X(\d+)/Y(\d+)/(\w+)")


def fail(message):
    print("io_timing: " + message, file=sys.stderr)
    sys.exit(1)


def load(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail("cannot read %s %s: %s" % (what, path, error))


def default_database():
    for tool in ("ecppack", "nextpnr-ecp5"):
        found = shutil.which(tool)
        if found:
            prefix = os.path.dirname(os.path.dirname(os.path.realpath(found)))
            path = os.path.join(prefix, "share", "trellis", "database")
            if os.path.isdir(path):
                return path
    return "/usr/local/share/trellis/database"


def clock_of(event):
    match = EVENT.fullmatch(event) if isinstance(event, str) else None
    if not match:
        fail("unparsed clock event %r in the report" % (event,))
    if match.group(0) == "<async>":
        return "<async>"
    return match.group(2).replace("$glbnet$", "", 1)


def to_ns(values):
    return [value / 1000.0 for value in values]


class CellTiming:
    """Speed-grade cell figures of the Trellis timing database, in ps, as [min, typ, max]."""

    def __init__(self, database, speed):
        path = os.path.join(database, "ECP5", "timing", "speed_%d" % speed, "cells.json")
        self.path = path
        self.cells = load(path, "cell timing database")

    def entries(self, cell):
        if cell not in self.cells:
            fail("no %s in %s" % (cell, self.path))
        return self.cells[cell]

    def iopath(self, cell, source, sink):
        for entry in self.entries(cell):
            if entry.get("type") == "IOPath" and entry.get("from_pin") == source and entry.get("to_pin") == sink:
                values = entry["rising"] + entry["falling"]
                return to_ns([min(values), max(values)])
        fail("no %s to %s delay of %s in %s" % (source, sink, cell, self.path))

    def setup_hold(self, cell, pin, clock):
        for entry in self.entries(cell):
            if entry.get("type") == "SetupHold" and entry.get("pin") == pin and entry.get("clock") == ["posedge", clock]:
                return max(entry["setup"]) / 1000.0, max(entry["hold"]) / 1000.0
        fail("no %s setup and hold of %s in %s" % (pin, cell, self.path))


def top_module(netlist):
    modules = netlist.get("modules")
    if not isinstance(modules, dict) or not modules:
        fail("routed netlist has no modules")
    tops = [module for module in modules.values()
            if str(module.get("attributes", {}).get("top", "0")).strip("0")]
    if len(tops) != 1:
        fail("routed netlist has %d top modules" % len(tops))
    for section in ("ports", "cells", "netnames"):
        if section not in tops[0]:
            fail("routed netlist has no %s section" % section)
    return tops[0]


class Design:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.net_name = {}
        self.routing = {}
        for name, net in module["netnames"].items():
            for bit in net.get("bits", []):
                if isinstance(bit, int) and (bit not in self.net_name or len(name) < len(self.net_name[bit])):
                    self.net_name[bit] = name
            if "ROUTING" in net.get("attributes", {}) and len(net.get("bits", [])) == 1:
                self.routing[net["bits"][0]] = net["attributes"]["ROUTING"]
        self.parsed = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.pads = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if cell.get("type") == "TRELLIS_IO" and port == "B":
                        self.pads[bit] = name
                    elif directions.get(port) == "output":
                        self.drivers[bit] = (name, port)
                    else:
                        self.loads[bit].append((name, port))

    def net(self, cell, port):
        bits = self.cells[cell].get("connections", {}).get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def name(self, bit):
        return self.net_name.get(bit, "?")

    def constant(self, bit):
        if bit is None:
            return False
        driver = self.drivers.get(bit)
        return self.name(bit) in CONSTANT_NETS or (driver is not None and driver[0] in ("$PACKER_VCC", "$PACKER_GND"))

    def bel(self, cell):
        return self.cells[cell].get("attributes", {}).get("NEXTPNR_BEL", "unplaced")


class Report:
    def __init__(self, report):
        for section in REPORT_SECTIONS:
            if section not in report:
                fail("report has no %s section" % section)
        # arrival at each endpoint (cell, port): launch clock, capture clock, [min, max]
        self.arrivals = collections.defaultdict(list)
        for net in report["detailed_net_timings"]:
            try:
                launch = clock_of(net["event"])
                endpoints = net["endpoints"]
            except (KeyError, TypeError):
                fail("unparsed net timing entry %r" % (net,))
            for endpoint in endpoints:
                try:
                    capture = clock_of(endpoint["event"])
                    low, high = (float(value) for value in endpoint["delay"])
                    key = (endpoint["cell"], endpoint["port"])
                except (KeyError, TypeError, ValueError):
                    fail("unparsed endpoint %r of net %s" % (endpoint, net.get("net")))
                self.arrivals[key].append((launch, capture, low, high, net.get("driver"), net.get("port")))

    def into(self, cell, port):
        return self.arrivals.get((cell, port), [])

    def out_of(self, cell, port):
        return [(key, entry) for key, entries in self.arrivals.items()
                for entry in entries if entry[4] == cell and entry[5] == port]


def io_type(design, pad):
    return design.cells[pad].get("attributes", {}).get("IO_TYPE") or design.cells[pad].get("parameters", {}).get("IO_TYPE")


def output_register(design, logic):
    parameters = design.cells[logic].get("parameters", {})
    mode = parameters.get("MODE", "")
    if "ODDRX1" in mode:
        return "ODDRX1F", "IOLOGIC:MODE=ODDRX1F"
    if "ODDRX2" in mode:
        return "ODDRX2F", "IOLOGIC:MODE=ODDRX2F"
    if parameters.get("OUTREG.OUTREGMODE") == "FF":
        return "output FF", "IOLOGIC:MODE=OREG"
    return None, None


def check_plain(design, logic, pin):
    """Refuse I/O logic that inverts a register clock or delays a signal, which no figure here covers."""
    parameters = design.cells[logic].get("parameters", {})
    for mux in ("CLKIMUX", "CLKOMUX"):
        if parameters.get(mux, "CLK").strip() not in ("CLK", "NONE"):
            fail("pin %s: I/O logic %s has %s %s, a falling-edge register is not handled"
                 % (pin, logic, mux, parameters[mux]))
    for key, value in parameters.items():
        if not key.startswith("DELAY."):
            continue
        plain = {"DELAY.DEL_VALUE": set("0"), "DELAY.OUTDEL": {"DISABLED"},
                 "DELAY.WAIT_FOR_EDGE": {"DISABLED"}}.get(key)
        if plain is None or (set(value.strip()) if key == "DELAY.DEL_VALUE" else {value.strip()}) - plain:
            fail("pin %s: I/O logic %s has %s %s, a delayed path is not handled" % (pin, logic, key, value))


def input_register(design, logic):
    parameters = design.cells[logic].get("parameters", {})
    if parameters.get("IDDRXN.MODE") == "IDDRX2":
        return "IDDRX2F", "IOLOGIC:MODE=IDDRX2F", "ECLK", ("RXDATA0", "RXDATA1", "RXDATA2", "RXDATA3")
    if "IDDRX1" in parameters.get("MODE", "") and design.net(logic, "RXDATA0") is not None:
        return "IDDRX1F", "IOLOGIC:MODE=IDDRX1F", "CLK", ("RXDATA0", "RXDATA1")
    if parameters.get("FF.INREGMODE") == "FF":
        return "input FF", "IOLOGIC:MODE=IREG", "CLK", ("INFF",)
    return None, None, None, None


def parse_routing(design, bit):
    """Uphill wire of every wire bound to a net, the pip locations and the wires by name."""
    text = design.routing.get(bit)
    if not text or not text.strip():
        return None
    items = text.split(";")
    if items and items[-1] == "":
        items.pop()
    if len(items) % 3 != 0:
        fail("unparsed ROUTING of net %s" % design.name(bit))
    uphill = {}
    pip_location = {}
    by_name = collections.defaultdict(list)
    for index in range(0, len(items), 3):
        wire, pip = items[index], items[index + 1]
        match = WIRE.fullmatch(wire)
        if not match:
            fail("unparsed routed wire %r of net %s" % (wire, design.name(bit)))
        by_name[match.group(3)].append((int(match.group(1)), int(match.group(2)), wire))
        if pip:
            match = PIP.fullmatch(pip)
            if not match:
                fail("unparsed pip %r of net %s" % (pip, design.name(bit)))
            x, y = int(match.group(1)), int(match.group(2))
            uphill[wire] = "X%d/Y%d/%s" % (x + int(match.group(3)), y + int(match.group(4)), match.group(5))
            pip_location[wire] = (x, y)
        else:
            uphill[wire] = None
    return uphill, pip_location, by_name


def clock_route(design, bit, sink):
    """Wires from a sink back to the net's source; None when the net has no ROUTING."""
    if bit not in design.parsed:
        design.parsed[bit] = parse_routing(design, bit)
    if design.parsed[bit] is None:
        return None
    uphill, pip_location, by_name = design.parsed[bit]

    def nearest(candidates, x, y):
        return min(candidates, key=lambda item: abs(item[0] - x) + abs(item[1] - y))[2] if candidates else None

    # Global wires span many tiles and are bound under one location, so a pip's source can name
    # another tile than the bound wire, a branch (G_HPBX) is bound without a pip to its tap, and a
    # spine feed (G_HPRX) is the quadrant clock of the same number.
    def alias(wire):
        match = WIRE.fullmatch(wire)
        x, y, name = int(match.group(1)), int(match.group(2)), match.group(3)
        if wire in uphill and uphill[wire] is None and name.startswith("G_HPBX"):
            taps = [item for side in ("L_", "R_") for item in by_name.get(side + name[2:], []) if item[1] == y]
            return nearest(taps, x, y)
        if wire in uphill:
            return uphill[wire]
        if re.fullmatch(r"G_HPRX\d{4}", name):
            taps = [pip_location[item[2]] + (item[2],)
                    for quadrant in ("UL", "UR", "LL", "LR")
                    for item in by_name.get("G_%sPCLK%d" % (quadrant, int(name[6:8])), [])
                    if item[2] in pip_location]
            return nearest(taps, x, y)
        return nearest(by_name.get(name, []), x, y)

    if sink not in uphill:
        return None
    hops = []
    wire = sink
    while wire is not None and wire not in hops and len(hops) < 50:
        if wire in uphill:
            hops.append(wire)
        wire = alias(wire)
    return hops


def register_clock(design, logic, port):
    bit = design.net(logic, port)
    if bit is None:
        fail("I/O logic %s has no %s net" % (logic, port))
    name = design.name(bit).replace("$glbnet$", "", 1)
    match = WIRE.fullmatch(design.bel(logic))
    hops = None
    if match:
        suffix = "IOLOGIC" if design.cells[logic]["type"] == "IOLOGIC" else "SIOLOGIC"
        letter = match.group(3)[-1]
        kind = "ECLK" if port == "ECLK" else "JCLK"
        hops = clock_route(design, bit, "X%s/Y%s/%s%s_%s" % (match.group(1), match.group(2), kind, letter, suffix))
    if not hops:
        fail("no routed clock from %s to I/O logic %s" % (name, logic))
    return name, hops


def figures(design, report, timing, pin, pad):
    """Rows (path, register, clock, quantity, min ns, max ns, note) of one pin."""
    rows = []
    cell = design.cells[pad]
    direction = cell.get("parameters", {}).get("DIR", "")
    standard = io_type(design, pad)
    if not standard:
        fail("pin %s has no I/O type" % pin)
    pio = "PIO:IOTYPE=" + standard

    # output and tristate
    if direction in ("OUTPUT", "BIDIR"):
        for path, logic_port, pad_port, pio_pin in (("out", "IOLDO", "I", "PADDO"), ("tristate", "IOLTO", "T", "PADDT")):
            if path == "tristate" and direction != "BIDIR":
                continue
            bit = design.net(pad, logic_port)
            driver = design.drivers.get(bit) if bit is not None else None
            if driver and design.cells[driver[0]]["type"] in ("IOLOGIC", "SIOLOGIC"):
                logic = driver[0]
                check_plain(design, logic, pin)
                if path == "out":
                    register, database_cell = output_register(design, logic)
                    source_pin = "IOLDO"
                else:
                    register = "tristate FF" if design.cells[logic]["parameters"].get("TSREG.OUTREGMODE") == "FF" else None
                    database_cell, source_pin = "IOLOGIC:MODE=TSREG", "IOLTO"
                if register is None:
                    fail("pin %s: I/O logic %s drives the pad with no register known here" % (pin, logic))
                clock, hops = register_clock(design, logic, "CLK")
                register_delay = timing.iopath(database_cell, "CLK", source_pin)
                buffer_delay = timing.iopath(pio, pio_pin, "PAD")
                rows.append((path, register, clock, "clock to pad",
                             register_delay[0] + buffer_delay[0], register_delay[1] + buffer_delay[1], hops))
                continue
            bit = design.net(pad, pad_port)
            if bit is None:
                if path == "out" and direction == "BIDIR":
                    continue
                fail("pin %s: %s path not connected" % (pin, path))
            if design.constant(bit):
                rows.append((path, "constant", "-", "constant", None, None, None))
                continue
            arrivals = report.into(pad, pad_port)
            if not arrivals:
                fail("pin %s: fabric %s path has no arrival in the report" % (pin, path))
            buffer_delay = timing.iopath(pio, pio_pin, "PAD")
            launch = sorted({entry[0] for entry in arrivals})
            rows.append((path, "fabric", ",".join(launch), "clock to pad",
                         min(entry[2] for entry in arrivals) + buffer_delay[0],
                         max(entry[3] for entry in arrivals) + buffer_delay[1], None))

    # input
    if direction in ("INPUT", "BIDIR"):
        bit = design.net(pad, "O")
        loads = design.loads.get(bit, []) if bit is not None else []
        buffer_delay = timing.iopath(pio, "PAD", "PADDI")
        done = False
        for logic, port in loads:
            kind = design.cells[logic]["type"]
            if kind in ("IOLOGIC", "SIOLOGIC") and port == "PADDI":
                check_plain(design, logic, pin)
                register, database_cell, clock_pin, outputs = input_register(design, logic)
                if register is None:
                    continue
                if not any(design.loads.get(design.net(logic, output)) for output in outputs):
                    continue
                setup, hold = timing.setup_hold(database_cell, "DI", clock_pin)
                clock, hops = register_clock(design, logic, clock_pin)
                rows.append(("in", register, clock, "pad to register", buffer_delay[0], buffer_delay[1], hops))
                rows.append(("in", register, clock, "register setup, hold", setup, hold, None))
                done = True
            elif kind in ("EHXPLLL", "ECLKSYNCB", "DCCA", "TRELLIS_ECLKBUF"):
                rows.append(("in", "clock input", "%s.%s" % (logic, port), "pad to buffer",
                             buffer_delay[0], buffer_delay[1], None))
                done = True
        if not done and loads:
            arrivals = report.out_of(pad, "O")
            if not arrivals:
                fail("pin %s: fabric input path has no arrival in the report" % pin)
            capture = sorted({entry[1] for _, entry in arrivals})
            rows.append(("in", "fabric", ",".join(capture), "pad to register",
                         min(entry[2] for _, entry in arrivals) + buffer_delay[0],
                         max(entry[3] for _, entry in arrivals) + buffer_delay[1], None))
            # the route from a fabric capture register to the register behind it
            onward = [entry for (cell, _), _ in arrivals for _, entry in report.out_of(cell, "Q")]
            if len(capture) == 1 and onward:
                rows.append(("in", "fabric", capture[0] + ">" + ",".join(sorted({entry[1] for entry in onward})),
                             "transfer arrival", min(entry[2] for entry in onward),
                             max(entry[3] for entry in onward), None))
            done = True
        if not done and direction == "INPUT":
            fail("pin %s: input not used" % pin)
    if not rows:
        fail("pin %s has no figure" % pin)
    return rows


def pll_phases(design):
    return pll_outputs(design)[1]


def pll_outputs(design):
    """Phase of every enabled PLL output after the PLL's feedback output, in ns, by net name."""
    phases = {}
    lines = []
    outputs = []
    for name, cell in sorted(design.cells.items()):
        if cell.get("type") != "EHXPLLL":
            continue
        parameters = cell.get("parameters", {})

        def number(key):
            try:
                return int(parameters[key], 2)
            except (KeyError, ValueError):
                fail("PLL %s has no readable %s" % (name, key))

        feedback = parameters.get("FEEDBK_PATH", "")
        feedback_output = {"CLKOP": "CLKOP", "CLKOS": "CLKOS", "CLKOS2": "CLKOS2", "CLKOS3": "CLKOS3"}.get(feedback)
        if feedback_output is None:
            fail("PLL %s feedback %r not handled" % (name, feedback))
        frequency = cell.get("attributes", {}).get("FREQUENCY_PIN_CLKI")
        try:
            reference = float(frequency)
        except (TypeError, ValueError):
            fail("PLL %s has no FREQUENCY_PIN_CLKI" % name)
        vco = reference / number("CLKI_DIV") * number("CLKFB_DIV") * number(feedback_output + "_DIV")
        period = 1000.0 / vco

        def offset(output):
            return (number(output + "_CPHASE") - (number(output + "_DIV") - 1)) + number(output + "_FPHASE") / 8.0

        reference_offset = offset(feedback_output)
        for output in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
            bit = design.net(name, output)
            if bit is None or parameters.get(output + "_ENABLE") != "ENABLED":
                continue
            steps = offset(output) - reference_offset
            phases[design.name(bit).replace("$glbnet$", "", 1)] = steps * period
            if any(port != "CLKFB" for _, port in design.loads.get(bit, [])):
                outputs.append((name, output, design.name(bit), steps * period, 1000.0 / (vco / number(output + "_DIV"))))
            # a clock buffer placed in the design passes the phase on
            for load, port in design.loads.get(bit, []):
                if design.cells[load].get("type") == "DCCA" and port == "CLKI":
                    buffered = design.net(load, "CLKO")
                    if buffered is not None:
                        phases[design.name(buffered).replace("$glbnet$", "", 1)] = steps * period
            lines.append("%s %-6s %-12s %7.2f MHz  phase %+5.3f VCO periods = %+6.3f ns after %s"
                         % (name, output, design.name(bit), vco / number(output + "_DIV"), steps, steps * period,
                            feedback_output))
        fb_bit = design.net(name, "CLKFB")
        if fb_bit is not None:
            route = design.routing.get(fb_bit)
            if not route or not route.strip():
                fabric = "a route not in the netlist"
            elif re.search(r"/JF\d|/[HV]0\d", route):
                fabric = "fabric routing"
            else:
                fabric = "a dedicated path"
            lines.append("%s feedback from %s through %s, before the global buffer" % (name, design.name(fb_bit), fabric))
    return phases, lines, outputs


# Assumed board and part figures of the specification, section Timing budgets, SDRAM, in ns.
# A READ leaves its I/O register on memory edge 0, and the first word is captured on the edge
# of its capture clock that follows memory edge 4 by the clock's phase.
NETWORK = (2.5, 3.5)
FLIGHT = (0.4, 0.6)
T_AC, T_OH = 5.4, 2.7
T_IS, T_IH = 1.5, 0.8
PERIOD = 8.0
CAS_LATENCY = 3
CAPTURE_EDGE = 4 * PERIOD


def sdram_budget(rows, phases, timing):
    """Read, command and write margins at every SDRAM pin; lines to print and the failed checks."""
    lines = []
    failed = []
    chips = sorted({row[0] for row in rows if row[0].startswith("SDRAM")})
    for chip in chips:
        chip_rows = [row for row in rows if row[0] == chip]
        clock_rows = [row for row in chip_rows if row[1] == "clock" and row[3] == "out"]
        if len(clock_rows) != 1 or clock_rows[0][7] is None:
            fail("%s: no single clock output figure" % chip)
        clock = clock_rows[0]
        for name in (clock[5], "clk_mem"):
            if name not in phases:
                fail("%s: the phase of %s is not known from the PLLs" % (chip, name))
        phase = phases[clock[5]] - phases["clk_mem"]

        # the SDRAM clock edge at the part, and the window in which it takes a command
        edge_early = phase + NETWORK[0] + clock[7] + FLIGHT[0]
        edge_late = phase + NETWORK[1] + clock[8] + FLIGHT[1]
        lines.append("%s: clk_sdram %.3f ns after clk_mem, its edge at the SDRAM %.3f to %.3f ns after the "
                     "clk_mem edge" % (chip, phase, edge_early, edge_late))

        checks = []
        for row in chip_rows:
            interface, group, pin, path, register, clock_name, quantity, low, high, hops = row
            if group in ("commands", "data") and path == "out" and quantity == "clock to pad":
                if low is None or clock_name != "clk_mem":
                    fail("pin %s: output not registered on clk_mem" % pin)
                setup = edge_early - (NETWORK[1] + high + FLIGHT[1]) - T_IS
                hold = (PERIOD + NETWORK[0] + low + FLIGHT[0]) - edge_late - T_IH
                checks.append((pin, "command and write", low, high, setup, hold))
            if group == "data" and path == "in" and quantity == "pad to register":
                if clock_name not in phases:
                    fail("pin %s: capture clock %s is not a PLL output" % (pin, clock_name))
                offset = phases[clock_name] - phases["clk_mem"]
                if register == "fabric":
                    register_setup, register_hold = timing.setup_hold("SLOGICB", "M0", "CLK")
                else:
                    figures = [other for other in chip_rows if other[2] == pin and other[6] == "register setup, hold"]
                    if len(figures) != 1:
                        fail("pin %s: no setup and hold of its input register" % pin)
                    register_setup, register_hold = figures[0][7], figures[0][8]
                first = CAPTURE_EDGE + offset
                valid_from = edge_late + (CAS_LATENCY - 1) * PERIOD + T_AC + FLIGHT[1] + high
                valid_until = edge_early + CAS_LATENCY * PERIOD + T_OH + FLIGHT[0] + low
                setup = first + NETWORK[0] - register_setup - valid_from
                hold = valid_until - (first + NETWORK[1]) - register_hold
                checks.append((pin, "read on " + clock_name, low, high, setup, hold))

        for pin, check, low, high, setup, hold in checks:
            lines.append("%s %-20s %-28s %6.3f %6.3f  setup %+6.3f  hold %+6.3f" % (
                chip, pin, check, low, high, setup, hold))
        for check in sorted({entry[1] for entry in checks}):
            group = [entry for entry in checks if entry[1] == check]
            worst_setup = min(group, key=lambda entry: entry[4])
            worst_hold = min(group, key=lambda entry: entry[5])
            lines.append("%s %-28s %3d pins  setup margin %+6.3f ns (%s)  hold margin %+6.3f ns (%s)" % (
                chip, check, len(group), worst_setup[4], worst_setup[0], worst_hold[5], worst_hold[0]))
            if worst_setup[4] < 0:
                failed.append("%s %s setup margin negative at %s" % (chip, check, worst_setup[0]))
            if worst_hold[5] < 0:
                failed.append("%s %s hold margin negative at %s" % (chip, check, worst_hold[0]))
        if not any(entry[1].startswith("read") for entry in checks):
            fail("%s: no read data pin" % chip)
    return lines, failed


def sdf_clocks(path, design):
    """Delays that nextpnr gives the clock nets of the I/O logic in its SDF output."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    logic = {name.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")
             for name, cell in design.cells.items() if cell.get("type") in ("IOLOGIC", "SIOLOGIC")}
    network = []
    feedback = []
    reference = []
    for line in text.splitlines():
        if "INTERCONNECT" not in line:
            continue
        match = re.fullmatch(r"\s*\(INTERCONNECT (\S+)/(\w+) (\S+)/(\w+) \(([\d.]+):[\d.]+:([\d.]+)\) .*", line)
        if not match:
            fail("unparsed SDF line %r" % line.strip())
        source, sink, sink_port = match.group(1), match.group(3), match.group(4)
        delay = (float(match.group(5)) / 1000.0, float(match.group(6)) / 1000.0)
        if sink in logic and sink_port in ("CLK", "ECLK"):
            network.append(delay)
        elif sink_port == "CLKFB":
            feedback.append((sink, delay))
        elif sink_port == "CLKI" and design.cells.get(sink, {}).get("type") == "EHXPLLL":
            reference.append((sink, delay))
    if not network:
        fail("SDF %s has no clock net of the I/O logic" % path)
    lines = ["clock network to %d I/O logic clock pins as nextpnr models it: %.3f to %.3f ns"
             % (len(network), min(low for low, _ in network), max(high for _, high in network))]
    for sink, (low, high) in sorted(feedback):
        lines.append("PLL feedback route into %s: %.3f to %.3f ns" % (sink, low, high))
    for sink, (low, high) in sorted(reference):
        lines.append("PLL reference route into %s: %.3f to %.3f ns" % (sink, low, high))
    return lines, dict(feedback), dict(reference)


def pll_offsets(rows, outputs, feedback, reference):
    """Each output of a PLL fed from a pin, after that pin's edge at the registers, less the clock network."""
    lines = []
    for row in rows:
        if row[4] != "clock input" or not row[5].endswith(".CLKI"):
            continue
        pll = row[5][:-len(".CLKI")]
        if pll not in feedback:
            fail("PLL %s has no feedback route in the SDF" % pll)
        if pll not in reference:
            fail("PLL %s has no reference route in the SDF" % pll)
        for name, output, net, phase, period in outputs:
            if name != pll:
                continue
            # an edge that leads by more than half a period is taken as the late edge of the cycle before
            lead = phase - period if phase > period / 2 else phase
            low = row[7] + reference[pll][0] - feedback[pll][1] + lead
            high = row[8] + reference[pll][1] - feedback[pll][0] + lead
            lines.append("%s %-6s %-12s at its registers %+.3f to %+.3f ns after %s at the pin, plus the clock network"
                         % (pll, output, net, low, high, row[2]))
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="FPGA-side delays of the external interfaces of a routed design, per pin group")
    parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("routed", help="routed nextpnr JSON (--write) of the same run")
    parser.add_argument("--database", default=default_database(), help="Project Trellis database folder")
    parser.add_argument("--speed", type=int, default=7)
    parser.add_argument("--pins", action="store_true", help="print every pin")
    parser.add_argument("--sdf", help="nextpnr --sdf output of the same run, for its clock network model")
    args = parser.parse_args()

    report = Report(load(args.report, "report"))
    design = Design(top_module(load(args.routed, "routed netlist")))
    timing = CellTiming(args.database, args.speed)

    # pins of each group
    rows = []
    families = set()
    for port, description in sorted(design.ports.items()):
        group = next(((interface, name) for interface, name, pattern in GROUPS if re.fullmatch(pattern, port)), None)
        if group is None:
            continue
        bits = description.get("bits", [])
        for index, bit in enumerate(bits):
            pin = "%s[%d]" % (port, index) if len(bits) > 1 else port
            pad = design.pads.get(bit)
            if pad is None:
                fail("pin %s has no I/O cell in the routed netlist" % pin)
            for row in figures(design, report, timing, pin, pad):
                rows.append(group + (pin,) + row)
            families.add(next(family for family in FAMILIES if group[0].startswith(family)))
    for family in FAMILIES:
        if family not in families:
            fail("no pin of the %s interface" % family)

    if args.pins:
        for interface, group, pin, path, register, clock, quantity, low, high, hops in rows:
            figure = "-" if low is None else "%6.3f %6.3f" % (low, high)
            print("%-14s %-18s %-20s %-8s %-12s %-18s %-22s %s" % (interface, group, pin, path, register, clock,
                                                                  quantity, figure))
        print()

    # summary per group
    print("%-14s %-18s %5s  %-8s %-12s %-18s %-22s %7s %7s  %s" % (
        "interface", "group", "pins", "path", "register", "clock", "figure, ns", "min", "max", "clock route"))
    summary = collections.OrderedDict()
    for interface, group, pin, path, register, clock, quantity, low, high, hops in rows:
        key = (interface, group, path, register, clock, quantity)
        entry = summary.setdefault(key, {"pins": set(), "low": None, "high": None, "routes": set()})
        entry["pins"].add(pin)
        if low is not None and quantity == "register setup, hold":
            entry["low"] = low if entry["low"] is None else max(entry["low"], low)
            entry["high"] = high if entry["high"] is None else max(entry["high"], high)
        elif low is not None:
            entry["low"] = low if entry["low"] is None else min(entry["low"], low)
            entry["high"] = high if entry["high"] is None else max(entry["high"], high)
        if hops:
            entry["routes"].add(len(hops) - 1)
    for (interface, group, path, register, clock, quantity), entry in summary.items():
        if entry["low"] is None:
            low, high = "-", "-"
        else:
            low, high = "%7.3f" % entry["low"], "%7.3f" % entry["high"]
        routes = ", ".join("%d pips" % count for count in sorted(entry["routes"])) if entry["routes"] else ""
        print("%-14s %-18s %5d  %-8s %-12s %-18s %-22s %7s %7s  %s" % (
            interface, group, len(entry["pins"]), path, register, clock, quantity, low, high, routes))

    # clock routes of the sdram clock pins against their data and command pins, by the global
    # buffer, quadrant clock, spine and tap they pass
    print()
    for interface in sorted({row[0] for row in rows if row[0].startswith("SDRAM")}):
        routes = collections.OrderedDict()
        for row in rows:
            if row[0] != interface or not row[9] or row[1] not in ("clock", "commands", "data"):
                continue
            trunk = [wire for wire in row[9] if re.search(r"/(G_CLKO_\w+|G_\w+PCLK\d+|G_VPTX\d+|[LR]_HPBX\d+)$", wire)]
            key = (row[1], row[3], row[5], " -> ".join(reversed(trunk)) if trunk else "no trunk found")
            routes.setdefault(key, set()).add(row[2])
        for (group, path, clock, trunk), pins in routes.items():
            print("%s %-8s %-8s %-9s %3d pins: %s" % (interface, group, path, clock, len(pins), trunk))

    # pll outputs as placed
    phases, pll_lines, outputs = pll_outputs(design)
    print()
    for line in pll_lines:
        print(line)

    # sdram budget with the routed figures of every pin
    budget_lines, failed = sdram_budget(rows, phases, timing)
    print()
    for line in budget_lines:
        print(line)
    if args.sdf:
        print()
        sdf_lines, feedback, reference = sdf_clocks(args.sdf, design)
        for line in sdf_lines + pll_offsets(rows, outputs, feedback, reference):
            print(line)
    print()
    print("clock to pad and pad to register start and end at the global or edge clock buffer, so they leave")
    print("out its network to the I/O logic, and fabric paths carry nextpnr's own arrival at the pad cell")
    print("io_timing: %d pins in %d groups, cell figures from %s" % (
        len({row[2] for row in rows}), len({(row[0], row[1]) for row in rows}), timing.path))
    if failed:
        fail("; ".join(failed))


if __name__ == "__main__":
    main()
