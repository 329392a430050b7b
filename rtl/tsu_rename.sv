// Tile rename. The first row of a load or A/C instruction and every tile zero
// take a new physical tile from the home bank of the architectural tile, and
// rename stalls until that bank has one free. A count per physical tile holds
// it while it is mapped, while an in-flight micro-op reads or writes one of its
// rows, and, for the C tile that an A/C instruction replaces, from the first
// row's rename to the last row's. Both slots are renamed in one cycle, slot 1
// seeing the map as slot 0 leaves it, and slot 0 leaves alone when only slot 1
// lacks a tile, queue entries or a load destination.

module tsu_rename
  import tsu_pkg::*;
#(
  parameter int COUNT_WIDTH = 6
) (
  input  logic                   clock,
  input  logic                   reset,
  input  logic [1:0]             rename_valid,
  input  uop_t [1:0]             rename_uop,
  output logic [1:0]             rename_go,
  input  logic [39:0]            config_rows,
  input  logic [55:0]            config_bytes,
  input  logic [COUNT_WIDTH-1:0] queue_free,
  input  logic [1:0]             push_space,
  output logic [1:0]             push_valid,
  output logic [47:0]            push_entry,
  output logic [1:0]             insert_valid,
  output entry_t [1:0]           insert_entry,
  output logic                   clear_all,
  output logic [1:0]             allocate_valid,
  output logic [7:0]             allocate_tile,
  output logic [31:0]            allocate_ready,
  output logic [1:0]             complete_valid,
  output logic [15:0]            complete_id,
  output logic [1:0]             complete_fault,
  input  logic [1:0]             read_drop_valid,
  input  logic [7:0]             read_drop_tile,
  input  logic [1:0]             write_drop_valid,
  input  logic [7:0]             write_drop_tile,
  output logic [111:0]           tile_bytes
);

  logic [3:0]        map [8];
  logic [4:0]        shape_rows [8];
  logic [6:0]        shape_bytes [8];
  logic [6:0]        physical_bytes [16];
  logic [6:0]        count [16];
  logic signed [3:0] change [16];
  logic [15:0]       allocated;
  logic [3:0]        held;

  logic [15:0]       free;
  logic [3:0]        first_free [2];
  logic [3:0]        second_free [2];
  logic [1:0]        has_one;
  logic [1:0]        has_two;

  logic [1:0]        is_load;
  logic [1:0]        is_store;
  logic [1:0]        is_zero;
  logic [1:0]        is_b;
  logic [1:0]        is_ac;
  logic [1:0]        is_config;
  logic [1:0]        refused;
  logic [1:0]        allocates;
  logic [1:0]        queued;
  logic [1:0]        bank_need [2];
  logic              banks_ok;
  logic [COUNT_WIDTH-1:0] queue_need;
  logic              queue_ok;
  logic              load_ok;
  logic              first_bank_ok;
  logic [COUNT_WIDTH-1:0] first_queue_need;
  logic              first_ok;
  logic              apply;

  logic [3:0]        current [2];
  logic [3:0]        source_tile_a [2];
  logic [3:0]        new_tile [2];
  logic [3:0]        held_before [2];
  logic [3:0]        held_after;
  logic [3:0]        c_tile [2];
  logic [3:0]        destination_tile [2];
  logic [1:0]        row_inside;
  logic [6:0]        row_bytes [2];
  logic signed [3:0] change_first [16];
  logic signed [3:0] change_both [16];

  // lane decode
  for (genvar lane = 0; lane < 2; lane++) begin : lane_decode
    assign is_load[lane] = rename_valid[lane] && rename_uop[lane].kind == KIND_LOAD;
    assign is_store[lane] = rename_valid[lane] && rename_uop[lane].kind == KIND_STORE;
    assign is_zero[lane] = rename_valid[lane] && rename_uop[lane].kind == KIND_ZERO;
    assign is_b[lane] = rename_valid[lane] && rename_uop[lane].kind == KIND_B;
    assign is_ac[lane] = rename_valid[lane] && rename_uop[lane].kind == KIND_AC && rename_uop[lane].tile != rename_uop[lane].tile_a;
    assign is_config[lane] = rename_valid[lane] && rename_uop[lane].kind == KIND_CONFIG;
    assign refused[lane] = rename_valid[lane] && (rename_uop[lane].kind > KIND_CONFIG || (rename_uop[lane].kind == KIND_AC && rename_uop[lane].tile == rename_uop[lane].tile_a));
    assign allocates[lane] = is_zero[lane] || ((is_load[lane] || is_ac[lane]) && rename_uop[lane].first);
    assign queued[lane] = is_store[lane] || is_b[lane] || is_ac[lane];
    assign row_inside[lane] = {1'b0, rename_uop[lane].row} < shape_rows[rename_uop[lane].tile];
    assign row_bytes[lane] = shape_bytes[rename_uop[lane].tile];
  end

  // free list
  // A tile allocated in the last cycle still has a zero count until its
  // change lands, so it is kept off the list for that cycle.
  for (genvar p = 0; p < 16; p++) begin : free_tile
    assign free[p] = count[p] == 7'd0 && !allocated[p];
  end

  for (genvar bank = 0; bank < 2; bank++) begin : bank_free
    logic [7:0] candidates;
    logic [7:0] rest;
    assign candidates = free[8*bank +: 8];

    always_comb begin
      first_free[bank] = 4'(8 * bank);
      for (int p = 7; p >= 0; p--) begin
        if (candidates[p]) begin
          first_free[bank] = 4'(8 * bank + p);
        end
      end
    end

    assign rest = candidates & ~(8'd1 << first_free[bank][2:0]);

    always_comb begin
      second_free[bank] = 4'(8 * bank);
      for (int p = 7; p >= 0; p--) begin
        if (rest[p]) begin
          second_free[bank] = 4'(8 * bank + p);
        end
      end
    end

    assign has_one[bank] = candidates != 8'd0;
    assign has_two[bank] = rest != 8'd0;
    assign bank_need[bank] = 2'(allocates[0] && rename_uop[0].tile[2] == 1'(bank)) + 2'(allocates[1] && rename_uop[1].tile[2] == 1'(bank));
  end

  // stall
  // The queue must also hold the entries in the insert register, which land
  // in this cycle. Slot 0 goes when its own needs are met, and slot 1 only
  // when the needs of both are, so slot 1 never passes slot 0.
  assign banks_ok = (bank_need[0] == 2'd0 || (bank_need[0] == 2'd1 && has_one[0]) || has_two[0])
                 && (bank_need[1] == 2'd0 || (bank_need[1] == 2'd1 && has_one[1]) || has_two[1]);
  assign queue_need = COUNT_WIDTH'(queued[0]) + COUNT_WIDTH'(queued[1]) + COUNT_WIDTH'(insert_valid[0]) + COUNT_WIDTH'(insert_valid[1]);
  assign queue_ok = queue_free >= queue_need;
  assign load_ok = is_load == 2'b00 || (is_load != 2'b11 && push_space[0]) || push_space[1];

  assign first_bank_ok = !allocates[0] || has_one[rename_uop[0].tile[2]];
  assign first_queue_need = COUNT_WIDTH'(queued[0]) + COUNT_WIDTH'(insert_valid[0]) + COUNT_WIDTH'(insert_valid[1]);
  assign first_ok = first_bank_ok && queue_free >= first_queue_need && (!is_load[0] || push_space[0]);

  assign rename_go[0] = rename_valid[0] && first_ok;
  assign rename_go[1] = rename_valid[1] && banks_ok && queue_ok && load_ok;
  assign apply = rename_go[0] && is_config[0] && !rename_uop[0].fault;

  // map lookups, slot 1 after slot 0
  assign new_tile[0] = first_free[rename_uop[0].tile[2]];
  assign new_tile[1] = allocates[0] && rename_uop[0].tile[2] == rename_uop[1].tile[2] ? second_free[rename_uop[1].tile[2]] : first_free[rename_uop[1].tile[2]];

  assign current[0] = map[rename_uop[0].tile];
  assign source_tile_a[0] = map[rename_uop[0].tile_a];
  assign current[1] = allocates[0] && rename_uop[0].tile == rename_uop[1].tile ? new_tile[0] : map[rename_uop[1].tile];
  assign source_tile_a[1] = allocates[0] && rename_uop[0].tile == rename_uop[1].tile_a ? new_tile[0] : map[rename_uop[1].tile_a];

  assign held_before[0] = held;
  assign held_before[1] = is_ac[0] && rename_uop[0].first ? current[0] : held;
  assign held_after = is_ac[1] && rename_uop[1].first ? current[1] : held_before[1];

  for (genvar lane = 0; lane < 2; lane++) begin : lane_rows
    assign c_tile[lane] = rename_uop[lane].first ? current[lane] : held_before[lane];
    assign destination_tile[lane] = rename_uop[lane].first ? new_tile[lane] : current[lane];
  end

  // reference changes
  // Each lane touches at most four distinct tiles: the A source, the tile
  // mapped now, a new tile and the held C tile. The sums for slot 0 alone and
  // for both slots are both formed, and the stall picks one at the register.
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      logic signed [3:0] change_next;
      change_next = 4'sd0;
      for (int lane = 0; lane < 2; lane++) begin
        if (is_ac[lane] && source_tile_a[lane] == 4'(p)) begin
          change_next = change_next + 4'sd1;
        end
        if (current[lane] == 4'(p)) begin
          if (is_store[lane] || is_b[lane]) begin
            change_next = change_next + 4'sd1;
          end
          if ((is_load[lane] || is_ac[lane]) && !rename_uop[lane].first) begin
            change_next = change_next + 4'sd1;
          end
          if (is_zero[lane] || (is_load[lane] && rename_uop[lane].first)) begin
            change_next = change_next - 4'sd1;
          end
          if (is_ac[lane] && rename_uop[lane].first && !rename_uop[lane].last) begin
            change_next = change_next + 4'sd1;
          end
        end
        if (allocates[lane] && new_tile[lane] == 4'(p)) begin
          change_next = change_next + (is_zero[lane] ? 4'sd1 : 4'sd2);
        end
        if (is_ac[lane] && !rename_uop[lane].first && !rename_uop[lane].last && held_before[lane] == 4'(p)) begin
          change_next = change_next + 4'sd1;
        end
        if (lane == 0) begin
          change_first[p] = change_next;
        end
      end
      change_both[p] = change_next;
    end
  end

  // reference counts
  for (genvar p = 0; p < 16; p++) begin : counts
    logic [2:0] drops;
    assign drops = 3'(read_drop_valid[0] && read_drop_tile[3:0] == 4'(p))
                 + 3'(read_drop_valid[1] && read_drop_tile[7:4] == 4'(p))
                 + 3'(write_drop_valid[0] && write_drop_tile[3:0] == 4'(p))
                 + 3'(write_drop_valid[1] && write_drop_tile[7:4] == 4'(p));

    always_ff @(posedge clock) begin
      if (reset || apply) begin
        count[p] <= p % 8 < 4 ? 7'd1 : 7'd0;
        change[p] <= 4'sd0;
        allocated[p] <= 1'b0;
      end else begin
        count[p] <= count[p] + 7'(change[p]) - 7'(drops);
        change[p] <= rename_go[1] ? change_both[p] : rename_go[0] ? change_first[p] : 4'sd0;
        allocated[p] <= (rename_go[0] && allocates[0] && new_tile[0] == 4'(p)) || (rename_go[1] && allocates[1] && new_tile[1] == 4'(p));
      end
    end
  end

  // map, held C tile and shapes
  // Architectural tile t starts on physical tile t (bank 0) or t + 4 (bank 1).
  always_ff @(posedge clock) begin
    if (reset || apply) begin
      for (int t = 0; t < 8; t++) begin
        map[t] <= t < 4 ? 4'(t) : 4'(t + 4);
      end
      held <= 4'd0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (rename_go[1] && allocates[1] && rename_uop[1].tile == 3'(t)) begin
          map[t] <= new_tile[1];
        end else if (rename_go[0] && allocates[0] && rename_uop[0].tile == 3'(t)) begin
          map[t] <= new_tile[0];
        end
      end
      if (rename_go[1]) begin
        held <= held_after;
      end else if (rename_go[0]) begin
        held <= held_before[1];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      for (int t = 0; t < 8; t++) begin
        shape_rows[t] <= 5'd16;
        shape_bytes[t] <= 7'd64;
      end
    end else if (apply) begin
      for (int t = 0; t < 8; t++) begin
        shape_rows[t] <= config_rows[5*t +: 5];
        shape_bytes[t] <= config_bytes[7*t +: 7];
      end
    end
  end

  // bytes per row of each physical tile, taken from its architectural tile
  always_ff @(posedge clock) begin
    if (reset) begin
      for (int p = 0; p < 16; p++) begin
        physical_bytes[p] <= 7'd64;
      end
    end else if (apply) begin
      for (int t = 0; t < 8; t++) begin
        physical_bytes[t < 4 ? t : t + 4] <= config_bytes[7*t +: 7];
      end
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (rename_go[lane] && allocates[lane]) begin
          physical_bytes[new_tile[lane]] <= row_bytes[lane];
        end
      end
    end
  end

  for (genvar p = 0; p < 16; p++) begin : bytes_out
    assign tile_bytes[7*p +: 7] = physical_bytes[p];
  end

  // scoreboard allocation
  // A new tile is ready outside its configured rows, everywhere for a tile
  // zero, and unwritten throughout.
  assign clear_all = apply;

  for (genvar lane = 0; lane < 2; lane++) begin : allocate
    assign allocate_valid[lane] = rename_go[lane] && allocates[lane];
    assign allocate_tile[4*lane +: 4] = new_tile[lane];
    for (genvar r = 0; r < 16; r++) begin : rows
      assign allocate_ready[16*lane + r] = is_zero[lane] || 5'(r) >= shape_rows[rename_uop[lane].tile];
    end
  end

  // load destinations
  for (genvar lane = 0; lane < 2; lane++) begin : load_push
    assign push_valid[lane] = rename_go[lane] && is_load[lane];
    assign push_entry[24*lane +: 24] = {rename_uop[lane].rob_id, destination_tile[lane], rename_uop[lane].row, row_bytes[lane], row_inside[lane]};
  end

  // queue insert register
  always_ff @(posedge clock) begin
    if (reset) begin
      insert_valid <= 2'b00;
    end else begin
      insert_valid <= rename_go & queued;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : insert_lanes
    always_ff @(posedge clock) begin
      if (rename_go[lane] && queued[lane]) begin
        insert_entry[lane].op <= is_store[lane] ? OP_STORE : is_b[lane] ? OP_B : OP_AC;
        insert_entry[lane].source_a <= {is_ac[lane] ? source_tile_a[lane] : current[lane], rename_uop[lane].row};
        insert_entry[lane].source_c <= {c_tile[lane], rename_uop[lane].row};
        insert_entry[lane].destination <= {destination_tile[lane], rename_uop[lane].row};
        insert_entry[lane].row_inside <= row_inside[lane];
        insert_entry[lane].rob_id <= rename_uop[lane].rob_id;
        insert_entry[lane].format <= rename_uop[lane].format;
      end
    end
  end

  // completions at rename: tile zero, configuration and refused micro-ops
  always_ff @(posedge clock) begin
    if (reset) begin
      complete_valid <= 2'b00;
    end else begin
      complete_valid <= rename_go & (is_zero | is_config | refused);
    end
  end

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (rename_go[lane]) begin
        complete_id[8*lane +: 8] <= rename_uop[lane].rob_id;
        complete_fault[lane] <= refused[lane] || (is_config[lane] && rename_uop[lane].fault);
      end
    end
  end

endmodule
