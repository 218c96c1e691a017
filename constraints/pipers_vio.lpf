# ============================================================================
# pipers_vio.lpf
# Pins, banks and clocks of pipers-vio
# ============================================================================

# ----------------------------------------------------------------------------
# Bank supplies
# ----------------------------------------------------------------------------

BANK 0 VCCIO 1.8 V;
BANK 1 VCCIO 1.8 V;
BANK 2 VCCIO 3.3 V;
BANK 3 VCCIO 3.3 V;
BANK 4 VCCIO 3.3 V;
BANK 6 VCCIO 3.3 V;
BANK 7 VCCIO 3.3 V;
BANK 8 VCCIO 3.3 V;

# ----------------------------------------------------------------------------
# Reference clock and reset
# ----------------------------------------------------------------------------

FREQUENCY PORT "clk_ref" 25 MHZ;

LOCATE COMP "clk_ref"              SITE "A2";
LOCATE COMP "rst_n"                SITE "C22";
IOBUF PORT  "clk_ref"              IO_TYPE=LVCMOS18 PULLMODE=NONE;
IOBUF PORT  "rst_n"                IO_TYPE=LVCMOS18 PULLMODE=UP;

# ----------------------------------------------------------------------------
# Internal clocks from PLL0_UL and PLL0_LR
# ----------------------------------------------------------------------------

# nextpnr derives the same figures from the PLL settings. A line whose net
# is missing is ignored with a warning, so the top level keeps these names.
FREQUENCY NET "clk_core"   125 MHZ;
FREQUENCY NET "clk_mem_ph" 125 MHZ;
FREQUENCY NET "clk_pix"     50 MHZ;
FREQUENCY NET "clk_usb"    100 MHZ;

# ----------------------------------------------------------------------------
# Camera 0 (bank 0)
# ----------------------------------------------------------------------------

FREQUENCY PORT "cam0_pclk" 40 MHZ;

LOCATE COMP "cam0_pclk"            SITE "A12";
LOCATE COMP "cam0_fv"              SITE "D11";
LOCATE COMP "cam0_lv"              SITE "A13";
LOCATE COMP "cam0_d[0]"            SITE "B11";
LOCATE COMP "cam0_d[1]"            SITE "C11";
LOCATE COMP "cam0_d[2]"            SITE "A11";
LOCATE COMP "cam0_d[3]"            SITE "A10";
LOCATE COMP "cam0_d[4]"            SITE "B10";
LOCATE COMP "cam0_d[5]"            SITE "C10";
LOCATE COMP "cam0_d[6]"            SITE "D10";
LOCATE COMP "cam0_d[7]"            SITE "E10";
LOCATE COMP "cam0_d[8]"            SITE "C9";
LOCATE COMP "cam0_d[9]"            SITE "D9";
LOCATE COMP "cam0_trig"            SITE "D8";
IOBUF PORT  "cam0_pclk"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam0_fv"              IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam0_lv"              IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam0_d[0]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam0_d[1]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam0_d[2]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam0_d[3]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam0_d[4]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam0_d[5]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam0_d[6]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam0_d[7]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam0_d[8]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam0_d[9]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam0_trig"            IO_TYPE=LVCMOS18 SLEWRATE=SLOW PULLMODE=NONE;

# ----------------------------------------------------------------------------
# Camera 1 (bank 0)
# ----------------------------------------------------------------------------

FREQUENCY PORT "cam1_pclk" 40 MHZ;

