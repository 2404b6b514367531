#!/bin/sh
# Builds and runs the adaptation unit bench; TAPS picks the tail size
set -e
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
TAPS=${TAPS:-4}
BUILD=${BUILD:-/var/cache/req_engine/unit_adapt}/taps$TAPS
mkdir -p "$BUILD"

python3 "$HERE/make_vectors.py" "$BUILD/vectors" --taps "$TAPS"

verilator --binary --timing -j 3 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-LATCH -Wno-INITIALDLY \
  --top-module tb_req_adapt -GTAIL_TAPS="$TAPS" --Mdir "$BUILD/obj" -o tb \
  "$HERE/tb_req_adapt.sv" "$HERE/icg_model.v" \
  "$ROOT"/rtl/req_adapt*.v "$ROOT/rtl/req_cmul.v" "$ROOT/rtl/req_clock_gate.v" "$ROOT/rtl/req_domain_gate.v" \
  "$ROOT/rtl/req_ram_256x128.v" "$ROOT/rtl/req_ram_256x64.v" \
  "$ROOT/models/fakeram_256x128.v" "$ROOT/models/fakeram_256x64.v" > "$BUILD/build.log" 2>&1

"$BUILD/obj/tb" +vectors="$BUILD/vectors" | tee "$BUILD/run.log"
grep -q "^PASS" "$BUILD/run.log"

# the same run with the shadow writes held back by the bin stage
"$BUILD/obj/tb" +vectors="$BUILD/vectors" +hold=37 | tee "$BUILD/hold.log"
grep -q "^PASS" "$BUILD/hold.log"
