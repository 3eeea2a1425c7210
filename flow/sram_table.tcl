# Per-SRAM timing

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

proc fail {text} {
  puts "sram_table: FAIL $text"
  exit 1
}

proc format_slack {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.2f $value]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# Check the inputs
set expected_srams [setting_from_env SRAM_TABLE_SRAMS ""]
if {[llength $expected_srams] == 0} {
  fail "SRAM_TABLE_SRAMS names no SRAM"
}
set db_file $run_dir/final.odb
set drop_sram [setting_from_env SRAM_TABLE_DROP ""]
set copy_file [setting_from_env SRAM_TABLE_COPY ""]
if {![file isfile $db_file]} {
  fail "missing database $db_file"
}

# Write a copy of the database without one SRAM
# The table's own test reads such a copy to see the check of missing SRAMs fail.
if {$drop_sram ne ""} {
  if {$copy_file eq ""} {
    fail "SRAM_TABLE_DROP is set without SRAM_TABLE_COPY"
  }
  read_db $db_file
  set dropped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[plain [$inst getName]] eq $drop_sram} {
      odb::dbInst_destroy $inst
      incr dropped
    }
  }
  if {$dropped != 1} {
    fail "no instance $drop_sram in $db_file"
  }
  file mkdir [file dirname $copy_file]
  write_db $copy_file
  puts "sram_table: $copy_file written without $drop_sram"
  exit 0
}

set corner [setting_from_env SRAM_TABLE_CORNER slow]
switch $corner {
  slow {set corner_libraries $liberty_files}
  fast {set corner_libraries $fast_liberty_files}
  default {fail "SRAM_TABLE_CORNER is $corner, not slow or fast"}
}
set report_file [setting_from_env SRAM_TABLE_REPORT ""]
if {$report_file eq ""} {
  fail "SRAM_TABLE_REPORT is not set"
}
set spef_file $run_dir/final.spef
foreach path [list $spef_file $sdc_file {*}$corner_libraries] {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
}
set mode [file rootname [file tail $sdc_file]]
puts "sram_table: $mode at the $corner corner on $db_file"

# Read one corner and the layout
foreach liberty $corner_libraries {
  read_liberty $liberty
}
read_db $db_file

# Check the SRAMs against the expected list
set block [ord::get_db_block]
set found_srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend found_srams [plain [$inst getName]]
  }
}
set missing {}
foreach name $expected_srams {
  if {[lsearch -exact $found_srams $name] < 0} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  fail "$db_file lacks [join $missing {, }]"
}
foreach name $found_srams {
  if {[lsearch -exact $expected_srams $name] < 0} {
    fail "$db_file holds SRAM $name, which is not on the expected list"
  }
}

# Write the netlist for the hold cell classes
set netlist_file [setting_from_env SRAM_TABLE_NETLIST ""]
if {$netlist_file ne ""} {
  file mkdir [file dirname $netlist_file]
  write_verilog -remove_cells [concat $tap_master $fill_cells] $netlist_file
  puts "sram_table: netlist written to $netlist_file"
}

# Read the wires and the constraints
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no count of partially annotated drivers in: $annotation"
}
if {$partial > 0} {
  fail "$partial drivers with partial parasitics"
}
set period [get_property [get_clocks clk] period]

# Time the whole block
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
puts "sram_table: $mode $corner worst setup [format_slack $setup_wns] ps, worst hold [format_slack $hold_wns] ps"

# Find the clock of every register clock pin
# A write-only clock pin, such as a register file's wclk, launches nothing and is not among them.
set register_clocks [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set register_clocks [get_full_name $pin] [get_name $clock]
  }
}

# Find the clock gate of an SRAM clock pin
# The walk goes up through buffers and inverters to the first clock gate. That gate is the SRAM's
# own only when everything it clocks, through buffers, is an SRAM clock pin.
proc own_gate {iterm} {
  global clock_gate_pattern
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match $clock_gate_pattern $master]} {
      break
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL"} {
    return ""
  }
  set pending [list [[$driver findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal]} {
        continue
      }
      set inst [$sink getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        return ""
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $driver
}

# Sum the hold cells' delays along a path
proc hold_cell_delay {path} {
  set total 0.0
  set cells 0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"
        && [regexp {^hold\d+$} [get_full_name [$pin instance]]]} {
      set total [expr {$total + $arrival - $previous}]
      incr cells
    }
    set previous $arrival
  }
  return [list $cells $total]
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count % 2} {
    return [lindex $values [expr {$count / 2}]]
  }
  return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "session $mode $corner period [format %.2f $period]"
