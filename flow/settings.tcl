# Layout settings

# Design and inputs
set design regnitz_rrg
set flow_root [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set netlist [setting_from_env NETLIST $flow_root/build/synth/regnitz_rrg.v]
# The layout is built against the 1.3 GHz grade and signed off in both
set sdc_file [setting_from_env SDC_FILE $flow_root/constraints/regnitz_rrg_1300_func.sdc]
set run_dir [setting_from_env RUN_DIR $flow_root/build/layout]
set thread_count [setting_from_env THREADS 4]

# Libraries at the slow corner
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x64 fakeram7_64x28 fakeregfile_64x64}
set liberty_files {}
foreach vt {LVT SLVT} {
  lappend liberty_files \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach master $macro_masters {
  lappend liberty_files $lib_dir/$master.lib
}

# Libraries at the fast corner
# The SRAM views exist at one corner only and serve both.
set fast_liberty_files {}
foreach vt {LVT SLVT} {
  lappend fast_liberty_files \
    $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
foreach master $macro_masters {
  lappend fast_liberty_files $lib_dir/$master.lib
}

# Libraries at the typical corner, for the power views
set typical_liberty_files {}
foreach vt {LVT SLVT} {
  lappend typical_liberty_files \
    $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach master $macro_masters {
  lappend typical_liberty_files $lib_dir/$master.lib
}

# Floorplan
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.27

# The core margin and the macro rows step in 2.16 um, the least common multiple of the site,
# row and track pitches, so that their edges fall on all of them. Macro columns step in
# 0.432 um, which the sites and the M4/M5 tracks share.
set placement_grid 2.16
set macro_step_x 0.432

set ring_sram_pattern {*ring*}
set macro_halo_x 1.08
set macro_halo_y 2.16
set west_channel 12.96
set macro_channel 10.8
set macro_row_gap 2.16
# Two macro pin edges that face each other keep facing_channel um of logic between them. The
# core in front of a pin group, pin_front_depth um deep from the core edge, holds no macro.
set facing_channel 30.0
set pin_front_depth 21.6

set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 20

set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_pitch 0.576
set pin_depth 0.084

# Outline, pins and macro places
# Each outline has a description in flow/floorplans, chosen by FLOORPLAN: wide is release 1.3's
# block, tall_a and tall_b are the two candidates of the tall derivative.
set floorplan_name [setting_from_env FLOORPLAN tall_b]
set floorplan_file $flow_root/flow/floorplans/$floorplan_name.tcl
if {![file exists $floorplan_file]} {
  error "settings: no floorplan description $floorplan_file"
}
source $floorplan_file

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set grid_layers {M8 M9}

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.018
set m8_width 0.144
set m8_macro_width 0.23
set m8_pitch 0.54
set m8_spacing_min 0.04
set m8_join_gap 0.05
set m9_width 1.7
set m9_pitch 5.4
# The M9 offset puts a strap of each net over every register file, whose stacks carry the most
# current, and the ground strap over the middle of the two at the east edge, where the drop
# peaks. The straps are as wide as the 1.0 um spacing of wide M9 allows.
set m9_offset 2.78
set stack_columns 2
set stack_cut_pitch 0.078
set stack_excluded_vias {^M6_M5$}
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Scan
set scan_chain_count 16
set scan_swap_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set sync_first_stage first_stage
set scan_core_clock clk
set scan_apb_clock pclk
set scan_enable_port scan_enable
set scan_enable_fanout 24
set scan_buffer BUFx4_ASAP7_75t_L
# A scan link longer than scan_link_length (um) is buffered beside its flop, and a buffer drives
# at most scan_link_span of wire. At 50 um the unbuffered links cost functional paths from the
# same outputs 28 ps of setup after the clock tree.
set scan_link_length 25
set scan_link_span 100
set buffer_patterns {BUF* HB*}
set clock_gate_pattern ICG*
set tie_low_pattern TIELO*

# Spare cells
# The clusters start on a grid over the core and move, in spare_rounds rounds, to the middle of
# their share of the logic area. A trial placement marks that area out: the 2.16 um bins where
# it puts spare_trial_cells cells or more into a bin and its eight neighbours, widened by
# spare_trial_margin um. Every flop of the final layout must lie within spare_flop_distance um
# of a cluster's centre. Spares keep spare_clearance um from the clock gate spots that
# placement fixes later.
set spare_prefix spare_
set spare_cluster_count 40
set spare_rounds 12
set spare_trial_cells 20
set spare_trial_margin 12.0
set spare_flop_distance 20.0
set spare_clearance 6.0
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_mix {
  inv INVx2_ASAP7_75t_L 2
  buf BUFx4_ASAP7_75t_L 1
  nand2 NAND2x1_ASAP7_75t_L 2
  nand3 NAND3x1_ASAP7_75t_L 1
  nor2 NOR2x1_ASAP7_75t_L 2
  nor3 NOR3x1_ASAP7_75t_L 1
  and2 AND2x2_ASAP7_75t_L 2
  or2 OR2x2_ASAP7_75t_L 2
  aoi21 AOI21x1_ASAP7_75t_L 2
  oai21 OAI21x1_ASAP7_75t_L 2
  ao22 AO22x1_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  xor2 XOR2x1_ASAP7_75t_L 1
  xnor2 XNOR2x1_ASAP7_75t_L 1
  flop DFFHQNx1_ASAP7_75t_L 2
}
# The revision tie pairs stand in one row beside the logic that reads them, each pair side by
# side and within spare_twin_distance um.
set spare_revision_cells {*u_revision.g_bit*}
set spare_twin_distance 3.0

# Placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set place_density 0.62
set report_path_count 20
set root_clock_port clk
set root_gates {u_pipe_gate u_bank0_gate u_bank1_gate u_intake_gate u_correlator_gate}
set root_gate_cell u_cell
set sram_gate_offset 3.0

# Placement repair
set port_buffer BUFx2_ASAP7_75t_L
set case_analysis_ports {scan_mode}
set slvt_cells {*_ASAP7_75t_SL}
set place_slew_margin 20
set place_cap_margin 20
set place_setup_margin 20

# Clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25
set clock_max_slew 60
set clock_cluster_size 24
set small_clock_buffer BUFx4_ASAP7_75t_L
set sram_clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sram_buffer_offset 2.0
# SRAM clock advance
# Each SRAM clock gate moves ahead by the delay that its SRAM's hold cells added at FF in release
# 2.0 (the largest on any input, from make sram-table, runs/rev22.rst), keeps
# sram_advance_setup_reserve ps of setup at SS at the inputs and at the gate's enable, and never
# passes its aim by more than sram_advance_overshoot ps.
set sram_hold_delay {
  u_symbol_intake.u_constellation.u_clock_gate.u_cell 66.0
  u_symbol_ring.g_memory[0].u_sram.u_clock_gate.u_cell 54.3
  u_symbol_ring.g_memory[1].u_sram.u_clock_gate.u_cell 37.3
  u_symbol_ring.g_memory[2].u_sram.u_clock_gate.u_cell 28.8
  u_symbol_ring.g_memory[3].u_sram.u_clock_gate.u_cell 30.6
  u_tap_memory.u_clock_gate.u_cell 36.1
  u_correlator.g_memory[0].u_memory.u_read_gate.u_cell 0.0
  u_correlator.g_memory[0].u_memory.u_write_gate.u_cell 56.0
  u_correlator.g_memory[1].u_memory.u_read_gate.u_cell 0.0
  u_correlator.g_memory[1].u_memory.u_write_gate.u_cell 55.3
  u_correlator.g_memory[2].u_memory.u_read_gate.u_cell 35.6
  u_correlator.g_memory[2].u_memory.u_write_gate.u_cell 43.1
  u_correlator.g_memory[3].u_memory.u_read_gate.u_cell 0.0
  u_correlator.g_memory[3].u_memory.u_write_gate.u_cell 49.0
}
set sram_advance_setup_reserve 25
set sram_advance_overshoot 5
set sram_advance_tap BUFx4_ASAP7_75t_L
set sram_advance_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_L}
set cts_setup_margin 15
set cts_hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Routing
set route_layer_adjustment 0.25
set macro_crossing_layer M6
set macro_crossing_adjustment 0.1
set route_setup_margin 5
set route_hold_margin 8

# Routed repair and fill
set extraction_rules $platform_dir/rcx_patterns.rules
# Sign-off reads hold about 4 ps worse than the flow's own extraction, and a top's flat timing
# reads a block's hold a few ps worse again, so the routed repair aims at 10 ps. Rerouting the
# repaired nets moved an APB input's hold from +10.1 to +2.6 ps, so the repair runs again on the
# new wires while they miss a margin. Aiming at 15 ps in one round took 1,008 hold cells and
# 11 ps of setup instead.
set eco_setup_margin 0
set eco_hold_margin 10
set eco_rounds 3
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
