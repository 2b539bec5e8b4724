// Tile power accumulator
//
// Every window line is summed in 64-pixel segments that start from the tile's
// partial sum in the power SRAMs (addresses 192 to 203), so a segment ends
// with the tile row's running total. Two columns share an SRAM word, which is
// written back after the pair's second segment. On the last line of a tile
// row each total also becomes the tile's 32-bit record, and the records are
// written four to a word. The stage-2 position flags are delayed here to meet
// the current estimate at stage 7.
module pdl_accumulator
  import pdl_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  pdl_config_t       cfg,
  input  logic [11:0]       s2_x,
  input  logic [10:0]       s2_y,
  input  logic              s2_de,
  input  logic              s2_in_window,
  input  logic              s2_line_start,
  input  logic              s2_frame_start,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]       s7_current,
  input  logic [13:0]       s7_luma,
  output logic [1:0]        acc_power_ce,
  output logic [1:0]        acc_power_we,
  output logic [1:0][7:0]   acc_power_addr,
  output logic [1:0][127:0] acc_power_wdata,
  input  logic [1:0][127:0] power_rdata
);

  typedef struct packed {
    logic       count;
    logic       segment_first;
    logic       segment_last;
    logic       line_end;
    logic [5:0] column;
    logic [4:0] row;
    logic       line_first;
    logic       line_last;
    logic       frame_last_line;
  } position_t;

  function automatic logic [16:0] reciprocal(int n);
    return 17'((65536 + n / 2) / n);
  endfunction

  logic        datapath_clk;
  logic        gate_enable;

  logic        s2_active;
  logic        frame_last_line;

  logic        s3_count;
  logic        s3_segment_first;
  logic        s3_segment_tail;
  logic [5:0]  s3_column;
  logic [4:0]  s3_row;
  logic        s3_line_first;
  logic        s3_line_last;
  logic        s3_frame_last_line;
  logic        s3_line_end;

  logic [7:3]  active;
  position_t   s4_position;
  position_t   s5_position;
  position_t   s6_position;
  position_t   s7_position;

  logic        read_request;
  logic        read_parity;
  logic [7:0]  read_address;
  // The top bits of each stored field are always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] returned_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [27:0] stored_current;
  logic [25:0] stored_luma;

  logic [15:0] pixel_current;
  logic [13:0] pixel_luma;
  logic [27:0] base_current;
  logic [25:0] base_luma;
  logic [27:0] sum_current;
  logic [25:0] sum_luma;

  logic [12:1] segment_done;
  logic [5:0]  done_column;
  logic [4:0]  done_row;
  logic        done_line_last;
  logic        done_frame_last_line;
  logic        done_line_end;

  logic [53:0] pair_low;
  logic [53:0] pair_high;
  logic        write_request;
  logic        write_parity;
  logic [7:0]  write_address;

  logic [16:0] reciprocal_table [128];
  logic [12:0] last_width_reciprocal;
  logic [16:0] last_height_reciprocal;
  logic [19:0] record_current;
  logic [17:0] scaled_luma;
  logic        width_step;
  logic [16:0] factor;
  logic [5:0]  factor_chunk;
  logic [20:0] multiplicand;
  logic [5:0]  multiplier;
  logic [26:0] partial_product;
  logic [37:0] product;
  logic [22:0] mean_luma;
  logic [11:0] record_luma;
  logic [3:0][31:0] record_word;

  logic        record_request;
  logic        record_parity;
  logic [7:0]  record_address;
  logic [7:0]  power_address;
  logic        record_selected;

  // datapath clock gate
  assign gate_enable = rst | s2_active | (|active) | (|segment_done);

  pdl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // stage 3 position flags
  assign s2_active = s2_in_window & cfg.enable;
  assign frame_last_line = (s2_y + 11'd1) == cfg.height;

  always_ff @(posedge datapath_clk) begin
    s3_count <= s2_de;
    s3_segment_first <= s2_x[5:0] == 6'd0;
    s3_segment_tail <= s2_x[5:0] == 6'd63;
    s3_column <= s2_x[11:6];
    s3_row <= s2_y[10:6];
    s3_line_first <= s2_y[5:0] == 6'd0;
    s3_line_last <= (s2_y[5:0] == 6'd63) | frame_last_line;
    s3_frame_last_line <= frame_last_line;
  end

  // The pixel behind stage 3 is the next one in the stream, so a segment
  // ends where that pixel leaves the window or starts a new line.
  assign s3_line_end = !s2_active | s2_line_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= '0;
    end else begin
      active <= {active[6:3], s2_active};
    end
  end

  // stages 4 to 7
  always_ff @(posedge datapath_clk) begin
    s4_position.count <= s3_count;
    s4_position.segment_first <= s3_segment_first;
    s4_position.segment_last <= s3_segment_tail | s3_line_end;
    s4_position.line_end <= s3_line_end;
    s4_position.column <= s3_column;
    s4_position.row <= s3_row;
    s4_position.line_first <= s3_line_first;
    s4_position.line_last <= s3_line_last;
    s4_position.frame_last_line <= s3_frame_last_line;
    s5_position <= s4_position;
    s6_position <= s5_position;
    s7_position <= s6_position;
  end

  // stored sum read
  // The read leaves at stage 4 so that the returned word is registered in
  // time for the segment's first pixel at stage 7. The register takes the
  // SRAM output every cycle, and only that pixel uses it.
  assign read_request = active[4] & s4_position.segment_first & !s4_position.line_first;
  assign read_parity = s4_position.column[1];
  assign read_address = 8'(PARTIAL_BASE) + 8'(s4_position.column[5:2]);

  assign returned_word = power_rdata[s6_position.column[1]];

  always_ff @(posedge datapath_clk) begin
    stored_current <= s6_position.column[0] ? returned_word[123:96] : returned_word[59:32];
    stored_luma <= s6_position.column[0] ? returned_word[89:64] : returned_word[25:0];
  end

  // segment sums
  // A tile's current sum stays below 2^28 and its luma sum below 2^26.
  assign pixel_current = s7_position.count ? s7_current : 16'd0;
  assign pixel_luma = s7_position.count ? s7_luma : 14'd0;
  assign base_current = s7_position.line_first ? 28'd0 : stored_current;
  assign base_luma = s7_position.line_first ? 26'd0 : stored_luma;

  always_ff @(posedge datapath_clk) begin
    if (s7_position.segment_first) begin
      sum_current <= base_current + 28'(pixel_current);
      sum_luma <= base_luma + 26'(pixel_luma);
    end else begin
      sum_current <= sum_current + 28'(pixel_current);
      sum_luma <= sum_luma + 26'(pixel_luma);
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (active[7] && s7_position.segment_last) begin
      done_column <= s7_position.column;
      done_row <= s7_position.row;
      done_line_last <= s7_position.line_last;
      done_frame_last_line <= s7_position.frame_last_line;
      done_line_end <= s7_position.line_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      segment_done <= '0;
    end else begin
      segment_done <= {segment_done[11:1], active[7] & s7_position.segment_last};
    end
  end

  // column pair
  always_ff @(posedge datapath_clk) begin
    if (segment_done[1]) begin
      if (done_column[0]) begin
        pair_high <= {sum_current, sum_luma};
      end else begin
        pair_low <= {sum_current, sum_luma};
        pair_high <= '0;
      end
    end
  end

  assign write_request = segment_done[2] & (done_column[0] | done_line_end);
  assign write_parity = done_column[1];
  assign write_address = 8'(PARTIAL_BASE) + 8'(done_column[5:2]);

  // record: C20 and S18
  // C20 cannot reach its 2^20 - 1 limit because the current sum is below 2^28.
  always_ff @(posedge datapath_clk) begin
    if (segment_done[1]) begin
      record_current <= 20'((sum_current + 28'd128) >> 8);
      scaled_luma <= 18'((sum_luma + 26'd128) >> 8);
    end
  end

  // reciprocals of the last tile width and height
  assign reciprocal_table[0] = 17'd0;

  for (genvar n = 1; n < 128; n++) begin : g_reciprocal
    assign reciprocal_table[n] = reciprocal(n);
  end

  always_ff @(posedge clk) begin
    case (cfg.last_tile_width[6:4])
      3'd1: last_width_reciprocal <= 13'(reciprocal(16));
      3'd2: last_width_reciprocal <= 13'(reciprocal(32));
      3'd3: last_width_reciprocal <= 13'(reciprocal(48));
      default: last_width_reciprocal <= 13'(reciprocal(64));
    endcase
    last_height_reciprocal <= reciprocal_table[cfg.last_tile_height];
  end

  // record: P and L12
  // One 21 x 6 multiplier serves both products, taking six bits of the
  // reciprocal a cycle, high bits first: S18 * RECIP(tw) from step 2 and
  // P * RECIP(th) from step 7. Its operands are registered, and segments are
  // at least 16 pixels apart, so the steps of two segments never overlap.
  assign width_step = |segment_done[4:2];
  assign factor = width_step ? (done_line_end ? 17'(last_width_reciprocal) : 17'd1024) : (done_frame_last_line ? last_height_reciprocal : 17'd1024);

  always_comb begin
    if (segment_done[2] || segment_done[7]) begin
      factor_chunk = {1'b0, factor[16:12]};
    end else if (segment_done[3] || segment_done[8]) begin
      factor_chunk = factor[11:6];
    end else begin
      factor_chunk = factor[5:0];
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (segment_done[2]) begin
      multiplicand <= 21'(scaled_luma);
    end else if (segment_done[7]) begin
      multiplicand <= 21'((product + 38'd512) >> 10);
    end
    multiplier <= factor_chunk;
    partial_product <= 27'(multiplicand) * 27'(multiplier);
    if (segment_done[4] || segment_done[9]) begin
      product <= 38'(partial_product);
    end else begin
      product <= 38'({product, 6'd0}) + 38'(partial_product);
    end
  end

  assign mean_luma = 23'((product + 38'd32768) >> 16);
  assign record_luma = (mean_luma[22:12] != 11'd0) ? 12'd4095 : mean_luma[11:0];

  // collect four records a word
  always_ff @(posedge datapath_clk) begin
    if (segment_done[12]) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane == int'(done_column[1:0])) begin
          record_word[lane] <= {record_current, record_luma};
        end else if (lane > int'(done_column[1:0])) begin
          record_word[lane] <= 32'd0;
        end
      end
    end
  end

  assign record_request = segment_done[12] & done_line_last & ((done_column[1:0] == 2'd3) | done_line_end);
  assign record_parity = done_column[2];
  assign record_address = 8'({done_row, 2'b00}) + 8'({done_row, 1'b0}) + 8'(done_column[5:3]);

  // SRAM requests
  // A segment's requests leave one cycle before its last pixel reaches stage
  // 7 (the next segment's read) and 3 and 13 cycles after it (the pair and the
  // record writes). Segments are at least 16 pixels long, so no two requests
  // ever meet and both SRAMs can share one address and one data bus. The last
  // record of a frame is written well inside the 32-cycle horizontal blank
  // that comes before any solve.
  always_ff @(posedge clk) begin
    if (rst) begin
      acc_power_ce <= '0;
      acc_power_we <= '0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        acc_power_ce[parity] <= (read_request & (int'(read_parity) == parity))
                              | (write_request & (int'(write_parity) == parity))
                              | (record_request & (int'(record_parity) == parity));
        acc_power_we[parity] <= (write_request & (int'(write_parity) == parity))
                              | (record_request & (int'(record_parity) == parity));
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (read_request) begin
      power_address <= read_address;
    end else if (write_request) begin
      power_address <= write_address;
    end else if (record_request) begin
      power_address <= record_address;
    end
    if (write_request || record_request) begin
      record_selected <= record_request;
    end
  end

  assign acc_power_addr[0] = power_address;
  assign acc_power_addr[1] = power_address;

  // The write data come straight from the pair and record registers, which
  // hold still for at least 16 cycles after a write is issued.
  assign acc_power_wdata[0] = record_selected ? record_word : {4'd0, pair_high[53:26], 6'd0, pair_high[25:0], 4'd0, pair_low[53:26], 6'd0, pair_low[25:0]};
  assign acc_power_wdata[1] = acc_power_wdata[0];

endmodule
