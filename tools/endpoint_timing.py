#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys


def fail(message):
    print("endpoint_timing: " + message, file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser(
    description="Same-clock arrival at every register input of a routed ECP5 design, from the SDF "
                "that nextpnr writes for it, grouped by launching and capturing register")
parser.add_argument("routed", help="routed JSON written by nextpnr")
parser.add_argument("sdf", help="SDF written by nextpnr from the same routed JSON")
parser.add_argument("--above", action="append", default=[], metavar="CLOCK=NS",
                    help="list the groups of CLOCK whose worst arrival is at least NS (repeatable)")
parser.add_argument("--trace", metavar="CELL", help="print the worst path into the first matching register")
args = parser.parse_args()

limits = {}
for item in args.above:
    clock, _, value = item.partition("=")
    try:
        limits[clock] = float(value)
    except ValueError:
        fail("cannot read --above %s" % item)

try:
    with open(args.routed) as routed:
        cells = json.load(routed)["modules"]["top"]["cells"]
except (OSError, ValueError, KeyError) as error:
    fail("cannot read %s: %s" % (args.routed, error))

# SDF arcs, worst corner in ns
interconnect = collections.defaultdict(list)
iopath = collections.defaultdict(list)
setup = {}
clock_pins = collections.defaultdict(set)
pattern_cell = re.compile(r"^\s*\(INSTANCE (\S*)\)")
pattern_net = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) \((\d+):(\d+):(\d+)\)")
pattern_path = re.compile(r"^\s*\(IOPATH (\S+) (\S+) \((\d+):(\d+):(\d+)\)")
pattern_setup = re.compile(r"^\s*\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \(posedge (\S+)\) \((\d+):(\d+):(\d+)\)")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


instance = None
try:
    with open(args.sdf) as sdf:
        for line in sdf:
            match = pattern_net.match(line)
            if match:
                source, sink = plain(match.group(1)), plain(match.group(2))
                source_cell, source_pin = source.rsplit("/", 1)
                sink_cell, sink_pin = sink.rsplit("/", 1)
                interconnect[(source_cell, source_pin)].append((sink_cell, sink_pin, int(match.group(5)) / 1000))
                continue
            match = pattern_cell.match(line)
            if match:
                instance = plain(match.group(1))
                continue
            match = pattern_path.match(line)
            if match:
                iopath[(instance, match.group(1))].append((match.group(2), int(match.group(5)) / 1000))
                continue
            match = pattern_setup.match(line)
            if match:
                pin, clock_pin = match.group(1), match.group(2)
                setup[(instance, pin)] = max(setup.get((instance, pin), 0), int(match.group(5)) / 1000)
                clock_pins[instance].add(clock_pin)
except OSError as error:
    fail("cannot read %s: %s" % (args.sdf, error))
if not interconnect or not iopath or not setup:
    fail("no INTERCONNECT, IOPATH or SETUPHOLD entries in %s" % args.sdf)

# clock net of each clocked cell, from the routed netlist
net_name = {}
for cell in cells.values():
    for pin, bits in cell["connections"].items():
        for bit in bits:
            if isinstance(bit, int) and cell["port_directions"].get(pin) == "output":
                net_name.setdefault(bit, None)
try:
    with open(args.routed) as routed:
        for name, net in json.load(routed)["modules"]["top"]["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int) and (net_name.get(bit) is None or len(name) < len(net_name[bit])):
                    net_name[bit] = name
except (OSError, ValueError, KeyError) as error:
    fail("cannot read the nets of %s: %s" % (args.routed, error))


def clock_of(cell_name, pin):
    cell = cells.get(cell_name)
    if cell is None or pin not in cell["connections"]:
        return None
    bit = cell["connections"][pin][0]
    return net_name.get(bit) if isinstance(bit, int) else None


# launch at every clocked output, then propagate through the combinational arcs
best = {}
previous = {}
queue = collections.deque()
launches = 0
for (cell_name, from_pin), outputs in iopath.items():
    if from_pin not in clock_pins.get(cell_name, ()) and from_pin not in ("CLK", "CLKA", "CLKB", "WCK"):
        continue
    clock = clock_of(cell_name, from_pin)
    if clock is None:
        continue
    for to_pin, delay in outputs:
        key = (cell_name, to_pin, clock)
        if delay > best.get(key, -1):
            best[key] = delay
            previous[key] = None
            queue.append(key)
            launches += 1
if launches == 0:
    fail("no clocked output found; the SDF and the routed netlist do not match")

ends = {}
while queue:
    key = queue.popleft()
    cell_name, pin, clock = key
    arrival = best[key]
    for sink_cell, sink_pin, delay in interconnect.get((cell_name, pin), ()):
        at_pin = arrival + delay
        if (sink_cell, sink_pin) in setup:
            capture = clock_of(sink_cell, sorted(clock_pins[sink_cell])[0])
            if capture == clock:
                total = at_pin + setup[(sink_cell, sink_pin)]
                end = (sink_cell, sink_pin)
                if total > ends.get(end, (-1,))[0]:
                    ends[end] = (total, key)
        for to_pin, cell_delay in iopath.get((sink_cell, sink_pin), ()):
            if sink_pin in clock_pins.get(sink_cell, ()):
                continue
            next_key = (sink_cell, to_pin, clock)
            if at_pin + cell_delay > best.get(next_key, -1):
                best[next_key] = at_pin + cell_delay
                previous[next_key] = key
                queue.append(next_key)


def launch_of(key):
    while previous.get(key) is not None:
        key = previous[key]
    return key[0]


def group_name(cell_name):
    return re.sub(r"_(TRELLIS|LUT4|CCU2C|DP16KD|\$).*", "", cell_name)


by_clock = collections.defaultdict(list)
for (cell_name, pin), (total, key) in ends.items():
    by_clock[key[2]].append((total, cell_name, pin, key))

for clock in sorted(by_clock):
    rows = sorted(by_clock[clock], reverse=True)
    short = clock.replace("$glbnet$", "")
    print("%-24s %6d register inputs, worst %.2f ns" % (short, len(rows), rows[0][0]))
    if short in limits:
        groups = collections.defaultdict(list)
        for total, cell_name, pin, key in rows:
            if total < limits[short]:
                break
            groups[(group_name(launch_of(key)), group_name(cell_name))].append(total)
        for (launch, capture), totals in sorted(groups.items(), key=lambda item: -max(item[1])):
            print("  %6.2f ns %4d  %s -> %s" % (max(totals), len(totals), launch, capture))

if args.trace:
    rows = [row for clock_rows in by_clock.values() for row in clock_rows if args.trace in row[1]]
    if not rows:
        fail("no register input matches %s" % args.trace)
    total, cell_name, pin, key = max(rows)
    print("worst path into %s.%s, %.2f ns" % (cell_name, pin, total))
    while key is not None:
        print("  %6.2f  %s.%s" % (best[key], key[0], key[1]))
        key = previous.get(key)
