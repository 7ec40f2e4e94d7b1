// NoC sender of one ingress port, spending the credits the block returns.
module noc_sender
  import kigoma_bench_pkg::*;
#(
  parameter int PORT = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        restart,        // back to the start state, errors kept
    input  logic [63:0] seed,
    input  int          pause_permille,
    input  int          release_edge,   // first edge after reset that counts credits
    input  logic        offer_valid,
    input  logic [63:0] offer_flit,
    input  int          offer_index,
    output logic        take,
    output logic        req_valid,
    output logic [63:0] req_flit,
    output int          req_index,
    input  logic        req_credit,
    output int          credits,
    output int          errors
);

  logic [63:0] random_state;
  int edges_out_of_reset;
  logic paused;
  logic active;
  logic counting;

  initial begin
    random_state = 64'd0;
    edges_out_of_reset = 0;
    paused = 1'b0;
    credits = 0;
    errors = 0;
    req_valid = 1'b0;
    req_flit = 64'd0;
    req_index = 0;
  end

  // the edge being taken is edge edges_out_of_reset + 1
  assign counting = rst_n && (edges_out_of_reset + 1 >= release_edge);
  assign active = counting && !paused;
  assign take = active && offer_valid && (credits + int'(req_credit) > 0);

  always @(posedge clk) begin
    random_state <= next_random(random_state ^ seed);

    if (!rst_n) begin
      edges_out_of_reset <= 0;
      credits <= 0;
      paused <= 1'b0;
    end else begin
      edges_out_of_reset <= edges_out_of_reset + 1;
      paused <= int'(random_state[25:16] % 10'd1000) < pause_permille;
      if (counting) begin
        if (credits + int'(req_credit) - int'(take) > INGRESS_CREDITS) begin
          $display("BENCH FAIL port %0d: ingress credit beyond the %0d buffer entries", PORT,
                   INGRESS_CREDITS);
          errors <= errors + 1;
        end
        credits <= credits + int'(req_credit) - int'(take);
      end
    end

    // SEND
    if (take) begin
      req_valid <= 1'b1;
      req_flit <= offer_flit;
      req_index <= offer_index;
    end else begin
      req_valid <= 1'b0;
      req_flit <= random_state;
      req_index <= -1;
    end

    // RESTART
    if (restart) begin
      random_state <= 64'd0;
      edges_out_of_reset <= 0;
      paused <= 1'b0;
      credits <= 0;
      req_valid <= 1'b0;
      req_flit <= 64'd0;
      req_index <= 0;
    end
  end

endmodule
