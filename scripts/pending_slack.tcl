# PENDING ROUTED SLACK
# A negative routed slack passes only down to the worst slack that signoff/pending states for
# the level, in a row "<level>_route_slack  setup S hold H ..." (ns). A row without both figures
# fails whatever the slack, and so does a slack below the row's figure.

# Returns {} when the list has no row for the key, else a dict with setup and hold, or with
# error when the row's figures can't be read.
proc pending_slack_row {pending_file key} {
  set channel [open $pending_file]
  set rows {}
  foreach line [split [read $channel] "\n"] {
    if {[lindex [split [string trim $line]] 0] eq $key} {
      lappend rows $line
    }
  }
  close $channel
  if {[llength $rows] == 0} {
    return {}
  }
  if {[llength $rows] > 1} {
    return [dict create error "[llength $rows] rows $key"]
  }
  if {![regexp {(?:^|\s)setup (-?[0-9]+(?:\.[0-9]+)?) hold (-?[0-9]+(?:\.[0-9]+)?)(?:\s|,|;|$)} [lindex $rows 0] -> setup hold]} {
    return [dict create error "row $key states no 'setup S hold H' figures"]
  }
  return [dict create setup $setup hold $hold]
}

# Returns {ok detail} for one kind (setup or hold) of slack against the row.
proc pending_slack_verdict {kind slack row key} {
  set text [format "worst %.4f ns" $slack]
  if {$row ne {} && [dict exists $row error]} {
    return [list 0 "$text; [dict get $row error]"]
  }
  if {$slack >= 0} {
    return [list 1 $text]
  }
  if {$row eq {}} {
    return [list 0 $text]
  }
  set stated [dict get $row $kind]
  if {$slack < $stated} {
    return [list 0 "$text, worse than the $stated ns of row $key"]
  }
  return [list 1 "$text, within the $stated ns of row $key, listed as pending"]
}
