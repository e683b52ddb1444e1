=======================
Bangassou-MAC pad list
=======================

1 Package and ring
==================

The chip sits in a 56-lead QFN with 14 leads a side. One pad serves one lead,
so every side of the ring holds 14 pads. Leads are numbered counter-clockwise
from the top of the west side, as is usual for a QFN. Every pad is a cell of
the kit's I/O library, and the ring is closed by the kit's corner and filler
cells.

The signal pads use three cell types. Inputs are ``sg13g2_IOPadIn``. Outputs
with a board load (``tx_clk``, ``tx_data``, ``tx_valid`` and ``ring_dout``) are
``sg13g2_IOPadOut30mA``, because their loads of 8 pF and 10 pF lie within that
cell's tables, and ``scan_out`` uses ``sg13g2_IOPadOut16mA``. The core supply
(VDD, VSS) comes through six pads of each kind and the I/O supply (IOVDD,
IOVSS) through four of each, one pair on every side.

Each pad is bonded on a 70 by 70 um bond pad (``bondpad_70x70``), named
``IO_BOND_`` followed by the pad's instance name, which abuts the pad's outer
edge. The tables give the centre of that bond pad in microns, in die
coordinates with the origin at the lower left corner of the 2,372 by 2,372 um
die. Bond pad centres stand 105 um from the die edge, and their pitch along a
side is 123 to 124 um. Supply is the supply domain that the bond pad belongs
to. Every signal pad drives or receives its bond pad from the I/O supply, and
core is used only for the VDD and VSS pads. Direction is seen from the chip.

The previous part's lead order is not among the project's documents, so the
order below must be checked against the board before release to package (see
the integration notes).

2 West side
===========

The west side carries the report input from the PHY. Leads run from top to
bottom.

==== ================ ================= ========== ====== ========= ======== ========
Lead Pad instance     Cell              Signal     Supply Direction Centre x Centre y
==== ================ ================= ========== ====== ========= ======== ========
1    u_pad_iovdd_west sg13g2_IOPadIOVdd IOVDD      I/O    supply      105.00 1,990.00
2    u_pad_rx_clk     sg13g2_IOPadIn    rx_clk     I/O    input       105.00 1,866.00
3    u_pad_rx_strobe  sg13g2_IOPadIn    rx_strobe  I/O    input       105.00 1,743.00
4    u_pad_rx_valid   sg13g2_IOPadIn    rx_valid   I/O    input       105.00 1,619.00
5    u_pad_rx_data7   sg13g2_IOPadIn    rx_data[7] I/O    input       105.00 1,495.00
6    u_pad_rx_data6   sg13g2_IOPadIn    rx_data[6] I/O    input       105.00 1,372.00
7    u_pad_vdd_west   sg13g2_IOPadVdd   VDD        core   supply      105.00 1,248.00
8    u_pad_rx_data5   sg13g2_IOPadIn    rx_data[5] I/O    input       105.00 1,124.00
9    u_pad_rx_data4   sg13g2_IOPadIn    rx_data[4] I/O    input       105.00 1,000.00
10   u_pad_rx_data3   sg13g2_IOPadIn    rx_data[3] I/O    input       105.00   877.00
11   u_pad_rx_data2   sg13g2_IOPadIn    rx_data[2] I/O    input       105.00   753.00
12   u_pad_rx_data1   sg13g2_IOPadIn    rx_data[1] I/O    input       105.00   629.00
13   u_pad_rx_data0   sg13g2_IOPadIn    rx_data[0] I/O    input       105.00   506.00
14   u_pad_iovss_west sg13g2_IOPadIOVss IOVSS      I/O    supply      105.00   382.00
==== ================ ================= ========== ====== ========= ======== ========

3 South side
============

The south side carries the test pads. Leads run from left to right.

==== ================= =================== =========== ====== ========= ======== ========
Lead Pad instance      Cell                Signal      Supply Direction Centre x Centre y
==== ================= =================== =========== ====== ========= ======== ========
15   u_pad_iovdd_south sg13g2_IOPadIOVdd   IOVDD       I/O    supply      382.00   105.00
16   u_pad_scan_in0    sg13g2_IOPadIn      scan_in[0]  I/O    input       506.00   105.00
17   u_pad_scan_in1    sg13g2_IOPadIn      scan_in[1]  I/O    input       629.00   105.00
18   u_pad_scan_in2    sg13g2_IOPadIn      scan_in[2]  I/O    input       753.00   105.00
19   u_pad_scan_in3    sg13g2_IOPadIn      scan_in[3]  I/O    input       877.00   105.00
20   u_pad_vdd_south   sg13g2_IOPadVdd     VDD         core   supply    1,000.00   105.00
21   u_pad_scan_en     sg13g2_IOPadIn      scan_en     I/O    input     1,124.00   105.00
22   u_pad_test_mode   sg13g2_IOPadIn      test_mode   I/O    input     1,248.00   105.00
23   u_pad_vss_south   sg13g2_IOPadVss     VSS         core   supply    1,372.00   105.00
24   u_pad_scan_out0   sg13g2_IOPadOut16mA scan_out[0] I/O    output    1,495.00   105.00
25   u_pad_scan_out1   sg13g2_IOPadOut16mA scan_out[1] I/O    output    1,619.00   105.00
26   u_pad_scan_out2   sg13g2_IOPadOut16mA scan_out[2] I/O    output    1,743.00   105.00
27   u_pad_scan_out3   sg13g2_IOPadOut16mA scan_out[3] I/O    output    1,866.00   105.00
28   u_pad_iovss_south sg13g2_IOPadIOVss   IOVSS       I/O    supply    1,990.00   105.00
==== ================= =================== =========== ====== ========= ======== ========

