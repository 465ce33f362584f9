#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner, from a signoff run's timing reports."""
import argparse
import pathlib
import re
import sys

PATH_START = re.compile(r"^Startpoint: (\S+)")
PATH_END = re.compile(r"^Endpoint: (\S+)")
GROUP = re.compile(r"^Path Group: (\S+)")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def paths(report):
    """Each path of a report as (slack_ns, group, start, end)."""
    found = []
    start = end = group = None
    for line in report.read_text().splitlines():
        if match := PATH_START.match(line):
            start, end, group = match.group(1), None, None
        elif match := PATH_END.match(line):
            end = match.group(1)
        elif match := GROUP.match(line):
            group = match.group(1)
        elif match := SLACK.match(line):
            if not (start and end and group):
                sys.exit(f"worst_paths: a slack without its path in {report}")
            found.append((float(match.group(1)), group, start, end))
            start = end = group = None
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing_dir", type=pathlib.Path, help="TIMING folder of a signoff run (MODE/CORNER/*.rpt)")
    args = parser.parse_args()

    corners = sorted(p for p in args.timing_dir.glob("*/*") if p.is_dir())
    if not corners:
        sys.exit(f"worst_paths: no MODE/CORNER folders in {args.timing_dir}")
    print(f"{'mode':6s} {'corner':6s} {'check':5s} {'group':6s} {'slack ns':>9s}  startpoint -> endpoint")
    for folder in corners:
        for check in ("setup", "hold"):
            report = folder / f"{check}.rpt"
            if not report.exists():
                sys.exit(f"worst_paths: {report} is missing")
            found = paths(report)
            if not found:
                sys.exit(f"worst_paths: no path in {report}")
            slack, group, start, end = min(found)
            print(f"{folder.parent.name:6s} {folder.name:6s} {check:5s} {group:6s} {slack:9.4f}  {start} -> {end}")


if __name__ == "__main__":
    main()
