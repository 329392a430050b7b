// Store rows on their way to the L1. A row is reserved when the scheduler
// picks its store, its data arrives later from the bank in pick order, and it
// waits in a five-row queue behind the output register, which is the sixth
// row. The output register advances in the cycle that l1_store_ready is high,
// so rows leave back to back while the L1 keeps taking them.

module tsu_store_buffer (
  input  logic         clock,
  input  logic         reset,
  output logic         space_available,
  input  logic         reserve,
  input  logic         fill_valid,
  input  logic [511:0] fill_data,
  input  logic [7:0]   fill_id,
  output logic         l1_store_valid,
  output logic [511:0] l1_store_data,
  output logic [7:0]   l1_store_id,
  input  logic         l1_store_ready,
  output logic         complete_valid,
  output logic [7:0]   complete_id,
  output logic         empty
);

  localparam int ROWS = 6;
  localparam int QUEUE_ROWS = ROWS - 1;

  logic [511:0] queue_data [QUEUE_ROWS];
  logic [7:0]   queue_id [QUEUE_ROWS];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [2:0]   queued;
  logic [2:0]   reserved;
  logic [2:0]   reserved_next;
  logic         taken;
  logic         advance;
  logic         next_valid;
  logic [511:0] next_data;
  logic [7:0]   next_id;
  logic         queue_pop;

  // L1 handshake
  // l1_store_ready comes straight from the pin and steers the output
  // register's enable, so that a taken row is replaced in the next cycle.
  assign taken = l1_store_valid && l1_store_ready;
  assign advance = !l1_store_valid || l1_store_ready;

  assign complete_valid = taken;
  assign complete_id = l1_store_id;

  // next row for the port, oldest queued or the arriving fill
  assign next_valid = queued != 3'd0 || fill_valid;
  assign next_data = queued != 3'd0 ? queue_data[read_pointer] : fill_data;
  assign next_id = queued != 3'd0 ? queue_id[read_pointer] : fill_id;
  assign queue_pop = advance && next_valid;

  // queue
  // Every fill is written into the queue, and one that goes straight to the
  // port is popped on the same edge. This keeps l1_store_ready off the queue's
  // write enables.
  always_ff @(posedge clock) begin
    if (fill_valid) begin
      queue_data[write_pointer] <= fill_data;
      queue_id[write_pointer] <= fill_id;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queued <= '0;
    end else begin
      if (fill_valid) begin
        write_pointer <= write_pointer == 3'(QUEUE_ROWS - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      if (queue_pop) begin
        read_pointer <= read_pointer == 3'(QUEUE_ROWS - 1) ? 3'd0 : read_pointer + 3'd1;
      end
      queued <= queued + 3'(fill_valid) - 3'(queue_pop);
    end
  end

  // output register
  always_ff @(posedge clock) begin
    if (reset) begin
      l1_store_valid <= 1'b0;
      l1_store_data <= '0;
      l1_store_id <= '0;
    end else if (advance) begin
      l1_store_valid <= next_valid;
      if (next_valid) begin
        l1_store_data <= next_data;
        l1_store_id <= next_id;
      end
    end
  end

  // reservations
  assign reserved_next = reserved + 3'(reserve) - 3'(taken);

  always_ff @(posedge clock) begin
    if (reset) begin
      reserved <= '0;
      space_available <= 1'b1;
    end else begin
      reserved <= reserved_next;
      space_available <= reserved_next != 3'(ROWS);
    end
  end

  assign empty = reserved == 3'd0;

endmodule
