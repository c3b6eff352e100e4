# Scan chain stitching

set scan_block [ord::get_db_block]

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Find the clock port behind a clock pin, through clock gates and buffers
proc scan_clock_root {net} {
    global scan_roots
    set start $net
    while {![info exists scan_roots($net)]} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set scan_roots($net) [$bterm getName]
            }
        }
        if {[info exists scan_roots($net)]} {
            break
        }
        set driver [scan_driver $net]
        if {$driver eq ""} {
            error "scan_stitch: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan_stitch: clock net [$net getName] is driven by $master [$inst getName]"
        }
    }
    set scan_roots($start) $scan_roots($net)
    return $scan_roots($net)
}

# Find the flop that a synchronizer's first stage feeds, through buffers and inverters
proc scan_next_stage {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set master [[[$iterm getInst] getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                    return [$iterm getInst]
                }
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
                    lappend next [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return ""
}

# Sort flops into their clock's chain
array set chain_flops {}
foreach {port index} $scan_chains {
    set chain_flops($index) {}
}
foreach inst [$scan_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [scan_clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_chains $port]} {
        error "scan_stitch: [$inst getName] is clocked from $port, which has no chain"
    }
    lappend chain_flops([dict get $scan_chains $port]) $inst
}

# Keep each synchronizer's first stage right before the stage it feeds, so no chain ends on it
array set follower {}
array set leading {}
foreach index [array names chain_flops] {
    foreach inst $chain_flops($index) {
        if {![string match $scan_first_stage [$inst getName]]} {
            continue
        }
        set next [scan_next_stage $inst]
        if {$next eq "" || [info exists leading($next)]} {
            error "scan_stitch: no stage after the synchronizer flop [$inst getName]"
        }
        set follower($inst) $next
        set leading($next) $inst
    }
}

set report [open $build_dir/scan_chains.txt w]
foreach index [lsort -integer [array names chain_flops]] {
    set flops $chain_flops($index)
    if {![llength $flops]} {
        error "scan_stitch: chain $index has no flops"
    }
    set in_term [$scan_block findBTerm "scan_in\[$index\]"]
    set out_term [$scan_block findBTerm "scan_out\[$index\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
        error "scan_stitch: chain $index has no scan_in or scan_out port"
    }

    # Cut the chain's area into bands about as tall as the flops' mean spacing
    set units {}
    set x_min 1e12
    set x_max -1e12
    set y_min 1e12
    set y_max -1e12
    foreach inst $flops {
        if {[info exists follower($inst)]} {
            continue
        }
        lassign [scan_center $inst] x y
        set x_min [expr {min($x_min, $x)}]
        set x_max [expr {max($x_max, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set y_max [expr {max($y_max, $y)}]
        lappend units [list $inst $x $y]
    }
    set bands [expr {max(1, int(sqrt([llength $units] / 8.0)))}]
    set band_height [expr {max(1.0, ($y_max - $y_min) / double($bands))}]

    # Start at the corner nearest scan_in and snake across the bands
    set in_box [$in_term getBBox]
    set from_top [expr {abs([$in_box yMin] - $y_max) < abs([$in_box yMin] - $y_min)}]
    set east_first [expr {[$in_box xMin] < ($x_min + $x_max) / 2}]
    set keyed {}
    foreach unit $units {
        lassign $unit inst x y
        set band [expr {min($bands - 1, int(($y - $y_min) / $band_height))}]
        if {$from_top} {
            set band [expr {$bands - 1 - $band}]
        }
        set eastward [expr {($band % 2 == 0) == $east_first}]
        lappend keyed [list $band [expr {$eastward ? $x : -$x}] $inst]
    }
    set ordered {}
    foreach unit [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        set inst [lindex $unit 2]
        if {[info exists leading($inst)]} {
            lappend ordered $leading($inst)
        }
        lappend ordered $inst
    }

    # Connect scan_in, every flop's SI to the output before it, and the last output to scan_out
    set net [$in_term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $scan_block "scan_in\[$index\]"]
        $in_term connect $net
    }
    foreach inst $ordered {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $net
        set net [[$inst findITerm QN] getNet]
    }
    set old [$out_term getNet]
    $out_term disconnect
    $out_term connect $net

    # Remove the cells that tied scan_out
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
        set driver [scan_driver $old]
        set next "NULL"
        if {$driver ne ""} {
            set inst [$driver getInst]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set next [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $old
        set old $next
    }

    puts $report "chain $index: [llength $ordered] flops, $bands bands"
    foreach inst $ordered {
        puts $report "  [$inst getName]"
    }
    puts "scan_stitch: chain $index, [llength $ordered] flops from [$in_term getName] to [$out_term getName]"
}
close $report
