// Micro-op intake. Slots land in the uop_ port registers, wait in a two-slot
// skid buffer while rename stalls, and are decoded into the rename register.
// A configuration packet ends here: its eight slots are checked and held, and
// once every older micro-op has completed, a single configuration op goes on
// to rename. We also keep the in-flight count behind the busy-cycle counter.

module tsu_intake
  import tsu_pkg::*;
(
  input  logic         clock,
  input  logic         reset,
  input  logic [1:0]   uop_valid,
  input  logic [127:0] uop_data,
  output logic         uop_ready,
  output logic [1:0]   rename_valid,
  output uop_t [1:0]   rename_uop,
  input  logic [1:0]   rename_go,
  output logic [39:0]  config_rows,
  output logic [55:0]  config_bytes,
  input  logic [1:0]   rob_valid,
  output logic         busy,
  output logic         active
);

  typedef struct packed {
    logic       beat;
    logic       start;
    logic       operation;
    logic       closing;
    logic [2:0] left_after;
  } slot_class_t;

  function automatic logic [2:0] beats_after(logic valid, logic [2:0] left, logic [2:0] kind);
    if (valid && left != 3'd0) begin
      return left - 3'd1;
    end else if (valid && kind == KIND_CONFIG) begin
      return 3'd7;
    end else begin
      return left;
    end
  endfunction

  function automatic slot_class_t classify(logic valid, logic [2:0] left, logic [2:0] kind);
    slot_class_t result;
    result.beat = valid && left != 3'd0;
    result.start = valid && left == 3'd0 && kind == KIND_CONFIG;
    result.operation = valid && left == 3'd0 && kind != KIND_CONFIG;
    result.closing = result.beat && left == 3'd1;
    result.left_after = beats_after(valid, left, kind);
    return result;
  endfunction

  // Packet slot 0 carries palette 1 and zero reserved bits, slot 1 the rows
  // (1 to 16) and slot 2 the bytes per row (1 to 64) of each tile, and the
  // remaining slots are zero.
  function automatic logic packet_ok(logic [63:0] data, logic starts, logic [2:0] left);
    logic ok;
    ok = 1'b1;
    if (starts) begin
      ok = data[31:24] == 8'd1 && data[63:32] == 32'd0;
    end else if (left == 3'd7) begin
      for (int t = 0; t < 8; t++) begin
        if (data[8*t +: 8] == 8'd0 || data[8*t +: 8] > 8'd16) begin
          ok = 1'b0;
        end
      end
    end else if (left == 3'd6) begin
      for (int t = 0; t < 8; t++) begin
        if (data[8*t +: 8] == 8'd0 || data[8*t +: 8] > 8'd64) begin
          ok = 1'b0;
        end
      end
    end else begin
      ok = data == 64'd0;
    end
    return ok;
  endfunction

  logic [1:0]   port_valid;
  logic         ready_delayed;
  logic [127:0] port_data;
  logic [1:0]   arrived;
  logic [1:0]   held;
  logic [1:0]   port_slots;
  logic [1:0]   skid_valid;
  logic [127:0] skid_data;
  logic         from_skid;
  logic [1:0]   head_valid;
  logic [127:0] head_data;
  logic [1:0]   remaining;
  logic [1:0]   skid_valid_next;

  logic [2:0]   beats_left;
  logic         draining;
  logic [7:0]   config_id;
  logic         config_fault;
  logic [8:0]   outstanding;
  logic [8:0]   outstanding_next;
  logic [1:0]   completed;

  uop_t [1:0]   head_uop;
  slot_class_t  class_0;
  slot_class_t  class_1;
  logic [1:0]   beat;
  logic [1:0]   start;
  logic [1:0]   closing;
  logic [1:0]   operation;
  logic [1:0]   slot_ok;
  logic         room;
  logic         inject;
  logic [1:0]   take;
  logic [1:0]   passed;
  logic         fault_after [2];

  logic [2:0]   port_beats;
  logic [2:0]   port_left;
  logic [8:0]   in_flight;
  logic [8:0]   in_flight_next;

  // uop_ port registers
  // The valid pins are registered raw and qualified by the delayed ready, so
  // no logic sits between a pin and its flop. A data slot loads only when it
  // is accepted.
  always_ff @(posedge clock) begin
    port_valid <= uop_valid;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      ready_delayed <= 1'b0;
    end else begin
      ready_delayed <= uop_ready;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : port_slot
    always_ff @(posedge clock) begin
      if (uop_valid[slot] && uop_ready) begin
        port_data[64*slot +: 64] <= uop_data[64*slot +: 64];
      end
    end
  end

  assign arrived = port_valid & {2{ready_delayed}};
  assign port_slots = arrived | held;

  // head of the intake
  assign from_skid = skid_valid != 2'b00;
  assign head_valid = from_skid ? skid_valid : port_slots;
  assign head_data = from_skid ? skid_data : port_data;

  // slot classes in order
  // A slot is a configuration data beat while beats remain, the start of a
  // configuration when its kind says so, and an ordinary micro-op otherwise.
  for (genvar slot = 0; slot < 2; slot++) begin : decode_slots
    assign head_uop[slot] = decode(head_data[64*slot +: 24]);
  end

  assign class_0 = classify(head_valid[0], beats_left, head_uop[0].kind);
  assign class_1 = classify(head_valid[1], class_0.left_after, head_uop[1].kind);

  assign beat = {class_1.beat, class_0.beat};
  assign start = {class_1.start, class_0.start};
  assign operation = {class_1.operation, class_0.operation};
  assign closing = {class_1.closing, class_0.closing};

  // packet checks
  assign slot_ok[0] = packet_ok(head_data[63:0], class_0.start, beats_left);
  assign slot_ok[1] = packet_ok(head_data[127:64], class_1.start, class_0.left_after);

  // take
  // Nothing is taken while we drain. The slot after a packet's last beat
  // waits in the skid buffer until the configuration has been applied.
  assign room = (rename_valid & ~rename_go) == 2'b00;
  assign inject = draining && outstanding == 9'd0 && room;
  assign take[0] = room && !draining && head_valid[0];
  assign take[1] = room && !draining && head_valid[1] && !closing[0];
  assign passed = take & operation;

  // rename register
  // Slot 0 can leave rename without slot 1, which then waits alone in its lane.
  always_ff @(posedge clock) begin
    if (reset) begin
      rename_valid <= 2'b00;
    end else if (inject) begin
      rename_valid <= 2'b01;
    end else if (room) begin
      rename_valid <= passed;
    end else begin
      rename_valid <= rename_valid & ~rename_go;
    end
  end

  always_ff @(posedge clock) begin
    if (inject) begin
      rename_uop[0] <= '0;
      rename_uop[0].kind <= KIND_CONFIG;
      rename_uop[0].rob_id <= config_id;
      rename_uop[0].fault <= config_fault;
    end else if (room) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (passed[slot]) begin
          rename_uop[slot] <= head_uop[slot];
        end
      end
    end
  end

  // skid buffer
  // With the skid busy, new port slots stay where they are. uop_ready falls
  // as soon as the skid holds anything, so no slot can overwrite them.
  assign remaining = head_valid & ~take;

  always_comb begin
    if (from_skid && remaining == 2'b00) begin
      skid_valid_next = port_slots;
    end else begin
      skid_valid_next = remaining;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      skid_valid <= 2'b00;
      held <= 2'b00;
      uop_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      held <= from_skid && remaining != 2'b00 ? port_slots : 2'b00;
      uop_ready <= skid_valid_next == 2'b00;
    end
  end

  always_ff @(posedge clock) begin
    if (from_skid ? remaining == 2'b00 && port_slots != 2'b00 : remaining != 2'b00) begin
      skid_data <= port_data;
    end
  end

  // configuration packet
  assign fault_after[0] = start[0] && take[0] ? !slot_ok[0] : config_fault || (beat[0] && take[0] && !slot_ok[0]);
  assign fault_after[1] = start[1] && take[1] ? !slot_ok[1] : fault_after[0] || (beat[1] && take[1] && !slot_ok[1]);

  always_ff @(posedge clock) begin
    if (reset) begin
      beats_left <= 3'd0;
      draining <= 1'b0;
    end else begin
      if (take[1]) begin
        beats_left <= class_1.left_after;
      end else if (take[0]) begin
        beats_left <= class_0.left_after;
      end
      if (inject) begin
        draining <= 1'b0;
      end else if ((take[0] && closing[0]) || (take[1] && closing[1])) begin
        draining <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if ((take & (start | beat)) != 2'b00) begin
      config_fault <= fault_after[1];
    end
    for (int slot = 0; slot < 2; slot++) begin
      logic [2:0] left;
      left = slot == 0 ? beats_left : class_0.left_after;
      if (take[slot] && start[slot]) begin
        config_id <= head_uop[slot].rob_id;
      end
      if (take[slot] && beat[slot] && left == 3'd7) begin
        for (int t = 0; t < 8; t++) begin
          config_rows[5*t +: 5] <= head_data[64*slot + 8*t +: 5];
        end
      end
      if (take[slot] && beat[slot] && left == 3'd6) begin
        for (int t = 0; t < 8; t++) begin
          config_bytes[7*t +: 7] <= head_data[64*slot + 8*t +: 7];
        end
      end
    end
  end

  // drain count
  // Micro-ops passed to rename less completions sent on rob_. A configuration
  // applies only when this reaches zero, and it counts itself once injected.
  assign completed = rob_valid;
  assign outstanding_next = outstanding + 9'(passed[0]) + 9'(passed[1]) + 9'(inject) - 9'(completed[0]) - 9'(completed[1]);

  always_ff @(posedge clock) begin
    if (reset) begin
      outstanding <= 9'd0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // busy-cycle count
  // Cycle t is busy when a micro-op accepted before t-1 has not completed on
  // rob_ before t. Accepted slots are seen a cycle late in the port registers,
  // so the sum below is exactly that set, and busy is its registered test.
  // Data beats of a configuration are not micro-ops and are not counted.
  assign port_left = beats_after(arrived[0], port_beats, port_data[2:0]);

  assign in_flight_next = in_flight + 9'(arrived[0] && port_beats == 3'd0) + 9'(arrived[1] && port_left == 3'd0) - 9'(completed[0]) - 9'(completed[1]);

  always_ff @(posedge clock) begin
    if (reset) begin
      port_beats <= 3'd0;
      in_flight <= 9'd0;
      busy <= 1'b0;
    end else begin
      port_beats <= beats_after(arrived[1], port_left, port_data[66:64]);
      in_flight <= in_flight_next;
      busy <= in_flight_next != 9'd0;
    end
  end

  // activity for the scheduler's clock enable
  assign active = head_valid != 2'b00 || rename_valid != 2'b00 || draining || outstanding != 9'd0;

endmodule
