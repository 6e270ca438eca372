// Core-clock registers behind the register port.
// An access arrives as a one-cycle pulse with the port's held address and data,
// which stay stable until it is acknowledged. Writes take effect at the pulse,
// and a WEIGHT_HIGH write then waits for the weight bank's answer. A commit
// checks the next-slot settings and copies them, with the first symbol's
// scrambling product, into the committed set.
// A clk reset clears WEIGHT_ADDR and WEIGHT_LOW. Until software has written
// both since that reset, a WEIGHT_HIGH write stores nothing and sets
// WEIGHT_ERROR at once, so no store is built from a reset value.
module chest_reg_file
  import chest_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic access,
  input  logic access_write,
  input  logic [11:0] access_address,
  input  logic [31:0] access_write_data,
  output logic [31:0] read_data,
  output logic access_waits,

  input  logic slot_start,
  input  logic framing_error,
  input  logic slot_busy,
  input  logic estimate_saturated,
  input  logic [17:0] saturated_count,
  input  logic saturated_count_loaded,
  output logic commit_pending,
  output logic [3:0] committed_dmrs0,
  output logic [3:0] committed_dmrs1,
  output logic [2:0] committed_ptrs_offset,
  output logic [15:0] committed_nid,
  output logic [13:0] committed_scramble_start,
  output logic [2:0] committed_weight_set,
  output logic control_aligned,

  output logic weight_write_request,
  output logic [7:0] weight_write_address,
  output logic [63:0] weight_write_data,
  input  logic weight_write_done,
  input  logic weight_write_refused
);

  localparam logic [11:0] ADDRESS_CONTROL = 12'h010;
  localparam logic [11:0] ADDRESS_STATUS = 12'h011;
  localparam logic [11:0] ADDRESS_SLOT_COUNT = 12'h012;
  localparam logic [11:0] ADDRESS_UNLOCK = 12'h013;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h014;
  localparam logic [11:0] ADDRESS_SAT_COUNT = 12'h015;
  localparam logic [11:0] ADDRESS_NEXT_DMRS = 12'h020;
  localparam logic [11:0] ADDRESS_NEXT_PTRS = 12'h021;
  localparam logic [11:0] ADDRESS_NEXT_SCRAMBLE = 12'h022;
  localparam logic [11:0] ADDRESS_NEXT_WEIGHTS = 12'h023;
  localparam logic [11:0] ADDRESS_WEIGHT_ADDR = 12'h040;
  localparam logic [11:0] ADDRESS_WEIGHT_LOW = 12'h041;
  localparam logic [11:0] ADDRESS_WEIGHT_HIGH = 12'h042;

  logic [3:0] next_dmrs0;
  logic [3:0] next_dmrs1;
  logic [2:0] next_ptrs_offset;
  logic [15:0] next_nid;
  logic [6:0] next_slot_number;
  logic [2:0] next_weight_set;
  logic [7:0] weight_address;
  logic [31:0] weight_low;
  logic [31:0] weight_high;
  logic weight_address_written;
  logic weight_low_written;
  logic weight_high_write;
  logic weight_store;
  logic weight_unwritten;
  logic [15:0] slot_count;
  logic locked;
  logic framing_flag;
  logic weight_flag;
  logic commit_flag;
  logic saturated_flag;
  logic count_new_flag;

  logic write;
  logic status_write;
  logic commit_write;
  logic settings_valid;
  logic commit_accepted;
  logic commit_refused;
  logic [10:0] symbol_term;
  logic [13:0] nid_term;
  logic [13:0] scramble_product;
  logic [13:0] scramble_start;
  logic scramble_reload;
  logic settings_enable;
  logic settings_clock;

  assign write = access & access_write;
  assign status_write = write & access_address == ADDRESS_STATUS;
  assign commit_write = write & access_address == ADDRESS_COMMIT;
  assign weight_high_write = write & access_address == ADDRESS_WEIGHT_HIGH;
  assign weight_store = weight_high_write & weight_address_written & weight_low_written;
  assign weight_unwritten = weight_high_write & ~(weight_address_written & weight_low_written);
  assign access_waits = access_write & access_address == ADDRESS_WEIGHT_HIGH & weight_address_written & weight_low_written;

  // settings clock
  // Every register behind this gate loads only under write, which needs access,
  // or under scramble_reload. The enable leaves out access_write because that
  // bit comes from the register clock domain.
  assign settings_enable = access | scramble_reload;

  chest_clock_gate u_gate_settings (
    .clk(clk),
    .enable(settings_enable),
    .reset_active(reset),
    .scan_en(scan_en),
    .clk_gated(settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    if (reset) begin
      scramble_reload <= 1'b1;
    end else begin
      scramble_reload <= access;
    end
  end

  // next-slot settings
  always_ff @(posedge settings_clock) begin
    if (reset) begin
      control_aligned <= 1'b0;
      next_dmrs0 <= 4'd0;
      next_dmrs1 <= 4'd0;
      next_ptrs_offset <= 3'd0;
      next_nid <= 16'd0;
      next_slot_number <= 7'd0;
      next_weight_set <= 3'd0;
      weight_address <= 8'd0;
      weight_low <= 32'd0;
      weight_high <= 32'd0;
      weight_address_written <= 1'b0;
      weight_low_written <= 1'b0;
    end else if (write) begin
      case (access_address)
        ADDRESS_CONTROL: begin
          control_aligned <= access_write_data[0];
        end
        ADDRESS_NEXT_DMRS: begin
          next_dmrs0 <= access_write_data[3:0];
          next_dmrs1 <= access_write_data[11:8];
        end
        ADDRESS_NEXT_PTRS: begin
          next_ptrs_offset <= access_write_data[2:0];
        end
        ADDRESS_NEXT_SCRAMBLE: begin
          next_nid <= access_write_data[15:0];
          next_slot_number <= access_write_data[22:16];
        end
        ADDRESS_NEXT_WEIGHTS: begin
          next_weight_set <= access_write_data[2:0];
        end
        ADDRESS_WEIGHT_ADDR: begin
          weight_address <= access_write_data[7:0];
          weight_address_written <= 1'b1;
        end
        ADDRESS_WEIGHT_LOW: begin
          weight_low <= access_write_data;
          weight_low_written <= 1'b1;
        end
        ADDRESS_WEIGHT_HIGH: begin
          weight_high <= access_write_data;
        end
        default: begin
        end
      endcase
    end
  end

  // Product (14 ns + 1)(2 nid + 1) mod 2^14 for symbol 0's c_init, so that the
  // first tone's pilot needs no multiplier. It gets a register of its own, which
  // has settled long before a commit: that is always a later register transfer.
  assign symbol_term = 11'(14 * 11'(next_slot_number) + 1);
  assign nid_term = {next_nid[12:0], 1'b1};

  assign scramble_product = 14'(14'(symbol_term) * nid_term);

  // The product is loaded in reset and one edge after each access or reset, so
  // it follows every change of next_nid and next_slot_number one edge later, as
  // a register loaded on every edge would from the first reset on. Any other
  // edge would reload the value it holds. The load enable keeps that from being
  // a state invariant, which a start without reset does not meet.
  always_ff @(posedge settings_clock) begin
    if (reset | scramble_reload) begin
      scramble_start <= scramble_product;
    end
  end

  // commit
  assign settings_valid = next_dmrs0 < next_dmrs1 && next_dmrs1 <= 4'(SYMBOLS - 1) && next_ptrs_offset <= 3'd5
                        && next_slot_number <= 7'd79;
  assign commit_accepted = commit_write & ~locked & settings_valid;
  assign commit_refused = commit_write & ~commit_accepted;

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_pending <= 1'b0;
    end else if (commit_accepted) begin
      commit_pending <= 1'b1;
    end else if (commit_refused | slot_start) begin
      commit_pending <= 1'b0;
    end
  end

  always_ff @(posedge settings_clock) begin
    if (commit_accepted) begin
      committed_dmrs0 <= next_dmrs0;
      committed_dmrs1 <= next_dmrs1;
      committed_ptrs_offset <= next_ptrs_offset;
      committed_nid <= next_nid;
      committed_scramble_start <= scramble_start;
      committed_weight_set <= next_weight_set;
    end
  end

  // lock
  always_ff @(posedge settings_clock) begin
    if (reset) begin
      locked <= 1'b1;
    end else if (write & access_address == ADDRESS_UNLOCK) begin
      locked <= 1'b0;
    end
  end

  // status and slot count
  always_ff @(posedge clk) begin
    if (reset) begin
      framing_flag <= 1'b0;
      weight_flag <= 1'b0;
      commit_flag <= 1'b0;
      saturated_flag <= 1'b0;
      count_new_flag <= 1'b0;
      slot_count <= 16'd0;
    end else begin
      framing_flag <= framing_error | (framing_flag & ~(status_write & access_write_data[0]));
      weight_flag <= weight_write_refused | weight_unwritten | (weight_flag & ~(status_write & access_write_data[1]));
      commit_flag <= commit_refused | (commit_flag & ~(status_write & access_write_data[2]));
      saturated_flag <= estimate_saturated | (saturated_flag & ~(status_write & access_write_data[6]));
      count_new_flag <= saturated_count_loaded | (count_new_flag & ~(status_write & access_write_data[7]));
      if (slot_start) begin
        slot_count <= slot_count + 16'd1;
      end
    end
  end

  settings_gate_closed: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !settings_enable |-> !write && !commit_accepted && !scramble_reload && scramble_reload == access);

  // A saturated value wins over a write of 1 to bit 6 in the same cycle.
  saturation_kept: assert property (@(posedge clk) disable iff (reset !== 1'b0) estimate_saturated |=> saturated_flag);

  // A load of SAT_COUNT wins over a write of 1 to bit 7 in the same cycle.
  count_new_kept: assert property (@(posedge clk) disable iff (reset !== 1'b0) saturated_count_loaded |=> count_new_flag);

  // weight word
  always_ff @(posedge clk) begin
    if (reset) begin
      weight_write_request <= 1'b0;
    end else if (weight_store) begin
      weight_write_request <= 1'b1;
    end else if (weight_write_done | weight_write_refused) begin
      weight_write_request <= 1'b0;
    end
  end

  assign weight_write_address = weight_address;
  assign weight_write_data = {weight_high, weight_low};

  // read data
  always_comb begin
    read_data = 32'd0;
    case (access_address)
      ADDRESS_CONTROL: read_data[0] = control_aligned;
      ADDRESS_STATUS: read_data[7:0] = {count_new_flag, saturated_flag, slot_busy, commit_pending, locked, commit_flag, weight_flag, framing_flag};
      ADDRESS_SLOT_COUNT: read_data[15:0] = slot_count;
      ADDRESS_SAT_COUNT: read_data[17:0] = saturated_count;
      ADDRESS_NEXT_DMRS: read_data[11:0] = {next_dmrs1, 4'd0, next_dmrs0};
      ADDRESS_NEXT_PTRS: read_data[2:0] = next_ptrs_offset;
      ADDRESS_NEXT_SCRAMBLE: read_data[22:0] = {next_slot_number, next_nid};
      ADDRESS_NEXT_WEIGHTS: read_data[2:0] = next_weight_set;
      ADDRESS_WEIGHT_ADDR: read_data[7:0] = weight_address;
      ADDRESS_WEIGHT_LOW: read_data = weight_low;
      ADDRESS_WEIGHT_HIGH: read_data = weight_high;
      default: read_data = 32'd0;
    endcase
  end

endmodule
