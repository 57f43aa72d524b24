# =============================================================================
# handoff_model.tcl -- Liberty timing model of one corner
# =============================================================================

foreach name {INPUT_DB SPEF SDC MODE OUTPUT_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_model: $name is not set"
  }
}
foreach name {INPUT_DB SPEF SDC} {
  if {![file readable $::env($name)]} {
    error "handoff_model: no file $::env($name) ($name)"
  }
}

# One corner a session. With several loaded, the fast model takes the slow
# clock-to-output.
source [file dirname [info script]]/handoff_corner.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "handoff_model: $::env(INPUT_DB) holds no block"
}
set design [$block getName]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Flat names may hold a slash, so the SPEF's own divider is used to read it.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "handoff_model: cannot read the parasitic annotation report: $annotation"
}
if {$unannotated + $partial > 0} {
  error "handoff_model: $::env(SPEF) leaves $unannotated drivers unannotated and $partial partly annotated"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# write_timing_model ties an arc only to a clock defined on a port, and the
# divided clocks start at the bypass muxes. Each generated clock is
# therefore also defined on its source port, and stopped right there, so
# that the grant and result ports get arcs to clk_core while the trees are
# timed from the muxes as before.
rename ::create_generated_clock ::handoff_create_generated_clock
set port_clocks {}
proc ::create_generated_clock {args} {
  set source [lindex $args [expr {[lsearch -exact $args -source] + 1}]]
  set name   [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  if {"-master_clock" ni $args || $source eq "" || $name eq ""} {
    error "handoff_model: create_generated_clock needs -name, -source and -master_clock here"
  }
  set options [lrange $args 0 end-1]
  if {"-add" ni $options} {
    lappend options -add
  }
  ::handoff_create_generated_clock {*}$options [concat [lindex $args end] $source]
  lappend ::port_clocks $name $source
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

foreach {name source} $port_clocks {
  foreach port [get_full_name $source] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "handoff_model: the source of $name is not a port"
    }
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set_sense -type clock -stop_propagation -clocks [get_clocks $name] $loads
  }
}

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

set raw $::env(OUTPUT_LIB).raw
write_timing_model -library_name ${design}_$::env(MODE)_$corner -cell_name $design $raw
set file [open $raw]
set text [read $file]
close $file

# -----------------------------------------------------------------------------
# Clock-to-output against load
# -----------------------------------------------------------------------------

# The writer times each output with no load and then moves only the
# driver's own delay along the load axis, so the delay that a load adds
# on the wire to the port is lost. Behind a long port wire that made the
# model up to 19 ps early at 10 fF (result_data at FF, run r07). Each
# clock-to-output table and its transition are therefore timed again at
# the load of every table point, less the pin capacitance.
set port_spef $::env(HANDOFF_WORK)/port_nets_$corner.spef
set source [open $::env(SPEF)]
set out [open $port_spef.tmp w]
while {[gets $source line] >= 0} {
  if {![string match {\*D_NET *} $line]} {
    puts $out $line
    continue
  }
  set net [list $line]
  while {[gets $source line] >= 0} {
    lappend net $line
    if {[string match {\*END*} $line]} {
      break
    }
  }
  if {[lsearch -regexp $net {^\*P \S+ O\M}] >= 0} {
    puts $out [join $net \n]
  }
}
close $source
close $out
file rename -force $port_spef.tmp $port_spef

set model_outputs {}
set pin_starts [regexp -all -indices -inline {\n\s*pin\("[^"]+"\) \{} $text]
lappend pin_starts [list [string length $text] [string length $text]]
for {set i 0} {$i < [llength $pin_starts] - 1} {incr i} {
  set first [lindex $pin_starts $i 0]
  set last  [expr {[lindex $pin_starts [expr {$i + 1}] 0] - 1}]
  set group [string range $text $first $last]
  if {![regexp {^\s*pin\("([^"]+)"\) \{\s*direction : output;} $group -> name]} {
    continue
  }
  set types [regexp -all -inline {timing_type : \w+;} $group]
  if {[llength $types] == 0} {
    continue
  }
  if {$types ne {{timing_type : rising_edge;}} && $types ne {{timing_type : falling_edge;}}} {
    error "handoff_model: output $name has timing types $types, not one clock edge"
  }
  if {![regexp {capacitance : ([0-9.]+);} $group -> capacitance] ||
      ![regexp {cell_rise\(\w+\) \{\s*index_1\("([^"]+)"\)} $group -> axis]} {
    error "handoff_model: no capacitance or load axis on output $name"
  }
  set tables {}
  foreach table {cell_rise rise_transition cell_fall fall_transition} {
    set pattern [string map [list TABLE $table] {TABLE\(\w+\) \{[^\}]*values\("([^"]*)"\)}]
    if {![regexp -indices $pattern $group -> values]} {
      error "handoff_model: no $table table on output $name"
    }
    lassign $values start end
    lappend tables $table [list [expr {$first + $start}] [expr {$first + $end}] \
                             [split [string map {" " ""} [string range $group $start $end]] ,]]
  }
  lappend model_outputs $name [dict create capacitance $capacitance \
                                 axis [split [string map {" " ""} $axis] ,] tables $tables]
}
if {[llength $model_outputs] == 0} {
  error "handoff_model: no clocked output in the written model"
}

# Loads by table point, the first at no load
proc output_timing {outputs point} {
  global divider port_spef
  dict for {name output} $outputs {
    set load 0.0
    if {$point >= 0} {
      set load [expr {max(0.0, [lindex [dict get $output axis] $point] - [dict get $output capacitance])}]
    }
    set_load $load [get_ports $name]
  }

  # OpenSTA keeps a net's reduced parasitics through a later set_load, so
  # the port nets are read again to take their new loads.
  sta::set_path_divider $divider
  read_spef $port_spef
  sta::set_path_divider /
  sta::find_timing

  set timing {}
  dict for {name output} $outputs {
    set vertex [lindex [sta::Pin_vertices [sta::get_port_pin [get_ports $name]]] 0]
    foreach edge {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
      if {$path eq "NULL" || $path eq ""} {
        error "handoff_model: no path to output $name"
      }
      set arrival [expr {[$path arrival] * 1e12}]
      set slew [expr {[get_property [get_ports $name] slew_max_$edge] * 1.0}]
      dict set timing $name $edge [list $arrival $slew]
    }
  }
  return $timing
}

proc interpolate {axis values x} {
  for {set i 1} {$i < [llength $axis] - 1 && [lindex $axis $i] < $x} {incr i} {}
  lassign [lrange $axis [expr {$i - 1}] $i] x0 x1
  lassign [lrange $values [expr {$i - 1}] $i] y0 y1
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

unset_timing_derate
set points [llength [dict get [lindex $model_outputs 1] axis]]
set measured {}
for {set point -1} {$point < $points} {incr point} {
  lappend measured [output_timing $model_outputs $point]
}

# The writer's own table holds the no-load delay at the pin capacitance.
# A larger gap means that the two were not timed alike.
set replacements {}
dict for {name output} $model_outputs {
  set axis [dict get $output axis]
  set capacitance [dict get $output capacitance]
  if {[llength $axis] != $points || [lindex $axis end] <= $capacitance} {
    error "handoff_model: the load axis of output $name does not reach past its pin"
  }
  set reached [expr {[lsearch -real -bisect $axis $capacitance] + 1}]
  foreach {table edge column} {cell_rise rise 0 rise_transition rise 1 cell_fall fall 0 fall_transition fall 1} {
    lassign [dict get $output tables $table] start end written
    set unloaded [lindex [dict get [lindex $measured 0] $name $edge] $column]
    if {$column == 0} {
      set writer [interpolate $axis $written $capacitance]
      if {abs($writer - $unloaded) > 1.0} {
        error [format "handoff_model: %s %s times %.2f ps at no load, the writer %.2f ps" \
                 $name $edge $unloaded $writer]
      }
    }

    # Points below the pin capacitance cannot occur. They lie on the line
    # through the no-load value and the first point past it, and a
    # transition there keeps at least the writer's value.
    set values {}
    set first_load [lindex $axis $reached]
    set first_value [lindex [dict get [lindex $measured [expr {$reached + 1}]] $name $edge] $column]
    for {set point 0} {$point < $points} {incr point} {
      set load [lindex $axis $point]
      if {$point < $reached} {
        set value [expr {$unloaded + ($first_value - $unloaded) * ($load - $capacitance)
                         / ($first_load - $capacitance)}]
      } else {
        set value [lindex [dict get [lindex $measured [expr {$point + 1}]] $name $edge] $column]
      }
      if {$column == 1} {
        set value [expr {max($value, [lindex $written $point])}]
      }
      lappend values [format %.5f $value]
    }
    lappend replacements [list $start $end [join $values ,]]
  }
}
foreach replacement [lsort -integer -decreasing -index 0 $replacements] {
  lassign $replacement start end values
  set text [string replace $text $start $end $values]
}
puts "handoff_model: clock-to-output of [dict size $model_outputs] outputs timed at $points loads"

# -----------------------------------------------------------------------------
# Liberty corrections
# -----------------------------------------------------------------------------

# The writer leaves an empty comment, an area without its semicolon that
# counts only the cells, and the supply ports as signal pins. The block
# takes its die area and pg_pin groups with a voltage map.

proc replace_once {pattern replacement what} {
  upvar text text
  if {[regsub $pattern $text $replacement text] != 1} {
    error "handoff_model: $what not found in the written model"
  }
}

set comment "$design timing model, $::env(MODE) mode, $corner corner, written by scripts/handoff_model.tcl (make handoff)"
replace_once {comment\s*:\s*"";} "comment                        : \"$comment\";" comment

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_area [format %.4f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
replace_once {\n(\s*)area\s*:\s*[0-9.]+\s*;?\s*\n} "\n\\1area : $die_area;\n" area

if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "handoff_model: no nom_voltage in the written model"
}
set voltage_map ""
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set level   [expr {$type eq "POWER" ? $voltage : 0.0}]
  append voltage_map "  voltage_map ($name, $level);\n"
  replace_once "pin\\(\"$name\"\\) \\{\\s*direction : \\w+;\\s*capacitance : \[0-9.\]+;\\s*\\}" \
    "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }" "supply pin $name"
}
replace_once {(nom_voltage\s*:\s*[0-9.]+;\n)} "\\1$voltage_map" "nominal voltage"

set file [open $::env(OUTPUT_LIB).tmp w]
puts -nonewline $file $text
close $file
file rename -force $::env(OUTPUT_LIB).tmp $::env(OUTPUT_LIB)
file delete $raw
puts "handoff_model: $::env(OUTPUT_LIB) written"
