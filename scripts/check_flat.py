#!/usr/bin/env python3
"""Slack and clock figures of the flat timing sessions."""

import argparse
import os
import re
import sys

NUMBER = r"(-?[\d.]+(?:e[+-]?\d+)?)"
RANGE = r"(\d+(?: at \S+)?)"
LINES = {
    "session": re.compile(r"Session (\S+) (\S+)$"),
    "linked": re.compile(r"Linked (\S+) with (\d+) partitions:(.*)$"),
    "constraints": re.compile(r"Partition constraints (\S+): (\d+) exceptions, (\d+) from its inputs, (\d+) commands dropped, clocks (.*)$"),
    "parasitics": re.compile(r"Parasitics: (\d+) unannotated drivers, (\d+) partially unannotated$"),
    "setup check": re.compile(r"Check setup: (.*)$"),
    "timing": re.compile(rf"Timing (\S+) (\S+): setup WNS {NUMBER} ps, TNS {NUMBER} ps, "
                         rf"hold WNS {NUMBER} ps, TNS {NUMBER} ps$"),
    "clock": re.compile(rf"Clock (\S+) (\S+) (\S+): from (\S+) at {NUMBER} ps, registers (\d+), mean {NUMBER}, "
                        rf"min {NUMBER}, max {NUMBER}, spread {NUMBER}, leg {RANGE}, dividers {RANGE}, "
                        rf"macros {RANGE}, first (\S+), last (\S+)$"),
    "no clock": re.compile(rf"Clock (\S+) (\S+) (\S+): from (\S+) at {NUMBER} ps, registers 0, leg {RANGE}, "
                           rf"dividers {RANGE}, macros {RANGE}$"),
    "pin": re.compile(rf"Pin (\S+) (\S+) (\S+): {NUMBER} ps$"),
    "end": re.compile(r"End of session$"),
}
failures = []


class CannotRun(Exception):
    pass


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message, flush=True)
    if not condition:
        failures.append(message)


def info(message):
    print("      " + message, flush=True)


