#!/usr/bin/env python3
import argparse
import collections
import json
import sys


def fail(message):
    print("lut_levels: " + message, file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser(
    description="LUT levels in front of the register inputs of one clock in a synthesized ECP5 netlist")
parser.add_argument("netlist", help="Yosys JSON netlist after synth_ecp5, flat")
parser.add_argument("--top", required=True)
parser.add_argument("--clock", required=True, help="top-level clock port")
parser.add_argument("--above", type=int, default=4, help="list the endpoints above this many levels")
args = parser.parse_args()

try:
    with open(args.netlist) as netlist:
        modules = json.load(netlist)["modules"]
except (OSError, ValueError, KeyError) as error:
    fail("cannot read %s: %s" % (args.netlist, error))
if args.top not in modules:
    fail("no module %s in %s" % (args.top, args.netlist))
module = modules[args.top]
if args.clock not in module["ports"]:
    fail("no clock port %s on %s" % (args.clock, args.top))
clock = module["ports"][args.clock]["bits"][0]
cells = module["cells"]

driver = {}
for name, cell in cells.items():
    for pin, bits in cell["connections"].items():
        if cell["port_directions"].get(pin) == "output":
            for bit in bits:
                driver[bit] = name

# A LUT4 is one level and a LUT RAM read one level. A carry chain is one level where a
# signal enters it, and the carry itself adds none. Flops, block RAMs and ports start at 0.
STARTS = {"TRELLIS_FF", "DP16KD"}
CARRY_DATA = ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1")
levels = {}


def level(bit):
    stack = [bit]
    while stack:
        top = stack[-1]
        if isinstance(top, str) or top in levels or top not in driver:
            levels.setdefault(top, 0)
            stack.pop()
            continue
        cell = cells[driver[top]]
        kind = cell["type"]
        pins = cell["connections"]
        if kind in STARTS:
            inputs = []
        elif kind == "LUT4":
            inputs = [pins[pin][0] for pin in "ABCD"]
        elif kind == "TRELLIS_DPR16X4":
            inputs = list(pins["RAD"])
        elif kind == "CCU2C":
            inputs = [pins[pin][0] for pin in CARRY_DATA] + [pins["CIN"][0]]
        else:
            fail("cell %s of type %s drives logic and has no level rule" % (driver[top], kind))
        waiting = [b for b in inputs if not isinstance(b, str) and b not in levels]
        if waiting:
            stack.extend(waiting)
            continue
        stack.pop()
        if kind in STARTS:
            levels[top] = 0
        elif kind == "CCU2C":
            data = max(levels.get(b, 0) for b in inputs[:-1])
            levels[top] = max(levels.get(inputs[-1], 0), data + 1)
        else:
            levels[top] = 1 + max(levels.get(b, 0) for b in inputs)
    return levels[bit]


# register inputs of the clock: flop data, enable and reset, and the write port of
# block RAMs and LUT RAMs
endpoints = []
for name, cell in cells.items():
    kind = cell["type"]
    pins = cell["connections"]
    if kind == "TRELLIS_FF" and pins["CLK"][0] == clock:
        used = [pin for pin in ("DI", "CE", "LSR") if pin in pins]
    elif kind == "DP16KD" and pins["CLKA"][0] == clock:
        used = [pin for pin in pins if cell["port_directions"][pin] == "input"
                and (pin.startswith("DI") or pin.startswith("ADA")
                     or pin in ("CEA", "WEA", "OCEA", "RSTA", "CSA0", "CSA1", "CSA2"))]
    elif kind == "TRELLIS_DPR16X4" and pins["WCK"][0] == clock:
        used = ["DI", "WAD", "WRE"]
    else:
        continue
    for pin in used:
        endpoints.append((max(level(bit) for bit in pins[pin]), name, pin))

if not endpoints:
    fail("no register input on clock %s" % args.clock)

histogram = collections.Counter(found for found, _, _ in endpoints)
deep = sorted(endpoint for endpoint in endpoints if endpoint[0] > args.above)
print("%d register inputs on %s, %d above %d LUT levels" % (len(endpoints), args.clock, len(deep), args.above))
print("levels  " + "  ".join("%d: %d" % item for item in sorted(histogram.items())))
for found, name, pin in deep:
    print("%d  %s.%s" % (found, name, pin))
