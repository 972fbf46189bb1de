// Choice among the eight streams' head slots for one bank, plain words before adds and oldest first.
module rdm_ws_arbiter #(
  parameter int BANK = 0
) (
  input  logic [7:0]        head_valid,
  input  logic [7:0][7:0]   head_key,       // {bank[4:3], buffer, word[8:5]}
  input  logic [7:0]        head_rmw,
  input  logic [7:0][7:0]   head_mask,
  input  logic [7:0][55:0]  head_data,      // seven bits a byte
  input  logic [7:0][7:0]   ahead,          // ahead[s][t]: stream s goes before stream t
  input  logic              wr_ready,

  output logic [7:0]        grant,
  output logic              wr_valid,
  output logic [5:0]        wr_addr,
  output logic [7:0]        wr_byte_en,
  output logic [63:0]       wr_data,
  output logic              wr_rmw,
  output logic [1:0]        wr_buf
);

  localparam logic [1:0] BANK_HIGH = 2'(BANK >> 3);

  logic [7:0] request;
  logic [7:0] choice;                       // one-hot first request in order, ready or not

  // GRANT
  // Every request carries the same wr_ready, so the first request is chosen
  // without it and the ready only gates the grant and wr_valid. The word
  // fields follow the choice alone: the bank loads them only while it is
  // ready, so they are not cleared when it is not, and the bank's register
  // stays out of the path from the ages to its write data.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      request[s] = head_valid[s] & (head_key[s][7:6] == BANK_HIGH);
    end
    for (int s = 0; s < 8; s++) begin
      choice[s] = request[s];
      for (int t = 0; t < 8; t++) begin
        if (t != s) begin
          choice[s] = choice[s] & (~request[t] | ahead[s][t]);
        end
      end
    end
  end

  assign grant    = choice & {8{wr_ready}};
  assign wr_valid = wr_ready & (|choice);

  // BANK SELECT
  always_comb begin
    logic [5:0]       addr;
    logic [7:0][6:0]  data;

    addr       = '0;
    data       = '0;
    wr_byte_en = '0;
    wr_rmw     = 1'b0;
    for (int s = 0; s < 8; s++) begin
      addr       = addr | ({6{choice[s]}} & head_key[s][5:0]);
      data       = data | ({56{choice[s]}} & head_data[s]);
      wr_byte_en = wr_byte_en | ({8{choice[s]}} & head_mask[s]);
      wr_rmw     = wr_rmw | (choice[s] & head_rmw[s]);
    end
    for (int b = 0; b < 8; b++) begin
      wr_data[8*b +: 8] = {data[b][6], data[b]};
    end
    wr_addr = addr;
    wr_buf  = addr[5:4];
  end

endmodule
