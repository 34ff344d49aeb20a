// Line buffer of four lines: six macros, the double read register and the write register.
module fcs_linebuf (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          advance,
  input          stage_write,      // odd column entering stage B
  input          stage_fill,
  input          stage_buffer,
  input  [47:0]  stage_pixel,
  input          column_fill,      // column in stage B
  input          column_odd,
  input          column_buffer,
  input  [47:0]  column_pixel,
  input          sram_read,
  input          sram_write,
  input  [8:0]   sram_address,
  output [239:0] column            // window rows 4 down to 0
);

  // Word layout: pixel s = 2 * slot + (column & 1), slot 0 the oldest line.
  // Macro column m holds bits [16m+15:16m] of every pixel, pixel s at
  // macro bits [16s+15:16s], so the shift by one line stays in each macro.

  // CAPTURE CONTROL
  // A read is always captured in the next cycle, stall or not, because the
  // macro drives unknown data in any cycle without an access.
  reg capture_q;
  reg capture_bank_q;
  reg capture_buffer_q;

  always @(posedge clk) begin
    if (!rst_n)
      capture_q <= 1'b0;
    else
      capture_q <= advance & sram_read;
  end

  always @(posedge clk) begin
    capture_bank_q   <= sram_address[8];
    capture_buffer_q <= ~column_buffer;
  end

  wire access     = advance & (sram_read | sram_write);
  wire access_b0  = access & ~sram_address[8];
  wire access_b1  = access & sram_address[8];
  wire load_buffer0 = capture_q & ~capture_buffer_q;
  wire load_buffer1 = capture_q & capture_buffer_q;
  wire load_low   = advance & sram_read;

  wire [383:0] buffer0;
  wire [383:0] buffer1;
  wire [383:0] write_word;
  wire [767:0] read_data;                    // bank 1 above bank 0
  wire [47:0]  newest;

  // MACROS
  // Bank 0 holds pairs 0 to 255, bank 1 pairs 256 to 511. The instances are
  // named one by one because the floorplan places them by name.

  fcs_sram u_sram_b0_m0 (
    .clk          (clk),
    .chip_enable  (access_b0),
    .write_enable (sram_write),
    .address      (sram_address[7:0]),
    .write_data   (write_word[127:0]),
    .read_data    (read_data[127:0])
  );

  fcs_sram u_sram_b0_m1 (
    .clk          (clk),
    .chip_enable  (access_b0),
    .write_enable (sram_write),
    .address      (sram_address[7:0]),
    .write_data   (write_word[255:128]),
    .read_data    (read_data[255:128])
  );

  fcs_sram u_sram_b0_m2 (
    .clk          (clk),
    .chip_enable  (access_b0),
    .write_enable (sram_write),
    .address      (sram_address[7:0]),
    .write_data   (write_word[383:256]),
    .read_data    (read_data[383:256])
  );

  fcs_sram u_sram_b1_m0 (
    .clk          (clk),
    .chip_enable  (access_b1),
    .write_enable (sram_write),
    .address      (sram_address[7:0]),
    .write_data   (write_word[127:0]),
    .read_data    (read_data[511:384])
  );

  fcs_sram u_sram_b1_m1 (
    .clk          (clk),
    .chip_enable  (access_b1),
    .write_enable (sram_write),
    .address      (sram_address[7:0]),
    .write_data   (write_word[255:128]),
    .read_data    (read_data[639:512])
  );

  fcs_sram u_sram_b1_m2 (
    .clk          (clk),
    .chip_enable  (access_b1),
    .write_enable (sram_write),
    .address      (sram_address[7:0]),
    .write_data   (write_word[383:256]),
    .read_data    (read_data[767:640])
  );

  genvar m;
  genvar s;

  generate
    for (m = 0; m < 3; m = m + 1) begin : gen_column

      wire [127:0] read_b0 = read_data[128*m +: 128];
      wire [127:0] read_b1 = read_data[384 + 128*m +: 128];

      // READ REGISTERS
      wire buffer0_clk;
      wire buffer1_clk;
      reg [127:0] buffer0_q;
      reg [127:0] buffer1_q;

      fcs_clock_gate u_buffer0_gate (
        .clk         (clk),
        .enable      (load_buffer0),
        .test_enable (scan_en),
        .gated_clk   (buffer0_clk)
      );

      fcs_clock_gate u_buffer1_gate (
        .clk         (clk),
        .enable      (load_buffer1),
        .test_enable (scan_en),
        .gated_clk   (buffer1_clk)
      );

      always @(posedge buffer0_clk)
        buffer0_q <= capture_bank_q ? read_b1 : read_b0;

      always @(posedge buffer1_clk)
        buffer1_q <= capture_bank_q ? read_b1 : read_b0;

      assign buffer0[128*m +: 128] = buffer0_q;
      assign buffer1[128*m +: 128] = buffer1_q;

      // WRITE REGISTER
      // Slot 3 of the even column is taken when that column leaves stage B,
      // the rest when the odd column enters it, one cycle before the write.
      wire write_low_clk;
      wire write_high_clk;
      reg [15:0]  write_low_q;           // slot 3 of the even column
      reg [111:0] write_high_q;          // slots 0 to 2 and slot 3 of the odd column

      fcs_clock_gate u_write_low_gate (
        .clk         (clk),
        .enable      (load_low),
        .test_enable (scan_en),
        .gated_clk   (write_low_clk)
      );

      fcs_clock_gate u_write_high_gate (
        .clk         (clk),
        .enable      (stage_write),
        .test_enable (scan_en),
        .gated_clk   (write_high_clk)
      );

      wire [95:0]  stage_word = stage_buffer ? buffer1_q[127:32] : buffer0_q[127:32];   // slots 1 to 3

      always @(posedge write_low_clk)
        write_low_q <= newest[16*m +: 16];

      always @(posedge write_high_clk) begin
        write_high_q[95:0]   <= stage_word;
        write_high_q[111:96] <= stage_fill ? stage_word[80 +: 16] : stage_pixel[16*m +: 16];
      end

      assign write_word[128*m +: 128] = {write_high_q[111:96], write_low_q, write_high_q[95:0]};
    end
  endgenerate

  // COLUMN SELECT
  wire [383:0] column_word = column_buffer ? buffer1 : buffer0;
  wire [191:0] slots;

  generate
    for (s = 0; s < 4; s = s + 1) begin : gen_slot
      assign slots[48*s +: 48] = column_odd ?
        {column_word[256 + 16*(2*s+1) +: 16], column_word[128 + 16*(2*s+1) +: 16], column_word[16*(2*s+1) +: 16]} :
        {column_word[256 + 16*(2*s) +: 16],   column_word[128 + 16*(2*s) +: 16],   column_word[16*(2*s) +: 16]};
    end
  endgenerate

  assign newest = column_fill ? slots[144 +: 48] : column_pixel;

  assign column = {slots[0 +: 48], slots[48 +: 48], slots[96 +: 48], slots[144 +: 48], newest};

endmodule
