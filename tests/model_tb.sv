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
      check(model.gain_at(x, 2047) == model.gain_at(x, 96), $sformatf("bottom edge clamps at column %0d", x));
    end
    // y = 40: ty0 0, ty1 1, fy 8; x = 4095: tx0 = tx1 = 2
    check(model.gain_at(4095, 40) == 16'((((longint'(20000 + 97 * 2) * 56 + longint'(20000 + 97 * 50) * 8 + 32) >> 6)
                                          * scale + 16384) >> 15),
          "right edge blends rows of the last column");
  endtask

  // Register clamps
  task automatic test_registers();
    pdl_model model = new();
    logic [31:0] data;
    void'(model.write('h010, 4000));
    check(model.active_width == 2960, "width clamps to 2960");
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

  initial begin
    test_dither();
    test_round_trip();
    test_black();
    test_regamma_index();
    test_recip();
    test_records();
    test_solve_budget();
    test_gain_clamp();
    test_registers();
    test_frame();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "model self-test failed");
    $finish;
  end

endmodule
