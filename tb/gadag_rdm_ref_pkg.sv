package gadag_rdm_ref_pkg;

  localparam int POSITIONS = 4096;
  localparam int ROWS = 128;
  localparam int GOLD_OFFSET = 1600;

  function automatic int saturate(int value);
    if (value > 127)
      return 127;
    if (value < -127)
      return -127;
    return value;
  endfunction

  // RANDOM NUMBERS

  class rdm_random;
    bit [31:0] state;

    function new(int seed);
      state = 32'h2545f491 ^ seed;
      if (state == 0)
        state = 32'h1;
      repeat (8) void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    // inclusive range
    function int range(int low, int high);
      bit [31:0] span;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // GROUP PARAMETERS

  class rdm_params;
    int base_graph = 1;                // 1 or 2
    int lift = 64;                     // Zc
    int ncb = 4096;
    int klen = 1408;
    int filler = 0;
    int qm = 2;
    int rv = 0;
    int tag = 0;
    int blocks = 1;                    // C
    int short_blocks = 0;              // Cs
    int e_short = 256;
    int e_long = 256;
    int c_init = 0;

    function rdm_params copy();
      rdm_params other = new;
      other.base_graph = base_graph;
      other.lift = lift;
      other.ncb = ncb;
      other.klen = klen;
      other.filler = filler;
      other.qm = qm;
      other.rv = rv;
      other.tag = tag;
      other.blocks = blocks;
      other.short_blocks = short_blocks;
      other.e_short = e_short;
      other.e_long = e_long;
      other.c_init = c_init;
      return other;
    endfunction

    function void set_code(int graph, int zc, int ncb_value, int filler_value);
      base_graph = graph;
      lift = zc;
      klen = (graph == 1) ? 22 * zc : 10 * zc;
      ncb = ncb_value;
      filler = filler_value;
    endfunction

    function void set_lengths(int count, int count_short, int length_short, int length_long);
      blocks = count;
      short_blocks = count_short;
      e_short = length_short;
      e_long = length_long;
    endfunction

    function int compact_length();
      return ncb - filler;
    endfunction

    function int filler_start();
      return klen - 2 * lift - filler;
    endfunction

    function int block_length(int index);
      return (index < short_blocks) ? e_short : e_long;
    endfunction

    function int total_length();
      int sum = 0;
      for (int r = 0; r < blocks; r++)
        sum += block_length(r);
      return sum;
    endfunction

    // TS 38.212 table 5.4.2.1-2
    function int k0();
      int full_length;
      int numerator;
      full_length = (base_graph == 1) ? 66 * lift : 50 * lift;
      case (rv)
        1: numerator = (base_graph == 1) ? 17 : 13;
        2: numerator = (base_graph == 1) ? 33 : 25;
        3: numerator = (base_graph == 1) ? 56 : 43;
        default: return 0;
      endcase
      return ((numerator * ncb) / full_length) * lift;
    endfunction

    function int start_compact();
      int start = k0();
      int fs = filler_start();
      if (start < fs)
        return start;
      if (start >= fs + filler)
        return start - filler;
      return fs;
    endfunction

    // position of in-block index k for a block of length e_length
    function int position(int e_length, int k, int start);
      int columns;
      int e;
      int compact;
      int fs;
      columns = e_length / qm;
      e = (k % qm) * columns + k / qm;
      compact = (start + e) % compact_length();
      fs = filler_start();
      return (compact < fs) ? compact : compact + filler;
    endfunction

    function bit legal();
      if (ncb < 1 || ncb > POSITIONS || compact_length() < 512)
        return 0;
      if (filler_start() < 0 || filler_start() + filler > ncb)
        return 0;
      if (!(qm inside {2, 4, 6, 8}) || blocks < 1 || blocks > 16 || short_blocks > blocks)
        return 0;
      for (int r = 0; r < blocks; r++)
        if (block_length(r) % qm != 0 || block_length(r) < 256 || block_length(r) > 65528)
          return 0;
      return 1;
    endfunction

    function string describe();
      return $sformatf("tag %0d BG%0d Zc %0d Ncb %0d K %0d F %0d Qm %0d rv %0d C %0d Cs %0d E %0d/%0d k0 %0d",
                       tag, base_graph, lift, ncb, klen, filler, qm, rv, blocks, short_blocks,
                       e_short, e_long, k0());
    endfunction

    // REGISTER WORDS

    function bit [31:0] ncb_word();
      return 32'(ncb) & 32'h1fff;
    endfunction

    function bit [31:0] klen_word();
      return 32'(klen) & 32'h3fff;
    endfunction

    function bit [31:0] lift_word();
      return (32'(lift) & 32'h1ff) | ((base_graph == 2) ? 32'h1_0000 : 32'h0);
    endfunction

    function bit [31:0] filler_word();
      return 32'(filler) & 32'h3fff;
    endfunction

    function bit [31:0] modrv_word();
      return 32'(qm / 2 - 1) | (32'(rv) << 8);
    endfunction

    function bit [31:0] group_word();
      return (32'(tag) & 32'hff) | (32'(blocks - 1) << 8) | (32'(short_blocks) << 16);
    endfunction

    function bit [31:0] length_word();
      return (32'(e_short) & 32'hffff) | (32'(e_long) << 16);
    endfunction

    function bit [31:0] seed_word();
      return 32'(c_init) & 32'h7fff_ffff;
    endfunction
  endclass

  // GOLD SEQUENCE

  // TS 38.211 section 5.2.1 with Nc 1600
  function automatic void gold_sequence(int c_init, int length, ref bit bits[]);
    bit x1[];
    bit x2[];
    int steps;
    steps = length + GOLD_OFFSET;
    x1 = new[steps + 31];
    x2 = new[steps + 31];
    x1[0] = 1;
    for (int i = 1; i < 31; i++)
      x1[i] = 0;
    for (int i = 0; i < 31; i++)
      x2[i] = c_init[i];
    for (int n = 0; n < steps; n++) begin
      x1[n + 31] = x1[n + 3] ^ x1[n];
      x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n];
    end
    bits = new[length];
    for (int n = 0; n < length; n++)
      bits[n] = x1[n + GOLD_OFFSET] ^ x2[n + GOLD_OFFSET];
  endfunction

  typedef class rdm_group;

  // EXPECTED BUFFER OF ONE BLOCK

  class rdm_block;
    rdm_group group;
    int index;
    int start;                         // S_r
    int length;                        // E_r
    bit repeats;
    int plus[POSITIONS];               // sum of positive values
    int minus[POSITIONS];              // sum of negative values
    int hits[POSITIONS];

    // input and announcement bookkeeping
    longint first_cycle = -1;
    longint enter_cycle = -1;          // edge the first value counts from, later for a cut beat
    longint last_cycle = -1;
    longint shown_cycle = -1;
    int refused = 0;                   // beats offered from this block and refused
    int buffer = -1;
    int seq = -1;
    int ordinal = 0;

    // decoder bookkeeping
    int rows[$];
    int pending = 0;
    int passes = 0;
    int free_wait = 0;
    bit hold_free = 0;
    bit freed = 0;

    function void expected_range(int p, output int low, output int high);
      int positive;
      int negative;
      positive = plus[p];
      negative = minus[p];
      if (positive <= 127 && negative >= -127) begin
        low = positive + negative;
        high = low;
      end
      else begin
        low = saturate(((positive > 127) ? 127 : positive) + negative);
        high = saturate(((negative < -127) ? -127 : negative) + positive);
      end
    endfunction

    function bit row_has_values(int row);
      for (int p = 32 * row; p < 32 * row + 32; p++)
        if (hits[p] > 0)
          return 1;
      return 0;
    endfunction

    function bit holds(int n);
      return n >= start && n < start + length;
    endfunction

    function int last_row();
      return (group.params.ncb + 31) / 32 - 1;
    endfunction
  endclass

  // VALUES OF ONE GROUP

  typedef enum int {VALUES_RANDOM, VALUES_SATURATE, VALUES_EXTREME} value_mode_t;

  class rdm_group;
    rdm_params params;
    int values[];                      // 6-bit input values by group index
    bit scramble[];
    rdm_block blocks[$];
    int first_beat_lanes = 0;          // lanes of the first beat, 0 for the usual pattern
    int ordinal = 0;
    longint pushed_cycle = -1;         // clk cycle after its SEED write was taken

    function new(rdm_params p, value_mode_t mode, rdm_random random, int number);
      int total;
      int first;
      int start;
      ordinal = number;
      params = p.copy();
      total = params.total_length();
      gold_sequence(params.c_init, total, scramble);
      values = new[total];
      start = params.start_compact();
      first = 0;
      for (int r = 0; r < params.blocks; r++) begin
        rdm_block block = new;
        block.group = this;
        block.index = r;
        block.start = first;
        block.length = params.block_length(r);
        block.repeats = block.length > params.compact_length();
        for (int p = 0; p < POSITIONS; p++) begin
          block.plus[p] = 0;
          block.minus[p] = 0;
          block.hits[p] = 0;
        end
        for (int k = 0; k < block.length; k++) begin
          int n = first + k;
          int p = params.position(block.length, k, start);
          int value = pick_value(mode, random, p, block.hits[p], scramble[n]);
          int descrambled = scramble[n] ? -value : value;
          values[n] = value;
          block.hits[p]++;
          if (descrambled > 0)
            block.plus[p] += descrambled;
          else
            block.minus[p] += descrambled;
        end
        blocks.push_back(block);
        first += block.length;
      end
    endfunction

    // input value for a wanted descrambled value, clipped to 6 bits
    static function int input_for(int wanted, bit flip);
      int value = flip ? -wanted : wanted;
      if (value > 31)
        value = 31;
      if (value < -32)
        value = -32;
      return value;
    endfunction

    function int pick_value(value_mode_t mode, rdm_random random, int p, int hit, bit flip);
      case (mode)
        VALUES_SATURATE: begin
          case (p % 4)
            0: return input_for(32, flip);
            1: return input_for(hit[0] ? -32 : 32, flip);
            2: return input_for(-32, flip);
            default: return input_for(random.chance(50) ? 32 : -32, flip);
          endcase
        end
        VALUES_EXTREME:
          return random.chance(50) ? -32 : 31;
        default:
          return random.range(-32, 31);
      endcase
    endfunction
  endclass

endpackage
