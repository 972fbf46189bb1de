// Row runs of one front-end beat, rotated into the words and planes of the stream slots.
module rdm_ws_decode #(
  parameter int LANES  = 32,
  parameter int T      = LANES / 2 + 1,        // entries of a row in one block slot
  parameter int WORDS  = (LANES / 2 + 14) / 8,  // window words of a run
  parameter int PLANES = (WORDS > 3) ? 4 : 2
) (
  input  logic                          beat_valid,
  input  logic [LANES-1:0]              lane_valid,
  input  logic [LANES-1:0]              lane_slot,
  input  logic [LANES-1:0][6:0]         lane_value,    // low seven bits, which hold the value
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

  localparam int W  = 8;                  // {value present, value}
  localparam int X0 = LANES + 7;

  // LANE FIELDS
  logic [LANES-1:0][W-1:0] lane_entry;
  logic [LANES-1:0]        live;
  logic [LANES-1:0]        slot0_lane;       // lane of slot 0, a thermometer
  logic [5:0]              slot0_count;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      live[l]       = beat_valid & lane_valid[l];
      slot0_lane[l] = live[l] & !lane_slot[l];
      lane_entry[l] = {1'b1, lane_value[l]};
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
  // of either slot sits at entries i + Qm*t.
  logic [2:0]                phase;
  logic [X0-1:0][W-1:0]      slot0_entry;
  logic [LANES-1:0][W-1:0]   slot1_entry;

  assign phase = first_row;

  always_comb begin
    logic [LANES-1:0][W-1:0] masked0;
    logic [LANES-1:0][W-1:0] masked1;
    logic [X0-1:0][W-1:0]    wide0;

    for (int l = 0; l < LANES; l++) begin
      masked0[l] = (live[l] && !lane_slot[l]) ? lane_entry[l] : '0;
      masked1[l] = (live[l] && lane_slot[l]) ? lane_entry[l] : '0;
    end
    wide0       = {{(X0 - LANES) * W{1'b0}}, masked0};
    slot0_entry = wide0 << (W * phase);
    slot1_entry = masked1 >> (W * slot0_count);
  end

  // RUN WINDOWS
  // Runs 0 to 7 are the rows' first runs, 8 to 15 their second runs, 16 and 17 the runs past
  // a row's second. Entry t of a run lands on window byte t + shift, so every value sits on its
  // own byte of its word. Only the entries' flags pass the window. The values go straight to
  // their planes: entry t lands on byte t + shift + 8 * (column of window word 0 mod PLANES) of
  // the planes taken as one ring. A run spans at most 8 * PLANES positions, so no two of its
  // entries meet there.
  localparam int RUNS = 18;
  localparam int SPAN = 8 * WORDS;
  localparam int RING = 8 * PLANES;

  logic [RUNS-1:0][T-1:0][6:0]         run_value;
  logic [RUNS-1:0][T-1:0]              run_in;        // the entry belongs to the run
  logic [RUNS-1:0][11:0]               run_pos;       // position of the first value
  logic [RUNS-1:0][4:0]                run_entry;     // entry of the first value
  logic [RUNS-1:0][4:0]                run_rot;
  logic [RUNS-1:0][1:0]                run_buffer;
  logic [RUNS-1:0][2:0]                run_row;
  logic [RUNS-1:0][PLANES-1:0][55:0]   run_plane;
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
    logic [7:0]            rotation;        // into the planes

    assign shift        = run_pos[r][2:0] - run_entry[r][2:0];
    assign first_word   = 2'(({2'b00, shift} + run_entry[r]) >> 3);
    assign word_base    = run_pos[r][11:3] - {7'd0, first_word};
    assign first_column = word_base[2:0] + run_rot[r][2:0];
    assign rotation     = 8'(8 * (32'(first_column) % PLANES)) + 8'(shift);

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

    always_comb begin
      logic [RING-1:0][6:0] ring;

      ring = '0;
      for (int t = 0; t < T; t++) begin
        ring[t % RING] = ring[t % RING] | (run_in[r][t] ? run_value[r][t] : 7'd0);
      end
      for (int level = 0; (1 << level) < RING; level++) begin
        if (rotation[level]) begin
          ring = (ring << (7 * (1 << level))) | (ring >> (7 * (RING - (1 << level))));
        end
      end
      run_plane[r] = ring;
    end

    // words
    always_comb begin
      for (int j = 0; j < WORDS; j++) begin
        logic [8:0] word;
        logic [4:0] bank;

        word                = word_base + 9'(j);
        bank                = word[4:0] + run_rot[r];
        run_column[r][j]    = 8'(1) << bank[2:0];
        run_key[r][j]       = {bank[4:3], run_buffer[r], word[8:5]};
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

  // ROWS
  logic [7:0]                    row_b_slot;      // block slot of the second run
  logic [7:0]                    row_extra;
  logic [7:0]                    c_here;          // the row has a third run
  logic [7:0]                    c_slot;
  logic [7:0][T-1:0]             c_in;
  logic [7:0][T-1:0][6:0]        c_value;
  logic [7:0][11:0]              c_first_pos;
  logic [7:0][4:0]               c_first_entry;
  logic [7:0]                    d_here;          // the row has a fourth run, always in slot 1
  logic [7:0][T-1:0]             d_in;
  logic [7:0][11:0]              d_first_pos;
  logic [7:0][4:0]               d_first_entry;
  logic [7:0][T-1:0][6:0]        d_value;

  for (genvar i = 0; i < 8; i++) begin : g_row
    logic [T-1:0][W-1:0] grid0;
    logic [T-1:0][W-1:0] grid1;
    logic [T-1:0]        in_a;
    logic [T-1:0]        in_b;
    logic [T-1:0][6:0]   b_value;
    logic [11:0]         a_first_pos;
    logic [4:0]          a_first_entry;
    logic [11:0]         b_first_pos;
    logic [4:0]          b_first_entry;
    logic                broken;            // slot 0 holds the second run

    // stride gather
    always_comb begin
      grid0 = '0;
      grid1 = '0;
      for (int t = 0; t < T; t++) begin
        case (blk_qm)
          2'd0: begin
            if (i < 2 && i + 2 * t < X0) begin
              grid0[t] = slot0_entry[i + 2 * t];
            end
            if (i < 2 && i + 2 * t < LANES) begin
              grid1[t] = slot1_entry[i + 2 * t];
            end
          end
          2'd1: begin
            if (i < 4 && i + 4 * t < X0) begin
              grid0[t] = slot0_entry[i + 4 * t];
            end
            if (i < 4 && i + 4 * t < LANES) begin
              grid1[t] = slot1_entry[i + 4 * t];
            end
          end
          2'd2: begin
            if (i < 6 && i + 6 * t < X0) begin
              grid0[t] = slot0_entry[i + 6 * t];
            end
            if (i < 6 && i + 6 * t < LANES) begin
              grid1[t] = slot1_entry[i + 6 * t];
            end
          end
          default: begin
            if (i + 8 * t < X0) begin
              grid0[t] = slot0_entry[i + 8 * t];
            end
            if (i + 8 * t < LANES) begin
              grid1[t] = slot1_entry[i + 8 * t];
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
      logic         late;           // the row's first value of slot 0 is in the second group

      late = {1'b0, phase} > 4'(i);
      for (int t = 0; t < T; t++) begin
        logic [5:0] rank;

        rank     = 6'(t) - 6'(late);
        in_a[t]  = grid0[t][7] & (rank < row_first[0][i]);
        in_b0[t] = grid0[t][7] & (rank >= row_first[0][i]) & (rank < row_second[0][i]);
        in_c0[t] = grid0[t][7] & (rank >= row_second[0][i]);
        in_a1[t] = grid1[t][7] & (6'(t) < row_first[1][i]);
        in_b1[t] = grid1[t][7] & (6'(t) >= row_first[1][i]) & (6'(t) < row_second[1][i]);
        in_c1[t] = grid1[t][7] & (6'(t) >= row_second[1][i]);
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
      for (int t = 0; t < T; t++) begin
        b_value[t] = broken ? grid0[t][6:0] : grid1[t][6:0];
      end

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
      for (int t = 0; t < T; t++) begin
        c_value[i][t] = c_slot[i] ? grid1[t][6:0] : grid0[t][6:0];
        d_value[i][t] = grid1[t][6:0];
      end

      a_first_pos   = row_pos[0][i];
      a_first_entry = {4'd0, late};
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
        row_count[0][i] = row_count[0][i] + 6'(grid0[t][7]);
        row_count[1][i] = row_count[1][i] + 6'(grid1[t][7]);
      end
    end

    logic [T-1:0][6:0] a_value;

    always_comb begin
      for (int t = 0; t < T; t++) begin
        a_value[t] = grid0[t][6:0];
      end
    end

    assign row_b_slot[i] = !broken;

    assign run_value[i]     = a_value;
    assign run_in[i]        = in_a;
    assign run_pos[i]       = a_first_pos;
    assign run_entry[i]     = a_first_entry;
    assign run_rot[i]       = blk_rot[0];
    assign run_buffer[i]    = blk_buf[0];
    assign run_row[i]       = 3'(i);

    assign run_value[8+i]   = b_value;
    assign run_in[8+i]      = in_b;
    assign run_pos[8+i]     = b_first_pos;
    assign run_entry[8+i]   = b_first_entry;
    assign run_rot[8+i]     = blk_rot[row_b_slot[i]];
    assign run_buffer[8+i]  = blk_buf[row_b_slot[i]];
    assign run_row[8+i]     = 3'(i);
  end

  // RUNS PAST THE SECOND
  // Runs past a row's second take two windows of the beat, in row order: the third and fourth
  // run of one row, or the third runs of two rows.
  logic [T-1:0][6:0]         third_value;
  logic [T-1:0]              third_in;
  logic [11:0]               third_first_pos;
  logic [4:0]                third_first_entry;
  logic                      third_slot;
  logic [2:0]                third_row;
  logic [T-1:0][6:0]         fourth_value;
  logic [T-1:0]              fourth_in;
  logic [11:0]               fourth_first_pos;
  logic [4:0]                fourth_first_entry;
  logic                      fourth_slot;
  logic [2:0]                fourth_row;
  logic                      third_twice;      // more than two such runs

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

    third_value        = '0;
    third_in           = '0;
    third_first_pos    = '0;
    third_first_entry  = '0;
    third_slot         = 1'b0;
    third_row          = '0;
    fourth_value       = '0;
    fourth_in          = '0;
    fourth_first_pos   = '0;
    fourth_first_entry = '0;
    fourth_slot        = 1'b0;
    fourth_row         = '0;
    for (int i = 0; i < 8; i++) begin
      if (third_pick[i]) begin
        third_value       = third_value | c_value[i];
        third_in          = third_in | c_in[i];
        third_first_pos   = third_first_pos | c_first_pos[i];
        third_first_entry = third_first_entry | c_first_entry[i];
        third_slot        = third_slot | c_slot[i];
        third_row         = third_row | 3'(i);
      end
      if (fourth_pick_c[i]) begin
        fourth_value       = fourth_value | c_value[i];
        fourth_in          = fourth_in | c_in[i];
        fourth_first_pos   = fourth_first_pos | c_first_pos[i];
        fourth_first_entry = fourth_first_entry | c_first_entry[i];
        fourth_slot        = fourth_slot | c_slot[i];
        fourth_row         = fourth_row | 3'(i);
      end
      if (fourth_pick_d[i]) begin
        fourth_value       = fourth_value | d_value[i];
        fourth_in          = fourth_in | d_in[i];
        fourth_first_pos   = fourth_first_pos | d_first_pos[i];
        fourth_first_entry = fourth_first_entry | d_first_entry[i];
        fourth_slot        = 1'b1;
        fourth_row         = fourth_row | 3'(i);
      end
    end
  end

  assign run_value[17]    = fourth_value;
  assign run_in[17]       = fourth_in;
  assign run_pos[17]      = fourth_first_pos;
  assign run_entry[17]    = fourth_first_entry;
  assign run_rot[17]      = blk_rot[fourth_slot];
  assign run_buffer[17]   = blk_buf[fourth_slot];
  assign run_row[17]      = fourth_row;

  assign run_value[16]    = third_value;
  assign run_in[16]       = third_in;
  assign run_pos[16]      = third_first_pos;
  assign run_entry[16]    = third_first_entry;
  assign run_rot[16]      = blk_rot[third_slot];
  assign run_buffer[16]   = blk_buf[third_slot];
  assign run_row[16]      = third_row;


  assign extra_run = (|row_extra) | third_twice;

  // STREAMS
  // Stream s takes row s, s/2 or s/4 by Qm, and from it the words whose bank is its own.
  assign shared_plane = {run_plane[17], run_plane[16]};
  assign shared_rmw   = {blk_rmw[fourth_slot], blk_rmw[third_slot]};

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

  assign third_turn = turn_of(run_column[16][0]);

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      int r;

      case (blk_qm)
        2'd0:    r = s / 4;
        2'd1:    r = s / 2;
        default: r = s;
      endcase
      for (int x = 0; x < 2; x++) begin
        own_plane[s][x]  = run_plane[8 * x + r];
        own_column[s][x] = run_column[8 * x + r];
        own_key[s][x]    = run_key[8 * x + r];
        own_mask[s][x]   = run_mask[8 * x + r];
        for (int j = 0; j < WORDS; j++) begin
          own_valid[s][x][j]     = run_valid[8 * x + r][j] & (run_stream[8 * x + r][j] == 3'(s));
          shared_valid[s][x][j]  = run_valid[16 + x][j] & (run_stream[16 + x][j] == 3'(s));
          shared_column[s][x][j] = {8{shared_valid[s][x][j]}} & run_column[16 + x][j];
          shared_key[s][x][j]    = {8{shared_valid[s][x][j]}} & run_key[16 + x][j];
          shared_mask[s][x][j]   = {8{shared_valid[s][x][j]}} & run_mask[16 + x][j];
        end
        own_turn[s][x] = turn_of(run_column[8 * x + r][0]);
      end
      own_rmw[s][0] = blk_rmw[0];
      own_rmw[s][1] = blk_rmw[row_b_slot[r]];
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

endmodule
