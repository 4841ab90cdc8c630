// Oldest requesting pool entry of one bank, counted round the ring from its tail.
module fm_gather_pick (
  input  logic [31:0] request,
  input  logic [31:0] upper,      // ring positions at or above the tail
  output logic [31:0] grant,
  output logic        found,
  output logic        several
);

  logic [31:0] upper_request;
  logic [31:0] upper_before;
  logic [31:0] request_before;

  assign upper_request = request & upper;

  // EARLIER REQUESTS
  // Log-depth prefix OR, so bit i sees every request below it in five steps.
  always_comb begin
    upper_before = {upper_request[30:0], 1'b0};
    request_before = {request[30:0], 1'b0};
    for (int step = 1; step < 32; step = step * 2) begin
      upper_before = upper_before | (upper_before << step);
      request_before = request_before | (request_before << step);
    end
  end

  // OLDEST FIRST
  // Entries at or above the tail were written before the ring wrapped, so
  // they go ahead of the entries below it.
  always_comb begin
    if (|upper_request) begin
      grant = upper_request & ~upper_before;
    end else begin
      grant = request & ~request_before;
    end
  end

  assign found = |request;
  assign several = |(request & request_before);

endmodule
