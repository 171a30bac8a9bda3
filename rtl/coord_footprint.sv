// Footprints of a block's cameras from the corners of its cells, the split choice and the part records.
module coord_footprint #(
  parameter int PIXELS_PER_CYCLE = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  svc_pkg::frame_cfg_t    frame_cfg,
  input  logic                   frame_start,
  input  logic                   frame_abort,

  input  logic                   blk_valid,
  output logic                   blk_ready,
  input  logic [1:0]             blk_view,
  input  logic [6:0]             blk_x,
  input  logic [7:0]             blk_y,
  input  logic [7:0]             blk_map,
  input  logic [5:0][31:0]       blk_nodes_a,
  input  logic [5:0][31:0]       blk_nodes_b,
  input  logic                   blk_last,

  output logic                   desc_valid,
  input  logic                   desc_ready,
  output coord_pkg::block_desc_t desc,

  output logic                   part_valid,
  input  logic                   part_ready,
  output logic [1:0]             part_used,
  output logic [1:0][1:0]        part_camera,
  output logic [1:0][11:0]       part_x0,
  output logic [1:0][11:0]       part_y0,
  output logic [1:0][4:0]        part_rows,
  output logic [1:0][2:0]        part_beats,
  output logic [7:0]             part_cycles,

  output logic                   footprint_error
);

  import coord_pkg::*;

  localparam int P = PIXELS_PER_CYCLE;

  // Regions evaluated: whole, top, bottom, then the quarters TL, TR, BL, BR.
  localparam logic [7:0][3:0] REGION_MASK = {4'b0000, 4'b1000, 4'b0100, 4'b0010, 4'b0001, 4'b1100, 4'b0011, 4'b1111};

  typedef enum logic [2:0] {
    IDLE,
    STEP,
    EVAL,
    DECIDE,
    EMIT,
    PUSH
  } state_t;

  state_t state;

  // BLOCK FIELDS
  logic [1:0] camera_a;
  logic [1:0] camera_b;
  logic       valid_a;
  logic       valid_b;

  assign camera_a = blk_map[1:0];
  assign camera_b = blk_map[4:3];
  assign valid_a = blk_map[2];
  assign valid_b = blk_map[2] && blk_map[5];

  // CLAMP LIMITS
  // 16 (W - 1) - 1 has the bit pattern {W - 2, 4'hF}.
  logic [1:0][1:0][15:0] limit;

  always_comb begin
    limit[0][0] = {frame_cfg.camera[camera_a].width - 12'd2, 4'hF};
    limit[0][1] = {frame_cfg.camera[camera_a].height - 12'd2, 4'hF};
    limit[1][0] = {frame_cfg.camera[camera_b].width - 12'd2, 4'hF};
    limit[1][1] = {frame_cfg.camera[camera_b].height - 12'd2, 4'hF};
  end

  // STEP ISSUE
  // Eight steps: camera a then camera b, each at fv = 0, 3, 4 and 7.
  logic [3:0] step;
  logic       step_issue;
  logic [2:0] step_fv;
  logic [5:0][31:0] step_nodes;

  assign step_issue = (state == STEP) && !step[3];
  assign step_nodes = step[2] ? blk_nodes_b : blk_nodes_a;

  always_comb begin
    case (step[1:0])
      2'd0: step_fv = 3'd0;
      2'd1: step_fv = 3'd3;
      2'd2: step_fv = 3'd4;
      default: step_fv = 3'd7;
    endcase
  end

  // STEP STAGE 1: TOP NODE AND VERTICAL DIFFERENCE
  logic [3:0]            t1_valid;     // stages 1 to 4
  logic [3:0][2:0]       t_step;       // camera and fv index per stage
  logic [2:0][1:0][15:0] t1_top;
  logic [2:0][1:0][16:0] t1_diff;      // signed
  logic [2:0]            t1_fv;

  always_ff @(posedge clk) begin
    if (step_issue) begin
      for (int col = 0; col < 3; col++) begin
        for (int k = 0; k < 2; k++) begin
          t1_top[col][k] <= step_nodes[col][16*k +: 16];
          t1_diff[col][k] <= {1'b0, step_nodes[3+col][16*k +: 16]} - {1'b0, step_nodes[col][16*k +: 16]};
        end
      end
      t1_fv <= step_fv;
    end
  end

  // STEP STAGE 2: EDGE VALUES E + 4 AT ROW fv
  logic [2:0][1:0][18:0]  t2_edge;
  logic signed [21:0]     edge_sum [3][2];

  always_comb begin
    for (int col = 0; col < 3; col++) begin
      for (int k = 0; k < 2; k++) begin
        edge_sum[col][k] = $signed({3'b000, t1_top[col][k], 3'b000}) + $signed(t1_diff[col][k]) * $signed({1'b0, t1_fv}) + 22'sd4;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int col = 0; col < 3; col++) begin
      for (int k = 0; k < 2; k++) begin
        t2_edge[col][k] <= edge_sum[col][k][18:0];
      end
    end
  end

  // STEP STAGE 3: SOURCE POSITIONS AT u = 0, 15, 16 AND 31
  logic [3:0][1:0][15:0] t3_point;
  logic [1:0][22:0]      inner_left;
  logic [1:0][22:0]      inner_right;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      inner_left[k] = {4'b0000, t2_edge[0][k]} + {t2_edge[1][k], 4'b0000} - {4'b0000, t2_edge[1][k]};
      inner_right[k] = {4'b0000, t2_edge[1][k]} + {t2_edge[2][k], 4'b0000} - {4'b0000, t2_edge[2][k]};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      t3_point[0][k] <= t2_edge[0][k][18:3];
      t3_point[1][k] <= inner_left[k][22:7];
      t3_point[2][k] <= t2_edge[1][k][18:3];
      t3_point[3][k] <= inner_right[k][22:7];
    end
  end

  // STEP STAGE 4: EXTREMES OF THE LEFT AND RIGHT PAIRS
  logic [1:0][1:0][15:0] t4_min;     // side, coordinate
  logic [1:0][1:0][15:0] t4_max;

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      for (int k = 0; k < 2; k++) begin
        t4_min[side][k] <= (t3_point[2*side][k] < t3_point[2*side+1][k]) ? t3_point[2*side][k] : t3_point[2*side+1][k];
        t4_max[side][k] <= (t3_point[2*side][k] > t3_point[2*side+1][k]) ? t3_point[2*side][k] : t3_point[2*side+1][k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t1_valid <= '0;
      t_step <= '0;
    end else begin
      t1_valid <= {t1_valid[2:0], step_issue};
      t_step <= {t_step[2:0], step[2:0]};
    end
  end

  // QUARTER ACCUMULATORS
  // Quarter q = 2 half + side; fv 0 and 3 are the top half.
  logic [1:0][3:0][1:0][15:0] acc_min;    // camera, quarter, coordinate
  logic [1:0][3:0][1:0][15:0] acc_max;
  logic       acc_camera;
  logic       acc_half;
  logic       acc_first;

  assign acc_camera = t_step[3][2];
  assign acc_half = t_step[3][1];
  assign acc_first = !t_step[3][0];

  always_ff @(posedge clk) begin
    if (t1_valid[3]) begin
      for (int side = 0; side < 2; side++) begin
        for (int k = 0; k < 2; k++) begin
          if (acc_first || t4_min[side][k] < acc_min[acc_camera][2*acc_half+side][k]) begin
            acc_min[acc_camera][2*acc_half+side][k] <= t4_min[side][k];
          end
          if (acc_first || t4_max[side][k] > acc_max[acc_camera][2*acc_half+side][k]) begin
            acc_max[acc_camera][2*acc_half+side][k] <= t4_max[side][k];
          end
        end
      end
    end
  end

  // REGION ISSUE
  logic [2:0] region;
  logic       region_issue;
  logic [2:0] emit_region;
  logic [1:0] emit_part;
  logic       emit_wait;

  split_t          split;
  logic [3:0]      background;
  logic [3:0][1:0] x0_a;
  logic [3:0][1:0] x0_b;
  logic [3:0][3:0] y0_a;
  logic [3:0][3:0] y0_b;

  always_comb begin
    case (split)
      SPLIT_HALVES: emit_region = 3'd1 + {1'b0, emit_part};
      SPLIT_QUARTERS: emit_region = 3'd3 + {1'b0, emit_part};
      default: emit_region = 3'd0;
    endcase
  end

  assign region_issue = ((state == EVAL) && (region != 3'd7)) || ((state == EMIT) && !emit_wait);

  // REGION STAGE 1: EXTREMES OVER THE REGION'S QUARTERS
  logic [2:0]                 v_valid;
  logic [2:0][2:0]            v_region;
  logic [1:0][1:0][15:0]      v1_min;     // camera, coordinate
  logic [1:0][1:0][15:0]      v1_max;
  logic [3:0]                 mask;
  logic [1:0][1:0][3:0][15:0] masked_min;
  logic [1:0][1:0][3:0][15:0] masked_max;
  logic [1:0][1:0][1:0][15:0] pair_min;
  logic [1:0][1:0][1:0][15:0] pair_max;
  logic [2:0]                 issue_region;

  assign issue_region = (state == EMIT) ? emit_region : region;
  assign mask = REGION_MASK[issue_region];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 2; k++) begin
        for (int q = 0; q < 4; q++) begin
          masked_min[c][k][q] = mask[q] ? acc_min[c][q][k] : 16'hFFFF;
          masked_max[c][k][q] = mask[q] ? acc_max[c][q][k] : 16'h0000;
        end
        for (int h = 0; h < 2; h++) begin
          pair_min[c][k][h] = (masked_min[c][k][2*h] < masked_min[c][k][2*h+1]) ? masked_min[c][k][2*h] : masked_min[c][k][2*h+1];
          pair_max[c][k][h] = (masked_max[c][k][2*h] > masked_max[c][k][2*h+1]) ? masked_max[c][k][2*h] : masked_max[c][k][2*h+1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (region_issue) begin
      for (int c = 0; c < 2; c++) begin
        for (int k = 0; k < 2; k++) begin
          v1_min[c][k] <= (pair_min[c][k][0] < pair_min[c][k][1]) ? pair_min[c][k][0] : pair_min[c][k][1];
          v1_max[c][k] <= (pair_max[c][k][0] > pair_max[c][k][1]) ? pair_max[c][k][0] : pair_max[c][k][1];
        end
      end
    end
  end

  // REGION STAGE 2: CLAMP AND INTEGER TAP POSITIONS
  logic [1:0][1:0][11:0] v2_low;     // camera, coordinate
  logic [1:0][1:0][11:0] v2_high;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 2; k++) begin
        v2_low[c][k] <= (v1_min[c][k] > limit[c][k]) ? limit[c][k][15:4] : v1_min[c][k][15:4];
        v2_high[c][k] <= (v1_max[c][k] > limit[c][k]) ? limit[c][k][15:4] : v1_max[c][k][15:4];
      end
    end
  end

  // REGION STAGE 3: WINDOW ORIGIN, SIZE AND FIT
  logic [1:0]       v3_fit;
  logic [1:0][11:0] v3_x0;
  logic [1:0][11:0] v3_y0;
  logic [1:0][4:0]  v3_rows;
  logic [1:0][2:0]  v3_beats;
  logic [1:0][11:0] span_x;
  logic [1:0][11:0] span_y;
  logic [1:0][11:0] span_beats;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      span_x[c] = v2_high[c][0] - {v2_low[c][0][11:4], 4'h0};
      span_y[c] = v2_high[c][1] - v2_low[c][1];
      span_beats[c] = span_x[c] + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      v3_fit[c] <= (span_x[c] < 12'd63) && (span_y[c] < 12'd15);
      v3_x0[c] <= {v2_low[c][0][11:4], 4'h0};
      v3_y0[c] <= v2_low[c][1];
      v3_rows[c] <= span_y[c][4:0] + 5'd2;
      v3_beats[c] <= {1'b0, span_beats[c][5:4]} + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_valid <= '0;
      v_region <= '0;
    end else begin
      v_valid <= {v_valid[1:0], region_issue};
      v_region <= {v_region[1:0], issue_region};
    end
  end

  // FIT OF EACH REGION FOR THE USED CAMERAS
  logic [6:0] region_fit;
  logic       result_fit;

  assign result_fit = (v3_fit[0] || !valid_a) && (v3_fit[1] || !valid_b);

  always_ff @(posedge clk) begin
    if (state == EVAL && v_valid[2]) begin
      region_fit[v_region[2]] <= result_fit;
    end
  end

  // SPLIT AND PART RECORDS
  logic [1:0] last_part;
  logic       part_background;
  logic [7:0] part_groups;

  assign last_part = (split == SPLIT_QUARTERS) ? 2'd3 : (split == SPLIT_HALVES) ? 2'd1 : 2'd0;
  assign part_background = background[emit_part];

  always_comb begin
    case (split)
      SPLIT_HALVES: part_groups = 8'(128 / P);
      SPLIT_QUARTERS: part_groups = 8'(64 / P);
      default: part_groups = 8'(256 / P);
    endcase
  end

  // The region result stays in the stage registers while the part waits, since
  // nothing new is issued until it is taken.
  logic emit_result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_result <= 1'b0;
    end else if (state != EMIT || (part_valid && part_ready)) begin
      emit_result <= 1'b0;
    end else if (emit_wait && v_valid[2]) begin
      emit_result <= 1'b1;
    end
  end

  assign part_valid = (state == EMIT) && emit_wait && (v_valid[2] || emit_result);
  assign part_used[0] = valid_a && !part_background;
  assign part_used[1] = valid_b && !part_background;
  assign part_camera[0] = camera_a;
  assign part_camera[1] = camera_b;
  assign part_x0 = v3_x0;
  assign part_y0 = v3_y0;
  assign part_rows = v3_rows;
  assign part_beats = v3_beats;
  assign part_cycles = part_groups + 8'd1;

  // DESCRIPTOR
  always_comb begin
    desc.nodes_a = blk_nodes_a;
    desc.nodes_b = blk_nodes_b;
    desc.camera_a = camera_a;
    desc.camera_b = camera_b;
    desc.used_b = valid_b;
    desc.view = blk_view;
    desc.block_x = blk_x;
    desc.block_y = blk_y;
    desc.seam = blk_map[7:6];
    desc.frame_last = blk_last;
    desc.split = split;
    desc.part_background = background;
    desc.x0_a = x0_a;
    desc.x0_b = x0_b;
    desc.y0_a = y0_a;
    desc.y0_b = y0_b;
  end

  assign desc_valid = (state == PUSH);
  assign blk_ready = (state == PUSH) && desc_ready;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      region <= '0;
      emit_part <= '0;
      emit_wait <= 1'b0;
      footprint_error <= 1'b0;
      split <= SPLIT_WHOLE;
      background <= '0;
      x0_a <= '0;
      x0_b <= '0;
      y0_a <= '0;
      y0_b <= '0;
    end else if (frame_start) begin
      state <= IDLE;
      footprint_error <= 1'b0;
    end else begin
      footprint_error <= 1'b0;
      case (state)
        IDLE: begin
          step <= '0;
          region <= '0;
          emit_part <= '0;
          emit_wait <= 1'b0;
          if (blk_valid && !frame_abort) begin
            if (valid_a) begin
              state <= STEP;
            end else begin
              split <= SPLIT_WHOLE;
              background <= 4'b1111;
              state <= EMIT;
            end
          end
        end

        STEP: begin
          if (!step[3]) begin
            step <= step + 4'd1;
          end else if (t1_valid == 4'b0000) begin
            state <= EVAL;
          end
        end

        EVAL: begin
          if (region != 3'd7) begin
            region <= region + 3'd1;
          end else if (v_valid == 3'b000) begin
            state <= DECIDE;
          end
        end

        DECIDE: begin
          if (region_fit[0]) begin
            split <= SPLIT_WHOLE;
            background <= 4'b0000;
          end else if (region_fit[1] && region_fit[2]) begin
            split <= SPLIT_HALVES;
            background <= 4'b0000;
          end else begin
            split <= SPLIT_QUARTERS;
            background <= ~region_fit[6:3];
          end
          state <= EMIT;
        end

        EMIT: begin
          if (!emit_wait) begin
            emit_wait <= 1'b1;
          end else if (part_valid && part_ready) begin
            x0_a[emit_part] <= v3_x0[0][5:4];
            x0_b[emit_part] <= v3_x0[1][5:4];
            y0_a[emit_part] <= v3_y0[0][3:0];
            y0_b[emit_part] <= v3_y0[1][3:0];
            footprint_error <= part_background && valid_a;
            emit_wait <= 1'b0;
            if (emit_part == last_part) begin
              state <= PUSH;
            end else begin
              emit_part <= emit_part + 2'd1;
            end
          end
        end

        PUSH: begin
          if (desc_ready) begin
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // ASSERTIONS
  // After an abort the part can stay offered until the next frame_start, while the next start's
  // shadow copy changes the clamp limits under it. The queue drops it then, so the checks on the
  // offered part hold only while the frame runs.
  logic frame_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_running <= 1'b0;
    end else if (frame_start) begin
      frame_running <= 1'b1;
    end else if (frame_abort) begin
      frame_running <= 1'b0;
    end
  end

  a_result_held: assert property (@(posedge clk) disable iff (!rst_n)
    frame_running && part_valid && !part_ready |=> $stable(part_x0) && $stable(part_y0) && $stable(part_rows) && $stable(part_beats));
  a_fit_rows: assert property (@(posedge clk) disable iff (!rst_n)
    frame_running && part_valid && part_used[0] |-> part_rows[0] >= 5'd2 && part_rows[0] <= 5'd16 && part_beats[0] >= 3'd1 && part_beats[0] <= 3'd4);
  a_fit_rows_b: assert property (@(posedge clk) disable iff (!rst_n)
    frame_running && part_valid && part_used[1] |-> part_rows[1] >= 5'd2 && part_rows[1] <= 5'd16 && part_beats[1] >= 3'd1 && part_beats[1] <= 3'd4);

endmodule
