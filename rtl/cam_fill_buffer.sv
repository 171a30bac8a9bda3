// Beat buffer between the fill port and the per-macro write queues, head at entry 0.
module cam_fill_buffer #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 264
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             not_full,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             next_valid,
  output logic [WIDTH-1:0] next_data,
  input  logic             pop,
  input  logic             pop_next      // only with pop: entry 1 leaves too
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  // The head and the entry behind it are registers rather than read multiplexers, because
  // the write queues that they feed lie along the macro channels.
  logic [WIDTH-1:0]   entries [DEPTH];
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] removed;
  logic [COUNT_W-1:0] fill_index;
  logic               empty;

  assign removed = COUNT_W'(pop) + COUNT_W'(pop_next);

  // OCCUPANCY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(push) - removed;
    end
  end

  assign fill_index = count - removed;

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] shift_one;
    logic [WIDTH-1:0] shift_two;

    if (i < DEPTH - 1) begin : g_one
      assign shift_one = entries[i + 1];
    end else begin : g_one_last
      assign shift_one = entries[i];
    end

    if (i < DEPTH - 2) begin : g_two
      assign shift_two = entries[i + 2];
    end else begin : g_two_last
      assign shift_two = entries[i];
    end

    always_ff @(posedge clk) begin
      if (push && fill_index == COUNT_W'(i)) begin
        entries[i] <= push_data;
      end else if (pop_next) begin
        entries[i] <= shift_two;
      end else if (pop) begin
        entries[i] <= shift_one;
      end
    end
  end

  assign not_full = (count != COUNT_W'(DEPTH));
  assign empty = (count == '0);
  assign head_valid = !empty;
  assign head_data = entries[0];
  assign next_valid = (count > COUNT_W'(1));
  assign next_data = entries[1];

  // CHECKS
  fill_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && !not_full));
  fill_underflow: assert property (@(posedge clk) disable iff (!rst_n) !(pop && empty));
  fill_second_pop: assert property (@(posedge clk) disable iff (!rst_n) !(pop_next && !(pop && next_valid)));

endmodule
