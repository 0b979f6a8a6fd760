// Reference setup

module setup
  import sbvh_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // node
  input  fp32_t [2:0]   node_min,
  input  fp32_t [2:0]   node_max,
  input  logic [23:0]   ref_count,
  input  logic          grid_start,
  output logic          grid_done,
  output grid_t         grid,
  input  logic          pass_start,
  input  logic          pass,
  input  logic          pass_abort,
  input  logic [1:0]    split_axis,

  // slot credits
  input  logic [23:0]   avail_count,
  output logic [23:0]   used_count,
  input  logic          gathered,
  input  logic          gathered_side,
  output logic          gathered_take,

  // reference buffer reader
  output logic          ref_rd_req,
  output logic [8:0]    ref_rd_slot,
  input  logic          ref_rd_gnt,
  input  logic          ref_rd_data_valid,
  input  logic [255:0]  ref_rd_data,

  // vertex buffer reader
  output logic          vtx_rd_req,
  output logic [8:0]    vtx_rd_slot,
  input  logic          vtx_rd_gnt,
  input  logic          vtx_rd_data_valid,
  input  logic [287:0]  vtx_rd_data,

  // reference-axis records
  output logic          bin_valid,
  output bin_rec_t      bin_rec,
  output logic          plane_valid,
  input  logic          plane_ready,
  output plane_rec_t    plane_rec,
  output logic          setup_done,

  // reference records into the vertex buffer
  output logic          rec_wr_req,
  output logic [8:0]    rec_wr_slot,
  output logic [195:0]  rec_wr_data,
  input  logic          rec_wr_gnt,
  output logic [23:0]   record_count,

  // reference records straight to partition in the second pass
  output logic          pass_rec_valid,
  output logic [195:0]  pass_rec,
  input  logic [23:0]   pass_rec_taken
);

  localparam int RECORDS = 4;
  localparam int RAW_REFS = 4;
  localparam int PASS_CREDITS = 4;

  localparam logic signed [41:0] GRID_TOP = 42'sd65535;
  localparam logic signed [41:0] VERTEX_LOW = -42'sd131072;
  localparam logic signed [41:0] VERTEX_HIGH = 42'sd131071;

  // one converted axis of a reference
  typedef struct packed {
    logic [2:0]    entry_bin;
    logic [2:0]    exit_bin;
    logic [2:0]    centroid_bin;
    cell_t         lo;
    cell_t         hi;
    logic          low_cut;
    logic          high_cut;
    logic          wide;
    vcell_t [2:0]  vertex;
  } axis_rec_t;

  // reference record as partition reads it from the vertex buffer
  typedef struct packed {
    logic [2:0][2:0]   exit_bin;
    logic [2:0][2:0]   entry_bin;
    logic [2:0][2:0]   centroid_bin;
    cbox_t             ref_box;
    logic              wide;
    vcell_t [2:0][2:0] vertex;
  } ref_rec_t;

  // converter outputs of one value
  typedef struct packed {
    logic          negative;
    logic          big;
    logic [41:0]   whole;
    logic          increment;
  } scaled_t;

  logic                 running;
  logic [23:0]          total;
  logic                 second_pass;
  logic                 keep_records;
  logic [1:0]           part_axis;
  logic                 clear;

  // buffered reads, four references and two triangles deep
  fp32_t [5:0]          raw_bounds [RAW_REFS];
  fp32_t [8:0]          raw_vertex [2];
  logic [RAW_REFS-1:0]  ref_reserved;
  logic [RAW_REFS-1:0]  ref_full;
  logic [1:0]           vtx_reserved;
  logic [1:0]           vtx_full;
  logic [RAW_REFS-1:0]  needs;
  logic [RAW_REFS-1:0]  needs_next;
  logic [RAW_REFS-1:0]  side;
  logic [RAW_REFS-1:0]  side_next;
  logic [1:0]           ref_req_entry;
  logic [1:0]           ref_return_q1;
  logic [1:0]           ref_return_q2;
  logic                 ref_step;
  logic                 pass_step;
  logic                 vtx_return_q1;
  logic                 vtx_return_q2;
  logic                 vtx_alloc;
  logic                 vtx_alloc_next;
  logic                 vtx_conv;
  logic [23:0]          ref_index;
  logic [23:0]          vtx_index;
  logic                 ref_granted;
  logic                 vtx_granted;
  logic                 vtx_skip;
  logic                 vtx_step;
  logic [23:0]          ref_index_next;
  logic [23:0]          vtx_index_next;
  logic [RAW_REFS-1:0]  release_ref;
  logic [1:0]           release_vtx;
  logic [RAW_REFS-1:0]  ref_reserved_next;
  logic [RAW_REFS-1:0]  ref_full_next;
  logic [RAW_REFS-1:0]  ref_filled;
  logic [1:0]           ref_entry_next;
  logic                 ref_room;
  logic [1:0]           vtx_filled;
  logic [1:0]           vtx_reserved_next;
  logic [1:0]           vtx_full_next;
  logic                 vtx_wanted;
  logic                 vtx_in_order;

  // conversion, one axis a cycle
  logic                 conv_valid;
  logic                 conv_grid;
  logic                 conv_short;
  logic                 conv_last;
  logic [1:0]           conv_axis;
  logic [1:0]           conv_raw;
  logic                 conv_vtx;
  logic [1:0]           conv_slot;
  logic [1:0]           next_raw;
  logic                 conv_start;
  logic [1:0]           record_tail;
  logic [1:0]           record_head;
  logic [1:0]           record_last;
  logic                 record_room;
  scaled_t [4:0]        scaled_next;
  fp32_t [4:0]          conv_value;

  logic                 valid_s1;
  logic                 grid_s1;
  logic                 last_s1;
  logic [1:0]           axis_s1;
  logic [1:0]           slot_s1;
  scaled_t [4:0]        scaled_s1;
  logic signed [41:0]   q_next [5];

  logic                 valid_s2;
  logic                 last_s2;
  logic [1:0]           axis_s2;
  logic [1:0]           slot_s2;
  logic [15:0]          low_s2;
  logic [15:0]          high_s2;
  logic signed [17:0]   vertex_s2 [3];
  logic [2:0]           outside_s2;
  logic [15:0]          bound_clamped [2];
  logic signed [17:0]   vertex_clamped [3];
  logic [2:0]           outside;
  axis_rec_t            axis_next;

  // converted references waiting to be sent and written
  axis_rec_t [2:0]      record [RECORDS];
  logic [RECORDS-1:0]   held;
  logic [RECORDS-1:0]   converted;
  logic [RECORDS-1:0]   complete;
  logic [RECORDS-1:0]   unwritten;
  logic [1:0]           emit_axis;
  logic [23:0]          emitted;
  logic                 take;
  logic                 last_take;
  axis_rec_t            emit_rec;
  logic [1:0]           write_head;
  logic                 write_done;
  logic                 last_write;
  ref_rec_t             write_rec;
  logic [RECORDS-1:0]   completing;
  logic [RECORDS-1:0]   side_only;
  logic [RECORDS-1:0]   record_side;
  logic [23:0]          pass_taken_q;
  logic                 push_credit;
  logic                 push_ready;
  logic                 push;
  axis_rec_t [2:0]      push_axis;
  ref_rec_t             push_rec;

  // node grid, from the converters while no pass runs
  grid_calc u_grid (
    .clk         (clk),
    .rst         (rst),
    .start       (grid_start),
    .node_min    (node_min),
    .node_max    (node_max),
    .value_valid (valid_s1 & grid_s1),
    .value_axis  (axis_s1),
    .low_value   (q_next[0]),
    .high_value  (q_next[1]),
    .done        (grid_done),
    .grid        (grid)
  );

  // follow the pass
  // The binning pass sends reference-axis records and, for a node that
  // fits the buffers, writes reference records. The second pass of a large
  // node only writes reference records.
  assign clear = rst | pass_start | pass_abort;
  assign take = plane_valid & plane_ready;
  assign last_take = take & (emit_axis == 2'd2) & (emitted + 24'd1 == total);
  assign write_done = second_pass ? push : (rec_wr_req & rec_wr_gnt);
  assign last_write = write_done & (record_count + 24'd1 == total);

  always_ff @(posedge clk) begin
    if (rst || pass_abort) begin
      running <= 1'b0;
      setup_done <= 1'b0;
      total <= '0;
    end else if (pass_start) begin
      running <= (ref_count != 24'd0);
      setup_done <= ~pass & (ref_count == 24'd0);
      total <= ref_count;
    end else if (second_pass ? last_write : last_take) begin
      running <= 1'b0;
      setup_done <= ~second_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      second_pass <= pass;
      keep_records <= pass | (ref_count <= 24'(SLOTS));
      part_axis <= split_axis;
    end
  end

  // reads of the next references, while a raw entry is free
  // In the second pass only a straddler of a spatial split has its
  // triangle in the buffer, and only such a reference is read and
  // converted. Fetch passes its flag and, for the others, the side of the
  // split that its own conversion found. Each reference takes a raw entry
  // in order, and one without a triangle fills it at once with no read.
  assign ref_granted = ref_rd_req & ref_rd_gnt;
  assign vtx_granted = vtx_rd_req & vtx_rd_gnt;
  assign vtx_step = vtx_granted | vtx_skip;
  assign pass_step = second_pass & running & (ref_index < total) & (ref_index < avail_count)
                   & ~ref_reserved[ref_index[1:0]] & (~ref_rd_req | ref_rd_gnt);
  assign ref_step = second_pass ? pass_step : ref_granted;
  assign ref_index_next = ref_index + {23'd0, ref_step};
  assign vtx_index_next = vtx_index + {23'd0, vtx_step};
  assign gathered_take = pass_step;

  for (genvar e = 0; e < RAW_REFS; e++) begin : g_ref_state
    logic taken;
    assign taken = ref_step & (ref_index[1:0] == 2'(e));
    assign release_ref[e] = conv_start & (next_raw == 2'(e));
    assign needs_next[e] = ~second_pass | (taken ? gathered : needs[e]);
    assign side_next[e] = taken ? gathered_side : side[e];
    assign ref_reserved_next[e] = (ref_reserved[e] | taken) & ~release_ref[e];
    assign ref_filled[e] = ref_full[e] | (ref_rd_data_valid & (ref_return_q2 == 2'(e)));
    assign ref_full_next[e] = (ref_filled[e] | (pass_step & taken & ~gathered)) & ~release_ref[e];
  end

  // Only a reference with a triangle takes a vertex entry, so a reference
  // without one in the second pass does not hold back the next triangle.
  assign vtx_alloc_next = vtx_alloc ^ vtx_granted;

  for (genvar e = 0; e < 2; e++) begin : g_vertex_state
    assign release_vtx[e] = conv_start & needs[next_raw] & (vtx_conv == e[0]);
    assign vtx_reserved_next[e] = (vtx_reserved[e] | (vtx_granted & (vtx_alloc == e[0]))) & ~release_vtx[e];
    assign vtx_filled[e] = vtx_full[e] | (vtx_rd_data_valid & (vtx_return_q2 == e[0]));
    assign vtx_full_next[e] = vtx_filled[e] & ~release_vtx[e];
  end

  // The binning pass reads two references ahead of the conversion, which its
  // rate needs, and the second pass four.
  assign ref_entry_next = ref_index_next[1:0];
  assign ref_room = ~ref_reserved_next[ref_entry_next] & (second_pass | ~ref_reserved_next[ref_entry_next ^ 2'd2]);

  // In the second pass a vertex read follows the step of its reference,
  // which takes the flag.
  assign vtx_in_order = ~second_pass | (vtx_index_next < ref_index_next);
  assign vtx_wanted = running & (vtx_index_next < total) & (vtx_index_next < avail_count) & vtx_in_order;

  // The request waits one cycle after the pass starts, so that the slot
  // count of the previous pass is never used.
  always_ff @(posedge clk) begin
    if (clear) begin
      ref_index <= '0;
      vtx_index <= '0;
      ref_rd_req <= 1'b0;
      vtx_rd_req <= 1'b0;
      vtx_skip <= 1'b0;
      ref_rd_slot <= '0;
      vtx_rd_slot <= '0;
      ref_reserved <= '0;
      vtx_reserved <= '0;
      vtx_alloc <= 1'b0;
      ref_full <= '0;
      vtx_full <= '0;
      needs <= '0;
      side <= '0;
      ref_req_entry <= 2'd0;
    end else begin
      ref_index <= ref_index_next;
      vtx_index <= vtx_index_next;
      if (second_pass) begin
        ref_rd_req <= (ref_rd_req & ~ref_rd_gnt) | (pass_step & gathered);
        if (pass_step) begin
          ref_rd_slot <= ref_index[8:0];
          ref_req_entry <= ref_index[1:0];
        end
      end else begin
        ref_rd_req <= running & (ref_index_next < total) & (ref_index_next < avail_count) & ref_room;
        ref_rd_slot <= ref_index_next[8:0];
        ref_req_entry <= ref_entry_next;
      end
      vtx_rd_req <= vtx_wanted & needs_next[vtx_index_next[1:0]] & ~vtx_reserved_next[vtx_alloc_next];
      vtx_skip <= vtx_wanted & ~needs_next[vtx_index_next[1:0]];
      vtx_rd_slot <= vtx_index_next[8:0];
      ref_reserved <= ref_reserved_next;
      vtx_reserved <= vtx_reserved_next;
      vtx_alloc <= vtx_alloc_next;
      ref_full <= ref_full_next;
      vtx_full <= vtx_full_next;
      needs <= needs_next;
      side <= side_next;
    end
  end

  // follow reads to their raw entries
  always_ff @(posedge clk) begin
    ref_return_q1 <= ref_req_entry;
    ref_return_q2 <= ref_return_q1;
    vtx_return_q1 <= vtx_alloc;
    vtx_return_q2 <= vtx_return_q1;
  end

  // capture returned reads, or the node bounds for the grid
  // Each raw entry has its own clock gate in place of a load multiplexer.
  for (genvar e = 0; e < RAW_REFS; e++) begin : g_raw_bounds
    logic         bounds_clk;
    fp32_t [5:0]  bounds;

    clock_gate u_bounds_gate (
      .clk         (clk),
      .enable      ((ref_rd_data_valid & (ref_return_q2 == 2'(e))) | (grid_start & (e == 0)) | rst),
      .test_enable (scan_en),
      .gated_clk   (bounds_clk)
    );

    always_ff @(posedge bounds_clk) begin
      if (grid_start) begin
        bounds <= {node_max, node_min};
      end else begin
        bounds <= ref_rd_data[255:64];
      end
    end

    assign raw_bounds[e] = bounds;
  end

  for (genvar e = 0; e < 2; e++) begin : g_raw_vertex
    logic         vertex_clk;
    fp32_t [8:0]  vertex;

    clock_gate u_vertex_gate (
      .clk         (clk),
      .enable      ((vtx_rd_data_valid & (vtx_return_q2 == e[0])) | rst),
      .test_enable (scan_en),
      .gated_clk   (vertex_clk)
    );

    always_ff @(posedge vertex_clk) begin
      vertex <= vtx_rd_data;
    end

    assign raw_vertex[e] = vertex;
  end

  // start a reference once both reads are in and a record entry is free
  // The room comes from registered flags alone, to keep plane_ready off
  // this path. A reference of the second pass without its triangle passes
  // the converter in one cycle on no data, and its record carries only its
  // side.
  assign record_room = ~held[record_tail];
  assign conv_last = conv_short | (conv_axis == 2'd2);
  assign conv_start = running & (~conv_valid | conv_last) & ref_filled[next_raw]
                    & (~needs[next_raw] | vtx_filled[vtx_conv]) & record_room;
  assign record_last = second_pass ? 2'(RECORDS - 1) : 2'(RECORDS - 2);

  always_ff @(posedge clk) begin
    if (clear) begin
      conv_valid <= 1'b0;
      conv_grid <= 1'b0;
      conv_short <= 1'b0;
      conv_axis <= 2'd0;
      conv_raw <= 2'd0;
      conv_vtx <= 1'b0;
      conv_slot <= 2'd0;
      next_raw <= 2'd0;
      vtx_conv <= 1'b0;
      record_tail <= 2'd0;
      used_count <= '0;
    end else if (grid_start) begin
      conv_valid <= 1'b1;
      conv_grid <= 1'b1;
      conv_short <= 1'b0;
      conv_axis <= 2'd0;
      conv_raw <= 2'd0;
    end else if (conv_start) begin
      conv_valid <= 1'b1;
      conv_grid <= 1'b0;
      conv_short <= second_pass & ~needs[next_raw];
      conv_axis <= (second_pass & ~needs[next_raw]) ? part_axis : 2'd0;
      conv_raw <= next_raw;
      conv_vtx <= vtx_conv;
      conv_slot <= record_tail;
      next_raw <= next_raw + 2'd1;
      vtx_conv <= vtx_conv ^ needs[next_raw];
      record_tail <= (record_tail == record_last) ? 2'd0 : record_tail + 2'd1;
      used_count <= used_count + 24'd1;
    end else if (conv_valid) begin
      conv_valid <= ~conv_last;
      conv_grid <= conv_grid & ~conv_last;
      conv_axis <= conv_axis + 2'd1;
    end
  end

  // scale the five values of one axis
  assign conv_value[0] = raw_bounds[conv_raw][conv_axis];
  assign conv_value[1] = raw_bounds[conv_raw][3 + conv_axis];
  assign conv_value[2] = raw_vertex[conv_vtx][conv_axis];
  assign conv_value[3] = raw_vertex[conv_vtx][3 + conv_axis];
  assign conv_value[4] = raw_vertex[conv_vtx][6 + conv_axis];

  for (genvar c = 0; c < 5; c++) begin : g_scale
    grid_scale u_scale (
      .value     (conv_value[c]),
      .exponent  (grid[conv_axis].exponent),
      .round_up  (c == 1),
      .negative  (scaled_next[c].negative),
      .big       (scaled_next[c].big),
      .whole     (scaled_next[c].whole),
      .increment (scaled_next[c].increment)
    );
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      valid_s1 <= 1'b0;
    end else begin
      valid_s1 <= conv_valid;
    end
  end

  // Data registers load every cycle and are read only under their valid.
  always_ff @(posedge clk) begin
    grid_s1 <= conv_grid;
    last_s1 <= conv_last;
    axis_s1 <= conv_axis;
    slot_s1 <= conv_slot;
    scaled_s1 <= scaled_next;
  end

  // subtract the origin
  for (genvar c = 0; c < 5; c++) begin : g_offset
    grid_offset u_offset (
      .negative  (scaled_s1[c].negative),
      .big       (scaled_s1[c].big),
      .whole     (scaled_s1[c].whole),
      .increment (scaled_s1[c].increment),
      .origin    (grid[axis_s1].origin),
      .q         (q_next[c])
    );
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      valid_s2 <= 1'b0;
    end else begin
      valid_s2 <= valid_s1 & ~grid_s1;
    end
  end

  // clamp the bounds into the grid and the vertices to one extent around it
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (q_next[i] < 42'sd0) begin
        bound_clamped[i] = 16'd0;
      end else if (q_next[i] > GRID_TOP) begin
        bound_clamped[i] = 16'hffff;
      end else begin
        bound_clamped[i] = q_next[i][15:0];
      end
    end
    for (int v = 0; v < 3; v++) begin
      outside[v] = (q_next[2 + v] < VERTEX_LOW) | (q_next[2 + v] > VERTEX_HIGH);
      if (q_next[2 + v] < VERTEX_LOW) begin
        vertex_clamped[v] = VERTEX_LOW[17:0];
      end else if (q_next[2 + v] > VERTEX_HIGH) begin
        vertex_clamped[v] = VERTEX_HIGH[17:0];
      end else begin
        vertex_clamped[v] = q_next[2 + v][17:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    last_s2 <= last_s1;
    axis_s2 <= axis_s1;
    slot_s2 <= slot_s1;
    low_s2 <= bound_clamped[0];
    high_s2 <= bound_clamped[1];
    for (int v = 0; v < 3; v++) begin
      vertex_s2[v] <= vertex_clamped[v];
    end
    outside_s2 <= outside;
  end

  // find the bins, cells and cut faces of the axis
  always_comb begin
    logic [15:0] high;
    logic [16:0] middle;
    high = (high_s2 < low_s2) ? low_s2 : high_s2;
    middle = {1'b0, low_s2} + {1'b0, high};
    axis_next.entry_bin = low_s2[15:13];
    axis_next.exit_bin = high[15:13];
    axis_next.centroid_bin = middle[16:14];
    axis_next.lo = low_s2[15:6];
    axis_next.hi = high[15:6];
    axis_next.wide = |outside_s2;
    axis_next.low_cut = 1'b0;
    axis_next.high_cut = 1'b0;
    for (int v = 0; v < 3; v++) begin
      axis_next.vertex[v] = vertex_s2[v][17:6];
      if (vertex_s2[v] < $signed({2'b00, low_s2})) begin
        axis_next.low_cut = 1'b1;
      end
      if (vertex_s2[v] >= $signed({2'b00, high})) begin
        axis_next.high_cut = 1'b1;
      end
    end
  end

  for (genvar r = 0; r < RECORDS; r++) begin : g_record
    for (genvar a = 0; a < 3; a++) begin : g_axis
      logic      record_clk;
      axis_rec_t entry;

      clock_gate u_record_gate (
        .clk         (clk),
        .enable      ((valid_s2 & (slot_s2 == 2'(r)) & (axis_s2 == 2'(a))) | rst),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
      );

      always_ff @(posedge record_clk) begin
        entry <= axis_next;
      end

      assign record[r][a] = entry;
    end
  end

  // hold each record entry until it is sent and written
  logic [RECORDS-1:0] sent_now;
  logic [RECORDS-1:0] written_now;
  logic [RECORDS-1:0] release_record;

  // In the second pass a record can go to partition in the cycle that
  // completes it, and is then never marked converted.
  for (genvar r = 0; r < RECORDS; r++) begin : g_release
    assign completing[r] = valid_s2 & last_s2 & (slot_s2 == 2'(r));
    assign sent_now[r] = take & (emit_axis == 2'd2) & (record_head == 2'(r));
    assign written_now[r] = write_done & (write_head == 2'(r));
    assign release_record[r] = (converted[r] & (~complete[r] | sent_now[r]) & (~unwritten[r] | written_now[r]))
                             | (completing[r] & written_now[r]);
  end

  always_ff @(posedge clk) begin
    if (conv_start) begin
      side_only[record_tail] <= second_pass & ~needs[next_raw];
      record_side[record_tail] <= side[next_raw];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      held <= '0;
      converted <= '0;
      complete <= '0;
      unwritten <= '0;
    end else begin
      for (int r = 0; r < RECORDS; r++) begin
        if (conv_start && record_tail == 2'(r)) begin
          held[r] <= 1'b1;
        end else if (release_record[r]) begin
          held[r] <= 1'b0;
        end
        if (completing[r]) begin
          converted[r] <= ~written_now[r];
          complete[r] <= ~second_pass;
          unwritten[r] <= keep_records & ~written_now[r];
        end else begin
          if (release_record[r]) begin
            converted[r] <= 1'b0;
          end
          if (sent_now[r]) begin
            complete[r] <= 1'b0;
          end
          if (written_now[r]) begin
            unwritten[r] <= 1'b0;
          end
        end
      end
    end
  end

  // send the three records of the oldest reference
  always_ff @(posedge clk) begin
    if (clear) begin
      record_head <= 2'd0;
      emit_axis <= 2'd0;
      emitted <= '0;
    end else begin
      if (take) begin
        emit_axis <= (emit_axis == 2'd2) ? 2'd0 : emit_axis + 2'd1;
      end
      if (take && emit_axis == 2'd2) begin
        record_head <= (record_head == record_last) ? 2'd0 : record_head + 2'd1;
        emitted <= emitted + 24'd1;
      end
    end
  end

  assign plane_valid = complete[record_head];
  assign emit_rec = record[record_head][emit_axis];

  always_comb begin
    plane_rec.new_ref = (emit_axis == 2'd0);
    plane_rec.axis = emit_axis;
    plane_rec.entry_bin = emit_rec.entry_bin;
    plane_rec.exit_bin = emit_rec.exit_bin;
    plane_rec.low_cut = emit_rec.low_cut;
    plane_rec.high_cut = emit_rec.high_cut;
    plane_rec.triangle.wide = 1'b0;
    for (int a = 0; a < 3; a++) begin
      plane_rec.triangle.ref_box.lo[a] = record[record_head][a].lo;
      plane_rec.triangle.ref_box.hi[a] = record[record_head][a].hi;
      plane_rec.triangle.wide = plane_rec.triangle.wide | record[record_head][a].wide;
      for (int v = 0; v < 3; v++) begin
        plane_rec.triangle.vertex[v][a] = record[record_head][a].vertex[v];
      end
    end
  end

  assign bin_valid = take;
  assign bin_rec.axis = emit_axis;
  assign bin_rec.centroid_bin = emit_rec.centroid_bin;
  assign bin_rec.entry_bin = emit_rec.entry_bin;
  assign bin_rec.exit_bin = emit_rec.exit_bin;
  assign bin_rec.ref_box = plane_rec.triangle.ref_box;

  // write the oldest converted record into its reference's vertex slot
  // The record waits in its entry while fetch has the write port. In the
  // second pass it goes to partition instead, while partition's record
  // queue has room.
  always_ff @(posedge clk) begin
    if (clear) begin
      write_head <= 2'd0;
      record_count <= '0;
    end else if (write_done) begin
      write_head <= (write_head == record_last) ? 2'd0 : write_head + 2'd1;
      record_count <= record_count + 24'd1;
    end
  end

  always_comb begin
    write_rec.wide = 1'b0;
    for (int a = 0; a < 3; a++) begin
      write_rec.exit_bin[a] = record[write_head][a].exit_bin;
      write_rec.entry_bin[a] = record[write_head][a].entry_bin;
      write_rec.centroid_bin[a] = record[write_head][a].centroid_bin;
      write_rec.ref_box.lo[a] = record[write_head][a].lo;
      write_rec.ref_box.hi[a] = record[write_head][a].hi;
      write_rec.wide = write_rec.wide | record[write_head][a].wide;
      for (int v = 0; v < 3; v++) begin
        write_rec.vertex[v][a] = record[write_head][a].vertex[v];
      end
    end
  end

  assign rec_wr_req = unwritten[write_head] & ~second_pass;
  assign rec_wr_slot = record_count[8:0];
  assign rec_wr_data = write_rec;

  // hand records to partition in the second pass
  // Partition's count of records taken is registered here before use.
  // The last axis of a record comes from the converter in the cycle that
  // completes it.
  always_ff @(posedge clk) begin
    if (clear) begin
      pass_taken_q <= '0;
    end else begin
      pass_taken_q <= pass_rec_taken;
    end
  end

  assign push_credit = (record_count < pass_taken_q + 24'(PASS_CREDITS));
  assign push_ready = unwritten[write_head] | completing[write_head];
  assign push = second_pass & push_ready & push_credit;

  for (genvar a = 0; a < 3; a++) begin : g_push_axis
    assign push_axis[a] = (valid_s2 && slot_s2 == write_head && axis_s2 == 2'(a)) ? axis_next : record[write_head][a];
  end

  // A record with only a side puts all its bins below the split plane
  // (bin 0) or at and above it (bin 7), which partition classifies as the
  // side.
  always_comb begin
    push_rec.wide = 1'b0;
    for (int a = 0; a < 3; a++) begin
      if (side_only[write_head]) begin
        push_rec.exit_bin[a] = {3{record_side[write_head]}};
        push_rec.entry_bin[a] = {3{record_side[write_head]}};
        push_rec.centroid_bin[a] = {3{record_side[write_head]}};
      end else begin
        push_rec.exit_bin[a] = push_axis[a].exit_bin;
        push_rec.entry_bin[a] = push_axis[a].entry_bin;
        push_rec.centroid_bin[a] = push_axis[a].centroid_bin;
      end
      push_rec.ref_box.lo[a] = push_axis[a].lo;
      push_rec.ref_box.hi[a] = push_axis[a].hi;
      push_rec.wide = push_rec.wide | push_axis[a].wide;
      for (int v = 0; v < 3; v++) begin
        push_rec.vertex[v][a] = push_axis[a].vertex[v];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      pass_rec_valid <= 1'b0;
    end else begin
      pass_rec_valid <= push;
    end
  end

  logic push_clk;

  clock_gate u_push_gate (
    .clk         (clk),
    .enable      (push | rst),
    .test_enable (scan_en),
    .gated_clk   (push_clk)
  );

  always_ff @(posedge push_clk) begin
    pass_rec <= push_rec;
  end

endmodule
