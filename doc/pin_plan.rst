Pin plan
========

The normalizer runs on the LFE5U-85F in the CABGA554 package, which bonds 259
user I/O in eight banks. The top level has 175 port bits. Forty of them are the
true sides of LVDS pairs, whose complement balls bring the count to 215 balls.
The three LVDS banks run at 2.5 V and the five banks that carry the two SRAMs
run at 3.3 V. The board is laid out to this plan, so the plan never changes,
and timing closure must come from the RTL and the placement alone.

Ball, bank, PIO and special-function data below come from the Trellis database
for this device. PIO names follow the Lattice form: ``PL47C`` is PIO C of row
47 on the left edge, ``PT69A`` is PIO A of column 69 on the top edge, and
``PR`` and ``PB`` name the right and bottom edges.

Banks
-----

=====  ==============  ===  ====  =====  ============================================
Bank   Side            I/O  Used  VCCIO  Contents
=====  ==============  ===  ====  =====  ============================================
0      top, left       32   32    3.3 V  SRAM T address, SRAM B parity and upper address
1      top, right      40   40    3.3 V  SRAM T data and control
2      right, upper    32   16    2.5 V  egress link 0
3      right, lower    48   31    2.5 V  egress links 0 and 1, engine status, reference clock, reset, interrupt
4      bottom, right   14   14    3.3 V  SRAM B lower address
6      left, lower     48   46    2.5 V  ingress link, credit port, QSPI
7      left, upper     32   32    3.3 V  SRAM B data
8      bottom, left    13   4     3.3 V  SRAM B clock and control, boot flash
=====  ==============  ===  ====  =====  ============================================

Bank 5 has no balls in this package. LVDS and LVCMOS25 need a VCCIO of 2.5 V
and LVCMOS33 needs 3.3 V, so no bank mixes LVCMOS33 with either of the others.

A true LVDS driver exists only on the A/B pair of a PIO quad on the left and
right edges (banks 2, 3, 6 and 7). The positive side of an output pair must be
PIO A. LVDS receivers work on both the A/B and the C/D pairs, with the positive
side on PIO A or C. Only the positive side is a port of ``normalizer_top``, and
the pin table lists the negative ball beside it.

Ingress link
------------

The ingress link has 18 LVDS input pairs in bank 6.

- ``rx_clk`` is on H2 (``PL47C``, PCLKT6_0), a dedicated clock input of bank
  6, with its complement on H1.
- ``rx_frame`` takes the other pair of the same quad (``PL47A``).
- ``rx_data[0]`` to ``rx_data[15]`` fill the next eight quads, ``PL50`` to
  ``PL83``, in order and alternating A and C, so that every data pair sits as
  close to the clock as the bank allows.

Credit port and QSPI
--------------------

The credit port (``crd_clk``, ``crd_cell``, ``crd_win``, ``rx_ready``) and the
QSPI port are LVCMOS25 on the three quads of bank 6 below the ingress link.

- The credit outputs take quad ``PL86``.
- ``qspi_sck``, ``qspi_cs_n`` and ``qspi_io[1:0]`` take quad ``PL89``, and
  ``qspi_io[3:2]`` the A/B pair of ``PL92``.
- W2 and W3 (``PL92C``/``D``, the LLC_GPLL0 input pair) are left free.

``qspi_sck`` needs no clock-capable pin, because the register port samples it
with the 50 MHz register clock (Interface, QSPI protocol).

Egress links
------------

The two egress links need 20 LVDS output pairs, which are exactly the eight A/B
pairs of bank 2 and the twelve of bank 3. Link 0 takes all of bank 2 and the
first two pairs of bank 3 (``PR47A``, ``PR50A``). Link 1 takes the other ten
pairs of bank 3. Each link is ordered the same way along the edge:

=====  ============  ========  ========
Slot   Signal        Link 0    Link 1
=====  ============  ========  ========
1      ``data[0]``   PR11A     PR53A
2      ``data[1]``   PR14A     PR56A
3      ``data[2]``   PR17A     PR71A
4      ``data[3]``   PR20A     PR74A
5      ``clk``       PR35A     PR77A
6      ``frame``     PR38A     PR80A
7      ``data[4]``   PR41A     PR83A
8      ``data[5]``   PR44A     PR86A
9      ``data[6]``   PR47A     PR89A
10     ``data[7]``   PR50A     PR92A
=====  ============  ========  ========

