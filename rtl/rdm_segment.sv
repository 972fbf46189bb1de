// Running offset, code-block segmentation and lane order of each beat.
module rdm_segment #(
  parameter int LANES = 32,
  parameter int CW    = $clog2(LANES + 1),
  parameter int TW    = $clog2(LANES + 7),
  parameter int GW    = $clog2(LANES)
) (
  input  logic                     clk,
  input  logic                     core_reset,

  // input register
  input  logic                     in_beat,
  input  logic [LANES-1:0]         in_lane_valid,
  input  logic [LANES-1:0][1:0]    in_local_gap,    // empty lanes below, within the group of four
  input  logic [(LANES+3)/4-1:0][2:0] in_group_empty,
  input  logic [6*LANES-1:0]       in_soft,

  // groups
  input  logic [15:0]              next_first_len,
  input  logic [4:0]               next_short_count,
  input  logic [3:0]               current_blocks_m1,
  input  logic [4:0]               current_short_count,
  input  logic [15:0]              current_e_short,
  input  logic [15:0]              current_e_long,
  input  logic [1:0]               current_qm,
  input  logic                     current_rmw_short,
  input  logic                     current_rmw_long,
  input  logic                     current_narrow,
  input  logic [5:0]               current_pass_limit,
  input  logic                     next_rmw_first,
  input  logic [5:0]               next_pass_limit,
  input  logic                     clean_valid,
  output logic                     group_start,

  // stage 1
  output logic                     s1_valid,
  output logic [LANES-1:0][5:0]    s1_lane_soft,  // in rank order
  output logic                     s1_done,       // no group is open
  output logic                     s1_fresh,      // the block has no value yet
  output logic                     s1_last,       // last block of the group
  output logic [15:0]              s1_remain,     // values left in the block
  output logic                     gold_load,     // the beat is the first of its group
  output logic                     gold_step,
  output logic [CW-1:0]            gold_offset,
  output logic                     keep,          // the rest of the beat waits in the input register
  output logic                     keep_clean,    // and needs a clean buffer
  output logic [LANES-1:0]         keep_lane_valid, // input lanes of the values past the cut
  output logic                     s1_pair_rmw,   // the open block or the one after it repeats
  output logic                     s1_narrow,     // the open block is taken in passes
  output logic                     s1_narrow_next,

  // stage 2
  output logic                     s2_valid,
  output logic [LANES-1:0]         s2_lane_valid,
  output logic [LANES-1:0]         s2_lane_slot,
  output logic [2:0]               s2_first_row,    // row i of lane 0
  output logic                     s2_second,       // slot 1 holds the first values of a block
  output logic                     s2_first,        // slot 0 holds the first value of its block
  output logic                     s2_last,         // slot 0 holds the last value of its block
  output logic [1:0]               s2_blk_rmw,
  output logic [3:0]               s2_first_index
);

  // SMALL VALUES MODULO QM
  function automatic logic [2:0] row_of(input logic [TW-1:0] value, input logic [1:0] qm);
    case (qm)
      2'd0:    row_of = {2'd0, value[0]};
      2'd1:    row_of = {1'b0, value[1:0]};
      2'd2:    row_of = 3'(value - (value / TW'(6)) * TW'(6));
      default: row_of = value[2:0];
    endcase
  endfunction

  // Sums and differences of two rows, each below Qm
  function automatic logic [2:0] add_rows(input logic [2:0] a, input logic [2:0] b, input logic [1:0] qm);
    logic [3:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    case (qm)
      2'd0:    add_rows = {2'd0, sum[0]};
      2'd1:    add_rows = {1'b0, sum[1:0]};
      2'd2:    add_rows = (sum >= 4'd6) ? 3'(sum - 4'd6) : sum[2:0];
      default: add_rows = sum[2:0];
    endcase
  endfunction

  function automatic logic [2:0] sub_rows(input logic [2:0] a, input logic [2:0] b, input logic [1:0] qm);
    logic [3:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    case (qm)
      2'd0:    sub_rows = {2'd0, difference[0]};
      2'd1:    sub_rows = {1'b0, difference[1:0]};
      2'd2:    sub_rows = difference[3] ? 3'(difference + 4'd6) : difference[2:0];
      default: sub_rows = difference[2:0];
    endcase
  endfunction

  // STAGE 0 PREFIX
  localparam int GROUPS = (LANES + 3) / 4;
  localparam int SPLIT  = 3;
  localparam int HW     = 16 - CW;

  logic [GROUPS-1:0][GW-1:0]       shift;
  logic [GROUPS-1:0][GW-SPLIT-1:0] shift_add;
  logic [GROUPS-1:0]               shift_carry;
  logic [CW-1:0]             count;

  rdm_prefix #(
    .LANES (LANES),
    .CW    (CW),
    .GW    (GW),
    .SPLIT (SPLIT)
  ) u_prefix (
    .group_empty (in_group_empty),
    .shift       (shift),
    .shift_add   (shift_add),
    .shift_carry (shift_carry),
    .count       (count)
  );

  // COMPACTION IN GROUPS OF FOUR
  // Values move down by their local gap, which keeps them inside their group,
  // so each group ends with its values packed from its lowest lane up.
  logic [2:0][LANES-1:0]      pack_valid;
  logic [1:0][LANES-1:0][1:0] pack_gap;
  logic [2:0][LANES-1:0][5:0] pack_soft;

  for (genvar l = 0; l < LANES; l++) begin : g_pack
    assign pack_valid[0][l] = in_lane_valid[l];
    assign pack_gap[0][l]   = in_local_gap[l];
    assign pack_soft[0][l]  = in_soft[6*l +: 6];
    for (genvar k = 0; k < 2; k++) begin : g_level
      if (l + (1 << k) < LANES) begin : g_take
        logic take;
        assign take              = pack_valid[k][l + (1 << k)] & pack_gap[k][l + (1 << k)][k];
        assign pack_soft[k+1][l] = take ? pack_soft[k][l + (1 << k)] : pack_soft[k][l];
        assign pack_valid[k+1][l] = take | (pack_valid[k][l] & !pack_gap[k][l][k]);
        if (k == 0) begin : g_next
          assign pack_gap[1][l] = take ? pack_gap[0][l + 1] : pack_gap[0][l];
        end
      end else begin : g_keep
        assign pack_soft[k+1][l]  = pack_soft[k][l];
        assign pack_valid[k+1][l] = pack_valid[k][l] & !pack_gap[k][l][k];
        if (k == 0) begin : g_next
          assign pack_gap[1][l] = pack_gap[0][l];
        end
      end
    end
  end

  // STAGE 1 REGISTERS
  // The count, the remain, the valid and the flags that the ready logic reads
  // have copies of their own, so that the offset loop, the lane flags and the
  // ready logic each drive short wires.
  logic [LANES-1:0]          s1_lane_valid;  // packed in each group
  logic [GROUPS-1:0][GW-1:0] s1_shift;       // empty lanes below each group, the shift to rank order
  logic [GROUPS-1:0][GW-SPLIT-1:0] s1_shift_add; // still to be added from bit SPLIT up
  logic [GROUPS-1:0]         s1_shift_carry;
  logic [LANES-1:0][5:0]     s1_soft;
  logic [CW-1:0]             s1_count;       // lane flags
  logic [CW-1:0]             beat_count;     // offset loop
  logic [CW-1:0]             window_count;   // Gold window
  logic                      stage_valid;
  logic [2:0]                s1_row;         // row i of the beat's first value
  logic [3:0]                s1_block;
  logic                      s1_short;       // slot 0 block takes E_short
  logic                      s1_next_short;  // slot 1 block takes E_short
  logic [15:0]               remain;         // values left in the block
  logic [HW-1:0]             remain_high_less; // remain[15:CW] less one
  logic                      remain_small;   // the block ends within a beat's reach
  logic [CW-1:0]             slot_remain;    // remain[CW-1:0] and remain_small for the lane flags
  logic                      slot_small;
  logic                      group_done;
  logic                      block_fresh;
  logic                      block_last;
  logic [15:0]               following_len;  // length of the next block, a cycle behind
  logic [HW-1:0]             following_high_less;
  logic                      spill_allowed;  // a buffer was clean as the beat entered stage 1
  logic                      narrow_keep;    // the beat was cut at its pass limit

  // PASSES OF A NARROW REPEATING BLOCK
  // Where a repeating block has a jump length below 16, one row can cross
  // both jumps in a beat, while the decode has windows for two runs past a
  // row's second. Such a block is taken in passes that give each row at most
  // the shorter jump length of values, and the rest of the beat waits in the
  // input register. The input takes a beat of such a block only while stage 1
  // is empty, so the state read here is that of the beat's own block.
  logic          open_rmw;       // the open block repeats
  logic          after_rmw;      // the block after it repeats
  logic          pass_rmw;
  logic [5:0]    pass_limit;
  logic          pass_cut;
  logic [CW-1:0] pass_count;

  assign open_rmw    = s1_short ? current_rmw_short : current_rmw_long;
  assign after_rmw   = s1_next_short ? current_rmw_short : current_rmw_long;
  assign pass_rmw    = group_done ? next_rmw_first : open_rmw;
  assign pass_limit  = group_done ? next_pass_limit : current_pass_limit;
  assign pass_cut    = in_beat & !stage_valid & pass_rmw & ({1'b0, count} > 7'(pass_limit));
  assign pass_count  = pass_cut ? CW'(pass_limit) : count;

  assign s1_pair_rmw    = open_rmw | after_rmw;
  assign s1_narrow      = open_rmw & current_narrow;
  assign s1_narrow_next = after_rmw & current_narrow;

  // OFFSET LOOP
  logic            active;
  logic            crossing;
  logic [CW-1:0]   spill;            // values of the next block in the beat
  logic [2:0]      count_row;        // beat count modulo Qm
  logic [2:0]      remain_row;       // remain[CW-1:0] modulo Qm
  logic [2:0]      advance_row;
  logic [2:0]      spill_row;
  logic [CW:0]     gold_sum;

  logic            cut_at_end;       // a beat that reaches the block's end stops there

  logic            after_done;
  logic            after_fresh;
  logic [15:0]     after_remain;
  logic [HW-1:0]   after_high_less;
  logic [2:0]      after_row;
  logic [3:0]      after_block;
  logic            after_new_block;
  logic            after_small;
  logic            later_short;      // the block after the next one takes E_short
  logic            remain_near;      // remain - count stays below 2^CW

  // Both rows are formed from the count and the remain modulo Qm, which come
  // straight from registers, so no sum reaches the row in series.
  assign active        = !group_done && beat_count != '0;
  assign cut_at_end    = !spill_allowed | open_rmw | after_rmw;
  assign crossing      = remain_small & (beat_count >= remain[CW-1:0]);
  assign spill         = beat_count - remain[CW-1:0];
  assign later_short   = {1'b0, s1_block} + 5'd2 < current_short_count;
  assign remain_near   = (remain[15:CW+1] == '0) && (remain[CW:0] < (CW+1)'(1 << CW) + (CW+1)'(beat_count));
  assign count_row     = row_of(TW'(beat_count), current_qm);
  assign remain_row    = row_of(TW'(remain[CW-1:0]), current_qm);
  assign advance_row   = add_rows(s1_row, count_row, current_qm);
  assign spill_row     = sub_rows(count_row, remain_row, current_qm);

  // Both new remains take at most 2^CW from their length, so only the low bits
  // are summed. The high part then picks itself or its registered decrement,
  // and the decrement that follows picks the same way from values formed
  // ahead. Those are kept nets, because synthesis would otherwise fold each
  // choice into a decrement that waits for the late borrow.
  logic [CW:0]     remain_low;
  logic [CW:0]     following_low;
  logic [15:0]     remain_less;       // remain less count
  logic [15:0]     following_less;    // following length less spill
  (* keep *) logic [HW-1:0] remain_high_twice;     // remain[15:CW] less two
  (* keep *) logic [HW-1:0] following_high_twice;
  logic [HW-1:0]   following_next;        // following length of this cycle, high part

  assign remain_low           = {1'b0, remain[CW-1:0]} - {1'b0, beat_count};
  assign remain_less          = {remain_low[CW] ? remain_high_less : remain[15:CW], remain_low[CW-1:0]};
  assign following_low        = {1'b0, following_len[CW-1:0]} - {1'b0, spill};
  assign following_less       = {following_low[CW] ? following_high_less : following_len[15:CW], following_low[CW-1:0]};
  assign remain_high_twice    = remain_high_less - 1'b1;
  assign following_high_twice = following_high_less - 1'b1;
  assign following_next       = s1_next_short ? current_e_short[15:CW] : current_e_long[15:CW];

  always_comb begin
    after_done      = group_done;
    after_fresh     = block_fresh;
    after_remain    = remain;
    after_high_less = remain_high_less;
    after_row       = s1_row;
    after_block     = s1_block;
    after_new_block = 1'b0;
    after_small     = remain_small;
    if (active) begin
      if (!crossing) begin
        after_small     = remain_near;
        after_fresh     = 1'b0;
        after_remain    = remain_less;
        after_high_less = remain_low[CW] ? remain_high_twice : remain_high_less;
        after_row       = advance_row;
      end else if (block_last) begin
        after_done = 1'b1;
      end else if (!cut_at_end) begin
        // E is at least 256, so a block that starts here is far from its end.
        after_small     = 1'b0;
        after_fresh     = spill == '0;
        after_remain    = following_less;
        after_high_less = following_low[CW] ? following_high_twice : following_high_less;
        after_row       = spill_row;
        after_block     = s1_block + 4'd1;
        after_new_block = 1'b1;
      end else begin
        // The values past the end wait in the input register, so the next
        // block opens with none counted.
        after_small     = 1'b0;
        after_fresh     = 1'b1;
        after_remain    = following_len;
        after_high_less = following_high_less;
        after_row       = 3'd0;
        after_block     = s1_block + 4'd1;
        after_new_block = 1'b1;
      end
    end
  end

  assign group_start = in_beat & (in_lane_valid != '0) & after_done;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s1_valid       <= 1'b0;
      stage_valid    <= 1'b0;
      s1_lane_valid  <= '0;
      s1_count       <= '0;
      beat_count     <= '0;
      window_count   <= '0;
      s1_done        <= 1'b1;
      group_done     <= 1'b1;
      s1_fresh       <= 1'b0;
      block_fresh    <= 1'b0;
      s1_short       <= 1'b0;
      s1_next_short  <= 1'b0;
      gold_load      <= 1'b0;
      spill_allowed  <= 1'b1;
      narrow_keep    <= 1'b0;
    end else begin
      s1_valid      <= in_beat;
      stage_valid   <= in_beat;
      spill_allowed <= clean_valid;
      s1_lane_valid <= pack_valid[2];
      narrow_keep   <= pass_cut;
      s1_count      <= pass_count;
      beat_count    <= pass_count;
      window_count  <= pass_count;
      gold_load     <= group_start;
      if (group_start) begin
        s1_done        <= 1'b0;
        group_done     <= 1'b0;
        s1_fresh       <= 1'b1;
        block_fresh    <= 1'b1;
        s1_short       <= next_short_count != 5'd0;
        s1_next_short  <= next_short_count > 5'd1;
      end else begin
        s1_done        <= after_done;
        group_done     <= after_done;
        s1_fresh       <= after_fresh;
        block_fresh    <= after_fresh;
        if (after_new_block) begin
          s1_short      <= s1_next_short;
          s1_next_short <= later_short;
        end
      end
    end
  end

  // The last-block flag is registered from compares formed ahead. After a
  // group start it compares with the old group's count of blocks for one
  // cycle, in which the first block is far from its end and the flag is not
  // used.
  logic block_last_now;
  logic block_last_next;

  assign block_last_now  = s1_block == current_blocks_m1;
  assign block_last_next = s1_block + 4'd1 == current_blocks_m1;

  always_ff @(posedge clk) begin
    s1_shift            <= shift;
    s1_shift_add        <= shift_add;
    s1_shift_carry      <= shift_carry;
    s1_soft             <= pack_soft[2];
    following_len       <= s1_next_short ? current_e_short : current_e_long;
    following_high_less <= following_next - 1'b1;
    if (group_start) begin
      remain           <= next_first_len;
      s1_remain        <= next_first_len;
      remain_high_less <= next_first_len[15:CW] - 1'b1;
      remain_small     <= next_first_len < 16'(1 << CW);
      slot_remain      <= next_first_len[CW-1:0];
      slot_small       <= next_first_len < 16'(1 << CW);
      s1_row           <= '0;
      s1_block         <= '0;
      block_last       <= 4'd0 == current_blocks_m1;
      s1_last          <= 4'd0 == current_blocks_m1;
    end else begin
      remain           <= after_remain;
      s1_remain        <= after_remain;
      remain_high_less <= after_high_less;
      remain_small     <= after_small;
      slot_remain      <= after_remain[CW-1:0];
      slot_small       <= after_small;
      s1_row           <= after_row;
      s1_block         <= after_block;
      block_last       <= after_new_block ? block_last_next : block_last_now;
      s1_last          <= after_new_block ? block_last_next : block_last_now;
    end
  end

  // GOLD WINDOW
  // The window takes the first beat of a group from its seed at offset 0, so
  // the offset is not reset at the group start. A beat that is cut at the
  // block's end moves the window by the values of the block alone.
  logic [CW-1:0] window_step;

  assign window_step = keep_clean ? slot_remain : window_count;
  assign gold_sum    = {1'b0, gold_load ? CW'(0) : gold_offset} + {1'b0, window_step};
  assign gold_step = gold_sum >= (CW+1)'(LANES);

  always_ff @(posedge clk) begin
    gold_offset <= gold_step ? CW'(gold_sum - (CW+1)'(LANES)) : gold_sum[CW-1:0];
  end

  // COMPACTION BY RANK
  // A value moves down by its group's shift, one bit of it a level, lowest bit
  // first. Moving values keep their order at every level, so no two meet in a
  // lane. Before level k a value of lane j sits at j less its shift modulo 2^k,
  // so the select of each level is decoded from the registered shifts alone,
  // instead of being passed along the levels.
  // The upper bits of the shifts of the last groups are completed here, in
  // time for the levels that read them.
  localparam int LEVELS = $clog2(LANES);

  logic [GROUPS-1:0][GW-1:0]       group_shift;
  logic [LEVELS-1:0][LANES-1:0]    move_take;
  logic [LEVELS:0][LANES-1:0][5:0] move_soft;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_shift[g] = {(GW-SPLIT)'(s1_shift[g][GW-1:SPLIT] + s1_shift_add[g] + (GW-SPLIT)'(s1_shift_carry[g])),
                        s1_shift[g][SPLIT-1:0]};
    end
  end

  always_comb begin
    for (int k = 0; k < LEVELS; k++) begin
      for (int l = 0; l < LANES; l++) begin
        move_take[k][l] = 1'b0;
        for (int j = l + (1 << k); j < l + (2 << k) && j < LANES; j++) begin
          if (group_shift[j / 4][k] && GW'(group_shift[j / 4] & GW'((1 << k) - 1)) == GW'(j - l - (1 << k))) begin
            move_take[k][l] = move_take[k][l] | s1_lane_valid[j];
          end
        end
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_compact
    assign move_soft[0][l] = s1_soft[l];
    for (genvar k = 0; k < LEVELS; k++) begin : g_level
      if (l + (1 << k) < LANES) begin : g_take
        assign move_soft[k+1][l] = move_take[k][l] ? move_soft[k][l + (1 << k)] : move_soft[k][l];
      end else begin : g_keep
        assign move_soft[k+1][l] = move_soft[k][l];
      end
    end
  end

  assign s1_lane_soft = move_soft[LEVELS];

  // LANE FLAGS
  // From here on lane m holds the beat's m-th value. The row of lane 0 is 0
  // when lane 0 opens a block, and the stored row otherwise.
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_slot;
  logic [2:0]       first_row;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_valid[l] = CW'(l) < s1_count;
      lane_slot[l]  = slot_small & (CW'(l) >= slot_remain);
    end
  end

  assign first_row = lane_slot[0] ? 3'd0 : s1_row;

  // REMAINDER OF A CUT BEAT
  // Without a clean buffer, or where either block repeats, a beat that ends a
  // block passes with the block's own values. The input register, which still
  // holds the beat's lane valids, keeps the lanes whose rank is at least the
  // cut. A lane's rank is the count of valid lanes below its group plus those
  // below it in the group.
  logic [CW-1:0] cut_point;

  assign keep_clean = cut_at_end & slot_small & (s1_count > slot_remain) & !s1_last & !s1_done;
  assign keep       = keep_clean | narrow_keep;
  assign cut_point  = keep_clean ? slot_remain : CW'(current_pass_limit);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [CW:0] below;
      below = (CW+1)'(4 * g);
      for (int k = 4 * g; k < 4 * g + 4 && k < LANES; k++) begin
        keep_lane_valid[k] = in_lane_valid[k] && below >= (CW+1)'(cut_point) + (CW+1)'(group_shift[g]);
        below = below + (CW+1)'(in_lane_valid[k]);
      end
    end
  end

  // STAGE 2 REGISTERS
  logic beat_holds;

  assign beat_holds = stage_valid & (beat_count != '0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s2_valid      <= 1'b0;
      s2_lane_valid <= '0;
      s2_second     <= 1'b0;
      s2_first      <= 1'b0;
      s2_last       <= 1'b0;
    end else begin
      s2_valid      <= beat_holds;
      s2_lane_valid <= lane_valid & ~(lane_slot & {LANES{cut_at_end}});
      s2_second     <= beat_holds & crossing & (spill != '0) & !block_last & !cut_at_end;
      s2_first      <= beat_holds & block_fresh;
      s2_last       <= beat_holds & crossing;
    end
  end

  // A repeating block never has more than its pass limit of values in a beat.
  always_ff @(posedge clk) begin
    if (!core_reset && beat_holds) begin
      assert (!(open_rmw && {1'b0, s1_count} > 7'(current_pass_limit)));
    end
  end

  always_ff @(posedge clk) begin
    s2_lane_slot    <= lane_slot;
    s2_first_row    <= first_row;
    s2_blk_rmw[0]   <= s1_short ? current_rmw_short : current_rmw_long;
    s2_blk_rmw[1]   <= s1_next_short ? current_rmw_short : current_rmw_long;
    s2_first_index  <= block_fresh ? s1_block : s1_block + 4'd1;
  end

endmodule
