// Core side of frame control: shadow copy, start check, busy, abort, done and MBIST grant.
module core_ctrl (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   start_request,    // APB domain
  input  logic                   start_tag,        // held while start_request is high
  input  svc_pkg::frame_cfg_t    apb_config,       // held while start_request is high
  input  logic                   abort_request,    // APB domain
  output logic                   abort_ack,
  output logic                   busy,
  output logic                   done_request,
  output logic                   done_tag,
  output logic                   done_aborted,
  output svc_pkg::frame_errors_t done_errors,
  input  logic                   done_ack,         // APB domain

  output svc_pkg::frame_cfg_t    frame_cfg,
  output logic                   frame_start,
  output logic                   frame_abort,
  input  logic                   frame_written,
  input  logic                   rd_idle,
  input  logic                   wr_idle,
  input  logic                   read_error,
  input  logic                   write_error,
  input  logic                   footprint_error,
  input  logic                   tap_error,

  input  logic                   mbist_wanted,
  input  logic                   mbist_active,
  output logic                   mbist_grant
);

  import svc_pkg::*;

  localparam int CHECK_CYCLES = 4;
  localparam int ABORT_SETTLE_CYCLES = 4;   // frame_abort reaches every unit before idle counts
  localparam int MBIST_SETTLE_CYCLES = 6;   // busy low for 80 ns before a waiting start raises it

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    RUN,
    DRAIN,
    DONE,
    RELEASE,
    MBIST
  } state_t;

  // SYNCHRONISERS
  logic start_sync;
  logic abort_sync;
  logic done_ack_sync;

  sync_bit u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_request),
    .q     (start_sync)
  );

  sync_bit u_abort_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (abort_request),
    .q     (abort_sync)
  );

  sync_bit u_done_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (done_ack),
    .q     (done_ack_sync)
  );

  // SHADOW COPY
  // Taken whenever an idle core sees the synchronised start request. It is used only if the
  // request is still high in each of the next four cycles, so a copy torn by an APB reset is
  // dropped. Bits that no register stores are constant and get no flop.
  function automatic frame_cfg_t stored_bits();
    frame_cfg_t mask;
    mask = '1;
    for (int c = 0; c < 4; c++) begin
      mask.camera[c].base[4:0] = '0;
      mask.camera[c].stride[4:0] = '0;
    end
    for (int v = 0; v < 4; v++) begin
      mask.view[v].out_base[5:0] = '0;
      mask.view[v].out_pitch[5:0] = '0;
      mask.view[v].map_base[4:0] = '0;
      mask.view[v].map_pitch[4:0] = '0;
      mask.view[v].mesh_pitch[4:0] = '0;
      for (int c = 0; c < 4; c++) begin
        mask.view[v].mesh_base[c][4:0] = '0;
      end
    end
    return mask;
  endfunction

  localparam int CONFIG_BITS = $bits(frame_cfg_t);
  localparam frame_cfg_t STORED = stored_bits();

  state_t state;
  logic   copy_enable;
  logic   shadow_clk;
  wire [CONFIG_BITS-1:0] shadow;

  // The gate is also open during reset, so that a simulator which starts with the reset
  // already low still clears the copy.
  assign copy_enable = (state == IDLE && start_sync) || !rst_n;

  clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (copy_enable),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  for (genvar i = 0; i < CONFIG_BITS; i++) begin : g_shadow
    if (STORED[i]) begin : g_flop
      logic stored;

      always_ff @(posedge shadow_clk or negedge rst_n) begin
        if (!rst_n) begin
          stored <= 1'b0;
        end else begin
          stored <= apb_config[i];
        end
      end

      assign shadow[i] = stored;
    end else begin : g_zero
      assign shadow[i] = 1'b0;
    end
  end

  assign frame_cfg = frame_cfg_t'(shadow);

  // FRAME STATE
  logic [2:0] count;
  logic       torn;
  logic       check_passed;
  logic       drained;
  logic       mbist_start;
  logic       abort_start;

  assign check_passed = count == 3'(CHECK_CYCLES - 1) && start_sync && !torn;
  assign drained = count == 3'(ABORT_SETTLE_CYCLES - 1) && rd_idle && wr_idle;
  assign mbist_start = state == IDLE && !start_sync && mbist_wanted;
  assign abort_start = state == RUN && !frame_written && abort_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      torn <= 1'b0;
      busy <= 1'b0;
      frame_start <= 1'b0;
      frame_abort <= 1'b0;
      done_request <= 1'b0;
      mbist_grant <= 1'b0;
    end else begin
      frame_start <= 1'b0;

      case (state)
        IDLE: begin
          count <= '0;
          torn <= 1'b0;
          if (start_sync) begin
            state <= CHECK;
          end else if (mbist_wanted) begin
            state <= MBIST;
            busy <= 1'b1;
            mbist_grant <= 1'b1;
          end
        end

        CHECK: begin
          count <= count + 3'd1;
          if (!start_sync) begin
            torn <= 1'b1;
          end
          if (check_passed) begin
            state <= RUN;
            busy <= 1'b1;
            frame_start <= 1'b1;
          end else if (count == 3'(CHECK_CYCLES - 1)) begin
            state <= IDLE;
          end
        end

        RUN: begin
          count <= '0;
          if (frame_written) begin
            state <= DONE;
            done_request <= 1'b1;
          end else if (abort_sync) begin
            state <= DRAIN;
            frame_abort <= 1'b1;
          end
        end

        DRAIN: begin
          if (count != 3'(ABORT_SETTLE_CYCLES - 1)) begin
            count <= count + 3'd1;
          end
          if (drained) begin
            state <= DONE;
            done_request <= 1'b1;
          end
        end

        DONE: begin
          if (done_ack_sync) begin
            state <= RELEASE;
            done_request <= 1'b0;
          end
        end

        RELEASE: begin
          if (!done_ack_sync) begin
            state <= IDLE;
            busy <= 1'b0;
            frame_abort <= 1'b0;
          end
        end

        // A start that the APB side accepted while the run was granted waits through the
        // settle time, so that the APB side sees busy fall before it rises for the frame.
        MBIST: begin
          if (mbist_grant) begin
            if (!mbist_wanted && !mbist_active) begin
              busy <= 1'b0;
              mbist_grant <= 1'b0;
            end
          end else begin
            count <= count + 3'd1;
            if (count == 3'(MBIST_SETTLE_CYCLES - 1)) begin
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // DONE DATA
  // The tag, abort flag and errors have no reset, because the APB side can still take a done
  // for up to two of its cycles after a core reset has cleared the request. The abort flag is
  // also set for an MBIST run, so that the APB side does not take that busy for its start.
  always_ff @(posedge clk) begin
    if (state == IDLE && start_sync) begin
      done_tag <= start_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHECK && check_passed) begin
      done_aborted <= 1'b0;
    end else if (mbist_start || abort_start) begin
      done_aborted <= 1'b1;
    end
  end

  // STICKY ERRORS
  // Updated only while the frame runs, so they are steady while done_request is high.
  always_ff @(posedge clk) begin
    if (frame_start) begin
      done_errors <= '0;
    end else if (state == RUN || state == DRAIN) begin
      done_errors.read_error <= done_errors.read_error || read_error;
      done_errors.write_error <= done_errors.write_error || write_error;
      done_errors.footprint_error <= done_errors.footprint_error || footprint_error;
      done_errors.tap_error <= done_errors.tap_error || tap_error;
    end
  end

  // ABORT ACKNOWLEDGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_ack <= 1'b0;
    end else begin
      abort_ack <= abort_sync;
    end
  end

endmodule
