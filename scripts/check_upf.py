"""The power intent in UPF against the layout: domains, supplies and isolation."""

import argparse
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_strip_domain import (  # noqa: E402
    DEFAULT_DATABASE, Undecided, open_design, overlap_area, placed_box, region_boxes, show)
from check_slvt import physical_only  # noqa: E402

DEFAULT_UPF = "flow/brayer_te.upf"
DEFAULT_RTL = "rtl/brayer_te.sv"
STRIP_REGION = "strip"
LIBERTY_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA")
LIBERTY_VTS = ("LVT", "RVT", "SLVT")

# iso_clamp drives each AND's B from pass, the complement of its iso_enable input.
# Synthesis folds that inversion into the logic in front, so the net connected to
# iso_enable in the top level is gone from the netlist. The enable is traced to the
# wrapper's pass net instead, and the wrapper's connection is read from the RTL.
WRAPPER_MODULE = "iso_clamp"
WRAPPER_ENABLE = "iso_enable"
WRAPPER_PASS = "pass"
WRAPPER_DATA = "data_in"
# each data bit of the wrapper is one gate, g_bit[i].u_and in the flat netlist
WRAPPER_BIT = re.compile(r"^(\w+)\.g_bit\[(\d+)\]\.")
# a signal or an INSTANCE/PORT element, with a bit or part select
SIGNAL = re.compile(r"^(\w+)(?:\[(\d+)\])?$")
ELEMENT = re.compile(r"^(\w+)/(\w+)(?:\[(\d+)(?::(\d+))?\])?$")
TIED = "tie"
ISOLATING = ("-isolation_power_net", "-isolation_ground_net", "-clamp_value", "-isolation_signal",
             "-isolation_sense", "-location")

VALUE, LIST, FLAG, REPEAT = "value", "list", "flag", "repeat"
COMMANDS = {
    "create_supply_port": {},
    "create_power_domain": {"-elements": LIST, "-include_scope": FLAG},
    "create_supply_net": {"-domain": VALUE, "-reuse": FLAG},
    "connect_supply_net": {"-ports": LIST},
    "set_domain_supply_net": {"-primary_power_net": VALUE, "-primary_ground_net": VALUE},
    "set_isolation": dict({option: VALUE for option in ("-domain", "-applies_to") + ISOLATING},
                          **{"-elements": LIST, "-no_isolation": FLAG}),
    "add_port_state": {"-state": REPEAT},
    "create_pst": {"-supplies": LIST},
    "add_pst_state": {"-pst": VALUE, "-state": LIST},
}
REQUIRED = {
    "create_supply_net": ("-domain",),
    "connect_supply_net": ("-ports",),
    "set_domain_supply_net": ("-primary_power_net", "-primary_ground_net"),
    "set_isolation": ("-domain", "-applies_to"),
    "add_port_state": ("-state",),
    "create_pst": ("-supplies",),
    "add_pst_state": ("-pst", "-state"),
}


def plain(name):
    return name.replace("\\", "")


# upf reading

def split_words(text, number):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "{":
            depth = 0
            start = position
            while position < len(text):
                depth += {"{": 1, "}": -1}.get(text[position], 0)
                position += 1
                if depth == 0:
                    break
            if depth:
                raise Undecided(f"UPF line {number}: unbalanced braces")
            words.append(("list", text[start + 1:position - 1]))
            continue
        end = position
        while end < len(text) and not text[end].isspace():
            end += 1
        word = text[position:end]
        if re.search(r'[\[\]$;"{}#\\]', word):
            raise Undecided(f"UPF line {number}: cannot parse '{word}'")
        words.append(("word", word))
        position = end
    return words


def as_list(word, number):
    kind, text = word
    if kind == "word":
        return [text]
    items = text.split()
    # brackets only as a trailing select, as in {iso_enable[3]}
    if any(re.search(r'[\[\]$;"{}#\\]', re.sub(r"\[\d+(:\d+)?\]$", "", item)) for item in items):
        raise Undecided(f"UPF line {number}: cannot parse the list {{{text}}}")
    return items


def read_commands(path):
    if not os.path.isfile(path):
        raise Undecided(f"{path} does not exist")
    with open(path) as handle:
        lines = handle.read().split("\n")

    commands = []
    pending, first = "", None
    for number, line in enumerate(lines, 1):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        first = first or number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        words = split_words(pending + line, first)
        pending, start, first = "", first, None

        name = words[0][1]
        if words[0][0] != "word" or name not in COMMANDS:
            raise Undecided(f"UPF line {start}: unknown command '{name}'")
        spec = COMMANDS[name]
        positional, options = [], {}
        index = 1
        while index < len(words):
            kind, text = words[index]
            if kind == "word" and text.startswith("-"):
                if text not in spec:
                    raise Undecided(f"UPF line {start}: {name} has no option {text} here")
                if spec[text] == FLAG:
                    options[text] = True
                    index += 1
                    continue
                if index + 1 >= len(words):
                    raise Undecided(f"UPF line {start}: {text} has no value")
                value = words[index + 1]
                if spec[text] == VALUE:
                    items = as_list(value, start)
                    if len(items) != 1:
                        raise Undecided(f"UPF line {start}: {text} takes one value")
                    options[text] = items[0]
                elif spec[text] == LIST:
                    options[text] = as_list(value, start)
                else:
                    options.setdefault(text, []).append(as_list(value, start))
                if spec[text] != REPEAT and words[index:].count(words[index]) > 1:
                    raise Undecided(f"UPF line {start}: {text} given twice")
                index += 2
                continue
            positional.append(text if kind == "word" else None)
            index += 1
        if len(positional) != 1 or positional[0] is None:
            raise Undecided(f"UPF line {start}: {name} takes exactly one name")
        for option in REQUIRED.get(name, ()):
            if option not in options:
                raise Undecided(f"UPF line {start}: {name} without {option}")
        commands.append((start, name, positional[0], options))
    if pending:
        raise Undecided("the UPF ends in a continued line")
    return commands


