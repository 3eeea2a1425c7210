# Power grid definition

# Connect the supply pins
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Build the core grid
# The M2 rails reach M9 through via stacks, because M9 is the first grid layer that
# crosses them.
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $grid_layers end]
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# Fill every gap between two rails with an M8 strap
# An M8 strap that covers a rail of the other net would cut that rail off from M9, so the
# straps stay between the rails, clear of the stacks' M8 landings on them.
set m8_offset [expr {$row_height / 2}]
set m8_spacing [expr {$m8_pitch / 2 - $m8_width}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset \
  -spacing $m8_spacing -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
# Keep the kit's generated V5 rule out of the stacks. Its 0.308 um cut spacing keeps signal
# vias single, so it gives one V5 cut where every other level has two; the fixed VIA56 arrays.
add_pdn_connect -grid core -layers {M2 M9} -max_columns $stack_columns -cut_pitch $stack_cut_pitch \
  -dont_use_vias $stack_excluded_vias
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Join the SRAM supply pins
# Their pins are horizontal M4 bars that reach M9 through via stacks. A macro grid clears the
# core straps from its macro, and pdngen drops every stack that an M8 strap of either net
# comes near, so each macro gets M8 straps of its own in line with the core straps, in the
# gaps whose straps clear all the bars. Over a macro no rail landing bounds them, so a strap
# that clears the bars at m8_macro_width takes that width, since the current of the SRAMs at
# the east edge crosses them to the straps under the bumps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $macro_masters [$master getName]] < 0} {
    continue
  }

  # Find the bars and the clearance that their stacks need on M8
  set bottom [expr {double([[$inst getBBox] yMin]) / $dbu}]
  set top [expr {double([[$inst getBBox] yMax]) / $dbu}]
  set flipped [expr {[lsearch {MX R180} [$inst getOrient]] >= 0}]
  set bars {}
  foreach mterm [$master getMTerms] {
    if {[lsearch {POWER GROUND} [$mterm getSigType]] < 0} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {$flipped} {
          set centre [expr {$top - $bottom - $centre}]
        }
        set height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
        lappend bars [list [expr {$bottom + $centre}] [expr {$height / 2 + $m8_spacing_min}]]
      }
    }
  }

  # The macro grids take no halo, so that the core straps run up to the macro edges.
  regsub -all {[][\\.*+?(){}|^$]} [$inst getName] {\\&} pattern
  set grid [string map {\\ {}} [$inst getName]]
  define_pdn_grid -name $grid -macro -instances [list "^$pattern\$"] -voltage_domains CORE \
    -halo {0 0 0 0}

  # Lay the straps that clear the bars
  set first_gap [expr {int(ceil(($bottom - $core_bottom) / $row_height))}]
  set last_gap [expr {int(floor(($top - $core_bottom) / $row_height)) - 1}]
  set strap_count 0
  set wide_count 0
  for {set gap $first_gap} {$gap <= $last_gap} {incr gap} {
    set y [expr {$core_bottom + ($gap + 0.5) * $row_height}]
    set width ""
    foreach candidate [list $m8_macro_width $m8_width] {
      set clear 1
      foreach bar $bars {
        lassign $bar centre clearance
        if {abs($centre - $y) < $clearance + $candidate / 2} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set width $candidate
        break
      }
    }
    if {$width eq ""} {
      continue
    }
    if {$width == $m8_macro_width} {
      incr wide_count
    }
    # Take the net of the core strap in the same gap
    set net [expr {$gap % 2 == 0 ? $ground_net : $power_net}]
    add_pdn_stripe -grid $grid -layer M8 -width $width -pitch [expr {$top - $bottom}] \
      -offset [expr {$y - $bottom}] -number_of_straps 1 -nets $net
    incr strap_count
  }
  puts "power grid: $grid has [llength $bars] supply bars and $strap_count M8 straps, $wide_count of them wide"

  add_pdn_connect -grid $grid -layers {M4 M9} -max_columns $stack_columns -cut_pitch $stack_cut_pitch \
    -dont_use_vias $stack_excluded_vias
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch
}
