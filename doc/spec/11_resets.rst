11 Resets
---------

Each clock domain has its own reset, and a reset of one domain alone leaves the others running. A domain is reset when the host sets its bit in CONTROL, when the link receiver of an rx domain loses its lane clock, or when the reset button is pressed, which resets every domain in turn. Power-on, and a loss of lock of either PLL, reset everything including the register file. The sequence of each reset and its signals are given in the clock and reset plan.

11.1 Rules for every reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The following rules hold for every reset:

* A reset is asserted asynchronously only at power-on, or to an rx domain whose lane clock has stopped. Every other reset first closes each crossing of its domain, waits for the acknowledge of the far side, and is then asserted synchronously in the domain's own clock. An asynchronous assertion while the clock runs can catch a register that must survive in the middle of an update, for example the register file half through a host write or a Gray pointer between two values.
* No port accepts a transfer while the logic behind it is in reset. The link inputs are ignored, the SDRAM sees CS_N high, RGMII transmit stays idle, received frames are ignored, and register requests get no response.
* Each side's reset is synchronized into the other side of every crossing. The crossing stays closed until a flush handshake has completed on both sides, after which both pointers restart from the same value. A side closes a crossing only between whole transfers (a line, a record, a request, a clip frame).
* A flush discards what the crossing holds, with two exceptions in the host port. The record queue is kept at a reset of either of its sides, and register responses are sent before any close (section 10.11).
* A reset requested through CONTROL takes effect after the response to that write has been handed to eth_tx. The host port sends every register response that it holds before it acknowledges a close, so the response to a reset request is never lost, even for a reset of eth_tx itself.
* The register file, in both its shadow and live copies, is reset by power-on only.

11.2 Effect of each reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The effect of a reset of one domain alone is given in the next table.

==========  ==================================================  ==================================================
Reset       Cleared                                             What the host sees
==========  ==================================================  ==================================================
rx_a        link A training, framing and deskew, the write      link A retrains, RELOCKS_A counts one, lines are
            sides of the line stores and the scan-line FIFO     uninspected with causes 0 and 6 until relock,
                                                                and ring rows of those lines are missing
rx_b        link B training, framing and deskew, the write      link B retrains, RELOCKS_B counts one, lines are
            sides of the line stores                            uninspected with causes 1 and 6 until relock
pix         aligner, stripes, labelers, class tables, stitch,   one uninspected range with cause 5 (section 11.3),
            record builder and the pix sides of its crossings.  requests queued for clips are lost and counted,
            The clip token bucket restarts as at power-on.      register requests during the reset go unanswered
mem         SDRAM controller, ring, valid map, clip cutter,     STATUS bit 2 clear for about 200 us, queued and
            clip request queue                                  unsent clips lost and counted, clips of lines
                                                                written before the reset have those rows missing
eth_tx      MAC transmitter, read side of the clip buffer       the frame on the wire is finished before the
                                                                reset, so no frame is cut. Sending resumes at
                                                                the first record that had not left in a whole
                                                                frame, and queued clip frames are lost and
                                                                counted.
eth_rx      MAC receiver, ARP and UDP checks, request buffer    a request being received is lost, and a request
                                                                already handed to pix is carried out and answered
ref         nothing, because the reset sequencer and the edge   nothing, because the links, lines and records
            clock sequences are reset by power-on alone and no  do not depend on it
            other ref register takes the ref reset
power-on    everything, including the register file, the        the card starts with no host binding and sends no
            counters and every sequence number                  record or clip before the first accepted write
==========  ==================================================  ==================================================

A reset of pix keeps the register file, the counters, the record sequence number, the pending uninspected ranges and the oldest unfinished line of section 11.3, all of which are reset by power-on only. A reset of eth_tx keeps the record queue with its release pointer and the frame sequence numbers of the record and clip streams. The reset is asserted only after eth_tx has acknowledged the close, which it does only when no frame is being built or sent (section 10.11), so the host finds no gap in the frame sequence of the record stream and none in the record sequence. The host binding is kept in the register file and survives every reset except power-on.

11.3 Results lost to a pix reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of pix discards the results of lines that were already accepted as good, such as a defect still in the candidate delay, a blob waiting for its class, or a record not yet written to the record queue. These lines must not be left looking inspected.

