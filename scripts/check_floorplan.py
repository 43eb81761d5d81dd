#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]

# Pin rows of each level: port patterns, edge, and the share of the edge
# from west to east that they may take
PIN_ROWS = {
    "fallback_port": [
        (["cell_wr_valid", "cell_wr_ready", "cell_wr_data*"], "north", 0.0, 0.46),
        (["core_clk", "core_rst_n", "switch_ready", "time_gray*", "deq_*", "reg_*"], "north", 0.44, 0.56),
        (["cell_rd_valid", "cell_rd_empty", "cell_rd_data*"], "north", 0.54, 1.0),
        (["rx_*", "tx_slot_*"], "south", 0.0, 0.5),
        (["port_clk_a", "port_clk_b", "port_rst_n", "scan_clk", "test_mode", "scan_en", "scan_in*",
          "scan_out*"], "south", 0.4, 0.6),
        (["tx_valid", "tx_client*", "tx_header*", "tx_data*"], "south", 0.5, 1.0),
    ],
    # The top's south pins stand under the partition pins that they feed,
    # which check_top_pins checks.
    "fallback_switch": [
        (["core_clk", "core_rst_n", "cfg_rst_n", "test_mode", "scan_en", "scan_clk", "scan_in*",
          "scan_out*"], "north", 0.45, 0.55),
        (["s_axi_*", "cfg_phase"], "north", 0.65, 0.9),
    ],
}

# Macros of each level: how to tell them apart, and the core corner that
# each must stand in
MACROS = {
    "fallback_port": [
        ("assembly RAM", "fakeregfile_128x64", ("wclk", "!core_clk"), "southwest"),
        ("ingress FIFO", "fakeregfile_64x64", ("rclk", "core_clk"), "northwest"),
        ("egress buffer", "fakeregfile_128x64", ("wclk", "core_clk"), "northeast"),
    ],
}

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) for value in die.groups()]
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    design["core"] = [min(int(r[0]) for r in rows), min(int(r[1]) for r in rows),
                      max(int(r[0]) + int(r[2]) * int(r[3]) for r in rows), 0]

    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";"):
        match = re.search(r"- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", match.group(3))
        components[unescape(match.group(1))] = {
            "master": match.group(2),
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
            "halo": [int(value) for value in halo.groups()] if halo else None,
        }
    design["components"] = components

    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for entry in section.split(";\n"):
        match = re.search(r"- (\S+) \+ NET (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        if match:
            name = unescape(match.group(1))
            pins.setdefault(name, []).append({
                "net": unescape(match.group(2)),
                "layer": layer.group(1) if layer else None,
                "place": (int(place.group(2)), int(place.group(3))) if place else None,
                "special": "USE POWER" in entry or "USE GROUND" in entry,
            })
    design["pins"] = pins

    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in section.split(";\n"):
        match = re.search(r"- (\S+)", entry)
        if match:
            nets[unescape(match.group(1))] = [(unescape(c), p) for c, p in re.findall(r"\( (\S+) (\S+) \)", entry)]
    design["nets"] = nets
    design["core"][3] = max(int(r[1]) for r in rows) + 270 * design["units"] // 1000
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d)",
                                              text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]))
    return design


def matches(name, patterns):
    return any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), re.sub(r"\[\d+\]$", "", name)) or
               re.fullmatch(re.escape(p).replace(r"\*", ".*"), name) for p in patterns)


def check_pins(design, level, max_layer):
    units = design["units"]
    die = design["die"]
    width = die[2] - die[0]
    misplaced = []
    count = 0
    for name, shapes in sorted(design["pins"].items()):
        if shapes[0]["special"]:
            continue
        if level == "fallback_switch" and (re.match(r"port\d_", name) or
                                           re.fullmatch(r"scan_(in|out)\[([12]?\d|3[01])\]", name)):
            continue
        count += 1
        shape = shapes[0]
        rows = [row for row in PIN_ROWS[level] if matches(name, row[0])]
        if shape["place"] is None or not rows:
            misplaced.append(f"{name} (no place or side)")
            continue
        _, edge, first, last = rows[0]
        x, y = shape["place"]
        on_edge = abs(y - (die[3] if edge == "north" else die[1])) <= 0.1 * units
        share = (x - die[0]) / width
        layer_ok = LAYERS.index(shape["layer"]) <= LAYERS.index(max_layer)
        if not on_edge or not first <= share <= last or not layer_ok:
            misplaced.append(f"{name} at {x / units:.2f} {y / units:.2f} um on {shape['layer']},"
                             f" wanted on the {edge} edge between {first:.0%} and {last:.0%}")
    check(not misplaced, f"{count - len(misplaced)} of {count} signal pins on their edges, at most on {max_layer}")
    for line in misplaced[:10]:
        print("      " + line)


