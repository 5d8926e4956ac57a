#!/usr/bin/env python3
"""Worst setup paths at SS and hold paths at FF of each mode, from sign-off's timing reports."""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("signoff_out", help="folder of a signoff run, such as build/signoff/full")
parser.add_argument("--count", type=int, default=5)
args = parser.parse_args()

timing = pathlib.Path(args.signoff_out) / "timing"
failed = False


def paths(report):
    text = report.read_text()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        raise ValueError(f"{report}: no path")
    for block in blocks:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (.+)", block).group(1).strip()
        slack = float(re.search(r"(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", block).group(1))

        # logic depth: cell outputs between the launching pin and the endpoint
        rows = re.findall(r"(?m)^\s+(\d*)\s+(?:\S+\s+){2,3}\S+\s+[v^]\s+(\S+)", block)
        pins = [pin for _, pin in rows]
        launch = next(index for index, (fanout, pin) in enumerate(rows)
                      if fanout and (pin == start or pin.startswith(start + "/")))
        capture = next(index for index in range(launch + 1, len(pins)) if pins[index].startswith(end + "/") or pins[index] == end)
        depth = sum(1 for fanout, _ in rows[launch + 1:capture] if fanout)
        yield start, end, group, slack, depth


for mode in ("func", "shift"):
    for corner, check in (("SS", "setup"), ("FF", "hold")):
        report = timing / mode / corner / f"{check}.rpt"
        try:
            found = sorted(paths(report), key=lambda path: path[3])[: args.count]
        except (OSError, ValueError, AttributeError, StopIteration) as error:
            print(f"worst paths: {mode} {check} at {corner}: report not read ({error})")
            failed = True
            continue
        print(f"{mode}, {check} at {corner}")
        print(f"  {'slack (ps)':>10}  {'depth':>5}  {'group':<14} start -> end")
        for start, end, group, slack, depth in found:
            print(f"  {1000 * slack:>10.1f}  {depth:>5}  {group:<14} {start} -> {end}")

sys.exit(1 if failed else 0)
