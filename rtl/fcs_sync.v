// Two-flop synchronizer for toggles and levels from another clock.
module fcs_sync #(
  parameter WIDTH = 1
) (
  input              clk,
  input              rst_n,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] sync_stage1_q;
  reg [WIDTH-1:0] sync_stage2_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      sync_stage1_q <= {WIDTH{1'b0}};
      sync_stage2_q <= {WIDTH{1'b0}};
    end else begin
      sync_stage1_q <= d;
      sync_stage2_q <= sync_stage1_q;
    end
  end

  assign q = sync_stage2_q;

endmodule
