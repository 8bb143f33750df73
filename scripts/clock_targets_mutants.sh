#!/bin/bash
# Bad inputs for scripts/clock_targets.py: copies of a level's joined clock reports with one
# figure just over its target, or a line taken out or spoiled, each judged against pending
# lists with and without the target's row. Every case must end as stated (fail, or pass for
# the controls) with the stated message.
set -u

level=$1
clock_dir=$2
pending=$3
work_dir=$4
check=$(dirname "$0")/clock_targets.py
python=${PYTHON:-python3}
mkdir -p "$work_dir"
for corner in slow fast; do
  if [ ! -s "$clock_dir/$corner.rpt" ]; then
    echo "FAIL no clock report $clock_dir/$corner.rpt"
    exit 1
  fi
done
failed=0

# Pending lists: none of the clock rows; the project's list with a row that covers the bad mean
# insertion in place of its own; one under it; one for another level only; and the project's
# list with a row for the SRAM band.
printf 'other_row  a pending list without the clock rows\n' > "$work_dir/pending_none"
{ grep -v '^clock_tree_insertion ' "$pending"; printf 'clock_tree_insertion  %s mean 3.000, covers the bad input\n' "$level"; } \
  > "$work_dir/pending_cover"
printf 'clock_tree_insertion  %s mean 2.0005, under the bad input\n' "$level" > "$work_dir/pending_under"
printf 'clock_tree_insertion  other_level mean 2.5, another level only\n' > "$work_dir/pending_other"
{ cat "$pending"; printf 'clock_tree_sram_offset  %s offsets -0.650 to -0.350, a miss the report does not have\n' "$level"; } \
  > "$work_dir/pending_stale"

# ONE CASE
# run_case name slow fast pending want expected
run_case() {
  local name=$1 slow=$2 fast=$3 pending=$4 want=$5 expected=$6
  "$python" "$check" --level "$level" --slow "$slow" --fast "$fast" --pending "$pending" > "$work_dir/$name.out" 2>&1
  local status=$?
  local verdict=fail
  [ $status -eq 0 ] && verdict=pass
  if [ "$verdict" = "$want" ] && grep -qF -- "$expected" "$work_dir/$name.out"; then
    echo "PASS $name: $(grep -F -- "$expected" "$work_dir/$name.out" | head -n 1)"
  else
    echo "FAIL $name: exit $status, no '$expected' in $work_dir/$name.out"
    failed=1
  fi
}

# mutate name corner sed-expression: a copy of one corner's report with one line changed; the
# copy must differ from the report.
mutate() {
  local name=$1 corner=$2 expression=$3
  sed -E "$expression" "$clock_dir/$corner.rpt" > "$work_dir/$name.rpt"
  if cmp -s "$work_dir/$name.rpt" "$clock_dir/$corner.rpt"; then
    echo "FAIL $name: the change '$expression' left $clock_dir/$corner.rpt as it was"
    failed=1
  fi
}

slow=$clock_dir/slow.rpt
fast=$clock_dir/fast.rpt

# Mean insertion of both clocks at the slow corner 1 ps over the target.
mutate mean slow 's/^((clk func|scan_clk shift) registers insertion_ns least [0-9.]+ mean )[0-9.]+/\12.001/'
run_case mean "$work_dir/mean.rpt" "$fast" "$work_dir/pending_none" fail \
  "FAIL mean register insertion, slow corner, worse of clk and scan_clk 2.001 ns misses its target"
run_case mean_row_under "$work_dir/mean.rpt" "$fast" "$work_dir/pending_under" fail \
  "FAIL mean register insertion, slow corner, worse of clk and scan_clk 2.001 ns misses its target (at most 2.0 ns) and is worse than the row"
run_case mean_row_other "$work_dir/mean.rpt" "$fast" "$work_dir/pending_other" fail \
  "FAIL clock targets $level: the row clock_tree_insertion states 0 figures for $level"

# Skew of scan_clk at the fast corner 1 ps over the target.
mutate skew fast 's/^(scan_clk shift registers skew_ns )[0-9.]+$/\10.251/'
run_case skew "$slow" "$work_dir/skew.rpt" "$work_dir/pending_none" fail "scan_clk fast 0.251 ns misses its target"

# An SRAM clock pin 1 ps outside the band, at the slow corner.
mutate sram slow 's/^(clk func srams offset_ns least )-?[0-9.]+/\1-0.601/'
run_case sram "$work_dir/sram.rpt" "$fast" "$work_dir/pending_none" fail \
  "FAIL SRAM clock pins from the registers' mean, slow corner -0.601 to"

# One buffer over the count, in both clocks' lines at both corners.
mutate buffers_slow slow 's/^((clk func|scan_clk shift) tree buffers )[0-9]+/\12001/'
mutate buffers_fast fast 's/^((clk func|scan_clk shift) tree buffers )[0-9]+/\12001/'
run_case buffers "$work_dir/buffers_slow.rpt" "$work_dir/buffers_fast.rpt" "$work_dir/pending_none" fail \
  "FAIL clock tree buffers 2,001 misses its target (at most 2,000)"

# A report without scan_clk's skew line, and one whose figure does not parse.
mutate missing slow '/^scan_clk shift registers skew_ns /d'
run_case missing "$work_dir/missing.rpt" "$fast" "$work_dir/pending_none" fail \
  "has 0 lines 'scan_clk shift registers skew_ns ...' that parse"
mutate garbled fast 's/^(clk func registers skew_ns )[0-9.]+$/\10.1x5/'
run_case garbled "$slow" "$work_dir/garbled.rpt" "$work_dir/pending_none" fail \
  "has 0 lines 'clk func registers skew_ns ...' that parse"

# A row that states a miss of the SRAM band where the report meets it: every SRAM pin of both
# clocks 0.5 ns ahead at the slow corner, with the project's rows and one for the band.
mutate sram_met slow 's/^((clk func|scan_clk shift) srams offset_ns ).*$/\1least -0.500 mean -0.500 largest -0.500 spread 0.000/'
run_case sram_row_stale "$work_dir/sram_met.rpt" "$fast" "$work_dir/pending_stale" fail \
  "but the row clock_tree_sram_offset states a miss for $level"

# Control: the bad mean input within a row that covers it is open, and passes, with the
# project's other rows.
run_case mean_row_cover "$work_dir/mean.rpt" "$fast" "$work_dir/pending_cover" pass \
  "misses its target (at most 2.0 ns), within the row clock_tree_insertion"

exit $failed
