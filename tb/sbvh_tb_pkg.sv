// Testbench case data and helpers

package sbvh_tb_pkg;

  localparam int MEM_WORDS   = 65536;
  localparam int MAX_BEATS   = 65536;
  localparam int MAX_WRITES  = 65536;
  localparam int MAX_NODES   = 8192;
  localparam int BEATS_PER_NODE = 6;

  // status codes and result beat types of the interface
  localparam logic [3:0] ST_OK          = 4'd0;
  localparam logic [3:0] ST_LEAF        = 4'd1;
  localparam logic [3:0] ST_NO_SPLIT    = 4'd2;
  localparam logic [3:0] ST_READ_ERROR  = 4'd7;
  localparam logic [3:0] ST_WRITE_ERROR = 4'd8;
  localparam logic [3:0] RES_DECISION   = 4'd8;
  localparam logic [3:0] RES_CHILDREN   = 4'd9;

  // AXI response codes
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // FP32 infinities for the bounds of an empty child
  localparam logic [31:0] FP32_POS_INF = 32'h7f80_0000;
  localparam logic [31:0] FP32_NEG_INF = 32'hff80_0000;

  typedef struct packed {
    logic [23:0] tag;
    logic [39:0] ref_addr;
    logic [23:0] ref_count;
    logic [39:0] vtx_base;
    logic [39:0] left_addr;
    logic [39:0] right_addr;
  } node_info_t;

  // case image
  string        case_dir;
  logic [31:0]  counts       [0:15];
  logic [127:0] cmd_beats    [0:MAX_BEATS-1];
  logic [127:0] res_beats    [0:MAX_BEATS-1];
  logic [31:0]  wr_addr      [0:MAX_WRITES-1];
  logic [255:0] wr_data      [0:MAX_WRITES-1];
  int           num_cmd;
  int           num_res;
  int           num_wr;
  int           num_nodes;
  node_info_t   nodes        [0:MAX_NODES-1];

  // L2 memory and its write record
  logic [255:0] memory       [0:MEM_WORDS-1];
  bit           written      [0:MEM_WORDS-1];
  bit           may_write    [0:MEM_WORDS-1];
  bit           may_read     [0:MEM_WORDS-1];

  int error_count = 0;
  int max_errors = 20;
  longint cycle = 0;

  // Report a check failure and stop once the error limit is reached.
  function automatic void report_error(string message);
    error_count++;
    $display("ERROR: cycle %0d: %s", cycle, message);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL: %0d errors, stopping", error_count);
      $fatal(1, "error limit reached");
    end
  endfunction

  // Step a xorshift32 state.
  function automatic logic [31:0] random_step(input logic [31:0] state);
    logic [31:0] x;
    x = (state == 32'd0) ? 32'h1234_5678 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // Map a random word to the range low to high.
  function automatic int random_pick(input logic [31:0] value, input int low, input int high);
    if (high <= low) return low;
    return low + int'(value % 32'(high - low + 1));
  endfunction

  function automatic bit random_below(input logic [31:0] value, input int percent);
    return int'(value % 32'd100) < percent;
  endfunction

  function automatic string response_name(input logic [1:0] resp);
    case (resp)
      RESP_OKAY:   return "OKAY";
      RESP_SLVERR: return "SLVERR";
      RESP_DECERR: return "DECERR";
      default:     return "EXOKAY";
    endcase
  endfunction

  function automatic logic [3:0] beat_type(input logic [127:0] beat);
    return beat[127:124];
  endfunction

  // Count the data lines of a hex file, or give -1 when it is missing.
  function automatic int count_lines(input string path);
    int fd;
    int count;
    string line;
    fd = $fopen(path, "r");
    count = 0;
    if (fd == 0) return -1;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() > 1 && line.substr(0, 1) != "//") count++;
    end
    $fclose(fd);
    return count;
  endfunction

  // Rebuild the node list from the command beats, with the descriptor rules of the command port.
  function automatic void decode_nodes();
    int expected_type;
    node_info_t partial;
    logic [127:0] beat;
    num_nodes = 0;
    expected_type = 0;
    partial = '0;
    for (int i = 0; i < num_cmd; i++) begin
      beat = cmd_beats[i];
      case (beat_type(beat))
        4'd2: begin
          partial = '0;
          partial.tag = beat[119:96];
          expected_type = 3;
        end
        4'd3: begin
          if (expected_type == 3) expected_type = 4;
          else expected_type = 0;
        end
        4'd4: begin
          if (expected_type == 4) begin
            partial.ref_addr = beat[39:0];
            partial.ref_count = beat[63:40];
            partial.vtx_base = beat[103:64];
            expected_type = 5;
          end else begin
            expected_type = 0;
          end
        end
        4'd5: begin
          if (expected_type == 5) begin
            partial.left_addr = beat[39:0];
            partial.right_addr = beat[79:40];
            if (num_nodes < MAX_NODES) nodes[num_nodes] = partial;
            num_nodes++;
          end
          expected_type = 0;
        end
        default: ;
      endcase
    end
  endfunction

  function automatic logic [15:0] word_of(input logic [39:0] byte_address);
    return byte_address[20:5];
  endfunction

  // Words of a node's child lists, taken from the counts of its expected children beat.
  function automatic bit in_child_lists(input int node, input logic [15:0] word);
    logic [127:0] children;
    int left_count;
    int right_count;
    int left_word;
    int right_word;
    if (node < 0 || node >= num_nodes) return 0;
    children = res_beats[node * BEATS_PER_NODE + 1];
    left_count = int'(children[87:64]);
    right_count = int'(children[63:40]);
    left_word = int'(word_of(nodes[node].left_addr));
    right_word = int'(word_of(nodes[node].right_addr));
    if (int'(word) >= left_word && int'(word) < left_word + left_count) return 1;
    if (int'(word) >= right_word && int'(word) < right_word + right_count) return 1;
    return 0;
  endfunction

  function automatic bit in_ref_list(input int node, input logic [15:0] word);
    int first_word;
    if (node < 0 || node >= num_nodes) return 0;
    first_word = int'(word_of(nodes[node].ref_addr));
    return int'(word) >= first_word && int'(word) < first_word + int'(nodes[node].ref_count);
  endfunction

  function automatic logic [3:0] expected_status(input int node);
    return res_beats[node * BEATS_PER_NODE][123:120];
  endfunction

  // Mark the reference lists and triangle beats that the nodes may read.
  function automatic void mark_reads();
    logic [39:0] address;
    logic [15:0] word;
    for (int n = 0; n < num_nodes && n < MAX_NODES; n++) begin
      if (expected_status(n) > ST_NO_SPLIT) continue;
      for (int j = 0; j < int'(nodes[n].ref_count); j++) begin
        word = word_of(nodes[n].ref_addr) + 16'(j);
        may_read[word] = 1;
        address = nodes[n].vtx_base + 40'd36 * 40'(memory[word][31:0]);
        may_read[word_of(address)] = 1;
        may_read[word_of(address) + 16'd1] = 1;
      end
    end
  endfunction

  // Load every file of a case and set up the memory and the write map.
  task automatic load_case(input string name);
    case_dir = {"tests/cases/", name};
    for (int i = 0; i < 16; i++) counts[i] = 32'hffff_ffff;
    num_cmd = count_lines({case_dir, "/cmd.hex"});
    num_res = count_lines({case_dir, "/res.hex"});
    num_wr = count_lines({case_dir, "/wr_addr.hex"});
    if (num_cmd < 0 || num_res < 0 || count_lines({case_dir, "/counts.hex"}) < 7) begin
      report_error($sformatf("case %s is missing or incomplete under tests/cases", name));
      num_cmd = 0;
      num_res = 0;
      num_wr = 0;
      return;
    end
    if (num_wr < 0) num_wr = 0;
    if (num_cmd > MAX_BEATS || num_res > MAX_BEATS || num_wr > MAX_WRITES) begin
      report_error($sformatf("case %s is larger than the bench holds", name));
      return;
    end
    $readmemh({case_dir, "/counts.hex"}, counts, 0, 6);
    if (num_cmd > 0) $readmemh({case_dir, "/cmd.hex"}, cmd_beats, 0, num_cmd - 1);
    if (num_res > 0) $readmemh({case_dir, "/res.hex"}, res_beats, 0, num_res - 1);
    if (num_wr > 0) begin
      $readmemh({case_dir, "/wr_addr.hex"}, wr_addr, 0, num_wr - 1);
      $readmemh({case_dir, "/wr_data.hex"}, wr_data, 0, num_wr - 1);
    end
    if (num_cmd != int'(counts[0])) report_error($sformatf("cmd.hex has %0d beats, counts.hex says %0d", num_cmd, counts[0]));
    if (num_res != int'(counts[1])) report_error($sformatf("res.hex has %0d beats, counts.hex says %0d", num_res, counts[1]));
    if (num_wr != int'(counts[2])) report_error($sformatf("wr_addr.hex has %0d words, counts.hex says %0d", num_wr, counts[2]));

    // clear memory before the image, since unlisted words are zero
    for (int i = 0; i < MEM_WORDS; i++) begin
      memory[i] = '0;
      written[i] = 0;
      may_write[i] = 0;
      may_read[i] = 0;
    end
    $readmemh({case_dir, "/mem.hex"}, memory);

    for (int i = 0; i < num_wr; i++) begin
      if (wr_addr[i] >= 32'(MEM_WORDS)) begin
        report_error($sformatf("wr_addr.hex line %0d: word %h outside the 2 MB memory", i, wr_addr[i]));
      end else begin
        may_write[wr_addr[i]] = 1;
      end
    end

    decode_nodes();
    mark_reads();
    if (num_nodes != int'(counts[6])) report_error($sformatf("cmd.hex holds %0d descriptors, counts.hex says %0d nodes", num_nodes, counts[6]));
    if (num_res != num_nodes * BEATS_PER_NODE) report_error($sformatf("res.hex has %0d beats for %0d nodes", num_res, num_nodes));
    $display("case %s: %0d command beats, %0d nodes, %0d result beats, %0d child-list words, generated for LANES %0d",
             name, num_cmd, num_nodes, num_res, num_wr, counts[5]);
  endtask

endpackage
