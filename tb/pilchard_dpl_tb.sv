// Self-checking top-level testbench of Pilchard-DPL
`timescale 1ns/1ps

module pilchard_dpl_tb;

  import pdl_model_pkg::*;

  `include "pdl_curves.svh"

  // Stream and check constants
  localparam int PIPE_LATENCY = 16;
  localparam int HBLANK = 40;
  localparam int RESET_OUTPUT_CYCLES = 4;
  localparam int RESET_READY_CYCLES = 4;
  localparam int AXI_TIMEOUT = 400;

  localparam int PATTERN_SCENE = 0;
  localparam int PATTERN_NOISE = 1;
  localparam int PATTERN_DARK = 2;
  localparam int PATTERN_BLACK = 3;
  localparam int PATTERN_TALL = 4;

  localparam int MODE_CHECK = 0;
  localparam int MODE_MIRROR = 1;
  localparam int MODE_RAW = 2;

  localparam logic [31:0] STATUS_STATE_MASK = 32'h0000_160F;
  localparam logic [31:0] STATUS_ALL_MASK = 32'h0000_1F0F;
  localparam logic [31:0] STATUS_EVENT_MASK = 32'h0000_040D;

  // Clocks
  real period_ns = 0.9469;
  logic clk = 0;
  logic aclk = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9469;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      aclk = !aclk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // Device ports
  logic        rst_n = 0;
  logic        aresetn = 0;
  logic [29:0] pix_in_data = 0;
  logic        pix_in_de = 0;
  logic        pix_in_line_start = 0;
  logic        pix_in_frame_start = 0;
  wire  [29:0] pix_out_data;
  wire         pix_out_de;
  wire         pix_out_line_start;
  wire         pix_out_frame_start;
  logic [15:0] s_axi_awaddr = 0;
  logic        s_axi_awvalid = 0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0]  s_axi_wstrb = 0;
  logic        s_axi_wvalid = 0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 0;
  logic [15:0] s_axi_araddr = 0;
  logic        s_axi_arvalid = 0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 0;
  wire         frame_irq;
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
  wire  [7:0]  scan_out;


  // AXI inputs reach the device through registers clocked on clk. The sequences
  // change them between edges, and Verilator does not always settle the
  // device's logic on such a change before the next aclk edge.
  logic [15:0]  port_s_axi_awaddr = 0;
  logic         port_s_axi_awvalid = 0;
  logic [31:0]  port_s_axi_wdata = 0;
  logic [3:0]   port_s_axi_wstrb = 0;
  logic         port_s_axi_wvalid = 0;
  logic         port_s_axi_bready = 0;
  logic [15:0]  port_s_axi_araddr = 0;
  logic         port_s_axi_arvalid = 0;
  logic         port_s_axi_rready = 0;

  always @(posedge clk) begin
    port_s_axi_awaddr <= s_axi_awaddr;
    port_s_axi_awvalid <= s_axi_awvalid;
    port_s_axi_wdata <= s_axi_wdata;
    port_s_axi_wstrb <= s_axi_wstrb;
    port_s_axi_wvalid <= s_axi_wvalid;
    port_s_axi_bready <= s_axi_bready;
    port_s_axi_araddr <= s_axi_araddr;
    port_s_axi_arvalid <= s_axi_arvalid;
    port_s_axi_rready <= s_axi_rready;
  end

  pilchard_dpl dut (
    .clk                 (clk),
    .aclk                (aclk),
    .rst_n               (rst_n),
    .aresetn             (aresetn),
    .pix_in_data         (pix_in_data),
    .pix_in_de           (pix_in_de),
    .pix_in_line_start   (pix_in_line_start),
    .pix_in_frame_start  (pix_in_frame_start),
    .pix_out_data        (pix_out_data),
    .pix_out_de          (pix_out_de),
    .pix_out_line_start  (pix_out_line_start),
    .pix_out_frame_start (pix_out_frame_start),
    .s_axi_awaddr        (port_s_axi_awaddr),
    .s_axi_awvalid       (port_s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (port_s_axi_wdata),
    .s_axi_wstrb         (port_s_axi_wstrb),
    .s_axi_wvalid        (port_s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (port_s_axi_bready),
    .s_axi_araddr        (port_s_axi_araddr),
    .s_axi_arvalid       (port_s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (port_s_axi_rready),
    .frame_irq           (frame_irq),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Run state
  string  test_name = "";
  int     cycle = 0;
  int     aclk_count = 0;
  longint cycle_limit = 64'd2_000_000;
  pdl_model model;

  string  reset_case = "";

  function automatic void fail(string reason);
    if (reset_case != "") reason = $sformatf("%s, in case: %s", reason, reset_case);
    $display("BENCH FAIL %s (test %s, cycle %0d, stream at frame %0d line %0d)", reason, test_name, cycle,
             current_frame, stream_line);
    $fatal(1, "%s", reason);
  endfunction

  always @(posedge aclk) aclk_count <= aclk_count + 1;

  // Watchdog
  always @(negedge clk) begin
    if (cycle > cycle_limit) fail($sformatf("watchdog: more than %0d cycles", cycle_limit));
  end

  // Stimulus content
  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] v = value;
    v = v ^ (v >> 16);
    v = v * 32'h7FEB_352D;
    v = v ^ (v >> 15);
    v = v * 32'h846C_A68B;
    v = v ^ (v >> 16);
    return v;
  endfunction

  function automatic logic [31:0] hash(int a, int b, int c, int d);
    return mix(mix(mix(mix(32'(a) ^ 32'h5EED_0001) + 32'(b)) + 32'(c)) + 32'(d));
  endfunction

  function automatic int clamp_code(int value);
    return value < 0 ? 0 : (value > 1023 ? 1023 : value);
  endfunction

  function automatic logic [29:0] pixel_value(int pattern, int serial, int x, int y);
    logic [29:0] value = 0;
    int level;
    int code;
    case (pattern)
      PATTERN_NOISE: value = 30'(hash(serial, x, y, 1));
      PATTERN_TALL: value = pixel_value(y < 900 ? PATTERN_DARK : PATTERN_SCENE, serial, x, y);
      PATTERN_DARK: begin
        // ramps through the bottom regamma segments, with black lines
        for (int channel = 0; channel < 3; channel++) begin
          code = (x + 3 * y + 29 * channel) % 160;
          if (y % 8 == 7 || x % 37 == 0) code = 0;
          value[10 * (2 - channel) +: 10] = 10'(code);
        end
      end
      PATTERN_BLACK: begin
        for (int channel = 0; channel < 3; channel++) begin
          code = ((x / 3 + y + channel) % 4 == 0) ? 0 : int'(hash(serial, x, y, channel) % 1024);
          value[10 * (2 - channel) +: 10] = 10'(code);
        end
      end
      default: begin
        // tile levels from dark to bright, with pixel noise
        case (hash(x / 64, y / 64, serial / 2, 7) % 5)
          0: level = 80;
          1: level = 330;
          2: level = 560;
          3: level = 820;
          default: level = 990;
        endcase
        for (int channel = 0; channel < 3; channel++) begin
          code = level + 40 * channel - 40 + int'(hash(serial, x, y, channel + 3) % 97) - 48;
          value[10 * (2 - channel) +: 10] = 10'(clamp_code(code));
        end
      end
    endcase
    return value;
  endfunction

  // Frame plans
  typedef struct {
    int de_width;
    int de_height;
    int active_lines;
    int line_cycles;
    int lines;
    int blank_cycles [4];
    int pattern;
    bit unchecked_data;
  } frame_plan_t;

  function automatic frame_plan_t frame(int width, int height, int blank_lines, int blank_cycles,
                                        int pattern = PATTERN_SCENE);
    frame_plan_t plan;
    plan.de_width = width;
    plan.de_height = height;
    plan.active_lines = height;
    plan.line_cycles = width + HBLANK;
    plan.lines = height + blank_lines;
    for (int i = 0; i < 4; i++) plan.blank_cycles[i] = blank_cycles;
    plan.pattern = pattern;
    plan.unchecked_data = 0;
    return plan;
  endfunction

  function automatic int line_length(frame_plan_t plan, int line);
    int blank_index;
    if (line < plan.active_lines) return plan.line_cycles;
    blank_index = line - plan.active_lines;
    return plan.blank_cycles[blank_index < 3 ? blank_index : 3];
  endfunction

  function automatic int frame_length(frame_plan_t plan);
    int total = 0;
    for (int line = 0; line < plan.lines; line++) total += line_length(plan, line);
    return total;
  endfunction

  // Stream state
  frame_plan_t plan_queue [$];
  frame_plan_t plan;
  bit  stream_on = 0;
  int  stream_line = 0;
  int  stream_x = 0;
  int  frames_started = 0;
  int  frames_finished = 0;
  int  current_frame = -1;
  int  last_frame_start_cycle = -1;
  int  last_de_cycle = -1000;
  int  last_deadline_cycle = -1;
  int  last_trigger_cycle = -1;

  // Reset state
  int  clk_reset_request = 0;
  int  clk_reset_fall = 0;
  int  clk_reset_rise = -1000;
  int  clk_reset_fall_aclk = 0;
  int  clk_reset_rise_aclk = -1000;
  int  aclk_reset_fall_aclk = 0;
  int  aclk_reset_rise_aclk = -1000;
  int  aclk_resets = 0;
  bit  axi_abort = 0;

  // Solve state seen by the bench
  bit  auto_solve_running = 0;
  bit  soft_solve_running = 0;
  int  soft_solve_accept_cycle = 0;
  int  debug_reads_in_flight = 0;
  int  debug_writes_in_flight = 0;
  bit  dither_uncertain = 0;

  // Overrun resolution
  bit  fixup_armed = 0;
  bit  fixup_pending = 0;
  pdl_model_config_t fixup_config;
  int  fixup_trigger_cycle = 0;

  // Figures
  bit  measuring = 0;
  longint pixels_in = 0;
  longint pixels_out = 0;
  int  latency_input_cycle = -1;
  int  latency_cycles = -1;

  // Expected outputs, one entry per driven cycle
  typedef struct {
    int          in_cycle;
    int          frame;
    int          x;
    int          y;
    logic [29:0] input_data;
    logic [29:0] data;
    logic        de;
    logic        line_start;
    logic        frame_start;
    bit          judge_data;
    bit          enabled;
    bit          dither_uncertain;
    bit          measure;
    logic [2:0]  black;
  } expect_t;

  expect_t pipe [$];

  function automatic void update_solve_flag();
    model.solve_running = auto_solve_running || soft_solve_running;
    model.debug_in_flight = (debug_reads_in_flight + debug_writes_in_flight) > 0;
  endfunction

  // at_cycle is the cycle whose pixel is the first to meet the new level
  function automatic void drive_clk_reset(logic level, int at_cycle);
    if (level == 1'b0) begin
      rst_n = 0;
      clk_reset_fall = at_cycle;
      clk_reset_fall_aclk = aclk_count;
      model.reset_clk();
      auto_solve_running = 0;
      soft_solve_running = 0;
      fixup_armed = 0;
      fixup_pending = 0;
      model.solve_pass_limit = 32;
      dither_uncertain = 0;
      update_solve_flag();
    end else begin
      rst_n = 1;
      clk_reset_rise = at_cycle;
      clk_reset_rise_aclk = aclk_count;
    end
  endfunction

  function automatic void apply_clk_reset_request();
    if (clk_reset_request == 1) drive_clk_reset(1'b0, cycle);
    else if (clk_reset_request == 2) drive_clk_reset(1'b1, cycle);
    clk_reset_request = 0;
  endfunction

  function automatic void check_outputs();
    expect_t entry;
    string where;
    if (pipe.size() >= PIPE_LATENCY) begin
      entry = pipe.pop_front();
    end else begin
      entry = '{default: 0};
      entry.in_cycle = cycle - PIPE_LATENCY;
      entry.frame = -1;
    end

    if (entry.measure && pix_out_de === 1'b1) pixels_out++;
    if (latency_input_cycle >= 0 && latency_cycles < 0 && pix_out_frame_start === 1'b1) begin
      latency_cycles = cycle - latency_input_cycle;
    end

    // outputs blank within four cycles of a clk reset, judged nothing before
    if (cycle < clk_reset_fall + RESET_OUTPUT_CYCLES) return;
    if (entry.in_cycle < clk_reset_fall) begin
      entry.de = 0;
      entry.line_start = 0;
      entry.frame_start = 0;
      entry.data = 0;
      entry.judge_data = 1;
      entry.black = 0;
    end

    where = $sformatf("frame %0d x %0d y %0d, input %h", entry.frame, entry.x, entry.y, entry.input_data);
    if (pix_out_de !== entry.de) begin
      fail($sformatf("pix_out_de %b, expected %b (%s)", pix_out_de, entry.de, where));
    end
    if (pix_out_line_start !== entry.line_start) begin
      fail($sformatf("pix_out_line_start %b, expected %b (%s)", pix_out_line_start, entry.line_start, where));
    end
    if (pix_out_frame_start !== entry.frame_start) begin
      fail($sformatf("pix_out_frame_start %b, expected %b (%s)", pix_out_frame_start, entry.frame_start, where));
    end
    if (!entry.de && pix_out_data !== 30'd0) begin
      fail($sformatf("pix_out_data %h while pix_out_de is low (%s)", pix_out_data, where));
    end
    if (!entry.de || !entry.judge_data) return;
    if (entry.enabled && entry.dither_uncertain) begin
      fail($sformatf("testbench lost the dither state after blanked pixels (%s)", where));
    end
    for (int channel = 0; channel < 3; channel++) begin
      if (entry.black[channel] && pix_out_data[10 * (2 - channel) +: 10] !== 10'd0) begin
        fail($sformatf("black subpixel %0d output as %h (%s)", channel, pix_out_data, where));
      end
    end
    if (pix_out_data !== entry.data) begin
      fail($sformatf("pix_out_data %h, expected %h (%s, %s)", pix_out_data, entry.data, where,
                     entry.enabled ? "enabled" : "bypass"));
    end
  endfunction

  function automatic void drive_stream();
    logic [29:0] data;
    logic de;
    logic line_start;
    logic frame_start;
    bit blanked;
    bit judge_data = 1;
    pdl_model_pixel_t result;
    expect_t entry;

    if (!stream_on && plan_queue.size() > 0) begin
      plan = plan_queue.pop_front();
      stream_on = 1;
      stream_line = 0;
      stream_x = 0;
    end

    data = 30'(hash(cycle, 11, 13, 17));
    de = 0;
    line_start = 0;
    frame_start = 0;
    if (stream_on) begin
      line_start = stream_x == 0;
      frame_start = line_start && stream_line == 0;
      if (frame_start) begin
        current_frame = frames_started;
        frames_started++;
        last_frame_start_cycle = cycle;
        if (measuring && latency_input_cycle < 0) latency_input_cycle = cycle;
      end
      de = stream_line < plan.de_height && stream_x < plan.de_width;
      if (de) data = pixel_value(plan.pattern, current_frame, stream_x, stream_line);
      judge_data = !plan.unchecked_data;
      entry.x = stream_x;
      entry.y = stream_line;
      stream_x++;
      if (stream_x == line_length(plan, stream_line)) begin
        stream_x = 0;
        stream_line++;
        if (stream_line == plan.lines) begin
          stream_on = 0;
          frames_finished++;
        end
      end
    end

    if (frame_start && (!rst_n || cycle < clk_reset_rise + 8)) begin
      fail("testbench drove a frame start inside a clk reset");
    end

    pix_in_data = data;
    pix_in_de = de;
    pix_in_line_start = line_start;
    pix_in_frame_start = frame_start;

    blanked = model.blank && !frame_start;
    if (de && blanked) dither_uncertain = 1;
    if (de) last_de_cycle = cycle;
    if (de && measuring) pixels_in++;

    result = model.pixel_in(data, de, line_start, frame_start);

    if (result.solve_start) begin
      auto_solve_running = 1;
      last_trigger_cycle = cycle;
      if (fixup_armed) begin
        fixup_armed = 0;
        fixup_pending = 1;
        fixup_config = model.cfg;
        fixup_trigger_cycle = cycle;
      end
      model.solve_pass_limit = 32;
    end
    if (result.deadline) begin
      auto_solve_running = 0;
      last_deadline_cycle = cycle;
    end
    if (result.frame_start) auto_solve_running = 0;
    update_solve_flag();

    entry.in_cycle = cycle;
    entry.frame = stream_on || line_start ? current_frame : -1;
    entry.input_data = data;
    entry.data = result.data;
    entry.de = result.de;
    entry.line_start = line_start && !result.blank;
    entry.frame_start = frame_start && !result.blank;
    entry.judge_data = judge_data;
    entry.enabled = model.cfg.enable;
    entry.dither_uncertain = dither_uncertain;
    entry.measure = measuring;
    entry.black = 0;
    if (result.de && model.cfg.enable) begin
      for (int channel = 0; channel < 3; channel++) begin
        entry.black[channel] = data[10 * (2 - channel) +: 10] == 0
                               && model.degamma_knots[channel][0] == 0
                               && model.regamma_knots[channel][0] == 0;
      end
    end
    pipe.push_back(entry);
  endfunction

  // Pixel clock cycle: resets, output check, next input
  always @(negedge clk) begin
    if (model != null) begin
      cycle = cycle + 1;
      apply_clk_reset_request();
      check_outputs();
      drive_stream();
    end
  end

  // Transfer bookkeeping
  logic [31:0] status_mask = STATUS_STATE_MASK;
  int  irq_quiet_until = 8;
  int write_accept_cycles [$];
  int write_response_cycles [$];
  bit write_busy = 0;
  int read_accept_cycles [$];
  int read_response_cycles [$];
  bit read_busy = 0;

  // AXI monitors: ready low in reset, responses only when asked, interrupt quiet when masked.
  // The port is judged from the first aclk edge after a reset falls. At power-up the resets are
  // low from time zero with no falling edge to set the synchronizers, so it is judged from
  // RESET_READY_CYCLES on.
  always @(negedge clk) begin
    if (model != null && aclk === 1'b0 && aclk_count >= RESET_READY_CYCLES) begin
      // a reset driven at this clk edge has reached the outputs
      #(period_ns / 4.0);
      if (!rst_n || !aresetn) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) begin
          fail($sformatf("AXI ready high while a reset is asserted (AWREADY %b WREADY %b ARREADY %b, %s)",
                         s_axi_awready, s_axi_wready, s_axi_arready,
                         aresetn ? $sformatf("aclk edge %0d after rst_n fell", aclk_count + 1 - clk_reset_fall_aclk)
                                 : $sformatf("aclk edge %0d after aresetn fell", aclk_count + 1 - aclk_reset_fall_aclk)));
        end
      end
      if (!aresetn) begin
        if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
          fail($sformatf("AXI response high while aresetn is asserted (BVALID %b RVALID %b, aclk edge %0d after it fell)",
                         s_axi_bvalid, s_axi_rvalid, aclk_count + 1 - aclk_reset_fall_aclk));
        end
        if (aclk_count >= aclk_reset_fall_aclk + RESET_READY_CYCLES && frame_irq !== 1'b0) begin
          fail("frame_irq high while aresetn is asserted");
        end
      end
      if (aresetn) begin
        if (s_axi_bvalid === 1'b1 && !write_busy) begin
          fail($sformatf("write response with no write outstanding (aclk edge %0d after aresetn rose)",
                         aclk_count + 1 - aclk_reset_rise_aclk));
        end
        if (s_axi_rvalid === 1'b1 && !read_busy) begin
          fail($sformatf("read data with no read outstanding (aclk edge %0d after aresetn rose)",
                         aclk_count + 1 - aclk_reset_rise_aclk));
        end
        if (aclk_count >= aclk_reset_rise_aclk + RESET_READY_CYCLES && model.irq_enable == 0
            && aclk_count >= irq_quiet_until && frame_irq !== 1'b0) begin
          fail("frame_irq high with IRQ_ENABLE clear");
        end
      end
    end
  end

  // Interrupt pulses, counted where aclk samples them
  int   irq_edges = 0;
  bit   hammer_on = 0;
  logic irq_sampled = 0;

  always @(negedge clk) begin
    if (model != null && aclk === 1'b0) begin
      if (frame_irq === 1'b1 && irq_sampled === 1'b0) irq_edges++;
      irq_sampled = frame_irq;
    end
  end

  // Sequences run as class methods, so the simulator keeps each one a function of its own
  class bench_sequences;

    // AXI timing points: inputs change in the first half of an aclk cycle, outputs are read in
    // the second half, so nothing races the edges in RTL or gate-level runs. Outputs are read a
    // quarter cycle after the clk edge, because a reset driven at that edge drops the readies
    // before the next aclk edge.
    task axi_drive_point();
      do @(negedge clk); while (aclk !== 1'b1);
    endtask

    task axi_sample_point();
      do @(negedge clk); while (aclk !== 1'b0);
      #(period_ns / 4.0);
    endtask

    task wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    task wait_aclk(int count);
      repeat (count) axi_drive_point();
    endtask

    function bit is_debug_address(int address);
      return (address >= ADDR_POWER_MAP && address < ADDR_POWER_MAP + 'h2000)
             || (address >= ADDR_ATTEN_X && address < ADDR_ATTEN_Y + 'h2000);
    endfunction

    // STATUS as the model sees it, with the result bank
    function logic [31:0] model_status();
      return {19'd0, model.result_bank, model.vblank(), !model.cfg.enable, model.atten_valid,
              model.solve_running, 4'd0, model.status_events};
    endfunction


    // Write engine: address and data together, the next transfer presented as soon as the last
    // one is accepted, responses counted in order.

    task axi_write_many(input logic [15:0] addresses [$], input logic [31:0] values [$],
                                  input logic [3:0] strobes [$], input int mode,
                                  output logic [1:0] responses [$]);
      int count = addresses.size();
      int aw_index = 0;
      int w_index = 0;
      int b_index = 0;
      int waited = 0;
      int resets;
      bit aw_fire;
      bit w_fire;
      bit b_fire;
      logic [1:0] expected;

      responses = {};
      write_accept_cycles = {};
      write_response_cycles = {};
      while (write_busy) axi_drive_point();
      write_busy = 1;
      resets = aclk_resets;
      axi_drive_point();
      while (b_index < count && !axi_abort && aclk_resets == resets) begin
        s_axi_awvalid = aw_index < count;
        if (aw_index < count) s_axi_awaddr = addresses[aw_index];
        s_axi_wvalid = w_index < count;
        if (w_index < count) begin
          s_axi_wdata = values[w_index];
          s_axi_wstrb = strobes[w_index];
        end
        s_axi_bready = 1;
        axi_sample_point();
        if (axi_abort || aclk_resets != resets) break;
        aw_fire = s_axi_awvalid && s_axi_awready;
        w_fire = s_axi_wvalid && s_axi_wready;
        b_fire = s_axi_bvalid && s_axi_bready;
        if (b_fire) begin
          if (b_index >= aw_index || b_index >= w_index) fail("write response before its address and data were accepted");
          responses.push_back(s_axi_bresp);
          write_response_cycles.push_back(cycle);
          if (is_debug_address(addresses[b_index])) debug_writes_in_flight--;
          update_solve_flag();
          if (mode != MODE_RAW) begin
            expected = model.write(addresses[b_index], values[b_index], strobes[b_index]);
            if (mode == MODE_CHECK && s_axi_bresp !== expected) begin
              fail($sformatf("write of %h to %h: response %0d, expected %0d", values[b_index],
                             addresses[b_index], s_axi_bresp, expected));
            end
            after_write(addresses[b_index], values[b_index], s_axi_bresp, b_index);
          end
          b_index++;
          waited = 0;
        end
        if (aw_fire) begin
          if (is_debug_address(addresses[aw_index])) debug_writes_in_flight++;
          aw_index++;
        end
        if (w_fire) w_index++;
        while (write_accept_cycles.size() < aw_index && write_accept_cycles.size() < w_index) begin
          write_accept_cycles.push_back(cycle);
        end
        update_solve_flag();
        waited++;
        if (waited > AXI_TIMEOUT) begin
        if (aw_index > b_index && w_index > b_index) begin
          fail($sformatf("write to %h: no response after address and data were accepted", addresses[b_index]));
        end
        fail($sformatf("write to %h: address or data never accepted", addresses[b_index]));
      end
        axi_drive_point();
      end
      // An aresetn assertion has already reset this master, and a later transfer may own the channel.
      if (aclk_resets == resets) begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        write_busy = 0;
      end
    endtask

    // Bookkeeping that follows an accepted write
    function void after_write(int address, logic [31:0] value, logic [1:0] response, int index);
      int offset = address & 'hFFFC;
      if (offset == ADDR_SOLVE_START && response == RESP_OKAY && value[0]) begin
        soft_solve_running = 1;
        soft_solve_accept_cycle = write_accept_cycles.size() > index ? write_accept_cycles[index] : cycle;
        update_solve_flag();
      end
      if (offset == ADDR_SEED_HI) begin
        if (write_accept_cycles.size() > index && last_de_cycle >= write_accept_cycles[index] - PIPE_LATENCY) begin
          fail("testbench wrote SEED_HI while a pixel with data enable was in the pipe");
        end
        dither_uncertain = 0;
      end
      if (offset == ADDR_IRQ_ENABLE) irq_quiet_until = aclk_count + 4;
    endfunction

    // Read engine, with an optional hold of RREADY after RVALID

    task axi_read_many(input logic [15:0] addresses [$], input int mode,
                                 output logic [31:0] values [$], output logic [1:0] responses [$],
                                 input int rready_hold = 0);
      int count = addresses.size();
      int ar_index = 0;
      int r_index = 0;
      int waited = 0;
      int held = 0;
      int resets;
      bit ar_fire;
      bit r_fire;
      logic [1:0] expected;
      logic [31:0] expected_data;
      logic [31:0] mask;

      values = {};
      responses = {};
      read_accept_cycles = {};
      read_response_cycles = {};
      while (read_busy) axi_drive_point();
      read_busy = 1;
      resets = aclk_resets;
      axi_drive_point();
      while (r_index < count && !axi_abort && aclk_resets == resets) begin
        s_axi_arvalid = ar_index < count;
        if (ar_index < count) s_axi_araddr = addresses[ar_index];
        s_axi_rready = held >= rready_hold;
        axi_sample_point();
        if (axi_abort || aclk_resets != resets) break;
        ar_fire = s_axi_arvalid && s_axi_arready;
        r_fire = s_axi_rvalid && s_axi_rready;
        if (s_axi_rvalid && !s_axi_rready) held++;
        if (r_fire) begin
          if (r_index >= ar_index) fail("read data before its address was accepted");
          values.push_back(s_axi_rdata);
          responses.push_back(s_axi_rresp);
          read_response_cycles.push_back(cycle);
          if (is_debug_address(addresses[r_index])) debug_reads_in_flight--;
          update_solve_flag();
          if (mode != MODE_RAW) begin
            expected = model.read(addresses[r_index], expected_data);
            mask = 32'hFFFF_FFFF;
            case (addresses[r_index] & 16'hFFFC)
              ADDR_STATUS: begin
                expected_data = model_status();
                mask = status_mask;
              end
              ADDR_SOLVE_CYCLES: mask = 0;
              default: ;
            endcase
            if (expected == RESP_SLVERR) mask = 0;
            if (mode == MODE_CHECK && (s_axi_rresp !== expected
                                       || ((s_axi_rdata ^ expected_data) & mask) != 0)) begin
              fail($sformatf("read of %h: %h response %0d, expected %h response %0d (mask %h)",
                             addresses[r_index], s_axi_rdata, s_axi_rresp, expected_data, expected, mask));
            end
          end
          r_index++;
          held = 0;
          waited = 0;
        end
        if (ar_fire) begin
          read_accept_cycles.push_back(cycle);
          if (is_debug_address(addresses[ar_index])) debug_reads_in_flight++;
          update_solve_flag();
          ar_index++;
        end
        waited++;
        if (waited > AXI_TIMEOUT + rready_hold) begin
        if (ar_index > r_index) fail($sformatf("read of %h: no data after the address was accepted", addresses[r_index]));
        fail($sformatf("read of %h: address never accepted", addresses[r_index]));
      end
        axi_drive_point();
      end
      s_axi_rready = 1;
      if (aclk_resets == resets) begin
        s_axi_arvalid = 0;
        read_busy = 0;
      end
    endtask

    // Single transfers
    task axi_write(int address, logic [31:0] value, logic [3:0] strb, int mode,
                             output logic [1:0] response);
      logic [15:0] addresses [$];
      logic [31:0] values [$];
      logic [3:0] strobes [$];
      logic [1:0] responses [$];
      addresses.push_back(16'(address));
      values.push_back(value);
      strobes.push_back(strb);
      axi_write_many(addresses, values, strobes, mode, responses);
      response = responses.size() > 0 ? responses[0] : 2'bxx;
    endtask

    task axi_read(int address, int mode, output logic [31:0] value, output logic [1:0] response,
                            input int rready_hold = 0);
      logic [15:0] addresses [$];
      logic [31:0] values [$];
      logic [1:0] responses [$];
      addresses.push_back(16'(address));
      axi_read_many(addresses, mode, values, responses, rready_hold);
      value = values.size() > 0 ? values[0] : 32'hxxxx_xxxx;
      response = responses.size() > 0 ? responses[0] : 2'bxx;
    endtask

    task reg_write(int address, logic [31:0] value, logic [3:0] strb = 4'hF);
      logic [1:0] response;
      axi_write(address, value, strb, MODE_CHECK, response);
    endtask

    task reg_read(int address, output logic [31:0] value);
      logic [1:0] response;
      axi_read(address, MODE_CHECK, value, response);
    endtask

    task reg_check(int address);
      logic [31:0] value;
      reg_read(address, value);
    endtask

    // Explicit expectations, on top of the model's
    task write_expect(int address, logic [31:0] value, logic [3:0] strb, logic [1:0] expected);
      logic [1:0] response;
      axi_write(address, value, strb, MODE_CHECK, response);
      if (response !== expected) begin
        fail($sformatf("write of %h to %h: response %0d, expected %0d", value, address, response, expected));
      end
    endtask

    task read_expect(int address, logic [31:0] expected, logic [1:0] expected_response = RESP_OKAY);
      logic [31:0] value;
      logic [1:0] response;
      axi_read(address, MODE_CHECK, value, response);
      if (response !== expected_response || (expected_response != RESP_SLVERR && value !== expected)) begin
        fail($sformatf("read of %h: %h response %0d, expected %h response %0d", address, value, response,
                       expected, expected_response));
      end
    endtask

    // Resets
    task clk_reset_assert();
      clk_reset_request = 1;
      do @(negedge clk); while (rst_n !== 1'b0);
    endtask

    task clk_reset_release();
      clk_reset_request = 2;
      do @(negedge clk); while (rst_n !== 1'b1);
    endtask

    task clk_reset_pulse(int cycles);
      clk_reset_assert();
      wait_cycles(cycles);
      clk_reset_release();
    endtask

    // The master is reset with the port, so it forgets its outstanding transfers at once.
    function void drive_aclk_reset(logic level, bit keep_ready = 0);
      aresetn = level;
      if (level == 1'b0) begin
        aclk_reset_fall_aclk = aclk_count;
        aclk_resets++;
        axi_abort = 1;
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_arvalid = 0;
        if (!keep_ready) begin
          s_axi_bready = 0;
          s_axi_rready = 0;
        end
        write_busy = 0;
        read_busy = 0;
        debug_reads_in_flight = 0;
        debug_writes_in_flight = 0;
        update_solve_flag();
      end else begin
        aclk_reset_rise_aclk = aclk_count;
        axi_abort = 0;
        irq_quiet_until = aclk_count + RESET_READY_CYCLES;
      end
      model.reset_aclk();
    endfunction

    task aclk_reset_assert();
      axi_drive_point();
      drive_aclk_reset(1'b0);
    endtask

    task aclk_reset_release();
      axi_drive_point();
      drive_aclk_reset(1'b1);
    endtask

    task aclk_reset_pulse(int aclk_cycles);
      aclk_reset_assert();
      wait_aclk(aclk_cycles);
      aclk_reset_release();
    endtask

    // A pulse of either reset or both, its edges a quarter cycle after clk edges: it falls after the
    // offset-th edge from now (0 is the edge just passed) and rises width edges later. BREADY and
    // RREADY keep their levels.
    task async_reset_pulse(bit clk_domain, bit aclk_domain, int offset, int width);
      repeat (offset) @(posedge clk);
      #(period_ns / 4.0);
      if (clk_domain) drive_clk_reset(1'b0, cycle + 1);
      if (aclk_domain) drive_aclk_reset(1'b0, 1);
      repeat (width) @(posedge clk);
      #(period_ns / 4.0);
      if (clk_domain) drive_clk_reset(1'b1, cycle + 1);
      if (aclk_domain) drive_aclk_reset(1'b1);
    endtask

    // Stream control
    task queue_frame(frame_plan_t frame_plan);
      plan_queue.push_back(frame_plan);
    endtask

    task wait_frame_start(int serial);
      while (frames_started <= serial) @(negedge clk);
    endtask

    task wait_line(int serial, int line);
      while (current_frame < serial || (current_frame == serial && stream_on && stream_line < line)) @(negedge clk);
      if (current_frame > serial || !stream_on) fail($sformatf("testbench passed frame %0d line %0d unseen", serial, line));
    endtask

    task wait_frames_finished(int count);
      while (frames_finished < count) @(negedge clk);
    endtask

    task wait_stream_idle();
      while (stream_on || plan_queue.size() > 0) @(negedge clk);
      wait_cycles(PIPE_LATENCY + 4);
    endtask

    // cycles until the stream drives its next frame start, from the current plan and the queue
    function int cycles_to_next_frame_start();
      int remaining = 0;
      if (!stream_on) return plan_queue.size() > 0 ? 1 : -1;
      remaining = line_length(plan, stream_line) - stream_x;
      for (int line = stream_line + 1; line < plan.lines; line++) remaining += line_length(plan, line);
      return plan_queue.size() > 0 ? remaining + 1 : -1;
    endfunction

    // Setup
    task start_up();
      model = new();
      rst_n = 0;
      aresetn = 0;
      s_axi_bready = 1;
      s_axi_rready = 1;
      wait_aclk(10);
      clk_reset_release();
      aclk_reset_release();
      wait_aclk(RESET_READY_CYCLES + 2);
      read_expect(ADDR_ID, 32'h50444C01);
      read_expect(ADDR_STATUS, 32'h0000_0400);
      read_expect(ADDR_CONTROL, 0);
    endtask

    task load_curves();
      logic [15:0] addresses [$];
      logic [31:0] values [$];
      logic [3:0] strobes [$];
      logic [1:0] responses [$];
      for (int i = 0; i <= 32; i++) begin
        addresses.push_back(16'(ADDR_DEGAMMA + 4 * i));
        values.push_back(32'(DEGAMMA_SRGB[i]));
        addresses.push_back(16'(ADDR_DEGAMMA + 'h100 + 4 * i));
        values.push_back(32'(DEGAMMA_DARK[i]));
        addresses.push_back(16'(ADDR_DEGAMMA + 'h200 + 4 * i));
        values.push_back(32'(DEGAMMA_SRGB[i]));
        addresses.push_back(16'(ADDR_CSF + 4 * i));
        values.push_back(32'(CSF_TOLERANCE[i]));
      end
      // blue's regamma is a little lower, so a swapped channel shows
      for (int i = 0; i <= 33; i++) begin
        addresses.push_back(16'(ADDR_REGAMMA + 4 * i));
        values.push_back(32'(REGAMMA_SRGB[i]));
        addresses.push_back(16'(ADDR_REGAMMA + 'h100 + 4 * i));
        values.push_back(32'(REGAMMA_SRGB[i]));
        addresses.push_back(16'(ADDR_REGAMMA + 'h200 + 4 * i));
        values.push_back(32'(REGAMMA_SRGB[i] - ((i > 0 && i < 33) ? 12'(i % 3) : 12'd0)));
      end
      for (int i = 0; i < addresses.size(); i++) strobes.push_back(4'hF);
      axi_write_many(addresses, values, strobes, MODE_CHECK, responses);
    endtask

    task program_frame(int width, int height, int solve_line, int deadline_line);
      reg_write(ADDR_ACTIVE_WIDTH, width);
      reg_write(ADDR_ACTIVE_HEIGHT, height);
      reg_write(ADDR_SOLVE_LINE, solve_line);
      reg_write(ADDR_DEADLINE_LINE, deadline_line);
      // Odd weights, so that the low bits of every current product matter
      reg_write(ADDR_CURRENT_WEIGHTS, 32'h0037_5B29);
    endtask

    // current total of one frame at unity attenuation, from the model's tables and weights
    function longint frame_current_total(frame_plan_t frame_plan, int serial, int width, int height);
      longint current_sum [0:SLOTS-1];
      longint luma_sum [0:SLOTS-1];
      longint total = 0;
      int cols = (width + 63) / 64;
      int rows = (height + 63) / 64;
      logic [29:0] value;
      logic [13:0] lin [3];
      logic [31:0] record;
      for (int slot = 0; slot < SLOTS; slot++) begin
        current_sum[slot] = 0;
        luma_sum[slot] = 0;
      end
      for (int y = 0; y < height && y < frame_plan.de_height; y++) begin
        for (int x = 0; x < width && x < frame_plan.de_width; x++) begin
          value = pixel_value(frame_plan.pattern, serial, x, y);
          for (int channel = 0; channel < 3; channel++) begin
            lin[channel] = degamma(model.degamma_knots[channel], value[10 * (2 - channel) +: 10]);
          end
          current_sum[48 * (y / 64) + x / 64] += longint'(pixel_current(lin[0], lin[1], lin[2], model.current_weights));
          luma_sum[48 * (y / 64) + x / 64] += longint'(pixel_luma(lin[0], lin[1], lin[2], model.luma_weights));
        end
      end
      for (int row = 0; row < rows; row++) begin
        for (int column = 0; column < cols; column++) begin
          int slot = 48 * row + column;
          record = tile_record(32'(current_sum[slot]), 32'(luma_sum[slot]),
                               column == cols - 1 ? width - 64 * (cols - 1) : 64,
                               row == rows - 1 ? height - 64 * (rows - 1) : 64);
          total += longint'(record[31:12]);
        end
      end
      return total;
    endfunction

    task set_budget(frame_plan_t frame_plan, int width, int height, int percent);
      longint total = frame_current_total(frame_plan, frames_started, width, height);
      reg_write(ADDR_BUDGET, 32'(total * percent / 100));
    endtask

    // STATUS at a quiet moment, with the interrupt level it implies
    task check_status(logic [31:0] mask = STATUS_STATE_MASK);
      logic [31:0] value;
      logic [1:0] response;
      status_mask = mask;
      axi_read(ADDR_STATUS, MODE_CHECK, value, response);
      status_mask = STATUS_STATE_MASK;
      if (aclk_count >= irq_quiet_until && frame_irq !== model.irq()) begin
        fail($sformatf("frame_irq %b with STATUS %h and IRQ_ENABLE %h", frame_irq, value, model.irq_enable));
      end
    endtask

    task clear_status();
      reg_write(ADDR_STATUS, 32'h0000_000F);
    endtask

    // After the deadline line of an enabled frame: the solve finished, its scale is the model's
    task check_solve_finished();
      logic [31:0] value;
      if (!model.status_events[1] || model.status_events[2]) fail("testbench expected a completed solve");
      check_status(STATUS_ALL_MASK);
      reg_check(ADDR_SCALE);
      clear_status();
    endtask

    // Wait for the device to end a solve, by polling SOLVE_BUSY
    task wait_solve_idle(int timeout_cycles = 60000);
      logic [31:0] value;
      logic [1:0] response;
      int start = cycle;
      do begin
        axi_read(ADDR_STATUS, MODE_RAW, value, response);
        if (cycle - start > timeout_cycles) fail("solve still busy after its time-out");
      end while (value[8]);
      soft_solve_running = 0;
      auto_solve_running = 0;
      update_solve_flag();
    endtask

    // An aborted automatic solve: the pass at which it stopped is found from SCALE and
    // RESULT_BANK, then the model runs exactly that many passes.
    task resolve_abort(bit after_deadline);
      logic [31:0] status;
      logic [31:0] scale;
      logic [31:0] busy_cycles;
      logic [1:0] response;
      pdl_map_t records;
      pdl_atten_t previous;
      pdl_atten_t next;
      pdl_atten_t candidate [0:31];
      logic [15:0] previous_scale;
      logic [15:0] pass_scale [0:31];
      logic pass_bank [0:31];
      logic [39:0] total;
      int found = -1;
      int window;

      if (!fixup_pending) fail("testbench resolved an abort that was not armed");
      axi_read(ADDR_STATUS, MODE_RAW, status, response);
      axi_read(ADDR_SCALE, MODE_RAW, scale, response);
      axi_read(ADDR_SOLVE_CYCLES, MODE_RAW, busy_cycles, response);
      if (!status[2] || status[1] || status[8]) fail($sformatf("aborted solve left STATUS %h", status));

      model.read_map(records);
      if (model.atten_valid) begin
        model.read_bank(model.result_bank, previous);
        previous_scale = model.result_scale;
      end else begin
        unity_atten(previous);
        previous_scale = 16'(UNITY);
      end
      pass_scale[0] = model.result_scale;
      pass_bank[0] = model.result_bank;
      candidate[0] = previous;
      for (int pass = 1; pass < 32; pass++) begin
        model.read_bank(!pass_bank[pass - 1], next);
        solver_pass(records, fixup_config.cols, fixup_config.rows, fixup_config.budget,
                    fixup_config.floor_level, fixup_config.error_bound, fixup_config.relax,
                    model.csf_knots, previous, previous_scale, next, pass_scale[pass], total);
        pass_bank[pass] = !pass_bank[pass - 1];
        candidate[pass] = next;
        previous = next;
        previous_scale = pass_scale[pass];
      end
      for (int pass = 0; pass < 32; pass++) begin
        if (pass_scale[pass] == scale[15:0] && pass_bank[pass] == status[12]) begin
          if (found >= 0) begin
            for (int slot = 0; slot < 48 * fixup_config.rows; slot++) begin
              if (candidate[pass][slot] != candidate[found][slot]) begin
                fail($sformatf("aborted solve: SCALE %0d matches passes %0d and %0d", scale, found, pass));
              end
            end
          end else begin
            found = pass;
          end
        end
      end
      if (found < 0) fail($sformatf("aborted solve: SCALE %0d and bank %0d match no pass", scale, status[12]));

      window = (after_deadline ? last_deadline_cycle : last_frame_start_cycle) - fixup_trigger_cycle;
      if (int'(busy_cycles) > window + 4 || int'(busy_cycles) + 12 < window) begin
        fail($sformatf("SOLVE_CYCLES %0d after an abort %0d cycles after the start", busy_cycles, window));
      end
      $display("abort after %0d passes, %0d busy cycles", found, busy_cycles);

      model.solve_pass_limit = found;
      void'(model.run_solve(fixup_config));
      model.overrun_pending = 0;
      model.solve_pass_limit = 32;
      if (after_deadline && model.deadline_seen) begin
        model.latched_valid = model.atten_valid;
        model.latched_scale = model.result_scale;
        model.read_bank(model.result_bank, model.latched_atten);
      end
      fixup_pending = 0;
    endtask

    // Debug window helpers
    function int map_address(int slot);
      return ADDR_POWER_MAP + 4 * slot;
    endfunction

    function int atten_address(int bank, int slot);
      return (bank == 0 ? ADDR_ATTEN_X : ADDR_ATTEN_Y) + 4 * slot;
    endfunction

    task write_slots(int base, int slots [$], logic [31:0] values [$]);
      logic [15:0] addresses [$];
      logic [3:0] strobes [$];
      logic [1:0] responses [$];
      foreach (slots[i]) begin
        addresses.push_back(16'(base + 4 * slots[i]));
        strobes.push_back(4'hF);
      end
      axi_write_many(addresses, values, strobes, MODE_CHECK, responses);
    endtask

    task check_slots(int base, int slots [$]);
      logic [15:0] addresses [$];
      logic [31:0] values [$];
      logic [1:0] responses [$];
      foreach (slots[i]) addresses.push_back(16'(base + 4 * slots[i]));
      axi_read_many(addresses, MODE_CHECK, values, responses);
    endtask

    function void grid_slots(int rows, int columns, ref int slots [$]);
      slots = {};
      for (int row = 0; row < rows; row++) begin
        for (int column = 0; column < columns; column++) slots.push_back(48 * row + column);
      end
    endfunction

    task software_solve(bit expect_accept = 1);
      logic [1:0] response;
      axi_write(ADDR_SOLVE_START, 1, 4'hF, MODE_CHECK, response);
      if ((response == RESP_OKAY) != expect_accept) fail($sformatf("SOLVE_START response %0d", response));
    endtask


    `include "pilchard_dpl_tests.svh"

  endclass

  bench_sequences sequences;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    sequences = new();
    case (test_name)
      "workload": sequences.test_workload();
      "solve_full": sequences.test_solve_full();
      "small_frames": sequences.test_small_frames();
      "resets": sequences.test_resets();
      "modes": sequences.test_modes();
      "overrun": sequences.test_overrun();
      "oversize": sequences.test_oversize();
      "seed": sequences.test_seed();
      "debug_solve": sequences.test_debug_solve();
      "tables": sequences.test_tables();
      "phase": sequences.test_phase();
      "tall": sequences.test_tall();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    sequences.wait_stream_idle();
    $display("BENCH PASS");
    $finish;
  end

endmodule
