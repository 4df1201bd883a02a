# Clock wire parasitics

# Estimate clock wires on Metal4 and Metal5
# The platform's clock estimate is about four times the resistance of these layers, and the
# long trunks to the group gates follow it. Global routing must hold clock nets to the same layers.
set_wire_rc -clock -layers {Metal4 Metal5}
