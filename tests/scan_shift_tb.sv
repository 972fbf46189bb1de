`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  // CLOCKS
  // Both clocks shift at 100 MHz, pclk a quarter period behind clk. They start high, so the
  // first falling edge, where scan_in is first driven, comes before the first shift.
  logic clk  = 1'b1;
  logic pclk = 1'b1;

  always #5.0 clk = ~clk;

  initial begin
    #2.5;
    forever #5.0 pclk = ~pclk;
  end

  // DESIGN
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  gadag_rdm dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .pclk            (pclk),
    .presetn         (1'b1),
    .in_valid        (1'b0),
    .in_ready        (),
    .in_lane_valid   (32'd0),
    .in_soft         (192'd0),
    .dec_req_valid   (1'b0),
    .dec_req_ready   (),
    .dec_req_buf     (2'd0),
    .dec_req_row     (7'd0),
    .dec_rsp_valid   (),
    .dec_rsp_data    (),
    .dec_cb_valid    (),
    .dec_cb_ready    (1'b1),
    .dec_cb_buf      (),
    .dec_cb_tag      (),
    .dec_cb_index    (),
    .dec_cb_seq      (),
    .dec_free_valid  (1'b0),
    .dec_free_buf    (2'd0),
    .dec_free_seq    (8'd0),
    .dec_flush_valid (),
    .dec_flush_ready (1'b1),
    .psel            (1'b0),
    .penable         (1'b0),
    .pwrite          (1'b0),
    .paddr           (12'd0),
    .pwdata          (32'd0),
    .prdata          (),
    .pready          (),
    .pslverr         (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CHAIN TABLE
  // One line a chain, traced from the written netlist: chain, 1 for pclk, flops, inversion.
  int chain_pclk      [CHAINS];
  int chain_length    [CHAINS];
  int chain_inversion [CHAINS];
  bit chain_listed    [CHAINS];

  task automatic read_chains();
    string path;
    int    file;
    int    fields;
    int    chain, on_pclk, length, inversion;
    string line;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no chain table (+chains=FILE)");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open the chain table %s", path);
    while ($fgets(line, file)) begin
      if (line == "\n" || line == "") continue;
      fields = $sscanf(line, "%d %d %d %d", chain, on_pclk, length, inversion);
      if (fields != 4 || chain < 0 || chain >= CHAINS || length < 1 || inversion < 0 || inversion > 1)
        $fatal(1, "unparsed line in the chain table: %s", line);
      chain_pclk[chain]      = on_pclk;
      chain_length[chain]    = length;
      chain_inversion[chain] = inversion;
      chain_listed[chain]    = 1'b1;
    end
    $fclose(file);
    foreach (chain_listed[c]) if (!chain_listed[c]) $fatal(1, "chain %0d missing from the chain table", c);
  endtask

  // PATTERNS
  // Every chain gets its own xorshift stream, so a swapped or shorted pair of chains is seen.
  bit [31:0] state [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // SHIFT AND COMPARE
  // The bit driven before shift n + 1 must appear at scan_out after shift n + length, and
  // scan_out must stay unknown until shift length, since every flop starts unknown.
  int first_known [CHAINS];
  int compared    [CHAINS];
  int mismatches  [CHAINS];
  int shifts      [2];

  task automatic shift_domain(bit on_pclk);
    bit sent [CHAINS][$];
    int total = 0;
    foreach (chain_length[c]) if (chain_pclk[c] == on_pclk && 2 * chain_length[c] + 1 > total) total = 2 * chain_length[c] + 1;
    for (int n = 0; n < total; n++) begin
      if (on_pclk) @(negedge pclk); else @(negedge clk);

      // OUTPUT AFTER SHIFT n
      for (int c = 0; c < CHAINS; c++) begin
        if (chain_pclk[c] != on_pclk) continue;
        if (first_known[c] < 0 && !$isunknown(scan_out[c])) first_known[c] = n;
        if (n >= chain_length[c]) begin
          bit expected = sent[c][n - chain_length[c]] ^ 1'(chain_inversion[c]);
          compared[c]++;
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (mismatches[c] <= 3) $display("chain %0d after shift %0d: scan_out %b, expected %b", c, n, scan_out[c], expected);
          end
        end
      end

      // INPUT FOR SHIFT n + 1
      for (int c = 0; c < CHAINS; c++) begin
        if (chain_pclk[c] != on_pclk) continue;
        sent[c].push_back(next_bit(c));
        scan_in[c] = sent[c][n];
      end
    end
    shifts[on_pclk] = total;
  endtask

  // MAIN
  int failures = 0;

  initial begin
    read_chains();
    foreach (state[c]) begin
      state[c] = 32'h9e37_79b9 ^ (32'(c + 1) * 32'h0101_0101);
      first_known[c] = -1;
    end
    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d %s %5d flops, inversion %0d: scan_out known after shift %0d, %0d bits compared, %0d wrong",
               c, chain_pclk[c] ? "pclk" : "clk ", chain_length[c], chain_inversion[c], first_known[c], compared[c],
               mismatches[c]);
      if (first_known[c] != chain_length[c] || compared[c] < chain_length[c] || mismatches[c] != 0) failures++;
    end
    $display("shifts: %0d on clk, %0d on pclk", shifts[0], shifts[1]);
    if (failures != 0) begin
      $error("scan check FAIL: %0d of %0d chains", failures, CHAINS);
      $finish;
    end
    $display("scan check PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
