// Eight-port HBM3E command switch and scheduler for four pseudo-channels.
module kigoma
  import kigoma_pkg::*;
#(
  parameter int WINDOW_DEPTH = 20
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out,

    // NOC PORTS
    input  logic        req0_valid,
    input  logic [63:0] req0_flit,
    output logic        req0_credit,
    output logic        rsp0_valid,
    output logic [63:0] rsp0_flit,
    input  logic        rsp0_credit,
    input  logic        req1_valid,
    input  logic [63:0] req1_flit,
    output logic        req1_credit,
    output logic        rsp1_valid,
    output logic [63:0] rsp1_flit,
    input  logic        rsp1_credit,
    input  logic        req2_valid,
    input  logic [63:0] req2_flit,
    output logic        req2_credit,
    output logic        rsp2_valid,
    output logic [63:0] rsp2_flit,
    input  logic        rsp2_credit,
    input  logic        req3_valid,
    input  logic [63:0] req3_flit,
    output logic        req3_credit,
    output logic        rsp3_valid,
    output logic [63:0] rsp3_flit,
    input  logic        rsp3_credit,
    input  logic        req4_valid,
    input  logic [63:0] req4_flit,
    output logic        req4_credit,
    output logic        rsp4_valid,
    output logic [63:0] rsp4_flit,
    input  logic        rsp4_credit,
    input  logic        req5_valid,
    input  logic [63:0] req5_flit,
    output logic        req5_credit,
    output logic        rsp5_valid,
    output logic [63:0] rsp5_flit,
    input  logic        rsp5_credit,
    input  logic        req6_valid,
    input  logic [63:0] req6_flit,
    output logic        req6_credit,
    output logic        rsp6_valid,
    output logic [63:0] rsp6_flit,
    input  logic        rsp6_credit,
    input  logic        req7_valid,
    input  logic [63:0] req7_flit,
    output logic        req7_credit,
    output logic        rsp7_valid,
    output logic [63:0] rsp7_flit,
    input  logic        rsp7_credit,

    // CHANNEL PORTS
    output logic        ch0_cmd_valid,
    output logic        ch0_cmd_refresh,
    output logic [31:0] ch0_cmd,
    input  logic        ch0_cpl_valid,
    input  logic [7:0]  ch0_cpl_tag,
    input  logic [63:0] ch0_cpl_data,
    output logic        ch0_cpl_credit,
    output logic        ch1_cmd_valid,
    output logic        ch1_cmd_refresh,
    output logic [31:0] ch1_cmd,
    input  logic        ch1_cpl_valid,
    input  logic [7:0]  ch1_cpl_tag,
    input  logic [63:0] ch1_cpl_data,
    output logic        ch1_cpl_credit,
    output logic        ch2_cmd_valid,
    output logic        ch2_cmd_refresh,
    output logic [31:0] ch2_cmd,
    input  logic        ch2_cpl_valid,
    input  logic [7:0]  ch2_cpl_tag,
    input  logic [63:0] ch2_cpl_data,
    output logic        ch2_cpl_credit,
    output logic        ch3_cmd_valid,
    output logic        ch3_cmd_refresh,
    output logic [31:0] ch3_cmd,
    input  logic        ch3_cpl_valid,
    input  logic [7:0]  ch3_cpl_tag,
    input  logic [63:0] ch3_cpl_data,
    output logic        ch3_cpl_credit
);

  // PIN GROUPS
  logic [PORTS-1:0] req_valid;
  logic [PORTS-1:0][63:0] req_flit;
  logic [PORTS-1:0] req_credit;
  logic [PORTS-1:0] rsp_valid;
  logic [PORTS-1:0][63:0] rsp_flit;
  logic [PORTS-1:0] rsp_credit;
  logic [CHANNELS-1:0] cmd_valid;
  logic [CHANNELS-1:0] cmd_refresh;
  logic [CHANNELS-1:0][31:0] cmd;
  logic [CHANNELS-1:0] cpl_valid;
  logic [CHANNELS-1:0][7:0] cpl_tag;
  logic [CHANNELS-1:0][63:0] cpl_data;
  logic [CHANNELS-1:0] cpl_credit;

  assign req_valid[0] = req0_valid;
  assign req_valid[1] = req1_valid;
  assign req_valid[2] = req2_valid;
  assign req_valid[3] = req3_valid;
  assign req_valid[4] = req4_valid;
  assign req_valid[5] = req5_valid;
  assign req_valid[6] = req6_valid;
  assign req_valid[7] = req7_valid;
  assign req_flit[0] = req0_flit;
  assign req_flit[1] = req1_flit;
  assign req_flit[2] = req2_flit;
  assign req_flit[3] = req3_flit;
  assign req_flit[4] = req4_flit;
  assign req_flit[5] = req5_flit;
  assign req_flit[6] = req6_flit;
  assign req_flit[7] = req7_flit;
  assign rsp_credit[0] = rsp0_credit;
  assign rsp_credit[1] = rsp1_credit;
  assign rsp_credit[2] = rsp2_credit;
  assign rsp_credit[3] = rsp3_credit;
  assign rsp_credit[4] = rsp4_credit;
  assign rsp_credit[5] = rsp5_credit;
  assign rsp_credit[6] = rsp6_credit;
  assign rsp_credit[7] = rsp7_credit;

  assign req0_credit = req_credit[0];
  assign req1_credit = req_credit[1];
  assign req2_credit = req_credit[2];
  assign req3_credit = req_credit[3];
  assign req4_credit = req_credit[4];
  assign req5_credit = req_credit[5];
  assign req6_credit = req_credit[6];
  assign req7_credit = req_credit[7];
  assign rsp0_valid = rsp_valid[0];
  assign rsp1_valid = rsp_valid[1];
  assign rsp2_valid = rsp_valid[2];
  assign rsp3_valid = rsp_valid[3];
  assign rsp4_valid = rsp_valid[4];
  assign rsp5_valid = rsp_valid[5];
  assign rsp6_valid = rsp_valid[6];
  assign rsp7_valid = rsp_valid[7];
  assign rsp0_flit = rsp_flit[0];
  assign rsp1_flit = rsp_flit[1];
  assign rsp2_flit = rsp_flit[2];
  assign rsp3_flit = rsp_flit[3];
  assign rsp4_flit = rsp_flit[4];
  assign rsp5_flit = rsp_flit[5];
  assign rsp6_flit = rsp_flit[6];
  assign rsp7_flit = rsp_flit[7];

  assign cpl_valid[0] = ch0_cpl_valid;
  assign cpl_valid[1] = ch1_cpl_valid;
  assign cpl_valid[2] = ch2_cpl_valid;
  assign cpl_valid[3] = ch3_cpl_valid;
  assign cpl_tag[0] = ch0_cpl_tag;
  assign cpl_tag[1] = ch1_cpl_tag;
  assign cpl_tag[2] = ch2_cpl_tag;
  assign cpl_tag[3] = ch3_cpl_tag;
  assign cpl_data[0] = ch0_cpl_data;
  assign cpl_data[1] = ch1_cpl_data;
  assign cpl_data[2] = ch2_cpl_data;
  assign cpl_data[3] = ch3_cpl_data;

  assign ch0_cmd_valid = cmd_valid[0];
  assign ch1_cmd_valid = cmd_valid[1];
  assign ch2_cmd_valid = cmd_valid[2];
  assign ch3_cmd_valid = cmd_valid[3];
  assign ch0_cmd_refresh = cmd_refresh[0];
  assign ch1_cmd_refresh = cmd_refresh[1];
  assign ch2_cmd_refresh = cmd_refresh[2];
  assign ch3_cmd_refresh = cmd_refresh[3];
  assign ch0_cmd = cmd[0];
  assign ch1_cmd = cmd[1];
  assign ch2_cmd = cmd[2];
  assign ch3_cmd = cmd[3];
  assign ch0_cpl_credit = cpl_credit[0];
  assign ch1_cpl_credit = cpl_credit[1];
  assign ch2_cpl_credit = cpl_credit[2];
  assign ch3_cpl_credit = cpl_credit[3];

  // Scan chains are stitched in the layout; the RTL holds the ports only.
  assign scan_out = '0;

  // RESET
  localparam int RESET_COPIES = 15;

  logic [RESET_COPIES-1:0] reset;

  reset_sync #(
    .COPIES(RESET_COPIES)
  ) u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .reset(reset)
  );

  // CONFIGURATION
  logic [3:0] t_hit;
  logic [7:0] t_miss;
  logic [7:0] t_rfc;
  logic [11:0] t_refi;
  logic [31:0] address_map;
  logic [31:0] refresh_postpone;
  logic config_write;
  logic [7:0] config_address;
  logic [31:0] config_write_data;
  logic [31:0] config_read_data;
  logic [CHANNELS-1:0] dropped;
  logic [PORTS-1:0] config_error;

  config_registers u_config_registers (
    .clk(clk),
    .reset(reset[0]),
    .write_valid(config_write),
    .address(config_address),
    .write_data(config_write_data),
    .read_data(config_read_data),
    .dropped(dropped),
    .config_error(config_error),
    .t_hit(t_hit),
    .t_miss(t_miss),
    .t_rfc(t_rfc),
    .t_refi(t_refi),
    .address_map(address_map),
    .refresh_postpone(refresh_postpone)
  );

  // INGRESS
  logic [PORTS-1:0] request_valid;
  logic [PORTS-1:0][1:0] request_channel;
  logic [PORTS-1:0][31:0] request_command;
  logic [PORTS-1:0] grant;
  logic [PORTS-1:0] slot_release;
  logic [PORTS-1:0] port_busy;
  logic decode_hold;
  logic config_quiet;
  logic local_valid;
  logic [4:0] local_slot;
  logic [63:0] local_data;

  // Port 0 runs a configuration packet only once every other port is idle.
  assign config_quiet = ~|port_busy[PORTS-1:1];

  for (genvar p = 0; p < PORTS; p++) begin : g_ingress
    if (p == 0) begin : g_config
      ingress_port #(
        .PORT_INDEX(p),
        .CONFIG_PORT(1)
      ) u_ingress_port (
        .clk(clk),
        .reset(reset[1 + p]),
        .flit_valid(req_valid[p]),
        .flit(req_flit[p]),
        .credit(req_credit[p]),
        .address_map(address_map),
        .decode_hold(decode_hold),
        .request_valid(request_valid[p]),
        .request_channel(request_channel[p]),
        .request_command(request_command[p]),
        .grant(grant[p]),
        .slot_release(slot_release[p]),
        .busy(port_busy[p]),
        .quiet(config_quiet),
        .config_hold(decode_hold),
        .config_write(config_write),
        .config_address(config_address),
        .config_write_data(config_write_data),
        .config_read_data(config_read_data),
        .local_valid(local_valid),
        .local_slot(local_slot),
        .local_data(local_data),
        .config_error(config_error[p])
      );
    end else begin : g_plain
      ingress_port #(
        .PORT_INDEX(p),
        .CONFIG_PORT(0)
      ) u_ingress_port (
        .clk(clk),
        .reset(reset[1 + p]),
        .flit_valid(req_valid[p]),
        .flit(req_flit[p]),
        .credit(req_credit[p]),
        .address_map(address_map),
        .decode_hold(decode_hold),
        .request_valid(request_valid[p]),
        .request_channel(request_channel[p]),
        .request_command(request_command[p]),
        .grant(grant[p]),
        .slot_release(slot_release[p]),
        .busy(port_busy[p]),
        .quiet(1'b0),
        .config_hold(),
        .config_write(),
        .config_address(),
        .config_write_data(),
        .config_read_data(32'd0),
        .local_valid(),
        .local_slot(),
        .local_data(),
        .config_error(config_error[p])
      );
    end
  end

  // CROSSBAR
  logic [CHANNELS-1:0][1:0] queue_write_valid;
  logic [CHANNELS-1:0][1:0][31:0] queue_write_command;
  logic [CHANNELS-1:0][1:0] queue_pop;

  command_crossbar u_command_crossbar (
    .clk(clk),
    .reset(reset[9]),
    .request_valid(request_valid),
    .request_channel(request_channel),
    .request_command(request_command),
    .grant(grant),
    .queue_write_valid(queue_write_valid),
    .queue_write_command(queue_write_command),
    .queue_pop(queue_pop)
  );

  // CHANNELS
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [1:0] load_valid;
    logic [1:0][31:0] load_command;
    logic issue;

    command_queue #(
      .WINDOW_DEPTH(WINDOW_DEPTH)
    ) u_command_queue (
      .clk(clk),
      .reset(reset[10 + c]),
      .scan_en(scan_en),
      .write_valid(queue_write_valid[c]),
      .write_command(queue_write_command[c]),
      .pop(queue_pop[c]),
      .load_valid(load_valid),
      .load_command(load_command),
      .issue(issue)
    );

    channel_scheduler #(
      .WINDOW_DEPTH(WINDOW_DEPTH)
    ) u_channel_scheduler (
      .clk(clk),
      .reset(reset[10 + c]),
      .load_valid(load_valid),
      .load_command(load_command),
      .issue(issue),
      .t_hit(t_hit),
      .t_miss(t_miss),
      .t_rfc(t_rfc),
      .t_refi(t_refi),
      .refresh_postpone(refresh_postpone),
      .cmd_valid(cmd_valid[c]),
      .cmd_refresh(cmd_refresh[c]),
      .cmd(cmd[c])
    );
  end

  // COMPLETIONS AND RESPONSES
  logic [PORTS-1:0] take_valid;
  logic [PORTS-1:0][4:0] take_slot;
  logic [PORTS-1:0] take_write;

  for (genvar p = 0; p < PORTS; p++) begin : g_take
    assign take_valid[p] = grant[p];
    assign take_slot[p] = request_command[p][TAG_LSB +: 5];
    assign take_write[p] = request_command[p][WRITE_BIT];
  end

  completion_unit u_completion_unit (
    .clk(clk),
    .reset(reset[14]),
    .scan_en(scan_en),
    .cpl_valid(cpl_valid),
    .cpl_tag(cpl_tag),
    .cpl_data(cpl_data),
    .cpl_credit(cpl_credit),
    .take_valid(take_valid),
    .take_slot(take_slot),
    .take_write(take_write),
    .local_valid(local_valid),
    .local_slot(local_slot),
    .local_data(local_data),
    .rsp_valid(rsp_valid),
    .rsp_flit(rsp_flit),
    .rsp_credit(rsp_credit),
    .slot_release(slot_release),
    .dropped(dropped)
  );

endmodule
