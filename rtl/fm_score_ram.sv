// Scoreboard store of 128 words by 64 bits with a masked write port.
module fm_score_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        write,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  // MACRO
  logic        macro_read;
  logic        macro_write;
  logic [63:0] macro_rdata;

  assign macro_read = read & ~scan_en;
  assign macro_write = write & ~scan_en;

  // Both ports take the free clock, so a read and a write of one word at the
  // same edge return the old word.
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_read),
    .raddr_in  (raddr),
    .rdata_out (macro_rdata),
    .wclk      (clk),
    .wen_in    (macro_write),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

  // READ DATA REGISTER
  logic read_pending;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_pending <= macro_read;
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
