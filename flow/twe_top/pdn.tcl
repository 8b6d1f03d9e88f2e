# Top grid: rails on M1 and M2, straps on M7, M8 and M9; M7 meets the slices' M6 supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# Narrow M7 straps: their via stacks down to the rails block M3 and M5 under them, and
# M7 carries current only about 3 um to the next M8 strap
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.48 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $upper_strap_width -spacing $upper_strap_spacing -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $upper_strap_width -spacing $upper_strap_spacing -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
# pdngen's default via arrays break the kit's cut spacing from V6 up, so the cuts get a wider pitch
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name slices -macro -cells twe_slice -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

# Bump sources: each rail's bumps 50 um apart, the two rails offset by half a pitch
set source_file [open $stage_dir/power_sources.toml w]
foreach {rail offset} {VDD 0.0 VSS 0.5} {
  set points {}
  set net [$block findNet $rail]
  for {set bump_x [expr {($offset + 0.5) * $bump_pitch}]} {$bump_x < $die_width} {set bump_x [expr {$bump_x + $bump_pitch}]} {
    for {set bump_y [expr {($offset + 0.5) * $bump_pitch}]} {$bump_y < $die_height} {set bump_y [expr {$bump_y + $bump_pitch}]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M9"} {
            continue
          }
          set strap_x [expr {double([$box xMin] + [$box xMax]) / 2 / $units}]
          if {abs($strap_x - $bump_x) <= $bump_pad / 2} {
            foreach step {-0.375 -0.125 0.125 0.375} {
              set point_y [expr {$bump_y + $step * $bump_pad}]
              if {$point_y > [$box yMin] / double($units) && $point_y < [$box yMax] / double($units)} {
                lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
              }
            }
          }
        }
      }
    }
  }
  puts $source_file "sources.$rail = \[[join $points {, }]\]"
  puts "[llength $points] source points on $rail"
}
close $source_file
