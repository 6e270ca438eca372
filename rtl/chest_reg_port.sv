// Register port: four-phase handshake on reg_clk and its crossing into clk.
// The reg_clk side holds a request, answers ID, PORT_STATUS and unlisted
// addresses itself, and passes the rest to clk as a request level. The clk side
// serves each rising level once and answers with an acknowledge level, beside
// which the read data is held. A clk reset seen on the reg_clk side withdraws
// and reissues the request, and a reg_clk reset reaches clk as a falling level.
module chest_reg_port (
  input  logic reg_clk,
  input  logic reg_port_reset,
  input  logic reg_reset,
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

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

  localparam logic [31:0] ID_VALUE = 32'h43480003;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_RETRY,
    PORT_DONE
  } port_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_WAIT,
    CORE_ACKNOWLEDGE
  } core_state_t;

  port_state_t port_state;
  logic request;
  logic hold_write;
  logic [11:0] hold_address;
  logic [31:0] hold_data;
  logic hold_enable;
  logic held;
  logic take;
  logic request_level;
  logic acknowledge_seen;
  logic core_in_reset;
  logic core_address;
  logic [31:0] local_read_data;

  core_state_t core_state;
  logic request_seen;
  logic armed;
  logic start;
  logic acknowledge_level;
  logic [31:0] read_hold;
  logic read_enable;
  logic read_clock;
  logic [31:0] read_data;
  logic access_waits;
  logic weight_answer;

  // reg_clk side

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  // Hold registers load only while both handshake levels are low, and have no
  // reset, so that neither domain's reset can change a transfer in flight.
  assign hold_enable = port_state == PORT_IDLE & ~acknowledge_seen;

  always_ff @(posedge reg_clk) begin
    if (hold_enable) begin
      hold_write <= reg_write;
      hold_address <= reg_addr;
      hold_data <= reg_wdata;
    end
  end

  // A request is taken once the hold registers have loaded it.
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      held <= 1'b0;
    end else begin
      held <= hold_enable;
    end
  end

  assign take = port_state == PORT_IDLE & request & held & ~acknowledge_seen;

  chest_sync u_acknowledge_sync (
    .clk(reg_clk),
    .reset(reg_reset),
    .data_in(acknowledge_level),
    .data_out(acknowledge_seen)
  );

  chest_sync u_core_reset_sync (
    .clk(reg_clk),
    .reset(reg_reset),
    .data_in(reset),
    .data_out(core_in_reset)
  );

  // registers served in the core domain
  always_comb begin
    case (hold_address)
      12'h010, 12'h011, 12'h012, 12'h013, 12'h014, 12'h015: core_address = 1'b1;
      12'h020, 12'h021, 12'h022, 12'h023: core_address = 1'b1;
      12'h040, 12'h041, 12'h042: core_address = 1'b1;
      default: core_address = 1'b0;
    endcase
  end

  always_comb begin
    case (hold_address)
      12'h000: local_read_data = ID_VALUE;
      12'h001: local_read_data = {31'd0, core_in_reset};
      default: local_read_data = 32'd0;
    endcase
  end

  // A clk reset seen while the request is up withdraws it. The core side does
  // not serve a level that was already high when its reset ended, so the
  // request is raised again once the reset is over.
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      port_state <= PORT_IDLE;
      request_level <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (take) begin
            if (!core_address) begin
              port_state <= PORT_DONE;
            end else if (!core_in_reset) begin
              request_level <= 1'b1;
              port_state <= PORT_REQUEST;
            end
          end
        end
        PORT_REQUEST: begin
          if (acknowledge_seen) begin
            port_state <= PORT_DONE;
          end else if (core_in_reset) begin
            request_level <= 1'b0;
            port_state <= PORT_RETRY;
          end
        end
        PORT_RETRY: begin
          if (!core_in_reset) begin
            port_state <= PORT_IDLE;
          end
        end
        PORT_DONE: begin
          if (!request) begin
            request_level <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // reg_ack rises with the move to PORT_DONE and falls with the move out of it.
  // It takes the port reset, which is up one edge before the logic's, so it is
  // already low on the first edge at which the port's logic is reset.
  always_ff @(posedge reg_clk) begin
    if (reg_port_reset) begin
      reg_ack <= 1'b0;
    end else if (port_state == PORT_IDLE) begin
      reg_ack <= take & ~core_address;
    end else if (port_state == PORT_REQUEST) begin
      reg_ack <= acknowledge_seen;
    end else if (port_state == PORT_DONE) begin
      reg_ack <= request;
    end else begin
      reg_ack <= 1'b0;
    end
  end

  // read data at the pins, zero after a write
  always_ff @(posedge reg_clk) begin
    if (take & ~core_address) begin
      reg_rdata <= hold_write ? 32'd0 : local_read_data;
    end else if (port_state == PORT_REQUEST && acknowledge_seen) begin
      reg_rdata <= hold_write ? 32'd0 : read_hold;
    end
  end

  // clk side

  // The request synchronizer keeps sampling through a clk reset, so a level
  // that was high before the reset is not taken for a new rising one after it.
  chest_sync u_request_sync (
    .clk(clk),
    .reset(1'b0),
    .data_in(request_level),
    .data_out(request_seen)
  );

  // A request is served once per rising level. Armed falls when one is taken,
  // is cleared by a clk reset, and rises once the level is seen low.
  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end else if (start) begin
      armed <= 1'b0;
    end
  end

  assign start = core_state == CORE_IDLE & request_seen & armed;
  assign weight_answer = weight_write_done | weight_write_refused;

  // A request withdrawn while its weight write waits still has the write
  // carried out, but it is not acknowledged.
  always_ff @(posedge clk) begin
    if (reset) begin
      core_state <= CORE_IDLE;
      acknowledge_level <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (start) begin
            if (access_waits) begin
              core_state <= CORE_WAIT;
            end else begin
              acknowledge_level <= 1'b1;
              core_state <= CORE_ACKNOWLEDGE;
            end
          end
        end
        CORE_WAIT: begin
          if (weight_answer) begin
            if (armed) begin
              core_state <= CORE_IDLE;
            end else begin
              acknowledge_level <= 1'b1;
              core_state <= CORE_ACKNOWLEDGE;
            end
          end
        end
        CORE_ACKNOWLEDGE: begin
          if (!request_seen) begin
            acknowledge_level <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // read data held for the crossing back
  // The gate opens on every start, writes included, because hold_write belongs
  // to the register clock domain and stays out of the enable.
  assign read_enable = start;

  chest_clock_gate u_gate_read (
    .clk(clk),
    .enable(read_enable),
    .reset_active(reset),
    .scan_en(scan_en),
    .clk_gated(read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (start & ~hold_write) begin
      read_hold <= read_data;
    end
  end

  read_gate_closed: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !read_enable |-> !(start && !hold_write));

  chest_reg_file u_reg_file (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .access(start),
    .access_write(hold_write),
    .access_address(hold_address),
    .access_write_data(hold_data),
    .read_data(read_data),
    .access_waits(access_waits),
    .slot_start(slot_start),
    .framing_error(framing_error),
    .slot_busy(slot_busy),
    .estimate_saturated(estimate_saturated),
    .saturated_count(saturated_count),
    .saturated_count_loaded(saturated_count_loaded),
    .commit_pending(commit_pending),
    .committed_dmrs0(committed_dmrs0),
    .committed_dmrs1(committed_dmrs1),
    .committed_ptrs_offset(committed_ptrs_offset),
    .committed_nid(committed_nid),
    .committed_scramble_start(committed_scramble_start),
    .committed_weight_set(committed_weight_set),
    .control_aligned(control_aligned),
    .weight_write_request(weight_write_request),
    .weight_write_address(weight_write_address),
    .weight_write_data(weight_write_data),
    .weight_write_done(weight_write_done),
    .weight_write_refused(weight_write_refused)
  );

endmodule
