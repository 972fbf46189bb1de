// Input register and in_ready on the ungated root clock.
module rdm_input #(
  parameter int LANES  = 32,
  parameter int GROUPS = (LANES + 3) / 4
) (
  input  logic                   clk_root,
  input  logic                   core_reset,
  input  logic                   reset_next,        // core_reset after the next edge

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [LANES-1:0]       in_lane_valid,
  input  logic [6*LANES-1:0]     in_soft,

  input  logic                   ready_next,        // in_ready for the next cycle
  input  logic                   keep,              // load the remainder of the beat in stage 1
  input  logic                   keep_clean,        // the remainder opens a block
  input  logic [LANES-1:0]       keep_lane_valid,
  input  logic                   resume,            // a remainder can enter at the edge after next
  input  logic                   resume_clean,      // and one that opens a block
  output logic                   keep_waiting,      // a remainder waits, and is not replayed at the next edge
  output logic                   replay,            // the remainder enters stage 0 at the next edge

  output logic                   beat_valid,
  output logic [LANES-1:0]       beat_lane_valid,
  output logic [LANES-1:0][1:0]  beat_local_gap,    // empty lanes below, within the lane's group of four
  output logic [GROUPS-1:0][2:0] beat_group_empty,  // empty lanes of each group of four
  output logic [6*LANES-1:0]     beat_soft
);

  logic accept_ready;                       // in_ready, for the input register's own loads
  logic valid_ready;                        // in_ready, for beat_valid alone
  logic accept;
  logic keeping;                            // a remainder waits in the input register
  logic clean_wait;                         // and waits for a clean buffer
  logic clean_needed;

  assign accept = in_valid & accept_ready;

  // READY AND VALID
  // in_ready has a second flop for the enables of the input register, so that
  // the pin and the ready loop of the front end do not carry those loads, and
  // a third for beat_valid, which then sees in_valid through one gate.
  // The ready flops take the reset an edge ahead of the core, from the
  // synchronizer stage before its output flops. Otherwise they would still
  // load a high ready on the edge that raises core_reset, and a beat taken on
  // the next edge would be lost to the reset.
  always_ff @(posedge clk_root) begin
    if (core_reset | reset_next) begin
      in_ready     <= 1'b0;
      accept_ready <= 1'b0;
      valid_ready  <= 1'b0;
      replay       <= 1'b0;
    end else begin
      in_ready     <= ready_next;
      accept_ready <= ready_next;
      valid_ready  <= ready_next;
      replay       <= (keep | keep_waiting) & (clean_needed ? resume_clean : resume);
    end
  end

  always_ff @(posedge clk_root) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
      keeping    <= 1'b0;
      clean_wait <= 1'b0;
    end else begin
      beat_valid <= (in_valid & valid_ready) | replay;
      keeping    <= keep | keep_waiting;
      clean_wait <= clean_needed;
    end
  end

  assign clean_needed = keep ? keep_clean : clean_wait;

  assign keep_waiting = keeping & !replay;

  // BEAT DATA
  // A bubble counts every lane as empty, so it carries no values. The lane
  // valids and values are kept through bubbles, because a beat cut at a
  // block's end is replayed from here with the lanes of its remainder. The
  // first levels of the empty-lane count are taken here, where the input
  // delay leaves room, with the accept term last because in_valid comes late.
  logic [GROUPS-1:0][2:0] group_empty;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [2:0] offered;
      logic [2:0] kept;
      logic [2:0] lanes;
      offered = '0;
      kept    = '0;
      lanes   = '0;
      for (int k = 4 * g; k < 4 * g + 4 && k < LANES; k++) begin
        offered = offered + 3'(!in_lane_valid[k]);
        kept    = kept + 3'(!beat_lane_valid[k]);
        lanes   = lanes + 3'd1;
      end
      group_empty[g] = replay ? kept : accept ? offered : lanes;
    end
  end

  always_ff @(posedge clk_root) begin
    if (core_reset) begin
      beat_lane_valid <= '0;
    end else if (accept) begin
      beat_lane_valid <= in_lane_valid;
    end else if (keep) begin
      beat_lane_valid <= keep_lane_valid;
    end
    beat_group_empty <= group_empty;
  end

  // The first lane of a group has no gap and the second at most one.
  for (genvar l = 0; l < LANES; l++) begin : g_local
    if (l % 4 == 0) begin : g_none
      assign beat_local_gap[l] = '0;
    end else begin : g_some
      localparam int WIDTH = (l % 4 == 1) ? 1 : 2;
      logic [WIDTH-1:0] offered;
      logic [WIDTH-1:0] kept;

      always_comb begin
        offered = '0;
        kept    = '0;
        for (int k = 4 * (l / 4); k < l; k++) begin
          offered = offered + WIDTH'(!in_lane_valid[k]);
          kept    = kept + WIDTH'(!beat_lane_valid[k]);
        end
      end

      always_ff @(posedge clk_root) begin
        beat_local_gap[l][WIDTH-1:0] <= replay ? kept : accept ? offered : WIDTH'(l % 4);
      end

      if (WIDTH == 1) begin : g_top
        assign beat_local_gap[l][1] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk_root) begin
    if (accept) begin
      beat_soft <= in_soft;
    end
  end

endmodule
