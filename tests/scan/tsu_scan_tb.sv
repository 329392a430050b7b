// Scan shift through all eight chains of the tsu netlist
`timescale 1ns/10ps
module tsu_scan_tb;
  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int CHECKED_BITS = 256;

  logic tester_clock = 1'b0;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire [1:0] rob_valid;
  wire [15:0] rob_id;
  wire [1:0] rob_fault;
  wire uop_ready;
  wire l1_load_credit;
  wire l1_store_valid;
  wire [511:0] l1_store_data;
  wire [7:0] l1_store_id;
  wire array_valid;
  wire [2:0] array_kind;
  wire array_format;
  wire [7:0] array_tag;
  wire [511:0] array_a_data;
  wire [511:0] array_c_data;
  wire pmc_ack;
  wire [31:0] pmc_busy_count;

  // One tester clock drives both clock ports in shift
  tsu dut (
    .clk(tester_clock),
    .pmc_clk(tester_clock),
    .rst_n(1'b0),
    .pmc_rst_n(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .uop_valid(2'b00),
    .uop_data(128'd0),
    .uop_ready(uop_ready),
    .rob_valid(rob_valid),
    .rob_id(rob_id),
    .rob_fault(rob_fault),
    .l1_load_valid(1'b0),
    .l1_load_data(512'd0),
    .l1_load_credit(l1_load_credit),
    .l1_store_valid(l1_store_valid),
    .l1_store_data(l1_store_data),
    .l1_store_id(l1_store_id),
    .l1_store_ready(1'b0),
    .array_valid(array_valid),
    .array_kind(array_kind),
    .array_format(array_format),
    .array_tag(array_tag),
    .array_a_data(array_a_data),
    .array_c_data(array_c_data),
    .array_result_valid(1'b0),
    .array_result_tag(8'd0),
    .array_result_data(512'd0),
    .pmc_req(1'b0),
    .pmc_ack(pmc_ack),
    .pmc_busy_count(pmc_busy_count)
  );

  always #5 tester_clock = ~tester_clock;

  int length [CHAINS];
  bit invert [CHAINS];
  int mismatches [CHAINS];
  int checked [CHAINS];
  logic [7:0] sent [MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];
  int cycles;
  int longest;
  int failed;
  int argument;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), argument))
        $fatal(1, "SCAN FAIL no length for chain %0d", chain);
      length[chain] = argument;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), argument))
        $fatal(1, "SCAN FAIL no inversion for chain %0d", chain);
      invert[chain] = argument[0];
      longest = (length[chain] > longest) ? length[chain] : longest;
      mismatches[chain] = 0;
      checked[chain] = 0;
      lfsr[chain] = 32'hace1_0001 + 32'h9e37_79b9 * chain;
    end
    cycles = longest + CHECKED_BITS;
    if (cycles > MAX_CYCLES)
      $fatal(1, "SCAN FAIL chains of %0d flops exceed the bench", longest);

    // Shift a pseudo-random pattern in and compare what leaves
    // The flops start unknown, so the first bits out are judged only after a whole chain length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge tester_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[cycle - length[chain]][chain] ^ invert[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       sent[cycle - length[chain]][chain] ^ invert[chain]);
          end
        end
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][1] ^ lfsr[chain][21] ^ lfsr[chain][31], lfsr[chain][31:1]};
      end
      sent[cycle] = scan_in;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < CHECKED_BITS || length[chain] == 0)
        failed++;
    end
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end
endmodule
