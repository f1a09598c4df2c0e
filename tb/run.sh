#!/usr/bin/env bash
# Builds the top-level testbench and runs every bench run of design.json.
#   tb/run.sh [verilator|random|sim] [RUN_NAME_FILTER]
# EDCA_DESIGN names another design file, such as designs/edca140.json for the
# 140 MHz grade: its sources, bench runs and first clock's period are used.
# "random" starts every flop and memory from random values, once for each seed
# of EDCA_TB_SEEDS (default 1 2 3). "sim" runs the simulator of
# tools/hooks/sim_bench.sh, which compiles on each run.
# EDCA_TB_EXTRA names sources that design.json does not list, such as the
# assertions of tb/bind.
set -u
cd "$(dirname "$0")/.."

engine=${1:-verilator}
filter=${2:-}
build=${EDCA_TB_BUILD:-/var/cache/edca-tb}
design=${EDCA_DESIGN:-design.json}
mkdir -p "$build"
[ -f "$design" ] || { echo "design file $design missing"; echo "0 passed, 1 failed"; exit 1; }

# design and bench sources, then the kit's memory models
python3 - "$build/files.f" "$design" <<'EOF' || { echo "design file $design not read"; echo "0 passed, 1 failed"; exit 1; }
import json, os, sys
design = json.load(open(sys.argv[2]))
bench = design["bench"]
sram = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
lines = ["+define+FUNCTIONAL"]
lines += ["+incdir+" + d for d in design.get("inc", []) + bench.get("inc", [])]
lines += [f"{sram}/{m}.v" for m in design.get("macros", [])]
lines += [f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
          f"{sram}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
lines += [f for f in bench["files"] if f.startswith("tb/models/")]
extra = os.environ.get("EDCA_TB_EXTRA", "").split()
lines += [f for f in design["files"] if f not in extra and not f.endswith("edca.sv")] + extra
lines += [f for f in design["files"] if f.endswith("edca.sv")]
lines += [f for f in bench["files"] if not f.startswith("tb/models/")]
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
with open(sys.argv[1] + ".runs", "w") as runs:
    for entry in bench["plusargs"]:
        runs.write(entry + "\n")
EOF

period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
echo "design $design, core_clk $period ns"

obj="$build/obj"
seeds="0"
case "$engine" in
  verilator|random)
    xflags=()
    if [ "$engine" = random ]; then
      obj="$build/obj-random"
      seeds=${EDCA_TB_SEEDS:-1 2 3}
      xflags=(--x-initial unique --x-assign unique)
    fi
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style "${xflags[@]}" \
      --top-module "$top" --timescale 1ns/1ps -Mdir "$obj" \
      -f "$build/files.f" -o "$top" >"$build/build.log" 2>&1 \
      || { tail -30 "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }
    ;;
  sim)
    [ -x tools/hooks/sim_bench.sh ] || { echo "tools/hooks/sim_bench.sh missing"; echo "0 passed, 1 failed"; exit 1; }
    ;;
  *)
    echo "unknown engine $engine (verilator, random or sim)"; exit 2
    ;;
esac

passed=0
failed=0
start=$(date +%s.%N)
while read -r entry; do
  [ -z "$entry" ] && continue
  run=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  if [ -n "$filter" ] && [[ "$run" != *"$filter"* ]]; then continue; fi
  for seed in $seeds; do
    name=$run
    [ "$engine" = random ] && name="$run,seed=$seed"
    log="$build/${name//[^A-Za-z0-9_=,.-]/_}.log"
    t0=$(date +%s.%N)
    # shellcheck disable=SC2086
    if [ "$engine" = verilator ]; then
      "$obj/$top" $entry +period_ns="$period" >"$log" 2>&1
    elif [ "$engine" = random ]; then
      "$obj/$top" $entry +period_ns="$period" +verilator+rand+reset+2 +verilator+seed+"$seed" >"$log" 2>&1
    else
      tools/hooks/sim_bench.sh "$build/files.f" "$top" "$build/sim-cache" $entry +period_ns="$period" >"$log" 2>&1
    fi
    rc=$?
    t1=$(date +%s.%N)
    # the simulator's own closing report is not part of the bench output
    last=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -1)
    if [ "$rc" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" \
        && ! grep -q -i -E 'assert(ion)? ?fail|%Error' "$log"; then
      passed=$((passed + 1)); verdict=pass
    else
      failed=$((failed + 1)); verdict=FAIL
    fi
    printf '%-28s %-4s %6.1f s  %s\n' "$name" "$verdict" "$(echo "$t1 - $t0" | bc)" \
      "$(grep -m1 -i -E '^(ERROR|FIGURE|%Error)|assert(ion)? ?fail' "$log" | cut -c1-150)"
  done
done <"$build/files.f.runs"
printf 'total %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
# a filter that selects no run has checked nothing
if [ $((passed + failed)) -eq 0 ]; then
  echo "no run of $design matches '$filter'"
  failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
