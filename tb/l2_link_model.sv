// L2 side of the credit link

module l2_link_model
  import zrop_tb_pkg::*;
(
  input  logic         clk,
  input  logic [63:0]  seed,
  input  logic         l2_req_valid,
  input  logic         l2_req_write,
  input  logic [26:0]  l2_req_addr,
  input  logic [4:0]   l2_req_tag,
  input  logic [255:0] l2_req_data,
  output logic         l2_req_credit,
  output logic         l2_rsp_valid,
  output logic [4:0]   l2_rsp_tag,
  output logic [255:0] l2_rsp_data,
  input  logic         l2_rsp_credit,
  input  logic         l2_link_up
);

  typedef struct {
    logic [4:0]   tag;
    logic [255:0] data;
    longint       ready;
  } read_t;

  // Settings
  int latency_min = 6;
  int latency_max = 6;
  bit reorder = 0;
  longint withhold_until = 0;
  int grant_chance = 256;
  int response_chance = 256;
  int depth = 16;
  int early_faults = 0;

  // State
  logic [255:0] memory [logic [26:0]];
  read_t pending [$];
  logic [4:0] spurious [$];
  int request_credits = 0;
  int response_credits = 0;
  longint cycle = 0;
  logic [63:0] random_state = 64'h2545f4914f6cdd1d;
  bit seeded = 0;
  bit link_before = 0;
  longint link_rise = 0;

  // Early faulty responses
  // With early_faults set, each read of beat 0 to 6 arms a faulty response with the tag of the
  // next beat, which is presented two cycles after the next request credit. That is the cycle
  // before the unit presents the read of that beat when the L2 grants one credit at a time, so
  // the tag names no read the L2 has been sent. A fault whose read the L2 takes first is not sent.
  bit early_asked = 0;
  bit early_armed = 0;
  logic [4:0] early_tag;
  longint early_at = -1;
  logic [4:0] early_sent_tag;
  longint early_sent_cycle = -10;
  int early_sent = 0;
  int early_exercised = 0;

  // Counts
  int errors = 0;
  int reads = 0;
  int writes = 0;
  int responses = 0;
  int link_falls = 0;
  int dropped_reads = 0;
  int tile_reads [logic [23:0]];
  int tile_writes [logic [23:0]];

  function automatic int draw(int range);
    random_state = next_random(random_state);
    return int'(random_state[40:9] % 32'(range));
  endfunction

  function automatic logic [255:0] junk();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      random_state = next_random(random_state);
      value[32*i +: 32] = random_state[47:16];
    end
    return value;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: L2 link: %s", cycle, message);
  endfunction

  function automatic void set(int setting, int value);
    case (setting)
      L2_LATENCY_MIN: latency_min = value;
      L2_LATENCY_MAX: latency_max = value;
      L2_REORDER: reorder = value != 0;
      L2_WITHHOLD: withhold_until = cycle + longint'(value);
      L2_GRANT_CHANCE: grant_chance = value;
      L2_RESPONSE_CHANCE: response_chance = value;
      L2_DEPTH: depth = value;
      L2_EARLY_FAULTS: begin
        early_faults = value;
        early_asked = early_asked || value > 0;
        early_armed = 0;
        early_at = -1;
      end
      default: fail($sformatf("unknown setting %0d", setting));
    endcase
  endfunction

  function automatic logic [255:0] beat(logic [26:0] address);
    if (memory.exists(address))
      return memory[address];
    return l2_initial_beat(address);
  endfunction

  function automatic void inject(logic [4:0] tag);
    spurious.push_back(tag);
  endfunction

  function automatic int reads_of(logic [23:0] tile);
    return tile_reads.exists(tile) ? tile_reads[tile] : 0;
  endfunction

  function automatic int writes_of(logic [23:0] tile);
    return tile_writes.exists(tile) ? tile_writes[tile] : 0;
  endfunction

  function automatic int outstanding();
    return pending.size() + spurious.size();
  endfunction

  // +l2_trace prints every request taken and every response sent
  bit trace = 0;

  initial begin
    trace = $test$plusargs("l2_trace");
    l2_req_credit = 0;
    l2_rsp_valid = 0;
    l2_rsp_tag = 0;
    l2_rsp_data = 0;
  end

  always @(posedge clk) begin
    int ready [$];
    int pick;
    logic [4:0] expected_tag;
    bit respond;
    bit grant;
    logic [4:0] sent_tag;

    if (!seeded) begin
      random_state = seed ^ 64'h9e3779b97f4a7c15;
      seeded = 1;
    end
    cycle++;
    ready.delete();

    // Report what a falling link drops
    if (l2_link_up && !link_before)
      link_rise = cycle;
    if (!l2_link_up && link_before && cycle >= 8) begin
      link_falls++;
      dropped_reads += outstanding();
      $display("L2 link: cycle %0d, l2_link_up fell after %0d cycles, dropping %0d reads owed, %0d response and %0d request credits",
               cycle, cycle - link_rise, outstanding(), response_credits, request_credits);
    end
    link_before = l2_link_up;

    // Drop everything while the link is down
    // Nothing is judged in the first 8 cycles, because the outputs are unknown until reset acts.
    if (!l2_link_up || cycle < 8) begin
      if (l2_req_valid && cycle >= 8)
        fail("request while l2_link_up is low");
      if (l2_rsp_credit && cycle >= 8)
        fail("response credit while l2_link_up is low");
      pending.delete();
      spurious.delete();
      request_credits = 0;
      response_credits = 0;
      l2_req_credit <= 0;
      l2_rsp_valid <= 0;
      l2_rsp_tag <= 5'(draw(32));
      l2_rsp_data <= junk();
    end else begin

      // Take a request
      if (l2_req_valid && trace)
        $display("L2 link: cycle %0d, %s 0x%07h tag 0x%02h", cycle - 1, l2_req_write ? "write" : "read",
                 l2_req_addr, l2_req_tag);
      if (l2_req_valid) begin
        if (request_credits == 0)
          fail($sformatf("request to 0x%07h without a credit", l2_req_addr));
        else
          request_credits--;
        if (l2_req_write) begin
          if (l2_req_tag != 0)
            fail($sformatf("write to 0x%07h carries tag %0d", l2_req_addr, l2_req_tag));
          memory[l2_req_addr] = l2_req_data;
          writes++;
          tile_writes[l2_req_addr[26:3]] = writes_of(l2_req_addr[26:3]) + 1;
        end else begin
          expected_tag = {l2_req_addr[15], l2_req_addr[3], l2_req_addr[2:0]};
          if (l2_req_tag != expected_tag)
            fail($sformatf("read of 0x%07h carries tag 0x%02h, expected 0x%02h", l2_req_addr,
                           l2_req_tag, expected_tag));
          foreach (pending[i])
            if (pending[i].tag == l2_req_tag)
              fail($sformatf("second read with tag 0x%02h outstanding", l2_req_tag));
          // The read was presented in the cycle before this edge
          if (l2_req_tag == early_sent_tag && cycle - 1 == early_sent_cycle + 1) begin
            early_exercised++;
            $display("L2 link: cycle %0d, read with tag 0x%02h presented the cycle after the faulty response with its tag",
                     cycle - 1, l2_req_tag);
          end
          // A fault whose read is taken before it is sent would name an outstanding read
          if (l2_req_tag == early_tag) begin
            early_armed = 0;
            early_at = -1;
          end
          if (early_faults > 0 && l2_req_tag[2:0] != 3'd7) begin
            early_armed = 1;
            early_tag = {l2_req_tag[4:3], l2_req_tag[2:0] + 3'd1};
          end
          pending.push_back('{l2_req_tag, beat(l2_req_addr),
                              cycle + longint'(latency_min + draw(latency_max - latency_min + 1))});
          reads++;
          tile_reads[l2_req_addr[26:3]] = reads_of(l2_req_addr[26:3]) + 1;
        end
      end

      // Count credits of the cycle that ended
      if (l2_req_credit)
        request_credits++;
      if (l2_rsp_credit) begin
        response_credits++;
        if (response_credits > FILL_CREDITS)
          fail($sformatf("%0d response credits granted, more than %0d", response_credits,
                         FILL_CREDITS));
      end

      // Grant a request credit
      grant = cycle >= withhold_until && request_credits < depth && draw(256) < grant_chance;
      l2_req_credit <= grant;
      if (grant && early_armed) begin
        early_at = cycle + 2;
        early_armed = 0;
      end

      // Send a response
      respond = 0;
      if (cycle == early_at && early_faults > 0 && response_credits > 0) begin
        l2_rsp_tag <= early_tag;
        sent_tag = early_tag;
        l2_rsp_data <= junk();
        respond = 1;
        early_faults--;
        early_sent++;
        early_sent_tag = early_tag;
        early_sent_cycle = cycle;
        $display("L2 link: cycle %0d, faulty response with tag 0x%02h", cycle, early_tag);
      end else if (response_credits > 0 && draw(256) < response_chance) begin
        if (spurious.size() > 0) begin
          sent_tag = spurious.pop_front();
          l2_rsp_tag <= sent_tag;
          l2_rsp_data <= junk();
          respond = 1;
        end else begin
          foreach (pending[i])
            if (pending[i].ready <= cycle && (reorder || i == 0))
              ready.push_back(i);
          if (ready.size() > 0) begin
            pick = ready[reorder ? draw(ready.size()) : 0];
            l2_rsp_tag <= pending[pick].tag;
            sent_tag = pending[pick].tag;
            l2_rsp_data <= pending[pick].data;
            pending.delete(pick);
            respond = 1;
          end
        end
      end
      if (respond && trace)
        $display("L2 link: cycle %0d, response tag 0x%02h", cycle, sent_tag);
      if (respond) begin
        response_credits--;
        responses++;
      end else begin
        l2_rsp_tag <= 5'(draw(32));
        l2_rsp_data <= junk();
      end
      l2_rsp_valid <= respond;
    end
  end

endmodule
