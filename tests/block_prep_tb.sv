`timescale 1ns/1ps

module block_prep_tb;

  localparam int RESET_CYCLES = 3;
  localparam int PREP_LIMIT   = 200;     // cycles from the descriptor to its announcement
  localparam int QUEUE_DEPTH  = 4;
  localparam int WALK_MAX     = 40;      // cycles of one walk, with margin
  localparam int REST_EVERY   = 5;       // groups between rests with a full queue
  localparam int RESET_EVERY  = 23;      // groups between core resets with entries queued

  // CLOCK
  logic clk = 1'b0;

  always #0.357 clk = ~clk;

  // DESCRIPTOR AND CONTROL
  logic              core_reset = 1'b1;
  logic              desc_valid;
  logic [2:0]        desc_count;
  logic [1:0]        desc_offset;
  logic [7:0]        desc_tag;
  logic [3:0]        desc_blocks_m1;
  logic [4:0]        desc_short_count;
  logic [15:0]       desc_e_short;
  logic [15:0]       desc_e_long;
  logic [30:0]       desc_cinit;
  logic [1:0]        desc_qm;
  logic [12:0]       desc_ncb;
  logic [11:0]       desc_k0;
  logic [12:0]       desc_fs;
  logic [12:0]       desc_fcount;
  logic              group_start = 1'b0;
  logic              block_taken = 1'b0;

  // OUTPUTS
  logic              next_ready;
  logic [15:0]       next_first_len;
  logic [4:0]        next_short_count;
  logic [30:0]       next_cinit;
  logic [7:0]        current_tag;
  logic [3:0]        current_blocks_m1;
  logic [4:0]        current_short_count;
  logic [15:0]       current_e_short;
  logic [15:0]       current_e_long;
  logic [1:0]        current_qm;
  logic              current_rmw_short;
  logic              current_rmw_long;
  logic              announce_valid;
  logic [1:0]        announce_qm;
  logic              announce_rmw;
  logic [15:0]       announce_len;
  logic [12:0]       announce_ncb;
  logic [12:0]       announce_fs;
  logic [12:0]       announce_fcount;
  logic [7:0][11:0]  announce_row_start;
  logic [11:0]       announce_last_pos;
  logic              announce_toggle;
  logic              busy;

  rdm_block_prep dut (
    .clk                 (clk),
    .core_reset          (core_reset),
    .desc_valid          (desc_valid),
    .desc_count          (desc_count),
    .desc_offset         (desc_offset),
    .desc_tag            (desc_tag),
    .desc_blocks_m1      (desc_blocks_m1),
    .desc_short_count    (desc_short_count),
    .desc_e_short        (desc_e_short),
    .desc_e_long         (desc_e_long),
    .desc_cinit          (desc_cinit),
    .desc_qm             (desc_qm),
    .desc_ncb            (desc_ncb),
    .desc_k0             (desc_k0),
    .desc_fs             (desc_fs),
    .desc_fcount         (desc_fcount),
    .group_start         (group_start),
    .block_taken         (block_taken),
    .next_ready          (next_ready),
    .next_first_len      (next_first_len),
    .next_short_count    (next_short_count),
    .next_cinit          (next_cinit),
    .current_tag         (current_tag),
    .current_blocks_m1   (current_blocks_m1),
    .current_short_count (current_short_count),
    .current_e_short     (current_e_short),
    .current_e_long      (current_e_long),
    .current_qm          (current_qm),
    .current_rmw_short   (current_rmw_short),
    .current_rmw_long    (current_rmw_long),
    .announce_valid      (announce_valid),
    .announce_qm         (announce_qm),
    .announce_rmw        (announce_rmw),
    .announce_len        (announce_len),
    .announce_ncb        (announce_ncb),
    .announce_fs         (announce_fs),
    .announce_fcount     (announce_fcount),
    .announce_row_start  (announce_row_start),
    .announce_last_pos   (announce_last_pos),
    .announce_toggle     (announce_toggle),
    .busy                (busy)
  );

  // CASES
  typedef struct {
    int qm;
    int ncb;
    int k0;
    int fs;
    int fcount;
    int e_short;
    int e_long;
    int short_count;
    int blocks_m1;
    int rmw[$];
    int row_start[$];     // eight a block
    int last[$];
  } group_case_t;

  group_case_t cases[$];
  string       path;
  int          case_file;

  function automatic int field(string name);
    int value;

    if ($fscanf(case_file, "%d", value) != 1) begin
      $fatal(1, "%s case %0d: %s missing or not a number", path, cases.size(), name);
    end
    return value;
  endfunction

  task automatic read_cases();
    string       header;
    int          qm;
    group_case_t one;

    case_file = $fopen(path, "r");
    if (case_file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    void'($fgets(header, case_file));
    while ($fscanf(case_file, "%d", qm) == 1) begin
      one.qm          = qm;
      one.ncb         = field("ncb");
      one.k0          = field("k0");
      one.fs          = field("fs");
      one.fcount      = field("fcount");
      one.e_short     = field("e_short");
      one.e_long      = field("e_long");
      one.short_count = field("short_count");
      one.blocks_m1   = field("blocks_m1");
      one.rmw.delete();
      one.row_start.delete();
      one.last.delete();
      for (int index = 0; index <= one.blocks_m1; index++) begin
        one.rmw.push_back(field("rmw"));
        for (int row = 0; row < 8; row++) begin
          one.row_start.push_back(field("row start"));
        end
        one.last.push_back(field("last position"));
      end
      cases.push_back(one);
    end
    $fclose(case_file);
  endtask

  // DESCRIPTOR QUEUE
  // Entries change on the rising edge, as in the queue, and the entry that
  // desc_offset names is shown from that edge on.
  int      ring [QUEUE_DEPTH];
  longint  pushed_at [QUEUE_DEPTH];
  int      head = 0;
  int      count = 0;
  int      push_case = -1;          // set for one cycle to push
  bit      empty_queue = 1'b0;      // set for one cycle to empty the queue, as an APB reset does
  int      blocked = 0;             // cycles left of the emptying handshake
  longint  cycle = 0;
  int      shown = 0;               // ring position on the desc fields
  int      offset_next = 0;

  // desc_offset is sampled once it has settled, after the falling edge.
  always @(negedge clk) begin
    #0.1;
    offset_next = int'(desc_offset);
  end

  always @(posedge clk) begin
    cycle++;
    if (blocked > 0) begin
      blocked--;
    end
    if (core_reset || empty_queue) begin
      count   = 0;
      blocked = empty_queue ? 6 : 0;
    end else begin
      if (group_start && count > 0) begin
        head  = (head + 1) % QUEUE_DEPTH;
        count = count - 1;
      end
      if (push_case >= 0) begin
        ring[(head + count) % QUEUE_DEPTH]      = push_case;
        pushed_at[(head + count) % QUEUE_DEPTH] = cycle;
        count                                   = count + 1;
      end
    end
    shown = (head + offset_next) % QUEUE_DEPTH;
  end

  always @(negedge clk) begin
    int number;

    desc_valid = count > 0 && blocked == 0;
    desc_count = blocked == 0 ? 3'(count) : 3'd0;
    if ((shown - head + QUEUE_DEPTH) % QUEUE_DEPTH < count) begin
      number           = ring[shown];
      desc_qm          = 2'(cases[number].qm);
      desc_ncb         = 13'(cases[number].ncb);
      desc_k0          = 12'(cases[number].k0);
      desc_fs          = 13'(cases[number].fs);
      desc_fcount      = 13'(cases[number].fcount);
      desc_e_short     = 16'(cases[number].e_short);
      desc_e_long      = 16'(cases[number].e_long);
      desc_short_count = 5'(cases[number].short_count);
      desc_blocks_m1   = 4'(cases[number].blocks_m1);
      desc_tag         = 8'(number);
      desc_cinit       = 31'(number);
    end else begin
      {desc_qm, desc_ncb, desc_k0, desc_fs, desc_fcount, desc_e_short, desc_e_long, desc_short_count,
       desc_blocks_m1, desc_tag, desc_cinit} = 'x;
    end
  end

  // COMPARISON
  int errors = 0;
  int blocks_compared = 0;
  int late_groups = 0;

  task automatic compare_block(int number, int index);
    int rows;

    rows = 2 * (cases[number].qm + 1);
    if (announce_rmw !== 1'(cases[number].rmw[index])) begin
      $display("MISMATCH case %0d block %0d: rmw %0d, model %0d", number, index, announce_rmw,
               cases[number].rmw[index]);
      errors++;
    end
    for (int row = 0; row < rows; row++) begin
      if (announce_row_start[row] !== 12'(cases[number].row_start[8 * index + row])) begin
        $display("MISMATCH case %0d block %0d: row %0d starts at %0d, model %0d", number, index, row,
                 announce_row_start[row], cases[number].row_start[8 * index + row]);
        errors++;
      end
    end
    // the last position of a repetition block is not used
    if (cases[number].rmw[index] == 0 && announce_last_pos !== 12'(cases[number].last[index])) begin
      $display("MISMATCH case %0d block %0d: last position %0d, model %0d", number, index, announce_last_pos,
               cases[number].last[index]);
      errors++;
    end
    blocks_compared++;
  endtask

  // ONE GROUP
  // The head group starts once its first block is announced. Each block is
  // taken three cycles later, and the next one is announced at that edge, as
  // the front end does at edge 3. A group whose descriptor has been queued for
  // one walk for each entry up to it must be announced without a wait.
  task automatic run_group(int number, longint queued_for);
    int waited;

    waited = 0;
    while (!announce_valid) begin
      @(negedge clk);
      waited++;
      if (waited > PREP_LIMIT) begin
        $fatal(1, "case %0d: no announcement after %0d cycles", number, PREP_LIMIT);
      end
    end
    if (waited != 0 && queued_for >= QUEUE_DEPTH * WALK_MAX) begin
      $display("LATE case %0d: announced %0d cycles after the group could start, queued %0d cycles before",
               number, waited, queued_for);
      late_groups++;
    end
    if (!next_ready) begin
      $display("MISMATCH case %0d: announced with next_ready low", number);
      errors++;
    end
    compare_block(number, 0);

    group_start = 1'b1;
    @(negedge clk);
    group_start = 1'b0;
    if (current_tag !== 8'(number)) begin
      $display("MISMATCH case %0d: the group starts with tag %0d", number, current_tag);
      errors++;
    end
    for (int index = 0; index <= cases[number].blocks_m1; index++) begin
      repeat (3) @(negedge clk);
      block_taken = 1'b1;
      @(negedge clk);
      block_taken = 1'b0;
      if (index < cases[number].blocks_m1) begin
        compare_block(number, index + 1);
      end
    end
  endtask

  task automatic reset_core();
    @(negedge clk);
    core_reset = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    core_reset = 1'b0;
  endtask

  // The queue is emptied with the core running, and no push is taken until
  // the handshake has ended.
  task automatic empty_core_queue();
    empty_queue = 1'b1;
    @(negedge clk);
    empty_queue = 1'b0;
    while (blocked > 0) begin
      @(negedge clk);
    end
  endtask

  task automatic push(int number);
    push_case = number;
    @(negedge clk);
    push_case = -1;
  endtask

  // RUN
  // Cases are pushed while the queue has room. After every REST_EVERY groups
  // the queue is left full for four walks, and after every RESET_EVERY groups
  // a core reset or, the next time, an emptied queue drops the queued
  // entries, whose cases are skipped, so stale records would show as
  // differences.
  initial begin
    int     started;
    int     dropped;
    int     next_push;
    int     reset_at;
    longint queued_for;

    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no case file given (+cases=PATH)");
    end
    read_cases();
    if (cases.size() == 0) begin
      $fatal(1, "block preparation FAIL: no case in %s", path);
    end

    reset_core();
    started   = 0;
    dropped   = 0;
    next_push = 0;
    reset_at  = -1;
    while (next_push < cases.size() || count > 0) begin
      while (count < QUEUE_DEPTH && next_push < cases.size()) begin
        push(next_push);
        next_push++;
      end
      if (started % REST_EVERY == 0) begin
        repeat (QUEUE_DEPTH * WALK_MAX) @(negedge clk);
      end
      if (started % RESET_EVERY == RESET_EVERY - 1 && count > 1 && reset_at != started) begin
        reset_at = started;
        dropped += count;
        if (started % (2 * RESET_EVERY) == RESET_EVERY - 1) begin
          reset_core();
        end else begin
          empty_core_queue();
        end
        continue;
      end
      queued_for = cycle - pushed_at[head];
      run_group(ring[head], queued_for);
      started++;
    end

    if (errors != 0 || late_groups != 0 || started + dropped != cases.size()) begin
      $fatal(1, "block preparation FAIL: %0d differences in %0d blocks and %0d late groups of %0d groups", errors,
             blocks_compared, late_groups, started);
    end
    $display("block preparation PASS: %0d blocks of %0d groups, %0d groups dropped by resets", blocks_compared,
             started, dropped);
    $finish;
  end

endmodule
