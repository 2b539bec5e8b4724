// Dither: a 64-cell hybrid rule 90/150 automaton supplies two bits per subpixel, which are
// added to the 12-bit code before it is cut to 10 bits. The add shares the last cycle with the
// bypass mux in front of the output register. The automaton steps once for every pixel that
// leaves with data enable, bypassed pixels included; pixels blanked after a reset do not count.
module pdl_dither
  import pdl_pkg::*;
  import pdl_dither_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [11:0] s15_code_r,
  input  logic [11:0] s15_code_g,
  input  logic [11:0] s15_code_b,
  input  logic        s15_de,
  input  logic        s15_bypass,
  input  logic [29:0] s15_raw,

  input  logic [63:0] seed,
  input  logic        seed_load,

  output logic [29:0] pix_out_data
);

  // automaton
  // An all-zero state never leaves zero, so a zero seed loads the substitute instead.
  logic [CELLS-1:0] cells;
  logic [CELLS-1:0] stepped;
  logic [CELLS-1:0] seed_value;

  assign stepped = {1'b0, cells[CELLS-1:1]} ^ {cells[CELLS-2:0], 1'b0} ^ (RULE & cells);
  assign seed_value = (seed == 64'd0) ? ZERO_SEED_SUBSTITUTE : seed;

  always_ff @(posedge clk) begin
    if (rst || seed_load) begin
      cells <= seed_value;
    end else if (s15_de) begin
      cells <= stepped;
    end
  end

  // add and truncate
  logic [11:0] code [3];
  logic [1:0]  dither [3];
  logic [9:0]  dithered [3];

  assign code[0] = s15_code_r;
  assign code[1] = s15_code_g;
  assign code[2] = s15_code_b;

  assign dither[0] = {cells[TAP_R_HI], cells[TAP_R_LO]};
  assign dither[1] = {cells[TAP_G_HI], cells[TAP_G_LO]};
  assign dither[2] = {cells[TAP_B_HI], cells[TAP_B_LO]};

  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    logic [12:0] sum;

    assign sum = 13'(code[channel]) + 13'(dither[channel]);
    assign dithered[channel] = sum[12] ? 10'd1023 : 10'(sum >> 2);
  end

  // stage 16: output register
  always_ff @(posedge clk) begin
    if (!s15_de) begin
      pix_out_data <= 30'd0;
    end else if (s15_bypass) begin
      pix_out_data <= s15_raw;
    end else begin
      pix_out_data <= {dithered[0], dithered[1], dithered[2]};
    end
  end

endmodule
