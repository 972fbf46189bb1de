// Decoder read port: request register, dec_req_ready, response pipeline and row collection.
module rdm_read_port #(
  parameter int BANKS = 32
) (
  input  logic                 clk_root,
  input  logic                 clk,            // branch clock of the read collection
  input  logic                 core_reset,
  input  logic                 reset_next,     // core_reset after the next edge
  input  logic                 run,
  input  logic                 bank_add_wait,  // registered OR over the banks, a cycle late

  input  logic                 dec_req_valid,
  output logic                 dec_req_ready,
  input  logic [1:0]           dec_req_buf,
  input  logic [6:0]           dec_req_row,

  output logic                 rq_valid,
  output logic [BANKS-1:0]     rq_select,      // banks that hold the requested row
  output logic [5:0]           rq_addr,        // macro address {buf, row div 8}
  input  logic [19:0]          rot,            // rot[b] at [5b+4:5b]

  input  logic [BANKS-1:0]     rcap_valid,
  input  logic [64*BANKS-1:0]  rcap_data,

  output logic                 dec_rsp_valid,
  output logic [255:0]         dec_rsp_data,

  output logic                 rd_busy
);

  logic        request_ready;           // dec_req_ready, read here
  logic        request_accept;
  (* keep *) logic [3:0][BANKS-1:0][2:0] bank_row;  // row mod 8 held by each bank, for each buffer
  (* keep *) logic [3:0] request_buffer;            // one-hot dec_req_buf, with the accept
  (* keep *) logic [3:0][BANKS-1:0] buffer_match;   // the bank holds the requested row of buffer b
  (* keep *) logic [1:0][BANKS-1:0] pair_select;    // buffers 0 and 1, buffers 2 and 3
  logic [4:0]  rq_rot;                  // rot[buf] at the accepting edge
  logic [2:0]  rq_row;                  // row mod 8
  logic        add_gap;
  logic [2:0]  gap_history;             // add_gap one, two and three cycles ago
  logic [2:0]  response_valid;          // at the bank read address, macro read and capture
  logic        response_last;           // dec_rsp_valid, read here
  logic [1:0]  response_rot [2];        // rot[buf] mod 4, alongside
  logic [4:0]  response_start [2];      // first bank of the row, alongside
  logic [BANKS-1:0] capture_select;     // banks that capture the row, equal to rcap_valid
  logic [3:0][3:0] slot_class;          // one-hot residue class of each word slot, at capture
  logic [63:0] class_data [4];
  logic [255:0] row_data;

  // REQUEST REGISTER AND READY
  // A request accepted at edge t holds its banks' read ports in the cycle
  // after edge t+1. bank_add_wait is registered near the banks, so it is high
  // in cycle k for an add that lost the port in cycle k-1. Ready is dropped
  // for cycle k+1 alone, so edge k+2 accepts nothing and cycle k+3 is free at
  // every bank. Adds that wait in cycles k-1 to k+2 take that free cycle, so
  // the flags of cycles k+1 to k+3 raise no second gap, and no add waits more
  // than four cycles.
  // The ready has two flops, one at the pin and one for the request logic.
  // Both take the reset an edge ahead of the core, so that no request is
  // accepted on the edge at which the read port resets.
  assign request_accept = dec_req_valid & request_ready;
  assign add_gap        = bank_add_wait & ~(|gap_history);

  always_ff @(posedge clk_root) begin
    if (core_reset | reset_next) begin
      dec_req_ready <= 1'b0;
      request_ready <= 1'b0;
    end else begin
      dec_req_ready <= run & ~add_gap;
      request_ready <= run & ~add_gap;
    end
  end

  always_ff @(posedge clk_root) begin
    if (core_reset) begin
      gap_history <= 3'b000;
      rq_valid    <= 1'b0;
    end else begin
      gap_history <= {gap_history[1:0], add_gap};
      rq_valid    <= request_accept;
    end
  end

  // BANK SELECT
  // Bank X holds a word of the row when (X - rot[buf]) div 4 mod 8 equals the
  // row mod 8. The select is formed before the request register, so the
  // broadcast to the banks across the die carries no logic. rot is stable
  // while a buffer is read, so the row of every bank is worked out for each
  // buffer ahead of the request, and the late request bits meet a 3-bit
  // compare and a choice by buffer.
  //
  // The rows, the compare results, the buffer decode and the choice within
  // each pair of buffers are kept nets. Synthesis times the request ports
  // without their input delay, and would otherwise fold the select into long
  // chains of complex gates.
  always_comb begin
    for (int buffer = 0; buffer < 4; buffer++) begin
      request_buffer[buffer] = request_accept & (dec_req_buf == 2'(buffer));
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_row[buffer][bank]     = 3'((5'(bank) - rot[5*buffer +: 5]) >> 2);
        buffer_match[buffer][bank] = bank_row[buffer][bank] == dec_req_row[2:0];
      end
    end
  end

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      pair_select[pair] = (buffer_match[2*pair] & {BANKS{request_buffer[2*pair]}})
                        | (buffer_match[2*pair+1] & {BANKS{request_buffer[2*pair+1]}});
    end
  end

  always_ff @(posedge clk_root) begin
    if (core_reset) begin
      rq_select <= '0;
    end else begin
      rq_select <= pair_select[0] | pair_select[1];
    end
  end

  // A block that takes a buffer sets its rot on an edge that can also accept
  // a read of that buffer, whose data is then undefined. The rotation is kept
  // from the accepting edge, so that the collection reads the banks that the
  // select went to.
  always_ff @(posedge clk_root) begin
    if (request_accept) begin
      rq_rot  <= rot[5*dec_req_buf +: 5];
      rq_row  <= dec_req_row[2:0];
      rq_addr <= {dec_req_buf, dec_req_row[6:3]};
    end
  end

  // RESPONSE PIPELINE
  // dec_rsp_valid has a flop at the pin and a copy for the clock enable.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      response_valid <= 3'b000;
      response_last  <= 1'b0;
      dec_rsp_valid  <= 1'b0;
    end else begin
      response_valid <= {response_valid[1:0], rq_valid};
      response_last  <= response_valid[2];
      dec_rsp_valid  <= response_valid[2];
    end
  end

  // The rotation and the four banks of the row are decoded a stage early,
  // so that the collection takes registered one-hot selects instead of the
  // valids that come with the data from across the die.
  always_ff @(posedge clk) begin
    response_rot[0]   <= rq_rot[1:0];
    response_rot[1]   <= response_rot[0];
    response_start[0] <= rq_rot + {rq_row, 2'b00};
    response_start[1] <= response_start[0];
    for (int slot = 0; slot < 4; slot++) begin
      for (int residue = 0; residue < 4; residue++) begin
        slot_class[slot][residue] <= 2'(slot) + response_rot[1] == 2'(residue);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      capture_select <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        capture_select[bank] <= response_valid[1] & (5'(5'(bank) - response_start[1]) < 5'd4);
      end
    end
  end

  // ROW COLLECTION
  // The four words of a row lie in four consecutive banks, one in each
  // residue of the bank index mod 4, and word k lies in the bank whose
  // residue is (k + rot[buf]) mod 4. Each residue class of eight banks is
  // OR-ed with its valids, and the four results are rotated into place.
  always_comb begin
    for (int residue = 0; residue < 4; residue++) begin
      class_data[residue] = '0;
      for (int bank = residue; bank < BANKS; bank += 4) begin
        class_data[residue] = class_data[residue] | (rcap_data[64*bank +: 64] & {64{capture_select[bank]}});
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      row_data[64*slot +: 64] = '0;
      for (int residue = 0; residue < 4; residue++) begin
        row_data[64*slot +: 64] = row_data[64*slot +: 64] | (class_data[residue] & {64{slot_class[slot][residue]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid[2]) begin
      dec_rsp_data <= row_data;
    end
  end

  assign rd_busy = rq_valid | (|response_valid) | response_last;

  // CHECKS
  // The gap must reach the banks, and every accepted request must find its
  // four words captured at edge t+3, none of them an add's.
  always_ff @(posedge clk_root) begin
    if (!core_reset) begin
      assert (!(gap_history[1] && rq_valid));
      assert (request_ready == dec_req_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (row_complete(rcap_valid) == response_valid[2]);
      assert (response_valid[2] || rcap_valid == '0);
      assert (capture_select == rcap_valid);
    end
  end

  function automatic logic row_complete(input logic [BANKS-1:0] valid);
    logic [2:0] count [4];
    for (int residue = 0; residue < 4; residue++) begin
      count[residue] = 3'd0;
      for (int bank = residue; bank < BANKS; bank += 4) begin
        count[residue] = count[residue] + 3'(valid[bank]);
      end
    end
    return count[0] == 3'd1 && count[1] == 3'd1 && count[2] == 3'd1 && count[3] == 3'd1;
  endfunction

endmodule
