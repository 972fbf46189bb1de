// Buffer control: buffer states, dirty rows, announcements, frees, flush and clears.
module rdm_buffer_ctrl (
  input  logic                    clk,
  input  logic                    core_reset,

  // FRONT END
  output logic                    clean_valid,
  output logic [1:0]              clean_buf,
  output logic                    run,
  input  logic                    alloc,
  input  logic [7:0]              alloc_tag,
  input  logic [3:0]              alloc_index,

  // ANNOUNCED BLOCK
  input  logic                    next_valid,
  input  logic [11:0]             next_first_pos,       // position of index 0
  input  logic [11:0]             next_last_pos,        // position of index E-1
  input  logic [12:0]             next_ncb,

  // FRONT-END OUTPUT (EDGE 4)
  input  logic                    beat_valid,
  input  logic [1:0]              blk_valid,
  input  logic [1:0][1:0]         blk_buf,
  input  logic [1:0]              blk_rmw,
  input  logic [1:0]              blk_first,
  input  logic [1:0]              blk_last,

  // WRITE SCHEDULE AND BANKS
  input  logic [3:0]              ws_pending,
  input  logic [3:0]              bank_hold,            // an add of buffer b waited a cycle ago
  input  logic                    bank_add_recent,      // an add was in a bank two cycles ago
  input  logic [3:0][4:0]         rot,
  output logic [3:0]              clr_active,           // a copy for each group of eight banks
  output logic                    clr_busy,             // a clear is loading or active
  output logic [1:0]              clr_buf,
  output logic [127:0]            clr_rows,
  output logic [4:0]              clr_rot,
  input  logic [3:0]              clr_done,             // each group of eight banks, a cycle late
  output logic [3:0]              init_active,          // a copy for each group of eight banks
  input  logic [3:0]              init_done,            // each group of eight banks, a cycle late

  // DECODER
  output logic                    dec_cb_valid,
  input  logic                    dec_cb_ready,
  output logic [1:0]              dec_cb_buf,
  output logic [7:0]              dec_cb_tag,
  output logic [3:0]              dec_cb_index,
  output logic [7:0]              dec_cb_seq,
  input  logic                    dec_free_valid,
  input  logic [1:0]              dec_free_buf,
  input  logic [7:0]              dec_free_seq,
  output logic                    dec_flush_valid,
  input  logic                    dec_flush_ready,

  // IGNORED FREES, GRAY CODED FOR pclk
  output logic [7:0]              ignored_gray
);

  typedef enum logic [2:0] {
    CLEAN    = 3'd0,
    WRITING  = 3'd1,
    FULL     = 3'd2,
    READING  = 3'd3,
    CLEARING = 3'd4
  } buffer_state_t;

  buffer_state_t [3:0] state;               // without the last move to FULL, see full_taken
  buffer_state_t [3:0] state_now;
  logic [3:0]          full_taken;          // the buffer became full at this edge
  logic [3:0]          last_seen;           // the block's last beat has passed edge 4
  logic [3:0][7:0]     buf_tag;
  logic [3:0][3:0]     buf_index;
  logic [3:0][7:0]     buf_seq;
  logic [3:0][11:0]    first_pos;           // position of the block's first value
  logic [3:0][11:0]    last_pos;            // position of the block's last value
  logic [3:0][6:0]     end_row;             // row of position Ncb - 1
  logic [3:0]          all_rows;            // the block repeats positions

  logic [6:0]          clear_first_row;
  logic [6:0]          clear_last_row;
  logic [6:0]          clear_end_row;
  logic                clear_all;
  logic                clear_wraps;
  logic [127:0]        clear_rows_next;

  logic [3:0]          is_clean;
  logic [3:0]          ws_pending_last;     // ws_pending a cycle ago
  logic [3:0]          hold_clear;          // no bank holds a word of the buffer past the next edge
  logic [3:0]          full_ready;          // full unless ws_pending
  logic [3:0]          full_now;
  logic [3:0]          to_clear;
  logic [3:0]          clear_first;         // lowest buffer to clear
  logic [3:0]          clear_wraps_each;

  logic [3:0][1:0]     order;               // buffers in block order, not yet announced
  logic [1:0]          order_head_base;
  logic [1:0]          order_head;
  logic [1:0]          order_tail;
  logic [2:0]          order_count_base;
  logic [2:0]          order_count;
  logic [1:0]          head_buf;
  logic [1:0]          head_stay;           // head_buf without an announcement in this cycle
  logic [1:0]          head_moved;          // head_buf after one
  logic [3:0]          select_stay;
  logic [3:0]          select_moved;
  logic [3:0]          head_select;         // one-hot head_buf, while the order is not empty
  logic                full_stay;
  logic                full_moved;
  logic                head_full;
  logic                announce_open;       // no announcement waits past this edge
  logic [3:0]          announce_taken;      // the head was announced as it became full, a cycle ago
  logic                announce_held;       // the head was announced when already full, a cycle ago
  logic                announced;
  logic                handover;
  logic                cb_waiting;          // an announcement stays from the last cycle
  logic [7:0]          seq_base;
  logic [7:0]          seq_count;

  logic                flushed;
  logic                free_valid_q;
  logic [3:0]          free_select;         // one-hot dec_free_buf, registered
  logic [7:0]          free_seq_q;
  logic [3:0]          free_match;
  logic                free_accept;
  logic                free_ignore;
  logic [7:0]          ignored_count;
  logic [7:0]          ignored_next;

  logic                clear_start;
  logic                clear_loading;       // clr_buf chosen, clr_rows loads next
  logic                clear_active;        // clr_active, read here
  logic [1:0]          clear_next_buf;
  logic                clear_finish;
  logic                init_running;        // init_active, read here

  // CLEAN BUFFER AND RUN
  // is_clean mirrors the clean state in registers of its own, and run is a
  // register, because both travel to the front end's in_ready.
  assign clean_valid = |is_clean;
  assign clean_buf   = is_clean[0] ? 2'd0 : is_clean[1] ? 2'd1 : is_clean[2] ? 2'd2 : 2'd3;

  always_ff @(posedge clk) begin
    run <= ~core_reset & flushed & ~init_running;
  end

  // DIRTY ROWS
  // A block writes the compact indices from its first value's to its last
  // value's, circularly, so its rows are the rows between those two positions.
  // Filler rows may be cleared too, which is harmless because no value reaches
  // them. A wrapped range ends at the row of Ncb - 1, so that a small buffer
  // does not clear the rows past it. The positions and Ncb come with the
  // announcement, which still names the block when it takes its buffer.
  always_ff @(posedge clk) begin
    if (alloc) begin
      first_pos[clean_buf] <= next_first_pos;
      last_pos[clean_buf]  <= next_last_pos;
      end_row[clean_buf]   <= 7'((next_ncb - 13'd1) >> 5);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (beat_valid && blk_valid[slot] && blk_first[slot]) begin
        all_rows[blk_buf[slot]] <= blk_rmw[slot];
      end
    end
  end

  // The wrap compare runs for every buffer beside the choice of buffer.
  always_comb begin
    for (int buffer = 0; buffer < 4; buffer++) begin
      clear_wraps_each[buffer] = last_pos[buffer] < first_pos[buffer];
    end
  end

  // The range is read only by the row load in the cycle after clear_start,
  // so it loads in every cycle and clear_start stays off its load path.
  always_ff @(posedge clk) begin
    clear_first_row <= '0;
    clear_last_row  <= '0;
    clear_end_row   <= '0;
    clear_all       <= 1'b0;
    clear_wraps     <= 1'b0;
    for (int buffer = 0; buffer < 4; buffer++) begin
      if (clear_first[buffer]) begin
        clear_first_row <= first_pos[buffer][11:5];
        clear_last_row  <= last_pos[buffer][11:5];
        clear_end_row   <= end_row[buffer];
        clear_all       <= all_rows[buffer];
        clear_wraps     <= clear_wraps_each[buffer];
      end
    end
  end

  always_comb begin
    for (int row = 0; row < 128; row++) begin
      if (clear_wraps) begin
        clear_rows_next[row] = clear_all | ((7'(row) >= clear_first_row) & (7'(row) <= clear_end_row))
                             | (7'(row) <= clear_last_row);
      end else begin
        clear_rows_next[row] = clear_all | ((7'(row) >= clear_first_row) & (7'(row) <= clear_last_row));
      end
    end
  end

  // BLOCK COMPLETION
  // A block is full once ws_pending is low and every word of it in a bank
  // write register commits at the next edge. The bank terms are registered
  // next to the banks and describe this cycle from the last one.
  //
  // With ws_pending low a cycle ago no word entered a bank at this edge. A
  // word that stayed from the last cycle and does not commit at the next
  // edge is an add that lost its read then, which bank_hold shows.
  //
  // Words that entered at this edge are judged without bank terms only for
  // a block without repetition and with no add in any bank two cycles ago,
  // because no bank can then write an add at the next edge. In the other
  // case the block is found full a cycle later, one edge after its last
  // commit.
  always_ff @(posedge clk) begin
    ws_pending_last <= ws_pending;
  end

  always_comb begin
    for (int buffer = 0; buffer < 4; buffer++) begin
      hold_clear[buffer] = (~all_rows[buffer] & ~bank_add_recent)
                         | (~ws_pending_last[buffer] & ~bank_hold[buffer]);
      full_ready[buffer] = (state_now[buffer] == WRITING) & last_seen[buffer] & hold_clear[buffer];
      full_now[buffer]   = full_ready[buffer] & ~ws_pending[buffer];
    end
  end

  // last_seen is cleared when the buffer is taken, which keeps full_now off
  // this register's input.
  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 4; buffer++) begin
      if (core_reset || (alloc && clean_buf == 2'(buffer))) begin
        last_seen[buffer] <= 1'b0;
      end else begin
        for (int slot = 0; slot < 2; slot++) begin
          if (beat_valid && blk_valid[slot] && blk_last[slot] && blk_buf[slot] == 2'(buffer)) begin
            last_seen[buffer] <= 1'b1;
          end
        end
      end
    end
  end

  // ANNOUNCEMENT ORDER
  // ws_pending arrives late from across the die, so an announcement is taken
  // by one gate into five flops, one for each buffer that can become full and
  // one for a head that is full already. The order head and count, the
  // sequence number and dec_cb_valid add it in the next cycle to registers of
  // their own.
  assign announced    = announce_held | (|announce_taken);
  assign order_head   = order_head_base + 2'(announced);
  assign order_count  = order_count_base - 3'(announced);
  assign seq_count    = seq_base + 8'(announced);
  assign dec_cb_valid = announced | cb_waiting;

  // The head is worked out for both values of announced from registers, and
  // announced only chooses between the two.
  assign head_stay  = order[order_head_base];
  assign head_moved = order[order_head_base + 2'd1];

  always_comb begin
    full_stay  = 1'b0;
    full_moved = 1'b0;
    for (int buffer = 0; buffer < 4; buffer++) begin
      select_stay[buffer]  = (order_count_base != 3'd0) & (head_stay == 2'(buffer));
      select_moved[buffer] = (order_count_base != 3'd1) & (head_moved == 2'(buffer));
      full_stay            = full_stay | (select_stay[buffer] & (state_now[buffer] == FULL));
      full_moved           = full_moved | (select_moved[buffer] & (state_now[buffer] == FULL));
    end
  end

  assign head_buf    = announced ? head_moved : head_stay;
  assign head_select = announced ? select_moved : select_stay;
  assign head_full   = announced ? full_moved : full_stay;

  assign handover      = dec_cb_valid & dec_cb_ready;
  assign announce_open = ~dec_cb_valid | dec_cb_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      announce_taken <= 4'b0000;
      announce_held  <= 1'b0;
      cb_waiting     <= 1'b0;
    end else begin
      announce_taken <= head_select & full_ready & ~ws_pending & {4{announce_open}};
      announce_held  <= head_full & announce_open;
      cb_waiting     <= dec_cb_valid & ~dec_cb_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      order_head_base  <= 2'd0;
      order_tail       <= 2'd0;
      order_count_base <= 3'd0;
      seq_base         <= 8'd0;
    end else begin
      if (alloc) begin
        order[order_tail] <= clean_buf;
        order_tail        <= order_tail + 2'd1;
      end
      order_head_base  <= order_head;
      order_count_base <= order_count + 3'(alloc);
      seq_base         <= seq_count;
    end
  end

  // The fields follow the head of the order whenever no announcement is
  // waiting, so that they do not wait for the late completion terms. They
  // reset as well, so that no port is unknown after reset. dec_cb_ready comes
  // late from its pin and only chooses between two next values, which are
  // kept nets so that synthesis does not turn the choice into a load enable.
  logic        fields_take_ready;
  logic        fields_take_idle;
  logic [21:0] fields_held;             // {buf, tag, index, seq}
  logic [21:0] fields_head;
  (* keep *) logic [21:0] fields_ready; // next fields with dec_cb_ready high
  (* keep *) logic [21:0] fields_idle;  // and low

  assign fields_take_ready = announced ? (order_count_base != 3'd1) : (order_count_base != 3'd0);
  assign fields_take_idle  = ~announced & ~cb_waiting & (order_count_base != 3'd0);

  assign fields_held = {dec_cb_buf, dec_cb_tag, dec_cb_index, dec_cb_seq};
  assign fields_head = announced ? {head_moved, buf_tag[head_moved], buf_index[head_moved], seq_base + 8'd1}
                                 : {head_stay, buf_tag[head_stay], buf_index[head_stay], seq_base};

  assign fields_ready = fields_take_ready ? fields_head : fields_held;
  assign fields_idle  = fields_take_idle ? fields_head : fields_held;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      {dec_cb_buf, dec_cb_tag, dec_cb_index, dec_cb_seq} <= '0;
    end else begin
      {dec_cb_buf, dec_cb_tag, dec_cb_index, dec_cb_seq} <= dec_cb_ready ? fields_ready : fields_idle;
    end
  end

  // The head buffer is writing or full, so its sequence number is not read
  // yet, and seq_count only moves when the head is announced.
  always_ff @(posedge clk) begin
    if (order_count != 3'd0) begin
      buf_seq[head_buf] <= seq_count;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      buf_tag[clean_buf]   <= alloc_tag;
      buf_index[clean_buf] <= alloc_index;
    end
  end

  // FLUSH
  always_ff @(posedge clk) begin
    if (core_reset) begin
      dec_flush_valid <= 1'b0;
      flushed         <= 1'b0;
    end else if (dec_flush_valid && dec_flush_ready) begin
      dec_flush_valid <= 1'b0;
      flushed         <= 1'b1;
    end else if (!flushed) begin
      dec_flush_valid <= 1'b1;
    end
  end

  // FREES
  always_ff @(posedge clk) begin
    if (core_reset) begin
      free_valid_q <= 1'b0;
    end else begin
      free_valid_q <= dec_free_valid;
    end
    for (int buffer = 0; buffer < 4; buffer++) begin
      free_select[buffer] <= dec_free_buf == 2'(buffer);
    end
    free_seq_q <= dec_free_seq;
  end

  // A free before the flush transfer finds no buffer in reading, because no
  // block is taken before it, so it is ignored without a test of its own.
  always_comb begin
    for (int buffer = 0; buffer < 4; buffer++) begin
      free_match[buffer] = free_select[buffer] & (state_now[buffer] == READING)
                         & (buf_seq[buffer] == free_seq_q);
    end
  end

  assign free_accept = free_valid_q & (|free_match);
  assign free_ignore = free_valid_q & ~free_accept;

  assign ignored_next = ignored_count + 8'd1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ignored_count <= 8'd0;
      ignored_gray  <= 8'd0;
    end else if (free_ignore) begin
      ignored_count <= ignored_next;
      ignored_gray  <= ignored_next ^ (ignored_next >> 1);
    end
  end

  // CLEARS
  // A buffer in full_taken is writing in state, so state alone tells a
  // buffer to clear, without the late move to full.
  always_comb begin
    for (int buffer = 0; buffer < 4; buffer++) begin
      to_clear[buffer] = state[buffer] == CLEARING;
    end
  end

  assign clear_first    = to_clear & ~{to_clear[2] | to_clear[1] | to_clear[0], to_clear[1] | to_clear[0], to_clear[0], 1'b0};
  assign clear_next_buf = to_clear[0] ? 2'd0 : to_clear[1] ? 2'd1 : to_clear[2] ? 2'd2 : 2'd3;
  assign clear_start    = ~clear_active & ~clear_loading & (|to_clear);
  assign clear_finish   = clear_active & (&clr_done);
  assign clr_busy       = clear_active | clear_loading;

  // The buffer and its row range are chosen a cycle before the rows load, to
  // keep the state decode and the wrap compare out of the row mask path.
  // Each group of eight banks takes a copy of clr_active of its own, placed
  // near it, so that clr_done does not wait for one tree across the die.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      clear_loading <= 1'b0;
      clear_active  <= 1'b0;
      clr_active    <= 4'b0000;
    end else begin
      clear_loading <= clear_start;
      if (clear_loading) begin
        clear_active <= 1'b1;
        clr_active   <= 4'b1111;
      end else if (clear_finish) begin
        clear_active <= 1'b0;
        clr_active   <= 4'b0000;
      end
    end
  end

  // clr_rot is taken with clr_buf. It equals rot[clr_buf] while the clear
  // runs, because a buffer keeps its rotation until a new block takes it,
  // and the banks read it only then. The register keeps the rotation mux out
  // of the path across the die.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      clr_buf <= 2'd0;
      clr_rot <= 5'd0;
    end else if (clear_start) begin
      clr_buf <= clear_next_buf;
      clr_rot <= rot[clear_next_buf];
    end
  end

  always_ff @(posedge clk) begin
    if (clear_loading) begin
      clr_rows <= clear_rows_next;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      init_running <= 1'b1;
      init_active  <= 4'b1111;
    end else if (&init_done) begin
      init_running <= 1'b0;
      init_active  <= 4'b0000;
    end
  end

  // BUFFER STATES
  // The move to FULL waits a cycle in full_taken and joins state in the next,
  // so that the late full_now loads four flops instead of the states. A
  // writing buffer is not taken, announced, freed or cleared, so no other
  // move competes with it.
  always_comb begin
    for (int buffer = 0; buffer < 4; buffer++) begin
      state_now[buffer] = full_taken[buffer] ? FULL : state[buffer];
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 4; buffer++) begin
      if (core_reset) begin
        full_taken[buffer] <= 1'b0;
      end else begin
        full_taken[buffer] <= full_now[buffer] & ~(alloc && clean_buf == 2'(buffer));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 4; buffer++) begin
      if (core_reset) begin
        state[buffer] <= CLEAN;
      end else if (alloc && clean_buf == 2'(buffer)) begin
        state[buffer] <= WRITING;
      end else if (handover && dec_cb_buf == 2'(buffer)) begin
        state[buffer] <= READING;
      end else if (free_accept && free_select[buffer]) begin
        state[buffer] <= CLEARING;
      end else if (clear_finish && clr_buf == 2'(buffer)) begin
        state[buffer] <= CLEAN;
      end else begin
        state[buffer] <= state_now[buffer];
      end
    end
  end

  // A buffer in clearing is not taken, announced or freed, so the end of its
  // clear alone sets the flag.
  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 4; buffer++) begin
      if (core_reset) begin
        is_clean[buffer] <= 1'b1;
      end else if (alloc && clean_buf == 2'(buffer)) begin
        is_clean[buffer] <= 1'b0;
      end else if (clear_finish && clr_buf == 2'(buffer) && to_clear[buffer]) begin
        is_clean[buffer] <= 1'b1;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(alloc && !clean_valid));
      assert (!(alloc && !run));
      assert (!(alloc && !next_valid));
      for (int buffer = 0; buffer < 4; buffer++) begin
        assert (!full_taken[buffer] || state[buffer] == WRITING);
      end
    end
  end

  // The clean flags are checked once the core runs, because before the first
  // core reset neither they nor the states are set.
  always_ff @(posedge clk) begin
    if (!core_reset && run) begin
      for (int buffer = 0; buffer < 4; buffer++) begin
        assert (is_clean[buffer] == (state_now[buffer] == CLEAN));
      end
    end
  end

endmodule
