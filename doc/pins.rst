.. ============================================================================
.. pins.rst
.. Pin and bank plan of pipers-vio
.. ============================================================================

============================
pipers-vio Pin and Bank Plan
============================

1. Plan
=======

The image uses 215 of the 259 user pins of the LFE5U-85F-8 in CABGA554. The
four cameras, the IMU, the 25 MHz reference and the board reset share the
1.8 V top side (banks 0 and 1). SDRAM channel A takes the left side (banks 7
and 6) and SDRAM channel B the right side (bank 2 and the upper half of bank
3), both at 3.3 V. The USB FIFO bridge takes the lower half of bank 3, next to
its clock pin W25, and the whole of bank 4. The bridge control outputs and the
two LEDs use bank 8, clear of the configuration flash pins. The plan is frozen
and constraints/pipers_vio.lpf is its only machine-readable form.

Pins and banks come from the Trellis database of the LFE5U-85F (package
CABGA554 for the ball to pad map, pad metadata for bank and function). The pad
ring order used below is the order of the pads along each side (column on the
top and bottom sides, row on the left and right sides).

2. Bank Budget
==============

Every bank runs at one VCCIO. The supplies and the use of each bank are given
in the following table.

====  ======  =====  ====  ====  =====  ==========================================
Bank  Side    VCCIO  Pins  Used  Spare  Assigned
====  ======  =====  ====  ====  =====  ==========================================
0     top     1.8 V  32    29    3      clk_ref, cameras 0 and 1
1     top     1.8 V  40    35    5      cameras 2 and 3, IMU, rst_n
7     left    3.3 V  32    16    16     SDRAM A byte lanes 0 and 1
6     left    3.3 V  48    36    12     SDRAM A command group, byte lanes 2 and 3
2     right   3.3 V  32    32    0      SDRAM B byte lanes 0 and 1, command group
3     right   3.3 V  48    48    0      SDRAM B (upper 20), USB bridge (lower 28)
4     bottom  3.3 V  14    14    0      USB bridge data [31:18]
8     bottom  3.3 V  13    5     8      bridge control, LEDs
====  ======  =====  ====  ====  =====  ==========================================

The right side and bank 4 are full, so the remaining 44 pins sit on the top,
the left side and bank 8.

3. Pin Groups
=============

3.1 Cameras, IMU and reference
------------------------------

Each camera uses 14 pins: D[9:0], PCLK, FV, LV and TRIG. The pixel clocks are
placed on the primary clock inputs of the top banks (cam0_pclk on A12
PCLKT0_0, cam1_pclk on E11 PCLKT0_1, cam2_pclk on D13 PCLKT1_0, cam3_pclk on
E13 PCLKT1_1), so every capture domain is clocked from the global network
without general routing in its clock path. The clock pins of one bank are
adjacent, so one camera of each bank has its data next to its clock and the
other has its data a few balls further along the ring (cameras 0 and 3 next to
their clocks, cameras 1 and 2 further away). At 40 MHz this distance costs no
margin (interface timing, section 4).

clk_ref is placed on A2 (ULC_GPLL1T_IN), the dedicated input of PLL0_UL. The
IMU and rst_n fill the far end of bank 1, away from the reference.

3.2 SDRAM channels
------------------

An SDRAM channel uses 52 pins: DQ[31:0], A[11:0], BA[1:0], one DQM net fanned
out on the board to the four byte-mask balls of the device, CLK, CKE, RAS_N,
CAS_N and WE_N. Each channel is one unbroken run of the pad ring, ordered as
the balls of the memory: byte lanes 0 and 1, then the command group, then byte
lanes 2 and 3. Every byte lane takes eight adjacent pads of one DQS group. The
command group holds 20 adjacent pads (the 19 command and address lines and
DQM) with the SDRAM clock at its eleventh pad, so the clock trace is central
to the traces it samples.

SDRAM A starts at row 35 of bank 7 and ends at row 83 of bank 6. The rows of
bank 7 next to the upper-left corner stay empty, so the SDRAM outputs switch
away from PLL0_UL and its reference input. SDRAM B fills bank 2 and rows 47 to
71 of bank 3.

3.3 USB FIFO bridge
-------------------

