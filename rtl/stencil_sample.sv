// Stencil test and update of one sample

module stencil_sample
  import zrop_pkg::*;
(
  input  logic [7:0]        stored,
  input  logic [7:0]        reference,
  input  logic [FACE_W-1:0] face,
  input  logic              covered,
  input  logic              depth_pass,
  output logic [7:0]        updated,
  output logic              survives
);

  logic [2:0] func;
  logic [2:0] sfail_op;
  logic [2:0] zfail_op;
  logic [2:0] zpass_op;
  logic [7:0] read_mask;
  logic [7:0] write_mask;
  logic [7:0] masked_reference;
  logic [7:0] masked_stored;
  logic       less;
  logic       equal;
  logic       stencil_pass;
  logic [7:0] incremented;
  logic [7:0] decremented;
  logic [7:0] sfail_value;
  logic [7:0] zfail_value;
  logic [7:0] zpass_value;
  logic [7:0] chosen_value;
  logic [7:0] merge_mask;

  // Split the face
  assign func = face[F_FUNC_LSB +: 3];
  assign sfail_op = face[F_SFAIL_LSB +: 3];
  assign zfail_op = face[F_ZFAIL_LSB +: 3];
  assign zpass_op = face[F_ZPASS_LSB +: 3];
  assign read_mask = face[F_READ_MASK_LSB +: 8];
  assign write_mask = face[F_WRITE_MASK_LSB +: 8];

  // Compare with the reference on the left
  assign masked_reference = reference & read_mask;
  assign masked_stored = stored & read_mask;
  assign less = masked_reference < masked_stored;
  assign equal = masked_reference == masked_stored;

  always_comb begin
    unique case (func)
      FUNC_NEVER: stencil_pass = 1'b0;
      FUNC_LESS: stencil_pass = less;
      FUNC_EQUAL: stencil_pass = equal;
      FUNC_LEQUAL: stencil_pass = less | equal;
      FUNC_GREATER: stencil_pass = !less && !equal;
      FUNC_NOTEQUAL: stencil_pass = !equal;
      FUNC_GEQUAL: stencil_pass = !less;
      default: stencil_pass = 1'b1;
    endcase
  end

  // Form the three candidate values
  // Every op is evaluated before the test result is known, so the test only drives the last select.
  assign incremented = stored + 8'd1;
  assign decremented = stored - 8'd1;

  function automatic logic [7:0] apply_op(
    input logic [2:0] op,
    input logic [7:0] value,
    input logic [7:0] plus_one,
    input logic [7:0] minus_one,
    input logic [7:0] replacement
  );
    unique case (op)
      OP_KEEP: apply_op = value;
      OP_ZERO: apply_op = 8'h00;
      OP_REPLACE: apply_op = replacement;
      OP_INCR_SAT: apply_op = (value == 8'hff) ? value : plus_one;
      OP_DECR_SAT: apply_op = (value == 8'h00) ? value : minus_one;
      OP_INVERT: apply_op = ~value;
      OP_INCR_WRAP: apply_op = plus_one;
      default: apply_op = minus_one;
    endcase
  endfunction

  assign sfail_value = apply_op(sfail_op, stored, incremented, decremented, reference);
  assign zfail_value = apply_op(zfail_op, stored, incremented, decremented, reference);
  assign zpass_value = apply_op(zpass_op, stored, incremented, decremented, reference);

  // Pick by test and depth result
  always_comb begin
    if (!stencil_pass)
      chosen_value = sfail_value;
    else if (!depth_pass)
      chosen_value = zfail_value;
    else
      chosen_value = zpass_value;
  end

  // Merge under the write mask
  assign merge_mask = write_mask & {8{covered}};
  assign updated = (stored & ~merge_mask) | (chosen_value & merge_mask);
  assign survives = covered & stencil_pass & depth_pass;

endmodule
