BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 3.3 V;
BANK 4 VCCIO 3.3 V;
BANK 6 VCCIO 3.3 V;
BANK 7 VCCIO 2.5 V;

# oscillator and pll 1 outputs
LOCATE COMP "clk_osc" SITE "A2";
IOBUF PORT "clk_osc" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_osc" 25 MHZ;
FREQUENCY NET "clk_mem" 125 MHZ;
FREQUENCY NET "clk_engine" 50 MHZ;
FREQUENCY NET "clk_sdram" 125 MHZ;
FREQUENCY NET "clk_capture" 125 MHZ;

# reset and leds
LOCATE COMP "reset_button_n" SITE "H3";
IOBUF PORT "reset_button_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "led[0]" SITE "J3";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "led[1]" SITE "H2";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "led[2]" SITE "H1";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "led[3]" SITE "K2";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "led[4]" SITE "J1";
IOBUF PORT "led[4]" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "led[5]" SITE "K3";
IOBUF PORT "led[5]" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "led[6]" SITE "L3";
IOBUF PORT "led[6]" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "led[7]" SITE "L2";
IOBUF PORT "led[7]" IO_TYPE=LVCMOS33 DRIVE=8;

# link left, bank 7
# inputs take C/D pairs where they can, to leave the A/B pairs for the true LVDS drivers
LOCATE COMP "link_left_clk" SITE "N6";
IOBUF PORT "link_left_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link_left_clk" 250 MHZ;
FREQUENCY NET "link.side_clk[0]" 125 MHZ;
LOCATE COMP "link_left_data[0]" SITE "K4";
IOBUF PORT "link_left_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_left_data[1]" SITE "K5";
IOBUF PORT "link_left_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_left_data[2]" SITE "M6";
IOBUF PORT "link_left_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_left_data[3]" SITE "J6";
IOBUF PORT "link_left_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_left_data[4]" SITE "H4";
IOBUF PORT "link_left_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_left_data[5]" SITE "F5";
IOBUF PORT "link_left_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_left_data[6]" SITE "H5";
IOBUF PORT "link_left_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_left_data[7]" SITE "E4";
IOBUF PORT "link_left_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_left_data[8]" SITE "E3";
IOBUF PORT "link_left_data[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_left_data[9]" SITE "B1";
IOBUF PORT "link_left_data[9]" IO_TYPE=LVDS DIFFRESISTOR=100;

# return link, bank 7, on the memory clock
LOCATE COMP "return_clk" SITE "F2";
IOBUF PORT "return_clk" IO_TYPE=LVDS;
LOCATE COMP "return_data[0]" SITE "D2";
IOBUF PORT "return_data[0]" IO_TYPE=LVDS;
LOCATE COMP "return_data[1]" SITE "D4";
IOBUF PORT "return_data[1]" IO_TYPE=LVDS;

# link right, bank 2
LOCATE COMP "link_right_clk" SITE "N21";
IOBUF PORT "link_right_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link_right_clk" 250 MHZ;
FREQUENCY NET "link.side_clk[1]" 125 MHZ;
LOCATE COMP "link_right_data[0]" SITE "K23";
IOBUF PORT "link_right_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_right_data[1]" SITE "K22";
IOBUF PORT "link_right_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_right_data[2]" SITE "M21";
IOBUF PORT "link_right_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_right_data[3]" SITE "J21";
IOBUF PORT "link_right_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_right_data[4]" SITE "H23";
IOBUF PORT "link_right_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_right_data[5]" SITE "F22";
IOBUF PORT "link_right_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_right_data[6]" SITE "H22";
IOBUF PORT "link_right_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_right_data[7]" SITE "F25";
IOBUF PORT "link_right_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_right_data[8]" SITE "E23";
IOBUF PORT "link_right_data[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_right_data[9]" SITE "D25";
IOBUF PORT "link_right_data[9]" IO_TYPE=LVDS DIFFRESISTOR=100;

