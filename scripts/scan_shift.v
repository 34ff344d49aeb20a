`timescale 1ns/1ps

module scan_shift;

  localparam integer CHAINS     = 16;
  localparam integer GAP        = 16;      // zeros after the marker
  localparam integer MAX_CYCLES = 4096;
  localparam real    PERIOD_NS  = 10.0;

  reg               pix_clk = 1'b0;
  reg               hclk    = 1'b0;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) pix_clk = ~pix_clk;
  always #(PERIOD_NS / 2) hclk = ~hclk;

  // DESIGN IN SHIFT
  fcs dut (
    .pix_clk   (pix_clk),
    .pix_rst_n (1'b1),
    .in_valid  (1'b0),
    .in_ready  (),
    .in_raw    (12'd0),
    .in_y      (12'd0),
    .in_cb     (12'd0),
    .in_cr     (12'd0),
    .in_sof    (1'b0),
    .in_eol    (1'b0),
    .in_edge   (2'd0),
    .out_valid (),
    .out_ready (1'b0),
    .out_y     (),
    .out_cb    (),
    .out_cr    (),
    .out_sof   (),
    .out_eol   (),
    .out_edge  (),
    .hclk      (hclk),
    .hresetn   (1'b1),
    .hsel      (1'b0),
    .haddr     (8'd0),
    .htrans    (2'd0),
    .hwrite    (1'b0),
    .hsize     (3'd2),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hrdata    (),
    .hreadyout (),
    .hresp     (),
    .irq       (),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  integer length     [0:CHAINS-1];    // from the netlist
  integer inversions [0:CHAINS-1];
  integer measured   [0:CHAINS-1];
  integer checked    [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer unknown    [0:CHAINS-1];

  reg [CHAINS-1:0] sent [0:MAX_CYCLES-1];
  reg [CHAINS-1:0] baseline;
  reg [CHAINS-1:0] word;
  reg              observed;
  reg              expected;

  integer longest;
  integer flush;
  integer random_start;
  integer random_end;
  integer cycles;
  integer cycle;
  integer chain;
  integer seed;
  integer failed;

  initial begin
`include "chains.vh"

    // STREAM LAYOUT
    // Zeros fill every chain, then one marker bit, a gap and a random stream
    // as long as the longest chain, then zeros until it has all come out.
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] > longest)
        longest = length[chain];
      measured[chain]   = -1;
      checked[chain]    = 0;
      mismatches[chain] = 0;
      unknown[chain]    = 0;
    end
    flush        = longest + 8;
    random_start = flush + 1 + GAP;
    random_end   = random_start + longest;
    cycles       = random_end + longest + 8;
    if (longest == 0 || cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: unusable chain lengths, longest %0d", longest);
      $fatal(1);
    end
    seed = 7;

    // SHIFT
    // scan_out is sampled and scan_in driven at the falling edge, so that
    // cycle n shows the bit that entered at cycle n - length.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge pix_clk);

      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        observed = scan_out[chain];
        if (cycle == flush)
          baseline[chain] = observed;
        if (cycle > flush && measured[chain] < 0 && observed !== baseline[chain])
          measured[chain] = cycle - flush;
        if (cycle >= (length[chain] > 0 ? length[chain] : flush)) begin
          if (observed !== 1'b0 && observed !== 1'b1) begin
            unknown[chain] = unknown[chain] + 1;
            if (unknown[chain] == 1)
              $display("chain %0d: scan_out is %b at cycle %0d", chain, observed, cycle);
          end else if (length[chain] > 0) begin
            expected = sent[cycle - length[chain]][chain] ^ inversions[chain][0];
            checked[chain] = checked[chain] + 1;
            if (observed !== expected) begin
              mismatches[chain] = mismatches[chain] + 1;
              if (mismatches[chain] <= 3)
                $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, observed, expected);
            end
          end
        end
      end

      if (cycle == flush)
        word = {CHAINS{1'b1}};
      else if (cycle >= random_start && cycle < random_end)
        word = $random(seed);
      else
        word = {CHAINS{1'b0}};
      sent[cycle] = word;
      scan_in = word;
    end

    // REPORT
    failed = 0;
    $display("chain  length  measured  checked  mismatches  unknown");
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] > 0 && measured[chain] == length[chain] && checked[chain] > 0
          && mismatches[chain] == 0 && unknown[chain] == 0) begin
        $display("%5d  %6d  %8d  %7d  %10d  %7d  PASS", chain, length[chain], measured[chain],
                 checked[chain], mismatches[chain], unknown[chain]);
      end else begin
        $display("%5d  %6d  %8d  %7d  %10d  %7d  FAIL", chain, length[chain], measured[chain],
                 checked[chain], mismatches[chain], unknown[chain]);
        failed = failed + 1;
      end
    end
    if (failed > 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
