// Pipe input queue

module pipe_input_queue
  import zrop_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              push,
  input  logic [1:0]        push_kind,
  input  logic [QUAD_W-1:0] push_data,
  input  logic [1:0]        push_status,

  input  logic [1:0]        resolve_status,
  input  logic              fill_done,
  input  logic [SLOT_W-1:0] fill_slot,
  input  logic [TAG_W-1:0]  fill_tag,
  output logic              fill_hit,
  output logic              fill_claim,

  input  logic              pop,
  output logic              head_valid,
  output logic [1:0]        head_kind,
  output logic [QUAD_W-1:0] head_data,
  output logic [1:0]        head_status,
  output logic              barrier,
  output logic              candidate_held,
  output logic [SLOT_W-1:0] candidate_slot,
  output logic [TAG_W-1:0]  candidate_tag,
  output logic              head_load,
  input  logic [SLOT_W-1:0] probe_slot,
  output logic              slot_named,

  output logic              claim_valid,
  output logic [SLOT_W-1:0] claim_slot,
  output logic [TAG_W-1:0]  claim_tag
);

  // The head register and the storage hold the 8 entries that q_ credits allow.
  localparam int DEPTH = 7;

  // Quad status
  localparam logic [1:0] HIT = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] CLAIM = 2'd2;
  localparam logic [1:0] HELD = 2'd3;

  logic [1:0]        kind [DEPTH];
  logic [QUAD_W-1:0] data [DEPTH];
  logic [1:0]        status [DEPTH];
  logic [DEPTH-1:0]  valid;
  logic [2:0]        write_pointer;
  logic [2:0]        read_pointer;
  logic [2:0]        next_read_pointer;
  logic              storage_occupied;
  logic [SLOT_W-1:0] oldest_slot;
  logic [TAG_W-1:0]  oldest_tag;
  logic [2:0]        age [DEPTH];

  logic              head_write;
  logic              storage_push;
  logic              storage_pop;
  logic [DEPTH-1:0]  entry_write;
  logic              head_gated_clk;
  logic [DEPTH-1:0]  entry_gated_clk;

  logic [SLOT_W-1:0] entry_slot [DEPTH];
  logic [TAG_W-1:0]  entry_tag [DEPTH];
  logic [SLOT_W-1:0] head_slot;
  logic [TAG_W-1:0]  head_tag;
  logic [SLOT_W-1:0] push_slot;
  logic [TAG_W-1:0]  push_tag;

  logic [1:0]        head_next;
  logic [1:0]        push_next;
  logic [1:0]        entry_next [DEPTH];
  logic              head_waiting;
  logic              head_other;
  logic [DEPTH-1:0]  entry_waiting;
  logic [DEPTH-1:0]  entry_other;
  logic              push_waiting;
  logic              push_other;
  logic [DEPTH-1:0]  other_before;
  logic              other_before_push;
  logic [DEPTH-1:0]  entry_claim;
  logic [DEPTH-1:0]  claim_before;

  // Route the next entry
  assign head_load = !head_valid || pop;
  assign storage_pop = head_load && valid[read_pointer];
  assign storage_push = push && !(head_load && !valid[read_pointer]);
  assign head_write = head_load && (valid[read_pointer] || push);

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      entry_write[i] = storage_push && write_pointer == 3'(i);
  end

  // Gate the payload clocks
  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_write),
    .test_enable(scan_en),
    .gated_clk(head_gated_clk)
  );

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [1:0]        stored_kind;
    logic [QUAD_W-1:0] stored_data;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_write[i]),
      .test_enable(scan_en),
      .gated_clk(entry_gated_clk[i])
    );

    always_ff @(posedge entry_gated_clk[i]) begin
      stored_kind <= push_kind;
      stored_data <= push_data;
    end

    assign kind[i] = stored_kind;
    assign data[i] = stored_data;
  end

  always_ff @(posedge head_gated_clk) begin
    if (valid[read_pointer]) begin
      head_kind <= kind[read_pointer];
      head_data <= data[read_pointer];
    end else begin
      head_kind <= push_kind;
      head_data <= push_data;
    end
  end

  // Locate each entry in the cache
  assign push_slot = {push_data[Q_TILE_Y_LSB + 1 +: 3], push_data[Q_TILE_X_LSB + 1 +: 3]};
  assign push_tag = {push_data[Q_TILE_Y_LSB + 4 +: 8], push_data[Q_TILE_X_LSB + 4 +: 8]};
  assign head_slot = {head_data[Q_TILE_Y_LSB + 1 +: 3], head_data[Q_TILE_X_LSB + 1 +: 3]};
  assign head_tag = {head_data[Q_TILE_Y_LSB + 4 +: 8], head_data[Q_TILE_X_LSB + 4 +: 8]};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_slot[i] = {data[i][Q_TILE_Y_LSB + 1 +: 3], data[i][Q_TILE_X_LSB + 1 +: 3]};
      entry_tag[i] = {data[i][Q_TILE_Y_LSB + 4 +: 8], data[i][Q_TILE_X_LSB + 4 +: 8]};
      age[i] = (3'(i) >= read_pointer) ? 3'(i) - read_pointer : 3'(i) + 3'(DEPTH) - read_pointer;
    end
  end

  // Offer the next head quad for lookup while it is held
  // A held quad looks up in the cycle it moves to the head, so the head itself is never held and the issue decision
  // reads its status from a flop. The oldest stored entry keeps a copy of its slot and tag to shorten that lookup.
  assign next_read_pointer = (read_pointer == 3'(DEPTH - 1)) ? '0 : read_pointer + 3'd1;

  always_ff @(posedge clk) begin
    if (storage_pop || !valid[read_pointer]) begin
      if (storage_pop && valid[next_read_pointer]) begin
        oldest_slot <= entry_slot[next_read_pointer];
        oldest_tag <= entry_tag[next_read_pointer];
      end else begin
        oldest_slot <= push_slot;
        oldest_tag <= push_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      storage_occupied <= 1'b0;
    else if (storage_pop)
      storage_occupied <= valid[next_read_pointer] || storage_push;
    else
      storage_occupied <= valid[read_pointer] || storage_push;
  end

  assign candidate_held = barrier && (valid[read_pointer]
                                      ? kind[read_pointer] == KIND_QUAD && status[read_pointer] == HELD
                                      : push && push_kind == KIND_QUAD);
  assign candidate_slot = storage_occupied ? oldest_slot : push_slot;
  assign candidate_tag = storage_occupied ? oldest_tag : push_tag;

  // Find the quads waiting on the filled slot
  // The slot is being replaced until the fill is done, so a quad looking it up in this cycle can only wait. Its
  // lookup result is therefore not needed here, which keeps the tag read out of this path.
  always_comb begin
    head_waiting = fill_done && head_valid && head_kind == KIND_QUAD && (head_status == WAIT || head_status == CLAIM)
                   && head_slot == fill_slot;
    head_other = head_waiting && head_tag != fill_tag;

    for (int i = 0; i < DEPTH; i++) begin
      entry_waiting[i] = fill_done && valid[i] && kind[i] == KIND_QUAD && (status[i] == WAIT || status[i] == CLAIM)
                         && entry_slot[i] == fill_slot;
      entry_other[i] = entry_waiting[i] && entry_tag[i] != fill_tag;
    end

    push_waiting = fill_done && push && push_kind == KIND_QUAD && !barrier && push_slot == fill_slot;
    push_other = push_waiting && push_tag != fill_tag;
  end

  // Look them up again in queue order
  // Quads of the new tile up to the first quad of another tile become hits, that quad claims the slot again, and
  // every later one keeps waiting.
  always_comb begin
    other_before_push = head_other || |entry_other;
    for (int i = 0; i < DEPTH; i++) begin
      other_before[i] = head_other;
      for (int j = 0; j < DEPTH; j++) begin
        if (entry_other[j] && age[j] < age[i])
          other_before[i] = 1'b1;
      end
    end

    head_next = head_status;
    if (head_waiting)
      head_next = head_other ? CLAIM : HIT;

    fill_hit = head_waiting && !head_other;
    fill_claim = head_other;

    for (int i = 0; i < DEPTH; i++) begin
      entry_next[i] = status[i];
      if (entry_waiting[i]) begin
        if (other_before[i])
          entry_next[i] = WAIT;
        else if (entry_other[i])
          entry_next[i] = CLAIM;
        else
          entry_next[i] = HIT;
      end
      fill_hit = fill_hit || (entry_waiting[i] && !entry_other[i] && !other_before[i]);
      fill_claim = fill_claim || (entry_other[i] && !other_before[i]);
    end

    push_next = push_status;
    if (push_waiting) begin
      if (other_before_push)
        push_next = WAIT;
      else if (push_other)
        push_next = CLAIM;
      else
        push_next = HIT;
    end
    fill_hit = fill_hit || (push_waiting && !push_other && !other_before_push);
    fill_claim = fill_claim || (push_other && !other_before_push);
  end

  // Track entry status
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_write[i])
        status[i] <= push_next;
      else
        status[i] <= entry_next[i];
    end

    if (head_load) begin
      if (valid[read_pointer])
        head_status <= (status[read_pointer] == HELD) ? resolve_status : entry_next[read_pointer];
      else
        head_status <= barrier ? resolve_status : push_next;
    end else begin
      head_status <= head_next;
    end
  end

  // Move pointers and valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      head_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (entry_write[i])
          valid[i] <= 1'b1;
        else if (storage_pop && read_pointer == 3'(i))
          valid[i] <= 1'b0;
      end

      if (head_load)
        head_valid <= valid[read_pointer] || push;

      if (storage_push)
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? '0 : write_pointer + 3'd1;

      if (storage_pop)
        read_pointer <= next_read_pointer;
    end
  end

  // Hold arrivals behind a flush token or a held quad
  always_comb begin
    barrier = head_valid && head_kind == KIND_FLUSH;
    for (int i = 0; i < DEPTH; i++) begin
      if (valid[i] && (kind[i] == KIND_FLUSH || (kind[i] == KIND_QUAD && status[i] == HELD)))
        barrier = 1'b1;
    end
  end

  // Find hits that still name the probed slot
  always_comb begin
    slot_named = head_valid && head_kind == KIND_QUAD && head_status == HIT && head_slot == probe_slot;
    for (int i = 0; i < DEPTH; i++) begin
      if (valid[i] && kind[i] == KIND_QUAD && status[i] == HIT && entry_slot[i] == probe_slot)
        slot_named = 1'b1;
    end
  end

  // Find the oldest claim
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_claim[i] = valid[i] && kind[i] == KIND_QUAD && status[i] == CLAIM;
      claim_before[i] = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        if (entry_claim[j] && age[j] < age[i])
          claim_before[i] = 1'b1;
      end
    end

    claim_valid = head_valid && head_kind == KIND_QUAD && head_status == CLAIM;
    claim_slot = head_slot;
    claim_tag = head_tag;
    for (int i = 0; i < DEPTH; i++) begin
      if (!claim_valid && entry_claim[i] && !claim_before[i]) begin
        claim_valid = 1'b1;
        claim_slot = entry_slot[i];
        claim_tag = entry_tag[i];
      end
    end
  end

endmodule
