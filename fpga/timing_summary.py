#!/usr/bin/env python3
import argparse
import json
import re
import sys


# targets of the specification, MHz, by the net that nextpnr names the clock after
TARGETS = {
    "clk_engine": 50.0, "clk_mem": 125.0, "clk_bridge": 100.0,
    "link.side_clk[0]": 125.0, "link.side_clk[1]": 125.0,
}

ASYNC = "<async>"

# Related-clock transfers from the assumed figures of the specification's SDRAM budget: each
# global clock network is 2.5 to 3.5 ns, so two of them differ by up to 1.0 ns. The flip-flop
# figures are those of SLOGICB in the Project Trellis database, speed grade 7 (M input hold,
# smallest clock to Q), because nextpnr reports neither.
NETWORK_SKEW = 1.0
REGISTER_HOLD = 0.269
CLOCK_TO_Q_MIN = 0.378


def fail(message):
    print("timing_summary: " + message, file=sys.stderr)
    sys.exit(1)


def clock_name(event):
    # "posedge $glbnet$clk_mem" -> "clk_mem"; "<async>" stays
    if event == ASYNC:
        return ASYNC
    match = re.fullmatch(r"(posedge|negedge) (.+)", event)
    if not match:
        fail("unparsed clock event %r" % event)
    return match.group(2).replace("$glbnet$", "", 1)


def related_pair(text):
    parts = text.split(":")
    try:
        if len(parts) != 3 or not float(parts[2]) > 0:
            raise ValueError
        return parts[0], parts[1], float(parts[2])
    except ValueError:
        raise argparse.ArgumentTypeError("expected LAUNCH:CAPTURE:OFFSET_NS, got %r" % text)


