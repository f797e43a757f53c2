// =============================================================================
// core_cfg.sv : core configuration copies, commands and datapath reset
// =============================================================================

module core_cfg
  import nufenen_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic [1:0]   spi_control,
  input  logic [8:0]   spi_latency,
  input  logic [3:0]   spi_pixel_cap,
  input  logic [3:0]   spi_strip_cap,
  input  logic [27:0]  spi_err_inj,
  input  logic [119:0] spi_pixel_mask,
  input  logic [119:0] spi_strip_mask,
  input  logic         spi_cfg_toggle,
  input  logic         spi_bist_toggle,
  input  logic         spi_clear_toggle,
  input  logic         spi_arm_toggle,

  input  logic         bist_active,

  output logic [8:0]   latency,
  output logic [3:0]   pixel_cap,
  output logic [3:0]   strip_cap,
  output logic [119:0] pixel_mask,
  output logic [119:0] strip_mask,
  output logic [6:0]   inject_bit_a,
  output logic         inject_en_a,
  output logic [6:0]   inject_bit_b,
  output logic         inject_en_b,
  output logic [11:0]  inject_crossing,
  output logic         inject_arm,

  output logic         dp_rst_n,
  output logic         core_in_reset,
  output logic         fe_reset,
  output logic         bist_start,
  output logic         bist_refused,
  output logic         counter_clear
);

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------
  logic [5:0] spi_levels;
  logic [5:0] sync_levels;
  logic       fe_reset_sync;
  logic       core_reset_sync;
  logic       cfg_sync;
  logic       bist_sync;
  logic       clear_sync;
  logic       arm_sync;

  // control levels and command toggles
  assign spi_levels = {spi_arm_toggle,
                       spi_clear_toggle,
                       spi_bist_toggle,
                       spi_cfg_toggle,
                       spi_control[1],
                       spi_control[0]};

  sync_2ff #(
    .WIDTH (6)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_levels),
    .q     (sync_levels)
  );

  assign fe_reset_sync   = sync_levels[0];
  assign core_reset_sync = sync_levels[1];
  assign cfg_sync        = sync_levels[2];
  assign bist_sync       = sync_levels[3];
  assign clear_sync      = sync_levels[4];
  assign arm_sync        = sync_levels[5];

  // ---------------------------------------------------------------------------
  // Toggle detection
  // ---------------------------------------------------------------------------
  logic cfg_seen;
  logic bist_seen;
  logic clear_seen;
  logic arm_seen;
  logic cfg_change;
  logic bist_change;
  logic clear_change;
  logic arm_change;

  assign cfg_change   = cfg_sync ^ cfg_seen;
  assign bist_change  = bist_sync ^ bist_seen;
  assign clear_change = clear_sync ^ clear_seen;
  assign arm_change   = arm_sync ^ arm_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_seen   <= 1'b0;
      bist_seen  <= 1'b0;
      clear_seen <= 1'b0;
      arm_seen   <= 1'b0;
    end else begin
      cfg_seen   <= cfg_sync;
      bist_seen  <= bist_sync;
      clear_seen <= clear_sync;
      arm_seen   <= arm_sync;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration copies
  // ---------------------------------------------------------------------------
  logic        copy_clk;
  logic [27:0] err_inj_q;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (cfg_change),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      latency    <= 9'(LATENCY_RESET);
      pixel_cap  <= 4'd8;
      strip_cap  <= 4'd8;
      pixel_mask <= '0;
      strip_mask <= '0;
      err_inj_q  <= '0;
    end else begin
      latency    <= spi_latency;
      pixel_cap  <= spi_pixel_cap;
      strip_cap  <= spi_strip_cap;
      pixel_mask <= spi_pixel_mask;
      strip_mask <= spi_strip_mask;
      err_inj_q  <= spi_err_inj;
    end
  end

  assign inject_bit_a    = err_inj_q[6:0];
  assign inject_en_a     = err_inj_q[7];
  assign inject_bit_b    = err_inj_q[14:8];
  assign inject_en_b     = err_inj_q[15];
  assign inject_crossing = err_inj_q[27:16];

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------
  logic bist_start_q;
  logic bist_refused_q;
  logic clear_q;
  logic arm_delay_q;
  logic arm_q;

  // The arm pulse trails its detection by two cycles. The ERR_INJ fields are
  // written with the same edge and their toggle may resolve a cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start_q   <= 1'b0;
      bist_refused_q <= 1'b0;
      clear_q        <= 1'b0;
      arm_delay_q    <= 1'b0;
      arm_q          <= 1'b0;
    end else begin
      // start accepted only under core_reset
      bist_start_q <= bist_change && core_reset_sync;
      if (bist_change) begin
        bist_refused_q <= !core_reset_sync;
      end
      clear_q     <= clear_change;
      arm_delay_q <= arm_change;
      arm_q       <= arm_delay_q;
    end
  end

  assign bist_start    = bist_start_q;
  assign bist_refused  = bist_refused_q;
  assign counter_clear = clear_q;
  assign inject_arm    = arm_q;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic dp_rst_n_q;

  // The start pulse holds the reset for the cycle before bist_active rises
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_rst_n_q <= 1'b0;
    end else begin
      dp_rst_n_q <= !(core_reset_sync || bist_active || bist_start_q);
    end
  end

  // In test mode the datapath reset is taken from the pin. Scan shift would
  // otherwise reset datapath flops through this register.
  assign dp_rst_n      = test_mode ? rst_n : dp_rst_n_q;
  assign core_in_reset = !dp_rst_n_q;
  assign fe_reset      = fe_reset_sync;

endmodule
