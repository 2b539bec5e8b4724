// Solver: 32 passes over the power map in vertical blank
//
// A pass streams the map and the current attenuation bank through LANES lanes,
// one SRAM word pair per 8 / LANES cycles, writes the new attenuations to the
// other bank and sums the attenuated currents. Once the last slot has left the
// lanes and the adder tree, a restoring divider turns the total into the next
// global scale and the pass becomes the result. A deadline line or frame start
// during an automatic solve aborts it, and the last completed pass stays the
// result. Software solves run in bypass and are never cut by the stream.
module pdl_solver
  import pdl_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  pdl_config_t       cfg,
  input  pdl_config_t       live_cfg,
  input  logic              solve_trigger,
  input  logic              sw_solve_start,
  input  logic              deadline_trigger,
  input  logic              s2_frame_start,
  input  logic              enable_rise,
  input  logic              tbl_we,
  input  logic [2:0]        tbl_id,
  input  logic [5:0]        tbl_index,
  input  logic [15:0]       tbl_wdata,
  output logic [15:0]       csf_rdata,
  output logic [1:0]        solv_power_ce,
  output logic [7:0]        solv_power_addr,
  input  logic [1:0][127:0] power_rdata,
  output logic [3:0]        solv_atten_ce,
  output logic [3:0]        solv_atten_we,
  output logic [3:0][7:0]   solv_atten_addr,
  output logic [3:0][63:0]  solv_atten_wdata,
  input  logic [3:0][63:0]  atten_rdata,
  output logic              result_bank,
  output logic [15:0]       result_scale,
  output logic              atten_valid,
  output logic              solve_busy,
  output logic              solve_done,
  output logic              overrun,
  output logic [31:0]       solve_cycles
);

  // A step is one cycle of the lanes and covers LANES consecutive slots of a
  // word pair, so a pair takes CHUNKS steps. Flat slot 4p + j of a pair is
  // lane j of the word of parity p.
  localparam int CHUNKS = 8 / LANES;
  localparam int TREE_LEVELS = $clog2(LANES);
  localparam int LAST_COLUMN_BASE = SLOT_COLS - LANES;

  // Step positions, counted from the cycle in which the read sits in the SRAM
  // port registers. Read data is registered at the SRAM in stage 1, the lanes
  // take it in stage 2, return a' in stage 10 and p in stage 12.
  localparam int LANE_INPUT_STAGE = 2;
  localparam int WRITE_STAGE = LANE_INPUT_STAGE + 8;
  localparam int POWER_STAGE = LANE_INPUT_STAGE + 10;
  localparam int LAST_STAGE = POWER_STAGE + TREE_LEVELS;

  if (LANES != 2 && LANES != 4 && LANES != 8) begin : g_lanes_check
    $error("LANES must be 2, 4 or 8");
  end

  // CSF table
  logic [32:0][15:0] csf_knots;
  logic              csf_write;

  assign csf_write = tbl_we && tbl_id == TABLE_CSF;

  // The table gates leave out the reset term, because the table keeps its
  // contents through a reset and its flops take the write data on every edge.
  for (genvar knot = 0; knot < CSF_KNOTS; knot++) begin : g_csf_knot
    logic        knot_clk;
    logic [15:0] knot_value;

    pdl_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (csf_write && tbl_index == 6'(knot)),
      .test_enable (scan_en),
      .gated_clk   (knot_clk)
    );

    always_ff @(posedge knot_clk) begin
      knot_value <= tbl_wdata;
    end

    assign csf_knots[knot] = knot_value;
  end

  always_ff @(posedge clk) begin
    csf_rdata <= (tbl_index < 6'(CSF_KNOTS)) ? csf_knots[tbl_index] : 16'd0;
  end

  // start and abort
  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_ISSUE,
    PHASE_DRAIN,
    PHASE_COMPARE,
    PHASE_DIVIDE,
    PHASE_COMMIT
  } phase_t;

  phase_t phase;
  logic   busy;
  logic   stream_abort;
  logic   software_solve;
  logic   abort_request;
  logic   start_accept;
  logic   abort;

  assign stream_abort = deadline_trigger | s2_frame_start;
  assign abort_request = stream_abort && !(busy && software_solve);
  assign start_accept = !busy && (sw_solve_start || (solve_trigger && !stream_abort));
  assign abort = busy && abort_request;
  assign solve_busy = busy;

  // Solve settings. Only the solver's own fields of the configuration are used.
  /* verilator lint_off UNUSEDSIGNAL */
  pdl_config_t start_cfg;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        config_clk;
  logic [5:0]  solve_cols;
  logic [4:0]  solve_rows;
  logic [31:0] solve_budget;
  logic [15:0] floor_limit;
  logic [15:0] error_bound;
  logic [15:0] relax;

  assign start_cfg = solve_trigger ? cfg : live_cfg;

  pdl_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (start_accept | rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    solve_cols <= start_cfg.cols;
    solve_rows <= start_cfg.rows;
    solve_budget <= start_cfg.budget;
    floor_limit <= (start_cfg.floor_level > UNITY) ? UNITY : start_cfg.floor_level;
    error_bound <= start_cfg.error_bound;
    relax <= start_cfg.relax;
  end

  // datapath clock for the whole solve
  logic solve_clk;

  pdl_clock_gate u_solve_gate (
    .clk         (clk),
    .enable      (busy | rst),
    .test_enable (scan_en),
    .gated_clk   (solve_clk)
  );

  // pass sequencing
  logic                pass_complete;
  logic                commit;
  logic [15:0]         new_scale;
  logic                start_valid;
  logic [4:0]          pass_index;
  logic                write_bank;
  logic                unity_pass;
  logic [15:0]         scale_error;
  logic                issue;
  logic                last_step;
  logic [LAST_STAGE:0] step_valid;
  logic                pipeline_empty;
  logic                unity_scale;
  logic [3:0]          division_step;
  logic [15:0]         cycle_count;
  logic [5:0]          result_cols;
  logic [4:0]          result_rows;

  // A solve takes fewer than 24,000 cycles even with two lanes, so 16 bits
  // hold every count.
  assign solve_cycles = {16'd0, cycle_count};
  assign commit = pass_complete && !abort_request;
  // A result of another grid holds nothing for the new grid's extra slots, so
  // such a solve starts cold as well.
  assign start_valid = atten_valid && !enable_rise
                       && start_cfg.cols == result_cols && start_cfg.rows == result_rows;
  assign issue = phase == PHASE_ISSUE && !abort_request;
  assign pipeline_empty = step_valid == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      busy <= 1'b0;
      solve_done <= 1'b0;
      overrun <= 1'b0;
      cycle_count <= 16'd0;
      result_bank <= 1'b0;
      result_scale <= UNITY;
      result_cols <= 6'd0;
      result_rows <= 5'd0;
      software_solve <= 1'b0;
      atten_valid <= 1'b0;
    end else begin
      solve_done <= 1'b0;
      overrun <= 1'b0;

      if (busy) begin
        cycle_count <= cycle_count + 16'd1;
      end

      if (abort) begin
        phase <= PHASE_IDLE;
        busy <= 1'b0;
        overrun <= 1'b1;
      end else if (!busy && solve_trigger && stream_abort) begin
        overrun <= 1'b1;
        cycle_count <= 16'd0;
      end else if (start_accept) begin
        phase <= PHASE_ISSUE;
        busy <= 1'b1;
        cycle_count <= 16'd0;
      end else if (commit) begin
        if (pass_index == 5'(PASSES - 1)) begin
          phase <= PHASE_IDLE;
          busy <= 1'b0;
          solve_done <= 1'b1;
        end else begin
          phase <= PHASE_ISSUE;
        end
      end else begin
        case (phase)
          PHASE_ISSUE: begin
            if (last_step) begin
              phase <= PHASE_DRAIN;
            end
          end
          PHASE_DRAIN: begin
            if (pipeline_empty) begin
              phase <= PHASE_COMPARE;
            end
          end
          PHASE_COMPARE: begin
            phase <= PHASE_DIVIDE;
          end
          PHASE_DIVIDE: begin
            if (unity_scale || division_step == 4'd14) begin
              phase <= PHASE_COMMIT;
            end
          end
          default: begin
          end
        endcase
      end

      if (start_accept) begin
        software_solve <= !solve_trigger;
      end

      if (commit) begin
        result_bank <= write_bank;
        result_scale <= new_scale;
        result_cols <= solve_cols;
        result_rows <= solve_rows;
      end

      if (enable_rise) begin
        atten_valid <= 1'b0;
      end else if (commit) begin
        atten_valid <= 1'b1;
      end
    end
  end

  // Pass 1 of a solve without a valid result starts from unity instead of
  // reading the bank, so the result never depends on what the SRAMs held.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_bank <= 1'b0;
      unity_pass <= 1'b1;
    end else if (start_accept) begin
      pass_index <= 5'd0;
      write_bank <= !result_bank;
      unity_pass <= !start_valid;
      scale_error <= start_valid ? UNITY - result_scale : 16'd0;
    end else if (commit) begin
      pass_index <= pass_index + 5'd1;
      write_bank <= !write_bank;
      unity_pass <= 1'b0;
      scale_error <= UNITY - new_scale;
    end
  end

  // step counters
  logic [7:0] issue_address;
  logic [1:0] issue_chunk;
  logic [5:0] column_base;
  logic [4:0] issue_row;
  logic       first_step;

  assign last_step = issue && issue_row == solve_rows - 5'd1 && column_base == 6'(LAST_COLUMN_BASE);
  assign first_step = issue && issue_row == 5'd0 && column_base == 6'd0;

  always_ff @(posedge clk) begin
    if (start_accept || commit) begin
      issue_address <= 8'd0;
      issue_chunk <= 2'd0;
      column_base <= 6'd0;
      issue_row <= 5'd0;
    end else if (issue) begin
      if (issue_chunk == 2'(CHUNKS - 1)) begin
        issue_chunk <= 2'd0;
        issue_address <= issue_address + 8'd1;
      end else begin
        issue_chunk <= issue_chunk + 2'd1;
      end

      if (column_base == 6'(LAST_COLUMN_BASE)) begin
        column_base <= 6'd0;
        issue_row <= issue_row + 5'd1;
      end else begin
        column_base <= column_base + 6'(LANES);
      end
    end
  end

  // step pipeline
  logic [LANES-1:0] issue_padding;
  logic [1:0]       read_word;
  logic [1:0]       write_word;
  logic [1:0]       port_chunk;
  logic [LANES-1:0] port_padding;
  logic [7:0]       step_address [1:WRITE_STAGE];
  logic [1:0]       step_chunk [1:WRITE_STAGE];
  logic [LANES-1:0] step_padding [1:LANE_INPUT_STAGE];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_issue_padding
    assign issue_padding[lane] = column_base + 6'(lane) >= solve_cols;
  end

  for (genvar parity = 0; parity < 2; parity++) begin : g_word_access
    assign read_word[parity] = issue && issue_chunk == 2'(4 * parity / LANES);
    assign write_word[parity] = step_valid[WRITE_STAGE] && !abort_request
                                && step_chunk[WRITE_STAGE] == 2'((4 * parity + 3) / LANES);
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      step_valid <= '0;
    end else begin
      step_valid <= {step_valid[LAST_STAGE-1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    port_chunk <= issue_chunk;
    port_padding <= issue_padding;
  end

  always_ff @(posedge solve_clk) begin
    step_address[1] <= solv_power_addr;
    step_chunk[1] <= port_chunk;
    step_padding[1] <= port_padding;
    for (int stage = 2; stage <= WRITE_STAGE; stage++) begin
      step_address[stage] <= step_address[stage-1];
      step_chunk[stage] <= step_chunk[stage-1];
    end
    step_padding[2] <= step_padding[1];
  end

  // SRAM port registers
  logic [1:0] atten_read;
  logic [1:0] power_returning;
  logic [1:0] atten_returning;

  always_ff @(posedge clk) begin
    if (rst) begin
      solv_power_ce <= 2'b00;
      solv_power_addr <= 8'd0;
      atten_read <= 2'b00;
      power_returning <= 2'b00;
      atten_returning <= 2'b00;
    end else begin
      solv_power_ce <= read_word;
      solv_power_addr <= issue_address;
      atten_read <= read_word & {2{!unity_pass}};
      power_returning <= solv_power_ce;
      atten_returning <= atten_read;
    end
  end

  for (genvar sram = 0; sram < 4; sram++) begin : g_atten_port
    localparam int BANK = sram / 2;
    localparam int PARITY = sram % 2;

    always_ff @(posedge clk) begin
      if (rst) begin
        solv_atten_ce[sram] <= 1'b0;
        solv_atten_we[sram] <= 1'b0;
        solv_atten_addr[sram] <= 8'd0;
      end else if (write_bank == 1'(BANK)) begin
        solv_atten_ce[sram] <= write_word[PARITY];
        solv_atten_we[sram] <= write_word[PARITY];
        solv_atten_addr[sram] <= step_address[WRITE_STAGE];
      end else begin
        solv_atten_ce[sram] <= read_word[PARITY] && !unity_pass;
        solv_atten_we[sram] <= 1'b0;
        solv_atten_addr[sram] <= issue_address;
      end
    end
  end

  // read data registers
  logic [1:0][127:0] power_word;
  logic [1:0][63:0]  atten_word;

  for (genvar parity = 0; parity < 2; parity++) begin : g_read_register
    logic         power_clk;
    logic         atten_clk;
    logic [127:0] power_value;
    logic [63:0]  atten_value;

    pdl_clock_gate u_power_gate (
      .clk         (clk),
      .enable      (power_returning[parity] | rst),
      .test_enable (scan_en),
      .gated_clk   (power_clk)
    );

    pdl_clock_gate u_atten_gate (
      .clk         (clk),
      .enable      (atten_returning[parity] | rst),
      .test_enable (scan_en),
      .gated_clk   (atten_clk)
    );

    always_ff @(posedge power_clk) begin
      power_value <= power_rdata[parity];
    end

    always_ff @(posedge atten_clk) begin
      atten_value <= atten_rdata[{!write_bank, 1'(parity)}];
    end

    assign power_word[parity] = power_value;
    assign atten_word[parity] = atten_value;
  end

  // lanes
  logic [255:0]            power_slots;
  logic [127:0]            atten_slots;
  logic [1:0]              lane_chunk;
  logic [LANES-1:0][15:0]  lane_attenuation;
  logic [LANES-1:0][19:0]  lane_power;

  assign power_slots = power_word;
  assign atten_slots = atten_word;
  assign lane_chunk = step_chunk[LANE_INPUT_STAGE];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] record;
    logic [15:0] stored;
    logic [15:0] attenuation;

    // A bank value above unity can only come from a debug write; it reads as unity.
    assign record = power_slots[32 * (int'(lane_chunk) * LANES + lane) +: 32];
    assign stored = atten_slots[16 * (int'(lane_chunk) * LANES + lane) +: 16];
    assign attenuation = (unity_pass || stored > UNITY) ? UNITY : stored;

    pdl_solver_lane u_lane (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .active           (busy),
      .csf_knots        (csf_knots),
      .scale_error      (scale_error),
      .relax            (relax),
      .error_bound      (error_bound),
      .floor_limit      (floor_limit),
      .record           (record),
      .attenuation      (attenuation),
      .padding          (step_padding[LANE_INPUT_STAGE][lane]),
      .attenuation_next (lane_attenuation[lane]),
      .power            (lane_power[lane])
    );
  end

  // write data registers
  logic [127:0] write_slots;

  for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_write_register
    logic                   write_clk;
    logic [LANES-1:0][15:0] write_value;

    pdl_clock_gate u_write_gate (
      .clk         (clk),
      .enable      ((step_valid[WRITE_STAGE] && step_chunk[WRITE_STAGE] == 2'(chunk)) | rst),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_value <= lane_attenuation;
    end

    assign write_slots[16 * LANES * chunk +: 16 * LANES] = write_value;
  end

  for (genvar sram = 0; sram < 4; sram++) begin : g_write_data
    assign solv_atten_wdata[sram] = write_slots[64 * (sram % 2) +: 64];
  end

  // adder tree
  logic [TREE_LEVELS:0][LANES-1:0][22:0] tree_node;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tree_leaf
    assign tree_node[0][lane] = 23'(lane_power[lane]);
  end

  for (genvar level = 1; level <= TREE_LEVELS; level++) begin : g_tree_level
    for (genvar node = 0; node < LANES; node++) begin : g_node
      if (node < (LANES >> level)) begin : g_sum
        always_ff @(posedge solve_clk) begin
          tree_node[level][node] <= tree_node[level-1][2*node] + tree_node[level-1][2*node+1];
        end
      end else begin : g_unused
        assign tree_node[level][node] = 23'd0;
      end
    end
  end

  // pass total
  //
  // The total never exceeds 1,392 slots of p < 2^20, so 31 bits hold the
  // 40-bit total exactly.
  logic [30:0] pass_total;

  always_ff @(posedge solve_clk) begin
    if (first_step) begin
      pass_total <= 31'd0;
    end else if (step_valid[LAST_STAGE]) begin
      pass_total <= pass_total + 31'(tree_node[TREE_LEVELS][0]);
    end
  end

  // scale divider
  logic [30:0] remainder;
  logic [14:0] quotient;
  logic [31:0] doubled;
  logic [30:0] difference;
  logic        fits;

  // The remainder stays below the total, so the difference of a fitting step
  // always fits in 31 bits.
  assign doubled = {remainder, 1'b0};
  assign fits = doubled >= {1'b0, pass_total};
  assign difference = doubled[30:0] - pass_total;

  always_ff @(posedge solve_clk) begin
    if (phase == PHASE_COMPARE) begin
      unity_scale <= pass_total == 31'd0 || solve_budget >= {1'b0, pass_total};
      remainder <= solve_budget[30:0];
      quotient <= 15'd0;
      division_step <= 4'd0;
    end else if (phase == PHASE_DIVIDE) begin
      remainder <= fits ? difference : doubled[30:0];
      quotient <= {quotient[13:0], fits};
      division_step <= division_step + 4'd1;
    end
  end

  assign pass_complete = phase == PHASE_COMMIT;
  assign new_scale = unity_scale ? UNITY : {1'b0, quotient};

endmodule
