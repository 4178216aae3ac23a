// ============================================================================
// anguilla_chip.sv  Anguilla-DAS pad ring and core
// ============================================================================

// The derivative LF is the same chip with 24-bit filter sections, two
// fraction banks, a wider shift range and an ID of its own.
`ifdef ANGUILLA_LF
module anguilla_lf_chip #(
  localparam int          STATE_FRACTION = 8,
  localparam int          SHIFT_MAX      = 8,
  localparam logic [15:0] CHIP_ID        = 16'hDA64
) (
`else
module anguilla_chip #(
  localparam int          STATE_FRACTION = anguilla_pkg::BASE_FRACTION,
  localparam int          SHIFT_MAX      = anguilla_pkg::BASE_SHIFT_MAX,
  localparam logic [15:0] CHIP_ID        = anguilla_pkg::BASE_CHIP_ID
) (
`endif
  input  logic        clk,
  input  logic [15:0] din,
  input  logic        din_valid,
  input  logic        pulse_start,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        out_clk,
  output logic        out_valid,
  output logic        out_type,
  output logic [15:0] out_data,
  output logic        alarm,
  output logic        spi_miso
);

  logic        clk_core;
  logic [15:0] din_core;
  logic        din_valid_core;
  logic        pulse_start_core;
  logic        spi_sck_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        rst_n_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic        out_clk_core;
  logic        out_valid_core;
  logic        out_type_core;
  logic [15:0] out_data_core;
  logic        alarm_core;
  logic        spi_miso_core;

  // ==========================================================================
  // Core
  // ==========================================================================

  anguilla_core #(
    .STATE_FRACTION (STATE_FRACTION),
    .SHIFT_MAX      (SHIFT_MAX),
    .CHIP_ID        (CHIP_ID)
  ) u_core (
    .clk         (clk_core),
    .din         (din_core),
    .din_valid   (din_valid_core),
    .pulse_start (pulse_start_core),
    .spi_sck     (spi_sck_core),
    .spi_cs_n    (spi_cs_n_core),
    .spi_mosi    (spi_mosi_core),
    .rst_n       (rst_n_core),
    .test_mode   (test_mode_core),
    .scan_en     (scan_en_core),
    .out_clk     (out_clk_core),
    .out_valid   (out_valid_core),
    .out_type    (out_type_core),
    .out_data    (out_data_core),
    .alarm       (alarm_core),
    .spi_miso    (spi_miso_core)
  );

  // ==========================================================================
  // Input pads
  // ==========================================================================

  (* keep *) pad_in  u_pad_clk         (.pad(clk),         .p2c(clk_core));
  (* keep *) pad_in  u_pad_din_15      (.pad(din[15]),     .p2c(din_core[15]));
  (* keep *) pad_in  u_pad_din_14      (.pad(din[14]),     .p2c(din_core[14]));
  (* keep *) pad_in  u_pad_din_13      (.pad(din[13]),     .p2c(din_core[13]));
  (* keep *) pad_in  u_pad_din_12      (.pad(din[12]),     .p2c(din_core[12]));
  (* keep *) pad_in  u_pad_din_11      (.pad(din[11]),     .p2c(din_core[11]));
  (* keep *) pad_in  u_pad_din_10      (.pad(din[10]),     .p2c(din_core[10]));
  (* keep *) pad_in  u_pad_din_9       (.pad(din[9]),      .p2c(din_core[9]));
  (* keep *) pad_in  u_pad_din_8       (.pad(din[8]),      .p2c(din_core[8]));
  (* keep *) pad_in  u_pad_din_7       (.pad(din[7]),      .p2c(din_core[7]));
  (* keep *) pad_in  u_pad_din_6       (.pad(din[6]),      .p2c(din_core[6]));
  (* keep *) pad_in  u_pad_din_5       (.pad(din[5]),      .p2c(din_core[5]));
  (* keep *) pad_in  u_pad_din_4       (.pad(din[4]),      .p2c(din_core[4]));
  (* keep *) pad_in  u_pad_din_3       (.pad(din[3]),      .p2c(din_core[3]));
  (* keep *) pad_in  u_pad_din_2       (.pad(din[2]),      .p2c(din_core[2]));
  (* keep *) pad_in  u_pad_din_1       (.pad(din[1]),      .p2c(din_core[1]));
  (* keep *) pad_in  u_pad_din_0       (.pad(din[0]),      .p2c(din_core[0]));
  (* keep *) pad_in  u_pad_din_valid   (.pad(din_valid),   .p2c(din_valid_core));
  (* keep *) pad_in  u_pad_pulse_start (.pad(pulse_start), .p2c(pulse_start_core));
  (* keep *) pad_in  u_pad_spi_sck     (.pad(spi_sck),     .p2c(spi_sck_core));
  (* keep *) pad_in  u_pad_spi_cs_n    (.pad(spi_cs_n),    .p2c(spi_cs_n_core));
  (* keep *) pad_in  u_pad_spi_mosi    (.pad(spi_mosi),    .p2c(spi_mosi_core));
  (* keep *) pad_in  u_pad_rst_n       (.pad(rst_n),       .p2c(rst_n_core));
  (* keep *) pad_in  u_pad_test_mode   (.pad(test_mode),   .p2c(test_mode_core));
  (* keep *) pad_in  u_pad_scan_en     (.pad(scan_en),     .p2c(scan_en_core));

  // ==========================================================================
  // Output pads
  // ==========================================================================

  (* keep *) pad_out u_pad_out_clk     (.c2p(out_clk_core),      .pad(out_clk));
  (* keep *) pad_out u_pad_out_valid   (.c2p(out_valid_core),    .pad(out_valid));
  (* keep *) pad_out u_pad_out_type    (.c2p(out_type_core),     .pad(out_type));
  (* keep *) pad_out u_pad_out_data_15 (.c2p(out_data_core[15]), .pad(out_data[15]));
  (* keep *) pad_out u_pad_out_data_14 (.c2p(out_data_core[14]), .pad(out_data[14]));
  (* keep *) pad_out u_pad_out_data_13 (.c2p(out_data_core[13]), .pad(out_data[13]));
  (* keep *) pad_out u_pad_out_data_12 (.c2p(out_data_core[12]), .pad(out_data[12]));
  (* keep *) pad_out u_pad_out_data_11 (.c2p(out_data_core[11]), .pad(out_data[11]));
  (* keep *) pad_out u_pad_out_data_10 (.c2p(out_data_core[10]), .pad(out_data[10]));
  (* keep *) pad_out u_pad_out_data_9  (.c2p(out_data_core[9]),  .pad(out_data[9]));
  (* keep *) pad_out u_pad_out_data_8  (.c2p(out_data_core[8]),  .pad(out_data[8]));
  (* keep *) pad_out u_pad_out_data_7  (.c2p(out_data_core[7]),  .pad(out_data[7]));
  (* keep *) pad_out u_pad_out_data_6  (.c2p(out_data_core[6]),  .pad(out_data[6]));
  (* keep *) pad_out u_pad_out_data_5  (.c2p(out_data_core[5]),  .pad(out_data[5]));
  (* keep *) pad_out u_pad_out_data_4  (.c2p(out_data_core[4]),  .pad(out_data[4]));
  (* keep *) pad_out u_pad_out_data_3  (.c2p(out_data_core[3]),  .pad(out_data[3]));
  (* keep *) pad_out u_pad_out_data_2  (.c2p(out_data_core[2]),  .pad(out_data[2]));
  (* keep *) pad_out u_pad_out_data_1  (.c2p(out_data_core[1]),  .pad(out_data[1]));
  (* keep *) pad_out u_pad_out_data_0  (.c2p(out_data_core[0]),  .pad(out_data[0]));
  (* keep *) pad_out u_pad_alarm       (.c2p(alarm_core),        .pad(alarm));
  (* keep *) pad_out u_pad_spi_miso    (.c2p(spi_miso_core),     .pad(spi_miso));

  // ==========================================================================
  // Supply pads
  // ==========================================================================

  // Supply pads have no signal pins, so each is kept by attribute.
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_4 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_5 ();

  (* keep *) sg13g2_IOPadVss   u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_3 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_4 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_5 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_4 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_4 ();

endmodule
