// SRAM clock gate bench on the 256x64 wrapper
`timescale 1ns/1ps

module chest_sram_clock_tb;

  localparam real ClkPeriodNs = 0.941;
  localparam int Cycles = 400;
  localparam int ReadEdges = 3;
  localparam int Words = 16;
  localparam int ErrorLimit = 20;

  typedef struct {
    logic reset;
    logic enable;
    logic write;
    logic [7:0] address;
    logic [63:0] data;
    logic expected_known;
    logic [63:0] expected;
  } sample_t;

  // Ports
  logic clk = 1'b0;
  logic reset = 1'b1;
  logic enable = 1'b0;
  logic write = 1'b0;
  logic [7:0] address = '0;
  logic [63:0] write_data = '0;
  wire [63:0] read_data;

  chest_sram_256x64 dut (
    .clk        (clk),
    .reset      (reset),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  always #(ClkPeriodNs / 2.0) clk = ~clk;

  // Macro clock edges
  int macro_edges = 0;
  int unknown_edges = 0;

  always @(posedge dut.u_macro.clk) begin
    macro_edges++;
    if (dut.u_macro.clk !== 1'b1) unknown_edges++;
  end

  // Reference
  sample_t history [ReadEdges];
  logic [63:0] memory [256];
  bit written [256];
  int errors = 0;
  int edge_count = 0;
  int writes = 0, reads = 0, idles = 0, back_to_back = 0, write_then_read = 0, after_reset = 0;

  task automatic fail(input string message);
    errors++;
    $display("sram clock check: edge %0d: %s", edge_count, message);
    if (errors >= ErrorLimit) begin
      $error("sram clock check: FAIL, stopped after %0d errors", errors);
      $finish;
    end
  endtask

  function automatic logic reset_at(input int cycle);
    return cycle < 8 || (cycle >= 150 && cycle < 162) || (cycle >= 290 && cycle < 299);
  endfunction

  // Run
  // Inputs change at the falling edge. history[k] holds what the wrapper
  // sampled k edges ago, so a request sampled at history[1] meets the macro
  // on the last edge and its data is due at history[ReadEdges - 1].
  initial begin
    sample_t acting, read;
    logic previous;
    for (int k = 0; k < ReadEdges; k++) history[k] = '{reset: 1'b1, default: '0};

    for (int cycle = 0; cycle < Cycles; cycle++) begin
      @(negedge clk);
      edge_count++;
      for (int k = ReadEdges - 1; k > 0; k--) history[k] = history[k - 1];
      history[0] = '{reset, enable, write, address, write_data, 1'b0, '0};

      // macro clock
      // The request register is unknown until reset is first sampled, so the
      // first edge is not judged. The edge that first samples reset still
      // serves the request registered before it.
      acting = history[1];
      if (edge_count > 1) begin
        if (acting.reset && macro_edges != 0) begin
          fail("macro clock edge while the wrapper is in reset");
        end else if (macro_edges != int'(acting.enable && !acting.reset)) begin
          fail($sformatf("macro clock edges %0d, requests %0d", macro_edges, acting.enable && !acting.reset));
        end
        if (unknown_edges != 0) fail("macro clock rose to or from an unknown");
      end
      macro_edges = 0;
      unknown_edges = 0;

      // reference memory
      if (acting.enable && !acting.reset) begin
        if (acting.write) begin
          memory[acting.address] = acting.data;
          written[acting.address] = 1'b1;
        end else begin
          history[1].expected_known = written[acting.address];
          history[1].expected = memory[acting.address];
        end
      end

      // read data
      read = history[ReadEdges - 1];
      if (read.enable && !read.write && read.expected_known && !history[0].reset && !history[1].reset
          && read_data !== read.expected) begin
        fail($sformatf("read of word %0d gave %h, expected %h", read.address, read_data, read.expected));
      end

      // next inputs
      // A write is followed by a read of its word in one case of four, and
      // the first cycle out of reset always carries a request.
      reset = reset_at(cycle);
      enable = $urandom_range(99) < 65 || reset_at(cycle - 1) && !reset;
      if (enable && history[0].enable && history[0].write && $urandom_range(3) == 0) begin
        write = 1'b0;
      end else begin
        write = $urandom_range(1);
        address = 8'($urandom_range(Words - 1) * 17);
      end
      write_data = {$urandom, $urandom};

      // coverage
      previous = history[0].enable && !history[0].reset;
      if (!reset) begin
        if (!enable) idles++;
        else if (write) writes++;
        else reads++;
        if (enable && previous) back_to_back++;
        if (enable && !write && previous && history[0].write && address == history[0].address) write_then_read++;
        if (enable && history[0].reset) after_reset++;
      end
    end

    // Verdict
    $display("sram clock check: %0d writes, %0d reads, %0d idle, %0d back to back, %0d write then read, %0d after reset",
             writes, reads, idles, back_to_back, write_then_read, after_reset);
    if (writes == 0 || reads == 0 || idles == 0 || back_to_back == 0 || write_then_read == 0 || after_reset == 0) begin
      fail("traffic lacks one of the cases above");
    end
    if (errors == 0) begin
      $display("sram clock check: PASS");
    end else begin
      $error("sram clock check: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
