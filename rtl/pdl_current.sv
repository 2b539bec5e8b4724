// Per-pixel panel current and luma from the linear subpixels and the committed weights
module pdl_current
  import pdl_pkg::*;
(
  input  logic        clk,

  input  logic [13:0] s5_lin_r,
  input  logic [13:0] s5_lin_g,
  input  logic [13:0] s5_lin_b,

  // verilator lint_off UNUSEDSIGNAL
  input  pdl_config_t cfg,
  // verilator lint_on UNUSEDSIGNAL

  output logic [15:0] s7_current,
  output logic [13:0] s7_luma
);

  // stage 6: weighted subpixels
  logic [21:0] s6_current_r;
  logic [21:0] s6_current_g;
  logic [21:0] s6_current_b;
  logic [21:0] s6_luma_r;
  logic [21:0] s6_luma_g;
  logic [21:0] s6_luma_b;

  always_ff @(posedge clk) begin
    s6_current_r <= s5_lin_r * cfg.current_weight_r;
    s6_current_g <= s5_lin_g * cfg.current_weight_g;
    s6_current_b <= s5_lin_b * cfg.current_weight_b;
    s6_luma_r <= s5_lin_r * cfg.luma_weight_r;
    s6_luma_g <= s5_lin_g * cfg.luma_weight_g;
    s6_luma_b <= s5_lin_b * cfg.luma_weight_b;
  end

  // stage 7: sum, round and saturate
  // Three full-scale subpixels at weight 255 give 48,958, so the current needs no clamp.
  logic [23:0] current_sum;
  logic [23:0] luma_sum;

  assign current_sum = 24'(s6_current_r) + 24'(s6_current_g) + 24'(s6_current_b) + 24'd128;
  assign luma_sum = 24'(s6_luma_r) + 24'(s6_luma_g) + 24'(s6_luma_b) + 24'd128;

  always_ff @(posedge clk) begin
    s7_current <= 16'(current_sum >> 8);
    if (luma_sum[23:22] != 2'd0) begin
      s7_luma <= 14'd16383;
    end else begin
      s7_luma <= 14'(luma_sum >> 8);
    end
  end

endmodule
