// Input register and in_ready on the ungated root clock.
module rdm_input #(
  parameter int LANES  = 32,
  parameter int GROUPS = (LANES + 3) / 4
) (
  input  logic                   clk_root,
  input  logic                   core_reset,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [LANES-1:0]       in_lane_valid,
  input  logic [6*LANES-1:0]     in_soft,

  input  logic                   ready_next,        // in_ready for the next cycle

  output logic                   beat_valid,
  output logic [LANES-1:0]       beat_lane_valid,
  output logic [LANES-1:0][1:0]  beat_local_gap,    // empty lanes below, within the lane's group of four
  output logic [GROUPS-1:0][2:0] beat_group_empty,  // empty lanes of each group of four
  output logic [6*LANES-1:0]     beat_soft
);

  logic accept_ready;                       // in_ready, for the input register's own loads
  logic valid_ready;                        // in_ready, for beat_valid alone
  logic accept;

  assign accept = in_valid & accept_ready;

  // READY AND VALID
  // in_ready has a second flop for the enables of the input register, so that
  // the pin and the ready loop of the front end do not carry those loads, and
  // a third for beat_valid, which then sees in_valid through one gate.
  always_ff @(posedge clk_root) begin
    if (core_reset) begin
      in_ready     <= 1'b0;
      accept_ready <= 1'b0;
      valid_ready  <= 1'b0;
      beat_valid   <= 1'b0;
    end else begin
      in_ready     <= ready_next;
      accept_ready <= ready_next;
      valid_ready  <= ready_next;
      beat_valid   <= in_valid & valid_ready;
    end
  end

  // BEAT DATA
  // Lane valids are cleared with the beat so that a bubble counts no values.
  // The first levels of the empty-lane count are taken here, where the input
  // delay leaves room, with the accept term last because in_valid comes late.
  logic [GROUPS-1:0][2:0] group_empty;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [2:0] offered;
      logic [2:0] lanes;
      offered = '0;
      lanes   = '0;
      for (int k = 4 * g; k < 4 * g + 4 && k < LANES; k++) begin
        offered = offered + 3'(!in_lane_valid[k]);
        lanes   = lanes + 3'd1;
      end
      group_empty[g] = accept ? offered : lanes;
    end
  end

  always_ff @(posedge clk_root) begin
    if (core_reset) begin
      beat_lane_valid <= '0;
    end else if (accept) begin
      beat_lane_valid <= in_lane_valid;
    end else begin
      beat_lane_valid <= '0;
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

      always_comb begin
        offered = '0;
        for (int k = 4 * (l / 4); k < l; k++) begin
          offered = offered + WIDTH'(!in_lane_valid[k]);
        end
      end

      always_ff @(posedge clk_root) begin
        beat_local_gap[l][WIDTH-1:0] <= accept ? offered : WIDTH'(l % 4);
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
