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
  // A trace line holds a cycle's inputs as the model sees them, all at edge 4. The control of a
  // beat is driven a cycle ahead of its values, as the front end presents it, from the next line.
  typedef struct {
    logic                   beat_valid;
    logic [LANES-1:0]       lane_valid;
    logic [LANES-1:0]       lane_slot;
    logic [LANES-1:0][7:0]  lane_value;
    logic [2:0]             first_row;
    logic [1:0]             blk_valid;
    logic [1:0][1:0]        blk_buf;
    logic [1:0][1:0]        blk_qm;
    logic [1:0]             blk_rmw;
    logic [1:0]             blk_first;
    logic [1:0]             blk_last;
    logic                   next_valid;
    logic [1:0]             next_qm;
    logic                   next_rmw;
    logic [15:0]            next_len;
    logic [12:0]            next_ncb;
    logic [12:0]            next_fs;
    logic [12:0]            next_fcount;
    logic [7:0][11:0]       next_row_start;
    logic                   next_toggle;
    logic                   rmw_in_flight;
    logic [31:0]            wr_ready;
  } inputs_t;

  inputs_t now;                    // this cycle's line
  inputs_t ahead;                  // the next cycle's line

  logic                    core_reset = 1'b1;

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
    .clk              (clk),
    .clk_front        (clk),
    .core_reset       (core_reset),
    .early_valid      (ahead.beat_valid),
    .early_lane_valid (ahead.lane_valid),
    .early_lane_slot  (ahead.lane_slot),
    .early_first_row  (ahead.first_row),
    .early_blk_valid  (ahead.blk_valid),
    .early_blk_buf    (ahead.blk_buf),
    .early_qm         (ahead.blk_qm[0]),
    .early_blk_rmw    (ahead.blk_rmw),
    .early_blk_first  (ahead.blk_first),
    .beat_valid       (now.beat_valid),
    .lane_value       (now.lane_value),
    .blk_valid        (now.blk_valid),
    .blk_buf          (now.blk_buf),
    .blk_rmw          (now.blk_rmw),
    .blk_first        (now.blk_first),
    .blk_last         (now.blk_last),
    .next_valid       (now.next_valid),
    .next_qm          (now.next_qm),
    .next_rmw         (now.next_rmw),
    .next_len         (now.next_len),
    .next_ncb         (now.next_ncb),
    .next_fs          (now.next_fs),
    .next_fcount      (now.next_fcount),
    .next_row_start   (now.next_row_start),
    .next_toggle      (now.next_toggle),
    .rmw_in_flight    (now.rmw_in_flight),
    .ws_hold          (ws_hold),
    .wr_valid         (wr_valid),
    .wr_addr          (wr_addr),
    .wr_byte_en       (wr_byte_en),
    .wr_data          (wr_data),
    .wr_rmw           (wr_rmw),
    .wr_buf           (wr_buf),
    .wr_ready         (now.wr_ready),
    .rot              (rot),
    .ws_pending       (ws_pending),
    .ws_busy          (ws_busy)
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

  function automatic inputs_t idle_inputs();
    inputs_t idle;

    idle          = '{default: '0};
    idle.wr_ready = '1;
    return idle;
  endfunction

  // The traces carry every lane's position, row and column, of which only the row of lane 0 is
  // used.
  function automatic inputs_t read_inputs();
    inputs_t line;

    expect_tag("I");
    line.beat_valid = 1'(field("beat_valid"));
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] row;

      line.lane_valid[lane] = 1'(field("lane_valid"));
      line.lane_slot[lane]  = 1'(field("lane_slot"));
      void'(field("lane_pos"));
      line.lane_value[lane] = 8'(field("lane_value"));
      row = 3'(field("lane_row"));
      void'(field("lane_col_low"));
      if (lane == 0) begin
        line.first_row = row;
      end
    end
    for (int slot = 0; slot < 2; slot++) begin
      line.blk_valid[slot] = 1'(field("blk_valid"));
      line.blk_buf[slot]   = 2'(field("blk_buf"));
      line.blk_qm[slot]    = 2'(field("blk_qm"));
      line.blk_rmw[slot]   = 1'(field("blk_rmw"));
      line.blk_first[slot] = 1'(field("blk_first"));
      line.blk_last[slot]  = 1'(field("blk_last"));
    end
    line.next_valid  = 1'(field("next_valid"));
    line.next_qm     = 2'(field("next_qm"));
    line.next_rmw    = 1'(field("next_rmw"));
    line.next_len    = 16'(field("next_len"));
    line.next_ncb    = 13'(field("next_ncb"));
    line.next_fs     = 13'(field("next_fs"));
    line.next_fcount = 13'(field("next_fcount"));
    for (int row = 0; row < 8; row++) begin
      line.next_row_start[row] = 12'(field("next_row_start"));
    end
    line.next_toggle = 1'(field("next_toggle"));
    line.rmw_in_flight = 1'(field("rmw_in_flight"));
    line.wr_ready    = 32'(field("wr_ready"));
    return line;
  endfunction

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

  typedef struct {
    logic                   hold;
    logic [3:0]             pending;
    logic                   busy;
    logic [3:0][4:0]        rot;
    logic [BANKS-1:0]       valid;
    logic [BANKS-1:0][5:0]  addr;
    logic [BANKS-1:0][7:0]  byte_en;
    logic [BANKS-1:0][63:0] data;
    logic [BANKS-1:0]       rmw;
  } outputs_t;

  function automatic outputs_t read_outputs();
    outputs_t line;
    int       count;
    int       bank;

    expect_tag("E");
    line         = '{default: '0};
    line.hold    = 1'(field("ws_hold"));
    line.pending = 4'(field("ws_pending"));
    line.busy    = 1'(field("ws_busy"));
    for (int buffer = 0; buffer < 4; buffer++) begin
      line.rot[buffer] = 5'(field("rot"));
    end

    // expected writes
    count = int'(field("write count"));
    if (count < 0 || count > BANKS) begin
      $fatal(1, "%s line %0d: %0d writes", path, line_number, count);
    end
    for (int write = 0; write < count; write++) begin
      bank = int'(field("bank"));
      if (bank < 0 || bank >= BANKS || line.valid[bank]) begin
        $fatal(1, "%s line %0d: bank %0d out of range or given twice", path, line_number, bank);
      end
      line.valid[bank]   = 1'b1;
      line.addr[bank]    = 6'(field("addr"));
      line.byte_en[bank] = 8'(field("byte_en"));
      line.data[bank]    = 64'(field("data"));
      line.rmw[bank]     = 1'(field("rmw"));
    end
    return line;
  endfunction

  task automatic compare_outputs(input outputs_t expected);
    logic [63:0] byte_mask;

    if (ws_hold !== expected.hold) note("ws_hold", ws_hold, expected.hold);
    if (ws_pending !== expected.pending) note("ws_pending", ws_pending, expected.pending);
    if (ws_busy !== expected.busy) note("ws_busy", ws_busy, expected.busy);
    for (int buffer = 0; buffer < 4; buffer++) begin
      if (rot[buffer] !== expected.rot[buffer]) begin
        note($sformatf("rot[%0d]", buffer), rot[buffer], expected.rot[buffer]);
      end
    end

    // The buffer is the top of the address in the trace.
    if (wr_valid !== expected.valid) note("wr_valid", wr_valid, expected.valid);
    for (int x = 0; x < BANKS; x++) begin
      if (expected.valid[x]) begin
        for (int b = 0; b < 8; b++) begin
          byte_mask[8*b +: 8] = {8{expected.byte_en[x][b]}};
        end
        if (wr_addr[x] !== expected.addr[x]) note($sformatf("wr_addr[%0d]", x), wr_addr[x], expected.addr[x]);
        if (wr_buf[x] !== expected.addr[x][5:4]) note($sformatf("wr_buf[%0d]", x), wr_buf[x], expected.addr[x][5:4]);
        if (wr_byte_en[x] !== expected.byte_en[x]) begin
          note($sformatf("wr_byte_en[%0d]", x), wr_byte_en[x], expected.byte_en[x]);
        end
        if (wr_rmw[x] !== expected.rmw[x]) note($sformatf("wr_rmw[%0d]", x), wr_rmw[x], expected.rmw[x]);
        if ((wr_data[x] & byte_mask) !== expected.data[x]) begin
          note($sformatf("wr_data[%0d] under byte_en 0x%02h", x, expected.byte_en[x]), wr_data[x] & byte_mask,
               expected.data[x]);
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

    // The last reset cycle already shows the control of the first line. A beat in the first
    // line would need its control inside the reset, which the front end never gives.
    @(negedge clk);
    core_reset = 1'b1;
    now        = idle_inputs();
    ahead      = idle_inputs();
    repeat (RESET_CYCLES - 1) @(negedge clk);
    ahead = read_inputs();
    if (ahead.beat_valid) begin
      $fatal(1, "%s: a beat in the first cycle", path);
    end
    @(negedge clk);
    core_reset = 1'b0;

    differs = 1'b0;
    for (cycle = 0; cycle < cycles && !differs; cycle++) begin
      outputs_t expected;

      now      = ahead;
      expected = read_outputs();
      ahead    = (cycle + 1 < cycles) ? read_inputs() : idle_inputs();
      #0.18;
      compare_outputs(expected);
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
