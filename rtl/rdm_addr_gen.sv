// Row rooms and circular-buffer position of every lane.
module rdm_addr_gen #(
  parameter int LANES = 32,
  parameter int QW    = 5
) (
  input  logic                     clk,
  input  logic                     core_reset,

  // stage 1: row step of the beat entering stage 2
  input  logic                     s1_new_block,
  input  logic                     s1_new_group,  // the block is the first of its group
  input  logic [QW-1:0]            s1_column_step,
  input  logic                     s1_short,
  input  logic                     s1_next_short,
  input  logic [7:0][12:0]         current_room_short,
  input  logic [7:0][12:0]         current_room_long,
  input  logic [7:0][13:0]         current_fill_short,
  input  logic [7:0][13:0]         current_fill_long,
  input  logic [12:0]              current_nprime,
  input  logic [12:0]              current_fs,
  input  logic [12:0]              current_fcount,

  // stage 2 lanes
  input  logic [LANES-1:0]         s2_lane_valid,
  input  logic [LANES-1:0]         s2_lane_slot,
  input  logic [LANES-1:0][2:0]    s2_lane_row,
  input  logic [LANES-1:0][QW-1:0] s2_lane_column,
  input  logic [LANES-1:0][3:0]    s2_lane_col_low,
  input  logic [LANES-1:0][5:0]    s2_lane_soft,
  input  logic [LANES-1:0]         s2_lane_flip,

  // edge 4
  output logic [LANES-1:0]         lane_valid,
  output logic [LANES-1:0]         lane_slot,
  output logic [LANES-1:0][11:0]   lane_pos,
  output logic [LANES-1:0][7:0]    lane_value,
  output logic [LANES-1:0][2:0]    lane_row,
  output logic [LANES-1:0][3:0]    lane_col_low
);

  // ROW DISTANCES (EDGE 2)
  // For the compact index c of row i at the beat's first column, room is N' - c
  // (1 to N') and fill is fs - c. A lane of column j wraps when j >= room, and
  // lands past the filler range when j >= fill (unwrapped) or j >= room + fs
  // (wrapped). Both are stepped together, so the lanes only compare small
  // column numbers.
  logic [7:0][12:0] room;
  logic [7:0][12:0] lane_room;    // copy for the lanes, apart from the loop
  logic [7:0][13:0] fill;         // two's complement
  logic [7:0][12:0] next_room;
  logic [7:0][13:0] next_fill;

  // Each step takes at most 2^QW from a distance, so only the low QW bits are
  // summed and the high part picks itself or its decrement. A row wraps only
  // below 2^QW, so N' or fs then replaces the high part. At a group start the
  // distances are the block's own start values, with no step.
  localparam int RH = 13 - QW;    // high part of room
  localparam int FH = 14 - QW;    // high part of fill

  logic [RH-1:0] nprime_high_less;
  logic [FH-1:0] fs_high_less;

  // Valid from the cycle after a group start, the first in which a row can wrap.
  always_ff @(posedge clk) begin
    nprime_high_less <= current_nprime[12:QW] - 1'b1;
    fs_high_less     <= {1'b0, current_fs[12:QW]} - 1'b1;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      logic [12:0]   base;
      logic [13:0]   base_fill;
      logic [RH-1:0] base_high_less;
      logic [FH-1:0] fill_high_less;
      logic [QW:0]   low;             // base less step, two's complement
      logic [QW:0]   fill_low;
      logic [QW:0]   wrap_low;        // N' plus low
      logic [QW:0]   wrap_fill_low;   // fs plus low
      logic          wraps;
      logic [12:0]   room_step;
      logic [13:0]   fill_step;

      // A block that starts by a crossing takes next_room and next_fill.
      if (s1_new_block) begin
        base           = next_room[i];
        base_fill      = next_fill[i];
        base_high_less = next_room[i][12:QW] - 1'b1;
        fill_high_less = next_fill[i][13:QW] - 1'b1;
      end else begin
        base           = room[i];
        base_fill      = fill[i];
        base_high_less = room[i][12:QW] - 1'b1;
        fill_high_less = fill[i][13:QW] - 1'b1;
      end

      low           = {1'b0, base[QW-1:0]} - {1'b0, s1_column_step};
      fill_low      = {1'b0, base_fill[QW-1:0]} - {1'b0, s1_column_step};
      wrap_low      = {1'b0, current_nprime[QW-1:0]} + low;
      wrap_fill_low = {1'b0, current_fs[QW-1:0]} + low;
      wraps         = (base[12:QW] == '0) && (low[QW] || low[QW-1:0] == '0);

      if (wraps) begin
        room_step = {wrap_low[QW] ? nprime_high_less : current_nprime[12:QW], wrap_low[QW-1:0]};
        fill_step = {wrap_fill_low[QW] ? fs_high_less : {1'b0, current_fs[12:QW]}, wrap_fill_low[QW-1:0]};
      end else begin
        room_step = {low[QW] ? base_high_less : base[12:QW], low[QW-1:0]};
        fill_step = {fill_low[QW] ? fill_high_less : base_fill[13:QW], fill_low[QW-1:0]};
      end

      if (s1_new_group) begin
        room[i]      <= s1_short ? current_room_short[i] : current_room_long[i];
        lane_room[i] <= s1_short ? current_room_short[i] : current_room_long[i];
        fill[i]      <= s1_short ? current_fill_short[i] : current_fill_long[i];
      end else begin
        room[i]      <= room_step;
        lane_room[i] <= room_step;
        fill[i]      <= fill_step;
      end
      next_room[i] <= s1_next_short ? current_room_short[i] : current_room_long[i];
      next_fill[i] <= s1_next_short ? current_fill_short[i] : current_fill_long[i];
    end
  end

  logic [12:0] s2_fs;

  always_ff @(posedge clk) begin
    s2_fs <= current_fs;
  end

  // ROW VIEWS
  // A lane needs a distance only as far as its column reaches: a distance at
  // or below zero passes every column, one of 2^QW or more passes none.
  typedef struct packed {
    logic          all;
    logic          none;
    logic [QW-1:0] low;
  } view_t;

  view_t [7:0] fill_view;
  view_t [7:0] wrap_view;        // of room + fs
  view_t [7:0] next_fill_view;
  view_t [7:0] next_wrap_view;

  function automatic view_t fill_of(input logic [13:0] distance);
    fill_of.all  = distance[13] || distance == '0;
    fill_of.none = !distance[13] && distance[12:QW] != '0;
    fill_of.low  = distance[QW-1:0];
  endfunction

  function automatic view_t wrap_of(input logic [12:0] distance, input logic [12:0] fs);
    logic [QW:0] sum;
    sum          = {1'b0, distance[QW-1:0]} + {1'b0, fs[QW-1:0]};
    wrap_of.all  = 1'b0;
    wrap_of.none = distance[12:QW] != '0 || fs[12:QW] != '0 || sum[QW];
    wrap_of.low  = sum[QW-1:0];
  endfunction

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      fill_view[i]      = fill_of(fill[i]);
      wrap_view[i]      = wrap_of(lane_room[i], s2_fs);
      next_fill_view[i] = fill_of(next_fill[i]);
      next_wrap_view[i] = wrap_of(next_room[i], s2_fs);
    end
  end

  // POSITION OFFSETS
  // A lane's position is c - N' plus one of these, by its wrap and filler flags.
  logic [12:0] s2_offset_plain;    // N'
  logic [12:0] s2_offset_fill;     // N' + F
  logic [12:0] s2_fcount;
  logic [12:0] s3_offset_plain;
  logic [12:0] s3_offset_fill;
  logic [12:0] s3_fcount;

  always_ff @(posedge clk) begin
    s2_offset_plain <= current_nprime;
    s2_offset_fill  <= current_nprime + current_fcount;
    s2_fcount       <= current_fcount;
    s3_offset_plain <= s2_offset_plain;
    s3_offset_fill  <= s2_offset_fill;
    s3_fcount       <= s2_fcount;
  end

  // LANE FLAGS (EDGE 3)
  logic [LANES-1:0]         s3_lane_valid;
  logic [LANES-1:0]         s3_lane_slot;
  logic [LANES-1:0][3:0]    s3_offset;      // one-hot: plain, fill, wrap, wrap and fill
  logic [LANES-1:0][11:0]   s3_base;        // column less room, c - N'
  logic [LANES-1:0][7:0]    s3_lane_value;
  logic [LANES-1:0][2:0]    s3_lane_row;
  logic [LANES-1:0][3:0]    s3_lane_col_low;

  function automatic logic passes(input view_t view, input logic [QW-1:0] column);
    passes = view.all || (!view.none && column >= view.low);
  endfunction

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s3_lane_valid <= '0;
    end else begin
      s3_lane_valid <= s2_lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic [12:0]    row_room;
      view_t          row_fill;
      view_t          row_wrap;
      logic           wraps;
      logic           wrap_fill;
      logic           plain_fill;
      logic [QW:0]    low;
      logic [11-QW:0] high;
      if (s2_lane_slot[l]) begin
        row_room = next_room[s2_lane_row[l]];
        row_fill = next_fill_view[s2_lane_row[l]];
        row_wrap = next_wrap_view[s2_lane_row[l]];
      end else begin
        row_room = lane_room[s2_lane_row[l]];
        row_fill = fill_view[s2_lane_row[l]];
        row_wrap = wrap_view[s2_lane_row[l]];
      end
      wraps      = row_room[12:QW] == '0 && s2_lane_column[l] >= row_room[QW-1:0];
      wrap_fill  = passes(row_wrap, s2_lane_column[l]);
      plain_fill = passes(row_fill, s2_lane_column[l]);
      s3_offset[l] <= {wraps & wrap_fill, wraps & !wrap_fill, !wraps & plain_fill, !wraps & !plain_fill};

      // The high part of column less room is the negated room, less the borrow.
      low        = {1'b0, s2_lane_column[l]} - {1'b0, row_room[QW-1:0]};
      high       = ~row_room[11:QW];
      s3_base[l] <= {low[QW] ? high : high + 1'b1, low[QW-1:0]};
      s3_lane_value[l] <= {{2{s2_lane_soft[l][5] ^ s2_lane_flip[l]}}, s2_lane_soft[l] ^ {6{s2_lane_flip[l]}}}
                          + 8'(s2_lane_flip[l]);
    end
    s3_lane_slot    <= s2_lane_slot;
    s3_lane_row     <= s2_lane_row;
    s3_lane_col_low <= s2_lane_col_low;
  end

  // POSITION (EDGE 4)
  always_ff @(posedge clk) begin
    if (core_reset) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= s3_lane_valid;
    end
  end

  // The sum is split in halves, the upper one formed with and without the carry.
  localparam int PL = 6;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic [11:0]    offset;
      logic [PL:0]    sum_low;
      logic [11-PL:0] sum_high;
      logic [11-PL:0] sum_high_carry;
      offset = ({12{s3_offset[l][0]}} & s3_offset_plain[11:0])
             | ({12{s3_offset[l][1]}} & s3_offset_fill[11:0])
             | ({12{s3_offset[l][3]}} & s3_fcount[11:0]);
      sum_low        = {1'b0, s3_base[l][PL-1:0]} + {1'b0, offset[PL-1:0]};
      sum_high       = s3_base[l][11:PL] + offset[11:PL];
      sum_high_carry = s3_base[l][11:PL] + offset[11:PL] + 1'b1;
      lane_pos[l]   <= {sum_low[PL] ? sum_high_carry : sum_high, sum_low[PL-1:0]};
    end
    lane_slot    <= s3_lane_slot;
    lane_value   <= s3_lane_value;
    lane_row     <= s3_lane_row;
    lane_col_low <= s3_lane_col_low;
  end

endmodule
