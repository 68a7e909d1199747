# Extraction of the routed wiring for timing in the flow
#
# The platform's RC script sets the cut resistances to a tenth of the technology LEF's, so they are
# set back before extraction. Capacitance is taken 12% high at the slow corner and 12% low at the
# fast one, the maximum and minimum RC of the specification's corners, by the SPEF's unit.
# Where SCCC_FILL_CAP_MARGIN is set, a third file takes the slow corner's wire capacitance that
# factor higher still, for the electrical check of the route repair (see route_repair.tcl).
# Extraction rewrites the routed wires in memory, so a session that extracts must not write the
# database or route again.

proc extract_routed {spef} {
  set tech [ord::get_db_tech]
  set stream [open $::env(TECH_LEF)]
  set layer ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer [$tech findLayer $name]
    } elseif {[regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]
              && $layer ne "NULL" && $layer ne "" && [$layer getType] eq "CUT"} {
      $layer setResistance $ohms
    }
  }
  close $stream

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap

  set stream [open $spef]
  set text [read $stream]
  close $stream
  set scales {slow 1.12 fast 0.88}
  if {[info exists ::env(SCCC_FILL_CAP_MARGIN)]} {
    lappend scales slow_fill [expr {1.12 * $::env(SCCC_FILL_CAP_MARGIN)}]
  }
  foreach {corner scale} $scales {
    set stream [open [file rootname $spef]_$corner.spef w]
    puts -nonewline $stream [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $stream
  }
  read_routed $spef
}

proc read_routed {spef} {
  foreach corner {slow fast} {
    set corner_spef [file rootname $spef]_$corner.spef
    if {![file exists $corner_spef]} {
      error "no parasitics $corner_spef"
    }
    read_spef -corner $corner $corner_spef
  }
}
