// Pixel reset synchronizer, asserted at once and released after two edges.
module fcs_reset_sync (
  input  clk,
  input  rst_n_in,
  input  test_mode,
  output rst_n_out
);

  reg reset_stage1_q;
  reg reset_stage2_q;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      reset_stage1_q <= 1'b0;
      reset_stage2_q <= 1'b0;
    end else begin
      reset_stage1_q <= 1'b1;
      reset_stage2_q <= reset_stage1_q;
    end
  end

  // Scan controls the reset directly from the pin
  assign rst_n_out = test_mode ? rst_n_in : reset_stage2_q;

endmodule
