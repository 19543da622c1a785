#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = "tests/faults.tsv"
COLUMNS = ["id", "file", "line", "operator", "check", "original"]


def negate_condition(text):
    match = re.search(r"\bif \(", text)
    if not match:
        return None
    depth = 0
    for index in range(match.end() - 1, len(text)):
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        if depth == 0:
            condition = text[match.end():index]
            return text[:match.end()] + "!(" + condition + ")" + text[index:]
    return None


def swap_logic(text):
    for old, new in (("&&", "||"), ("||", "&&"), (" & ", " | "), (" | ", " & ")):
        if old in text:
            return text.replace(old, new, 1)
    return None


def swap_arithmetic(text):
    for old, new in ((" + ", " - "), (" - ", " + ")):
        if old in text:
            return text.replace(old, new, 1)
    return None


def shift_boundary(text):
    for old, new in ((" < ", " <= "), (" > ", " >= "), (" >= ", " > "), (" == ", " != "), (" != ", " == ")):
        if old in text:
            return text.replace(old, new, 1)
    return None


def change_constant(text):
    match = re.search(r"(\d+)'([dh])([0-9a-fA-F]+)", text)
    if not match:
        return None
    width, base, value = match.groups()
    number = int(value, 16 if base == "h" else 10) ^ 1
    digits = format(number, "x" if base == "h" else "d")
    return text[:match.start()] + f"{width}'{base}{digits}" + text[match.end():]


def drop_line(text):
    return "# " + text if text.strip() else None


def io_standard(text):
    for old, new in (("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25"), ("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25")):
        if old in text:
            return text.replace(old, new, 1)
    return None


def halve_frequency(text):
    match = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\"?[\w\[\]/.$]+\"?\s+)([\d.]+)", text)
    if not match:
        return None
    value = float(match.group(2)) / 2
    return text[:match.start(2)] + f"{value:g}" + text[match.end(2):]


def flow_option(text):
    for old, new in (("--speed 7", "--speed 8"), ("--85k", "--45k"), ("CABGA554", "CABGA381")):
        if old in text:
            return text.replace(old, new, 1)
    return None


RTL_OPERATORS = [negate_condition, swap_logic, swap_arithmetic, shift_boundary, change_constant]
CONSTRAINT_OPERATORS = [drop_line, io_standard, halve_frequency]
FLOW_OPERATORS = [flow_option]
OPERATORS = {op.__name__: op for op in RTL_OPERATORS + CONSTRAINT_OPERATORS + FLOW_OPERATORS}


def read_table():
    if not os.path.exists(TABLE):
        return []
    rows = []
    with open(TABLE) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "id":
                continue
            if len(fields) != len(COLUMNS):
                sys.exit(f"faults: unparsed row: {line.strip()}")
            rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(rows):
    with open(TABLE, "w") as table:
        table.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            table.write("\t".join(str(row[column]) for column in COLUMNS) + "\n")


def candidates(path, operators, match=None):
    found = []
    with open(path) as source:
        for number, text in enumerate(source, start=1):
            stripped = text.strip()
            if not stripped or stripped.startswith("//") or stripped.startswith("#"):
                continue
            if match and not re.search(match, text):
                continue
            usable = [op.__name__ for op in operators if op(text.rstrip("\n")) not in (None, text.rstrip("\n"))]
            if usable:
                found.append((number, text.rstrip("\n"), usable))
    return found


def draw(arguments):
    rows = read_table()
    generator = random.Random(arguments.seed + len(rows))
    kind_operators = {"rtl": RTL_OPERATORS, "constraint": CONSTRAINT_OPERATORS, "flow": FLOW_OPERATORS}
    pool = []
    for path in arguments.files:
        for number, text, usable in candidates(path, kind_operators[arguments.kind], arguments.match):
            pool.append((path, number, text, usable))
    if not pool:
        sys.exit("faults: no candidate line")
    taken = {(row["file"], int(row["line"])) for row in rows}
    pool = [entry for entry in pool if (entry[0], entry[1]) not in taken]
    for _ in range(arguments.count):
        path, number, text, usable = generator.choice(pool)
        pool.remove((path, number, text, usable))
        rows.append({
            "id": f"F{len(rows) + 1:02d}",
            "file": path,
            "line": number,
            "operator": generator.choice(usable),
            "check": arguments.check,
            "original": text.strip().replace("\t", " "),
        })
        print(f"faults: drew {rows[-1]['id']} {path}:{number} {rows[-1]['operator']}")
    write_table(rows)


