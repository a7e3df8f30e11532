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
  input  logic                   arriving,
  input  logic                   fill,
  input  logic [BANK_ADDR_W-1:0] arrive_address,
  input  logic [WORD_W-1:0]      arrive_data,
  output logic [COUNT_W-1:0]     used_next,

  input  logic [BANK_ADDR_W-1:0] next_probe_address,
  output logic                   next_probe_hit,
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
  logic [COUNT_W-1:0]     used;
  logic [ENTRIES-1:0]     entry_valid;
  logic [ENTRIES-1:0]     entry_newest;
  logic [ENTRIES-1:0]     valid_next;
  logic [ENTRIES-1:0]     newest_next;
  logic [ENTRIES-1:0]     entry_same;
  logic [ENTRIES-1:0]     entry_probed;
  logic [ENTRIES-1:0]     match_next;
  logic [ENTRIES-1:0]     hit_next;
  logic [ENTRIES-1:0]     entry_hit;
  logic                   arrive_probed;
  logic [ENTRIES-1:0]     write_select;
  logic [ENTRIES-1:0]     read_select;
  logic [ENTRIES-1:0]     entry_store;
  logic                   empty;
  logic                   store;
  logic                   insert;
  logic                   drain;
  logic                   port_write;
  logic [BANK_ADDR_W-1:0] oldest_address;
  logic [WORD_W-1:0]      oldest_data;
  logic [WORD_W-1:0]      hit_data;
  logic                   port_gated_clk;

  // Decide the port and the entries
  // Only the read decision arrives late. The arriving word is always stored at the write position, and a bypass to
  // the port simply leaves that entry invalid, so the entry loads do not wait for the read.
  assign empty = used == '0;
  assign store = arriving || fill;
  assign drain = !read && !empty;
  assign port_write = !read && (!empty || arriving);
  assign insert = fill || (arriving && (read || !empty));
  assign entry_store = write_select & {ENTRIES{store}};

  // Store arriving words
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                   gated_clk;
    logic [BANK_ADDR_W-1:0] stored_address;
    logic [WORD_W-1:0]      stored_data;

    clock_gate u_gate (
      .clk(clk),
      .enable(entry_store[i]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_address <= arrive_address;
      stored_data <= arrive_data;
    end

    assign entry_address[i] = stored_address;
    assign entry_data[i] = stored_data;
  end

  // Track entries in arrival order
  // A newer write of the same word clears the older entry's newest flag, so at most one entry can match a probe.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_same[i] = entry_valid[i] && entry_address[i] == arrive_address;

      if (insert && write_select[i])
        valid_next[i] = 1'b1;
      else if (drain && read_select[i])
        valid_next[i] = 1'b0;
      else
        valid_next[i] = entry_valid[i];

      if (insert && write_select[i])
        newest_next[i] = 1'b1;
      else if (insert && entry_same[i])
        newest_next[i] = 1'b0;
      else
        newest_next[i] = entry_newest[i];
    end
  end

  assign used_next = used - COUNT_W'(drain) + COUNT_W'(insert);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      entry_valid <= '0;
      write_select <= ENTRIES'(1);
      read_select <= ENTRIES'(1);
    end else begin
      used <= used_next;
      entry_valid <= valid_next;

      if (insert)
        write_select <= (write_select << 1) | (write_select >> (ENTRIES - 1));

      if (drain)
        read_select <= (read_select << 1) | (read_select >> (ENTRIES - 1));
    end
  end

  always_ff @(posedge clk)
    entry_newest <= newest_next;

  // Select the oldest entry
  always_comb begin
    oldest_address = '0;
    oldest_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      oldest_address = oldest_address | (entry_address[i] & {BANK_ADDR_W{read_select[i]}});
      oldest_data = oldest_data | (entry_data[i] & {WORD_W{read_select[i]}});
    end
  end

  // Load the macro inputs from flops
  // A bypass writes the arriving word straight to the bank when the buffer is empty and the bank is not read.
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
    else if (empty)
      address <= arrive_address;
    else
      address <= oldest_address;
  end

  clock_gate u_port_gate (
    .clk(clk),
    .enable(port_write),
    .test_enable(scan_en),
    .gated_clk(port_gated_clk)
  );

  always_ff @(posedge port_gated_clk)
    write_data <= empty ? arrive_data : oldest_data;

  // Find the next probe's hits a cycle early
  // The probe address is known a cycle before the probe, so each entry is compared with the address it will hold
  // then and the data selects come straight from flops. The port will hold the oldest entry or a bypassed word, and
  // it is older than every entry. Whether any hit exists does not depend on this cycle's read, because a buffered or
  // arriving word is in the buffer or in the port in the next cycle either way.
  assign arrive_probed = arrive_address == next_probe_address;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_probed[i] = entry_address[i] == next_probe_address;
      match_next[i] = entry_store[i] ? arrive_probed : entry_probed[i];
      hit_next[i] = valid_next[i] && newest_next[i] && match_next[i];
    end
  end

  assign next_probe_hit = |(entry_valid & entry_probed) || (store && arrive_probed);

  always_ff @(posedge clk)
    entry_hit <= hit_next;

  // Offer the newest match, then the word being written
  always_comb begin
    hit_data = '0;
    for (int i = 0; i < ENTRIES; i++)
      hit_data = hit_data | (entry_data[i] & {WORD_W{entry_hit[i]}});
  end

  assign probe_data = |entry_hit ? hit_data : write_data;

  // Report a buffered write of the slot
  always_comb begin
    slot_buffered = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_valid[i] && entry_address[i][BANK_ADDR_W-1 -: SLOT_W] == probe_slot)
        slot_buffered = 1'b1;
    end
  end

endmodule
