# PATCH
# Registers whose next state the patch changes, matched against instance names of the patched netlist and of the
# frozen layout, whose names keep the netlist's escapes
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
# One group at each point of a grid over the standard-cell rows, its inputs on the group's own tie cell
set spare_prefix spare_
set spare_tie TIELOx1_ASAP7_75t_R
set spare_group {
  INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2xp5_ASAP7_75t_R BUFx2_ASAP7_75t_R
}
set spare_columns 8
set spare_rows 5

# FILL
set eco_filler_prefix ECO_FILLER_
