// Pilot generator for the Gold sequence of 3GPP TS 38.211, section 5.2.1.
// Both shift registers hold 31 sequence bits and step two bits at a time, so a
// pilot is ready every beat. Each symbol starts x2 from its own c_init, and the
// Nc = 1600 steps to c(0) are one fixed GF(2) map computed at elaboration. The
// next symbol's start state is formed while the current symbol runs.
module chest_gold (
  input  logic clk,
  input  logic load_first,
  input  logic [13:0] first_product,
  input  logic [15:0] first_nid,
  input  logic [15:0] slot_nid,
  input  logic next_symbol,
  input  logic advance,
  output logic [1:0] pilot
);

  localparam int LENGTH = 31;
  localparam int OFFSET = 1600;

  // x1 after the offset, from x1(0) = 1 and the rest 0
  function automatic logic [LENGTH-1:0] x1_after_offset();
    logic [LENGTH-1:0] state;
    state = LENGTH'(1);
    for (int step = 0; step < OFFSET; step++) begin
      state = {state[3] ^ state[0], state[LENGTH-1:1]};
    end
    return state;
  endfunction

  // Row k of the x2 jump holds which bits of c_init sum to x2(1600 + k). Every
  // sequence bit is tracked as such a mask, and the recurrence acts on masks.
  function automatic logic [LENGTH*LENGTH-1:0] x2_jump_rows();
    logic [LENGTH*LENGTH-1:0] window;
    logic [LENGTH-1:0] newest;
    for (int bit_index = 0; bit_index < LENGTH; bit_index++) begin
      window[bit_index*LENGTH +: LENGTH] = LENGTH'(1) << bit_index;
    end
    for (int step = 0; step < OFFSET; step++) begin
      newest = window[3*LENGTH +: LENGTH] ^ window[2*LENGTH +: LENGTH]
             ^ window[LENGTH +: LENGTH] ^ window[0 +: LENGTH];
      window = {newest, window[LENGTH*LENGTH-1:LENGTH]};
    end
    return window;
  endfunction

  localparam logic [LENGTH-1:0] X1_START = x1_after_offset();
  localparam logic [LENGTH*LENGTH-1:0] X2_JUMP = x2_jump_rows();

  function automatic logic [LENGTH-1:0] jump(input logic [LENGTH-1:0] seed);
    logic [LENGTH-1:0] result;
    for (int row = 0; row < LENGTH; row++) begin
      result[row] = ^(X2_JUMP[row*LENGTH +: LENGTH] & seed);
    end
    return result;
  endfunction

  // two steps of each recurrence
  function automatic logic [LENGTH-1:0] step_x1(input logic [LENGTH-1:0] state);
    return {state[4] ^ state[1], state[3] ^ state[0], state[LENGTH-1:2]};
  endfunction

  function automatic logic [LENGTH-1:0] step_x2(input logic [LENGTH-1:0] state);
    return {state[4] ^ state[3] ^ state[2] ^ state[1],
            state[3] ^ state[2] ^ state[1] ^ state[0],
            state[LENGTH-1:2]};
  endfunction

  logic [13:0] product;
  logic [13:0] increment;
  logic [13:0] product_next;
  logic [LENGTH-1:0] seed;
  logic [LENGTH-1:0] jumped;
  logic [LENGTH-1:0] next_x2;
  logic [LENGTH-1:0] x1;
  logic [LENGTH-1:0] x2;

  // c_init = 2^17 * product + 2 * nid, with the product taken mod 2^14
  assign increment = {slot_nid[12:0], 1'b1};
  assign product_next = product + increment;
  assign seed = load_first ? {first_product, first_nid, 1'b0} : {product_next, slot_nid, 1'b0};
  assign jumped = jump(seed);

  // next symbol's start, ready long before its first beat
  always_ff @(posedge clk) begin
    next_x2 <= jumped;
  end

  // Sequence registers. The pilot, c(2j) in bit 0 and c(2j+1) in bit 1, is
  // registered beside them because it steers both chains' estimates.
  always_ff @(posedge clk) begin
    if (load_first) begin
      product <= first_product;
      x1 <= X1_START;
      x2 <= jumped;
      pilot <= X1_START[1:0] ^ jumped[1:0];
    end else if (next_symbol) begin
      product <= product_next;
      x1 <= X1_START;
      x2 <= next_x2;
      pilot <= X1_START[1:0] ^ next_x2[1:0];
    end else if (advance) begin
      x1 <= step_x1(x1);
      x2 <= step_x2(x2);
      pilot <= x1[3:2] ^ x2[3:2];
    end
  end

endmodule
