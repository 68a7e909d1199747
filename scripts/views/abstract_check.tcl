# An abstract read back against the pin list of its database: size, pins, their shapes, and the
# layers of its obstructions

read_lef $::env(TECH_LEF)
read_lef $::env(VIEWS_LEF)

set master [[ord::get_db] findMaster $::env(DESIGN_NAME)]
if {$master eq "NULL"} {
  puts "ABSTRACT CHECK FAIL: no macro $::env(DESIGN_NAME) in $::env(VIEWS_LEF)"
  exit 1
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}
set faults {}

# Database
set stream [open $::env(VIEWS_PINS)]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    die {
      set size [lrange $fields 1 2]
    }
    pin - strap {
      lassign $fields kind name direction use layer
      dict set expected $name direction $direction
      dict set expected $name use $use
      dict set expected $name shapes "$layer [lrange $fields 5 8]" 1
    }
    default {
      error "unparsed line in $::env(VIEWS_PINS): $line"
    }
  }
}
close $stream

# Size
set found_size [list [um [$master getWidth]] [um [$master getHeight]]]
if {$found_size ne $size} {
  lappend faults "size $found_size, database $size"
}

# Pins
set found_names {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  lappend found_names $name
  if {![dict exists $expected $name]} {
    lappend faults "pin $name is not in the database"
    continue
  }
  foreach {property value} [list direction [$mterm getIoType] use [$mterm getSigType]] {
    if {$value ne [dict get $expected $name $property]} {
      lappend faults "pin $name $property $value, database [dict get $expected $name $property]"
    }
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict set shapes "[[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]" 1
    }
  }
  set database_shapes [dict get $expected $name shapes]
  foreach shape [dict keys $database_shapes] {
    if {![dict exists $shapes $shape]} {
      lappend faults "pin $name lacks $shape"
    }
  }
  foreach shape [dict keys $shapes] {
    if {![dict exists $database_shapes $shape]} {
      lappend faults "pin $name has $shape, which the database has not"
    }
  }
}
foreach name [dict keys $expected] {
  if {$name ni $found_names} {
    lappend faults "pin $name is missing"
  }
}

# Obstructions
set layers {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni $layers} {
    lappend layers $layer
  }
  if {$layer ni $::env(VIEWS_OBSTRUCTION_LAYERS)} {
    lappend faults "obstruction on $layer"
  }
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "  $fault"
  }
  puts "ABSTRACT CHECK FAIL: [llength $faults] differences from the database in $::env(VIEWS_LEF)"
  exit 1
}
puts "ABSTRACT CHECK PASS: $::env(VIEWS_LEF), [join $size { x }] um, [llength $found_names] pins as in the database, obstructions on [join [lsort $layers] {, }]"
