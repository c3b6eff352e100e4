# Top level settings

# synthesis
set synth_top adccal
set synth_blackboxes {adccal_lane}
set synth_macros {fakeregfile_128x64 fakeram_256x64}
set synth_period_ps 941
set synth_gate_min_flops 4

# scan
# Chain index by clock port, and the synchronizer stages that no chain may end on
set scan_chains {clk_core 8 pclk 9}
set scan_first_stage *stage_first*

# floorplan
set core_margin {1.728 1.08}
set die_grid {0.432 2.16}
set pin_layer M5
set max_routing_layer M7
set tap_distance 25
set south_ports {adc* lclk*}
set utilisation_bounds {0.05 0.56}

# Lane row along the south edge, macro row against the north edge
set lane_block adccal_lane
set lane_pattern {u_lane(\d+)}
set lane_channel 10.8
set port_strip 6.48
# The upper band holds the 42 um images and 15 um of rows below the banks, which the shared logic fills
set upper_height 49.68

# Banks in index order, three pairs west of the images
# Instance names keep the escape that synthesis puts before a generate index.
set bank_pattern {acc\\?\[(\d+)}
set image_pattern {image_(\d+)}
set bank_pairs_west 3

# North pins
set apb_pins {apb_* pclk presetn}
set dout_lane_bits 28
set centre_pins {rst_core_n rst_lane*_n scan_en scan_in* clk_core dout_valid scan_out*}

# pdn
set m5_straps {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_straps {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# M7 pairs every 5.4 um put both nets over every SRAM and within 2 um of the east edge
set m7_straps {width 0.544 spacing 0.256 pitch 5.4 offset 2.0}
# SRAM straps give each M4 rail of the macro a via every 1.08 um
set sram_m5_straps {width 0.12 spacing 0.072 pitch 1.08 offset 0.2}
# Spread the M6 to M7 cuts, since pdngen's default arrays break the V6 spacing rule
set m6_m7_cut_pitch {0.34 0.08}

# place
set place_density 0.5
set hold_margin_ps 10
set setup_margin_ps 0

# Spare clusters for metal-only changes, each a tie cell and this mix, where AO22 stands in for the kit's missing MUX2
# 28 clusters of 10 give 280 spares, 1% of the level's 28,500 cells.
set spare_mix {NAND2x1 2 NOR2x1 2 INVx1 2 BUFx2 1 AO22x1 1 DFFHQNx1 2}
set spare_tie_cell TIELOx1
set spare_clusters 28

# cts
set cts_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_cluster_size 20
set cts_cluster_diameter 30
set delay_buffer BUFx2_ASAP7_75t_L
set cts_leaf_buffer BUFx8_ASAP7_75t_L
# Early register leaves are delayed to within this much of the latest
set register_window_ps 35
# Clock pin slew at SS above which a register leaf is split, for 60 ps at TT
set clock_slew_limit_ps 75

# Scan paths between clock gates' subtrees lose about 8 ps of hold to the derates once the tree is built,
# so most of them need a hold buffer to keep the 10 ps margin.
set hold_buffer_percent 40
set core_clock CLK_CORE
set core_clock_port clk_core
set capture_clock ""

# Every CLK_CORE register, SRAM clock pin and lane register arrives this late, to match the downconverter
set core_insertion_ps 595
set sram_clock_pins {clk wclk rclk}
set sram_clock_buffer BUFx8_ASAP7_75t_L
set lane_core_clock_pins {clk_core}
set lane_clock_buffer BUFx8_ASAP7_75t_L
set buffered_clock_ports {lclk0 lclk1 lclk2 lclk3}

# route
set route_adjustment 0.25
set route_iterations 64

# eco
# Sign-off's routing check found these two nets closer than M4's corner spacing at 334.4, 61.0 um after
# the ECO's routing in run r18, where the router's own check passed them, so the ECO routes them again.
set reroute_nets {{feed_residue\[57\]} scan_enable_l0_9_net}
# Delay chain buffers are swapped to this flavour to delay the core clock once the wires are extracted
set eco_delay_flavour R
# Clock tree buffers whose sinks are on average this close to the core insertion keep their flavour
set clock_trim_tolerance_ps 2

# final
# Fill and decap masters without their flavour, which filler_placement needs for every flavour in the rows
set fill_masters {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
set supply_volts 0.63
