// Two-entry skid buffer with a registered ready, for a streaming input port.
module fm_skid #(
  parameter int WIDTH = 288
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             pop;
  logic             load_main;
  logic             load_skid;

  assign push      = in_valid && in_ready;
  assign pop       = out_valid && out_ready;
  assign load_main = (pop && skid_valid) || (push && (!out_valid || pop));
  assign load_skid = push && out_valid && !pop;

  // PORT CLOCKS
  // Ready and valid sit behind an open gate of the same cell as the data
  // registers, so that every register of the port sees the same clock
  // insertion delay. Its enable is the inverted scan enable rather than a
  // constant, because the timer passes no clock through a gate whose enable
  // is tied high.
  logic flag_clk;
  logic main_clk;
  logic skid_clk;

  fm_clock_gate u_flag_gate (
    .clk       (clk),
    .enable    (!scan_en),
    .scan_en   (scan_en),
    .gated_clk (flag_clk)
  );

  fm_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (load_main),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  fm_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (load_skid),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  // FLAGS
  always_ff @(posedge flag_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= (out_valid && !pop) || skid_valid || push;
      skid_valid <= (skid_valid && !pop) || load_skid;
      in_ready <= !((skid_valid && !pop) || load_skid);
    end
  end

  // DATA
  always_ff @(posedge main_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
