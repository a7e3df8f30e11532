// Fill word queue

module fill_queue
  import zrop_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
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

  // Store arriving words
  always_ff @(posedge clk) begin
    if (push) begin
      index[write_pointer] <= push_index;
      data[write_pointer] <= push_data;
    end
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
