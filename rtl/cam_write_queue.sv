// Write queue of one window macro, head at entry 0 so that write data leave a register.
module cam_write_queue #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        push,
  input  logic [5:0]  push_addr,
  input  logic [63:0] push_data,
  output logic        not_full,
  input  logic        pop,
  output logic        head_valid,
  output logic [5:0]  head_addr,
  output logic [63:0] head_data,
  output logic [1:0]  slot_pending        // a write of slot s is still queued
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [5:0]         addr [DEPTH];
  logic [63:0]        data [DEPTH];
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] fill_index;

  // OCCUPANCY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // The new entry lands behind the last one that stays.
  assign fill_index = count - COUNT_W'(pop);

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [5:0]  next_addr;
    logic [63:0] next_data;

    if (i < DEPTH - 1) begin : g_shift
      assign next_addr = addr[i + 1];
      assign next_data = data[i + 1];
    end else begin : g_last
      assign next_addr = addr[i];
      assign next_data = data[i];
    end

    always_ff @(posedge clk) begin
      if (push && fill_index == COUNT_W'(i)) begin
        addr[i] <= push_addr;
        data[i] <= push_data;
      end else if (pop) begin
        addr[i] <= next_addr;
        data[i] <= next_data;
      end
    end
  end

  assign not_full = (count != COUNT_W'(DEPTH));
  assign head_valid = (count != '0);
  assign head_addr = addr[0];
  assign head_data = data[0];

  // PENDING SLOTS
  always_comb begin
    slot_pending = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (COUNT_W'(i) < count) begin
        slot_pending[addr[i][5]] = 1'b1;
      end
    end
  end

  // CHECKS
  queue_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && !not_full));
  queue_underflow: assert property (@(posedge clk) disable iff (!rst_n) !(pop && !head_valid));

endmodule
