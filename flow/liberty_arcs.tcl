# First value of the first table in a pin's timing group, read from the text
# of a Liberty view. The group must hold every string of want and none of
# avoid. With the index of the view, that is the value at zero input slew and
# at the least load.
proc arc_value {text pin want avoid} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} { error "no pin $pin in the Liberty view" }
  set end [string first "pin(" $text [expr {$start + 1}]]
  if {$end < 0} { set end [string length $text] }
  foreach group [lrange [split [string map {"timing() \{" \x01} [string range $text $start $end]] \x01] 1 end] {
    set match 1
    foreach words $want { if {[string first $words $group] < 0} { set match 0 } }
    foreach words $avoid { if {[string first $words $group] >= 0} { set match 0 } }
    if {$match && [regexp {values\(\"(-?[0-9.]+)} $group -> value]} { return $value }
  }
  error "no timing group of $pin with {$want} and without {$avoid}"
}

# First value of the named table (rise_constraint, fall_constraint, cell_rise,
# cell_fall) in a pin's timing group, chosen as in arc_value. Returns an empty
# string where the pin or such a group is missing.
proc table_value {text pin want avoid table} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} { return "" }
  set end [string first "pin(" $text [expr {$start + 1}]]
  if {$end < 0} { set end [string length $text] }
  foreach group [lrange [split [string map {"timing() \{" \x01} [string range $text $start $end]] \x01] 1 end] {
    set match 1
    foreach words $want { if {[string first $words $group] < 0} { set match 0 } }
    foreach words $avoid { if {[string first $words $group] >= 0} { set match 0 } }
    set pattern [string map [list TABLE $table] {TABLE\([^)]*\)\s*\{\s*values\("(-?[0-9.]+)}]
    if {$match && [regexp $pattern $group -> value]} { return $value }
  }
  return ""
}

# Text of a pin's group in a Liberty view, empty where the pin is missing.
proc pin_text {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} { return "" }
  set end [string first "pin(" $text [expr {$start + 1}]]
  if {$end < 0} { set end [string length $text] }
  return [string range $text $start $end]
}
