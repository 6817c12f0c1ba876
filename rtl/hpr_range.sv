// Range step of one lane. The range index addresses the record SRAM, the
// record is registered, and two more stages turn the key into a host index:
// the offset, the alignment, the count limit and the key and base shifted by
// the stride first, then the count check, the hit and the host add. The front
// hold stops the stage clock; the table port reaches the SRAM only while the
// lane is idle.
module hpr_range
  import hpr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 hold,
  input  logic                 in_valid,
  input  lane_request_t        in_data,
  input  logic [7:0]           in_range,
  input  logic                 table_en,
  input  logic                 table_we,
  input  logic [7:0]           table_index,
  input  logic [127:0]         table_wdata,
  output logic [127:0]         table_rdata,
  output logic                 out_valid,
  output host_request_t        out_data,
  output logic                 busy
);

  logic            stage_clk;
  logic [127:0]    record_rdata;
  range_record_t   record;
  logic [7:0]      record_addr;
  logic            record_ce;
  logic            table_read_q;

  // record read stage
  logic            s13_valid;
  lane_request_t   s13_request;
  logic [7:0]      s13_range;

  // record register
  logic            s14_valid;
  lane_request_t   s14_request;
  logic [63:0]     s14_base;
  logic [5:0]      s14_stride;
  logic [15:0]     s14_count;
  logic [11:0]     s14_first;
  logic            s14_record_valid;

  // offset stage
  logic            s15_valid;
  lane_request_t   s15_request;
  logic [63:0]     s15_offset;
  logic            s15_above;
  logic            s15_aligned;
  logic [78:0]     s15_limit;
  logic [11:0]     s15_key_step;
  logic [11:0]     s15_base_step;
  logic [11:0]     s15_first;
  logic            s15_record_valid;

  logic [64:0]     difference;
  logic [63:0]     stride_mask;
  logic [11:0]     key_step;
  logic [11:0]     base_step;
  logic            within_count;
  logic            hit;
  logic [11:0]     host;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (~hold),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  // Record SRAM. A held read stage keeps its own index on the address, so the
  // macro reads again the record that stands at its output.
  always_comb begin
    record_addr = hold ? s13_range : in_range;
    if (table_en) begin
      record_addr = table_index;
    end
  end

  assign record_ce = table_en | (hold ? s13_valid : in_valid);

  sram_256x128 u_records (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (record_ce),
    .we      (table_en & table_we),
    .addr    (record_addr),
    .wdata   (table_wdata),
    .rdata   (record_rdata)
  );

  assign record = range_record_t'(record_rdata);

  // valid flags
  always_ff @(posedge stage_clk) begin
    if (rst) begin
      s13_valid <= 1'b0;
      s14_valid <= 1'b0;
      s15_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      s13_valid <= in_valid;
      s14_valid <= s13_valid;
      s15_valid <= s14_valid;
      out_valid <= s15_valid;
    end
  end

  // read stage and record register
  always_ff @(posedge stage_clk) begin
    s13_request <= in_data;
    s13_range <= in_range;
    s14_request <= s13_request;
    s14_base <= record.base;
    s14_stride <= record.stride;
    s14_count <= record.count;
    s14_first <= record.first;
    s14_record_valid <= record.valid;
  end

  // We keep the stride shift off the subtract. A hit has key and base equal
  // in their low stride bits, so its step number is (key >> stride) -
  // (base >> stride), and step < count holds exactly when offset < count <<
  // stride.
  assign difference = {1'b0, s14_request.request.key} - {1'b0, s14_base};
  assign stride_mask = ~({64{1'b1}} << s14_stride);
  assign key_step = 12'(s14_request.request.key >> s14_stride);
  assign base_step = 12'(s14_base >> s14_stride);

  always_ff @(posedge stage_clk) begin
    s15_request <= s14_request;
    s15_offset <= difference[63:0];
    s15_above <= ~difference[64];
    s15_aligned <= ((s14_request.request.key ^ s14_base) & stride_mask) == 64'd0;
    s15_limit <= {63'd0, s14_count} << s14_stride;
    s15_key_step <= key_step;
    s15_base_step <= base_step;
    s15_first <= s14_first;
    s15_record_valid <= s14_record_valid;
  end

  // count check, hit and host index
  assign within_count = (s15_limit[78:64] != 15'd0) || (s15_offset < s15_limit[63:0]);
  assign hit = s15_record_valid & s15_above & s15_aligned & within_count;
  assign host = s15_first + s15_key_step - s15_base_step;

  always_ff @(posedge stage_clk) begin
    out_data.lane_request <= s15_request;
    out_data.hit <= hit;
    out_data.host <= hit ? host : 12'd0;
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
    if (table_read_q) begin
      table_rdata <= record_rdata;
    end
  end

  assign busy = s13_valid | s14_valid | s15_valid | out_valid;

endmodule
