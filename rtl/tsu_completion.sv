// Completion bitmap for the 256 ROB ids. Each source sets the pending bit and
// the fault bit of its id, after a register stage, and two lanes drain the
// bitmap onto the rob_ port registers, lane 0 the even ids and lane 1 the odd
// ids. A lane picks in two steps, each round robin: one cycle chooses a group
// of sixteen ids from a registered summary, and the next takes one pending id
// of that group, so no id waits more than a few hundred cycles.

module tsu_completion #(
  parameter int SOURCES = 6
) (
  input  logic                 clock,
  input  logic                 reset,
  input  logic [SOURCES-1:0]   set_valid,
  input  logic [SOURCES*8-1:0] set_id,
  input  logic [SOURCES-1:0]   set_fault,
  output logic [1:0]           rob_valid,
  output logic [15:0]          rob_id,
  output logic [1:0]           rob_fault
);

  localparam int IDS = 256;
  localparam int GROUPS = 8;
  localparam int GROUP_IDS = 16;

  logic [SOURCES-1:0]   source_valid;
  logic [SOURCES*8-1:0] source_id;
  logic [SOURCES-1:0]   source_fault;

  logic [IDS-1:0] pending;
  logic [IDS-1:0] fault;
  logic [IDS-1:0] set_hit;
  logic [IDS-1:0] set_fault_hit;
  logic [IDS-1:0] grant;

  // source registers
  always_ff @(posedge clock) begin
    if (reset) begin
      source_valid <= '0;
    end else begin
      source_valid <= set_valid;
    end
  end

  always_ff @(posedge clock) begin
    source_id <= set_id;
    source_fault <= set_fault;
  end

  // id decode
  always_comb begin
    set_hit = '0;
    set_fault_hit = '0;
    for (int s = 0; s < SOURCES; s++) begin
      for (int i = 0; i < IDS; i++) begin
        if (source_valid[s] && source_id[s*8 +: 8] == 8'(i)) begin
          set_hit[i] = 1'b1;
          set_fault_hit[i] = set_fault_hit[i] | source_fault[s];
        end
      end
    end
  end

  // pending and fault bits
  // An id is never set while it is pending, so a set and a grant of the same
  // id cannot meet.
  always_ff @(posedge clock) begin
    if (reset) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~grant) | set_hit;
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < IDS; i++) begin
      if (set_hit[i]) begin
        fault[i] <= set_fault_hit[i];
      end
    end
  end

  // drain lanes
  for (genvar lane = 0; lane < 2; lane++) begin : lanes
    logic [GROUP_IDS-1:0] request [GROUPS];
    logic [GROUP_IDS-1:0] request_fault [GROUPS];
    logic [GROUP_IDS-1:0] incoming [GROUPS];
    logic [GROUPS-1:0]    group_pending;
    logic [GROUPS-1:0]    chosen_group;
    logic [GROUPS-1:0]    groups_after;
    logic [GROUPS-1:0]    after_first;
    logic [GROUPS-1:0]    wrapped_first;
    logic [3:0]           start [GROUPS];
    logic [GROUP_IDS-1:0] group_request;
    logic [GROUP_IDS-1:0] group_fault;
    logic [3:0]           group_start;
    logic [GROUP_IDS-1:0] from_start;
    logic [GROUP_IDS-1:0] start_first;
    logic [GROUP_IDS-1:0] wrapped_position;
    logic [GROUP_IDS-1:0] position;
    logic [2:0]           group_index;
    logic [3:0]           position_index;
    logic                 found;

    // lane view of the bitmap
    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int p = 0; p < GROUP_IDS; p++) begin
          request[g][p] = pending[2 * (GROUP_IDS * g + p) + lane];
          request_fault[g][p] = fault[2 * (GROUP_IDS * g + p) + lane];
          incoming[g][p] = set_hit[2 * (GROUP_IDS * g + p) + lane];
        end
      end
    end

    // group summary
    // It is taken from the bitmap before this cycle's grants, so a group can
    // look pending for two cycles after it empties. Such a pick only wastes a
    // cycle, because the id itself is taken from the bitmap.
    always_ff @(posedge clock) begin
      if (reset) begin
        group_pending <= '0;
      end else begin
        for (int g = 0; g < GROUPS; g++) begin
          group_pending[g] <= |(request[g] | incoming[g]);
        end
      end
    end

    // group choice, round robin after the last chosen group
    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        groups_after[g] = group_pending[g] && (chosen_group & ((GROUPS'(1) << g) - GROUPS'(1))) != '0;
      end
    end

    always_comb begin
      after_first = '0;
      wrapped_first = '0;
      for (int g = GROUPS - 1; g >= 0; g--) begin
        if (groups_after[g]) begin
          after_first = GROUPS'(1) << g;
        end
        if (group_pending[g]) begin
          wrapped_first = GROUPS'(1) << g;
        end
      end
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        chosen_group <= '0;
      end else if (group_pending != '0) begin
        chosen_group <= groups_after != '0 ? after_first : wrapped_first;
      end
    end

    // chosen group, round robin from its own start position
    always_comb begin
      group_request = '0;
      group_fault = '0;
      group_start = '0;
      for (int g = 0; g < GROUPS; g++) begin
        group_request = group_request | (request[g] & {GROUP_IDS{chosen_group[g]}});
        group_fault = group_fault | (request_fault[g] & {GROUP_IDS{chosen_group[g]}});
        group_start = group_start | (start[g] & {4{chosen_group[g]}});
      end
    end

    always_comb begin
      for (int p = 0; p < GROUP_IDS; p++) begin
        from_start[p] = 4'(p) >= group_start;
      end
    end

    always_comb begin
      start_first = '0;
      wrapped_position = '0;
      for (int p = GROUP_IDS - 1; p >= 0; p--) begin
        if (group_request[p] && from_start[p]) begin
          start_first = GROUP_IDS'(1) << p;
        end
        if (group_request[p]) begin
          wrapped_position = GROUP_IDS'(1) << p;
        end
      end
    end

    assign position = (group_request & from_start) != '0 ? start_first : wrapped_position;
    assign found = group_request != '0;

    always_comb begin
      group_index = '0;
      position_index = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (chosen_group[g]) begin
          group_index = group_index | 3'(g);
        end
      end
      for (int p = 0; p < GROUP_IDS; p++) begin
        if (position[p]) begin
          position_index = position_index | 4'(p);
        end
      end
    end

    // grant back to the bitmap
    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int p = 0; p < GROUP_IDS; p++) begin
          grant[2 * (GROUP_IDS * g + p) + lane] = chosen_group[g] && position[p];
        end
      end
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        for (int g = 0; g < GROUPS; g++) begin
          start[g] <= '0;
        end
      end else if (found) begin
        for (int g = 0; g < GROUPS; g++) begin
          if (chosen_group[g]) begin
            start[g] <= position_index + 4'd1;
          end
        end
      end
    end

    // lane port registers
    always_ff @(posedge clock) begin
      if (reset) begin
        rob_valid[lane] <= 1'b0;
        rob_id[8*lane +: 8] <= '0;
        rob_fault[lane] <= 1'b0;
      end else begin
        rob_valid[lane] <= found;
        if (found) begin
          rob_id[8*lane +: 8] <= {group_index, position_index, 1'(lane)};
          rob_fault[lane] <= |(group_fault & position);
        end
      end
    end
  end

endmodule
