import argparse
import os
import re
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
METAL_OWN = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

# Rule name: (kind, step, the property that holds the ratio at that step)
STEPS = {}
for step, (layer, name) in enumerate(zip(METALS, METAL_SUMS)):
    STEPS["Ant.b_" + layer] = ("metal", step, name)
for step, (layer, name) in enumerate(zip(VIAS, VIA_SUMS)):
    STEPS["Ant.d_" + layer] = ("via", step, name)

VALUE = re.compile(r"\[#(\w+)\] float: (-?[0-9.]+(?:e[-+]?[0-9]+)?)$")
SHAPE = re.compile(r"(polygon|box|path|edge|edge-pair|text): \((.*)\)$")
LIMIT = re.compile(r"= (-?[0-9]+(?:\.[0-9]+)?)\.?$")


def fail(message):
    sys.exit("FAIL  " + message)


def read_report(path):
    """Categories with their descriptions, and the items as (rule, cell, shape, values)."""
    if not os.path.isfile(path):
        fail(f"no report {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail(f"{path} cannot be read: {error}")
    if root.tag != "report-database":
        fail(f"{path} is not a report database")
    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is None:
            continue
        categories[name] = category.findtext("description") or ""
    if not categories:
        fail(f"{path} has no rules")
    items = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        if rule not in categories or not cell:
            fail(f"{path}: an item of unknown rule '{rule}' or without a cell")
        shape = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            number = VALUE.match(text)
            outline = SHAPE.match(text)
            if number:
                values[number.group(1)] = float(number.group(2))
            elif outline and shape is None:
                shape = outline.group(2)
            else:
                fail(f"{path}: cannot parse the value '{text[:80]}' of a {rule} item")
        if shape is None:
            fail(f"{path}: a {rule} item without a shape")
        items.append((rule, cell, shape, values))
    return categories, items


def centre(shape):
    """Centre of the bounding box of a shape's points, in um."""
    points = re.findall(r"(-?[0-9.]+),(-?[0-9.]+)", shape)
    if not points:
        fail(f"no point in the shape '{shape[:80]}'")
    xs = [float(x) for x, _ in points]
    ys = [float(y) for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def rule_limit(categories, rule, path):
    match = LIMIT.search(categories[rule])
    if not match:
        fail(f"{path}: no limit in the description of {rule}")
    return float(match.group(1))


def ratio_of(rule, values, path):
    kind, step, name = STEPS[rule]
    if name not in values:
        fail(f"{path}: a {rule} item without its ratio {name}")
    return values[name]


def worst_items(items, kind, path):
    """The item with the highest ratio of one kind, at the lowest step that reaches it."""
    best = None
    for rule, cell, shape, values in items:
        if rule not in STEPS or STEPS[rule][0] != kind:
            continue
        ratio = ratio_of(rule, values, path)
        key = (ratio, -STEPS[rule][1])
        if best is None or key > best[0]:
            best = (key, rule, cell, shape, values)
    return best


def cell_pins(gds, points):
    """The cell around each point and the pin of that cell that drives the gate there.

    Inside the placed cell, the gate's polysilicon is traced through its contacts to the Metal1
    shape that carries the cell's pin label. {key: (cell, pin)}, with pin None for a gate that no
    pin drives."""
    import klayout.db as db

    if not os.path.isfile(gds):
        fail(f"no GDS {gds}")
    layout = db.Layout()
    layout.read(gds)
    pins = {}
    netters = {}
    for key, cell_name, x, y in points:
        cell = layout.cell(cell_name)
        if cell is None:
            fail(f"no cell {cell_name} in {gds}")
        point = db.DPoint(x, y)
        for instance in cell.each_overlapping_inst(db.DBox(point, point)):
            child = instance.cell
            if child.name not in netters:
                netter = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, child, []))
                poly = netter.make_layer(layout.layer(5, 0), "poly")
                contact = netter.make_layer(layout.layer(6, 0), "contact")
                metal1 = netter.make_layer(layout.layer(8, 0), "metal1")
                label = netter.make_text_layer(layout.layer(8, 25), "label")
                netter.connect(poly)
                netter.connect(metal1)
                netter.connect(poly, contact)
                netter.connect(contact, metal1)
                netter.connect(metal1, label)
                netter.extract_netlist()
                netters[child.name] = (netter, poly)
            netter, poly = netters[child.name]
            net = netter.probe_net(poly, instance.dcplx_trans.inverted() * point)
            pins[key] = (child.name, net.name if net is not None and net.name else None)
            break
    return pins


