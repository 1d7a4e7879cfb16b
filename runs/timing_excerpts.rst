=====================================================
Sign-off timing excerpts
=====================================================

1. Base revision
================

The sign-off command's timing reports of its run of commit 924988a on run 16
(sign-off record of run 16, section 2) give these worst paths, read from the
first path of each report (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt`` in the run's folder). Slacks are in ps, with the parasitics
extracted from the final layout, 5% OCV and the specification's clock
uncertainty. The slack check passed 36 of 36 items in that run.

=====  ======  =====  ======  ==============================================  ==============================================
mode   corner  check  slack   start                                           end
=====  ======  =====  ======  ==============================================  ==============================================
func   SS      setup  +63.3   ``rst_n`` (input, max delay 833 ps)             ``u_core_reset.reset_stage1_q``
func   SS      hold   +19.8   ``u_config.cfg_hpow[299]``                      ``u_config.cfg_hpow[2]``
func   TT      setup  +169.1  ``rst_n``                                       ``u_core_reset.reset_stage1_q``
func   TT      hold   +11.3   ``u_config.cfg_hpow[299]``                      ``u_config.cfg_hpow[2]``
func   FF      setup  +224.5  ``rst_n``                                       ``u_core_reset.reset_stage1_q``
func   FF      hold   +1.3    ``u_front.u_write_table.g_entry[29].line[16]``  ``u_front.u_write_table.g_entry[63].line[29]``
shift  SS      setup  +320.0  ``u_ring_node.xfer_kind``                       ``u_config.key_loaded``
shift  SS      hold   +19.8   ``u_config.cfg_hpow[299]``                      ``u_config.cfg_hpow[2]``
shift  FF      hold   +1.3    ``u_front.u_write_table.g_entry[29].line[16]``  ``u_front.u_write_table.g_entry[63].line[29]``
=====  ======  =====  ======  ==============================================  ==============================================

The hold paths at FF are scan links (``QN`` to the next flop's ``SI``), which
the functional mode times too because ``scan_en`` is free there. The
following lines are the end of the worst setup report at SS:

::

    0.7359   data arrival time
    0.8330    0.8330   max_delay
   -0.0339    0.7991   library setup time
              0.7991   data required time
              0.0633   slack (MET)

2. ECO revision
===============

The ECO revision has no sign-off timing run yet (ECO layout record).
