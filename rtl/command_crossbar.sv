// Port to channel crossbar granting up to two commands per channel each cycle.
module command_crossbar
  import kigoma_pkg::*;
(
    input  logic                              clk,
    input  logic                              reset,
    input  logic [PORTS-1:0]                  request_valid,
    input  logic [PORTS-1:0][1:0]             request_channel,
    input  logic [PORTS-1:0][31:0]            request_command,
    output logic [PORTS-1:0]                  grant,
    output logic [CHANNELS-1:0][1:0]          queue_write_valid,
    output logic [CHANNELS-1:0][1:0][31:0]    queue_write_command,
    input  logic [CHANNELS-1:0][1:0]          queue_pop
);

  logic [CHANNELS-1:0][PORTS-1:0] grant_first;
  logic [CHANNELS-1:0][PORTS-1:0] grant_second;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [PORTS-1:0] request;
    logic [PORTS-1:0] priority_mask;  // ports at or above the pointer
    logic [2*PORTS-1:0] ordered;
    logic [2*PORTS-1:0] one_below;
    logic [2*PORTS-1:0] two_below;
    logic [2*PORTS-1:0] first;
    logic [2*PORTS-1:0] second;
    logic [PORTS-1:0] first_port;
    logic [PORTS-1:0] second_port;
    logic [PORTS-2:0] last_port;  // the highest port leaves the mask clear
    logic [PORTS-1:0] next_mask;
    logic [8:0] space;
    logic [8:0] space_base;
    logic [8:0] space_after_one;
    logic [8:0] space_after_two;
    logic room_one;
    logic room_two;
    logic granted_one;
    logic granted_two;
    logic [1:0][31:0] lane_command;

    // REQUESTS IN ROUND-ROBIN ORDER
    for (genvar p = 0; p < PORTS; p++) begin : g_request
      assign request[p] = request_valid[p] & (request_channel[p] == 2'(c));
    end

    // The lower half holds ports from the pointer up and the upper half the
    // ports below it, so the two lowest set bits are the two grants in turn.
    assign ordered = {request & ~priority_mask, request & priority_mask};

    // FIRST AND SECOND PICK
    for (genvar i = 0; i < 2 * PORTS; i++) begin : g_pick
      if (i == 0) begin : g_lowest
        assign one_below[i] = 1'b0;
        assign two_below[i] = 1'b0;
      end else begin : g_upper
        assign one_below[i] = |ordered[i-1:0];
        assign two_below[i] = |(ordered[i-1:0] & one_below[i-1:0]);
      end
    end

    assign first = ordered & ~one_below;
    assign second = ordered & one_below & ~two_below;
    assign first_port = first[PORTS-1:0] | first[2*PORTS-1:PORTS];
    assign second_port = second[PORTS-1:0] | second[2*PORTS-1:PORTS];

    // QUEUE SPACE
    assign room_one = space != 9'd0;
    assign room_two = |space[8:1];
    assign grant_first[c] = room_one ? first_port : '0;
    assign grant_second[c] = room_two ? second_port : '0;
    assign granted_one = |grant_first[c];
    assign granted_two = |grant_second[c];

    // The grants come late in the cycle, so the three possible next values are
    // formed from the count and the pops first and the grants only pick one.
    assign space_base = space + 9'(queue_pop[c]);
    assign space_after_one = space_base - 9'd1;
    assign space_after_two = space_base - 9'd2;

    always_ff @(posedge clk) begin
      if (reset) begin
        space <= 9'(QUEUE_HALVES);
      end else if (granted_two) begin
        space <= space_after_two;
      end else if (granted_one) begin
        space <= space_after_one;
      end else begin
        space <= space_base;
      end
    end

    // POINTER UPDATE
    assign last_port = granted_two ? second_port[PORTS-2:0] : first_port[PORTS-2:0];

    for (genvar p = 0; p < PORTS; p++) begin : g_mask
      if (p == 0) begin : g_lowest
        assign next_mask[p] = 1'b0;
      end else begin : g_upper
        assign next_mask[p] = |last_port[p-1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        priority_mask <= '1;
      end else if (granted_one) begin
        priority_mask <= next_mask;
      end
    end

    // GRANT DATA
    always_comb begin
      lane_command = '0;
      for (int p = 0; p < PORTS; p++) begin
        lane_command[0] = lane_command[0] | (first_port[p] ? request_command[p] : 32'd0);
        lane_command[1] = lane_command[1] | (second_port[p] ? request_command[p] : 32'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_write_valid[c] <= 2'b00;
      end else begin
        queue_write_valid[c] <= {granted_two, granted_one};
      end
    end

    always_ff @(posedge clk) begin
      if (granted_one) begin
        queue_write_command[c][0] <= lane_command[0];
      end
      if (granted_two) begin
        queue_write_command[c][1] <= lane_command[1];
      end
    end
  end

  // PORT GRANTS
  always_comb begin
    grant = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      grant = grant | grant_first[c] | grant_second[c];
    end
  end

endmodule
