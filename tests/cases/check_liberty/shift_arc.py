#!/usr/bin/env python3
"""Writes a bad input of scripts/check_liberty: a glendive Liberty view with one pin's arc shifted."""

# From the project root, on the views of a finished level (BUILD is build/KIT):
#   tests/cases/check_liberty/shift_arc.py BUILD/views/glendive_slow.lib build/liberty/ihp_slow_bad.lib \
#     'hwdata[6]' setup_rising 0.1
#   scripts/check_liberty ihp slow --lib build/liberty/ihp_slow_bad.lib --port 'hwdata[6]'
# and for ASAP7, whose Liberty counts in ps, the clock-to-output arc of sym_valid by 20 ps:
#   tests/cases/check_liberty/shift_arc.py BUILD/views/glendive_slow.lib build/liberty/asap7_slow_bad.lib \
#     sym_valid rising_edge 20
#   scripts/check_liberty asap7 slow --lib build/liberty/asap7_slow_bad.lib --port sym_valid
# The pin's setup row must move by the shift, past the tolerance, and the check must end in FAIL with exit
# code 1. On the views written with flow/views_model.tcl both rows agree within 1 ps, and the shifted files
# gave hwdata[6] -100.0 ps and sym_valid -20.9 ps.

import argparse
import re
import sys
from pathlib import Path

# Tables that move with the arc; transitions stay
TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")


def shift_values(line, shift):
    def shifted(match):
        numbers = [float(value) + shift for value in match.group(1).split(",")]
        return 'values("' + ",".join(f"{value:.5f}" for value in numbers) + '")'
    return re.sub(r'values\("([^"]*)"\)', shifted, line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("pin", help="bit name as the Liberty writes it, e.g. hwdata[6]")
    parser.add_argument("timing_type", help="e.g. setup_rising, hold_rising, rising_edge")
    parser.add_argument("shift", type=float, help="in the Liberty's time unit")
    args = parser.parse_args()

    # Groups open on a line ending in '{' and close on a line of '}'. The writer puts timing_type ahead of
    # the tables of its timing group.
    stack = []
    groups = 0
    shifted = 0
    output = []
    for line in args.source.read_text().splitlines(keepends=True):
        text = line.strip()
        if text.endswith("{"):
            name = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)', text)
            stack.append({"group": name.group(1) if name else text, "name": name.group(2) if name else ""})
        elif text == "}":
            stack.pop()
        elif text.startswith("timing_type") and stack and stack[-1]["group"] == "timing":
            stack[-1]["type"] = text.split(":")[1].strip(" ;")
            if stack[-1]["type"] == args.timing_type and any(
                    frame["group"] == "pin" and frame["name"] == args.pin for frame in stack):
                groups += 1
        elif text.startswith("values(") and len(stack) >= 3:
            table, timing = stack[-1], stack[-2]
            pin = next((frame for frame in stack if frame["group"] == "pin"), None)
            if (pin and pin["name"] == args.pin and timing.get("type") == args.timing_type
                    and table["group"] in TABLES):
                line = shift_values(line, args.shift)
                shifted += 1
        output.append(line)

    if stack or groups == 0 or shifted == 0:
        print(f"no {args.timing_type} table on pin {args.pin} in {args.source}")
        return 1
    text = "".join(output)
    text = re.sub(r'comment\s*:\s*"[^"]*";', f'comment : "bad input, {args.pin} {args.timing_type} '
                  f'shifted by {args.shift:g}";', text, count=1)
    args.target.parent.mkdir(parents=True, exist_ok=True)
    args.target.write_text(text)
    print(f"{args.target}: {shifted} tables in {groups} {args.timing_type} groups of {args.pin} "
          f"shifted by {args.shift:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
