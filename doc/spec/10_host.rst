10 Ethernet host port and register file
---------------------------------------

The host port ``eth_host`` connects the card to the host over gigabit Ethernet through an RGMII PHY. It runs 1000BASE-T full duplex only. It answers ARP requests for the card's IPv4 address, carries register requests and their responses over UDP, and sends record frames and clip frames to the host binding. The register file ``fdf_regfile`` lives in the pix domain next to it and serves the register requests. The formats on the wire are those of the interface specification, sections 3 to 6.

The port spans five clock domains. Its blocks and their clocks are listed in the next table.

=======================  ==================  ==================================================
Block                    Clock               Function
=======================  ==================  ==================================================
``eth_rgmii_rx``         eth_rx              DELAYG and IDDRX1F cells, a byte per eth_rx cycle
``eth_mac_rx``           eth_rx              preamble and SFD, FCS check, length check
``eth_rx_parse``         eth_rx              ARP and UDP request checks, request buffer writes
``eth_reg_request``      eth_rx, pix,        request buffer, executor on the register bus,
                         eth_tx              response buffer, host binding
``eth_record_queue``     pix, eth_tx         record staging and numbering, 256-record queue
``eth_range_store``      pix                 pending uninspected ranges
``eth_clip_fifo``        mem, eth_tx         clip frame FIFO of 1,024 words
``eth_block_ram``        two clocks          1,024-word DP16KD with output register
``eth_tx_frame``         eth_tx              transmit order, frame headers, payload fetch
``eth_mac_tx``           eth_tx              preamble, padding, FCS, inter-frame gap
``eth_rgmii_tx``         eth_tx, eth_txc     ODDRX1F cells and the forwarded TXC
``fdf_regfile``          pix                 registers, shadow and live copies, counters
=======================  ==================  ==================================================

``eth_host`` holds the DDR cells and ``eth_core``, which holds everything else. ``eth_core`` is timed out of context on its own, because the DDR cells must sit in I/O tiles.

10.1 Ports
~~~~~~~~~~

The ports of ``eth_host`` are listed in the next table. The pix-side ports are sampled and driven on ``pix_clk``, and the clip ports on ``mem_clk``.

==========================  ======  ======  ==================================================================
Port                        Dir     Width   Function
==========================  ======  ======  ==================================================================
eth_tx_clk                  in      1       125 MHz transmit clock
eth_txc_clk                 in      1       copy of eth_tx_clk 90 degrees later, drives RGMII TXC
eth_rx_clk                  in      1       RGMII RXC from the PHY
pix_clk, mem_clk            in      1       pix and mem clocks
eth_tx_rst, eth_rx_rst      in      1       domain resets, active high
pix_rst, mem_rst            in      1       domain resets, active high
por_pix_rst                 in      1       power-on reset, released on pix_clk
\*_quiesce_req              in      1       close request for eth_tx, eth_rx, pix or mem, from the ref domain
\*_quiesce_ack              out     1       crossings of that domain closed and flushed
rgmii_rx_ctl, rgmii_rxd     in      1, 4    RGMII receive pins
rgmii_txc                   out     1       RGMII transmit clock
rgmii_tx_ctl, rgmii_txd     out     1, 4    RGMII transmit pins
mdc                         out     1       held low
mdio                        inout   1       released (high impedance)
phy_reset_n                 out     1       PHY reset, low after power-on
line_pulse                  in      1       one pix cycle per line processed
rec_valid                   in      1       defect record offered
rec_ready                   out     1       record taken when both are high, low while a
                                            record must wait for room (10.6)
rec_data                    in      256     record, byte 0 in bits 255:248
rec_line                    in      32      swath line the record belongs to
rec_kept                    out     1       the record taken in the previous cycle was accepted
rec_sequence                out     32      its record sequence number, valid with rec_kept
range_valid                 in      1       uninspected range offered by the aligner
range_ready                 out     1       range taken when both are high
range_first, range_last     in      32      first and last uninspected swath line
range_swath                 in      16      swath number
range_cause                 in      8       cause bits of interface section 4.4
bus_strobe, bus_write       out     1       register bus access and its direction
bus_address                 out     16      register word address
bus_write_data              out     32      write data
bus_done                    in      1       access complete
bus_hit, bus_read_data      in      1, 32   address is a register, read data, valid with bus_done
mac_address                 in      48      MAC_HIGH and MAC_LOW
ip_address                  in      32      IP_ADDRESS
request_release             out     1       response of a request handed to eth_tx
count_event                 out     5       counter events of the port (section 10.9)
clip_valid                  in      1       clip word offered
clip_ready                  out     1       clip word taken when both are high
clip_data                   in      32      clip word, bits 31:24 sent first
clip_last                   in      1       last word of a clip frame
==========================  ======  ======  ==================================================================

