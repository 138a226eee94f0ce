"""Nets of a layout that are new, or whose connections or wires differ from another layout's.

Both DEF files are read as text: a net's block in the NETS section, from its '- NAME' line to its
';', is compared whole, so a rerouted net, a net that gained or lost a pin and a new net are all
listed. Prints one net name a line and a count on the standard error."""
import sys


def nets(path):
    blocks = {}
    inside = False
    name = None
    lines = []
    for line in open(path):
        text = line.strip()
        if text.startswith("NETS "):
            inside = True
            continue
        if not inside:
            continue
        if text.startswith("END NETS"):
            break
        if name is None and text.startswith("- "):
            name = text.split()[1]
            lines = []
        if name is not None:
            lines.append(text)
            if text.endswith(";"):
                blocks[name] = "\n".join(lines)
                name = None
    if not blocks:
        sys.exit(f"FAIL  no NETS section in {path}")
    return blocks


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: changed_nets.py BEFORE.def AFTER.def")
    before, after = nets(sys.argv[1]), nets(sys.argv[2])
    changed = sorted(name for name, block in after.items() if before.get(name) != block)
    for name in changed:
        print(name)
    print(f"{len(changed)} of {len(after)} nets new or changed, {len(set(before) - set(after))} gone",
          file=sys.stderr)


if __name__ == "__main__":
    main()
