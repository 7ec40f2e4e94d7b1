// Load order of the window entries and the oldest-ready grant.
module age_matrix #(
  parameter int WINDOW_DEPTH = 16
) (
    input  logic                    clk,
    input  logic                    reset,
    input  logic [WINDOW_DEPTH-1:0] load_first,
    input  logic [WINDOW_DEPTH-1:0] load_second,
    input  logic [WINDOW_DEPTH-1:0] ready,
    output logic [WINDOW_DEPTH-1:0] grant
);

  logic [WINDOW_DEPTH-1:0] loading;
  logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] older;  // older[i][j]: entry j loaded before entry i

  assign loading = load_first | load_second;

  // ORDER
  // Only the pairs below the diagonal are stored, and the pair above reads
  // the inverse. Bits of entries that are not valid are never used.
  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_row
    assign older[i][i] = 1'b0;

    for (genvar j = 0; j < i; j++) begin : g_pair
      logic earlier;  // entry j loaded before entry i

      always_ff @(posedge clk) begin
        if (reset) begin
          earlier <= 1'b0;
        end else if (loading[i]) begin
          earlier <= ~loading[j] | load_first[j];
        end else if (loading[j]) begin
          earlier <= 1'b0;
        end
      end

      assign older[i][j] = earlier;
      assign older[j][i] = ~earlier;
    end
  end

  // GRANT
  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_grant
    assign grant[i] = ready[i] & ~|(ready & older[i]);
  end

endmodule
