  // SCENES
  // Source frames are the memory's address hash unless a scene writes pixels itself.

  function automatic real rand_real(real low, real high);
    return low + (high - low) * ($urandom_range(100000) / 100000.0);
  endfunction

  function automatic void mesh_shift(svc_setup setup, int v, int c, real tx, real ty);
    put_affine_mesh(memory, setup, v, c, 1.0, 0.0, tx, 0.0, 1.0, ty);
  endfunction

  // Rotation by angle degrees and a vertical scale, placed so that every source position is inside the camera.
  function automatic void mesh_rotate(svc_setup setup, int v, int c, real angle, real scale_y, real left, real top);
    real rad = angle * 3.14159265358979 / 180.0;
    real cs = $cos(rad);
    real sn = $sin(rad);
    real height = 8.0 * setup.view_height[v];
    put_affine_mesh(memory, setup, v, c, cs, -sn * scale_y, left + sn * scale_y * height,
                    sn, cs * scale_y, top);
  endfunction

  function automatic void mesh_random(svc_setup setup, int v, int c, real tx, real ty, real spread);
    for (int j = 0; j <= setup.view_height[v]; j++)
      for (int i = 0; i <= 2 * setup.view_width[v]; i++)
        put_node(memory, setup, v, c, j, i, 16.0 * i + tx + rand_real(-spread, spread),
                 8.0 * j + ty + rand_real(-spread, spread));
  endfunction

  // A ramp of the second camera's weight across block column k of the view.
  function automatic void seam_ramp(svc_setup setup, int v, int s, int k);
    setup.seam_ax[v][s] = 2048;
    setup.seam_ay[v][s] = 0;
    setup.seam_offset[v][s] = -2048 * 32 * k;
  endfunction

  function automatic void seam_set(svc_setup setup, int v, int s, int ax, int ay, int offset);
    setup.seam_ax[v][s] = ax;
    setup.seam_ay[v][s] = ay;
    setup.seam_offset[v][s] = offset;
  endfunction

  int scene_serial = 0;

  // Each scene gets its own mesh and map area, so that scenes made for later frames leave earlier ones intact.
  function automatic void cameras_standard(svc_setup setup);
    scene_serial++;
    for (int v = 0; v < 4; v++) begin
      setup.map_base[v] += 32'h4000 * scene_serial;
      for (int c = 0; c < 4; c++)
        setup.mesh_base[v][c] += 32'h4000 * scene_serial;
    end
    for (int c = 0; c < 4; c++) begin
      setup.camera_base[c] = 32'h0100_0000 * (c + 1);
      setup.camera_width[c] = (c < 2) ? 1920 : 1280;
      setup.camera_height[c] = (c < 2) ? 1080 : 720;
      setup.camera_stride[c] = 2 * setup.camera_width[c];
    end
  endfunction

  // Two blocks: one camera, then a seam between cameras 0 and 1.
  function automatic svc_setup scene_tiny();
    svc_setup setup = new();
    cameras_standard(setup);
    setup.views = 1;
    setup.size_view(0, 2, 1);
    setup.background_y = 8'h20;
    setup.background_u = 8'h70;
    setup.background_v = 8'h90;
    for (int c = 0; c < 4; c++)
      mesh_shift(setup, 0, c, 64.25 + 16.0 * c, 3.5 + c);
    put_map(memory, setup, 0, 0, 0, 0, 1, 0, 0, 0);
    put_map(memory, setup, 0, 1, 0, 0, 1, 1, 1, 1);
    seam_ramp(setup, 0, 1, 1);
    return setup;
  endfunction

  // Four views with seams in every block row at unit scale; angle 0 unless rotated.
  function automatic svc_setup scene_four_views(int width, int height, real angle, bit seams);
    svc_setup setup = new();
    cameras_standard(setup);
    setup.views = 4;
    setup.background_y = 8'h10;
    setup.background_u = 8'h80;
    setup.background_v = 8'h80;
    for (int v = 0; v < 4; v++) begin
      int first = v;
      int second = (v + 1) % 4;
      setup.size_view(v, width, height);
      setup.out_base[v] = 32'h4000_0000 + 32'h0010_0000 * v;
      for (int c = 0; c < 4; c++) begin
        real tx = 40.0 + 97.25 * v + 31.5 * c + rand_real(0.0, 15.0);
        real ty = 2.0 + 11.0 * v + 5.0 * c + rand_real(0.0, 3.0);
        // footprints that cross 4 KB in source row 1 (strides 3840 and 2560)
        if (v == 0 && c == 0) begin
          tx = 112.25;
          ty = 1.125;
        end
        if (v == 1 && c == 2) begin
          tx = 760.5;
          ty = 1.5;
        end
        if (angle == 0.0)
          mesh_shift(setup, v, c, tx, ty);
        else
          mesh_rotate(setup, v, c, angle, 1.0, tx, ty);
      end
      seam_ramp(setup, v, 0, 1);
      seam_set(setup, v, 1, 1024, -2048, 2048 * 8 + 1024 * 32 * 2);
      seam_set(setup, v, 2, -4096, 0, 4096 * 32 * 3 + 100);
      seam_set(setup, v, 3, 0, 4096, -4096 * 6);
      for (int by = 0; by < height; by++)
        for (int bx = 0; bx < width; bx++) begin
          if (!seams)
            put_map(memory, setup, v, bx, by, first, 1, 0, 0, 0);
          else if (bx == 0)
            put_map(memory, setup, v, bx, by, first, 1, second, 0, 0);
          else if (bx == width - 1 && by == height - 1)
            put_map(memory, setup, v, bx, by, second, 1, 0, 0, 0);
          else
            put_map(memory, setup, v, bx, by, first, 1, second, 1, (bx + by) % 4);
        end
    end
    return setup;
  endfunction

  // Rotations and scales that split blocks, all within the calibration guarantee.
  function automatic svc_setup scene_splits();
    svc_setup setup = new();
    real angle [4] = '{15.0, 20.0, 40.0, 0.0};
    cameras_standard(setup);
    setup.views = 4;
    for (int v = 0; v < 4; v++) begin
      setup.size_view(v, 4, 2);
      setup.out_base[v] = 32'h4400_0000 + 32'h0010_0000 * v;
      for (int c = 0; c < 4; c++)
        if (v < 3)
          mesh_rotate(setup, v, c, angle[v] + (c == 1 ? 1.5 : 0.0), 1.0, 150.0 + 20.0 * c + rand_real(0.0, 8.0),
                      30.0 + rand_real(0.0, 8.0));
        else
          mesh_rotate(setup, v, c, 0.0, (c == 0) ? 2.0 : 2.25, 200.0 + rand_real(0.0, 8.0), 20.0 + rand_real(0.0, 4.0));
      seam_ramp(setup, v, 0, 1);
      seam_set(setup, v, 1, 700, 900, -50000);
      for (int by = 0; by < 2; by++)
        for (int bx = 0; bx < 4; bx++)
          put_map(memory, setup, v, bx, by, 0, 1, 1, (bx + by) % 2 == 1, bx % 2);
    end
    return setup;
  endfunction

  // A 5:1 vertical scale overflows even a quarter; random nodes and a 3.6:1 horizontal scale break the calibration
  // guarantee, the latter for any P.
  function automatic svc_setup scene_errors();
    svc_setup setup = new();
    cameras_standard(setup);
    setup.views = 3;
    setup.size_view(2, 2, 1);
    setup.out_base[2] = 32'h4820_0000;
    for (int c = 0; c < 4; c++)
      put_affine_mesh(memory, setup, 2, c, 3.6, 0.0, 50.25, 0.0, 1.0, 20.5);
    put_map(memory, setup, 2, 0, 0, 0, 1, 0, 0, 0);
    put_map(memory, setup, 2, 1, 0, 1, 1, 0, 0, 0);
    setup.background_y = 8'hEB;
    setup.background_u = 8'h35;
    setup.background_v = 8'hC4;
    setup.size_view(0, 3, 2);
    setup.size_view(1, 4, 2);
    setup.out_base[0] = 32'h4800_0000;
    setup.out_base[1] = 32'h4810_0000;
    for (int c = 0; c < 4; c++) begin
      put_affine_mesh(memory, setup, 0, c, 1.0, 0.0, 300.0 + 7.0 * c, 0.0, (c == 0) ? 5.0 : 1.0, 40.0);
      mesh_random(setup, 1, c, 400.0 + 10.0 * c, 60.0, 9.0);
    end
    for (int by = 0; by < 2; by++)
      for (int bx = 0; bx < 4; bx++) begin
        put_map(memory, setup, 0, bx, by, 0, 1, 2, bx == 1, 0);
        put_map(memory, setup, 1, bx, by, 1, bx != 3 || by != 0, 3, bx % 2 == 0, 0);
      end
    seam_ramp(setup, 0, 0, 1);
    seam_ramp(setup, 1, 0, 2);
    return setup;
  endfunction

  // Identity mesh offset by 3.5 pixels over a chroma ramp; each tap's chroma comes from its own pair.
  function automatic svc_setup scene_chroma();
    svc_setup setup = new();
    cameras_standard(setup);
    setup.views = 2;
    setup.size_view(0, 4, 2);
    setup.size_view(1, 2, 1);
    setup.out_base[0] = 32'h4C00_0000;
    setup.out_base[1] = 32'h4C10_0000;
    for (int y = 0; y < 24; y++)
      for (int x = 0; x < 160; x++)
        memory.write_pixel(setup.camera_base[0], setup.camera_stride[0], x, y, 8'(5 * x + 3 * y), 8'(16 + 6 * (x / 2)),
                           8'(240 - 5 * (x / 2) + y));
    for (int c = 0; c < 4; c++) begin
      mesh_shift(setup, 0, c, 3.5, 2.0);
      mesh_shift(setup, 1, c, 3.5, 2.5 + 0.25 * c);
    end
    for (int by = 0; by < 2; by++)
      for (int bx = 0; bx < 4; bx++)
        put_map(memory, setup, 0, bx, by, 0, 1, 0, 0, 0);
    put_map(memory, setup, 1, 0, 0, 0, 1, 1, 1, 0);
    put_map(memory, setup, 1, 1, 0, 1, 1, 0, 1, 0);
    seam_ramp(setup, 1, 0, 0);
    return setup;
  endfunction

  // 43 blocks (1376 pixels) with a 2752-byte pitch, so rows start on every 64-byte phase of a 4 KB page.
  function automatic svc_setup scene_wide();
    svc_setup setup = new();
    cameras_standard(setup);
    setup.views = 1;
    setup.size_view(0, 43, 1);
    setup.out_pitch[0] = 2752;
    setup.out_base[0] = 32'h5000_0FC0;
    for (int c = 0; c < 4; c++)
      mesh_shift(setup, 0, c, 20.75 + 3.0 * c, 7.25);
    for (int bx = 0; bx < 43; bx++)
      put_map(memory, setup, 0, bx, 0, 0, 1, 1, bx % 5 == 2, 0);
    seam_set(setup, 0, 0, 300, 0, -300 * 700);
    return setup;
  endfunction

  // Seam blocks whose second camera is minified 2:1 across and 1.5:1 down and turned by -5 degrees, so that its groups
  // need new window words in most cycles while the next part fills. The other cameras are a plain shift.
  function automatic svc_setup scene_minified();
    svc_setup setup = new();
    real rad = -5.0 * 3.14159265358979 / 180.0;
    cameras_standard(setup);
    setup.views = 1;
    setup.size_view(0, 4, 2);
    setup.out_base[0] = 32'h4E00_0000;
    for (int c = 0; c < 4; c++)
      if (c == 1)
        put_affine_mesh(memory, setup, 0, c, 2.0 * $cos(rad), -1.5 * $sin(rad), 208.0 + 1.5 * $sin(rad) * 16.0,
                        2.0 * $sin(rad), 1.5 * $cos(rad), 43.0);
      else
        mesh_shift(setup, 0, c, 208.0, 43.0);
    seam_ramp(setup, 0, 0, 1);
    for (int by = 0; by < 2; by++)
      for (int bx = 0; bx < 4; bx++)
        put_map(memory, setup, 0, bx, by, 0, 1, 1, 1, 0);
    return setup;
  endfunction

  // Random views and meshes within the calibration guarantee.
  function automatic svc_setup scene_random();
    svc_setup setup = new();
    cameras_standard(setup);
    setup.views = $urandom_range(4, 1);
    setup.lead = $urandom_range(80, 30);
    setup.background_y = $urandom;
    setup.background_u = $urandom;
    setup.background_v = $urandom;
    for (int v = 0; v < setup.views; v++) begin
      int width = $urandom_range(3, 1);
      int height = $urandom_range(2, 1);
      setup.size_view(v, width, height);
      setup.out_pitch[v] = 64 * $urandom_range(width + 3, width);
      setup.out_base[v] = 32'h5400_0000 + 32'h0010_0000 * v + 64 * $urandom_range(63);
      setup.map_base[v] = setup.map_base[v] + 32 * $urandom_range(100);
      setup.mesh_base[v][0] = setup.mesh_base[v][0] + 32 * $urandom_range(100);
      for (int c = 0; c < 4; c++)
        if ($urandom_range(3) == 0)
          mesh_random(setup, v, c, rand_real(40.0, 900.0), rand_real(30.0, 500.0), rand_real(1.0, 14.0));
        else
          mesh_rotate(setup, v, c, rand_real(-30.0, 30.0), rand_real(0.8, 1.4), rand_real(40.0, 900.0),
                      rand_real(60.0, 500.0));
      for (int s = 0; s < 4; s++)
        seam_set(setup, v, s, $urandom_range(8000) - 4000, $urandom_range(8000) - 4000,
                 int'($urandom_range(400000)) - 200000);
      for (int by = 0; by < height; by++)
        for (int bx = 0; bx < width; bx++)
          put_map(memory, setup, v, bx, by, $urandom_range(3), $urandom_range(7) != 0, $urandom_range(3),
                  $urandom_range(1), $urandom_range(3));
    end
    return setup;
  endfunction

  // One block row, with a seam on every other block.
  function automatic svc_setup scene_row(int width);
    svc_setup setup = new();
    cameras_standard(setup);
    setup.views = 1;
    setup.size_view(0, width, 1);
    for (int c = 0; c < 4; c++)
      mesh_shift(setup, 0, c, 120.5 + 24.0 * c, 9.25 + 2.0 * c);
    for (int bx = 0; bx < width; bx++)
      put_map(memory, setup, 0, bx, 0, 0, 1, 1, bx % 2, 0);
    seam_ramp(setup, 0, 0, 1);
    return setup;
  endfunction
