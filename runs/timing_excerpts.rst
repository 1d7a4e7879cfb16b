=====================================================
Sign-off timing excerpts
=====================================================

1. Base revision
================

The sign-off command's timing reports of its run of commit cbaa44b on run 16
(sign-off record of run 16, section 4) give these worst paths, the path of
least slack over every path group of each report
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` in the run's folder). The
run of commit 924988a reported the same paths. Slacks are in ps, with the parasitics
extracted from the final layout, 5% OCV and the specification's clock
uncertainty. The slack check passed 36 of 36 items in that run.

=====  ======  =====  ======  ==============================================  ===============================================================
mode   corner  check  slack   start                                           end
=====  ======  =====  ======  ==============================================  ===============================================================
func   SS      setup  +24.8   ``u_pad_cipher.round[14].right_q[19]``          ``u_pad_cipher.round[15].right_q[16]``
func   SS      hold   +19.8   ``u_config.cfg_hpow[299]``                      ``u_config.cfg_hpow[2]``
func   TT      setup  +135.6  ``m_axi_wready`` (input)                        ``u_back.u_axi_master.u_write_skid.u_spare_gate`` (gate enable)
func   TT      hold   +11.3   ``u_config.cfg_hpow[299]``                      ``u_config.cfg_hpow[2]``
func   FF      setup  +186.2  ``m_axi_wready`` (input)                        ``u_back.u_axi_master.u_write_skid.u_spare_gate`` (gate enable)
func   FF      hold   +1.3    ``u_front.u_write_table.g_entry[29].line[16]``  ``u_front.u_write_table.g_entry[63].line[29]``
shift  SS      setup  +320.0  ``u_ring_node.xfer_kind``                       ``u_config.key_loaded``
shift  SS      hold   +19.8   ``u_config.cfg_hpow[299]``                      ``u_config.cfg_hpow[2]``
shift  FF      hold   +1.3    ``u_front.u_write_table.g_entry[29].line[16]``  ``u_front.u_write_table.g_entry[63].line[29]``
=====  ======  =====  ======  ==============================================  ===============================================================

The hold paths at FF are scan links (``QN`` to the next flop's ``SI``), which
the functional mode times too because ``scan_en`` is free there. The
following lines are the end of the worst setup path at SS, a pad cipher
round into the next:

::

    0.0004    1.1811 ^ u_pad_cipher.round[15].right_q[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -0.0250    1.1561   clock uncertainty
    0.0258    1.1819   clock reconvergence pessimism
   -0.0196    1.1623   library setup time
              1.1623   data required time
             -1.1375   data arrival time
              0.0248   slack (MET)

2. ECO revision
===============

The sign-off command's timing reports of its group run on ECO stage E4
(``--only electrical,frozen,goals`` at commit a9fe8ca, ECO sign-off record,
section 3) give these worst paths, read the same way over every path of
each report. The slack check itself was not in that run. Slacks are in ps.

=====  ======  =====  ======  ==============================================  ===============================================================
mode   corner  check  slack   start                                           end
=====  ======  =====  ======  ==============================================  ===============================================================
func   SS      setup  +24.8   ``u_pad_cipher.round[14].right_q[19]``          ``u_pad_cipher.round[15].right_q[16]``
func   SS      hold   +19.8   ``u_config.cfg_hpow[299]``                      ``u_config.cfg_hpow[2]``
func   TT      setup  +134.6  ``m_axi_wready`` (input)                        ``u_back.u_axi_master.u_write_skid.u_spare_gate`` (gate enable)
func   TT      hold   +11.3   ``u_config.cfg_hpow[299]``                      ``u_config.cfg_hpow[2]``
func   FF      setup  +185.9  ``m_axi_wready`` (input)                        ``u_back.u_axi_master.u_write_skid.u_spare_gate`` (gate enable)
func   FF      hold   +1.3    ``u_front.u_write_table.g_entry[29].line[16]``  ``u_front.u_write_table.g_entry[63].line[29]``
shift  SS      setup  +319.9  ``u_ring_node.xfer_kind``                       ``u_config.key_loaded``
shift  SS      hold   +19.8   ``u_config.cfg_hpow[299]``                      ``u_config.cfg_hpow[2]``
shift  FF      hold   +1.3    ``u_front.u_write_table.g_entry[29].line[16]``  ``u_front.u_write_table.g_entry[63].line[29]``
=====  ======  =====  ======  ==============================================  ===============================================================

The worst paths are the base's. The ECO's own worst path follows at SS with
+28.9 ps, from the slot register of S4 through the kill term of entry 10 to
a clock gate enable of the write table:

::

    0.3941 ^ u_front.u_request_pipe.s4_number[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
    0.4604 v u_front.u_request_pipe.s4_number[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
    0.4881 v eco_query_slot1_trunk48361/Y (BUFx12f_ASAP7_75t_SL)
    0.5280 v eco_query_slot1a48359/Y (BUFx12f_ASAP7_75t_SL)
    0.5558 v eco_entry10_differs1/Y (XOR2x2_ASAP7_75t_SL)
    0.5873 v eco_entry10_differs/Y (OR3x1_ASAP7_75t_SL)
    0.6040 ^ eco_entry10_stays/Y (AOI21x1_ASAP7_75t_SL)
    0.6278 ^ eco_entry10_keep/Y (OR2x2_ASAP7_75t_SL)
    1.0073 v u_front.u_write_table.g_entry[22].u_gate.u_icg/ENA (ICGx4_ASAP7_75t_SL)
    0.0289   slack (MET)
