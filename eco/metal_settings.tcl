# RELEASE 1.3
# Registers whose next state the fragment changes, as cell patterns of the timing session
set metal_registers {
  {u_csr.response_error$_DFFE_PP_}
  {u_csr.response_data[0]$_DFFE_PP_}
  {u_csr.response_data[1]$_DFFE_PP_}
}
set metal_prefix metal_

# Layers of the changed nets; the rest of the wiring is held
set metal_layers M2-M7
