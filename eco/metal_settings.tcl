# METAL-ONLY ECO ON RELEASE 2.0
# Registers whose next state the fragment changes, as cell names of the timing session, from make's
# METAL_REGISTERS (for release 1.3's fragment they were u_csr.response_error$_DFFE_PP_ and
# u_csr.response_data[0]$_DFFE_PP_ and [1])
if {![info exists ::env(METAL_REGISTERS)] || [llength $::env(METAL_REGISTERS)] == 0} {
  error "metal: no METAL_REGISTERS"
}
set metal_registers $::env(METAL_REGISTERS)
set metal_prefix metal_

# Layers of the changed nets; the rest of the wiring is held
set metal_layers M2-M7
