==================================================
Run 007: hand-off timing reports, excerpt
==================================================

The tables below are taken from the hand-off reports of run 007, made by
``make handoff`` at commit f2f19fa in the clean clone of that run, from the
routed layouts, netlists and per-corner parasitics of its sign-off runs.
Each mode was timed at one corner a session, the chip flat with both lane
copies and their own parasitics, with propagated clocks and 5% derates. The
summary was written by ``scripts/timing_summary.py`` and is shortened here to
setup at the slow corner and hold at the fast one. The typical corner, both
checks, is in the full summary (``build/handoff/timing/summary.rpt``).
Groups without a path in a mode are left out. No endpoint fails. The
reports took 49 seconds with the other views.

The worst slack, total negative slack and failing endpoints of each group
are given in the next table.

========== ===== =============== ===== ================== ======== ======== ======= =========
Level      Mode  Corner          Check Group              WNS (ns) TNS (ns) Failing Endpoints
========== ===== =============== ===== ================== ======== ======== ======= =========
mac_chip   func  slow_1p08V_125C setup clk_registers      0.369    0.000    0       18246
mac_chip   func  slow_1p08V_125C setup rx_clk_registers   10.761   0.000    0       503
mac_chip   func  slow_1p08V_125C setup ring_clk_registers 41.367   0.000    0       422
mac_chip   func  slow_1p08V_125C setup receive            6.248    0.000    0       10
mac_chip   func  slow_1p08V_125C setup transmit           2.935    0.000    0       9
mac_chip   func  slow_1p08V_125C setup ring               3.416    0.000    0       3
mac_chip   func  slow_1p08V_125C setup reset              4.947    0.000    0       19
mac_chip   func  slow_1p08V_125C setup rx_clk_to_clk      3.666    0.000    0       52
mac_chip   func  slow_1p08V_125C setup clk_to_rx_clk      4.561    0.000    0       6
mac_chip   func  slow_1p08V_125C setup ring_clk_to_clk    5.894    0.000    0       45
mac_chip   func  slow_1p08V_125C setup clk_to_ring_clk    4.643    0.000    0       37
mac_chip   func  slow_1p08V_125C setup rx_clk_to_ring_clk 6.345    0.000    0       2
mac_chip   func  fast_1p32V_m40C hold  clk_registers      0.064    0.000    0       18246
mac_chip   func  fast_1p32V_m40C hold  rx_clk_registers   0.128    0.000    0       503
mac_chip   func  fast_1p32V_m40C hold  ring_clk_registers 0.126    0.000    0       422
mac_chip   func  fast_1p32V_m40C hold  receive            1.441    0.000    0       10
mac_chip   func  fast_1p32V_m40C hold  transmit           2.859    0.000    0       9
mac_chip   func  fast_1p32V_m40C hold  ring               0.584    0.000    0       3
mac_chip   func  fast_1p32V_m40C hold  scan               3.092    0.000    0       4
mac_chip   shift slow_1p08V_125C setup clk_registers      17.234   0.000    0       15074
mac_chip   shift slow_1p08V_125C setup receive            23.635   0.000    0       10
mac_chip   shift slow_1p08V_125C setup transmit           7.176    0.000    0       9
mac_chip   shift slow_1p08V_125C setup forwarded          14.903   0.000    0       1
mac_chip   shift slow_1p08V_125C setup ring               13.961   0.000    0       3
mac_chip   shift slow_1p08V_125C setup scan               4.469    0.000    0       8
mac_chip   shift fast_1p32V_m40C hold  clk_registers      0.032    0.000    0       15074
mac_chip   shift fast_1p32V_m40C hold  receive            1.283    0.000    0       10
mac_chip   shift fast_1p32V_m40C hold  transmit           22.869   0.000    0       9
mac_chip   shift fast_1p32V_m40C hold  forwarded          2.928    0.000    0       1
mac_chip   shift fast_1p32V_m40C hold  ring               1.319    0.000    0       3
mac_chip   shift fast_1p32V_m40C hold  scan               1.826    0.000    0       8
sched_lane func  slow_1p08V_125C setup clk_registers      0.533    0.000    0       3613
sched_lane func  slow_1p08V_125C setup walk               1.600    0.000    0       77
sched_lane func  slow_1p08V_125C setup report             1.242    0.000    0       28
sched_lane func  slow_1p08V_125C setup request            1.250    0.000    0       41
sched_lane func  slow_1p08V_125C setup config             0.802    0.000    0       78
sched_lane func  slow_1p08V_125C setup scan               1.426    0.000    0       4
sched_lane func  slow_1p08V_125C setup reset              0.753    0.000    0       380
sched_lane func  fast_1p32V_m40C hold  clk_registers      0.089    0.000    0       3613
sched_lane func  fast_1p32V_m40C hold  walk               0.106    0.000    0       77
sched_lane func  fast_1p32V_m40C hold  report             0.094    0.000    0       28
sched_lane func  fast_1p32V_m40C hold  request            0.117    0.000    0       41
sched_lane func  fast_1p32V_m40C hold  config             0.098    0.000    0       78
sched_lane func  fast_1p32V_m40C hold  scan               0.100    0.000    0       4
sched_lane func  fast_1p32V_m40C hold  reset              0.114    0.000    0       380
sched_lane shift slow_1p08V_125C setup clk_registers      33.260   0.000    0       3613
sched_lane shift slow_1p08V_125C setup walk               14.691   0.000    0       77
sched_lane shift slow_1p08V_125C setup report             14.333   0.000    0       28
sched_lane shift slow_1p08V_125C setup request            14.341   0.000    0       41
sched_lane shift slow_1p08V_125C setup config             13.893   0.000    0       78
sched_lane shift slow_1p08V_125C setup scan               14.517   0.000    0       4
sched_lane shift slow_1p08V_125C setup reset              13.844   0.000    0       380
sched_lane shift fast_1p32V_m40C hold  clk_registers      0.089    0.000    0       3613
sched_lane shift fast_1p32V_m40C hold  walk               0.106    0.000    0       77
sched_lane shift fast_1p32V_m40C hold  report             0.094    0.000    0       28
sched_lane shift fast_1p32V_m40C hold  request            0.117    0.000    0       41
sched_lane shift fast_1p32V_m40C hold  config             0.098    0.000    0       78
sched_lane shift fast_1p32V_m40C hold  scan               0.100    0.000    0       4
sched_lane shift fast_1p32V_m40C hold  reset              0.114    0.000    0       380
========== ===== =============== ===== ================== ======== ======== ======= =========

