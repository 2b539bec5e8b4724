// Scan shift through every chain of the netlist (Icarus)
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 96;
  localparam real HALF_PERIOD = 10.0;

  logic       shift_clock = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  pilchard_dpl dut (
    .clk                 (shift_clock),
    .aclk                (shift_clock),
    .rst_n               (1'b1),
    .aresetn             (1'b1),
    .pix_in_data         (30'd0),
    .pix_in_de           (1'b0),
    .pix_in_line_start   (1'b0),
    .pix_in_frame_start  (1'b0),
    .pix_out_data        (),
    .pix_out_de          (),
    .pix_out_line_start  (),
    .pix_out_frame_start (),
    .s_axi_awaddr        (16'd0),
    .s_axi_awvalid       (1'b0),
    .s_axi_awready       (),
    .s_axi_wdata         (32'd0),
    .s_axi_wstrb         (4'd0),
    .s_axi_wvalid        (1'b0),
    .s_axi_wready        (),
    .s_axi_bresp         (),
    .s_axi_bvalid        (),
    .s_axi_bready        (1'b0),
    .s_axi_araddr        (16'd0),
    .s_axi_arvalid       (1'b0),
    .s_axi_arready       (),
    .s_axi_rdata         (),
    .s_axi_rresp         (),
    .s_axi_rvalid        (),
    .s_axi_rready        (1'b0),
    .frame_irq           (),
    .scan_en             (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Both clocks run the shift clock, edge-aligned
  always #(HALF_PERIOD) shift_clock = ~shift_clock;

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [];
  int failures = 0;
  int compared = 0;

  task automatic fail(input string what);
    failures++;
    if (failures <= 20) begin
      $display("FAIL %s", what);
    end
  endtask

  initial begin
    int cycles;
    logic [31:0] state;

    // Chain lengths from the chain list
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;

      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), value) || value < 1) begin
        $fatal(1, "scan_shift: FAIL, no length for chain %0d", chain);
      end
      length[chain] = value;
      inverted[chain] = length[chain] % 2;
      cycles = (length[chain] + PATTERN_BITS > cycles) ? length[chain] + PATTERN_BITS : cycles;
    end

    // Random bits a chain from a xorshift generator, long enough for the
    // whole run
    pattern = new[CHAINS * cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E3779B9 ^ (chain + 1);
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain * cycles + bit_index] = state[31];
      end
    end

    // Shift
    // scan_in changes and scan_out is sampled at the falling edge. After the
    // rising edge number k, the last flop of a chain of n holds the bit that
    // entered before edge k - n + 1, inverted once a stage.
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain * cycles];
    end
    for (int edge_count = 0; edge_count < cycles - 1; edge_count++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;

        entered = edge_count - length[chain] + 1;
        if (entered < 0) begin
          if (!$isunknown(scan_out[chain])) begin
            fail($sformatf("scan_out[%0d] is %b after %0d edges, before the first bit can arrive",
                           chain, scan_out[chain], edge_count + 1));
          end
        end else if (entered < PATTERN_BITS) begin
          compared++;
          if (scan_out[chain] !== (pattern[chain * cycles + entered] ^ inverted[chain])) begin
            fail($sformatf("scan_out[%0d] is %b after %0d edges, %b expected",
                           chain, scan_out[chain], edge_count + 1, pattern[chain * cycles + entered] ^ inverted[chain]));
          end
        end
        scan_in[chain] = pattern[chain * cycles + edge_count + 1];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, %0sinverted", chain, length[chain], inverted[chain] ? "" : "not ");
    end
    $display("scan_shift: %0d bits compared, %0d failures", compared, failures);
    if (failures != 0 || compared != CHAINS * PATTERN_BITS) begin
      $fatal(1, "scan_shift: FAIL");
    end
    $display("scan_shift: PASS");
    $finish;
  end

endmodule
