// Two-flop synchronizer, one pair per bit

module tsu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] capture;

  always_ff @(posedge clock) begin
    if (reset) begin
      capture <= '0;
      data_out <= '0;
    end else begin
      capture <= data_in;
      data_out <= capture;
    end
  end

endmodule
