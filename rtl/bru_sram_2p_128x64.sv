module bru_sram_2p_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] rdata,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] wdata
);

  logic read_clock;
  logic write_clock;

  // each port's clock runs only in a cycle in which that port is accessed
  bru_macro_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_en),
    .test_enable (test_enable),
    .gated_clock (read_clock)
  );

  bru_macro_clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (write_en),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (rdata),
    .wclk      (write_clock),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
