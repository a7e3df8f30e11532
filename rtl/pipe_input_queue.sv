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
  input  logic [SLOT_W-1:0] arriving_slot,

  input  logic [1:0]        lookup_status,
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
  output logic [7:0]        lookup_row,
  output logic [7:0]        lookup_column,
  output logic [TAG_W-1:0]  lookup_tag,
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
  logic [DEPTH-1:0]  blocking;
  logic [DEPTH-1:0]  older [DEPTH];
  logic [DEPTH-1:0]  write_select;
  logic [DEPTH-1:0]  read_select;
  logic              storage_occupied;
  logic [7:0]        candidate_row;
  logic [7:0]        candidate_column;
  logic [TAG_W-1:0]  candidate_tag;
  logic [1:0]        oldest_kind;
  logic [1:0]        oldest_status;
  logic [QUAD_W-1:0] oldest_data;
  logic [1:0]        oldest_next;
  logic [DEPTH-1:0]  next_select;
  logic [SLOT_W-1:0] following_slot;
  logic [TAG_W-1:0]  following_tag;

  logic              head_write;
  logic              storage_push;
  logic              storage_pop;
  logic [DEPTH-1:0]  entry_write;
  logic              head_gated_clk;
  logic [DEPTH-1:0]  entry_gated_clk;
  logic              push_blocking;
  logic [DEPTH-1:0]  valid_next;
  logic [DEPTH-1:0]  blocking_next;
  logic [DEPTH-1:0]  remaining;
  logic              following_valid;
  logic              occupied_on_load;
  logic              occupied_on_hold;
  logic              barrier_on_load;
  logic              barrier_on_hold;
  logic              oldest_on_load;
  logic              oldest_on_hold;
  logic [7:0]        row_on_load;
  logic [7:0]        row_on_hold;
  logic [7:0]        column_on_load;
  logic [7:0]        column_on_hold;
  logic [TAG_W-1:0]  tag_on_load;
  logic [TAG_W-1:0]  tag_on_hold;
  logic [7:0]        arriving_row;
  logic [7:0]        arriving_column;
  logic              lookup_oldest;

  logic [SLOT_W-1:0] entry_slot [DEPTH];
  logic [TAG_W-1:0]  entry_tag [DEPTH];
  logic [SLOT_W-1:0] head_slot;
  logic [TAG_W-1:0]  head_tag;
  logic [SLOT_W-1:0] push_slot;
  logic [TAG_W-1:0]  push_tag;

  logic [1:0]        head_next;
  logic              push_held;
  logic [1:0]        push_relookup;
  logic [1:0]        push_fixed;
  logic              push_takes_lookup;
  logic              head_takes_lookup;
  logic [1:0]        entry_next [DEPTH];
  logic [DEPTH-1:0]  slot_match;
  logic [DEPTH-1:0]  tag_match;
  logic              head_slot_match;
  logic              head_tag_match;
  logic              push_slot_match;
  logic              push_tag_match;
  logic [SLOT_W-1:0] oldest_slot;
  logic [TAG_W-1:0]  oldest_tag;
  logic              head_candidate;
  logic              head_other;
  logic [DEPTH-1:0]  entry_candidate;
  logic [DEPTH-1:0]  entry_other;
  logic              push_waiting;
  logic              push_other;
  logic [DEPTH-1:0]  other_before;
  logic              other_before_push;
  logic [DEPTH-1:0]  entry_claim;
  logic [DEPTH-1:0]  first_claim;
  logic              head_claim;

  // Route the next entry
  assign head_load = !head_valid || pop;
  assign storage_pop = head_load && storage_occupied;
  assign storage_push = push && !(head_load && !storage_occupied);
  assign head_write = head_load && (storage_occupied || push);
  assign entry_write = write_select & {DEPTH{storage_push}};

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

  // Select the oldest stored entry
  always_comb begin
    oldest_kind = '0;
    oldest_status = '0;
    oldest_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      oldest_kind = oldest_kind | (kind[i] & {2{read_select[i]}});
      oldest_status = oldest_status | (status[i] & {2{read_select[i]}});
      oldest_data = oldest_data | (data[i] & {QUAD_W{read_select[i]}});
    end
  end

  always_ff @(posedge head_gated_clk) begin
    if (storage_occupied) begin
      head_kind <= oldest_kind;
      head_data <= oldest_data;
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
    end
  end

  // Keep the age order of stored entries
  // An entry written now is younger than every valid one. Row i holds the entries older than entry i.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (i == j)
          older[i][j] <= 1'b0;
        else if (entry_write[i])
          older[i][j] <= valid[j];
        else if (entry_write[j])
          older[i][j] <= 1'b0;
      end
    end
  end

  // Keep the candidate for a held lookup
  // A held quad looks up in the cycle it moves to the head, so the head itself is never held and the issue decision
  // reads its status from a flop. The candidate is the oldest stored entry, or the arriving quad when none is stored,
  // and its decoded slot and its tag are kept in flops. The head load is known late in the cycle, so the next
  // candidate is formed for both outcomes and the head load only selects it.
  assign next_select = {read_select[DEPTH-2:0], read_select[DEPTH-1]};

  always_comb begin
    following_slot = '0;
    following_tag = '0;
    for (int i = 0; i < DEPTH; i++) begin
      following_slot = following_slot | (entry_slot[i] & {SLOT_W{next_select[i]}});
      following_tag = following_tag | (entry_tag[i] & {TAG_W{next_select[i]}});
    end
  end

  assign following_valid = |(valid & next_select);

  always_comb begin
    if (storage_occupied && following_valid) begin
      row_on_load = 8'(1) << following_slot[5:3];
      column_on_load = 8'(1) << following_slot[2:0];
      tag_on_load = following_tag;
    end else begin
      row_on_load = 8'(1) << push_slot[5:3];
      column_on_load = 8'(1) << push_slot[2:0];
      tag_on_load = push_tag;
    end

    if (storage_occupied) begin
      row_on_hold = candidate_row;
      column_on_hold = candidate_column;
      tag_on_hold = candidate_tag;
    end else begin
      row_on_hold = 8'(1) << push_slot[5:3];
      column_on_hold = 8'(1) << push_slot[2:0];
      tag_on_hold = push_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      candidate_row <= row_on_load;
      candidate_column <= column_on_load;
      candidate_tag <= tag_on_load;
    end else begin
      candidate_row <= row_on_hold;
      candidate_column <= column_on_hold;
      candidate_tag <= tag_on_hold;
    end
  end

  assign candidate_held = barrier && (storage_occupied
                                      ? oldest_kind == KIND_QUAD && oldest_status == HELD
                                      : push && push_kind == KIND_QUAD);

  // Choose the lookup port's quad a cycle early
  // The arriving quad is looked up unless a held quad is stored. Both the choice and the one-hot row and column of
  // the slot are registered, the arriving slot straight from the quad port, so the tag read starts from flops.
  assign arriving_row = 8'(1) << arriving_slot[5:3];
  assign arriving_column = 8'(1) << arriving_slot[2:0];

  always_ff @(posedge clk) begin
    if (head_load ? oldest_on_load : oldest_on_hold) begin
      lookup_row <= head_load ? row_on_load : row_on_hold;
      lookup_column <= head_load ? column_on_load : column_on_hold;
    end else begin
      lookup_row <= arriving_row;
      lookup_column <= arriving_column;
    end
  end

  assign lookup_tag = lookup_oldest ? candidate_tag : push_tag;

  // Compare each entry with the transfer slot and tag a cycle early
  // A transfer keeps its slot and tag from its request until its fill is done, so a compare registered one cycle
  // before fill_done still holds. Every match is refreshed each cycle from the entry's present or incoming quad.
  assign push_slot_match = push_slot == fill_slot;
  assign push_tag_match = push_tag == fill_tag;

  assign oldest_slot = {oldest_data[Q_TILE_Y_LSB + 1 +: 3], oldest_data[Q_TILE_X_LSB + 1 +: 3]};
  assign oldest_tag = {oldest_data[Q_TILE_Y_LSB + 4 +: 8], oldest_data[Q_TILE_X_LSB + 4 +: 8]};

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_write[i]) begin
        slot_match[i] <= push_slot_match;
        tag_match[i] <= push_tag_match;
      end else begin
        slot_match[i] <= entry_slot[i] == fill_slot;
        tag_match[i] <= entry_tag[i] == fill_tag;
      end
    end
    if (!head_write) begin
      head_slot_match <= head_slot == fill_slot;
      head_tag_match <= head_tag == fill_tag;
    end else if (storage_occupied) begin
      head_slot_match <= oldest_slot == fill_slot;
      head_tag_match <= oldest_tag == fill_tag;
    end else begin
      head_slot_match <= push_slot_match;
      head_tag_match <= push_tag_match;
    end
  end

  // Find the quads waiting on the filled slot
  // The matches come from flops and fill_done only selects them at the end. The slot is being replaced until the
  // fill is done, so a quad looking it up in this cycle can only wait and its lookup is not needed here.
  always_comb begin
    head_candidate = head_valid && head_kind == KIND_QUAD && (head_status == WAIT || head_status == CLAIM)
                     && head_slot_match;
    head_other = head_candidate && !head_tag_match;

    for (int i = 0; i < DEPTH; i++) begin
      entry_candidate[i] = valid[i] && kind[i] == KIND_QUAD && (status[i] == WAIT || status[i] == CLAIM)
                           && slot_match[i];
      entry_other[i] = entry_candidate[i] && !tag_match[i];
    end

    push_waiting = fill_done && push && push_kind == KIND_QUAD && !barrier && push_slot_match;
    push_other = push_waiting && !push_tag_match;
  end

  // Look them up again in queue order
  // Quads of the new tile up to the first quad of another tile become hits, that quad claims the slot again, and
  // every later one keeps waiting.
  always_comb begin
    other_before_push = head_other || |entry_other;
    for (int i = 0; i < DEPTH; i++)
      other_before[i] = head_other || |(entry_other & older[i]);

    head_next = head_status;
    if (fill_done && head_candidate)
      head_next = head_other ? CLAIM : HIT;

    fill_hit = head_candidate && !head_other;
    fill_claim = head_other;

    for (int i = 0; i < DEPTH; i++) begin
      entry_next[i] = status[i];
      if (fill_done && entry_candidate[i]) begin
        if (other_before[i])
          entry_next[i] = WAIT;
        else if (entry_other[i])
          entry_next[i] = CLAIM;
        else
          entry_next[i] = HIT;
      end
      fill_hit = fill_hit || (entry_candidate[i] && !entry_other[i] && !other_before[i]);
      fill_claim = fill_claim || (entry_other[i] && !other_before[i]);
    end

    if (other_before_push)
      push_relookup = WAIT;
    else if (push_other)
      push_relookup = CLAIM;
    else
      push_relookup = HIT;
    fill_hit = fill_hit || (push_waiting && !push_other && !other_before_push);
    fill_claim = fill_claim || (push_other && !other_before_push);
  end

  always_comb begin
    oldest_next = '0;
    for (int i = 0; i < DEPTH; i++)
      oldest_next = oldest_next | (entry_next[i] & {2{read_select[i]}});
  end

  // Track entry status
  // The tag compare ends late, so the lookup status enters every status register through a last multiplexer whose
  // select is known early. A quad that arrives behind a barrier is held, and one that meets its fill looks up again.
  assign push_held = push_kind == KIND_QUAD && barrier;
  assign push_fixed = push_waiting ? push_relookup : HELD;
  assign push_takes_lookup = !push_waiting && !push_held;
  assign head_takes_lookup = head_load && (storage_occupied ? oldest_status == HELD : barrier || !push_waiting);

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_write[i] && push_takes_lookup)
        status[i] <= lookup_status;
      else if (entry_write[i])
        status[i] <= push_fixed;
      else
        status[i] <= entry_next[i];
    end

    if (head_takes_lookup)
      head_status <= lookup_status;
    else if (head_load && storage_occupied)
      head_status <= oldest_next;
    else if (head_load)
      head_status <= push_relookup;
    else
      head_status <= head_next;
  end

  // Move pointers and valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      head_valid <= 1'b0;
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      storage_occupied <= 1'b0;
    end else begin
      valid <= valid_next;

      if (head_load)
        head_valid <= storage_occupied || push;

      if (storage_push)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};

      if (storage_pop)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};

      storage_occupied <= head_load ? occupied_on_load : occupied_on_hold;
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_write[i])
        valid_next[i] = 1'b1;
      else if (storage_pop && read_select[i])
        valid_next[i] = 1'b0;
      else
        valid_next[i] = valid[i];
    end
  end

  // Hold arrivals behind a flush token or a held quad
  // The barrier and the lookup choice depend on whether the head is loaded, which is known late in the cycle. Both
  // outcomes are formed from flops and the head load only selects between them.
  assign push_blocking = push_kind == KIND_FLUSH || (push_kind == KIND_QUAD && barrier);
  assign remaining = valid & ~read_select;
  assign occupied_on_load = |remaining || (push && storage_occupied);
  assign occupied_on_hold = storage_occupied || push;
  assign barrier_on_load = (storage_occupied ? oldest_kind == KIND_FLUSH : push && push_kind == KIND_FLUSH)
                           || |(remaining & blocking) || (push && storage_occupied && push_blocking);
  assign barrier_on_hold = (head_valid && head_kind == KIND_FLUSH) || |(valid & blocking) || (push && push_blocking);
  assign oldest_on_load = barrier_on_load && occupied_on_load;
  assign oldest_on_hold = barrier_on_hold && occupied_on_hold;

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      blocking_next[i] = entry_write[i] ? push_blocking : blocking[i];
  end

  always_ff @(posedge clk) begin
    blocking <= blocking_next;
    if (!rst_n) begin
      barrier <= 1'b0;
      lookup_oldest <= 1'b0;
    end else begin
      barrier <= head_load ? barrier_on_load : barrier_on_hold;
      lookup_oldest <= head_load ? oldest_on_load : oldest_on_hold;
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
    head_claim = head_valid && head_kind == KIND_QUAD && head_status == CLAIM;
    claim_valid = head_claim;
    claim_slot = head_claim ? head_slot : '0;
    claim_tag = head_claim ? head_tag : '0;
    for (int i = 0; i < DEPTH; i++) begin
      entry_claim[i] = valid[i] && kind[i] == KIND_QUAD && status[i] == CLAIM;
      first_claim[i] = !head_claim && entry_claim[i] && (entry_claim & older[i]) == '0;
      claim_valid = claim_valid || first_claim[i];
      claim_slot = claim_slot | (entry_slot[i] & {SLOT_W{first_claim[i]}});
      claim_tag = claim_tag | (entry_tag[i] & {TAG_W{first_claim[i]}});
    end
  end

endmodule