LOCATE COMP "cam1_pclk"            SITE "E11";
LOCATE COMP "cam1_fv"              SITE "C8";
LOCATE COMP "cam1_lv"              SITE "E8";
LOCATE COMP "cam1_d[0]"            SITE "B8";
LOCATE COMP "cam1_d[1]"            SITE "A9";
LOCATE COMP "cam1_d[2]"            SITE "A8";
LOCATE COMP "cam1_d[3]"            SITE "A6";
LOCATE COMP "cam1_d[4]"            SITE "A5";
LOCATE COMP "cam1_d[5]"            SITE "B6";
LOCATE COMP "cam1_d[6]"            SITE "C6";
LOCATE COMP "cam1_d[7]"            SITE "D6";
LOCATE COMP "cam1_d[8]"            SITE "E6";
LOCATE COMP "cam1_d[9]"            SITE "C5";
LOCATE COMP "cam1_trig"            SITE "D5";
IOBUF PORT  "cam1_pclk"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam1_fv"              IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam1_lv"              IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam1_d[0]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam1_d[1]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam1_d[2]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam1_d[3]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam1_d[4]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam1_d[5]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam1_d[6]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam1_d[7]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam1_d[8]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam1_d[9]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam1_trig"            IO_TYPE=LVCMOS18 SLEWRATE=SLOW PULLMODE=NONE;

# ----------------------------------------------------------------------------
# Camera 2 (bank 1)
# ----------------------------------------------------------------------------

FREQUENCY PORT "cam2_pclk" 40 MHZ;

LOCATE COMP "cam2_pclk"            SITE "D13";
LOCATE COMP "cam2_fv"              SITE "B17";
LOCATE COMP "cam2_lv"              SITE "A17";
LOCATE COMP "cam2_d[0]"            SITE "C17";
LOCATE COMP "cam2_d[1]"            SITE "D17";
LOCATE COMP "cam2_d[2]"            SITE "E17";
LOCATE COMP "cam2_d[3]"            SITE "C18";
LOCATE COMP "cam2_d[4]"            SITE "D18";
LOCATE COMP "cam2_d[5]"            SITE "E19";
LOCATE COMP "cam2_d[6]"            SITE "D19";
LOCATE COMP "cam2_d[7]"            SITE "C19";
LOCATE COMP "cam2_d[8]"            SITE "B19";
LOCATE COMP "cam2_d[9]"            SITE "A18";
LOCATE COMP "cam2_trig"            SITE "A19";
IOBUF PORT  "cam2_pclk"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam2_fv"              IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam2_lv"              IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam2_d[0]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam2_d[1]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam2_d[2]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam2_d[3]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam2_d[4]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam2_d[5]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam2_d[6]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam2_d[7]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam2_d[8]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam2_d[9]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam2_trig"            IO_TYPE=LVCMOS18 SLEWRATE=SLOW PULLMODE=NONE;

# ----------------------------------------------------------------------------
# Camera 3 (bank 1)
# ----------------------------------------------------------------------------

FREQUENCY PORT "cam3_pclk" 40 MHZ;

LOCATE COMP "cam3_pclk"            SITE "E13";
LOCATE COMP "cam3_fv"              SITE "D14";
LOCATE COMP "cam3_lv"              SITE "E14";
LOCATE COMP "cam3_d[0]"            SITE "C13";
LOCATE COMP "cam3_d[1]"            SITE "C14";
LOCATE COMP "cam3_d[2]"            SITE "B13";
LOCATE COMP "cam3_d[3]"            SITE "B14";
LOCATE COMP "cam3_d[4]"            SITE "A14";
LOCATE COMP "cam3_d[5]"            SITE "A15";
LOCATE COMP "cam3_d[6]"            SITE "D16";
LOCATE COMP "cam3_d[7]"            SITE "E16";
LOCATE COMP "cam3_d[8]"            SITE "B16";
LOCATE COMP "cam3_d[9]"            SITE "C16";
LOCATE COMP "cam3_trig"            SITE "A16";
IOBUF PORT  "cam3_pclk"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam3_fv"              IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam3_lv"              IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam3_d[0]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam3_d[1]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam3_d[2]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam3_d[3]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam3_d[4]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam3_d[5]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam3_d[6]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam3_d[7]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam3_d[8]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam3_d[9]"            IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "cam3_trig"            IO_TYPE=LVCMOS18 SLEWRATE=SLOW PULLMODE=NONE;

# ----------------------------------------------------------------------------
# IMU on the pix clock (bank 1)
# ----------------------------------------------------------------------------

