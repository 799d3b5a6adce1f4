etna-fdf Interface Specification
================================

The card is seen from outside through its pins and through the host protocol that runs over gigabit Ethernet. This document gives the top-level ports, the link frame that both input streams carry, the UDP host protocol with its record and clip formats, the register map and the clock crossings. All multi-byte fields are big-endian. Pin numbers, banks and I/O standards are given in the pin and bank plan.

1 Top-level ports
-----------------

The top-level module is ``fdf_top``. Directions are seen from the FPGA.

================  =====  =====  ==========================================================
Port              Dir    Width  Function
================  =====  =====  ==========================================================
clk25             in     1      25 MHz board oscillator, PLL reference and ``ref`` clock
reset_n           in     1      reset button, active low
led               out    4      status, active high (link A locked, link B locked, SDRAM
                                ready, Ethernet). led[3] is lit once phy_reset_n is
                                released.
link_a_clk_p      in     1      scan link lane clock, 260 MHz, LVDS
link_a_lane_p     in     4      scan link data lanes 0 to 3, 520 Mb/s, LVDS
link_b_clk_p      in     1      reference link lane clock, 260 MHz, LVDS
link_b_lane_p     in     4      reference link data lanes 0 to 3, 520 Mb/s, LVDS
sdram_clk         out    1      SDRAM clock, phase-shifted copy of ``mem``
sdram_cke         out    1      clock enable
sdram_cs_n        out    1      chip select
sdram_ras_n       out    1      row address strobe
sdram_cas_n       out    1      column address strobe
sdram_we_n        out    1      write enable
sdram_ba          out    2      bank address
sdram_a           out    13     row and column address
sdram_dqm         out    4      byte masks, bit 0 for ``sdram_dq[7:0]``
sdram_dq          inout  32     data, two x16 devices side by side
rgmii_txc         out    1      transmit clock, 125 MHz, 90 degrees after ``eth_tx``
rgmii_tx_ctl      out    1      TX_EN on the rising edge, TX_EN xor TX_ER on the falling edge
rgmii_txd         out    4      transmit data, bits 3:0 on the rising edge
rgmii_rxc         in     1      receive clock from the PHY, ``eth_rx``
rgmii_rx_ctl      in     1      RX_DV and RX_DV xor RX_ER
rgmii_rxd         in     4      receive data
mdc               out    1      management clock, held low because MDIO is not used
mdio              inout  1      management data, released (high impedance)
phy_reset_n       out    1      PHY reset, active low
================  =====  =====  ==========================================================

Link A carries the scan swath from the sensor. Link B carries the reference swath from the render engine. The two links have the same format.

2 Link frame
------------

The link framing is not fixed by the customer. The frame below is assumed by this design, and the link overhead and relock budgets of the specification (sections 2.10 and 3) rest on it.

2.1 Lanes and bit order
~~~~~~~~~~~~~~~~~~~~~~~

Each link has four data lanes and one lane clock. Data is sent on both edges of the 260 MHz lane clock, which gives 520 Mb/s per lane, with the lane clock edge centered in the data eye. Pixel 4i+k of a 2,048-pixel line is sent on lane k as byte i of the payload. Bytes are sent most significant bit first.

2.2 Frame
~~~~~~~~~

Every lane sends one frame per line. The four lanes of a link send frames of the same line together, within the lane skew of the link.

The frame fields are listed in the next table in order of transmission.

===========  ========  =================================================================
Field        Bits      Content
===========  ========  =================================================================
sync         32        0x1ACFFC1D
header       32        line number (16), flags (8), header CRC (8)
payload      4,096     512 pixel bytes of this lane
frame CRC    32        CRC over header and payload
idle         64 min.   alternating bits, 0 first (0x55 when byte-aligned)
===========  ========  =================================================================

