  // ENGINE FILL AND WAIT

  // Own generator, so that a scene comes out the same in every simulator.
  int unsigned scene_state = 1;

  function automatic int unsigned scene_next();
    scene_state ^= scene_state << 13;
    scene_state ^= scene_state >> 17;
    scene_state ^= scene_state << 5;
    return scene_state;
  endfunction

  function automatic real scene_real(real low, real high);
    return low + (high - low) * ((scene_next() % 100001) / 100000.0);
  endfunction

  // Scale across and down, then rotation, with random node offsets of up to noise pixels either way.
  function automatic void mesh_stretch(svc_setup setup, int v, int c, real scale_x, real scale_y, real angle,
                                       real left, real top, real noise);
    real rad = angle * 3.14159265358979 / 180.0;
    real cs = $cos(rad);
    real sn = $sin(rad);
    real height = 8.0 * setup.view_height[v];
    for (int j = 0; j <= setup.view_height[v]; j++)
      for (int i = 0; i <= 2 * setup.view_width[v]; i++) begin
        real px = 16.0 * i;
        real py = 8.0 * j;
        real dx = scene_real(-noise, noise);
        real dy = scene_real(-noise, noise);
        put_node(memory, setup, v, c, j, i, scale_x * cs * px - scale_y * sn * py + left + scale_y * sn * height + dx,
                 scale_x * sn * px + scale_y * cs * py + top + dy);
      end
  endfunction

  // One frame that must end normally, with its own interrupt limit for a slow write port.
  task automatic engine_frame(svc_setup setup, input string name, input int pclk_limit);
    bit seen;
    program_setup(setup);
    expect_frame(setup);
    apb_write(R_IRQ_ENABLE, 6'h3F);
    start_frame();
    wait_irq(pclk_limit, seen);
    if (!seen) begin
      fail($sformatf("%s: no interrupt within %0d pclk cycles: %s", name, pclk_limit, stall_report()));
      recover(name);
      return;
    end
    frame_over = 1;
    check_frame_end(name, IRQ_DONE | model_errors());
  endtask

  // One view of four blocks of one camera each, magnified and turned so that most blocks split into quarters.
  function automatic svc_setup scene_stretched(int unsigned key, real noise);
    svc_setup setup = new();
    scene_state = key;
    cameras_standard(setup);
    setup.views = 1;
    setup.lead = 40;
    setup.size_view(0, 4, 1);
    setup.out_base[0] = 32'h5800_0000;
    for (int c = 0; c < 4; c++) begin
      real scale_x = scene_real(1.6, 2.2);
      real scale_y = scene_real(0.9, 1.9);
      real angle = scene_real(7.0, 25.0);
      real left = scene_real(100.0, 600.0);
      real top = scene_real(40.0, 300.0);
      mesh_stretch(setup, 0, c, scale_x, scale_y, angle, left, top, noise);
    end
    for (int bx = 0; bx < 4; bx++)
      put_map(memory, setup, 0, bx, 0, bx, 1, 0, 0, 0);
    return setup;
  endfunction

  // A part that the engine waits for must leave its first pixel within 14 cycles of the completing R beat. In each
  // of these scenes a quarter's completing beat reaches engine 0 two cycles after the engine has released the other
  // slot, behind beats of two window rows that waited while their slot was read. The first pixel cannot be seen at
  // the pins, so the engine's fill-to-pixel assertion judges the time.
  task automatic test_fill_wait();
    int unsigned keys [4] = '{1017610, 2000960, 2005954, 2008063};
    real noise [4] = '{0.5, 1.0, 1.0, 1.0};
    axi.steady(4);
    foreach (keys[k]) begin
      svc_setup setup = scene_stretched(keys[k], noise[k]);
      string name = $sformatf("stretched scene %0d", keys[k]);
      run_frame(setup, name);
      if (model.tap_error || model.footprint_error || model.split_blocks < 3)
        fail($sformatf("%s: tap error %0b, footprint error %0b, %0d split blocks; expected no error and at least 3 splits",
                       name, model.tap_error, model.footprint_error, model.split_blocks));
    end
  endtask

  // One view of blocks rotated 16 to 20 degrees, so that every block with a camera splits into halves.
  function automatic svc_setup scene_mixed(int width, int height);
    svc_setup setup = new();
    real angle = rand_real(16.0, 20.0);
    cameras_standard(setup);
    setup.views = 1;
    setup.size_view(0, width, height);
    setup.out_base[0] = 32'h5A00_0000;
    for (int c = 0; c < 4; c++)
      mesh_rotate(setup, 0, c, angle + rand_real(-0.5, 0.5), 1.0, 150.0 + 40.0 * c + rand_real(0.0, 8.0),
                  30.0 + rand_real(0.0, 8.0));
    seam_ramp(setup, 0, 0, 1);
    seam_set(setup, 0, 1, 700, 900, -50000);
    // Two seam blocks fill the blender, then background blocks alternate with one-camera blocks. Engine 0 fills
    // the slot of each background part with the second half of the next block while the background part waits.
    for (int by = 0; by < height; by++)
      for (int bx = 0; bx < width; bx++) begin
        int index = by * width + bx;
        int first = $urandom_range(3);
        put_map(memory, setup, 0, bx, by, first, index < 2 || index % 2 == 1, (first + 1) % 4, index < 2,
                $urandom_range(1));
      end
    return setup;
  endfunction

  // Long read latency with LEAD four cycles above it, and a write port so slow that the coordinate generator holds
  // groups. A part in which the engine is not used must not stand for the engine's own waited part.
  task automatic test_fill_unused();
    svc_setup setup = scene_mixed(6, 2);
    axi.steady($urandom_range(190, 150));
    axi.read_latency_max = axi.read_latency_min + 10;
    setup.lead = axi.read_latency_max + 4;
    axi.w_ready_percent = 2;
    axi.b_valid_percent = 5;
    engine_frame(setup, $sformatf("slow write port (latency %0d to %0d, LEAD %0d)", axi.read_latency_min,
                                  axi.read_latency_max, setup.lead), 20000);
  endtask
