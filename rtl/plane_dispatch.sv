// Plane dispatcher

module plane_dispatch
  import sbvh_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  plane_valid,
  output logic                  plane_ready,
  input  plane_rec_t            plane_rec,

  output logic [LANES-1:0]      lane_valid,
  output lane_in_t [LANES-1:0]  lane_in,

  output logic                  dispatch_idle
);

  // The pointers wrap, so both depths must be powers of two.
  localparam int QUEUE_BITS = $clog2(QUEUE_PLANES);
  localparam int STORE_BITS = $clog2(STORE_REFS);

  // one queued plane
  typedef struct packed {
    logic [STORE_BITS-1:0] store;
    logic [1:0]            axis;
    logic [2:0]            plane;
    logic [2:0]            entry_bin;
    logic [2:0]            exit_bin;
    logic                  low_cut;
    logic                  high_cut;
  } queued_t;

  queued_t                queue [QUEUE_PLANES];
  logic [QUEUE_BITS-1:0]  write_pointer;
  logic [QUEUE_BITS-1:0]  read_pointer;
  logic [QUEUE_BITS:0]    count;
  logic [QUEUE_BITS:0]    issued;
  logic [QUEUE_BITS:0]    space;
  logic [2:0]             planes;
  logic                   take;

  tri_rec_t               store [STORE_REFS];
  logic [STORE_REFS-1:0]  last_taken;
  logic [STORE_BITS-1:0]  store_head;
  logic [STORE_BITS-1:0]  store_tail;
  logic [STORE_BITS:0]    store_count;
  logic [STORE_BITS-1:0]  current_store;
  logic [STORE_BITS-1:0]  record_store;
  logic                   store_free;
  logic                   store_room;
  queued_t                front;

  // planes handed out this cycle
  assign issued = (count > (QUEUE_BITS + 1)'(LANES)) ? (QUEUE_BITS + 1)'(LANES) : count;

  // free the oldest reference once its last record is in and its planes are gone
  assign front = queue[read_pointer];
  assign store_free = (store_count != '0) & last_taken[store_head]
                    & ((count == '0) | (front.store != store_head));

  // accept a record when its planes and its triangle fit
  assign planes = plane_rec.exit_bin - plane_rec.entry_bin;
  assign space = (QUEUE_BITS + 1)'(QUEUE_PLANES) - count + issued;
  // The room comes from the registered count alone, so that plane_ready does
  // not wait for the queue read behind store_free.
  assign store_room = (store_count != (STORE_BITS + 1)'(STORE_REFS));
  assign plane_ready = ({{(QUEUE_BITS - 2){1'b0}}, planes} <= space) & (store_room | ~plane_rec.new_ref);
  assign take = plane_valid & plane_ready;
  assign record_store = plane_rec.new_ref ? store_tail : current_store;

  // triangle store
  always_ff @(posedge clk) begin
    if (rst) begin
      store_head <= '0;
      store_tail <= '0;
      store_count <= '0;
      current_store <= '0;
      last_taken <= '0;
    end else begin
      if (take && plane_rec.new_ref) begin
        store_tail <= store_tail + 1'b1;
        current_store <= store_tail;
      end
      if (store_free) begin
        store_head <= store_head + 1'b1;
      end
      if (take && plane_rec.new_ref && !store_free) begin
        store_count <= store_count + 1'b1;
      end else if (store_free && !(take && plane_rec.new_ref)) begin
        store_count <= store_count - 1'b1;
      end
      for (int s = 0; s < STORE_REFS; s++) begin
        if (take && plane_rec.new_ref && store_tail == STORE_BITS'(s)) begin
          last_taken[s] <= 1'b0;
        end
      end
      if (take && plane_rec.axis == 2'd2) begin
        last_taken[record_store] <= 1'b1;
      end
    end
  end

  // Each store entry and each queue slot has its own clock gate in place of
  // a load multiplexer on every bit.
  for (genvar s = 0; s < STORE_REFS; s++) begin : g_store
    logic store_clk;

    clock_gate u_store_gate (
      .clk         (clk),
      .enable      ((take & plane_rec.new_ref & (store_tail == STORE_BITS'(s))) | rst),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    tri_rec_t entry;

    always_ff @(posedge store_clk) begin
      entry <= plane_rec.triangle;
    end

    assign store[s] = entry;
  end

  // plane queue
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (take) begin
        write_pointer <= write_pointer + QUEUE_BITS'(planes);
      end
      read_pointer <= read_pointer + QUEUE_BITS'(issued);
      count <= count + (take ? (QUEUE_BITS + 1)'(planes) : '0) - issued;
    end
  end

  // write the record's planes, entry + 1 up to exit
  for (genvar s = 0; s < QUEUE_PLANES; s++) begin : g_queue
    logic [QUEUE_BITS-1:0] offset;
    logic                  queue_clk;
    queued_t               slot;

    assign offset = QUEUE_BITS'(s) - write_pointer;

    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      ((take & ({1'b0, offset} < (QUEUE_BITS + 1)'(planes))) | rst),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      slot.store <= record_store;
      slot.axis <= plane_rec.axis;
      slot.plane <= plane_rec.entry_bin + 3'd1 + offset[2:0];
      slot.entry_bin <= plane_rec.entry_bin;
      slot.exit_bin <= plane_rec.exit_bin;
      slot.low_cut <= plane_rec.low_cut;
      slot.high_cut <= plane_rec.high_cut;
    end

    assign queue[s] = slot;
  end

  // hand the oldest planes to the lanes, lane 0 first
  // The plane registers load every cycle and are read only under lane_valid.
  // They hold still while the queue does, so an idle queue does not toggle
  // the lanes.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        lane_valid[i] <= (QUEUE_BITS + 1)'(i) < count;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      queued_t entry;
      entry = queue[read_pointer + QUEUE_BITS'(i)];
      lane_in[i].axis <= entry.axis;
      lane_in[i].plane <= entry.plane;
      lane_in[i].entry_bin <= entry.entry_bin;
      lane_in[i].exit_bin <= entry.exit_bin;
      lane_in[i].low_cut <= entry.low_cut;
      lane_in[i].high_cut <= entry.high_cut;
      lane_in[i].triangle <= store[entry.store];
    end
  end

  assign dispatch_idle = (count == '0) & ~|lane_valid;

endmodule