The frame without idle is 4,192 bits, or 1,048 rx cycles at 4 bits per rx cycle per lane. At the full rate of 240 Mpixel/s a line lasts 8.533 us, which is 4,437.3 bit times, so about 245 bits of idle follow each frame. The overhead is 7.7 % of the link (assumed figures).

The header fields are given below.

=======  ===========  ============================================================
Bits     Field        Meaning
=======  ===========  ============================================================
31:16    line         line number within the swath, modulo 65,536
15       start        first line of a swath (line number 0)
14       end          last line of a swath
13:8     reserved     sent as zero, ignored
7:0      hcrc         CRC-8 over header bits 31:8
=======  ===========  ============================================================

The header CRC uses the polynomial x^8 + x^2 + x + 1 (0x07), an initial value of zero, no reflection and no final inversion, computed most significant bit first. The frame CRC is CRC-32 with the polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no reflection and a final inversion (the CRC-32/BZIP2 parameters, check value 0xFC891918 for the ASCII string "123456789"). It covers the four header bytes and the 512 payload bytes and is sent most significant bit first.

2.3 Line numbers
~~~~~~~~~~~~~~~~

The card extends the 16-bit header line number to a 32-bit swath line by counting wraps from the line flagged as swath start. Each swath start also increments a 16-bit swath number. Records and uninspected ranges carry both.

3 Host protocol
---------------

3.1 Addresses and ports
~~~~~~~~~~~~~~~~~~~~~~~

The card answers ARP for its own IPv4 address and accepts IPv4 UDP datagrams without fragments or options. Register requests are sent to UDP port 17988 (0x4644). Responses return to the source address and port of the request. Record and clip frames are sent from port 17988 to the host binding, which is the source MAC, IPv4 address and UDP port of the last register write request that the card accepted. No record or clip frame is sent before the first accepted write. Until then every defect record is counted as dropped and reported in a cause 4 range (section 4.4), while range records wait in the record queue.

The card's MAC and IPv4 addresses are registers (section 6). Their reset values are 02:45:54:4E:41:00 and 192.168.10.2.

3.2 Frame header
~~~~~~~~~~~~~~~~

Every UDP payload that the card sends starts with an 8-byte header.

=======  =========  ==============================================================
Bytes    Field      Content
=======  =========  ==============================================================
0        stream     1 register response, 2 records, 3 clip
1        version    1
2-3      count      entries in a register response, records in a record frame, 1 for a clip
4-7      sequence   per stream, starting at zero after power-on; a register response
                    carries the sequence of its request
=======  =========  ==============================================================

The host sees any lost record or clip frame as a gap in its stream's sequence numbers. Lost frames are not resent.

3.3 Register requests
~~~~~~~~~~~~~~~~~~~~~

A register request holds an 8-byte request header and up to 32 entries of 8 bytes.

=======  =========  ==============================================================
Bytes    Field      Content
=======  =========  ==============================================================
0        op         1 read, 2 write
1        count      entries that follow, 1 to 32
2-3      reserved   zero
4-7      sequence   chosen by the host, returned in the response
8+8n     address    register word address (16 bits), then 16 zero bits
12+8n    data       write data, or zero for a read
=======  =========  ==============================================================

The response has the frame header of section 3.2 with stream 1, followed by the request with op ORed with 0x80, byte 2 set to the status (0 accepted, 1 an address is not a register, 2 the datagram length does not match the count) and every read entry's data filled in. Entries are carried out in order. A request with a nonzero status carries out no entry.

4 Records
---------

A record frame holds the frame header and 1 to 32 records of 32 bytes. Records are sent at least every four lines while any is waiting. Every record carries a record sequence number, which counts all record types together, so the host sees every record lost between the pipeline and the wire.

4.1 Defect record
~~~~~~~~~~~~~~~~~

A defect record is sent for every blob that the record builder keeps.

