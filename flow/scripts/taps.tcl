source flow/scripts/load.tcl
load_stage 2_2_scan
set block [ord::get_db_block]

# TAPS
# Taps every 25 um keep each cell within 12.5 um of one. Rows stop 2 um short of every SRAM, and each piece of a
# cut row gets a tap at both ends.
set tap_master TAPCELL_ASAP7_75t_$primary_suffix
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master -halo_width_x 2 -halo_width_y 2

# Short rows beside the SRAMs and the outline's inner corner must still hold a tap.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set bare_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {!$covered} {
    incr bare_rows
    puts "Row [$row getName] from [ord::dbu_to_microns [$box xMin]] to [ord::dbu_to_microns [$box xMax]] um at\
      [ord::dbu_to_microns [$box yMin]] um has no tap"
  }
}
if {$bare_rows} {
  error "$bare_rows rows have no tap"
}

write_stage 2_3_taps