def check_floorplan(design, settings, sizes):
    units = design["units"]
    core = design["core"]
    core_width = (core[2] - core[0]) / units
    core_height = (core[3] - core[1]) / units
    aspect = float(settings.get("CORE_ASPECT_RATIO", "1"))
    check(abs(core_height / core_width - aspect) < 0.02,
          f"core {core_width:.2f} x {core_height:.2f} um, aspect {core_height / core_width:.3f} against {aspect}")

    area = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        area += width * height
    utilization = 100.0 * area / (core_width * core_height)
    target = float(settings["CORE_UTILIZATION"])
    check(target <= utilization <= target + 8.0,
          f"utilization {utilization:.1f}% of the core, within {target:.0f}% and {target + 8:.0f}%"
          " (the floorplan's target plus repair)")

    max_layer = settings["MAX_ROUTING_LAYER"]
    top = max(design["special_layers"], key=LAYERS.index)
    check(top == max_layer, f"supply grid tops out on {top}, the highest routing layer {max_layer}")
    supply_layers = {shape["layer"] for shapes in design["pins"].values() for shape in shapes if shape["special"]}
    check(supply_layers == {max_layer}, f"supply pins on {', '.join(sorted(supply_layers))}")
    return max_layer


def macro_box(component, sizes, units):
    x, y, orientation = component["place"]
    width, height = sizes[component["master"]]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + round(width * units), y + round(height * units)


def check_macros(design, level, settings, sizes):
    units = design["units"]
    core = design["core"]
    halo = round(float(settings.get("MACRO_HALO", "0")) * units)
    boxes = []
    for role, master, clock, corner in MACROS[level]:
        found = []
        for name, component in design["components"].items():
            if component["master"] != master:
                continue
            if clock:
                # A root that starts with "!" names a clock that the pin must not be on
                pin, root = clock
                net = next((n for n, loads in design["nets"].items() if (name, pin) in loads), None)
                on_root = net is not None and ("PIN", root.lstrip("!")) in design["nets"][net]
                if net is None or on_root == root.startswith("!"):
                    continue
            found.append((name, component))
        if len(found) != 1:
            check(False, f"{role} ({master}) found once")
            continue
        name, component = found[0]
        box = macro_box(component, sizes, units)
        boxes.append(box)
        west = abs(box[0] - core[0]) <= 1
        east = abs(box[2] - core[2]) <= 1
        south = abs(box[1] - core[1]) <= 1
        north = 0 <= core[3] - box[3] < 0.048 * units
        flush = (west if corner.endswith("west") else east) and (south if corner.startswith("south") else north)
        check(flush, f"{role} {name} flush with the {corner} corner of the core")
        # Pins of the register files are on the macro's west edge: mirrored
        # (FN) they face east into the core from a west macro.
        orientation = component["place"][2]
        wanted = "FN" if corner.endswith("west") else "N"
        check(orientation == wanted, f"{role} turned {orientation}, pins facing the logic ({wanted})")
        check(component["halo"] is not None and min(component["halo"]) >= halo,
              f"{role} has a halo of {halo / units:.1f} um")

    # No standard cell may stand in a halo
    intruders = []
    for name, component in design["components"].items():
        if component["place"] is None or component["master"] not in sizes or component["halo"] is not None:
            continue
        width, height = sizes[component["master"]]
        x, y, _ = component["place"]
        cell = (x, y, x + round(width * units), y + round(height * units))
        for box in boxes:
            if cell[0] < box[2] + halo and cell[2] > box[0] - halo and cell[1] < box[3] + halo and cell[3] > box[1] - halo:
                intruders.append(name)
    check(not intruders, f"no cell inside a macro halo ({len(intruders)} found: {' '.join(intruders[:5])})")


