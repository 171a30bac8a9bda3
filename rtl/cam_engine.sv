// Camera engine: window store of eight macros, tap select and bilinear filters.
module cam_engine
  import svc_pkg::*;
#(
  parameter int PIXELS_PER_CYCLE = 4,
  parameter int TAG_W = 30,
  parameter int FILL_DEPTH = 8,
  parameter int QUEUE_DEPTH = 3
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    frame_start,

  // window fill
  input  logic                                    fill_valid,
  output logic                                    fill_ready,
  input  logic                                    fill_slot,
  input  logic [3:0]                              fill_row,
  input  logic [1:0]                              fill_col,
  input  logic [255:0]                            fill_data,
  input  logic                                    fill_last,

  // pixel groups
  input  logic                                    grp_valid,
  output logic                                    grp_ready,
  input  logic                                    grp_slot,
  input  logic                                    grp_first,
  input  logic                                    grp_last,
  input  logic                                    grp_used,
  input  logic [PIXELS_PER_CYCLE-1:0][17:0]       grp_pixels,   // {cx, cy, fx, fy}
  input  logic [TAG_W-1:0]                        grp_tag,

  // filtered pixels
  output logic                                    pix_valid,
  output logic [PIXELS_PER_CYCLE-1:0][7:0]        pix_y,
  output logic [PIXELS_PER_CYCLE-1:0][7:0]        pix_u,
  output logic [PIXELS_PER_CYCLE-1:0][7:0]        pix_v,
  output logic [PIXELS_PER_CYCLE-1:0]             pix_tap_error,
  output logic [TAG_W-1:0]                        pix_tag,

  // memory test
  input  mbist_cmd_t                              mbist_cmd,
  output logic [7:0]                              mbist_fail
);

  localparam int P = PIXELS_PER_CYCLE;
  localparam int BEAT_W = 264;
  localparam int FILTER_STAGES = 3;
  localparam int FILL_TO_PIXEL_LIMIT = 12;       // 14 from the read port, less the R register and the fill stage

  typedef enum logic [1:0] {
    SLOT_FREE    = 2'd0,
    SLOT_FILLING = 2'd1,
    SLOT_READY   = 2'd2,
    SLOT_READING = 2'd3
  } slot_state_t;

  // FILL BUFFER
  logic              fill_push;
  logic              beat_valid;
  logic [BEAT_W-1:0] beat;
  logic              beat_slot;
  logic [3:0]        beat_row;
  logic [1:0]        beat_col;
  logic              beat_last;
  logic [255:0]      beat_data;
  logic              beat_move;
  logic              second_valid;
  logic [BEAT_W-1:0] second;
  logic              second_slot;
  logic [3:0]        second_row;
  logic [1:0]        second_col;
  logic              second_last;
  logic [255:0]      second_data;
  logic              second_move;

  assign fill_push = fill_valid && fill_ready;

  cam_fill_buffer #(
    .DEPTH (FILL_DEPTH),
    .WIDTH (BEAT_W)
  ) u_fill_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (frame_start),
    .push       (fill_push),
    .push_data  ({fill_slot, fill_row, fill_col, fill_last, fill_data}),
    .not_full   (fill_ready),
    .head_valid (beat_valid),
    .head_data  (beat),
    .next_valid (second_valid),
    .next_data  (second),
    .pop        (beat_move),
    .pop_next   (second_move)
  );

  assign {beat_slot, beat_row, beat_col, beat_last, beat_data} = beat;
  assign {second_slot, second_row, second_col, second_last, second_data} = second;

  // BEATS TO WRITE QUEUES
  // Word k of a beat goes to word bank k mod 2 and row bank (row + 2 col + k / 2) mod 4.
  logic [1:0]       beat_bank;
  logic [1:0]       second_bank;
  logic [7:0]       queue_push;
  logic [7:0][5:0]  queue_push_addr;
  logic [7:0][63:0] queue_push_data;
  logic [7:0]       queue_not_full;
  logic [7:0]       beat_target;
  logic [7:0]       second_target;
  logic [7:0]       beat_done;        // words of the head already queued
  logic [7:0]       second_done;      // words of the beat behind it already queued
  logic [7:0]       beat_word;
  logic [7:0]       second_word;
  logic [7:0]       beat_taken;
  logic [7:0]       second_taken;
  logic             second_joins;
  logic             slot_accepts_beat;

  assign beat_bank = beat_row[1:0] + {beat_col[0], 1'b0};
  assign second_bank = second_row[1:0] + {second_col[0], 1'b0};

  // A macro takes the head's word while the head still has one for it, and otherwise the second beat's.
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      logic [1:0] offset;
      logic [1:0] second_offset;

      offset = 2'(m >> 1) - beat_bank;
      second_offset = 2'(m >> 1) - second_bank;
      beat_target[m] = (offset[1] == 1'b0);
      second_target[m] = (second_offset[1] == 1'b0);
      if (beat_target[m] && !beat_done[m]) begin
        queue_push_addr[m] = {beat_slot, beat_row[3:2], beat_col, offset[0]};
        queue_push_data[m] = beat_data[64 * (2 * offset[0] + m % 2) +: 64];
      end else begin
        queue_push_addr[m] = {second_slot, second_row[3:2], second_col, second_offset[0]};
        queue_push_data[m] = second_data[64 * (2 * second_offset[0] + m % 2) +: 64];
      end
    end
  end

  // Each macro queue takes one word a cycle, from the head or else from the beat behind it when
  // both fill the same part, and a beat leaves once all its words are queued. Where a window row
  // changes, two neighbouring beats share two macros, and the other macros then need not wait.
  assign second_joins = second_valid && (second_slot == beat_slot) && !beat_last;
  assign beat_word = {8{beat_valid && slot_accepts_beat}} & beat_target & ~beat_done;
  assign second_word = {8{second_joins && slot_accepts_beat}} & second_target & ~second_done;
  assign queue_push = queue_not_full & (beat_word | second_word);
  assign beat_taken = queue_push & beat_word;
  assign second_taken = queue_push & ~beat_word;

  assign beat_move = beat_valid && slot_accepts_beat && ((beat_word & ~beat_taken) == '0);
  assign second_move = beat_move && second_joins && ((second_word & ~second_taken) == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_done <= '0;
      second_done <= '0;
    end else if (frame_start || second_move) begin
      beat_done <= '0;
      second_done <= '0;
    end else if (beat_move) begin
      beat_done <= second_done | second_taken;
      second_done <= '0;
    end else begin
      beat_done <= beat_done | beat_taken;
      second_done <= second_done | second_taken;
    end
  end

  // SLOT STATES
  slot_state_t [1:0] slot_state;
  logic [1:0]        slot_last_moved;
  logic [1:0]        slot_pending;
  logic [1:0]        slot_filled;
  logic [7:0][1:0]   queue_slot_pending;
  logic              group_take;
  logic              release_slot;
  logic              release_valid;

  always_comb begin
    slot_pending = '0;
    for (int m = 0; m < 8; m++) begin
      slot_pending = slot_pending | queue_slot_pending[m];
    end
    for (int s = 0; s < 2; s++) begin
      slot_filled[s] = (slot_state[s] == SLOT_READY) || ((slot_state[s] == SLOT_FILLING) && slot_last_moved[s] && !slot_pending[s]);
    end
  end

  assign slot_accepts_beat = (slot_state[beat_slot] == SLOT_FREE) || ((slot_state[beat_slot] == SLOT_FILLING) && !slot_last_moved[beat_slot]);

  // A first group needs its slot filled, and later groups of the part find it being read.
  assign grp_ready = !grp_used || (grp_first ? slot_filled[grp_slot] : (slot_state[grp_slot] == SLOT_READING));
  assign group_take = grp_valid && grp_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state <= {SLOT_FREE, SLOT_FREE};
      slot_last_moved <= '0;
    end else if (frame_start) begin
      slot_state <= {SLOT_FREE, SLOT_FREE};
      slot_last_moved <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (release_valid && release_slot == 1'(s)) begin
          slot_state[s] <= SLOT_FREE;
        end else if (group_take && grp_used && grp_slot == 1'(s)) begin
          slot_state[s] <= SLOT_READING;
          slot_last_moved[s] <= 1'b0;
        end else if (slot_filled[s]) begin
          slot_state[s] <= SLOT_READY;
        end else if (beat_move && beat_slot == 1'(s)) begin
          slot_state[s] <= SLOT_FILLING;
          if (beat_last || (second_move && second_last)) begin
            slot_last_moved[s] <= 1'b1;
          end
        end
      end
    end
  end

  // GROUP STAGE
  logic                 group_valid;
  logic                 group_used;
  logic                 group_first;
  logic                 group_last;
  logic                 group_slot;
  logic [3:0]           group_row;
  logic [3:0]           group_word;
  logic [P-1:0][17:0]   group_pixels;
  logic [TAG_W-1:0]     group_tag;
  logic [3:0]           min_row;
  logic [3:0]           min_word;
  logic [P-1:0][1:0]    group_dy;
  logic [P-1:0][2:0]    group_dx;
  logic [P-1:0]         group_outside;

  // Window row r0 and word w0 of the group, and every tap's place relative to them. The pairwise
  // differences give both the minimum and the offsets, so that nothing waits for the minimum.
  logic [P-1:0][1:0] min_dy;
  logic [P-1:0][2:0] min_dx;
  logic [P-1:0]      outside;

  always_comb begin
    logic [P-1:0][P-1:0][4:0] row_diff;
    logic [P-1:0][P-1:0][6:0] column_diff;
    logic [P-1:0]             row_least;
    logic [P-1:0]             word_least;
    logic [P-1:0][3:0]        dy;
    logic [P-1:0][5:0]        dx;

    for (int i = 0; i < P; i++) begin
      for (int k = 0; k < P; k++) begin
        row_diff[i][k] = {1'b0, grp_pixels[i][11:8]} - {1'b0, grp_pixels[k][11:8]};
        column_diff[i][k] = {1'b0, grp_pixels[i][17:12]} - {1'b0, grp_pixels[k][17:14], 2'b00};
      end
    end
    for (int i = 0; i < P; i++) begin
      row_least[i] = 1'b1;
      word_least[i] = 1'b1;
      for (int k = 0; k < P; k++) begin
        if (k < i) begin
          row_least[i] = row_least[i] && row_diff[i][k][4];
          word_least[i] = word_least[i] && !column_diff[k][i][6] && (column_diff[k][i][5:0] > 6'd3);
        end else if (k > i) begin
          row_least[i] = row_least[i] && !row_diff[k][i][4];
          word_least[i] = word_least[i] && !column_diff[k][i][6];
        end
      end
    end
    min_row = '0;
    min_word = '0;
    for (int i = 0; i < P; i++) begin
      min_row = min_row | ({4{row_least[i]}} & grp_pixels[i][11:8]);
      min_word = min_word | ({4{word_least[i]}} & grp_pixels[i][17:14]);
    end
    for (int i = 0; i < P; i++) begin
      dy[i] = '0;
      dx[i] = '0;
      for (int k = 0; k < P; k++) begin
        dy[i] = dy[i] | ({4{row_least[k]}} & row_diff[i][k][3:0]);
        dx[i] = dx[i] | ({6{word_least[k]}} & column_diff[i][k][5:0]);
      end
      min_dy[i] = dy[i][1:0];
      min_dx[i] = dx[i][2:0];
      outside[i] = (dy[i] > 4'd2) || (dx[i] > 6'd6) || (grp_pixels[i][11:8] == 4'd15) || (grp_pixels[i][17:12] == 6'd63);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= group_take && !frame_start;
    end
  end

  // Loaded in every cycle, so that the take reaches only the valid bit and the slot states.
  always_ff @(posedge clk) begin
    group_used <= grp_used;
    group_first <= grp_first;
    group_last <= grp_last;
    group_slot <= grp_slot;
    group_row <= min_row;
    group_word <= min_word;
    group_pixels <= grp_pixels;
    group_tag <= grp_tag;
    group_dy <= min_dy;
    group_dx <= min_dx;
    group_outside <= outside;
  end

  assign release_valid = group_valid && group_used && group_last;
  assign release_slot = group_slot;

  // READ CONTROL
  logic [7:0]         read_enable;
  logic [7:0][5:0]    read_addr;
  logic [P-1:0][1:0]  address_dy;
  logic [P-1:0][2:0]  address_dx;
  logic [P-1:0]       address_error;

  cam_read_ctrl #(
    .PIXELS_PER_CYCLE (P)
  ) u_read_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (frame_start),
    .group_valid   (group_valid),
    .group_used    (group_used),
    .group_first   (group_first),
    .group_slot    (group_slot),
    .group_row     (group_row),
    .group_word    (group_word),
    .pixel_dy      (group_dy),
    .pixel_dx      (group_dx),
    .pixel_error   (group_outside),
    .read_enable   (read_enable),
    .read_addr     (read_addr),
    .address_dy    (address_dy),
    .address_dx    (address_dx),
    .address_error (address_error)
  );

  // ADDRESS STAGE
  logic                 address_valid;
  logic                 address_used;
  logic                 address_first;
  logic                 address_slot;
  logic [3:0]           address_row;
  logic [3:0]           address_word;
  logic [P-1:0][17:0]   address_pixels;
  logic [TAG_W-1:0]     address_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= group_valid && !frame_start;
    end
  end

  always_ff @(posedge clk) begin
    address_used <= group_used;
    address_first <= group_first;
    address_slot <= group_slot;
    address_row <= group_row;
    address_word <= group_word;
    address_pixels <= group_pixels;
    address_tag <= group_tag;
  end

  // WINDOW MACROS
  // A filter read always wins the port, and the queue writes in any cycle its macro is not read.
  logic [7:0]       queue_head_valid;
  logic [7:0][5:0]  queue_head_addr;
  logic [7:0][63:0] queue_head_data;
  logic [7:0]       queue_pop;
  logic [7:0][63:0] read_word;

  for (genvar m = 0; m < 8; m++) begin : g_macro
    logic       mem_enable;
    logic       mem_write;
    logic [5:0] mem_addr;

    cam_write_queue #(
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .clear        (frame_start),
      .push         (queue_push[m]),
      .push_addr    (queue_push_addr[m]),
      .push_data    (queue_push_data[m]),
      .not_full     (queue_not_full[m]),
      .pop          (queue_pop[m]),
      .head_valid   (queue_head_valid[m]),
      .head_addr    (queue_head_addr[m]),
      .head_data    (queue_head_data[m]),
      .slot_pending (queue_slot_pending[m])
    );

    assign queue_pop[m] = queue_head_valid[m] && !read_enable[m];
    assign mem_enable = read_enable[m] || queue_head_valid[m];
    assign mem_write = queue_pop[m];
    assign mem_addr = read_enable[m] ? read_addr[m] : queue_head_addr[m];

    sram_window u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .mem_enable (mem_enable),
      .mem_write  (mem_write),
      .mem_addr   (mem_addr),
      .mem_wdata  (queue_head_data[m]),
      .mem_rdata  (read_word[m]),
      .mbist_cmd  (mbist_cmd),
      .mbist_fail (mbist_fail[m])
    );
  end

  // TAP SELECT CODES
  logic                      macro_valid;
  logic                      macro_used;
  logic                      macro_first;
  logic                      macro_slot;
  logic [P-1:0][7:0]         macro_fraction;    // {fx, fy}
  logic [P-1:0]              macro_error;
  logic [TAG_W-1:0]          macro_tag;
  logic [P-1:0][3:0][4:0]    macro_select;
  logic [P-1:0][3:0][4:0]    tap_code;

  always_comb begin
    for (int i = 0; i < P; i++) begin
      for (int t = 0; t < 4; t++) begin
        logic [1:0] row_offset;
        logic [2:0] column;
        logic [4:0] word;
        logic [1:0] bank;

        row_offset = address_dy[i] + 2'(t >> 1);
        column = address_dx[i] + 3'(t % 2);
        word = {1'b0, address_word} + 5'(column[2]);
        bank = address_row[1:0] + row_offset + word[2:1];
        tap_code[i][t] = {bank, word[0], column[1:0]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
    end else begin
      macro_valid <= address_valid && !frame_start;
    end
  end

  always_ff @(posedge clk) begin
    macro_used <= address_used;
    macro_first <= address_first;
    macro_slot <= address_slot;
    macro_error <= address_error;
    macro_tag <= address_tag;
    macro_select <= tap_code;
    for (int i = 0; i < P; i++) begin
      macro_fraction[i] <= address_pixels[i][7:0];
    end
  end

  // READ REGISTER STAGE
  logic                      read_valid;
  logic                      read_used;
  logic                      read_first;
  logic [P-1:0][7:0]         read_fraction;
  logic [P-1:0]              read_error;
  logic [TAG_W-1:0]          read_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= macro_valid && !frame_start;
    end
  end

  always_ff @(posedge clk) begin
    read_used <= macro_used;
    read_first <= macro_first;
    read_fraction <= macro_fraction;
    read_error <= macro_error;
    read_tag <= macro_tag;
  end

  // TAP STAGE
  logic                          tap_valid;
  logic                          tap_used;
  logic                          tap_first;
  logic [P-1:0][7:0]             tap_fraction;
  logic [P-1:0]                  tap_error;
  logic [TAG_W-1:0]              tap_tag;
  logic [P-1:0][2:0][3:0][7:0]   taps;
  logic [3:0][P-1:0][3:0][3:0]   pair_select;

  // The select codes are registered beside each pair of read registers, in step with the read.
  cam_tap_select #(
    .PIXELS_PER_CYCLE (P)
  ) u_tap_select (
    .clk         (clk),
    .read_word   (read_word),
    .select_next (macro_select),
    .pair_select (pair_select),
    .taps        (taps)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= read_valid && !frame_start;
    end
  end

  always_ff @(posedge clk) begin
    tap_used <= read_used;
    tap_first <= read_first;
    tap_fraction <= read_fraction;
    tap_error <= read_error;
    tap_tag <= read_tag;
  end

  // FILTERS
  logic [P-1:0][2:0][7:0]            filtered;
  logic [FILTER_STAGES-1:0]          filter_valid;
  logic [FILTER_STAGES-1:0]          filter_first;
  logic [FILTER_STAGES-1:0][P-1:0]   filter_error;
  logic [FILTER_STAGES-1:0][TAG_W-1:0] filter_tag;

  for (genvar i = 0; i < P; i++) begin : g_filter
    cam_bilinear u_bilinear (
      .clk   (clk),
      .taps  (taps[i]),
      .fx    (tap_fraction[i][7:4]),
      .fy    (tap_fraction[i][3:0]),
      .value (filtered[i])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_valid <= '0;
    end else if (frame_start) begin
      filter_valid <= '0;
    end else begin
      filter_valid <= {filter_valid[FILTER_STAGES-2:0], tap_valid};
    end
  end

  always_ff @(posedge clk) begin
    filter_first <= {filter_first[FILTER_STAGES-2:0], tap_first && tap_used};
    filter_error <= {filter_error[FILTER_STAGES-2:0], tap_error};
    filter_tag <= {filter_tag[FILTER_STAGES-2:0], tap_tag};
  end

  // OUTPUT
  assign pix_valid = filter_valid[FILTER_STAGES-1];
  assign pix_tap_error = filter_error[FILTER_STAGES-1];
  assign pix_tag = filter_tag[FILTER_STAGES-1];

  always_comb begin
    for (int i = 0; i < P; i++) begin
      pix_y[i] = filtered[i][0];
      pix_u[i] = filtered[i][1];
      pix_v[i] = filtered[i][2];
    end
  end

  // CHECKS
  // A part that the engine waits for must leave the filters within the limit of its completing
  // beat reaching the fill input. The engine waits when it took the last group of the previous
  // part before the beat passed the read port, two cycles earlier. While the slot is ready and the
  // group is held by the other engine or the coordinate generator, the count starts again.
  logic       fill_held;
  logic       fill_arrival;
  logic       between_parts;
  logic [1:0] between_history;
  logic       taken_slot;
  logic       latency_armed;
  logic       latency_slot;
  logic       latency_taken;
  logic       armed_take;
  logic [4:0] latency_count;
  logic [7:0] content_valid;
  logic [7:0][5:0] content_addr;
  logic [7:0] pin_read;
  logic [7:0][5:0] pin_addr;
  logic [P-1:0][5:0] macro_check_cx;
  logic [P-1:0][3:0] macro_check_cy;
  logic [P-1:0][5:0] read_check_cx;
  logic [P-1:0][3:0] read_check_cy;
  logic              read_check_slot;

  assign fill_arrival = fill_valid && !fill_held;

  // Only the first group of the armed part ends the wait. A first group of a part that this engine
  // is not used in can be taken meanwhile, and must not stop the restarts.
  assign armed_take = group_take && grp_first && grp_used && (grp_slot == latency_slot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_held <= 1'b0;
      between_parts <= 1'b1;
      between_history <= '0;
      taken_slot <= 1'b1;
    end else if (frame_start) begin
      fill_held <= 1'b0;
      between_parts <= 1'b1;
      between_history <= '0;
      taken_slot <= 1'b1;
    end else begin
      fill_held <= fill_valid && !fill_ready;
      between_history <= {between_history[0], between_parts};
      if (group_take) begin
        between_parts <= grp_last;
        taken_slot <= grp_slot;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_armed <= 1'b0;
      latency_slot <= 1'b0;
      latency_taken <= 1'b0;
      latency_count <= '0;
    end else if (frame_start) begin
      latency_armed <= 1'b0;
    end else if (fill_arrival && fill_last && (fill_slot != taken_slot) && between_parts && between_history[1]) begin
      latency_armed <= 1'b1;
      latency_slot <= fill_slot;
      latency_taken <= 1'b0;
      latency_count <= 5'd1;
    end else if (latency_armed) begin
      if (!latency_taken && slot_filled[latency_slot] && !armed_take) begin
        latency_count <= 5'd1;
      end else begin
        latency_count <= latency_count + 1'b1;
      end
      if (armed_take) begin
        latency_taken <= 1'b1;
      end
      if (pix_valid && filter_first[FILTER_STAGES-1]) begin
        latency_armed <= 1'b0;
      end
    end
  end

  fill_to_pixel: assert property (@(posedge clk) disable iff (!rst_n) !(latency_armed && latency_count > 5'(FILL_TO_PIXEL_LIMIT)));

  // Shadow of the word in each read register, loaded one cycle after the read at the pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_read <= '0;
      content_valid <= '0;
    end else begin
      pin_read <= read_enable;
      for (int m = 0; m < 8; m++) begin
        if (pin_read[m]) begin
          content_valid[m] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    pin_addr <= read_addr;
    for (int m = 0; m < 8; m++) begin
      if (pin_read[m]) begin
        content_addr[m] <= pin_addr[m];
      end
    end
  end

  // Every tap of a pixel without a tap error must sit in the read register that holds its window
  // word, and only the pair of that register may select it.
  logic tap_misplaced;

  always_comb begin
    tap_misplaced = 1'b0;
    for (int i = 0; i < P; i++) begin
      for (int t = 0; t < 4; t++) begin
        logic [3:0] row;
        logic [5:0] column;
        logic [3:0] word;
        logic [2:0] macro;
        logic       placed;

        row = read_check_cy[i] + 4'(t >> 1);
        column = read_check_cx[i] + 6'(t % 2);
        word = column[5:2];
        macro = {2'(row[1:0] + word[2:1]), word[0]};
        placed = content_valid[macro] && (content_addr[macro] == {read_check_slot, row[3:2], word[3:1]});
        for (int b = 0; b < 4; b++) begin
          if (b == int'(macro[2:1])) begin
            placed = placed && (pair_select[b][i][t] == {1'b1, macro[0], column[1:0]});
          end else begin
            placed = placed && !pair_select[b][i][t][3];
          end
        end
        if (read_valid && read_used && !read_error[i] && !placed) begin
          tap_misplaced = 1'b1;
        end
      end
    end
  end

  tap_in_register: assert property (@(posedge clk) disable iff (!rst_n) !tap_misplaced);

  always_ff @(posedge clk) begin
    for (int i = 0; i < P; i++) begin
      macro_check_cx[i] <= address_pixels[i][17:12];
      macro_check_cy[i] <= address_pixels[i][11:8];
    end
    read_check_cx <= macro_check_cx;
    read_check_cy <= macro_check_cy;
    read_check_slot <= macro_slot;
  end

endmodule
