#!/usr/bin/env python3
# ============================================================================
# power_parts.py : sign-off power of the block by part and class
# ============================================================================

import argparse
import fnmatch
import gzip
import json
import re
import statistics
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import area_report  # noqa: E402
import cell_classes  # noqa: E402

ROOT = area_report.ROOT
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]

SRAM = "fake*"
GATE = "ICG*"
FLOP_FAST = "SDFHx1_ASAP7_75t_*"
FLOP_SLOW = "SDFHx3_ASAP7_75t_*"
BROADCASTS = ["op_a", "mult_b3", "mult_b"]
CLOCK_PORT = "core_clk"
LOCKUP = "scan_lockup*"

# Smaller gate masters weighed against those in the layout, with 20 ps of
# clock slew at their input
SMALL_GATES = ["ICGx2_ASAP7_75t_L", "ICGx3_ASAP7_75t_L", "ICGx4_ASAP7_75t_L", "ICGx5_ASAP7_75t_L",
               "ICGx8DC_ASAP7_75t_L"]
GATE_SLEW_PS = 20.0

# A smaller gate keeps its output slew under the tree's worst slew at TT
GATE_SLEW_LIMIT_PS = 30.0

# Parts may differ from the report's sums by rounding alone
TOLERANCE_MW = 0.01


class Failure(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Failure("%s is missing" % path)
    return path


# ============================================================================
# Sign-off folders
# ============================================================================


def read_report(folder):
    path = need(Path(folder) / "report.json")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError) as error:
        raise Failure("%s: no figures (%s)" % (path, error))
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            raise Failure("%s: figure %s is missing" % (path, name))
    return figures


# Instance rows as {name: (cell, [internal, switching, leakage, total] in mW)}
def read_instances(folder):
    path = need(Path(folder) / "power" / "instances.tsv")
    rows = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                if fields != HEADER:
                    raise Failure("%s:1: header is not %s" % (path, " ".join(HEADER)))
                continue
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                values = [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                raise Failure("%s:%d: unparsed line: %s" % (path, number, line.strip()[:80]))
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise Failure("%s:%d: parts do not add up to total_w" % (path, number))
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise Failure("%s holds no instances" % path)
    return rows


# Toggle density per pin (transitions per second) as the run annotated it
def read_activity(folder):
    path = need(Path(folder) / "activity" / "activity.tcl")
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    density = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith("set "):
                continue
            match = pattern.match(line.strip())
            try:
                density[match.group(1).replace("\\", "")] = float(match.group(2))
            except (AttributeError, ValueError):
                raise Failure("%s:%d: unparsed line: %s" % (path, number, line.strip()[:80]))
    if not density:
        raise Failure("%s holds no activity" % path)
    return density


# Liberty files that the power run read
def liberty_files(folder):
    path = need(Path(folder) / "power" / "power.tcl")
    files = re.findall(r'"([^"\s]+\.lib(?:\.gz)?)"', path.read_text())
    if not files:
        raise Failure("%s names no Liberty file" % path)
    return [need(name) for name in files]


# Wire capacitance of the named nets, in fF
def read_wire_caps(folder, wanted):
    path = need(Path(folder) / "parasitics" / "TT.spef")
    names = {}
    caps = {}
    scale = None
    with open(path) as stream:
        for line in stream:
            if not line.startswith("*"):
                continue
            words = line.split()
            if words[0] == "*C_UNIT":
                scale = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
            elif words[0] == "*D_NET":
                name = names.get(words[1], words[1]).replace("\\", "")
                if name in wanted:
                    caps[name] = float(words[2]) * scale
            elif len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
    missing = wanted - set(caps)
    if scale is None or missing:
        raise Failure("%s: no C_UNIT or no net %s" % (path, sorted(missing)[:3]))
    return caps


# ============================================================================
# Liberty
# ============================================================================

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]', re.S)