The ports of ``fdf_regfile`` are listed in the next table. All of them are in the pix domain except ``status``, whose bits are synchronized inside with two flip-flops.

==================  =====  =====  ==========================================================
Port                Dir    Width  Function
==================  =====  =====  ==========================================================
pix_clk             in     1      pix clock
por_pix_rst         in     1      power-on reset, the only reset of the register file
bus_strobe          in     1      one cycle per access
bus_write           in     1      write when high
bus_address         in     16     word address
bus_write_data      in     32     write data
bus_done            out    1      one cycle, the access is complete
bus_hit             out    1      the address is a register, valid with bus_done
bus_read_data       out    32     read data, valid with bus_done
request_release     in     1      releases reset requests written to CONTROL
swath_start_pulse   in     1      copies every shadow register to its live copy
status              in     4      STATUS bits 3:0 (bits 5:4 are formed inside, 10.8.1)
swath_number        in     16     SWATH bits 31:16
count_event         in     64     one increment of counter n (address 0x200 + n) per cycle
control_inspect     out    1      CONTROL bit 0
control_clips       out    1      CONTROL bit 1
reset_request       out    6      CONTROL bits 13:8 (rx_a, rx_b, pix, mem, eth_tx, eth_rx)
mac_address         out    48     card MAC address
ip_address          out    32     card IPv4 address
config_live         out    1,952  live copies of the double-buffered registers (10.8.2)
==================  =====  =====  ==========================================================

10.2 PHY interface
~~~~~~~~~~~~~~~~~~

The RGMII cells follow the pairing of the ECP5 generic DDR cells. On receive, IDDRX1F output Q0 is the sample of the rising RXC edge and Q1 that of the falling edge after it, so bits 3:0 of a byte come from Q0 and bits 7:4 from Q1. RX_DV is Q0 of the control cell, and RX_ER is the exclusive OR of its Q0 and Q1. On transmit, ODDRX1F sends D0 after the rising edge of its clock and D1 after the falling edge, so D0 carries bits 3:0 and D1 bits 7:4. TX_CTL carries TX_EN on both edges, because TX_ER is never driven.

The clock to data relation at the pins is set as follows, with the figures assumed and budgeted in the clock and reset plan (sections 1.6 and 1.7):

* Receive: the PHY runs in RGMII-ID mode with its internal RX clock delay on, so RXC is centered in the data eye at the FPGA pins. RXC enters on PCLKT2_0 and clocks the IDDRX1F cells through the primary clock network. Each of RXD and RX_CTL passes a DELAYG in SCLK_CENTERED mode before its IDDRX1F, which delays the data by about the clock insertion delay and keeps the sample centered in the bit.
* Transmit: TXC is driven by an ODDRX1F clocked by eth_txc_clk (D0 = 1, D1 = 0), so TXC edges come 2 ns after the data edges. The PHY's internal TX delay must be off.
* MDIO is not used. The PHY must therefore be set by its strap pins to RGMII-ID receive, no transmit delay, and 1000BASE-T full duplex.

``phy_reset_n`` is held low for 2,097,152 eth_tx cycles (16.8 ms) after the power-on reset and then stays high. No other reset asserts it. RXC does not run while the PHY is in reset, so the eth_rx reset must be held until it does.

10.3 Receive
~~~~~~~~~~~~

The MAC receiver starts a frame when RX_DV rises. Any number of 0x55 bytes, including none, may precede the SFD byte 0xD5. Any other byte before the SFD, or RX_ER on any byte up to and including the SFD, discards the frame silently. This holds for RX_ER on the first byte of the preamble too. The frame is every byte after the SFD while RX_DV is high. It is good when its FCS is correct, when it has at least 64 bytes including the FCS, and when RX_ER was not seen. The verdict is given one eth_rx cycle after RX_DV falls. A frame that reached the SFD and is not good counts one frame error. There is no maximum length, and bytes after byte 305 are not looked at.

A good frame is accepted as an ARP request when all of the following hold. Positions are byte offsets from the first byte of the destination MAC address.

