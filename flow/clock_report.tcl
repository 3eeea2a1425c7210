# Clock arrival report

# Read the arrival of the rising edge at one clock pin
# Returns the late arrival at the given scene, or an empty string when the edge
# does not reach the pin.
proc rising_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return $late
  }
  return ""
}

# Name the branch of the tree that drives a net
# The walk goes up through buffers and leaf clock gates until it meets a root gate
# or the clock port, and remembers every net it passes.
proc clock_branch {net} {
  global branch_of_net root_gates root_gate_cell
  set passed {}
  set branch ""
  while {$branch eq ""} {
    if {[info exists branch_of_net([$net getName])]} {
      set branch $branch_of_net([$net getName])
      break
    }
    lappend passed [$net getName]
    if {[llength [$net getBTerms]] > 0} {
      set branch free
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set branch unknown
      break
    }
    foreach gate $root_gates {
      if {[$driver getName] eq "$gate.$root_gate_cell"} {
        set branch [string map {u_ "" _gate ""} $gate]
      }
    }
    if {$branch ne ""} {
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      set branch unknown
      break
    }
    set net [$input getNet]
  }
  foreach name $passed {
    set branch_of_net($name) $branch
  }
  return $branch
}

proc arrival_line {clock scene group arrivals} {
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [format "%-6s %-6s %-12s %6d %9.1f %9.1f %9.1f %9.1f" $clock $scene $group \
    [llength $arrivals] $low $mean $high [expr {$high - $low}]]
}

# Report insertion delay and skew of every clock at every scene
# Registers and SRAM clock pins are counted apart, and the registers once more by the
# branch of the tree that clocks them. Skew is the spread of the late arrivals.
proc report_clock_arrivals {file_name} {
  global branch_of_net
  array unset branch_of_net
  set block [ord::get_db_block]
  set channel [open $file_name w]
  puts $channel [format "%-6s %-6s %-12s %6s %9s %9s %9s %9s" \
    clock scene sinks count min_ps mean_ps max_ps skew_ps]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      set inst [$block findInst [get_full_name [$pin instance]]]
      set iterm [$inst findITerm [lindex [split $name /] end]]
      if {[[$inst getMaster] isBlock]} {
        lappend pins $name srams
      } else {
        lappend pins $name "registers [clock_branch [$iterm getNet]]"
      }
    }
    foreach scene [sta::scenes] {
      set scene_name [$scene name]
      set groups [dict create]
      foreach {name kind} $pins {
        set arrival [rising_arrival $name $clock_name $scene_name]
        if {$arrival eq ""} {
          continue
        }
        dict lappend groups [lindex $kind 0] $arrival
        if {[llength $kind] > 1} {
          dict lappend groups "  [lindex $kind 1]" $arrival
        }
      }
      set kinds [lsort [dict keys $groups]]
      foreach group [concat [lsearch -all -inline -not $kinds " *"] [lsearch -all -inline $kinds " *"]] {
        set line [arrival_line $clock_name $scene_name [string trim $group] [dict get $groups $group]]
        puts $channel $line
        puts "clocks: $line"
      }
    }
  }
  close $channel
}
