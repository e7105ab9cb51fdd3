// Chip top with the pad ring and the core.
module brx_chip (
  input  wire         smp_clk,
  input  wire         smp_valid,
  input  wire [11:0] smp_data,
  output wire        sb_clk,
  output wire        sb_valid,
  output wire [11:0] sb_data,
  input  wire         spi_sck,
  input  wire         spi_cs_n,
  input  wire         spi_mosi,
  output wire        spi_miso,
  output wire        irq,
  input  wire         rst_n,
  input  wire         clk_core,
  input  wire         scan_en,
  input  wire         test_mode
);

  // PAD PINS
  // The kit models declare every pad pin inout, so each input port reaches its pad through a net of its own.
  wire         smp_clk_pin;
  wire         smp_valid_pin;
  wire  [11:0] smp_data_pin;
  wire         spi_sck_pin;
  wire         spi_cs_n_pin;
  wire         spi_mosi_pin;
  wire         rst_n_pin;
  wire         clk_core_pin;
  wire         scan_en_pin;
  wire         test_mode_pin;

  assign smp_clk_pin   = smp_clk;
  assign smp_valid_pin = smp_valid;
  assign smp_data_pin  = smp_data;
  assign spi_sck_pin   = spi_sck;
  assign spi_cs_n_pin  = spi_cs_n;
  assign spi_mosi_pin  = spi_mosi;
  assign rst_n_pin     = rst_n;
  assign clk_core_pin  = clk_core;
  assign scan_en_pin   = scan_en;
  assign test_mode_pin = test_mode;

  // CORE SIDE
  wire         smp_clk_p2c;
  wire         smp_valid_p2c;
  wire  [11:0] smp_data_p2c;
  wire         sb_clk_c2p;
  wire         sb_valid_c2p;
  wire  [11:0] sb_data_c2p;
  wire         spi_sck_p2c;
  wire         spi_cs_n_p2c;
  wire         spi_mosi_p2c;
  wire         spi_miso_c2p;
  wire         irq_c2p;
  wire         rst_n_p2c;
  wire         clk_core_p2c;
  wire         scan_en_p2c;
  wire         test_mode_p2c;

  // Every pad is kept, because synthesis would drop an input pad whose core side is unused,
  // such as the reserved sample bit.

  // WEST PADS
  (* keep *) sg13g2_IOPadIn      u_pad_smp_data_11 (.pad (smp_data_pin[11]), .p2c (smp_data_p2c[11]));
  (* keep *) sg13g2_IOPadIn      u_pad_smp_data_10 (.pad (smp_data_pin[10]), .p2c (smp_data_p2c[10]));
  (* keep *) sg13g2_IOPadIn      u_pad_smp_data_9  (.pad (smp_data_pin[9]), .p2c (smp_data_p2c[9]));
  (* keep *) sg13g2_IOPadIn      u_pad_smp_data_8  (.pad (smp_data_pin[8]), .p2c (smp_data_p2c[8]));
  (* keep *) sg13g2_IOPadIn      u_pad_smp_data_7  (.pad (smp_data_pin[7]), .p2c (smp_data_p2c[7]));
  (* keep *) sg13g2_IOPadIn      u_pad_smp_data_6  (.pad (smp_data_pin[6]), .p2c (smp_data_p2c[6]));
  (* keep *) sg13g2_IOPadIn      u_pad_smp_valid   (.pad (smp_valid_pin), .p2c (smp_valid_p2c));
  (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_w     ();
  (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_w     ();
  (* keep *) sg13g2_IOPadVdd     u_pad_vdd_w       ();
  (* keep *) sg13g2_IOPadVss     u_pad_vss_w       ();
  (* keep *) sg13g2_IOPadIn      u_pad_smp_clk     (.pad (smp_clk_pin), .p2c (smp_clk_p2c));
  (* keep *) sg13g2_IOPadIn      u_pad_smp_data_5  (.pad (smp_data_pin[5]), .p2c (smp_data_p2c[5]));
  (* keep *) sg13g2_IOPadIn      u_pad_smp_data_4  (.pad (smp_data_pin[4]), .p2c (smp_data_p2c[4]));
  (* keep *) sg13g2_IOPadIn      u_pad_smp_data_3  (.pad (smp_data_pin[3]), .p2c (smp_data_p2c[3]));
  (* keep *) sg13g2_IOPadIn      u_pad_smp_data_2  (.pad (smp_data_pin[2]), .p2c (smp_data_p2c[2]));
  (* keep *) sg13g2_IOPadIn      u_pad_smp_data_1  (.pad (smp_data_pin[1]), .p2c (smp_data_p2c[1]));
  (* keep *) sg13g2_IOPadIn      u_pad_smp_data_0  (.pad (smp_data_pin[0]), .p2c (smp_data_p2c[0]));

  // EAST PADS
  (* keep *) sg13g2_IOPadOut16mA u_pad_sb_data_11  (.pad (sb_data[11]), .c2p (sb_data_c2p[11]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_sb_data_10  (.pad (sb_data[10]), .c2p (sb_data_c2p[10]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_sb_data_9   (.pad (sb_data[9]), .c2p (sb_data_c2p[9]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_sb_data_8   (.pad (sb_data[8]), .c2p (sb_data_c2p[8]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_sb_data_7   (.pad (sb_data[7]), .c2p (sb_data_c2p[7]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_sb_data_6   (.pad (sb_data[6]), .c2p (sb_data_c2p[6]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_sb_valid    (.pad (sb_valid), .c2p (sb_valid_c2p));
  (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_e     ();
  (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_e     ();
  (* keep *) sg13g2_IOPadVdd     u_pad_vdd_e       ();
  (* keep *) sg13g2_IOPadVss     u_pad_vss_e       ();
  (* keep *) sg13g2_IOPadOut16mA u_pad_sb_clk      (.pad (sb_clk), .c2p (sb_clk_c2p));
  (* keep *) sg13g2_IOPadOut16mA u_pad_sb_data_5   (.pad (sb_data[5]), .c2p (sb_data_c2p[5]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_sb_data_4   (.pad (sb_data[4]), .c2p (sb_data_c2p[4]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_sb_data_3   (.pad (sb_data[3]), .c2p (sb_data_c2p[3]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_sb_data_2   (.pad (sb_data[2]), .c2p (sb_data_c2p[2]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_sb_data_1   (.pad (sb_data[1]), .c2p (sb_data_c2p[1]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_sb_data_0   (.pad (sb_data[0]), .c2p (sb_data_c2p[0]));

  // NORTH PADS
  (* keep *) sg13g2_IOPadIn      u_pad_rst_n       (.pad (rst_n_pin), .p2c (rst_n_p2c));
  (* keep *) sg13g2_IOPadIn      u_pad_spi_cs_n    (.pad (spi_cs_n_pin), .p2c (spi_cs_n_p2c));
  (* keep *) sg13g2_IOPadIn      u_pad_spi_sck     (.pad (spi_sck_pin), .p2c (spi_sck_p2c));
  (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_n     ();
  (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_n     ();
  (* keep *) sg13g2_IOPadVdd     u_pad_vdd_n       ();
  (* keep *) sg13g2_IOPadVss     u_pad_vss_n       ();
  (* keep *) sg13g2_IOPadIn      u_pad_spi_mosi    (.pad (spi_mosi_pin), .p2c (spi_mosi_p2c));
  (* keep *) sg13g2_IOPadOut16mA u_pad_spi_miso    (.pad (spi_miso), .c2p (spi_miso_c2p));
  (* keep *) sg13g2_IOPadOut16mA u_pad_irq         (.pad (irq), .c2p (irq_c2p));

  // SOUTH PADS
  (* keep *) sg13g2_IOPadIn      u_pad_scan_en     (.pad (scan_en_pin), .p2c (scan_en_p2c));
  (* keep *) sg13g2_IOPadVdd     u_pad_vdd_s       ();
  (* keep *) sg13g2_IOPadIn      u_pad_clk_core    (.pad (clk_core_pin), .p2c (clk_core_p2c));
  (* keep *) sg13g2_IOPadVss     u_pad_vss_s       ();
  (* keep *) sg13g2_IOPadIn      u_pad_test_mode   (.pad (test_mode_pin), .p2c (test_mode_p2c));

  // CORE
  // The low sample bits double as scan inputs in shift mode.
  brx_core u_core (
    .clk_core  (clk_core_p2c),
    .smp_clk   (smp_clk_p2c),
    .spi_sck   (spi_sck_p2c),
    .rst_n     (rst_n_p2c),
    .test_mode (test_mode_p2c),
    .scan_en   (scan_en_p2c),
    .scan_in   (smp_data_p2c[3:0]),
    .smp_valid (smp_valid_p2c),
    .smp_data  (smp_data_p2c),
    .spi_cs_n  (spi_cs_n_p2c),
    .spi_mosi  (spi_mosi_p2c),
    .spi_miso  (spi_miso_c2p),
    .irq       (irq_c2p),
    .sb_clk    (sb_clk_c2p),
    .sb_valid  (sb_valid_c2p),
    .sb_data   (sb_data_c2p)
  );

endmodule
