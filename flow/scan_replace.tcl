# Scan flop swap

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

set scan_enable_net [[$scan_block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $scan_block scan_en]
    [$scan_block findBTerm scan_en] connect $scan_enable_net
}

# Replace each DFFHQNx<n> by SDFHx<n> of the same flavour
# odb can't swap masters whose pins differ, so each flop is rebuilt under its own name.
set swapped 0
foreach inst [$scan_block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
        continue
    }
    set master [$scan_db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
        error "scan_replace: no SDFHx${size}_ASAP7_75t_$flavour"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $scan_block $master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable_net

    # Loop SI back to the flop's own output until the chains are stitched
    set loop [dict get $nets QN]
    if {$loop eq "NULL"} {
        set loop [dict get $nets D]
    }
    [$scan_inst findITerm SI] connect $loop
    incr swapped
}

# Put the test enable of every clock gate on scan_en
set gates 0
set ties {}
foreach inst [$scan_block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net ne $scan_enable_net} {
        if {$net ne "NULL"} {
            $pin disconnect
            lappend ties $net
        }
        $pin connect $scan_enable_net
        incr gates
    }
}

# Remove tie cells left without loads
foreach net [lsort -unique $ties] {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [lindex [$net getITerms] 0]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    }
}

puts "scan_replace: $swapped flops swapped, $gates clock gates put on scan_en"
