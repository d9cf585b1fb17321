#!/usr/bin/python3
# ============================================================================
# scan_shift.py : scan shift simulation through every chain of a level
# ============================================================================

import argparse
import gzip
import os
import random
import re
import shutil
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
KIT_LIB = PLATFORM / "lib/NLDM"

# ============================================================================
# Levels
# ============================================================================

# Clock ports all take the one shift clock, since no chain mixes domains.
# Held inputs keep scan and test enable on and resets off. Every other
# input is held at 0.
LEVELS = {
    "mqb_engine": {
        "def": "build/mqb_engine/finish.def",
        "blocks": {},
        "clocks": ["core_clk"],
        "hold": {"scan_en": 1, "rst_n": 1},
    },
    "mqb": {
        "def": "build/mqb/finish.def",
        "blocks": {"mqb_engine": "build/mqb_engine/finish.def"},
        "clocks": ["core_clk", "fabric_clk"],
        "hold": {"scan_en": 1, "test_mode": 1, "core_rst_n": 1, "fabric_rst_n": 1},
        "pipes": r"scan_pipe_(in|out)_q\b",
    },
}

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"

LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
LIBERTY_FLAVOURS = ["LVT", "SLVT"]
MACRO_LEFS = ["fakeram7_256x256", "fakeram7_64x256", "fakeregfile_128x64"]

# Extra cycles beyond the longest chain in each pattern
PATTERN_MARGIN = 64

BUILD_THREADS = 2

# ============================================================================
# Liberty expressions
# ============================================================================


