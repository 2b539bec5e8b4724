// Register file, configuration shadows and the clk-side access engine.
// Registers live in the aclk domain and answer a request in one cycle. Accesses
// to the tables, the debug windows, SEED_HI and SOLVE_START are handed to an
// engine in the clk domain, which acts only in the first clk cycle of an aclk
// cycle and holds its result until the end of a second half, where aclk samples
// it exactly once. Status events cross the same way, and the values the core
// uses are copied into clk-domain shadows at every frame start.
module pdl_registers
  import pdl_pkg::*;
(
  input  logic                aclk,
  input  logic                arst,
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // request bus, fields hold until the response (aclk)
  input  logic                req_valid,
  input  logic                req_write,
  input  logic [15:2]         req_addr,
  input  logic [31:0]         req_wdata,
  input  logic [3:0]          req_wstrb,
  output logic                resp_valid,
  output logic [1:0]          resp_code,
  output logic [31:0]         resp_rdata,
  output logic                port_enable,
  output logic                frame_irq,

  // core state
  input  logic                s1_frame_start,
  input  logic                debug_pending,
  input  logic                s2_frame_start,
  input  logic                solve_done,
  input  logic                overrun,
  input  logic                size_error,
  input  logic                solve_busy,
  input  logic                atten_valid,
  input  logic                result_bank,
  input  logic                vblank,
  input  logic [15:0]         result_scale,
  input  logic [31:0]         solve_cycles,

  // configuration and strobes
  output pdl_config_t         cfg,
  output pdl_config_t         live_cfg,
  output logic                enable_rise,
  output logic                sw_solve_start,
  output logic [63:0]         seed,
  output logic                seed_load,

  // table port
  output logic                tbl_we,
  output logic [2:0]          tbl_id,
  output logic [5:0]          tbl_index,
  output logic [15:0]         tbl_wdata,
  input  logic [13:0]         degamma_rdata_r,
  input  logic [13:0]         degamma_rdata_g,
  input  logic [13:0]         degamma_rdata_b,
  input  logic [11:0]         regamma_rdata_r,
  input  logic [11:0]         regamma_rdata_g,
  input  logic [11:0]         regamma_rdata_b,
  input  logic [15:0]         csf_rdata,

  // debug port
  output logic [5:0]          dbg_ce,
  output logic                dbg_we,
  output logic [7:0]          dbg_addr,
  output logic [127:0]        dbg_wdata,
  input  logic [1:0][127:0]   power_rdata,
  input  logic [3:0][63:0]    atten_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [4:0] REG_ID = 5'd0;
  localparam logic [4:0] REG_CONTROL = 5'd1;
  localparam logic [4:0] REG_STATUS = 5'd2;
  localparam logic [4:0] REG_IRQ_ENABLE = 5'd3;
  localparam logic [4:0] REG_ACTIVE_WIDTH = 5'd4;
  localparam logic [4:0] REG_ACTIVE_HEIGHT = 5'd5;
  localparam logic [4:0] REG_SOLVE_LINE = 5'd6;
  localparam logic [4:0] REG_DEADLINE_LINE = 5'd7;
  localparam logic [4:0] REG_BUDGET = 5'd8;
  localparam logic [4:0] REG_CURRENT_WEIGHTS = 5'd9;
  localparam logic [4:0] REG_LUMA_WEIGHTS = 5'd10;
  localparam logic [4:0] REG_FLOOR = 5'd11;
  localparam logic [4:0] REG_ERROR_BOUND = 5'd12;
  localparam logic [4:0] REG_RELAX = 5'd13;
  localparam logic [4:0] REG_SEED_LO = 5'd14;
  localparam logic [4:0] REG_SEED_HI = 5'd15;
  localparam logic [4:0] REG_SOLVE_START = 5'd16;
  localparam logic [4:0] REG_SCALE = 5'd17;
  localparam logic [4:0] REG_SOLVE_CYCLES = 5'd18;
  localparam logic [4:0] REG_FRAME_COUNT = 5'd19;

  // grid of a size
  function automatic logic [5:0] cols_of(input logic [11:4] width);
    cols_of = width[11:6] + {5'd0, width[5:4] != 2'd0};
  endfunction

  function automatic logic [6:0] last_width_of(input logic [5:4] width);
    last_width_of = (width[5:4] == 2'd0) ? 7'd64 : {1'b0, width[5:4], 4'd0};
  endfunction

  function automatic logic [4:0] rows_of(input logic [10:0] height);
    rows_of = height[10:6] + {4'd0, height[5:0] != 6'd0};
  endfunction

  function automatic logic [6:0] last_height_of(input logic [5:0] height);
    last_height_of = (height[5:0] == 6'd0) ? 7'd64 : {1'b0, height[5:0]};
  endfunction

  function automatic pdl_config_t default_config();
    pdl_config_t value;
    logic [11:0] width;
    logic [10:0] height;
    width = 12'(MAX_WIDTH);
    height = 11'(MAX_HEIGHT);
    value.enable = 1'b0;
    value.width = width;
    value.height = height;
    value.cols = cols_of(width[11:4]);
    value.rows = rows_of(height);
    value.last_tile_width = last_width_of(width[5:4]);
    value.last_tile_height = last_height_of(height[5:0]);
    value.solve_line = DEFAULT_SOLVE_LINE;
    value.deadline_line = DEFAULT_DEADLINE_LINE;
    value.budget = DEFAULT_BUDGET;
    value.current_weight_r = DEFAULT_CURRENT_WEIGHTS[7:0];
    value.current_weight_g = DEFAULT_CURRENT_WEIGHTS[15:8];
    value.current_weight_b = DEFAULT_CURRENT_WEIGHTS[23:16];
    value.luma_weight_r = DEFAULT_LUMA_WEIGHTS[7:0];
    value.luma_weight_g = DEFAULT_LUMA_WEIGHTS[15:8];
    value.luma_weight_b = DEFAULT_LUMA_WEIGHTS[23:16];
    value.floor_level = DEFAULT_FLOOR;
    value.error_bound = DEFAULT_ERROR_BOUND;
    value.relax = DEFAULT_RELAX;
    return value;
  endfunction

  localparam pdl_config_t DEFAULT_CONFIG = default_config();

  // byte-strobe merge
  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value, input logic [3:0] strobe);
    for (int i = 0; i < 4; i++) begin
      merge[8 * i +: 8] = strobe[i] ? new_value[8 * i +: 8] : old_value[8 * i +: 8];
    end
  endfunction

  // aclk phase
  logic phase_toggle;
  logic phase_copy;
  logic first_half;
  logic first_half_q;
  logic second_half;

  always_ff @(posedge aclk) begin
    if (arst) begin
      phase_toggle <= 1'b0;
    end else begin
      phase_toggle <= ~phase_toggle;
    end
  end

  always_ff @(posedge clk) begin
    phase_copy <= phase_toggle;
    first_half_q <= first_half;
  end

  // Both halves stay low while aclk is in reset and the toggle stops, so held
  // events wait for aclk rather than being dropped.
  assign first_half = phase_toggle ^ phase_copy;
  assign second_half = first_half_q;

  // request decode
  logic        register_hit;
  logic        table_hit;
  logic        window_hit;
  logic        seed_request;
  logic        solve_request;
  logic        solve_write;
  logic        engine_request;
  logic [4:0]  register_index;
  logic [2:0]  table_select;
  logic        table_known;
  logic [5:0]  table_limit;
  logic [2:0]  sram_select;
  logic [7:0]  sram_address;
  logic [1:0]  sram_lane;

  assign register_index = req_addr[6:2];
  assign register_hit = (req_addr[15:7] == 9'd0) & (register_index <= REG_FRAME_COUNT);

  always_comb begin
    table_known = 1'b1;
    table_select = TABLE_DEGAMMA_R;
    table_limit = 6'(DEGAMMA_KNOTS - 1);
    case (req_addr[11:8])
      4'h4: table_select = TABLE_DEGAMMA_R;
      4'h5: table_select = TABLE_DEGAMMA_G;
      4'h6: table_select = TABLE_DEGAMMA_B;
      4'h8: table_select = TABLE_REGAMMA_R;
      4'h9: table_select = TABLE_REGAMMA_G;
      4'hA: table_select = TABLE_REGAMMA_B;
      4'hC: table_select = TABLE_CSF;
      default: table_known = 1'b0;
    endcase
    if (req_addr[11]) begin
      table_limit = req_addr[10] ? 6'(CSF_KNOTS - 1) : 6'(REGAMMA_KNOTS - 1);
    end
  end

  assign table_hit = (req_addr[15:12] == 4'd0) & table_known & (req_addr[7:2] <= table_limit);

  // windows: power 0x4000, attenuation X 0x8000, Y 0xA000
  assign window_hit = (req_addr[15:13] == 3'b010) | (req_addr[15:13] == 3'b100) | (req_addr[15:13] == 3'b101);
  assign sram_select = {req_addr[15] & req_addr[13], req_addr[15] & ~req_addr[13], req_addr[4]};
  assign sram_address = req_addr[12:5];
  assign sram_lane = req_addr[3:2];

  // SEED_HI and SOLVE_START have a clk-side part, like tables and windows
  assign seed_request = register_hit & (register_index == REG_SEED_HI);
  assign solve_request = register_hit & (register_index == REG_SOLVE_START);
  assign solve_write = solve_request & req_write & req_wstrb[0] & req_wdata[0];
  assign engine_request = table_hit | window_hit | seed_request | solve_request;

  // aclk registers
  logic        control_enable;
  logic [3:0]  status_events;
  logic [3:0]  irq_enable;
  logic [11:0] active_width;
  logic [10:0] active_height;
  logic [7:0]  solve_line;
  logic [7:0]  deadline_line;
  logic [31:0] budget;
  logic [23:0] current_weights;
  logic [23:0] luma_weights;
  logic [15:0] floor_level;
  logic [15:0] error_bound;
  logic [15:0] relax;
  logic [31:0] seed_lo;
  logic [31:0] seed_hi;

  logic        register_write;
  logic [31:0] register_rdata;
  logic [31:0] width_value;
  logic [31:0] height_value;
  logic [11:0] width_clamped;
  logic [10:0] height_clamped;
  logic [7:0]  solve_line_clamped;
  logic [7:0]  deadline_line_clamped;
  logic [3:0]  status_clear;
  logic [3:0]  status_next;
  logic [3:0]  irq_enable_next;
  logic [31:0] frame_count;

  // held clk events, sampled by aclk
  logic [3:0]  event_hold;
  logic        done_hold;
  logic        result_error;
  logic [31:0] result_rdata;

  assign register_write = req_valid & req_write & register_hit;

  always_comb begin
    case (register_index)
      REG_ID: register_rdata = ID_VALUE;
      REG_CONTROL: register_rdata = {31'd0, control_enable};
      REG_STATUS: register_rdata = {19'd0, result_bank, vblank, ~cfg.enable, atten_valid, solve_busy, 4'd0, status_events};
      REG_IRQ_ENABLE: register_rdata = {28'd0, irq_enable};
      REG_ACTIVE_WIDTH: register_rdata = {20'd0, active_width};
      REG_ACTIVE_HEIGHT: register_rdata = {21'd0, active_height};
      REG_SOLVE_LINE: register_rdata = {24'd0, solve_line};
      REG_DEADLINE_LINE: register_rdata = {24'd0, deadline_line};
      REG_BUDGET: register_rdata = budget;
      REG_CURRENT_WEIGHTS: register_rdata = {8'd0, current_weights};
      REG_LUMA_WEIGHTS: register_rdata = {8'd0, luma_weights};
      REG_FLOOR: register_rdata = {16'd0, floor_level};
      REG_ERROR_BOUND: register_rdata = {16'd0, error_bound};
      REG_RELAX: register_rdata = {16'd0, relax};
      REG_SEED_LO: register_rdata = seed_lo;
      REG_SCALE: register_rdata = {16'd0, result_scale};
      REG_SOLVE_CYCLES: register_rdata = solve_cycles;
      REG_FRAME_COUNT: register_rdata = frame_count;
      default: register_rdata = 32'd0;
    endcase
  end

  // size and line clamps
  assign width_value = merge({20'd0, active_width}, req_wdata, req_wstrb);
  assign height_value = merge({21'd0, active_height}, req_wdata, req_wstrb);

  always_comb begin
    if (width_value > 32'(MAX_WIDTH)) begin
      width_clamped = 12'(MAX_WIDTH);
    end else if (width_value < 32'd64) begin
      width_clamped = 12'd64;
    end else begin
      width_clamped = {width_value[11:4], 4'd0};
    end

    if (height_value > 32'(MAX_HEIGHT)) begin
      height_clamped = 11'(MAX_HEIGHT);
    end else if (height_value == 32'd0) begin
      height_clamped = 11'd1;
    end else begin
      height_clamped = height_value[10:0];
    end

    if (~req_wstrb[0]) begin
      solve_line_clamped = solve_line;
    end else if (req_wdata[7:0] == 8'd0) begin
      solve_line_clamped = 8'd1;
    end else begin
      solve_line_clamped = req_wdata[7:0];
    end

    if (~req_wstrb[0]) begin
      deadline_line_clamped = deadline_line;
    end else if (req_wdata[7:0] == 8'd0) begin
      deadline_line_clamped = 8'd1;
    end else begin
      deadline_line_clamped = req_wdata[7:0];
    end
  end

  // status and interrupt, an event wins over a clear
  assign status_clear = (register_write & (register_index == REG_STATUS) & req_wstrb[0]) ? req_wdata[3:0] : 4'd0;
  assign status_next = (status_events & ~status_clear) | event_hold;
  assign irq_enable_next = (register_write & (register_index == REG_IRQ_ENABLE) & req_wstrb[0]) ? req_wdata[3:0] : irq_enable;

  always_ff @(posedge aclk) begin
    if (arst) begin
      status_events <= 4'd0;
      irq_enable <= 4'd0;
      frame_irq <= 1'b0;
    end else begin
      status_events <= status_next;
      irq_enable <= irq_enable_next;
      frame_irq <= |(status_next & irq_enable_next);
    end
  end

  // writable registers
  always_ff @(posedge aclk) begin
    if (arst) begin
      control_enable <= 1'b0;
      active_width <= 12'(MAX_WIDTH);
      active_height <= 11'(MAX_HEIGHT);
      solve_line <= DEFAULT_SOLVE_LINE;
      deadline_line <= DEFAULT_DEADLINE_LINE;
      budget <= DEFAULT_BUDGET;
      current_weights <= DEFAULT_CURRENT_WEIGHTS;
      luma_weights <= DEFAULT_LUMA_WEIGHTS;
      floor_level <= DEFAULT_FLOOR;
      error_bound <= DEFAULT_ERROR_BOUND;
      relax <= DEFAULT_RELAX;
      seed_lo <= 32'd0;
      seed_hi <= 32'd0;
    end else begin
      if (register_write) begin
        case (register_index)
          REG_CONTROL: begin
            if (req_wstrb[0]) begin
              control_enable <= req_wdata[0];
            end
          end
          REG_ACTIVE_WIDTH: active_width <= width_clamped;
          REG_ACTIVE_HEIGHT: active_height <= height_clamped;
          REG_SOLVE_LINE: solve_line <= solve_line_clamped;
          REG_DEADLINE_LINE: deadline_line <= deadline_line_clamped;
          REG_BUDGET: budget <= merge(budget, req_wdata, req_wstrb);
          REG_CURRENT_WEIGHTS: current_weights <= 24'(merge({8'd0, current_weights}, req_wdata, req_wstrb));
          REG_LUMA_WEIGHTS: luma_weights <= 24'(merge({8'd0, luma_weights}, req_wdata, req_wstrb));
          REG_FLOOR: floor_level <= 16'(merge({16'd0, floor_level}, req_wdata, req_wstrb));
          REG_ERROR_BOUND: error_bound <= 16'(merge({16'd0, error_bound}, req_wdata, req_wstrb));
          REG_RELAX: relax <= 16'(merge({16'd0, relax}, req_wdata, req_wstrb));
          REG_SEED_LO: seed_lo <= merge(seed_lo, req_wdata, req_wstrb);
          REG_SEED_HI: seed_hi <= merge(seed_hi, req_wdata, req_wstrb);
          default: ;
        endcase
      end
    end
  end

  assign seed = {seed_hi, seed_lo};

  // current register values
  always_comb begin
    live_cfg.enable = control_enable;
    live_cfg.width = active_width;
    live_cfg.height = active_height;
    live_cfg.cols = cols_of(active_width[11:4]);
    live_cfg.rows = rows_of(active_height);
    live_cfg.last_tile_width = last_width_of(active_width[5:4]);
    live_cfg.last_tile_height = last_height_of(active_height[5:0]);
    live_cfg.solve_line = solve_line;
    live_cfg.deadline_line = deadline_line;
    live_cfg.budget = budget;
    live_cfg.current_weight_r = current_weights[7:0];
    live_cfg.current_weight_g = current_weights[15:8];
    live_cfg.current_weight_b = current_weights[23:16];
    live_cfg.luma_weight_r = luma_weights[7:0];
    live_cfg.luma_weight_g = luma_weights[15:8];
    live_cfg.luma_weight_b = luma_weights[23:16];
    live_cfg.floor_level = floor_level;
    live_cfg.error_bound = error_bound;
    live_cfg.relax = relax;
  end

  // The clk reset comes from the synchronizer through one register, so it is
  // high for at least two clk cycles and every clk reset is seen at an aclk edge.
  // An engine request that meets it in flight is answered with SLVERR.
  logic engine_busy;
  logic engine_strobe;

  always_ff @(posedge aclk) begin
    if (arst) begin
      port_enable <= 1'b0;
      engine_busy <= 1'b0;
      engine_strobe <= 1'b0;
      resp_valid <= 1'b0;
      resp_code <= RESP_OKAY;
      resp_rdata <= 32'd0;
    end else begin
      port_enable <= ~rst;
      engine_strobe <= 1'b0;
      resp_valid <= 1'b0;
      if (req_valid) begin
        if (engine_request & rst) begin
          resp_valid <= 1'b1;
          resp_code <= RESP_SLVERR;
          resp_rdata <= 32'd0;
        end else if (engine_request) begin
          engine_busy <= 1'b1;
          engine_strobe <= 1'b1;
        end else if (register_hit) begin
          resp_valid <= 1'b1;
          resp_code <= RESP_OKAY;
          resp_rdata <= req_write ? 32'd0 : register_rdata;
        end else begin
          resp_valid <= 1'b1;
          resp_code <= RESP_DECERR;
          resp_rdata <= 32'd0;
        end
      end else if (engine_busy & rst) begin
        engine_busy <= 1'b0;
        resp_valid <= 1'b1;
        resp_code <= RESP_SLVERR;
        resp_rdata <= 32'd0;
      end else if (engine_busy & done_hold) begin
        engine_busy <= 1'b0;
        resp_valid <= 1'b1;
        resp_code <= result_error ? RESP_SLVERR : RESP_OKAY;
        resp_rdata <= result_rdata;
      end
    end
  end

  // clk-side engine
  typedef enum logic [2:0] {
    ENGINE_IDLE,
    TABLE_SETTLE,
    TABLE_READ,
    TABLE_WRITE,
    DEBUG_READ,
    DEBUG_CAPTURE,
    DEBUG_LANE,
    DEBUG_WRITE
  } engine_state_t;

  engine_state_t state;
  logic          act;
  logic          solve_running;
  logic          solve_accept;
  logic          table_allowed;
  logic          debug_allowed;
  logic          debug_accept;
  logic          debug_active;
  logic          power_select;
  logic [15:0]   table_rdata;
  logic [15:0]   table_merged;
  logic [15:0]   table_mask;
  logic [31:0]   lane_rdata;
  logic [31:0]   lane_merged;
  logic [5:0]    sram_onehot;
  logic          complete;
  logic          complete_error;
  logic [31:0]   complete_rdata;

  // A strobe is seen in two clk cycles and acts in the first only.
  assign act = engine_strobe & first_half & (state == ENGINE_IDLE);
  assign solve_running = solve_busy | sw_solve_start;
  assign solve_accept = act & solve_write & debug_allowed;
  assign table_allowed = ~solve_running & (~cfg.enable | vblank);
  assign debug_allowed = ~cfg.enable & ~solve_running;
  assign debug_accept = act & window_hit & debug_allowed;
  assign debug_active = (state == DEBUG_READ) | (state == DEBUG_CAPTURE) | (state == DEBUG_LANE) | (state == DEBUG_WRITE);
  assign power_select = (sram_select[2:1] == 2'b00);
  assign sram_onehot = 6'(1) << sram_select;

  always_comb begin
    case (tbl_id)
      TABLE_DEGAMMA_R: table_rdata = {2'd0, degamma_rdata_r};
      TABLE_DEGAMMA_G: table_rdata = {2'd0, degamma_rdata_g};
      TABLE_DEGAMMA_B: table_rdata = {2'd0, degamma_rdata_b};
      TABLE_REGAMMA_R: table_rdata = {4'd0, regamma_rdata_r};
      TABLE_REGAMMA_G: table_rdata = {4'd0, regamma_rdata_g};
      TABLE_REGAMMA_B: table_rdata = {4'd0, regamma_rdata_b};
      default: table_rdata = csf_rdata;
    endcase
    case (tbl_id)
      TABLE_DEGAMMA_R, TABLE_DEGAMMA_G, TABLE_DEGAMMA_B: table_mask = 16'h3FFF;
      TABLE_REGAMMA_R, TABLE_REGAMMA_G, TABLE_REGAMMA_B: table_mask = 16'h0FFF;
      default: table_mask = 16'hFFFF;
    endcase
  end

  assign table_merged = 16'(merge({16'd0, table_rdata}, req_wdata, req_wstrb)) & table_mask;

  // The write is decided and made in the same cycle. A frame start in that
  // cycle still reads the tables only from the next one, so an accepted write
  // is always in place for the frame's first pixel.
  assign tbl_we = (state == TABLE_WRITE) & table_allowed & ~rst;

  // lane of the captured word
  always_comb begin
    case (sram_lane)
      2'd0: lane_rdata = power_select ? dbg_wdata[31:0] : {16'd0, dbg_wdata[15:0]};
      2'd1: lane_rdata = power_select ? dbg_wdata[63:32] : {16'd0, dbg_wdata[31:16]};
      2'd2: lane_rdata = power_select ? dbg_wdata[95:64] : {16'd0, dbg_wdata[47:32]};
      default: lane_rdata = power_select ? dbg_wdata[127:96] : {16'd0, dbg_wdata[63:48]};
    endcase
    if (power_select) begin
      lane_merged = merge(lane_rdata, req_wdata, req_wstrb);
    end else begin
      lane_merged = {16'd0, 16'(merge(lane_rdata, req_wdata, req_wstrb))};
    end
  end

  always_comb begin
    complete = 1'b0;
    complete_error = 1'b0;
    complete_rdata = 32'd0;
    case (state)
      ENGINE_IDLE: begin
        if (act & seed_request) begin
          complete = 1'b1;
          complete_rdata = req_write ? 32'd0 : seed_hi;
        end else if (act & solve_request) begin
          complete = 1'b1;
          complete_error = solve_write & ~debug_allowed;
        end else if (act & window_hit & ~debug_allowed) begin
          complete = 1'b1;
          complete_error = 1'b1;
        end
      end
      TABLE_READ: begin
        if (~req_write) begin
          complete = 1'b1;
          complete_rdata = {16'd0, table_rdata};
        end
      end
      TABLE_WRITE: begin
        complete = 1'b1;
        complete_error = ~table_allowed;
      end
      DEBUG_LANE: begin
        if (~req_write) begin
          complete = 1'b1;
          complete_rdata = lane_rdata;
        end
      end
      DEBUG_WRITE: complete = 1'b1;
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ENGINE_IDLE;
      dbg_ce <= 6'd0;
      dbg_we <= 1'b0;
      sw_solve_start <= 1'b0;
      seed_load <= 1'b0;
    end else begin
      sw_solve_start <= solve_accept;
      seed_load <= act & seed_request & req_write;
      case (state)
        ENGINE_IDLE: begin
          if (act & table_hit) begin
            state <= TABLE_SETTLE;
          end else if (debug_accept) begin
            dbg_ce <= sram_onehot;
            dbg_we <= 1'b0;
            state <= DEBUG_READ;
          end
        end
        TABLE_SETTLE: begin
          state <= TABLE_READ;
        end
        TABLE_READ: begin
          if (req_write) begin
            state <= TABLE_WRITE;
          end else begin
            state <= ENGINE_IDLE;
          end
        end
        TABLE_WRITE: begin
          state <= ENGINE_IDLE;
        end
        DEBUG_READ: begin
          dbg_ce <= 6'd0;
          state <= DEBUG_CAPTURE;
        end
        DEBUG_CAPTURE: begin
          state <= DEBUG_LANE;
        end
        DEBUG_LANE: begin
          if (req_write) begin
            dbg_ce <= sram_onehot;
            dbg_we <= 1'b1;
            state <= DEBUG_WRITE;
          end else begin
            state <= ENGINE_IDLE;
          end
        end
        DEBUG_WRITE: begin
          dbg_ce <= 6'd0;
          dbg_we <= 1'b0;
          state <= ENGINE_IDLE;
        end
        default: state <= ENGINE_IDLE;
      endcase
    end
  end

  // engine data path
  always_ff @(posedge clk) begin
    if (act & table_hit) begin
      tbl_id <= table_select;
      tbl_index <= req_addr[7:2];
    end
    if (state == TABLE_READ) begin
      tbl_wdata <= table_merged;
    end
    if (debug_accept) begin
      dbg_addr <= sram_address;
    end
    if (state == DEBUG_CAPTURE) begin
      if (power_select) begin
        dbg_wdata <= power_rdata[sram_select[0]];
      end else begin
        dbg_wdata <= {64'd0, atten_rdata[{sram_select[2], sram_select[0]}]};
      end
    end
    // Each lane is written through a constant part-select, because the
    // sign-off tools' RTL reader dropped the variable one for lanes above 0.
    for (int lane = 0; lane < 4; lane++) begin
      if ((state == DEBUG_LANE) & req_write & (sram_lane == 2'(lane))) begin
        if (power_select) begin
          dbg_wdata[32 * lane +: 32] <= lane_merged;
        end else begin
          dbg_wdata[16 * lane +: 16] <= lane_merged[15:0];
        end
      end
    end
  end

  // results and events held for aclk
  always_ff @(posedge clk) begin
    if (rst | arst) begin
      done_hold <= 1'b0;
      event_hold <= 4'd0;
    end else begin
      done_hold <= complete | (done_hold & ~second_half);
      event_hold <= {size_error, overrun, solve_done, s2_frame_start} | (event_hold & ~{4{second_half}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_error <= 1'b0;
      result_rdata <= 32'd0;
    end else if (complete) begin
      result_error <= complete_error;
      result_rdata <= complete_rdata;
    end
  end

  // frame counter
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= 32'd0;
    end else if (s2_frame_start) begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // Shadows load only at a frame start or in reset, so they sit behind a gate.
  // A debug access or software solve in flight keeps ENABLE at 0 for one more
  // frame so that it cannot meet the accumulator or the gain prefetch at an SRAM.
  logic        shadow_clk;
  logic        enable_hold;
  logic        enable_next;
  pdl_config_t commit_cfg;

  assign enable_hold = debug_pending | debug_accept | debug_active | solve_accept | solve_running;
  assign enable_next = live_cfg.enable & (cfg.enable | ~enable_hold);

  always_comb begin
    commit_cfg = live_cfg;
    commit_cfg.enable = enable_next;
  end

  pdl_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (s1_frame_start | rst),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      cfg <= DEFAULT_CONFIG;
    end else begin
      cfg <= commit_cfg;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_rise <= 1'b0;
    end else begin
      enable_rise <= s1_frame_start & ~cfg.enable & enable_next;
    end
  end

endmodule
