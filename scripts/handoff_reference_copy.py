#!/usr/bin/env python3
"""Copy of a hand-off folder with one tile SPEF changed, as a bad or a harmless input for the
comparison of a later release's tile files with it (make handoff-tile-bad).

    scripts/handoff_reference_copy.py SOURCE DEST date|value|stale

date   gives xe_tile/xe_tile_slow.spef another *DATE line and updates its SHA-256 in the manifest:
       an extraction of the same layout at another time, which the comparison must accept.
value  changes the first resistance value of that file and updates the manifest: other
       parasitics, which the comparison must refuse.
stale  makes the same change without updating the manifest: a reference folder that is not what
       its manifest lists, which the comparison must refuse.
"""
import hashlib
import re
import shutil
import sys
from pathlib import Path

SPEF = "xe_tile/xe_tile_slow.spef"


def fail(text):
    sys.exit(f"handoff_reference_copy: {text}")


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in ("date", "value", "stale"):
        fail("usage: SOURCE DEST date|value|stale")
    source, dest, mode = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    if not (source / "manifest.txt").is_file() or not (source / SPEF).is_file():
        fail(f"{source} holds no manifest.txt or no {SPEF}")
    if dest.exists():
        shutil.rmtree(dest)
    shutil.copytree(source, dest)

    spef = dest / SPEF
    lines = spef.read_text().split("\n")
    if mode == "date":
        found = [i for i, line in enumerate(lines) if line.startswith("*DATE")]
        if len(found) != 1:
            fail(f"{spef} has {len(found)} *DATE lines, not 1")
        lines[found[0]] = '*DATE "00:00:00 Thursday January 1, 2026"'
    else:
        # The first line of a *RES section: index, two nodes and a value
        in_res = False
        changed = False
        for i, line in enumerate(lines):
            if line.startswith("*RES"):
                in_res = True
            elif in_res:
                fields = line.split()
                if len(fields) == 4 and re.fullmatch(r"[0-9.eE+-]+", fields[3]):
                    fields[3] = repr(float(fields[3]) * 2 + 1)
                    lines[i] = " ".join(fields)
                    changed = True
                    break
                if line.startswith("*END"):
                    in_res = False
        if not changed:
            fail(f"no resistance value found in {spef}")
    spef.write_text("\n".join(lines))

    if mode != "stale":
        digest = hashlib.sha256(spef.read_bytes()).hexdigest()
        manifest = dest / "manifest.txt"
        text = manifest.read_text().split("\n")
        hits = 0
        for i, line in enumerate(text):
            fields = line.split()
            if fields and fields[0] == SPEF:
                fields[1] = str(spef.stat().st_size)
                fields[2] = digest
                text[i] = "%-30s %10s  %-64s  %s" % tuple(fields[:4])
                hits += 1
        if hits != 1:
            fail(f"{manifest} lists {SPEF} {hits} times, not once")
        manifest.write_text("\n".join(text))
    print(f"{dest}: {SPEF} changed ({mode})")


if __name__ == "__main__":
    main()
