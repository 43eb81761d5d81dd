#!/usr/bin/env python3
# Port clock mux pulse check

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
TESTBENCH = Path(__file__).resolve().parent / "port_clock_mux_tb.sv"
MUX = ROOT / "rtl/port/port_clock_mux.sv"
WRAPPERS = [ROOT / "rtl/common" / name for name in ("clock_mux2.sv", "clock_and2.sv", "sync_2ff.sv", "reset_sync.sv")]

# Offsets of leg B from leg A in ps, odd values spread over a period of leg A
LEG_B_OFFSETS = [83, 241, 383, 559, 701, 857, 1013, 1171]


class CannotRun(Exception):
    pass


def direct_select_copy(work):
    """Write a copy of the mux whose output mux takes the select directly."""
    text = MUX.read_text()
    pattern = re.compile(r"(clock_mux2\s+u_leg_mux\s*\(.*?\.select\s*\()\s*leg_enable\[1\]\s*(\))", re.S)
    text, count = pattern.subn(r"\1select\2", text)
    if count != 1:
        raise CannotRun("the select of u_leg_mux was not found in " + str(MUX))
    copy = work / "port_clock_mux.sv"
    copy.write_text(text)
    return copy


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
    parser = argparse.ArgumentParser(description="Port clock mux pulse check")
    parser.add_argument("--simulator", required=True, help="simulator command, such as the make variable simulate")
    parser.add_argument("--work", required=True, type=Path, help="folder for file lists and copies")
    parser.add_argument("--direct-select", action="store_true",
                        help="check a copy of the mux whose select drives its output mux directly")
    parser.add_argument("--timeout", type=int, default=120, help="seconds allowed for each run")
    args = parser.parse_args()

    label = "mux-pulse" + (" (direct select)" if args.direct_select else "")
    try:
        args.work.mkdir(parents=True, exist_ok=True)
        for path in WRAPPERS + [MUX, TESTBENCH]:
            if not path.is_file():
                raise CannotRun(f"{path} is missing")
        mux = direct_select_copy(args.work) if args.direct_select else MUX
        file_list = args.work / "files.f"
        file_list.write_text("\n".join(str(path) for path in WRAPPERS + [mux, TESTBENCH]) + "\n")

        # Run once for each offset of leg B
        failed = []
        for run, offset in enumerate(LEG_B_OFFSETS, start=1):
            print(f"{label}: run {run} of {len(LEG_B_OFFSETS)}, leg B {offset} ps after leg A", flush=True)
            command = shlex.split(args.simulator) + ["-f", str(file_list), "--top", "port_clock_mux_tb",
                                                     f"+seed={run}", f"+leg_b_start_ps={offset}"]
            lines, exit_code = simulate(command, args.timeout)
            if exit_code != 0:
                print(f"{label}: the simulator ended with exit code {exit_code}", flush=True)
            if "MUX PULSE PASS" in lines:
                continue
            if any(line.startswith("MUX PULSE FAIL") for line in lines):
                failed.append(offset)
                continue
            raise CannotRun(f"run {run} printed no verdict")
    except CannotRun as error:
        print(f"{label}: cannot run: {error}", flush=True)
        return CANNOT_RUN

    if failed:
        print(f"{label}: FAIL, short pulses or unknown output with leg B at "
              + ", ".join(f"{offset} ps" for offset in failed), flush=True)
        return MISS
    print(f"{label}: PASS, {len(LEG_B_OFFSETS)} runs without a pulse under 600 ps or an unknown output", flush=True)
    return PASS


if __name__ == "__main__":
    sys.exit(main())
