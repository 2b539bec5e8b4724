// AXI4-Lite slave with one read and one write in flight.
// Each channel holds its address (and write data) until its response has been
// taken, and the two channels share one request bus to the register file, so
// exactly one request is outstanding there. When a read and a write both wait,
// the one that was complete first goes first, and a read goes first when they
// completed in the same cycle, so that it returns the old value.
module pdl_axi_slave (
  input  logic        aclk,
  input  logic        arst,
  input  logic        arst_sync,
  input  logic        rst_sync,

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

  input  logic        port_enable,
  output logic        req_valid,
  output logic        req_write,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        resp_valid,
  input  logic [1:0]  resp_code,
  input  logic [31:0] resp_rdata,

  output logic        debug_pending
);

  logic        aw_held;
  logic [15:2] aw_addr;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_held;
  logic [15:2] ar_addr;

  logic        write_issued;
  logic        read_issued;
  logic        bus_busy;
  logic        write_first;

  logic        write_waiting;
  logic        read_waiting;
  logic        issue_write;
  logic        issue_read;
  logic        write_done;
  logic        read_done;

  logic        bvalid;
  logic        rvalid;
  logic        port_reset;

  // Ready only from registers, so no input reaches an output in one cycle. The
  // synchronizers' last stages are set as a reset is asserted, a cycle before
  // arst, so the readies and response valids fall at once and a response cut by
  // a short aresetn pulse is never shown after it.
  assign port_reset = arst_sync | rst_sync;
  assign s_axi_awready = port_enable & ~arst & ~port_reset & ~aw_held;
  assign s_axi_wready = port_enable & ~arst & ~port_reset & ~w_held;
  assign s_axi_arready = port_enable & ~arst & ~port_reset & ~ar_held;
  assign s_axi_bvalid = bvalid & ~arst_sync;
  assign s_axi_rvalid = rvalid & ~arst_sync;

  assign write_waiting = aw_held & w_held & ~write_issued;
  assign read_waiting = ar_held & ~read_issued;
  assign issue_write = ~bus_busy & write_waiting & (write_first | ~read_waiting);
  assign issue_read = ~bus_busy & read_waiting & ~issue_write;
  assign write_done = s_axi_bvalid & s_axi_bready;
  assign read_done = s_axi_rvalid & s_axi_rready;

  // address and data holding
  always_ff @(posedge aclk) begin
    if (s_axi_awvalid & s_axi_awready) begin
      aw_addr <= s_axi_awaddr[15:2];
    end
    if (s_axi_wvalid & s_axi_wready) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
    if (s_axi_arvalid & s_axi_arready) begin
      ar_addr <= s_axi_araddr[15:2];
    end
  end

  // channel state
  always_ff @(posedge aclk) begin
    if (arst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      write_issued <= 1'b0;
      read_issued <= 1'b0;
      write_first <= 1'b0;
    end else begin
      if (write_done) begin
        aw_held <= 1'b0;
        w_held <= 1'b0;
        write_issued <= 1'b0;
      end else begin
        if (s_axi_awvalid & s_axi_awready) begin
          aw_held <= 1'b1;
        end
        if (s_axi_wvalid & s_axi_wready) begin
          w_held <= 1'b1;
        end
        if (issue_write) begin
          write_issued <= 1'b1;
        end
      end

      if (read_done) begin
        ar_held <= 1'b0;
        read_issued <= 1'b0;
      end else begin
        if (s_axi_arvalid & s_axi_arready) begin
          ar_held <= 1'b1;
        end
        if (issue_read) begin
          read_issued <= 1'b1;
        end
      end

      // age of a waiting write against a waiting read
      if (write_waiting & ~read_waiting) begin
        write_first <= 1'b1;
      end else if (~write_waiting) begin
        write_first <= 1'b0;
      end
    end
  end

  // An accepted access to a debug window counts until its response is out, so
  // that an enable commit waits for it.
  function automatic logic window_address(input logic [15:13] address);
    window_address = (address == 3'b010) | (address == 3'b100) | (address == 3'b101);
  endfunction

  assign debug_pending = (ar_held & ~s_axi_rvalid & window_address(ar_addr[15:13]))
                         | (aw_held & ~s_axi_bvalid & window_address(aw_addr[15:13]));

  // request bus
  always_ff @(posedge aclk) begin
    if (arst) begin
      req_valid <= 1'b0;
      req_write <= 1'b0;
      bus_busy <= 1'b0;
    end else begin
      req_valid <= issue_write | issue_read;
      if (issue_write | issue_read) begin
        req_write <= issue_write;
        bus_busy <= 1'b1;
      end else if (resp_valid) begin
        bus_busy <= 1'b0;
      end
    end
  end

  assign req_addr = req_write ? aw_addr : ar_addr;
  assign req_wdata = w_data;
  assign req_wstrb = w_strb;

  // responses
  always_ff @(posedge aclk) begin
    if (arst) begin
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      if (resp_valid & bus_busy & req_write) begin
        bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        bvalid <= 1'b0;
      end
      if (resp_valid & bus_busy & ~req_write) begin
        rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (arst) begin
      s_axi_bresp <= 2'b00;
      s_axi_rresp <= 2'b00;
      s_axi_rdata <= '0;
    end else begin
      if (resp_valid & bus_busy & req_write) begin
        s_axi_bresp <= resp_code;
      end
      if (resp_valid & bus_busy & ~req_write) begin
        s_axi_rresp <= resp_code;
        s_axi_rdata <= resp_rdata;
      end
    end
  end

endmodule
