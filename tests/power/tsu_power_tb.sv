// Activity of the tsu netlist, idle and on the sustained tile-product workload, as VCD for power analysis
`timescale 1ns/1ps
module tsu_power_tb;
  localparam real CLOCK_PERIOD = 1.290;
  localparam real PMC_PERIOD = 5.0;
  localparam int RESULT_LATENCY = 8;
  localparam int ITERATIONS = 48;
  localparam int MAX_OPS = ITERATIONS * 80;

  logic clk = 1'b0;
  logic pmc_clk = 1'b0;
  logic rst_n = 1'b0;
  logic pmc_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic [1:0] uop_valid = '0;
  logic [127:0] uop_data = '0;
  wire uop_ready;
  wire [1:0] rob_valid;
  wire [15:0] rob_id;
  wire [1:0] rob_fault;
  logic l1_load_valid = 1'b0;
  logic [511:0] l1_load_data = '0;
  wire l1_load_credit;
  wire l1_store_valid;
  wire [511:0] l1_store_data;
  wire [7:0] l1_store_id;
  logic l1_store_ready = 1'b1;
  wire array_valid;
  wire [2:0] array_kind;
  wire array_format;
  wire [7:0] array_tag;
  wire [511:0] array_a_data;
  wire [511:0] array_c_data;
  logic array_result_valid = 1'b0;
  logic [7:0] array_result_tag = '0;
  logic [511:0] array_result_data = '0;
  logic pmc_req = 1'b0;
  wire pmc_ack;
  wire [31:0] pmc_busy_count;

  tsu dut (.*);

  always #(CLOCK_PERIOD / 2) clk = ~clk;
  always #(PMC_PERIOD / 2) pmc_clk = ~pmc_clk;

  // Micro-op fields
  localparam logic [2:0] ROW_LOAD = 3'd0;
  localparam logic [2:0] ROW_STORE = 3'd1;
  localparam logic [2:0] B_ROW = 3'd3;
  localparam logic [2:0] AC_ROW = 3'd4;

  function automatic logic [63:0] micro_op(input logic [2:0] kind, input logic [2:0] tile, input logic [2:0] tile_a,
                                           input int row);
    return {32'd0, 8'd0, 1'b1, row == 15, row == 0, row[3:0], tile_a, tile, 8'd0, kind};
  endfunction

  // Program: each iteration loads A and B, sends B, multiplies into C and stores C
  // A and B take tiles 4 to 7 and C tiles 0 to 3, so A and C sit in opposite banks.
  logic [63:0] program_ops [MAX_OPS];
  int program_length = 0;

  task automatic append(input logic [63:0] op);
    op[10:3] = program_length[7:0];
    program_ops[program_length] = op;
    program_length++;
  endtask

  initial begin
    for (int iteration = 0; iteration < ITERATIONS; iteration++) begin
      logic [2:0] tile_a;
      logic [2:0] tile_b;
      logic [2:0] tile_c;
      tile_a = 3'd4 + 3'(iteration % 2);
      tile_b = 3'd6 + 3'(iteration % 2);
      tile_c = 3'(iteration % 4);
      for (int row = 0; row < 16; row++)
        append(micro_op(ROW_LOAD, tile_a, 3'd0, row));
      for (int row = 0; row < 16; row++)
        append(micro_op(ROW_LOAD, tile_b, 3'd0, row));
      for (int row = 0; row < 16; row++)
        append(micro_op(B_ROW, tile_b, 3'd0, row));
      for (int row = 0; row < 16; row++)
        append(micro_op(AC_ROW, tile_c, tile_a, row));
      for (int row = 0; row < 16; row++)
        append(micro_op(ROW_STORE, tile_c, 3'd0, row));
    end
  end

  // Rename, L1 and array models, all driven on the falling edge
  // Registered outputs are stable from just after a rising edge to the next, so what is read here is what the
  // block samples, and acts on, at the next rising edge.
  bit workload;
  bit running = 1'b0;
  bit pending [256];
  int head = 0;
  logic [1:0] presented = '0;
  bit ready_seen = 1'b0;
  int credits = 0;
  int loads_accepted = 0;
  int loads_sent = 0;
  int result_due [RESULT_LATENCY];
  logic [7:0] result_tag [RESULT_LATENCY];
  int cycle = 0;
  int ac_rows = 0;
  int b_rows = 0;
  int stores = 0;
  int completions = 0;
  int accepted = 0;

  always @(negedge clk) begin
    cycle++;

    // Completions
    for (int lane = 0; lane < 2; lane++) begin
      if (rob_valid[lane] === 1'b1) begin
        pending[rob_id[8*lane +: 8]] = 1'b0;
        completions++;
      end
    end

    // Slots taken at the last rising edge
    if (ready_seen) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (presented[slot]) begin
          if (program_ops[head][2:0] == ROW_LOAD)
            loads_accepted++;
          pending[program_ops[head][10:3]] = 1'b1;
          head++;
          accepted++;
        end
      end
    end

    // Slots for the next rising edge, oldest first, never with an id still in flight
    presented = '0;
    uop_data = '0;
    if (running) begin
      for (int slot = 0; slot < 2; slot++) begin
        int index;
        index = head + slot;
        if (index < program_length && !pending[program_ops[index][10:3]] && (slot == 0 || presented[0])) begin
          presented[slot] = 1'b1;
          uop_data[64*slot +: 64] = program_ops[index];
        end
      end
    end
    uop_valid = presented;
    ready_seen = uop_ready === 1'b1;

    // L1 load rows, one credit each; a credit returned in this cycle counts from the next
    l1_load_valid = 1'b0;
    if (credits > 0 && loads_sent < loads_accepted) begin
      l1_load_valid = 1'b1;
      for (int word = 0; word < 16; word++)
        l1_load_data[32*word +: 32] = $urandom;
      credits--;
      loads_sent++;
    end
    if (l1_load_credit === 1'b1)
      credits++;

    // Store rows leave while ready is high
    if (l1_store_valid === 1'b1)
      stores++;

    // Array: one result for each A/C row, a fixed latency later
    array_result_valid = 1'b0;
    for (int slot = 0; slot < RESULT_LATENCY; slot++) begin
      if (result_due[slot] == cycle) begin
        array_result_valid = 1'b1;
        array_result_tag = result_tag[slot];
        for (int word = 0; word < 16; word++)
          array_result_data[32*word +: 32] = $urandom;
        result_due[slot] = 0;
      end
    end
    if (array_valid === 1'b1) begin
      if (array_kind == 3'd2) begin
        ac_rows++;
        result_due[cycle % RESULT_LATENCY] = cycle + RESULT_LATENCY;
        result_tag[cycle % RESULT_LATENCY] = array_tag;
      end else begin
        b_rows++;
      end
    end
  end

  // Reset, then a window of idle or of sustained work
  int settle;
  int window;
  int ac_start;
  int b_start;
  int store_start;
  int accepted_start;
  string vcd_file;
  real window_start;

  initial begin
    for (int slot = 0; slot < RESULT_LATENCY; slot++)
      result_due[slot] = 0;
    workload = $test$plusargs("workload");
    if (!$value$plusargs("vcd=%s", vcd_file))
      vcd_file = "tsu_power.vcd";
    if (!$value$plusargs("settle=%d", settle))
      settle = workload ? 400 : 200;
    if (!$value$plusargs("window=%d", window))
      window = 600;

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    pmc_rst_n = 1'b1;
    running = workload;
    repeat (settle) @(negedge clk);

    // Measured window
    ac_start = ac_rows;
    b_start = b_rows;
    store_start = stores;
    accepted_start = accepted;
    window_start = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(2, dut);
    repeat (window) @(negedge clk);
    $dumpflush;

    $display("power bench: %s window of %0d cycles from %0.1f ns to %0.1f ns", workload ? "workload" : "idle", window,
             window_start, $realtime);
    $display("power bench: %0d micro-ops accepted, %0d B rows, %0d A/C rows, %0d store rows in the window",
             accepted - accepted_start, b_rows - b_start, ac_rows - ac_start, stores - store_start);
    if (workload && ac_rows - ac_start < window / 4)
      $display("POWER BENCH FAIL the workload sent %0d A/C rows in %0d cycles", ac_rows - ac_start, window);
    else if (!workload && accepted + ac_rows + b_rows + stores != 0)
      $display("POWER BENCH FAIL the idle run moved micro-ops");
    else
      $display("POWER BENCH PASS");
    $finish;
  end
endmodule
