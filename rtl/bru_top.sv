module bru_top #(
  parameter int LANES = 1
) (
  input  logic         clk_core,
  input  logic         clk_apb,
  input  logic         rst_core_n,
  input  logic         rst_apb_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         west_valid,
  output logic         west_ready,
  input  logic [255:0] west_data,

  output logic         east_valid,
  output logic [319:0] east_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  localparam int NB = 16 / LANES;
  localparam int NT = 4 / LANES;

  if (LANES != 1 && LANES != 2 && LANES != 4) begin : gen_lanes_check
    $error("LANES must be 1, 2 or 4");
  end

  // chains are stitched after placement
  assign scan_out = '0;

  // clocks and resets
  // one core reset copy each for the loader, sequencer, reduction, registers and lanes
  localparam int RESET_LOADER = 0;
  localparam int RESET_SEQUENCER = 1;
  localparam int RESET_REDUCE = 2;
  localparam int RESET_REGS = 3;
  localparam int RESET_LANE = 4;

  logic                       clock_apb;
  logic [RESET_LANE+LANES-1:0] rst_core;
  logic                       rst_apb;

  bru_clock_mux u_clock_mux_apb (
    .clk0    (clk_apb),
    .clk1    (clk_core),
    .select  (scan_mode),
    .clk_out (clock_apb)
  );

  bru_reset_sync #(
    .COPIES (RESET_LANE + LANES)
  ) u_reset_core (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_core)
  );

  bru_reset_sync u_reset_apb (
    .clk         (clock_apb),
    .rst_async_n (rst_apb_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_apb)
  );

  logic lane_clock_enable;
  logic reduce_clock_enable;
  logic loader_clock_enable;
  logic reduce_clock;
  logic loader_clock;

  bru_clock_gate u_gate_reduce (
    .clk         (clk_core),
    .enable      (reduce_clock_enable),
    .test_enable (scan_en),
    .gated_clock (reduce_clock)
  );

  bru_clock_gate u_gate_loader (
    .clk         (clk_core),
    .enable      (loader_clock_enable),
    .test_enable (scan_en),
    .gated_clock (loader_clock)
  );

  // tile loader
  logic                 config_enable;
  logic [5:0]           record_write_en;
  logic [7:0]           record_write_addr;
  logic [191:0]         record_wdata;
  logic [3:0]           target_write_en;
  logic [6:0]           target_write_addr;
  logic [3:0][63:0]     target_wdata;
  logic [1:0]           buffer_full;
  logic [1:0][8:0]      buffer_count;
  logic [1:0][15:0]     buffer_tile;
  logic [1:0][15:0]     buffer_origin_x;
  logic [1:0][15:0]     buffer_origin_y;
  logic [1:0]           buffer_release;
  logic                 between_tiles;
  logic                 count_over;

  bru_loader u_loader (
    .clk               (loader_clock),
    .rst_n             (rst_core[RESET_LOADER]),
    .west_valid        (west_valid),
    .west_data         (west_data),
    .west_ready        (west_ready),
    .enable            (config_enable),
    .record_write_en   (record_write_en),
    .record_write_addr (record_write_addr),
    .record_wdata      (record_wdata),
    .target_write_en   (target_write_en),
    .target_write_addr (target_write_addr),
    .target_wdata      (target_wdata),
    .buffer_full       (buffer_full),
    .buffer_count      (buffer_count),
    .buffer_tile       (buffer_tile),
    .buffer_origin_x   (buffer_origin_x),
    .buffer_origin_y   (buffer_origin_y),
    .buffer_release    (buffer_release),
    .between_tiles     (between_tiles),
    .count_over        (count_over)
  );

  // segment sequencer
  logic [5:0]        record_read_en;
  logic [7:0]        record_read_addr;
  logic [5:0][63:0]  record_rdata;

  logic              pair_valid;
  logic [1:0]        pair_pass;
  logic [7:0]        pair_sweep;
  logic              pair_init;
  logic [3:0]        pair_read_slot;
  logic [3:0]        pair_write_slot;
  logic [3:0]        pair_replay_index;
  logic              pair_first_backward;
  logic              pair_buffer;
  logic [191:0]      pair_record;
  logic [15:0]       pair_origin_x;
  logic [15:0]       pair_origin_y;
  logic [15:0]       pair_tile;

  logic              busy;
  logic              tile_done;

  bru_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                 (clk_core),
    .rst_n               (rst_core[RESET_SEQUENCER]),
    .buffer_full         (buffer_full),
    .buffer_count        (buffer_count),
    .buffer_tile         (buffer_tile),
    .buffer_origin_x     (buffer_origin_x),
    .buffer_origin_y     (buffer_origin_y),
    .buffer_release      (buffer_release),
    .between_tiles       (between_tiles),
    .west_valid          (west_valid),
    .record_read_en      (record_read_en),
    .record_read_addr    (record_read_addr),
    .record_rdata        (record_rdata),
    .pair_valid          (pair_valid),
    .pair_pass           (pair_pass),
    .pair_sweep          (pair_sweep),
    .pair_init           (pair_init),
    .pair_read_slot      (pair_read_slot),
    .pair_write_slot     (pair_write_slot),
    .pair_replay_index   (pair_replay_index),
    .pair_first_backward (pair_first_backward),
    .pair_buffer         (pair_buffer),
    .pair_record         (pair_record),
    .pair_origin_x       (pair_origin_x),
    .pair_origin_y       (pair_origin_y),
    .pair_tile           (pair_tile),
    .lane_clock_enable   (lane_clock_enable),
    .reduce_clock_enable (reduce_clock_enable),
    .loader_clock_enable (loader_clock_enable),
    .busy                (busy),
    .tile_done           (tile_done)
  );

  // record store, buffer r / 3, slice r % 3
  for (genvar r = 0; r < 6; r++) begin : gen_record
    bru_sram_1rw_256x64 u_record (
      .clk         (clk_core),
      .test_enable (scan_en),
      .read_en     (record_read_en[r]),
      .write_en    (record_write_en[r]),
      .read_addr   (record_read_addr),
      .write_addr  (record_write_addr),
      .wdata       (record_wdata[64*(r%3) +: 64]),
      .rdata       (record_rdata[r])
    );
  end

  // pixel lanes
  logic [LANES-1:0]                  lane_clock;

  logic [LANES-1:0][NB-1:0]          ckpt_read_en;
  logic [LANES-1:0][NB-1:0]          ckpt_write_en;
  logic [LANES-1:0][7:0]             ckpt_read_addr;
  logic [LANES-1:0][7:0]             ckpt_write_addr;
  logic [LANES-1:0][127:0]           ckpt_wdata;
  logic [LANES-1:0][NB-1:0][127:0]   ckpt_rdata;

  logic [LANES-1:0][NB-1:0]          replay_read_en;
  logic [LANES-1:0][NB-1:0]          replay_write_en;
  logic [LANES-1:0][7:0]             replay_read_addr;
  logic [LANES-1:0][7:0]             replay_write_addr;
  logic [LANES-1:0][63:0]            replay_wdata;
  logic [LANES-1:0][NB-1:0][63:0]    replay_rdata;

  logic [LANES-1:0][NT-1:0]          target_read_en;
  logic [LANES-1:0][6:0]             target_read_addr;
  logic [LANES-1:0][NT-1:0][63:0]    target_rdata;

  logic [LANES-1:0][NT-1:0]          color_read_en;
  logic [LANES-1:0][5:0]             color_read_addr;
  logic [LANES-1:0][NT-1:0]          color_write_en;
  logic [LANES-1:0][5:0]             color_write_addr;
  logic [LANES-1:0][63:0]            color_wdata;
  logic [LANES-1:0][NT-1:0][63:0]    color_rdata;

  logic [LANES-1:0]                  grad_valid;
  logic [LANES-1:0]                  grad_first;
  logic [LANES-1:0]                  grad_last;
  logic [LANES-1:0][15:0]            grad_index;
  logic [LANES-1:0][15:0]            grad_tile;
  logic [LANES-1:0][8:0][18:0]       lane_grad;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    bru_clock_gate u_gate_lane (
      .clk         (clk_core),
      .enable      (lane_clock_enable),
      .test_enable (scan_en),
      .gated_clock (lane_clock[l])
    );

    bru_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_lane (
      .clk                 (lane_clock[l]),
      .rst_n               (rst_core[RESET_LANE+l]),
      .pair_valid          (pair_valid),
      .pair_pass           (pair_pass),
      .pair_sweep          (pair_sweep),
      .pair_init           (pair_init),
      .pair_read_slot      (pair_read_slot),
      .pair_write_slot     (pair_write_slot),
      .pair_replay_index   (pair_replay_index),
      .pair_first_backward (pair_first_backward),
      .pair_buffer         (pair_buffer),
      .pair_record         (pair_record),
      .pair_origin_x       (pair_origin_x),
      .pair_origin_y       (pair_origin_y),
      .pair_tile           (pair_tile),
      .ckpt_read_en        (ckpt_read_en[l]),
      .ckpt_write_en       (ckpt_write_en[l]),
      .ckpt_read_addr      (ckpt_read_addr[l]),
      .ckpt_write_addr     (ckpt_write_addr[l]),
      .ckpt_wdata          (ckpt_wdata[l]),
      .ckpt_rdata          (ckpt_rdata[l]),
      .replay_read_en      (replay_read_en[l]),
      .replay_write_en     (replay_write_en[l]),
      .replay_read_addr    (replay_read_addr[l]),
      .replay_write_addr   (replay_write_addr[l]),
      .replay_wdata        (replay_wdata[l]),
      .replay_rdata        (replay_rdata[l]),
      .target_read_en      (target_read_en[l]),
      .target_read_addr    (target_read_addr[l]),
      .target_rdata        (target_rdata[l]),
      .color_read_en       (color_read_en[l]),
      .color_read_addr     (color_read_addr[l]),
      .color_write_en      (color_write_en[l]),
      .color_write_addr    (color_write_addr[l]),
      .color_wdata         (color_wdata[l]),
      .color_rdata         (color_rdata[l]),
      .grad_valid          (grad_valid[l]),
      .grad_first          (grad_first[l]),
      .grad_last           (grad_last[l]),
      .grad_index          (grad_index[l]),
      .grad_tile           (grad_tile[l]),
      .grad                (lane_grad[l])
    );
  end

  // Banks of lane l sit at global index l + LANES * m. Checkpoint, replay and
  // remaining-color banks take their lane's gated clock, so a closed gate also
  // holds their ports; target banks take the core clock because the loader
  // writes them while the lanes are stopped.
  for (genvar b = 0; b < 16; b++) begin : gen_ckpt
    bru_sram_1rw_256x128 u_ckpt (
      .clk         (lane_clock[b % LANES]),
      .test_enable (scan_en),
      .read_en     (ckpt_read_en[b % LANES][b / LANES]),
      .write_en    (ckpt_write_en[b % LANES][b / LANES]),
      .read_addr   (ckpt_read_addr[b % LANES]),
      .write_addr  (ckpt_write_addr[b % LANES]),
      .wdata       (ckpt_wdata[b % LANES]),
      .rdata       (ckpt_rdata[b % LANES][b / LANES])
    );
  end

  for (genvar b = 0; b < 16; b++) begin : gen_replay
    bru_sram_1rw_256x64 u_replay (
      .clk         (lane_clock[b % LANES]),
      .test_enable (scan_en),
      .read_en     (replay_read_en[b % LANES][b / LANES]),
      .write_en    (replay_write_en[b % LANES][b / LANES]),
      .read_addr   (replay_read_addr[b % LANES]),
      .write_addr  (replay_write_addr[b % LANES]),
      .wdata       (replay_wdata[b % LANES]),
      .rdata       (replay_rdata[b % LANES][b / LANES])
    );
  end

  for (genvar b = 0; b < 4; b++) begin : gen_target
    bru_sram_2p_128x64 u_target (
      .clk         (clk_core),
      .test_enable (scan_en),
      .read_en     (target_read_en[b % LANES][b / LANES]),
      .read_addr   (target_read_addr[b % LANES]),
      .rdata       (target_rdata[b % LANES][b / LANES]),
      .write_en    (target_write_en[b]),
      .write_addr  (target_write_addr),
      .wdata       (target_wdata[b])
    );
  end

  for (genvar b = 0; b < 4; b++) begin : gen_color
    bru_sram_2p_64x64 u_color (
      .clk         (lane_clock[b % LANES]),
      .test_enable (scan_en),
      .read_en     (color_read_en[b % LANES][b / LANES]),
      .read_addr   (color_read_addr[b % LANES]),
      .rdata       (color_rdata[b % LANES][b / LANES]),
      .write_en    (color_write_en[b % LANES][b / LANES]),
      .write_addr  (color_write_addr[b % LANES]),
      .wdata       (color_wdata[b % LANES])
    );
  end

  // lane reduction and east port
  bru_reduce #(
    .LANES (LANES)
  ) u_reduce (
    .clk        (reduce_clock),
    .rst_n      (rst_core[RESET_REDUCE]),
    .grad_valid (grad_valid[0]),
    .grad_first (grad_first[0]),
    .grad_last  (grad_last[0]),
    .grad_index (grad_index[0]),
    .grad_tile  (grad_tile[0]),
    .lane_grad  (lane_grad),
    .east_valid (east_valid),
    .east_data  (east_data)
  );

  // registers
  bru_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk_apb       (clock_apb),
    .rst_apb_n     (rst_apb),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core[RESET_REGS]),
    .enable        (config_enable),
    .between_tiles (between_tiles),
    .busy          (busy),
    .buffer_full   (buffer_full),
    .count_over    (count_over),
    .tile_done     (tile_done),
    .record_sent   (east_valid)
  );

endmodule