=======  ============  ===========================================================
Bytes    Field         Content
=======  ============  ===========================================================
0        type          0x01
1        flags         see section 4.3
2        class         class of the feature that set the threshold (section 4.2)
3        stripes       bit s set when the blob has a part in stripe s
4-7      sequence      record sequence number
8-9      swath         swath number
10-11    peak          peak filter response f (10 bits)
12-15    peak line     swath line of the peak pixel
16-17    peak column   swath column of the peak pixel
18-19    left          leftmost swath column
20-21    right         rightmost swath column
22-23    height        bottom line minus top line plus one, saturating at 65,535
24-27    top           first swath line of the blob
28-31    area          pixels in the blob
=======  ============  ===========================================================

4.2 Class codes
~~~~~~~~~~~~~~~

The class codes are listed below.

=====  =================================================================
Code   Meaning
=====  =================================================================
0      no small feature within the margin, base threshold
1      assist bar
2      serif
3      jog
4      main edge
7      uncertain, lowest threshold (stale label, table overflow, crowded
       part, truncated feature too short to classify, waiting store full,
       class deadline passed, features classed apart)
=====  =================================================================

4.3 Defect flags
~~~~~~~~~~~~~~~~

The flag bits of a defect record are given below.

=====  ================  ============================================================
Bit    Flag              Set when
=====  ================  ============================================================
0      provisional       the class came from the extents at a full classifier queue,
                         or was not known at the class deadline
1      near gap          a line from top minus 2 to bottom plus 2 is uninspected
2      truncated         the feature was cut by a truncation column
3      clip dropped      no clip token was available
4      store full        the waiting-blob store was full
5      uncertain label   a stale label, a label table or stitch table overflow, a
                         crowded part, or a feature whose parts were classed apart
6, 7   reserved          zero
=====  ================  ============================================================

4.4 Uninspected range record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An uninspected range record tells the host that lines were not inspected, or that their results were lost. It shares the record sequence with defect records.

=======  ============  ===========================================================
Bytes    Field         Content
=======  ============  ===========================================================
0        type          0x02
1        cause         see the next table
2-3      reserved      zero
4-7      sequence      record sequence number
8-9      swath         swath number of the first line
10-11    last swath    swath number of the last line, equal to bytes 8-9 except
                       in a cause 4 range that runs across a swath start
12-15    first         first uninspected swath line
16-19    last          last uninspected swath line
20-31    reserved      zero
=======  ============  ===========================================================

The cause bits are listed below. Several may be set in one record.

=====  ======================================================================
Bit    Cause
=====  ======================================================================
0      scan line missing or failed its CRC
1      reference line missing or failed its CRC
2      no free line store slot
3      one stream led the other by more than eight lines
4      defect records of these lines were dropped, because no host binding
       existed or the record queue was full while the Ethernet transmit domain
       was closed for a reset, or blob parts of these lines were given up
       behind a busy record builder or a full record queue
5      results of these lines were lost to a reset of the pixel domain
6      a link was retraining
7      reserved, zero
=====  ======================================================================

Any other range covers one swath. Lines that are lost across a swath start are reported as one record per swath, in which the range in the earlier swath ends at line 0xFFFFFFFF and the range in the later swath starts at line 0.

5 Clips
-------

Every admitted clip is sent as four clip frames of 16 rows each. A clip frame holds the frame header, a 16-byte clip header and 1,024 bytes of scan pixels, row by row.

=======  ============  ===========================================================
Bytes    Field         Content
=======  ============  ===========================================================
0        type          0x03
1        flags         bit 0 set when any row of the clip is missing
2        part          0 to 3, rows 16 part to 16 part plus 15
3        reserved      zero
4-7      sequence      record sequence number of the defect record
8-11     top           swath line of clip row 0
12-13    left          swath column of clip column 0, a multiple of 4
14-15    missing       bit r set when row 16 part plus r was not in the ring
16+      pixels        16 rows of 64 scan pixels, missing rows as zeros
=======  ============  ===========================================================

6 Registers
-----------

