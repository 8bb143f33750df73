#!/bin/bash
set -u

level_dir=$1
work_dir=$2
check=$(dirname "$0")/channel_overflow.py
python=${PYTHON:-python3}
mkdir -p "$work_dir"
printf 'design_review_finding_11_absent  a pending list without the row\n' > "$work_dir/pending"
failed=0

# ONE CASE
# A case passes when the check fails with the expected message.
run_case() {
  local name=$1 report=$2 log=$3 expected=$4
  "$python" "$check" --def "$level_dir/route_global.def" --congestion "$report" --log "$log" \
    --pending "$work_dir/pending" --key design_review_finding_11 > "$work_dir/$name.out" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "$expected" "$work_dir/$name.out"; then
    echo "PASS $name: $(grep "$expected" "$work_dir/$name.out" | head -n 1)"
  else
    echo "FAIL $name: exit $status, no '$expected' in $work_dir/$name.out"
    failed=1
  fi
}

# A MARKER INSIDE A CHANNEL
# One edge of the south bank's upper channel, one track over, with a stage log that agrees.
channel_y=$(grep -o 'bank 1 pairs 2-3: channel [0-9.]* to [0-9.]* um across, [0-9.]*' "$level_dir/reports/channel_overflow.rpt" \
  | awk '{print $NF}')
if [ -z "$channel_y" ]; then
  echo "FAIL no channel of bank 1 pairs 2-3 in $level_dir/reports/channel_overflow.rpt"
  exit 1
fi
y=$(awk -v y="$channel_y" 'BEGIN { printf "%.4f", y + 20 }')
cat > "$work_dir/channel.rpt" <<REPORT
violation type: Horizontal congestion
	srcs: net:bad_net
	comment: capacity:20 usage:21 congestion:1
	bbox = (400.0000, $y) - (407.2000, $(awk -v y="$y" 'BEGIN { printf "%.4f", y + 7.2 }')) on Layer -
REPORT
sed -E '0,/^Total .*\/ *[0-9]+$/s#^(Total .*/ *)[0-9]+$#\11#' "$level_dir/logs/route_global.log" > "$work_dir/channel.log"
run_case channel_marker "$work_dir/channel.rpt" "$work_dir/channel.log" "FAIL first global route overflows by 1 tracks, 1 at the bank channels"

# A LOG THAT DISAGREES WITH ITS REPORT
# A stage log whose first route overflows by 5 tracks, with an empty report.
: > "$work_dir/empty.rpt"
sed -E '0,/^Total .*\/ *[0-9]+$/s#^(Total .*/ *)[0-9]+$#\15#' "$level_dir/logs/route_global.log" > "$work_dir/total.log"
run_case log_total "$work_dir/empty.rpt" "$work_dir/total.log" "FAIL the report places none"

exit $failed
