source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] checks.tcl]
set out $env(STAGE_DIR)

# HOLD ON EXTRACTED WIRES
# The earlier repairs judge hold on estimated wires, which make the short paths from input ports slower than
# extraction does, and on the port reference that the constraints picked before any wire was known. Where
# HOLD_AFTER_ROUTE is set, the constraints are read again on the routed extraction, hold is repaired to the same
# margin and the changed nets are routed again.
if {[info exists env(HOLD_AFTER_ROUTE)]} {
  read_parasitics [file join [file dirname $env(INPUT_DB)] forktail.spef]
  read_sdc -mode [file rootname [file tail $env(SDC)]] $env(SDC)
  read_sdc -mode shift $env(SHIFT_SDC)
  set_mode [file rootname [file tail $env(SDC)]]
  set cells [llength [[ord::get_db_block] getInsts]]

  global_route -start_incremental
  repair_timing -hold -hold_margin $env(HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/congestion.rpt
  detailed_route -output_drc $out/drc.rpt -verbose 1

  # ADDRESS HOLD BUFFERS
  # The window macros ask for 50 ps of hold on their address pins. The repairs pad every end that meets hold
  # narrowly, and the pads at these pins lie between the loop's pick gates and the pins, so on the loop too. Where
  # LOOP_HOLD_RECOVERY is set, the repaired layout is extracted, and each buffer there whose hold slack at FF, less
  # its delay and that of the buffers already taken from the same pins, still keeps the hold margin and 5 ps more
  # goes again. Nothing repairs after it, and the final extraction below times what is left.
  if {[info exists env(LOOP_HOLD_RECOVERY)]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/repaired.spef
    read_parasitics $out/repaired.spef
    set block [ord::get_db_block]
    set address [get_pins -of_objects [get_cells -filter "ref_name == $env(WINDOW_MACRO)" *] \
      -filter "direction == input && name =~ addr_in*"]
    set chains {}
    foreach pin $address {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      set net [[$inst findITerm [get_name $pin]] getNet]
      set chain {}
      while {[set driver [$net getFirstOutput]] ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        if {[string match hold* [[$driver getInst] getName]]} {
          lappend chain [[$driver getInst] getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
      lappend chains $chain
    }
    set budget {}
    set delay {}
    foreach name [lsort -unique [concat {*}$chains]] {
      set output [get_pins $name/Y]
      dict set budget $name [expr {[get_property $output slack_min] - $env(HOLD_MARGIN) - 5}]
      dict set delay $name [expr {[get_property $output arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
    }
    # The slowest buffers go first, since they give the loop the most.
    set removed {}
    set order [lsort -real -decreasing -index 1 [lmap {name value} $delay { list $name $value }]]
    foreach name [lmap entry $order { lindex $entry 0 }] {
      set shared [lsort -unique [concat {*}[lmap chain $chains { expr {$name in $chain ? $chain : [continue]} }]]]
      set cost [dict get $delay $name]
      if {[llength [lmap other $shared { expr {[dict get $budget $other] < $cost ? $other : [continue]} }]]} continue
      foreach other $shared {
        dict set budget $other [expr {[dict get $budget $other] - $cost}]
      }
      lappend removed $name
    }
    if {[llength $removed]} {
      remove_buffers {*}$removed
      global_route -start_incremental
      detailed_placement
      global_route -end_incremental -congestion_report_file $out/congestion.rpt
      detailed_route -output_drc $out/drc.rpt -verbose 1
    }
    puts "fill: [llength $removed] of [dict size $delay] hold buffers before the window address pins taken out"
  }

  set channel [open $out/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  puts "fill: hold repair on extracted wires added [expr {[llength [[ord::get_db_block] getInsts]] - $cells}] cells, $violations violations left"
}

# FILLERS
# Every gap in the rows gets a filler, so that the wells run unbroken from tap to tap. Each threshold's cells need
# fillers of their own implant.
set fillers [concat {*}[lmap tag $threshold_tags { list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }]]
filler_placement $fillers

# The database is written ahead of extraction, which drops the router's patches.
global_connect
write_db $out/forktail.odb
write_def $out/forktail.def
# The netlist leaves out fillers and taps, which stay in the database and the DEF.
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $out/forktail.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/forktail.spef
read_parasitics $out/forktail.spef

# CHECKS
check_constraints $out
check_macros
check_placement -verbose
check_supplies

report_stage fill $out extracted
