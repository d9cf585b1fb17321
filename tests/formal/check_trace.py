#!/usr/bin/env python3
# ============================================================================
# check_trace.py : products of a miter trace against the model
# ============================================================================

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from engine import product  # noqa: E402
from field import P  # noqa: E402

TOP = "engine_clock.miter."

SIGNALS = {
    "clock":            TOP + "core_clk",
    "reset":            TOP + "rst_n",
    "op_valid":         TOP + "op_valid",
    "op_a":             TOP + "op_a",
    "op_ready":         TOP + "reference_op_ready",
    "res_valid":        TOP + "reference_res_valid",
    "res_ready":        TOP + "res_ready",
    "reference_result": TOP + "reference_res_data",
    "mutant_result":    TOP + "mutant_res_data",
    "multiple":         TOP + "reference.u_loop.multiple_one",
    "subtract":         TOP + "reference.u_post.subtract",
}


# ============================================================================
# Trace
# ============================================================================

def read_vcd(path):
    names = {}
    scope = []
    values = {}
    steps = []
    time = 0

    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                names.setdefault(words[3], []).append(".".join(scope + [words[4]]))
            elif words[0].startswith("#"):
                if time % 10 == 0 and values:
                    steps.append(dict(values))
                time = int(words[0][1:])
            elif words[0][0] == "b":
                for name in names.get(words[1], []):
                    values[name] = int(words[0][1:].replace("x", "0"), 2)
            elif words[0][0] in "01" and len(words) == 1:
                for name in names.get(words[0][1:], []):
                    values[name] = int(words[0][0])

    if values:
        steps.append(dict(values))
    return steps


# ============================================================================
# Products
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    arguments = parser.parse_args()

    steps = read_vcd(arguments.vcd)
    missing = [name for name in SIGNALS.values() if name not in steps[0]]
    if missing:
        print("missing signals: " + " ".join(missing))
        return 2

    # One sample a clock cycle, just after each rising edge
    cycles = []
    for index in range(1, len(steps)):
        if steps[index][SIGNALS["clock"]] and not steps[index - 1][SIGNALS["clock"]]:
            cycles.append({key: steps[index][name] for key, name in SIGNALS.items()} | {"step": index})

    # Operands in order, dropped by a reset edge
    operands = []
    wrong = 0
    for number, cycle in enumerate(cycles):
        if cycle["res_valid"] and (number == 0 or not cycles[number - 1]["res_valid"]):
            operand = operands.pop(0) if operands else None
            multiple = cycle["multiple"]
            line = f"step {cycle['step']}: res_valid rises"
            if operand is None:
                line += ", no operand taken since the reset"
            elif operand >= P or multiple >= P:
                line += f", A = {operand:#x} or B = {multiple:#x} not below p"
            else:
                expected = product(operand, multiple)
                line += (f"\n  A         {operand:#066x}\n  B         {multiple:#066x}"
                         f"\n  model     {expected:#066x}"
                         f"\n  reference {cycle['reference_result']:#066x}"
                         f" {'right' if cycle['reference_result'] == expected else 'WRONG'}"
                         f"\n  mutant    {cycle['mutant_result']:#066x}"
                         f" {'right' if cycle['mutant_result'] == expected else 'WRONG'}")
                wrong += cycle["reference_result"] != expected
            print(line)

        if number > 0 and not cycles[number - 1]["reset"]:
            print(f"step {cycle['step']}: after a reset edge, subtract flag {cycle['subtract']}")
        if cycle["op_valid"] and cycle["op_ready"]:
            operands.append(cycle["op_a"])
        if not cycle["reset"]:
            operands = []

    print(f"{wrong} wrong products of the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
