#!/bin/bash
# Fail when a tool log holds a message listed in the patterns file (first word of each line)
log=$1
patterns=$2
if [ ! -f "$log" ]; then
    echo "check_log: no log $log"
    exit 1
fi
codes=$(grep -v '^#' "$patterns" | awk 'NF {print $1}')
found=0
for code in $codes; do
    if grep -q "\[\(WARNING\|ERROR\) $code\]" "$log"; then
        grep "\[\(WARNING\|ERROR\) $code\]" "$log" | head -5
        found=1
    fi
done
if [ $found -ne 0 ]; then
    echo "check_log: $log holds messages that fail the stage"
    exit 1
fi
