`timescale 1ns/1ps

package write_latency_pkg;

  localparam realtime CLOCK_PERIOD = 0.714;

  typedef struct {
    int        bank;
    bit [5:0]  addr;
    bit [7:0]  byte_en;
    longint    at_edge;
  } commit_t;

  commit_t commits[$];                  // taken by the testbench on every falling edge
  bit      checking       = 1'b0;
  int      words_granted  = 0;
  int      words_committed = 0;
  int      other_writes   = 0;          // clears and the reset clear
  int      probe_errors   = 0;

  // Edge k of clk rises at k + 1/2 periods.
  function automatic longint edge_at(realtime now);
    return longint'($floor(now / CLOCK_PERIOD));
  endfunction

endpackage

// BANK PROBE
// Follows each word from its grant on the bank write port to the macro write that commits it.
module write_latency_probe #(
  parameter int BANK = 0
) (
  input logic       clk,
  input logic       wr_valid,
  input logic       wr_ready,
  input logic [5:0] wr_addr,
  input logic [7:0] wr_byte_en,
  input logic       macro_write_enable,
  input logic [5:0] macro_write_addr,
  input logic [7:0] macro_write_byte_en
);
  import write_latency_pkg::*;

  typedef struct {
    bit [5:0] addr;
    bit [7:0] byte_en;
    longint   granted;
  } word_t;

  word_t pending[$];

  always @(posedge clk) begin
    longint now;
    int     match;
    now = edge_at($realtime);

    // COMMIT
    // A clear writes through the same port, so a write that matches no granted word is no commit.
    if (macro_write_enable === 1'b1) begin
      match = -1;
      foreach (pending[i]) begin
        if (match < 0 && pending[i].addr == macro_write_addr && pending[i].byte_en == macro_write_byte_en &&
            pending[i].granted < now)
          match = i;
      end
      if (match >= 0) begin
        commits.push_back('{BANK, macro_write_addr, macro_write_byte_en, now});
        words_committed++;
        pending.delete(match);
      end else begin
        other_writes++;
      end
    end else if (macro_write_enable !== 1'b0 && checking) begin
      $display("bank %0d edge %0d: macro write enable unknown", BANK, now);
      probe_errors++;
    end

    // GRANT
    if (wr_valid === 1'b1) begin
      if (wr_ready !== 1'b1) begin
        $display("bank %0d edge %0d: word granted while the bank was not ready", BANK, now);
        probe_errors++;
      end
      pending.push_back('{wr_addr, wr_byte_en, now});
      words_granted++;
    end
  end
endmodule

bind rdm_bank write_latency_probe #(
  .BANK (BANK)
) u_write_latency_probe (
  .clk                 (clk),
  .wr_valid            (wr_valid),
  .wr_ready            (wr_ready),
  .wr_addr             (wr_addr),
  .wr_byte_en          (wr_byte_en),
  .macro_write_enable  (u_sram.write_enable),
  .macro_write_addr    (u_sram.write_addr),
  .macro_write_byte_en (u_sram.write_byte_en)
);

module write_latency_tb;
  import gadag_rdm_ref_pkg::*;
  import write_latency_pkg::*;

  localparam int      LANES          = 32;
  localparam int      LATENCY_LIMIT  = 14;
  localparam int      GROUPS         = 12;
  localparam longint  MAX_CYCLES     = 60000;

  localparam bit [11:0] ADDR_NCB    = 12'h000;
  localparam bit [11:0] ADDR_KLEN   = 12'h004;
  localparam bit [11:0] ADDR_LIFT   = 12'h008;
  localparam bit [11:0] ADDR_FILLER = 12'h00c;
  localparam bit [11:0] ADDR_MODRV  = 12'h010;
  localparam bit [11:0] ADDR_GROUP  = 12'h020;
  localparam bit [11:0] ADDR_LENGTH = 12'h024;
  localparam bit [11:0] ADDR_SEED   = 12'h028;
  localparam bit [11:0] ADDR_STATUS = 12'h030;

  // CLOCKS
  logic clk  = 1'b0;
  logic pclk = 1'b0;

  always #(CLOCK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // DESIGN
  logic               rst_n           = 1'b0;
  logic               presetn         = 1'b0;
  logic               in_valid        = 1'b0;
  logic               in_ready;
  logic [LANES-1:0]   in_lane_valid   = '0;
  logic [6*LANES-1:0] in_soft         = '0;
  logic               dec_req_valid   = 1'b0;
  logic               dec_req_ready;
  logic [1:0]         dec_req_buf     = '0;
  logic [6:0]         dec_req_row     = '0;
  logic               dec_rsp_valid;
  logic [255:0]       dec_rsp_data;
  logic               dec_cb_valid;
  logic               dec_cb_ready    = 1'b1;
  logic [1:0]         dec_cb_buf;
  logic [7:0]         dec_cb_tag;
  logic [3:0]         dec_cb_index;
  logic [7:0]         dec_cb_seq;
  logic               dec_free_valid  = 1'b0;
  logic [1:0]         dec_free_buf    = '0;
  logic [7:0]         dec_free_seq    = '0;
  logic               dec_flush_valid;
  logic               dec_flush_ready = 1'b0;
  logic               psel            = 1'b0;
  logic               penable         = 1'b0;
  logic               pwrite          = 1'b0;
  logic [11:0]        paddr           = '0;
  logic [31:0]        pwdata          = '0;
  logic [31:0]        prdata;
  logic               pready;
  logic               pslverr;
  logic [15:0]        scan_out;

  gadag_rdm #(
    .LANES (LANES)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_lane_valid   (in_lane_valid),
    .in_soft         (in_soft),
    .dec_req_valid   (dec_req_valid),
    .dec_req_ready   (dec_req_ready),
    .dec_req_buf     (dec_req_buf),
    .dec_req_row     (dec_req_row),
    .dec_rsp_valid   (dec_rsp_valid),
    .dec_rsp_data    (dec_rsp_data),
    .dec_cb_valid    (dec_cb_valid),
    .dec_cb_ready    (dec_cb_ready),
    .dec_cb_buf      (dec_cb_buf),
    .dec_cb_tag      (dec_cb_tag),
    .dec_cb_index    (dec_cb_index),
    .dec_cb_seq      (dec_cb_seq),
    .dec_free_valid  (dec_free_valid),
    .dec_free_buf    (dec_free_buf),
    .dec_free_seq    (dec_free_seq),
    .dec_flush_valid (dec_flush_valid),
    .dec_flush_ready (dec_flush_ready),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // FAILURES
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("latency check error at edge %0d: %s", edge_at($realtime), message);
    if (errors >= 20) begin
      $error("latency check FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  // BLOCKS IN FLIGHT
  // Every value keeps the edge that accepted it until its block is announced.
  class block_record;
    rdm_block block;
    longint   accepted[];
    int       taken;
  endclass

  block_record open_blocks[$];          // first value accepted, not yet announced
  longint      commit_edge[4][int];     // by buffer and position, since the last announcement
  int          latency_count[64];
  int          latency_max = -1;
  int          values_checked = 0;
  int          blocks_checked = 0;

  // COMMITS TO POSITIONS
  // Word w of buffer b sits in bank (w + rot[b]) mod 32 at address {b, w div 32}.
  always @(negedge clk) begin
    commit_t commit;
    int      buffer;
    int      word;
    int      position;
    while (commits.size() > 0) begin
      commit = commits.pop_front();
      buffer = commit.addr[5:4];
      word = ((commit.bank - int'(dut.rot[buffer])) & 31) + 32 * int'(commit.addr[3:0]);
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        if (!commit.byte_en[byte_index]) continue;
        position = 8 * word + byte_index;
        if (commit_edge[buffer].exists(position))
          fail($sformatf("buffer %0d position %0d committed at edges %0d and %0d", buffer, position,
                         commit_edge[buffer][position], commit.at_edge));
        commit_edge[buffer][position] = commit.at_edge;
      end
    end
  end

  // LATENCY OF ONE ANNOUNCED BLOCK
  function automatic void judge_block(block_record record, int buffer);
    rdm_params params = record.block.group.params;
    int start = params.start_compact();
    int latency;
    int position;
    if (record.taken != record.block.length)
      fail($sformatf("tag %0d block %0d announced with %0d of %0d values accepted", params.tag,
                     record.block.index, record.taken, record.block.length));
    for (int k = 0; k < record.block.length; k++) begin
      position = params.position(record.block.length, k, start);
      if (!commit_edge[buffer].exists(position)) begin
        fail($sformatf("tag %0d block %0d value %0d (position %0d) announced in buffer %0d without a commit",
                       params.tag, record.block.index, k, position, buffer));
        continue;
      end
      latency = int'(commit_edge[buffer][position] - record.accepted[k]);
      commit_edge[buffer].delete(position);
      values_checked++;
      if (latency > latency_max) latency_max = latency;
      latency_count[(latency < 0) ? 0 : (latency > 63) ? 63 : latency]++;
      if (latency < 1 || latency > LATENCY_LIMIT)
        fail($sformatf("tag %0d block %0d value %0d (position %0d): accepted at edge %0d, committed at edge %0d",
                       params.tag, record.block.index, k, position, record.accepted[k],
                       record.accepted[k] + latency));
    end
    if (commit_edge[buffer].first(position))
      fail($sformatf("buffer %0d: %0d positions from %0d committed at edge %0d by no value of tag %0d block %0d",
                     buffer, commit_edge[buffer].num(), position, commit_edge[buffer][position], params.tag,
                     record.block.index));
    commit_edge[buffer].delete();
    blocks_checked++;
  endfunction

  // INPUT
  rdm_random stimulus = new(104729 + 17);
  rdm_group  groups[$];
  int        offer_group = 0;
  int        offer_next = 0;
  int        offer_count = 0;
  bit        input_open = 1'b0;
  int        current_block = 0;

  // Beats are full but for the last of a group, as in the workload, and hold until taken.
  bit beat_taken = 1'b0;

  function automatic void plan_beat();
    rdm_group group;
    in_valid = 1'b0;
    in_lane_valid = '0;
    offer_count = 0;
    if (!input_open || offer_group >= groups.size()) return;
    group = groups[offer_group];
    offer_count = group.values.size() - offer_next;
    if (offer_count > LANES) offer_count = LANES;
    for (int lane = 0; lane < LANES; lane++) begin
      in_lane_valid[lane] = lane < offer_count;
      in_soft[6*lane +: 6] = (lane < offer_count) ? 6'(group.values[offer_next + lane]) : 6'(0);
    end
    in_valid = 1'b1;
  endfunction

  function automatic void take_beat(longint now);
    rdm_group group = groups[offer_group];
    for (int n = offer_next; n < offer_next + offer_count; n++) begin
      rdm_block block;
      if (n == 0) current_block = 0;
      while (n >= group.blocks[current_block].start + group.blocks[current_block].length) current_block++;
      block = group.blocks[current_block];
      if (n == block.start) begin
        block_record record = new;
        record.block = block;
        record.accepted = new[block.length];
        record.taken = 0;
        if (block.repeats)
          fail($sformatf("tag %0d block %0d repeats positions, which this monitor does not follow",
                         group.params.tag, block.index));
        open_blocks.push_back(record);
      end
      open_blocks[$].accepted[n - block.start] = now;
      open_blocks[$].taken++;
    end
    offer_next += offer_count;
    if (offer_next >= group.values.size()) begin
      offer_group++;
      offer_next = 0;
    end
  endfunction

  // DECODER
  // It takes every announcement at once, reads every row of the buffer in order and frees it
  // when the last response has come back.
  typedef struct {
    int buffer;
    int seq;
    int next_row;
    int outstanding;
  } held_t;

  held_t held[$];
  int    request_index = -1;
  bit    flush_done = 1'b0;
  int    flush_wait = 0;

  always @(posedge clk) begin
    block_record record;
    longint      now;
    now = edge_at($realtime);
    if (now > MAX_CYCLES) begin
      $error("latency check FAIL: watchdog at %0d cycles", now);
      $finish;
    end

    // INPUT ACCEPTANCE
    if (in_valid && in_ready === 1'b1) begin
      take_beat(now);
      beat_taken = 1'b1;
    end

    // FLUSH AFTER RESET
    if (dec_flush_valid === 1'b1 && dec_flush_ready) flush_done = 1'b1;
    flush_wait = (dec_flush_valid === 1'b1 && !flush_done) ? flush_wait + 1 : 0;

    // ANNOUNCEMENT
    if (dec_cb_valid === 1'b1 && dec_cb_ready) begin
      if (open_blocks.size() == 0) begin
        fail($sformatf("announcement of tag %0d block %0d with no block open", dec_cb_tag, dec_cb_index));
      end else begin
        record = open_blocks.pop_front();
        if (dec_cb_tag != 8'(record.block.group.params.tag) || dec_cb_index != 4'(record.block.index))
          fail($sformatf("announcement of tag %0d block %0d, expected tag %0d block %0d", dec_cb_tag, dec_cb_index,
                         record.block.group.params.tag, record.block.index));
        judge_block(record, dec_cb_buf);
      end
      held.push_back('{dec_cb_buf, dec_cb_seq, 0, 0});
    end

    // READS AND FREES
    if (dec_rsp_valid === 1'b1) begin
      foreach (held[i]) begin
        if (held[i].outstanding > 0) begin
          held[i].outstanding--;
          break;
        end
      end
    end
    if (dec_req_valid && dec_req_ready === 1'b1 && request_index >= 0) begin
      held[request_index].next_row++;
      held[request_index].outstanding++;
    end
  end

  always @(negedge clk) begin
    if (!in_valid || beat_taken) plan_beat();
    beat_taken = 1'b0;

    dec_flush_ready <= flush_wait > 3;
    dec_free_valid <= 1'b0;
    dec_req_valid <= 1'b0;
    request_index = -1;
    foreach (held[i]) begin
      if (held[i].next_row < ROWS) begin
        dec_req_valid <= 1'b1;
        dec_req_buf <= 2'(held[i].buffer);
        dec_req_row <= 7'(held[i].next_row);
        request_index = i;
        break;
      end
    end
    if (held.size() > 0 && held[0].next_row >= ROWS && held[0].outstanding == 0 && request_index != 0) begin
      dec_free_valid <= 1'b1;
      dec_free_buf <= 2'(held[0].buffer);
      dec_free_seq <= 8'(held[0].seq);
      void'(held.pop_front());
      if (request_index > 0) request_index--;
    end
  end

  // APB
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    do @(posedge pclk); while (pready !== 1'b1);
    read_data = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (error) fail($sformatf("APB write of 0x%03x refused", address));
  endtask

  rdm_params shadow;

  task automatic push_group(rdm_group group);
    rdm_params p = group.params;
    bit [31:0] unused;
    bit error;
    if (shadow == null || shadow.ncb != p.ncb) apb_write(ADDR_NCB, p.ncb_word());
    if (shadow == null || shadow.klen != p.klen) apb_write(ADDR_KLEN, p.klen_word());
    if (shadow == null || shadow.lift != p.lift || shadow.base_graph != p.base_graph) apb_write(ADDR_LIFT, p.lift_word());
    if (shadow == null || shadow.filler != p.filler) apb_write(ADDR_FILLER, p.filler_word());
    if (shadow == null || shadow.qm != p.qm || shadow.rv != p.rv) apb_write(ADDR_MODRV, p.modrv_word());
    shadow = p.copy();
    apb_write(ADDR_GROUP, p.group_word());
    apb_write(ADDR_LENGTH, p.length_word());

    // The push is refused while the descriptor queue is full, so it is tried again.
    for (int tries = 0; tries < 1000; tries++) begin
      apb_access(1'b1, ADDR_SEED, p.seed_word(), unused, error);
      if (!error) return;
      repeat (4) @(posedge pclk);
    end
    fail($sformatf("descriptor of tag %0d refused 1000 times", p.tag));
  endtask

  // SUSTAINED WORKLOAD
  // Twelve groups of BG1, Zc 64, Ncb 4096 and F 64, every Qm and redundancy version, blocks of
  // 3936 to 4032 values, as in the testbench's workload run.
  task automatic make_groups();
    int qms[4] = '{8, 6, 4, 2};
    for (int g = 0; g < GROUPS; g++) begin
      rdm_params p = new;
      rdm_group group;
      p.set_code(1, 64, 4096, 64);
      p.qm = qms[g % 4];
      p.rv = g % 4;
      if (p.qm == 6) p.set_lengths(2, 1, 3936, 4032);
      else p.set_lengths(2 + g % 2, 1, (g % 3 == 0) ? 3968 : 4000, 4032);
      p.tag = g;
      p.c_init = int'(stimulus.next() & 32'h7fff_ffff);
      if (!p.legal()) fail($sformatf("illegal group: %s", p.describe()));
      group = new(p, VALUES_RANDOM, stimulus, g);
      groups.push_back(group);
    end
  endtask

  // MAIN
  initial begin
    bit [31:0] status;
    bit error;
    int waited;
    $timeformat(-9, 3, " ns", 12);
    make_groups();

    // RESET AND FLUSH
    repeat (6) @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    waited = 0;
    while (!flush_done && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!flush_done) fail("no flush transfer after reset");
    status = '0;
    for (int i = 0; i < 100 && !status[4]; i++) apb_access(1'b0, ADDR_STATUS, 32'd0, status, error);
    if (!status[4]) fail("STATUS.ready stayed low after reset");

    // GROUPS
    for (int g = 0; g < 4; g++) push_group(groups[g]);
    @(negedge clk);
    input_open = 1'b1;
    for (int g = 4; g < GROUPS; g++) push_group(groups[g]);

    // DRAIN
    waited = 0;
    while ((offer_group < groups.size() || open_blocks.size() > 0 || held.size() > 0) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    #0.01;

    // ACCOUNT
    if (offer_group < groups.size()) fail($sformatf("input stopped in group %0d", offer_group));
    foreach (open_blocks[i])
      fail($sformatf("tag %0d block %0d never announced", open_blocks[i].block.group.params.tag,
                     open_blocks[i].block.index));
    for (int b = 0; b < 4; b++)
      if (commit_edge[b].num() > 0)
        fail($sformatf("buffer %0d: %0d positions committed after its last block was judged", b, commit_edge[b].num()));
    if (words_granted != words_committed)
      fail($sformatf("%0d words granted to the banks, %0d committed", words_granted, words_committed));
    if (probe_errors > 0) fail($sformatf("%0d protocol errors at the bank ports", probe_errors));
    if (values_checked == 0) fail("no value was measured");

    $display("latency check: %0d blocks, %0d values, %0d words, %0d clear and reset-clear writes", blocks_checked,
             values_checked, words_committed, other_writes);
    for (int latency = 0; latency < 64; latency++)
      if (latency_count[latency] > 0) $display("latency %2d edges: %0d values", latency, latency_count[latency]);
    $display("FIGURE write_latency_every_max %0d", latency_max);
    if (errors > 0) begin
      $error("latency check FAIL: %0d errors", errors);
      $finish;
    end
    $display("latency check PASS");
    $finish;
  end

endmodule
