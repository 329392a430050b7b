// Core reset from power-up states in which root clock gates are closed over valid output registers
`timescale 1ns/1ps
module tsu_powerup_tb;
  logic clk = 1'b0;
  logic pmc_clk = 1'b0;
  logic rst_n;
  logic pmc_rst_n;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [1:0] uop_valid;
  logic [127:0] uop_data;
  logic uop_ready;
  logic [1:0] rob_valid;
  logic [15:0] rob_id;
  logic [1:0] rob_fault;
  logic l1_load_valid;
  logic [511:0] l1_load_data;
  logic l1_load_credit;
  logic l1_store_valid;
  logic [511:0] l1_store_data;
  logic [7:0] l1_store_id;
  logic l1_store_ready;
  logic array_valid;
  logic [2:0] array_kind;
  logic array_format;
  logic [7:0] array_tag;
  logic [511:0] array_a_data;
  logic [511:0] array_c_data;
  logic array_result_valid;
  logic [7:0] array_result_tag;
  logic [511:0] array_result_data;
  logic pmc_req;
  logic pmc_ack;
  logic [31:0] pmc_busy_count;

  tsu dut (.*);

  always #0.645 clk = ~clk;
  always #2.5 pmc_clk = ~pmc_clk;

  localparam int RESET_START = 4;
  localparam int RESET_CYCLES = 20;
  localparam int RANDOM_CASES = 40;

  // state bits of a case
  localparam int SCHEDULER_ENABLE = 0;
  localparam int BANK0_ENABLE = 1;
  localparam int BANK1_ENABLE = 2;
  localparam int OPERAND_ENABLE = 3;
  localparam int STORE_ENABLE = 4;
  localparam int STORE_VALID = 5;
  localparam int ARRAY_VALID = 6;
  localparam int B_COMPLETE = 7;
  localparam int ISSUE_VALID = 8;
  localparam int RENAME_COMPLETE0 = 9;
  localparam int RENAME_COMPLETE1 = 10;
  localparam int BANK0_WRITE = 11;
  localparam int BANK1_WRITE = 12;
  localparam int UOP_READY = 13;
  localparam int LOAD_CREDIT = 14;
  localparam int ROB_VALID0 = 15;
  localparam int ROB_VALID1 = 16;
  localparam int STATE_BITS = 17;

  localparam logic [STATE_BITS-1:0] ENABLES = 'b11111;

  integer failures = 0;
  integer samples = 0;
  integer cases = 0;
  integer cycle;
  logic [63:0] random_state;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  // inputs of one cycle, a quarter period after the edge
  task automatic next_cycle();
    @(posedge clk);
    #0.3225;
  endtask

  task automatic report(string name, string signal);
    failures = failures + 1;
    $display("POWERUP FAIL %s %0d %s", name, cycle, signal);
  endtask

  // power-up registers
  task automatic deposit(logic [STATE_BITS-1:0] state);
    dut.clock_control.scheduler_enable = state[SCHEDULER_ENABLE];
    dut.clock_control.bank_enable = {state[BANK1_ENABLE], state[BANK0_ENABLE]};
    dut.clock_control.operand_enable = state[OPERAND_ENABLE];
    dut.clock_control.store_enable = state[STORE_ENABLE];
    dut.store_buffer.l1_store_valid = state[STORE_VALID];
    dut.operand_stage.array_valid = state[ARRAY_VALID];
    dut.operand_stage.complete_valid = state[B_COMPLETE];
    dut.issue_queue.issue_valid = state[ISSUE_VALID];
    dut.rename.complete_valid = {state[RENAME_COMPLETE1], state[RENAME_COMPLETE0]};
    dut.banks[0].tile_bank.write_valid = state[BANK0_WRITE];
    dut.banks[1].tile_bank.write_valid = state[BANK1_WRITE];
    dut.intake.uop_ready = state[UOP_READY];
    dut.load_buffer.l1_load_credit = state[LOAD_CREDIT];
    dut.completion.rob_valid = {state[ROB_VALID1], state[ROB_VALID0]};
  endtask

  function automatic logic [4:0] gate_latches();
    return {dut.store_gate.gate.int_fwire_IQ, dut.operand_gate.gate.int_fwire_IQ,
            dut.bank_gates[1].gate.gate.int_fwire_IQ, dut.bank_gates[0].gate.gate.int_fwire_IQ,
            dut.scheduler_gate.gate.int_fwire_IQ};
  endfunction

  task automatic check_outputs(string name);
    samples = samples + 1;
    if (uop_ready !== 1'b0)
      report(name, "uop_ready");
    if (rob_valid !== 2'b00)
      report(name, "rob_valid");
    if (l1_load_credit !== 1'b0)
      report(name, "l1_load_credit");
    if (l1_store_valid !== 1'b0)
      report(name, "l1_store_valid");
    if (array_valid !== 1'b0)
      report(name, "array_valid");
  endtask

  // rst_n is low from cycle start, and the outputs are checked from its third cycle to the cycle after it rises
  task automatic run_case(string name, logic [STATE_BITS-1:0] state, int start = RESET_START);
    cases = cases + 1;

    // Each case starts from an idle block after an ordinary reset, so that every flop outside the
    // deposited ones is known. An unknown gate enable would make Icarus clock its region on x edges
    // and hide a closed gate.
    cycle = -1;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) next_cycle();
    rst_n = 1'b1;
    repeat (30) next_cycle();
    if (gate_latches() !== 5'b00000) begin
      report(name, $sformatf("setup: idle gate latches %05b", gate_latches()));
      return;
    end

    // power-up state, put in while the clock is low and the gate latches are open
    @(negedge clk);
    deposit(state);
    #0.1;
    if (gate_latches() !== state[4:0]) begin
      report(name, $sformatf("setup: gate latches %05b for enables %05b", gate_latches(), state[4:0]));
      return;
    end

    for (cycle = 0; cycle <= start + RESET_CYCLES + 1; cycle = cycle + 1) begin
      next_cycle();
      if (cycle >= start + 2)
        check_outputs(name);
      rst_n = !(cycle >= start && cycle < start + RESET_CYCLES);
    end
  endtask

  initial begin
    logic [63:0] seed;
    logic [STATE_BITS-1:0] state;

    if (!$value$plusargs("seed=%d", seed))
      seed = 64'd1;
    random_state = seed ^ 64'h9E37_79B9_7F4A_7C15;

    rst_n = 1'b0;
    pmc_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    uop_valid = 2'b00;
    uop_data = '0;
    l1_load_valid = 1'b0;
    l1_load_data = '0;
    l1_store_ready = 1'b1;
    array_result_valid = 1'b0;
    array_result_tag = '0;
    array_result_data = '0;
    pmc_req = 1'b0;
    repeat (4) @(posedge pmc_clk);
    pmc_rst_n = 1'b1;

    // one valid output register behind each closed gate
    state = '0;
    state[STORE_VALID] = 1'b1;
    run_case("store", state);

    state = '0;
    state[ARRAY_VALID] = 1'b1;
    state[B_COMPLETE] = 1'b1;
    run_case("operand", state);

    state = '0;
    state[ISSUE_VALID] = 1'b1;
    state[RENAME_COMPLETE0] = 1'b1;
    state[RENAME_COMPLETE1] = 1'b1;
    run_case("scheduler", state);

    state = '0;
    state[BANK0_WRITE] = 1'b1;
    run_case("bank0", state);

    state = '0;
    state[BANK1_WRITE] = 1'b1;
    run_case("bank1", state);

    // every valid register set and every gate closed
    state = ~ENABLES;
    run_case("all", state);

    // random states, with rst_n falling in any of the first five cycles
    for (int n = 0; n < RANDOM_CASES; n++) begin
      state = STATE_BITS'(random_word());
      run_case($sformatf("random%0d", n), state, int'(random_word() % 5));
    end

    $display("powerup: %0d cases, %0d cycles checked", cases, samples);
    if (failures == 0)
      $display("POWERUP PASS");
    else
      $display("POWERUP FAIL %0d samples", failures);
    $finish;
  end
endmodule
