# citrine_pcl_1200 layout settings: release 1.1's outline, grid and bump plan, with the grade's engine
source flow/citrine_pcl.tcl

# floorplan
# The result registers leave the east column for a bank west of their pins (below), so that the
# column merges reach them within a period without a late clock; their outputs keep the rest of the
# output budget for the 240 um to the pins. The east column keeps the result reset synchronizer.
set east_units {u_reset_sync_result.}

# placement
# the header registers stand at the spine's west end, clear of the west column
set pin_register_ports hdr_*
set pin_register_x 8.0
# The header valid's register takes its pin through one gate, with the accept enable and the reset
# synchronizer's output from the spine's middle, the last within 520 ps of the synchronizer's clock.
# Left to the placer it stood 440 to 470 um from its pin, 2.5 ps short of the header budget; at the
# west end with its gate, the reset path ran 570 um and missed by up to 200 ps. Both stand at x = 250 um.
set pin_register_gates 1
set pin_register_gate_x 250.0
# the merge banks' outputs run to the next bank along the spine, and the port registers' profile,
# type, valid and command field run 330 um from the spine's west end to the key builder and the
# decoder, so they take the upper layers too. Left to global routing with the engine that has the
# write permit, the profile select ran through 20 repeaters and missed by 175 ps after repair.
set merge_net_registers {u_merge.g_pair*_q* u_merge.g_half*_q* u_ingress.profile* u_ingress.packet_type*
  u_ingress.valid* {u_ingress.data\[12[89]\]*} {u_ingress.data\[13?\]*} {u_ingress.data\[14[0-5]\]*}}
# the scan chains end on result registers in their bank (below)
set scan_end_x 850.0

# clock tree and repair
# The repairs buffer no net against crosstalk where no timing aim asks for it (the nets into and over
# the engines and rst_n), since the sign-off has no limit for it. At the global route those buffers
# were about 9,500 on 8,500 nets of the spine (five times the top's own repair), chains of them on
# the long merge, profile and result nets, and the setup repair started 500 to 650 ps short and
# ended 90 to 210 ps short on every layout with the engines of the write permit; without them the
# global route ends -7.5 ps short and the routed repair +31.3 ps clear (run 28).
set top_noise_cures 0
# Without those buffers a net behind test_mode ran 140 um from one INVx1 to the reset synchronizer's
# gates, 0.50 ns of slew at SS in the sign-off, over the 0.32 ns limit; the timer keeps no slew on
# nets under case analysis, so the reset ECO repairs those nets with it lifted (run 28)
set case_net_slews 1
# the routed repair reads the port budgets again on extracted wires
set routed_port_reference 1
# the merge banks' clock gates and valid registers and the result bank's, on one branch
set merge_clock_pins {u_merge.g_pair*.u_gate.u_cell/CLK u_merge.g_half*.u_gate.u_cell/CLK u_merge.g_pair*.valid_q*/CLK
  u_egress.u_result_gate.u_cell/CLK u_egress.res_valid*/CLK}
set merge_clock_buffer BUFx24_ASAP7_75t_L
# The result registers take no late clock. Two buffers late, at the east pins, they stood 58.3 ps after
# the mean with the engines flat, over the 41.7 ps limit of port registers (run 20).
set result_clock_delay_cells 0
set result_clock_trim 0

# placement of the merge banks: each bank at the output pins of the engines named, shifted by the
# last figure in um, in rows from the spine's middle row plus the offset. The west half's column
# merge stands 415 um from pair bank 0 and 250 um from the result bank, which stands 190 um west of
# the east half's column merge, where the two halves meet.
set bank_rows 4
set merge_banks {
  u_merge.g_pair[0]. {0 4} -2 0
  u_merge.g_pair[1]. {1 5} -2 0
  u_merge.g_pair[2]. {2 6} -2 0
  u_merge.g_pair[3]. {3 7} -2 0
  u_merge.g_half[0]. {1 5 2 6} 3 -12
  u_merge.g_half[1]. {3 7} 3 0
  u_egress.res_ {3 7} -2 -190
}
# rst_n's rise 0 ps after the mean clock arrival reached the first synchronizer 1.4 ps inside its
# removal limit at FF at the sign-off, where the reset ECO's own timing gave +3.3 ps: the ECO keeps
# that removal 15 ps clear, as the other hold repairs
set reset_hold_margin 15
# With the engines flat their registers join the mean clock arrival, so the port budgets count from
# another register than in the top's own timing, clocked earlier at FF. The hold ECO
# (flow/eco_hold.tcl) repairs the header inputs against the flat budgets, in which the layout tool's
# extraction reads the header inputs' hold about 5.5 ps better than the sign-off's (run 29); its
# margin of 15 ps, as the other hold repairs, covers that.
set flat_hold_margin 15
# The header registers are clocked after the flat reference register at FF, so the hold buffers
# narrow the header inputs' setup window: they keep 20 ps of setup at SS against the flat budgets.
# The top's own budgets, which the sign-off reads, count from a register clocked later at SS, where
# the header inputs keep +5.8 ps (run 29).
set flat_hold_setup_margin 20
