#!/bin/sh
# Set-applied bench of the status unit on the RTL folder given (BUILD sets the build folder)
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=$(cd "${1:-$root/build/t4eco/src/rtl}" && pwd)
build=${BUILD:-$root/build/unit/status_applied}
seed=${SEED:-1}

mkdir -p "$build"
python3 "$here/applied.py" "$build"

# Registers start from random values, so the first reset is tested too.
verilator --binary --timing -j "${THREADS:-2}" -Wno-LATCH --x-initial unique --Mdir "$build/obj" -I"$build" \
  --top-module applied_tb -o applied_tb \
  "$here/applied_tb.sv" "$rtl/req_status.v" \
  "$rtl/req_domain_gate.v" "$rtl/req_clock_gate.v" "$root/tests/xcheck/icg_model.v" > "$build/build.log"

cd "$build"
./obj/applied_tb +verilator+rand+reset+2 +verilator+seed+"$seed"
