// Load-count bench: the locked bench's run with every kit clock gate's open edges counted slot by slot
`timescale 1ns/1ps

package chest_loads_pkg;

  typedef struct {
    int unsigned edges;
    int unsigned opened;
    int unsigned unknown;
  } counts_t;

  // every probed gate by its instance path below dut, and its counts since
  // time zero at the index that the path gives
  localparam int MaxGates = 1024;
  int gate_index [string];
  counts_t totals [MaxGates];
  counts_t lasts [MaxGates];
  realtime last_times [MaxGates];

  function automatic int add_gate(input string key);
    int index;

    if (gate_index.exists(key) || gate_index.num() >= MaxGates) begin
      return -1;
    end
    index = gate_index.num();
    gate_index[key] = index;
    return index;
  endfunction

  // The path of a probe reads the same in the RTL and in a flat netlist,
  // where the gate's instance name is escaped, once backslashes and blanks
  // are dropped. An empty key means the probe is not below dut.
  function automatic string gate_key(input string path);
    string name;
    int start;

    start = -1;
    for (int index = 0; index + 5 <= path.len(); index++) begin
      if (path.substr(index, index + 4) == ".dut.") begin
        start = index + 5;
        break;
      end
    end
    if (start < 0) begin
      return "";
    end

    name = "";
    for (int index = start; index < path.len(); index++) begin
      if (path[index] != "\\" && path[index] != " ") begin
        name = {name, path.substr(index, index)};
      end
    end

    if (name.len() <= 6 || name.substr(name.len() - 6, name.len() - 1) != ".probe") begin
      return "";
    end
    return name.substr(0, name.len() - 7);
  endfunction

  // A gate on another clock than clk may have seen an edge after the given
  // time and before the counts were read, which is then left out.
  function automatic counts_t counts_through(input int index, input realtime through);
    counts_t counts;

    counts = totals[index];
    if (last_times[index] > through) begin
      counts.edges -= lasts[index].edges;
      counts.opened -= lasts[index].opened;
      counts.unknown -= lasts[index].unknown;
    end
    return counts;
  endfunction

endpackage

module chest_loads_probe (
  input wire CLK,
  input wire ENA,
  input wire SE
);

  string key;
  int index;

  // A variable declared in the block would put the block's name into %m.
  initial begin
    key = chest_loads_pkg::gate_key($sformatf("%m"));
    if (key == "") begin
      $fatal(1, "loads: probe %m is not below the bench's dut");
    end
    index = chest_loads_pkg::add_gate(key);
    if (index < 0) begin
      $fatal(1, "loads: %s read twice, or more than %0d gates", key, chest_loads_pkg::MaxGates);
    end
  end

  // The cell passes the edge when ENA or SE was high while CLK was low.
  always @(posedge CLK) begin
    chest_loads_pkg::counts_t counts;

    counts = '{edges: 1, opened: 0, unknown: 0};
    if ($isunknown(ENA | SE)) begin
      counts.unknown = 1;
    end else if (ENA | SE) begin
      counts.opened = 1;
    end
    chest_loads_pkg::totals[index].edges += 1;
    chest_loads_pkg::totals[index].opened += counts.opened;
    chest_loads_pkg::totals[index].unknown += counts.unknown;
    chest_loads_pkg::lasts[index] = counts;
    chest_loads_pkg::last_times[index] = $realtime;
  end

endmodule

module chest_loads_tb #(
  parameter int LANES = chest_pkg::DEFAULT_LANES
);

  import chest_loads_pkg::*;

  chest_tb #(
    .LANES(LANES)
  ) bench ();

  bind ICGx1_ASAP7_75t_R chest_loads_probe probe (
    .CLK(CLK),
    .ENA(ENA),
    .SE(SE)
  );

  string run_name = "workload";
  string table_path = "";
  logic recording = 1'b0;
  counts_t expected [string];
  bit table_gates [string];
  int table_slots = 0;

  function automatic string row_key(input int slot, input string gate);
    return $sformatf("%0d %s", slot, gate);
  endfunction

  function automatic logic blank_or_comment(input string line);
    for (int index = 0; index < line.len(); index++) begin
      if (line[index] == "#") begin
        return 1'b1;
      end
      if (!(line[index] inside {" ", "\t", "\n", "\r"})) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // table of the run
  // Rows of other runs are skipped. Every slot up to the run's last must
  // hold a row for each gate that the run's rows name.
  task automatic read_table();
    int file;
    int number;
    int row_slot;
    int opened;
    int edges;
    string line;
    string run;
    string gate;
    string rest;

    file = $fopen(table_path, "r");
    if (file == 0) begin
      $fatal(1, "loads: cannot read the table %s", table_path);
    end

    number = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) begin
        break;
      end
      number++;
      if (blank_or_comment(line)) begin
        continue;
      end
      // A sixth field is looked for on its own, because simulators differ on
      // what a conversion past the end of the line returns.
      if ($sscanf(line, "%s %d %s %d %d", run, row_slot, gate, opened, edges) != 5
          || row_slot < 0 || opened < 0 || edges < opened
          || $sscanf(line, "%s %d %s %d %d %s", run, row_slot, gate, opened, edges, rest) == 6) begin
        $fatal(1, "loads: %s line %0d unparsed: %s", table_path, number, line);
      end
      if (run != run_name) begin
        continue;
      end
      if (expected.exists(row_key(row_slot, gate))) begin
        $fatal(1, "loads: %s line %0d repeats slot %0d of %s", table_path, number, row_slot, gate);
      end
      expected[row_key(row_slot, gate)] = '{edges: edges, opened: opened, unknown: 0};
      table_gates[gate] = 1'b1;
      if (row_slot >= table_slots) begin
        table_slots = row_slot + 1;
      end
    end
    $fclose(file);

    if (table_slots == 0) begin
      $fatal(1, "loads: %s has no row of run %s", table_path, run_name);
    end
    for (int slot_index = 0; slot_index < table_slots; slot_index++) begin
      foreach (table_gates[gate_name]) begin
        if (!expected.exists(row_key(slot_index, gate_name))) begin
          $fatal(1, "loads: %s has no row of %s in slot %0d of run %s", table_path, gate_name, slot_index, run_name);
        end
      end
    end
    $display("loads: %0d slots of %0d clock gates for run %s in %s", table_slots, table_gates.num(), run_name, table_path);
  endtask

  // A run is named by its test and any seed, as the table's rows are.
  initial begin
    int seed;

    void'($value$plusargs("test=%s", run_name));
    if ($value$plusargs("seed=%d", seed)) begin
      run_name = $sformatf("%s,seed=%0d", run_name, seed);
    end
    recording = $test$plusargs("loads_record");
    if (recording) begin
      $display("loads: record of run %s at LANES = %0d", run_name, LANES);
    end else begin
      if (!$value$plusargs("loads_table=%s", table_path)) begin
        table_path = $sformatf("tests/cases/loads/counts_l%0d.txt", LANES);
      end
      read_table();
    end
  end

  // slots
  // A slot ends on the edge that takes the estimate port's last beat, which
  // it counts, and the next one starts after it. Counts start after the last
  // edge with rst_n low, so the gates' reset openings stay out. The counts
  // are read at the falling edge, after every probe has taken the rising one.
  counts_t slot_start [string];
  realtime edge_time;
  logic resetting = 1'b0;
  logic closing = 1'b0;
  logic counting = 1'b0;
  int slot = 0;

  always @(posedge bench.clk) begin
    edge_time = $realtime;
    resetting = bench.rst_n !== 1'b1;
    closing = !resetting && bench.est_valid === 1'b1 && bench.est_ready === 1'b1 && bench.est_last === 1'b1;
  end

  task automatic restart_slot(input realtime through);
    if (gate_index.num() == 0) begin
      $fatal(1, "loads: no kit clock gate was found below dut");
    end
    if (counting) begin
      $display("loads: clk reset in slot %0d of run %s, its counts start again", slot, run_name);
    end
    foreach (gate_index[key]) begin
      slot_start[key] = counts_through(gate_index[key], through);
    end
    counting = 1'b0;
  endtask

  task automatic end_slot(input realtime through);
    counts_t now;
    counts_t counts;
    int differences;

    differences = 0;
    foreach (gate_index[key]) begin
      if (!slot_start.exists(key)) begin
        slot_start[key] = '{default: 0};
      end
      now = counts_through(gate_index[key], through);
      counts.edges = now.edges - slot_start[key].edges;
      counts.opened = now.opened - slot_start[key].opened;
      counts.unknown = now.unknown - slot_start[key].unknown;
      slot_start[key] = now;
      $display("loads: run %s, slot %0d, %s open on %0d of %0d edges", run_name, slot, key, counts.opened, counts.edges);

      if (counts.unknown != 0) begin
        $display("loads: slot %0d, %s unknown on %0d edges", slot, key, counts.unknown);
        differences++;
      end
      if (recording) begin
        continue;
      end
      if (!table_gates.exists(key)) begin
        $display("loads: slot %0d, %s is not in %s", slot, key, table_path);
        differences++;
      end else if (slot >= table_slots) begin
        $display("loads: slot %0d, %s has no row, the table ends at slot %0d", slot, key, table_slots - 1);
        differences++;
      end else if (counts.opened != expected[row_key(slot, key)].opened || counts.edges != expected[row_key(slot, key)].edges) begin
        $display("loads: slot %0d, %s open on %0d of %0d edges, the table has %0d of %0d", slot, key, counts.opened,
                 counts.edges, expected[row_key(slot, key)].opened, expected[row_key(slot, key)].edges);
        differences++;
      end
    end

    if (!recording) begin
      foreach (table_gates[key]) begin
        if (!gate_index.exists(key)) begin
          $display("loads: slot %0d, %s of %s is not in the design", slot, key, table_path);
          differences++;
        end
      end
    end
    if (differences > 0) begin
      $error("loads: %0d counts of slot %0d of run %s differ from what is expected", differences, slot, run_name);
    end
    slot++;
  endtask

  always @(negedge bench.clk) begin
    if (resetting) begin
      restart_slot(edge_time);
    end else begin
      counting = 1'b1;
      if (closing) begin
        end_slot(edge_time);
      end
    end
  end

  // A run that ends short of the table's slots can only be seen once it ends.
  final begin
    if (recording) begin
      $display("loads: recorded %0d slots of run %s", slot, run_name);
    end else if (slot < table_slots) begin
      $display("BENCH FAIL loads: %0d of the %0d slots of run %s in %s were counted", slot, table_slots, run_name, table_path);
      $error("loads: the run ended in slot %0d", slot);
    end
  end

endmodule
