// Viola-HPR top: emulated-host protocol responder.
// Ports and registers: doc/interface.rst. Function, pipeline and clocking: doc/spec.rst.
module viola_hpr
  import hpr_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,

  input  logic          req0_valid,
  input  logic [159:0]  req0_data,
  output logic          req0_ready,
  input  logic          req1_valid,
  input  logic [159:0]  req1_data,
  output logic          req1_ready,
  input  logic          req2_valid,
  input  logic [159:0]  req2_data,
  output logic          req2_ready,
  input  logic          req3_valid,
  input  logic [159:0]  req3_data,
  output logic          req3_ready,

  output logic          rsp0_valid,
  output logic [255:0]  rsp0_data,
  input  logic          rsp0_ready,
  output logic          rsp1_valid,
  output logic [255:0]  rsp1_data,
  input  logic          rsp1_ready,
  output logic          rsp2_valid,
  output logic [255:0]  rsp2_data,
  input  logic          rsp2_ready,
  output logic          rsp3_valid,
  output logic [255:0]  rsp3_data,
  input  logic          rsp3_ready,

  input  logic          ahb_hsel,
  input  logic [31:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [2:0]    ahb_hburst,
  input  logic [3:0]    ahb_hprot,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,

  input  logic          test_mode,
  input  logic          scan_en,
  input  logic          scan_clk0,
  input  logic          scan_clk1,
  input  logic          scan_clk2,
  input  logic          scan_clk3,
  input  logic [31:0]   scan_in,
  output logic [31:0]   scan_out
);

  // ---------------------------------------------------------------- clocks and resets
  logic [3:0]  clk_ph;
  logic [3:0]  scan_clk;
  logic        hclk_g;
  logic        test_clock_select;
  logic        hrst;

  assign scan_clk          = {scan_clk3, scan_clk2, scan_clk1, scan_clk0};
  assign test_clock_select = test_mode & scan_en;

  clock_mux u_clk_mux0 (
    .clk_func (clk),
    .clk_test (scan_clk[0]),
    .select   (test_clock_select),
    .clk_out  (clk_ph[0])
  );

  clock_mux u_clk_mux1 (
    .clk_func (clk),
    .clk_test (scan_clk[1]),
    .select   (test_clock_select),
    .clk_out  (clk_ph[1])
  );

  clock_mux u_clk_mux2 (
    .clk_func (clk),
    .clk_test (scan_clk[2]),
    .select   (test_clock_select),
    .clk_out  (clk_ph[2])
  );

  clock_mux u_clk_mux3 (
    .clk_func (clk),
    .clk_test (scan_clk[3]),
    .select   (test_clock_select),
    .clk_out  (clk_ph[3])
  );

  clock_mux u_hclk_mux (
    .clk_func (hclk),
    .clk_test (scan_clk[3]),
    .select   (test_clock_select),
    .clk_out  (hclk_g)
  );

  // The core reset has a last stage of its own for each unit: ingress,
  // host state, egress, configuration, then search, range and builder of
  // each lane.
  localparam int RESET_COPIES = 4 + 3 * LANES;

  logic [RESET_COPIES-1:0] rst;
  logic                    rst_ingress;
  logic                    rst_state;
  logic                    rst_egress;
  logic                    rst_config;

  reset_sync #(
    .COPIES (RESET_COPIES)
  ) u_rst_sync (
    .clk       (clk_ph[3]),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  assign rst_ingress = rst[0];
  assign rst_state   = rst[1];
  assign rst_egress  = rst[2];
  assign rst_config  = rst[3];

  reset_sync u_hrst_sync (
    .clk       (hclk_g),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst       (hrst)
  );

  // Scan chains are stitched in the layout; in the RTL the outputs are tied low.
  assign scan_out = 32'd0;

  // ---------------------------------------------------------------- signals
  logic [3:0]            req_valid;
  request_t [3:0]        req_data;
  logic [3:0]            req_ready;
  logic [3:0]            rsp_valid;
  logic [3:0][255:0]     rsp_data;
  logic [3:0]            rsp_ready;

  logic                  stop;
  logic [47:0]           mac_base;
  logic [31:0]           now;
  logic                  lanes_busy;
  logic                  ingress_busy;
  logic                  state_busy;
  logic [1:0]            search_busy;
  logic [1:0]            range_busy;

  logic [1:0]            front_hold;
  logic [1:0]            lane_valid;
  lane_request_t [1:0]   lane_data;
  logic [3:0]            accepted;

  logic [30:0][63:0]     tree_keys;
  logic                  key_we;
  logic [4:0]            key_index;
  logic [63:0]           key_wdata;

  logic                  search_table_en;
  logic                  search_table_we;
  logic [1:0]            search_table_level;
  logic [6:0]            search_table_index;
  logic [63:0]           search_table_wdata;
  logic [1:0][63:0]      search_table_rdata;
  logic                  range_table_en;
  logic                  range_table_we;
  logic [7:0]            range_table_index;
  logic [127:0]          range_table_wdata;
  logic [1:0][127:0]     range_table_rdata;

  logic [1:0]            search_valid;
  lane_request_t [1:0]   search_data;
  logic [1:0][7:0]       search_range;
  logic [1:0]            range_valid;
  host_request_t [1:0]   range_data;

  logic [1:0]            build_valid;
  build_item_t [1:0]     build_data;
  logic [1:0]            build_take;
  logic [1:0]            conflict;

  logic                  host_req;
  logic                  host_write;
  logic [11:0]           host_index;
  logic [127:0]          host_wdata;
  logic                  host_done;
  logic [127:0]          host_rdata;

  logic [1:0]            builder_hold;
  logic [1:0]            reply_valid;
  reply_t [1:0]          reply_data;
  logic [3:0]            sent;
  logic [3:0]            sent_miss;
  logic [3:0]            sent_unexpected;

  logic                  xreq;
  logic [1:0]            xop;
  logic [11:0]           xoffset;
  logic [31:0]           xwdata;
  logic [127:0]          xdata;
  logic                  xack;
  logic                  xerror;
  logic [31:0]           xrdata;
  logic [127:0]          xrdata_wide;

  // ---------------------------------------------------------------- request and reply ports
  assign req_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign req_data  = {req3_data, req2_data, req1_data, req0_data};
  assign req0_ready = req_ready[0];
  assign req1_ready = req_ready[1];
  assign req2_ready = req_ready[2];
  assign req3_ready = req_ready[3];

  assign rsp0_valid = rsp_valid[0];
  assign rsp1_valid = rsp_valid[1];
  assign rsp2_valid = rsp_valid[2];
  assign rsp3_valid = rsp_valid[3];
  assign rsp0_data  = rsp_data[0];
  assign rsp1_data  = rsp_data[1];
  assign rsp2_data  = rsp_data[2];
  assign rsp3_data  = rsp_data[3];
  assign rsp_ready  = {rsp3_ready, rsp2_ready, rsp1_ready, rsp0_ready};

  // ---------------------------------------------------------------- phase 0: ingress, tree keys
  hpr_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk        (clk_ph[0]),
    .rst        (rst_ingress),
    .scan_en    (scan_en),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_ready  (req_ready),
    .stop       (stop),
    .now        (now),
    .front_hold (front_hold),
    .lane_valid (lane_valid),
    .lane_data  (lane_data),
    .accepted   (accepted),
    .busy       (ingress_busy)
  );

  hpr_tree_keys u_tree_keys (
    .clk       (clk_ph[0]),
    .key_we    (key_we),
    .key_index (key_index),
    .key_wdata (key_wdata),
    .keys      (tree_keys)
  );

  // ---------------------------------------------------------------- lanes: search (phase 0),
  // range (phase 1), builder (phase 2)
  for (genvar l = 0; l < LANES; l++) begin : g_lane

    hpr_search u_search (
      .clk         (clk_ph[0]),
      .rst         (rst[4 + 3 * l]),
      .scan_en     (scan_en),
      .hold        (front_hold[l]),
      .in_valid    (lane_valid[l]),
      .in_data     (lane_data[l]),
      .tree_keys   (tree_keys),
      .table_en    (search_table_en),
      .table_we    (search_table_we),
      .table_level (search_table_level),
      .table_index (search_table_index),
      .table_wdata (search_table_wdata),
      .table_rdata (search_table_rdata[l]),
      .out_valid   (search_valid[l]),
      .out_data    (search_data[l]),
      .out_range   (search_range[l]),
      .busy        (search_busy[l])
    );

    hpr_range u_range (
      .clk         (clk_ph[1]),
      .rst         (rst[5 + 3 * l]),
      .scan_en     (scan_en),
      .hold        (front_hold[l]),
      .in_valid    (search_valid[l]),
      .in_data     (search_data[l]),
      .in_range    (search_range[l]),
      .table_en    (range_table_en),
      .table_we    (range_table_we),
      .table_index (range_table_index),
      .table_wdata (range_table_wdata),
      .table_rdata (range_table_rdata[l]),
      .out_valid   (range_valid[l]),
      .out_data    (range_data[l]),
      .busy        (range_busy[l])
    );

    hpr_builder u_builder (
      .clk       (clk_ph[2]),
      .rst       (rst[6 + 3 * l]),
      .scan_en   (scan_en),
      .hold      (builder_hold[l]),
      .in_valid  (build_valid[l]),
      .in_data   (build_data[l]),
      .in_take   (build_take[l]),
      .mac_base  (mac_base),
      .out_valid (reply_valid[l]),
      .out_data  (reply_data[l])
    );

  end : g_lane

  // Lane 1 absent
  for (genvar l = LANES; l < 2; l++) begin : g_no_lane
    assign search_table_rdata[l] = 64'd0;
    assign range_table_rdata[l]  = 128'd0;
    assign search_valid[l]       = 1'b0;
    assign search_data[l]        = '0;
    assign search_range[l]       = 8'd0;
    assign search_busy[l]        = 1'b0;
    assign range_valid[l]        = 1'b0;
    assign range_data[l]         = '0;
    assign range_busy[l]         = 1'b0;
    assign build_take[l]         = 1'b0;
    assign reply_valid[l]        = 1'b0;
    assign reply_data[l]         = '0;
  end : g_no_lane

  // ---------------------------------------------------------------- phases 1 and 2: host state
  hpr_state #(
    .LANES (LANES)
  ) u_state (
    .clk_bank   (clk_ph[1]),
    .clk_pipe   (clk_ph[2]),
    .rst        (rst_state),
    .scan_en    (scan_en),
    .in_valid   (range_valid),
    .in_data    (range_data),
    .front_hold (front_hold),
    .out_valid  (build_valid),
    .out_data   (build_data),
    .out_take   (build_take),
    .host_req   (host_req),
    .host_write (host_write),
    .host_index (host_index),
    .host_wdata (host_wdata),
    .host_done  (host_done),
    .host_rdata (host_rdata),
    .conflict   (conflict),
    .busy       (state_busy)
  );

  // ---------------------------------------------------------------- phase 3: egress, configuration
  hpr_egress #(
    .LANES (LANES)
  ) u_egress (
    .clk             (clk_ph[3]),
    .rst             (rst_egress),
    .scan_en         (scan_en),
    .in_valid        (reply_valid),
    .in_data         (reply_data),
    .builder_hold    (builder_hold),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data),
    .rsp_ready       (rsp_ready),
    .sent            (sent),
    .sent_miss       (sent_miss),
    .sent_unexpected (sent_unexpected)
  );

  assign lanes_busy = ingress_busy | (|search_busy) | (|range_busy) | state_busy;

  hpr_config #(
    .LANES (LANES)
  ) u_config (
    .clk                (clk_ph[3]),
    .rst                (rst_config),
    .xreq               (xreq),
    .xop                (xop),
    .xoffset            (xoffset),
    .xwdata             (xwdata),
    .xdata              (xdata),
    .xack               (xack),
    .xerror             (xerror),
    .xrdata             (xrdata),
    .xrdata_wide        (xrdata_wide),
    .stop               (stop),
    .mac_base           (mac_base),
    .now                (now),
    .lanes_busy         (lanes_busy),
    .key_we             (key_we),
    .key_index          (key_index),
    .key_wdata          (key_wdata),
    .keys               (tree_keys),
    .search_table_en    (search_table_en),
    .search_table_we    (search_table_we),
    .search_table_level (search_table_level),
    .search_table_index (search_table_index),
    .search_table_wdata (search_table_wdata),
    .search_table_rdata (search_table_rdata[0]),
    .range_table_en     (range_table_en),
    .range_table_we     (range_table_we),
    .range_table_index  (range_table_index),
    .range_table_wdata  (range_table_wdata),
    .range_table_rdata  (range_table_rdata[0]),
    .host_req           (host_req),
    .host_write         (host_write),
    .host_index         (host_index),
    .host_wdata         (host_wdata),
    .host_done          (host_done),
    .host_rdata         (host_rdata),
    .accepted           (accepted),
    .sent               (sent),
    .sent_miss          (sent_miss),
    .sent_unexpected    (sent_unexpected),
    .conflict           (conflict)
  );

  // ---------------------------------------------------------------- hclk domain: AHB slave
  hpr_ahb u_ahb (
    .hclk          (hclk_g),
    .hrst          (hrst),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .xreq          (xreq),
    .xop           (xop),
    .xoffset       (xoffset),
    .xwdata        (xwdata),
    .xdata         (xdata),
    .xack          (xack),
    .xerror        (xerror),
    .xrdata        (xrdata),
    .xrdata_wide   (xrdata_wide),
    .core_rst      (rst_config)
  );

endmodule
