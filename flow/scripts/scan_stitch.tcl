set block [ord::get_db_block]

# CHAINS BY CLOCK
# Chains 0 to 13 run on clk and 14 and 15 on apb_clk, as the SDC times their ports.
set chain_clocks {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13} apb_clk {14 15}}

proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }

        # A clock gate passes its CLK pin, a buffer or inverter its only input.
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set inputs {}
            foreach candidate [$driver getITerms] {
                if {[$candidate isInputSignal]} {
                    lappend inputs $candidate
                }
            }
            if {[llength $inputs] != 1} {
                return ""
            }
            set input [lindex $inputs 0]
        }
        set net [$input getNet]
    }
    return ""
}

proc scan_input {inst} {
    foreach pin {SI SCD} {
        if {[$inst findITerm $pin] ne "NULL"} {
            return [$inst findITerm $pin]
        }
    }
    return ""
}

# SCAN FLOPS
set members {}
set failures {}
foreach inst [$block getInsts] {
    set scan_in_pin [scan_input $inst]
    if {$scan_in_pin eq "" || ![[$inst getMaster] isCore]} {
        continue
    }
    if {[$scan_in_pin getNet] ne "NULL"} {
        lappend failures "[$inst getName] is stitched already"
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $chain_clocks $clock]} {
        lappend failures "[$inst getName] is clocked from '$clock', which has no chain"
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend members $clock [list $x $y $inst]
}

# PORT ORDER
# Where the scan ports are placed already, chains are given to them from west to east.
proc port_x {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} {
            return [[$bpin getBBox] xMin]
        }
    }
    return ""
}

# STITCH
# Each clock's flops are cut into strips of equal count from west to east, one for each
# chain. A chain snakes through an even number of columns of its strip, south and north
# in turn, so that both of its ends lie near the scan ports on the north edge. The count
# of columns balances the runs along them against the steps across them.
set chains {}
dict for {clock indices} $chain_clocks {
    if {![dict exists $members $clock]} {
        lappend failures "no scan flop is clocked from $clock"
        continue
    }
    set flops [lsort -integer -index 0 [dict get $members $clock]]
    set count [llength $flops]
    set strips [llength $indices]
    if {$count < 2 * $strips} {
        lappend failures "$clock has $count scan flops for $strips chains"
        continue
    }

    set placed {}
    foreach index $indices {
        set x [port_x "scan_in\[$index\]"]
        if {$x eq ""} {
            set placed {}
            break
        }
        lappend placed [list $x $index]
    }
    if {[llength $placed]} {
        set indices {}
        foreach entry [lsort -integer -index 0 $placed] {
            lappend indices [lindex $entry 1]
        }
    }

    set start 0
    for {set strip 0} {$strip < $strips} {incr strip} {
        set end [expr {($strip + 1) * $count / $strips}]
        set part [lrange $flops $start [expr {$end - 1}]]
        set size [llength $part]
        set width [expr {max(1, [lindex $part end 0] - [lindex $part 0 0])}]
        set heights [lsort -integer [lmap entry $part {lindex $entry 1}]]
        set height [expr {max(1, [lindex $heights end] - [lindex $heights 0])}]
        set columns [expr {2 * max(1, round(sqrt($size * $width / (3.0 * $height)) / 2))}]
        set order {}
        for {set column 0} {$column < $columns} {incr column} {
            set first [expr {$column * $size / $columns}]
            set last [expr {($column + 1) * $size / $columns - 1}]
            set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
            foreach entry [lsort -integer $direction -index 1 [lrange $part $first $last]] {
                lappend order [lindex $entry 2]
            }
        }
        dict set chains [lindex $indices $strip] [list $clock $order]
        set start $end
    }
}

if {[llength $failures]} {
    foreach line $failures {
        puts "scan_stitch: $line"
    }
    error "scan_stitch: [llength $failures] failures"
}

proc scan_output {inst} {
    foreach pin {Q QN Q_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            if {[$iterm getNet] eq "NULL"} {
                set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
                $iterm connect $net
            }
            return [list $iterm [expr {$pin ne "Q"}]]
        }
    }
    error "scan_stitch: [$inst getName] has no Q, QN or Q_N pin"
}

set lines {}
foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] clock order

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    set inversions 0
    set length 0
    set previous ""
    foreach inst $order {
        if {$previous ne ""} {
            set dx [expr {abs([lindex [$inst getLocation] 0] - [lindex [$previous getLocation] 0])}]
            set dy [expr {abs([lindex [$inst getLocation] 1] - [lindex [$previous getLocation] 1])}]
            incr length [expr {$dx + $dy}]
        }
        [scan_input $inst] connect $net
        lassign [scan_output $inst] output inverting
        set net [$output getNet]
        incr inversions $inverting
        set previous $inst
    }

    # The RTL ties scan_out low. Its tie cell goes once nothing else uses it.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$scan_out getNet]
    if {$tie_net ne "NULL"} {
        $scan_out disconnect
        if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        } elseif {[$tie_net getName] eq [$scan_out getName]} {
            # A net left with the port's name would join the port again in a written netlist.
            $tie_net rename "scan_out_tie_$index"
        }
    }
    $scan_out connect $net

    set microns [format %.1f [ord::dbu_to_microns $length]]
    lappend lines [format "%-6s %-8s %7d %11d %12s  %s  %s" $index $clock [llength $order] $inversions $microns \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# SCAN PORT BUFFERS
# The chains are stitched after buffer_ports, so the scan ports get their buffers here. An
# output buffer drives the port alone, which keeps the pin's long wire off the last flop's
# functional loads. Each buffer starts at its pin and is legalized with the rest.
set buffer_master [[ord::get_db] findMaster $port_buffer]
foreach mterm [$buffer_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        set buffer_pin([$mterm getIoType]) [$mterm getName]
    }
}
set core [$block getCoreArea]
set port_buffers 0
foreach index [lsort -integer [dict keys $chains]] {
    foreach base {scan_in scan_out} {
        set bterm [$block findBTerm "$base\[$index\]"]
        set net [$bterm getNet]
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
        set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
        set buffer [odb::dbInst_create $block $buffer_master "${base}_${index}_buffer"]
        set port_net [odb::dbNet_create $block "${base}_${index}_port"]
        if {$base eq "scan_in"} {
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $port_net
            }
            [$buffer findITerm $buffer_pin(INPUT)] connect $net
            [$buffer findITerm $buffer_pin(OUTPUT)] connect $port_net
        } else {
            $bterm disconnect
            $bterm connect $port_net
            [$buffer findITerm $buffer_pin(INPUT)] connect $net
            [$buffer findITerm $buffer_pin(OUTPUT)] connect $port_net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr port_buffers
    }
}
global_connect
puts "scan_stitch: $port_buffers scan port buffers"

# CHAIN REPORT
if {[info exists ::env(REPORTS_DIR)]} {
    set report_path "$::env(REPORTS_DIR)/scan_chains.rpt"
} else {
    set report_path scan_chains.rpt
}
set report [open $report_path w]
puts $report [format "%-6s %-8s %7s %11s %12s  %s" chain clock flops inversions "length (um)" "first and last flop"]
foreach line $lines {
    puts $report $line
}
foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] clock order
    puts $report "\nchain $index ($clock), scan_in\[$index\] to scan_out\[$index\]"
    foreach inst $order {
        puts $report "  [$inst getName]"
    }
}
close $report
puts "scan_stitch: [dict size $chains] chains written to $report_path"
puts [join $lines "\n"]
