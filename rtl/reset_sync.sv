// Reset synchronizer and pipelined reset tree.
module reset_sync #(
    parameter int COPIES = 1
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_mode,
    output logic [COPIES-1:0] reset
);

  logic sync1;
  logic sync2;
  logic stage;

  // SYNCHRONIZER
  always_ff @(posedge clk) begin
    sync1 <= rst_n;
    sync2 <= sync1;
  end

  // RESET TREE
  // In test mode rst_n skips the synchronizer and reaches the reset outputs two edges later,
  // so the tester controls reset from the pin.
  always_ff @(posedge clk) begin
    stage <= test_mode ? ~rst_n : ~sync2;
    reset <= {COPIES{stage}};
  end

endmodule
