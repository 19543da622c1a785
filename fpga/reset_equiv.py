#!/usr/bin/env python3
"""Pair the flops of a reset rewrite that equiv_make leaves without a partner, for make reset-equiv.

usage: reset_equiv.py BEFORE.json AFTER.json OUT.ys

equiv_make merges two cells of one name, type and parameters and compares their inputs, clock
included. A flop whose LSRMUX was flipped is not merged, and a source flop copy has no partner
by name. Each copy is paired with its source (Q and the clock after CLKMUX) and each flipped
flop with itself (the clock after CLKMUX), because the SAT model of a flop ignores its clock.
The names are those that flatten gives after equiv_make: a merged cell keeps its name, an
unmerged one ends in _gold or _gate.
"""

import json
import sys


def fail(message):
    print("reset_equiv: " + message, file=sys.stderr)
    sys.exit(1)


def top_cells(path):
    with open(path) as handle:
        modules = json.load(handle).get("modules", {})
    tops = [module for module in modules.values() if module.get("cells") and
            str(module.get("attributes", {}).get("top", "0")).strip() not in ("", "0") and
            int(str(module["attributes"]["top"]).strip(), 2)]
    if len(tops) != 1:
        fail("%s: expected one top module, found %d" % (path, len(tops)))
    return tops[0]["cells"]


def main():
    if len(sys.argv) != 4:
        fail("usage: reset_equiv.py BEFORE.json AFTER.json OUT.ys")
    gold = top_cells(sys.argv[1])
    gate = top_cells(sys.argv[2])

    # the rule of equiv_make for merging two cells of one name
    def merged(name):
        before, after = gold.get(name), gate.get(name)
        return before is not None and after is not None and before["type"] == after["type"] \
            and before["parameters"] == after["parameters"] \
            and set(before["connections"]) == set(after["connections"])

    lines = []
    copies = flipped = 0
    for name, cell in sorted(gate.items()):
        if cell["type"] != "TRELLIS_FF":
            continue
        if "$reset_copy" in name:
            source = name.rsplit("$reset_copy", 1)[0]
            if gold.get(source, {}).get("type") != "TRELLIS_FF":
                fail("copy %s has no source flop %s before the rewrite" % (name, source))
            source_cell = source if merged(source) else source + "_gold"
            for pin in ("Q", "muxclk"):
                lines.append("equiv_add \\%s.%s \\%s_gate.%s" % (source_cell, pin, name, pin))
            copies += 1
        elif name in gold and not merged(name):
            lines.append("equiv_add \\%s_gold.muxclk \\%s_gate.muxclk" % (name, name))
            flipped += 1

    with open(sys.argv[3], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("reset_equiv: %d copies paired with their source, %d unmerged flops paired by clock"
          % (copies, flipped))


if __name__ == "__main__":
    main()
