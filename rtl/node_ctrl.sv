// Node controller

module node_ctrl
  import sbvh_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             desc_valid,
  output logic             desc_ready,
  input  desc_t            desc,

  input  cfg_t             cfg,
  input  logic             cfg_pending,
  output logic             cfg_take,

  output desc_t            node,

  output logic             grid_start,
  input  logic             grid_done,
  output logic             bin_clear,
  output logic             binning_flush,

  output logic             fetch_start,
  output logic             fetch_pass,
  input  logic             fetch_done,
  input  logic             fetch_error,

  input  logic             bin_done,
  input  logic             decision_valid,
  input  decision_t        decision,
  output cfg_t             active_cfg,
  output logic [23:0]      budget,
  output decision_t        node_decision,

  output logic             part_start,
  output logic             part_abort,
  input  logic             part_done,
  input  logic [23:0]      left_count,
  input  logic [23:0]      right_count,
  input  logic [23:0]      duplicates,
  input  fp32_t [1:0][2:0] child_min,
  input  fp32_t [1:0][2:0] child_max,

  input  logic             wr_idle,
  input  logic             wr_error,

  output logic             res_push,
  output logic [127:0]     res_beat,
  input  logic             res_space
);

  localparam fp32_t FP32_POS_INF = 32'h7f80_0000;
  localparam fp32_t FP32_NEG_INF = 32'hff80_0000;

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    GRID,
    BINNING,
    PARTITION,
    RESULT
  } state_t;

  state_t state;

  // Take a descriptor once the result queue has room for its six beats
  logic take;

  assign desc_ready = (state == IDLE) & res_space & ~res_push & ~binning_flush;
  assign take       = desc_valid & desc_ready;
  assign cfg_take   = take & cfg_pending;

  always_ff @(posedge clk) begin
    if (take) begin
      node <= desc;
    end
  end

  // Apply the pending configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      active_cfg.trav_cost         <= TRAV_COST_RESET;
      active_cfg.isect_cost        <= ISECT_COST_RESET;
      active_cfg.overlap_threshold <= OVERLAP_RESET;
      active_cfg.dup_budget        <= DUP_BUDGET_RESET;
    end else if (cfg_take) begin
      active_cfg <= cfg;
    end
  end

  // Check the queued descriptor
  function automatic logic fp32_special(input fp32_t value);
    return value[30:23] == 8'hff;
  endfunction

  // FP32 order with -0 below +0
  function automatic logic fp32_above(input fp32_t a, input fp32_t b);
    logic result;
    if (a[31] != b[31]) begin
      result = b[31];
    end else if (a[31]) begin
      result = a[30:0] < b[30:0];
    end else begin
      result = a[30:0] > b[30:0];
    end
    return result;
  endfunction

  logic       empty_node;
  logic       degenerate_node;
  logic       overflow_node;
  logic       align_node;
  logic [3:0] desc_status;
  logic [3:0] check_status;

  always_comb begin
    degenerate_node = 1'b0;
    for (int axis = 0; axis < 3; axis++) begin
      if (fp32_special(desc.node_min[axis]) || fp32_special(desc.node_max[axis])) begin
        degenerate_node = 1'b1;
      end
      if (fp32_above(desc.node_min[axis], desc.node_max[axis])) begin
        degenerate_node = 1'b1;
      end
    end
  end

  assign empty_node    = (desc.ref_count == 24'd0);
  assign overflow_node = (desc.ref_count > 24'd65535);
  assign align_node    = (desc.ref_addr[4:0] != 5'd0)
                       | (desc.left_addr[4:0] != 5'd0)
                       | (desc.right_addr[4:0] != 5'd0)
                       | (desc.vtx_base[1:0] != 2'd0);

  always_comb begin
    if (empty_node) begin
      desc_status = ST_EMPTY;
    end else if (degenerate_node) begin
      desc_status = ST_DEGENERATE;
    end else if (overflow_node) begin
      desc_status = ST_OVERFLOW;
    end else if (align_node) begin
      desc_status = ST_ALIGN;
    end else begin
      desc_status = ST_OK;
    end
  end

  // Register the status with the descriptor, off the result path
  always_ff @(posedge clk) begin
    if (take) begin
      check_status <= desc_status;
    end
  end

  // Follow the binning pass
  logic       start_binning;
  logic       start_partition;
  logic       bins_seen;
  logic       fetch_seen;
  logic       fetch_failed;
  logic       decision_seen;
  logic       fetch_finished;
  logic       read_failed;
  logic       decision_here;
  decision_t  decision_now;

  assign fetch_finished = fetch_seen | fetch_done;
  assign read_failed    = fetch_seen ? fetch_failed : (fetch_done & fetch_error);
  assign decision_here  = decision_seen | (decision_valid & bins_seen);
  assign decision_now   = decision_seen ? node_decision : decision;

  always_ff @(posedge clk) begin
    if (rst) begin
      bins_seen     <= 1'b0;
      fetch_seen    <= 1'b0;
      fetch_failed  <= 1'b0;
      decision_seen <= 1'b0;
    end else if (start_binning || start_partition) begin
      bins_seen     <= 1'b0;
      fetch_seen    <= 1'b0;
      fetch_failed  <= 1'b0;
      decision_seen <= 1'b0;
    end else begin
      if (state == BINNING && bin_done) begin
        bins_seen <= 1'b1;
      end
      if (fetch_done) begin
        fetch_seen   <= 1'b1;
        fetch_failed <= fetch_error;
      end
      if (state == BINNING && decision_valid && bins_seen) begin
        decision_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == BINNING && decision_valid && bins_seen && !decision_seen) begin
      node_decision <= decision;
    end
  end

  // Follow the partition pass
  logic       large_node;
  logic       part_seen;
  logic       reread_failed;
  logic [1:0] settle;
  logic       part_finished;

  assign large_node    = (node.ref_count > 24'(SLOTS));
  assign reread_failed = large_node & fetch_seen & fetch_failed;

  // wr_idle is read only two cycles after part_done, so that the last
  // segment handed to the write engine has reached its idle flag. A read
  // error in the second pass aborts partition, so the node ends without
  // part_done once the writes already handed over have completed.
  assign part_finished = (part_seen | reread_failed)
                       & (settle == 2'd0)
                       & wr_idle
                       & (~large_node | fetch_seen);

  always_ff @(posedge clk) begin
    if (rst) begin
      part_seen <= 1'b0;
      settle    <= 2'd0;
    end else if (start_partition) begin
      part_seen <= 1'b0;
      settle    <= 2'd2;
    end else begin
      if (part_done) begin
        part_seen <= 1'b1;
      end
      if ((part_seen || reread_failed) && settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
    end
  end

  // Stop partition on a second-pass read error, because the references
  // that it waits for will never arrive.
  always_ff @(posedge clk) begin
    if (rst) begin
      part_abort <= 1'b0;
    end else begin
      part_abort <= (state == PARTITION) & large_node & fetch_done & fetch_error;
    end
  end

  logic [23:0]      result_left_count;
  logic [23:0]      result_right_count;
  logic [23:0]      result_duplicates;
  fp32_t [1:0][2:0] result_min;
  fp32_t [1:0][2:0] result_max;

  always_ff @(posedge clk) begin
    if (part_done) begin
      result_left_count  <= left_count;
      result_right_count <= right_count;
      result_duplicates  <= duplicates;
      result_min         <= child_min;
      result_max         <= child_max;
    end
  end

  // Form the result beats
  function automatic logic [127:0] decision_beat(input logic [3:0] status,
                                                 input logic [23:0] tag,
                                                 input decision_t split);
    logic [127:0] beat;
    beat          = '0;
    beat[127:124] = RES_DECISION;
    beat[123:120] = status;
    beat[119:96]  = tag;
    beat[89]      = (status == ST_LEAF);
    if (status == ST_OK) begin
      beat[95:94] = split.axis;
      beat[93:91] = split.plane;
      beat[90]    = split.spatial;
      beat[88:73] = split.left_count;
      beat[72:57] = split.right_count;
      beat[56:16] = split.cost;
    end
    return beat;
  endfunction

  logic [3:0] result_status;
  logic [2:0] beat_index;
  logic       result_ok;

  assign result_ok = (result_status == ST_OK);

  function automatic logic [95:0] corner(input logic ok, input fp32_t [2:0] value,
                                         input fp32_t empty_value);
    return ok ? value : {3{empty_value}};
  endfunction

  logic [127:0] result_beat;

  always_comb begin
    result_beat          = '0;
    result_beat[119:96]  = node.tag;
    case (beat_index)
      3'd0: begin
        result_beat[127:124] = RES_CHILDREN;
        result_beat[123:120] = result_status;
        if (result_ok) begin
          result_beat[87:64] = result_left_count;
          result_beat[63:40] = result_right_count;
          result_beat[39:16] = result_duplicates;
        end
      end
      3'd1: begin
        result_beat[127:124] = RES_LEFT_MIN;
        result_beat[95:0]    = corner(result_ok, result_min[0], FP32_POS_INF);
      end
      3'd2: begin
        result_beat[127:124] = RES_LEFT_MAX;
        result_beat[95:0]    = corner(result_ok, result_max[0], FP32_NEG_INF);
      end
      3'd3: begin
        result_beat[127:124] = RES_RIGHT_MIN;
        result_beat[95:0]    = corner(result_ok, result_min[1], FP32_POS_INF);
      end
      default: begin
        result_beat[127:124] = RES_RIGHT_MAX;
        result_beat[95:0]    = corner(result_ok, result_max[1], FP32_NEG_INF);
      end
    endcase
  end

  // Pick the status that ends the partition pass
  logic [3:0] part_status;

  always_comb begin
    if (reread_failed) begin
      part_status = ST_READ_ERROR;
    end else if (wr_error) begin
      part_status = ST_WRITE_ERROR;
    end else begin
      part_status = ST_OK;
    end
  end

  // Sequence the node
  logic [3:0] binning_status;
  logic       binning_end;

  assign binning_status  = read_failed ? ST_READ_ERROR : decision_now.status;
  assign binning_end     = (state == BINNING) & fetch_finished & (read_failed | decision_here);
  assign start_binning   = (state == GRID) & grid_done;
  assign start_partition = binning_end & (binning_status == ST_OK);

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      grid_start  <= 1'b0;
      bin_clear   <= 1'b0;
      fetch_start <= 1'b0;
      fetch_pass  <= 1'b0;
      part_start  <= 1'b0;
      res_push    <= 1'b0;
      beat_index  <= 3'd0;
    end else begin
      grid_start  <= 1'b0;
      bin_clear   <= 1'b0;
      fetch_start <= 1'b0;
      part_start  <= 1'b0;
      res_push    <= 1'b0;

      case (state)
        IDLE: begin
          if (take) begin
            state <= CHECK;
          end
        end

        CHECK: begin
          if (check_status != ST_OK) begin
            res_push      <= 1'b1;
            res_beat      <= decision_beat(check_status, node.tag, decision);
            result_status <= check_status;
            beat_index    <= 3'd0;
            state         <= RESULT;
          end else begin
            grid_start <= 1'b1;
            bin_clear  <= 1'b1;
            state      <= GRID;
          end
        end

        GRID: begin
          if (start_binning) begin
            fetch_start <= 1'b1;
            fetch_pass  <= 1'b0;
            state       <= BINNING;
          end
        end

        BINNING: begin
          if (binning_end) begin
            res_push      <= 1'b1;
            res_beat      <= decision_beat(binning_status, node.tag, decision_now);
            result_status <= binning_status;
            beat_index    <= 3'd0;
            if (start_partition) begin
              part_start  <= 1'b1;
              fetch_start <= large_node;
              fetch_pass  <= 1'b1;
              state       <= PARTITION;
            end else begin
              state <= RESULT;
            end
          end
        end

        PARTITION: begin
          if (part_finished) begin
            result_status <= part_status;
            state         <= RESULT;
          end
        end

        default: begin
          res_push   <= 1'b1;
          res_beat   <= result_beat;
          beat_index <= beat_index + 3'd1;
          if (beat_index == 3'd4) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Flush the binning units after a read error in the binning pass
  // Setup waits for references that will never arrive and can stop between
  // the records of one reference, so the top resets setup, the dispatcher,
  // the lanes and the bin file while the result beats go out. The next
  // descriptor waits until the flush has ended.
  always_ff @(posedge clk) begin
    if (rst) begin
      binning_flush <= 1'b0;
    end else begin
      binning_flush <= (binning_end & read_failed) | (binning_flush & (state == RESULT));
    end
  end

  // Take the duplicates from the remaining budget
  always_ff @(posedge clk) begin
    if (rst) begin
      budget <= DUP_BUDGET_RESET;
    end else if (cfg_take) begin
      budget <= cfg.dup_budget;
    end else if (state == RESULT && beat_index == 3'd0 && result_ok) begin
      if (result_duplicates >= budget) begin
        budget <= 24'd0;
      end else begin
        budget <= budget - result_duplicates;
      end
    end
  end

endmodule