def find_nets(points, gds, layouts, lefs, script):
    """Net of each point from the layout of its cell: {key: (instance, pin, net)}."""
    pins = cell_pins(gds, points)
    nets = {}
    by_cell = {}
    for key, cell, x, y in points:
        if key in pins and pins[key][1]:
            by_cell.setdefault(cell, []).append((key, x, y, pins[key][1]))
    for cell, cell_points in by_cell.items():
        if cell not in layouts:
            continue
        if not os.path.isfile(layouts[cell]):
            print(f"note: no layout {layouts[cell]}, so the gates in {cell} are given by place only")
            continue
        with tempfile.TemporaryDirectory() as folder:
            points_file = os.path.join(folder, "points.txt")
            out_file = os.path.join(folder, "nets.tsv")
            with open(points_file, "w") as stream:
                for key, x, y, pin in cell_points:
                    stream.write(f"{key} {x} {y} {pin}\n")
            environment = dict(os.environ, LEF=" ".join(lefs), DEF=layouts[cell], POINTS=points_file, OUT=out_file)
            run = subprocess.run(["openroad", "-no_init", "-exit", script], env=environment,
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            if run.returncode != 0 or not os.path.isfile(out_file):
                print(run.stdout[-2000:])
                fail(f"the net lookup in {layouts[cell]} ended with status {run.returncode}")
            for line in open(out_file):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    fail(f"the net lookup wrote '{line.strip()}'")
                if fields[3] != "-":
                    nets[fields[0]] = tuple(fields[1:])
    return nets


def listed_gates(nets_file, layout, lefs, script):
    """Gate pins of the listed nets in a layout: [(net, instance, pin, master, box)]."""
    if not os.path.isfile(nets_file):
        fail(f"no net list {nets_file}")
    with tempfile.TemporaryDirectory() as folder:
        out_file = os.path.join(folder, "gates.tsv")
        environment = dict(os.environ, LEF=" ".join(lefs), DEF=layout, NETS=nets_file, OUT=out_file)
        run = subprocess.run(["openroad", "-no_init", "-exit", script], env=environment,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if run.returncode != 0 or not os.path.isfile(out_file):
            print(run.stdout[-2000:])
            fail(f"the gate lookup in {layout} ended with status {run.returncode}")
        gates = []
        for line in open(out_file):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                fail(f"the gate lookup wrote '{line.strip()}'")
            gates.append((*fields[:4], tuple(float(value) for value in fields[4:])))
    return gates


def ratios_on_nets(items, gates, top, gds, path):
    """Ratio items of the top cell at a gate of the listed nets: [(ratio, rule, net, instance, pin)]."""
    candidates = []
    for index, (rule, cell, shape, values) in enumerate(items):
        if rule not in STEPS or cell != top:
            continue
        x, y = centre(shape)
        for net, instance, pin, master, (x0, y0, x1, y1) in gates:
            if x0 <= x <= x1 and y0 <= y <= y1:
                candidates.append((index, net, instance, pin, master, x, y))
    pins = cell_pins(gds, [(number, top, x, y) for number, (_, _, _, _, _, x, y) in enumerate(candidates)])
    found = []
    for number, (index, net, instance, pin, master, x, y) in enumerate(candidates):
        if pins.get(number) == (master, pin):
            rule, _, _, values = items[index]
            found.append((ratio_of(rule, values, path), rule, net, instance, pin))
    return found


def describe(key, cell, shape, nets):
    x, y = centre(shape)
    where = f"gate at ({x:.2f}, {y:.2f}) in {cell}"
    if key in nets:
        instance, pin, net = nets[key]
        return f"net {net} ({instance}/{pin}), {where}"
    return where


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("strict")
    parser.add_argument("ratios")
    parser.add_argument("--gds", help="the GDS that both runs read, for the nets of the reported gates")
    parser.add_argument("--layout", action="append", default=[], help="CELL=DEF for the net lookup")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--script", default=os.path.join(os.path.dirname(__file__), "antenna_nets.tcl"))
    parser.add_argument("--markers", type=int, default=20, help="markers listed with their nets")
    parser.add_argument("--nets", help="a file of net names, one a line, whose worst ratios are reported")
    parser.add_argument("--top", help="the GDS's top cell, whose layout (--layout) holds the listed nets")
    parser.add_argument("--gate-script", default=os.path.join(os.path.dirname(__file__), "net_gates.tcl"))
    arguments = parser.parse_args()
    layouts = dict(entry.split("=", 1) for entry in arguments.layout)

    # MARKERS BY RULE
    categories, markers = read_report(arguments.strict)
    missing = [rule for rule in STEPS if rule not in categories]
    if missing:
        fail(f"{arguments.strict} lacks the rules {', '.join(missing)}")
    counts = {rule: 0 for rule in categories}
    for rule, _, _, _ in markers:
        counts[rule] += 1
    print(f"strict deck: {len(markers)} markers in {len(categories)} rules")
    for rule, count in counts.items():
        if count:
            print(f"  {rule:<18} {count:>6}   {categories[rule]}")

    # WORST RATIOS
    ratio_categories, ratio_items = read_report(arguments.ratios)
    missing = [rule for rule in STEPS if rule not in ratio_categories]
    if missing:
        fail(f"{arguments.ratios} lacks the rules {', '.join(missing)}")
    points = []
    worst = {}
    for kind, first in (("metal", "Ant.b_Metal1"), ("via", "Ant.d_Via1")):
        limit = rule_limit(categories, first, arguments.strict)
        floor = rule_limit(ratio_categories, first, arguments.ratios)
        if floor >= limit:
            fail(f"{arguments.ratios} reports {kind} ratios from {floor}, not below the limit {limit}")
        worst[kind] = (limit, floor, worst_items(ratio_items, kind, arguments.ratios))
        if worst[kind][2]:
            _, rule, cell, shape, _ = worst[kind][2]
            points.append((kind, cell, *centre(shape)))

    listed = sorted((item for item in markers if item[0] in STEPS),
                    key=lambda item: -ratio_of(item[0], item[3], arguments.strict))[:arguments.markers]
    listed += [item for item in markers if item[0] not in STEPS][:max(arguments.markers - len(listed), 0)]
    for index, (rule, cell, shape, values) in enumerate(listed):
        points.append((f"marker{index}", cell, *centre(shape)))
    nets = find_nets(points, arguments.gds, layouts, arguments.lef, arguments.script) if arguments.gds else {}

    for kind in ("metal", "via"):
        limit, floor, best = worst[kind]
        if best is None:
            print(f"worst cumulative {kind} ratio: below {floor:g} (no gate reported), limit {limit:g}")
            continue
        (ratio, _), rule, cell, shape, values = best
        layer = rule.split("_", 1)[1]
        print(f"worst cumulative {kind} ratio: {ratio:.1f} up to {layer}, limit {limit:g}, "
              f"{describe(kind, cell, shape, nets)}")
        if kind == "metal":
            own = ", ".join(f"{name} {values.get(key, 0.0):.1f}" for name, key in zip(METALS, METAL_OWN)
                            if values.get(key, 0.0) > 0)
            print(f"  by layer: {own}")

    # LISTED NETS
    # A gate of a listed net that the ratio run does not report lies below its floor.
    if arguments.nets:
        if not arguments.gds or arguments.top not in layouts:
            fail("--nets needs --gds, --top and a --layout of the top cell")
        gates = listed_gates(arguments.nets, layouts[arguments.top], arguments.lef, arguments.gate_script)
        names = {gate[0] for gate in gates}
        count = sum(1 for line in open(arguments.nets) if line.strip())
        found = ratios_on_nets(ratio_items, gates, arguments.top, arguments.gds, arguments.ratios)
        print(f"listed nets: {count}, {len(names)} with gate pins, {len(gates)} gate pins, "
              f"{len({(item[3], item[4]) for item in found})} of them reported by the ratio run")
        for kind in ("metal", "via"):
            limit, floor, _ = worst[kind]
            on_kind = [item for item in found if STEPS[item[1]][0] == kind]
            if not on_kind:
                print(f"worst cumulative {kind} ratio on the listed nets: below {floor:g}, limit {limit:g}")
                continue
            ratio, rule, net, instance, pin = max(on_kind, key=lambda item: (item[0], -STEPS[item[1]][1]))
            print(f"worst cumulative {kind} ratio on the listed nets: {ratio:.1f} up to {rule.split('_', 1)[1]}, "
                  f"limit {limit:g}, net {net} ({instance}/{pin})")

    if listed:
        print(f"markers, worst first ({len(listed)} of {len(markers)}):")
    for index, (rule, cell, shape, values) in enumerate(listed):
        ratio = f"{ratio_of(rule, values, arguments.strict):.1f}" if rule in STEPS else "-"
        print(f"  {rule:<18} {ratio:>8}  {describe(f'marker{index}', cell, shape, nets)}")


if __name__ == "__main__":
    main()
