set design evb

# inputs
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set tech_lef $::env(TECH_LEF)
set cell_lef $::env(SC_LEF)
set macro_lefs $::env(ADDITIONAL_LEFS)
set lib_files $::env(LIB_FILES)
set thread_count $::env(NUM_CORES)

# outline
# Cell area at RTL freeze, measured after global placement and repair with scan flops and repair buffers
# (fill excluded). The outline follows from it and stays fixed while this number does.
set cell_area_estimate 1196844
set target_utilization 0.52
set outline_aspect 3.0
set site_name CoreSite
set core_margin_sites 16
set core_margin_rows 2

# tracks
# Vertical layers step 0.48 um and horizontal ones 0.42 um, which is the grid of the cells' pins.
set track_pattern {
  Metal1    0.48 0.42 0.00 0.00
  Metal2    0.48 0.42 0.00 0.00
  Metal3    0.48 0.42 0.00 0.00
  Metal4    0.48 0.42 0.00 0.00
  Metal5    0.48 0.42 0.00 0.00
  TopMetal1 2.28 2.28 1.46 1.46
}
set min_routing_layer Metal2
set max_routing_layer TopMetal1

# macros
set bank_pattern {^u_bank\[([0-9]+)\]\.u_macro$}
set bank_columns 4
set macro_halo 20.0
set min_channel 100.0
set cluster_north {u_dir_ptr[0].u_macro u_dir_ptr[1].u_macro}
set cluster_south {u_dir_tag.u_macro u_cq.u_macro}
set cluster_gap 160.0
# The gap between the pointer macros is a channel for the buses between the north band and the output
# stage. At 40 um they crossed the macros on TopMetal1 and global routing overflowed there.
set cluster_spacing 160.0
set channel_soft_blockage 0

# pins
set link_count 8
set link_pin_layer TopMetal1
set link_pin_tracks 2
set clock_pin_layer Metal4
set south_pin_layer Metal4
set south_pin_pitch 1.92
set west_pin_layer Metal3
set west_pin_pitch 4.20
set south_ports {out_data[*] out_valid out_last out_err out_link[*] out_ready}
set west_ports {
  core_rst_n fab_clk fab_rst_n
  ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*]
  ahb_hready ahb_hreadyout ahb_hrdata[*] ahb_hresp
  test_mode scan_en mbist_en mbist_done mbist_fail scan_in[*] scan_out[*]
}

# power grid
# Peak load is taken as 50 mW at 1.2 V, so 52 mA per rail at 1.25 times that and 10.4 mA at each of the
# five taps. Metal5 spreads it east and west from a tap and TopMetal1 north and south. Current density
# sets no width here (0.5 mA/um at most in TopMetal1, against 10.5 mA/um), so each layer gives about 10%
# of its tracks to the grid. With 62.5 mW spread over the placed cells and macros, this grid drops 10 mV
# at worst per rail, against 24 mV allowed.
set rail_width 0.44
set core_strap_width 2.5
set core_strap_pitch 60.48
set top_strap_width 10.0
set top_strap_spacing 4.0
set top_strap_sets 20
set top_strap_edge_inset 30.0
# A stack from a rail to a TopMetal1 strap takes four cuts across, not the strap's full width. A full
# stack closed every upright Metal2 and Metal4 track under the straps, and global routing overflowed there.
# One rail carries under 0.1 mA, well within four cuts a level.
set rail_via_columns 4
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_grid_halo 5.0
set supply_pin_height 20.0
set supply_taps 5

# scan
set scan_flop_map {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chain_count 16
set fab_chain 15
set fab_clock fab_clk
set scan_balance 0.05
set scan_band_height 40.0
set sync_first_stage {*sync.meta*}
set scan_enable_port scan_en
set scan_enable_fanout 8

# spare cells
# A late change in the control registers, the counters or a unit's control logic needs a register or two,
# an enable or decode term, an inversion, a select and a compare or count bit. Each group holds that with
# flip-flops of the registers' own kind and buffers to drive a longer net. The tie cell's fanout limit
# of 8 sets how many ties a group needs.
set spare_group_cells {
  sg13g2_sdfrbpq_1 1
  sg13g2_nand2_1   2
  sg13g2_nor2_1    2
  sg13g2_inv_1     2
  sg13g2_a21oi_1   1
  sg13g2_o21ai_1   1
  sg13g2_mux2_1    1
  sg13g2_xor2_1    1
  sg13g2_buf_2     1
  sg13g2_buf_4     1
}
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 8
set spare_reach 150.0
# Groups are placed to cover every register at a shorter reach, because detailed placement, repair and the
# ECOs still move registers after them.
set spare_place_reach 145.0
set spare_grid_inset 40.0
set spare_unit_patterns {
  u_ahb.* u_control.* u_directory.* u_completion.* u_output.*
  {g_link?0?.u_ingress.*} {g_link?1?.u_ingress.*} {g_link?2?.u_ingress.*} {g_link?3?.u_ingress.*}
  {g_link?4?.u_ingress.*} {g_link?5?.u_ingress.*} {g_link?6?.u_ingress.*} {g_link?7?.u_ingress.*}
}
# The share is taken of the planned cell area at placement. Repair, the trees and the ECOs add about 8%
# to the cells, so 1.6% of the planned area is about 1.5% of the routed block's.
set spare_area_share {0.01 0.017}

# placement and repair
set place_density 0.60
# The read-ahead store, its lookup, write and output registers and the logic between them are held at the
# south centre during global placement, in a region sized for this density. Left free, the store spread
# 2 mm east of the output register and every tag match crossed that distance twice (run r32).
set store_instances {u_output.u_store.* u_output.out_* u_output.beat_* u_output.stage_*}
set store_density 0.68
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*
}
# The outline is fixed for 52% after placement and repair, so the placed design must stay near it.
set utilization_bounds {0.50 0.54}
# The repeater length that the router finds for this library on the project's wire table (1,392 um on the
# platform's), under which a bound makes wires slower. A bound of 400 um put a one-drive buffer on every
# 400 um of 1,827 long nets (17,487 um2), and those buffers made the directory's forwarding path lose
# 0.316 ns for 10% more wire capacitance (run r24).
# Weak drivers of long nets are buffered by the slew limit; the bound cuts the nets that are longer than
# repeaters pay for (run r26). Left at 1,392 um, the bound had the routed ECO cut a 1,434 um tag-match net
# of the output store with an sg13g2_buf_2 and shrink its driver to sg13g2_buf_1 (run r32).
set max_wire_length 2024

