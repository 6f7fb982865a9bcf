#!/bin/sh
# Constraint messages in the tool logs

# gatesyn reports an SDC line it could not apply as SDC-002; laypnr reports names that
# match nothing as STA warnings ending in "not found", empty exceptions as "does nothing",
# and exceptions whose objects were removed as "is dropped".
status=0
for log in "$@"; do
    if [ ! -s "$log" ]; then
        echo "FAIL: log $log is missing or empty"
        status=1
        continue
    fi
    found=$(grep -E '\[SDC-002\]|\[(WARNING|ERROR) STA-[0-9]+\].*(not found|does nothing|takes no empty|is dropped)' "$log")
    if [ -n "$found" ]; then
        echo "FAIL: constraints that match nothing in $log:"
        echo "$found" | head -20
        status=1
    else
        echo "Check constraints in $log: clean"
    fi
done
exit $status