The worst path of each group, as start and end point, is listed below.

.. code-block:: text

    mac_chip    func   slow_1p08V_125C  setup  clk_registers           0.369  u_cfg_regs.field_address[3]$_DFF_PN0_/Q -> u_cfg_regs.response_rdata[12]$_DFF_PN0_/D
    mac_chip    func   slow_1p08V_125C  setup  rx_clk_registers       10.761  u_rx_if.u_read_pointer_sync.data_out[2]$_DFF_PN0_/Q -> u_rx_if.write_pointer[2]$_DFF_PN0_/D
    mac_chip    func   slow_1p08V_125C  setup  ring_clk_registers     41.367  u_ring_if.frame_position[3]$_DFF_PN0_/Q -> u_ring_if.held_data[3]$_DFF_PN0_/D
    mac_chip    func   slow_1p08V_125C  setup  receive                 6.248  rx_data[2] -> u_rx_if.data_sample[2]$_DFF_PN0_/D
    mac_chip    func   slow_1p08V_125C  setup  transmit                2.935  u_tx_if.tx_data[6]$_DFFE_NN0P_/Q -> tx_data[6]
    mac_chip    func   slow_1p08V_125C  setup  ring                    3.416  u_ring_if.line[50]$_DFF_PN0_/Q -> ring_dout
    mac_chip    func   slow_1p08V_125C  setup  reset                   4.947  rst_n -> u_reset_ctrl.u_rx_reset.u_output_mux/A1
    mac_chip    func   slow_1p08V_125C  setup  rx_clk_to_clk           3.666  u_rx_if.g_entry[3].value[23]$_DFF_PN0_/Q -> u_report_rx.state[0]$_DFFE_PN0P_/D
    mac_chip    func   slow_1p08V_125C  setup  clk_to_rx_clk           4.561  u_reset_ctrl.u_core_reset.release_n$_DFF_PN0_/Q -> u_reset_ctrl.u_rx_reset.release_n$_DFF_PN0_/RESET_B
    mac_chip    func   slow_1p08V_125C  setup  ring_clk_to_clk         5.894  u_reset_ctrl.u_ring_reset.stage$_DFF_PN0_/Q -> u_frame_packer.map[147]$_DFF_PN0_/SCD
    mac_chip    func   slow_1p08V_125C  setup  clk_to_ring_clk         4.643  u_cfg_regs.response_rdata[9]$_DFF_PN0_/Q -> u_ring_if.held_data[9]$_DFF_PN0_/D
    mac_chip    func   slow_1p08V_125C  setup  rx_clk_to_ring_clk      6.345  u_rx_if.data_sample[6]$_DFF_PN0_/Q -> u_ring_if.held_data[31]$_DFF_PN0_/SCD
    mac_chip    func   fast_1p32V_m40C  hold   clk_registers           0.064  u_desc_fmt.copy_index2[1]$_DFF_PN0_/Q -> u_desc_fmt.u_history_ram1.u_macro/A_ADDR[1]
    mac_chip    func   fast_1p32V_m40C  hold   rx_clk_registers        0.128  u_rx_if.u_read_pointer_sync.stage[1]$_DFF_PN0_/Q -> u_rx_if.u_read_pointer_sync.data_out[1]$_DFF_PN0_/SCD
    mac_chip    func   fast_1p32V_m40C  hold   ring_clk_registers      0.126  u_ring_if.line[12]$_DFF_PN0_/Q -> u_ring_if.core_wdata[12]$_DFF_PN0_/D
    mac_chip    func   fast_1p32V_m40C  hold   receive                 1.441  rx_valid -> u_rx_if.valid_sample$_DFF_PN1_/D
    mac_chip    func   fast_1p32V_m40C  hold   transmit                2.859  u_tx_if.tx_valid$_DFF_NN0_/Q -> tx_valid
    mac_chip    func   fast_1p32V_m40C  hold   ring                    0.584  u_ring_if.line[50]$_DFF_PN0_/Q -> ring_dout
    mac_chip    func   fast_1p32V_m40C  hold   scan                    3.092  u_poll_ctrl.g_terminal[61].silence_value[1]$_DFFE_PN0P_/Q -> scan_out[1]
    mac_chip    shift  slow_1p08V_125C  setup  clk_registers          17.234  u_tx_if.tx_phase$_DFF_PN0_/Q -> u_tx_if.tx_data[7]$_DFFE_NN0P_/D
    mac_chip    shift  slow_1p08V_125C  setup  receive                23.635  rx_data[2] -> u_rx_if.data_sample[2]$_DFF_PN0_/D
    mac_chip    shift  slow_1p08V_125C  setup  transmit                7.176  u_tx_if.tx_data[6]$_DFFE_NN0P_/Q -> tx_data[6]
    mac_chip    shift  slow_1p08V_125C  setup  forwarded              14.903  u_tx_if.tx_phase$_DFF_PN0_/Q -> tx_clk
    mac_chip    shift  slow_1p08V_125C  setup  ring                   13.961  u_ring_if.line[50]$_DFF_PN0_/Q -> ring_dout
    mac_chip    shift  slow_1p08V_125C  setup  scan                    4.469  scan_in[1] -> u_tx_if.tx_data[0]$_DFFE_NN0P_/SCD
    mac_chip    shift  fast_1p32V_m40C  hold   clk_registers           0.032  u_rx_if.write_gray[0]$_DFF_PN0_/Q -> u_rx_if.u_write_pointer_sync.stage[0]$_DFF_PN0_/D
    mac_chip    shift  fast_1p32V_m40C  hold   receive                 1.283  rx_valid -> u_rx_if.valid_sample$_DFF_PN1_/D
    mac_chip    shift  fast_1p32V_m40C  hold   transmit               22.869  u_tx_if.tx_valid$_DFF_NN0_/Q -> tx_valid
    mac_chip    shift  fast_1p32V_m40C  hold   forwarded               2.928  u_tx_if.tx_phase$_DFF_PN0_/Q -> tx_clk
    mac_chip    shift  fast_1p32V_m40C  hold   ring                    1.319  ring_din -> u_ring_if.frame_position[0]$_DFF_PN0_/D
    mac_chip    shift  fast_1p32V_m40C  hold   scan                    1.826  scan_in[3] -> u_lane1/u_inflight.g_slot[15].effective_value[9]$_DFF_P_/SCD
    sched_lane  func   slow_1p08V_125C  setup  clk_registers           0.533  verdict_address[1]$_DFF_PN0_/Q -> credit_update_data[31]$_DFF_PN0_/D
    sched_lane  func   slow_1p08V_125C  setup  walk                    1.600  walk_token_cap[10] -> token_cap_in[10]$_DFF_PN0_/D
    sched_lane  func   slow_1p08V_125C  setup  report                  1.242  rpt_ready$_DFF_PN0_/Q -> rpt_ready
    sched_lane  func   slow_1p08V_125C  setup  request                 1.250  req_step[5]$_DFF_PN0_/Q -> req_step[5]
    sched_lane  func   slow_1p08V_125C  setup  config                  0.802  cfg_rdata[30]$_DFF_PN0_/Q -> cfg_rdata[30]
    sched_lane  func   slow_1p08V_125C  setup  scan                    1.426  u_inflight.g_slot[9].effective_value[0]$_DFF_P_/Q -> scan_out[1]
    sched_lane  func   slow_1p08V_125C  setup  reset                   0.753  rst_n -> req_bytes[13]$_DFF_PN0_/RESET_B
    sched_lane  func   fast_1p32V_m40C  hold   clk_registers           0.089  u_inflight.g_slot[10].tokens_value[2]$_DFF_P_/Q -> u_inflight.g_slot[11].tokens_value[2]$_DFF_P_/SCD
    sched_lane  func   fast_1p32V_m40C  hold   walk                    0.106  walk_deficit_cap[3] -> deficit_cap_in[3]$_DFF_PN0_/D
    sched_lane  func   fast_1p32V_m40C  hold   report                  0.094  rpt_queue[0] -> report_queue[0]$_DFF_PN0_/D
    sched_lane  func   fast_1p32V_m40C  hold   request                 0.117  vrd_bytes[11] -> placed_in[11]$_DFF_PN0_/D
    sched_lane  func   fast_1p32V_m40C  hold   config                  0.098  cfg_index[6] -> access_index[6]$_DFF_PN0_/D
    sched_lane  func   fast_1p32V_m40C  hold   scan                    0.100  scan_in[1] -> u_inflight.g_slot[15].effective_value[9]$_DFF_P_/SCD
    sched_lane  func   fast_1p32V_m40C  hold   reset                   0.114  rst_n -> deficit_cap_in[1]$_DFF_PN0_/RESET_B
    sched_lane  shift  slow_1p08V_125C  setup  clk_registers          33.260  verdict_address[1]$_DFF_PN0_/Q -> credit_update_data[31]$_DFF_PN0_/D
    sched_lane  shift  slow_1p08V_125C  setup  walk                   14.691  walk_token_cap[10] -> token_cap_in[10]$_DFF_PN0_/D
    sched_lane  shift  slow_1p08V_125C  setup  report                 14.333  rpt_ready$_DFF_PN0_/Q -> rpt_ready
    sched_lane  shift  slow_1p08V_125C  setup  request                14.341  req_step[5]$_DFF_PN0_/Q -> req_step[5]
    sched_lane  shift  slow_1p08V_125C  setup  config                 13.893  cfg_rdata[30]$_DFF_PN0_/Q -> cfg_rdata[30]
    sched_lane  shift  slow_1p08V_125C  setup  scan                   14.517  u_inflight.g_slot[9].effective_value[0]$_DFF_P_/Q -> scan_out[1]
    sched_lane  shift  slow_1p08V_125C  setup  reset                  13.844  rst_n -> req_bytes[13]$_DFF_PN0_/RESET_B
    sched_lane  shift  fast_1p32V_m40C  hold   clk_registers           0.089  u_inflight.g_slot[10].tokens_value[2]$_DFF_P_/Q -> u_inflight.g_slot[11].tokens_value[2]$_DFF_P_/SCD
    sched_lane  shift  fast_1p32V_m40C  hold   walk                    0.106  walk_deficit_cap[3] -> deficit_cap_in[3]$_DFF_PN0_/D
    sched_lane  shift  fast_1p32V_m40C  hold   report                  0.094  rpt_queue[0] -> report_queue[0]$_DFF_PN0_/D
    sched_lane  shift  fast_1p32V_m40C  hold   request                 0.117  vrd_bytes[11] -> placed_in[11]$_DFF_PN0_/D
    sched_lane  shift  fast_1p32V_m40C  hold   config                  0.098  cfg_index[6] -> access_index[6]$_DFF_PN0_/D
    sched_lane  shift  fast_1p32V_m40C  hold   scan                    0.100  scan_in[1] -> u_inflight.g_slot[15].effective_value[9]$_DFF_P_/SCD
    sched_lane  shift  fast_1p32V_m40C  hold   reset                   0.114  rst_n -> deficit_cap_in[1]$_DFF_PN0_/RESET_B

The reports agree with the sign-off runs of run 007 within 5 ps. At the chip
they give setup +0.369 ns (func, slow) and hold +0.064 ns (func, fast) as the
sign-off does, and hold +0.032 ns against +0.031 ns (shift, fast). The lane's
hold at the fast corner reads +0.089 ns here against +0.085 ns in its
sign-off run, a difference whose cause was not traced. Crosstalk was not
analysed.
