// Bilinear tile gain
//
// The gain of a pixel depends only on its position: we blend the attenuations
// of the four nearest tile centres and multiply by the global scale. Two tile
// rows of three columns are held in registers (the pixel's left and right
// columns and the next one), and the next column is fetched once per 64-pixel
// segment. The first three columns of the following line are fetched into a
// staging pair early in each window line, and those of line 0 at the deadline
// line, so no SRAM read is needed in the first cycles of a line. The
// horizontal fraction steps by one every pixel, so each horizontal blend keeps
// a running numerator instead of multiplying.
module pdl_gain
  import pdl_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             scan_en,
  input  pdl_config_t      cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]      s2_x,
  input  logic [10:0]      s2_y,
  input  logic             s2_in_window,
  input  logic             s2_line_start,
  input  logic             s2_frame_start,
  input  logic             deadline_trigger,
  input  logic             result_bank,
  input  logic [15:0]      result_scale,
  input  logic             atten_valid,
  output logic [15:0]      s9_gain,
  output logic [3:0]       gain_atten_ce,
  output logic [7:0]       gain_atten_addr,
  input  logic [3:0][63:0] atten_rdata
);

  // The line-0 fetch waits this many cycles after the deadline trigger, so an
  // aborted solve has released the attenuation SRAMs by then.
  localparam int DEADLINE_DELAY = 8;

  // column at which a window line fetches the next line's first columns
  localparam logic [11:0] LINE_FETCH_X = 12'd8;

  logic [DEADLINE_DELAY-1:0] deadline_delay;
  logic        deadline_take;
  logic        deadline_seen;
  logic        taken_valid;
  logic        taken_bank;
  logic [15:0] taken_scale;
  logic        frame_unity;
  logic        fetch_allowed;

  logic        transition;
  logic        window_line_start;
  logic        blank_line_start;

  logic        next_line_inside;
  logic [4:0]  next_top_tile;
  logic [5:0]  next_bottom_tile;
  logic        rows_pending;
  logic [4:0]  last_row;
  logic [4:0]  top_row;
  logic [4:0]  bottom_row;
  logic [7:0]  next_top_base;
  logic [7:0]  next_bottom_base;
  logic [7:0]  line_top_base;
  logic [7:0]  line_bottom_base;
  logic [5:0]  fetch_column;

  logic        deadline_request;
  logic        line_request;
  logic        column_request;
  logic        request;
  logic        request_bank;
  logic        request_parity;
  logic [3:0]  request_select;
  logic [7:0]  request_top_address;
  logic [7:0]  request_bottom_address;

  logic [3:0]  fetch_phase;
  logic [3:0]  fetch_select;
  logic [7:0]  fetch_bottom_address;
  logic [1:0]  fetch_lane;
  logic        fetch_to_staging;
  logic [63:0] selected_word;
  logic [47:0] returned_word;
  logic [47:0] read_word;
  logic [47:0] limited_word;

  logic [47:0] staging_top;
  logic [47:0] staging_bottom;
  logic [1:0]  second_lane;
  logic [1:0]  third_lane;
  logic [15:0] left_top;
  logic [15:0] right_top;
  logic [15:0] next_top;
  logic [15:0] left_bottom;
  logic [15:0] right_bottom;
  logic [15:0] next_bottom;
  logic signed [16:0] top_step;
  logic signed [16:0] bottom_step;

  logic [7:3]  frame_start;
  logic [5:0]  s3_fraction_x;
  logic [5:0]  s3_fraction_y;
  logic [5:0]  s4_fraction_y;
  logic [5:0]  s5_fraction_y;
  logic signed [22:0] s4_top_numerator;
  logic signed [22:0] s4_bottom_numerator;
  logic [15:0] s4_top_left;
  logic signed [16:0] s4_left_difference;
  logic [15:0] s5_top;
  logic signed [17:0] s5_difference;
  logic [15:0] s6_top;
  logic signed [23:0] s6_vertical;
  logic [15:0] s7_blend;
  logic [15:0] frame_scale;
  logic [23:0] s8_scaled_low;
  logic [23:0] s8_scaled_high;
  logic        unity;

  // result taken at the deadline line
  always_ff @(posedge clk) begin
    if (rst) begin
      deadline_delay <= '0;
    end else begin
      deadline_delay <= {deadline_delay[DEADLINE_DELAY-2:0], deadline_trigger};
    end
  end

  assign deadline_take = deadline_delay[DEADLINE_DELAY-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      deadline_seen <= 1'b0;
      taken_valid <= 1'b0;
      frame_unity <= 1'b1;
    end else begin
      if (s2_frame_start) begin
        deadline_seen <= 1'b0;
      end else if (deadline_take) begin
        deadline_seen <= 1'b1;
      end
      if (deadline_take) begin
        taken_valid <= atten_valid & cfg.enable;
      end
      if (s2_frame_start) begin
        frame_unity <= !(deadline_seen & taken_valid & cfg.enable);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (deadline_take) begin
      taken_bank <= result_bank;
      taken_scale <= result_scale;
    end
  end

  // A frame with unity gain never reads the banks.
  assign fetch_allowed = !frame_unity;

  // position events
  assign transition = (s2_x[5:0] == 6'd32) & (s2_x[11:6] != 6'd0);
  assign window_line_start = s2_line_start & s2_in_window;
  assign blank_line_start = s2_line_start & !s2_in_window;

  // tile rows of the next line
  always_ff @(posedge clk) begin
    if (window_line_start) begin
      next_line_inside <= (s2_y + 11'd1) != cfg.height;
      next_top_tile <= (s2_y < 11'd31) ? 5'd0 : 5'((s2_y - 11'd31) >> 6);
      next_bottom_tile <= (s2_y < 11'd31) ? 6'd0 : 6'((s2_y - 11'd31) >> 6) + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_pending <= 1'b0;
    end else begin
      rows_pending <= window_line_start;
    end
  end

  assign last_row = cfg.rows - 5'd1;
  assign top_row = (next_top_tile > last_row) ? last_row : next_top_tile;
  assign bottom_row = (next_bottom_tile > 6'(last_row)) ? last_row : next_bottom_tile[4:0];

  always_ff @(posedge clk) begin
    if (deadline_take) begin
      next_top_base <= 8'd0;
      next_bottom_base <= 8'd0;
    end else if (rows_pending) begin
      next_top_base <= 8'({top_row, 2'b00}) + 8'({top_row, 1'b0});
      next_bottom_base <= 8'({bottom_row, 2'b00}) + 8'({bottom_row, 1'b0});
    end
  end

  always_ff @(posedge clk) begin
    if (window_line_start) begin
      line_top_base <= next_top_base;
      line_bottom_base <= next_bottom_base;
    end
  end

  always_ff @(posedge clk) begin
    if (window_line_start) begin
      fetch_column <= 6'd3;
    end else if (transition) begin
      fetch_column <= fetch_column + 6'd1;
    end
  end

  // fetch requests
  assign deadline_request = deadline_take & atten_valid & cfg.enable;
  assign line_request = (s2_x == LINE_FETCH_X) & s2_in_window & next_line_inside & fetch_allowed;
  assign column_request = transition & s2_in_window & fetch_allowed & (fetch_column < cfg.cols);
  assign request = deadline_request | line_request | column_request;

  assign request_bank = deadline_request ? result_bank : taken_bank;
  assign request_parity = column_request & fetch_column[2];
  assign request_select = 4'b0001 << {request_bank, request_parity};

  always_comb begin
    if (deadline_request) begin
      request_top_address = 8'd0;
      request_bottom_address = 8'd0;
    end else if (line_request) begin
      request_top_address = next_top_base;
      request_bottom_address = next_bottom_base;
    end else begin
      request_top_address = line_top_base + 8'(fetch_column[5:3]);
      request_bottom_address = line_bottom_base + 8'(fetch_column[5:3]);
    end
  end

  // Both rows of a column sit in SRAMs of the same parity, so the top word is
  // read in the first cycle and the bottom word in the second.
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_phase <= '0;
      gain_atten_ce <= '0;
    end else begin
      fetch_phase <= {fetch_phase[2:0], request};
      if (request) begin
        gain_atten_ce <= request_select;
      end else if (!fetch_phase[0]) begin
        gain_atten_ce <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      gain_atten_addr <= request_top_address;
      fetch_bottom_address <= request_bottom_address;
      fetch_select <= request_select;
      fetch_lane <= fetch_column[1:0];
      fetch_to_staging <= !column_request;
    end else if (fetch_phase[0]) begin
      gain_atten_addr <= fetch_bottom_address;
    end
  end

  // read data, registered once
  // A column fetch keeps only its lane, a staging fetch the first three lanes.
  always_comb begin
    selected_word = '0;
    for (int index = 0; index < 4; index++) begin
      if (fetch_select[index]) begin
        selected_word = selected_word | atten_rdata[index];
      end
    end
  end

  assign returned_word = fetch_to_staging ? selected_word[47:0] : 48'(selected_word[16 * fetch_lane +: 16]);

  always_ff @(posedge clk) begin
    if (fetch_phase[1] || fetch_phase[2]) begin
      read_word <= returned_word;
    end
  end

  // An attenuation above unity can only come from a debug write, and it is
  // read as unity.
  assign limited_word[15:0] = (read_word[15:0] > UNITY) ? UNITY : read_word[15:0];
  assign limited_word[31:16] = (read_word[31:16] > UNITY) ? UNITY : read_word[31:16];
  assign limited_word[47:32] = (read_word[47:32] > UNITY) ? UNITY : read_word[47:32];

  always_ff @(posedge clk) begin
    if (fetch_phase[2] && fetch_to_staging) begin
      staging_top <= limited_word;
    end
    if (fetch_phase[3] && fetch_to_staging) begin
      staging_bottom <= limited_word;
    end
  end

  // held attenuations
  assign second_lane = (cfg.cols == 6'd1) ? 2'd0 : 2'd1;
  assign third_lane = (cfg.cols == 6'd1) ? 2'd0 : ((cfg.cols == 6'd2) ? 2'd1 : 2'd2);

  // Below the window no fetch is allowed, so each line start there copies
  // the bottom row over the top row. Those lines then take the bottom-right
  // tile that the last window line ended on.
  always_ff @(posedge clk) begin
    if (window_line_start) begin
      left_top <= staging_top[15:0];
      right_top <= staging_top[16 * second_lane +: 16];
      left_bottom <= staging_bottom[15:0];
      right_bottom <= staging_bottom[16 * second_lane +: 16];
    end else if (blank_line_start) begin
      left_top <= left_bottom;
      right_top <= right_bottom;
    end else if (transition) begin
      left_top <= right_top;
      right_top <= next_top;
      left_bottom <= right_bottom;
      right_bottom <= next_bottom;
    end
  end

  always_ff @(posedge clk) begin
    if (window_line_start) begin
      next_top <= staging_top[16 * third_lane +: 16];
      next_bottom <= staging_bottom[16 * third_lane +: 16];
    end else if (blank_line_start) begin
      next_top <= next_bottom;
    end else begin
      if (fetch_phase[2] && !fetch_to_staging) begin
        next_top <= limited_word[15:0];
      end
      if (fetch_phase[3] && !fetch_to_staging) begin
        next_bottom <= limited_word[15:0];
      end
    end
  end

  // The step of each row (right minus left) lags the pair by a cycle. The
  // pair only changes on a pixel with fx = 0, which does not use the step.
  always_ff @(posedge clk) begin
    top_step <= signed'({1'b0, right_top}) - signed'({1'b0, left_top});
    bottom_step <= signed'({1'b0, right_bottom}) - signed'({1'b0, left_bottom});
  end

  // stage 3 fractions
  always_ff @(posedge clk) begin
    s3_fraction_x <= (s2_x[11:5] == 7'd0) ? 6'd0 : {~s2_x[5], s2_x[4:0]};
    s3_fraction_y <= (s2_y[10:5] == 6'd0) ? 6'd0 : {~s2_y[5], s2_y[4:0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start <= '0;
    end else begin
      frame_start <= {frame_start[6:3], s2_frame_start};
    end
  end

  // stage 4: horizontal numerators
  // The numerator of a horizontal blend is 32 + (right - left) * fx. Pixels
  // arrive one a cycle and fx counts up by one within a segment, so we add the
  // step once a pixel and restart where fx is zero, which is also where the
  // held columns change. Past x = 4095 the position saturates, but there both
  // columns are the last one and the step is zero.
  always_ff @(posedge clk) begin
    if (s3_fraction_x == 6'd0) begin
      s4_top_numerator <= 23'sd32;
      s4_bottom_numerator <= 23'sd32;
    end else begin
      s4_top_numerator <= s4_top_numerator + 23'(top_step);
      s4_bottom_numerator <= s4_bottom_numerator + 23'(bottom_step);
    end
    s4_top_left <= left_top;
    s4_left_difference <= signed'({1'b0, left_bottom}) - signed'({1'b0, left_top});
    s4_fraction_y <= s3_fraction_y;
  end

  // stage 5: top blend and bottom minus top
  always_ff @(posedge clk) begin
    s5_top <= 16'(signed'({1'b0, s4_top_left}) + (s4_top_numerator >>> 6));
    s5_difference <= 18'(s4_left_difference) + 18'(s4_bottom_numerator >>> 6) - 18'(s4_top_numerator >>> 6);
    s5_fraction_y <= s4_fraction_y;
  end

  // stages 6 and 7: vertical blend
  always_ff @(posedge clk) begin
    s6_top <= s5_top;
    s6_vertical <= 24'(s5_difference) * 24'(signed'({1'b0, s5_fraction_y})) + 24'sd32;
  end

  always_ff @(posedge clk) begin
    s7_blend <= 16'(signed'({1'b0, s6_top}) + (s6_vertical >>> 6));
  end

  // stages 8 and 9: global scale
  always_ff @(posedge clk) begin
    if (frame_start[6]) begin
      frame_scale <= taken_scale;
    end
  end

  always_ff @(posedge clk) begin
    s8_scaled_low <= 24'(s7_blend) * 24'(frame_scale[7:0]);
    s8_scaled_high <= 24'(s7_blend) * 24'(frame_scale[15:8]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unity <= 1'b1;
    end else if (frame_start[7]) begin
      unity <= frame_unity;
    end
  end

  // Attenuations and scale never exceed unity, so the gain fits 16 bits
  // without saturation.
  always_ff @(posedge clk) begin
    s9_gain <= unity ? UNITY : 16'((31'({s8_scaled_high, 8'd0}) + 31'(s8_scaled_low) + 31'd16384) >> 15);
  end

endmodule
