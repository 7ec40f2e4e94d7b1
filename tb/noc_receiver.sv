// NoC response receiver of one port with a four-entry buffer.
module noc_receiver
  import kigoma_bench_pkg::*;
#(
  parameter int PORT = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        restart,        // back to the start state, errors kept
    input  logic [63:0] seed,
    input  int          delay_min,
    input  int          delay_max,
    input  logic        withhold,
    input  logic        rsp_valid,
    output logic        rsp_credit,
    output int          fill,
    output int          errors
);

  logic [63:0] random_state;
  int free_cycle[RESPONSE_ENTRIES];
  int cycle;
  int delay;

  initial begin
    random_state = 64'd0;
    cycle = 0;
    fill = 0;
    errors = 0;
    rsp_credit = 1'b0;
    for (int entry = 0; entry < RESPONSE_ENTRIES; entry++) free_cycle[entry] = 0;
  end

  always @(posedge clk) begin
    automatic int next_fill = fill;
    automatic logic [63:0] state = random_state ^ seed;

    cycle <= cycle + 1;
    rsp_credit <= 1'b0;

    if (!rst_n) begin
      next_fill = 0;
    end else begin
      // ACCEPT
      if (rsp_valid) begin
        if (next_fill >= RESPONSE_ENTRIES) begin
          $display("BENCH FAIL port %0d: response sent without a free NoC buffer entry", PORT);
          errors <= errors + 1;
        end else begin
          delay = pick(state, delay_min, delay_max);
          free_cycle[next_fill] = cycle + delay;
          next_fill = next_fill + 1;
        end
      end

      // FREE THE OLDEST ENTRY
      if (next_fill > 0 && !withhold && free_cycle[0] <= cycle) begin
        for (int entry = 0; entry < RESPONSE_ENTRIES - 1; entry++) free_cycle[entry] = free_cycle[entry + 1];
        next_fill = next_fill - 1;
        rsp_credit <= 1'b1;
      end
    end
    fill <= next_fill;
    random_state <= next_random(state);

    // RESTART
    if (restart) begin
      random_state <= 64'd0;
      cycle <= 0;
      fill <= 0;
      rsp_credit <= 1'b0;
      for (int entry = 0; entry < RESPONSE_ENTRIES; entry++) free_cycle[entry] = 0;
    end
  end

endmodule
