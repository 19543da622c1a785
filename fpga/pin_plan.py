#!/usr/bin/env python3
import argparse
import collections
import difflib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_pins  # noqa: E402

COMMAND = "make pin-plan"

# meaning of each port, {bit} is the bit index
FUNCTIONS = {
    "clk_osc": "25 MHz clock, reference of PLL 1",
    "reset_button_n": "full reset while low",
    "led": "lamp, lit while {led}",
    "link_left_clk": "250 MHz forwarded clock of lanes 0 to 9",
    "link_left_data": "lane {bit}",
    "link_right_clk": "250 MHz forwarded clock of lanes 10 to 19",
    "link_right_data": "lane {bit_plus_10}",
    "return_clk": "125 MHz forwarded clock",
    "return_data": "lane {bit}",
    "sdram_a_clk": "clock",
    "sdram_a_cke": "clock enable",
    "sdram_a_cs_n": "chip select",
    "sdram_a_ras_n": "row address strobe",
    "sdram_a_cas_n": "column address strobe",
    "sdram_a_we_n": "write enable",
    "sdram_a_ba": "bank address {bit}",
    "sdram_a_addr": "address {bit}",
    "sdram_a_dqm": "byte mask {bit}",
    "sdram_a_dq": "data {bit}",
    "usb_clk": "100 MHz clock of the FIFO device, reference of PLL 2",
    "usb_data": "data {bit}",
    "usb_be": "byte enable {bit}",
    "usb_txe_n": "device can take a word",
    "usb_rxf_n": "device holds a word",
    "usb_wr_n": "write strobe",
    "usb_rd_n": "read strobe",
    "usb_oe_n": "device output enable",
    "usb_reset_n": "device reset, held high",
    "usb_wakeup_n": "device wake-up, held high",
}
for name in list(FUNCTIONS):
    if name.startswith("sdram_a_"):
        FUNCTIONS["sdram_b_" + name[len("sdram_a_"):]] = FUNCTIONS[name]

LAMPS = ["PLL 1 is locked", "PLL 2 is locked", "the link runs", "SDRAM A is initialized",
         "SDRAM B is initialized", "records are taken", "flushes are taken", "commands arrive"]

DIRECTIONS = {"input": "in", "output": "out", "inout": "inout"}

def port_key(port):
    match = re.match(r"(.*)\[(\d+)\]$", port)
    if match:
        return match.group(1), int(match.group(2))
    return port, None


def function_of(port):
    name, bit = port_key(port)
    if name not in FUNCTIONS:
        sys.exit("pin_plan: %s has no function in this script" % port)
    text = FUNCTIONS[name]
    if "{" in text and bit is None:
        sys.exit("pin_plan: %s is one bit but its function needs an index" % port)
    if name == "led":
        return text.format(led=LAMPS[bit])
    return text.format(bit=bit, bit_plus_10=(bit or 0) + 10)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def heading(text, mark):
    return "%s\n%s" % (text, mark * len(text))


