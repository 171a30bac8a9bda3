package svc_model_pkg;

  // Must equal PIXELS_PER_CYCLE of svc_top; the workload run fails on a mismatch.
  localparam int PIXELS = 2;
  localparam int BLOCK_WIDTH = 32;
  localparam int BLOCK_HEIGHT = 8;

  // BENCH VERDICT
  int failures = 0;
  int fail_limit = 25;
  bit trace = 0;                                // +trace prints the model's tap errors

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %s", reason);
    if (failures >= fail_limit) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("%s", text);
  endfunction

  // MEMORY IMAGE
  // Lines never written read as a hash of their address, so large source frames cost nothing.
  class svc_memory;
    bit [255:0] lines [int unsigned];

    static function bit [255:0] fresh(int unsigned index);
      bit [255:0] value;
      for (int k = 0; k < 8; k++) begin
        bit [31:0] h;
        h = index * 8 + k;
        h = h * 32'h9E37_79B1;
        h = h ^ (h >> 15);
        h = h * 32'h85EB_CA77;
        h = h ^ (h >> 13);
        value[k * 32 +: 32] = h;
      end
      return value;
    endfunction

    function bit [255:0] read_line(int unsigned address);
      int unsigned index = address >> 5;
      if (lines.exists(index))
        return lines[index];
      return fresh(index);
    endfunction

    function bit [7:0] read_byte(int unsigned address);
      bit [255:0] line = read_line(address);
      return line[(address & 31) * 8 +: 8];
    endfunction

    function bit [31:0] read_word(int unsigned address);
      bit [255:0] line = read_line(address);
      return line[(address & 28) * 8 +: 32];
    endfunction

    function void write_byte(int unsigned address, bit [7:0] value);
      bit [255:0] line = read_line(address);
      line[(address & 31) * 8 +: 8] = value;
      lines[address >> 5] = line;
    endfunction

    function void write_word(int unsigned address, bit [31:0] value);
      for (int k = 0; k < 4; k++)
        write_byte(address + k, value[k * 8 +: 8]);
    endfunction

    function void write_beat(int unsigned address, bit [127:0] data, bit [15:0] strobe);
      bit [255:0] line = read_line(address);
      int offset = address & 16;
      for (int k = 0; k < 16; k++)
        if (strobe[k])
          line[(offset + k) * 8 +: 8] = data[k * 8 +: 8];
      lines[address >> 5] = line;
    endfunction

    function void write_pixel(int unsigned base, int unsigned stride, int x, int y,
                              bit [7:0] luma, bit [7:0] u, bit [7:0] v);
      int unsigned row = base + y * stride;
      write_byte(row + 2 * x, luma);
      write_byte(row + 4 * (x / 2) + 1, u);
      write_byte(row + 4 * (x / 2) + 3, v);
    endfunction
  endclass

  // FRAME SETTINGS
  typedef struct {
    int unsigned address;
    int unsigned value;
  } register_write_t;

  typedef register_write_t register_list_t [$];

  class svc_setup;
    int views = 1;
    int lead = 40;
    bit [7:0] background_y = 8'h10;
    bit [7:0] background_u = 8'h80;
    bit [7:0] background_v = 8'h80;
    int unsigned camera_base [4];
    int unsigned camera_stride [4];
    int camera_width [4];
    int camera_height [4];
    int unsigned out_base [4];
    int unsigned out_pitch [4];
    int view_width [4];                         // blocks
    int view_height [4];                        // block rows
    int unsigned map_base [4];
    int unsigned map_pitch [4];
    int unsigned mesh_pitch [4];
    int unsigned mesh_base [4][4];
    int seam_ax [4][4];
    int seam_ay [4][4];
    int seam_offset [4][4];

    function new();
      for (int c = 0; c < 4; c++) begin
        camera_base[c] = 32'h0100_0000 * (c + 1);
        camera_stride[c] = 3840;
        camera_width[c] = 1920;
        camera_height[c] = 1080;
      end
      for (int v = 0; v < 4; v++) begin
        out_base[v] = 32'h4000_0000 + 32'h0100_0000 * v;
        out_pitch[v] = 256;
        view_width[v] = 1;
        view_height[v] = 1;
        map_base[v] = 32'h2000_0000 + 32'h0010_0000 * v;
        map_pitch[v] = 32;
        mesh_pitch[v] = 64;
        for (int c = 0; c < 4; c++) begin
          mesh_base[v][c] = 32'h3000_0000 + 32'h0010_0000 * (4 * v + c);
          seam_ax[v][c] = 0;
          seam_ay[v][c] = 0;
          seam_offset[v][c] = 0;
        end
      end
    endfunction

    function void size_view(int v, int width, int height);
      view_width[v] = width;
      view_height[v] = height;
      map_pitch[v] = ((width + 31) / 32) * 32;
      mesh_pitch[v] = ((4 * (2 * width + 1) + 31) / 32) * 32;
      if (out_pitch[v] < 64 * width)
        out_pitch[v] = 64 * width;
    endfunction

    function register_list_t registers();
      register_list_t list;
      list.push_back('{32'h020, (views - 1) | (lead << 8)});
      list.push_back('{32'h024, {8'h00, background_v, background_u, background_y}});
      for (int c = 0; c < 4; c++) begin
        list.push_back('{32'h040 + 16 * c, camera_base[c]});
        list.push_back('{32'h044 + 16 * c, camera_stride[c]});
        list.push_back('{32'h048 + 16 * c, (camera_height[c] << 16) | camera_width[c]});
      end
      for (int v = 0; v < 4; v++) begin
        int unsigned view = 32'h100 + 128 * v;
        list.push_back('{view + 32'h00, out_base[v]});
        list.push_back('{view + 32'h04, out_pitch[v]});
        list.push_back('{view + 32'h08, (view_height[v] << 16) | view_width[v]});
        list.push_back('{view + 32'h0C, map_base[v]});
        list.push_back('{view + 32'h10, map_pitch[v]});
        list.push_back('{view + 32'h14, mesh_pitch[v]});
        for (int c = 0; c < 4; c++)
          list.push_back('{view + 32'h20 + 4 * c, mesh_base[v][c]});
        for (int s = 0; s < 4; s++) begin
          list.push_back('{view + 32'h40 + 8 * s, {seam_ay[v][s][15:0], seam_ax[v][s][15:0]}});
          list.push_back('{view + 32'h44 + 8 * s, seam_offset[v][s]});
        end
      end
      return list;
    endfunction

    function svc_setup copy();
      svc_setup other = new();
      other.views = views;
      other.lead = lead;
      other.background_y = background_y;
      other.background_u = background_u;
      other.background_v = background_v;
      other.camera_base = camera_base;
      other.camera_stride = camera_stride;
      other.camera_width = camera_width;
      other.camera_height = camera_height;
      other.out_base = out_base;
      other.out_pitch = out_pitch;
      other.view_width = view_width;
      other.view_height = view_height;
      other.map_base = map_base;
      other.map_pitch = map_pitch;
      other.mesh_pitch = mesh_pitch;
      other.mesh_base = mesh_base;
      other.seam_ax = seam_ax;
      other.seam_ay = seam_ay;
      other.seam_offset = seam_offset;
      return other;
    endfunction
  endclass

  // TEST IMAGE HELPERS
  // Writes the mesh of one camera from an affine map of output pixels to source pixels.
  function automatic void put_affine_mesh(svc_memory memory, svc_setup setup, int v, int c,
                                          real xx, real xy, real x0, real yx, real yy, real y0);
    for (int j = 0; j <= setup.view_height[v]; j++)
      for (int i = 0; i <= 2 * setup.view_width[v]; i++) begin
        real px = 16.0 * i;
        real py = 8.0 * j;
        put_node(memory, setup, v, c, j, i, xx * px + xy * py + x0, yx * px + yy * py + y0);
      end
  endfunction

  function automatic void put_node(svc_memory memory, svc_setup setup, int v, int c, int j, int i,
                                   real sx, real sy);
    longint nx = longint'($floor(sx * 16.0 + 0.5));
    longint ny = longint'($floor(sy * 16.0 + 0.5));
    if (nx < 0) nx = 0;
    if (ny < 0) ny = 0;
    if (nx > 65535) nx = 65535;
    if (ny > 65535) ny = 65535;
    memory.write_word(setup.mesh_base[v][c] + j * setup.mesh_pitch[v] + 4 * i,
                      {ny[15:0], nx[15:0]});
  endfunction

  function automatic void put_map(svc_memory memory, svc_setup setup, int v, int bx, int by,
                                  int first, bit first_valid, int second, bit second_valid, int seam);
    bit [7:0] value;
    value[1:0] = first[1:0];
    value[2] = first_valid;
    value[4:3] = second[1:0];
    value[5] = second_valid;
    value[7:6] = seam[1:0];
    memory.write_byte(setup.map_base[v] + by * setup.map_pitch[v] + bx, value);
  endfunction

  // REFERENCE MODEL
  typedef struct {
    int unsigned address;
    bit [511:0]  data;
  } row_t;

  typedef struct {
    int unsigned address;
    int          beats;
  } burst_t;

  class svc_model;
    svc_memory memory;
    svc_setup setup;

    // results of compute()
    row_t rows [$];                             // eight per block, in frame order
    int block_view [$];
    int block_x [$];
    int block_y [$];
    int block_parts [$];                        // 1, 2 or 4
    int block_cycles [$];                       // filter and changeover cycles
    bit block_free [$];                         // data depend on the order of reads and writes
    burst_t pixel_bursts [$];                   // ID 0 reads
    bit node_lines [int unsigned];              // 32-byte lines that ID 1 may read
    bit footprint_error;
    bit tap_error;
    int split_blocks;
    int error_parts;
    int tap_error_pixels;

    // per block work area
    int pixel_ix [2][8][32];
    int pixel_iy [2][8][32];
    int pixel_fx [2][8][32];
    int pixel_fy [2][8][32];
    int part_x0 [2];
    int part_y0 [2];
    int part_rows [2];
    int part_beats [2];
    bit background [8][32];
    int value [3][8][32];
    bit written [int unsigned];

    function new(svc_memory memory);
      this.memory = memory;
    endfunction

    // stored register fields
    function int unsigned camera_base(int c);   return setup.camera_base[c] & 32'hFFFF_FFE0; endfunction
    function int unsigned camera_stride(int c); return setup.camera_stride[c] & 32'h0000_FFE0; endfunction
    function int camera_width(int c);           return setup.camera_width[c] & 12'hFFF; endfunction
    function int camera_height(int c);          return setup.camera_height[c] & 12'hFFF; endfunction
    function int unsigned out_base(int v);      return setup.out_base[v] & 32'hFFFF_FFC0; endfunction
    function int unsigned out_pitch(int v);     return setup.out_pitch[v] & 32'h0000_FFC0; endfunction
    function int view_width(int v);             return setup.view_width[v] & 7'h7F; endfunction
    function int view_height(int v);            return setup.view_height[v] & 8'hFF; endfunction
    function int unsigned map_base(int v);      return setup.map_base[v] & 32'hFFFF_FFE0; endfunction
    function int unsigned map_pitch(int v);     return setup.map_pitch[v] & 32'h0000_FFE0; endfunction
    function int unsigned mesh_pitch(int v);    return setup.mesh_pitch[v] & 32'h0000_FFE0; endfunction
    function int unsigned mesh_base(int v, int c); return setup.mesh_base[v][c] & 32'hFFFF_FFE0; endfunction

    function void clear();
      rows.delete();
      block_view.delete();
      block_x.delete();
      block_y.delete();
      block_parts.delete();
      block_cycles.delete();
      block_free.delete();
      pixel_bursts.delete();
      node_lines.delete();
      written.delete();
      footprint_error = 0;
      tap_error = 0;
      split_blocks = 0;
      error_parts = 0;
      tap_error_pixels = 0;
    endfunction

    function int blocks();
      return block_view.size();
    endfunction

    function void compute();
      clear();
      for (int v = 0; v < setup.views; v++) begin
        for (int c = 0; c < 4; c++)
          for (int j = 0; j <= view_height(v); j++)
            allow_lines(mesh_base(v, c) + j * mesh_pitch(v), 4 * (2 * view_width(v) + 1));
        for (int by = 0; by < view_height(v); by++)
          allow_lines(map_base(v) + by * map_pitch(v), view_width(v));
        for (int by = 0; by < view_height(v); by++)
          for (int bx = 0; bx < view_width(v); bx++)
            compute_block(v, bx, by);
      end
    endfunction

    function void allow_lines(int unsigned address, int bytes);
      for (int unsigned line = address >> 5; line <= (address + bytes - 1) >> 5; line++)
        node_lines[line] = 1;
    endfunction

    // Source position of every pixel of the block for camera slot k.
    function void interpolate(int k, int v, int c, int bx, int by);
      bit [31:0] node [2][3];
      int limit_x = 16 * (camera_width(c) - 1) - 1;
      int limit_y = 16 * (camera_height(c) - 1) - 1;
      for (int r = 0; r < 2; r++)
        for (int q = 0; q < 3; q++)
          node[r][q] = memory.read_word(mesh_base(v, c) + (by + r) * mesh_pitch(v) + 4 * (2 * bx + q));
      for (int y = 0; y < 8; y++)
        for (int x = 0; x < 32; x++) begin
          int q = x / 16;
          int fu = x % 16;
          int fv = y;
          longint sum_x;
          longint sum_y;
          longint sx;
          longint sy;
          sum_x = longint'(node[0][q][15:0]) * (16 - fu) * (8 - fv)
                + longint'(node[0][q + 1][15:0]) * fu * (8 - fv)
                + longint'(node[1][q][15:0]) * (16 - fu) * fv
                + longint'(node[1][q + 1][15:0]) * fu * fv;
          sum_y = longint'(node[0][q][31:16]) * (16 - fu) * (8 - fv)
                + longint'(node[0][q + 1][31:16]) * fu * (8 - fv)
                + longint'(node[1][q][31:16]) * (16 - fu) * fv
                + longint'(node[1][q + 1][31:16]) * fu * fv;
          sx = (sum_x + 64) >> 7;
          sy = (sum_y + 64) >> 7;
          if (sx > limit_x) sx = limit_x;
          if (sy > limit_y) sy = limit_y;
          pixel_ix[k][y][x] = int'(sx >> 4);
          pixel_iy[k][y][x] = int'(sy >> 4);
          pixel_fx[k][y][x] = int'(sx & 15);
          pixel_fy[k][y][x] = int'(sy & 15);
        end
    endfunction

    // Footprint of camera slot k over a part; sets part_x0 and the rest, returns the fit.
    function bit footprint(int k, int row0, int row_count, int col0, int col_count);
      int min_ix = 1 << 30;
      int max_ix = -1;
      int min_iy = 1 << 30;
      int max_iy = -1;
      for (int y = row0; y < row0 + row_count; y++)
        for (int x = col0; x < col0 + col_count; x++) begin
          if (pixel_ix[k][y][x] < min_ix) min_ix = pixel_ix[k][y][x];
          if (pixel_ix[k][y][x] > max_ix) max_ix = pixel_ix[k][y][x];
          if (pixel_iy[k][y][x] < min_iy) min_iy = pixel_iy[k][y][x];
          if (pixel_iy[k][y][x] > max_iy) max_iy = pixel_iy[k][y][x];
        end
      part_x0[k] = min_ix & ~15;
      part_y0[k] = min_iy;
      part_rows[k] = max_iy + 2 - min_iy;
      part_beats[k] = ((max_ix + 1 - part_x0[k]) >> 4) + 1;
      return (max_iy + 1 - part_y0[k] < 16) && (max_ix + 1 - part_x0[k] < 64);
    endfunction

    function bit parts_fit(int used, int part_count);
      for (int p = 0; p < part_count; p++) begin
        int row0, row_count, col0, col_count;
        part_area(part_count, p, row0, row_count, col0, col_count);
        for (int k = 0; k < used; k++)
          if (!footprint(k, row0, row_count, col0, col_count))
            return 0;
      end
      return 1;
    endfunction

    function void part_area(int part_count, int p, output int row0, output int row_count,
                            output int col0, output int col_count);
      row0 = 0;
      row_count = 8;
      col0 = 0;
      col_count = 32;
      if (part_count >= 2) begin
        row_count = 4;
        row0 = (part_count == 2) ? 4 * p : 4 * (p / 2);
      end
      if (part_count == 4) begin
        col_count = 16;
        col0 = 16 * (p % 2);
      end
    endfunction

    function void add_bursts(int c, int k);
      for (int r = 0; r < part_rows[k]; r++) begin
        int unsigned address = camera_base(c) + (part_y0[k] + r) * camera_stride(c) + 2 * part_x0[k];
        int beats = part_beats[k];
        while (beats > 0) begin
          int room = (4096 - (address & 4095)) / 32;
          int take = (beats < room) ? beats : room;
          pixel_bursts.push_back('{address, take});
          address += 32 * take;
          beats -= take;
        end
      end
    endfunction

    function bit reads_written(int first_burst);
      for (int b = first_burst; b < pixel_bursts.size(); b++)
        for (int beat = 0; beat < pixel_bursts[b].beats; beat++)
          if (written.exists((pixel_bursts[b].address >> 5) + beat))
            return 1;
      return 0;
    endfunction

    function int tap_value(int c, int x, int y, int component);
      int unsigned row = camera_base(c) + y * camera_stride(c);
      case (component)
        0: return memory.read_byte(row + 2 * x);
        1: return memory.read_byte(row + 4 * (x / 2) + 1);
        default: return memory.read_byte(row + 4 * (x / 2) + 3);
      endcase
    endfunction

    function int filter(int k, int c, int x, int y, int component);
      int ix = pixel_ix[k][y][x];
      int iy = pixel_iy[k][y][x];
      int fx = pixel_fx[k][y][x];
      int fy = pixel_fy[k][y][x];
      int sum;
      sum = tap_value(c, ix, iy, component) * (16 - fx) * (16 - fy)
          + tap_value(c, ix + 1, iy, component) * fx * (16 - fy)
          + tap_value(c, ix, iy + 1, component) * (16 - fx) * fy
          + tap_value(c, ix + 1, iy + 1, component) * fx * fy;
      return (sum + 128) >> 8;
    endfunction

    function void compute_block(int v, int bx, int by);
      bit [7:0] map;
      int used;
      int camera [2];
      int seam;
      int part_count;
      int cycles;
      int first_burst;

      map = memory.read_byte(map_base(v) + by * map_pitch(v) + bx);
      used = 0;
      if (map[2]) begin
        camera[0] = map[1:0];
        used = 1;
        if (map[5]) begin
          camera[1] = map[4:3];
          used = 2;
        end
      end
      seam = map[7:6];
      first_burst = pixel_bursts.size();

      for (int y = 0; y < 8; y++)
        for (int x = 0; x < 32; x++) begin
          background[y][x] = 1;
          value[0][y][x] = setup.background_y;
          value[1][y][x] = setup.background_u;
          value[2][y][x] = setup.background_v;
        end

      // split choice
      part_count = 1;
      if (used > 0) begin
        for (int k = 0; k < used; k++)
          interpolate(k, v, camera[k], bx, by);
        if (!parts_fit(used, 1))
          part_count = parts_fit(used, 2) ? 2 : 4;
      end
      cycles = part_count * (BLOCK_WIDTH * BLOCK_HEIGHT / PIXELS / part_count + 1);
      if (part_count > 1)
        split_blocks++;

      // parts in order
      if (used > 0)
        for (int p = 0; p < part_count; p++) begin
          int row0, row_count, col0, col_count;
          bit fits = 1;
          part_area(part_count, p, row0, row_count, col0, col_count);
          for (int k = 0; k < used; k++)
            if (!footprint(k, row0, row_count, col0, col_count))
              fits = 0;
          if (!fits) begin
            footprint_error = 1;
            error_parts++;
            continue;
          end
          for (int k = 0; k < used; k++) begin
            void'(footprint(k, row0, row_count, col0, col_count));
            add_bursts(camera[k], k);
          end
          for (int y = row0; y < row0 + row_count; y++)
            for (int g = col0; g < col0 + col_count; g += PIXELS)
              filter_group(v, bx, by, y, g, used, camera, seam);
        end

      block_view.push_back(v);
      block_x.push_back(bx);
      block_y.push_back(by);
      block_parts.push_back(part_count);
      block_cycles.push_back(cycles);
      block_free.push_back(reads_written(first_burst));

      // output rows
      for (int y = 0; y < 8; y++) begin
        row_t row;
        row.address = out_base(v) + (8 * by + y) * out_pitch(v) + 64 * bx;
        for (int pair = 0; pair < 16; pair++) begin
          row.data[32 * pair +: 8] = value[0][y][2 * pair];
          row.data[32 * pair + 8 +: 8] = (value[1][y][2 * pair] + value[1][y][2 * pair + 1] + 1) >> 1;
          row.data[32 * pair + 16 +: 8] = value[0][y][2 * pair + 1];
          row.data[32 * pair + 24 +: 8] = (value[2][y][2 * pair] + value[2][y][2 * pair + 1] + 1) >> 1;
        end
        rows.push_back(row);
        written[row.address >> 5] = 1;
        written[(row.address >> 5) + 1] = 1;
      end
    endfunction

    function void filter_group(int v, int bx, int by, int y, int g, int used, int camera [2], int seam);
      bit tap_ok [PIXELS];
      for (int n = 0; n < PIXELS; n++)
        tap_ok[n] = 1;
      for (int k = 0; k < used; k++) begin
        int r0 = 1 << 30;
        int w0 = 1 << 30;
        for (int n = 0; n < PIXELS; n++) begin
          int cx = pixel_ix[k][y][g + n] - part_x0[k];
          int cy = pixel_iy[k][y][g + n] - part_y0[k];
          if (cy < r0) r0 = cy;
          if ((cx >> 2) < w0) w0 = cx >> 2;
        end
        for (int n = 0; n < PIXELS; n++) begin
          int cx = pixel_ix[k][y][g + n] - part_x0[k];
          int cy = pixel_iy[k][y][g + n] - part_y0[k];
          if (cy + 1 > r0 + 3 || cx + 1 > 4 * w0 + 7) begin
            tap_ok[n] = 0;
            if (trace)
              $display("model: view %0d block %0d,%0d camera slot %0d row %0d pixel %0d: cx %0d cy %0d fx %0d fy %0d, group r0 %0d w0 %0d, window x0 %0d y0 %0d",
                       v, bx, by, k, y, g + n, cx, cy, pixel_fx[k][y][g + n], pixel_fy[k][y][g + n], r0, w0,
                       part_x0[k], part_y0[k]);
          end
        end
      end
      for (int n = 0; n < PIXELS; n++) begin
        int x = g + n;
        if (!tap_ok[n]) begin
          tap_error = 1;
          tap_error_pixels++;
          continue;
        end
        background[y][x] = 0;
        for (int component = 0; component < 3; component++) begin
          int a = filter(0, camera[0], x, y, component);
          if (used == 2) begin
            int b = filter(1, camera[1], x, y, component);
            int w = weight(v, seam, BLOCK_WIDTH * bx + x, BLOCK_HEIGHT * by + y);
            value[component][y][x] = (a * (256 - w) + b * w + 128) >> 8;
          end else begin
            value[component][y][x] = a;
          end
        end
      end
    endfunction

    function int weight(int v, int seam, int x, int y);
      bit [31:0] coefficient = {setup.seam_ay[v][seam][15:0], setup.seam_ax[v][seam][15:0]};
      longint ax = longint'(signed'(coefficient[15:0]));
      longint ay = longint'(signed'(coefficient[31:16]));
      longint offset = longint'(signed'(setup.seam_offset[v][seam]));
      longint w = (ax * x + ay * y + offset) >>> 8;
      if (w < 0) w = 0;
      if (w > 256) w = 256;
      return int'(w);
    endfunction

    function int pixel_beat_total();
      int total = 0;
      foreach (pixel_bursts[b])
        total += pixel_bursts[b].beats;
      return total;
    endfunction
  endclass

  // OUTPUT CHECK
  // Writes must come block by block in frame order; rows within a block may come in any order.
  class svc_write_checker;
    svc_model model;
    int block;
    bit seen [8];
    int seen_count;
    longint block_end [$];
    longint last_beat;
    int writes;
    bit active;

    function void start(svc_model model);
      this.model = model;
      block = 0;
      seen_count = 0;
      seen = '{default: 0};
      block_end.delete();
      writes = 0;
      active = 1;
    endfunction

    // A core reset ends the attempt: writes that follow must start again from the first block.
    function void restart();
      block = 0;
      seen_count = 0;
      seen = '{default: 0};
      block_end.delete();
    endfunction

    function void stop();
      active = 0;
    endfunction

    function bit complete();
      return model != null && block == model.blocks();
    endfunction

    function void observe(int unsigned address, bit [511:0] data, longint cycle);
      int match = -1;
      writes++;
      if (!active || model == null) begin
        fail($sformatf("cycle %0d: write to 0x%08h while no frame is expected", cycle, address));
        return;
      end
      if (block >= model.blocks()) begin
        fail($sformatf("cycle %0d: write to 0x%08h after the last block of the frame", cycle, address));
        return;
      end
      for (int r = 0; r < 8; r++)
        if (!seen[r] && model.rows[8 * block + r].address == address)
          match = r;
      if (match < 0) begin
        fail($sformatf("cycle %0d: write to 0x%08h, expected a row of block %0d (view %0d, x %0d, y %0d) at 0x%08h + k * %0d",
                       cycle, address, block, model.block_view[block], model.block_x[block],
                       model.block_y[block], model.rows[8 * block].address, model.out_pitch(model.block_view[block])));
        return;
      end
      if (!model.block_free[block] && model.rows[8 * block + match].data != data)
        report_data(cycle, block, match, data);
      seen[match] = 1;
      seen_count++;
      if (cycle > last_beat)
        last_beat = cycle;
      if (seen_count == 8) begin
        block_end.push_back(cycle);
        block++;
        seen_count = 0;
        seen = '{default: 0};
      end
    endfunction

    function void report_data(longint cycle, int b, int r, bit [511:0] data);
      bit [511:0] expected = model.rows[8 * b + r].data;
      for (int pair = 0; pair < 16; pair++)
        if (expected[32 * pair +: 32] != data[32 * pair +: 32]) begin
          fail($sformatf("cycle %0d: block %0d (view %0d, x %0d, y %0d, %0d parts) row %0d pair %0d at 0x%08h: expected Y0 U Y1 V %02h %02h %02h %02h, got %02h %02h %02h %02h",
                         cycle, b, model.block_view[b], model.block_x[b], model.block_y[b], model.block_parts[b], r, pair,
                         model.rows[8 * b + r].address + 4 * pair,
                         expected[32 * pair +: 8], expected[32 * pair + 8 +: 8], expected[32 * pair + 16 +: 8], expected[32 * pair + 24 +: 8],
                         data[32 * pair +: 8], data[32 * pair + 8 +: 8], data[32 * pair + 16 +: 8], data[32 * pair + 24 +: 8]));
          return;
        end
    endfunction
  endclass

  // PIXEL READ CHECK
  class svc_read_checker;
    svc_model model;
    int expected [string];
    int observed;
    int beats;
    bit active;

    static function string key(int unsigned address, int beats);
      return $sformatf("%08h/%0d", address, beats);
    endfunction

    function void start(svc_model model);
      this.model = model;
      expected.delete();
      foreach (model.pixel_bursts[b]) begin
        string name = key(model.pixel_bursts[b].address, model.pixel_bursts[b].beats);
        if (expected.exists(name))
          expected[name]++;
        else
          expected[name] = 1;
      end
      observed = 0;
      beats = 0;
      active = 1;
    endfunction

    function void restart();
      start(model);
    endfunction

    function void stop();
      active = 0;
    endfunction

    function void observe(int id, int unsigned address, int burst_beats, longint cycle);
      string name = key(address, burst_beats);
      if (id == 1) begin
        if (model == null)
          return;
        for (int beat = 0; beat < burst_beats; beat++)
          if (!model.node_lines.exists((address >> 5) + beat)) begin
            fail($sformatf("cycle %0d: mesh or map read at 0x%08h (%0d beats) leaves the node and map rows of the frame",
                           cycle, address, burst_beats));
            return;
          end
        return;
      end
      if (!active || model == null) begin
        fail($sformatf("cycle %0d: pixel read at 0x%08h while no frame is expected", cycle, address));
        return;
      end
      observed++;
      beats += burst_beats;
      if (!expected.exists(name) || expected[name] == 0) begin
        fail($sformatf("cycle %0d: pixel read at 0x%08h of %0d beats is not in the footprints of the frame",
                       cycle, address, burst_beats));
        return;
      end
      expected[name]--;
    endfunction

    function void finish();
      int missing = 0;
      string first = "";
      foreach (expected[name])
        if (expected[name] != 0) begin
          missing += expected[name];
          if (first == "")
            first = name;
        end
      if (missing != 0)
        fail($sformatf("%0d footprint bursts of the frame were never read, first %s (address/beats)", missing, first));
    endfunction
  endclass

  // MEMORY TIMING AND FAULTS
  class svc_axi_policy;
    int ar_ready_percent = 100;
    int r_valid_percent = 100;
    int read_latency_min = 24;
    int read_latency_max = 24;
    int aw_ready_percent = 100;
    int w_ready_percent = 100;
    int b_valid_percent = 100;
    int b_latency = 4;
    bit aw_after_w = 0;                         // AWREADY only once the burst's W beats are in
    int b_hold = 0;                             // withhold B until this many wait
    int aw_pause_at = 0;                        // AWREADY falls once this many AW were taken (0: never)
    int aw_pause_cycles = 0;
    int b_late_rows [int unsigned];             // 64-byte row address to extra B latency
    bit [1:0] read_error_lines [int unsigned];  // 32-byte line index to RRESP
    bit [1:0] write_error_rows [int unsigned];  // 64-byte row address to BRESP

    int read_beats;
    int read_error_beats;
    int write_bursts;
    int write_error_responses;
    int read_idle_cycles;
    int write_outstanding;
    int write_outstanding_peak;
    int aw_accepted;
    longint last_write_beat;

    function void clear_counters();
      read_beats = 0;
      read_error_beats = 0;
      write_bursts = 0;
      write_error_responses = 0;
      read_idle_cycles = 0;
      write_outstanding_peak = 0;
      aw_accepted = 0;
    endfunction

    function void steady(int latency);
      ar_ready_percent = 100;
      r_valid_percent = 100;
      read_latency_min = latency;
      read_latency_max = latency;
      aw_ready_percent = 100;
      w_ready_percent = 100;
      b_valid_percent = 100;
      b_latency = 4;
      aw_after_w = 0;
      b_hold = 0;
      aw_pause_at = 0;
      aw_pause_cycles = 0;
      b_late_rows.delete();
      read_error_lines.delete();
      write_error_rows.delete();
    endfunction
  endclass

  // SHARED BENCH STATE
  svc_axi_policy axi;
  svc_memory memory;
  svc_write_checker write_check;
  svc_read_checker read_check;

endpackage