LOCATE COMP "imu_sclk"             SITE "A21";
LOCATE COMP "imu_mosi"             SITE "A22";
LOCATE COMP "imu_miso"             SITE "B21";
LOCATE COMP "imu_cs_n"             SITE "C21";
LOCATE COMP "imu_int"              SITE "D21";
LOCATE COMP "imu_fsync"            SITE "E21";
IOBUF PORT  "imu_sclk"             IO_TYPE=LVCMOS18 SLEWRATE=SLOW PULLMODE=NONE;
IOBUF PORT  "imu_mosi"             IO_TYPE=LVCMOS18 SLEWRATE=SLOW PULLMODE=NONE;
IOBUF PORT  "imu_miso"             IO_TYPE=LVCMOS18 PULLMODE=UP;
IOBUF PORT  "imu_cs_n"             IO_TYPE=LVCMOS18 SLEWRATE=SLOW PULLMODE=NONE;
IOBUF PORT  "imu_int"              IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT  "imu_fsync"            IO_TYPE=LVCMOS18 SLEWRATE=SLOW PULLMODE=NONE;

# ----------------------------------------------------------------------------
# SDRAM channel A on clk_core and clk_mem_ph (left, banks 7 and 6)
# ----------------------------------------------------------------------------

LOCATE COMP "sda_clk"              SITE "K1";
LOCATE COMP "sda_cke"              SITE "L1";
LOCATE COMP "sda_ras_n"            SITE "H1";
LOCATE COMP "sda_cas_n"            SITE "H2";
LOCATE COMP "sda_we_n"             SITE "J3";
LOCATE COMP "sda_dqm"              SITE "H3";
LOCATE COMP "sda_ba[0]"            SITE "K2";
LOCATE COMP "sda_ba[1]"            SITE "J1";
LOCATE COMP "sda_a[0]"             SITE "L3";
LOCATE COMP "sda_a[1]"             SITE "L2";
LOCATE COMP "sda_a[2]"             SITE "M1";
LOCATE COMP "sda_a[3]"             SITE "N4";
LOCATE COMP "sda_a[4]"             SITE "P6";
LOCATE COMP "sda_a[5]"             SITE "P5";
LOCATE COMP "sda_a[6]"             SITE "P4";
LOCATE COMP "sda_a[7]"             SITE "M3";
LOCATE COMP "sda_a[8]"             SITE "N3";
LOCATE COMP "sda_a[9]"             SITE "N2";
LOCATE COMP "sda_a[10]"            SITE "K3";
LOCATE COMP "sda_a[11]"            SITE "N1";
LOCATE COMP "sda_dq[0]"            SITE "F5";
LOCATE COMP "sda_dq[1]"            SITE "F4";
LOCATE COMP "sda_dq[2]"            SITE "H5";
LOCATE COMP "sda_dq[3]"            SITE "H6";
LOCATE COMP "sda_dq[4]"            SITE "J6";
LOCATE COMP "sda_dq[5]"            SITE "K6";
LOCATE COMP "sda_dq[6]"            SITE "H4";
LOCATE COMP "sda_dq[7]"            SITE "L5";
LOCATE COMP "sda_dq[8]"            SITE "K5";
LOCATE COMP "sda_dq[9]"            SITE "J4";
LOCATE COMP "sda_dq[10]"           SITE "M6";
LOCATE COMP "sda_dq[11]"           SITE "M4";
LOCATE COMP "sda_dq[12]"           SITE "K4";
LOCATE COMP "sda_dq[13]"           SITE "L4";
LOCATE COMP "sda_dq[14]"           SITE "N6";
LOCATE COMP "sda_dq[15]"           SITE "N5";
LOCATE COMP "sda_dq[16]"           SITE "R4";
LOCATE COMP "sda_dq[17]"           SITE "T5";
LOCATE COMP "sda_dq[18]"           SITE "R6";
LOCATE COMP "sda_dq[19]"           SITE "T4";
LOCATE COMP "sda_dq[20]"           SITE "V4";
LOCATE COMP "sda_dq[21]"           SITE "U5";
LOCATE COMP "sda_dq[22]"           SITE "U6";
LOCATE COMP "sda_dq[23]"           SITE "U4";
LOCATE COMP "sda_dq[24]"           SITE "W4";
LOCATE COMP "sda_dq[25]"           SITE "V6";
LOCATE COMP "sda_dq[26]"           SITE "W5";
LOCATE COMP "sda_dq[27]"           SITE "W6";
LOCATE COMP "sda_dq[28]"           SITE "T3";
LOCATE COMP "sda_dq[29]"           SITE "U3";
LOCATE COMP "sda_dq[30]"           SITE "R3";
LOCATE COMP "sda_dq[31]"           SITE "P3";
IOBUF PORT  "sda_clk"              IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sda_cke"              IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sda_ras_n"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sda_cas_n"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sda_we_n"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sda_dqm"              IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sda_ba[0]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sda_ba[1]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sda_a[0]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sda_a[1]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sda_a[2]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sda_a[3]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sda_a[4]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sda_a[5]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sda_a[6]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sda_a[7]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sda_a[8]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sda_a[9]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sda_a[10]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sda_a[11]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sda_dq[0]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sda_dq[1]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sda_dq[2]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sda_dq[3]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sda_dq[4]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sda_dq[5]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sda_dq[6]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sda_dq[7]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sda_dq[8]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sda_dq[9]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sda_dq[10]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sda_dq[11]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sda_dq[12]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sda_dq[13]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sda_dq[14]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sda_dq[15]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sda_dq[16]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sda_dq[17]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sda_dq[18]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sda_dq[19]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sda_dq[20]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sda_dq[21]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sda_dq[22]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sda_dq[23]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sda_dq[24]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sda_dq[25]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sda_dq[26]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sda_dq[27]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sda_dq[28]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sda_dq[29]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sda_dq[30]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sda_dq[31]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;

