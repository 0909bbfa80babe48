# Generated once by tools/pin_plan.py from the Trellis database
# (LFE5U-85F, CABGA554). Frozen with the board pinout, do not edit.

# Clocks
FREQUENCY PORT "REF_CLK" 25 MHZ;
FREQUENCY PORT "CAM0_PCLK" 75 MHZ;
FREQUENCY PORT "CAM1_PCLK" 75 MHZ;
FREQUENCY NET "clk_core" 90 MHZ;
FREQUENCY NET "clk_sdram" 125 MHZ;
FREQUENCY NET "clk_capture" 125 MHZ;

# Reference clock
LOCATE COMP "REF_CLK" SITE "A24";
IOBUF PORT "REF_CLK" IO_TYPE=LVCMOS33;

# Camera 0, bank 7
LOCATE COMP "CAM0_PCLK" SITE "N6";
IOBUF PORT "CAM0_PCLK" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM0_HSYNC" SITE "K4";
IOBUF PORT "CAM0_HSYNC" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM0_VSYNC" SITE "L4";
IOBUF PORT "CAM0_VSYNC" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM0_DE" SITE "N5";
IOBUF PORT "CAM0_DE" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM0_D[0]" SITE "K5";
IOBUF PORT "CAM0_D[0]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM0_D[1]" SITE "J4";
IOBUF PORT "CAM0_D[1]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM0_D[2]" SITE "M6";
IOBUF PORT "CAM0_D[2]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM0_D[3]" SITE "M4";
IOBUF PORT "CAM0_D[3]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM0_D[4]" SITE "J6";
IOBUF PORT "CAM0_D[4]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM0_D[5]" SITE "K6";
IOBUF PORT "CAM0_D[5]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM0_D[6]" SITE "H4";
IOBUF PORT "CAM0_D[6]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM0_D[7]" SITE "L5";
IOBUF PORT "CAM0_D[7]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM0_D[8]" SITE "F5";
IOBUF PORT "CAM0_D[8]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM0_D[9]" SITE "F4";
IOBUF PORT "CAM0_D[9]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM0_D[10]" SITE "H5";
IOBUF PORT "CAM0_D[10]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM0_D[11]" SITE "H6";
IOBUF PORT "CAM0_D[11]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM0_D[12]" SITE "F2";
IOBUF PORT "CAM0_D[12]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM0_D[13]" SITE "F1";
IOBUF PORT "CAM0_D[13]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM0_D[14]" SITE "E4";
IOBUF PORT "CAM0_D[14]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM0_D[15]" SITE "F3";
IOBUF PORT "CAM0_D[15]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM0_RESET_N" SITE "D2";
IOBUF PORT "CAM0_RESET_N" IO_TYPE=LVCMOS18 SLEWRATE=SLOW;
LOCATE COMP "CAM0_PWDN" SITE "E1";
IOBUF PORT "CAM0_PWDN" IO_TYPE=LVCMOS18 SLEWRATE=SLOW;

# Camera 1, bank 6
LOCATE COMP "CAM1_PCLK" SITE "H2";
IOBUF PORT "CAM1_PCLK" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM1_HSYNC" SITE "H3";
IOBUF PORT "CAM1_HSYNC" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM1_VSYNC" SITE "J3";
IOBUF PORT "CAM1_VSYNC" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM1_DE" SITE "H1";
IOBUF PORT "CAM1_DE" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM1_D[0]" SITE "K2";
IOBUF PORT "CAM1_D[0]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM1_D[1]" SITE "J1";
IOBUF PORT "CAM1_D[1]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM1_D[2]" SITE "K3";
IOBUF PORT "CAM1_D[2]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM1_D[3]" SITE "L3";
IOBUF PORT "CAM1_D[3]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM1_D[4]" SITE "L2";
IOBUF PORT "CAM1_D[4]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM1_D[5]" SITE "M1";
IOBUF PORT "CAM1_D[5]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM1_D[6]" SITE "K1";
IOBUF PORT "CAM1_D[6]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM1_D[7]" SITE "L1";
IOBUF PORT "CAM1_D[7]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM1_D[8]" SITE "N1";
IOBUF PORT "CAM1_D[8]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM1_D[9]" SITE "N2";
IOBUF PORT "CAM1_D[9]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM1_D[10]" SITE "N3";
IOBUF PORT "CAM1_D[10]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM1_D[11]" SITE "M3";
IOBUF PORT "CAM1_D[11]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM1_D[12]" SITE "P4";
IOBUF PORT "CAM1_D[12]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM1_D[13]" SITE "P5";
IOBUF PORT "CAM1_D[13]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM1_D[14]" SITE "P6";
IOBUF PORT "CAM1_D[14]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM1_D[15]" SITE "N4";
IOBUF PORT "CAM1_D[15]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM1_RESET_N" SITE "R4";
IOBUF PORT "CAM1_RESET_N" IO_TYPE=LVCMOS18 SLEWRATE=SLOW;
LOCATE COMP "CAM1_PWDN" SITE "T5";
IOBUF PORT "CAM1_PWDN" IO_TYPE=LVCMOS18 SLEWRATE=SLOW;