The forwarded clock sits in the middle of its link, four pairs from one end and
five from the other, to keep the skew to the farthest data pair small.

Engine status, reference clock, reset and interrupt
----------------------------------------------------

These use the C/D pins of bank 3, which the egress links leave free.

- ``eng_status[0]`` is an LVDS input on ``PR53C`` (K26), next to the bank 3
  pairs of link 0. ``eng_status[1]`` is on ``PR80C`` (W22), next to the clock
  and frame of link 1.
- ``ref_clk`` (25 MHz, LVCMOS25) is on W25 (``PR92C``, LRC_GPLL0T_IN), the
  dedicated input of the lower-right PLL.
- ``reset_n`` is on W24 (``PR92D``), the complement of the PLL input, used
  single-ended.
- ``irq_n`` is an LVCMOS25 output on U26 (``PR89C``).

SRAM T
------

SRAM T sits above the top edge and uses all of banks 0 and 1 except the eleven
pins of bank 0 that SRAM B needs.

- ``sramt_clk``, ``sramt_ce_n``, ``sramt_we_n`` and ``sramt_adv`` are on the
  first four pins of bank 1 (``PT69`` and ``PT71``), at the middle of the top
  edge.
- The 36 data pins fill the rest of bank 1. Byte *k* (``dq[8k+7:8k]`` and its
  parity bit ``dq[32+k]``) takes nine adjacent pins, byte 0 nearest the middle.
- ``sramt_addr[20:0]`` fills bank 0 from ``PT15B`` to ``PT65B``, with
  ``addr[20]`` at the middle of the edge.

``sramt_clk`` leaves from E13 (``PT69A``) at the middle of the top edge, beside
the control pins and between the address and data groups, so its trace to the
device matches theirs.

SRAM B
------

SRAM B sits below the bottom edge, but the bottom edge of this package has only
27 I/O (banks 4 and 8) for its 61 signals, so it spans three edges.

- ``sramb_dq[31:0]`` fills bank 7. Each byte takes two adjacent PIO quads, byte
  0 at the top (``PL11``, ``PL14``) and byte 3 at the bottom (``PL41``,
  ``PL44``).
- The parity bits ``sramb_dq[35:32]`` cannot fit in bank 7. They take the
  first four pins of bank 0 (``PT4``, ``PT6``), the nearest pins to the top of
  bank 7.
- ``sramb_addr[20:14]`` takes the next seven pins of bank 0 (``PT9A`` to
  ``PT15A``) and ``sramb_addr[13:0]`` all fourteen pins of bank 4.
- ``sramb_clk``, ``sramb_ce_n``, ``sramb_we_n`` and ``sramb_adv`` take the D7
  to D4 pins of bank 8 (AA1, AB1, AC1, AD1).

``sramb_clk`` leaves from AA1 (``PB4A``) in the bottom-left corner, the end of
the bottom edge nearest the data bank, so it runs beside the control traces and
stays short to the DQ side of the device.

Because SRAM B spans three edges, its logic needs a register stage next to each
of banks 7, 0, 4 and 8, and each DQ group needs its own capture phase.

Configuration pins in bank 8
----------------------------

Bank 8 carries the configuration port and is shared with user I/O after
configuration. The quad-SPI boot flash uses SN/CSN (AB2) and D0 to D3 (AE2,
AD2, AF2, AE1), and these five balls stay free. SRAM B uses only D4 to D7,
which the quad-SPI boot does not drive. The other config-capable balls of the
bank (CS1N, HOLDN/DI, DOUT/CSON and WRITEN) are also left free.

nextpnr-ecp5 and ecppack accept D4 to D7 as user I/O with the default
configuration settings. Bank 8 runs at 3.3 V, so the boot flash must be a
3.3 V part. The SRAM B
control pins in this bank are not driven until configuration ends, so the
board must hold ``sramb_ce_n`` high through configuration to keep the SRAM
deselected.

I/O settings
------------

- Every port has an ``IO_TYPE`` of ``LVDS``, ``LVCMOS25`` or ``LVCMOS33``.
- The SRAM outputs and data pins have ``SLEWRATE=FAST``. The device default is
  the slow edge, and the 7.5 ns cycle at 133 MHz, which for SRAM B carries
  traces from three edges of the package, cannot spare the extra rise time.
