// AXI4 master rules at the L2 port

module axi_protocol_checker (
  input  logic         clk,
  input  logic         active,
  input  logic         flush,
  input  logic         draining,
  input  logic         in_reset,
  input  longint       reset_edge,

  output logic         w_taken,
  output logic [15:0]  w_taken_word,
  output longint       w_taken_cycle,
  output int           reads_outstanding,
  output int           writes_outstanding,
  output wire          port_busy,
  output longint       last_completion_cycle,
  output logic         last_completion_write,

  input  logic [3:0]   m_axi_arid,
  input  logic [39:0]  m_axi_araddr,
  input  logic [7:0]   m_axi_arlen,
  input  logic [2:0]   m_axi_arsize,
  input  logic [1:0]   m_axi_arburst,
  input  logic         m_axi_arlock,
  input  logic [3:0]   m_axi_arcache,
  input  logic [2:0]   m_axi_arprot,
  input  logic [3:0]   m_axi_arqos,
  input  logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  input  logic         m_axi_rready,
  input  logic [3:0]   m_axi_awid,
  input  logic [39:0]  m_axi_awaddr,
  input  logic [7:0]   m_axi_awlen,
  input  logic [2:0]   m_axi_awsize,
  input  logic [1:0]   m_axi_awburst,
  input  logic         m_axi_awlock,
  input  logic [3:0]   m_axi_awcache,
  input  logic [2:0]   m_axi_awprot,
  input  logic [3:0]   m_axi_awqos,
  input  logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  input  logic [255:0] m_axi_wdata,
  input  logic [31:0]  m_axi_wstrb,
  input  logic         m_axi_wlast,
  input  logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic         m_axi_bvalid,
  input  logic         m_axi_bready
);

  import sbvh_tb_pkg::*;

  localparam int MAX_READS  = 64;
  localparam int MAX_WRITES_OUT = 8;

  typedef struct packed {
    logic [15:0] word;
    logic [7:0]  len;
  } burst_t;

  typedef struct packed {
    logic [3:0]  id;
    logic [39:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic        lock;
    logic [3:0]  cache;
    logic [2:0]  prot;
    logic [3:0]  qos;
  } address_t;

  burst_t   aw_presented [$];
  int       w_beat = 0;
  int       w_beats_owed = 0;

  address_t ar_now;
  address_t aw_now;
  address_t ar_last = '0;
  address_t aw_last = '0;
  logic         ar_held = 1'b0;
  logic         aw_held = 1'b0;
  logic         w_held = 1'b0;
  logic [255:0] wdata_last = '0;
  logic [31:0]  wstrb_last = '0;
  logic         wlast_last = 1'b0;
  logic         ar_pending = 1'b0;
  logic         aw_pending = 1'b0;
  int           read_count = 0;
  int           write_count = 0;
  logic         busy = 1'b0;
  int           rready_low = 0;

  initial begin
    reads_outstanding = 0;
    writes_outstanding = 0;
    last_completion_cycle = 0;
    last_completion_write = 1'b0;
    w_taken = 1'b0;
    w_taken_word = '0;
    w_taken_cycle = 0;
  end

  assign ar_now = '{id: m_axi_arid, addr: m_axi_araddr, len: m_axi_arlen, size: m_axi_arsize,
                    burst: m_axi_arburst, lock: m_axi_arlock, cache: m_axi_arcache,
                    prot: m_axi_arprot, qos: m_axi_arqos};
  assign aw_now = '{id: m_axi_awid, addr: m_axi_awaddr, len: m_axi_awlen, size: m_axi_awsize,
                    burst: m_axi_awburst, lock: m_axi_awlock, cache: m_axi_awcache,
                    prot: m_axi_awprot, qos: m_axi_awqos};
  assign port_busy = busy || m_axi_arvalid || m_axi_awvalid || m_axi_wvalid;

  // Check the fields of a new AR or AW against the interface rules.
  function automatic void check_address(input string channel, input address_t a);
    int offset;
    offset = int'(a.addr[11:0]);
    if (a.id != 4'd0) report_error($sformatf("%s id %0d, must be 0", channel, a.id));
    if (a.size != 3'd5) report_error($sformatf("%s size %0d, must be 5", channel, a.size));
    if (a.burst != 2'b01) report_error($sformatf("%s burst %0d, must be INCR", channel, a.burst));
    if (a.lock != 1'b0) report_error($sformatf("%s lock set", channel));
    if (a.cache != 4'b0011) report_error($sformatf("%s cache %b, must be 0011", channel, a.cache));
    if (a.prot != 3'd0) report_error($sformatf("%s prot %0d, must be 0", channel, a.prot));
    if (a.qos != 4'd0) report_error($sformatf("%s qos %0d, must be 0", channel, a.qos));
    if (a.len > 8'd15) report_error($sformatf("%s len %0d, more than 16 beats", channel, a.len));
    if (a.addr[4:0] != 5'd0) report_error($sformatf("%s address %h not 32-byte aligned", channel, a.addr));
    if (offset + 32 * (int'(a.len) + 1) > 4096) report_error($sformatf("%s at %h, %0d beats, crosses 4 KB", channel, a.addr, int'(a.len) + 1));
    if (a.addr >= 40'h20_0000) report_error($sformatf("%s address %h outside the 2 MB memory", channel, a.addr));
  endfunction

  always @(posedge clk) begin
    logic ar_new;
    logic aw_new;
    logic w_new;
    logic quiet;
    longint reset_step;

    // From E3 of a reset until cmd_ready rises no burst starts and new W beats carry no strobe,
    // so a burst or beat is first seen breaking these rules at E4.
    reset_step = cycle - reset_edge;
    quiet = in_reset && reset_step >= 4;

    w_taken <= 1'b0;
    if (flush || !active) begin
      aw_presented.delete();
      w_beat = 0;
      w_beats_owed = 0;
      read_count = 0;
      write_count = 0;
      ar_held = 1'b0;
      aw_held = 1'b0;
      w_held = 1'b0;
      ar_pending = 1'b0;
      aw_pending = 1'b0;
    end else begin
      // unknown controls after reset
      if ($isunknown({m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready, m_axi_bready}))
        report_error("AXI valid or ready output unknown after reset");
      if (m_axi_arvalid && $isunknown(ar_now)) report_error("AR payload unknown while valid");
      if (m_axi_awvalid && $isunknown(aw_now)) report_error("AW payload unknown while valid");
      if (m_axi_wvalid && $isunknown({m_axi_wdata, m_axi_wstrb, m_axi_wlast})) report_error("W payload unknown while valid");

      // rready high outside reset
      // Every read has room for its data, so the builder never holds back an R beat.
      if (!quiet && m_axi_rready !== 1'b1) begin
        rready_low++;
        if (rready_low == 1) report_error("m_axi_rready low outside reset, although every read has room in the buffers");
      end

      // valid held with a stable payload until ready
      if (ar_held && !m_axi_arvalid) report_error("arvalid dropped before arready");
      if (ar_held && m_axi_arvalid && ar_now != ar_last) report_error($sformatf("AR payload changed while waiting: %h to %h", ar_last.addr, ar_now.addr));
      if (aw_held && !m_axi_awvalid) report_error("awvalid dropped before awready");
      if (aw_held && m_axi_awvalid && aw_now != aw_last) report_error($sformatf("AW payload changed while waiting: %h to %h", aw_last.addr, aw_now.addr));
      if (w_held && !m_axi_wvalid) report_error("wvalid dropped before wready");
      if (w_held && m_axi_wvalid && {m_axi_wdata, m_axi_wstrb, m_axi_wlast} != {wdata_last, wstrb_last, wlast_last})
        report_error("W payload changed while waiting");

      ar_new = m_axi_arvalid && !ar_held;
      aw_new = m_axi_awvalid && !aw_held;
      w_new = m_axi_wvalid && !w_held;

      // new transactions
      if (ar_new) begin
        check_address("AR", ar_now);
        if (quiet) report_error($sformatf("AR at %h first presented after E%0d of a reset, before cmd_ready rose", ar_now.addr, reset_step - 1));
        ar_pending = 1'b1;
      end
      if (aw_new) begin
        check_address("AW", aw_now);
        if (quiet) report_error($sformatf("AW at %h first presented after E%0d of a reset, before cmd_ready rose", aw_now.addr, reset_step - 1));
        aw_presented.push_back('{word: word_of(aw_now.addr), len: aw_now.len});
        w_beats_owed = w_beats_owed + int'(aw_now.len) + 1;
        aw_pending = 1'b1;
      end

      // write strobes
      if (w_new) begin
        if (quiet && m_axi_wstrb != '0)
          report_error($sformatf("W beat with wstrb %h first presented after E%0d of a reset, must be 0", m_axi_wstrb, reset_step - 1));
        else if (draining && !quiet && m_axi_wstrb != '0 && m_axi_wstrb != '1)
          report_error($sformatf("W beat with partial wstrb %h", m_axi_wstrb));
        else if (!draining && m_axi_wstrb != '1)
          report_error($sformatf("W beat with wstrb %h, must be all ones", m_axi_wstrb));
      end

      // handshakes
      if (m_axi_arvalid && m_axi_arready) begin
        read_count++;
        ar_pending = 1'b0;
        if (read_count > MAX_READS) report_error($sformatf("%0d read bursts outstanding, at most %0d", read_count, MAX_READS));
      end
      if (m_axi_rvalid && m_axi_rready && m_axi_rlast) begin
        read_count--;
        last_completion_cycle <= cycle;
        last_completion_write <= 1'b0;
        if (read_count < 0) report_error("R beat without an outstanding read");
      end
      if (m_axi_awvalid && m_axi_awready) begin
        write_count++;
        aw_pending = 1'b0;
        if (write_count > MAX_WRITES_OUT) report_error($sformatf("%0d write bursts outstanding, at most %0d", write_count, MAX_WRITES_OUT));
      end
      if (m_axi_bvalid && m_axi_bready) begin
        write_count--;
        last_completion_cycle <= cycle;
        last_completion_write <= 1'b1;
        if (write_count < 0) report_error("B beat without an outstanding write");
      end
      if (m_axi_wvalid && m_axi_wready) begin
        if (aw_presented.size() == 0) begin
          report_error("W beat with no AW presented before it");
        end else begin
          w_taken <= 1'b1;
          w_taken_word <= aw_presented[0].word + 16'(w_beat);
          w_taken_cycle <= cycle;
          if (m_axi_wlast != (w_beat == int'(aw_presented[0].len)))
            report_error($sformatf("wlast %0d on beat %0d of a burst of %0d beats", m_axi_wlast, w_beat, int'(aw_presented[0].len) + 1));
          w_beats_owed--;
          if (w_beat == int'(aw_presented[0].len)) begin
            void'(aw_presented.pop_front());
            w_beat = 0;
          end else begin
            w_beat++;
          end
        end
      end

      ar_held = m_axi_arvalid && !m_axi_arready;
      aw_held = m_axi_awvalid && !m_axi_awready;
      w_held = m_axi_wvalid && !m_axi_wready;
      ar_last = ar_now;
      aw_last = aw_now;
      wdata_last = m_axi_wdata;
      wstrb_last = m_axi_wstrb;
      wlast_last = m_axi_wlast;
    end

    reads_outstanding <= read_count;
    writes_outstanding <= write_count;
    busy <= read_count > 0 || write_count > 0 || ar_pending || aw_pending || w_beats_owed > 0;
  end

endmodule
