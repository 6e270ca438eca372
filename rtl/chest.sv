// Dioptase-CHEST channel estimator, top level
module chest
  import chest_pkg::*;
#(
  parameter int LANES = DEFAULT_LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,

  // tone stream
  input  logic tone_valid,
  output logic tone_ready,
  input  logic [63:0] tone_data,
  input  logic tone_last,

  // estimate stream
  output logic est_valid,
  input  logic est_ready,
  output logic [47:0] est_data,
  output logic est_last,

  // register port
  input  logic reg_req,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // phase monitor
  output logic trace_product_last,
  output logic trace_rotation_load,

  // test
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // resets
  // Each domain's port handshake flops take its port reset, which asserts one
  // edge before the logic's reset and releases with it.
  logic port_reset;
  logic reset;
  logic reg_port_reset;
  logic reg_reset;

  chest_reset_sync u_reset_sync (
    .clk(clk),
    .reset_pin_n(rst_n),
    .test_mode(test_mode),
    .port_reset(port_reset),
    .reset(reset)
  );

  chest_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .reset_pin_n(reg_rst_n),
    .test_mode(test_mode),
    .port_reset(reg_port_reset),
    .reset(reg_reset)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // settings and intake
  logic commit_pending;
  logic [3:0] committed_dmrs0;
  logic [3:0] committed_dmrs1;
  logic [2:0] committed_ptrs_offset;
  logic [15:0] committed_nid;
  logic [13:0] committed_scramble_start;
  logic [2:0] committed_weight_set;
  logic control_aligned;
  logic slot_start;
  logic framing_error;
  logic slot_busy;
  logic [3:0] active_dmrs0;
  logic [3:0] active_dmrs1;
  logic [2:0] active_ptrs_offset;
  logic [2:0] active_weight_set;
  logic [7:0] dmrs_write_enable;
  logic [7:0] dmrs_write_address;
  logic [127:0] dmrs_write_data_chain0;
  logic [127:0] dmrs_write_data_chain1;
  logic ptrs_write_enable;
  logic [7:0] ptrs_write_address;
  logic [255:0] ptrs_write_data;
  logic intake_done;
  logic slot_dropped;
  logic slot_finished;

  // weights
  logic weight_write_request;
  logic [7:0] weight_write_address;
  logic [63:0] weight_write_data;
  logic weight_write_done;
  logic weight_write_refused;
  logic weight_sram_enable;
  logic weight_sram_write;
  logic [7:0] weight_sram_address;
  logic [63:0] weight_sram_write_data;
  logic [63:0] weight_sram_read_data;
  logic [FREQUENCY_ROWS*40-1:0] frequency_weights;
  logic [SYMBOLS*20-1:0] time_weights;
  logic weights_valid;

  // SRAM ports
  logic [7:0] dmrs_enable;
  logic [7:0] dmrs_write;
  logic [7:0][7:0] dmrs_address;
  logic [7:0][127:0] dmrs_read_data;
  logic ptrs_enable;
  logic ptrs_write;
  logic [7:0] ptrs_address;
  logic [255:0] ptrs_data;
  logic [255:0] ptrs_read_data;
  logic [255:0] filter_write_data;

  // clock gates
  logic gate_wiener;
  logic gate_derotator;
  logic gate_time_interp;
  logic gate_phase_estimator;
  logic gate_rotation;
  logic clk_wiener;
  logic clk_derotator;
  logic clk_time_interp;
  logic clk_phase_estimator;
  logic clk_rotation;

  // datapath controls
  logic filter_pass;
  logic [LANES-1:0][1:0] select_offset;
  logic [LANES-1:0][3:0] select_row;
  logic [LANES-1:0] select_from_read;
  logic [LANES-1:0] window_load;
  logic select_chain;
  logic window_chain;
  logic select_layer;
  logic [1:0] hold_taps;
  logic [1:0] hold_sums;
  logic [1:0] hold_derotated;
  logic joint;
  logic tone_odd;
  logic hold_load;
  logic derotate_chain;
  logic derotate_layer;
  logic [3:0] weight_symbol;
  logic fixed_weights;
  logic phase_load;
  logic raw_load;
  logic [1:0] pilot_tone;
  logic pilot_layer;
  logic product_load;
  logic product_valid;
  logic product_first;
  logic product_last;
  logic product_chain;
  logic [3:0] product_symbol;
  logic [3:0] table_symbol;
  logic table_chain;
  logic angle_clear;
  logic neighbor_load;
  logic neighbor_difference;
  logic neighbor_both;
  logic neighbor_any;
  logic phase_write;
  logic rotation_start;
  logic rotation_negate;
  logic [3:0] init_load;
  logic init_from_cordic;
  logic update_written;
  logic credit_return;
  logic estimate_valid;
  logic estimate_last;
  logic estimate_layer;
  logic estimate_saturated;
  logic [17:0] saturated_count;
  logic saturated_count_loaded;

  // datapath values
  logic [LANES-1:0][1:0][31:0] filtered;
  logic [LANES-1:0][1:0][31:0] derotated;
  logic [1:0][1:0][31:0] rotation;
  logic [3:0] rotation_load;
  logic [31:0] rotation_value;
  logic [31:0] cordic_rotation;
  logic [LANES-1:0][31:0] pilot;
  logic [LANES-1:0][1:0][32:0] product_sum;
  logic [LANES*32-1:0] estimate_data;
  logic [5:0] stage_load;
  logic start_flip;
  logic [11:0] direction;
  logic result_load;
  logic result_vector;
  logic result_chain;
  logic estimator_busy;
  logic update_busy;

  chest_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_port_reset(reg_port_reset),
    .reg_reset(reg_reset),
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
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

  chest_descrambler u_descrambler (
    .clk(clk),
    .port_reset(port_reset),
    .reset(reset),
    .scan_en(scan_en),
    .tone_valid(tone_valid),
    .tone_data(tone_data),
    .tone_last(tone_last),
    .tone_ready(tone_ready),
    .commit_pending(commit_pending),
    .committed_dmrs0(committed_dmrs0),
    .committed_dmrs1(committed_dmrs1),
    .committed_ptrs_offset(committed_ptrs_offset),
    .committed_nid(committed_nid),
    .committed_scramble_start(committed_scramble_start),
    .committed_weight_set(committed_weight_set),
    .control_aligned(control_aligned),
    .slot_start(slot_start),
    .framing_error(framing_error),
    .slot_busy(slot_busy),
    .active_dmrs0(active_dmrs0),
    .active_dmrs1(active_dmrs1),
    .active_ptrs_offset(active_ptrs_offset),
    .active_weight_set(active_weight_set),
    .dmrs_write_enable(dmrs_write_enable),
    .dmrs_write_address(dmrs_write_address),
    .dmrs_write_data_chain0(dmrs_write_data_chain0),
    .dmrs_write_data_chain1(dmrs_write_data_chain1),
    .ptrs_write_enable(ptrs_write_enable),
    .ptrs_write_address(ptrs_write_address),
    .ptrs_write_data(ptrs_write_data),
    .intake_done(intake_done),
    .slot_dropped(slot_dropped),
    .slot_finished(slot_finished)
  );

  chest_saturation #(
    .LANES(LANES)
  ) u_saturation (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .estimate_valid(estimate_valid),
    .estimate_data(estimate_data),
    .estimate_last(estimate_last),
    .estimate_layer(estimate_layer),
    .saturated(estimate_saturated),
    .saturated_count(saturated_count),
    .count_loaded(saturated_count_loaded)
  );

  chest_weight_bank u_weight_bank (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .slot_start(slot_start),
    .slot_busy(slot_busy),
    .active_weight_set(active_weight_set),
    .weight_write_request(weight_write_request),
    .weight_write_address(weight_write_address),
    .weight_write_data(weight_write_data),
    .weight_write_done(weight_write_done),
    .weight_write_refused(weight_write_refused),
    .sram_enable(weight_sram_enable),
    .sram_write(weight_sram_write),
    .sram_address(weight_sram_address),
    .sram_write_data(weight_sram_write_data),
    .sram_read_data(weight_sram_read_data),
    .frequency_weights(frequency_weights),
    .time_weights(time_weights),
    .weights_valid(weights_valid)
  );

  chest_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk),
    .port_reset(port_reset),
    .reset(reset),
    .scan_en(scan_en),
    .intake_done(intake_done),
    .weights_valid(weights_valid),
    .time_weights(time_weights),
    .dmrs0(active_dmrs0),
    .dmrs1(active_dmrs1),
    .ptrs_offset(active_ptrs_offset),
    .dmrs_write_enable(dmrs_write_enable),
    .dmrs_write_address(dmrs_write_address),
    .ptrs_write_enable(ptrs_write_enable),
    .ptrs_write_address(ptrs_write_address),
    .ptrs_write_data(ptrs_write_data),
    .dmrs_enable(dmrs_enable),
    .dmrs_write(dmrs_write),
    .dmrs_address(dmrs_address),
    .ptrs_enable(ptrs_enable),
    .ptrs_write(ptrs_write),
    .ptrs_address(ptrs_address),
    .ptrs_data(ptrs_data),
    .filter_write_data(filter_write_data),
    .gate_wiener(gate_wiener),
    .gate_derotator(gate_derotator),
    .gate_time_interp(gate_time_interp),
    .gate_phase_estimator(gate_phase_estimator),
    .gate_rotation(gate_rotation),
    .filter_pass(filter_pass),
    .select_offset(select_offset),
    .select_row(select_row),
    .select_from_read(select_from_read),
    .window_load(window_load),
    .select_chain(select_chain),
    .window_chain(window_chain),
    .select_layer(select_layer),
    .hold_taps(hold_taps),
    .hold_sums(hold_sums),
    .joint(joint),
    .tone_odd(tone_odd),
    .hold_load(hold_load),
    .derotate_chain(derotate_chain),
    .derotate_layer(derotate_layer),
    .weight_symbol(weight_symbol),
    .fixed_weights(fixed_weights),
    .phase_load(phase_load),
    .hold_derotated(hold_derotated),
    .raw_load(raw_load),
    .pilot_tone(pilot_tone),
    .pilot_layer(pilot_layer),
    .product_valid(product_valid),
    .product_first(product_first),
    .product_last(product_last),
    .product_chain(product_chain),
    .product_symbol(product_symbol),
    .table_symbol(table_symbol),
    .table_chain(table_chain),
    .angle_clear(angle_clear),
    .neighbor_load(neighbor_load),
    .neighbor_difference(neighbor_difference),
    .neighbor_both(neighbor_both),
    .neighbor_any(neighbor_any),
    .phase_write(phase_write),
    .rotation_start(rotation_start),
    .rotation_negate(rotation_negate),
    .product_load(product_load),
    .stage_load(stage_load),
    .result_load(result_load),
    .estimator_busy(estimator_busy),
    .init_load(init_load),
    .init_from_cordic(init_from_cordic),
    .update_written(update_written),
    .update_busy(update_busy),
    .credit_return(credit_return),
    .estimate_valid(estimate_valid),
    .estimate_last(estimate_last),
    .estimate_layer(estimate_layer),
    .trace_product_last(trace_product_last),
    .trace_rotation_load(trace_rotation_load)
  );

  // one clock gate per datapath unit
  chest_clock_gate u_gate_wiener (
    .clk(clk),
    .enable(gate_wiener),
    .reset_active(reset),
    .scan_en(scan_en),
    .clk_gated(clk_wiener)
  );

  chest_clock_gate u_gate_derotator (
    .clk(clk),
    .enable(gate_derotator),
    .reset_active(reset),
    .scan_en(scan_en),
    .clk_gated(clk_derotator)
  );

  chest_clock_gate u_gate_time_interp (
    .clk(clk),
    .enable(gate_time_interp),
    .reset_active(reset),
    .scan_en(scan_en),
    .clk_gated(clk_time_interp)
  );

  chest_clock_gate u_gate_phase_estimator (
    .clk(clk),
    .enable(gate_phase_estimator),
    .reset_active(reset),
    .scan_en(scan_en),
    .clk_gated(clk_phase_estimator)
  );

  chest_clock_gate u_gate_rotation (
    .clk(clk),
    .enable(gate_rotation),
    .reset_active(reset),
    .scan_en(scan_en),
    .clk_gated(clk_rotation)
  );

  chest_wiener #(
    .LANES(LANES)
  ) u_wiener (
    .clk(clk_wiener),
    .reset(reset),
    .scan_en(scan_en),
    .filter_pass(filter_pass),
    .dmrs_enable(dmrs_enable),
    .dmrs_read_data(dmrs_read_data),
    .frequency_weights(frequency_weights),
    .select_offset(select_offset),
    .select_row(select_row),
    .select_from_read(select_from_read),
    .window_load(window_load),
    .select_chain(select_chain),
    .window_chain(window_chain),
    .select_layer(select_layer),
    .hold_taps(hold_taps),
    .hold_sums(hold_sums),
    .filtered(filtered),
    .filter_write_data(filter_write_data)
  );

  chest_derotator #(
    .LANES(LANES)
  ) u_derotator (
    .clk(clk_derotator),
    .joint(joint),
    .filtered(filtered),
    .ptrs_read_data(ptrs_read_data),
    .tone_odd(tone_odd),
    .hold_load(hold_load),
    .chain(derotate_chain),
    .layer(derotate_layer),
    .rotation_load(rotation_load),
    .rotation_value(rotation_value),
    .rotation(rotation),
    .derotated(derotated)
  );

  chest_time_interp #(
    .LANES(LANES)
  ) u_time_interp (
    .clk(clk_time_interp),
    .joint(joint),
    .derotated(derotated),
    .time_weights(time_weights),
    .weight_symbol(weight_symbol),
    .fixed_weights(fixed_weights),
    .hold_derotated(hold_derotated),
    .phase_load(phase_load),
    .cordic_rotation(cordic_rotation),
    .pilot(pilot),
    .product_sum(product_sum),
    .estimate_data(estimate_data)
  );

  chest_phase_estimator #(
    .LANES(LANES)
  ) u_phase_estimator (
    .clk(clk_phase_estimator),
    .reset(reset),
    .ptrs_read_data(ptrs_read_data),
    .raw_load(raw_load),
    .pilot_tone(pilot_tone),
    .pilot_layer(pilot_layer),
    .pilot(pilot),
    .product_sum(product_sum),
    .product_load(product_load),
    .product_valid(product_valid),
    .product_first(product_first),
    .product_last(product_last),
    .product_chain(product_chain),
    .product_symbol(product_symbol),
    .table_symbol(table_symbol),
    .table_chain(table_chain),
    .dmrs0(active_dmrs0),
    .dmrs1(active_dmrs1),
    .angle_clear(angle_clear),
    .neighbor_load(neighbor_load),
    .neighbor_difference(neighbor_difference),
    .neighbor_both(neighbor_both),
    .neighbor_any(neighbor_any),
    .phase_write(phase_write),
    .rotation_start(rotation_start),
    .rotation_negate(rotation_negate),
    .stage_load(stage_load),
    .start_flip(start_flip),
    .direction(direction),
    .result_load(result_load),
    .result_vector(result_vector),
    .result_chain(result_chain),
    .busy(estimator_busy)
  );

  chest_rotation u_rotation (
    .clk(clk_rotation),
    .reset(reset),
    .stage_load(stage_load),
    .start_flip(start_flip),
    .direction(direction),
    .result_load(result_load),
    .result_vector(result_vector),
    .result_chain(result_chain),
    .rotation(rotation),
    .init_load(init_load),
    .init_from_cordic(init_from_cordic),
    .rotation_load(rotation_load),
    .rotation_value(rotation_value),
    .cordic_rotation(cordic_rotation),
    .update_written(update_written),
    .update_busy(update_busy)
  );

  chest_output #(
    .LANES(LANES)
  ) u_output (
    .clk(clk),
    .port_reset(port_reset),
    .reset(reset),
    .scan_en(scan_en),
    .estimate_valid(estimate_valid),
    .estimate_data(estimate_data),
    .estimate_last(estimate_last),
    .estimate_layer(estimate_layer),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_data(est_data),
    .est_last(est_last),
    .credit_return(credit_return),
    .slot_finished(slot_finished)
  );

  // raw DM-RS estimates, one SRAM per layer, chain and DM-RS symbol
  chest_sram_256x128 u_sram_dmrs_l0_c0_d0 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(dmrs_enable[0]),
    .write(dmrs_write[0]),
    .address(dmrs_address[0]),
    .write_data(dmrs_write_data_chain0),
    .read_data(dmrs_read_data[0])
  );

  chest_sram_256x128 u_sram_dmrs_l0_c0_d1 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(dmrs_enable[1]),
    .write(dmrs_write[1]),
    .address(dmrs_address[1]),
    .write_data(dmrs_write_data_chain0),
    .read_data(dmrs_read_data[1])
  );

  chest_sram_256x128 u_sram_dmrs_l0_c1_d0 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(dmrs_enable[2]),
    .write(dmrs_write[2]),
    .address(dmrs_address[2]),
    .write_data(dmrs_write_data_chain1),
    .read_data(dmrs_read_data[2])
  );

  chest_sram_256x128 u_sram_dmrs_l0_c1_d1 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(dmrs_enable[3]),
    .write(dmrs_write[3]),
    .address(dmrs_address[3]),
    .write_data(dmrs_write_data_chain1),
    .read_data(dmrs_read_data[3])
  );

  chest_sram_256x128 u_sram_dmrs_l1_c0_d0 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(dmrs_enable[4]),
    .write(dmrs_write[4]),
    .address(dmrs_address[4]),
    .write_data(dmrs_write_data_chain0),
    .read_data(dmrs_read_data[4])
  );

  chest_sram_256x128 u_sram_dmrs_l1_c0_d1 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(dmrs_enable[5]),
    .write(dmrs_write[5]),
    .address(dmrs_address[5]),
    .write_data(dmrs_write_data_chain0),
    .read_data(dmrs_read_data[5])
  );

  chest_sram_256x128 u_sram_dmrs_l1_c1_d0 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(dmrs_enable[6]),
    .write(dmrs_write[6]),
    .address(dmrs_address[6]),
    .write_data(dmrs_write_data_chain1),
    .read_data(dmrs_read_data[6])
  );

  chest_sram_256x128 u_sram_dmrs_l1_c1_d1 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(dmrs_enable[7]),
    .write(dmrs_write[7]),
    .address(dmrs_address[7]),
    .write_data(dmrs_write_data_chain1),
    .read_data(dmrs_read_data[7])
  );

  // raw PT-RS estimates and filtered values
  chest_sram_256x256 u_sram_ptrs (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(ptrs_enable),
    .write(ptrs_write),
    .address(ptrs_address),
    .write_data(ptrs_data),
    .read_data(ptrs_read_data)
  );

  // weight sets
  chest_sram_256x64 u_sram_weight (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(weight_sram_enable),
    .write(weight_sram_write),
    .address(weight_sram_address),
    .write_data(weight_sram_write_data),
    .read_data(weight_sram_read_data)
  );

endmodule
