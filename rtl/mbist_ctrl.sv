// March C- controller for the twenty window and mesh macros.
module mbist_ctrl (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                run_request,     // from the TAP, asynchronous
  output logic                run_wanted,
  input  logic                run_grant,
  output logic                run_active,
  output logic                done,
  output logic [19:0]         result,          // fail per macro, held while done is high and through rst_n
  input  logic [19:0]         macro_fail,
  output svc_pkg::mbist_cmd_t window_cmd,
  output svc_pkg::mbist_cmd_t mesh_cmd
);

  import svc_pkg::*;

  localparam int LAST_ELEMENT = 5;
  localparam int ENTRY_CYCLES = 4;      // BIST enable through the bus stage and the wrapper guard
  localparam int DRAIN_CYCLES = 8;      // last compare through the read register and the fail return
  localparam int EXIT_CYCLES = 4;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    DRAIN,
    EXIT
  } state_t;

  // REQUEST
  logic request_sync;
  logic served;

  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (run_request),
    .q     (request_sync)
  );

  assign run_wanted = request_sync && !served;

  // SEQUENCER STATE
  state_t     state;
  logic [2:0] element;
  logic [8:0] position;                  // count within the element
  logic [8:0] address;
  logic       write_phase;
  logic [2:0] wait_count;
  logic       bist_en;

  logic start_run;
  logic stop_run;
  logic ascending;
  logic two_ops;
  logic last_op_here;
  logic last_address;

  assign start_run = state == IDLE && run_grant && run_wanted;
  assign stop_run = !request_sync;
  assign ascending = element < 3'd3;
  assign two_ops = element != 3'd0 && element != 3'(LAST_ELEMENT);
  assign last_op_here = !two_ops || write_phase;
  assign last_address = position == 9'd511;

  // Descending elements walk the complement of the count, so one incrementer serves both.
  assign address = ascending ? position : ~position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      served <= 1'b0;
      element <= 3'd0;
      position <= 9'd0;
      write_phase <= 1'b0;
      wait_count <= 3'd0;
      bist_en <= 1'b0;
      run_active <= 1'b0;
      done <= 1'b0;
    end else begin
      if (!request_sync) begin
        served <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (start_run) begin
            state <= ENTER;
            served <= 1'b1;
            run_active <= 1'b1;
            done <= 1'b0;
            bist_en <= 1'b1;
            wait_count <= 3'd0;
          end
        end

        ENTER: begin
          wait_count <= wait_count + 3'd1;
          if (stop_run) begin
            state <= EXIT;
            bist_en <= 1'b0;
            wait_count <= 3'd0;
          end else if (wait_count == 3'(ENTRY_CYCLES - 1)) begin
            state <= MARCH;
            element <= 3'd0;
            position <= 9'd0;
            write_phase <= 1'b0;
          end
        end

        MARCH: begin
          if (stop_run) begin
            state <= EXIT;
            bist_en <= 1'b0;
            wait_count <= 3'd0;
          end else if (!last_op_here) begin
            write_phase <= 1'b1;
          end else begin
            write_phase <= 1'b0;
            position <= position + 9'd1;
            if (last_address && element == 3'(LAST_ELEMENT)) begin
              state <= DRAIN;
              wait_count <= 3'd0;
            end else if (last_address) begin
              element <= element + 3'd1;
            end
          end
        end

        DRAIN: begin
          wait_count <= wait_count + 3'd1;
          if (stop_run) begin
            state <= EXIT;
            bist_en <= 1'b0;
            wait_count <= 3'd0;
          end else if (wait_count == 3'(DRAIN_CYCLES - 1)) begin
            state <= EXIT;
            bist_en <= 1'b0;
            wait_count <= 3'd0;
            done <= 1'b1;
          end
        end

        EXIT: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'(EXIT_CYCLES - 1)) begin
            state <= IDLE;
            run_active <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RESULT
  // Not reset, because the TAP can still copy it for up to two of its cycles after a core
  // reset has cleared done.
  always_ff @(posedge clk) begin
    if (state == DRAIN && !stop_run && wait_count == 3'(DRAIN_CYCLES - 1)) begin
      result <= macro_fail;
    end
  end

  // OPERATION OF THIS CYCLE
  // Elements: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0.
  logic op_valid;
  logic op_write;
  logic op_data;
  logic window_range;

  assign op_valid = state == MARCH && !stop_run;
  assign op_write = element == 3'd0 || (two_ops && write_phase);
  assign op_data = op_write ? element == 3'd1 || element == 3'd3 : element == 3'd2 || element == 3'd4;
  assign window_range = address[8:6] == 3'd0;

  // COMPARE ALIGNMENT
  // A read reaches the wrapper's read register two cycles after its command, so the
  // expected value follows it by two cycles on the same bus.
  logic [1:0] compare_window;
  logic [1:0] compare_mesh;
  logic [1:0] compare_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_window <= 2'b00;
      compare_mesh <= 2'b00;
      compare_data <= 2'b00;
    end else begin
      compare_window <= {compare_window[0], op_valid && !op_write && window_range};
      compare_mesh <= {compare_mesh[0], op_valid && !op_write};
      compare_data <= {compare_data[0], op_data};
    end
  end

  // COMMAND BUSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_cmd <= '0;
      mesh_cmd <= '0;
    end else begin
      mesh_cmd.bist_en <= bist_en;
      mesh_cmd.men <= op_valid;
      mesh_cmd.wen <= op_valid && op_write;
      mesh_cmd.ren <= op_valid && !op_write;
      mesh_cmd.addr <= address;
      mesh_cmd.wdata <= op_data;
      mesh_cmd.cmp_en <= compare_mesh[1];
      mesh_cmd.cmp_data <= compare_data[1];

      window_cmd.bist_en <= bist_en;
      window_cmd.men <= op_valid && window_range;
      window_cmd.wen <= op_valid && op_write;
      window_cmd.ren <= op_valid && !op_write;
      window_cmd.addr <= address;
      window_cmd.wdata <= op_data;
      window_cmd.cmp_en <= compare_window[1];
      window_cmd.cmp_data <= compare_data[1];
    end
  end

endmodule
