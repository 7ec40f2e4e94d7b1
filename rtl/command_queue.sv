// Per-channel command queue between the crossbar and the scheduling window.
module command_queue
  import kigoma_pkg::*;
#(
    parameter int WINDOW_DEPTH = 16
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic [1:0]       write_valid,
    input  logic [1:0][31:0] write_command,
    output logic [1:0]       pop,
    output logic [1:0]       load_valid,
    output logic [1:0][31:0] load_command,
    input  logic             issue
);

  localparam int POINTER_BITS = $clog2(QUEUE_HALVES) + 1;
  localparam int ADDRESS_BITS = $clog2(QUEUE_WORDS);
  localparam int CREDIT_BITS = $clog2(WINDOW_DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;  // half-words, staged command excluded
  logic [POINTER_BITS-1:0] read_pointer;   // half-words
  logic                    staged_valid;
  logic [31:0]             staged_command;
  logic [CREDIT_BITS-1:0]  credit;         // free window entries
  logic                    read_upper;

  // WRITE WORD
  logic                    write_odd;
  logic                    write_lower_half;
  logic                    write_upper_half;
  logic                    write_enable;
  logic [63:0]             write_data;
  logic [63:0]             write_mask;
  logic                    stage_next;

  assign write_odd = write_pointer[0];

  assign write_lower_half = staged_valid | (write_valid[0] & ~write_odd);
  assign write_upper_half = (staged_valid | write_odd) ? write_valid[0] : write_valid[1];
  assign write_enable = write_lower_half | write_upper_half;

  assign write_data[31:0] = staged_valid ? staged_command : write_command[0];
  assign write_data[63:32] = (staged_valid | write_odd) ? write_command[0] : write_command[1];
  assign write_mask = {{32{write_upper_half}}, {32{write_lower_half}}};

  // A pair that starts in an upper half leaves its second command for the next word, so every
  // cycle writes one address at most (a pair at an odd pointer would otherwise need two).
  assign stage_next = write_valid[1] & (staged_valid | write_odd);

  // READ DECISION
  logic [POINTER_BITS-1:0] stored;
  logic                    collision;
  logic                    read_one;
  logic                    read_two;

  assign stored = write_pointer - read_pointer;

  // The macro gives no defined result for a word read and written at one edge, so such a
  // read waits a cycle.
  assign collision = write_enable
      & (write_pointer[ADDRESS_BITS:1] == read_pointer[ADDRESS_BITS:1]);

  assign read_one = (stored != '0) & (credit != '0) & ~collision;
  assign read_two = read_one & ~read_pointer[0] & (|stored[POINTER_BITS-1:1])
      & (|credit[CREDIT_BITS-1:1]);

  assign pop = {read_two, read_one & ~read_two};

  // POINTERS AND CREDITS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      staged_valid <= 1'b0;
      credit <= CREDIT_BITS'(WINDOW_DEPTH);
      load_valid <= 2'b00;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(write_lower_half)
          + POINTER_BITS'(write_upper_half);
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      staged_valid <= stage_next;
      credit <= credit - CREDIT_BITS'(pop) + CREDIT_BITS'(issue);
      load_valid <= {read_two, read_one};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_next) begin
      staged_command <= write_command[1];
    end
    if (read_one) begin
      read_upper <= read_pointer[0];
    end
  end

  // MACRO
  logic [63:0] read_data;

  queue_ram u_queue_ram (
      .clk(clk),
      .scan_en(scan_en),
      .write_enable(write_enable),
      .write_address(write_pointer[ADDRESS_BITS:1]),
      .write_data(write_data),
      .write_mask(write_mask),
      .read_enable(read_one),
      .read_address(read_pointer[ADDRESS_BITS:1]),
      .read_data(read_data)
  );

  // WINDOW LOAD
  assign load_command[0] = read_upper ? read_data[63:32] : read_data[31:0];
  assign load_command[1] = read_data[63:32];

endmodule
