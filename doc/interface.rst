=====================================
PAMPAS-MIE interface specification
=====================================

1. Ports
========

All ports except the ring's are synchronous to ``clk``. The ring ports are
synchronous to ``ring_clk``. Every port has a register at the edge.

1.1 West request channel
------------------------

The request channel is a valid/ready handshake. A transfer happens in a cycle
in which both ``w_req_valid`` and ``w_req_ready`` are high.

===================  =====  ====  ==============================================
port                 dir    bits  meaning
===================  =====  ====  ==============================================
``w_req_valid``      in     1     request present
``w_req_ready``      out    1     engine takes a request in this cycle
``w_req_write``      in     1     1 for a write, 0 for a read
``w_req_addr``       in     40    byte address; bits 5:0 are ignored
``w_req_tag``        in     8     returned with a read's response
``w_req_data``       in     512   ciphertext of a write (ignored for a read)
===================  =====  ====  ==============================================

``w_req_ready`` may fall and rise at any time and does not depend on
``w_req_valid`` in the same cycle. The requester must hold a request stable
while ``w_req_valid`` is high and ``w_req_ready`` low. Writes are posted: they
have no response. A write is visible to every read accepted after it. Tags need
not be unique, but a read's response carries only its tag.

1.2 West response channel
-------------------------

The response channel has no ready; the encryption lanes always accept.

===================  =====  ====  ==============================================
port                 dir    bits  meaning
===================  =====  ====  ==============================================
``w_rsp_valid``      out    1     one read response in this cycle
``w_rsp_tag``        out    8     the read's tag
``w_rsp_data``       out    512   the line read (zeros when fail is set)
``w_rsp_fail``       out    1     the line failed its check
===================  =====  ====  ==============================================

Every accepted read gets exactly one response, except the reads still
outstanding when a core reset ends the session. Responses return out of order.
The fail flag is set when the data or its MAC does not verify, when a counter
node on its path fails its check, when the line lies outside the protected
region, or when the memory answers with an error or too early. A read of a line
that was never written since the last session start returns zeros with the
fail flag clear.

1.3 East AXI4 master
--------------------

The east edge is an AXI4 master with 512-bit data and 40-bit addresses. Every
transfer is one beat of one line.

==================================  ======  ====  ====================================
port                                dir     bits  value or meaning
==================================  ======  ====  ====================================
``m_axi_awid``                      out     8     always 0
``m_axi_awaddr``                    out     40    line address, bits 5:0 zero
``m_axi_awlen``                     out     8     0
``m_axi_awsize``                    out     3     6 (64 bytes)
``m_axi_awburst``                   out     2     1 (INCR)
``m_axi_awlock``                    out     1     0
``m_axi_awcache``                   out     4     4'b0011
``m_axi_awprot``                    out     3     3'b000
``m_axi_awqos``                     out     4     0
``m_axi_awvalid``, ``awready``      out/in  1     handshake
``m_axi_wdata``                     out     512   line
``m_axi_wstrb``                     out     64    all ones
``m_axi_wlast``                     out     1     1
``m_axi_wvalid``, ``wready``        out/in  1     handshake
``m_axi_bid``                       in      8     expected 0
``m_axi_bresp``                     in      2     not OKAY sets ``axi_error``
``m_axi_bvalid``, ``bready``        in/out  1     handshake
``m_axi_arid``                      out     8     {0, pad-queue entry} for data,
                                                  8'h80 for metadata
``m_axi_araddr`` and the other AR                 as for AW
fields
``m_axi_arvalid``, ``arready``      out/in  1     handshake
``m_axi_rid``                       in      8     the AR's ID
``m_axi_rdata``                     in      512   line
``m_axi_rresp``                     in      2     not OKAY fails the read; it does
                                                  not set ``axi_error``, which
                                                  only BRESP sets
``m_axi_rlast``                     in      1     must be 1
``m_axi_rvalid``, ``rready``        in/out  1     handshake
==================================  ======  ====  ====================================

With four MAC lanes ``m_axi_rready`` is high at most in every second cycle.
``m_axi_bready`` is high whenever the engine is out of reset. AW and W of one
write are presented in the same cycle and may complete in different cycles.
The controller may reorder transfers across IDs and across channels. It must
return a read's data no earlier than L_min cycles after the AR handshake, and
it must be reset with ``rst_n`` (PAMPAS-MIE block specification, section
11.2).

1.4 Register ring
-----------------

