// Tile scheduler and tile register file

module tsu
  import tsu_pkg::*;
#(
  parameter int QUEUE_DEPTH = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pmc_clk,
  input  logic         pmc_rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic [1:0]   uop_valid,
  input  logic [127:0] uop_data,
  output logic         uop_ready,
  output logic [1:0]   rob_valid,
  output logic [15:0]  rob_id,
  output logic [1:0]   rob_fault,
  input  logic         l1_load_valid,
  input  logic [511:0] l1_load_data,
  output logic         l1_load_credit,
  output logic         l1_store_valid,
  output logic [511:0] l1_store_data,
  output logic [7:0]   l1_store_id,
  input  logic         l1_store_ready,
  output logic         array_valid,
  output logic [2:0]   array_kind,
  output logic         array_format,
  output logic [7:0]   array_tag,
  output logic [511:0] array_a_data,
  output logic [511:0] array_c_data,
  input  logic         array_result_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   array_result_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [511:0] array_result_data,
  input  logic         pmc_req,
  output logic         pmc_ack,
  output logic [31:0]  pmc_busy_count
);

  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  logic         reset;
  logic         scheduler_open;
  logic [1:0]   bank_open;
  logic         operand_open;
  logic         store_open;
  logic         intake_clock;
  logic         scheduler_clock;
  logic [1:0]   bank_clock;
  logic         operand_clock;
  logic         store_clock;

  logic [1:0]   rename_valid;
  uop_t [1:0]   rename_uop;
  logic [1:0]   rename_go;
  logic [39:0]  config_rows;
  logic [55:0]  config_bytes;
  logic         busy;
  logic         intake_active;

  logic [COUNT_WIDTH-1:0] queue_free;
  logic [1:0]   push_valid;
  logic [47:0]  push_entry;
  logic [1:0]   push_space;
  logic [1:0]   insert_valid;
  entry_t [1:0] insert_entry;
  logic         clear_all;
  logic [1:0]   allocate_valid;
  logic [7:0]   allocate_tile;
  logic [31:0]  allocate_ready;
  logic [1:0]   rename_complete_valid;
  logic [15:0]  rename_complete_id;
  logic [1:0]   rename_complete_fault;
  logic [111:0] tile_bytes;

  logic [31:0]  lookup_row;
  logic [3:0]   lookup_ready;
  logic [255:0] written;

  logic         store_space;
  logic         store_reserve;
  logic [31:0]  tag_busy;
  logic [1:0]   read_enable;
  logic [13:0]  read_address;
  logic         issue_valid;
  logic [1:0]   issue_op;
  logic         issue_a_bank;
  logic         issue_c_bank;
  logic         issue_pair;
  logic [4:0]   issue_tag;
  logic [7:0]   issue_id;
  logic         issue_format;
  logic [7:0]   issue_destination;
  logic         issue_inside;
  logic [1:0]   drop_valid;
  logic [7:0]   drop_tile;
  logic         queue_nonempty;
  logic         queue_has_store;

  logic [511:0] bank_data [2];
  logic [1:0]   write_valid;
  logic [7:0]   write_row [2];
  logic [1:0]   write_inside;
  logic [7:0]   write_id [2];
  logic [1:0]   write_result;
  logic [1:0]   load_grant;

  logic         result_valid;
  logic [7:0]   result_row;
  logic [6:0]   result_bytes;
  logic         result_inside;
  logic [7:0]   result_id;
  logic [511:0] result_data;
  logic [4:0]   result_tag;
  logic [31:0]  tag_bank;
  logic         fill_valid;
  logic [511:0] fill_data;
  logic [7:0]   fill_id;
  logic         send_complete_valid;
  logic [7:0]   send_complete_id;
  logic         operand_busy;

  logic         load_write_valid;
  logic [7:0]   load_write_row;
  logic [511:0] load_write_data;
  logic [63:0]  load_write_mask;
  logic [7:0]   load_write_id;
  logic         load_empty;

  logic         store_complete_valid;
  logic [7:0]   store_complete_id;
  logic         store_empty;

  logic [5:0]   set_valid;
  logic [47:0]  set_id;
  logic [5:0]   set_fault;
  logic         load_done;
  logic         result_done;
  logic [31:0]  busy_count;

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // clocks and reset
  tsu_clock_control clock_control (
    .clock            (clk),
    .rst_n            (rst_n),
    .reset            (reset),
    .intake_active    (intake_active),
    .queue_nonempty   (queue_nonempty),
    .queue_has_store  (queue_has_store),
    .insert_store     ({insert_valid[1] && insert_entry[1].op == OP_STORE, insert_valid[0] && insert_entry[0].op == OP_STORE}),
    .issue_active     (issue_valid || read_enable != 2'b00),
    .operand_busy     (operand_busy),
    .tag_busy         (tag_busy),
    .tag_bank         (tag_bank),
    .load_active      (!load_empty || push_valid != 2'b00),
    .write_active     (write_valid),
    .store_active     (!store_empty),
    .scheduler_open   (scheduler_open),
    .bank_open        (bank_open),
    .operand_open     (operand_open),
    .store_open       (store_open)
  );

  // The intake and arrival-port gate stays open in functional operation. It
  // keeps the port registers one gate below the clock entry, like the others.
  tsu_clock_gate intake_gate (
    .clock       (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clock (intake_clock)
  );

  tsu_clock_gate scheduler_gate (
    .clock       (clk),
    .enable      (scheduler_open),
    .test_enable (scan_en),
    .gated_clock (scheduler_clock)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : bank_gates
    tsu_clock_gate gate (
      .clock       (clk),
      .enable      (bank_open[bank]),
      .test_enable (scan_en),
      .gated_clock (bank_clock[bank])
    );
  end

  tsu_clock_gate operand_gate (
    .clock       (clk),
    .enable      (operand_open),
    .test_enable (scan_en),
    .gated_clock (operand_clock)
  );

  tsu_clock_gate store_gate (
    .clock       (clk),
    .enable      (store_open),
    .test_enable (scan_en),
    .gated_clock (store_clock)
  );

  // intake and rename
  tsu_intake intake (
    .clock          (intake_clock),
    .reset          (reset),
    .uop_valid      (uop_valid),
    .uop_data       (uop_data),
    .uop_ready      (uop_ready),
    .rename_valid   (rename_valid),
    .rename_uop     (rename_uop),
    .rename_go      (rename_go),
    .config_rows    (config_rows),
    .config_bytes   (config_bytes),
    .rob_valid      (rob_valid),
    .busy           (busy),
    .active         (intake_active)
  );

  tsu_rename #(
    .COUNT_WIDTH (COUNT_WIDTH)
  ) rename (
    .clock            (scheduler_clock),
    .reset            (reset),
    .rename_valid     (rename_valid),
    .rename_uop       (rename_uop),
    .rename_go        (rename_go),
    .config_rows      (config_rows),
    .config_bytes     (config_bytes),
    .queue_free       (queue_free),
    .push_space       (push_space),
    .push_valid       (push_valid),
    .push_entry       (push_entry),
    .insert_valid     (insert_valid),
    .insert_entry     (insert_entry),
    .clear_all        (clear_all),
    .allocate_valid   (allocate_valid),
    .allocate_tile    (allocate_tile),
    .allocate_ready   (allocate_ready),
    .complete_valid   (rename_complete_valid),
    .complete_id      (rename_complete_id),
    .complete_fault   (rename_complete_fault),
    .read_drop_valid  (drop_valid),
    .read_drop_tile   (drop_tile),
    .write_drop_valid (write_valid),
    .write_drop_tile  ({write_row[1][7:4], write_row[0][7:4]}),
    .tile_bytes       (tile_bytes)
  );

  // scoreboard and issue queue
  tsu_scoreboard scoreboard (
    .clock          (scheduler_clock),
    .reset          (reset),
    .clear_all      (clear_all),
    .allocate_valid (allocate_valid),
    .allocate_tile  (allocate_tile),
    .allocate_ready (allocate_ready),
    .wake_valid     (write_valid),
    .wake_row       ({write_row[1], write_row[0]}),
    .wake_written   (write_inside),
    .lookup_row     (lookup_row),
    .lookup_ready   (lookup_ready),
    .written        (written)
  );

  tsu_issue_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) issue_queue (
    .clock             (scheduler_clock),
    .reset             (reset),
    .insert_valid      (insert_valid),
    .insert_entry      (insert_entry),
    .lookup_row        (lookup_row),
    .lookup_ready      (lookup_ready),
    .free_count        (queue_free),
    .wake_valid        (write_valid),
    .wake_row          ({write_row[1], write_row[0]}),
    .store_space       (store_space),
    .store_reserve     (store_reserve),
    .release_valid     (result_valid),
    .release_tag       (result_tag),
    .tag_busy          (tag_busy),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .issue_valid       (issue_valid),
    .issue_op          (issue_op),
    .issue_a_bank      (issue_a_bank),
    .issue_c_bank      (issue_c_bank),
    .issue_pair        (issue_pair),
    .issue_tag         (issue_tag),
    .issue_id          (issue_id),
    .issue_format      (issue_format),
    .issue_destination (issue_destination),
    .issue_inside      (issue_inside),
    .drop_valid        (drop_valid),
    .drop_tile         (drop_tile),
    .nonempty          (queue_nonempty),
    .has_store         (queue_has_store)
  );

  // tile banks
  for (genvar bank = 0; bank < 2; bank++) begin : banks
    tsu_bank #(
      .BANK (bank)
    ) tile_bank (
      .clock          (bank_clock[bank]),
      .reset          (reset),
      .read_enable    (read_enable[bank]),
      .read_address   (read_address[7*bank +: 7]),
      .written        (written[128*bank +: 128]),
      .tile_bytes     (tile_bytes[56*bank +: 56]),
      .read_data      (bank_data[bank]),
      .result_valid   (result_valid && result_row[7] == 1'(bank)),
      .result_address (result_row[6:0]),
      .result_bytes   (result_bytes),
      .result_inside  (result_inside),
      .result_id      (result_id),
      .result_data    (result_data),
      .load_valid     (load_write_valid && load_write_row[7] == 1'(bank)),
      .load_address   (load_write_row[6:0]),
      .load_mask      (load_write_mask),
      .load_id        (load_write_id),
      .load_data      (load_write_data),
      .load_grant     (load_grant[bank]),
      .write_valid    (write_valid[bank]),
      .write_row      (write_row[bank]),
      .write_inside   (write_inside[bank]),
      .write_id       (write_id[bank]),
      .write_result   (write_result[bank])
    );
  end

  // operands and results
  tsu_operand_stage operand_stage (
    .clock              (operand_clock),
    .port_clock         (intake_clock),
    .reset              (reset),
    .issue_valid        (issue_valid),
    .issue_op           (issue_op),
    .issue_a_bank       (issue_a_bank),
    .issue_c_bank       (issue_c_bank),
    .issue_pair         (issue_pair),
    .issue_tag          (issue_tag),
    .issue_id           (issue_id),
    .issue_format       (issue_format),
    .issue_destination  (issue_destination),
    .issue_inside       (issue_inside),
    .tile_bytes         (tile_bytes),
    .bank0_data         (bank_data[0]),
    .bank1_data         (bank_data[1]),
    .array_valid        (array_valid),
    .array_kind         (array_kind),
    .array_format       (array_format),
    .array_tag          (array_tag),
    .array_a_data       (array_a_data),
    .array_c_data       (array_c_data),
    .array_result_valid (array_result_valid),
    .array_result_tag   (array_result_tag[4:0]),
    .array_result_data  (array_result_data),
    .result_valid       (result_valid),
    .result_row         (result_row),
    .result_bytes       (result_bytes),
    .result_inside      (result_inside),
    .result_id          (result_id),
    .result_data        (result_data),
    .result_tag         (result_tag),
    .tag_bank           (tag_bank),
    .fill_valid         (fill_valid),
    .fill_data          (fill_data),
    .fill_id            (fill_id),
    .complete_valid     (send_complete_valid),
    .complete_id        (send_complete_id),
    .busy               (operand_busy)
  );

  // L1 load and store rows
  // The load buffer holds the load port's valid and data registers, which
  // must never be gated, so it runs on the arrival-port clock.
  tsu_load_buffer load_buffer (
    .clock           (intake_clock),
    .reset           (reset),
    .l1_load_valid   (l1_load_valid),
    .l1_load_data    (l1_load_data),
    .l1_load_credit  (l1_load_credit),
    .push_valid      (push_valid),
    .push_entry      (push_entry),
    .push_space      (push_space),
    .write_valid     (load_write_valid),
    .write_prow      (load_write_row),
    .write_data      (load_write_data),
    .write_byte_mask (load_write_mask),
    .write_id        (load_write_id),
    .write_grant     (load_grant != 2'b00),
    .empty           (load_empty)
  );

  tsu_store_buffer store_buffer (
    .clock           (store_clock),
    .reset           (reset),
    .space_available (store_space),
    .reserve         (store_reserve),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .fill_id         (fill_id),
    .l1_store_valid  (l1_store_valid),
    .l1_store_data   (l1_store_data),
    .l1_store_id     (l1_store_id),
    .l1_store_ready  (l1_store_ready),
    .complete_valid  (store_complete_valid),
    .complete_id     (store_complete_id),
    .empty           (store_empty)
  );

  // completions
  // At most one load row and one result are written in a cycle, each in one
  // of the banks.
  assign load_done = (write_valid[0] && !write_result[0]) || (write_valid[1] && !write_result[1]);
  assign result_done = (write_valid[0] && write_result[0]) || (write_valid[1] && write_result[1]);

  assign set_valid = {store_complete_valid, send_complete_valid, result_done, load_done, rename_complete_valid};
  assign set_id = {store_complete_id,
                   send_complete_id,
                   write_valid[0] && write_result[0] ? write_id[0] : write_id[1],
                   write_valid[0] && !write_result[0] ? write_id[0] : write_id[1],
                   rename_complete_id};
  assign set_fault = {4'd0, rename_complete_fault};

  tsu_completion #(
    .SOURCES (6)
  ) completion (
    .clock     (intake_clock),
    .reset     (reset),
    .set_valid (set_valid),
    .set_id    (set_id),
    .set_fault (set_fault),
    .rob_valid (rob_valid),
    .rob_id    (rob_id),
    .rob_fault (rob_fault)
  );

  // busy-cycle count and its controller port
  tsu_busy_counter busy_counter (
    .clock (intake_clock),
    .reset (reset),
    .busy  (busy),
    .count (busy_count)
  );

  tsu_pmc_port pmc_port (
    .clock          (intake_clock),
    .reset          (reset),
    .count          (busy_count),
    .pmc_clk        (pmc_clk),
    .pmc_rst_n      (pmc_rst_n),
    .pmc_req        (pmc_req),
    .pmc_ack        (pmc_ack),
    .pmc_busy_count (pmc_busy_count)
  );

endmodule
