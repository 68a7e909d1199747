# Timer settings for every stage, before the design is loaded
# The stages read the SDC that write_sdc gave, which keeps the reset false paths but not this
# setting of the timer, so the clear-to-output arcs are enabled here as in the constraints.
sta::set_preset_clr_arcs_enabled 1
