# times in ps

# decoder change's cones, in the synthesis that the ECO takes them from
# The header registers stand at the spine's west end and reach the decoder's registers over about
# 330 ps of repeaters, launching about 80 ps after the decoder captures, so the new cones get 250 ps
# in synthesis, where their ten levels took over 400 ps at the full period. Only that synthesis
# reads this file; the layout and the sign-off time the top with the grade top's func.sdc.
set_max_delay 250 -from [get_cells {u_ingress.* u_config_decode.record_*}] \
  -to [get_cells {u_config_decode.decoded_valid* u_egress.g_line[2].status_q*}]
