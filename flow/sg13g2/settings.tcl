set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# LIBRARIES
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef]
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set layer_rc $platform/setRC.tcl
set library_messages {}

# FLOORPLAN
set site CoreSite
set utilization 0.50
set growth 1.14                         ;# measured 1.13 from floorplan to clock tree repair
set aspect 0.95                         ;# height over width
# Core and notch at RTL freeze, for a die of 1598.880 x 1519.560 um
set frozen_outline {1583.520 1504.440 532.800 378.000}
# The scan twin of each flop, for sizing the core before the flops are replaced.
set scan_twins {sg13g2_dfrbpq_ sg13g2_sdfrbpq_ sg13g2_dfrbp_ sg13g2_sdfrbp_}
set core_margin 7.56
# The platform's tracks miss the cells' pin grid, so Metal1 to Metal5 get the site width and a ninth of the row.
set tracks {
  {Metal1 0.0 0.48 0.0 0.42}
  {Metal2 0.0 0.48 0.0 0.42}
  {Metal3 0.0 0.48 0.0 0.42}
  {Metal4 0.0 0.48 0.0 0.42}
  {Metal5 0.0 0.48 0.0 0.42}
  {TopMetal1 1.46 2.28 1.46 2.28}
  {TopMetal2 2.0 4.0 2.0 4.0}
}
set pin_layer_across Metal3             ;# pins on the west and east edges
set pin_layer_along Metal2              ;# pins on the north and south edges
set pin_length 0.96
set tap_cell {}
set tie_cells {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO}
# Synthesis leaves about one buffer for every logic cell, so they are removed before sizing.
set remove_abc_buffers 1

# POWER GRID
set power_pins {VDD}
set ground_pins {VSS}
set rail_layers {Metal1}
set rail_width 0.44
# TopMetal1 straps reach the outer edges, where the chip's mesh joins ours. TopMetal2 is left to the chip.
set straps {
  {TopMetal1 2.2 5.0 75.6 13.6}
}
set edge_layers {TopMetal1}
set grid_connects {
  {Metal1 TopMetal1 {}}
}

# PLACEMENT
set signal_layers [config_value MIN_ROUTING_LAYER]-[config_value MAX_ROUTING_LAYER]
set clock_layers [config_value MIN_CLK_ROUTING_LAYER]-[config_value MAX_ROUTING_LAYER]
set port_buffer sg13g2_buf_2
# Soft blockage between the lane bands and the crossbar, as fractions of the die (left bottom right top)
set channel {}
set place_density 0.60
set vt_swap {}
set vt_share_max {}
set vt_share_target {}

# A weak driver on a net across half the die missed setup by 0.15 ns at signoff, where the
# flow's placement estimate saw no miss, so longer nets are buffered before timing repair.
set max_wire_length 400                 ;# um
# The kit's Liberty limits fanout to 8, which repair already keeps.
set max_fanout {}

# ROUTING ESTIMATE
set layer_adjustments {{Metal2 0.65} {Metal3 0.5} {Metal4 0.15} {Metal5 0.15}}

# CLOCK TREE
# Trunk and branches run on Metal4 and Metal5 at double width and spacing, leaves on the signal layers.
# Liberty's fanout limit of 8 holds on clock nets too, so no driver of the tree has more loads.
set tree_layers Metal4-Metal5
set tree_rule {-width *2 -spacing *2}
set tree_rc_layers {Metal4 Metal5}
set tree_clocks {clk apb_clk}
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_pins {A X}
set clock_gate_pins {{sg13g2_slgcp_1 CLK GCLK}}
set gate_sizes {sg13g2_slgcp_1}           ;# the kit's one gate with a test enable
set leaf_size 8
set tree_fanout 8
set gate_fanout 2
set trunk_buffer sg13g2_buf_8
set trunk_step 800                      ;# um between trunk repeaters
set tree_slew_target {0.17 0.10}        ;# ns at the slow corner for leaf drivers and the rest, under the SDC's limit of 0.20
set port_register_spread 0.3            ;# ns, from the mean arrival at every corner

# The estimator's updates reach the lane accumulators across the die and missed setup by 0.45 ns at
# global route with the accumulators on time. Their gates are set late, since paths out of the
# accumulators had 0.32 ns to spare in release 1.2 and the gates take nothing else. At 0.25 ns,
# run release-13's routed layout gave the accumulators 0.156 ns after the estimator's update
# registers, and two updates missed setup by 0.06 and 0.01 ns, while the paths out of the
# accumulators had 0.35 ns to spare: so 0.35 ns.
set gate_skew {
  g_lane*/u_offset_gate/gate 0.35
  g_lane*/u_skew_gate/gate   0.35
}
# The path from lane_busy through the pick to the select registers is the tightest port path, and
# the select registers' paths to sel_phase had over 1 ns to spare, so the selector is 0.1 ns late.
# Pads come in steps of about 0.1 ns, so a larger skew needs two pads, which would put the select
# registers near the edge of the 0.3 ns spread.
set region_skew {selector 0.1}

# TIMING REPAIR
# In run release-12 the tightest path lost 60 ps from the repair after the tree to the routed
# layout, and the repair had stopped at its margin of 0.03 ns. With a margin of 0.1 ns, the same
# run, built again, left the tree stage at +0.102 ns and was routed at -0.001 ns (estimator to lane
# accumulator), so the margin must exceed that loss of 0.103 ns.
set setup_margin 0.15                   ;# ns
set hold_margin 0.05                    ;# ns

# ROUTING
set diode_cell sg13g2_antennanp
# Plain fill only, because the decap cells break Metal1 spacing (M1.b) next to routed wires.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $platform/rcx_patterns.rules
# Sign-off's capacitance scale at each corner, from the kit's slow and fast extraction
set extraction_scale {slow 1.12 fast 0.88}
