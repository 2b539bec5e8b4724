// Runs of the top-level testbench, one task each

    // Frames of an enabled sequence end with a solve window of long blank lines
    task wait_deadline(int serial, int height, int deadline_line);
      wait_line(serial, height + deadline_line - 1);
      wait_cycles(24);
    endtask

    task wait_vblank(int serial, int height);
      wait_line(serial, height);
      wait_cycles(PIPE_LATENCY + 8);
    endtask

    // the absolute cycle of the next frame start, from the stream's own state
    function int next_frame_start_cycle();
      int remaining = 0;
      if (stream_on) begin
        remaining = line_length(plan, stream_line) - stream_x;
        for (int line = stream_line + 1; line < plan.lines; line++) remaining += line_length(plan, line);
      end
      return plan_queue.size() > 0 ? cycle + 1 + remaining : -1;
    endfunction

    // Wait, at a rising aclk edge, until the next frame start is the given number of cycles away
    task wait_before_frame_start(int cycles_before);
      int start;
      do begin
        @(posedge clk);
        start = next_frame_start_cycle();
      end while (start < 0 || aclk !== 1'b1 || start - cycle > cycles_before + 1 || start - cycle < cycles_before);
    endtask

    // Sustained full-width frames with solves between them
    task test_workload();
      frame_plan_t workload;
      cycle_limit = 400000;
      start_up();
      load_curves();
      workload = frame(2960, 8, 3, 2992);
      workload.line_cycles = 2960 + 32;
      program_frame(2960, 8, 1, 3);
      set_budget(workload, 2960, 8, 60);
      reg_write(ADDR_CONTROL, 1);
      measuring = 1;
      repeat (4) queue_frame(workload);
      for (int serial = 0; serial < 4; serial++) begin
        wait_deadline(serial, 8, 3);
        check_solve_finished();
      end
      wait_stream_idle();
      measuring = 0;
      if (pixels_in == 0 || pixels_out != pixels_in) fail($sformatf("%0d pixels in, %0d out", pixels_in, pixels_out));
      if (latency_cycles != PIPE_LATENCY) fail($sformatf("latency %0d cycles", latency_cycles));
      $display("FIGURE pixels_per_cycle %0.4f", real'(pixels_out) / real'(pixels_in));
      $display("FIGURE latency_cycles %0d", latency_cycles);
    endtask

    // Full 47 x 29 map loaded over AXI, one software solve, both banks read back
    task test_solve_full();
      int slots [$];
      logic [31:0] values [$];
      longint total = 0;
      logic [31:0] busy_cycles;
      logic [1:0] response;
      int accepted;
      int own_cycles;
      cycle_limit = 400000;
      start_up();
      load_curves();

      // Tolerance knots with bit 0 inverted. A stuck low bit of an odd knot of the standard
      // curve changes no solve.
      for (int knot = 0; knot <= 32; knot++) begin
        slots.push_back(knot);
        values.push_back(32'(CSF_TOLERANCE[knot] ^ 16'd1));
      end
      write_slots(ADDR_CSF, slots, values);
      slots = {};
      values = {};

      // records of every slot, the padding column full of junk
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic [31:0] record = hash(slot, 3, 5, 7);
        int column = slot % 48;
        slots.push_back(slot);
        if (column == 47) begin
          values.push_back(32'hFFFF_FFFF);
        end else begin
          case (record % 4)
            0: record[31:12] = 20'(record[31:12] % 2000);
            1: record[31:12] = 20'(100000 + record[31:12] % 60000);
            default: record[31:12] = 20'(record[31:12] % 120000);
          endcase
          values.push_back(record);
          total += longint'(record[31:12]);
        end
      end
      write_slots(ADDR_POWER_MAP, slots, values);

      // stale values in both banks, which pass 1 must not read
      grid_slots(1, 48, slots);
      values = {};
      foreach (slots[i]) values.push_back(32'(hash(slots[i], 1, 1, 1) % 65536));
      write_slots(atten_address(0, 0), slots, values);
      write_slots(atten_address(1, 0), slots, values);

      reg_write(ADDR_BUDGET, 32'(total * 55 / 100));
      // The floor sits below the error bound of the brightest tiles, so their tolerance sets
      // their attenuation.
      reg_write(ADDR_FLOOR, 8192);
      reg_write(ADDR_IRQ_ENABLE, 32'h2);
      clear_status();

      axi_write(ADDR_SOLVE_START, 1, 4'hF, MODE_CHECK, response);
      accepted = write_accept_cycles[0];
      do axi_sample_point(); while (frame_irq !== 1'b1 && cycle - accepted < 40000);
      own_cycles = cycle - accepted;
      wait_solve_idle();
      check_status(STATUS_ALL_MASK);
      reg_check(ADDR_SCALE);
      axi_read(ADDR_SOLVE_CYCLES, MODE_RAW, busy_cycles, response);
      if (int'(busy_cycles) <= 0 || int'(busy_cycles) > own_cycles || own_cycles - int'(busy_cycles) > 16) begin
        fail($sformatf("SOLVE_CYCLES %0d against %0d cycles from SOLVE_START to frame_irq", busy_cycles, own_cycles));
      end
      $display("FIGURE solve_cycles %0d", busy_cycles);

      // both banks whole, and the map untouched
      grid_slots(29, 48, slots);
      check_slots(atten_address(0, 0), slots);
      check_slots(atten_address(1, 0), slots);
      grid_slots(2, 48, slots);
      check_slots(ADDR_POWER_MAP, slots);
      reg_write(ADDR_IRQ_ENABLE, 0);
      clear_status();
    endtask

    // Small frames over stale SRAM contents, enabled at once, with size changes
    task test_small_frames();
      frame_plan_t size_a;
      frame_plan_t size_b;
      frame_plan_t size_c;
      int slots [$];
      logic [31:0] values [$];
      cycle_limit = 300000;
      start_up();
      load_curves();

      grid_slots(3, 12, slots);
      foreach (slots[i]) values.push_back(hash(slots[i], 2, 2, 2));
      write_slots(ADDR_POWER_MAP, slots, values);
      values = {};
      foreach (slots[i]) values.push_back(32'(hash(slots[i], 3, 3, 3) % 65536));
      write_slots(atten_address(0, 0), slots, values);
      write_slots(atten_address(1, 0), slots, values);

      size_a = frame(208, 72, 4, 1200);
      size_b = frame(144, 100, 4, 1200, PATTERN_NOISE);
      size_c = frame(320, 40, 4, 1200);
      program_frame(208, 72, 1, 4);
      set_budget(size_a, 208, 72, 55);
      reg_write(ADDR_CONTROL, 1);
      queue_frame(size_a);
      queue_frame(size_a);
      wait_deadline(0, 72, 4);
      check_solve_finished();

      wait_frame_start(1);
      program_frame(144, 100, 1, 4);
      queue_frame(size_b);
      wait_deadline(1, 72, 4);
      check_solve_finished();

      wait_frame_start(2);
      program_frame(320, 40, 1, 4);
      queue_frame(size_c);
      queue_frame(size_c);
      wait_deadline(2, 100, 4);
      check_solve_finished();
      wait_deadline(3, 40, 4);
      check_solve_finished();

      wait_frame_start(4);
      reg_write(ADDR_CONTROL, 0);
      wait_deadline(4, 40, 4);
      check_solve_finished();
      queue_frame(size_c);

      // map and banks around the grids, in bypass
      wait_frame_start(5);
      wait_cycles(8);
      check_status();
      grid_slots(3, 12, slots);
      check_slots(ADDR_POWER_MAP, slots);
      check_slots(atten_address(0, 0), slots);
      check_slots(atten_address(1, 0), slots);
    endtask

    // Each reset alone, in mid-traffic, and an access right after each
    task reset_debug_read(int slot, logic [31:0] expected);
      logic [31:0] value;
      logic [1:0] response;
      read_accept_cycles = {};
      fork
        axi_read(map_address(slot), MODE_RAW, value, response);
        begin
          while (read_accept_cycles.size() == 0) axi_sample_point();
          clk_reset_assert();
          wait_cycles(6);
          clk_reset_release();
        end
      join
      if (!(response == RESP_SLVERR || (response == RESP_OKAY && value == expected))) begin
        fail($sformatf("debug read cut by a clk reset: %h response %0d", value, response));
      end
    endtask

    // A reset falls one clk cycle (late) or two (early) before the aclk edge at which a transfer is
    // first offered. That edge is the reset's first, so the port must not accept the transfer there.
    task reset_before_offer(bit clk_domain, bit write, int address, bit late);
      logic [31:0] value;
      logic [1:0] response;
      int accepted;
      reset_case = $sformatf("%s falls %0d clk before a %s of %h is offered",
                             clk_domain ? string'("rst_n") : string'("aresetn"), late ? 1 : 2,
                             write ? string'("write") : string'("read"), 16'(address));
      write_accept_cycles = {};
      read_accept_cycles = {};
      axi_drive_point();
      fork
        if (write) axi_write(address, 32'h0000_0055, 4'hF, clk_domain ? MODE_CHECK : MODE_RAW, response);
        else axi_read(address, clk_domain ? MODE_CHECK : MODE_RAW, value, response);
        async_reset_pulse(clk_domain, !clk_domain, late ? 3 : 2, 12);
      join
      if (clk_domain) begin
        accepted = write ? write_accept_cycles[0] : read_accept_cycles[0];
        if (accepted < clk_reset_rise) fail("transfer accepted while rst_n was low");
      end
      wait_aclk(8);
      reg_check(ADDR_BUDGET);
    endtask

    // aresetn falls while a read response waits for RREADY, at both aclk phases
    task reset_held_response(bit late);
      logic [31:0] value;
      logic [1:0] response;
      reset_case = $sformatf("aresetn falls %0d clk after RVALID rose, RREADY low", late ? 1 : 2);
      read_accept_cycles = {};
      fork
        axi_read(ADDR_BUDGET, MODE_RAW, value, response, 64);
        begin
          do @(negedge clk); while (s_axi_rvalid !== 1'b1);
          async_reset_pulse(0, 1, late ? 1 : 2, 6);
        end
      join
      wait_aclk(8);
      reg_check(ADDR_BUDGET);
    endtask

    // An aresetn pulse of width clk cycles that falls offset clk cycles after the handshake of a
    // read or a write of BUDGET, with RREADY and BREADY high. The monitor fails on any response
    // that the cut transfer still gets after the release.
    task reset_cut_transfer(bit write, int offset, int width);
      logic [31:0] value;
      logic [1:0] response;
      int accepted;
      reset_case = $sformatf("aresetn pulse %0d clk wide, falling %0d clk after a %s handshake", width, offset,
                             write ? string'("write") : string'("read"));
      write_accept_cycles = {};
      read_accept_cycles = {};
      fork
        if (write) axi_write(ADDR_BUDGET, 32'h0000_4321, 4'hF, MODE_RAW, response);
        else axi_read(ADDR_BUDGET, MODE_RAW, value, response);
        begin
          while ((write ? write_accept_cycles.size() : read_accept_cycles.size()) == 0) @(posedge clk);
          accepted = write ? write_accept_cycles[0] : read_accept_cycles[0];
          if (cycle != accepted) fail("testbench missed the aclk edge of the handshake");
          async_reset_pulse(0, 1, offset, width);
        end
      join
      if ((write ? write_response_cycles.size() : read_response_cycles.size()) != 0) begin
        fail("testbench took the response before the reset, so nothing was cut");
      end
      wait_aclk(8);
      reg_check(ADDR_BUDGET);
    endtask

    task test_resets();
      frame_plan_t enabled;
      frame_plan_t bypassed;
      int slots [$];
      logic [31:0] value;
      logic [1:0] response;
      int released;
      cycle_limit = 300000;
      start_up();
      load_curves();
      enabled = frame(64, 72, 3, 2000);
      program_frame(64, 72, 1, 3);
      set_budget(enabled, 64, 72, 55);
      reg_write(ADDR_CONTROL, 1);
      repeat (5) queue_frame(enabled);
      wait_deadline(0, 72, 3);
      check_solve_finished();
      wait_deadline(1, 72, 3);
      check_solve_finished();

      // clk alone, mid-frame
      wait_line(2, 30);
      clk_reset_pulse(6);
      wait_aclk(RESET_READY_CYCLES + 1);
      reg_check(ADDR_FRAME_COUNT);
      reg_check(ADDR_SCALE);
      check_status(STATUS_ALL_MASK);

      // The reset cut tile row 0 before its last line, so the map keeps frame 1's records.
      grid_slots(2, 4, slots);
      check_slots(ADDR_POWER_MAP, slots);
      wait_vblank(2, 72);
      reg_write(ADDR_SEED_HI, 0);
      wait_deadline(3, 72, 3);
      check_solve_finished();
      reg_check(ADDR_FRAME_COUNT);

      // clk alone, mid-solve: the model runs no pass of the solve that the reset cuts
      wait_line(4, 30);
      model.solve_pass_limit = 0;
      wait_line(4, 72);
      wait_cycles(30);
      axi_read(ADDR_STATUS, MODE_RAW, value, response);
      if (!value[8]) fail($sformatf("no solve running at the reset, STATUS %h", value));
      clk_reset_pulse(5);
      wait_aclk(RESET_READY_CYCLES + 1);
      check_status(STATUS_ALL_MASK);
      reg_check(ADDR_SCALE);
      queue_frame(enabled);
      queue_frame(enabled);
      wait_deadline(5, 72, 3);
      check_solve_finished();

      // aclk alone, in mid-write, then a read in the first cycle after
      bypassed = enabled;
      wait_line(6, 20);
      write_accept_cycles = {};
      fork
        axi_write(ADDR_BUDGET, 32'h0000_1234, 4'hF, MODE_RAW, response);
        begin
          while (write_accept_cycles.size() == 0) axi_sample_point();
          aclk_reset_assert();
        end
      join
      wait_aclk(8);
      aclk_reset_release();
      released = cycle;
      axi_read(ADDR_ACTIVE_WIDTH, MODE_CHECK, value, response);
      if (read_accept_cycles[0] - released > 2 * (RESET_READY_CYCLES + 1)) fail("ARREADY late after aresetn");

      // aclk alone, in mid-read of a table entry, then a write in the first cycle after
      read_accept_cycles = {};
      fork
        axi_read(ADDR_REGAMMA + 4 * 9, MODE_RAW, value, response);
        begin
          while (read_accept_cycles.size() == 0) axi_sample_point();
          aclk_reset_assert();
        end
      join
      wait_aclk(6);
      aclk_reset_release();
      released = cycle;
      reg_write(ADDR_FLOOR, 20000);
      if (write_accept_cycles[0] - released > 2 * (RESET_READY_CYCLES + 1)) fail("AWREADY or WREADY late after aresetn");
      reg_check(ADDR_FLOOR);
      reg_write(ADDR_FLOOR, 16384);
      reg_check(ADDR_CONTROL);
      reg_check(ADDR_BUDGET);
      reg_check(ADDR_IRQ_ENABLE);
      reg_check(ADDR_FRAME_COUNT);
      reg_check(ADDR_DEGAMMA + 4 * 7);
      reg_check(ADDR_REGAMMA + 'h200 + 4 * 30);
      reg_check(ADDR_CSF + 4 * 12);
      check_status();
      program_frame(64, 72, 1, 3);
      set_budget(enabled, 64, 72, 55);
      queue_frame(bypassed);
      queue_frame(bypassed);
      queue_frame(enabled);
      queue_frame(enabled);

      // clk alone during debug accesses (frame 7 is in bypass)
      wait_line(7, 4);
      check_status();
      reg_write(map_address(5), 32'h1234_5678);
      reg_write(map_address(4), 32'h0BAD_F00D);
      reg_write(map_address(6), 32'h6666_0006);
      reset_debug_read(5, 32'h1234_5678);
      read_expect(map_address(5), 32'h1234_5678);
      if (read_accept_cycles[0] - clk_reset_rise > 2 * (RESET_READY_CYCLES + 1) + 2) fail("ARREADY late after rst_n");

      write_accept_cycles = {};
      fork
        axi_write(map_address(6), 32'hCAFE_0001, 4'hF, MODE_RAW, response);
        begin
          while (write_accept_cycles.size() == 0) axi_sample_point();
          clk_reset_assert();
          wait_cycles(6);
          clk_reset_release();
        end
      join
      if (response != RESP_SLVERR && response != RESP_OKAY) fail($sformatf("debug write cut by a clk reset: %0d", response));
      axi_read(map_address(6), MODE_RAW, value, response);
      if (response != RESP_OKAY || (value != 32'hCAFE_0001 && value != model.map_record(6))) begin
        fail($sformatf("debug write cut by a clk reset left %h", value));
      end
      if (response == RESP_OKAY && value == 32'hCAFE_0001) model.set_map_record(6, value);
      read_expect(map_address(4), 32'h0BAD_F00D);
      read_expect(map_address(5), 32'h1234_5678);
      reg_write(map_address(7), 32'h7777_0007);
      reg_check(map_address(7));

      // a read that waits through a clk reset
      clk_reset_assert();
      wait_aclk(RESET_READY_CYCLES + 2);
      fork
        axi_read(map_address(4), MODE_CHECK, value, response);
        begin
          wait_aclk(4);
          clk_reset_release();
        end
      join
      if (read_accept_cycles[0] < clk_reset_rise) fail("debug read accepted while rst_n was low");

      // resynchronize the automaton after the blanked pixels, then enable
      wait_vblank(7, 72);
      reg_write(ADDR_SEED_HI, 0);
      wait_frame_start(8);
      reg_write(ADDR_CONTROL, 1);
      wait_deadline(9, 72, 3);
      check_solve_finished();
      reg_check(ADDR_FRAME_COUNT);

      // Resets placed between clk edges, with the stream idle
      wait_stream_idle();
      reset_before_offer(1, 1, ADDR_SEED_HI, 1);
      reset_before_offer(1, 1, ADDR_SEED_HI, 0);
      reset_before_offer(1, 1, ADDR_BUDGET, 1);
      reset_before_offer(1, 0, ADDR_ID, 1);
      reset_before_offer(1, 0, ADDR_ID, 0);
      reset_before_offer(0, 1, ADDR_BUDGET, 1);
      reset_before_offer(0, 0, ADDR_ID, 0);
      reset_held_response(1);
      reset_held_response(0);
      for (int write = 0; write < 2; write++) begin
        for (int offset = 0; offset <= 7; offset++) begin
          for (int width = 1; width <= 4; width++) reset_cut_transfer(write, offset, width);
        end
      end
      reset_case = "";
    endtask

    // Register map, then bypass and enable changes
    task check_register_map();
      int read_write [$] = '{ADDR_CONTROL, ADDR_IRQ_ENABLE, ADDR_ACTIVE_WIDTH, ADDR_ACTIVE_HEIGHT,
                             ADDR_SOLVE_LINE, ADDR_DEADLINE_LINE, ADDR_BUDGET, ADDR_CURRENT_WEIGHTS,
                             ADDR_LUMA_WEIGHTS, ADDR_FLOOR, ADDR_ERROR_BOUND, ADDR_RELAX, ADDR_SEED_LO,
                             ADDR_SEED_HI};
      int unmapped [$] = '{'h050, 'h3FC, 'h484, 'h700, 'h7FC, 'h888, 'hB00, 'hC84, 'h1000, 'h3FFC, 'h6000,
                           'h7FFC, 'hC000, 'hFFFC};

      // reset values
      read_expect(ADDR_ID, 32'h50444C01);
      read_expect(ADDR_CONTROL, 0);
      read_expect(ADDR_STATUS, 32'h400);
      read_expect(ADDR_IRQ_ENABLE, 0);
      read_expect(ADDR_ACTIVE_WIDTH, 2960);
      read_expect(ADDR_ACTIVE_HEIGHT, 1848);
      read_expect(ADDR_SOLVE_LINE, 1);
      read_expect(ADDR_DEADLINE_LINE, 17);
      read_expect(ADDR_BUDGET, 32'hFFFF_FFFF);
      read_expect(ADDR_CURRENT_WEIGHTS, 32'h0040_4040);
      read_expect(ADDR_LUMA_WEIGHTS, 32'h0013_B736);
      read_expect(ADDR_FLOOR, 16384);
      read_expect(ADDR_ERROR_BOUND, 8192);
      read_expect(ADDR_RELAX, 4096);
      read_expect(ADDR_SEED_LO, 0);
      read_expect(ADDR_SEED_HI, 0);
      read_expect(ADDR_SOLVE_START, 0);
      read_expect(ADDR_SCALE, 32768);
      read_expect(ADDR_SOLVE_CYCLES, 0);
      read_expect(ADDR_FRAME_COUNT, 0);

      // every writable bit, then none
      foreach (read_write[i]) begin
        reg_write(read_write[i], 32'hFFFF_FFFF);
        reg_check(read_write[i]);
        reg_write(read_write[i], 0);
        reg_check(read_write[i]);
      end
      read_expect(ADDR_ACTIVE_WIDTH, 64);
      read_expect(ADDR_ACTIVE_HEIGHT, 1);
      read_expect(ADDR_SOLVE_LINE, 1);
      read_expect(ADDR_DEADLINE_LINE, 1);

      // clamps and strobes
      reg_write(ADDR_ACTIVE_WIDTH, 100);
      read_expect(ADDR_ACTIVE_WIDTH, 96);
      reg_write(ADDR_ACTIVE_WIDTH, 4096);
      read_expect(ADDR_ACTIVE_WIDTH, 2960);
      reg_write(ADDR_ACTIVE_WIDTH, 32'h0001_0040);
      read_expect(ADDR_ACTIVE_WIDTH, 2960);
      reg_write(ADDR_ACTIVE_WIDTH, 32'h0000_0040, 4'b0001);
      read_expect(ADDR_ACTIVE_WIDTH, 32'hB40);
      reg_write(ADDR_ACTIVE_WIDTH, 2975);
      read_expect(ADDR_ACTIVE_WIDTH, 2960);
      reg_write(ADDR_ACTIVE_HEIGHT, 5000);
      read_expect(ADDR_ACTIVE_HEIGHT, 1848);
      reg_write(ADDR_ACTIVE_HEIGHT, 32'h0000_0300, 4'b0010);
      read_expect(ADDR_ACTIVE_HEIGHT, 824);
      reg_write(ADDR_ACTIVE_HEIGHT, 777);
      read_expect(ADDR_ACTIVE_HEIGHT, 777);
      reg_write(ADDR_BUDGET, 32'hFFFF_FFFF);
      reg_write(ADDR_BUDGET, 32'h1122_3344, 4'b0101);
      read_expect(ADDR_BUDGET, 32'hFF22_FF44);
      reg_write(ADDR_IRQ_ENABLE, 32'h0000_00FF, 4'b0010);
      read_expect(ADDR_IRQ_ENABLE, 0);

      // read-only registers keep their values, with OKAY
      write_expect(ADDR_ID, 0, 4'hF, RESP_OKAY);
      read_expect(ADDR_ID, 32'h50444C01);
      write_expect(ADDR_SCALE, 0, 4'hF, RESP_OKAY);
      read_expect(ADDR_SCALE, 32768);
      write_expect(ADDR_SOLVE_CYCLES, 32'hFF, 4'hF, RESP_OKAY);
      read_expect(ADDR_SOLVE_CYCLES, 0);
      write_expect(ADDR_FRAME_COUNT, 32'hFF, 4'hF, RESP_OKAY);
      read_expect(ADDR_FRAME_COUNT, 0);
      write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
      read_expect(ADDR_STATUS, 32'h400);
      write_expect(ADDR_SOLVE_START, 0, 4'hF, RESP_OKAY);
      read_expect(ADDR_STATUS, 32'h400);

      // address bits 1 and 0 are ignored
      read_expect(ADDR_ID + 3, 32'h50444C01);
      reg_write(ADDR_FLOOR + 2, 12345);
      read_expect(ADDR_FLOOR + 1, 12345);

      // holes in the map
      foreach (unmapped[i]) begin
        read_expect(unmapped[i], 0, RESP_DECERR);
        write_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_DECERR);
      end

      // back to the reset values
      reg_write(ADDR_CONTROL, 0);
      reg_write(ADDR_IRQ_ENABLE, 0);
      reg_write(ADDR_BUDGET, 32'hFFFF_FFFF);
      reg_write(ADDR_CURRENT_WEIGHTS, 32'h0040_4040);
      reg_write(ADDR_LUMA_WEIGHTS, 32'h0013_B736);
      reg_write(ADDR_FLOOR, 16384);
      reg_write(ADDR_ERROR_BOUND, 8192);
      reg_write(ADDR_RELAX, 4096);
      reg_write(ADDR_SEED_LO, 0);
      reg_write(ADDR_SEED_HI, 0);
    endtask

    task test_modes();
      frame_plan_t plan_small;
      logic [1:0] response;
      int start;
      cycle_limit = 300000;
      start_up();
      check_register_map();
      load_curves();
      plan_small = frame(128, 40, 3, 1600);
      program_frame(128, 40, 1, 3);
      set_budget(plan_small, 128, 40, 55);
      repeat (6) queue_frame(plan_small);

      // frame 0 in bypass, 1 enabled at unity, 2 with the solve of 1
      wait_line(0, 10);
      check_status(STATUS_ALL_MASK);
      reg_write(ADDR_CONTROL, 1);
      wait_deadline(1, 40, 3);
      check_solve_finished();
      wait_line(2, 10);
      check_status(STATUS_ALL_MASK);
      reg_write(ADDR_CONTROL, 0);
      wait_deadline(2, 40, 3);
      check_solve_finished();

      // frame 3 in bypass: no solve, the result kept
      wait_deadline(3, 40, 3);
      check_status(STATUS_ALL_MASK);
      reg_check(ADDR_SCALE);
      reg_write(ADDR_CONTROL, 1);

      // frame 4 enabled again at unity, 5 with a cold solve
      wait_deadline(4, 40, 3);
      check_solve_finished();
      wait_line(5, 10);
      write_expect(map_address(3), 32'h1111_2222, 4'hF, RESP_SLVERR);
      read_expect(map_address(3), 0, RESP_SLVERR);
      read_expect(atten_address(1, 3), 0, RESP_SLVERR);
      write_expect(ADDR_SOLVE_START, 1, 4'hF, RESP_SLVERR);
      write_expect(ADDR_DEGAMMA + 4 * 3, 100, 4'hF, RESP_SLVERR);
      reg_write(ADDR_CONTROL, 0);
      wait_deadline(5, 40, 3);
      check_solve_finished();

      // frame 6 in bypass; an enable is held back by a debug write in flight at frame 7's start
      repeat (6) queue_frame(plan_small);
      wait_line(6, 10);
      reg_write(map_address(3), 32'h1111_2222);
      reg_write(ADDR_CONTROL, 1);
      wait_before_frame_start(3);
      start = next_frame_start_cycle();
      axi_write(map_address(3), 32'h3333_4444, 4'hF, MODE_MIRROR, response);
      if (start - write_accept_cycles[0] < 1 || start - write_accept_cycles[0] > 3
          || write_response_cycles[0] < start + 2) begin
        fail($sformatf("debug write at %0d..%0d not across the frame start at %0d", write_accept_cycles[0],
                       write_response_cycles[0], start));
      end
      if (response != RESP_OKAY) begin
        fail($sformatf("debug write accepted at %0d, across the frame start at %0d that enables: response %0d",
                       write_accept_cycles[0], start, response));
      end
      wait_line(7, 10);
      check_status(STATUS_ALL_MASK);

      // frame 8 enabled at unity; frame 9 in bypass, where a software solve holds back the enable
      wait_deadline(8, 40, 3);
      check_solve_finished();
      reg_write(ADDR_CONTROL, 0);
      wait_deadline(9, 40, 3);
      reg_write(ADDR_CONTROL, 1);
      wait_before_frame_start(400);
      software_solve();
      wait_line(10, 10);
      check_status();
      wait_solve_idle();
      reg_check(ADDR_SCALE);
      wait_deadline(11, 40, 3);
      check_solve_finished();
    endtask

    // Solves cut at the deadline line and by a frame start
    task test_overrun();
      frame_plan_t normal;
      frame_plan_t cut;
      frame_plan_t short_frame;
      logic [31:0] value;
      logic [1:0] response;
      cycle_limit = 300000;
      start_up();
      load_curves();
      normal = frame(128, 96, 4, 1500);
      program_frame(128, 96, 1, 4);
      set_budget(normal, 128, 96, 50);
      reg_write(ADDR_CONTROL, 1);
      queue_frame(normal);

      // frame 1: the deadline one line after the start
      cut = normal;
      cut.blank_cycles[0] = 300;
      queue_frame(cut);
      wait_deadline(0, 96, 4);
      check_solve_finished();
      reg_write(ADDR_DEADLINE_LINE, 2);
      wait_line(1, 20);
      fixup_armed = 1;
      model.solve_pass_limit = 0;
      reg_write(ADDR_DEADLINE_LINE, 4);
      queue_frame(normal);
      queue_frame(normal);
      wait_deadline(1, 96, 2);
      resolve_abort(1);
      clear_status();

      // frames 2 and 3 run from the cut result
      wait_deadline(2, 96, 4);
      check_solve_finished();
      wait_deadline(3, 96, 4);
      check_solve_finished();

      // frame 4 ends two lines after the last active line, before its deadline
      short_frame = normal;
      short_frame.lines = 98;
      short_frame.blank_cycles[0] = 200;
      short_frame.blank_cycles[1] = 200;
      short_frame.unchecked_data = 1;
      queue_frame(short_frame);
      queue_frame(normal);
      wait_line(4, 20);
      model.solve_pass_limit = 0;
      wait_frame_start(5);
      wait_line(5, 10);
      axi_read(ADDR_STATUS, MODE_RAW, value, response);
      if (!value[2] || value[1]) fail($sformatf("solve cut by a frame start left STATUS %h", value));
    endtask

    // Streams larger and smaller than the window
    task test_oversize();
      frame_plan_t exact_wide;
      frame_plan_t wider;
      frame_plan_t larger;
      frame_plan_t smaller;
      frame_plan_t exact;
      int slots [$];
      logic [31:0] values [$];
      cycle_limit = 300000;
      start_up();
      load_curves();
      grid_slots(2, 12, slots);
      foreach (slots[i]) values.push_back(hash(slots[i], 4, 4, 4));
      write_slots(ADDR_POWER_MAP, slots, values);

      exact_wide = frame(256, 64, 3, 1500);
      wider = frame(320, 64, 3, 1500);
      larger = frame(160, 80, 4, 1500);
      larger.active_lines = 80;
      smaller = frame(96, 40, 3, 1500);
      smaller.active_lines = 64;
      smaller.line_cycles = 128 + HBLANK;
      smaller.lines = 67;
      exact = frame(128, 64, 3, 1500);
      program_frame(256, 64, 1, 3);
      set_budget(exact_wide, 256, 64, 55);
      reg_write(ADDR_CONTROL, 1);
      queue_frame(exact_wide);
      queue_frame(wider);

      wait_vblank(0, 64);
      check_status(STATUS_EVENT_MASK);
      wait_deadline(0, 64, 3);
      check_solve_finished();

      wait_frame_start(1);
      program_frame(128, 64, 1, 20);
      queue_frame(larger);
      wait_vblank(1, 64);
      check_status(STATUS_EVENT_MASK);
      wait_deadline(1, 64, 3);
      check_solve_finished();

      wait_frame_start(2);
      reg_write(ADDR_DEADLINE_LINE, 3);
      queue_frame(smaller);
      queue_frame(exact);
      wait_deadline(2, 64, 20);
      check_status();
      check_solve_finished();

      wait_vblank(3, 64);
      check_status(STATUS_EVENT_MASK);
      wait_deadline(3, 64, 3);
      check_solve_finished();

      wait_frame_start(4);
      reg_write(ADDR_CONTROL, 0);
      queue_frame(exact);
      wait_vblank(4, 64);
      check_status(STATUS_EVENT_MASK);
      wait_deadline(4, 64, 3);
      check_solve_finished();

      wait_frame_start(5);
      wait_cycles(8);
      check_slots(ADDR_POWER_MAP, slots);
    endtask

    // Seeds: the zero seed, writes of each half, WSTRB, and the reload at a clk reset
    task test_seed();
      frame_plan_t seeded;
      cycle_limit = 200000;
      start_up();
      load_curves();
      seeded = frame(128, 16, 2, 2500, PATTERN_BLACK);
      seeded.blank_cycles[1] = 300;
      program_frame(128, 16, 1, 2);
      reg_write(ADDR_CONTROL, 1);
      repeat (5) queue_frame(seeded);

      wait_vblank(0, 16);
      reg_write(ADDR_SEED_LO, 32'h0123_4567);
      reg_write(ADDR_SEED_HI, 32'h89AB_CDEF);
      wait_vblank(1, 16);
      reg_write(ADDR_SEED_LO, 32'hFFFF_0000);
      wait_vblank(2, 16);
      reg_write(ADDR_SEED_HI, 32'h0000_0000, 4'b0000);
      wait_vblank(3, 16);
      reg_write(ADDR_SEED_LO, 0);
      reg_write(ADDR_SEED_HI, 0);
      wait_vblank(4, 16);
      reg_write(ADDR_SEED_LO, 32'h5555_AAAA);
      reg_write(ADDR_SEED_HI, 32'h0000_0001);
      reg_write(ADDR_SEED_LO, 32'h0F0F_0F0F);
      wait_deadline(4, 16, 2);
      clk_reset_pulse(4);
      queue_frame(seeded);
      queue_frame(seeded);
      wait_deadline(6, 16, 2);
      check_solve_finished();
    endtask

    // Debug windows, software solves with live video in bypass, and requests that meet
    task test_debug_solve();
      frame_plan_t video;
      int slots [$];
      logic [31:0] values [$];
      logic [15:0] addresses [$];
      logic [3:0] strobes [$];
      logic [1:0] responses [$];
      logic [31:0] value;
      logic [31:0] read_value;
      logic [1:0] read_response;
      logic [1:0] write_response;
      longint total = 0;
      cycle_limit = 300000;
      start_up();
      load_curves();

      // lanes and strobes of each window
      reg_write(map_address(9), 32'hA5A5_5A5A);
      reg_write(map_address(9), 32'h1234_5678, 4'b0011);
      read_expect(map_address(9), 32'hA5A5_5678);
      reg_write(atten_address(0, 9), 32'hFFFF_FFFF);
      read_expect(atten_address(0, 9), 32'h0000_FFFF);
      reg_write(atten_address(0, 9), 0, 4'b1100);
      read_expect(atten_address(0, 9), 32'h0000_FFFF);
      reg_write(atten_address(0, 9), 32'h0000_0012, 4'b0001);
      read_expect(atten_address(0, 9), 32'h0000_FF12);
      reg_write(atten_address(1, 10), 32'h0000_8000);
      read_expect(atten_address(1, 10), 32'h0000_8000);
      reg_write(map_address(1536), 32'h0BAD_CAFE);
      read_expect(map_address(1536), 32'h0BAD_CAFE);
      reg_write(map_address(2047), 32'h7654_3210);
      read_expect(map_address(2047), 32'h7654_3210);
      reg_write(atten_address(1, 2046), 32'h0000_4321);
      read_expect(atten_address(1, 2046), 32'h0000_4321);

      // the four lanes of one word back to back
      for (int lane = 0; lane < 4; lane++) begin
        addresses.push_back(16'(map_address(12 + lane)));
        values.push_back(32'h1000_0001 * (lane + 1));
        strobes.push_back(4'hF);
        addresses.push_back(16'(atten_address(0, 12 + lane)));
        values.push_back(32'(1000 * (lane + 1)));
        strobes.push_back(4'hF);
      end
      axi_write_many(addresses, values, strobes, MODE_CHECK, responses);
      slots = '{12, 13, 14, 15};
      check_slots(ADDR_POWER_MAP, slots);
      check_slots(atten_address(0, 0), slots);

      // a 3 x 1 map, the rest of row 0 junk
      program_frame(192, 64, 1, 3);
      grid_slots(1, 48, slots);
      values = {};
      foreach (slots[i]) begin
        logic [31:0] record = hash(slots[i], 9, 9, 9);
        if (slots[i] < 3) begin
          record[31:12] = 20'(50000 + record[31:12] % 100000);
          total += longint'(record[31:12]);
        end
        values.push_back(record);
      end
      write_slots(ADDR_POWER_MAP, slots, values);
      reg_write(ADDR_BUDGET, 32'(total * 60 / 100));

      // software solve with bypass video, and every access it must refuse
      video = frame(192, 64, 3, 600, PATTERN_NOISE);
      repeat (4) queue_frame(video);
      wait_line(0, 5);
      software_solve();
      read_expect(map_address(0), 0, RESP_SLVERR);
      write_expect(map_address(1), 32'h5555_5555, 4'hF, RESP_SLVERR);
      read_expect(atten_address(0, 0), 0, RESP_SLVERR);
      write_expect(ADDR_CSF + 4 * 4, 1234, 4'hF, RESP_SLVERR);
      write_expect(ADDR_DEGAMMA + 4 * 4, 1234, 4'hF, RESP_SLVERR);
      write_expect(ADDR_SOLVE_START, 1, 4'hF, RESP_SLVERR);
      wait_solve_idle();
      check_status(STATUS_ALL_MASK);
      reg_check(ADDR_SCALE);
      check_slots(atten_address(0, 0), slots);
      check_slots(atten_address(1, 0), slots);
      check_slots(ADDR_POWER_MAP, slots);
      clear_status();

      // a warm solve while the frames go on
      wait_line(1, 30);
      software_solve();
      wait_solve_idle();
      reg_check(ADDR_SCALE);
      check_slots(atten_address(0, 0), slots);
      check_slots(atten_address(1, 0), slots);
      clear_status();

      // a debug read and a solve start presented together
      value = model.atten_value(model.result_bank, 0);
      fork
        axi_read(atten_address(model.result_bank, 0), MODE_RAW, read_value, read_response);
        axi_write(ADDR_SOLVE_START, 1, 4'hF, MODE_RAW, write_response);
      join
      judge_read_and_start(read_value, read_response, write_response, value);

      // a solve start while a read waits for RREADY
      wait_line(2, 10);
      value = model.atten_value(model.result_bank, 1);
      read_accept_cycles = {};
      fork
        axi_read(atten_address(model.result_bank, 1), MODE_RAW, read_value, read_response, 40);
        begin
          while (read_accept_cycles.size() == 0) axi_sample_point();
          axi_write(ADDR_SOLVE_START, 1, 4'hF, MODE_RAW, write_response);
        end
      join
      judge_read_and_start(read_value, read_response, write_response, value);
    endtask

    // The read is served first and sees the old value, and the start is refused or runs a solve
    // that matches the model.
    task judge_read_and_start(logic [31:0] read_value, logic [1:0] read_response,
                                        logic [1:0] write_response, logic [31:0] old_value);
      if (read_response != RESP_OKAY || read_value != old_value) begin
        fail($sformatf("debug read beside a solve start: %h response %0d, expected %h", read_value,
                       read_response, old_value));
      end
      if (write_response == RESP_OKAY) begin
        void'(model.write(ADDR_SOLVE_START, 1, 4'hF));
        soft_solve_running = 1;
        update_solve_flag();
        wait_solve_idle();
        reg_check(ADDR_SCALE);
      end else if (write_response == RESP_SLVERR) begin
        check_status(STATUS_ALL_MASK);
      end else begin
        fail($sformatf("solve start beside a debug read: response %0d", write_response));
      end
      clear_status();
    endtask

    // Table writes against their readers
    task test_tables();
      frame_plan_t framed;
      logic [31:0] read_value;
      logic [1:0] read_response;
      logic [1:0] write_response;
      logic [15:0] addresses [$];
      logic [31:0] values [$];
      logic [1:0] responses [$];
      int start;
      cycle_limit = 300000;
      start_up();
      load_curves();

      // read back, masks, strobes, holes
      for (int i = 0; i <= 33; i++) begin
        if (i <= 32) begin
          addresses.push_back(16'(ADDR_DEGAMMA + 4 * i));
          addresses.push_back(16'(ADDR_DEGAMMA + 'h100 + 4 * i));
          addresses.push_back(16'(ADDR_DEGAMMA + 'h200 + 4 * i));
          addresses.push_back(16'(ADDR_CSF + 4 * i));
        end
        addresses.push_back(16'(ADDR_REGAMMA + 4 * i));
        addresses.push_back(16'(ADDR_REGAMMA + 'h100 + 4 * i));
        addresses.push_back(16'(ADDR_REGAMMA + 'h200 + 4 * i));
      end
      axi_read_many(addresses, MODE_CHECK, values, responses);
      reg_write(ADDR_DEGAMMA + 4 * 5, 32'hFFFF_FFFF);
      read_expect(ADDR_DEGAMMA + 4 * 5, 32'h3FFF);
      reg_write(ADDR_REGAMMA + 'h100 + 4 * 7, 32'hFFFF_FFFF);
      read_expect(ADDR_REGAMMA + 'h100 + 4 * 7, 32'hFFF);
      reg_write(ADDR_CSF + 4 * 9, 32'hFFFF_FFFF);
      read_expect(ADDR_CSF + 4 * 9, 32'hFFFF);
      reg_write(ADDR_DEGAMMA + 'h200 + 4 * 3, 32'h0000_1200, 4'b0010);
      reg_check(ADDR_DEGAMMA + 'h200 + 4 * 3);
      reg_write(ADDR_REGAMMA + 'h200 + 4 * 33, 32'h0000_00AB, 4'b0001);
      reg_check(ADDR_REGAMMA + 'h200 + 4 * 33);
      read_expect(ADDR_DEGAMMA + 4 * 33, 0, RESP_DECERR);
      write_expect(ADDR_REGAMMA + 4 * 34, 1, 4'hF, RESP_DECERR);
      write_expect(ADDR_CSF + 4 * 33, 1, 4'hF, RESP_DECERR);
      load_curves();

      framed = frame(128, 40, 4, 1500);
      program_frame(128, 40, 1, 3);
      set_budget(framed, 128, 40, 55);
      reg_write(ADDR_CONTROL, 1);
      repeat (3) queue_frame(framed);

      // refused during active lines and during the solve
      wait_line(0, 10);
      write_expect(ADDR_DEGAMMA + 'h100 + 4 * 10, 5000, 4'hF, RESP_SLVERR);
      write_expect(ADDR_REGAMMA + 4 * 12, 100, 4'hF, RESP_SLVERR);
      write_expect(ADDR_CSF + 4 * 5, 100, 4'hF, RESP_SLVERR);
      reg_check(ADDR_DEGAMMA + 'h100 + 4 * 10);
      wait_line(0, 40);
      wait_cycles(20);
      write_expect(ADDR_DEGAMMA + 'h100 + 4 * 10, 5000, 4'hF, RESP_SLVERR);
      write_expect(ADDR_REGAMMA + 'h200 + 4 * 20, 100, 4'hF, RESP_SLVERR);
      write_expect(ADDR_CSF + 4 * 5, 100, 4'hF, RESP_SLVERR);

      // accepted in vertical blank once the solve has ended
      wait_solve_idle();
      write_expect(ADDR_DEGAMMA + 'h100 + 4 * 10, 1400, 4'hF, RESP_OKAY);
      write_expect(ADDR_REGAMMA + 'h200 + 4 * 20, 1500, 4'hF, RESP_OKAY);
      write_expect(ADDR_CSF + 4 * 5, 9000, 4'hF, RESP_OKAY);
      wait_deadline(0, 40, 3);
      check_solve_finished();

      // a read and a write of one entry together
      wait_deadline(1, 40, 3);
      check_solve_finished();
      fork
        axi_write(ADDR_REGAMMA + 'h100 + 4 * 5, 333, 4'hF, MODE_RAW, write_response);
        axi_read(ADDR_REGAMMA + 'h100 + 4 * 5, MODE_RAW, read_value, read_response);
      join
      if (write_response != RESP_OKAY || read_response != RESP_OKAY) fail("table read and write together refused");
      if (read_accept_cycles[0] <= write_accept_cycles[0] && read_value != model.regamma_knots[1][5]) begin
        fail($sformatf("table read beside a write returned %h, not the old entry", read_value));
      end
      if (read_accept_cycles[0] > write_response_cycles[0] && read_value != 333) begin
        fail($sformatf("table read after a write returned %h", read_value));
      end
      if (read_value != model.regamma_knots[1][5] && read_value != 333) fail($sformatf("table read returned %h", read_value));
      void'(model.write(ADDR_REGAMMA + 'h100 + 4 * 5, 333, 4'hF));

      // a write just before the next frame start is used from its first pixel
      wait_before_frame_start(60);
      start = next_frame_start_cycle();
      reg_write(ADDR_DEGAMMA + 4 * 20, 4000);
      if (write_response_cycles[0] > start - 2) fail("table write not finished before the frame start");

      // in bypass, a write during active lines is accepted
      wait_frame_start(2);
      reg_write(ADDR_CONTROL, 0);
      queue_frame(framed);
      wait_line(3, 10);
      write_expect(ADDR_DEGAMMA + 'h200 + 4 * 15, 2600, 4'hF, RESP_OKAY);
      reg_check(ADDR_DEGAMMA + 'h200 + 4 * 15);
    endtask

    // Frames of odd length on both aclk phases, every event counted once, back-to-back strobes
    task test_phase();
      frame_plan_t odd;
      int slots [$];
      logic [31:0] values [$];
      logic [15:0] addresses [$];
      logic [3:0] strobes [$];
      logic [1:0] responses [$];
      int frames = 10;
      int edges_before;
      cycle_limit = 200000;
      start_up();
      load_curves();

      // back to back: debug lanes with strobes, table entries, seeds, solve starts
      for (int lane = 0; lane < 4; lane++) begin
        addresses.push_back(16'(map_address(20 + lane)));
        values.push_back(32'hA0B0_C0D0 + lane);
        strobes.push_back(4'hF);
      end
      addresses.push_back(16'(map_address(21)));
      values.push_back(32'h0000_EE00);
      strobes.push_back(4'b0010);
      for (int i = 1; i <= 4; i++) begin
        addresses.push_back(16'(ADDR_DEGAMMA + 4 * i));
        values.push_back(32'(100 * i));
        strobes.push_back(4'hF);
      end
      addresses.push_back(16'(ADDR_SEED_LO));
      values.push_back(32'h1357_9BDF);
      strobes.push_back(4'hF);
      addresses.push_back(16'(ADDR_SEED_HI));
      values.push_back(32'h2468_ACE0);
      strobes.push_back(4'hF);
      addresses.push_back(16'(ADDR_SEED_HI));
      values.push_back(32'h0FED_CBA9);
      strobes.push_back(4'hF);
      axi_write_many(addresses, values, strobes, MODE_CHECK, responses);
      slots = '{20, 21, 22, 23};
      check_slots(ADDR_POWER_MAP, slots);
      for (int i = 1; i <= 4; i++) reg_check(ADDR_DEGAMMA + 4 * i);

      program_frame(64, 8, 1, 2);
      reg_write(ADDR_BUDGET, 1000);
      reg_write(map_address(0), 32'h0100_0800);
      addresses = '{16'(ADDR_SOLVE_START), 16'(ADDR_SOLVE_START)};
      values = '{32'h1, 32'h1};
      strobes = '{4'hF, 4'hF};
      axi_write_many(addresses, values, strobes, MODE_CHECK, responses);
      wait_solve_idle();
      reg_check(ADDR_SCALE);
      clear_status();
      load_curves();

      // odd frames, enabled, with the status hammered by W1C writes
      odd = frame(64, 8, 2, 3001);
      odd.line_cycles = 97;
      odd.blank_cycles[1] = 97;
      if (frame_length(odd) % 2 == 0) odd.blank_cycles[1] = 98;
      set_budget(odd, 64, 8, 60);
      reg_write(ADDR_CONTROL, 1);
      reg_write(ADDR_IRQ_ENABLE, 32'h3);
      edges_before = irq_edges;
      hammer_on = 1;
      fork
        while (hammer_on) reg_write(ADDR_STATUS, 32'hF);
        begin
          repeat (frames / 2) queue_frame(odd);
          wait_stream_idle();
          wait_cycles(7);
          repeat (frames - frames / 2) queue_frame(odd);
          wait_stream_idle();
          hammer_on = 0;
        end
      join
      wait_aclk(8);
      if (irq_edges - edges_before != 2 * frames) begin
        fail($sformatf("%0d interrupt pulses for %0d frames and %0d solves", irq_edges - edges_before, frames, frames));
      end
      reg_check(ADDR_FRAME_COUNT);
      reg_write(ADDR_IRQ_ENABLE, 0);
      clear_status();
    endtask

    // Short lines up to the solve line, three long lines that hold the solve, then short lines
    // to the deadline line, which ends the frame
    function frame_plan_t late_frame(frame_plan_t base, int height, int solve_line, int deadline_line);
      frame_plan_t late = base;
      late.active_lines = height + solve_line - 1;
      late.lines = height + deadline_line;
      late.blank_cycles = '{10000, 10000, 10000, base.line_cycles};
      return late;
    endfunction

    // SOLVE_BUSY in the middle of a line. The model sets SOLVE_DONE as the solve starts, so the
    // rest of STATUS is not compared here.
    task check_solve_busy(int serial, int line, bit busy);
      logic [31:0] value;
      logic [1:0] response;
      wait_line(serial, line);
      wait_cycles(32);
      axi_read(ADDR_STATUS, MODE_RAW, value, response);
      if (value[8] !== busy) begin
        fail($sformatf("SOLVE_BUSY %b in frame %0d line %0d, expected %b", value[8], serial, line, busy));
      end
    endtask

    // The automatic solve starts on line HEIGHT + SOLVE_LINE - 1 and completes. Its end is
    // found from frame_irq, because polling STATUS for 23,000 cycles slows the run.
    task check_solve_on_line(int serial, int height, int solve_line);
      int start_line = height + solve_line - 1;
      int own_cycles;
      logic [31:0] busy_cycles;
      logic [1:0] response;
      reg_write(ADDR_IRQ_ENABLE, 32'h2);
      check_solve_busy(serial, start_line - 1, 0);
      check_solve_busy(serial, start_line, 1);
      do axi_sample_point(); while (frame_irq !== 1'b1 && cycle - last_trigger_cycle < 40000);
      own_cycles = cycle - last_trigger_cycle;
      wait_solve_idle();
      check_solve_finished();
      reg_write(ADDR_IRQ_ENABLE, 0);
      axi_read(ADDR_SOLVE_CYCLES, MODE_RAW, busy_cycles, response);
      if (int'(busy_cycles) <= 0 || int'(busy_cycles) > own_cycles || own_cycles - int'(busy_cycles) > 16) begin
        fail($sformatf("SOLVE_CYCLES %0d against %0d cycles from the solve line to frame_irq", busy_cycles,
                       own_cycles));
      end
      $display("frame %0d: solve from line %0d, %0d cycles (%0d seen)", serial, start_line, busy_cycles, own_cycles);
    endtask

    // The model took a limiting result at the deadline line, so the frame's pixels show whether the
    // device took it too.
    task check_result_taken(int serial);
      wait_frame_start(serial);
      wait_cycles(1);
      if (!model.frame_gain_valid || model.gain_at(0, 0) >= 16'(UNITY)) begin
        fail($sformatf("testbench expected frame %0d to take a limiting result", serial));
      end
      $display("frame %0d: took the result at the last deadline line, gain %0d at (0, 0)", serial,
               model.gain_at(0, 0));
    endtask

    // Full-height narrow frames: vertical blends, the bottom rows, dark ramps, and solve and
    // deadline lines past line 2047, where y saturates
    task test_tall();
      frame_plan_t tall;
      frame_plan_t deadline_late;
      frame_plan_t solve_late;
      frame_plan_t top_rows;
      cycle_limit = 750000;
      start_up();
      load_curves();
      tall = frame(64, 1848, 4, 10000, PATTERN_TALL);
      tall.line_cycles = 96;
      deadline_late = late_frame(tall, 1848, 150, 210);
      solve_late = late_frame(tall, 1848, 201, 206);
      top_rows = tall;
      top_rows.lines = 64;
      program_frame(64, 1848, 1, 4);
      set_budget(tall, 64, 1848, 60);
      reg_write(ADDR_CONTROL, 1);
      queue_frame(tall);
      queue_frame(deadline_late);
      queue_frame(solve_late);
      queue_frame(top_rows);
      wait_deadline(0, 1848, 4);
      check_solve_finished();

      // frame 1: solve on line 1997, deadline on line 2057
      reg_write(ADDR_SOLVE_LINE, 150);
      reg_write(ADDR_DEADLINE_LINE, 210);
      check_result_taken(1);
      check_solve_on_line(1, 1848, 150);

      // frame 2: solve on line 2048, deadline on line 2053
      reg_write(ADDR_SOLVE_LINE, 201);
      reg_write(ADDR_DEADLINE_LINE, 206);
      check_result_taken(2);
      check_solve_on_line(2, 1848, 201);
      check_result_taken(3);
    endtask
