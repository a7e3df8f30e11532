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
  logic [1:0]        write_pointer;
  logic [1:0]        read_pointer;
  logic [2:0]        count;
  logic [DEPTH-1:0]  entry_write;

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

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      entry_write[i] = push && write_pointer == 2'(i);
  end

  // Advance pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      if (push && !pop)
        count <= count + 3'd1;
      else if (pop && !push)
        count <= count - 3'd1;
    end
  end

  assign head_valid = count != '0;
  assign head_index = index[read_pointer];
  assign head_data = data[read_pointer];

endmodule
