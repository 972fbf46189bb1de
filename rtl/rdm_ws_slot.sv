// The slots of one write stream: a head entry for each column and a spill store behind them.
module rdm_ws_slot #(
  parameter int PLANES  = 2,
  parameter int WORDS   = 3,      // words of a run
  parameter int SPILL   = 3,      // spill entries
  parameter int APPENDS = 3       // spill entries taken at one edge
) (
  input  logic                    clk,
  input  logic                    core_reset,

  input  logic [7:0]              grant,          // head taken by its bank this cycle

  // words of the beat by column: first, second and third run
  input  logic [PLANES-1:0][63:0] a_plane,
  input  logic [7:0]              a_valid,
  input  logic [7:0][7:0]         a_key,
  input  logic [7:0][7:0]         a_mask,
  input  logic                    a_rmw,
  input  logic [PLANES-1:0][63:0] b_plane,
  input  logic [7:0]              b_valid,
  input  logic [7:0][7:0]         b_key,
  input  logic [7:0][7:0]         b_mask,
  input  logic                    b_rmw,

  input  logic [PLANES-1:0][63:0] c_plane,
  input  logic [7:0]              c_valid,
  input  logic [7:0][7:0]         c_key,
  input  logic [7:0][7:0]         c_mask,
  input  logic                    c_rmw,

  // words of a further run, in run order, for the spill store only
  input  logic [PLANES-1:0][63:0] d_plane,
  input  logic [WORDS-1:0]        d_valid,
  input  logic [WORDS-1:0][2:0]   d_column,
  input  logic [WORDS-1:0][7:0]   d_key,
  input  logic [WORDS-1:0][7:0]   d_mask,
  input  logic                    d_rmw,

  output logic [7:0]              head_valid,
  output logic [7:0][7:0]         head_key,       // {bank[4:3], buffer, word[8:5]}
  output logic [7:0]              head_rmw,
  output logic [7:0][3:0]         head_age,
  output logic [7:0][7:0]         head_mask,
  output logic [7:0][63:0]        head_data,
  output logic                    held,           // any entry valid
  output logic                    held_rmw,       // any repetition entry
  output logic [3:0]              held_buffers,   // buffers of the valid entries
  output logic                    overflow
);

  localparam int CANDIDATES = 24 + WORDS;

  // Spill entry 0 is the youngest. Valid entries are 0 to count-1.
  logic [SPILL-1:0]        spill_valid;
  logic [SPILL-1:0][2:0]   spill_column;
  logic [SPILL-1:0][7:0]   spill_key;
  logic [SPILL-1:0]        spill_rmw;
  logic [SPILL-1:0][3:0]   spill_age;
  logic [SPILL-1:0][7:0]   spill_mask;
  logic [SPILL-1:0][63:0]  spill_data;

  // PROMOTION
  // Only the oldest spill entry moves up, once its column's head has left.
  logic [SPILL-1:0]  oldest;
  logic [2:0]        up_column;
  logic [7:0]        up_key;
  logic              up_rmw;
  logic [3:0]        up_age;
  logic [7:0]        up_mask;
  logic [63:0]       up_data;
  logic              promote;

  always_comb begin
    up_column = '0;
    up_key    = '0;
    up_rmw    = 1'b0;
    up_age    = '0;
    up_mask   = '0;
    up_data   = '0;
    for (int e = 0; e < SPILL; e++) begin
      if (e == SPILL - 1) begin
        oldest[e] = spill_valid[e];
      end else begin
        oldest[e] = spill_valid[e] & ~spill_valid[e + 1];
      end
      up_column = up_column | ({3{oldest[e]}} & spill_column[e]);
      up_key    = up_key | ({8{oldest[e]}} & spill_key[e]);
      up_rmw    = up_rmw | (oldest[e] & spill_rmw[e]);
      up_age    = up_age | ({4{oldest[e]}} & spill_age[e]);
      up_mask   = up_mask | ({8{oldest[e]}} & spill_mask[e]);
      up_data   = up_data | ({64{oldest[e]}} & spill_data[e]);
    end
  end

  assign promote = spill_valid[0] & ~(head_valid[up_column] & ~grant[up_column]);

  logic [SPILL-1:0] kept;
  logic [7:0]       waiting;

  always_comb begin
    waiting = '0;
    for (int e = 0; e < SPILL; e++) begin
      kept[e] = spill_valid[e] & ~(promote & oldest[e]);
      if (kept[e]) begin
        waiting[spill_column[e]] = 1'b1;
      end
    end
  end

  // HEADS
  // Words of the three runs merge in turn into the head with their key, or take a free head when
  // no older word of their column waits in the spill store. A repetition word never merges onto a
  // byte the head holds. Words of one head never share a byte, so their bytes are OR-ed.
  logic [7:0]        next_valid;
  logic [7:0][7:0]   next_key;
  logic [7:0]        next_rmw;
  logic [7:0][3:0]   next_age;
  logic [7:0][7:0]   next_mask;
  logic [7:0][63:0]  next_data;
  logic [7:0]        left_a;           // word that found no head
  logic [7:0]        left_b;
  logic [7:0]        left_c;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic        survive;
      logic        from_spill;
      logic        now_valid;
      logic [7:0]  now_key;
      logic        now_rmw;
      logic [7:0]  now_mask;
      logic [3:0]  base_age;
      logic        blocked;
      logic [2:0]  word_valid;
      logic [2:0][7:0] word_key;
      logic [2:0][7:0] word_mask;
      logic [2:0]  word_rmw;
      logic [2:0]  enter;
      logic [2:0]  left;
      logic [7:0]  keep_bytes;

      survive    = head_valid[c] & ~grant[c];
      from_spill = promote & (up_column == 3'(c));
      now_valid  = survive | from_spill;
      now_key    = survive ? head_key[c] : up_key;
      now_rmw    = survive ? head_rmw[c] : up_rmw;
      now_mask   = survive ? head_mask[c] : (from_spill ? up_mask : 8'd0);
      base_age   = survive ? head_age[c] : up_age;
      base_age   = (base_age == 4'd15) ? 4'd15 : base_age + 4'd1;
      next_age[c] = now_valid ? base_age : 4'd0;
      blocked    = waiting[c];
      word_valid = {c_valid[c], b_valid[c], a_valid[c]};
      word_key   = {c_key[c], b_key[c], a_key[c]};
      word_mask  = {c_mask[c], b_mask[c], a_mask[c]};
      word_rmw   = {c_rmw, b_rmw, a_rmw};
      keep_bytes = now_mask;

      for (int w = 0; w < 3; w++) begin
        logic take;
        logic load;

        take     = word_valid[w] & now_valid & (word_key[w] == now_key) &
                   ~(now_rmw & (|(now_mask & word_mask[w])));
        load     = word_valid[w] & ~now_valid & ~blocked;
        left[w]  = word_valid[w] & ~take & ~load;
        enter[w] = take | load;
        blocked  = blocked | left[w];
        if (load) begin
          now_key = word_key[w];
          now_rmw = word_rmw[w];
        end
        now_valid = now_valid | load;
        now_mask  = now_mask | (enter[w] ? word_mask[w] : 8'd0);
      end
      left_a[c] = left[0];
      left_b[c] = left[1];
      left_c[c] = left[2];

      next_valid[c] = now_valid;
      next_key[c]   = now_key;
      next_rmw[c]   = now_rmw;
      next_mask[c]  = now_mask;
      for (int b = 0; b < 8; b++) begin
        logic from_a;
        logic from_b;
        logic from_c;
        logic from_old;

        from_a   = enter[0] & a_mask[c][b];
        from_b   = enter[1] & b_mask[c][b];
        from_c   = enter[2] & c_mask[c][b];
        from_old = keep_bytes[b];
        next_data[c][8*b +: 8] = ({8{from_a}} & a_plane[c % PLANES][8*b +: 8]) |
                                 ({8{from_b}} & b_plane[c % PLANES][8*b +: 8]) |
                                 ({8{from_c}} & c_plane[c % PLANES][8*b +: 8]) |
                                 ({8{from_old & survive}} & head_data[c][8*b +: 8]) |
                                 ({8{from_old & ~survive}} & up_data[8*b +: 8]);
      end
    end
  end

  // YOUNGEST SPILL ENTRY
  // A word that found no head merges into the youngest spill entry when that holds its word, so
  // a word split over beats takes one entry.
  logic [2:0]         young_column;
  logic               join_a;
  logic               join_b;
  logic               join_c;
  logic [7:0]         young_mask;
  logic [63:0]        young_data;

  assign young_column = spill_column[0];

  always_comb begin
    logic [7:0] mask;

    mask   = spill_mask[0];
    join_a = kept[0] & left_a[young_column] & (a_key[young_column] == spill_key[0]) &
             ~(spill_rmw[0] & (|(mask & a_mask[young_column])));
    if (join_a) begin
      mask = mask | a_mask[young_column];
    end
    join_b = kept[0] & left_b[young_column] & (b_key[young_column] == spill_key[0]) &
             ~(spill_rmw[0] & (|(mask & b_mask[young_column])));
    if (join_b) begin
      mask = mask | b_mask[young_column];
    end
    join_c = kept[0] & left_c[young_column] & (c_key[young_column] == spill_key[0]) &
             ~(spill_rmw[0] & (|(mask & c_mask[young_column])));
    if (join_c) begin
      mask = mask | c_mask[young_column];
    end
    young_mask = mask;

    young_data = spill_data[0];
    for (int b = 0; b < 8; b++) begin
      if (join_a && a_mask[young_column][b]) begin
        young_data[8*b +: 8] = a_plane[32'(young_column) % PLANES][8*b +: 8];
      end
      if (join_b && b_mask[young_column][b]) begin
        young_data[8*b +: 8] = b_plane[32'(young_column) % PLANES][8*b +: 8];
      end
      if (join_c && c_mask[young_column][b]) begin
        young_data[8*b +: 8] = c_plane[32'(young_column) % PLANES][8*b +: 8];
      end
    end
  end

  // APPENDS
  // Words left over go to the spill store by run, then by column, and the further run in run order.
  logic [CANDIDATES-1:0]     pending;
  logic [APPENDS-1:0][2:0]   new_column;
  logic [APPENDS-1:0][7:0]   new_key;
  logic [APPENDS-1:0]        new_rmw;
  logic [APPENDS-1:0][7:0]   new_mask;
  logic [APPENDS-1:0][63:0]  new_data;
  logic [1:0]                new_count;
  logic                      too_many;

  always_comb begin
    logic [CANDIDATES-1:0] left;

    for (int c = 0; c < 8; c++) begin
      pending[c]      = left_a[c] & ~(join_a & (young_column == 3'(c)));
      pending[c + 8]  = left_b[c] & ~(join_b & (young_column == 3'(c)));
      pending[c + 16] = left_c[c] & ~(join_c & (young_column == 3'(c)));
    end
    for (int j = 0; j < WORDS; j++) begin
      pending[24 + j] = d_valid[j];
    end

    left       = pending;
    new_column = '0;
    new_key    = '0;
    new_rmw    = '0;
    new_mask   = '0;
    new_data   = '0;
    new_count  = '0;
    for (int p = 0; p < APPENDS; p++) begin
      logic [CANDIDATES-1:0] chosen;
      logic                  found;
      logic [PLANES-1:0]     from_a;
      logic [PLANES-1:0]     from_b;
      logic [PLANES-1:0]     from_c;
      logic [PLANES-1:0]     from_d;

      // lowest word left
      chosen = '0;
      found  = 1'b0;
      for (int k = 0; k < CANDIDATES; k++) begin
        if (left[k] && !found) begin
          found     = 1'b1;
          chosen[k] = 1'b1;
          left[k]   = 1'b0;
        end
      end
      if (found) begin
        new_count = new_count + 2'd1;
      end

      from_a = '0;
      from_b = '0;
      from_c = '0;
      from_d = '0;
      for (int c = 0; c < 8; c++) begin
        if (chosen[c] || chosen[c + 8] || chosen[c + 16]) begin
          new_column[p] = new_column[p] | 3'(c);
        end
        new_key[p]  = new_key[p] | ({8{chosen[c]}} & a_key[c]) | ({8{chosen[c + 8]}} & b_key[c]) |
                      ({8{chosen[c + 16]}} & c_key[c]);
        new_mask[p] = new_mask[p] | ({8{chosen[c]}} & a_mask[c]) | ({8{chosen[c + 8]}} & b_mask[c]) |
                      ({8{chosen[c + 16]}} & c_mask[c]);
        from_a[c % PLANES] = from_a[c % PLANES] | chosen[c];
        from_b[c % PLANES] = from_b[c % PLANES] | chosen[c + 8];
        from_c[c % PLANES] = from_c[c % PLANES] | chosen[c + 16];
      end
      for (int j = 0; j < WORDS; j++) begin
        new_column[p] = new_column[p] | ({3{chosen[24 + j]}} & d_column[j]);
        new_key[p]    = new_key[p] | ({8{chosen[24 + j]}} & d_key[j]);
        new_mask[p]   = new_mask[p] | ({8{chosen[24 + j]}} & d_mask[j]);
        for (int q = 0; q < PLANES; q++) begin
          from_d[q] = from_d[q] | (chosen[24 + j] & (32'(d_column[j]) % PLANES == q));
        end
      end
      new_rmw[p] = ((|chosen[7:0]) & a_rmw) | ((|chosen[15:8]) & b_rmw) | ((|chosen[23:16]) & c_rmw) |
                   ((|chosen[CANDIDATES-1:24]) & d_rmw);

      // the word's bytes sit in the plane of its column in its run
      for (int q = 0; q < PLANES; q++) begin
        new_data[p] = new_data[p] | ({64{from_a[q]}} & a_plane[q]) | ({64{from_b[q]}} & b_plane[q]) |
                      ({64{from_c[q]}} & c_plane[q]) | ({64{from_d[q]}} & d_plane[q]);
      end
    end
    too_many = |left;
  end

  // The entry that a shift by the new words would push out must be free.
  always_comb begin
    overflow = too_many;
    for (int n = 1; n <= APPENDS; n++) begin
      if (new_count == 2'(n) && kept[SPILL - n]) begin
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
        if (new_count == 2'(n)) begin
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

  // HELD FLAGS
  // held and held_buffers are registered from the next entries, so they equal
  // what the valid entries give while they leave the stream from flops for the
  // branch gate and the pending flags.
  logic [3:0] next_buffers;

  always_comb begin
    next_buffers = '0;
    for (int c = 0; c < 8; c++) begin
      if (next_valid[c]) begin
        next_buffers[next_key[c][5:4]] = 1'b1;
      end
    end
    for (int e = 0; e < SPILL; e++) begin
      for (int n = 0; n <= APPENDS; n++) begin
        if (new_count == 2'(n) && shifted_valid[e]) begin
          if (e < n) begin
            next_buffers[new_key[n - 1 - e][5:4]] = 1'b1;
          end else if (e == n) begin
            next_buffers[spill_key[0][5:4]] = 1'b1;
          end else begin
            next_buffers[spill_key[e - n][5:4]] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      held         <= 1'b0;
      held_buffers <= '0;
    end else begin
      held         <= (|next_valid) | (|shifted_valid);
      held_buffers <= next_buffers;
    end
  end

  logic [3:0] valid_buffers;

  always_comb begin
    valid_buffers = '0;
    for (int c = 0; c < 8; c++) begin
      if (head_valid[c]) begin
        valid_buffers[head_key[c][5:4]] = 1'b1;
      end
    end
    for (int e = 0; e < SPILL; e++) begin
      if (spill_valid[e]) begin
        valid_buffers[spill_key[e][5:4]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (held == ((|head_valid) | (|spill_valid)));
      assert (held_buffers == valid_buffers);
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
        if (new_count == 2'(n)) begin
          if (e < n) begin
            spill_column[e] <= new_column[n - 1 - e];
            spill_key[e]    <= new_key[n - 1 - e];
            spill_rmw[e]    <= new_rmw[n - 1 - e];
            spill_age[e]    <= 4'd0;
            spill_mask[e]   <= new_mask[n - 1 - e];
            spill_data[e]   <= new_data[n - 1 - e];
          end else if (e == n) begin
            spill_column[e] <= spill_column[0];
            spill_key[e]    <= spill_key[0];
            spill_rmw[e]    <= spill_rmw[0];
            spill_age[e]    <= (spill_age[0] == 4'd15) ? 4'd15 : spill_age[0] + 4'd1;
            spill_mask[e]   <= young_mask;
            spill_data[e]   <= young_data;
          end else begin
            spill_column[e] <= spill_column[e - n];
            spill_key[e]    <= spill_key[e - n];
            spill_rmw[e]    <= spill_rmw[e - n];
            spill_age[e]    <= (spill_age[e - n] == 4'd15) ? 4'd15 : spill_age[e - n] + 4'd1;
            spill_mask[e]   <= spill_mask[e - n];
            spill_data[e]   <= spill_data[e - n];
          end
        end
      end
    end
  end

  // OUTPUTS
  always_comb begin
    held_rmw = 1'b0;
    for (int c = 0; c < 8; c++) begin
      held_rmw = held_rmw | (head_valid[c] & head_rmw[c]);
    end
    for (int e = 0; e < SPILL; e++) begin
      held_rmw = held_rmw | (spill_valid[e] & spill_rmw[e]);
    end
  end

endmodule
