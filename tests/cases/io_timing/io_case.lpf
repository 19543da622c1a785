BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 6 VCCIO 3.3 V;
BANK 7 VCCIO 2.5 V;

# oscillator and pll 1 outputs
LOCATE COMP "clk_osc" SITE "A2";
IOBUF PORT "clk_osc" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_osc" 25 MHZ;
FREQUENCY NET "clk_mem" 125 MHZ;
FREQUENCY NET "clk_sdram" 125 MHZ;
FREQUENCY NET "clk_capture" 125 MHZ;
LOCATE COMP "led" SITE "J3";
IOBUF PORT "led" IO_TYPE=LVCMOS33 DRIVE=8;

# link left, bank 7
LOCATE COMP "link_left_clk" SITE "N6";
IOBUF PORT "link_left_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link_left_clk" 250 MHZ;
FREQUENCY NET "sclk" 125 MHZ;
LOCATE COMP "link_left_data[0]" SITE "K4";
IOBUF PORT "link_left_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_left_data[1]" SITE "K5";
IOBUF PORT "link_left_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;

# return link, bank 7
LOCATE COMP "return_clk" SITE "F2";
IOBUF PORT "return_clk" IO_TYPE=LVDS;
LOCATE COMP "return_data" SITE "D2";
IOBUF PORT "return_data" IO_TYPE=LVDS;

# sdram a, commands in bank 0, data in bank 1
LOCATE COMP "sdram_a_clk" SITE "B4";
IOBUF PORT "sdram_a_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_cs_n" SITE "D5";
IOBUF PORT "sdram_a_cs_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_addr" SITE "A5";
IOBUF PORT "sdram_a_addr" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[0]" SITE "E13";
IOBUF PORT "sdram_a_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[1]" SITE "E14";
IOBUF PORT "sdram_a_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# usb fifo bridge, bank 6
LOCATE COMP "usb_clk" SITE "W2";
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "usb_clk" 100 MHZ;
FREQUENCY NET "clk_bridge" 100 MHZ;
LOCATE COMP "usb_data" SITE "V3";
IOBUF PORT "usb_data" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_be" SITE "W5";
IOBUF PORT "usb_be" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_rxf_n" SITE "U5";
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_txe_n" SITE "V4";
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_wr_n" SITE "U6";
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_reset_n" SITE "T5";
IOBUF PORT "usb_reset_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