- No other drive, slew, pull or termination setting is made. In particular no
  on-chip differential termination (``DIFFRESISTOR``) is set on the LVDS
  inputs, which assumes that the board terminates the ingress and status pairs.

Checks
------

``make pins-check`` runs ``scripts/check_pins.py`` and its tests. The check
reads the constraints, the ports of ``normalizer_top`` (elaborated by Yosys
from the module header), the Trellis database and the pin table below, and
reports one line for each of these faults:

- a line of the constraints that it cannot parse, or an unknown ``IOBUF``
  attribute,
- a port bit without ``LOCATE COMP`` or without ``IO_TYPE``, an ``IO_TYPE``
  other than the three above, or a constraint on a name that is not a port,
- a site that is not a ball of CABGA554,
- two ports on one ball, counting the complement ball of every LVDS pair,
- a bank whose ports need both 2.5 V and 3.3 V,
- an LVDS output that is not on PIO A of banks 2, 3, 6 or 7, or an LVDS input
  that is not on PIO A or C of those banks,
- a port on one of the five boot flash balls of bank 8,
- a ball or standard that differs from the pin table, a table entry that is
  missing from the constraints, a constrained port that is missing from the
  table, or a table row whose complement, bank, PIO or function does not match
  the device.

Each fault class has its own bad input under ``tests/cases/``. The check
cannot pass without the Trellis database (``TRELLIS_DB`` overrides where it is
looked for) or without Yosys.

``make pins-legal`` synthesizes a stand-in top level with the same ports
(``tests/cases/pins_legal_top.sv``), which registers every input and drives
every output and tristate, and places and routes it with nextpnr-ecp5 for the
85k device, package CABGA554, speed grade 8, with these constraints and no
option that allows unconstrained I/O. ecppack then packs the result. With
nextpnr-ecp5 0.11.1 the run places all 175 port bits and passes, and the
bitstream sets banks 2, 3 and 6 to 2.5 V and the others to 3.3 V.

The legality run does not replace the check. While the plan was written we
gave nextpnr-ecp5 three variants that break the rules above, and it accepted
all of them: an LVDS output on PIO C of bank 2, an LVCMOS33 input in bank 6,
and a port on the D0 ball of bank 8. It did reject an LVDS input on PIO B and
an LVCMOS33 output in bank 6, and the tests hold it to both rejections.

Nothing here is checked against the board netlist, which the project does not
hold. Signal integrity and the interface timing budgets are outside this note.

Pin table
---------

The table is the frozen record of the plan. It was generated together with the
constraints by ``scripts/gen_pins.py`` and must not be changed afterwards.