==========  =================================================================
Bytes       Condition
==========  =================================================================
0-5         the card MAC address or FF:FF:FF:FF:FF:FF
12-13       0x0806
14-21       0x0001, 0x0800, 0x06, 0x04, 0x0001 (a request)
38-41       the card IPv4 address
==========  =================================================================

The reply goes to the sender hardware and protocol addresses of the request (bytes 22 to 31). It is sent from the card addresses against which eth_rx accepted the request, which are held with it. One ARP request is held at a time, and another that arrives before the reply is sent is dropped without a count.

A good frame is a register request candidate when all of the conditions in the next table hold.

==========  =================================================================
Bytes       Condition
==========  =================================================================
0-5         the card MAC address
12-13       0x0800
14          0x45 (IPv4, no options)
20-21       MF clear and fragment offset zero (DF and the reserved bit ignored)
23          17 (UDP)
14-33       header checksum correct
30-33       the card IPv4 address
36-37       17988
==========  =================================================================

A candidate is accepted only if its lengths agree, its op is known and the request buffer is free. The lengths agree when the frame without its FCS has at least 14 plus the IPv4 total length bytes, the IPv4 total length is the UDP length plus 20, and the UDP length is at least 16. The op (byte 42) must be 1 or 2. The request buffer is claimed when byte 42 arrives and is free from the time pix has carried out the previous request. A candidate that fails any of these is discarded and counts one discarded request. Frames that are not candidates are dropped without a count. The UDP checksum is not checked, because the FCS covers the same bytes.

The card MAC and IPv4 addresses used by the receiver are copied from the register file while RX_DV is low, so they never change inside a frame. The receiver's copy is not cleared by an eth_rx reset, so a frame whose first preamble byte arrives on the first RXC edge after the reset is checked against the current addresses. The copy starts at zero after power-on and is filled a few cycles after the eth_rx reset is first released, long before the PHY delivers a frame.

10.4 Register requests
~~~~~~~~~~~~~~~~~~~~~~

An accepted request is handed to pix with its header (source MAC, source IPv4 address, UDP source port, op, count, sequence) and up to 32 entries of two 32-bit words. The port holds one request and one response at a time. pix starts a request only when the response to the previous one has been sent, so responses leave in request order.

The status of a request is decided before any entry is carried out, as the next table gives.

======  ===============================================================================
Status  Condition
======  ===============================================================================
2       count is 0 or above 32, or the UDP length is not 16 plus 8 times the count
1       status 2 does not apply, and an entry's address (bytes 8n+8, 8n+9) is not a
        register of section 10.8
0       otherwise
======  ===============================================================================

With status 0 the entries are carried out in order on the register bus. A read returns the register's value in the entry's data word. A write echoes the written data. Bytes 8n+10 and 8n+11 of an entry are ignored. With status 1 no entry is carried out and every entry is echoed as received. With status 2 no entry is carried out and the response carries the request header only. The frame header count is then 0, while byte 1 of the echoed request header keeps the count as received.

The response is a UDP datagram from port 17988 to the source MAC address, IPv4 address and UDP port of the request. It carries the frame header of interface section 3.2 with stream 1 and the request's sequence number, then the request header with op ORed with 0x80 and the status in byte 2, then the entries. It is sent from the card's current MAC and IPv4 addresses, so the response to a write of MAC_HIGH, MAC_LOW or IP_ADDRESS already carries the new value. The executor therefore hands these addresses to eth_tx with the response, as read when the request has been carried out, because the copy of section 10.11 can be two frames behind while frames leave back to back.

A write request (op 2) that ends with status 0 sets the host binding to its source MAC address, IPv4 address and UDP port. The binding lives in the pix domain, is reset by power-on only and is copied into eth_tx between frames.

A write to CONTROL bits 13:8 arms the reset requests. They are released by ``request_release``, one pix cycle after the response to that request has been handed to eth_tx, and ``reset_request`` then stays high for 16 pix cycles so that the reset sequencer sees it on the 25 MHz ref clock. A response handed to eth_tx is always sent before eth_tx acknowledges a close (section 10.11), so the response to a reset request is never lost.

An entry takes at most 17 pix cycles, so a request of 32 entries is carried out in under 600 pix cycles.

10.5 Transmit
~~~~~~~~~~~~~

The transmitter picks the next frame when the previous one has left, in the order ARP reply, register response, record frame, clip frame. A record frame is picked only when a host binding exists in eth_tx. While eth_tx has a quiesce request, only register responses are picked.

