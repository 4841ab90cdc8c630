// Phase controller: batch start, load, match and drain.
module fm_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ctrl_enable,
  input  logic [3:0]  ratio_reg,
  input  logic        mp_waiting,
  input  logic        load_done,
  input  logic        kp_phase_done,
  input  logic        reduce_busy,
  input  logic        update_busy,
  input  logic        drain_done,
  output logic [1:0]  phase,
  output logic        batch_start,
  output logic        load_active,
  output logic        match_active,
  output logic        drain_active,
  output logic [3:0]  ratio,
  output logic [15:0] batch_count
);

  // PHASE STATE
  // One flop per phase. These flops run on the free clock because the unit
  // clock gates take their enables straight from them.
  logic idle;
  logic start_next;
  logic match_next;
  logic drain_next;
  logic idle_next;

  assign start_next = idle && ctrl_enable && mp_waiting;
  assign match_next = load_active && !batch_start && load_done;
  assign drain_next = match_active && kp_phase_done && !reduce_busy && !update_busy;
  assign idle_next  = drain_active && drain_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
      batch_start <= 1'b0;
      load_active <= 1'b0;
      match_active <= 1'b0;
      drain_active <= 1'b0;
    end else begin
      idle <= (idle && !start_next) || idle_next;
      batch_start <= start_next;
      load_active <= start_next || (load_active && !match_next);
      match_active <= match_next || (match_active && !drain_next);
      drain_active <= drain_next || (drain_active && !idle_next);
    end
  end

  assign phase = {match_active || drain_active, load_active || drain_active};

  // RATIO SAMPLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ratio <= 4'd0;
    end else if (start_next) begin
      ratio <= ratio_reg;
    end
  end

  // BATCH COUNT
  // Every gate is held open in reset, since all resets are synchronous.
  logic count_clk;

  fm_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (idle_next || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      batch_count <= 16'd0;
    end else begin
      batch_count <= batch_count + 16'd1;
    end
  end

endmodule
