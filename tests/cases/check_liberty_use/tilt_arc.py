#!/usr/bin/env python3
"""Writes a bad input of scripts/check_liberty --weak: a glendive Liberty view with one pin's checks tilted over slew."""

# From the project root, on views whose input checks are tables over slew (BUILD is build/KIT):
#   tests/cases/check_liberty_use/tilt_arc.py BUILD/views/glendive_slow.lib BUILD/check_liberty_use/bad/slow_tilt.lib \
#     'hwdata[6]' setup_rising 1.0
#   scripts/check_liberty ihp slow --weak --lib BUILD/check_liberty_use/bad/slow_tilt.lib --port 'hwdata[6]'
# Each value of the pin's constraint tables grows by the factor times its slew, so the point of an ideal edge
# stays and check_liberty at the SDC's point still passes, while the weak driver's slew must move the check
# past the tolerance.

import argparse
import re
import sys
from pathlib import Path

TABLES = ("rise_constraint", "fall_constraint")


def numbers(text):
    return [float(value) for value in text.split(",")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("pin", help="bit name as the Liberty writes it, e.g. hwdata[6]")
    parser.add_argument("timing_type", help="setup_rising or hold_rising")
    parser.add_argument("factor", type=float, help="added per unit of slew")
    args = parser.parse_args()

    stack = []
    tilted = 0
    index = None
    output = []
    for line in args.source.read_text().splitlines(keepends=True):
        text = line.strip()
        if text.endswith("{"):
            name = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)', text)
            stack.append({"group": name.group(1) if name else text, "name": name.group(2) if name else ""})
            index = None
        elif text == "}":
            stack.pop()
        elif text.startswith("timing_type") and stack and stack[-1]["group"] == "timing":
            stack[-1]["type"] = text.split(":")[1].strip(" ;")
        elif text.startswith("index_1("):
            index = numbers(re.search(r'"([^"]*)"', text).group(1))
        elif text.startswith("values(") and len(stack) >= 3:
            table, timing = stack[-1], stack[-2]
            pin = next((frame for frame in stack if frame["group"] == "pin"), None)
            if (pin and pin["name"] == args.pin and timing.get("type") == args.timing_type
                    and table["group"] in TABLES):
                values = numbers(re.search(r'"([^"]*)"', text).group(1))
                if index is None or len(index) != len(values):
                    print(f"the {table['group']} table of {args.pin} in {args.source} is not a table over slew")
                    return 1
                values = [value + args.factor * slew for value, slew in zip(values, index)]
                line = re.sub(r'values\("[^"]*"\)', 'values("' + ",".join(f"{value:.5f}" for value in values) + '")',
                              line)
                tilted += 1
        output.append(line)

    if stack or tilted == 0:
        print(f"no {args.timing_type} table on pin {args.pin} in {args.source}")
        return 1
    text = "".join(output)
    text = re.sub(r'comment\s*:\s*"[^"]*";', f'comment : "bad input, {args.pin} {args.timing_type} '
                  f'tilted by {args.factor:g} per unit of slew";', text, count=1)
    args.target.parent.mkdir(parents=True, exist_ok=True)
    args.target.write_text(text)
    print(f"{args.target}: {tilted} tables of {args.pin} {args.timing_type} tilted by {args.factor:g} per unit of slew")
    return 0


if __name__ == "__main__":
    sys.exit(main())
