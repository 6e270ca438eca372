// Reset bench, run in four states, for unknown control outputs after reset
`timescale 1ns/1ps

module chest_reset_tb;

  localparam real ClkPeriodNs = 0.941;
  localparam real RegPeriodNs = 4.0;
  localparam int ResetCycles = 12;
  localparam int EntryEdges = 3;
  localparam int MinimumResetCycles = 8;
  localparam int ReleaseEdges = 4;
  localparam int SettleCycles = 64;
  localparam int ErrorLimit = 20;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic tone_valid = 1'b0;
  wire tone_ready;
  logic [63:0] tone_data = '0;
  logic tone_last = 1'b0;
  wire est_valid;
  logic est_ready = 1'b0;
  wire [47:0] est_data;
  wire est_last;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire trace_product_last;
  wire trace_rotation_load;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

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
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Clocks
  initial begin
    forever begin
      #(ClkPeriodNs / 2.0) clk = ~clk;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(RegPeriodNs / 2.0) reg_clk = ~reg_clk;
    end
  end

  // Edges since each pin last changed
  int clk_edges = 0;
  int reg_edges = 0;
  int errors = 0;
  logic clk_pin_seen = 1'b0;
  logic reg_pin_seen = 1'b0;

  always @(posedge clk) begin
    clk_edges++;
  end

  always @(posedge reg_clk) begin
    reg_edges++;
  end

  // Resets
  // Both pins fall just after time zero so that the synchronizers see an
  // edge, and each is held for ResetCycles of its own clock.
  initial begin
    #0.1;
    rst_n = 1'b0;
    clk_edges = 0;
    clk_pin_seen = 1'b1;
    repeat (ResetCycles) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    clk_edges = 0;
  end

  initial begin
    #0.1;
    reg_rst_n = 1'b0;
    reg_edges = 0;
    reg_pin_seen = 1'b1;
    repeat (ResetCycles) @(posedge reg_clk);
    #0.1;
    reg_rst_n = 1'b1;
    reg_edges = 0;
  end

  task automatic fail(input string message);
    errors++;
    $display("reset check: %0.3f ns: %s", $realtime, message);
    if (errors >= ErrorLimit) begin
      $error("reset check: FAIL, stopped after %0d errors", errors);
      $finish;
    end
  endtask

  function automatic string clk_when();
    return $sformatf("at clk edge %0d after rst_n %s", clk_edges, rst_n ? "rose" : "fell");
  endfunction

  function automatic string reg_when();
    return $sformatf("at reg_clk edge %0d after reg_rst_n %s", reg_edges, reg_rst_n ? "rose" : "fell");
  endfunction

  // clk domain checks
  // Outputs are sampled at the falling edge, half a cycle after they change.
  // Handshake outputs must be low from the third edge of a reset, and every
  // control output must be known once the minimum reset length has passed.
  always @(negedge clk) begin
    if (clk_pin_seen && !rst_n && clk_edges >= EntryEdges) begin
      if (tone_ready !== 1'b0) fail($sformatf("tone_ready is %b %s", tone_ready, clk_when()));
      if (est_valid !== 1'b0) fail($sformatf("est_valid is %b %s", est_valid, clk_when()));
    end
    if (clk_pin_seen && (!rst_n && clk_edges >= MinimumResetCycles || rst_n)) begin
      if ($isunknown(tone_ready)) fail($sformatf("tone_ready is unknown %s", clk_when()));
      if ($isunknown(est_valid)) fail($sformatf("est_valid is unknown %s", clk_when()));
      if ($isunknown(est_last)) fail($sformatf("est_last is unknown %s", clk_when()));
      if ($isunknown(trace_product_last)) fail($sformatf("trace_product_last is unknown %s", clk_when()));
      if ($isunknown(trace_rotation_load)) fail($sformatf("trace_rotation_load is unknown %s", clk_when()));
    end
    if (rst_n && clk_edges == ReleaseEdges + 1) begin
      $display("clk reset released: tone_ready %b est_valid %b est_last %b trace %b%b",
               tone_ready, est_valid, est_last, trace_product_last, trace_rotation_load);
    end
  end

  // reg_clk domain checks
  always @(negedge reg_clk) begin
    if (reg_pin_seen && !reg_rst_n && reg_edges >= EntryEdges) begin
      if (reg_ack !== 1'b0) fail($sformatf("reg_ack is %b %s", reg_ack, reg_when()));
    end
    if (reg_pin_seen && (!reg_rst_n && reg_edges >= MinimumResetCycles || reg_rst_n)) begin
      if ($isunknown(reg_ack)) fail($sformatf("reg_ack is unknown %s", reg_when()));
    end
  end

  // scan outputs
  // Chains of both domains reach scan_out, so it is judged once both resets
  // have been released.
  always @(negedge clk) begin
    if (clk_pin_seen && reg_pin_seen && rst_n && reg_rst_n && clk_edges > ReleaseEdges
        && $isunknown(scan_out)) begin
      fail($sformatf("scan_out is %b %s", scan_out, clk_when()));
    end
  end

  // Run
  initial begin
    wait (clk_pin_seen && reg_pin_seen);
    wait (rst_n && reg_rst_n);
    repeat (SettleCycles) @(posedge clk);
    repeat (ReleaseEdges + 2) @(posedge reg_clk);
    @(negedge clk);
    if (errors == 0) begin
      $display("reset check: PASS");
    end else begin
      $error("reset check: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
