// Reset synchronizer: asynchronous assert, release after two clock edges
module pdl_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge reset_n_async) begin
    if (!reset_n_async) begin
      stages <= 2'b11;
    end else begin
      stages <= {stages[0], 1'b0};
    end
  end

  assign reset = stages[1];

endmodule
