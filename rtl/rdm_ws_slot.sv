// The slots of one write stream: a head entry for each column and a spill store behind them.
module rdm_ws_slot #(
  parameter int PLANES  = 2,
  parameter int WORDS   = 3,      // words of a run
  parameter int SPILL   = 3,      // spill entries
  parameter int APPENDS = 3       // spill entries taken at one edge
) (
  input  logic                             clk,
  input  logic                             core_reset,

  input  logic [7:0]                       grant,          // head taken by its bank this cycle

  // Runs 0 to 2 are the first, second and third run of the beat, for the heads by column.
  // Their words and those of a further run for the spill store only come also in run order.
  input  logic [3:0][PLANES-1:0][7:0][6:0] run_plane,
  input  logic [3:0]                       run_rmw,
  input  logic [2:0][2:0]                  run_turn,       // words before the run passes column 7
  input  logic [2:0][7:0]                  column_valid,
  input  logic [2:0][7:0][7:0]             column_key,
  input  logic [2:0][7:0][7:0]             column_mask,
  input  logic [3:0][WORDS-1:0]            word_valid,
  input  logic [3:0][WORDS-1:0][7:0]       word_column,    // one-hot
  input  logic [3:0][WORDS-1:0][7:0]       word_key,
  input  logic [3:0][WORDS-1:0][7:0]       word_mask,

  output logic [7:0]                       head_valid,
  output logic [7:0][7:0]                  head_key,       // {bank[4:3], buffer, word[8:5]}
  output logic [7:0]                       head_rmw,
  output logic [7:0][3:0]                  head_age,
  output logic [7:0][7:0]                  head_mask,
  output logic [7:0][7:0][6:0]             head_data,      // 0 outside the mask
  output logic                             held,           // any entry valid
  output logic                             held_rmw,       // any repetition entry
  output logic [3:0]                       held_buffers,   // buffers of the valid entries
  output logic                             overflow
);

  function automatic logic [3:0] older_by_one(input logic [3:0] age);
    return (age == 4'd15) ? 4'd15 : age + 4'd1;
  endfunction

  // Spill entry 0 is the youngest. Valid entries are 0 to count-1.
  logic [SPILL-1:0]            spill_valid;
  logic [SPILL-1:0][2:0]       spill_column;
  logic [SPILL-1:0][7:0]       spill_key;
  logic [SPILL-1:0]            spill_rmw;
  logic [SPILL-1:0][3:0]       spill_age;
  logic [SPILL-1:0][7:0]       spill_mask;
  logic [SPILL-1:0][7:0][6:0]  spill_data;     // bytes outside the mask are left as they come

  // PROMOTION
  // Only the oldest spill entry moves up, once its column's head has left.
  logic [SPILL-1:0]  oldest;
  logic [2:0]        up_column;
  logic [7:0]        up_key;
  logic              up_rmw;
  logic [3:0]        up_age;
  logic [7:0]        up_mask;
  logic [7:0][6:0]   up_data;
  logic              promote;

  always_comb begin
    up_column = '0;
    up_key    = '0;
    up_rmw    = 1'b0;
    up_age    = '0;
    up_mask   = '0;
    up_data   = '0;
    for (int e = 0; e < SPILL; e++) begin
      oldest[e] = (e == SPILL - 1) ? spill_valid[e] : spill_valid[e] & ~spill_valid[e + 1];
      up_column = up_column | ({3{oldest[e]}} & spill_column[e]);
      up_key    = up_key | ({8{oldest[e]}} & spill_key[e]);
      up_rmw    = up_rmw | (oldest[e] & spill_rmw[e]);
      up_age    = up_age | ({4{oldest[e]}} & spill_age[e]);
      up_mask   = up_mask | ({8{oldest[e]}} & spill_mask[e]);
      up_data   = up_data | ({56{oldest[e]}} & spill_data[e]);
    end
  end

  logic [7:0]        survive;
  logic [SPILL-1:0]  kept;
  logic [7:0]        waiting;

  assign survive = head_valid & ~grant;
  assign promote = spill_valid[0] & ~survive[up_column];

  always_comb begin
    waiting = '0;
    for (int e = 0; e < SPILL; e++) begin
      kept[e] = spill_valid[e] & ~(promote & oldest[e]);
      if (kept[e]) begin
        waiting[spill_column[e]] = 1'b1;
      end
    end
  end

  logic [7:0] up_here;
  logic [7:0] young_here;

  assign up_here    = 8'(1) << up_column;
  assign young_here = 8'(1) << spill_column[0];

  // The words on the oldest spill entry's column are compared with it, so that the grant only
  // chooses between these results and those of the heads.
  logic [2:0] up_fits;

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      up_fits[x] = 1'b0;
      for (int k = 0; k < WORDS; k++) begin
        up_fits[x] = up_fits[x] | ((|(word_column[x][k] & up_here)) & (word_key[x][k] == up_key) &
                                   ~(up_rmw & (|(up_mask & word_mask[x][k]))));
      end
    end
  end

  // HEADS
  // Words of the three runs merge in turn into the head with their key, or take a free head when
  // no older word of their column waits in the spill store. A repetition word never merges onto a
  // byte the head holds.
  logic [7:0]             next_valid;
  logic [7:0][7:0]        next_key;
  logic [7:0]             next_rmw;
  logic [7:0][3:0]        next_age;
  logic [7:0][7:0]        next_mask;
  logic [7:0][7:0][6:0]   next_data;
  logic [2:0][7:0]        left;             // word that found no head

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic            from_spill;
      logic            now_valid;
      logic            now_rmw;
      logic            blocked;
      logic [2:0]      head_fits;
      logic [2:0][2:0] same_word;        // [earlier][later]
      logic [2:0][2:0] shared_byte;
      logic [2:0]      entered;
      logic [2:0]      loaded;
      logic [7:0]      new_bytes;

      from_spill = promote & (up_column == 3'(c));

      for (int x = 0; x < 3; x++) begin
        head_fits[x] = (column_key[x][c] == head_key[c]) &
                       ~(head_rmw[c] & (|(head_mask[c] & column_mask[x][c])));
        for (int y = 0; y < 3; y++) begin
          same_word[y][x]   = column_key[y][c] == column_key[x][c];
          shared_byte[y][x] = |(column_mask[y][c] & column_mask[x][c]);
        end
      end

      now_valid = survive[c] | from_spill;
      now_rmw   = survive[c] ? head_rmw[c] : up_rmw;
      blocked   = waiting[c];
      entered   = '0;
      loaded    = '0;
      for (int x = 0; x < 3; x++) begin
        logic fits;
        logic clash;
        logic take;
        logic load;

        fits  = survive[c] ? head_fits[x] : (from_spill ? up_fits[x] : 1'b0);
        clash = 1'b0;
        for (int y = 0; y < x; y++) begin
          fits  = fits | (loaded[y] & same_word[y][x]);
          clash = clash | (entered[y] & shared_byte[y][x]);
        end
        take       = column_valid[x][c] & now_valid & fits & ~(now_rmw & clash);
        load       = column_valid[x][c] & ~now_valid & ~blocked;
        left[x][c] = column_valid[x][c] & ~take & ~load;
        entered[x] = take | load;
        loaded[x]  = load;
        blocked    = blocked | left[x][c];
        now_valid  = now_valid | load;
        if (load) begin
          now_rmw = run_rmw[x];
        end
      end

      next_valid[c] = now_valid;
      next_rmw[c]   = now_rmw;
      next_key[c]   = survive[c] ? head_key[c] : up_key;
      for (int x = 0; x < 3; x++) begin
        if (loaded[x]) begin
          next_key[c] = column_key[x][c];
        end
      end
      next_age[c] = survive[c] ? older_by_one(head_age[c]) : (from_spill ? older_by_one(up_age) : 4'd0);

      // Words of one head never share a byte, so the bytes are OR-ed. A head's bytes outside its
      // mask are 0, and a promoted entry's are cleared here.
      new_bytes = '0;
      for (int x = 0; x < 3; x++) begin
        new_bytes = new_bytes | ({8{entered[x]}} & column_mask[x][c]);
      end
      next_mask[c] = new_bytes | (survive[c] ? head_mask[c] : (from_spill ? up_mask : 8'd0));
      for (int b = 0; b < 8; b++) begin
        next_data[c][b] = ({7{survive[c]}} & head_data[c][b]) | ({7{from_spill & up_mask[b]}} & up_data[b]);
        for (int x = 0; x < 3; x++) begin
          next_data[c][b] = next_data[c][b] |
                            ({7{entered[x] & column_mask[x][c][b]}} & run_plane[x][c % PLANES][b]);
        end
      end
    end
  end

  // WORDS LEFT
  logic [2:0][WORDS-1:0] word_left;
  logic [2:0][WORDS-1:0] at_young;       // the word is for the youngest entry's column

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      for (int k = 0; k < WORDS; k++) begin
        word_left[x][k] = word_valid[x][k] & (|(word_column[x][k] & left[x]));
        at_young[x][k]  = word_valid[x][k] & (|(word_column[x][k] & young_here));
      end
    end
  end

  // YOUNGEST SPILL ENTRY
  // A word that found no head merges into the youngest spill entry when that holds its word, so
  // a word split over beats takes one entry.
  logic [2:0]       join_run;
  logic [7:0]       young_mask;
  logic [7:0][6:0]  young_data;

  always_comb begin
    logic [7:0]            mask;
    logic [7:0]            filled;
    logic [2:0][7:0]       word_bytes;
    logic [2:0][7:0][6:0]  word_data;

    mask   = spill_mask[0];
    filled = '0;
    for (int x = 0; x < 3; x++) begin
      logic       candidate;
      logic [7:0] key;

      candidate     = 1'b0;
      key           = '0;
      word_bytes[x] = '0;
      word_data[x]  = '0;
      for (int k = 0; k < WORDS; k++) begin
        logic here;

        here          = |(word_column[x][k] & young_here);
        candidate     = candidate | (here & word_left[x][k]);
        key           = key | ({8{here}} & word_key[x][k]);
        word_bytes[x] = word_bytes[x] | ({8{here}} & word_mask[x][k]);
      end
      for (int q = 0; q < PLANES; q++) begin
        if (32'(spill_column[0]) % PLANES == q) begin
          word_data[x] = run_plane[x][q];
        end
      end
      join_run[x] = kept[0] & candidate & (key == spill_key[0]) & ~(spill_rmw[0] & (|(mask & word_bytes[x])));
      if (join_run[x]) begin
        mask   = mask | word_bytes[x];
        filled = filled | word_bytes[x];
      end
    end
    young_mask = mask;

    // the joining words never share a byte
    for (int b = 0; b < 8; b++) begin
      young_data[b] = {7{~filled[b]}} & spill_data[0][b];
      for (int x = 0; x < 3; x++) begin
        young_data[b] = young_data[b] | ({7{join_run[x] & word_bytes[x][b]}} & word_data[x][b]);
      end
    end
  end

  // APPENDS
  // Words left over go to the spill store by run, the first three runs by column and the fourth
  // in run order. The word with e words behind it becomes entry e, so the last is the youngest.
  // A run that passes column 7 is taken from the word after the pass.
  logic [3:0][WORDS-1:0]            pending;
  logic [3:0][WORDS-1:0][1:0]       after;       // pending words behind, saturating at 3
  logic [2:0]                       new_count;   // pending words, saturating at APPENDS + 1
  logic [1:0]                       shift;       // entries taken, at most APPENDS
  logic [APPENDS-1:0][2:0]          new_column;
  logic [APPENDS-1:0][7:0]          new_key;
  logic [APPENDS-1:0]               new_rmw;
  logic [APPENDS-1:0][7:0]          new_mask;
  logic [APPENDS-1:0][7:0][6:0]     new_data;

  function automatic logic [1:0] add_saturated(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;

    sum = {1'b0, a} + {1'b0, b};
    return (sum > 3'd3) ? 2'd3 : sum[1:0];
  endfunction

  always_comb begin
    logic [3:0][2:0]       run_count;
    logic [3:0][1:0]       runs_behind;
    logic [3:0][WORDS-1:0][2:0] rank;     // place of the word in its run's order
    logic [3:0]                 total;

    for (int x = 0; x < 4; x++) begin
      logic [2:0] turn;

      turn = (x < 3) ? run_turn[x] : 3'd0;
      for (int k = 0; k < WORDS; k++) begin
        pending[x][k] = (x < 3) ? word_left[x][k] & ~(join_run[x] & at_young[x][k]) : word_valid[x][k];
        rank[x][k]    = (3'(k) >= turn) ? 3'(k) - turn : 3'(k + WORDS) - turn;
      end
    end

    total = '0;
    for (int x = 3; x >= 0; x--) begin
      run_count[x]   = '0;
      runs_behind[x] = '0;
      if (x < 3) begin
        runs_behind[x] = add_saturated(runs_behind[x + 1],
                                       (run_count[x + 1] > 3'd3) ? 2'd3 : run_count[x + 1][1:0]);
      end
      for (int k = 0; k < WORDS; k++) begin
        run_count[x] = run_count[x] + 3'(pending[x][k]);
      end
      total = total + 4'(run_count[x]);
    end
    new_count = (total > 4'(APPENDS)) ? 3'(APPENDS + 1) : total[2:0];
    shift     = (total > 4'(APPENDS)) ? 2'(APPENDS) : total[1:0];

    for (int x = 0; x < 4; x++) begin
      for (int k = 0; k < WORDS; k++) begin
        logic [1:0] inner;

        inner = '0;
        for (int m = 0; m < WORDS; m++) begin
          if (pending[x][m] && rank[x][m] > rank[x][k]) begin
            inner = add_saturated(inner, 2'd1);
          end
        end
        after[x][k] = add_saturated(runs_behind[x], inner);
      end
    end

    new_column = '0;
    new_key    = '0;
    new_rmw    = '0;
    new_mask   = '0;
    new_data   = '0;
    for (int e = 0; e < APPENDS; e++) begin
      logic [3:0][PLANES-1:0] from_plane;

      from_plane = '0;
      for (int x = 0; x < 4; x++) begin
        for (int k = 0; k < WORDS; k++) begin
          logic chosen;

          chosen = pending[x][k] & (after[x][k] == 2'(e));
          for (int c = 0; c < 8; c++) begin
            new_column[e] = new_column[e] | ({3{chosen & word_column[x][k][c]}} & 3'(c));
          end
          new_key[e]    = new_key[e] | ({8{chosen}} & word_key[x][k]);
          new_mask[e]   = new_mask[e] | ({8{chosen}} & word_mask[x][k]);
          new_rmw[e]    = new_rmw[e] | (chosen & run_rmw[x]);
          for (int q = 0; q < PLANES; q++) begin
            for (int c = q; c < 8; c += PLANES) begin
              from_plane[x][q] = from_plane[x][q] | (chosen & word_column[x][k][c]);
            end
          end
        end
      end
      // the word's bytes sit in the plane of its column in its run
      for (int x = 0; x < 4; x++) begin
        for (int q = 0; q < PLANES; q++) begin
          new_data[e] = new_data[e] | ({56{from_plane[x][q]}} & run_plane[x][q]);
        end
      end
    end
  end

  // More words than append ports, or a shift that would push out a kept entry.
  always_comb begin
    overflow = new_count > 3'(APPENDS);
    for (int n = 1; n <= APPENDS; n++) begin
      if (n <= SPILL && shift == 2'(n) && kept[SPILL - n]) begin
        overflow = 1'b1;
      end
    end
  end

  // REGISTERS
  logic [SPILL-1:0] shifted_valid;

  always_comb begin
    for (int e = 0; e < SPILL; e++) begin
      shifted_valid[e] = 1'b0;
      for (int n = 0; n <= APPENDS; n++) begin
        if (shift == 2'(n)) begin
          if (e < n) begin
            shifted_valid[e] = 1'b1;
          end else begin
            shifted_valid[e] = kept[e - n];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_valid  <= '0;
      spill_valid <= '0;
    end else begin
      head_valid  <= next_valid;
      spill_valid <= shifted_valid;
    end
  end

  always_ff @(posedge clk) begin
    head_key  <= next_key;
    head_rmw  <= next_rmw;
    head_age  <= next_age;
    head_mask <= next_mask;
    head_data <= next_data;
    for (int e = 0; e < SPILL; e++) begin
      for (int n = 0; n <= APPENDS; n++) begin
        if (shift == 2'(n)) begin
          if (e < n) begin
            spill_column[e] <= new_column[e];
            spill_key[e]    <= new_key[e];
            spill_rmw[e]    <= new_rmw[e];
            spill_age[e]    <= 4'd0;
            spill_mask[e]   <= new_mask[e];
            spill_data[e]   <= new_data[e];
          end else if (e == n) begin
            spill_column[e] <= spill_column[0];
            spill_key[e]    <= spill_key[0];
            spill_rmw[e]    <= spill_rmw[0];
            spill_age[e]    <= older_by_one(spill_age[0]);
            spill_mask[e]   <= young_mask;
            spill_data[e]   <= young_data;
          end else begin
            spill_column[e] <= spill_column[e - n];
            spill_key[e]    <= spill_key[e - n];
            spill_rmw[e]    <= spill_rmw[e - n];
            spill_age[e]    <= older_by_one(spill_age[e - n]);
            spill_mask[e]   <= spill_mask[e - n];
            spill_data[e]   <= spill_data[e - n];
          end
        end
      end
    end
  end

  // HELD FLAGS
  // Every word of the beat lands in an entry, and every spill entry stays or moves up, so the
  // flags after the edge follow from the surviving heads, the spill store and the new words
  // alone. They leave the stream from flops for the branch gate and the pending flags.
  logic       next_held;
  logic [3:0] next_buffers;

  always_comb begin
    next_held    = (|survive) | spill_valid[0];
    next_buffers = '0;
    for (int c = 0; c < 8; c++) begin
      if (survive[c]) begin
        next_buffers[head_key[c][5:4]] = 1'b1;
      end
    end
    for (int e = 0; e < SPILL; e++) begin
      if (spill_valid[e]) begin
        next_buffers[spill_key[e][5:4]] = 1'b1;
      end
    end
    for (int x = 0; x < 4; x++) begin
      for (int k = 0; k < WORDS; k++) begin
        if (word_valid[x][k]) begin
          next_held                         = 1'b1;
          next_buffers[word_key[x][k][5:4]] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      held         <= 1'b0;
      held_buffers <= '0;
    end else begin
      held         <= next_held;
      held_buffers <= next_buffers;
    end
  end

  logic [3:0] valid_buffers;

  always_comb begin
    valid_buffers = '0;
    held_rmw      = 1'b0;
    for (int c = 0; c < 8; c++) begin
      if (head_valid[c]) begin
        valid_buffers[head_key[c][5:4]] = 1'b1;
      end
      held_rmw = held_rmw | (head_valid[c] & head_rmw[c]);
    end
    for (int e = 0; e < SPILL; e++) begin
      if (spill_valid[e]) begin
        valid_buffers[spill_key[e][5:4]] = 1'b1;
      end
      held_rmw = held_rmw | (spill_valid[e] & spill_rmw[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (held == ((|head_valid) | (|spill_valid)));
      assert (held_buffers == valid_buffers);
    end
  end

endmodule
