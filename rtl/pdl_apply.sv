// Linear subpixels delayed to stage 9, then times the gain in stages 10 and 11
module pdl_apply (
  input  logic        clk,

  input  logic [13:0] s5_lin_r,
  input  logic [13:0] s5_lin_g,
  input  logic [13:0] s5_lin_b,
  input  logic [15:0] s9_gain,

  output logic [13:0] s11_lin_r,
  output logic [13:0] s11_lin_g,
  output logic [13:0] s11_lin_b
);

  logic [13:0] lin [3];
  logic [13:0] result [3];

  assign lin[0] = s5_lin_r;
  assign lin[1] = s5_lin_g;
  assign lin[2] = s5_lin_b;

  for (genvar channel = 0; channel < 3; channel++) begin : g_channel

    // alignment, stages 6 to 9
    logic [13:0] delay [6:9];

    always_ff @(posedge clk) begin
      delay[6] <= lin[channel];
      delay[7] <= delay[6];
      delay[8] <= delay[7];
      delay[9] <= delay[8];
    end

    // stage 10: products with four slices of the gain
    logic [17:0] s10_product [4];

    always_ff @(posedge clk) begin
      for (int slice = 0; slice < 4; slice++) begin
        s10_product[slice] <= delay[9] * s9_gain[4 * slice +: 4];
      end
    end

    // stage 11: sum and round
    // The gain is at most unity, so the product never exceeds the 14-bit input.
    logic [29:0] rounded;
    logic [13:0] s11_value;

    assign rounded = 30'(s10_product[0]) + (30'(s10_product[1]) << 4)
                   + (30'(s10_product[2]) << 8) + (30'(s10_product[3]) << 12) + 30'd16384;

    always_ff @(posedge clk) begin
      s11_value <= 14'(rounded >> 15);
    end

    assign result[channel] = s11_value;
  end

  assign s11_lin_r = result[0];
  assign s11_lin_g = result[1];
  assign s11_lin_b = result[2];

endmodule
