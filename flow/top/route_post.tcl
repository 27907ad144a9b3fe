# Hold repair after detailed routing

# Repair before routing works on estimated wires, and on one layout a
# scan-in path lost 5.3 ps of its 5 ps margin once routed. The routed top
# gets one round of hold repair on its extracted wires, which the tool
# layer's script runs.
source $::env(ROUTED_REPAIR_TCL)
