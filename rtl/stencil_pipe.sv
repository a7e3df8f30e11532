// Stencil pipe partition

module stencil_pipe
  import zrop_pkg::*;
#(
  parameter int WB_ENTRIES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [PIPE_CHAINS-1:0] scan_in,
  output logic [PIPE_CHAINS-1:0] scan_out,

  input  logic                   q_valid,
  input  logic [1:0]             q_kind,
  input  logic [QUAD_W-1:0]      q_data,
  output logic                   q_credit,

  output logic                   c_valid,
  output logic [SAMPLES-1:0]     c_cov,
  input  logic                   c_credit,

  output logic                   tr_valid,
  output logic                   tr_evict,
  output logic                   tr_fill,
  output logic [SLOT_W-1:0]      tr_slot,
  output logic [PIPE_TILE_W-1:0] tr_fill_tile,
  output logic [PIPE_TILE_W-1:0] tr_victim_tile,
  output logic                   tr_flush_done,

  input  logic                   fd_valid,
  input  logic [3:0]             fd_index,
  input  logic [WORD_W-1:0]      fd_data,
  output logic                   fd_credit,

  output logic                   ed_valid,
  output logic [3:0]             ed_index,
  output logic [WORD_W-1:0]      ed_data,
  input  logic                   ed_credit
);

  localparam int COUNT_W = 2;

  // Operation kinds below the schedule stage
  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_QUAD = 2'd1;
  localparam logic [1:0] OP_TOKEN = 2'd2;
  localparam logic [1:0] OP_EVICT = 2'd3;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Port registers

  logic reset_n;

  logic                   input_valid;
  logic [1:0]             input_kind;
  logic [QUAD_W-1:0]      input_data;
  logic                   input_gated_clk;

  logic                   fill_valid;
  logic [3:0]             fill_index;
  logic [WORD_W-1:0]      fill_data;
  logic                   fill_gated_clk;

  logic                   collector_credit;
  logic                   evict_credit;

  // Delay the reset once more inside the partition
  always_ff @(posedge clk)
    reset_n <= rst_n;

  // Capture the inputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      fill_valid <= 1'b0;
      collector_credit <= 1'b0;
      evict_credit <= 1'b0;
    end else begin
      input_valid <= q_valid;
      fill_valid <= fd_valid;
      collector_credit <= c_credit;
      evict_credit <= ed_credit;
    end
  end

  clock_gate u_input_gate (
    .clk(clk),
    .enable(q_valid),
    .test_enable(scan_en),
    .gated_clk(input_gated_clk)
  );

  always_ff @(posedge input_gated_clk) begin
    input_kind <= q_kind;
    input_data <= q_data;
  end

  clock_gate u_fill_gate (
    .clk(clk),
    .enable(fd_valid),
    .test_enable(scan_en),
    .gated_clk(fill_gated_clk)
  );

  always_ff @(posedge fill_gated_clk) begin
    fill_index <= fd_index;
    fill_data <= fd_data;
  end

  // Tag lookup

  // Quad status in the queue
  localparam logic [1:0] HIT = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] CLAIM = 2'd2;

  logic              head_valid;
  logic [1:0]        head_kind;
  logic [QUAD_W-1:0] head_data;
  logic [1:0]        head_status;
  logic              head_pop;
  logic              head_quad;
  logic              head_token;
  logic              head_flush;
  logic              head_ready;
  logic [SLOT_W-1:0] head_slot;
  logic [1:0]        head_bank;
  logic [BANK_ADDR_W-1:0] head_address;
  logic              barrier;
  logic              candidate_held;
  logic              head_load;

  logic [7:0]        lookup_row;
  logic [7:0]        lookup_column;
  logic [TAG_W-1:0]  lookup_wanted;
  logic              lookup_valid;
  logic              lookup_replacing;
  logic [TAG_W-1:0]  lookup_tag;
  logic              lookup_active;
  logic              lookup_hit;
  logic              lookup_counted;
  logic              lookup_claim;
  logic [1:0]        lookup_status;

  logic              claim_valid;
  logic [SLOT_W-1:0] claim_slot;
  logic [TAG_W-1:0]  claim_tag;
  logic              fill_done;
  logic              fill_hit;
  logic              fill_claim;
  logic              queue_named;
  logic [SLOT_W-1:0] transfer_slot;
  logic [SLOTS-1:0]  transfer_select;
  logic [TAG_W-1:0]  transfer_fill_tag;

  assign head_slot = {head_data[Q_TILE_Y_LSB + 1 +: 3], head_data[Q_TILE_X_LSB + 1 +: 3]};
  assign head_bank = {head_data[Q_QUAD_LSB + 2], head_data[Q_QUAD_LSB]};
  assign head_address = {head_slot, head_data[Q_QUAD_LSB + 3], head_data[Q_QUAD_LSB + 1]};
  assign head_quad = head_valid && head_kind == KIND_QUAD;
  assign head_token = head_valid && head_kind == KIND_STATE;
  assign head_flush = head_valid && head_kind == KIND_FLUSH;

  // Share one lookup port
  // A held quad looks up only while later arrivals are held, so it never meets a lookup at entry. Its lookup takes
  // effect only in the cycle it moves to the head.
  assign lookup_active = (candidate_held && head_load) || (input_valid && input_kind == KIND_QUAD && !barrier);
  assign lookup_hit = lookup_valid && !lookup_replacing && lookup_tag == lookup_wanted;

  always_comb begin
    if (lookup_hit)
      lookup_status = HIT;
    else if (lookup_replacing)
      lookup_status = WAIT;
    else
      lookup_status = CLAIM;
  end

  assign lookup_counted = lookup_active && lookup_hit;
  assign lookup_claim = lookup_active && !lookup_hit && !lookup_replacing;

  // Input queue

  pipe_input_queue u_queue (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .push(input_valid),
    .push_kind(input_kind),
    .push_data(input_data),
    .arriving_slot({q_data[Q_TILE_Y_LSB + 1 +: 3], q_data[Q_TILE_X_LSB + 1 +: 3]}),
    .lookup_status(lookup_status),
    .fill_done(fill_done),
    .fill_slot(transfer_slot),
    .fill_tag(transfer_fill_tag),
    .fill_hit(fill_hit),
    .fill_claim(fill_claim),
    .pop(head_pop),
    .head_valid(head_valid),
    .head_kind(head_kind),
    .head_data(head_data),
    .head_status(head_status),
    .barrier(barrier),
    .candidate_held(candidate_held),
    .lookup_row(lookup_row),
    .lookup_column(lookup_column),
    .lookup_tag(lookup_wanted),
    .head_load(head_load),
    .probe_slot(transfer_slot),
    .slot_named(queue_named),
    .claim_valid(claim_valid),
    .claim_slot(claim_slot),
    .claim_tag(claim_tag)
  );

  assign head_ready = head_quad && head_status == HIT;

  // Tag table

  logic              transfer_valid;
  logic              transfer_dirty;
  logic [TAG_W-1:0]  transfer_tag;
  logic              clean;
  logic [SLOTS-1:0]  dirty_slots;

  tag_table u_tags (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .lookup_row(lookup_row),
    .lookup_column(lookup_column),
    .lookup_valid(lookup_valid),
    .lookup_replacing(lookup_replacing),
    .lookup_tag(lookup_tag),
    .hit(lookup_counted),
    .claim(lookup_claim),
    .transfer_select(transfer_select),
    .transfer_valid(transfer_valid),
    .transfer_dirty(transfer_dirty),
    .transfer_tag(transfer_tag),
    .clean(clean),
    .fill_done(fill_done),
    .fill_tag(transfer_fill_tag),
    .fill_hit(fill_hit),
    .fill_claim(fill_claim),
    .dirty_slots(dirty_slots)
  );

  // Schedule

  logic [BANKS-1:0]       read_allowed;
  logic [BANKS-1:0]       fill_allowed;
  logic [BANKS-1:0]       bank_read;
  logic [BANKS-1:0]       bank_fill;
  logic                   issue_quad;
  logic                   issue_token;
  logic                   issue_evict;
  logic                   collector_available;
  logic                   evict_available;
  logic                   evict_request;
  logic [3:0]             evict_word;
  logic [1:0]             evict_bank;
  logic [BANK_ADDR_W-1:0] evict_address;
  logic                   fill_request;
  logic                   fill_insert;
  logic [1:0]             fill_bank;
  logic [BANK_ADDR_W-1:0] fill_address;
  logic                   flush_pop;
  logic                   issue_payload;
  logic [BANK_ADDR_W-1:0] read_address;

  logic [COUNT_W-1:0]     buffer_used_next [BANKS];
  logic [BANKS-1:0]       write_arriving;
  logic [BANKS-1:0]       write_selected;
  logic [BANK_ADDR_W-1:0] arrive_address [BANKS];
  logic [WORD_W-1:0]      arrive_data [BANKS];

  logic                   fill_queue_valid;
  logic [3:0]             fill_queue_index;
  logic [WORD_W-1:0]      fill_queue_data;

  logic [1:0]             s5_kind;
  logic [BANK_ADDR_W-1:0] s5_address;
  logic                   s5_quad;
  logic                   s5_token;
  logic [1:0]             s6_kind;
  logic                   s6_quad;
  logic                   s6_read;
  logic [1:0]             s6_bank;
  logic [BANK_ADDR_W-1:0] s6_address;
  logic [1:0]             s7_kind;
  logic [1:0]             s7_bank;
  logic [BANK_ADDR_W-1:0] s7_address;
  logic                   s7_quad;
  logic                   s7_evict;

  logic                   wb_valid;
  logic [1:0]             wb_bank;
  logic [BANK_ADDR_W-1:0] wb_address;
  logic [WORD_W-1:0]      wb_data;

  // Find banks that can take a read or a fill word
  // A read leaves no drain cycle, so it is refused when a write arriving now would overfill the buffer. The word a
  // bank is writing sits in its port register, not in the buffer, so no later edge can overflow. Both tests are
  // registered from the next buffer fill and the next arriving write, so the issue decision starts from flops.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!reset_n) begin
        read_allowed[b] <= 1'b1;
        fill_allowed[b] <= 1'b1;
      end else begin
        read_allowed[b] <= 32'(buffer_used_next[b]) + 32'(s7_quad && s7_bank == 2'(b)) <= WB_ENTRIES;
        fill_allowed[b] <= 32'(buffer_used_next[b]) < WB_ENTRIES && !(s7_quad && s7_bank == 2'(b));
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_selected[b] = wb_valid && wb_bank == 2'(b);
      arrive_address[b] = write_selected[b] ? wb_address : fill_address;
      arrive_data[b] = write_selected[b] ? wb_data : fill_queue_data;
    end
  end

  assign fill_bank = {fill_queue_index[2], fill_queue_index[0]};
  assign fill_address = {transfer_slot, fill_queue_index[3], fill_queue_index[1]};

  bank_scheduler u_scheduler (
    .head_ready(head_ready),
    .head_token(head_token),
    .head_bank(head_bank),
    .collector_available(collector_available),
    .evict_request(evict_request),
    .evict_bank(evict_bank),
    .evict_available(evict_available),
    .fill_request(fill_request),
    .fill_bank(fill_bank),
    .read_allowed(read_allowed),
    .fill_allowed(fill_allowed),
    .issue_quad(issue_quad),
    .issue_token(issue_token),
    .issue_evict(issue_evict),
    .fill_insert(fill_insert),
    .bank_read(bank_read),
    .bank_fill(bank_fill)
  );

  assign head_pop = issue_quad || issue_token || flush_pop;
  assign issue_payload = issue_quad || issue_token;
  assign read_address = issue_evict ? evict_address : head_address;

  credit_counter #(.CREDITS(16)) u_collector_credits (
    .clk(clk),
    .rst_n(reset_n),
    .take(issue_quad),
    .give(collector_credit),
    .available(collector_available)
  );

  // Fill words

  fill_queue u_fill_queue (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .push(fill_valid),
    .push_index(fill_index),
    .push_data(fill_data),
    .pop(fill_insert),
    .head_valid(fill_queue_valid),
    .head_index(fill_queue_index),
    .head_data(fill_queue_data)
  );

  // Miss, evict and flush control

  logic slot_buffered [BANKS];
  logic pipeline_named;
  logic slot_quiet;

  // Wait until no quad names the slot and no buffered write does
  // A quad names its slot from its lookup as a hit until its write enters the buffer. Only the zero test of that
  // count is needed, so the queue and the stages are searched for the slot instead of counting.
  assign pipeline_named = (s5_quad && s5_address[BANK_ADDR_W-1 -: SLOT_W] == transfer_slot)
                          || (s6_quad && s6_address[BANK_ADDR_W-1 -: SLOT_W] == transfer_slot)
                          || (s7_quad && s7_address[BANK_ADDR_W-1 -: SLOT_W] == transfer_slot)
                          || (wb_valid && wb_address[BANK_ADDR_W-1 -: SLOT_W] == transfer_slot);

  always_ff @(posedge clk)
    slot_quiet <= !queue_named && !pipeline_named
                  && !(slot_buffered[0] || slot_buffered[1] || slot_buffered[2] || slot_buffered[3]);

  tile_transfer u_transfer (
    .clk(clk),
    .rst_n(reset_n),
    .claim_valid(claim_valid),
    .claim_slot(claim_slot),
    .claim_tag(claim_tag),
    .flush_head(head_flush),
    .dirty_slots(dirty_slots),
    .slot_valid(transfer_valid),
    .slot_dirty(transfer_dirty),
    .slot_tag(transfer_tag),
    .slot_quiet(slot_quiet),
    .evict_credit(evict_credit),
    .evict_issued(issue_evict),
    .evict_sent(s7_evict),
    .fill_queue_valid(fill_queue_valid),
    .fill_inserted(fill_insert),
    .slot(transfer_slot),
    .slot_select(transfer_select),
    .fill_tag(transfer_fill_tag),
    .clean(clean),
    .fill_done(fill_done),
    .evict_request(evict_request),
    .evict_available(evict_available),
    .evict_word(evict_word),
    .fill_request(fill_request),
    .flush_pop(flush_pop),
    .tr_valid(tr_valid),
    .tr_evict(tr_evict),
    .tr_fill(tr_fill),
    .tr_slot(tr_slot),
    .tr_fill_tile(tr_fill_tile),
    .tr_victim_tile(tr_victim_tile),
    .tr_flush_done(tr_flush_done)
  );

  assign evict_bank = {evict_word[2], evict_word[0]};
  assign evict_address = {transfer_slot, evict_word[3], evict_word[1]};

  // Schedule register and banks

  logic [1:0]             s5_bank;
  logic [3:0]             s5_word;
  logic [QUAD_W-1:0]      s5_data;
  logic                   s5_gated_clk;

  logic [BANKS-1:0]       bank_chip_enable;
  logic [BANKS-1:0]       bank_write_enable;
  logic [BANK_ADDR_W-1:0] bank_address [BANKS];
  logic [WORD_W-1:0]      bank_write_data [BANKS];
  logic [WORD_W-1:0]      bank_read_data [BANKS];
  logic [BANKS-1:0]       buffer_next_hit;
  logic [WORD_W-1:0]      buffer_data [BANKS];

  // Advance the schedule register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s5_kind <= OP_NONE;
    end else begin
      if (issue_evict)
        s5_kind <= OP_EVICT;
      else if (issue_quad)
        s5_kind <= OP_QUAD;
      else if (issue_token)
        s5_kind <= OP_TOKEN;
      else
        s5_kind <= OP_NONE;
    end
  end

  always_ff @(posedge clk) begin
    s5_bank <= issue_evict ? evict_bank : head_bank;
    s5_address <= read_address;
    s5_word <= evict_word;
  end

  clock_gate u_schedule_gate (
    .clk(clk),
    .enable(issue_payload),
    .test_enable(scan_en),
    .gated_clk(s5_gated_clk)
  );

  always_ff @(posedge s5_gated_clk)
    s5_data <= head_data;

  assign s5_quad = s5_kind == OP_QUAD;
  assign s5_token = s5_kind == OP_TOKEN;

  // Buffer writes and drive each bank
  for (genvar b = 0; b < BANKS; b++) begin : g_buffer
    write_buffer #(.ENTRIES(WB_ENTRIES), .COUNT_W(COUNT_W)) u_buffer (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .read(bank_read[b]),
      .read_address(read_address),
      .arriving(write_arriving[b]),
      .fill(bank_fill[b]),
      .arrive_address(arrive_address[b]),
      .arrive_data(arrive_data[b]),
      .used_next(buffer_used_next[b]),
      .next_probe_address(s5_address),
      .next_probe_hit(buffer_next_hit[b]),
      .probe_data(buffer_data[b]),
      .probe_slot(transfer_slot),
      .slot_buffered(slot_buffered[b]),
      .chip_enable(bank_chip_enable[b]),
      .write_enable(bank_write_enable[b]),
      .address(bank_address[b]),
      .write_data(bank_write_data[b])
    );
  end

  stencil_bank u_bank0 (
    .clk(clk),
    .chip_enable(bank_chip_enable[0]),
    .write_enable(bank_write_enable[0]),
    .address(bank_address[0]),
    .write_data(bank_write_data[0]),
    .read_data(bank_read_data[0])
  );

  stencil_bank u_bank1 (
    .clk(clk),
    .chip_enable(bank_chip_enable[1]),
    .write_enable(bank_write_enable[1]),
    .address(bank_address[1]),
    .write_data(bank_write_data[1]),
    .read_data(bank_read_data[1])
  );

  stencil_bank u_bank2 (
    .clk(clk),
    .chip_enable(bank_chip_enable[2]),
    .write_enable(bank_write_enable[2]),
    .address(bank_address[2]),
    .write_data(bank_write_data[2]),
    .read_data(bank_read_data[2])
  );

  stencil_bank u_bank3 (
    .clk(clk),
    .chip_enable(bank_chip_enable[3]),
    .write_enable(bank_write_enable[3]),
    .address(bank_address[3]),
    .write_data(bank_write_data[3]),
    .read_data(bank_read_data[3])
  );

  // Draw state

  logic [FACE_W-1:0] s5_face;

  // Apply tokens and read quad state at the schedule register
  // Both happen in one stage, so quads ahead of a token see the old state and quads behind it the new.
  draw_state u_draw_state (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .load(s5_token),
    .load_slot(s5_data[T_SLOT_LSB +: DRAW_SLOT_W]),
    .load_front(s5_data[T_FRONT_LSB +: FACE_W]),
    .load_back(s5_data[T_BACK_LSB +: FACE_W]),
    .read_slot(s5_data[Q_SLOT_LSB +: DRAW_SLOT_W]),
    .read_back(s5_data[Q_BACK_BIT]),
    .read_face(s5_face)
  );

  // Read stage

  logic [3:0]         s6_word;
  logic [FACE_W-1:0]  s6_face;
  logic [WORD_W-1:0]  s6_references;
  logic               s6_shader_select;
  logic [WORD_W-1:0]  s6_selected_references;
  logic [SAMPLES-1:0] s6_coverage;
  logic [SAMPLES-1:0] s6_depth_pass;
  logic               s6_gated_clk;
  logic [BANKS-1:0]   s6_bank_select;
  logic               s6_write_back_hit;
  logic               s6_buffer_hit;
  logic [WORD_W-1:0]  s6_buffer_data;
  logic [WORD_W-1:0]  s6_bank_data;
  logic               s6_forward_hit;
  logic [WORD_W-1:0]  s6_forward_data;
  logic [WORD_W-1:0]  s6_read_data;

  always_ff @(posedge clk) begin
    if (!reset_n)
      s6_kind <= OP_NONE;
    else
      s6_kind <= s5_token ? OP_NONE : s5_kind;
  end

  assign s6_quad = s6_kind == OP_QUAD;
  assign s6_read = s6_kind != OP_NONE;

  // Decide the forwarding source a cycle early
  // The quad now in the ALU stage is in the write-back register when this one reads, and the write buffers report
  // the hits they will have then, so both selects are registered here.
  always_ff @(posedge clk) begin
    s6_bank <= s5_bank;
    s6_address <= s5_address;
    s6_word <= s5_word;
    s6_bank_select <= BANKS'(1) << s5_bank;
    s6_write_back_hit <= s5_quad && s7_quad && s7_bank == s5_bank && s7_address == s5_address;
    s6_buffer_hit <= |(buffer_next_hit & (BANKS'(1) << s5_bank));
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(s5_quad),
    .test_enable(scan_en),
    .gated_clk(s6_gated_clk)
  );

  always_ff @(posedge s6_gated_clk) begin
    s6_face <= s5_face;
    s6_coverage <= s5_data[Q_COV_LSB +: SAMPLES];
    s6_depth_pass <= s5_data[Q_ZPASS_LSB +: SAMPLES];
    s6_shader_select <= s5_data[Q_REF_SEL_BIT];
    s6_references <= s5_data[Q_REF_LSB +: WORD_W];
  end

  // Pick each sample's reference a stage before the ALU
  always_comb begin
    for (int i = 0; i < SAMPLES; i++)
      s6_selected_references[8*i +: 8] = s6_shader_select ? s6_references[8*i +: 8] : s6_face[F_REF_LSB +: 8];
  end

  // Forward the newest buffered write, write-back register first
  // The write buffer also offers the word it is draining, because that write reaches the bank after this read did.
  always_comb begin
    s6_buffer_data = '0;
    s6_bank_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      s6_buffer_data = s6_buffer_data | (buffer_data[b] & {WORD_W{s6_bank_select[b]}});
      s6_bank_data = s6_bank_data | (bank_read_data[b] & {WORD_W{s6_bank_select[b]}});
    end
  end

  assign s6_forward_hit = s6_quad && (s6_write_back_hit || s6_buffer_hit);
  assign s6_forward_data = s6_write_back_hit ? wb_data : s6_buffer_data;
  assign s6_read_data = s6_forward_hit ? s6_forward_data : s6_bank_data;

  // ALU stage

  logic [3:0]             s7_word;
  logic [FACE_W-1:0]      s7_face;
  logic [WORD_W-1:0]      s7_references;
  logic [SAMPLES-1:0]     s7_coverage;
  logic [SAMPLES-1:0]     s7_depth_pass;
  logic [WORD_W-1:0]      s7_read_data;
  logic                   s6_alu_forward;
  logic                   s7_gated_clk;
  logic                   s7_data_gated_clk;
  logic [WORD_W-1:0]      alu_output;
  logic [SAMPLES-1:0]     surviving;
  logic                   wb_gated_clk;
  logic                   evict_gated_clk;

  always_ff @(posedge clk) begin
    if (!reset_n)
      s7_kind <= OP_NONE;
    else
      s7_kind <= s6_kind;
  end

  assign s7_quad = s7_kind == OP_QUAD;
  assign s7_evict = s7_kind == OP_EVICT;

  always_ff @(posedge clk) begin
    s7_bank <= s6_bank;
    s7_address <= s6_address;
    s7_word <= s6_word;
  end

  clock_gate u_alu_gate (
    .clk(clk),
    .enable(s6_quad),
    .test_enable(scan_en),
    .gated_clk(s7_gated_clk)
  );

  always_ff @(posedge s7_gated_clk) begin
    s7_face <= s6_face;
    s7_references <= s6_selected_references;
    s7_coverage <= s6_coverage;
    s7_depth_pass <= s6_depth_pass;
  end

  // Capture read data in the cycle after every read
  clock_gate u_read_data_gate (
    .clk(clk),
    .enable(s6_read),
    .test_enable(scan_en),
    .gated_clk(s7_data_gated_clk)
  );

  // Close the one-cycle loop into the read data register
  // A quad that updates the word of the quad just behind it passes its result straight into that quad's operand
  // register, so the ALU input needs no multiplexer and the select is known early in the cycle.
  assign s6_alu_forward = s6_quad && s7_quad && s7_bank == s6_bank && s7_address == s6_address;

  always_ff @(posedge s7_data_gated_clk)
    s7_read_data <= s6_alu_forward ? alu_output : s6_read_data;

  stencil_alu u_alu (
    .stored(s7_read_data),
    .references(s7_references),
    .face(s7_face),
    .coverage(s7_coverage),
    .depth_pass(s7_depth_pass),
    .updated(alu_output),
    .surviving(surviving)
  );

  // Write-back register and outputs

  // Keep a one-hot copy of the write's bank
  // The decoded form of wb_valid and wb_bank drives the wide data selects, so the write buffer controls get a
  // lightly loaded flop of their own.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wb_valid <= 1'b0;
      write_arriving <= '0;
    end else begin
      wb_valid <= s7_quad;
      for (int b = 0; b < BANKS; b++)
        write_arriving[b] <= s7_quad && s7_bank == 2'(b);
    end
  end

  always_ff @(posedge clk) begin
    wb_bank <= s7_bank;
    wb_address <= s7_address;
  end

  clock_gate u_write_back_gate (
    .clk(clk),
    .enable(s7_quad),
    .test_enable(scan_en),
    .gated_clk(wb_gated_clk)
  );

  always_ff @(posedge wb_gated_clk)
    wb_data <= alu_output;

  // Register every output
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c_valid <= 1'b0;
      ed_valid <= 1'b0;
      q_credit <= 1'b0;
      fd_credit <= 1'b0;
    end else begin
      c_valid <= s7_quad;
      ed_valid <= s7_evict;
      q_credit <= head_pop;
      fd_credit <= fill_insert;
    end
  end

  always_ff @(posedge clk) begin
    c_cov <= surviving;
    ed_index <= s7_word;
  end

  clock_gate u_evict_data_gate (
    .clk(clk),
    .enable(s7_evict),
    .test_enable(scan_en),
    .gated_clk(evict_gated_clk)
  );

  always_ff @(posedge evict_gated_clk)
    ed_data <= s7_read_data;

endmodule
