`timescale 1ns/1ps
module reset_cases_tb;
  import dms_pkg::*;
  import dms_model_pkg::*;
  import dms_stim_pkg::*;

  localparam real PCLK_PERIOD = 5.0;
  localparam real DRIVE_SKEW = 0.12;
  localparam real APB_SKEW = 0.7;
  localparam real RESET_SKEW = 1.1;          // presetn moves this long after a pclk edge
  localparam int GENERATION = 1;             // texel content of every fill
  localparam int PRINT_LIMIT = 40;
  localparam int APB_WAIT_LIMIT = 400;       // pclk cycles
  localparam int HELD_LIMIT = 20000;         // clk cycles for a held first descriptor to clear
  localparam int NO_SLOT_TAG = 250;
  localparam real WATCHDOG_NS = 400_000.0;

  // A send that the core has not taken this long after it is withdrawn, so it
  // cannot pair with a later request that no send made. The core takes a
  // request about four clk cycles after the send.
  localparam real SEND_WINDOW = 20.0;

  // CLOCKS AND RESETS

  real clk_period;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  int cycle = 0;
  int pclk_count = 0;
  realtime last_pclk_edge = 0.0;

  initial begin
    clk_period = 0.952;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // Started 1.37 ns late so that the two clocks never line up in a pattern.
  initial begin
    pclk = 1'b0;
    #(1.37);
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  always @(posedge pclk) begin
    pclk_count++;
    last_pclk_edge = $realtime;
  end

  // DESIGN

  logic vtx_valid;
  logic vtx_ready;
  logic [127:0] vtx_data;
  logic desc_valid;
  logic desc_ready;
  logic desc_last;
  logic [127:0] desc_data;
  logic fill_req_valid;
  logic fill_req_ready;
  logic [47:0] fill_req_data;
  logic fill_rsp_valid;
  logic fill_rsp_ready;
  logic [255:0] fill_rsp_data;
  logic res_valid;
  logic res_ready;
  logic [63:0] res_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  dms dut (
    .clk(clk),
    .rst_n(rst_n),
    .vtx_valid(vtx_valid),
    .vtx_ready(vtx_ready),
    .vtx_data(vtx_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_last(desc_last),
    .desc_data(desc_data),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_data(fill_req_data),
    .fill_rsp_valid(fill_rsp_valid),
    .fill_rsp_ready(fill_rsp_ready),
    .fill_rsp_data(fill_rsp_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // REPORTING

  string test_name;
  string phase = "power-up";
  bit verbose;
  int errors = 0;
  int printed = 0;
  bit aborted = 1'b0;                        // stopped early, so nothing more is checked

  function automatic void fail(input string message);
    errors++;
    if (printed < PRINT_LIMIT) begin
      $display("ERROR %0.1f ns: %s: %s", $realtime, phase, message);
      printed++;
    end
  endfunction

  function automatic void note(input string message);
    if (verbose) begin
      $display("NOTE %0.1f ns: %s: %s", $realtime, phase, message);
    end
  endfunction

  function automatic string record_text(input logic [63:0] record);
    return $sformatf("id %04h height %04h level %0d malformed %0d no_slot %0d lost %0d", record[R_ID +: 16],
                     record[R_HEIGHT +: 16], record[R_LEVEL +: 4], record[R_MALFORMED], record[R_NO_SLOT],
                     record[R_LOST]);
  endfunction

  // CHANNELS

  typedef struct {
    logic [127:0] data;
    logic last;
  } beat_t;

  typedef struct {
    logic [127:0] data;
    logic [63:0] wanted;
    int need;                                // descriptors accepted before it is offered
  } vertex_t;

  typedef struct {
    logic [47:0] request;
    int due;
  } owed_t;

  beat_t beats[$];
  vertex_t vertices[$];
  logic [63:0] results_due[$];
  owed_t owed[$];
  int requests_of[int];                      // fill requests by map base
  int descriptors_queued = 0;
  int descriptors_accepted = 0;
  int beats_accepted = 0;
  int vertices_accepted = 0;
  int results_seen = 0;
  int fill_requests = 0;
  int next_id = 1;
  int next_tag = 1;
  int next_base = 16;
  bit desc_taken = 1'b0;
  bit vtx_taken = 1'b0;
  bit rsp_taken = 1'b0;
  bit orphan_wanted = 1'b0;
  bit orphan_on_port = 1'b0;
  bit core_in_reset = 1'b1;

  // desc_ready must stay low from a core reset until the APB side has sent
  // its bias after presetn's release
  bit desc_hold = 1'b0;
  bit desc_hold_told = 1'b0;
  bit apb_released = 1'b0;

  function automatic void result_taken();
    logic [63:0] wanted;
    results_seen++;
    if (results_due.size() == 0) begin
      fail($sformatf("unexpected result %s", record_text(res_data)));
      return;
    end
    wanted = results_due.pop_front();
    if (res_data !== wanted) begin
      fail($sformatf("result %s, expected %s", record_text(res_data), record_text(wanted)));
    end
  endfunction

  function automatic void edge_sample();
    owed_t entry;
    vertex_t item;
    int base;
    cycle++;
    if (desc_valid && desc_ready) begin
      beats_accepted++;
      if (desc_last) begin
        descriptors_accepted++;
      end
      void'(beats.pop_front());
      desc_taken = 1'b1;
    end
    if (vtx_valid && vtx_ready) begin
      item = vertices.pop_front();
      results_due.push_back(item.wanted);
      vertices_accepted++;
      vtx_taken = 1'b1;
    end
    if (fill_req_valid && fill_req_ready) begin
      entry.request = fill_req_data;
      entry.due = cycle + dms_stimulus::pick(4, 12);
      owed.push_back(entry);
      base = int'(fill_req_data[F_MAP_BASE +: 12]);
      requests_of[base] = requests_of.exists(base) ? requests_of[base] + 1 : 1;
      fill_requests++;
    end
    if (fill_rsp_valid && fill_rsp_ready) begin
      if (orphan_on_port) begin
        orphan_on_port = 1'b0;
        orphan_wanted = 1'b0;
      end else begin
        void'(owed.pop_front());
      end
      rsp_taken = 1'b1;
    end
    if (res_valid && res_ready) begin
      result_taken();
    end
    if (desc_hold && desc_ready === 1'b1 && !desc_hold_told) begin
      fail(presetn ? "desc_ready high after presetn's release, before the APB side sent its bias"
                   : "desc_ready high while presetn is low, before the APB side sent its bias");
      desc_hold_told = 1'b1;
    end
  endfunction

  function automatic void drive();
    if (core_in_reset) begin
      return;
    end
    if (!desc_valid || desc_taken) begin
      desc_valid = 1'b0;
      desc_last = 1'b0;
      if (beats.size() > 0) begin
        desc_valid = 1'b1;
        desc_data = beats[0].data;
        desc_last = beats[0].last;
      end
    end
    desc_taken = 1'b0;
    if (!vtx_valid || vtx_taken) begin
      vtx_valid = 1'b0;
      if (vertices.size() > 0 && vertices[0].need <= descriptors_accepted) begin
        vtx_valid = 1'b1;
        vtx_data = vertices[0].data;
      end
    end
    vtx_taken = 1'b0;
    if (!fill_rsp_valid || rsp_taken) begin
      fill_rsp_valid = 1'b0;
      if (orphan_wanted && owed.size() == 0) begin
        fill_rsp_valid = 1'b1;
        fill_rsp_data = {8{$urandom}};
        orphan_on_port = 1'b1;
      end else if (owed.size() > 0 && owed[0].due <= cycle) begin
        fill_rsp_valid = 1'b1;
        fill_rsp_data = dms_reference::fill_block(owed[0].request, GENERATION);
      end
    end
    rsp_taken = 1'b0;
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      edge_sample();
      #(DRIVE_SKEW);
      drive();
    end
  end

  // REQUESTS ACROSS THE CROSSING
  // Each request that the core takes must follow a send of the APB side that
  // no earlier take has used. A send is counted at the pclk edge where its
  // strobe is high outside the APB side's own reset, which wins at that edge.

  localparam int BIAS = 0;
  localparam int FLUSH = 1;
  localparam int CLEAR = 2;

  bit check_sends = 1'b0;
  realtime sent[3][$];
  int sends[3] = '{0, 0, 0};
  int takes[3] = '{0, 0, 0};
  int matched[3] = '{0, 0, 0};
  string request_name[3] = '{"bias", "flush", "clear"};

  function automatic void send_seen(input int kind);
    sends[kind]++;
    sent[kind].push_back($realtime);
    if (kind == BIAS && desc_hold && apb_released) begin
      desc_hold = 1'b0;
    end
  endfunction

  function automatic void take_seen(input int kind);
    takes[kind]++;
    while (sent[kind].size() > 0 && $realtime - sent[kind][0] > SEND_WINDOW) begin
      void'(sent[kind].pop_front());
    end
    if (sent[kind].size() == 0) begin
      if (check_sends) begin
        fail($sformatf("the core took a %s request that no send of the APB side made", request_name[kind]));
      end
      return;
    end
    void'(sent[kind].pop_front());
    matched[kind]++;
  endfunction

  always @(posedge pclk) begin
    if (dut.u_apb_regs.rst_n === 1'b1) begin
      if (dut.u_apb_regs.bias_send === 1'b1) begin
        send_seen(BIAS);
      end
      if (dut.u_apb_regs.flush_send === 1'b1) begin
        send_seen(FLUSH);
      end
`ifdef STATUS_WRITE_CLEARS
      if (dut.u_apb_regs.clear_send === 1'b1) begin
        send_seen(CLEAR);
      end
`endif
    end
  end

  // A clear with mask 0 changes nothing and is not seen here.
  always @(posedge clk) begin
    if (dut.u_cdc_core.bias_valid === 1'b1) begin
      take_seen(BIAS);
    end
    if (dut.u_cdc_core.flush_valid === 1'b1) begin
      take_seen(FLUSH);
    end
`ifdef STATUS_WRITE_CLEARS
    if ((|dut.u_cdc_core.clear) === 1'b1) begin
      take_seen(CLEAR);
    end
`endif
  end

  // WAITS

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // Waits for count more results.
  task automatic wait_results(input int count, input int limit, input string what);
    int target;
    int start;
    target = results_seen + count;
    start = cycle;
    while (results_seen < target && cycle - start < limit) begin
      @(posedge clk);
    end
    if (results_seen < target) begin
      fail($sformatf("%s: %0d of %0d results within %0d cycles", what, count - (target - results_seen), count, limit));
    end
  endtask

  task automatic wait_all_results(input int limit, input string what);
    wait_results(results_due.size() + vertices.size(), limit, what);
  endtask

  task automatic wait_accepted(input int target, input int limit, input string what);
    int start;
    start = cycle;
    while (descriptors_accepted < target && cycle - start < limit) begin
      @(posedge clk);
    end
    if (descriptors_accepted < target) begin
      fail($sformatf("%s not accepted within %0d cycles", what, limit));
    end
  endtask

  task automatic wait_fills_quiet(input int limit);
    int quiet;
    int start;
    quiet = 0;
    start = cycle;
    while (quiet < 100 && cycle - start < limit) begin
      @(posedge clk);
      quiet = (owed.size() == 0 && !fill_req_valid && !fill_rsp_valid) ? quiet + 1 : 0;
    end
    if (quiet < 100) begin
      fail($sformatf("fill channel still busy %0d cycles on, %0d responses owed", limit, owed.size()));
    end
  endtask

  // UPSTREAM

  function automatic int take_tag();
    int tag;
    tag = next_tag;
    next_tag = (next_tag >= 200) ? 1 : next_tag + 1;
    return tag;
  endfunction

  // Every patch gets a map base of its own, so that its fills can be counted.
  function automatic dms_patch_spec new_patch(input int tag, input int bias, input bit first);
    dms_patch_spec s;
    s = dms_stimulus::random_patch(tag, bias, 2, 8, -1, 1'b0);
    s.first = first;
    s.map_base = next_base;
    next_base = (next_base >= 4000) ? 16 : next_base + 1;
    return s;
  endfunction

  function automatic dms_patch queue_descriptor(input dms_patch_spec s, input int bias);
    beat_t beat;
    beat.data = s.beat0();
    beat.last = 1'b0;
    beats.push_back(beat);
    beat.data = s.beat1();
    beat.last = 1'b1;
    beats.push_back(beat);
    descriptors_queued++;
    return dms_reference::decode_descriptor(s.beat0(), s.beat1(), 2, bias);
  endfunction

  // Vertices from..from+count-1 of the list, each offered once every
  // descriptor queued so far has been accepted, with the result that the
  // reference model gives at the patch's levels.
  function automatic void queue_vertices(input dms_patch p, ref logic [127:0] list[$], input int from,
                                         input int count, input bit lost_first);
    vertex_t item;
    int height;
    int level;
    bit limited;
    for (int k = from; k < from + count; k++) begin
      item.data = list[k];
      item.data[V_ID +: 16] = 16'(next_id);
      dms_reference::sample(p, item.data, GENERATION, height, level, limited);
      item.wanted = dms_reference::result_record(next_id, height, level, p.malformed, 1'b0, lost_first && k == from);
      item.need = descriptors_queued;
      vertices.push_back(item);
      next_id = (next_id + 1) & 16'hFFFF;
    end
  endfunction

  function automatic void queue_no_slot_vertex();
    vertex_t item;
    item.data = dms_stimulus::interior_vertex(NO_SLOT_TAG, 16384, 16384);
    item.data[V_ID +: 16] = 16'(next_id);
    item.wanted = dms_reference::result_record(next_id, 0, 0, 1'b0, 1'b1, 1'b0);
    item.need = descriptors_queued;
    vertices.push_back(item);
    next_id = (next_id + 1) & 16'hFFFF;
  endfunction

  // Four corners, a point on each edge and two inner points, the last flagged.
  function automatic void ten_vertices(input dms_patch_spec s, ref logic [127:0] list[$]);
    for (int c = 0; c < 4; c++) begin
      list.push_back(dms_stimulus::corner_vertex(s.tag, c));
    end
    for (int e = 0; e < 4; e++) begin
      list.push_back(dms_stimulus::edge_vertex(s.tag, e, dms_stimulus::pick(1, (s.factor[e] > 1) ? s.factor[e] - 1 : 1)));
    end
    list.push_back(dms_stimulus::interior_vertex(s.tag, dms_stimulus::pick(4096, 28672),
                                                 dms_stimulus::pick(4096, 28672)));
    list.push_back(dms_stimulus::interior_vertex(s.tag, 16384, 16384));
    list[$][V_LAST] = 1'b1;
  endfunction

  // A stream of well-formed patches at the bias, the first with first set,
  // each with all its vertices.
  function automatic void queue_stream(input int bias, input int count);
    dms_patch_spec s;
    dms_patch p;
    logic [127:0] list[$];
    for (int k = 0; k < count; k++) begin
      s = new_patch(take_tag(), bias, k == 0);
      p = queue_descriptor(s, bias);
      list.delete();
      dms_stimulus::patch_vertices(s, 3, 100, list);
      queue_vertices(p, list, 0, list.size(), 1'b0);
    end
  endfunction

  // CORE RESET
  // The fill responder resets its side with rst_n and owes nothing after it.

  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    vtx_valid = 1'b0;
    desc_valid = 1'b0;
    desc_last = 1'b0;
    fill_rsp_valid = 1'b0;
    vtx_taken = 1'b0;
    desc_taken = 1'b0;
    rsp_taken = 1'b0;
    orphan_wanted = 1'b0;
    orphan_on_port = 1'b0;
    owed.delete();
    if (results_due.size() != 0 || vertices.size() != 0 || beats.size() != 0) begin
      fail("bench: traffic in flight at a core reset");
    end
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_in_reset = 1'b0;
  endtask

  // APB

  logic [31:0] apb_rdata;
  bit apb_error;
  bit apb_cut;                               // ended by presetn

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    int waits;
    @(posedge pclk);
    #(APB_SKEW);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_cut = 1'b0;
    @(posedge pclk);
    #(APB_SKEW);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        apb_cut = 1'b1;
        break;
      end
      if (apb_pready) begin
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %03h never completed", address));
        break;
      end
    end
    apb_rdata = apb_prdata;
    apb_error = apb_pslverr;
    #(APB_SKEW);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_access(1'b1, address, data);
    if (apb_error || apb_cut) begin
      fail($sformatf("APB write of %08h to %03h: pslverr %0d, cut off %0d", data, address, apb_error, apb_cut));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, $urandom);
    data = apb_rdata;
    if (apb_error || apb_cut) begin
      fail($sformatf("APB read of %03h: pslverr %0d, cut off %0d", address, apb_error, apb_cut));
    end
  endtask

  task automatic write_bias(input int value);
    apb_write(REG_LOD_BIAS, 32'(value & 15));
  endtask

  // Polls STATUS until the bits in care read the wanted value.
  task automatic wait_status(input logic [15:0] care, input logic [15:0] wanted, input int reads,
                             input string what);
    logic [31:0] value;
    for (int k = 0; k < reads; k++) begin
      apb_read(REG_STATUS, value);
      if (((value[15:0] ^ wanted) & care) == 16'h0) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS %04h after %0d reads, expected %04h in bits %04h", what, value[15:0], reads,
                   wanted, care));
  endtask

  localparam logic [15:0] STATUS_BIAS = 16'hF000;
  localparam logic [15:0] STATUS_LIVE = 16'h0FC0;
  localparam logic [15:0] STATUS_PENDING = 16'h0002;

  // APB RESET
  // presetn moves RESET_SKEW after a pclk edge. With edges 0 it falls after
  // the edge just gone where there is still time, else after the next one.

  task automatic apb_reset_assert(input int edges);
    realtime since;
    since = $realtime - last_pclk_edge;
    if (edges == 0 && since > 0.0 && since < RESET_SKEW) begin
      #(RESET_SKEW - since);
    end else begin
      repeat ((edges == 0) ? 1 : edges) @(posedge pclk);
      #(RESET_SKEW);
    end
    note($sformatf("presetn asserted, bias sends so far %0d", sends[BIAS]));
    presetn = 1'b0;
    apb_released = 1'b0;
  endtask

  task automatic apb_reset_release(input int edges);
    repeat (edges) @(posedge pclk);
    #(RESET_SKEW);
    presetn = 1'b1;
    apb_released = 1'b1;
  endtask

  // POWER-UP
  // Both resets held together for 20 clk and 4 pclk edges, presetn released
  // first; the core is running once it has the APB side's bias.

  task automatic power_up();
    wait_cycles(20);
    while (pclk_count < 4) begin
      wait_cycles(1);
    end
    apb_reset_release(1);
    wait_cycles(3);
    #(0.4);
    core_reset_release();
    for (int k = 0; k < 400 && desc_ready !== 1'b1; k++) begin
      @(posedge clk);
    end
    if (desc_ready !== 1'b1) begin
      fail("desc_ready still low 400 cycles after the power-up resets");
    end
    wait_pclk(4);
  endtask

  // CASE A: APB RESET WITH THE CORE RUNNING
  // Rounds vary the bias writes before the stream and a late write of the
  // same value, which the APB reset meets at each step of its handshake or
  // after it. The descriptor sent during the reset is malformed at bias 0.

  function automatic dms_patch_spec biased_patch(input int bias);
    dms_patch_spec s;
    dms_patch at_bias;
    dms_patch at_zero;
    for (int attempt = 0; attempt < 200; attempt++) begin
      s = dms_stimulus::random_patch(take_tag(), bias, 4, 8, -1, 1'b0);
      s.map_base = next_base;
      next_base = (next_base >= 4000) ? 16 : next_base + 1;
      s.first = 1'b1;
      at_bias = dms_reference::decode_descriptor(s.beat0(), s.beat1(), 2, bias);
      at_zero = dms_reference::decode_descriptor(s.beat0(), s.beat1(), 2, 0);
      if (!at_bias.malformed && at_zero.malformed) begin
        return s;
      end
    end
    fail($sformatf("bench: no patch well formed at bias %0d and malformed at bias 0", bias));
    return s;
  endfunction

  task automatic test_apb_reset_bias();
    int writes[12] = '{1, 1, 2, 2, 1, 2, 2, 2, 2, 3, 2, 3};
    int late[12] = '{-1, 0, 1, 2, 3, 4, 5, -1, 0, 2, 3, -1};
    dms_patch_spec s;
    dms_patch p;
    logic [127:0] list[$];
    logic [31:0] value;
    int hold;
    for (int round = 0; round < 12; round++) begin
      phase = $sformatf("round %0d", round + 1);
      for (int k = 0; k < writes[round]; k++) begin
        write_bias((k == writes[round] - 1) ? 3 : dms_stimulus::pick(-8, 2));
        wait_pclk(10);
      end
      queue_stream(3, 2);
      wait_all_results(8000, "stream at bias 3");
      wait_status(STATUS_BIAS | STATUS_PENDING | STATUS_LIVE, 16'h3000, 100, "stream at bias 3");

      // APB reset, the late write held back by late[round] pclk edges
      if (late[round] >= 0) begin
        write_bias(3);
      end
      apb_reset_assert((late[round] >= 0) ? late[round] : 2);
      hold = 5 + round % 3;
      wait_pclk(2);
      s = biased_patch(3);
      p = queue_descriptor(s, 3);
      list.delete();
      ten_vertices(s, list);
      queue_vertices(p, list, 0, 10, 1'b0);
      apb_reset_release(hold - 2);

      wait_pclk(16);
      apb_read(REG_STATUS, value);
      if (value[15:12] != 4'd3 || !value[1] || value[0]) begin
        fail($sformatf("STATUS %04h 16 pclk cycles after the APB reset, expected bias 3, bias_pending 1 and core_reset 0",
                       value[15:0]));
      end
      wait_all_results(3000, "descriptor sent during the APB reset");
    end
  endtask

  // CASE B: APB RESET JUST AFTER A CORE RESET
  // rst_n is released 0.2 ns after a pclk edge, so that the APB side, which
  // sees the core running at the second edge after, sends the stored bias at
  // the third, 14.8 ns on. presetn falls before that send.

  task automatic test_apb_reset_after_core_reset();
    real offsets[5] = '{1.25, 4.0, 7.5, 11.0, 14.0};
    dms_patch_spec first_spec;
    dms_patch_spec next_spec;
    dms_patch first_patch;
    dms_patch next_patch;
    logic [127:0] first_list[$];
    logic [127:0] next_list[$];
    logic [31:0] value;
    int sends_at_release;
    int requests_before;
    int start;
    for (int round = 0; round < 10; round++) begin
      phase = $sformatf("round %0d, presetn %0.2f ns after rst_n", round + 1, offsets[round / 2]);
      if (round % 2 == 1) begin
        write_bias(-3);
        wait_pclk(10);
      end
      write_bias(5);
      wait_pclk(10);
      queue_stream(5, 2);
      wait_all_results(8000, "stream at bias 5");
      wait_status(STATUS_BIAS | STATUS_PENDING | STATUS_LIVE, 16'h5000, 100, "stream at bias 5");
      wait_fills_quiet(2000);

      // core reset of 8 cycles, then presetn
      @(posedge pclk);
      #(2.0 * PCLK_PERIOD + 0.2 - 8.0 * clk_period);
      core_reset_assert();
      desc_hold = 1'b1;
      desc_hold_told = 1'b0;
      #(8.0 * clk_period);
      core_reset_release();
      sends_at_release = sends[BIAS];
      first_spec = new_patch(take_tag(), 0, 1'b1);
      first_patch = queue_descriptor(first_spec, 0);
      #(offsets[round / 2]);
      if (sends[BIAS] != sends_at_release) begin
        fail("bench: the APB side sent its bias before presetn fell");
      end
      note($sformatf("presetn asserted, bias sends so far %0d", sends[BIAS]));
      presetn = 1'b0;
      apb_released = 1'b0;
      #(8.0 * PCLK_PERIOD);
      presetn = 1'b1;
      apb_released = 1'b1;

      // the descriptor offered since the core reset, and half its vertices
      wait_accepted(descriptors_queued, 2000, "descriptor with first set after the resets");
      first_list.delete();
      ten_vertices(first_spec, first_list);
      queue_vertices(first_patch, first_list, 0, 5, 1'b0);
      wait_results(5, 2000, "first five vertices after the resets");
      if (desc_hold && !desc_hold_told) begin
        fail("no bias send seen after presetn's release");
        desc_hold = 1'b0;
      end
      // slots are taken from slot 0 again after a core reset
      wait_pclk(16);
      apb_read(REG_STATUS, value);
      if (value[15:0] != 16'h0040) begin
        fail($sformatf("STATUS %04h after the resets, expected 0040 (bias 0, bias_pending 0, slot 0 live)",
                       value[15:0]));
      end

      // a second first descriptor while the first patch is live
      next_spec = new_patch(take_tag(), 0, 1'b1);
      requests_before = requests_of.exists(next_spec.map_base) ? requests_of[next_spec.map_base] : 0;
      next_patch = queue_descriptor(next_spec, 0);
      wait_accepted(descriptors_queued, 500, "second descriptor with first set");
      start = cycle;
      while (cycle - start < 300
             && (requests_of.exists(next_spec.map_base) ? requests_of[next_spec.map_base] : 0) == requests_before) begin
        @(posedge clk);
      end
      if ((requests_of.exists(next_spec.map_base) ? requests_of[next_spec.map_base] : 0) == requests_before) begin
        fail("a descriptor with first set, accepted with a patch live and no bias written, took no slot within 300 cycles");
      end
      queue_vertices(first_patch, first_list, 5, 5, 1'b0);
      next_list.delete();
      ten_vertices(next_spec, next_list);
      queue_vertices(next_patch, next_list, 0, 10, 1'b0);
      wait_all_results(4000, "rest of the patches after the resets");
    end
  endtask

  // CASE C: NO REQUEST FROM THE APB RESET
  // Three patches hold slots 0 to 2 with none of their vertices sent. Each
  // round flushes slots 0 and 2, clears the flags (release 1.1 on), sets
  // no_slot and orphan_fill, writes the bias and then resets the APB side in
  // the round's state: idle, a bias write in flight, or a FLUSH or STATUS
  // write cut off. Only a flush taken from a send may fetch a slot again.

  localparam int STATE_IDLE = 0;
  localparam int STATE_BIAS = 1;
  localparam int STATE_FLUSH = 2;
  localparam int STATE_CLEAR = 3;

  task automatic cut_off_write(input logic [11:0] address, input logic [31:0] data, input int edges, input int hold);
    fork
      begin
        apb_access(1'b1, address, data);
        if (!apb_cut) begin
          note($sformatf("write to %03h completed before presetn, pslverr %0d", address, apb_error));
        end
      end
      begin
        @(posedge apb_psel);
        apb_reset_assert(edges + 1);
        apb_reset_release(hold);
      end
    join
  endtask

  task automatic test_apb_reset_no_request();
`ifdef STATUS_WRITE_CLEARS
    int states[17] = '{STATE_IDLE, STATE_BIAS, STATE_BIAS, STATE_BIAS, STATE_BIAS, STATE_FLUSH, STATE_FLUSH,
                       STATE_FLUSH, STATE_FLUSH, STATE_CLEAR, STATE_CLEAR, STATE_CLEAR, STATE_CLEAR, STATE_CLEAR,
                       STATE_IDLE, STATE_BIAS, STATE_FLUSH};
    int delays[17] = '{2, 0, 1, 2, 4, 0, 1, 2, 3, 0, 1, 3, 5, 8, 6, 3, 4};
`else
    int states[12] = '{STATE_IDLE, STATE_BIAS, STATE_BIAS, STATE_BIAS, STATE_BIAS, STATE_FLUSH, STATE_FLUSH,
                       STATE_FLUSH, STATE_FLUSH, STATE_IDLE, STATE_BIAS, STATE_FLUSH};
    int delays[12] = '{2, 0, 1, 2, 4, 0, 1, 2, 3, 6, 3, 4};
`endif
    dms_patch_spec held[3];
    int counted[3];
    int fetched;
    int flushes_before;
    int hold;
    logic [31:0] value;
    logic [15:0] wanted;
    logic [15:0] care;
    for (int k = 0; k < 3; k++) begin
      held[k] = new_patch(take_tag(), 0, k == 0);
      void'(queue_descriptor(held[k], 0));
    end
    wait_accepted(3, 2000, "the three held patches");
    wait_fills_quiet(4000);
    wait_status(STATUS_LIVE | STATUS_BIAS, 16'h01C0, 100, "slots 0 to 2 live");
    check_sends = 1'b1;

    for (int round = 0; round < $size(states); round++) begin
      phase = $sformatf("round %0d (%s, %0d)", round + 1,
                        (states[round] == STATE_IDLE) ? "idle" : (states[round] == STATE_BIAS) ? "bias write"
                        : (states[round] == STATE_FLUSH) ? "FLUSH write" : "STATUS write", delays[round]);

      // flush of slots 0 and 2, refilled
      counted[0] = requests_of[held[0].map_base];
      counted[2] = requests_of[held[2].map_base];
      apb_write(REG_FLUSH, 32'h05);
      wait_fills_quiet(4000);
      if (requests_of[held[0].map_base] != counted[0] + FILLS_PER_SLOT
          || requests_of[held[2].map_base] != counted[2] + FILLS_PER_SLOT) begin
        fail($sformatf("FLUSH of 05: slots 0 and 2 fetched %0d and %0d blocks again, expected %0d",
                       requests_of[held[0].map_base] - counted[0], requests_of[held[2].map_base] - counted[2],
                       FILLS_PER_SLOT));
      end

      // flags cleared, then no_slot and orphan_fill set
`ifdef STATUS_WRITE_CLEARS
      apb_write(REG_STATUS, 32'h3C);
`endif
      queue_no_slot_vertex();
      orphan_wanted = 1'b1;
      wait_all_results(500, "vertex with no slot");
      wait_cycles(20);
      if (orphan_wanted) begin
        fail("the stray fill response was not taken");
      end
      for (int k = 0; k < round % 3; k++) begin
        write_bias(dms_stimulus::pick(-8, 7));
        wait_pclk(10);
      end
      wait_status(16'h003C, 16'h0028, 50, "orphan_fill and no_slot set");

      // the APB reset in the round's state
      counted[0] = requests_of[held[0].map_base];
      counted[1] = requests_of[held[1].map_base];
      counted[2] = requests_of[held[2].map_base];
      flushes_before = matched[FLUSH];
      hold = 5 + round % 3;
      case (states[round])
        STATE_BIAS: begin
          write_bias(dms_stimulus::pick(-8, 7));
          apb_reset_assert(delays[round]);
          apb_reset_release(hold);
        end
        STATE_FLUSH: begin
          cut_off_write(REG_FLUSH, 32'h05, delays[round], hold);
        end
        STATE_CLEAR: begin
          cut_off_write(REG_STATUS, 32'h3C, delays[round], hold);
        end
        default: begin
          apb_reset_assert(delays[round]);
          apb_reset_release(hold);
        end
      endcase

      // flags and live slots kept
      wait_pclk(20);
      apb_read(REG_STATUS, value);
      wanted = 16'h01E8;
      care = 16'hFFFF & ~STATUS_PENDING;
      if (states[round] == STATE_CLEAR) begin
        care = care & ~16'h0028;
      end
      if (((value[15:0] ^ wanted) & care) != 16'h0) begin
        fail($sformatf("STATUS %04h after the APB reset, expected %04h in bits %04h", value[15:0], wanted, care));
      end

      // no fetch but one that a flush taken from a send explains
      wait_fills_quiet(4000);
      fetched = FILLS_PER_SLOT * (matched[FLUSH] - flushes_before);
      if (requests_of[held[0].map_base] - counted[0] != fetched || requests_of[held[1].map_base] != counted[1]
          || requests_of[held[2].map_base] - counted[2] != fetched) begin
        fail($sformatf("slots 0, 1 and 2 fetched %0d, %0d and %0d blocks after the APB reset, expected %0d, 0 and %0d",
                       requests_of[held[0].map_base] - counted[0], requests_of[held[1].map_base] - counted[1],
                       requests_of[held[2].map_base] - counted[2], fetched, fetched));
      end
    end
    phase = "end";
    note($sformatf("sends bias %0d flush %0d clear %0d, takes %0d %0d %0d", sends[BIAS], sends[FLUSH], sends[CLEAR],
                   takes[BIAS], takes[FLUSH], takes[CLEAR]));
    check_sends = 1'b0;
  endtask

  // PART 2: THE HELD FIRST DESCRIPTOR
  // Patch A loses its last vertex, so its slot stays live. A bias written
  // then is pending when C, first of a new stream, arrives culled or without
  // vertices, and B follows. B's first vertex retires every older slot.

  task automatic test_first_held(input bit culled);
    dms_patch_spec a_spec;
    dms_patch_spec b_spec;
    dms_patch_spec c_spec;
    dms_patch a_patch;
    dms_patch b_patch;
    logic [127:0] a_list[$];
    logic [127:0] b_list[$];
    logic [31:0] value;
    int target;
    int start;
    phase = culled ? "culled first descriptor" : "lost first patch";
    a_spec = new_patch(1, 0, 1'b1);
    a_patch = queue_descriptor(a_spec, 0);
    ten_vertices(a_spec, a_list);
    queue_vertices(a_patch, a_list, 0, 9, 1'b0);
    wait_all_results(3000, "nine vertices of patch A");

    write_bias(2);
    wait_status(STATUS_PENDING, STATUS_PENDING, 20, "bias 2 written");

    c_spec = new_patch(2, 2, 1'b1);
    if (culled) begin
      c_spec.factor[1] = 0;
    end
    void'(queue_descriptor(c_spec, 2));
    wait_accepted(descriptors_queued, 200, "descriptor C");

    b_spec = new_patch(3, 2, 1'b0);
    b_patch = queue_descriptor(b_spec, 2);
    ten_vertices(b_spec, b_list);
    queue_vertices(b_patch, b_list, 0, 10, 1'b1);
    target = results_seen + 10;
    start = cycle;
    while (results_seen < target && cycle - start < HELD_LIMIT) begin
      @(posedge clk);
    end
    if (results_seen < target) begin
      fail($sformatf("patch B: %0d of 10 results within %0d cycles (%0d of its beats accepted)",
                     10 - (target - results_seen), HELD_LIMIT, beats_accepted - 2 * (descriptors_queued - 1)));
      aborted = 1'b1;
      return;
    end
    wait_pclk(16);
    apb_read(REG_STATUS, value);
    if (value[15:12] != 4'd2 || value[1] || !value[2]) begin
      fail($sformatf("STATUS %04h after patch B, expected bias 2, bias_pending 0 and lost 1", value[15:0]));
    end
  endtask

  // END OF A TEST

  task automatic finish_test();
    phase = "end";
    if (!aborted) begin
      wait_cycles(200);
      if (results_due.size() != 0 || vertices.size() != 0 || beats.size() != 0) begin
        fail($sformatf("%0d results, %0d vertices and %0d descriptor beats still owed", results_due.size(),
                       vertices.size(), beats.size()));
      end
    end
    $display("SUMMARY %s: %0d descriptors, %0d vertices, %0d results, %0d fill requests, %0d errors", test_name,
             descriptors_accepted, vertices_accepted, results_seen, fill_requests, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $display("BENCH FAIL");
    $fatal(1, "%s failed", test_name);
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the test ran past %0.0f ns", WATCHDOG_NS));
    aborted = 1'b1;
    finish_test();
  end

  // RUN

  initial begin
    verbose = $test$plusargs("verbose");
    rst_n = 1'b0;
    presetn = 1'b0;
    vtx_valid = 1'b0;
    vtx_data = '0;
    desc_valid = 1'b0;
    desc_last = 1'b0;
    desc_data = '0;
    fill_req_ready = 1'b1;
    fill_rsp_valid = 1'b0;
    fill_rsp_data = '0;
    res_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    power_up();
    case (test_name)
      "apb_reset_bias": test_apb_reset_bias();
      "apb_reset_after_core_reset": test_apb_reset_after_core_reset();
      "apb_reset_no_request": test_apb_reset_no_request();
      "culled_first_held": test_first_held(1'b1);
      "lost_first_held": test_first_held(1'b0);
      default: begin
        fail($sformatf("no test named '%s'", test_name));
        aborted = 1'b1;
      end
    endcase
    finish_test();
  end

endmodule