==============  =========  ========  ====  ==========  ====  ======  =============
Port            Direction  Standard  Ball  Complement  Bank  PIO     Function
==============  =========  ========  ====  ==========  ====  ======  =============
rx_clk          input      LVDS      H2    H1          6     PL47C   PCLKT6_0
rx_frame        input      LVDS      H3    J3          6     PL47A   PCLKT6_1
rx_data[0]      input      LVDS      K2    J1          6     PL50A   GR_PCLK6_0
rx_data[1]      input      LVDS      K3    L3          6     PL50C   GR_PCLK6_1
rx_data[2]      input      LVDS      L2    M1          6     PL53A
rx_data[3]      input      LVDS      K1    L1          6     PL53C
rx_data[4]      input      LVDS      N1    N2          6     PL56A
rx_data[5]      input      LVDS      N3    M3          6     PL56C
rx_data[6]      input      LVDS      P4    P5          6     PL71A
rx_data[7]      input      LVDS      P6    N4          6     PL71C
rx_data[8]      input      LVDS      R4    T5          6     PL74A
rx_data[9]      input      LVDS      R6    T4          6     PL74C
rx_data[10]     input      LVDS      V4    U5          6     PL77A
rx_data[11]     input      LVDS      U6    U4          6     PL77C
rx_data[12]     input      LVDS      W4    V6          6     PL80A
rx_data[13]     input      LVDS      W5    W6          6     PL80C
rx_data[14]     input      LVDS      T3    U3          6     PL83A
rx_data[15]     input      LVDS      R3    P3          6     PL83C
crd_clk         output     LVCMOS25  P2                6     PL86A
crd_cell        output     LVCMOS25  P1                6     PL86B
crd_win         output     LVCMOS25  T2                6     PL86C
rx_ready        output     LVCMOS25  R1                6     PL86D
qspi_sck        input      LVCMOS25  V1                6     PL89A
qspi_cs_n       input      LVCMOS25  U2                6     PL89B
qspi_io[0]      inout      LVCMOS25  U1                6     PL89C
qspi_io[1]      inout      LVCMOS25  T1                6     PL89D
qspi_io[2]      inout      LVCMOS25  V3                6     PL92A
qspi_io[3]      inout      LVCMOS25  W1                6     PL92B
tx0_data[0]     output     LVDS      C25   C26         2     PR11A   URC_GPLL0T_IN
tx0_data[1]     output     LVDS      D23   D24         2     PR14A
tx0_data[2]     output     LVDS      D25   E26         2     PR17A
tx0_data[3]     output     LVDS      F25   F26         2     PR20A
tx0_clk         output     LVDS      F22   F23         2     PR35A
tx0_frame       output     LVDS      J21   K21         2     PR38A
tx0_data[4]     output     LVDS      K22   J23         2     PR41A   GR_PCLK2_1
tx0_data[5]     output     LVDS      K23   L23         2     PR44A   PCLKT2_1
tx0_data[6]     output     LVDS      H24   J24         3     PR47A   PCLKT3_1
tx0_data[7]     output     LVDS      K25   J26         3     PR50A   GR_PCLK3_0
tx1_data[0]     output     LVDS      L25   M26         3     PR53A
tx1_data[1]     output     LVDS      N26   N25         3     PR56A
tx1_data[2]     output     LVDS      P23   P22         3     PR71A
tx1_data[3]     output     LVDS      R23   T22         3     PR74A
tx1_clk         output     LVDS      V23   U22         3     PR77A
tx1_frame       output     LVDS      W23   V21         3     PR80A
tx1_data[4]     output     LVDS      T24   U24         3     PR83A
tx1_data[5]     output     LVDS      P25   P26         3     PR86A
tx1_data[6]     output     LVDS      V26   U25         3     PR89A
tx1_data[7]     output     LVDS      V24   W26         3     PR92A
eng_status[0]   input      LVDS      K26   L26         3     PR53C
eng_status[1]   input      LVDS      W22   W21         3     PR80C
ref_clk         input      LVCMOS25  W25               3     PR92C   LRC_GPLL0T_IN
reset_n         input      LVCMOS25  W24               3     PR92D   LRC_GPLL0C_IN
irq_n           output     LVCMOS25  U26               3     PR89C
sramt_clk       output     LVCMOS33  E13               1     PT69A   PCLKT1_1
sramt_ce_n      output     LVCMOS33  E14               1     PT69B   PCLKC1_1
sramt_we_n      output     LVCMOS33  D13               1     PT71A   PCLKT1_0
sramt_adv       output     LVCMOS33  D14               1     PT71B   PCLKC1_0
sramt_addr[0]   output     LVCMOS33  A6                0     PT15B
sramt_addr[1]   output     LVCMOS33  A8                0     PT18A
sramt_addr[2]   output     LVCMOS33  A9                0     PT18B
sramt_addr[3]   output     LVCMOS33  B8                0     PT20A
sramt_addr[4]   output     LVCMOS33  C8                0     PT20B
sramt_addr[5]   output     LVCMOS33  E8                0     PT49A
sramt_addr[6]   output     LVCMOS33  D8                0     PT49B
sramt_addr[7]   output     LVCMOS33  D9                0     PT51A
sramt_addr[8]   output     LVCMOS33  C9                0     PT51B
sramt_addr[9]   output     LVCMOS33  E10               0     PT54A
sramt_addr[10]  output     LVCMOS33  D10               0     PT54B
sramt_addr[11]  output     LVCMOS33  C10               0     PT56A
sramt_addr[12]  output     LVCMOS33  B10               0     PT56B
sramt_addr[13]  output     LVCMOS33  A10               0     PT58A
sramt_addr[14]  output     LVCMOS33  A11               0     PT58B
sramt_addr[15]  output     LVCMOS33  C11               0     PT60A   GR_PCLK0_1
sramt_addr[16]  output     LVCMOS33  B11               0     PT60B   GR_PCLK0_0
sramt_addr[17]  output     LVCMOS33  E11               0     PT63A   PCLKT0_1
sramt_addr[18]  output     LVCMOS33  D11               0     PT63B   PCLKC0_1
sramt_addr[19]  output     LVCMOS33  A12               0     PT65A   PCLKT0_0
sramt_addr[20]  output     LVCMOS33  A13               0     PT65B   PCLKC0_0
sramt_dq[0]     inout      LVCMOS33  C13               1     PT74A   GR_PCLK1_0
sramt_dq[1]     inout      LVCMOS33  C14               1     PT74B   GR_PCLK1_1
sramt_dq[2]     inout      LVCMOS33  B13               1     PT76A
sramt_dq[3]     inout      LVCMOS33  B14               1     PT76B
sramt_dq[4]     inout      LVCMOS33  A14               1     PT78A
sramt_dq[5]     inout      LVCMOS33  A15               1     PT78B
sramt_dq[6]     inout      LVCMOS33  D16               1     PT80A
sramt_dq[7]     inout      LVCMOS33  E16               1     PT80B
sramt_dq[32]    inout      LVCMOS33  B16               1     PT83A
sramt_dq[8]     inout      LVCMOS33  C16               1     PT83B
sramt_dq[9]     inout      LVCMOS33  A16               1     PT85A
sramt_dq[10]    inout      LVCMOS33  A17               1     PT85B
sramt_dq[11]    inout      LVCMOS33  B17               1     PT96A
sramt_dq[12]    inout      LVCMOS33  C17               1     PT96B
sramt_dq[13]    inout      LVCMOS33  D17               1     PT98A
sramt_dq[14]    inout      LVCMOS33  E17               1     PT98B
sramt_dq[15]    inout      LVCMOS33  C18               1     PT101A
sramt_dq[33]    inout      LVCMOS33  D18               1     PT101B
sramt_dq[16]    inout      LVCMOS33  E19               1     PT103A
sramt_dq[17]    inout      LVCMOS33  D19               1     PT103B
sramt_dq[18]    inout      LVCMOS33  C19               1     PT105A
sramt_dq[19]    inout      LVCMOS33  B19               1     PT105B
sramt_dq[20]    inout      LVCMOS33  A18               1     PT107A
sramt_dq[21]    inout      LVCMOS33  A19               1     PT107B
sramt_dq[22]    inout      LVCMOS33  A21               1     PT110A
sramt_dq[23]    inout      LVCMOS33  A22               1     PT110B
sramt_dq[34]    inout      LVCMOS33  B21               1     PT112A
sramt_dq[24]    inout      LVCMOS33  C21               1     PT112B
sramt_dq[25]    inout      LVCMOS33  D21               1     PT114A
sramt_dq[26]    inout      LVCMOS33  E21               1     PT114B
sramt_dq[27]    inout      LVCMOS33  C22               1     PT116A
sramt_dq[28]    inout      LVCMOS33  D22               1     PT116B
sramt_dq[29]    inout      LVCMOS33  A23               1     PT119A
sramt_dq[30]    inout      LVCMOS33  B23               1     PT119B
sramt_dq[31]    inout      LVCMOS33  A24               1     PT121A  URC_GPLL1T_IN
sramt_dq[35]    inout      LVCMOS33  A25               1     PT121B  URC_GPLL1C_IN
sramb_clk       output     LVCMOS33  AA1               8     PB4A    D7/IO7
sramb_ce_n      output     LVCMOS33  AB1               8     PB4B    D6/IO6
sramb_we_n      output     LVCMOS33  AC1               8     PB6A    D5/MISO2/IO5
sramb_adv       output     LVCMOS33  AD1               8     PB6B    D4/MOSI2/IO4
sramb_addr[0]   output     LVCMOS33  AA22              4     PB107A
sramb_addr[1]   output     LVCMOS33  AA23              4     PB107B
sramb_addr[2]   output     LVCMOS33  AB24              4     PB110A
sramb_addr[3]   output     LVCMOS33  AA24              4     PB110B
sramb_addr[4]   output     LVCMOS33  AB25              4     PB112A
sramb_addr[5]   output     LVCMOS33  AA25              4     PB112B
sramb_addr[6]   output     LVCMOS33  AE25              4     PB114A
sramb_addr[7]   output     LVCMOS33  AD25              4     PB114B
sramb_addr[8]   output     LVCMOS33  AF25              4     PB116A
sramb_addr[9]   output     LVCMOS33  AE26              4     PB116B
sramb_addr[10]  output     LVCMOS33  AD26              4     PB119A
sramb_addr[11]  output     LVCMOS33  AC26              4     PB119B
sramb_addr[12]  output     LVCMOS33  AB26              4     PB121A
sramb_addr[13]  output     LVCMOS33  AA26              4     PB121B
sramb_addr[14]  output     LVCMOS33  D5                0     PT9A
sramb_addr[15]  output     LVCMOS33  C5                0     PT9B
sramb_addr[16]  output     LVCMOS33  E6                0     PT11A
sramb_addr[17]  output     LVCMOS33  D6                0     PT11B
sramb_addr[18]  output     LVCMOS33  C6                0     PT13A
sramb_addr[19]  output     LVCMOS33  B6                0     PT13B
sramb_addr[20]  output     LVCMOS33  A5                0     PT15A
sramb_dq[0]     inout      LVCMOS33  C2                7     PL11A   ULC_GPLL0T_IN
sramb_dq[1]     inout      LVCMOS33  C1                7     PL11B   ULC_GPLL0C_IN
sramb_dq[2]     inout      LVCMOS33  C4                7     PL11C
sramb_dq[3]     inout      LVCMOS33  C3                7     PL11D
sramb_dq[4]     inout      LVCMOS33  D4                7     PL14A
sramb_dq[5]     inout      LVCMOS33  D3                7     PL14B
sramb_dq[6]     inout      LVCMOS33  B1                7     PL14C
sramb_dq[7]     inout      LVCMOS33  B3                7     PL14D
sramb_dq[32]    inout      LVCMOS33  A2                0     PT4A    ULC_GPLL1T_IN
sramb_dq[8]     inout      LVCMOS33  D2                7     PL17A
sramb_dq[9]     inout      LVCMOS33  E1                7     PL17B
sramb_dq[10]    inout      LVCMOS33  E3                7     PL17C
sramb_dq[11]    inout      LVCMOS33  D1                7     PL17D
sramb_dq[12]    inout      LVCMOS33  F2                7     PL20A
sramb_dq[13]    inout      LVCMOS33  F1                7     PL20B
sramb_dq[14]    inout      LVCMOS33  E4                7     PL20C
sramb_dq[15]    inout      LVCMOS33  F3                7     PL20D
sramb_dq[33]    inout      LVCMOS33  A3                0     PT4B    ULC_GPLL1C_IN
sramb_dq[16]    inout      LVCMOS33  F5                7     PL35A
sramb_dq[17]    inout      LVCMOS33  F4                7     PL35B
sramb_dq[18]    inout      LVCMOS33  H5                7     PL35C   VREF1_7
sramb_dq[19]    inout      LVCMOS33  H6                7     PL35D
sramb_dq[20]    inout      LVCMOS33  J6                7     PL38A
sramb_dq[21]    inout      LVCMOS33  K6                7     PL38B
sramb_dq[22]    inout      LVCMOS33  H4                7     PL38C
sramb_dq[23]    inout      LVCMOS33  L5                7     PL38D
sramb_dq[34]    inout      LVCMOS33  B4                0     PT6A
sramb_dq[24]    inout      LVCMOS33  K5                7     PL41A   GR_PCLK7_1
sramb_dq[25]    inout      LVCMOS33  J4                7     PL41B
sramb_dq[26]    inout      LVCMOS33  M6                7     PL41C   GR_PCLK7_0
sramb_dq[27]    inout      LVCMOS33  M4                7     PL41D
sramb_dq[28]    inout      LVCMOS33  K4                7     PL44A   PCLKT7_1
sramb_dq[29]    inout      LVCMOS33  L4                7     PL44B   PCLKC7_1
sramb_dq[30]    inout      LVCMOS33  N6                7     PL44C   PCLKT7_0
sramb_dq[31]    inout      LVCMOS33  N5                7     PL44D   PCLKC7_0
sramb_dq[35]    inout      LVCMOS33  A4                0     PT6B
==============  =========  ========  ====  ==========  ====  ======  =============
