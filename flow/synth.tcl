# Synthesis

yosys -import

set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
# The RTL folder; a change's synthesis reads its patched copy
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
file mkdir $build
source flow/$level.cfg.tcl
puts "synth: $level from $rtl_dir into $build"

# Collect the slow corner libraries
set platform $::env(FLOW_HOME)/platforms/asap7
set vts {LVT RVT SLVT}
set libs {}
foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend libs [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] end]
    }
}
set seq_lib [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib] 0]
set macro_libs {}
foreach macro $synth_macros {
    lappend macro_libs $platform/lib/NLDM/$macro.lib
}

# The first Vt gives clock gates, flops, ties and port buffers
set gate_cell ICGx1_ASAP7_75t_L

# Keep the platform's bans and every flop but DFFHQNx1, which has an SDFHx1 twin
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* ASYNC* DFFASR* DHL* DLL*} {
    lappend dont_use -dont_use $pattern
}

# Read cells and macros as black boxes
foreach lib [concat $libs $macro_libs] {
    read_liberty -lib $lib
}

# Read the RTL
set slang_args [list --top $synth_top --ignore-assertions --blackboxed-module clk_gate]
foreach module $synth_blackboxes {
    lappend slang_args --blackboxed-module $module
}
if {[info exists ::env(NUM_BINS)]} {
    lappend slang_args -G NUM_BINS=$::env(NUM_BINS)
}
read_slang {*}$slang_args {*}[lsort [glob $rtl_dir/*.v]]
setattr -unset init
hierarchy -check -top $synth_top

# Drop the parameters slang puts on each hardened block, which is built with its own defaults
foreach module $synth_blackboxes {
    set dump [tee -q -s result.string dump t:$module]
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
        setparam -unset $name t:$module
    }
}

# Mark each register's own wire, so the clean-up keeps its name over a port alias
setattr -set register_name 1 {t:$*dff*} {%x:+[Q]} {t:$*dff*} %d

# Map the clk_gate wrapper onto the ICG, test enable on SE
set gate_map $build/clk_gate_map.v
set file [open $gate_map w]
puts $file "module clk_gate (input clk, input enable, input scan_en, output gated_clk);"
puts $file "  $gate_cell _TECHMAP_REPLACE_ (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));"
puts $file "endmodule"
close $file
techmap -map $gate_map

# Run generic synthesis with prefix adders, leaving the mapping to ABC
synth -top $synth_top -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Gate each enable group of enough flops, SE left for the scan step
clockgate -pos $gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $synth_gate_min_flops

# Name each flop after its register bit so equivalence can match it
splitnets
yosys rename -wire {t:$_*DFF*}
opt_clean

# Map flops
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# Map logic for delay at the core period
set constr $build/abc.constr
set file [open $constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
    {*}$lib_args {*}$dont_use -constr $constr -D $synth_period_ps
setundef -zero
splitnets
opt_clean -purge

# Tie constants and buffer feed-throughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Report cells and the Vt mix
set stat_args {}
foreach lib [concat $libs $macro_libs] {
    lappend stat_args -liberty $lib
}
tee -q -o $build/1_synth.stat.txt stat {*}$stat_args
proc count_cells {args} {
    return [llength [split [string trim [tee -q -s result.string select -list {*}$args]] "\n"]]
}
set total [count_cells t:*_ASAP7_75t_*]
set slvt [count_cells t:*_ASAP7_75t_SL]
set flops [count_cells t:DFF*]
set gates [count_cells t:ICG*]
set buffers [count_cells t:BUF* t:TIE*]
set file [open $build/1_synth.stat.txt a]
puts $file [format "\ncells %d, without buffers and ties %d" $total [expr {$total - $buffers}]]
puts $file [format "flops %d, clock gates %d" $flops $gates]
puts $file [format "SLVT %d (%.1f%%)" $slvt [expr {100.0 * $slvt / max($total, 1)}]]
close $file
puts [format "synth: %d cells, %d flops, %d clock gates, %.1f%% SLVT" \
    $total $flops $gates [expr {100.0 * $slvt / max($total, 1)}]]
if {$slvt >= 0.35 * $total} {
    error "synth: SLVT is 35% of the cells or more"
}

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
