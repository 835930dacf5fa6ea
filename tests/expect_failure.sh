#!/bin/sh
# Self-test of a check on a bad input: the check must have failed, with a FAIL
# line that matches the pattern.
# Words: check name, pattern (grep -E), exit status of the check, its output.

name=$1
pattern=$2
status=$3
output=$4

sed 's/^/  /' "$output"
found=$(grep -E "^FAIL .*$pattern" "$output" | head -n 1)
if [ "$status" -ne 0 ] && [ -n "$found" ]; then
    echo "PASS selftest $name: the check failed on the bad input ($found)"
    exit 0
fi
echo "FAIL selftest $name: the check ended with status $status and no FAIL line matching '$pattern'"
exit 1
