#!/usr/bin/env python3
"""Replays case folders from their files alone and compares every expected line with the model."""

import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from glendive_model import Glendive, signed  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
FILES = ("regs", "stim", "sym", "rpt", "frm", "final")
DIGITS = {"stim": 20, "rpt": 24}
SETTLE = 8
TAIL = 64


class CaseError(Exception):
    pass


def read_hex(path, digits):
    if not os.path.isfile(path):
        raise CaseError("missing %s" % path)
    values = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if number == 1 and text.startswith("//"):
                continue
            if not re.fullmatch(r"[0-9a-f]{%d}" % digits, text):
                raise CaseError("%s line %d is not %d hex digits: %r" % (path, number, digits, text))
            values.append(int(text, 16))
    if not values or values[0] != len(values) - 1:
        raise CaseError("%s: count line does not match the %d entries" % (path, len(values) - 1))
    return values[1:]


def replay(folder):
    match = re.search(r"taps(\d+)", os.path.basename(os.path.dirname(os.path.abspath(folder))))
    if not match:
        raise CaseError("%s is not inside a taps<N> folder" % folder)
    data = {name: read_hex(os.path.join(folder, name + ".hex"), DIGITS.get(name, 16)) for name in FILES}

    model = Glendive(int(match.group(1)))
    for value in data["regs"]:
        model.step(write=(value >> 32, value & 0xFFFFFFFF))
    for _ in range(SETTLE):
        model.step()
    start = model.edge + 1

    for value in data["stim"]:
        rx0 = (signed(value >> 1, 10), signed(value >> 11, 10))
        rx1 = (signed(value >> 21, 10), signed(value >> 31, 10))
        rpt = ((value >> 42) & 1, (value >> 43) & 1, (value >> 44) & 15, (value >> 48) & 0xFFFFFFFF)
        model.step(value & 1, rx0, rx1, (value >> 41) & 1, rpt)
    if len(data["stim"]) < TAIL or any(data["stim"][-TAIL:]):
        raise CaseError("stim.hex does not end with %d idle lines" % TAIL)
    if not model.quiet():
        raise CaseError("the model is still busy at the end of stim.hex")

    expected = {
        "sym": [(edge - start) << 36 | (dec_q & 63) << 30 | (dec_i & 63) << 24 |
                (y_q & 0xFFF) << 12 | (y_i & 0xFFF)
                for edge, y_i, y_q, dec_i, dec_q in model.sym_events if edge >= start],
        "rpt": [(edge - start) << 64 | first << 36 | pos << 32 | data
                for edge, first, pos, data in model.rpt_events if edge >= start],
        "frm": [(edge - start) << 32 | 1 for edge in model.frm_events if edge >= start],
    }
    for name, values in expected.items():
        for index, (want, have) in enumerate(zip(values, data[name])):
            if want != have:
                digits = DIGITS.get(name, 16)
                raise CaseError("%s.hex entry %d: file %0*x, model %0*x" % (
                    name, index, digits, have, digits, want))
        if len(values) != len(data[name]):
            raise CaseError("%s.hex has %d entries, the model %d" % (name, len(data[name]), len(values)))
    for index, value in enumerate(data["final"]):
        address, want = value >> 32, value & 0xFFFFFFFF
        have = model.read(address)
        if have != want:
            raise CaseError("final.hex entry %d, address 0x%03x: file %08x, model %08x" % (
                index, address, want, have))
    return len(data["stim"])


def main():
    folders = sys.argv[1:] or sorted(glob.glob(os.path.join(ROOT, "taps*", "*")))
    if not folders:
        print("FAIL no case folders found")
        return 1
    failed = 0
    for folder in folders:
        try:
            cycles = replay(folder)
            print("PASS %s (%d cycles)" % (folder, cycles))
        except (CaseError, KeyError, ValueError) as error:
            print("FAIL %s: %s" % (folder, error))
            failed += 1
    print("%d of %d case folders failed" % (failed, len(folders)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
