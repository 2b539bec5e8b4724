// Regamma: per channel a programmable 34-knot curve from 14-bit linear light to a 12-bit code,
// with segments that halve in width toward black (four to an octave, one linear segment at the
// bottom). Stage 12 finds the segment and its 8-bit fraction from the leading one, stage 13
// reads knots s and s + 1, and stages 14 and 15 interpolate. The dither add then shares the
// last cycle with the output register.
module pdl_regamma
  import pdl_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,

  input  logic [13:0] s11_lin_r,
  input  logic [13:0] s11_lin_g,
  input  logic [13:0] s11_lin_b,

  input  logic        tbl_we,
  input  logic [2:0]  tbl_id,
  input  logic [5:0]  tbl_index,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] tbl_wdata,
  // verilator lint_on UNUSEDSIGNAL

  output logic [11:0] s15_code_r,
  output logic [11:0] s15_code_g,
  output logic [11:0] s15_code_b,

  output logic [11:0] regamma_rdata_r,
  output logic [11:0] regamma_rdata_g,
  output logic [11:0] regamma_rdata_b
);

  localparam int PAIRS = REGAMMA_KNOTS / 2;

  logic [13:0] lin [3];
  logic [11:0] code [3];
  logic [11:0] readback [3];

  assign lin[0] = s11_lin_r;
  assign lin[1] = s11_lin_g;
  assign lin[2] = s11_lin_b;

  for (genvar channel = 0; channel < 3; channel++) begin : g_channel

    // knot table
    logic [11:0] knot [REGAMMA_KNOTS];
    logic        table_write;

    assign table_write = tbl_we & (tbl_id == TABLE_REGAMMA_R + 3'(channel));

    // The table gates leave rst out of their enable. Table flops hold no reset state and
    // must keep their contents through a reset, and a gate opened by rst would load them
    // with the write data.
    for (genvar index = 0; index < REGAMMA_KNOTS; index++) begin : g_knot
      logic        knot_clk;
      logic [11:0] value;

      pdl_clock_gate u_gate (
        .clk         (clk),
        .enable      (table_write & (tbl_index == 6'(index))),
        .test_enable (scan_en),
        .gated_clk   (knot_clk)
      );

      always_ff @(posedge knot_clk) begin
        value <= tbl_wdata[11:0];
      end

      assign knot[index] = value;
    end

    assign readback[channel] = knot[tbl_index];

    // knots by parity
    logic [11:0] even_knot [PAIRS];
    logic [11:0] odd_knot [PAIRS];

    for (genvar index = 0; index < PAIRS; index++) begin : g_pair
      assign even_knot[index] = knot[2 * index];
      assign odd_knot[index] = knot[2 * index + 1];
    end

    // stage 12: segment and fraction
    // We shift the value left until its leading one reaches bit 13, where it drops out of the
    // 13-bit result. The quarter of the octave then sits in bits 12 and 11 and the top of the
    // offset in bits 10 to 3.
    logic [13:0] linear;
    logic [2:0]  octave;
    logic [12:0] normalized;
    logic        bottom;
    logic [5:0]  segment;
    logic [7:0]  fraction;

    assign linear = lin[channel];

    always_comb begin
      octave = 3'd0;
      for (int bit_index = 7; bit_index < 14; bit_index++) begin
        if (linear[bit_index]) begin
          octave = 3'(bit_index - 6);
        end
      end
    end

    assign normalized = linear[12:0] << (3'd7 - octave);
    assign bottom = linear[13:6] == 8'd0;
    assign segment = bottom ? 6'd0 : {1'b0, octave, normalized[12:11]} + 6'd1;
    assign fraction = bottom ? {linear[5:0], 2'b00} : 8'(normalized >> 3);

    // Segment s + 1 is the even knot (s + 1) / 2 when s is odd, so one even and one odd read
    // cover both knots.
    logic [4:0] even_select;

    assign even_select = 5'((segment + 6'd1) >> 1);

    logic [4:0] s12_even_select_low;
    logic [4:0] s12_even_select_high;
    logic [4:0] s12_odd_select_low;
    logic [4:0] s12_odd_select_high;
    logic       s12_odd_segment;
    logic [7:0] s12_fraction;

    // Each select is registered twice, one copy per half of the knot word, to split its
    // fanout. The keep attribute stops synthesis from merging the copies.
    (* keep *)
    always_ff @(posedge clk) begin
      s12_even_select_low <= even_select;
      s12_odd_select_low <= segment[5:1];
    end

    (* keep *)
    always_ff @(posedge clk) begin
      s12_even_select_high <= even_select;
      s12_odd_select_high <= segment[5:1];
    end

    always_ff @(posedge clk) begin
      s12_odd_segment <= segment[0];
      s12_fraction <= fraction;
    end

    // stage 13: knot read
    logic [11:0] even_value;
    logic [11:0] odd_value;

    assign even_value = {even_knot[s12_even_select_high][11:6],
                         even_knot[s12_even_select_low][5:0]};
    assign odd_value = {odd_knot[s12_odd_select_high][11:6],
                        odd_knot[s12_odd_select_low][5:0]};

    logic [11:0] s13_low;
    logic [11:0] s13_high;
    logic [7:0]  s13_fraction;

    always_ff @(posedge clk) begin
      s13_low <= s12_odd_segment ? odd_value : even_value;
      s13_high <= s12_odd_segment ? even_value : odd_value;
      s13_fraction <= s12_fraction;
    end

    // stage 14: partial sums
    // R[s] * (256 - f8) + R[s+1] * f8 equals R[s] plus the sum over the fraction bits i of
    // 2^i times R[s+1] where bit i is set and R[s] where it is clear. The nine terms are
    // summed in three groups of three.
    logic [11:0] term [8];

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_term
      assign term[bit_index] = s13_fraction[bit_index] ? s13_high : s13_low;
    end

    logic [14:0] s14_sum_low;
    logic [14:0] s14_sum_middle;
    logic [14:0] s14_sum_high;

    always_ff @(posedge clk) begin
      s14_sum_low <= 15'(s13_low) + 15'(term[0]) + (15'(term[1]) << 1) + 15'd128;
      s14_sum_middle <= 15'(term[2]) + (15'(term[3]) << 1) + (15'(term[4]) << 2);
      s14_sum_high <= 15'(term[5]) + (15'(term[6]) << 1) + (15'(term[7]) << 2);
    end

    // stage 15: total and shift
    logic [19:0] total;
    logic [11:0] s15_value;

    assign total = 20'(s14_sum_low) + (20'(s14_sum_middle) << 2) + (20'(s14_sum_high) << 5);

    always_ff @(posedge clk) begin
      s15_value <= 12'(total >> 8);
    end

    assign code[channel] = s15_value;
  end

  assign s15_code_r = code[0];
  assign s15_code_g = code[1];
  assign s15_code_b = code[2];

  // Read-back is registered here, so the path from the register block's index
  // and back again takes two cycles without an exception.
  always_ff @(posedge clk) begin
    regamma_rdata_r <= readback[0];
    regamma_rdata_g <= readback[1];
    regamma_rdata_b <= readback[2];
  end

endmodule