def check_chains(design, settings):
    nets = design["nets"]
    components = design["components"]
    pin_net = {}
    for net, loads in nets.items():
        for load in loads:
            pin_net[load] = net
    roots = settings["SCAN_CHAIN_ROOTS"].split()

    def clock_root(name):
        net = pin_net.get((name, "CLK"))
        if net is None:
            return None
        for component, pin in nets[net]:
            if component == "PIN":
                return pin
            if pin in ("Y", "QN", "Q") and components.get(component, {}).get("master", "").startswith(("OA", "AO", "AND", "BUF", "INV")):
                return component
        return None

    chained = set()
    for chain, root in enumerate(roots):
        net = design["pins"][f"scan_in[{chain}]"][0]["net"]
        end_net = design["pins"][f"scan_out[{chain}]"][0]["net"]
        order = []
        while net != end_net:
            # Find the next scan input behind this net, through the buffers
            # and inverter pairs that repair puts in
            frontier, step, seen = [net], [], set()
            while frontier and not step and end_net not in frontier:
                following = []
                for current in frontier:
                    seen.add(current)
                    step += [c for c, p in nets[current] if p == "SI"]
                    for c, p in nets[current]:
                        if p == "A" and components.get(c, {}).get("master", "").startswith(("BUF", "INV")):
                            output = pin_net.get((c, "Y"))
                            if output and output not in seen:
                                following.append(output)
                frontier = following
            if end_net in frontier:
                net = end_net
                break
            if len(step) != 1 or step[0] in chained:
                break
            order.append(step[0])
            chained.add(step[0])
            net = pin_net.get((step[0], "QN"))
            if net is None:
                break
        complete = net == end_net and order
        check(bool(complete), f"scan chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] ({len(order)} registers)")
        if not complete:
            continue
        found_roots = {clock_root(name) for name in order}
        check(len(found_roots) == 1 and re.fullmatch(re.escape(root).replace(r"\*", ".*"), next(iter(found_roots)) or ""),
              f"scan chain {chain} stays on one clock tree ({', '.join(sorted(str(r) for r in found_roots))})")
        check(".stage1" not in order[-1], f"scan chain {chain} ends on {order[-1]}, not a synchronizer's first stage")
        base = [name.split("$")[0] for name in order]
        strays = [a for a, b in zip(base, base[1:]) if ".stage1" in a and b != a.replace(".stage1", ".stage2")]
        check(not strays, f"scan chain {chain}: every first synchronizer stage feeds only its second stage")
    flops = [n for n, c in components.items() if c["master"].startswith("SDF")]
    check(len(chained) == len(flops), f"{len(chained)} of {len(flops)} scan flops on the chains")


def check_top_layers(design, settings):
    max_layer = settings["MAX_ROUTING_LAYER"]
    check(max_layer == "M7", f"signals routed up to {max_layer}")
    top = max(design["special_layers"], key=LAYERS.index)
    check(top == "M9", f"supply grid tops out on {top}")
    high = [name for name, shapes in design["pins"].items() if not shapes[0]["special"] and
            LAYERS.index(shapes[0]["layer"]) > LAYERS.index(max_layer)]
    check(not high, f"no signal pin above {max_layer} ({len(high)} found)")
    return max_layer


def partition_pins(lef_path):
    """Centre x and layer of each pin on the partition's south edge."""
    with open(lef_path) as handle:
        text = handle.read()
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", text, re.M | re.S):
        layer = re.search(r"LAYER (\S+) ;", body)
        rect = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", body)
        if layer and rect and float(rect.group(2)) == 0.0:
            pins[name] = ((float(rect.group(1)) + float(rect.group(3))) / 2, layer.group(1))
    return pins