def render(result):
    ports, sites, iobufs, pins = result.ports, result.sites, result.iobufs, result.pins
    declared, placed = result.declared, result.placed
    order = list(ports)

    rows = []
    interface_pins = collections.Counter()
    interface_banks = collections.defaultdict(set)
    bank_interfaces = collections.defaultdict(list)
    single, pairs = 0, 0
    for port in sorted(order, key=lambda port: (pins[sites[port]]["bank"], order.index(port))):
        interface, _ = check_pins.interface_of(port)
        io_type = iobufs[port]["IO_TYPE"]
        attributes = " ".join("%s=%s" % item for item in sorted(iobufs[port].items())
                              if item[0] != "IO_TYPE")
        legs = placed[port]
        if len(legs) == 2:
            pairs += 1
        else:
            single += 1
        for leg_index, ball in enumerate(legs):
            pin = pins[ball]
            bank = pin["bank"]
            leg = ("P", "N")[leg_index] if len(legs) == 2 else ""
            function = function_of(port) + (", complement" if leg == "N" else "")
            rows.append((ball, str(bank), declared[bank] + " V", port, leg,
                         DIRECTIONS[ports[port]], io_type, attributes or "-",
                         pin.get("function", "-"), interface, function))
            interface_pins[interface] += 1
            interface_banks[interface].add(bank)
            if interface not in bank_interfaces[bank]:
                bank_interfaces[bank].append(interface)

    totals = collections.Counter(pin["bank"] for pin in pins.values())
    sides = collections.defaultdict(set)
    for pin in pins.values():
        sides[pin["bank"]].add(pin["side"])
    bank_rows = []
    for bank in sorted(totals):
        used = result.bank_pins[bank]
        voltage = declared[bank] + " V" if bank in declared else "none"
        bank_rows.append((str(bank), ", ".join(sorted(sides[bank])), voltage,
                          "%d of %d" % (used, totals[bank]),
                          ", ".join(bank_interfaces[bank]) or "none"))

    interface_rows = []
    for _, _, interface in check_pins.PLAN:
        if interface in interface_pins:
            interface_rows.append((interface, str(interface_pins[interface]),
                                   ", ".join(str(bank) for bank in sorted(interface_banks[interface]))))

    used = sum(result.bank_pins.values())
    total = sum(totals.values())
    title = "olenek-cqe pin and bank plan"
    parts = [
        ".. generated by fpga/pin_plan.py (%s) from the constraint file, the ports of the\n"
        ".. synthesized top level and the device database, do not edit" % COMMAND,
        "=" * len(title) + "\n" + title + "\n" + "=" * len(title),
        "The LVDS lanes of the completion input enter on the left and right sides of\n"
        "the device at VCCIO 2.5 V, where the stimulus board's connectors are. The two\n"
        "SDRAMs, the USB FIFO bridge and the board signals run at 3.3 V. Every bank\n"
        "has one VCCIO. The sites, I/O types and attributes are those of the\n"
        "constraint file. Banks, sides and pin functions are looked up for the\n"
        "LFE5U-85F in the CABGA554 package in the Trellis device database of the\n"
        "place-and-route tools.",
        "Each LVDS port is the positive leg (P) of its pair, and the place-and-route\n"
        "tool puts the negative leg (N) on the complement pin. True LVDS outputs exist\n"
        "only on the A/B pairs of the left and right banks at 2.5 V, so the return\n"
        "link is placed in bank 7 beside the left lanes, and the lane inputs take C/D\n"
        "pairs where they can. The forwarded clocks are on PCLK pins of their own\n"
        "banks, and clk_osc and usb_clk are on PLL inputs. Every LVDS input has the\n"
        "100 ohm on-die termination.",
        "In all %d of the %d I/O pins are used, %d single-ended and %d LVDS pairs.\n"
        "The requirements estimate about 204. The count follows from the port list,\n"
        "and no pins are added to reach the estimate." % (used, total, single, pairs),
        heading("Banks", "="),
        table(("Bank", "Side", "VCCIO", "Pins used", "Interfaces"), bank_rows),
        "Bank 8 holds the configuration pins and has no user I/O of this design.",
        heading("Interfaces", "="),
        table(("Interface", "Pins", "Banks"), interface_rows),
        heading("Pins", "="),
        "The device function column gives the pin's dedicated use in the device\n"
        "database. Only the forwarded clocks, clk_osc and usb_clk make use of theirs,\n"
        "and the other pins are ordinary I/O.",
        table(("Ball", "Bank", "VCCIO", "Port", "Leg", "Dir", "I/O type", "Attributes",
               "Device function", "Interface", "Function"), rows),
    ]
    return "\n\n".join(parts) + "\n"


def main():
    parser = argparse.ArgumentParser(description="write or compare the pin and bank plan of cqe_top")
    parser.add_argument("lpf")
    parser.add_argument("netlist", help="Yosys JSON netlist whose top module gives the ports")
    parser.add_argument("--iodb", default=check_pins.DEFAULT_IODB)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--output", help="write the plan to this file")
    action.add_argument("--compare", help="fail when this file differs from a fresh plan")
    args = parser.parse_args()

    result = check_pins.check(args.lpf, args.netlist, args.iodb)
    for error in result.errors:
        print("pin_plan: " + error, file=sys.stderr)
    if result.errors:
        sys.exit("pin_plan: %d error(s) in the pin plan, nothing written or compared" % len(result.errors))

    text = render(result)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
        print("pin_plan: wrote %s" % args.output)
        return

    try:
        committed = open(args.compare).read()
    except OSError as error:
        sys.exit("pin_plan: cannot read %s: %s" % (args.compare, error))
    if committed != text:
        diff = list(difflib.unified_diff(committed.splitlines(), text.splitlines(),
                                         args.compare, "fresh plan", lineterm="", n=0))
        print("\n".join(diff[:40]), file=sys.stderr)
        sys.exit("pin_plan: %s differs from a fresh plan, run %s" % (args.compare, COMMAND))
    print("pin_plan: %s matches a fresh plan" % args.compare)


if __name__ == "__main__":
    main()