def parse_group(tokens, position):
    group = {"attrs": {}, "groups": []}
    while position < len(tokens):
        name = tokens[position]
        if name == "}":
            return group, position + 1
        if tokens[position + 1] == ":":
            group["attrs"][name] = tokens[position + 2].strip('"')
            position += 4 if tokens[position + 3] == ";" else 3
            continue
        if tokens[position + 1] != "(":
            raise ValueError("unexpected %s after %s" % (tokens[position + 1], name))
        end = tokens.index(")", position)
        args = [t.strip('"') for t in tokens[position + 2:end] if t != ","]
        position = end + 1
        if position < len(tokens) and tokens[position] == "{":
            child, position = parse_group(tokens, position + 1)
            child["type"], child["args"] = name, args
            group["groups"].append(child)
        else:
            group["attrs"].setdefault(name, args)
            position += 1 if position < len(tokens) and tokens[position] == ";" else 0
    return group, position


class Liberty:
    def __init__(self, files):
        self.files = files
        self.texts = {}
        self.cells = {}

    def text(self, path):
        if path not in self.texts:
            opener = gzip.open if str(path).endswith(".gz") else open
            with opener(path, "rt") as stream:
                self.texts[path] = stream.read()
        return self.texts[path]

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        for path in self.files:
            text = self.text(path)
            match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), text)
            if not match:
                continue
            depth = 1
            for brace in re.finditer(r"[{}]", text[match.end():]):
                depth += 1 if brace.group() == "{" else -1
                if depth == 0:
                    break
            body = text[match.end():match.end() + brace.end()]
            tokens = [t for t in TOKEN.findall(body) if t.strip() and t != "\\\n" and not t.startswith("/*")]
            try:
                group = parse_group(tokens, 0)[0]
            except (ValueError, IndexError) as error:
                raise Failure("%s: cell %s unparsed (%s)" % (path, name, error))
            units = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
            voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
            leakage = re.search(r'leakage_power_unit\s*:\s*"?1(\w)W', text)
            if not units or not voltage or not leakage:
                raise Failure("%s: no capacitive_load_unit, nom_voltage or leakage_power_unit" % path)
            group["leakage"] = {"m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12}[leakage.group(1)]
            group["farad"] = float(units.group(1)) * {"ff": 1e-15, "pf": 1e-12}[units.group(2).lower()]
            group["volts"] = float(voltage.group(1))
            group["pins"] = {}
            for pin in group["groups"]:
                if pin["type"] in ("pin", "bus"):
                    group["pins"][pin["args"][0]] = pin
            self.cells[name] = group
            return group
        raise Failure("no Liberty file of the power run holds cell %s" % name)

    def leakage_w(self, cell):
        group = self.cell(cell)
        values = [float(g["attrs"]["value"]) for g in group["groups"]
                  if g["type"] == "leakage_power" and "when" not in g["attrs"]]
        if not values:
            raise Failure("Liberty cell %s has no leakage without a condition" % cell)
        return sum(values) * group["leakage"]

    def pin_cap_f(self, cell, pin):
        group = self.cell(cell)
        bus = re.sub(r"\[.*", "", pin)
        data = group["pins"].get(pin) or group["pins"].get(bus)
        if data is None or "capacitance" not in data["attrs"]:
            raise Failure("Liberty cell %s has no capacitance on pin %s" % (cell, pin))
        return float(data["attrs"]["capacitance"]) * group["farad"]


def table_value(table, slew, load):
    rows = [[float(v) for v in row.split(",")] for row in table["attrs"].get("values", [])]
    if not rows:
        raise Failure("Liberty table without values")
    index_1 = [float(v) for v in table["attrs"]["index_1"][0].split(",")] if "index_1" in table["attrs"] else None
    index_2 = [float(v) for v in table["attrs"]["index_2"][0].split(",")] if "index_2" in table["attrs"] else None

    def along(x, xs, ys):
        if xs is None or len(xs) == 1:
            return ys[0]
        k = max(0, min(len(xs) - 2, sum(1 for v in xs if v <= x) - 1))
        return ys[k] + (x - xs[k]) / (xs[k + 1] - xs[k]) * (ys[k + 1] - ys[k])

    if len(rows) == 1:
        return along(slew, index_1, rows[0])
    return along(slew, index_1, [along(load, index_2, row) for row in rows])


def holds(when, state):
    if not when:
        return True
    expression = when.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(expression, {"__builtins__": {}}, dict(state)))


