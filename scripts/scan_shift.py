#!/usr/bin/env python3
"""Shift simulation of the stitched netlist: each chain's length and content from scan_in to scan_out."""
import argparse
import collections
import csv
import json
import os
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="the stitched netlist")
parser.add_argument("--chains", required=True, help="the stitcher's chain table (chain, domain, position, flop)")
parser.add_argument("--simulator", required=True, help="command that compiles and runs: SIMULATOR -f FILES --top TOP")
parser.add_argument("--cell-models", nargs="+", required=True, help="library files of the kit's cells")
parser.add_argument("--build", required=True)
parser.add_argument("--bench", default="tests/scan_shift/tb_scan_shift.sv")
parser.add_argument("--margin", type=int, default=100, help="cycles shifted past the longest chain")
args = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    print("scan shift: FAIL")
    sys.exit(1)


for path in [args.netlist, args.chains, args.bench] + args.cell_models:
    if not os.path.exists(path):
        fail(f"missing input {path}")

# expected chains
expected = collections.Counter()
domains = {}
with open(args.chains) as table:
    reader = csv.DictReader(table, delimiter="\t")
    if not reader.fieldnames or not {"chain", "domain", "flop"} <= set(reader.fieldnames):
        fail(f"{args.chains}: no chain, domain and flop columns")
    for row in reader:
        try:
            chain = int(row["chain"])
        except (TypeError, ValueError):
            fail(f"{args.chains}: can't read line {reader.line_num}")
        expected[chain] += 1
        domains[chain] = row["domain"]
if not expected:
    fail(f"{args.chains}: no chains")

# scan port width from the netlist
header = open(args.netlist).read(200000)
match = re.search(r"input\s+\[(\d+):(\d+)\]\s+scan_in\s*;", header)
if not match:
    fail(f"{args.netlist}: no scan_in bus among the first declarations")
width = abs(int(match.group(1)) - int(match.group(2))) + 1
for chain in expected:
    if chain >= width:
        fail(f"chain {chain} of the table has no scan_in bit (scan_in has {width})")
cycles = max(expected.values()) + args.margin

# sources and run
pdk = os.environ.get("PDK_ROOT")
if not pdk:
    fail("PDK_ROOT is not set")
sram = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
design = json.load(open("design.json"))
lines = ["+define+FUNCTIONAL", f"+define+SCAN_CHAINS={width}"]
lines += [os.path.join(sram, f"{macro}.v") for macro in design["macros"]]
lines += [os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
          os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
lines += ["tb/models/sg13g2_slgcp_1.v", args.netlist]
lines += [f"-v {model}" for model in args.cell_models]
lines += [args.bench]
os.makedirs(args.build, exist_ok=True)
file_list = os.path.join(args.build, "files.f")
with open(file_list, "w") as output:
    output.write("\n".join(lines) + "\n")
log_path = os.path.join(args.build, "scan_shift.log")
command = shlex.split(args.simulator) + ["-f", file_list, "--top", "tb_scan_shift", f"+cycles={cycles}"]
with open(log_path, "w") as log:
    try:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        fail(f"can't run the simulator: {error.strerror}")

# shifted bits
shifted_out = []
shifted_in = []
ended = False
for line in open(log_path):
    words = line.split()
    if words[:2] == ["SHIFT", "END"]:
        ended = True
    elif words[:1] == ["SHIFT"]:
        if len(words) != 4 or int(words[1]) != len(shifted_out) or len(words[2]) != width or len(words[3]) != width:
            fail(f"{log_path}: can't read '{line.strip()}'")
        shifted_out.append(words[2])
        shifted_in.append(words[3])
if status != 0 or not ended or len(shifted_out) != cycles:
    tail = open(log_path).read().splitlines()[-10:]
    for line in tail:
        print(f"  {line}")
    fail(f"simulator exit {status} after {len(shifted_out)} of {cycles} cycles, log {log_path}")


def measure(chain):
    """Shortest delay at which scan_out repeats scan_in for at least 64 bits, or None."""
    out = [bits[chain] for bits in shifted_out]
    into = [bits[chain] for bits in shifted_in]
    for delay in range(cycles - 64):
        if all(out[k + delay] == into[k] for k in range(cycles - delay)):
            return delay
    return None


# lengths and content
print(f"scan shift: {args.netlist}, {cycles} shift cycles")
print(f"{'chain':>5}  {'domain':<9} {'expected':>8} {'measured':>8}  result")
misses = 0
for chain in range(width):
    length = expected.get(chain)
    if length is None:
        continue
    out = [bits[chain] for bits in shifted_out]
    into = [bits[chain] for bits in shifted_in]
    wrong = [k for k in range(length, cycles) if out[k] != into[k - length]]
    measured = measure(chain)
    if not wrong:
        result = "pass"
    else:
        misses += 1
        unknown = sum(1 for k in wrong if out[k] == "x")
        result = f"FAIL {len(wrong)} of {cycles - length} bits wrong ({unknown} unknown), first at cycle {wrong[0]}"
    shown = "-" if measured is None else str(measured)
    print(f"{chain:>5}  {domains[chain]:<9} {length:>8} {shown:>8}  {result}")
unused = [chain for chain in range(width) if chain not in expected]
if unused:
    print(f"scan_in bits with no chain in the table: {', '.join(map(str, unused))}")
if misses:
    print(f"FAIL {misses} chains don't shift their pattern through")
print("scan shift: " + ("FAIL" if misses else "pass"))
sys.exit(1 if misses else 0)
