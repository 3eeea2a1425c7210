# Stage figures

# Count cells, area and threshold flavours
# Taps and fill are left out of the cell count and the SLVT share, and counted in
# the utilization, as sign-off counts them.
proc cell_figures {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set other_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      set other_area [expr {$other_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  return [dict create cells $cells slvt $slvt cell_area $cell_area \
    utilization [expr {100.0 * ($cell_area + $other_area) / $core_area}] \
    slvt_share [expr {100.0 * $slvt / $cells}]]
}

# Print and keep one line of figures for a stage
proc report_stage_figures {stage} {
  set figures [cell_figures]
  set line [format "%-12s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %6.1f ps  cells %6d  cell area %7.1f um2  utilization %4.1f%%  SLVT %4.1f%%" \
    $stage [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
    [dict get $figures cells] [dict get $figures cell_area] [dict get $figures utilization] \
    [dict get $figures slvt_share]]
  puts "figures: $line"
  file mkdir $::run_dir/reports
  set channel [open $::run_dir/reports/figures.txt a]
  puts $channel $line
  close $channel
}

# Count the violations in a router report
proc report_router_violations {stage report_file} {
  set channel [open $report_file]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  puts "$stage: $count router violations"
}