# SDRAM data, banks 2 and 3
LOCATE COMP "SDRAM_DQ[0]" SITE "C25";
IOBUF PORT "SDRAM_DQ[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[1]" SITE "C26";
IOBUF PORT "SDRAM_DQ[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[2]" SITE "C23";
IOBUF PORT "SDRAM_DQ[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[3]" SITE "C24";
IOBUF PORT "SDRAM_DQ[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[4]" SITE "D23";
IOBUF PORT "SDRAM_DQ[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[5]" SITE "D24";
IOBUF PORT "SDRAM_DQ[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[6]" SITE "B26";
IOBUF PORT "SDRAM_DQ[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[7]" SITE "B24";
IOBUF PORT "SDRAM_DQ[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQM[0]" SITE "D25";
IOBUF PORT "SDRAM_DQM[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[8]" SITE "E26";
IOBUF PORT "SDRAM_DQ[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[9]" SITE "E24";
IOBUF PORT "SDRAM_DQ[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[10]" SITE "D26";
IOBUF PORT "SDRAM_DQ[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[11]" SITE "F25";
IOBUF PORT "SDRAM_DQ[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[12]" SITE "F26";
IOBUF PORT "SDRAM_DQ[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[13]" SITE "E23";
IOBUF PORT "SDRAM_DQ[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[14]" SITE "F24";
IOBUF PORT "SDRAM_DQ[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[15]" SITE "F22";
IOBUF PORT "SDRAM_DQ[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQM[1]" SITE "F23";
IOBUF PORT "SDRAM_DQM[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[16]" SITE "H22";
IOBUF PORT "SDRAM_DQ[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[17]" SITE "H21";
IOBUF PORT "SDRAM_DQ[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[18]" SITE "J21";
IOBUF PORT "SDRAM_DQ[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[19]" SITE "K21";
IOBUF PORT "SDRAM_DQ[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[20]" SITE "H23";
IOBUF PORT "SDRAM_DQ[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[21]" SITE "L22";
IOBUF PORT "SDRAM_DQ[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[22]" SITE "K22";
IOBUF PORT "SDRAM_DQ[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[23]" SITE "J23";
IOBUF PORT "SDRAM_DQ[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQM[2]" SITE "M21";
IOBUF PORT "SDRAM_DQM[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[24]" SITE "M23";
IOBUF PORT "SDRAM_DQ[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[25]" SITE "K23";
IOBUF PORT "SDRAM_DQ[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[26]" SITE "L23";
IOBUF PORT "SDRAM_DQ[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[27]" SITE "N21";
IOBUF PORT "SDRAM_DQ[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[28]" SITE "N22";
IOBUF PORT "SDRAM_DQ[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[29]" SITE "H24";
IOBUF PORT "SDRAM_DQ[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[30]" SITE "J24";
IOBUF PORT "SDRAM_DQ[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[31]" SITE "H25";
IOBUF PORT "SDRAM_DQ[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQM[3]" SITE "H26";
IOBUF PORT "SDRAM_DQM[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[32]" SITE "N26";
IOBUF PORT "SDRAM_DQ[32]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[33]" SITE "N25";
IOBUF PORT "SDRAM_DQ[33]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[34]" SITE "N24";
IOBUF PORT "SDRAM_DQ[34]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[35]" SITE "M24";
IOBUF PORT "SDRAM_DQ[35]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[36]" SITE "P23";
IOBUF PORT "SDRAM_DQ[36]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[37]" SITE "P22";
IOBUF PORT "SDRAM_DQ[37]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[38]" SITE "P21";
IOBUF PORT "SDRAM_DQ[38]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[39]" SITE "N23";
IOBUF PORT "SDRAM_DQ[39]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQM[4]" SITE "R23";
IOBUF PORT "SDRAM_DQM[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[40]" SITE "T22";
IOBUF PORT "SDRAM_DQ[40]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[41]" SITE "R21";
IOBUF PORT "SDRAM_DQ[41]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[42]" SITE "T23";
IOBUF PORT "SDRAM_DQ[42]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[43]" SITE "V23";
IOBUF PORT "SDRAM_DQ[43]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[44]" SITE "U22";
IOBUF PORT "SDRAM_DQ[44]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[45]" SITE "U21";
IOBUF PORT "SDRAM_DQ[45]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[46]" SITE "U23";
IOBUF PORT "SDRAM_DQ[46]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[47]" SITE "W23";
IOBUF PORT "SDRAM_DQ[47]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQM[5]" SITE "V21";
IOBUF PORT "SDRAM_DQM[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[48]" SITE "W22";
IOBUF PORT "SDRAM_DQ[48]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[49]" SITE "W21";
IOBUF PORT "SDRAM_DQ[49]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[50]" SITE "T24";
IOBUF PORT "SDRAM_DQ[50]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[51]" SITE "U24";
IOBUF PORT "SDRAM_DQ[51]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[52]" SITE "R24";
IOBUF PORT "SDRAM_DQ[52]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[53]" SITE "P24";
IOBUF PORT "SDRAM_DQ[53]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[54]" SITE "P25";
IOBUF PORT "SDRAM_DQ[54]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[55]" SITE "P26";
IOBUF PORT "SDRAM_DQ[55]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQM[6]" SITE "T25";
IOBUF PORT "SDRAM_DQM[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[56]" SITE "R26";
IOBUF PORT "SDRAM_DQ[56]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[57]" SITE "V26";
IOBUF PORT "SDRAM_DQ[57]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[58]" SITE "U25";
IOBUF PORT "SDRAM_DQ[58]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[59]" SITE "U26";
IOBUF PORT "SDRAM_DQ[59]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[60]" SITE "T26";
IOBUF PORT "SDRAM_DQ[60]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[61]" SITE "V24";
IOBUF PORT "SDRAM_DQ[61]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[62]" SITE "W26";
IOBUF PORT "SDRAM_DQ[62]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQ[63]" SITE "W25";
IOBUF PORT "SDRAM_DQ[63]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_DQM[7]" SITE "W24";
IOBUF PORT "SDRAM_DQM[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM clock, command and address, bank 1
LOCATE COMP "SDRAM_CLK[0]" SITE "B23";
IOBUF PORT "SDRAM_CLK[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_CLK[1]" SITE "A23";
IOBUF PORT "SDRAM_CLK[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_CKE" SITE "D22";
IOBUF PORT "SDRAM_CKE" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_CS_N" SITE "C22";
IOBUF PORT "SDRAM_CS_N" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_RAS_N" SITE "E21";
IOBUF PORT "SDRAM_RAS_N" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_CAS_N" SITE "D21";
IOBUF PORT "SDRAM_CAS_N" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_WE_N" SITE "C21";
IOBUF PORT "SDRAM_WE_N" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_BA[0]" SITE "B21";
IOBUF PORT "SDRAM_BA[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_BA[1]" SITE "A22";
IOBUF PORT "SDRAM_BA[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_A[0]" SITE "A21";
IOBUF PORT "SDRAM_A[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_A[1]" SITE "A19";
IOBUF PORT "SDRAM_A[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_A[2]" SITE "A18";
IOBUF PORT "SDRAM_A[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_A[3]" SITE "B19";
IOBUF PORT "SDRAM_A[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_A[4]" SITE "C19";
IOBUF PORT "SDRAM_A[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_A[5]" SITE "D19";
IOBUF PORT "SDRAM_A[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_A[6]" SITE "E19";
IOBUF PORT "SDRAM_A[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_A[7]" SITE "D18";
IOBUF PORT "SDRAM_A[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_A[8]" SITE "C18";
IOBUF PORT "SDRAM_A[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_A[9]" SITE "E17";
IOBUF PORT "SDRAM_A[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_A[10]" SITE "D17";
IOBUF PORT "SDRAM_A[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_A[11]" SITE "C17";
IOBUF PORT "SDRAM_A[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "SDRAM_A[12]" SITE "B17";
IOBUF PORT "SDRAM_A[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# Video out 0, bank 0
LOCATE COMP "VID0_PCLK" SITE "A2";
IOBUF PORT "VID0_PCLK" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID0_D[0]" SITE "A3";
IOBUF PORT "VID0_D[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID0_D[1]" SITE "B4";
IOBUF PORT "VID0_D[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID0_D[2]" SITE "A4";
IOBUF PORT "VID0_D[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID0_D[3]" SITE "D5";
IOBUF PORT "VID0_D[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID0_D[4]" SITE "C5";
IOBUF PORT "VID0_D[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID0_D[5]" SITE "E6";
IOBUF PORT "VID0_D[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID0_D[6]" SITE "D6";
IOBUF PORT "VID0_D[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID0_D[7]" SITE "C6";
IOBUF PORT "VID0_D[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID0_D[8]" SITE "B6";
IOBUF PORT "VID0_D[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID0_D[9]" SITE "A5";
IOBUF PORT "VID0_D[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID0_D[10]" SITE "A6";
IOBUF PORT "VID0_D[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID0_D[11]" SITE "A8";
IOBUF PORT "VID0_D[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID0_D[12]" SITE "A9";
IOBUF PORT "VID0_D[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID0_D[13]" SITE "B8";
IOBUF PORT "VID0_D[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID0_D[14]" SITE "C8";
IOBUF PORT "VID0_D[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID0_D[15]" SITE "E8";
IOBUF PORT "VID0_D[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID0_HSYNC" SITE "D8";
IOBUF PORT "VID0_HSYNC" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID0_VSYNC" SITE "D9";
IOBUF PORT "VID0_VSYNC" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID0_DE" SITE "C9";
IOBUF PORT "VID0_DE" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# Video out 1, banks 0 and 1
LOCATE COMP "VID1_PCLK" SITE "E10";
IOBUF PORT "VID1_PCLK" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID1_HSYNC" SITE "D10";
IOBUF PORT "VID1_HSYNC" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID1_VSYNC" SITE "C10";
IOBUF PORT "VID1_VSYNC" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID1_DE" SITE "B10";
IOBUF PORT "VID1_DE" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID1_D[0]" SITE "A10";
IOBUF PORT "VID1_D[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID1_D[1]" SITE "A11";
IOBUF PORT "VID1_D[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID1_D[2]" SITE "C11";
IOBUF PORT "VID1_D[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID1_D[3]" SITE "B11";
IOBUF PORT "VID1_D[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID1_D[4]" SITE "E11";
IOBUF PORT "VID1_D[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID1_D[5]" SITE "D11";
IOBUF PORT "VID1_D[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID1_D[6]" SITE "A12";
IOBUF PORT "VID1_D[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID1_D[7]" SITE "A13";
IOBUF PORT "VID1_D[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID1_D[8]" SITE "E13";
IOBUF PORT "VID1_D[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID1_D[9]" SITE "E14";
IOBUF PORT "VID1_D[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID1_D[10]" SITE "D13";
IOBUF PORT "VID1_D[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID1_D[11]" SITE "D14";
IOBUF PORT "VID1_D[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID1_D[12]" SITE "C13";
IOBUF PORT "VID1_D[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID1_D[13]" SITE "C14";
IOBUF PORT "VID1_D[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID1_D[14]" SITE "B13";
IOBUF PORT "VID1_D[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "VID1_D[15]" SITE "B14";
IOBUF PORT "VID1_D[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# Host port and status, bank 4
LOCATE COMP "SPI_SCLK" SITE "AA22";
IOBUF PORT "SPI_SCLK" IO_TYPE=LVCMOS33;
LOCATE COMP "SPI_CS_N" SITE "AA23";
IOBUF PORT "SPI_CS_N" IO_TYPE=LVCMOS33;
LOCATE COMP "SPI_MOSI" SITE "AB24";
IOBUF PORT "SPI_MOSI" IO_TYPE=LVCMOS33;
LOCATE COMP "SPI_MISO" SITE "AA24";
IOBUF PORT "SPI_MISO" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "HOST_IRQ_N" SITE "AB25";
IOBUF PORT "HOST_IRQ_N" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "HOST_RESET_N" SITE "AA25";
IOBUF PORT "HOST_RESET_N" IO_TYPE=LVCMOS33;
LOCATE COMP "LED[0]" SITE "AE25";
IOBUF PORT "LED[0]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "LED[1]" SITE "AD25";
IOBUF PORT "LED[1]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
