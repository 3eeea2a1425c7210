# Quad layout settings

# Design and inputs
set design regnitz_rrg_quad
set flow_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set netlist [setting_from_env NETLIST $flow_root/build/synth/quad/regnitz_rrg_quad.v]
# The top is built against the 1.3 GHz grade and signed off in both
set sdc_file [setting_from_env SDC_FILE $flow_root/constraints/regnitz_rrg_quad_1300_func.sdc]
set run_dir [setting_from_env RUN_DIR $flow_root/build/flow/quad]
set thread_count [setting_from_env THREADS 4]

# The slot: the hardened block's abstract and timing models
set slot_master regnitz_rrg
set slot_lef [setting_from_env SLOT_LEF $flow_root/views/regnitz_rrg_2_0.lef]
set slot_libs [dict create \
  slow [setting_from_env SLOT_LIB_SLOW $flow_root/views/regnitz_rrg_2_0_slow.lib] \
  fast [setting_from_env SLOT_LIB_FAST $flow_root/views/regnitz_rrg_2_0_fast.lib] \
  typical [setting_from_env SLOT_LIB_TYPICAL $flow_root/views/regnitz_rrg_2_0_typical.lib]]

# Kit views
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

proc corner_libraries {corner role} {
  global lib_dir slot_libs
  set files {}
  foreach vt {LVT SLVT} {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend files [dict get $slot_libs $role]
  return $files
}
set liberty_files [corner_libraries SS slow]
set fast_liberty_files [corner_libraries FF fast]

# Floorplan
set site_name asap7sc7p5t
set row_height 0.27
set floorplan_file [setting_from_env QUAD_FLOORPLAN $flow_root/flow/quad/floorplan_quad.tcl]
source $floorplan_file

set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 20

set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_pitch 0.576
set pin_depth 0.084

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set blocked_layers {M1 M2 M3 M4 M5 M6 M7}

# Power grid
# The top's own rows carry the block's rails and M8 straps and M9 straps in the gaps and
# margins. The chip's bump pads, drawn on the pad layer, feed both the top's straps and the
# slots' strap pins.
set power_net VDD
set ground_net VSS
set rail_width 0.018
set m8_width 0.144
set m8_pitch 0.54
set m9_width 1.6
set m9_pitch 5.4
set stack_columns 2
set stack_cut_pitch 0.078
set stack_excluded_vias {^M6_M5$}
set m8_m9_cut_pitch 0.114
set grid_clearance {M8 1.08 M9 0.0}

# Bump array of the chip, die coordinates in um
# A VDD bump stands at (25, 25) from the nominal origin of the first slot, every 40 um in x and
# 42.5 um in y, VDD and VSS alternating like a chessboard. Each pad is 16 um square.
set bump_origin [list [expr {[lindex $slot_nominal_x 0] + 25.0}] [expr {$slot_y + 25.0}]]
set bump_pitch {40.0 42.5}
set pad_size 16.0
set pad_layer Pad

# Scan
# Every flop without a reset swaps to its scan twin, and the reset synchronizer stays off the
# chains. Chain 0 holds only the slots' pclk flops, so the top's flops share the core chains.
set scan_swap_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_enable_port scan_enable
set scan_sync_prefix u_core_reset.
set scan_chain_count 16
set scan_core_chains {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set scan_buffer BUFx4_ASAP7_75t_L
# A link longer than scan_link_length um leaves its flop through a buffer, so that the flop's
# functional load does not carry the wire.
set scan_link_length 25
set scan_enable_fanout 24

# Placement
# A lock-up latch stands within lockup_latch_reach um west of the slot pin that it drives.
set lockup_latch_pattern DLL*
set lockup_latch_reach 12.0
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set place_density 0.5
set report_path_count 20

# Placement repair
set port_buffer BUFx2_ASAP7_75t_L
set case_analysis_ports {scan_mode scan_enable}
set slvt_cells {*_ASAP7_75t_SL}
set place_slew_margin 20
set place_cap_margin 20
set place_setup_margin 20

# Clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_slew 60
set root_clock_port clk
# Plain and scan flops both count as registers.
set register_pattern {^(DFF|ASYNC_DFF|SDF)}
# A register whose name holds g_port[s] belongs to slot s, any other to the nearest slot.
set register_slot_pattern {^g_port\\?\[(\d+)\\?\]}
set register_root_buffer BUFx4_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L
set delay_stage 17.5
set delay_rounds 3
set trunk_max_skew 10
set register_max_skew 15
set cts_setup_margin 15
set cts_hold_margin 5
set reset_select_cell u_core_reset.u_bypass_select
set removal_margin 70
set removal_rounds 4
set removal_cell HB2xp67_ASAP7_75t_L
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Routing
set route_layer_adjustment 0.25
set route_setup_margin 5
set route_hold_margin 8

# Routed repair and fill
set extraction_rules $platform_dir/rcx_patterns.rules
set eco_setup_margin 0
set eco_hold_margin 10
# The SDC's hold uncertainty of both clocks, and the reserve added to it at the slots' clock pins
set clock_hold_uncertainty 8
set slot_hold_reserve 15
set eco_rounds 3
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
