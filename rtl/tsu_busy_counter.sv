// Busy-cycle counter, wraps at 32 bits

module tsu_busy_counter (
  input  logic        clock,
  input  logic        reset,
  input  logic        busy,
  output logic [31:0] count
);

  always_ff @(posedge clock) begin
    if (reset) begin
      count <= '0;
    end else if (busy) begin
      count <= count + 32'd1;
    end
  end

endmodule
