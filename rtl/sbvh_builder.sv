// Spatial-split BVH builder

module sbvh_builder
  import sbvh_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         por_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,

  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awlock,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic [3:0]   m_axi_awqos,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,

  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,

  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arlock,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic [3:0]   m_axi_arqos,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,

  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

  // Synchronize the resets
  logic por_n_sync;
  logic rst_n_sync;
  logic por_reset;
  logic builder_reset;

  sync_2ff u_por_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (por_n),
    .q   (por_n_sync)
  );

  sync_2ff u_rst_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign por_reset     = ~por_n_sync;
  assign builder_reset = ~por_n_sync | ~rst_n_sync;

  // Replicate the reset for every unit
  logic             rst_cmd_if;
  logic             rst_res_if;
  logic             rst_node_ctrl;
  logic             rst_axi_rd;
  logic             rst_axi_wr;
  logic             por_axi_rd;
  logic             por_axi_wr;
  logic             rst_fetch;
  logic             rst_ref_buffer;
  logic             rst_vertex_buffer;
  logic             rst_staging_buffer;
  logic             rst_setup;
  logic             rst_plane_dispatch;
  logic [LANES-1:0] rst_lane;
  logic             rst_bin_file;
  logic             rst_sah_eval;
  logic             rst_partition;

  // The binning units also take the flush that ends a node after a read
  // error in the binning pass.
  logic binning_flush;
  logic binning_reset;

  assign binning_reset = builder_reset | binning_flush;

  always_ff @(posedge core_clk) begin
    rst_cmd_if         <= builder_reset;
    rst_res_if         <= builder_reset;
    rst_node_ctrl      <= builder_reset;
    rst_axi_rd         <= builder_reset;
    rst_axi_wr         <= builder_reset;
    por_axi_rd         <= por_reset;
    por_axi_wr         <= por_reset;
    rst_fetch          <= builder_reset;
    rst_ref_buffer     <= builder_reset;
    rst_vertex_buffer  <= builder_reset;
    rst_staging_buffer <= builder_reset;
    rst_setup          <= binning_reset;
    rst_plane_dispatch <= binning_reset;
    rst_lane           <= {LANES{binning_reset}};
    rst_bin_file       <= binning_reset;
    rst_sah_eval       <= builder_reset;
    rst_partition      <= builder_reset;
  end

  // Command interface
  logic  desc_valid;
  logic  desc_ready;
  desc_t desc;
  cfg_t  cfg;
  logic  cfg_pending;
  logic  cfg_take;
  logic  axi_idle;
  logic  rd_idle;
  logic  wr_idle;

  assign axi_idle = rd_idle & wr_idle;

  cmd_if u_cmd_if (
    .clk         (core_clk),
    .rst         (rst_cmd_if),
    .port_rst    (builder_reset),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc        (desc),
    .cfg         (cfg),
    .cfg_pending (cfg_pending),
    .cfg_take    (cfg_take),
    .axi_idle    (axi_idle)
  );

  // Node controller
  desc_t            node;
  logic             grid_start;
  logic             grid_done;
  grid_t            grid;
  logic             bin_clear;
  logic             fetch_start;
  logic             fetch_pass;
  logic             fetch_done;
  logic             fetch_error;
  logic             bin_done;
  logic             decision_valid;
  decision_t        decision;
  cfg_t             active_cfg;
  logic [23:0]      budget;
  decision_t        node_decision;
  logic             part_start;
  logic             part_abort;
  logic             part_done;
  logic [23:0]      left_count;
  logic [23:0]      right_count;
  logic [23:0]      duplicates;
  fp32_t [1:0][2:0] child_min;
  fp32_t [1:0][2:0] child_max;
  logic             wr_error;
  logic             res_push;
  logic [127:0]     res_beat;
  logic             res_space;

  node_ctrl u_node_ctrl (
    .clk            (core_clk),
    .rst            (rst_node_ctrl),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc           (desc),
    .cfg            (cfg),
    .cfg_pending    (cfg_pending),
    .cfg_take       (cfg_take),
    .node           (node),
    .grid_start     (grid_start),
    .grid_done      (grid_done),
    .bin_clear      (bin_clear),
    .binning_flush  (binning_flush),
    .fetch_start    (fetch_start),
    .fetch_pass     (fetch_pass),
    .fetch_done     (fetch_done),
    .fetch_error    (fetch_error),
    .bin_done       (bin_done),
    .decision_valid (decision_valid),
    .decision       (decision),
    .active_cfg     (active_cfg),
    .budget         (budget),
    .node_decision  (node_decision),
    .part_start     (part_start),
    .part_abort     (part_abort),
    .part_done      (part_done),
    .left_count     (left_count),
    .right_count    (right_count),
    .duplicates     (duplicates),
    .child_min      (child_min),
    .child_max      (child_max),
    .wr_idle        (wr_idle),
    .wr_error       (wr_error),
    .res_push       (res_push),
    .res_beat       (res_beat),
    .res_space      (res_space)
  );

  // Result interface
  res_if u_res_if (
    .clk       (core_clk),
    .rst       (rst_res_if),
    .port_rst  (builder_reset),
    .scan_en   (scan_en),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .res_push  (res_push),
    .res_beat  (res_beat),
    .res_space (res_space)
  );

  // AXI read engine
  logic         ar_valid;
  logic         ar_ready;
  logic [39:0]  ar_addr;
  logic [7:0]   ar_len;
  logic         r_valid;
  logic [255:0] r_data;
  logic         r_last;
  logic [1:0]   r_resp;

  axi_rd u_axi_rd (
    .clk           (core_clk),
    .rst           (rst_axi_rd),
    .por           (por_axi_rd),
    .ar_valid      (ar_valid),
    .ar_ready      (ar_ready),
    .ar_addr       (ar_addr),
    .ar_len        (ar_len),
    .r_valid       (r_valid),
    .r_data        (r_data),
    .r_last        (r_last),
    .r_resp        (r_resp),
    .axi_idle      (rd_idle),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arlock  (m_axi_arlock),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arqos   (m_axi_arqos),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready)
  );

  // Fetch
  logic [23:0]  avail_count;
  logic [23:0]  used_count;
  logic [23:0]  setup_used_count;
  logic [23:0]  part_used_count;
  logic         ref_wr_en;
  logic [8:0]   ref_wr_slot;
  logic [255:0] ref_wr_data;
  logic         vtx_wr_en;
  logic [8:0]   vtx_wr_slot;
  logic [287:0] vtx_wr_data;
  logic         gathered;
  logic         gathered_side;
  logic         gathered_take;

  // Partition is the reader from its pass start to the next binning pass
  assign used_count = fetch_pass ? part_used_count : setup_used_count;

  fetch u_fetch (
    .clk         (core_clk),
    .rst         (rst_fetch),
    .fetch_start (fetch_start),
    .fetch_pass  (fetch_pass),
    .desc        (node),
    .grid        (grid),
    .decision    (node_decision),
    .fetch_done  (fetch_done),
    .fetch_error (fetch_error),
    .avail_count (avail_count),
    .used_count  (used_count),
    .gathered      (gathered),
    .gathered_side (gathered_side),
    .gathered_take (gathered_take),
    .ar_valid    (ar_valid),
    .ar_ready    (ar_ready),
    .ar_addr     (ar_addr),
    .ar_len      (ar_len),
    .r_valid     (r_valid),
    .r_data      (r_data),
    .r_last      (r_last),
    .r_resp      (r_resp),
    .ref_wr_en   (ref_wr_en),
    .ref_wr_slot (ref_wr_slot),
    .ref_wr_data (ref_wr_data),
    .vtx_wr_en   (vtx_wr_en),
    .vtx_wr_slot (vtx_wr_slot),
    .vtx_wr_data (vtx_wr_data)
  );

  // Reference and vertex buffers, reader 0 setup and reader 1 partition
  logic [1:0]      ref_rd_req;
  logic [1:0][8:0] ref_rd_slot;
  logic [1:0]      ref_rd_gnt;
  logic [1:0]      ref_rd_data_valid;
  logic [255:0]    ref_rd_data;
  logic [1:0]      vtx_rd_req;
  logic [1:0][8:0] vtx_rd_slot;
  logic [1:0]      vtx_rd_gnt;
  logic [1:0]      vtx_rd_data_valid;
  logic [287:0]    vtx_rd_data;

  ref_buffer u_ref_buffer (
    .clk           (core_clk),
    .rst           (rst_ref_buffer),
    .scan_en       (scan_en),
    .ref_wr_en     (ref_wr_en),
    .ref_wr_slot   (ref_wr_slot),
    .ref_wr_data   (ref_wr_data),
    .rd_req        (ref_rd_req),
    .rd_slot       (ref_rd_slot),
    .rd_gnt        (ref_rd_gnt),
    .rd_data_valid (ref_rd_data_valid),
    .rd_data       (ref_rd_data)
  );

  // Reference records from setup to partition, through the vertex buffer
  // for a node that fits it and directly in the second pass of a large node
  logic         rec_wr_req;
  logic [8:0]   rec_wr_slot;
  logic [195:0] rec_wr_data;
  logic         rec_wr_gnt;
  logic [23:0]  record_count;
  logic         pass_rec_valid;
  logic [195:0] pass_rec;
  logic [23:0]  pass_rec_taken;

  vertex_buffer u_vertex_buffer (
    .clk           (core_clk),
    .rst           (rst_vertex_buffer),
    .scan_en       (scan_en),
    .vtx_wr_en     (vtx_wr_en),
    .vtx_wr_slot   (vtx_wr_slot),
    .vtx_wr_data   (vtx_wr_data),
    .rec_wr_req    (rec_wr_req),
    .rec_wr_slot   (rec_wr_slot),
    .rec_wr_data   (rec_wr_data),
    .rec_wr_gnt    (rec_wr_gnt),
    .rd_req        (vtx_rd_req),
    .rd_slot       (vtx_rd_slot),
    .rd_gnt        (vtx_rd_gnt),
    .rd_data_valid (vtx_rd_data_valid),
    .rd_data       (vtx_rd_data)
  );

  // Setup
  logic       bin_valid;
  bin_rec_t   bin_rec;
  logic       plane_valid;
  logic       plane_ready;
  plane_rec_t plane_rec;
  logic       setup_done;

  setup u_setup (
    .clk               (core_clk),
    .rst               (rst_setup),
    .scan_en           (scan_en),
    .node_min          (node.node_min),
    .node_max          (node.node_max),
    .ref_count         (node.ref_count),
    .grid_start        (grid_start),
    .grid_done         (grid_done),
    .grid              (grid),
    .pass_start        (fetch_start),
    .pass              (fetch_pass),
    .pass_abort        (part_abort),
    .split_axis        (node_decision.axis),
    .avail_count       (avail_count),
    .used_count        (setup_used_count),
    .gathered          (gathered),
    .gathered_side     (gathered_side),
    .gathered_take     (gathered_take),
    .ref_rd_req        (ref_rd_req[0]),
    .ref_rd_slot       (ref_rd_slot[0]),
    .ref_rd_gnt        (ref_rd_gnt[0]),
    .ref_rd_data_valid (ref_rd_data_valid[0]),
    .ref_rd_data       (ref_rd_data),
    .vtx_rd_req        (vtx_rd_req[0]),
    .vtx_rd_slot       (vtx_rd_slot[0]),
    .vtx_rd_gnt        (vtx_rd_gnt[0]),
    .vtx_rd_data_valid (vtx_rd_data_valid[0]),
    .vtx_rd_data       (vtx_rd_data),
    .bin_valid         (bin_valid),
    .bin_rec           (bin_rec),
    .plane_valid       (plane_valid),
    .plane_ready       (plane_ready),
    .plane_rec         (plane_rec),
    .setup_done        (setup_done),
    .rec_wr_req        (rec_wr_req),
    .rec_wr_slot       (rec_wr_slot),
    .rec_wr_data       (rec_wr_data),
    .rec_wr_gnt        (rec_wr_gnt),
    .record_count      (record_count),
    .pass_rec_valid    (pass_rec_valid),
    .pass_rec          (pass_rec),
    .pass_rec_taken    (pass_rec_taken)
  );

  // Plane dispatcher
  logic [LANES-1:0]     lane_valid;
  lane_in_t [LANES-1:0] lane_in;
  logic                 dispatch_idle;

  plane_dispatch #(
    .LANES (LANES)
  ) u_plane_dispatch (
    .clk           (core_clk),
    .rst           (rst_plane_dispatch),
    .scan_en       (scan_en),
    .plane_valid   (plane_valid),
    .plane_ready   (plane_ready),
    .plane_rec     (plane_rec),
    .lane_valid    (lane_valid),
    .lane_in       (lane_in),
    .dispatch_idle (dispatch_idle)
  );

  // Clip lanes
  logic [LANES-1:0]      piece_valid;
  lane_out_t [LANES-1:0] piece;
  logic [LANES-1:0]      lane_idle;
  logic                  lanes_idle;

  assign lanes_idle = &lane_idle;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    clip_lane u_lane (
      .clk         (core_clk),
      .rst         (rst_lane[i]),
      .scan_en     (scan_en),
      .lane_valid  (lane_valid[i]),
      .lane_in     (lane_in[i]),
      .piece_valid (piece_valid[i]),
      .piece       (piece[i]),
      .idle        (lane_idle[i])
    );
  end

  // Bin file
  logic [1:0] bin_read_axis;
  bin_axis_t  bin_axis;

  bin_file #(
    .LANES (LANES)
  ) u_bin_file (
    .clk           (core_clk),
    .rst           (rst_bin_file),
    .scan_en       (scan_en),
    .bin_clear     (bin_clear),
    .bin_valid     (bin_valid),
    .bin_rec       (bin_rec),
    .piece_valid   (piece_valid),
    .piece         (piece),
    .setup_done    (setup_done),
    .dispatch_idle (dispatch_idle),
    .lanes_idle    (lanes_idle),
    .bin_done      (bin_done),
    .bin_read_axis (bin_read_axis),
    .bin_axis      (bin_axis)
  );

  // SAH evaluator
  sah_eval u_sah_eval (
    .clk            (core_clk),
    .rst            (rst_sah_eval),
    .scan_en        (scan_en),
    .bin_done       (bin_done),
    .bin_read_axis  (bin_read_axis),
    .bin_axis       (bin_axis),
    .grid           (grid),
    .cfg            (active_cfg),
    .budget         (budget),
    .decision_valid (decision_valid),
    .decision       (decision)
  );

  // Partition
  logic         stg_wr_en;
  logic         stg_wr_buf;
  logic [5:0]   stg_wr_index;
  logic [255:0] stg_wr_data;
  logic         seg_valid;
  logic         seg_ready;
  logic         seg_buf;
  logic [6:0]   seg_left;
  logic [6:0]   seg_right;
  logic [39:0]  seg_left_addr;
  logic [39:0]  seg_right_addr;
  logic [1:0]   seg_free;

  partition u_partition (
    .clk               (core_clk),
    .rst               (rst_partition),
    .scan_en           (scan_en),
    .part_start        (part_start),
    .part_abort        (part_abort),
    .decision          (node_decision),
    .grid              (grid),
    .ref_count         (node.ref_count),
    .left_addr         (node.left_addr),
    .right_addr        (node.right_addr),
    .part_done         (part_done),
    .left_count        (left_count),
    .right_count       (right_count),
    .duplicates        (duplicates),
    .child_min         (child_min),
    .child_max         (child_max),
    .avail_count       (record_count),
    .used_count        (part_used_count),
    .ref_rd_req        (ref_rd_req[1]),
    .ref_rd_slot       (ref_rd_slot[1]),
    .ref_rd_gnt        (ref_rd_gnt[1]),
    .ref_rd_data_valid (ref_rd_data_valid[1]),
    .ref_rd_data       (ref_rd_data),
    .rec_rd_req        (vtx_rd_req[1]),
    .rec_rd_slot       (vtx_rd_slot[1]),
    .rec_rd_gnt        (vtx_rd_gnt[1]),
    .rec_rd_data_valid (vtx_rd_data_valid[1]),
    .rec_rd_data       (vtx_rd_data[195:0]),
    .pass_rec_valid    (pass_rec_valid),
    .pass_rec          (pass_rec),
    .pass_rec_taken    (pass_rec_taken),
    .stg_wr_en         (stg_wr_en),
    .stg_wr_buf        (stg_wr_buf),
    .stg_wr_index      (stg_wr_index),
    .stg_wr_data       (stg_wr_data),
    .seg_valid         (seg_valid),
    .seg_ready         (seg_ready),
    .seg_buf           (seg_buf),
    .seg_left          (seg_left),
    .seg_right         (seg_right),
    .seg_left_addr     (seg_left_addr),
    .seg_right_addr    (seg_right_addr),
    .seg_free          (seg_free)
  );

  // Output staging
  logic         stg_rd_req;
  logic         stg_rd_buf;
  logic [5:0]   stg_rd_index;
  logic         stg_rd_gnt;
  logic         stg_rd_valid;
  logic [255:0] stg_rd_data;

  staging_buffer u_staging_buffer (
    .clk          (core_clk),
    .rst          (rst_staging_buffer),
    .scan_en      (scan_en),
    .stg_wr_en    (stg_wr_en),
    .stg_wr_buf   (stg_wr_buf),
    .stg_wr_index (stg_wr_index),
    .stg_wr_data  (stg_wr_data),
    .stg_rd_req   (stg_rd_req),
    .stg_rd_buf   (stg_rd_buf),
    .stg_rd_index (stg_rd_index),
    .stg_rd_gnt   (stg_rd_gnt),
    .stg_rd_valid (stg_rd_valid),
    .stg_rd_data  (stg_rd_data)
  );

  // AXI write engine
  axi_wr u_axi_wr (
    .clk            (core_clk),
    .rst            (rst_axi_wr),
    .por            (por_axi_wr),
    .part_start     (part_start),
    .seg_valid      (seg_valid),
    .seg_ready      (seg_ready),
    .seg_buf        (seg_buf),
    .seg_left       (seg_left),
    .seg_right      (seg_right),
    .seg_left_addr  (seg_left_addr),
    .seg_right_addr (seg_right_addr),
    .seg_free       (seg_free),
    .stg_rd_req     (stg_rd_req),
    .stg_rd_buf     (stg_rd_buf),
    .stg_rd_index   (stg_rd_index),
    .stg_rd_gnt     (stg_rd_gnt),
    .stg_rd_valid   (stg_rd_valid),
    .stg_rd_data    (stg_rd_data),
    .wr_idle        (wr_idle),
    .wr_error       (wr_error),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awlock   (m_axi_awlock),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_awqos    (m_axi_awqos),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready)
  );

  // Check the decision bound at the port. The bound holds only while the
  // result port takes every beat, so a stalled beat also ends the window.
  // A node is checked only if node_ctrl was out of reset in every cycle of
  // the look-back, because the history before a reset acted holds no node.
  logic window_end;

  assign window_end = res_valid & (~res_ready | (res_data[127:124] == RES_DECISION));

  decision_bound: assert property (
    @(posedge core_clk) disable iff (rst_node_ctrl)
    ($past(bin_done, 15) &
     !$past(rst_node_ctrl, 1) &
     !$past(rst_node_ctrl, 2) &
     !$past(rst_node_ctrl, 3) &
     !$past(rst_node_ctrl, 4) &
     !$past(rst_node_ctrl, 5) &
     !$past(rst_node_ctrl, 6) &
     !$past(rst_node_ctrl, 7) &
     !$past(rst_node_ctrl, 8) &
     !$past(rst_node_ctrl, 9) &
     !$past(rst_node_ctrl, 10) &
     !$past(rst_node_ctrl, 11) &
     !$past(rst_node_ctrl, 12) &
     !$past(rst_node_ctrl, 13) &
     !$past(rst_node_ctrl, 14) &
     !$past(rst_node_ctrl, 15)) |->
    (window_end |
     $past(window_end, 1) |
     $past(window_end, 2) |
     $past(window_end, 3) |
     $past(window_end, 4) |
     $past(window_end, 5) |
     $past(window_end, 6) |
     $past(window_end, 7) |
     $past(window_end, 8) |
     $past(window_end, 9) |
     $past(window_end, 10) |
     $past(window_end, 11) |
     $past(window_end, 12) |
     $past(window_end, 13) |
     $past(window_end, 14))
  );

endmodule
