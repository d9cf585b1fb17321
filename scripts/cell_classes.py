#!/usr/bin/env python3
# ============================================================================
# cell_classes.py : placed cells by class at each stage
# ============================================================================

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import area_report  # noqa: E402

ROOT = area_report.ROOT
STAGES = ["floorplan", "place", "cts", "route", "finish"]

# ============================================================================
# Classes
# ============================================================================

# Rows of placed logic, in table order
PLACED = [
    ("synthesized", "Synthesized, as mapped or scan twin"),
    ("resized", "Synthesized, resized by repair"),
    ("port", "Port buffers"),
    ("broadcast", "Broadcast repeaters"),
    ("clock", "Clock tree buffers"),
    ("clock_gate", "Cloned clock gates, enable buffers"),
    ("repair", "Repair buffers"),
    ("rebuilt", "Logic rebuilt by repair"),
    ("hold", "Hold delay cells"),
    ("hold_guard", "Hold guard cells"),
    ("lockup", "Scan lockup latches"),
    ("other", "Other"),
]

# Spare cells, with their tie cells, counted apart from the placed logic
SPARE = ("spare", "Spare cells, with their tie cells")

# Rows that are no placed logic
UNPLACED = [
    ("tap", "Taps and end caps"),
    ("filler", "Fillers"),
    ("decap", "Decaps"),
    ("macro", "SRAM macros"),
    ("engine", "Engine copies"),
]

# Names that the layout steps give new instances, first match wins. Port
# buffers also take the names that place.tcl gives inputs to kept cells
# (input_PORT). A wire buffer is a clock tree buffer where it drives a
# clock net, and a repair buffer elsewhere. Broadcast repeaters are those
# that the top's broadcast.tcl plans on the engines' broadcast buses. A
# lockup latch is one of the kit's latches under the name that the chain
# order gives it.
NEW_NAMES = [
    ("broadcast*", "broadcast"),
    ("scan_lockup*", "lockup"),
    ("hold_guard*", "hold_guard"),
    ("hold*", "hold"),
    ("input*", "port"),
    ("output*", "port"),
    ("clkbuf*", "clock"),
    ("clkgate_enable*", "clock_gate"),
    ("clone*", "clone"),
    ("wire*", "wire"),
    ("rebuffer*", "repair"),
    ("load_slew*", "repair"),
    ("split*", "repair"),
    ("max_cap*", "repair"),
    ("fanout*", "repair"),
    ("remap*", "rebuilt"),
]

# Classes whose cells are buffers or delay cells that the flow added, which
# the tracing of sources and sinks passes through
ADDED_BUFFERS = {"port", "broadcast", "clock", "repair", "hold", "hold_guard"}

DELAY_CELL = "HB*"
LOCKUP_CELL = "DLL*"

# ============================================================================
# Netlist, LEF and DEF
# ============================================================================

INSTANCE = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    return name.replace("\\", "")


def read_netlist(path):
    text = Path(path).read_text()
    header = text.find(");", text.find("module "))
    if "module " not in text or header < 0:
        raise RuntimeError("%s holds no module" % path)
    cells = {}
    for master, name in INSTANCE.findall(text[header + 2:]):
        if master in ("module", "endmodule"):
            continue
        cells[plain(name)] = master
    if not cells:
        raise RuntimeError("%s holds no instances" % path)
    return cells


def read_pin_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return directions


