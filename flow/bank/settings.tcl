# l15_bank settings by stage, read by the flow and by scripts/check_bank_floorplan.tcl

# Build folder
set build [expr {[info exists ::env(BANK_BUILD)] ? $::env(BANK_BUILD) : "build/l15_bank"}]

# Cell flavours, as in ASAP7_USE_VT of config.mk
set vt_flavours [expr {[info exists ::env(BANK_VT)] ? $::env(BANK_VT) : "LVT RVT SLVT"}]

# Floorplan
set core_utilization 0.52
# Taps, repair, hold buffers and the clock tree are allowed 10% over the synthesized and scan-swapped cell area.
set cell_growth 1.10
set core_margin 1.08
# The top is placed on bank_route_4's abstract, so the core is held at that size (and the pins with it) until the top
# is rebuilt. An empty list lets the core follow the netlist again.
set held_core {174.798 123.39}
# Two rows of four banks with these edges, channels and strips must make the top 2.2:1.
set top_aspect 2.2
set top_edge 3.0
set top_channel 12.0
set top_south_strip 56.0
set top_north_strip 16.0
set site_width 0.054
set row_height 0.270
set tap_distance 25

# Macros
set data_sram fakeram_256x128
set tag_sram fakeram7_64x256
set sharer_sram fakeregfile_64x64
set macro_halo_x 2.16
set macro_halo_y 1.08
# Room for the SRAM inputs' hold buffers beside each pin edge, kept free of logic in global placement.
set hold_strip 4.32

# Power grid, in um
set grid_m5_pitch 2.7
set sharer_m5_pitch 1.08

# Pins
set south_pins {req_* ret_* inv_* rst_n test_mode scan_* cfg_* droop_*}
set north_pins {fill_* miss_* cmd_*}
set pin_layer_vertical M5
set pin_layer_horizontal M4

# Routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set routing_adjustment 0.15
# Detailed routing starts only if setup at global route is no worse than this, in ps. The frozen RTL
# reaches -20.2 ps there on one endpoint, and the ECO took that layout to +6.0 ps on extracted wires
# (bank_route_7), so the floor sits at -25.
set route_setup_floor -25

# Scan
set scan_chains 4
set scan_band 1.62
set synchronizer_pattern {*sync_first*}

# Placement
set place_density 0.62
# The same list as in config.mk
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# Clock tree
# SLVT buffers, since most flops sit behind a gate and its own tree. With LVT they were clocked up to 348 ps at SS.
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# The tree builder takes the 27 clock gates as macro sinks and clusters them by these. Clusters of up to 10 gates in
# 100 um put ten gates on one buffer and clocked the flops up to 3 ps later.
set clock_gate_cluster_size 4
set clock_gate_cluster_diameter 40
set clock_sink_cluster_size 30
set clock_sink_cluster_diameter 30
set clock_gate_cell ICGx4_ASAP7_75t_SL
# The bank's share of the skew, in ps, and the buffer that delays a leaf clocked earlier than that
set clock_skew_share 40
set clock_trim_buffer BUFx4f_ASAP7_75t_SL
# An SRAM's feed is chosen by its arrival, with this much for the tap and pin buffers and this much a um of wire,
# in ps. The tap is small, because the tap's input loads the ungated tree.
set sram_feed_delay 75
set sram_wire_delay 0.3
set sram_tap_buffer BUFx4f_ASAP7_75t_SL

# Timing repair, in ps
# Hold in a bank reads 4 to 6 ps worse in flat timing than alone, so the margin covers that.
set setup_margin 5
set hold_margin 10
# Margins of the ECO's electrical repair on extracted parasitics, in percent
set eco_slew_margin 10
set eco_cap_margin 10
# Clock leaves with more slew than this at SS are split in the ECO, in ps. The sign-off allows 60 ps at TT, and on
# routed leaves the slew is mostly the wire's, so it is nearly the same at SS.
set eco_clock_leaf_slew 50
set eco_slew_buffer BUFx4f_ASAP7_75t_R
