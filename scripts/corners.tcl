# =============================================================================
# corners.tcl -- slow and fast views for repair
# =============================================================================

# Sourced after flow/setup.tcl, which lists the slow views. The SIMPLE RVT
# group ships two FF releases, and the older one matches the other groups.
set fast_libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend fast_libraries [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*]] 0]
  }
}

# A stage can load one corner alone (FLOW_CORNERS). With both loaded, a
# divided clock takes the slow latency up to its divider at the fast corner
# too, and hold repair then mends misses that do not exist.
set flow_corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
  set flow_corners $::env(FLOW_CORNERS)
}
define_corners {*}$flow_corners
source $platform_dir/liberty_suppressions.tcl

# The FF release of the SIMPLE RVT group lacks some XOR and half-adder arcs
# of the SS release, and STA warns once for each (STA-1111).
suppress_message STA 1111
if {"slow" in $flow_corners} {
  foreach library [lsearch -all -inline -not -glob $slow_libraries *fakeram*] {
    read_liberty -corner slow $library
  }
}
if {"fast" in $flow_corners} {
  foreach library $fast_libraries {
    read_liberty -corner fast $library
  }
}

# The SRAMs have a typical view only, read once for each corner. The second
# read warns that the library exists (STA-1140) and still binds the view.
foreach library [lsearch -all -inline -glob $slow_libraries *fakeram*] {
  foreach corner $flow_corners {
    read_liberty -corner $corner $library
  }
}

source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE)
