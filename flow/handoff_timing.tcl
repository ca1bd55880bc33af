source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set out $env(HANDOFF_DIR)
set corner $env(CORNERS)

proc written {file} {
  if {![file exists $file] || [file size $file] == 0} {
    error "handoff_timing: $file is missing or empty"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# PARASITICS
# The kit has one RC table, so every corner's extraction gives the same values.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/forktail.$corner.spef
written $out/forktail.$corner.spef
read_parasitics $out/forktail.$corner.spef

# TIMING MODEL
write_timing_model -scene $corner -library_name forktail_$corner $out/forktail_$corner.lib
set liberty [written $out/forktail_$corner.lib]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set missing {}
foreach port $ports {
  if {[string first "pin(\"$port\")" $liberty] < 0} {
    lappend missing $port
  }
}
if {[llength $missing]} {
  error "handoff_timing: [llength $missing] ports are missing from the $corner model, such as [lrange $missing 0 4]"
}
foreach type {setup_rising hold_rising rising_edge} {
  if {![regexp "timing_type : $type;" $liberty]} {
    error "handoff_timing: the $corner model has no $type arc"
  }
}

# CLOCK LATENCY
# The mean early and late arrival over the rising-edge registers of each clock, derates included. Each mode
# gets an SDC of its own for this corner, with the ideal-clock constraints and these latencies.
set table [open $out/work/latency.txt a]
foreach mode {func shift} {
  set_mode $mode
  set lines {}
  foreach clock {clk reg_clk} {
    set pins [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins]
    if {![llength $pins]} {
      error "handoff_timing: $clock reaches no register in $mode"
    }
    set early [mean [lmap pin $pins { get_property $pin arrival_min_rise }]]
    set late [mean [lmap pin $pins { get_property $pin arrival_max_rise }]]
    lappend lines [format "set_clock_latency -min %.1f \[get_clocks %s\]" $early $clock]
    lappend lines [format "set_clock_latency -max %.1f \[get_clocks %s\]" $late $clock]
    puts $table [format "%s %s %s %d %.1f %.1f" $mode $corner $clock [llength $pins] $early $late]
  }
  set channel [open $out/forktail.$mode.$corner.sdc w]
  puts $channel [written $out/work/$mode.ideal.sdc]
  puts $channel "# CLOCK LATENCY AT [string toupper $corner]"
  puts $channel [join $lines "\n"]
  close $channel
  written $out/forktail.$mode.$corner.sdc
}
close $table
set_mode func

# WORST PORT PATHS
set table [open $out/work/ports.txt a]
foreach {check side direction} {input_setup max -from input_hold min -from output_setup max -to output_hold min -to} {
  set targets [expr {$direction eq "-from" ? [all_inputs] : [all_outputs]}]
  set path [lindex [find_timing_paths -sort_by_slack -path_delay $side -scene $corner $direction $targets] 0]
  puts $table [format "%s %s %.1f %s %s" $corner $check [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $table
