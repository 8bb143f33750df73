#!/bin/bash
set -u

level_dir=$1
work_dir=$2
check=$(dirname "$0")/channel_overflow.py
python=${PYTHON:-python3}
mkdir -p "$work_dir"
printf 'design_review_finding_11_absent  a pending list without the row\n' > "$work_dir/pending"
# Rows of finding 11 whose figures lie under the bad input's (one track, inside a channel),
# one without figures for the level, and one that covers it.
printf 'design_review_finding_11  crieff_sd overflow 0 channels 1 exits 0, a total under the layout\n' > "$work_dir/pending_total"
printf 'design_review_finding_11  crieff_sd overflow 1 channels 0 exits 0, no channel overflow\n' > "$work_dir/pending_channel"
printf 'design_review_finding_11  crieff_sd_revb overflow 9 channels 9 exits 9, another level only\n' > "$work_dir/pending_other"
printf 'design_review_finding_11  crieff_sd overflow 1 channels 1 exits 0, covers the bad input\n' > "$work_dir/pending_cover"
failed=0

# ONE CASE
# A case passes when the check ends as wanted (fail unless told pass) with the expected message.
run_case() {
  local name=$1 report=$2 log=$3 expected=$4 pending=${5:-$work_dir/pending} want=${6:-fail}
  "$python" "$check" --def "$level_dir/route_global.def" --congestion "$report" --log "$log" \
    --pending "$pending" --key design_review_finding_11 --level crieff_sd > "$work_dir/$name.out" 2>&1
  local status=$?
  local verdict=fail
  [ $status -eq 0 ] && verdict=pass
  if [ "$verdict" = "$want" ] && grep -q "$expected" "$work_dir/$name.out"; then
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
run_case row_total "$work_dir/channel.rpt" "$work_dir/channel.log" \
  "FAIL first global route worse than the row design_review_finding_11: overflow 1 tracks over the row's 0" "$work_dir/pending_total"
run_case row_channel "$work_dir/channel.rpt" "$work_dir/channel.log" \
  "FAIL first global route worse than the row design_review_finding_11: 1 inside the bank channels over the row's 0" "$work_dir/pending_channel"
run_case row_other_level "$work_dir/channel.rpt" "$work_dir/channel.log" \
  "FAIL the row design_review_finding_11 states 0 sets of figures for crieff_sd" "$work_dir/pending_other"
# The control: a row that covers the bad input lets it pass as open.
run_case row_cover "$work_dir/channel.rpt" "$work_dir/channel.log" \
  "OPEN overflow 1 tracks, 1 inside the bank channels and 0 in their exits" "$work_dir/pending_cover" pass

# A LOG THAT DISAGREES WITH ITS REPORT
# A stage log whose first route overflows by 5 tracks, with an empty report.
: > "$work_dir/empty.rpt"
sed -E '0,/^Total .*\/ *[0-9]+$/s#^(Total .*/ *)[0-9]+$#\15#' "$level_dir/logs/route_global.log" > "$work_dir/total.log"
run_case log_total "$work_dir/empty.rpt" "$work_dir/total.log" "FAIL the report places none"

exit $failed
