// Self-test of the reference model
module model_tb;

  import pdl_model_pkg::*;

  `include "pdl_curves.svh"

  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  function automatic int abs_of(int v);
    return v < 0 ? -v : v;
  endfunction

  // Knot positions of the regamma in linear light
  function automatic int knot_position(int k);
    if (k == 0) return 0;
    if (k == 33) return 16384;
    return (1 << (6 + (k - 1) / 4)) + ((k - 1) % 4) * (1 << (4 + (k - 1) / 4));
  endfunction

  function automatic void load_curves(pdl_model model);
    for (int channel = 0; channel < 3; channel++) begin
      for (int i = 0; i <= 32; i++) void'(model.write('h400 + 'h100 * channel + 4 * i, 32'(DEGAMMA_SRGB[i])));
      for (int i = 0; i <= 33; i++) void'(model.write('h800 + 'h100 * channel + 4 * i, 32'(REGAMMA_SRGB[i])));
    end
    for (int i = 0; i <= 32; i++) void'(model.write('hC00 + 4 * i, 32'(CSF_TOLERANCE[i])));
  endfunction

  // Dither generator against the generated package
  task automatic test_dither();
    pdl_model model = new();
    logic [63:0] one = 64'd1;
    check(DITHER_RULE == pdl_dither_pkg::RULE, "rule vector matches the generated package");
    check(dither_value(one << pdl_dither_pkg::TAP_R_HI, 0) == 2'b10
          && dither_value(one << pdl_dither_pkg::TAP_R_LO, 0) == 2'b01
          && dither_value(one << pdl_dither_pkg::TAP_G_HI, 1) == 2'b10
          && dither_value(one << pdl_dither_pkg::TAP_G_LO, 1) == 2'b01
          && dither_value(one << pdl_dither_pkg::TAP_B_HI, 2) == 2'b10
          && dither_value(one << pdl_dither_pkg::TAP_B_LO, 2) == 2'b01,
          "taps match the generated package");
    check(model.dither_state == 64'h9E37_79B9_7F4A_7C15, "zero seed is replaced at reset");
    check(dither_step(64'd1) == 64'd3, "cell 0 is rule 150 with a null left neighbour");
    check(dither_step(one << 63) == (one << 62), "cell 63 is rule 90 with a null right neighbour");
    check(dither_step(64'd0) == 64'd0, "zero state is a fixed point");
    void'(model.write('h038, 32'h0123_4567));
    void'(model.write('h03C, 32'h89AB_CDEF));
    check(model.dither_state == 64'h89AB_CDEF_0123_4567, "SEED_HI write loads the seed");
    void'(model.convert_pixel(30'd0, 1'b1, 16'd32768, 1'b1));
    void'(model.write('h03C, 32'h1111_1111, 4'b0000));
    check(model.dither_state == 64'h89AB_CDEF_0123_4567, "SEED_HI write with no strobes reloads the seed");
  endtask

  // The automaton steps only for pixels that leave with data enable
  task automatic test_dither_blank();
    pdl_model model = new();
    pdl_model_pixel_t result;
    logic [63:0] state = model.dither_state;
    for (int x = 0; x < 40; x++) result = model.pixel_in(30'h3FF, 1'b1, x == 0, 1'b0);
    check(model.dither_state == state && !result.de && result.data == 0,
          "no step while the output is blanked after a clk reset");
    for (int x = 0; x < 40; x++) result = model.pixel_in(30'h3FF, x < 30, x == 0, x == 0);
    for (int i = 0; i < 30; i++) state = dither_step(state);
    check(model.dither_state == state, "one step for each pixel with data enable after the frame start");
  endtask

  // Round trip of every code through the sRGB-like curves (DR-1)
  task automatic test_round_trip();
    pdl_model model = new();
    int worst = 0;
    load_curves(model);
    for (int code = 0; code < 1024; code++) begin
      logic [13:0] lin = apply_gain(degamma(model.degamma_knots[0], 10'(code)), 16'd32768);
      logic [11:0] code12 = regamma(model.regamma_knots[0], lin);
      int sum = 0;
      for (int d = 0; d < 4; d++) begin
        int out = int'(dither_output(code12, 2'(d)));
        sum += out;
        if (abs_of(out - code) > worst) worst = abs_of(out - code);
        check(abs_of(out - code) <= 1, $sformatf("code %0d with dither %0d returns %0d", code, d, out));
      end
      check(abs_of(sum - 4 * code) <= 4, $sformatf("code %0d dither average %0d/4", code, sum));
    end
    $display("round trip: worst %0d code", worst);
  endtask

  // Black through the whole pixel path for every dither value
  task automatic test_black();
    pdl_model model = new();
    logic [13:0] lin;
    load_curves(model);
    for (int gain = 0; gain <= 32768; gain += 4096) begin
      lin = apply_gain(degamma(model.degamma_knots[0], 10'd0), 16'(gain));
      for (int d = 0; d < 4; d++) begin
        check(dither_output(regamma(model.regamma_knots[0], lin), 2'(d)) == 0,
              $sformatf("black stays black at gain %0d, dither %0d", gain, d));
      end
    end
    for (int i = 0; i < 64; i++) begin
      check(model.convert_pixel(30'd0, 1'b1, 16'd32768, 1'b1) == 0, "black pixel through convert_pixel");
    end
  endtask

  // Segment index rule against a table of knot positions
  task automatic test_regamma_index();
    int segment;
    int fraction;
    int mismatches = 0;
    for (int k = 1; k <= 32; k++) begin
      regamma_segment(14'(knot_position(k)), segment, fraction);
      check(segment == k && fraction == 0, $sformatf("segment %0d starts at %0d", k, knot_position(k)));
      regamma_segment(14'(knot_position(k) - 1), segment, fraction);
      check(segment == k - 1
            && fraction == 256 * (knot_position(k) - 1 - knot_position(k - 1))
                           / (knot_position(k) - knot_position(k - 1)),
            $sformatf("segment %0d ends at %0d", k - 1, knot_position(k) - 1));
    end
    regamma_segment(14'd16383, segment, fraction);
    check(segment == 32 && fraction == 255, "16383 is the end of segment 32");

    for (int x = 0; x < 16384; x++) begin
      int expected = 0;
      while (expected < 32 && knot_position(expected + 1) <= x) expected++;
      regamma_segment(14'(x), segment, fraction);
      if (segment != expected
          || fraction != 256 * (x - knot_position(expected))
                         / (knot_position(expected + 1) - knot_position(expected))) begin
        mismatches++;
      end
    end
    check(mismatches == 0, $sformatf("segment and fraction of every 14-bit value (%0d wrong)", mismatches));
  endtask

  task automatic test_recip();
    check(recip(1) == 65536, "RECIP(1)");
    check(recip(2) == 32768, "RECIP(2)");
    check(recip(3) == 21845, "RECIP(3)");
    check(recip(7) == 9362, "RECIP(7)");
    check(recip(16) == 4096, "RECIP(16)");
    check(recip(48) == 1365, "RECIP(48)");
    check(recip(56) == 1170, "RECIP(56)");
    check(recip(63) == 1040, "RECIP(63)");
    check(recip(64) == 1024, "RECIP(64)");
  endtask

  // Edge tiles normalize to their own pixel count. The rounding of S18 is worth up to
  // 32 / (tw * th) in L12, and the truncated reciprocals up to about 3 at full scale.
  task automatic test_records();
    int off = 0;
    for (int tile_width = 16; tile_width <= 64; tile_width += 16) begin
      for (int tile_height = 1; tile_height <= 64; tile_height++) begin
        for (int luma = 0; luma < 16384; luma += 1337) begin
          longint pixels = tile_width * tile_height;
          logic [31:0] record = tile_record(32'(pixels * 300), 32'(pixels * luma), tile_width, tile_height);
          real bound = 3.0 + 32.0 / real'(pixels);
          if ((real'(record[11:0]) - real'(luma) / 4.0) > bound
              || (real'(luma) / 4.0 - real'(record[11:0])) > bound) off++;
          if (record[31:12] != 20'((pixels * 300 + 128) >> 8)) off++;
        end
      end
    end
    check(off == 0, $sformatf("uniform tiles give L12 close to luma / 4 and their true current (%0d off)", off));
    check(tile_record(32'd4096000, 32'd4096000, 64, 64) == {20'd16000, 12'd250}, "full tile record");
  endtask

  // A small solve never exceeds its budget after any pass
  task automatic test_solve_budget();
    pdl_model model = new();
    pdl_map_t records;
    pdl_atten_t previous;
    pdl_atten_t next;
    logic [15:0] scale;
    logic [39:0] total;
    logic [31:0] budget;
    longint full = 0;
    longint recomputed = 0;
    int seed = 7;
    int over = 0;
    int wrong = 0;
    load_curves(model);

    void'(model.write('h010, 300));
    void'(model.write('h014, 150));
    check(model.active_width == 288, "width 300 rounds down to 288");
    for (int slot = 0; slot < SLOTS; slot++) begin
      model.set_atten_value(0, slot, 16'd12345);
      model.set_atten_value(1, slot, 16'd12345);
      model.set_map_record(slot, 32'hDEAD_BEEF);
    end
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 5; column++) begin
        logic [19:0] c20 = 20'($urandom(seed) % (1 << 20));
        logic [11:0] l12 = 12'($urandom % 4096);
        model.set_map_record(48 * row + column, {c20, l12});
        full += longint'(c20);
      end
    end
    budget = 32'(full * 2 / 5);
    void'(model.write('h020, budget));
    void'(model.write('h040, 1));
    check(model.passes_done == 32 && model.status_events[1], "software solve completes 32 passes");

    for (int pass = 1; pass <= 32; pass++) begin
      if (longint'(model.pass_total[pass]) * model.pass_scale[pass] > longint'(budget) * 32768) over++;
      if (model.pass_scale[pass] < 32768
          && (longint'(model.pass_scale[pass]) + 1) * model.pass_total[pass] <= longint'(budget) * 32768) over++;
    end
    check(over == 0, "every pass scales its total to at most the budget, and no less than it can");

    for (int slot = 0; slot < 48 * 3; slot++) begin
      logic [15:0] a = model.atten_value(model.result_bank, slot);
      if (slot % 48 >= 5) begin
        if (a != 32768) wrong++;
      end else begin
        if (a < 16384 || a > 32768) wrong++;
        recomputed += (longint'(a) * model.map_record(slot)[31:12] + 16384) >> 15;
      end
    end
    check(wrong == 0, "padding slots hold unity and tiles stay between floor and unity");
    check(recomputed == longint'(model.pass_total[32]), "final total matches the result bank");
    check(longint'(recomputed) * model.result_scale <= longint'(budget) * 32768, "scaled total within the budget");
    check(model.atten_value(0, 48 * 3) == 12345 && model.atten_value(1, 48 * 3) == 12345,
          "rows beyond the grid are not written");

    model.read_map(records);
    unity_atten(previous);
    scale = 16'd32768;
    for (int pass = 1; pass <= 32; pass++) begin
      next = previous;
      solver_pass(records, 5, 3, budget, 16384, 8192, 4096, model.csf_knots, previous, scale, next, scale, total);
      previous = next;
    end
    wrong = 0;
    for (int slot = 0; slot < 48 * 3; slot++) begin
      if (previous[slot] != model.atten_value(model.result_bank, slot)) wrong++;
    end
    check(wrong == 0 && scale == model.result_scale && model.result_bank == 0,
          "pure solver passes agree with the model's solve, result in the starting bank");
  endtask

  function automatic void random_map(pdl_model model, int cols, int rows, int seed);
    int state = seed;
    for (int row = 0; row < rows; row++) begin
      for (int column = 0; column < cols; column++) begin
        model.set_map_record(48 * row + column, {20'($urandom(state) % (1 << 18)), 12'($urandom % 4096)});
        state++;
      end
    end
  endfunction

  // Pure passes from a given start, for comparison with the model's solve
  function automatic void reference_solve(pdl_model model, pdl_model_config_t c, int passes,
                                          pdl_atten_t start, logic [15:0] start_scale,
                                          output pdl_atten_t result, output logic [15:0] result_scale);
    pdl_map_t records;
    pdl_atten_t next;
    logic [39:0] total;
    model.read_map(records);
    result = start;
    result_scale = start_scale;
    for (int pass = 1; pass <= passes; pass++) begin
      next = result;
      solver_pass(records, c.cols, c.rows, c.budget, c.floor_level, c.error_bound, c.relax,
                  model.csf_knots, result, result_scale, next, result_scale, total);
      result = next;
    end
  endfunction

  function automatic int bank_differences(pdl_model model, pdl_atten_t expected, int rows);
    int wrong = 0;
    for (int slot = 0; slot < 48 * rows; slot++) begin
      if (model.atten_value(model.result_bank, slot) != expected[slot]) wrong++;
    end
    return wrong;
  endfunction

  function automatic int atten_differences(pdl_atten_t first, pdl_atten_t second, int rows);
    int different = 0;
    for (int slot = 0; slot < 48 * rows; slot++) begin
      if (first[slot] != second[slot]) different++;
    end
    return different;
  endfunction

  // An automatic solve cut after its first pass, so that a warm and a cold start still differ
  function automatic void first_pass(pdl_model model, pdl_model_config_t c);
    model.solve_pass_limit = 1;
    void'(model.run_solve(c));
    model.overrun_pending = 0;
    model.solve_pass_limit = 32;
  endfunction

  // Pass 1 starts cold on a grid change and warm otherwise
  task automatic test_solve_start();
    pdl_model model = new();
    pdl_model_config_t c;
    pdl_atten_t unity;
    pdl_atten_t warm;
    pdl_atten_t expected;
    pdl_atten_t other;
    logic [15:0] warm_scale;
    logic [15:0] expected_scale;
    logic [15:0] other_scale;
    load_curves(model);
    unity_atten(unity);
    random_map(model, 5, 3, 11);
    void'(model.write('h010, 320));
    void'(model.write('h014, 192));
    void'(model.write('h020, 400000));

    c = model.register_config(0);
    check(model.cold_start(c), "first solve after reset is cold");
    check(model.write('h040, 1) == RESP_OKAY && model.passes_done == 32, "first software solve");
    check(model.result_cols == 5 && model.result_rows == 3, "result grid is 5 x 3");
    reference_solve(model, c, 32, unity, 16'd32768, expected, expected_scale);
    check(bank_differences(model, expected, 3) == 0 && model.result_scale == expected_scale, "cold solve");

    model.read_bank(model.result_bank, warm);
    warm_scale = model.result_scale;
    check(!model.cold_start(c), "same grid starts warm");
    first_pass(model, c);
    reference_solve(model, c, 1, warm, warm_scale, expected, expected_scale);
    reference_solve(model, c, 1, unity, 16'd32768, other, other_scale);
    check(atten_differences(expected, other, 3) != 0, "warm and cold first passes differ");
    check(bank_differences(model, expected, 3) == 0 && model.result_scale == expected_scale,
          "warm first pass continues from the result");

    model.read_bank(model.result_bank, warm);
    warm_scale = model.result_scale;
    void'(model.write('h010, 256));
    c = model.register_config(0);
    check(c.cols == 4 && model.cold_start(c), "narrower grid starts cold");
    first_pass(model, c);
    reference_solve(model, c, 1, unity, 16'd32768, expected, expected_scale);
    reference_solve(model, c, 1, warm, warm_scale, other, other_scale);
    check(atten_differences(expected, other, 3) != 0, "warm and cold first passes differ on 4 x 3");
    check(bank_differences(model, expected, 3) == 0 && model.result_scale == expected_scale,
          "first pass after a column change is cold");

    model.read_bank(model.result_bank, warm);
    warm_scale = model.result_scale;
    void'(model.write('h014, 128));
    c = model.register_config(0);
    check(c.rows == 2 && model.cold_start(c), "shorter grid starts cold");
    first_pass(model, c);
    reference_solve(model, c, 1, unity, 16'd32768, expected, expected_scale);
    reference_solve(model, c, 1, warm, warm_scale, other, other_scale);
    check(atten_differences(expected, other, 2) != 0, "warm and cold first passes differ on 4 x 2");
    check(bank_differences(model, expected, 2) == 0 && model.result_scale == expected_scale,
          "first pass after a row change is cold");
    check(!model.cold_start(c), "unchanged grid starts warm again");
  endtask

  // Attenuations above 32768 are read as 32768
  task automatic test_min_on_read();
    pdl_model model = new();
    pdl_csf_knots_t csf;
    pdl_atten_t high;
    pdl_atten_t unity;
    pdl_atten_t expected;
    logic [15:0] expected_scale;
    logic [31:0] data;
    logic [15:0] a_high;
    logic [15:0] a_unity;
    longint p_high;
    longint p_unity;
    int wrong = 0;
    int seed = 5;
    load_curves(model);
    csf = model.csf_knots;

    for (int i = 0; i < 2000; i++) begin
      logic [31:0] record = $urandom(seed);
      logic [15:0] a = 16'(32769 + $urandom % 32767);
      logic [15:0] s = 16'($urandom % 32769);
      logic [15:0] relax = 16'($urandom);
      solver_tile(record, a, s, csf, 16384, 8192, relax, a_high, p_high);
      solver_tile(record, 16'd32768, s, csf, 16384, 8192, relax, a_unity, p_unity);
      if (a_high != a_unity || p_high != p_unity) wrong++;
    end
    check(wrong == 0, "solver reads every value above 32768 as 32768");

    for (int slot = 0; slot < SLOTS; slot++) begin
      high[slot] = slot % 3 == 0 ? 16'(32769 + slot * 17 % 32767) : 16'(20000 + slot);
      unity[slot] = slot % 3 == 0 ? 16'd32768 : 16'(20000 + slot);
    end
    wrong = 0;
    for (int i = 0; i < 2000; i++) begin
      int x = $urandom % 4096;
      int y = $urandom % 2048;
      logic [15:0] scale = 16'($urandom % 32769);
      logic [15:0] gain = pixel_gain(x, y, 47, 29, high, scale);
      if (gain != pixel_gain(x, y, 47, 29, unity, scale) || gain > 32768) wrong++;
    end
    check(wrong == 0, "gain reads every value above 32768 as 32768");
    check(pixel_gain(500, 500, 47, 29, high, 16'd32768) <= 32768, "gain stays at most unity");

    // a warm first pass from a debug-written bank
    random_map(model, 4, 2, 3);
    void'(model.write('h010, 256));
    void'(model.write('h014, 128));
    void'(model.write('h020, 300000));
    void'(model.write('h040, 1));
    for (int slot = 0; slot < 48 * 2; slot++) begin
      check(model.write('h8000 + 4 * slot, 32'h0000_FFFF) == RESP_OKAY, "debug write to bank X");
      unity[slot] = 16'd32768;
    end
    check(model.read('h8000, data) == RESP_OKAY && data == 32'h0000_FFFF,
          "debug read returns the stored value");
    check(model.result_bank == 0 && !model.cold_start(model.register_config(0)), "result in bank X, warm");
    reference_solve(model, model.register_config(0), 1, unity, model.result_scale, expected, expected_scale);
    first_pass(model, model.register_config(0));
    check(bank_differences(model, expected, 2) == 0 && model.result_scale == expected_scale,
          "warm first pass takes 0xFFFF as 32768");
  endtask

  // Gain indices clamp to the last column and row
  task automatic test_gain_clamp();
    pdl_model model = new();
    pdl_model_pixel_t events = '0;
    logic [15:0] scale = 16'd30000;

    void'(model.write('h004, 1));
    void'(model.write('h010, 192));
    void'(model.write('h014, 100));
    model.frame_start(events);
    check(model.cfg.cols == 3 && model.cfg.rows == 2 && model.cfg.last_height == 36, "grid of 192 x 100");
    for (int slot = 0; slot < SLOTS; slot++) model.set_atten_value(model.result_bank, slot, 16'(20000 + 97 * slot));
    model.atten_valid = 1;
    model.result_scale = scale;
    model.deadline(events);
    model.frame_start(events);

    check(model.gain_at(4095, 2047) == 16'((longint'(20000 + 97 * 50) * scale + 16384) >> 15),
          "far corner takes the last tile");
    check(model.gain_at(191, 99) == model.gain_at(4095, 2047), "window corner takes the last tile");
    check(model.gain_at(160, 96) == model.gain_at(191, 99), "last tile centre and beyond agree");
    check(model.gain_at(0, 0) == 16'((longint'(20000) * scale + 16384) >> 15), "first tile at the origin");
    for (int y = 0; y < 128; y += 13) begin
      check(model.gain_at(4095, y) == model.gain_at(160, y), $sformatf("right edge clamps on line %0d", y));
    end
    for (int x = 0; x < 256; x += 17) begin
      check(model.gain_at(x, 99) == model.gain_at(x, 96), $sformatf("bottom edge clamps at column %0d", x));
      check(model.gain_at(x, 2047) == model.gain_at(4095, 2047),
            $sformatf("below the window column %0d takes the last tile", x));
    end
    // y = 40: ty0 0, ty1 1, fy 8; x = 4095: tx0 = tx1 = 2
    check(model.gain_at(4095, 40) == 16'((((longint'(20000 + 97 * 2) * 56 + longint'(20000 + 97 * 50) * 8 + 32) >> 6)
                                          * scale + 16384) >> 15),
          "right edge blends rows of the last column");
  endtask

  // Register clamps and status
  task automatic test_registers();
    pdl_model model = new();
    logic [31:0] data;
    check(model.read('h008, data) == RESP_OKAY && data == 32'h400, "STATUS resets to 0x400");
    void'(model.write('h010, 4000));
    check(model.active_width == 2960, "width clamps to 2960");
    void'(model.write('h010, 32'h1000));
    check(model.active_width == 2960, "width 0x1000 clamps to 2960");
    void'(model.write('h010, 1000));
    void'(model.write('h010, 32'h0001_0000, 4'b0100));
    check(model.active_width == 2960, "clamp after the WSTRB merge (0x103E8 gives 2960)");
    void'(model.write('h010, 32'h0000_0057, 4'b0001));
    check(model.active_width == 2896, "byte 0 merged into 0xB90 gives 0xB57, rounded to 2896");
    void'(model.write('h010, 32'h0000_0300, 4'b0010));
    check(model.active_width == 848, "byte 1 merged into 0xB50 gives 848");
    void'(model.write('h014, 32'h0001_0000));
    check(model.active_height == 1848, "height 0x10000 clamps to 1848");
    void'(model.write('h014, 32'h8000_0001));
    check(model.active_height == 1848, "height with bit 31 clamps to 1848");
    void'(model.write('h010, 40));
    check(model.active_width == 64, "width clamps to 64");
    void'(model.write('h010, 1000));
    check(model.active_width == 992, "width rounds down to 992");
    void'(model.write('h014, 0));
    check(model.active_height == 1, "height clamps to 1");
    void'(model.write('h014, 2047));
    check(model.active_height == 1848, "height clamps to 1848");
    void'(model.write('h018, 0));
    check(model.read('h018, data) == RESP_OKAY && data == 1, "SOLVE_LINE 0 reads as 1");
    void'(model.write('h01C, 0));
    check(model.read('h01C, data) == RESP_OKAY && data == 1, "DEADLINE_LINE 0 reads as 1");
    void'(model.write('h01C, 32'h0000_0100));
    check(model.read('h01C, data) == RESP_OKAY && data == 1, "DEADLINE_LINE 0x100 stores 1");
    check(model.write('h040, 1, 4'b1110) == RESP_OKAY && model.passes_done == 0,
          "SOLVE_START without byte 0 starts nothing");
    check(model.read('h040, data) == RESP_OKAY && data == 0, "SOLVE_START reads zero");
    check(model.write('h000, 1) == RESP_OKAY && model.read('h000, data) == RESP_OKAY && data == 32'h50444C01,
          "ID is read only");
    check(model.read('h050, data) == RESP_DECERR && model.read('h484, data) == RESP_DECERR
          && model.read('h6000, data) == RESP_DECERR, "unmapped reads get DECERR");
    check(model.write('h020, 32'h1234_5678, 4'b0100) == RESP_OKAY && model.budget == 32'hFF34_FFFF,
          "WSTRB selects bytes");
  endtask

  // A small enabled frame through pixel_in
  task automatic test_frame();
    pdl_model model = new();
    pdl_model_pixel_t result;
    logic [29:0] pixel = {10'd600, 10'd400, 10'd200};
    logic [13:0] r;
    logic [13:0] g;
    logic [13:0] b;
    longint current;
    longint luma;
    int solve_line = -1;
    int deadline_line = -1;
    int width = 128;
    int height = 70;
    load_curves(model);
    void'(model.write('h004, 1));
    void'(model.write('h010, width));
    void'(model.write('h014, height));
    void'(model.write('h018, 2));
    void'(model.write('h01C, 5));

    for (int line = 0; line < height + 8; line++) begin
      for (int x = 0; x < width + 32; x++) begin
        logic de = line < height && x < width;
        result = model.pixel_in(pixel, de, x == 0, x == 0 && line == 0);
        if (result.solve_start) solve_line = result.y;
        if (result.deadline) deadline_line = result.y;
      end
    end
    check(solve_line == height + 1 && deadline_line == height + 4, "solve and deadline on their lines");
    check(model.passes_done == 32 && model.atten_valid, "automatic solve completed");
    check(model.status_events == 4'b0011, "FRAME and SOLVE_DONE set, no size error");

    r = degamma(model.degamma_knots[0], pixel[29:20]);
    g = degamma(model.degamma_knots[1], pixel[19:10]);
    b = degamma(model.degamma_knots[2], pixel[9:0]);
    current = longint'(pixel_current(r, g, b, 24'h404040));
    luma = longint'(pixel_luma(r, g, b, 24'h13B736));
    check(model.map_record(0) == tile_record(32'(current * 4096), 32'(luma * 4096), 64, 64), "record of tile 0");
    check(model.map_record(49) == tile_record(32'(current * 384), 32'(luma * 384), 64, 6), "record of tile 49");
    check(model.map_record(2) == 0 && model.map_record(3) == 0, "slots beyond the grid are zero");
    check(model.power_word[0][192][63:0] == {32'(current * 384), 32'(luma * 384)}, "partial sums of column 0");
  endtask

  // One frame, returning the number of solve starts and the stream lines of the last start and deadline
  function automatic int run_frame(pdl_model model, int width, int height, int lines, output int solve_at,
                                   output int deadline_at);
    pdl_model_pixel_t result;
    int starts = 0;
    solve_at = -1;
    deadline_at = -1;
    for (int line = 0; line < lines; line++) begin
      for (int x = 0; x < width + 32; x++) begin
        result = model.pixel_in(30'h2AAAAAAA, line < height && x < width, x == 0, x == 0 && line == 0);
        if (result.solve_start) begin
          starts++;
          solve_at = line;
        end
        if (result.deadline) deadline_at = line;
      end
    end
    return starts;
  endfunction

  // Automatic solve needs DEADLINE_LINE above SOLVE_LINE
  task automatic test_trigger_lines();
    pdl_model model = new();
    int solve_at;
    int deadline_at;
    load_curves(model);
    void'(model.write('h004, 1));
    void'(model.write('h010, 64));
    void'(model.write('h014, 20));
    void'(model.write('h018, 5));
    void'(model.write('h01C, 5));
    void'(run_frame(model, 64, 20, 30, solve_at, deadline_at));
    check(solve_at == -1 && deadline_at == 24 && model.passes_done == 0, "DEADLINE_LINE = SOLVE_LINE, no solve");
    void'(model.write('h01C, 3));
    void'(run_frame(model, 64, 20, 30, solve_at, deadline_at));
    check(solve_at == -1 && deadline_at == 22 && model.passes_done == 0, "DEADLINE_LINE < SOLVE_LINE, no solve");
    void'(model.write('h01C, 6));
    void'(run_frame(model, 64, 20, 30, solve_at, deadline_at));
    check(solve_at == 24 && deadline_at == 25 && model.passes_done == 32, "DEADLINE_LINE > SOLVE_LINE, solve");

    // trigger lines past line 2047, where y saturates
    void'(model.write('h014, 1848));
    void'(model.write('h018, 200));
    void'(model.write('h01C, 255));
    check(run_frame(model, 64, 4, 2100, solve_at, deadline_at) == 1 && solve_at == 2047 && deadline_at == -1,
          "solve at line 2047 once, no deadline in a frame that ends before line 2102");
    void'(model.write('h018, 150));
    void'(model.write('h01C, 210));
    check(run_frame(model, 64, 4, 2058, solve_at, deadline_at) == 1 && solve_at == 1997 && deadline_at == 2057,
          "solve at line 1997, deadline at line 2057");
    void'(model.write('h018, 201));
    void'(model.write('h01C, 255));
    check(run_frame(model, 64, 4, 2103, solve_at, deadline_at) == 1 && solve_at == 2048 && deadline_at == 2102,
          "solve at line 2048, deadline at line 2102");
    check(model.y == 2047 && model.line_count == 2102, "y saturated at 2047, line starts counted on");

    // The line count saturates, so a frame longer than 4096 lines triggers once.
    void'(model.write('h018, 150));
    void'(model.write('h01C, 210));
    check(run_frame(model, 64, 4, 4096 + 2058, solve_at, deadline_at) == 1 && solve_at == 1997
          && deadline_at == 2057 && model.line_count == 4095, "one solve and one deadline in a frame of 6,154 lines");
  endtask

  // Acceptance rules that depend on the solve and the stream
  task automatic test_acceptance();
    pdl_model model = new();
    pdl_model_pixel_t events = '0;
    pdl_model_pixel_t result;
    logic [31:0] data;
    int solve_at;
    int deadline_at;
    load_curves(model);

    // tables in bypass
    check(model.write('h400, 5) == RESP_OKAY, "table write in bypass");
    model.solve_running = 1;
    check(model.write('h400, 6) == RESP_SLVERR && model.degamma_knots[0][0] == 5,
          "table write in bypass during a solve");
    check(model.read('h400, data) == RESP_OKAY && data == 5, "table read during a solve");
    model.solve_running = 0;
    void'(model.write('h400, 0));

    // enable deferred by a software solve
    void'(model.write('h004, 1));
    model.solve_running = 1;
    model.frame_start(events);
    check(!model.cfg.enable, "enable deferred while a software solve runs");
    model.solve_running = 0;
    model.debug_in_flight = 1;
    model.frame_start(events);
    check(!model.cfg.enable, "enable deferred while a debug access is in flight");
    model.debug_in_flight = 0;
    model.frame_start(events);
    check(model.cfg.enable, "enable committed once both are idle");

    // tables in an enabled frame
    void'(model.write('h010, 64));
    void'(model.write('h014, 4));
    void'(model.write('h018, 2));
    void'(model.write('h01C, 3));
    void'(run_frame(model, 64, 4, 1, solve_at, deadline_at));
    check(model.write('h800, 0) == RESP_SLVERR, "table write during active lines");
    for (int x = 0; x < 96 * 4; x++) result = model.pixel_in(30'd0, 1'b0, x % 96 == 0, 1'b0);
    check(model.vblank() && model.write('h800, 0) == RESP_OKAY, "table write in vblank");
    model.solve_running = 1;
    check(model.write('h800, 0) == RESP_SLVERR, "table write in vblank during a solve");
    model.solve_running = 0;
  endtask

  // Aborts, clk reset and the result bank
  task automatic test_aborts();
    pdl_model model = new();
    pdl_model_pixel_t events = '0;
    logic [31:0] data;
    int solve_at;
    int deadline_at;
    load_curves(model);
    random_map(model, 1, 1, 9);
    void'(model.write('h010, 64));
    void'(model.write('h014, 4));
    void'(model.write('h020, 1000));

    model.solve_pass_limit = 0;
    check(model.write('h040, 1) == RESP_OKAY && model.passes_done == 32 && !model.overrun_pending,
          "software solve ignores the pass limit");

    void'(model.write('h004, 1));
    void'(model.write('h018, 1));
    void'(model.write('h01C, 4));
    model.solve_pass_limit = 3;
    void'(run_frame(model, 64, 4, 9, solve_at, deadline_at));
    check(solve_at == 4 && deadline_at == 7 && model.passes_done == 3 && model.result_bank == 1
          && model.status_events[2] == 1 && !model.overrun_pending,
          "automatic solve cut after 3 passes, overrun at the deadline line");
    check(model.read('h008, data) == RESP_OKAY && data[12] == 1 && data[9] == 1, "STATUS shows bank Y");

    void'(model.write('h008, 32'hF));
    model.solve_pass_limit = 3;
    void'(run_frame(model, 64, 4, 5, solve_at, deadline_at));
    model.solve_pass_limit = 32;
    check(model.overrun_pending == 1, "second cut solve");
    model.reset_clk();
    check(model.result_bank == 0 && model.result_scale == 32768 && !model.atten_valid,
          "clk reset leaves bank X, scale 32768, flag clear");
    check(model.read('h008, data) == RESP_OKAY && data[12] == 0 && data[10:8] == 3'b100,
          "STATUS after a clk reset");
    model.frame_start(events);
    check(model.status_events[2] == 0, "clk reset aborts without overrun");
  endtask

  initial begin
    test_dither();
    test_dither_blank();
    test_round_trip();
    test_black();
    test_regamma_index();
    test_recip();
    test_records();
    test_solve_budget();
    test_solve_start();
    test_min_on_read();
    test_gain_clamp();
    test_registers();
    test_frame();
    test_trigger_lines();
    test_acceptance();
    test_aborts();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "model self-test failed");
    $finish;
  end

endmodule
