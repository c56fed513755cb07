// Probes for the idle test only: the binds name the kit's clock-gate cell and the macro models, so
// they hold in the flattened netlist of a mutant too.

module bru_idle_probe (
  input logic clk,
  input logic active
);

  always @(posedge clk) begin
    if (bru_tb.idle_check && active) begin
      $display("BENCH FAIL %m active while the block is idle (test %s, core edge %0d)", bru_tb.test_name, bru_tb.edge_count);
      $fatal(1, "idle activity");
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R bru_idle_probe u_idle_probe (.clk(GCLK), .active(1'b1));
bind fakeram_256x64 bru_idle_probe u_idle_probe (.clk(clk), .active(ce_in));
bind fakeram_256x128 bru_idle_probe u_idle_probe (.clk(clk), .active(ce_in));
bind fakeregfile_128x64 bru_idle_probe u_idle_probe (.clk(wclk), .active(ren_in | wen_in));
bind fakeregfile_64x64 bru_idle_probe u_idle_probe (.clk(wclk), .active(ren_in | wen_in));
