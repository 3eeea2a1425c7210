# Setup slack of routed nets

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count
set nets_file $::env(NETS_FILE)
set slack_file $::env(SLACK_FILE)

# Read the slow corner and the final wires
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $::env(LAYOUT_DB)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $sdc_file

# Write the worst setup slack through each net's driver, in ps
set block [ord::get_db_block]
set input [open $nets_file]
set output [open $slack_file w]
set count 0
foreach name [split [read $input] "\n"] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "net_slack: FAIL no net $name"
    exit 1
  }
  set slack ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [$iterm getName]]
      set slack [get_property $pin slack_max]
    }
  }
  foreach bterm [$net getBTerms] {
    set slack [get_property [get_ports [$bterm getName]] slack_max]
  }
  if {$slack eq ""} {
    puts "net_slack: FAIL net $name has no driver"
    exit 1
  }
  if {$slack eq "INF" || $slack > 1e6} {
    set slack 1e6
  }
  puts $output "$name [format %.1f $slack]"
  incr count
}
close $input
close $output
puts "net_slack: slack of $count nets written to $slack_file"