# sdram a, commands and address in bank 0, data in bank 1
LOCATE COMP "sdram_a_clk" SITE "B4";
IOBUF PORT "sdram_a_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_cke" SITE "A4";
IOBUF PORT "sdram_a_cke" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_cs_n" SITE "D5";
IOBUF PORT "sdram_a_cs_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_ras_n" SITE "C5";
IOBUF PORT "sdram_a_ras_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_cas_n" SITE "E6";
IOBUF PORT "sdram_a_cas_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_we_n" SITE "D6";
IOBUF PORT "sdram_a_we_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_ba[0]" SITE "C6";
IOBUF PORT "sdram_a_ba[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_ba[1]" SITE "B6";
IOBUF PORT "sdram_a_ba[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_addr[0]" SITE "A5";
IOBUF PORT "sdram_a_addr[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_addr[1]" SITE "A6";
IOBUF PORT "sdram_a_addr[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_addr[2]" SITE "A8";
IOBUF PORT "sdram_a_addr[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_addr[3]" SITE "A9";
IOBUF PORT "sdram_a_addr[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_addr[4]" SITE "B8";
IOBUF PORT "sdram_a_addr[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_addr[5]" SITE "C8";
IOBUF PORT "sdram_a_addr[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_addr[6]" SITE "E8";
IOBUF PORT "sdram_a_addr[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_addr[7]" SITE "D8";
IOBUF PORT "sdram_a_addr[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_addr[8]" SITE "D9";
IOBUF PORT "sdram_a_addr[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_addr[9]" SITE "C9";
IOBUF PORT "sdram_a_addr[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_addr[10]" SITE "E10";
IOBUF PORT "sdram_a_addr[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_addr[11]" SITE "D10";
IOBUF PORT "sdram_a_addr[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_addr[12]" SITE "C10";
IOBUF PORT "sdram_a_addr[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dqm[0]" SITE "B10";
IOBUF PORT "sdram_a_dqm[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dqm[1]" SITE "A10";
IOBUF PORT "sdram_a_dqm[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dqm[2]" SITE "A11";
IOBUF PORT "sdram_a_dqm[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dqm[3]" SITE "C11";
IOBUF PORT "sdram_a_dqm[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[0]" SITE "E13";
IOBUF PORT "sdram_a_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[1]" SITE "E14";
IOBUF PORT "sdram_a_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[2]" SITE "D13";
IOBUF PORT "sdram_a_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[3]" SITE "D14";
IOBUF PORT "sdram_a_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[4]" SITE "C13";
IOBUF PORT "sdram_a_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[5]" SITE "C14";
IOBUF PORT "sdram_a_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[6]" SITE "B13";
IOBUF PORT "sdram_a_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[7]" SITE "B14";
IOBUF PORT "sdram_a_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[8]" SITE "A14";
IOBUF PORT "sdram_a_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[9]" SITE "A15";
IOBUF PORT "sdram_a_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[10]" SITE "D16";
IOBUF PORT "sdram_a_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[11]" SITE "E16";
IOBUF PORT "sdram_a_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[12]" SITE "B16";
IOBUF PORT "sdram_a_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[13]" SITE "C16";
IOBUF PORT "sdram_a_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[14]" SITE "A16";
IOBUF PORT "sdram_a_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[15]" SITE "A17";
IOBUF PORT "sdram_a_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[16]" SITE "B17";
IOBUF PORT "sdram_a_dq[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[17]" SITE "C17";
IOBUF PORT "sdram_a_dq[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[18]" SITE "D17";
IOBUF PORT "sdram_a_dq[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[19]" SITE "E17";
IOBUF PORT "sdram_a_dq[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[20]" SITE "C18";
IOBUF PORT "sdram_a_dq[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[21]" SITE "D18";
IOBUF PORT "sdram_a_dq[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[22]" SITE "E19";
IOBUF PORT "sdram_a_dq[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[23]" SITE "D19";
IOBUF PORT "sdram_a_dq[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[24]" SITE "C19";
IOBUF PORT "sdram_a_dq[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[25]" SITE "B19";
IOBUF PORT "sdram_a_dq[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[26]" SITE "A18";
IOBUF PORT "sdram_a_dq[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[27]" SITE "A19";
IOBUF PORT "sdram_a_dq[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[28]" SITE "A21";
IOBUF PORT "sdram_a_dq[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[29]" SITE "A22";
IOBUF PORT "sdram_a_dq[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[30]" SITE "B21";
IOBUF PORT "sdram_a_dq[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[31]" SITE "C21";
IOBUF PORT "sdram_a_dq[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# sdram b, address in bank 4, the rest in bank 3
LOCATE COMP "sdram_b_clk" SITE "H24";
IOBUF PORT "sdram_b_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_cke" SITE "J24";
IOBUF PORT "sdram_b_cke" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_cs_n" SITE "H25";
IOBUF PORT "sdram_b_cs_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_ras_n" SITE "H26";
IOBUF PORT "sdram_b_ras_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_cas_n" SITE "K25";
IOBUF PORT "sdram_b_cas_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_we_n" SITE "J26";
IOBUF PORT "sdram_b_we_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_ba[0]" SITE "K24";
IOBUF PORT "sdram_b_ba[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_ba[1]" SITE "L24";
IOBUF PORT "sdram_b_ba[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_addr[0]" SITE "AA22";
IOBUF PORT "sdram_b_addr[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_addr[1]" SITE "AA23";
IOBUF PORT "sdram_b_addr[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_addr[2]" SITE "AB24";
IOBUF PORT "sdram_b_addr[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_addr[3]" SITE "AA24";
IOBUF PORT "sdram_b_addr[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_addr[4]" SITE "AB25";
IOBUF PORT "sdram_b_addr[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_addr[5]" SITE "AA25";
IOBUF PORT "sdram_b_addr[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_addr[6]" SITE "AE25";
IOBUF PORT "sdram_b_addr[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_addr[7]" SITE "AD25";
IOBUF PORT "sdram_b_addr[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_addr[8]" SITE "AF25";
IOBUF PORT "sdram_b_addr[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_addr[9]" SITE "AE26";
IOBUF PORT "sdram_b_addr[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_addr[10]" SITE "AD26";
IOBUF PORT "sdram_b_addr[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_addr[11]" SITE "AC26";
IOBUF PORT "sdram_b_addr[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_addr[12]" SITE "AB26";
IOBUF PORT "sdram_b_addr[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dqm[0]" SITE "L25";
IOBUF PORT "sdram_b_dqm[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dqm[1]" SITE "M26";
IOBUF PORT "sdram_b_dqm[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dqm[2]" SITE "K26";
IOBUF PORT "sdram_b_dqm[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dqm[3]" SITE "L26";
IOBUF PORT "sdram_b_dqm[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[0]" SITE "N26";
IOBUF PORT "sdram_b_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[1]" SITE "N25";
IOBUF PORT "sdram_b_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[2]" SITE "N24";
IOBUF PORT "sdram_b_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[3]" SITE "M24";
IOBUF PORT "sdram_b_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[4]" SITE "P23";
IOBUF PORT "sdram_b_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[5]" SITE "P22";
IOBUF PORT "sdram_b_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[6]" SITE "P21";
IOBUF PORT "sdram_b_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[7]" SITE "N23";
IOBUF PORT "sdram_b_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[8]" SITE "R23";
IOBUF PORT "sdram_b_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[9]" SITE "T22";
IOBUF PORT "sdram_b_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[10]" SITE "R21";
IOBUF PORT "sdram_b_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[11]" SITE "T23";
IOBUF PORT "sdram_b_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[12]" SITE "V23";
IOBUF PORT "sdram_b_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[13]" SITE "U22";
IOBUF PORT "sdram_b_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[14]" SITE "U21";
IOBUF PORT "sdram_b_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[15]" SITE "U23";
IOBUF PORT "sdram_b_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[16]" SITE "W23";
IOBUF PORT "sdram_b_dq[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[17]" SITE "V21";
IOBUF PORT "sdram_b_dq[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[18]" SITE "W22";
IOBUF PORT "sdram_b_dq[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[19]" SITE "W21";
IOBUF PORT "sdram_b_dq[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[20]" SITE "T24";
IOBUF PORT "sdram_b_dq[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[21]" SITE "U24";
IOBUF PORT "sdram_b_dq[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[22]" SITE "R24";
IOBUF PORT "sdram_b_dq[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[23]" SITE "P24";
IOBUF PORT "sdram_b_dq[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[24]" SITE "P25";
IOBUF PORT "sdram_b_dq[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[25]" SITE "P26";
IOBUF PORT "sdram_b_dq[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[26]" SITE "T25";
IOBUF PORT "sdram_b_dq[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[27]" SITE "R26";
IOBUF PORT "sdram_b_dq[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[28]" SITE "V26";
IOBUF PORT "sdram_b_dq[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[29]" SITE "U25";
IOBUF PORT "sdram_b_dq[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[30]" SITE "U26";
IOBUF PORT "sdram_b_dq[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[31]" SITE "T26";
IOBUF PORT "sdram_b_dq[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# usb fifo bridge, bank 6, clock on the pll input of the lower left corner
LOCATE COMP "usb_clk" SITE "W2";
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "usb_clk" 100 MHZ;
FREQUENCY NET "clk_bridge" 100 MHZ;
LOCATE COMP "usb_data[0]" SITE "V3";
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[1]" SITE "W1";
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[2]" SITE "V1";
IOBUF PORT "usb_data[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[3]" SITE "U2";
IOBUF PORT "usb_data[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[4]" SITE "U1";
IOBUF PORT "usb_data[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[5]" SITE "T1";
IOBUF PORT "usb_data[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[6]" SITE "P2";
IOBUF PORT "usb_data[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[7]" SITE "P1";
IOBUF PORT "usb_data[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[8]" SITE "T2";
IOBUF PORT "usb_data[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[9]" SITE "R1";
IOBUF PORT "usb_data[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[10]" SITE "T3";
IOBUF PORT "usb_data[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[11]" SITE "U3";
IOBUF PORT "usb_data[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[12]" SITE "R3";
IOBUF PORT "usb_data[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[13]" SITE "P3";
IOBUF PORT "usb_data[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[14]" SITE "W4";
IOBUF PORT "usb_data[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[15]" SITE "V6";
IOBUF PORT "usb_data[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_be[0]" SITE "W5";
IOBUF PORT "usb_be[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_be[1]" SITE "W6";
IOBUF PORT "usb_be[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_txe_n" SITE "V4";
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_rxf_n" SITE "U5";
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_wr_n" SITE "U6";
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_rd_n" SITE "U4";
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_oe_n" SITE "R4";
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_reset_n" SITE "T5";
IOBUF PORT "usb_reset_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_wakeup_n" SITE "R6";
IOBUF PORT "usb_wakeup_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
