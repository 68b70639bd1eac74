module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic meta_n;
  logic sync_n;
  logic hold_n;
  logic hold_n_q;

  // two-stage synchronizer, asserted asynchronously
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end

  // two plain stages, so that assertion also reaches the logic on one edge
  always_ff @(posedge clk) begin
    hold_n <= sync_n;
    hold_n_q <= hold_n;
  end

  assign reset = !hold_n_q;

endmodule
