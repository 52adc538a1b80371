#!/usr/bin/env python3
# ============================================================================
# forward_cases.py
# Case proofs of one miter with ABC
# ============================================================================

# forward_cases.py MITER CASES RESULTS JOBS SECONDS
# MITER is an ASCII AIGER file from yosys with its map beside it (MITER.map).
# Each line of CASES holds input=value pairs (name, name[bit] or
# name[high:low]); an empty line is one case with every input free.
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

miter, case_file, results_file, jobs, seconds = sys.argv[1:]
folder = os.path.dirname(os.path.abspath(results_file))

# ----------------------------------------------------------------------------
# Miter and input names
# ----------------------------------------------------------------------------

lines = open(miter).read().split("\n")
header = lines[0].split()
variables, input_count, latch_count, output_count, and_count = map(int, header[1:6])
if header[0] != "aag" or latch_count != 0 or output_count != 1:
    sys.exit(f"{miter}: expected a combinational ASCII AIGER miter with one output")
inputs = [int(line) for line in lines[1:1 + input_count]]
output = int(lines[1 + input_count])
gates = [tuple(map(int, line.split())) for line in lines[2 + input_count:2 + input_count + and_count]]
for index, (left, _, _) in enumerate(gates):
    if left != 2 * (input_count + index + 1):
        sys.exit(f"{miter}: gate {index} is out of order")

bits = {}
widths = {}
for line in open(miter + ".map"):
    kind, index, bit, name = line.split()
    if kind == "input":
        bits[(name, int(bit))] = inputs[int(index)]
        widths[name] = max(widths.get(name, 0), int(bit) + 1)


def case_literals(case):
    fixed = {}
    for pair in case.split():
        target, value = pair.split("=")
        value = int(value, 0)
        match = re.fullmatch(r"(.+?)(?:\[(\d+)(?::(\d+))?\])?", target)
        name = match.group(1)
        if name not in widths:
            raise ValueError(f"{pair}: no input named {name}")
        if match.group(2) is None:
            low = 0
            high = widths[name] - 1
        else:
            high = int(match.group(2))
            low = int(match.group(3)) if match.group(3) else high
        if high < low or value >> (high - low + 1):
            raise ValueError(f"{pair}: value does not fit")
        for bit in range(low, high + 1):
            if (name, bit) not in bits:
                raise ValueError(f"{pair}: no input bit {name}[{bit}]")
            fixed[bits[(name, bit)]] = (value >> (bit - low)) & 1
    return fixed


# ----------------------------------------------------------------------------
# Binary AIGER of one case
# ----------------------------------------------------------------------------

# A fixed input stays in the input list, unused, and its literals become
# constants, so the numbering of the gates does not change.
def encode(number):
    data = bytearray()
    while number & ~0x7F:
        data.append((number & 0x7F) | 0x80)
        number >>= 7
    data.append(number)
    return data


def write_case(fixed, path):
    def literal(value):
        variable = value & ~1
        if variable in fixed:
            return fixed[variable] ^ (value & 1)
        return value

    data = bytearray(f"aig {variables} {input_count} 0 1 {and_count}\n{literal(output)}\n".encode())
    for left, first, second in gates:
        first, second = literal(first), literal(second)
        first, second = max(first, second), min(first, second)
        data += encode(left - first) + encode(first - second)
    with open(path, "wb") as file:
        file.write(data)


# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

def prove(numbered):
    number, case = numbered
    start = time.time()
    path = os.path.join(folder, f"case{number}.aig")
    try:
        write_case(case_literals(case), path)
    except ValueError as error:
        with open(os.path.join(folder, f"case{number}.log"), "w") as file:
            file.write(case + "\n" + str(error) + "\n")
        return number, "ERROR", 0.0, case
    try:
        run = subprocess.run(["yosys-abc", "-c", f"read_aiger {path}; strash; iprove"],
                             capture_output=True, text=True, timeout=float(seconds))
        text = run.stdout + run.stderr
    except subprocess.TimeoutExpired:
        text = f"time-out after {seconds} s"
    except OSError as error:
        text = str(error)
    os.remove(path)
    if re.search(r"^UNSATISFIABLE", text, re.M):
        result = "PASS"
    elif re.search(r"^SATISFIABLE", text, re.M):
        result = "FAIL"
    else:
        result = "ERROR"
    if result != "PASS":
        with open(os.path.join(folder, f"case{number}.log"), "w") as file:
            file.write(case + "\n" + text.rstrip("\n") + "\n")
    return number, result, time.time() - start, case


cases = open(case_file).read().rstrip("\n").split("\n")
with ThreadPoolExecutor(max_workers=int(jobs)) as pool:
    outcomes = sorted(pool.map(prove, enumerate(cases)))
with open(results_file, "w") as file:
    for number, result, elapsed, case in outcomes:
        file.write(f"{result} {elapsed:.2f} {case}\n")