Every frame has a preamble of seven 0x55 bytes and the SFD 0xD5, is padded with zero bytes to 60 bytes before its FCS, and is followed by at least 12 idle byte times. The IPv4 header of a card frame has version 4, header length 5, type of service 0, identification 0, DF set, fragment offset 0, TTL 64, protocol 17 and a correct checksum. The UDP source port is 17988 and the UDP checksum is 0.

The frames and their lengths without preamble and FCS are listed in the next table.

=================  ===================================  ================================
Frame              Destination                          Length in bytes
=================  ===================================  ================================
ARP reply          ARP sender of the request            42, padded to 60
register response  source of the request                58 + 8 x entries, 58 padded to 60
record frame       host binding                         50 + 32 x records, 1 to 32 records
clip frame         host binding                         1,090
=================  ===================================  ================================

The record frames and the clip frames each have a frame sequence number, which starts at zero after power-on and counts every frame sent in that stream. An eth_tx reset does not clear it, so a frame cut by the reset shows as a gap.

10.6 Records
~~~~~~~~~~~~

A defect record has room in the staging when one of the two staging slots is free and no gathered drop extent (10.7) is waiting for the dropped-range register. ``rec_ready`` is low while ``pix_rst`` is high, and also while all of the following hold, so that the record builder waits with its record:

* a host binding exists,
* the record crossing is open at its pix side,
* the staging has no room,
* the record offered is not a lost record (type 0x04, section 8.6).

The record crossing is closed at its pix side from the time eth_tx raises its close flag for a reset or a quiesce until both sides have opened again (10.11), which the pix side sees within four pix cycles of the flag. Without a binding nothing leaves the queue, and while eth_tx is closed nothing drains it, so a record that waited then would hold the stitch for as long as the binding or the reset takes. A record is dropped in those cases instead, as is every lost record. With a binding and eth_tx open, eth_tx releases queue space at the end of every record frame, and the transmit order of 10.5 puts a record frame behind at most the frame on the wire, an ARP reply and a register response while the host sends no more requests. ``rec_ready`` then stays low for at most 1,114 + 84 + 338 + 1,098 = 2,634 byte times, or 1,580 pix cycles.

A record taken is accepted when a host binding exists, the staging has room and it is not a lost record. An accepted record gets the next record sequence number, which is written into bytes 4 to 7 of the record and shown on ``rec_sequence`` with ``rec_kept`` in the next cycle. Every other record taken is dropped: a lost record, a record before the first accepted write, and a record that finds no room while eth_tx is closed. It counts one dropped record, gets no sequence number, and its line extent goes into the gathering range. The line extent of a record is given in the next table.

==========  ====================================================================
Bound       Value
==========  ====================================================================
first       swath (bytes 8-9) and top line (bytes 24-27)
last        swath and top + height - 1, where height is bytes 22-23. A height of
            0 gives the top line, and a saturated height of 65,535 gives
            ``rec_line`` instead.
==========  ====================================================================

The staging holds two defect records, one range from the range store and the dropped range. Up to three items enter in one cycle, and they are numbered in the order range store, dropped range, defect record. The range store's lowest slot enters whenever its register is free. Staged items go into the record queue in the order of their sequence numbers, one 64-bit word per pix cycle and five pix cycles per item when the queue has room. Defect and range records share one sequence, which starts at zero after power-on.

The record queue holds 256 records. A record frame holds up to 32 records. Records are sent when 32 are waiting, and at every fourth ``line_pulse`` the port marks the records accepted so far. Marked records go out at once, in a shorter frame if need be, so a record waits at most four lines for its frame while the link is free. Queue space is released when the frame's FCS has been sent.

Range records can enter the queue before a host binding exists, and they wait there. Defect records are dropped until the first accepted write. The simulation reports a defect record dropped while a binding exists and the crossing is open.

10.7 Uninspected ranges
~~~~~~~~~~~~~~~~~~~~~~~

Uninspected ranges come from two sources. The aligner port offers ranges of one swath each, which the range store holds until they enter the staging. Dropped records are merged into a single gathering range in the record queue, with cause 0x10, from the smallest first key to the largest last key. A key is the swath number above the 32-bit swath line.

The gathering range is moved into the dropped-range register of the staging, and numbered, in the first cycle in which that register is free. A dropped record reaches the gathering range one cycle after it was taken. Because a record is accepted only when no gathered extent is left waiting (10.6), the cause 0x10 range that covers a dropped record always has a lower sequence number than the next accepted defect record. While the dropped-range register waits for queue space, further drops gather behind it, and a defect record that arrives then waits, or is dropped into the gathering range when no binding exists or eth_tx is closed. The gathering range leaves as one record. When it runs across a swath start, bytes 10 and 11 carry the swath of its last line (interface specification, section 4.4).

