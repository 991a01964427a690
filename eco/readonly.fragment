# RELEASE 1.3 AS A METAL-ONLY ECO
# Gates of the spare kinds only: INV, BUF, NAND2, NOR2, AOI22, OAI22, XOR2. A register's name stands for its
# stored value and ~NAME for its QN net; the other names are found nets and gates, ~ marking the complement.

# REGISTERS
register a2 u_csr.access_address[2] exhaustive
register a3 u_csr.access_address[3] exhaustive
register a4 u_csr.access_address[4] exhaustive
register a5 u_csr.access_address[5] exhaustive
register a6 u_csr.access_address[6] exhaustive
register a7 u_csr.access_address[7] exhaustive
register a8 u_csr.access_address[8] exhaustive
register a9 u_csr.access_address[9] exhaustive
register a10 u_csr.access_address[10] exhaustive
register a11 u_csr.access_address[11] exhaustive
register a12 u_csr.access_address[12] exhaustive
register a13 u_csr.access_address[13] exhaustive
register a14 u_csr.access_address[14] exhaustive
register a15 u_csr.access_address[15] exhaustive
register write u_csr.access_write random
register pending u_csr.decode_pending random

# DECODE
define index [a5, a4, a3, a2]
define global_page ~(a15 | a14 | a13 | a12 | a11 | a10 | a9 | a8 | a7 | a6)
define known ~(equal(index, 3) | equal(index, 11) | equal(index, 12) | equal(index, 13) | equal(index, 14) | equal(index, 15))

# ID 0x5046_0102
# Bits 1 and 0 of the constant swap, so bit 1 is set and bit 0 cleared whenever an access loads ID. The term
# enters each register's cone as near the register as a path with 120 ps of setup slack allows, since it adds
# two stages and the wires to the spares.
gate index_high NAND2 ~a5 ~a4
gate index_low NAND2 ~a3 ~a2
gate index_zero NOR2 index_high index_low
gate id_load NOR2 ~pending ~index_zero
entry id_bit0 u_csr.response_data[0] D clear id_load 120
entry id_bit1 u_csr.response_data[1] D set id_load 120

# READ-ONLY WRITES REFUSED
# The global page's branch of response_error's cone, the early one, keeps an access only when it is no write
# or a write to LEVEL_EDF. Other pages are refused or decided apart already, so the found net may carry the
# known registers alone.
find accepted cone u_csr.response_error D value global_page & known or known
gate level_edf_low NAND2 a3 ~a2
gate level_edf NOR2 index_high level_edf_low
gate read_only_write NOR2 ~write level_edf
gate accepted_kept NOR2 ~accepted read_only_write
replace net accepted with accepted_kept