class PowerIntent:
    def __init__(self, path):
        self.ports = []
        self.domains = {}
        self.nets = {}
        self.net_ports = {}
        self.isolations = []
        self.exemptions = []
        self.port_states = {}
        self.psts = {}
        self.pst_states = []
        for number, command, name, options in read_commands(path):
            try:
                getattr(self, command)(name, options)
            except Undecided as error:
                raise Undecided(f"UPF line {number}: {error}")
        self.settle()

    def create_supply_port(self, name, options):
        if name in self.ports:
            raise Undecided(f"supply port {name} is created twice")
        self.ports.append(name)

    def create_power_domain(self, name, options):
        if name in self.domains:
            raise Undecided(f"domain {name} is created twice")
        if ("-elements" in options) == ("-include_scope" in options):
            raise Undecided(f"domain {name} needs either -elements or -include_scope")
        self.domains[name] = {"elements": options.get("-elements"), "power": None, "ground": None}

    def create_supply_net(self, name, options):
        domain = self.domain(options["-domain"])
        if ("-reuse" in options) != (name in self.nets):
            raise Undecided(f"supply net {name} is {'not yet' if name not in self.nets else 'already'} created")
        self.nets.setdefault(name, []).append(domain)

    def connect_supply_net(self, name, options):
        self.net(name)
        for port in options["-ports"]:
            if port not in self.ports:
                raise Undecided(f"{port} is no supply port")
            self.net_ports.setdefault(name, []).append(port)

    def set_domain_supply_net(self, name, options):
        domain = self.domains[self.domain(name)]
        if domain["power"] is not None:
            raise Undecided(f"domain {name} is given its supplies twice")
        domain["power"] = self.net(options["-primary_power_net"], name)
        domain["ground"] = self.net(options["-primary_ground_net"], name)

    def set_isolation(self, name, options):
        strategy = {key.lstrip("-"): value for key, value in options.items()}
        strategy["name"] = name
        self.domain(strategy["domain"])
        if any(other["name"] == name for other in self.isolations + self.exemptions):
            raise Undecided(f"isolation strategy {name} is defined twice")
        if strategy["applies_to"] != "outputs":
            raise Undecided(f"-applies_to {strategy['applies_to']} is not checked, only outputs")

        # without -elements a strategy takes the whole domain, and one naming elements takes precedence
        elements = strategy.get("elements")
        if elements is None:
            if strategy.get("no_isolation"):
                raise Undecided(f"{name} exempts the whole domain; only exemptions of named elements are checked")
            if any(other["domain"] == strategy["domain"] and other.get("elements") is None
                   for other in self.isolations):
                raise Undecided(f"domain {strategy['domain']} has a second strategy without -elements")
        else:
            if not elements:
                raise Undecided(f"-elements of {name} is empty")
            for element in elements:
                if not ELEMENT.match(element):
                    raise Undecided(f"element {element} of {name} is not checked, "
                                    f"only INSTANCE/PORT with or without a select")
                if elements.count(element) > 1 or any(element in (other.get("elements") or ())
                                                      for other in self.isolations + self.exemptions):
                    raise Undecided(f"element {element} is named twice")

        # an exemption gives no isolation supply, clamp or signal
        if strategy.get("no_isolation"):
            given = [option for option in ISOLATING if option in options]
            if given:
                raise Undecided(f"{name} has -no_isolation and {', '.join(given)}")
            self.exemptions.append(strategy)
            return
        missing = [option for option in ISOLATING if option not in options]
        if missing:
            raise Undecided(f"{name} has neither -no_isolation nor {', '.join(missing)}")
        self.net(strategy["isolation_power_net"])
        self.net(strategy["isolation_ground_net"])
        if strategy["location"] != "parent":
            raise Undecided(f"-location {strategy['location']} is not checked, only parent")
        if strategy["isolation_sense"] not in ("high", "low"):
            raise Undecided(f"-isolation_sense {strategy['isolation_sense']} is neither high nor low")
        if strategy["clamp_value"] not in ("0", "1"):
            raise Undecided(f"-clamp_value {strategy['clamp_value']} is not checked, only 0 and 1")
        if not SIGNAL.match(strategy["isolation_signal"]):
            raise Undecided(f"-isolation_signal {strategy['isolation_signal']} is not a signal or a bit of one")
        self.isolations.append(strategy)

    def add_port_state(self, name, options):
        if name not in self.ports:
            raise Undecided(f"{name} is no supply port")
        for state in options["-state"]:
            if len(state) != 2:
                raise Undecided(f"state {{{' '.join(state)}}} of {name} is not a name and a value")
            self.port_states.setdefault(name, {})[state[0]] = state[1]

    def create_pst(self, name, options):
        for supply in options["-supplies"]:
            if supply not in self.ports and supply not in self.nets:
                raise Undecided(f"{supply} is no supply port or net")
        self.psts[name] = options["-supplies"]

    def add_pst_state(self, name, options):
        supplies = self.psts.get(options["-pst"])
        if supplies is None:
            raise Undecided(f"no power state table {options['-pst']}")
        if len(options["-state"]) != len(supplies):
            raise Undecided(f"state {name} gives {len(options['-state'])} states for {len(supplies)} supplies")
        row = {}
        for supply, state in zip(supplies, options["-state"]):
            states = self.states_of(supply)
            if state not in states:
                raise Undecided(f"state {name}: {supply} has no state {state}")
            row[supply] = states[state] != "off"
        self.pst_states.append((name, row))

    def domain(self, name):
        if name not in self.domains:
            raise Undecided(f"no domain {name}")
        return name

    def net(self, name, domain=None):
        if name not in self.nets:
            raise Undecided(f"no supply net {name}")
        if domain is not None and domain not in self.nets[name]:
            raise Undecided(f"supply net {name} is not created in domain {domain}")
        return name

    def states_of(self, supply):
        ports = [supply] if supply in self.ports else self.net_ports.get(supply, [])
        states = {}
        for port in ports:
            states.update(self.port_states.get(port, {}))
        return states

    def settle(self):
        tops = [name for name, domain in self.domains.items() if domain["elements"] is None]
        switched = [name for name, domain in self.domains.items() if domain["elements"] is not None]
        if len(tops) != 1 or len(switched) != 1:
            raise Undecided("the check takes one -include_scope domain and one domain of elements")
        self.top, self.switched = tops[0], switched[0]
        for strategy in self.isolations:
            for option in ("isolation_power_net", "isolation_ground_net"):
                self.net(strategy[option], self.top)
        for name, domain in self.domains.items():
            if domain["power"] is None:
                raise Undecided(f"domain {name} has no set_domain_supply_net")
        self.kinds = {}
        roles = [(domain["power"], "POWER") for domain in self.domains.values()]
        roles += [(domain["ground"], "GROUND") for domain in self.domains.values()]
        roles += [(strategy["isolation_power_net"], "POWER") for strategy in self.isolations]
        roles += [(strategy["isolation_ground_net"], "GROUND") for strategy in self.isolations]
        for net, kind in roles:
            if self.kinds.setdefault(net, kind) != kind:
                raise Undecided(f"supply net {net} is used both as power and as ground")

    def supply_on(self, row, net):
        for supply, on in row.items():
            if supply == net or supply in self.net_ports.get(net, []):
                return on
        return None


