# Bad scan netlist: scan_in[0] and scan_in[1] swapped at their port buffers
s/(scan_in\[0\])/(scan_in_swapped)/
s/(scan_in\[1\])/(scan_in[0])/
s/(scan_in_swapped)/(scan_in[1])/