Registers are 32 bits wide and addressed by word. Bits outside a register's field read as zero and are ignored when written. Unused addresses read as zero and answer status 1, and writes to read-only registers are ignored. Every register is reset by the power-on reset alone.

Registers marked B are double-buffered. A write goes to a shadow copy, and the shadows are copied to the live registers when the aligner hands the first line of a new swath to the stripes, whether or not line 0 itself arrived, provided that this comes 52 line slots or more after the last copy and no result of the register set that it overwrites in the stripes still waits for the stitch, or is the first swath start after power-on or a pix reset (specification 7.8). Registers written during a swath of 51 lines or more therefore apply from the next swath, and those written during a shorter one, or while the stitch runs about a line behind the stripes, can wait several swaths. A read returns the shadow copy. STATUS bit 4 tells the host that a shadow copy is still waiting to be copied.

6.1 Card, Ethernet and control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers that identify and control the card are listed below.

=======  ==================  ======  ======  ============  ==========================================
Address  Name                Access  Bits    Reset         Function
=======  ==================  ======  ======  ============  ==========================================
0x000    ID                  R       31:0    0x46444631    card identity
0x001    VERSION             R       31:0    0x00010000    register map version
0x002    CONTROL             RW      13:0    0x00000003    inspection, clips and reset requests
0x003    STATUS              R       5:0     live          locks, SDRAM, pending parameters, binding
0x004    SWATH               R       31:16   0             swath number
0x010    MAC_HIGH            RW      15:0    0x0245        card MAC bits 47:32
0x011    MAC_LOW             RW      31:0    0x544E4100    card MAC bits 31:0
0x012    IP_ADDRESS          RW      31:0    0xC0A80A02    card IPv4 address
=======  ==================  ======  ======  ============  ==========================================

The fields of CONTROL are given below. Bits 8 to 13 always read as zero. A write of 1 to one of them requests a reset of that domain, which starts after the response to the write has been handed to the transmitter (specification, section 10.4).

=====  ==========  =====  ==============================================================
Bit    Name        Reset  Function
=====  ==========  =====  ==============================================================
0      inspect     1      inspect lines. While the bit is clear, the stripes form no
                          candidate, so lines taken then give no defect record, and
                          they are not reported as uninspected.
1      clips       1      request clips for kept blobs
8      rx_a        0      reset rx_a
9      rx_b        0      reset rx_b
10     pix         0      reset pix
11     mem         0      reset mem
12     eth_tx      0      reset eth_tx
13     eth_rx      0      reset eth_rx
=====  ==========  =====  ==============================================================

The fields of STATUS are given below.

=====  ==============  ==============================================================
Bit    Name            Set when
=====  ==============  ==============================================================
0      link A          link A is locked and delivering lines
1      link B          link B is locked and delivering lines
2      SDRAM           the SDRAM is initialized and the ring is writing
3      PLLs            both PLLs are locked
4      pending         a B register was written since the last swath start
5      binding         a host binding exists
=====  ==============  ==============================================================

A change of MAC_HIGH, MAC_LOW or IP_ADDRESS applies from the next frame that the host port starts to send or receive.

6.2 Filter and features
~~~~~~~~~~~~~~~~~~~~~~~

The parameters of the stripe pipelines are listed below. Each is used as specified in the section of the specification given in the last column.

=============  =====================  ======  =====  ===========  ===============================================  =======
Address        Name                   Access  Bits   Reset        Function                                         Section
=============  =====================  ======  =====  ===========  ===============================================  =======
0x100-0x118    FILTER_WEIGHT[0-24]    RW B    7:0    see below    signed weight, row major, row 0 oldest           4.3
0x119          FILTER_SHIFT           RW B    3:0    0            arithmetic right shift of the filter sum         4.3
0x11A          CANDIDATE_THRESHOLD    RW B    9:0    40           f at or above this value is a candidate          4.4
0x120          REFERENCE_THRESHOLD    RW B    7:0    125          B is the reference at or above this value        5.1
0x121          MARGIN                 RW B    3:0    4            association margin, 0 to 12, larger values act   7.2
                                                                  as 12
