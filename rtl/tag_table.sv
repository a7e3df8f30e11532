// Cache tag table

module tag_table
  import zrop_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [7:0]        lookup_row,
  input  logic [7:0]        lookup_column,
  output logic              lookup_valid,
  output logic              lookup_replacing,
  output logic [TAG_W-1:0]  lookup_tag,
  input  logic              hit,
  input  logic              claim,

  input  logic [SLOTS-1:0]  transfer_select,
  output logic              transfer_valid,
  output logic              transfer_dirty,
  output logic [TAG_W-1:0]  transfer_tag,
  input  logic              clean,
  input  logic              fill_done,
  input  logic [TAG_W-1:0]  fill_tag,
  input  logic              fill_hit,
  input  logic              fill_claim,

  output logic [SLOTS-1:0]  dirty_slots
);

  logic [TAG_W-1:0]  tag [SLOTS];
  logic [SLOTS-1:0]  valid;
  logic [SLOTS-1:0]  replacing;
  logic [SLOTS-1:0]  dirty;
  logic [SLOTS-1:0]  tag_write;
  logic [SLOTS-1:0]  lookup_select;
  logic [SLOTS-1:0]  pending_select;
  logic              pending_hit;
  logic              pending_claim;
  logic [7:0]        pending_row;
  logic [7:0]        pending_column;

  // Register the lookup result before it reaches the slots
  // The update lands one cycle after the lookup. Only a claim changes what the next lookup reads, so a claim of the
  // same slot is forwarded below. A dirty bit set one cycle later is still final before any tile request reads it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_hit <= 1'b0;
      pending_claim <= 1'b0;
    end else begin
      pending_hit <= hit;
      pending_claim <= claim;
    end
  end

  always_ff @(posedge clk) begin
    pending_row <= lookup_row;
    pending_column <= lookup_column;
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      pending_select[s] = pending_row[s / 8] && pending_column[s % 8];
  end

  // Update each slot
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        valid[s] <= 1'b0;
        replacing[s] <= 1'b0;
        dirty[s] <= 1'b0;
      end else if (fill_done && transfer_select[s]) begin
        valid[s] <= 1'b1;
        replacing[s] <= fill_claim;
        dirty[s] <= fill_hit;
      end else begin
        if (pending_claim && pending_select[s])
          replacing[s] <= 1'b1;
        if (pending_hit && pending_select[s])
          dirty[s] <= 1'b1;
        else if (clean && transfer_select[s])
          dirty[s] <= 1'b0;
      end
    end
  end

  // Store the tag of a completed fill
  for (genvar s = 0; s < SLOTS; s++) begin : g_tag
    logic             gated_clk;
    logic [TAG_W-1:0] stored_tag;

    clock_gate u_gate (
      .clk(clk),
      .enable(tag_write[s]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk)
      stored_tag <= fill_tag;

    assign tag[s] = stored_tag;
  end

  assign tag_write = transfer_select & {SLOTS{fill_done}};

  // Read the lookup slot
  always_comb begin
    lookup_valid = 1'b0;
    lookup_replacing = pending_claim && |(pending_row & lookup_row) && |(pending_column & lookup_column);
    lookup_tag = '0;
    for (int s = 0; s < SLOTS; s++) begin
      lookup_select[s] = lookup_row[s / 8] && lookup_column[s % 8];
      lookup_valid = lookup_valid | (valid[s] & lookup_select[s]);
      lookup_replacing = lookup_replacing | (replacing[s] & lookup_select[s]);
      lookup_tag = lookup_tag | (tag[s] & {TAG_W{lookup_select[s]}});
    end
  end

  // Read the transfer slot
  always_comb begin
    transfer_valid = 1'b0;
    transfer_dirty = 1'b0;
    transfer_tag = '0;
    for (int s = 0; s < SLOTS; s++) begin
      transfer_valid = transfer_valid | (valid[s] & transfer_select[s]);
      transfer_dirty = transfer_dirty | (dirty[s] & transfer_select[s]);
      transfer_tag = transfer_tag | (tag[s] & {TAG_W{transfer_select[s]}});
    end
  end

  assign dirty_slots = valid & dirty;

endmodule