The bridge uses 42 timed pins: DATA[31:0], BE[3:0], CLK, TXE_N, RXF_N, WR_N,
RD_N and OE_N. usb_clk is placed on W25 (LRC_GPLL0T_IN), the dedicated input
of PLL0_LR. The pads nearest to it carry the two status inputs (usb_rxf_n on
the complementary pad W24, usb_txe_n on W26), so no FPGA output switches next
to the clock ball. The strobes and byte enables follow, then DATA[17:0] up the
right side and DATA[31:18] along bank 4 from the corner.

3.4 Bridge control and LEDs
---------------------------

usb_reset_n, usb_wakeup_n, usb_siwu_n and led[1:0] are static or slow and use
bank 8 pads that configuration leaves alone in master SPI mode (D7 to D4 and
CS1N). They drive 4 mA with slow slew.

4. Pin Table
============

Every port, its pin and its buffer settings are listed in the following table.
Drive strength is set only on 3.3 V outputs, because Trellis programs drive
strength on 3.3 V pins only. The 1.8 V outputs keep the default drive with
slow slew. Inputs that can float when their source is unpowered or idle carry
a weak pull (pixel inputs and usb_clk down, so a lost clock stays quiet for
the clock monitors, bus pins down, active-low status inputs up).

==============  =====  ====  =====  ========  =====  ====  ====  ========================
Port            Pin    Bank  Dir    Standard  Drive  Slew  Pull  Pad function
==============  =====  ====  =====  ========  =====  ====  ====  ========================
clk_ref         A2     0     in     LVCMOS18  --     --    none  ULC_GPLL1T_IN
rst_n           C22    1     in     LVCMOS18  --     --    up    --
cam0_pclk       A12    0     in     LVCMOS18  --     --    down  PCLKT0_0
cam0_fv         D11    0     in     LVCMOS18  --     --    down  PCLKC0_1
cam0_lv         A13    0     in     LVCMOS18  --     --    down  PCLKC0_0
cam0_d[0]       B11    0     in     LVCMOS18  --     --    down  GR_PCLK0_0
cam0_d[1]       C11    0     in     LVCMOS18  --     --    down  GR_PCLK0_1
cam0_d[2]       A11    0     in     LVCMOS18  --     --    down  --
cam0_d[3]       A10    0     in     LVCMOS18  --     --    down  --
cam0_d[4]       B10    0     in     LVCMOS18  --     --    down  --
cam0_d[5]       C10    0     in     LVCMOS18  --     --    down  --
cam0_d[6]       D10    0     in     LVCMOS18  --     --    down  --
cam0_d[7]       E10    0     in     LVCMOS18  --     --    down  --
cam0_d[8]       C9     0     in     LVCMOS18  --     --    down  --
cam0_d[9]       D9     0     in     LVCMOS18  --     --    down  --
cam0_trig       D8     0     out    LVCMOS18  --     slow  none  --
cam1_pclk       E11    0     in     LVCMOS18  --     --    down  PCLKT0_1
cam1_fv         C8     0     in     LVCMOS18  --     --    down  --
cam1_lv         E8     0     in     LVCMOS18  --     --    down  --
cam1_d[0]       B8     0     in     LVCMOS18  --     --    down  --
cam1_d[1]       A9     0     in     LVCMOS18  --     --    down  --
cam1_d[2]       A8     0     in     LVCMOS18  --     --    down  --
cam1_d[3]       A6     0     in     LVCMOS18  --     --    down  --
cam1_d[4]       A5     0     in     LVCMOS18  --     --    down  --
cam1_d[5]       B6     0     in     LVCMOS18  --     --    down  --
cam1_d[6]       C6     0     in     LVCMOS18  --     --    down  --
cam1_d[7]       D6     0     in     LVCMOS18  --     --    down  --
cam1_d[8]       E6     0     in     LVCMOS18  --     --    down  --
cam1_d[9]       C5     0     in     LVCMOS18  --     --    down  --
cam1_trig       D5     0     out    LVCMOS18  --     slow  none  --
cam2_pclk       D13    1     in     LVCMOS18  --     --    down  PCLKT1_0
cam2_fv         B17    1     in     LVCMOS18  --     --    down  --
cam2_lv         A17    1     in     LVCMOS18  --     --    down  --
cam2_d[0]       C17    1     in     LVCMOS18  --     --    down  --
cam2_d[1]       D17    1     in     LVCMOS18  --     --    down  --
cam2_d[2]       E17    1     in     LVCMOS18  --     --    down  --
cam2_d[3]       C18    1     in     LVCMOS18  --     --    down  --
cam2_d[4]       D18    1     in     LVCMOS18  --     --    down  --
cam2_d[5]       E19    1     in     LVCMOS18  --     --    down  --
cam2_d[6]       D19    1     in     LVCMOS18  --     --    down  --
cam2_d[7]       C19    1     in     LVCMOS18  --     --    down  --
cam2_d[8]       B19    1     in     LVCMOS18  --     --    down  --
cam2_d[9]       A18    1     in     LVCMOS18  --     --    down  --
cam2_trig       A19    1     out    LVCMOS18  --     slow  none  --
cam3_pclk       E13    1     in     LVCMOS18  --     --    down  PCLKT1_1
cam3_fv         D14    1     in     LVCMOS18  --     --    down  PCLKC1_0
cam3_lv         E14    1     in     LVCMOS18  --     --    down  PCLKC1_1
cam3_d[0]       C13    1     in     LVCMOS18  --     --    down  GR_PCLK1_0
cam3_d[1]       C14    1     in     LVCMOS18  --     --    down  GR_PCLK1_1
cam3_d[2]       B13    1     in     LVCMOS18  --     --    down  --
cam3_d[3]       B14    1     in     LVCMOS18  --     --    down  --
cam3_d[4]       A14    1     in     LVCMOS18  --     --    down  --
cam3_d[5]       A15    1     in     LVCMOS18  --     --    down  --
cam3_d[6]       D16    1     in     LVCMOS18  --     --    down  --
cam3_d[7]       E16    1     in     LVCMOS18  --     --    down  --
cam3_d[8]       B16    1     in     LVCMOS18  --     --    down  --
cam3_d[9]       C16    1     in     LVCMOS18  --     --    down  --
cam3_trig       A16    1     out    LVCMOS18  --     slow  none  --
imu_sclk        A21    1     out    LVCMOS18  --     slow  none  --
imu_mosi        A22    1     out    LVCMOS18  --     slow  none  --
imu_miso        B21    1     in     LVCMOS18  --     --    up    --
imu_cs_n        C21    1     out    LVCMOS18  --     slow  none  --
imu_int         D21    1     in     LVCMOS18  --     --    down  --
imu_fsync       E21    1     out    LVCMOS18  --     slow  none  --
sda_clk         K1     6     out    LVCMOS33  8 mA   fast  none  --
sda_cke         L1     6     out    LVCMOS33  8 mA   fast  none  --
sda_ras_n       H1     6     out    LVCMOS33  8 mA   fast  none  PCLKC6_0
sda_cas_n       H2     6     out    LVCMOS33  8 mA   fast  none  PCLKT6_0
sda_we_n        J3     6     out    LVCMOS33  8 mA   fast  none  PCLKC6_1
sda_dqm         H3     6     out    LVCMOS33  8 mA   fast  none  PCLKT6_1
sda_ba[0]       K2     6     out    LVCMOS33  8 mA   fast  none  GR_PCLK6_0
sda_ba[1]       J1     6     out    LVCMOS33  8 mA   fast  none  --
sda_a[0]        L3     6     out    LVCMOS33  8 mA   fast  none  --
sda_a[1]        L2     6     out    LVCMOS33  8 mA   fast  none  --
sda_a[2]        M1     6     out    LVCMOS33  8 mA   fast  none  --
sda_a[3]        N4     6     out    LVCMOS33  8 mA   fast  none  --
sda_a[4]        P6     6     out    LVCMOS33  8 mA   fast  none  --
sda_a[5]        P5     6     out    LVCMOS33  8 mA   fast  none  --
sda_a[6]        P4     6     out    LVCMOS33  8 mA   fast  none  --
sda_a[7]        M3     6     out    LVCMOS33  8 mA   fast  none  --
sda_a[8]        N3     6     out    LVCMOS33  8 mA   fast  none  --
sda_a[9]        N2     6     out    LVCMOS33  8 mA   fast  none  VREF1_6
sda_a[10]       K3     6     out    LVCMOS33  8 mA   fast  none  GR_PCLK6_1
sda_a[11]       N1     6     out    LVCMOS33  8 mA   fast  none  --
sda_dq[0]       F5     7     inout  LVCMOS33  8 mA   fast  down  --
sda_dq[1]       F4     7     inout  LVCMOS33  8 mA   fast  down  --
sda_dq[2]       H5     7     inout  LVCMOS33  8 mA   fast  down  VREF1_7
sda_dq[3]       H6     7     inout  LVCMOS33  8 mA   fast  down  --
sda_dq[4]       J6     7     inout  LVCMOS33  8 mA   fast  down  --
sda_dq[5]       K6     7     inout  LVCMOS33  8 mA   fast  down  --
sda_dq[6]       H4     7     inout  LVCMOS33  8 mA   fast  down  --
sda_dq[7]       L5     7     inout  LVCMOS33  8 mA   fast  down  --
sda_dq[8]       K5     7     inout  LVCMOS33  8 mA   fast  down  GR_PCLK7_1
sda_dq[9]       J4     7     inout  LVCMOS33  8 mA   fast  down  --
sda_dq[10]      M6     7     inout  LVCMOS33  8 mA   fast  down  GR_PCLK7_0
sda_dq[11]      M4     7     inout  LVCMOS33  8 mA   fast  down  --
sda_dq[12]      K4     7     inout  LVCMOS33  8 mA   fast  down  PCLKT7_1
sda_dq[13]      L4     7     inout  LVCMOS33  8 mA   fast  down  PCLKC7_1
sda_dq[14]      N6     7     inout  LVCMOS33  8 mA   fast  down  PCLKT7_0
sda_dq[15]      N5     7     inout  LVCMOS33  8 mA   fast  down  PCLKC7_0
sda_dq[16]      R4     6     inout  LVCMOS33  8 mA   fast  down  --
sda_dq[17]      T5     6     inout  LVCMOS33  8 mA   fast  down  --
sda_dq[18]      R6     6     inout  LVCMOS33  8 mA   fast  down  --
sda_dq[19]      T4     6     inout  LVCMOS33  8 mA   fast  down  --
sda_dq[20]      V4     6     inout  LVCMOS33  8 mA   fast  down  --
sda_dq[21]      U5     6     inout  LVCMOS33  8 mA   fast  down  --
sda_dq[22]      U6     6     inout  LVCMOS33  8 mA   fast  down  --
sda_dq[23]      U4     6     inout  LVCMOS33  8 mA   fast  down  --
sda_dq[24]      W4     6     inout  LVCMOS33  8 mA   fast  down  --
sda_dq[25]      V6     6     inout  LVCMOS33  8 mA   fast  down  --
sda_dq[26]      W5     6     inout  LVCMOS33  8 mA   fast  down  --
sda_dq[27]      W6     6     inout  LVCMOS33  8 mA   fast  down  --
sda_dq[28]      T3     6     inout  LVCMOS33  8 mA   fast  down  --
sda_dq[29]      U3     6     inout  LVCMOS33  8 mA   fast  down  --
sda_dq[30]      R3     6     inout  LVCMOS33  8 mA   fast  down  --
sda_dq[31]      P3     6     inout  LVCMOS33  8 mA   fast  down  --
sdb_clk         M21    2     out    LVCMOS33  8 mA   fast  none  GR_PCLK2_0
sdb_cke         M23    2     out    LVCMOS33  8 mA   fast  none  --
sdb_ras_n       H21    2     out    LVCMOS33  8 mA   fast  none  --
sdb_cas_n       H22    2     out    LVCMOS33  8 mA   fast  none  VREF1_2
sdb_we_n        F23    2     out    LVCMOS33  8 mA   fast  none  --
sdb_dqm         F22    2     out    LVCMOS33  8 mA   fast  none  --
sdb_ba[0]       J21    2     out    LVCMOS33  8 mA   fast  none  --
sdb_ba[1]       K21    2     out    LVCMOS33  8 mA   fast  none  --
sdb_a[0]        L22    2     out    LVCMOS33  8 mA   fast  none  --
sdb_a[1]        K22    2     out    LVCMOS33  8 mA   fast  none  GR_PCLK2_1
sdb_a[2]        J23    2     out    LVCMOS33  8 mA   fast  none  --
sdb_a[3]        H26    3     out    LVCMOS33  8 mA   fast  none  PCLKC3_0
sdb_a[4]        H25    3     out    LVCMOS33  8 mA   fast  none  PCLKT3_0
sdb_a[5]        J24    3     out    LVCMOS33  8 mA   fast  none  PCLKC3_1
sdb_a[6]        H24    3     out    LVCMOS33  8 mA   fast  none  PCLKT3_1
sdb_a[7]        N22    2     out    LVCMOS33  8 mA   fast  none  PCLKC2_0
sdb_a[8]        N21    2     out    LVCMOS33  8 mA   fast  none  PCLKT2_0
sdb_a[9]        L23    2     out    LVCMOS33  8 mA   fast  none  PCLKC2_1
sdb_a[10]       H23    2     out    LVCMOS33  8 mA   fast  none  --
sdb_a[11]       K23    2     out    LVCMOS33  8 mA   fast  none  PCLKT2_1
sdb_dq[0]       C25    2     inout  LVCMOS33  8 mA   fast  down  URC_GPLL0T_IN
sdb_dq[1]       C26    2     inout  LVCMOS33  8 mA   fast  down  URC_GPLL0C_IN
sdb_dq[2]       C23    2     inout  LVCMOS33  8 mA   fast  down  --
sdb_dq[3]       C24    2     inout  LVCMOS33  8 mA   fast  down  --
sdb_dq[4]       D23    2     inout  LVCMOS33  8 mA   fast  down  --
sdb_dq[5]       D24    2     inout  LVCMOS33  8 mA   fast  down  --
sdb_dq[6]       B26    2     inout  LVCMOS33  8 mA   fast  down  --
sdb_dq[7]       B24    2     inout  LVCMOS33  8 mA   fast  down  --
sdb_dq[8]       D25    2     inout  LVCMOS33  8 mA   fast  down  --
sdb_dq[9]       E26    2     inout  LVCMOS33  8 mA   fast  down  --
sdb_dq[10]      E24    2     inout  LVCMOS33  8 mA   fast  down  --
sdb_dq[11]      D26    2     inout  LVCMOS33  8 mA   fast  down  --
sdb_dq[12]      F25    2     inout  LVCMOS33  8 mA   fast  down  --
sdb_dq[13]      F26    2     inout  LVCMOS33  8 mA   fast  down  --
sdb_dq[14]      E23    2     inout  LVCMOS33  8 mA   fast  down  --
sdb_dq[15]      F24    2     inout  LVCMOS33  8 mA   fast  down  --
sdb_dq[16]      K25    3     inout  LVCMOS33  8 mA   fast  down  GR_PCLK3_0
sdb_dq[17]      J26    3     inout  LVCMOS33  8 mA   fast  down  --
sdb_dq[18]      K24    3     inout  LVCMOS33  8 mA   fast  down  GR_PCLK3_1
sdb_dq[19]      L24    3     inout  LVCMOS33  8 mA   fast  down  --
sdb_dq[20]      L25    3     inout  LVCMOS33  8 mA   fast  down  --
sdb_dq[21]      M26    3     inout  LVCMOS33  8 mA   fast  down  --
sdb_dq[22]      K26    3     inout  LVCMOS33  8 mA   fast  down  --
sdb_dq[23]      L26    3     inout  LVCMOS33  8 mA   fast  down  --
sdb_dq[24]      N26    3     inout  LVCMOS33  8 mA   fast  down  --
sdb_dq[25]      N25    3     inout  LVCMOS33  8 mA   fast  down  VREF1_3
sdb_dq[26]      N24    3     inout  LVCMOS33  8 mA   fast  down  --
sdb_dq[27]      M24    3     inout  LVCMOS33  8 mA   fast  down  --
sdb_dq[28]      P23    3     inout  LVCMOS33  8 mA   fast  down  --
sdb_dq[29]      P22    3     inout  LVCMOS33  8 mA   fast  down  --
sdb_dq[30]      P21    3     inout  LVCMOS33  8 mA   fast  down  --
sdb_dq[31]      N23    3     inout  LVCMOS33  8 mA   fast  down  --
usb_clk         W25    3     in     LVCMOS33  --     --    down  LRC_GPLL0T_IN
usb_txe_n       W26    3     in     LVCMOS33  --     --    up    --
usb_rxf_n       W24    3     in     LVCMOS33  --     --    up    LRC_GPLL0C_IN
usb_wr_n        V24    3     out    LVCMOS33  8 mA   fast  none  --
usb_rd_n        T26    3     out    LVCMOS33  8 mA   fast  none  --
usb_oe_n        U26    3     out    LVCMOS33  8 mA   fast  none  --
usb_be[0]       U25    3     inout  LVCMOS33  8 mA   fast  down  --
usb_be[1]       V26    3     inout  LVCMOS33  8 mA   fast  down  --
usb_be[2]       R26    3     inout  LVCMOS33  8 mA   fast  down  --
usb_be[3]       T25    3     inout  LVCMOS33  8 mA   fast  down  --
usb_data[0]     P26    3     inout  LVCMOS33  8 mA   fast  down  --
usb_data[1]     P25    3     inout  LVCMOS33  8 mA   fast  down  --
usb_data[2]     P24    3     inout  LVCMOS33  8 mA   fast  down  --
usb_data[3]     R24    3     inout  LVCMOS33  8 mA   fast  down  --
usb_data[4]     U24    3     inout  LVCMOS33  8 mA   fast  down  --
usb_data[5]     T24    3     inout  LVCMOS33  8 mA   fast  down  --
usb_data[6]     W21    3     inout  LVCMOS33  8 mA   fast  down  --
usb_data[7]     W22    3     inout  LVCMOS33  8 mA   fast  down  --
usb_data[8]     V21    3     inout  LVCMOS33  8 mA   fast  down  --
usb_data[9]     W23    3     inout  LVCMOS33  8 mA   fast  down  --
usb_data[10]    U23    3     inout  LVCMOS33  8 mA   fast  down  --
usb_data[11]    U21    3     inout  LVCMOS33  8 mA   fast  down  --
usb_data[12]    U22    3     inout  LVCMOS33  8 mA   fast  down  --
usb_data[13]    V23    3     inout  LVCMOS33  8 mA   fast  down  --
usb_data[14]    T23    3     inout  LVCMOS33  8 mA   fast  down  --
usb_data[15]    R21    3     inout  LVCMOS33  8 mA   fast  down  --
usb_data[16]    T22    3     inout  LVCMOS33  8 mA   fast  down  --
usb_data[17]    R23    3     inout  LVCMOS33  8 mA   fast  down  --
usb_data[18]    AA26   4     inout  LVCMOS33  8 mA   fast  down  --
usb_data[19]    AB26   4     inout  LVCMOS33  8 mA   fast  down  --
usb_data[20]    AC26   4     inout  LVCMOS33  8 mA   fast  down  --
usb_data[21]    AD26   4     inout  LVCMOS33  8 mA   fast  down  --
usb_data[22]    AE26   4     inout  LVCMOS33  8 mA   fast  down  --
usb_data[23]    AF25   4     inout  LVCMOS33  8 mA   fast  down  --
usb_data[24]    AD25   4     inout  LVCMOS33  8 mA   fast  down  --
usb_data[25]    AE25   4     inout  LVCMOS33  8 mA   fast  down  --
usb_data[26]    AA25   4     inout  LVCMOS33  8 mA   fast  down  --
usb_data[27]    AB25   4     inout  LVCMOS33  8 mA   fast  down  --
usb_data[28]    AA24   4     inout  LVCMOS33  8 mA   fast  down  --
usb_data[29]    AB24   4     inout  LVCMOS33  8 mA   fast  down  --
usb_data[30]    AA23   4     inout  LVCMOS33  8 mA   fast  down  --
usb_data[31]    AA22   4     inout  LVCMOS33  8 mA   fast  down  --
usb_reset_n     AA1    8     out    LVCMOS33  4 mA   slow  none  D7/IO7
usb_wakeup_n    AB1    8     out    LVCMOS33  4 mA   slow  none  D6/IO6
usb_siwu_n      AC1    8     out    LVCMOS33  4 mA   slow  none  D5/MISO2/IO5
led[0]          AD1    8     out    LVCMOS33  4 mA   slow  none  D4/MOSI2/IO4
led[1]          AC2    8     out    LVCMOS33  4 mA   slow  none  CS1N
==============  =====  ====  =====  ========  =====  ====  ====  ========================

