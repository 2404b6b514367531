#!/bin/sh
# Four-state reset check of req_engine (or the top in XCHECK_TOP) in Poppy, on rtl/ or the RTL folder given
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
build=${XCHECK_BUILD:-/var/cache/req_engine/xcheck}
seed=${SEED:-1}
top=${XCHECK_TOP:-req_engine}
bench=${XCHECK_BENCH:-$root/tests/xcheck/req_engine_xcheck.sv}

if ! command -v poppy >/dev/null 2>&1; then
  echo "xcheck: poppy not found" >&2
  exit 2
fi
if [ ! -f "$rtl/$top.v" ] || [ ! -f "$bench" ]; then
  echo "xcheck: no $top.v in $rtl or no bench $bench" >&2
  exit 2
fi
rtl=$(cd "$rtl" && pwd)
bench=$(cd "$(dirname "$bench")" && pwd)/$(basename "$bench")

mkdir -p "$build" || exit 2
log=$build/$(basename "$rtl").log

# The file list with the bench and the top's file put in, both of which must
# be found in it
list=$build/$(basename "$rtl").f
sed -e "s|^\${XCHECK_ROOT}/tests/xcheck/req_engine_xcheck\.sv\$|$bench|" \
  -e "s|^\${XCHECK_RTL}/req_engine\.v\$|\${XCHECK_RTL}/$top.v|" \
  "$root/tests/xcheck/req_engine_xcheck.f" > "$list" || exit 2
if ! grep -Fqx "$bench" "$list" || ! grep -Fqx "\${XCHECK_RTL}/$top.v" "$list"; then
  echo "xcheck: the file list names no bench or no $top.v" >&2
  exit 2
fi

# Registers and memories start unknown: no --x-initial and no -initreg here.
(
  cd "$build" &&
  XCHECK_ROOT=$root XCHECK_RTL=$rtl exec poppy sim \
    -f "$list" --top req_engine_xcheck \
    --seed "$seed" --threads 2 --build-threads 2
) > "$log" 2>&1
status=$?
cat "$log"

verdict=$(grep -E '^XCHECK (PASS|FAIL)$' "$log" | tail -n 1)
case "$status:$verdict" in
  "0:XCHECK PASS")
    exit 0 ;;
  *":XCHECK FAIL")
    echo "xcheck: failed on $rtl (log $log)" >&2
    exit 1 ;;
  *)
    echo "xcheck: poppy exited $status without a verdict (log $log)" >&2
    exit 2 ;;
esac
