// Reset synchronizer with asynchronous assertion, kept as the bad input of reset-edge-broken
module sch_reset_sync (
  input clk,
  input async_rst_n,
  output sync_rst_n
);

  reg [1:0] stage;

  always @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  assign sync_rst_n = stage[1];

endmodule
