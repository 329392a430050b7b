// Internal reset and the enables of the root clock gates. Each enable flop is
// loaded a cycle ahead from work that can reach its region in the next cycle.
// Every gate is held open while the reset is asserted, from the first cycle
// of the internal reset, so gated flops take it on the same edge as the rest.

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
  output logic        scheduler_open,
  output logic [1:0]  bank_open,
  output logic        operand_open,
  output logic        store_open
);

  logic [1:0] results_in_flight;
  logic       enable_reset_n;
  logic       scheduler_enable;
  logic [1:0] bank_enable;
  logic       operand_enable;
  logic       store_enable;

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
  // A flop forced on by enable_reset_n opens its gate a cycle after the other
  // flops see the reset, so the gate enables also take enable_reset_n itself.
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

  // gate enables
  assign scheduler_open = scheduler_enable || !enable_reset_n;
  assign bank_open = bank_enable | {2{!enable_reset_n}};
  assign operand_open = operand_enable || !enable_reset_n;
  assign store_open = store_enable || !enable_reset_n;

endmodule