# clamp wrappers in the rtl

def balanced(text, start):
    """End of the parenthesized group that opens at start."""
    depth = 0
    for position in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        if depth == 0:
            return position + 1
    return None


def connection(path, text, instance, port):
    """The expression that the connections of instance give to port, or None."""
    found = list(re.finditer(r"\b%s\s*\(" % re.escape(instance), text))
    if len(found) != 1:
        raise Undecided(f"{path}: {len(found)} instances named {instance}")
    end = balanced(text, found[0].end() - 1)
    if end is None:
        raise Undecided(f"{path}: the connections of {instance} do not end")
    connections = text[found[0].end() - 1:end]
    given = []
    for match in re.finditer(r"\.%s\s*\(" % re.escape(port), connections):
        close = balanced(connections, match.end() - 1)
        given.append(connections[match.end():close - 1].strip() if close else "")
    if len(given) > 1:
        raise Undecided(f"{path}: {instance} connects {port} {len(given)} times")
    return given[0] if given else None


def read_structs(path, text):
    """Packed struct types: their width and each field's lowest bit and width."""
    structs = {}
    for match in re.finditer(r"\btypedef\s+struct\s+packed\s*\{(.*?)\}\s*(\w+)\s*;", text, re.S):
        fields = []
        for field in re.finditer(r"([^;]*);", match.group(1)):
            declared = re.match(r"^\s*logic\s*(?:\[\s*(\d+)\s*:\s*0\s*\])?\s*(\w+)\s*$", field.group(1))
            if declared is None:
                raise Undecided(f"{path}: field '{field.group(1).strip()}' of {match.group(2)} is not read")
            high, name = declared.groups()
            fields.append((name, int(high) + 1 if high else 1))
        width = sum(size for _, size in fields)
        layout = {}
        low = width
        for name, size in fields:
            low -= size
            layout[name] = (low, size)
        structs[match.group(2)] = (width, layout)
    return structs