===================  =====  ====  ==============================================
port                 dir    bits  meaning
===================  =====  ====  ==============================================
``ring_clk``         in     1     ring clock, 200 MHz, asynchronous to ``clk``
``ring_rst_n``       in     1     ring reset, active low
``ring_in_valid``    in     1     a frame in this cycle
``ring_in_data``     in     48    frame
``ring_out_valid``   out    1     a frame in this cycle
``ring_out_data``    out    48    frame
``ring_node_id``     in     6     this node's address (static strap)
===================  =====  ====  ==============================================

1.5 Clock, reset and scan
-------------------------

===================  =====  ====  ==============================================
port                 dir    bits  meaning
===================  =====  ====  ==============================================
``clk``              in     1     core clock, 1.2 GHz
``rst_n``            in     1     core reset, active low
``scan_en``          in     1     scan shift enable (0 in functional mode)
``scan_in``          in     16    chain inputs
``scan_out``         out    16    chain outputs
===================  =====  ====  ==============================================

2. Ring frames
==============

A frame has the following fields.

=========  ==============================================
bits       field
=========  ==============================================
47:42      destination node id
41         response flag
40         1 for a write, 0 for a read
39:32      register address
31:0       data
=========  ==============================================

A frame whose destination is ``ring_node_id`` and whose response flag is clear
is executed and sent on with the response flag set: a write takes the data
into the register and returns the frame with its data unchanged, and a read
returns the register's value in the data field. Every other frame is forwarded
unchanged. A frame sampled at a ``ring_clk`` edge is driven on
``ring_out_valid`` and ``ring_out_data`` after the next edge, so the next node
samples it two edges later. One frame is taken per cycle.

3. Ring registers
=================

The following table gives the registers. Configuration registers have no reset.
A ring reset leaves CTRL bit 0 and the configuration registers as written, and
clears CTRL bit 1, ``ring_refused`` and the record of KEY words written, so all
four KEY words must be written again before the next LOAD.
KEY and HPOW are write-only and read as 0, and LOAD reads 0. The other
configuration registers read back the bits of their fields (bits 1:0 of the
REGION_BASE and META_BASE high words, DEPTH bits 2:0, LMIN bits 5:0) and 0 in
the other bits. REGION_BASE, META_BASE, DEPTH and LMIN take effect at the next
load that the core takes, not when written. Unlisted addresses read 0 and
ignore writes. While a transfer is busy, writes to CTRL, LOAD and every address
from 0x08 to 0x25, listed or not, are ignored and set ``ring_refused``. A CTRL
write with bit 13 set clears ``ring_refused`` at once, also while a transfer
is busy, and is then otherwise ignored without setting ``ring_refused``.

=========  ================  ======  ==========================================
address    name              access  content
=========  ================  ======  ==========================================
0x00       VERSION           RO      32'h4D49_4501
0x01       CTRL              W/R     [0] enable, [1] ``base_rule`` (ECO
                                     revision only), [8] clear tree_error,
                                     [9] clear write_dropped, [10] clear
                                     range_error, [11] clear axi_error,
                                     [12] clear load_rejected, [13] clear
                                     ring_refused (at once, in the ring node);
                                     a write starts a control transfer; reads
                                     return [0] and [1]
0x02       LOAD              W       writing 1 in [0] starts a load transfer,
                                     refused unless KEY0 to KEY3 have all been
                                     written since the last load, whether the
                                     core took that load or rejected it
0x03       STATUS            RO      [0] enabled, [1] key_loaded, [2] drained,
                                     [3] sweep_busy, [4] transfer_busy,
                                     [5] status_fresh, [6] ring_refused,
                                     [8] tree_error, [9] write_dropped,
                                     [10] range_error, [11] axi_error,
                                     [12] load_rejected
0x08-0x0B  KEY               WO      pad key bits 31:0 to 127:96
0x10-0x1F  HPOW              WO      H^j low word at 0x10 + 2(j-1), high word
                                     at 0x11 + 2(j-1), j = 1 to 8
0x20-0x21  REGION_BASE       RW      region base line address, bits 31:0 and
                                     33:32
0x22-0x23  META_BASE         RW      metadata base line address, same layout
0x24       DEPTH             RW      [2:0] tree depth T, 1 to 7 (0 acts as 1)
0x25       LMIN              RW      [5:0] L_min, 0 to 48 (larger acts as 48)
=========  ================  ======  ==========================================

