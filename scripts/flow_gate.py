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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True, help="the last stage that ran")
    args = parser.parse_args()

    build = ROOT / "build" / args.level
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
    for constraints in checks:
        if not constraints.is_file():
            faults.append("%s is missing" % constraints)
        elif constraints.read_text().strip():
            lines = constraints.read_text().strip().splitlines()
            judge("flow/%s/constraints" % args.level, "%s reports %d lines, first: %s" % (constraints.name, len(lines), lines[0]))

    # Router violations. Where the route stage mends the detailed router's
    # markers after its repair rounds, the count that it reports last is
    # judged, since drc.rpt holds the detailed router's own first count.
    if args.stage in ("route", "finish"):
        drc = build / "reports/route/drc.rpt"
        route_log = build / "logs/route.log"
        mended = []
        if route_log.is_file():
            mended = re.findall(r"^route: (\d+) router markers remain$", route_log.read_text(errors="replace"), re.M)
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

    # Supplies
    if args.stage == "finish":
        for grid in sorted(reports.glob("grid_*.rpt")):
            if grid.read_text().strip():
                judge("flow/%s/grid" % args.level, "%s is not empty" % grid.name)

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
