// Cache tag table

module tag_table
  import zrop_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [SLOT_W-1:0] lookup_slot,
  output logic              lookup_valid,
  output logic              lookup_replacing,
  output logic [TAG_W-1:0]  lookup_tag,
  input  logic              hit,
  input  logic              claim,

  input  logic [SLOT_W-1:0] transfer_slot,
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

  logic [TAG_W-1:0] tag [SLOTS];
  logic [SLOTS-1:0] valid;
  logic [SLOTS-1:0] replacing;
  logic [SLOTS-1:0] dirty;

  // Update each slot
  // A hit marks the slot dirty at lookup, so the dirty bit is final by the time a later miss sends its request.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        valid[s] <= 1'b0;
        replacing[s] <= 1'b0;
        dirty[s] <= 1'b0;
      end else if (fill_done && transfer_slot == SLOT_W'(s)) begin
        valid[s] <= 1'b1;
        replacing[s] <= fill_claim;
        dirty[s] <= fill_hit;
      end else begin
        if (claim && lookup_slot == SLOT_W'(s))
          replacing[s] <= 1'b1;
        if (hit && lookup_slot == SLOT_W'(s))
          dirty[s] <= 1'b1;
        else if (clean && transfer_slot == SLOT_W'(s))
          dirty[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (fill_done && transfer_slot == SLOT_W'(s))
        tag[s] <= fill_tag;
    end
  end

  // Read the lookup and transfer slots
  assign lookup_valid = valid[lookup_slot];
  assign lookup_replacing = replacing[lookup_slot];
  assign lookup_tag = tag[lookup_slot];

  assign transfer_valid = valid[transfer_slot];
  assign transfer_dirty = dirty[transfer_slot];
  assign transfer_tag = tag[transfer_slot];

  assign dirty_slots = valid & dirty;

endmodule
