// gadag-rdm top: receive descrambler and de-rate-matcher with its codeword memory.
module gadag_rdm #(
  parameter int LANES = 32
) (
  // CLOCKS AND RESETS
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pclk,
  input  logic                 presetn,

  // SOFT-VALUE INPUT
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [LANES-1:0]     in_lane_valid,
  input  logic [6*LANES-1:0]   in_soft,

  // DECODER READ
  input  logic                 dec_req_valid,
  output logic                 dec_req_ready,
  input  logic [1:0]           dec_req_buf,
  input  logic [6:0]           dec_req_row,
  output logic                 dec_rsp_valid,
  output logic [255:0]         dec_rsp_data,

  // DECODER BUFFER HANDSHAKE
  output logic                 dec_cb_valid,
  input  logic                 dec_cb_ready,
  output logic [1:0]           dec_cb_buf,
  output logic [7:0]           dec_cb_tag,
  output logic [3:0]           dec_cb_index,
  output logic [7:0]           dec_cb_seq,
  input  logic                 dec_free_valid,
  input  logic [1:0]           dec_free_buf,
  input  logic [7:0]           dec_free_seq,
  output logic                 dec_flush_valid,
  input  logic                 dec_flush_ready,

  // APB
  input  logic                 psel,
  input  logic                 penable,
  input  logic                 pwrite,
  input  logic [11:0]          paddr,
  input  logic [31:0]          pwdata,
  output logic [31:0]          prdata,
  output logic                 pready,
  output logic                 pslverr,

  // TEST
  input  logic                 scan_en,
  input  logic                 test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]          scan_in,     // stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]          scan_out
);

  localparam int BANKS  = 32;
  localparam int GROUPS = 4;                // branch gates of eight banks

  // RESETS
  // The core reset has a synchronizer flop for each group of its loads.
  logic              core_reset;            // queue, front end and write schedule
  logic              core_reset_next;       // core_reset after the next edge, for the port readies
  logic              gate_reset;            // branch enables and group registers
  logic [GROUPS-1:0] bank_reset;
  logic              read_reset;
  logic              control_reset;         // buffer control
  logic              apb_reset;
  logic              apb_reset_next;        // apb_reset after the next edge

  // BRANCH CLOCKS
  logic                clk_front;
  logic                clk_sched;
  logic [GROUPS-1:0]   clk_banks;
  logic                clk_read;
  logic                gate_test;
  logic                front_enable;
  logic                sched_enable;
  logic [GROUPS-1:0]   bank_enable;
  logic                read_enable;

  // APB TO QUEUE
  logic         push;
  logic [7:0]   push_tag;
  logic [3:0]   push_blocks_m1;
  logic [4:0]   push_short_count;
  logic [15:0]  push_e_short;
  logic [15:0]  push_e_long;
  logic [30:0]  push_cinit;
  logic [1:0]   push_qm;
  logic [12:0]  push_ncb;
  logic [11:0]  push_k0;
  logic [12:0]  push_fs;
  logic [12:0]  push_fcount;
  logic         push_ready;
  logic         queue_ready;
  logic         queue_full;
  logic [2:0]   queue_count;
  logic [7:0]   ignored_gray;

  // QUEUE TO FRONT END
  logic         desc_valid;
  logic [2:0]   desc_count;
  logic [1:0]   desc_offset;
  logic [7:0]   desc_tag;
  logic [3:0]   desc_blocks_m1;
  logic [4:0]   desc_short_count;
  logic [15:0]  desc_e_short;
  logic [15:0]  desc_e_long;
  logic [30:0]  desc_cinit;
  logic [1:0]   desc_qm;
  logic [12:0]  desc_ncb;
  logic [11:0]  desc_k0;
  logic [12:0]  desc_fs;
  logic [12:0]  desc_fcount;
  logic         desc_pop;

  // BUFFER CONTROL TO FRONT END
  logic         clean_valid;
  logic [1:0]   clean_buf;
  logic         run;
  logic         alloc;
  logic [7:0]   alloc_tag;
  logic [3:0]   alloc_index;

  // FRONT END TO WRITE SCHEDULE (EDGE 3)
  logic                    early_valid;
  logic [LANES-1:0]        early_lane_valid;
  logic [LANES-1:0]        early_lane_slot;
  logic [2:0]              early_first_row;
  logic [1:0]              early_blk_valid;
  logic [1:0][1:0]         early_blk_buf;
  logic [1:0]              early_qm;
  logic [1:0]              early_blk_rmw;
  logic [1:0]              early_blk_first;

  // FRONT END TO WRITE SCHEDULE (EDGE 4)
  logic                    beat_valid;
  logic [LANES-1:0][7:0]   lane_value;
  logic [1:0]              blk_valid;
  logic [1:0][1:0]         blk_buf;
  logic [1:0]              blk_rmw;
  logic [1:0]              blk_first;
  logic [1:0]              blk_last;
  logic                    next_valid;
  logic                    next_toggle;
  logic [1:0]              next_qm;
  logic                    next_rmw;
  logic [15:0]             next_len;
  logic [12:0]             next_ncb;
  logic [12:0]             next_fs;
  logic [12:0]             next_fcount;
  logic [7:0][11:0]        next_row_start;
  logic [11:0]             next_last_pos;
  logic                    rmw_in_flight;
  logic                    ws_hold;
  logic                    fe_busy;

  // WRITE SCHEDULE TO BANKS
  logic [BANKS-1:0]        wr_valid;
  logic [BANKS-1:0][5:0]   wr_addr;
  logic [BANKS-1:0][7:0]   wr_byte_en;
  logic [BANKS-1:0][63:0]  wr_data;
  logic [BANKS-1:0]        wr_rmw;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0][1:0]   wr_buf;          // the bank takes the buffer from wr_addr
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BANKS-1:0]        wr_ready;
  logic [3:0][4:0]         rot;
  logic [3:0]              ws_pending;
  logic                    ws_busy;

  // BANKS
  logic [BANKS-1:0][3:0]   bank_hold_each;
  logic [GROUPS-1:0][3:0]  bank_hold_group; // registered near each group
  logic [3:0]              bank_hold;
  logic [BANKS-1:0]        bank_add_seen;
  logic [GROUPS-1:0]       add_seen_group;  // registered near each group
  logic                    bank_add_recent;
  logic [BANKS-1:0]        bank_add_wait_each;
  logic [GROUPS-1:0]       add_wait_group;  // registered near each group
  logic                    bank_add_wait;
  logic [BANKS-1:0]        bank_busy;
  logic                    shared_activity; // registered enable terms common to every group
  logic [GROUPS-1:0]       bank_activity;   // registered bank_busy of each group
  logic [BANKS-1:0]        rcap_valid;
  logic [BANKS-1:0][63:0]  rcap_data;
  logic [GROUPS-1:0]       clr_active;      // a copy for each group
  logic                    clr_busy;
  logic [1:0]              clr_buf;
  logic [127:0]            clr_rows;
  logic [GROUPS-1:0][127:0] clr_rows_group; // registered near each group
  logic [7:0]              clr_offsets;     // some row r of clr_rows with r mod 8 = offset
  logic [GROUPS-1:0][7:0]  clr_offsets_group;
  logic [4:0]              clr_rot;
  logic [BANKS-1:0]        clr_done;
  logic [GROUPS-1:0]       clr_done_group;  // registered
  logic [GROUPS-1:0]       init_active;     // a copy for each group
  logic [BANKS-1:0]        init_done;
  logic [GROUPS-1:0]       init_done_group; // registered

  // READ PORT
  logic                    rq_valid;
  logic [BANKS-1:0]        rq_select;
  logic [5:0]              rq_addr;
  logic                    rd_busy;

  // RESET SYNCHRONIZERS
  rdm_reset_sync #(
    .COPIES (GROUPS + 4)
  ) u_core_reset_sync (
    .clk        (clk),
    .reset_n    (rst_n),
    .test_mode  (test_mode),
    .reset      ({bank_reset, control_reset, read_reset, gate_reset, core_reset}),
    .reset_next (core_reset_next)
  );

  rdm_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .reset_n    (presetn),
    .test_mode  (test_mode),
    .reset      (apb_reset),
    .reset_next (apb_reset_next)
  );

  // BRANCH CLOCK GATES
  // Enables come from registered activity terms. The input register, in_ready
  // and the decoder request register stay on the root and lead every branch by
  // a cycle. The core reset holds every branch open so gated units reset.
  //
  // The bank terms are sampled a cycle early, because ws_pending and
  // bank_busy are formed across the die. Each term therefore has to rise a
  // cycle before a bank edge is needed: ws_pending before a grant, the beat
  // at edge 4 before its words reach the slots, clr_busy before clr_active.
  // Only rq_valid, the root register that leads the read, enters directly.
  // The enable stays on a cycle after the activity ends, which lets the
  // clear registers of the banks fall back to idle.
  //
  // The terms from the middle of the die share one register, and each group
  // has its own for its bank_busy. The two are ORed after the flops, so the
  // late ws_pending meets its flop before the wire to the groups.
  assign gate_test    = scan_en | test_mode;
  assign front_enable = gate_reset | fe_busy;
  assign sched_enable = gate_reset | ws_busy;
  assign read_enable  = gate_reset | rd_busy;

  always_ff @(posedge clk) begin
    shared_activity <= gate_reset | (|ws_pending) | beat_valid | rq_valid | clr_busy | init_active[0];
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_bank_gate
    always_ff @(posedge clk) begin
      bank_activity[group] <= |bank_busy[8*group +: 8];
    end

    assign bank_enable[group] = gate_reset | rq_valid | shared_activity | bank_activity[group];

    rdm_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (bank_enable[group]),
      .test_enable (gate_test),
      .clk_out     (clk_banks[group])
    );
  end

  rdm_clock_gate u_front_gate (
    .clk_in      (clk),
    .enable      (front_enable),
    .test_enable (gate_test),
    .clk_out     (clk_front)
  );

  rdm_clock_gate u_sched_gate (
    .clk_in      (clk),
    .enable      (sched_enable),
    .test_enable (gate_test),
    .clk_out     (clk_sched)
  );

  rdm_clock_gate u_read_gate (
    .clk_in      (clk),
    .enable      (read_enable),
    .test_enable (gate_test),
    .clk_out     (clk_read)
  );

  // APB AND DESCRIPTOR QUEUE
  rdm_apb u_apb (
    .pclk             (pclk),
    .apb_reset        (apb_reset),
    .apb_reset_next   (apb_reset_next),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .paddr            (paddr),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .push             (push),
    .push_tag         (push_tag),
    .push_blocks_m1   (push_blocks_m1),
    .push_short_count (push_short_count),
    .push_e_short     (push_e_short),
    .push_e_long      (push_e_long),
    .push_cinit       (push_cinit),
    .push_qm          (push_qm),
    .push_ncb         (push_ncb),
    .push_k0          (push_k0),
    .push_fs          (push_fs),
    .push_fcount      (push_fcount),
    .push_ready       (push_ready),
    .queue_ready      (queue_ready),
    .queue_full       (queue_full),
    .queue_count      (queue_count),
    .ignored_gray     (ignored_gray)
  );

  rdm_desc_queue u_desc_queue (
    .pclk             (pclk),
    .apb_reset        (apb_reset),
    .push             (push),
    .push_tag         (push_tag),
    .push_blocks_m1   (push_blocks_m1),
    .push_short_count (push_short_count),
    .push_e_short     (push_e_short),
    .push_e_long      (push_e_long),
    .push_cinit       (push_cinit),
    .push_qm          (push_qm),
    .push_ncb         (push_ncb),
    .push_k0          (push_k0),
    .push_fs          (push_fs),
    .push_fcount      (push_fcount),
    .push_ready       (push_ready),
    .queue_ready      (queue_ready),
    .queue_full       (queue_full),
    .queue_count      (queue_count),
    .clk              (clk),
    .core_reset       (core_reset),
    .desc_valid       (desc_valid),
    .desc_count       (desc_count),
    .desc_offset      (desc_offset),
    .desc_tag         (desc_tag),
    .desc_blocks_m1   (desc_blocks_m1),
    .desc_short_count (desc_short_count),
    .desc_e_short     (desc_e_short),
    .desc_e_long      (desc_e_long),
    .desc_cinit       (desc_cinit),
    .desc_qm          (desc_qm),
    .desc_ncb         (desc_ncb),
    .desc_k0          (desc_k0),
    .desc_fs          (desc_fs),
    .desc_fcount      (desc_fcount),
    .desc_pop         (desc_pop)
  );

  // FRONT END
  rdm_front #(
    .LANES (LANES)
  ) u_front (
    .clk              (clk_front),
    .clk_root         (clk),
    .core_reset       (core_reset),
    .reset_next       (core_reset_next),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_lane_valid    (in_lane_valid),
    .in_soft          (in_soft),
    .ws_hold          (ws_hold),
    .bank_add_wait    (bank_add_wait),
    .clean_valid      (clean_valid),
    .clean_buf        (clean_buf),
    .run              (run),
    .alloc            (alloc),
    .alloc_tag        (alloc_tag),
    .alloc_index      (alloc_index),
    .desc_valid       (desc_valid),
    .desc_count       (desc_count),
    .desc_offset      (desc_offset),
    .desc_tag         (desc_tag),
    .desc_blocks_m1   (desc_blocks_m1),
    .desc_short_count (desc_short_count),
    .desc_e_short     (desc_e_short),
    .desc_e_long      (desc_e_long),
    .desc_cinit       (desc_cinit),
    .desc_qm          (desc_qm),
    .desc_ncb         (desc_ncb),
    .desc_k0          (desc_k0),
    .desc_fs          (desc_fs),
    .desc_fcount      (desc_fcount),
    .desc_pop         (desc_pop),
    .early_valid      (early_valid),
    .early_lane_valid (early_lane_valid),
    .early_lane_slot  (early_lane_slot),
    .early_first_row  (early_first_row),
    .early_blk_valid  (early_blk_valid),
    .early_blk_buf    (early_blk_buf),
    .early_qm         (early_qm),
    .early_blk_rmw    (early_blk_rmw),
    .early_blk_first  (early_blk_first),
    .beat_valid       (beat_valid),
    .lane_value       (lane_value),
    .blk_valid        (blk_valid),
    .blk_buf          (blk_buf),
    .blk_rmw          (blk_rmw),
    .blk_first        (blk_first),
    .blk_last         (blk_last),
    .next_valid       (next_valid),
    .next_qm          (next_qm),
    .next_rmw         (next_rmw),
    .next_len         (next_len),
    .next_ncb         (next_ncb),
    .next_fs          (next_fs),
    .next_fcount      (next_fcount),
    .next_row_start   (next_row_start),
    .next_last_pos    (next_last_pos),
    .next_toggle      (next_toggle),
    .rmw_in_flight    (rmw_in_flight),
    .fe_busy          (fe_busy)
  );

  // WRITE SCHEDULE
  rdm_write_sched #(
    .LANES (LANES)
  ) u_write_sched (
    .clk              (clk_sched),
    .clk_front        (clk_front),
    .core_reset       (core_reset),
    .early_valid      (early_valid),
    .early_lane_valid (early_lane_valid),
    .early_lane_slot  (early_lane_slot),
    .early_first_row  (early_first_row),
    .early_blk_valid  (early_blk_valid),
    .early_blk_buf    (early_blk_buf),
    .early_qm         (early_qm),
    .early_blk_rmw    (early_blk_rmw),
    .early_blk_first  (early_blk_first),
    .beat_valid       (beat_valid),
    .lane_value       (lane_value),
    .blk_valid        (blk_valid),
    .blk_buf          (blk_buf),
    .blk_rmw          (blk_rmw),
    .blk_first        (blk_first),
    .blk_last         (blk_last),
    .next_valid       (next_valid),
    .next_qm          (next_qm),
    .next_rmw         (next_rmw),
    .next_len         (next_len),
    .next_ncb         (next_ncb),
    .next_fs          (next_fs),
    .next_fcount      (next_fcount),
    .next_row_start   (next_row_start),
    .next_toggle      (next_toggle),
    .rmw_in_flight    (rmw_in_flight),
    .ws_hold          (ws_hold),
    .wr_valid         (wr_valid),
    .wr_addr          (wr_addr),
    .wr_byte_en       (wr_byte_en),
    .wr_data          (wr_data),
    .wr_rmw           (wr_rmw),
    .wr_buf           (wr_buf),
    .wr_ready         (wr_ready),
    .rot              (rot),
    .ws_pending       (ws_pending),
    .ws_busy          (ws_busy)
  );

  // BANKS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    rdm_bank #(
      .BANK (bank)
    ) u_bank (
      .clk           (clk_banks[bank/8]),
      .core_reset    (bank_reset[bank/8]),
      .wr_valid      (wr_valid[bank]),
      .wr_addr       (wr_addr[bank]),
      .wr_byte_en    (wr_byte_en[bank]),
      .wr_data       (wr_data[bank]),
      .wr_rmw        (wr_rmw[bank]),
      .wr_ready      (wr_ready[bank]),
      .rq_select     (rq_select[bank]),
      .rq_addr       (rq_addr),
      .rcap_valid    (rcap_valid[bank]),
      .rcap_data     (rcap_data[bank]),
      .clr_active    (clr_active[bank/8]),
      .clr_buf       (clr_buf),
      .clr_rows      (clr_rows_group[bank/8]),
      .clr_offsets   (clr_offsets_group[bank/8]),
      .clr_rot       (clr_rot),
      .clr_done      (clr_done[bank]),
      .init_active   (init_active[bank/8]),
      .init_done     (init_done[bank]),
      .bank_hold     (bank_hold_each[bank]),
      .bank_add_seen (bank_add_seen[bank]),
      .bank_add_wait (bank_add_wait_each[bank]),
      .bank_busy     (bank_busy[bank])
    );
  end

  // GROUP REDUCTIONS
  // Registered next to each group of eight banks on the root clock, so that
  // only four registers cross the die. The read port and buffer control take
  // the results a cycle late.
  for (genvar group = 0; group < GROUPS; group++) begin : g_bank_reduce
    logic [3:0] hold_any;

    always_comb begin
      hold_any = '0;
      for (int bank = 8 * group; bank < 8 * group + 8; bank++) begin
        hold_any = hold_any | bank_hold_each[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (gate_reset) begin
        add_wait_group[group]  <= 1'b0;
        add_seen_group[group]  <= 1'b0;
        bank_hold_group[group] <= 4'd0;
        clr_done_group[group]  <= 1'b0;
        init_done_group[group] <= 1'b0;
      end else begin
        add_wait_group[group]  <= |bank_add_wait_each[8*group +: 8];
        add_seen_group[group]  <= |bank_add_seen[8*group +: 8];
        bank_hold_group[group] <= hold_any;
        clr_done_group[group]  <= &clr_done[8*group +: 8];
        init_done_group[group] <= &init_done[8*group +: 8];
      end
    end

    // The banks take the rows in the second cycle of clr_active, and clr_rows
    // holds from the edge that raises it, so a copy taken in the first cycle
    // is in time and splits the path across the die.
    always_ff @(posedge clk) begin
      if (clr_active[group]) begin
        clr_rows_group[group]    <= clr_rows;
        clr_offsets_group[group] <= clr_offsets;
      end
    end
  end

  always_comb begin
    clr_offsets = '0;
    for (int row = 0; row < 128; row++) begin
      clr_offsets[row % 8] = clr_offsets[row % 8] | clr_rows[row];
    end
  end

  assign bank_add_wait   = |add_wait_group;
  assign bank_add_recent = |add_seen_group;

  always_comb begin
    bank_hold = '0;
    for (int group = 0; group < GROUPS; group++) begin
      bank_hold = bank_hold | bank_hold_group[group];
    end
  end

  // READ PORT
  rdm_read_port #(
    .BANKS (BANKS)
  ) u_read_port (
    .clk_root      (clk),
    .clk           (clk_read),
    .core_reset    (read_reset),
    .reset_next    (core_reset_next),
    .run           (run),
    .bank_add_wait (bank_add_wait),
    .dec_req_valid (dec_req_valid),
    .dec_req_ready (dec_req_ready),
    .dec_req_buf   (dec_req_buf),
    .dec_req_row   (dec_req_row),
    .rq_valid      (rq_valid),
    .rq_select     (rq_select),
    .rq_addr       (rq_addr),
    .rot           (rot),
    .rcap_valid    (rcap_valid),
    .rcap_data     (rcap_data),
    .dec_rsp_valid (dec_rsp_valid),
    .dec_rsp_data  (dec_rsp_data),
    .rd_busy       (rd_busy)
  );

  // BUFFER CONTROL
  rdm_buffer_ctrl u_buffer_ctrl (
    .clk             (clk),
    .core_reset      (control_reset),
    .clean_valid     (clean_valid),
    .clean_buf       (clean_buf),
    .run             (run),
    .alloc           (alloc),
    .alloc_tag       (alloc_tag),
    .alloc_index     (alloc_index),
    .next_valid      (next_valid),
    .next_first_pos  (next_row_start[0]),
    .next_last_pos   (next_last_pos),
    .next_ncb        (next_ncb),
    .beat_valid      (beat_valid),
    .blk_valid       (blk_valid),
    .blk_buf         (blk_buf),
    .blk_rmw         (blk_rmw),
    .blk_first       (blk_first),
    .blk_last        (blk_last),
    .ws_pending      (ws_pending),
    .bank_hold       (bank_hold),
    .bank_add_recent (bank_add_recent),
    .rot             (rot),
    .clr_active      (clr_active),
    .clr_busy        (clr_busy),
    .clr_buf         (clr_buf),
    .clr_rows        (clr_rows),
    .clr_rot         (clr_rot),
    .clr_done        (clr_done_group),
    .init_active     (init_active),
    .init_done       (init_done_group),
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
    .ignored_gray    (ignored_gray)
  );

  // SCAN
  assign scan_out = '0;

endmodule
