// Reference and triangle fetch

module fetch
  import sbvh_pkg::*;
#(
  parameter int INDEX_DEPTH = 48,
  parameter int PENDING_DEPTH = 128,
  parameter int BINNING_WINDOW = 64,
  parameter int MAX_BURSTS = 32,
  parameter int FLAG_DEPTH = 8
) (
  input  logic          clk,
  input  logic          rst,

  // pass control from node_ctrl
  input  logic          fetch_start,
  input  logic          fetch_pass,
  input  desc_t         desc,
  input  grid_t         grid,
  input  decision_t     decision,
  output logic          fetch_done,
  output logic          fetch_error,

  // slot credits
  output logic [23:0]   avail_count,
  input  logic [23:0]   used_count,
  output logic          gathered,
  output logic          gathered_side,
  input  logic          gathered_take,

  // read bursts
  output logic          ar_valid,
  input  logic          ar_ready,
  output logic [39:0]   ar_addr,
  output logic [7:0]    ar_len,

  // read beats
  input  logic          r_valid,
  input  logic [255:0]  r_data,
  input  logic          r_last,
  input  logic [1:0]    r_resp,

  // buffer writes
  output logic          ref_wr_en,
  output logic [8:0]    ref_wr_slot,
  output logic [255:0]  ref_wr_data,
  output logic          vtx_wr_en,
  output logic [8:0]    vtx_wr_slot,
  output logic [287:0]  vtx_wr_data
);

  localparam int INDEX_BITS = $clog2(INDEX_DEPTH + 1);
  localparam int PENDING_BITS = $clog2(PENDING_DEPTH + 1);
  localparam int TAG_BITS = $clog2(MAX_BURSTS + 1);

  // burst kinds in the tag queue
  localparam logic [1:0] TAG_LIST = 2'd0;
  localparam logic [1:0] TAG_PAIR = 2'd1;
  localparam logic [1:0] TAG_LOW  = 2'd2;
  localparam logic [1:0] TAG_HIGH = 2'd3;

  typedef struct packed {
    logic [1:0]  kind;
    logic [2:0]  offset;
    logic [8:0]  slot;
  } tag_t;

  typedef struct packed {
    logic [8:0]  slot;
    logic [31:0] index;
  } gather_t;

  logic                     active;
  logic                     pass;
  logic                     error;
  logic                     pass_clear;

  logic [23:0]              list_next;
  logic [39:0]              list_addr;
  logic [23:0]              list_remaining;
  logic [7:0]               list_page_beats;
  logic [4:0]               list_beats;
  logic [24:0]              slots_ahead;
  logic                     slot_ok;
  logic [INDEX_BITS-1:0]    index_reserved;
  logic                     index_hold;
  logic                     index_ok;
  logic [PENDING_BITS-1:0]  window;
  logic [PENDING_BITS:0]    window_limit;
  logic                     window_ok;
  logic                     list_want;

  logic                     ar_free;
  logic                     tag_room;
  logic                     take_gather;
  logic                     take_list;
  tag_t                     tag_push;
  tag_t                     tag_head;
  logic                     tag_empty;
  logic                     tag_full;
  logic [TAG_BITS-1:0]      tag_count;

  logic                     gather_valid;
  logic [34:0]              gather_beat;
  logic [2:0]               gather_offset;
  logic                     gather_split;
  logic                     gather_second;
  logic [8:0]               gather_slot;
  logic                     gather_consumed;
  logic                     gather_load;
  logic [39:0]              gather_sum;
  logic                     next_valid;
  gather_t                  next_gather;
  logic                     next_load;
  gather_t                  index_head;
  logic                     index_empty;
  logic                     index_full;
  logic [INDEX_BITS-1:0]    index_count;

  logic                     beat_list;
  logic                     beat_low;
  logic                     beat_high;
  logic                     pair_second;
  logic [8:0]               receive_slot;
  logic [255:0]             low_data;
  logic [511:0]             pair_data;
  logic [287:0]             triangle;
  logic                     write_ref;
  logic                     write_vtx;
  logic [8:0]               write_slot;
  logic [287:0]             write_data;

  logic [1:0]               split_axis;
  grid_axis_t               split_grid;
  logic                     class1_valid;
  logic [31:0]              class1_index;
  logic [8:0]               class1_slot;
  fp32_t                    class1_min;
  fp32_t                    class1_max;
  logic signed [41:0]       grid_min;
  logic signed [41:0]       grid_max;
  logic                     class2_valid;
  logic [31:0]              class2_index;
  logic [8:0]               class2_slot;
  logic [28:0]              class2_min;
  logic [28:0]              class2_max;
  logic [12:0]              class2_min_low;
  logic [12:0]              class2_max_low;
  logic [2:0]               class2_entry;
  logic [2:0]               class2_exit;
  logic                     class2_needs;
  logic [15:0]              class2_low;
  logic [15:0]              class2_high;
  logic [15:0]              class2_top;
  logic [16:0]              class2_middle;
  logic                     class2_side;

  logic                     pending_head;
  logic                     pending_side;
  logic                     pending_empty;
  logic                     pending_full;
  logic [PENDING_BITS-1:0]  pending_count;
  logic [PENDING_BITS-1:0]  triangles_ready;
  logic                     avail_step;
  logic                     flag_empty;
  logic                     flag_full;
  logic [$clog2(FLAG_DEPTH + 1)-1:0] flag_count;
  logic                     quiet;
  logic                     finished;

  // clear the queues at each pass start
  // A pass that a read error ended leaves references in the index and
  // pending queues and a gather in its stages. No read is in flight at
  // fetch_start.
  assign pass_clear = rst | fetch_start;

  // size the next list burst
  // A list burst stops at 16 beats, at the end of the list and at 4 KB.
  assign list_remaining = desc.ref_count - list_next;
  assign list_page_beats = 8'd128 - {1'b0, list_addr[11:5]};

  // The second pass of a spatial split reads the list in bursts of 8, so
  // that its index entries, held for every list beat in flight, are taken
  // in smaller steps.
  always_comb begin
    list_beats = (pass && decision.spatial) ? 5'd8 : 5'd16;
    if (list_remaining < 24'(list_beats)) begin
      list_beats = 5'(list_remaining);
    end
    if (list_page_beats < 8'(list_beats)) begin
      list_beats = 5'(list_page_beats);
    end
  end

  // check the credits of a list burst
  // Slots: reference j is read only while j < used_count + 512. Index
  // queue: every list beat in flight holds an entry, because R never
  // waits. Pending queue: every reference between the read and avail_count.
  // Responses return in order, so a list beat also waits behind the
  // gathers issued before it. At a read latency of 40 an entry is held for
  // about 49 + 2 x 48 cycles, and 48 entries just keep R busy. The second
  // pass of an object split gathers nothing, so its list beats hold no
  // entry. A reference of the second pass also waits in the window behind
  // the gathered triangles ahead of it and until setup takes its flag, so
  // that window is larger than the binning pass's.
  assign index_hold = !pass || decision.spatial;
  assign slots_ahead = {1'b0, list_next - used_count} + 25'(list_beats);
  assign slot_ok = (slots_ahead <= 25'(SLOTS));
  assign index_ok = !index_hold
                 || (({1'b0, index_reserved} + (INDEX_BITS+1)'(list_beats)) <= (INDEX_BITS+1)'(INDEX_DEPTH));
  assign window_limit = pass ? (PENDING_BITS+1)'(PENDING_DEPTH) : (PENDING_BITS+1)'(BINNING_WINDOW);
  assign window_ok = (({1'b0, window} + (PENDING_BITS+1)'(list_beats)) <= window_limit);
  assign list_want = active && !error && (list_remaining != '0) && slot_ok && index_ok && window_ok;

  // choose the next burst, gathers first
  assign ar_free = !ar_valid || ar_ready;
  assign tag_room = (tag_count != TAG_BITS'(MAX_BURSTS));
  assign take_gather = ar_free && tag_room && gather_valid && !error;
  assign take_list = ar_free && tag_room && !take_gather && list_want;
  assign gather_consumed = take_gather && (!gather_split || gather_second);

  always_comb begin
    tag_push.offset = gather_offset;
    tag_push.slot = gather_slot;
    if (take_list) begin
      tag_push.kind = TAG_LIST;
    end else if (!gather_split) begin
      tag_push.kind = TAG_PAIR;
    end else if (!gather_second) begin
      tag_push.kind = TAG_LOW;
    end else begin
      tag_push.kind = TAG_HIGH;
    end
  end

  // AR register
  always_ff @(posedge clk) begin
    if (rst) begin
      ar_valid <= 1'b0;
    end else if (ar_free) begin
      ar_valid <= take_gather || take_list;
    end
  end

  always_ff @(posedge clk) begin
    if (take_list) begin
      ar_addr <= list_addr;
      ar_len <= 8'(list_beats - 1'b1);
    end else if (take_gather) begin
      ar_addr <= gather_second ? {gather_beat + 1'b1, 5'd0} : {gather_beat, 5'd0};
      ar_len <= gather_split ? 8'd0 : 8'd1;
    end
  end

  // advance the list
  always_ff @(posedge clk) begin
    if (fetch_start) begin
      list_next <= '0;
      list_addr <= desc.ref_addr;
    end else if (take_list) begin
      list_next <= list_next + 24'(list_beats);
      list_addr <= list_addr + {30'd0, list_beats, 5'd0};
    end
  end

  // tag queue of bursts in flight
  fifo #(
    .WIDTH ($bits(tag_t)),
    .DEPTH (MAX_BURSTS)
  ) u_tag (
    .clk       (clk),
    .rst       (rst),
    .push      (take_gather || take_list),
    .push_data (tag_push),
    .pop       (r_valid && r_last),
    .head      (tag_head),
    .empty     (tag_empty),
    .full      (tag_full),
    .count     (tag_count)
  );

  // take the next index off the queue
  // This register keeps the queue's read multiplexer and the address sum
  // in separate cycles.
  assign next_load = !index_empty && (!next_valid || gather_load);

  always_ff @(posedge clk) begin
    if (pass_clear) begin
      next_valid <= 1'b0;
    end else if (next_load) begin
      next_valid <= 1'b1;
    end else if (gather_load) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      next_gather <= index_head;
    end
  end

  // gather stage
  // Triangle i sits at vtx_base + 36 i. Its two beats become two 1-beat
  // reads when the second beat starts a new 4 KB page.
  assign gather_sum = desc.vtx_base + {3'd0, next_gather.index, 5'd0} + {6'd0, next_gather.index, 2'd0};
  assign gather_load = next_valid && (!gather_valid || gather_consumed) && !error;

  always_ff @(posedge clk) begin
    if (pass_clear) begin
      gather_valid <= 1'b0;
    end else if (gather_load) begin
      gather_valid <= 1'b1;
    end else if (gather_consumed) begin
      gather_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (gather_load) begin
      gather_beat <= gather_sum[39:5];
      gather_offset <= gather_sum[4:2];
      gather_split <= (gather_sum[11:5] == 7'h7f);
      gather_second <= 1'b0;
      gather_slot <= next_gather.slot;
    end else if (take_gather) begin
      gather_second <= 1'b1;
    end
  end

  // index queue
  fifo #(
    .WIDTH ($bits(gather_t)),
    .DEPTH (INDEX_DEPTH)
  ) u_index (
    .clk       (clk),
    .rst       (pass_clear),
    .push      (class2_valid && class2_needs),
    .push_data ({class2_slot, class2_index}),
    .pop       (next_load),
    .head      (index_head),
    .empty     (index_empty),
    .full      (index_full),
    .count     (index_count)
  );

  // count reserved index entries and the slot window
  always_ff @(posedge clk) begin
    if (rst || fetch_start) begin
      index_reserved <= '0;
      window <= '0;
    end else begin
      index_reserved <= index_reserved
                      + ((take_list && index_hold) ? INDEX_BITS'(list_beats) : '0)
                      - INDEX_BITS'(class2_valid && !class2_needs && index_hold)
                      - INDEX_BITS'(next_load);
      window <= window
              + (take_list ? PENDING_BITS'(list_beats) : '0)
              - PENDING_BITS'(avail_step);
    end
  end

  // sort the read beats
  assign beat_list = (tag_head.kind == TAG_LIST);
  assign beat_low = ((tag_head.kind == TAG_PAIR) && !pair_second) || (tag_head.kind == TAG_LOW);
  assign beat_high = ((tag_head.kind == TAG_PAIR) && pair_second) || (tag_head.kind == TAG_HIGH);

  always_ff @(posedge clk) begin
    if (pass_clear) begin
      pair_second <= 1'b0;
    end else if (r_valid && (tag_head.kind == TAG_PAIR)) begin
      pair_second <= !pair_second;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      receive_slot <= '0;
    end else if (r_valid && beat_list) begin
      receive_slot <= receive_slot + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid && beat_low) begin
      low_data <= r_data;
    end
  end

  // align the triangle from the word offset
  assign pair_data = {r_data, low_data};
  assign triangle = 288'(pair_data >> {tag_head.offset, 5'd0});

  // buffer write register
  // The reference and the vertex write share one data register, because
  // a beat is one or the other.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ref <= 1'b0;
      write_vtx <= 1'b0;
    end else begin
      write_ref <= r_valid && beat_list;
      write_vtx <= r_valid && beat_high;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid && beat_list) begin
      write_slot <= receive_slot;
      write_data <= {32'd0, r_data};
    end else if (r_valid && beat_high) begin
      write_slot <= tag_head.slot;
      write_data <= triangle;
    end
  end

  assign ref_wr_en = write_ref;
  assign ref_wr_slot = write_slot;
  assign ref_wr_data = write_data[255:0];
  assign vtx_wr_en = write_vtx;
  assign vtx_wr_slot = write_slot;
  assign vtx_wr_data = write_data;

  // classify list beats on the split axis
  // Only a straddler of a spatial split needs its triangle in pass 1.
  assign split_axis = (decision.axis == 2'd3) ? 2'd0 : decision.axis;

  // hold the grid of the split axis
  // The decision and the grid stay fixed through the pass, so the axis
  // multiplexer is kept out of the cycle of the conversion. The first list
  // beat arrives long after the pass starts.
  always_ff @(posedge clk) begin
    split_grid <= grid[split_axis];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      class1_valid <= 1'b0;
      class2_valid <= 1'b0;
    end else begin
      class1_valid <= r_valid && beat_list;
      class2_valid <= class1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid && beat_list) begin
      class1_index <= r_data[31:0];
      class1_slot <= receive_slot;
      class1_min <= r_data[64 + 32 * split_axis +: 32];
      class1_max <= r_data[160 + 32 * split_axis +: 32];
    end
  end

  fp_to_grid u_grid_min (
    .value    (class1_min),
    .grid     (split_grid),
    .round_up (1'b0),
    .q        (grid_min)
  );

  fp_to_grid u_grid_max (
    .value    (class1_max),
    .grid     (split_grid),
    .round_up (1'b1),
    .q        (grid_max)
  );

  // Register the grid values before the clamp, which would not fit in the
  // cycle of the conversion.
  always_ff @(posedge clk) begin
    if (class1_valid) begin
      class2_index <= class1_index;
      class2_slot <= class1_slot;
      class2_min <= grid_min[41:13];
      class2_max <= grid_max[41:13];
      class2_min_low <= grid_min[12:0];
      class2_max_low <= grid_max[12:0];
    end
  end

  // clamp to the node and take the bins
  assign class2_entry = class2_min[28] ? 3'd0 : ((class2_min[27:3] != '0) ? 3'd7 : class2_min[2:0]);
  assign class2_exit = class2_max[28] ? 3'd0 : ((class2_max[27:3] != '0) ? 3'd7 : class2_max[2:0]);

  assign class2_needs = !pass
                     || (decision.spatial && (class2_entry < decision.plane) && (decision.plane <= class2_exit));

  // find the side of a reference that is not gathered in pass 1
  // The conversion is setup's own, so the bins are those that partition
  // would find in a record: the entry bin for a spatial split, the centroid
  // bin for an object split.
  assign class2_low = class2_min[28] ? 16'd0 : ((class2_min[27:3] != '0) ? 16'hffff : {class2_min[2:0], class2_min_low});
  assign class2_high = class2_max[28] ? 16'd0 : ((class2_max[27:3] != '0) ? 16'hffff : {class2_max[2:0], class2_max_low});
  assign class2_top = (class2_high < class2_low) ? class2_low : class2_high;
  assign class2_middle = {1'b0, class2_low} + {1'b0, class2_top};
  assign class2_side = decision.spatial ? (class2_entry >= decision.plane) : (class2_middle[16:14] >= decision.plane);

  // pending queue in reference order
  fifo #(
    .WIDTH (2),
    .DEPTH (PENDING_DEPTH)
  ) u_pending (
    .clk       (clk),
    .rst       (pass_clear),
    .push      (class2_valid),
    .push_data ({class2_side, class2_needs}),
    .pop       (avail_step),
    .head      ({pending_side, pending_head}),
    .empty     (pending_empty),
    .full      (pending_full),
    .count     (pending_count)
  );

  // count references that are complete
  // Triangles arrive in reference order, so a count of those not yet
  // passed on is enough to release the next reference that needs one.
  assign avail_step = !pending_empty && (!pending_head || (triangles_ready != '0)) && !(pass && flag_full);

  always_ff @(posedge clk) begin
    if (rst || fetch_start) begin
      triangles_ready <= '0;
      avail_count <= '0;
    end else begin
      triangles_ready <= triangles_ready
                       + PENDING_BITS'(r_valid && beat_high)
                       - PENDING_BITS'(avail_step && pending_head);
      avail_count <= avail_count + 24'(avail_step);
    end
  end

  // pass on the gather flag and side of every reference of the second pass
  // Setup takes them in reference order, reads and converts only the
  // references with a triangle, and sends the side of the others.
  fifo #(
    .WIDTH (2),
    .DEPTH (FLAG_DEPTH)
  ) u_flag (
    .clk       (clk),
    .rst       (pass_clear),
    .push      (avail_step && pass),
    .push_data ({pending_side, pending_head}),
    .pop       (gathered_take),
    .head      ({gathered_side, gathered}),
    .empty     (flag_empty),
    .full      (flag_full),
    .count     (flag_count)
  );

  // finish the pass
  // After an error no new read starts, and the pass ends once every
  // burst in flight has returned.
  assign quiet = !ar_valid && tag_empty && !class1_valid && !class2_valid && !write_ref && !write_vtx;
  assign finished = active && quiet
                 && (error || ((list_remaining == '0) && !next_valid && !gather_valid && index_empty && pending_empty));

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      fetch_done <= 1'b0;
    end else begin
      fetch_done <= finished;
      if (fetch_start) begin
        active <= 1'b1;
      end else if (finished) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      pass <= fetch_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || fetch_start) begin
      error <= 1'b0;
    end else if (r_valid && r_resp[1]) begin
      error <= 1'b1;
    end
  end

  assign fetch_error = error;

  // check the credits
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (class2_valid && class2_needs) begin
        assert (!index_full);
      end
      if (class2_valid) begin
        assert (!pending_full);
      end
      if (r_valid) begin
        assert (!tag_empty);
      end
      if (gathered_take) begin
        assert (!flag_empty);
      end
    end
  end

  // The queue counts and unused descriptor fields are not needed here.
  logic unused_inputs;
  assign unused_inputs = ^{tag_full, index_count, pending_count, flag_count, gather_sum[1:0], class2_middle[13:0], desc.tag, desc.right_addr, desc.left_addr,
                           desc.node_max, desc.node_min, decision.status, decision.leaf,
                           decision.left_count, decision.right_count, decision.cost,
                           decision.left_box, decision.right_box, r_resp[0]};

endmodule
