// Write schedule: stream slots, bank rotation and the eight-way bank arbitration.
module rdm_write_sched #(
  parameter int LANES   = 32,
  parameter int SPILL   = 4,      // spill entries a stream
  parameter int APPENDS = 3       // spill entries a stream takes at one edge
) (
  input  logic                    clk,
  input  logic                    clk_front,       // front-end branch, for the registers of edge 4
  input  logic                    core_reset,

  // FRONT END (EDGE 3)
  input  logic                    early_valid,
  input  logic [LANES-1:0]        early_lane_valid,
  input  logic [LANES-1:0]        early_lane_slot,
  input  logic [2:0]              early_first_row, // row i of lane 0
  input  logic [1:0]              early_blk_valid,
  input  logic [1:0][1:0]         early_blk_buf,
  input  logic [1:0]              early_qm,
  input  logic [1:0]              early_blk_rmw,
  input  logic [1:0]              early_blk_first,

  // FRONT END (EDGE 4)
  input  logic                    beat_valid,
  input  logic [LANES-1:0][7:0]   lane_value,
  input  logic [1:0]              blk_valid,
  input  logic [1:0][1:0]         blk_buf,
  input  logic [1:0]              blk_rmw,
  input  logic [1:0]              blk_first,
  input  logic [1:0]              blk_last,

  input  logic                    next_valid,
  input  logic [1:0]              next_qm,
  input  logic                    next_rmw,
  input  logic [15:0]             next_len,
  input  logic [12:0]             next_ncb,
  input  logic [12:0]             next_fs,
  input  logic [12:0]             next_fcount,
  input  logic [7:0][11:0]        next_row_start,
  input  logic                    next_toggle,     // flips at each new announcement
  input  logic                    rmw_in_flight,   // a beat past edge 2 holds repetition values

  output logic                    ws_hold,

  // BANKS
  output logic [31:0]             wr_valid,
  output logic [31:0][5:0]        wr_addr,
  output logic [31:0][7:0]        wr_byte_en,
  output logic [31:0][63:0]       wr_data,
  output logic [31:0]             wr_rmw,
  output logic [31:0][1:0]        wr_buf,
  input  logic [31:0]             wr_ready,

  output logic [3:0][4:0]         rot,
  output logic [3:0]              ws_pending,
  output logic                    ws_busy
);

  // ROTATION
  // A new block's row 0 head goes a few banks past the bank on which the previous block's row 0
  // would have ended without its wrap or filler skip, so every row carries on across the
  // boundary. The gap also keeps the new heads off the tails of the rows that lie past the wrap.
  // Where the rows of the two blocks are spaced differently, the last row is placed instead if
  // row 0's placement would leave its head nearer its own tail (both blocks of one Qm).
  logic [11:0] stage_start;        // first register stage, from the announcement
  logic [7:0]  stage_last_start;   // start of row Qm-1
  logic [1:0]  stage_qm;
  logic [12:0] stage_compact0;
  logic [12:0] stage_compact1;
  logic [12:0] stage_nprime;
  logic [4:0]  stage_gap;
  logic [12:0] filler_end;
  logic [12:0] compact0;
  logic [12:0] compact1;
  logic [4:0]  wrap_shift;
  logic [4:0]  gap;

  assign filler_end = next_fs + next_fcount;
  assign compact0   = ({1'b0, next_row_start[0]} >= filler_end) ? {1'b0, next_row_start[0]} - next_fcount
                                                                 : {1'b0, next_row_start[0]};
  assign compact1   = ({1'b0, next_row_start[1]} >= filler_end) ? {1'b0, next_row_start[1]} - next_fcount
                                                                 : {1'b0, next_row_start[1]};
  assign wrap_shift = 5'd0 - next_ncb[7:3];

  always_comb begin
    logic found;

    gap   = 5'd2;
    found = 1'b0;
    for (int g = 2; g < 12; g++) begin
      logic [4:0] candidate;
      logic       near;

      candidate = 5'(g);
      near      = 1'b0;
      for (int d = -1; d <= 1; d++) begin
        near = near | (candidate == 5'(d)) | (candidate == wrap_shift + 5'(d)) |
               (candidate == 5'd0 - wrap_shift + 5'(d));
      end
      if (!found && !near) begin
        gap   = candidate;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_start      <= '0;
      stage_last_start <= '0;
      stage_qm         <= '0;
      stage_compact0   <= '0;
      stage_compact1   <= '0;
      stage_nprime     <= '0;
      stage_gap        <= 5'd2;
    end else if (next_valid) begin
      stage_start      <= next_row_start[0];
      stage_last_start <= next_row_start[{next_qm, 1'b1}][7:0];
      stage_qm         <= next_qm;
      stage_compact0   <= compact0;
      stage_compact1   <= compact1;
      stage_nprime     <= next_ncb - next_fcount;
      stage_gap        <= gap;
    end
  end

  logic [7:0] spacing;
  logic [7:0] virtual_tail;
  logic [7:0] last_virtual_tail;
  logic [4:0] announce_start;     // row 0 first word, low bits
  logic [4:0] announce_tail;      // row 0 last word without wrap, low bits
  logic [4:0] announce_last_start;
  logic [4:0] announce_last_tail;
  logic [1:0] announce_qm;
  logic [4:0] announce_gap;
  logic [4:0] tail_bank;
  logic [4:0] tail_last_bank;     // bank of the last row's last word without wrap
  logic [1:0] tail_qm;
  logic [4:0] rot_new;

  assign spacing           = (stage_compact1 > stage_compact0) ? stage_compact1[7:0] - stage_compact0[7:0]
                                                               : stage_compact1[7:0] - stage_compact0[7:0] + stage_nprime[7:0];
  assign virtual_tail      = stage_start[7:0] + spacing - 8'd1;
  assign last_virtual_tail = stage_last_start + spacing - 8'd1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      announce_start      <= '0;
      announce_tail       <= 5'd31;
      announce_last_start <= '0;
      announce_last_tail  <= 5'd31;
      announce_qm         <= 2'd3;
      announce_gap        <= 5'd2;
    end else begin
      announce_start      <= stage_start[7:3];
      announce_tail       <= virtual_tail[7:3];
      announce_last_start <= stage_last_start[7:3];
      announce_last_tail  <= last_virtual_tail[7:3];
      announce_qm         <= stage_qm;
      announce_gap        <= stage_gap;
    end
  end

  // anchor choice
  logic [4:0] first_offset;
  logic [4:0] last_offset;
  logic [4:0] drift;
  logic       use_last;

  assign first_offset = tail_bank - announce_start;
  assign last_offset  = tail_last_bank - announce_last_start;
  assign drift        = last_offset - first_offset;
  assign use_last     = (announce_qm == tail_qm) & (drift != 5'd0) & ~drift[4];
  assign rot_new      = (use_last ? last_offset : first_offset) + announce_gap;

  // The decode needs the new block's rotation at edge 3, a cycle before rot_new holds it, so it
  // takes the same choice from the first stage.
  logic [4:0] first_offset_next;
  logic [4:0] last_offset_next;
  logic [4:0] drift_next;
  logic       use_last_next;
  logic [4:0] rot_next;

  assign first_offset_next = tail_bank - stage_start[7:3];
  assign last_offset_next  = tail_last_bank - stage_last_start[7:3];
  assign drift_next        = last_offset_next - first_offset_next;
  assign use_last_next     = (stage_qm == tail_qm) & (drift_next != 5'd0) & ~drift_next[4];
  assign rot_next          = (use_last_next ? last_offset_next : first_offset_next) + stage_gap;

  // ANNOUNCED BLOCK
  // Row starts, jumps and row state of the announced block, for its first beat, and the jumps
  // of the block that holds slot 0 after that. Jump 0 is the filler skip and jump 1 the wrap. A
  // row's distance counts its values up to and including the next jump's source.
  logic [12:0]         filler_start;
  logic                filler_tail;         // fillers run to the end of the buffer
  logic                filler_jump;
  logic                both_jumps;
  logic [12:0]         announce_nprime;
  logic [7:0]          start_wrap;          // the first jump of the row is the wrap
  logic [7:0][12:0]    start_distance;
  logic [7:0][11:0]    stage_row_start;
  logic [7:0]          stage_row_wrap;
  logic [7:0][12:0]    stage_row_distance;
  logic [1:0][12:0]    stage_length;        // values from the landing of each jump to the next source
  logic                stage_both;
  logic [1:0][11:0]    stage_jump_to;
  logic [1:0][12:0]    current_length;
  logic                current_both;
  logic [1:0][11:0]    current_jump_to;

  assign filler_start    = next_fs;
  assign filler_tail     = (next_fcount != 13'd0) && (filler_end >= next_ncb);
  assign filler_jump     = (next_fcount != 13'd0) && (filler_start != 13'd0);
  assign both_jumps      = filler_jump & !filler_tail;
  assign announce_nprime = next_ncb - next_fcount;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      start_wrap[i]     = !(filler_jump && {1'b0, next_row_start[i]} < filler_start);
      start_distance[i] = start_wrap[i] ? next_ncb - {1'b0, next_row_start[i]}
                                        : filler_start - {1'b0, next_row_start[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (next_valid) begin
      stage_row_start    <= next_row_start;
      stage_row_wrap     <= start_wrap;
      stage_row_distance <= start_distance;
      stage_length[0]    <= both_jumps ? next_ncb - filler_end : announce_nprime;
      stage_length[1]    <= both_jumps ? filler_start : announce_nprime;
      stage_both         <= both_jumps;
      stage_jump_to[0]   <= filler_tail ? 12'd0 : filler_end[11:0];
      stage_jump_to[1]   <= (filler_start == 13'd0) ? next_fcount[11:0] : 12'd0;
    end
  end

  always_ff @(posedge clk_front) begin
    if (early_valid && |(early_blk_valid & early_blk_first)) begin
      current_length  <= stage_length;
      current_both    <= stage_both;
      current_jump_to <= stage_jump_to;
    end
  end

  // ROW STATE
  // Each row of the block in slot 0 keeps its next position and its distance to the next jump,
  // so the runs and rotations of a beat come from registers. The state moves on with the beat at
  // edge 3, on the front end's branch, since the schedule's own branch may still be stopped then.
  logic [7:0][11:0]      row_next;
  logic [7:0]            row_next_wrap;
  logic [7:0][12:0]      row_next_distance;
  logic [1:0][7:0][11:0] row_pos;
  logic [1:0][7:0][5:0]  row_first;
  logic [1:0][7:0][5:0]  row_second;
  logic [1:0][7:0]       row_wrap;
  logic [1:0][7:0][5:0]  row_count;
  logic [1:0][7:0][12:0] row_distance;
  logic [1:0][1:0][12:0] row_length;
  logic [1:0]            row_both;

  function automatic logic [5:0] saturate(input logic [13:0] count);
    return (count > 14'd63) ? 6'd63 : count[5:0];
  endfunction

  always_comb begin
    row_pos[0]      = early_blk_first[0] ? stage_row_start : row_next;
    row_wrap[0]     = early_blk_first[0] ? stage_row_wrap : row_next_wrap;
    row_distance[0] = early_blk_first[0] ? stage_row_distance : row_next_distance;
    row_length[0]   = early_blk_first[0] ? stage_length : current_length;
    row_both[0]     = early_blk_first[0] ? stage_both : current_both;
    row_pos[1]      = stage_row_start;
    row_wrap[1]     = stage_row_wrap;
    row_distance[1] = stage_row_distance;
    row_length[1]   = stage_length;
    row_both[1]     = stage_both;
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < 8; i++) begin
        row_first[s][i]  = saturate({1'b0, row_distance[s][i]});
        row_second[s][i] = saturate({1'b0, row_distance[s][i]} + {1'b0, row_length[s][row_wrap[s][i]]});
      end
    end
  end

  // The block that holds slot 0 at the next beat moves on by this beat's values.
  logic             state_slot;
  logic [1:0][11:0] state_jump_to;

  assign state_slot    = early_blk_valid[1];
  assign state_jump_to = (state_slot || early_blk_first[0]) ? stage_jump_to : current_jump_to;

  always_ff @(posedge clk_front) begin
    if (early_valid) begin
      for (int i = 0; i < 8; i++) begin
        logic [12:0] count;
        logic [12:0] distance;
        logic [12:0] length;
        logic [13:0] second;
        logic        wrap;

        count    = 13'(row_count[state_slot][i]);
        distance = row_distance[state_slot][i];
        wrap     = row_wrap[state_slot][i];
        length   = row_length[state_slot][wrap];
        second   = {1'b0, distance} + {1'b0, length};
        if ({1'b0, count} >= second) begin
          row_next[i]          <= state_jump_to[!wrap] + 12'(count - second[12:0]);
          row_next_distance[i] <= second[12:0] + row_length[state_slot][!wrap] - count;
          row_next_wrap[i]     <= wrap;
        end else if (count >= distance) begin
          row_next[i]          <= state_jump_to[wrap] + 12'(count - distance);
          row_next_distance[i] <= second[12:0] - count;
          row_next_wrap[i]     <= row_both[state_slot] ? !wrap : wrap;
        end else begin
          row_next[i]          <= row_pos[state_slot][i] + 12'(count);
          row_next_distance[i] <= distance - count;
          row_next_wrap[i]     <= wrap;
        end
      end
    end
  end

  // DECODE
  localparam int WORDS  = (LANES / 2 + 14) / 8;
  localparam int PLANES = (WORDS > 3) ? 4 : 2;

  logic [1:0][4:0]                         early_rot;
  logic [4:0]                              block_rot;      // of the block in slot 0 from the next beat on
  logic [1:0][1:0][11:0]                   jump_to;
  logic [7:0][1:0][PLANES-1:0][7:0][6:0]   own_plane;
  logic [7:0][1:0]                         own_rmw;
  logic [7:0][1:0][WORDS-1:0]              own_valid;
  logic [7:0][1:0][WORDS-1:0][7:0]         own_column;
  logic [7:0][1:0][WORDS-1:0][7:0]         own_key;
  logic [7:0][1:0][WORDS-1:0][7:0]         own_mask;
  logic [7:0][1:0][2:0]                    own_turn;
  logic [7:0][1:0][7:0]                    own_column_valid;
  logic [7:0][1:0][7:0][7:0]               own_column_key;
  logic [7:0][1:0][7:0][7:0]               own_column_mask;
  logic [1:0][PLANES-1:0][7:0][6:0]        shared_plane;
  logic [1:0]                              shared_rmw;
  logic [2:0]                              third_turn;
  logic [7:0][1:0][WORDS-1:0]              shared_valid;
  logic [7:0][1:0][WORDS-1:0][7:0]         shared_column;
  logic [7:0][1:0][WORDS-1:0][7:0]         shared_key;
  logic [7:0][1:0][WORDS-1:0][7:0]         shared_mask;
  logic [7:0][7:0]                         third_column_valid;
  logic [7:0][7:0][7:0]                    third_column_key;
  logic [7:0][7:0][7:0]                    third_column_mask;
  logic                                    extra_run;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      early_rot[s] = early_blk_first[s] ? rot_next : block_rot;
    end
    jump_to[1] = stage_jump_to;
    jump_to[0] = early_blk_first[0] ? stage_jump_to : current_jump_to;
  end

  always_ff @(posedge clk_front) begin
    if (early_valid && |(early_blk_valid & early_blk_first)) begin
      block_rot <= rot_next;
    end
  end

  rdm_ws_decode #(
    .LANES  (LANES),
    .WORDS  (WORDS),
    .PLANES (PLANES)
  ) u_decode (
    .clk                (clk_front),
    .beat_valid         (early_valid),
    .lane_valid         (early_lane_valid),
    .lane_slot          (early_lane_slot),
    .first_row          (early_first_row),
    .blk_buf            (early_blk_buf),
    .blk_qm             (early_qm),
    .blk_rmw            (early_blk_rmw),
    .blk_rot            (early_rot),
    .row_pos            (row_pos),
    .row_first          (row_first),
    .row_second         (row_second),
    .row_wrap           (row_wrap),
    .jump_to            (jump_to),
    .row_count          (row_count),
    .lane_value         (lane_value),
    .own_plane          (own_plane),
    .own_rmw            (own_rmw),
    .own_valid          (own_valid),
    .own_column         (own_column),
    .own_key            (own_key),
    .own_mask           (own_mask),
    .own_turn           (own_turn),
    .own_column_valid   (own_column_valid),
    .own_column_key     (own_column_key),
    .own_column_mask    (own_column_mask),
    .shared_plane       (shared_plane),
    .shared_rmw         (shared_rmw),
    .third_turn         (third_turn),
    .shared_valid       (shared_valid),
    .shared_column      (shared_column),
    .shared_key         (shared_key),
    .shared_mask        (shared_mask),
    .third_column_valid (third_column_valid),
    .third_column_key   (third_column_key),
    .third_column_mask  (third_column_mask),
    .extra_run          (extra_run)
  );

  // STREAMS
  // Slot s*8+c is stream s's head for a bank with bank mod 8 = c.
  logic [63:0]             head_valid;
  logic [63:0][7:0]        head_key;
  logic [63:0]             head_rmw;
  logic [63:0][3:0]        head_age;
  logic [63:0][7:0]        head_mask;
  logic [63:0][7:0][6:0]   head_data;
  logic [7:0]              held;
  logic [7:0]              held_rmw;
  logic [7:0][3:0]         held_buffers;
  logic [7:0]              overflow;
  logic [63:0]             slot_grant;

  for (genvar s = 0; s < 8; s++) begin : g_stream
    rdm_ws_slot #(
      .PLANES  (PLANES),
      .WORDS   (WORDS),
      .SPILL   (SPILL),
      .APPENDS (APPENDS)
    ) u_stream (
      .clk          (clk),
      .core_reset   (core_reset),
      .grant        (slot_grant[8*s +: 8]),
      .run_plane    ({shared_plane, own_plane[s]}),
      .run_rmw      ({shared_rmw, own_rmw[s]}),
      .run_turn     ({third_turn, own_turn[s]}),
      .column_valid ({third_column_valid[s], own_column_valid[s]}),
      .column_key   ({third_column_key[s], own_column_key[s]}),
      .column_mask  ({third_column_mask[s], own_column_mask[s]}),
      .word_valid   ({shared_valid[s], own_valid[s]}),
      .word_column  ({shared_column[s], own_column[s]}),
      .word_key     ({shared_key[s], own_key[s]}),
      .word_mask    ({shared_mask[s], own_mask[s]}),
      .head_valid   (head_valid[8*s +: 8]),
      .head_key     (head_key[8*s +: 8]),
      .head_rmw     (head_rmw[8*s +: 8]),
      .head_age     (head_age[8*s +: 8]),
      .head_mask    (head_mask[8*s +: 8]),
      .head_data    (head_data[8*s +: 8]),
      .held         (held[s]),
      .held_rmw     (held_rmw[s]),
      .held_buffers (held_buffers[s]),
      .overflow     (overflow[s])
    );
  end

  // GRANT ORDER PER COLUMN
  // A plain head goes ahead of an add, which can hold its bank for up to
  // five cycles. The kind is the top bit of the age compare rather than a
  // second stage, to keep it off the grant path. Equal keys go to the lower
  // stream, so one compare serves each pair.
  logic [7:0][7:0][7:0] ahead;    // [column][s][t]

  always_comb begin
    ahead = '0;
    for (int c = 0; c < 8; c++) begin
      for (int s = 0; s < 8; s++) begin
        for (int t = s + 1; t < 8; t++) begin
          ahead[c][s][t] = {!head_rmw[8*s+c], head_age[8*s+c]} >= {!head_rmw[8*t+c], head_age[8*t+c]};
          ahead[c][t][s] = !ahead[c][s][t];
        end
      end
    end
  end

  // BANK ARBITERS
  logic [31:0][7:0] bank_grant;

  for (genvar x = 0; x < 32; x++) begin : g_bank
    logic [7:0]       column_valid;
    logic [7:0][7:0]  column_key;
    logic [7:0]       column_rmw;
    logic [7:0][7:0]  column_mask;
    logic [7:0][55:0] column_data;

    for (genvar s = 0; s < 8; s++) begin : g_stream
      assign column_valid[s] = head_valid[8*s+(x%8)];
      assign column_key[s]   = head_key[8*s+(x%8)];
      assign column_rmw[s]   = head_rmw[8*s+(x%8)];
      assign column_mask[s]  = head_mask[8*s+(x%8)];
      assign column_data[s]  = head_data[8*s+(x%8)];
    end

    rdm_ws_arbiter #(
      .BANK (x)
    ) u_arbiter (
      .head_valid (column_valid),
      .head_key   (column_key),
      .head_rmw   (column_rmw),
      .head_mask  (column_mask),
      .head_data  (column_data),
      .ahead      (ahead[x%8]),
      .wr_ready   (wr_ready[x]),
      .grant      (bank_grant[x]),
      .wr_valid   (wr_valid[x]),
      .wr_addr    (wr_addr[x]),
      .wr_byte_en (wr_byte_en[x]),
      .wr_data    (wr_data[x]),
      .wr_rmw     (wr_rmw[x]),
      .wr_buf     (wr_buf[x])
    );
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int c = 0; c < 8; c++) begin
        slot_grant[8*s+c] = bank_grant[c][s] | bank_grant[c+8][s] | bank_grant[c+16][s] |
                            bank_grant[c+24][s];
      end
    end
  end

  // BLOCK STATE
  logic [3:0] open;               // a block writes the buffer and its last beat has not arrived
  logic       rmw_open;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rot            <= '0;
      tail_bank      <= 5'd31;
      tail_last_bank <= 5'd31;
      tail_qm        <= 2'd3;
      open           <= '0;
      rmw_open       <= 1'b0;
    end else if (beat_valid) begin
      for (int s = 0; s < 2; s++) begin
        if (blk_valid[s]) begin
          if (blk_first[s]) begin
            rot[blk_buf[s]] <= rot_new;
            tail_bank       <= announce_tail + rot_new;
            tail_last_bank  <= announce_last_tail + rot_new;
            tail_qm         <= announce_qm;
          end
          open[blk_buf[s]] <= ~blk_last[s];
          if (blk_rmw[s]) begin
            rmw_open <= ~blk_last[s];
          end
        end
      end
    end
  end

  // PENDING AND BUSY
  logic any_entry;
  logic any_rmw_entry;

  always_comb begin
    ws_pending    = open;
    any_entry     = 1'b0;
    any_rmw_entry = 1'b0;
    for (int s = 0; s < 8; s++) begin
      ws_pending    = ws_pending | held_buffers[s];
      any_entry     = any_entry | held[s];
      any_rmw_entry = any_rmw_entry | held_rmw[s];
    end
    for (int s = 0; s < 2; s++) begin
      if (beat_valid && blk_valid[s]) begin
        ws_pending[blk_buf[s]] = 1'b1;
      end
    end
  end

  // BRANCH ACTIVITY
  // An announcement needs three edges of this branch: the first stage, the
  // second stage and one to spare. After that the branch may stop while the
  // announcement waits for its first beat, which keeps the idle clock low.
  // Repetition values in flight start it, so that the input hold rises at the
  // next edge.
  logic       toggle_seen;
  logic [1:0] settle;
  logic       announce_new;

  assign announce_new = next_valid & (next_toggle ^ toggle_seen);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      toggle_seen <= 1'b0;
      settle      <= '0;
    end else begin
      toggle_seen <= next_toggle;
      settle      <= {settle[0], announce_new};
    end
  end

  assign ws_busy = beat_valid | announce_new | (|settle) | rmw_in_flight | (|open) | rmw_open | any_entry |
                   ws_hold;

  // INPUT HOLD
  // Repetition blocks are let in one beat at a time: the hold opens for one cycle once it has
  // been high for six cycles and every slot is empty, so the beat let in finds empty slots
  // whatever the banks' add delays. The throttle starts when a repetition value passes edge 2,
  // not at the announcement, which would hold the whole block before it. The five beats
  // accepted until the hold takes effect fit in the heads and spill stores.
  logic       throttle;
  logic       window;
  logic [4:0] hold_history;

  assign throttle = rmw_in_flight | (beat_valid & |(blk_valid & blk_rmw)) | rmw_open | any_rmw_entry;
  assign window   = ws_hold & (&hold_history) & ~any_entry & ~beat_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ws_hold      <= 1'b0;
      hold_history <= '0;
    end else begin
      ws_hold      <= throttle & ~window;
      hold_history <= {hold_history[3:0], ws_hold};
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (overflow == '0);
      assert (!extra_run);
    end
  end

  // The decode's rotation of a beat, taken a cycle early, is the one written to rot.
  always_ff @(posedge clk) begin
    if (!core_reset && beat_valid && blk_valid[0]) begin
      if (|(blk_valid & blk_first)) begin
        assert (block_rot == rot_new);
      end else begin
        assert (block_rot == rot[blk_buf[0]]);
      end
    end
  end

  // Rows and runs come from the rank order and the jumps, and the throttle from the values in
  // flight, so these fields are not needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_fields;
  assign unused_fields = ^{next_rmw, next_len, next_ncb[2:0], filler_end[12], stage_start[11:8], stage_start[2:0],
                           stage_nprime[12:8], virtual_tail[2:0], last_virtual_tail[2:0]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
