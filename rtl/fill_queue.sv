// Fill word queue

module fill_queue
  import zrop_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              push,
  input  logic [3:0]        push_index,
  input  logic [WORD_W-1:0] push_data,
  input  logic              pop,
  output logic              head_valid,
  output logic [3:0]        head_index,
  output logic [WORD_W-1:0] head_data
);

  localparam int DEPTH = 4;

  logic [3:0]        index [DEPTH];
  logic [WORD_W-1:0] data [DEPTH];
  logic [DEPTH-1:0]  write_select;
  logic [DEPTH-1:0]  read_select;
  logic [2:0]        count;
  logic [DEPTH-1:0]  entry_write;
  logic [DEPTH-1:0]  next_select;
  logic [3:0]        next_index;

  // Store arriving words
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic              gated_clk;
    logic [3:0]        stored_index;
    logic [WORD_W-1:0] stored_data;

    clock_gate u_gate (
      .clk(clk),
      .enable(entry_write[i]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_index <= push_index;
      stored_data <= push_data;
    end

    assign index[i] = stored_index;
    assign data[i] = stored_data;
  end

  assign entry_write = write_select & {DEPTH{push}};

  // Advance the one-hot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (pop)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      if (push && !pop)
        count <= count + 3'd1;
      else if (pop && !push)
        count <= count - 3'd1;
    end
  end

  // Present the oldest word
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++)
      head_data = head_data | (data[i] & {WORD_W{read_select[i]}});
  end

  // Keep the oldest index in its own register
  // The index picks the bank of the next fill insert, so it is kept off the wide read multiplexer.
  assign next_select = {read_select[DEPTH-2:0], read_select[DEPTH-1]};

  always_comb begin
    next_index = '0;
    for (int i = 0; i < DEPTH; i++)
      next_index = next_index | (index[i] & {4{next_select[i]}});
  end

  always_ff @(posedge clk) begin
    if (pop && count > 3'd1)
      head_index <= next_index;
    else if (push && (count == '0 || (pop && count == 3'd1)))
      head_index <= push_index;
  end

  assign head_valid = count != '0;

endmodule
