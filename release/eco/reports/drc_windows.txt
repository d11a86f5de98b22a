# make drc-windows on the ECO layout (final DEF 9d1bd2ad458b): the default draw of run 036 and draws with seeds 11, 12, 14 and 19, each 0 violations.
die 232.740 x 118.530 um, windows 24 x 12 of 9.6975 x 9.8775 um, halo 0.6 um

draw         windows finished touched  folder
run036            58       58       4  run 036, default seed
seed11            58       58       3  --only drc --seed 11
seed12            58       58       1  --only drc --seed 12
seed14            58       58       4  --only drc --seed 14
seed19            58       58       2  --only drc --seed 19

window         x0       y0       x1       y1  checked by                       nets
c15r08    145.463   79.020  155.160   88.897  seed12:window0 seed14:window3    clknet_leaf_8__015060_
c14r09    135.765   88.897  145.463   98.775  seed11:window29 seed14:window25 seed19:window25 clknet_leaf_8__015060_
c15r09    145.463   88.897  155.160   98.775  run036:window15 seed14:window14  _025645_ _038961_ _050759_ clknet_leaf_8__015060_ net1796 net2129
c16r09    155.160   88.897  164.857   98.775  run036:window7 seed11:window6    _038961_ _050759_ _050778_ clknet_leaf_31__015060_ clknet_leaf_8__015060_ net1805 net2129
c17r09    164.857   88.897  174.555   98.775  run036:window21                  _000035_ _000036_ _000037_ net1805 net2129 u_mgmt.metal_revision\[0\]
c15r10    145.463   98.775  155.160  108.652  run036:window9                   _001789_ _025645_ _038961_ _050759_ _050778_ clknet_leaf_8__015060_ eco_read_word_3 eco_read_word_3_n eco_request_error_pulse_n eco_status_bits_3_d eco_status_bits_3_kept eco_status_bits_3_kept_n eco_status_bits_3_n eco_status_read_3 eco_status_read_3_n net1796 net2125 net2129 spare_g42_tie_net
c16r10    155.160   98.775  164.857  108.652  seed11:window2                   _001789_ _039434_ _050778_ clknet_leaf_31__015060_ eco_read_word_3 eco_request_error_pulse_n net1805 net2125
c17r10    164.857   98.775  174.555  108.652  seed14:window6                   _000033_ _000034_ _000035_ _000036_ _000037_ _000593_ _027048_ _039434_ clknet_leaf_31__015060_ eco_request_error_code eco_request_error_header eco_request_error_header_n eco_request_error_high_n eco_request_error_low_n eco_request_error_pulse_d eco_request_error_pulse_dn eco_request_error_pulse_n eco_request_error_same net1805 net2125 spare_g43_tie_net
c18r10    174.555   98.775  184.252  108.652  seed19:window21                  eco_request_error_code eco_request_error_header eco_request_error_pulse_dn spare_g43_tie_net

nets 39, touched windows 9, checked 9, unchecked 0, draws 5
