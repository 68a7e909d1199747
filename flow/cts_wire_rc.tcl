# Clock wires estimated on the layers that the router gives them

# The tree is balanced on these estimates. With the platform's clock wire, about four times the
# resistance of Metal4, the routed tree came out 0.25 ns skewed between regions.
set_wire_rc -clock -layers {Metal4 Metal5}
