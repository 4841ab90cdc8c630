// Control and status registers in the core clock domain.
module fm_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        access,
  input  logic [5:0]  address,
  input  logic        write,
  input  logic [3:0]  write_data,
  output logic [15:0] read_data,

  input  logic [1:0]  phase,
  input  logic [9:0]  overflow_count,
  input  logic [9:0]  mappoint_count,
  input  logic [9:0]  keypoint_count,
  input  logic [9:0]  match_count,
  input  logic [15:0] batch_count,
  output logic        ctrl_enable,
  output logic [3:0]  ratio_reg
);

  // The gate also opens in reset, because the reset is synchronous.
  logic register_clk;

  fm_clock_gate u_register_gate (
    .clk       (clk),
    .enable    (access | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (register_clk)
  );

  // WRITE
  logic write_ctrl;
  logic write_ratio;

  assign write_ctrl = access & write & (address == 6'h00);
  assign write_ratio = access & write & (address == 6'h01);

  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ratio_reg <= 4'd12;
    end else begin
      if (write_ctrl) begin
        ctrl_enable <= write_data[0];
      end
      if (write_ratio) begin
        ratio_reg <= write_data;
      end
    end
  end

  // READ
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    if (address[5:3] == 3'd0) begin
      case (address[2:0])
        3'd0: read_value = {15'd0, ctrl_enable};
        3'd1: read_value = {12'd0, ratio_reg};
        3'd2: read_value = {14'd0, phase};
        3'd3: read_value = {6'd0, overflow_count};
        3'd4: read_value = {6'd0, mappoint_count};
        3'd5: read_value = {6'd0, keypoint_count};
        3'd6: read_value = {6'd0, match_count};
        default: read_value = batch_count;
      endcase
    end
  end

  // Held for the AHB side, which samples it after the acknowledge crosses.
  always_ff @(posedge register_clk) begin
    if (access) begin
      read_data <= read_value;
    end
  end

endmodule