STATUS bits 0 to 3 and 8 to 12 are a copy of the core's status, refreshed
continuously; a change in the core shows within 12 ``ring_clk`` cycles at the
rated clocks.
``status_fresh`` clears when a transfer starts and sets once the copy has been
refreshed twice after the transfer ended, so the copy then shows the transfer's
effect. Bits 8 to 12 are sticky until cleared through CTRL. ``ring_refused`` is
a sticky bit of the ring node, set when a write is ignored because a transfer is
busy or when a LOAD is refused. ``drained`` is high when the
engine holds no request, no outstanding AXI transfer (a ring transfer does not
count) and no pending merge.

CTRL bit 1 is reserved in the base revision: it is ignored on a write and
reads 0. In the ECO revision it is ``base_rule``, which selects the ordering
rule of the block specification (section 8.2). The following table gives its
two copies.

==============  ==========================  ==========================================
copy            reset                       written
==============  ==========================  ==========================================
ring node       0 by ``ring_rst_n``         by every CTRL write that is not ignored;
                                            this copy is read back in CTRL bit 1
core            0 (ECO rule) by ``rst_n``   when the control transfer of that write
                                            starts in the core
==============  ==========================  ==========================================

The rule in force is the core's copy, which no register shows. The two copies
differ after a reset of one domain alone. After a ring reset CTRL bit 1 reads 0
while the core keeps the rule it was running, until the next CTRL write. After
a core reset the core runs the ECO rule while CTRL bit 1 still reads the last
value written. The CTRL write that enables the engine again after a core reset
carries bit 1, so from that write on the core runs what CTRL reads. A ring
master that must be sure of the rule after a ring reset writes CTRL again.

4. Sequences
============

To start, the ring master writes KEY, HPOW, REGION_BASE, META_BASE, DEPTH and
LMIN, writes LOAD, waits until STATUS shows ``status_fresh``, ``key_loaded``
and not ``sweep_busy``, then writes CTRL with enable set and waits for
``status_fresh`` and ``enabled``. Every write to CTRL or LOAD must wait until
``transfer_busy`` is clear. ``w_req_ready`` can rise only
after that. To change keys, the master writes CTRL with enable clear, waits for
``drained``, and loads again. A load while enabled or not drained is rejected and
sets ``load_rejected``. A load starts a new session: every line then reads as
never written. A session must use a new key, so every load needs the four KEY
words written again.

In the ECO revision the master changes the ordering rule during traffic by a
CTRL write with bit 1 at the new value. Because the write also rewrites the
enable and clear bits, bit 0 must carry the enable as STATUS shows it, and bits
8 to 13 must be 0 unless the master means to clear a sticky bit. The write must
wait until ``transfer_busy`` is clear, like every CTRL write, or it is ignored
and sets ``ring_refused``. Traffic need not stop. Every request accepted after
STATUS next shows ``status_fresh`` runs under the new rule, provided that
``ring_refused`` was clear before the write and is still clear then. A refused
write leaves the rule as it was. Requests accepted
before may be decided under either rule.

5. Outcomes where requests meet
===============================

The following table gives the outcome wherever requests can meet on one
address or resource.

=====================================  ==========================================
case                                   outcome
=====================================  ==========================================
write then read of one line            the read returns the write's data
read then write of one line            the read returns the older data
two writes to one line                 memory and the next read hold the later
                                       write's data
two reads of one line                  both return the same data; response order
                                       is free
sibling lines (one group), any mix     each line behaves as above; the order
                                       between lines is free
a read and a pending fill of its own   the read waits for the fill's initiator
line                                   and returns data as for the two requests
                                       in arrival order
a read and a pending fill of another   the read returns the last write to its
line of its group                      own line accepted before it; ECO rule:
                                       its AR and response may come before
                                       the initiator's; base rule: its AR is
                                       issued after the initiator is replayed
                                       (block specification, section 8.2)
a write and a pending fill of its      the write waits until every pending fill
group                                  of its group has ended or failed (both
                                       rules), up to 4 walks under the ECO rule
a request and a pending eviction of    the request waits until the walk ends
its group                              (both rules)
lines of one cache set                 any number of groups may share a set; the
                                       order between groups is free
a ring access during traffic           control transfers and ``base_rule``
                                       take effect between two ordering
                                       decisions; a load during traffic is
                                       rejected
a core reset during traffic            outstanding reads get no response; the
                                       session ends
a ring reset during traffic            no effect on requests and responses
=====================================  ==========================================
