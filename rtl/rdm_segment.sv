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
  output logic                     group_start,

  // stage 1
  output logic                     s1_valid,
  output logic [LANES-1:0][5:0]    s1_lane_soft,  // in rank order
  output logic                     s1_done,       // no group is open
  output logic                     s1_fresh,      // the block has no value yet
  output logic                     s1_last,       // last block of the group
  output logic [15:0]              s1_remain,     // values left in the block
  output logic                     gold_load,
  output logic                     gold_step,
  output logic [CW-1:0]            gold_offset,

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

  // STAGE 0 PREFIX
  localparam int GROUPS = (LANES + 3) / 4;

  logic [GROUPS-1:0][GW-1:0] shift;
  logic [CW-1:0]             count;

  rdm_prefix #(
    .LANES (LANES),
    .CW    (CW),
    .GW    (GW)
  ) u_prefix (
    .group_empty (in_group_empty),
    .shift       (shift),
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
  logic [LANES-1:0]          s1_lane_valid;  // packed in each group
  logic [GROUPS-1:0][GW-1:0] s1_shift;       // empty lanes below each group, the shift to rank order
  logic [LANES-1:0][5:0]     s1_soft;
  logic [CW-1:0]             s1_count;
  logic [2:0]                s1_row;         // row i of the beat's first value
  logic [3:0]                s1_block;
  logic                      s1_short;       // slot 0 block takes E_short
  logic                      s1_next_short;  // slot 1 block takes E_short
  logic                      s1_remain_small; // the block ends within a beat's reach

  // OFFSET LOOP
  logic            crossing;
  logic [CW-1:0]   spill;            // values of the next block in the beat
  logic [2:0]      advance_row;
  logic [2:0]      spill_row;
  logic [15:0]     following_len;
  logic [CW:0]     gold_sum;

  logic            after_done;
  logic            after_fresh;
  logic [15:0]     after_remain;
  logic [2:0]      after_row;
  logic [3:0]      after_block;
  logic            after_new_block;
  logic            after_remain_small;
  logic            later_short;      // the block after the next one takes E_short
  logic            remain_near;      // remain - count stays below 2^CW

  assign later_short = {1'b0, s1_block} + 5'd2 < current_short_count;
  assign remain_near = (s1_remain[15:CW+1] == '0) && (s1_remain[CW:0] < (CW+1)'(1 << CW) + (CW+1)'(s1_count));

  assign s1_last       = s1_block == current_blocks_m1;
  assign crossing      = s1_remain_small & (s1_count >= s1_remain[CW-1:0]);
  assign spill         = s1_count - s1_remain[CW-1:0];
  assign advance_row   = row_of(TW'(s1_row) + TW'(s1_count), current_qm);
  assign spill_row     = row_of(TW'(spill), current_qm);
  assign following_len = s1_next_short ? current_e_short : current_e_long;
  assign gold_sum      = {1'b0, gold_offset} + {1'b0, s1_count};

  // Both new remains are formed apart from the crossing test. Each takes at
  // most 2^CW, so only its low bits are summed and the high part picks itself
  // or its decrement.
  logic [CW:0]    remain_low;
  logic [CW:0]    following_low;
  logic [15:0]    remain_less;       // remain less count
  logic [15:0]    following_less;    // following length less spill
  logic [15-CW:0] remain_high_less;
  logic [15-CW:0] following_high_less;

  assign remain_low          = {1'b0, s1_remain[CW-1:0]} - {1'b0, s1_count};
  assign remain_high_less    = s1_remain[15:CW] - 1'b1;
  assign remain_less         = {remain_low[CW] ? remain_high_less : s1_remain[15:CW], remain_low[CW-1:0]};
  assign following_low       = {1'b0, following_len[CW-1:0]} - {1'b0, spill};
  assign following_high_less = following_len[15:CW] - 1'b1;
  assign following_less      = {following_low[CW] ? following_high_less : following_len[15:CW], following_low[CW-1:0]};

  always_comb begin
    after_done        = s1_done;
    after_fresh       = s1_fresh;
    after_remain      = s1_remain;
    after_row         = s1_row;
    after_block       = s1_block;
    after_new_block   = 1'b0;
    after_remain_small = s1_remain_small;
    if (!s1_done && s1_count != '0) begin
      if (!crossing) begin
        after_remain_small = remain_near;
        after_fresh       = 1'b0;
        after_remain      = remain_less;
        after_row         = advance_row;
      end else if (s1_last) begin
        after_done = 1'b1;
      end else begin
        // E is at least 256, so a block that starts here is far from its end.
        after_remain_small = 1'b0;
        after_fresh       = spill == '0;
        after_remain      = following_less;
        after_row         = spill_row;
        after_block       = s1_block + 4'd1;
        after_new_block   = 1'b1;
      end
    end
  end

  assign group_start = in_beat & (in_lane_valid != '0) & after_done;
  assign gold_load   = group_start;
  assign gold_step   = !group_start & (gold_sum >= (CW+1)'(LANES));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s1_valid       <= 1'b0;
      s1_lane_valid  <= '0;
      s1_count       <= '0;
      s1_done        <= 1'b1;
      s1_fresh       <= 1'b0;
      s1_short       <= 1'b0;
      s1_next_short  <= 1'b0;
    end else begin
      s1_valid      <= in_beat;
      s1_lane_valid <= pack_valid[2];
      s1_count      <= count;
      if (group_start) begin
        s1_done        <= 1'b0;
        s1_fresh       <= 1'b1;
        s1_short       <= next_short_count != 5'd0;
        s1_next_short  <= next_short_count > 5'd1;
      end else begin
        s1_done        <= after_done;
        s1_fresh       <= after_fresh;
        if (after_new_block) begin
          s1_short      <= s1_next_short;
          s1_next_short <= later_short;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    s1_shift          <= shift;
    s1_soft           <= pack_soft[2];
    if (group_start) begin
      s1_remain       <= next_first_len;
      s1_remain_small <= next_first_len < 16'(1 << CW);
      s1_row          <= '0;
      s1_block        <= '0;
      gold_offset     <= '0;
    end else begin
      s1_remain       <= after_remain;
      s1_remain_small <= after_remain_small;
      s1_row          <= after_row;
      s1_block        <= after_block;
      gold_offset     <= gold_step ? CW'(gold_sum - (CW+1)'(LANES)) : gold_sum[CW-1:0];
    end
  end

  // COMPACTION BY RANK
  // A value moves down by its group's shift, one bit of it a level, lowest bit
  // first. Moving values keep their order at every level, so no two meet in a
  // lane.
  localparam int LEVELS = $clog2(LANES);

  logic [LEVELS-1:0][LANES-1:0]         move_valid;
  logic [LEVELS-1:0][LANES-1:0][GW-1:0] move_gap;
  logic [LEVELS:0][LANES-1:0][5:0]      move_soft;

  for (genvar l = 0; l < LANES; l++) begin : g_compact
    assign move_valid[0][l] = s1_lane_valid[l];
    assign move_gap[0][l]   = s1_shift[l / 4];
    assign move_soft[0][l]  = s1_soft[l];
    for (genvar k = 0; k < LEVELS; k++) begin : g_level
      if (l + (1 << k) < LANES) begin : g_take
        logic take;
        assign take              = move_valid[k][l + (1 << k)] & move_gap[k][l + (1 << k)][k];
        assign move_soft[k+1][l] = take ? move_soft[k][l + (1 << k)] : move_soft[k][l];
        if (k + 1 < LEVELS) begin : g_next
          assign move_valid[k+1][l] = take | (move_valid[k][l] & !move_gap[k][l][k]);
          assign move_gap[k+1][l]   = take ? move_gap[k][l + (1 << k)] : move_gap[k][l];
        end
      end else begin : g_keep
        assign move_soft[k+1][l] = move_soft[k][l];
        if (k + 1 < LEVELS) begin : g_next
          assign move_valid[k+1][l] = move_valid[k][l] & !move_gap[k][l][k];
          assign move_gap[k+1][l]   = move_gap[k][l];
        end
      end
    end
  end

  assign s1_lane_soft = move_soft[LEVELS];

  // LANE FLAGS
  // From here on lane m holds the beat's m-th value.
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_slot;
  logic [2:0]       first_row;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_valid[l] = CW'(l) < s1_count;
      lane_slot[l]  = s1_remain_small & (CW'(l) >= s1_remain[CW-1:0]);
    end
  end

  assign first_row = lane_slot[0] ? row_of(TW'(CW'(0) - s1_remain[CW-1:0]), current_qm)
                                  : row_of(TW'(s1_row), current_qm);

  // STAGE 2 REGISTERS
  logic beat_holds;

  assign beat_holds = s1_valid & (s1_count != '0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s2_valid      <= 1'b0;
      s2_lane_valid <= '0;
      s2_second     <= 1'b0;
      s2_first      <= 1'b0;
      s2_last       <= 1'b0;
    end else begin
      s2_valid      <= beat_holds;
      s2_lane_valid <= lane_valid;
      s2_second     <= beat_holds & crossing & (spill != '0) & !s1_last;
      s2_first      <= beat_holds & s1_fresh;
      s2_last       <= beat_holds & crossing;
    end
  end

  always_ff @(posedge clk) begin
    s2_lane_slot    <= lane_slot;
    s2_first_row    <= first_row;
    s2_blk_rmw[0]   <= s1_short ? current_rmw_short : current_rmw_long;
    s2_blk_rmw[1]   <= s1_next_short ? current_rmw_short : current_rmw_long;
    s2_first_index  <= s1_fresh ? s1_block : s1_block + 4'd1;
  end

endmodule
