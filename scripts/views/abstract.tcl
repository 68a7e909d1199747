# Abstract, netlist and pin list of a routed database

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(VIEWS_ODB)
foreach library $::env(TYP_LIB_FILES) {
  read_liberty $library
}

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
write_verilog -remove_cells [find_physical_only_masters] $::env(VIEWS_NETLIST)

# Pins as the database has them: the die, every pin shape of a port, and each supply net's
# shapes on the strap layer, in um from the die's lower left corner
set block [ord::get_db_block]
set die [$block getDieArea]
proc um {value origin} {
  return [format %.3f [expr {double($value - $origin) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
proc rectangle {box} {
  set die [[ord::get_db_block] getDieArea]
  return [list [[$box getTechLayer] getName] [um [$box xMin] [$die xMin]] [um [$box yMin] [$die yMin]] \
    [um [$box xMax] [$die xMin]] [um [$box yMax] [$die yMin]]]
}

set stream [open $::env(VIEWS_PINS) w]
puts $stream [join [list die [um [$die xMax] [$die xMin]] [um [$die yMax] [$die yMin]]] \t]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $stream [join [list pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
        {*}[rectangle $box]] \t]
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $::env(VIEWS_STRAP_LAYER)} {
        puts $stream [join [list strap [$net getName] INOUT [$net getSigType] {*}[rectangle $box]] \t]
      }
    }
  }
}
close $stream
