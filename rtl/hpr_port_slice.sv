// Two-entry request slice of one port, with a registered ready
module hpr_port_slice
  import hpr_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          block,
  input  logic          in_valid,
  input  request_t      in_data,
  input  logic [31:0]   in_now,
  output logic          in_ready,
  output logic          out_valid,
  output request_t      out_data,
  output logic [31:0]   out_now,
  input  logic          out_take
);

  typedef struct packed {
    request_t    request;
    logic [31:0] now;
  } entry_t;

  entry_t     entry [2];
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       push;
  logic [1:0] count_kept;
  logic [1:0] count_added;
  logic       full_next;

  assign push = in_valid & in_ready;

  // The valid input arrives late in the cycle, so the count and ready for
  // the next cycle are formed both ways and picked by the push at the end.
  assign count_kept = out_take ? count - 2'd1 : count;
  assign count_added = out_take ? count : count + 2'd1;
  assign count_next = push ? count_added : count_kept;
  assign full_next = push ? (count_added == 2'd2) : (count_kept == 2'd2);

  // pointers, count and ready
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (out_take) begin
        read_pointer <= ~read_pointer;
      end
      count <= count_next;
      in_ready <= ~block & ~full_next;
    end
  end

  // Entries, stamped with now at the transfer edge. The entry at the write
  // pointer is free whenever the slice is not full, so it loads on that
  // alone: the late valid input and the ready output flop stay off the
  // enables of the 384 data flops.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (count != 2'd2 && write_pointer == 1'(i)) begin
        entry[i].request <= in_data;
        entry[i].now <= in_now;
      end
    end
  end

  assign out_valid = count != 2'd0;
  assign out_data = entry[read_pointer].request;
  assign out_now = entry[read_pointer].now;

endmodule
