#!/usr/bin/env python3
# Scan shift check of a routed level

import argparse
import re
import shlex
import subprocess
import sys
import threading
import time
from pathlib import Path

# Keep the source folder free of compiled files
sys.dont_write_bytecode = True
from netlist import NetlistError, port_bits, read_modules  # noqa: E402

PASS = 0
MISS = 1
CANNOT_RUN = 2

ROOT = Path(__file__).resolve().parents[2]
MACRO_MODELS = ROOT / "rtl/macro_models"

# The core tree's test mux is at the top, so the partition's core_clk pin
# carries the scan clock in shift. The top holds core_clk low.
CORE_CLOCK_FROM_SCAN = {"fallback_port": True, "fallback_switch": False}

SCAN_HALF_PERIOD_NS = 5


class CannotRun(Exception):
    pass


class CellLibrary:
    """Simulation models of the kit's cells and of the macros."""

    def __init__(self, platform_dir):
        # The kit's models first, then its empty modules of the tap, filler
        # and decap cells
        folder = platform_dir / "verilog/stdcell"
        files = sorted(folder.glob("asap7sc7p5t_*.v"))
        if not files:
            raise CannotRun(f"no cell models in {folder}")
        files += [path for path in [folder / "empty.v"] if path.is_file()]
        self.modules = {}
        self.primitives = {}
        for path in files:
            text = path.read_text()
            for match in re.finditer(r"^module\s+(\w+).*?^endmodule\b", text, re.S | re.M):
                self.modules.setdefault(match.group(1), match.group(0))
            for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, re.S | re.M):
                self.primitives.setdefault(match.group(1), match.group(0))
        self.macros = {}
        for path in sorted(MACRO_MODELS.glob("*.sv")):
            text = path.read_text()
            match = re.search(r"\bmodule\s+(\w+)", text)
            if match:
                self.macros[match.group(1)] = (path, set(re.findall(r"\boutput\s+logic\s+(?:\[[^\]]+\]\s*)?(\w+)", text)))

    def source_of(self, cell):
        """The kit's model of a cell, or of its RVT twin."""
        if cell in self.modules:
            return cell, self.modules[cell]
        twin = re.sub(r"_(L|SL)$", "_R", cell)
        if twin != cell and twin in self.modules:
            return twin, self.modules[twin]
        return None, None

    def outputs(self, cell):
        if cell in self.macros:
            return self.macros[cell][1]
        _, text = self.source_of(cell)
        if text is None:
            return None
        return set(name for line in re.findall(r"^\s*output\s+([^;]+);", text, re.M)
                   for name in re.split(r"\s*,\s*", line.strip()))

    def kind(self, cell):
        """buffer, inverter, tie, scan or None, from the model's function."""
        _, text = self.source_of(cell)
        if text is None:
            return None
        if re.search(r"^\s*buf\s*\(\w+, 1'b[01]\);", text, re.M):
            return "tie"
        if re.search(r"^\s*input\b[^;]*\bSI\b", text, re.M) and re.search(r"^\s*output\s+QN\s*;", text, re.M):
            return "scan"
        if re.match(r"module\s+\w+\s*\(Y, A\);", text):
            if re.search(r"^\s*buf\s*\(Y, A\);", text, re.M):
                return "buffer"
            if re.search(r"^\s*not\s*\(Y, A\);", text, re.M):
                return "inverter"
        return None

    def write(self, cells, path):
        """Write the models of the cells, the L and SL cells renamed from their RVT twins."""
        lines = ["`timescale 1ns/10ps", ""]
        for cell in sorted(cells):
            name, text = self.source_of(cell)
            if name != cell:
                text = re.sub(r"^module\s+" + name + r"\b", "module " + cell, text)
            lines += ["`celldefine", text, "`endcelldefine", ""]
        lines += list(self.primitives.values())
        path.write_text("\n".join(lines) + "\n")


class Trace:
    def __init__(self):
        self.flops = []
        self.blocks = []
        self.inversions = 0
        self.end = None
        self.problem = None