# ----------------------------------------------------------------------------
# SDRAM channel B on clk_core and clk_mem_ph (right, bank 2 and upper bank 3)
# ----------------------------------------------------------------------------

LOCATE COMP "sdb_clk"              SITE "M21";
LOCATE COMP "sdb_cke"              SITE "M23";
LOCATE COMP "sdb_ras_n"            SITE "H21";
LOCATE COMP "sdb_cas_n"            SITE "H22";
LOCATE COMP "sdb_we_n"             SITE "F23";
LOCATE COMP "sdb_dqm"              SITE "F22";
LOCATE COMP "sdb_ba[0]"            SITE "J21";
LOCATE COMP "sdb_ba[1]"            SITE "K21";
LOCATE COMP "sdb_a[0]"             SITE "L22";
LOCATE COMP "sdb_a[1]"             SITE "K22";
LOCATE COMP "sdb_a[2]"             SITE "J23";
LOCATE COMP "sdb_a[3]"             SITE "H26";
LOCATE COMP "sdb_a[4]"             SITE "H25";
LOCATE COMP "sdb_a[5]"             SITE "J24";
LOCATE COMP "sdb_a[6]"             SITE "H24";
LOCATE COMP "sdb_a[7]"             SITE "N22";
LOCATE COMP "sdb_a[8]"             SITE "N21";
LOCATE COMP "sdb_a[9]"             SITE "L23";
LOCATE COMP "sdb_a[10]"            SITE "H23";
LOCATE COMP "sdb_a[11]"            SITE "K23";
LOCATE COMP "sdb_dq[0]"            SITE "C25";
LOCATE COMP "sdb_dq[1]"            SITE "C26";
LOCATE COMP "sdb_dq[2]"            SITE "C23";
LOCATE COMP "sdb_dq[3]"            SITE "C24";
LOCATE COMP "sdb_dq[4]"            SITE "D23";
LOCATE COMP "sdb_dq[5]"            SITE "D24";
LOCATE COMP "sdb_dq[6]"            SITE "B26";
LOCATE COMP "sdb_dq[7]"            SITE "B24";
LOCATE COMP "sdb_dq[8]"            SITE "D25";
LOCATE COMP "sdb_dq[9]"            SITE "E26";
LOCATE COMP "sdb_dq[10]"           SITE "E24";
LOCATE COMP "sdb_dq[11]"           SITE "D26";
LOCATE COMP "sdb_dq[12]"           SITE "F25";
LOCATE COMP "sdb_dq[13]"           SITE "F26";
LOCATE COMP "sdb_dq[14]"           SITE "E23";
LOCATE COMP "sdb_dq[15]"           SITE "F24";
LOCATE COMP "sdb_dq[16]"           SITE "K25";
LOCATE COMP "sdb_dq[17]"           SITE "J26";
LOCATE COMP "sdb_dq[18]"           SITE "K24";
LOCATE COMP "sdb_dq[19]"           SITE "L24";
LOCATE COMP "sdb_dq[20]"           SITE "L25";
LOCATE COMP "sdb_dq[21]"           SITE "M26";
LOCATE COMP "sdb_dq[22]"           SITE "K26";
LOCATE COMP "sdb_dq[23]"           SITE "L26";
LOCATE COMP "sdb_dq[24]"           SITE "N26";
LOCATE COMP "sdb_dq[25]"           SITE "N25";
LOCATE COMP "sdb_dq[26]"           SITE "N24";
LOCATE COMP "sdb_dq[27]"           SITE "M24";
LOCATE COMP "sdb_dq[28]"           SITE "P23";
LOCATE COMP "sdb_dq[29]"           SITE "P22";
LOCATE COMP "sdb_dq[30]"           SITE "P21";
LOCATE COMP "sdb_dq[31]"           SITE "N23";
IOBUF PORT  "sdb_clk"              IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sdb_cke"              IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sdb_ras_n"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sdb_cas_n"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sdb_we_n"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sdb_dqm"              IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sdb_ba[0]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sdb_ba[1]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sdb_a[0]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sdb_a[1]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sdb_a[2]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sdb_a[3]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sdb_a[4]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sdb_a[5]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sdb_a[6]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sdb_a[7]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sdb_a[8]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sdb_a[9]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sdb_a[10]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sdb_a[11]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "sdb_dq[0]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sdb_dq[1]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sdb_dq[2]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sdb_dq[3]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sdb_dq[4]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sdb_dq[5]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sdb_dq[6]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sdb_dq[7]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sdb_dq[8]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sdb_dq[9]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sdb_dq[10]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sdb_dq[11]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sdb_dq[12]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sdb_dq[13]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sdb_dq[14]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sdb_dq[15]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sdb_dq[16]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sdb_dq[17]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sdb_dq[18]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sdb_dq[19]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sdb_dq[20]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sdb_dq[21]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sdb_dq[22]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sdb_dq[23]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sdb_dq[24]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sdb_dq[25]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sdb_dq[26]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sdb_dq[27]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sdb_dq[28]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sdb_dq[29]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sdb_dq[30]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "sdb_dq[31]"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;

