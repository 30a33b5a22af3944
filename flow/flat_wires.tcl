# PLACED TOP
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_db $::env(FLAT_TOP_DB)
write_verilog $::env(FLAT_TOP_NETLIST)

# WIRE ESTIMATE
# The platform's layer and wire RC, as the flow's own reports use them.
source $::env(FLAT_SET_RC)
estimate_parasitics -$::env(FLAT_ESTIMATE) -spef_file $::env(FLAT_TOP_SPEF)
