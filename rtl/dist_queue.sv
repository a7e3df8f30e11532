// Distributor queue of one pipe

module dist_queue
  import zrop_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int CREDITS = 8,
  parameter int ENTRY_W = QUAD_W + 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [LANES-1:0]         lane_hit,
  input  logic                     accept,
  input  logic                     token_stall,
  input  logic [LANES*ENTRY_W-1:0] lane_entry,
  input  logic                     credit_return,
  output logic                     send_valid,
  output logic [ENTRY_W-1:0]       send_entry,
  output logic                     room,
  output logic                     idle
);

  // DEPTH must be a power of two of at least 8, because the pointers wrap freely
  // and the low two tail bits pick the first column.
  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int CREDIT_W = $clog2(CREDITS + 1);
  localparam int SUM_W = $clog2(DEPTH + CREDITS + 3 * LANES + 1);
  // Each head pointer copy drives one slice of the entry. With four copies of 49 bits, a pointer
  // bit drove about 50 loads through two fanout buffers, and that was the worst path of the routed
  // top (runs r20 and r21); eight copies halve the load.
  localparam int HEAD_COPIES = 8;
  localparam int SLICE_W = (ENTRY_W + HEAD_COPIES - 1) / HEAD_COPIES;

  logic [PTR_W-1:0]    tail;
  logic [COUNT_W-1:0]  count;
  logic [CREDIT_W-1:0] credit;
  logic [2:0]          take_count;

  // Count and rank the lanes of the row on the pins
  // at_least[k] is set when k or more lanes hit. The late decisions use it, because it is
  // shallower than the count.
  logic [2:0]     hit_count;
  logic [1:0]     hit_rank [LANES];
  logic [LANES:0] at_least;
  logic [DEPTH:0] at_least_any;

  always_comb begin
    hit_count = '0;
    at_least = (LANES + 1)'(1);
    for (int l = 0; l < LANES; l++) begin
      hit_rank[l] = hit_count[1:0];
      hit_count = hit_count + 3'(lane_hit[l]);
      for (int k = LANES; k > 0; k--)
        at_least[k] = at_least[k] | (at_least[k-1] & lane_hit[l]);
    end
  end

  assign at_least_any = (DEPTH + 1)'(at_least);

  // Count the quads that reach the queue next cycle
  // A refused row brings nothing, and the token of a token stall counts as one entry.
  logic [2:0] arriving;

  assign arriving = accept ? hit_count : 3'(token_stall);

  // Choose next cycle's columns and entries from the pins
  // Lane l goes to column (tail + rank) mod 4, where rank counts the lanes below it on this pipe.
  // The choice is registered so that the write cycle starts from flops.
  logic [PTR_W-1:0]            tail_next;
  logic [LANES-1:0][LANES-1:0] column_select_next;
  logic [LANES-1:0][LANES-1:0] column_select;
  logic [DEPTH-1:0]            write_entry_next;
  logic [DEPTH-1:0]            write_entry;

  assign tail_next = tail + PTR_W'(take_count);

  always_comb begin
    for (int c = 0; c < LANES; c++) begin
      logic [LANES-1:0] lanes_for_column;
      for (int l = 0; l < LANES; l++)
        lanes_for_column[l] = accept ?
          lane_hit[l] && tail_next[1:0] + hit_rank[l] == 2'(c) :
          l == 0 && token_stall && tail_next[1:0] == 2'(c);
      column_select_next[c] = lanes_for_column;
    end

    for (int e = 0; e < DEPTH; e++) begin
      logic [PTR_W-1:0] offset;
      offset = PTR_W'(e) - tail_next;
      write_entry_next[e] = accept ? at_least_any[offset + 1] : token_stall && offset == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_count <= '0;
      column_select <= '0;
      write_entry <= '0;
    end else begin
      take_count <= arriving;
      column_select <= column_select_next;
      write_entry <= write_entry_next;
    end
  end

  // Rotate the taken lanes onto the columns
  logic [LANES-1:0][ENTRY_W-1:0] column_entry;

  always_comb begin
    column_entry = '0;
    for (int c = 0; c < LANES; c++) begin
      logic [LANES-1:0] lanes_for_column;
      lanes_for_column = column_select[c];
      for (int l = 0; l < LANES; l++)
        column_entry[c] = column_entry[c] | (lane_entry[ENTRY_W*l +: ENTRY_W] & {ENTRY_W{lanes_for_column[l]}});
    end
  end

  // Storage, one clock gate per entry
  logic [DEPTH-1:0][ENTRY_W-1:0] entry;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry

    logic               entry_clk;
    logic [ENTRY_W-1:0] stored;

    clock_gate u_gate (
      .clk(clk),
      .enable(write_entry[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= column_entry[e % LANES];
    end

    assign entry[e] = stored;

  end

  // Send the head against pipe credits
  assign send_valid = count != '0 && credit != '0;

  // Select the head with one pointer copy per slice of the entry
  // Synthesis keeps the copies apart, so no pointer bit drives the whole width.
  for (genvar k = 0; k < HEAD_COPIES; k++) begin : g_head

    localparam int LOW = k * SLICE_W;
    localparam int WIDTH = ENTRY_W - LOW < SLICE_W ? ENTRY_W - LOW : SLICE_W;

    logic [DEPTH-1:0] head;
    logic [WIDTH-1:0] slice;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n)
        head <= DEPTH'(1);
      else if (send_valid)
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
    end

    always_comb begin
      slice = '0;
      for (int e = 0; e < DEPTH; e++) begin
        logic [ENTRY_W-1:0] held_entry;
        held_entry = entry[e];
        slice = slice | (held_entry[LOW +: WIDTH] & {WIDTH{head[e]}});
      end
    end

    assign send_entry[LOW +: WIDTH] = slice;

  end

  // Pointers, count and credits
  // held is the count plus the credits spent, the quads not yet credited back by the pipe. It does
  // not change with a send, so the room rule needs no sum of count and credits.
  logic [COUNT_W-1:0]  count_next;
  logic [CREDIT_W-1:0] credit_next;
  logic [SUM_W-1:0]    held;
  logic [SUM_W-1:0]    held_next;

  assign count_next = count + COUNT_W'(take_count) - COUNT_W'(send_valid);
  assign credit_next = credit - CREDIT_W'(send_valid) + CREDIT_W'(credit_return);
  assign held_next = held + SUM_W'(take_count) - SUM_W'(credit_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      count <= '0;
      credit <= CREDIT_W'(CREDITS);
      held <= '0;
    end else begin
      tail <= tail_next;
      count <= count_next;
      credit <= credit_next;
      held <= held_next;
    end
  end

  // Keep room for the rows that can still arrive
  // The occupancy after this cycle, less the sends certain in the next two cycles (the smallest
  // of 2, the occupancy and the credits), plus the arriving quads and four for the row after them,
  // must not exceed DEPTH. It is checked for each limit on the certain sends and for every
  // arrival count, so the late count from the pins only selects the answer.
  logic [LANES:0] fits;

  always_comb begin
    for (int k = 0; k <= LANES; k++)
      fits[k] = SUM_W'(count_next) + SUM_W'(k + LANES) <= SUM_W'(DEPTH + 2)
        && k + LANES <= DEPTH
        && held_next + SUM_W'(k + LANES) <= SUM_W'(DEPTH + CREDITS);
  end

  // Check every count up to the arriving one
  // This equals the check of that count alone, because fewer quads fit whenever more do.
  logic room_taken;

  always_comb begin
    room_taken = 1'b1;
    for (int k = 0; k <= LANES; k++)
      room_taken = room_taken && (!at_least[k] || fits[k]);
  end

  assign room = accept ? room_taken : fits[3'(token_stall)];
  assign idle = count == '0 && credit == CREDIT_W'(CREDITS);

endmodule
