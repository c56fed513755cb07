// Measurement probe for mutant 102 of the seed 17 draw on functional ECO 1 (drain_bit7_held.patch):
// the most core cycles that pass from the last pair in the sequencer to a macro access of a lane
// or to a record on the east port, over a run. Built into the idle test's bench beside its probes:
//   make bench-idle IDLE_PROBES="tests/idle/bru_idle_probes.sv tests/mutants/drain_probe.sv" IDLE_BUILD=DIR
// Each run prints the two figures at its end, which the idle test's verdict leaves aside: the probe
// measures and checks nothing.
module bru_drain_probe (
  input logic clk,
  input logic pair_valid,
  input logic lane_access,
  input logic east_valid
);

  longint since = 1000000;
  longint worst_access = 0;
  longint worst_east = 0;

  always @(posedge clk) begin
    if (pair_valid) since = 0;
    else since++;
    if (!pair_valid && lane_access && since < 100000 && since > worst_access) worst_access = since;
    if (!pair_valid && east_valid && since < 100000 && since > worst_east) worst_east = since;
  end

  final begin
    $display("FIGURE drain_lane_access_cycles %0d", worst_access);
    $display("FIGURE drain_east_record_cycles %0d", worst_east);
  end

endmodule

bind bru_top bru_drain_probe u_drain_probe (
  .clk         (clk_core),
  .pair_valid  (pair_valid),
  .lane_access ((|ckpt_read_en) | (|ckpt_write_en) | (|replay_read_en) | (|replay_write_en) |
                (|color_read_en) | (|color_write_en)),
  .east_valid  (east_valid)
);
