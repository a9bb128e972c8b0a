#!/usr/bin/env bash
# ==================================================================
# pnr_log_check.sh : fail a layout stage on unmatched constraints
# ==================================================================

# A constraint whose object query matches nothing, or which the timer
# then drops as empty, only warns in the place-and-route tool. This hook
# turns those warnings into a failed stage.
set -euo pipefail
log="$1"
[ -s "$log" ] || { echo "pnr_log_check: $log is missing or empty" >&2; exit 1; }

pattern='^\[WARNING STA-[0-9]+\] .*( not found\.|does nothing)'
if grep -Eq "$pattern" "$log"; then
  echo "pnr_log_check: $log has constraints that match nothing:" >&2
  grep -E "$pattern" "$log" | head -20 >&2
  exit 1
fi
