module vfu_sr_add (
  input  logic [28:0] sum,
  input  logic [5:0]  placement,
  input  logic        shift_correction,
  input  logic        beyond,
  input  logic [15:0] random,
  output logic [9:0]  window
);

  logic [71:0] placed;
  logic [45:0] aligned;
  logic [45:0] total;
  logic [5:0]  normalize_shift;
  logic [54:0] normalized;

  // random value below the rounding position, one place lower when the count was short
  assign placed = {56'd0, random} << placement;
  assign aligned = shift_correction ? placed[71:26] : placed[70:25];

  vfu_fma_adder #(
    .WIDTH (46)
  ) u_adder (
    .a         ({17'd0, sum}),
    .b         (aligned),
    .carry_in  (1'b0),
    .sum       (total),
    .carry_out ()
  );

  // normalizing shift by the anticipated position, one extra place kept below
  assign normalize_shift = placement - 6'd1;
  assign normalized = {total, 9'd0} >> normalize_shift;
  assign window = beyond ? 10'd0 : normalized[9:0];

endmodule
