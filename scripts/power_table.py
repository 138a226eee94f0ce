#!/usr/bin/env python3
"""Power of the top on the workload, by group, from one whole sign-off run of each level.

Reads the top's report.json and power/instances.tsv and the tile's report.json, or with --placed
the log of scripts/power_placed.tcl on a placed layout in place of the top's run, and prints an
RST table: the four tiles (each at its own run's power, as the top's power check counts them),
the ten SRAMs, the top's clock tree and clock gates, the top's registers and the rest of the
top's logic. The groups must add up to the top's total power; anything missing, unreadable or
inconsistent stops the script with an error.

    scripts/power_table.py TOP_SIGNOFF_DIR TILE_SIGNOFF_DIR [--tiles N] [--label TEXT]
    scripts/power_table.py --placed POWER_PLACED_LOG TILE_SIGNOFF_DIR [--tiles N] [--label TEXT]
"""
import argparse
import csv
import json
import re
import sys
from pathlib import Path

SRAM_PREFIX = "RM_IHPSG13_"


def fail(text):
    sys.exit(f"power_table: {text}")


def figure(report, name, path):
    try:
        return float(report["figures"][name])
    except (KeyError, TypeError, ValueError):
        fail(f"{path} has no figure {name}")


def load(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def placed_groups(log):
    """Group totals in mW from report_power, and the SRAMs' share of the macros."""
    try:
        text = Path(log).read_text()
    except OSError as error:
        fail(f"cannot read {log}: {error}")
    groups = {}
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        found = re.findall(rf"^{name}\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
        if len(found) != 1:
            fail(f"{log}: no single {name} line in the power report")
        groups[name] = float(found[0]) * 1e3
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", action="store_true")
    parser.add_argument("top")
    parser.add_argument("tile")
    parser.add_argument("--tiles", type=int, default=4)
    parser.add_argument("--label", default="mW")
    args = parser.parse_args()

    tile_json = Path(args.tile) / "report.json"
    tile = load(tile_json)
    if tile.get("checks", {}).get("power", {}).get("status") != "pass":
        fail(f"{tile_json}: the power check did not pass")
    tile_mw = figure(tile, "power_mw", tile_json)

    if args.placed:
        # The placed estimate gives the tiles no power, so they are added here as sign-off does.
        groups = placed_groups(args.top)
        table = Path(args.top).with_suffix(".tsv")
        total = groups["Total"] + tile_mw * args.tiles
        clock = groups["Clock"]
        sequential = groups["Sequential"]
        combinational = groups["Combinational"]
        macro = groups["Macro"] + tile_mw * args.tiles
        pad = groups["Pad"]
    else:
        top_json = Path(args.top) / "report.json"
        table = Path(args.top) / "power" / "instances.tsv"
        top = load(top_json)
        if top.get("checks", {}).get("power", {}).get("status") != "pass":
            fail(f"{top_json}: the power check did not pass")
        total = figure(top, "power_mw", top_json)
        clock = figure(top, "clock_power_mw", top_json)
        sequential = figure(top, "sequential_power_mw", top_json)
        combinational = figure(top, "combinational_power_mw", top_json)
        macro = figure(top, "macro_power_mw", top_json)
        pad = figure(top, "pad_power_mw", top_json)

    srams = 0.0
    sram_count = 0
    tile_count = 0
    try:
        with open(table, newline="") as handle:
            rows = csv.DictReader(handle, delimiter="\t")
            for row in rows:
                cell = row["cell"]
                if cell.startswith(SRAM_PREFIX):
                    srams += float(row["total_w"]) * 1e3
                    sram_count += 1
                elif cell == "xe_tile":
                    tile_count += 1
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {table}: {error}")
    if sram_count != 10 or tile_count != args.tiles:
        fail(f"{table} holds {sram_count} SRAMs and {tile_count} tiles, not 10 and {args.tiles}")

    tiles = tile_mw * args.tiles
    if abs(macro - tiles - srams) > 0.01:
        fail(f"macro power {macro:.3f} mW is not the tiles' {tiles:.3f} plus the SRAMs' {srams:.3f}")
    groups = [
        (f"{args.tiles} tiles, {tile_mw:.2f} mW each", tiles),
        ("10 SRAMs", srams),
        ("Top: clock tree and clock gates", clock),
        ("Top: registers", sequential),
        ("Top: rest of the logic", combinational),
    ]
    if pad:
        groups.append(("Pads", pad))
    if abs(sum(value for _, value in groups) - total) > 0.01:
        fail(f"the groups add up to {sum(v for _, v in groups):.3f} mW, not the total {total:.3f}")

    width = max(len(name) for name, _ in groups + [("Total", 0)])
    rule = "=" * width + "  " + "=" * 10
    print(rule)
    print(f"{'Group':<{width}}  {args.label:>10}")
    print(rule)
    for name, value in groups:
        print(f"{name:<{width}}  {value:>10.2f}")
    print(f"{'Total':<{width}}  {total:>10.2f}")
    print(rule)


if __name__ == "__main__":
    main()
