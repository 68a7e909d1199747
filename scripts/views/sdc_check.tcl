# A written mode SDC read back without the mode files or the signoff helper, and compared at slow

set sdc $::env(VIEWS_SDC)
set faults {}

# Text: nothing sourced, nothing from the installation or the environment
set stream [open $sdc]
set number 0
while {[gets $stream line] >= 0} {
  incr number
  if {[regexp {(^|[\[;\{])\s*source\s} $line]} {
    lappend faults "line $number sources a file: $line"
  }
  if {[regexp {/opt\y|::env|\$env\(} $line]} {
    lappend faults "line $number refers to the installation or the environment: $line"
  }
}
close $stream
if {[llength $faults]} {
  foreach fault $faults {
    puts "  $fault"
  }
  puts "SDC CHECK FAIL: $sdc does not stand alone, so it is not read"
  exit 1
}

source [file join [file dirname [info script]] sdc_timing.tcl]
read_sdc $sdc
read_parasitics
if {[info commands at_mean_arrival] ne ""} {
  lappend faults "the signoff helper is loaded"
}

# Figures of the writing session
set expected {}
set stream [open $::env(VIEWS_TIMING)]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 2} {
    error "unparsed line in $::env(VIEWS_TIMING): $line"
  }
  dict set expected {*}$fields
}
close $stream
if {![dict size $expected]} {
  error "no figures in $::env(VIEWS_TIMING)"
}

# Times and slacks equal within 1 ps; a constant, or "none" for no path, exactly
set found [timing_figures]
set largest 0.0
foreach key [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
  if {![dict exists $found $key]} {
    lappend faults "$key: missing, written session [dict get $expected $key]"
    continue
  }
  if {![dict exists $expected $key]} {
    lappend faults "$key: [dict get $found $key], not in the written session"
    continue
  }
  set value [dict get $found $key]
  set reference [dict get $expected $key]
  if {![string is double -strict $value] || ![string is double -strict $reference]} {
    set equal [expr {$value eq $reference}]
  } else {
    set difference [expr {abs($value - $reference)}]
    set largest [expr {max($largest, $difference)}]
    set equal [expr {$difference <= 0.001}]
  }
  if {!$equal} {
    lappend faults "$key: $value, written session $reference"
  }
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 49] {
    puts "  $fault"
  }
  puts "SDC CHECK FAIL: $sdc, [llength $faults] differences from its mode's constraints at slow"
  exit 1
}
set worst {}
foreach key [lsort [dict keys [dict filter $found key {clock *}]]] {
  lappend worst "[lindex $key 1] [lindex $key 2] [format %.3f [dict get $found $key]]"
}
set ports [llength [dict keys [dict filter $found key {port * arrival} {port * required}]]]
set constants [llength [dict keys [dict filter $found key {port * constant}]]]
set slacks [llength [dict keys [dict filter $found key {bus *}]]]
puts "SDC CHECK PASS: $sdc stands alone; $constants port constants, $ports port times and $slacks bus slacks equal to its mode's constraints at slow within 1 ps (largest difference [format %.4f [expr {$largest * 1000}]] ps); [join $worst {, }] ns"