The range store keeps aligner ranges in four slots that cannot overflow. ``range_ready`` is high while the store is idle and ``pix_rst`` is low. Each range taken occupies the store for eight pix cycles, and it is placed by the rules below, in order:

1. It merges into the lowest slot with the same cause byte whose range overlaps it or ends on the line before it or starts on the line after it. The slot grows to the smallest first and largest last key.
2. Otherwise it is loaded into the lowest free slot.
3. Otherwise slot 3 is widened to cover it, and the cause bytes are ORed. This counts one widened range.

The store offers its lowest valid slot to the staging. A slot whose keys lie in one swath leaves as one record. A slot widened across swaths leaves as one record per swath, the first from its first line to 0xFFFFFFFF, any middle swath from 0 to 0xFFFFFFFF, and the last from 0 to its last line. Every record from the store therefore carries the same swath in bytes 8 and 9 and in bytes 10 and 11.

The range port carries one swath number. A range from the record builder that runs across a swath start, such as the cause 5 range after a pix reset, must be offered as one range per swath.

10.8 Register file
~~~~~~~~~~~~~~~~~~

10.8.1 Bus
^^^^^^^^^^

An access is one cycle of ``bus_strobe``. A write takes effect at the end of the strobe cycle. ``bus_done`` comes one cycle after the strobe, or three cycles after it for a used counter address. A counter access during the first scanner pass after power-on is held until that pass ends (10.8.3). The register map of interface section 6 is implemented as follows:

* ID, VERSION, STATUS and SWATH are read only. A write to them is accepted and ignored.
* CONTROL keeps bits 1:0. Bits 13:8 are the reset requests of section 10.4 and read as zero.
* STATUS bits 3:0 come from the ``status`` port. Bit 4 is set by a write to any double-buffered register and cleared by ``swath_start_pulse``, and a write in the pulse cycle leaves it set. Bit 5 is set by the first write access on the bus after power-on. Only a write request that ends with status 0 makes write accesses, and the same request sets the host binding, so bit 5 follows the binding exactly as long as the top level passes every write strobe to the register file.
* Bits that a register does not have read as zero and ignore writes.
* A read of a double-buffered register returns its shadow copy.
* In 0x120 to 0x13F, an address whose word of FEATURE_MASK is zero is unused.
* In 0x200 to 0x23F, an address whose bit of COUNTER_USED is zero is unused. Its ``count_event`` bit is ignored.
* Every unused address answers ``bus_hit`` low, so a request that names it gets status 1.

The reset values, FEATURE_MASK and COUNTER_USED default to the register map of the interface specification, sections 6.2 to 6.4.

The register file is reset by power-on only. A pix reset leaves every register, shadow and live copy and counter as it was.

10.8.2 Double-buffered registers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A write to a double-buffered register goes to its shadow copy. Every ``swath_start_pulse`` copies all shadow copies to the live copies in one cycle. The top level gives the pulse in the first cycle of a swath start line that opens a register set in the stripes (section 7.8), and counts line slots for this as the stripes do. A write in the same cycle as the pulse reaches the shadow copy only, and takes effect at the next pulse. The live copies leave on ``config_live``, 32 bits per register, as the next table gives.

=========  =====================  ============  ======================================
Index k    Register               Address       Writable bits
=========  =====================  ============  ======================================
0-24       FILTER_WEIGHT[0-24]    0x100-0x118   7:0
25         FILTER_SHIFT           0x119         3:0
26         CANDIDATE_THRESHOLD    0x11A         9:0
27-58      feature parameters     0x120-0x13F   set by parameter FEATURE_MASK
59         CLIP_RATE              0x150         15:0
60         CLIP_DEPTH             0x151         5:0
=========  =====================  ============  ======================================

Register k occupies ``config_live[32k+31:32k]``. The reset values are parameters of ``fdf_regfile`` (WEIGHT_RESET, SHIFT_RESET, THRESHOLD_RESET, FEATURE_RESET, CLIP_RATE_RESET, CLIP_DEPTH_RESET, MAC_RESET, IP_RESET), so the final list of feature parameters needs no change to the RTL.

10.8.3 Counters
^^^^^^^^^^^^^^^

