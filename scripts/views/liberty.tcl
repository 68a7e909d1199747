# Timing model of a routed database at one corner
#
# Only this corner's Liberty is read, because with several corners loaded write_timing_model gives
# every model the slow corner's clock-to-output.

set corner $::env(VIEWS_CORNER)
read_db $::env(VIEWS_ODB)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
source $::env(VIEWS_SET_RC)

# Constraints and parasitics
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]

# The insertion delay from the clock port stays in the model, and no source latency is added
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(VIEWS_LIBERTY)
