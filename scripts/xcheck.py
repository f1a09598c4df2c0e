#!/usr/bin/env python3
"""Four-state simulation of edca after reset with idle inputs, on the RTL or a netlist."""
import argparse
import json
import os
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--rtl", help="file list of the RTL, as synthesis reads it")
source.add_argument("--netlist")
parser.add_argument("--simulator", required=True, help="command that compiles and runs: SIMULATOR -f FILES --top TOP")
parser.add_argument("--cell-models", nargs="*", default=[], help="library files of the kit's cells (netlist only)")
parser.add_argument("--build", required=True)
parser.add_argument("--cycles", type=int, default=400)
parser.add_argument("--bench", default="tests/xcheck/tb_xcheck.sv")
args = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    print("xcheck: FAIL")
    sys.exit(1)


design = json.load(open("design.json"))
pdk = os.environ.get("PDK_ROOT")
if not pdk:
    fail("PDK_ROOT is not set")
sram = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")

# sources
# The kit's cells are given as a library so that the project's own model of
# sg13g2_slgcp_1 takes the place of the kit's, which these simulators can't run.
lines = ["+define+FUNCTIONAL"]
lines += [os.path.join(sram, f"{macro}.v") for macro in design["macros"]]
lines += [os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
          os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
lines += ["tb/models/sg13g2_slgcp_1.v"]
if args.rtl:
    lines += ["tb/models/sg13g2_mux2_1.v"]
    lines += [f"+incdir+{folder}" for folder in design.get("inc", [])]
    if not os.path.exists(args.rtl):
        fail(f"missing input {args.rtl}")
    for line in open(args.rtl):
        line = line.strip()
        if line and not line.startswith(("#", "//")):
            lines.append(line)
    label = f"RTL of {args.rtl}"
else:
    if not args.cell_models:
        fail("a netlist needs the kit's cell models (--cell-models)")
    lines += [args.netlist]
    lines += [f"-v {model}" for model in args.cell_models]
    label = args.netlist
lines += [args.bench]
for line in lines:
    path = line.split()[-1]
    if not line.startswith("+") and not os.path.exists(path):
        fail(f"missing input {path}")

os.makedirs(args.build, exist_ok=True)
file_list = os.path.join(args.build, "files.f")
with open(file_list, "w") as output:
    output.write("\n".join(lines) + "\n")

# run
log_path = os.path.join(args.build, "xcheck.log")
command = shlex.split(args.simulator) + ["-f", file_list, "--top", "tb_xcheck", f"+idle_cycles={args.cycles}"]
with open(log_path, "w") as log:
    try:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        fail(f"can't run the simulator: {error.strerror}")
text = open(log_path).read().splitlines()

print(f"xcheck: {label}, {args.cycles} idle core cycles after all four resets")
for line in text:
    if line.startswith("XCHECK") and "PASS" not in line and "FAIL" not in line:
        print(f"  {line[7:]}")
passed = status == 0 and "XCHECK PASS" in text
if not passed:
    if not any(line.startswith("XCHECK") for line in text):
        print("  the bench printed nothing; the last lines of the log:")
        for line in text[-15:]:
            print(f"  {line}")
    print(f"FAIL simulator exit {status}, log {log_path}")
print("xcheck: " + ("pass" if passed else "FAIL"))
sys.exit(0 if passed else 1)
