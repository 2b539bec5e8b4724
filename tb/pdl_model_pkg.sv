// Bit-exact reference model of the panel power limiter
//
// Pure functions (no state)
//   degamma(knots, code10) -> lin14           apply_gain(lin14, G) -> lin14
//   regamma(knots, lin14) -> code12           regamma_segment(lin14, segment, fraction)
//   dither_output(code12, d) -> code10        dither_seed(seed64) -> state (zero seed substituted)
//   dither_step(state) -> state               dither_value(state, channel) -> d (0 R, 1 G, 2 B)
//   pixel_current(r, g, b, weights) -> 16 b   pixel_luma(r, g, b, weights) -> 14 b
//                                             (weights in the register layout, R in bits 7:0)
//   recip(n)                                  tile_record(CS, LS, tw, th) -> {C20, L12}
//   csf_tolerance(csf, L12) -> tau            solver_tile(record, a, s, csf, floor, bound, relax, a', p)
//   solver_pass(records, cols, rows, budget, floor, bound, relax, csf, previous, previous_scale,
//               next, next_scale, total)      writes next[] for rows < ROWS only, padding slots 32768
//   next_scale(budget, total) -> s'           unity_atten(atten) fills every slot with 32768
//   pixel_gain(x, y, cols, rows, atten, scale) -> G
// Arrays are indexed by tile slot (48 * row + column). solver_tile and pixel_gain read a bank value
// above 32768 as 32768. For a cold pass 1 (see cold_start below) pass unity_atten and 32768 as the
// previous bank and scale.
//
// Class pdl_model (register, table and SRAM mirror with frame state)
//   new()                                     both resets applied, tables and SRAMs zero
//   reset_clk(), reset_aclk()                 a reset of one domain alone
//   write(addr, data, strb) -> resp           an accepted AXI write as it acts in the clk domain
//   read(addr, data) -> resp                  an AXI read
//   pixel_in(data, de, line_start, frame_start) -> pdl_model_pixel_t
//                                             one clk cycle at the input ports. Returns what the
//                                             output ports carry 16 cycles later and the events.
//   frame_start(events), line_events(events), deadline(events), accumulate(data, de, x, y),
//   convert_pixel(data, de, G, enable), gain_at(x, y), run_solve(config, software = 0)
//                                             the steps that pixel_in runs, for direct use. A
//                                             software solve ignores solve_pass_limit.
//   cold_start(config)                        1 when pass 1 of a solve on that grid takes unity
//                                             (flag clear, or the grid differs from the result's)
//   map_record(slot), atten_value(bank, slot), set_map_record(), set_atten_value(), read_map(),
//   read_bank(bank, atten)                    SRAM contents by slot (bank 0 X, 1 Y)
//   testbench-owned fields: solve_running and debug_in_flight (for access acceptance), and
//   solve_pass_limit (passes a solve completes before its abort, 32 when there is no overrun)
//   results: result_bank, result_scale, result_cols, result_rows (grid of the result), atten_valid,
//   passes_done, pass_scale[1..32], pass_total[1..32]
//
// y saturates at 2047 as the device's does, so the solve and deadline lines, which reach line
// 2102, are found from line_count, a count of the frame's line starts that saturates at 4095.
//
// pixel_in converts a pixel, and steps the automaton unless the output is blanked, when the pixel
// enters. A seed write or a mode change is therefore mirrored at the cycle its first affected pixel
// enters. A solve runs at once when it starts (trigger line or SOLVE_START), so results are
// compared after the device reports the end of its solve. A clk reset during a software solve
// leaves the banks with fewer passes in the device than in the model. SOLVE_CYCLES is not modelled
// and reads as zero.
package pdl_model_pkg;

  localparam longint UNITY = 32768;
  localparam int SLOTS = 48 * 29;
  localparam logic [63:0] DITHER_RULE = 64'h5555_5555_5555_5583;
  localparam logic [63:0] ZERO_SEED_SUBSTITUTE = 64'h9E37_79B9_7F4A_7C15;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  typedef logic [13:0] pdl_degamma_knots_t [0:32];
  typedef logic [11:0] pdl_regamma_knots_t [0:33];
  typedef logic [15:0] pdl_csf_knots_t [0:32];
  typedef logic [31:0] pdl_map_t [0:SLOTS-1];
  typedef logic [15:0] pdl_atten_t [0:SLOTS-1];

  typedef struct packed {
    logic        enable;
    int          width;
    int          height;
    int          cols;
    int          rows;
    int          last_width;
    int          last_height;
    int          solve_line;
    int          deadline_line;
    logic [31:0] budget;
    logic [23:0] current_weights;
    logic [23:0] luma_weights;
    logic [15:0] floor_level;
    logic [15:0] error_bound;
    logic [15:0] relax;
  } pdl_model_config_t;

  typedef struct packed {
    logic [29:0] data;
    logic        de;
    logic        blank;
    int          x;
    int          y;
    logic        in_window;
    logic [15:0] gain;
    logic        frame_start;
    logic        solve_start;
    logic        solve_done;
    logic        overrun;
    logic        deadline;
    logic        size_error;
  } pdl_model_pixel_t;

  function automatic longint min_of(longint a, longint b);
    return a < b ? a : b;
  endfunction

  function automatic longint max_of(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // Pixel path

  function automatic logic [13:0] degamma(pdl_degamma_knots_t knots, logic [9:0] code);
    logic [5:0] k = {1'b0, code[9:5]};
    longint f = longint'(code[4:0]);
    return 14'((longint'(knots[k]) * (32 - f) + longint'(knots[k + 6'd1]) * f + 16) >> 5);
  endfunction

  function automatic logic [13:0] apply_gain(logic [13:0] lin, logic [15:0] gain);
    return 14'(min_of((longint'(lin) * longint'(gain) + 16384) >> 15, 16383));
  endfunction

  function automatic void regamma_segment(logic [13:0] lin, output int segment, output int fraction);
    int j;
    int q;
    int offset;
    if (lin < 64) begin
      segment = 0;
      fraction = int'(lin[5:0]) << 2;
      return;
    end
    j = 13;
    while (!lin[j]) j--;
    q = (int'(lin) >> (j - 2)) & 3;
    segment = 1 + 4 * (j - 6) + q;
    offset = int'(lin) & ((1 << (j - 2)) - 1);
    if (j <= 10) fraction = offset << (10 - j);
    else fraction = offset >> (j - 10);
  endfunction

  function automatic logic [11:0] regamma(pdl_regamma_knots_t knots, logic [13:0] lin);
    int s;
    int f8;
    longint f;
    regamma_segment(lin, s, f8);
    f = longint'(f8);
    return 12'((longint'(knots[s]) * (256 - f) + longint'(knots[s + 1]) * f + 128) >> 8);
  endfunction

  function automatic logic [9:0] dither_output(logic [11:0] code12, logic [1:0] d);
    return 10'(min_of((longint'(code12) + longint'(d)) >> 2, 1023));
  endfunction

  // Dither automaton

  function automatic logic [63:0] dither_seed(logic [63:0] seed);
    return seed == 0 ? ZERO_SEED_SUBSTITUTE : seed;
  endfunction

  function automatic logic [63:0] dither_step(logic [63:0] c);
    logic [63:0] next;
    for (int i = 0; i < 64; i++) begin
      logic left = i > 0 ? c[i - 1] : 1'b0;
      logic right = i < 63 ? c[i + 1] : 1'b0;
      next[i] = left ^ right ^ (DITHER_RULE[i] & c[i]);
    end
    return next;
  endfunction

  function automatic logic [1:0] dither_value(logic [63:0] c, int channel);
    case (channel)
      0: return {c[37], c[5]};
      1: return {c[48], c[16]};
      default: return {c[59], c[27]};
    endcase
  endfunction

  // Current estimator

  function automatic logic [15:0] pixel_current(logic [13:0] r, logic [13:0] g, logic [13:0] b,
                                                logic [23:0] weights);
    longint sum = longint'(weights[7:0]) * longint'(r) + longint'(weights[15:8]) * longint'(g)
                  + longint'(weights[23:16]) * longint'(b);
    return 16'(min_of((sum + 128) >> 8, 65535));
  endfunction

  function automatic logic [13:0] pixel_luma(logic [13:0] r, logic [13:0] g, logic [13:0] b,
                                             logic [23:0] weights);
    longint sum = longint'(weights[7:0]) * longint'(r) + longint'(weights[15:8]) * longint'(g)
                  + longint'(weights[23:16]) * longint'(b);
    return 14'(min_of((sum + 128) >> 8, 16383));
  endfunction

  // Tile record

  function automatic longint recip(int n);
    longint count = longint'(n);
    return (65536 + count / 2) / count;
  endfunction

  function automatic logic [31:0] tile_record(logic [31:0] current_sum, logic [31:0] luma_sum,
                                              int tile_width, int tile_height);
    longint c20 = min_of((longint'(current_sum) + 128) >> 8, (1 << 20) - 1);
    longint s18 = (longint'(luma_sum) + 128) >> 8;
    longint p = (s18 * recip(tile_width) + 512) >> 10;
    longint l12 = min_of((p * recip(tile_height) + 32768) >> 16, 4095);
    return {c20[19:0], l12[11:0]};
  endfunction

  // Solver

  function automatic longint csf_tolerance(pdl_csf_knots_t csf, logic [11:0] l12);
    logic [5:0] k = {1'b0, l12[11:7]};
    longint f = longint'(l12[6:0]);
    return (longint'(csf[k]) * (128 - f) + longint'(csf[k + 6'd1]) * f + 64) >> 7;
  endfunction

  function automatic void solver_tile(logic [31:0] record, logic [15:0] a, logic [15:0] s,
                                      pdl_csf_knots_t csf, logic [15:0] floor_level,
                                      logic [15:0] error_bound, logic [15:0] relax,
                                      output logic [15:0] a_next, output longint p);
    longint c20 = longint'(record[31:12]);
    longint tau = csf_tolerance(csf, record[11:0]);
    longint previous = min_of(longint'(a), UNITY);
    longint e = UNITY - longint'(s);
    longint down = ((((previous * e + 16384) >> 15) * tau) + 4096) >> 13;
    longint up = ((UNITY - previous) * longint'(relax) + 32768) >> 16;
    longint raw = previous + up - down;
    longint bound = UNITY - min_of(UNITY, (longint'(error_bound) * tau + 4096) >> 13);
    longint low = max_of(min_of(longint'(floor_level), UNITY), bound);
    longint result = min_of(UNITY, max_of(low, raw));
    a_next = 16'(result);
    p = (result * c20 + 16384) >> 15;
  endfunction

  function automatic logic [15:0] next_scale(logic [31:0] budget, logic [39:0] total);
    if (total == 0 || longint'(budget) >= longint'(total)) return 16'(UNITY);
    return 16'((longint'(budget) * UNITY) / longint'(total));
  endfunction

  function automatic void unity_atten(output pdl_atten_t atten);
    for (int slot = 0; slot < SLOTS; slot++) atten[slot] = 16'(UNITY);
  endfunction

  function automatic void solver_pass(pdl_map_t records, int cols, int rows, logic [31:0] budget,
                                      logic [15:0] floor_level, logic [15:0] error_bound,
                                      logic [15:0] relax, pdl_csf_knots_t csf,
                                      pdl_atten_t previous, logic [15:0] previous_scale,
                                      inout pdl_atten_t next, output logic [15:0] scale,
                                      output logic [39:0] total);
    longint sum = 0;
    for (int row = 0; row < rows; row++) begin
      for (int column = 0; column < 48; column++) begin
        int slot = 48 * row + column;
        logic [15:0] a_next;
        longint p;
        if (column >= cols) begin
          next[slot] = 16'(UNITY);
        end else begin
          solver_tile(records[slot], previous[slot], previous_scale, csf, floor_level,
                      error_bound, relax, a_next, p);
          next[slot] = a_next;
          sum += p;
        end
      end
    end
    total = 40'(sum);
    scale = next_scale(budget, total);
  endfunction

  // Gain

  function automatic void gain_axis(int position, int tiles, output int t0, output int t1,
                                    output int fraction);
    if (position < 32) begin
      t0 = 0;
      t1 = 0;
      fraction = 0;
    end else begin
      t0 = (position - 32) >> 6;
      t1 = t0 + 1;
      fraction = (position - 32) % 64;
    end
    if (t0 > tiles - 1) t0 = tiles - 1;
    if (t1 > tiles - 1) t1 = tiles - 1;
  endfunction

  function automatic longint atten_read(pdl_atten_t atten, int row, int column);
    return min_of(longint'(atten[48 * row + column]), UNITY);
  endfunction

  function automatic logic [15:0] pixel_gain(int x, int y, int cols, int rows, pdl_atten_t atten,
                                             logic [15:0] scale);
    int tx0;
    int tx1;
    int ty0;
    int ty1;
    int fraction;
    longint fx;
    longint fy;
    longint h0;
    longint h1;
    longint v;
    gain_axis(x, cols, tx0, tx1, fraction);
    fx = longint'(fraction);
    gain_axis(y, rows, ty0, ty1, fraction);
    fy = longint'(fraction);
    h0 = (atten_read(atten, ty0, tx0) * (64 - fx) + atten_read(atten, ty0, tx1) * fx + 32) >> 6;
    h1 = (atten_read(atten, ty1, tx0) * (64 - fx) + atten_read(atten, ty1, tx1) * fx + 32) >> 6;
    v = (h0 * (64 - fy) + h1 * fy + 32) >> 6;
    return 16'((v * longint'(scale) + 16384) >> 15);
  endfunction

  // Register offsets
  localparam int ADDR_ID = 'h000;
  localparam int ADDR_CONTROL = 'h004;
  localparam int ADDR_STATUS = 'h008;
  localparam int ADDR_IRQ_ENABLE = 'h00C;
  localparam int ADDR_ACTIVE_WIDTH = 'h010;
  localparam int ADDR_ACTIVE_HEIGHT = 'h014;
  localparam int ADDR_SOLVE_LINE = 'h018;
  localparam int ADDR_DEADLINE_LINE = 'h01C;
  localparam int ADDR_BUDGET = 'h020;
  localparam int ADDR_CURRENT_WEIGHTS = 'h024;
  localparam int ADDR_LUMA_WEIGHTS = 'h028;
  localparam int ADDR_FLOOR = 'h02C;
  localparam int ADDR_ERROR_BOUND = 'h030;
  localparam int ADDR_RELAX = 'h034;
  localparam int ADDR_SEED_LO = 'h038;
  localparam int ADDR_SEED_HI = 'h03C;
  localparam int ADDR_SOLVE_START = 'h040;
  localparam int ADDR_SCALE = 'h044;
  localparam int ADDR_SOLVE_CYCLES = 'h048;
  localparam int ADDR_FRAME_COUNT = 'h04C;
  localparam int ADDR_DEGAMMA = 'h400;
  localparam int ADDR_REGAMMA = 'h800;
  localparam int ADDR_CSF = 'hC00;
  localparam int ADDR_POWER_MAP = 'h4000;
  localparam int ADDR_ATTEN_X = 'h8000;
  localparam int ADDR_ATTEN_Y = 'hA000;

  function automatic logic [31:0] merge_bytes(logic [31:0] old, logic [31:0] data, logic [3:0] strb);
    logic [31:0] value = old;
    for (int i = 0; i < 4; i++) begin
      if (strb[i]) value[8 * i +: 8] = data[8 * i +: 8];
    end
    return value;
  endfunction

  class pdl_model;

    // tables, channel 0 R, 1 G, 2 B
    pdl_degamma_knots_t degamma_knots [3];
    pdl_regamma_knots_t regamma_knots [3];
    pdl_csf_knots_t csf_knots;

    // SRAM contents, attenuation index 2 * bank + parity
    logic [127:0] power_word [2][256];
    logic [63:0] atten_word [4][256];

    // registers
    logic        control_enable;
    logic [3:0]  status_events;
    logic [3:0]  irq_enable;
    int          active_width;
    int          active_height;
    int          solve_line;
    int          deadline_line;
    logic [31:0] budget;
    logic [23:0] current_weights;
    logic [23:0] luma_weights;
    logic [15:0] floor_level;
    logic [15:0] error_bound;
    logic [15:0] relax;
    logic [31:0] seed_lo;
    logic [31:0] seed_hi;

    // committed configuration
    pdl_model_config_t cfg;

    // frame state
    logic [63:0] dither_state;
    logic        frame_valid;
    logic        blank;
    int          x;
    int          y;
    int          line_count;
    logic [31:0] frame_count;
    logic        size_error_seen;
    longint      segment_current;
    longint      segment_luma;
    logic [127:0] record_word;

    // solver result
    logic        atten_valid;
    logic        result_bank;
    logic [15:0] result_scale;
    int          result_cols;
    int          result_rows;
    logic        overrun_pending;
    logic [15:0] pass_scale [1:32];
    logic [39:0] pass_total [1:32];
    int          passes_done;

    // set taken at the deadline line and the set of the current frame
    logic        deadline_seen;
    logic        latched_valid;
    logic [15:0] latched_scale;
    pdl_atten_t  latched_atten;
    logic        frame_gain_valid;
    logic [15:0] frame_scale;
    pdl_atten_t  frame_atten;

    // testbench-owned
    logic        solve_running;
    logic        debug_in_flight;
    int          solve_pass_limit;

    function new();
      for (int channel = 0; channel < 3; channel++) begin
        for (int i = 0; i <= 32; i++) degamma_knots[channel][i] = 0;
        for (int i = 0; i <= 33; i++) regamma_knots[channel][i] = 0;
      end
      for (int i = 0; i <= 32; i++) csf_knots[i] = 0;
      for (int address = 0; address < 256; address++) begin
        power_word[0][address] = 0;
        power_word[1][address] = 0;
        for (int index = 0; index < 4; index++) atten_word[index][address] = 0;
      end
      solve_running = 0;
      debug_in_flight = 0;
      solve_pass_limit = 32;
      reset_aclk();
      reset_clk();
    endfunction

    // Configuration

    function pdl_model_config_t with_grid(pdl_model_config_t c);
      c.cols = (c.width + 63) / 64;
      c.rows = (c.height + 63) / 64;
      c.last_width = c.width - 64 * (c.cols - 1);
      c.last_height = c.height - 64 * (c.rows - 1);
      return c;
    endfunction

    function pdl_model_config_t default_config();
      pdl_model_config_t c = '0;
      c.enable = 0;
      c.width = 2960;
      c.height = 1848;
      c.solve_line = 1;
      c.deadline_line = 17;
      c.budget = 32'hFFFF_FFFF;
      c.current_weights = 24'h404040;
      c.luma_weights = 24'h13B736;
      c.floor_level = 16384;
      c.error_bound = 8192;
      c.relax = 4096;
      return with_grid(c);
    endfunction

    function pdl_model_config_t register_config(logic enable);
      pdl_model_config_t c = '0;
      c.enable = enable;
      c.width = active_width;
      c.height = active_height;
      c.solve_line = solve_line;
      c.deadline_line = deadline_line;
      c.budget = budget;
      c.current_weights = current_weights;
      c.luma_weights = luma_weights;
      c.floor_level = floor_level;
      c.error_bound = error_bound;
      c.relax = relax;
      return with_grid(c);
    endfunction

    // Resets

    function void reset_aclk();
      pdl_model_config_t c = default_config();
      control_enable = c.enable;
      status_events = 0;
      irq_enable = 0;
      active_width = c.width;
      active_height = c.height;
      solve_line = c.solve_line;
      deadline_line = c.deadline_line;
      budget = c.budget;
      current_weights = c.current_weights;
      luma_weights = c.luma_weights;
      floor_level = c.floor_level;
      error_bound = c.error_bound;
      relax = c.relax;
      seed_lo = 0;
      seed_hi = 0;
    endfunction

    function void reset_clk();
      cfg = default_config();
      dither_state = dither_seed({seed_hi, seed_lo});
      frame_valid = 0;
      blank = 1;
      x = 0;
      y = 0;
      line_count = 0;
      frame_count = 0;
      size_error_seen = 0;
      segment_current = 0;
      segment_luma = 0;
      record_word = 0;
      atten_valid = 0;
      result_bank = 0;
      result_scale = 16'(UNITY);
      result_cols = 0;
      result_rows = 0;
      overrun_pending = 0;
      passes_done = 0;
      deadline_seen = 0;
      latched_valid = 0;
      latched_scale = 16'(UNITY);
      frame_gain_valid = 0;
      frame_scale = 16'(UNITY);
    endfunction

    // SRAM slots

    function logic [31:0] map_record(int slot);
      int word = slot / 4;
      return power_word[word % 2][word / 2][32 * (slot % 4) +: 32];
    endfunction

    function void set_map_record(int slot, logic [31:0] value);
      int word = slot / 4;
      power_word[word % 2][word / 2][32 * (slot % 4) +: 32] = value;
    endfunction

    function logic [15:0] atten_value(logic bank, int slot);
      int word = slot / 4;
      return atten_word[2 * bank + word % 2][word / 2][16 * (slot % 4) +: 16];
    endfunction

    function void set_atten_value(logic bank, int slot, logic [15:0] value);
      int word = slot / 4;
      atten_word[2 * bank + word % 2][word / 2][16 * (slot % 4) +: 16] = value;
    endfunction

    function void read_map(output pdl_map_t records);
      for (int slot = 0; slot < SLOTS; slot++) records[slot] = map_record(slot);
    endfunction

    function void read_bank(logic bank, output pdl_atten_t atten);
      for (int slot = 0; slot < SLOTS; slot++) atten[slot] = atten_value(bank, slot);
    endfunction

    // Status and interrupt

    function logic vblank();
      return frame_valid && y >= cfg.height;
    endfunction

    function logic [31:0] status_value();
      return {19'd0, result_bank, vblank(), !cfg.enable, atten_valid, solve_running, 4'd0, status_events};
    endfunction

    function logic irq();
      return |(status_events & irq_enable);
    endfunction

    function logic table_write_allowed();
      return !solve_running && (!cfg.enable || vblank());
    endfunction

    function logic debug_allowed();
      return !cfg.enable && !solve_running;
    endfunction

    // AXI write as it acts in the clk domain

    function logic [1:0] write(int address, logic [31:0] data, logic [3:0] strb = 4'hF);
      int offset = address & 'hFFFC;
      logic [31:0] value;

      if (offset >= ADDR_POWER_MAP && offset < ADDR_POWER_MAP + 'h2000) begin
        return debug_write(0, (offset - ADDR_POWER_MAP) / 4, data, strb);
      end
      if (offset >= ADDR_ATTEN_X && offset < ADDR_ATTEN_X + 'h2000) begin
        return debug_write(1, (offset - ADDR_ATTEN_X) / 4, data, strb);
      end
      if (offset >= ADDR_ATTEN_Y && offset < ADDR_ATTEN_Y + 'h2000) begin
        return debug_write(2, (offset - ADDR_ATTEN_Y) / 4, data, strb);
      end
      if (offset >= ADDR_DEGAMMA && offset < ADDR_REGAMMA) begin
        int channel = (offset - ADDR_DEGAMMA) / 'h100;
        int index = (offset % 'h100) / 4;
        if (channel > 2 || index > 32) return RESP_DECERR;
        if (!table_write_allowed()) return RESP_SLVERR;
        value = merge_bytes(32'(degamma_knots[channel][index]), data, strb);
        degamma_knots[channel][index] = value[13:0];
        return RESP_OKAY;
      end
      if (offset >= ADDR_REGAMMA && offset < ADDR_CSF) begin
        int channel = (offset - ADDR_REGAMMA) / 'h100;
        int index = (offset % 'h100) / 4;
        if (channel > 2 || index > 33) return RESP_DECERR;
        if (!table_write_allowed()) return RESP_SLVERR;
        value = merge_bytes(32'(regamma_knots[channel][index]), data, strb);
        regamma_knots[channel][index] = value[11:0];
        return RESP_OKAY;
      end
      if (offset >= ADDR_CSF && offset <= ADDR_CSF + 4 * 32) begin
        int index = (offset - ADDR_CSF) / 4;
        if (!table_write_allowed()) return RESP_SLVERR;
        value = merge_bytes(32'(csf_knots[index]), data, strb);
        csf_knots[index] = value[15:0];
        return RESP_OKAY;
      end
      if (offset > ADDR_FRAME_COUNT) return RESP_DECERR;

      void'(read_register(offset, value));
      value = merge_bytes(value, data, strb);
      case (offset)
        ADDR_CONTROL: control_enable = value[0];
        ADDR_STATUS: status_events &= ~(data[3:0] & {4{strb[0]}});
        ADDR_IRQ_ENABLE: irq_enable = value[3:0];
        ADDR_ACTIVE_WIDTH: active_width = int'(max_of(64, min_of(2960, longint'(value) / 16 * 16)));
        ADDR_ACTIVE_HEIGHT: active_height = int'(max_of(1, min_of(1848, longint'(value))));
        ADDR_SOLVE_LINE: solve_line = value[7:0] == 0 ? 1 : int'(value[7:0]);
        ADDR_DEADLINE_LINE: deadline_line = value[7:0] == 0 ? 1 : int'(value[7:0]);
        ADDR_BUDGET: budget = value;
        ADDR_CURRENT_WEIGHTS: current_weights = value[23:0];
        ADDR_LUMA_WEIGHTS: luma_weights = value[23:0];
        ADDR_FLOOR: floor_level = value[15:0];
        ADDR_ERROR_BOUND: error_bound = value[15:0];
        ADDR_RELAX: relax = value[15:0];
        ADDR_SEED_LO: seed_lo = value;
        ADDR_SEED_HI: begin
          seed_hi = value;
          dither_state = dither_seed({seed_hi, seed_lo});
        end
        ADDR_SOLVE_START: begin
          if (data[0] && strb[0]) begin
            if (cfg.enable || solve_running || debug_in_flight) return RESP_SLVERR;
            void'(run_solve(register_config(0), 1));
          end
        end
        default: ;
      endcase
      return RESP_OKAY;
    endfunction

    // window 0 power map, 1 bank X, 2 bank Y
    function logic [1:0] debug_write(int window, int entry, logic [31:0] data, logic [3:0] strb);
      int word = entry / 4;
      int lane = entry % 4;
      if (!debug_allowed()) return RESP_SLVERR;
      if (window == 0) begin
        power_word[word % 2][word / 2][32 * lane +: 32] =
            merge_bytes(power_word[word % 2][word / 2][32 * lane +: 32], data, strb);
      end else begin
        int index = 2 * (window - 1) + word % 2;
        logic [31:0] value = merge_bytes({16'd0, atten_word[index][word / 2][16 * lane +: 16]}, data, strb);
        atten_word[index][word / 2][16 * lane +: 16] = value[15:0];
      end
      return RESP_OKAY;
    endfunction

    // AXI read

    function logic [1:0] read(int address, output logic [31:0] data);
      int offset = address & 'hFFFC;
      data = 0;
      if (offset >= ADDR_POWER_MAP && offset < ADDR_POWER_MAP + 'h2000) begin
        int entry = (offset - ADDR_POWER_MAP) / 4;
        if (!debug_allowed()) return RESP_SLVERR;
        data = power_word[(entry / 4) % 2][entry / 8][32 * (entry % 4) +: 32];
        return RESP_OKAY;
      end
      if ((offset >= ADDR_ATTEN_X && offset < ADDR_ATTEN_X + 'h2000)
          || (offset >= ADDR_ATTEN_Y && offset < ADDR_ATTEN_Y + 'h2000)) begin
        int bank = offset >= ADDR_ATTEN_Y ? 1 : 0;
        int entry = (offset - (bank == 1 ? ADDR_ATTEN_Y : ADDR_ATTEN_X)) / 4;
        if (!debug_allowed()) return RESP_SLVERR;
        data = {16'd0, atten_word[2 * bank + (entry / 4) % 2][entry / 8][16 * (entry % 4) +: 16]};
        return RESP_OKAY;
      end
      if (offset >= ADDR_DEGAMMA && offset < ADDR_REGAMMA) begin
        int channel = (offset - ADDR_DEGAMMA) / 'h100;
        int index = (offset % 'h100) / 4;
        if (channel > 2 || index > 32) return RESP_DECERR;
        data = 32'(degamma_knots[channel][index]);
        return RESP_OKAY;
      end
      if (offset >= ADDR_REGAMMA && offset < ADDR_CSF) begin
        int channel = (offset - ADDR_REGAMMA) / 'h100;
        int index = (offset % 'h100) / 4;
        if (channel > 2 || index > 33) return RESP_DECERR;
        data = 32'(regamma_knots[channel][index]);
        return RESP_OKAY;
      end
      if (offset >= ADDR_CSF && offset <= ADDR_CSF + 4 * 32) begin
        data = 32'(csf_knots[(offset - ADDR_CSF) / 4]);
        return RESP_OKAY;
      end
      return read_register(offset, data);
    endfunction

    function logic [1:0] read_register(int offset, output logic [31:0] data);
      data = 0;
      case (offset)
        ADDR_ID: data = 32'h50444C01;
        ADDR_CONTROL: data = {31'd0, control_enable};
        ADDR_STATUS: data = status_value();
        ADDR_IRQ_ENABLE: data = {28'd0, irq_enable};
        ADDR_ACTIVE_WIDTH: data = 32'(active_width);
        ADDR_ACTIVE_HEIGHT: data = 32'(active_height);
        ADDR_SOLVE_LINE: data = 32'(solve_line);
        ADDR_DEADLINE_LINE: data = 32'(deadline_line);
        ADDR_BUDGET: data = budget;
        ADDR_CURRENT_WEIGHTS: data = {8'd0, current_weights};
        ADDR_LUMA_WEIGHTS: data = {8'd0, luma_weights};
        ADDR_FLOOR: data = {16'd0, floor_level};
        ADDR_ERROR_BOUND: data = {16'd0, error_bound};
        ADDR_RELAX: data = {16'd0, relax};
        ADDR_SEED_LO: data = seed_lo;
        ADDR_SEED_HI: data = seed_hi;
        ADDR_SOLVE_START: data = 0;
        ADDR_SCALE: data = {16'd0, result_scale};
        ADDR_SOLVE_CYCLES: data = 0;
        ADDR_FRAME_COUNT: data = frame_count;
        default: return RESP_DECERR;
      endcase
      return RESP_OKAY;
    endfunction

    // Solve

    function logic cold_start(pdl_model_config_t c);
      return !atten_valid || c.cols != result_cols || c.rows != result_rows;
    endfunction

    // An automatic solve runs min(32, solve_pass_limit) passes and reports a cut at the next
    // deadline line or frame start. A software solve always runs 32. Returns 1 when all 32 complete.
    function logic run_solve(pdl_model_config_t c, bit software = 0);
      pdl_map_t records;
      pdl_atten_t previous;
      pdl_atten_t next;
      logic [15:0] scale;
      logic [15:0] previous_scale;
      logic [39:0] total;
      logic read_bank_index = result_bank;
      logic cold = cold_start(c);
      int limit = software || solve_pass_limit > 32 ? 32 : solve_pass_limit;

      read_map(records);
      passes_done = 0;
      for (int pass = 1; pass <= limit; pass++) begin
        if (pass == 1 && cold) begin
          unity_atten(previous);
          previous_scale = 16'(UNITY);
        end else begin
          read_bank(read_bank_index, previous);
          previous_scale = result_scale;
        end
        read_bank(!read_bank_index, next);
        solver_pass(records, c.cols, c.rows, c.budget, c.floor_level, c.error_bound, c.relax,
                    csf_knots, previous, previous_scale, next, scale, total);
        for (int slot = 0; slot < 48 * c.rows; slot++) set_atten_value(!read_bank_index, slot, next[slot]);
        read_bank_index = !read_bank_index;
        result_bank = read_bank_index;
        result_scale = scale;
        result_cols = c.cols;
        result_rows = c.rows;
        atten_valid = 1;
        pass_scale[pass] = scale;
        pass_total[pass] = total;
        passes_done = pass;
      end

      if (passes_done == 32) begin
        status_events[1] = 1;
        return 1;
      end
      overrun_pending = 1;
      return 0;
    endfunction

    // Frame events

    function void frame_start(inout pdl_model_pixel_t events);
      logic enable = control_enable;
      logic enable_rise;
      if (overrun_pending) begin
        status_events[2] = 1;
        events.overrun = 1;
        overrun_pending = 0;
      end

      if ((debug_in_flight || solve_running) && !cfg.enable) enable = 0;
      enable_rise = enable && !cfg.enable;
      cfg = register_config(enable);
      if (enable_rise) atten_valid = 0;

      frame_gain_valid = deadline_seen && latched_valid && cfg.enable;
      frame_scale = latched_scale;
      frame_atten = latched_atten;
      deadline_seen = 0;

      frame_valid = 1;
      blank = 0;
      frame_count++;
      status_events[0] = 1;
      size_error_seen = 0;
      segment_current = 0;
      segment_luma = 0;
      events.frame_start = 1;
    endfunction

    // The gain unit takes the result only in an enabled frame, because its prefetch is idle
    // in bypass.
    function void deadline(inout pdl_model_pixel_t events);
      events.deadline = 1;
      if (overrun_pending) begin
        status_events[2] = 1;
        events.overrun = 1;
        overrun_pending = 0;
      end
      if (!cfg.enable) return;
      deadline_seen = 1;
      latched_valid = atten_valid;
      latched_scale = result_scale;
      read_bank(result_bank, latched_atten);
    endfunction

    // At a line start that advanced line_count
    function void line_events(inout pdl_model_pixel_t events);
      if (!frame_valid) return;
      if (cfg.enable && cfg.deadline_line > cfg.solve_line && line_count == cfg.height + cfg.solve_line - 1) begin
        events.solve_start = 1;
        events.solve_done = run_solve(cfg);
      end
      if (line_count == cfg.height + cfg.deadline_line - 1) deadline(events);
    endfunction

    // Accumulator

    function void accumulate(logic [29:0] data, logic de, int px, int py);
      int column = px / 64;
      int row = py / 64;
      int tile_width = column == cfg.cols - 1 ? cfg.last_width : 64;
      logic [13:0] r = degamma(degamma_knots[0], data[29:20]);
      logic [13:0] g = degamma(degamma_knots[1], data[19:10]);
      logic [13:0] b = degamma(degamma_knots[2], data[9:0]);
      if (de) begin
        segment_current += longint'(pixel_current(r, g, b, cfg.current_weights));
        segment_luma += longint'(pixel_luma(r, g, b, cfg.luma_weights));
      end
      if (px == 64 * column + tile_width - 1) begin
        int pair = column / 2;
        int parity = pair % 2;
        int address = 192 + pair / 2;
        int half = column % 2;
        logic [63:0] partial = power_word[parity][address][64 * half +: 64];
        logic [31:0] current_sum;
        logic [31:0] luma_sum;
        if (py % 64 == 0) partial = 0;
        current_sum = partial[63:32] + 32'(segment_current);
        luma_sum = partial[31:0] + 32'(segment_luma);
        power_word[parity][address][64 * half +: 64] = {current_sum, luma_sum};
        segment_current = 0;
        segment_luma = 0;

        if (py % 64 == 63 || py == cfg.height - 1) begin
          int tile_height = row == cfg.rows - 1 ? cfg.last_height : 64;
          int slot = 48 * row + column;
          if (column % 4 == 0) record_word = 0;
          record_word[32 * (column % 4) +: 32] = tile_record(current_sum, luma_sum, tile_width, tile_height);
          if (column % 4 == 3 || column == cfg.cols - 1) begin
            int word = slot / 4;
            power_word[word % 2][word / 2] = record_word;
          end
        end
      end
    endfunction

    // Pixel path

    function logic [15:0] gain_at(int px, int py);
      if (!frame_gain_valid) return 16'(UNITY);
      // Below the window the SRAMs belong to the solver, so every pixel takes the bottom-right tile.
      if (py >= cfg.height) return pixel_gain(4095, 2047, cfg.cols, cfg.rows, frame_atten, frame_scale);
      return pixel_gain(px, py, cfg.cols, cfg.rows, frame_atten, frame_scale);
    endfunction

    function logic [29:0] convert_pixel(logic [29:0] data, logic de, logic [15:0] gain, logic enable);
      logic [29:0] result;
      logic [1:0] d [3];
      if (!de) return 0;
      for (int channel = 0; channel < 3; channel++) d[channel] = dither_value(dither_state, channel);
      dither_state = dither_step(dither_state);
      if (!enable) return data;
      for (int channel = 0; channel < 3; channel++) begin
        logic [9:0] code = data[10 * (2 - channel) +: 10];
        logic [13:0] lin = degamma(degamma_knots[channel], code);
        logic [13:0] lin_g = apply_gain(lin, gain);
        logic [11:0] code12 = regamma(regamma_knots[channel], lin_g);
        result[10 * (2 - channel) +: 10] = dither_output(code12, d[channel]);
      end
      return result;
    endfunction

    // One clk cycle at the input ports

    function pdl_model_pixel_t pixel_in(logic [29:0] data, logic de, logic line_start, logic frame_start_in);
      pdl_model_pixel_t result = '0;

      if (frame_start_in) begin
        frame_start(result);
        x = 0;
        y = 0;
        line_count = 0;
      end else if (line_start) begin
        x = 0;
        if (y < 2047) y++;
        if (line_count < 4095) begin
          line_count++;
          line_events(result);
        end
      end else if (x < 4095) begin
        x++;
      end

      result.x = x;
      result.y = y;
      result.in_window = frame_valid && x < cfg.width && y < cfg.height;
      if (frame_valid && !size_error_seen && (de != result.in_window)) begin
        size_error_seen = 1;
        status_events[3] = 1;
        result.size_error = 1;
      end

      if (cfg.enable && result.in_window) accumulate(data, de, x, y);

      result.gain = gain_at(x, y);
      result.data = convert_pixel(data, de && !blank, result.gain, cfg.enable);
      result.blank = blank;
      result.de = de && !blank;
      if (blank) result.data = 0;
      return result;
    endfunction

  endclass

endpackage
