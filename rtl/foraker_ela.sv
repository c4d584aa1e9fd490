// Foraker-ELA logic analyzer and cross-trigger matrix

module foraker_ela #(
  parameter int         CMP_PER_PORT = 8,
  parameter logic [3:0] NODE_ID      = 4'h0
) (
  input  logic        clk_la,
  input  logic        clk_ring,
  input  logic        rst_la_n,
  input  logic        rst_ring_n,

  input  logic        obs0_valid,
  input  logic [7:0]  obs0_tag,
  input  logic [63:0] obs0_data,
  input  logic        obs1_valid,
  input  logic [7:0]  obs1_tag,
  input  logic [63:0] obs1_data,
  input  logic        obs2_valid,
  input  logic [7:0]  obs2_tag,
  input  logic [63:0] obs2_data,
  input  logic        obs3_valid,
  input  logic [7:0]  obs3_tag,
  input  logic [63:0] obs3_data,
  input  logic        obs4_valid,
  input  logic [7:0]  obs4_tag,
  input  logic [63:0] obs4_data,
  input  logic        obs5_valid,
  input  logic [7:0]  obs5_tag,
  input  logic [63:0] obs5_data,
  input  logic        obs6_valid,
  input  logic [7:0]  obs6_tag,
  input  logic [63:0] obs6_data,
  input  logic        obs7_valid,
  input  logic [7:0]  obs7_tag,
  input  logic [63:0] obs7_data,

  output logic [15:0] chan_out_req,
  input  logic [15:0] chan_out_ack,
  input  logic [15:0] chan_in_req,
  output logic [15:0] chan_in_ack,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        scan_en,
  input  logic [20:0] scan_in,
  output logic [20:0] scan_out
);

  localparam int PORTS    = 8;
  localparam int CHANNELS = 16;
  localparam int UNITS    = 18;
  localparam int MATRIX   = 16;
  localparam int SEQUENCER = 17;

  // A capture unit writes the count that the counter held four cycles after
  // the sample's port edge, so the counter starts four counts below zero.
  localparam int TS_LEAD = 4;

  logic rst_la;
  logic rst_ring;
  logic rst_ring_in_la;
  logic rst_la_in_ring;

  logic [PORTS-1:0]       obs_valid;
  logic [PORTS-1:0][7:0]  obs_tag;
  logic [PORTS-1:0][63:0] obs_data;

  logic [PORTS-1:0]                   cap_valid;
  logic [PORTS-1:0][63:0]             cap_data;
  logic [PORTS-1:0][7:0]              cap_tag;
  logic [PORTS-1:0][7:0]              cap_hits;
  logic [PORTS-1:0][CMP_PER_PORT-1:0] hit;
  logic [PORTS-1:0][CMP_PER_PORT-1:0] hit_transport;

  logic [79:0]           events_next;
  logic [79:0]           events;
  logic [CHANNELS-1:0]   inbound_event;
  logic [CHANNELS-1:0]   fire;

  logic seq_write;
  logic seq_trigger;
  logic seq_start;
  logic seq_running;

  logic [PORTS-1:0][47:0] ts_port;

  logic [PORTS-1:0][1:0]   sram_ce;
  logic [PORTS-1:0]        sram_we;
  logic [PORTS-1:0][7:0]   sram_addr;
  logic [PORTS-1:0][127:0] sram_wd;
  logic [PORTS-1:0][127:0] sram_rd0;
  logic [PORTS-1:0][127:0] sram_rd1;

  logic [UNITS-1:0]       req_valid;
  logic [UNITS-1:0]       req_write;
  logic [UNITS-1:0][15:0] req_addr;
  logic [UNITS-1:0][15:0] req_wdata;
  logic [UNITS-1:0]       rsp_valid;
  logic [UNITS-1:0][15:0] rsp_rdata;
  logic [UNITS-1:0]       rsp_addr_error;
  logic [UNITS-1:0]       rsp_busy;

  logic        bus_cmd_valid;
  logic        bus_cmd_write;
  logic [15:0] bus_cmd_addr;
  logic [15:0] bus_cmd_wdata;
  logic        bus_reply_valid;
  logic [15:0] bus_reply_rdata;
  logic        bus_reply_addr_error;
  logic        bus_reply_busy;

  logic        cmd_push;
  logic        cmd_push_write;
  logic        cmd_push_close;
  logic [15:0] cmd_push_addr;
  logic [15:0] cmd_push_wdata;
  logic [1:0]  cmd_push_tag;
  logic        cmd_room;
  logic [3:0]  cmd_queued;
  logic        resp_valid;
  logic [15:0] resp_rdata;
  logic        resp_addr_error;
  logic        resp_busy;
  logic [1:0]  resp_tag;
  logic        resp_pop;

  // Synchronize the resets
  ela_reset_sync u_rst_la (
    .clk      (clk_la),
    .rst_n_in (rst_la_n),
    .rst      (rst_la)
  );

  ela_reset_sync u_rst_ring (
    .clk      (clk_ring),
    .rst_n_in (rst_ring_n),
    .rst      (rst_ring)
  );

  ela_reset_sync u_rst_ring_in_la (
    .clk      (clk_la),
    .rst_n_in (rst_ring_n),
    .rst      (rst_ring_in_la)
  );

  ela_reset_sync u_rst_la_in_ring (
    .clk      (clk_ring),
    .rst_n_in (rst_la_n),
    .rst      (rst_la_in_ring)
  );

  // Gather the observation pins
  assign obs_valid = {obs7_valid, obs6_valid, obs5_valid, obs4_valid, obs3_valid, obs2_valid, obs1_valid, obs0_valid};
  assign obs_tag   = {obs7_tag, obs6_tag, obs5_tag, obs4_tag, obs3_tag, obs2_tag, obs1_tag, obs0_tag};
  assign obs_data  = {obs7_data, obs6_data, obs5_data, obs4_data, obs3_data, obs2_data, obs1_data, obs0_data};

  // Port front-ends and event transport
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    ela_port #(
      .CMP_PER_PORT (CMP_PER_PORT),
      .PORT         (p)
    ) u_port (
      .clk            (clk_la),
      .rst            (rst_la),
      .scan_en        (scan_en),
      .obs_valid      (obs_valid[p]),
      .obs_tag        (obs_tag[p]),
      .obs_data       (obs_data[p]),
      .req_valid      (req_valid[p]),
      .req_write      (req_write[p]),
      .req_addr       (req_addr[p]),
      .req_wdata      (req_wdata[p]),
      .rsp_valid      (rsp_valid[p]),
      .rsp_rdata      (rsp_rdata[p]),
      .rsp_addr_error (rsp_addr_error[p]),
      .rsp_busy       (rsp_busy[p]),
      .cap_valid      (cap_valid[p]),
      .cap_data       (cap_data[p]),
      .cap_tag        (cap_tag[p]),
      .cap_hits       (cap_hits[p]),
      .hit            (hit[p])
    );

    ela_pipe #(
      .WIDTH (CMP_PER_PORT)
    ) u_event_transport (
      .clk (clk_la),
      .rst (rst_la),
      .d   (hit[p]),
      .q   (hit_transport[p])
    );

    assign events_next[p*8 +: 8] = 8'(hit_transport[p]);
  end

  // Inbound channels
  for (genvar k = 0; k < CHANNELS; k++) begin : g_chan_in
    ela_chan_in u_chan_in (
      .clk         (clk_la),
      .rst         (rst_la),
      .chan_in_req (chan_in_req[k]),
      .chan_in_ack (chan_in_ack[k]),
      .event_pulse (inbound_event[k])
    );
  end

  assign events_next[79:64] = inbound_event;

  // Event register at the matrix and sequencer
  ela_pipe #(
    .WIDTH (80)
  ) u_event_reg (
    .clk (clk_la),
    .rst (rst_la),
    .d   (events_next),
    .q   (events)
  );

  ela_matrix u_matrix (
    .clk            (clk_la),
    .rst            (rst_la),
    .scan_en        (scan_en),
    .req_valid      (req_valid[MATRIX]),
    .req_write      (req_write[MATRIX]),
    .req_addr       (req_addr[MATRIX]),
    .req_wdata      (req_wdata[MATRIX]),
    .rsp_valid      (rsp_valid[MATRIX]),
    .rsp_rdata      (rsp_rdata[MATRIX]),
    .rsp_addr_error (rsp_addr_error[MATRIX]),
    .rsp_busy       (rsp_busy[MATRIX]),
    .events         (events),
    .fire           (fire)
  );

  // Outbound channels
  for (genvar k = 0; k < CHANNELS; k++) begin : g_chan_out
    ela_chan_out u_chan_out (
      .clk          (clk_la),
      .rst          (rst_la),
      .fire         (fire[k]),
      .chan_out_ack (chan_out_ack[k]),
      .chan_out_req (chan_out_req[k])
    );
  end

  ela_sequencer u_sequencer (
    .clk            (clk_la),
    .rst            (rst_la),
    .scan_en        (scan_en),
    .req_valid      (req_valid[SEQUENCER]),
    .req_write      (req_write[SEQUENCER]),
    .req_addr       (req_addr[SEQUENCER]),
    .req_wdata      (req_wdata[SEQUENCER]),
    .rsp_valid      (rsp_valid[SEQUENCER]),
    .rsp_rdata      (rsp_rdata[SEQUENCER]),
    .rsp_addr_error (rsp_addr_error[SEQUENCER]),
    .rsp_busy       (rsp_busy[SEQUENCER]),
    .events         (events),
    .seq_write      (seq_write),
    .seq_trigger    (seq_trigger),
    .seq_start      (seq_start),
    .seq_running    (seq_running)
  );

  ela_timestamp #(
    .PORTS (PORTS),
    .LEAD  (TS_LEAD)
  ) u_timestamp (
    .clk     (clk_la),
    .rst     (rst_la),
    .ts_port (ts_port)
  );

  // Capture units and their buffer pairs
  for (genvar p = 0; p < PORTS; p++) begin : g_capture
    ela_capture #(
      .PORT (p)
    ) u_capture (
      .clk            (clk_la),
      .rst            (rst_la),
      .scan_en        (scan_en),
      .cap_valid      (cap_valid[p]),
      .cap_data       (cap_data[p]),
      .cap_tag        (cap_tag[p]),
      .cap_hits       (cap_hits[p]),
      .seq_write      (seq_write),
      .seq_trigger    (seq_trigger),
      .seq_start      (seq_start),
      .seq_running    (seq_running),
      .ts             (ts_port[p]),
      .req_valid      (req_valid[PORTS+p]),
      .req_write      (req_write[PORTS+p]),
      .req_addr       (req_addr[PORTS+p]),
      .req_wdata      (req_wdata[PORTS+p]),
      .rsp_valid      (rsp_valid[PORTS+p]),
      .rsp_rdata      (rsp_rdata[PORTS+p]),
      .rsp_addr_error (rsp_addr_error[PORTS+p]),
      .rsp_busy       (rsp_busy[PORTS+p]),
      .sram_ce        (sram_ce[p]),
      .sram_we        (sram_we[p]),
      .sram_addr      (sram_addr[p]),
      .sram_wd        (sram_wd[p]),
      .sram_rd0       (sram_rd0[p]),
      .sram_rd1       (sram_rd1[p])
    );

    ela_sram u_sram_even (
      .clk  (clk_la),
      .ce   (sram_ce[p][0]),
      .we   (sram_we[p]),
      .addr (sram_addr[p]),
      .wd   (sram_wd[p]),
      .rd   (sram_rd0[p])
    );

    ela_sram u_sram_odd (
      .clk  (clk_la),
      .ce   (sram_ce[p][1]),
      .we   (sram_we[p]),
      .addr (sram_addr[p]),
      .wd   (sram_wd[p]),
      .rd   (sram_rd1[p])
    );
  end

  // Register access
  ela_regbus #(
    .UNITS (UNITS)
  ) u_regbus (
    .clk              (clk_la),
    .rst              (rst_la),
    .cmd_valid        (bus_cmd_valid),
    .cmd_write        (bus_cmd_write),
    .cmd_addr         (bus_cmd_addr),
    .cmd_wdata        (bus_cmd_wdata),
    .reply_valid      (bus_reply_valid),
    .reply_rdata      (bus_reply_rdata),
    .reply_addr_error (bus_reply_addr_error),
    .reply_busy       (bus_reply_busy),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .rsp_valid        (rsp_valid),
    .rsp_rdata        (rsp_rdata),
    .rsp_addr_error   (rsp_addr_error),
    .rsp_busy         (rsp_busy)
  );

  ela_ring_bridge u_ring_bridge (
    .clk_ring             (clk_ring),
    .rst_ring             (rst_ring),
    .rst_la_in_ring       (rst_la_in_ring),
    .cmd_push             (cmd_push),
    .cmd_push_write       (cmd_push_write),
    .cmd_push_close       (cmd_push_close),
    .cmd_push_addr        (cmd_push_addr),
    .cmd_push_wdata       (cmd_push_wdata),
    .cmd_push_tag         (cmd_push_tag),
    .cmd_room             (cmd_room),
    .cmd_queued           (cmd_queued),
    .resp_valid           (resp_valid),
    .resp_rdata           (resp_rdata),
    .resp_addr_error      (resp_addr_error),
    .resp_busy            (resp_busy),
    .resp_tag             (resp_tag),
    .resp_pop             (resp_pop),
    .clk_la               (clk_la),
    .rst_la               (rst_la),
    .rst_ring_in_la       (rst_ring_in_la),
    .bus_cmd_valid        (bus_cmd_valid),
    .bus_cmd_write        (bus_cmd_write),
    .bus_cmd_addr         (bus_cmd_addr),
    .bus_cmd_wdata        (bus_cmd_wdata),
    .bus_reply_valid      (bus_reply_valid),
    .bus_reply_rdata      (bus_reply_rdata),
    .bus_reply_addr_error (bus_reply_addr_error),
    .bus_reply_busy       (bus_reply_busy)
  );

  ela_ring_node #(
    .NODE_ID      (NODE_ID),
    .CMP_PER_PORT (CMP_PER_PORT)
  ) u_ring_node (
    .clk             (clk_ring),
    .rst             (rst_ring),
    .la_in_reset     (rst_la_in_ring),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .cmd_push        (cmd_push),
    .cmd_push_write  (cmd_push_write),
    .cmd_push_close  (cmd_push_close),
    .cmd_push_addr   (cmd_push_addr),
    .cmd_push_wdata  (cmd_push_wdata),
    .cmd_push_tag    (cmd_push_tag),
    .cmd_room        (cmd_room),
    .cmd_queued      (cmd_queued),
    .resp_valid      (resp_valid),
    .resp_rdata      (resp_rdata),
    .resp_addr_error (resp_addr_error),
    .resp_busy       (resp_busy),
    .resp_tag        (resp_tag),
    .resp_pop        (resp_pop)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
