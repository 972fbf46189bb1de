// Lane values from edge 2 to edge 4, with their flags and the row of lane 0 at edge 3.
module rdm_addr_gen #(
  parameter int LANES = 32
) (
  input  logic                    clk,
  input  logic                    core_reset,

  // stage 2 lanes
  input  logic [LANES-1:0]        s2_lane_valid,
  input  logic [LANES-1:0]        s2_lane_slot,
  input  logic [LANES-1:0][5:0]   s2_lane_soft,
  input  logic [LANES-1:0]        s2_lane_flip,
  input  logic [2:0]              s2_first_row,

  // edge 3
  output logic [LANES-1:0]        early_lane_valid,
  output logic [LANES-1:0]        early_lane_slot,
  output logic [2:0]              early_first_row,

  // edge 4
  output logic [LANES-1:0][7:0]   lane_value
);

  // EDGE 3
  logic [LANES-1:0]       s3_lane_valid;
  logic [LANES-1:0]       s3_lane_slot;
  logic [LANES-1:0][7:0]  s3_lane_value;
  logic [2:0]             s3_first_row;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s3_lane_valid <= '0;
    end else begin
      s3_lane_valid <= s2_lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      s3_lane_value[l] <= {{2{s2_lane_soft[l][5] ^ s2_lane_flip[l]}}, s2_lane_soft[l] ^ {6{s2_lane_flip[l]}}}
                          + 8'(s2_lane_flip[l]);
    end
    s3_lane_slot <= s2_lane_slot;
    s3_first_row <= s2_first_row;
  end

  assign early_lane_valid = s3_lane_valid;
  assign early_lane_slot  = s3_lane_slot;
  assign early_first_row  = s3_first_row;

  // EDGE 4
  always_ff @(posedge clk) begin
    lane_value <= s3_lane_value;
  end

endmodule
