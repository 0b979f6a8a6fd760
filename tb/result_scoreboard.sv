// Result port scoreboard

module result_scoreboard (
  input  logic         clk,
  input  logic         active,
  input  logic         start,
  input  logic         abort,
  input  int           inject_node,
  input  logic [3:0]   inject_status,
  input  logic         inject_late,
  input  logic         res_valid,
  input  logic         res_ready,
  input  logic [127:0] res_data,
  output int           beats,
  output int           decisions,
  output int           children,
  output logic         pass_done
);

  import sbvh_tb_pkg::*;

  logic         held = 1'b0;
  logic [127:0] data_last = '0;
  logic         checking = 1'b0;

  initial begin
    beats = 0;
    decisions = 0;
    children = 0;
    pass_done = 1'b0;
  end

  // Build the beat expected of a node that an injected error ends. A late error keeps the decision.
  function automatic logic [127:0] error_beat(input int index, input logic [3:0] status);
    logic [127:0] beat;
    logic [23:0]  tag;
    int           position;
    position = index % BEATS_PER_NODE;
    tag = res_beats[index - position][119:96];
    beat = '0;
    beat[119:96] = tag;
    case (position)
      0: begin
        if (inject_late) return res_beats[index];
        beat[127:124] = RES_DECISION;
        beat[123:120] = status;
      end
      1: begin
        beat[127:124] = RES_CHILDREN;
        beat[123:120] = status;
      end
      default: begin
        beat[127:124] = 4'(8 + position);
        if (position == 2 || position == 4) beat[95:0] = {3{FP32_POS_INF}};
        else beat[95:0] = {3{FP32_NEG_INF}};
      end
    endcase
    return beat;
  endfunction

  function automatic string describe(input logic [127:0] beat);
    case (beat[127:124])
      RES_DECISION: return $sformatf("decision status %0d tag %h axis %0d plane %0d spatial %0d leaf %0d left %0d right %0d cost %0d",
                                     beat[123:120], beat[119:96], beat[95:94], beat[93:91], beat[90], beat[89],
                                     beat[88:73], beat[72:57], beat[56:16]);
      RES_CHILDREN: return $sformatf("children status %0d tag %h left %0d right %0d duplicates %0d",
                                     beat[123:120], beat[119:96], beat[87:64], beat[63:40], beat[39:16]);
      default: return $sformatf("type %0d tag %h x %h y %h z %h", beat[127:124], beat[119:96],
                                beat[31:0], beat[63:32], beat[95:64]);
    endcase
  endfunction

  always @(posedge clk) begin
    logic [127:0] expected;
    int           node;

    if (abort || !active) begin
      checking <= 1'b0;
      held = 1'b0;
    end else begin
      if ($isunknown(res_valid)) report_error("res_valid unknown after reset");
      if (res_valid && $isunknown(res_data)) report_error("res_data unknown while res_valid");
      if (held && !res_valid) report_error("res_valid dropped before res_ready");
      if (held && res_valid && res_data != data_last) report_error("res_data changed while waiting for res_ready");
    end

    if (start) begin
      beats <= 0;
      decisions <= 0;
      children <= 0;
      checking <= 1'b1;
      pass_done <= 1'b0;
    end else if (checking && !abort && res_valid && res_ready) begin
      node = beats / BEATS_PER_NODE;
      if (beats >= num_res) begin
        report_error($sformatf("result beat %0d beyond the %0d expected: %s", beats, num_res, describe(res_data)));
      end else begin
        expected = res_beats[beats];
        if (inject_status != 4'd0 && node == inject_node) expected = error_beat(beats, inject_status);
        if (res_data !== expected) begin
          report_error($sformatf("node %0d beat %0d (result beat %0d) differs\n  expected %h  %s\n  got      %h  %s",
                                 node, beats % BEATS_PER_NODE, beats, expected, describe(expected), res_data, describe(res_data)));
        end
        if (beats + 1 == num_res) pass_done <= 1'b1;
      end
      if (res_data[127:124] == RES_DECISION) decisions <= decisions + 1;
      if (res_data[127:124] == RES_CHILDREN) children <= children + 1;
      beats <= beats + 1;
    end

    held = active && !abort && res_valid && !res_ready;
    data_last = res_data;
  end

endmodule
