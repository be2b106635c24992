# citrine_pcl_1200 layout settings: release 1.1's outline, grid and bump plan, with the grade's engine
source flow/citrine_pcl.tcl

# placement
# the header registers stand at the spine's west end, clear of the west column
set pin_register_ports hdr_*
set pin_register_x 8.0
# the merge banks' outputs run to the next bank along the spine
set merge_net_registers {u_merge.g_pair*_q* u_merge.g_half*_q*}

# clock tree and repair
# the routed repair reads the port budgets again on extracted wires
set routed_port_reference 1
# the merge banks' clock gates and valid registers and the result bank's, on one branch
set merge_clock_pins {u_merge.g_pair*.u_gate.u_cell/CLK u_merge.g_half*.u_gate.u_cell/CLK u_merge.g_pair*.valid_q*/CLK
  u_egress.u_result_gate.u_cell/CLK u_egress.res_valid*/CLK}
set merge_clock_buffer BUFx24_ASAP7_75t_L
# the result valid takes the result bank's late clock too, or it stands 40 ps ahead of the mean
set result_gate_clock_pin {u_egress.u_result_gate.u_cell/CLK u_egress.res_valid*/CLK}

# placement of the merge banks: each bank at the output pins of the engines named, shifted by the
# last figure in um, in rows from the spine's middle row plus the offset. The column merge of the
# west half is placed to split its 900 um from pair 0 to the result registers between its two stages.
set bank_rows 4
set merge_banks {
  u_merge.g_pair[0]. {0 4} -2 0
  u_merge.g_pair[1]. {1 5} -2 0
  u_merge.g_pair[2]. {2 6} -2 0
  u_merge.g_pair[3]. {3 7} -2 0
  u_merge.g_half[0]. {1 5 2 6} 3 -12
  u_merge.g_half[1]. {3 7} 3 0
}
