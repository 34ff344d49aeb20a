// Output register, two-entry skid buffer and the global advance.
module fcs_output (
  input         clk,
  input         rst_n,
  input         pipe_valid,
  input         pipe_switch,
  input         pipe_sof,
  input         pipe_eol,
  input  [1:0]  pipe_edge,
  input         pipe_last,
  input  [11:0] pipe_y,
  input  [11:0] pipe_cb,
  input  [11:0] pipe_cr,
  input         copy_all,
  input         out_ready,
  output        out_valid,
  output [11:0] out_y,
  output [11:0] out_cb,
  output [11:0] out_cr,
  output        out_sof,
  output        out_eol,
  output [1:0]  out_edge,
  output        advance,
  output        advance_next,
  output        pixel_taken,
  output        commit_done,
  output        event_frame_done
);

  // Entry: {last, edge, eol, sof, y, cb, cr}
  localparam ENTRY_BITS = 41;

  reg                  advance_q;
  reg                  output_valid_q;
  reg [4:0]            output_flags_q;
  reg [35:0]           output_data_q;
  reg [1:0]            skid_count_q;
  reg [ENTRY_BITS-1:0] skid_head_q;
  reg [ENTRY_BITS-1:0] skid_tail_q;
  reg                  pixel_taken_q;
  reg                  commit_done_q;
  reg                  frame_done_q;

  wire [ENTRY_BITS-1:0] pipe_entry = {pipe_last, pipe_edge, pipe_eol, pipe_sof, pipe_y, pipe_cb, pipe_cr};

  // HANDSHAKE
  // The output register follows out_ready at once, as the protocol asks.
  // The stall reaches the pipeline only through the registered advance, so
  // the skid buffer takes the two pixels that are in flight meanwhile.
  wire arrival  = advance_q & pipe_valid;
  wire take     = ~output_valid_q | out_ready;
  wire skid_any = (skid_count_q != 2'd0);

  wire [ENTRY_BITS-1:0] next_entry = skid_any ? skid_head_q : pipe_entry;
  wire                  next_valid = skid_any | arrival;

  // out_ready only picks between two prepared head enables. The tail is
  // written on every arrival into a busy buffer, since it is read only at a
  // count of two, and no pixel arrives at a count of two.
  wire head_load = out_ready ? skid_any : (output_valid_q ? arrival & ~skid_any : skid_any);

  wire [2:0] occupancy = {2'd0, output_valid_q} + {1'd0, skid_count_q} + {2'd0, arrival};
  wire       advance_d = (occupancy <= 3'd2);

  always @(posedge clk) begin
    if (!rst_n) begin
      advance_q      <= 1'b1;
      output_valid_q <= 1'b0;
      output_flags_q <= 5'd0;
      skid_count_q   <= 2'd0;
      pixel_taken_q  <= 1'b0;
      commit_done_q  <= 1'b0;
      frame_done_q   <= 1'b0;
    end else begin
      advance_q <= advance_d;
      if (take) begin
        output_valid_q <= next_valid;
        output_flags_q <= next_valid ? next_entry[40:36] : 5'd0;
        if (skid_any)
          skid_count_q <= skid_count_q - 2'd1 + {1'd0, arrival};
      end else if (arrival) begin
        skid_count_q <= skid_count_q + 2'd1;
      end
      pixel_taken_q <= output_valid_q & out_ready;
      commit_done_q <= (arrival & pipe_switch) | copy_all;
      frame_done_q  <= output_valid_q & out_ready & output_flags_q[4];
    end
  end

  always @(posedge clk) begin
    if (take)
      output_data_q <= next_entry[35:0];
    if (head_load)
      skid_head_q <= (skid_count_q == 2'd2) ? skid_tail_q : pipe_entry;
    if (arrival & skid_any)
      skid_tail_q <= pipe_entry;
  end

  // OUTPUTS
  // out_valid is forced low by the reset itself, like in_ready.
  assign out_valid        = output_valid_q & rst_n;
  assign out_y            = output_data_q[35:24];
  assign out_cb           = output_data_q[23:12];
  assign out_cr           = output_data_q[11:0];
  assign out_sof          = output_flags_q[0];
  assign out_eol          = output_flags_q[1];
  assign out_edge         = output_flags_q[3:2];
  assign advance          = advance_q;
  assign advance_next     = advance_d;
  assign pixel_taken      = pixel_taken_q;
  assign commit_done      = commit_done_q;
  assign event_frame_done = frame_done_q;

endmodule
