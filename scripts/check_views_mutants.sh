#!/bin/bash
set -u

level=$1
top=$2
def=$3
views=$4
other_pins=$5
work_dir=$6
python=${PYTHON:-python3}
check="$(dirname "$0")/check_views.py"
lef=$views/$level.lef
pins=$views/${level}_pins.csv
lib=$views/${level}_func_slow.lib
figures=$views/check/func_slow.txt
rm -rf "$work_dir"
mkdir -p "$work_dir"
passed=0
failed=0

# ONE CASE
# The unchanged views must pass. A changed copy passes its case when the check exits with a
# failure whose line names the expected item and the changed detail.
run_case() {
  local name=$1 item=$2 detail=$3
  shift 3
  local log=$work_dir/$name.log
  "$python" "$check" "$@" > "$log" 2>&1
  local status=$?
  if [ -z "$item" ]; then
    if [ $status -eq 0 ]; then
      echo "PASS $name: the unchanged views pass"
      passed=$((passed + 1))
    else
      echo "FAIL $name: the unchanged views fail: $(grep '^FAIL' "$log" | head -n 3)"
      failed=$((failed + 1))
    fi
  elif [ $status -ne 0 ] && grep "^FAIL $item:" "$log" | grep -qF -- "$detail"; then
    echo "PASS $name: $(grep "^FAIL $item:" "$log" | head -n 1 | cut -c1-200)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, no 'FAIL $item' naming '$detail' in $log"
    failed=$((failed + 1))
  fi
}

# A copy that the change left equal to the original would prove nothing.
changed() {
  if cmp -s "$1" "$2"; then
    echo "FAIL $(basename "$2"): the change did not apply"
    failed=$((failed + 1))
    return 1
  fi
}

run_case baseline_lef "" "" lef --def "$def" --lef "$lef"
run_case baseline_pins "" "" pins --def "$def" --pins "$pins"
run_case baseline_liberty "" "" liberty --lib "$lib" --figures "$figures" --level "$level" --mode func --corner slow --top "$top"
run_case baseline_revision "" "" revision --reference "$pins" --pins "$other_pins"

# LEF WITH A MOVED PIN
# s_axis_tdata[5] one Metal3 track (0.42 um) north.
awk '/^  PIN s_axis_tdata\[5\]$/ { moving = 1 }
     moving && $1 == "RECT" { $3 += 0.42; $5 += 0.42; $0 = "        " $0; moving = 0 }
     { print }' "$lef" > "$work_dir/moved_pin.lef"
changed "$lef" "$work_dir/moved_pin.lef" &&
  run_case moved_pin lef_pins "s_axis_tdata[5]" lef --def "$def" --lef "$work_dir/moved_pin.lef"

# LEF WITH A LINE THAT THE CHECK DOES NOT READ
awk '{ print } /^  PIN clk$/ { print "    PROPERTY spare 1 ;" }' "$lef" > "$work_dir/unread_line.lef"
changed "$lef" "$work_dir/unread_line.lef" &&
  run_case unread_line lef_readable "unread line" lef --def "$def" --lef "$work_dir/unread_line.lef"

# PIN FILE WITH A WRONG LAYER
sed 's/^m_axis_tvalid,output,Metal3,/m_axis_tvalid,output,Metal4,/' "$pins" > "$work_dir/wrong_layer.csv"
changed "$pins" "$work_dir/wrong_layer.csv" &&
  run_case wrong_layer pin_file "m_axis_tvalid layer Metal4" pins --def "$def" --pins "$work_dir/wrong_layer.csv"

# LIBERTY WITH A CHANGED ARC
# rst_n's rising setup 50 ps longer at the slow corner.
awk '/pin\("rst_n"\)/ { in_pin = 1 }
     in_pin && /timing_type : setup_rising;/ { in_setup = 1 }
     in_setup && /rise_constraint/ { in_rise = 1 }
     in_rise && /values\("/ { match($0, /"[^"]+"/); value = substr($0, RSTART + 1, RLENGTH - 2);
       sub(/"[^"]+"/, sprintf("\"%.5f\"", value + 0.05)); in_pin = in_setup = in_rise = 0 }
     { print }' "$lib" > "$work_dir/changed_arc.lib"
changed "$lib" "$work_dir/changed_arc.lib" &&
  run_case changed_arc liberty_arcs "setup rst_n rise" liberty --lib "$work_dir/changed_arc.lib" --figures "$figures" \
    --level "$level" --mode func --corner slow --top "$top"

# FIGURES THAT STOP SHORT
head -n 20 "$figures" > "$work_dir/cut_figures.txt"
changed "$figures" "$work_dir/cut_figures.txt" &&
  run_case cut_figures liberty_readable "stop before their end line" liberty --lib "$lib" --figures "$work_dir/cut_figures.txt" \
    --level "$level" --mode func --corner slow --top "$top"

# SECOND REVISION WITH A WEST PIN ONE TRACK AWAY
awk -F, -v OFS=, '$1 == "s_axis_tlast" { $5 = sprintf("%.3f", $5 + 0.42) } { print }' "$other_pins" > "$work_dir/revision_pin.csv"
changed "$other_pins" "$work_dir/revision_pin.csv" &&
  run_case revision_pin revision_side_pins "s_axis_tlast" revision --reference "$pins" --pins "$work_dir/revision_pin.csv"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
