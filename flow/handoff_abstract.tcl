source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] pins_order.tcl]
set block [ord::get_db_block]
set out $env(HANDOFF_DIR)

proc written {file} {
  if {![file exists $file] || [file size $file] == 0} {
    error "handoff_abstract: $file is missing or empty"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# NETLIST
set fillers [concat {*}[lmap tag $threshold_tags { list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }]]
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $out/forktail.v
set netlist [written $out/forktail.v]
if {[regexp {FILLER|TAPCELL} $netlist]} {
  error "handoff_abstract: the netlist still holds fillers or taps"
}

# LEF ABSTRACT
# Every layer that the block uses, the M8 and M9 straps included, is blocked whole over the die, so the top
# routes nothing across the block.
write_abstract_lef -bloat_occupied_layers $out/forktail.lef
set lef [written $out/forktail.lef]

# PINS AND OBSTRUCTIONS
set south_count [llength [read_pin_order $env(PIN_ORDER) $env(SOUTH_PIN_ORDER)]]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set sides {south 0 west 0 other 0}
set missing {}
foreach port $ports {
  set start [string first "\n  PIN $port\n" $lef]
  set end [string first "\n  END $port\n" $lef $start]
  if {$start < 0 || $end < 0 || ![regexp {RECT\s+([\d.]+)\s+([\d.]+)} [string range $lef $start $end] -> x y]} {
    lappend missing $port
    continue
  }
  if {$y == 0} {
    dict incr sides south
  } elseif {$x == 0} {
    dict incr sides west
  } else {
    dict incr sides other
  }
}
if {[llength $missing]} {
  error "handoff_abstract: [llength $missing] ports have no pin shape in the LEF, such as [lrange $missing 0 4]"
}
if {[dict get $sides south] != $south_count || [dict get $sides west] != [llength $ports] - $south_count ||
    [dict get $sides other]} {
  error "handoff_abstract: LEF pins by edge are $sides, the pin order wants $south_count south and the rest west"
}

if {![regexp {\n  OBS\n(.*?)\n  END\n} $lef -> obstructions]} {
  error "handoff_abstract: the LEF has no obstructions"
}
set blocked [lmap {line layer} [regexp -all -inline -line {^\s*LAYER\s+(\S+)} $obstructions] { set layer }]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} {
    error "handoff_abstract: the LEF has no obstruction on $layer"
  }
}
puts "handoff_abstract: LEF has [llength $ports] signal pins ([dict get $sides south] south, [dict get $sides west] west), obstructions on [lsort -unique $blocked]"

# MODE CONSTRAINTS
# The clocks stay ideal in this session, so the port budgets are written against the clock alone. The timing
# sessions add each corner's latency.
add_shift_mode
foreach mode {func shift} {
  write_sdc -mode $mode $out/work/$mode.ideal.sdc
  written $out/work/$mode.ideal.sdc
}
