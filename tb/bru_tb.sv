module bru_tb;

  // schedule constants of the design
  localparam int START_DELAY = 29;
  localparam int R_OFFSET = 0;

  // record latency: 24 cycles with one lane, two more for each level of the cross-lane sum
  localparam int K_REC_ONE_LANE = 24;
  int k_rec = K_REC_ONE_LANE;

  // edges after a reset pin falls at which a port may still show its old value
  localparam int RESET_GRACE = 2;

  // edges after a reset pin rises until the domain's logic leaves reset
  localparam int RESET_EXIT = 4;

  localparam int WEST_DEPTH = 65536;
  localparam int EAST_DEPTH = 32768;
  localparam int MAX_TILES = 4096;
  localparam int RESET_CYCLES = 12;
  localparam int APB_TIMEOUT = 2000;
  localparam int ERROR_LIMIT = 20;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_TILES = 12'h010;
  localparam logic [11:0] ADDR_RECORDS = 12'h014;
  localparam logic [11:0] ADDR_LANES = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4252_5501;

  // no beat of the stream and no record can be all ones, so all ones marks the end of a file
  localparam logic [255:0] WEST_END = '1;
  localparam logic [319:0] EAST_END = '1;

  // reset phases of the tiles that a core reset hits
  localparam int PHASE_RECORD = 0;
  localparam int PHASE_TARGET = 1;
  localparam int PHASE_LANES = 2;

  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_apb_n = 1'b1;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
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

  bru_top dut (
    .clk_core(clk_core),
    .clk_apb(clk_apb),
    .rst_core_n(rst_core_n),
    .rst_apb_n(rst_apb_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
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

  // clocks
  real core_period_ns = 0.9;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.9;
    forever #(core_period_ns * 0.5 * 1ns) clk_core = ~clk_core;
  end

  always #(5ns) clk_apb = ~clk_apb;

  // edge numbers: every process woken by an edge sees the number of that edge
  longint edge_count = 0;
  longint apb_edge_count = 0;

  always @(posedge clk_core) edge_count <= edge_count + 1;
  always @(posedge clk_apb) apb_edge_count <= apb_edge_count + 1;

  // run state
  string test_name = "";
  string cases = "tests/cases";
  int error_count = 0;
  int lanes = 0;
  int sweep_cycles = 0;
  bit setup_done = 1'b0;
  bit ports_checked = 1'b0;
  longint watchdog_limit = 400000;

  // streams and expected records
  logic [255:0] west_mem [WEST_DEPTH];
  logic [319:0] east_mem [EAST_DEPTH];
  int beat_total = 0;
  int file_record_total = 0;
  int record_total = 0;
  int expected_record [EAST_DEPTH];
  int record_tile [EAST_DEPTH];

  // tiles in stream order
  int tile_total = 0;
  int tile_first_beat [MAX_TILES];
  int tile_last_beat [MAX_TILES];
  int tile_count [MAX_TILES];
  int tile_number [MAX_TILES];
  int tile_records [MAX_TILES];
  int tile_first_record [MAX_TILES];
  int tile_phase [MAX_TILES];
  bit tile_hit [MAX_TILES];
  bit tile_loaded [MAX_TILES];
  bit tile_scheduled [MAX_TILES];
  longint tile_header_edge [MAX_TILES];
  longint tile_load_edge [MAX_TILES];
  longint tile_start_edge [MAX_TILES];

  // west and east progress
  int beats_accepted = 0;
  int monitor_tile = 0;
  int records_seen = 0;
  longint first_accept_edge = -1;
  longint last_record_edge = -1;
  longint final_record_edge = -1;
  bit chain_valid = 1'b0;
  longint chain_end = 0;
  bit stream_done = 1'b0;

  // reset bookkeeping
  int core_reset_edges = 0;
  int apb_reset_edges = 0;
  int apb_release_edges = 0;
  int core_resets = 0;
  longint last_core_reset_edge = -1;
  int records_at_reset = 0;

  // driver options
  int stall_percent = 0;
  bit drain_between_tiles = 1'b0;
  bit reset_hits = 1'b0;
  int hold_before_tile = -1;
  bit hold_release = 1'b0;
  int pause_beat = -1;
  bit pause_release = 1'b0;
  int gap_before_tile = -1;
  bit late_last_beat = 1'b0;

  // idle spell, watched by the probes bound below
  bit idle_check = 1'b0;

  // failures
  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL %s (test %s, core edge %0d, %0.3f ns)", message, test_name, edge_count, $realtime / 1ns);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL stopping after %0d errors", error_count);
      $fatal(1, "bench stopped");
    end
  endtask

  // record fields
  function automatic string field_name(input int field);
    case (field)
      0: return "d mean x";
      1: return "d mean y";
      2: return "d conic a";
      3: return "d conic b";
      4: return "d conic c";
      5: return "d opacity";
      6: return "d color r";
      7: return "d color g";
      8: return "d color b";
      default: return "?";
    endcase
  endfunction

  // sweep schedule
  function automatic int segment_last(input int count, input int segment);
    int last;
    last = 16 * segment + 15;
    if (last > count - 1) last = count - 1;
    return last;
  endfunction

  function automatic int backward_sweep(input int count, input int gaussian);
    int segment;
    int segments;
    int sweep;
    segment = gaussian / 16;
    segments = (count + 15) / 16;
    sweep = count;
    for (int later = segments - 1; later > segment; later--) sweep += 2 * (segment_last(count, later) - 16 * later + 1);
    sweep += segment_last(count, segment) - 16 * segment + 1;
    sweep += segment_last(count, segment) - gaussian;
    return sweep;
  endfunction

  function automatic longint record_edge(input int tile, input int gaussian);
    longint sample;
    sample = tile_start_edge[tile] + longint'(backward_sweep(tile_count[tile], gaussian)) * sweep_cycles + sweep_cycles - 1 + R_OFFSET;
    return sample + k_rec;
  endfunction

  // input files
  task automatic load_files();
    string west_name;
    string east_name;
    west_name = {cases, "/", test_name, ".west.hex"};
    if (lanes == 2) east_name = {cases, "/", test_name, ".east.hex"};
    else east_name = $sformatf("%s/%s.lanes%0d.east.hex", cases, test_name, lanes);
    for (int b = 0; b < WEST_DEPTH; b++) west_mem[b] = WEST_END;
    for (int r = 0; r < EAST_DEPTH; r++) east_mem[r] = EAST_END;
    $readmemh(west_name, west_mem);
    $readmemh(east_name, east_mem);
    while (beat_total < WEST_DEPTH && west_mem[beat_total] !== WEST_END) beat_total++;
    while (file_record_total < EAST_DEPTH && east_mem[file_record_total] !== EAST_END) file_record_total++;
    if (beat_total == 0) fail($sformatf("%s holds no beats", west_name));
    if (beat_total == WEST_DEPTH) fail($sformatf("%s has more than %0d beats", west_name, WEST_DEPTH - 1));
    if (file_record_total == EAST_DEPTH) fail($sformatf("%s has more than %0d records", east_name, EAST_DEPTH - 1));
    $display("stream %s: %0d beats; expected %s: %0d records", west_name, beat_total, east_name, file_record_total);
  endtask

  // A tile of one faint black Gaussian with infinite targets goes behind the stream. The
  // number rules alone give its record (NaN sums, infinite color sums), and it blends so few
  // pixels that a color sum would stay finite if an infinite dC were taken as a finite number.
  task automatic add_infinite_tile();
    int number;
    number = 0;
    for (int b = 0; b < beat_total; b++)
      if (west_mem[b][255] === 1'b1 && int'(west_mem[b][15:0]) >= number) number = int'(west_mem[b][15:0]) + 1;
    if (beat_total + 66 >= WEST_DEPTH || file_record_total + 1 >= EAST_DEPTH) begin
      fail("no room for the tile with infinite targets");
      return;
    end

    // origin (0, 0), mean (7.25, 7.5), p = r = 1, q = 0, opacity 0.05, index 0x00AA
    west_mem[beat_total] = {1'b1, 191'h0, 16'd1, 16'd0, 16'd0, 16'(number)};
    west_mem[beat_total + 1] = {64'h0, 16'h00AA, 48'h0, 16'h2A66, 16'h3C00, 16'h0000, 16'h3C00, 32'h40F0_0000, 32'h40E8_0000};
    for (int t = 0; t < 64; t++) west_mem[beat_total + 2 + t] = {4{16'h0, 16'h7C00, 16'hFC00, 16'h7C00}};
    beat_total += 66;
    east_mem[file_record_total] = {16'(number), 16'h00AA, 32'hFF80_0000, 32'h7F80_0000, 32'hFF80_0000, {6{32'h7FC0_0000}}};
    file_record_total++;
  endtask

  // tiles of the west stream, matched with the expected records
  task automatic parse_tiles();
    int pointer;
    int hits;
    if (beat_total > 0 && west_mem[0][255] !== 1'b1) fail("the stream does not start with a header");
    for (int b = 0; b < beat_total; b++) begin
      if (west_mem[b][255] === 1'b1) begin
        if (tile_total == MAX_TILES) begin
          fail("too many tiles in the stream");
          break;
        end
        tile_first_beat[tile_total] = b;
        tile_count[tile_total] = int'(west_mem[b][63:48]);
        tile_number[tile_total] = int'(west_mem[b][15:0]);
        tile_total++;
      end
      if (tile_total > 0) tile_last_beat[tile_total - 1] = b;
    end

    pointer = 0;
    for (int j = 0; j < tile_total; j++) begin
      int count;
      count = tile_count[j];
      tile_records[j] = 0;
      tile_first_record[j] = pointer;
      tile_hit[j] = 1'b0;
      tile_phase[j] = -1;
      if (count <= 256 && tile_last_beat[j] - tile_first_beat[j] != count + 64)
        fail($sformatf("tile %0d of the stream has %0d beats, not %0d", tile_number[j], tile_last_beat[j] - tile_first_beat[j] + 1, count + 65));
      if (count >= 1 && count <= 256) begin
        if (pointer < file_record_total && int'(east_mem[pointer][319:304]) == tile_number[j]) begin
          for (int r = 0; r < count; r++) begin
            logic [15:0] index;
            index = west_mem[tile_first_beat[j] + count - r][191:176];
            if (pointer + r >= file_record_total || east_mem[pointer + r][319:304] !== tile_number[j][15:0] || east_mem[pointer + r][303:288] !== index) begin
              fail($sformatf("expected record %0d does not belong to Gaussian %0d of tile %0d", pointer + r, count - 1 - r, tile_number[j]));
              break;
            end
          end
          tile_records[j] = count;
          pointer += count;
        end else if (test_name == "core_reset") begin
          tile_hit[j] = 1'b1;
        end else begin
          fail($sformatf("the expected records hold nothing for tile %0d with N = %0d", tile_number[j], count));
        end
      end
    end
    if (pointer != file_record_total) fail($sformatf("%0d expected records belong to no tile", file_record_total - pointer));

    // the bench picks the tiles that a core reset hits unless the expected records leave some out
    if (test_name == "core_reset") begin
      hits = 0;
      for (int j = 0; j < tile_total; j++) hits += tile_hit[j];
      if (hits == 0) begin
        for (int j = 1; j < tile_total - 1 && hits < 3; j++) begin
          if (tile_records[j] > 0) begin
            tile_hit[j] = 1'b1;
            tile_records[j] = 0;
            hits++;
          end
        end
      end
      hits = 0;
      for (int j = 0; j < tile_total; j++) begin
        if (tile_hit[j]) begin
          tile_phase[j] = hits % 3;
          hits++;
        end
      end
    end

    record_total = 0;
    for (int j = 0; j < tile_total; j++) begin
      int first;
      first = tile_first_record[j];
      tile_first_record[j] = record_total;
      for (int r = 0; r < tile_records[j]; r++) begin
        expected_record[record_total] = first + r;
        record_tile[record_total] = j;
        record_total++;
      end
    end
  endtask

  function automatic longint ideal_cycles();
    longint sum;
    sum = 0;
    for (int j = 0; j < tile_total; j++) sum += longint'(tile_records[j]) * 3 * sweep_cycles;
    return sum;
  endfunction

  // a tile's schedule starts when its last target beat is accepted
  task automatic schedule_tile(input int j, input longint load_edge);
    longint start;
    longint last;
    tile_load_edge[j] = load_edge;
    tile_loaded[j] = 1'b1;
    if (tile_records[j] == 0) return;
    start = load_edge + START_DELAY;
    if (chain_valid && chain_end > start) start = chain_end;
    tile_start_edge[j] = start;
    tile_scheduled[j] = 1'b1;
    chain_valid = 1'b1;
    chain_end = start + longint'(3 * tile_count[j]) * sweep_cycles;
    last = record_edge(j, 0);
    if (last > final_record_edge) final_record_edge = last;
  endtask

  // west monitor
  always @(posedge clk_core) begin
    if (setup_done && west_valid === 1'b1 && west_ready === 1'b1) begin
      if (beats_accepted >= beat_total) begin
        fail("a beat was accepted beyond the stream");
      end else begin
        if (first_accept_edge < 0) first_accept_edge = edge_count;
        while (monitor_tile + 1 < tile_total && beats_accepted > tile_last_beat[monitor_tile]) monitor_tile++;
        if (beats_accepted == tile_first_beat[monitor_tile]) tile_header_edge[monitor_tile] = edge_count;
        if (west_data !== west_mem[beats_accepted]) fail($sformatf("beat %0d was accepted as %064h, the stream holds %064h", beats_accepted, west_data, west_mem[beats_accepted]));
        if (beats_accepted == tile_last_beat[monitor_tile] && tile_count[monitor_tile] <= 256) schedule_tile(monitor_tile, edge_count);
      end
      beats_accepted++;
    end
  end

  // east monitor
  task automatic check_record(input int position, input longint at_edge);
    int j;
    int r;
    int gaussian;
    logic [319:0] expected;
    longint expect_edge;
    longint sample_edge;
    j = record_tile[position];
    r = position - tile_first_record[j];
    gaussian = tile_count[j] - 1 - r;
    expected = east_mem[expected_record[position]];
    if (east_data[319:304] !== expected[319:304])
      fail($sformatf("record %0d: tile number %0d, expected %0d", position, east_data[319:304], expected[319:304]));
    if (east_data[303:288] !== expected[303:288])
      fail($sformatf("record %0d of tile %0d: Gaussian index %0d, expected %0d (Gaussian %0d in reverse depth order)", position, tile_number[j], east_data[303:288], expected[303:288], gaussian));
    for (int field = 0; field < 9; field++) begin
      if (east_data[32 * field +: 32] !== expected[32 * field +: 32])
        fail($sformatf("tile %0d Gaussian %0d (record %0d): %s is %08h, expected %08h", tile_number[j], gaussian, position, field_name(field), east_data[32 * field +: 32], expected[32 * field +: 32]));
    end
    if (!tile_scheduled[j]) begin
      fail($sformatf("record %0d of tile %0d left before the tile's last target beat was accepted", position, tile_number[j]));
    end else begin
      expect_edge = record_edge(j, gaussian);
      sample_edge = expect_edge - k_rec;
      if (at_edge != expect_edge)
        fail($sformatf("tile %0d Gaussian %0d (record %0d, backward sweep %0d): record latency %0d cycles from the last replay read at edge %0d, expected k_rec = %0d; %0d cycles after the last target beat, expected %0d",
                       tile_number[j], gaussian, position, backward_sweep(tile_count[j], gaussian), at_edge - sample_edge, sample_edge, k_rec,
                       at_edge - tile_load_edge[j], expect_edge - tile_load_edge[j]));
    end
  endtask

  always @(posedge clk_core) begin
    if (setup_done && ports_checked) begin
      if ($isunknown(east_valid)) begin
        fail("east_valid is unknown");
      end else if (east_valid === 1'b1) begin
        if ($isunknown(east_data)) fail("east_data has unknown bits while east_valid is high");
        if (records_seen >= record_total)
          fail($sformatf("extra record: tile %0d Gaussian index %0d, after all %0d expected records", east_data[319:304], east_data[303:288], record_total));
        else
          check_record(records_seen, edge_count);
        records_seen++;
        last_record_edge = edge_count;
      end
      if ($isunknown(west_ready)) fail("west_ready is unknown");
    end
  end

  // ports while a reset is asserted
  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0) begin
      if (ports_checked && core_reset_edges >= RESET_GRACE) begin
        if (west_ready !== 1'b0) fail($sformatf("west_ready is %b during core reset", west_ready));
        if (east_valid !== 1'b0) fail($sformatf("east_valid is %b during core reset", east_valid));
      end
      core_reset_edges <= core_reset_edges + 1;
    end else begin
      core_reset_edges <= 0;
    end
  end

  always @(posedge clk_apb) begin
    if (rst_apb_n === 1'b0) begin
      if (ports_checked && apb_reset_edges >= RESET_GRACE && apb_pready !== 1'b0) fail($sformatf("apb_pready is %b during APB reset", apb_pready));
      apb_reset_edges <= apb_reset_edges + 1;
    end else begin
      apb_reset_edges <= 0;
      apb_release_edges <= apb_release_edges + 1;
      if (ports_checked && $isunknown(apb_pready)) fail("apb_pready is unknown");
    end
  end

  // A reset pin that falls between edges must leave the ports alone until the next edge.
  // The pins fall away from the edges, so a port change at or after the fall and before
  // the next edge did not come from a flop.
  realtime core_ports_changed = 0;
  realtime apb_pready_changed = 0;
  realtime core_pin_fall = -1;
  realtime apb_pin_fall = -1;

  always @(posedge west_ready or negedge west_ready or posedge east_valid or negedge east_valid) core_ports_changed = $realtime;
  always @(posedge apb_pready or negedge apb_pready) apb_pready_changed = $realtime;

  always @(negedge rst_core_n) core_pin_fall = $realtime;

  always @(negedge rst_apb_n) begin
    apb_pin_fall = $realtime;
    apb_release_edges = 0;
  end

  always @(posedge clk_core) begin
    if (ports_checked && core_pin_fall >= 0 && core_ports_changed >= core_pin_fall)
      fail($sformatf("west_ready or east_valid changed at %0.3f ns, after rst_core_n fell at %0.3f ns and before the next edge", core_ports_changed / 1ns, core_pin_fall / 1ns));
    core_pin_fall = -1;
  end

  always @(posedge clk_apb) begin
    if (ports_checked && apb_pin_fall >= 0 && apb_pready_changed >= apb_pin_fall)
      fail($sformatf("apb_pready changed at %0.3f ns, after rst_apb_n fell at %0.3f ns and before the next edge", apb_pready_changed / 1ns, apb_pin_fall / 1ns));
    apb_pin_fall = -1;
  end

  // watchdog
  always @(posedge clk_core) begin
    if (edge_count > watchdog_limit) begin
      $display("BENCH FAIL watchdog: no end after %0d core cycles; %0d of %0d beats accepted, %0d of %0d records seen",
               edge_count, beats_accepted, beat_total, records_seen, record_total);
      $fatal(1, "watchdog");
    end
  end

  // stimulus changes a fixed time after an edge; only the monitors sample the design's outputs
  task automatic core_step();
    @(posedge clk_core);
    #(core_period_ns * 0.2 * 1ns);
  endtask

  task automatic apb_step();
    @(posedge clk_apb);
    #(1ns);
  endtask

  // APB master
  int apb_completions = 0;
  logic [31:0] apb_last_rdata = '0;
  logic apb_last_slverr = 1'b0;
  bit apb_busy = 1'b0;

  always @(posedge clk_apb) begin
    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
      apb_last_rdata = apb_prdata;
      apb_last_slverr = apb_pslverr;
      apb_completions++;
    end
  end

  function automatic bit core_address(input logic [11:0] address);
    return address == ADDR_STATUS || address == ADDR_ERROR || address == ADDR_TILES || address == ADDR_RECORDS;
  endfunction

  // the setup phase starts at once when at_once is set, else after the next edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata, input bit at_once, output logic [31:0] rdata, output logic slverr);
    int waited;
    int completed;
    bit timed;
    while (apb_busy) apb_step();
    apb_busy = 1'b1;
    if (!at_once) apb_step();
    completed = apb_completions;
    timed = rst_apb_n === 1'b1 && apb_release_edges >= RESET_EXIT && !core_address(address);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_step();
    apb_penable = 1'b1;
    waited = 0;
    while (apb_completions == completed && waited < APB_TIMEOUT) begin
      apb_step();
      waited++;
    end
    rdata = apb_last_rdata;
    slverr = apb_last_slverr;
    if (apb_completions == completed) begin
      fail($sformatf("APB %s of 0x%03h got no apb_pready in %0d cycles", write ? "write" : "read", address, APB_TIMEOUT));
      slverr = 1'bx;
    end else if (timed && waited != 1) begin
      fail($sformatf("APB %s of 0x%03h took %0d cycles, expected two", write ? "write" : "read", address, waited + 1));
    end

    // Between transfers the bus carries a CONTROL write of the opposite data, which the
    // register file must ignore while apb_psel is low.
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = ADDR_CONTROL;
    apb_pwdata = ~wdata;
    apb_busy = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output logic slverr);
    apb_access(1'b0, address, '0, 1'b0, rdata, slverr);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, output logic slverr);
    logic [31:0] ignored;
    apb_access(1'b1, address, wdata, 1'b0, ignored, slverr);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask, input string what);
    logic [31:0] data;
    logic slverr;
    apb_read(address, data, slverr);
    if (slverr !== 1'b0) fail($sformatf("read of %s (0x%03h) completed with apb_pslverr = %b", what, address, slverr));
    if ((data & mask) !== (value & mask)) fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, value, mask));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input logic error, input string what);
    logic slverr;
    apb_write(address, value, slverr);
    if (slverr !== error) fail($sformatf("write of %s (0x%03h) completed with apb_pslverr = %b, expected %b", what, address, slverr, error));
  endtask

  task automatic expect_error_read(input logic [11:0] address, input string what);
    logic [31:0] data;
    logic slverr;
    apb_read(address, data, slverr);
    if (slverr !== 1'b1) fail($sformatf("read of %s (0x%03h) completed without apb_pslverr", what, address));
    if (data !== 32'h0 && what == "an unmapped address") fail($sformatf("unmapped address 0x%03h reads 0x%08h, expected 0", address, data));
  endtask

  // resets
  task automatic reset_start();
    #(0.1ns);
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    repeat (4) @(posedge clk_core);
    ports_checked = 1'b1;
    repeat (3) @(posedge clk_apb);
    #(2.5ns);
    rst_apb_n = 1'b1;
    @(posedge clk_core);
    #(core_period_ns * 0.25 * 1ns);
    rst_core_n = 1'b1;
    repeat (10) @(posedge clk_apb);
  endtask

  // The pin falls at a different point of the cycle each time, from 0.2 to 0.95 of the
  // period after an edge. west_valid is low across the edges at which the reset may not
  // yet gate the port.
  real core_reset_phase [6] = '{0.0, 0.45, 0.25, 0.75, 0.1, 0.6};

  task automatic core_reset_pulse(input bit offer, input int beat, input string where);
    west_valid = 1'b0;
    #(core_period_ns * core_reset_phase[core_resets % 6] * 1ns);
    rst_core_n = 1'b0;
    core_resets++;
    last_core_reset_edge = edge_count;
    records_at_reset = records_seen;
    chain_valid = 1'b0;
    for (int j = 0; j < tile_total; j++) begin
      if (tile_records[j] > 0 && beats_accepted > tile_first_beat[j] && records_seen < tile_first_record[j] + tile_records[j])
        fail($sformatf("core reset %s hits tile %0d, whose records are expected", where, tile_number[j]));
    end
    $display("core reset %s, %0.2f of the period after edge %0d", where, 0.2 + core_reset_phase[(core_resets - 1) % 6], edge_count);
    repeat (RESET_GRACE + 1) core_step();
    if (offer) begin
      west_valid = 1'b1;
      west_data = west_mem[beat];
    end
    repeat (RESET_CYCLES - RESET_GRACE - 1) core_step();
    rst_core_n = 1'b1;
  endtask

  // west driver
  task automatic wait_edge(input longint target);
    while (edge_count < target) core_step();
  endtask

  task automatic send_beat(input int beat, input bit reset_here, input string where);
    if (stall_percent > 0) begin
      while ($urandom_range(99) < stall_percent) begin
        west_valid = 1'b0;
        core_step();
      end
    end
    if (reset_here) begin
      core_reset_pulse(1'b1, beat, where);
    end else begin
      west_valid = 1'b1;
      west_data = west_mem[beat];
    end
    wait (beats_accepted > beat);
    #(core_period_ns * 0.2 * 1ns);
  endtask

  task automatic drive_stream();
    bit idle_reset_done;
    idle_reset_done = 1'b0;
    core_step();
    for (int j = 0; j < tile_total; j++) begin
      bit reset_at_header;
      string where;
      reset_at_header = 1'b0;
      if (j == hold_before_tile) begin
        west_valid = 1'b0;
        wait (hold_release);
        core_step();
      end
      if (j == gap_before_tile) begin
        west_valid = 1'b0;
        repeat (20) core_step();
      end
      if (drain_between_tiles) begin
        west_valid = 1'b0;
        while (records_seen < tile_first_record[j]) core_step();
        repeat (20) core_step();
      end

      // core resets before this header: lanes busy with a hit tile, or idle with closed gates
      if (reset_hits && j > 0 && tile_hit[j - 1] && tile_phase[j - 1] == PHASE_LANES) begin
        west_valid = 1'b0;
        wait (tile_loaded[j - 1]);
        core_step();
        wait_edge(tile_load_edge[j - 1] + START_DELAY + tile_count[j - 1] * sweep_cycles / 2);
        reset_at_header = 1'b1;
        where = $sformatf("in the forward pass of tile %0d, header of tile %0d offered", tile_number[j - 1], tile_number[j]);
      end else if (reset_hits && j > 0 && !idle_reset_done) begin
        west_valid = 1'b0;
        repeat (100) core_step();
        reset_at_header = 1'b1;
        idle_reset_done = 1'b1;
        where = $sformatf("with the lanes idle, header of tile %0d offered", tile_number[j]);
      end

      for (int b = tile_first_beat[j]; b <= tile_last_beat[j]; b++) begin
        bit reset_here;
        reset_here = 1'b0;
        if (b == tile_first_beat[j]) begin
          reset_here = reset_at_header;
        end else if (reset_hits && tile_hit[j]) begin
          if (tile_phase[j] == PHASE_RECORD && b == tile_first_beat[j] + 1 + tile_count[j] / 2) begin
            reset_here = 1'b1;
            where = $sformatf("at record %0d of tile %0d", tile_count[j] / 2, tile_number[j]);
          end
          if (tile_phase[j] == PHASE_TARGET && b == tile_first_beat[j] + 1 + tile_count[j] + 32) begin
            reset_here = 1'b1;
            where = $sformatf("at target beat 32 of tile %0d", tile_number[j]);
          end
        end
        // The last target beat lands 28 down to 8 cycles before the previous tile's last
        // sweep ends, so the tile starts in the gap while the previous records still drain.
        if (late_last_beat && j > 0 && b == tile_last_beat[j] && tile_records[j] > 0 && chain_valid) begin
          west_valid = 1'b0;
          wait_edge(chain_end - (30 - 2 * ((j - 1) % 11 + 1)) - 1);
        end
        if (b == pause_beat) begin
          west_valid = 1'b0;
          wait (pause_release);
          core_step();
        end
        send_beat(b, reset_here, where);
      end
    end
    west_valid = 1'b0;

    // a hit tile at the end of the stream
    if (reset_hits && tile_total > 0 && tile_hit[tile_total - 1] && tile_phase[tile_total - 1] == PHASE_LANES) begin
      wait (tile_loaded[tile_total - 1]);
      core_step();
      wait_edge(tile_load_edge[tile_total - 1] + START_DELAY + tile_count[tile_total - 1] * sweep_cycles / 2);
      core_reset_pulse(1'b0, 0, $sformatf("in the forward pass of tile %0d", tile_number[tile_total - 1]));
    end
    stream_done = 1'b1;
  endtask

  // end of a run: every record seen, then a quiet spell in which no record may appear
  task automatic wait_records();
    while (!(stream_done && records_seen >= record_total)) begin
      core_step();
      if (stream_done && final_record_edge >= 0 && edge_count > final_record_edge + 4 * sweep_cycles && records_seen < record_total) begin
        bit all_loaded;
        all_loaded = 1'b1;
        for (int j = 0; j < tile_total; j++) if (tile_records[j] > 0 && !tile_scheduled[j]) all_loaded = 1'b0;
        if (all_loaded) begin
          fail($sformatf("missing records: %0d of %0d seen, the last was due at edge %0d", records_seen, record_total, final_record_edge));
          break;
        end
      end
    end
    repeat (4 * sweep_cycles + 200) core_step();
  endtask

  // counters over APB, since the last core reset
  task automatic check_counters();
    int with_records;
    int without_records;
    logic [31:0] data;
    logic slverr;
    with_records = 0;
    without_records = 0;
    for (int j = 0; j < tile_total; j++) begin
      if (tile_header_edge[j] > last_core_reset_edge && beats_accepted > tile_first_beat[j]) begin
        if (tile_records[j] > 0) with_records++;
        else if (!tile_hit[j]) without_records++;
      end
    end
    expect_read(ADDR_RECORDS, records_seen - records_at_reset, '1, "RECORDS");
    apb_read(ADDR_TILES, data, slverr);
    if (slverr !== 1'b0) fail("read of TILES completed with apb_pslverr");
    if (data < with_records || data > with_records + without_records)
      fail($sformatf("TILES reads %0d, expected %0d tiles with records and at most %0d more without", data, with_records, without_records));
    expect_read(ADDR_STATUS, 32'h0, 32'h7, "STATUS at the end");
  endtask

  task automatic enable_core();
    expect_write(ADDR_CONTROL, 32'h1, 1'b0, "CONTROL");
  endtask

  // Once the last record has left, every clock gate stays closed and no macro is enabled. The
  // bench sees only the ports; the idle test (tests/idle) adds probes on the gates and the macro
  // models that end the run on any gated edge or macro enable while idle_check is set.
  task automatic idle_spell();
    idle_check = 1'b1;
    repeat (2 * sweep_cycles) core_step();
    idle_check = 1'b0;
  endtask

  // runs
  real apb_reset_phase [4] = '{0.5, 3.0, 5.5, 8.5};

  task automatic run_stream();
    fork
      drive_stream();
    join_none
    wait_records();
  endtask

  task automatic run_core_reset();
    drain_between_tiles = 1'b1;
    reset_hits = 1'b1;
    enable_core();
    run_stream();
    check_counters();
  endtask

  // An APB reset whose pin falls while an ID read is answered: apb_pready holds until the
  // next edge, so the read completes.
  task automatic apb_reset_in_answer(input real phase_ns);
    int completed;
    while (apb_busy) apb_step();
    apb_busy = 1'b1;
    completed = apb_completions;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_ID;
    apb_step();
    apb_penable = 1'b1;
    #(phase_ns * 1ns);
    rst_apb_n = 1'b0;
    apb_step();
    if (apb_completions != completed + 1 || apb_last_rdata !== ID_VALUE || apb_last_slverr !== 1'b0)
      fail($sformatf("ID read answered when rst_apb_n fell %0.1f ns after the edge: %0d completions, 0x%08h, apb_pslverr = %b", phase_ns + 1.0, apb_completions - completed, apb_last_rdata, apb_last_slverr));
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (RESET_GRACE + 2) apb_step();
    rst_apb_n = 1'b1;
    repeat (RESET_EXIT + 2) apb_step();
    apb_busy = 1'b0;
  endtask

  task automatic run_apb_reset();
    int target;
    int half;
    logic [31:0] data;
    logic slverr;

    foreach (apb_reset_phase[n]) apb_reset_in_answer(apb_reset_phase[n]);
    target = -1;
    for (int j = 0; j < tile_total && target < 0; j++) if (tile_records[j] > 0) target = j;
    if (target < 0 || target + 2 >= tile_total) begin
      fail("the apb_reset stream needs a tile with records and two tiles after it");
      return;
    end
    hold_before_tile = target + 2;

    // The stream stops inside the tile until the APB reset is over, and the next header
    // comes after a gap, when the loader is between tiles.
    half = (tile_first_beat[target] + tile_last_beat[target]) / 2;
    pause_beat = half;
    gap_before_tile = target + 1;
    enable_core();
    fork
      drive_stream();
    join_none

    // APB reset while the tile loads. A CONTROL write of 0 just before it still waits for
    // the tile boundary in the core, and the reset discards it.
    wait (beats_accepted >= half);
    expect_write(ADDR_CONTROL, 32'h0, 1'b0, "CONTROL while a tile loads");
    repeat (5) @(posedge clk_apb);
    #(2.5ns);
    rst_apb_n = 1'b0;
    $display("APB reset at core edge %0d, beat %0d of tile %0d accepted", edge_count, beats_accepted, tile_number[target]);
    apb_busy = 1'b1;
    apb_step();
    apb_psel = 1'b1;
    apb_paddr = ADDR_ID;
    apb_pwrite = 1'b0;
    apb_step();
    apb_penable = 1'b1;
    repeat (4) apb_step();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    @(posedge clk_apb);
    #(2.5ns);
    rst_apb_n = 1'b1;
    apb_busy = 1'b0;

    // an access in the first cycle after release
    apb_access(1'b0, ADDR_CONTROL, '0, 1'b1, data, slverr);
    if (slverr !== 1'b0 || data[0] !== 1'b0) fail($sformatf("first access after the APB reset: CONTROL reads 0x%08h with apb_pslverr = %b, expected its default 0", data, slverr));
    expect_read(ADDR_ID, ID_VALUE, '1, "ID after the APB reset");
    expect_read(ADDR_LANES, lanes, '1, "LANES after the APB reset");
    pause_release = 1'b1;

    // the core keeps its configuration: the next tile loads without a new write
    begin
      longint limit;
      limit = edge_count + 3 * tile_count[target] * sweep_cycles + 4 * (tile_last_beat[target + 1] - tile_first_beat[target]) + 2000;
      while (!tile_loaded[target + 1]) begin
        core_step();
        if (edge_count > limit) begin
          fail($sformatf("tile %0d was not taken after the APB reset, though the core keeps its configuration", tile_number[target + 1]));
          break;
        end
      end
    end

    // a later change reaches the core between tiles; the check waits for a free buffer
    expect_write(ADDR_CONTROL, 32'h1, 1'b0, "CONTROL");
    expect_write(ADDR_CONTROL, 32'h0, 1'b0, "CONTROL");
    while (records_seen < tile_first_record[target] + tile_records[target]) core_step();
    repeat (20) @(posedge clk_apb);
    begin
      int accepted_before;
      accepted_before = beats_accepted;
      hold_release = 1'b1;
      repeat (400) core_step();
      if (beats_accepted != accepted_before) fail($sformatf("tile %0d was taken with CONTROL.enable written 0", tile_number[target + 2]));
    end
    enable_core();
    wait_records();
    check_counters();
  endtask

  task automatic run_apb();
    logic [31:0] data;
    logic slverr;
    bit seen_busy;
    bit count_over;
    logic [11:0] unmapped [6];

    // reset values
    expect_read(ADDR_ID, ID_VALUE, '1, "ID");
    expect_read(ADDR_CONTROL, 32'h0, 32'h1, "CONTROL");
    expect_read(ADDR_STATUS, 32'h0, 32'h7, "STATUS");
    expect_read(ADDR_ERROR, 32'h0, 32'h1, "ERROR");
    expect_read(ADDR_TILES, 32'h0, '1, "TILES");
    expect_read(ADDR_RECORDS, 32'h0, '1, "RECORDS");
    expect_read(ADDR_LANES, lanes, '1, "LANES");

    // unmapped addresses
    unmapped[0] = 12'h01C;
    unmapped[1] = 12'h020;
    unmapped[2] = 12'h040;
    unmapped[3] = 12'h100;
    unmapped[4] = 12'h800;
    unmapped[5] = 12'hFFC;
    foreach (unmapped[a]) begin
      expect_error_read(unmapped[a], "an unmapped address");
      expect_write(unmapped[a], 32'hFFFF_FFFF, 1'b1, "an unmapped address");
    end

    // read-only registers keep their values
    apb_write(ADDR_ID, 32'h0, slverr);
    apb_write(ADDR_LANES, 32'h0, slverr);
    apb_write(ADDR_TILES, 32'hFFFF_FFFF, slverr);
    apb_write(ADDR_RECORDS, 32'hFFFF_FFFF, slverr);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, slverr);
    expect_read(ADDR_ID, ID_VALUE, '1, "ID after a write");
    expect_read(ADDR_LANES, lanes, '1, "LANES after a write");
    expect_read(ADDR_TILES, 32'h0, '1, "TILES after a write");
    expect_read(ADDR_RECORDS, 32'h0, '1, "RECORDS after a write");
    expect_read(ADDR_STATUS, 32'h0, 32'h7, "STATUS after a write");
    expect_read(ADDR_CONTROL, 32'h0, 32'h1, "CONTROL after writes elsewhere");

    // CONTROL read back
    expect_write(ADDR_CONTROL, 32'h1, 1'b0, "CONTROL");
    expect_read(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL");
    expect_write(ADDR_CONTROL, 32'h0, 1'b0, "CONTROL");
    expect_read(ADDR_CONTROL, 32'h0, 32'h1, "CONTROL");

    // no header is taken while the core is disabled
    fork
      drive_stream();
    join_none
    repeat (400) core_step();
    if (beats_accepted != 0) fail("a header was taken with CONTROL.enable at 0");

    // traffic, with STATUS polled for busy
    enable_core();
    seen_busy = 1'b0;
    while (!seen_busy && records_seen < record_total) begin
      apb_read(ADDR_STATUS, data, slverr);
      if (slverr !== 1'b0) fail("read of STATUS completed with apb_pslverr during traffic");
      if (data[0] === 1'b1) seen_busy = 1'b1;
    end
    if (!seen_busy) fail("STATUS.busy was never seen while tiles ran");
    wait_records();
    check_counters();

    // count_over and its clear
    count_over = 1'b0;
    for (int j = 0; j < tile_total; j++) if (tile_count[j] > 256) count_over = 1'b1;
    expect_read(ADDR_ERROR, {31'h0, count_over}, 32'h1, "ERROR after the stream");
    expect_write(ADDR_ERROR, 32'h0, 1'b0, "ERROR");
    expect_read(ADDR_ERROR, {31'h0, count_over}, 32'h1, "ERROR after writing 0");
    // the clear follows the read with no idle cycle, while the read's handshake still settles
    apb_access(1'b1, ADDR_ERROR, 32'h1, 1'b1, data, slverr);
    if (slverr !== 1'b0) fail("write of ERROR right behind a read completed with apb_pslverr");
    expect_read(ADDR_ERROR, 32'h0, 32'h1, "ERROR after writing 1");

    // A STATUS read whose core reset comes after the setup phase ends with apb_pslverr once
    // the core is seen in reset, and an ID read right behind it takes its two cycles.
    repeat (4) apb_step();
    fork
      apb_read(ADDR_STATUS, data, slverr);
      begin
        wait (apb_psel === 1'b1 && apb_penable === 1'b1);
        #(1.5ns);
        rst_core_n = 1'b0;
        core_resets++;
        last_core_reset_edge = edge_count;
        records_at_reset = records_seen;
      end
    join
    if (slverr !== 1'b1) fail($sformatf("read of STATUS caught by a core reset completed with apb_pslverr = %b", slverr));
    apb_access(1'b0, ADDR_ID, '0, 1'b1, data, slverr);
    if (slverr !== 1'b0 || data !== ID_VALUE) fail($sformatf("ID right behind a STATUS read that the core reset ended reads 0x%08h with apb_pslverr = %b", data, slverr));

    // core registers while the core is in reset
    repeat (5) @(posedge clk_apb);
    expect_error_read(ADDR_STATUS, "STATUS in core reset");
    expect_error_read(ADDR_ERROR, "ERROR in core reset");
    expect_error_read(ADDR_TILES, "TILES in core reset");
    expect_error_read(ADDR_RECORDS, "RECORDS in core reset");
    expect_write(ADDR_ERROR, 32'h1, 1'b1, "ERROR in core reset");
    expect_read(ADDR_ID, ID_VALUE, '1, "ID in core reset");
    expect_read(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL in core reset");
    expect_read(ADDR_LANES, lanes, '1, "LANES in core reset");
    @(posedge clk_core);
    #(core_period_ns * 0.25 * 1ns);
    rst_core_n = 1'b1;
    repeat (40) @(posedge clk_core);
    repeat (5) @(posedge clk_apb);
    expect_read(ADDR_STATUS, 32'h0, 32'h7, "STATUS after core reset");
    expect_read(ADDR_ERROR, 32'h0, 32'h1, "ERROR after core reset");
    expect_read(ADDR_TILES, 32'h0, '1, "TILES after core reset");
    expect_read(ADDR_RECORDS, 32'h0, '1, "RECORDS after core reset");
  endtask

  task automatic run_workload();
    enable_core();
    run_stream();
    check_counters();
    $display("FIGURE ideal_cycles %0d", ideal_cycles());
    $display("FIGURE cycles %0d", last_record_edge - first_accept_edge);
    $display("throughput %0.4f of the ideal", real'(ideal_cycles()) / real'(last_record_edge - first_accept_edge));
  endtask

  task automatic run_plain();
    enable_core();
    run_stream();
    idle_spell();
    check_counters();
  endtask

  // main sequence
  initial begin : main
    logic [31:0] data;
    logic slverr;
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $fatal(1, "no test");
    end
    for (int j = 0; j < MAX_TILES; j++) begin
      tile_loaded[j] = 1'b0;
      tile_scheduled[j] = 1'b0;
      tile_header_edge[j] = -1;
      tile_load_edge[j] = -1;
      tile_start_edge[j] = -1;
    end
    reset_start();

    apb_read(ADDR_ID, data, slverr);
    if (data !== ID_VALUE || slverr !== 1'b0) fail($sformatf("ID reads 0x%08h with apb_pslverr = %b", data, slverr));
    apb_read(ADDR_LANES, data, slverr);
    lanes = int'(data);
    k_rec = K_REC_ONE_LANE + 2 * $clog2(lanes);
    if (slverr !== 1'b0 || !(lanes == 1 || lanes == 2 || lanes == 4)) begin
      fail($sformatf("LANES reads 0x%08h with apb_pslverr = %b", data, slverr));
      $fatal(1, "no lane count");
    end
    if (k_rec > 32) fail($sformatf("k_rec of %0d cycles exceeds the specification's 32", k_rec));
    sweep_cycles = 256 / lanes;
    load_files();
    if (test_name == "small") add_infinite_tile();
    parse_tiles();
    watchdog_limit = edge_count + 2 * ideal_cycles() + 8 * longint'(beat_total) + 20 * sweep_cycles * tile_total + 40000;
    if (stall_percent > 0) watchdog_limit += 8 * longint'(beat_total);
    $display("test %s: LANES %0d, %0d tiles, %0d records expected, watchdog at edge %0d", test_name, lanes, tile_total, record_total, watchdog_limit);
    setup_done = 1'b1;

    case (test_name)
      "small", "stress", "endskip", "boundary": run_plain();
      "backtoback": begin
        stall_percent = 30;
        run_plain();
      end
      "random": begin
        stall_percent = 15;
        run_plain();
      end
      "late": begin
        late_last_beat = 1'b1;
        run_plain();
      end
      "workload": run_workload();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "apb": run_apb();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (records_seen != record_total) fail($sformatf("%0d records seen, %0d expected", records_seen, record_total));
    if (error_count > 0) begin
      $display("BENCH FAIL %0d errors", error_count);
      $fatal(1, "bench failed");
    end
    $display("test %s: %0d records checked over %0d core cycles", test_name, records_seen, edge_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule

