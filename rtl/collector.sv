// Coverage collector

module collector
  import zrop_pkg::*;
#(
  parameter int COVER_DEPTH = 16,
  parameter int ORDER_DEPTH = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [PIPES-1:0]          coverage_valid,
  input  logic [PIPES*SAMPLES-1:0]  coverage,
  input  logic                      order_valid,
  input  logic [LANES*3-1:0]        order_entry,
  input  logic                      co_stall,
  output logic                      row_ready,
  output logic [LANES-1:0]          row_valid,
  output logic [LANES*SAMPLES-1:0]  row_cover,
  output logic [PIPES-1:0]          credit_pulse,
  output logic                      order_return,
  output logic                      idle
);

  localparam int COVER_PTR_W = $clog2(COVER_DEPTH);
  localparam int COVER_COUNT_W = $clog2(COVER_DEPTH + 1);
  localparam int ORDER_PTR_W = $clog2(ORDER_DEPTH);
  localparam int ORDER_COUNT_W = $clog2(ORDER_DEPTH + 1);

  logic pop;

  // Carry the row record across the die
  logic               order_middle_valid;
  logic [LANES*3-1:0] order_middle;

  always_ff @(posedge clk) begin
    if (!rst_n)
      order_middle_valid <= 1'b0;
    else
      order_middle_valid <= order_valid;
  end

  always_ff @(posedge clk) begin
    order_middle <= order_entry;
  end

  // Order queue
  logic [ORDER_DEPTH-1:0][LANES*3-1:0] order_store;
  logic [ORDER_PTR_W-1:0]              order_tail;
  logic [ORDER_DEPTH-1:0]              order_head;
  logic [ORDER_COUNT_W-1:0]            order_count;

  for (genvar e = 0; e < ORDER_DEPTH; e++) begin : g_order

    logic               entry_clk;
    logic [LANES*3-1:0] stored;

    clock_gate u_gate (
      .clk(clk),
      .enable(order_middle_valid && order_tail == ORDER_PTR_W'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= order_middle;
    end

    assign order_store[e] = stored;

  end

  // Prepare the order count for both outcomes of pop
  // co_stall arrives late from the pin, and in a single sum synthesis put it behind the adder
  // (run r14), so it selects last, between two finished counts.
  logic [ORDER_COUNT_W-1:0] kept_order_count;
  logic [ORDER_COUNT_W-1:0] ready_order_count;

  assign kept_order_count = order_count + ORDER_COUNT_W'(order_middle_valid);
  assign ready_order_count = row_ready ? kept_order_count - ORDER_COUNT_W'(1) : kept_order_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_tail <= '0;
      order_head <= ORDER_DEPTH'(1);
      order_count <= '0;
    end else begin
      if (order_middle_valid)
        order_tail <= order_tail + ORDER_PTR_W'(1);
      if (pop)
        order_head <= {order_head[ORDER_DEPTH-2:0], order_head[ORDER_DEPTH-1]};
      order_count <= co_stall ? kept_order_count : ready_order_count;
    end
  end

  // Decode a row record
  function automatic logic [2:0] row_need(logic [LANES*3-1:0] row, logic [1:0] pipe);
    logic [2:0] total;
    total = '0;
    for (int l = 0; l < LANES; l++)
      total = total + 3'(row[3*l + 2] && row[3*l +: 2] == pipe);
    return total;
  endfunction

  function automatic logic [1:0] row_rank(logic [LANES*3-1:0] row, int l);
    logic [1:0] rank;
    rank = '0;
    for (int j = 0; j < l; j++)
      rank = rank + 2'(row[3*j + 2] && row[3*j +: 2] == row[3*l +: 2]);
    return rank;
  endfunction

  // Keep the head row decoded in registers
  // The next head is the entry behind it or the record arriving now, and both are decoded before
  // pop picks one, so the pop decision reaches the head through a single multiplexer.
  logic [LANES*3-1:0]       head_row;
  logic [PIPES-1:0][2:0]    need;
  logic [LANES-1:0][1:0]    head_rank;
  logic [ORDER_DEPTH-1:0]   order_following;
  logic [LANES*3-1:0]       following_row;
  logic [LANES*3-1:0]       popped_row;
  logic [LANES*3-1:0]       kept_row;
  logic [PIPES-1:0][2:0]    popped_need;
  logic [PIPES-1:0][2:0]    kept_need;
  logic [LANES-1:0][1:0]    popped_rank;
  logic [LANES-1:0][1:0]    kept_rank;

  assign order_following = {order_head[ORDER_DEPTH-2:0], order_head[ORDER_DEPTH-1]};

  always_comb begin
    following_row = '0;
    for (int e = 0; e < ORDER_DEPTH; e++)
      following_row = following_row | (order_store[e] & {(LANES*3){order_following[e]}});

    popped_row = order_count == ORDER_COUNT_W'(1) ? order_middle : following_row;
    kept_row = order_count == '0 ? order_middle : head_row;
    for (int p = 0; p < PIPES; p++) begin
      popped_need[p] = row_need(popped_row, 2'(p));
      kept_need[p] = order_count == '0 ? row_need(order_middle, 2'(p)) : need[p];
    end
    for (int l = 0; l < LANES; l++) begin
      popped_rank[l] = row_rank(popped_row, l);
      kept_rank[l] = order_count == '0 ? row_rank(order_middle, l) : head_rank[l];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_row <= popped_row;
      need <= popped_need;
      head_rank <= popped_rank;
    end else begin
      head_row <= kept_row;
      need <= kept_need;
      head_rank <= kept_rank;
    end
  end

  logic [LANES-1:0] head_valid;
  logic [1:0]       head_pipe [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_head_lane
    assign head_valid[l] = head_row[3*l + 2];
    assign head_pipe[l] = head_row[3*l +: 2];
  end

  // Coverage queue of every pipe, in four columns
  logic [PIPES-1:0]                        cover_ready;
  logic [SAMPLES-1:0]                      column_cover [PIPES][LANES];
  logic [COVER_PTR_W-1:0]                  cover_head [PIPES];

  for (genvar p = 0; p < PIPES; p++) begin : g_cover

    logic [COVER_DEPTH-1:0][SAMPLES-1:0] store;
    logic [COVER_PTR_W-1:0]              tail;
    logic [COVER_COUNT_W-1:0]            count;

    for (genvar e = 0; e < COVER_DEPTH; e++) begin : g_entry

      logic               entry_clk;
      logic [SAMPLES-1:0] stored;

      clock_gate u_gate (
        .clk(clk),
        .enable(coverage_valid[p] && tail == COVER_PTR_W'(e)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= coverage[SAMPLES*p +: SAMPLES];
      end

      assign store[e] = stored;

    end

    // Read the four entries from the head on, one per column
    // Entry e sits in column e mod 4, so each column only chooses among its own rows.
    always_comb begin
      logic [COVER_PTR_W-3:0] row;
      logic [SAMPLES-1:0]     value;
      for (int c = 0; c < LANES; c++) begin
        row = cover_head[p][COVER_PTR_W-1:2];
        if (2'(c) < cover_head[p][1:0])
          row = row + 1'b1;
        value = '0;
        for (int r = 0; r < COVER_DEPTH / LANES; r++)
          value = value | (store[LANES*r + c] & {SAMPLES{row == (COVER_PTR_W-2)'(r)}});
        column_cover[p][c] = value;
      end
    end

    assign cover_ready[p] = COVER_COUNT_W'(need[p]) <= count;

    // Prepare both outcomes of pop
    logic [COVER_PTR_W-1:0]   popped_head;
    logic [COVER_COUNT_W-1:0] kept_count;
    logic [COVER_COUNT_W-1:0] popped_count;

    assign popped_head = cover_head[p] + COVER_PTR_W'(need[p]);
    assign kept_count = count + COVER_COUNT_W'(coverage_valid[p]);
    assign popped_count = kept_count - COVER_COUNT_W'(need[p]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tail <= '0;
        cover_head[p] <= '0;
        count <= '0;
      end else begin
        if (coverage_valid[p])
          tail <= tail + COVER_PTR_W'(1);
        if (pop)
          cover_head[p] <= popped_head;
        count <= pop ? popped_count : kept_count;
      end
    end

  end

  // Rebuild the row in lane order
  assign row_ready = order_count != '0 && &cover_ready;
  assign row_valid = row_ready ? head_valid : '0;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      row_cover[SAMPLES*l +: SAMPLES] = '0;
      for (int p = 0; p < PIPES; p++)
        for (int c = 0; c < LANES; c++)
          row_cover[SAMPLES*l +: SAMPLES] = row_cover[SAMPLES*l +: SAMPLES]
            | (column_cover[p][c] & {SAMPLES{head_valid[l] && head_pipe[l] == 2'(p) && cover_head[p][1:0] + head_rank[l] == 2'(c)}});
    end
  end

  // Pop only when the east port register takes the row
  assign pop = row_ready && !co_stall;

  // Return pipe credits one pulse at a time
  for (genvar p = 0; p < PIPES; p++) begin : g_credit

    logic [COVER_COUNT_W-1:0] pending;
    logic [COVER_COUNT_W-1:0] kept_pending;
    logic [COVER_COUNT_W-1:0] popped_pending;

    assign kept_pending = pending - COVER_COUNT_W'(pending != '0);
    assign popped_pending = kept_pending + COVER_COUNT_W'(need[p]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending <= '0;
        credit_pulse[p] <= 1'b0;
      end else begin
        pending <= pop ? popped_pending : kept_pending;
        credit_pulse[p] <= pending != '0;
      end
    end

  end

  // Return order credits across the die
  logic order_return_east;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_return_east <= 1'b0;
      order_return <= 1'b0;
    end else begin
      order_return_east <= pop;
      order_return <= order_return_east;
    end
  end

  assign idle = order_count == '0 && !order_middle_valid;

endmodule
