`timescale 1ns/1ps

module block_prep_tb;

  localparam int RESET_CYCLES = 3;
  localparam int PREP_LIMIT   = 200;     // cycles from the descriptor to its announcement

  // CLOCK
  logic clk = 1'b0;

  always #0.357 clk = ~clk;

  // DESCRIPTOR AND CONTROL
  logic              core_reset = 1'b1;
  logic              desc_valid = 1'b0;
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

  // CASE READING
  string  path;
  int     case_file;
  int     case_number;

  function automatic int field(string name);
    int value;

    if ($fscanf(case_file, "%d", value) != 1) begin
      $fatal(1, "%s case %0d: %s missing or not a number", path, case_number, name);
    end
    return value;
  endfunction

  // COMPARISON
  int errors = 0;
  int blocks_compared = 0;

  task automatic compare_block(int index, int rows);
    int rmw;
    int start;
    int last;

    rmw = field("rmw");
    if (announce_rmw !== 1'(rmw)) begin
      $display("MISMATCH case %0d block %0d: rmw %0d, model %0d", case_number, index, announce_rmw, rmw);
      errors++;
    end
    for (int row = 0; row < 8; row++) begin
      start = field("row start");
      if (row < rows && announce_row_start[row] !== 12'(start)) begin
        $display("MISMATCH case %0d block %0d: row %0d starts at %0d, model %0d", case_number, index, row,
                 announce_row_start[row], start);
        errors++;
      end
    end
    // the last position of a repetition block is not used
    last = field("last position");
    if (!rmw && announce_last_pos !== 12'(last)) begin
      $display("MISMATCH case %0d block %0d: last position %0d, model %0d", case_number, index,
               announce_last_pos, last);
      errors++;
    end
    blocks_compared++;
  endtask

  // ONE GROUP
  // The group starts once its first block is announced, and each later block is announced at
  // the edge after the block before it is taken, as the front end does at edge 3.
  task automatic run_case(int qm);
    int rows;
    int waited;

    @(negedge clk);
    core_reset = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    core_reset = 1'b0;

    desc_qm          = 2'(qm);
    desc_ncb         = 13'(field("ncb"));
    desc_k0          = 12'(field("k0"));
    desc_fs          = 13'(field("fs"));
    desc_fcount      = 13'(field("fcount"));
    desc_e_short     = 16'(field("e_short"));
    desc_e_long      = 16'(field("e_long"));
    desc_short_count = 5'(field("short_count"));
    desc_blocks_m1   = 4'(field("blocks_m1"));
    desc_tag         = 8'(case_number);
    desc_cinit       = 31'(case_number);
    desc_valid       = 1'b1;
    rows             = 2 * (int'(desc_qm) + 1);

    waited = 0;
    while (!announce_valid) begin
      @(negedge clk);
      waited++;
      if (waited > PREP_LIMIT) begin
        $fatal(1, "case %0d: no announcement after %0d cycles", case_number, PREP_LIMIT);
      end
    end
    compare_block(0, rows);

    group_start = 1'b1;
    @(negedge clk);
    group_start = 1'b0;
    desc_valid  = 1'b0;
    for (int index = 1; index <= int'(desc_blocks_m1); index++) begin
      repeat (3) @(negedge clk);
      block_taken = 1'b1;
      @(negedge clk);
      block_taken = 1'b0;
      compare_block(index, rows);
    end
  endtask

  // RUN
  initial begin
    string header;
    int    qm;

    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no case file given (+cases=PATH)");
    end
    case_file = $fopen(path, "r");
    if (case_file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    void'($fgets(header, case_file));
    case_number = 0;
    while ($fscanf(case_file, "%d", qm) == 1) begin
      run_case(qm);
      case_number++;
    end
    $fclose(case_file);

    if (case_number == 0) begin
      $fatal(1, "block preparation FAIL: no case in %s", path);
    end else if (errors != 0) begin
      $fatal(1, "block preparation FAIL: %0d differences in %0d blocks of %0d groups", errors, blocks_compared,
             case_number);
    end
    $display("block preparation PASS: %0d blocks of %0d groups", blocks_compared, case_number);
    $finish;
  end

endmodule
