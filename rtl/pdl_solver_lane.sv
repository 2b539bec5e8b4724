// Solver lane: one tile slot a cycle through the attenuation update
//
// Each cycle the lane takes one tile record and its previous attenuation,
// looks up the contrast tolerance from the tile's mean luminance, applies the
// update law and returns the new attenuation eight stages later and the
// attenuated current two stages after that. Every multiply takes two stages:
// the partial products and the rounding constant are reduced to a sum row and
// a carry row, and the carry-propagate add follows in the next stage.
// The lane has no control state. The solver tracks which stages hold a valid
// slot, so the lane simply runs on its gated clock for the whole solve.
module pdl_solver_lane (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              active,
  input  logic [32:0][15:0] csf_knots,
  input  logic [15:0]       scale_error,
  input  logic [15:0]       relax,
  input  logic [15:0]       error_bound,
  input  logic [15:0]       floor_limit,
  input  logic [31:0]       record,
  input  logic [15:0]       attenuation,
  input  logic              padding,
  output logic [15:0]       attenuation_next,
  output logic [19:0]       power
);

  logic gated_clk;

  pdl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Partial-product rows of multiplicand * multiplier + rounding. Row 15 starts
  // at bit 15, so a rounding constant below 2^15 shares it and the adder after
  // the reduction has only two operands.
  function automatic logic [15:0][39:0] partial_products(input logic [23:0] multiplicand,
                                                         input logic [15:0] multiplier,
                                                         input logic [14:0] rounding);
    logic [15:0][39:0] rows;
    for (int row = 0; row < 16; row++) begin
      rows[row] = multiplier[row] ? 40'(multiplicand) << row : 40'd0;
    end
    rows = rows | {40'(rounding), {15{40'd0}}};
    return rows;
  endfunction

  // Reduce up to 16 rows with 3:2 compressors, six levels deep, to a sum row
  // (index 0) and a carry row (index 1). Unused rows must be zero.
  function automatic logic [1:0][39:0] carry_save(input logic [15:0][39:0] rows);
    logic [15:0][39:0] level;
    logic [15:0][39:0] reduced;
    int count;
    int groups;
    level = rows;
    count = 16;
    for (int depth = 0; depth < 6; depth++) begin
      groups = count / 3;
      reduced = '0;
      for (int group = 0; group < 5; group++) begin
        if (group < groups) begin
          reduced[2 * group] = level[3 * group] ^ level[3 * group + 1] ^ level[3 * group + 2];
          reduced[2 * group + 1] = ((level[3 * group] & level[3 * group + 1])
                                    | (level[3 * group] & level[3 * group + 2])
                                    | (level[3 * group + 1] & level[3 * group + 2])) << 1;
        end
      end
      for (int rest = 0; rest < 2; rest++) begin
        if (rest < count % 3) begin
          reduced[2 * groups + rest] = level[3 * groups + rest];
        end
      end
      level = reduced;
      count = 2 * groups + count % 3;
    end
    return {level[1], level[0]};
  endfunction

  // stage 1: inputs
  logic [19:0] stage1_current;
  logic [31:0] stage1_knot_select;
  logic [6:0]  stage1_fraction;
  logic [15:0] stage1_attenuation;
  logic        stage1_padding;

  // Copies of the pass constants. They are static during a pass, and a local
  // copy keeps the wire from the solver out of the multiplier and compare
  // paths.
  logic [15:0] local_scale_error;
  logic [15:0] local_relax;
  logic [16:0] local_relax_plus_one;
  logic [15:0] local_error_bound;
  logic [15:0] local_floor_limit;

  always_ff @(posedge gated_clk) begin
    stage1_current <= padding ? 20'd0 : record[31:12];
    stage1_knot_select <= 32'd1 << record[11:7];
    stage1_fraction <= record[6:0];
    stage1_attenuation <= attenuation;
    stage1_padding <= padding;
    local_scale_error <= scale_error;
    local_relax <= relax;
    local_relax_plus_one <= relax + 17'd1;
    local_error_bound <= error_bound;
    local_floor_limit <= floor_limit;
  end

  // stage 2: knot select, rows of a * e and a * RELAX
  logic [15:0]       knot_low;
  logic [15:0]       knot_high;
  logic [1:0][39:0]  scaled_error_rows;
  logic [1:0][39:0]  relax_rows;

  // The knot index is held one-hot, so each table read is an AND-OR over the
  // knots rather than a 32:1 multiplexer tree. Knot k + 1 uses the same select.
  always_comb begin
    knot_low = 16'd0;
    knot_high = 16'd0;
    for (int knot = 0; knot < 32; knot++) begin
      knot_low = knot_low | (csf_knots[knot] & {16{stage1_knot_select[knot]}});
      knot_high = knot_high | (csf_knots[knot + 1] & {16{stage1_knot_select[knot]}});
    end
  end

  assign scaled_error_rows = carry_save(partial_products(24'(stage1_attenuation), local_scale_error, 15'd16384));
  assign relax_rows = carry_save(partial_products(24'(stage1_attenuation), local_relax, 15'd0));

  logic [15:0] stage2_knot_low;
  logic [15:0] stage2_knot_high;
  logic [7:0]  stage2_weight_low;
  logic [6:0]  stage2_fraction;
  logic [31:0] stage2_scaled_error_sum;
  logic [31:0] stage2_scaled_error_carry;
  logic [31:0] stage2_relax_sum;
  logic [31:0] stage2_relax_carry;
  logic [15:0] stage2_attenuation;
  logic [19:0] stage2_current;
  logic        stage2_padding;

  always_ff @(posedge gated_clk) begin
    stage2_knot_low <= knot_low;
    stage2_knot_high <= knot_high;
    stage2_weight_low <= 8'd128 - {1'b0, stage1_fraction};
    stage2_fraction <= stage1_fraction;
    stage2_scaled_error_sum <= scaled_error_rows[0][31:0];
    stage2_scaled_error_carry <= scaled_error_rows[1][31:0];
    stage2_relax_sum <= relax_rows[0][31:0];
    stage2_relax_carry <= relax_rows[1][31:0];
    stage2_attenuation <= stage1_attenuation;
    stage2_current <= stage1_current;
    stage2_padding <= stage1_padding;
  end

  // stage 3: rows of the interpolation, a * e rounded, a * RELAX
  logic [15:0][39:0] interpolation_products;
  logic [1:0][39:0]  interpolation_rows;

  always_comb begin
    interpolation_products = partial_products(24'(stage2_knot_low), 16'(stage2_weight_low), 15'd64);
    for (int row = 0; row < 7; row++) begin
      interpolation_products[8 + row] = stage2_fraction[row] ? 40'(stage2_knot_high) << row : 40'd0;
    end
  end

  assign interpolation_rows = carry_save(interpolation_products);

  logic [23:0] stage3_tau_sum;
  logic [23:0] stage3_tau_carry;
  logic [15:0] stage3_scaled_error;
  logic [31:0] stage3_relax_product;
  logic [15:0] stage3_attenuation;
  logic [19:0] stage3_current;
  logic        stage3_padding;

  always_ff @(posedge gated_clk) begin
    stage3_tau_sum <= interpolation_rows[0][23:0];
    stage3_tau_carry <= interpolation_rows[1][23:0];
    stage3_scaled_error <= 16'((stage2_scaled_error_sum + stage2_scaled_error_carry) >> 15);
    stage3_relax_product <= stage2_relax_sum + stage2_relax_carry;
    stage3_attenuation <= stage2_attenuation;
    stage3_current <= stage2_current;
    stage3_padding <= stage2_padding;
  end

  // stage 4: tau, borrow of up
  //
  // We expand (32768 - a) * RELAX + 32768 into (RELAX + 1) * 32768 - a * RELAX
  // so that the multiply stays unsigned, and take up = floor(that / 65536) in
  // two stages. Its low 16 bits give only a borrow, so stage 5 subtracts the
  // high halves and the borrow. The result is two's complement, so an
  // attenuation above unity (possible only after a debug write) gives a
  // negative up as the formula does.
  logic [15:0] stage4_tau;
  logic [15:0] stage4_scaled_error;
  logic [15:0] stage4_relax_high;
  logic        stage4_relax_borrow;
  logic [15:0] stage4_attenuation;
  logic [19:0] stage4_current;
  logic        stage4_padding;

  always_ff @(posedge gated_clk) begin
    stage4_tau <= 16'((stage3_tau_sum + stage3_tau_carry) >> 7);
    stage4_scaled_error <= stage3_scaled_error;
    stage4_relax_high <= stage3_relax_product[31:16];
    stage4_relax_borrow <= stage3_relax_product[15:0] > {local_relax_plus_one[0], 15'd0};
    stage4_attenuation <= stage3_attenuation;
    stage4_current <= stage3_current;
    stage4_padding <= stage3_padding;
  end

  // stage 5: rows of down and of the bound term, up
  logic [1:0][39:0] down_rows;
  logic [1:0][39:0] bound_rows;

  assign down_rows = carry_save(partial_products(24'(stage4_scaled_error), stage4_tau, 15'd4096));
  assign bound_rows = carry_save(partial_products(24'(local_error_bound), stage4_tau, 15'd4096));

  logic [31:0] stage5_down_sum;
  logic [31:0] stage5_down_carry;
  logic [31:0] stage5_bound_sum;
  logic [31:0] stage5_bound_carry;
  logic [16:0] stage5_up;
  logic [15:0] stage5_attenuation;
  logic [19:0] stage5_current;
  logic        stage5_padding;

  always_ff @(posedge gated_clk) begin
    stage5_down_sum <= down_rows[0][31:0];
    stage5_down_carry <= down_rows[1][31:0];
    stage5_bound_sum <= bound_rows[0][31:0];
    stage5_bound_carry <= bound_rows[1][31:0];
    stage5_up <= {1'b0, local_relax_plus_one[16:1]} - {1'b0, stage4_relax_high} - 17'(stage4_relax_borrow);
    stage5_attenuation <= stage4_attenuation;
    stage5_current <= stage4_current;
    stage5_padding <= stage4_padding;
  end

  // stage 6: down, bound term, a + up
  logic [18:0] stage6_down;
  logic [18:0] stage6_bound_term;
  logic [17:0] stage6_attenuation_plus_up;
  logic [19:0] stage6_current;
  logic        stage6_padding;

  always_ff @(posedge gated_clk) begin
    stage6_down <= 19'((stage5_down_sum + stage5_down_carry) >> 13);
    stage6_bound_term <= 19'((stage5_bound_sum + stage5_bound_carry) >> 13);
    stage6_attenuation_plus_up <= {2'b00, stage5_attenuation} + {stage5_up[16], stage5_up};
    stage6_current <= stage5_current;
    stage6_padding <= stage5_padding;
  end

  // stage 7: raw, bound
  logic [15:0] bound_capped;

  assign bound_capped = (stage6_bound_term > 19'd32768) ? 16'd32768 : stage6_bound_term[15:0];

  logic [20:0] stage7_raw;
  logic [15:0] stage7_bound;
  logic [19:0] stage7_current;
  logic        stage7_padding;

  always_ff @(posedge gated_clk) begin
    stage7_raw <= {{3{stage6_attenuation_plus_up[17]}}, stage6_attenuation_plus_up} - {2'b00, stage6_down};
    stage7_bound <= 16'd32768 - bound_capped;
    stage7_current <= stage6_current;
    stage7_padding <= stage6_padding;
  end

  // stage 8: a' = min(32768, max(low, raw)) with low = max(floor, bound)
  //
  // The three compares run side by side instead of forming low first. Low
  // never exceeds unity, so a raw above unity gives unity whatever low is.
  logic bound_above_floor;
  logic raw_above_bound;
  logic raw_above_floor;
  logic raw_above_unity;
  logic raw_above_low;

  assign bound_above_floor = stage7_bound > local_floor_limit;
  assign raw_above_bound = !stage7_raw[20] && stage7_raw[19:0] > {4'd0, stage7_bound};
  assign raw_above_floor = !stage7_raw[20] && stage7_raw[19:0] > {4'd0, local_floor_limit};
  assign raw_above_unity = !stage7_raw[20] && stage7_raw[19:0] > 20'd32768;
  assign raw_above_low = bound_above_floor ? raw_above_bound : raw_above_floor;

  logic [15:0] stage8_attenuation;
  logic [19:0] stage8_current;

  always_ff @(posedge gated_clk) begin
    if (stage7_padding || raw_above_unity) begin
      stage8_attenuation <= 16'd32768;
    end else if (raw_above_low) begin
      stage8_attenuation <= stage7_raw[15:0];
    end else if (bound_above_floor) begin
      stage8_attenuation <= stage7_bound;
    end else begin
      stage8_attenuation <= local_floor_limit;
    end
    stage8_current <= stage7_current;
  end

  assign attenuation_next = stage8_attenuation;

  // stage 9: rows of p
  logic [1:0][39:0] power_rows;

  assign power_rows = carry_save(partial_products(24'(stage8_current), stage8_attenuation, 15'd16384));

  logic [35:0] stage9_power_sum;
  logic [35:0] stage9_power_carry;

  always_ff @(posedge gated_clk) begin
    stage9_power_sum <= power_rows[0][35:0];
    stage9_power_carry <= power_rows[1][35:0];
  end

  // stage 10: p
  logic [19:0] stage10_power;

  always_ff @(posedge gated_clk) begin
    stage10_power <= 20'((stage9_power_sum + stage9_power_carry) >> 15);
  end

  assign power = stage10_power;

endmodule