class Level:
    """One netlist module with its drivers, and the chains of the modules it instantiates."""

    def __init__(self, module, library, blocks):
        self.module = module
        self.library = library
        self.blocks = blocks
        self.drivers = {}
        for instance in module.instances:
            if instance.cell in blocks:
                block = blocks[instance.cell].module
                for pin, bits in instance.pins.items():
                    if block.ports.get(pin) == "output":
                        for block_bit, bit in zip(port_bits(block, pin), bits):
                            self.drivers[bit] = (instance, block_bit)
                continue
            outputs = library.outputs(instance.cell)
            if outputs is None:
                raise CannotRun(f"no model of cell {instance.cell} ({instance.name})")
            for pin, bits in instance.pins.items():
                if pin in outputs and len(bits) == 1:
                    self.drivers[bits[0]] = (instance, pin)
                elif pin in outputs:
                    for index, bit in enumerate(bits):
                        self.drivers[bit] = (instance, f"{pin}[{len(bits) - 1 - index}]")
        self.chains = {}

    def is_input(self, bit):
        return self.module.ports.get(bit.split("[")[0]) == "input"

    def trace_back(self, bit):
        """Follow a scan path back from a net to a port, through scan flops and buffers."""
        trace = Trace()
        seen = set()
        while True:
            if bit in seen:
                trace.problem = f"loops at {bit}"
                return trace
            seen.add(bit)
            if bit.startswith("1'b"):
                trace.problem = f"is tied to {bit}"
                return trace
            if bit in self.module.aliases:
                bit = self.module.aliases[bit]
                continue
            if self.is_input(bit):
                trace.end = bit
                return trace
            if bit not in self.drivers:
                trace.problem = f"meets the undriven net {bit}"
                return trace
            instance, pin = self.drivers[bit]
            if instance.cell in self.blocks:
                block = self.blocks[instance.cell]
                inner = block.chains.get(pin)
                if inner is None or inner.problem:
                    trace.problem = f"meets {instance.name} pin {pin}, which ends no scan chain"
                    return trace
                trace.flops += [f"{instance.name}/{name}" for name in inner.flops]
                trace.blocks.append((instance.name, pin))
                trace.inversions += inner.inversions
                name = inner.end.split("[")[0]
                connection = dict(zip(port_bits(block.module, name), instance.pins.get(name, [])))
                if inner.end not in connection:
                    trace.problem = f"meets {instance.name} pin {inner.end}, which is not connected"
                    return trace
                bit = connection[inner.end]
                continue
            kind = self.library.kind(instance.cell)
            if kind == "scan" and pin == "QN":
                trace.flops.append(instance.name)
                trace.inversions += 1
                if not instance.pins.get("SI"):
                    trace.problem = f"leaves the SI pin of {instance.name} open"
                    return trace
                bit = instance.pins["SI"][0]
            elif kind in ("buffer", "inverter") and pin == "Y":
                trace.inversions += kind == "inverter"
                bit = instance.pins["A"][0]
            elif kind == "tie":
                trace.problem = f"is tied by {instance.cell} {instance.name}"
                return trace
            else:
                trace.problem = f"runs through {instance.cell} {instance.name} pin {pin}"
                return trace

    def trace_chains(self):
        if "scan_out" not in self.module.ports or "scan_in" not in self.module.ports:
            raise CannotRun(f"{self.module.name} has no scan_in and scan_out ports")
        for bit in port_bits(self.module, "scan_out"):
            trace = self.trace_back(bit)
            trace.flops.reverse()
            expected = bit.replace("scan_out", "scan_in")
            if not trace.problem and trace.end != expected:
                trace.problem = f"starts at {trace.end}, not at {expected}"
            self.chains[bit] = trace

    def scan_flops(self):
        return [instance.name for instance in self.module.instances if self.library.kind(instance.cell) == "scan"]


def chain_number(bit):
    return int(bit[bit.index("[") + 1:-1]) if "[" in bit else 0


