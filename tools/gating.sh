#!/bin/sh
# Clock-gating bench of req_engine (or the top in GATING_TOP) in Poppy, one run a case, on rtl/ or the RTL folder given
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
build=${GATING_BUILD:-/var/cache/req_engine/gating}
taps=${TAIL_TAPS:-2}
top=${GATING_TOP:-req_engine}
seed=${SEED:-1}

if ! command -v poppy >/dev/null 2>&1; then
  echo "gating: poppy not found" >&2
  exit 2
fi
if [ ! -f "$rtl/$top.v" ]; then
  echo "gating: no $top.v in $rtl" >&2
  exit 2
fi
rtl=$(cd "$rtl" && pwd)

# The bench and vectors of another release can be named (GATING_BENCH, GATING_CASES).
bench=${GATING_BENCH:-$root/tests/gating/req_gating_tb.sv}
case_root=${GATING_CASES:-$root/tests/cases}
if [ ! -f "$bench" ] || [ ! -d "$case_root" ]; then
  echo "gating: no bench $bench or no vectors in $case_root" >&2
  exit 2
fi
bench=$(cd "$(dirname "$bench")" && pwd)/$(basename "$bench")
case_root=$(cd "$case_root" && pwd)

cases=$(cd "$case_root" && ls -d gating_* 2>/dev/null)
if [ -z "$cases" ]; then
  echo "gating: no gating_* cases in $case_root" >&2
  exit 2
fi

out=$build/$(basename "$rtl")
mkdir -p "$out" || exit 2

# The design's own file list, taken from the RTL folder under test, with the
# top's file in place of req_engine.v
list=$out/files.f
{
  echo "$bench"
  echo "$root/tests/xcheck/icg_model.v"
  ls "$root"/models/*.v
  python3 -c 'import json, sys; print("\n".join(f.split("/")[-1] for f in json.load(open(sys.argv[1]))["files"]))' \
    "$root/design.json" | sed -e "s|^req_engine\.v\$|$top.v|" -e "s|^|$rtl/|"
} > "$list" || exit 2
while read -r file; do
  if [ ! -f "$file" ]; then
    echo "gating: $file is missing" >&2
    exit 2
  fi
done < "$list"

passed=0
failed=0
broken=0
for name in $cases; do
  log=$out/$name.log
  start=$(date +%s)
  (
    cd "$out" &&
    exec poppy sim -f "$list" --top req_gating_tb -G TAIL_TAPS="$taps" \
      +test="$name" +cases="$case_root" \
      --seed "$seed" --threads 2 --build-threads 2
  ) > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(grep -E '^GATING (PASS|FAIL)' "$log" | tail -n 1)
  last=$(tail -n 1 "$log")

  # A gate or signal that the bench names and the RTL lacks stops the
  # elaboration, and then no case can run.
  missing=$(grep -m 1 "$(basename "$bench"):[0-9]*: error: .* is not declared in the scope that the path reaches" "$log")
  if [ -z "$verdict" ] && [ -n "$missing" ]; then
    echo "GATING FAIL the RTL lacks a name that the bench checks: ${missing#"$root/"} (log $log)"
    exit 1
  fi

  case "$status:$verdict:$last" in
    "0:GATING PASS:GATING PASS")
      passed=$((passed + 1))
      echo "$name: GATING PASS (${seconds} s)" ;;
    *":GATING FAIL"*)
      failed=$((failed + 1))
      echo "$name: $verdict (${seconds} s, log $log)"
      grep -E '^[0-9]+ failures from ' "$log" | sed 's/^/  /' ;;
    *)
      broken=$((broken + 1))
      echo "$name: poppy exited $status without a verdict (log $log)" ;;
  esac
done

echo "gating: $passed passed, $failed failed, $broken without a verdict on $rtl"
if [ "$failed" -gt 0 ]; then
  exit 1
fi
if [ "$broken" -gt 0 ]; then
  exit 2
fi
exit 0
