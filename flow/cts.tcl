source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] checks.tcl]
set out $env(STAGE_DIR)

# GATED MACRO CLOCKS
# A clock gate whose only load is a macro's clock pin is set beside that pin, just outside the macro's keep-out,
# so that the gated net stays short and the tree builder balances the pin behind the gate against the registers.
# Global placement follows the gate's enable instead and left such gates up to 37 um from their pins.
set macro_gates {}
foreach gate [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isOutputSignal] ? [continue] : $iterm}
  }]
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
  set pin [lindex $loads 0]
  set box [[$pin getInst] getBBox]
  lassign [$pin getAvgXY] found pin_x pin_y
  set clearance [ord::microns_to_dbu 3.0]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $clearance - [[$gate getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $clearance}]
  }
  $gate setLocation $x [expr {$pin_y - [[$gate getMaster] getHeight] / 2}]
  lappend macro_gates $gate $pin
}
if {[llength $macro_gates]} {
  detailed_placement
  foreach {gate pin} $macro_gates {
    lassign [$pin getAvgXY] found pin_x pin_y
    set box [$gate getBBox]
    puts [format "cts: %s %.1f um from its macro's clock pin" [$gate getName] \
      [ord::dbu_to_microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]]]
  }
}

estimate_parasitics -placement

# CLOCK TREES
# One tree for clk reaches the registers, the clock gates and all twelve macros, bare or each behind its own gate,
# so the window macros are balanced against the search control's registers rather than given a tree of their own;
# reg_clk gets a small tree.
# The tree builder refuses untouchable sinks, so the spare flops are free while it runs.
set spare_flops [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}] spare_*]
foreach name $spare_flops {
  [[ord::get_db_block] findInst $name] setDoNotTouch 0
}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  {*}$tree_options
report_cts -out_file $out/cts.rpt
foreach name $spare_flops {
  [[ord::get_db_block] findInst $name] setDoNotTouch 1
}

# REGISTER PORT CLOCK
# In shift mode both clocks come from the tester's shift clock and are timed together, so reg_clk's tree is
# delayed at its root by buffers beside the pin until it reaches its registers with clk. The paths between the two
# domains then need no hold buffers, and in func mode they are bounded without latency.
proc mean_latency {clock} {
  estimate_parasitics -placement
  set pins [all_registers -clock $clock -clock_pins]
  expr {[tcl::mathop::+ {*}[lmap pin $pins { get_property $pin arrival_max_rise }]] / [llength $pins]}
}
set pin_box [[[ord::get_db_block] findBTerm reg_clk] getBBox]
set delay_buffers 0
while {[set gap [expr {[mean_latency clk] - [mean_latency reg_clk]}]] > 15.0} {
  incr delay_buffers
  puts [format "cts: reg_clk %.1f ps before clk" $gap]
  insert_buffer -net [get_nets reg_clk] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name reg_clk_delay_$delay_buffers \
    -net_name reg_clk_delay_$delay_buffers -location [list [ord::dbu_to_microns [$pin_box xMax]] [ord::dbu_to_microns [$pin_box yMin]]]
}
puts [format "cts: reg_clk delayed by %d buffers, clk at %.1f ps, reg_clk at %.1f ps" $delay_buffers \
  [mean_latency clk] [mean_latency reg_clk]]

# PORT BUDGETS
# The port delays count from the registers' mean clock arrival, which exists only now, so the constraints are read
# again, with shift mode beside func.
set ::clock_tree_built 1
read_sdc -mode [file rootname [file tail $env(SDC)]] $env(SDC)
add_shift_mode
estimate_parasitics -placement

# TIMING REPAIR
# Setup at ss, then hold at ff in both modes. The macros' inputs ask for 50 ps of hold, which takes several buffers
# each.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_clock_skew -corner ss
report_clock_skew -corner ff

# CHECKS
global_connect
check_constraints $out
check_macros
check_placement -verbose
check_supplies

write_db $out/forktail.odb
write_def $out/forktail.def
write_verilog $out/forktail.v
report_stage cts $out
