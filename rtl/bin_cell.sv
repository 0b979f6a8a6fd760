// One bin of the bin file

module bin_cell
  import sbvh_pkg::*;
(
  input  logic  clk,
  input  logic  clear,
  input  logic  object_hit,
  input  logic  entry_hit,
  input  logic  exit_hit,
  input  cbox_t ref_box,
  input  cbox_t piece,
  output bin_t  bin
);

  // Combine the bin with this cycle's contribution
  always_ff @(posedge clk) begin
    if (clear) begin
      bin.object_box <= CBOX_EMPTY;
      bin.piece_box <= CBOX_EMPTY;
      bin.object_count <= '0;
      bin.entry_count <= '0;
      bin.exit_count <= '0;
    end else begin
      for (int a = 0; a < 3; a++) begin
        if (object_hit && ref_box.lo[a] < bin.object_box.lo[a]) begin
          bin.object_box.lo[a] <= ref_box.lo[a];
        end
        if (object_hit && ref_box.hi[a] > bin.object_box.hi[a]) begin
          bin.object_box.hi[a] <= ref_box.hi[a];
        end
        if (piece.lo[a] < bin.piece_box.lo[a]) begin
          bin.piece_box.lo[a] <= piece.lo[a];
        end
        if (piece.hi[a] > bin.piece_box.hi[a]) begin
          bin.piece_box.hi[a] <= piece.hi[a];
        end
      end
      bin.object_count <= bin.object_count + 16'(object_hit);
      bin.entry_count <= bin.entry_count + 16'(entry_hit);
      bin.exit_count <= bin.exit_count + 16'(exit_hit);
    end
  end

endmodule
