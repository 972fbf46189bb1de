// Gold sequence window and descrambler for the lanes of one beat.
module rdm_gold #(
  parameter int LANES = 32,
  parameter int CW    = $clog2(LANES + 1)
) (
  input  logic                     clk,

  // stage 1 beat, lanes in rank order
  input  logic                     load,       // first beat of a group, window from c_init
  input  logic                     step,       // window moves by LANES after this beat
  input  logic [30:0]              cinit,
  input  logic [CW-1:0]            offset,     // window bit of the beat's first value, unused with load
  input  logic [LANES-1:0][5:0]    soft_values,

  // edge 2
  output logic [LANES-1:0][5:0]    values,     // soft values, negated in the next stage where flip is set
  output logic [LANES-1:0]         flip        // Gold bit
);

  import rdm_gold_pkg::*;

  localparam int WIDTH  = 2 * LANES;
  localparam int EXTEND = 31 + LANES;

  logic [WIDTH-1:0] window;   // c(w) to c(w + 2*LANES - 1)
  logic [30:0]      x1;       // x1 and x2 at 1600 + w + 2*LANES
  logic [30:0]      x2;

  // SEED FROM C_INIT
  // The seed is formed in three registered steps: a copy of c_init beside the
  // window, x2 at 1600 to 1630 as parities of that copy, and the seed, stepped
  // on from those by the recurrence of x2. The masks obey the same recurrence,
  // so only 31 parity trees are needed. c_init is loaded when its descriptor
  // becomes the queue head, as late as the edge at which next_ready rises two
  // cycles after the previous group's start, and holds until its own group
  // start. The seed settles three edges later, while the previous group's
  // first beat still keeps the branch clock running, and long before the
  // seven or more beats of that group have passed.
  logic [30:0]       cinit_near;
  logic [30:0]       seed_base;     // x2 at 1600 to 1630
  logic [WIDTH+30:0] seed_ext;
  logic [WIDTH-1:0]  seed_window;
  logic [30:0]       seed_x2;
  logic [30:0]       seed_x1;

  assign seed_ext[30:0] = seed_base;

  for (genvar n = 31; n < WIDTH + 31; n++) begin : g_seed
    assign seed_ext[n] = seed_ext[n-28] ^ seed_ext[n-29] ^ seed_ext[n-30] ^ seed_ext[n-31];
  end

  always_ff @(posedge clk) begin
    cinit_near <= cinit;
    for (int i = 0; i < 31; i++) begin
      seed_base[i] <= ^(X2_MASKS[i] & cinit_near);
    end
    seed_window <= X1_BITS[WIDTH-1:0] ^ seed_ext[WIDTH-1:0];
    seed_x2     <= seed_ext[WIDTH +: 31];
  end

  assign seed_x1 = X1_BITS[WIDTH +: 31];

  // WINDOW OF THE BEAT
  logic [WIDTH-1:0] window_now;
  logic [30:0]      x1_now;
  logic [30:0]      x2_now;

  assign window_now = load ? seed_window : window;
  assign x1_now     = load ? seed_x1 : x1;
  assign x2_now     = load ? seed_x2 : x2;

  // LANES STEPS OF BOTH REGISTERS
  logic [EXTEND-1:0] x1_ext;
  logic [EXTEND-1:0] x2_ext;
  logic [LANES-1:0]  fresh_bits;

  assign x1_ext[30:0] = x1_now;
  assign x2_ext[30:0] = x2_now;

  for (genvar n = 31; n < EXTEND; n++) begin : g_extend
    assign x1_ext[n] = x1_ext[n-28] ^ x1_ext[n-31];
    assign x2_ext[n] = x2_ext[n-28] ^ x2_ext[n-29] ^ x2_ext[n-30] ^ x2_ext[n-31];
  end

  assign fresh_bits = x1_ext[LANES-1:0] ^ x2_ext[LANES-1:0];

  always_ff @(posedge clk) begin
    if (step) begin
      window <= {fresh_bits, window_now[WIDTH-1:LANES]};
      x1     <= x1_ext[EXTEND-1:LANES];
      x2     <= x2_ext[EXTEND-1:LANES];
    end else if (load) begin
      window <= seed_window;
      x1     <= seed_x1;
      x2     <= seed_x2;
    end
  end

  // DESCRAMBLE
  // The values are registered as they leave the compaction and the negation is
  // left to the next stage, so nothing follows the compaction in this cycle.
  // A first beat starts at bit 0 of the seed.
  always_ff @(posedge clk) begin
    values <= soft_values;
    flip   <= load ? seed_window[LANES-1:0] : LANES'(window >> offset);
  end

endmodule
