etna-fdf Design Review
======================

1 Method
--------

The plan of the card was reviewed against the requirements in one round, from three separate readings: ordinary operation, then limits with errors and mode changes, then the budgets. Each reading had only the requirements and the plan. It worked concrete cases through the plan step by step (rates, buffer depths, clock crossings, resources and pins), recomputed the budgets, and kept only faults that it could show with a failing case. A later reading of the fixed plan found five more cases, listed as S1 to S5. The plan was fixed for every finding, and no requirement was eased.

The model checks and the work on the units found further cases, which the specification records as model findings, as disagreements that were settled, or as open problems. They are listed as M1 to M5 (the union-find pipeline), P3 to P6 (the stitch protocol, whose findings F1 and F2 are the case of R5) and D1 to D11.

The last column names the tests and runs that exist in the repository for each case. Their results are given in the section or run record that owns them. A case is marked planned where nothing exists yet.

2 Findings
----------

The findings are listed in the next table with their fixes and the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - No.
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - High
     - A 10-line store at an eight-line lead, with the sensor 100 ppm fast. The stripes have no spare rate left, the backlog grows until the leading stream writes over a line that is still being read, and the torn line passes its CRCs and is inspected.
     - 11-line stores. The writer takes a slot only when the reader has released it. A stripe line is capped at 576 cycles, and end-of-line work follows a fixed order in line time.
     - Link unit testbench (tb/unit_link), cases lead8 and lead8_b with an eight-line lead at the worst phase and the line rate 200 ppm fast for 2,100 lines, lead and lead_b with leads of 8.5 and 9.5 lines, and overflow with a slow pix clock. The top-level relock run holds leads of 8.5 and 9.5 lines in an open mode. The top-level case of 2,000 lines is planned.
   * - R2
     - High
     - rx_a loses its clock mid-line and is reset. The rx_a to mem FIFO clears its write pointer while mem keeps its own, and 1,536 stale words go into the ring. A pix reset restarts the line store read slot, and seven stale lines are paired again.
     - Each side's reset is synchronized into the partner, and the crossing stays closed until a flush handshake has completed on both sides. Line store slots carry their line numbers.
     - Unit testbenches tb/unit_link (rx_a, rx_b and pix resets), tb/unit_eth (eth_tx, eth_rx, pix and mem), tb/unit_labeler and tb/unit_stitch (pix), and the top-level resets run (specification, section 11.4). The rx_a to mem FIFO of the failing case belongs to the SDRAM ring, which is not built, so that part is planned.
   * - R3
     - High
     - A clip of lines L-31 to L+32, with the scan link lost at L+10. Comparing the ring's write line with L+32 reads rows 32,768 lines older, and waiting for L+32 blocks the cutter for good. The same happens after a mem reset and at the end of a swath.
     - The ring keeps its valid range with 32-bit line numbers. A clip is released when its last line is written, passed or known missing, missing rows are zero-filled and the clip is marked partial.
     - Unit tests of the model's ring and clip release (model/tests/test_ring.cpp). The SDRAM ring is not built, so the top-level cases (scan loss within 32 lines after a kept blob, mem reset with clips pending, blob within 32 lines of the swath end) are planned.
   * - R4
     - High
     - A main pad 3 columns inside the swath edge, padded with zeros, becomes a 3 x 100 strip in F and looks like an assist bar. A main edge at halo column 3 becomes a strip. A horizontal bar across a stripe boundary is truncated in both stripes, and the lowest threshold keeps about 22 % of bar-edge residuals.
     - The swath edge column is repeated into the missing halo. F is used only in stripe columns 4 to 539, and the margin is at most 12. A truncated feature is classed by its width when its visible length is enough.
     - Model cases ci_short.cfg and acceptance.cfg, which place pads at the swath edge and in the halos and bars across each boundary, with bar-edge rejection scored separately for boundary bars (specification, section 7.10). Feature unit testbench (tb/unit_feature) against the model. The top-level records mode compares every record of the short run with the model in CI, and the crossing mode does the same in CI for top_stitch.cfg, with a bar across each boundary and horizontal defects across one, two and three boundaries.
   * - R5
     - High
     - A U-shaped blob across a stripe boundary. The arm that touched the boundary is absorbed in its stripe, and the merged blob never closes. Reporting absorbed labels instead gives two records.
     - Each blob label carries a boundary-touch flag. Unions whose absorbed label has the flag are sent to the stitch, and only roots report a close.
     - Murphi model of the stripe and stitch messages (formal/stitch.m). Stitch unit testbench (tb/unit_stitch), the U shape at every boundary both ways round and blobs across one to three boundaries, and the model's unit tests (model/tests/test_stitch.cpp, test_swath.cpp). The top-level crossing mode runs top_stitch.cfg in CI, with a U-shaped defect at each boundary both ways round whose boundary arm is absorbed, defects across one to three boundaries and arms that join below the boundary. It compares every record with the model and checks one record per crossing defect. The same swath with other lane offsets (top_stitch_offset.cfg) differs from the model at the range of line 0 and is open.
   * - R6
     - High
     - A 4 x 4 serif frees its label before its residuals have passed the candidate delay. The label is reused, the stale generation gives the lowest threshold, and the residual is kept. A class deadline of 256 lines fills the waiting store.
     - Freed labels are quarantined before a first-in first-out free list. The class is written into a class table. The class deadline is 32 lines, the waiting store is sized for it, and overflow is counted and flagged.
     - Model cases ci_short.cfg and acceptance.cfg, with serif and bar residuals and dense bar arrays. Feature and blob unit testbenches (tb/unit_feature, tb/unit_blob), with serifs, bars and look-ups of quarantined labels. Labeler unit testbench, quarantine reuse at exactly Q+1 lines. The top-level crossing mode runs top_stitch.cfg in CI, with dense bar arrays, serifs and short bars with residuals, where 58 bars of one array close on the same line and 339 blob parts wait for their class (fdf_model score on that case). The waiting store never fills in that case, so the worst close rate is not reached at the top level.
   * - R7
     - Medium
     - The block RAM count of 136 is short. The candidate delay alone needs 5 EBRs per stripe, and a blob entry is 134 bits wide.
     - Every memory is derived in the specification. The plan's figure was about 168 of 208. The units as built need 285 (specification, section 13.1), mostly in the labeler paths, so this finding is open.
     - Out-of-context runs of the units, counts of the feature path and stitch, and the first full place and route of the image, which held the links, host port and register file (specification, section 13.4). The floorplan run of the whole image is planned.
   * - R8
     - Medium
     - The moment multipliers are busy on every pixel, so none are left to classify, and a row of serifs closes 64 features at once.
     - A classifier per stripe with 4 shared MULT18X18D behind a queue, and a provisional class on overflow. 128 of 156 multipliers.
     - Feature unit testbench (tb/unit_feature), a dense array of squares at the worst close rate. The multipliers are counted in the specification, section 13.2.
   * - R9
     - Low
     - A 16-word clip row is not a native SDR burst length, and an 8-word burst from a start aligned to 4 columns wraps.
     - Full-page bursts ended by a burst terminate.
     - SDRAM unit testbench against a behavioral model at an unaligned clip start. Planned, because the ring is not built.
   * - R10
     - Low
     - A DELAYF sweep of one tap per line uses 128 of the 256 relock lines.
     - A fixed dwell in rx cycles per tap.
     - Link unit testbench, cases loss and clock, which report the relock time. The top-level relock mode is open.
   * - S1
     - Medium
     - A 40 x 40 feature whose top edge is raised 3 rows over its right 20 columns. The 5 x 5 opening keeps every raised pixel, F stays empty, and the jog class is never produced.
     - Jog step detection on B, added to F (specification, section 5).
     - Model cases, whose jogs run up to 40 columns along the edge. Feature unit testbench, wide and narrow jogs. A top-level case is planned.
   * - S2
     - High
     - During a relock the delay sweep misses the idle pattern at most taps. A line has 61 idle of 1,109 rx cycles, and a 24-line relock over 128 taps dwells 207 cycles per tap, so only 24 taps see an idle window. An RTL simulation with ideal edges hides it.
     - A dwell of 1,200 rx cycles per tap, at least 1,170 being needed, with all lanes swept in parallel. The relock budget is derived in the specification, section 2.10, and judged by the rule of section 3.4. The eye is modelled in the testbench.
     - Link unit testbench, whose lanes have an eye model with edge jitter, and which checks the dwell of every tap and the relock time. The top-level relock mode is open.
   * - S3
     - High
     - Records dropped at a full queue leave their lines reported as inspected. 40 kept blobs closing per line for 100 lines make 128 KB, and gigabit Ethernet carries 107 KB in that time. An uninspected range can be lost the same way.
     - A dropped record's line extent is merged into a pending uninspected range, held in reserved storage that cannot overflow and sent ahead of defect records. With a host binding the port holds the record builder at a full queue instead (D11), and a burst beyond the rule of specification 3.7 is given up at the blob output, whose lost lines take the same path.
     - Host port unit testbench (tb/unit_eth), a record burst beyond the link rate held back at the port. Stitch unit testbench, the worst line with 1,024 records, which passes at commit 9ffef9f with the line status never refused and the last record 51.2 line periods after the line (tb/unit_stitch). The top-level directed case burst, in CI, closes 170 blobs on every third line and checks every record against the model or a cause 4 range.
   * - S4
     - High
     - A pix reset discards defects from lines already accepted as good, such as a defect in the candidate delay or a blob waiting for its class.
     - The oldest unfinished line is kept across the reset, and the lines from it to the first newly inspected line are reported uninspected with cause bit 5.
     - Link unit testbench, cases pixreset, pixswath, pixstart and pixstart_late (the cause 5 range from the oldest unfinished line, and a reset as the next swath starts), and the stitch unit testbench's pix resets. The top-level resets_all mode, in CI, checks the reported ranges against the model and against a window around each reset request. The model does not predict the cause 5 range of a pix reset, so the window is all that checks it there. The top-level directed case pix_lost, in CI, resets pix with a defect in the candidate delay and another waiting for a bar's class, and checks that the lines of both lie in the cause 5 range.
   * - S5
     - High
     - An asynchronous reset asserted while the clock runs corrupts registers that must survive. The register file can capture a half-cleared host write, and a Gray pointer can show false entries.
     - Asynchronous assertion only at power-on or for a stopped clock. Every other reset closes the crossings, waits for the far side's acknowledge and is asserted synchronously.
     - Reset sequencer testbench (tb/tb_fdf_reset.v). The top-level resets run checks the register contents after the pix and eth_tx resets.
   * - M1
     - High
     - Nested arches closed one by one, with the region seen first in the line as the survivor of a union. The run under the inner arch is three hops from its root, which the pipeline cannot follow in one pixel time.
     - The survivor is the region that holds the lower-numbered run of the line, and final roots are found per run, so every look-up is one hop (specification, sections 6.3, 6.4 and 6.13).
     - Murphi model of the labeler pipeline (formal/unionfind.m). Labeler unit testbench (tb/unit_labeler), finding 1 and nested arches.
   * - M2
     - High
     - A comb whose gaps each hold a region, met by one short run per gap, with the run's own region as the survivor. Each tooth adds one hop.
     - As for M1.
     - Labeler unit testbench, finding 2 and combs.
   * - M3
     - High
     - A union absorbs the region above, whose next pixel enters the window in the next slot with the absorbed label, so one region is reported as two.
     - Forward F2 in the decision stage (specification, section 6.10).
     - Murphi model, which fails with F2 removed. Labeler unit testbench, finding 3 and an absorbed region read in flight at every distance from 0 to 12.
   * - M4
     - High
     - A union absorbs the region above, whose pixel further on was read from the equivalence table in the same cycle.
     - Forward F1 at resolve (specification, section 6.10).
     - Murphi model. Labeler unit testbench, finding 4 and the same sweep.
   * - M5
     - High
     - With the free list empty, an overflow run flags region A while the root state of A is read in the same cycle for a later column. A later run writes the flag back as clear, and A closes unflagged with an area that misses the overflow pixels.
     - The flag write is forwarded (F2 and W, specification, sections 6.10 and 6.13).
     - Murphi model. Labeler unit testbench, finding 5 and an overflow flag written in flight at every distance from 1 to 9.
   * - P3
     - High
     - Parts c and d of stripe 0 both meet part a of stripe 1 and then join inside stripe 0. The open count of the set stays one too high, the blob never closes and no record is sent.
     - A union inside one set lowers the open count (specification, section 8.3).
     - Murphi model of the stitch messages, switch CYCLE_DECREMENT. Stitch unit testbench, case F3, and the model's unit tests.
   * - P4
     - High
     - A part that ends on the row before a boundary contact closes in the slot of pair 3 of that contact. Taken first, the close decides the part alone, which gives two records for one blob, and the contact then names a freed node.
     - Every PART of a slot is taken after the contacts (specification, section 8.4).
     - Murphi model, switch CLOSE_BARRIER. Stitch unit testbench, case F4.
   * - P5
     - High
     - A part waits for its class while its label is reissued on the boundary. The new label takes over the map entry, and the waiting part finds no node.
     - A label is reissued only after its part has reached the stitch, which the blob quarantine of 42 lines ensures (specification, section 8.1).
     - Murphi model, switch QUARANTINE. Stitch unit testbench, case F5, with the free list emptied.
   * - P6
     - High
     - Region a is absorbed into b on the row after it touched the boundary, so a look-up of a's label for the previous row misses and pair 2 starts a new set.
     - The references of the previous row are kept as node numbers (specification, section 8.2).
     - Murphi model, switch PREV_BY_NODE. Stitch unit testbench, case F6.
   * - D1
     - Medium
     - An eth_tx reset with records in the record queue. The reset section flushed the queue and reported the lost lines as a cause 4 range, while the host port keeps the queue, so the two sections gave different records for the same reset.
     - The record queue is kept at an eth_tx reset, and reading resumes at the first record that has not left in a whole frame, so no record is lost or sent twice (specification, sections 10.11 and 11.2).
     - Host port unit testbench, reset of eth_tx. Host port smoke test (tb/eth_smoke), a record frame after an eth_tx quiesce and reset. The top-level resets run.
   * - D2
     - Medium
     - A feature label that was absorbed several times before a blob looks it up needs a chain of parent pointers, whose length the core does not bound, so the look-up has no fixed time in its slot.
     - The class look-up follows one parent pointer at most, and a longer path makes the label uncertain, which gives the lowest threshold. The model follows the same rule (specification, section 6.8).
     - Feature unit testbench, which counts the deep look-ups and compares each with the model.
   * - D3
     - High
     - The units as built came to about 92,000 LUTs with the SDRAM ring at its estimate, against 83,640 logic cells in the device, and the first whole-image synthesis packed into 108,287 cells (129 %).
     - Partly fixed. The record engine, classifier, labeler cores, stitch, link, register file and line status were rebuilt with the same behaviour, and constant comparisons go to LUTs in synthesis. The image now packs into 84,124 cells (100.6 %) before the ring is added (specification, section 13.3), so it still does not fit.
     - ``make synth pack`` and ``make synth-units`` at commit 23cbec5 (runs/synth_image.md), and the unit run records in runs/.
   * - D4
     - High
     - The memories of the plan need 237 block RAMs as built, and 241 with the SDRAM ring, against 208. The four stripes alone take 196, 49 each, because a table of 1,024 labels takes one block per port pair however narrow it is, and the blob statistics (1,024 records of 138 bits with a second port for record reads), the feature records and the 16-row candidate delay fill their blocks.
     - Partly fixed. The blob part records are read from the core (24), the feature records sit in a pool of 512 slots (16), and the stitch and line status were replanned (6), from 283 to 237. The known savings that remain reach 15 and need changes of limits or formats. The labeler paths must be planned again against the device, for example with fewer labels or narrower records in the blob labeler (specification, section 13.1).
     - ``make synth pack`` at commit 23cbec5 (runs/synth_image.md).
   * - D5
     - High
     - Ten swaths of 4 to 6 lines, one blank slot apart, with THRESHOLD_BASE and THRESHOLD_LOWEST written to 1,023 during swath 5. A part reaches the stitch up to 51 slots after its last line, but each swath start loaded the other of the two register sets, so the parts of swaths 1 to 3 left with the swath numbers of swaths 3 to 5 and those of swaths 4 and 5 were rejected under the thresholds written for swath 6.
     - A swath start opens a new register set, and the top level copies the shadow registers, only 52 slots or more after the last opening or as the first after a pix reset, so written registers can wait several short swaths. Every part carries a swath tag, the low five bits of its swath number, from which its number is rebuilt (specification, section 7.8).
     - Blob path unit testbench (tb/unit_blob), case of ten short swaths with registers written in the fifth. Model unit test test_blobs, ten 5-line swaths. The top-level directed case short_swaths, in CI, runs the same scene through the pins. Area in runs/register_sets.md.
   * - D6
     - High
     - Six rows of 254 one-pixel blobs behind a stitch that takes a part on 10 % of cycles. The close queue of the stripe fills, and later parts are dropped without a count or a range. Parts that wait long are read after their labels could be reissued.
     - A part that cannot be passed on in time is given up at its close or at the output, and its lines reach the host as a cause 4 range counted in RECORDS_DROPPED. The blob quarantine grows from 34 to 42 lines for a stitch up to 8 slots behind (specification, sections 7.11 and 7.13).
     - Blob path unit testbench, four cases with parts given up and one soak case in five, with a planted fault in the lost range. Stitch unit testbench, lost ranges. Top-level directed case burst, in CI. runs/blob_part_loss.md.
   * - D7
     - High
     - Rows of dots that run the blob labels out while the stitch is slow. The record of an overflow part sat in one register, and the next overflow close overwrote it before the part was sent, so the part left with another region's statistics.
     - The records of overflow parts are queued, 16 deep, in close order (specification, section 7.11).
     - Blob path unit testbench, overflow parts queued behind a slow stitch. Top-level directed case overflow, in CI, every record against the model.
   * - D8
     - High
     - A full waiting store of 256 parts beside bars, settled at once while the stitch runs behind the stripe under dense rows. The settled part queue held 256 words against the 257 that one slot settles, a word was overwritten, and one or two parts were never decided, counted or reported.
     - A settled part is queued only while it leaves room for the end word of its slot and otherwise stays in the store with its first decision, swath tag and top line until the queue has room. An end word without room is counted and sent once the queue is empty, with its row's new parts taking the store-full flag. Every slot with a part held back also marks a later blob row, so the register set of a held part is not opened again before the part has left (specification, sections 7.5, 7.8 and 7.11).
     - Blob path unit testbench, a full store settled behind a held stitch and a set reopened while parts are held back, with a planted fault in the marks. Top-level directed case settled_queue, in CI. runs/settled_queue.md.
   * - D9
     - High
     - A swath of 24 lines whose last line gives parts up at their close, followed after one blank slot by a swath in the same register set. The lost word carried the register set and no swath tag, so its range was reported under the next swath with wrapped line numbers, and a kept defect went unreported.
     - The lost word holds the register set, the swath tag and the smallest top line, and the row's end word gives the bottom line. A register set is opened again only once every stripe has handed on the END of its blob row of the 50th slot after the last opening (specification, sections 7.8 and 7.13).
     - Blob path unit testbench, parts lost at their close in a short swath and a set reopened behind a held stitch, each with a planted fault. Top-level directed case short_lost, in CI. runs/lost_word_tags.md.
   * - D10
     - High
     - 30 and 31 kept one-pixel blobs per line over 100 lines, within the record rate of specification 3.7. The record builder searched the near-gap window in seven 2-cycle probes for every part, so the stitch passed about 29 parts per line period, and the output rule gave parts up.
     - The near-gap search is skipped when the window holds no uninspected line and is otherwise shortened, and the output rule gives parts up from 12 words. The stitch passes at least 57 kept parts per line period (specification, sections 3.7, 7.13 and 8.11).
     - Stitch unit testbench, rate and burst cases. Top-level directed cases record_rate and record_rate_full, in CI. runs/record_rate.md.
   * - D11
     - High
     - MARGIN 12, 28 kept one-pixel blobs on each of lines 30 to 45 of a swath of 216 lines, and no frame of link B for lines 48 to 88. The parts of lines 31 to 45 close in rows of the loss, and the stitch waits for the range until line 89 is put out. It then passed them at up to 70 per line period while the link takes 31, the record queue dropped records that found both staging slots full, and 446 of 448 records arrived with two cause 4 ranges of line 45. With 30 blobs per line on lines 29 to 44 and lines 47 to 105 lost, 463 of 480 arrived. The output rule of the blob path had only 6 line periods after the range for the same parts, because the rows that label the blank lines of the loss were counted.
     - With a host binding and eth_tx open, the host port holds ``rec_ready`` low while its staging has no room, and drops records only without a binding, while eth_tx is closed and for lost records. The output rule does not count the 4 + m rows that label blank candidate rows, which gives the stitch 4 + m + 6 line periods after the range, and gives parts up from 12 part words, so that a record read behind a held stitch stays within the quarantine. The limits that remain are given in specification, sections 7.12 and 7.13, and the stitch lag in 8.11.
     - Host port unit testbench, record_burst, record_hold, record_unbound and binding, every test checking the hold, and fault_hold, which must stop on the check of a record dropped with a binding. Blob unit testbench, parts of the first rows of a loss behind a stitch at the link rate, with the planted fault fault-blank. Top-level directed cases loss_queue_hold and loss_output_hold, in CI. runs/record_hold.md, runs/loss_queue_cases.md.

3 Points left to the specification
----------------------------------

Some doubts were raised without a failing case that breaks a requirement. The specification settles each of them in the section given below.

=====================================================  ==========================================
Point                                                  Settled in
=====================================================  ==========================================
which feature a blob takes when several are near       specification, section 7.3
generation width against the longest blob life         specification, section 6.6
saturation of large positive filter results            specification, section 4.3
upper bound of the class deadline register             specification, section 5.9
how the host learns of lost UDP frames                 specification, section 10, and interface
                                                       specification, section 3.2
=====================================================  ==========================================
