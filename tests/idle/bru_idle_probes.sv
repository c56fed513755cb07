// Idle probes of the block, for the idle test only (make bench-idle). The sign-off bench observes
// the block at its ports alone; this file adds probes bound into the kit's clock-gate cell and the
// macro models, which end a run on a gated clock edge or a macro enable while the bench's
// idle_check is set. The specification's clock-gating section states that, once the last record of
// the last tile has left and no beat is offered, every gate is closed and no macro is enabled.
// The binds name cells and macro models rather than RTL modules, so they hold in a flattened
// netlist as well.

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
