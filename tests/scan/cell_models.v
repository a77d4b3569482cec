// clock gates
// Liberty gives these as a statetable, which read_liberty cannot turn into a
// model. The enable latch is transparent while CLK is low. The LVT gate's
// model is rtl/models/ICGx1_ASAP7_75t_L.sv.
module ICGx1_ASAP7_75t_SL (ENA, SE, CLK, GCLK);
  input ENA;
  input SE;
  input CLK;
  output GCLK;
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

// physical cells without a Liberty view
module TAPCELL_ASAP7_75t_L; endmodule
module TAPCELL_WITH_FILLER_ASAP7_75t_L; endmodule
module FILLER_ASAP7_75t_L; endmodule
module FILLERxp5_ASAP7_75t_L; endmodule
module DECAPx1_ASAP7_75t_L; endmodule
module DECAPx2_ASAP7_75t_L; endmodule
module DECAPx2b_ASAP7_75t_L; endmodule
module DECAPx4_ASAP7_75t_L; endmodule
module DECAPx6_ASAP7_75t_L; endmodule
module DECAPx10_ASAP7_75t_L; endmodule
module TAPCELL_ASAP7_75t_SL; endmodule
module TAPCELL_WITH_FILLER_ASAP7_75t_SL; endmodule
module FILLER_ASAP7_75t_SL; endmodule
module FILLERxp5_ASAP7_75t_SL; endmodule
module DECAPx1_ASAP7_75t_SL; endmodule
module DECAPx2_ASAP7_75t_SL; endmodule
module DECAPx2b_ASAP7_75t_SL; endmodule
module DECAPx4_ASAP7_75t_SL; endmodule
module DECAPx6_ASAP7_75t_SL; endmodule
module DECAPx10_ASAP7_75t_SL; endmodule
