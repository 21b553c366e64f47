// Slot states, stored patch fields, age order and fill progress of the six slots.
module dms_slot_table
  import dms_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic alloc_valid,
  output logic slot_free,
  output logic [2:0] alloc_slot,
  input  logic [7:0] entry_tag,
  input  logic [3:0][15:0] entry_corner_u,
  input  logic [3:0][15:0] entry_corner_v,
  input  logic [3:0][6:0] entry_factor,
  input  logic [3:0] entry_order,
  input  logic [3:0][3:0] entry_edge_level,
  input  logic [3:0][3:0] entry_corner_level,
  input  logic [3:0] entry_slot_level,
  input  logic [15:0] entry_window_x,
  input  logic [15:0] entry_window_y,
  input  logic [11:0] entry_map_base,
  input  logic [3:0] entry_map_size,
  input  logic entry_malformed,

  output logic [SLOTS-1:0] live,
  output logic [SLOTS-1:0] resident,
  output logic [SLOTS-1:0][SLOTS-1:0] older,  // [i][j]: slot i allocated before slot j
  output logic [SLOTS-1:0][7:0] slot_tag,
  input  logic [SLOTS-1:0] retire,
  input  logic drain_valid,
  input  logic [2:0] drain_slot,

  input  logic flush_valid,
  input  logic [SLOTS-1:0] flush_mask,

  input  logic written_valid,
  input  logic [2:0] written_slot,
  input  logic [SLOTS-1:0] outstanding_zero,
  output logic [SLOTS-1:0] fetchable,
  output logic [SLOTS-1:0] request_start,

  output logic [SLOTS-1:0][3:0][15:0] slot_corner_u,
  output logic [SLOTS-1:0][3:0][15:0] slot_corner_v,
  output logic [SLOTS-1:0][3:0][6:0] slot_factor,
  output logic [SLOTS-1:0][3:0] slot_order,
  output logic [SLOTS-1:0] slot_malformed,
  output logic [SLOTS-1:0][3:0] slot_level,
  output logic [SLOTS-1:0][15:0] slot_window_x,
  output logic [SLOTS-1:0][15:0] slot_window_y,
  output logic [SLOTS-1:0][11:0] slot_map_base,
  output logic [SLOTS-1:0][3:0] slot_map_size,

  input  logic read_valid,
  input  logic [2:0] read_slot,
  output logic [3:0] read_slot_level,
  output logic [3:0][3:0] read_edge_level,
  output logic [3:0][3:0] read_corner_level,
  output logic [15:0] read_window_x,
  output logic [15:0] read_window_y
);

  slot_state_t [SLOTS-1:0] state;
  logic [SLOTS-1:0] refetch;                 // REFILL waiting for its old fills
  logic [SLOTS-1:0][6:0] write_count;
  logic [SLOTS-1:0][2:0] drain_count;
  logic [2:0] next_pointer;
  logic [SLOTS-1:0][3:0][3:0] slot_edge_level;
  logic [SLOTS-1:0][3:0][3:0] slot_corner_level;

  // STATE DECODE
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      live[k] = state[k] == SLOT_FILLING || state[k] == SLOT_RESIDENT || state[k] == SLOT_REFILL;
      resident[k] = state[k] == SLOT_RESIDENT;
      fetchable[k] = state[k] == SLOT_FILLING || (state[k] == SLOT_REFILL && !refetch[k]);
    end
  end

  // ROUND ROBIN ALLOCATION
  logic [SLOTS-1:0] free;
  logic [2:0] lowest_free;
  logic [2:0] next_free;
  logic next_found;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      free[k] = state[k] == SLOT_FREE;
    end
    slot_free = |free;
    lowest_free = 3'd0;
    next_free = 3'd0;
    next_found = 1'b0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (free[k]) begin
        lowest_free = 3'(k);
      end
      if (free[k] && 3'(k) >= next_pointer) begin
        next_free = 3'(k);
        next_found = 1'b1;
      end
    end
    alloc_slot = next_found ? next_free : lowest_free;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_pointer <= 3'd0;
    end else if (alloc_valid) begin
      next_pointer <= alloc_slot == 3'(SLOTS - 1) ? 3'd0 : alloc_slot + 3'd1;
    end
  end

  // SLOT STATES
  logic [SLOTS-1:0] allocate;
  logic [SLOTS-1:0] drain;
  logic [SLOTS-1:0] written;
  logic [SLOTS-1:0] restart;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      allocate[k] = alloc_valid && 32'(alloc_slot) == k;
      drain[k] = (drain_valid && 32'(drain_slot) == k) || retire[k];
      written[k] = written_valid && 32'(written_slot) == k;
      restart[k] = state[k] == SLOT_REFILL && refetch[k] && outstanding_zero[k]
                   && !drain[k] && !(flush_valid && flush_mask[k]);
      request_start[k] = allocate[k] || restart[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= {SLOTS{SLOT_FREE}};
      refetch <= '0;
      write_count <= '0;
      drain_count <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (written[k]) begin
          write_count[k] <= write_count[k] + 7'd1;
        end
        if (drain_count[k] != 3'd0) begin
          drain_count[k] <= drain_count[k] - 3'd1;
        end

        if (allocate[k]) begin
          state[k] <= SLOT_FILLING;
          refetch[k] <= 1'b0;
          write_count[k] <= 7'd0;
        end else if (drain[k] && live[k]) begin
          // The count keeps the slot until its last issued vertex has read the fields.
          state[k] <= SLOT_DRAINING;
          drain_count[k] <= 3'd5;
        end else if (flush_valid && flush_mask[k] && live[k]) begin
          state[k] <= SLOT_REFILL;
          refetch[k] <= 1'b1;
        end else if (restart[k]) begin
          refetch[k] <= 1'b0;
          write_count[k] <= 7'd0;
        end else if (written[k] && fetchable[k] && write_count[k] == 7'(FILLS_PER_SLOT - 1)) begin
          state[k] <= SLOT_RESIDENT;
        end else if (state[k] == SLOT_DRAINING && drain_count[k] == 3'd0 && outstanding_zero[k]) begin
          state[k] <= SLOT_FREE;
        end
      end
    end
  end

  // AGE ORDER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        for (int j = 0; j < SLOTS; j++) begin
          if (allocate[i]) begin
            older[i][j] <= 1'b0;
          end else if (allocate[j]) begin
            older[i][j] <= 1'b1;
          end
        end
      end
    end
  end

  // SLOT FIELDS
  for (genvar k = 0; k < SLOTS; k++) begin : g_field
    logic field_clk;
    logic [7:0] tag;
    logic [3:0][15:0] corner_u;
    logic [3:0][15:0] corner_v;
    logic [3:0][6:0] factor;
    logic [3:0] order;
    logic [3:0][3:0] edge_level;
    logic [3:0][3:0] corner_level;
    logic [3:0] level;
    logic [15:0] window_x;
    logic [15:0] window_y;
    logic [11:0] map_base;
    logic [3:0] map_size;
    logic malformed;

    dms_clock_gate u_field_gate (
      .clk(clk),
      .enable(allocate[k]),
      .test_enable(scan_en),
      .gated_clk(field_clk)
    );

    always_ff @(posedge field_clk) begin
      tag <= entry_tag;
      corner_u <= entry_corner_u;
      corner_v <= entry_corner_v;
      factor <= entry_factor;
      order <= entry_order;
      edge_level <= entry_edge_level;
      corner_level <= entry_corner_level;
      level <= entry_slot_level;
      window_x <= entry_window_x;
      window_y <= entry_window_y;
      map_base <= entry_map_base;
      map_size <= entry_map_size;
      malformed <= entry_malformed;
    end

    assign slot_tag[k] = tag;
    assign slot_corner_u[k] = corner_u;
    assign slot_corner_v[k] = corner_v;
    assign slot_factor[k] = factor;
    assign slot_order[k] = order;
    assign slot_edge_level[k] = edge_level;
    assign slot_corner_level[k] = corner_level;
    assign slot_level[k] = level;
    assign slot_window_x[k] = window_x;
    assign slot_window_y[k] = window_y;
    assign slot_map_base[k] = map_base;
    assign slot_map_size[k] = map_size;
    assign slot_malformed[k] = malformed;
  end

  // ADDRESS GENERATION READ PORT
  // Read during cycle 6 and registered, so that the fields reach address
  // generation from flops during cycle 7. A draining slot keeps its fields
  // through cycle 10 of its last vertex.
  logic [3:0] select_level;
  logic [3:0][3:0] select_edge_level;
  logic [3:0][3:0] select_corner_level;
  logic [15:0] select_window_x;
  logic [15:0] select_window_y;

  always_comb begin
    select_level = '0;
    select_edge_level = '0;
    select_corner_level = '0;
    select_window_x = '0;
    select_window_y = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (32'(read_slot) == k) begin
        select_level = slot_level[k];
        select_edge_level = slot_edge_level[k];
        select_corner_level = slot_corner_level[k];
        select_window_x = slot_window_x[k];
        select_window_y = slot_window_y[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_slot_level <= select_level;
      read_edge_level <= select_edge_level;
      read_corner_level <= select_corner_level;
      read_window_x <= select_window_x;
      read_window_y <= select_window_y;
    end
  end

endmodule