puts $report "block setup [format_slack $setup_wns] hold [format_slack $hold_wns]"

# Report each SRAM
set sram_count 0
foreach inst [lsort -command {apply {{a b} {string compare [plain [$a getName]] [plain [$b getName]]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain [$inst getName]]
  puts $report "sram $name [[$inst getMaster] getName]"
  set cell [get_cells -quiet [$inst getName]]
  if {$cell eq ""} {
    fail "the timer finds no cell $name"
  }

  # Sort its pins
  set clock_pins {}
  set inputs {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    }
  }

  # Report every input pin with its worst paths
  set pins_of_clock [dict create]
  set clock_of_pin [dict create]
  foreach pin $inputs {
    set clock_pin none
    set start none
    set hold_cells 0
    set hold_delay 0.0
    set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] > 0} {
      set path [lindex $paths 0]
      set endpoint_clock_pin [get_property $path endpoint_clock_pin]
      if {$endpoint_clock_pin ne "" && $endpoint_clock_pin ne "NULL"} {
        set clock_pin [plain [get_full_name $endpoint_clock_pin]]
        dict lappend pins_of_clock $clock_pin $pin
        dict set clock_of_pin $clock_pin [get_name [get_property $path endpoint_clock]]
      }
      set start [plain [get_full_name [get_property $path startpoint]]]
      lassign [hold_cell_delay $path] hold_cells hold_delay
    }
    puts $report [format "input %s clock %s setup %s hold %s start %s hold_cells %d hold_delay %.2f" \
      [plain [get_full_name $pin]] $clock_pin [format_slack [get_property $pin slack_max]] \
      [format_slack [get_property $pin slack_min]] $start $hold_cells $hold_delay]
  }

  # Report every clock pin with its gate, its launching registers and the paths out
  foreach pin $clock_pins {
    set pin_name [plain [get_full_name $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set gate [own_gate $iterm]
    set gate_name none
    set gate_setup none
    set gate_hold none
    if {$gate ne ""} {
      set gate_name [plain [$gate getName]]
      set enable [get_pins "[$gate getName]/ENA"]
      set gate_setup [format_slack [get_property $enable slack_max]]
      set gate_hold [format_slack [get_property $enable slack_min]]
    }
    puts $report [format "clock %s late %s early %s gate %s gate_setup %s gate_hold %s" $pin_name \
      [format_slack [get_property $pin arrival_max_rise]] [format_slack [get_property $pin arrival_min_rise]] \
      $gate_name $gate_setup $gate_hold]

    # Time the paths that start at the SRAM's clock
    set out_slack [dict create max none min none]
    foreach side {max min} {
      foreach path [find_timing_paths -path_delay $side -from $pin -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {[dict get $out_slack $side] eq "none" || $slack < [dict get $out_slack $side]} {
          dict set out_slack $side [format_slack $slack]
        }
      }
    }
    puts $report "output $pin_name setup [dict get $out_slack max] hold [dict get $out_slack min]"

    # Collect the registers of its own clock that launch into its inputs
    set arrivals {}
    set others 0
    if {[dict exists $pins_of_clock $pin_name]} {
      set seen [dict create]
      foreach start [get_fanin -to [dict get $pins_of_clock $pin_name] -flat -startpoints_only] {
        set start_name [get_full_name $start]
        if {[dict exists $seen $start_name]} {
          continue
        }
        dict set seen $start_name 1
        if {![dict exists $register_clocks $start_name]
            || [dict get $register_clocks $start_name] ne [dict get $clock_of_pin $pin_name]} {
          incr others
          continue
        }
        if {[get_property [$start instance] ref_name] in $macro_masters} {
          incr others
          continue
        }
        set arrival [get_property $start arrival_max_rise]
        if {[format_slack $arrival] eq "none"} {
          incr others
          continue
        }
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] > 0} {
      puts $report [format "launch %s registers %d others %d min %.2f median %.2f max %.2f" $pin_name \
        [llength $arrivals] $others [tcl::mathfunc::min {*}$arrivals] [median $arrivals] \
        [tcl::mathfunc::max {*}$arrivals]]
    } else {
      puts $report "launch $pin_name registers 0 others $others min none median none max none"
    }
  }
  incr sram_count
}
puts $report "end srams $sram_count"
close $report
puts "sram_table: $sram_count SRAMs written to $report_file"
