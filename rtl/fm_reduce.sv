// Spine reduction: merge of the tile results, best and second per keypoint, ratio test.
module fm_reduce #(
  parameter int TILES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               match_active,
  input  logic [3:0]         ratio,
  input  logic [TILES-1:0]   tile_best_valid,
  input  logic [TILES*9-1:0] tile_best_dist,
  input  logic [TILES*9-1:0] tile_best_slot,
  input  logic [TILES*9-1:0] tile_second_dist,
  input  logic               issue_end,
  input  logic [8:0]         issue_kp,
  output logic               upd_valid,
  output logic               upd_pass,
  output logic [8:0]         upd_slot,
  output logic [6:0]         upd_dist,
  output logic [8:0]         upd_kp,
  output logic               busy
);

  localparam int END_DELAY = 6;   // grant edge to merged result

  // MATCH CLOCK
  // The first stage of the end markers and of the tile merge takes every
  // edge of the match phase, since neither input gives a cycle of warning.
  logic match_clk;

  fm_clock_gate u_match_gate (
    .clk       (clk),
    .enable    (match_active || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (match_clk)
  );

  // UNIT CLOCK
  // Open while an end marker or a tile result is in flight. The enable flop
  // runs on the match clock, where it is left low once the phase ends.
  logic                 unit_enable;
  logic                 unit_clk;
  logic                 end_first;
  logic [END_DELAY-1:1] end_later;
  logic [END_DELAY-1:0] end_line;

  assign end_line = {end_later, end_first};

  always_ff @(posedge match_clk) begin
    if (!rst_n) begin
      unit_enable <= 1'b0;
    end else begin
      unit_enable <= issue_end || (|end_line) || (|tile_best_valid);
    end
  end

  fm_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_enable || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // END MARKER DELAY
  always_ff @(posedge match_clk) begin
    if (!rst_n) begin
      end_first <= 1'b0;
    end else begin
      end_first <= issue_end;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      end_later <= '0;
    end else begin
      end_later <= end_line[END_DELAY-2:0];
    end
  end

  for (genvar k = 0; k < END_DELAY; k++) begin : g_end
    logic       kp_load;
    logic [8:0] kp_before;
    logic       stage_clk;
    logic       kp_clk;
    logic [8:0] kp;

    if (k == 0) begin : g_first
      assign kp_load   = issue_end;
      assign kp_before = issue_kp;
      assign stage_clk = match_clk;
    end else begin : g_next
      assign kp_load   = end_line[k-1];
      assign kp_before = g_end[k-1].kp;
      assign stage_clk = unit_clk;
    end

    fm_clock_gate u_kp_gate (
      .clk       (stage_clk),
      .enable    (kp_load),
      .scan_en   (scan_en),
      .gated_clk (kp_clk)
    );

    always_ff @(posedge kp_clk) begin
      kp <= kp_before;
    end
  end

  // TILE MERGE
  // Every pair of tiles is compared at once. The first tile has no tile
  // ahead of it and the runner-up has exactly one, so the second distance is
  // the first tile's own second or the runner-up's best, whichever is less,
  // and no compare waits for another. Equal keys put the lower tile ahead.
  logic [8:0]       dist_of   [TILES];
  logic [8:0]       slot_of   [TILES];
  logic [8:0]       second_of [TILES];
  logic [TILES-1:0] ahead     [TILES];     // ahead[i][j]: tile i comes before tile j
  logic [TILES-1:0] first;
  logic [TILES-1:0] runner;
  logic [8:0]       merge_dist;
  logic [8:0]       merge_slot;
  logic [8:0]       merge_second;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      dist_of[t] = tile_best_dist[9*t +: 9];
      slot_of[t] = tile_best_slot[9*t +: 9];
      second_of[t] = tile_second_dist[9*t +: 9];
    end
  end

  always_comb begin
    for (int i = 0; i < TILES; i++) begin
      ahead[i] = '0;
    end
    for (int i = 0; i < TILES; i++) begin
      for (int j = i + 1; j < TILES; j++) begin
        logic later_first;
        later_first = {dist_of[j], slot_of[j]} < {dist_of[i], slot_of[i]};
        ahead[i][j] = tile_best_valid[i] && !later_first;
        ahead[j][i] = tile_best_valid[j] && later_first;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < TILES; i++) begin
      logic behind_one;
      logic behind_two;
      behind_one = 1'b0;
      behind_two = 1'b0;
      for (int j = 0; j < TILES; j++) begin
        if (j != i) begin
          behind_two = behind_two || (behind_one && ahead[j][i]);
          behind_one = behind_one || ahead[j][i];
        end
      end
      first[i] = tile_best_valid[i] && !behind_one;
      runner[i] = tile_best_valid[i] && behind_one && !behind_two;
    end
  end

  always_comb begin
    merge_dist = '0;
    merge_slot = '0;
    merge_second = '0;
    for (int w = 0; w < TILES; w++) begin
      merge_dist = merge_dist | ({9{first[w]}} & dist_of[w]);
      merge_slot = merge_slot | ({9{first[w]}} & slot_of[w]);
      merge_second = merge_second | ({9{first[w] && !(|runner)}} & second_of[w]);
      for (int r = 0; r < TILES; r++) begin
        if (r != w) begin
          merge_second = merge_second | ({9{first[w] && runner[r]}} & ((dist_of[r] < second_of[w]) ? dist_of[r] : second_of[w]));
        end
      end
    end
  end

  logic       merged_valid;
  logic [8:0] merged_dist;
  logic [8:0] merged_slot;
  logic [8:0] merged_second;
  logic       merged_clk;

  always_ff @(posedge match_clk) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= |tile_best_valid;
    end
  end

  fm_clock_gate u_merged_gate (
    .clk       (match_clk),
    .enable    (|tile_best_valid),
    .scan_en   (scan_en),
    .gated_clk (merged_clk)
  );

  always_ff @(posedge merged_clk) begin
    merged_dist <= merge_dist;
    merged_slot <= merge_slot;
    merged_second <= merge_second;
  end

  // KEYPOINT ACCUMULATOR
  // The keypoint closes on its delayed end marker, which lines up with the
  // merged result of its last grant. A merged result in the closing cycle
  // is counted for the closing keypoint, so a lone marker must never share
  // its cycle with grants of the next keypoint.
  logic       closing;
  logic       acc_valid;
  logic [8:0] acc_dist;
  logic [8:0] acc_slot;
  logic [8:0] acc_second;
  logic       acc_clk;
  logic       final_valid;
  logic [8:0] final_dist;
  logic [8:0] final_slot;
  logic [8:0] final_second;

  assign closing = end_line[END_DELAY-1];

  fm_reduce_merge u_accumulate (
    .a_valid     (acc_valid),
    .a_dist      (acc_dist),
    .a_slot      (acc_slot),
    .a_second    (acc_second),
    .b_valid     (merged_valid),
    .b_dist      (merged_dist),
    .b_slot      (merged_slot),
    .b_second    (merged_second),
    .valid       (final_valid),
    .best_dist   (final_dist),
    .best_slot   (final_slot),
    .second_dist (final_second)
  );

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= final_valid && !closing;
    end
  end

  fm_clock_gate u_acc_gate (
    .clk       (unit_clk),
    .enable    (merged_valid),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_dist <= final_dist;
    acc_slot <= final_slot;
    acc_second <= final_second;
  end

  // RATIO TEST
  logic [12:0] best_scaled;
  logic [12:0] second_scaled;
  logic        pass;

  assign best_scaled   = {final_dist, 4'd0};
  assign second_scaled = {4'd0, final_second} * {9'd0, ratio};
  assign pass          = final_valid && (best_scaled < second_scaled);

  // UPDATE
  logic update_clk;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= closing;
    end
  end

  fm_clock_gate u_update_gate (
    .clk       (unit_clk),
    .enable    (closing),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  always_ff @(posedge update_clk) begin
    upd_pass <= pass;
    upd_slot <= final_slot;
    upd_dist <= (final_dist > 9'd127) ? 7'd127 : final_dist[6:0];
    upd_kp <= g_end[END_DELAY-1].kp;
  end

  assign busy = issue_end || (|end_line) || upd_valid;

endmodule
