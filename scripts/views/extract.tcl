# Parasitics of a routed database at the slow, typical and fast corners

read_db $::env(VIEWS_ODB)

# The database may carry the platform's cut resistances, a tenth of the technology LEF's, so they
# are set from the LEF as in the flow's own extraction.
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

# Extraction
set nominal $::env(VIEWS_SPEF_STEM)_nominal.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $nominal
file delete $::env(DESIGN_NAME).totCap

# Corner copies: capacitance scaled by the SPEF's unit, as the flow times slow and fast
set stream [open $nominal]
set text [read $stream]
close $stream
if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
  error "$nominal has no *C_UNIT 1 PF line"
}
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  set stream [open $::env(VIEWS_SPEF_STEM)_$corner.spef w]
  puts -nonewline $stream [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
  close $stream
}
file delete $nominal
