#!/usr/bin/env python3
"""Prepare a gate-level netlist of brayer_te for the project's own netlist simulations."""

import argparse
import glob
import json
import os
import random
import re
import sys

PLATFORM_MODELS = "platforms/asap7/verilog/stdcell"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# read for the macros' pin directions only
MACRO_MODELS = [os.path.join(ROOT, "tb/models/fakeram_256x64.v"), os.path.join(ROOT, "tb/models/fakeregfile_128x64.v")]
THRESHOLD = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
# the nets inside the platform's flop models that feed their UDPs, forced once to set a power-on state
FLOP_STATE = {"SDFH": ("delayed_CLK", "int_fwire_d"), "SDFL": ("int_fwire_clk", "int_fwire_d"),
              "DFFHQN": ("delayed_CLK", "int_fwire_d"), "DFFLQN": ("int_fwire_clk", "int_fwire_d")}
MACRO_ROWS = {"fakeram_256x64": 256, "fakeregfile_128x64": 128}
STRIP_INSTANCE = re.compile(r"^(u_link2|u_link3)(\.|_port_gate\.)")
TOKEN = re.compile(r"\s*(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S)", re.S)


class Failure(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def model_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.groups()
            pins = set()
            for declaration in re.finditer(r"\boutput\b([^;)]*)", body):
                for part in declaration.group(1).split(","):
                    words = re.sub(r"\[[^\]]*\]", " ", part).split()
                    if not words:
                        continue
                    if words[0] in ("input", "inout", "output"):
                        break
                    if words[-1] not in ("reg", "wire", "logic"):
                        pins.add(words[-1])
            outputs[name] = pins
    return outputs


def tokens(text):
    position = 0
    found = []
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise Failure(f"unparsed netlist text near: {text[position:position + 80]!r}")
            return found
        found.append(match.group(1).rstrip() if match.group(1).startswith("\\") else match.group(1))
        position = match.end()


def split_statements(text):
    items = tokens(strip_comments(text))
    statement = []
    for item in items:
        if item == ";":
            yield statement
            statement = []
        else:
            statement.append(item)
    if statement:
        yield statement


def net_references(expression):
    """Nets named by a pin expression, as written in the netlist."""
    nets = []
    index = 0
    while index < len(expression):
        item = expression[index]
        if item in "{},":
            index += 1
            continue
        if re.match(r"^\d+'", item) or item.isdigit():
            index += 1
            continue
        name = item
        if index + 1 < len(expression) and expression[index + 1] == "[":
            close = expression.index("]", index)
            name += "".join(expression[index + 1:close + 1])
            index = close + 1
        else:
            index += 1
        nets.append(name)
    return nets


def parse_netlist(path, top):
    with open(path) as handle:
        return parse_netlist_text(handle.read(), top)


def parse_netlist_text(text, top):
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not match:
        raise Failure(f"no module {top} in the netlist")
    instances = []
    assigns = []
    declarations = ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri")
    for statement in split_statements(match.group(1)):
        if not statement or statement[0] in declarations or statement[0] == "(":
            continue
        if statement[0] == "assign":
            assigns.append(statement[1:])
            continue
        if len(statement) < 3 or statement[2] != "(":
            raise Failure(f"unparsed netlist statement: {' '.join(statement[:12])}")
        cell, name = statement[0], statement[1]
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ",":
                index += 1
                continue
            if statement[index] != ".":
                raise Failure(f"instance {name}: positional connections are not read")
            pin = statement[index + 1]
            depth = 0
            start = index + 3
            end = start
            while True:
                if statement[end] == "(":
                    depth += 1
                elif statement[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = statement[start:end]
            index = end + 1
        instances.append((cell, name.lstrip("\\"), name, pins))
    return text, instances, assigns


def simulation_name(cell, models):
    if cell in models:
        return cell
    match = THRESHOLD.match(cell)
    if match and f"{match.group(1)}_ASAP7_75t_R" in models:
        return f"{match.group(1)}_ASAP7_75t_R"
    return None


def write_netlist(text, instances, models, path):
    renamed = {}
    missing = set()
    for cell, _, _, _ in instances:
        target = simulation_name(cell, models)
        if target is None:
            missing.add(cell)
        elif target != cell:
            renamed[cell] = target
    if missing:
        raise Failure(f"no simulation model for {', '.join(sorted(missing))}")
    # the platform models only the regular threshold; the other flavours are the same logic
    if renamed:
        pattern = re.compile(r"^(\s*)(%s)(\s)" % "|".join(re.escape(cell) for cell in sorted(renamed, key=len, reverse=True)), re.M)
        text = pattern.sub(lambda match: match.group(1) + renamed[match.group(2)] + match.group(3), text)
    with open(path, "w") as handle:
        handle.write(text)
    return len(renamed)


def hierarchical(net):
    return f"dut.{net} " if net.startswith("\\") else f"dut.{net}"


def write_strip_force(instances, outputs, path):
    forced = set()
    cells = 0
    for cell, plain, _, pins in instances:
        if not STRIP_INSTANCE.match(plain):
            continue
        cells += 1
        model = simulation_name(cell, outputs)
        for pin, expression in pins.items():
            if pin in outputs.get(model, ()):
                forced.update(net_references(expression))
    if cells == 0 or not forced:
        raise Failure("no instance of links 2 and 3 found to force")
    with open(path, "w") as handle:
        for net in sorted(forced):
            handle.write(f"force {hierarchical(net)}= 1'bx;\n")
    return cells, len(forced)


def write_state_init(instances, models, seed, path):
    draw = random.Random(seed)
    flops = []
    macros = []
    for cell, _, name, _ in instances:
        model = simulation_name(cell, models)
        kind = re.match(r"^(SDFH|SDFL|DFFHQN|DFFLQN)x", model or "")
        if kind:
            flops.append((f"dut.{name} ", FLOP_STATE[kind.group(1)]))
        elif cell in MACRO_ROWS:
            macros.append((f"dut.{name} ", MACRO_ROWS[cell]))
    with open(path, "w") as handle:
        handle.write("begin : state_init\n  integer row;\n  integer seed;\n")
        handle.write(f"  seed = {seed};\n")
        for scope, (clock, data) in flops:
            handle.write(f"  force {scope}.{data} = 1'b{draw.randint(0, 1)};\n  force {scope}.{clock} = 1'b0;\n")
        # a rising edge takes the forced data, and the clock is low again before anything is released,
        # so that no release makes an edge
        handle.write("  #0.001;\n")
        for scope, (clock, _) in flops:
            handle.write(f"  force {scope}.{clock} = 1'b1;\n")
        handle.write("  #0.001;\n")
        for scope, (clock, _) in flops:
            handle.write(f"  force {scope}.{clock} = 1'b0;\n")
        handle.write("  #0.001;\n")
        for scope, (clock, _) in flops:
            handle.write(f"  release {scope}.{clock};\n")
        handle.write("  #0.001;\n")
        for scope, (_, data) in flops:
            handle.write(f"  release {scope}.{data};\n")
        for scope, rows in macros:
            handle.write(f"  for (row = 0; row < {rows}; row = row + 1)\n"
                         f"    {scope}.mem[row] = {{$random(seed), $random(seed)}};\n")
        handle.write("end\n")
    return len(flops), len(macros)


def write_clock_force(instances, assigns, models, roots, path):
    loads = {}
    for cell, _, _, pins in instances:
        model = simulation_name(cell, models) or cell
        for pin, expression in pins.items():
            if pin not in models.get(model, ()):
                for net in net_references(expression):
                    loads.setdefault(net, []).append((model, pin, pins))
    for statement in assigns:
        if "=" in statement:
            split = statement.index("=")
            for source in net_references(statement[split + 1:]):
                for target in net_references(statement[:split]):
                    loads.setdefault(source, []).append(("assign", target, None))
    forced = {}
    pending = [(root, root, False) for root in roots]
    while pending:
        net, root, inverted = pending.pop()
        for model, pin, pins in loads.get(net, ()):
            if model == "assign":
                followers = [(pin, inverted)]
            elif re.match(r"^(BUF|HB\d|INV|CKINV)", model):
                flip = model.startswith(("INV", "CKINV"))
                followers = [(output, inverted ^ flip) for output in net_references(pins.get("Y", []))]
            elif re.match(r"^ICG", model) and pin == "CLK":
                # a gated clock is a root of its own, since its gate must act at the edge
                for output in net_references(pins.get("GCLK", [])):
                    pending.append((output, output, False))
                continue
            else:
                continue
            for follower, polarity in followers:
                if follower not in forced and follower not in roots:
                    forced[follower] = (root, polarity)
                    pending.append((follower, root, polarity))
    with open(path, "w") as handle:
        for net, (root, inverted) in sorted(forced.items()):
            handle.write(f"force {hierarchical(net)}= {'~' if inverted else ''}{hierarchical(root)};\n")
    return len(forced)


def write_chain_arguments(instances, chains_path, path):
    with open(chains_path) as handle:
        chains = json.load(handle)
    masters = {plain: cell for cell, plain, _, _ in instances}
    scan_cells = {plain for cell, plain, _, _ in instances if re.match(r"^SDF[HL]x", cell)}
    listed = set()
    arguments = []
    summary = []
    if sorted(chain["index"] for chain in chains) != list(range(8)):
        raise Failure(f"{chains_path}: chains {sorted(chain['index'] for chain in chains)}, expected 0 to 7")
    for chain in sorted(chains, key=lambda entry: entry["index"]):
        rising = 0
        falling = 0
        latches = 0
        if chain["length"] != len(chain["cells"]):
            raise Failure(f"chain {chain['index']}: length {chain['length']} but {len(chain['cells'])} cells")
        for name, _ in chain["cells"]:
            master = masters.get(name)
            if master is None:
                raise Failure(f"chain {chain['index']}: cell {name} is not in the netlist")
            if re.match(r"^SDFH", master):
                rising += 1
            elif re.match(r"^SDFL", master):
                if name != chain["cells"][-1][0]:
                    raise Failure(f"chain {chain['index']}: falling-edge flop {name} is not the last cell")
                falling += 1
            elif re.match(r"^DLLx", master):
                latches += 1
            else:
                raise Failure(f"chain {chain['index']}: cell {name} is a {master}, not a scan flop or lockup latch")
            listed.add(name)
        # a falling-edge flop at the end and a latch that is open while clk is low add no cycle
        invert = (rising + falling) % 2
        arguments.append(f"+length{chain['index']}={rising} +invert{chain['index']}={invert}")
        summary.append(f"chain {chain['index']}: {chain['length']} cells, {rising} rising, {falling} falling, "
                       f"{latches} latches, {'inverting' if invert else 'not inverting'}")
    unlisted = scan_cells - listed
    if unlisted:
        raise Failure(f"{len(unlisted)} scan flops on no chain of the record, for example {sorted(unlisted)[0]}")
    with open(path, "w") as handle:
        handle.write(" ".join(arguments) + "\n")
    return summary


def platform_models():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Failure("FLOW_HOME is not set")
    # dff.v repeats three flops of the SEQ file for Verilator, which cannot read UDPs
    folder = os.path.join(flow_home, PLATFORM_MODELS)
    platform = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v"))) + [os.path.join(folder, "empty.v")]
    if len(platform) < 2 or not all(os.path.isfile(path) for path in platform):
        raise Failure(f"no cell models under {folder}")
    return platform


def prepare(netlist, out, top="brayer_te", chains=None, strip_force=False, state_seed=None):
    """Write the simulation netlist and the generated inputs into out, and return what was done."""
    platform = platform_models()
    outputs = model_outputs(platform + MACRO_MODELS)
    text, instances, assigns = parse_netlist(netlist, top)
    os.makedirs(out, exist_ok=True)
    lines = []
    renamed = write_netlist(text, instances, outputs, os.path.join(out, "netlist.v"))
    lines.append(f"netlist: {len(instances)} instances, {renamed} cell types mapped onto the platform's RVT models")
    with open(os.path.join(out, "models.f"), "w") as handle:
        handle.write("\n".join(platform) + "\n")

    # buffers of the clock tree follow their root directly: in a simulation without delays a flop
    # late in the tree would otherwise take data that flops early in the tree launched at the same edge
    nets = write_clock_force(instances, assigns, outputs, ["clk", "tck"], os.path.join(out, "clock_force.vh"))
    lines.append(f"clock tree: {nets} nets follow clk, tck or their clock gate directly")
    if chains:
        lines.extend(write_chain_arguments(instances, chains, os.path.join(out, "chains.args")))
    if strip_force:
        cells, nets = write_strip_force(instances, outputs, os.path.join(out, "strip_force.vh"))
        lines.append(f"strip: {nets} nets driven by {cells} cells of links 2 and 3")
    if state_seed is not None:
        flops, macros = write_state_init(instances, outputs, state_seed, os.path.join(out, "state_init.vh"))
        lines.append(f"power-on state: {flops} flops and {macros} macros from seed {state_seed}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="brayer_te")
    parser.add_argument("--out", required=True, help="folder for the simulation netlist and generated inputs")
    parser.add_argument("--chains", help="chain record of the scan stage; writes chains.args")
    parser.add_argument("--strip-force", action="store_true", help="write strip_force.vh for links 2 and 3")
    parser.add_argument("--state-init", type=int, metavar="SEED",
                        help="write state_init.vh, a power-on state of every flop and macro row drawn from SEED")
    options = parser.parse_args()
    for line in prepare(options.netlist, options.out, options.top, options.chains, options.strip_force,
                        options.state_init):
        print(line)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"netlist_prepare: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)
