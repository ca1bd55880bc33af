source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] checks.tcl]
set out $env(STAGE_DIR)

# SCAN FLOPS
# Each DFFHQNx<n> becomes SDFHx<n> of the same threshold, under the same name so that registers still pair with
# the RTL. Both store the complement at QN, so D and QN keep their nets, and SE joins scan_en. Until the chains are
# stitched each SI reads its own flop's QN, so that no scan data pin is left open.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set replaced 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size suffix]} continue
  set name [$inst getName]
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_$suffix] ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  set output [[$scan findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_QN]
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SI] connect $output
  odb::dbInst_destroy $inst
  $scan rename $name
  incr replaced
}
puts "scan_replace: $replaced flops replaced"

set left {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left]} {
  error "scan_replace: [llength $left] registers have no scan twin, such as [lrange $left 0 4]"
}

global_connect
check_constraints $out
check_supplies 1

write_db $out/forktail.odb
report_stage scan_replace $out
