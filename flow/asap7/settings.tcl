set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  lappend slow_libs \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# Hold is repaired and reported at the fast corner from the clock tree on.
set fast_libs {}
foreach vt {LVT RVT SLVT} {
  lappend fast_libs \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
set layer_rc $platform/setRC.tcl
set library_messages $platform/liberty_suppressions.tcl

# FLOORPLAN
set site asap7sc7p5t
set utilization 0.52
set growth 1.04                         ;# measured 1.02 from floorplan to routed repair
set aspect 0.95                         ;# height over width
# Core and notch at RTL freeze, for a die of 139.266 x 132.840 um
set frozen_outline {137.106 130.680 46.440 33.210}
# The scan twin of each flop, for sizing the core before the flops are replaced.
set scan_twins {DFFHQNx1_ SDFHx1_ DFFHQNx2_ SDFHx2_ DFFHQNx3_ SDFHx3_}
set core_margin 1.08
set track_script $platform/openRoad/make_tracks.tcl
set pin_layer_across M4                 ;# pins on the west and east edges
set pin_layer_along M5                  ;# pins on the north and south edges
set pin_length 0.192
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tie_cells {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L}
set remove_abc_buffers 0

# POWER GRID
set power_pins {VDD}
set ground_pins {VSS}
set rail_layers {M1 M2}
set rail_width 0.018
# Straps as layer, width, spacing, pitch, offset. M8 and M9 reach the outer edges, where the chip's mesh joins ours.
# The block draws about 2.2 W/mm2 and is fed from its edges alone, so M8 and M9 are as dense as
# the kit's 2 um width limit allows. Straps of 1.6 um at a 21.6 um pitch dropped 5% at signoff.
set straps {
  {M5 0.216 0.12 10.8 0.300}
  {M6 0.288 0.096 10.8 0.513}
  {M8 2.0 0.7 5.4 1.0}
  {M9 2.0 0.7 5.4 1.0}
}
set edge_layers {M8 M9}
# Layer pairs joined by vias, with a cut pitch where the stock arrays break the kit's spacing.
# The stacks from M5 to M8 have at most six rows of cuts, because their M6 pads may be no
# taller than 0.64 um (M6.W.2).
set grid_connects {
  {M1 M2 {}}
  {M2 M5 {}}
  {M5 M6 {}}
  {M5 M8 {0.078 0.078} {-max_rows 6}}
  {M8 M9 {0.114 0.114}}
}

# PLACEMENT
set signal_layers [config_value MIN_ROUTING_LAYER]-[config_value MAX_ROUTING_LAYER]
set clock_layers [config_value MIN_CLK_ROUTING_LAYER]-[config_value MAX_ROUTING_LAYER]
set port_buffer BUFx2_ASAP7_75t_L
# Soft blockage between the lane bands and the crossbar, as fractions of the die (left bottom right top)
set channel {}
set place_density 0.62
set vt_swap {_SL _L}
# SLVT is held below the limit of 0.32 with room for the cells that the clock tree and timing repair add.
set vt_share_max 0.32
set vt_share_target 0.28

set max_wire_length {}
# The kit's Liberty has no fanout limit, and the placement estimate let nets of up to 77 loads
# pass. In run release-12 the widest, 77 loads across a lane band on a BUFx10, read 29 pins over
# the slew limit once routed (the ECO split it). Placement repair therefore splits nets above 64 loads.
set max_fanout 64

# ROUTING ESTIMATE
set layer_adjustments {{M2 0.5} {M3 0.4} {M4 0.25} {M5 0.25} {M6 0.2} {M7 0.2}}

# CLOCK TREE
# Trunk and branches run on M5 and M6, leaves on the signal layers. The kit allows no width between
# the minimum and five times it (LEF58_WIDTHTABLE), so the trunk rule doubles the spacing alone.
set tree_layers M5-M6
set tree_rule {-spacing *2}
set tree_rc_layers {M5 M6}
set tree_clocks {clk apb_clk}
set tree_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set tree_pins {A Y}
set clock_gate_pins {{ICGx*_ASAP7_75t_* CLK GCLK}}
set gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
set leaf_size 20                        ;# registers per leaf driver, about 25 fF with the wire
set tree_fanout 10
set gate_fanout 2
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_step 40                       ;# um between trunk repeaters
set tree_slew_target {70 45}           ;# ps at SS for leaf drivers and the rest, under the SDC's clock-path limit of 85
set port_register_spread 44             ;# ps, 5% of the clk period, from the mean arrival at every corner

# Skew of a gate's registers after the free registers of their region, as gate pattern and skew
set gate_skew {}
# Skew of a region's free registers after the latest region, as region and skew
set region_skew {}
# Pads are about 18 ps, and the regions' means lie within a few ps of each other once the gates are
# sized. At half a pad the regions took pads in turn, and the stage ended with the lane band 17 ps
# early, 33 ps more insertion and the port registers within 32 ps of the mean.
set pad_fraction 0.6

# TIMING REPAIR
set setup_margin 5                      ;# ps
# Routing moves the clock arrivals by a few ps after repair. Input ports get 20 ps more
# in the SDC, because their budgets count from the mean arrival.
set hold_margin 10                      ;# ps

# ROUTING
# ASAP7 has no antenna rules.
set diode_cell {}
# Fill takes the implant of its neighbours, so each Vt has its own. Decap is left out, because its
# Metal1 shapes sit too close to routed wires.
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set rcx_rules $platform/rcx_patterns.rules
# Sign-off extracts ASAP7 with one set of rules at every corner
set extraction_scale {slow 1.0 fast 1.0}
