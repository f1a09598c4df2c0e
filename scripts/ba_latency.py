#!/usr/bin/env python3
"""BlockAck latency probe on a gate-level netlist."""
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design file with the bench's sources and runs")
parser.add_argument("--netlist", required=True)
parser.add_argument("--cell-models", nargs="+", required=True)
parser.add_argument("--simulator", required=True, help="simulator command, given a file list and plusargs")
parser.add_argument("--build", required=True)
parser.add_argument("--probe", default="tb/bind/ba_latency.sv")
parser.add_argument("--test", default="blockack")
parser.add_argument("--responses", type=int, default=19, help="BlockAcks that the run writes whole")
parser.add_argument("--limit", type=int, default=8, help="latest core cycle of the last word")
parser.add_argument("--timeout", type=int, default=1800, help="seconds")
args = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    print("ba latency: FAIL")
    sys.exit(1)


for path in [args.design, args.netlist, args.probe, *args.cell_models]:
    if not os.path.exists(path):
        fail(f"missing input {path}")

# file list: the bench with the netlist in place of the RTL, and the probe
design = json.load(open(args.design))
bench = design["bench"]
sram = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
lines = ["+define+FUNCTIONAL", "+define+EDCA_NETLIST"]
lines += ["+incdir+" + folder for folder in bench.get("inc", [])]
lines += [f"{sram}/{macro}.v" for macro in design["macros"]]
lines += [f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v", f"{sram}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
lines += [args.netlist] + ["-v " + model for model in args.cell_models] + ["rtl/edca_pkg.sv"]
lines += bench["files"] + [args.probe]
os.makedirs(args.build, exist_ok=True)
file_list = os.path.join(args.build, f"{args.test}.f")
with open(file_list, "w") as out:
    out.write("\n".join(lines) + "\n")

# the design file's run of the test
runs = [entry for entry in bench["plusargs"] if f"+test={args.test}" in entry.split()]
if len(runs) != 1:
    fail(f"{len(runs)} runs of +test={args.test} in {args.design}")
period = design["clocks"][0]["period_ns"]
command = shlex.split(args.simulator) + ["-f", file_list, "--top", bench["top"]] + runs[0].split() \
    + [f"+period_ns={period}"]
log = os.path.join(args.build, f"{args.test}.log")
print(" ".join(command))
try:
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
except subprocess.TimeoutExpired:
    fail(f"the run took longer than {args.timeout} s")
text = open(log, errors="replace").read()

# verdict
responses = {}
for end, words, cycle in re.findall(r"^BLOCKACK END at ([\d.]+) ns: (\d+) words, the last in cycle (\d+)", text, re.M):
    responses[end] = (int(words), int(cycle))
for end, (words, cycle) in sorted(responses.items(), key=lambda item: float(item[0])):
    print(f"BlockAck END at {end} ns: {words} words, the last in core cycle {cycle}")
for line in re.findall(r"^RESULT blockack: .*$", text, re.M):
    print(line)
problems = []
if status != 0:
    problems.append(f"the simulator exited with {status}, see {log}")
if not re.search(r"^BENCH PASS", text, re.M):
    problems.append("no BENCH PASS")
if len(responses) != args.responses:
    problems.append(f"{len(responses)} BlockAcks probed, {args.responses} expected")
for end, (words, cycle) in responses.items():
    if words != 8:
        problems.append(f"END at {end} ns: {words} words")
    if cycle > args.limit:
        problems.append(f"END at {end} ns: last word in cycle {cycle}, limit {args.limit}")
for problem in problems:
    print(f"FAIL {problem}")
if problems:
    print("ba latency: FAIL")
    sys.exit(1)
print(f"ba latency: pass, {len(responses)} BlockAcks of 8 words, the last by core cycle "
      f"{max(cycle for _, cycle in responses.values())} (limit {args.limit})")
