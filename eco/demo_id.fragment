# ID 0x5046_0103 ON RELEASE 2.2, A DEMONSTRATION OF THE METAL TARGETS

# REGISTERS
register a2 u_csr.access_address[2] exhaustive
register a3 u_csr.access_address[3] exhaustive
register a4 u_csr.access_address[4] exhaustive
register a5 u_csr.access_address[5] exhaustive
register pending u_csr.decode_pending random

# INDEX 0 DECODE
# Every page loads the response with the register of its index, so the page takes no part in the term.
gate index_high NAND2 ~a5 ~a4
gate index_low NAND2 ~a3 ~a2
gate index_zero NOR2 index_high index_low
gate id_load NOR2 ~pending ~index_zero

# ID BIT 0
# Synthesis folded the constant, so the bit is set in the response's cone, as near the register as 120 ps of
# setup slack allows.
entry id_bit0 u_csr.response_data[0] D set id_load 120
