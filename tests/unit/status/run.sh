#!/bin/sh
# Builds and runs the status unit bench on fresh model vectors (BUILD sets the folder)
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/unit/status}
seed=${SEED:-1}

mkdir -p "$build"
python3 "$here/generate.py" "$build" --seed "$seed"

verilator --binary --timing -j 2 -Wno-LATCH --Mdir "$build/obj" -I"$build" \
  --top-module status_tb -o status_tb \
  "$here/status_tb.sv" "$root/rtl/req_status.v" \
  "$root/rtl/req_domain_gate.v" "$root/rtl/req_clock_gate.v" "$root/tests/xcheck/icg_model.v" > "$build/build.log"

cd "$build"
./obj/status_tb
