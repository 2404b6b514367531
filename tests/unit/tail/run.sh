#!/bin/sh
# Tail unit bench at 2, 4 and 6 taps (TAPS picks others, BUILD the build folder,
# LATE_SET=1 the bad schedule of the largest products)
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/unit/tail}
seed=${SEED:-1}

for taps in ${TAPS:-2 4 6}; do
  folder="$build/taps$taps"
  mkdir -p "$folder"
  python3 "$here/make_vectors.py" "$folder" --taps "$taps" --seed "$seed" ${LATE_SET:+--late-set}
  verilator --binary --timing -j "${THREADS:-2}" -Wno-fatal --Mdir "$folder/obj" -o tb \
    --top-module tb_req_tail -GTAIL_TAPS="$taps" \
    "$here/tb_req_tail.sv" "$root/rtl/req_tail.v" "$root/rtl/req_tail_sum.v" \
    "$root/rtl/req_regfile_128x64.v" "$root/models/fakeregfile_128x64.v" \
    "$root/rtl/req_domain_gate.v" "$root/rtl/req_clock_gate.v" "$root/tests/xcheck/icg_model.v" > "$folder/build.log"
  "$folder/obj/tb" +vectors="$folder"
done
