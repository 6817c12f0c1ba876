// Tree search of one lane. Levels 0 to 4 compare the key with the shared flop
// keys, one level a stage. Levels 5 to 7 take two stages each: the node drives
// the SRAM address, and the compare after the SRAM output registers the next
// node. After level 7 the node number is the range index. The front hold stops
// the stage clock; the table port reaches the SRAMs only while the lane is idle.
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

  logic            stage_clk;
  logic [12:2]     stage_valid;
  lane_request_t   stage_request [2:12];

  // node registers, named by stage
  logic            s2_node;
  logic [1:0]      s3_node;
  logic [2:0]      s4_node;
  logic [3:0]      s5_node;
  logic [4:0]      s6_node;
  logic [4:0]      s7_node;
  logic [5:0]      s8_node;
  logic [5:0]      s9_node;
  logic [6:0]      s10_node;
  logic [6:0]      s11_node;
  logic [7:0]      s12_node;

  logic [3:0]      s3_select;
  logic [7:0]      s4_select;
  logic [15:0]     s5_select;

  logic [1:0][63:0]  level1_keys;
  logic [3:0][63:0]  level2_keys;
  logic [7:0][63:0]  level3_keys;
  logic [15:0][63:0] level4_keys;
  logic [63:0]       level1_key;
  logic [63:0]       level2_key;
  logic [63:0]       level3_key;
  logic [63:0]       level4_key;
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

  // Levels 0 to 4: flop keys. From level 2 on each stage keeps the node
  // one-hot beside the binary one, so the key select is an AND-OR with no
  // decode ahead of the compare.
  assign level1_keys = tree_keys[2:1];
  assign level2_keys = tree_keys[6:3];
  assign level3_keys = tree_keys[14:7];
  assign level4_keys = tree_keys[30:15];

  assign level1_key = level1_keys[s2_node];

  always_comb begin
    level2_key = '0;
    level3_key = '0;
    level4_key = '0;
    for (int i = 0; i < 4; i++) begin
      level2_key |= {64{s3_select[i]}} & level2_keys[i];
    end
    for (int i = 0; i < 8; i++) begin
      level3_key |= {64{s4_select[i]}} & level3_keys[i];
    end
    for (int i = 0; i < 16; i++) begin
      level4_key |= {64{s5_select[i]}} & level4_keys[i];
    end
  end

  assign level0_right = in_data.request.key >= tree_keys[0];
  assign level1_right = stage_request[2].request.key >= level1_key;
  assign level2_right = stage_request[3].request.key >= level2_key;
  assign level3_right = stage_request[4].request.key >= level3_key;
  assign level4_right = stage_request[5].request.key >= level4_key;

  always_ff @(posedge stage_clk) begin
    s2_node <= level0_right;
    s3_node <= {s2_node, level1_right};
    s4_node <= {s3_node, level2_right};
    s5_node <= {s4_node, level3_right};
    s6_node <= {s5_node, level4_right};
  end

  always_ff @(posedge stage_clk) begin
    s3_select <= 4'd1 << {s2_node, level1_right};
    for (int i = 0; i < 4; i++) begin
      s4_select[2 * i] <= s3_select[i] & ~level2_right;
      s4_select[2 * i + 1] <= s3_select[i] & level2_right;
    end
    for (int i = 0; i < 8; i++) begin
      s5_select[2 * i] <= s4_select[i] & ~level3_right;
      s5_select[2 * i + 1] <= s4_select[i] & level3_right;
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

  always_ff @(posedge stage_clk) begin
    s7_node <= s6_node;
    s8_node <= {s7_node, stage_request[7].request.key >= {level5_high_rdata[31:0], level5_low_rdata[31:0]}};
    s9_node <= s8_node;
    s10_node <= {s9_node, stage_request[9].request.key >= level6_rdata};
    s11_node <= s10_node;
    s12_node <= {s11_node, stage_request[11].request.key >= level7_rdata};
  end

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
