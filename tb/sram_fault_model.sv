// =============================================================================
// sram_fault_model.sv : 512x32 macro model with a read fault
// =============================================================================

`timescale 1ns/1ps

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  wire [31:0] core_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // ---------------------------------------------------------------------------
  // Fault selection
  // ---------------------------------------------------------------------------
  // +sram_fault=NAME picks every instance whose path contains NAME, and
  // +sram_fault_bit=N (default 0) the read data bit held at 1.
  reg [31:0] stuck_mask = 32'd0;
  reg        bist_seen  = 1'b0;
  reg        bist_spent = 1'b0;
  string     target;
  string     path;
  int        bit_index;

  initial begin
    path      = $sformatf("%m");
    bit_index = 0;
    if ($value$plusargs("sram_fault=%s", target) && target.len() > 0) begin
      void'($value$plusargs("sram_fault_bit=%d", bit_index));
      for (int at = 0; at + target.len() <= path.len(); at++) begin
        if (path.substr(at, at + target.len() - 1) == target) begin
          if (bit_index < 0 || bit_index > 31)
            $fatal(1, "%s: +sram_fault_bit=%0d is not a bit of the 32-bit word", path, bit_index);
          stuck_mask = 32'd1 << bit_index;
          $display("%s: read data bit %0d held at 1 during the first BIST run", path, bit_index);
          break;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // First BIST run
  // ---------------------------------------------------------------------------
  // The run counts from a BIST clock edge with A_BIST_EN high, so that the
  // edges of a random or all-ones start before reset do not use it up.
  always @(posedge A_BIST_CLK)
    if (A_BIST_EN)
      bist_seen <= 1'b1;

  always @(negedge A_BIST_EN)
    if (bist_seen)
      bist_spent <= 1'b1;

  assign A_DOUT = core_dout | ((A_BIST_EN && !bist_spent) ? stuck_mask : 32'd0);

endmodule