def read_session(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing report {path}")
    session = {"path": path, "clocks": [], "notes": [], "constraints": [], "pins": []}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    for line in lines:
        for kind, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                break
        else:
            raise CannotRun(f"{path}: unparsed line '{line}'")
        values = match.groups()
        if kind == "session":
            session["mode"], session["corner"] = values
        elif kind == "linked":
            session["top"] = values[0]
            session["partitions"] = values[2].split()
            if len(session["partitions"]) != int(values[1]):
                raise CannotRun(f"{path}: partition count does not match the list")
        elif kind == "constraints":
            session["constraints"].append(values)
        elif kind == "parasitics":
            session["parasitics"] = (int(values[0]), int(values[1]))
        elif kind == "setup check":
            session["notes"].append(values[0])
        elif kind == "timing":
            session["timing"] = tuple(float(value) for value in values[2:])
        elif kind == "clock":
            session["clocks"].append({
                "clock": values[0], "group": values[1], "from": values[3], "registers": int(values[5]),
                "mean": float(values[6]), "min": float(values[7]), "max": float(values[8]),
                "spread": float(values[9]), "leg": values[10], "dividers": values[11], "macros": values[12]})
        elif kind == "pin":
            session["pins"].append((values[0], values[1], float(values[3])))
        elif kind == "no clock":
            session["clocks"].append({"clock": values[0], "group": values[1], "from": values[3], "registers": 0,
                                      "leg": values[5], "dividers": values[6], "macros": values[7]})
        else:
            session["complete"] = True
    for key in ("mode", "top", "parasitics", "timing", "complete"):
        if key not in session:
            raise CannotRun(f"{path}: no {key} line, so the session did not finish")
    return session


def read_sessions(paths, modes, corners):
    sessions = {}
    for path in paths:
        session = read_session(path)
        sessions[(session["mode"], session["corner"])] = session
    for mode in modes:
        for corner in corners:
            if (mode, corner) not in sessions:
                raise CannotRun(f"no session of mode {mode} at the {corner} corner")
    return sessions


def judge_timing(args):
    sessions = read_sessions(args.reports, args.modes, args.corners)
    for mode in args.modes:
        for corner in args.corners:
            session = sessions[(mode, corner)]
            setup, setup_total, hold, hold_total = session["timing"]
            unannotated, partial = session["parasitics"]
            if partial:
                raise CannotRun(f"{mode} {corner}: {partial} nets only partly annotated, so the levels' "
                                "parasitics did not join")
            check(setup >= 0.0 and hold >= 0.0,
                  f"{session['top']} {mode} {corner}: setup WNS {setup:.1f} ps, TNS {setup_total:.1f} ps, "
                  f"hold WNS {hold:.1f} ps, TNS {hold_total:.1f} ps")
            info(f"{unannotated} drivers without parasitics; worst paths in "
                 f"{os.path.splitext(session['path'])[0]}_paths.txt")
            for note in session["notes"]:
                info(note)
            pin_arrivals(session)


def pin_arrivals(session):
    """Print the range of each clock's arrival at each kind of partition pin."""
    kinds = {}
    for path, clock, arrival in session["pins"]:
        kinds.setdefault((path.rsplit("/", 1)[-1], clock), []).append((arrival, path))
    for (pin, clock), arrivals in sorted(kinds.items()):
        arrivals.sort()
        info(f"{clock} at the partitions' {pin} pins: {len(arrivals)} pins, "
             f"{arrivals[0][0]:.1f} ({arrivals[0][1]}) to {arrivals[-1][0]:.1f} ps ({arrivals[-1][1]}), "
             f"mean {sum(arrival for arrival, _ in arrivals) / len(arrivals):.1f} ps")


def clock_line(session, clock=None, group=None, source=None):
    found = [line for line in session["clocks"] if line["registers"] > 0
             and (clock is None or line["clock"] == clock)
             and (group is None or line["group"] == group)
             and (source is None or line["from"] == source)]
    if len(found) != 1:
        raise CannotRun(f"{session['path']}: {len(found)} clock lines of {clock or source} in {group}")
    return found[0]


def judge_target(name, figures, target, tolerance):
    high = target * (1 + tolerance / 100)
    check(figures["max"] <= high, f"{name} insertion at most {figures['max']:.1f} ps, mean {figures['mean']:.1f} ps "
          f"({100 * (figures['mean'] / target - 1):+.1f}% of {target:g} ps; every register at most {high:.1f} ps)")


def judge_clocks(args):
    legs = dict(leg.split(":") for leg in args.legs)
    sessions = read_sessions(args.reports, sorted(set(["func50"]) | set(legs)), args.corners)
    first = sessions[("func50", args.corners[0])]
    top = first["top"]
    partitions = first["partitions"]
    groups = [top] + partitions
    print(f"{top}: clock figures at the {', '.join(args.corners)} corners, "
          f"targets at the {args.target_corner} corner", flush=True)

    for corner in args.corners:
        session = sessions[("func50", corner)]
        judged = corner == args.target_corner

        # Core clock across the levels
        lines = [clock_line(session, "core_clk", group) for group in groups]
        count = sum(line["registers"] for line in lines)
        core = {"mean": sum(line["mean"] * line["registers"] for line in lines) / count,
                "min": min(line["min"] for line in lines), "max": max(line["max"] for line in lines)}
        for line in lines:
            info(f"core_clk {corner} {line['group']}: {line['registers']} registers, mean {line['mean']:.1f}, "
                 f"min {line['min']:.1f}, max {line['max']:.1f} ps; left out: dividers {line['dividers']}, "
                 f"macros {line['macros']}")
        if judged:
            judge_target(f"core_clk {corner}", core, args.core_target, args.tolerance)
        check(core["max"] - core["min"] <= args.core_skew,
              f"core_clk {corner} skew {core['max'] - core['min']:.1f} ps over {count} registers "
              f"(at most {args.core_skew:g} ps)")

        # Configuration clock
        if args.cfg_target:
            line = clock_line(session, "cfg_clk", top)
            info(f"cfg_clk {corner}: {line['registers']} registers, mean {line['mean']:.1f}, "
                 f"min {line['min']:.1f}, max {line['max']:.1f} ps")
            if judged:
                judge_target(f"cfg_clk {corner}", line, args.cfg_target, args.tolerance)

        # Port clocks, leg A in func50 and leg B in func25
        for group in partitions or [top]:
            means = {}
            for mode, pin in legs.items():
                source = pin if group == top else f"{group}/{pin}"
                line = clock_line(sessions[(mode, corner)], group=group, source=source)
                means[mode] = line["mean"]
                name = f"{line['clock']} {corner} {group} ({mode})"
                info(f"{name}: {line['registers']} registers, mean {line['mean']:.1f}, min {line['min']:.1f}, "
                     f"max {line['max']:.1f} ps from the pin; left out: leg {line['leg']}, macros {line['macros']}")
                if judged:
                    judge_target(name, line, args.port_target, args.tolerance)
                check(line["spread"] <= args.port_skew,
                      f"{name} skew {line['spread']:.1f} ps (at most {args.port_skew:g} ps)")
            if len(means) != 2:
                continue
            difference = abs(max(means.values()) - min(means.values()))
            if judged:
                check(difference <= args.leg_match,
                      f"{group} {corner} legs A and B {difference:.1f} ps apart (at most {args.leg_match:g} ps)")
            else:
                info(f"{group} {corner}: legs A and B {difference:.1f} ps apart")


def write_slow_pin(args):
    """Write a copy of the netlist with slow cells on the buffers behind a pin."""
    if not os.path.isfile(args.netlist):
        raise CannotRun(f"missing file {args.netlist}")
    with open(args.netlist) as handle:
        text = handle.read()
    net = args.pin
    swapped = []
    for _ in range(args.depth):
        pattern = re.compile(r"^(\s*)(BUF\w+)(\s+(\S+)\s*\(\s*\.A\(" + re.escape(net) + r"\),\s*\.Y\(([^)\s]+)\)\);)", re.M)
        match = pattern.search(text)
        if not match:
            break
        text = text[:match.start(2)] + args.cell + text[match.end(2):]
        swapped.append(match.group(4))
        net = match.group(5)
    if not swapped:
        raise CannotRun(f"no buffer on {args.pin} in {args.netlist}")
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"{len(swapped)} buffers behind {args.pin} made {args.cell} in {args.output}: {' '.join(swapped)}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    timing = commands.add_parser("timing", help="setup and hold slack of every session")
    timing.add_argument("--modes", nargs="+", required=True)
    timing.add_argument("--corners", nargs="+", required=True)
    timing.add_argument("reports", nargs="+")

    clocks = commands.add_parser("clocks", help="insertion and skew of the clock trees")
    clocks.add_argument("--corners", nargs="+", required=True)
    clocks.add_argument("--target-corner", default="slow")
    clocks.add_argument("--tolerance", type=float, default=5.0, help="percent over each insertion target")
    clocks.add_argument("--core-target", type=float, required=True, help="ps")
    clocks.add_argument("--core-skew", type=float, required=True, help="ps")
    clocks.add_argument("--cfg-target", type=float, help="ps")
    clocks.add_argument("--port-target", type=float, required=True, help="ps")
    clocks.add_argument("--port-skew", type=float, required=True, help="ps")
    clocks.add_argument("--leg-match", type=float, required=True, help="ps between the legs' means")
    clocks.add_argument("--legs", nargs="+", default=["func50:port_clk_a", "func25:port_clk_b"],
                        help="MODE:PIN of each leg of the port clock")
    clocks.add_argument("reports", nargs="+")

    slow_pin = commands.add_parser("slow-pin", help="write a netlist with slow buffers on a pin, for a -fails test")
    slow_pin.add_argument("--pin", required=True)
    slow_pin.add_argument("--cell", required=True)
    slow_pin.add_argument("--depth", type=int, default=3, help="buffers in a row to make slow")
    slow_pin.add_argument("netlist")
    slow_pin.add_argument("output")
    args = parser.parse_args()

    try:
        if args.command == "slow-pin":
            write_slow_pin(args)
            return 0
        if args.command == "timing":
            judge_timing(args)
        else:
            judge_clocks(args)
    except CannotRun as error:
        print(f"flat {args.command} check cannot run: {error}", flush=True)
        return 2
    if failures:
        print(f"flat {args.command} check FAIL, {len(failures)} missed", flush=True)
        return 1
    print(f"flat {args.command} check PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
