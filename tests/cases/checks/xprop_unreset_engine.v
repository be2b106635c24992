module pcl_engine (clk, rst_n, key_valid, key_data, cfg_valid, cfg_target, cfg_addr, match_valid, match_hit,
    match_bucket, match_slot, match_priority, match_action, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input key_valid;
 input [127:0] key_data;
 input cfg_valid;
 input [4:0] cfg_target;
 input [7:0] cfg_addr;
 output match_valid;
 output match_hit;
 output [7:0] match_bucket;
 output [2:0] match_slot;
 output [15:0] match_priority;
 output [15:0] match_action;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire toggle_n;
 wire toggle_next;

 DFFHQNx1_ASAP7_75t_R toggle_reg (.CLK(clk), .D(toggle_next), .QN(toggle_n));
 INVx1_ASAP7_75t_R toggle_out (.A(toggle_n), .Y(match_valid));
 XOR2xp5_ASAP7_75t_R toggle_step (.A(match_valid), .B(key_valid), .Y(toggle_next));
 TIELOx1_ASAP7_75t_R hit_tie (.L(match_hit));
endmodule
