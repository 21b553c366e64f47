// Head vertex pairing, issue of vertex and fill operations, and the operation sideband pipeline.
module dms_issue
  import dms_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic queue_valid,
  input  logic [V_LAST:0] queue_data,
  output logic queue_take,

  input  logic [SLOTS-1:0][7:0] slot_tag,
  input  logic [SLOTS-1:0] live,
  input  logic [SLOTS-1:0] resident,
  input  logic [SLOTS-1:0][SLOTS-1:0] older,
  input  logic held_valid,
  input  logic [7:0] held_tag,
  input  logic alloc_valid,
  input  logic [2:0] alloc_slot,
  output logic [SLOTS-1:0] retire,
  output logic drain_valid,
  output logic [2:0] drain_slot,

  input  logic [SLOTS-1:0][3:0][15:0] slot_corner_u,
  input  logic [SLOTS-1:0][3:0][15:0] slot_corner_v,
  input  logic [SLOTS-1:0][3:0][6:0] slot_factor,
  input  logic [SLOTS-1:0][3:0] slot_order,
  input  logic [SLOTS-1:0] slot_malformed,

  input  logic fill_pending,
  output logic fill_take,
  input  logic credit_return,

  output logic op_valid,
  output logic [1:0] op_kind,
  output logic [1:0] op_which,
  output logic [6:0] op_index,
  output logic [15:0] op_s,
  output logic [15:0] op_t,
  output logic [3:0][15:0] op_corner_u,
  output logic [3:0][15:0] op_corner_v,
  output logic [3:0][6:0] op_factor,
  output logic [3:0] op_order,

  output logic field_read,
  output logic [2:0] field_slot,
  output logic [2:0] address_slot,
  input  logic [3:0] sampled_level,
  output logic write_go,
  output logic lane_valid,
  output logic filter_valid,
  input  logic [15:0] height,

  output logic result_valid,
  output logic [R_LOST:0] result_data,

  output logic lost_seen,
  output logic no_slot_seen
);

  // TAG COMPARE ON QUEUE READ DATA
  logic [7:0] queue_tag;
  logic [SLOTS-1:0] queue_equal;

  assign queue_tag = queue_data[V_TAG +: 8];

  // A slot allocated at this edge takes the held descriptor's tag.
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      if (alloc_valid && 32'(alloc_slot) == k) begin
        queue_equal[k] = queue_tag == held_tag;
      end else begin
        queue_equal[k] = queue_tag == slot_tag[k];
      end
    end
  end

  // HEAD REGISTER
  logic head_valid;
  logic [V_LAST:0] head;
  logic [SLOTS-1:0] head_equal;              // tag equal to each slot's tag
  logic head_lost;
  logic head_held_equal;
  logic vertex_go;

  assign head_held_equal = head[V_TAG +: 8] == held_tag;
  assign queue_take = queue_valid & (~head_valid | vertex_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_lost <= 1'b0;
    end else begin
      if (queue_take) begin
        head_valid <= 1'b1;
        head_lost <= 1'b0;
      end else begin
        if (vertex_go) begin
          head_valid <= 1'b0;
        end
        if (|retire) begin
          head_lost <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_take) begin
      head <= queue_data;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (queue_take) begin
        head_equal[k] <= queue_equal[k];
      end else if (alloc_valid && 32'(alloc_slot) == k) begin
        head_equal[k] <= head_held_equal;
      end
    end
  end

  // PAIRING, OLDEST MATCH FIRST
  logic [SLOTS-1:0] match;
  logic [SLOTS-1:0] select;
  logic [SLOTS-1:0] older_than_select;
  logic [2:0] select_slot;
  logic any_match;
  logic held_match;
  logic select_resident;
  logic can_issue;
  logic [4:0] credits;

  assign match = head_equal & live;
  assign any_match = |match;
  assign held_match = held_valid & head_held_equal;

  always_comb begin
    select_slot = 3'd0;
    for (int i = 0; i < SLOTS; i++) begin
      select[i] = match[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (match[j] && older[j][i]) begin
          select[i] = 1'b0;
        end
      end
      if (select[i]) begin
        select_slot = 3'(i);
      end
    end
    for (int j = 0; j < SLOTS; j++) begin
      older_than_select[j] = |(older[j] & select);
    end
  end

  assign select_resident = |(select & resident);

  always_comb begin
    retire = '0;
    if (head_valid) begin
      if (any_match) begin
        retire = live & older_than_select;
      end else if (held_match) begin
        retire = live;
      end
    end
  end

  // ISSUE
  // Fills win over vertices. A vertex that matches nothing issues with no_slot set.
  assign fill_take = fill_pending;
  assign can_issue = any_match ? select_resident : ~held_match;
  assign vertex_go = head_valid & can_issue & (credits != 5'd0) & ~fill_pending;
  assign drain_valid = vertex_go & any_match & head[V_LAST];
  assign drain_slot = select_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 5'(RESULT_DEPTH);
      lost_seen <= 1'b0;
      no_slot_seen <= 1'b0;
    end else begin
      credits <= credits - 5'(vertex_go) + 5'(credit_return);
      if (|retire) begin
        lost_seen <= 1'b1;
      end
      if (vertex_go && !any_match) begin
        no_slot_seen <= 1'b1;
      end
    end
  end

  // OPERATION REGISTER
  logic [3:0][15:0] select_corner_u;
  logic [3:0][15:0] select_corner_v;
  logic [3:0][6:0] select_factor;
  logic [3:0] select_order;
  logic select_malformed;

  always_comb begin
    select_corner_u = '0;
    select_corner_v = '0;
    select_factor = '0;
    select_order = '0;
    select_malformed = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      select_corner_u = select_corner_u | ({64{select[k]}} & slot_corner_u[k]);
      select_corner_v = select_corner_v | ({64{select[k]}} & slot_corner_v[k]);
      select_factor = select_factor | ({28{select[k]}} & slot_factor[k]);
      select_order = select_order | ({4{select[k]}} & slot_order[k]);
      select_malformed = select_malformed | (select[k] & slot_malformed[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= vertex_go & any_match;
    end
  end

  always_ff @(posedge clk) begin
    if (vertex_go && any_match) begin
      op_kind <= head[V_KIND +: 2];
      op_which <= head[V_WHICH +: 2];
      op_index <= head[V_INDEX +: 7];
      op_s <= head[V_S +: 16];
      op_t <= head[V_T +: 16];
      op_corner_u <= select_corner_u;
      op_corner_v <= select_corner_v;
      op_factor <= select_factor;
      op_order <= select_order;
    end
  end

  // SIDEBAND PIPELINE
  // Stage n holds the operation during cycle n.
  logic [17:4] pipe_result;
  logic [17:4] pipe_read;
  logic [8:4] pipe_fill;
  logic [7:4][2:0] pipe_slot;
  logic [17:4][17:0] pipe_info;             // id, malformed, lost
  logic [17:9][3:0] pipe_level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_result <= '0;
      pipe_read <= '0;
      pipe_fill <= '0;
    end else begin
      pipe_result <= {pipe_result[16:4], vertex_go};
      pipe_read <= {pipe_read[16:4], vertex_go & any_match};
      pipe_fill <= {pipe_fill[7:4], fill_take};
    end
  end

  always_ff @(posedge clk) begin
    if (vertex_go) begin
      pipe_info[4] <= {head[V_ID +: 16], select_malformed, head_lost | (|retire)};
      pipe_slot[4] <= select_slot;
    end
    for (int n = 5; n <= 17; n++) begin
      if (pipe_result[n-1]) begin
        pipe_info[n] <= pipe_info[n-1];
      end
    end
    for (int n = 5; n <= 7; n++) begin
      if (pipe_read[n-1]) begin
        pipe_slot[n] <= pipe_slot[n-1];
      end
    end
    if (pipe_read[8]) begin
      pipe_level[9] <= sampled_level;
    end
    for (int n = 10; n <= 17; n++) begin
      if (pipe_read[n-1]) begin
        pipe_level[n] <= pipe_level[n-1];
      end
    end
  end

  assign field_read = pipe_read[6];
  assign field_slot = pipe_slot[6];
  assign address_slot = pipe_slot[7];
  assign write_go = pipe_fill[8];
  assign lane_valid = pipe_read[10];
  assign filter_valid = pipe_read[14];

  // RESULT
  logic [15:0] result_id;
  logic result_malformed;
  logic result_lost;

  assign {result_id, result_malformed, result_lost} = pipe_info[17];
  assign result_valid = pipe_result[17];

  always_comb begin
    result_data = '0;
    result_data[R_ID +: 16] = result_id;
    result_data[R_MALFORMED] = result_malformed;
    result_data[R_NO_SLOT] = ~pipe_read[17];
    result_data[R_LOST] = result_lost;
    if (pipe_read[17]) begin
      result_data[R_HEIGHT +: 16] = height;
      result_data[R_LEVEL +: 4] = pipe_level[17];
    end
  end

endmodule
