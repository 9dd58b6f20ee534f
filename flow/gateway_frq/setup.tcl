set flow_dir [file normalize [file dirname [info script]]/..]
set root [file normalize $flow_dir/..]
source $flow_dir/lib/asap7.tcl

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set build_dir [setting TOP_BUILD $root/build/gateway_frq]
set netlist [setting TOP_NETLIST $root/build/synth/gateway_frq.v]
set port_views [setting PORT_VIEWS $root/build/frq_port/views]
set sdc_file [setting TOP_SDC $root/constraints/gateway_frq_func.sdc]
file mkdir $build_dir

# scan_en and test_mode stay free in the flow, so that repair sees the shift paths
set ::env(FRQ_SCAN_FREE) 1

# physical views
set sram_masters {fakeram7_256x256 fakeregfile_128x64}
proc read_physical {} {
  global kit_dir sram_masters port_views
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach file [kit_cell_lefs] {
    read_lef $file
  }
  foreach master $sram_masters {
    read_lef $kit_dir/lef/$master.lef
  }
  read_lef $port_views/frq_port.lef
}

# timing views, slow corner first; the SRAMs have one typical view for every corner
proc read_timing {} {
  global kit_lib_dir sram_masters port_views
  define_corners slow fast
  foreach {corner kit view} {slow SS slow fast FF fast} {
    foreach file [kit_liberty_files $kit] {
      read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $port_views/frq_port_$view.lib
    foreach master $sram_masters {
      read_liberty -corner $corner $kit_lib_dir/$master.lib
    }
  }
}

# Flow-only exceptions follow the SDC. test_mode is held at 0, since left free it opens paths through the
# reset synchronizers' bypass muxes (about -350 ps into the CSRs) that no mode has. No path from the scan_en
# port itself is timed, which leaves the shift paths into the scan inputs to hold repair. The transmit
# outputs are wires from the partitions' pins, and their forwarded clock is judged one corner a session, as
# sign-off does, so they are left out of repair here.
proc read_constraints {} {
  global kit_dir sdc_file root
  set here [pwd]
  cd $root
  read_sdc $sdc_file
  cd $here
  set_case_analysis 0 [get_ports test_mode]
  set_false_path -from [get_ports scan_en]
  set_false_path -to [get_ports h*_tx_*]
  source $kit_dir/setRC.tcl
  # the platform gives M8 and M9 no resistance, which stops the flow's own drop analysis (PSM-0021)
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc open_stage {name} {
  global build_dir
  read_db $build_dir/$name.odb
  read_timing
  read_constraints
}

# routing layers, M1 to M7 for the top; M8 and M9 carry power only
set signal_layers M2-M7
set clock_layers M4-M7
set kit_site asap7sc7p5t
set tap_master [kit_cell TAPCELL]
