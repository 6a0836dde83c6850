// Lowest set bit of a wide vector, in two levels of 16
module dwa_label_first #(
  parameter int GROUPS = 32
) (
  input  logic [GROUPS*16-1:0] bits,
  output logic found,
  output logic [$clog2(GROUPS*16)-1:0] index
);

  localparam int GB = $clog2(GROUPS);

  // Every group finds its own lowest bit while the groups are ranked, so the group choice
  // selects four bits of result instead of a 16-bit word that still has to be searched.
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_first;
  logic [3:0] low [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [15:0] word;
      logic [15:0] below;
      word = bits[16*g +: 16];
      group_any[g] = |word;
      for (int i = 0; i < 16; i++) below[i] = |(word & ((16'd1 << i) - 16'd1));
      low[g] = '0;
      for (int i = 0; i < 16; i++) begin
        if (word[i] && !below[i]) low[g] = low[g] | 4'(i);
      end
    end
  end

  always_comb begin
    logic [GROUPS-1:0] lower;
    for (int g = 0; g < GROUPS; g++) lower[g] = |(group_any & ((GROUPS'(1) << g) - GROUPS'(1)));
    group_first = group_any & ~lower;
  end

  always_comb begin
    index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_first[g]) index = index | {GB'(g), low[g]};
    end
  end

  assign found = |group_any;

endmodule
