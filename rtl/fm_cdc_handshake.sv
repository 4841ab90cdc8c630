// Four-phase request and acknowledge crossing between hclk and clk.
module fm_cdc_handshake (
  input  logic       hclk,
  input  logic       ahb_rst_n,
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       scan_en,

  input  logic       pending,
  input  logic [5:0] address,
  input  logic       write,
  input  logic [3:0] write_data,
  output logic       core_ready,
  output logic       done,

  output logic       access,
  output logic [5:0] access_address,
  output logic       access_write,
  output logic [3:0] access_data
);

  logic request;
  logic acknowledge;
  logic host_up;
  logic core_up;

  // AHB RESET STRETCH
  // The core side is told of an AHB reset, and no request is raised for eight
  // hclk cycles after it, which is longer than one round trip. An acknowledge
  // still in flight from before the reset has then reached the AHB side.
  logic [3:0] host_settle;

  assign host_up = host_settle[3];

  always_ff @(posedge hclk) begin
    if (!ahb_rst_n) begin
      host_settle <= '0;
    end else if (!host_up) begin
      host_settle <= host_settle + 4'd1;
    end
  end

  // REQUEST
  logic acknowledge_seen;
  logic request_next;
  logic hold_clk;

  fm_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  fm_sync u_core_sync (
    .clk (hclk),
    .d   (core_up),
    .q   (core_ready)
  );

  assign request_next = pending & ~acknowledge_seen & host_up;

  always_ff @(posedge hclk) begin
    request <= request_next;
    if (request_next && !request) begin
      assert (!acknowledge_seen) else $error("request raised while the acknowledge is high");
    end
  end

  assign done = request & acknowledge_seen;

  // Loaded only when the request rises, so the core side samples stable values
  // whatever either reset does meanwhile.
  fm_clock_gate u_hold_gate (
    .clk       (hclk),
    .enable    (request_next & ~request),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    access_address <= address;
    access_write <= write;
    access_data <= write_data;
  end

  // CORE RESET STRETCH
  // Sixteen cycles keep the core's reset visible to hclk for longer than one
  // round trip, however short the reset was.
  logic [4:0] core_settle;

  assign core_up = core_settle[4];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_settle <= '0;
    end else if (!core_up) begin
      core_settle <= core_settle + 5'd1;
    end
  end

  // ACKNOWLEDGE
  // The edge detector is held high in reset and through the stretch after it.
  // A request raised before the AHB side saw the core reset is then never
  // served, and that transfer ends with ERROR and no effect.
  logic request_seen;
  logic host_up_seen;
  logic previous;

  fm_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  fm_sync u_host_sync (
    .clk (clk),
    .d   (host_up),
    .q   (host_up_seen)
  );

  assign access = request_seen & ~previous & host_up_seen;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      previous <= 1'b1;
      acknowledge <= 1'b0;
    end else begin
      previous <= ~core_up | (request_seen & host_up_seen);
      acknowledge <= access | (acknowledge & request_seen & host_up_seen);
    end
    if (access) begin
      assert (!acknowledge) else $error("request edge while the acknowledge is high");
    end
  end

endmodule
