#!/bin/sh
if [ $# -ne 2 ]; then
    echo "usage: bench_verdict.sh LOG EXIT_STATUS" >&2
    exit 2
fi
log=$1
status=$2
name=$(basename "$log" .log)

fail() {
    echo "FAIL $name: $1"
    exit 1
}

[ -s "$log" ] || fail "the run left no output"
[ "$status" -eq 0 ] || fail "the run ended with exit status $status"
grep -q 'BENCH FAIL' "$log" && fail "the bench reported BENCH FAIL"
grep -Eq '^(%Error|Error|ERROR|FATAL|%Fatal)' "$log" && fail "the run reported an error"
grep -qx 'BENCH PASS' "$log" || fail "the bench never reported BENCH PASS"
echo "PASS $name"
