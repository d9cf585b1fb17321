#!/usr/bin/env python3
# ============================================================================
# flow_gate.py : flow results that stop a landing
# ============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift  # noqa: E402

# Messages of a stage log that stop a landing, by what they mean
LOG_FAULTS = [
    ("constraint matches nothing", re.compile(r"\[WARNING STA-0(?:363|366|367|368|369)\]|not found\.")),
    ("illegal placement", re.compile(r"\[ERROR DPL-|\bcheck_placement\b.*fail", re.I)),
    ("unconnected supply", re.compile(r"\[(?:ERROR|WARNING) PSM-0(?:039|038|069)\]|unconnected", re.I)),
    ("unrouted net", re.compile(r"\bunrouted\b|\bopen nets?\b", re.I)),
]


def pending_keys():
    keys = []
    path = ROOT / "signoff/pending"
    if path.is_file():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.append(words[0])
    return keys


def listed(key, keys):
    return any(fnmatch.fnmatchcase(key, k) for k in keys)


def read_timing(path):
    rows = {}
    lines = path.read_text().splitlines()
    header = lines[0].split()
    for line in lines[1:]:
        words = line.split()
        if len(words) != len(header):
            raise ValueError("unparsed line in %s: %r" % (path, line))
        rows[words[0]] = dict(zip(header[1:], (float(w) for w in words[1:])))
    return rows


# The free spare flip-flops and latches have their clocks tied, so the
# constraint report names each one's clock pin as unclocked. Exactly those
# pins are left out of it, and every other line stays.
UNCLOCKED = re.compile(r"Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$")


