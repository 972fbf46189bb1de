// Descriptor queue: four-entry asynchronous FIFO from pclk to clk, emptied by either reset.
module rdm_desc_queue (
  // APB SIDE
  input  logic         pclk,
  input  logic         apb_reset,
  input  logic         push,                // ignored unless push_ready
  input  logic [7:0]   push_tag,
  input  logic [3:0]   push_blocks_m1,
  input  logic [4:0]   push_short_count,
  input  logic [15:0]  push_e_short,
  input  logic [15:0]  push_e_long,
  input  logic [30:0]  push_cinit,
  input  logic [1:0]   push_qm,
  input  logic [12:0]  push_ncb,
  input  logic [11:0]  push_k0,
  input  logic [12:0]  push_fs,
  input  logic [12:0]  push_fcount,
  output logic         push_ready,          // not full, not in reset or emptying
  output logic         queue_ready,         // neither side in reset or emptying
  output logic         queue_full,
  output logic [2:0]   queue_count,

  // CORE SIDE
  input  logic         clk,
  input  logic         core_reset,
  output logic         desc_valid,
  output logic [2:0]   desc_count,          // entries, a cycle late for a push
  input  logic [1:0]   desc_offset,         // entry shown from the next edge on, counted from the head
  output logic [7:0]   desc_tag,
  output logic [3:0]   desc_blocks_m1,
  output logic [4:0]   desc_short_count,
  output logic [15:0]  desc_e_short,
  output logic [15:0]  desc_e_long,
  output logic [30:0]  desc_cinit,
  output logic [1:0]   desc_qm,
  output logic [12:0]  desc_ncb,
  output logic [11:0]  desc_k0,
  output logic [12:0]  desc_fs,
  output logic [12:0]  desc_fcount,
  input  logic         desc_pop
);

  localparam int WIDTH = 133;

  logic [WIDTH-1:0] entries [4];            // written on pclk, read on clk once the pointer shows them
  logic [WIDTH-1:0] push_entry;
  logic [WIDTH-1:0] shown_entry;
  logic [1:0]       shown_index;             // entry on the desc fields

  // pclk side
  logic [2:0] write_count;
  logic [2:0] write_gray;
  logic [2:0] read_gray_p;
  logic [2:0] read_count_p;
  logic       apb_request;
  logic       apb_owed;
  logic       apb_cleared;
  logic       apb_ack;
  logic       core_request_p;
  logic       core_ack_p;
  logic       apb_hold;                     // the APB side has not finished its own request
  logic       core_hold_p;
  logic       apb_blocked;
  logic       apb_clear;

  // clk side
  logic [2:0] read_count;
  logic [2:0] read_gray;
  logic [2:0] write_gray_c;
  logic       core_request;
  logic       core_owed;
  logic       core_cleared;
  logic       core_ack;
  logic       apb_request_c;
  logic       apb_ack_c;
  logic       core_hold;
  logic       apb_hold_c;
  logic       core_blocked;
  logic       core_clear;

  // ENTRY PACKING
  assign push_entry = {push_tag, push_blocks_m1, push_short_count, push_e_short, push_e_long,
                       push_cinit, push_qm, push_ncb, push_k0, push_fs, push_fcount};

  assign shown_entry = entries[shown_index];

  assign {desc_tag, desc_blocks_m1, desc_short_count, desc_e_short, desc_e_long,
          desc_cinit, desc_qm, desc_ncb, desc_k0, desc_fs, desc_fcount} = shown_entry;

  // CROSSINGS
  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_pointer_sync
    rdm_sync u_write_to_core (
      .clk (clk),
      .d   (write_gray[bit_index]),
      .q   (write_gray_c[bit_index])
    );

    rdm_sync u_read_to_apb (
      .clk (pclk),
      .d   (read_gray[bit_index]),
      .q   (read_gray_p[bit_index])
    );
  end

  rdm_sync u_apb_request (
    .clk (clk),
    .d   (apb_request),
    .q   (apb_request_c)
  );

  rdm_sync u_core_ack (
    .clk (pclk),
    .d   (core_ack),
    .q   (core_ack_p)
  );

  rdm_sync u_core_request (
    .clk (pclk),
    .d   (core_request),
    .q   (core_request_p)
  );

  rdm_sync u_apb_ack (
    .clk (clk),
    .d   (apb_ack),
    .q   (apb_ack_c)
  );

  rdm_sync u_apb_hold (
    .clk (clk),
    .d   (apb_hold),
    .q   (apb_hold_c)
  );

  rdm_sync u_core_hold (
    .clk (pclk),
    .d   (core_hold),
    .q   (core_hold_p)
  );

  // RESET HANDSHAKE, APB SIDE
  // A reset only raises the request. The own pointer is cleared once the core
  // acknowledges, because the core has then stopped popping and cannot read a
  // half-changed Gray pointer. The request rises only while the acknowledge is
  // low, so every request gets an acknowledge of its own. The hold level keeps
  // the other side blocked across back-to-back requests, where a second reset
  // arrives before the first handshake has ended.
  always_ff @(posedge pclk) begin
    apb_hold    <= apb_reset | apb_owed | apb_request | core_ack_p;
    apb_owed    <= apb_reset | (apb_owed & ~(apb_request & core_ack_p & apb_cleared & ~apb_reset));
    apb_cleared <= apb_request & core_ack_p;
    if (apb_request) begin
      apb_request <= ~(core_ack_p & apb_cleared & ~apb_reset);
    end else begin
      apb_request <= (apb_reset | apb_owed) & ~core_ack_p;
    end
    apb_ack     <= core_request_p & ~apb_reset;
  end

  assign apb_clear   = (apb_request & core_ack_p) | core_request_p;
  assign apb_blocked = apb_reset | apb_hold | apb_owed | apb_request | core_ack_p
                     | core_hold_p | core_request_p | apb_ack;

  // RESET HANDSHAKE, CORE SIDE
  always_ff @(posedge clk) begin
    core_hold    <= core_reset | core_owed | core_request | apb_ack_c;
    core_owed    <= core_reset | (core_owed & ~(core_request & apb_ack_c & core_cleared & ~core_reset));
    core_cleared <= core_request & apb_ack_c;
    if (core_request) begin
      core_request <= ~(apb_ack_c & core_cleared & ~core_reset);
    end else begin
      core_request <= (core_reset | core_owed) & ~apb_ack_c;
    end
    core_ack     <= apb_request_c & ~core_reset;
  end

  assign core_clear   = (core_request & apb_ack_c) | apb_request_c;
  assign core_blocked = core_reset | core_hold | core_owed | core_request | apb_ack_c
                      | apb_hold_c | apb_request_c | core_ack;

  // WRITE POINTER
  always_ff @(posedge pclk) begin
    if (apb_clear) begin
      write_count <= 3'd0;
      write_gray  <= 3'd0;
    end else if (push && push_ready) begin
      write_count <= write_count + 3'd1;
      write_gray  <= (write_count + 3'd1) ^ ((write_count + 3'd1) >> 1);
    end
  end

  always_ff @(posedge pclk) begin
    if (push && push_ready) begin
      entries[write_count[1:0]] <= push_entry;
    end
  end

  // APB STATUS
  assign read_count_p = {read_gray_p[2], read_gray_p[2] ^ read_gray_p[1], read_gray_p[2] ^ read_gray_p[1] ^ read_gray_p[0]};
  assign queue_full   = ~apb_blocked & (write_gray == {~read_gray_p[2:1], read_gray_p[0]});
  assign queue_ready  = ~apb_blocked;
  assign queue_count  = apb_blocked ? 3'd0 : write_count - read_count_p;
  assign push_ready   = ~apb_blocked & ~queue_full;

  // READ POINTER
  // The front end pops only a valid head (checked below), so the late pop
  // alone moves the pointer. Both of its next values are formed ahead of the
  // pop, which then only selects.
  logic [2:0] read_count_step;
  logic [2:0] read_count_popped;
  logic [2:0] read_gray_popped;
  logic [2:0] read_count_kept;
  logic [2:0] read_gray_kept;
  logic [2:0] read_count_next;
  logic [2:0] write_count_c;

  assign write_count_c = {write_gray_c[2], write_gray_c[2] ^ write_gray_c[1], ^write_gray_c};
  assign desc_valid    = ~core_blocked & (read_gray != write_gray_c);

  assign read_count_step   = read_count + 3'd1;
  assign read_count_popped = core_clear ? 3'd0 : read_count_step;
  assign read_gray_popped  = core_clear ? 3'd0 : read_count_step ^ (read_count_step >> 1);
  assign read_count_kept   = core_clear ? 3'd0 : read_count;
  assign read_gray_kept    = core_clear ? 3'd0 : read_gray;

  assign read_count_next = desc_pop ? read_count_popped : read_count_kept;

  // The shown entry and the count are formed a cycle ahead, so that the
  // fields leave registers through the mux alone and the count keeps the
  // subtraction off the branch clock enable. The count lags a push by a
  // cycle and a reset by a cycle, in which desc_valid is already low.
  always_ff @(posedge clk) begin
    read_count  <= read_count_next;
    read_gray   <= desc_pop ? read_gray_popped : read_gray_kept;
    shown_index <= read_count_next[1:0] + desc_offset;
    desc_count  <= core_blocked ? 3'd0 : write_count_c - read_count_next;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(desc_pop && !desc_valid));
    end
  end

endmodule
