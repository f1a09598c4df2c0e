#!/bin/sh
# Generate, compile and run the Murphi models; usage: run_models.sh BUILD_DIR
set -eu

if [ $# -ne 1 ]; then
  echo "usage: $0 BUILD_DIR" >&2
  exit 2
fi

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=$1
mkdir -p "$build_dir"

command -v rumur >/dev/null || { echo "rumur not found" >&2; exit 1; }
command -v cc >/dev/null || { echo "cc not found" >&2; exit 1; }

status=0
for name in ba_window sb_pipeline; do
  rumur --threads 4 --colour off --output "$build_dir/$name.c" "$model_dir/$name.m"
  cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread
  if "$build_dir/$name" > "$build_dir/$name.log" 2>&1 \
      && grep -q "No error found" "$build_dir/$name.log"; then
    echo "$name: $(grep -E 'states, .* rules fired' "$build_dir/$name.log" | sed 's/^[[:space:]]*//')"
  else
    echo "$name: FAILED, see $build_dir/$name.log" >&2
    status=1
  fi
done

exit $status
