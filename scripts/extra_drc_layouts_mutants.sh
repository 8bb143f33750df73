#!/bin/bash
# Bad inputs of scripts/extra_drc_layouts.py, on small files of its own: each case must fail
# with its message, and the matching case must pass.
set -u
work_dir=$1
check=$(dirname "$0")/extra_drc_layouts.py
python=${PYTHON:-python3}
rm -rf "$work_dir"; mkdir -p "$work_dir"
failed=0
printf 'DESIGN a ;\n' > "$work_dir/a.def"
printf 'DESIGN b ;\n' > "$work_dir/b.def"
printf '0\n' > "$work_dir/pass.status"
printf 'PASS  drc          3 of 3 items passed, 14774 s\n' > "$work_dir/pass.log"
printf '1\n' > "$work_dir/fail.status"
printf 'ERROR drc          2 of 3 items passed, 11369 s\n' > "$work_dir/fail.log"

# expect NAME STATUS(0 or 1) TEXT -- ARGS
expect() {
  local name=$1 want=$2 text=$3; shift 4
  "$python" "$check" "$@" > "$work_dir/$name.out" 2>&1
  local status=$?
  if { [ "$want" = 0 ] && [ $status -eq 0 ]; } || { [ "$want" = 1 ] && [ $status -ne 0 ]; }; then
    if grep -q "$text" "$work_dir/$name.out"; then echo "PASS $name: $(grep "$text" "$work_dir/$name.out" | head -n 1)"; return; fi
  fi
  echo "FAIL $name: exit $status, no '$text' in $work_dir/$name.out"; failed=1
}

expect record 0 "wrote" -- record --record "$work_dir/record" --level "a=$work_dir/a.def=$work_dir/pass.status=$work_dir/pass.log"
expect same_layout 0 "pass a" -- check --record "$work_dir/record" --level "a=$work_dir/a.def"
expect other_layout 1 "is not the layout" -- check --record "$work_dir/record" --level "a=$work_dir/b.def"
expect no_record 1 "no recorded pass" -- check --record "$work_dir/record" --level "b=$work_dir/b.def"
expect failed_run 1 "did not pass" -- record --record "$work_dir/record_bad" --level "a=$work_dir/a.def=$work_dir/fail.status=$work_dir/fail.log"
printf 'a not-a-hash PASS drc\n' >> "$work_dir/record"
expect unparsed_line 1 "unparsed" -- check --record "$work_dir/record" --level "a=$work_dir/a.def"
exit $failed
