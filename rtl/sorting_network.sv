module sorting_network
  import gather_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              in_valid,
  input  sort_entry_t [7:0] in_entry,
  input  logic [6:0]        in_group,

  output logic              out_valid,
  output sort_entry_t [7:0] out_entry,
  output logic [6:0]        out_group,
  output logic              busy
);

  typedef sort_entry_t [7:0] run_t;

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

  function automatic run_t exchange(run_t v, int i, int j);
    sort_entry_t t;
    if (above({v[i].pad, v[i].row}, {v[j].pad, v[j].row})) begin
      t = v[i];
      v[i] = v[j];
      v[j] = t;
    end
    return v;
  endfunction

  logic       valid_1, valid_2;
  run_t       run_1, run_2;
  logic [6:0] group_1, group_2;
  run_t       next_1, next_2, next_3;

  always_comb begin
    next_1 = in_entry;
    // level 1
    next_1 = exchange(next_1, 0, 1);
    next_1 = exchange(next_1, 2, 3);
    next_1 = exchange(next_1, 4, 5);
    next_1 = exchange(next_1, 6, 7);
    // level 2
    next_1 = exchange(next_1, 0, 2);
    next_1 = exchange(next_1, 1, 3);
    next_1 = exchange(next_1, 4, 6);
    next_1 = exchange(next_1, 5, 7);
  end

  always_comb begin
    next_2 = run_1;
    // level 3
    next_2 = exchange(next_2, 1, 2);
    next_2 = exchange(next_2, 5, 6);
    // level 4
    next_2 = exchange(next_2, 0, 4);
    next_2 = exchange(next_2, 1, 5);
    next_2 = exchange(next_2, 2, 6);
    next_2 = exchange(next_2, 3, 7);
  end

  always_comb begin
    next_3 = run_2;
    // level 5
    next_3 = exchange(next_3, 2, 4);
    next_3 = exchange(next_3, 3, 5);
    // level 6
    next_3 = exchange(next_3, 1, 2);
    next_3 = exchange(next_3, 3, 4);
    next_3 = exchange(next_3, 5, 6);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1   <= in_valid;
      valid_2   <= valid_1;
      out_valid <= valid_2;
    end
    if (in_valid) begin
      run_1   <= next_1;
      group_1 <= in_group;
    end
    if (valid_1) begin
      run_2   <= next_2;
      group_2 <= group_1;
    end
    if (valid_2) begin
      out_entry <= next_3;
      out_group <= group_2;
    end
  end

  assign busy = valid_1 | valid_2 | out_valid;

endmodule
