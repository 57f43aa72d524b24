# =============================================================================
# eco_tables.tcl -- reader for the ECO endpoint tables
# =============================================================================

# Reads the tables that eco_timing.tcl writes, one a mode and corner, into
# ::eco_hold(CORNER,PIN) and ::eco_setup(CORNER,PIN), the worst over the
# modes, ::eco_miss(MODE,CORNER,PIN) for hold below the target, and
# ::eco_stages(CORNER) and ::eco_sessions, and ::eco_slew(MODE,CORNER,PIN)
# for pins over the slew target. Any line it cannot read stops it.
proc read_eco_tables {paths target} {
  array unset ::eco_hold
  array unset ::eco_setup
  array unset ::eco_miss
  array unset ::eco_stages
  array unset ::eco_slew
  set ::eco_sessions {}
  foreach path $paths {
    if {![file readable $path]} {
      error "no endpoint table $path"
    }
    set file [open $path]
    set session ""
    set summary ""
    set number 0
    while {[gets $file line] >= 0} {
      incr number
      set fields [split $line \t]
      set kind [lindex $fields 0]
      if {[string match #* $line]} {
        continue
      }
      if {$kind ne "session" && $session eq ""} {
        error "$path:$number: no session line ahead of the data"
      }
      switch -- $kind {
        session {
          if {[llength $fields] != 3} {
            error "$path:$number: cannot read '$line'"
          }
          lassign $fields - mode corner
          set session [list $mode $corner]
          if {$session in [dict keys $::eco_sessions]} {
            error "$path: $mode $corner read twice"
          }
        }
        endpoint {
          if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 2]] ||
              ![string is double -strict [lindex $fields 3]]} {
            error "$path:$number: cannot read '$line'"
          }
          lassign $fields - pin hold setup
          set key $corner,$pin
          if {![info exists ::eco_hold($key)] || $hold < $::eco_hold($key)} {
            set ::eco_hold($key) $hold
          }
          if {![info exists ::eco_setup($key)] || $setup < $::eco_setup($key)} {
            set ::eco_setup($key) $setup
          }
          if {$hold < $target} {
            set ::eco_miss($mode,$corner,$pin) $hold
          }
        }
        slew {
          if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
            error "$path:$number: cannot read '$line'"
          }
          set ::eco_slew($mode,$corner,[lindex $fields 1]) [lindex $fields 2]
        }
        stage {
          if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
            error "$path:$number: cannot read '$line'"
          }
          lappend ::eco_stages($corner) [lindex $fields 3]
        }
        summary {
          if {[llength $fields] != 6} {
            error "$path:$number: cannot read '$line'"
          }
          set summary [lrange $fields 3 5]
        }
        default {
          error "$path:$number: cannot read '$line'"
        }
      }
    }
    close $file
    if {$summary eq ""} {
      error "$path has no summary line, so its session did not finish"
    }
    dict set ::eco_sessions $session $summary
  }
  foreach mode {func shift} {
    foreach corner {SS FF} {
      if {![dict exists $::eco_sessions [list $mode $corner]]} {
        error "no endpoint table for $mode $corner"
      }
    }
  }
}
