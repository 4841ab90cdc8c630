`timescale 1ns/1ps

// Shift-mode run of a layout netlist that follows every scan chain from scan_in to scan_out.
module scan_shift_tb;

  localparam real PERIOD_NS      = 10.0;
  localparam real HCLK_OFFSET_NS = 2.5;
  localparam int  CHAINS         = 16;
  localparam int  EXTRA_CYCLES   = 64;
  localparam int  TRACE_WINDOW   = EXTRA_CYCLES;

  // PORTS
  logic         clk       = 1'b0;
  logic         hclk      = 1'b0;
  logic         rst_n     = 1'b1;
  logic         hresetn   = 1'b1;
  logic         kp_valid  = 1'b0;
  logic [287:0] kp_data   = '0;
  logic         kp_ready;
  logic         mp_valid  = 1'b0;
  logic [287:0] mp_data   = '0;
  logic         mp_ready;
  logic         mr_valid;
  logic [31:0]  mr_data;
  logic         mr_ready  = 1'b0;
  logic         hsel      = 1'b0;
  logic [7:0]   haddr     = '0;
  logic [1:0]   htrans    = '0;
  logic         hwrite    = 1'b0;
  logic [2:0]   hsize     = 3'd2;
  logic [31:0]  hwdata    = '0;
  logic         hready    = 1'b1;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         scan_en   = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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
  // hclk runs at the same period a quarter cycle later, so no edge of the
  // two chains' clocks coincides.
  initial forever #(PERIOD_NS / 2.0) clk = ~clk;
  initial begin
    #HCLK_OFFSET_NS;
    forever #(PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // CHAINS
  int    length   [CHAINS];
  bit    on_hclk  [CHAINS];
  int    longest  = 0;
  int    cycles   = 0;
  bit    sent     [CHAINS][];
  logic  received [CHAINS][];
  int    checked  [CHAINS];
  int    misses   [CHAINS];
  int    first_miss [CHAINS];
  int    unreadable = 0;

  function automatic void read_chains();
    int    chain_count;
    string clock_name;
    if (!$value$plusargs("chains=%d", chain_count) || chain_count != CHAINS) begin
      $display("scan_shift: +chains must give %0d chains", CHAINS);
      unreadable++;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("scan_shift: no length for chain %0d", chain);
        unreadable++;
      end
      if (!$value$plusargs($sformatf("clock%0d=%%s", chain), clock_name)
          || !(clock_name inside {"clk", "hclk"})) begin
        $display("scan_shift: no clock for chain %0d", chain);
        unreadable++;
      end
      on_hclk[chain] = (clock_name == "hclk");
      if (length[chain] > longest)
        longest = length[chain];
    end
  endfunction

  // A walking one over the chains while the longest chain fills, then random
  // bits. Every chain sees different data, so a crossed pair cannot pass.
  function automatic bit pattern(int chain, int cycle);
    if (cycle < longest)
      return (cycle % CHAINS) == chain;
    return $urandom_range(1, 0);
  endfunction

  // SHIFT
  // Output is compared on the falling edge, before the next bit is applied.
  // After L rising edges a bit is on the QN of the last flop, inverted L times.
  task automatic shift(bit hclk_domain);
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      if (hclk_domain)
        @(negedge hclk);
      else
        @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_hclk[chain] != hclk_domain)
          continue;
        received[chain][cycle] = scan_out[chain];
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ length[chain][0])) begin
            if (misses[chain] == 0)
              first_miss[chain] = cycle;
            misses[chain]++;
          end
        end
        if (cycle < cycles) begin
          sent[chain][cycle] = pattern(chain, cycle);
          scan_in[chain] = sent[chain][cycle];
        end
      end
    end
  endtask

  // SOURCE OF A FAILING CHAIN
  // The last bits of a failing scan_out are matched against every scan_in of
  // its clock, at every depth and both polarities, to name what the chain
  // has become. Only random bits are compared, since the walking one repeats
  // every CHAINS cycles, so depths reach one stage past the longest chain.
  function automatic string trace(int chain);
    string found = "";
    int    deepest = cycles - TRACE_WINDOW + 1 - longest;
    for (int source = 0; source < CHAINS; source++) begin
      if (on_hclk[source] != on_hclk[chain])
        continue;
      for (int depth = 1; depth <= deepest; depth++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          bit fits = 1'b1;
          for (int cycle = cycles - TRACE_WINDOW + 1; cycle <= cycles && fits; cycle++)
            if (received[chain][cycle] !== (sent[source][cycle - depth] ^ inverted[0]))
              fits = 1'b0;
          if (fits)
            found = {found, $sformatf(" scan_in[%0d] at %0d stages%s", source, depth, inverted ? " inverted" : "")};
        end
      end
    end
    return (found == "") ? $sformatf(" no scan_in up to %0d stages", deepest) : found;
  endfunction

  // SEQUENCE
  initial begin
    string lengths;
    int    failed;
    int    total;
    int    compared;

    read_chains();
    if (unreadable != 0)
      $fatal(1, "scan_shift FAIL: %0d chain settings could not be read", unreadable);

    cycles = 2 * longest + EXTRA_CYCLES;
    foreach (sent[chain]) begin
      sent[chain]     = new[cycles];
      received[chain] = new[cycles + 1];
    end

    fork
      shift(1'b0);
      shift(1'b1);
    join

    lengths  = "";
    failed   = 0;
    total    = 0;
    compared = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths = {lengths, $sformatf(" %0d:%0d%s", chain, length[chain], on_hclk[chain] ? "h" : "")};
      total += length[chain];
      compared += checked[chain];
      if (misses[chain] != 0) begin
        failed++;
        $display("scan_shift: chain %0d of %0d flops on %s, %0d of %0d bits wrong from cycle %0d, fits%s",
                 chain, length[chain], on_hclk[chain] ? "hclk" : "clk", misses[chain], checked[chain],
                 first_miss[chain], trace(chain));
      end
    end

    if (failed == 0)
      $display("scan_shift PASS: %0d chains, %0d flops, %0d cycles, %0d bits compared, lengths (h for hclk)%s",
               CHAINS, total, cycles, compared, lengths);
    else
      $error("scan_shift FAIL: %0d of %0d chains wrong, lengths (h for hclk)%s", failed, CHAINS, lengths);
    $finish;
  end

endmodule
