`timescale 1ns/1ps

module schedule_trace_tb #(
  parameter int LANES = 32
);

  localparam int RESET_CYCLES = 4;
  localparam int BANKS        = 32;

  // CLOCK
  logic clk = 1'b0;

  always #0.357 clk = ~clk;

  // SCHEDULE INPUTS
  logic                    core_reset = 1'b1;
  logic                    beat_valid;
  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0]        lane_slot;
  logic [LANES-1:0][11:0]  lane_pos;
  logic [LANES-1:0][7:0]   lane_value;
  logic [LANES-1:0][2:0]   lane_row;
  logic [LANES-1:0][3:0]   lane_col_low;
  logic [1:0]              blk_valid;
  logic [1:0][1:0]         blk_buf;
  logic [1:0][1:0]         blk_qm;
  logic [1:0]              blk_rmw;
  logic [1:0]              blk_first;
  logic [1:0]              blk_last;
  logic                    next_valid;
  logic [1:0]              next_qm;
  logic                    next_rmw;
  logic [15:0]             next_len;
  logic [12:0]             next_ncb;
  logic [12:0]             next_fs;
  logic [12:0]             next_fcount;
  logic [7:0][11:0]        next_row_start;
  logic                    next_toggle;
  logic                    rmw_in_flight;
  logic [31:0]             wr_ready;

  // SCHEDULE OUTPUTS
  logic                    ws_hold;
  logic [31:0]             wr_valid;
  logic [31:0][5:0]        wr_addr;
  logic [31:0][7:0]        wr_byte_en;
  logic [31:0][63:0]       wr_data;
  logic [31:0]             wr_rmw;
  logic [31:0][1:0]        wr_buf;
  logic [3:0][4:0]         rot;
  logic [3:0]              ws_pending;
  logic                    ws_busy;

  rdm_write_sched #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .core_reset     (core_reset),
    .beat_valid     (beat_valid),
    .lane_valid     (lane_valid),
    .lane_slot      (lane_slot),
    .lane_value     (lane_value),
    .first_row      (lane_row[0]),
    .blk_valid      (blk_valid),
    .blk_buf        (blk_buf),
    .blk_qm         (blk_qm),
    .blk_rmw        (blk_rmw),
    .blk_first      (blk_first),
    .blk_last       (blk_last),
    .next_valid     (next_valid),
    .next_qm        (next_qm),
    .next_rmw       (next_rmw),
    .next_len       (next_len),
    .next_ncb       (next_ncb),
    .next_fs        (next_fs),
    .next_fcount    (next_fcount),
    .next_row_start (next_row_start),
    .next_toggle    (next_toggle),
    .rmw_in_flight  (rmw_in_flight),
    .ws_hold        (ws_hold),
    .wr_valid       (wr_valid),
    .wr_addr        (wr_addr),
    .wr_byte_en     (wr_byte_en),
    .wr_data        (wr_data),
    .wr_rmw         (wr_rmw),
    .wr_buf         (wr_buf),
    .wr_ready       (wr_ready),
    .rot            (rot),
    .ws_pending     (ws_pending),
    .ws_busy        (ws_busy)
  );

  // TRACE READING
  string  path;
  int     trace_file;
  int     line_number;
  longint cycle;

  function automatic logic [63:0] field(string name);
    logic [63:0] value;

    if ($fscanf(trace_file, "%d", value) != 1) begin
      $fatal(1, "%s line %0d: %s missing or not a number", path, line_number, name);
    end
    return value;
  endfunction

  task automatic expect_tag(string tag);
    string found;

    line_number++;
    if ($fscanf(trace_file, " %s", found) != 1 || found != tag) begin
      $fatal(1, "%s line %0d: expected a line starting %s", path, line_number, tag);
    end
  endtask

  task automatic idle_inputs();
    beat_valid     = 1'b0;
    lane_valid     = '0;
    lane_slot      = '0;
    lane_pos       = '0;
    lane_value     = '0;
    lane_row       = '0;
    lane_col_low   = '0;
    blk_valid      = '0;
    blk_buf        = '0;
    blk_qm         = '0;
    blk_rmw        = '0;
    blk_first      = '0;
    blk_last       = '0;
    next_valid     = 1'b0;
    next_qm        = '0;
    next_rmw       = 1'b0;
    next_len       = '0;
    next_ncb       = '0;
    next_fs        = '0;
    next_fcount    = '0;
    next_row_start = '0;
    next_toggle    = 1'b0;
    rmw_in_flight  = 1'b0;
    wr_ready       = '1;
  endtask

  task automatic drive_inputs();

    expect_tag("I");
    beat_valid = 1'(field("beat_valid"));
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane]   = 1'(field("lane_valid"));
      lane_slot[lane]    = 1'(field("lane_slot"));
      lane_pos[lane]     = 12'(field("lane_pos"));
      lane_value[lane]   = 8'(field("lane_value"));
      lane_row[lane]     = 3'(field("lane_row"));
      lane_col_low[lane] = 4'(field("lane_col_low"));
    end
    for (int slot = 0; slot < 2; slot++) begin
      blk_valid[slot] = 1'(field("blk_valid"));
      blk_buf[slot]   = 2'(field("blk_buf"));
      blk_qm[slot]    = 2'(field("blk_qm"));
      blk_rmw[slot]   = 1'(field("blk_rmw"));
      blk_first[slot] = 1'(field("blk_first"));
      blk_last[slot]  = 1'(field("blk_last"));
    end
    next_valid  = 1'(field("next_valid"));
    next_qm     = 2'(field("next_qm"));
    next_rmw    = 1'(field("next_rmw"));
    next_len    = 16'(field("next_len"));
    next_ncb    = 13'(field("next_ncb"));
    next_fs     = 13'(field("next_fs"));
    next_fcount = 13'(field("next_fcount"));
    for (int row = 0; row < 8; row++) begin
      next_row_start[row] = 12'(field("next_row_start"));
    end

    next_toggle = 1'(field("next_toggle"));
    rmw_in_flight = 1'(field("rmw_in_flight"));
    wr_ready = 32'(field("wr_ready"));
  endtask

  // COMPARISON
  // Only the first difference of a cycle is kept, and the trace stops there.
  longint cycles_compared = 0;
  longint writes_compared = 0;
  bit     differs;
  string  difference;

  task automatic note(string name, logic [63:0] rtl, logic [63:0] expected);
    if (!differs) begin
      differs    = 1'b1;
      difference = $sformatf("%s is 0x%0h in the RTL, 0x%0h in the model", name, rtl, expected);
    end
  endtask

  task automatic compare_outputs();
    logic                   hold;
    logic [3:0]             pending;
    logic                   busy;
    logic [4:0]             rotation;
    int                     count;
    int                     bank;
    logic [BANKS-1:0]       valid;
    logic [BANKS-1:0][5:0]  addr;
    logic [BANKS-1:0][7:0]  byte_en;
    logic [BANKS-1:0][63:0] data;
    logic [BANKS-1:0]       rmw;
    logic [63:0]            byte_mask;

    expect_tag("E");
    hold    = 1'(field("ws_hold"));
    pending = 4'(field("ws_pending"));
    busy    = 1'(field("ws_busy"));
    if (ws_hold !== hold) note("ws_hold", ws_hold, hold);
    if (ws_pending !== pending) note("ws_pending", ws_pending, pending);
    if (ws_busy !== busy) note("ws_busy", ws_busy, busy);
    for (int buffer = 0; buffer < 4; buffer++) begin
      rotation = 5'(field("rot"));
      if (rot[buffer] !== rotation) note($sformatf("rot[%0d]", buffer), rot[buffer], rotation);
    end

    // expected writes
    valid = '0;
    count = int'(field("write count"));
    if (count < 0 || count > BANKS) begin
      $fatal(1, "%s line %0d: %0d writes", path, line_number, count);
    end
    for (int write = 0; write < count; write++) begin
      bank = int'(field("bank"));
      if (bank < 0 || bank >= BANKS || valid[bank]) begin
        $fatal(1, "%s line %0d: bank %0d out of range or given twice", path, line_number, bank);
      end
      valid[bank]   = 1'b1;
      addr[bank]    = 6'(field("addr"));
      byte_en[bank] = 8'(field("byte_en"));
      data[bank]    = 64'(field("data"));
      rmw[bank]     = 1'(field("rmw"));
    end

    // The buffer is the top of the address in the trace.
    if (wr_valid !== valid) note("wr_valid", wr_valid, valid);
    for (int x = 0; x < BANKS; x++) begin
      if (valid[x]) begin
        for (int b = 0; b < 8; b++) begin
          byte_mask[8*b +: 8] = {8{byte_en[x][b]}};
        end
        if (wr_addr[x] !== addr[x]) note($sformatf("wr_addr[%0d]", x), wr_addr[x], addr[x]);
        if (wr_buf[x] !== addr[x][5:4]) note($sformatf("wr_buf[%0d]", x), wr_buf[x], addr[x][5:4]);
        if (wr_byte_en[x] !== byte_en[x]) note($sformatf("wr_byte_en[%0d]", x), wr_byte_en[x], byte_en[x]);
        if (wr_rmw[x] !== rmw[x]) note($sformatf("wr_rmw[%0d]", x), wr_rmw[x], rmw[x]);
        if ((wr_data[x] & byte_mask) !== data[x]) begin
          note($sformatf("wr_data[%0d] under byte_en 0x%02h", x, byte_en[x]), wr_data[x] & byte_mask, data[x]);
        end
        writes_compared++;
      end
    end
  endtask

  // ONE TRACE
  // Inputs change at the falling edge and outputs are compared a quarter period later. Every
  // trace starts after a core reset, as the model starts from reset.
  task automatic run_trace(output bit passed);
    int     lanes;
    longint cycles;
    string  rest;

    trace_file = $fopen(path, "r");
    if (trace_file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    line_number = 1;
    if ($fscanf(trace_file, "%d %d", lanes, cycles) != 2 || cycles < 1) begin
      $fatal(1, "%s: no header line", path);
    end
    if (lanes != LANES) begin
      $fatal(1, "%s: trace of %0d lanes, testbench of %0d", path, lanes, LANES);
    end

    @(negedge clk);
    core_reset = 1'b1;
    idle_inputs();
    repeat (RESET_CYCLES) @(negedge clk);
    core_reset = 1'b0;

    differs = 1'b0;
    for (cycle = 0; cycle < cycles && !differs; cycle++) begin
      drive_inputs();
      #0.18;
      compare_outputs();
      cycles_compared++;
      if (!differs) begin
        @(negedge clk);
      end
    end

    if (differs) begin
      $display("MISMATCH %s cycle %0d: %s", path, cycle - 1, difference);
    end else if ($fscanf(trace_file, " %s", rest) == 1) begin
      $fatal(1, "%s: text after the %0d cycles of the header", path, cycles);
    end else begin
      $display("trace %s: %0d cycles", path, cycles);
    end
    $fclose(trace_file);
    passed = !differs;
  endtask

  // RUN
  // A single trace comes from +trace=PATH, a set from +traces=LIST with one path a line.
  initial begin
    string list;
    int    list_file;
    int    traces;
    int    failed;
    bit    passed;

    traces = 0;
    failed = 0;

    if ($value$plusargs("trace=%s", path)) begin
      run_trace(passed);
      traces++;
      failed += !passed;
    end else if ($value$plusargs("traces=%s", list)) begin
      list_file = $fopen(list, "r");
      if (list_file == 0) begin
        $fatal(1, "cannot open %s", list);
      end
      while ($fscanf(list_file, " %s", path) == 1) begin
        run_trace(passed);
        traces++;
        failed += !passed;
      end
      $fclose(list_file);
    end else begin
      $fatal(1, "no trace given (+trace=PATH or +traces=LIST)");
    end

    if (traces == 0) begin
      $fatal(1, "schedule trace FAIL: no trace in %s", list);
    end else if (failed != 0) begin
      $fatal(1, "schedule trace FAIL: %0d of %0d traces differ", failed, traces);
    end
    $display("schedule trace PASS: %0d traces, %0d cycles, %0d writes compared", traces, cycles_compared,
             writes_compared);
    $finish;
  end

endmodule

// TOPS BY LANE COUNT
module schedule_trace_tb_16;
  schedule_trace_tb #(.LANES(16)) bench ();
endmodule

module schedule_trace_tb_32;
  schedule_trace_tb #(.LANES(32)) bench ();
endmodule

module schedule_trace_tb_40;
  schedule_trace_tb #(.LANES(40)) bench ();
endmodule
