// Bank write buffer and port register

module write_buffer
  import zrop_pkg::*;
#(
  parameter int ENTRIES = 2,
  parameter int COUNT_W = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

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
  logic [ENTRIES-1:0]     entry_arrival;
  logic [ENTRIES-1:0]     entry_load;
  logic [COUNT_W-1:0]     insert_position;
  logic                   port_write;
  logic                   port_gated_clk;

  assign insert_position = used - COUNT_W'(drain);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_arrival[i] = insert && insert_position == COUNT_W'(i);
      entry_load[i] = entry_arrival[i] || (drain && i + 1 < ENTRIES);
    end
  end

  // Shift out the oldest entry and append the arriving word
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                   gated_clk;
    logic [BANK_ADDR_W-1:0] stored_address;
    logic [WORD_W-1:0]      stored_data;

    clock_gate u_gate (
      .clk(clk),
      .enable(entry_load[i]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    if (i + 1 < ENTRIES) begin : g_shift
      always_ff @(posedge gated_clk) begin
        stored_address <= entry_arrival[i] ? arrive_address : entry_address[i + 1];
        stored_data <= entry_arrival[i] ? arrive_data : entry_data[i + 1];
      end
    end else begin : g_last
      always_ff @(posedge gated_clk) begin
        stored_address <= arrive_address;
        stored_data <= arrive_data;
      end
    end

    assign entry_address[i] = stored_address;
    assign entry_data[i] = stored_data;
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
  assign port_write = drain || bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      chip_enable <= read || port_write;
      write_enable <= port_write;
    end
  end

  always_ff @(posedge clk) begin
    if (read)
      address <= read_address;
    else if (drain)
      address <= entry_address[0];
    else
      address <= arrive_address;
  end

  clock_gate u_port_gate (
    .clk(clk),
    .enable(port_write),
    .test_enable(scan_en),
    .gated_clk(port_gated_clk)
  );

  always_ff @(posedge port_gated_clk)
    write_data <= drain ? entry_data[0] : arrive_data;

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
