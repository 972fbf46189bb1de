// Row start values of each group's blocks and the next-block announcement.
module rdm_block_prep (
  input  logic              clk,
  input  logic              core_reset,

  // descriptor queue, shown desc_offset entries past the head
  input  logic              desc_valid,        // the head is there
  input  logic [2:0]        desc_count,        // entries in the queue
  output logic [1:0]        desc_offset,       // entry shown from the next edge on
  input  logic [7:0]        desc_tag,
  input  logic [3:0]        desc_blocks_m1,
  input  logic [4:0]        desc_short_count,
  input  logic [15:0]       desc_e_short,
  input  logic [15:0]       desc_e_long,
  input  logic [30:0]       desc_cinit,
  input  logic [1:0]        desc_qm,
  input  logic [12:0]       desc_ncb,
  input  logic [11:0]       desc_k0,
  input  logic [12:0]       desc_fs,
  input  logic [12:0]       desc_fcount,

  input  logic              group_start,   // the head becomes the current group
  input  logic              block_taken,   // a block's first beat reaches edge 4

  // next group, ready for group_start
  output logic              next_ready,
  output logic [15:0]       next_first_len,
  output logic [4:0]        next_short_count,
  output logic [30:0]       next_cinit,
  output logic              next_rmw_first,    // the group's first block repeats
  output logic              next_narrow,       // a repeating block of the group is taken in passes
  output logic [5:0]        next_pass_limit,   // values a pass of a repeating block, where narrow

  // current group
  output logic [7:0]        current_tag,
  output logic [3:0]        current_blocks_m1,
  output logic [4:0]        current_short_count,
  output logic [15:0]       current_e_short,
  output logic [15:0]       current_e_long,
  output logic [1:0]        current_qm,
  output logic              current_rmw_short,
  output logic              current_rmw_long,
  output logic              current_narrow,
  output logic [5:0]        current_pass_limit,

  // announcement of the next block
  output logic              announce_valid,
  output logic [1:0]        announce_qm,
  output logic              announce_rmw,
  output logic [15:0]       announce_len,
  output logic [12:0]       announce_ncb,
  output logic [12:0]       announce_fs,
  output logic [12:0]       announce_fcount,
  output logic [7:0][11:0]  announce_row_start,
  output logic [11:0]       announce_last_pos,     // position of the block's last value
  output logic              announce_toggle,   // flips at each load of the announcement

  output logic              busy
);

  // NEXT GROUP
  // The head's fields are copied from the queue, and its row starts and last
  // positions are in its prepared record.
  logic [7:0]       next_tag;
  logic [3:0]       next_blocks_m1;
  logic [15:0]      next_e_short;
  logic [15:0]      next_e_long;
  logic [1:0]       next_qm;
  logic [12:0]      next_ncb;
  logic [12:0]      next_fs;
  logic [12:0]      next_fcount;

  // PREPARED RECORDS
  // One record for each queue entry, filled in queue order by the walk.
  localparam int RECORDS = 4;

  logic [RECORDS-1:0][7:0][11:0] record_pos_short;   // position of each row's first value
  logic [RECORDS-1:0][7:0][11:0] record_pos_long;
  logic [RECORDS-1:0][11:0]      record_last_short;
  logic [RECORDS-1:0][11:0]      record_last_long;
  logic [RECORDS-1:0]            record_rmw_short;
  logic [RECORDS-1:0]            record_rmw_long;

  logic [2:0] prepared;         // entries from the head with a finished record
  logic [1:0] head_record;
  logic [1:0] walk_record;
  logic [1:0] current_record;   // record of the group that has just started
  logic       head_loaded;      // the head's fields are copied

  // WALKED DESCRIPTOR
  logic [1:0]       walk_qm;
  logic [12:0]      walk_ncb;
  logic [11:0]      walk_k0;
  logic [12:0]      walk_fs;
  logic [12:0]      walk_fcount;
  logic [15:0]      walk_e_short;
  logic [15:0]      walk_e_long;
  logic             walk_all_short;    // every block takes E_short

  // WALK RESULTS
  logic [12:0]      walk_nprime;
  logic             walk_k0_early;     // k0 below fs
  logic [13:0]      walk_k0_less;      // k0 - F, negative below 0
  logic [11:0]      walk_qk0;
  logic [11:0]      walk_end_short;    // compact index of the last value
  logic [11:0]      walk_end_long;

  // QUEUE POSITION
  // The queue shows the first entry without a record to the walk, and the
  // head while its fields are copied. Records of entries that leave the queue
  // without a group start, by either reset, are voided.
  logic       pop;
  logic       void_records;
  logic       walk_start;
  logic       walk_done;
  logic [2:0] prepared_next;
  logic       head_loaded_next;

  assign pop              = group_start & desc_valid;
  assign void_records     = core_reset | !desc_valid | (pop & prepared == 3'd0);
  assign prepared_next    = prepared + 3'(walk_done) - 3'(pop);
  assign head_loaded_next = !void_records & !group_start;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_record <= 2'd0;
      walk_record <= 2'd0;
    end else begin
      head_record <= head_record + 2'(pop);
      if (void_records) begin
        walk_record <= head_record + 2'(pop);
      end else if (walk_done) begin
        walk_record <= walk_record + 2'd1;
      end
    end
  end

  assign desc_offset = head_loaded_next ? prepared_next[1:0] : 2'd0;

  always_ff @(posedge clk) begin
    if (void_records) begin
      prepared    <= 3'd0;
      head_loaded <= 1'b0;
      next_ready  <= 1'b0;
    end else begin
      prepared    <= prepared_next;
      head_loaded <= head_loaded_next;
      next_ready  <= head_loaded_next & (prepared_next != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (group_start) begin
      current_record <= head_record;
    end
  end

  // HEAD FIELDS
  // They are copied only while no head is loaded, so that a queue emptied by
  // a reset in the cycle before a group start leaves them whole.
  always_ff @(posedge clk) begin
    if (desc_valid && !head_loaded) begin
      next_tag         <= desc_tag;
      next_blocks_m1   <= desc_blocks_m1;
      next_short_count <= desc_short_count;
      next_e_short     <= desc_e_short;
      next_e_long      <= desc_e_long;
      next_cinit       <= desc_cinit;
      next_qm          <= desc_qm;
      next_ncb         <= desc_ncb;
      next_fs          <= desc_fs;
      next_fcount      <= desc_fcount;
      next_first_len   <= (desc_short_count != 5'd0) ? desc_e_short : desc_e_long;
    end
  end

  // PASS LIMIT
  // A row takes at most the shorter jump length of values in a pass of a
  // repeating block, so that it never crosses both jumps in one pass. The
  // limit follows the head a cycle later, long before the head is prepared.
  logic [12:0] jump_after_skip;
  logic [12:0] jump_short;
  logic [3:0]  jump_values;
  logic [6:0]  pass_product;

  assign jump_after_skip = next_ncb - next_fs - next_fcount;
  assign jump_short      = (next_fs < jump_after_skip) ? next_fs : jump_after_skip;
  assign jump_values     = (jump_short == '0) ? 4'd1 : jump_short[3:0];
  assign pass_product    = {next_qm, 1'b0} * jump_values + {3'd0, jump_values, 1'b0};

  always_ff @(posedge clk) begin
    if (next_fcount == '0 || jump_short >= 13'd16 || pass_product >= 7'd32) begin
      next_pass_limit <= 6'd32;
      next_narrow     <= 1'b0;
    end else begin
      next_pass_limit <= pass_product[5:0];
      next_narrow     <= 1'b1;
    end
  end

  assign next_rmw_first = (next_short_count != 5'd0) ? record_rmw_short[head_record] : record_rmw_long[head_record];

  // PREPARATION SEQUENCE
  // SETTLE gives the filler skip of the last position a cycle of its own
  // before the record is finished. The offset is formed with the columns, so
  // the sequence keeps its length.
  typedef enum logic [2:0] {
    IDLE,
    CONSTANTS,
    COLUMNS,
    THIRD,
    REDUCE,
    ROWS,
    SETTLE,
    FINISH
  } prep_state_t;

  prep_state_t state;
  logic        use_long;     // working on E_long
  logic [2:0]  counter;
  logic [14:0] columns;      // E / Qm, then reduced modulo N'
  logic [17:0] divisor;      // N' shifted left by counter
  logic [14:0] product;
  logic [11:0] row_value;
  logic [15:0] length;

  assign length = use_long ? walk_e_long : walk_e_short;

  // A walk starts on the first entry without a record. The head needs only
  // desc_valid, since desc_count lags a push. A later entry waits a cycle
  // after a group start, while the new head's fields are copied.
  assign walk_start = state == IDLE && (prepared == 3'd0 ? desc_valid : head_loaded && prepared < desc_count);
  assign walk_done  = state == FINISH;

  // Only the lengths that the group uses are prepared, and only the rows of its Qm.
  logic [2:0] last_row;

  assign last_row = {walk_qm, 1'b1};

  // SPLIT SUMS
  // The wide sums are split after bits 4 and 9, and each upper part is formed
  // with and without its carry, so that no carry runs through more than six
  // bits before two selects.
  function automatic logic [15:0] add_split(input logic [15:0] a, input logic [15:0] b, input logic carry);
    logic [5:0] low;
    logic [5:0] middle;
    logic [5:0] middle_carry;
    logic [5:0] high;
    logic [5:0] high_carry;
    logic [5:0] middle_taken;
    low          = {1'b0, a[4:0]} + {1'b0, b[4:0]} + 6'(carry);
    middle       = {1'b0, a[9:5]} + {1'b0, b[9:5]};
    middle_carry = {1'b0, a[9:5]} + {1'b0, b[9:5]} + 6'd1;
    high         = a[15:10] + b[15:10];
    high_carry   = a[15:10] + b[15:10] + 6'd1;
    middle_taken = low[5] ? middle_carry : middle;
    add_split    = {middle_taken[5] ? high_carry : high, middle_taken[4:0], low[4:0]};
  endfunction

  function automatic logic [15:0] sub_split(input logic [15:0] a, input logic [15:0] b);
    sub_split = add_split(a, ~b, 1'b1);
  endfunction

  // E / Qm is below 2^15 and N' at least 512, so the quotient by N' needs six steps.
  // A step subtracts when the divisor is within 15 bits and not above columns.
  logic [15:0] reduce_diff;
  logic        reduce_take;
  logic [11:0] row_sum;
  logic [12:0] row_wrapped;    // row sum less N', negative while no wrap is due
  logic [11:0] row_next;
  logic [12:0] columns_less;   // low columns less N', for the rows
  logic [12:0] keep_less;
  logic [12:0] twice_less;     // columns less 2N'

  assign reduce_diff = sub_split({1'b0, columns}, {1'b0, divisor[14:0]});
  assign reduce_take = divisor[17:15] == '0 && !reduce_diff[15];

  // Differences for the offset, whose sign bits are read
  logic [15:0] k0_from_fs;        // k0 - fs
  logic [15:0] k0_less_from_fs;   // k0 - F - fs, for k0 - F at or above 0

  assign k0_from_fs      = sub_split(16'(walk_k0), 16'(walk_fs));
  assign k0_less_from_fs = sub_split(16'(walk_k0_less[12:0]), 16'(walk_fs));

  // The last reduction step divides by N' itself, and sets columns_less for the
  // value that columns takes there. A taken step leaves columns - N', whose low
  // twelve bits less N' are columns - 2N' with bit 12 of columns - N' flipped in.
  assign keep_less  = 13'(sub_split(16'(columns[11:0]), 16'(walk_nprime)));
  assign twice_less = 13'(sub_split(16'(columns[12:0]), 16'({walk_nprime[11:0], 1'b0})));

  // A block's last value is the last of row Qm-1, E/Qm - 1 columns past its
  // start. The span is registered during the row steps, so the end is ready in
  // the cycle that finishes the last row.
  logic [11:0] span;           // columns less one
  logic [12:0] span_less;      // columns less one less N'
  logic [11:0] end_sum;
  logic [12:0] end_wrapped;
  logic [11:0] end_value;

  assign end_sum     = 12'(add_split(16'(row_value), 16'(span), 1'b0));
  assign end_wrapped = 13'(add_split(16'(row_value), 16'(span_less), 1'b0));
  assign end_value   = end_wrapped[12] ? end_sum : end_wrapped[11:0];

  assign row_sum     = 12'(add_split(16'(row_value), 16'(columns[11:0]), 1'b0));
  assign row_wrapped = 13'(add_split(16'(row_value), 16'(columns_less), 1'b0));
  assign row_next    = row_wrapped[12] ? row_sum : row_wrapped[11:0];

  always_ff @(posedge clk) begin
    if (void_records) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          use_long <= desc_short_count == 5'd0;
          if (walk_start) begin
            state <= CONSTANTS;
          end
        end
        CONSTANTS: begin
          state <= COLUMNS;
        end
        COLUMNS: begin
          state   <= (walk_qm == 2'd2) ? THIRD : REDUCE;
          counter <= (walk_qm == 2'd2) ? 3'd0 : 3'd5;
        end
        THIRD: begin
          counter <= counter + 3'd1;
          if (counter == 3'd3) begin
            counter <= 3'd5;
            state   <= REDUCE;
          end
        end
        REDUCE: begin
          counter <= counter - 3'd1;
          if (counter == 3'd0) begin
            counter <= 3'd1;
            state   <= ROWS;
          end
        end
        ROWS: begin
          counter <= counter + 3'd1;
          if (counter == last_row) begin
            use_long <= 1'b1;
            if (use_long || walk_all_short) begin
              state <= SETTLE;
            end else begin
              state <= COLUMNS;
            end
          end
        end
        SETTLE: begin
          state <= FINISH;
        end
        FINISH: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    case (state)
      // The shown entry is copied in every idle cycle, which keeps the wide
      // load off walk_start and so off the branch clock enable.
      IDLE: begin
        walk_qm        <= desc_qm;
        walk_ncb       <= desc_ncb;
        walk_k0        <= desc_k0;
        walk_fs        <= desc_fs;
        walk_fcount    <= desc_fcount;
        walk_e_short   <= desc_e_short;
        walk_e_long    <= desc_e_long;
        walk_all_short <= desc_short_count > {1'b0, desc_blocks_m1};
      end
      // A k0 at or above fs lies in the filler range when k0 - F is below fs,
      // so both terms of the offset are formed here and COLUMNS compares once.
      // Such a k0 takes compact index fs, which is N' where the fillers run to
      // the end of the buffer, so it is reduced to 0 there.
      CONSTANTS: begin
        walk_nprime   <= 13'(sub_split(16'(walk_ncb), 16'(walk_fcount)));
        walk_k0_early <= k0_from_fs[15];
        walk_k0_less  <= 14'(sub_split(16'(walk_k0), 16'(walk_fcount)));
      end
      COLUMNS: begin
        if (walk_k0_early) begin
          walk_qk0 <= walk_k0;
        end else if (walk_k0_less[13] || k0_less_from_fs[15]) begin
          walk_qk0 <= (walk_fs == walk_nprime) ? 12'd0 : walk_fs[11:0];
        end else begin
          walk_qk0 <= walk_k0_less[11:0];
        end
        case (walk_qm)
          2'd1:    columns <= {1'b0, length[15:2]};
          2'd3:    columns <= {2'b0, length[15:3]};
          default: columns <= length[15:1];
        endcase
        if (use_long) begin
          record_rmw_long[walk_record] <= length > {3'd0, walk_nprime};
        end else begin
          record_rmw_short[walk_record] <= length > {3'd0, walk_nprime};
        end
        divisor <= {walk_nprime, 5'd0};
      end
      // Exact division by 3 multiplies by the inverse of 3 modulo 2^15 (0x2AAB),
      // built from x*5, x*0x55 and x*0x5555, because E is a multiple of Qm.
      THIRD: begin
        case (counter)
          3'd0:    product <= 15'(add_split(16'(columns), 16'({columns[12:0], 2'd0}), 1'b0));
          3'd1:    product <= 15'(add_split(16'(product), 16'({product[10:0], 4'd0}), 1'b0));
          3'd2:    product <= 15'(add_split(16'(product), 16'({product[6:0], 8'd0}), 1'b0));
          default: columns <= 15'(add_split(16'(columns), 16'(product << 1), 1'b0));
        endcase
      end
      REDUCE: begin
        if (reduce_take) begin
          columns <= reduce_diff[14:0];
        end
        columns_less <= reduce_take ? {twice_less[12] ^ reduce_diff[12], twice_less[11:0]} : keep_less;
        divisor      <= divisor >> 1;
        row_value    <= walk_qk0;
      end
      ROWS: begin
        row_value <= row_next;
        span      <= columns[11:0] - 12'd1;
        span_less <= columns_less - 13'd1;
      end
      default: begin
      end
    endcase
  end

  // ROW POSITION
  // Each row start is finished one cycle after it is found, from row_value,
  // and stored in the record a cycle later, which keeps the load of the four
  // records off the sum. The last row is stored at the edge that finishes the
  // record.
  logic        finish_valid;
  logic [2:0]  finish_row;
  logic        finish_long;
  logic [13:0] finish_fill;
  logic [11:0] finish_pos;
  logic        store_valid;
  logic [2:0]  store_row;
  logic        store_long;
  logic [11:0] store_pos;

  // A void also drops the stores in flight, whose record index has moved on.
  always_ff @(posedge clk) begin
    if (void_records) begin
      finish_valid <= 1'b0;
      store_valid  <= 1'b0;
    end else begin
      finish_valid <= (state == REDUCE) || (state == ROWS);
      store_valid  <= finish_valid;
    end
    finish_row  <= (state == ROWS) ? counter : 3'd0;
    finish_long <= use_long;
    store_row   <= finish_row;
    store_long  <= finish_long;
    store_pos   <= finish_pos;
  end

  assign finish_fill = 14'(sub_split(16'(walk_fs), 16'(row_value)));
  assign finish_pos  = finish_fill[13] || finish_fill == '0
                     ? 12'(add_split(16'(row_value), 16'(walk_fcount[11:0]), 1'b0))
                     : row_value;

  always_ff @(posedge clk) begin
    if (store_valid) begin
      if (store_long) begin
        record_pos_long[walk_record][store_row] <= store_pos;
      end else begin
        record_pos_short[walk_record][store_row] <= store_pos;
      end
    end
    if (finish_valid) begin
      if (finish_row == last_row) begin
        if (finish_long) begin
          walk_end_long <= end_value;
        end else begin
          walk_end_short <= end_value;
        end
      end
    end
  end

  // LAST POSITIONS
  // The end is kept as a compact index and skips the fillers in FINISH, a
  // cycle after the last row is finished, so the announcement only chooses
  // between registers.
  always_ff @(posedge clk) begin
    if (state == FINISH) begin
      record_last_short[walk_record] <= ({1'b0, walk_end_short} >= walk_fs)
                                      ? 12'(add_split(16'(walk_end_short), 16'(walk_fcount[11:0]), 1'b0))
                                      : walk_end_short;
      record_last_long[walk_record]  <= ({1'b0, walk_end_long} >= walk_fs)
                                      ? 12'(add_split(16'(walk_end_long), 16'(walk_fcount[11:0]), 1'b0))
                                      : walk_end_long;
    end
  end

  // CURRENT GROUP
  // The fields that the front-end stages read load at the group start. Those
  // that only the announcement of a later block reads load at the next edge,
  // which keeps the wide load off group_start. That announcement comes when
  // the first block reaches edge 3, three cycles after the group start at the
  // earliest. No walk writes the group's record before that next edge, since
  // a walk waits a cycle after each group start.
  logic             group_started;
  logic [12:0]      current_ncb;
  logic [12:0]      current_fs;
  logic [12:0]      current_fcount;
  logic [7:0][11:0] current_pos_short;
  logic [7:0][11:0] current_pos_long;
  logic [11:0]      current_last_short;
  logic [11:0]      current_last_long;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      group_started <= 1'b0;
    end else begin
      group_started <= group_start;
    end
  end

  always_ff @(posedge clk) begin
    if (group_start) begin
      current_tag         <= next_tag;
      current_blocks_m1   <= next_blocks_m1;
      current_short_count <= next_short_count;
      current_qm          <= next_qm;
      current_rmw_short   <= record_rmw_short[head_record];
      current_rmw_long    <= record_rmw_long[head_record];
      current_narrow      <= next_narrow;
      current_pass_limit  <= next_pass_limit;
    end
    if (group_started) begin
      current_e_short     <= next_e_short;
      current_e_long      <= next_e_long;
      current_ncb         <= next_ncb;
      current_fs          <= next_fs;
      current_fcount      <= next_fcount;
      current_pos_short   <= record_pos_short[current_record];
      current_pos_long    <= record_pos_long[current_record];
      current_last_short  <= record_last_short[current_record];
      current_last_long   <= record_last_long[current_record];
    end
  end

  // ANNOUNCEMENT
  logic       announce_of_next;    // announced block is the next group's first
  logic [3:0] announce_index;
  logic       announce_more;       // the group has a block after the announced one
  logic       announce_then_short; // and that block takes E_short
  logic       load_current;
  logic       load_next;

  assign load_current = block_taken & announce_valid & !announce_of_next & announce_more;
  assign load_next    = next_ready & !group_start & (block_taken ? !load_current : !announce_valid);

  logic             source_short;
  logic [15:0]      source_len;
  logic             source_rmw;
  logic [7:0][11:0] source_pos;
  logic [11:0]      source_last_pos;
  logic [1:0]       source_qm;
  logic [12:0]      source_ncb;
  logic [12:0]      source_fs;
  logic [12:0]      source_fcount;
  logic [3:0]       source_index;
  logic [3:0]       source_blocks_m1;
  logic [4:0]       source_short_count;

  always_comb begin
    if (load_current) begin
      source_index       = announce_index + 4'd1;
      source_blocks_m1   = current_blocks_m1;
      source_short_count = current_short_count;
      source_short       = announce_then_short;
      source_len         = source_short ? current_e_short : current_e_long;
      source_rmw         = source_short ? current_rmw_short : current_rmw_long;
      source_pos         = source_short ? current_pos_short : current_pos_long;
      source_last_pos    = source_short ? current_last_short : current_last_long;
      source_qm          = current_qm;
      source_ncb         = current_ncb;
      source_fs          = current_fs;
      source_fcount      = current_fcount;
    end else begin
      source_index       = 4'd0;
      source_blocks_m1   = next_blocks_m1;
      source_short_count = next_short_count;
      source_short       = next_short_count != 5'd0;
      source_len         = source_short ? next_e_short : next_e_long;
      source_rmw         = source_short ? record_rmw_short[head_record] : record_rmw_long[head_record];
      source_pos         = source_short ? record_pos_short[head_record] : record_pos_long[head_record];
      source_last_pos    = source_short ? record_last_short[head_record] : record_last_long[head_record];
      source_qm          = next_qm;
      source_ncb         = next_ncb;
      source_fs          = next_fs;
      source_fcount      = next_fcount;
    end
  end

  // The toggle stays level while this branch's clock is stopped, so the
  // write schedule can tell a new announcement from one it has taken.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      announce_toggle <= 1'b0;
    end else if (load_current || load_next) begin
      announce_toggle <= ~announce_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      announce_valid   <= 1'b0;
      announce_of_next <= 1'b0;
    end else if (load_current || load_next) begin
      announce_valid   <= 1'b1;
      announce_of_next <= load_next;
    end else if (group_start) begin
      announce_of_next <= 1'b0;
    end else if (block_taken || (announce_of_next && !next_ready)) begin
      announce_valid   <= 1'b0;
      announce_of_next <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_current || load_next) begin
      announce_index      <= source_index;
      announce_more       <= source_index != source_blocks_m1;
      announce_then_short <= {1'b0, source_index} + 5'd1 < source_short_count;
      announce_qm         <= source_qm;
      announce_rmw        <= source_rmw;
      announce_len        <= source_len;
      announce_ncb        <= source_ncb;
      announce_fs         <= source_fs;
      announce_fcount     <= source_fcount;
      announce_row_start  <= source_pos;
      announce_last_pos   <= source_last_pos;
    end
  end

  assign busy = (state != IDLE) | walk_start | (desc_valid ^ head_loaded) | (!desc_valid & prepared != 3'd0)
              | (!announce_valid & next_ready) | (announce_of_next & !next_ready);

endmodule
