// Reset synchronizer: both the assertion and the release pass two flops of the domain's clock, so
// the synchronized reset changes only at a clock edge and reaches every register of the domain as
// an ordinary timed path. A register then takes the reset at the second rising edge after the first
// stage has sampled the pin low.
module sch_reset_sync (
  input clk,
  input async_rst_n,
  output sync_rst_n
);

  sch_sync u_sync (
    .clk(clk),
    .data_in(async_rst_n),
    .data_out(sync_rst_n)
  );

endmodule
