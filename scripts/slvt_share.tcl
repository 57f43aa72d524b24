# =============================================================================
# slvt_share.tcl -- standard cells by threshold flavour
# =============================================================================

set limit_pct 28.0

foreach name {INPUT_DB REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "SLVT ERROR: $name is not set"
    exit 1
  }
}
if {![file readable $::env(INPUT_DB)]} {
  puts "SLVT ERROR: no database $::env(INPUT_DB)"
  exit 1
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "SLVT ERROR: $::env(INPUT_DB) holds no block"
  exit 1
}

# -----------------------------------------------------------------------------
# Count
# -----------------------------------------------------------------------------

# Fill, decap and tap cells carry no logic, so they are counted apart by
# their LEF class (CORE SPACER, CORE WELLTAP, ENDCAP). Macros have no
# threshold flavour and are left out of both shares.
set flavours {SL SLVT R RVT L LVT}
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
                    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
foreach vt {SLVT RVT LVT} {
  set logic($vt)    0
  set physical($vt) 0
}
set macros  0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|R|L)$} $name -> suffix]} {
    lappend unknown "[$inst getName] ($name)"
    continue
  }
  set vt [dict get $flavours $suffix]
  if {[$master getType] in $physical_types} {
    incr physical($vt)
  } else {
    incr logic($vt)
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set report [open $::env(REPORT) w]
proc say {line} {
  puts $::report $line
  puts $line
}

say "SLVT share of $::env(INPUT_DB)"
say ""
say [format "%-8s %10s %10s %10s" flavour logic physical all]
set logic_total    0
set physical_total 0
foreach vt {SLVT RVT LVT} {
  say [format "%-8s %10d %10d %10d" $vt $logic($vt) $physical($vt) [expr {$logic($vt) + $physical($vt)}]]
  incr logic_total    $logic($vt)
  incr physical_total $physical($vt)
}
say [format "%-8s %10d %10d %10d" total $logic_total $physical_total \
  [expr {$logic_total + $physical_total}]]
say ""
say "Physical cells are fill, decap and tap cells (LEF class CORE SPACER,"
say "CORE WELLTAP or ENDCAP). $macros macros are not counted."
say ""

set failed 0
if {[llength $unknown] > 0} {
  say "[llength $unknown] instances of no ASAP7 flavour, for example:"
  foreach entry [lrange $unknown 0 9] {
    say "  $entry"
  }
  set failed 1
}
if {$logic_total == 0} {
  say "no logic cells found"
  set failed 1
} else {
  set share     [expr {100.0 * $logic(SLVT) / $logic_total}]
  set share_all [expr {100.0 * ($logic(SLVT) + $physical(SLVT)) / ($logic_total + $physical_total)}]
  say [format "%-42s %6.2f %%" "SLVT share of logic cells (judged)" $share]
  say [format "%-42s %6.2f %%" "SLVT share with physical cells" $share_all]
  say [format "%-42s %6.2f %%" "limit" $limit_pct]
  if {$share > $limit_pct} {
    set failed 1
  }
}
say ""
if {$failed} {
  say "SLVT FAIL"
} else {
  say "SLVT PASS"
}
close $report
exit $failed
