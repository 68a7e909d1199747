# Output functions of every cell in a Liberty file
proc liberty_functions {path} {
  set functions [dict create]
  set stream [open $path]
  set cell ""
  set pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*function\s*:\s*"([^"]+)"} $line -> function]} {
      dict set functions $cell $pin $function
    }
  }
  close $stream
  return $functions
}

# Value of a Liberty function (!, *, +, parentheses) for pin values given as a dict
proc evaluate {function values} {
  set names [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} \
    [dict keys $values]]
  set map {}
  foreach name $names {
    lappend map $name [dict get $values $name]
  }
  set expression [string map [concat $map {* " && " + " || "}] $function]
  if {![regexp {^[01!()&| ]+$} $expression]} {
    error "cannot evaluate the Liberty function $function"
  }
  return [expr $expression]
}
