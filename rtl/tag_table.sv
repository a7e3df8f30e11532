// Cache tag table

module tag_table
  import zrop_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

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
  logic [SLOTS-1:0] tag_write;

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

  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      tag_write[s] = fill_done && transfer_slot == SLOT_W'(s);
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
