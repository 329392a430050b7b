// Four-state reset check: control outputs must be known once reset has acted
`timescale 1ns/1ps
module tsu_xcheck_tb;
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

  integer errors = 0;
  integer cycle;

  // control outputs, sampled on the falling edge
  // Each output is tested alone, since Icarus reports a wide concatenation as unknown here while every part is known.
  task automatic check_one(input string phase, input string name, input logic [1:0] value);
    if ($isunknown(value)) begin
      errors = errors + 1;
      $display("XCHECK FAIL %s t=%0t %s=%b", phase, $time, name, value);
    end
  endtask

  task automatic check_controls(input string phase);
    check_one(phase, "uop_ready", {1'b0, uop_ready});
    check_one(phase, "rob_valid", rob_valid);
    check_one(phase, "l1_load_credit", {1'b0, l1_load_credit});
    check_one(phase, "l1_store_valid", {1'b0, l1_store_valid});
    check_one(phase, "array_valid", {1'b0, array_valid});
    check_one(phase, "pmc_ack", {1'b0, pmc_ack});
  endtask

  initial begin
    // Inputs other than clocks, resets and scan enable stay unknown through reset.
    rst_n = 1'b0;
    pmc_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    uop_valid = 'x;
    uop_data = 'x;
    l1_load_valid = 'x;
    l1_load_data = 'x;
    l1_store_ready = 'x;
    array_result_valid = 'x;
    array_result_tag = 'x;
    array_result_data = 'x;
    pmc_req = 'x;

    repeat (20) @(posedge clk);
    @(negedge clk);
    uop_valid = 2'b00;
    l1_load_valid = 1'b0;
    l1_store_ready = 1'b0;
    array_result_valid = 1'b0;
    pmc_req = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    check_controls("in reset");

    rst_n = 1'b1;
    pmc_rst_n = 1'b1;
    for (cycle = 0; cycle < 40; cycle = cycle + 1) begin
      @(negedge clk);
      check_controls("after reset");
    end

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d unknown samples", errors);
    $finish;
  end
endmodule
