#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

PACKAGE = "CABGA554"
DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

VCCIO = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVDS": "2.5"}
DIFFERENTIAL = {"LVDS"}

# bank plan by port name, first match wins
PLAN = [
    (r"^link_left_", {7}, "link left"),
    (r"^return_", {7}, "return link"),
    (r"^link_right_", {2}, "link right"),
    (r"^sdram_a_", {0, 1}, "SDRAM A"),
    (r"^clk_osc$", {0, 1}, "oscillator"),
    (r"^sdram_b_", {3, 4}, "SDRAM B"),
    (r"^usb_", {6}, "USB FIFO bridge"),
    (r"^reset_button_n$", {6}, "reset button"),
    (r"^led\[", {6}, "LEDs"),
]

# pin functions that clock inputs need
CLOCK_PINS = {
    "link_left_clk": r"^PCLKT7_",
    "link_right_clk": r"^PCLKT2_",
    "clk_osc": r"(GPLL\dT_IN|^PCLKT[01]_)",
    "usb_clk": r"GPLL\dT_IN",
}

# clock frequencies of the specification, MHz
CLOCKS = {
    "clk_osc": 25, "clk_mem": 125, "clk_engine": 50, "clk_sdram": 125, "clk_capture": 125,
    "link_left_clk": 250, "link.side_clk[0]": 125, "link_right_clk": 250,
    "link.side_clk[1]": 125, "usb_clk": 100, "clk_bridge": 100,
}

STATEMENT = re.compile(r"\s*(\S+)(.*)")


def read_lpf(path, errors):
    sites, iobufs, banks, frequencies = {}, {}, {}, {}
    text = open(path).read()
    lines = [line.split("#")[0].split("//")[0] for line in text.splitlines()]
    body = " ".join(lines)
    statements = [part.strip() for part in body.split(";")]
    if statements[-1]:
        errors.append("text after the last semicolon: %r" % statements[-1])
    for statement in statements[:-1]:
        words = statement.split()
        if not words:
            continue
        verb = words[0]
        if verb == "LOCATE" and len(words) == 5 and words[1] == "COMP" and words[3] == "SITE":
            port, site = words[2].strip('"'), words[4].strip('"')
            if port in sites:
                errors.append("%s located twice" % port)
            sites[port] = site
        elif verb == "IOBUF" and len(words) >= 4 and words[1] == "PORT":
            port = words[2].strip('"')
            settings = {}
            for setting in words[3:]:
                if "=" not in setting:
                    errors.append("unparsed IOBUF setting %r" % statement)
                    continue
                key, value = setting.split("=", 1)
                settings[key] = value
            iobufs.setdefault(port, {}).update(settings)
        elif verb == "BANK" and len(words) == 5 and words[2] == "VCCIO" and words[4] == "V":
            banks[int(words[1])] = words[3]
        elif verb == "FREQUENCY" and len(words) == 5 and words[1] in ("PORT", "NET") \
                and words[4].upper() == "MHZ":
            frequencies[words[2].strip('"')] = float(words[3])
        else:
            errors.append("unparsed statement %r" % statement)
    for clock, target in CLOCKS.items():
        if clock not in frequencies:
            errors.append("clock %s has no FREQUENCY constraint" % clock)
        elif frequencies[clock] != target:
            errors.append("clock %s is constrained to %g MHz, the specification says %g" % (
                clock, frequencies[clock], target))
    for clock in frequencies:
        if clock not in CLOCKS:
            errors.append("FREQUENCY on %s, which is no clock of the plan" % clock)
    return sites, iobufs, banks