The counters of interface section 6.4 are kept in the register file, 33 of the 64 addresses from 0x200 to 0x23F. ``count_event[n]`` adds one to counter n in each cycle in which it is high. The 13 stripe counters 0x220 to 0x22C take their events from ``stripe_count`` instead, three bits each, which adds 0 to 4 per cycle, the sum of the four stripes' events registered once in the top level. A counter saturates at 0xFFFFFFFF, and a write of any value clears it.

Every used counter has a free-running 10-bit tally of its events. A scanner visits one address of 0x200 to 0x23F in each pix cycle that no counter access takes. It adds the tally's growth since the last visit to the total in a 64 x 32 distributed RAM, and it keeps the tally that it saw in a 64 x 10 distributed RAM. A counter access stops the scanner for three cycles, and the executor leaves at least three cycles between two accesses, so every counter is visited at least once in 131 pix cycles and its tally grows by at most 4 x 131 = 524, less than 1,024, between visits. A read returns the total without the events since the last visit, which is up to 64 pix cycles plus 3 for each counter access in between.

A clear acts at the end of its strobe cycle. In the next cycle the total is written as zero and the tally of the strobe cycle is kept as the start of the next growth, so an event in the strobe cycle counts and the counter then reads 1. A read that follows a clear returns zero until the scanner has passed the counter. A counter can take one event in every cycle, and a stripe counter four, without loss or delay beyond the scan.

Neither RAM is reset. The first pass of the scanner after power-on takes every total and seen tally as zero, so it writes both RAMs with the events counted since the reset. A counter access that arrives during that pass is held until the pass has ended, within 65 pix cycles of the power-on reset, and is then carried out. A held clear still takes the tally of its strobe cycle as its start.

10.9 Counter events of the port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``count_event`` gives one pix cycle per event, as the next table lists. Events from eth_rx and eth_tx cross as Gray-coded 8-bit counts and are given out one per pix cycle. Which counter address each one feeds is set at the top level.

=====  =======================================================================
Bit    Event
=====  =======================================================================
0      a defect record was dropped
1      a range was widened because all four slots were in use
2      a received frame had a bad FCS, RX_ER or fewer than 64 bytes
3      a register request candidate was discarded (section 10.3)
4      a complete clip frame was lost in a flush of the clip crossing
=====  =======================================================================

10.10 Clips
~~~~~~~~~~~

The clip port takes 32-bit words on ``mem_clk``. A clip frame is 260 words (the 16-byte clip header and 1,024 pixels), and ``clip_last`` marks its last word. A frame whose last flag comes early is padded with zero words to 260, during which ``clip_ready`` is low. Words after the 260th are taken and discarded up to the next last flag. ``clip_ready`` is also low while the crossing is closed or the FIFO has no room.

The FIFO holds 1,024 words. A frame becomes visible to eth_tx only when all 260 words are in it, so a clip frame is never started without its data. Before the first accepted write, clip frames are read and discarded without a count. A flush of the crossing loses the complete frames that it holds, and each counts one event.

Whole frames are counted on both sides by 3-bit Gray counts that no reset clears. While eth_tx clears its end of the crossing it sets its read count to the write count and counts the difference as lost frames. The count is therefore right whichever side is reset, and a reset of mem or of eth_tx that finds three whole frames in the FIFO counts exactly three. eth_tx acknowledges a quiesce only after the lost frames have been counted out, because its reset clears the pending count.

10.11 Resets and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every crossing of the port has a guard with a flag and an acknowledge in each direction. A side raises its flag on reset or on its quiesce request. The far side closes, clears its end of the crossing (pointers, toggles) and acknowledges. A side clears only when the far side is known to be closed, because a cleared Gray pointer changes many bits at once. Both sides reopen when no flag and no acknowledge is up, and both pointers restart from zero. A side that is in the middle of a transfer (a request being carried out, a frame being sent) acknowledges only at its end.

A side clears and acknowledges only after it has been closed for two cycles, and its clear output is a register. The transmit builder picks a frame from a request registered while the crossing was still open, and the extra cycle lets that frame raise busy before a clear can start under it.

The record queue is the exception. Its pointers are never cleared, because the read and release pointers of eth_tx are reset by power-on only. When eth_tx clears its end, reading resumes at the release pointer, which is the first record that has not left in a whole frame. An eth_tx reset therefore loses no record and sends none twice, and ranges keep their place ahead of later defect records.

The effect of each reset on the port is given in the next table.

