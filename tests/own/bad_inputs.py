#!/usr/bin/python3
# ============================================================================
# bad_inputs.py : broken copies of a layout or RTL for check tests
# ============================================================================

import argparse
import re
import shutil
import sys
from pathlib import Path

# ============================================================================
# DEF edits
# ============================================================================


def section_bounds(text, section):
    match = re.search(r"^(\s*%s\s+)(\d+)(\s*;)(.*?)^(\s*END\s+%s\b)" % (section, section), text, re.S | re.M)
    if not match:
        raise RuntimeError("DEF has no %s section" % section)
    return match


def add_statements(text, section, statements):
    """Appends statements to a section and raises its count."""
    match = section_bounds(text, section)
    count = int(match.group(2)) + len(statements)
    body = match.group(4) + "".join("    %s\n" % s for s in statements)
    return text[:match.start()] + match.group(1) + str(count) + match.group(3) + body + match.group(5) + text[match.end():]


def scan_inputs(text):
    """Scan flip-flops in name order, with the net on their SI pin."""
    nets = section_bounds(text, "NETS").group(4)
    found = []
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", nets, re.S | re.M):
        head = re.split(r"\+\s*(?:USE|ROUTED)\b", match.group(2))[0]
        for instance in re.findall(r"\(\s*(\S+)\s+SI\s*\)", head):
            found.append((instance, match.group(1)))
    if not found:
        raise RuntimeError("no scan flip-flop found")
    return sorted(found)


def move_pin(text, instance, pin, new_net, driver=None):
    """Takes a pin off its net and puts it on a new net."""
    term = re.compile(r"\(\s*%s\s+%s\s*\)" % (re.escape(instance), re.escape(pin)))
    nets = section_bounds(text, "NETS")
    body, count = term.subn("", nets.group(4), count=1)
    if count != 1:
        raise RuntimeError("pin %s %s is on no net" % (instance, pin))
    text = text[:nets.start(4)] + body + text[nets.end(4):]
    terms = "( %s %s )" % (instance, pin)
    if driver:
        terms = "( %s ) %s" % (driver, terms)
    return add_statements(text, "NETS", ["- %s %s + USE SIGNAL ;" % (new_net, terms)])


