// Load phase: descriptor writes and cell-list appends, one map point every two cycles.
module fm_binner #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               batch_start,
  input  logic               load_active,
  input  logic               mp_valid,
  input  logic [287:0]       mp_data,
  output logic               mp_pop,
  output logic [LANES-1:0]   bank_write,
  output logic [5:0]         bank_write_addr,
  output logic [255:0]       bank_write_data,
  output logic               cl_ce,
  output logic               cl_we,
  output logic [7:0]         cl_addr,
  output logic [63:0]        cl_wdata,
  input  logic [63:0]        cl_rdata,
  output logic [767:0]       cell_count,
  output logic               load_done,
  output logic [9:0]         overflow_count,
  output logic [9:0]         mappoint_count
);

  // BEAT FIELDS
  logic [8:0] beat_slot;
  logic [7:0] beat_cell;
  logic [2:0] beat_level;
  logic [3:0] beat_orient;
  logic       beat_empty;
  logic       beat_last;
  logic       beat_item;

  assign beat_slot   = mp_data[264:256];
  assign beat_cell   = mp_data[272:265];
  assign beat_level  = mp_data[275:273];
  assign beat_orient = mp_data[279:276];
  assign beat_empty  = mp_data[286];
  assign beat_last   = mp_data[287];
  assign beat_item   = !beat_empty && (mappoint_count < 10'd512);

  // UNIT CLOCK
  logic unit_clk;

  fm_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (load_active || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // POP CADENCE
  // A beat is taken at most every second edge, so cell reads fall on the
  // pop edges and the merged writes three edges later, never on a read.
  logic last_seen;
  logic popped;
  logic pop_item;

  logic write_pending;

  assign mp_pop   = mp_valid && load_active && !batch_start && !last_seen && !popped && !write_pending;
  assign pop_item = mp_pop && beat_item;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      popped <= 1'b0;
      last_seen <= 1'b0;
    end else if (batch_start) begin
      popped <= 1'b0;
      last_seen <= 1'b0;
    end else begin
      popped <= mp_pop;
      if (mp_pop && beat_last) begin
        last_seen <= 1'b1;
      end
    end
  end

  // DESCRIPTOR WRITE
  // The port register holds the beat during the pop cycle, so it drives the
  // bank write data directly.
  for (genvar b = 0; b < LANES; b++) begin : g_bank_write
    assign bank_write[b] = pop_item && (beat_slot[2:0] == b);
  end

  assign bank_write_addr = beat_slot[8:3];
  assign bank_write_data = mp_data[255:0];

  // APPEND STAGE ONE: READ ISSUED
  logic       read_valid;
  logic [7:0] read_cell;
  logic [15:0] read_entry;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pop_item;
    end
  end

  logic stage_clk;

  fm_clock_gate u_stage_gate (
    .clk       (unit_clk),
    .enable    (pop_item),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    read_cell <= beat_cell;
    read_entry <= {beat_slot, beat_level, beat_orient};
  end

  // APPEND STAGE TWO: MERGE
  // The read of this map point came before the write of the one ahead of
  // it, so a repeat of that cell takes the merged word instead.
  logic       merge_valid;
  logic       merge_stale;
  logic [7:0] merge_cell;
  logic [15:0] merge_entry;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_stale <= 1'b0;
    end else begin
      merge_valid <= read_valid;
      merge_stale <= read_valid && write_pending;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (read_valid) begin
      merge_cell <= read_cell;
      merge_entry <= read_entry;
    end
  end

  logic [7:0]  write_cell;
  logic [63:0] write_word;
  logic [2:0]  merge_count;
  logic        merge_full;
  logic [63:0] merge_base;
  logic [63:0] merged_word;

  assign merge_count = cell_count[3*merge_cell +: 3];
  assign merge_full  = merge_count[2];
  assign merge_base  = (merge_stale && write_cell == merge_cell) ? write_word : cl_rdata;

  for (genvar e = 0; e < 4; e++) begin : g_merge
    assign merged_word[16*e +: 16] = (merge_count[1:0] == e) ? merge_entry : merge_base[16*e +: 16];
  end

  // APPEND STAGE THREE: WRITE
  logic write_clk;
  logic merge_write;

  assign merge_write = merge_valid && !merge_full;

  fm_clock_gate u_write_gate (
    .clk       (unit_clk),
    .enable    (merge_write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= merge_write;
    end
  end

  always_ff @(posedge write_clk) begin
    write_cell <= merge_cell;
    write_word <= merged_word;
  end

  // CELL-LIST PORT
  assign cl_ce    = pop_item || write_pending;
  assign cl_we    = write_pending;
  assign cl_addr  = write_pending ? write_cell : beat_cell;
  assign cl_wdata = write_word;

  // ENTRY COUNTS
  for (genvar c = 0; c < 256; c++) begin : g_count
    always_ff @(posedge unit_clk) begin
      if (!rst_n || batch_start) begin
        cell_count[3*c +: 3] <= 3'd0;
      end else if (merge_write && merge_cell == c) begin
        cell_count[3*c +: 3] <= merge_count + 3'd1;
      end
    end
  end

  // BATCH COUNTERS
  always_ff @(posedge unit_clk) begin
    if (!rst_n || batch_start) begin
      mappoint_count <= 10'd0;
      overflow_count <= 10'd0;
    end else begin
      if (pop_item) begin
        mappoint_count <= mappoint_count + 10'd1;
      end
      if (merge_valid && merge_full) begin
        overflow_count <= overflow_count + 10'd1;
      end
    end
  end

  // PHASE END
  always_ff @(posedge unit_clk) begin
    if (!rst_n || batch_start) begin
      load_done <= 1'b0;
    end else begin
      load_done <= last_seen && !read_valid && !merge_valid && !write_pending;
    end
  end

  // CHECKS
  always_ff @(posedge unit_clk) begin
    if (rst_n) begin
      assert (!(pop_item && write_pending)) else $error("cell-list read and write in one cycle");
    end
  end

endmodule
