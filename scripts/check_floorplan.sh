#!/bin/bash
set -u

good_def=$1
work_dir=$2
openroad=${OPENROAD:-openroad}
check=$(dirname "$0")/check_floorplan.tcl
mkdir -p "$work_dir"
passed=0
failed=0

# ONE CASE
# A case passes when the check exits with a failure that names the expected item, and
# the unchanged layout does not fail that item.
run_case() {
  local name=$1 level=$2 def=$3 expected=$4
  local log=$work_dir/$name.log
  LEVEL=$level DEF=$def REFERENCE_DEF=$good_def "$openroad" -exit "$check" > "$log" 2>&1
  local status=$?
  if [ "$name" = baseline ]; then
    if [ $status -eq 0 ]; then
      echo "PASS $name: the unchanged layout passes"
      passed=$((passed + 1))
    else
      echo "FAIL $name: the unchanged layout fails: $(grep '^FAIL' "$log" | head -n 3)"
      failed=$((failed + 1))
    fi
  elif [ $status -ne 0 ] && grep -q "^FAIL $expected:" "$log"; then
    echo "PASS $name: $(grep "^FAIL $expected:" "$log" | head -n 1)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, no 'FAIL $expected' in $log"
    failed=$((failed + 1))
  fi
}

run_case baseline crieff_sd "$good_def" ""

# WEST PIN OUT OF ITS BAND
awk '/^    - s_axis_tdata\[0\] / { moving = 1 }
     moving && /(FIXED|PLACED) \(/ { sub(/\( [0-9-]+ [0-9-]+ \)/, "( 360 400000 )"); moving = 0 }
     { print }' "$good_def" > "$work_dir/moved_pin.def"
run_case moved_pin crieff_sd "$work_dir/moved_pin.def" pin_bands

# BANK MACRO FLIPPED
awk '!done && /^    - u_vector_buffer[^ ]* RM_IHPSG13_1P_256x32_c2_bm_bist .* N ;$/ { sub(/ N ;$/, " FS ;"); done = 1 }
     { print }' "$good_def" > "$work_dir/flipped_macro.def"
run_case flipped_macro crieff_sd "$work_dir/flipped_macro.def" bank_north_facing

# FACTOR STORE MACRO TURNED
awk '!done && /^    - u_factor_store[^ ]* RM_IHPSG13_1P_256x32_c2_bm_bist .* FS ;$/ { sub(/ FS ;$/, " S ;"); done = 1 }
     { print }' "$good_def" > "$work_dir/turned_macro.def"
run_case turned_macro crieff_sd "$work_dir/turned_macro.def" macro_orientation

# CELL IN A MACRO HALO
# The first inverter moves to one row under the north-west macro, inside its halo.
read -r macro_x macro_y < <(awk '/^    - u_vector_buffer[^ ]* RM_IHPSG13_1P_256x32_c2_bm_bist .* N ;$/ { gsub(/[()]/, ""); print $(NF-3), $(NF-2); exit }' "$good_def")
awk -v x=$((macro_x + 20160)) -v y=$((macro_y - 3780)) \
  '!done && /^    - [^ ]+ sg13g2_inv_1 \+ PLACED/ { sub(/\( [0-9-]+ [0-9-]+ \)/, "( " x " " y " )"); done = 1 }
   { print }' "$good_def" > "$work_dir/cell_in_halo.def"
run_case cell_in_halo crieff_sd "$work_dir/cell_in_halo.def" keep_outs

# REVISION B WITH A WEST PIN ONE TRACK AWAY
awk '/^    - s_axis_tdata\[5\] / { moving = 1 }
     moving && /(FIXED|PLACED) \(/ { match($0, /\( [0-9-]+ [0-9-]+ \)/); split(substr($0, RSTART + 2, RLENGTH - 4), xy, " ");
       sub(/\( [0-9-]+ [0-9-]+ \)/, "( " xy[1] " " xy[2] + 420 " )"); moving = 0 }
     { print }' "$good_def" > "$work_dir/revision_pin.def"
run_case revision_pin crieff_sd_revb "$work_dir/revision_pin.def" revision_side_pins

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