5. Board Assumptions
====================

The pinout relies on the following board facts. A board that differs from any
of them needs a new plan.

- One DQM net per SDRAM channel is routed to all four byte-mask balls of the
  device, so writes are always whole 32-bit words.
- CS_N of both SDRAM devices is tied low on the board.
- Each sensor has its own oscillator on the board, so the four pixel clocks
  are independent of clk_ref and of each other.
- The sensors are configured by the application processor over their own
  control bus. The FPGA drives only the frame trigger of each sensor.
- The FT601 runs in 245 synchronous FIFO mode, 32 bits wide, and drives
  usb_clk at 100 MHz. Its I/O supply is 3.3 V.
- The 25 MHz oscillator on clk_ref and the board reset rst_n are 1.8 V
  signals.
- usb_reset_n has a pull-down on the board, so the FT601 stays in reset while
  the FPGA configures.
- The configuration flash is on the master SPI port of bank 8 at 3.3 V.

6. Reserved and Avoided Pins
============================

The following pins are kept free on purpose. Where the plan had a choice it
avoided the dedicated inputs of PLLs that the design does not use, so their
complementary pads stay quiet and a later board can still feed those PLLs.

==============  ====  ==================================  ==================================================
Pins            Bank  Function                            Reason
==============  ====  ==================================  ==================================================
A3              0     ULC_GPLL1C_IN                       complement of the clk_ref input, kept quiet
A4, B4          0     --                                  spare, next to the reference input
A24, A25        1     URC_GPLL1T_IN, URC_GPLL1C_IN        PLL input of the upper-right corner
D22, A23, B23   1     --                                  spare
C2, C1          7     ULC_GPLL0T_IN, ULC_GPLL0C_IN        second input of the upper-left corner
C4 .. F3        7     --                                  14 spare pads of rows 11 to 20, kept clear of
                                                          the upper-left PLL corner
