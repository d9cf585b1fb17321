#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift  # noqa: E402

# ============================================================================
# Targets of each level
# ============================================================================

# Pins by edge, first match wins
TOP_PIN_SIDES = [
    ("table_*", "W"),
    ("wback_*", "W"),
    ("quot_*", "E"),
    ("*", "S"),
]
ENGINE_PIN_SIDES = [
    ("core_clk", "*"),
    ("rst_n", "*"),
    ("scan_*", "*"),
    ("*", "N"),
]

TARGETS = {
    "mqb": {
        "aspect": 5.0 / 4.0,
        "aspect_tolerance": 0.01,
        "utilization_pct": 62.0,
        "utilization_tolerance": 1.0,
        "pin_sides": TOP_PIN_SIDES,
        "side_layers": {"W": {"M4", "M6"}, "E": {"M4", "M6"}, "N": {"M5", "M7"}, "S": {"M5", "M7"}},
        "top_signal_layer": "M7",
        "macro_orients": {"fakeram7_*": {"N", "FN"}, "fakeregfile_*": {"N", "FN"}, "mqb_engine": {"N", "FS"}},
        "halo_um": 1.0,
        "max_chain": 1200,
    },
    "mqb_engine": {
        "aspect": None,
        "utilization_pct": None,
        "pin_sides": ENGINE_PIN_SIDES,
        "side_layers": {"N": {"M3"}, "S": {"M3"}, "W": {"M4"}, "E": {"M4"}},
        # The clock pin on one of the top's clock layers
        "pin_layers": [("core_clk", {"M4"})],
        "top_signal_layer": "M4",
        "macro_orients": {},
        "halo_um": 0.0,
        "max_chain": 1200,
    },
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Cells that are no logic
PHYSICAL_CELLS = ("TAPCELL*", "FILLER*", "DECAP*", "FILLERxp5*")

# ============================================================================
# LEF
# ============================================================================


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "CLASS" and name:
                classes[name] = words[1].rstrip(";")
            elif words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes, classes


# ============================================================================
# DEF
# ============================================================================


def def_statements(text, section):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in re.split(r";\s*\n", match.group(1)) if s.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text(errors="replace")
    design = {}

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    design["scale"] = scale

    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) / scale for v in die.groups())

    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale, site))
    design["rows"] = rows

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        name = unescape(words[1])
        master = words[2]
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
        entry = {"master": master, "placed": None, "orient": None, "halo": None}
        if placed:
            entry["placed"] = (int(placed.group(2)) / scale, int(placed.group(3)) / scale)
            entry["orient"] = placed.group(4)
        if halo:
            entry["halo"] = tuple(int(v) / scale for v in halo.groups())
        components[name] = entry
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        name = unescape(words[1])
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(placed.group(2)) / scale, int(placed.group(3)) / scale) if placed else None,
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    nets = {}
    for statement in def_statements(text, "NETS"):
        head = statement.split("\n", 1)[0].split()
        name = unescape(head[1])
        terms = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", statement))
        nets[name] = {"terms": terms, "layers": layers}
    design["nets"] = nets
    return design


# ============================================================================
# Checks
# ============================================================================


def matches(name, pattern):
    return fnmatch.fnmatchcase(name, pattern)


def core_box(design):
    rows = design["rows"]
    x0 = min(r[0] for r in rows)
    y0 = min(r[1] for r in rows)
    x1 = max(r[0] + r[2] for r in rows)
    ys = sorted(set(r[1] for r in rows))
    pitch = ys[1] - ys[0] if len(ys) > 1 else 0.27
    y1 = max(ys) + pitch
    return x0, y0, x1, y1


def pin_side(design, at):
    x0, y0, x1, y1 = design["die"]
    distances = {"W": abs(at[0] - x0), "E": abs(x1 - at[0]), "S": abs(at[1] - y0), "N": abs(y1 - at[1])}
    return min(distances, key=distances.get)


def check_pins(design, target, failures):
    counts = {}
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            failures.append("pin %s is not placed" % name)
            continue
        side = pin_side(design, pin["at"])
        counts[side] = counts.get(side, 0) + 1
        wanted = next(s for p, s in target["pin_sides"] if matches(name, p))
        if wanted != "*" and side != wanted:
            failures.append("pin %s is on the %s edge, not %s" % (name, side, wanted))
        layers = next((l for p, l in target.get("pin_layers", []) if matches(name, p)),
                      target["side_layers"].get(side, set()))
        if pin["layer"] not in layers:
            failures.append("pin %s on the %s edge is on %s, not %s" % (name, side, pin["layer"], "/".join(sorted(layers))))
    return counts