class TopLevel:
    """The clamp wrappers of the top level and the bits that the ports of its instances connect to."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise Undecided(f"{path} does not exist")
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        self.structs = read_structs(path, self.text)
        self.outputs = set(re.findall(r"\boutput\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", self.text))
        self.wrappers = {instance: self.bits(enable) for instance, enable in read_wrappers(path, self.text).items()}

    def bits(self, expression):
        """The bits of a signal, a select of one, a field of a struct array element or a concatenation
        of them, least significant first. A struct array's bits are numbered through all its elements."""
        expression = expression.strip()
        if expression.startswith("{") and expression.endswith("}"):
            bits = []
            for item in reversed(expression[1:-1].split(",")):
                bits += self.bits(item)
            return bits
        field = re.match(r"^(\w+)\s*\[\s*(\d+)\s*\](?:\s*\.\s*(\w+))?$", expression)
        typed = re.findall(r"\b(\w+)\s*\[\s*(\d+)\s*:\s*0\s*\]\s*%s\s*;" % field.group(1), self.text) if field else []
        typed = [(kind, count) for kind, count in typed if kind in self.structs]
        if typed:
            name, element, member = field.groups()
            (kind, count), = typed
            width, fields = self.structs[kind]
            if int(element) > int(count):
                raise Undecided(f"{self.path}: {expression} selects beyond {name}[{count}:0]")
            if member is None:
                low, size = 0, width
            elif member in fields:
                low, size = fields[member]
            else:
                raise Undecided(f"{self.path}: {kind} has no field {member}")
            base = int(element) * width + low
            return [(name, base + bit) for bit in range(size)]
        select = re.match(r"^(\w+)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$", expression)
        if select is None:
            raise Undecided(f"{self.path}: '{expression}' is no signal, select or concatenation of them")
        name, high, low = select.groups()
        declared = re.findall(r"\blogic\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*%s\s*[;,)]" % name, self.text)
        if len(declared) != 1:
            raise Undecided(f"{self.path}: {name} is not declared once as a logic vector")
        top, bottom = declared[0]
        if not top:
            if high is not None:
                raise Undecided(f"{self.path}: {expression} selects from a single bit")
            return [(name, None)]
        if high is None:
            high, low = top, bottom
        low = high if low is None else low
        if not int(bottom) <= int(low) <= int(high) <= int(top):
            raise Undecided(f"{self.path}: {expression} is not a descending select of {name}[{top}:{bottom}]")
        return [(name, bit) for bit in range(int(low), int(high) + 1)]

    def port_bits(self, element):
        """The top-level bits on an INSTANCE/PORT element, only the selected ones where it has a select."""
        instance, port, high, low = ELEMENT.match(element).groups()
        expression = connection(self.path, self.text, instance, port)
        if expression is None:
            return []
        bits = self.bits(expression)
        if high is None:
            return bits

        # a select counts in the port's own range, which the instance's module declares
        module = re.search(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*%s\s*\(" % instance, self.text)
        source = os.path.join(os.path.dirname(self.path), f"{module.group(1)}.sv") if module else None
        if source is None or not os.path.isfile(source):
            raise Undecided(f"{self.path}: the module of {instance} is not found, so {element} cannot be selected")
        with open(source) as handle:
            declared = re.findall(r"\boutput\s+logic\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*%s\b" % port, handle.read())
        if len(declared) != 1:
            raise Undecided(f"{source}: {port} is not declared once as an output vector with a numeric range")
        top, bottom = map(int, declared[0])
        low = high if low is None else low
        if top - bottom + 1 != len(bits) or not bottom <= int(low) <= int(high) <= top:
            raise Undecided(f"{element} does not fit {port}[{top}:{bottom}] of {instance}, "
                            f"connected to {len(bits)} bits")
        return bits[int(low) - bottom:int(high) - bottom + 1]

    def clamp_bits(self, element):
        """The (wrapper, bit) pairs whose data input the element drives."""
        wanted = self.port_bits(element)
        found = []
        unread = []
        for wrapper in self.wrappers:
            try:
                data = self.bits(connection(self.path, self.text, wrapper, WRAPPER_DATA) or "")
            except Undecided:
                unread.append(wrapper)
                continue
            found += [(wrapper, index) for index, bit in enumerate(data) if bit in wanted]
        if len(found) < len(wanted) and unread:
            raise Undecided(f"{self.path}: {element} reaches no clamp read here, and "
                            f"{WRAPPER_DATA} of {', '.join(unread)} is not read")
        return found


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def read_wrappers(path, text):
    """The expression that the top level connects to the enable of each iso_clamp instance."""
    wrappers = {}
    for match in re.finditer(r"\b%s\b" % WRAPPER_MODULE, text):
        position = match.end()
        parameters = re.compile(r"\s*#\s*\(").match(text, position)
        if parameters:
            position = balanced(text, parameters.end() - 1)
        name = re.compile(r"\s*(\w+)\s*\(").match(text, position) if position is not None else None
        if name is None:
            raise Undecided(f"{path}: an {WRAPPER_MODULE} instance is not read")
        instance = name.group(1)
        end = balanced(text, name.end() - 1)
        if end is None:
            raise Undecided(f"{path}: the connections of {instance} do not end")
        connections = text[name.end() - 1:end]
        enables = []
        for port in re.finditer(r"\.%s\s*\(" % WRAPPER_ENABLE, connections):
            close = balanced(connections, port.end() - 1)
            enables.append(connections[port.end():close - 1] if close else "")
        if len(enables) != 1:
            raise Undecided(f"{path}: {instance} has {len(enables)} connections of {WRAPPER_ENABLE}")
        if re.match(r"^\s*\w+\s*(\[[\w:\s]*\])?\s*$", enables[0]) is None:
            raise Undecided(f"{path}: {WRAPPER_ENABLE} of {instance} is the expression "
                            f"'{enables[0].strip()}', not a signal")
        if instance in wrappers:
            raise Undecided(f"{path}: {WRAPPER_MODULE} instance {instance} appears twice")
        wrappers[instance] = enables[0]
    if not wrappers:
        raise Undecided(f"{path} has no {WRAPPER_MODULE} instance")
    return wrappers


# cell functions

def read_functions():
    if "FLOW_HOME" not in os.environ:
        raise Undecided("FLOW_HOME is not set, so the Liberty files cannot be found")
    directory = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    functions = {}
    for group in LIBERTY_GROUPS:
        for vt in LIBERTY_VTS:
            date = "220122" if group == "INVBUF" else "211120"
            path = os.path.join(directory, f"asap7sc7p5t_{group}_{vt}_TT_nldm_{date}.lib.gz")
            if not os.path.isfile(path):
                raise Undecided(f"{path} does not exist")
            with gzip.open(path, "rt") as handle:
                text = handle.read()
            cell = pin = None
            pattern = r'(?m)^\s*(cell|pin|pg_pin|direction|function)\s*(?:\(\s*"?(\w+)"?\s*\)|:\s*"?([^";]*)"?\s*;)'
            for match in re.finditer(pattern, text):
                key, name, value = match.groups()
                if key == "cell":
                    cell, pin = name, None
                    functions[cell] = {"inputs": [], "outputs": {}}
                elif key in ("pin", "pg_pin"):
                    pin = name if key == "pin" else None
                elif key == "direction" and pin is not None and cell is not None:
                    if value.strip() == "input":
                        functions[cell]["inputs"].append(pin)
                elif key == "function" and pin is not None and cell is not None:
                    functions[cell]["outputs"][pin] = value.strip()
    if not functions:
        raise Undecided(f"no cell function found in {directory}")
    return functions


def evaluate(expression, values):
    tokens = re.findall(r"\w+|[!'*&+|^()]", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def factor():
        token = take()
        if token == "!":
            result = not factor()
        elif token == "(":
            result = either()
            if take() != ")":
                raise Undecided(f"cannot evaluate '{expression}'")
        elif token in ("0", "1"):
            result = token == "1"
        elif token in values:
            result = values[token]
        else:
            raise Undecided(f"cannot evaluate '{expression}' without {token}")
        while peek() == "'":
            take()
            result = not result
        return result

    def both():
        result = factor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = factor() and result
        return result

    def differ():
        result = both()
        while peek() == "^":
            take()
            result = both() != result
        return result

    def either():
        result = differ()
        while peek() in ("+", "|"):
            take()
            result = differ() or result
        return result

    result = either()
    if position[0] != len(tokens):
        raise Undecided(f"cannot evaluate '{expression}'")
    return result


def repeater(functions, master):
    """'buffer' or 'inverter' for a cell of one input and one output, else None."""
    cell = functions.get(master.getName())
    if cell is None or len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
        return None
    if "repeater" not in cell:
        (pin,) = cell["inputs"]
        (function,) = cell["outputs"].values()
        response = tuple(evaluate(function, {pin: value}) for value in (False, True))
        cell["repeater"] = {(False, True): "buffer", (True, False): "inverter"}.get(response)
    return cell["repeater"]


# layout against intent

def signal_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def supply_nets(inst, kind):
    nets = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() == kind:
            nets.add(iterm.getNet().getName() if iterm.getNet() is not None else None)
    return nets


class Layout:
    def __init__(self, block, intent, functions, top_level):
        self.block = block
        self.intent = intent
        self.functions = functions
        self.top_level = top_level
        self.wrappers = top_level.wrappers
        self.strip = region_boxes(block, STRIP_REGION)
        self.elements = {element: 0 for element in intent.domains[intent.switched]["elements"]}
        self.domains = {}
        self.counts = {"by name": 0, "by place": 0, "physical": 0}

    def named_domain(self, name):
        for element in self.elements:
            if name == element or name.startswith((element + ".", element + "/")):
                self.elements[element] += 1
                return self.intent.switched
        return self.intent.top

    def inside(self, inst):
        box = placed_box(inst)
        if box is None:
            raise Undecided(f"{inst.getName()} is not placed")
        return overlap_area(box, self.strip) > 0, box

    def wrapper_of(self, inst):
        name = plain(inst.getName())
        for wrapper in self.wrappers:
            if name.startswith(wrapper + "."):
                return wrapper
        return None

    def domain_of(self, inst):
        """Domain by hierarchical name, or by place for ties, repeaters and fill, which the flow adds."""
        name = inst.getName()
        if name not in self.domains:
            master = inst.getMaster()
            inside, _ = self.inside(inst)
            by_place = (physical_only(master) or master.getType() in ("CORE_TIEHIGH", "CORE_TIELOW")
                        or (not master.isBlock() and repeater(self.functions, master)))
            if by_place:
                domain = self.intent.switched if inside else self.intent.top
                self.counts["physical" if physical_only(master) else "by place"] += 1
            else:
                domain = self.named_domain(plain(name))
                self.counts["by name"] += 1
            self.domains[name] = domain
        return self.domains[name]


def check_supplies(block, intent, misses):
    for name in intent.nets:
        net = block.findNet(name)
        if net is None:
            misses["supply"].append(f"supply net {name} is not in the database")
            continue
        kind = intent.kinds.get(name)
        if net.getSigType() not in ("POWER", "GROUND") or not net.isSpecial():
            misses["supply"].append(f"net {name} is {net.getSigType()}, not a special supply net")
        elif kind is not None and net.getSigType() != kind:
            misses["supply"].append(f"supply net {name} is {net.getSigType()}, the UPF uses it as {kind}")
    for net_name, ports in intent.net_ports.items():
        for port in ports:
            bterm = block.findBTerm(port)
            if bterm is None:
                misses["supply"].append(f"supply port {port} is not in the database")
            elif bterm.getNet() is None or bterm.getNet().getName() != net_name:
                misses["supply"].append(f"supply port {port} is not on net {net_name}")
            elif bterm.getSigType() not in ("POWER", "GROUND"):
                misses["supply"].append(f"supply port {port} is {bterm.getSigType()}")
            elif intent.kinds.get(net_name) not in (None, bterm.getSigType()):
                misses["supply"].append(f"supply port {port} is {bterm.getSigType()}, "
                                        f"the UPF uses its net as {intent.kinds[net_name]}")
    for port in intent.ports:
        if not any(port in ports for ports in intent.net_ports.values()):
            misses["supply"].append(f"supply port {port} has no connect_supply_net")


def check_domains(layout, intent, misses):
    for inst in layout.block.getInsts():
        domain = layout.domain_of(inst)
        expected = intent.domains[domain]
        name = f"{inst.getName()} ({inst.getMaster().getName()})"
        for kind, net in (("POWER", expected["power"]), ("GROUND", expected["ground"])):
            found = supply_nets(inst, kind)
            if not found:
                misses["domain"].append(f"{name} of {domain} has no {kind.lower()} pin")
            elif found != {net}:
                shown = " and ".join(sorted(str(item) for item in found))
                misses["domain"].append(f"{name} of {domain} has its {kind.lower()} pins on {shown}, not {net}")
        inside, box = layout.inside(inst)
        area = (box[2] - box[0]) * (box[3] - box[1])
        if domain == intent.switched and overlap_area(box, layout.strip) < area:
            misses["domain"].append(f"{name} of {domain} lies outside the {STRIP_REGION} region")
        if domain == intent.top and inside:
            misses["domain"].append(f"{name} of {domain} overlaps the {STRIP_REGION} region")
    for element, count in layout.elements.items():
        if not count:
            misses["domain"].append(f"element {element} of {intent.switched} matches no instance")


def trace_enable(layout, net, strategy):
    """Polarity of the net against the isolation signal (True: same), or the reason it has none."""
    signal = strategy["isolation_signal"]
    name, index = SIGNAL.match(signal).groups()
    wanted = (name, None if index is None else int(index))
    wrapper_pass = re.compile(r"^(%s)\.%s(?:\[(\d+)\])?$" % ("|".join(map(re.escape, layout.wrappers)), WRAPPER_PASS))
    same = True
    for _ in range(64):
        name = plain(net.getName())
        if name == signal:
            return same, None
        passing = wrapper_pass.match(name)
        if passing:
            # pass[i] is the complement of bit i of the wrapper's enable
            enables = layout.wrappers[passing.group(1)]
            copy = int(passing.group(2) or 0)
            if copy >= len(enables):
                return None, f"{name} is beyond the {len(enables)} enables of {passing.group(1)}"
            if enables[copy] != wanted:
                return None, f"{name} is the complement of {bit_name(enables[copy])}, not of {signal}"
            return not same, None
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or net.getBTerms():
            return None, f"{name} is not driven by one cell"
        inst = drivers[0].getInst()
        kind = repeater(layout.functions, inst.getMaster())
        if kind is None:
            return None, f"{name} is driven by {inst.getName()} ({inst.getMaster().getName()}), not by {signal}"
        if layout.domain_of(inst) != layout.intent.top:
            return None, f"{name} is driven by {inst.getName()} of {layout.domain_of(inst)}"
        inputs = [iterm for iterm in signal_pins(inst) if iterm.isInputSignal()]
        if inputs[0].getNet() is None:
            return None, f"{inst.getName()} has an open input"
        net = inputs[0].getNet()
        same = same if kind == "buffer" else not same
    return None, "the enable runs through more than 64 repeaters"


def trace_source(layout, net):
    """The element of the switched domain whose cell drives the net, through repeaters the flow added.
    A tie cell of the switched domain stands for a constant output of any of its elements."""
    elements = layout.intent.domains[layout.intent.switched]["elements"]
    for _ in range(64):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or any(bterm.getIoType() != "OUTPUT" for bterm in net.getBTerms()):
            return None, f"{net.getName()} is not driven by one cell"
        inst = drivers[0].getInst()
        name = plain(inst.getName())
        for element in elements:
            if name.startswith(element + "."):
                return element, None
        if inst.getMaster().getType() in ("CORE_TIEHIGH", "CORE_TIELOW"):
            if layout.domain_of(inst) == layout.intent.switched:
                return TIED, None
            return None, f"{net.getName()} is tied by {name} of {layout.domain_of(inst)}"
        if inst.getMaster().isBlock() or repeater(layout.functions, inst.getMaster()) is None:
            return None, f"{net.getName()} is driven by {name} ({inst.getMaster().getName()})"
        inputs = [iterm for iterm in signal_pins(inst) if iterm.isInputSignal()]
        if inputs[0].getNet() is None:
            return None, f"{name} has an open input"
        net = inputs[0].getNet()
    return None, "the data runs through more than 64 repeaters"


def check_clamp(layout, inst, data_pin, strategy):
    """Problems of a clamp whose data_pin takes a net from the isolated domain."""
    intent = layout.intent
    master = inst.getMaster()
    cell = layout.functions.get(master.getName())
    problems = []
    if layout.wrapper_of(inst) is None:
        problems.append(f"not in an {WRAPPER_MODULE} instance of the top level")
    if cell is None or len(cell["outputs"]) != 1:
        return problems + [f"{master.getName()} has no single-output function"]
    if layout.domain_of(inst) != intent.top:
        problems.append(f"the clamp is in {layout.domain_of(inst)}, not in the parent domain {intent.top}")
    if supply_nets(inst, "POWER") != {strategy["isolation_power_net"]}:
        problems.append(f"the clamp is not on {strategy['isolation_power_net']}")
    if supply_nets(inst, "GROUND") != {strategy["isolation_ground_net"]}:
        problems.append(f"the clamp is not on {strategy['isolation_ground_net']}")

    # enable pins and their value with isolation asserted and released
    asserted = strategy["isolation_sense"] == "high"
    on, off = {}, {}
    for pin in cell["inputs"]:
        if pin == data_pin:
            continue
        iterm = inst.findITerm(pin)
        if iterm is None or iterm.getNet() is None:
            return problems + [f"enable {pin} is open"]
        same, reason = trace_enable(layout, iterm.getNet(), strategy)
        if same is None:
            return problems + [f"enable {pin}: {reason}"]
        on[pin] = asserted if same else not asserted
        off[pin] = not on[pin]
    if not on:
        return problems + ["the clamp has no enable"]

    (function,) = cell["outputs"].values()
    clamped = {evaluate(function, dict(on, **{data_pin: value})) for value in (False, True)}
    passed = [evaluate(function, dict(off, **{data_pin: value})) for value in (False, True)]
    if len(clamped) != 1:
        problems.append(f"with {strategy['isolation_signal']} asserted the output follows {data_pin}")
    elif int(clamped.pop()) != int(strategy["clamp_value"]):
        problems.append(f"the clamp holds {1 - int(strategy['clamp_value'])}, not the clamp value {strategy['clamp_value']}")
    if passed != [False, True]:
        problems.append(f"with {strategy['isolation_signal']} released the output does not follow {data_pin}")
    return problems


def check_isolation(layout, intent, misses):
    clamps = {strategy["name"]: set() for strategy in intent.isolations}
    exempt_ports = {strategy["name"]: set() for strategy in intent.exemptions}
    crossings = 0
    domains = {strategy["domain"] for strategy in intent.isolations + intent.exemptions}
    whole = {strategy["domain"]: strategy for strategy in intent.isolations if strategy.get("elements") is None}

    # each strategy's isolation signal is one bit, a copy of the enable and not the whole vector
    for strategy in intent.isolations:
        signal = strategy["isolation_signal"]
        try:
            width = len(layout.top_level.bits(signal))
        except Undecided as error:
            misses["isolation"].append(f"{strategy['name']}: isolation signal {signal}: {error}")
            continue
        if width != 1:
            misses["isolation"].append(
                f"{strategy['name']}: isolation signal {signal} is {width} bits wide, not one enable")

    # an element is an output port of an instance in the strategy's domain; the flat netlist
    # keeps no such port, so the element stands for the clamp gates that the port drives in the
    # RTL, or for the block's output ports that it drives where the strategy exempts it
    named = {}
    exempt = {}
    owners = {}
    used = {}
    for strategy in intent.isolations + intent.exemptions:
        for element in strategy.get("elements") or ():
            instance = element.split("/")[0]
            if instance not in (intent.domains[strategy["domain"]]["elements"] or ()):
                misses["isolation"].append(
                    f"{strategy['name']}: element {element} is no port of an instance of {strategy['domain']}")
                continue
            owners[element] = strategy
            used[element] = 0
            if strategy.get("no_isolation"):
                bits = layout.top_level.port_bits(element)
                if not bits:
                    misses["isolation"].append(f"{strategy['name']}: {element} drives nothing in {layout.top_level.path}")
                for bit in bits:
                    port = bit_name(bit)
                    if bit[0] not in layout.top_level.outputs:
                        misses["isolation"].append(
                            f"{strategy['name']}: {element} drives {port}, which is no output port of the block")
                    elif port in exempt:
                        misses["isolation"].append(f"{strategy['name']}: {element} drives {port}, which "
                                                   f"{exempt[port][1]} of {exempt[port][0]['name']} drives too")
                    else:
                        exempt[port] = (strategy, element)
                continue
            bits = layout.top_level.clamp_bits(element)
            if not bits:
                misses["isolation"].append(
                    f"{strategy['name']}: {element} drives no {WRAPPER_MODULE} data input in {layout.top_level.path}")
            for wrapper, bit in bits:
                if (wrapper, bit) in named:
                    other, earlier = named[(wrapper, bit)]
                    misses["isolation"].append(f"{strategy['name']}: {element} and {earlier} of {other['name']} "
                                               f"both drive bit {bit} of {wrapper}")
                named[(wrapper, bit)] = (strategy, element)

    # supply states that need isolation
    for name, row in intent.pst_states:
        for domain, supplies in intent.domains.items():
            if intent.supply_on(row, supplies["power"]) is not False:
                continue
            if domain not in domains:
                misses["isolation"].append(f"{domain} is off in state {name} and has no isolation strategy")
            for strategy in intent.isolations:
                if strategy["domain"] == domain and intent.supply_on(row, strategy["isolation_power_net"]) is not True:
                    misses["isolation"].append(
                        f"{strategy['name']}: {strategy['isolation_power_net']} is not on in state {name}")

    def from_element(strategy, element, net, pin):
        """Whether the net leaves the strategy's domain by the element, with a miss where not."""
        used[element] += 1
        source, reason = trace_source(layout, net)
        if source in (element.split("/")[0], TIED):
            return True
        misses["isolation"].append(f"{net.getName()} into {pin} ({strategy['name']}): "
                                   f"{reason or f'the net comes from {source}'}, not out of {element}")
        return False

    for net in layout.block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        sources = {layout.domain_of(iterm.getInst()) for iterm in drivers}
        for domain in sources & domains:
            crossed = False

            # a block port leaves the domain without isolation only where an exemption names its driver
            for bterm in net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    continue
                port = plain(bterm.getName())
                strategy, element = exempt.get(port, (None, None))
                if strategy is None or strategy["domain"] != domain:
                    misses["isolation"].append(
                        f"{net.getName()}: {domain} reaches port {port}, which no -no_isolation strategy names")
                    crossed = True
                elif from_element(strategy, element, net, f"port {port}"):
                    exempt_ports[strategy["name"]].add(port)

            for iterm in net.getITerms():
                if iterm.isOutputSignal() or iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                inst = iterm.getInst()
                if layout.domain_of(inst) == domain:
                    continue
                crossed = True
                pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"

                # a strategy naming the port that feeds this clamp takes precedence over the one of the whole domain
                gate = WRAPPER_BIT.match(plain(inst.getName()))
                strategy, element = named.get((gate.group(1), int(gate.group(2))) if gate else None, (None, None))
                if strategy is not None and strategy["domain"] == domain:
                    if not from_element(strategy, element, net, pin):
                        continue
                else:
                    strategy = whole.get(domain)
                if strategy is None:
                    misses["isolation"].append(f"{net.getName()} into {pin}: no isolation strategy of {domain} covers it")
                    continue
                problems = check_clamp(layout, inst, iterm.getMTerm().getName(), strategy)
                if problems:
                    misses["isolation"].append(f"{net.getName()} into {pin} ({strategy['name']}): {'; '.join(problems)}")
                else:
                    clamps[strategy["name"]].add(inst.getName())
            crossings += crossed
    for element, count in used.items():
        strategy = owners[element]
        if not count:
            misses["isolation"].append(f"{strategy['name']}: no net from {strategy['domain']} leaves by {element}")
    return crossings, clamps, exempt_ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", nargs="?", default=DEFAULT_DATABASE, help="an .odb, or a .def over the platform's LEFs")
    parser.add_argument("--upf", default=DEFAULT_UPF, help="the power intent")
    parser.add_argument("--rtl", default=DEFAULT_RTL, help="the top level, for the connections of the clamp wrappers")
    args = parser.parse_args()
    misses = {"supply": [], "domain": [], "isolation": []}
    try:
        intent = PowerIntent(args.upf)
        functions = read_functions()
        top_level = TopLevel(args.rtl)
        block = open_design(args.database)
        layout = Layout(block, intent, functions, top_level)
        check_supplies(block, intent, misses)
        check_domains(layout, intent, misses)
        crossings, clamps, exempt_ports = check_isolation(layout, intent, misses)
    except Undecided as error:
        print(f"check_upf: FAIL, cannot decide: {error}")
        return 2
    except Exception as error:
        print(f"check_upf: FAIL, crashed: {type(error).__name__}: {error}")
        return 2

    counts = layout.counts
    by_strategy = ", ".join(f"{name} {len(found)}" for name, found in clamps.items())
    by_exemption = ", ".join(f"{name} {len(found)}" for name, found in exempt_ports.items())
    clamps = len(set().union(*clamps.values()))
    ports = len(set().union(*exempt_ports.values()))
    print(f"{args.upf}: domains {intent.top} and {intent.switched}, supply nets {len(intent.nets)}, "
          f"supply ports {len(intent.ports)}, isolation strategies {len(intent.isolations)}, "
          f"exemptions {len(intent.exemptions)}, "
          f"supply states {len(intent.pst_states)}")
    print(f"instances by name {counts['by name']}, ties and repeaters by place {counts['by place']}, "
          f"fill and taps by place {counts['physical']}; {crossings} nets leave {intent.switched} "
          f"through {clamps} clamps ({by_strategy}), and by {ports} exempt ports ({by_exemption})")
    for kind, found in misses.items():
        if found:
            print(f"{kind} misses {len(found)}:")
            show(found)
    summary = ", ".join(f"{len(found)} {kind}" for kind, found in misses.items())
    if any(misses.values()):
        print(f"check_upf: FAIL, {summary} misses of {args.upf} in {args.database}")
        return 1
    print(f"check_upf: PASS, {args.upf} agrees with {args.database}: {summary} misses, "
          f"{crossings} nets leave {intent.switched} through {clamps} clamps and by {ports} exempt ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
