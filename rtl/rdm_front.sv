// Front end: input, descrambling, segmentation and block preparation up to edge 4.
module rdm_front #(
  parameter int LANES = 32
) (
  input  logic                    clk,            // front-end branch, gated by fe_busy
  input  logic                    clk_root,
  input  logic                    core_reset,
  input  logic                    reset_next,     // core_reset after the next edge

  // soft-value input
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [LANES-1:0]        in_lane_valid,
  input  logic [6*LANES-1:0]      in_soft,

  // holds
  input  logic                    ws_hold,
  input  logic                    bank_add_wait,

  // buffer control
  input  logic                    clean_valid,
  input  logic [1:0]              clean_buf,
  input  logic                    run,
  output logic                    alloc,
  output logic [7:0]              alloc_tag,
  output logic [3:0]              alloc_index,

  // descriptor queue
  input  logic                    desc_valid,
  input  logic [2:0]              desc_count,
  output logic [1:0]              desc_offset,
  input  logic [7:0]              desc_tag,
  input  logic [3:0]              desc_blocks_m1,
  input  logic [4:0]              desc_short_count,
  input  logic [15:0]             desc_e_short,
  input  logic [15:0]             desc_e_long,
  input  logic [30:0]             desc_cinit,
  input  logic [1:0]              desc_qm,
  input  logic [12:0]             desc_ncb,
  input  logic [11:0]             desc_k0,
  input  logic [12:0]             desc_fs,
  input  logic [12:0]             desc_fcount,
  output logic                    desc_pop,

  // to the write schedule (edge 3)
  output logic                    early_valid,
  output logic [LANES-1:0]        early_lane_valid,
  output logic [LANES-1:0]        early_lane_slot,
  output logic [2:0]              early_first_row, // row i of lane 0
  output logic [1:0]              early_blk_valid,
  output logic [1:0][1:0]         early_blk_buf,
  output logic [1:0]              early_qm,
  output logic [1:0]              early_blk_rmw,
  output logic [1:0]              early_blk_first,

  // to the write schedule and buffer control (edge 4)
  output logic                    beat_valid,
  output logic [LANES-1:0][7:0]   lane_value,
  output logic [1:0]              blk_valid,
  output logic [1:0][1:0]         blk_buf,
  output logic [1:0]              blk_rmw,
  output logic [1:0]              blk_first,
  output logic [1:0]              blk_last,

  // next block
  output logic                    next_valid,
  output logic [1:0]              next_qm,
  output logic                    next_rmw,
  output logic [15:0]             next_len,
  output logic [12:0]             next_ncb,
  output logic [12:0]             next_fs,
  output logic [12:0]             next_fcount,
  output logic [7:0][11:0]        next_row_start,
  output logic [11:0]             next_last_pos,
  output logic                    next_toggle,
  output logic                    rmw_in_flight,  // a beat past edge 2 holds repetition values

  output logic                    fe_busy
);

  localparam int CW = $clog2(LANES + 1);
  localparam int TW = $clog2(LANES + 7);

  // INPUT REGISTER
  logic                        ready_next;
  logic                        s0_valid;
  logic [LANES-1:0]            s0_lane_valid;
  logic [LANES-1:0][1:0]       s0_local_gap;
  logic [(LANES+3)/4-1:0][2:0] s0_group_empty;
  logic [6*LANES-1:0]          s0_soft;
  logic                        keep;
  logic                        keep_clean;
  logic [LANES-1:0]            keep_lane_valid;
  logic                        resume;
  logic                        resume_clean;
  logic                        keep_waiting;
  logic                        replay;

  rdm_input #(
    .LANES (LANES)
  ) u_input (
    .clk_root         (clk_root),
    .core_reset       (core_reset),
    .reset_next       (reset_next),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_lane_valid    (in_lane_valid),
    .in_soft          (in_soft),
    .ready_next       (ready_next),
    .keep             (keep),
    .keep_clean       (keep_clean),
    .keep_lane_valid  (keep_lane_valid),
    .resume           (resume),
    .resume_clean     (resume_clean),
    .keep_waiting     (keep_waiting),
    .replay           (replay),
    .beat_valid       (s0_valid),
    .beat_lane_valid  (s0_lane_valid),
    .beat_local_gap   (s0_local_gap),
    .beat_group_empty (s0_group_empty),
    .beat_soft        (s0_soft)
  );

  // BLOCK PREPARATION
  logic             group_start;
  logic             block_taken;
  logic             next_ready;
  logic [15:0]      next_first_len;
  logic [4:0]       next_short_count;
  logic [30:0]      next_cinit;
  logic             next_rmw_first;
  logic             next_narrow;
  logic [5:0]       next_pass_limit;
  logic             current_narrow;
  logic [5:0]       current_pass_limit;
  logic [7:0]       current_tag;
  logic [3:0]       current_blocks_m1;
  logic [4:0]       current_short_count;
  logic [15:0]      current_e_short;
  logic [15:0]      current_e_long;
  logic [1:0]       current_qm;
  logic             current_rmw_short;
  logic             current_rmw_long;
  logic             prep_busy;

  rdm_block_prep u_block_prep (
    .clk                 (clk),
    .core_reset          (core_reset),
    .desc_valid          (desc_valid),
    .desc_count          (desc_count),
    .desc_offset         (desc_offset),
    .desc_tag            (desc_tag),
    .desc_blocks_m1      (desc_blocks_m1),
    .desc_short_count    (desc_short_count),
    .desc_e_short        (desc_e_short),
    .desc_e_long         (desc_e_long),
    .desc_cinit          (desc_cinit),
    .desc_qm             (desc_qm),
    .desc_ncb            (desc_ncb),
    .desc_k0             (desc_k0),
    .desc_fs             (desc_fs),
    .desc_fcount         (desc_fcount),
    .group_start         (group_start),
    .block_taken         (block_taken),
    .next_ready          (next_ready),
    .next_first_len      (next_first_len),
    .next_short_count    (next_short_count),
    .next_cinit          (next_cinit),
    .next_rmw_first      (next_rmw_first),
    .next_narrow         (next_narrow),
    .next_pass_limit     (next_pass_limit),
    .current_tag         (current_tag),
    .current_blocks_m1   (current_blocks_m1),
    .current_short_count (current_short_count),
    .current_e_short     (current_e_short),
    .current_e_long      (current_e_long),
    .current_qm          (current_qm),
    .current_rmw_short   (current_rmw_short),
    .current_rmw_long    (current_rmw_long),
    .current_narrow      (current_narrow),
    .current_pass_limit  (current_pass_limit),
    .announce_valid      (next_valid),
    .announce_qm         (next_qm),
    .announce_rmw        (next_rmw),
    .announce_len        (next_len),
    .announce_ncb        (next_ncb),
    .announce_fs         (next_fs),
    .announce_fcount     (next_fcount),
    .announce_row_start  (next_row_start),
    .announce_last_pos   (next_last_pos),
    .announce_toggle     (next_toggle),
    .busy                (prep_busy)
  );

  assign desc_pop = group_start & desc_valid;

  // SEGMENTATION
  logic                     s1_valid;
  logic [LANES-1:0][5:0]    s1_lane_soft;
  logic                     s1_done;
  logic                     s1_fresh;
  logic                     s1_last;
  logic [15:0]              s1_remain;
  logic                     gold_load;
  logic                     gold_step;
  logic [CW-1:0]            gold_offset;
  logic                     s2_valid;
  logic [LANES-1:0]         s2_lane_valid;
  logic [LANES-1:0]         s2_lane_slot;
  logic [2:0]               s2_first_row;
  logic [LANES-1:0][5:0]    s2_lane_soft;
  logic [LANES-1:0]         s2_lane_flip;
  logic                     s2_second;
  logic                     s2_first;
  logic                     s2_last;
  logic [1:0]               s2_blk_rmw;
  logic [3:0]               s2_first_index;
  logic                     s1_pair_rmw;
  logic                     s1_narrow;
  logic                     s1_narrow_next;

  rdm_segment #(
    .LANES (LANES),
    .CW    (CW),
    .TW    (TW)
  ) u_segment (
    .clk                 (clk),
    .core_reset          (core_reset),
    .in_beat             (s0_valid),
    .in_lane_valid       (s0_lane_valid),
    .in_local_gap        (s0_local_gap),
    .in_group_empty      (s0_group_empty),
    .in_soft             (s0_soft),
    .next_first_len      (next_first_len),
    .next_short_count    (next_short_count),
    .current_blocks_m1   (current_blocks_m1),
    .current_short_count (current_short_count),
    .current_e_short     (current_e_short),
    .current_e_long      (current_e_long),
    .current_qm          (current_qm),
    .current_rmw_short   (current_rmw_short),
    .current_rmw_long    (current_rmw_long),
    .current_narrow      (current_narrow),
    .current_pass_limit  (current_pass_limit),
    .next_rmw_first      (next_rmw_first),
    .next_pass_limit     (next_pass_limit),
    .clean_valid         (clean_valid),
    .group_start         (group_start),
    .s1_valid            (s1_valid),
    .s1_lane_soft        (s1_lane_soft),
    .s1_done             (s1_done),
    .s1_fresh            (s1_fresh),
    .s1_last             (s1_last),
    .s1_remain           (s1_remain),
    .gold_load           (gold_load),
    .gold_step           (gold_step),
    .gold_offset         (gold_offset),
    .keep                (keep),
    .keep_clean          (keep_clean),
    .keep_lane_valid     (keep_lane_valid),
    .s1_pair_rmw         (s1_pair_rmw),
    .s1_narrow           (s1_narrow),
    .s1_narrow_next      (s1_narrow_next),
    .s2_valid            (s2_valid),
    .s2_lane_valid       (s2_lane_valid),
    .s2_lane_slot        (s2_lane_slot),
    .s2_first_row        (s2_first_row),
    .s2_second           (s2_second),
    .s2_first            (s2_first),
    .s2_last             (s2_last),
    .s2_blk_rmw          (s2_blk_rmw),
    .s2_first_index      (s2_first_index)
  );

  // DESCRAMBLER
  rdm_gold #(
    .LANES (LANES),
    .CW    (CW)
  ) u_gold (
    .clk         (clk),
    .load        (gold_load),
    .step        (gold_step),
    .cinit       (next_cinit),
    .offset      (gold_offset),
    .soft_values (s1_lane_soft),
    .values      (s2_lane_soft),
    .flip        (s2_lane_flip)
  );

  // LANE VALUES
  rdm_addr_gen #(
    .LANES (LANES)
  ) u_addr_gen (
    .clk              (clk),
    .core_reset       (core_reset),
    .s2_lane_valid    (s2_lane_valid),
    .s2_lane_slot     (s2_lane_slot),
    .s2_lane_soft     (s2_lane_soft),
    .s2_lane_flip     (s2_lane_flip),
    .s2_first_row     (s2_first_row),
    .early_lane_valid (early_lane_valid),
    .early_lane_slot  (early_lane_slot),
    .early_first_row  (early_first_row),
    .lane_value       (lane_value)
  );

  // BLOCK FIELDS AND ALLOCATION
  logic [7:0] s2_tag;
  logic [1:0] s2_qm;

  always_ff @(posedge clk) begin
    s2_tag <= current_tag;
    s2_qm  <= current_qm;
  end

  assign alloc       = s2_first | s2_second;
  assign alloc_tag   = s2_tag;
  assign alloc_index = s2_first_index;

  logic            s3_valid;
  logic            s3_second;
  logic            s3_first;
  logic            s3_last;
  logic [1:0]      s3_blk_rmw;
  logic [1:0]      s3_qm;
  logic [1:0][1:0] s3_buf;
  logic [1:0]      writing_buf;    // buffer of the latest block
  logic            second;
  logic            first;
  logic            last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s3_valid   <= 1'b0;
      s3_second  <= 1'b0;
      s3_first   <= 1'b0;
      s3_last    <= 1'b0;
      beat_valid <= 1'b0;
      second     <= 1'b0;
      first      <= 1'b0;
      last       <= 1'b0;
    end else begin
      s3_valid   <= s2_valid;
      s3_second  <= s2_second;
      s3_first   <= s2_first;
      s3_last    <= s2_last;
      beat_valid <= s3_valid;
      second     <= s3_second;
      first      <= s3_first;
      last       <= s3_last;
    end
  end

  // A block in slot 1 starts in the beat, so it cannot also end there (E is at
  // least 256), and slot 0 holds values in every beat.
  assign blk_valid = {second, beat_valid};
  assign blk_first = {second, first};
  assign blk_last  = {1'b0, last};

  assign early_valid     = s3_valid;
  assign early_blk_valid = {s3_second, s3_valid};
  assign early_blk_first = {s3_second, s3_first};
  assign early_blk_buf   = s3_buf;
  assign early_blk_rmw   = s3_blk_rmw;
  assign early_qm        = s3_qm;

  always_ff @(posedge clk) begin
    if (alloc) begin
      writing_buf <= clean_buf;
    end
    s3_buf[0]  <= s2_first ? clean_buf : writing_buf;
    s3_buf[1]  <= clean_buf;
    s3_blk_rmw <= s2_blk_rmw;
    s3_qm      <= s2_qm;
    blk_buf    <= s3_buf;
    blk_rmw    <= s3_blk_rmw;
  end

  assign block_taken = s3_first | s3_second;

  // REPETITION AHEAD
  // The write schedule starts its input hold from this, since a block is
  // announced long before its first value is in flight.
  assign rmw_in_flight = (s2_valid & (s2_blk_rmw[0] | (s2_second & s2_blk_rmw[1])))
                       | (s3_valid & (s3_blk_rmw[0] | (s3_second & s3_blk_rmw[1])));

  // READY
  // Beats not yet counted in the stage 1 state: stage 1, the input register
  // and the beat that may be accepted now. The checks look that far ahead, and
  // with none in flight they are exact, so a group's tail is never held for a
  // descriptor that has not been written.
  // Without a clean buffer the input stops behind the first beat that can
  // reach the block's end. Stage 1 cuts that beat at the end where it has to,
  // and the rest waits in the input register until a buffer is clean, so the
  // block's last values never wait for a free.
  // Where the open block or the next one repeats, the input stops there as
  // well, since stage 1 cuts every such beat at the block's end. A narrow
  // repeating block takes a beat only while no other is between the input
  // and stage 1, so that stage 0 sees the block's state when it cuts a pass.
  logic [1:0]  uncounted;
  logic [2:0]  in_flight;      // uncounted beats and a remainder on its way
  logic [3:0]  remain_within;  // remain at most u beats of values, u = 0 to 3
  logic [4:0]  remain_below;   // remain below u + 1 beats of values, u = 0 to 4
  logic        ready_base;
  logic        group_possible;
  logic        block_possible;
  logic        repeat_end;
  logic        narrow_ahead;

  assign uncounted = 2'(s1_valid) + 2'(s0_valid) + 2'(in_ready);
  assign in_flight = 3'(s1_valid) + 3'(s0_valid) + 3'(in_ready) + 3'(replay);

  // Compares with constants only, so that they settle while uncounted does.
  for (genvar u = 0; u < 4; u++) begin : g_reach
    assign remain_within[u] = s1_remain <= 16'(u * LANES);
  end

  for (genvar u = 0; u < 5; u++) begin : g_below
    assign remain_below[u] = s1_remain < 16'((u + 1) * LANES);
  end

  assign group_possible = s1_done | (s1_last & remain_within[uncounted]);
  assign block_possible = s1_fresh | group_possible | remain_within[uncounted];
  assign repeat_end     = s1_pair_rmw & !s1_done & !s1_last & remain_within[uncounted];
  assign narrow_ahead   = (!s1_done & (s1_narrow | (s1_narrow_next & !s1_last & remain_below[in_flight])))
                        | (next_ready & next_rmw_first & next_narrow & (s1_done | (s1_last & remain_below[in_flight])));

  assign ready_base   = run & !ws_hold & !bank_add_wait;
  assign resume       = ready_base;
  assign resume_clean = ready_base & clean_valid;
  assign ready_next   = ready_base & !keep & !keep_waiting
                      & (clean_valid | !block_possible)
                      & !repeat_end
                      & !(narrow_ahead & (in_ready | s0_valid | replay))
                      & ((desc_valid & next_ready) | !group_possible);

  // LANE ORDER
  // Lanes hold the beat's values in rank order, slot 0 values below slot 1.
  always_ff @(posedge clk) begin
    if (!core_reset && early_valid) begin
      assert ((early_lane_valid & (early_lane_valid + 1'b1)) == '0);
      assert ((~early_lane_slot & (~early_lane_slot + 1'b1)) == '0);
    end
  end

  // ACTIVITY
  assign fe_busy = s0_valid | s1_valid | s2_valid | s3_valid | beat_valid | prep_busy;

endmodule
