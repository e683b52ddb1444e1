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

The previous part's lead order is not among the project's documents, so the
order below must be checked against the board before tape-out (see the
integration notes).

2 West side
===========

The west side carries the report input from the PHY. Leads run from top to
bottom.

==== ================ ================= ========== ======
Lead Pad instance     Cell              Signal     Supply
==== ================ ================= ========== ======
1    u_pad_iovdd_west sg13g2_IOPadIOVdd IOVDD      I/O
2    u_pad_rx_clk     sg13g2_IOPadIn    rx_clk     I/O
3    u_pad_rx_strobe  sg13g2_IOPadIn    rx_strobe  I/O
4    u_pad_rx_valid   sg13g2_IOPadIn    rx_valid   I/O
5    u_pad_rx_data7   sg13g2_IOPadIn    rx_data[7] I/O
6    u_pad_rx_data6   sg13g2_IOPadIn    rx_data[6] I/O
7    u_pad_vdd_west   sg13g2_IOPadVdd   VDD        core
8    u_pad_rx_data5   sg13g2_IOPadIn    rx_data[5] I/O
9    u_pad_rx_data4   sg13g2_IOPadIn    rx_data[4] I/O
10   u_pad_rx_data3   sg13g2_IOPadIn    rx_data[3] I/O
11   u_pad_rx_data2   sg13g2_IOPadIn    rx_data[2] I/O
12   u_pad_rx_data1   sg13g2_IOPadIn    rx_data[1] I/O
13   u_pad_rx_data0   sg13g2_IOPadIn    rx_data[0] I/O
14   u_pad_iovss_west sg13g2_IOPadIOVss IOVSS      I/O
==== ================ ================= ========== ======

3 South side
============

The south side carries the test pads. Leads run from left to right.

==== ================= =================== =========== ======
Lead Pad instance      Cell                Signal      Supply
==== ================= =================== =========== ======
15   u_pad_iovdd_south sg13g2_IOPadIOVdd   IOVDD       I/O
16   u_pad_scan_in0    sg13g2_IOPadIn      scan_in[0]  I/O
17   u_pad_scan_in1    sg13g2_IOPadIn      scan_in[1]  I/O
18   u_pad_scan_in2    sg13g2_IOPadIn      scan_in[2]  I/O
19   u_pad_scan_in3    sg13g2_IOPadIn      scan_in[3]  I/O
20   u_pad_vdd_south   sg13g2_IOPadVdd     VDD         core
21   u_pad_scan_en     sg13g2_IOPadIn      scan_en     I/O
22   u_pad_test_mode   sg13g2_IOPadIn      test_mode   I/O
23   u_pad_vss_south   sg13g2_IOPadVss     VSS         core
24   u_pad_scan_out0   sg13g2_IOPadOut16mA scan_out[0] I/O
25   u_pad_scan_out1   sg13g2_IOPadOut16mA scan_out[1] I/O
26   u_pad_scan_out2   sg13g2_IOPadOut16mA scan_out[2] I/O
27   u_pad_scan_out3   sg13g2_IOPadOut16mA scan_out[3] I/O
28   u_pad_iovss_south sg13g2_IOPadIOVss   IOVSS       I/O
==== ================= =================== =========== ======

4 East side
===========

The east side carries the descriptor output to the PHY. Leads run from bottom
to top. The forwarded clock sits in the middle of its data pads.

==== ================ =================== ========== ======
Lead Pad instance     Cell                Signal     Supply
==== ================ =================== ========== ======
29   u_pad_iovdd_east sg13g2_IOPadIOVdd   IOVDD      I/O
30   u_pad_tx_data0   sg13g2_IOPadOut30mA tx_data[0] I/O
31   u_pad_tx_data1   sg13g2_IOPadOut30mA tx_data[1] I/O
32   u_pad_tx_data2   sg13g2_IOPadOut30mA tx_data[2] I/O
33   u_pad_vss_east   sg13g2_IOPadVss     VSS        core
34   u_pad_tx_data3   sg13g2_IOPadOut30mA tx_data[3] I/O
35   u_pad_tx_data4   sg13g2_IOPadOut30mA tx_data[4] I/O
36   u_pad_tx_clk     sg13g2_IOPadOut30mA tx_clk     I/O
37   u_pad_tx_valid   sg13g2_IOPadOut30mA tx_valid   I/O
38   u_pad_vdd_east   sg13g2_IOPadVdd     VDD        core
39   u_pad_tx_data5   sg13g2_IOPadOut30mA tx_data[5] I/O
40   u_pad_tx_data6   sg13g2_IOPadOut30mA tx_data[6] I/O
41   u_pad_tx_data7   sg13g2_IOPadOut30mA tx_data[7] I/O
42   u_pad_iovss_east sg13g2_IOPadIOVss   IOVSS      I/O
==== ================ =================== ========== ======

5 North side
============

The north side carries the core clock, the reset and the register ring at its
west end, beside the channel that brings them into the middle of the core, and
most of the core supply pads. Leads run from right to left.

==== ================= =================== ========= ======
Lead Pad instance      Cell                Signal    Supply
==== ================= =================== ========= ======
43   u_pad_iovdd_north sg13g2_IOPadIOVdd   IOVDD     I/O
44   u_pad_vdd_north0  sg13g2_IOPadVdd     VDD       core
45   u_pad_vss_north0  sg13g2_IOPadVss     VSS       core
46   u_pad_vdd_north1  sg13g2_IOPadVdd     VDD       core
47   u_pad_vss_north1  sg13g2_IOPadVss     VSS       core
48   u_pad_vdd_north2  sg13g2_IOPadVdd     VDD       core
49   u_pad_vss_north2  sg13g2_IOPadVss     VSS       core
50   u_pad_vss_north3  sg13g2_IOPadVss     VSS       core
51   u_pad_ring_dout   sg13g2_IOPadOut30mA ring_dout I/O
52   u_pad_ring_din    sg13g2_IOPadIn      ring_din  I/O
53   u_pad_ring_clk    sg13g2_IOPadIn      ring_clk  I/O
54   u_pad_rst_n       sg13g2_IOPadIn      rst_n     I/O
55   u_pad_clk         sg13g2_IOPadIn      clk       I/O
56   u_pad_iovss_north sg13g2_IOPadIOVss   IOVSS     I/O
==== ================= =================== ========= ======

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