def read_log(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    # a log cut short says nothing about hold
    for marker in ("Routing complete", "Program finished normally"):
        if marker not in text:
            fail("log %s has no '%s' line" % (path, marker))
    counted = [int(count) for count in re.findall(r"(\d+) Hold/min time violations", text)]
    listed = len(re.findall(r"Hold/min time violation for (?:clock|path) ", text))
    if listed and not counted:
        fail("log %s lists hold violations without their count" % path)
    return max(counted) if counted else 0


def main():
    parser = argparse.ArgumentParser(
        description="clocks, crossings and hold of a routed design, failing on any miss")
    parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--log", required=True, help="nextpnr log of the same run")
    parser.add_argument("--require", action="append", default=[],
                        help="clock net that must appear in the report (repeatable)")
    parser.add_argument("--related", action="append", default=[], type=related_pair,
                        help="LAUNCH:CAPTURE:OFFSET_NS, a launch clock from the capture clock's PLL running "
                             "OFFSET_NS after it, checked against its own bounds (repeatable)")
    parser.add_argument("--out-of-context", action="store_true",
                        help="a unit placed alone, whose clocks nextpnr does not put on global networks")
    args = parser.parse_args()
    related = {(launch, capture): offset for launch, capture, offset in args.related}
    related_clocks = {launch for launch, _ in related}

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail("cannot read %s: %s" % (args.report, error))

    for section in ("fmax", "utilization", "critical_paths", "detailed_net_timings"):
        if section not in report:
            fail("report has no %s section" % section)
    fmax = {name.replace("$glbnet$", "", 1): entry for name, entry in report["fmax"].items()}
    if not fmax:
        fail("report lists no clocks")
    errors = []

    # clocks
    print("%-32s %10s %10s %8s  %s" % ("clock", "achieved", "target", "slack", "result"))
    periods = {}
    for clock in sorted(fmax):
        entry = fmax[clock]
        try:
            achieved = float(entry["achieved"])
            constraint = float(entry["constraint"])
        except (KeyError, TypeError, ValueError):
            fail("clock %s has no achieved or constraint figure" % clock)
        # a constraint below the specification's target does not count
        target = max(constraint, TARGETS.get(clock, constraint))
        periods[clock] = 1000.0 / target
        slack = 1000.0 / target - 1000.0 / achieved
        result = "met" if achieved >= target else "MISSED"
        if result != "met":
            errors.append("clock %s missed" % clock)
        print("%-32s %7.2f MHz %6.2f MHz %5.2f ns  %s" % (clock, achieved, target, slack, result))
    # a capture clock with no path of its own is present through its related transfer
    for clock in args.require:
        if clock not in fmax and clock not in related_clocks:
            print("%-32s %10s %10s %8s  %s" % (clock, "-", "-", "-", "ABSENT"))
            errors.append("required clock %s absent" % clock)

    # crossings, bounded by the shorter of the two periods
    print()
    print("%-20s %-20s %9s %9s  %s" % ("launch", "capture", "delay", "bound", "result"))
    crossings = 0
    related_worst = {}
    related_clock_to_q = {}
    for path in report["critical_paths"]:
        try:
            launch = clock_name(path["from"])
            capture = clock_name(path["to"])
            delay = sum(float(step["delay"]) for step in path["path"])
        except (KeyError, TypeError, ValueError):
            fail("critical path without from, to or delays")
        # nextpnr was seen to apply the delay between related clocks with the wrong sign in its
        # hold check (tests/cases/hold), so a design with such a pair is not passed
        if any(step.get("type") == "clk-to-clk" for step in path["path"]):
            errors.append("related clocks %s and %s, whose hold check is not trusted" % (launch, capture))
        if launch == capture:
            continue
        if (launch, capture) in related:
            on_globals = path["from"].startswith("posedge $glbnet$") and path["to"].startswith("posedge $glbnet$")
            if not on_globals and not args.out_of_context:
                errors.append("related clocks %s and %s not both on global networks, so their skew is unknown"
                              % (launch, capture))
            related_worst[(launch, capture)] = max(related_worst.get((launch, capture), delay), delay)
            clock_to_q = [float(step["delay"]) for step in path["path"] if step.get("type") == "clk-to-q"]
            if len(clock_to_q) != 1:
                fail("related path %s to %s without one clock to Q step" % (launch, capture))
            related_clock_to_q[(launch, capture)] = clock_to_q[0]
            continue
        if ASYNC not in (launch, capture) and (launch in related_clocks or capture in related_clocks):
            errors.append("related clocks %s and %s have no bound here" % (launch, capture))
            continue
        if ASYNC in (launch, capture):
            # pad and asynchronous reset paths, covered by the I/O budgets and reset plan
            print("%-20s %-20s %6.2f ns %9s  %s" % (launch, capture, delay, "-", "not a crossing"))
            continue
        crossings += 1
        for clock in (launch, capture):
            if clock not in periods and clock not in TARGETS:
                fail("crossing clock %s has no period" % clock)
        bound = min(periods.get(clock, 1000.0 / TARGETS.get(clock, 1.0)) for clock in (launch, capture))
        result = "within" if delay <= bound else "ABOVE"
        if result != "within":
            errors.append("crossing %s to %s above its bound" % (launch, capture))
        print("%-20s %-20s %6.2f ns %6.2f ns  %s" % (launch, capture, delay, bound, result))

    # hold: nextpnr's own min-delay check, and the shortest arrival per clock
    hold_violations = read_log(args.log)
    shortest = {}
    related_routes = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net.get("endpoints", []):
            try:
                launch = clock_name(net["event"])
                capture = clock_name(endpoint["event"])
                minimum = float(endpoint["delay"][0])
                maximum = float(endpoint["delay"][1])
            except (KeyError, TypeError, ValueError, IndexError):
                fail("net timing without events or delays")
            if launch == capture and launch != ASYNC:
                shortest[launch] = min(shortest.get(launch, minimum), minimum)
            if (launch, capture) in related:
                related_routes.setdefault((launch, capture), []).append((minimum, maximum))

    # related-clock transfers: the worst path against the period less the offset and the network
    # skew, and the shortest route against the skew and hold less the offset and clock to Q
    if related:
        print()
        print("%-20s %-20s %6s %9s %9s %9s %9s  %s" % ("launch", "capture", "paths", "longest", "maximum",
                                                       "shortest", "minimum", "result"))
    for (launch, capture), offset in sorted(related.items()):
        routes = related_routes.get((launch, capture), [])
        if (launch, capture) not in related_worst or not routes:
            errors.append("related clocks %s to %s absent from the report, so their bounds are not checked"
                          % (launch, capture))
            continue
        if capture not in periods and capture not in TARGETS:
            fail("related capture clock %s has no period" % capture)
        period = periods.get(capture, 1000.0 / TARGETS.get(capture, 1.0))
        maximum = period - offset - NETWORK_SKEW
        minimum = NETWORK_SKEW + REGISTER_HOLD - offset
        longest = related_worst[(launch, capture)]
        # nextpnr's arrival carries its own clock to Q, which is replaced by the database's smallest
        shortest_path = min(low for low, _ in routes) - related_clock_to_q[(launch, capture)] + CLOCK_TO_Q_MIN
        result = "within" if longest <= maximum and shortest_path >= minimum else "OUTSIDE"
        if longest > maximum:
            errors.append("related clocks %s to %s above their maximum" % (launch, capture))
        if shortest_path < minimum:
            errors.append("related clocks %s to %s below their minimum" % (launch, capture))
        print("%-20s %-20s %6d %6.2f ns %6.2f ns %6.2f ns %6.2f ns  %s" % (
            launch, capture, len(routes), longest, maximum, shortest_path, minimum, result))
    print()
    print("hold violations reported by nextpnr: %d" % hold_violations)
    for clock in sorted(shortest):
        print("%-32s shortest same-clock arrival %5.2f ns" % (clock, shortest[clock]))
    if hold_violations:
        errors.append("%d hold violation(s)" % hold_violations)

    if errors:
        fail("; ".join(errors))
    print("timing_summary: %d clocks met, %d crossings and %d related transfers within bounds, no hold violation"
          % (len(fmax), crossings, len(related)))


if __name__ == "__main__":
    main()
