// Bin file

module bin_file
  import sbvh_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  bin_clear,
  input  logic                  bin_valid,
  input  bin_rec_t              bin_rec,
  input  logic [LANES-1:0]      piece_valid,
  input  lane_out_t [LANES-1:0] piece,
  input  logic                  setup_done,
  input  logic                  dispatch_idle,
  input  logic                  lanes_idle,

  output logic                  bin_done,
  input  logic [1:0]            bin_read_axis,
  output bin_axis_t             bin_axis
);

  function automatic cbox_t box_union(cbox_t a, cbox_t b);
    cbox_t u;
    for (int i = 0; i < 3; i++) begin
      u.lo[i] = (a.lo[i] < b.lo[i]) ? a.lo[i] : b.lo[i];
      u.hi[i] = (a.hi[i] > b.hi[i]) ? a.hi[i] : b.hi[i];
    end
    return u;
  endfunction

  // Merge the contributions of one cycle

  logic any_input;
  logic premerge_clk;

  assign any_input = bin_valid | (|piece_valid);

  clock_gate u_premerge_gate (
    .clk         (clk),
    .enable      (any_input | rst),
    .test_enable (scan_en),
    .gated_clk   (premerge_clk)
  );

  cbox_t [2:0][7:0] merged;
  logic  [2:0][7:0] merged_hit;

  // Select each lane's left or right piece per bin, and union them with setup's piece
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      for (int b = 0; b < 8; b++) begin
        cbox_t [7:0] source;
        cbox_t [3:0] level1;
        cbox_t [1:0] level2;
        logic        hit;
        source = {8{CBOX_EMPTY}};
        hit = 1'b0;
        for (int i = 0; i < LANES; i++) begin
          if (piece_valid[i] && piece[i].axis == 2'(a) && piece[i].plane == 3'(b + 1)) begin
            source[i] = piece[i].left;
            hit = 1'b1;
          end
          if (piece_valid[i] && piece[i].axis == 2'(a) && piece[i].plane == 3'(b)) begin
            source[i] = piece[i].right;
            hit = 1'b1;
          end
        end
        if (bin_valid && bin_rec.axis == 2'(a) && bin_rec.entry_bin == 3'(b) && bin_rec.exit_bin == 3'(b)) begin
          source[LANES] = bin_rec.ref_box;
          hit = 1'b1;
        end
        for (int j = 0; j < 4; j++) begin
          level1[j] = box_union(source[2 * j], source[2 * j + 1]);
        end
        for (int j = 0; j < 2; j++) begin
          level2[j] = box_union(level1[2 * j], level1[2 * j + 1]);
        end
        merged[a][b] = box_union(level2[0], level2[1]);
        merged_hit[a][b] = hit;
      end
    end
  end

  logic             rec_valid_q;
  bin_rec_t         rec_q;
  cbox_t [2:0][7:0] piece_q;
  logic  [2:0][7:0] piece_hit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid_q <= 1'b0;
      piece_hit_q <= '0;
    end else begin
      rec_valid_q <= bin_valid;
      piece_hit_q <= merged_hit;
    end
  end

  always_ff @(posedge premerge_clk) begin
    rec_q <= bin_rec;
    piece_q <= merged;
  end

  // Combine each bin with its merged contribution

  logic       clear;
  bin_axis_t [2:0] bin_state;

  assign clear = rst | bin_clear;

  for (genvar a = 0; a < 3; a++) begin : g_axis
    for (genvar b = 0; b < 8; b++) begin : g_bin
      logic object_hit;
      logic entry_hit;
      logic exit_hit;
      logic bin_clk;

      assign object_hit = rec_valid_q && rec_q.axis == 2'(a) && rec_q.centroid_bin == 3'(b);
      assign entry_hit = rec_valid_q && rec_q.axis == 2'(a) && rec_q.entry_bin == 3'(b);
      assign exit_hit = rec_valid_q && rec_q.axis == 2'(a) && rec_q.exit_bin == 3'(b);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (object_hit | entry_hit | exit_hit | piece_hit_q[a][b] | clear),
        .test_enable (scan_en),
        .gated_clk   (bin_clk)
      );

      bin_cell u_bin (
        .clk        (bin_clk),
        .clear      (clear),
        .object_hit (object_hit),
        .entry_hit  (entry_hit),
        .exit_hit   (exit_hit),
        .ref_box    (rec_q.ref_box),
        .piece      (piece_q[a][b]),
        .bin        (bin_state[a][b])
      );
    end
  end

  // Detect the end of binning

  logic armed;
  logic finished;

  // Arm on the node's first record, so that a setup_done left over from the last node
  // cannot end a node before it has begun.
  assign finished = armed & setup_done & dispatch_idle & lanes_idle & ~any_input;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      bin_done <= 1'b0;
    end else begin
      armed <= bin_valid | (armed & ~finished & ~bin_clear);
      bin_done <= finished;
    end
  end

  // Read one axis

  localparam int READ_WINDOW = 10;

  logic [3:0] read_count;
  logic       read_clk;

  // Follow bin_read_axis for READ_WINDOW cycles from bin_done
  always_ff @(posedge clk) begin
    if (rst) begin
      read_count <= '0;
    end else if (bin_done) begin
      read_count <= 4'(READ_WINDOW - 1);
    end else if (read_count != 0) begin
      read_count <= read_count - 4'd1;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (bin_done | (read_count != 0) | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    bin_axis <= bin_state[bin_read_axis];
  end

endmodule
