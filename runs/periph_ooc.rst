.. ============================================================================
.. periph_ooc.rst
.. Out-of-context runs of the periphery units
.. ============================================================================

=====================================
Periphery Units Out-of-Context Runs
=====================================

1. Runs
=======

Every periphery unit was synthesized alone with ``synth_ecp5 -nowidelut`` and
placed and routed with ``nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context --placer static --seed 1``. The pix units were run at 67 MHz
and the bridge at 133 MHz, a third above their 50 MHz and 100 MHz clocks. The
script is ``tb/unit/periph_smoke/ooc.sh``. An out-of-context netlist has no
I/O cells, so the FT601 bus tristates of ``usb_io`` are turned into plain
logic by ``tribuf -formal`` before synthesis. The routed I/O register timing
of the bridge is therefore not covered here.

2. Fmax
=======

The routed figures of each clock are listed in the following table. The
second domain of a crossing unit holds only its half of the crossing.

============  =========  ==========  ==========  ======
Unit          Clock      Target MHz  Fmax MHz    Result
============  =========  ==========  ==========  ======
cam_capture   clk_pix    67          108.87      pass
cam_capture   cam_pclk   67          193.54      pass
event_mux     clk_pix    67          109.24      pass
event_mux     clk_core   167         169.92      pass
timebase      clk_pix    67          147.95      pass
imu_port      clk_pix    67          154.77      pass
reg_bus       clk_pix    67          129.70      pass
reg_bus       clk_usb    133         185.12      pass
host_bridge   clk_usb    133         175.75      pass
host_bridge   clk_pix    67          484.03      pass
============  =========  ==========  ==========  ======

The pclk side is constrained at 40 MHz in the design, so the 67 MHz target of
cam_capture is stricter than needed. The core half of event_mux is the read
side of one asynchronous FIFO, and its 169.92 MHz was reached with a 67 MHz
placement target.

3. Utilisation
==============

The cell counts after synthesis are given in the following table, per copy.
cam_capture is instantiated four times.

============  =====  =====  =====  ===============  ======
Unit          LUT4   CCU2C  FF     TRELLIS_DPR16X4  DP16KD
============  =====  =====  =====  ===============  ======
cam_capture   210    32     305    0                1
event_mux     799    52     466    120              2
timebase      94     83     280    0                0
imu_port      287    34     234    0                0
reg_bus       777    154    683    0                1
host_bridge   180    0      288    9                0
============  =====  =====  =====  ===============  ======

A capture copy stays well inside its 600-LUT budget. The event multiplexer is
the largest unit, because its four 32-entry detection buffers of 60 bits are
held in distributed RAM (120 TRELLIS_DPR16X4) and its output selects 72-bit
entries from seven sources. The two event EBRs are the 72-bit core crossing.
The pix stream crossing sits in reg_bus and uses one EBR.

4. Open points
==============

- No run has been made on the other three seeds.
- The bridge I/O registers are plain fabric flip-flops. Whether nextpnr packs
  them into the I/O logic, and the resulting pin-to-register delay against the
  FT601 budget, is checked only in the full-image run.
- Cross-domain paths are not constrained in these runs. The toggle handshake
  reads its held data word without a synchronizer, so the full-image
  constraints must bound that path to less than one pix period.
