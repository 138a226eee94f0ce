#!/usr/bin/env python3
"""Power of the top on the workload, by group, from one whole sign-off run of each level.

Reads the top's report.json and power/instances.tsv and the tile's report.json, or with --placed
the log of scripts/power_placed.tcl on a placed layout in place of the top's run, and prints an
RST table: the four tiles (each at its own run's power, as the top's power check counts them),
the ten SRAMs, the top's registers, the rest of the top's logic and the top's clock tree and clock
gates. With --spares the top's spare cells (instances named spare_*, their ties among them) are a
group of their own, taken out of the registers (the spare flops) and the rest of the logic (the
spare gates and ties). Each --run adds a column of one more top, so that releases stand side by
side. The groups must add up to each top's total power; anything missing, unreadable or
inconsistent stops the script with an error.

    scripts/power_table.py TOP_SIGNOFF_DIR TILE_SIGNOFF_DIR [--tiles N] [--label TEXT] [--spares]
    scripts/power_table.py --placed POWER_PLACED_LOG TILE_SIGNOFF_DIR [--tiles N] [--label TEXT] [--spares]
    scripts/power_table.py --spares --run LABEL TOP_SIGNOFF_DIR TILE_SIGNOFF_DIR [--run ...]
"""
import argparse
import csv
import json
import re
import sys
from pathlib import Path

SRAM_PREFIX = "RM_IHPSG13_"
SPARE_PREFIX = "spare_"
# The kit's flip-flops and latches, which the power check counts as registers
REGISTER_CELL = re.compile(r"sg13g2_(s?df|s?dl[hl])")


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


def top_groups(top, tile_dir, tiles, placed, spares):
    """The groups of one top as (key, name, mW), its total and the power of one tile."""
    tile_json = Path(tile_dir) / "report.json"
    tile = load(tile_json)
    if tile.get("checks", {}).get("power", {}).get("status") != "pass":
        fail(f"{tile_json}: the power check did not pass")
    tile_mw = figure(tile, "power_mw", tile_json)

    if placed:
        # The placed estimate gives the tiles no power, so they are added here as sign-off does.
        groups = placed_groups(top)
        table = Path(top).with_suffix(".tsv")
        total = groups["Total"] + tile_mw * tiles
        clock = groups["Clock"]
        sequential = groups["Sequential"]
        combinational = groups["Combinational"]
        macro = groups["Macro"] + tile_mw * tiles
        pad = groups["Pad"]
    else:
        top_json = Path(top) / "report.json"
        table = Path(top) / "power" / "instances.tsv"
        report = load(top_json)
        if report.get("checks", {}).get("power", {}).get("status") != "pass":
            fail(f"{top_json}: the power check did not pass")
        total = figure(report, "power_mw", top_json)
        clock = figure(report, "clock_power_mw", top_json)
        sequential = figure(report, "sequential_power_mw", top_json)
        combinational = figure(report, "combinational_power_mw", top_json)
        macro = figure(report, "macro_power_mw", top_json)
        pad = figure(report, "pad_power_mw", top_json)

    srams = 0.0
    sram_count = 0
    tile_count = 0
    spare_registers = 0.0
    spare_logic = 0.0
    spare_count = 0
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
                elif row["instance"].startswith(SPARE_PREFIX):
                    spare_count += 1
                    if REGISTER_CELL.match(cell):
                        spare_registers += float(row["total_w"]) * 1e3
                    else:
                        spare_logic += float(row["total_w"]) * 1e3
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {table}: {error}")
    if sram_count != 10 or tile_count != tiles:
        fail(f"{table} holds {sram_count} SRAMs and {tile_count} tiles, not 10 and {tiles}")
    if spares and not spare_count:
        fail(f"{table} holds no spare cell ({SPARE_PREFIX}*)")

    tile_power = tile_mw * tiles
    if abs(macro - tile_power - srams) > 0.01:
        fail(f"macro power {macro:.3f} mW is not the tiles' {tile_power:.3f} plus the SRAMs' {srams:.3f}")
    if spares:
        sequential -= spare_registers
        combinational -= spare_logic
        if sequential < 0 or combinational < 0:
            fail(f"{table}: the spare cells take more than the registers or the rest of the logic")
    groups = [
        ("tiles", f"{tiles} tiles", tile_power),
        ("srams", "10 SRAMs", srams),
        ("registers", "Top: registers", sequential),
        ("logic", "Top: rest of the logic", combinational),
        ("clock", "Top: clock tree and clock gates", clock),
    ]
    if spares:
        groups.append(("spares", "Top: spare cells", spare_registers + spare_logic))
    if pad:
        groups.append(("pads", "Pads", pad))
    if abs(sum(value for _, _, value in groups) - total) > 0.01:
        fail(f"the groups add up to {sum(v for _, _, v in groups):.3f} mW, not the total {total:.3f}")
    return groups, total, tile_mw


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", action="store_true")
    parser.add_argument("top", nargs="?")
    parser.add_argument("tile", nargs="?")
    parser.add_argument("--run", nargs=3, action="append", metavar=("LABEL", "TOP", "TILE"), default=[])
    parser.add_argument("--tiles", type=int, default=4)
    parser.add_argument("--label", default="mW")
    parser.add_argument("--spares", action="store_true")
    args = parser.parse_args()
    if args.run and (args.top or args.placed):
        fail("give either TOP and TILE or --run, not both")
    if not args.run and not (args.top and args.tile):
        fail("give TOP and TILE, or --run LABEL TOP TILE")

    if not args.run:
        groups, total, tile_mw = top_groups(args.top, args.tile, args.tiles, args.placed, args.spares)
        # One top: its tiles' row also gives the power of each tile.
        groups = [(key, f"{name}, {tile_mw:.2f} mW each" if key == "tiles" else name, value)
                  for key, name, value in groups]
        labels = [args.label]
        columns = [(groups, total)]
        note = None
    else:
        labels = []
        columns = []
        each = []
        for label, top, tile in args.run:
            groups, total, tile_mw = top_groups(top, tile, args.tiles, False, args.spares)
            labels.append(label)
            columns.append((groups, total))
            each.append(f"{tile_mw:.2f} mW in {label}")
        note = "Each tile counts at the power of its own run: " + ", ".join(each) + "."

    # Rows in the order of the first column, with any row that another column adds after them
    names = {}
    for groups, _ in columns:
        for key, name, _ in groups:
            names.setdefault(key, name)
    values = [{key: value for key, _, value in groups} for groups, _ in columns]

    first = "Group (mW)" if len(columns) > 1 else "Group"
    width = max(len(text) for text in list(names.values()) + ["Total", first])
    widths = [max(len(label), 10) for label in labels]
    rule = "  ".join(["=" * width] + ["=" * size for size in widths])
    print(rule)
    print("  ".join([f"{first:<{width}}"] + [f"{label:>{size}}" for label, size in zip(labels, widths)]))
    print(rule)
    for key, name in names.items():
        cells = [f"{column[key]:>{size}.2f}" if key in column else f"{'':>{size}}"
                 for column, size in zip(values, widths)]
        print("  ".join([f"{name:<{width}}"] + cells))
    print("  ".join([f"{'Total':<{width}}"] + [f"{total:>{size}.2f}" for (_, total), size in zip(columns, widths)]))
    print(rule)
    if note:
        print()
        print(note)


if __name__ == "__main__":
    main()