0x122          CLASS_DEADLINE         RW B    5:0    32           lines, 1 to 32, 0 acts as 1, larger values act   5.9
                                                                  as 32
0x123          BAR_WIDTH              RW B    3:0    4            widest assist bar                                5.8
0x124          BAR_LENGTH             RW B    7:0    8            shortest assist bar                              5.8
0x125          SERIF_AREA             RW B    7:0    24           largest serif area                               5.8
0x126          SERIF_EXTENT           RW B    5:0    6            largest serif width and height                   5.8
0x127          LARGE_AREA             RW B    11:0   4,095        area above which a feature is a main edge        5.6
0x128          LARGE_EXTENT           RW B    7:0    16           width and height above which a feature is a      5.6
                                                                  main edge
0x130          THRESHOLD_BASE         RW B    9:0    52           threshold of class 0                             7.6
0x131          THRESHOLD_BAR          RW B    9:0    200          threshold of class 1                             7.6
0x132          THRESHOLD_SERIF        RW B    9:0    200          threshold of class 2                             7.6
0x133          THRESHOLD_JOG          RW B    9:0    200          threshold of class 3                             7.6
0x134          THRESHOLD_MAIN         RW B    9:0    52           threshold of class 4                             7.6
0x135          THRESHOLD_LOWEST       RW B    9:0    52           threshold of class 7                             7.6
=============  =====================  ======  =====  ===========  ===============================================  =======

The reset values of FILTER_WEIGHT form the kernel below, row 0 at the top. A weight is stored as its 8-bit two's complement, so -2 reads as 0x000000FE.

====  ====  ====  ====  ====
 -2    -2    -2    -2    -2
 -2     1     1     1    -2
 -2     1     4     1    -2
 -2     1     1     1    -2
 -2    -2    -2    -2    -2
====  ====  ====  ====  ====

6.3 Clips
~~~~~~~~~

The clip admission registers are listed below. The token bucket that uses them is specified in section 8 of the specification.

=======  ==============  ======  =====  ======  =====================================================
Address  Name            Access  Bits   Reset   Function
=======  ==============  ======  =====  ======  =====================================================
0x150    CLIP_RATE       RW B    15:0   0x22F3  clip tokens gained per line, 16 fraction bits
0x151    CLIP_DEPTH      RW B    5:0    16      bucket depth in whole tokens, 0 to 32, larger values
                                                act as 32
=======  ==============  ======  =====  ======  =====================================================

The reset rate of 0x22F3 is 8,947 / 65,536 = 0.1365 tokens per line, which is 15,998 clips per second at 117,187.5 lines per second. The next step up, 0x22F4, would exceed 16,000. The depth is bounded by the 32 entries of the clip request queue.

6.4 Counters
~~~~~~~~~~~~

Counters are 32 bits wide and saturate at 0xFFFFFFFF. Writing any value clears a counter. An address of 0x200 to 0x23F that the table below does not list is unused. When a clear and an event fall in the same cycle, the clear is applied first and the event is counted. Events of other clock domains are counted when they reach the pix domain, a few cycles after they happen. A read can miss the events of the last scan period of the register file (specification, section 10.8.3). The counters are listed below.

=============  =========================  ==================================================================
Address        Name                       Counts
=============  =========================  ==================================================================
0x200          CLIPS_DROPPED              records that found no clip token (flag bit 3 set)
0x201          CLIPS_LOST                 admitted clip requests lost at a full request queue or a reset of
                                          pix or mem, plus one for every clip frame lost from the clip buffer
                                          at a reset of mem or eth_tx
0x202          RECORDS_DROPPED            defect records sent before any host binding existed or dropped at a
                                          full record queue while the Ethernet transmit domain was closed for
                                          a reset, plus one for every range of blob parts given up in a stripe
