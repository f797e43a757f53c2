// =============================================================================
// nufenen.sv : chip top with pad ring and core
// =============================================================================

module nufenen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fe_clk,
  input  logic [39:0] fe_data,
  input  logic        fe_trig,
  output logic        out_clk,
  output logic [3:0]  out_data,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        scan_en,
  input  logic        test_mode
);

  logic        clk_core;
  logic        rst_n_core;
  logic        fe_clk_core;
  logic [39:0] fe_data_core;
  logic        fe_trig_core;
  logic        out_clk_core;
  logic [3:0]  out_data_core;
  logic        spi_sclk_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        scan_en_core;
  logic        test_mode_core;

  // ---------------------------------------------------------------------------
  // Front-end pads (west, south, north)
  // ---------------------------------------------------------------------------
  for (genvar lane = 0; lane < 40; lane++) begin : gen_fe_data
    sg13g2_IOPadIn u_pad (
      .pad (fe_data[lane]),
      .p2c (fe_data_core[lane])
    );
  end

  sg13g2_IOPadIn u_pad_fe_clk (
    .pad (fe_clk),
    .p2c (fe_clk_core)
  );

  sg13g2_IOPadIn u_pad_fe_trig (
    .pad (fe_trig),
    .p2c (fe_trig_core)
  );

  // ---------------------------------------------------------------------------
  // Output pads (east)
  // ---------------------------------------------------------------------------
  for (genvar lane = 0; lane < 4; lane++) begin : gen_out_data
    sg13g2_IOPadOut16mA u_pad (
      .pad (out_data[lane]),
      .c2p (out_data_core[lane])
    );
  end

  sg13g2_IOPadOut16mA u_pad_out_clk (
    .pad (out_clk),
    .c2p (out_clk_core)
  );

  // ---------------------------------------------------------------------------
  // Control and SPI pads (east)
  // ---------------------------------------------------------------------------
  sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (spi_sclk_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_core)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_core)
  );

  // ---------------------------------------------------------------------------
  // Supply pads
  // ---------------------------------------------------------------------------
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west0   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_west0   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west1   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_west1   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_south   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_north   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_east    ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_east    ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east  ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east  ();

  // ---------------------------------------------------------------------------
  // Core
  // ---------------------------------------------------------------------------
  nufenen_core u_core (
    .clk       (clk_core),
    .rst_n     (rst_n_core),
    .fe_clk    (fe_clk_core),
    .fe_data   (fe_data_core),
    .fe_trig   (fe_trig_core),
    .out_clk   (out_clk_core),
    .out_data  (out_data_core),
    .spi_sclk  (spi_sclk_core),
    .spi_cs_n  (spi_cs_n_core),
    .spi_mosi  (spi_mosi_core),
    .spi_miso  (spi_miso_core),
    .scan_en   (scan_en_core),
    .test_mode (test_mode_core)
  );

endmodule
