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
      order_count <= order_count + ORDER_COUNT_W'(order_middle_valid) - ORDER_COUNT_W'(pop);
    end
  end

  // Decode the head row
  logic [LANES*3-1:0]    head_row;
  logic [LANES-1:0]      head_valid;
  logic [1:0]            head_pipe [LANES];
  logic [1:0]            head_rank [LANES];
  logic [2:0]            need [PIPES];

  always_comb begin
    head_row = '0;
    for (int e = 0; e < ORDER_DEPTH; e++)
      head_row = head_row | (order_store[e] & {(LANES*3){order_head[e]}});
  end

  for (genvar l = 0; l < LANES; l++) begin : g_head_lane
    assign head_valid[l] = head_row[3*l + 2];
    assign head_pipe[l] = head_row[3*l +: 2];
  end

  // Count the quads each pipe owes the row, and the rank of each lane in its pipe
  for (genvar p = 0; p < PIPES; p++) begin : g_need
    always_comb begin
      logic [2:0] total;
      total = '0;
      for (int l = 0; l < LANES; l++)
        total = total + 3'(head_valid[l] && head_pipe[l] == 2'(p));
      need[p] = total;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_rank
    always_comb begin
      logic [1:0] rank;
      rank = '0;
      for (int j = 0; j < l; j++)
        rank = rank + 2'(head_valid[j] && head_pipe[j] == head_pipe[l]);
      head_rank[l] = rank;
    end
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

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tail <= '0;
        cover_head[p] <= '0;
        count <= '0;
      end else begin
        if (coverage_valid[p])
          tail <= tail + COVER_PTR_W'(1);
        if (pop)
          cover_head[p] <= cover_head[p] + COVER_PTR_W'(need[p]);
        count <= count + COVER_COUNT_W'(coverage_valid[p]) - (pop ? COVER_COUNT_W'(need[p]) : '0);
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

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending <= '0;
        credit_pulse[p] <= 1'b0;
      end else begin
        pending <= pending + (pop ? COVER_COUNT_W'(need[p]) : '0) - COVER_COUNT_W'(pending != '0);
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
