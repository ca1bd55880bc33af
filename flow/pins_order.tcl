# The pin order lists one port, bus bit or bus range a line ("- name", "- name[3]" or "- name[0:39]", the first
# bit nearest the start of the edge) under a heading that names the edge.
proc read_pin_order {file heading} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set names {}
  set inside 0
  foreach line $lines {
    if {[string match "*$heading*" $line]} {
      set inside 1
      continue
    }
    if {!$inside} continue
    if {[regexp {^[-=~^]{3,}\s*$} $line]} {
      if {[llength $names]} break
      continue
    }
    if {[regexp {^- +`*([A-Za-z0-9_]+)\[(\d+):(\d+)\]`*\s*$} $line -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$bus\[$bit\]"
      }
    } elseif {[regexp {^- +`*([A-Za-z0-9_]+(\[\d+\])?)`*\s*$} $line -> name]} {
      lappend names $name
    }
  }
  return $names
}
