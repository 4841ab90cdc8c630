// Merge of two partial results into the smaller key and the second-smallest distance.
module fm_reduce_merge (
  input  logic       a_valid,
  input  logic [8:0] a_dist,
  input  logic [8:0] a_slot,
  input  logic [8:0] a_second,
  input  logic       b_valid,
  input  logic [8:0] b_dist,
  input  logic [8:0] b_slot,
  input  logic [8:0] b_second,
  output logic       valid,
  output logic [8:0] best_dist,
  output logic [8:0] best_slot,
  output logic [8:0] second_dist
);

  // Both second candidates are formed beside the key compare, so only the
  // final select follows it. Equal keys keep side a.
  logic       take_b;
  logic [8:0] second_a;
  logic [8:0] second_b;

  assign take_b   = b_valid && (!a_valid || {b_dist, b_slot} < {a_dist, a_slot});
  assign second_a = (b_valid && b_dist < a_second) ? b_dist : a_second;
  assign second_b = (a_valid && a_dist < b_second) ? a_dist : b_second;

  assign valid       = a_valid || b_valid;
  assign best_dist   = take_b ? b_dist : a_dist;
  assign best_slot   = take_b ? b_slot : a_slot;
  assign second_dist = take_b ? second_b : second_a;

endmodule
