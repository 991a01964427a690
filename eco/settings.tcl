# RESPONSE REGISTERS
# The CSR response registers, whose next state releases 1.2 and 1.3 changed: the records time them as a class of
# their own. Matched against instance names of the netlist and of the layout, whose names keep the escapes.
set patch_registers {
  {^u_csr\.response_data\\?\[([0-9]|1[01])\\?\]}
  {^u_csr\.response_error}
}
set patch_register_count 13
set patch_data_pin D
# Cells whose outputs end a cone: registers, clock gates and latches
set patch_state_masters {DFF* SDF* ICG* DHL* DLL*}
set patch_prefix eco_

# SPARES
# The spare grid's settings are the flow's (flow/settings.tcl, SPARES).

# FILL
set eco_filler_prefix ECO_FILLER_
