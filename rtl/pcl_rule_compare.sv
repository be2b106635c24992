module pcl_rule_compare
  import pcl_pkg::*;
(
  // verilator lint_off UNUSEDSIGNAL
  input  logic [KEY_BITS-1:0]  key,
  input  logic [RULE_BITS-1:0] rule,
  // verilator lint_on UNUSEDSIGNAL
  output logic                 match
);

  logic [31:0] source_mask;
  logic [31:0] destination_mask;
  logic        source_match;
  logic        destination_match;
  logic        source_port_match;
  logic        destination_port_match;
  logic        protocol_match;

  logic [31:0] key_source;
  logic [31:0] key_destination;
  logic [15:0] key_source_port;
  logic [15:0] key_destination_port;
  logic [7:0]  key_protocol;

  assign key_source = key[127:96];
  assign key_destination = key[95:64];
  assign key_source_port = key[63:48];
  assign key_destination_port = key[47:32];
  assign key_protocol = key[31:24];

  // prefixes, a length of 32 or more shifts every bit out and acts as 32
  assign source_mask = ~(32'hffff_ffff >> rule[RULE_SRC_LENGTH_LSB +: 6]);
  assign destination_mask = ~(32'hffff_ffff >> rule[RULE_DST_LENGTH_LSB +: 6]);

  assign source_match = ((key_source ^ rule[RULE_SRC_VALUE_LSB +: 32]) & source_mask) == '0;
  assign destination_match = ((key_destination ^ rule[RULE_DST_VALUE_LSB +: 32]) & destination_mask) == '0;

  // port ranges
  assign source_port_match = (key_source_port >= rule[RULE_SPORT_LOW_LSB +: 16])
                           & (key_source_port <= rule[RULE_SPORT_HIGH_LSB +: 16]);
  assign destination_port_match = (key_destination_port >= rule[RULE_DPORT_LOW_LSB +: 16])
                                & (key_destination_port <= rule[RULE_DPORT_HIGH_LSB +: 16]);

  // protocol
  assign protocol_match = ((key_protocol ^ rule[RULE_PROTO_VALUE_LSB +: 8]) & rule[RULE_PROTO_MASK_LSB +: 8]) == '0;

  assign match = rule[RULE_VALID_BIT]
               & source_match
               & destination_match
               & source_port_match
               & destination_port_match
               & protocol_match;

endmodule
