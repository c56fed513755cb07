`timescale 1ns/1ps

module bru_short_reset_tb;

  localparam int WEST_DEPTH = 4096;
  localparam int EAST_DEPTH = 1024;
  localparam int SWEEP = 256;
  localparam logic [255:0] WEST_END = '1;
  localparam logic [319:0] EAST_END = '1;

  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic west_valid = 1'b0;
  wire west_ready;
  logic [255:0] west_data = '0;
  wire east_valid;
  wire [319:0] east_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] scan_out;

  bru_top #(.LANES(1)) dut (
    .clk_core(clk_core),
    .clk_apb(clk_apb),
    .rst_core_n(rst_core_n),
    .rst_apb_n(rst_apb_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .west_valid(west_valid),
    .west_ready(west_ready),
    .west_data(west_data),
    .east_valid(east_valid),
    .east_data(east_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  always #0.45 clk_core = ~clk_core;
  always #5 clk_apb = ~clk_apb;

  longint edge_count = 0;

  always @(posedge clk_core) edge_count <= edge_count + 1;

  // stream and expected records of run small
  logic [255:0] west_memory [WEST_DEPTH];
  logic [319:0] east_memory [EAST_DEPTH];
  int beat_total = 0;
  int beat = 0;

  // the case folder of the sources under test, tests/cases unless +cases names another
  string cases = "tests/cases";

  initial begin
    void'($value$plusargs("cases=%s", cases));
    for (int b = 0; b < WEST_DEPTH; b++) west_memory[b] = WEST_END;
    for (int r = 0; r < EAST_DEPTH; r++) east_memory[r] = EAST_END;
    $readmemh({cases, "/small.west.hex"}, west_memory);
    $readmemh({cases, "/small.lanes1.east.hex"}, east_memory);
    while (west_memory[beat_total] !== WEST_END) beat_total++;
  end

  // west driver, every beat offered back to back
  always @(posedge clk_core) begin
    if (west_valid && west_ready) beat <= beat + 1;
  end

  always @(negedge clk_core) begin
    west_valid <= beat < beat_total;
    west_data <= west_memory[beat];
  end

  // tiles announced and records sent after the pulse
  bit pulsed = 1'b0;
  bit tile_after [int];
  logic [319:0] records_after [$];
  logic [319:0] records_expected [$];

  always @(posedge clk_core) begin
    if (pulsed && west_valid && west_ready && west_data[255]) tile_after[int'(west_data[15:0])] = 1'b1;
    if (pulsed && east_valid === 1'b1) records_after.push_back(east_data);
  end

  // The pin falls two edges after the last pair of a backward sweep leaves the sequencer, so that
  // the lane still holds that Gaussian's last pairs.
  int low_edges = 2;
  int sweep_choice = 3;
  int sweep_ends = 0;
  longint pulse_edge = -1;

  always @(posedge clk_core) begin
    if (rst_core_n && pulse_edge < 0 && dut.u_sequencer.pair_valid && dut.u_sequencer.pair_pass == 2'd2
        && dut.u_sequencer.pair_sweep == 8'(SWEEP - 1)) begin
      sweep_ends++;
      if (sweep_ends == sweep_choice) pulse_edge = edge_count + 2;
    end
  end

  initial begin
    int errors;

    void'($value$plusargs("low_edges=%d", low_edges));
    void'($value$plusargs("sweep=%d", sweep_choice));

    // resets, then CONTROL.enable
    repeat (6) @(posedge clk_apb);
    rst_apb_n = 1'b1;
    @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
    repeat (10) @(posedge clk_apb);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = 12'h004;
    apb_pwdata = 32'd1;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    do @(posedge clk_apb); while (!apb_pready);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    // short core reset
    wait (pulse_edge >= 0);
    while (edge_count < pulse_edge) @(posedge clk_core);
    #0.3;
    rst_core_n = 1'b0;
    pulsed = 1'b1;
    $display("core reset pin low after edge %0d, over %0d edges", edge_count, low_edges);
    repeat (low_edges) @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;

    // records after the pulse are exactly those of the tiles announced after it
    wait (beat == beat_total);
    for (int r = 0; r < EAST_DEPTH && east_memory[r] !== EAST_END; r++) begin
      if (tile_after.exists(int'(east_memory[r][319:304]))) records_expected.push_back(east_memory[r]);
    end
    for (int wait_edges = 0; wait_edges < 3 * SWEEP * 257 && records_after.size() < records_expected.size(); wait_edges++) begin
      @(posedge clk_core);
    end
    repeat (4 * SWEEP) @(posedge clk_core);

    errors = 0;
    foreach (records_expected[r]) begin
      if (r < records_after.size() && records_after[r] !== records_expected[r]) begin
        $display("SHORT RESET FAIL record %0d after the pulse is %h, expected %h", r, records_after[r], records_expected[r]);
        errors++;
      end
    end
    if (records_after.size() != records_expected.size()) begin
      $display("SHORT RESET FAIL %0d records after the pulse, %0d expected", records_after.size(), records_expected.size());
      errors++;
    end
    if (errors != 0) $fatal(1, "short reset failed");
    $display("SHORT RESET PASS %0d records after the pulse", records_expected.size());
    $finish;
  end

endmodule
