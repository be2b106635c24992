module pcl_ingress
  import pcl_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_sync_n,
  input  logic                        rst_engine_n,
  input  logic                        hdr_valid,
  input  logic                        hdr_type,
  input  logic [$clog2(PROFILES)-1:0] hdr_profile,
  input  logic [TAG_BITS-1:0]         hdr_tag,
  input  logic [HDR_BITS-1:0]         hdr_data,
  output logic                        rst_top_n,
  output logic                        valid,
  output logic                        packet_type,
  output logic [$clog2(PROFILES)-1:0] profile,
  output logic [TAG_BITS-1:0]         tag,
  output logic [HDR_BITS-1:0]         data
);

  logic accept_enable;

  // The ingress opens one cycle after both the top and the engines leave
  // reset. The top term covers a release that follows the assertion within
  // two cycles, as when test mode is left.
  always_ff @(posedge clk) begin
    rst_top_n <= rst_sync_n;
    accept_enable <= rst_top_n & rst_engine_n;
  end

  // The synchronizer output clears the valid directly, so that no header is
  // taken from the first edge of a reset on, before the top reset follows.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid <= 1'b0;
    end else begin
      valid <= hdr_valid & accept_enable;
    end
  end

  // header registers at the port
  always_ff @(posedge clk) begin
    packet_type <= hdr_type;
    profile <= hdr_profile;
    tag <= hdr_tag;
    data <= hdr_data;
  end

endmodule
