#!/bin/bash
# BAD ACTIVITY
# A copy of a sign-off activity file with one entry taken out. The clock power session that
# passed on the whole file must stop on the copy with a 'FAIL clock power' line that gives the
# expected message and names the entry, and must write no report. The copy is removed once
# judged, since it is as large as the activity file.
# usage: clock_power_mutant.sh FOLDER NAME ENTRY MESSAGE ACTIVITY -- SESSION..
# The session must read FOLDER/NAME.tcl as its activity and write FOLDER/NAME.rpt.
set -u
if [ $# -lt 7 ] || [ "$6" != -- ]; then
    echo "usage: clock_power_mutant.sh FOLDER NAME ENTRY MESSAGE ACTIVITY -- SESSION.." >&2
    exit 2
fi
folder=$1
name=$2
entry=$3
message=$4
activity=$5
shift 6
mutant=$folder/$name.tcl
report=$folder/$name.rpt
log=$folder/$name.log
mkdir -p "$folder"
rm -f "$folder/$name.pass" "$report"

# The entry's line starts with this, as the activity file writes it.
prefix="set \"::so::activity($entry)\" {"
awk -v prefix="$prefix" 'index($0, prefix) != 1' "$activity" > "$mutant"
taken=$(( $(wc -l < "$activity") - $(wc -l < "$mutant") ))
if [ "$taken" -ne 1 ]; then
    rm -f "$mutant"
    echo "FAIL $name: $taken lines of $activity start with '$prefix', not 1"
    exit 1
fi

status=0
"$@" > "$log" 2>&1 || status=$?
rm -f "$mutant"
found=$(grep '^FAIL clock power ' "$log" | grep -F -- "$message" | grep -F -- "$entry" | head -n 1)
if [ $status -ne 0 ] && [ -n "$found" ] && [ ! -e "$report" ]; then
    echo "PASS $name: exit $status, $found" > "$folder/$name.pass"
    cat "$folder/$name.pass"
else
    reasons=()
    [ $status -eq 0 ] && reasons+=("the session passed")
    [ -z "$found" ] && reasons+=("no 'FAIL clock power' line with '$message' naming $entry in $log")
    [ -e "$report" ] && reasons+=("$report was written")
    echo "FAIL $name: exit $status$(printf '; %s' "${reasons[@]}")"
    tail -n 5 "$log"
    exit 1
fi
