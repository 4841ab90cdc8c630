// AHB-Lite slave front end of the register block.
module fm_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        core_ready,
  input  logic        done,
  input  logic [15:0] read_data,
  output logic        pending,
  output logic [5:0]  address,
  output logic        write,
  output logic [3:0]  write_data
);

  // ADDRESS PHASE
  logic selected;
  logic refused;
  logic first_data;       // first data cycle of a transfer

  assign selected = hsel & hready & htrans[1];
  assign refused = (hsize != 3'b010) | (haddr[1:0] != 2'b00);

  always_ff @(posedge hclk) begin
    first_data <= selected;
  end

  // RESPONSE
  // The response flops take hresetn itself, so a transfer in the first cycle
  // after its release is captured while the rest of the domain is still in
  // reset. A transfer that meets a core reset ends with ERROR from the wait
  // state, including one that arrives while the reset is seen.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else if (!hreadyout) begin
      if (hresp || done) begin
        hreadyout <= 1'b1;
      end else if (!core_ready) begin
        hresp <= 1'b1;
      end
    end else if (selected) begin
      hreadyout <= 1'b0;
      hresp <= refused;
    end else begin
      hresp <= 1'b0;
    end
  end

  assign pending = ~hreadyout & ~hresp & ~first_data;

  // TRANSFER REGISTERS
  logic transfer_clk;

  fm_clock_gate u_transfer_gate (
    .clk       (hclk),
    .enable    (selected | first_data),
    .scan_en   (scan_en),
    .gated_clk (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    if (selected) begin
      address <= haddr[7:2];
      write <= hwrite;
    end else begin
      write_data <= hwdata[3:0];
    end
  end

  // READ DATA
  logic        data_clk;
  logic [15:0] response_data;

  fm_clock_gate u_data_gate (
    .clk       (hclk),
    .enable    (done),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    response_data <= read_data & {16{~write}};
  end

  assign hrdata = {16'd0, response_data};

endmodule
