# Quad clock insertion report

# Print the clock arrival at each slot's clock pins and at the top's registers
# A slot pin's arrival is read at the pin itself. The slot's internal registers then follow by
# the model's insertion delay, which the line gives beside it, and the interface registers of a
# slot should arrive near that. Each line gives the corner, the clock, the place and the
# shortest, mean and longest arrival in ps.
proc pin_arrival {pin corner clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc arrival_line {corner clock place pins} {
  set times {}
  foreach pin $pins {
    set time [pin_arrival $pin $corner $clock]
    if {$time eq ""} {
      error "clocks: no rising arrival of $clock at $pin"
    }
    lappend times $time
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set line [format "clocks: %-5s %-5s %-34s %8.1f %8.1f %8.1f  (%d pins)" $corner $clock $place \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [llength $times]]
  puts $line
  return $mean
}

proc report_clock_insertion {} {
  global slot_master slot_libs
  set block [ord::get_db_block]
  set groups [register_groups]
  foreach corner {slow fast} role {slow fast} {
    foreach clock {clk pclk} {
      lassign [slot_insertion [dict get $slot_libs $role] $clock] shortest longest inside
      set slots {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $slot_master} {
          lappend slots $inst
        }
      }
      foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slots] {
        set name [$inst getName]
        set pin_mean [arrival_line $corner $clock "$name/$clock" [list $name/$clock]]
        puts [format "clocks: %-5s %-5s %-34s %8.1f          (pin plus the model's %.1f)" $corner $clock \
          "$name registers inside" [expr {$pin_mean + $inside}] $inside]
        # The registers of this slot, on the branch that the slot's leaf drives
        regexp {(\d+)\D*$} $name -> index
        if {$clock eq "clk" && [dict exists $groups $index]} {
          arrival_line $corner $clock "$name registers" \
            [lmap register [dict get $groups $index] {string cat [$register getName] /CLK}]
          set scan_pins {}
          foreach register [dict get $groups $index] {
            if {[$register findITerm SI] ne "NULL"} {
              lappend scan_pins [$register getName]/CLK
            }
          }
          if {[llength $scan_pins]} {
            arrival_line $corner $clock "$name scan flops" $scan_pins
          }
        }
      }
      set latches {}
      foreach inst [$block getInsts] {
        if {[string match DLL* [[$inst getMaster] getName]]
            && [pin_arrival "[$inst getName]/CLK" $corner $clock] ne ""} {
          lappend latches "[$inst getName]/CLK"
        }
      }
      if {[llength $latches]} {
        arrival_line $corner $clock "lock-up latches" $latches
      }
    }
  }
}

# Run alone on a built stage
if {[info exists ::env(CLOCK_STAGE)]} {
  source [file join [file dirname [info script]] settings.tcl]
  source [file join [file dirname [info script]] slot_insertion.tcl]
  define_corners slow fast
  foreach liberty $liberty_files {
    read_liberty -corner slow $liberty
  }
  foreach liberty $fast_liberty_files {
    read_liberty -corner fast $liberty
  }
  read_db $run_dir/$::env(CLOCK_STAGE).odb
  set ::clock_tree_built 1
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  if {[file exists $run_dir/$::env(CLOCK_STAGE).spef]} {
    read_spef -corner slow $run_dir/$::env(CLOCK_STAGE).spef
    read_spef -corner fast $run_dir/$::env(CLOCK_STAGE).spef
  } else {
    estimate_parasitics -placement
  }
  report_clock_insertion
}
