// Input register, pixel position and frame events, and the sync pipeline to the output.
// The position counters run on the stage-1 flags and land in stage 2 together with the
// window and trigger flags, so every unit that follows the window sees one registered view.
// Data enable, line start and frame start travel through 16 stages beside the pixel, and
// the outputs stay low after a reset until the first frame start comes out.
module pdl_frame_timing
  import pdl_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [29:0] pix_in_data,
  input  logic        pix_in_de,
  input  logic        pix_in_line_start,
  input  logic        pix_in_frame_start,

  // verilator lint_off UNUSEDSIGNAL
  input  pdl_config_t cfg,
  // verilator lint_on UNUSEDSIGNAL

  output logic [29:0] s1_data,
  output logic        s1_frame_start,

  output logic [11:0] s2_x,
  output logic [10:0] s2_y,
  output logic        s2_de,
  output logic        s2_line_start,
  output logic        s2_frame_start,
  output logic        s2_in_window,

  output logic        frame_valid,
  output logic        vblank,
  output logic        solve_trigger,
  output logic        deadline_trigger,
  output logic        size_error,

  output logic        s15_de,
  output logic        s15_bypass,
  output logic [29:0] s15_raw,

  output logic        pix_out_de,
  output logic        pix_out_line_start,
  output logic        pix_out_frame_start
);

  // input register
  logic s1_de;
  logic s1_line_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_de <= 1'b0;
      s1_line_start <= 1'b0;
      s1_frame_start <= 1'b0;
    end else begin
      s1_de <= pix_in_de;
      s1_line_start <= pix_in_line_start;
      s1_frame_start <= pix_in_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    s1_data <= pix_in_data;
  end

  // position counters
  logic        line_begin;
  logic [11:0] x_next;
  logic [10:0] y_next;
  logic        y_steps;

  assign line_begin = s1_line_start | s1_frame_start;
  assign y_steps = s1_line_start & ~s1_frame_start & (s2_y != 11'd2047);

  always_comb begin
    if (line_begin) begin
      x_next = 12'd0;
    end else if (s2_x == 12'd4095) begin
      x_next = s2_x;
    end else begin
      x_next = s2_x + 12'd1;
    end
  end

  always_comb begin
    if (s1_frame_start) begin
      y_next = 11'd0;
    end else if (y_steps) begin
      y_next = s2_y + 11'd1;
    end else begin
      y_next = s2_y;
    end
  end

  // window, blank and line triggers
  logic        started;
  logic        solve_allowed;
  logic [11:0] solve_target;
  logic [11:0] deadline_target;
  logic        solve_line_start;
  logic        deadline_line_start;

  assign started = frame_valid | s1_frame_start;
  assign solve_allowed = cfg.enable & (cfg.deadline_line > cfg.solve_line);
  assign solve_target = {1'b0, cfg.height} + {4'd0, cfg.solve_line} - 12'd1;
  assign deadline_target = {1'b0, cfg.height} + {4'd0, cfg.deadline_line} - 12'd1;

  // The trigger lines reach line 2102, past the saturating y, so line starts
  // are counted again in 12 bits for them.
  logic [11:0] line_count;
  logic [11:0] line_count_next;
  logic        line_steps;

  assign line_steps = s1_line_start & ~s1_frame_start & (line_count != 12'd4095);
  assign solve_line_start = line_steps & (line_count_next == solve_target);
  assign deadline_line_start = line_steps & (line_count_next == deadline_target);

  always_comb begin
    if (s1_frame_start) begin
      line_count_next = 12'd0;
    end else if (line_steps) begin
      line_count_next = line_count + 12'd1;
    end else begin
      line_count_next = line_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_count <= 12'd4095;
    end else begin
      line_count <= line_count_next;
    end
  end

  // These flags are compared with the configuration of the cycle before the pixel reaches
  // stage 2. Only the frame-start pixel sees the previous frame's values there, and it sits
  // at (0, 0), which is inside every legal window.
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_x <= 12'd4095;
      s2_y <= 11'd2047;
      s2_in_window <= 1'b0;
      frame_valid <= 1'b0;
      vblank <= 1'b0;
      solve_trigger <= 1'b0;
      deadline_trigger <= 1'b0;
    end else begin
      s2_x <= x_next;
      s2_y <= y_next;
      s2_in_window <= (x_next < cfg.width) & (y_next < cfg.height);
      frame_valid <= started;
      vblank <= started & ~(y_next < cfg.height);
      solve_trigger <= frame_valid & solve_allowed & solve_line_start;
      deadline_trigger <= frame_valid & deadline_line_start;
    end
  end

  // size error, reported once a frame
  logic mismatch;
  logic error_seen;

  assign mismatch = frame_valid & (s2_de != s2_in_window);

  always_ff @(posedge clk) begin
    if (rst) begin
      error_seen <= 1'b0;
      size_error <= 1'b0;
    end else begin
      error_seen <= mismatch | (error_seen & ~s2_frame_start);
      size_error <= mismatch & (s2_frame_start | ~error_seen);
    end
  end

  // sync pipeline, stages 2 to 16
  // Data enable travels as it came in, because the dither automaton steps on every pixel with
  // data enable, blanked ones included. The blanking after a reset is applied again at stage
  // 15, where it lifts as the first frame start passes.
  logic [15:2] de_pipe;
  logic [16:2] line_start_pipe;
  logic [16:2] frame_start_pipe;
  logic        output_started;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_de <= 1'b0;
      de_pipe <= '0;
      line_start_pipe <= '0;
      frame_start_pipe <= '0;
      output_started <= 1'b0;
      pix_out_de <= 1'b0;
    end else begin
      s2_de <= s1_de & started;
      de_pipe <= {de_pipe[14:2], s1_de};
      line_start_pipe <= {line_start_pipe[15:2], s1_line_start & started};
      frame_start_pipe <= {frame_start_pipe[15:2], s1_frame_start};
      output_started <= output_started | frame_start_pipe[15];
      pix_out_de <= s15_de;
    end
  end

  assign s2_line_start = line_start_pipe[2];
  assign s2_frame_start = frame_start_pipe[2];
  assign s15_de = de_pipe[15] & (frame_start_pipe[15] | output_started);
  assign pix_out_line_start = line_start_pipe[16];
  assign pix_out_frame_start = frame_start_pipe[16];

  // Bypass is taken per pixel in stage 2, the first cycle with the committed mode, and
  // the input code rides along for it to stage 15.
  logic [15:3] bypass_pipe;
  logic [29:0] raw_pipe [2:15];

  always_ff @(posedge clk) begin
    bypass_pipe <= {bypass_pipe[14:3], ~cfg.enable};
    raw_pipe[2] <= s1_data;
    for (int stage = 3; stage <= 15; stage++) begin
      raw_pipe[stage] <= raw_pipe[stage - 1];
    end
  end

  assign s15_bypass = bypass_pipe[15];
  assign s15_raw = raw_pipe[15];

endmodule