def check_macros(design, sizes, classes, target, failures):
    macros = []
    for name, comp in design["components"].items():
        if classes.get(comp["master"]) != "BLOCK":
            continue
        macros.append(name)
        if comp["placed"] is None:
            failures.append("macro %s is not placed" % name)
            continue
        allowed = next((o for p, o in target["macro_orients"].items() if matches(comp["master"], p)), None)
        if allowed is None:
            failures.append("macro %s (%s) has no orientation rule" % (name, comp["master"]))
        elif comp["orient"] not in allowed:
            failures.append("macro %s is %s, not %s" % (name, comp["orient"], "/".join(sorted(allowed))))
    return macros


def macro_box(comp, sizes):
    width, height = sizes[comp["master"]]
    if comp["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = comp["placed"]
    return x, y, x + width, y + height


def check_keepouts(design, sizes, classes, macros, target, failures):
    halo = target["halo_um"]
    if not macros or halo <= 0:
        return
    boxes = [macro_box(design["components"][m], sizes) for m in macros if design["components"][m]["placed"]]
    bad = 0
    for name, comp in design["components"].items():
        if comp["placed"] is None or classes.get(comp["master"]) == "BLOCK":
            continue
        if comp["master"] not in sizes:
            continue
        x, y = comp["placed"]
        width, height = sizes[comp["master"]]
        for bx0, by0, bx1, by1 in boxes:
            if x < bx1 + halo and x + width > bx0 - halo and y < by1 + halo and y + height > by0 - halo:
                bad += 1
                if bad <= 5:
                    failures.append("cell %s lies within %.1f um of a macro" % (name, halo))
                break
    if bad > 5:
        failures.append("%d cells lie within the macro keep-outs" % bad)


def cell_area(design, sizes, classes):
    area = 0.0
    for comp in design["components"].values():
        master = comp["master"]
        if classes.get(master) == "BLOCK" or master not in sizes:
            continue
        if any(matches(master, p) for p in PHYSICAL_CELLS):
            continue
        width, height = sizes[master]
        area += width * height
    return area


def clock_source(level, instance):
    """Input port that clocks a flip-flop, through buffers and clock gates."""
    net = level.pin_net.get((instance, "CLK"))
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        source = None
        for inst, pin in level.design["nets"].get(net, []):
            if inst == "PIN":
                if level.design["pins"].get(pin) == "INPUT":
                    return pin
                continue
            master = level.master(inst)
            if master.startswith("ICG") and pin == "GCLK":
                source = level.pin_net.get((inst, "CLK"))
            passing = level.kinds.get(master, (None, None))[1]
            if passing and pin == passing[1]:
                source = level.pin_net.get((inst, passing[0]))
        net = source
    return None


def check_chains(def_file, engine_def, spares_file, target, failures):
    design = scan_shift.read_def(Path(def_file))
    spares = scan_shift.read_spares(spares_file)
    blocks = {}
    if engine_def:
        blocks["mqb_engine"] = scan_shift.read_def(Path(engine_def))
    masters = set(design["components"].values())
    for block in blocks.values():
        masters |= set(block["components"].values())
    cells = scan_shift.read_liberty(scan_shift.default_liberty(), masters)
    block_chains = {}
    for name, block in blocks.items():
        block_chains[name] = scan_shift.trace_level(scan_shift.Level(block, cells, {}), {})
    # Plain port registers that a level's chains pass, such as those at the
    # ends of the top's engine chains
    pipes = scan_shift.LEVELS.get(design["name"], {}).get("pipes")
    level = scan_shift.Level(design, cells, set(blocks), pipes, spares)
    chains = scan_shift.trace_level(level, block_chains)
    lengths = []
    for port, chain in chains.items():
        own = [s[1] for s in chain["stages"] if s[0] == "flop"]
        length = scan_shift.chain_length(chain)
        lengths.append(length)
        for fault in chain["faults"]:
            failures.append("chain %s: %s" % (port, fault))
        if length > target["max_chain"]:
            failures.append("chain %s holds %d flip-flops, more than %d" % (port, length, target["max_chain"]))
        clocks = {clock_source(level, flop) for flop in own}
        if len(clocks) > 1:
            failures.append("chain %s mixes the clocks %s" % (port, ", ".join(sorted(str(c) for c in clocks))))
        if any(s[0] == "flop" and "rst_sync" in s[1] for s in chain["stages"]):
            failures.append("chain %s passes a reset synchronizer flip-flop" % port)
    on_chains, spare_flops, faults = scan_shift.spare_count_faults(level, chains, design["name"])
    failures += faults
    flops = [n for n, m in design["components"].items()
             if m.startswith("DFF") and "rst_sync" not in n and not (pipes and re.search(pipes, n))]
    for name in flops[:5]:
        failures.append("flip-flop %s is not a scan flip-flop" % name)
    if len(flops) > 5:
        failures.append("%d flip-flops are not scan flip-flops" % len(flops))
    return lengths, len(level.scan_flops), spare_flops, on_chains


def check_layers(design, target, failures, routed):
    limit = LAYER_ORDER.index(target["top_signal_layer"])
    for name, net in design["nets"].items():
        for layer in net["layers"]:
            if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit:
                failures.append("net %s is routed on %s, above %s" % (name, layer, target["top_signal_layer"]))
                return


def check_settings(config_path, target, failures):
    text = Path(config_path).read_text()
    match = re.search(r"^\s*set\s+signal_layers\s+(\S+)", text, re.M)
    found = re.findall(r"\b(M\d)\b", match.group(1)) if match else []
    if not found:
        failures.append("%s sets no signal routing layers" % config_path)
        return
    if found[-1] != target["top_signal_layer"]:
        failures.append("%s routes signals up to %s, not %s" % (config_path, found[-1], target["top_signal_layer"]))


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="the level's flow settings")
    parser.add_argument("--engine-def", help="the engine's placed DEF, for the utilization of all levels")
    parser.add_argument("--start-def", help="the level's floorplan DEF, for the starting utilization")
    parser.add_argument("--engine-start-def", help="the engine's floorplan DEF, for the starting utilization")
    parser.add_argument("--spares", help="the level's spare list (default: beside its DEF, with the suffix .spares)")
    parser.add_argument("--engines", type=int, default=8)
    parser.add_argument("--routed", action="store_true")
    args = parser.parse_args()

    target = TARGETS[args.level]
    sizes, classes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    failures = []

    x0, y0, x1, y1 = core_box(design)
    width = x1 - x0
    height = y1 - y0
    print("core %.2f x %.2f um" % (width, height))
    if target["aspect"]:
        aspect = width / height
        print("aspect %.4f (target %.4f)" % (aspect, target["aspect"]))
        if abs(aspect / target["aspect"] - 1.0) > target["aspect_tolerance"]:
            failures.append("core aspect %.4f is not %.4f" % (aspect, target["aspect"]))

    macros = check_macros(design, sizes, classes, target, failures)
    macro_area = sum(sizes[design["components"][m]["master"]][0] * sizes[design["components"][m]["master"]][1]
                     for m in macros if design["components"][m]["master"] != "mqb_engine")
    own_area = cell_area(design, sizes, classes)
    print("macros %d, SRAM area %.1f um2, own cell area %.1f um2" % (len(macros), macro_area, own_area))

    if target["utilization_pct"]:
        if not args.engine_def or not args.start_def or not args.engine_start_def:
            failures.append("the utilization of all levels needs both levels' floorplan DEF and the engine's placed DEF")
        else:
            # The target is the starting utilization, so it is measured on the
            # synthesized cells of each level's floorplan
            own_area = cell_area(read_def(args.start_def), sizes, classes)
            engine_area = cell_area(read_def(args.engine_start_def), sizes, classes)
            engines = sum(1 for m in macros if design["components"][m]["master"] == "mqb_engine")
            if engines != args.engines:
                failures.append("%d engines placed, not %d" % (engines, args.engines))
            utilization = 100.0 * (own_area + engines * engine_area + macro_area) / (width * height)
            print("utilization of all levels %.2f%% (target %.1f%%, engine cell area %.1f um2)" % (utilization, target["utilization_pct"], engine_area))
            if abs(utilization - target["utilization_pct"]) > target["utilization_tolerance"]:
                failures.append("utilization %.2f%% is not %.1f%%" % (utilization, target["utilization_pct"]))

    counts = check_pins(design, target, failures)
    print("pins by edge %s" % " ".join("%s=%d" % kv for kv in sorted(counts.items())))
    check_keepouts(design, sizes, classes, macros, target, failures)
    lengths, scan_flops, spare_flops, on_chains = check_chains(
        args.def_file, args.engine_def, args.spares or scan_shift.spares_of(args.def_file), target, failures)
    print("scan flip-flops of the level %d, listed spares %d, on chains %d, chains %s" % (
        scan_flops, spare_flops, on_chains, lengths))
    check_settings(args.config, target, failures)
    if args.routed:
        check_layers(design, target, failures, True)

    for failure in failures:
        print("FAIL %s" % failure)
    print("floorplan %s: %s" % (args.level, "FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
