set failures 0
proc check {pass text} {
  if {$pass} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

# BOTH ABSTRACTS
# The comment lines ahead of the first LEF statement are left out. The writer
# stamps its own name, version and build there, and that stamp changes with
# the writer alone. Everything from VERSION on is compared.
proc lef_body {path} {
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream
  set first 0
  while {$first < [llength $lines] && [regexp {^\s*#} [lindex $lines $first]]} {
    incr first
  }
  return [list [lrange $lines 0 [expr {$first - 1}]] [lrange $lines $first end]]
}

lassign [lef_body $::env(REFERENCE_LEF)] reference_header reference
lassign [lef_body $::env(LEF_FILE)] header abstract
puts "reference: $::env(REFERENCE_LEF), [llength $reference] lines compared, [llength $reference_header] leading comment lines left out"
puts "abstract: $::env(LEF_FILE), [llength $abstract] lines compared, [llength $header] leading comment lines left out"
foreach line $header {
  puts "left out: $line"
}
set reference_macros [lsearch -all -inline -regexp $reference {^MACRO\s}]
set macros [lsearch -all -inline -regexp $abstract {^MACRO\s}]
check [expr {[llength $reference_macros] == 1 && $macros eq $reference_macros}] \
  "both abstracts hold the one macro, [join $reference_macros {, }] in the reference and [join $macros {, }] here"

# LINE BY LINE
set count [expr {max([llength $reference], [llength $abstract])}]
set differing 0
set section "the header"
for {set index 0} {$index < $count} {incr index} {
  regexp {^\s*(PIN \S+|OBS|MACRO \S+)} [lindex $reference $index] -> section
  set old [expr {$index < [llength $reference] ? "'[lindex $reference $index]'" : "(end of file)"}]
  set new [expr {$index < [llength $abstract] ? "'[lindex $abstract $index]'" : "(end of file)"}]
  if {$old eq $new} continue
  incr differing
  if {$differing <= 10} {
    set reference_line [expr {$index + [llength $reference_header] + 1}]
    set line [expr {$index + [llength $header] + 1}]
    puts "differs: in $section, line $reference_line of the reference $old, line $line of this abstract $new"
  }
}
puts "lines: $differing of $count differ"
check [expr {$differing == 0 && $count > 1}] "the abstract equals the reference line for line below the writer's stamp"

if {$failures} {
  puts "ABSTRACT CHECK FAILED: $failures"
  exit 1
}
puts "ABSTRACT CHECK PASSED"
