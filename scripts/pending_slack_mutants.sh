#!/bin/bash
# Bad inputs of the routed slack rule (scripts/pending_slack.tcl): slack under a row's figure,
# a row without figures (with negative or positive slack), two rows, and no row must each fail; a row that covers the slack and
# a positive slack without a row must pass.
set -u
work_dir=$1
mkdir -p "$work_dir"
rule=$(cd "$(dirname "$0")" && pwd)/pending_slack.tcl
failed=0

# ONE CASE
# Writes the pending list, judges the slack against it, and compares the verdict with the expected one.
run_case() {
  local name=$1 kind=$2 slack=$3 want=$4 expected=$5 rows=$6
  printf '%b' "$rows" > "$work_dir/$name.pending"
  cat > "$work_dir/$name.tcl" <<TCL
source $rule
set row [pending_slack_row $work_dir/$name.pending crieff_sd_route_slack]
lassign [pending_slack_verdict $kind $slack \$row crieff_sd_route_slack] ok detail
puts "\$ok \$detail"
TCL
  local out
  out=$(tclsh "$work_dir/$name.tcl" 2>&1)
  if [ "${out%% *}" = "$want" ] && [[ "$out" == *"$expected"* ]]; then
    echo "PASS $name: $out"
  else
    echo "FAIL $name: expected $want with '$expected', got: $out"
    failed=1
  fi
}

other='crieff_sd_revb_route_slack  setup -0.5 hold -0.5 another level\n'
run_case setup_under_row setup -0.200 0 "worse than the -0.100 ns of row" "crieff_sd_route_slack  setup -0.100 hold -0.010 reason\n"
run_case hold_under_row hold -0.020 0 "worse than the -0.010 ns of row" "crieff_sd_route_slack  setup -0.100 hold -0.010 reason\n"
run_case row_without_figures setup -0.001 0 "states no 'setup S hold H' figures" "crieff_sd_route_slack  slack still negative\n"
run_case unread_row_positive hold 0.120 0 "states no 'setup S hold H' figures" "crieff_sd_route_slack  slack was negative\n"
run_case two_rows setup -0.001 0 "2 rows crieff_sd_route_slack" "crieff_sd_route_slack  setup -1 hold -1\ncrieff_sd_route_slack  setup -1 hold -1\n"
run_case no_row setup -0.001 0 "worst -0.0010 ns" "$other"
run_case covered setup -0.050 1 "within the -0.100 ns of row" "crieff_sd_route_slack  setup -0.100 hold -0.010 reason\n"
run_case positive hold 0.120 1 "worst 0.1200 ns" "$other"
exit $failed
