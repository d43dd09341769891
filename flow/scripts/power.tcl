source $::env(TISC_ROOT)/flow/scripts/common.tcl

open_database 2_2_scan.odb
set block [ord::get_db_block]

# SUPPLY NETS
foreach pin $power_pins {
  add_global_connection -net VDD -pin_pattern "^$pin$" -power
}
foreach pin $ground_pins {
  add_global_connection -net VSS -pin_pattern "^$pin$" -ground
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
define_pdn_grid -name core -voltage_domains CORE -pins $edge_layers
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
foreach strap $straps {
  lassign $strap layer width spacing pitch offset
  if {$layer in $edge_layers} {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset -extend_to_boundary
  } else {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}
foreach connect $grid_connects {
  lassign $connect lower upper cut_pitch options
  if {$cut_pitch ne ""} {
    lappend options -cut_pitch $cut_pitch
  }
  add_pdn_connect -grid core -layers [list $lower $upper] {*}$options
}
pdngen

# CHECKS
set notch_box [notch_box]
set in_notch 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box xMin] < [$notch_box xMax] && [$box yMin] < [$notch_box yMax]} {
        incr in_notch
      }
    }
  }
}
if {$in_notch > 0} {
  error "$in_notch grid shapes lie over the notch"
}

set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $floating] > 0} {
  error "[llength $floating] supply pins are unconnected, first [lrange $floating 0 9]"
}

save_database 2_3_power.odb
