// Mesh store macro (512 words of 32 bits) with its read register and MBIST compare slice.
module sram_mesh (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                mem_enable,
  input  logic                mem_write,
  input  logic [8:0]          mem_addr,
  input  logic [31:0]         mem_wdata,
  output logic [31:0]         mem_rdata,
  input  svc_pkg::mbist_cmd_t mbist_cmd,
  output logic                mbist_fail
);

  localparam int WIDTH = 32;

  // BIST ENABLE AND ACCESS GUARD
  logic bist_en_pin;        // drives A_BIST_EN
  logic bist_en_settled;    // A_BIST_EN one cycle later
  logic functional_access;
  logic bist_access;
  logic macro_men;
  logic macro_bist_men;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_pin <= 1'b0;
      bist_en_settled <= 1'b0;
    end else begin
      bist_en_pin <= mbist_cmd.bist_en;
      bist_en_settled <= bist_en_pin;
    end
  end

  // Both enables are held low in the cycle before and the cycle after A_BIST_EN changes,
  // because the macro allows no access there.
  assign functional_access = !mbist_cmd.bist_en && !bist_en_pin && !bist_en_settled;
  assign bist_access = mbist_cmd.bist_en && bist_en_pin && bist_en_settled;
  assign macro_men = mem_enable && functional_access;
  assign macro_bist_men = mbist_cmd.men && bist_access;

  // MACRO
  logic [WIDTH-1:0] macro_dout;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (mem_write),
    .A_REN       (!mem_write),
    .A_ADDR      (mem_addr),
    .A_DIN       (mem_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({WIDTH{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_pin),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (mbist_cmd.wen),
    .A_BIST_REN  (mbist_cmd.ren),
    .A_BIST_ADDR (mbist_cmd.addr),
    .A_BIST_DIN  ({WIDTH{mbist_cmd.wdata}}),
    .A_BIST_BM   ({WIDTH{1'b1}})
  );

  // READ REGISTER
  // Loaded every cycle with no logic ahead of it, since A_DOUT keeps the last read word
  // through writes and idle cycles. It is reset so that its reset pins hang on the
  // buffered reset tree: tied off, they shared tie nets that ran to the far end of the
  // strip and broke the slew limit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_rdata <= '0;
    end else begin
      mem_rdata <= macro_dout;
    end
  end

  // COMPARE SLICE
  logic mismatch;

  assign mismatch = mem_rdata != {WIDTH{mbist_cmd.cmp_data}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_fail <= 1'b1;
    end else if (bist_en_pin && !bist_en_settled) begin
      mbist_fail <= 1'b0;
    end else if (mbist_cmd.cmp_en && mismatch) begin
      mbist_fail <= 1'b1;
    end
  end

  // ASSERTIONS
  property enables_low_around_bist_switch;
    @(posedge clk) disable iff (!rst_n)
      (bist_en_pin != $past(bist_en_pin)) |-> !(macro_men || macro_bist_men) && !$past(macro_men || macro_bist_men);
  endproperty

  assert property (enables_low_around_bist_switch);

endmodule
