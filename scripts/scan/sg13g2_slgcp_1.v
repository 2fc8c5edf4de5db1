// Clock gate with test enable, for simulation from Liberty cell models (Yosys leaves it out)
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable;

  // verilator lint_off LATCH
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  // verilator lint_on LATCH

  assign GCLK = CLK & enable;
endmodule
