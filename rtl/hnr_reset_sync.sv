// Reset synchronizer: asserts at once, releases on the second edge
module hnr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out
);

  logic first;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first <= 1'b1;
      rst_out <= 1'b1;
    end else begin
      first <= 1'b0;
      rst_out <= first;
    end
  end

endmodule
