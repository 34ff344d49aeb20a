// High-frequency chroma measure: sum of |Laplacian| of Cb and Cr over the 3x3 centre.
module fcs_chroma (
  clk,
  scan_en,
  advance,
  operand,
  chroma
);

  // Only the unit's own latency is read.
  /* verilator lint_off UNUSEDPARAM */
  `include "fcs_latency.vh"
  /* verilator lint_on UNUSEDPARAM */

  input          clk;
  input          scan_en;
  input          advance;
  /* verilator lint_off UNUSEDSIGNAL */
  input  [1199:0] operand;        // Cb and Cr of 21 positions are read
  /* verilator lint_on UNUSEDSIGNAL */
  output [14:0]  chroma;

  // PIPELINE CLOCK

  wire pipeline_clk;

  fcs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // STAGE 1: OPERANDS
  // The operand registers stand about 40 um west of this unit, and the wires
  // from them took 50 ps of the Laplacian stage. The 21 positions read are
  // registered here first, in a cycle of their own.
  // x + 2048 is x with its sign bit inverted. The Laplacian weights sum to
  // zero, so the offsets cancel and the operands stay unsigned.
  reg  [11:0] cb_q [0:24];
  reg  [11:0] cr_q [0:24];
  wire [11:0] cb [0:24];
  wire [11:0] cr [0:24];

  genvar position;
  generate
    for (position = 0; position < 25; position = position + 1) begin : gen_operand
      if (position != 0 && position != 4 && position != 20 && position != 24) begin : gen_read
        always @(posedge pipeline_clk) begin
          cb_q[position] <= {~operand[48 * position + 23], operand[48 * position + 12 +: 11]};
          cr_q[position] <= {~operand[48 * position + 11], operand[48 * position +: 11]};
        end
        assign cb[position] = cb_q[position];
        assign cr[position] = cr_q[position];
      end else begin : gen_corner
        assign cb[position] = 12'd0;
        assign cr[position] = 12'd0;
      end
    end
  endgenerate

  // STAGE 2: LAPLACIANS

  // Position (i, j) of the window is (i + 2) * 5 + j + 2. |lap| is at most
  // 16,380, so 15 bits hold it signed.
  reg [14:0] laplacian_q [0:17];  // Cb at 0 to 8, Cr at 9 to 17

  genvar i;
  genvar j;
  generate
    for (i = -1; i <= 1; i = i + 1) begin : gen_row
      for (j = -1; j <= 1; j = j + 1) begin : gen_column
        localparam integer CENTRE = (i + 2) * 5 + j + 2;
        localparam integer INDEX  = (i + 1) * 3 + j + 1;
        always @(posedge pipeline_clk) begin
          laplacian_q[INDEX]     <= {1'b0, cb[CENTRE], 2'b00} - {3'b000, cb[CENTRE - 5]} - {3'b000, cb[CENTRE + 5]}
                                  - {3'b000, cb[CENTRE - 1]} - {3'b000, cb[CENTRE + 1]};
          laplacian_q[INDEX + 9] <= {1'b0, cr[CENTRE], 2'b00} - {3'b000, cr[CENTRE - 5]} - {3'b000, cr[CENTRE + 5]}
                                  - {3'b000, cr[CENTRE - 1]} - {3'b000, cr[CENTRE + 1]};
        end
      end
    end
  endgenerate

  // STAGE 3: GROUP SUMS

  // |lap| is (lap ^ s) + s with the sign s; the signs enter as carries.
  wire [13:0] flip [0:17];
  wire [17:0] sign;

  genvar k;
  generate
    for (k = 0; k < 18; k = k + 1) begin : gen_flip
      assign sign[k] = laplacian_q[k][14];
      assign flip[k] = laplacian_q[k][13:0] ^ {14{sign[k]}};
    end
  endgenerate

  reg [15:0] group_q [0:5];       // three |lap| each

  generate
    for (k = 0; k < 6; k = k + 1) begin : gen_group
      always @(posedge pipeline_clk)
        group_q[k] <= {2'd0, flip[3 * k]} + {2'd0, flip[3 * k + 1]} + {2'd0, flip[3 * k + 2]}
                    + {15'd0, sign[3 * k]} + {15'd0, sign[3 * k + 1]} + {15'd0, sign[3 * k + 2]};
    end
  endgenerate

  // STAGE 4: MEASURE

  /* verilator lint_off UNUSEDSIGNAL */
  wire [18:0] total = {3'd0, group_q[0]} + {3'd0, group_q[1]} + {3'd0, group_q[2]}
                    + {3'd0, group_q[3]} + {3'd0, group_q[4]} + {3'd0, group_q[5]};  // low 4 bits dropped
  /* verilator lint_on UNUSEDSIGNAL */

  reg [14:0] measure_q [4:LAT_SCORE];

  always @(posedge pipeline_clk)
    measure_q[4] <= total[18:4];

  // STAGES 5 TO LAT_SCORE: DELAY

  genvar stage;
  generate
    for (stage = 5; stage <= LAT_SCORE; stage = stage + 1) begin : gen_delay
      always @(posedge pipeline_clk)
        measure_q[stage] <= measure_q[stage - 1];
    end
  endgenerate

  assign chroma = measure_q[LAT_SCORE];

endmodule
