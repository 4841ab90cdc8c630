// Scoreboard drain: slot walk, record queue and the match-record port.
module fm_drain (
  input  logic         clk,           // scoreboard unit clock
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         drain_phase,
  input  logic [3:0]   word_bits,     // valid bits of walk_next
  input  logic [127:0] word_any,
  input  logic [63:0]  rdata,
  output logic         read,
  output logic [6:0]   walk_word,
  output logic [6:0]   walk_next,
  output logic         mr_valid,
  output logic [31:0]  mr_data,
  input  logic         mr_ready,
  output logic         drain_done,
  output logic [9:0]   match_count
);

  // Records are {last, hit, distance, keypoint, slot}, mr_data without the zero field.
  localparam int RECORD_WIDTH = 27;
  localparam int QUEUE_DEPTH  = 4;

  // CONTROL
  // Same gate type as the record register, so that mr_valid and mr_data
  // have the same clock insertion delay.
  logic       control_clk;
  logic       issued_valid;
  logic       returned_valid;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic [2:0] occupancy;
  logic       queue_any;
  logic       space;
  logic       load;
  logic       issue;
  logic [RECORD_WIDTH-1:0] record_out;

  // CONTROL CLOCK
  // mr_valid sits behind an open gate of the same cell as the mr_data
  // register. The enable is the inverted scan enable, because the timer
  // passes no clock through a gate whose enable is tied high.
  fm_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (!scan_en),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  assign occupancy = queue_count + {2'd0, issued_valid} + {2'd0, returned_valid};
  assign space     = occupancy < 3'(QUEUE_DEPTH);
  assign queue_any = queue_count != 3'd0;
  assign load      = (mr_ready || !mr_valid) && queue_any;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      returned_valid <= 1'b0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      mr_valid <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      issued_valid <= issue;
      returned_valid <= issued_valid;
      queue_head <= queue_head + {1'b0, load};
      queue_tail <= queue_tail + {1'b0, returned_valid};
      queue_count <= queue_count + {2'd0, returned_valid} - {2'd0, load};
      mr_valid <= queue_any || (mr_valid && !mr_ready);
      drain_done <= mr_valid && mr_ready && record_out[26];
      assert (rst_n !== 1'b1 || !(returned_valid && (queue_count == 3'(QUEUE_DEPTH)))) else $error("record queue overflow");
    end
  end

  // WALK
  // The walk holds the valid bits of its word not yet sent and a flag for a
  // valid entry in any later word, both looked up a word ahead from the
  // walk_next register. It starts on word 127 with the flag set, so that its
  // first step only loads word 0.
  // A record is last when no valid entry follows it, and a batch without any
  // gets a single record with hit clear.
  logic         walk_clk;
  logic [3:0]   walk_bits;
  logic         walk_more;
  logic         walk_finished;
  logic         step;
  logic [3:0]   first;
  logic [1:0]   first_index;
  logic         found;
  logic         more_in_word;
  logic [127:0] later_mask;
  logic         record_last;

  assign walk_word    = walk_next - 7'd1;
  assign first        = walk_bits & (~walk_bits + 4'd1);
  assign first_index  = {first[3] || first[2], first[3] || first[1]};
  assign found        = walk_bits != 4'd0;
  assign more_in_word = (walk_bits & ~first) != 4'd0;
  assign later_mask   = {{127{1'b1}}, 1'b0} << walk_next;
  assign record_last  = !more_in_word && !walk_more;
  assign step         = drain_phase && !walk_finished && space;
  assign issue        = step && (found || !walk_more);
  assign read         = step;

  fm_clock_gate u_walk_gate (
    .clk       (clk),
    .enable    (clear || step),
    .scan_en   (scan_en),
    .gated_clk (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (clear) begin
      walk_next <= 7'd0;
      walk_bits <= 4'd0;
      walk_more <= 1'b1;
      walk_finished <= 1'b0;
    end else if (more_in_word) begin
      walk_bits <= walk_bits & ~first;
    end else begin
      walk_next <= walk_next + 7'd1;
      walk_bits <= word_bits;
      walk_more <= (word_any & later_mask) != 128'd0;
      walk_finished <= !walk_more;
    end
  end

  // READ PIPELINE
  // The word is read at the issue edge and its data is registered one edge
  // later, so the record is formed in the cycle after that.
  logic       issued_clk;
  logic       issued_hit;
  logic       issued_last;
  logic [8:0] issued_slot;
  logic       returned_clk;
  logic       returned_hit;
  logic       returned_last;
  logic [8:0] returned_slot;
  logic [15:0] returned_entry;
  logic [RECORD_WIDTH-1:0] record_in;

  fm_clock_gate u_issued_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (issued_clk)
  );

  always_ff @(posedge issued_clk) begin
    issued_hit <= found;
    issued_last <= record_last;
    issued_slot <= {walk_word, first_index};
  end

  fm_clock_gate u_returned_gate (
    .clk       (clk),
    .enable    (issued_valid),
    .scan_en   (scan_en),
    .gated_clk (returned_clk)
  );

  always_ff @(posedge returned_clk) begin
    returned_hit <= issued_hit;
    returned_last <= issued_last;
    returned_slot <= issued_slot;
  end

  assign returned_entry = rdata[16*returned_slot[1:0] +: 16] & {16{returned_hit}};
  assign record_in      = {returned_last, returned_hit, returned_entry, returned_slot};

  // RECORD QUEUE
  logic [RECORD_WIDTH-1:0] queue_data [QUEUE_DEPTH];

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_queue
    logic                    entry_clk;
    logic [RECORD_WIDTH-1:0] entry;

    fm_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (returned_valid && (queue_tail == 2'(q))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= record_in;
    end

    assign queue_data[q] = entry;
  end

  // RECORD REGISTER
  // mr_ready reaches the gate enable through one gate, so a record moves
  // every cycle while the sink is ready.
  logic record_clk;

  fm_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_out <= queue_data[queue_head];
  end

  assign mr_data = {record_out[26:25], 5'd0, record_out[24:0]};

  // MATCH COUNT
  logic count_clk;

  fm_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (clear || (mr_valid && mr_ready && record_out[25]) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n || clear) begin
      match_count <= 10'd0;
    end else begin
      match_count <= match_count + 10'd1;
    end
  end

endmodule