The pix domain keeps the oldest unfinished line, which is the oldest swath line (with its swath number) that has an open or waiting blob, a candidate in the candidate delay, or a record not yet in the record queue. The top level forms it in every pix cycle as the oldest of the four stripes' oldest_open outputs (section 7.7), the stitch's own line (section 8.9) and the first line of the aligner's pending range (section 2.8), or as the line after the newest line handed to the stripes, pushed lines excepted, when none of them holds a line. The comparison takes three registered stages, so the value can be three cycles late, which only makes it older. It is held through a pix reset, and the value kept stays in force until the aligner has used it for its first decision after the reset. It is reset by power-on only. After a pix reset the aligner starts again and reports the lines from the oldest unfinished line up to the line before the first line that it puts out as an uninspected range with cause bit 5, one range per swath (section 2.6.5). Lines of a range still pending at the reset can be reported again in this range. Every uninspected line after that carries cause bit 5 as well, until the first inspected line, and reaches the host through the record builder (section 8.7). The lost lines can therefore arrive as more than one range record, which the host port merges only while both are pending (section 10.7).

11.4 Tests
~~~~~~~~~~

Each reset is tested alone in the top-level testbench while lines, records, clips and register requests are all in flight, with a transfer presented at the port of the reset domain in the first cycle after the reset is released. Every case also checks that no stale or duplicated line, record or clip appears, that every record outside the reported ranges matches the model, and that every lost result is covered by a reported range or a counter. The cases are listed below.

==========  ================================================  ================================================
Reset       Access in the first cycle after release           Pass condition
==========  ================================================  ================================================
rx_a        frame start on link A, after the lane clock       link A relocks within 256 lines, the ring holds
            was stopped in mid-line                           no word of the broken line
rx_b        frame start on link B                             link B relocks within 256 lines, no stale slot
                                                              is paired
pix         register write (a filter weight) from the host,   write carried out and answered exactly once,
            with a defect in the candidate delay and a blob   shadow and live copies intact, the defect's
            waiting for its class at the reset                lines inside the cause 5 range
mem         clip request from the record builder, with clips  request refused until the crossing reopens,
            queued and a clip being cut at the reset          no stale row in any later clip, lost clips
                                                              counted
eth_tx      record waiting in the record queue                no frame cut, frame sequence continues without
                                                              a gap, every queued record sent once with no
                                                              gap in the record sequence
eth_rx      register request whose first byte arrives in      request answered, no request carried out twice
            the first cycle
ref         register write from the host                      both links stay locked, no line is reported
                                                              uninspected
==========  ================================================  ================================================

The top-level testbench (``make -C tb/top -j3 ci`` and ``open``) requests every reset except ref in one run. A requested reset starts once the response to the CONTROL write has been handed to eth_tx, so the rx_a, rx_b, mem and eth_rx resets can end before that response reaches the host. The testbench therefore watches for the reset from the write on, and it sends its access on the first RXC edge after the reset falls, while the response may still be on its way. The pix and eth_tx resets are checked in the resets mode for the request, the assertion, that access and the register contents. The other four are checked in the same way in the resets_all mode, which also checks that every uninspected line that the model predicts is reported and that every other reported line lies between 2 lines before a reset request and 258 lines after it. Both modes run in CI. At commit 9ffef9f, ``make -C tb/top -j2 ci`` printed 142 passed, 0 failed over its seven runs, every reset check of both modes included. The eth_tx reset cut no frame, although the testbench still accepts one cut frame and one gap in the frame sequence at that reset. The pix reset planned at line 50 gave one cause 5 range, of line 50 alone. The model does not predict that range, so only the window checks it. The access reaches the register bus about 1 us after the RXC edge, so it is an access in the first cycle for eth_rx only, and no record after a reset is yet compared with the model. The unit testbenches that reset one domain alone are listed in the next table.

==========================  ====================================================================
Testbench                   Resets
==========================  ====================================================================
``tb/unit_eth``             eth_tx, eth_rx, pix and mem of the host port, each alone in traffic
``tb/unit_link``            rx_a and rx_b requested in mid-swath, pix with the cause 5 range
``tb/unit_labeler``         pix in mid-line, with a line started in the first cycle after
``tb/unit_stitch``          pix with open sets and a pending range, next slot in the first cycle
==========================  ====================================================================

The ref case is not run, because CONTROL has no ref bit and the ref reset drives no register, so a reset of ref alone cannot be requested. No frame start is yet aimed at the release of an rx reset.
