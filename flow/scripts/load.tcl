set build_dir [expr {[info exists ::env(FLE_BUILD)] ? $::env(FLE_BUILD) : "build/fle/base"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_flavors [expr {[info exists ::env(FLE_VT)] ? $::env(FLE_VT) : "LVT RVT SLVT"}]
set primary_suffix [string map {VT ""} [lindex $vt_flavors 0]]   ;# flops, taps and ties come in the first flavor

# Liberty for one corner (SS, TT or FF) in every flavor that synthesis used, and the SRAM's only view
proc read_libraries {corner} {
  global platform_dir vt_flavors
  source $platform_dir/liberty_suppressions.tcl
  set lib_dir $platform_dir/lib/NLDM
  foreach flavor $vt_flavors {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty $lib_dir/asap7sc7p5t_[format $group $flavor $corner]
    }
  }
  read_liberty $lib_dir/fakeram_256x128.lib
}

proc read_lefs {} {
  global platform_dir vt_flavors
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $flavor]_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x128.lef
}

proc apply_flow_settings {} {
  global platform_dir
  source $platform_dir/setRC.tcl

  # The platform gives M8 and M9 no resistance, which stops power-grid analysis. These are the values of the
  # extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1e-10

  # Clock wires are estimated on M5 instead of the platform's average, which is nearly three times as resistive.
  set_wire_rc -clock -layer M5

  # Signals stay on M1 to M7. M8 and M9 carry only power.
  set_routing_layers -signal M2-M7 -clock M4-M7

  # The platform bars the smallest cells to ease congestion, and DFFHQx4 has no scan twin.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# Database of an earlier stage, with slow-corner Liberty and the flow's constraints
proc load_stage {name} {
  global build_dir
  read_libraries SS
  read_db $build_dir/$name.odb
  read_sdc constraints/fle_flow.sdc
  apply_flow_settings
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}