def check_partitions(design, settings, sizes):
    units = design["units"]
    die = design["die"]
    names = [f"u_port{index}" for index in range(8)]
    found = [name for name in names if design["components"].get(name, {}).get("master") == "fallback_port"]
    check(found == names, f"partitions u_port0 to u_port7 found ({len(found)})")
    if found != names:
        return []
    width, height = sizes["fallback_port"]
    south = round(float(settings["PARTITION_SOUTH"]) * units)
    boxes = []
    for name in names:
        x, y, orientation = design["components"][name]["place"]
        boxes.append((x, y, x + round(width * units), y + round(height * units)))
        check(y == south and orientation == "N", f"{name} at y {y / units:.2f} um, turned {orientation}")
    check(all(a[0] < b[0] for a, b in zip(boxes, boxes[1:])), "partitions in order from west to east")
    edges = [die[0]] + [edge for box in boxes for edge in (box[0], box[2])] + [die[2]]
    channels = [(edges[2 * index + 1] - edges[2 * index]) / units for index in range(9)]
    widest = float(settings["PARTITION_CHANNEL_MAX"])
    check(all(0 <= channel <= widest for channel in channels),
          f"channels of {min(channels):.3f} to {max(channels):.3f} um, at most {widest:.0f} um")
    return boxes


def check_top_pins(design, boxes, lef_path):
    """Each partition's client, clock, reset and scan pins right below it."""
    units = design["units"]
    die = design["die"]
    pins = partition_pins(lef_path)
    misplaced = []
    count = 0
    for name, shapes in sorted(design["pins"].items()):
        match = re.fullmatch(r"port(\d)_(.*)", name)
        scan = re.fullmatch(r"scan_(in|out)\[(\d+)\]", name)
        if match:
            # The partition's own clocks and reset keep the port_ prefix.
            index, inner = int(match.group(1)), match.group(2)
            if inner in ("clk_a", "clk_b", "rst_n"):
                inner = "port_" + inner
        elif scan and int(scan.group(2)) < 32:
            index = int(scan.group(2)) // 4
            inner = f"scan_{scan.group(1)}[{int(scan.group(2)) % 4}]"
        else:
            continue
        count += 1
        shape = shapes[0]
        x, y = shape["place"] if shape["place"] else (None, None)
        wanted = pins.get(inner)
        if wanted is None or x is None:
            misplaced.append(f"{name} (no place, or no pin {inner} on the partition's south edge)")
            continue
        wanted_x = boxes[index][0] + round(wanted[0] * units)
        if abs(y - die[1]) > 0.1 * units or abs(x - wanted_x) > 0.048 * units or shape["layer"] != wanted[1]:
            misplaced.append(f"{name} at {x / units:.3f} {y / units:.3f} um on {shape['layer']}, wanted under"
                             f" u_port{index}/{inner} at x {wanted_x / units:.3f} um on {wanted[1]}")
    check(count and not misplaced, f"{count - len(misplaced)} of {count} partition pins right below their partition")
    for line in misplaced[:10]:
        print("      " + line)


def check_top_macros(design, settings, sizes):
    units = design["units"]
    die = design["die"]
    halo = round(float(settings.get("MACRO_HALO", "0")) * units)
    gap = float(settings["PAIR_GAP"])
    slices = {}
    register_files = []
    for name, component in design["components"].items():
        if component["master"].startswith("fakeram_"):
            group = re.search(r"g_group\[([01])\]", name)
            part = re.search(r"g_slice\[(\d+)\]", name)
            key = f"slice {part.group(1)}" if part else "header"
            slices.setdefault(key, {})[int(group.group(1)) if group else -1] = (name, component)
        elif component["master"].startswith("fakeregfile_"):
            register_files.append((name, component))
    check(len(slices) == 5 and all(sorted(pair) == [0, 1] for pair in slices.values()),
          f"five slice pairs of the cell memory ({len(slices)} found)")
    north_half = (die[1] + die[3]) / 2
    memory = []
    for key, pair in sorted(slices.items()):
        if sorted(pair) != [0, 1]:
            continue
        west = macro_box(pair[0][1], sizes, units)
        east = macro_box(pair[1][1], sizes, units)
        memory += [west, east]
        # fakeram pins lie on the macro's west edge: the group 0 macro is
        # mirrored (FN) so that they face the group 1 macro (N).
        turned = (pair[0][1]["place"][2], pair[1][1]["place"][2])
        between = (east[0] - west[2]) / units
        check(turned == ("FN", "N") and west[1] == east[1] and 0 < between <= gap + 0.5,
              f"{key}: group 0 {turned[0]} and group 1 {turned[1]} face to face, {between:.2f} um apart")
    check(memory and min(box[1] for box in memory) >= north_half,
          "cell memory in the north half")
    memory_west = min(box[0] for box in memory) if memory else 0
    memory_east = max(box[2] for box in memory) if memory else 0
    check(len(register_files) == 3, f"three register files of the queue manager ({len(register_files)} found)")
    for name, component in register_files:
        box = macro_box(component, sizes, units)
        orientation = component["place"][2]
        check(orientation == "FN" and box[2] <= memory_west and box[1] >= north_half,
              f"{name} turned {orientation}, west of the slice pairs at {box[0] / units:.1f} um")
    for name, component in list(design["components"].items()):
        if component["master"].startswith(("fakeram_", "fakeregfile_")):
            check(component["halo"] is not None and min(component["halo"]) >= halo,
                  f"{name} has a halo of {halo / units:.2f} um")
    return memory_east


