// Seam blender: weights the two cameras, fills the background and assembles output rows.
module seam_blend
  import svc_pkg::*;
  import coord_pkg::*;
#(
  parameter int PIXELS_PER_CYCLE = 4,
  parameter int TAG_W = 30
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  frame_cfg_t                             frame_cfg,
  input  logic                                   frame_start,

  // filtered pixels, [engine]
  input  logic [1:0]                             pix_valid,
  input  logic [1:0][PIXELS_PER_CYCLE-1:0][7:0]  pix_y,
  input  logic [1:0][PIXELS_PER_CYCLE-1:0][7:0]  pix_u,
  input  logic [1:0][PIXELS_PER_CYCLE-1:0][7:0]  pix_v,
  input  logic [1:0][PIXELS_PER_CYCLE-1:0]       pix_tap_error,
  input  logic [TAG_W-1:0]                       pix_tag,

  // group credits to the coordinate generator
  output logic                                   blend_space,

  // output rows
  output logic                                   row_valid,
  input  logic                                   row_ready,
  output logic [31:0]                            row_addr,
  output logic [511:0]                           row_data,
  output logic                                   row_frame_last,

  output logic                                   tap_error
);

  localparam int P = PIXELS_PER_CYCLE;
  localparam int DELAY = 3;

  grp_tag_t tag;

  assign tag = grp_tag_t'(pix_tag);

  // INPUT STAGE
  // The seam and view registers are selected here, so the multipliers start from flops.
  logic                        in_valid;
  grp_tag_t                    in_tag;
  logic [1:0][P-1:0][2:0][7:0] in_pixels;     // [camera][pixel][Y U V]
  logic [P-1:0]                in_background;
  logic                        in_error;
  logic signed [15:0]          in_ax;
  logic signed [15:0]          in_ay;
  logic signed [31:0]          in_offset;
  logic [31:0]                 in_base;
  logic [15:0]                 in_pitch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pix_valid[0] && !frame_start;
    end
  end

  always_ff @(posedge clk) begin
    in_tag <= tag;
    // The second camera's pixels are taken only where the group blends. Elsewhere its engine
    // may read window words that no fill has written, and its weight of 0 would still carry
    // them into the sum in four-state simulation.
    for (int i = 0; i < P; i++) begin
      in_pixels[0][i] <= {pix_y[0][i], pix_u[0][i], pix_v[0][i]};
      in_pixels[1][i] <= tag.blend ? {pix_y[1][i], pix_u[1][i], pix_v[1][i]} : 24'd0;
    end
    for (int i = 0; i < P; i++) begin
      in_background[i] <= tag.background || pix_tap_error[0][i] || (tag.blend && pix_tap_error[1][i]);
    end
    in_error <= (|pix_tap_error[0]) || (tag.blend && (|pix_tap_error[1]));
    in_ax <= frame_cfg.view[tag.view].seam[tag.seam].ax;
    in_ay <= frame_cfg.view[tag.view].seam[tag.seam].ay;
    in_offset <= frame_cfg.view[tag.view].seam[tag.seam].offset;
    in_base <= frame_cfg.view[tag.view].out_base;
    in_pitch <= frame_cfg.view[tag.view].out_pitch;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_error <= 1'b0;
    end else begin
      tap_error <= in_valid && in_error;
    end
  end

  // SEAM WEIGHT
  logic [11:0]        pixel_x;
  logic [10:0]        pixel_y;
  logic [P-1:0][8:0]  weight;

  assign pixel_x = {in_tag.block_x, in_tag.column};
  assign pixel_y = {in_tag.block_y, in_tag.row};

  seam_weight #(
    .PIXELS_PER_CYCLE (P)
  ) u_weight (
    .clk    (clk),
    .ax     (in_ax),
    .ay     (in_ay),
    .offset (in_offset),
    .x      (pixel_x),
    .y      (pixel_y),
    .blend  (in_tag.blend),
    .weight (weight)
  );

  // ROW ADDRESS
  logic [26:0] line_offset;
  logic [31:0] base_q;
  logic [6:0]  block_x_q;
  logic [31:0] address;

  always_ff @(posedge clk) begin
    line_offset <= pixel_y * in_pitch;
    base_q <= in_base;
    block_x_q <= in_tag.block_x;
    address <= base_q + 32'(line_offset) + {19'd0, block_x_q, 6'd0};
  end

  // DELAY TO THE WEIGHTS
  logic [DELAY-1:0]                    delay_valid;
  grp_tag_t [DELAY-1:0]                delay_tag;
  logic [DELAY-1:0][1:0][P-1:0][2:0][7:0] delay_pixels;
  logic [DELAY-1:0][P-1:0]             delay_background;
  logic [31:0]                         address_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else if (frame_start) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_tag <= {delay_tag[DELAY-2:0], in_tag};
    delay_pixels <= {delay_pixels[DELAY-2:0], in_pixels};
    delay_background <= {delay_background[DELAY-2:0], in_background};
    address_wait <= address;
  end

  // BLEND
  logic                      mix_valid;
  grp_tag_t                  mix_tag;
  logic [P-1:0]              mix_background;
  logic [31:0]               mix_address;
  logic [P-1:0][2:0][15:0]   mix_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid <= 1'b0;
    end else begin
      mix_valid <= delay_valid[DELAY-1] && !frame_start;
    end
  end

  always_ff @(posedge clk) begin
    mix_tag <= delay_tag[DELAY-1];
    mix_background <= delay_background[DELAY-1];
    mix_address <= address_wait;
    // A (256 - w) + B w is taken as 256 A + (B - A) w, one product instead of two.
    for (int i = 0; i < P; i++) begin
      for (int c = 0; c < 3; c++) begin
        logic signed [8:0]  difference;
        logic signed [17:0] sum;

        difference = signed'({1'b0, delay_pixels[DELAY-1][1][i][c]}) - signed'({1'b0, delay_pixels[DELAY-1][0][i][c]});
        sum = signed'({2'b00, delay_pixels[DELAY-1][0][i][c], 8'h80}) + difference * signed'({1'b0, weight[i]});
        mix_sum[i][c] <= sum[15:0];
      end
    end
  end

  // BACKGROUND AND CHROMA PAIRS
  logic [P-1:0][2:0][7:0]  final_pixel;
  logic [16*P-1:0]         group_bytes;

  always_comb begin
    for (int i = 0; i < P; i++) begin
      if (mix_background[i]) begin
        final_pixel[i] = {frame_cfg.background_y, frame_cfg.background_u, frame_cfg.background_v};
      end else begin
        final_pixel[i] = {mix_sum[i][2][15:8], mix_sum[i][1][15:8], mix_sum[i][0][15:8]};
      end
    end
    for (int k = 0; k < P / 2; k++) begin
      logic [8:0] pair_u;
      logic [8:0] pair_v;

      pair_u = 9'(final_pixel[2 * k][1]) + 9'(final_pixel[2 * k + 1][1]) + 9'd1;
      pair_v = 9'(final_pixel[2 * k][0]) + 9'(final_pixel[2 * k + 1][0]) + 9'd1;
      group_bytes[32 * k +: 8] = final_pixel[2 * k][2];
      group_bytes[32 * k + 8 +: 8] = pair_u[8:1];
      group_bytes[32 * k + 16 +: 8] = final_pixel[2 * k + 1][2];
      group_bytes[32 * k + 24 +: 8] = pair_v[8:1];
    end
  end

  // OUTPUT ROWS
  seam_rows #(
    .PIXELS_PER_CYCLE (P)
  ) u_rows (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (frame_start),
    .write_valid      (mix_valid),
    .write_row        (mix_tag.row),
    .write_column     (mix_tag.column),
    .write_addr       (mix_address),
    .write_frame_last (mix_tag.frame_last),
    .write_data       (group_bytes),
    .blend_space      (blend_space),
    .row_valid        (row_valid),
    .row_ready        (row_ready),
    .row_addr         (row_addr),
    .row_data         (row_data),
    .row_frame_last   (row_frame_last)
  );

  // CHECKS
  engines_aligned: assert property (@(posedge clk) disable iff (!rst_n) pix_valid[0] == pix_valid[1]);
  tag_width: assert property (@(posedge clk) disable iff (!rst_n) TAG_W == $bits(grp_tag_t));

endmodule
