// Simulation stand-ins for the low-threshold cells that the RTL instantiates. The kit's Verilog
// models cover the regular-threshold flavour only; the function is the same in every flavour, so
// each stand-in passes its pins to the regular-threshold cell of the same name.
module ICGx5_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;

  ICGx5_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
