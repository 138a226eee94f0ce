"""Every clock period of a level's design file equals the one that its functional constraints create.

Arguments are pairs of a design file and its functional SDC. The SDC is read for create_clock lines
with a literal period; a clock of the design file that the SDC does not create, or creates with
another period, fails."""
import json
import re
import sys

CLOCK = re.compile(r"^\s*create_clock\s+-name\s+(\S+)\s+-period\s+([0-9.]+)\s")


def main():
    pairs = sys.argv[1:]
    if not pairs or len(pairs) % 2:
        sys.exit("usage: check_periods.py DESIGN.json FUNC.sdc [...]")
    failed = 0
    for design, sdc in zip(pairs[::2], pairs[1::2]):
        created = {}
        for line in open(sdc):
            match = CLOCK.match(line)
            if match:
                created[match.group(1)] = float(match.group(2))
        for clock in json.load(open(design))["clocks"]:
            name, period = clock["port"], float(clock["period_ns"])
            if created.get(name) == period:
                print(f"PASS  {design}: {name} {period:g} ns, as {sdc} creates it")
            else:
                print(f"FAIL  {design}: {name} {period:g} ns, {sdc} creates {created.get(name, 'no such clock')}")
                failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
