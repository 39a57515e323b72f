#!/bin/sh
# ============================================================================
# pnr_log_check.sh  Fail a laypnr stage on messages that must stop it
# ============================================================================
log="$1"
if [ ! -s "$log" ]; then
    echo "pnr_log_check: $log is missing or empty" >&2
    exit 1
fi

# A constraint that matches nothing, and errors that a script caught
bad=$(grep -E '^\[WARNING STA-[0-9]+\] .*(not found\.|does nothing)|^\[ERROR|^Error' "$log")
if [ -n "$bad" ]; then
    echo "pnr_log_check: $log:" >&2
    echo "$bad" | head -20 >&2
    exit 1
fi
