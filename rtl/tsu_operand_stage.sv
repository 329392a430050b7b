// East edge of the block. Row operations follow the issue register down two
// control stages to the bank read registers, where stores turn north to the
// store buffer and B and A/C rows load the operand registers, and a same-bank
// A/C pair parks A in a holding register until C arrives a cycle later. The
// in-flight table keeps the destination of each A/C tag, and the result port
// registers look it up as a result arrives.

module tsu_operand_stage
  import tsu_pkg::*;
(
  input  logic         clock,
  input  logic         port_clock,
  input  logic         reset,
  input  logic         issue_valid,
  input  logic [1:0]   issue_op,
  input  logic         issue_a_bank,
  input  logic         issue_c_bank,
  input  logic         issue_pair,
  input  logic [4:0]   issue_tag,
  input  logic [7:0]   issue_id,
  input  logic         issue_format,
  input  logic [7:0]   issue_destination,
  input  logic         issue_inside,
  input  logic [111:0] tile_bytes,
  input  logic [511:0] bank0_data,
  input  logic [511:0] bank1_data,
  output logic         array_valid,
  output logic [2:0]   array_kind,
  output logic         array_format,
  output logic [7:0]   array_tag,
  output logic [511:0] array_a_data,
  output logic [511:0] array_c_data,
  input  logic         array_result_valid,
  input  logic [4:0]   array_result_tag,
  input  logic [511:0] array_result_data,
  output logic         result_valid,
  output logic [7:0]   result_row,
  output logic [6:0]   result_bytes,
  output logic         result_inside,
  output logic [7:0]   result_id,
  output logic [511:0] result_data,
  output logic [4:0]   result_tag,
  output logic [31:0]  tag_bank,
  output logic         fill_valid,
  output logic [511:0] fill_data,
  output logic [7:0]   fill_id,
  output logic         complete_valid,
  output logic [7:0]   complete_id,
  output logic         busy
);

  typedef struct packed {
    logic       valid;
    logic [1:0] op;
    logic       a_bank;
    logic       c_bank;
    logic       pair;
    logic [4:0] tag;
    logic [7:0] id;
    logic       format;
  } stage_t;

  stage_t       read_stage;
  stage_t       data_stage;
  logic         pair_valid;
  logic [4:0]   pair_tag;
  logic         pair_format;
  logic         pair_bank;
  logic [511:0] hold_data;
  logic [511:0] a_source;
  logic         select_hold;
  logic [1:0]   select_a;
  logic [1:0]   select_c;
  logic         send_row;
  logic         send_pair;

  logic [7:0]   table_row [32];
  logic [7:0]   table_id [32];
  logic [6:0]   table_bytes [32];
  logic [31:0]  table_inside;
  logic         hold_off;
  logic [4:0]   port_tag;

  // control stages: cycle 2 (macro read), cycle 3 (bank read register)
  always_ff @(posedge clock) begin
    if (reset) begin
      read_stage.valid <= 1'b0;
      data_stage.valid <= 1'b0;
    end else begin
      read_stage.valid <= issue_valid;
      data_stage.valid <= read_stage.valid;
    end
  end

  always_ff @(posedge clock) begin
    if (issue_valid) begin
      read_stage.op <= issue_op;
      read_stage.a_bank <= issue_a_bank;
      read_stage.c_bank <= issue_c_bank;
      read_stage.pair <= issue_pair;
      read_stage.tag <= issue_tag;
      read_stage.id <= issue_id;
      read_stage.format <= issue_format;
    end
    if (read_stage.valid) begin
      data_stage.op <= read_stage.op;
      data_stage.a_bank <= read_stage.a_bank;
      data_stage.c_bank <= read_stage.c_bank;
      data_stage.pair <= read_stage.pair;
      data_stage.tag <= read_stage.tag;
      data_stage.id <= read_stage.id;
      data_stage.format <= read_stage.format;
    end
  end

  // bank select
  assign a_source = data_stage.a_bank ? bank1_data : bank0_data;

  assign send_row = data_stage.valid && (data_stage.op == OP_B || (data_stage.op == OP_AC && !data_stage.pair));
  assign send_pair = pair_valid;

  // store rows go north
  assign fill_valid = data_stage.valid && data_stage.op == OP_STORE;
  assign fill_data = a_source;
  assign fill_id = data_stage.id;

  // same-bank pair: A waits a cycle for C
  always_ff @(posedge clock) begin
    if (reset) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= data_stage.valid && data_stage.op == OP_AC && data_stage.pair;
    end
  end

  always_ff @(posedge clock) begin
    if (data_stage.valid && data_stage.op == OP_AC && data_stage.pair) begin
      hold_data <= a_source;
      pair_tag <= data_stage.tag;
      pair_format <= data_stage.format;
      pair_bank <= data_stage.a_bank;
    end
  end

  // operand registers
  // The selects are one-hot and cleared by the reset, so each data bit is one
  // AND-OR term and the reset loads zeros through the same path.
  assign select_hold = !reset && send_pair;
  assign select_a[0] = !reset && send_row && !data_stage.a_bank;
  assign select_a[1] = !reset && send_row && data_stage.a_bank;
  assign select_c[0] = !reset && ((send_pair && !pair_bank) || (send_row && data_stage.op == OP_AC && !data_stage.c_bank));
  assign select_c[1] = !reset && ((send_pair && pair_bank) || (send_row && data_stage.op == OP_AC && data_stage.c_bank));

  always_ff @(posedge clock) begin
    if (reset || send_row || send_pair) begin
      array_a_data <= ({512{select_hold}} & hold_data) | ({512{select_a[0]}} & bank0_data) | ({512{select_a[1]}} & bank1_data);
    end
    if (reset || select_c != 2'b00) begin
      array_c_data <= ({512{select_c[0]}} & bank0_data) | ({512{select_c[1]}} & bank1_data);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      array_valid <= 1'b0;
      array_kind <= 3'd0;
      array_format <= 1'b0;
      array_tag <= 8'd0;
    end else begin
      array_valid <= send_row || send_pair;
      if (send_pair) begin
        array_kind <= ARRAY_AC;
        array_format <= pair_format;
        array_tag <= {3'd0, pair_tag};
      end else if (send_row) begin
        array_kind <= data_stage.op == OP_B ? ARRAY_B : ARRAY_AC;
        array_format <= data_stage.format;
        array_tag <= {3'd0, data_stage.tag};
      end
    end
  end

  // B rows complete as they leave
  always_ff @(posedge clock) begin
    if (reset) begin
      complete_valid <= 1'b0;
    end else begin
      complete_valid <= data_stage.valid && data_stage.op == OP_B;
    end
  end

  always_ff @(posedge clock) begin
    if (data_stage.valid && data_stage.op == OP_B) begin
      complete_id <= data_stage.id;
    end
  end

  assign busy = read_stage.valid || data_stage.valid || pair_valid || array_valid || complete_valid;

  // in-flight table, written while the macro reads
  always_ff @(posedge clock) begin
    if (issue_valid && issue_op == OP_AC) begin
      table_row[issue_tag] <= issue_destination;
      table_id[issue_tag] <= issue_id;
      table_bytes[issue_tag] <= tile_bytes[7*issue_destination[7:4] +: 7];
      table_inside[issue_tag] <= issue_inside;
    end
  end

  for (genvar t = 0; t < 32; t++) begin : banks
    assign tag_bank[t] = table_row[t][7];
  end

  // result port registers
  // The valid register is never gated and is held clear for one cycle more
  // than the reset, so a result in the cycle after rst_n rises is dropped.
  always_ff @(posedge port_clock) begin
    hold_off <= reset;
  end

  always_ff @(posedge port_clock) begin
    if (reset || hold_off) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= array_result_valid;
    end
  end

  always_ff @(posedge port_clock) begin
    if (array_result_valid) begin
      port_tag <= array_result_tag[4:0];
      result_data <= array_result_data;
    end
  end

  // result lookup
  assign result_tag = port_tag;
  assign result_row = table_row[result_tag];
  assign result_id = table_id[result_tag];
  assign result_bytes = table_bytes[result_tag];
  assign result_inside = table_inside[result_tag];

  // checks
  // At most one row reaches the operand register in a cycle.
  one_row: assert property (@(posedge port_clock) disable iff (reset)
    !(send_row && send_pair));

  // A row selected in cycle 0 is on the port in cycle 4, a same-bank pair in
  // cycle 5.
  single_distance: assert property (@(posedge port_clock) disable iff (reset)
    !$past(issue_valid && issue_op != OP_STORE && !issue_pair, 3) || array_valid);

  pair_distance: assert property (@(posedge port_clock) disable iff (reset)
    !$past(issue_valid && issue_op == OP_AC && issue_pair, 4) || array_valid);

  // The result registers load only with a valid result, since their clock
  // gate follows the valid pin to keep them still while idle.
  result_held: assert property (@(posedge port_clock) disable iff (reset)
    $past(array_result_valid) || ($stable(port_tag) && $stable(result_data)));

endmodule
