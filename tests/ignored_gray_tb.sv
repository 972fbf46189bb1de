`timescale 1ns/1ps

// CROSSING UNDER TEST
// The Gray word as the core drives it, and the synchronizer of each of its bits on the APB side.
// These are the only design names that the testbench reaches, so a renamed path is mended here.
`define IGNORED_SOURCE  dut.ignored_gray
`define IGNORED_SYNC(b) dut.u_apb.g_ignored_sync[b].u_sync

module ignored_gray_tb;

  localparam int        LANES        = 32;
  localparam int        CLK_PS       = 714;
  localparam int        PCLK_PS      = 10000;
  localparam int        FREES        = 5;       // count 5, Gray 0000_0111
  localparam int        RESET_CYCLES = 8;       // of clk
  localparam int        SETS         = 8;
  localparam int        OFFSETS      = 24;      // 5 to 695 ps, in steps of 30 ps
  localparam int        WAIT_CYCLES  = 64;      // of pclk, for a read to settle
  localparam bit [11:0] ADDR_IGNORED = 12'h034;

  // SKEW SETS
  // Delay of each bit from the core's Gray register to its first stage, in ps, bit 0 first. The
  // constraints bound these paths by one clk period. The clear is placed 5 ps plus a multiple of
  // 30 ps before a pclk edge, never a multiple of 10 ps, so no delayed bit lands on the edge.
  int skew_sets [SETS][8] = '{
    '{ 50, 100, 650, 200, 300, 400, 500, 600},
    '{ 50, 650, 100, 600, 500, 400, 300, 200},
    '{100,  50, 650, 200, 300, 400, 500, 600},
    '{100, 650,  50, 600, 500, 400, 300, 200},
    '{650,  50, 100, 200, 300, 400, 500, 600},
    '{650, 100,  50, 600, 500, 400, 300, 200},
    '{ 20, 360, 700, 700, 700, 700, 700, 700},
    '{700, 360,  20,  20,  20,  20,  20,  20}
  };

  // CLOCKS
  // pclk_stretch lengthens the next low phase of pclk once, which places a pclk edge at a chosen
  // distance after a clk edge.
  logic clk          = 1'b0;
  logic pclk         = 1'b0;
  real  pclk_stretch = 0.0;

  always #(CLK_PS / 2000.0) clk = ~clk;

  initial begin
    #6.1;
    forever begin
      pclk = 1'b1;
      #(PCLK_PS / 2000.0);
      pclk = 1'b0;
      #(PCLK_PS / 2000.0 + pclk_stretch);
      pclk_stretch = 0.0;
    end
  end

  initial $timeformat(-9, 3, " ns", 12);

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // Rising clk edges lie at 357 ps plus whole periods.
  function automatic longint next_clk_edge(longint at_ps);
    return CLK_PS / 2 + (at_ps - CLK_PS / 2 + CLK_PS - 1) / CLK_PS * CLK_PS;
  endfunction

  // DESIGN INPUTS
  logic                 rst_n           = 1'b0;
  logic                 presetn         = 1'b0;
  logic                 dec_free_valid  = 1'b0;
  logic                 psel            = 1'b0;
  logic                 penable         = 1'b0;

  // DESIGN OUTPUTS
  logic                 in_ready;
  logic                 dec_req_ready;
  logic                 dec_rsp_valid;
  logic [255:0]         dec_rsp_data;
  logic                 dec_cb_valid;
  logic [1:0]           dec_cb_buf;
  logic [7:0]           dec_cb_tag;
  logic [3:0]           dec_cb_index;
  logic [7:0]           dec_cb_seq;
  logic                 dec_flush_valid;
  logic [31:0]          prdata;
  logic                 pready;
  logic                 pslverr;
  logic [15:0]          scan_out;

  // No block is ever written, so every free names a buffer that is not in reading and is ignored.
  gadag_rdm #(
    .LANES (LANES)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .in_valid        (1'b0),
    .in_ready        (in_ready),
    .in_lane_valid   ({LANES{1'b0}}),
    .in_soft         ({6*LANES{1'b0}}),
    .dec_req_valid   (1'b0),
    .dec_req_ready   (dec_req_ready),
    .dec_req_buf     (2'd0),
    .dec_req_row     (7'd0),
    .dec_rsp_valid   (dec_rsp_valid),
    .dec_rsp_data    (dec_rsp_data),
    .dec_cb_valid    (dec_cb_valid),
    .dec_cb_ready    (1'b1),
    .dec_cb_buf      (dec_cb_buf),
    .dec_cb_tag      (dec_cb_tag),
    .dec_cb_index    (dec_cb_index),
    .dec_cb_seq      (dec_cb_seq),
    .dec_free_valid  (dec_free_valid),
    .dec_free_buf    (2'd0),
    .dec_free_seq    (8'd0),
    .dec_flush_valid (dec_flush_valid),
    .dec_flush_ready (1'b1),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (1'b0),
    .paddr           (ADDR_IGNORED),
    .pwdata          (32'd0),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // SKEWED CROSSING
  // Each synchronizer input is forced to a copy of its source bit under the bit's own transport
  // delay. Before skew_on the inputs are left alone and compared with the source instead.
  int         skew [8];
  int         set_index = 0;
  bit         skew_on   = 1'b0;
  logic [7:0] source;
  logic [7:0] skewed;
  logic [7:0] sync_in;

  assign source = `IGNORED_SOURCE;

  for (genvar b = 0; b < 8; b++) begin : g_skew
    assign sync_in[b] = `IGNORED_SYNC(b).d;

    always @(source[b]) begin
      skewed[b] <= #(skew[b] / 1000.0) source[b];
    end

    initial begin
      wait (skew_on);
      force `IGNORED_SYNC(b).d = skewed[b];
    end
  end

  // CROSSING MONITOR
  // Unskewed, each first stage must see the source itself. Skewed, a pclk edge at which some bit
  // of the word is still on its way counts as a skewed sample, and a word that is neither the
  // source nor its previous value as a partial one.
  logic [7:0] source_last   = 'x;
  logic [7:0] source_before = 'x;
  int         source_checks     = 0;
  int         source_mismatches = 0;
  int         skewed_samples [SETS];
  int         partial_words  [SETS];

  always @(source) begin
    source_before = source_last;
    source_last   = source;
  end

  always @(source) begin
    if (!skew_on) begin
      #0.001;
      source_checks++;
      if (sync_in !== source) source_mismatches++;
    end
  end

  always @(posedge pclk) begin
    if (skew_on && sync_in !== source) begin
      skewed_samples[set_index]++;
      if (sync_in !== source_before) partial_words[set_index]++;
    end
  end

  // HELD COUNTS
  // history holds the counts that the core has held since the last legal read, oldest first. A
  // read must match one of them, and reads can only move forward through the list.
  int    history [$];
  int    held       = 0;
  int    reads      = 0;
  int    bad_reads  = 0;
  int    last_read  = -1;
  int    set_reads     [SETS];
  int    set_bad_reads [SETS];
  string trial_name   = "after the first reset";

  function automatic string held_list();
    string text = "";
    foreach (history[k]) text = {text, (k == 0) ? "" : " ", $sformatf("%0d", history[k])};
    return text;
  endfunction

  task automatic take_read(logic [31:0] value);
    int found = -1;
    reads++;
    set_reads[set_index]++;
    for (int k = 0; k < history.size(); k++) begin
      if (value === 32'(history[k])) begin
        found = k;
        break;
      end
    end
    if (found >= 0) begin
      history   = history[found:$];
      last_read = history[0];
    end else begin
      bad_reads++;
      set_bad_reads[set_index]++;
      last_read = -1;
      if (bad_reads <= 24) begin
        $display("read %0d at %t, the core held %s since the last read (%s)",
                 value, $realtime, held_list(), trial_name);
      end
    end
  endtask

  // APB READS
  // IGNORED is read back to back. prdata is loaded on the edge that ends each setup phase and
  // taken on the edge that ends the access phase.
  bit reading = 1'b0;

  always @(posedge pclk) begin
    if (!psel) begin
      psel <= reading;
    end else if (!penable) begin
      penable <= 1'b1;
    end else begin
      take_read(prdata);
      penable <= 1'b0;
      psel    <= reading;
    end
  end

  // Waits for a read that starts after the call and returns count.
  int stalls = 0;

  task automatic wait_read(int count);
    int first = reads + 1;
    for (int cycle = 0; cycle < WAIT_CYCLES; cycle++) begin
      @(posedge pclk);
      if (reads > first && last_read == count) return;
    end
    stalls++;
    $display("read of %0d not seen within %0d pclk cycles at %t (%s)", count, WAIT_CYCLES, $realtime, trial_name);
  endtask

  // FREES
  task automatic ignored_frees(int count);
    for (int free = 0; free < count; free++) begin
      @(posedge clk);
      dec_free_valid <= 1'b1;
      held = (held + 1) % 256;
      history.push_back(held);
      @(posedge clk);
      dec_free_valid <= 1'b0;
    end
  endtask

  // CORE RESET PULSE
  // rst_n falls 100 ps after a clk edge. The first change of the source after the fall is taken as
  // the clear, and the first pclk edge after it gives the clear's offset.
  longint clear_ps;
  longint placed_ps;

  task automatic reset_pulse();
    clear_ps  = -1;
    placed_ps = -1;
    fork
      begin
        rst_n = 1'b0;
        held  = 0;
        history.push_back(0);
        repeat (RESET_CYCLES) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
      end
      begin
        fork
          begin
            @(source);
            clear_ps = now_ps();
            @(posedge pclk);
            placed_ps = now_ps() - clear_ps;
          end
          repeat (RESET_CYCLES + 16) @(posedge clk);
        join_any
        disable fork;
      end
    join

    // The core leaves reset three edges after rst_n rises.
    repeat (16) @(posedge clk);
  endtask

  // RESET TRIAL
  // Counts to five, then places the clear offset_ps before pclk edge P. P is an edge that loads
  // prdata when load_edge is set, and the edge after one otherwise.
  int clear_edges = 0;
  int trials      = 0;
  int misplaced   = 0;

  task automatic reset_trial(int set, int offset_ps, bit load_edge);
    longint now;
    longint clear_at;
    longint fall_at;
    int     edges;

    ignored_frees(FREES);
    wait_read(FREES);

    // The source has settled, so the skew can change.
    set_index    = set;
    skew         = skew_sets[set];
    trial_name   = $sformatf("delays %0d %0d %0d ps, clear %0d ps before a %s edge",
                             skew[0], skew[1], skew[2], offset_ps, load_edge ? "loading" : "non-loading");

    @(posedge pclk);
    now      = now_ps();
    edges    = ((psel && !penable) == load_edge) ? 4 : 5;
    clear_at = next_clk_edge(now + edges * PCLK_PS - offset_ps);
    fall_at  = clear_at - clear_edges * CLK_PS + 100;
    pclk_stretch = (clear_at + offset_ps - now - edges * PCLK_PS) / 1000.0;
    #((fall_at - now) / 1000.0);
    reset_pulse();
    trials++;

    if (clear_ps != clear_at || placed_ps != offset_ps) begin
      misplaced++;
      $display("clear at %0d ps and %0d ps before a pclk edge, planned at %0d ps and %0d ps (%s)",
               clear_ps, placed_ps, clear_at, offset_ps, trial_name);
    end

    wait_read(0);
  endtask

  // STIMULUS
  bit     source_counted = 1'b0;
  longint edge_ps;

  initial begin
    skew = skew_sets[0];

    // RESETS
    repeat (8) @(posedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (6) @(posedge pclk);
    history.push_back(0);
    reading = 1'b1;
    wait_read(0);

    // UNSKEWED COUNT
    trial_name = "unskewed count";
    ignored_frees(FREES);
    wait_read(FREES);
    source_counted = source === 8'b0000_0111;
    if (!source_counted) $display("source reads %b at a count of %0d", source, FREES);

    // CALIBRATION
    // Measures the clk edges from the edge before the fall of rst_n to the clear.
    skew_on    = 1'b1;
    trial_name = "calibration";
    @(posedge clk);
    edge_ps = now_ps();
    #0.1;
    reset_pulse();
    if (clear_ps > edge_ps && (clear_ps - edge_ps) % CLK_PS == 0) begin
      clear_edges = int'((clear_ps - edge_ps) / CLK_PS);
    end else begin
      misplaced++;
      $display("clear at %0d ps, not on a clk edge after rst_n fell at %0d ps (%s)", clear_ps, edge_ps + 100, trial_name);
    end
    wait_read(0);

    // SWEEP
    for (int set = 0; set < SETS; set++) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        for (int load_edge = 0; load_edge < 2; load_edge++) begin
          reset_trial(set, 5 + 30 * offset, load_edge[0]);
        end
      end
    end

    finish_check();
  end

  initial begin
    #1ms;
    $display("ignored check: watchdog after %0d trials (%s)", trials, trial_name);
    finish_check();
  end

  // RESULT
  task automatic finish_check();
    bit every_set_skewed = 1'b1;

    for (int set = 0; set < SETS; set++) begin
      $display("delays %0d %0d %0d ps: %0d reads, %0d of a count never held, %0d skewed samples, %0d partial words",
               skew_sets[set][0], skew_sets[set][1], skew_sets[set][2], set_reads[set], set_bad_reads[set],
               skewed_samples[set], partial_words[set]);
      if (skewed_samples[set] == 0) every_set_skewed = 1'b0;
    end
    $display("ignored check: %0d resets, clear %0d clk edges after rst_n falls, %0d reads, %0d of a count never held, %0d misplaced clears, %0d stalls, %0d of %0d unskewed words unlike the source",
             trials, clear_edges, reads, bad_reads, misplaced, stalls, source_mismatches, source_checks);

    if (trials == SETS * OFFSETS * 2 && bad_reads == 0 && misplaced == 0 && stalls == 0
        && source_checks >= FREES && source_mismatches == 0 && source_counted && every_set_skewed) begin
      $display("ignored check PASS");
      $finish;
    end else begin
      $display("ignored check FAIL");
      $fatal(1, "IGNORED read a count that the core never held, or the crossing was not exercised");
    end
  endtask

endmodule

`undef IGNORED_SOURCE
`undef IGNORED_SYNC
