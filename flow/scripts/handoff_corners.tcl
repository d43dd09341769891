source $::env(TISC_ROOT)/flow/scripts/corners.tcl

# CORNERS
# Sign-off's corner names, with the Liberty and the capacitance scale of each. Typical takes the
# kit's nominal extraction.
if {$kit eq "asap7"} {
  set corner_names {SS TT FF}
  set typical_libs [string map {_SS_ _TT_} $slow_libs]
} else {
  set corner_names {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
  set typical_libs [string map {slow_1p08V_125C typ_1p20V_25C} $slow_libs]
}
lassign $corner_names slow_corner typical_corner fast_corner
set corner_libs [dict create $slow_corner $slow_libs $typical_corner $typical_libs $fast_corner $fast_libs]
set corner_scales [dict create $slow_corner [dict get $extraction_scale slow] $typical_corner 1.0 \
  $fast_corner [dict get $extraction_scale fast]]

proc read_corner_libraries {corners} {
  if {$::library_messages ne ""} {
    source $::library_messages
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach lib [dict get $::corner_libs $corner] {
      if {![file exists $lib]} {
        error "no Liberty $lib for corner $corner"
      }
      set lib [gate_copy $lib]
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}