W2, W3          6     LLC_GPLL0T_IN, LLC_GPLL0C_IN        PLL input of the lower-left corner
P2 .. W1        6     --                                  10 spare pads of rows 86 to 92
AA2             8     CSSPIN                              flash chip select
AE2, AD2        8     D0/MOSI, D1/MISO                    flash data
AF2, AE1        8     D2, D3                              flash data in quad SPI mode, kept free so a
                                                          quad-SPI flash remains possible
AB2             8     SN/CSN                              slave SPI select of the configuration port
AB3             8     DOUT/CSON                           driven during configuration
AD3             8     WRITEN                              spare
==============  ====  ==================================  ==================================================

The right side had no choice. C25 and C26 (URC_GPLL0T_IN and URC_GPLL0C_IN)
carry SDRAM B byte lane 0, which is harmless because the upper-right PLL is
not used. W24 (LRC_GPLL0C_IN), the complement of usb_clk, carries the input
usb_rxf_n.

7. Checking
===========

tools/check_lpf.py reads the LPF, the port list tools/ports.txt and the Trellis
database, and fails on any of the following faults: a port without exactly one
pin and one I/O type, a pin used twice or missing from the package, a bank
with two supplies or a supply other than its budget, a pixel clock off its
PCLKT pin, clk_ref or usb_clk off its PLL input, a bank 8 configuration pin
in use (CSSPIN, D0 to D3, SN), a group outside its banks, SDRAM B below the
bridge in bank 3, a missing clock constraint, drive strength on a 1.8 V pin,
and any LPF line that it cannot parse. tests/test_check_lpf.sh runs it on the
real LPF and on broken copies made from it, each of which must fail.
