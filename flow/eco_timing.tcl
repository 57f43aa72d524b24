# =============================================================================
# eco_timing.tcl -- one mode and corner on extracted parasitics
# =============================================================================

proc fail {message} {
  puts "eco_timing ERROR: $message"
  exit 1
}

foreach name {INPUT_DB SPEF SDC MODE CORNER OUTPUT PLATFORM_DIR ECO_SLEW_LIMIT ECO_SLEW_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {INPUT_DB SPEF SDC} {
  if {![file readable $::env($name)]} {
    fail "no file $::env($name) ($name)"
  }
}
set mode   $::env(MODE)
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  fail "CORNER is $corner, not SS or FF"
}
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Views of one corner
# -----------------------------------------------------------------------------

# One corner a session: with two loaded, a divided clock takes the slow
# corner's latency up to its divider at the fast corner too.
set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1212

# An ICG whose SE is held at 1 (scan_en in shift) passes no rising edge in
# the timer, because its falling arc is conditional. The SEQ views are read
# from a run-time copy without that condition, as sign-off times them.
set library_dir [file dirname [file normalize $::env(OUTPUT)]]/liberty_$corner
file mkdir $library_dir
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set library [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
    if {$group eq "SEQ"} {
      set source [open $library]
      set text [read $source]
      close $source
      set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {$mended == 0} {
        fail "no conditional ICG arc found in [file tail $library]"
      }
      set library $library_dir/[file tail $library]
      set copy [open $library.[pid] w]
      puts -nonewline $copy $text
      close $copy
      file rename -force $library.[pid] $library
    }
    read_liberty $library
  }
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_db $::env(INPUT_DB)

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------

# Flat names may hold a slash, so the SPEF's own divider is used.
proc read_parasitics {path} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
  read_spef $path
  sta::set_path_divider /
}

# The SPEF is read on both sides of the SDC, as sign-off reads it. The port
# budgets take their reference register from the extracted clock arrivals,
# and once the SDC has asked for an arrival each net keeps its reduced
# model, which the port loads set later would miss.
read_parasitics $::env(SPEF)
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "reading $::env(SDC): $message"
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $::env(SPEF)

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "cannot read the parasitic annotation report: $annotation"
}
if {$unannotated + $partial > 0} {
  fail "$::env(SPEF) leaves $unannotated drivers unannotated and $partial partly annotated"
}

# -----------------------------------------------------------------------------
# Endpoint slacks
# -----------------------------------------------------------------------------

# Every endpoint goes into the table with its hold and setup slack (ps), so
# that the fix can weigh one mode's hold against the other's setup.
set table [open $::env(OUTPUT).[pid] w]
puts $table "# written by flow/eco_timing.tcl from $::env(INPUT_DB) and $::env(SPEF)"
puts $table "session\t$mode\t$corner"
set endpoints 0
set hold_worst  1e30
set setup_worst 1e30
foreach pin [sta::endpoints] {
  set hold  [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {$hold eq "" || $setup eq ""} {
    fail "no slack at [get_full_name $pin]"
  }
  if {$hold < 1e20 || $setup < 1e20} {
    puts $table [format "endpoint\t%s\t%.2f\t%.2f" [get_full_name $pin] $hold $setup]
    incr endpoints
  }
  set hold_worst  [expr {min($hold_worst, $hold)}]
  set setup_worst [expr {min($setup_worst, $setup)}]
}
if {$endpoints == 0} {
  fail "no constrained endpoint"
}

# Data slew: every pin whose slew lies within ECO_SLEW_MARGIN of the cells'
# Liberty limit (ECO_SLEW_LIMIT, 320 ps), at which sign-off judges data
# slew. The placement estimate misses long nets from weak drivers: in run
# r16 the enable net of the lane 2 and 3 clock gates (an OAI21x1 driving
# two ICG enables about 100 um apart) read 331.0 ps at SS in sign-off.
# A design-wide limit at the target makes the timer list those pins.
set slew_target [expr {$::env(ECO_SLEW_LIMIT) - $::env(ECO_SLEW_MARGIN)}]
set_max_transition $slew_target [current_design]
with_output_to_variable slew_report {
  report_check_types -max_slew -violators -digits 2 -no_line_splits
}
set slew_pins 0
set slew_worst 0
foreach line [split $slew_report \n] {
  set line [string trim $line]
  if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] ||
      [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
    fail "cannot read the slew report line '$line'"
  }
  if {abs($limit - $slew_target) > 0.01} {
    fail "slew limit of $pin reads $limit, not the target $slew_target (units?)"
  }
  puts $table [format "slew\t%s\t%.2f" $pin $slew]
  incr slew_pins
  set slew_worst [expr {max($slew_worst, $slew)}]
}

# Delay cells of earlier rounds, with their early delay from input to input
# of the next stage (ps), so the fix can relearn the stage delay.
set stages 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match eco_delay_* [$inst getName]]} {
    continue
  }
  set name  [$inst getName]
  set input [get_pins $name/A]
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]
  if {[llength $loads] != 1} {
    continue
  }

  # A cell on a path that this mode disables (a scan input in func) has
  # infinite arrivals, whose difference is not a number.
  set arrivals [list [get_property $loads arrival_min_rise] [get_property $input arrival_min_rise] \
                  [get_property $loads arrival_min_fall] [get_property $input arrival_min_fall]]
  set timed 1
  foreach arrival $arrivals {
    if {![string is double -strict $arrival] || [catch {expr {abs($arrival) > 1e6}} far] || $far} {
      set timed 0
    }
  }
  if {!$timed} {
    continue
  }
  lassign $arrivals load_rise input_rise load_fall input_fall
  set rise [expr {$load_rise - $input_rise}]
  set fall [expr {$load_fall - $input_fall}]
  puts $table [format "stage\t%s\t%s\t%.2f" $name [[$inst getMaster] getName] [expr {min($rise, $fall)}]]
  incr stages
}
puts $table [format "summary\t%s\t%s\t%d\t%.2f\t%.2f" $mode $corner $endpoints $hold_worst $setup_worst]
close $table
file rename -force $::env(OUTPUT).[pid] $::env(OUTPUT)

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

puts [format "eco_timing: %s %s, %d endpoints, %d delay stages, worst hold %.1f ps, worst setup %.1f ps, %d pins over %.0f ps of slew (worst %.1f)" \
  $mode $corner $endpoints $stages $hold_worst $setup_worst $slew_pins $slew_target $slew_worst]
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -fields {slew cap input_pins} -digits 1
report_wns -digits 1
report_tns -digits 1
