# =============================================================================
# report_session.tcl -- one mode and corner for the timing reports
# =============================================================================

proc session_error {message} {
  puts "$::report_tag ERROR: $message"
  exit 1
}

foreach name {INPUT_DB SDC CORNER REPORT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    session_error "$name is not set"
  }
}
foreach name {INPUT_DB SDC} {
  if {![file readable $::env($name)]} {
    session_error "no file $::env($name) ($name)"
  }
}
set spef ""
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set spef $::env(SPEF)
  if {![file readable $spef]} {
    session_error "no file $spef (SPEF)"
  }
}
if {$::env(CORNER) ni {SS FF}} {
  session_error "CORNER is $::env(CORNER), not SS or FF"
}
set corner     $::env(CORNER)
set tree_built [expr {![info exists ::env(CLOCK_TREE_BUILT)] || $::env(CLOCK_TREE_BUILT) ne "0"}]
set work_dir   [file dirname [file normalize $::env(REPORT)]]
file mkdir $work_dir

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
# the timer, because its falling arc is conditional. A run-time copy of the
# SEQ views drops that condition, so gated registers keep their clock, as
# sign-off times them.
set library_dir $work_dir/liberty_$corner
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
        session_error "no conditional ICG arc found in [file tail $library]"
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
set block [ord::get_db_block]
if {$block eq "NULL"} {
  session_error "$::env(INPUT_DB) holds no block"
}
source $platform_dir/setRC.tcl

# After the tree, the clk_core pin net keeps only the clock-generation
# cells and the tree's root buffer.
if {$tree_built} {
  set core_loads [llength [[[$block findBTerm clk_core] getNet] getITerms]]
  if {$core_loads > 12} {
    session_error "the clk_core pin net has $core_loads loads, so no clock tree is built (CLOCK_TREE_BUILT=0 times ideal clocks)"
  }
}

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------

# Flat names may hold a slash, so the SPEF's own divider is used to read it.
proc read_parasitics {path} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
  sta::set_path_divider $divider
  read_spef $path
  sta::set_path_divider /
}

set ::clock_tree_built $tree_built
if {[catch {read_sdc $::env(SDC)} message]} {
  session_error "reading $::env(SDC): $message"
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SPEF is read after the SDC. Once the SDC has asked for an arrival,
# each net keeps its reduced model, which a port load set later misses.
if {$spef ne ""} {
  read_parasitics $spef
  set parasitics "read from $spef"

  # A SPEF of another layout leaves drivers without parasitics.
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    session_error "cannot read the parasitic annotation report: $annotation"
  }
  if {$unannotated + $partial > 0} {
    session_error "$spef leaves $unannotated drivers unannotated and $partial partly annotated"
  }
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global route (no SPEF given)"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement (no SPEF given)"
}
if {$tree_built} {
  set clocking "propagated"
} else {
  set clocking "ideal (CLOCK_TREE_BUILT=0)"
}

# -----------------------------------------------------------------------------
# Report file
# -----------------------------------------------------------------------------

set report [open $::env(REPORT) w]
proc say {{line ""}} {
  puts $::report $line
  puts $line
}

say "Database     $::env(INPUT_DB)"
say "Constraints  $::env(SDC)"
say "Corner       $corner (one corner in this session)"
say "Parasitics   $parasitics"
say "Clocks       $clocking"
say ""
