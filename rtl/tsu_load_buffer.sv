// Load rows from the L1 and the destinations of the row-load micro-ops. Rows
// and destinations are both kept in arrival order and are paired head to head,
// so a row can wait for its micro-op and a micro-op for its row. The port data
// register and a three-row queue hold the four rows that the credits allow,
// and every row that leaves to a bank write port returns one credit.

module tsu_load_buffer #(
  parameter int LOAD_ENTRY = 24
) (
  input  logic                    clock,
  input  logic                    reset,
  input  logic                    l1_load_valid,
  input  logic [511:0]            l1_load_data,
  output logic                    l1_load_credit,
  input  logic [1:0]              push_valid,
  input  logic [2*LOAD_ENTRY-1:0] push_entry,
  output logic [1:0]              push_space,
  output logic                    write_valid,
  output logic [7:0]              write_prow,
  output logic [511:0]            write_data,
  output logic [63:0]             write_byte_mask,
  output logic [7:0]              write_id,
  input  logic                    write_grant,
  output logic                    empty
);

  localparam int QUEUE_ROWS = 3;
  localparam int DESTINATIONS = 16;
  localparam int CREDITS = 4;

  logic                  hold_off;
  logic                  arrival_new;
  logic [511:0]          arrival_data;
  logic                  arrival_held;
  logic                  arrival;
  logic [511:0]          queue_data [QUEUE_ROWS];
  logic [1:0]            queue_write;
  logic [1:0]            queue_read;
  logic [1:0]            queued;
  logic                  row_available;
  logic                  arrival_leaves;
  logic                  queue_pop;
  logic                  arrival_moves;
  logic [2:0]            credits_owed;
  logic [LOAD_ENTRY-1:0] destination [DESTINATIONS];
  logic [3:0]            destination_write;
  logic [3:0]            destination_read;
  logic [4:0]            destinations;
  logic [4:0]            destinations_next;
  logic [1:0]            push_count;
  logic [LOAD_ENTRY-1:0] push_first;
  logic [LOAD_ENTRY-1:0] push_second;
  logic [LOAD_ENTRY-1:0] head;
  logic [6:0]            byte_count;
  logic                  row_inside;

  // L1 port registers
  // The valid register is cleared one cycle later than the reset, so that a
  // row arriving in the cycle after rst_n rises is dropped as well.
  always_ff @(posedge clock) begin
    hold_off <= reset;
  end

  always_ff @(posedge clock) begin
    if (hold_off) begin
      arrival_new <= 1'b0;
    end else begin
      arrival_new <= l1_load_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (l1_load_valid) begin
      arrival_data <= l1_load_data;
    end
  end

  // row order: queue first, then the port data register
  assign arrival = arrival_new || arrival_held;
  assign row_available = queued != 2'd0 || arrival;
  assign write_data = queued != 2'd0 ? queue_data[queue_read] : arrival_data;

  assign queue_pop = write_grant && queued != 2'd0;
  assign arrival_leaves = write_grant && queued == 2'd0;

  // The port data register keeps its row only while the queue is full. Four
  // rows are then held, the L1 has no credit left, and no row can overwrite it.
  assign arrival_moves = arrival && !arrival_leaves && (queued != 2'(QUEUE_ROWS) || queue_pop);

  always_ff @(posedge clock) begin
    if (arrival_moves) begin
      queue_data[queue_write] <= arrival_data;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      arrival_held <= 1'b0;
      queue_write <= '0;
      queue_read <= '0;
      queued <= '0;
    end else begin
      arrival_held <= arrival && !arrival_leaves && !arrival_moves;
      if (arrival_moves) begin
        queue_write <= queue_write == 2'(QUEUE_ROWS - 1) ? 2'd0 : queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read == 2'(QUEUE_ROWS - 1) ? 2'd0 : queue_read + 2'd1;
      end
      queued <= queued + 2'(arrival_moves) - 2'(queue_pop);
    end
  end

  // credit return
  always_ff @(posedge clock) begin
    if (reset) begin
      credits_owed <= 3'(CREDITS);
      l1_load_credit <= 1'b0;
    end else begin
      l1_load_credit <= credits_owed != 3'd0;
      credits_owed <= credits_owed - 3'(credits_owed != 3'd0) + 3'(write_grant);
    end
  end

  // destination queue, slot 0 older
  assign push_count = 2'(push_valid[0]) + 2'(push_valid[1]);
  assign push_first = push_valid[0] ? push_entry[LOAD_ENTRY-1:0] : push_entry[2*LOAD_ENTRY-1:LOAD_ENTRY];
  assign push_second = push_entry[2*LOAD_ENTRY-1:LOAD_ENTRY];

  always_ff @(posedge clock) begin
    if (push_count != 2'd0) begin
      destination[destination_write] <= push_first;
    end
    if (push_count == 2'd2) begin
      destination[destination_write + 4'd1] <= push_second;
    end
  end

  assign destinations_next = destinations + 5'(push_count) - 5'(write_grant);

  always_ff @(posedge clock) begin
    if (reset) begin
      destination_write <= '0;
      destination_read <= '0;
      destinations <= '0;
      push_space <= 2'b11;
    end else begin
      destination_write <= destination_write + 4'(push_count);
      destination_read <= destination_read + 4'(write_grant);
      destinations <= destinations_next;
      push_space[0] <= destinations_next <= 5'(DESTINATIONS - 1);
      push_space[1] <= destinations_next <= 5'(DESTINATIONS - 2);
    end
  end

  // bank write request
  assign head = destination[destination_read];
  assign write_id = head[23:16];
  assign write_prow = head[15:8];
  assign byte_count = head[7:1];
  assign row_inside = head[0];
  assign write_valid = row_available && destinations != 5'd0;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      write_byte_mask[b] = row_inside && 7'(b) < byte_count;
    end
  end

  assign empty = !row_available && destinations == 5'd0 && credits_owed == 3'd0;

endmodule
