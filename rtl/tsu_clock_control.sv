// Internal reset and the enable flops of the root clock gates. Each enable is
// formed a cycle ahead from work that can reach its region in the next cycle,
// and is forced on while the reset is asserted so that every flop sees it.

module tsu_clock_control (
  input  logic        clock,
  input  logic        rst_n,
  output logic        reset,
  input  logic        intake_active,
  input  logic        queue_nonempty,
  input  logic        queue_has_store,
  input  logic [1:0]  insert_store,
  input  logic        issue_active,
  input  logic        operand_busy,
  input  logic [31:0] tag_busy,
  input  logic [31:0] tag_bank,
  input  logic        load_active,
  input  logic [1:0]  write_active,
  input  logic        store_active,
  output logic        scheduler_enable,
  output logic [1:0]  bank_enable,
  output logic        operand_enable,
  output logic        store_enable
);

  logic [1:0] results_in_flight;
  logic       enable_reset_n;

  // internal reset
  always_ff @(posedge clock) begin
    reset <= !rst_n;
  end

  // The enable flops are clocked early, with their root gates, so they take
  // their reset from a register of their own beside them rather than from
  // the block-wide reset net. It holds the opposite polarity so that
  // synthesis does not merge it with the reset register.
  always_ff @(posedge clock) begin
    enable_reset_n <= rst_n;
  end

  // results in flight for each bank
  assign results_in_flight[0] = (tag_busy & ~tag_bank) != 32'd0;
  assign results_in_flight[1] = (tag_busy & tag_bank) != 32'd0;

  // enable flops
  always_ff @(posedge clock) begin
    if (!enable_reset_n) begin
      scheduler_enable <= 1'b1;
      bank_enable <= 2'b11;
      operand_enable <= 1'b1;
      store_enable <= 1'b1;
    end else begin
      scheduler_enable <= intake_active;
      for (int bank = 0; bank < 2; bank++) begin
        bank_enable[bank] <= queue_nonempty || issue_active || results_in_flight[bank] || load_active || write_active[bank];
      end
      operand_enable <= queue_nonempty || issue_active || operand_busy;
      store_enable <= queue_has_store || insert_store != 2'b00 || store_active;
    end
  end

endmodule
