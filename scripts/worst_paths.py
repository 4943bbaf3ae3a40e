#!/usr/bin/env python3
"""Worst paths of one sign-off run, by mode, corner and path group.

Reads the timing reports that the sign-off command's slack check leaves in
its output folder (timing/MODE/CORNER/setup.rpt and hold.rpt) and prints, for
each mode and corner, the worst setup, hold and reset recovery and removal
path (the 'asynchronous' group) with its start, end and slack. It stops on a
folder without those reports, and on a report whose paths it cannot read.

usage: worst_paths.py SIGNOFF_RUN_FOLDER
"""
import os
import re
import sys


def fail(message):
    sys.exit(f"worst_paths: {message}")


def paths(report):
    text = open(report).read()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            fail(f"unread path in {report}: {block[:120]!r}")
        found.append((float(slack.group(1)), group.group(1), start.group(1), end.group(1)))
    return found


def main():
    if len(sys.argv) != 2:
        fail(__doc__.strip().splitlines()[-1])
    timing = os.path.join(sys.argv[1], "timing")
    if not os.path.isdir(timing):
        fail(f"no timing folder in {sys.argv[1]}")
    print(f"Worst paths by mode and corner, written by scripts/worst_paths.py from {sys.argv[1]}")
    rows = 0
    for mode in sorted(os.listdir(timing)):
        for corner in sorted(os.listdir(os.path.join(timing, mode))):
            for kind in ("setup", "hold"):
                report = os.path.join(timing, mode, corner, f"{kind}.rpt")
                if not os.path.isfile(report):
                    fail(f"missing {report}")
                found = paths(report)
                if not found:
                    fail(f"no path in {report}")
                timed = [p for p in found if p[1] != "asynchronous"]
                reset = [p for p in found if p[1] == "asynchronous"]
                name = "recovery" if kind == "setup" else "removal"
                for label, chosen in ((kind, timed), (name, reset)):
                    if chosen:
                        slack, group, start, end = min(chosen)
                        print(f"{mode:6s} {corner:16s} {label:8s} {slack:+.3f} ns  {start} -> {end} ({group})")
                        rows += 1
    if rows == 0:
        fail("no path read")


if __name__ == "__main__":
    main()
