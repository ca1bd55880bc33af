set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set threshold_tags [lmap vt $env(VT) { string map {VT ""} $vt }]
set macro_types [list $env(WINDOW_MACRO) fakeram_256x128 fakeram7_256x34]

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
# Setup is judged at ss and hold at ff; the clock report also reads tt. The macros have only a typical view,
# which serves every corner.
set corners [expr {[info exists env(CORNERS)] ? $env(CORNERS) : {ss ff}}]
define_corners {*}$corners
set corner_libs {}
foreach corner $corners {
  set kit_corner [string toupper $corner]
  foreach vt $env(VT) {
    foreach group {AO_VT_C_nldm_211120.lib.gz INVBUF_VT_C_nldm_220122.lib.gz OA_VT_C_nldm_211120.lib.gz
                   SEQ_VT_C_nldm_220123.lib SIMPLE_VT_C_nldm_211120.lib.gz} {
      dict lappend corner_libs $corner $lib_dir/asap7sc7p5t_[string map [list VT $vt C $kit_corner] $group]
    }
  }
  foreach macro $macro_types {
    dict lappend corner_libs $corner $lib_dir/$macro.lib
  }
  foreach file [dict get $corner_libs $corner] {
    read_liberty -corner $corner $file
  }
}

set_dont_use $env(DONT_USE_LAYOUT)

# DESIGN
# The floorplan starts from the netlist; every later stage from the database that the stage before it wrote.
# Routing with held wires reads a DEF instead, and so does the stage that takes its spliced result. A DEF keeps no
# global connection rules, so they are given again.
if {[info exists env(INPUT_DB)]} {
  read_db $env(INPUT_DB)
} elseif {[info exists env(INPUT_DEF)]} {
  read_def $env(INPUT_DEF)
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
} else {
  read_verilog $env(NETLIST)
  link_design forktail
}
# TIMING MODES
# The constraints of SDC form a mode named after their file, timed at the corners above. Behind the clock tree
# the port delays count from the registers' mean clock arrival.
set ::clock_tree_built [info exists env(CLOCK_TREE_BUILT)]
read_sdc -mode [file rootname [file tail $env(SDC)]] $env(SDC)

# Shift mode joins behind the tree, where both clocks run together and the scan ports have budgets, so that hold
# repair sees the paths between the domains and at the scan ports that func leaves untimed.
proc add_shift_mode {} {
  set_mode shift
  foreach corner $::corners {
    define_scene ${corner}_shift -mode shift -liberty [dict get $::corner_libs $corner]
  }
  read_sdc -mode shift $::env(SHIFT_SDC)
  set_mode [file rootname [file tail $::env(SDC)]]
}
if {$::clock_tree_built && [info exists env(SHIFT_SDC)]} {
  add_shift_mode
}

# Extracted wires are the same at every corner, and each scene reads them.
proc read_parasitics {file} {
  foreach scene [get_scenes] {
    read_spef -corner [get_property $scene name] $file
  }
}

# WIRES
# Signals use M2 to M7, and the clock M4 to M7; the layers need the tracks that the floorplan makes.
source $platform/setRC.tcl
# Clock wires are mostly on M5, with about a third of the resistance that the platform gives them.
set_wire_rc -clock -layer M5
if {[info exists env(INPUT_DB)] || [info exists env(INPUT_DEF)]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