# Components as {name: master}, and nets as {name: [use, [(instance, pin)]]}
# with the connections alone
def read_def(path):
    components = {}
    nets = {}
    declared = None
    section = None
    net = None
    with open(path, errors="replace") as stream:
        for line in stream:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                    declared = int(line.split()[1])
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END COMPONENTS"):
                if len(components) != declared:
                    raise RuntimeError("%s declares %d components and holds %d" % (path, declared, len(components)))
                section = None
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if not words:
                continue

            # Components
            if section == "components":
                if words[0] == "-":
                    if len(words) < 3:
                        raise RuntimeError("unparsed component in %s: %s" % (path, line.strip()[:80]))
                    components[plain(words[1])] = words[2]
                continue

            # Nets, connections up to the first option
            if words[0] == "-":
                net = [None, []]
                nets[words[1]] = net
                line = line.split("-", 1)[1].split(None, 1)[1] if len(words) > 2 else ""
            if net is None:
                continue
            head, plus, tail = line.partition("+")
            net[1].extend((plain(instance), pin) for instance, pin in CONNECTION.findall(head))
            if plus:
                use = re.search(r"\bUSE\s+(\w+)", "+" + tail)
                if use:
                    net[0] = use.group(1)
                net = None
            elif line.rstrip().endswith(";"):
                net = None
    if not components:
        raise RuntimeError("%s has no COMPONENTS section" % path)
    return components, nets


# ============================================================================
# Classification
# ============================================================================


def scan_twin(master):
    match = re.match(r"^DFFHQNx(\d+)_ASAP7_75t_([A-Z]+)$", master)
    return "SDFHx%s_ASAP7_75t_%s" % match.groups() if match else None


# Class of a master that is no placed logic, as area_report.py counts it
def unplaced_class(master, block_masters):
    if master == area_report.ENGINE:
        return "engine"
    if master in block_masters:
        return "macro"
    if fnmatch.fnmatchcase(master, "TAPCELL*"):
        return "tap"
    if fnmatch.fnmatchcase(master, "FILLER*"):
        return "filler"
    if fnmatch.fnmatchcase(master, "DECAP*"):
        return "decap"
    return None


# Name prefix of the level's spare cells, from its flow settings, or None
def spare_prefix(level):
    config = ROOT / "flow" / level / "config.tcl"
    if not config.is_file():
        raise RuntimeError("settings %s are missing" % config)
    match = re.search(r"^\s*set\s+spare_prefix\s+(\S+)", config.read_text(), re.M)
    return match.group(1) if match else None


class Classifier:
    def __init__(self, synthesized, block_masters, spare_prefix=None):
        self.synthesized = synthesized
        self.block_masters = block_masters
        self.spare_prefix = spare_prefix

    def classify(self, name, master, drives_clock):
        kind = unplaced_class(master, self.block_masters)
        if kind:
            return kind
        if self.spare_prefix and name.startswith(self.spare_prefix):
            return SPARE[0]
        if name in self.synthesized:
            original = self.synthesized[name]
            return "synthesized" if master in (original, scan_twin(original)) else "resized"
        for pattern, kind in NEW_NAMES:
            if fnmatch.fnmatchcase(name, pattern):
                if kind == "wire":
                    return "clock" if drives_clock(name) else "repair"
                if kind == "clone":
                    return "clock_gate" if master.startswith("ICG") else "repair"
                if kind == "lockup":
                    return "lockup" if fnmatch.fnmatchcase(master, LOCKUP_CELL) else "other"
                return kind
        return "other"


# Nets that each instance drives, by the pin directions of its master
def output_nets(components, nets, directions):
    driven = defaultdict(list)
    for net_name, (use, connections) in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = components.get(instance)
            if master and directions.get(master, {}).get(pin) == "OUTPUT":
                driven[instance].append(net_name)
    return driven


def classify_stage(path, classifier, directions):
    components, nets = read_def(path)
    driven = output_nets(components, nets, directions)

    def drives_clock(name):
        return any(nets[net][0] == "CLOCK" for net in driven.get(name, []))

    classes = {}
    for name, master in components.items():
        classes[name] = classifier.classify(name, master, drives_clock)
    return components, nets, driven, classes


# ============================================================================
# Sources and sinks of added cells
# ============================================================================


