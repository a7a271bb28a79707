module claim_bitmap (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       lookup_valid,
  input  logic [9:0] lookup_id_first,
  input  logic [9:0] lookup_id_second,
  output logic       owned_first,
  output logic       owned_second,
  input  logic       claim_valid,
  input  logic [9:0] claim_id,
  input  logic       clear_pulse
);

  localparam int IDS = 1024;

  logic [IDS-1:0] owned;
  logic [IDS-1:0] claim_mask;
  logic [31:0]    claim_group;
  logic [31:0]    claim_member;
  logic           first_hit;
  logic           second_hit;

  // radix-4 read tree
  // five levels of 4:1 selection, low index bits first, so each level maps
  // onto one row of mux4 cells and the select fanout halves level by level
  function automatic logic read_owned(logic [IDS-1:0] bits, logic [9:0] id);
    logic [255:0][3:0] level0;
    logic [63:0][3:0]  level1;
    logic [15:0][3:0]  level2;
    logic [3:0][3:0]   level3;
    logic [3:0]        level4;
    level0 = bits;
    for (int group = 0; group < 256; group++) begin
      level1[group / 4][group % 4] = level0[group][id[1:0]];
    end
    for (int group = 0; group < 64; group++) begin
      level2[group / 4][group % 4] = level1[group][id[3:2]];
    end
    for (int group = 0; group < 16; group++) begin
      level3[group / 4][group % 4] = level2[group][id[5:4]];
    end
    for (int group = 0; group < 4; group++) begin
      level4[group] = level3[group][id[7:6]];
    end
    return level4[id[9:8]];
  endfunction

  // claim decode
  // relaxation never claims in the cycle of a clear, so every bit needs only
  // (bit and not clear) or (group and member)
  always_comb begin
    claim_group = '0;
    claim_member = '0;
    claim_group[claim_id[9:5]] = claim_valid;
    claim_member[claim_id[4:0]] = 1'b1;
  end

  for (genvar group = 0; group < 32; group++) begin : g_group
    assign claim_mask[group * 32 +: 32] = claim_member & {32{claim_group[group]}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned <= '0;
    end else begin
      owned <= (owned & {IDS{~clear_pulse}}) | claim_mask;
    end
  end

  // lookup with bypass
  // a claim of the lookup's own cycle is included; a lookup must not fall in
  // the cycle of a clear, which would return the bit before the clear
  assign first_hit = read_owned(owned, lookup_id_first) | (claim_valid & (claim_id == lookup_id_first));
  assign second_hit = read_owned(owned, lookup_id_second) | (claim_valid & (claim_id == lookup_id_second));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned_first <= 1'b0;
      owned_second <= 1'b0;
    end else begin
      owned_first <= lookup_valid & first_hit;
      owned_second <= lookup_valid & second_hit;
    end
  end

endmodule
