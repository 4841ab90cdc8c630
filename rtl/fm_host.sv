// Register access path from the AHB-Lite port to the core registers.
module fm_host (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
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

  output logic        ctrl_enable,
  output logic [3:0]  ratio_reg,
  input  logic [1:0]  phase,
  input  logic [9:0]  overflow_count,
  input  logic [9:0]  mappoint_count,
  input  logic [9:0]  keypoint_count,
  input  logic [9:0]  match_count,
  input  logic [15:0] batch_count
);

  // AHB SIDE
  logic        core_ready;
  logic        done;
  logic [15:0] read_data;
  logic        pending;
  logic [5:0]  address;
  logic        write;
  logic [3:0]  write_data;

  fm_ahb_slave u_slave (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .scan_en    (scan_en),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .core_ready (core_ready),
    .done       (done),
    .read_data  (read_data),
    .pending    (pending),
    .address    (address),
    .write      (write),
    .write_data (write_data)
  );

  // CROSSING
  logic       access;
  logic [5:0] access_address;
  logic       access_write;
  logic [3:0] access_data;

  fm_cdc_handshake u_crossing (
    .hclk           (hclk),
    .ahb_rst_n      (ahb_rst_n),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .pending        (pending),
    .address        (address),
    .write          (write),
    .write_data     (write_data),
    .core_ready     (core_ready),
    .done           (done),
    .access         (access),
    .access_address (access_address),
    .access_write   (access_write),
    .access_data    (access_data)
  );

  // CORE REGISTERS
  fm_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .access         (access),
    .address        (access_address),
    .write          (access_write),
    .write_data     (access_data),
    .read_data      (read_data),
    .phase          (phase),
    .overflow_count (overflow_count),
    .mappoint_count (mappoint_count),
    .keypoint_count (keypoint_count),
    .match_count    (match_count),
    .batch_count    (batch_count),
    .ctrl_enable    (ctrl_enable),
    .ratio_reg      (ratio_reg)
  );

endmodule
