# Engine top settings

# Hardened blocks
# The stages up to detailed placement read the placed channel's views, the tree and route stages
# the views of the channel with its tree, and the ECO round and hand-off the routed channel's.
# The abstracts must be the same, because the database keeps the first.
set channel_views [file join [file dirname $build_dir] remap_channel]
set placed_views $channel_views/place
set flow_stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : ""}]
if {$flow_stage in {floorplan scan pdn global_place block_pins scan_stitch scan_heads detail_place}} {
  set channel_views $placed_views
} elseif {$flow_stage in {cts cts_repair hold global_route detail_route}} {
  set channel_views $channel_views/tree
}
if {$flow_stage ne "" && [file exists $placed_views/remap_channel.lef]} {
  set placed [open $placed_views/remap_channel.lef]
  set later [open $channel_views/remap_channel.lef]
  if {[read $placed] ne [read $later]} {
    error "the channel's abstract in $channel_views differs from the placed one"
  }
  close $placed
  close $later
}
set block_lefs [list $channel_views/remap_channel.lef]
set block_libs [list WC $channel_views/remap_channel_WC.lib TC $channel_views/remap_channel_TC.lib \
  BC $channel_views/remap_channel_BC.lib]

# Outline
# Four channels stand in a row 8 um above the south edge with 10 um channels between
# them, and a strip of about 120 um along the north holds the top's own logic and its four
# SRAMs. The die follows the channel's abstract. With the 116.64 x 233.28 um channel:
#   width   2 x 8.064 + 4 x 116.64 + 3 x 10.08 = 512.928 um
#   height  8.064 + 233.28 + 120 = 361.34, rounded to 2.16 um rows and tracks = 360.72 um
# A strip of 72 um overflowed in global route (116,546, horizontal, at its centre): only M7
# passes over the partitions, so the buses to and from all four cross the strip on M2, M4, M6.
# The gap and margin are multiples of 48 nm, so each channel's M5 pins fall on this level's tracks.
set channel_gap 10.08
set south_margin 8.064
set north_strip 120.0
set core_margin 1.08
set max_channel_gap 12.0
set target_utilization {}
set lef [open [lindex $block_lefs 0]]
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $lef] -> channel_width channel_height]} {
  error "no SIZE in [lindex $block_lefs 0]"
}
close $lef
set die_width [expr {2 * $south_margin + 4 * $channel_width + 3 * $channel_gap}]
set die_height [expr {round(($south_margin + $channel_height + $north_strip) / 2.16) * 2.16}]

# Routing
set min_routing_layer M2
set max_routing_layer M7
set horizontal_pin_layer M4
set vertical_pin_layer M5
set supply_pin_layer M7

# Macros
set macro_halo 1.08
set pin_channel 8.64
set register_band 14.04
set dispatch_width 40.0
set macro_groups {
  channel {master remap_channel   pattern *channel* count 4}
  staging {master fakeram7_64x256 pattern *staging* count 2}
  return  {master fakeram7_64x256 pattern *return*  count 2}
}

# Pins
set pin_edges {
  north {clk_core host_*}
  south {m0_* m1_* m2_* m3_*}
  west  {rst_n scan_clk scan_en test_mode scan_in* scan_out*}
}

# Taps
set tap_distance 25

# Placement
# test_mode is free while the ports are buffered and repaired, because the resizer leaves every
# net under case analysis as it stands. Unbuffered, it reached the channels at 5.3 ns (SS).
set repair_held_ports {test_mode 0}

# The timing-driven mode rebuffers the nets into the channels' scan and media pins, which have
# no timing in the channel's view, and stops there (RSZ-2008). The engine places by wire length
# and routability alone, and repair follows.
set timing_driven_placement 0
set routability_driven_placement 1
set place_density 0.55

# Scan
set scan_chains 4
# The top's own chains use ports 16 to 19. Each partition chain ends on one of the top's flops
# next to the west edge. No chain ends on a reset register.
set scan_pin_edge west
set scan_port_offset 16
set scan_end_excludes {*u_reset_pipeline.*}
set scan_chain_heads {scan_head_q*}
set scan_lockup_cell DLLx1_ASAP7_75t_L


