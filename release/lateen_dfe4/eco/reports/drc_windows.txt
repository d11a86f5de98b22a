# make drc-windows on the ECO layout (final DEF 837f92b9044f): the default draw of run 037 and draws with seeds 41, 42, 44, 50 and 57, each 0 violations.
die 251.640 x 127.980 um, windows 26 x 13 of 9.6785 x 9.8446 um, halo 0.6 um

draw         windows finished touched  folder
run037            68       68       3  run 037, default seed
seed41            68       68       2  --only drc --seed 41
seed42            68       68       5  --only drc --seed 42
seed44            68       68       4  --only drc --seed 44
seed50            68       68       5  --only drc --seed 50
seed57            68       68       6  --only drc --seed 57

window         x0       y0       x1       y1  checked by                       nets
c17r08    164.534   78.757  174.212   88.602  seed42:window27 seed50:window25 seed57:window21 eco_read_word_3_n eco_read_word_3_old eco_status_read_3 spare_g38_tie_net
c17r09    164.534   88.602  174.212   98.446  run037:window39 seed41:window34 seed50:window34 seed57:window33 _048258_ _069698_ _070045_ eco_read_word_3_n eco_read_word_3_old eco_status_bits_3_n eco_status_read_3 spare_g38_tie_net
c18r09    174.212   88.602  183.891   98.446  seed57:window58                  u_dfe.u_mgmt.metal_revision\[0\]
c15r10    145.177   98.446  154.855  108.291  seed41:window56 seed44:window53 seed57:window52 net2786
c16r10    154.855   98.446  164.534  108.291  seed44:window11                  _030371_ _048258_ _069698_ clknet_leaf_11__017985_ net2786
c17r10    164.534   98.446  174.212  108.291  run037:window21 seed50:window20 seed57:window19 _001851_ _048258_ _069698_ _070045_ clknet_leaf_11__017985_ clknet_leaf_14__017985_ eco_read_word_3_n eco_status_bits_3_n net10650 net2786
c16r11    154.855  108.291  164.534  118.135  run037:window2 seed42:window3 seed44:window2 seed50:window1 seed57:window0 _030371_ _060480_ clknet_leaf_11__017985_ clknet_leaf_14__017985_ net10614 net2785 net2786
c17r11    164.534  108.291  174.212  118.135  seed42:window4 seed44:window5    _000001_ _000033_ _000034_ _000035_ _000036_ _000037_ _001851_ _030371_ _031999_ _048258_ _060480_ clknet_leaf_11__017985_ clknet_leaf_14__017985_ eco_read_word_3_n eco_request_error_code eco_request_error_header eco_request_error_header_n eco_request_error_high_n eco_request_error_low_n eco_request_error_pulse_d eco_request_error_pulse_dn eco_request_error_pulse_n eco_request_error_same eco_status_bits_3_d eco_status_bits_3_kept eco_status_bits_3_kept_n eco_status_bits_3_n net10614 net10650 net2785 net2786 spare_g47_tie_net
c18r11    174.212  108.291  183.891  118.135  seed42:window30                  net2786
c16r12    154.855  118.135  164.534  127.980  seed50:window38                  _000034_ _060480_ net2785 net2786
c17r12    164.534  118.135  174.212  127.980  seed42:window50                  _000001_ _000033_ _000034_ _000035_ _000036_ _000037_ _031999_ _060480_ net2785

nets 38, touched windows 11, checked 11, unchecked 0, draws 6
