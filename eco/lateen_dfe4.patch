# Revision 1 of lateen_dfe4: STATUS[3] REQUEST_ERROR, built from spare groups 47 and 38 on release 1.4's
# layout. Nets of the layout are named as the final DEF names them. The status code is read from its
# registers' QN nets, _000033_ to _000040_ for code[0] to code[7].

# METAL REVISION
# ID[15:8] reads 1: bit 0 moves from its tie-low cell to its tie-high cell.
disconnect u_dfe.u_mgmt.u_metal_rev.g_bit\[0\].u_tie_low L
connect u_dfe.u_mgmt.u_metal_rev.g_bit\[0\].u_tie_high H u_dfe.u_mgmt.metal_revision\[0\]

# REQUEST_ERROR EVENT
# request_error_pulse = header sent (_060480_) & !rst (net2785) & status_code == 1 or 4, that is
# codes [7:3] and [1] zero (_000034_, _000036_, _000037_, _031999_) and code[0] != code[2].
# Group 47 has two NAND2 cells. Its two OAI22 cells serve as the other two, each pair of inputs on one net.
use spare_g47_xnor0
connect spare_g47_xnor0 A _000033_
connect spare_g47_xnor0 B _000035_
connect spare_g47_xnor0 Y eco_request_error_same
use spare_g47_nand0
connect spare_g47_nand0 A _060480_
connect spare_g47_nand0 B net2785
connect spare_g47_nand0 Y eco_request_error_header_n
use spare_g47_nand1
connect spare_g47_nand1 A _000034_
connect spare_g47_nand1 B _000036_
connect spare_g47_nand1 Y eco_request_error_low_n
use spare_g47_oai0
connect spare_g47_oai0 A1 _000037_
connect spare_g47_oai0 A2 _000037_
connect spare_g47_oai0 B1 _031999_
connect spare_g47_oai0 B2 _031999_
connect spare_g47_oai0 Y eco_request_error_high_n
use spare_g47_nor0
connect spare_g47_nor0 A eco_request_error_header_n
connect spare_g47_nor0 B eco_request_error_low_n
connect spare_g47_nor0 Y eco_request_error_header
use spare_g47_nor1
connect spare_g47_nor1 A eco_request_error_high_n
connect spare_g47_nor1 B eco_request_error_same
connect spare_g47_nor1 Y eco_request_error_code
use spare_g47_oai1
connect spare_g47_oai1 A1 eco_request_error_header
connect spare_g47_oai1 A2 eco_request_error_header
connect spare_g47_oai1 B1 eco_request_error_code
connect spare_g47_oai1 B2 eco_request_error_code
connect spare_g47_oai1 Y eco_request_error_pulse_dn
use spare_g47_inv0
connect spare_g47_inv0 A eco_request_error_pulse_dn
connect spare_g47_inv0 Y eco_request_error_pulse_d

# REQUEST_ERROR EVENT REGISTER
# The register is new at revision 1. It takes the leaf net of refused_pulse, the event register of
# REFUSED_SEEN, and joins chain 7 between two flops of that leaf.
use spare_g47_flop0
clock_as spare_g47_flop0 u_dfe.u_mgmt.refused_pulse$_SDFF_PP0_
builds spare_g47_flop0 u_dfe.u_mgmt.request_error_pulse$_SDFF_PP0_
connect spare_g47_flop0 CLK clknet_leaf_14__017985_
connect spare_g47_flop0 D eco_request_error_pulse_d
connect spare_g47_flop0 QN eco_request_error_pulse_n
connect spare_g47_flop0 SE net10614
chain_insert spare_g47_flop0 u_dfe.u_mgmt.out_tdata\[0\]$_SDFFE_PP0P_
connect spare_g47_flop0 SI _000001_
connect u_dfe.u_mgmt.buffer\[506\]$_DFFE_PP_ SI eco_request_error_pulse_n

# STATUS[3]
# status_bits[3] = !rst & (request_error_pulse | status_bits[3] & !(STATUS write & commit_data[3])),
# with the STATUS write decode of bits [2:0] (_048258_), commit_data[3] (_030371_) and rst (net2786).
use spare_g47_aoi0
connect spare_g47_aoi0 A1 _048258_
connect spare_g47_aoi0 A2 _030371_
connect spare_g47_aoi0 B eco_status_bits_3_n
connect spare_g47_aoi0 Y eco_status_bits_3_kept
use spare_g47_inv1
connect spare_g47_inv1 A eco_status_bits_3_kept
connect spare_g47_inv1 Y eco_status_bits_3_kept_n
use spare_g47_aoi1
connect spare_g47_aoi1 A1 eco_request_error_pulse_n
connect spare_g47_aoi1 A2 eco_status_bits_3_kept_n
connect spare_g47_aoi1 B net2786
connect spare_g47_aoi1 Y eco_status_bits_3_d

# STATUS[3] REGISTER
# New at revision 1, on the leaf net of status_bits[2], and in chain 7 between two flops of that leaf.
use spare_g47_flop1
clock_as spare_g47_flop1 u_dfe.u_mgmt.status_bits\[2\]$_SDFF_PP0_
builds spare_g47_flop1 u_dfe.u_mgmt.status_bits[3]$_SDFF_PP0_
connect spare_g47_flop1 CLK clknet_leaf_11__017985_
connect spare_g47_flop1 D eco_status_bits_3_d
connect spare_g47_flop1 QN eco_status_bits_3_n
connect spare_g47_flop1 SE net10650
chain_insert spare_g47_flop1 u_dfe.u_mgmt.req_data\[18\]$_DFFE_PP_
connect spare_g47_flop1 SI _001851_
connect u_dfe.u_mgmt.req_data\[24\]$_DFFE_PP_ SI eco_status_bits_3_n

# READ WORD BIT 3
# The read word's bit 3 is low on _070045_, which feeds buffer[483] and req_data[3]. It gains STATUS[3]
# where the STATUS select of bit 2 (low on _069698_) is active: word_3_n = _070045_ & !(!_069698_ & status_bits[3]).
use spare_g38_nor0
connect spare_g38_nor0 A _069698_
connect spare_g38_nor0 B eco_status_bits_3_n
connect spare_g38_nor0 Y eco_status_read_3
use spare_g38_inv0
connect spare_g38_inv0 A _070045_
connect spare_g38_inv0 Y eco_read_word_3_old
use spare_g38_nor1
connect spare_g38_nor1 A eco_status_read_3
connect spare_g38_nor1 B eco_read_word_3_old
connect spare_g38_nor1 Y eco_read_word_3_n
connect _139274_ B2 eco_read_word_3_n
connect _133062_ A eco_read_word_3_n
