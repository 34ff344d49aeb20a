`timescale 1ns/1ps

module reset_x;

  localparam real    PIX_PERIOD_NS  = 0.889;
  localparam real    HCLK_PERIOD_NS = 2.5;
  localparam integer RESET_CYCLES   = 7;      // hclk cycles, the minimum in func
  localparam integer READY_CYCLES   = 64;     // out_ready low after the release
  localparam integer SAMPLE_CYCLES  = 400;

  reg pix_clk   = 1'b0;
  reg hclk      = 1'b0;
  reg pix_rst_n = 1'b1;
  reg hresetn   = 1'b1;
  reg out_ready = 1'b0;

  wire        in_ready;
  wire        out_valid;
  wire        out_sof;
  wire        out_eol;
  wire [1:0]  out_edge;
  wire        hreadyout;
  wire        hresp;
  wire        irq;
  wire [15:0] scan_out;

  // The clocks start apart, as they are asynchronous.
  always #(PIX_PERIOD_NS / 2) pix_clk = ~pix_clk;
  initial begin
    #0.3;
    forever #(HCLK_PERIOD_NS / 2) hclk = ~hclk;
  end

  fcs dut (
    .pix_clk   (pix_clk),
    .pix_rst_n (pix_rst_n),
    .in_valid  (1'b0),
    .in_ready  (in_ready),
    .in_raw    (12'd0),
    .in_y      (12'd0),
    .in_cb     (12'd0),
    .in_cr     (12'd0),
    .in_sof    (1'b0),
    .in_eol    (1'b0),
    .in_edge   (2'd0),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_y     (),
    .out_cb    (),
    .out_cr    (),
    .out_sof   (out_sof),
    .out_eol   (out_eol),
    .out_edge  (out_edge),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (1'b0),
    .haddr     (8'd0),
    .htrans    (2'd0),
    .hwrite    (1'b0),
    .hsize     (3'd2),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hrdata    (),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .irq       (irq),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  // RESETS
  // Both are asserted after a few cycles of unknown state and held for
  // exactly the minimum. hresetn is released after an hclk edge, pix_rst_n
  // at any time.
  reg released = 1'b0;

  initial begin
    #5.0;
    pix_rst_n = 1'b0;
    #(RESET_CYCLES * HCLK_PERIOD_NS);
    pix_rst_n = 1'b1;
  end

  initial begin
    @(negedge hclk);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (RESET_CYCLES) @(negedge hclk);
    hresetn = 1'b1;
  end

  initial begin
    wait (pix_rst_n === 1'b0 && hresetn === 1'b0);
    wait (pix_rst_n === 1'b1 && hresetn === 1'b1);
    released = 1'b1;
    $display("resets released at %0.3f ns", $realtime);
    repeat (READY_CYCLES) @(negedge pix_clk);
    out_ready = 1'b1;
  end

  // SAMPLING
  localparam integer OUTPUTS = 9;

  reg  [8*10-1:0] names [0:OUTPUTS-1];
  integer         unknown [0:OUTPUTS-1];
  wire [OUTPUTS-1:0] invalid = {
    ^scan_out  === 1'bx,
    ^irq       === 1'bx,
    ^hresp     === 1'bx,
    ^hreadyout === 1'bx,
    ^out_edge  === 1'bx,
    ^out_eol   === 1'bx,
    ^out_sof   === 1'bx,
    ^out_valid === 1'bx,
    ^in_ready  === 1'bx
  };

  integer output_index;
  integer samples = 0;
  integer failures;

  initial begin
    names[0] = "in_ready";
    names[1] = "out_valid";
    names[2] = "out_sof";
    names[3] = "out_eol";
    names[4] = "out_edge";
    names[5] = "hreadyout";
    names[6] = "hresp";
    names[7] = "irq";
    names[8] = "scan_out";
    for (output_index = 0; output_index < OUTPUTS; output_index = output_index + 1)
      unknown[output_index] = 0;
  end

  // Both clocks' falling edges are sampled, so each output is seen in the
  // middle of its own domain's cycle.
  always @(negedge pix_clk or negedge hclk) begin
    if (released) begin
      samples = samples + 1;
      for (output_index = 0; output_index < OUTPUTS; output_index = output_index + 1) begin
        if (invalid[output_index]) begin
          if (unknown[output_index] == 0)
            $display("first unknown: %0s at %0.3f ns", names[output_index], $realtime);
          unknown[output_index] = unknown[output_index] + 1;
        end
      end
    end
  end

  // VERDICT
  initial begin
    wait (released);
    repeat (SAMPLE_CYCLES) @(negedge pix_clk);
    failures = 0;
    for (output_index = 0; output_index < OUTPUTS; output_index = output_index + 1) begin
      $display("%-10s %5d unknown of %0d samples", names[output_index], unknown[output_index], samples);
      if (unknown[output_index] > 0)
        failures = failures + 1;
    end
    if (failures > 0) begin
      $display("RESET X FAIL: %0d outputs unknown after reset", failures);
      $fatal(1);
    end
    $display("RESET X PASS");
    $finish;
  end

endmodule