# Clock leaves more than this many ps after the mean of the top's registers at the tree stage take
# their clock from higher up the tree (flow/scripts/cts.tcl)
set far_leaf_margin 20

# Hold and the host port window
# A host input's hold in shift at FF and its setup in func at SS share one window, because both
# count from a reference register's clock pin with the corner's derate on both clock latencies and
# no reconvergence credit. The flow's own hold repairs keep the resizer's choice of buffer, because
# barred from RVT and LVT it strings up to 15 BUFx6f SLVT on a host input, where the setup repair
# has already made the critical paths' buffers SLVT, and setup then misses by 64.5 ps. The ECO
# round's hold buffers are SLVT. HB1xp67 SLVT takes 18.4 ps at WC (Liberty, mid load), 19.4 with
# the 5% derate, counted as 20, against 40 for the LVT cell. Counted as 25, the touch steps leave
# host inputs 17 to 21 ps short of hold in shift at FF, two buffers' worth, for want of setup
# slack, while their setup at SS still has 33.5 to 39.9 ps clear.
set hold_buffer_slvt 0
set eco_hold_buffer HB1xp67_ASAP7_75t_SL
set eco_hold_buffer_slow_delay 20
set eco_mend_buffers {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}

# The ECO round makes every buffer between a host input and its registers SLVT, in the setup step
# and again after the hold step's repair, so that the shift step's SLVT hold buffers find the func
# setup slack that they need. Without the swap, 250 to 310 host endpoints go without their hold
# buffers and miss hold in shift at FF.
set eco_fast_port_inputs {host_*}

# On leaves whose earliest host port register lies more than 30 ps before the mean arrival of the
# top's registers, the port registers take a buffer of their own in the ECO round's setup step
# (sign-off allows 41.7 ps)
set eco_port_skew_ports {host_*}
set eco_port_skew_bound 30

# The last shift hold repair keeps 6 ps in hand, because once its nets are routed sign-off reads
# hold in shift at FF about 5 ps below the flow's timer at BC
set eco_touch_shift_margin 6

# Clock gates whose enable has less than 30 ps of setup slack in the ECO round take the SLVT cell
# host_rdata_ready enables the read pin groups' gates, whose clock pins sit 146 ps ahead of the
# port reference register at SS, and the RVT gate's setup time is 60 to 68 ps there against 34 to
# 49 ps for the SLVT one (Liberty, SS). A margin of 10 ps is too small, because a gate can lose 15
# to 20 ps after the setup step and then miss by up to 7.7 ps with the RVT cell.
set eco_fast_clock_gates 1
set eco_fast_clock_gate_margin 30

# Slew margin of the ECO round's repair
# With a margin of 10%, two inverters that drive the staging SRAMs' write data pins read 320.2 ps
# in sign-off's extraction, over the 320 ps limit.
set eco_slew_margin 20

# Setup repair on the routed database ahead of the touch steps (see flow/scripts/eco.tcl)
set eco_touch_setup 1

# Setup repair once the touch steps are routed: delay of the gated branches that still miss setup,
# and sizing of the paths still short, routed in detail again (see flow/scripts/eco.tcl)
set eco_late_setup 1

# The ECO round's setup step splits each trunk net with a load over 288 ps of slew at WC, 10%
# under sign-off's 320 ps, halfway along each of its branches (see flow/scripts/eco.tcl)
set eco_trunk_slew_limit 288

# Small hold buffer for hold in shift where the usual one costs too much func setup
# The host inputs' capture registers need a few ps of hold in shift at FF and have about 25 ps of
# setup at SS, less than the 40 ps of an HB1xp67. A BUFx2 SLVT gives about 9 ps at FF for 16 at SS.
set eco_small_hold_buffer BUFx2_ASAP7_75t_SL
set eco_small_hold_buffer_slow_delay 16
