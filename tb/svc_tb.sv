`timescale 1ns/1ps

module svc_tb;
  import svc_model_pkg::*;

  localparam real PCLK_PERIOD = 20.0;
  localparam real TCK_PERIOD = 40.0;
  localparam real RST_MIN = 80.0;               // rst_n, 4 pclk cycles
  localparam real PRESET_MIN = 40.0;            // presetn, 2 pclk cycles
  localparam real TRST_MIN = 80.0;              // trst_n, 2 tck cycles
  localparam bit [31:0] IDCODE = 32'h1053_6001;
  localparam bit [31:0] ID_VALUE = 32'h5356_0001;

  // REGISTER ADDRESSES
  localparam int unsigned R_ID = 12'h000;
  localparam int unsigned R_CTRL = 12'h004;
  localparam int unsigned R_STATUS = 12'h008;
  localparam int unsigned R_IRQ_STATUS = 12'h00C;
  localparam int unsigned R_IRQ_ENABLE = 12'h010;
  localparam int unsigned R_FRAME_COUNT = 12'h014;
  localparam int unsigned R_FRAME = 12'h020;
  localparam int unsigned R_BACKGROUND = 12'h024;

  localparam bit [5:0] IRQ_DONE = 6'h01;
  localparam bit [5:0] IRQ_ABORTED = 6'h02;
  localparam bit [5:0] IRQ_READ_ERROR = 6'h04;
  localparam bit [5:0] IRQ_WRITE_ERROR = 6'h08;
  localparam bit [5:0] IRQ_FOOTPRINT_ERROR = 6'h10;
  localparam bit [5:0] IRQ_TAP_ERROR = 6'h20;

  // TAP INSTRUCTIONS
  localparam bit [3:0] I_IDCODE = 4'b0001;
  localparam bit [3:0] I_SCAN_MODE = 4'b0010;
  localparam bit [3:0] I_MBIST_RUN = 4'b0011;
  localparam bit [3:0] I_MBIST_STATUS = 4'b0100;
  localparam bit [3:0] I_BYPASS = 4'b1111;

  // PORTS
  logic         clk = 0;
  logic         rst_n = 0;
  logic [3:0]   axi_rd_arid;
  logic [31:0]  axi_rd_araddr;
  logic [7:0]   axi_rd_arlen;
  logic [2:0]   axi_rd_arsize;
  logic [1:0]   axi_rd_arburst;
  logic [3:0]   axi_rd_arcache;
  logic [2:0]   axi_rd_arprot;
  logic         axi_rd_arvalid;
  logic         axi_rd_arready;
  logic [3:0]   axi_rd_rid;
  logic [255:0] axi_rd_rdata;
  logic [1:0]   axi_rd_rresp;
  logic         axi_rd_rlast;
  logic         axi_rd_rvalid;
  logic         axi_rd_rready;
  logic [3:0]   axi_wr_awid;
  logic [31:0]  axi_wr_awaddr;
  logic [7:0]   axi_wr_awlen;
  logic [2:0]   axi_wr_awsize;
  logic [1:0]   axi_wr_awburst;
  logic [3:0]   axi_wr_awcache;
  logic [2:0]   axi_wr_awprot;
  logic         axi_wr_awvalid;
  logic         axi_wr_awready;
  logic [127:0] axi_wr_wdata;
  logic [15:0]  axi_wr_wstrb;
  logic         axi_wr_wlast;
  logic         axi_wr_wvalid;
  logic         axi_wr_wready;
  logic [3:0]   axi_wr_bid;
  logic [1:0]   axi_wr_bresp;
  logic         axi_wr_bvalid;
  logic         axi_wr_bready;
  logic         pclk = 0;
  logic         presetn = 0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = 0;
  logic [31:0]  apb_pwdata = 0;
  logic [3:0]   apb_pstrb = 0;
  logic [2:0]   apb_pprot = 0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         tck = 0;
  logic         trst_n = 0;
  logic         tms = 1;
  logic         tdi = 0;
  logic         tdo;
  logic         tdo_en;
  logic         scan_en = 0;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;

  svc_top dut (.*);

  svc_axi_memory memory_model (.*);

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real clk_period = 7.8125;
  real watchdog_us = 400.0;
  bit checks_on = 0;


  // CLOCKS
  // APB and TAP outputs are sampled just before the rising edge, as the next stage would take them.
  logic        pready_sample;
  logic        pslverr_sample;
  logic [31:0] prdata_sample;
  logic        irq_sample;
  logic        presetn_sample;
  int          edges_after_preset = 0;          // pclk edges since presetn rose, this one included
  logic        tdo_sample;
  logic        tdo_en_sample;
  logic        trst_n_sample;
  logic        tdo_after_rise;
  longint      core_cycle = 0;
  longint      pclk_cycle = 0;
  longint      tck_cycle = 0;

  initial begin
    #0.05;
    #(0.1 + 3.0 * ($urandom_range(1000) / 1000.0));
    forever begin
      #(clk_period / 2.0) clk = 1;
      #(clk_period / 2.0) clk = 0;
    end
  end

  initial begin
    #0.05;
    #(0.3 + 9.0 * ($urandom_range(1000) / 1000.0));
    forever begin
      #(PCLK_PERIOD / 2.0 - 0.5);
      edges_after_preset = presetn ? edges_after_preset + 1 : 0;
      pready_sample = apb_pready;
      pslverr_sample = apb_pslverr;
      prdata_sample = apb_prdata;
      irq_sample = irq;
      presetn_sample = presetn;
      #0.5 pclk = 1;
      #(PCLK_PERIOD / 2.0) pclk = 0;
    end
  end

  initial begin
    #0.05;
    #(0.7 + 19.0 * ($urandom_range(1000) / 1000.0));
    forever begin
      #(TCK_PERIOD / 2.0 - 1.0);
      tdo_sample = tdo;
      tdo_en_sample = tdo_en;
      trst_n_sample = trst_n;
      if (checks_on && tdo_en_sample === 1'b1 && tdo_sample !== tdo_after_rise)
        fail($sformatf("tck %0d: TDO changed between rising edges (%b after the edge, %b before the next)", tck_cycle,
                       tdo_after_rise, tdo_sample));
      #1.0 tck = 1;
      #2.0 tdo_after_rise = tdo;
      #(TCK_PERIOD / 2.0 - 2.0) tck = 0;
    end
  end

  always @(posedge clk) core_cycle <= core_cycle + 1;
  always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;
  always @(posedge tck) tck_cycle <= tck_cycle + 1;

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
    $finish;
  end

  // PORTS IN RESET
  // Judged only where the reset was already low when the outputs were sampled before the edge.
  realtime presetn_fall;
  realtime trst_fall;

  always @(negedge presetn) presetn_fall = $realtime;
  always @(negedge trst_n) trst_fall = $realtime;

  always @(posedge pclk)
    if (checks_on && presetn_sample === 1'b0 && presetn_fall < $realtime - 1.0 && pready_sample !== 1'b0)
      fail($sformatf("pclk %0d: PREADY %b while presetn is low", pclk_cycle, pready_sample));

  always @(posedge tck)
    if (checks_on && trst_n_sample === 1'b0 && trst_fall < $realtime - 1.5 && tdo_en_sample !== 1'b0)
      fail($sformatf("tck %0d: tdo_en %b while trst_n is low", tck_cycle, tdo_en_sample));

  // PORTS BETWEEN FRAMES
  // Once a frame has reported its end, no AXI request may leave until the next START.
  bit frame_over = 0;

  always @(posedge clk)
    if (checks_on && frame_over && rst_n && (axi_rd_arvalid || axi_wr_awvalid || axi_wr_wvalid))
      fail($sformatf("cycle %0d: ARVALID %b (ARID %0d, 0x%08h) AWVALID %b WVALID %b after the end of the frame and before a START",
                     core_cycle, axi_rd_arvalid, axi_rd_arid, axi_rd_araddr, axi_wr_awvalid, axi_wr_wvalid));

  // IRQ WATCH
  bit irq_seen;
  always @(posedge pclk)
    if (irq_sample === 1'b1)
      irq_seen <= 1;

  // APB DRIVER
  int pready_wait;                              // cycles PREADY was low in the last transfer
  int completion_edge;                          // edges_after_preset when the last transfer completed
  bit apb_reset_seen;                           // presetn fell during the transfer

  always @(negedge presetn) apb_reset_seen = 1;

  task automatic apb_transfer(input bit write, input int unsigned address, input int unsigned data,
                              input bit [3:0] strobe, output int unsigned read_data, output bit error);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address[11:0];
    apb_pwdata <= write ? data : $urandom;
    apb_pstrb <= write ? strobe : 4'b0000;
    apb_pprot <= $urandom;
    apb_reset_seen = 0;
    if (write && address[11:2] == R_CTRL[11:2] && data[0] && strobe[0])
      frame_over = 0;
    read_data = 0;
    error = 1;
    @(posedge pclk);
    if (apb_reset_seen) begin
      apb_psel <= 0;
      return;
    end
    apb_penable <= 1;
    @(posedge pclk);
    pready_wait = 0;
    while (pready_sample !== 1'b1) begin
      if (apb_reset_seen) begin
        apb_psel <= 0;
        apb_penable <= 0;
        return;
      end
      pready_wait++;
      if (pready_wait > 200) begin
        fail($sformatf("pclk %0d: PREADY low for 200 cycles on 0x%03h", pclk_cycle, address));
        break;
      end
      @(posedge pclk);
    end
    completion_edge = edges_after_preset;
    read_data = prdata_sample;
    error = pslverr_sample;
    apb_psel <= 0;
    apb_penable <= 0;
    if (pslverr_sample === 1'bx || (!write && ^prdata_sample === 1'bx))
      fail($sformatf("pclk %0d: unknown PSLVERR or PRDATA on 0x%03h", pclk_cycle, address));
  endtask

  task automatic apb_write(input int unsigned address, input int unsigned data, input bit expect_error = 0,
                           input bit [3:0] strobe = 4'hF);
    int unsigned ignored;
    bit error;
    apb_transfer(1, address, data, strobe, ignored, error);
    if (error != expect_error)
      fail($sformatf("pclk %0d: write of 0x%08h to 0x%03h ended with PSLVERR %0b, expected %0b",
                     pclk_cycle, data, address, error, expect_error));
  endtask

  task automatic apb_read(input int unsigned address, output int unsigned data, input bit expect_error = 0);
    bit error;
    apb_transfer(0, address, 0, 0, data, error);
    if (error != expect_error)
      fail($sformatf("pclk %0d: read of 0x%03h ended with PSLVERR %0b, expected %0b", pclk_cycle, address, error, expect_error));
  endtask

  task automatic apb_expect(input int unsigned address, input int unsigned expected, input string what,
                            input int unsigned mask = 32'hFFFF_FFFF);
    int unsigned data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("pclk %0d: %s (0x%03h) reads 0x%08h, expected 0x%08h", pclk_cycle, what, address, data & mask,
                     expected & mask));
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  // TAP DRIVER
  typedef enum int {
    TLR, RTI, SEL_DR, CAP_DR, SH_DR, EX1_DR, PAU_DR, EX2_DR, UPD_DR,
    SEL_IR, CAP_IR, SH_IR, EX1_IR, PAU_IR, EX2_IR, UPD_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TLR:    return mode ? TLR : RTI;
      RTI:    return mode ? SEL_DR : RTI;
      SEL_DR: return mode ? SEL_IR : CAP_DR;
      CAP_DR: return mode ? EX1_DR : SH_DR;
      SH_DR:  return mode ? EX1_DR : SH_DR;
      EX1_DR: return mode ? UPD_DR : PAU_DR;
      PAU_DR: return mode ? EX2_DR : PAU_DR;
      EX2_DR: return mode ? UPD_DR : SH_DR;
      UPD_DR: return mode ? SEL_DR : RTI;
      SEL_IR: return mode ? TLR : CAP_IR;
      CAP_IR: return mode ? EX1_IR : SH_IR;
      SH_IR:  return mode ? EX1_IR : SH_IR;
      EX1_IR: return mode ? UPD_IR : PAU_IR;
      PAU_IR: return mode ? EX2_IR : PAU_IR;
      EX2_IR: return mode ? UPD_IR : SH_IR;
      default: return mode ? SEL_DR : RTI;
    endcase
  endfunction

  // Reference TAP state. The TAP leaves reset two tck edges after trst_n rises (its synchroniser).
  tap_state_t tap_state = TLR;
  int tap_release = 0;
  int tdo_en_checks = 0;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TLR;
      tap_release <= 0;
    end else begin
      if (checks_on) begin
        tdo_en_checks++;
        if (tdo_en_sample !== (tap_state == SH_DR || tap_state == SH_IR))
          fail($sformatf("tck %0d: tdo_en %b in TAP state %s", tck_cycle, tdo_en_sample, tap_state.name()));
      end
      if (tap_release < 2)
        tap_release <= tap_release + 1;
      else
        tap_state <= tap_next(tap_state, tms);
    end
  end

  longint update_ir_cycle;                      // core cycle of the last edge into Update-IR

  // TMS is held high while the TAP is in reset or leaving it, so that any synchroniser depth ends in Test-Logic-Reset.
  task automatic tap_clock(input bit mode, input bit data, output bit out);
    @(negedge tck);
    tms = (!trst_n || tap_release < 2) ? 1'b1 : mode;
    tdi = data;
    @(posedge tck);
    out = tdo_sample;
  endtask

  task automatic tap_idle(input int count);
    bit ignored;
    repeat (count) tap_clock(0, 0, ignored);
  endtask

  task automatic tap_logic_reset();
    bit ignored;
    repeat (5) tap_clock(1, 0, ignored);
    tap_clock(0, 0, ignored);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle.
  task automatic tap_ir(input bit [3:0] code, output bit [3:0] captured);
    bit ignored;
    tap_clock(1, 0, ignored);
    tap_clock(1, 0, ignored);
    tap_clock(0, 0, ignored);
    tap_clock(0, 0, ignored);
    for (int k = 0; k < 4; k++)
      tap_clock(k == 3, code[k], captured[k]);
    tap_clock(1, 0, ignored);
    update_ir_cycle = core_cycle;
    tap_clock(0, 0, ignored);
  endtask

  task automatic tap_instruction(input bit [3:0] code);
    bit [3:0] captured;
    tap_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("tck %0d: IR captured %b, expected 0001", tck_cycle, captured));
  endtask

  task automatic tap_dr(input int length, input bit [63:0] data_in, output bit [63:0] data_out);
    bit ignored;
    data_out = 0;
    tap_clock(1, 0, ignored);
    tap_clock(0, 0, ignored);
    tap_clock(0, 0, ignored);
    for (int k = 0; k < length; k++)
      tap_clock(k == length - 1, data_in[k], data_out[k]);
    tap_clock(1, 0, ignored);
    tap_clock(0, 0, ignored);
  endtask

  task automatic mbist_status(output bit [19:0] fail_bits, output bit done);
    bit [63:0] out;
    tap_instruction(I_MBIST_STATUS);
    tap_dr(21, 0, out);
    done = out[0];
    fail_bits = out[20:1];
  endtask

  // RESETS
  task automatic pulse_rst_n(input real length);
    rst_n = 0;
    #(length);
    rst_n = 1;
  endtask

  task automatic pulse_presetn(input real length);
    presetn = 0;
    apb_psel <= 0;
    apb_penable <= 0;
    #(length);
    presetn = 1;
  endtask

  task automatic pulse_trst_n(input real length);
    trst_n = 0;
    #(length);
    trst_n = 1;
  endtask

  // Core reset hooks: writes in flight are lost, and a pending start may run again from its first block.
  always @(negedge rst_n) begin
    if (checks_on) begin
      write_check.restart();
      read_check.restart();
    end
  end

  // FRAME HELPERS
  svc_model model;
  bit expect_tag = 0;
  int unsigned expect_count = 0;

  task automatic program_setup(svc_setup setup);
    register_list_t list = setup.registers();
    foreach (list[k])
      if (list[k].address < 12'h100 || list[k].address < 12'h100 + 128 * setup.views)
        apb_write(list[k].address, list[k].value);
  endtask

  task automatic expect_frame(svc_setup setup);
    model.setup = setup;
    model.compute();
    write_check.start(model);
    read_check.start(model);
    axi.clear_counters();
  endtask

  task automatic start_frame();
    apb_write(R_CTRL, 1);
    expect_tag = !expect_tag;
  endtask

  // Waits for the interrupt or for the frame to go idle; returns 0 on time-out.
  task automatic wait_irq(input int pclk_limit, output bit seen);
    seen = 0;
    for (int k = 0; k < pclk_limit; k++) begin
      @(posedge pclk);
      if (irq_sample === 1'b1) begin
        seen = 1;
        return;
      end
    end
  endtask

  function automatic int frame_limit(svc_model frame);
    return 2000 + 40 * frame.blocks() * (frame.split_blocks > 0 ? 4 : 1);
  endfunction

  function automatic bit [5:0] model_errors();
    bit [5:0] bits = 0;
    if (axi.read_error_beats > 0) bits |= IRQ_READ_ERROR;
    if (axi.write_error_responses > 0) bits |= IRQ_WRITE_ERROR;
    if (model.footprint_error) bits |= IRQ_FOOTPRINT_ERROR;
    if (model.tap_error) bits |= IRQ_TAP_ERROR;
    return bits;
  endfunction

  // Runs one frame that must end normally, and checks everything at its end.
  task automatic run_frame(svc_setup setup, input string name, input bit reprogram = 1);
    bit seen;
    if (reprogram)
      program_setup(setup);
    expect_frame(setup);
    apb_write(R_IRQ_ENABLE, 6'h3F);
    start_frame();
    wait_irq(frame_limit(model), seen);
    if (!seen) begin
      fail($sformatf("%s: no interrupt within %0d pclk cycles: %s", name, frame_limit(model), stall_report()));
      recover(name);
      return;
    end
    frame_over = 1;
    check_frame_end(name, IRQ_DONE | model_errors());
  endtask

  task automatic check_frame_end(input string name, input bit [5:0] expected_irq, input bit count_frame = 1);
    int unsigned status;
    if (expected_irq & IRQ_DONE) begin
      if (!write_check.complete())
        fail($sformatf("%s: DONE with %0d of %0d blocks written", name, write_check.block, model.blocks()));
      if (axi.write_outstanding != 0)
        fail($sformatf("%s: DONE with %0d write responses still outstanding", name, axi.write_outstanding));
      read_check.finish();
    end
    apb_read(R_IRQ_STATUS, status);
    if (status[5:0] != expected_irq)
      fail($sformatf("%s: IRQ_STATUS 0x%02h, expected 0x%02h (model: footprint error %0b, tap error %0b; read error beats %0d, write error responses %0d)",
                     name, status[5:0], expected_irq, model.footprint_error, model.tap_error, axi.read_error_beats,
                     axi.write_error_responses));
    if (count_frame && (expected_irq & IRQ_DONE))
      expect_count = (expect_count + 1) & 16'hFFFF;
    apb_expect(R_FRAME_COUNT, expect_count, {name, ": FRAME_COUNT"});
    wait_idle(60, {name, ": busy after the end of the frame"});
    apb_expect(R_STATUS, {expect_tag, 3'b000}, {name, ": STATUS after the frame"});
    apb_write(R_IRQ_STATUS, 6'h3F);
    apb_expect(R_IRQ_STATUS, 0, {name, ": IRQ_STATUS after clearing"});
    wait_pclk(2);
    if (irq_sample !== 1'b0)
      fail($sformatf("%s: irq %b with IRQ_STATUS clear", name, irq_sample));
    write_check.stop();
    read_check.stop();
    note($sformatf("%s: %0d blocks (%0d split, %0d error parts, %0d tap error pixels), %0d pixel beats, IRQ 0x%02h, ended at cycle %0d",
                   name, model.blocks(), model.split_blocks, model.error_parts, model.tap_error_pixels,
                   read_check.beats, status[5:0], core_cycle));
  endtask

  // Final memory holds the last row written to each address.
  function automatic void check_memory(string name);
    bit [511:0] last [int unsigned];
    foreach (model.rows[r])
      last[model.rows[r].address] = model.rows[r].data;
    foreach (last[address]) begin
      bit [511:0] data;
      for (int k = 0; k < 2; k++)
        data[256 * k +: 256] = memory.read_line(address + 32 * k);
      if (data != last[address]) begin
        fail($sformatf("%s: memory at 0x%08h does not hold the last row written there", name, address));
        return;
      end
    end
  endfunction

  // State of the ports when a frame stops making progress.
  function automatic string stall_report();
    int b = write_check.block;
    string where = "";
    if (model != null && b < model.blocks())
      where = $sformatf("block %0d is view %0d x %0d y %0d with %0d parts; ", b, model.block_view[b], model.block_x[b],
                        model.block_y[b], model.block_parts[b]);
    return $sformatf("%s%0d of %0d blocks written, last W beat at cycle %0d, now %0d; %0d pixel bursts of %0d read, %0d R beats; %0d+%0d read bursts outstanding, RVALID %b RREADY %b ARVALID %b; AWVALID %b WVALID %b, %0d writes outstanding",
                     where, b, model.blocks(), axi.last_write_beat, memory_model.cycle, read_check.observed,
                     model.pixel_bursts.size(), axi.read_beats, memory_model.read_queue[0].size(),
                     memory_model.read_queue[1].size(), axi_rd_rvalid, axi_rd_rready, axi_rd_arvalid, axi_wr_awvalid,
                     axi_wr_wvalid, axi.write_outstanding);
  endfunction

  // After a hang every domain is reset, so that the remaining checks of the run still count.
  task automatic recover(input string name);
    note($sformatf("%s: resetting every domain to go on", name));
    write_check.stop();
    read_check.stop();
    frame_over = 0;
    rst_n = 0;
    presetn = 0;
    trst_n = 0;
    #200;
    axi.steady(24);
    rst_n = 1;
    presetn = 1;
    trst_n = 1;
    expect_tag = 0;
    expect_count = 0;
    wait_pclk(8);
    tap_logic_reset();
  endtask

  // Waits until every row of the frame is written and answered; reports progress on time-out.
  task automatic wait_written(input int clk_limit, input string name);
    for (int k = 0; k < clk_limit; k++) begin
      if (write_check.complete() && axi.write_outstanding == 0)
        return;
      @(posedge clk);
    end
    fail($sformatf("%s: no end after %0d core cycles: %s", name, clk_limit, stall_report()));
    recover(name);
  endtask

  // Waits until the APB side is idle with busy low.
  task automatic wait_idle(input int pclk_limit, input string name);
    int unsigned status;
    for (int k = 0; k < pclk_limit; k += 3) begin
      apb_read(R_STATUS, status);
      if (status[2:0] == 0)
        return;
    end
    fail($sformatf("%s: STATUS 0x%0h, not idle after %0d pclk cycles", name, status, pclk_limit));
  endtask

  `include "svc_tb_scenes.svh"
  `include "svc_tb_tests.svh"
  `include "svc_tb_engine.svh"

  // TEST SELECTION
  initial begin
    string text;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%s", text))
      clk_period = text.atoreal();
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    memory = new();
    write_check = new();
    read_check = new();
    axi = new();
    model = new(memory);
    case (test_name)
      "workload":    watchdog_us = 200;
      "rotated":     watchdog_us = 300;
      "mbist":       watchdog_us = 2200;
      "tap":         watchdog_us = 100;
      "apb":         watchdog_us = 400;
      "resets":      watchdog_us = 1400;
      "reset_sweep": watchdog_us = 2000;
      "axi":         watchdog_us = 1600;
      "geometry":    watchdog_us = 1400;
      "order":       watchdog_us = 400;
      "random":      watchdog_us = 600;
      default: ;
    endcase
    note($sformatf("test %s, seed %0d, clk period %0.4f ns", test_name, seed, clk_period));

    // power-on reset of all three domains
    rst_n = 0;
    presetn = 0;
    trst_n = 0;
    #200;
    checks_on = 1;
    #100;
    rst_n = 1;
    presetn = 1;
    trst_n = 1;
    wait_pclk(8);
    tap_logic_reset();

    case (test_name)
      "workload":    test_workload();
      "rotated":     test_rotated();
      "mbist": begin
        test_mbist();
        test_mbist_meet();
        test_mbist_results();
      end
      "tap":         test_tap();
      "apb":         test_apb();
      "resets": begin
        test_resets();
        test_done_reset();
      end
      "reset_sweep": test_reset_sweep();
      "axi": begin
        test_axi();
        test_abort_restart();
      end
      "geometry": begin
        test_geometry();
        test_fill_wait();
        test_fill_unused();
      end
      "order":       test_order();
      "random":      test_random();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    wait_clk(20);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("test %s: %0d failures", test_name, failures);
    $finish;
  end

endmodule
