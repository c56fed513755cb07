// Probes for the idle test only: the binds name the kit's clock-gate cells and the macro models, so
// they hold in the flattened netlist of a mutant too.

package bru_idle_probe_pkg;
  localparam int MACRO_CLOCK_PINS = 54;

  int macro_clock_probes = 0;
endpackage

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

module bru_macro_clock_probe (
  input logic clk,
  input logic access
);

  initial bru_idle_probe_pkg::macro_clock_probes++;

  always @(posedge clk) begin
    if (!access) begin
      $display("BENCH FAIL %m: macro clock edge without an access on its port (test %s, core edge %0d)", bru_tb.test_name, bru_tb.edge_count);
      $fatal(1, "macro clock without access");
    end
  end

endmodule

// Every probe registers itself at time zero, so a count short of the macro clock pins at the first
// core edge means that a bind matched nothing.
module bru_macro_clock_census (
  input logic clk
);

  initial begin
    @(posedge clk);
    if (bru_idle_probe_pkg::macro_clock_probes != bru_idle_probe_pkg::MACRO_CLOCK_PINS) begin
      $display("BENCH FAIL %0d macro clock pins probed, %0d expected", bru_idle_probe_pkg::macro_clock_probes, bru_idle_probe_pkg::MACRO_CLOCK_PINS);
      $fatal(1, "macro clock probes missing");
    end
  end

endmodule

// idle spell
bind ICGx1_ASAP7_75t_R bru_idle_probe u_idle_probe (.clk(GCLK), .active(1'b1));
bind ICGx5_ASAP7_75t_L bru_idle_probe u_idle_probe (.clk(GCLK), .active(1'b1));
bind fakeram_256x64 bru_idle_probe u_idle_probe (.clk(clk), .active(ce_in));
bind fakeram_256x128 bru_idle_probe u_idle_probe (.clk(clk), .active(ce_in));
bind fakeregfile_128x64 bru_idle_probe u_idle_probe (.clk(wclk), .active(ren_in | wen_in));
bind fakeregfile_64x64 bru_idle_probe u_idle_probe (.clk(wclk), .active(ren_in | wen_in));
bind fakeregfile_128x64 bru_idle_probe u_idle_read_probe (.clk(rclk), .active(ren_in | wen_in));
bind fakeregfile_64x64 bru_idle_probe u_idle_read_probe (.clk(rclk), .active(ren_in | wen_in));

// macro clock pins, whole run
bind fakeram_256x64 bru_macro_clock_probe u_clock_probe (.clk(clk), .access(ce_in));
bind fakeram_256x128 bru_macro_clock_probe u_clock_probe (.clk(clk), .access(ce_in));
bind fakeregfile_128x64 bru_macro_clock_probe u_read_clock_probe (.clk(rclk), .access(ren_in));
bind fakeregfile_128x64 bru_macro_clock_probe u_write_clock_probe (.clk(wclk), .access(wen_in));
bind fakeregfile_64x64 bru_macro_clock_probe u_read_clock_probe (.clk(rclk), .access(ren_in));
bind fakeregfile_64x64 bru_macro_clock_probe u_write_clock_probe (.clk(wclk), .access(wen_in));
bind bru_tb bru_macro_clock_census u_macro_clock_census (.clk(clk_core));
