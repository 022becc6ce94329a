#!/bin/sh
# ============================================================================
# flat_sta.sh : flat timing of both modes at one corner
# ============================================================================

# Usage: scripts/flat_sta.sh [slow|fast]
# Each mode runs in a session of its own, because OpenSTA cannot unload the
# constraints of the first mode.

root=$(cd "$(dirname "$0")/.." && pwd)
corner=${1:-${CORNER:-slow}}
reports=${REPORT_DIR:-$root/build/flat_sta}
limit=${TIME_LIMIT:-3600}

case $corner in
    slow|fast) ;;
    *) echo "FAIL flat_sta: corner must be slow or fast, not $corner"
       echo "VERDICT FAIL"
       exit 1 ;;
esac

if ! command -v sta >/dev/null 2>&1; then
    echo "FAIL flat_sta: sta is not on the path"
    echo "VERDICT FAIL"
    exit 1
fi
mkdir -p "$reports" || exit 1

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

failed=0
for mode in func shift; do
    log=$reports/${corner}_${mode}.log
    CORNER=$corner MODE=$mode REPORT=$reports/${corner}_${mode}.rpt \
        timeout "$limit" sta -no_init -threads 1 -exit "$root/scripts/flat_sta.tcl" >"$log" 2>&1
    status=$?
    grep -E '^(PASS|FAIL|note:)' "$log"

    # A session that ends without its own verdict crashed or timed out.
    if [ $status -ne 0 ] || ! grep -q '^VERDICT PASS$' "$log"; then
        if ! grep -q '^VERDICT' "$log"; then
            echo "FAIL $mode $corner: sta ended with status $status before its verdict, see $log"
        fi
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "VERDICT FAIL"
    exit 1
fi
echo "VERDICT PASS"
