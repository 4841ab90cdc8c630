// Balanced adder tree that sums 2**LEVELS unsigned terms.
module fm_lane_count #(
  parameter int LEVELS = 4,
  parameter int WIDTH  = 1
) (
  input  logic [(WIDTH << LEVELS)-1:0] terms,
  output logic [WIDTH+LEVELS-1:0]      total
);

  // Level k holds 2**(LEVELS-k) sums of WIDTH+k bits.
  for (genvar k = 0; k <= LEVELS; k++) begin : g_level
    logic [WIDTH+k-1:0] sum [1 << (LEVELS - k)];

    if (k == 0) begin : g_leaf
      for (genvar i = 0; i < (1 << LEVELS); i++) begin : g_term
        assign sum[i] = terms[WIDTH*i +: WIDTH];
      end
    end else begin : g_node
      for (genvar i = 0; i < (1 << (LEVELS - k)); i++) begin : g_add
        assign sum[i] = {1'b0, g_level[k-1].sum[2*i]} + {1'b0, g_level[k-1].sum[2*i+1]};
      end
    end
  end

  assign total = g_level[LEVELS].sum[0];

endmodule
