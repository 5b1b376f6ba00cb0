#!/usr/bin/env python3
"""Run one of the netlist simulations of brayer_te (scan, power or mbist) in Icarus Verilog."""

import argparse
import os
import re
import subprocess
import sys
import time

import netlist_prepare

ROOT = netlist_prepare.ROOT
# runs of one check that go in parallel, each with its name, plusargs and the cycles that it simulates on the
# final netlist of f7b058f (the scan's follow from the chain record)
RUNS = {"scan": [("shift", [], None)], "power": [("power-down", [], 3908)],
        "mbist": [("strip on", ["+run=1"], 50207), ("strip isolated", ["+run=2"], 34847)]}
# scan_tb shifts this many bits after the longest chain's length
SCAN_PATTERN_BITS = 256
# seconds to load a run and seconds per simulated cycle, measured on that netlist with two runs at a time
COSTS = {"scan": (17, 0.104), "power": (18, 0.035), "mbist": (17, 0.0141)}
# the MBIST run with the strip isolated has taken from 332 s alone to 27 minutes beside signoff on this
# kind of machine, so a run is stopped at ten times its measured time
MARGIN = 10.0
BENCHES = {
    "scan": ("scan_tb", ["tb/netlist/scan_tb.v"]),
    "power": ("power_tb", ["tb/netlist/power_tb.v", "tb/netlist/link_device.v", "tb/netlist/host_memory.v",
                           "tb/valid_ready_checker.sv"]),
    "mbist": ("mbist_tb", ["tb/netlist/mbist_tb.v"]),
}


class Failure(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} ran past {timeout} s, see {log}")
        except FileNotFoundError:
            raise Failure(f"{command[0]} is not installed")
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=sorted(BENCHES))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", help="chain record of the scan stage")
    parser.add_argument("--case", help="bad case of tests/cases/netlist, applied to a copy of the netlist")
    parser.add_argument("--seed", type=int, default=1, help="seed of the power-on state")
    parser.add_argument("--macros", nargs="+", default=["tb/fourstate/macro_models.v"])
    parser.add_argument("--limit-scale", type=float, default=1.0,
                        help="factor on every run's time limit (a small one shows that the limit stops a run)")
    options = parser.parse_args()

    out = os.path.abspath(options.out)
    os.makedirs(out, exist_ok=True)
    netlist = options.netlist
    if options.check == "scan" and not options.chains:
        raise Failure("the scan simulation needs the chain record (--chains)")
    if options.case:
        netlist = os.path.join(out, "broken.v")
        command = [sys.executable, os.path.join(ROOT, "scripts/netlist_break.py"), "--netlist", options.netlist,
                   "--case", options.case, "--out", netlist] + (["--chains", options.chains] if options.chains else [])
        if run(command, os.path.join(out, "break.log"), 600) != 0:
            raise Failure(f"the bad case could not be made, see {out}/break.log")
        with open(os.path.join(out, "break.log")) as handle:
            print(handle.read().strip())

    for line in netlist_prepare.prepare(netlist, out, chains=options.chains if options.check == "scan" else None,
                                        strip_force=options.check == "power",
                                        state_seed=options.seed if options.check != "scan" else None):
        print(line)

    top, benches = BENCHES[options.check]
    with open(os.path.join(out, "models.f")) as handle:
        models = handle.read().split()
    command = ["iverilog", "-g2012", "-I", out, "-o", os.path.join(out, "sim.vvp"), "-s", top] + benches
    command += [os.path.join(out, "netlist.v")] + models + options.macros
    if run(command, os.path.join(out, "compile.log"), 1200) != 0:
        with open(os.path.join(out, "compile.log")) as handle:
            errors = [line for line in handle if "error" in line.lower()]
        raise Failure(f"iverilog failed: {''.join(errors[:5]).strip()}")

    arguments = []
    chain_cycles = None
    if options.check == "scan":
        with open(os.path.join(out, "chains.args")) as handle:
            arguments = handle.read().split()
        chain_cycles = max(int(value) for value in re.findall(r"\+length\d+=(\d+)", " ".join(arguments)))
        chain_cycles += SCAN_PATTERN_BITS
    load, per_cycle = COSTS[options.check]

    # line-buffered, so that a run stopped at its limit leaves its log
    runs = []
    for index, (name, extra, cycles) in enumerate(RUNS[options.check]):
        cycles = cycles or chain_cycles
        limit = MARGIN * options.limit_scale * (load + cycles * per_cycle)
        print(f"{name}: {cycles} cycles expected, limit {limit:.0f} s")
        log = os.path.join(out, f"sim{index}.log")
        command = ["stdbuf", "-oL", "vvp", "-n", os.path.join(out, "sim.vvp")] + arguments + extra
        process = subprocess.Popen(command, stdout=open(log, "w"), stderr=subprocess.STDOUT, cwd=ROOT)
        runs.append((name, log, process, time.monotonic(), cycles, limit))

    seconds = {}
    while len(seconds) < len(runs):
        time.sleep(1)
        for name, log, process, started, cycles, limit in runs:
            if name in seconds:
                continue
            elapsed = time.monotonic() - started
            if process.poll() is not None:
                seconds[name] = elapsed
            elif elapsed > limit:
                for other in runs:
                    other[2].kill()
                    other[2].wait()
                message = (f"{name}: stopped after {elapsed:.0f} s at its limit, which is {MARGIN:g} x ({load} s to "
                           f"load + {cycles} cycles x {per_cycle} s) x {options.limit_scale:g}")
                with open(log, "a") as handle:
                    handle.write(message + "\n")
                raise Failure(f"vvp of {message}, see {log}")

    verdicts = []
    figures = []
    for name, log, process, _, _, _ in runs:
        with open(log) as handle:
            lines = [line.rstrip("\n") for line in handle]
        simulated = [int(line.split()[1]) for line in lines if re.match(r"^simulated \d+ cycles", line)]
        figure = f"{name}: {simulated[-1] if simulated else 'unknown'} cycles in {seconds[name]:.0f} s"
        with open(log, "a") as handle:
            handle.write(figure + "\n")
        figures.append(figure)
        for line in lines:
            if re.match(r"^(ERROR|chain \d|strip |link \d|FIGURE|cycle \d|\d+ cycles)", line):
                print(line)
        print(figure)
        found = [line for line in lines if line.startswith(f"NETLIST {options.check.upper()} ")]
        if process.returncode != 0 or not found or not simulated:
            raise Failure(f"vvp ended with status {process.returncode} and no verdict, see {log}")
        verdicts.append(found[-1])
    figures = "; ".join(figures)
    failed = [verdict for verdict in verdicts if verdict != f"NETLIST {options.check.upper()} PASS"]
    if not failed:
        print(f"netlist {options.check}: PASS on {options.netlist} ({figures})")
        return 0
    details = "; ".join(verdict[len(f"NETLIST {options.check.upper()} FAIL"):].strip(" ()") for verdict in failed)
    print(f"netlist {options.check}: FAIL ({details}) on {options.netlist} ({figures})")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    # anything but the simulation's own verdict is an error, never a pass or a plain fail
    except Exception as error:
        print(f"netlist {sys.argv[1] if len(sys.argv) > 1 else ''}: ERROR, {type(error).__name__}: {error}")
        sys.exit(2)
