// Port handshakes on the clock edges around each domain's reset
`timescale 1ns/1ps

module chest_reset_edges_tb #(
  parameter int LANES = 1
);

  // edges counted from a pin edge
  localparam int LastTransferEdge = 3;
  localparam int LogicResetEdge = 4;
  localparam int LogicRunEdge = 6;
  localparam int ReadyRiseEdge = 6;
  localparam int AckRiseEdge = 7;

  // A pin edge this close before edge 1 may move the counts one edge later.
  localparam real SetupWindowNs = 0.050;

  localparam int Trials = 5;
  localparam int SlotBeats = 3960;
  localparam int MaxEdges = 32;
  localparam real RegPeriodNs = 4.0;
  localparam int RegTimeout = 4000;
  localparam int EstimateTimeout = 150000;
  localparam int EstimateStall = 12;
  localparam int CycleLimit = 2000000;

  // register map
  localparam logic [11:0] AddressId = 12'h000;
  localparam logic [11:0] AddressControl = 12'h010;
  localparam logic [11:0] AddressStatus = 12'h011;
  localparam logic [11:0] AddressUnlock = 12'h013;
  localparam logic [11:0] AddressCommit = 12'h014;
  localparam logic [11:0] AddressNextDmrs = 12'h020;
  localparam logic [11:0] AddressNextPtrs = 12'h021;
  localparam logic [11:0] AddressNextScramble = 12'h022;
  localparam logic [11:0] AddressNextWeights = 12'h023;
  localparam logic [31:0] IdValue = 32'h43480003;
  localparam logic [31:0] StatusCommitError = 32'h04;
  localparam logic [31:0] StatusLocked = 32'h08;
  localparam logic [31:0] StatusCommitPending = 32'h10;

  // clocks
  real clk_period_ns = 0.941;
  real clk_high_ns;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    forever begin
      #(clk_period_ns - clk_high_ns);
      clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(RegPeriodNs / 2.0) reg_clk = ~reg_clk;
    end
  end

  // block
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic tone_valid = 1'b0;
  logic tone_ready;
  logic [63:0] tone_data = '0;
  logic tone_last = 1'b0;
  logic est_valid;
  logic est_ready = 1'b1;
  logic [47:0] est_data;
  logic est_last;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic trace_product_last;
  logic trace_rotation_load;
  logic [7:0] scan_out;

  chest dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .tone_valid          (tone_valid),
    .tone_ready          (tone_ready),
    .tone_data           (tone_data),
    .tone_last           (tone_last),
    .est_valid           (est_valid),
    .est_ready           (est_ready),
    .est_data            (est_data),
    .est_last            (est_last),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .trace_product_last  (trace_product_last),
    .trace_rotation_load (trace_rotation_load),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (8'h00),
    .scan_out            (scan_out)
  );

  // reporting
  string trial = "power-on";
  int errors = 0;
  int judged = 0;
  int cycles = 0;
  bit finished = 1'b0;

  task automatic error(input string message);
    errors++;
    $display("ERROR %0.3f ns, trial %s: %s", $realtime, trial, message);
  endtask

  // clk edges after a pin edge
  // Each rising edge is numbered from the last pin edge, and the flags below
  // hold what was sampled on it. window is 1 after a fall, 2 after a rise.
  int clk_window = 0;
  int clk_count = 0;
  realtime clk_pin_time;
  realtime clk_fall_gap;
  realtime clk_rise_gap;
  logic [MaxEdges:1] clk_fall_reset;
  logic [MaxEdges:1] clk_fall_ready;
  logic [MaxEdges:1] clk_fall_beat;
  logic [MaxEdges:1] clk_fall_valid;
  logic [MaxEdges:1] clk_fall_estimate;
  logic [MaxEdges:1] clk_rise_reset;
  logic [MaxEdges:1] clk_rise_ready;
  logic [MaxEdges:1] clk_rise_beat;

  always @(negedge rst_n) begin
    clk_window = 1;
    clk_count = 0;
    clk_pin_time = $realtime;
    clk_fall_reset = 'x;
    clk_fall_ready = 'x;
    clk_fall_beat = 'x;
    clk_fall_valid = 'x;
    clk_fall_estimate = 'x;
  end

  always @(posedge rst_n) begin
    clk_window = 2;
    clk_count = 0;
    clk_pin_time = $realtime;
    clk_rise_reset = 'x;
    clk_rise_ready = 'x;
    clk_rise_beat = 'x;
  end

  // reg_clk edges after a pin edge
  int reg_window = 0;
  int reg_count = 0;
  realtime reg_pin_time;
  realtime reg_fall_gap;
  realtime reg_rise_gap;
  logic [MaxEdges:1] reg_fall_reset;
  logic [MaxEdges:1] reg_fall_ack;
  logic [MaxEdges:1] reg_rise_reset;
  logic [MaxEdges:1] reg_rise_ack;
  int reg_rise_count = 0;

  always @(negedge reg_rst_n) begin
    reg_window = 1;
    reg_count = 0;
    reg_pin_time = $realtime;
    reg_fall_reset = 'x;
    reg_fall_ack = 'x;
  end

  always @(posedge reg_rst_n) begin
    reg_window = 2;
    reg_count = 0;
    reg_pin_time = $realtime;
    reg_rise_reset = 'x;
    reg_rise_ack = 'x;
    reg_rise_count = 0;
  end

  // checker, clk
  // The values read here are those of just before the edge, the ones the
  // block and the bench act on. Checks start once the power-on reset is seen.
  bit clk_armed = 1'b0;
  int beats_taken = 0;

  always @(posedge clk) begin
    logic in_reset;
    logic beat;
    logic estimate;

    cycles++;
    in_reset = dut.reset;
    beat = tone_valid & tone_ready;
    estimate = est_valid & est_ready;
    if (in_reset === 1'b1) begin
      clk_armed = 1'b1;
    end
    if (beat === 1'b1) begin
      beats_taken++;
    end

    if (clk_armed) begin
      if (in_reset !== 1'b0) begin
        if (beat !== 1'b0) begin
          error($sformatf("clk edge with dut.reset %b: tone_valid && tone_ready (%b, %b)", in_reset, tone_valid, tone_ready));
        end
        if (estimate !== 1'b0) begin
          error($sformatf("clk edge with dut.reset %b: est_valid && est_ready (%b, %b)", in_reset, est_valid, est_ready));
        end
        if (tone_ready !== 1'b0 && beat === 1'b0) begin
          error($sformatf("clk edge with dut.reset %b: tone_ready %b", in_reset, tone_ready));
        end
        if (est_valid !== 1'b0 && estimate === 1'b0) begin
          error($sformatf("clk edge with dut.reset %b: est_valid %b", in_reset, est_valid));
        end
      end else if ($isunknown({tone_ready, est_valid})) begin
        error($sformatf("clk edge: tone_ready %b, est_valid %b", tone_ready, est_valid));
      end
    end

    if (clk_window != 0 && clk_count < MaxEdges) begin
      clk_count++;
      if (clk_window == 1) begin
        if (clk_count == 1) begin
          clk_fall_gap = $realtime - clk_pin_time;
        end
        clk_fall_reset[clk_count] = in_reset;
        clk_fall_ready[clk_count] = tone_ready;
        clk_fall_beat[clk_count] = beat;
        clk_fall_valid[clk_count] = est_valid;
        clk_fall_estimate[clk_count] = estimate;
      end else begin
        if (clk_count == 1) begin
          clk_rise_gap = $realtime - clk_pin_time;
        end
        clk_rise_reset[clk_count] = in_reset;
        clk_rise_ready[clk_count] = tone_ready;
        clk_rise_beat[clk_count] = beat;
      end
    end

    if (cycles > CycleLimit) begin
      error($sformatf("no end after %0d clk cycles", CycleLimit));
      finish_run();
    end
  end

  // checker, reg_clk
  bit reg_armed = 1'b0;

  always @(posedge reg_clk) begin
    logic in_reset;

    in_reset = dut.reg_reset;
    if (in_reset === 1'b1) begin
      reg_armed = 1'b1;
    end
    if (reg_armed) begin
      if (in_reset !== 1'b0 && reg_ack !== 1'b0) begin
        error($sformatf("reg_clk edge with dut.reg_reset %b: reg_ack %b", in_reset, reg_ack));
      end else if (reg_ack === 1'bx || reg_ack === 1'bz) begin
        error($sformatf("reg_clk edge: reg_ack %b", reg_ack));
      end
    end

    if (reg_window != 0 && reg_count < MaxEdges) begin
      reg_count++;
      if (reg_window == 1) begin
        if (reg_count == 1) begin
          reg_fall_gap = $realtime - reg_pin_time;
        end
        reg_fall_reset[reg_count] = in_reset;
        reg_fall_ack[reg_count] = reg_ack;
      end else begin
        if (reg_count == 1) begin
          reg_rise_gap = $realtime - reg_pin_time;
        end
        reg_rise_reset[reg_count] = in_reset;
        reg_rise_ack[reg_count] = reg_ack;
        reg_rise_count = reg_count;
      end
    end
  end

  // edge counts
  function automatic int first_high(input logic [MaxEdges:1] flags);
    for (int edge_number = 1; edge_number <= MaxEdges; edge_number++) begin
      if (flags[edge_number] === 1'b1) begin
        return edge_number;
      end
    end
    return 0;
  endfunction

  function automatic int first_low(input logic [MaxEdges:1] flags);
    for (int edge_number = 1; edge_number <= MaxEdges; edge_number++) begin
      if (flags[edge_number] === 1'b0) begin
        return edge_number;
      end
    end
    return 0;
  endfunction

  function automatic int last_high(input logic [MaxEdges:1] flags);
    int found;
    found = 0;
    for (int edge_number = 1; edge_number <= MaxEdges; edge_number++) begin
      if (flags[edge_number] === 1'b1) begin
        found = edge_number;
      end
    end
    return found;
  endfunction

  // One trial's counts against the document. port is the handshake flop
  // cleared before the reset, riser the flop watched after it.
  task automatic judge(input string port, input logic [MaxEdges:1] reset_fall, input logic [MaxEdges:1] port_fall,
                       input logic [MaxEdges:1] taken_fall, input realtime fall_gap,
                       input string riser, input logic [MaxEdges:1] reset_rise, input logic [MaxEdges:1] riser_rise,
                       input realtime rise_gap, input bit at_earliest);
    int reset_edge;
    int last_edge;
    int run_edge;
    int rise_edge;
    int fall_shift;
    int rise_shift;
    int taken;
    bit fall_close;
    bit rise_close;

    reset_edge = first_high(reset_fall);
    last_edge = last_high(port_fall);
    run_edge = first_low(reset_rise);
    rise_edge = first_high(riser_rise) - 1;
    fall_close = fall_gap < SetupWindowNs;
    rise_close = rise_gap < SetupWindowNs;
    fall_shift = reset_edge - LogicResetEdge;
    rise_shift = run_edge - LogicRunEdge;
    taken = 0;
    for (int edge_number = reset_edge - 3; edge_number < reset_edge; edge_number++) begin
      if (edge_number >= 1 && taken_fall[edge_number] === 1'b1) begin
        taken++;
      end
    end

    $display("EDGES %s: fall %0d ps before edge 1, %s last high on edge %0d and low from %0d, logic reset from edge %0d, %0d taken on the 3 edges before; rise %0d ps before edge 1, logic runs from edge %0d, %s rises on edge %0d",
             trial, int'(fall_gap * 1000.0), port, last_edge, last_edge + 1, reset_edge, taken,
             int'(rise_gap * 1000.0), run_edge, riser, rise_edge);

    if (reset_edge == 0) begin
      error("the logic's reset was not seen after the pin fell");
    end else if (!(fall_shift == 0 || (fall_close && fall_shift == 1))) begin
      error($sformatf("logic reset from edge %0d, the document gives %0d", reset_edge, LogicResetEdge));
    end
    if (last_edge != LastTransferEdge + fall_shift) begin
      error($sformatf("%s last high on edge %0d, the document gives %0d", port, last_edge, LastTransferEdge + fall_shift));
    end
    if (taken == 0) begin
      error($sformatf("no %s transfer on the 3 edges before the logic's reset, so the trial proves nothing", port));
    end
    if (run_edge == 0) begin
      error("the logic's reset did not end after the pin rose");
    end else if (!(rise_shift == 0 || (rise_close && rise_shift == 1))) begin
      error($sformatf("logic runs from edge %0d, the document gives %0d", run_edge, LogicRunEdge));
    end
    if (rise_edge < 0) begin
      error($sformatf("%s did not rise within %0d edges of the pin", riser, MaxEdges));
    end else if (at_earliest && rise_edge < AckRiseEdge + rise_shift) begin
      error($sformatf("%s rises on edge %0d, the document gives %0d at the earliest", riser, rise_edge, AckRiseEdge + rise_shift));
    end else if (!at_earliest && rise_edge != ReadyRiseEdge + rise_shift) begin
      error($sformatf("%s rises on edge %0d, the document gives %0d", riser, rise_edge, ReadyRiseEdge + rise_shift));
    end
    judged++;
  endtask

  // tone source
  // A beat every cycle, with tone_last on the slot's 3,960th. Inputs change on
  // the falling edge.
  bit beat_pending = 1'b0;
  int source_count = 0;
  int restart_cycle = 0;

  function automatic logic [63:0] tone_pattern(input int index);
    logic [15:0] sample;
    sample = 16'(200 + (index % 97));
    return {sample, -sample, sample, sample};
  endfunction

  always @(posedge clk) begin
    beat_pending = tone_valid === 1'b1 && tone_ready === 1'b1;
  end

  always @(negedge clk) begin
    if (beat_pending) begin
      beat_pending = 1'b0;
      source_count = (source_count + 1) % SlotBeats;
      tone_data = tone_pattern(source_count);
      tone_last = source_count == SlotBeats - 1;
    end
  end

  // The stream stops for the write of ALIGNED and restarts at a slot boundary.
  task automatic source_stop();
    @(negedge clk);
    tone_valid = 1'b0;
    @(negedge clk);
  endtask

  task automatic source_restart();
    @(negedge clk);
    beat_pending = 1'b0;
    source_count = 0;
    restart_cycle = cycles;
    tone_data = tone_pattern(0);
    tone_last = 1'b0;
    tone_valid = 1'b1;
  endtask

  // register master
  // Inputs change on the falling edge of reg_clk, and reg_ack is sampled on
  // the rising one.
  task automatic request(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  task automatic wait_acknowledge(output bit seen);
    int waited;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < RegTimeout);
    seen = reg_ack === 1'b1;
  endtask

  task automatic release_request();
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < RegTimeout);
    if (reg_ack !== 1'b0) begin
      error($sformatf("reg_ack still %b %0d cycles after the request fell", reg_ack, RegTimeout));
    end
  endtask

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    bit seen;
    request(write, address, data);
    wait_acknowledge(seen);
    read_data = reg_rdata;
    if (!seen) begin
      error($sformatf("%s of 0x%03h not acknowledged", write ? "write" : "read", address));
    end
    release_request();
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  // settings, after power-on and every clk reset
  task automatic configure();
    logic [31:0] status;

    write_register(AddressUnlock, 32'd0);
    write_register(AddressNextDmrs, 32'h0000_0b02);
    write_register(AddressNextPtrs, 32'd0);
    write_register(AddressNextScramble, 32'h0001_0155);
    write_register(AddressNextWeights, 32'd0);
    write_register(AddressCommit, 32'd1);
    access(1'b0, AddressStatus, 32'd0, status);
    if ((status & (StatusLocked | StatusCommitError | StatusCommitPending)) !== StatusCommitPending) begin
      error($sformatf("STATUS 0x%08h after the commit, COMMIT_PENDING alone expected", status));
    end
    source_stop();
    write_register(AddressControl, 32'd1);
    source_restart();
  endtask

  // pin phases, as fractions of the clock period after a rising edge
  function automatic real phase(input int index);
    case (index % Trials)
      0: return 0.05;
      1: return 0.25;
      2: return 0.50;
      3: return 0.75;
      default: return 0.97;
    endcase
  endfunction

  function automatic int low_cycles(input int index);
    return 10 + (index * 5) / 2;
  endfunction

  task automatic pulse_clk_reset(input int index);
    @(posedge clk);
    #(phase(index) * clk_period_ns) rst_n = 1'b0;
    repeat (low_cycles(index)) @(posedge clk);
    #(phase(index + 2) * clk_period_ns) rst_n = 1'b1;
    repeat (MaxEdges) @(posedge clk);
    @(negedge clk);
  endtask

  // tone trials
  // rst_n falls in mid-intake, with a beat taken on every edge.
  task automatic tone_trial(input int index);
    trial = $sformatf("tone %0d", index + 1);
    while (source_count < 600 + 400 * index) begin
      @(negedge clk);
    end
    pulse_clk_reset(index);
    judge("tone_ready", clk_fall_reset, clk_fall_ready, clk_fall_beat, clk_fall_gap,
          "tone_ready", clk_rise_reset, clk_rise_ready, clk_rise_gap, 1'b0);
    if (first_high(clk_rise_beat) != first_high(clk_rise_ready)) begin
      error($sformatf("first beat after the rise on edge %0d, tone_ready high from edge %0d",
                      first_high(clk_rise_beat), first_high(clk_rise_ready)));
    end
    configure();
  endtask

  // estimate trials
  // A short stall of est_ready piles up beats, so that est_valid stays high
  // over the edges before the reset while the receiver takes a beat on each.
  task automatic estimate_trial(input int index);
    int waited;

    trial = $sformatf("estimate %0d", index + 1);
    waited = 0;
    while (est_valid !== 1'b1 && waited < EstimateTimeout) begin
      @(negedge clk);
      waited++;
    end
    if (est_valid !== 1'b1) begin
      error($sformatf("no estimate within %0d cycles", EstimateTimeout));
      return;
    end
    $display("%s: est_valid %0d cycles after the slot's first tone", trial, cycles - restart_cycle);
    repeat (20 + 7 * index) @(negedge clk);
    est_ready = 1'b0;
    repeat (EstimateStall) @(negedge clk);
    @(posedge clk);
    fork
      #(0.4 * clk_period_ns) est_ready = 1'b1;
      #(phase(index) * clk_period_ns) rst_n = 1'b0;
    join
    repeat (low_cycles(index)) @(posedge clk);
    #(phase(index + 2) * clk_period_ns) rst_n = 1'b1;
    repeat (MaxEdges) @(posedge clk);
    @(negedge clk);
    judge("est_valid", clk_fall_reset, clk_fall_valid, clk_fall_estimate, clk_fall_gap,
          "tone_ready", clk_rise_reset, clk_rise_ready, clk_rise_gap, 1'b0);
    configure();
  endtask

  // register trials
  // reg_rst_n falls just after reg_ack is seen, and the master holds its
  // request until its own reset, so reg_ack stays high up to the port reset.
  // After the rise it reads ID at once, then polls STATUS again from step 1.
  task automatic register_trial(input int index);
    logic [31:0] data;
    bit seen;

    trial = $sformatf("register %0d", index + 1);
    access(1'b0, AddressStatus, 32'd0, data);
    access(1'b0, AddressStatus, 32'd0, data);
    request(1'b0, AddressStatus, 32'd0);
    wait_acknowledge(seen);
    if (!seen) begin
      error("read of STATUS not acknowledged");
      return;
    end
    #(phase(index) * RegPeriodNs) reg_rst_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_req = 1'b0;
    repeat (low_cycles(index) - 6) @(posedge reg_clk);
    #(phase(index + 2) * RegPeriodNs) reg_rst_n = 1'b1;

    request(1'b0, AddressId, 32'd0);
    wait_acknowledge(seen);
    data = reg_rdata;
    if (!seen) begin
      error("read of ID after the reset not acknowledged");
    end else if (data !== IdValue) begin
      error($sformatf("ID reads 0x%08h after the reset", data));
    end
    release_request();
    access(1'b0, AddressStatus, 32'd0, data);
    while (reg_rise_count < MaxEdges) begin
      @(posedge reg_clk);
    end
    @(negedge reg_clk);
    judge("reg_ack", reg_fall_reset, reg_fall_ack, reg_fall_ack, reg_fall_gap,
          "reg_ack", reg_rise_reset, reg_rise_ack, reg_rise_gap, 1'b1);
  endtask

  // verdict
  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("run: LANES = %0d, clk period %0.3f ns, %0d cycles, %0d of %0d trials judged, %0d beats taken, %0d errors",
             LANES, clk_period_ns, cycles, judged, 3 * Trials, beats_taken, errors);
    if (errors == 0 && judged == 3 * Trials) begin
      $display("RESET EDGES PASS");
      $finish;
    end else begin
      $display("RESET EDGES FAIL");
      $fatal(1, "reset edges: %0d errors", errors);
    end
  endtask

  // sequence
  initial begin
    if (LANES != chest_pkg::DEFAULT_LANES) begin
      error($sformatf("bench set to LANES = %0d, package built with %0d", LANES, chest_pkg::DEFAULT_LANES));
    end
    $display("run: LANES = %0d; document: transfers up to edge %0d, logic reset from edge %0d, runs from edge %0d, tone_ready rises on edge %0d, reg_ack on edge %0d at the earliest",
             LANES, LastTransferEdge, LogicResetEdge, LogicRunEdge, ReadyRiseEdge, AckRiseEdge);

    // power-on, both pins low for 10 reg_clk cycles
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (10) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    configure();

    for (int index = 0; index < Trials; index++) begin
      tone_trial(index);
    end
    for (int index = 0; index < Trials; index++) begin
      register_trial(index);
    end
    for (int index = 0; index < Trials; index++) begin
      estimate_trial(index);
    end
    finish_run();
  end

endmodule
