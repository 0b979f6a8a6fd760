// Command interface

module cmd_if
  import sbvh_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  output logic         desc_valid,
  input  logic         desc_ready,
  output desc_t        desc,

  output cfg_t         cfg,
  output logic         cfg_pending,
  input  logic         cfg_take,

  input  logic         axi_idle
);

  // Port registers
  logic         port_valid;
  logic         port_ready;
  logic [127:0] port_data;

  always_ff @(posedge clk) begin
    port_valid <= cmd_valid;
    port_data  <= cmd_data;
  end

  // A beat counts only if cmd_ready was high at the edge that captured it.
  always_ff @(posedge clk) begin
    if (rst) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= cmd_ready;
    end
  end

  // Decode the beat
  logic       beat;
  logic [3:0] beat_type;

  assign beat      = port_valid & port_ready;
  assign beat_type = port_data[127:124];

  // Track the descriptor position
  typedef enum logic [1:0] {
    WANT_MIN,
    WANT_MAX,
    WANT_LIST,
    WANT_CHILD
  } position_t;

  position_t position;
  logic      take_config;
  logic      take_min;
  logic      take_max;
  logic      take_list;
  logic      take_child;

  assign take_config = beat & (beat_type == CMD_CONFIG);
  assign take_min    = beat & (beat_type == CMD_NODE_MIN);
  assign take_max    = beat & (beat_type == CMD_NODE_MAX) & (position == WANT_MAX);
  assign take_list   = beat & (beat_type == CMD_NODE_LIST) & (position == WANT_LIST);
  assign take_child  = beat & (beat_type == CMD_NODE_CHILD) & (position == WANT_CHILD);

  // A beat out of order or of an unknown type drops the partial descriptor
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= WANT_MIN;
    end else if (take_min) begin
      position <= WANT_MAX;
    end else if (take_max) begin
      position <= WANT_LIST;
    end else if (take_list) begin
      position <= WANT_CHILD;
    end else if (beat && !take_config) begin
      position <= WANT_MIN;
    end
  end

  // Assemble the descriptor
  logic [23:0] partial_tag;
  fp32_t [2:0] partial_min;
  fp32_t [2:0] partial_max;
  logic [39:0] partial_ref_addr;
  logic [23:0] partial_ref_count;
  logic [39:0] partial_vtx_base;

  always_ff @(posedge clk) begin
    if (take_min) begin
      partial_min <= port_data[95:0];
      partial_tag <= port_data[119:96];
    end
    if (take_max) begin
      partial_max <= port_data[95:0];
    end
    if (take_list) begin
      partial_ref_addr  <= port_data[39:0];
      partial_ref_count <= port_data[63:40];
      partial_vtx_base  <= port_data[103:64];
    end
  end

  // Queue the complete descriptor
  always_ff @(posedge clk) begin
    if (take_child) begin
      desc.tag        <= partial_tag;
      desc.node_min   <= partial_min;
      desc.node_max   <= partial_max;
      desc.ref_addr   <= partial_ref_addr;
      desc.ref_count  <= partial_ref_count;
      desc.vtx_base   <= partial_vtx_base;
      desc.left_addr  <= port_data[39:0];
      desc.right_addr <= port_data[79:40];
    end
  end

  logic desc_valid_next;

  assign desc_valid_next = take_child | (desc_valid & ~desc_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= desc_valid_next;
    end
  end

  // Hold the configuration for the next descriptor of the stream
  cfg_t next_cfg;
  logic next_cfg_valid;

  always_ff @(posedge clk) begin
    if (take_config) begin
      next_cfg.trav_cost         <= port_data[15:0];
      next_cfg.isect_cost        <= port_data[31:16];
      next_cfg.overlap_threshold <= port_data[47:32];
      next_cfg.dup_budget        <= port_data[71:48];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_cfg_valid <= 1'b0;
    end else if (take_config) begin
      next_cfg_valid <= 1'b1;
    end else if (take_child) begin
      next_cfg_valid <= 1'b0;
    end
  end

  // A configuration that arrives while a descriptor waits in the queue
  // belongs to the descriptor after it, so the queue entry keeps its own.
  always_ff @(posedge clk) begin
    if (take_child) begin
      cfg <= next_cfg;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_pending <= 1'b0;
    end else if (take_child) begin
      cfg_pending <= next_cfg_valid;
    end else if (cfg_take) begin
      cfg_pending <= 1'b0;
    end
  end

  // Ready after the AXI ports have drained once since reset
  logic drained;

  always_ff @(posedge clk) begin
    if (rst) begin
      drained <= 1'b0;
    end else begin
      drained <= drained | axi_idle;
    end
  end

  // A beat taken in the cycle that the queue fills can only start a new
  // descriptor, so dropping ready one cycle after the last beat is enough.
  // port_rst is the synchronized reset, a cycle ahead of rst, so that no beat
  // is taken at the edge at which rst clears the unit.
  always_ff @(posedge clk) begin
    if (rst || port_rst) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= (drained | axi_idle) & ~desc_valid_next;
    end
  end

  // Never complete a descriptor into a full queue
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(take_child && desc_valid && !desc_ready));
    end
  end

endmodule
