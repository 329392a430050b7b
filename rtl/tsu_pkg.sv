// Micro-op fields, kinds and the records passed between the scheduler units

package tsu_pkg;

  // micro-op kinds
  localparam logic [2:0] KIND_LOAD = 3'd0;
  localparam logic [2:0] KIND_STORE = 3'd1;
  localparam logic [2:0] KIND_ZERO = 3'd2;
  localparam logic [2:0] KIND_B = 3'd3;
  localparam logic [2:0] KIND_AC = 3'd4;
  localparam logic [2:0] KIND_CONFIG = 3'd5;

  // row operations waiting in the issue queue
  localparam logic [1:0] OP_STORE = 2'd0;
  localparam logic [1:0] OP_B = 2'd1;
  localparam logic [1:0] OP_AC = 2'd2;

  // operand kinds on array_kind
  localparam logic [2:0] ARRAY_B = 3'd1;
  localparam logic [2:0] ARRAY_AC = 3'd2;

  // decoded micro-op
  // fault is used by a configuration only, which intake checks itself.
  typedef struct packed {
    logic [2:0] kind;
    logic [7:0] rob_id;
    logic [2:0] tile;
    logic [2:0] tile_a;
    logic [3:0] row;
    logic       first;
    logic       last;
    logic       format;
    logic       fault;
  } uop_t;

  // renamed row operation
  // Rows are physical: {physical tile, row}, and the tile's top bit is its bank.
  typedef struct packed {
    logic [1:0] op;
    logic [7:0] source_a;
    logic [7:0] source_c;
    logic [7:0] destination;
    logic       row_inside;
    logic [7:0] rob_id;
    logic       format;
  } entry_t;

  // micro-op fields
  function automatic uop_t decode(logic [23:0] slot);
    uop_t uop;
    uop.kind = slot[2:0];
    uop.rob_id = slot[10:3];
    uop.tile = slot[13:11];
    uop.tile_a = slot[16:14];
    uop.row = slot[20:17];
    uop.first = slot[21];
    uop.last = slot[22];
    uop.format = slot[23];
    uop.fault = 1'b0;
    return uop;
  endfunction

endpackage
