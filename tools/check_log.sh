#!/bin/sh
# Fails on the layout tool's messages for a constraint that matches nothing, an open supply or an
# illegal placement; prints the lines it found.
log=$1
[ -s "$log" ] || { echo "check_log: $log is missing or empty" >&2; exit 1; }
if grep -E 'STA-036[0-9]|STA-0473|DPL-0033|DPL-0004|Error:' "$log"; then
    echo "check_log: $log has the faults above" >&2
    exit 1
fi
grep -q 'PSM-0040.*VDD are connected' "$log" && grep -q 'PSM-0040.*VSS are connected' "$log" || {
    echo "check_log: $log does not show both supplies checked and connected" >&2
    exit 1
}