===========  ==========================================================================
Reset        Effect
===========  ==========================================================================
power-on     everything, including the register file, the counters, the binding, the
             record and frame sequence numbers and the pending ranges
pix          the executor, which first finishes the request in progress. The record
             staging and queue, the range store and the binding are kept.
eth_tx       transmitter, MAC and the read side of the clip FIFO. The record queue
             keeps its contents and its release pointer. Clip frames in the FIFO are
             lost and counted. The binding and addresses are copied again after
             release. The ARP handshake end is kept, so no reply is sent twice.
eth_rx       MAC receiver, parser and the write side of the request buffer. A request
             already handed to pix is carried out and answered. The receiver's copy of
             the card addresses is kept.
mem          the write side of the clip FIFO. A frame cut by the reset is not sent.
===========  ==========================================================================

A quiesce acknowledge is given only when the conditions in the next table hold.

=========  ===========================================================================
Domain     Acknowledge when
=========  ===========================================================================
eth_rx     the request crossing is flushed
pix        the request and response crossings are flushed and no request is in progress
eth_tx     no response is waiting, the response, record and clip crossings are flushed,
           no frame is being built or sent, and no lost clip frame is left to count
mem        the clip crossing is flushed
=========  ===========================================================================

The record crossing has the power-on reset as its pix side, so a pix reset or quiesce does not touch the record queue. A synchronizer has two flip-flops in pix and three in eth_tx, eth_rx and mem. The crossings of the port are listed in the next table.

================  ================================  ==========================================================================
From, to          Carries                           Structure
================  ================================  ==========================================================================
eth_rx, pix       register request                  64 x 32 distributed RAM, toggle handshake, header held in eth_rx
pix, eth_tx       register response                 64 x 32 distributed RAM, toggle handshake, header and card addresses
                                                    held in pix
eth_rx, eth_tx    ARP request to answer             toggle handshake, data and card addresses held with a valid flag,
                                                    no guard, eth_tx end reset by power-on only
pix, eth_tx       records and ranges                1,024 x 64 block RAM, Gray record pointers mod 512 over 256 slots,
                                                    never cleared
pix, eth_tx       flush mark                        refreshed copy
mem, eth_tx       clip frames                       1,024 x 32 block RAM, Gray word pointer mod 2,048, Gray frame count
                                                    mod 8 without reset
pix, eth_rx       card MAC and IPv4 address         refreshed copy, taken while RX_DV is low, kept through an eth_rx
                                                    reset
pix, eth_tx       addresses and host binding        refreshed copy, taken between frames, used by record and clip
                                                    frames
eth_rx, pix       frame error and request events    Gray 8-bit counts
eth_tx, pix       clip frames lost                  Gray 8-bit count
ref, each         quiesce request                   level synchronizer
================  ================================  ==========================================================================

A refreshed copy is a handshake that the source restarts as soon as the last copy is acknowledged, so the destination is refreshed every few cycles and recovers by itself from a reset on either side. The Gray counts have no reset, and the pix side counts out the difference one event per cycle.

10.12 Memories
~~~~~~~~~~~~~~

The memories of the port and the register file are listed in the next table. The record queue and the clip FIFO are ``eth_block_ram``, which instantiates DP16KD in x18 mode with the output register of port B enabled (REGMODE_B OUTREG), so read data comes two eth_tx cycles after its address. Yosys infers no output register for the EBR, and without it the clock to output is 5.05 ns. The DP16KD model shipped with Yosys has no behavior at all, so ``eth_block_ram`` holds a behavioral array with the same two read registers for simulation, selected when SYNTHESIS is not defined. The DP16KD branch is simulated with a model of the x18 subset in tb/eth_smoke (10.14).

=====================  ==============  ===============  ========  =====================
Memory                 Depth x width   Cells            Write     Read
=====================  ==============  ===============  ========  =====================
record queue           1,024 x 64      4 DP16KD         pix       eth_tx, 2 cycles
clip FIFO              1,024 x 32      2 DP16KD         mem       eth_tx, 2 cycles
request buffer         64 x 32         distributed      eth_rx    pix, 1 cycle
response buffer        64 x 32         distributed      pix       eth_tx, 2 cycles
range slots            4 x 104         distributed      pix       pix, 1 cycle
counter totals         64 x 32         distributed      pix       pix, 1 cycle
counter tallies seen   64 x 10         distributed      pix       pix, 1 cycle
=====================  ==============  ===============  ========  =====================

