# =============================================================================
# release_summary.tcl -- table of the release steps and their results
# =============================================================================

set folder $::env(RELEASE_DIR)
set steps  $::env(RELEASE_STEPS)
set table  $::env(RELEASE_TABLE)
set run    [expr {[info exists ::env(RELEASE_RUN)] && $::env(RELEASE_RUN) ne "" ? $::env(RELEASE_RUN) : "not named"}]

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc last_match {pattern text} {
  set found ""
  foreach line [split $text \n] {
    if {[regexp -- $pattern $line]} {
      set found $line
    }
  }
  return $found
}

# -----------------------------------------------------------------------------
# Result readers
# -----------------------------------------------------------------------------

# Each reader gets the step's log and returns its verdict (pass or fail) and
# its result line. An empty result means that the log holds no line to judge.

proc read_release-signoff {text} {
  set line [last_match {^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)} $text]
  list [expr {[string match "SIGNOFF PASS*" $line] ? "pass" : "fail"}] $line
}

proc read_handoff {text} {
  set views [regexp -all -line {^\S+\s+[0-9]+\s+[0-9a-f]{64}$} $text]
  if {$views == 0} {
    return {fail ""}
  }
  list pass "$views views in the manifest"
}

proc read_handoff-check-lef {text} {
  set line [last_match {^LEF (PASS|FAIL)} $text]
  list [expr {[string match "LEF PASS*" $line] ? "pass" : "fail"}] $line
}

# One line for each corner of the timing models
proc read_handoff-check-liberty {text} {
  set verdict pass
  set parts {}
  foreach corner {SS TT FF} {
    set line [last_match "^LIBERTY (PASS|FAIL) .* at $corner\$" $text]
    if {$line eq ""} {
      set verdict fail
      lappend parts "no result at $corner"
    } else {
      if {![string match "LIBERTY PASS*" $line]} {
        set verdict fail
      }
      lappend parts $line
    }
  }
  if {[llength [lsearch -all -glob $parts "no result*"]] == 3} {
    return {fail ""}
  }
  list $verdict [join $parts "; "]
}

# crossing-doc exits 0 when the merge writes a failing report, so the
# verdict line decides.
proc read_crossing-doc {text} {
  set line [last_match {^CROSSING (PASS|FAIL|ERROR)} $text]
  if {$line eq ""} {
    return {fail ""}
  }
  set verdict [expr {$line eq "CROSSING PASS" ? "pass" : "fail"}]
  if {[regexp -line {^Wrote \S+ \(([0-9]+) pairs\)} $text -> pairs]} {
    append line ", $pairs pairs listed"
  } else {
    set verdict fail
    append line ", no list written"
  }
  list $verdict $line
}

# phase-doc also exits 0 on a failing result. A result without the netlist
# fails here, since the release simulates the final netlist.
proc read_phase-doc {text} {
  set line [last_match {^PHASE (PASS|FAIL|ERROR)} $text]
  list [expr {[string match "PHASE PASS on the RTL and the netlist*" $line] ? "pass" : "fail"}] $line
}

proc read_layout-png-routed {text} {
  set line [last_match {^layout_png: wrote } $text]
  list [expr {$line ne "" ? "pass" : "fail"}] $line
}

# The log shows only the last line of each report, so the latest register
# arrival of each clock is read from the reports that the log names.
proc read_clock-levels {text} {
  set verdict pass
  set parts {}
  foreach corner {SS TT FF} {
    if {![regexp -line "REPORT=(\\S*clock_levels_$corner\\.rpt)" $text -> report]} {
      continue
    }
    if {![file exists $report]} {
      set verdict fail
      lappend parts "$corner no report $report"
      continue
    }
    set clocks {}
    foreach row [split [read_text $report] \n] {
      if {[regexp {^(clk_\S+)\s+register\s+[0-9]+\s+[0-9.]+\s+([0-9.]+)$} $row -> clock latest]} {
        lappend clocks "$clock $latest"
      }
    }
    if {$clocks eq ""} {
      set verdict fail
      lappend parts "$corner no register row in $report"
    } else {
      lappend parts "$corner [join $clocks {, }] ps"
    }
  }
  if {[llength $parts] < 2} {
    return {fail ""}
  }
  list $verdict "latest register, [join $parts {; }]"
}

proc read_hold-buffers {text} {
  if {![regexp -line {^total\s+([0-9]+)\s+([0-9]+)$} $text -> pins buffers]} {
    return {fail ""}
  }
  list pass "$buffers hold buffers feeding $pins pins"
}

# -----------------------------------------------------------------------------
# Steps as run
# -----------------------------------------------------------------------------

set runs [dict create]
if {[file exists $folder/steps.tsv]} {
  foreach row [split [read_text $folder/steps.tsv] \n] {
    if {$row eq "" || [string index $row 0] eq "#"} {
      continue
    }
    set fields [split $row \t]
    if {[llength $fields] != 4} {
      puts "RELEASE ERROR: cannot read the row '$row' of $folder/steps.tsv"
      exit 2
    }
    dict set runs [lindex $fields 0] [lrange $fields 1 end]
  }
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

set rows [list [list step command exit seconds verdict result]]
set failed {}
foreach step $steps {
  if {[info procs read_$step] eq ""} {
    puts "RELEASE ERROR: no reader for step $step"
    exit 2
  }
  if {![dict exists $runs $step]} {
    lappend rows [list $step - - - fail "not run: no row in $folder/steps.tsv"]
    lappend failed $step
    continue
  }
  lassign [dict get $runs $step] status seconds command
  if {![file exists $folder/$step.log]} {
    lappend rows [list $step $command $status $seconds fail "no log $folder/$step.log"]
    lappend failed $step
    continue
  }
  set text [read_text $folder/$step.log]
  lassign [read_$step $text] verdict result
  if {$result eq ""} {
    set lines [lsearch -all -inline -not -regexp [split $text \n] {^\s*$}]
    set result "no result line; last line: [string range [lindex $lines end] 0 159]"
  }
  if {$status ne "0"} {
    set verdict fail
  }
  if {$verdict ne "pass"} {
    lappend failed $step
  }
  lappend rows [list $step $command $status $seconds $verdict $result]
}

set widths {}
foreach column {0 1 2 3 4} {
  set width 0
  foreach row $rows {
    set width [expr {max($width, [string length [lindex $row $column]])}]
  }
  lappend widths $width
}

set commit "not recorded"
if {[file exists $folder/commit.txt]} {
  set commit [string trim [read_text $folder/commit.txt]]
}
set lines [list "# Release steps of run $run at commit $commit, written by scripts/release_summary.tcl"]
foreach row $rows {
  set line ""
  foreach column {0 1 2 3 4} width $widths {
    append line [format "%-*s  " $width [lindex $row $column]]
  }
  lappend lines [string trimright "$line[lindex $row 5]"]
}
set count [llength $steps]
if {$failed eq ""} {
  set verdict "RELEASE PASS $count of $count steps"
} else {
  set verdict "RELEASE FAIL [llength $failed] of $count steps: [join $failed {, }]"
}
lappend lines $verdict

set file [open $table w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {$failed eq "" ? 0 : 1}]
