# Lane partition settings

# synthesis
set synth_top adccal_lane
set synth_blackboxes {}
set synth_macros {}
set synth_period_ps 941
set synth_gate_min_flops 4

# scan
# Chain index by clock port, and the synchronizer stages that no chain may end on
set scan_chains {lclk 0 clk_core 1}
set scan_first_stage *stage_first*

# Stitch each chain along its clock tree, by clock gate at placement and by leaf once the tree is built.
# Neighbours on different gates' subtrees share little of their clock path, and nearly every such link took a hold buffer.
set scan_order clock_tree

# floorplan
set core_utilisation 0.56
set core_aspect 0.5
set core_margin {0.432 1.08}
# Snap the die to the sites, rows and M4 and M5 tracks together, so a lane placed on this grid sits on the top's tracks.
set die_grid {0.432 2.16}
# The outline sized at RTL freeze (5,173 um2), on that grid
set die_size {99.792 51.84}
set pin_layer M5
set max_routing_layer M6
set tap_distance 25
set south_ports {adc_* lclk}
set utilisation_bounds {0.50 0.72}

# Converter fields along the south edge, each bit's decision, dither and PRBS side by side
set sample_fields 4
set field_bits 14

# North edge, west to east: commands in, clock in the middle, results out
set north_pins {
  trim_wdata* trim_addr* trim_wen trim_apply frame_tick
  cfg_* rst_core_n rst_lane_n scan_en scan_in*
  clk_core
  lane_dout* lane_dout_valid feed_* frame_seen lane_aligned align_err scan_out*
}

# Keep the south band sparse for the capture path's hold buffers
set south_band_height 8.1
set south_band_density 45

# pdn
set m5_straps {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_straps {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# A third of M6 is kept free for the top's routes, one band between each pair of straps
# The kit spaces a wire from a blockage by the blockage's width (USEMINSPACING OBS OFF), 72 nm here, so a
# band of 2.16 um holds at least 31 free tracks at any offset of the track grid, 279 over the lane.
set m6_band_height 2.16

# place
set place_density 0.64
# Hold inside the lane reads a few ps worse in flat timing of the whole chip, so the lane keeps a margin.
set hold_margin_ps 10
set setup_margin_ps 0

# Spare clusters for metal-only changes, each a tie cell and this mix, where AO22 stands in for the kit's missing MUX2
# 18 clusters of 10 give 180 spares, 1% of the level's 17,700 cells.
set spare_mix {NAND2x1 2 NOR2x1 2 INVx1 2 BUFx2 1 AO22x1 1 DFFHQNx1 2}
set spare_tie_cell TIELOx1
set spare_clusters 18

# cts
set cts_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_cluster_size 20
set cts_cluster_diameter 30
set delay_buffer BUFx2_ASAP7_75t_L

# Cap hold buffers as a share of the cells
# The lane takes about 1,300 (7%), 900 of them on the converter inputs, so the cap only stops a broken tree.
set hold_buffer_percent 40
set core_clock CLK_CORE
set core_clock_port clk_core
set sram_clock_pins {}
set lane_core_clock_pins {}
set buffered_clock_ports {}
set lane_clock_buffer BUFx8_ASAP7_75t_L

# Converter input registers on a branch of their own, arriving ahead of the rest of LCLK
# The lead cuts the hold padding on the converter inputs and stays inside the 80 ps skew.
set capture_clock LCLK
set capture_flops {^rx\.}
set capture_group_size 16
set capture_leaf_buffer BUFx6f_ASAP7_75t_L
set capture_lead_ps 45

# route
set route_adjustment 0.25
set route_iterations 64

# final
# Fill and decap masters without their flavour, which filler_placement needs for every flavour in the rows
set fill_masters {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
set supply_volts 0.63
