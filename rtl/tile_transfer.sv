// Tile request, evict and flush control

module tile_transfer
  import zrop_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   claim_valid,
  input  logic [SLOT_W-1:0]      claim_slot,
  input  logic [TAG_W-1:0]       claim_tag,
  input  logic                   flush_head,
  input  logic [SLOTS-1:0]       dirty_slots,

  input  logic                   slot_valid,
  input  logic                   slot_dirty,
  input  logic [TAG_W-1:0]       slot_tag,
  input  logic                   slot_quiet,
  input  logic                   evict_credit,

  input  logic                   evict_issued,
  input  logic                   evict_sent,
  input  logic                   fill_queue_valid,
  input  logic                   fill_inserted,

  output logic [SLOT_W-1:0]      slot,
  output logic [SLOTS-1:0]       slot_select,
  output logic [TAG_W-1:0]       fill_tag,
  output logic                   clean,
  output logic                   fill_done,
  output logic                   evict_request,
  output logic                   evict_available,
  output logic [3:0]             evict_word,
  output logic                   fill_request,
  output logic                   flush_pop,

  output logic                   tr_valid,
  output logic                   tr_evict,
  output logic                   tr_fill,
  output logic [SLOT_W-1:0]      tr_slot,
  output logic [PIPE_TILE_W-1:0] tr_fill_tile,
  output logic [PIPE_TILE_W-1:0] tr_victim_tile,
  output logic                   tr_flush_done
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    MOVE
  } state_t;

  state_t     state;
  logic       filling;
  logic       evicting;
  logic [4:0] evict_reads;
  logic [4:0] evict_words;
  logic [4:0] fill_words;
  logic       evict_needed;
  logic       request_now;
  logic       move_done;
  logic       fill_open;
  logic       evict_open;
  logic       fill_last;

  logic [2:0]        evict_credits;
  logic [2:0]        evict_credits_next;
  logic              evict_credits_full;

  logic              flush_candidate_valid;
  logic [SLOT_W-1:0] flush_candidate;
  logic [7:0]        dirty_groups;
  logic [2:0]        first_group;
  logic [7:0]        group_slots;
  logic [2:0]        first_in_group;
  logic [7:0]        group_first;
  logic [SLOTS-1:0]  flush_select;
  logic [SLOT_W-1:0] next_slot;

  // Count evict credits, 4 after reset
  always_comb begin
    evict_credits_next = evict_credits;
    if (evict_issued && !evict_credit)
      evict_credits_next = evict_credits - 3'd1;
    else if (evict_credit && !evict_issued)
      evict_credits_next = evict_credits + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_credits <= 3'd4;
      evict_available <= 1'b1;
      evict_credits_full <= 1'b1;
    end else begin
      evict_credits <= evict_credits_next;
      evict_available <= evict_credits_next != '0;
      evict_credits_full <= evict_credits_next == 3'd4;
    end
  end

  // Pick the lowest dirty slot for a flush
  // The search runs in groups of eight to keep the priority chain short.
  always_comb begin
    for (int g = 0; g < 8; g++)
      dirty_groups[g] = dirty_slots[8*g +: 8] != '0;

    first_group = '0;
    for (int g = 7; g >= 0; g--) begin
      if (dirty_groups[g])
        first_group = 3'(g);
    end

    group_slots = dirty_slots[8*first_group +: 8];
    first_in_group = '0;
    for (int i = 7; i >= 0; i--) begin
      if (group_slots[i])
        first_in_group = 3'(i);
    end
  end

  assign flush_candidate_valid = dirty_groups != '0;
  assign flush_candidate = {first_group, first_in_group};

  // Find the same slot as one-hot
  // Each slot tests only its own group and the lower ones, so the select register is loaded without an encoder.
  always_comb begin
    for (int g = 0; g < 8; g++)
      group_first[g] = dirty_groups[g] && (dirty_groups & ((8'(1) << g) - 8'(1))) == '0;

    for (int s = 0; s < SLOTS; s++)
      flush_select[s] = dirty_slots[s] && group_first[s / 8]
                        && (dirty_slots[8*(s/8) +: 8] & ((8'(1) << (s % 8)) - 8'(1))) == '0;
  end

  // Decide the request
  // An evicting request waits for every evict credit, so that the engine holds one victim of this pipe at a time.
  assign evict_needed = !filling || (slot_valid && slot_dirty);
  assign request_now = state == START && (!evict_needed || evict_credits_full);
  assign move_done = (!evicting || evict_words == 5'd16) && (!filling || fill_words == 5'd16);

  // Read out the victim, then take fill words
  assign evict_request = evict_open && slot_quiet;
  assign evict_word = evict_reads[3:0];
  assign fill_request = fill_open && fill_queue_valid;
  assign fill_done = fill_inserted && fill_last;
  assign clean = request_now && !filling;

  // Leave the flush token once no slot is dirty
  assign flush_pop = state == IDLE && flush_head && !flush_candidate_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      tr_valid <= 1'b0;
      tr_flush_done <= 1'b0;
    end else begin
      tr_valid <= request_now;
      tr_flush_done <= flush_pop;

      unique case (state)
        IDLE: begin
          if (flush_head && flush_candidate_valid)
            state <= START;
          else if (!flush_head && claim_valid)
            state <= START;
        end
        START: begin
          if (request_now)
            state <= MOVE;
        end
        default: begin
          if (move_done)
            state <= IDLE;
        end
      endcase
    end
  end

  // Hold the slot and the word counts
  // A one-hot copy of the slot selects the tag table entry without a decoder in the request path.
  assign next_slot = flush_head ? flush_candidate : claim_slot;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      filling <= !flush_head;
      slot <= next_slot;
      fill_tag <= claim_tag;
      for (int s = 0; s < SLOTS; s++)
        slot_select[s] <= flush_head ? flush_select[s] : claim_slot == SLOT_W'(s);
    end

    if (request_now) begin
      evicting <= evict_needed;
      evict_reads <= '0;
      evict_words <= '0;
      fill_words <= '0;
    end else begin
      if (evict_issued)
        evict_reads <= evict_reads + 5'd1;
      if (evict_sent)
        evict_words <= evict_words + 5'd1;
      if (fill_inserted)
        fill_words <= fill_words + 5'd1;
    end
  end

  // Open the evict and fill windows
  // The windows and the last-word flag are registered, so the evict reads, a fill word's insert and the fill's
  // completion are decided from flops. The fill window opens after the last evict read, or at the request when
  // nothing is evicted.
  always_ff @(posedge clk) begin
    if (!rst_n)
      evict_open <= 1'b0;
    else if (request_now)
      evict_open <= evict_needed;
    else if (evict_issued && evict_reads == 5'd15)
      evict_open <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_open <= 1'b0;
    else if (request_now)
      fill_open <= filling && !evict_needed;
    else if (evict_issued && evict_reads == 5'd15)
      fill_open <= filling;
    else if (fill_inserted && fill_words == 5'd15)
      fill_open <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (request_now)
      fill_last <= 1'b0;
    else if (fill_inserted)
      fill_last <= fill_words == 5'd14;
  end

  // Present the request
  always_ff @(posedge clk) begin
    if (request_now) begin
      tr_evict <= evict_needed;
      tr_fill <= filling;
      tr_slot <= slot;
      tr_fill_tile <= {fill_tag[15:8], slot[5:3], fill_tag[7:0], slot[2:0]};
      tr_victim_tile <= {slot_tag[15:8], slot[5:3], slot_tag[7:0], slot[2:0]};
    end
  end

endmodule
