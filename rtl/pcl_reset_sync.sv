module pcl_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  // held clear in test mode, so leaving test mode passes through a full reset
  logic clear_n;
  logic stage_1;
  logic stage_2;

  assign clear_n = rst_n & ~test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // test mode takes the reset straight from the pin
  assign rst_sync_n = test_mode ? rst_n : stage_2;

endmodule
