// L2 memory model, AXI4 slave

module axi_slave_model (
  input  logic         clk,
  input  logic         active,
  input  logic         flush,
  input  logic [31:0]  seed,
  input  int           lat_min,
  input  int           lat_max,
  input  int           b_lat_min,
  input  int           b_lat_max,
  input  logic         arready_allow,
  input  logic         awready_allow,
  input  logic         wready_allow,
  input  logic         ready_after_valid,
  input  logic         r_allow,
  input  logic         b_allow,

  input  logic         inject_window,
  input  logic         r_inject_arm,
  input  logic [15:0]  r_inject_word,
  input  logic [1:0]   r_inject_resp,
  input  int           r_inject_skip,
  output logic         r_inject_fired,
  input  logic         b_inject_arm,
  input  logic [15:0]  b_inject_low,
  input  logic [15:0]  b_inject_high,
  input  logic [1:0]   b_inject_resp,
  output logic         b_inject_fired,

  input  logic         hold_enable,
  input  logic [15:0]  hold_list_word,
  input  logic [15:0]  hold_word,
  input  int           hold_cycles,
  output logic         hold_taken,
  output longint       hold_taken_cycle,

  output logic [15:0]  r_word,

  input  logic [3:0]   m_axi_arid,
  input  logic [39:0]  m_axi_araddr,
  input  logic [7:0]   m_axi_arlen,
  input  logic         m_axi_arvalid,
  output logic         m_axi_arready,
  output logic [3:0]   m_axi_rid,
  output logic [255:0] m_axi_rdata,
  output logic [1:0]   m_axi_rresp,
  output logic         m_axi_rlast,
  output logic         m_axi_rvalid,
  input  logic         m_axi_rready,
  input  logic [3:0]   m_axi_awid,
  input  logic [39:0]  m_axi_awaddr,
  input  logic [7:0]   m_axi_awlen,
  input  logic         m_axi_awvalid,
  output logic         m_axi_awready,
  input  logic [255:0] m_axi_wdata,
  input  logic [31:0]  m_axi_wstrb,
  input  logic         m_axi_wlast,
  input  logic         m_axi_wvalid,
  output logic         m_axi_wready,
  output logic [3:0]   m_axi_bid,
  output logic [1:0]   m_axi_bresp,
  output logic         m_axi_bvalid,
  input  logic         m_axi_bready
);

  import sbvh_tb_pkg::*;

  typedef struct packed {
    logic [15:0] word;
    logic [7:0]  len;
    logic [63:0] ready_cycle;
    logic        held;
  } read_burst_t;

  typedef struct packed {
    logic [15:0] word;
    logic [7:0]  len;
  } write_burst_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  strb;
  } write_beat_t;

  typedef struct packed {
    logic [63:0] ready_cycle;
    logic [1:0]  resp;
  } write_resp_t;

  read_burst_t  read_queue [$];
  write_burst_t aw_queue [$];
  write_beat_t  w_queue [$];
  write_resp_t  b_queue [$];

  logic [31:0] read_state = 32'd7;
  logic [31:0] write_state = 32'd11;
  logic        read_seeded = 1'b0;
  logic        write_seeded = 1'b0;
  int          read_beat = 0;
  int          write_beat = 0;
  logic        hold_armed = 1'b0;
  logic        hold_split = 1'b0;
  logic [15:0] r_word_reg = '0;
  int          stray_writes = 0;
  int          r_inject_seen = 0;
  logic        r_held_reg = 1'b0;

  initial begin
    m_axi_rid = '0;
    m_axi_rdata = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 1'b0;
    m_axi_rvalid = 1'b0;
    m_axi_bid = '0;
    m_axi_bresp = '0;
    m_axi_bvalid = 1'b0;
    r_inject_fired = 1'b0;
    b_inject_fired = 1'b0;
    hold_taken = 1'b0;
    hold_taken_cycle = 0;
  end

  // Raise a ready only in a cycle after its valid has been seen, when the run asks for it. AXI
  // allows a slave to wait for valid, so a master that waits for ready first would deadlock here.
  logic ar_seen = 1'b0;
  logic aw_seen = 1'b0;
  logic w_seen = 1'b0;

  always @(posedge clk) begin
    ar_seen <= m_axi_arvalid && !m_axi_arready;
    aw_seen <= m_axi_awvalid && !m_axi_awready;
    w_seen <= m_axi_wvalid && !m_axi_wready;
  end

  assign m_axi_arready = arready_allow && active && !flush && (ar_seen || !ready_after_valid);
  assign m_axi_awready = awready_allow && active && !flush && (aw_seen || !ready_after_valid);
  assign m_axi_wready = wready_allow && active && !flush && (w_seen || !ready_after_valid);
  assign r_word = r_word_reg;

  // read channel
  always @(posedge clk) begin
    read_burst_t burst;
    longint      ready_at;
    logic [15:0] word;

    if (!read_seeded) begin
      read_state = seed ^ 32'h5bd1_e995;
      read_seeded = 1'b1;
    end
    hold_taken <= 1'b0;
    if (!r_inject_arm) begin
      r_inject_fired <= 1'b0;
      r_inject_seen = 0;
    end
    if (!hold_enable) hold_armed = 1'b0;

    if (flush) begin
      read_queue.delete();
      read_beat = 0;
      hold_armed = 1'b0;
      m_axi_rvalid <= 1'b0;
    end else begin
      // take a new burst
      if (m_axi_arvalid && m_axi_arready) begin
        burst.word = word_of(m_axi_araddr);
        burst.len = m_axi_arlen;
        read_state = random_step(read_state);
        ready_at = cycle + longint'(random_pick(read_state, lat_min, lat_max)) - 1;
        burst.held = 1'b0;

        // hold the last reference's triangle, both beats, until the pipeline is idle
        if (hold_armed && burst.word == hold_word && m_axi_arlen == 8'd1) begin
          burst.held = 1'b1;
        end else if (hold_armed && burst.word == hold_word && m_axi_arlen == 8'd0) begin
          burst.held = 1'b1;
          hold_split = 1'b1;
        end else if (hold_armed && hold_split && burst.word == hold_word + 16'd1 && m_axi_arlen == 8'd0) begin
          burst.held = 1'b1;
        end
        if (burst.held && cycle + longint'(hold_cycles) > ready_at) ready_at = cycle + longint'(hold_cycles);
        burst.ready_cycle = 64'(ready_at);
        read_queue.push_back(burst);
      end

      // retire the beat taken at this edge
      if (m_axi_rvalid && m_axi_rready) begin
        if (hold_enable && r_word_reg == hold_list_word && !r_held_reg) begin
          hold_armed = 1'b1;
          hold_split = 1'b0;
        end
        if (r_held_reg && r_word_reg == hold_word + 16'd1) begin
          hold_taken <= 1'b1;
          hold_taken_cycle <= cycle;
          hold_armed = 1'b0;
        end
        if (m_axi_rlast) begin
          void'(read_queue.pop_front());
          read_beat = 0;
        end else begin
          read_beat = read_beat + 1;
        end
      end

      // present the next beat
      if (!m_axi_rvalid || m_axi_rready) begin
        m_axi_rvalid <= 1'b0;
        if (read_queue.size() > 0 && active) begin
          burst = read_queue[0];
          if (longint'(burst.ready_cycle) <= cycle && (r_allow || burst.held)) begin
            word = burst.word + 16'(read_beat);
            m_axi_rvalid <= 1'b1;
            m_axi_rdata <= memory[word];
            m_axi_rresp <= RESP_OKAY;
            m_axi_rlast <= (read_beat == int'(burst.len));
            r_word_reg <= word;
            r_held_reg <= burst.held;
            if (r_inject_arm && inject_window && !r_inject_fired && word == r_inject_word && r_inject_seen < r_inject_skip)
              r_inject_seen++;
            else if (r_inject_arm && inject_window && !r_inject_fired && word == r_inject_word) begin
              m_axi_rresp <= r_inject_resp;
              m_axi_rdata <= '0;
              r_inject_fired <= 1'b1;
              $display("cycle %0d: L2 model returns %s on the read of word %h", cycle,
                       response_name(r_inject_resp), word);
            end
          end
        end
      end
    end
  end

  // write channels
  always @(posedge clk) begin
    write_burst_t aw;
    write_beat_t  beat;
    write_resp_t  response;
    logic [15:0]  word;

    if (!write_seeded) begin
      write_state = seed ^ 32'h27d4_eb2f;
      write_seeded = 1'b1;
    end
    if (!b_inject_arm) b_inject_fired <= 1'b0;

    if (flush) begin
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
      write_beat = 0;
      m_axi_bvalid <= 1'b0;
    end else begin
      if (m_axi_awvalid && m_axi_awready) begin
        aw.word = word_of(m_axi_awaddr);
        aw.len = m_axi_awlen;
        aw_queue.push_back(aw);
      end
      if (m_axi_wvalid && m_axi_wready) begin
        beat.data = m_axi_wdata;
        beat.strb = m_axi_wstrb;
        w_queue.push_back(beat);
      end

      // write every beat whose burst address is known
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        aw = aw_queue[0];
        beat = w_queue.pop_front();
        word = aw.word + 16'(write_beat);
        if (beat.strb != '0) begin
          for (int b = 0; b < 32; b++) begin
            if (beat.strb[b]) memory[word][8*b +: 8] = beat.data[8*b +: 8];
          end
          written[word] = 1;
          if (!may_write[word]) begin
            stray_writes++;
            if (stray_writes <= 3)
              report_error($sformatf("write to word %h (beat %0d of the burst at word %h), which is in no child list of the case",
                                     word, write_beat, aw.word));
          end
        end
        if (write_beat == int'(aw.len)) begin
          write_state = random_step(write_state);
          response.ready_cycle = 64'(cycle + longint'(random_pick(write_state, b_lat_min, b_lat_max)));
          response.resp = RESP_OKAY;
          if (b_inject_arm && inject_window && !b_inject_fired && aw.word >= b_inject_low && aw.word < b_inject_high) begin
            response.resp = b_inject_resp;
            b_inject_fired <= 1'b1;
            $display("cycle %0d: L2 model answers %s to the burst at word %h", cycle,
                     response_name(b_inject_resp), aw.word);
          end
          b_queue.push_back(response);
          void'(aw_queue.pop_front());
          write_beat = 0;
        end else begin
          write_beat = write_beat + 1;
        end
      end

      // present the next response
      if (m_axi_bvalid && m_axi_bready) void'(b_queue.pop_front());
      if (!m_axi_bvalid || m_axi_bready) begin
        m_axi_bvalid <= 1'b0;
        if (b_queue.size() > 0 && active && b_allow && longint'(b_queue[0].ready_cycle) <= cycle) begin
          m_axi_bvalid <= 1'b1;
          m_axi_bresp <= b_queue[0].resp;
        end
      end
    end
  end

endmodule
