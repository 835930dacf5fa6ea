#!/bin/sh
# Verdict of one check: prints the PASS and FAIL lines of its logs and exits 1
# if the run failed, printed a FAIL line or printed no PASS line.
# Words: check name, exit status of the run, then its logs.

name=$1
status=$2
shift 2

cat "$@" 2>/dev/null | grep -E '^(PASS|FAIL) '
if [ "$status" -eq 0 ] && ! cat "$@" 2>/dev/null | grep -q '^FAIL ' && cat "$@" 2>/dev/null | grep -q '^PASS '; then
    exit 0
fi
if ! cat "$@" 2>/dev/null | grep -q '^FAIL '; then
    echo "FAIL $name: the run ended with status $status and no verdict (see $*)"
fi
exit 1