def cut_link(text):
    """Scan input of the middle flip-flop taken off its chain."""
    flops = scan_inputs(text)
    instance, net = flops[len(flops) // 2]
    print("cut the scan input of %s from net %s" % (instance, net))
    return move_pin(text, instance, "SI", "bad_link_cut")


def enable_off(text):
    """Scan enable of the middle flip-flop tied low by a new tie cell."""
    flops = scan_inputs(text)
    instance, _ = flops[len(flops) // 2]
    print("tied the scan enable of %s low" % instance)
    text = add_statements(text, "COMPONENTS", ["- bad_enable_tie TIELOx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;"])
    return move_pin(text, instance, "SE", "bad_enable_low", driver="bad_enable_tie L")


def many_slvt(text, share):
    """Logic cells moved to SLVT until the share reaches the given fraction."""
    components = section_bounds(text, "COMPONENTS")
    body = components.group(4)
    logic = re.compile(r"^(\s*-\s+\S+\s+)(?!TAPCELL|FILLER|DECAP)(\S+)_ASAP7_75t_L(\s)", re.M)
    total = len(re.findall(r"^\s*-\s+\S+\s+(?!TAPCELL|FILLER|DECAP)\S+_ASAP7_75t_", body, re.M))
    wanted = int(total * share) + 1
    body, changed = logic.subn(r"\1\2_ASAP7_75t_SL\3", body, count=wanted)
    print("moved %d of %d logic cells to SLVT" % (changed, total))
    return text[:components.start(4)] + body + text[components.end(4):]


def extra_flop(text):
    """One scan flip-flop more, on no chain and in no spare list."""
    print("added the scan flip-flop bad_extra_flop")
    return add_statements(text, "COMPONENTS", ["- bad_extra_flop SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;"])


# ============================================================================
# Spare list and constraint report edits
# ============================================================================


def drop_spare(text):
    """First spare flip-flop taken off the spare list, though still placed."""
    lines = text.splitlines(keepends=True)
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 8 and words[0] == "spare" and words[3] == "flop":
            print("took %s off the spare list" % words[1])
            return "".join(lines[:index] + lines[index + 1:])
    raise RuntimeError("the spare list holds no flip-flop")


def list_chained(text, def_path):
    """First scan register of a layout that is no spare listed as a spare
    flip-flop, though it stands on a chain."""
    components = section_bounds(Path(def_path).read_text(), "COMPONENTS").group(4)
    match = re.search(r"^\s*-\s+(?!spare_)(\S+)\s+(SDF\S+)\s", components, re.M)
    if not match:
        raise RuntimeError("%s holds no scan register" % def_path)
    cluster = next((line.split()[1] for line in text.splitlines() if line.startswith("cluster ")), None)
    if cluster is None:
        raise RuntimeError("the spare list names no cluster")
    name = match.group(1).replace("\\", "")
    print("listed %s as a spare flip-flop of cluster %s" % (name, cluster))
    return text + "spare %s %s flop %s 0.000 0.000 free\n" % (name, match.group(2), cluster)


def mark_used(text):
    """First spare flip-flop marked as used, though still tied and on no
    chain."""
    lines = text.splitlines(keepends=True)
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 8 and words[0] == "spare" and words[3] == "flop" and words[7] == "free":
            print("marked %s as used" % words[1])
            lines[index] = " ".join(words[:7] + ["used"]) + "\n"
            return "".join(lines)
    raise RuntimeError("the spare list holds no free flip-flop")


def unlabel_gated(text):
    """Cluster lines in the older form, naming the gated branch as the tree
    net without its label."""
    lines = text.splitlines(keepends=True)
    changed = 0
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 9 and words[0] == "cluster" and words[7] != "gated=-":
            lines[index] = " ".join(words[:5] + [words[7][len("gated="):], words[6]]) + "\n"
            changed += 1
    if not changed:
        raise RuntimeError("the spare list names no gated branch")
    print("named the gated branch as the tree net of %d clusters, without labels" % changed)
    return "".join(lines)


def unclocked_extra(text):
    """One more unclocked register pin in a constraint report."""
    match = re.search(r"^Warning: There are (\d+) unclocked register/latch pins\.\n", text, re.M)
    if not match:
        raise RuntimeError("the report lists no unclocked pins")
    print("added bad_extra_flop/CLK to %s unclocked pins" % match.group(1))
    header = "Warning: There are %d unclocked register/latch pins.\n  bad_extra_flop/CLK\n" % (int(match.group(1)) + 1)
    return text[:match.start()] + header + text[match.end():]


# ============================================================================
# Netlist edits
# ============================================================================

CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def wrong_edge(text):
    """First operand pin moved from its edge to the south edge."""
    pins = section_bounds(text, "PINS")
    body, count = re.subn(r"(-\s+op_a\[0\]\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*-?\d+\s+)(-?\d+)(\s*\)\s+)\S+",
                          lambda m: m.group(1) + "0" + m.group(3) + "N", pins.group(4), count=1, flags=re.S)
    if count != 1:
        raise RuntimeError("pin op_a[0] is not placed")
    print("moved op_a[0] to the south edge")
    return text[:pins.start(4)] + body + text[pins.end(4):]


def netlist_cells(text):
    """Instances of a flat Verilog netlist with their pin nets."""
    cells = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
    for match in pattern.finditer(text):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        cells.append({"master": match.group(1), "name": match.group(2).strip(), "pins": pins, "start": match.start(1)})
    return cells


def net_loads(cells):
    """Input pins on each net, as cell and pin."""
    loads = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin not in CELL_OUTPUTS:
                loads.setdefault(net, []).append((cell, pin))
    return loads


def datapath_register(loads, cell, depth):
    """Datapath register whose D pin the cell's output reaches, or None."""
    front = [net for pin, net in cell["pins"].items() if pin in CELL_OUTPUTS]
    seen = set(front)
    for _ in range(depth):
        following = []
        for net in front:
            for load, pin in loads.get(net, []):
                if load["master"].startswith(("SDF", "DFF")):
                    if pin == "D" and re.search(r"u_post\.|u_loop\.sum", load["name"]):
                        return load["name"]
                    continue
                if load["master"].startswith("ICG"):
                    continue
                for out_pin, out_net in load["pins"].items():
                    if out_pin in CELL_OUTPUTS and out_net not in seen:
                        seen.add(out_net)
                        following.append(out_net)
        front = following
    return None


def swap_gate(text):
    """First NAND2 on a datapath bit made an AND2 of the same flavour."""
    cells = netlist_cells(text)
    loads = net_loads(cells)
    for cell in sorted(cells, key=lambda item: item["name"]):
        kind = re.match(r"NAND2x\w+_ASAP7_75t_(\w+)$", cell["master"])
        if not kind:
            continue
        register = datapath_register(loads, cell, 12)
        if register is None:
            continue
        master = "AND2x2_ASAP7_75t_%s" % kind.group(1)
        start = cell["start"]
        text = text[:start] + master + text[start + len(cell["master"]):]
        print("swapped %s %s for %s, before the D pin of %s" % (cell["master"], cell["name"], master, register))
        return text
    raise RuntimeError("no NAND2 reaches a datapath register")


# ============================================================================
# RTL edits
# ============================================================================


def no_reset(source, target):
    """RTL copy whose write-back valid register keeps its value in reset."""
    shutil.copytree(source, target)
    path = Path(target) / "mqb_wback.sv"
    text = path.read_text()
    text, count = re.subn(r"^(\s*)valid_q\s*<=\s*1'b0\s*;", r"\1valid_q <= valid_q;", text, count=1, flags=re.M)
    if count != 1:
        raise RuntimeError("%s has no reset of valid_q" % path)
    path.write_text(text)
    print("removed the reset of valid_q in %s" % path)


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description="broken copies of a layout or RTL for check tests")
    parser.add_argument("kind", choices=["cut-link", "drop-spare", "enable-off", "extra-flop", "list-chained",
                                         "many-slvt", "mark-used", "no-reset", "swap-gate", "unclocked-extra", "unlabel-gated",
                                         "wrong-edge"])
    parser.add_argument("source", help="DEF file, Verilog netlist for swap-gate, RTL folder for no-reset, spare list "
                                       "for drop-spare, list-chained, mark-used and unlabel-gated, or constraint report for "
                                       "unclocked-extra")
    parser.add_argument("target")
    parser.add_argument("--def", dest="def_file", help="layout of the spare list for list-chained")
    parser.add_argument("--share", type=float, default=0.35, help="SLVT fraction for many-slvt")
    args = parser.parse_args()

    if args.kind == "no-reset":
        no_reset(args.source, args.target)
        return 0
    text = Path(args.source).read_text()
    if args.kind == "cut-link":
        text = cut_link(text)
    elif args.kind == "enable-off":
        text = enable_off(text)
    elif args.kind == "swap-gate":
        text = swap_gate(text)
    elif args.kind == "wrong-edge":
        text = wrong_edge(text)
    elif args.kind == "extra-flop":
        text = extra_flop(text)
    elif args.kind == "drop-spare":
        text = drop_spare(text)
    elif args.kind == "list-chained":
        if not args.def_file:
            raise RuntimeError("list-chained needs --def")
        text = list_chained(text, args.def_file)
    elif args.kind == "mark-used":
        text = mark_used(text)
    elif args.kind == "unlabel-gated":
        text = unlabel_gated(text)
    elif args.kind == "unclocked-extra":
        text = unclocked_extra(text)
    else:
        text = many_slvt(text, args.share)
    Path(args.target).write_text(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("error: %s" % error)
        sys.exit(1)
