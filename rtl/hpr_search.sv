// Tree search of one lane. Levels 0 to 4 compare the key with the shared flop
// keys, one level a stage. Levels 5 to 7 take two stages each: the node drives
// the SRAM address, and the stage after the read registers the compare, which
// completes the next node in front of the next address. After level 7 the node
// number is the range index. The front hold stops the stage clock; the table
// port reaches the SRAMs only while the lane is idle.
module hpr_search
  import hpr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 hold,
  input  logic                 in_valid,
  input  lane_request_t        in_data,
  input  logic [30:0][63:0]    tree_keys,
  input  logic                 table_en,
  input  logic                 table_we,
  input  logic [1:0]           table_level,
  input  logic [6:0]           table_index,
  input  logic [63:0]          table_wdata,
  output logic [63:0]          table_rdata,
  output logic                 out_valid,
  output lane_request_t        out_data,
  output logic [7:0]           out_range,
  output logic                 busy
);

  // Key against node key in 8-bit chunks. A stage registers the chunk
  // results and the next one combines them, so no stage holds a whole 64-bit
  // compare behind a key select or an SRAM read.
  typedef struct packed {
    logic [7:1] above;
    logic [7:1] equal;
    logic       low_at_least;
  } chunks_t;

  function automatic chunks_t compare_chunks(input logic [63:0] key, input logic [63:0] node_key);
    chunks_t result;
    for (int c = 1; c < 8; c++) begin
      result.above[c] = key[8 * c +: 8] > node_key[8 * c +: 8];
      result.equal[c] = key[8 * c +: 8] == node_key[8 * c +: 8];
    end
    result.low_at_least = key[7:0] >= node_key[7:0];
    return result;
  endfunction

  // The chunks merge in pairs, high over low, in three steps.
  function automatic logic at_least(input chunks_t chunks);
    logic [7:0] above;
    logic [7:0] equal;
    above = {chunks.above, chunks.low_at_least};
    equal = {chunks.equal, 1'b0};
    for (int span = 1; span < 8; span *= 2) begin
      for (int c = 0; c < 8; c += 2 * span) begin
        above[c] = above[c + span] | (equal[c + span] & above[c]);
        equal[c] = equal[c + span] & equal[c];
      end
    end
    return above[0];
  endfunction

  logic            stage_clk;
  logic [12:2]     stage_valid;
  lane_request_t   stage_request [2:12];

  // node registers, named by stage
  logic [1:0]      s3_node;
  logic [2:0]      s4_node;
  logic [3:0]      s5_node;
  logic [4:0]      s6_node;
  logic [4:0]      s7_node;
  logic [4:0]      s8_parent;
  logic [5:0]      s8_node;
  logic [5:0]      s9_node;
  logic [5:0]      s10_parent;
  logic [6:0]      s10_node;
  logic [6:0]      s11_node;
  logic [6:0]      s12_parent;
  logic [7:0]      s12_node;

  logic [3:0]      s3_select;
  logic [7:0]      s4_select;

  // chunk results for the keys that the next level may need
  chunks_t         s2_level0;
  chunks_t [1:0]   s2_level1;
  chunks_t [3:0]   s3_level2;
  chunks_t [1:0]   s4_level3;
  chunks_t [1:0]   s5_level4;
  chunks_t         s8_level5;
  chunks_t         s10_level6;
  chunks_t         s12_level7;

  logic [1:0][63:0]  level1_keys;
  logic [3:0][63:0]  level2_keys;
  logic [7:0][63:0]  level3_keys;
  logic [15:0][63:0] level4_keys;
  logic [1:0][63:0]  level3_pair;
  logic [1:0][63:0]  level4_pair;
  logic              level0_right;
  logic              level1_right;
  logic              level2_right;
  logic              level3_right;
  logic              level4_right;

  logic [45:0]     level5_low_rdata;
  logic [45:0]     level5_high_rdata;
  logic [63:0]     level6_rdata;
  logic [63:0]     level7_rdata;
  logic [4:0]      level5_addr;
  logic [6:0]      level6_addr;
  logic [6:0]      level7_addr;
  logic            level5_ce;
  logic            level6_ce;
  logic            level7_ce;
  logic            level5_table;
  logic            level6_table;
  logic            level7_table;

  logic            table_read_q;
  logic [1:0]      table_level_q;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (~hold),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[11:2], in_valid};
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_request[2] <= in_data;
    for (int s = 3; s <= 12; s++) begin
      stage_request[s] <= stage_request[s - 1];
    end
  end

  // Levels 0 to 4: flop keys. Each stage combines the chunk results that
  // the stage before registered, picked by the node, and compares the key
  // with the keys that the next level may need: all of levels 0 to 2, and the
  // two children of the node from level 3 on. The one-hot node makes each
  // pair select an AND-OR.
  assign level1_keys = tree_keys[2:1];
  assign level2_keys = tree_keys[6:3];
  assign level3_keys = tree_keys[14:7];
  assign level4_keys = tree_keys[30:15];

  always_comb begin
    level3_pair = '0;
    level4_pair = '0;
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 4; i++) begin
        level3_pair[b] |= {64{s3_select[i]}} & level3_keys[2 * i + b];
      end
      for (int i = 0; i < 8; i++) begin
        level4_pair[b] |= {64{s4_select[i]}} & level4_keys[2 * i + b];
      end
    end
  end

  assign level0_right = at_least(s2_level0);
  assign level1_right = at_least(s2_level1[level0_right]);
  assign level2_right = at_least(s3_level2[s3_node]);
  assign level3_right = at_least(s4_level3[s4_node[0]]);
  assign level4_right = at_least(s5_level4[s5_node[0]]);

  always_ff @(posedge stage_clk) begin
    s3_node <= {level0_right, level1_right};
    s4_node <= {s3_node, level2_right};
    s5_node <= {s4_node, level3_right};
    s6_node <= {s5_node, level4_right};
  end

  always_ff @(posedge stage_clk) begin
    s3_select <= 4'd1 << {level0_right, level1_right};
    for (int i = 0; i < 4; i++) begin
      s4_select[2 * i] <= s3_select[i] & ~level2_right;
      s4_select[2 * i + 1] <= s3_select[i] & level2_right;
    end
  end

  always_ff @(posedge stage_clk) begin
    s2_level0 <= compare_chunks(in_data.request.key, tree_keys[0]);
    for (int b = 0; b < 2; b++) begin
      s2_level1[b] <= compare_chunks(in_data.request.key, level1_keys[b]);
      s4_level3[b] <= compare_chunks(stage_request[3].request.key, level3_pair[b]);
      s5_level4[b] <= compare_chunks(stage_request[4].request.key, level4_pair[b]);
    end
    for (int i = 0; i < 4; i++) begin
      s3_level2[i] <= compare_chunks(stage_request[2].request.key, level2_keys[i]);
    end
  end

  // SRAM levels. A held read stage keeps its own node on the address, so the
  // macro reads again the row whose data stands at its output; the node one
  // stage earlier belongs to the next request.
  assign level5_table = table_en & (table_level == 2'd1);
  assign level6_table = table_en & (table_level == 2'd2);
  assign level7_table = table_en & (table_level == 2'd3);

  always_comb begin
    level5_addr = hold ? s7_node : s6_node;
    level6_addr = hold ? {1'b0, s9_node} : {1'b0, s8_node};
    level7_addr = hold ? s11_node : s10_node;
    if (table_en) begin
      level5_addr = table_index[4:0];
      level6_addr = table_index;
      level7_addr = table_index;
    end
  end

  assign level5_ce = level5_table | (hold ? stage_valid[7] : stage_valid[6]);
  assign level6_ce = level6_table | (hold ? stage_valid[9] : stage_valid[8]);
  assign level7_ce = level7_table | (hold ? stage_valid[11] : stage_valid[10]);

  sram_32x46 u_level5_low (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (level5_ce),
    .we      (level5_table & table_we),
    .addr    (level5_addr),
    .wdata   ({14'd0, table_wdata[31:0]}),
    .rdata   (level5_low_rdata)
  );

  sram_32x46 u_level5_high (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (level5_ce),
    .we      (level5_table & table_we),
    .addr    (level5_addr),
    .wdata   ({14'd0, table_wdata[63:32]}),
    .rdata   (level5_high_rdata)
  );

  sram_128x64 u_level6 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (level6_ce),
    .we      (level6_table & table_we),
    .addr    (level6_addr),
    .wdata   (table_wdata),
    .rdata   (level6_rdata)
  );

  sram_128x64 u_level7 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (level7_ce),
    .we      (level7_table & table_we),
    .addr    (level7_addr),
    .wdata   (table_wdata),
    .rdata   (level7_rdata)
  );

  // SRAM levels: the stage after the read registers the chunk results, and
  // the node is completed in front of the next address.
  always_ff @(posedge stage_clk) begin
    s7_node <= s6_node;
    s8_parent <= s7_node;
    s8_level5 <= compare_chunks(stage_request[7].request.key, {level5_high_rdata[31:0], level5_low_rdata[31:0]});
    s9_node <= s8_node;
    s10_parent <= s9_node;
    s10_level6 <= compare_chunks(stage_request[9].request.key, level6_rdata);
    s11_node <= s10_node;
    s12_parent <= s11_node;
    s12_level7 <= compare_chunks(stage_request[11].request.key, level7_rdata);
  end

  assign s8_node = {s8_parent, at_least(s8_level5)};
  assign s10_node = {s10_parent, at_least(s10_level6)};
  assign s12_node = {s12_parent, at_least(s12_level7)};

  // table reads
  always_ff @(posedge clk) begin
    if (rst) begin
      table_read_q <= 1'b0;
    end else begin
      table_read_q <= table_en & ~table_we;
    end
  end

  always_ff @(posedge clk) begin
    if (table_en) begin
      table_level_q <= table_level;
    end
    if (table_read_q) begin
      case (table_level_q)
        2'd1:    table_rdata <= {level5_high_rdata[31:0], level5_low_rdata[31:0]};
        2'd2:    table_rdata <= level6_rdata;
        default: table_rdata <= level7_rdata;
      endcase
    end
  end

  assign out_valid = stage_valid[12];
  assign out_data = stage_request[12];
  assign out_range = s12_node;
  assign busy = |stage_valid;

endmodule