def constraint_lines(path, spares):
    """Lines of a constraint report without the listed spares' clock pins,
    the spares that it named, and the faults of that count."""
    expected = {name for name, (master, kind, state) in spares.items()
                if kind in ("flop", "latch") and state == "free"}
    lines = path.read_text().strip().splitlines()
    kept = []
    named = set()
    index = 0
    while index < len(lines):
        header = UNCLOCKED.match(lines[index].strip())
        if not header:
            kept.append(lines[index])
            index += 1
            continue
        count = int(header.group(1))
        items = lines[index + 1:index + 1 + count]
        if len(items) != count or not all(item.startswith(" ") and "/" in item for item in items):
            raise ValueError("unparsed list of %d unclocked pins in %s" % (count, path))
        others = []
        for item in items:
            instance, pin = item.strip().rsplit("/", 1)
            if instance in expected and pin == "CLK" and instance not in named:
                named.add(instance)
            else:
                others.append(item)
        if others:
            kept.append("Warning: There are %d unclocked register/latch pins." % len(others))
            kept += others
        index += 1 + count
    faults = []
    if named != expected:
        faults.append("%s names %d of the %d listed spare flip-flops and latches as unclocked, not %s" % (
            path.name, len(named), len(expected), ", ".join(sorted(expected - named)[:3])))
    return kept, named, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True, help="the last stage that ran")
    parser.add_argument("--spares", help="spare list of the stage (default: build/LEVEL/STAGE.spares)")
    parser.add_argument("--build", default=str(ROOT / "build"), help="folder of the levels' builds")
    parser.add_argument("--route-stage", default="route",
                        help="stage that ran the detailed router, whose report and log hold its violations")
    args = parser.parse_args()

    build = Path(args.build) / args.level
    reports = build / "reports" / args.stage
    keys = pending_keys()
    faults = []
    waived = []

    def judge(key, text):
        (waived if listed(key, keys) else faults).append("%s: %s" % (key, text))

    # Timing at the last stage
    timing = reports / "timing.rpt"
    if not timing.is_file():
        faults.append("%s is missing" % timing)
    else:
        # Hold is repaired once the clock tree is built, so ideal clocks
        # before it are not judged on hold
        kinds = ("setup", "hold") if args.stage in ("cts", "route", "finish") else ("setup",)
        for corner, row in read_timing(timing).items():
            for kind in kinds:
                wns = row["%s_wns" % kind]
                print("%s %s %s WNS %+.1f ps TNS %+.1f ps" % (args.level, args.stage, corner + " " + kind, wns, row["%s_tns" % kind]))
                if wns < 0:
                    judge("flow/%s/%s_%s" % (args.level, kind, corner), "WNS %.1f ps at %s" % (wns, args.stage))

    # Unconstrained endpoints and constraint faults, in the functional mode
    # that the stages repair and, once routed, in shift mode
    checks = [reports / "constraints.rpt"]
    if args.stage in ("route", "finish"):
        checks.append(reports / "constraints_shift.rpt")
    spares_path = Path(args.spares) if args.spares else build / ("%s.spares" % args.stage)
    spares = {}
    try:
        spares = scan_shift.read_spares(spares_path)
    except (RuntimeError, ValueError) as error:
        faults.append(str(error))
    for constraints in checks:
        if not constraints.is_file():
            faults.append("%s is missing" % constraints)
            continue
        try:
            lines, named, spare_faults = constraint_lines(constraints, spares)
        except ValueError as error:
            faults.append(str(error))
            continue
        faults += spare_faults
        print("%s %s %s: %d unclocked spare flip-flops and latches of %d listed spares left out" % (
            args.level, args.stage, constraints.name, len(named), len(spares)))
        if lines:
            judge("flow/%s/constraints" % args.level, "%s reports %d lines, first: %s" % (constraints.name, len(lines), lines[0]))

    # Router violations. Where the route stage mends the detailed router's
    # markers after its repair rounds, the count that it reports last is
    # judged, since drc.rpt holds the detailed router's own first count.
    if args.stage in ("route", "finish"):
        drc = build / "reports" / args.route_stage / "drc.rpt"
        route_log = build / "logs" / ("%s.log" % args.route_stage)
        mended = []
        if route_log.is_file():
            mended = re.findall(r"^(?:route|eco): (\d+) router markers remain$", route_log.read_text(errors="replace"), re.M)
        if not drc.is_file():
            faults.append("%s is missing" % drc)
        else:
            count = drc.read_text().count("violation type")
            if mended:
                print("%s router violations %d after detailed routing, %s after mending" % (args.level, count, mended[-1]))
                count = int(mended[-1])
            else:
                print("%s router violations %d" % (args.level, count))
            if count:
                judge("flow/%s/router_drc" % args.level, "%d router violations" % count)

    # Supplies, checked on the routed and the finished database. The grid
    # check writes its error file only when it finds a fault, so its log
    # must also say that each net is whole, and the supply pin count must
    # stand in it. Floating supply pins are judged from the logs below.
    if args.stage in ("route", "finish"):
        supply_log = build / "logs" / ("supply_check_route.log" if args.stage == "route" else "finish.log")
        text = supply_log.read_text(errors="replace") if supply_log.is_file() else ""
        if not text:
            faults.append("%s is missing or empty" % supply_log)
        for net in ("VDD", "VSS"):
            grid = reports / ("grid_%s.rpt" % net)
            if grid.is_file() and grid.read_text().strip():
                judge("flow/%s/grid" % args.level, "%s is not empty" % grid.name)
            elif text and not re.search(r"PSM-0040\] All shapes on net %s are connected" % net, text):
                faults.append("%s holds no grid check that net %s is whole" % (supply_log.name, net))
        if text and not re.search(r"^supply: all \d+ supply pins on a net$", text, re.M):
            faults.append("%s does not say that every supply pin is on a net" % supply_log.name)

    # Stage logs
    for log in sorted((build / "logs").glob("*.log")):
        if log.stem.startswith("picture"):
            continue
        for line in log.read_text(errors="replace").splitlines():
            for meaning, pattern in LOG_FAULTS:
                if pattern.search(line):
                    judge("flow/%s/log" % args.level, "%s in %s: %s" % (meaning, log.name, line.strip()))

    for item in waived:
        print("listed %s" % item)
    for item in faults:
        print("FAIL %s" % item)
    print("flow gate %s at %s: %s" % (args.level, args.stage, "FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
