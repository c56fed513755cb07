module bru_sram_1rw_256x128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         read_en,
  input  logic         write_en,
  input  logic [7:0]   read_addr,
  input  logic [7:0]   write_addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [7:0] addr;
  logic       macro_clock;

  assign addr = write_en ? write_addr : read_addr;

  // the macro is clocked only in a cycle in which its port is accessed
  bru_macro_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (read_en | write_en),
    .test_enable (test_enable),
    .gated_clock (macro_clock)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clock),
    .ce_in   (read_en | write_en),
    .we_in   (write_en),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

`ifndef SYNTHESIS
  // single port: a read and a write in one cycle would lose the read
  always @(posedge clk) begin
    assert ((read_en & write_en) !== 1'b1)
      else $error("%m: read and write in the same cycle");
  end
`endif

endmodule
