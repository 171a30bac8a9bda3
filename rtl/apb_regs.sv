// APB4 register file with the frame state and the APB side of the core handshakes.
module apb_regs (
  input  logic                         pclk,
  input  logic                         rst_n,           // synchronised presetn
  input  logic                         scan_en,

  input  logic                         psel,
  input  logic                         penable,
  input  logic                         pwrite,
  input  logic [11:0]                  paddr,
  input  logic [31:0]                  pwdata,
  input  logic [3:0]                   pstrb,
  output logic [31:0]                  prdata,
  output logic                         pready,
  output logic                         pslverr,
  output logic                         irq,

  output svc_pkg::frame_cfg_t          frame_config,
  output logic                         start_request,
  output logic                         start_tag,
  output logic                         abort_request,
  input  logic                         abort_ack,       // core domain
  input  logic                         core_busy,       // core domain
  input  logic                         done_request,    // core domain
  input  logic                         done_tag,        // held while done_request is high
  input  logic                         done_aborted,    // also high while the core runs MBIST
  input  svc_pkg::frame_errors_t       done_errors,
  output logic                         done_ack
);

  import svc_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h53560001;
  localparam int READY_DELAY = 2;       // with the reset synchroniser, PREADY stays low 4 cycles
  localparam int NUM_CONFIG = 86;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] ADDR_FRAME_COUNT = 10'h005;

  // CONFIGURATION REGISTER TABLE
  // Index 0 is FRAME, 1 BACKGROUND, 2 to 13 the cameras (three each) and 14 to 85 the views
  // (eighteen each: six plain registers, four mesh bases, four seam pairs).
  function automatic logic [9:0] config_address(int index);
    int view;
    int offset;
    if (index < 2) begin
      return 10'(8 + index);
    end else if (index < 14) begin
      return 10'(16 + 4 * ((index - 2) / 3) + (index - 2) % 3);
    end
    view = (index - 14) / 18;
    offset = (index - 14) % 18;
    if (offset < 6) begin
      return 10'(64 + 32 * view + offset);
    end else if (offset < 10) begin
      return 10'(64 + 32 * view + 8 + offset - 6);
    end
    return 10'(64 + 32 * view + 16 + offset - 10);
  endfunction

  function automatic logic [31:0] config_mask(int index);
    int offset;
    if (index == 0) begin
      return 32'h0000_FF03;
    end else if (index == 1) begin
      return 32'h00FF_FFFF;
    end else if (index < 14) begin
      case ((index - 2) % 3)
        0: return 32'hFFFF_FFE0;
        1: return 32'h0000_FFE0;
        default: return 32'h0FFF_0FFF;
      endcase
    end
    offset = (index - 14) % 18;
    case (offset)
      0: return 32'hFFFF_FFC0;
      1: return 32'h0000_FFC0;
      2: return 32'h00FF_007F;
      3: return 32'hFFFF_FFE0;
      4: return 32'h0000_FFE0;
      5: return 32'h0000_FFE0;
      6, 7, 8, 9: return 32'hFFFF_FFE0;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] config_reset(int index);
    return index == 0 ? 32'h0000_2800 : 32'h0000_0000;
  endfunction

  // INPUT REGISTERS
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [9:0]  paddr_q;
  logic [31:0] pwdata_q;
  logic [3:0]  pstrb_q;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
      pwrite_q <= 1'b0;
      paddr_q <= '0;
      pwdata_q <= '0;
      pstrb_q <= '0;
    end else begin
      psel_q <= psel;
      penable_q <= penable;
      pwrite_q <= pwrite;
      paddr_q <= paddr[11:2];
      pwdata_q <= pwdata;
      pstrb_q <= pstrb;
    end
  end

  // CORE SYNCHRONISERS
  logic busy_sync;
  logic done_request_sync;
  logic abort_ack_sync;

  sync_bit u_busy_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_busy),
    .q     (busy_sync)
  );

  sync_bit u_done_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (done_request),
    .q     (done_request_sync)
  );

  sync_bit u_abort_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (abort_ack),
    .q     (abort_ack_sync)
  );

  // TRANSFER CONTROL
  // A transfer is answered once, in the cycle after its setup phase is registered. An access
  // phase that was never answered (held across a reset or the start-up delay) is answered too.
  logic [1:0] ready_count;
  logic       ready_allowed;
  logic       answered;
  logic       respond;
  logic       write_access;
  logic       read_access;

  assign ready_allowed = ready_count == 2'(READY_DELAY);
  assign respond = ready_allowed && psel_q && !pready && (!penable_q || !answered);
  assign write_access = respond && pwrite_q;
  assign read_access = respond && !pwrite_q;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      ready_count <= 2'd0;
      answered <= 1'b0;
    end else begin
      if (!ready_allowed) begin
        ready_count <= ready_count + 2'd1;
      end
      if (respond) begin
        answered <= 1'b1;
      end else if (!psel_q || !penable_q) begin
        answered <= 1'b0;
      end
    end
  end

  // ADDRESS DECODE
  logic                  hit_id;
  logic                  hit_ctrl;
  logic                  hit_status;
  logic                  hit_irq_status;
  logic                  hit_irq_enable;
  logic                  hit_frame_count;
  logic [NUM_CONFIG-1:0] hit_config;
  logic                  hit_any_config;
  logic                  hit_read_only;

  assign hit_id = paddr_q == ADDR_ID;
  assign hit_ctrl = paddr_q == ADDR_CTRL;
  assign hit_status = paddr_q == ADDR_STATUS;
  assign hit_irq_status = paddr_q == ADDR_IRQ_STATUS;
  assign hit_irq_enable = paddr_q == ADDR_IRQ_ENABLE;
  assign hit_frame_count = paddr_q == ADDR_FRAME_COUNT;

  for (genvar i = 0; i < NUM_CONFIG; i++) begin : g_decode
    assign hit_config[i] = paddr_q == config_address(i);
  end

  assign hit_any_config = |hit_config;
  assign hit_read_only = hit_id || hit_status || hit_frame_count;

  // FRAME STATE
  logic pending;
  logic running;
  logic config_locked;
  logic config_valid;
  logic start_write;
  logic abort_write;
  logic start_accept;
  logic done_take;
  logic done_discard;
  logic start_taken;
  logic core_lost;

  assign config_locked = pending || busy_sync;
  assign start_write = write_access && hit_ctrl && pstrb_q[0] && pwdata_q[0];
  assign abort_write = write_access && hit_ctrl && pstrb_q[0] && pwdata_q[1] && !pwdata_q[0];
  assign start_accept = start_write && !pending && !running && !busy_sync && config_valid;
  assign done_take = done_request_sync && !done_ack && running && done_tag == start_tag;
  assign done_discard = done_request_sync && !done_ack && !done_take;

  // The abort flag is high while the core runs MBIST. An MBIST grant can take the core while
  // a start is still crossing, and its busy must then leave that start pending.
  assign start_taken = pending && busy_sync && !done_aborted;

  // Busy falls while running without a done only when the core was reset.
  assign core_lost = running && !busy_sync && !done_take;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      running <= 1'b0;
      start_tag <= 1'b0;
      abort_request <= 1'b0;
      done_ack <= 1'b0;
    end else begin
      if (start_accept) begin
        pending <= 1'b1;
        start_tag <= !start_tag;
      end else if (start_taken) begin
        pending <= 1'b0;
        running <= 1'b1;
      end else if (done_take || core_lost) begin
        running <= 1'b0;
      end

      if (abort_write && running && !abort_request) begin
        abort_request <= 1'b1;
      end else if (abort_ack_sync || !running) begin
        abort_request <= 1'b0;
      end

      if (done_take || done_discard) begin
        done_ack <= 1'b1;
      end else if (!done_request_sync) begin
        done_ack <= 1'b0;
      end
    end
  end

  assign start_request = pending;

  // IRQ STATUS, ENABLE AND FRAME COUNT
  logic [5:0]  irq_status;
  logic [5:0]  irq_status_next;
  logic [5:0]  irq_enable;
  logic [5:0]  irq_enable_next;
  logic [5:0]  irq_set;
  logic [5:0]  irq_clear;
  logic [15:0] frame_count;

  always_comb begin
    irq_set = '0;
    if (done_take) begin
      irq_set[0] = !done_aborted;
      irq_set[1] = done_aborted;
      irq_set[2] = done_errors.read_error;
      irq_set[3] = done_errors.write_error;
      irq_set[4] = done_errors.footprint_error;
      irq_set[5] = done_errors.tap_error;
    end
    if (core_lost) begin
      irq_set[1] = 1'b1;
    end
  end

  assign irq_clear = write_access && hit_irq_status && pstrb_q[0] ? pwdata_q[5:0] : 6'd0;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
  assign irq_enable_next = write_access && hit_irq_enable && pstrb_q[0] ? pwdata_q[5:0] : irq_enable;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
      frame_count <= '0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
      if (done_take && !done_aborted) begin
        frame_count <= frame_count + 16'd1;
      end
    end
  end

  // CONFIGURATION REGISTERS
  // Only the bits that a field uses are stored. Each byte lane of a register has its own
  // clock gate, because the bank is written rarely and a load multiplexer per bit would cost more.
  // The gates are also open while the register file is in reset, so that a simulator which
  // starts with the reset already low still sees a clock edge with the reset applied.
  wire [31:0]            config_word [NUM_CONFIG];
  logic                  config_write;
  logic                  write_or_reset;
  logic [3:0]            strobe_or_reset;
  logic [NUM_CONFIG-1:0] hit_or_reset;

  assign config_write = write_access && !config_locked;
  assign write_or_reset = config_write || !rst_n;
  assign strobe_or_reset = pstrb_q | {4{!rst_n}};
  assign hit_or_reset = hit_config | {NUM_CONFIG{!rst_n}};

  for (genvar i = 0; i < NUM_CONFIG; i++) begin : g_config
    localparam logic [31:0] MASK = config_mask(i);
    localparam logic [31:0] RESET_VALUE = config_reset(i);

    for (genvar b = 0; b < 4; b++) begin : g_byte
      if (MASK[8*b +: 8] != 8'd0) begin : g_stored
        logic byte_clk;

        clock_gate u_gate (
          .clk       (pclk),
          .enable    (write_or_reset && hit_or_reset[i] && strobe_or_reset[b]),
          .scan_en   (scan_en),
          .gated_clk (byte_clk)
        );

        for (genvar k = 8 * b; k < 8 * b + 8; k++) begin : g_bit
          if (MASK[k]) begin : g_flop
            logic stored;

            always_ff @(posedge byte_clk or negedge rst_n) begin
              if (!rst_n) begin
                stored <= RESET_VALUE[k];
              end else begin
                stored <= pwdata_q[k];
              end
            end

            assign config_word[i][k] = stored;
          end else begin : g_zero
            assign config_word[i][k] = 1'b0;
          end
        end
      end else begin : g_unused
        assign config_word[i][8*b +: 8] = 8'd0;
      end
    end
  end

  // CONFIGURATION TO THE CORE
  always_comb begin
    frame_config.views_minus1 = config_word[0][1:0];
    frame_config.lead_cycles = config_word[0][15:8];
    frame_config.background_y = config_word[1][7:0];
    frame_config.background_u = config_word[1][15:8];
    frame_config.background_v = config_word[1][23:16];
    for (int c = 0; c < 4; c++) begin
      frame_config.camera[c].base = config_word[2 + 3 * c];
      frame_config.camera[c].stride = config_word[3 + 3 * c][15:0];
      frame_config.camera[c].width = config_word[4 + 3 * c][11:0];
      frame_config.camera[c].height = config_word[4 + 3 * c][27:16];
    end
    for (int v = 0; v < 4; v++) begin
      frame_config.view[v].out_base = config_word[14 + 18 * v];
      frame_config.view[v].out_pitch = config_word[15 + 18 * v][15:0];
      frame_config.view[v].width_blocks = config_word[16 + 18 * v][6:0];
      frame_config.view[v].height_blocks = config_word[16 + 18 * v][23:16];
      frame_config.view[v].map_base = config_word[17 + 18 * v];
      frame_config.view[v].map_pitch = config_word[18 + 18 * v][15:0];
      frame_config.view[v].mesh_pitch = config_word[19 + 18 * v][15:0];
      for (int c = 0; c < 4; c++) begin
        frame_config.view[v].mesh_base[c] = config_word[20 + 18 * v + c];
      end
      for (int s = 0; s < 4; s++) begin
        frame_config.view[v].seam[s].ax = config_word[24 + 18 * v + 2 * s][15:0];
        frame_config.view[v].seam[s].ay = config_word[24 + 18 * v + 2 * s][31:16];
        frame_config.view[v].seam[s].offset = config_word[25 + 18 * v + 2 * s];
      end
    end
  end

  // START CHECK
  always_comb begin
    config_valid = 1'b1;
    for (int v = 0; v < 4; v++) begin
      if (2'(v) <= frame_config.views_minus1) begin
        if (frame_config.view[v].width_blocks == 7'd0 || frame_config.view[v].width_blocks > 7'(MAX_VIEW_BLOCKS)) begin
          config_valid = 1'b0;
        end
        if (frame_config.view[v].height_blocks == 8'd0) begin
          config_valid = 1'b0;
        end
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (frame_config.camera[c].width < 12'd2 || frame_config.camera[c].height < 12'd2) begin
        config_valid = 1'b0;
      end
    end
  end

  // READ DATA AND RESPONSE
  logic [31:0] read_data;
  logic        access_error;

  // The hits are one-hot, so the read multiplexer is an AND-OR tree.
  always_comb begin
    read_data = {32{hit_id}} & ID_VALUE;
    read_data[3:0] = read_data[3:0] | ({4{hit_status}} & {start_tag, busy_sync, running, pending});
    read_data[5:0] = read_data[5:0] | ({6{hit_irq_status}} & irq_status);
    read_data[5:0] = read_data[5:0] | ({6{hit_irq_enable}} & irq_enable);
    read_data[15:0] = read_data[15:0] | ({16{hit_frame_count}} & frame_count);
    for (int i = 0; i < NUM_CONFIG; i++) begin
      read_data = read_data | ({32{hit_config[i]}} & config_word[i]);
    end
  end

  always_comb begin
    access_error = 1'b0;
    if (pwrite_q) begin
      if (hit_read_only) begin
        access_error = 1'b1;
      end else if (hit_any_config) begin
        access_error = config_locked;
      end else if (hit_ctrl) begin
        access_error = start_write && !start_accept;
      end else if (!hit_irq_status && !hit_irq_enable) begin
        access_error = 1'b1;
      end
    end else begin
      access_error = !(hit_read_only || hit_ctrl || hit_irq_status || hit_irq_enable || hit_any_config);
    end
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= respond;
      if (respond) begin
        pslverr <= access_error;
        prdata <= read_access && !access_error ? read_data : 32'd0;
      end
    end
  end

endmodule
