#!/bin/sh
usage() {
    echo "usage: check_verdict.sh [--expect-fail FAULT_PATTERN] LOG EXIT_STATUS CHECK_NAME" >&2
    exit 2
}

fault=
if [ "$1" = "--expect-fail" ]; then
    [ $# -eq 5 ] || usage
    fault=$2
    shift 2
fi
[ $# -eq 3 ] || usage
log=$1
status=$2
check=$3

fail() {
    echo "FAIL $check ($log): $1"
    exit 1
}

[ -s "$log" ] || fail "the run left no output"

# An expected failure needs the check's own FAIL line and the line naming the planted fault, so
# that a crash, or a run that stops before its verdict, is neither a pass nor an expected failure.
if [ -z "$fault" ]; then
    [ "$status" -eq 0 ] || fail "the run ended with exit status $status"
    grep -q "^$check: FAIL" "$log" && fail "$(grep -m1 "^$check: FAIL" "$log")"
    grep -Eq '^(%Error|Error|ERROR|FATAL|%Fatal)' "$log" && fail "the run reported an error"
    grep -q "^$check: PASS" "$log" || fail "no PASS line from $check"
    echo "PASS $check: $(grep -m1 "^$check: PASS" "$log")"
else
    [ "$status" -ne 0 ] || fail "the planted fault went unseen: exit status 0"
    grep -q "$check: FAIL" "$log" || fail "no FAIL line from $check (exit status $status)"
    grep -Eq -- "$fault" "$log" || fail "the FAIL line does not name the planted fault ($fault)"
    echo "FAILED AS EXPECTED $check: $(grep -Em1 -- "$fault" "$log")"
fi