def expression_tokens(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError("cannot read function '%s'" % text)
    return tokens


def parse_expression(text):
    """Tree of ('var', name), ('const', v), ('not', a), (op, a, b)."""
    tokens = expression_tokens(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_factor()
        while True:
            if peek() in ("*", "&"):
                take()
                node = ("and", node, parse_factor())
            elif peek() is not None and (peek() in ("!", "(") or re.match(r"\w", peek())):
                # Juxtaposition means AND
                node = ("and", node, parse_factor())
            else:
                return node

    def parse_factor():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", parse_factor())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError("unbalanced function '%s'" % text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError("cannot read function '%s'" % text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position[0] != len(tokens):
        raise ValueError("cannot read function '%s'" % text)
    return tree


def expression_verilog(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return "1'b%d" % tree[1]
    if kind == "not":
        return "~%s" % expression_verilog(tree[1])
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s %s %s)" % (expression_verilog(tree[1]), operator, expression_verilog(tree[2]))


def expression_value(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - expression_value(tree[1], values)
    a = expression_value(tree[1], values)
    b = expression_value(tree[2], values)
    return {"and": a & b, "or": a | b, "xor": a ^ b}[kind]


def expression_inputs(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(expression_inputs(t) for t in tree[1:]))


# ============================================================================
# Liberty
# ============================================================================


def default_liberty():
    files = []
    for flavour in LIBERTY_FLAVOURS:
        for group in LIBERTY_GROUPS:
            found = sorted(KIT_LIB.glob("asap7sc7p5t_%s_%s_TT_nldm_*.lib*" % (group, flavour)))
            if not found:
                raise RuntimeError("no %s %s Liberty at the typical corner in %s" % (group, flavour, KIT_LIB))
            files.append(found[0])
    return files


def read_liberty(paths, wanted):
    """Pins, functions and storage of the cells named in wanted."""
    cells = {}
    attribute = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")
    group = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            depth = 0
            cell = None
            cell_depth = 0
            pin = None
            pin_depth = 0
            storage = None
            storage_depth = 0
            for line in handle:
                opens = line.count("{")
                closes = line.count("}")
                if opens:
                    match = group.match(line)
                    if match:
                        kind = match.group(1)
                        names = [n.strip().strip('"') for n in match.group(2).split(",")]
                        if kind == "cell" and depth == 1:
                            name = names[0]
                            if name in wanted and name not in cells:
                                cell = {"pins": {}, "storage": None, "gate": None, "state": None}
                                cells[name] = cell
                                cell_depth = depth + 1
                            else:
                                cell = None
                        elif cell is not None and depth == cell_depth and kind == "pin":
                            pin = {"direction": None, "function": None, "state_function": None, "roles": set()}
                            cell["pins"][names[0]] = pin
                            pin_depth = depth + 1
                        elif cell is not None and depth == cell_depth and kind in ("ff", "latch"):
                            storage = {"kind": kind, "vars": names}
                            cell["storage"] = storage
                            storage_depth = depth + 1
                        elif cell is not None and depth == cell_depth and kind == "statetable":
                            cell["state"] = [n.strip() for n in match.group(2).split(",")][-1].strip('"')
                if cell is not None and not opens:
                    match = attribute.match(line)
                    if match:
                        key, value = match.group(1), match.group(2).strip('"')
                        if pin is not None and depth == pin_depth:
                            if key in ("direction", "function", "state_function"):
                                pin[key] = value
                            elif key.startswith("clock_gate_") and value == "true":
                                pin["roles"].add(key)
                        elif storage is not None and depth == storage_depth:
                            storage[key] = value
                        elif depth == cell_depth and key == "clock_gating_integrated_cell":
                            cell["gate"] = value
                depth += opens - closes
                if pin is not None and depth < pin_depth:
                    pin = None
                if storage is not None and depth < storage_depth:
                    storage = None
                if cell is not None and depth < cell_depth:
                    cell = None
    return cells


def cell_outputs(cell):
    return [p for p, d in cell["pins"].items() if d["direction"] == "output"]


def cell_inputs(cell):
    return [p for p, d in cell["pins"].items() if d["direction"] == "input"]


def output_tree(cell, pin):
    text = cell["pins"][pin]["function"] or cell["pins"][pin]["state_function"]
    if text is None:
        raise ValueError("output %s has no function" % pin)
    return parse_expression(text)


def cell_model(name, cell):
    """Verilog of one cell from its Liberty description."""
    inputs = cell_inputs(cell)
    outputs = cell_outputs(cell)
    lines = ["module %s (%s);" % (name, ", ".join(inputs + outputs))]
    for pin in inputs:
        lines.append("  input %s;" % pin)
    for pin in outputs:
        lines.append("  output %s;" % pin)
    storage = cell["storage"]

    if cell["gate"] is not None:
        # Integrated clock gate, from its pin roles
        if not cell["gate"].startswith("latch_posedge"):
            raise ValueError("clock gate %s is of kind %s" % (name, cell["gate"]))
        clock = [p for p in inputs if "clock_gate_clock_pin" in cell["pins"][p]["roles"]]
        enables = [p for p in inputs if "clock_gate_enable_pin" in cell["pins"][p]["roles"]]
        tests = [p for p in inputs if "clock_gate_test_pin" in cell["pins"][p]["roles"]]
        state = cell["state"] or "IQ"
        if len(clock) != 1 or not enables:
            raise ValueError("clock gate %s has no clock or enable pin" % name)
        latched = enables + tests if cell["gate"].endswith("precontrol") else enables
        lines.append("  reg %s;" % state)
        lines.append("  always_latch begin")
        lines.append("    if (!%s) %s = %s;" % (clock[0], state, " | ".join(latched)))
        lines.append("  end")
        for pin in outputs:
            if cell["gate"].endswith("postcontrol") and tests:
                lines.append("  assign %s = %s & (%s | %s);" % (pin, clock[0], state, " | ".join(tests)))
            else:
                lines.append("  assign %s = %s;" % (pin, expression_verilog(output_tree(cell, pin))))

    elif storage is not None:
        first, second = storage["vars"][0], storage["vars"][1]
        lines.append("  reg %s;" % first)
        lines.append("  wire %s = ~%s;" % (second, first))
        clear = storage.get("clear")
        preset = storage.get("preset")
        both = {"L": "1'b0", "H": "1'b1"}.get(storage.get("clear_preset_var1", "L"))
        if clear and preset and both is None:
            raise ValueError("cell %s sets clear and preset to %s" % (name, storage.get("clear_preset_var1")))
        events = []
        if clear:
            lines.append("  wire clear_now = %s;" % expression_verilog(parse_expression(clear)))
            events.append("posedge clear_now")
        if preset:
            lines.append("  wire preset_now = %s;" % expression_verilog(parse_expression(preset)))
            events.append("posedge preset_now")
        branches = []
        if clear and preset:
            branches.append(("clear_now & preset_now", both))
        if clear:
            branches.append(("clear_now", "1'b0"))
        if preset:
            branches.append(("preset_now", "1'b1"))

        if storage["kind"] == "ff":
            lines.append("  wire clock_now = %s;" % expression_verilog(parse_expression(storage["clocked_on"])))
            lines.append("  always @(%s) begin" % " or ".join(["posedge clock_now"] + events))
            next_state = expression_verilog(parse_expression(storage["next_state"]))
            keyword = "if"
            for condition, value in branches:
                lines.append("    %s (%s) %s <= %s;" % (keyword, condition, first, value))
                keyword = "else if"
            lines.append("    %s%s <= %s;" % ("else " if branches else "", first, next_state))
            lines.append("  end")
        else:
            lines.append("  wire open_now = %s;" % expression_verilog(parse_expression(storage["enable"])))
            data = expression_verilog(parse_expression(storage["data_in"]))
            lines.append("  always_latch begin")
            keyword = "if"
            for condition, value in branches:
                lines.append("    %s (%s) %s = %s;" % (keyword, condition, first, value))
                keyword = "else if"
            lines.append("    %s (open_now) %s = %s;" % (keyword, first, data))
            lines.append("  end")
        for pin in outputs:
            lines.append("  assign %s = %s;" % (pin, expression_verilog(output_tree(cell, pin))))

    else:
        for pin in outputs:
            lines.append("  assign %s = %s;" % (pin, expression_verilog(output_tree(cell, pin))))

    lines.append("endmodule")
    return "\n".join(lines)


def path_kind(cell):
    """(input, output, inversion) of a one-input cell that passes its input, else None."""
    if cell["storage"] is not None or cell["gate"] is not None:
        return None
    inputs = cell_inputs(cell)
    outputs = cell_outputs(cell)
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    tree = output_tree(cell, outputs[0])
    low = expression_value(tree, {inputs[0]: 0})
    high = expression_value(tree, {inputs[0]: 1})
    if low == high:
        return None
    return inputs[0], outputs[0], low


def scan_kind(cell):
    """(scan input, output, inversion, scan enable, clock pin) of a scan flip-flop, else None."""
    storage = cell["storage"]
    if storage is None or storage["kind"] != "ff" or "SI" not in cell["pins"]:
        return None
    tree = parse_expression(storage["next_state"])
    names = expression_inputs(tree)
    enables = [n for n in names if n in ("SE", "TE", "SCE")]
    if len(enables) != 1:
        raise ValueError("scan flip-flop has no single scan enable in '%s'" % storage["next_state"])
    values = {n: 0 for n in names}
    values[enables[0]] = 1
    low = expression_value(tree, dict(values, SI=0))
    values["SI"] = 1
    high = expression_value(tree, values)
    if low == high:
        raise ValueError("scan flip-flop does not take SI with %s high" % enables[0])
    stored_inversion = low
    for pin in cell_outputs(cell):
        text = cell["pins"][pin]["function"]
        if text in storage["vars"]:
            inversion = stored_inversion ^ storage["vars"].index(text)
            clocks = expression_inputs(parse_expression(storage["clocked_on"]))
            return "SI", pin, inversion, enables[0], next(iter(clocks)) if len(clocks) == 1 else None
    raise ValueError("scan flip-flop has no output of its stored value")


def plain_kind(cell):
    """(data input, output, inversion) of a plain flip-flop that stores its D, else None."""
    storage = cell["storage"]
    if storage is None or storage["kind"] != "ff" or "SI" in cell["pins"]:
        return None
    if "D" not in cell["pins"] or "next_state" not in storage:
        return None
    tree = parse_expression(storage["next_state"])
    if expression_inputs(tree) != {"D"}:
        return None
    low = expression_value(tree, {"D": 0})
    high = expression_value(tree, {"D": 1})
    if low == high:
        return None
    for pin in cell_outputs(cell):
        text = cell["pins"][pin]["function"]
        if text in storage["vars"]:
            return "D", pin, low ^ storage["vars"].index(text)
    return None


def latch_kind(cell):
    """(data input, output, inversion, clock pin, open while the clock is low) of a latch with one data input."""
    storage = cell["storage"]
    if storage is None or storage["kind"] != "latch" or cell["gate"] is not None:
        return None
    if "data_in" not in storage or "enable" not in storage:
        return None
    data = parse_expression(storage["data_in"])
    enable = parse_expression(storage["enable"])
    clocks = expression_inputs(enable)
    if len(expression_inputs(data)) != 1 or len(clocks) != 1:
        return None
    pin = next(iter(expression_inputs(data)))
    low = expression_value(data, {pin: 0})
    high = expression_value(data, {pin: 1})
    if low == high:
        return None
    for output in cell_outputs(cell):
        text = cell["pins"][output]["function"]
        if text in storage["vars"]:
            clock = next(iter(clocks))
            open_low = expression_value(enable, {clock: 0}) == 1 and expression_value(enable, {clock: 1}) == 0
            return pin, output, low ^ storage["vars"].index(text), clock, open_low
    return None


# ============================================================================
# LEF and DEF
# ============================================================================


def read_lef_blocks(paths):
    """Signal pins and directions of each BLOCK macro."""
    blocks = {}
    for path in paths:
        name = None
        pin = None
        macro_class = None
        pins = {}
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, macro_class, pins = words[1], None, {}
            elif words[0] == "CLASS" and name and pin is None:
                macro_class = words[1].rstrip(";")
            elif words[0] == "PIN" and name:
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                pins[pin]["direction"] = words[1].rstrip(";")
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    if macro_class == "BLOCK":
                        blocks[name] = {p: d["direction"] for p, d in pins.items() if d["use"] not in ("POWER", "GROUND")}
                    name = None
    return blocks


def unescape(name):
    return name.replace("\\", "")


def def_section(text, section):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (section, section), text, re.S | re.M)
    if not match:
        raise RuntimeError("DEF has no %s section" % section)
    return match.group(1)


NET_OPTION = re.compile(r"\+\s*(USE|ROUTED|FIXED|COVER|NOSHIELD|SOURCE|WEIGHT|PROPERTY|SHAPE|ORIGINAL|PATTERN"
                        r"|ESTCAP|NONDEFAULTRULE|SHIELDNET|VPIN|SUBNET|XTALK|FREQUENCY)\b")


def read_def(path):
    text = Path(path).read_text(errors="replace")
    design = {"path": str(path)}
    match = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not match:
        raise RuntimeError("%s has no DESIGN line" % path)
    design["name"] = match.group(1)

    components = {}
    for statement in def_section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            components[unescape(words[1])] = words[2]
    design["components"] = components

    pins = {}
    for statement in def_section(text, "PINS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if not direction:
            raise RuntimeError("pin %s has no direction in %s" % (words[1], path))
        pins[unescape(words[1])] = direction.group(1)
    design["pins"] = pins

    nets = {}
    for statement in def_section(text, "NETS").split(";"):
        head = statement.lstrip()
        if not head.startswith("-"):
            continue
        option = NET_OPTION.search(head)
        if option:
            head = head[:option.start()]
        words = head.split(None, 2)
        if len(words) < 2:
            continue
        terms = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", words[2] if len(words) > 2 else "")]
        nets[unescape(words[1])] = terms
    design["nets"] = nets
    return design


def port_bits(pins):
    """Base name to (direction, indices or None)."""
    ports = {}
    for name, direction in pins.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            base, index = match.group(1), int(match.group(2))
            entry = ports.setdefault(base, [direction, []])
            entry[1].append(index)
        else:
            ports[name] = [direction, None]
    return ports


# ============================================================================
# Chains
# ============================================================================


class Level:
    """A level's DEF with its connectivity and the kinds of its cells."""

    def __init__(self, design, cells, blocks, pipes=None, spares=None):
        self.design = design
        self.pipes = re.compile(pipes) if pipes else None
        self.spares = spares or {}
        self.cells = cells
        self.blocks = blocks
        self.pin_net = {}
        for net, terms in design["nets"].items():
            for term in terms:
                self.pin_net[term] = net
        self.kinds = {}
        for master in set(design["components"].values()):
            if master in cells:
                self.kinds[master] = (scan_kind(cells[master]), path_kind(cells[master]), plain_kind(cells[master]),
                                      latch_kind(cells[master]))
        self.scan_flops = sorted(i for i, m in design["components"].items() if m in self.kinds and self.kinds[m][0])

    def master(self, instance):
        return self.design["components"].get(instance)

    def endpoints(self, net):
        """Chain continuations reached from a net through buffers and inverters."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversion = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.design["nets"].get(current, []):
                if instance == "PIN":
                    if re.fullmatch(r"%s\[\d+\]" % SCAN_OUT, pin) and self.design["pins"].get(pin) == "OUTPUT":
                        found.append(("port", pin, inversion))
                    continue
                master = self.master(instance)
                if master in self.blocks:
                    if re.fullmatch(r"%s\[\d+\]" % SCAN_IN, pin):
                        found.append(("block", (instance, pin), inversion))
                    continue
                if master not in self.kinds:
                    continue
                flop, passing, plain, latch = self.kinds[master]
                if flop and pin == flop[0]:
                    found.append(("flop", instance, inversion))
                    continue
                # A lockup latch between two flip-flops of a chain
                if latch and pin == latch[0]:
                    found.append(("latch", instance, inversion))
                    continue
                # A port register of a chain, a plain flip-flop named as one
                if plain and pin == plain[0] and self.pipes and self.pipes.search(instance):
                    found.append(("pipe", instance, inversion))
                    continue
                if passing and pin == passing[0]:
                    output = self.pin_net.get((instance, passing[1]))
                    if output is not None:
                        stack.append((output, inversion ^ passing[2]))
        return found

    def driving_port(self, net):
        """Input port that drives a net through buffers, or None."""
        inversion = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            source = None
            for instance, pin in self.design["nets"].get(net, []):
                if instance == "PIN":
                    if self.design["pins"].get(pin) == "INPUT":
                        return pin if inversion == 0 else None
                    continue
                passing = self.kinds.get(self.master(instance), (None, None, None, None))[1]
                if passing and pin == passing[1]:
                    source = self.pin_net.get((instance, passing[0]))
                    inversion ^= passing[2]
            net = source
        return None

    def enable_faults(self):
        """Scan flip-flops, clock gates and blocks whose scan enable is not the port."""
        faults = []
        checked = 0
        for instance, master in sorted(self.design["components"].items()):
            if instance in self.spares and self.spares[instance][2] == "free":
                continue
            pins = []
            if master in self.blocks:
                pins = [SCAN_ENABLE]
            elif master in self.kinds and self.kinds[master][0]:
                pins = [self.kinds[master][0][3]]
            elif master in self.cells and self.cells[master]["gate"] is not None:
                pins = [p for p, d in self.cells[master]["pins"].items() if "clock_gate_test_pin" in d["roles"]]
            for pin in pins:
                checked += 1
                if self.driving_port(self.pin_net.get((instance, pin))) != SCAN_ENABLE:
                    faults.append("%s pin %s is not driven by %s" % (instance, pin, SCAN_ENABLE))
        return checked, faults

    def trace(self, start_port, block_chains):
        """Stages, inversion, end port and faults of the chain from one scan input."""
        stages = []
        faults = []
        inversion = 0
        net = self.pin_net.get(("PIN", start_port))
        seen = set()
        end = None
        if net is None:
            return {"stages": stages, "inversion": 0, "end": None, "faults": ["%s drives no net" % start_port]}
        while True:
            found = self.endpoints(net)
            if not found:
                last = stages[-1][1] if stages else start_port
                faults.append("chain breaks after %s (net %s reaches no scan input or scan output)" % (last, net))
                break
            if len(found) > 1:
                targets = ", ".join(str(f[1]) for f in found[:4])
                faults.append("chain forks at net %s into %s" % (net, targets))
                break
            kind, target, path_inversion = found[0]
            inversion ^= path_inversion
            if kind == "port":
                end = target
                break
            if kind == "flop":
                if target in seen:
                    faults.append("chain loops at %s" % target)
                    break
                seen.add(target)
                flop = self.kinds[self.master(target)][0]
                stages.append(("flop", target))
                inversion ^= flop[2]
                net = self.pin_net.get((target, flop[1]))
                if net is None:
                    faults.append("scan flip-flop %s drives no net" % target)
                    break
                continue
            if kind == "latch":
                # It must take the clock net of the flip-flop before it, or
                # the bit can pass it in the same cycle or never
                if target in seen:
                    faults.append("chain loops at %s" % target)
                    break
                seen.add(target)
                latch = self.kinds[self.master(target)][3]
                before = stages[-1] if stages else None
                if before is None or before[0] != "flop":
                    faults.append("lockup latch %s does not follow a scan flip-flop" % target)
                    break
                launch = self.kinds[self.master(before[1])][0]
                clock = self.pin_net.get((target, latch[3]))
                if clock is None or clock != self.pin_net.get((before[1], launch[4])):
                    faults.append("lockup latch %s is not clocked from the net of %s, the flip-flop before it"
                                  % (target, before[1]))
                # Open while the clock is high, it would pass the launched bit
                # on in the same cycle
                if not latch[4]:
                    faults.append("lockup latch %s is transparent while its clock is high" % target)
                stages.append(("latch", target))
                inversion ^= latch[2]
                net = self.pin_net.get((target, latch[1]))
                if net is None:
                    faults.append("lockup latch %s drives no net" % target)
                    break
                continue
            if kind == "pipe":
                if target in seen:
                    faults.append("chain loops at %s" % target)
                    break
                seen.add(target)
                plain = self.kinds[self.master(target)][2]
                stages.append(("pipe", target))
                inversion ^= plain[2]
                net = self.pin_net.get((target, plain[1]))
                if net is None:
                    faults.append("port register %s drives no net" % target)
                    break
                continue
            if target in seen:
                faults.append("chain loops at %s %s" % target)
                break
            seen.add(target)
            instance, pin = target
            chain = block_chains[self.master(instance)].get(pin)
            if chain is None or chain["faults"] or chain["end"] is None:
                faults.append("chain enters %s at %s, which is no complete chain of %s" % (instance, pin, self.master(instance)))
                break
            stages.append(("block", instance, chain))
            inversion ^= chain["inversion"]
            net = self.pin_net.get((instance, chain["end"]))
            if net is None:
                faults.append("%s pin %s drives no net" % (instance, chain["end"]))
                break
        return {"stages": stages, "inversion": inversion, "end": end, "faults": faults}


def chain_latches(chain):
    total = 0
    for stage in chain["stages"]:
        total += 1 if stage[0] == "latch" else chain_latches(stage[2]) if stage[0] == "block" else 0
    return total


def break_chain(design, cells, port):
    """Clocks the first lockup latch of a chain from the scan enable, which
    holds it shut while the chain shifts, and returns the latch."""
    level = Level(design, cells, set())
    chain = level.trace(port, {})
    latches = [stage[1] for stage in chain["stages"] if stage[0] == "latch"]
    if not latches:
        raise RuntimeError("chain %s holds no lockup latch to break" % port)
    latch = latches[0]
    clock = level.kinds[level.master(latch)][3][3]
    enable = level.pin_net.get(("PIN", SCAN_ENABLE))
    if enable is None:
        raise RuntimeError("%s drives no net" % SCAN_ENABLE)
    design["nets"][level.pin_net[(latch, clock)]].remove((latch, clock))
    design["nets"][enable].append((latch, clock))
    return latch


def chain_length(chain):
    total = 0
    for stage in chain["stages"]:
        total += 1 if stage[0] in ("flop", "pipe") else chain_length(stage[2]) if stage[0] == "block" else 0
    return total


def scan_ports(design, base):
    names = [p for p in design["pins"] if re.fullmatch(r"%s\[\d+\]" % base, p)]
    return sorted(names, key=lambda p: int(p[len(base) + 1:-1]))


def port_index(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1))


def trace_level(level, block_chains):
    chains = {}
    for port in scan_ports(level.design, SCAN_IN):
        chains[port] = level.trace(port, block_chains)
    return chains


# ============================================================================
# Spare cells
# ============================================================================


def read_spares(path):
    """Spare cells that the flow listed beside a DEF, as {name: (master,
    kind, state)}, where the state is free, or used by a metal change."""
    path = Path(path)
    if not path.is_file():
        raise RuntimeError("spare list %s is missing" % path)
    spares = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "cluster" and len(words) == 9:
            continue
        if words[0] == "spare" and len(words) == 8 and words[7] in ("free", "used"):
            spares[words[1]] = (words[2], words[3], words[7])
            continue
        raise RuntimeError("unparsed line %d of %s: %s" % (number, path, line.strip()))
    return spares


def spares_of(def_path):
    return Path(def_path).with_suffix(".spares")


def spare_count_faults(level, chains, name):
    """Scan flip-flops of a level against those on its chains and its listed
    spare flip-flops, which stay off the chains while free and stand on one
    once used. Returns the count on the chains, the free spare flip-flops
    and the faults."""
    faults = []
    components = level.design["components"]
    free = {spare for spare, (master, kind, state) in level.spares.items() if state == "free"}
    for spare, (master, kind, state) in sorted(level.spares.items()):
        if spare not in components:
            faults.append("%s: listed spare %s is not in the layout" % (name, spare))
        elif components[spare] != master:
            faults.append("%s: listed spare %s is %s, not %s" % (name, spare, components[spare], master))
        elif (kind == "flop") != (spare in level.scan_flops):
            faults.append("%s: listed spare %s of kind %s is%s a scan flip-flop" % (
                name, spare, kind, "" if kind != "flop" else " not"))
    chained = {s[1] for c in chains.values() for s in c["stages"] if s[0] == "flop"}
    for spare in sorted(chained & free):
        faults.append("%s: listed spare %s is on a chain" % (name, spare))
    for spare in sorted((set(level.spares) - free) & (set(level.scan_flops) - chained)):
        faults.append("%s: used spare %s is on no chain" % (name, spare))
    spares = sum(1 for flop in level.scan_flops if flop in free)
    if len(chained) != len(level.scan_flops) - spares:
        faults.append("%s has %d scan flip-flops of its own, %d listed spares, %d on chains" % (
            name, len(level.scan_flops), spares, len(chained)))
    return len(chained), spares, faults


# ============================================================================
# Netlist
# ============================================================================


def verilog_netlist(design, cells, block_ports, module_name):
    """Verilog module of a DEF with generated net and instance names."""
    net_names = {}
    for index, net in enumerate(sorted(design["nets"])):
        net_names[net] = "n%d" % index
    spare = [0]

    def fresh():
        spare[0] += 1
        return "open%d" % spare[0]

    ports = port_bits(design["pins"])
    lines = ["module %s (%s);" % (module_name, ", ".join(sorted(ports)))]
    for base, (direction, indices) in sorted(ports.items()):
        keyword = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}[direction]
        if indices is None:
            lines.append("  %s %s;" % (keyword, base))
        else:
            lines.append("  %s [%d:%d] %s;" % (keyword, max(indices), min(indices), base))
    for index in range(len(net_names)):
        lines.append("  wire n%d;" % index)
    instances = []

    # Ports
    driven = set()
    for net, terms in sorted(design["nets"].items()):
        for instance, pin in terms:
            if instance != "PIN":
                continue
            direction = design["pins"].get(pin)
            if direction == "INPUT":
                lines.append("  assign %s = %s;" % (net_names[net], pin))
            elif direction == "OUTPUT":
                lines.append("  assign %s = %s;" % (pin, net_names[net]))
                driven.add(pin)
    for pin, direction in sorted(design["pins"].items()):
        if direction == "OUTPUT" and pin not in driven:
            lines.append("  assign %s = 1'b0;" % pin)

    # Instances
    connections = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            if instance != "PIN":
                connections.setdefault(instance, {})[pin] = net_names[net]
    missing = set()
    opens = []
    for index, (instance, master) in enumerate(sorted(design["components"].items())):
        pins = connections.get(instance, {})
        name = "c%d" % index
        if master in block_ports:
            grouped = port_bits(block_ports[master])
            parts = []
            for base, (direction, indices) in sorted(grouped.items()):
                if indices is None:
                    signal = pins.get(base)
                    if signal is None:
                        signal = fresh()
                        opens.append(signal)
                    parts.append(".%s(%s)" % (base, signal))
                    continue
                bits = []
                for bit in range(max(indices), min(indices) - 1, -1):
                    signal = pins.get("%s[%d]" % (base, bit))
                    if signal is None:
                        signal = fresh()
                        opens.append(signal)
                    bits.append(signal)
                parts.append(".%s({%s})" % (base, ", ".join(bits)))
            instances.append("  %s %s (%s);" % (master, name, ", ".join(parts)))
            continue
        cell = cells.get(master)
        if cell is None:
            if pins:
                missing.add(master)
            continue
        parts = [".%s(%s)" % (pin, net) for pin, net in sorted(pins.items()) if pin in cell["pins"]]
        unknown = [pin for pin in pins if pin not in cell["pins"]]
        if unknown:
            raise RuntimeError("%s (%s) connects pins %s that its Liberty lacks" % (instance, master, " ".join(unknown)))
        instances.append("  %s %s (%s);" % (master, name, ", ".join(parts)))
    if missing:
        raise RuntimeError("no model for connected cells %s" % " ".join(sorted(missing)))
    for signal in opens:
        lines.append("  wire %s;" % signal)
    lines += instances
    lines.append("endmodule")
    return "\n".join(lines)


def stub_module(name, pins):
    ports = port_bits(pins)
    lines = ["module %s (%s);" % (name, ", ".join(sorted(ports)))]
    for base, (direction, indices) in sorted(ports.items()):
        keyword = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(direction, "input")
        width = "" if indices is None else " [%d:%d]" % (max(indices), min(indices))
        lines.append("  %s%s %s;" % (keyword, width, base))
        if keyword == "output":
            lines.append("  assign %s = '0;" % base)
    lines.append("endmodule")
    return "\n".join(lines)


def wrapper_module(design, level_name, settings, chains):
    """scan_shift_dut with the bench's ports, holding every other input."""
    ports = port_bits(design["pins"])
    parts = []
    for base, (direction, indices) in sorted(ports.items()):
        if base == SCAN_IN:
            parts.append(".%s(chain_in)" % base)
        elif base == SCAN_OUT:
            parts.append(".%s(chain_out)" % base)
        elif direction != "INPUT":
            parts.append(".%s()" % base)
        elif base in settings["clocks"]:
            parts.append(".%s(clock)" % base)
        elif base in settings["hold"]:
            parts.append(".%s(%s)" % (base, "'1" if settings["hold"][base] else "'0"))
        else:
            parts.append(".%s('0)" % base)
    for name in settings["clocks"] + list(settings["hold"]):
        if name not in ports:
            raise RuntimeError("%s has no port %s" % (level_name, name))
    lines = [
        "module scan_shift_dut (clock, chain_in, chain_out);",
        "  input clock;",
        "  input [%d:0] chain_in;" % (chains - 1),
        "  output [%d:0] chain_out;" % (chains - 1),
        "  %s dut (%s);" % (level_name, ", ".join(parts)),
        "endmodule",
    ]
    return "\n".join(lines)


# ============================================================================
# Patterns
# ============================================================================


def make_stimulus(chains, longest, seed):
    """Random bits, a walking one, a walking zero, then a flush, on every chain."""
    generator = random.Random(seed)
    span = longest + PATTERN_MARGIN
    rows = []
    for _ in range(span):
        rows.append([generator.randint(0, 1) for _ in range(chains)])
    rows.append([1] * chains)
    rows += [[0] * chains for _ in range(span)]
    rows += [[1] * chains for _ in range(span)]
    rows.append([0] * chains)
    rows += [[1] * chains for _ in range(span)]
    rows += [[0] * chains for _ in range(longest + 1)]
    return rows


def observed_delay(inputs, outputs):
    """Shift length and inversion that explain a chain's output, or None."""
    for delay in range(len(inputs) - PATTERN_MARGIN):
        for inversion in (0, 1):
            if all(outputs[n] == inputs[n - delay] ^ inversion for n in range(delay, len(outputs))):
                return delay, inversion
    return None


# ============================================================================
# Run
# ============================================================================


def run_command(command, log_path, timeout, cwd):
    """Exit code and output, with None for a run past its time."""
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=cwd,
                               start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
        code = process.returncode
    except subprocess.TimeoutExpired:
        # The compiler runs in children of the build, so the whole group goes
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        code = None
    Path(log_path).write_text(output)
    return code, output


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a level")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", help="the level's final DEF")
    parser.add_argument("--spares", help="the level's spare list (default: beside its DEF, with the suffix .spares)")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=DEF",
                        help="a hardened block's final DEF, its spare list beside it")
    parser.add_argument("--liberty", nargs="+", help="Liberty files of the cells")
    parser.add_argument("--lef", nargs="+", help="LEF files of the macros, which are simulated as stubs")
    parser.add_argument("--work", help="build folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the build and for the run")
    parser.add_argument("--break", dest="break_port", metavar="PORT",
                        help="clock the first lockup latch of the level's own chain from PORT (such as "
                             "scan_in[1]) from the scan enable, a broken chain that must fail")
    args = parser.parse_args()

    settings = LEVELS[args.level]
    def_file = Path(args.def_file or ROOT / settings["def"])
    block_files = {name: ROOT / path for name, path in settings["blocks"].items()}
    for entry in args.block:
        name, _, path = entry.partition("=")
        block_files[name] = Path(path)
    work = Path(args.work or ROOT / "build/own_checks/scan_shift" / args.level).resolve()
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    # Designs
    for path in [def_file] + list(block_files.values()):
        if not path.is_file():
            raise RuntimeError("DEF %s is missing" % path)
    designs = {args.level: read_def(def_file)}
    spare_lists = {args.level: read_spares(args.spares or spares_of(def_file))}
    for name, path in block_files.items():
        designs[name] = read_def(path)
        spare_lists[name] = read_spares(spares_of(path))
        if designs[name]["name"] != name:
            raise RuntimeError("%s holds design %s, not %s" % (path, designs[name]["name"], name))
    print("level %s from %s" % (args.level, def_file))
    if args.break_port:
        wanted = set(designs[args.level]["components"].values())
        latch = break_chain(designs[args.level], read_liberty(
            [Path(p) for p in args.liberty] if args.liberty else default_liberty(), wanted), args.break_port)
        print("chain %s broken: lockup latch %s clocked from %s" % (args.break_port, latch, SCAN_ENABLE))
    for name, path in block_files.items():
        print("block %s from %s" % (name, path))

    # Cells and macros
    masters = set()
    for design in designs.values():
        masters |= set(design["components"].values())
    liberty = [Path(p) for p in args.liberty] if args.liberty else default_liberty()
    cells = read_liberty(liberty, masters)
    lefs = [Path(p) for p in args.lef] if args.lef else [PLATFORM / "lef" / ("%s.lef" % m) for m in MACRO_LEFS]
    for path in lefs:
        if not path.is_file():
            raise RuntimeError("LEF %s is missing" % path)
    stubs = {m: p for m, p in read_lef_blocks(lefs).items() if m in masters and m not in block_files}
    block_ports = dict(stubs)
    for name in block_files:
        block_ports[name] = designs[name]["pins"]

    # Chains of each block, then of the level
    block_chains = {}
    summaries = []
    for name in block_files:
        level = Level(designs[name], cells, {}, spares=spare_lists[name])
        chains = trace_level(level, {})
        block_chains[name] = chains
        on_chains, spares, faults = spare_count_faults(level, chains, "block " + name)
        failures += faults
        enables, faults = level.enable_faults()
        summaries.append((name, len(chains), len(level.scan_flops), spares, on_chains, enables, len(faults)))
        for fault in faults:
            failures.append("block %s: %s" % (name, fault))
        for port, chain in chains.items():
            for fault in chain["faults"]:
                failures.append("block %s chain %s: %s" % (name, port, fault))
    top = Level(designs[args.level], cells, set(block_files), settings.get("pipes"), spare_lists[args.level])
    chains = trace_level(top, block_chains)
    own, spares, faults = spare_count_faults(top, chains, args.level)
    failures += faults
    enables, faults = top.enable_faults()
    summaries.append((args.level, len(chains), len(top.scan_flops), spares, own, enables, len(faults)))
    failures += faults
    outputs = scan_ports(designs[args.level], SCAN_OUT)
    if not chains:
        failures.append("%s has no %s ports" % (args.level, SCAN_IN))
    if len(outputs) != len(chains):
        failures.append("%d scan inputs but %d scan outputs" % (len(chains), len(outputs)))
    ports = list(chains)
    for port, chain in chains.items():
        for fault in chain["faults"]:
            failures.append("chain %s: %s" % (port, fault))
        if chain["end"] is not None and port_index(chain["end"]) != port_index(port):
            chain["faults"].append("ends at %s" % chain["end"])
            failures.append("chain %s ends at %s" % (port, chain["end"]))
    for name, count, flops, spares, stitched, enables, wrong in summaries:
        print("%s: %d chains, %d scan flip-flops of its own, %d of them listed spares, %d on its chains, "
              "%s on %d of %d enable pins" % (name, count, flops, spares, stitched, SCAN_ENABLE, enables - wrong, enables))

    # Netlist, models and wrapper
    used = {m for m in masters if m in cells}
    models = ["// Generated by scripts/scan_shift.py from the kit's Liberty"]
    for master in sorted(used):
        models.append(cell_model(master, cells[master]))
    for master, pins in sorted(stubs.items()):
        models.append("// Macro stub: shift never reads its outputs")
        models.append(stub_module(master, pins))
    (work / "cells.v").write_text("\n".join(models) + "\n")
    netlist = ["// Generated by scripts/scan_shift.py from the DEF files of the level"]
    for name in block_files:
        netlist.append(verilog_netlist(designs[name], cells, {}, name))
    netlist.append(verilog_netlist(designs[args.level], cells, block_ports, args.level))
    netlist.append(wrapper_module(designs[args.level], args.level, settings, len(ports)))
    (work / "netlist.v").write_text("\n".join(netlist) + "\n")

    # Patterns
    lengths = {p: chain_length(c) for p, c in chains.items()}
    longest = max(lengths.values()) if lengths else 0
    stimulus = make_stimulus(len(ports), longest, args.seed)
    with open(work / "stimulus.hex", "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py\n")
        for row in stimulus:
            value = sum(bit << port_index(port) for bit, port in zip(row, ports))
            handle.write("%x\n" % value)

    # Build
    bench = ROOT / "scripts/scan_shift_tb.sv"
    if shutil.which("verilator") is None:
        raise RuntimeError("verilator is not on PATH")
    objects = work / "obj"
    build = [
        "verilator", "--binary", "--timing", "-j", str(BUILD_THREADS),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
        "--x-assign", "unique", "--x-initial", "unique",
        "--top-module", "scan_shift_tb", "-GCHAINS=%d" % len(ports), "-GCYCLES=%d" % len(stimulus),
        "--Mdir", str(objects), "-o", "scan_shift",
        str(work / "cells.v"), str(work / "netlist.v"), str(bench),
    ]
    print("build %s" % " ".join(build[:4]) + " ...")
    code, output = run_command(build, work / "build.log", args.timeout, work)
    if code != 0:
        print(output[-3000:])
        raise RuntimeError("the simulation build %s (log %s)" % ("timed out" if code is None else "failed", work / "build.log"))

    # Run
    command = [str(objects / "scan_shift"), "+stimulus=%s" % (work / "stimulus.hex"),
               "+verilator+rand+reset+2", "+verilator+seed+%d" % args.seed]
    code, output = run_command(command, work / "run.log", args.timeout, work)
    if code is None:
        raise RuntimeError("the simulation ran past %d s" % args.timeout)
    if code != 0:
        failures.append("the simulation exited with %d" % code)
    observed = {}
    done = False
    for line in output.splitlines():
        match = re.fullmatch(r"SCAN (\d+) ([0-9a-fA-F]+)", line.strip())
        if match:
            observed[int(match.group(1))] = int(match.group(2), 16)
        elif line.strip() == "SCAN DONE %d" % len(stimulus):
            done = True
        elif line.strip() and not line.startswith("- "):
            failures.append("unparsed simulation line: %s" % line.strip())
    if not done or len(observed) != len(stimulus):
        failures.append("the simulation gave %d of %d cycles" % (len(observed), len(stimulus)))

    # Compare
    print()
    print("%-14s %-14s %7s %8s %9s %-10s %-10s %s" % ("Chain", "End", "Length", "Latches", "Inverted", "Traced", "Shift",
                                                      "Seen"))
    passed = 0
    for port in ports:
        chain = chains[port]
        index = port_index(port)
        length = lengths[port]
        sent = [row[ports.index(port)] for row in stimulus]
        seen = [(observed.get(n, 0) >> index) & 1 for n in range(len(stimulus))]
        traced_ok = not chain["faults"] and chain["end"] is not None
        shift_ok = False
        if traced_ok and done:
            shift_ok = all(seen[n] == sent[n - length] ^ chain["inversion"] for n in range(length, len(stimulus)))
        found = observed_delay(sent, seen) if done else None
        seen_text = "none" if found is None else "%d%s" % (found[0], " inverted" if found[1] else "")
        print("%-14s %-14s %7d %8d %9s %-10s %-10s %s" % (port, chain["end"] or "-", length, chain_latches(chain),
                                                           "yes" if chain["inversion"] else "no",
                                                           "PASS" if traced_ok else "FAIL", "PASS" if shift_ok else "FAIL",
                                                           seen_text))
        if traced_ok and not shift_ok:
            failures.append("chain %s does not shift its pattern through %d flip-flops (seen %s)" % (port, length, seen_text))
        if shift_ok:
            passed += 1
    print()
    print("%d of %d chains shift, %d cycles, longest chain %d" % (passed, len(ports), len(stimulus), longest))

    for failure in failures[:50]:
        print("FAIL %s" % failure)
    if len(failures) > 50:
        print("FAIL and %d more" % (len(failures) - 50))
    verdict = "FAIL" if failures or passed != len(ports) else "PASS"
    print("scan_shift %s: %s" % (args.level, verdict))
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL %s: %s" % (type(error).__name__, error))
        print("scan_shift: FAIL")
        sys.exit(1)
