#!/bin/sh
# Four-state reset check of req_engine in Poppy, on rtl/ or the RTL folder given
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
build=${XCHECK_BUILD:-/var/cache/req_engine/xcheck}
seed=${SEED:-1}

if ! command -v poppy >/dev/null 2>&1; then
  echo "xcheck: poppy not found" >&2
  exit 2
fi
if [ ! -f "$rtl/req_engine.v" ]; then
  echo "xcheck: no req_engine.v in $rtl" >&2
  exit 2
fi
rtl=$(cd "$rtl" && pwd)

mkdir -p "$build" || exit 2
log=$build/$(basename "$rtl").log

# Registers and memories start unknown: no --x-initial and no -initreg here.
(
  cd "$build" &&
  XCHECK_ROOT=$root XCHECK_RTL=$rtl exec poppy sim \
    -f "$root/tests/xcheck/req_engine_xcheck.f" --top req_engine_xcheck \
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
