// AXI read engine

module axi_rd
  import sbvh_pkg::*;
#(
  parameter int SKID_DEPTH = 5,
  parameter int MAX_BURSTS = 64
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          por,

  // read bursts from fetch
  input  logic          ar_valid,
  output logic          ar_ready,
  input  logic [39:0]   ar_addr,
  input  logic [7:0]    ar_len,

  // read beats to fetch, always taken
  output logic          r_valid,
  output logic [255:0]  r_data,
  output logic          r_last,
  output logic [1:0]    r_resp,

  output logic          axi_idle,

  // AXI read address
  output logic [3:0]    m_axi_arid,
  output logic [39:0]   m_axi_araddr,
  output logic [7:0]    m_axi_arlen,
  output logic [2:0]    m_axi_arsize,
  output logic [1:0]    m_axi_arburst,
  output logic          m_axi_arlock,
  output logic [3:0]    m_axi_arcache,
  output logic [2:0]    m_axi_arprot,
  output logic [3:0]    m_axi_arqos,
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,

  // AXI read data
  input  logic [3:0]    m_axi_rid,
  input  logic [255:0]  m_axi_rdata,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready
);

  localparam int BURST_BITS = $clog2(MAX_BURSTS + 1);
  localparam int BEAT_BITS = BURST_BITS + 8;
  localparam int SKID_BITS = $clog2(SKID_DEPTH + 1);

  logic                   draining;
  logic                   block;
  logic                   ar_loaded;
  logic                   ar_presented;
  logic [BURST_BITS-1:0]  burst_count;
  logic [BEAT_BITS-1:0]   beat_count;
  logic                   burst_room;

  logic                   r_pin_valid;
  logic [255:0]           r_pin_data;
  logic                   r_pin_last;
  logic [1:0]             r_pin_resp;
  logic                   rready_q;
  logic                   skid_valid;
  logic [258:0]           skid_data;
  logic [SKID_BITS-1:0]   skid_count;
  logic [SKID_BITS+1:0]   skid_demand;

  // fixed AXI fields
  assign m_axi_arid = 4'd0;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arlock = 1'b0;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot = 3'd0;
  assign m_axi_arqos = 4'd0;

  // Responses all come back on ID 0, so rid carries nothing.
  logic unused_rid;
  assign unused_rid = ^m_axi_rid;

  // AR hold and pin registers
  assign block = rst || draining;
  assign burst_room = (({1'b0, burst_count} + (BURST_BITS+1)'(ar_presented)) < (BURST_BITS+1)'(MAX_BURSTS));

  send_buffer #(
    .WIDTH (48)
  ) u_ar (
    .clk       (clk),
    .por       (por),
    .block     (block),
    .allow     (burst_room),
    .in_valid  (ar_valid),
    .in_ready  (ar_ready),
    .in_data   ({ar_len, ar_addr}),
    .out_valid (m_axi_arvalid),
    .out_ready (m_axi_arready),
    .out_data  ({m_axi_arlen, m_axi_araddr}),
    .loaded    (ar_loaded)
  );

  // count bursts and beats owed
  // A burst is counted in the cycle after its AR reaches the pins, from the
  // pin register, which keeps arready out of the counters. The counts
  // survive builder reset, so the drain knows what is still to come.
  always_ff @(posedge clk) begin
    if (por) begin
      ar_presented <= 1'b0;
      burst_count <= '0;
      beat_count <= '0;
    end else begin
      ar_presented <= ar_loaded;
      burst_count <= burst_count
                   + BURST_BITS'(ar_presented)
                   - BURST_BITS'(r_pin_valid && r_pin_last && (burst_count != '0));
      beat_count <= beat_count
                  + (ar_presented ? BEAT_BITS'(m_axi_arlen) + 1'b1 : '0)
                  - BEAT_BITS'(r_pin_valid && (beat_count != '0));
    end
  end

  // R pin flops
  always_ff @(posedge clk) begin
    if (por) begin
      r_pin_valid <= 1'b0;
    end else begin
      r_pin_valid <= m_axi_rvalid && rready_q;
    end
  end

  always_ff @(posedge clk) begin
    r_pin_data <= m_axi_rdata;
    r_pin_last <= m_axi_rlast;
    r_pin_resp <= m_axi_rresp;
  end

  // R skid buffer
  skid_buffer #(
    .WIDTH (259),
    .DEPTH (SKID_DEPTH)
  ) u_skid (
    .clk       (clk),
    .rst       (por || rst),
    .in_valid  (r_pin_valid),
    .in_data   ({r_pin_last, r_pin_resp, r_pin_data}),
    .out_ready (1'b1),
    .out_valid (skid_valid),
    .out_data  (skid_data),
    .count     (skid_count)
  );

  // Fetch owns every slot it reads into, so the skid head is taken each
  // cycle. Old beats are discarded while the port drains.
  assign r_valid = skid_valid && !draining;
  assign r_last = skid_data[258];
  assign r_resp = skid_data[257:256];
  assign r_data = skid_data[255:0];

  // rready from a flop
  // Up to two beats can still land after a decision here: the one in the
  // pin flop and the one the slave may send while rready is still high.
  assign skid_demand = (SKID_BITS+2)'(skid_count)
                     + (SKID_BITS+2)'(r_pin_valid)
                     + (SKID_BITS+2)'(rready_q)
                     + 1'b1;

  always_ff @(posedge clk) begin
    if (por) begin
      rready_q <= 1'b0;
    end else begin
      rready_q <= (skid_demand <= (SKID_BITS+2)'(SKID_DEPTH));
    end
  end

  assign m_axi_rready = rready_q;

  // drain after builder reset
  assign axi_idle = (burst_count == '0) && (beat_count == '0)
                 && !m_axi_arvalid && !ar_presented && !r_pin_valid && !skid_valid;

  always_ff @(posedge clk) begin
    if (por || rst) begin
      draining <= 1'b1;
    end else if (axi_idle) begin
      draining <= 1'b0;
    end
  end

endmodule
