`timescale 1ns/1ps

module svc_axi_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   axi_rd_arid,
  input  logic [31:0]  axi_rd_araddr,
  input  logic [7:0]   axi_rd_arlen,
  input  logic [2:0]   axi_rd_arsize,
  input  logic [1:0]   axi_rd_arburst,
  input  logic [3:0]   axi_rd_arcache,
  input  logic [2:0]   axi_rd_arprot,
  input  logic         axi_rd_arvalid,
  output logic         axi_rd_arready,
  output logic [3:0]   axi_rd_rid,
  output logic [255:0] axi_rd_rdata,
  output logic [1:0]   axi_rd_rresp,
  output logic         axi_rd_rlast,
  output logic         axi_rd_rvalid,
  input  logic         axi_rd_rready,

  input  logic [3:0]   axi_wr_awid,
  input  logic [31:0]  axi_wr_awaddr,
  input  logic [7:0]   axi_wr_awlen,
  input  logic [2:0]   axi_wr_awsize,
  input  logic [1:0]   axi_wr_awburst,
  input  logic [3:0]   axi_wr_awcache,
  input  logic [2:0]   axi_wr_awprot,
  input  logic         axi_wr_awvalid,
  output logic         axi_wr_awready,
  input  logic [127:0] axi_wr_wdata,
  input  logic [15:0]  axi_wr_wstrb,
  input  logic         axi_wr_wlast,
  input  logic         axi_wr_wvalid,
  output logic         axi_wr_wready,
  output logic [3:0]   axi_wr_bid,
  output logic [1:0]   axi_wr_bresp,
  output logic         axi_wr_bvalid,
  input  logic         axi_wr_bready
);
  import svc_model_pkg::*;

  typedef struct {
    int unsigned address;
    int          beats;
    longint      ready_at;
  } read_burst_t;

  typedef struct {
    bit [1:0] resp;
    longint   ready_at;
  } write_response_t;

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic bit chance(int percent);
    return ($urandom_range(99) < percent);
  endfunction

  // READ PORT
  read_burst_t read_queue [2][$];
  int read_beat [2];
  int r_id;
  bit ar_waiting;
  logic [3:0] ar_id_held;
  logic [31:0] ar_address_held;
  logic [7:0] ar_length_held;
  bit r_waiting;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_queue[0].delete();
      read_queue[1].delete();
      read_beat = '{0, 0};
      ar_waiting = 0;
      r_waiting = 0;
      axi_rd_arready <= 0;
      axi_rd_rvalid <= 0;
      axi_rd_rid <= 0;
      axi_rd_rdata <= 0;
      axi_rd_rresp <= 0;
      axi_rd_rlast <= 0;
    end else begin
      // AR protocol
      if (ar_waiting && (!axi_rd_arvalid || axi_rd_arid != ar_id_held || axi_rd_araddr != ar_address_held ||
                         axi_rd_arlen != ar_length_held))
        fail($sformatf("cycle %0d: AR changed or fell before ARREADY (held 0x%08h len %0d, now valid %0b 0x%08h len %0d)",
                       cycle, ar_address_held, ar_length_held, axi_rd_arvalid, axi_rd_araddr, axi_rd_arlen));
      if (axi_rd_arvalid) begin
        automatic int beats = axi_rd_arlen + 1;
        if (axi_rd_arid > 1)
          fail($sformatf("cycle %0d: ARID %0d, only 0 and 1 are used", cycle, axi_rd_arid));
        if (axi_rd_araddr[4:0] != 0)
          fail($sformatf("cycle %0d: ARADDR 0x%08h is not 32-byte aligned", cycle, axi_rd_araddr));
        if (axi_rd_arsize != 3'd5 || axi_rd_arburst != 2'b01 || axi_rd_arcache != 4'b0011 || axi_rd_arprot != 3'b000)
          fail($sformatf("cycle %0d: AR size %0d burst %0d cache %0b prot %0b, expected 5, INCR, 0011, 000",
                         cycle, axi_rd_arsize, axi_rd_arburst, axi_rd_arcache, axi_rd_arprot));
        if (axi_rd_arid == 0 && beats > 4)
          fail($sformatf("cycle %0d: pixel read of %0d beats at 0x%08h, at most 4", cycle, beats, axi_rd_araddr));
        if (axi_rd_arid == 1 && beats > 16)
          fail($sformatf("cycle %0d: node or map read of %0d beats at 0x%08h, at most 16", cycle, beats, axi_rd_araddr));
        if ((axi_rd_araddr & 4095) + 32 * beats > 4096)
          fail($sformatf("cycle %0d: read burst at 0x%08h of %0d beats crosses a 4 KB boundary", cycle, axi_rd_araddr, beats));
      end

      if (axi_rd_arvalid && axi_rd_arready) begin
        read_burst_t burst;
        automatic int id = axi_rd_arid[0];
        burst.address = axi_rd_araddr;
        burst.beats = axi_rd_arlen + 1;
        burst.ready_at = cycle + $urandom_range(axi.read_latency_max, axi.read_latency_min) - 1;
        read_queue[id].push_back(burst);
        if (read_check != null)
          read_check.observe(axi_rd_arid, axi_rd_araddr, axi_rd_arlen + 1, cycle);
      end
      ar_waiting = axi_rd_arvalid && !axi_rd_arready;
      ar_id_held = axi_rd_arid;
      ar_address_held = axi_rd_araddr;
      ar_length_held = axi_rd_arlen;

      // R beats
      if (axi_rd_rvalid && axi_rd_rready) begin
        axi.read_beats++;
        if (axi_rd_rresp != 0)
          axi.read_error_beats++;
        read_beat[r_id]++;
        if (read_beat[r_id] == read_queue[r_id][0].beats) begin
          void'(read_queue[r_id].pop_front());
          read_beat[r_id] = 0;
        end
      end
      if (read_queue[0].size() + read_queue[1].size() > 0 && !axi_rd_rvalid)
        axi.read_idle_cycles++;
      if (!axi_rd_rvalid || axi_rd_rready) begin
        bit ready [2];
        for (int id = 0; id < 2; id++)
          ready[id] = read_queue[id].size() > 0 && read_queue[id][0].ready_at <= cycle;
        axi_rd_rvalid <= 0;
        if ((ready[0] || ready[1]) && chance(axi.r_valid_percent)) begin
          automatic int id = (ready[0] && ready[1]) ? $urandom_range(1) : (ready[1] ? 1 : 0);
          automatic int unsigned address = read_queue[id][0].address + 32 * read_beat[id];
          r_id = id;
          axi_rd_rvalid <= 1;
          axi_rd_rid <= id;
          axi_rd_rdata <= memory.read_line(address);
          axi_rd_rlast <= (read_beat[id] + 1 == read_queue[id][0].beats);
          axi_rd_rresp <= axi.read_error_lines.exists(address >> 5) ? axi.read_error_lines[address >> 5] : 2'b00;
        end
      end
      axi_rd_arready <= chance(axi.ar_ready_percent);
    end
  end

  // WRITE PORT
  int unsigned aw_queue [$];
  bit [127:0] w_beats [$];
  bit [511:0] w_bursts [$];
  longint w_burst_end [$];
  write_response_t b_queue [$];
  bit aw_waiting;
  logic [31:0] aw_address_held;
  bit w_waiting;
  logic [127:0] w_data_held;
  logic w_last_held;
  int aw_stall;
  int w_idle;
  bit b_releasing;
  int b_quiet;
  int aw_pause_left;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_queue.delete();
      w_beats.delete();
      w_bursts.delete();
      w_burst_end.delete();
      b_queue.delete();
      aw_waiting = 0;
      w_waiting = 0;
      aw_stall = 0;
      b_releasing = 0;
      b_quiet = 0;
      aw_pause_left = 0;
      if (axi != null)
        axi.write_outstanding = 0;
      axi_wr_awready <= 0;
      axi_wr_wready <= 0;
      axi_wr_bvalid <= 0;
      axi_wr_bid <= 0;
      axi_wr_bresp <= 0;
    end else begin
      // AW protocol
      if (aw_waiting && (!axi_wr_awvalid || axi_wr_awaddr != aw_address_held))
        fail($sformatf("cycle %0d: AW changed or fell before AWREADY (held 0x%08h, now valid %0b 0x%08h)",
                       cycle, aw_address_held, axi_wr_awvalid, axi_wr_awaddr));
      if (axi_wr_awvalid) begin
        if (axi_wr_awid != 0 || axi_wr_awlen != 3 || axi_wr_awsize != 3'd4 || axi_wr_awburst != 2'b01 ||
            axi_wr_awcache != 4'b0011 || axi_wr_awprot != 3'b000)
          fail($sformatf("cycle %0d: AW id %0d len %0d size %0d burst %0d cache %0b prot %0b, expected 0, 3, 4, INCR, 0011, 000",
                         cycle, axi_wr_awid, axi_wr_awlen, axi_wr_awsize, axi_wr_awburst, axi_wr_awcache, axi_wr_awprot));
        if (axi_wr_awaddr[5:0] != 0)
          fail($sformatf("cycle %0d: AWADDR 0x%08h is not 64-byte aligned", cycle, axi_wr_awaddr));
        if ((axi_wr_awaddr & 4095) + 64 > 4096)
          fail($sformatf("cycle %0d: write burst at 0x%08h crosses a 4 KB boundary", cycle, axi_wr_awaddr));
      end
      if (axi_wr_awvalid && axi_wr_awready) begin
        aw_queue.push_back(axi_wr_awaddr);
        axi.aw_accepted++;
        if (axi.aw_pause_at != 0 && axi.aw_accepted == axi.aw_pause_at)
          aw_pause_left = axi.aw_pause_cycles;
        axi.write_outstanding++;
        if (axi.write_outstanding > axi.write_outstanding_peak)
          axi.write_outstanding_peak = axi.write_outstanding;
        if (axi.write_outstanding > 8)
          fail($sformatf("cycle %0d: %0d write bursts wait for responses, at most 8", cycle, axi.write_outstanding));
        b_quiet = 0;
      end
      aw_waiting = axi_wr_awvalid && !axi_wr_awready;
      aw_address_held = axi_wr_awaddr;

      // W protocol
      if (w_waiting && (!axi_wr_wvalid || axi_wr_wdata != w_data_held || axi_wr_wlast != w_last_held))
        fail($sformatf("cycle %0d: W changed or fell before WREADY", cycle));
      if (axi_wr_wvalid && axi_wr_wstrb != 16'hFFFF)
        fail($sformatf("cycle %0d: WSTRB %04h, expected all ones", cycle, axi_wr_wstrb));
      if (axi_wr_wvalid && axi_wr_wready) begin
        w_beats.push_back(axi_wr_wdata);
        if (axi_wr_wlast != (w_beats.size() == 4))
          fail($sformatf("cycle %0d: WLAST %0b on beat %0d of a 4-beat burst", cycle, axi_wr_wlast, w_beats.size()));
        if (w_beats.size() == 4) begin
          w_bursts.push_back({w_beats[3], w_beats[2], w_beats[1], w_beats[0]});
          w_burst_end.push_back(cycle);
          w_beats.delete();
        end
        w_idle = 0;
      end else begin
        w_idle = axi_wr_awvalid ? w_idle + 1 : 0;
      end
      w_waiting = axi_wr_wvalid && !axi_wr_wready;
      w_data_held = axi_wr_wdata;
      w_last_held = axi_wr_wlast;

      // bursts with address and data
      while (aw_queue.size() > 0 && w_bursts.size() > 0) begin
        automatic int unsigned address = aw_queue.pop_front();
        automatic bit [511:0] data = w_bursts.pop_front();
        automatic longint end_cycle = w_burst_end.pop_front();
        write_response_t response;
        for (int k = 0; k < 4; k++)
          memory.write_beat(address + 16 * k, data[128 * k +: 128], 16'hFFFF);
        axi.write_bursts++;
        axi.last_write_beat = end_cycle;
        if (write_check != null)
          write_check.observe(address, data, end_cycle);
        response.resp = axi.write_error_rows.exists(address) ? axi.write_error_rows[address] : 2'b00;
        response.ready_at = cycle + axi.b_latency - 1;
        if (axi.b_late_rows.exists(address))
          response.ready_at += axi.b_late_rows[address];
        b_queue.push_back(response);
      end

      // B responses
      if (axi_wr_bvalid && axi_wr_bready) begin
        axi.write_outstanding--;
        if (axi_wr_bresp != 0)
          axi.write_error_responses++;
      end
      b_quiet++;
      if (axi.b_hold == 0 || b_queue.size() >= axi.b_hold || b_quiet > 200)
        b_releasing = 1;
      if (b_queue.size() == 0 && axi.b_hold != 0)
        b_releasing = 0;
      if (!axi_wr_bvalid || axi_wr_bready) begin
        axi_wr_bvalid <= 0;
        if (b_releasing && b_queue.size() > 0 && b_queue[0].ready_at <= cycle && chance(axi.b_valid_percent)) begin
          automatic write_response_t response = b_queue.pop_front();
          axi_wr_bvalid <= 1;
          axi_wr_bid <= 0;
          axi_wr_bresp <= response.resp;
        end
      end

      // A design that waits for AWREADY before WVALID would hang here.
      if (axi.aw_after_w) begin
        if (axi_wr_awvalid && w_bursts.size() == 0 && w_idle > 300) begin
          fail($sformatf("cycle %0d: AWVALID at 0x%08h has waited 300 cycles with AWREADY low and no W beat (WVALID %b, WREADY %b); the write port waits for AWREADY before WVALID",
                         cycle, axi_wr_awaddr, axi_wr_wvalid, axi_wr_wready));
          axi.aw_after_w = 0;
        end
        axi_wr_awready <= (w_bursts.size() > aw_queue.size()) && chance(axi.aw_ready_percent);
      end else if (aw_pause_left > 0) begin
        axi_wr_awready <= 0;
        aw_pause_left--;
      end else begin
        axi_wr_awready <= chance(axi.aw_ready_percent);
      end
      axi_wr_wready <= chance(axi.w_ready_percent);
    end
  end

  // PORTS IN RESET
  // Judged from the second edge of a reset, so that a reset falling with an edge has acted.
  int reset_edges = 0;
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      reset_edges <= reset_edges + 1;
    else
      reset_edges <= 0;

  always @(posedge clk)
    if (!rst_n && reset_edges > 1 && (axi_rd_arvalid || axi_rd_rready || axi_wr_awvalid || axi_wr_wvalid || axi_wr_bready))
      fail($sformatf("cycle %0d: AXI ARVALID %0b RREADY %0b AWVALID %0b WVALID %0b BREADY %0b while rst_n is low",
                     cycle, axi_rd_arvalid, axi_rd_rready, axi_wr_awvalid, axi_wr_wvalid, axi_wr_bready));

endmodule
