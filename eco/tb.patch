diff -ruN a/tb/bru_tb.sv b/tb/bru_tb.sv
--- a/tb/bru_tb.sv
+++ b/tb/bru_tb.sv
@@ -88,12 +88,28 @@
   // clocks
   real core_period_ns = 0.9;
 
+  // While core_clock_held is set, the core clock stays low for whole periods, and the edge grid
+  // of core_edge_after moves on by one period for each rising edge left out.
+  bit core_clock_held = 1'b0;
+  real edge_zero_ns = -1.0;
+
   initial begin
     if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.9;
-    forever #(core_period_ns * 0.5 * 1ns) clk_core = ~clk_core;
+    forever begin
+      #(core_period_ns * 0.5 * 1ns);
+      if (clk_core || !core_clock_held) begin
+        clk_core = ~clk_core;
+      end else begin
+        #(core_period_ns * 0.5 * 1ns);
+        edge_zero_ns += core_period_ns;
+      end
+    end
   end
 
-  always #(5ns) clk_apb = ~clk_apb;
+  // While apb_clock_held is set, clk_apb stays low.
+  bit apb_clock_held = 1'b0;
+
+  always #(5ns) clk_apb = apb_clock_held ? 1'b0 : ~clk_apb;
 
   // edge numbers: every process woken by an edge sees the number of that edge
   longint edge_count = 0;
@@ -104,7 +120,8 @@
 
   // run state
   string test_name = "";
-  string cases = "tests/cases";
+  // Sign-off passes no +cases, and the cases of release 1.2 stand in the patched copy.
+  string cases = "build/eco1/src/tests/cases";
   int error_count = 0;
   int lanes = 0;
   int sweep_cycles = 0;
@@ -170,6 +187,17 @@
   // idle spell, watched by the probes bound below
   bit idle_check = 1'b0;
 
+  // ERROR bits that the model gives for each tile, and the value that the register must hold
+  logic [15:0] error_mem [4 * MAX_TILES];
+  logic [1:0] error_expected = 2'b00;
+  bit error_watch_done = 1'b0;
+
+  // time of the last clk_apb edge and of core edge 0
+  real apb_edge_ns = 0.0;
+
+  always @(posedge clk_apb) apb_edge_ns = $realtime / 1ns;
+  always @(posedge clk_core) if (edge_count == 0) edge_zero_ns = $realtime / 1ns;
+
   // failures
   task automatic fail(input string message);
     error_count++;
@@ -196,6 +224,11 @@
     endcase
   endfunction
 
+  function automatic bit record_not_finite(input logic [319:0] word);
+    for (int field = 0; field < 9; field++) if (&word[32 * field + 23 +: 8]) return 1'b1;
+    return 1'b0;
+  endfunction
+
   // sweep schedule
   function automatic int segment_last(input int count, input int segment);
     int last;
@@ -234,6 +267,8 @@
     for (int r = 0; r < EAST_DEPTH; r++) east_mem[r] = EAST_END;
     $readmemh(west_name, west_mem);
     $readmemh(east_name, east_mem);
+    for (int e = 0; e < 4 * MAX_TILES; e++) error_mem[e] = '1;
+    $readmemh({cases, "/", test_name, ".error"}, error_mem);
     while (beat_total < WEST_DEPTH && west_mem[beat_total] !== WEST_END) beat_total++;
     while (file_record_total < EAST_DEPTH && east_mem[file_record_total] !== EAST_END) file_record_total++;
     if (beat_total == 0) fail($sformatf("%s holds no beats", west_name));
@@ -293,6 +328,18 @@
       tile_phase[j] = -1;
       if (count <= 256 && tile_last_beat[j] - tile_first_beat[j] != count + 64)
         fail($sformatf("tile %0d of the stream has %0d beats, not %0d", tile_number[j], tile_last_beat[j] - tile_first_beat[j] + 1, count + 65));
