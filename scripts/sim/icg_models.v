// Simulation models of the ASAP7 integrated clock gate (latch_posedge_precontrol), in the
// flavours that the netlists use: RVT as instantiated, SLVT after the slice's setup ECO

module sch_icg_model (
  input CLK,
  input ENA,
  input SE,
  output GCLK
);

  reg enable_latch;

  // The latch is open while CLK is low, so an enable that changes in the high phase waits for
  // the next cycle.
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  sch_icg_model u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx1_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  sch_icg_model u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  sch_icg_model u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
