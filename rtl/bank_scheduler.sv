// Bank scheduler

module bank_scheduler
  import zrop_pkg::*;
(
  input  logic             head_ready,
  input  logic             head_token,
  input  logic [1:0]       head_bank,
  input  logic             collector_available,

  input  logic             evict_request,
  input  logic [1:0]       evict_bank,
  input  logic             evict_available,

  input  logic             fill_request,
  input  logic [1:0]       fill_bank,

  input  logic [BANKS-1:0] read_allowed,
  input  logic [BANKS-1:0] fill_allowed,

  output logic             issue_quad,
  output logic             issue_token,
  output logic             issue_evict,
  output logic             fill_insert,
  output logic [BANKS-1:0] bank_read,
  output logic [BANKS-1:0] bank_fill
);

  // Give evict reads the schedule slot ahead of the head
  assign issue_evict = evict_request && evict_available && read_allowed[evict_bank];
  assign issue_quad = head_ready && !issue_evict && collector_available && read_allowed[head_bank];
  assign issue_token = head_token && !issue_evict;

  // Take a fill word where no quad write arrives
  assign fill_insert = fill_request && fill_allowed[fill_bank];

  // Mark the banks read and filled
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = (issue_evict && evict_bank == 2'(b)) || (issue_quad && head_bank == 2'(b));
      bank_fill[b] = fill_insert && fill_bank == 2'(b);
    end
  end

endmodule
