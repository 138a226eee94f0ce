"""Worst path of each path group (clock, recovery, bounded path) in each mode and corner of a level.

Reads the setup and hold reports that a whole sign-off run leaves in OUT/timing/MODE/CORNER and
writes one table row per mode, corner, check and group: start, end and slack of its worst path.
A missing report, a path without start, end, group or slack, or a report without any path fails."""
import argparse
import os
import re
import sys

MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
CHECKS = {"setup.rpt": "setup", "hold.rpt": "hold"}
GROUP_NAMES = {"asynchronous": "recovery", "path delay": "bounded"}


def fail(message):
    sys.exit("FAIL  " + message)


def paths(path):
    """(group, start, end, slack) of every path in a report."""
    if not os.path.isfile(path):
        fail(f"no report {path}")
    found = []
    start = end = group = None
    for line in open(path):
        if line.startswith("Startpoint:"):
            start, end, group = line.split()[1], None, None
        elif line.startswith("Endpoint:"):
            end = line.split()[1]
        elif line.startswith("Path Group:"):
            group = line.split(":", 1)[1].strip()
        else:
            slack = re.match(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
            if slack:
                if None in (start, end, group):
                    fail(f"{path}: a slack line without its start, end or group")
                found.append((group, start, end, float(slack.group(1))))
                start = end = group = None
    if not found:
        fail(f"{path}: no path")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="the whole sign-off run's folder, build/signoff/LEVEL")
    parser.add_argument("--title", default=None)
    arguments = parser.parse_args()
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for report, check in CHECKS.items():
                worst = {}
                for group, start, end, slack in paths(os.path.join(arguments.run, "timing", mode, corner, report)):
                    if group not in worst or slack < worst[group][2]:
                        worst[group] = (start, end, slack)
                for group in sorted(worst, key=lambda name: (name in GROUP_NAMES, name)):
                    start, end, slack = worst[group]
                    rows.append((mode, corner.split("_")[0], check, GROUP_NAMES.get(group, group), start, end, slack))
    title = arguments.title or os.path.basename(os.path.normpath(arguments.run))
    print(f".. csv-table:: {title}: worst path of each group by mode and corner")
    print('   :header: "Mode", "Corner", "Check", "Group", "Start", "End", "Slack (ns)"\n')
    for mode, corner, check, group, start, end, slack in rows:
        print(f'   {mode}, {corner}, {check}, {group}, "``{start}``", "``{end}``", {slack:+.3f}')


if __name__ == "__main__":
    main()