# Energy in J of one clock cycle of an enabled gate, both rails, at slew and load
def gate_energy(liberty, cell, slew, load_ff):
    group = liberty.cell(cell)
    state = {"CLK": 1, "ENA": 1, "SE": 0, "GCLK": 0}
    energy = 0.0
    for pin in ("GCLK", "CLK"):
        for power in group["pins"][pin]["groups"]:
            if power["type"] != "internal_power" or not holds(power["attrs"].get("when"), state):
                continue
            for table in power["groups"]:
                energy += table_value(table, slew, load_ff)
    return energy * group["farad"]


def gate_delay(liberty, cell, slew, load_ff):
    for timing in liberty.cell(cell)["pins"]["GCLK"]["groups"]:
        if timing["type"] == "timing" and "when" not in timing["attrs"]:
            tables = {t["type"]: t for t in timing["groups"]}
            return (table_value(tables["cell_rise"], slew, load_ff),
                    table_value(tables["rise_transition"], slew, load_ff))
    raise Failure("Liberty cell %s has no unconditional GCLK arc" % cell)


# ============================================================================
# Tables
# ============================================================================


def table(title, columns, rows, digits=3):
    cells = [[title] + columns]
    for label, values in rows:
        cells.append([label] + [v if isinstance(v, str) else "{:,.{}f}".format(v, digits) if isinstance(v, float)
                                else "{:,}".format(v) for v in values])
    widths = [max(len(row[i]) for row in cells) for i in range(len(cells[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for number, row in enumerate(cells):
        print("  ".join(text.ljust(widths[0]) if i == 0 else text.rjust(widths[i]) for i, text in enumerate(row)))
        if number == 0:
            print(rule)
    print(rule)
    print()


def add(rows, names):
    return [sum(rows[name][1][i] for name in names) for i in range(4)]


# ============================================================================
# A release's sign-off
# ============================================================================


# Instances, nets and classes of a level's final layout
def classify(folder, synth, rows, level):
    lefs = [area_report.PLATFORM / "lef" / n for n in area_report.CELL_LEFS + area_report.MACRO_LEFS]
    for path in lefs:
        need(path)
    lef_classes = area_report.read_lef(lefs)[1]
    blocks = {master for master, kind in lef_classes.items() if kind == "BLOCK"}
    synthesized = cell_classes.read_netlist(need(synth))
    logic = {n: m for n, m in synthesized.items() if not cell_classes.unplaced_class(m, blocks)}
    classifier = cell_classes.Classifier(logic, blocks, cell_classes.spare_prefix(level))
    found = cell_classes.classify_stage(need(Path(folder) / "layout" / "final.def"), classifier,
                                        cell_classes.read_pin_directions(lefs))
    missing = set(found[0]) ^ set(rows)
    if missing:
        raise Failure("%s: the power table and the layout differ in %d instances, such as %s"
                      % (folder, len(missing), ", ".join(sorted(missing)[:3])))
    others = [n for n, kind in found[3].items() if kind == "other"]
    if others:
        raise Failure("%s: %d cells of no class, such as %s" % (folder, len(others), ", ".join(others[:3])))
    return found


class Release:
    def __init__(self, top, engine, synth, engine_synth, label):
        self.label = label
        self.top = Path(top)
        self.figures = read_report(top)
        self.engine_figures = read_report(engine)
        self.rows = read_instances(top)
        self.engine_rows = read_instances(engine)
        self.density = read_activity(top)
        self.engine_density = read_activity(engine)
        self.liberty = Liberty(liberty_files(top))
        self.components, self.nets, self.driven, self.classes = classify(top, synth, self.rows, area_report.TOP)
        self.engine_classes = (classify(engine, engine_synth, self.engine_rows, area_report.ENGINE)[3]
                               if engine_synth else None)
        self.check_sums()

    def of(self, kinds):
        return [n for n, kind in self.classes.items() if kind in kinds]

    def srams(self):
        return sorted(n for n, (cell, _) in self.rows.items() if fnmatch.fnmatchcase(cell, SRAM))

    def engines(self):
        return sorted(n for n, (cell, _) in self.rows.items() if cell == area_report.ENGINE)

    def estimate(self, limits):
        path = need(limits)
        try:
            table_of = tomllib.loads(path.read_text())["power"]["macro_mw"]
        except (tomllib.TOMLDecodeError, KeyError) as error:
            raise Failure("%s: no [power] macro_mw (%s)" % (path, error))
        estimates = {}
        for name in self.srams():
            cell = self.rows[name][0]
            if cell not in table_of:
                raise Failure("%s: no macro_mw for %s" % (path, cell))
            estimates[name] = float(table_of[cell])
        return estimates

    def check_sums(self):
        sums = add(self.rows, self.rows)
        for i, name in enumerate(["internal_power_mw", "switching_power_mw", "leakage_power_mw"]):
            if abs(sums[i] - self.figures[name]) > TOLERANCE_MW:
                raise Failure("%s: instances add up to %.3f mW of %s, the report gives %.3f mW"
                              % (self.top, sums[i], name, self.figures[name]))

    def toggle(self, pin, density=None):
        density = self.density if density is None else density
        key = pin.replace("\\", "")
        if key not in density:
            raise Failure("no activity for pin %s" % key)
        return density[key]

    # Switching power in mW that a pin's capacitance adds to the net driving it
    def pin_switching(self, instance, pin, cell=None, density=None):
        cell = cell or self.components[instance]
        group = self.liberty.cell(cell)
        toggles = self.toggle("%s.%s" % (instance, pin), density)
        return 0.5 * self.liberty.pin_cap_f(cell, pin) * group["volts"] ** 2 * toggles * 1e3

    # Derived power of an SRAM's clock pins: per-edge energy times edges
    def clock_pins(self, instance):
        group = self.liberty.cell(self.rows[instance][0])
        power = 0.0
        for name, pin in group["pins"].items():
            if pin["attrs"].get("clock") != "true":
                continue
            energies = [table_value(t, 0.0, 0.0) for p in pin["groups"] if p["type"] == "internal_power"
                        for t in p["groups"]]
            if not energies:
                raise Failure("SRAM view %s gives clock pin %s no energy" % (self.rows[instance][0], name))
            power += statistics.mean(energies) * group["farad"] * self.toggle("%s.%s" % (instance, name)) * 1e3
        return power

    # Added buffers that drive the engines' broadcast pins, by bus
    def broadcast_buffers(self):
        driver = {}
        input_net = {}
        for net, (use, connections) in self.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    continue
                kind = self.classes[instance]
                if pin == "Y":
                    driver[net] = instance
                elif pin == "A" and kind in cell_classes.ADDED_BUFFERS:
                    input_net[instance] = net
        found = {}
        for net, (use, connections) in self.nets.items():
            for instance, pin in connections:
                bus = re.sub(r"\[.*", "", pin)
                if instance == "PIN" or self.components[instance] != area_report.ENGINE or bus not in BROADCASTS:
                    continue
                buffer = driver.get(net)
                while buffer and self.classes[buffer] in cell_classes.ADDED_BUFFERS and buffer not in found:
                    found[buffer] = bus
                    buffer = driver.get(input_net.get(buffer))
        return found


# ============================================================================
# Record tables
# ============================================================================


def print_baseline(release, limits):
    figures = release.figures
    engine = release.engine_figures
    rows = release.rows
    srams = release.srams()
    engines = release.engines()
    estimates = release.estimate(limits)
    top_cells = [n for n in rows if n not in srams and n not in engines]
    print("Top %s: %.3f mW at TT on the workload of %.1f us" % (release.top, figures["power_mw"],
                                                                 figures["workload_ns"] / 1e3))
    print()

    # Block
    views = add(rows, srams)
    own = add(rows, top_cells)
    each = [engine["internal_power_mw"], engine["switching_power_mw"], engine["leakage_power_mw"], engine["power_mw"]]
    engines_all = [v * len(engines) for v in each]
    total = sum(estimates.values()) + views[3] + own[3] + engines_all[3]
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        raise Failure("the parts add up to %.3f mW, the report gives %.3f mW" % (total, figures["power_mw"]))
    dash = "-"
    table("Block, mW", ["internal", "switching", "leakage", "clock", "total"], [
        ("SRAM views (%d)" % len(srams), views[:3] + [dash, views[3]]),
        ("SRAM estimates (macro_mw)", [dash, dash, dash, dash, sum(estimates.values())]),
        ("Engines (%d, own runs)" % len(engines), engines_all[:3] + [engine["clock_power_mw"] * len(engines),
                                                                     engines_all[3]]),
        ("Top's own cells", own[:3] + [figures["clock_power_mw"], own[3]]),
        ("Block", [views[i] + own[i] + engines_all[i] for i in range(3)]
         + [figures["clock_power_mw"] + engine["clock_power_mw"] * len(engines), total]),
        ("Report (SRAM views and top)", [figures["internal_power_mw"], figures["switching_power_mw"],
                                         figures["leakage_power_mw"], figures["clock_power_mw"], figures["power_mw"]]),
    ])

    # SRAMs
    sram_rows = []
    kinds = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name in srams:
        cell, values = rows[name]
        clock = release.clock_pins(name)
        sram_rows.append((name, [cell, clock, values[0] - clock, values[1], values[2], values[3], estimates[name],
                                 values[3] + estimates[name]]))
        kind = kinds[cell]
        kind[0] += 1
        kind[1] += clock
        kind[2] += values[3]
        kind[3] += estimates[name]
    table("SRAM, mW", ["macro", "clock pins (derived)", "other pins", "switching", "leakage", "view",
                       "estimate", "total"], sram_rows)
    table("SRAM kind", ["count", "view each, mW", "clock-pin share", "estimate each, mW", "total, mW"], [
        (cell, [k[0], k[2] / k[0], "%.1f%%" % (100 * k[1] / k[2]), k[3] / k[0], k[2] + k[3]])
        for cell, k in sorted(kinds.items())])

    # Engines
    table("Engine, mW", ["internal", "switching", "leakage", "clock", "total"],
          [(name, each[:3] + [engine["clock_power_mw"], each[3]]) for name in engines])


def class_power(classes, rows):
    power = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, kind in classes.items():
        if kind in dict(cell_classes.PLACED + [cell_classes.SPARE]):
            entry = power[kind]
            entry[0] += 1
            for i in range(4):
                entry[i + 1] += rows[name][1][i]
    return power


def print_classes(title, power, earlier, label):
    rows = []
    for key, name in cell_classes.PLACED + [cell_classes.SPARE, ("all", "Placed logic")]:
        entry = power[key] if key != "all" else [sum(power[k][i] for k in power) for i in range(5)]
        values = [entry[0]] + entry[1:]
        if earlier is not None:
            old = earlier[key] if key != "all" else [sum(earlier[k][i] for k in earlier) for i in range(5)]
            values += [old[4], entry[4] - old[4]]
        rows.append((name, values))
    columns = ["cells", "internal", "switching", "leakage", "total"]
    table(title, columns + (["total %s" % label, "change"] if earlier is not None else []), rows)


# ============================================================================
# Causes of the logic's rise
# ============================================================================


def gate_causes(release, before):
    gate_rows = []
    tree_rows = []
    for item in (before, release):
        gates = [n for n, m in item.components.items() if fnmatch.fnmatchcase(m, GATE)]
        enables = [n for n in item.of({"clock_gate"}) if n not in gates]
        own = add(item.rows, gates + enables)[3]
        pins = sum(item.pin_switching(n, "CLK") for n in gates)
        gate_rows.append((item.label, [len(gates), len(enables), own, pins, own + pins]))
        tree = free_tree(item)
        power = add(item.rows, tree)
        tree_rows.append((item.label, [len(tree), power[0], power[1], power[3]]))
    table("Clock gates, mW", ["gates", "enable buffers", "own", "CLK pins on their nets", "total"], gate_rows)
    table("Ungated tree, mW", ["buffers", "internal", "switching", "total"], tree_rows)

    # Masters and loads of the gates in the layout, spare gates with no
    # output net left out
    gates = [n for n, m in release.components.items() if fnmatch.fnmatchcase(m, GATE) and release.driven.get(n)]
    outputs = {n: release.driven[n][0] for n in gates}
    wires = read_wire_caps(release.top, set(outputs.values()))
    by_master = defaultdict(list)
    for name in gates:
        loads = [(i, p) for i, p in release.nets[outputs[name]][1] if i not in ("PIN", name)]
        load = wires[outputs[name]] + sum(release.liberty.pin_cap_f(release.components[i], p) * 1e15 for i, p in loads)
        by_master[release.components[name]].append((name, load, len(loads)))
    rows = []
    for master, gates_of in sorted(by_master.items()):
        loads = sorted(load for _, load, _ in gates_of)
        own = add(release.rows, [n for n, _, _ in gates_of])
        clones = sum(1 for n, _, _ in gates_of if n.startswith("clone_"))
        rows.append((master, [len(gates_of), clones, statistics.mean(f for _, _, f in gates_of), loads[0],
                              statistics.median(loads), loads[-1], 1e3 * own[0] / len(gates_of),
                              1e3 * own[2] / len(gates_of)]))
    table("Gate master", ["gates", "copies", "fanout", "load min fF", "median", "max", "internal uW each",
                          "leakage uW each"], rows, 1)

    # Liberty of each master against smaller ones
    liberty = release.liberty
    rows = []
    for master in sorted(set(by_master) | set(SMALL_GATES)):
        rows.append((master, [liberty.pin_cap_f(master, "CLK") * 1e15,
                              gate_energy(liberty, master, GATE_SLEW_PS, 11.0) * 1e15]
                     + [gate_delay(liberty, master, GATE_SLEW_PS, load)[k]
                        for k in (0, 1) for load in (5.5, 11.0, 23.0)]))
    table("Gate Liberty, %.0f ps in" % GATE_SLEW_PS, ["CLK fF", "fJ/cycle", "delay 5.5 fF", "11 fF", "23 fF",
                                                       "slew 5.5 fF", "11 fF", "23 fF"], rows, 2)

    # Each larger gate as the least-energy master that keeps its slew
    volts = liberty.cell(SMALL_GATES[0])["volts"]
    proposal = defaultdict(lambda: [0, 0.0, 0.0, 0.0, []])
    for master, gates_of in by_master.items():
        if master in SMALL_GATES:
            continue
        for name, load, _ in gates_of:
            fits = [m for m in SMALL_GATES + [master]
                    if gate_delay(liberty, m, GATE_SLEW_PS, load)[1] <= GATE_SLEW_LIMIT_PS]
            target = min(fits, key=lambda m: gate_energy(liberty, m, GATE_SLEW_PS, load))
            if target == master:
                continue
            internal, _, leakage, _ = release.rows[name][1]
            ratio = gate_energy(liberty, target, GATE_SLEW_PS, load) / gate_energy(liberty, master, GATE_SLEW_PS, load)
            pins = 0.5 * (liberty.pin_cap_f(master, "CLK") - liberty.pin_cap_f(target, "CLK")) * volts ** 2 \
                * release.toggle(name + ".CLK") * 1e3
            entry = proposal[(master, target)]
            entry[0] += 1
            entry[1] += internal * (1 - ratio)
            entry[2] += pins
            entry[3] += leakage - liberty.leakage_w(target) * 1e3
            entry[4].append(gate_delay(liberty, target, GATE_SLEW_PS, load)[0]
                            - gate_delay(liberty, master, GATE_SLEW_PS, load)[0])
    rows = []
    for (master, target), e in sorted(proposal.items()):
        name = "%s as %s_%s" % (master.split("_")[0], target.split("_")[0], target.split("_")[-1])
        rows.append((name, [e[0], e[1], e[2], e[3], e[1] + e[2] + e[3], max(e[4])]))
    total = [sum(r[1][i] for r in rows) for i in range(5)]
    rows.append(("All", total + [max([r[1][5] for r in rows] or [0.0])]))
    table("Gates at most %.0f ps of slew, mW" % GATE_SLEW_LIMIT_PS, ["gates", "internal", "CLK pins", "leakage",
                                                                    "saving", "delay added ps"], rows)


# Tree buffers on the ungated core clock
def free_tree(release):
    clock = release.toggle(CLOCK_PORT)
    return [n for n in release.of({"clock"}) if release.toggle(n + ".Y") > 0.95 * clock]


def print_causes(release, before):
    # Lockup latches
    rows = []
    for item in (before, release):
        for level, power, density in (("top", item.rows, item.density), ("each engine", item.engine_rows,
                                                                         item.engine_density)):
            latches = [n for n in power if fnmatch.fnmatchcase(n, LOCKUP)]
            own = add(power, latches)[3]
            pins = sum(item.pin_switching(n, "CLK", power[n][0], density) for n in latches)
            rows.append(("%s, %s" % (item.label, level), [len(latches), own, pins, own + pins]))
    table("Lockup latches, mW", ["latches", "own", "CLK pins on their nets", "total"], rows)

    gate_causes(release, before)

    # Broadcast buses
    rows = []
    seconds = release.figures["workload_ns"] * 1e-9
    for item in (before, release):
        found = item.broadcast_buffers()
        for bus in BROADCASTS:
            names = [n for n, b in found.items() if b == bus]
            kinds = Counter(item.classes[n] for n in names)
            counts = sorted(item.toggle(n + ".Y") * seconds for n in names)
            whole = all(abs(c - round(c)) < 0.05 for c in counts)
            power = add(item.rows, names)
            rows.append(("%s %s" % (item.label, bus), [len(names), ", ".join("%s %d" % k for k in kinds.items())]
                         + power + [statistics.median(counts), counts[-1], "yes" if whole else "no"]))
    table("Broadcast buffers, mW", ["cells", "classes", "internal", "switching", "leakage", "total",
                                    "toggles median", "max", "whole"], rows)

    # Slower flop size
    rows = []
    for label, old, new in (("top", before.rows, release.rows), ("engine", before.engine_rows, release.engine_rows)):
        changed = [n for n, (cell, _) in new.items() if fnmatch.fnmatchcase(cell, FLOP_SLOW)
                   and n in old and fnmatch.fnmatchcase(old[n][0], FLOP_FAST)]
        if not changed:
            continue
        then = add(old, changed)
        now = add(new, changed)
        rows.append((label, [len(changed), then[3], now[3], 1e3 * (now[3] - then[3]) / len(changed),
                             1e3 * (now[0] - then[0]) / len(changed)]))
    table("Flops made %s" % FLOP_SLOW.split("_")[0], ["flops", "before mW", "after mW", "uW each",
                                                      "internal uW each"], rows)


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description="sign-off power of the block by part and class")
    parser.add_argument("top", help="sign-off folder of the top")
    parser.add_argument("engine", help="sign-off folder of the engine")
    parser.add_argument("--synth", default=str(ROOT / "build" / "mqb" / "synth.v"),
                        help="the top's synthesized netlist")
    parser.add_argument("--engine-synth", help="the engine's synthesized netlist, for its cells by class")
    parser.add_argument("--limits", default=str(ROOT / "signoff" / "mqb.limits.toml"))
    parser.add_argument("--before", nargs=2, metavar=("TOP", "ENGINE"),
                        help="sign-off folders of the earlier release, for the rise by cause")
    parser.add_argument("--before-synth", help="the earlier top's synthesized netlist")
    parser.add_argument("--before-engine-synth", help="the earlier engine's synthesized netlist")
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    args = parser.parse_args()

    release = Release(args.top, args.engine, args.synth, args.engine_synth, args.labels[1])
    print_baseline(release, args.limits)
    before = None
    if args.before:
        if not args.before_synth:
            raise Failure("--before needs --before-synth")
        before = Release(args.before[0], args.before[1], args.before_synth, args.before_engine_synth, args.labels[0])
    print_classes("Top by class, mW", class_power(release.classes, release.rows),
                  class_power(before.classes, before.rows) if before else None, args.labels[0])
    if release.engine_classes:
        earlier = None
        if before and before.engine_classes:
            earlier = class_power(before.engine_classes, before.engine_rows)
        print_classes("Engine by class, mW", class_power(release.engine_classes, release.engine_rows), earlier,
                      args.labels[0])
    if before:
        print_causes(release, before)
    print("power_parts: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print("FAIL %s" % error)
        print("power_parts: FAIL")
        sys.exit(1)
