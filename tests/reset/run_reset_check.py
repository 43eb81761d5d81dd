#!/usr/bin/env python3
# Reset check of both levels

import argparse
import re
import shlex
import subprocess
import sys
import threading
from pathlib import Path

PASS = 0
MISS = 1
CANNOT_RUN = 2

ROOT = Path(__file__).resolve().parents[2]

LEVELS = {
    "fallback_port": ["rtl/common", "rtl/port"],
    "fallback_switch": ["rtl/common", "rtl/port", "rtl/top"],
}
PACKAGE = "rtl/common/fallback_pkg.sv"
MACRO_MODELS = "rtl/macro_models"

# Control outputs by name, data buses and scan outputs left out
CHECKED = re.compile(r"valid|ready|req|done|error|resp|slot|phase")
UNCHECKED = re.compile(r"^scan_|data")

# Clock periods in ns by name, tried in order
CLOCKS = [
    (re.compile(r"^core_clk$"), 0.8889),
    (re.compile(r"^scan_clk$"), 10.0),
    (re.compile(r"clk_a$"), 1.28),
    (re.compile(r"clk_b$"), 2.56),
]
RESET = re.compile(r"rst_n$")

RESET_CYCLES = 40
RUN_CYCLES = 768

# The Integration notes release cfg_rst_n 16 core cycles after core_rst_n,
# because the AXI slave's synchronous reset needs cfg_clk, which a four-state
# simulation resolves only from the core reset's release.
CFG_RESET_DELAY = 16

# Power-on with leg B stopped, as the integration notes allow for the leg
# that is not selected. The transmit outputs must hold the idle block with
# tx_valid low from the second edge of leg A on, so they are checked from the
# third edge to the release. An unknown start hides a leg that gets no clock,
# because the first unknown clock edge takes the reset branch, so these runs
# start the design from random two-state values instead.
STOPPED_LEG = re.compile(r"clk_b$")
STOPPED_SEEDS = (1, 2, 3)
STOPPED_RESET_CYCLES = 300
IDLE_FROM_EDGE = 3
# At power-on the port clock starts within 32 core cycles, once the mux has
# cleared an enable that powered up set on a stopped leg, so the edges count
# from then.
IDLE_FROM_CORE_CYCLES = 32
IDLE_HEADER = "2'b10"
IDLE_DATA = "64'h0000_0000_0000_001E"

# The partition alone has no top to report that the free lists are full. The
# testbench raises switch_ready after the 256 cycles of the refill.
SWITCH_READY_CYCLE = 256


class CannotRun(Exception):
    pass


class Port:
    def __init__(self, direction, width, name):
        self.direction = direction
        self.width = width
        self.name = name

    def declaration(self):
        vector = f"[{self.width - 1}:0] " if self.width > 1 else ""
        return f"logic {vector}{self.name}"


def read_ports(source, module):
    """Read the ANSI port list of a module."""
    text = source.read_text()
    match = re.search(r"\bmodule\s+" + module + r"\b(.*?)\)\s*;", text, re.S)
    if not match:
        raise CannotRun(f"no port list of {module} in {source}")
    header = re.sub(r"/\*.*?\*/", " ", match.group(1), flags=re.S)
    header = re.sub(r"//[^\n]*", " ", header)
    header = re.sub(r"\bimport\s+[\w:*,\s]+;", " ", header)
    header = header.strip()
    if not header.startswith("("):
        raise CannotRun(f"unparsed header of {module}: {header[:60]}")
    ports = []
    direction = None
    width = 1
    for entry in header[1:].split(","):
        entry = " ".join(entry.split())
        full = re.fullmatch(r"(input|output)\s+(?:logic\s+|wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", entry)
        bare = re.fullmatch(r"(\w+)", entry)
        if full:
            direction = full.group(1)
            width = int(full.group(2)) - int(full.group(3)) + 1 if full.group(2) else 1
            ports.append(Port(direction, width, full.group(4)))
        elif bare and direction:
            ports.append(Port(direction, width, bare.group(1)))
        else:
            raise CannotRun(f"unparsed port declaration of {module}: '{entry}'")
    return ports