4 East side
===========

The east side carries the descriptor output to the PHY. Leads run from bottom
to top. The forwarded clock sits in the middle of its data pads.

==== ================ =================== ========== ====== ========= ======== ========
Lead Pad instance     Cell                Signal     Supply Direction Centre x Centre y
==== ================ =================== ========== ====== ========= ======== ========
29   u_pad_iovdd_east sg13g2_IOPadIOVdd   IOVDD      I/O    supply    2,267.00   382.00
30   u_pad_tx_data0   sg13g2_IOPadOut30mA tx_data[0] I/O    output    2,267.00   506.00
31   u_pad_tx_data1   sg13g2_IOPadOut30mA tx_data[1] I/O    output    2,267.00   629.00
32   u_pad_tx_data2   sg13g2_IOPadOut30mA tx_data[2] I/O    output    2,267.00   753.00
33   u_pad_vss_east   sg13g2_IOPadVss     VSS        core   supply    2,267.00   877.00
34   u_pad_tx_data3   sg13g2_IOPadOut30mA tx_data[3] I/O    output    2,267.00 1,000.00
35   u_pad_tx_data4   sg13g2_IOPadOut30mA tx_data[4] I/O    output    2,267.00 1,124.00
36   u_pad_tx_clk     sg13g2_IOPadOut30mA tx_clk     I/O    output    2,267.00 1,248.00
37   u_pad_tx_valid   sg13g2_IOPadOut30mA tx_valid   I/O    output    2,267.00 1,372.00
38   u_pad_vdd_east   sg13g2_IOPadVdd     VDD        core   supply    2,267.00 1,495.00
39   u_pad_tx_data5   sg13g2_IOPadOut30mA tx_data[5] I/O    output    2,267.00 1,619.00
40   u_pad_tx_data6   sg13g2_IOPadOut30mA tx_data[6] I/O    output    2,267.00 1,743.00
41   u_pad_tx_data7   sg13g2_IOPadOut30mA tx_data[7] I/O    output    2,267.00 1,866.00
42   u_pad_iovss_east sg13g2_IOPadIOVss   IOVSS      I/O    supply    2,267.00 1,990.00
==== ================ =================== ========== ====== ========= ======== ========

5 North side
============

The north side carries the core clock, the reset and the register ring at its
west end, beside the channel that brings them into the middle of the core, and
most of the core supply pads. Leads run from right to left.

==== ================= =================== ========= ====== ========= ======== ========
Lead Pad instance      Cell                Signal    Supply Direction Centre x Centre y
==== ================= =================== ========= ====== ========= ======== ========
43   u_pad_iovdd_north sg13g2_IOPadIOVdd   IOVDD     I/O    supply    1,990.00 2,267.00
44   u_pad_vdd_north0  sg13g2_IOPadVdd     VDD       core   supply    1,866.00 2,267.00
45   u_pad_vss_north0  sg13g2_IOPadVss     VSS       core   supply    1,743.00 2,267.00
46   u_pad_vdd_north1  sg13g2_IOPadVdd     VDD       core   supply    1,619.00 2,267.00
47   u_pad_vss_north1  sg13g2_IOPadVss     VSS       core   supply    1,495.00 2,267.00
48   u_pad_vdd_north2  sg13g2_IOPadVdd     VDD       core   supply    1,372.00 2,267.00
49   u_pad_vss_north2  sg13g2_IOPadVss     VSS       core   supply    1,248.00 2,267.00
50   u_pad_vss_north3  sg13g2_IOPadVss     VSS       core   supply    1,124.00 2,267.00
51   u_pad_ring_dout   sg13g2_IOPadOut30mA ring_dout I/O    output    1,000.00 2,267.00
52   u_pad_ring_din    sg13g2_IOPadIn      ring_din  I/O    input       877.00 2,267.00
53   u_pad_ring_clk    sg13g2_IOPadIn      ring_clk  I/O    input       753.00 2,267.00
54   u_pad_rst_n       sg13g2_IOPadIn      rst_n     I/O    input       629.00 2,267.00
55   u_pad_clk         sg13g2_IOPadIn      clk       I/O    input       506.00 2,267.00
56   u_pad_iovss_north sg13g2_IOPadIOVss   IOVSS     I/O    supply      382.00 2,267.00
==== ================= =================== ========= ====== ========= ======== ========

6 Totals
========

The counts per side are summarized below.

======= ======= ===== ===== ====== ====== =====
Side    Signal  VDD   VSS   IOVDD  IOVSS  Total
======= ======= ===== ===== ====== ====== =====
West    11      1     0     1      1      14
South   10      1     1     1      1      14
East    10      1     1     1      1      14
North   5       3     4     1      1      14
Total   36      6     6     4      4      56
======= ======= ===== ===== ====== ====== =====

7 Check
=======

``make pad-list-check`` reads the final GDS of the chip (``mac_chip.gds``,
with seal ring and fill) with ``scripts/pad_list_check.py`` and fails on any
difference from the tables above. It takes each pad from its instance name in
the GDS, its bond pad by name, and the signal from the label on the bond pad.
The direction comes from the pad cell's own core-side pin (``p2c`` for an
input, ``c2p`` for an output, neither for a supply pad), and the lead number
from the bond pad's place along its side. ``make pad-list-check-bad`` gives
the check a copy of this list with one changed coordinate and passes only when
the check fails on it.

The tables were checked against the GDS of the signed-off chip, written at
17:15 UTC on 22 December 2026 by the timing ECO's flow variant with seal ring
and fill. The lead order against the board is not checked by this script.
