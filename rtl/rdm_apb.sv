// APB3 slave: shadow and group registers, derived descriptor fields and status.
module rdm_apb (
  input  logic         pclk,
  input  logic         apb_reset,
  input  logic         apb_reset_next,      // apb_reset after the next edge

  // APB
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  paddr,               // byte address, the low two bits are not decoded
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // DESCRIPTOR PUSH
  output logic         push,
  output logic [7:0]   push_tag,
  output logic [3:0]   push_blocks_m1,
  output logic [4:0]   push_short_count,
  output logic [15:0]  push_e_short,
  output logic [15:0]  push_e_long,
  output logic [30:0]  push_cinit,
  output logic [1:0]   push_qm,
  output logic [12:0]  push_ncb,
  output logic [11:0]  push_k0,
  output logic [12:0]  push_fs,
  output logic [12:0]  push_fcount,
  input  logic         push_ready,
  input  logic         queue_ready,
  input  logic         queue_full,
  input  logic [2:0]   queue_count,

  // IGNORED FREES, GRAY CODED ON clk
  input  logic [7:0]   ignored_gray
);

  localparam logic [9:0] ADDR_NCB     = 10'h000;
  localparam logic [9:0] ADDR_KLEN    = 10'h001;
  localparam logic [9:0] ADDR_LIFT    = 10'h002;
  localparam logic [9:0] ADDR_FILLER  = 10'h003;
  localparam logic [9:0] ADDR_MODRV   = 10'h004;
  localparam logic [9:0] ADDR_GROUP   = 10'h008;
  localparam logic [9:0] ADDR_LENGTH  = 10'h009;
  localparam logic [9:0] ADDR_SEED    = 10'h00a;
  localparam logic [9:0] ADDR_STATUS  = 10'h00c;
  localparam logic [9:0] ADDR_IGNORED = 10'h00d;

  logic [12:0] ncb;
  logic [13:0] klen;
  logic [8:0]  lift;
  logic        base_graph;                  // 0 for graph 1, 1 for graph 2
  logic [13:0] filler;
  logic [1:0]  qm_code;
  logic [1:0]  rv;
  logic [7:0]  tag;
  logic [3:0]  blocks_m1;
  logic [4:0]  short_count;
  logic [15:0] e_short;
  logic [15:0] e_long;

  logic [9:0]  word_addr;
  logic        setup_phase;
  logic        write_access;
  logic        write_refused;
  logic        seed_write;
  logic [31:0] read_value;

  logic [5:0]  k0_factor;
  logic [17:0] k0_numerator;
  logic [15:0] k0_denominator;
  logic [20:0] k0_remainder [7];
  logic [5:0]  k0_quotient;

  logic [7:0]  ignored_gray_p;
  logic [7:0]  ignored_gray_late;           // a cycle behind the synchronizer
  logic [7:0]  ignored_gray_held;
  logic [7:0]  ignored_count;

  // ACCESS DECODE
  // The response is formed in the setup phase and driven from registers in
  // the access phase, so that no port reaches prdata or pslverr through logic.
  assign word_addr     = paddr[11:2];
  assign setup_phase   = psel & ~penable;
  assign write_access  = psel & penable & pwrite;
  assign seed_write    = write_access & (word_addr == ADDR_SEED);

  // Every write is refused while the APB side is in reset, SEED also while the
  // queue is full, in reset or emptying. The setup edge takes the reset that
  // the registers will see at the access edge, so that pslverr and the
  // register update follow the same reset.
  assign write_refused = pwrite & (apb_reset_next | ((word_addr == ADDR_SEED) & ~push_ready));

  always_ff @(posedge pclk) begin
    pslverr <= setup_phase & write_refused;
  end

  assign pready = 1'b1;
  assign push   = seed_write & ~pslverr;

  // SHADOW AND GROUP REGISTERS
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      ncb         <= '0;
      klen        <= '0;
      lift        <= '0;
      base_graph  <= 1'b0;
      filler      <= '0;
      qm_code     <= '0;
      rv          <= '0;
      tag         <= '0;
      blocks_m1   <= '0;
      short_count <= '0;
      e_short     <= '0;
      e_long      <= '0;
    end else if (write_access && !pslverr) begin
      case (word_addr)
        ADDR_NCB: begin
          ncb <= pwdata[12:0];
        end
        ADDR_KLEN: begin
          klen <= pwdata[13:0];
        end
        ADDR_LIFT: begin
          lift       <= pwdata[8:0];
          base_graph <= pwdata[16];
        end
        ADDR_FILLER: begin
          filler <= pwdata[13:0];
        end
        ADDR_MODRV: begin
          qm_code <= pwdata[1:0];
          rv      <= pwdata[9:8];
        end
        ADDR_GROUP: begin
          tag         <= pwdata[7:0];
          blocks_m1   <= pwdata[11:8];
          short_count <= pwdata[20:16];
        end
        ADDR_LENGTH: begin
          e_short <= pwdata[15:0];
          e_long  <= pwdata[31:16];
        end
        default: begin
        end
      endcase
    end
  end

  // STARTING POSITION K0
  // TS 38.212 table 5.4.2.1-2: k0 = floor(factor * Ncb / (N_factor * Zc)) * Zc
  // with N_factor 66 for graph 1 and 50 for graph 2. The quotient of a legal
  // descriptor (Ncb <= N) is below 64, so six restoring steps are enough.
  always_comb begin
    case ({base_graph, rv})
      3'b001:  k0_factor = 6'd17;
      3'b010:  k0_factor = 6'd33;
      3'b011:  k0_factor = 6'd56;
      3'b101:  k0_factor = 6'd13;
      3'b110:  k0_factor = 6'd25;
      3'b111:  k0_factor = 6'd43;
      default: k0_factor = 6'd0;
    endcase
  end

  assign k0_numerator   = 18'(k0_factor * ncb);
  assign k0_denominator = base_graph ? 16'(6'd50 * lift) : 16'(7'd66 * lift);

  always_comb begin
    k0_remainder[6] = 21'(k0_numerator);
    for (int step = 5; step >= 0; step--) begin
      if (k0_remainder[step+1] >= (21'(k0_denominator) << step)) begin
        k0_quotient[step]  = 1'b1;
        k0_remainder[step] = k0_remainder[step+1] - (21'(k0_denominator) << step);
      end else begin
        k0_quotient[step]  = 1'b0;
        k0_remainder[step] = k0_remainder[step+1];
      end
    end
  end


  // DESCRIPTOR
  assign push_tag         = tag;
  assign push_blocks_m1   = blocks_m1;
  assign push_short_count = short_count;
  assign push_e_short     = e_short;
  assign push_e_long      = e_long;
  assign push_cinit       = pwdata[30:0];
  assign push_qm          = qm_code;
  assign push_ncb         = ncb;
  assign push_k0          = 12'(k0_quotient * lift);
  assign push_fs          = 13'(klen - 14'({lift, 1'b0}) - filler);
  assign push_fcount      = filler[12:0];

  // IGNORED FREE COUNT
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_ignored_sync
    rdm_sync u_sync (
      .clk (pclk),
      .d   (ignored_gray[bit_index]),
      .q   (ignored_gray_p[bit_index])
    );
  end

  // A core reset clears several bits of the word at once, so an edge can
  // sample a word that was never a count. While the queue's reset handshake
  // is seen here, the view takes only a word that two samples agree on. The
  // word is taken a cycle late, because the handshake can arrive a cycle
  // after the torn sample.
  always_ff @(posedge pclk) begin
    ignored_gray_late <= ignored_gray_p;
    if (queue_ready || ignored_gray_late == ignored_gray_p) begin
      ignored_gray_held <= ignored_gray_late;
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      ignored_count[bit_index] = ^(ignored_gray_held >> bit_index);
    end
  end

  // READ DATA
  always_comb begin
    read_value = '0;
    case (word_addr)
      ADDR_NCB:     read_value[12:0] = ncb;
      ADDR_KLEN:    read_value[13:0] = klen;
      ADDR_LIFT:    read_value       = {15'd0, base_graph, 7'd0, lift};
      ADDR_FILLER:  read_value[13:0] = filler;
      ADDR_MODRV:   read_value       = {22'd0, rv, 6'd0, qm_code};
      ADDR_GROUP:   read_value       = {11'd0, short_count, 4'd0, blocks_m1, tag};
      ADDR_LENGTH:  read_value       = {e_long, e_short};
      ADDR_STATUS:  read_value[4:0]  = {queue_ready, queue_full, queue_count};
      ADDR_IGNORED: read_value[7:0]  = ignored_count;
      default:      read_value       = '0;
    endcase
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      prdata <= '0;
    end else if (setup_phase) begin
      prdata <= read_value;
    end
  end

endmodule
