// Ahlen-VDEC chip top: pad ring around the decoder core.
module ahlen_vdec (
  input  logic [4:0] afe_ch0_d,
  input  logic [4:0] afe_ch1_d,
  input  logic [4:0] afe_ch2_d,
  input  logic [4:0] afe_ch3_d,
  input  logic [4:0] afe_ch4_d,
  input  logic [4:0] afe_ch5_d,
  input  logic       afe_clk,
  output logic [7:0] lane0_d,
  output logic       lane0_clk,
  output logic [7:0] lane1_d,
  output logic       lane1_clk,
  output logic [7:0] lane2_d,
  output logic       lane2_clk,
  input  logic       out_clk,
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,
  input  logic       test_mode,
  input  logic       scan_en
);

  // CORE SIDE NETS
  logic [29:0] afe_d_core;
  logic [23:0] lane_d_core;
  logic [2:0]  lane_clk_core;
  logic        afe_clk_core;
  logic        out_clk_core;
  logic        core_clk_core;
  logic        rst_n_core;
  logic        spi_sclk_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic        spi_miso_core;
  logic        irq_core;

  // AFE DATA PADS
  sg13g2_IOPadIn u_pad_afe_ch0_d0 (.pad(afe_ch0_d[0]), .p2c(afe_d_core[0]));
  sg13g2_IOPadIn u_pad_afe_ch0_d1 (.pad(afe_ch0_d[1]), .p2c(afe_d_core[1]));
  sg13g2_IOPadIn u_pad_afe_ch0_d2 (.pad(afe_ch0_d[2]), .p2c(afe_d_core[2]));
  sg13g2_IOPadIn u_pad_afe_ch0_d3 (.pad(afe_ch0_d[3]), .p2c(afe_d_core[3]));
  sg13g2_IOPadIn u_pad_afe_ch0_d4 (.pad(afe_ch0_d[4]), .p2c(afe_d_core[4]));
  sg13g2_IOPadIn u_pad_afe_ch1_d0 (.pad(afe_ch1_d[0]), .p2c(afe_d_core[5]));
  sg13g2_IOPadIn u_pad_afe_ch1_d1 (.pad(afe_ch1_d[1]), .p2c(afe_d_core[6]));
  sg13g2_IOPadIn u_pad_afe_ch1_d2 (.pad(afe_ch1_d[2]), .p2c(afe_d_core[7]));
  sg13g2_IOPadIn u_pad_afe_ch1_d3 (.pad(afe_ch1_d[3]), .p2c(afe_d_core[8]));
  sg13g2_IOPadIn u_pad_afe_ch1_d4 (.pad(afe_ch1_d[4]), .p2c(afe_d_core[9]));
  sg13g2_IOPadIn u_pad_afe_ch2_d0 (.pad(afe_ch2_d[0]), .p2c(afe_d_core[10]));
  sg13g2_IOPadIn u_pad_afe_ch2_d1 (.pad(afe_ch2_d[1]), .p2c(afe_d_core[11]));
  sg13g2_IOPadIn u_pad_afe_ch2_d2 (.pad(afe_ch2_d[2]), .p2c(afe_d_core[12]));
  sg13g2_IOPadIn u_pad_afe_ch2_d3 (.pad(afe_ch2_d[3]), .p2c(afe_d_core[13]));
  sg13g2_IOPadIn u_pad_afe_ch2_d4 (.pad(afe_ch2_d[4]), .p2c(afe_d_core[14]));
  sg13g2_IOPadIn u_pad_afe_ch3_d0 (.pad(afe_ch3_d[0]), .p2c(afe_d_core[15]));
  sg13g2_IOPadIn u_pad_afe_ch3_d1 (.pad(afe_ch3_d[1]), .p2c(afe_d_core[16]));
  sg13g2_IOPadIn u_pad_afe_ch3_d2 (.pad(afe_ch3_d[2]), .p2c(afe_d_core[17]));
  sg13g2_IOPadIn u_pad_afe_ch3_d3 (.pad(afe_ch3_d[3]), .p2c(afe_d_core[18]));
  sg13g2_IOPadIn u_pad_afe_ch3_d4 (.pad(afe_ch3_d[4]), .p2c(afe_d_core[19]));
  sg13g2_IOPadIn u_pad_afe_ch4_d0 (.pad(afe_ch4_d[0]), .p2c(afe_d_core[20]));
  sg13g2_IOPadIn u_pad_afe_ch4_d1 (.pad(afe_ch4_d[1]), .p2c(afe_d_core[21]));
  sg13g2_IOPadIn u_pad_afe_ch4_d2 (.pad(afe_ch4_d[2]), .p2c(afe_d_core[22]));
  sg13g2_IOPadIn u_pad_afe_ch4_d3 (.pad(afe_ch4_d[3]), .p2c(afe_d_core[23]));
  sg13g2_IOPadIn u_pad_afe_ch4_d4 (.pad(afe_ch4_d[4]), .p2c(afe_d_core[24]));
  sg13g2_IOPadIn u_pad_afe_ch5_d0 (.pad(afe_ch5_d[0]), .p2c(afe_d_core[25]));
  sg13g2_IOPadIn u_pad_afe_ch5_d1 (.pad(afe_ch5_d[1]), .p2c(afe_d_core[26]));
  sg13g2_IOPadIn u_pad_afe_ch5_d2 (.pad(afe_ch5_d[2]), .p2c(afe_d_core[27]));
  sg13g2_IOPadIn u_pad_afe_ch5_d3 (.pad(afe_ch5_d[3]), .p2c(afe_d_core[28]));
  sg13g2_IOPadIn u_pad_afe_ch5_d4 (.pad(afe_ch5_d[4]), .p2c(afe_d_core[29]));

  // INPUT PADS
  sg13g2_IOPadIn u_pad_afe_clk (.pad(afe_clk), .p2c(afe_clk_core));
  sg13g2_IOPadIn u_pad_out_clk (.pad(out_clk), .p2c(out_clk_core));
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_core));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));

  // LANE PADS
  sg13g2_IOPadOut16mA u_pad_lane0_d0 (.pad(lane0_d[0]), .c2p(lane_d_core[0]));
  sg13g2_IOPadOut16mA u_pad_lane0_d1 (.pad(lane0_d[1]), .c2p(lane_d_core[1]));
  sg13g2_IOPadOut16mA u_pad_lane0_d2 (.pad(lane0_d[2]), .c2p(lane_d_core[2]));
  sg13g2_IOPadOut16mA u_pad_lane0_d3 (.pad(lane0_d[3]), .c2p(lane_d_core[3]));
  sg13g2_IOPadOut16mA u_pad_lane0_d4 (.pad(lane0_d[4]), .c2p(lane_d_core[4]));
  sg13g2_IOPadOut16mA u_pad_lane0_d5 (.pad(lane0_d[5]), .c2p(lane_d_core[5]));
  sg13g2_IOPadOut16mA u_pad_lane0_d6 (.pad(lane0_d[6]), .c2p(lane_d_core[6]));
  sg13g2_IOPadOut16mA u_pad_lane0_d7 (.pad(lane0_d[7]), .c2p(lane_d_core[7]));
  sg13g2_IOPadOut16mA u_pad_lane0_clk (.pad(lane0_clk), .c2p(lane_clk_core[0]));
  sg13g2_IOPadOut16mA u_pad_lane1_d0 (.pad(lane1_d[0]), .c2p(lane_d_core[8]));
  sg13g2_IOPadOut16mA u_pad_lane1_d1 (.pad(lane1_d[1]), .c2p(lane_d_core[9]));
  sg13g2_IOPadOut16mA u_pad_lane1_d2 (.pad(lane1_d[2]), .c2p(lane_d_core[10]));
  sg13g2_IOPadOut16mA u_pad_lane1_d3 (.pad(lane1_d[3]), .c2p(lane_d_core[11]));
  sg13g2_IOPadOut16mA u_pad_lane1_d4 (.pad(lane1_d[4]), .c2p(lane_d_core[12]));
  sg13g2_IOPadOut16mA u_pad_lane1_d5 (.pad(lane1_d[5]), .c2p(lane_d_core[13]));
  sg13g2_IOPadOut16mA u_pad_lane1_d6 (.pad(lane1_d[6]), .c2p(lane_d_core[14]));
  sg13g2_IOPadOut16mA u_pad_lane1_d7 (.pad(lane1_d[7]), .c2p(lane_d_core[15]));
  sg13g2_IOPadOut16mA u_pad_lane1_clk (.pad(lane1_clk), .c2p(lane_clk_core[1]));
  sg13g2_IOPadOut16mA u_pad_lane2_d0 (.pad(lane2_d[0]), .c2p(lane_d_core[16]));
  sg13g2_IOPadOut16mA u_pad_lane2_d1 (.pad(lane2_d[1]), .c2p(lane_d_core[17]));
  sg13g2_IOPadOut16mA u_pad_lane2_d2 (.pad(lane2_d[2]), .c2p(lane_d_core[18]));
  sg13g2_IOPadOut16mA u_pad_lane2_d3 (.pad(lane2_d[3]), .c2p(lane_d_core[19]));
  sg13g2_IOPadOut16mA u_pad_lane2_d4 (.pad(lane2_d[4]), .c2p(lane_d_core[20]));
  sg13g2_IOPadOut16mA u_pad_lane2_d5 (.pad(lane2_d[5]), .c2p(lane_d_core[21]));
  sg13g2_IOPadOut16mA u_pad_lane2_d6 (.pad(lane2_d[6]), .c2p(lane_d_core[22]));
  sg13g2_IOPadOut16mA u_pad_lane2_d7 (.pad(lane2_d[7]), .c2p(lane_d_core[23]));
  sg13g2_IOPadOut16mA u_pad_lane2_clk (.pad(lane2_clk), .c2p(lane_clk_core[2]));

  // CONTROL OUTPUT PADS
  sg13g2_IOPadOut4mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));
  sg13g2_IOPadOut4mA u_pad_irq (.pad(irq), .c2p(irq_core));

  // SUPPLY PADS
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

  // DECODER CORE
  vdec_core u_core (
    .core_clk   (core_clk_core),
    .afe_clk    (afe_clk_core),
    .out_clk    (out_clk_core),
    .rst_n      (rst_n_core),
    .afe_d      (afe_d_core),
    .lane_d     (lane_d_core),
    .lane_clk   (lane_clk_core),
    .spi_sclk   (spi_sclk_core),
    .spi_cs_n   (spi_cs_n_core),
    .spi_mosi   (spi_mosi_core),
    .spi_miso   (spi_miso_core),
    .irq        (irq_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core)
  );

endmodule
