# Fill, supplies and the final views of the ECO database

source [file join [file dirname [info script]] session.tcl]

filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 990 "Placement violations [check_placement -verbose]."

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned_masters} {
    error "banned cell [$inst getName] ([[$inst getMaster] getName]) is left"
  }
}

write_db $::env(RESULTS_DIR)/6_final.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