The port uses 6 EBRs, which is the 12 KB of the plan. The register file uses none, because the clock to output of an EBR without its output register (4.85 ns) left too little of the pix period for the saturating add of the counter totals.

10.13 Implementation results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eth_core`` and ``fdf_regfile`` were each placed and routed out of context on LFE5U-85F-7BG554 with ``make -C tb/eth_smoke ooc SEED=n`` (nextpnr-ecp5 with ``--out-of-context --placer static``) on seeds 1 to 4. The lowest figure of the four seeds is given in the next table, and the run record holds every seed.

===============  ============  ==========  ================  ======  ======  =====
Unit             Clock         Target MHz  Lowest Fmax MHz   Result  LUTs    EBR
===============  ============  ==========  ================  ======  ======  =====
``eth_core``     eth_tx        167         174.4             met     5,844   6
                 eth_rx        167         194.2             met
                 mem           167         203.5             met
                 pix           100         120.7             met
``fdf_regfile``  pix           100         115.8             met     2,197   0
===============  ============  ==========  ================  ======  ======  =====

The LUT column is the TRELLIS_COMB count of nextpnr on seed 1, which includes carry cells and the LUTs of distributed RAM. The port is above the 3,000 LUTs of the estimate. The larger parts are the transmit builder, the record staging, the range store and the receive checks. The lowest eth_tx margin is 0.25 ns, on seed 3, and the worst eth_tx paths are mostly routing, so a small change anywhere in ``eth_core`` can lose eth_tx on one seed. The register file is in no estimate. Its counters are kept as tallies that a scanner adds into RAM (10.8.3).

10.14 Verification
~~~~~~~~~~~~~~~~~~

The port and the register file pass ``verilator --lint-only -Wall`` (``make -C tb/eth_smoke lint``). The runs that check them are listed in the next table.

=======================================  =====================================================================  ============
Command                                  Scope                                                                  Result
=======================================  =====================================================================  ============
``make -C tb/unit_eth test``             18 tests of the unit testbench in tb/unit_eth, written apart from the  18 passed
                                         design: register access and field widths, unused addresses, frame
                                         errors, binding with a record burst before it, address change,
                                         address change with record frames back to back (response and ARP
                                         reply), record batching, a record burst beyond the link rate held
                                         back at the port, a burst with lost records held back in order with
                                         contiguous sequence numbers and pix resets while held, a burst
                                         without a binding that is dropped and never held, aligner ranges
                                         with merge and widening, the swath
                                         start copy, counters, clips, and resets of eth_tx, eth_rx, pix and
                                         mem alone, then the counter check of ``counters``. Every test checks
                                         that ``rec_ready`` is low outside a pix reset only with a binding,
                                         never 16 pix cycles after eth_tx closed, and never for more than
                                         2,400 pix cycles
``make -C tb/unit_eth fault``            the same testbench with a frame builder limited to 31 records          caught
``make -C tb/unit_eth fault_hold``       the record burst on a record queue that never holds a record back,     stops, as
                                         which must stop on the check of a record dropped with a binding        required
``make -C tb/unit_eth counters``         every counter total against a count of the events, after random        pass, 1,149
                                         clears and reads under random and full-rate events, up to four a       checks
                                         cycle on the stripe counters
``make -C tb/unit_eth counters_fault``   the same with a register file whose clears write no RAM                fails, as
                                                                                                                required
``make -C tb/eth_smoke sim``             RGMII smoke test, every transmitted byte compared with frames that     pass
                                         the test builds itself, including one record frame after an eth_tx
                                         quiesce and reset
``make -C tb/eth_smoke fail``            the smoke test with one expected byte changed                          fails, as
                                                                                                                required
``make -C tb/eth_smoke sim_ebr``         the smoke test on the DP16KD branch of ``eth_block_ram``               pass
``make -C tb/eth_smoke fail_ebr``        the same with REGMODE_B set to NOREG                                   fails, as
                                                                                                                required
=======================================  =====================================================================  ============

The following were not exercised by any run: a gathering range across a swath start, counter saturation, a stopped RXC, an eth_tx reset without a quiesce, and the RGMII pin timing. The clip FIFO's DP16KD branch runs only in synthesis, because the smoke test sends no clip. The crossing delays of the port have not been checked against the bound of section 12. The unit testbench reports every range record whose bytes 10 and 11 differ from bytes 8 and 9 as an error, which is stricter than the interface specification. The port sends such a record only for a gathering range across a swath start, which no test produces.