def run(arguments):
    rows = read_table()
    if not rows:
        sys.exit("faults: empty table")
    # the copy is the working tree as make test saw it, untracked sources included
    files = subprocess.run(["git", "ls-files", "--cached", "--others", "--exclude-standard"],
                           capture_output=True, text=True, check=True).stdout.split()
    files = [name for name in files if os.path.isfile(name)]
    missed = 0
    jobs = []
    for row in rows:
        if arguments.only and row["id"] not in arguments.only:
            continue
        copy = os.path.join(arguments.build, row["id"])
        shutil.rmtree(copy, ignore_errors=True)
        for name in files:
            target = os.path.join(copy, name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(name, target)
        path = os.path.join(copy, row["file"])
        with open(path) as source:
            lines = source.read().split("\n")
        index = int(row["line"]) - 1
        if index >= len(lines) or lines[index].strip().replace("\t", " ") != row["original"]:
            # the line may have moved, but only a unique match is taken
            matches = [number for number, text in enumerate(lines)
                       if text.strip().replace("\t", " ") == row["original"]]
            if len(matches) != 1:
                print(f"faults: {row['id']} line is gone from {row['file']}:{row['line']}")
                missed += 1
                continue
            index = matches[0]
        faulty = OPERATORS[row["operator"]](lines[index])
        if faulty is None or faulty == lines[index]:
            print(f"faults: {row['id']} operator {row['operator']} does not apply")
            missed += 1
            continue
        lines[index] = faulty
        with open(path, "w") as source:
            source.write("\n".join(lines))
        jobs.append((row, copy))

    # the copies are checked side by side
    def check(job):
        row, copy = job
        log = os.path.join(arguments.build, row["id"] + ".log")
        with open(log, "w") as output:
            try:
                result = subprocess.run(row["check"], shell=True, cwd=copy, stdout=output,
                                        stderr=subprocess.STDOUT, timeout=arguments.timeout,
                                        env=dict(os.environ, SIM_FAIL_FAST="1"))
                code = result.returncode
            except subprocess.TimeoutExpired:
                code = None
        with open(log) as output:
            return row, code, output.read()

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.parallel)) as pool:
        outcomes = list(pool.map(check, jobs))
    for row, code, text in outcomes:
        # a faulty copy that does not build proves nothing, so the row must be redrawn
        if "obj/Vtb_top] Error" in text or "Cannot find file containing module" in text:
            print(f"faults: {row['id']} {row['file']}:{row['line']} {row['operator']} does not build")
            missed += 1
            continue
        # a check that times out has not caught anything
        caught = code is not None and code != 0
        print(f"faults: {row['id']} {row['file']}:{row['line']} {row['operator']} "
              f"{'caught' if caught else 'MISSED'} by '{row['check']}'"
              + ("" if code is not None else " (time-out)"), flush=True)
        missed += 0 if caught else 1
    print(f"faults: {len(rows) - missed} caught, {missed} missed or not built")
    sys.exit(1 if missed else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--kind", choices=["rtl", "constraint", "flow"], required=True)
    draw_parser.add_argument("--check", required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--seed", type=int, default=2026)
    # restricts the draw to lines that match, to aim a fault at one feature
    draw_parser.add_argument("--match")
    draw_parser.add_argument("files", nargs="+")
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--build", default="build/faults")
    run_parser.add_argument("--timeout", type=int, default=1800)
    run_parser.add_argument("--only", nargs="*")
    run_parser.add_argument("--parallel", type=int, default=1)
    arguments = parser.parse_args()
    draw(arguments) if arguments.command == "draw" else run(arguments)


if __name__ == "__main__":
    main()
