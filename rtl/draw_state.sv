// Draw state slots

module draw_state
  import zrop_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   load,
  input  logic [DRAW_SLOT_W-1:0] load_slot,
  input  logic [FACE_W-1:0]      load_front,
  input  logic [FACE_W-1:0]      load_back,
  input  logic [DRAW_SLOT_W-1:0] read_slot,
  input  logic                   read_back,
  output logic [FACE_W-1:0]      read_face
);

  logic [FACE_W-1:0] front [DRAW_SLOTS];
  logic [FACE_W-1:0] back [DRAW_SLOTS];

  // Load both faces of a slot
  always_ff @(posedge clk) begin
    for (int s = 0; s < DRAW_SLOTS; s++) begin
      if (!rst_n) begin
        front[s] <= FACE_RESET;
        back[s] <= FACE_RESET;
      end else if (load && load_slot == DRAW_SLOT_W'(s)) begin
        front[s] <= load_front;
        back[s] <= load_back;
      end
    end
  end

  // Select slot and face
  assign read_face = read_back ? back[read_slot] : front[read_slot];

endmodule
