// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module chest_scan_tb;

  localparam int Chains = 8;
  localparam real PeriodNs = 10.0;
  localparam int PatternBits = 256;
  localparam int MaxLength = 8192;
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
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;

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
  // Both clocks shift at 10 ns in phase, and each chain holds one domain.
  initial begin
    #(PeriodNs / 2.0);
    forever begin
      clk = 1'b1;
      reg_clk = 1'b1;
      #(PeriodNs / 2.0);
      clk = 1'b0;
      reg_clk = 1'b0;
      #(PeriodNs / 2.0);
    end
  end

  // Chains from the netlist
  int length [Chains];
  int invert [Chains];
  int checked [Chains];
  int errors = 0;
  logic pattern [Chains][0:MaxLength+PatternBits-1];
  int unsigned random_state = 32'h2545_f491;

  function automatic logic next_bit();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state[0];
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("scan check: %0.3f ns: %s", $realtime, message);
    if (errors >= ErrorLimit) begin
      $error("scan check: FAIL, stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // Shift
  // scan_in changes at the falling edge and the chain takes it at the next
  // rising edge. After rising edge j the chain's last flop holds the bit
  // that entered at edge j - length + 1.
  initial begin
    int longest;
    int shifts;
    int entered;
    logic expected;

    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        fail($sformatf("chain %0d: no +length%0d or +invert%0d given", chain, chain, chain));
        length[chain] = 0;
      end else if (length[chain] < 1 || length[chain] > MaxLength) begin
        fail($sformatf("chain %0d: length %0d out of range", chain, length[chain]));
        length[chain] = 0;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      checked[chain] = 0;
    end
    shifts = longest + PatternBits;
    for (int chain = 0; chain < Chains; chain++) begin
      for (int index = 0; index < shifts; index++) begin
        pattern[chain][index] = next_bit();
      end
    end

    for (int edge_index = 0; edge_index < shifts; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        entered = edge_index - length[chain];
        if (length[chain] > 0 && entered >= 0) begin
          expected = pattern[chain][entered] ^ invert[chain][0];
          if (scan_out[chain] !== expected) begin
            fail($sformatf("chain %0d, shift %0d: scan_out is %b, expected %b", chain, edge_index,
                           scan_out[chain], expected));
          end
          checked[chain]++;
        end
        scan_in[chain] = pattern[chain][edge_index];
      end
    end
    @(negedge clk);

    for (int chain = 0; chain < Chains; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked", chain, length[chain], checked[chain]);
      if (checked[chain] < PatternBits) begin
        fail($sformatf("chain %0d: only %0d bits checked", chain, checked[chain]));
      end
    end
    if (errors == 0) begin
      $display("scan check: PASS");
    end else begin
      $error("scan check: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
