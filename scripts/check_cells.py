#!/usr/bin/env python3
"""Cell checks of a level: SLVT share, utilization and partition channels."""

import argparse
import os
import re
import sys

SLVT_SUFFIX = "_ASAP7_75t_SL"
failures = []


class CannotRun(Exception):
    pass


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message, flush=True)
    if not condition:
        failures.append(message)


def info(message):
    print("      " + message, flush=True)


def read_file(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


def read_masters(paths):
    masters = {}
    sites = {}
    for path in paths:
        text = read_file(path)
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", match.group(2), re.M)
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS ([^;]+);", body, re.M)
            if not size or not kind:
                raise CannotRun(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            masters[match.group(1)] = (kind.group(1).split(), float(size.group(1)), float(size.group(2)))
    if not masters:
        raise CannotRun("no LEF macros read")
    return masters, sites


def read_def(path):
    text = read_file(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        raise CannotRun(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CannotRun(f"{path}: unparsed component '{statement.strip()}'")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = None
        if place:
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        components.append((words[1], words[2], location))
    if len(components) != int(section.group(1)):
        raise CannotRun(f"{path}: {len(components)} components read of {section.group(1)}")
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, across, up, step_x, step_y = (int(value) for value in match.groups()[1:])
        rows.append((match.group(1), x / scale, y / scale, across, up, step_x / scale, step_y / scale))
    die_box = tuple(int(value) / scale for value in die.groups())
    return die_box, components, rows


def read_netlist(path, top):
    text = re.sub(r"//[^\n]*", "", read_file(path))
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, re.S):
        statements = match.group(2).split(";")[1:]
        instances = []
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split()[0]
            if first in ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
                continue
            instance = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", statement)
            if not instance:
                raise CannotRun(f"{path}: unparsed statement '{statement[:80]}'")
            instances.append(instance.group(1))
        modules[match.group(1)] = instances
    if top not in modules:
        raise CannotRun(f"{path}: no module {top}")

    counts = {}

    def expand(name, copies):
        for master in modules[name]:
            if master in modules:
                expand(master, copies)
            else:
                counts[master] = counts.get(master, 0) + copies

    expand(top, 1)
    return counts


def area_of(masters, name):
    if name not in masters:
        raise CannotRun(f"master {name} is in no LEF read")
    return masters[name][1] * masters[name][2]


def kind_of(masters, name):
    if name not in masters:
        raise CannotRun(f"master {name} is in no LEF read")
    classes = masters[name][0]
    if classes[0] == "BLOCK":
        return "macro"
    if classes[0] == "CORE" and len(classes) > 1 and classes[1] == "SPACER":
        return "filler"
    if classes[0] == "CORE" and len(classes) > 1 and classes[1] == "WELLTAP":
        return "tap"
    if classes[0] == "CORE":
        return "cell"
    raise CannotRun(f"master {name} has class {' '.join(classes)}")


def check_slvt(level, masters, components, limit):
    cells = [master for _, master, _ in components if kind_of(masters, master) == "cell"]
    if not cells:
        raise CannotRun(f"{level}: no standard cells")
    slvt = [master for master in cells if master.endswith(SLVT_SUFFIX)]
    total_area = sum(area_of(masters, master) for master in cells)
    slvt_area = sum(area_of(masters, master) for master in slvt)
    share = 100.0 * len(slvt) / len(cells)
    check(share <= limit, f"SLVT share by count {share:.1f}% ({len(slvt)} of {len(cells)} cells, at most {limit:g}%)")
    info(f"SLVT share by area {100.0 * slvt_area / total_area:.1f}% ({slvt_area:.0f} of {total_area:.0f} um2)")


def core_box(sites, rows, path):
    if not rows:
        raise CannotRun(f"{path}: no ROW statements")
    boxes = []
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sites:
            raise CannotRun(f"site {site} is in no LEF read")
        width, height = sites[site]
        boxes.append((x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def check_utilization(level, masters, sites, components, rows, args):
    box = core_box(sites, rows, args.def_file)
    core = (box[2] - box[0]) * (box[3] - box[1])
    info(f"core {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um from the rows, {core:.0f} um2")

    # Floorplan figure, with each flop at the area of its scan twin
    counts = read_netlist(args.netlist, level)
    planned = 0.0
    for master, count in counts.items():
        twin = re.sub(r"^DFFHQNx([123])_", r"SDFHx\1_", master)
        planned += count * area_of(masters, twin if twin in masters else master)
    planned_share = 100.0 * planned / core
    target = args.utilization
    check(abs(planned_share - target) <= args.utilization_tolerance,
          f"floorplan utilization {planned_share:.1f}% from {os.path.basename(args.netlist)} "
          f"({planned:.0f} um2 with macros, {target:g}% within {args.utilization_tolerance:g} points)")

    # Final figure without fillers and decaps
    final = sum(area_of(masters, master) for _, master, _ in components
                if kind_of(masters, master) in ("cell", "tap", "macro"))
    info(f"final utilization {100.0 * final / core:.1f}% without fillers and decaps ({final:.0f} um2 with macros)")


def check_channels(masters, die, components, args):
    blocks = [(name, master, location) for name, master, location in components if master == args.block]
    check(len(blocks) == args.block_count, f"{len(blocks)} instances of {args.block} (expected {args.block_count})")
    if not blocks:
        return
    for name, _, location in blocks:
        if location is None:
            raise CannotRun(f"{name} is not placed")
    edges = []
    for name, master, location in sorted(blocks, key=lambda block: block[2][0]):
        x = location[0]
        width = masters[master][1] if location[2] in ("N", "S", "FN", "FS") else masters[master][2]
        edges.append((name, x, x + width))
        info(f"{name} from x {x:.3f} to {x + width:.3f} um, y {location[1]:.3f} um, {location[2]}")
    neighbours = [("west edge", die[0])] + [(name, east) for name, _, east in edges]
    for (west_name, west_x), (east_name, east_x, _) in zip(neighbours, edges):
        width = east_x - west_x
        check(0.0 <= width <= args.channel_max,
              f"channel {west_name} to {east_name} {width:.3f} um (at most {args.channel_max:g} um)")
    width = die[2] - edges[-1][2]
    check(0.0 <= width <= args.channel_max,
          f"channel {edges[-1][0]} to east edge {width:.3f} um (at most {args.channel_max:g} um)")


def write_bad_def(args):
    """Write a copy of the DEF with one fault for the -fails target."""
    text = read_file(args.def_file)
    if args.slvt_for_test:
        masters, _ = read_masters(args.lef)
        swapped = 0

        def swap(match):
            nonlocal swapped
            slvt = re.sub(r"_ASAP7_75t_(L|R)$", SLVT_SUFFIX, match.group(2))
            if slvt != match.group(2) and slvt in masters:
                swapped += 1
                return match.group(1) + slvt
            return match.group(0)

        section = re.search(r"^COMPONENTS \d+ ;\n.*?^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise CannotRun(f"{args.def_file}: no COMPONENTS")
        swapped_section = re.sub(r"^(\s*- \S+ )(\S+)", swap, section.group(0), flags=re.M)
        text = text[:section.start()] + swapped_section + text[section.end():]
        print(f"{args.level}: {swapped} cells swapped to SLVT in {args.write_bad}", flush=True)
        if not swapped:
            raise CannotRun("no cell to swap")
    else:
        pattern = re.compile(r"^(\s*- " + re.escape(args.move_for_test) + r" \S+ .*?\( )(-?\d+)( )", re.M)
        text, moved = pattern.subn(lambda match: match.group(1) + str(int(match.group(2)) + 5000) + match.group(3), text)
        print(f"{args.level}: {args.move_for_test} moved 5 um east in {args.write_bad}", flush=True)
        if moved != 1:
            raise CannotRun(f"no placed component {args.move_for_test}")
    with open(args.write_bad, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--slvt-max", type=float, default=35.0, help="percent of standard cells")
    parser.add_argument("--netlist", help="synthesized netlist, for the floorplan's utilization")
    parser.add_argument("--utilization", type=float, default=54.0, help="percent")
    parser.add_argument("--utilization-tolerance", type=float, default=2.0, help="points")
    parser.add_argument("--block", help="master of the partitions, for the channels")
    parser.add_argument("--block-count", type=int, default=8)
    parser.add_argument("--channel-max", type=float, default=10.0, help="um")
    parser.add_argument("--write-bad", metavar="DEF", help="write a faulty copy of the DEF and stop")
    parser.add_argument("--slvt-for-test", action="store_true", help="the fault: every cell SLVT")
    parser.add_argument("--move-for-test", metavar="INSTANCE", help="the fault: the instance 5 um east")
    parser.add_argument("def_file", metavar="DEF")
    args = parser.parse_args()

    try:
        if args.write_bad:
            write_bad_def(args)
            return 0
        print(f"{args.level}: reading {args.def_file}", flush=True)
        masters, sites = read_masters(args.lef)
        die, components, rows = read_def(args.def_file)
        kinds = {}
        for _, master, _ in components:
            kind = kind_of(masters, master)
            kinds[kind] = kinds.get(kind, 0) + 1
        info(", ".join(f"{kinds.get(kind, 0)} {label}" for kind, label in
                       (("cell", "standard cells"), ("macro", "macros"), ("tap", "taps"),
                        ("filler", "fillers and decaps"))))
        check_slvt(args.level, masters, components, args.slvt_max)
        if args.netlist:
            check_utilization(args.level, masters, sites, components, rows, args)
        if args.block:
            check_channels(masters, die, components, args)
    except CannotRun as error:
        print(f"{args.level}: cell check cannot run: {error}", flush=True)
        return 2
    if failures:
        print(f"{args.level}: cell check FAIL, {len(failures)} missed", flush=True)
        return 1
    print(f"{args.level}: cell check PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
