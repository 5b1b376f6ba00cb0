#!/usr/bin/env python3
"""Four-state simulation of brayer_te after reset, with the strip on and with it off."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
CELL_GROUPS = ("AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020", "SEQ_RVT_TT_220101", "SIMPLE_RVT_TT_201020")
MACROS = ("fakeram_256x64", "fakeregfile_128x64")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
NET_BIT = re.compile(r"^(\\\S+|[A-Za-z_]\w*)(\s*\[\d+\])?$")
STRIP_UNIT = re.compile(r"^\\u_link[23]\.")
RUNS = ("normal", "strip_off")


class Failure(Exception):
    pass


def pin_directions(lef_dir):
    """Output pins of every cell and macro, from the platform's LEFs."""
    outputs = {}
    lefs = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + [f"{name}.lef" for name in MACROS]
    for lef in lefs:
        path = os.path.join(lef_dir, lef)
        if not os.path.isfile(path):
            raise Failure(f"{path} does not exist")
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT" and master and pin:
                    outputs[master].add(pin)
    return outputs


def prepare(netlist, out, lef_dir):
    with open(netlist) as handle:
        text = handle.read()
    if not re.search(r"^\s*module\s+brayer_te\b", text, re.M):
        raise Failure(f"{netlist} has no module brayer_te")

    # the platform ships behavioural models for RVT only, and each threshold voltage has the same function
    text = re.sub(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b", r"\1_R", text)
    with open(os.path.join(out, "netlist.v"), "w") as handle:
        handle.write(text)

    # every net that a cell of link 2 or 3 drives
    outputs = pin_directions(lef_dir)
    forces = []
    cells = 0
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign") or not STRIP_UNIT.match(name):
            continue
        if master not in outputs:
            raise Failure(f"{name.strip()} is of {master}, which no LEF of the platform names")
        cells += 1
        for pin, expression in CONNECTION.findall(body):
            if pin not in outputs[master] or not expression:
                continue
            parts = expression[1:-1].split(",") if expression.startswith("{") else [expression]
            for part in parts:
                match = NET_BIT.match(part.strip())
                if not match:
                    raise Failure(f"unparsed connection {name.strip()}.{pin}: {part.strip()}")
                net = match.group(1) + (" " + match.group(2).strip() if match.group(2) else " ")
                forces.append(f"      force dut.{net} = 1'bx;")
    if cells == 0:
        raise Failure(f"{netlist} has no cell of u_link2 or u_link3")
    with open(os.path.join(out, "strip_forces.vh"), "w") as handle:
        handle.write("\n".join(forces) + "\n")
    return cells, len(forces)


def prepare_rtl(root, out):
    with open(os.path.join(root, "design.json")) as handle:
        design = json.load(handle)
    files = [os.path.join(root, name) for name in design["files"]]
    link = os.path.join(root, "rtl/cport_link.sv")
    with open(link) as handle:
        ports = re.findall(r"^\s*output\s+logic\s*(?:\[[^]]*\]\s*)?(\w+)\s*,?\s*$", handle.read(), re.M)
    if not ports:
        raise Failure(f"no output port found in {link}")
    forces = [f"      force dut.{unit}.{port} = 'x;" for unit in ("u_link2", "u_link3") for port in ports]
    with open(os.path.join(out, "strip_forces.vh"), "w") as handle:
        handle.write("\n".join(forces) + "\n")
    return files, len(forces)


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} ran past {timeout} s (log {log})")
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", choices=("netlist", "rtl"), default="netlist")
    parser.add_argument("--netlist", default="build/flow/synth/brayer_te.v")
    parser.add_argument("--root", default=".", help="the project's root, for the RTL and design.json")
    parser.add_argument("--out", default="build/owncheck/fourstate")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    args = parser.parse_args()
    results = {}
    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} is not on PATH")
        if "FLOW_HOME" not in os.environ:
            raise Failure("FLOW_HOME is not set")
        if args.source == "netlist" and not os.path.isfile(args.netlist):
            raise Failure(f"{args.netlist} does not exist")
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
        os.makedirs(args.out, exist_ok=True)
        for stale in ["fourstate.vvp"] + [f"{name}.log" for name in RUNS]:
            if os.path.exists(os.path.join(args.out, stale)):
                os.remove(os.path.join(args.out, stale))

        started = time.time()
        if args.source == "netlist":
            subject = args.netlist
            cells, forces = prepare(args.netlist, args.out, os.path.join(platform, "lef"))
            sources = [os.path.join(args.out, "netlist.v")]
            print(f"fourstate: {subject}, {forces} nets forced unknown from {cells} cells of links 2 and 3 in the strip_off run")
        else:
            subject = "the RTL"
            sources, forces = prepare_rtl(args.root, args.out)
            print(f"fourstate: {subject}, {forces} output ports of u_link2 and u_link3 forced unknown in the strip_off run")

        # cell models read where the platform keeps them
        models = [os.path.join(platform, "verilog/stdcell", f"asap7sc7p5t_{group}.v") for group in CELL_GROUPS]
        vvp = os.path.join(args.out, "fourstate.vvp")
        command = ["iverilog", "-g2012", "-s", "fourstate_tb", "-I", args.out, "-o", vvp,
                   os.path.join(HERE, "fourstate_tb.sv"), os.path.join(HERE, "macro_models.v")] + sources + models
        compile_log = os.path.join(args.out, "compile.log")
        if run(command, compile_log, args.timeout) != 0 or not os.path.isfile(vvp):
            with open(compile_log) as handle:
                errors = [line.strip() for line in handle if "error" in line]
            raise Failure(f"iverilog failed: {errors[0] if errors else 'no error line'} (log {compile_log})")
        print(f"fourstate: compiled in {time.time() - started:.0f} s")

        for name in RUNS:
            started = time.time()
            log = os.path.join(args.out, f"{name}.log")
            code = run(["vvp", "-n", vvp] + (["+strip_off"] if name == "strip_off" else []), log, args.timeout)
            with open(log) as handle:
                lines = handle.read().splitlines()
            verdicts = [line for line in lines if line.startswith("FOURSTATE ")]
            summary = [line for line in lines if line.startswith("run ")]
            for line in lines:
                if line.startswith("unknown "):
                    print(f"  {name}: {line}")
            if code != 0 or len(verdicts) != 1 or len(summary) != 1:
                results[name] = f"FAIL, the simulation did not finish with one verdict (exit {code}, log {log})"
            else:
                results[name] = f"{verdicts[0].split(' ', 1)[1]}; {summary[0]} ({time.time() - started:.0f} s)"
            print(f"fourstate: {name} run {results[name]}")
    except (OSError, ValueError, KeyError, Failure) as error:
        print(f"fourstate: FAIL, cannot run: {error}")
        return 2

    failed = [name for name in RUNS if not results[name].startswith("PASS")]
    if failed:
        print(f"fourstate: FAIL in the {' and '.join(failed)} run of {subject}")
        return 1
    print(f"fourstate: PASS, no control output unknown after reset in either run of {subject}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
