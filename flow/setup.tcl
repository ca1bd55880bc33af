set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set threshold_tags [lmap vt $env(VT) { string map {VT ""} $vt }]
set macro_types {fakeram7_128x64 fakeram_256x128 fakeram7_256x34}

set_thread_count $env(THREADS)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $threshold_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_types {
  read_lef $platform/lef/$macro.lef
}

# TIMING CORNERS
# Setup is judged at ss and hold at ff. The macros have only a typical view, which serves both corners.
define_corners ss ff
foreach {corner kit_corner} {ss SS ff FF} {
  foreach vt $env(VT) {
    foreach group {AO_VT_C_nldm_211120.lib.gz INVBUF_VT_C_nldm_220122.lib.gz OA_VT_C_nldm_211120.lib.gz
                   SEQ_VT_C_nldm_220123.lib SIMPLE_VT_C_nldm_211120.lib.gz} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[string map [list VT $vt C $kit_corner] $group]
    }
  }
  foreach macro $macro_types {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

set_dont_use $env(DONT_USE_LAYOUT)

# DESIGN
# The floorplan starts from the netlist; every later stage from the database that the stage before it wrote.
if {[info exists env(INPUT_DB)]} {
  read_db $env(INPUT_DB)
} else {
  read_verilog $env(NETLIST)
  link_design forktail
}
read_sdc $env(SDC)

# WIRES
# Signals use M2 to M7, and the clock M4 to M7; the layers need the tracks that the floorplan makes.
source $platform/setRC.tcl
if {[info exists env(INPUT_DB)]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
