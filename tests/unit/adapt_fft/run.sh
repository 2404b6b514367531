#!/bin/sh
# Builds and runs the transform engine bench
set -e
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-/var/cache/req_engine/unit_adapt_fft}
mkdir -p "$BUILD"

python3 "$HERE/make_vectors.py" "$BUILD/vectors.hex"

verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHEXPAND \
  --top-module tb_req_adapt_fft --Mdir "$BUILD/obj" -o tb \
  "$HERE/tb_req_adapt_fft.sv" \
  "$ROOT/rtl/req_adapt_fft.v" "$ROOT/rtl/req_adapt_fft_twiddle.v" "$ROOT/rtl/req_cmul.v" \
  "$ROOT/rtl/req_ram_256x128.v" "$ROOT/models/fakeram_256x128.v" \
  "$ROOT/rtl/req_clock_gate.v" "$ROOT/tests/xcheck/icg_model.v" > "$BUILD/build.log"

"$BUILD/obj/tb" +vectors="$BUILD/vectors.hex" | tee "$BUILD/run.log"
grep -q "^1 passed, 0 failed" "$BUILD/run.log"
