// AXI write engine

module axi_wr
  import sbvh_pkg::*;
#(
  parameter int ELASTIC_DEPTH = 6,
  parameter int MAX_BURSTS = 8
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          por,

  input  logic          part_start,

  // staging segments from partition
  input  logic          seg_valid,
  output logic          seg_ready,
  input  logic          seg_buf,
  input  logic [6:0]    seg_left,
  input  logic [6:0]    seg_right,
  input  logic [39:0]   seg_left_addr,
  input  logic [39:0]   seg_right_addr,
  output logic [1:0]    seg_free,

  // staging reads
  output logic          stg_rd_req,
  output logic          stg_rd_buf,
  output logic [5:0]    stg_rd_index,
  input  logic          stg_rd_gnt,
  input  logic          stg_rd_valid,
  input  logic [255:0]  stg_rd_data,

  output logic          wr_idle,
  output logic          wr_error,

  // AXI write address
  output logic [3:0]    m_axi_awid,
  output logic [39:0]   m_axi_awaddr,
  output logic [7:0]    m_axi_awlen,
  output logic [2:0]    m_axi_awsize,
  output logic [1:0]    m_axi_awburst,
  output logic          m_axi_awlock,
  output logic [3:0]    m_axi_awcache,
  output logic [2:0]    m_axi_awprot,
  output logic [3:0]    m_axi_awqos,
  output logic          m_axi_awvalid,
  input  logic          m_axi_awready,

  // AXI write data
  output logic [255:0]  m_axi_wdata,
  output logic [31:0]   m_axi_wstrb,
  output logic          m_axi_wlast,
  output logic          m_axi_wvalid,
  input  logic          m_axi_wready,

  // AXI write response
  input  logic [3:0]    m_axi_bid,
  input  logic [1:0]    m_axi_bresp,
  input  logic          m_axi_bvalid,
  output logic          m_axi_bready
);

  localparam int BURST_BITS = $clog2(MAX_BURSTS + 1);
  localparam int ELASTIC_BITS = $clog2(ELASTIC_DEPTH + 1);

  logic                     draining;
  logic                     flushing;
  logic                     seg_fire;

  logic                     read_run;
  logic                     read_buf;
  logic [6:0]               read_left;
  logic [6:0]               read_right;
  logic [5:0]               read_index;
  logic                     read_busy;
  logic                     read_last;
  logic [1:0]               read_flight;
  logic                     read_credit;
  logic [ELASTIC_BITS-1:0]  elastic_count;
  logic                     elastic_empty;
  logic                     elastic_full;
  logic [255:0]             elastic_head;
  logic                     elastic_pop;

  logic                     burst_run;
  logic [39:0]              burst_addr;
  logic [39:0]              burst_right_addr;
  logic [6:0]               burst_left;
  logic [6:0]               burst_right;
  logic                     burst_busy;
  logic [6:0]               burst_remaining;
  logic [7:0]               page_beats;
  logic [4:0]               burst_beats;
  logic                     aw_in_ready;
  logic                     aw_fire;
  logic                     aw_loaded;
  logic                     aw_presented;
  logic [BURST_BITS-1:0]    b_count;
  logic                     b_room;

  logic                     wlen_empty;
  logic                     wlen_full;
  logic [3:0]               wlen_head;
  logic [BURST_BITS-1:0]    wlen_count;
  logic [3:0]               w_beat;
  logic                     w_load;
  logic                     w_next;
  logic                     w_next_last;

  logic                     b_pin_valid;
  logic                     b_pin_error;
  logic                     b_done;
  logic                     b_done_error;
  logic                     bready_q;

  // fixed AXI fields
  assign m_axi_awid = 4'd0;
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awlock = 1'b0;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot = 3'd0;
  assign m_axi_awqos = 4'd0;

  // Writes all answer on ID 0, so bid carries nothing. OKAY and EXOKAY
  // are both success.
  logic unused_inputs;
  assign unused_inputs = ^{m_axi_bid, m_axi_bresp[0], wlen_count};

  // take a segment when both walkers are done
  assign flushing = rst || draining;
  assign seg_ready = !read_busy && !burst_busy && !flushing;
  assign seg_fire = seg_valid && seg_ready;

  // walk the segment for staging reads
  // Left children run up from entry 0 and right children down from 63.
  assign read_busy = (read_left != '0) || (read_right != '0);
  assign read_credit = ((ELASTIC_BITS+1)'(read_flight) + (ELASTIC_BITS+1)'(elastic_count)) < (ELASTIC_BITS+1)'(ELASTIC_DEPTH);
  assign stg_rd_req = read_busy && read_credit;
  assign stg_rd_buf = read_buf;
  assign stg_rd_index = read_index;
  assign read_last = read_run ? (read_right == 7'd1) : ((read_left == 7'd1) && (read_right == '0));

  always_ff @(posedge clk) begin
    if (rst) begin
      read_left <= '0;
      read_right <= '0;
      seg_free <= '0;
    end else begin
      seg_free <= '0;
      if (seg_fire) begin
        read_left <= seg_left;
        read_right <= seg_right;
        read_run <= (seg_left == '0);
        read_index <= (seg_left == '0) ? 6'd63 : 6'd0;
        read_buf <= seg_buf;
        if ((seg_left == '0) && (seg_right == '0)) begin
          seg_free[seg_buf] <= 1'b1;
        end
      end else if (stg_rd_gnt) begin
        if (read_last) begin
          seg_free[read_buf] <= 1'b1;
        end
        if (read_run) begin
          read_right <= read_right - 1'b1;
          read_index <= read_index - 1'b1;
        end else if (read_left == 7'd1) begin
          read_left <= '0;
          read_run <= 1'b1;
          read_index <= 6'd63;
        end else begin
          read_left <= read_left - 1'b1;
          read_index <= read_index + 1'b1;
        end
      end
    end
  end

  // count staging reads in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      read_flight <= '0;
    end else begin
      read_flight <= read_flight + 2'(stg_rd_gnt) - 2'(stg_rd_valid);
    end
  end

  // W elastic buffer
  fifo #(
    .WIDTH (256),
    .DEPTH (ELASTIC_DEPTH)
  ) u_elastic (
    .clk       (clk),
    .rst       (rst),
    .push      (stg_rd_valid),
    .push_data (stg_rd_data),
    .pop       (elastic_pop),
    .head      (elastic_head),
    .empty     (elastic_empty),
    .full      (elastic_full),
    .count     (elastic_count)
  );

  // walk the segment for bursts
  // A burst takes up to 16 beats of the current list and stops at the
  // next 4 KB boundary.
  assign burst_busy = (burst_left != '0) || (burst_right != '0);
  assign burst_remaining = burst_run ? burst_right : burst_left;
  assign page_beats = 8'd128 - {1'b0, burst_addr[11:5]};

  always_comb begin
    burst_beats = 5'd16;
    if (burst_remaining < 7'(burst_beats)) begin
      burst_beats = 5'(burst_remaining);
    end
    if (page_beats < 8'(burst_beats)) begin
      burst_beats = 5'(page_beats);
    end
  end

  assign aw_fire = burst_busy && aw_in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_left <= '0;
      burst_right <= '0;
    end else if (seg_fire) begin
      burst_left <= seg_left;
      burst_right <= seg_right;
      burst_run <= (seg_left == '0);
      burst_addr <= (seg_left == '0) ? seg_right_addr : seg_left_addr;
      burst_right_addr <= seg_right_addr;
    end else if (aw_fire) begin
      if (burst_run) begin
        burst_right <= burst_right - 7'(burst_beats);
        burst_addr <= burst_addr + {30'd0, burst_beats, 5'd0};
      end else if (burst_left == 7'(burst_beats)) begin
        burst_left <= '0;
        burst_run <= 1'b1;
        burst_addr <= burst_right_addr;
      end else begin
        burst_left <= burst_left - 7'(burst_beats);
        burst_addr <= burst_addr + {30'd0, burst_beats, 5'd0};
      end
    end
  end

  // AW hold and pin registers
  assign b_room = (({1'b0, b_count} + (BURST_BITS+1)'(aw_presented)) < (BURST_BITS+1)'(MAX_BURSTS));

  send_buffer #(
    .WIDTH (48)
  ) u_aw (
    .clk       (clk),
    .por       (por),
    .block     (flushing),
    .allow     (b_room),
    .in_valid  (burst_busy),
    .in_ready  (aw_in_ready),
    .in_data   ({3'd0, burst_beats - 1'b1, burst_addr}),
    .out_valid (m_axi_awvalid),
    .out_ready (m_axi_awready),
    .out_data  ({m_axi_awlen, m_axi_awaddr}),
    .loaded    (aw_loaded)
  );

  // note the burst presented in the last cycle
  // Counting one cycle after the load keeps awready out of the counters.
  always_ff @(posedge clk) begin
    if (por) begin
      aw_presented <= 1'b0;
    end else begin
      aw_presented <= aw_loaded;
    end
  end

  // lengths of presented bursts still owed W beats
  // This queue and the W register survive builder reset, so a burst whose
  // AW has been presented is always finished.
  fifo #(
    .WIDTH (4),
    .DEPTH (MAX_BURSTS)
  ) u_wlen (
    .clk       (clk),
    .rst       (por),
    .push      (aw_presented),
    .push_data (m_axi_awlen[3:0]),
    .pop       (w_load && w_next && w_next_last),
    .head      (wlen_head),
    .empty     (wlen_empty),
    .full      (wlen_full),
    .count     (wlen_count)
  );

  // W output register
  // wready only enables this register. While flushing, the remaining
  // beats of every presented burst go out with wstrb 0.
  assign w_load = m_axi_wready || !m_axi_wvalid;
  assign w_next = !wlen_empty && (flushing || !elastic_empty);
  assign w_next_last = (w_beat == wlen_head);
  assign elastic_pop = w_load && w_next && !flushing;

  always_ff @(posedge clk) begin
    if (por) begin
      m_axi_wvalid <= 1'b0;
      w_beat <= '0;
    end else if (w_load) begin
      m_axi_wvalid <= w_next;
      if (w_next) begin
        w_beat <= w_next_last ? 4'd0 : w_beat + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_load) begin
      m_axi_wdata <= elastic_head;
      m_axi_wlast <= w_next && w_next_last;
      m_axi_wstrb <= {32{!flushing}};
    end
  end

  // B pin flops, response stage and outstanding bursts
  // A response is counted one stage after the pin flop, as R beats pass the
  // skid head, so that a B drain ends exactly as long after its last beat
  // as an R drain does.
  always_ff @(posedge clk) begin
    if (por) begin
      b_pin_valid <= 1'b0;
      b_done <= 1'b0;
      bready_q <= 1'b0;
      b_count <= '0;
    end else begin
      b_pin_valid <= m_axi_bvalid && bready_q;
      b_done <= b_pin_valid;
      bready_q <= 1'b1;
      b_count <= b_count
               + BURST_BITS'(aw_presented)
               - BURST_BITS'(b_done && (b_count != '0));
    end
  end

  always_ff @(posedge clk) begin
    b_pin_error <= m_axi_bresp[1];
    b_done_error <= b_pin_error;
  end

  assign m_axi_bready = bready_q;

  // sticky write error
  always_ff @(posedge clk) begin
    if (rst || part_start) begin
      wr_error <= 1'b0;
    end else if (b_done && b_done_error && !draining) begin
      wr_error <= 1'b1;
    end
  end

  // idle and drain
  assign wr_idle = !read_busy && !burst_busy && (read_flight == '0) && elastic_empty
                && !m_axi_awvalid && !aw_presented && wlen_empty && !m_axi_wvalid && (b_count == '0);

  always_ff @(posedge clk) begin
    if (por || rst) begin
      draining <= 1'b1;
    end else if (wr_idle) begin
      draining <= 1'b0;
    end
  end

  // check the credits
  always_ff @(posedge clk) begin
    if (!rst && stg_rd_valid) begin
      assert (!elastic_full);
    end
    if (!por && aw_presented) begin
      assert (!wlen_full);
    end
  end

endmodule
