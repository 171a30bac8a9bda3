// AXI4 write manager: one 4-beat burst of 16-byte beats for every 64-byte output row.
module axi_wr (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          frame_start,
  input  logic          frame_abort,

  // output rows
  input  logic          row_valid,
  output logic          row_ready,
  input  logic [31:0]   row_addr,
  input  logic [511:0]  row_data,
  input  logic          row_frame_last,

  // AXI write address
  output logic [3:0]    axi_wr_awid,
  output logic [31:0]   axi_wr_awaddr,
  output logic [7:0]    axi_wr_awlen,
  output logic [2:0]    axi_wr_awsize,
  output logic [1:0]    axi_wr_awburst,
  output logic [3:0]    axi_wr_awcache,
  output logic [2:0]    axi_wr_awprot,
  output logic          axi_wr_awvalid,
  input  logic          axi_wr_awready,

  // AXI write data
  output logic [127:0]  axi_wr_wdata,
  output logic [15:0]   axi_wr_wstrb,
  output logic          axi_wr_wlast,
  output logic          axi_wr_wvalid,
  input  logic          axi_wr_wready,

  // AXI write response
  input  logic [3:0]    axi_wr_bid,
  input  logic [1:0]    axi_wr_bresp,
  input  logic          axi_wr_bvalid,
  output logic          axi_wr_bready,

  // frame control
  output logic          wr_idle,
  output logic          write_error,
  output logic          frame_written
);

  localparam int MAX_OUTSTANDING = 8;

  // FIXED FIELDS
  assign axi_wr_awid = 4'd0;
  assign axi_wr_awlen = 8'd3;
  assign axi_wr_awsize = 3'd4;
  assign axi_wr_awburst = 2'b01;
  assign axi_wr_awcache = 4'b0011;
  assign axi_wr_awprot = 3'b000;
  assign axi_wr_wstrb = 16'hffff;

  // ROW BUFFER
  logic [1:0][511:0] buffer_data;
  logic [1:0][31:0]  buffer_addr;
  logic [1:0]        buffer_last;
  logic [1:0]        held;
  logic [1:0]        addressed;       // its AW has been put on the port
  logic              in_ptr;
  logic              aw_ptr;
  logic              w_ptr;
  logic [1:0]        beat;
  logic              aborting;
  logic              row_take;
  logic              aw_load;
  logic              aw_issue;
  logic              w_load;
  logic              w_issue;
  logic              w_row_done;
  logic [3:0]        outstanding;
  logic              response;
  logic [1:0]        response_code;

  // Rows that arrive during an abort are taken and dropped, so the blender drains.
  assign row_ready = aborting || !held[in_ptr];
  assign row_take = row_valid && row_ready && !aborting;

  always_ff @(posedge clk) begin
    if (row_take) begin
      buffer_data[in_ptr] <= row_data;
      buffer_addr[in_ptr] <= row_addr;
      buffer_last[in_ptr] <= row_frame_last;
    end
  end

  // WRITE ADDRESS
  // AWREADY loads the address register directly, so an accepted address is never presented twice.
  assign aw_load = !axi_wr_awvalid || axi_wr_awready;
  assign aw_issue = aw_load && held[aw_ptr] && !addressed[aw_ptr] && !aborting && !frame_abort && (outstanding != 4'(MAX_OUTSTANDING));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_wr_awvalid <= 1'b0;
    end else if (aw_load) begin
      axi_wr_awvalid <= aw_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_issue) begin
      axi_wr_awaddr <= buffer_addr[aw_ptr];
    end
  end

  // WRITE DATA
  // WREADY loads the data register directly, so with WREADY held high a new beat leaves every cycle.
  assign w_load = !axi_wr_wvalid || axi_wr_wready;
  assign w_issue = w_load && held[w_ptr] && addressed[w_ptr];
  assign w_row_done = w_issue && (beat == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_wr_wvalid <= 1'b0;
    end else if (w_load) begin
      axi_wr_wvalid <= w_issue;
    end
  end

  // WLAST is a control output, so it is reset like WVALID; the data is not.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_wr_wlast <= 1'b0;
    end else if (w_issue) begin
      axi_wr_wlast <= (beat == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (w_issue) begin
      axi_wr_wdata <= buffer_data[w_ptr][128 * beat +: 128];
    end
  end

  // BUFFER STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      addressed <= '0;
      in_ptr <= 1'b0;
      aw_ptr <= 1'b0;
      w_ptr <= 1'b0;
      beat <= '0;
    end else begin
      if (row_take) begin
        in_ptr <= !in_ptr;
      end
      if (aw_issue) begin
        aw_ptr <= !aw_ptr;
      end
      if (w_issue) begin
        beat <= beat + 1'b1;
      end
      if (w_row_done) begin
        w_ptr <= !w_ptr;
      end
      for (int e = 0; e < 2; e++) begin
        if (row_take && in_ptr == 1'(e)) begin
          held[e] <= 1'b1;
        end else if (w_row_done && w_ptr == 1'(e)) begin
          held[e] <= 1'b0;
        end else if (aborting && !addressed[e]) begin
          held[e] <= 1'b0;
        end
        if (aw_issue && aw_ptr == 1'(e)) begin
          addressed[e] <= 1'b1;
        end else if (w_row_done && w_ptr == 1'(e)) begin
          addressed[e] <= 1'b0;
        end
      end
      // Rows without an address are dropped from the tail, behind the bursts still under way.
      if (aborting) begin
        in_ptr <= aw_ptr;
      end
    end
  end

  // ABORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aborting <= 1'b0;
    end else if (frame_start) begin
      aborting <= 1'b0;
    end else if (frame_abort) begin
      aborting <= 1'b1;
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_wr_bready <= 1'b0;
      response <= 1'b0;
    end else begin
      axi_wr_bready <= 1'b1;
      response <= axi_wr_bvalid && axi_wr_bready;
    end
  end

  always_ff @(posedge clk) begin
    response_code <= axi_wr_bresp;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
      write_error <= 1'b0;
    end else begin
      outstanding <= outstanding + 4'(aw_issue) - 4'(response);
      write_error <= response && (response_code != 2'b00);
    end
  end

  // FRAME END
  // The frame's last burst waits behind the responses still due, which arrive in order.
  logic       last_pending;
  logic [3:0] last_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pending <= 1'b0;
      last_count <= '0;
      frame_written <= 1'b0;
    end else begin
      frame_written <= 1'b0;
      if (frame_start) begin
        last_pending <= 1'b0;
      end else if (aw_issue && buffer_last[aw_ptr]) begin
        last_pending <= 1'b1;
        last_count <= outstanding + 4'd1 - 4'(response);
      end else if (last_pending && response) begin
        last_count <= last_count - 1'b1;
        if (last_count == 4'd1) begin
          last_pending <= 1'b0;
          frame_written <= 1'b1;
        end
      end
    end
  end

  assign wr_idle = (held == '0) && !axi_wr_awvalid && !axi_wr_wvalid && (outstanding == '0);

  // CHECKS
  response_expected: assert property (@(posedge clk) disable iff (!rst_n) !(response && outstanding == '0));

endmodule
