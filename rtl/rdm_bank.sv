// Codeword bank: one macro with its write register, clears and read capture.
module rdm_bank #(
  parameter int BANK = 0
) (
  input  logic          clk,            // branch clock of the bank group
  input  logic          core_reset,

  input  logic          wr_valid,
  input  logic [5:0]    wr_addr,
  input  logic [7:0]    wr_byte_en,
  input  logic [63:0]   wr_data,
  input  logic          wr_rmw,
  output logic          wr_ready,

  input  logic          rq_select,      // a decoder read of this bank, from the request register
  input  logic [5:0]    rq_addr,

  output logic          rcap_valid,
  output logic [63:0]   rcap_data,

  input  logic          clr_active,
  input  logic [1:0]    clr_buf,
  input  logic [127:0]  clr_rows,
  input  logic [7:0]    clr_offsets,    // some row r of clr_rows with r mod 8 = offset
  input  logic [4:0]    clr_rot,
  output logic          clr_done,
  input  logic          init_active,
  output logic          init_done,

  output logic [3:0]    bank_hold,      // an add of buffer b lost its read
  output logic          bank_add_seen,  // an add was in or entered the write register a cycle ago
  output logic          bank_add_wait,
  output logic          bank_busy
);

  // Bank X holds word w of buffer b when (w + rot[b]) mod 32 = X, so its
  // words of buffer b are w = base + 32*a with base = (X - rot[b]) mod 32,
  // at address {b, a}. Word w lies in row w div 4, so the bank holds a word
  // of row r exactly when r mod 8 = base div 4.
  localparam logic [4:0] BANK_INDEX = 5'(BANK);

  logic          write_valid;           // write register
  logic [5:0]    write_addr;
  logic [7:0]    write_byte_en;
  logic [63:0]   write_data;
  logic          add_write;             // the read data belongs to the add in the write register

  logic          read_valid;            // read address register
  logic [5:0]    read_addr;
  logic          macro_read_valid;

  logic          clear_started;
  logic          clear_loaded;
  logic [15:0]   clear_pending;
  logic          clear_empty;           // no address pending, registered beside clear_pending
  logic [15:0]   clear_rows_selected;
  logic          clear_take;            // the cycle that takes the rows
  (* keep *) logic [7:0] clear_take_row; // clear_take on the bank's row offset
  logic [3:0]    clear_index;
  logic [15:0]   clear_index_onehot;
  logic [4:0]    clear_rotation;        // clr_rot, taken beside the bank
  logic [2:0]    clear_row;

  logic [6:0]    init_count;            // bit 6 is init_done

  logic          write_commit;
  logic          add_read;
  logic          clear_write;
  logic          init_write;
  logic [63:0]   stored_value;
  logic [63:0]   write_value;
  logic [63:0]   write_result;

  logic          macro_read_enable;
  logic [5:0]    macro_read_addr;
  logic [63:0]   macro_read_data;
  logic          macro_write_enable;
  logic [5:0]    macro_write_addr;
  logic [63:0]   macro_write_data;
  logic [7:0]    macro_write_byte_en;

  // WRITE SEQUENCE
  // An add stays in the write register for its read and its write. wr_ready
  // is low from its entry to its read, so a word in the register with
  // wr_ready high commits at the next edge. The next add of the bank reads
  // after that edge and sees the new sum, which needs no forwarding.
  assign write_commit = write_valid & wr_ready;
  assign add_read     = ~wr_ready & ~read_valid;
  assign clear_write  = clr_active & clear_loaded & ~clear_empty & ~write_commit & ~init_active;
  assign init_write   = init_active & ~init_done & ~write_commit;

  assign bank_add_wait = ~wr_ready & read_valid;

  // WRITE REGISTER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_valid <= 1'b0;
    end else if (wr_ready) begin
      write_valid <= wr_valid;
    end
  end

  // The word loads whenever the register is free, with or without wr_valid,
  // because its fields are read only while write_valid is set. The enable is
  // then a flop of the bank instead of the grant from the middle of the die.
  always_ff @(posedge clk) begin
    if (wr_ready) begin
      write_addr    <= wr_addr;
      write_byte_en <= wr_byte_en;
      write_data    <= wr_data;
    end
  end

  // READY
  always_ff @(posedge clk) begin
    if (core_reset) begin
      wr_ready  <= 1'b1;
      add_write <= 1'b0;
    end else begin
      wr_ready  <= wr_ready ? ~(wr_valid & wr_rmw) : ~read_valid;
      add_write <= add_read;
    end
  end

  // WRITE DATA
  // Every write passes the saturating adder. A plain word or a clear adds to
  // zero, which leaves its values (never -128) as they are. The sum drives
  // the macro's data pins with no mux behind it, because this path starts at
  // the macro's read data and must end at its write pins in the same cycle.
  assign stored_value = macro_read_data & {64{add_write}};
  assign write_value  = write_data & {64{write_commit}};

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      write_result[8*lane +: 8] = add_saturate(stored_value[8*lane +: 8], write_value[8*lane +: 8]);
    end
  end

  // DECODER READ ADDRESS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= rq_select;
    end
  end

  // The address loads on every edge, because it is read only while
  // read_valid is set, and then it holds the address of that request. The
  // select then drives one flop of the bank.
  always_ff @(posedge clk) begin
    read_addr <= rq_addr;
  end

  // READ CAPTURE
  always_ff @(posedge clk) begin
    if (core_reset) begin
      macro_read_valid <= 1'b0;
      rcap_valid       <= 1'b0;
    end else begin
      macro_read_valid <= read_valid;
      rcap_valid       <= macro_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (macro_read_valid) begin
      rcap_data <= macro_read_data;
    end
  end

  // CLEAR OF A FREED BUFFER
  // Row 8a + base div 4 of the buffer decides whether address a is zeroed.
  // The rotation is registered beside the bank and the rows are taken in the
  // second cycle of clr_active. The row offset is then formed from a register,
  // long before the rows arrive from across the die.
  always_ff @(posedge clk) begin
    clear_rotation <= clr_rot;
  end

  assign clear_row = 3'((BANK_INDEX - clear_rotation) >> 2);

  // The row offset and the take cycle are decoded into eight kept terms, so
  // that each bit of the row map, which arrives last, meets one AND-OR.
  assign clear_take     = clear_started & ~clear_loaded;
  assign clear_take_row = {8{clear_take}} & (8'd1 << clear_row);

  always_comb begin
    for (int address = 0; address < 16; address++) begin
      clear_rows_selected[address] = |(clear_take_row & clr_rows[8*address +: 8]);
    end
  end

  always_comb begin
    clear_index = 4'd0;
    for (int address = 15; address >= 0; address--) begin
      if (clear_pending[address]) begin
        clear_index = 4'(address);
      end
    end
  end

  always_comb begin
    clear_index_onehot = 16'd0;
    clear_index_onehot[clear_index] = clear_write;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      clear_started <= 1'b0;
      clear_loaded  <= 1'b0;
    end else begin
      clear_started <= clr_active;
      clear_loaded  <= clr_active & clear_started;
    end
  end

  always_ff @(posedge clk) begin
    clear_pending <= clear_rows_selected | (clear_pending & ~clear_index_onehot & {16{~clear_take}});
  end

  // The empty flag follows clear_pending, so that clr_done and the group AND
  // behind it start at a flop. In the take cycle it comes from the row
  // offsets of the clear, which cover the bank's 16 addresses in one term.
  always_ff @(posedge clk) begin
    if (clear_take) begin
      clear_empty <= ~(|(clear_take_row & clr_offsets));
    end else begin
      clear_empty <= ~(|(clear_pending & ~clear_index_onehot));
    end
  end

  assign clr_done = clr_active & clear_loaded & clear_empty;

  // RESET CLEAR
  always_ff @(posedge clk) begin
    if (core_reset || !init_active) begin
      init_count <= 7'd0;
    end else if (init_write) begin
      init_count <= init_count + 7'd1;
    end
  end

  assign init_done = init_count[6];

  // MACRO PINS
  assign macro_read_enable = read_valid | ~wr_ready;
  assign macro_read_addr   = read_valid ? read_addr : write_addr;

  assign macro_write_enable = write_commit | clear_write | init_write;

  always_comb begin
    if (write_commit) begin
      macro_write_addr    = write_addr;
      macro_write_byte_en = write_byte_en;
    end else if (init_active) begin
      macro_write_addr    = init_count[5:0];
      macro_write_byte_en = 8'hff;
    end else begin
      macro_write_addr    = {clr_buf, clear_index};
      macro_write_byte_en = 8'hff;
    end
  end

  assign macro_write_data = write_result;

  rdm_sram u_sram (
    .clk           (clk),
    .read_enable   (macro_read_enable),
    .read_addr     (macro_read_addr),
    .read_data     (macro_read_data),
    .write_enable  (macro_write_enable),
    .write_addr    (macro_write_addr),
    .write_data    (macro_write_data),
    .write_byte_en (macro_write_byte_en)
  );

  // STATUS
  // Both completion terms are registered outside the bank, so they describe
  // the next cycle. An add that loses its read in this cycle is the only word
  // that can stay in the write register and still not commit at the edge
  // after next (bank_hold). bank_add_seen covers every add that can write in
  // the cycle after next.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      bank_add_seen <= 1'b0;
    end else begin
      bank_add_seen <= ~wr_ready | add_write | (wr_valid & wr_rmw);
    end
  end

  always_comb begin
    for (int buffer = 0; buffer < 4; buffer++) begin
      bank_hold[buffer] = bank_add_wait & (write_addr[5:4] == 2'(buffer));
    end
  end

  // clear_started keeps the branch clock for one edge after clr_active falls,
  // so that clear_started and clear_loaded return to 0. Left set while the
  // clock is stopped, they would skip the row load of the next clear.
  assign bank_busy = write_valid | read_valid | macro_read_valid | rcap_valid
                   | (clr_active & ~clr_done) | clear_started | (init_active & ~init_done);

  // CHECKS
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(wr_valid && !wr_ready));
      assert (wr_ready || write_valid);
      assert (!add_write || write_commit);
    end
  end

  // SATURATING ADD
  // The carries come from a three-level prefix tree. A sum of exactly -128,
  // which is clipped to -127, is found from the operands without carries:
  // a + b = k (mod 256) holds when every bit of a ^ b ^ k equals the carry
  // that bit i-1 must produce for it, (a & b) | ((a | b) & ~k).
  function automatic logic [7:0] add_saturate(input logic [7:0] stored, input logic [7:0] value);
    logic [7:0] generate_span;
    logic [7:0] propagate_span;
    logic [7:0] generate_next;
    logic [7:0] propagate_next;
    logic [8:0] carry;
    logic [7:0] sum;
    logic [7:0] needed_carry;
    logic       overflow;
    logic       at_minimum;

    generate_span  = stored & value;
    propagate_span = stored ^ value;
    for (int span = 1; span < 8; span *= 2) begin
      generate_next  = generate_span;
      propagate_next = propagate_span;
      for (int position = span; position < 8; position++) begin
        generate_next[position]  = generate_span[position] | (propagate_span[position] & generate_span[position-span]);
        propagate_next[position] = propagate_span[position] & propagate_span[position-span];
      end
      generate_span  = generate_next;
      propagate_span = propagate_next;
    end
    carry = {generate_span, 1'b0};

    sum      = stored ^ value ^ carry[7:0];
    overflow = carry[8] ^ carry[7];

    needed_carry = {stored[6:0] | value[6:0], 1'b0};
    at_minimum   = (stored ^ value ^ 8'h80) == needed_carry;

    if (overflow) begin
      return stored[7] ? 8'h81 : 8'h7f;
    end
    if (at_minimum) begin
      return 8'h81;
    end
    return sum;
  endfunction

endmodule