def endpoint_kind(instance, pin, components):
    if instance == "PIN":
        return "port " + re.sub(r"\[.*", "", pin)
    master = components[instance]
    bus = re.sub(r"\[.*", "", pin)
    if master == area_report.ENGINE:
        return "engine " + bus
    if master.startswith("fake"):
        return "SRAM " + bus
    if master.startswith("ICG"):
        return "clock gate " + pin
    if fnmatch.fnmatchcase(master, LOCKUP_CELL):
        return "scan lockup " + pin
    if master.startswith(("SDFH", "DFF")):
        if pin in ("SI", "SE"):
            return {"SI": "scan input", "SE": "scan enable"}[pin]
        unit = instance.split(".")[0] if "." in instance else re.sub(r"[\[$].*", "", instance)
        return "%s %s" % (unit, pin)
    return "logic"


# Each added buffer or delay cell counts once, under the kind of most of
# the pins that it reaches through other added cells, and under the kind
# of the pin that drives the chain it stands in
def trace(components, nets, driven, classes, directions):
    loads = defaultdict(list)
    driver = {}
    for net_name, (use, connections) in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                loads[net_name].append((instance, pin))
                driver.setdefault(net_name, (instance, pin))
                continue
            direction = directions.get(components.get(instance), {}).get(pin)
            if direction == "OUTPUT":
                driver[net_name] = (instance, pin)
            else:
                loads[net_name].append((instance, pin))
    input_net = defaultdict(list)
    for net_name, pairs in loads.items():
        for instance, pin in pairs:
            if instance != "PIN":
                input_net[instance].append(net_name)

    sink_memo = {}

    def sinks(instance, depth=0):
        if instance in sink_memo:
            return sink_memo[instance]
        found = Counter()
        for net_name in driven.get(instance, []):
            for load, pin in loads[net_name]:
                if load != "PIN" and classes.get(load) in ADDED_BUFFERS and depth < 64:
                    found.update(sinks(load, depth + 1))
                else:
                    found[endpoint_kind(load, pin, components)] += 1
        sink_memo[instance] = found
        return found

    def source(instance, depth=0):
        for net_name in input_net.get(instance, []):
            origin = driver.get(net_name)
            if origin is None:
                continue
            name, pin = origin
            if name != "PIN" and classes.get(name) in ADDED_BUFFERS and depth < 64:
                return source(name, depth + 1)
            return endpoint_kind(name, pin, components)
        return "none"

    by_sink = defaultdict(Counter)
    by_source = defaultdict(Counter)
    for instance, kind in classes.items():
        if kind not in ("port", "broadcast", "repair", "hold", "hold_guard"):
            continue
        found = sinks(instance)
        by_sink[kind][found.most_common(1)[0][0] if found else "none"] += 1
        by_source[kind][source(instance)] += 1
    return by_sink, by_source


# ============================================================================
# Tables
# ============================================================================


