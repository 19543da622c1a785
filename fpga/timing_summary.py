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
    args = parser.parse_args()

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
    for clock in args.require:
        if clock not in fmax:
            print("%-32s %10s %10s %8s  %s" % (clock, "-", "-", "-", "ABSENT"))
            errors.append("required clock %s absent" % clock)

    # crossings, bounded by the shorter of the two periods
    print()
    print("%-20s %-20s %9s %9s  %s" % ("launch", "capture", "delay", "bound", "result"))
    crossings = 0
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
    for net in report["detailed_net_timings"]:
        for endpoint in net.get("endpoints", []):
            try:
                launch = clock_name(net["event"])
                capture = clock_name(endpoint["event"])
                minimum = float(endpoint["delay"][0])
            except (KeyError, TypeError, ValueError, IndexError):
                fail("net timing without events or delays")
            if launch == capture and launch != ASYNC:
                shortest[launch] = min(shortest.get(launch, minimum), minimum)
    print()
    print("hold violations reported by nextpnr: %d" % hold_violations)
    for clock in sorted(shortest):
        print("%-32s shortest same-clock arrival %5.2f ns" % (clock, shortest[clock]))
    if hold_violations:
        errors.append("%d hold violation(s)" % hold_violations)

    if errors:
        fail("; ".join(errors))
    print("timing_summary: %d clocks met, %d crossings within bounds, no hold violation"
          % (len(fmax), crossings))


if __name__ == "__main__":
    main()
