// Scoring tile: two descriptor banks, two lanes and the tile reduction.
module fm_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   bank_write,
  input  logic [5:0]   bank_write_addr,
  input  logic [255:0] bank_write_data,
  input  logic [1:0]   bank_read,
  input  logic [11:0]  bank_read_addr,
  input  logic [1:0]   lane_valid,
  input  logic [17:0]  lane_slot,
  input  logic [5:0]   lane_level,
  input  logic [7:0]   lane_orient,
  input  logic [255:0] bcast_desc,
  input  logic [2:0]   bcast_level,
  input  logic [3:0]   bcast_orient,
  output logic         tile_best_valid,
  output logic [8:0]   tile_best_dist,
  output logic [8:0]   tile_best_slot,
  output logic [8:0]   tile_second_dist
);

  // DESCRIPTOR BANKS
  // The read register inside each wrapper is the lane's bank operand.
  logic [255:0] bank_desc0;
  logic [255:0] bank_desc1;

  fm_bank_ram u_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_write[0] || bank_read[0]),
    .we      (bank_write[0]),
    .addr    (bank_write[0] ? bank_write_addr : bank_read_addr[5:0]),
    .wdata   (bank_write_data),
    .rdata   (bank_desc0)
  );

  fm_bank_ram u_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_write[1] || bank_read[1]),
    .we      (bank_write[1]),
    .addr    (bank_write[1] ? bank_write_addr : bank_read_addr[11:6]),
    .wdata   (bank_write_data),
    .rdata   (bank_desc1)
  );

  // GRANT COPY
  // The grant flops run on the free clock, so they clear after every grant.
  logic [1:0] grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 2'b00;
    end else begin
      grant <= lane_valid;
    end
  end

  // CANDIDATE COPY
  // The copy gates hang off the free clock, because no register of the tile
  // can know of a grant a cycle before the gather registers it.
  for (genvar j = 0; j < 2; j++) begin : g_copy
    logic       copy_clk;
    logic [8:0] slot;
    logic [2:0] level;
    logic [3:0] orient;

    fm_clock_gate u_copy_gate (
      .clk       (clk),
      .enable    (lane_valid[j]),
      .scan_en   (scan_en),
      .gated_clk (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      slot <= lane_slot[9*j +: 9];
      level <= lane_level[3*j +: 3];
      orient <= lane_orient[4*j +: 4];
    end
  end

  // BROADCAST COPY
  logic         broadcast_clk;
  logic [255:0] kp_desc;
  logic [2:0]   kp_level;
  logic [3:0]   kp_orient;

  fm_clock_gate u_broadcast_gate (
    .clk       (clk),
    .enable    (lane_valid[0] || lane_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    kp_desc <= bcast_desc;
    kp_level <= bcast_level;
    kp_orient <= bcast_orient;
  end

  // UNIT CLOCK
  // Open from the edge after a grant until the lanes and the tile result are
  // empty. The enable resets to 1 so that the gated control flops see reset.
  logic       unit_enable;
  logic       unit_clk;
  logic [1:0] lane_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_enable <= 1'b1;
    end else begin
      unit_enable <= (|lane_valid) || (|lane_pending);
    end
  end

  fm_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // LANES
  logic [1:0] result_valid;
  logic [8:0] result_dist [2];
  logic [8:0] result_slot [2];

  fm_lane u_lane0 (
    .clk          (unit_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .grant        (grant[0]),
    .grant_slot   (g_copy[0].slot),
    .grant_level  (g_copy[0].level),
    .grant_orient (g_copy[0].orient),
    .kp_desc      (kp_desc),
    .kp_level     (kp_level),
    .kp_orient    (kp_orient),
    .bank_desc    (bank_desc0),
    .pending      (lane_pending[0]),
    .result_valid (result_valid[0]),
    .result_dist  (result_dist[0]),
    .result_slot  (result_slot[0])
  );

  fm_lane u_lane1 (
    .clk          (unit_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .grant        (grant[1]),
    .grant_slot   (g_copy[1].slot),
    .grant_level  (g_copy[1].level),
    .grant_orient (g_copy[1].orient),
    .kp_desc      (kp_desc),
    .kp_level     (kp_level),
    .kp_orient    (kp_orient),
    .bank_desc    (bank_desc1),
    .pending      (lane_pending[1]),
    .result_valid (result_valid[1]),
    .result_dist  (result_dist[1]),
    .result_slot  (result_slot[1])
  );

  // TILE REDUCTION
  logic lane1_first;
  logic reduce_clk;

  assign lane1_first = result_valid[1] && (!result_valid[0] || {result_dist[1], result_slot[1]} < {result_dist[0], result_slot[0]});

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      tile_best_valid <= 1'b0;
    end else begin
      tile_best_valid <= |result_valid;
    end
  end

  fm_clock_gate u_reduce_gate (
    .clk       (unit_clk),
    .enable    (|result_valid),
    .scan_en   (scan_en),
    .gated_clk (reduce_clk)
  );

  always_ff @(posedge reduce_clk) begin
    tile_best_dist <= lane1_first ? result_dist[1] : result_dist[0];
    tile_best_slot <= lane1_first ? result_slot[1] : result_slot[0];
    if (&result_valid) begin
      tile_second_dist <= lane1_first ? result_dist[0] : result_dist[1];
    end else begin
      tile_second_dist <= 9'h1FF;
    end
  end

endmodule
