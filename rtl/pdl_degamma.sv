// Degamma: per channel a programmable 33-knot piecewise-linear curve from the 10-bit code to
// 14-bit linear light. Stage 2 registers the knot selects, stage 3 reads knots k and k + 1,
// and stages 4 and 5 interpolate with the 5-bit fraction. Even and odd knots sit in separate
// muxes, so a pixel needs one 17:1 and one 16:1 read instead of two 33:1 reads.
module pdl_degamma
  import pdl_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,

  input  logic [29:0] s1_data,

  input  logic        tbl_we,
  input  logic [2:0]  tbl_id,
  input  logic [5:0]  tbl_index,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] tbl_wdata,
  // verilator lint_on UNUSEDSIGNAL

  output logic [13:0] s5_lin_r,
  output logic [13:0] s5_lin_g,
  output logic [13:0] s5_lin_b,

  output logic [13:0] degamma_rdata_r,
  output logic [13:0] degamma_rdata_g,
  output logic [13:0] degamma_rdata_b
);

  localparam int EVEN_KNOTS = (DEGAMMA_KNOTS + 1) / 2;
  localparam int ODD_KNOTS = DEGAMMA_KNOTS / 2;

  logic [13:0] lin [3];
  logic [13:0] readback [3];

  for (genvar channel = 0; channel < 3; channel++) begin : g_channel

    // knot table
    logic [13:0] knot [DEGAMMA_KNOTS];
    logic        table_write;

    assign table_write = tbl_we & (tbl_id == TABLE_DEGAMMA_R + 3'(channel));

    // The table gates leave rst out of their enable. Table flops hold no reset state and
    // must keep their contents through a reset, and a gate opened by rst would load them
    // with the write data.
    for (genvar index = 0; index < DEGAMMA_KNOTS; index++) begin : g_knot
      logic        knot_clk;
      logic [13:0] value;

      pdl_clock_gate u_gate (
        .clk         (clk),
        .enable      (table_write & (tbl_index == 6'(index))),
        .test_enable (scan_en),
        .gated_clk   (knot_clk)
      );

      always_ff @(posedge knot_clk) begin
        value <= tbl_wdata[13:0];
      end

      assign knot[index] = value;
    end

    assign readback[channel] = knot[tbl_index];

    // knots by parity
    logic [13:0] even_knot [EVEN_KNOTS];
    logic [13:0] odd_knot [ODD_KNOTS];

    for (genvar index = 0; index < EVEN_KNOTS; index++) begin : g_even
      assign even_knot[index] = knot[2 * index];
    end

    for (genvar index = 0; index < ODD_KNOTS; index++) begin : g_odd
      assign odd_knot[index] = knot[2 * index + 1];
    end

    // stage 2: knot selects
    // Knot k + 1 is the even knot (k + 1) / 2 when k is odd, so one even and one odd read
    // cover both knots.
    logic [9:0] code;
    logic [4:0] segment;
    logic [4:0] even_select;

    assign code = s1_data[20 - 10 * channel +: 10];
    assign segment = code[9:5];
    assign even_select = 5'((6'(segment) + 6'd1) >> 1);

    logic [4:0] s2_even_select_low;
    logic [4:0] s2_even_select_high;
    logic [3:0] s2_odd_select_low;
    logic [3:0] s2_odd_select_high;
    logic       s2_odd_segment;
    logic [4:0] s2_fraction;

    // Each select is registered twice, one copy per half of the knot word, to split its
    // fanout. The keep attribute stops synthesis from merging the copies.
    (* keep *)
    always_ff @(posedge clk) begin
      s2_even_select_low <= even_select;
      s2_odd_select_low <= segment[4:1];
    end

    (* keep *)
    always_ff @(posedge clk) begin
      s2_even_select_high <= even_select;
      s2_odd_select_high <= segment[4:1];
    end

    always_ff @(posedge clk) begin
      s2_odd_segment <= segment[0];
      s2_fraction <= code[4:0];
    end

    // stage 3: knot read
    logic [13:0] even_value;
    logic [13:0] odd_value;

    assign even_value = {even_knot[s2_even_select_high][13:7],
                         even_knot[s2_even_select_low][6:0]};
    assign odd_value = {odd_knot[s2_odd_select_high][13:7],
                        odd_knot[s2_odd_select_low][6:0]};

    logic [13:0] s3_low;
    logic [13:0] s3_high;
    logic [4:0]  s3_fraction;

    always_ff @(posedge clk) begin
      s3_low <= s2_odd_segment ? odd_value : even_value;
      s3_high <= s2_odd_segment ? even_value : odd_value;
      s3_fraction <= s2_fraction;
    end

    // stage 4: partial sums
    // D[k] * (32 - f) + D[k+1] * f equals D[k] plus the sum over the fraction bits i of
    // 2^i times D[k+1] where bit i is set and D[k] where it is clear. This needs no
    // subtraction, and the six terms are summed in two groups of three.
    logic [13:0] term [5];

    for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_term
      assign term[bit_index] = s3_fraction[bit_index] ? s3_high : s3_low;
    end

    logic [16:0] s4_sum_low;
    logic [16:0] s4_sum_high;

    always_ff @(posedge clk) begin
      s4_sum_low <= 17'(s3_low) + 17'(term[0]) + (17'(term[1]) << 1) + 17'd16;
      s4_sum_high <= 17'(term[2]) + (17'(term[3]) << 1) + (17'(term[4]) << 2);
    end

    // stage 5: total and shift
    logic [18:0] total;
    logic [13:0] s5_value;

    assign total = 19'(s4_sum_low) + (19'(s4_sum_high) << 2);

    always_ff @(posedge clk) begin
      s5_value <= 14'(total >> 5);
    end

    assign lin[channel] = s5_value;
  end

  assign s5_lin_r = lin[0];
  assign s5_lin_g = lin[1];
  assign s5_lin_b = lin[2];

  // Read-back is registered here, so the path from the register block's index
  // and back again takes two cycles without an exception.
  always_ff @(posedge clk) begin
    degamma_rdata_r <= readback[0];
    degamma_rdata_g <= readback[1];
    degamma_rdata_b <= readback[2];
  end

endmodule
