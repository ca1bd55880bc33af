source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] checks.tcl]
set out $env(STAGE_DIR)
set block [ord::get_db_block]
set chain_count 8

# What drives a net, through buffers and inverters and, for clocks, through clock gates: a port or a cell.
proc net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list cell $inst]
    }
  }
  return {}
}

proc bus_bit_net {block port index} {
  foreach bterm [$block getBTerms] {
    if {[regexp "^$port\\\\?\\\[$index\\\\?\\\]\$" [$bterm getName]]} {
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${port}_$index"]
        $bterm connect $net
      }
      return $net
    }
  }
  error "scan_stitch: no port $port\[$index\]"
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# SCAN FLOPS AND THEIR DOMAINS
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [net_source [[$inst findITerm CLK] getNet]] kind clock
  if {$kind ne "port" || $clock ni {clk reg_clk}} {
    error "scan_stitch: [$inst getName] is clocked by neither clk nor reg_clk"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y $clock]
}
set domain {}
foreach flop $flops {
  dict set domain [lindex $flop 0] [lindex $flop 3]
}

# A synchronizer's first stage reads a reset pin or a flop of the other clock directly; no chain may end there.
proc first_stage {inst clock} {
  lassign [net_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port"} {
    return [expr {$source in {rst_n reg_rst_n}}]
  }
  if {$kind eq "cell" && [dict exists $::domain $source]} {
    return [expr {[dict get $::domain $source] ne $clock}]
  }
  return 0
}

# SYNCHRONIZER PAIRS
# A synchronizer's second stage follows its first on the chain, so that the first stage feeds one flop alone.
set follower {}
foreach flop $flops {
  set inst [lindex $flop 0]
  lassign [net_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "cell" && [dict exists $domain $source] && [dict get $domain $source] eq [lindex $flop 3]
      && [first_stage $source [dict get $domain $source]]} {
    dict set follower $source $inst
  }
}
set followers [dict values $follower]
set flops [lmap flop $flops { expr {[lindex $flop 0] in $followers ? [continue] : $flop} }]

# CHAINS BY PLACE
# The flops are cut into eight horizontal bands of equal count. Each chain runs east along the lower half of its
# band and back west along the upper half, so that both its ends lie near the scan pins on the west edge.
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set total [llength $flops]
set chains {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set band [lrange $flops $first [expr {$first + $size - 1}]]
  incr first $size
  set half [expr {$size / 2}]
  set order [concat [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] \
                    [lsort -integer -decreasing -index 1 [lrange $band $half end]]]
  # reg_clk flops go first, so that a chain crosses between the clocks once, through a lockup latch.
  set register_flops [lsearch -all -inline -exact -index 3 $order reg_clk]
  set core_flops [lsearch -all -inline -exact -index 3 $order clk]
  set order {}
  foreach flop [concat $register_flops $core_flops] {
    set inst [lindex $flop 0]
    lappend order $inst
    if {[dict exists $follower $inst]} {
      lappend order [dict get $follower $inst]
    }
  }
  set last [lindex $order end]
  if {[first_stage $last [dict get $domain $last]]} {
    for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
      set other [lindex $order $k]
      if {[dict get $domain $other] eq [dict get $domain $last] && ![first_stage $other [dict get $domain $other]]} {
        lset order end $other
        lset order $k $last
        break
      }
    }
  }
  lappend chains $order
}

# STITCHING
# Spare flops are untouchable, which also bars new connections, so they are freed while the chains are stitched.
set held_flops [lmap flop $flops { expr {[[lindex $flop 0] isDoNotTouch] ? [lindex $flop 0] : [continue]} }]
foreach inst $held_flops {
  $inst setDoNotTouch 0
}
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set summary {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  # Each scan input gets a port buffer of its own beside its pin, as the other inputs did before placement.
  set port_net [bus_bit_net $block scan_in $chain]
  set pin_box [[lindex [$port_net getBTerms] 0] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $previous
  $buffer setLocation [$pin_box xMax] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  set previous_clock [dict get $domain [lindex $order 0]]
  set lockups 0
  foreach inst $order {
    set clock [dict get $domain $inst]
    # A reg_clk flop hands over to a clk flop through a latch that is open while reg_clk is low, so the clk
    # flop sees the shifted bit half a period late whatever the skew between the two trees.
    if {$clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$last_inst findITerm CLK] getNet]
      set previous [output_net $block $latch Q]
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst QN]
    set previous_clock $clock
    set last_inst $inst
  }

  # The scan output already has a port buffer, fed by a tie cell until now.
  set port_net [bus_bit_net $block scan_out $chain]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[$last_inst getLocation]
    $buffer setPlacementStatus PLACED
  }
  lappend summary [format "chain %d: %d flops, %d lockup latch, from %s to %s" $chain [llength $order] $lockups \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
foreach inst $held_flops {
  $inst setDoNotTouch 1
}
set file [open $out/chains.txt w]
puts $file [join $summary "\n"]
close $file
puts [join $summary "\n"]

# Tie cells that fed only the scan outputs are left without loads.
foreach inst [$block getInsts] {
  if {![regexp {^TIE(LO|HI)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

# CHECKS
global_connect
check_constraints $out
check_macros
check_supplies 1

write_db $out/forktail.odb
write_def $out/forktail.def
write_verilog $out/forktail.v
report_stage scan_stitch $out