def check_axi_pins(design, memory_east):
    units = design["units"]
    west_of_memory = [name for name, shapes in design["pins"].items()
                      if name.startswith("s_axi_") and shapes[0]["place"] and shapes[0]["place"][0] < memory_east]
    check(not west_of_memory, f"AXI pins east of the cell memory at {memory_east / units:.1f} um"
          f" ({len(west_of_memory)} west of it)")


def check_top(design, settings, sizes):
    max_layer = check_top_layers(design, settings)
    boxes = check_partitions(design, settings, sizes)
    if boxes:
        check_top_pins(design, boxes, os.path.join(os.environ["PARTITION_ABSTRACT_DIR"], "fallback_port.lef"))
    check_pins(design, "fallback_switch", max_layer)
    memory_east = check_top_macros(design, settings, sizes)
    check_axi_pins(design, memory_east)
    print("note  the top's own scan chains are not stitched yet, so none is checked")


def move_pin(source, target):
    """Write a copy of the DEF with the first client receive pin moved to the north edge."""
    with open(source) as handle:
        text = handle.read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    pattern = r"(- (?:port0_)?rx_valid \+ NET .*?\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)( \) )(\S+)"
    text, count = re.subn(pattern, lambda m: m.group(1) + die.group(4) + m.group(3) + "S", text, count=1, flags=re.S)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"Wrote {target} with rx_valid moved to the north edge ({count} pin)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--level", required=True, choices=sorted(PIN_ROWS))
    parser.add_argument("--config", help="the level's flow settings (config.mk)")
    parser.add_argument("--move-pin-for-test", metavar="DEF", help="only write a copy with a pin moved")
    args = parser.parse_args()
    if args.move_pin_for_test:
        move_pin(args.def_file, args.move_pin_for_test)
        return 0

    settings = read_settings(args.config or os.path.join("flow", args.level, "config.mk"))
    lefs = [os.path.join(PLATFORM, "lef", name) for name in CELL_LEFS]
    lefs += [os.path.join(PLATFORM, "lef", name + ".lef") for name in settings.get("MACRO_NAMES", "").split()]
    if "PARTITION_ABSTRACT_DIR" in os.environ and args.level == "fallback_switch":
        lefs.append(os.path.join(os.environ["PARTITION_ABSTRACT_DIR"], "fallback_port.lef"))
    sizes = read_sizes(lefs)
    print(f"Checking {args.def_file} against flow/{args.level} settings")
    design = read_def(args.def_file)
    if args.level == "fallback_switch":
        check_top(design, settings, sizes)
        print(f"{len(failures)} failed" if failures else "all floorplan checks passed")
        return 1 if failures else 0
    max_layer = check_floorplan(design, settings, sizes)
    check_pins(design, args.level, max_layer)
    check_macros(design, args.level, settings, sizes)
    check_chains(design, settings)
    print(f"{len(failures)} failed" if failures else "all floorplan and scan checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