0x203          UNINSPECTED_LINES          lines handed to the stripes as uninspected, pushed lines and the
                                          number of an empty slot included while the swath has not ended.
                                          The lines of a gap after its first line and the lines reported
                                          only in a cause 5 range are not counted.
0x204          CRC_FAILURES_A             failed lines of link A (specification, section 2.3.4): a frame
                                          that started and was not good, or a failed deskew
0x205          CRC_FAILURES_B             failed lines of link B, as for CRC_FAILURES_A
0x206          RELOCKS_A                  retrainings of link A
0x207          RELOCKS_B                  retrainings of link B
0x208          FRAME_ERRORS               received frames with a bad FCS, RX_ER or fewer than 64 bytes
0x209          REQUESTS_DISCARDED         register request candidates discarded by the host port
0x20A          RANGES_WIDENED             pending uninspected ranges widened because every slot was in use
0x210-0x217    REJECTED[0-7]              blobs rejected by the record builder, by class code (5 and 6
                                          stay zero)
0x220          CANDIDATES                 candidate pixels in core columns
0x221          FEATURES                   feature closes
0x222          FEATURES_FORCED            features queued at the class deadline
0x223          FEATURES_LARGE             features classed main edge by size
0x224          PROVISIONAL                features that found the classifier queue full
0x225          BLOB_PARTS                 blob part closes
0x226          BLOBS_WAITING              parts that entered the waiting store
0x227          STORE_FULL                 parts that found the waiting store full (flag bit 4)
0x228          DEADLINE_EXPIRED           parts that reached the class deadline in the waiting store
0x229          STALE_LABELS               parts settled by a stale label
0x22A          FEATURE_OVERFLOWS          feature closes that met the overflow label of the labeler
0x22B          BLOB_OVERFLOWS             blob part closes that met the overflow label of the labeler
0x22C          CROWDED_PARTS              parts near more than two features
0x22D          STITCH_OVERFLOWS           boundary labels that found the stitch node table full
=============  =========================  ==================================================================

Counters 0x220 to 0x22C are summed over the four stripes and are defined in section 7.9 of the specification, and STITCH_OVERFLOWS in section 8.3.

7 Clock crossings
-----------------

Every crossing is a dual-clock block RAM, an asynchronous FIFO or buffer in distributed RAM, or a request and acknowledge handshake. The crossings are summarized in the next table. Their synchronizer depths, their behavior at a reset and the bound on each routed delay are given in section 12 of the specification.

=====  ======================  ==============================================  ===================================
No.    From, to                Carries                                         Type
=====  ======================  ==============================================  ===================================
X1     rx_a, pix               scan lines into the line stores                 dual-clock block RAM
X2     rx_b, pix               reference lines into the line stores            dual-clock block RAM
X3     rx_a, mem               scan lines for the ring                         dual-clock block RAM
X4     pix, mem                clip requests                                   Gray FIFO
X5     pix, mem                aligner progress                                handshake
X6     mem, eth_tx             clip frames                                     dual-clock block RAM
X7     pix, eth_tx             records and uninspected ranges                  dual-clock block RAM
X8     eth_rx, pix             register requests                               distributed RAM and handshake
X9     pix, eth_tx             register responses                              distributed RAM and handshake
X10    pix, eth_tx and eth_rx  MAC and IPv4 address, host binding              handshake
X11    eth_rx, eth_tx          ARP requests to answer                          handshake
X12    ref, rx_a and rx_b      edge clock sequence, lane clock activity        level synchronizers
X13    every domain, ref       reset requests, quiesce handshake, reset state  level synchronizers
X14    every domain, pix       status bits and event counts                    level synchronizers, Gray counters
=====  ======================  ==============================================  ===================================

8 Contention
------------

