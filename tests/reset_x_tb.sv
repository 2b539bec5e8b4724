// Four-state reset simulation of the whole block (Icarus)
`timescale 1ns / 1ps

module reset_x_tb;

  localparam int RESET_ACLK_CYCLES = 12;
  localparam int UNKNOWN_ACLK_CYCLES = 4;
  localparam int LINE_CYCLES = 3200;
  localparam int ACTIVE_PIXELS = 2960;
  localparam int LINES = 3;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;

  logic [29:0] pix_in_data = 'x;
  logic        pix_in_de = 1'bx;
  logic        pix_in_line_start = 1'bx;
  logic        pix_in_frame_start = 1'bx;
  wire  [29:0] pix_out_data;
  wire         pix_out_de;
  wire         pix_out_line_start;
  wire         pix_out_frame_start;

  logic [15:0] s_axi_awaddr = 'x;
  logic        s_axi_awvalid = 1'bx;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0]  s_axi_wstrb = 'x;
  logic        s_axi_wvalid = 1'bx;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'bx;
  logic [15:0] s_axi_araddr = 'x;
  logic        s_axi_arvalid = 1'bx;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'bx;
  wire         frame_irq;

  logic        scan_en = 1'bx;
  logic [7:0]  scan_in = 'x;
  wire  [7:0]  scan_out;

  pilchard_dpl dut (.*);

  // Both clocks change in the same step, so that no delta lies between the
  // edge-aligned domains.
  always #1 begin
    clk = ~clk;
    if (clk) begin
      aclk = ~aclk;
    end
  end

  // Output checks
  bit checking = 0;
  int checks = 0;
  int failures = 0;
  int pixels_out = 0;

  task automatic known(input string name, input logic [29:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL at %0t: %s is %0h", $realtime, name, value);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checks++;
      known("pix_out_de", pix_out_de);
      known("pix_out_line_start", pix_out_line_start);
      known("pix_out_frame_start", pix_out_frame_start);
      known("s_axi_awready", s_axi_awready);
      known("s_axi_wready", s_axi_wready);
      known("s_axi_arready", s_axi_arready);
      known("s_axi_bvalid", s_axi_bvalid);
      known("s_axi_rvalid", s_axi_rvalid);
      known("frame_irq", frame_irq);
      known("scan_out", scan_out);
      if (pix_out_de === 1'b0) begin
        known("pix_out_data with pix_out_de low", pix_out_data);
      end
      if (pix_out_de === 1'b1) begin
        pixels_out++;
      end
    end
  end

  // Stimulus
  // Outputs are checked from four aclk cycles into reset, by when both
  // synchronizers and the unit reset registers have settled.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (UNKNOWN_ACLK_CYCLES) @(posedge aclk);
    checking = 1;

    // Handshakes and framing go idle before the release, data stays unknown.
    repeat (RESET_ACLK_CYCLES - UNKNOWN_ACLK_CYCLES - 2) @(posedge aclk);
    pix_in_de <= 1'b0;
    pix_in_line_start <= 1'b0;
    pix_in_frame_start <= 1'b0;
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    repeat (2) @(posedge aclk);
    rst_n <= 1'b1;
    aresetn <= 1'b1;

    // Read ID, then write unknown data to SEED_LO
    repeat (8) @(posedge aclk);
    s_axi_araddr <= 16'h0000;
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= 1'b1;
    do @(posedge aclk); while (s_axi_arready !== 1'b1);
    s_axi_arvalid <= 1'b0;
    s_axi_araddr <= 'x;
    do @(posedge aclk); while (s_axi_rvalid !== 1'b1);

    s_axi_awaddr <= 16'h0038;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    s_axi_bready <= 1'b1;
    fork
      begin
        do @(posedge aclk); while (s_axi_awready !== 1'b1);
        s_axi_awvalid <= 1'b0;
        s_axi_awaddr <= 'x;
      end
      begin
        do @(posedge aclk); while (s_axi_wready !== 1'b1);
        s_axi_wvalid <= 1'b0;
      end
    join
    do @(posedge aclk); while (s_axi_bvalid !== 1'b1);

    // A frame start and a few lines of unknown pixels
    repeat (40) @(posedge clk);
    for (int line = 0; line < LINES; line++) begin
      for (int x = 0; x < LINE_CYCLES; x++) begin
        pix_in_line_start <= (x == 0);
        pix_in_frame_start <= (x == 0 && line == 0);
        pix_in_de <= (x < ACTIVE_PIXELS);
        @(posedge clk);
      end
    end
    pix_in_line_start <= 1'b0;
    pix_in_frame_start <= 1'b0;
    pix_in_de <= 1'b0;
    repeat (64) @(posedge clk);

    $display("reset_x: %0d cycles checked, %0d failures, %0d pixels out", checks, failures, pixels_out);
    if (pixels_out != LINES * ACTIVE_PIXELS) begin
      $display("FAIL %0d pixels left the block, %0d expected", pixels_out, LINES * ACTIVE_PIXELS);
      failures++;
    end
    if (checks == 0 || failures != 0) begin
      $fatal(1, "reset_x: FAIL");
    end
    $display("reset_x: PASS");
    $finish;
  end

  // The handshakes above wait on the device, so a hang must end the run.
  initial begin
    #200us;
    $fatal(1, "reset_x: FAIL, time-out");
  end

endmodule
