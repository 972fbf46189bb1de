`timescale 1ns/1ps

module gadag_rdm_tb;
  import gadag_rdm_ref_pkg::*;

  localparam int LANES = 32;
  localparam int RESET_ACT_EDGES = 6;    // edges of rst_n low before outputs are judged
  localparam int WRITE_LATENCY_LIMIT = 14;
  localparam int READ_LATENCY = 4;
  localparam realtime FULL_RELEASE_NS = 60.0;

  localparam bit [11:0] ADDR_NCB = 12'h000;
  localparam bit [11:0] ADDR_KLEN = 12'h004;
  localparam bit [11:0] ADDR_LIFT = 12'h008;
  localparam bit [11:0] ADDR_FILLER = 12'h00c;
  localparam bit [11:0] ADDR_MODRV = 12'h010;
  localparam bit [11:0] ADDR_GROUP = 12'h020;
  localparam bit [11:0] ADDR_LENGTH = 12'h024;
  localparam bit [11:0] ADDR_SEED = 12'h028;
  localparam bit [11:0] ADDR_STATUS = 12'h030;
  localparam bit [11:0] ADDR_IGNORED = 12'h034;

  typedef enum int {PATTERN_FULL, PATTERN_RANDOM, PATTERN_COUNT} pattern_t;
  typedef enum int {CB_ALWAYS, CB_RANDOM, CB_HOLD} cb_policy_t;
  typedef enum int {SEED_AUTO, SEED_REFUSE} seed_expect_t;

  // PORTS

  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic in_valid;
  logic in_ready;
  logic [LANES-1:0] in_lane_valid;
  logic [6*LANES-1:0] in_soft;
  logic dec_req_valid;
  logic dec_req_ready;
  logic [1:0] dec_req_buf;
  logic [6:0] dec_req_row;
  logic dec_rsp_valid;
  logic [255:0] dec_rsp_data;
  logic dec_cb_valid;
  logic dec_cb_ready;
  logic [1:0] dec_cb_buf;
  logic [7:0] dec_cb_tag;
  logic [3:0] dec_cb_index;
  logic [7:0] dec_cb_seq;
  logic dec_free_valid;
  logic [1:0] dec_free_buf;
  logic [7:0] dec_free_seq;
  logic dec_flush_valid;
  logic dec_flush_ready;
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  gadag_rdm dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_lane_valid  (in_lane_valid),
    .in_soft        (in_soft),
    .dec_req_valid  (dec_req_valid),
    .dec_req_ready  (dec_req_ready),
    .dec_req_buf    (dec_req_buf),
    .dec_req_row    (dec_req_row),
    .dec_rsp_valid  (dec_rsp_valid),
    .dec_rsp_data   (dec_rsp_data),
    .dec_cb_valid   (dec_cb_valid),
    .dec_cb_ready   (dec_cb_ready),
    .dec_cb_buf     (dec_cb_buf),
    .dec_cb_tag     (dec_cb_tag),
    .dec_cb_index   (dec_cb_index),
    .dec_cb_seq     (dec_cb_seq),
    .dec_free_valid (dec_free_valid),
    .dec_free_buf   (dec_free_buf),
    .dec_free_seq   (dec_free_seq),
    .dec_flush_valid(dec_flush_valid),
    .dec_flush_ready(dec_flush_ready),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN CONTROL

  string test_name;
  int seed;
  real clk_period_ns;
  real pclk_offset_ns;
  longint max_cycles;
  bit keep_going;
  bit debug;
  bit debug_beats;
  rdm_random random;                     // agent decisions, cycle by cycle
  rdm_random stimulus;                   // group parameters and values
  int errors;
  string first_error;
  longint cycle;
  int group_count;

  function automatic void stop_failed(string message);
    $display("BENCH FAIL: %s", message);
    $error("%s", message);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d time %0t: %s", cycle, $realtime, message);
    if (errors == 1)
      first_error = $sformatf("cycle %0d: %s", cycle, message);
    if (!keep_going || errors >= 25)
      stop_failed(first_error);
  endfunction

  // CLOCKS

  initial begin
    clk = 0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 0;
    #(pclk_offset_ns);
    forever #5.0 pclk = ~pclk;
  end

  // CORE STATE OF THE MODEL

  int rst_low_edges;
  bit core_active;                       // a core reset has acted
  bit recovering;                        // from an acted reset to the flush transfer
  bit flush_seen;
  bit flush_done;
  int flush_wait;
  int flush_delay;
  bit flush_hold;
  bit req_ready_seen;
  bit req_ready_low_before;
  int core_resets;
  int flushes;

  int queue_count;                       // descriptors pushed and not yet taken
  realtime last_full_release;
  bit apb_window;                        // a reset is being acted on in one domain

  bit buffer_full[4];
  bit buffer_reading[4];
  int buffer_seq[4];
  longint buffer_take[4];
  longint buffer_free[4];
  int outstanding;                       // blocks started and not yet freed
  rdm_block entering;                    // first value in a shared beat, edge not yet known
  rdm_block buffer_owner[4];
  rdm_block buffer_before[4];
  int expected_seq;
  int ignored_expected;
  int repetition_open;
  int repetition_quiet;

  rdm_block pending_announce[$];
  bit cb_shown;
  rdm_block cb_block;
  bit [1:0] cb_buf_seen;
  bit [7:0] cb_tag_seen;
  bit [3:0] cb_index_seen;
  bit [7:0] cb_seq_seen;
  cb_policy_t cb_policy;
  int announcements;

  // figures
  bit measure_rate;
  longint rate_cycles;
  longint rate_values;
  bit measure_write_latency;
  bit latency_after_transfer;            // measure only blocks that no earlier announcement held up
  longint last_transfer;
  int write_latency_max;
  int read_latency_max;
  int blocks_measured;
  int req_ready_drops;
  int responses;

  // INPUT AGENT STATE

  rdm_group send_queue[$];
  rdm_group current_group;
  int offer_next;
  bit beat_on;
  bit beat_dummy;
  rdm_group beat_group;
  int beat_first;
  int beat_count;
  bit [LANES-1:0] beat_lanes;
  bit [6*LANES-1:0] beat_soft;
  pattern_t pattern;
  int gap_percent;
  bit input_pause;
  bit probe_no_group;
  int current_block;

  // DECODER AGENT STATE

  rdm_block held[$];
  bit req_on;
  rdm_block req_block;
  bit [1:0] req_buf;
  bit [6:0] req_row;
  rdm_block rsp_block[$];
  int rsp_row[$];
  longint rsp_accept[$];
  bit free_on;
  bit [1:0] free_buf;
  bit [7:0] free_seq;
  int inject_buf[$];
  int inject_seq[$];
  bit decoder_pause;
  bit decoder_continuous;
  bit decoder_random_order;
  bit read_all_rows;
  bit read_written_rows;                 // no row past the block's last
  bit read_value_rows;                   // only the rows that hold values
  int req_gap_percent;
  int stray_percent;                     // reads of buffers whose data is not defined
  int free_delay_max;
  bit req_fill;                          // a stray read in every cycle without a row to read
  int free_batch;                        // frees held until this many blocks are held
  bit cb_ready_next;
  bit flush_ready_next;

  // PROGRESS AND RESET EDGE STATE

  int stall_limit;                       // cycles without any transfer, 0 for no limit
  longint last_move;
  bit edge_watch;
  longint edge_requests[$];              // requests taken outside reset, by cycle

  function automatic int popcount(bit [LANES-1:0] lanes);
    int count = 0;
    for (int l = 0; l < LANES; l++)
      count += lanes[l];
    return count;
  endfunction

  function automatic bit input_busy();
    return send_queue.size() > 0 || current_group != null;
  endfunction

  // VOID EVERYTHING THE CORE HELD

  function automatic void void_core_state();
    pending_announce.delete();
    held.delete();
    rsp_block.delete();
    rsp_row.delete();
    rsp_accept.delete();
    send_queue.delete();
    current_group = null;
    cb_shown = 0;
    cb_block = null;
    if (beat_on)
      beat_dummy = 1;
    req_block = null;
    queue_count = 0;
    for (int b = 0; b < 4; b++) begin
      buffer_full[b] = 0;
      buffer_reading[b] = 0;
      buffer_seq[b] = -1;
      buffer_take[b] = -1;
      buffer_free[b] = -1;
      buffer_owner[b] = null;
      buffer_before[b] = null;
    end
    outstanding = 0;
    entering = null;
    expected_seq = 0;
    ignored_expected = 0;
    repetition_open = 0;
    repetition_quiet = 100;
    req_ready_seen = 0;
    req_ready_low_before = 0;
    apb_window = 1;
  endfunction

  // RESET AND FLUSH MONITOR

  function automatic void monitor_reset();
    if (!rst_n) begin
      rst_low_edges++;
      if (rst_low_edges == 1) begin
        void_core_state();
        flush_done = 0;
        flush_seen = 0;
      end
      if (rst_low_edges == RESET_ACT_EDGES) begin
        core_active = 1;
        recovering = 1;
        core_resets++;
      end
    end
    else
      rst_low_edges = 0;
  endfunction

  function automatic bit judging();
    return core_active && (rst_low_edges == 0 || rst_low_edges >= RESET_ACT_EDGES);
  endfunction

  function automatic void monitor_flush();
    if (dec_flush_valid) begin
      if (!recovering)
        fail("dec_flush_valid raised with no core reset to answer");
      else
        flush_seen = 1;
      if (dec_flush_ready && recovering) begin
        recovering = 0;
        flush_done = 1;
        flushes++;
      end
    end
    else if (flush_seen && recovering)
      fail("dec_flush_valid dropped before the flush transfer");
    if (recovering) begin
      if (in_ready)
        fail("in_ready high during core reset or before the flush transfer");
      if (dec_cb_valid)
        fail("dec_cb_valid high during core reset or before the flush transfer");
      if (dec_req_ready && !flush_seen)
        fail("dec_req_ready high during core reset");
    end
  endfunction

  // INPUT MONITOR

  function automatic void enter_block(rdm_block block, longint at);
    block.enter_cycle = at;
    outstanding++;
    if (outstanding > 4)
      fail($sformatf("block %0d of tag %0d started while four blocks held every buffer",
                     block.index, block.group.params.tag));
  endfunction

  // A beat that ends one block and holds values of the next is cut where no
  // buffer is clean, and its rest enters at the edge before in_ready next
  // rises. The bench cannot see when a cleared buffer turns clean, so it takes
  // that edge for every such beat. Where in_ready stays high, that is the
  // edge that took the beat.
  function automatic void monitor_entry();
    if (entering == null || !in_ready)
      return;
    enter_block(entering, cycle - 1);
    if (debug && entering.enter_cycle > entering.first_cycle)
      $display("cycle %0d: block %0d of tag %0d enters at cycle %0d, its first value was taken at cycle %0d",
               cycle, entering.index, entering.group.params.tag, entering.enter_cycle, entering.first_cycle);
    entering = null;
  endfunction

  function automatic void take_values();
    rdm_group group = beat_group;
    for (int n = beat_first; n < beat_first + beat_count; n++) begin
      rdm_block block;
      int k;
      if (n == 0) begin
        if (queue_count <= 0)
          fail($sformatf("group tag %0d started with no descriptor pushed", group.params.tag));
        if (queue_count == 4)
          last_full_release = $realtime;
        queue_count--;
        current_block = 0;
      end
      while (n >= group.blocks[current_block].start + group.blocks[current_block].length)
        current_block++;
      block = group.blocks[current_block];
      k = n - block.start;
      if (k == 0) begin
        block.first_cycle = cycle;
        if (n > beat_first)
          entering = block;
        else
          enter_block(block, cycle);
        pending_announce.push_back(block);
        if (block.repeats)
          repetition_open++;
      end
      if (k == block.length - 1)
        block.last_cycle = cycle;
    end
  endfunction

  function automatic void count_refused();
    if (!beat_on || beat_dummy || beat_group == null || beat_count == 0)
      return;
    foreach (beat_group.blocks[r])
      if (beat_group.blocks[r].holds(beat_first))
        beat_group.blocks[r].refused++;
  endfunction

  function automatic bit monitor_input();
    bit accepted;
    accepted = in_valid && in_ready;
    if (measure_rate && in_valid) begin
      rate_cycles++;
      if (accepted)
        rate_values += beat_count;
    end
    if (in_valid && !accepted)
      count_refused();
    if (!accepted)
      return 0;
    if (!judging())
      return 1;
    if (!rst_n || recovering)
      fail("beat accepted during core reset or before the flush transfer");
    else if (beat_dummy)
      fail("beat accepted with no group pushed");
    else begin
      if (debug_beats)
        $display("cycle %0d: beat of tag %0d values %0d..%0d", cycle, beat_group.params.tag, beat_first,
                 beat_first + beat_count - 1);
      take_values();
    end
    return 1;
  endfunction

  // ANNOUNCEMENT MONITOR

  function automatic void check_buffer_choice(rdm_block block, int chosen);
    longint start = block.enter_cycle;
    if (start < 0) begin
      fail($sformatf("block %0d of tag %0d announced before its first value entered", block.index,
                     block.group.params.tag));
      return;
    end
    if (buffer_take[chosen] >= 0 && (buffer_free[chosen] < 0 || buffer_free[chosen] >= start))
      fail($sformatf("block %0d of tag %0d took buffer %0d, which was not clean at its first value",
                     block.index, block.group.params.tag, chosen));
    for (int b = 0; b < chosen; b++)
      if (buffer_take[b] < 0)
        fail($sformatf("block %0d of tag %0d took buffer %0d while buffer %0d was clean",
                       block.index, block.group.params.tag, chosen, b));
  endfunction

  function automatic void show_announcement();
    rdm_block block;
    int latency;
    cb_shown = 1;
    if (debug && pending_announce.size() > 0)
      $display("cycle %0d: announcement buffer %0d tag %0d index %0d seq %0d, values from cycle %0d to %0d, E %0d, %s",
               cycle, dec_cb_buf, dec_cb_tag, dec_cb_index, dec_cb_seq, pending_announce[0].first_cycle,
               pending_announce[0].last_cycle, pending_announce[0].length, pending_announce[0].group.params.describe());
    cb_buf_seen = dec_cb_buf;
    cb_tag_seen = dec_cb_tag;
    cb_index_seen = dec_cb_index;
    cb_seq_seen = dec_cb_seq;
    if (pending_announce.size() == 0) begin
      fail($sformatf("announcement (buffer %0d tag %0d index %0d) with no block pending",
                     dec_cb_buf, dec_cb_tag, dec_cb_index));
      cb_block = null;
      return;
    end
    block = pending_announce.pop_front();
    cb_block = block;
    block.shown_cycle = cycle;
    if (block.last_cycle < 0)
      fail($sformatf("block %0d of tag %0d announced before its last value was accepted",
                     block.index, block.group.params.tag));
    if (dec_cb_tag != 8'(block.group.params.tag) || dec_cb_index != 4'(block.index))
      fail($sformatf("announcement tag %0d index %0d, expected tag %0d index %0d",
                     dec_cb_tag, dec_cb_index, block.group.params.tag, block.index));
    if (dec_cb_seq != 8'(expected_seq))
      fail($sformatf("announcement sequence %0d, expected %0d", dec_cb_seq, expected_seq));
    expected_seq = (expected_seq + 1) % 256;
    check_buffer_choice(block, dec_cb_buf);
    block.buffer = dec_cb_buf;
    block.seq = dec_cb_seq;
    buffer_before[dec_cb_buf] = buffer_owner[dec_cb_buf];
    buffer_owner[dec_cb_buf] = block;
    buffer_take[dec_cb_buf] = block.enter_cycle;
    buffer_free[dec_cb_buf] = -1;
    buffer_full[dec_cb_buf] = 1;
    buffer_seq[dec_cb_buf] = dec_cb_seq;
    announcements++;
    if (block.repeats) begin
      repetition_open--;
      repetition_quiet = 0;
    end
    else if (block.last_cycle >= 0) begin
      int limit = WRITE_LATENCY_LIMIT;
      bit counted = measure_write_latency;
      latency = int'(cycle - 1 - block.last_cycle);

      // A decoder that holds an earlier announcement, or an earlier block in
      // repetition, can delay this one, so those blocks are not judged.
      if (latency_after_transfer) begin
        if (last_transfer > block.last_cycle || repetition_open > 0)
          counted = 0;
        if (repetition_quiet <= 3)
          limit = WRITE_LATENCY_LIMIT + 1;
      end
      if (counted) begin
        blocks_measured++;
        if (latency > write_latency_max)
          write_latency_max = latency;
        if (latency > limit)
          fail($sformatf("write latency %0d cycles for block %0d of tag %0d (last value at cycle %0d)",
                         latency, block.index, block.group.params.tag, block.last_cycle));
      end
    end
  endfunction

  function automatic void start_reading(rdm_block block);
    int last;
    int order[$];
    if (read_all_rows)
      last = ROWS - 1;
    else if (read_written_rows)
      last = block.last_row();
    else
      last = block.last_row() + ((block.last_row() < ROWS - 1) ? 1 : 0);
    for (int r = 0; r <= last; r++)
      if (!read_value_rows || block.row_has_values(r))
        order.push_back(r);
    if (decoder_random_order)
      for (int r = order.size() - 1; r > 0; r--) begin
        int other = random.range(0, r);
        int swap = order[r];
        order[r] = order[other];
        order[other] = swap;
      end
    block.rows = order;
    block.passes++;
  endfunction

  function automatic void monitor_announcement();
    if (dec_cb_valid) begin
      if (!cb_shown)
        show_announcement();
      else if (dec_cb_buf != cb_buf_seen || dec_cb_tag != cb_tag_seen || dec_cb_index != cb_index_seen ||
               dec_cb_seq != cb_seq_seen)
        fail("announcement fields changed before the transfer");
      if (dec_cb_ready) begin
        cb_shown = 0;
        last_transfer = cycle;
        buffer_full[cb_buf_seen] = 0;
        buffer_reading[cb_buf_seen] = 1;
        if (cb_block != null) begin
          held.push_back(cb_block);
          start_reading(cb_block);
          if (free_batch > 0)
            cb_block.hold_free = 1;
          cb_block.free_wait = (free_delay_max > 0) ? random.range(0, free_delay_max) : 0;
        end
        cb_block = null;
      end
    end
    else if (cb_shown)
      fail("dec_cb_valid dropped before the transfer");
    if (repetition_quiet < 100)
      repetition_quiet++;
  endfunction

  // DECODER READ MONITOR

  function automatic void check_row(rdm_block block, int row);
    int low;
    int high;
    int got;
    int p;
    for (int j = 0; j < 32; j++) begin
      p = row * 32 + j;
      got = int'($signed(dec_rsp_data[8*j +: 8]));
      block.expected_range(p, low, high);
      if (got < low || got > high) begin
        if (buffer_before[block.buffer] != null && buffer_owner[block.buffer] == block) begin
          rdm_block previous = buffer_before[block.buffer];
          int previous_low;
          int previous_high;
          previous.expected_range(p, previous_low, previous_high);
          $display("  buffer %0d previous: tag %0d block %0d, first value cycle %0d, its value here %0d (%0d values)",
                   block.buffer, previous.group.params.tag, previous.index, previous.first_cycle, previous_low, previous.hits[p]);
        end
        fail($sformatf("buffer %0d row %0d position %0d: read %0d, expected %0d..%0d (tag %0d block %0d, %0d values)",
                       block.buffer, row, p, got, low, high, block.group.params.tag, block.index, block.hits[p]));
        return;
      end
    end
  endfunction

  function automatic void monitor_response();
    longint accept;
    rdm_block block;
    int row;
    int latency;
    if (rsp_accept.size() > 0 && rsp_accept[0] + READ_LATENCY + 1 == cycle && !dec_rsp_valid) begin
      fail($sformatf("no response for the request accepted at cycle %0d", rsp_accept[0]));
      void'(rsp_accept.pop_front());
      void'(rsp_block.pop_front());
      void'(rsp_row.pop_front());
      return;
    end
    if (!dec_rsp_valid)
      return;
    if (rsp_accept.size() == 0) begin
      fail("dec_rsp_valid with no request outstanding");
      return;
    end
    accept = rsp_accept.pop_front();
    block = rsp_block.pop_front();
    row = rsp_row.pop_front();
    latency = int'(cycle - 1 - accept);
    responses++;
    if (latency > read_latency_max)
      read_latency_max = latency;
    if (latency != READ_LATENCY)
      fail($sformatf("read latency %0d for the request accepted at cycle %0d", latency, accept));
    if (block != null) begin
      check_row(block, row);
      block.pending--;
    end
  endfunction

  function automatic bit monitor_request();
    bit accepted;
    accepted = dec_req_valid && dec_req_ready;
    if (rst_n && !recovering) begin
      if (dec_req_ready)
        req_ready_seen = 1;
      else if (req_ready_seen) begin
        req_ready_drops++;
        if (repetition_open == 0 && repetition_quiet > 2)
          fail("dec_req_ready low outside repetition and reset");
        else if (req_ready_low_before)
          fail("dec_req_ready low for two cycles in a row during repetition");
      end
      req_ready_low_before = req_ready_seen && !dec_req_ready;
    end
    if (accepted) begin
      if (!rst_n || recovering)
        fail("read request accepted during core reset");
      rsp_accept.push_back(cycle);
      rsp_block.push_back(req_on ? req_block : null);
      rsp_row.push_back(dec_req_row);
      if (req_on && req_block != null)
        req_block.pending++;
    end
    return accepted;
  endfunction

  // FREE MONITOR

  function automatic void monitor_free();
    int b;
    if (!dec_free_valid)
      return;
    b = dec_free_buf;
    if (flush_done && buffer_reading[b] && buffer_seq[b] == int'(dec_free_seq)) begin
      buffer_reading[b] = 0;
      buffer_free[b] = cycle;
      outstanding--;
      if (debug)
        $display("cycle %0d: free of buffer %0d sequence %0d", cycle, b, dec_free_seq);
    end
    else
      ignored_expected = (ignored_expected + 1) % 256;
  endfunction

  // RESET EDGE MONITOR
  // With rst_n falling just after edge e0, no beat or request may be taken
  // from e4 until the core is out of reset and its clear. A request taken
  // before e0 is answered four edges later, and one taken at e0 to e3 gets no
  // response.
  longint edge_zero;

  function automatic string edge_name(longint at);
    if (edge_zero < 0 || at < edge_zero - 8)
      return "before the reset";
    return $sformatf("edge e%0d", at - edge_zero);
  endfunction

  function automatic void monitor_reset_edge();
    bit in_reset;
    if (!rst_n && rst_low_edges == 1)
      edge_zero = cycle - 1;
    in_reset = (!rst_n && rst_low_edges >= 4) || (recovering && !flush_seen);
    if (in_reset && in_valid && in_ready)
      fail($sformatf("beat taken at %s, with the core in reset", !rst_n ? edge_name(cycle) : "the reset's end"));
    if (in_reset && dec_req_valid && dec_req_ready)
      fail($sformatf("read request taken at %s, with the core in reset", !rst_n ? edge_name(cycle) : "the reset's end"));
    if (edge_requests.size() > 0 && edge_requests[0] + READ_LATENCY + 1 == cycle) begin
      longint taken = edge_requests.pop_front();
      bit dropped = edge_zero >= 0 && taken >= edge_zero && taken <= edge_zero + 3;
      if (dropped && dec_rsp_valid)
        fail($sformatf("response for the read request taken at cycle %0d (%s), which the reset drops", taken,
                       edge_name(taken)));
      else if (!dropped && !dec_rsp_valid)
        fail($sformatf("no response for the read request taken at cycle %0d (%s)", taken, edge_name(taken)));
    end
    else if (dec_rsp_valid)
      fail($sformatf("response at %s with no read request due", edge_name(cycle)));
    if (!in_reset && dec_req_valid && dec_req_ready)
      edge_requests.push_back(cycle);
  endfunction

  // STALL REPORT

  function automatic string describe_stall();
    string text;
    int taken;
    text = $sformatf("in_ready %0b, %0d blocks unannounced, %0d held, %0d reads open", in_ready,
                     pending_announce.size(), held.size(), rsp_accept.size());
    if (current_group == null)
      return text;
    taken = offer_next - ((beat_on && !beat_dummy && beat_group == current_group) ? beat_count : 0);
    foreach (current_group.blocks[r])
      if (current_group.blocks[r].holds(taken))
        text = {text, $sformatf(", block %0d of tag %0d has %0d of %0d values in", r, current_group.params.tag,
                                taken - current_group.blocks[r].start, current_group.blocks[r].length)};
    return text;
  endfunction

  // INPUT AGENT

  function automatic bit [LANES-1:0] pick_lanes(int remaining, bit group_start);
    bit [LANES-1:0] lanes;
    int choice;
    if (pattern == PATTERN_FULL)
      lanes = '1;
    else if (pattern == PATTERN_COUNT) begin
      int order[LANES];
      int count = random.range(0, LANES);
      for (int l = 0; l < LANES; l++)
        order[l] = l;
      for (int l = LANES - 1; l > 0; l--) begin
        int other = random.range(0, l);
        int swap = order[l];
        order[l] = order[other];
        order[other] = swap;
      end
      lanes = '0;
      for (int i = 0; i < count; i++)
        lanes[order[i]] = 1;
    end
    else begin
      choice = random.range(0, 99);
      if (choice < 35)
        lanes = '1;
      else if (choice < 60)
        lanes = random.next();
      else if (choice < 75)
        lanes = LANES'((64'(1) << random.range(1, LANES)) - 1) << random.range(0, 3);
      else if (choice < 85)
        lanes = '0;
      else begin
        lanes = '0;
        repeat (random.range(1, 4))
          lanes[random.range(0, LANES - 1)] = 1;
      end
    end
    for (int l = LANES - 1; l >= 0 && popcount(lanes) > remaining; l--)
      lanes[l] = 0;
    if (group_start && lanes == '0)
      lanes[random.range(0, LANES - 1)] = 1;
    for (int l = LANES - 1; l >= 0 && popcount(lanes) > remaining; l--)
      lanes[l] = 0;
    return lanes;
  endfunction

  function automatic void make_dummy_beat();
    beat_on = 1;
    beat_dummy = 1;
    beat_group = null;
    beat_count = 0;
    beat_lanes = '1;
    for (int l = 0; l < LANES; l++)
      beat_soft[6*l +: 6] = 6'(random.next());
  endfunction

  function automatic void plan_input(bit accepted);
    int remaining;
    if (beat_on && !accepted && !(beat_dummy && flush_done && !probe_no_group))
      return;
    if (accepted && !beat_dummy && current_group != null && offer_next >= current_group.values.size())
      current_group = null;
    beat_on = 0;
    beat_dummy = 0;
    if (!rst_n || recovering) begin
      if (core_active)
        make_dummy_beat();
      return;
    end
    if (input_pause)
      return;
    if (current_group == null) begin
      if (send_queue.size() == 0) begin
        if (probe_no_group)
          make_dummy_beat();
        return;
      end
      current_group = send_queue.pop_front();
      offer_next = 0;
    end
    if (gap_percent > 0 && offer_next > 0 && random.chance(gap_percent))
      return;
    remaining = current_group.values.size() - offer_next;
    if (offer_next == 0 && current_group.first_beat_lanes > 0)
      beat_lanes = LANES'((64'(1) << current_group.first_beat_lanes) - 1);
    else
      beat_lanes = pick_lanes(remaining, offer_next == 0);
    beat_on = 1;
    beat_group = current_group;
    beat_first = offer_next;
    beat_count = popcount(beat_lanes);
    for (int l = 0; l < LANES; l++)
      if (beat_lanes[l]) begin
        beat_soft[6*l +: 6] = 6'(current_group.values[offer_next]);
        offer_next++;
      end
      else
        beat_soft[6*l +: 6] = (pattern == PATTERN_FULL) ? 6'(0) : 6'(random.next());
  endfunction

  // DECODER AGENT

  function automatic void plan_decoder(bit request_accepted);
    int candidates[$];
    int pick;
    rdm_block block;

    // request
    if (!(req_on && !request_accepted)) begin
      req_on = 0;
      req_block = null;
      if (!rst_n || recovering) begin
        if (core_active) begin
          req_on = 1;
          req_buf = 2'(random.next());
          req_row = 7'(random.next());
        end
      end
      else if (!decoder_pause && stray_percent > 0 && random.chance(stray_percent)) begin
        req_on = 1;
        req_buf = 2'(random.next());
        req_row = 7'(random.next());
      end
      else if (!decoder_pause && !(req_gap_percent > 0 && random.chance(req_gap_percent))) begin
        for (int i = 0; i < held.size(); i++)
          if (held[i].rows.size() > 0)
            candidates.push_back(i);
        if (candidates.size() > 0) begin
          pick = decoder_random_order ? candidates[random.range(0, candidates.size() - 1)] : candidates[0];
          block = held[pick];
          req_on = 1;
          req_block = block;
          req_buf = 2'(block.buffer);
          if (decoder_random_order) begin
            int index = random.range(0, block.rows.size() - 1);
            req_row = 7'(block.rows[index]);
            block.rows.delete(index);
          end
          else
            req_row = 7'(block.rows.pop_front());
        end
        else if (req_fill) begin
          req_on = 1;
          req_buf = 2'(random.next());
          req_row = 7'(random.next());
        end
      end
    end

    // free
    // A batching decoder frees nothing until it holds free_batch blocks, and
    // then frees all of them as their reads end.
    if (free_batch > 0) begin
      int waiting = 0;
      foreach (held[i])
        waiting += held[i].hold_free;
      if (waiting >= free_batch)
        foreach (held[i])
          held[i].hold_free = 0;
    end
    free_on = 0;
    if (rst_n && inject_buf.size() > 0) begin
      free_on = 1;
      free_buf = 2'(inject_buf.pop_front());
      free_seq = 8'(inject_seq.pop_front());
    end
    else if (rst_n && !recovering) begin
      for (int i = 0; i < held.size(); i++) begin
        block = held[i];
        if (block.rows.size() > 0 || block.pending > 0 || (req_on && req_block == block))
          continue;
        if (decoder_continuous && held.size() == 1 && input_busy()) begin
          start_reading(block);
          break;
        end
        if (block.hold_free)
          continue;
        if (block.free_wait > 0) begin
          block.free_wait--;
          continue;
        end
        free_on = 1;
        free_buf = 2'(block.buffer);
        free_seq = 8'(block.seq);
        block.freed = 1;
        held.delete(i);
        break;
      end
    end

    // announcement handshake
    case (cb_policy)
      CB_ALWAYS: cb_ready_next = 1;
      CB_RANDOM: cb_ready_next = random.chance(50);
      default: cb_ready_next = 0;
    endcase

    // flush handshake
    flush_ready_next = 0;
    if (dec_flush_valid && rst_n && recovering && !flush_hold) begin
      flush_wait++;
      flush_ready_next = flush_wait > flush_delay;
    end
    else
      flush_wait = 0;
  endfunction

  // CORE CLOCK STEP

  always @(posedge clk) begin
    bit beat_accepted;
    bit request_accepted;
    cycle++;
    monitor_reset();
    if (edge_watch)
      monitor_reset_edge();
    beat_accepted = 0;
    request_accepted = 0;
    if (judging()) begin
      monitor_flush();
      monitor_entry();
      beat_accepted = monitor_input();
      monitor_announcement();
      if (rst_n)
        monitor_response();
      request_accepted = monitor_request();
      monitor_free();
    end
    else begin
      beat_accepted = in_valid && in_ready;
      request_accepted = dec_req_valid && dec_req_ready;
    end
    if (beat_accepted || request_accepted || dec_rsp_valid || (dec_cb_valid && dec_cb_ready) || dec_free_valid ||
        traffic_done())
      last_move = cycle;
    plan_input(beat_accepted);
    plan_decoder(request_accepted);
    if (cycle > max_cycles)
      stop_failed($sformatf("watchdog: run %s passed %0d cycles", test_name, max_cycles));
    if (stall_limit > 0 && cycle - last_move > stall_limit)
      stop_failed($sformatf("watchdog: nothing moved for %0d cycles, %s", stall_limit, describe_stall()));
  end

  always @(negedge clk) begin
    in_valid <= beat_on;
    in_lane_valid <= beat_on ? beat_lanes : '0;
    in_soft <= beat_soft;
    dec_req_valid <= req_on;
    dec_req_buf <= req_buf;
    dec_req_row <= req_row;
    dec_free_valid <= free_on;
    dec_free_buf <= free_buf;
    dec_free_seq <= free_seq;
    dec_cb_ready <= cb_ready_next;
    dec_flush_ready <= flush_ready_next;
  end

  // APB AGENT

  realtime apb_idle_time;
  bit presetn_window;
  bit shadow_valid;
  rdm_params shadow;

  function automatic void judge_seed(bit error, seed_expect_t expect_mode);
    if (expect_mode == SEED_REFUSE) begin
      if (!error)
        fail("SEED write accepted where it must be refused");
    end
    else if (!apb_window) begin
      if (queue_count >= 4 && !error)
        fail("SEED write accepted with the descriptor queue full");
      else if (queue_count < 4 && error && $realtime - last_full_release >= FULL_RELEASE_NS)
        fail($sformatf("SEED write refused with %0d descriptors queued", queue_count));
    end
    if (!error)
      queue_count++;
  endfunction

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error,
                            input seed_expect_t expect_mode = SEED_AUTO);
    if ($realtime != apb_idle_time)
      @(negedge pclk);
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : random.next();
    @(negedge pclk);
    penable = 1;
    @(posedge pclk);
    read_data = prdata;
    error = pslverr;
    if (!pready)
      fail("pready low in an access phase");
    if (write && address == ADDR_SEED)
      judge_seed(error, expect_mode);
    else if (error && !(write && presetn_window))
      fail($sformatf("pslverr on a %s of address 0x%03x", write ? "write" : "read", address));
    @(negedge pclk);
    psel = 0;
    penable = 0;
    apb_idle_time = $realtime;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit error;
    apb_access(1, address, data, unused, error);
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data);
    bit error;
    apb_access(0, address, 0, data, error);
  endtask

  task automatic write_shadows(rdm_params p);
    if (!shadow_valid || shadow.ncb != p.ncb)
      apb_write(ADDR_NCB, p.ncb_word());
    if (!shadow_valid || shadow.klen != p.klen)
      apb_write(ADDR_KLEN, p.klen_word());
    if (!shadow_valid || shadow.lift != p.lift || shadow.base_graph != p.base_graph)
      apb_write(ADDR_LIFT, p.lift_word());
    if (!shadow_valid || shadow.filler != p.filler)
      apb_write(ADDR_FILLER, p.filler_word());
    if (!shadow_valid || shadow.qm != p.qm || shadow.rv != p.rv)
      apb_write(ADDR_MODRV, p.modrv_word());
    shadow = p.copy();
    shadow_valid = 1;
  endtask

  task automatic push_descriptor(rdm_group group);
    bit [31:0] unused;
    bit error;
    int tries;
    write_shadows(group.params);
    apb_write(ADDR_GROUP, group.params.group_word());
    apb_write(ADDR_LENGTH, group.params.length_word());
    tries = 0;
    forever begin
      while (queue_count >= 4 || $realtime - last_full_release < FULL_RELEASE_NS)
        @(posedge pclk);
      apb_access(1, ADDR_SEED, group.params.seed_word(), unused, error);
      if (!error) begin
        group.pushed_cycle = cycle;
        break;
      end
      tries++;
      if (tries > 50) begin
        fail($sformatf("SEED write for tag %0d refused 50 times", group.params.tag));
        return;
      end
      repeat (4) @(posedge pclk);
    end
  endtask

  task automatic push_group(rdm_group group);
    push_descriptor(group);
    send_queue.push_back(group);
  endtask

  task automatic wait_apb_ready();
    bit [31:0] status;
    status = 0;
    for (int i = 0; i < 100 && !status[4]; i++)
      apb_read(ADDR_STATUS, status);
    if (!status[4])
      fail("STATUS.ready stayed low after a reset");

    // Up to here a group start can still take a descriptor from before the
    // reset, so the count is kept until the queue reads empty on both sides.
    queue_count = 0;
    apb_window = 0;
    presetn_window = 0;
  endtask

  task automatic check_status(int expected);
    bit [31:0] status;
    repeat (8) @(posedge pclk);
    apb_read(ADDR_STATUS, status);
    if (status[2:0] != 3'(expected) || status[3] != (expected == 4) || !status[4])
      fail($sformatf("STATUS reads 0x%0x, expected count %0d, full %0d, ready 1", status, expected, expected == 4));
  endtask

  task automatic check_ignored();
    bit [31:0] value;
    repeat (8) @(posedge pclk);
    apb_read(ADDR_IGNORED, value);
    if (value[7:0] != 8'(ignored_expected))
      fail($sformatf("IGNORED reads %0d, expected %0d", value[7:0], ignored_expected));
  endtask

  // TEST HELPERS

  function automatic rdm_group new_group(rdm_params p, value_mode_t mode = VALUES_RANDOM);
    rdm_group group;
    p.tag = group_count % 256;
    p.c_init = int'(stimulus.next() & 32'h7fff_ffff);
    if (!p.legal())
      fail($sformatf("illegal group parameters in the test: %s", p.describe()));
    group = new(p, mode, stimulus, group_count);
    group_count++;
    return group;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit traffic_done();
    return !input_busy() && !beat_on && pending_announce.size() == 0 && !cb_shown && held.size() == 0 &&
           rsp_accept.size() == 0 && inject_buf.size() == 0 && !req_on && !free_on;
  endfunction

  task automatic wait_done(int limit);
    int waited = 0;
    while (!traffic_done() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!traffic_done())
      fail($sformatf("traffic still open after %0d cycles: %0d groups queued, group %s open, %0d blocks unannounced, %0d held, %0d reads",
                     limit, send_queue.size(), current_group == null ? "not" : "", pending_announce.size(),
                     held.size(), rsp_accept.size()));
  endtask

  task automatic wait_shown(rdm_block block, int limit);
    int waited = 0;
    while (block.buffer < 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (block.buffer < 0)
      fail($sformatf("block %0d of tag %0d not announced after %0d cycles", block.index, block.group.params.tag,
                     limit));
  endtask

  task automatic wait_read(rdm_block block, int limit);
    int waited = 0;
    while ((block.passes == 0 || block.rows.size() > 0 || block.pending > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (block.passes == 0 || block.rows.size() > 0 || block.pending > 0)
      fail($sformatf("block %0d of tag %0d not read after %0d cycles", block.index, block.group.params.tag, limit));
  endtask

  task automatic wait_flush(int limit);
    int waited = 0;
    while (!flush_done && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!flush_done)
      fail($sformatf("no flush transfer %0d cycles after the core reset", limit));
  endtask

  task automatic core_reset(int low_cycles);
    @(negedge clk);
    rst_n = 0;
    apb_window = 1;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1;
  endtask

  task automatic apb_reset(int low_cycles);
    @(negedge pclk);
    presetn = 0;
    apb_window = 1;
    presetn_window = 1;
    send_queue.delete();
    shadow_valid = 0;
    repeat (low_cycles) @(negedge pclk);
    presetn = 1;
    apb_idle_time = $realtime;
  endtask

  task automatic start_up();
    rst_n = 0;
    presetn = 0;
    repeat (6) @(negedge pclk);
    presetn = 1;
    @(negedge clk);
    rst_n = 1;
    wait_flush(2000);
    wait_apb_ready();
  endtask

  task automatic probe_no_accept(int count);
    probe_no_group = 1;
    wait_cycles(count);
    probe_no_group = 0;
    wait_cycles(2);
  endtask

  // figures printed at the end of every run
  task automatic finish_run();
    wait_done(20000);
    check_ignored();
    if (flushes != core_resets)
      fail($sformatf("%0d flush transfers for %0d core resets", flushes, core_resets));
    $display("FIGURE cycles %0d", cycle);
    if (responses > 0)
      $display("FIGURE read_latency_max %0d", read_latency_max);
    if (blocks_measured > 0)
      $display("FIGURE write_latency_max %0d", write_latency_max);
    $display("run %s: %0d groups, %0d announcements, %0d reads, %0d dec_req_ready drops, %0d core resets, %0d errors",
             test_name, group_count, announcements, responses, req_ready_drops, core_resets, errors);
    if (errors > 0)
      stop_failed(first_error);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // PARAMETER SETS

  function automatic rdm_params code(int graph, int zc, int ncb, int filler, int qm, int rv);
    rdm_params p = new;
    p.set_code(graph, zc, ncb, filler);
    p.qm = qm;
    p.rv = rv;
    return p;
  endfunction

  function automatic rdm_params lengths(rdm_params base, int count, int count_short, int length_short,
                                        int length_long);
    rdm_params p = base.copy();
    p.set_lengths(count, count_short, length_short, length_long);
    return p;
  endfunction

  // legal codes with fillers
  function automatic rdm_params random_code(int qm, int rv);
    rdm_params p;
    int choice = stimulus.range(0, 4);
    case (choice)
      0: p = code(1, 32, 2112, 96, qm, rv);
      1: p = code(2, 64, 1900, 100, qm, rv);
      2: p = code(2, 40, 2000, 24, qm, rv);
      3: p = code(1, 20, 1320, 40, qm, rv);
      default: p = code(1, 48, 2800, 72, qm, rv);
    endcase
    return p;
  endfunction

  function automatic int random_length(rdm_params p, int low, int high);
    int length = stimulus.range(low, high);
    length = length - length % p.qm;
    if (length < 256)
      length = 256 + (p.qm - 256 % p.qm) % p.qm;
    return length;
  endfunction

  // TESTS

  task automatic test_workload();
    rdm_params base;
    rdm_group groups[$];
    int qms[4] = '{8, 6, 4, 2};
    realtime from_time;
    pattern = PATTERN_FULL;
    gap_percent = 0;
    cb_policy = CB_ALWAYS;
    measure_write_latency = 1;
    for (int g = 0; g < 12; g++) begin
      rdm_params p = code(1, 64, 4096, 64, qms[g % 4], g % 4);
      if (p.qm == 6)
        p = lengths(p, 2, 1, 3936, 4032);
      else
        p = lengths(p, 2 + g % 2, 1, (g % 3 == 0) ? 3968 : 4000, 4032);
      groups.push_back(new_group(p));
    end
    input_pause = 1;
    for (int g = 0; g < 4; g++)
      push_group(groups[g]);
    @(negedge clk);
    input_pause = 0;
    measure_rate = 1;
    from_time = $realtime;
    for (int g = 4; g < groups.size(); g++)
      push_group(groups[g]);
    while (input_busy() || beat_on)
      @(posedge clk);
    measure_rate = 0;
    $display("FIGURE workload_from_ns %0d", int'(from_time));
    $display("FIGURE workload_to_ns %0d", int'($realtime));
    $display("FIGURE values_per_kcycle %0d", rate_cycles > 0 ? int'(rate_values * 1000 / rate_cycles) : 0);
    if (rate_cycles == 0 || rate_values * 1000 / rate_cycles != 32000)
      fail($sformatf("sustained rate %0d values in %0d cycles, below 32 a cycle", rate_values, rate_cycles));
  endtask

  task automatic test_idle();
    rdm_params p = lengths(code(2, 40, 2000, 24, 4, 1), 1, 0, 1200, 1200);
    rdm_group first = new_group(p);
    rdm_group second = new_group(lengths(code(2, 40, 2000, 24, 4, 1), 1, 0, 1600, 1600));
    realtime idle_from;
    pattern = PATTERN_FULL;
    cb_policy = CB_ALWAYS;
    measure_write_latency = 1;

    // runs past a row's second from the start-up rotation
    // The wrap and the filler skip fall into the last beat of each block,
    // which also starts the next block, so that beat holds more than one run
    // past a row's second. Which stream and column these words reach follows
    // from the rotation after reset, so the groups come first. Extreme values
    // keep every byte of them nonzero.
    push_group(new_group(lengths(code(2, 30, 1500, 239, 2, 3), 3, 0, 424, 424), VALUES_EXTREME));
    push_group(new_group(lengths(code(2, 13, 650, 12, 8, 3), 3, 0, 368, 368), VALUES_EXTREME));
    wait_done(5000);

    // third word of a row's first run into a spill store
    // Row 1 of the order-2 group crosses its filler skip in a beat while stream 7 still holds
    // row 7 of the order-8 group, so three words reach the spill store at one edge. The banks
    // depend on the rotation that the two groups above leave.
    input_pause = 1;
    push_group(new_group(lengths(code(1, 112, 2322, 0, 8, 3), 1, 0, 2048, 2048)));
    push_group(new_group(lengths(code(1, 15, 878, 250, 2, 3), 2, 0, 300, 300)));
    wait_cycles(50);
    @(negedge clk);
    input_pause = 0;
    wait_done(5000);

    decoder_pause = 1;
    push_group(first);
    wait_shown(first.blocks[0], 3000);
    input_pause = 1;
    push_group(second);
    wait_cycles(300);
    idle_from = $realtime;
    wait_cycles(2000);
    $display("FIGURE idle_from_ns %0d", int'(idle_from));
    $display("FIGURE idle_to_ns %0d", int'($realtime));
    @(negedge clk);
    input_pause = 0;
    decoder_pause = 0;
    @(posedge clk);
    @(posedge clk);
    if (!(in_valid && in_ready))
      fail("first beat after idle not taken in its first cycle");
    if (!(dec_req_valid && dec_req_ready))
      fail("first read request after idle not taken in its first cycle");
  endtask

  task automatic check_registers();
    rdm_params p = code(2, 384, 4000, 1234, 6, 3);
    bit [31:0] value;
    bit error;
    bit [31:0] words[7];
    bit [11:0] addresses[7] = '{ADDR_NCB, ADDR_KLEN, ADDR_LIFT, ADDR_FILLER, ADDR_MODRV, ADDR_GROUP, ADDR_LENGTH};
    bit [11:0] unmapped[5] = '{12'h014, 12'h02c, 12'h038, 12'h100, 12'hffc};
    p.set_lengths(13, 9, 65528, 1542);
    p.tag = 8'ha5;
    words = '{p.ncb_word(), p.klen_word(), p.lift_word(), p.filler_word(), p.modrv_word(), p.group_word(),
              p.length_word()};
    for (int i = 0; i < 7; i++)
      apb_write(addresses[i], words[i]);
    for (int i = 0; i < 7; i++) begin
      apb_read(addresses[i], value);
      if (value != words[i])
        fail($sformatf("register 0x%03x reads 0x%08x after writing 0x%08x", addresses[i], value, words[i]));
    end
    for (int i = 0; i < 5; i++) begin
      apb_access(1, unmapped[i], 32'hffff_ffff, value, error);
      apb_read(unmapped[i], value);
      if (value != 0)
        fail($sformatf("unmapped address 0x%03x reads 0x%08x", unmapped[i], value));
    end
    apb_access(1, ADDR_STATUS, 32'hffff_ffff, value, error);
    shadow_valid = 0;
  endtask

  task automatic test_modes();
    int qms[4] = '{2, 4, 6, 8};
    rdm_group groups[$];
    pattern = PATTERN_RANDOM;
    gap_percent = 20;
    cb_policy = CB_RANDOM;
    decoder_random_order = 1;
    req_gap_percent = 20;
    stray_percent = 3;
    free_delay_max = 20;
    measure_write_latency = 1;
    latency_after_transfer = 1;
    check_registers();
    for (int q = 0; q < 4; q++)
      for (int rv = 0; rv < 4; rv++) begin
        rdm_params p = random_code(qms[q], rv);
        int high = p.compact_length();
        int count = stimulus.range(1, 2);
        p = lengths(p, count, stimulus.range(0, count), random_length(p, high / 2, high),
                    random_length(p, high / 3, high));
        groups.push_back(new_group(p));
      end
    // full queue refuses a push
    input_pause = 1;
    for (int g = 0; g < 4; g++)
      push_group(groups[g]);
    begin
      bit [31:0] unused;
      bit error;
      check_status(4);
      apb_access(1, ADDR_SEED, 32'h1234, unused, error, SEED_REFUSE);
    end
    @(negedge clk);
    input_pause = 0;
    for (int g = 4; g < groups.size(); g++)
      push_group(groups[g]);
  endtask

  task automatic test_repetition();
    rdm_params saturating = lengths(code(1, 8, 512, 0, 2, 0), 1, 0, 4098, 4098);
    rdm_params five = lengths(code(1, 64, 4096, 0, 2, 0), 5, 0, 4106, 4106);
    pattern = PATTERN_FULL;
    cb_policy = CB_ALWAYS;
    decoder_continuous = 1;
    push_group(new_group(saturating, VALUES_SATURATE));
    push_group(new_group(lengths(code(1, 8, 512, 0, 4, 1), 2, 1, 1024, 2048), VALUES_EXTREME));
    push_group(new_group(five));

    // rows of one word
    // Every row of these blocks starts on the same or a nearby position, so
    // the adds of all rows meet in one bank at once.
    push_group(new_group(lengths(code(1, 8, 512, 0, 8, 1), 1, 0, 4096, 4096)));
    push_group(new_group(lengths(code(1, 8, 512, 0, 8, 2), 2, 1, 4104, 4136)));
    push_group(new_group(lengths(code(1, 8, 512, 0, 4, 3), 1, 0, 2052, 2052)));
  endtask

  // repetition beats within the length rule
  // In the first group rows of both blocks meet a jump in the boundary beat.
  // The other groups have fs 1, so a row meets both jumps within two values.
  task automatic test_legal_repetition();
    pattern = PATTERN_FULL;
    cb_policy = CB_ALWAYS;
    decoder_continuous = 1;
    push_group(new_group(lengths(code(2, 28, 1400, 27, 6, 0), 2, 1, 4122, 4128)));
    push_group(new_group(lengths(code(1, 12, 792, 239, 2, 0), 2, 1, 2200, 2208)));
    push_group(new_group(lengths(code(1, 12, 792, 239, 4, 0), 1, 0, 2208, 2208)));
    wait_done(40000);
  endtask

  task automatic test_repetition_groups();
    pattern = PATTERN_RANDOM;
    gap_percent = 5;
    cb_policy = CB_ALWAYS;
    measure_write_latency = 1;
    decoder_continuous = 1;
    push_group(new_group(lengths(code(1, 64, 4096, 0, 2, 0), 1, 0, 8192, 8192)));
    push_group(new_group(lengths(code(1, 64, 4096, 0, 2, 0), 2, 0, 4096, 4096)));
    push_group(new_group(lengths(code(2, 52, 2600, 40, 6, 3), 2, 1, 3000, 2400), VALUES_EXTREME));
    push_group(new_group(lengths(code(2, 52, 2600, 40, 8, 2), 1, 0, 1600, 1600)));
  endtask

  task automatic test_boundaries();
    rdm_params r1 = code(1, 44, 2904, 0, 8, 1);
    int cases[4] = '{2048, 2040, 2056, 2064};
    pattern = PATTERN_FULL;
    cb_policy = CB_ALWAYS;
    measure_write_latency = 1;

    // The spill sequence goes first, so that it meets the buffers and
    // rotations that it meets alone after the start-up reset.
    spill_sequence();
    wait_done(5000);

    for (int i = 0; i < 4; i++)
      push_group(new_group(lengths(r1, 2, 0, cases[i], cases[i])));
    r1.qm = 6;
    push_group(new_group(lengths(r1, 2, 0, 1536, 1536)));
    push_group(new_group(lengths(r1, 2, 0, 1542, 1542)));

    // rows 256 or 512 positions apart meet on one bank at lower orders too
    r1.qm = 4;
    push_group(new_group(lengths(r1, 2, 0, 2048, 2048)));
    push_group(new_group(lengths(r1, 2, 0, 2056, 2056)));
    r1.qm = 2;
    push_group(new_group(lengths(r1, 2, 0, 1024, 1024)));
    r1.rv = 3;
    push_group(new_group(lengths(r1, 2, 0, 2048, 2048)));
    r1.qm = 8;
    push_group(new_group(lengths(r1, 2, 0, 2048, 2048)));

    // the same meeting with its first word on every bank in turn
    for (int lift = 32; lift <= 62; lift++)
      push_group(new_group(lengths(code(1, lift, 66 * lift, 0, 8, 1 + lift % 3), 1, 0, 2048, 2048)));
    for (int lift = 32; lift <= 62; lift += 3) begin
      push_group(new_group(lengths(code(1, lift, 66 * lift, 0, 4, 1 + lift % 3), 1, 0, 2048, 2048)));
      push_group(new_group(lengths(code(1, lift, 66 * lift, 0, 2, 1 + lift % 3), 1, 0, 1024, 1024)));
    end

    // uneven beats break the stagger that the rows settle into
    wait_done(8000);
    pattern = PATTERN_RANDOM;
    for (int lift = 33; lift <= 62; lift += 4) begin
      push_group(new_group(lengths(code(1, lift, 66 * lift, 0, 8, lift % 4), 2, 1, 2048, 2056)));
      push_group(new_group(lengths(code(1, lift, 66 * lift, 0, 6, lift % 4), 1, 0, 1536, 1536)));
    end

    // rows a half word apart on the bank circle take turns on each bank
    r1.qm = 8;
    for (int rv = 0; rv < 4; rv++) begin
      r1.rv = rv;
      push_group(new_group(lengths(r1, 3, 1, 2080, 2016)));
      push_group(new_group(lengths(r1, 2, 1, 2096, 2000)));
    end

    // rows that meet on one bank, with uneven beats, fill the spill stores
    wait_done(8000);
    pattern = PATTERN_RANDOM;
    for (int lift = 32; lift <= 62; lift += 2) begin
      push_group(new_group(lengths(code(1, lift, 66 * lift, 0, 8, lift % 4), 1, 0, 2048, 2048)));
      push_group(new_group(lengths(code(1, lift, 66 * lift, 0, 2, (lift / 2) % 4), 1, 0, 1024, 1024)));
      push_group(new_group(lengths(code(1, lift, 66 * lift, 0, 4, (lift / 2 + 1) % 4), 1, 0, 2048, 2048)));
    end
  endtask

  task automatic test_boundaries_mixed();
    rdm_params r2 = code(1, 40, 2640, 0, 2, 0);
    rdm_params r1 = code(1, 44, 2904, 0, 8, 1);
    rdm_params r13 = code(1, 13, 858, 0, 8, 1);
    rdm_params three = code(1, 60, 3960, 0, 2, 2);
    rdm_group group;
    pattern = PATTERN_FULL;
    cb_policy = CB_ALWAYS;
    measure_write_latency = 1;
    push_group(new_group(lengths(r2, 4, 0, 530, 530)));
    push_group(new_group(lengths(r1, 1, 0, 2048, 2048)));
    r1.qm = 2;
    push_group(new_group(lengths(r1, 2, 0, 448, 448)));
    push_group(new_group(lengths(r13, 3, 0, 848, 848)));
    group = new_group(lengths(three, 2, 0, 1984, 1984));
    group.first_beat_lanes = 16;
    push_group(group);

    // fillers end eight positions before Ncb, so a stream's run can cross
    // the fillers, the end of the circle and a block edge in one beat
    for (int rv = 0; rv < 4; rv++) begin
      rdm_params tight = code(1, 32, 648, 96, 2, rv);
      push_group(new_group(lengths(tight, 3, 1, 552, 520)));
      tight.qm = 8;
      push_group(new_group(lengths(tight, 2, 1, 552, 544)));
    end
    wait_done(8000);
    pattern = PATTERN_RANDOM;
    gap_percent = 10;
    for (int rv = 0; rv < 4; rv++) begin
      rdm_params tight = code(1, 32, 648, 96, 4, rv);
      push_group(new_group(lengths(tight, 3, 2, 552, 548)));
    end

    // fillers that start at position 0, 1 or 2, so a lane that wraps lands
    // past them within its own beat
    for (int start = 0; start < 3; start++) begin
      rdm_params low = code(1, 12, 792, 240 - start, 8, 2);
      push_group(new_group(lengths(low, 3, 1, 456, 488)));
      push_group(new_group(lengths(low, 2, 1, 504, 520)));
      low.rv = 3;
      push_group(new_group(lengths(low, 1, 0, 552, 552)));
    end

    // order 6 blocks that end at many lanes of a beat
    pattern = PATTERN_FULL;
    gap_percent = 0;
    r1 = code(1, 44, 2904, 0, 6, 2);
    push_group(new_group(lengths(r1, 16, 8, 258, 270)));
    push_group(new_group(lengths(r1, 16, 5, 282, 294)));

    // circles of 648 and 656 positions in turn
    // Fillers end 8 or 16 positions before Ncb, and each group is announced
    // while the one before is still written, so a row that meets both jumps
    // in a later beat must keep the lengths of its own block.
    for (int rv = 0; rv < 4; rv++) begin
      rdm_params tight = code(1, 32, 648, 96, 2 + 2 * (rv % 2), rv);
      rdm_params wider = code(1, 32, 656, 96, 2 + 2 * (rv % 2), rv);
      push_group(new_group(lengths(tight, 1, 0, 1200, 1200)));
      push_group(new_group(lengths(wider, 1, 0, 1200, 1200)));
    end

    // row 3 ends on the first byte of a word just past the fillers
    // Its last beat puts a run on each side of the filler skip into one
    // column, so the end word waits in the spill store. Row 4's first value,
    // written long before into the same word, must keep its value.
    push_group(new_group(lengths(code(1, 30, 1980, 57, 8, 0), 1, 0, 1088, 1088)));

    // short blocks that end inside a beat, with the filler skip and the wrap,
    // put a row's third run into the heads at many block edges
    wait_done(8000);
    for (int rv = 0; rv < 4; rv++) begin
      rdm_params tight = code(1, 32, 648, 96, 8, rv);
      push_group(new_group(lengths(tight, 16, 8, 264, 280)));
      tight.qm = 4;
      push_group(new_group(lengths(tight, 16, 5, 268, 276)));
    end

    // the same at orders 6 and 8 in circles of 656 and 792 positions
    for (int rv = 0; rv < 4; rv++) begin
      rdm_params wider = code(1, 32, 656, 96, 6, rv);
      rdm_params low = code(1, 12, 792, 238 + rv % 3, 8, rv);
      push_group(new_group(lengths(wider, 16, 3 + 4 * (rv % 2), 264, 288)));
      wider.qm = 8;
      push_group(new_group(lengths(wider, 16, 9 - 4 * (rv % 2), 288, 264)));
      push_group(new_group(lengths(low, 16, 6, 272, 256)));
      low.qm = 6;
      push_group(new_group(lengths(low, 16, 10, 258, 276)));
    end
  endtask

  // Row 1 of the repetition block meets the wrap and the filler skip in the
  // beat that also ends the short block, so three runs past a row's second
  // would fall in one beat. The two lengths lie further apart than the
  // interface allows, so this run stays out of the listed runs.
  task automatic test_extra_run();
    pattern = PATTERN_FULL;
    cb_policy = CB_ALWAYS;
    measure_write_latency = 1;
    push_group(new_group(lengths(code(1, 12, 792, 239, 2, 0), 2, 1, 430, 2208)));
  endtask

  // The plain block before a repetition block keeps the full rate, since no
  // value of the repeating block is in flight while it streams.
  task automatic test_plain_then_repetition();
    rdm_params base = code(1, 64, 4096, 0, 2, 0);
    rdm_group plain;
    rdm_group mixed;
    pattern = PATTERN_FULL;
    cb_policy = CB_ALWAYS;
    decoder_continuous = 1;
    keep_going = 1;

    // a plain group, then the five blocks of design review R4
    plain = new_group(lengths(base, 1, 0, 4096, 4096));
    input_pause = 1;
    push_group(plain);
    push_group(new_group(lengths(base, 5, 0, 4106, 4106)));
    wait_cycles(50);
    @(negedge clk);
    input_pause = 0;
    wait_done(40000);
    check_plain_rate(plain.blocks[0]);

    // one group of E 4096 and 4098
    wait_cycles(300);
    mixed = new_group(lengths(base, 2, 1, 4096, 4098));
    input_pause = 1;
    push_group(mixed);
    wait_cycles(50);
    @(negedge clk);
    input_pause = 0;
    wait_done(20000);
    check_plain_rate(mixed.blocks[0]);
  endtask

  function automatic void check_plain_rate(rdm_block block);
    int beats = (block.length + LANES - 1) / LANES;
    longint cycles = block.last_cycle - block.first_cycle + 1;
    $display("tag %0d block %0d (E %0d): %0d beats in %0d cycles, %0d refused", block.group.params.tag,
             block.index, block.length, beats, cycles, block.refused);
    if (block.refused > 0 || cycles != beats)
      fail($sformatf("block %0d of tag %0d took %0d values in %0d cycles with %0d beats refused, below 32 a cycle",
                     block.index, block.group.params.tag, block.length, cycles, block.refused));
  endfunction

  // Three groups at rv1 set up the bank rotation, and block 1 of the rv2
  // group then needs four spill entries in one stream. With fewer it loses
  // position 2040.
  task automatic spill_sequence();
    rdm_params p = code(1, 54, 3564, 128, 8, 1);
    for (int g = 0; g < 3; g++) begin
      push_group(new_group(lengths(p, 2, 0, 2048, 2048)));
      wait_done(5000);
    end
    p.rv = 2;
    push_group(new_group(lengths(p, 2, 0, 2048, 2048)));
  endtask

  task automatic test_spill_overflow();
    pattern = PATTERN_FULL;
    cb_policy = CB_ALWAYS;
    measure_write_latency = 1;
    spill_sequence();
  endtask

  task automatic measure_short(string name, rdm_params p, int count);
    longint from_cycle;
    longint values;
    rdm_group groups[$];
    for (int g = 0; g < count; g++)
      groups.push_back(new_group(p));
    input_pause = 1;
    for (int g = 0; g < 4 && g < count; g++)
      push_group(groups[g]);
    @(negedge clk);
    input_pause = 0;
    rate_cycles = 0;
    rate_values = 0;
    measure_rate = 1;
    for (int g = 4; g < count; g++)
      push_group(groups[g]);
    while (input_busy() || beat_on)
      @(posedge clk);
    measure_rate = 0;
    $display("FIGURE %s %0d", name, rate_cycles > 0 ? int'(rate_values * 1000 / rate_cycles) : 0);
    wait_done(5000);
  endtask

  task automatic test_short();
    pattern = PATTERN_FULL;
    cb_policy = CB_ALWAYS;
    measure_write_latency = 1;
    measure_short("short_values_per_kcycle", lengths(code(1, 8, 512, 0, 8, 3), 4, 0, 256, 256), 4);
    measure_short("turnover_values_per_kcycle", lengths(code(2, 80, 4000, 0, 4, 0), 8, 0, 1024, 1024), 1);
    pattern = PATTERN_RANDOM;
    push_group(new_group(lengths(code(1, 8, 512, 0, 2, 2), 16, 7, 256, 264)));
    wait_done(20000);

    // Ncb = E = 512 holds the full rate
    // The decoder reads the 16 rows of each block and frees it at once, so
    // every buffer must be clean again before the block four later starts.
    pattern = PATTERN_FULL;
    read_written_rows = 1;
    wait_cycles(100);
    full_rate(lengths(code(1, 8, 512, 0, 8, 0), 16, 0, 512, 512));

    // At rv1 each block starts at row 4 and wraps to row 3, and its clear
    // must still stop at row 15 to keep the full rate.
    wait_cycles(100);
    full_rate(lengths(code(1, 8, 512, 0, 8, 1), 16, 0, 512, 512));
    read_written_rows = 0;

    // E = 512 in a buffer of Ncb = 4096 holds the full rate
    // The decoder reads the 16 rows that hold values, so the clear of each
    // block must zero only those rows, not the whole buffer.
    read_value_rows = 1;
    wait_cycles(100);
    full_rate(lengths(code(1, 64, 4096, 0, 8, 0), 16, 0, 512, 512));
    read_value_rows = 0;
  endtask

  task automatic full_rate(rdm_params p);
    input_pause = 1;
    push_group(new_group(p));

    // the descriptor crosses to the core before the first beat
    wait_cycles(50);
    @(negedge clk);
    input_pause = 0;
    rate_cycles = 0;
    rate_values = 0;
    measure_rate = 1;
    while (input_busy() || beat_on)
      @(posedge clk);
    measure_rate = 0;
    if (rate_cycles == 0 || rate_values * 1000 / rate_cycles != 32000)
      fail($sformatf("%0d values in %0d cycles for Ncb %0d and E %0d, below 32 a cycle", rate_values, rate_cycles,
                     p.ncb, p.e_long));
    wait_done(5000);
  endtask

  task automatic test_core_reset();
    rdm_params p = code(2, 40, 2000, 24, 4, 2);
    rdm_group first;
    rdm_group group;
    rdm_block held_block;
    bit [31:0] unused;
    bit error;
    int ignored_before;
    pattern = PATTERN_RANDOM;
    gap_percent = 10;
    cb_policy = CB_ALWAYS;
    req_gap_percent = 10;
    measure_write_latency = 1;
    latency_after_transfer = 1;

    // a block held in reading, then a reset in mid-traffic
    first = new_group(lengths(p, 1, 0, 1000, 1000));
    first.blocks[0].hold_free = 1;
    push_group(first);
    held_block = first.blocks[0];
    wait_read(held_block, 3000);
    push_group(new_group(lengths(p, 3, 1, 1600, 1800)));
    push_group(new_group(lengths(p, 1, 0, 600, 600)));
    while (current_group == null || offer_next < 2000)
      @(posedge clk);
    flush_hold = 1;
    fork
      core_reset(100);
      begin
        repeat (4) @(posedge pclk);
        apb_access(1, ADDR_SEED, 32'h55, unused, error, SEED_REFUSE);
      end
    join
    while (!flush_seen)
      @(posedge clk);

    // free before the flush transfer is ignored
    wait_cycles(5);
    @(negedge clk);
    inject_buf.push_back(1);
    inject_seq.push_back(1);
    wait_cycles(10);
    flush_hold = 0;
    wait_flush(500);
    wait_apb_ready();
    check_status(0);
    probe_no_accept(200);

    // the old free meets a new block in buffer 0
    group = new_group(lengths(p, 1, 0, 1200, 1200));
    group.blocks[0].hold_free = 1;
    push_group(group);
    while (group.blocks[0].first_cycle < 0)
      @(posedge clk);
    @(negedge clk);
    inject_buf.push_back(held_block.buffer);
    inject_seq.push_back(held_block.seq);
    wait_shown(group.blocks[0], 3000);
    if (group.blocks[0].buffer != 0 || held_block.buffer != 0)
      fail($sformatf("first blocks after reset took buffers %0d and %0d, expected 0", held_block.buffer,
                     group.blocks[0].buffer));
    wait_cycles(200);
    check_ignored();
    group.blocks[0].hold_free = 0;
    wait_done(3000);

    // three groups consumed, then a short pulse between two pclk edges
    for (int g = 0; g < 3; g++)
      push_group(new_group(lengths(p, 1, 0, 512, 512)));
    wait_done(5000);
    check_status(0);
    @(posedge pclk);
    #1.0;
    @(negedge clk);
    rst_n = 0;
    apb_window = 1;
    repeat (10) @(negedge clk);
    rst_n = 1;
    wait_flush(2000);
    wait_apb_ready();
    check_status(0);
    probe_no_accept(300);
    check_ignored();
    push_group(new_group(lengths(p, 2, 0, 800, 800)));
  endtask

  task automatic test_apb_reset();
    rdm_params p = code(1, 32, 2112, 96, 6, 1);
    rdm_group first;
    bit [31:0] value;
    bit error;
    bit [11:0] addresses[7] = '{ADDR_NCB, ADDR_KLEN, ADDR_LIFT, ADDR_FILLER, ADDR_MODRV, ADDR_GROUP, ADDR_LENGTH};
    pattern = PATTERN_RANDOM;
    gap_percent = 10;
    cb_policy = CB_RANDOM;
    measure_write_latency = 1;
    latency_after_transfer = 1;
    first = new_group(lengths(p, 2, 1, 1200, 1500));
    push_group(first);
    push_group(new_group(lengths(p, 1, 0, 900, 900)));
    push_group(new_group(lengths(p, 1, 0, 900, 900)));
    while (current_group != first || offer_next < 1000)
      @(posedge clk);

    // presetn alone, then a write in its first cycle
    apb_reset(5);
    apb_access(1, ADDR_SEED, 32'h77, value, error, SEED_REFUSE);
    wait_apb_ready();
    for (int i = 0; i < 7; i++) begin
      apb_read(addresses[i], value);
      if (value != 0)
        fail($sformatf("register 0x%03x reads 0x%08x after the APB reset", addresses[i], value));
    end
    check_status(0);

    // A group that the input had begun to offer before the core side emptied
    // the queue lost its descriptor, so software pushes it again.
    if (current_group != null && current_group.blocks[0].first_cycle < 0) begin
      if (debug)
        $display("cycle %0d: tag %0d pushed again after the APB reset", cycle, current_group.params.tag);
      push_descriptor(current_group);
    end

    // the open group ends and is announced, nothing stale follows
    wait_done(5000);
    probe_no_accept(300);
    push_group(new_group(lengths(p, 2, 0, 1002, 1002)));
  endtask

  // CLEAR TIME
  // With no write in the banks, a clear takes a fixed pipeline and then one
  // bank cycle for each dirty row of the busiest class (row mod 8). The wait
  // from a free to the first value of a block that waited for the buffer, less
  // that row count, must then be the same for every block.
  int clear_offset;

  function automatic int busiest_class_rows(rdm_block block);
    rdm_params p = block.group.params;
    int start = p.start_compact();
    int first_row = p.position(block.length, 0, start) / 32;
    int last_row = p.position(block.length, block.length - 1, start) / 32;
    int end_row = (p.ncb - 1) / 32;
    int count[8];
    int busiest = 0;
    for (int c = 0; c < 8; c++)
      count[c] = 0;
    for (int r = 0; r < ROWS; r++) begin
      bit dirty;
      if (block.repeats)
        dirty = 1;
      else if (last_row >= first_row)
        dirty = r >= first_row && r <= last_row;
      else
        dirty = (r >= first_row && r <= end_row) || r <= last_row;
      count[r % 8] += dirty;
    end
    for (int c = 0; c < 8; c++)
      if (count[c] > busiest)
        busiest = count[c];
    return busiest;
  endfunction

  // Four blocks hold every buffer, the next group waits at the input, and
  // block 0 is then freed.
  task automatic measure_clear(rdm_params p, int length);
    int spare = 256 + (p.qm - 256 % p.qm) % p.qm;
    rdm_group group = new_group(lengths(p, 4, 1, length, spare));
    rdm_group next = new_group(lengths(p, 1, 0, spare, spare));
    rdm_block block = group.blocks[0];
    longint freed;
    int rows;
    int offset;
    foreach (group.blocks[r])
      group.blocks[r].hold_free = 1;
    push_group(group);
    foreach (group.blocks[r])
      wait_read(group.blocks[r], 8000);
    push_group(next);
    wait_cycles(40);
    if (next.blocks[0].first_cycle >= 0)
      fail("a block started while four blocks held every buffer");
    block.hold_free = 0;
    for (int waited = 0; waited < 2000 && next.blocks[0].first_cycle < 0; waited++)
      @(posedge clk);
    if (next.blocks[0].first_cycle < 0)
      fail("no block started within 2000 cycles of a free");
    freed = buffer_free[block.buffer];
    rows = busiest_class_rows(block);
    offset = int'(next.blocks[0].first_cycle - freed) - rows;
    if (debug)
      $display("cycle %0d: buffer %0d freed at cycle %0d, next block at cycle %0d, %0d rows a class",
               cycle, block.buffer, freed, next.blocks[0].first_cycle, rows);
    if (clear_offset < 0)
      clear_offset = offset;
    else if (offset != clear_offset)
      fail($sformatf("buffer %0d clean %0d cycles after its free with %0d dirty rows in a class, expected %0d (%s)",
                     block.buffer, offset + rows, rows, clear_offset + rows, group.params.describe()));
    foreach (group.blocks[r])
      group.blocks[r].hold_free = 0;
    wait_done(8000);
    wait_cycles(300);
  endtask

  task automatic test_frees();
    rdm_params p = code(1, 20, 1320, 40, 8, 3);
    rdm_group first;
    rdm_group second;
    rdm_block block;
    int b;
    pattern = PATTERN_RANDOM;
    gap_percent = 10;
    read_all_rows = 1;
    cb_policy = CB_HOLD;
    measure_write_latency = 1;
    latency_after_transfer = 1;

    // free of a full buffer
    first = new_group(lengths(p, 1, 0, 1000, 1000));
    first.blocks[0].hold_free = 1;
    push_group(first);
    while (!cb_shown)
      @(posedge clk);
    @(negedge clk);
    inject_buf.push_back(cb_buf_seen);
    inject_seq.push_back(cb_seq_seen);
    wait_cycles(4);
    cb_policy = CB_ALWAYS;
    block = first.blocks[0];
    b = block.buffer;

    // wrong sequence, clean buffer, then read again
    wait_read(block, 3000);
    @(negedge clk);
    inject_buf.push_back(b);
    inject_seq.push_back((block.seq + 1) % 256);
    inject_buf.push_back((b + 3) % 4);
    inject_seq.push_back(block.seq);
    wait_cycles(8);
    start_reading(block);
    wait_read(block, 3000);

    // right free, then the same free twice
    @(negedge clk);
    held.delete();
    inject_buf.push_back(b);
    inject_seq.push_back(block.seq);
    inject_buf.push_back(b);
    inject_seq.push_back(block.seq);
    wait_cycles(500);

    // the stale sequence number meets the next block in that buffer
    second = new_group(lengths(p, 2, 0, 1200, 1200));
    second.blocks[0].hold_free = 1;
    push_group(second);
    while (second.blocks[0].first_cycle < 0)
      @(posedge clk);
    @(negedge clk);
    inject_buf.push_back(b);
    inject_seq.push_back(block.seq);
    wait_shown(second.blocks[0], 3000);
    if (second.blocks[0].buffer != b)
      fail($sformatf("block after a free took buffer %0d, expected the freed buffer %0d", second.blocks[0].buffer, b));
    @(negedge clk);
    inject_buf.push_back(b);
    inject_seq.push_back(block.seq);
    wait_read(second.blocks[0], 3000);
    start_reading(second.blocks[0]);
    second.blocks[0].hold_free = 0;
    wait_done(5000);
    check_ignored();

    // counter wraps at 256
    @(negedge clk);
    for (int i = 0; i < 300; i++) begin
      inject_buf.push_back(i % 4);
      inject_seq.push_back(200 + i % 7);
    end
    wait_done(1000);
    check_ignored();

    // blocks that wrap the whole circle in every buffer, then short blocks
    // whose unwritten rows must read 0 again
    cb_policy = CB_ALWAYS;
    wait_cycles(300);
    push_group(new_group(lengths(code(1, 13, 858, 0, 2, 1), 4, 0, 858, 858)));
    wait_done(5000);
    wait_cycles(300);
    push_group(new_group(lengths(code(1, 13, 858, 0, 2, 0), 4, 0, 256, 256)));
    wait_done(5000);
    wait_cycles(300);
    push_group(new_group(lengths(code(1, 32, 648, 96, 4, 3), 4, 0, 552, 552)));
    wait_done(5000);
    wait_cycles(300);
    push_group(new_group(lengths(code(2, 40, 2000, 24, 8, 0), 4, 0, 256, 256)));
    wait_done(5000);

    // k0 among fillers that end at Ncb puts the first value at position 0
    push_group(new_group(lengths(code(1, 64, 1280, 256, 8, 3), 4, 2, 1024, 1000)));
    wait_done(5000);
    wait_cycles(300);
    push_group(new_group(lengths(code(1, 64, 1280, 256, 2, 3), 4, 0, 256, 256)));
    wait_done(5000);

    // a block whose first value is the sixth of its beat
    // Its first position sets the start of its clear, so the short blocks
    // that follow in every buffer, far from position 0, must read 0 there.
    pattern = PATTERN_FULL;
    second = new_group(lengths(code(1, 13, 858, 0, 6, 0), 2, 1, 276, 792));
    second.first_beat_lanes = 15;
    push_group(second);
    wait_done(5000);
    wait_cycles(300);
    push_group(new_group(lengths(code(1, 13, 858, 0, 2, 2), 4, 0, 256, 256)));
    wait_done(5000);

    // clear times of plain, wrapped and repeating blocks
    // Each first block takes buffer 0, since the buffers are clean again.
    clear_offset = -1;
    wait_cycles(300);
    measure_clear(code(1, 64, 4096, 0, 8, 0), 4096);
    measure_clear(code(1, 64, 4096, 0, 8, 0), 256);
    measure_clear(code(1, 64, 4096, 0, 8, 1), 256);
    measure_clear(code(1, 8, 512, 0, 8, 1), 512);
    measure_clear(code(1, 32, 648, 96, 2, 2), 552);
    measure_clear(code(1, 64, 1280, 256, 8, 3), 1024);
    measure_clear(code(1, 8, 512, 0, 2, 0), 1030);

    pattern = PATTERN_RANDOM;
    cb_policy = CB_RANDOM;
    push_group(new_group(lengths(code(2, 64, 1900, 100, 2, 1), 3, 2, 600, 1800)));
  endtask

  task automatic test_random();
    int qms[4] = '{2, 4, 6, 8};
    pattern = PATTERN_RANDOM;
    gap_percent = 15;
    cb_policy = CB_RANDOM;
    decoder_random_order = 1;
    req_gap_percent = 30;
    stray_percent = 3;
    free_delay_max = 40;
    measure_write_latency = 1;
    latency_after_transfer = 1;
    for (int g = 0; g < 10; g++) begin
      rdm_params p = random_code(qms[stimulus.range(0, 3)], stimulus.range(0, 3));
      int high = p.compact_length();
      int count = stimulus.range(1, 3);
      bit repeated = stimulus.chance(15);
      p = lengths(p, count, stimulus.range(0, count),
                  random_length(p, 256, repeated ? high + 300 : high),
                  random_length(p, high / 4, high));
      push_group(new_group(p, stimulus.chance(20) ? VALUES_EXTREME : VALUES_RANDOM));
    end
  endtask

  // WIDE k0 DIVISOR
  // Base graph 1 with Zc of 497 or more gives 66*Zc of 32,768 or more, so the
  // divisor of k0 needs all 16 bits.
  function automatic rdm_params wide_code(int zc, int ncb, int rv);
    rdm_params p = code(1, zc, ncb, 0, 2, rv);
    p.klen = 2000;
    return lengths(p, 1, 0, 2048, 2048);
  endfunction

  task automatic test_k0_wide();
    rdm_params cases[$];
    rdm_group groups[$];
    pattern = PATTERN_FULL;
    cb_policy = CB_ALWAYS;
    read_all_rows = 1;
    measure_write_latency = 1;
    for (int rv = 0; rv < 4; rv++)
      cases.push_back(wide_code(500, 4096, rv));
    for (int rv = 1; rv < 4; rv++)
      cases.push_back(wide_code(507, 2891, rv));
    cases.push_back(wide_code(497, 4096, 1));
    cases.push_back(wide_code(511, 4096, 3));
    cases.push_back(wide_code(496, 4096, 2));
    foreach (cases[i]) begin
      groups.push_back(new_group(cases[i]));
      $display("%s", groups[i].params.describe());
    end
    foreach (groups[i])
      push_group(groups[i]);
  endtask

  // RESETS ON THE EDGE
  task automatic core_reset_after_edge(realtime delay, int low_cycles);
    @(posedge clk);
    #(delay);
    rst_n = 0;
    apb_window = 1;
    repeat (low_cycles) @(posedge clk);
    #(delay);
    rst_n = 1;
  endtask

  // The caller stands just after pclk edge 0. The access phase ends at edge
  // access_edge.
  task automatic apb_write_at(int access_edge, bit [11:0] address, bit [31:0] data, output bit error);
    repeat (access_edge - 2) @(posedge pclk);
    @(negedge pclk);
    psel = 1;
    penable = 0;
    pwrite = 1;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1;
    @(posedge pclk);
    error = pslverr;
    @(negedge pclk);
    psel = 0;
    penable = 0;
    apb_idle_time = $realtime;
  endtask

  // presetn falls just after edge p0, so apb_reset is high from p3 and the
  // registers act on it from p4. It rises just after q0, apb_reset falls at q3,
  // and the registers take writes again from q4.
  task automatic apb_reset_edges(realtime delay, int low_cycles, int rise_edge);
    bit [31:0] value;
    bit error;
    bit [31:0] late = 32'(600 + 16 * low_cycles + rise_edge);
    @(posedge pclk);
    #(delay);
    presetn = 0;
    apb_window = 1;
    presetn_window = 1;
    send_queue.delete();
    shadow_valid = 0;
    apb_write_at(4, ADDR_NCB, 32'd1000, error);
    if (!error)
      fail($sformatf("NCB write at pclk edge p4 after presetn fell taken without pslverr (%.2f ns after p0)", delay));
    repeat (low_cycles - 4) @(posedge pclk);
    #(delay);
    presetn = 1;
    apb_write_at(rise_edge, ADDR_NCB, late, error);
    if (rise_edge <= 3 && !error)
      fail($sformatf("NCB write at pclk edge q%0d after presetn rose taken without pslverr", rise_edge));
    if (rise_edge >= 4 && error)
      fail($sformatf("NCB write at pclk edge q%0d after presetn rose refused", rise_edge));
    apb_read(ADDR_NCB, value);
    if (rise_edge <= 3 && value != 0)
      fail($sformatf("NCB reads %0d after a write refused at q%0d, expected 0", value, rise_edge));
    if (rise_edge >= 4 && value != late)
      fail($sformatf("NCB reads %0d after a write taken at q%0d, expected %0d", value, rise_edge, late));
    wait_apb_ready();
  endtask

  task automatic test_reset_edge();
    rdm_params p = code(1, 64, 4096, 0, 2, 0);
    realtime delays[5] = '{0.005, 0.05, 0.2, 0.4, 0.65};
    realtime apb_delays[6] = '{0.01, 1.0, 4.9, 5.1, 8.0, 9.9};
    rdm_group group;
    pattern = PATTERN_FULL;
    cb_policy = CB_ALWAYS;
    req_fill = 1;
    keep_going = 1;
    edge_watch = 1;

    // APB side
    for (int i = 0; i < 6; i++)
      apb_reset_edges(apb_delays[i], 5 + i % 3, 3 + i % 2);

    // core side
    // Each group streams at full rate with a read request in every cycle,
    // and rst_n falls at a different point of the group and clk phase.
    for (int i = 0; i < 8; i++) begin
      group = new_group(lengths(p, 2, 1, 1024 + 256 * (i % 3), 2048));
      push_group(group);
      while (current_group != group || offer_next < 200 + 331 * i)
        @(posedge clk);
      core_reset_after_edge(delays[i % 5], 8 + i % 4);
      wait_flush(2000);

      // STATUS.ready lags the core reset by a few pclk cycles
      repeat (6) @(posedge pclk);
      wait_apb_ready();
    end
    req_fill = 0;
    push_group(new_group(lengths(p, 1, 0, 2048, 2048)));
  endtask

  // GROUP STARTS AT FULL RATE
  // The input takes 32 values a cycle across a group start when no block
  // repeats, a clean buffer waits for each new block and the queue already
  // holds the group's descriptor (interface, Throughput and latency). Each
  // batch here holds four blocks at most and starts when all four buffers
  // have been clean and every descriptor of the batch queued for at least
  // RATE_SETTLE cycles, and its beats follow each other with every lane
  // valid, so every beat of the batch must be taken in its first cycle.
  localparam int RATE_SETTLE = 100;

  task automatic rate_batch(rdm_group batch[$]);
    rdm_params first = batch[0].params;
    rdm_group last = batch[batch.size() - 1];
    longint drained;
    longint queued;
    longint span;
    int beats;
    int refused;
    string starts;
    input_pause = 1;
    foreach (batch[g])
      push_group(batch[g]);
    queued = cycle;
    while (pending_announce.size() > 0 || cb_shown || held.size() > 0 || rsp_accept.size() > 0)
      @(posedge clk);
    drained = cycle;
    while (cycle < queued + RATE_SETTLE || cycle < drained + RATE_SETTLE)
      @(posedge clk);
    @(negedge clk);
    input_pause = 0;
    while (input_busy() || beat_on)
      @(posedge clk);

    // cycles lost at each group start, and beats refused anywhere
    beats = 0;
    refused = 0;
    starts = "";
    foreach (batch[g]) begin
      foreach (batch[g].blocks[r])
        refused += batch[g].blocks[r].refused;
      if (g > 0) begin
        rdm_group previous = batch[g - 1];
        longint gap = batch[g].blocks[0].first_cycle - previous.blocks[previous.params.blocks - 1].last_cycle - 1;
        starts = {starts, $sformatf(" %0d", gap)};
      end
      beats += (batch[g].params.total_length() + LANES - 1) / LANES;
    end
    span = last.blocks[last.params.blocks - 1].last_cycle - batch[0].blocks[0].first_cycle + 1;
    if (debug)
      $display("cycle %0d: batch from tag %0d, %0d beats in %0d cycles, gaps at group starts:%s", cycle,
               first.tag, beats, span, starts);
    if (refused > 0 || span != beats)
      fail($sformatf("%0d groups from tag %0d (Qm %0d, E %0d/%0d): %0d beats took %0d cycles, %0d refused, gaps at the group starts:%s",
                     batch.size(), first.tag, first.qm, first.e_short, first.e_long, beats, span, refused, starts));
  endtask

  task automatic rate_series(rdm_params p, int count, int per_batch);
    rdm_group batch[$];
    for (int g = 0; g < count; g++) begin
      rdm_params q = p.copy();
      q.rv = g % 4;
      batch.push_back(new_group(q));
      if (batch.size() == per_batch || g == count - 1) begin
        rate_batch(batch);
        batch.delete();
      end
    end
  endtask

  task automatic test_group_rate();
    rdm_params p = code(1, 63, 4096, 0, 2, 0);
    int qms[4] = '{2, 4, 6, 8};
    int shorter[4] = '{268, 264, 276, 256};
    int longer[4] = '{276, 280, 300, 288};
    pattern = PATTERN_FULL;
    cb_policy = CB_ALWAYS;
    read_value_rows = 1;
    keep_going = 1;

    // one block a group
    for (int q = 0; q < 4; q++) begin
      p.qm = qms[q];
      rate_series(lengths(p, 1, 0, (p.qm == 6) ? 288 : 256, (p.qm == 6) ? 288 : 256), 10, 4);
    end

    // two lengths NL*Qm apart, 17 or 18 full beats a group
    for (int q = 0; q < 4; q++) begin
      p.qm = qms[q];
      rate_series(lengths(p, 2, 1, shorter[q], longer[q]), 4, 2);
    end
  endtask

  // GROUP START DURING A LATER PREPARATION
  // Two groups wait in the queue and the first starts while the third is
  // still being prepared. The waiting groups have fs = 0, and the third has
  // its filler range at the end of the buffer, so a row start placed with
  // the wrong fs moves by F. The delays after the SEED write put the start in
  // the row steps of that preparation.
  task automatic test_start_during_preparation();
    rdm_params waiting = code(1, 32, 2112, 96, 8, 0);
    rdm_params late = code(1, 64, 1344, 64, 8, 0);
    int delays[2] = '{2, 6};
    waiting.klen = 2 * waiting.lift + waiting.filler;
    pattern = PATTERN_FULL;
    cb_policy = CB_ALWAYS;
    foreach (delays[i]) begin
      input_pause = 1;
      push_group(new_group(lengths(waiting, 1, 0, 256, 256)));
      push_group(new_group(lengths(waiting, 1, 0, 256, 256)));
      push_group(new_group(lengths(late, 1, 0, 1024, 1024)));
      wait_cycles(delays[i]);
      @(negedge clk);
      input_pause = 0;
      wait_done(20000);
    end
  endtask

  // BATCHING DECODER
  // The decoder takes every announcement at once and reads every row, but
  // frees nothing until it holds four blocks. A beat may end one block and
  // start the next, so the block that ends with three buffers held must still
  // be completed and announced in its own buffer.
  task automatic test_batching_decoder();
    rdm_group group;
    pattern = PATTERN_COUNT;
    cb_policy = CB_ALWAYS;
    read_all_rows = 1;
    free_batch = 4;
    stall_limit = 3000;
    measure_write_latency = 1;
    latency_after_transfer = 1;
    group = new_group(lengths(code(1, 64, 4096, 0, 2, 0), 8, 0, 1024, 1024));
    push_group(group);
    wait_done(20000);
    foreach (group.blocks[r])
      if (group.blocks[r].passes == 0 || !group.blocks[r].freed)
        fail($sformatf("block %0d of tag %0d not read and freed", r, group.params.tag));
  endtask

  // MAIN

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.714;
    keep_going = $test$plusargs("keep_going");
    debug = $test$plusargs("debug");
    debug_beats = $test$plusargs("debug_beats");
    random = new(seed * 7919 + test_name.len());
    stimulus = new(seed * 104729 + 17);
    pclk_offset_ns = 1.0 + (random.next() % 8000) / 1000.0;
    max_cycles = 60000;
    errors = 0;
    first_error = "";
    cycle = 0;
    group_count = 0;
    rst_low_edges = 0;
    core_active = 0;
    recovering = 0;
    flush_seen = 0;
    flush_done = 0;
    flush_wait = 0;
    flush_delay = 3;
    flush_hold = 0;
    core_resets = 0;
    flushes = 0;
    last_full_release = -1000.0;
    apb_window = 1;
    presetn_window = 0;
    shadow_valid = 0;
    shadow = new;
    apb_idle_time = -1.0;
    void_core_state();
    cb_policy = CB_ALWAYS;
    announcements = 0;
    measure_rate = 0;
    rate_cycles = 0;
    rate_values = 0;
    measure_write_latency = 0;
    latency_after_transfer = 0;
    last_transfer = -1;
    write_latency_max = 0;
    read_latency_max = 0;
    blocks_measured = 0;
    req_ready_drops = 0;
    responses = 0;
    offer_next = 0;
    beat_on = 0;
    beat_dummy = 0;
    beat_lanes = '0;
    beat_soft = '0;
    beat_count = 0;
    beat_first = 0;
    current_block = 0;
    pattern = PATTERN_FULL;
    gap_percent = 0;
    input_pause = 0;
    probe_no_group = 0;
    req_on = 0;
    req_buf = 0;
    req_row = 0;
    free_on = 0;
    free_buf = 0;
    free_seq = 0;
    decoder_pause = 0;
    decoder_continuous = 0;
    decoder_random_order = 0;
    read_all_rows = 0;
    read_written_rows = 0;
    read_value_rows = 0;
    req_gap_percent = 0;
    stray_percent = 0;
    free_delay_max = 0;
    req_fill = 0;
    free_batch = 0;
    stall_limit = 0;
    last_move = 0;
    edge_watch = 0;
    edge_zero = -1;
    cb_ready_next = 0;
    flush_ready_next = 0;

    in_valid = 0;
    in_lane_valid = '0;
    in_soft = '0;
    dec_req_valid = 0;
    dec_req_buf = 0;
    dec_req_row = 0;
    dec_cb_ready = 0;
    dec_free_valid = 0;
    dec_free_buf = 0;
    dec_free_seq = 0;
    dec_flush_ready = 0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 0;
    pwdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;

    $display("run %s seed %0d clk %.3f ns pclk offset %.3f ns", test_name, seed, clk_period_ns, pclk_offset_ns);
    start_up();
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "modes": begin
        test_modes();
        wait_done(20000);
        test_k0_wide();
      end
      "repetition": begin
        test_repetition();
        wait_done(40000);
        test_legal_repetition();
      end
      "repetition_groups": test_repetition_groups();
      "boundaries": test_boundaries();
      "boundaries_mixed": test_boundaries_mixed();
      "short": begin
        test_short();
        wait_done(20000);
        test_group_rate();
        wait_done(20000);
        test_start_during_preparation();
      end
      "core_reset": begin
        test_core_reset();
        wait_done(20000);
        test_reset_edge();
      end
      "apb_reset": test_apb_reset();
      "frees": begin
        test_frees();
        wait_done(20000);
        test_batching_decoder();
      end
      "random": test_random();
      "extra_run": test_extra_run();
      "legal_repetition": test_legal_repetition();
      "spill_overflow": test_spill_overflow();
      "plain_then_repetition": test_plain_then_repetition();
      "k0_wide": test_k0_wide();
      "reset_edge": test_reset_edge();
      "group_rate": test_group_rate();
      "batching_decoder": test_batching_decoder();
      default: stop_failed($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