# clock tree
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8 sinks.
set clock_cluster_size 8
set clock_max_skew 0.15
# The sign-off bounds the registers' clock slew at 150 ps at the typical corner, and the tree is built at
# slow, where the library's edges are 1.54 times as slow. The tree aims at 0.15 ns at slow (97 ps at typical,
# a third inside the bound), which leaves room for routing and the clock ECO. Leaves drive their eight
# sinks with the two small buffers, so a larger cell stands only above them, where a load needs it.
set clock_slew_aim 0.15
set clock_leaf_cells {sg13g2_buf_2 sg13g2_buf_4}
set macro_clock_pins {A_CLK A_BIST_CLK}
set macro_clock_net sram_clk
set macro_clock_root sg13g2_buf_8
set macro_branch_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# The SRAM branch must reach the macros 0.8 to 1.0 ns before the mean register leaf at the slow corner.
# The aim sits in the middle, since routing moves both trees.
set macro_advance_window {0.8 1.0}
set macro_advance_aim 0.9
set macro_advance_tolerance 0.05
set macro_advance_cell sg13g2_buf_2

# tree repair
set reset_fanout 8
# Tree cells by level from the loads up. The reset trees meet half a core period at slow and the scan
# enable half a shift period, so each node starts from the smallest cell that keeps its slew inside the
# limit, and repair sizes up what is late.
set reset_buffer_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set scan_enable_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
# Every macro input keeps the 0.1 ns set for the A_DIN and A_BM pins. Their BIST data and address pins lose
# as much hold slack between tree repair and the sign-off, up to 0.23 ns at the fast corner (run r29).
set macro_hold_margin 0.1
# Elsewhere 99% of the endpoints within 0.3 ns of failing lose at most 0.055 ns of hold slack at the fast
# corner from placement estimates to the sign-off, and 0.065 ns from global routes (run r29).
set hold_margin 0.07
set slew_margin 20
set setup_margin 0.3

# global route
# Metal2 carries most pin access, so it keeps the most spare capacity. Detailed routing takes about a
# minute here, so the reserves are only what it needs to close, not what makes it fast. With 50% on Metal2
# and 40% on Metal3, single edges at the pointer macros' corners and in the channel between them were
# one track short.
# TopMetal1 keeps no reserve. Its 1.64 um width and spacing fit two wires in a 7.2 um gcell, which is
# what the router counts, and any reserve rounds that down to one. Over the macros it is the only upright
# layer, and with one wire a gcell the buses that cross the pointer macros overflowed there.
set layer_adjustments {
  Metal2    0.4
  Metal3    0.3
  Metal4    0.1
  Metal5    0.1
  TopMetal1 0.0
}

# antennas
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# detailed route
set route_end_iteration 64

# fill
# Decap cells break rule M1.b, so the rows are filled with plain fill cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# clock eco
# Register skew is judged below 0.2 ns at the slow corner, and routing moves the leaves again, so the ECO
# aims well inside it.
set skew_aim 0.17
# Each round's routing moves the leaves by up to 0.08 ns, so the rounds go on until a routed result keeps
# the skew within 0.18 ns and every SRAM advance within its window (run r35).
set skew_settled 0.18
set eco_rounds 5
set ceiling_rise 0.04
set sram_aim_tolerance 0.03
# Pins whose slack stays above these may lose slack down to them. Pins below them must not lose any.
set setup_guard 0.30
set hold_guard 0.05
# The ECO's slew guard is the sign-off's 150 ps at typical, scaled to slow by 1.54, less 20% for the
# difference between the two extractions and the fill's capacitance.
set clock_slew_limit 0.185
set macro_slew_limit 0.20
set delay_cells {sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1}
set drive_sizes {1 2 4 8 16}

# eco
# The GDS fill, which extraction leaves out, costs the worst setup path 0.136 ns at the slow corner when
# it floats and 0.154 ns when grounded (run r36, measured with the fill drawn), so the ECO keeps 0.16 ns of
# setup slack. The flow's extraction reads the worst paths within 0.06 ns of the sign-off's (run r28).
set eco_setup_margin 0.16
# The flow's extraction reads hold at most 0.027 ns above the sign-off's, at the fast corner on the macros'
# data pins (run r29), so the ECO repairs every endpoint to the same 0.03 ns.
set eco_hold_margin 0.03
# Routed slews come out up to 0.3 ns above the global-route estimates, so the ECO repairs slew on the
# extracted wires, with a margin for the sign-off's own extraction.
set eco_slew_margin 10
set eco_repair_rounds 4
# The specification allows setup at slow to lose 0.15 ns when every wire has 10% more capacitance. The ECO
# repairs to 0.12 ns, since the flow's extraction reads the worst paths within 0.06 ns of the sign-off's.
set wire_margin 1.10
set wire_margin_loss 0.12
set wire_margin_rounds 3
