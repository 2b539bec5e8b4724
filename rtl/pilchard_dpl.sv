// Pilchard-DPL panel power limiter, top level
module pilchard_dpl
  import pdl_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,

  input  logic [29:0] pix_in_data,
  input  logic        pix_in_de,
  input  logic        pix_in_line_start,
  input  logic        pix_in_frame_start,
  output logic [29:0] pix_out_data,
  output logic        pix_out_de,
  output logic        pix_out_line_start,
  output logic        pix_out_frame_start,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        frame_irq,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched by the flow
  assign scan_out = 8'd0;

  // reset synchronizers
  logic rst_sync;
  logic arst_sync;

  pdl_reset_sync u_rst_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset         (rst_sync)
  );

  pdl_reset_sync u_arst_sync (
    .clk           (aclk),
    .reset_n_async (aresetn),
    .reset         (arst_sync)
  );

  // rst_n in the aclk domain, so that the AXI readies fall as it is asserted
  logic rst_aclk_sync;

  pdl_reset_sync u_rst_aclk_sync (
    .clk           (aclk),
    .reset_n_async (rst_n),
    .reset         (rst_aclk_sync)
  );

  // Every unit takes its reset from its own register, so that the tool can
  // place each copy near its unit instead of buffering one wide net.
  logic rst_frame_timing;
  logic rst_dither;
  logic rst_gain;
  logic rst_accumulator;
  logic rst_solver;
  logic rst_registers;
  logic arst_registers;
  logic arst_axi;

  always_ff @(posedge clk) begin
    rst_frame_timing <= rst_sync;
    rst_dither <= rst_sync;
    rst_gain <= rst_sync;
    rst_accumulator <= rst_sync;
    rst_solver <= rst_sync;
    rst_registers <= rst_sync;
  end

  always_ff @(posedge aclk) begin
    arst_registers <= arst_sync;
    arst_axi <= arst_sync;
  end

  // AXI side
  logic        port_enable;
  logic        req_valid;
  logic        req_write;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        resp_valid;
  logic [1:0]  resp_code;
  logic [31:0] resp_rdata;
  logic        debug_pending;

  pdl_axi_slave u_axi_slave (
    .aclk          (aclk),
    .arst          (arst_axi),
    .arst_sync     (arst_sync),
    .rst_sync      (rst_aclk_sync),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .port_enable   (port_enable),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .resp_valid    (resp_valid),
    .resp_code     (resp_code),
    .resp_rdata    (resp_rdata),
    .debug_pending (debug_pending)
  );

  // configuration, tables and debug
  pdl_config_t        cfg;
  pdl_config_t        live_cfg;
  logic               enable_rise;
  logic               sw_solve_start;
  logic [63:0]        seed;
  logic               seed_load;
  logic               tbl_we;
  logic [2:0]         tbl_id;
  logic [5:0]         tbl_index;
  logic [15:0]        tbl_wdata;
  logic [13:0]        degamma_rdata_r;
  logic [13:0]        degamma_rdata_g;
  logic [13:0]        degamma_rdata_b;
  logic [11:0]        regamma_rdata_r;
  logic [11:0]        regamma_rdata_g;
  logic [11:0]        regamma_rdata_b;
  logic [15:0]        csf_rdata;
  logic [5:0]         dbg_ce;
  logic               dbg_we;
  logic [7:0]         dbg_addr;
  logic [127:0]       dbg_wdata;
  logic [1:0][127:0]  power_rdata;
  logic [3:0][63:0]   atten_rdata;

  // frame timing
  logic [29:0] s1_data;
  logic        s1_frame_start;
  logic [11:0] s2_x;
  logic [10:0] s2_y;
  logic        s2_de;
  logic        s2_line_start;
  logic        s2_frame_start;
  logic        s2_in_window;
  logic        vblank;
  logic        solve_trigger;
  logic        deadline_trigger;
  logic        size_error;
  logic        s15_de;
  logic        s15_bypass;
  logic [29:0] s15_raw;

  // solver results
  logic        result_bank;
  logic [15:0] result_scale;
  logic        atten_valid;
  logic        solve_busy;
  logic        solve_done;
  logic        overrun;
  logic [31:0] solve_cycles;

  pdl_registers u_registers (
    .aclk            (aclk),
    .arst            (arst_registers),
    .clk             (clk),
    .rst             (rst_registers),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_wstrb       (req_wstrb),
    .resp_valid      (resp_valid),
    .resp_code       (resp_code),
    .resp_rdata      (resp_rdata),
    .debug_pending   (debug_pending),
    .port_enable     (port_enable),
    .frame_irq       (frame_irq),
    .s1_frame_start  (s1_frame_start),
    .s2_frame_start  (s2_frame_start),
    .solve_done      (solve_done),
    .overrun         (overrun),
    .size_error      (size_error),
    .solve_busy      (solve_busy),
    .atten_valid     (atten_valid),
    .result_bank     (result_bank),
    .vblank          (vblank),
    .result_scale    (result_scale),
    .solve_cycles    (solve_cycles),
    .cfg             (cfg),
    .live_cfg        (live_cfg),
    .enable_rise     (enable_rise),
    .sw_solve_start  (sw_solve_start),
    .seed            (seed),
    .seed_load       (seed_load),
    .tbl_we          (tbl_we),
    .tbl_id          (tbl_id),
    .tbl_index       (tbl_index),
    .tbl_wdata       (tbl_wdata),
    .degamma_rdata_r (degamma_rdata_r),
    .degamma_rdata_g (degamma_rdata_g),
    .degamma_rdata_b (degamma_rdata_b),
    .regamma_rdata_r (regamma_rdata_r),
    .regamma_rdata_g (regamma_rdata_g),
    .regamma_rdata_b (regamma_rdata_b),
    .csf_rdata       (csf_rdata),
    .dbg_ce          (dbg_ce),
    .dbg_we          (dbg_we),
    .dbg_addr        (dbg_addr),
    .dbg_wdata       (dbg_wdata),
    .power_rdata     (power_rdata),
    .atten_rdata     (atten_rdata)
  );

  pdl_frame_timing u_frame_timing (
    .clk                 (clk),
    .rst                 (rst_frame_timing),
    .pix_in_data         (pix_in_data),
    .pix_in_de           (pix_in_de),
    .pix_in_line_start   (pix_in_line_start),
    .pix_in_frame_start  (pix_in_frame_start),
    .cfg                 (cfg),
    .s1_data             (s1_data),
    .s1_frame_start      (s1_frame_start),
    .s2_x                (s2_x),
    .s2_y                (s2_y),
    .s2_de               (s2_de),
    .s2_line_start       (s2_line_start),
    .s2_frame_start      (s2_frame_start),
    .s2_in_window        (s2_in_window),
    .frame_valid         (),
    .vblank              (vblank),
    .solve_trigger       (solve_trigger),
    .deadline_trigger    (deadline_trigger),
    .size_error          (size_error),
    .s15_de              (s15_de),
    .s15_bypass          (s15_bypass),
    .s15_raw             (s15_raw),
    .pix_out_de          (pix_out_de),
    .pix_out_line_start  (pix_out_line_start),
    .pix_out_frame_start (pix_out_frame_start)
  );

  // pixel path
  logic [13:0] s5_lin_r;
  logic [13:0] s5_lin_g;
  logic [13:0] s5_lin_b;
  logic [15:0] s7_current;
  logic [13:0] s7_luma;
  logic [15:0] s9_gain;
  logic [13:0] s11_lin_r;
  logic [13:0] s11_lin_g;
  logic [13:0] s11_lin_b;
  logic [11:0] s15_code_r;
  logic [11:0] s15_code_g;
  logic [11:0] s15_code_b;

  pdl_degamma u_degamma (
    .clk             (clk),
    .scan_en         (scan_en),
    .s1_data         (s1_data),
    .tbl_we          (tbl_we),
    .tbl_id          (tbl_id),
    .tbl_index       (tbl_index),
    .tbl_wdata       (tbl_wdata),
    .s5_lin_r        (s5_lin_r),
    .s5_lin_g        (s5_lin_g),
    .s5_lin_b        (s5_lin_b),
    .degamma_rdata_r (degamma_rdata_r),
    .degamma_rdata_g (degamma_rdata_g),
    .degamma_rdata_b (degamma_rdata_b)
  );

  pdl_current u_current (
    .clk        (clk),
    .s5_lin_r   (s5_lin_r),
    .s5_lin_g   (s5_lin_g),
    .s5_lin_b   (s5_lin_b),
    .cfg        (cfg),
    .s7_current (s7_current),
    .s7_luma    (s7_luma)
  );

  pdl_apply u_apply (
    .clk       (clk),
    .s5_lin_r  (s5_lin_r),
    .s5_lin_g  (s5_lin_g),
    .s5_lin_b  (s5_lin_b),
    .s9_gain   (s9_gain),
    .s11_lin_r (s11_lin_r),
    .s11_lin_g (s11_lin_g),
    .s11_lin_b (s11_lin_b)
  );

  pdl_regamma u_regamma (
    .clk             (clk),
    .scan_en         (scan_en),
    .s11_lin_r       (s11_lin_r),
    .s11_lin_g       (s11_lin_g),
    .s11_lin_b       (s11_lin_b),
    .tbl_we          (tbl_we),
    .tbl_id          (tbl_id),
    .tbl_index       (tbl_index),
    .tbl_wdata       (tbl_wdata),
    .s15_code_r      (s15_code_r),
    .s15_code_g      (s15_code_g),
    .s15_code_b      (s15_code_b),
    .regamma_rdata_r (regamma_rdata_r),
    .regamma_rdata_g (regamma_rdata_g),
    .regamma_rdata_b (regamma_rdata_b)
  );

  pdl_dither u_dither (
    .clk          (clk),
    .rst          (rst_dither),
    .s15_code_r   (s15_code_r),
    .s15_code_g   (s15_code_g),
    .s15_code_b   (s15_code_b),
    .s15_de       (s15_de),
    .s15_bypass   (s15_bypass),
    .s15_raw      (s15_raw),
    .seed         (seed),
    .seed_load    (seed_load),
    .pix_out_data (pix_out_data)
  );

  // SRAM clients
  logic [1:0]        acc_power_ce;
  logic [1:0]        acc_power_we;
  logic [1:0][7:0]   acc_power_addr;
  logic [1:0][127:0] acc_power_wdata;
  logic [3:0]        gain_atten_ce;
  logic [7:0]        gain_atten_addr;
  logic [1:0]        solv_power_ce;
  logic [7:0]        solv_power_addr;
  logic [3:0]        solv_atten_ce;
  logic [3:0]        solv_atten_we;
  logic [3:0][7:0]   solv_atten_addr;
  logic [3:0][63:0]  solv_atten_wdata;

  pdl_accumulator u_accumulator (
    .clk             (clk),
    .rst             (rst_accumulator),
    .scan_en         (scan_en),
    .cfg             (cfg),
    .s2_x            (s2_x),
    .s2_y            (s2_y),
    .s2_de           (s2_de),
    .s2_in_window    (s2_in_window),
    .s2_line_start   (s2_line_start),
    .s2_frame_start  (s2_frame_start),
    .s7_current      (s7_current),
    .s7_luma         (s7_luma),
    .acc_power_ce    (acc_power_ce),
    .acc_power_we    (acc_power_we),
    .acc_power_addr  (acc_power_addr),
    .acc_power_wdata (acc_power_wdata),
    .power_rdata     (power_rdata)
  );

  pdl_gain u_gain (
    .clk              (clk),
    .rst              (rst_gain),
    .scan_en          (scan_en),
    .cfg              (cfg),
    .s2_x             (s2_x),
    .s2_y             (s2_y),
    .s2_in_window     (s2_in_window),
    .s2_line_start    (s2_line_start),
    .s2_frame_start   (s2_frame_start),
    .deadline_trigger (deadline_trigger),
    .result_bank      (result_bank),
    .result_scale     (result_scale),
    .atten_valid      (atten_valid),
    .s9_gain          (s9_gain),
    .gain_atten_ce    (gain_atten_ce),
    .gain_atten_addr  (gain_atten_addr),
    .atten_rdata      (atten_rdata)
  );

  pdl_solver #(
    .LANES (LANES)
  ) u_solver (
    .clk              (clk),
    .rst              (rst_solver),
    .scan_en          (scan_en),
    .cfg              (cfg),
    .live_cfg         (live_cfg),
    .solve_trigger    (solve_trigger),
    .sw_solve_start   (sw_solve_start),
    .deadline_trigger (deadline_trigger),
    .s2_frame_start   (s2_frame_start),
    .enable_rise      (enable_rise),
    .tbl_we           (tbl_we),
    .tbl_id           (tbl_id),
    .tbl_index        (tbl_index),
    .tbl_wdata        (tbl_wdata),
    .csf_rdata        (csf_rdata),
    .solv_power_ce    (solv_power_ce),
    .solv_power_addr  (solv_power_addr),
    .power_rdata      (power_rdata),
    .solv_atten_ce    (solv_atten_ce),
    .solv_atten_we    (solv_atten_we),
    .solv_atten_addr  (solv_atten_addr),
    .solv_atten_wdata (solv_atten_wdata),
    .atten_rdata      (atten_rdata),
    .result_bank      (result_bank),
    .result_scale     (result_scale),
    .atten_valid      (atten_valid),
    .solve_busy       (solve_busy),
    .solve_done       (solve_done),
    .overrun          (overrun),
    .solve_cycles     (solve_cycles)
  );

  // Port multiplexers, fixed priority: solver, then accumulator or gain
  // prefetch, then debug. The clients are separated in time, so a request
  // never loses, and the priority only decides which pins the idle ones drive.
  logic [1:0]        power_ce;
  logic [1:0]        power_we;
  logic [1:0][7:0]   power_addr;
  logic [1:0][127:0] power_wdata;
  logic [3:0]        atten_ce;
  logic [3:0]        atten_we;
  logic [3:0][7:0]   atten_addr;
  logic [3:0][63:0]  atten_wdata;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      power_ce[p] = solv_power_ce[p] | acc_power_ce[p] | dbg_ce[SRAM_POWER_EVEN + p];
      if (solv_power_ce[p]) begin
        power_we[p] = 1'b0;
        power_addr[p] = solv_power_addr;
      end else if (acc_power_ce[p]) begin
        power_we[p] = acc_power_we[p];
        power_addr[p] = acc_power_addr[p];
      end else begin
        power_we[p] = dbg_we;
        power_addr[p] = dbg_addr;
      end
      power_wdata[p] = acc_power_ce[p] ? acc_power_wdata[p] : dbg_wdata;
    end

    for (int i = 0; i < 4; i++) begin
      atten_ce[i] = solv_atten_ce[i] | gain_atten_ce[i] | dbg_ce[SRAM_ATTEN_X_EVEN + i];
      if (solv_atten_ce[i]) begin
        atten_we[i] = solv_atten_we[i];
        atten_addr[i] = solv_atten_addr[i];
      end else if (gain_atten_ce[i]) begin
        atten_we[i] = 1'b0;
        atten_addr[i] = gain_atten_addr;
      end else begin
        atten_we[i] = dbg_we;
        atten_addr[i] = dbg_addr;
      end
      atten_wdata[i] = solv_atten_ce[i] ? solv_atten_wdata[i] : dbg_wdata[63:0];
    end
  end

  // memories
  pdl_sram_256x128 u_power_even (
    .clk   (clk),
    .ce    (power_ce[0]),
    .we    (power_we[0]),
    .addr  (power_addr[0]),
    .wdata (power_wdata[0]),
    .rdata (power_rdata[0])
  );

  pdl_sram_256x128 u_power_odd (
    .clk   (clk),
    .ce    (power_ce[1]),
    .we    (power_we[1]),
    .addr  (power_addr[1]),
    .wdata (power_wdata[1]),
    .rdata (power_rdata[1])
  );

  pdl_sram_256x64 u_atten_x_even (
    .clk   (clk),
    .ce    (atten_ce[0]),
    .we    (atten_we[0]),
    .addr  (atten_addr[0]),
    .wdata (atten_wdata[0]),
    .rdata (atten_rdata[0])
  );

  pdl_sram_256x64 u_atten_x_odd (
    .clk   (clk),
    .ce    (atten_ce[1]),
    .we    (atten_we[1]),
    .addr  (atten_addr[1]),
    .wdata (atten_wdata[1]),
    .rdata (atten_rdata[1])
  );

  pdl_sram_256x64 u_atten_y_even (
    .clk   (clk),
    .ce    (atten_ce[2]),
    .we    (atten_we[2]),
    .addr  (atten_addr[2]),
    .wdata (atten_wdata[2]),
    .rdata (atten_rdata[2])
  );

  pdl_sram_256x64 u_atten_y_odd (
    .clk   (clk),
    .ce    (atten_ce[3]),
    .we    (atten_we[3]),
    .addr  (atten_addr[3]),
    .wdata (atten_wdata[3]),
    .rdata (atten_rdata[3])
  );

endmodule
