// Lowest set bit of a wide vector, in two levels of 16
module dwa_label_first #(
  parameter int GROUPS = 32
) (
  input  logic [GROUPS*16-1:0] bits,
  output logic found,
  output logic [$clog2(GROUPS*16)-1:0] index
);

  localparam int GB = $clog2(GROUPS);

  logic [GROUPS-1:0] group_any;
  logic [GB-1:0] group;
  logic [15:0] word;
  logic [3:0] low;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) group_any[g] = |bits[16*g +: 16];
  end

  always_comb begin
    group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) group = GB'(g);
    end
  end

  assign word = bits[16*group +: 16];

  always_comb begin
    low = '0;
    for (int i = 15; i >= 0; i--) begin
      if (word[i]) low = 4'(i);
    end
  end

  assign found = |group_any;
  assign index = {group, low};

endmodule