+      if (error_mem[4 * j] === 16'hFFFF) begin
+        if (!(test_name == "small" && j == tile_total - 1)) fail($sformatf("the model gives no ERROR bits for tile %0d", tile_number[j]));
+      end else begin
+        logic [1:0] from_records;
+        logic [15:0] from_model;
+        from_records = {1'b0, count > 256};
+        if (count >= 1 && count <= 256 && pointer + count <= file_record_total)
+          for (int r = 0; r < count; r++) if (record_not_finite(east_mem[pointer + r])) from_records[1] = 1'b1;
+        from_model = error_mem[4 * j + (lanes == 1 ? 1 : lanes == 2 ? 2 : 3)];
+        if (error_mem[4 * j] !== 16'(tile_number[j]) || from_model !== 16'(from_records))
+          fail($sformatf("the model's ERROR bits for tile %0d are %0h, its records and header give %0h", tile_number[j], from_model, from_records));
+      end
       if (count >= 1 && count <= 256) begin
         if (pointer < file_record_total && int'(east_mem[pointer][319:304]) == tile_number[j]) begin
           for (int r = 0; r < count; r++) begin
@@ -336,6 +383,15 @@
       end
     end
 
+    // the not_finite run's first core reset hits its sixteenth tile (index 15) in the forward
+    // pass, and its second the last tile's third record, so that two records of it leave
+    if (test_name == "not_finite" && tile_total > 22) begin
+      tile_hit[15] = 1'b1;
+      tile_records[15] = 0;
+      tile_hit[22] = 1'b1;
+      tile_records[22] = 2;
+    end
+
     record_total = 0;
     for (int j = 0; j < tile_total; j++) begin
       int first;
@@ -381,7 +437,10 @@
       end else begin
         if (first_accept_edge < 0) first_accept_edge = edge_count;
         while (monitor_tile + 1 < tile_total && beats_accepted > tile_last_beat[monitor_tile]) monitor_tile++;
-        if (beats_accepted == tile_first_beat[monitor_tile]) tile_header_edge[monitor_tile] = edge_count;
+        if (beats_accepted == tile_first_beat[monitor_tile]) begin
+          tile_header_edge[monitor_tile] = edge_count;
+          if (tile_count[monitor_tile] > 256) error_expected[0] = 1'b1;
+        end
         if (west_data !== west_mem[beats_accepted]) fail($sformatf("beat %0d was accepted as %064h, the stream holds %064h", beats_accepted, west_data, west_mem[beats_accepted]));
         if (beats_accepted == tile_last_beat[monitor_tile] && tile_count[monitor_tile] <= 256) schedule_tile(monitor_tile, edge_count);
       end
@@ -401,6 +460,7 @@
     r = position - tile_first_record[j];
     gaussian = tile_count[j] - 1 - r;
     expected = east_mem[expected_record[position]];
+    if (record_not_finite(expected)) error_expected[1] = 1'b1;
     if (east_data[319:304] !== expected[319:304])
       fail($sformatf("record %0d: tile number %0d, expected %0d", position, east_data[319:304], expected[319:304]));
     if (east_data[303:288] !== expected[303:288])
@@ -630,6 +690,7 @@
     core_resets++;
     last_core_reset_edge = edge_count;
     records_at_reset = records_seen;
+    error_expected = 2'b00;
     chain_valid = 1'b0;
     for (int j = 0; j < tile_total; j++) begin
       if (tile_records[j] > 0 && beats_accepted > tile_first_beat[j] && records_seen < tile_first_record[j] + tile_records[j])
@@ -784,6 +845,7 @@
     if (data < with_records || data > with_records + without_records)
       fail($sformatf("TILES reads %0d, expected %0d tiles with records and at most %0d more without", data, with_records, without_records));
     expect_read(ADDR_STATUS, 32'h0, 32'h7, "STATUS at the end");
+    expect_read(ADDR_ERROR, {30'h0, error_expected}, 32'h3, "ERROR at the end");
   endtask
 
   task automatic enable_core();
@@ -939,7 +1001,7 @@
     expect_read(ADDR_ID, ID_VALUE, '1, "ID");
     expect_read(ADDR_CONTROL, 32'h0, 32'h1, "CONTROL");
     expect_read(ADDR_STATUS, 32'h0, 32'h7, "STATUS");
-    expect_read(ADDR_ERROR, 32'h0, 32'h1, "ERROR");
+    expect_read(ADDR_ERROR, 32'h0, 32'h3, "ERROR");
     expect_read(ADDR_TILES, 32'h0, '1, "TILES");
     expect_read(ADDR_RECORDS, 32'h0, '1, "RECORDS");
     expect_read(ADDR_LANES, lanes, '1, "LANES");
@@ -997,13 +1059,14 @@
     // count_over and its clear
     count_over = 1'b0;
     for (int j = 0; j < tile_total; j++) if (tile_count[j] > 256) count_over = 1'b1;
-    expect_read(ADDR_ERROR, {31'h0, count_over}, 32'h1, "ERROR after the stream");
+    expect_read(ADDR_ERROR, {31'h0, count_over}, 32'h3, "ERROR after the stream");
     expect_write(ADDR_ERROR, 32'h0, 1'b0, "ERROR");
-    expect_read(ADDR_ERROR, {31'h0, count_over}, 32'h1, "ERROR after writing 0");
+    expect_read(ADDR_ERROR, {31'h0, count_over}, 32'h3, "ERROR after writing 0");
     // the clear follows the read with no idle cycle, while the read's handshake still settles
     apb_access(1'b1, ADDR_ERROR, 32'h1, 1'b1, data, slverr);
     if (slverr !== 1'b0) fail("write of ERROR right behind a read completed with apb_pslverr");
-    expect_read(ADDR_ERROR, 32'h0, 32'h1, "ERROR after writing 1");
+    error_expected[0] = 1'b0;
+    expect_read(ADDR_ERROR, 32'h0, 32'h3, "ERROR after writing 1");
 
     // A STATUS read whose core reset comes after the setup phase ends with apb_pslverr once
     // the core is seen in reset, and an ID read right behind it takes its two cycles.
@@ -1017,6 +1080,7 @@
         core_resets++;
         last_core_reset_edge = edge_count;
         records_at_reset = records_seen;
+        error_expected = 2'b00;
       end
     join
     if (slverr !== 1'b1) fail($sformatf("read of STATUS caught by a core reset completed with apb_pslverr = %b", slverr));
@@ -1039,14 +1103,31 @@
     repeat (40) @(posedge clk_core);
     repeat (5) @(posedge clk_apb);
     expect_read(ADDR_STATUS, 32'h0, 32'h7, "STATUS after core reset");
-    expect_read(ADDR_ERROR, 32'h0, 32'h1, "ERROR after core reset");
+    expect_read(ADDR_ERROR, 32'h0, 32'h3, "ERROR after core reset");
     expect_read(ADDR_TILES, 32'h0, '1, "TILES after core reset");
     expect_read(ADDR_RECORDS, 32'h0, '1, "RECORDS after core reset");
   endtask
 
+  // ERROR is read all through the workload, whose records are all finite
+  task automatic watch_error();
+    int reads;
+    reads = 0;
+    while (!(stream_done && records_seen >= record_total)) begin
+      expect_read(ADDR_ERROR, 32'h0, 32'h3, "ERROR during the workload");
+      reads++;
+      repeat (40) apb_step();
+    end
+    $display("ERROR read %0d times during the workload", reads);
+    error_watch_done = 1'b1;
+  endtask
+
   task automatic run_workload();
     enable_core();
+    fork
+      watch_error();
+    join_none
     run_stream();
+    wait (error_watch_done);
     check_counters();
     $display("FIGURE ideal_cycles %0d", ideal_cycles());
     $display("FIGURE cycles %0d", last_record_edge - first_accept_edge);
@@ -1060,11 +1141,325 @@
     check_counters();
   endtask
 
+  // Scan mode takes the core clock for the APB domain and bypasses both reset synchronizers
+  // (specification, section Test). With clk_apb held low and scan_mode at 1, an ID read and
+  // an ERROR read driven on core clock edges must complete with their values. With clk_apb
+  // running, reads over two of its periods must each be answered in as many core cycles as the
+  // first, since clk_apb must not reach the domain. The APB domain must answer again on clk_apb
+  // once scan_mode is 0.
+  task automatic scan_mode_apb_read(input logic [11:0] address, input logic [31:0] value, input string what,
+                                    output int waited);
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+    apb_paddr = address;
+    core_step();
+    apb_penable = 1'b1;
+    waited = 0;
+    do begin
+      core_step();
+      waited++;
+    end while (apb_pready !== 1'b1 && waited < 32);
+    if (apb_pready !== 1'b1)
+      fail($sformatf("%s in scan mode with clk_apb held low: no apb_pready within 32 core cycles", what));
+    else if (apb_prdata !== value || apb_pslverr !== 1'b0)
+      fail($sformatf("%s in scan mode: 0x%08h with apb_pslverr = %b, expected 0x%08h", what, apb_prdata, apb_pslverr, value));
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    core_step();
+  endtask
+
+  task automatic scan_mode_apb_check();
+    int first;
+    int waited;
+    while (apb_busy) apb_step();
+    apb_busy = 1'b1;
+    @(negedge clk_apb);
+    apb_clock_held = 1'b1;
+    repeat (2) core_step();
+    scan_mode = 1'b1;
+    repeat (4) core_step();
+    scan_mode_apb_read(ADDR_ID, ID_VALUE, "ID read", first);
+    scan_mode_apb_read(ADDR_ERROR, 32'h0, "ERROR read", waited);
+    $display("scan mode: an APB read is answered %0d core cycles after apb_penable", first);
+    apb_clock_held = 1'b0;
+    for (int n = 0; n < 8; n++) begin
+      scan_mode_apb_read(ADDR_ID, ID_VALUE, $sformatf("ID read %0d with clk_apb running", n), waited);
+      if (waited != first) fail($sformatf("ID read %0d in scan mode with clk_apb running: answered after %0d core cycles, %0d with clk_apb held", n, waited, first));
+    end
+    @(negedge clk_apb);
+    apb_clock_held = 1'b1;
+    repeat (2) core_step();
+    scan_mode = 1'b0;
+    repeat (4) core_step();
+    apb_clock_held = 1'b0;
+    repeat (4) apb_step();
+    apb_busy = 1'b0;
+    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID read on clk_apb after scan mode");
+  endtask
+
+  // not_finite run: tiles one at a time, with ERROR read and written between them
+  task automatic send_tile(input int j);
+    for (int b = tile_first_beat[j]; b <= tile_last_beat[j]; b++) send_beat(b, 1'b0, "");
+    west_valid = 1'b0;
+  endtask
+
+  task automatic wait_tile(input int j);
+    while (records_seen < tile_first_record[j] + tile_records[j]) core_step();
+    repeat (20) core_step();
+  endtask
+
+  task automatic check_error(input logic [1:0] value, input string what);
+    if (error_expected !== value) fail($sformatf("%s: the expected records and headers give ERROR %b, the run needs %b", what, error_expected, value));
+    expect_read(ADDR_ERROR, {30'h0, value}, 32'h3, what);
+  endtask
+
+  task automatic clear_error(input logic [31:0] data, input string what);
+    expect_write(ADDR_ERROR, data, 1'b0, what);
+    error_expected = error_expected & ~data[1:0];
+  endtask
+
+  // A clear whose request the core takes only after its clock has been held low through five
+  // clk_apb edges: the clocks are asynchronous, so the clear registers must keep the write data
+  // until the core has taken the request, not for one clk_apb cycle only.
+  task automatic clear_error_held(input logic [31:0] data, input string what);
+    fork
+      expect_write(ADDR_ERROR, data, 1'b0, what);
+      begin
+        @(posedge clk_apb);
+        core_clock_held = 1'b1;
+        repeat (5) @(posedge clk_apb);
+        core_clock_held = 1'b0;
+      end
+    join
+    error_expected = error_expected & ~data[1:0];
+  endtask
+
+  function automatic longint core_edge_after(input real time_ns);
+    return longint'($floor((time_ns - edge_zero_ns) / core_period_ns)) + 1;
+  endfunction
+
+  // One single-record tile whose record sets gradient_not_finite at core edge e(P) + offset, where
+  // P is the clk_apb edge that raises the request of an ERROR access and e(P) the first core edge
+  // after P. The tile's last target beat is held to the edge that gives that record edge.
+  task automatic flag_trial(input int j, input int offset, input bit write, output logic [31:0] data);
+    real p_ns;
+    longint set_edge;
+    longint load_edge;
+    logic slverr;
+    for (int b = tile_first_beat[j]; b < tile_last_beat[j]; b++) send_beat(b, 1'b0, "");
+    west_valid = 1'b0;
+    core_step();
+
+    p_ns = apb_edge_ns + 30.0;
+    forever begin
+      set_edge = core_edge_after(p_ns) + offset;
+      load_edge = set_edge - 1 - (START_DELAY + 3 * sweep_cycles - 1 + k_rec);
+      if (load_edge >= edge_count + 2) break;
+      p_ns += 10.0;
+    end
+    wait_edge(load_edge);
+    send_beat(tile_last_beat[j], 1'b0, "");
+    west_valid = 1'b0;
+    if (tile_load_edge[j] != load_edge || record_edge(j, 0) != set_edge - 1)
+      fail($sformatf("tile %0d: last beat taken at edge %0d and record due at edge %0d, planned %0d and %0d", tile_number[j], tile_load_edge[j], record_edge(j, 0), load_edge, set_edge - 1));
+
+    // the access's setup phase starts just after edge P - 2, so that edge P - 1 takes it
+    while ($realtime / 1ns < p_ns - 19.5) apb_step();
+    apb_access(write, ADDR_ERROR, write ? 32'h2 : 32'h0, 1'b1, data, slverr);
+    if (slverr !== 1'b0) fail($sformatf("ERROR %s in trial tile %0d completed with apb_pslverr", write ? "write" : "read", tile_number[j]));
+    wait_tile(j);
+  endtask
+
+  // The APB reset pin falls between two clk_apb edges Q and Q + 1, so the domain enters reset at
+  // Q + 2. An ERROR write of 2 is taken at Q + 2 (held) or at Q + 1 (applied) and then dropped.
+  task automatic apb_reset_with_clear(input bit taken_early);
+    while (apb_busy) apb_step();
+    apb_busy = 1'b1;
+    apb_step();
+    if (taken_early) begin
+      apb_psel = 1'b1;
+      apb_penable = 1'b0;
+      apb_pwrite = 1'b1;
+      apb_paddr = ADDR_ERROR;
+      apb_pwdata = 32'h2;
+    end
+    #(1.5ns);
+    rst_apb_n = 1'b0;
+    apb_step();
+    if (taken_early) begin
+      apb_penable = 1'b1;
+    end else begin
+      apb_psel = 1'b1;
+      apb_penable = 1'b0;
+      apb_pwrite = 1'b1;
+      apb_paddr = ADDR_ERROR;
+      apb_pwdata = 32'h2;
+    end
+    apb_step();
+    apb_penable = 1'b1;
+    repeat (4) apb_step();
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    @(posedge clk_apb);
+    #(2.5ns);
+    rst_apb_n = 1'b1;
+    repeat (RESET_EXIT + 2) apb_step();
+    apb_busy = 1'b0;
+    if (taken_early) error_expected[1] = 1'b0;
+  endtask
+
+  task automatic run_not_finite();
+    logic [31:0] data;
+    logic slverr;
+    int flag_first;
+    int settle;
+    bit calibrated;
+    if (tile_total != 37) begin
+      fail($sformatf("the not_finite stream has %0d tiles, the run needs 37", tile_total));
+      return;
+    end
+    enable_core();
+    core_step();
+
+    // an infinite color in a Gaussian that blends no pixel
+    send_tile(0);
+    wait_tile(0);
+    check_error(2'b00, "ERROR after a tile whose records are finite");
+
+    // infinite color, then writes of 0 and of bit 0 alone
+    send_tile(1);
+    wait_tile(1);
+    check_error(2'b10, "ERROR after a tile with an infinite color");
+    clear_error(32'h0, "ERROR, 0");
+    check_error(2'b10, "ERROR after writing 0");
+    clear_error(32'h1, "ERROR, 1");
+    check_error(2'b10, "ERROR after writing 1 with bit 1 set");
+
+    // count_over beside it, each bit cleared by its own write
+    send_tile(2);
+    repeat (40) core_step();
+    check_error(2'b11, "ERROR after a dropped header");
+    clear_error(32'h1, "ERROR, 1");
+    check_error(2'b10, "ERROR after clearing count_over");
+    clear_error(32'h2, "ERROR, 2");
+    check_error(2'b00, "ERROR after writing 2");
+
+    // NaN color, then bit 1 cleared while count_over stays
+    send_tile(3);
+    wait_tile(3);
+    check_error(2'b10, "ERROR after a tile with a NaN color");
+    send_tile(4);
+    repeat (40) core_step();
+    check_error(2'b11, "ERROR after the second dropped header");
+    clear_error(32'h2, "ERROR, 2");
+    check_error(2'b01, "ERROR after clearing gradient_not_finite");
+    clear_error(32'h1, "ERROR, 1");
+    check_error(2'b00, "ERROR after clearing count_over");
+
+    // FP32 overflow of a tile sum from finite inputs
+    send_tile(5);
+    wait_tile(5);
+    check_error(2'b10, "ERROR after the overflow tile");
+    clear_error_held(32'h3, "ERROR, 3, with the core clock held");
+    check_error(2'b00, "ERROR after writing 3 with the core clock held");
+
+    // Reads place the core edge that takes a request: a read taken at or before the set edge
+    // returns 0. Writes of 2 then meet the set one edge before, at and one edge after that edge.
+    flag_first = 6;
+    settle = -1;
+    calibrated = 1'b1;
+    for (int offset = 0; offset <= 4; offset++) begin
+      flag_trial(flag_first + offset, offset, 1'b0, data);
+      if (data[1] === 1'b0 && settle < 0) settle = offset;
+      if (data[1] === 1'b1 && settle >= 0) calibrated = 1'b0;
+      if (data[1] !== 1'b0 && data[1] !== 1'b1) calibrated = 1'b0;
+      $display("ERROR read with the set %0d core edges after e(P): bit 1 = %b", offset, data[1]);
+      clear_error(32'h2, "ERROR, 2");
+      check_error(2'b00, "ERROR after a read trial and a clear");
+    end
+    if (!calibrated || settle < 0 || settle > 3) begin
+      fail("the read trials do not place the core edge that takes a request within four core cycles of its clk_apb edge");
+      settle = 2;
+    end
+    $display("the core takes a request at core edge e(P) + %0d", settle);
+    for (int step = -1; step <= 1; step++) begin
+      flag_trial(flag_first + 5 + step + 1, settle + step, 1'b1, data);
+      error_expected[1] = step >= 0;
+      check_error({step >= 0, 1'b0}, step < 0 ? "ERROR after a write of 2 taken one core edge after the set"
+                                     : step == 0 ? "ERROR after a write of 2 taken at the edge of the set"
+                                     : "ERROR after a write of 2 taken one core edge ahead of the set");
+    end
+
+    // An APB reset alone holds back a write of 2 that it meets before the request is raised, and
+    // the bit stays. A write whose request was raised before the reset still clears it.
+    apb_reset_with_clear(1'b0);
+    apb_access(1'b0, ADDR_ERROR, '0, 1'b0, data, slverr);
+    if (slverr !== 1'b0 || data[1:0] !== 2'b10) fail($sformatf("first ERROR read after an APB reset with a clear pending: 0x%08h, apb_pslverr = %b, expected 2", data, slverr));
+    apb_reset_with_clear(1'b1);
+    check_error(2'b00, "ERROR after an APB reset whose clear had reached the core");
+    enable_core();
+
+    // A core reset in the forward pass of a tile clears the bit. The ERROR read right after it
+    // is taken at the first clk_apb edge after the pin rises.
+    send_tile(14);
+    wait_tile(14);
+    check_error(2'b10, "ERROR ahead of the core reset");
+    send_tile(15);
+    wait (tile_loaded[15]);
+    core_step();
+    wait_edge(tile_load_edge[15] + START_DELAY + tile_count[15] * sweep_cycles / 2);
+    core_reset_pulse(1'b0, 0, $sformatf("in the forward pass of tile %0d", tile_number[15]));
+    apb_access(1'b0, ADDR_ERROR, '0, 1'b1, data, slverr);
+    $display("ERROR read at the first clk_apb edge after the core reset: 0x%08h, apb_pslverr = %b", data, slverr);
+    if (slverr !== 1'b1 && data[1:0] !== 2'b00)
+      fail($sformatf("ERROR read at the first clk_apb edge after the core reset: 0x%08h with apb_pslverr = %b", data, slverr));
+    for (int attempt = 0; attempt < 8 && slverr !== 1'b0; attempt++) apb_read(ADDR_ERROR, data, slverr);
+    if (slverr !== 1'b0 || data[1:0] !== 2'b00) fail($sformatf("ERROR after the core reset reads 0x%08h with apb_pslverr = %b", data, slverr));
+
+    send_tile(16);
+    wait_tile(16);
+    check_error(2'b00, "ERROR after the tile that follows the core reset");
+
+    // an infinity and a NaN in each color channel, the tiles that the first ones leave out, and
+    // infinities of both signs in every channel's color sum
+    for (int j = 17; j <= 21; j++) begin
+      send_tile(j);
+      wait_tile(j);
+      check_error(2'b10, $sformatf("ERROR after tile %0d, with a non-finite color", tile_number[j]));
+      clear_error(32'h2, "ERROR, 2");
+      check_error(2'b00, $sformatf("ERROR after tile %0d and a clear", tile_number[j]));
+    end
+
+    // A core reset whose logic reset asserts at the edge that loads the east register with the
+    // tile's third record: the register takes the record at that edge, and east_valid must stay
+    // 0, since it is gated by the logic reset. The pin falls just after the bench's edge E - 2,
+    // where E is the edge at which the record would be seen, and the logic reset follows at the
+    // second core edge after the pin.
+    send_tile(22);
+    wait (tile_scheduled[22]);
+    wait_edge(record_edge(22, tile_count[22] - 3) - 2);
+    core_reset_pulse(1'b0, 0, $sformatf("at the edge that loads record 3 of tile %0d", tile_number[22]));
+    repeat (40) core_step();
+
+    // finite tiles at the edges of what the other runs reach: colors from 2 to 1000 and of both
+    // signs, conics with r = 0 and with subnormal factors, tile origins from 2048 to 65535
+    for (int j = 23; j < tile_total; j++) begin
+      send_tile(j);
+      wait_tile(j);
+    end
+    check_error(2'b00, "ERROR after the finite tiles at the edges of the formats");
+    scan_mode_apb_check();
+    stream_done = 1'b1;
+    wait_records();
+    check_counters();
+  endtask
+
   // main sequence
   initial begin : main
     logic [31:0] data;
     logic slverr;
-    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
+    if (!$value$plusargs("cases=%s", cases)) cases = "build/eco1/src/tests/cases";
     if (!$value$plusargs("test=%s", test_name)) begin
       $display("BENCH FAIL no +test=NAME given");
       $fatal(1, "no test");
@@ -1115,6 +1510,7 @@
       "core_reset": run_core_reset();
       "apb_reset": run_apb_reset();
       "apb": run_apb();
+      "not_finite": run_not_finite();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
