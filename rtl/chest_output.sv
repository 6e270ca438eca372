// Estimate output: rounding to 12 bits, layer packing and the credit buffer.
// At one lane the layer-0 item waits for its layer-1 item, and the pair enters
// the buffer as one beat.
// Rounded beats are written into an OUTPUT_DEPTH-entry buffer, and the port
// registers load its head whenever they are empty or their beat is taken.
// est_ready drives only those registers' enables and one flop that records a
// load, and the buffer's read pointer catches up from that flop a cycle later.
module chest_output
  import chest_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic port_reset,
  input  logic reset,
  input  logic scan_en,

  input  logic estimate_valid,
  input  logic [LANES*32-1:0] estimate_data,
  input  logic estimate_last,
  input  logic estimate_layer,

  output logic est_valid,
  input  logic est_ready,
  output logic [47:0] est_data,
  output logic est_last,

  output logic credit_return,
  output logic slot_finished
);

  function automatic int index_width(input int entries);
    int width;
    width = 0;
    while ((1 << width) < entries) begin
      width++;
    end
    return width;
  endfunction

  localparam int WIDTH = 48;
  localparam int POINTER_WIDTH = index_width(OUTPUT_DEPTH);

  logic [LANES*24-1:0] rounded;
  logic [WIDTH-1:0] beat;
  logic beat_complete;
  logic stage_valid;
  logic stage_last;
  logic [WIDTH-1:0] stage_data;

  logic [WIDTH-1:0] buffer_data [OUTPUT_DEPTH];
  logic buffer_last [OUTPUT_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer_next;
  logic [POINTER_WIDTH-1:0] head;
  logic [POINTER_WIDTH:0] stored;
  logic head_valid;

  logic output_enable;
  logic popped;
  logic valid_before;
  logic last_before;
  logic reset_before;
  logic taken;
  logic unit_enable;
  logic unit_clock;

  // unit clock
  // Open while an estimate arrives, a beat waits in the stage or the buffer,
  // the port held a beat a cycle ago, or a reset has just ended. A beat at the
  // port is still counted in stored for its first cycle and is in valid_before
  // after that, so est_valid and popped need no term. With all terms low every
  // register behind the gate reloads its own value, and est_data holds the head
  // that it loaded on the last open edge. The last_before term is needed only
  // after a one-cycle reset, which can leave est_last high without est_valid.
  assign unit_enable = estimate_valid | stage_valid | (stored != '0) | valid_before | last_before | reset_before;

  chest_clock_gate u_gate_unit (
    .clk(clk),
    .enable(unit_enable),
    .reset_active(reset),
    .scan_en(scan_en),
    .clk_gated(unit_clock)
  );

  // rs(V, 4, 12) per value, lanes packed I below Q
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rounded[24*lane +: 12] = 12'(round_saturate(64'(signed'(estimate_data[32*lane +: 16])), 4, 12));
      rounded[24*lane+12 +: 12] = 12'(round_saturate(64'(signed'(estimate_data[32*lane+16 +: 16])), 4, 12));
    end
  end

  if (LANES == 2) begin : g_pack
    assign beat = rounded;
    assign beat_complete = 1'b1;
  end else begin : g_pack
    logic [23:0] layer_0;

    always_ff @(posedge unit_clock) begin
      if (estimate_valid && !estimate_layer) begin
        layer_0 <= rounded;
      end
    end

    assign beat = {rounded, layer_0};
    assign beat_complete = estimate_layer;
  end

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= estimate_valid & beat_complete;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (estimate_valid && beat_complete) begin
      stage_data <= beat;
      stage_last <= estimate_last;
    end
  end

  // buffer, whose pointers wrap by themselves at a power-of-two depth
  always_ff @(posedge unit_clock) begin
    if (stage_valid) begin
      buffer_data[write_pointer] <= stage_data;
      buffer_last[write_pointer] <= stage_last;
    end
  end

  // A beat moved to the port registers is still counted until the edge after,
  // so the head and the fill level are corrected by the popped flag. The next
  // pointer is kept ready, which keeps an adder off the read multiplexer.
  assign head = popped ? read_pointer_next : read_pointer;
  assign head_valid = stored > (POINTER_WIDTH + 1)'(popped);

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_pointer_next <= POINTER_WIDTH'(1);
      stored <= '0;
    end else begin
      if (stage_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (popped) begin
        read_pointer <= read_pointer_next;
        read_pointer_next <= read_pointer_next + 1'b1;
      end
      stored <= stored - (POINTER_WIDTH + 1)'(popped) + (POINTER_WIDTH + 1)'(stage_valid);
    end
  end

  // port registers
  // The handshake flops stay on the free clock, and est_data is gated.
  assign output_enable = est_ready | ~est_valid;

  // est_valid takes the port reset, which is up one edge before the logic's,
  // so no beat is handed over on an edge at which the unit is reset.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      est_valid <= 1'b0;
    end else if (output_enable) begin
      est_valid <= head_valid;
    end
  end

  // est_last stays low without a beat, so that no unwritten entry reaches it
  always_ff @(posedge clk) begin
    if (output_enable) begin
      est_last <= head_valid & buffer_last[head];
    end
  end

  always_ff @(posedge unit_clock) begin
    if (output_enable) begin
      est_data <= buffer_data[head];
    end
  end

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      popped <= 1'b0;
    end else begin
      popped <= output_enable & head_valid;
    end
  end

  // A beat was taken when the port held one and either loaded the next or
  // emptied, which is known one cycle later without est_ready.
  always_ff @(posedge unit_clock) begin
    if (reset) begin
      valid_before <= 1'b0;
    end else begin
      valid_before <= est_valid;
    end
  end

  always_ff @(posedge unit_clock) begin
    last_before <= est_last;
  end

  // A one-cycle reset can end while a stalled beat holds the port registers,
  // so the unit stays open one more cycle for est_data to reload its head.
  always_ff @(posedge unit_clock) begin
    reset_before <= reset;
  end

  assign taken = valid_before & (popped | ~est_valid);
  assign credit_return = taken;
  assign slot_finished = taken & last_before;

  unit_gate_closed: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !unit_enable |-> !estimate_valid && !stage_valid && !popped
                     && (!output_enable || est_data === buffer_data[head])
                     && popped == (output_enable & head_valid)
                     && valid_before == est_valid && last_before == est_last && !reset_before);

  no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(stage_valid && stored == (POINTER_WIDTH + 1)'(OUTPUT_DEPTH)));

endmodule
