// Projection-guided feature matcher, one tracking camera.
module egilsay_fm #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,

  input  logic         kp_valid,
  input  logic [287:0] kp_data,
  output logic         kp_ready,

  input  logic         mp_valid,
  input  logic [287:0] mp_data,
  output logic         mp_ready,

  output logic         mr_valid,
  output logic [31:0]  mr_data,
  input  logic         mr_ready,

  input  logic         hsel,
  input  logic [7:0]   haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int TILES = LANES / 2;

  // RESETS
  logic core_rst_n;
  logic ahb_rst_n;

  fm_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  fm_reset_sync u_ahb_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .rst_n_out (ahb_rst_n)
  );

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // REGISTER ACCESS
  logic        ctrl_enable;
  logic [3:0]  ratio_reg;
  logic [1:0]  phase;
  logic [9:0]  overflow_count;
  logic [9:0]  mappoint_count;
  logic [9:0]  keypoint_count;
  logic [9:0]  match_count;
  logic [15:0] batch_count;

  fm_host u_host (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_rst_n      (ahb_rst_n),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .ctrl_enable    (ctrl_enable),
    .ratio_reg      (ratio_reg),
    .phase          (phase),
    .overflow_count (overflow_count),
    .mappoint_count (mappoint_count),
    .keypoint_count (keypoint_count),
    .match_count    (match_count),
    .batch_count    (batch_count)
  );

  // PHASE CONTROL
  logic       batch_start;
  logic       load_active;
  logic       match_active;
  logic       drain_active;
  logic [3:0] ratio;
  logic       load_done;
  logic       kp_phase_done;
  logic       reduce_busy;
  logic       update_busy;
  logic       drain_done;
  logic       mp_beat_valid;

  fm_ctrl u_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ctrl_enable   (ctrl_enable),
    .ratio_reg     (ratio_reg),
    .mp_waiting    (mp_beat_valid),
    .load_done     (load_done),
    .kp_phase_done (kp_phase_done),
    .reduce_busy   (reduce_busy),
    .update_busy   (update_busy),
    .drain_done    (drain_done),
    .phase         (phase),
    .batch_start   (batch_start),
    .load_active   (load_active),
    .match_active  (match_active),
    .drain_active  (drain_active),
    .ratio         (ratio),
    .batch_count   (batch_count)
  );

  // MAP-POINT PORT
  logic [287:0] mp_beat_data;
  logic         mp_beat_pop;

  fm_skid #(
    .WIDTH (288)
  ) u_mp_port (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (mp_valid),
    .in_data   (mp_data),
    .in_ready  (mp_ready),
    .out_valid (mp_beat_valid),
    .out_data  (mp_beat_data),
    .out_ready (mp_beat_pop)
  );

  // BINNER
  logic [LANES-1:0] bank_write;
  logic [5:0]       bank_write_addr;
  logic [255:0]     bank_write_data;
  logic             binner_cl_ce;
  logic             binner_cl_we;
  logic [7:0]       binner_cl_addr;
  logic [63:0]      binner_cl_wdata;
  logic [63:0]      cl_rdata;
  logic [767:0]     cell_count;

  fm_binner #(
    .LANES (LANES)
  ) u_binner (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .batch_start     (batch_start),
    .load_active     (load_active),
    .mp_valid        (mp_beat_valid),
    .mp_data         (mp_beat_data),
    .mp_pop          (mp_beat_pop),
    .bank_write      (bank_write),
    .bank_write_addr (bank_write_addr),
    .bank_write_data (bank_write_data),
    .cl_ce           (binner_cl_ce),
    .cl_we           (binner_cl_we),
    .cl_addr         (binner_cl_addr),
    .cl_wdata        (binner_cl_wdata),
    .cl_rdata        (cl_rdata),
    .cell_count      (cell_count),
    .load_done       (load_done),
    .overflow_count  (overflow_count),
    .mappoint_count  (mappoint_count)
  );

  // CELL-LIST STORE
  // The binner owns the store in the load phase and the gather in the
  // match phase, so the two request sets never overlap.
  logic       gather_cl_ce;
  logic [7:0] gather_cl_addr;

  fm_cell_ram u_cell_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (binner_cl_ce | gather_cl_ce),
    .we      (binner_cl_we),
    .addr    (load_active ? binner_cl_addr : gather_cl_addr),
    .wdata   (binner_cl_wdata),
    .rdata   (cl_rdata)
  );

  // GATHER AND BANK ARBITER
  logic [LANES-1:0]   bank_read;
  logic [LANES*6-1:0] bank_read_addr;
  logic [LANES-1:0]   lane_valid;
  logic [LANES*9-1:0] lane_slot;
  logic [LANES*3-1:0] lane_level;
  logic [LANES*4-1:0] lane_orient;
  logic [255:0]       bcast_desc;
  logic [2:0]         bcast_level;
  logic [3:0]         bcast_orient;
  logic               issue_end;
  logic [8:0]         issue_kp;

  fm_gather #(
    .LANES (LANES)
  ) u_gather (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .batch_start    (batch_start),
    .match_active   (match_active),
    .kp_valid       (kp_valid),
    .kp_data        (kp_data),
    .kp_ready       (kp_ready),
    .cl_ce          (gather_cl_ce),
    .cl_addr        (gather_cl_addr),
    .cl_rdata       (cl_rdata),
    .cell_count     (cell_count),
    .bank_read      (bank_read),
    .bank_read_addr (bank_read_addr),
    .lane_valid     (lane_valid),
    .lane_slot      (lane_slot),
    .lane_level     (lane_level),
    .lane_orient    (lane_orient),
    .bcast_desc     (bcast_desc),
    .bcast_level    (bcast_level),
    .bcast_orient   (bcast_orient),
    .issue_end      (issue_end),
    .issue_kp       (issue_kp),
    .keypoint_count (keypoint_count),
    .kp_phase_done  (kp_phase_done)
  );

  // TILES
  logic [TILES-1:0]   tile_best_valid;
  logic [TILES*9-1:0] tile_best_dist;
  logic [TILES*9-1:0] tile_best_slot;
  logic [TILES*9-1:0] tile_second_dist;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    fm_tile u_tile (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .bank_write       (bank_write[2*t +: 2]),
      .bank_write_addr  (bank_write_addr),
      .bank_write_data  (bank_write_data),
      .bank_read        (bank_read[2*t +: 2]),
      .bank_read_addr   (bank_read_addr[12*t +: 12]),
      .lane_valid       (lane_valid[2*t +: 2]),
      .lane_slot        (lane_slot[18*t +: 18]),
      .lane_level       (lane_level[6*t +: 6]),
      .lane_orient      (lane_orient[8*t +: 8]),
      .bcast_desc       (bcast_desc),
      .bcast_level      (bcast_level),
      .bcast_orient     (bcast_orient),
      .tile_best_valid  (tile_best_valid[t]),
      .tile_best_dist   (tile_best_dist[9*t +: 9]),
      .tile_best_slot   (tile_best_slot[9*t +: 9]),
      .tile_second_dist (tile_second_dist[9*t +: 9])
    );
  end

  // REDUCTION AND RATIO TEST
  logic       upd_valid;
  logic       upd_pass;
  logic [8:0] upd_slot;
  logic [6:0] upd_dist;
  logic [8:0] upd_kp;

  fm_reduce #(
    .TILES (TILES)
  ) u_reduce (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .match_active     (match_active),
    .ratio            (ratio),
    .tile_best_valid  (tile_best_valid),
    .tile_best_dist   (tile_best_dist),
    .tile_best_slot   (tile_best_slot),
    .tile_second_dist (tile_second_dist),
    .issue_end        (issue_end),
    .issue_kp         (issue_kp),
    .upd_valid        (upd_valid),
    .upd_pass         (upd_pass),
    .upd_slot         (upd_slot),
    .upd_dist         (upd_dist),
    .upd_kp           (upd_kp),
    .busy             (reduce_busy)
  );

  // SCOREBOARD AND DRAIN
  fm_scoreboard u_scoreboard (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .batch_start  (batch_start),
    .match_active (match_active),
    .drain_active (drain_active),
    .upd_valid    (upd_valid),
    .upd_pass     (upd_pass),
    .upd_slot     (upd_slot),
    .upd_dist     (upd_dist),
    .upd_kp       (upd_kp),
    .mr_valid     (mr_valid),
    .mr_data      (mr_data),
    .mr_ready     (mr_ready),
    .update_busy  (update_busy),
    .drain_done   (drain_done),
    .match_count  (match_count)
  );

endmodule