# ----------------------------------------------------------------------------
# USB FIFO bridge on clk_usb (lower bank 3 and bank 4)
# ----------------------------------------------------------------------------

FREQUENCY PORT "usb_clk" 100 MHZ;

LOCATE COMP "usb_clk"              SITE "W25";
LOCATE COMP "usb_txe_n"            SITE "W26";
LOCATE COMP "usb_rxf_n"            SITE "W24";
LOCATE COMP "usb_wr_n"             SITE "V24";
LOCATE COMP "usb_rd_n"             SITE "T26";
LOCATE COMP "usb_oe_n"             SITE "U26";
LOCATE COMP "usb_be[0]"            SITE "U25";
LOCATE COMP "usb_be[1]"            SITE "V26";
LOCATE COMP "usb_be[2]"            SITE "R26";
LOCATE COMP "usb_be[3]"            SITE "T25";
LOCATE COMP "usb_data[0]"          SITE "P26";
LOCATE COMP "usb_data[1]"          SITE "P25";
LOCATE COMP "usb_data[2]"          SITE "P24";
LOCATE COMP "usb_data[3]"          SITE "R24";
LOCATE COMP "usb_data[4]"          SITE "U24";
LOCATE COMP "usb_data[5]"          SITE "T24";
LOCATE COMP "usb_data[6]"          SITE "W21";
LOCATE COMP "usb_data[7]"          SITE "W22";
LOCATE COMP "usb_data[8]"          SITE "V21";
LOCATE COMP "usb_data[9]"          SITE "W23";
LOCATE COMP "usb_data[10]"         SITE "U23";
LOCATE COMP "usb_data[11]"         SITE "U21";
LOCATE COMP "usb_data[12]"         SITE "U22";
LOCATE COMP "usb_data[13]"         SITE "V23";
LOCATE COMP "usb_data[14]"         SITE "T23";
LOCATE COMP "usb_data[15]"         SITE "R21";
LOCATE COMP "usb_data[16]"         SITE "T22";
LOCATE COMP "usb_data[17]"         SITE "R23";
LOCATE COMP "usb_data[18]"         SITE "AA26";
LOCATE COMP "usb_data[19]"         SITE "AB26";
LOCATE COMP "usb_data[20]"         SITE "AC26";
LOCATE COMP "usb_data[21]"         SITE "AD26";
LOCATE COMP "usb_data[22]"         SITE "AE26";
LOCATE COMP "usb_data[23]"         SITE "AF25";
LOCATE COMP "usb_data[24]"         SITE "AD25";
LOCATE COMP "usb_data[25]"         SITE "AE25";
LOCATE COMP "usb_data[26]"         SITE "AA25";
LOCATE COMP "usb_data[27]"         SITE "AB25";
LOCATE COMP "usb_data[28]"         SITE "AA24";
LOCATE COMP "usb_data[29]"         SITE "AB24";
LOCATE COMP "usb_data[30]"         SITE "AA23";
LOCATE COMP "usb_data[31]"         SITE "AA22";
IOBUF PORT  "usb_clk"              IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT  "usb_txe_n"            IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT  "usb_rxf_n"            IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT  "usb_wr_n"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "usb_rd_n"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "usb_oe_n"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT  "usb_be[0]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_be[1]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_be[2]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_be[3]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_data[0]"          IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_data[1]"          IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_data[2]"          IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_data[3]"          IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_data[4]"          IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_data[5]"          IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_data[6]"          IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_data[7]"          IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_data[8]"          IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_data[9]"          IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_data[10]"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_data[11]"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_data[12]"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_data[13]"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_data[14]"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_data[15]"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_data[16]"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_data[17]"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_data[18]"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_data[19]"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_data[20]"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_data[21]"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_data[22]"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_data[23]"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_data[24]"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_data[25]"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_data[26]"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_data[27]"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_data[28]"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_data[29]"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_data[30]"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT  "usb_data[31]"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;

# ----------------------------------------------------------------------------
# Bridge control and LEDs (bank 8)
# ----------------------------------------------------------------------------

# CSSPIN, D0 to D3 and SN stay free for the configuration flash and the
# slave SPI port.

LOCATE COMP "usb_reset_n"          SITE "AA1";
LOCATE COMP "usb_wakeup_n"         SITE "AB1";
LOCATE COMP "usb_siwu_n"           SITE "AC1";
LOCATE COMP "led[0]"               SITE "AD1";
LOCATE COMP "led[1]"               SITE "AC2";
IOBUF PORT  "usb_reset_n"          IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=NONE;
IOBUF PORT  "usb_wakeup_n"         IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=NONE;
IOBUF PORT  "usb_siwu_n"           IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=NONE;
IOBUF PORT  "led[0]"               IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=NONE;
IOBUF PORT  "led[1]"               IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=NONE;
