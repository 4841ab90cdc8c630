`timescale 1ns/1ps

// Four-state check that no control output of the matcher is unknown once both resets have acted.
module reset_x_tb;

  localparam real CLK_PERIOD_NS  = 0.8889;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam int  RESET_EDGES    = 4;      // minimum reset length of the interface note
  localparam int  HELD_EDGES     = 12;
  localparam int  IDLE_CYCLES    = 50;

  localparam bit [7:0] ADDR_CTRL   = 8'h00;
  localparam bit [7:0] ADDR_RATIO  = 8'h04;
  localparam bit [7:0] ADDR_STATUS = 8'h08;
  localparam bit [1:0] IDLE        = 2'd0;
  localparam bit [287:0] CLOSING   = {2'b11, 286'd0};   // empty and last
  localparam bit [1:0] NONSEQ      = 2'd2;

  // PORTS
  logic         clk       = 1'b0;
  logic         hclk      = 1'b0;
  logic         rst_n     = 1'b0;
  logic         hresetn   = 1'b0;
  logic         kp_valid  = 1'b0;
  logic [287:0] kp_data   = '0;
  logic         kp_ready;
  logic         mp_valid  = 1'b0;
  logic [287:0] mp_data   = '0;
  logic         mp_ready;
  logic         mr_valid;
  logic [31:0]  mr_data;
  logic         mr_ready  = 1'b1;
  logic         hsel      = 1'b0;
  logic [7:0]   haddr     = '0;
  logic [1:0]   htrans    = IDLE;
  logic         hwrite    = 1'b0;
  logic [2:0]   hsize     = 3'd2;
  logic [31:0]  hwdata    = '0;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

  // A single-slave bus returns hreadyout as hready. An unknown hreadyout is
  // reported by the checks below and is not passed back into the slave.
  assign hready = (hreadyout === 1'b0) ? 1'b0 : 1'b1;

  egilsay_fm dut (
    .clk       (clk),
    .hclk      (hclk),
    .rst_n     (rst_n),
    .hresetn   (hresetn),
    .kp_valid  (kp_valid),
    .kp_data   (kp_data),
    .kp_ready  (kp_ready),
    .mp_valid  (mp_valid),
    .mp_data   (mp_data),
    .mp_ready  (mp_ready),
    .mr_valid  (mr_valid),
    .mr_data   (mr_data),
    .mr_ready  (mr_ready),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCKS
  // hclk starts off a clk edge so that the two domains never share one.
  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  initial begin
    #0.313;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // CHECKS
  // Outputs are sampled on the falling edge, half a cycle after they change.
  bit core_armed = 1'b0;
  bit ahb_armed  = 1'b0;
  int unknowns     = 0;
  int faults       = 0;   // failed checks of the sequence itself
  int core_samples = 0;
  int ahb_samples  = 0;

  function automatic void fault(string text);
    faults++;
    $error("%s", text);
  endfunction

  function automatic void unknown(string name, string value);
    unknowns++;
    if (unknowns <= 20)
      $error("%s is %s at %0.3f ns", name, value, $realtime);
  endfunction

  always @(negedge clk) begin
    if (core_armed) begin
      core_samples++;
      if ($isunknown(kp_ready))
        unknown("kp_ready", $sformatf("%b", kp_ready));
      if ($isunknown(mp_ready))
        unknown("mp_ready", $sformatf("%b", mp_ready));
      if ($isunknown(mr_valid))
        unknown("mr_valid", $sformatf("%b", mr_valid));
      else if (mr_valid && $isunknown(mr_data))
        unknown("mr_data", $sformatf("%h", mr_data));
    end
  end

  always @(negedge hclk) begin
    if (ahb_armed) begin
      ahb_samples++;
      if ($isunknown(hreadyout))
        unknown("hreadyout", $sformatf("%b", hreadyout));
      if ($isunknown(hresp))
        unknown("hresp", $sformatf("%b", hresp));
    end
  end

  // AHB MASTER
  task automatic transfer(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] read_data);
    int waits = 0;
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = NONSEQ;
    hwrite = write;
    haddr  = address;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = IDLE;
    hwdata = data;
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
      if (++waits > 64) begin
        fault($sformatf("transfer to 0x%02h never completed", address));
        break;
      end
    end
    if (hresp !== 1'b0)
      fault($sformatf("transfer to 0x%02h answered with hresp %b", address, hresp));
    read_data = hrdata;
  endtask

  // STREAMING PORTS
  // A beat is taken at the rising edge that follows a falling edge with ready
  // high, so valid is dropped on the falling edge after that.
  task automatic wait_high(ref logic signal, input string name);
    int cycles = 0;
    while (signal !== 1'b1) begin
      @(negedge clk);
      if (++cycles > 200) begin
        fault($sformatf("%s never rose", name));
        break;
      end
    end
  endtask

  // SEQUENCE
  initial begin
    bit [31:0] value;

    // The design's own assertions are switched off until the reset has
    // reached every register, because before that the synchronized reset is
    // itself unknown and an assertion in the branch taken out of reset fails.
    $assertoff(0, dut);

    // both resets, each armed once it has been low for its minimum length
    fork
      begin
        repeat (RESET_EDGES) @(posedge clk);
        core_armed = 1'b1;
      end
      begin
        repeat (RESET_EDGES) @(posedge hclk);
        ahb_armed = 1'b1;
      end
    join
    $asserton(0, dut);
    repeat (HELD_EDGES) @(negedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    // register accesses after reset
    transfer(1'b0, ADDR_RATIO, '0, value);
    if (value !== 32'd12)
      fault($sformatf("RATIO reads %h after reset, not 12", value));
    transfer(1'b1, ADDR_CTRL, 32'h1, value);
    transfer(1'b0, ADDR_CTRL, '0, value);
    if (value !== 32'h1)
      fault($sformatf("CTRL reads %h after writing 1", value));

    // an empty batch, which sends one record with only last set
    @(negedge clk);
    mp_valid = 1'b1;
    mp_data  = CLOSING;
    wait_high(mp_ready, "mp_ready");
    @(negedge clk);
    mp_valid = 1'b0;
    kp_valid = 1'b1;
    kp_data  = CLOSING;
    wait_high(kp_ready, "kp_ready");
    @(negedge clk);
    kp_valid = 1'b0;
    wait_high(mr_valid, "mr_valid");
    if (mr_data !== 32'h8000_0000)
      fault($sformatf("record %h for an empty batch", mr_data));
    transfer(1'b0, ADDR_STATUS, '0, value);
    repeat (IDLE_CYCLES) @(negedge clk);

    if (unknowns == 0 && faults == 0)
      $display("reset_x PASS: no unknown control output in %0d clk and %0d hclk samples", core_samples, ahb_samples);
    else
      $error("reset_x FAIL: %0d unknown control output samples, %0d other faults", unknowns, faults);
    $finish;
  end

  initial begin
    #5000;
    $fatal(1, "reset_x FAIL: still running at 5 us");
  end

endmodule
