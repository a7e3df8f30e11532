// Bank write buffer and port register

module write_buffer
  import zrop_pkg::*;
#(
  parameter int ENTRIES = 2,
  parameter int COUNT_W = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   read,
  input  logic [BANK_ADDR_W-1:0] read_address,
  input  logic                   drain,
  input  logic                   bypass,
  input  logic                   insert,
  input  logic [BANK_ADDR_W-1:0] arrive_address,
  input  logic [WORD_W-1:0]      arrive_data,
  output logic [COUNT_W-1:0]     used,

  input  logic [BANK_ADDR_W-1:0] probe_address,
  output logic                   probe_hit,
  output logic [WORD_W-1:0]      probe_data,
  input  logic [SLOT_W-1:0]      probe_slot,
  output logic                   slot_buffered,

  output logic                   chip_enable,
  output logic                   write_enable,
  output logic [BANK_ADDR_W-1:0] address,
  output logic [WORD_W-1:0]      write_data
);

  logic [BANK_ADDR_W-1:0] entry_address [ENTRIES];
  logic [WORD_W-1:0]      entry_data [ENTRIES];
  logic [ENTRIES-1:0]     entry_valid;
  logic [COUNT_W-1:0]     insert_position;

  assign insert_position = used - COUNT_W'(drain);

  // Shift out the oldest entry and append the arriving word
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (insert && insert_position == COUNT_W'(i)) begin
        entry_address[i] <= arrive_address;
        entry_data[i] <= arrive_data;
      end else if (drain && i + 1 < ENTRIES) begin
        entry_address[i] <= entry_address[(i + 1) % ENTRIES];
        entry_data[i] <= entry_data[(i + 1) % ENTRIES];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      used <= '0;
    else
      used <= used - COUNT_W'(drain) + COUNT_W'(insert);
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      entry_valid[i] = used > COUNT_W'(i);
  end

  // Load the macro inputs from flops
  // A bypass writes the arriving word straight to the bank when the buffer is empty and the bank is not read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      chip_enable <= read || drain || bypass;
      write_enable <= drain || bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (read)
      address <= read_address;
    else if (drain)
      address <= entry_address[0];
    else
      address <= arrive_address;

    if (drain)
      write_data <= entry_data[0];
    else if (bypass)
      write_data <= arrive_data;
  end

  // Offer the newest match, then the word being written
  always_comb begin
    probe_hit = write_enable && address == probe_address;
    probe_data = write_data;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_valid[i] && entry_address[i] == probe_address) begin
        probe_hit = 1'b1;
        probe_data = entry_data[i];
      end
    end
  end

  // Report a buffered write of the slot
  always_comb begin
    slot_buffered = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_valid[i] && entry_address[i][BANK_ADDR_W-1 -: SLOT_W] == probe_slot)
        slot_buffered = 1'b1;
    end
  end

endmodule
