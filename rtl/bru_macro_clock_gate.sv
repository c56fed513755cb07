// Clock gate of one macro clock pin. The cell drives the macro pin directly, so it is the kit's
// strong low-threshold gate: the unit gates' ICGx1 would give about 385 ps of slew at the slow
// corner into a macro clock pin, beyond the macro's 227 ps maximum transition.
module bru_macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  ICGx5_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