def print_table(title, rows, columns, style):
    if style == "rst":
        cells = [[title] + list(columns)] + [[label] + ["{:,}".format(v) for v in values] for label, values in rows]
        widths = [max(len(row[i]) for row in cells) for i in range(len(cells[0]))]
        rule = "  ".join("=" * width for width in widths)

        def line(row):
            return "  ".join(text.ljust(widths[0]) if i == 0 else text.rjust(widths[i]) for i, text in enumerate(row))

        print(rule)
        print(line(cells[0]))
        print(rule)
        for row in cells[1:]:
            print(line(row))
        print(rule)
        print()
        return
    print("%-38s" % title + "".join("%10s" % column for column in columns))
    for label, values in rows:
        print("%-38s" % label + "".join("%10s" % value for value in values))
    print()


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description="placed cells by class at each stage")
    parser.add_argument("--level", default=area_report.TOP, choices=[area_report.TOP, area_report.ENGINE])
    parser.add_argument("--build", default=str(ROOT / "build"), help="folder of the levels' builds")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEF files")
    parser.add_argument("--format", default="text", choices=["text", "rst"])
    parser.add_argument("--no-trace", action="store_true", help="leave out the sources and sinks at the last stage")
    parser.add_argument("--trace-rows", type=int, default=8, help="sinks and sources listed for each class")
    parser.add_argument("--stage", default=STAGES[-1], choices=STAGES,
                        help="last stage read, whose cells are traced (default finish)")
    args = parser.parse_args()

    failures = []
    build = Path(args.build) / args.level
    lefs = [Path(p) for p in args.lef] if args.lef else \
        [area_report.PLATFORM / "lef" / n for n in area_report.CELL_LEFS + area_report.MACRO_LEFS]
    engine_lef = Path(args.build) / area_report.ENGINE / "views" / (area_report.ENGINE + ".lef")
    if args.level == area_report.TOP:
        lefs.append(engine_lef)
    for path in lefs:
        if not path.is_file():
            raise RuntimeError("LEF %s is missing" % path)
    lef_classes = area_report.read_lef(lefs)[1]
    block_masters = {master for master, kind in lef_classes.items() if kind == "BLOCK"}
    directions = read_pin_directions(lefs)

    # Synthesis
    netlist = build / "synth.v"
    synthesized = read_netlist(netlist)
    logic = {name: master for name, master in synthesized.items() if not unplaced_class(master, block_masters)}
    classifier = Classifier(logic, block_masters, spare_prefix(args.level))
    print("%s: %s and the stage DEFs of %s" % (args.level, netlist, build))
    print()

    # Stages
    counts = {"synth": Counter(unplaced_class(m, block_masters) or "synthesized" for m in synthesized.values())}
    removed = {"synth": 0}
    final = None
    for stage in STAGES[:STAGES.index(args.stage) + 1]:
        path = build / ("%s.def" % stage)
        if not path.is_file():
            failures.append("no DEF of stage %s (%s)" % (stage, path))
            continue
        components, nets, driven, classes = classify_stage(path, classifier, directions)
        counts[stage] = Counter(classes.values())
        removed[stage] = len(logic) - counts[stage]["synthesized"] - counts[stage]["resized"]
        others = sorted(name for name, kind in classes.items() if kind == "other")
        if others:
            failures.append("%s: %d cells of no class, such as %s" % (stage, len(others), ", ".join(others[:5])))
        final = (stage, components, nets, driven, classes)

    # Classes by stage
    stages = [s for s in ["synth"] + STAGES if s in counts]
    rows = []
    for key, label in PLACED:
        rows.append((label, [counts[s][key] for s in stages]))
    placed = [sum(counts[s][key] for key, _ in PLACED) for s in stages]
    rows.append(("Placed cells, spares apart", placed))
    rows.append((SPARE[1], [counts[s][SPARE[0]] for s in stages]))
    rows.append(("Placed cells with spares", [p + counts[s][SPARE[0]] for p, s in zip(placed, stages)]))
    rows.append(("Synthesized cells removed", [removed[s] for s in stages]))
    print_table("Placed logic", rows, stages, args.format)
    print_table("No placed logic", [(label, [counts[s][key] for s in stages]) for key, label in UNPLACED],
                stages, args.format)

    # Delay cells among the classes at the last stage
    if final:
        stage, components, nets, driven, classes = final
        delay = Counter(classes[n] for n, m in components.items() if fnmatch.fnmatchcase(m, DELAY_CELL))
        print("Delay cells (%s) by class at %s: %s" % (DELAY_CELL, stage, ", ".join(
            "%s %d" % (label, delay[key]) for key, label in PLACED if delay[key])))
        print()

        if not args.no_trace:
            by_sink, by_source = trace(components, nets, driven, classes, directions)
            for key, label in PLACED:
                if key not in by_sink:
                    continue
                total = sum(by_sink[key].values())
                print("%s at %s, %d: by sink %s" % (label, stage, total, ", ".join(
                    "%s %d" % item for item in by_sink[key].most_common(args.trace_rows))))
                print("%s at %s, %d: by source %s" % (label, stage, total, ", ".join(
                    "%s %d" % item for item in by_source[key].most_common(args.trace_rows))))
            print()

    for failure in failures:
        print("FAIL %s" % failure)
    print("cell_classes %s: %s" % (args.level, "FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL %s: %s" % (type(error).__name__, error))
        print("cell_classes: FAIL")
        sys.exit(1)
