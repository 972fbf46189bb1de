// Row runs of one front-end beat, rotated into the words and planes of the stream slots.
module rdm_ws_decode #(
  parameter int LANES  = 32,
  parameter int T      = LANES / 2 + 1,        // entries of a row in one block slot
  parameter int WORDS  = (LANES / 2 + 14) / 8,  // window words of a run
  parameter int PLANES = (WORDS > 3) ? 4 : 2
) (
  input  logic                          clk,           // front-end branch

  // control of the beat at edge 3
  input  logic                          beat_valid,
  input  logic [LANES-1:0]              lane_valid,
  input  logic [LANES-1:0]              lane_slot,
  input  logic [2:0]                    first_row,     // row of lane 0
  input  logic [1:0][1:0]               blk_buf,
  input  logic [1:0]                    blk_qm,        // one Qm for the beat
  input  logic [1:0]                    blk_rmw,
  input  logic [1:0][4:0]               blk_rot,       // rotation of each block slot

  // per block slot and row: first position, values up to the first and second jump, and where
  // the run goes on after a filler skip (0) and a wrap (1)
  input  logic [1:0][7:0][11:0]         row_pos,
  input  logic [1:0][7:0][5:0]          row_first,
  input  logic [1:0][7:0][5:0]          row_second,
  input  logic [1:0][7:0]               row_wrap,      // the first jump is the wrap
  input  logic [1:0][1:0][11:0]         jump_to,
  output logic [1:0][7:0][5:0]          row_count,     // values of each row in each block slot

  // values of the beat at edge 4
  input  logic [LANES-1:0][7:0]         lane_value,

  // per stream: the first and second run of its row, words in run order and by column
  output logic [7:0][1:0][PLANES-1:0][7:0][6:0]  own_plane,
  output logic [7:0][1:0]                        own_rmw,
  output logic [7:0][1:0][WORDS-1:0]             own_valid,
  output logic [7:0][1:0][WORDS-1:0][7:0]        own_column,       // one-hot
  output logic [7:0][1:0][WORDS-1:0][7:0]        own_key,
  output logic [7:0][1:0][WORDS-1:0][7:0]        own_mask,
  output logic [7:0][1:0][2:0]                   own_turn,         // words before column 7 is passed
  output logic [7:0][1:0][7:0]                   own_column_valid,
  output logic [7:0][1:0][7:0][7:0]              own_column_key,
  output logic [7:0][1:0][7:0][7:0]              own_column_mask,

  // the beat's two runs past a row's second, in run order, and the first of them by column;
  // words and columns are given to each stream with its own words alone
  output logic [1:0][PLANES-1:0][7:0][6:0]       shared_plane,
  output logic [1:0]                             shared_rmw,
  output logic [2:0]                             third_turn,
  output logic [7:0][1:0][WORDS-1:0]             shared_valid,
  output logic [7:0][1:0][WORDS-1:0][7:0]        shared_column,    // one-hot
  output logic [7:0][1:0][WORDS-1:0][7:0]        shared_key,
  output logic [7:0][1:0][WORDS-1:0][7:0]        shared_mask,
  output logic [7:0][7:0]                        third_column_valid,
  output logic [7:0][7:0][7:0]                   third_column_key,
  output logic [7:0][7:0][7:0]                   third_column_mask,
  output logic                                   extra_run         // more than two runs past a row's second
);

  localparam int X0    = LANES + 7;
  localparam int RUNS  = 18;
  localparam int SPAN  = 8 * WORDS;
  localparam int RING  = 8 * PLANES;
  localparam int TURNS = $clog2(RING);

  // LANE FLAGS
  logic [LANES-1:0] live;
  logic [LANES-1:0] slot0_lane;       // lane of slot 0, a thermometer
  logic [5:0]       slot0_count;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      live[l]       = beat_valid & lane_valid[l];
      slot0_lane[l] = live[l] & !lane_slot[l];
    end
  end

  // The lanes of slot 0 come first, so their count is where the thermometer ends.
  always_comb begin
    slot0_count = '0;
    for (int l = 0; l <= LANES; l++) begin
      logic edge_here;

      if (l == 0) begin
        edge_here = !slot0_lane[0];
      end else if (l == LANES) begin
        edge_here = slot0_lane[LANES-1];
      end else begin
        edge_here = slot0_lane[l-1] & !slot0_lane[l];
      end
      if (edge_here) begin
        slot0_count = slot0_count | 6'(l);
      end
    end
  end

  // BLOCK SLOT ALIGNMENT
  // Slot 0 moves up by the row of its first lane and slot 1 down to its first lane, so row i
  // of either slot sits at entries i + Qm*t. The values take the same moves a cycle later.
  logic [2:0]       phase;
  logic [X0-1:0]    slot0_here;
  logic [LANES-1:0] slot1_here;

  assign phase = first_row;

  always_comb begin
    slot0_here = {{(X0 - LANES){1'b0}}, slot0_lane} << phase;
    slot1_here = (live & lane_slot) >> slot0_count;
  end

  // ROWS
  logic [RUNS-1:0][T-1:0]        run_in;          // the entry belongs to the run
  logic [RUNS-1:0][11:0]         run_pos;         // position of the first value
  logic [RUNS-1:0][4:0]          run_entry;       // entry of the first value
  logic [RUNS-1:0]               run_slot;        // block slot of the run
  logic [RUNS-1:0][2:0]          run_row;
  logic [7:0]                    row_b_slot;      // block slot of the second run
  logic [7:0]                    row_extra;
  logic [7:0]                    c_here;          // the row has a third run
  logic [7:0]                    c_slot;
  logic [7:0][T-1:0]             c_in;
  logic [7:0][11:0]              c_first_pos;
  logic [7:0][4:0]               c_first_entry;
  logic [7:0]                    d_here;          // the row has a fourth run, always in slot 1
  logic [7:0][T-1:0]             d_in;
  logic [7:0][11:0]              d_first_pos;
  logic [7:0][4:0]               d_first_entry;

  for (genvar i = 0; i < 8; i++) begin : g_row
    logic [T-1:0]        grid0;
    logic [T-1:0]        grid1;
    logic [T-1:0]        in_a;
    logic [T-1:0]        in_b;
    logic [11:0]         b_first_pos;
    logic [4:0]          b_first_entry;
    logic                late;              // the row's first value of slot 0 is in the second group
    logic                broken;            // slot 0 holds the second run

    // stride gather
    always_comb begin
      grid0 = '0;
      grid1 = '0;
      for (int t = 0; t < T; t++) begin
        case (blk_qm)
          2'd0: begin
            if (i < 2 && i + 2 * t < X0) begin
              grid0[t] = slot0_here[i + 2 * t];
            end
            if (i < 2 && i + 2 * t < LANES) begin
              grid1[t] = slot1_here[i + 2 * t];
            end
          end
          2'd1: begin
            if (i < 4 && i + 4 * t < X0) begin
              grid0[t] = slot0_here[i + 4 * t];
            end
            if (i < 4 && i + 4 * t < LANES) begin
              grid1[t] = slot1_here[i + 4 * t];
            end
          end
          2'd2: begin
            if (i < 6 && i + 6 * t < X0) begin
              grid0[t] = slot0_here[i + 6 * t];
            end
            if (i < 6 && i + 6 * t < LANES) begin
              grid1[t] = slot1_here[i + 6 * t];
            end
          end
          default: begin
            if (i + 8 * t < X0) begin
              grid0[t] = slot0_here[i + 8 * t];
            end
            if (i + 8 * t < LANES) begin
              grid1[t] = slot1_here[i + 8 * t];
            end
          end
        endcase
      end
    end

    // runs split at the jumps
    // Runs of slot 0 come first. Slot 1's first run is the second run of the row even where
    // slot 0 has no value of it. The row state says how many values precede each jump, so no
    // lane position is compared here.
    always_comb begin
      logic [T-1:0] in_b0;
      logic [T-1:0] in_c0;
      logic [T-1:0] in_a1;
      logic [T-1:0] in_b1;
      logic [T-1:0] in_c1;
      logic [4:0]   t_b0;
      logic [4:0]   t_c0;
      logic [4:0]   t_b1;
      logic [4:0]   t_c1;
      logic         b0_after1;      // the first jump of slot 0 is the filler skip
      logic         b1_after1;
      logic         has_c0;
      logic         has_a1;
      logic         has_b1;
      logic         has_c1;
      logic         extra;

      late = {1'b0, phase} > 4'(i);
      for (int t = 0; t < T; t++) begin
        logic [5:0] rank;

        rank     = 6'(t) - 6'(late);
        in_a[t]  = grid0[t] & (rank < row_first[0][i]);
        in_b0[t] = grid0[t] & (rank >= row_first[0][i]) & (rank < row_second[0][i]);
        in_c0[t] = grid0[t] & (rank >= row_second[0][i]);
        in_a1[t] = grid1[t] & (6'(t) < row_first[1][i]);
        in_b1[t] = grid1[t] & (6'(t) >= row_first[1][i]) & (6'(t) < row_second[1][i]);
        in_c1[t] = grid1[t] & (6'(t) >= row_second[1][i]);
      end
      extra     = 1'b0;
      b0_after1 = !row_wrap[0][i];
      b1_after1 = !row_wrap[1][i];
      t_b0      = 5'(row_first[0][i] + 6'(late));
      t_c0      = 5'(row_second[0][i] + 6'(late));
      t_b1      = 5'(row_first[1][i]);
      t_c1      = 5'(row_second[1][i]);
      broken = |in_b0;
      has_c0 = |in_c0;
      has_a1 = |in_a1;
      has_b1 = |in_b1;
      has_c1 = |in_c1;

      // second run
      in_b = broken ? in_b0 : in_a1;

      // third and fourth run, and a fifth as an error
      c_here[i]        = 1'b1;
      c_slot[i]        = 1'b1;
      c_in[i]          = '0;
      c_first_pos[i]   = '0;
      c_first_entry[i] = '0;
      d_here[i]        = 1'b0;
      d_in[i]          = '0;
      d_first_pos[i]   = '0;
      d_first_entry[i] = '0;
      if (has_c0) begin
        c_slot[i]        = 1'b0;
        c_in[i]          = in_c0;
        c_first_pos[i]   = b0_after1 ? jump_to[0][1] : jump_to[0][0];
        c_first_entry[i] = t_c0;
        d_here[i]        = has_a1;
        d_in[i]          = in_a1;
        d_first_pos[i]   = row_pos[1][i];
        extra            = extra | has_b1;
      end else if (broken && has_a1) begin
        c_in[i]          = in_a1;
        c_first_pos[i]   = row_pos[1][i];
        d_here[i]        = has_b1;
        d_in[i]          = in_b1;
        d_first_pos[i]   = b1_after1 ? jump_to[1][0] : jump_to[1][1];
        d_first_entry[i] = t_b1;
        extra            = extra | has_c1;
      end else if (!broken && has_b1) begin
        c_in[i]          = in_b1;
        c_first_pos[i]   = b1_after1 ? jump_to[1][0] : jump_to[1][1];
        c_first_entry[i] = t_b1;
        d_here[i]        = has_c1;
        d_in[i]          = in_c1;
        d_first_pos[i]   = b1_after1 ? jump_to[1][1] : jump_to[1][0];
        d_first_entry[i] = t_c1;
      end else begin
        c_here[i]        = 1'b0;
      end
      row_extra[i] = extra;

      if (broken) begin
        b_first_pos   = b0_after1 ? jump_to[0][0] : jump_to[0][1];
        b_first_entry = t_b0;
      end else begin
        b_first_pos   = row_pos[1][i];
        b_first_entry = 5'd0;
      end
    end

    // values of the row, for the row state
    always_comb begin
      row_count[0][i] = '0;
      row_count[1][i] = '0;
      for (int t = 0; t < T; t++) begin
        row_count[0][i] = row_count[0][i] + 6'(grid0[t]);
        row_count[1][i] = row_count[1][i] + 6'(grid1[t]);
      end
    end

    assign row_b_slot[i] = !broken;

    assign run_in[i]        = in_a;
    assign run_pos[i]       = row_pos[0][i];
    assign run_entry[i]     = {4'd0, late};
    assign run_slot[i]      = 1'b0;
    assign run_row[i]       = 3'(i);

    assign run_in[8+i]      = in_b;
    assign run_pos[8+i]     = b_first_pos;
    assign run_entry[8+i]   = b_first_entry;
    assign run_slot[8+i]    = row_b_slot[i];
    assign run_row[8+i]     = 3'(i);
  end

  // RUNS PAST THE SECOND
  // Runs past a row's second take two windows of the beat, in row order: the third and fourth
  // run of one row, or the third runs of two rows. Each window takes exactly one row.
  logic [7:0][1:0] third_from;       // row and block slot of the third window's values
  logic [7:0][1:0] fourth_from;
  logic            third_twice;      // more than two such runs

  always_comb begin
    logic [1:0] earlier;
    logic [7:0] third_pick;          // the row's third run takes the first window
    logic [7:0] fourth_pick_c;       // the row's third run takes the second window
    logic [7:0] fourth_pick_d;       // the row's fourth run takes the second window

    earlier     = 2'd0;
    third_twice = 1'b0;
    for (int i = 0; i < 8; i++) begin
      third_pick[i]    = c_here[i] & (earlier == 2'd0);
      fourth_pick_c[i] = c_here[i] & (earlier == 2'd1);
      fourth_pick_d[i] = d_here[i] & (earlier == 2'd0);
      if (c_here[i] && earlier == 2'd2) begin
        third_twice = 1'b1;
      end
      if (d_here[i] && earlier != 2'd0) begin
        third_twice = 1'b1;
      end
      if (c_here[i] && earlier != 2'd3) begin
        earlier = earlier + 2'd1;
      end
      if (d_here[i] && earlier != 2'd3) begin
        earlier = earlier + 2'd1;
      end
    end

    run_in[16]    = '0;
    run_pos[16]   = '0;
    run_entry[16] = '0;
    run_slot[16]  = 1'b0;
    run_row[16]   = '0;
    run_in[17]    = '0;
    run_pos[17]   = '0;
    run_entry[17] = '0;
    run_slot[17]  = 1'b0;
    run_row[17]   = '0;
    for (int i = 0; i < 8; i++) begin
      third_from[i]  = {third_pick[i] & c_slot[i], third_pick[i] & !c_slot[i]};
      fourth_from[i] = {(fourth_pick_c[i] & c_slot[i]) | fourth_pick_d[i], fourth_pick_c[i] & !c_slot[i]};
      if (third_pick[i]) begin
        run_in[16]    = run_in[16] | c_in[i];
        run_pos[16]   = run_pos[16] | c_first_pos[i];
        run_entry[16] = run_entry[16] | c_first_entry[i];
        run_slot[16]  = run_slot[16] | c_slot[i];
        run_row[16]   = run_row[16] | 3'(i);
      end
      if (fourth_pick_c[i]) begin
        run_in[17]    = run_in[17] | c_in[i];
        run_pos[17]   = run_pos[17] | c_first_pos[i];
        run_entry[17] = run_entry[17] | c_first_entry[i];
        run_slot[17]  = run_slot[17] | c_slot[i];
        run_row[17]   = run_row[17] | 3'(i);
      end
      if (fourth_pick_d[i]) begin
        run_in[17]    = run_in[17] | d_in[i];
        run_pos[17]   = run_pos[17] | d_first_pos[i];
        run_entry[17] = run_entry[17] | d_first_entry[i];
        run_slot[17]  = 1'b1;
        run_row[17]   = run_row[17] | 3'(i);
      end
    end
  end

  // RUN WINDOWS
  // Runs 0 to 7 are the rows' first runs, 8 to 15 their second runs, 16 and 17 the runs past
  // a row's second. Entry t of a run lands on window byte t + shift, so every value sits on its
  // own byte of its word. Only the entries' flags pass the window. The values go straight to
  // their planes: entry t lands on byte t + shift + 8 * (column of window word 0 mod PLANES) of
  // the planes taken as one ring. A run spans at most 8 * PLANES positions, so no two of its
  // entries meet there.
  logic [RUNS-1:0][TURNS-1:0]          run_turn;      // of the ring
  logic [RUNS-1:0][WORDS-1:0]          run_valid;
  logic [RUNS-1:0][WORDS-1:0][7:0]     run_column;    // one-hot
  logic [RUNS-1:0][WORDS-1:0][2:0]     run_stream;
  logic [RUNS-1:0][WORDS-1:0][7:0]     run_key;       // {bank[4:3], buffer, word[8:5]}
  logic [RUNS-1:0][WORDS-1:0][7:0]     run_mask;

  for (genvar r = 0; r < RUNS; r++) begin : g_run
    logic [2:0]            shift;
    logic [SPAN-1:0]       window_in;
    logic [1:0]            first_word;      // window word of the first value
    logic [8:0]            word_base;
    logic [2:0]            first_column;    // column of window word 0
    logic [4:0]            rot;
    logic [1:0]            buffer;

    assign rot          = blk_rot[run_slot[r]];
    assign buffer       = blk_buf[run_slot[r]];
    assign shift        = run_pos[r][2:0] - run_entry[r][2:0];
    assign first_word   = 2'(({2'b00, shift} + run_entry[r]) >> 3);
    assign word_base    = run_pos[r][11:3] - {7'd0, first_word};
    assign first_column = word_base[2:0] + rot[2:0];
    assign run_turn[r]  = TURNS'(8 * (32'(first_column) % PLANES)) + TURNS'(shift);

    always_comb begin
      logic [SPAN-1:0] stage;

      stage = '0;
      for (int t = 0; t < T; t++) begin
        stage[t] = run_in[r][t];
      end
      for (int level = 0; level < 3; level++) begin
        if (shift[level]) begin
          stage = stage << (1 << level);
        end
      end
      window_in = stage;
    end

    // words
    always_comb begin
      for (int j = 0; j < WORDS; j++) begin
        logic [8:0] word;
        logic [4:0] bank;

        word                = word_base + 9'(j);
        bank                = word[4:0] + rot;
        run_column[r][j]    = 8'(1) << bank[2:0];
        run_key[r][j]       = {bank[4:3], buffer, word[8:5]};
        run_mask[r][j]      = window_in[8*j +: 8];
        run_valid[r][j]     = |run_mask[r][j];
        case (blk_qm)
          2'd0:    run_stream[r][j] = {run_row[r][0], bank[4:3]};
          2'd1:    run_stream[r][j] = {run_row[r][1:0], bank[3]};
          default: run_stream[r][j] = run_row[r];
        endcase
      end
    end
  end

  // EDGE 4
  // The words and the value steering of the beat are registered here, so that only the values
  // pass the decode cycle.
  logic [2:0]                          phase_q;
  logic [5:0]                          slot0_count_q;
  logic [1:0]                          qm_q;
  logic [7:0]                          second_from0_q;
  logic [7:0][1:0]                     third_from_q;
  logic [7:0][1:0]                     fourth_from_q;
  logic [RUNS-1:0][T-1:0]              in_q;
  logic [RUNS-1:0][TURNS-1:0]          turn_q;
  logic [RUNS-1:0]                     rmw_q;
  logic [RUNS-1:0][WORDS-1:0]          valid_q;
  logic [RUNS-1:0][WORDS-1:0][7:0]     column_q;
  logic [RUNS-1:0][WORDS-1:0][2:0]     stream_q;
  logic [RUNS-1:0][WORDS-1:0][7:0]     key_q;
  logic [RUNS-1:0][WORDS-1:0][7:0]     mask_q;

  always_ff @(posedge clk) begin
    phase_q        <= phase;
    slot0_count_q  <= slot0_count;
    qm_q           <= blk_qm;
    second_from0_q <= ~row_b_slot;
    third_from_q   <= third_from;
    fourth_from_q  <= fourth_from;
    extra_run      <= (|row_extra) | third_twice;
    in_q           <= run_in;
    turn_q         <= run_turn;
    valid_q        <= run_valid;
    column_q       <= run_column;
    stream_q       <= run_stream;
    key_q          <= run_key;
    mask_q         <= run_mask;
    for (int r = 0; r < RUNS; r++) begin
      rmw_q[r] <= blk_rmw[run_slot[r]];
    end
  end

  // VALUES
  // The values take the alignment and the gather of their flags, then each run's entries are
  // folded into the ring and turned onto its planes.
  logic [X0-1:0][7:0]             value0_here;
  logic [LANES-1:0][7:0]          value1_here;
  logic [7:0][T-1:0][7:0]         row_value0;
  logic [7:0][T-1:0][7:0]         row_value1;
  logic [RUNS-1:0][T-1:0][7:0]    run_value;
  logic [RUNS-1:0][PLANES-1:0][55:0] run_plane;

  always_comb begin
    value0_here = {{(X0 - LANES) * 8{1'b0}}, lane_value} << (8 * phase_q);
    value1_here = lane_value >> (8 * slot0_count_q);
  end

  always_comb begin
    row_value0 = '0;
    row_value1 = '0;
    for (int i = 0; i < 8; i++) begin
      for (int t = 0; t < T; t++) begin
        case (qm_q)
          2'd0: begin
            if (i < 2 && i + 2 * t < X0) row_value0[i][t] = value0_here[i + 2 * t];
            if (i < 2 && i + 2 * t < LANES) row_value1[i][t] = value1_here[i + 2 * t];
          end
          2'd1: begin
            if (i < 4 && i + 4 * t < X0) row_value0[i][t] = value0_here[i + 4 * t];
            if (i < 4 && i + 4 * t < LANES) row_value1[i][t] = value1_here[i + 4 * t];
          end
          2'd2: begin
            if (i < 6 && i + 6 * t < X0) row_value0[i][t] = value0_here[i + 6 * t];
            if (i < 6 && i + 6 * t < LANES) row_value1[i][t] = value1_here[i + 6 * t];
          end
          default: begin
            if (i + 8 * t < X0) row_value0[i][t] = value0_here[i + 8 * t];
            if (i + 8 * t < LANES) row_value1[i][t] = value1_here[i + 8 * t];
          end
        endcase
      end
    end
  end

  always_comb begin
    run_value[16] = '0;
    run_value[17] = '0;
    for (int i = 0; i < 8; i++) begin
      run_value[i]   = row_value0[i];
      run_value[8+i] = second_from0_q[i] ? row_value0[i] : row_value1[i];
      for (int t = 0; t < T; t++) begin
        run_value[16][t] = run_value[16][t] | ({8{third_from_q[i][0]}} & row_value0[i][t]) |
                           ({8{third_from_q[i][1]}} & row_value1[i][t]);
        run_value[17][t] = run_value[17][t] | ({8{fourth_from_q[i][0]}} & row_value0[i][t]) |
                           ({8{fourth_from_q[i][1]}} & row_value1[i][t]);
      end
    end
  end

  for (genvar r = 0; r < RUNS; r++) begin : g_plane
    always_comb begin
      logic [RING-1:0][6:0] ring;

      ring = '0;
      for (int t = 0; t < T; t++) begin
        ring[t % RING] = ring[t % RING] | (in_q[r][t] ? run_value[r][t][6:0] : 7'd0);
      end
      for (int level = 0; level < TURNS; level++) begin
        if (turn_q[r][level]) begin
          ring = (ring << (7 * (1 << level))) | (ring >> (7 * (RING - (1 << level))));
        end
      end
      run_plane[r] = ring;
    end
  end

  // STREAMS
  // Stream s takes row s, s/2 or s/4 by Qm, and from it the words whose bank is its own.
  assign shared_plane = {run_plane[17], run_plane[16]};
  assign shared_rmw   = {rmw_q[17], rmw_q[16]};

  function automatic logic [2:0] turn_of(input logic [7:0] first_column);
    logic [2:0] turn;

    turn = '0;
    for (int c = 9 - WORDS; c < 8; c++) begin
      if (first_column[c]) begin
        turn = 3'(8 - c);
      end
    end
    return turn;
  endfunction

  assign third_turn = turn_of(column_q[16][0]);

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      int r;

      case (qm_q)
        2'd0:    r = s / 4;
        2'd1:    r = s / 2;
        default: r = s;
      endcase
      for (int x = 0; x < 2; x++) begin
        own_plane[s][x]  = run_plane[8 * x + r];
        own_column[s][x] = column_q[8 * x + r];
        own_key[s][x]    = key_q[8 * x + r];
        own_mask[s][x]   = mask_q[8 * x + r];
        own_rmw[s][x]    = rmw_q[8 * x + r];
        for (int j = 0; j < WORDS; j++) begin
          own_valid[s][x][j]     = valid_q[8 * x + r][j] & (stream_q[8 * x + r][j] == 3'(s));
          shared_valid[s][x][j]  = valid_q[16 + x][j] & (stream_q[16 + x][j] == 3'(s));
          shared_column[s][x][j] = {8{shared_valid[s][x][j]}} & column_q[16 + x][j];
          shared_key[s][x][j]    = {8{shared_valid[s][x][j]}} & key_q[16 + x][j];
          shared_mask[s][x][j]   = {8{shared_valid[s][x][j]}} & mask_q[16 + x][j];
        end
        own_turn[s][x] = turn_of(column_q[8 * x + r][0]);
      end
    end
  end

  // WORDS BY COLUMN
  // The words of one run lie on different columns.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int c = 0; c < 8; c++) begin
        third_column_valid[s][c] = 1'b0;
        third_column_key[s][c]   = '0;
        third_column_mask[s][c]  = '0;
        for (int x = 0; x < 2; x++) begin
          own_column_valid[s][x][c] = 1'b0;
          own_column_key[s][x][c]   = '0;
          own_column_mask[s][x][c]  = '0;
        end
        for (int j = 0; j < WORDS; j++) begin
          if (shared_column[s][0][j][c]) begin
            third_column_valid[s][c] = 1'b1;
            third_column_key[s][c]   = shared_key[s][0][j];
            third_column_mask[s][c]  = shared_mask[s][0][j];
          end
          for (int x = 0; x < 2; x++) begin
            if (own_column[s][x][j][c]) begin
              own_column_valid[s][x][c] = own_valid[s][x][j];
              own_column_key[s][x][c]   = own_key[s][x][j];
              own_column_mask[s][x][c]  = own_mask[s][x][j];
            end
          end
        end
      end
    end
  end

  // CHECKS
  // The front end's values are descrambled 6-bit soft values, so bit 7 repeats bit 6 and the
  // schedule carries seven bits. The banks get the byte back by sign extension.
  always_ff @(posedge clk) begin
    for (int r = 0; r < RUNS; r++) begin
      for (int t = 0; t < T; t++) begin
        if (in_q[r][t]) begin
          assert (run_value[r][t][7] == run_value[r][t][6]);
        end
      end
    end
  end

endmodule
