  // TESTS

  function automatic real mean_block_cycles();
    int count = write_check.block_end.size();
    if (count < 2)
      return 0.0;
    return real'(write_check.block_end[count - 1] - write_check.block_end[0]) / real'(count - 1);
  endfunction

  // Block-to-block intervals other than 65 cycles, for the record.
  function automatic void report_intervals();
    string text = "";
    int shown = 0;
    for (int b = 1; b < write_check.block_end.size(); b++) begin
      longint interval = write_check.block_end[b] - write_check.block_end[b - 1];
      if (interval != 65 && shown < 24) begin
        text = {text, $sformatf(" %0d:%0d", b, interval)};
        shown++;
      end
    end
    note($sformatf("block intervals other than 65 (block:cycles):%s", text));
  endfunction

  // Sustained four-view composition at unit scale with a fixed read latency.
  task automatic test_workload();
    int width = 6;
    real cycles;
    svc_setup setup;
    void'($value$plusargs("blocks=%d", width));
    axi.steady(24);
    setup = scene_four_views(width, 2, 0.0, 1);
    run_frame(setup, "workload");
    check_memory("workload");
    cycles = mean_block_cycles();
    report_intervals();
    $display("FIGURE block_cycles %0.1f", cycles);
    note($sformatf("workload: %0d blocks, %0d pixel beats, %0d read idle cycles", model.blocks(), axi.read_beats,
                   axi.read_idle_cycles));
    if (model.split_blocks != 0)
      fail($sformatf("workload scene has %0d split blocks, expected none at unit scale", model.split_blocks));
    // The specification's 65 cycles hold at P = 4; the goal itself is judged by sign-off.
    if (cycles > real'(BLOCK_WIDTH * BLOCK_HEIGHT / PIXELS + 1) || cycles == 0.0)
      fail($sformatf("workload: %0.1f core cycles per block, at most %0d at P = %0d", cycles,
                     BLOCK_WIDTH * BLOCK_HEIGHT / PIXELS + 1, PIXELS));
    check_shortest_interval("workload");
  endtask

  // No whole block takes fewer than its groups and one changeover, which also ties the bench's P to the top's.
  function automatic void check_shortest_interval(string name);
    longint shortest = 1 << 30;
    for (int b = 1; b < write_check.block_end.size(); b++)
      if (write_check.block_end[b] - write_check.block_end[b - 1] < shortest)
        shortest = write_check.block_end[b] - write_check.block_end[b - 1];
    if (shortest != BLOCK_WIDTH * BLOCK_HEIGHT / PIXELS + 1)
      fail($sformatf("%s: shortest block interval %0d cycles, expected %0d for P = %0d", name, shortest,
                     BLOCK_WIDTH * BLOCK_HEIGHT / PIXELS + 1, PIXELS));
  endfunction

  // Four views of one camera each at 20 degrees, where every block is split.
  task automatic test_rotated();
    real cycles;
    svc_setup setup;
    axi.steady(24);
    setup = scene_four_views(4, 2, 20.0, 0);
    run_frame(setup, "rotated");
    cycles = mean_block_cycles();
    report_intervals();
    $display("FIGURE rotated_block_cycles %0.1f", cycles);
    note($sformatf("rotated: %0d blocks, %0d split, %0d pixel beats (%0.1f a block)", model.blocks(), model.split_blocks,
                   axi.read_beats, real'(axi.read_beats) / model.blocks()));
    // Every block here splits into halves, which take one changeover each.
    if (cycles > real'(BLOCK_WIDTH * BLOCK_HEIGHT / PIXELS + 2) || cycles == 0.0)
      fail($sformatf("rotated: %0.1f core cycles per block, at most %0d for halves at P = %0d", cycles,
                     BLOCK_WIDTH * BLOCK_HEIGHT / PIXELS + 2, PIXELS));
  endtask

  // TAP
  task automatic tap_ir_scan(input int length, input bit [15:0] data_in, output bit [15:0] data_out);
    bit ignored;
    data_out = 0;
    tap_clock(1, 0, ignored);
    tap_clock(1, 0, ignored);
    tap_clock(0, 0, ignored);
    tap_clock(0, 0, ignored);
    for (int k = 0; k < length; k++)
      tap_clock(k == length - 1, data_in[k], data_out[k]);
    tap_clock(1, 0, ignored);
    tap_clock(0, 0, ignored);
  endtask

  task automatic check_bypass(input string name);
    bit [63:0] data_in = {$urandom, $urandom};
    bit [63:0] data_out;
    tap_dr(24, data_in, data_out);
    if (data_out[0] !== 1'b0 || data_out[23:1] !== data_in[22:0])
      fail($sformatf("%s: DR scan gave %06h for %06h, expected a one-bit bypass capturing 0", name, data_out[23:0],
                     data_in[23:0]));
  endtask

  task automatic check_idcode(input string name);
    bit [63:0] data_in = {$urandom, $urandom};
    bit [63:0] data_out;
    tap_dr(40, data_in, data_out);
    if (data_out[31:0] !== IDCODE || data_out[39:32] !== data_in[7:0])
      fail($sformatf("%s: IDCODE scan gave %08h then %02h, expected %08h then %02h", name, data_out[31:0], data_out[39:32],
                     IDCODE, data_in[7:0]));
  endtask

  // After trst_n the TAP ignores two edges (its synchroniser), so TMS stays high for them.
  task automatic tap_after_trst();
    bit ignored;
    tap_clock(1, 0, ignored);
    tap_clock(1, 0, ignored);
    tap_clock(0, 0, ignored);
  endtask

  task automatic test_tap();
    bit [15:0] ir_out;
    bit [63:0] data_out;
    bit [19:0] fail_bits;
    bit done;
    bit ignored;
    int checks_before;
    int bypass_edge;

    // IDCODE selected by Test-Logic-Reset, from trst_n and from TMS
    pulse_trst_n(TRST_MIN);
    tap_after_trst();
    check_idcode("IDCODE after trst_n");
    tap_instruction(I_BYPASS);
    check_bypass("BYPASS");
    tap_logic_reset();
    check_idcode("IDCODE after five TMS ones");

    // IR length and capture
    tap_ir_scan(12, 12'hF5A, ir_out);
    if (ir_out[3:0] !== 4'b0001 || ir_out[11:4] !== 8'h5A)
      fail($sformatf("IR scan of 12 bits gave %03h, expected capture 0001 then %02h", ir_out[11:0], 8'h5A));
    check_bypass("BYPASS after a 12-bit IR scan");

    // every code without a register of its own selects BYPASS
    for (int code = 0; code < 16; code++) begin
      if (code == I_IDCODE || code == I_MBIST_RUN || code == I_MBIST_STATUS)
        continue;
      tap_instruction(code);
      check_bypass($sformatf("instruction %b", 4'(code)));
    end
    tap_instruction(I_IDCODE);
    check_idcode("IDCODE instruction");

    // MBIST_STATUS after reset: results fail, not done
    mbist_status(fail_bits, done);
    if (fail_bits !== 20'hFFFFF || done !== 1'b0)
      fail($sformatf("MBIST_STATUS after reset: fail %05h done %b, expected FFFFF and 0", fail_bits, done));
    tap_instruction(I_MBIST_STATUS);
    tap_dr(30, 64'h2AB, data_out);
    if (data_out[29:21] !== 9'h0AB)
      fail($sformatf("MBIST_STATUS register is not 21 bits: bits 29:21 gave %03h", data_out[29:21]));

    // SCAN_MODE bypasses the reset synchronisers, so presetn reaches the APB side directly. The same presetn pulse,
    // in and out of test mode, must therefore end its first access two pclk edges apart.
    apb_write(R_BACKGROUND, 32'h0012_3456);
    tap_instruction(I_SCAN_MODE);
    apb_expect(R_BACKGROUND, 32'h0012_3456, "BACKGROUND in test mode");
    pulse_presetn(PRESET_MIN);
    @(posedge pclk);
    apb_expect(R_BACKGROUND, 0, "BACKGROUND after presetn in test mode");
    bypass_edge = completion_edge;
    tap_instruction(I_BYPASS);
    apb_expect(R_ID, ID_VALUE, "ID after leaving test mode");
    pulse_presetn(PRESET_MIN);
    @(posedge pclk);
    apb_expect(R_ID, ID_VALUE, "ID after presetn outside test mode");
    check_preset_wait("ID read after presetn outside test mode");
    if (completion_edge - bypass_edge != 2)
      fail($sformatf("first access after presetn completed on pclk edge %0d in test mode and %0d outside it, expected two edges earlier in test mode",
                     bypass_edge, completion_edge));

    // a scan through Pause-DR keeps its bits and drops tdo_en
    tap_instruction(I_IDCODE);
    tap_clock(1, 0, ignored);
    tap_clock(0, 0, ignored);
    tap_clock(0, 0, ignored);
    for (int k = 0; k < 12; k++)
      tap_clock(k == 11, 0, data_out[k]);
    tap_clock(0, 0, ignored);
    tap_clock(0, 0, ignored);
    tap_clock(1, 0, ignored);
    tap_clock(0, 0, ignored);
    for (int k = 12; k < 32; k++)
      tap_clock(k == 31, 0, data_out[k]);
    tap_clock(1, 0, ignored);
    tap_clock(0, 0, ignored);
    if (data_out[31:0] !== IDCODE)
      fail($sformatf("IDCODE through Pause-DR gave %08h", data_out[31:0]));

    // trst_n in the middle of Shift-DR
    tap_instruction(I_BYPASS);
    tap_clock(1, 0, ignored);
    tap_clock(0, 0, ignored);
    tap_clock(0, 0, ignored);
    repeat (5) tap_clock(0, 1, ignored);
    pulse_trst_n(TRST_MIN);
    tap_after_trst();
    check_idcode("IDCODE after trst_n in Shift-DR");

    checks_before = tdo_en_checks;
    if (checks_before < 300)
      fail($sformatf("only %0d tdo_en checks ran", checks_before));
    note($sformatf("tap: %0d tck edges checked for tdo_en", tdo_en_checks));
  endtask

  // MBIST
  task automatic wait_busy_level(input bit level, input int pclk_limit, input string name, output bit reached);
    int unsigned status;
    reached = 0;
    for (int k = 0; k < pclk_limit; k += 3) begin
      apb_read(R_STATUS, status);
      if (status[2] == level) begin
        reached = 1;
        return;
      end
    end
    fail($sformatf("%s: STATUS.BUSY not %0b within %0d pclk cycles", name, level, pclk_limit));
  endtask

  task automatic expect_mbist(input bit [19:0] fail_expected, input bit done_expected, input string name);
    bit [19:0] fail_bits;
    bit done;
    mbist_status(fail_bits, done);
    if (fail_bits !== fail_expected || done !== done_expected)
      fail($sformatf("%s: MBIST_STATUS fail %05h done %b, expected %05h and %b", name, fail_bits, done, fail_expected,
                     done_expected));
  endtask

  task automatic test_mbist();
    svc_setup tiny = scene_tiny();
    svc_setup busy_frame;
    bit reached;
    longint start_cycle;
    longint cycles;
    int unsigned status;
    bit seen;

    axi.steady(16);
    expect_mbist(20'hFFFFF, 0, "after reset");

    // a run on an idle core, measured from Update-IR to busy low as read over APB
    program_setup(tiny);
    tap_instruction(I_MBIST_RUN);
    start_cycle = update_ir_cycle;
    wait_busy_level(1, 200, "MBIST start", reached);
    apb_write(R_CTRL, 1, 1);
    apb_write(R_BACKGROUND, 32'h0012_3456, 1);
    apb_expect(R_STATUS, {expect_tag, 3'b100}, "STATUS during MBIST");
    wait_busy_level(0, 7000, "MBIST end", reached);
    cycles = core_cycle - start_cycle;
    $display("FIGURE mbist_cycles %0d", cycles);
    if (!reached || cycles > 20000)
      fail($sformatf("MBIST took %0d core cycles, at most 20000", cycles));
    expect_mbist(20'h00000, 1, "after a run");

    // a run requested during a frame waits for the frame
    busy_frame = scene_four_views(3, 2, 0.0, 1);
    program_setup(busy_frame);
    expect_frame(busy_frame);
    apb_write(R_IRQ_ENABLE, IRQ_DONE);
    start_frame();
    wait_busy_level(1, 200, "frame start", reached);
    tap_instruction(I_MBIST_RUN);
    wait_irq(frame_limit(model), seen);
    if (!seen)
      fail("frame with an MBIST request pending did not end");
    if (!write_check.complete())
      fail($sformatf("frame with an MBIST request pending: %0d of %0d blocks written at DONE", write_check.block,
                     model.blocks()));
    read_check.finish();
    apb_expect(R_IRQ_STATUS, IRQ_DONE, "IRQ_STATUS of the frame with an MBIST request pending");
    expect_count++;
    apb_write(R_IRQ_STATUS, 6'h3F);
    write_check.stop();
    read_check.stop();
    apb_read(R_STATUS, status);
    if (status[2] == 0)
      wait_busy_level(1, 100, "MBIST after the frame", reached);
    wait_busy_level(0, 7000, "MBIST after the frame", reached);
    expect_mbist(20'h00000, 1, "run that waited for a frame");

    // TAP reset during a run
    tap_instruction(I_MBIST_RUN);
    wait_busy_level(1, 200, "MBIST start before trst_n", reached);
    wait_clk(1000);
    pulse_trst_n(TRST_MIN);
    wait_busy_level(0, 60, "MBIST stop after trst_n", reached);
    tap_after_trst();
    expect_mbist(20'hFFFFF, 0, "after trst_n during a run");
    run_frame(tiny, "frame after trst_n during MBIST");

    // a new run after the TAP reset
    tap_instruction(I_MBIST_RUN);
    wait_busy_level(1, 200, "MBIST restart", reached);
    wait_busy_level(0, 7000, "MBIST restart", reached);
    expect_mbist(20'h00000, 1, "run after trst_n");

    // core reset during a run keeps the last results and drops done
    tap_instruction(I_MBIST_RUN);
    wait_busy_level(1, 200, "MBIST start before rst_n", reached);
    wait_clk(500);
    pulse_rst_n(RST_MIN);
    expect_mbist(20'h00000, 0, "after rst_n during a run");
    wait_idle(400, "after rst_n during MBIST");
    apb_expect(R_IRQ_STATUS, 0, "IRQ_STATUS after rst_n during MBIST");
    run_frame(tiny, "frame after rst_n during MBIST");
  endtask

  // APB
  typedef struct {
    int unsigned address;
    int unsigned mask;
    int unsigned reset;
  } register_t;

  function automatic void register_map(ref register_t list [$]);
    list.push_back('{R_IRQ_ENABLE, 32'h0000_003F, 0});
    list.push_back('{R_FRAME, 32'h0000_FF03, 32'h0000_2800});
    list.push_back('{R_BACKGROUND, 32'h00FF_FFFF, 0});
    for (int c = 0; c < 4; c++) begin
      list.push_back('{12'h040 + 16 * c, 32'hFFFF_FFE0, 0});
      list.push_back('{12'h044 + 16 * c, 32'h0000_FFE0, 0});
      list.push_back('{12'h048 + 16 * c, 32'h0FFF_0FFF, 0});
    end
    for (int v = 0; v < 4; v++) begin
      int unsigned view = 12'h100 + 128 * v;
      list.push_back('{view + 12'h00, 32'hFFFF_FFC0, 0});
      list.push_back('{view + 12'h04, 32'h0000_FFC0, 0});
      list.push_back('{view + 12'h08, 32'h00FF_007F, 0});
      list.push_back('{view + 12'h0C, 32'hFFFF_FFE0, 0});
      list.push_back('{view + 12'h10, 32'h0000_FFE0, 0});
      list.push_back('{view + 12'h14, 32'h0000_FFE0, 0});
      for (int c = 0; c < 4; c++)
        list.push_back('{view + 12'h20 + 4 * c, 32'hFFFF_FFE0, 0});
      for (int s = 0; s < 4; s++) begin
        list.push_back('{view + 12'h40 + 8 * s, 32'hFFFF_FFFF, 0});
        list.push_back('{view + 12'h44 + 8 * s, 32'hFFFF_FFFF, 0});
      end
    end
  endfunction

  function automatic bit listed(int unsigned address, ref register_t list [$]);
    if (address <= R_FRAME_COUNT)
      return 1;
    foreach (list[k])
      if (list[k].address == address)
        return 1;
    return 0;
  endfunction

  task automatic refused_start(input string name);
    apb_write(R_CTRL, 1, 1);
    apb_expect(R_STATUS, {expect_tag, 3'b000}, {name, ": STATUS after a refused START"});
  endtask

  task automatic test_apb();
    register_t list [$];
    int unsigned value [int unsigned];
    int unsigned data;
    svc_setup tiny;
    bit seen;
    int kept;
    int cleared;

    register_map(list);

    // reset values
    apb_expect(R_ID, ID_VALUE, "ID");
    apb_expect(R_CTRL, 0, "CTRL");
    apb_expect(R_STATUS, 0, "STATUS");
    apb_expect(R_IRQ_STATUS, 0, "IRQ_STATUS");
    apb_expect(R_FRAME_COUNT, 0, "FRAME_COUNT");
    foreach (list[k])
      apb_expect(list[k].address, list[k].reset, $sformatf("reset value of 0x%03h", list[k].address));

    // read-write fields
    foreach (list[k]) begin
      apb_write(list[k].address, 32'hFFFF_FFFF);
      apb_expect(list[k].address, list[k].mask, $sformatf("0x%03h after writing ones", list[k].address));
      value[list[k].address] = $urandom;
      apb_write(list[k].address, value[list[k].address]);
    end
    foreach (list[k])
      apb_expect(list[k].address, value[list[k].address] & list[k].mask, $sformatf("0x%03h after a random write",
                                                                                  list[k].address));

    // read-only registers and unlisted addresses
    apb_write(R_ID, 32'h0, 1);
    apb_write(R_STATUS, 32'hF, 1);
    apb_write(R_FRAME_COUNT, 32'h1234, 1);
    apb_expect(R_ID, ID_VALUE, "ID after a write");
    apb_expect(R_STATUS, 0, "STATUS after a write");
    apb_expect(R_FRAME_COUNT, 0, "FRAME_COUNT after a write");
    for (int unsigned address = 0; address < 12'h300; address += 4)
      if (!listed(address, list)) begin
        apb_read(address, data, 1);
        if (data != 0)
          fail($sformatf("unlisted 0x%03h reads 0x%08h", address, data));
        apb_write(address, 32'hFFFF_FFFF, 1);
      end
    foreach (list[k])
      apb_expect(list[k].address, value[list[k].address] & list[k].mask, $sformatf("0x%03h after writes to unlisted addresses",
                                                                                  list[k].address));
    for (int k = 0; k < 8; k++) begin
      int unsigned address = 12'h300 + 4 * $urandom_range(12'h33F);
      apb_read(address, data, 1);
      apb_write(address, $urandom, 1);
    end

    // byte lanes and address bits 1:0
    apb_write(R_BACKGROUND, 32'h0011_2233);
    apb_write(R_BACKGROUND, 32'hAABB_CCDD, 0, 4'b0101);
    apb_expect(R_BACKGROUND, 32'h00BB_22DD, "BACKGROUND after a write with PSTRB 0101");
    apb_write(R_BACKGROUND | 2, 32'h0044_5566);
    apb_expect(R_BACKGROUND | 1, 32'h0044_5566, "BACKGROUND through address bits 1:0");
    apb_write(R_IRQ_ENABLE, 32'h0000_0000, 0, 4'b0000);

    // START validity
    tiny = scene_tiny();
    program_setup(tiny);
    apb_write(R_IRQ_ENABLE, 0);
    apb_write(12'h108, 0);
    refused_start("view width 0");
    apb_write(12'h108, (1 << 16) | 85);
    refused_start("view width 85");
    apb_write(12'h108, (0 << 16) | 2);
    refused_start("view height 0");
    apb_write(12'h108, (1 << 16) | 2);
    apb_write(12'h078, (1080 << 16) | 1);
    refused_start("camera 3 width 1");
    apb_write(12'h078, (1080 << 16) | 1280);
    apb_write(12'h068, (1 << 16) | 1280);
    refused_start("camera 2 height 1");
    apb_write(12'h068, (720 << 16) | 1280);
    apb_write(12'h188, 0);
    apb_write(R_FRAME, 1 | (40 << 8));
    refused_start("second view of width 0");
    apb_write(R_FRAME, 0 | (40 << 8));
    apb_write(R_CTRL, 1, 0, 4'b1110);
    apb_expect(R_STATUS, {expect_tag, 3'b000}, "STATUS after START with byte lane 0 off");

    // ABORT while idle is ignored
    apb_write(R_CTRL, 2);
    apb_expect(R_STATUS, {expect_tag, 3'b000}, "STATUS after ABORT while idle");

    // configuration writes and START while pending or busy; the other view of width 0 is unused
    expect_frame(tiny);
    start_frame();
    apb_write(R_BACKGROUND, 32'h0099_9999, 1);
    apb_write(12'h040, 32'h0800_0000, 1);
    apb_write(R_CTRL, 1, 1);
    apb_read(R_STATUS, data);
    if (data[3] != expect_tag || (data[1:0] != 2'b01 && data[1:0] != 2'b10))
      fail($sformatf("STATUS 0x%0h during a frame, expected PENDING or RUNNING and tag %0b", data, expect_tag));
    apb_expect(R_BACKGROUND, {8'h00, tiny.background_v, tiny.background_u, tiny.background_y}, "BACKGROUND after a refused write");
    apb_write(R_IRQ_ENABLE, IRQ_DONE);
    wait_irq(frame_limit(model), seen);
    if (!seen)
      fail("first APB frame did not end");
    check_frame_end("apb frame", IRQ_DONE);

    // irq follows IRQ_ENABLE
    expect_frame(tiny);
    apb_write(R_IRQ_ENABLE, 0);
    start_frame();
    wait_idle(4000, "frame with interrupts off");
    wait_pclk(4);
    if (irq_sample !== 1'b0)
      fail("irq high with IRQ_ENABLE clear");
    apb_write(R_IRQ_ENABLE, IRQ_ABORTED | IRQ_READ_ERROR);
    wait_pclk(3);
    if (irq_sample !== 1'b0)
      fail("irq high with DONE set but not enabled");
    apb_write(R_IRQ_ENABLE, IRQ_DONE);
    wait_pclk(3);
    if (irq_sample !== 1'b1)
      fail("irq low with DONE set and enabled");
    check_frame_end("frame with interrupts off", IRQ_DONE);

    // START and ABORT together is a START
    expect_frame(tiny);
    apb_write(R_IRQ_ENABLE, 6'h3F);
    apb_write(R_CTRL, 3);
    expect_tag = !expect_tag;
    wait_irq(frame_limit(model), seen);
    check_frame_end("START with ABORT", IRQ_DONE);

    // W1C of DONE in the cycles around its setting: the set must win when both meet. The
    // sweep counts from the last row's data, ahead of its write response, because an APB
    // write started after the response lands only after DONE is set.
    apb_write(R_IRQ_ENABLE, IRQ_DONE);
    kept = 0;
    cleared = 0;
    for (int offset = 0; offset < 14; offset++) begin
      expect_frame(tiny);
      irq_seen = 0;
      start_frame();
      for (int k = 0; k < 20000 && !write_check.complete(); k++)
        @(posedge clk);
      if (!write_check.complete())
        fail("W1C sweep frame: the last row was not written");
      @(posedge pclk);
      wait_pclk(offset / 2);
      if (offset % 2)
        #(PCLK_PERIOD / 2.0 - 1.0);
      @(posedge pclk);
      apb_write(R_IRQ_STATUS, IRQ_DONE);
      wait_idle(400, "W1C sweep");
      wait_pclk(4);
      apb_read(R_IRQ_STATUS, data);
      if (data[0])
        kept++;
      else if (irq_seen)
        cleared++;
      else
        fail($sformatf("W1C sweep offset %0d: DONE was never seen set; a clearing write and the event met and the write won",
                       offset));
      if (data[5:1] != 0)
        fail($sformatf("W1C sweep offset %0d: IRQ_STATUS 0x%02h", offset, data));
      expect_count++;
      apb_expect(R_FRAME_COUNT, expect_count, "FRAME_COUNT in the W1C sweep");
      apb_write(R_IRQ_STATUS, 6'h3F);
      write_check.stop();
      read_check.stop();
    end
    note($sformatf("W1C sweep: DONE kept %0d times, cleared after setting %0d times", kept, cleared));
    if (kept == 0 || cleared == 0)
      fail("W1C sweep did not straddle the setting of DONE");
  endtask

  // A transfer begun in the first pclk cycle after presetn completes only after PREADY has been low for the four
  // cycles that follow the release, and then at once.
  task automatic check_preset_wait(input string name);
    if (completion_edge < 5 || completion_edge > 7)
      fail($sformatf("%s: completed on pclk edge %0d after the release, expected 5 to 7 (PREADY low for 4 cycles)",
                     name, completion_edge));
  endtask

  // RESETS, EACH ALONE
  task automatic test_resets();
    svc_setup setup;
    svc_setup tiny;
    int unsigned data;
    bit seen;
    bit ignored;
    bit [63:0] scan;

    axi.steady(24);
    setup = scene_four_views(3, 2, 0.0, 1);
    tiny = scene_tiny();

    // core reset in mid-frame, then START in the first pclk cycle after it
    program_setup(setup);
    expect_frame(setup);
    apb_write(R_IRQ_ENABLE, 6'h3F);
    start_frame();
    for (int k = 0; k < 20000 && write_check.block < 6; k++)
      @(posedge clk);
    if (write_check.block < 6)
      fail($sformatf("frame before rst_n: %0d blocks written", write_check.block));
    #(rand_real(0.0, 8.0));
    pulse_rst_n(RST_MIN + rand_real(0.0, 30.0));
    @(posedge pclk);
    apb_write(R_CTRL, 1);
    expect_tag = !expect_tag;
    wait_written(12000, "frame started after rst_n");
    wait_idle(4000, "frame after rst_n");
    check_frame_end("rst_n in mid-frame, then START", IRQ_DONE | IRQ_ABORTED);

    // APB reset in mid-frame and mid-transfer with an odd tag; START is the first access after it
    if (expect_tag)
      run_frame(tiny, "tag parity");
    program_setup(setup);
    expect_frame(setup);
    apb_write(R_IRQ_ENABLE, 6'h3F);
    start_frame();
    for (int k = 0; k < 20000 && write_check.block < 4; k++)
      @(posedge clk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= 0;
    apb_paddr <= R_STATUS;
    @(posedge pclk);
    apb_penable <= 1;
    #(rand_real(1.0, 15.0));
    pulse_presetn(PRESET_MIN + rand_real(0.0, 20.0));
    @(posedge pclk);
    apb_write(R_CTRL, 1, 1);
    check_preset_wait("START after presetn in mid-frame");
    apb_expect(R_ID, ID_VALUE, "ID after presetn");
    apb_expect(R_STATUS, 4'b0100, "STATUS after presetn during a frame");
    apb_write(R_BACKGROUND, 32'h0055_5555, 1);
    apb_expect(R_BACKGROUND, 0, "BACKGROUND after a refused write");
    expect_tag = 0;
    expect_count = 0;
    wait_idle(40000, "old frame after presetn");
    if (!write_check.complete())
      fail($sformatf("frame that ran through presetn wrote %0d of %0d blocks", write_check.block, model.blocks()));
    read_check.finish();
    write_check.stop();
    read_check.stop();
    wait_pclk(10);
    apb_expect(R_IRQ_STATUS, 0, "IRQ_STATUS after the frame that ran through presetn");
    apb_expect(R_FRAME_COUNT, 0, "FRAME_COUNT after the frame that ran through presetn");
    run_frame(setup, "first frame after presetn");

    // TAP reset in mid-frame and mid-shift
    expect_frame(setup);
    apb_write(R_IRQ_ENABLE, 6'h3F);
    start_frame();
    tap_instruction(I_IDCODE);
    tap_clock(1, 0, ignored);
    tap_clock(0, 0, ignored);
    tap_clock(0, 0, ignored);
    repeat (9) tap_clock(0, 0, ignored);
    pulse_trst_n(TRST_MIN + rand_real(0.0, 30.0));
    tap_after_trst();
    check_idcode("IDCODE in the first cycles after trst_n");
    wait_irq(frame_limit(model), seen);
    check_frame_end("trst_n in mid-frame", IRQ_DONE);

    // an APB access in the first cycle after presetn while idle
    pulse_presetn(PRESET_MIN);
    @(posedge pclk);
    apb_expect(R_ID, ID_VALUE, "ID in the first cycle after presetn");
    check_preset_wait("ID read after presetn while idle");
    expect_tag = 0;
    expect_count = 0;
    run_frame(tiny, "frame after presetn while idle");
  endtask

  // RESETS AT MINIMUM LENGTH
  task automatic sweep_outcome(input string name, input bit writes_done_before, output bit [5:0] status);
    int unsigned data;
    wait_idle(6000, name);
    wait_clk(40);
    apb_read(R_IRQ_STATUS, data);
    status = data[5:0];
  endtask

  task automatic test_reset_sweep();
    svc_setup tiny;
    int trials = 24;
    real step;
    bit [5:0] status;
    int unsigned data;
    int done_count;
    int abort_count;
    int none_count;
    bit lost;

    void'($value$plusargs("trials=%d", trials));
    axi.steady(12);
    tiny = scene_tiny();
    step = clk_period * 0.77;

    // core reset in each cycle of the start transfer
    program_setup(tiny);
    apb_write(R_IRQ_ENABLE, 0);
    done_count = 0;
    abort_count = 0;
    for (int d = 0; d < trials; d++) begin
      expect_frame(tiny);
      start_frame();
      #(d * step);
      pulse_rst_n(RST_MIN);
      write_check.writes = 0;
      sweep_outcome("rst_n on start", 0, status);
      if (status == IRQ_DONE) begin
        done_count++;
        if (!write_check.complete())
          fail($sformatf("rst_n %0.1f ns after START: DONE with %0d of %0d blocks after the reset", d * step,
                         write_check.block, model.blocks()));
        read_check.finish();
        expect_count++;
      end else if (status == IRQ_ABORTED) begin
        abort_count++;
        if (write_check.writes != 0)
          fail($sformatf("rst_n %0.1f ns after START: ABORTED but %0d rows were written after the reset", d * step,
                         write_check.writes));
      end else begin
        fail($sformatf("rst_n %0.1f ns after START: IRQ_STATUS 0x%02h, expected DONE or ABORTED alone", d * step, status));
      end
      apb_expect(R_FRAME_COUNT, expect_count, "FRAME_COUNT in the rst_n start sweep");
      apb_expect(R_STATUS, {expect_tag, 3'b000}, "STATUS in the rst_n start sweep");
      apb_write(R_IRQ_STATUS, 6'h3F);
    end
    note($sformatf("rst_n on start: %0d restarted to DONE, %0d ABORTED", done_count, abort_count));

    // APB reset in each cycle of the start transfer: the frame runs whole or not at all
    done_count = 0;
    none_count = 0;
    for (int d = 0; d < trials + 8; d++) begin
      int unsigned ignored;
      bit error;
      program_setup(tiny);
      expect_frame(tiny);
      fork
        apb_transfer(1, R_CTRL, 1, 4'hF, ignored, error);
        begin
          #(d * step);
          pulse_presetn(PRESET_MIN);
        end
      join
      @(posedge pclk);
      apb_read(R_STATUS, data);
      check_preset_wait($sformatf("STATUS read after presetn %0.1f ns into START", d * step));
      if (data[2]) begin
        apb_write(R_BACKGROUND, 32'h0033_3333, 1);
        apb_write(R_CTRL, 1, 1);
      end
      expect_tag = 0;
      expect_count = 0;
      sweep_outcome("presetn on start", 0, status);
      if (write_check.writes == 0) begin
        none_count++;
      end else begin
        done_count++;
        if (!write_check.complete())
          fail($sformatf("presetn %0.1f ns into START: %0d of %0d blocks written", d * step, write_check.block,
                         model.blocks()));
        read_check.finish();
      end
      if (status != 0)
        fail($sformatf("presetn %0.1f ns into START: IRQ_STATUS 0x%02h, expected 0", d * step, status));
      apb_expect(R_FRAME_COUNT, 0, "FRAME_COUNT in the presetn start sweep");
      apb_expect(R_STATUS, 0, "STATUS in the presetn start sweep");
      write_check.stop();
      read_check.stop();
    end
    note($sformatf("presetn on start: %0d frames ran whole, %0d not at all", done_count, none_count));

    // core reset in each cycle of the done transfer
    program_setup(tiny);
    done_count = 0;
    abort_count = 0;
    for (int d = 0; d < trials; d++) begin
      expect_frame(tiny);
      start_frame();
      wait_written(20000, "frame before rst_n on done");
      #(d * step);
      pulse_rst_n(RST_MIN);
      write_check.writes = 0;
      sweep_outcome("rst_n on done", 1, status);
      if (status == IRQ_DONE) begin
        done_count++;
        expect_count++;
      end else if (status == IRQ_ABORTED) begin
        abort_count++;
      end else begin
        fail($sformatf("rst_n %0.1f ns after the last response: IRQ_STATUS 0x%02h, expected DONE or ABORTED alone",
                       d * step, status));
      end
      if (write_check.writes != 0)
        fail($sformatf("rst_n %0.1f ns after the last response: %0d rows written after the reset", d * step,
                       write_check.writes));
      apb_expect(R_FRAME_COUNT, expect_count, "FRAME_COUNT in the rst_n done sweep");
      apb_expect(R_STATUS, {expect_tag, 3'b000}, "STATUS in the rst_n done sweep");
      apb_write(R_IRQ_STATUS, 6'h3F);
    end
    note($sformatf("rst_n on done: %0d DONE, %0d ABORTED", done_count, abort_count));

    // APB reset in each cycle of the done transfer: the done is discarded
    for (int d = 0; d < trials; d++) begin
      program_setup(tiny);
      expect_frame(tiny);
      start_frame();
      wait_written(20000, "frame before presetn on done");
      #(d * step);
      pulse_presetn(PRESET_MIN);
      @(posedge pclk);
      apb_read(R_STATUS, data);
      if (data[2])
        apb_write(R_CTRL, 1, 1);
      expect_tag = 0;
      expect_count = 0;
      sweep_outcome("presetn on done", 1, status);
      if (status != 0)
        fail($sformatf("presetn %0.1f ns after the last response: IRQ_STATUS 0x%02h, expected 0", d * step, status));
      apb_expect(R_FRAME_COUNT, 0, "FRAME_COUNT in the presetn done sweep");
      apb_expect(R_STATUS, 0, "STATUS in the presetn done sweep");
      write_check.stop();
      read_check.stop();
    end

    // all three together from random points of a frame, MBIST or TAP scan
    for (int k = 0; k < 6; k++) begin
      bit [63:0] scan;
      program_setup(tiny);
      expect_frame(tiny);
      apb_write(R_IRQ_ENABLE, 6'h3F);
      if (k == 4) begin
        tap_instruction(I_MBIST_RUN);
        wait_clk($urandom_range(400, 20));
      end else begin
        start_frame();
        wait_clk($urandom_range(300));
      end
      fork
        begin
          bit [3:0] captured;
          if (k == 4)
            tap_ir(I_MBIST_STATUS, captured);
          else
            tap_dr(32, 0, scan);
        end
        begin
          #(rand_real(0.0, 300.0));
          fork
            pulse_rst_n(RST_MIN);
            pulse_presetn(PRESET_MIN);
            pulse_trst_n(TRST_MIN);
            begin
              #1;
              write_check.stop();
              read_check.stop();
            end
          join
        end
      join
      tap_logic_reset();
      check_idcode("IDCODE after all three resets");
      expect_tag = 0;
      expect_count = 0;
      wait_idle(400, "after all three resets");
      wait_clk(100);
      apb_expect(R_IRQ_STATUS, 0, "IRQ_STATUS after all three resets");
      apb_expect(R_FRAME_COUNT, 0, "FRAME_COUNT after all three resets");
      apb_expect(R_FRAME, 32'h2800, "FRAME after all three resets");
    end
    run_frame(tiny, "frame after the reset sweep");
  endtask

  // AXI
  task automatic test_axi();
    svc_setup setup;
    svc_setup tiny;
    int unsigned data;
    bit seen;

    setup = scene_four_views(3, 2, 0.0, 1);
    tiny = scene_tiny();

    // READY held high and short latency
    axi.steady(6);
    run_frame(setup, "READY held high");

    // random back-pressure and latency
    axi.steady(24);
    axi.ar_ready_percent = 40;
    axi.r_valid_percent = 60;
    axi.read_latency_min = 8;
    axi.read_latency_max = 60;
    axi.aw_ready_percent = 50;
    axi.w_ready_percent = 35;
    axi.b_valid_percent = 40;
    axi.b_latency = 12;
    run_frame(setup, "random back-pressure", 0);
    note($sformatf("random back-pressure: %0d read idle cycles", axi.read_idle_cycles));

    // random read latency alone
    axi.steady(24);
    axi.read_latency_min = 4;
    axi.read_latency_max = 64;
    run_frame(setup, "random latency", 0);
    note($sformatf("random latency: %0d read idle cycles, %0d blocks in %0.1f cycles each", axi.read_idle_cycles,
                   model.blocks(), mean_block_cycles()));

    // AWREADY only after the burst's W beats, and B withheld until eight wait
    axi.steady(24);
    axi.aw_after_w = 1;
    run_frame(setup, "AW after W", 0);
    axi.steady(24);
    axi.b_hold = 8;
    run_frame(setup, "B withheld", 0);
    note($sformatf("B withheld: at most %0d write bursts waited for responses", axi.write_outstanding_peak));

    // AWREADY held low over the last block and a late last response, which DONE must wait for
    axi.steady(24);
    expect_frame(setup);
    axi.aw_pause_at = model.rows.size() - 6;
    axi.aw_pause_cycles = 300;
    axi.b_late_rows[model.rows[model.rows.size() - 1].address] = 400;
    run_frame(setup, "write stall over the frame end", 0);

    // error responses on both ports, kept until cleared
    axi.steady(24);
    expect_frame(setup);
    axi.read_error_lines[model.pixel_bursts[7].address >> 5] = 2'b10;
    axi.read_error_lines[(model.pixel_bursts[90].address >> 5) + 1] = 2'b11;
    axi.read_error_lines[(setup.mesh_base[1][2] + setup.mesh_pitch[1]) >> 5] = 2'b10;
    axi.write_error_rows[model.rows[21].address] = 2'b10;
    axi.write_error_rows[model.rows[100].address] = 2'b11;
    apb_write(R_IRQ_ENABLE, IRQ_DONE);
    start_frame();
    wait_irq(frame_limit(model), seen);
    if (axi.read_error_beats < 2 || axi.write_error_responses != 2)
      fail($sformatf("error frame: %0d read error beats and %0d write error responses reached the port",
                     axi.read_error_beats, axi.write_error_responses));
    if (!write_check.complete())
      fail("error frame: DONE before all rows were written");
    read_check.finish();
    apb_expect(R_IRQ_STATUS, IRQ_DONE | IRQ_READ_ERROR | IRQ_WRITE_ERROR, "IRQ_STATUS of the error frame");
    expect_count++;
    apb_write(R_IRQ_STATUS, IRQ_DONE);
    wait_idle(60, "error frame");
    write_check.stop();
    read_check.stop();
    axi.steady(24);
    expect_frame(setup);
    start_frame();
    wait_irq(frame_limit(model), seen);
    apb_expect(R_IRQ_STATUS, IRQ_DONE | IRQ_READ_ERROR | IRQ_WRITE_ERROR, "IRQ_STATUS of a clean frame after errors");
    check_frame_end("clean frame after errors", IRQ_DONE | IRQ_READ_ERROR | IRQ_WRITE_ERROR);

    // short frames back to back; errors on the last row or last read never turn DONE into ABORTED
    program_setup(tiny);
    for (int k = 0; k < 12; k++) begin
      axi.steady($urandom_range(30, 4));
      expect_frame(tiny);
      if (k % 2)
        axi.write_error_rows[model.rows[model.rows.size() - 1].address] = 2'b10;
      if (k % 3 == 0)
        axi.read_error_lines[model.pixel_bursts[model.pixel_bursts.size() - 1].address >> 5] = 2'b10;
      apb_write(R_IRQ_ENABLE, 6'h3F);
      #(rand_real(0.0, 20.0));
      start_frame();
      wait_irq(frame_limit(model), seen);
      wait_pclk($urandom_range(8));
      check_frame_end($sformatf("short frame %0d", k), IRQ_DONE | model_errors());
    end
  endtask

  // GEOMETRY
  task automatic test_geometry();
    svc_setup setup;
    axi.steady(24);

    setup = scene_splits();
    run_frame(setup, "15, 20 and 40 degrees, 2:1 vertical");
    if (model.split_blocks == 0 || model.footprint_error || model.tap_error)
      fail($sformatf("split scene: %0d split blocks, footprint error %0b, tap error %0b; expected splits and no errors",
                     model.split_blocks, model.footprint_error, model.tap_error));

    setup = scene_errors();
    run_frame(setup, "5:1 vertical and random nodes");
    if (!model.footprint_error || !model.tap_error)
      fail("error scene provokes no footprint or no tap error");

    setup = scene_chroma();
    run_frame(setup, "3.5-pixel offset over a chroma ramp");

    setup = scene_wide();
    run_frame(setup, "1376-pixel view, pitch 2752");

    setup = scene_minified();
    run_frame(setup, "second camera 2:1 across, 1.5:1 down, -5 degrees");
    if (model.split_blocks == 0 || model.footprint_error || model.tap_error)
      fail($sformatf("minified scene: %0d split blocks, footprint error %0b, tap error %0b; expected splits and no errors",
                     model.split_blocks, model.footprint_error, model.tap_error));
  endtask

  // ORDER, OVERLAP AND ABORT
  task automatic test_order();
    svc_setup setup;
    int unsigned data;
    bit seen;
    int free_blocks;

    axi.steady(20);

    // two views on one output area: the later block wins
    setup = scene_four_views(3, 2, 0.0, 1);
    setup.views = 2;
    setup.out_base[1] = setup.out_base[0] + 64;
    setup.out_pitch[1] = setup.out_pitch[0];
    run_frame(setup, "overlapping views");
    check_memory("overlapping views");

    // output over the source of a later view: the data of those blocks are free, their addresses are not
    setup = scene_four_views(3, 2, 0.0, 1);
    setup.views = 2;
    setup.out_base[0] = setup.camera_base[2] + 13 * setup.camera_stride[2] + 1536;
    setup.out_pitch[0] = setup.camera_stride[2];
    mesh_shift(setup, 1, 2, 800.0, 12.0);
    mesh_shift(setup, 1, 3, 820.0, 12.0);
    run_frame(setup, "output over a later view's source");
    free_blocks = 0;
    foreach (model.block_free[b])
      free_blocks += model.block_free[b];
    if (free_blocks == 0)
      fail("overlap scene has no block that reads an earlier block's output");

    // ABORT in mid-frame ends the frame after the transfers under way
    setup = scene_four_views(3, 2, 0.0, 1);
    program_setup(setup);
    expect_frame(setup);
    apb_write(R_IRQ_ENABLE, 6'h3F);
    start_frame();
    begin
      int stop_block = $urandom_range(12, 2);
      for (int k = 0; k < 20000 && write_check.block < stop_block; k++)
        @(posedge clk);
      wait_clk($urandom_range(60));
    end
    apb_write(R_CTRL, 2);
    wait_irq(4000, seen);
    if (!seen)
      fail("no interrupt after ABORT");
    frame_over = seen;
    wait_idle(400, "after ABORT");
    if (write_check.complete())
      fail("ABORT in mid-frame: every block was still written");
    check_frame_end("ABORT in mid-frame", IRQ_ABORTED, 0);
    wait_clk(300);

    // ABORT as soon as the frame runs, while the node rows of the first block row still load
    axi.steady(40);
    expect_frame(setup);
    start_frame();
    for (int k = 0; k < 100; k++) begin
      apb_read(R_STATUS, data);
      if (data[1])
        break;
    end
    if (!data[1])
      fail($sformatf("STATUS 0x%0h, the frame never ran before the early ABORT", data));
    apb_write(R_CTRL, 2);
    wait_irq(4000, seen);
    if (!seen)
      fail("no interrupt after the early ABORT");
    frame_over = seen;
    wait_idle(400, "after the early ABORT");
    check_frame_end("early ABORT", IRQ_ABORTED, 0);
    wait_clk(400);
    axi.steady(20);

    // the next frame runs normally
    run_frame(setup, "frame after ABORT", 0);
  endtask

  // RANDOM FRAMES
  task automatic test_random();
    int frames = 6;
    void'($value$plusargs("frames=%d", frames));
    for (int k = 0; k < frames; k++) begin
      svc_setup setup = scene_random();
      axi.steady($urandom_range(32, 2));
      if ($urandom_range(1)) begin
        axi.ar_ready_percent = $urandom_range(100, 30);
        axi.r_valid_percent = $urandom_range(100, 30);
        axi.read_latency_max = axi.read_latency_min + $urandom_range(40);
        axi.aw_ready_percent = $urandom_range(100, 30);
        axi.w_ready_percent = $urandom_range(100, 30);
        axi.b_valid_percent = $urandom_range(100, 30);
      end
      run_frame(setup, $sformatf("random frame %0d (%0d views)", k, setup.views));
    end
  endtask

  // CORE RESET ON THE DONE HANDSHAKE
  // Each offset runs at both tag parities, because the tag crosses with the done.
  task automatic done_reset_outcome(input string name, input bit aborted, output bit [5:0] status);
    int unsigned data;
    wait_idle(400, name);
    wait_pclk(4);
    apb_read(R_IRQ_STATUS, data);
    status = data[5:0];
    if (aborted && status != IRQ_ABORTED)
      fail($sformatf("%s: IRQ_STATUS 0x%02h, expected 0x%02h (ABORTED), %0d rows written", name, status, IRQ_ABORTED,
                     write_check.writes));
    if (!aborted && status != IRQ_ABORTED && status != (IRQ_DONE | IRQ_READ_ERROR | IRQ_WRITE_ERROR))
      fail($sformatf("%s: IRQ_STATUS 0x%02h, expected 0x%02h (DONE with both errors) or 0x%02h (ABORTED)", name, status,
                     IRQ_DONE | IRQ_READ_ERROR | IRQ_WRITE_ERROR, IRQ_ABORTED));
    if (!aborted && status[0])
      expect_count++;
    apb_read(R_FRAME_COUNT, data);
    if (data != expect_count) begin
      fail($sformatf("%s: FRAME_COUNT %0d, expected %0d", name, data, expect_count));
      expect_count = data;
    end
    apb_expect(R_STATUS, {expect_tag, 3'b000}, {name, ": STATUS"});
    apb_write(R_IRQ_STATUS, 6'h3F);
    write_check.stop();
    read_check.stop();
  endtask

  task automatic test_done_reset();
    svc_setup row;
    svc_setup short_row;
    real phase;
    bit [5:0] status;
    int aborted_count = 0;
    int done_count = 0;

    axi.steady(12);
    row = scene_row($urandom_range(5, 3));
    short_row = scene_row(3);
    phase = rand_real(1.0, PCLK_PERIOD - 1.0);
    program_setup(row);
    apb_write(R_IRQ_ENABLE, 6'h3F);

    // ABORT after four rows, rst_n while the aborted done crosses
    for (int k = 0; k < 32; k++) begin
      int offset = k / 2;
      string name;
      expect_frame(row);
      start_frame();
      for (int n = 0; n < 20000 && write_check.writes < 4; n++)
        @(posedge clk);
      if (write_check.writes < 4)
        fail($sformatf("frame before ABORT: %0d rows written", write_check.writes));
      apb_write(R_CTRL, 2);
      wait_pclk(offset);
      #(phase);
      pulse_rst_n(RST_MIN);
      frame_over = 1;
      name = $sformatf("aborted frame, rst_n %0d pclk cycles and %0.1f ns after ABORT, tag %0b", offset, phase,
                       expect_tag);
      done_reset_outcome(name, 1, status);
    end

    // error responses on reads and writes, rst_n after the last write response
    program_setup(short_row);
    for (int k = 0; k < 32; k++) begin
      int offset = k / 2;
      string name;
      expect_frame(short_row);
      axi.read_error_lines[model.pixel_bursts[1].address >> 5] = 2'b10;
      axi.read_error_lines[model.pixel_bursts[model.pixel_bursts.size() / 2].address >> 5] = 2'b11;
      axi.write_error_rows[model.rows[5].address] = 2'b10;
      axi.write_error_rows[model.rows[13].address] = 2'b11;
      start_frame();
      wait_written(20000, "frame with error responses");
      if (axi.read_error_beats == 0 || axi.write_error_responses == 0)
        fail($sformatf("frame with error responses: %0d read error beats and %0d write error responses reached the port",
                       axi.read_error_beats, axi.write_error_responses));
      wait_pclk(offset);
      #(phase);
      pulse_rst_n(RST_MIN);
      frame_over = 1;
      name = $sformatf("frame with error responses, rst_n %0d pclk cycles and %0.1f ns after the last response, tag %0b",
                       offset, phase, expect_tag);
      done_reset_outcome(name, 0, status);
      if (status == IRQ_ABORTED)
        aborted_count++;
      else
        done_count++;
      axi.steady(12);
    end
    note($sformatf("done_reset: frames with errors ended %0d times with DONE and %0d times with ABORTED", done_count,
                   aborted_count));
    run_frame(row, "frame after the done resets");
  endtask

  // START AGAINST AN MBIST GRANT
  // The START write is registered from 40 ns before to 95 ns after the edge that leaves Update-IR
  // of MBIST_RUN. Two runs near 20 ns are left to end by themselves, and the others are stopped
  // by loading IDCODE to keep the test short.
  task automatic test_mbist_meet();
    svc_setup tiny = scene_tiny();
    int refused = 0;
    int accepted = 0;

    axi.steady(16);
    program_setup(tiny);
    apb_write(R_IRQ_ENABLE, 6'h3F);
    for (int k = 0; k < 16; k++) begin
      real lead = -40.0 + 9.0 * k;
      bit full_run = k == 6 || k == 7;
      realtime update_time;
      realtime write_time;
      int unsigned ignored;
      int unsigned status;
      bit error;
      bit seen;
      string name;

      expect_frame(tiny);
      @(posedge tck);
      update_time = $realtime + 10 * TCK_PERIOD;
      fork
        tap_instruction(I_MBIST_RUN);
        begin
          #(10 * TCK_PERIOD + lead - 1.5 * PCLK_PERIOD);
          apb_transfer(1, R_CTRL, 1, 4'hF, ignored, error);
          write_time = $realtime - PCLK_PERIOD;
        end
      join
      name = $sformatf("START registered %0.1f ns after the MBIST_RUN update", write_time - update_time);

      if (error) begin
        refused++;
        tap_instruction(I_IDCODE);
        wait_idle(400, name);
        apb_expect(R_IRQ_STATUS, 0, {name, " and refused: IRQ_STATUS"});
        if (write_check.writes != 0)
          fail($sformatf("%s and refused: %0d rows written", name, write_check.writes));
        write_check.stop();
        read_check.stop();
        continue;
      end

      accepted++;
      expect_tag = !expect_tag;
      if (!full_run) begin
        wait_clk($urandom_range(300, 50));
        tap_instruction(I_IDCODE);
      end
      wait_irq(frame_limit(model) + (full_run ? 3000 : 0), seen);
      if (full_run)
        tap_instruction(I_IDCODE);
      if (!seen) begin
        fail($sformatf("%s and accepted: no interrupt within %0d pclk cycles: %s", name, frame_limit(model),
                       stall_report()));
        recover(name);
        program_setup(tiny);
        apb_write(R_IRQ_ENABLE, 6'h3F);
        continue;
      end
      frame_over = 1;
      wait_pclk(4);
      apb_read(R_IRQ_STATUS, status);
      if (status[5:0] == IRQ_DONE) begin
        check_frame_end({name, " and accepted"}, IRQ_DONE);
      end else begin
        fail($sformatf("%s and accepted: IRQ_STATUS 0x%02h, expected 0x%02h (DONE); %0d of %0d blocks written", name,
                       status[5:0], IRQ_DONE, write_check.block, model.blocks()));
        wait_idle(400, name);
        apb_write(R_IRQ_STATUS, 6'h3F);
        apb_expect(R_FRAME_COUNT, expect_count, {name, ": FRAME_COUNT"});
        write_check.stop();
        read_check.stop();
      end
    end
    note($sformatf("mbist_meet: %0d START writes accepted, %0d refused", accepted, refused));
    if (accepted == 0 || refused == 0)
      fail("mbist_meet: the START writes did not straddle the MBIST grant");
  endtask

  // MBIST RESULTS AROUND A TAP RESET AND THE END OF A RUN
  realtime clk_rise;

  always @(posedge clk) clk_rise = $realtime;

  // Waits in Run-Test/Idle for a tck edge that comes phase to phase + 0.5 ns after a clk edge.
  // A run requested a fixed number of edges later then ends at the same point between two tck
  // edges, within 0.5 ns, since the tck edges step through the clk period in 0.3 ns steps.
  task automatic align_clk_phase(input real phase);
    do
      tap_idle(1);
    while ($realtime - clk_rise < phase || $realtime - clk_rise >= phase + 0.5);
  endtask

  // Loads MBIST_STATUS and goes from Update-IR straight to Capture-DR. Returns the time of the
  // capturing edge.
  task automatic mbist_status_straight(output bit [20:0] bits, output realtime capture_time);
    bit ignored;
    tap_clock(1, 0, ignored);
    tap_clock(1, 0, ignored);
    tap_clock(0, 0, ignored);
    tap_clock(0, 0, ignored);
    for (int k = 0; k < 4; k++)
      tap_clock(k == 3, I_MBIST_STATUS[k], ignored);
    tap_clock(1, 0, ignored);
    tap_clock(1, 0, ignored);
    tap_clock(0, 0, ignored);
    tap_clock(0, 0, ignored);
    capture_time = $realtime;
    for (int k = 0; k < 21; k++)
      tap_clock(k == 20, 0, bits[k]);
    tap_clock(1, 0, ignored);
    tap_clock(0, 0, ignored);
  endtask

  task automatic test_mbist_results();
    bit reached;
    realtime update_time;
    realtime capture_time;
    int run_edges;
    int distance;
    real phase;
    bit [20:0] bits;

    expect_frame(scene_tiny());
    write_check.stop();
    read_check.stop();

    // a completed run, then trst_n before the status is read
    tap_instruction(I_MBIST_RUN);
    update_time = $realtime;
    wait_busy_level(1, 200, "MBIST start", reached);
    wait_busy_level(0, 7000, "MBIST end", reached);
    run_edges = int'(($realtime - update_time) / TCK_PERIOD);
    expect_mbist(20'h00000, 1, "completed run");
    tap_instruction(I_IDCODE);
    pulse_trst_n(TRST_MIN);
    tap_logic_reset();
    tap_idle($urandom_range(20));
    expect_mbist(20'hFFFFF, 0, "trst_n after a completed run");

    // a new run after the TAP reset
    tap_instruction(I_MBIST_RUN);
    wait_busy_level(1, 200, "MBIST after trst_n", reached);
    wait_busy_level(0, 7000, "MBIST after trst_n", reached);
    expect_mbist(20'h00000, 1, "run after trst_n");

    // Capture-DR on each tck edge around the end of a run, from reset each time, up to the first
    // capture that reads done. The search runs at two clk phases half a clk period apart, so that
    // in one of them the end of the run lies well clear of a tck edge.
    distance = run_edges - 2;
    phase = rand_real(0.5, 3.0);
    for (int search = 0; search < 2; search++) begin
      bit below = 0;
      bit found = 0;
      for (int trial = 0; trial < 8 && !found; trial++) begin
        fork
          pulse_rst_n(RST_MIN);
          pulse_trst_n(TRST_MIN);
        join
        tap_logic_reset();
        align_clk_phase(phase);
        tap_instruction(I_MBIST_RUN);
        update_time = $realtime;
        tap_idle(distance - 12);
        mbist_status_straight(bits, capture_time);
        note($sformatf("MBIST_STATUS captured %0d tck edges after the MBIST_RUN update, clk phase %0.1f ns: 0x%06h",
                       int'((capture_time - update_time) / TCK_PERIOD), phase, bits));
        if (!bits[0]) begin
          below = 1;
          distance++;
        end else begin
          if (bits[20:1] != 0)
            fail($sformatf("MBIST_STATUS captured %0d tck edges after the MBIST_RUN update reads 0x%06h: done with fail bits %05h, expected this run's 00000",
                           int'((capture_time - update_time) / TCK_PERIOD), bits, bits[20:1]));
          if (below)
            found = 1;
          else
            distance -= 2;
        end
      end
      if (!found)
        fail($sformatf("MBIST_STATUS: no capture found on the first tck edge that reads done (clk phase %0.1f ns)", phase));
      distance -= 2;
      phase += clk_period / 2.0;
    end
  endtask

  // START AFTER AN ABORT UNDER A SLOW READ FABRIC
  int read_limit = 0;                           // read bursts the fabric takes at a time, 0 for any number

  // ARREADY is registered in the memory, so one more burst than the limit can be taken.
  always @(negedge clk)
    if (read_limit != 0)
      axi.ar_ready_percent = (memory_model.read_queue[0].size() + memory_model.read_queue[1].size() < read_limit) ? 100 : 0;

  // The aborted frames split every block, so that the part queue fills before the block queue.
  // The frames after them have small cameras, so that the next shadow copy moves the clamp limits
  // under a part that is still offered.
  task automatic test_abort_restart();
    svc_setup slow = scene_four_views(3, 2, 20.0, 0);
    svc_setup next = scene_four_views(3, 2, 0.0, 1);
    bit seen;

    next.views = 1;
    for (int c = 0; c < 4; c++) begin
      next.camera_width[c] = 96;
      next.camera_height[c] = 16;
    end
    for (int k = 0; k < 8; k++) begin
      int delay = 150 + 200 * k + $urandom_range(50);
      string name = $sformatf("ABORT %0d core cycles after START under a slow read fabric", delay);
      axi.steady(24);
      axi.read_latency_min = 20;
      axi.read_latency_max = 200;
      read_limit = 1;
      program_setup(slow);
      expect_frame(slow);
      apb_write(R_IRQ_ENABLE, 6'h3F);
      start_frame();
      wait_clk(delay);
      apb_write(R_CTRL, 2);
      wait_irq(20000, seen);
      if (!seen) begin
        fail($sformatf("%s: no interrupt after ABORT: %s", name, stall_report()));
        read_limit = 0;
        recover(name);
        continue;
      end
      read_limit = 0;
      frame_over = 1;
      check_frame_end(name, IRQ_ABORTED, 0);
      axi.steady(24);
      run_frame(next, $sformatf("frame after %s", name));
    end
  endtask
