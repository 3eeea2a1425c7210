# Netlist from a layout

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

# Check the arguments
if {![info exists ::env(LAYOUT_DEF)] || ![info exists ::env(NETLIST_OUT)]} {
  puts "write_netlist: FAIL set LAYOUT_DEF and NETLIST_OUT"
  exit 1
}
if {![file isfile $::env(LAYOUT_DEF)]} {
  puts "write_netlist: FAIL missing DEF $::env(LAYOUT_DEF)"
  exit 1
}

# Read the views and the layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
puts "write_netlist: reading $::env(LAYOUT_DEF)"
read_def $::env(LAYOUT_DEF)

# Write it without fill, taps and supplies
# Taps and fill have no function, and leaving them out keeps the simulators from needing models
# of physical-only cells.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST} || [string match DECAP* [$master getName]]} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "write_netlist: $::env(NETLIST_OUT) written, without [llength $physical] physical masters"
