// Two-flop synchronizer that resolves late
module pcs_sync_cell #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first;
  logic second;
  logic late;

  // Take a change of d one cycle late at random, as a first stage that resolves slowly does.
  // Each cell draws on its own, so the bits of a word can arrive a cycle apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= RESET_VALUE;
      second <= RESET_VALUE;
      late <= 1'b0;
    end else begin
      if (d != first && !late && $urandom_range(0, 1) == 1) begin
        late <= 1'b1;
      end else begin
        first <= d;
        late <= 1'b0;
      end
      second <= first;
    end
  end

  assign q = second;

endmodule
