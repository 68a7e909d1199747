# The clear-to-output arcs left off, so that no reset assertion is timed
/^ *sta::set_preset_clr_arcs_enabled 1$/d
