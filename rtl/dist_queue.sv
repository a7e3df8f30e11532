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
  input  logic [LANES-1:0]         take,
  input  logic [LANES*ENTRY_W-1:0] lane_entry,
  input  logic [2:0]               arriving,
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
  localparam int SUM_W = $clog2(DEPTH + 2 * LANES + 1);
  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic [PTR_W-1:0]    tail;
  logic [DEPTH-1:0]    head;
  logic [COUNT_W-1:0]  count;
  logic [CREDIT_W-1:0] credit;
  logic [2:0]          take_count;

  // Count the quads of this row
  always_comb begin
    take_count = '0;
    for (int l = 0; l < LANES; l++)
      take_count = take_count + 3'(take[l]);
  end

  // Rotate the taken lanes onto the columns from the tail on
  // Lane l goes to column (tail + rank) mod 4, where rank counts the taken lanes below it.
  logic [LANES-1:0][ENTRY_W-1:0] column_entry;

  always_comb begin
    logic [1:0] rank;
    logic [1:0] column;
    column_entry = '0;
    rank = '0;
    for (int l = 0; l < LANES; l++) begin
      column = tail[1:0] + rank;
      for (int c = 0; c < LANES; c++)
        column_entry[c] = column_entry[c] | (lane_entry[ENTRY_W*l +: ENTRY_W] & {ENTRY_W{take[l] && column == 2'(c)}});
      rank = rank + 2'(take[l]);
    end
  end

  // Write the entries from the tail on
  logic [DEPTH-1:0] write_entry;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      logic [PTR_W-1:0] offset;
      offset = PTR_W'(e) - tail;
      write_entry[e] = SUM_W'(offset) < SUM_W'(take_count);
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

  always_comb begin
    send_entry = '0;
    for (int e = 0; e < DEPTH; e++)
      send_entry = send_entry | (entry[e] & {ENTRY_W{head[e]}});
  end

  // Pointers, count and credits
  logic [COUNT_W-1:0]  count_next;
  logic [CREDIT_W-1:0] credit_next;

  assign count_next = count + COUNT_W'(take_count) - COUNT_W'(send_valid);
  assign credit_next = credit - CREDIT_W'(send_valid) + CREDIT_W'(credit_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= DEPTH'(1);
      count <= '0;
      credit <= CREDIT_W'(CREDITS);
    end else begin
      tail <= tail + PTR_W'(take_count);
      if (send_valid)
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      count <= count_next;
      credit <= credit_next;
    end
  end

  // Keep room for the rows that can still arrive
  // The row accepted now is counted exactly and the row after it as four quads, less the
  // sends already certain in the next two cycles. The arrival count comes from the pins
  // late in the cycle, so it only meets the final comparator.
  logic [SUM_W-1:0] guaranteed;
  logic [SUM_W-1:0] demand;
  logic [SUM_W-1:0] space;

  always_comb begin
    guaranteed = SUM_W'(2);
    if (SUM_W'(count_next) < guaranteed)
      guaranteed = SUM_W'(count_next);
    if (SUM_W'(credit_next) < guaranteed)
      guaranteed = SUM_W'(credit_next);
    demand = SUM_W'(count_next) - guaranteed + SUM_W'(LANES);
    space = demand <= SUM_W'(DEPTH) ? SUM_W'(DEPTH) - demand : '0;
  end

  assign room = demand <= SUM_W'(DEPTH) && SUM_W'(arriving) <= space;
  assign idle = count == '0 && credit == CREDIT_W'(CREDITS);

endmodule
