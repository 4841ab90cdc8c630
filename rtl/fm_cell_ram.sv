// Cell-list store of 256 words by 64 bits with registered read data.
module fm_cell_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // MACRO
  logic        macro_ce;
  logic        macro_we;
  logic [63:0] macro_rdata;

  assign macro_ce = ce & ~scan_en;
  assign macro_we = we & ~scan_en;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // READ DATA REGISTER
  logic read_pending;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_pending <= macro_ce & ~we;
  end

  fm_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_rdata;
  end

endmodule