def pattern(chain, bits):
    """0011 repeated, then a walking one at a place of the chain's own."""
    half = bits // 2
    sequence = [(cycle // 2) % 2 for cycle in range(half)]
    walking = [0] * (bits - half)
    walking[4 + (5 + 11 * chain) % max(1, len(walking) - 8)] = 1
    return sequence + walking


def write_testbench(level_name, module, patterns, cycles, path):
    inputs = [name for name, direction in module.ports.items() if direction == "input"]
    outputs = [name for name, direction in module.ports.items() if direction == "output"]
    bits = len(next(iter(patterns.values())))

    def declaration(name):
        bounds = module.widths[name]
        return f"logic [{bounds[0]}:{bounds[1]}] {name}" if bounds else f"logic {name}"

    lines = [
        f"// Scan shift testbench of {level_name}",
        "",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int PATTERN_BITS = {bits};",
        f"  localparam int CYCLES = {cycles};",
    ]
    for chain, sequence in sorted(patterns.items()):
        value = sum(bit << index for index, bit in enumerate(sequence))
        lines.append(f"  localparam logic [{bits - 1}:0] PATTERN_{chain} = {bits}'h{value:x};")
    lines.append("")
    lines += [f"  {declaration(name)};" for name in inputs + outputs]
    lines += ["", f"  {level_name} dut ("]
    lines += [f"    .{name} ({name})," for name in inputs]
    lines += [f"    .{name} ({name if name == 'scan_out' else ''})," for name in outputs]
    lines[-1] = lines[-1].rstrip(",")
    lines += ["  );", ""]

    lines += ["  // Hold the functional inputs and clocks, select shift"]
    held = [name for name in inputs if name not in ("scan_clk", "scan_in", "scan_en", "test_mode", "core_clk")]
    if "core_clk" in inputs:
        if CORE_CLOCK_FROM_SCAN.get(level_name):
            lines.append("  assign core_clk = scan_clk;")
        else:
            held.append("core_clk")
    lines += [f"  assign {name} = '0;" for name in held]
    lines += ["  assign scan_en = 1'b1;", "  assign test_mode = 1'b1;", ""]

    lines += [
        "  // Shift the patterns in and print what leaves the chains before each edge",
        "  initial begin",
        "    scan_clk = 1'b0;",
        f"    $display(\"Shifting {len(patterns)} chains for %0d cycles, pattern of %0d bits\", CYCLES, PATTERN_BITS);",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
    ]
    for chain in sorted(patterns):
        lines.append(f"      scan_in[{chain}] = cycle < PATTERN_BITS ? PATTERN_{chain}[cycle] : 1'b0;")
    lines += [
        f"      #({SCAN_HALF_PERIOD_NS - 1});",
        "      $display(\"OUT %0d %b\", cycle, scan_out);",
        "      #1;",
        "      scan_clk = 1'b1;",
        f"      #({SCAN_HALF_PERIOD_NS});",
        "      scan_clk = 1'b0;",
        "      if ((cycle + 1) % 1000 == 0) begin",
        "        $display(\"cycle %0d of %0d\", cycle + 1, CYCLES);",
        "      end",
        "    end",
        "    $display(\"SCAN SHIFT DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def simulate(command, timeout):
    """Run the simulation, echo all but the shifted values, and return every line with the exit code."""
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        raise CannotRun(f"the simulator did not start: {error}")
    watchdog = threading.Timer(timeout, process.kill)
    watchdog.start()
    lines = []
    for line in process.stdout:
        lines.append(line.rstrip("\n"))
        if not line.startswith("OUT "):
            print("  " + lines[-1], flush=True)
    process.wait()
    timed_out = not watchdog.is_alive()
    watchdog.cancel()
    if timed_out:
        raise CannotRun(f"the simulation ran over {timeout} s")
    return lines, process.returncode


def measure(samples, sequence, cycles):
    """Delays and polarities at which the whole pattern leaves the chain."""
    bits = len(sequence)
    mask = (1 << bits) - 1
    pattern_value = sum(bit << index for index, bit in enumerate(sequence))
    values = sum(1 << cycle for cycle, value in enumerate(samples) if value == "1")
    known = sum(1 << cycle for cycle, value in enumerate(samples) if value in "01")
    found = []
    for delay in range(0, cycles - bits + 1):
        if (known >> delay) & mask != mask:
            continue
        window = (values >> delay) & mask
        if window == pattern_value:
            found.append((delay, False))
        elif window == pattern_value ^ mask:
            found.append((delay, True))
    return found


def cut_scan_in(path, instance, copy):
    """Copy a netlist with the SI pin of one flop tied low."""
    text = path.read_text()
    end = text.index(";", instance.offset)
    statement = text[instance.offset:end]
    statement, count = re.subn(r"\.SI\s*\([^)]*\)", ".SI(1'b0)", statement)
    if count != 1:
        raise CannotRun(f"no SI connection of {instance.name} in {path}")
    copy.write_text(text[:instance.offset] + statement + text[end:])


def pick_chain(level, choice):
    """The chain to cut: the one named, or the first of the level's own flops, else the first."""
    usable = [chain_number(bit) for bit, trace in level.chains.items() if trace.flops and not trace.problem]
    if choice != "auto":
        if not choice.isdigit() or int(choice) not in usable:
            raise CannotRun(f"chain {choice} has no flop to cut")
        return int(choice)
    if not usable:
        raise CannotRun("no chain has a flop to cut")
    own = []
    for chain in usable:
        flops = level.chains[f"scan_out[{chain}]"].flops
        if "/" not in flops[len(flops) // 2]:
            own.append(chain)
    return min(own or usable)


def load(level_name, netlist, partition_netlist, library):
    """Read the netlists and trace the chains of the level and of its blocks."""
    print(f"scan-shift: reading {netlist}", flush=True)
    modules = read_modules(netlist)
    if level_name not in modules:
        raise CannotRun(f"{netlist} has no module {level_name}")
    blocks = {}
    if partition_netlist:
        print(f"scan-shift: reading {partition_netlist}", flush=True)
        for name, module in read_modules(partition_netlist).items():
            if name in modules:
                raise CannotRun(f"{name} is defined in both netlists")
            block = Level(module, library, {})
            block.trace_chains()
            blocks[name] = block
    level = Level(modules[level_name], library, blocks)
    level.trace_chains()
    return level, blocks


def main():
    parser = argparse.ArgumentParser(description="Scan shift check of a routed level")
    parser.add_argument("--level", required=True, choices=sorted(CORE_CLOCK_FROM_SCAN))
    parser.add_argument("--netlist", required=True, type=Path, help="routed netlist of the level")
    parser.add_argument("--partition-netlist", type=Path, help="routed netlist of the partition, for the top")
    parser.add_argument("--platform-dir", required=True, type=Path, help="the kit's platform folder")
    parser.add_argument("--simulator", required=True, help="simulator command, such as the make variable simulate")
    parser.add_argument("--work", required=True, type=Path, help="folder for models, testbench and copies")
    parser.add_argument("--pattern-bits", type=int, help="pattern length, twice the longest chain and 64 by default")
    parser.add_argument("--cut-chain", metavar="CHAIN",
                        help="check a copy with the scan input of the middle flop of CHAIN tied low, "
                             "'auto' for the first chain of the level's own flops")
    parser.add_argument("--timeout", type=int, default=600, help="seconds allowed for the simulation")
    args = parser.parse_args()

    label = f"{args.level}-scan-shift"
    started = time.monotonic()
    misses = []
    try:
        for path in [args.netlist] + ([args.partition_netlist] if args.partition_netlist else []):
            if not path.is_file():
                raise CannotRun(f"{path} is missing")
        args.work.mkdir(parents=True, exist_ok=True)
        library = CellLibrary(args.platform_dir)
        netlist = args.netlist
        partition_netlist = args.partition_netlist
        level, blocks = load(args.level, netlist, partition_netlist, library)

        # Break one chain on request
        if args.cut_chain is not None:
            chain = pick_chain(level, args.cut_chain)
            trace = level.chains[f"scan_out[{chain}]"]
            target = trace.flops[len(trace.flops) // 2]
            owner, _, flop = target.rpartition("/")
            if owner:
                block_name = next(instance.cell for instance in level.module.instances if instance.name == owner)
                instance = next(item for item in blocks[block_name].module.instances if item.name == flop)
                copy = args.work / "partition_cut.v"
                cut_scan_in(partition_netlist, instance, copy)
                partition_netlist = copy
            else:
                instance = next(item for item in level.module.instances if item.name == flop)
                copy = args.work / "netlist_cut.v"
                cut_scan_in(netlist, instance, copy)
                netlist = copy
            print(f"scan-shift: {copy} has the scan input of {flop} (flop {len(trace.flops) // 2 + 1} of "
                  f"{len(trace.flops)} on chain {chain}) tied low", flush=True)
            level, blocks = load(args.level, netlist, partition_netlist, library)

        # Chains found by tracing
        chains = sorted(level.chains.items(), key=lambda item: chain_number(item[0]))
        on_chains = [name for _, trace in chains for name in trace.flops]
        own_flops = level.scan_flops()
        print(f"scan-shift: {args.level} has {len(chains)} chains and {len(own_flops)} scan flops of its own",
              flush=True)
        for bit, trace in chains:
            if trace.problem:
                misses.append(f"chain {chain_number(bit)} {trace.problem}, {len(trace.flops)} flops traced from {bit}")
        off_chains = set(own_flops) - set(on_chains)
        if off_chains:
            misses.append(f"{len(off_chains)} scan flops on no chain, such as {sorted(off_chains)[0]}")
        if len(on_chains) != len(set(on_chains)):
            misses.append("a scan flop is on two chains")

        # Every chain of every partition must lie on exactly one chain of the top
        for name, block in blocks.items():
            for bit, trace in block.chains.items():
                if trace.problem:
                    misses.append(f"{name} {bit} {trace.problem}")
        used = [segment for _, trace in chains for segment in trace.blocks]
        for instance in level.module.instances:
            if instance.cell in blocks:
                for bit in blocks[instance.cell].chains:
                    count = used.count((instance.name, bit))
                    if count != 1:
                        misses.append(f"{instance.name} {bit} is on {count or 'no'} chain{'' if count == 1 else 's'} of the top")

        # Models and testbench
        longest = max(len(trace.flops) for _, trace in chains)
        bits = args.pattern_bits or 2 * longest + 64
        cycles = bits + longest + 8
        patterns = {chain_number(bit): pattern(chain_number(bit), bits) for bit, _ in chains}
        cells = set()
        for module in [level.module] + [block.module for block in blocks.values()]:
            cells |= {instance.cell for instance in module.instances}
        cells -= set(blocks) | set(library.macros)
        missing = sorted(cell for cell in cells if library.source_of(cell)[1] is None)
        if missing:
            raise CannotRun("no model of " + ", ".join(missing))
        models = args.work / "cells.v"
        library.write(cells, models)
        testbench = args.work / "scan_shift_tb.sv"
        write_testbench(args.level, level.module, patterns, cycles, testbench)
        files = [models] + [library.macros[name][0] for name in sorted(library.macros)]
        files += ([partition_netlist] if partition_netlist else []) + [netlist, testbench]
        file_list = args.work / "files.f"
        file_list.write_text("\n".join(str(path.resolve()) for path in files) + "\n")
        print(f"scan-shift: models of {len(cells)} cells in {models}, testbench {testbench}", flush=True)

        # Shift
        print(f"scan-shift: simulating {cycles} scan cycles", flush=True)
        command = shlex.split(args.simulator) + ["-f", str(file_list), "--top", "scan_shift_tb"]
        lines, exit_code = simulate(command, args.timeout)
        if "SCAN SHIFT DONE" not in lines:
            raise CannotRun(f"the simulation ended early with exit code {exit_code}")
        if exit_code != 0:
            print(f"scan-shift: the simulator ended with exit code {exit_code}", flush=True)
        width = len(port_bits(level.module, "scan_out"))
        rows = [line.split()[2] for line in lines if line.startswith("OUT ")]
        if len(rows) != cycles or any(len(row) != width for row in rows):
            raise CannotRun("the simulation printed too few or malformed scan outputs")

        # Compare the measured latency and polarity with the trace
        print(f"scan-shift: {'chain':>5} {'flops':>6} {'latency':>8} {'traced':>9} {'measured':>9}  result",
              flush=True)
        for bit, trace in chains:
            chain = chain_number(bit)
            samples = [row[width - 1 - chain] for row in rows]
            found = measure(samples, patterns[chain], cycles)
            traced = "inverted" if trace.inversions % 2 else "direct"
            if len(found) == 1:
                delay, inverted = found[0]
                latency = str(delay)
                measured = "inverted" if inverted else "direct"
                correct = not trace.problem and delay == len(trace.flops) and inverted == bool(trace.inversions % 2)
                if not correct:
                    misses.append(f"chain {chain} shifted with latency {delay} and {measured} output, "
                                  f"against {len(trace.flops)} flops traced and {traced} output")
            else:
                latency = "none" if not found else "several"
                measured = ""
                correct = False
                misses.append(f"chain {chain} " + ("never shifted the whole pattern out" if not found
                                                   else "shifted the pattern out at several latencies"))
            print(f"scan-shift: {chain:>5} {len(trace.flops):>6} {latency:>8} {traced:>9} {measured:>9}  "
                  f"{'pass' if correct else 'FAIL'}", flush=True)
    except (CannotRun, NetlistError) as error:
        print(f"{label}: cannot run: {error}", flush=True)
        return CANNOT_RUN

    seconds = time.monotonic() - started
    if misses:
        for miss in misses:
            print(f"{label}: MISS: {miss}", flush=True)
        print(f"{label}: FAIL, {len(misses)} misses in {seconds:.0f} s", flush=True)
        return MISS
    print(f"{label}: PASS, {len(chains)} chains of {min(len(trace.flops) for _, trace in chains)} to {longest} "
          f"flops shifted {bits} bits at their traced latency and polarity in {seconds:.0f} s", flush=True)
    return PASS


if __name__ == "__main__":
    sys.exit(main())