def clock_period(name):
    for pattern, period in CLOCKS:
        if pattern.search(name):
            return period
    return None


def transmit_groups(ports):
    """Find each transmit output group and the leg A clock of its port."""
    names = {port.name for port in ports}
    groups = []
    for port in ports:
        match = re.fullmatch(r"(\w*)tx_valid", port.name)
        if not match or port.direction != "output":
            continue
        prefix = match.group(1)
        clock = prefix + "clk_a" if prefix + "clk_a" in names else "port_clk_a"
        header, data = prefix + "tx_header", prefix + "tx_data"
        if clock not in names or header not in names or data not in names:
            raise CannotRun(f"no leg A clock, header or data beside {port.name}")
        groups.append((port.name, header, data, clock))
    if not groups:
        raise CannotRun("no transmit outputs found")
    return groups


def write_testbench(level, ports, path, stopped_leg):
    """Write the testbench of one level from its port list, with leg B stopped or running."""
    inputs = [port for port in ports if port.direction == "input"]
    outputs = [port for port in ports if port.direction == "output"]
    checked = [port for port in outputs if CHECKED.search(port.name) and not UNCHECKED.search(port.name)]
    if not checked:
        raise CannotRun(f"no control output of {level} matches the patterns")
    clocks = []
    resets = []
    for port in inputs:
        if "clk" in port.name:
            period = clock_period(port.name)
            if period is None or port.width != 1:
                raise CannotRun(f"no period for the clock input {port.name} of {level}")
            clocks.append((port.name, period))
        elif RESET.search(port.name):
            resets.append(port.name)
    if "core_clk" not in [name for name, _ in clocks]:
        raise CannotRun(f"{level} has no core_clk input")
    held = [port for port in inputs if port.name not in [name for name, _ in clocks] + resets]
    groups = transmit_groups(ports) if stopped_leg else []
    reset_cycles = STOPPED_RESET_CYCLES if stopped_leg else RESET_CYCLES

    lines = [
        f"// Reset check testbench of {level}",
        "",
        "`timescale 1ns/1ps",
        "",
        "module reset_check_tb;",
        "",
        f"  localparam int RESET_CYCLES = {reset_cycles};",
        f"  localparam int RUN_CYCLES = {RUN_CYCLES};",
        f"  localparam int SWITCH_READY_CYCLE = {SWITCH_READY_CYCLE};",
        f"  localparam int IDLE_FROM_EDGE = {IDLE_FROM_EDGE};",
        "",
    ]
    lines += [f"  {port.declaration()};" for port in ports]
    lines += [
        "",
        "  logic checking = 1'b0;",
        "  logic in_reset = 1'b1;",
        "  int   errors = 0;",
        "",
        f"  {level} dut (",
    ]
    lines += [f"    .{port.name} ({port.name})," for port in ports]
    lines[-1] = lines[-1].rstrip(",")
    lines += ["  );", ""]

    # Clocks, each with its own phase
    lines.append("  // Run every clock from the start")
    for index, (name, period) in enumerate(clocks):
        offset = 0.037 + 0.113 * index
        if stopped_leg and STOPPED_LEG.search(name):
            lines += [f"  initial {name} = 1'b0;", ""]
            continue
        lines += [
            "  initial begin",
            f"    {name} = 1'b0;",
            f"    #({offset % period:.3f});",
            f"    forever #({period / 2:.5f}) {name} = ~{name};",
            "  end",
            "",
        ]

    # Output checks
    lines += [
        "  // Check the control outputs",
        "  int misses [string];",
        "",
        "  task automatic miss(input string name, input string value);",
        "    errors++;",
        "    if (!misses.exists(name)) begin",
        "      misses[name] = 0;",
        "      $display(\"MISS at %0.3f ns: %s is %s\", $realtime, name, value);",
        "    end",
        "    misses[name]++;",
        "  endtask",
        "",
        "  task automatic check_outputs();",
    ]
    for port in checked:
        lines += [
            f"    if ($isunknown({port.name})) begin",
            f"      miss(\"{port.name}\", $sformatf(\"%b\", {port.name}));",
            "    end",
        ]
    lines += [
        "  endtask",
        "",
        "  always @(negedge core_clk) begin",
        "    if (checking) begin",
        "      check_outputs();",
        "    end",
        "  end",
        "",
        "  always @(" + " or ".join(port.name for port in checked) + ") begin",
        "    if (checking) begin",
        "      check_outputs();",
        "    end",
        "  end",
        "",
    ]

    # Idle transmit outputs during the reset, from the given edge of leg A
    for valid, header, data, clock in groups:
        lines += [
            "  initial begin",
            f"    repeat ({IDLE_FROM_CORE_CYCLES}) @(posedge core_clk);",
            f"    repeat (IDLE_FROM_EDGE) @(posedge {clock});",
            "    while (in_reset) begin",
            f"      @(negedge {clock});",
            f"      if (in_reset && ({valid} !== 1'b0 || {header} !== {IDLE_HEADER} || {data} !== {IDLE_DATA})) begin",
            f"        miss(\"{valid} in reset\", $sformatf(\"%b with %b %h\", {valid}, {header}, {data}));",
            "      end",
            "    end",
            "  end",
            "",
        ]

    # Reset sequence
    lines += [
        "  initial begin",
        "    // Assert every reset and hold the other inputs",
    ]
    lines += [f"    {name} = 1'b0;" for name in resets]
    lines += [f"    {port.name} = '0;" for port in held]
    lines += [
        f"    $display(\"{level}: resets {', '.join(resets)} asserted, "
        + ("registers random, leg B stopped" if stopped_leg else "registers unknown") + "\");",
        f"    $display(\"{level}: checking {len(checked)} of {len(outputs)} outputs: "
        + ", ".join(port.name for port in checked) + "\");",
        "    repeat (RESET_CYCLES) @(posedge core_clk);",
        "",
        "    // Release the resets in the documented order",
    ]
    lines += [f"    {name} <= 1'b1;" for name in resets if name != "cfg_rst_n"]
    if "cfg_rst_n" in resets:
        lines += [
            f"    repeat ({CFG_RESET_DELAY}) @(posedge core_clk);",
            "    cfg_rst_n <= 1'b1;",
        ]
    lines += [
        "    in_reset = 1'b0;",
        "    @(posedge core_clk);",
        "    $display(\"%0.3f ns: resets released, checking\", $realtime);",
        "    checking = 1'b1;",
        "    check_outputs();",
        "",
        "    // Run on with the inputs idle",
        "    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin",
        "      @(posedge core_clk);",
    ]
    if "switch_ready" in [port.name for port in held]:
        lines += [
            "      if (cycle == SWITCH_READY_CYCLE) begin",
            "        switch_ready <= 1'b1;",
            "        $display(\"%0.3f ns: switch_ready raised\", $realtime);",
            "      end",
        ]
    lines += [
        "      if (cycle % 128 == 0) begin",
        "        $display(\"%0.3f ns: %0d core cycles after the release, %0d misses\", $realtime, cycle, errors);",
        "      end",
        "    end",
        "",
        "    // Report",
        "    if (errors == 0) begin",
        "      $display(\"RESET CHECK PASS\");",
        "    end else begin",
        "      foreach (misses[name]) begin",
        "        $display(\"%s missed at %0d checks\", name, misses[name]);",
        "      end",
        "      $display(\"RESET CHECK FAIL: %0d misses\", errors);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))
    return checked


def drop_reset(source, register, work):
    """Copy an RTL file with the reset assignment of one register removed."""
    lines = source.read_text().splitlines(keepends=True)
    in_reset = False
    for index, line in enumerate(lines):
        if re.match(r"\s*if\s*\(\s*\w*reset\w*\s*\)\s*begin\b", line):
            in_reset = True
        elif in_reset and re.match(r"\s*end\b", line):
            in_reset = False
        elif in_reset and re.match(r"\s*" + re.escape(register) + r"\s*<=", line):
            del lines[index]
            copy = work / source.name
            copy.write_text("".join(lines))
            print(f"reset-check: {copy} is {source.relative_to(ROOT)} without the reset of {register}", flush=True)
            return copy
    raise CannotRun(f"no reset assignment of {register} in {source}")


def simulate(command, timeout):
    """Run one simulation, echo its lines and return them with the exit code."""
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        raise CannotRun(f"the simulator did not start: {error}")
    watchdog = threading.Timer(timeout, process.kill)
    watchdog.start()
    lines = []
    for line in process.stdout:
        lines.append(line.rstrip("\n"))
        print("  " + lines[-1], flush=True)
    process.wait()
    timed_out = not watchdog.is_alive()
    watchdog.cancel()
    if timed_out:
        raise CannotRun(f"the simulation ran over {timeout} s")
    return lines, process.returncode


def main():
    parser = argparse.ArgumentParser(description="Reset check of both levels")
    parser.add_argument("--simulator", required=True, help="simulator command, such as the make variable simulate")
    parser.add_argument("--work", required=True, type=Path, help="folder for testbenches and file lists")
    parser.add_argument("--level", action="append", choices=sorted(LEVELS), help="level to check, all by default")
    parser.add_argument("--drop-reset", metavar="FILE:REGISTER",
                        help="check a copy of FILE in which REGISTER has lost its reset")
    parser.add_argument("--timeout", type=int, default=300, help="seconds allowed for each level")
    args = parser.parse_args()

    failed = []
    try:
        args.work.mkdir(parents=True, exist_ok=True)
        replaced = {}
        if args.drop_reset:
            name, _, register = args.drop_reset.partition(":")
            source = (ROOT / name).resolve()
            if not source.is_file() or not register:
                raise CannotRun(f"cannot read '{args.drop_reset}' as FILE:REGISTER")
            replaced[source] = drop_reset(source, register, args.work)

        for level in args.level or list(LEVELS):
            level_dir = args.work / level
            level_dir.mkdir(exist_ok=True)
            top_source = ROOT / LEVELS[level][-1] / f"{level}.sv"
            if not top_source.is_file():
                raise CannotRun(f"{top_source} is missing")
            ports = read_ports(top_source, level)

            # Package first, then the RTL and the macro models
            package = ROOT / PACKAGE
            files = [package]
            for folder in LEVELS[level] + [MACRO_MODELS]:
                files += [path for path in sorted((ROOT / folder).glob("*.sv")) if path != package]
            files = [replaced.get(path.resolve(), path) for path in files]

            # Every clock running from an unknown start, then leg B stopped from random starts
            cases = [(level, False, [])]
            cases += [(f"{level} with leg B stopped, seed {seed}", True,
                       [f"--two-state=random:{seed}", "--two-state-module", level]) for seed in STOPPED_SEEDS]
            for case, stopped_leg, start_options in cases:
                case_dir = level_dir / ("leg_b_stopped" if stopped_leg else "clocks_running")
                case_dir.mkdir(exist_ok=True)
                testbench = case_dir / "reset_check_tb.sv"
                write_testbench(level, ports, testbench, stopped_leg)
                file_list = case_dir / "files.f"
                file_list.write_text("\n".join(str(path.resolve()) for path in files + [testbench]) + "\n")

                print(f"reset-check: {case}", flush=True)
                command = shlex.split(args.simulator) + ["-f", str(file_list), "--top", "reset_check_tb"]
                lines, exit_code = simulate(command + start_options, args.timeout)

                # The verdict decides, because an RTL assertion that fires while
                # the reset is still unknown also ends the run with an error code
                if exit_code != 0:
                    print(f"reset-check: the simulator ended {case} with exit code {exit_code}", flush=True)
                if "RESET CHECK PASS" in lines:
                    print(f"reset-check: {case} passed", flush=True)
                elif any(line.startswith("RESET CHECK FAIL") for line in lines):
                    print(f"reset-check: {case} FAILED", flush=True)
                    failed.append(case)
                else:
                    raise CannotRun(f"the simulation of {case} printed no verdict")
    except CannotRun as error:
        print(f"reset-check: cannot run: {error}", flush=True)
        return CANNOT_RUN

    if failed:
        print("reset-check: FAIL, control outputs unknown after reset or not idle during it in " + ", ".join(failed),
              flush=True)
        return MISS
    print("reset-check: PASS, every control output known after reset", flush=True)
    return PASS


if __name__ == "__main__":
    sys.exit(main())
