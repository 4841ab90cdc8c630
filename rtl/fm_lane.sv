// Scoring lane: operand registers, window test and two-stage Hamming distance.
module fm_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         grant,
  input  logic [8:0]   grant_slot,
  input  logic [2:0]   grant_level,
  input  logic [3:0]   grant_orient,
  input  logic [255:0] kp_desc,
  input  logic [2:0]   kp_level,
  input  logic [3:0]   kp_orient,
  input  logic [255:0] bank_desc,      // bank read register, the second operand
  output logic         pending,
  output logic         result_valid,
  output logic [8:0]   result_dist,
  output logic [8:0]   result_slot
);

  // The first stage counts groups of 2**SPLIT bits, the second adds the groups.
  localparam int SPLIT         = 4;
  localparam int GROUP_BITS    = 1 << SPLIT;
  localparam int GROUPS        = 256 / GROUP_BITS;
  localparam int PARTIAL_WIDTH = SPLIT + 1;

  // WINDOW
  // Tested on the tile copies before the operand edge, so only the verdict
  // travels down the pipeline, as the stage valid.
  logic [3:0] level_gap;
  logic [3:0] orient_gap;
  logic       level_near;
  logic       orient_near;
  logic       accept;

  assign level_gap   = {1'b0, grant_level} - {1'b0, kp_level};
  assign orient_gap  = grant_orient - kp_orient;
  assign level_near  = (level_gap == 4'd0) || (level_gap == 4'd1) || (level_gap == 4'd15);
  assign orient_near = (orient_gap == 4'd0) || (orient_gap == 4'd1) || (orient_gap == 4'd15);
  assign accept      = grant && level_near && orient_near;

  // STAGE VALIDS
  logic operand_valid;
  logic count_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      count_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      operand_valid <= accept;
      count_valid <= operand_valid;
      result_valid <= count_valid;
    end
  end

  assign pending = accept || operand_valid || count_valid || result_valid;

  // OPERANDS
  logic         operand_clk;
  logic [255:0] kp_operand;
  logic [8:0]   operand_slot;

  fm_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (grant),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    kp_operand <= kp_desc;
    operand_slot <= grant_slot;
  end

  // GROUP COUNTS
  logic [255:0]                      difference;
  logic [GROUPS*PARTIAL_WIDTH-1:0]   partial_next;
  logic [GROUPS*PARTIAL_WIDTH-1:0]   partial;
  logic [8:0]                        count_slot;
  logic                              count_clk;

  assign difference = kp_operand ^ bank_desc;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    fm_lane_count #(
      .LEVELS (SPLIT),
      .WIDTH  (1)
    ) u_count (
      .terms (difference[GROUP_BITS*g +: GROUP_BITS]),
      .total (partial_next[PARTIAL_WIDTH*g +: PARTIAL_WIDTH])
    );
  end

  fm_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (operand_valid),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    partial <= partial_next;
    count_slot <= operand_slot;
  end

  // DISTANCE
  logic [8:0] distance_next;
  logic       result_clk;

  fm_lane_count #(
    .LEVELS (8 - SPLIT),
    .WIDTH  (PARTIAL_WIDTH)
  ) u_total (
    .terms (partial),
    .total (distance_next)
  );

  fm_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (count_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_dist <= distance_next;
    result_slot <= count_slot;
  end

endmodule
