// Exclusive count of empty lanes below each group of four lanes, and the beat count.
module rdm_prefix #(
  parameter int LANES  = 32,
  parameter int CW     = $clog2(LANES + 1),
  parameter int GW     = $clog2(LANES),
  parameter int GROUPS = (LANES + 3) / 4,
  parameter int SPLIT  = 3                 // lowest shift bit left open in the last level
) (
  input  logic [GROUPS-1:0][2:0]    group_empty,
  output logic [GROUPS-1:0][GW-1:0]       shift,        // bits from SPLIT up still lack shift_add and shift_carry
  output logic [GROUPS-1:0][GW-SPLIT-1:0] shift_add,
  output logic [GROUPS-1:0]               shift_carry,  // carry into bit SPLIT
  output logic [CW-1:0]                   count
);

  localparam int LEVELS = $clog2(GROUPS);

  // KOGGE-STONE PREFIX
  logic [LEVELS:0][GROUPS-1:0][CW-1:0] partial;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign partial[0][g] = CW'(group_empty[g]);
    for (genvar s = 0; s < LEVELS; s++) begin : g_level
      if (g >= (1 << s)) begin : g_add
        assign partial[s+1][g] = partial[s][g] + partial[s][g - (1 << s)];
      end else begin : g_pass
        assign partial[s+1][g] = partial[s][g];
      end
    end
  end

  // EXCLUSIVE SHIFTS
  // Group g has at most 4g empty lanes below it. The upper bits are cut off
  // here so that synthesis drops their registers and shift levels. The last
  // level is left open from bit SPLIT up: its two upper parts and the carry
  // into that bit are registered, and stage 1 adds them, because only the
  // later levels of the compaction read those bits.
  localparam int LAST = 1 << (LEVELS - 1);

  assign shift[0]       = '0;
  assign shift_add[0]   = '0;
  assign shift_carry[0] = 1'b0;

  for (genvar g = 1; g < GROUPS; g++) begin : g_shift
    localparam int USED = $clog2(4 * g + 1);
    if (g - 1 >= LAST) begin : g_open
      logic [CW-1:0]  upper;
      logic [CW-1:0]  lower;
      logic [SPLIT:0] low_sum;

      assign upper          = partial[LEVELS-1][g-1];
      assign lower          = partial[LEVELS-1][g-1-LAST];
      assign low_sum        = {1'b0, upper[SPLIT-1:0]} + {1'b0, lower[SPLIT-1:0]};
      assign shift[g]       = GW'({upper[USED-1:SPLIT], low_sum[SPLIT-1:0]});
      assign shift_add[g]   = (GW-SPLIT)'(lower[USED-1:SPLIT]);
      assign shift_carry[g] = low_sum[SPLIT];
    end else begin : g_closed
      assign shift[g]       = GW'(partial[LEVELS][g-1][USED-1:0]);
      assign shift_add[g]   = '0;
      assign shift_carry[g] = 1'b0;
    end
  end

  // BEAT COUNT
  // A balanced sum of the values in each group, apart from the prefix above.
  logic [LEVELS:0][(1 << LEVELS)-1:0][CW-1:0] tree;

  for (genvar g = 0; g < (1 << LEVELS); g++) begin : g_leaf
    if (g < GROUPS) begin : g_used
      localparam int LANES_IN = (4 * g + 4 <= LANES) ? 4 : LANES - 4 * g;
      assign tree[0][g] = CW'(LANES_IN) - CW'(group_empty[g]);
    end else begin : g_unused
      assign tree[0][g] = '0;
    end
  end

  for (genvar s = 0; s < LEVELS; s++) begin : g_sum
    for (genvar g = 0; g < (1 << (LEVELS - s - 1)); g++) begin : g_node
      assign tree[s+1][g] = tree[s][2*g] + tree[s][2*g+1];
    end
  end

  assign count = tree[LEVELS][0];

endmodule
