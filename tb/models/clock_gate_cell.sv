// ASAP7 integrated clock gate, for the bench build that keeps the assertions
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = ENA || SE;
    end
  end

  assign GCLK = CLK && enable;

endmodule