def read_ports(path):
    with open(path) as handle:
        netlist = json.load(handle)
    tops = [module for module in netlist["modules"].values()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit("check_pins: expected one top module in %s" % path)
    ports = {}
    for name, port in tops[0]["ports"].items():
        bits = port["bits"]
        if len(bits) == 1:
            ports[name] = port["direction"]
        else:
            offset = port.get("offset", 0)
            for index in range(len(bits)):
                ports["%s[%d]" % (name, index + offset)] = port["direction"]
    return ports


def read_device(path):
    with open(path) as handle:
        iodb = json.load(handle)
    metadata = {(pio["row"], pio["col"], pio["pio"]): pio for pio in iodb["pio_metadata"]}
    pins = {}
    for pin, place in iodb["packages"][PACKAGE].items():
        key = (place["row"], place["col"], place["pio"])
        if key not in metadata:
            continue
        pins[pin] = dict(metadata[key])
    rows = [pin["row"] for pin in pins.values()]
    cols = [pin["col"] for pin in pins.values()]
    for pin in pins.values():
        if pin["col"] == min(cols):
            pin["side"] = "left"
        elif pin["col"] == max(cols):
            pin["side"] = "right"
        elif pin["row"] == min(rows):
            pin["side"] = "top"
        else:
            pin["side"] = "bottom"
    by_place = {(pin["row"], pin["col"], pin["pio"]): name for name, pin in pins.items()}
    return pins, by_place


def interface_of(port):
    for pattern, banks, interface in PLAN:
        if re.search(pattern, port):
            return interface, banks
    return None, None


def check(lpf, netlist, iodb):
    errors = []
    sites, iobufs, declared = read_lpf(lpf, errors)
    ports = read_ports(netlist)
    pins, by_place = read_device(iodb)

    for port in sorted(set(sites) | set(iobufs)):
        if port not in ports:
            errors.append("%s is constrained but is not a port" % port)

    used = {}
    placed = {}
    bank_types = collections.defaultdict(set)
    bank_pins = collections.Counter()
    for port, direction in sorted(ports.items()):
        site = sites.get(port)
        io_type = iobufs.get(port, {}).get("IO_TYPE")
        if site is None:
            errors.append("%s has no site" % port)
            continue
        if io_type is None:
            errors.append("%s has no IO_TYPE" % port)
            continue
        if io_type not in VCCIO:
            errors.append("%s has IO_TYPE %s, which this check does not know" % (port, io_type))
            continue
        pin = pins.get(site)
        if pin is None:
            errors.append("%s is on %s, which is no user I/O of %s" % (port, site, PACKAGE))
            continue

        legs = [site]
        if io_type in DIFFERENTIAL:
            if pin["side"] not in ("left", "right"):
                errors.append("%s is LVDS on the %s side" % (port, pin["side"]))
            allowed = "A" if direction != "input" else "AC"
            if pin["pio"] not in allowed:
                errors.append("%s is LVDS %s on PIO %s, needs %s" % (port, direction, pin["pio"], " or ".join(allowed)))
            else:
                partner = chr(ord(pin["pio"]) + 1)
                complement = by_place.get((pin["row"], pin["col"], partner))
                if complement is None:
                    errors.append("%s on %s has no complement pin" % (port, site))
                else:
                    legs.append(complement)
            if direction == "input" and iobufs[port].get("DIFFRESISTOR") != "100":
                errors.append("%s is an LVDS input without DIFFRESISTOR=100" % port)
        elif "DIFFRESISTOR" in iobufs[port]:
            errors.append("%s is single ended with DIFFRESISTOR" % port)

        for leg in legs:
            if leg in used:
                errors.append("%s and %s share pin %s" % (port, used[leg], leg))
            used[leg] = port
            bank_pins[pins[leg]["bank"]] += 1
        bank_types[pin["bank"]].add(io_type)
        placed[port] = legs

        interface, banks = interface_of(port)
        if interface is None:
            errors.append("%s has no place in the bank plan" % port)
        elif pin["bank"] not in banks:
            errors.append("%s is in bank %d, the plan puts it in %s" % (
                port, pin["bank"], " or ".join(str(bank) for bank in sorted(banks))))

        if port in CLOCK_PINS and not re.search(CLOCK_PINS[port], pin.get("function", "")):
            errors.append("%s is on %s (%s), not a clock input of the plan" % (
                port, site, pin.get("function", "no function")))

    # one vccio per bank
    for bank, types in sorted(bank_types.items()):
        voltages = {VCCIO[io_type] for io_type in types}
        if len(voltages) != 1:
            errors.append("bank %d mixes VCCIO %s" % (bank, ", ".join(sorted(voltages))))
        elif bank not in declared:
            errors.append("bank %d has no VCCIO statement" % bank)
        elif declared[bank] not in voltages:
            errors.append("bank %d is declared %s V but its ports need %s V" % (bank, declared[bank], voltages.pop()))

    return argparse.Namespace(errors=errors, ports=ports, sites=sites, iobufs=iobufs,
                              declared=declared, pins=pins, placed=placed, bank_pins=bank_pins)


def main():
    parser = argparse.ArgumentParser(description="check the pin and bank plan of cqe_top")
    parser.add_argument("lpf")
    parser.add_argument("netlist", help="Yosys JSON netlist whose top module gives the ports")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    args = parser.parse_args()

    result = check(args.lpf, args.netlist, args.iodb)
    errors, ports, pins = result.errors, result.ports, result.pins
    declared, bank_pins = result.declared, result.bank_pins

    totals = collections.Counter(pin["bank"] for pin in pins.values())
    print("%-6s %-7s %6s %6s  %s" % ("bank", "side", "used", "pins", "VCCIO"))
    for bank in sorted(totals):
        sides = sorted({pin["side"] for pin in pins.values() if pin["bank"] == bank})
        print("%-6d %-7s %6d %6d  %s" % (bank, "/".join(sides), bank_pins[bank], totals[bank],
                                           declared.get(bank, "-")))
    print("%-6s %-7s %6d %6d" % ("total", "", sum(bank_pins.values()), sum(totals.values())))

    for error in errors:
        print("check_pins: " + error, file=sys.stderr)
    if errors:
        sys.exit("check_pins: %d error(s)" % len(errors))
    print("check_pins: %d ports on %d pins, no errors" % (len(ports), sum(bank_pins.values())))


if __name__ == "__main__":
    main()
