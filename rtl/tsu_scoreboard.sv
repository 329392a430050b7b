// Ready and written bits of the 256 physical rows

module tsu_scoreboard (
  input  logic         clock,
  input  logic         reset,
  input  logic         clear_all,
  input  logic [1:0]   allocate_valid,
  input  logic [7:0]   allocate_tile,
  input  logic [31:0]  allocate_ready,
  input  logic [1:0]   wake_valid,
  input  logic [15:0]  wake_row,
  input  logic [1:0]   wake_written,
  input  logic [31:0]  lookup_row,
  output logic [3:0]   lookup_ready,
  output logic [255:0] written
);

  logic [255:0] ready;

  // row updates
  // A tile is allocated only when nothing in flight writes it, so an
  // allocation and a write never meet on one row.
  for (genvar r = 0; r < 256; r++) begin : rows
    logic [1:0] allocate_hit;
    logic [1:0] wake_hit;

    for (genvar lane = 0; lane < 2; lane++) begin : lanes
      assign allocate_hit[lane] = allocate_valid[lane] && allocate_tile[4*lane +: 4] == 4'(r / 16);
      assign wake_hit[lane] = wake_valid[lane] && wake_row[8*lane +: 8] == 8'(r);
    end

    always_ff @(posedge clock) begin
      if (reset || clear_all) begin
        ready[r] <= 1'b1;
        written[r] <= 1'b0;
      end else if (allocate_hit[0]) begin
        ready[r] <= allocate_ready[r % 16];
        written[r] <= 1'b0;
      end else if (allocate_hit[1]) begin
        ready[r] <= allocate_ready[16 + r % 16];
        written[r] <= 1'b0;
      end else if (wake_hit != 2'b00) begin
        ready[r] <= 1'b1;
        written[r] <= written[r] || (wake_hit[0] && wake_written[0]) || (wake_hit[1] && wake_written[1]);
      end
    end
  end

  // lookups for the queue insert
  for (genvar port = 0; port < 4; port++) begin : lookups
    assign lookup_ready[port] = ready[lookup_row[8*port +: 8]];
  end

endmodule