Where two requests can meet on one address or resource, the outcome is fixed as given in the next table, or the order is stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two writes of one register in one request
     - Entries are carried out in order, so the later entry wins.
   * - Writes to one register in two requests, from one host or two
     - Requests are carried out whole, one at a time, in the order in which their frames end on the wire. The later write wins, each response goes to the source of its own request, and the host binding follows the later accepted write. Requests from two hosts are never interleaved, and their order beyond the wire order is free.
   * - Write of a B register in the same cycle as a swath start
     - The shadow is copied to the live register before the write lands, so the write takes effect at the following swath start that copies the shadows. STATUS bit 4 stays set until then. Two writes between copies leave the later value.
   * - Counter clear in the same cycle as an event
     - The clear is applied first and the event is counted after it, so the counter reads 1 once the scan period of section 6.4 has passed.
   * - Reset request in CONTROL for a domain that is already being reset
     - The request is kept, and a second reset of that domain follows when the first has ended.
   * - Register request while pix is in reset
     - Not accepted. The request is dropped without a response, and the host repeats it.
   * - Ring write and clip read of one line
     - A clip row is read only after the write of its line has finished and the write pointer has moved past it, so a row is never read half written. A line write that becomes due during a clip row waits for that row only. The slot of a ring line is checked against the write pointer when the row's read is issued, and the writer and the cutter share one command sequencer, so a row overwritten by a line 32,768 newer is never read as the old one.
   * - Line store slot released and claimed
     - The writer sees a release only through its synchronizer, after the read has finished (specification, section 2.5.1), so a slot is never written while it can still be read.
   * - Stitch union and close on one line
     - In every slot the stitch takes the unions of stripes 0 to 3, then joins the boundary contacts, then takes the closes of stripes 0 to 3 (specification, section 8.4). A label absorbed on a line never reports a close, and a merged blob is decided when its last root closes.
   * - Label freed and reissued
     - A freed feature label waits 48 lines in quarantine before the free list reissues it, which covers the candidate delay, the class deadline and two slots (specification, section 5.9), so a blob that looks it up in that time finds the old feature's class. A look-up that finds another generation, or a label that has left quarantine, is stale. It gives the lowest threshold and sets flag bit 5. A label is never freed and reissued in the same line.
   * - Two records at the record queue
     - Defect records enter the record queue in the order in which the record builder hands them over (specification, section 8.7). Record sequence numbers follow the order of entry. When several items enter in one cycle, a range from the aligner comes first, then the cause 4 range of dropped records, then the defect record. An uninspected range of a slot comes before the defect records of that slot, and the cause 4 range that covers a dropped record comes before the next defect record that the queue accepts.
   * - Defect record at a full record queue
     - With a host binding, and while the Ethernet transmit domain is not closed for a reset, the record waits in the record builder until the queue has room, and nothing is dropped. The record builder and the stitch stop meanwhile, and the stripes give up blob parts that cannot wait (cause bit 4, specification, sections 7.13 and 10.6). Without a binding, or while that domain is closed, the record is dropped and counted in RECORDS_DROPPED.
   * - Record drop while an uninspected range is pending
     - The dropped record's lines are merged into the pending range with cause bit 4, which then runs from the earlier first line to the later last line, with their swath numbers. A range with other cause bits stays as it is. The cause 4 range has a register of its own, and the aligner's ranges are held in four slots, the last of which is widened when all are in use, so no range is lost (specification, section 10.7). The cause 4 range enters the queue ahead of the next defect record that the queue accepts. A defect record that arrives while it cannot enter waits as at a full queue, or is dropped into it when no binding exists or the Ethernet transmit domain is closed.
   * - Records in the record queue at a reset of the Ethernet transmit domain
     - The queue keeps them. Sending resumes at the first record that has not left in a whole frame, so no record is lost and none is sent twice. Clip frames held at the reset are lost and counted in CLIPS_LOST.
   * - Clip request at a full request queue
     - The request is lost and counted in CLIPS_LOST. The defect record has already been built without the clip-dropped flag.
   * - MAC or IPv4 address written while a frame is in flight
     - The frame in flight keeps the old value, and the next frame uses the new one.
