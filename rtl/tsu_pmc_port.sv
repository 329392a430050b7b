// Busy-count read by the power-management controller. The request is
// synchronized into the core clock, where the count is copied into a holding
// register and acknowledged. The acknowledge is synchronized back, and the
// pmc_clk side then loads the held count into its port register. The four
// phases complete on both sides before a new request can be seen.

module tsu_pmc_port (
  input  logic        clock,
  input  logic        reset,
  input  logic [31:0] count,
  input  logic        pmc_clk,
  input  logic        pmc_rst_n,
  input  logic        pmc_req,
  output logic        pmc_ack,
  output logic [31:0] pmc_busy_count
);

  logic        pmc_reset_n_port;
  logic        pmc_req_port;
  logic        pmc_reset;
  logic        request;
  logic        core_request;
  logic        core_acknowledge;
  logic [31:0] held_count;
  logic        acknowledge;

  // pmc_clk port registers
  always_ff @(posedge pmc_clk) begin
    pmc_reset_n_port <= pmc_rst_n;
    pmc_req_port <= pmc_req;
  end

  assign pmc_reset = !pmc_reset_n_port;

  // request to the core side
  // A request sampled while pmc_rst_n was low is cleared here, because both
  // port registers see the same edge.
  always_ff @(posedge pmc_clk) begin
    if (pmc_reset) begin
      request <= 1'b0;
    end else begin
      request <= pmc_req_port;
    end
  end

  tsu_sync request_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (request),
    .data_out (core_request)
  );

  // core side hold and acknowledge
  always_ff @(posedge clock) begin
    if (reset) begin
      core_acknowledge <= 1'b0;
    end else begin
      core_acknowledge <= core_request;
    end
  end

  // The held count has no reset. A core reset that cuts an acknowledge short
  // can still let the pmc_clk side sample it, and it must then see a whole
  // count. The core reset lasts longer than that sampling, so the holding
  // register cannot reload before it is done.
  always_ff @(posedge clock) begin
    if (core_request && !core_acknowledge) begin
      held_count <= count;
    end
  end

  // checks
  // The held count changes only when a request is taken, and never through a
  // core reset, so the pmc_clk side always loads one whole count.
  held_steady: assert property (@(posedge clock)
    $past(core_request && !core_acknowledge) || $stable(held_count));

  // pmc_clk side
  tsu_sync acknowledge_sync (
    .clock    (pmc_clk),
    .reset    (pmc_reset),
    .data_in  (core_acknowledge),
    .data_out (acknowledge)
  );

  // pmc_ack falls only once the core side has dropped its acknowledge, so a
  // new request never meets a stale one.
  always_ff @(posedge pmc_clk) begin
    if (pmc_reset) begin
      pmc_ack <= 1'b0;
      pmc_busy_count <= '0;
    end else if (request && acknowledge && !pmc_ack) begin
      pmc_ack <= 1'b1;
      pmc_busy_count <= held_count;
    end else if (!request && !acknowledge) begin
      pmc_ack <= 1'b0;
    end
  end

endmodule
