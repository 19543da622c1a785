#!/usr/bin/env python3
import re
import sys

# usage: check_modules_used.py TOP RTL_FILES... [-- TESTBENCH_FILES...]
top = sys.argv[1]
arguments = sys.argv[2:]
split = arguments.index("--") if "--" in arguments else len(arguments)
sources = arguments[:split]
testbenches = arguments[split + 1:]
if not sources:
    sys.exit("check_modules_used: no source files given")

texts = {}
for path in sources + testbenches:
    with open(path) as handle:
        text = handle.read()
    # comments out, so that a name in a comment counts as no use
    text = re.sub(r"//[^\n]*", "", text)
    texts[path] = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

declared = {}
for path in sources:
    for name in re.findall(r"^\s*module\s+(\w+)", texts[path], flags=re.M):
        declared[name] = path

# declarations out, so that only instances remain
bodies = [re.sub(r"\bmodule\s+\w+", "module", text) for text in texts.values()]

if top not in declared:
    sys.exit(f"check_modules_used: top module {top} is not declared")

unused = []
for name, path in sorted(declared.items()):
    if name == top:
        continue
    instance = re.compile(r"\b" + name + r"\s*(#\s*\(|\w+\s*(\[[^\]]*\]\s*)?\()")
    if not any(instance.search(text) for text in bodies):
        unused.append(f"{name} ({path})")

for entry in unused:
    print(f"module instantiated in no design or testbench file: {entry}")
print(f"check_modules_used: {len(declared)} modules, {len(unused)} instantiated nowhere")
sys.exit(1 if unused else 0)
