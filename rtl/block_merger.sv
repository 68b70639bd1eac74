module block_merger
  import gather_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              take_valid,
  input  logic              take_first,
  input  logic              take_flush,
  input  sort_entry_t [3:0] take_block,

  output logic              out_valid,
  output sort_entry_t [3:0] out_block,
  output logic              busy
);

  // compare of two keys as a tree, so that synthesis does not build a ripple chain
  function automatic logic above(logic [32:0] a, logic [32:0] b);
    logic [63:0] greater;
    logic [63:0] equal;
    greater = {31'd0, a & ~b};
    equal   = {{31{1'b1}}, ~(a ^ b)};
    for (int width = 32; width >= 1; width = width / 2)
      for (int i = 0; i < width; i++) begin
        greater[i] = greater[2 * i + 1] | (equal[2 * i + 1] & greater[2 * i]);
        equal[i]   = equal[2 * i + 1] & equal[2 * i];
      end
    return greater[0];
  endfunction

  logic              taken_valid;
  logic              taken_first;
  logic              taken_flush;
  sort_entry_t [3:0] taken;

  sort_entry_t [3:0] kept;
  logic              kept_valid;

  // greater[i][j]: kept entry i is above taken entry j
  logic [3:0][3:0]   greater;
  sort_entry_t [7:0] merged;

  always_comb begin
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++)
        greater[i][j] = above({kept[i].pad, kept[i].row}, {taken[j].pad, taken[j].row});
  end

  // kept entry i lands at place i + p, where p taken entries lie below it;
  // taken entry j lands at place j + q, where q kept entries lie at or below
  // it. Both counts are thermometer codes since both fours are sorted.
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      merged[m] = '0;
      for (int i = 0; i < 4; i++) begin
        if (m - i >= 0 && m - i <= 4) begin
          if ((m - i == 0 || greater[i][(m - i + 3) % 4]) &&
              (m - i == 4 || !greater[i][(m - i) % 4]))
            merged[m] = merged[m] | kept[i];
        end
      end
      for (int j = 0; j < 4; j++) begin
        if (m - j >= 0 && m - j <= 4) begin
          if ((m - j == 0 || !greater[(m - j + 3) % 4][j]) &&
              (m - j == 4 || greater[(m - j) % 4][j]))
            merged[m] = merged[m] | taken[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_valid <= 1'b0;
      kept_valid  <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      taken_valid <= take_valid;
      if (taken_valid)
        kept_valid <= !taken_flush;
      out_valid <= taken_valid && (!taken_first || kept_valid);
    end
    if (take_valid) begin
      taken       <= take_block;
      taken_first <= take_first;
      taken_flush <= take_flush;
    end
    if (taken_valid && !taken_flush)
      kept <= taken_first ? taken : merged[7:4];
    if (taken_valid)
      out_block <= taken_first ? kept : merged[3:0];
  end

  assign busy = taken_valid | out_valid;

endmodule
