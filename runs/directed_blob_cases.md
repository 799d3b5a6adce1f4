# Directed top-level cases of the blob path limits

## 1. Cases

Three limits of the blob path break rules of the specification at the pins, and each now has a directed case written from the specification alone. The cases use the expect kinds `ranges` and `ranges_inside` and the pixel columns of `covered_or_record` (tb/top/README.rst, section 3).

| Case | Rule | Input | Expected |
|------|------|-------|----------|
| settled_queue | specification 7.5, 7.13 | R = 30, 48 bars from column 516 to 988 on lines 20 to 34, parts of difference 40 on lines 26, 28 and 30 | no assertion, REJECTED[0] 40, REJECTED[1] 256, REJECTED[7] 463, one record |
| short_lost | specification 7.8, 7.13, interface 4.4 | N1 = 24, parts in stripe 3 on lines 19, 21 and 23, every 16th kept, swath 2 one empty slot later | every kept part in its record or a range of swath 1, no range beyond the lines of its swath |
| record_rate | specification 3.6, 3.7 | r = 30 kept blobs per line on lines 5 to 104 | every record of the model, no cause 0x10 range, RECORDS_DROPPED 0 |
| record_rate_full | specification 3.6, 3.7 | r = 31, otherwise the same | the same |

The expected counts of settled_queue follow from 7.5. Of the 759 one-pixel parts, 719 lie within the margin of a bar, the first 256 of them enter the waiting store and the other 463 find it full, and 40 have no bar near. A run of the model on a copy of the case without pieces gives the same figures (waiting 256, store full 463, REJECTED 40, 256 and 463).

## 2. Results at commit ad61633

The runs were made with `make -C tb/top DIRECTED_RUNS=... directed` and two simulations at a time. The top-level build keeps the simulation assertions, because it does not define SYNTHESIS, and a failing `$error` ends the Verilator run with exit status 1, which fails the simulation check and every expect entry of the run.

```
FAIL simulation: run settled_queue, exit 1 after 36.4 s, no closing line, [1819368583] %Error: fdf_blob_wait.v:583: Assertion failed in tb_fdf_top.dut.pipeline[1].unit.blob.wait_store: fdf_blob_wait: settled part queue overrun
FAIL expect_covered_or_record: case line 53, swath 1 line 23 column 2020 is not covered
FAIL expect_ranges_inside: case line 57, 2 range ends in swath 2, 2 outside lines 0..39, first: range seq 48 cause 0x10 swath 2..2 lines 4294901783..4294901783
FAIL expect_ranges: case line 39, 22 range records match, 0 expected, first: range seq 2123 cause 0x10 swath 1..1 lines 74..76
FAIL expect_register: case line 40, RECORDS_DROPPED reads 22, 0 expected
```

The settled_queue case was also run on a diagnostic build with SYNTHESIS defined, which leaves the assertions out. It then ran to its end and failed on `REJECTED[1] reads 255, 256 expected`, with REJECTED[0], REJECTED[7] and the record as expected.

| Case | Run time | Result |
|------|----------|--------|
| settled_queue | 36.4 s, 72.4 s without assertions | assertion at 1,819.4 us, REJECTED[1] 255 without assertions |
| short_lost | 56.8 s | 47 of 48 kept parts recorded, the part at line 23, column 2,020 lost under swath 2, line 0xFFFF0017 |
| record_rate | 65.9 s | 2,937 of 3,000 records, 22 cause 0x10 ranges, RECORDS_DROPPED 22 |
| record_rate_full | 66.5 s | 3,075 of 3,100 records, 11 cause 0x10 ranges, RECORDS_DROPPED 11 |

The `expect model` entry of both record rate cases passes on the present RTL, because the comparison passes over a record whose lines lie in a received cause 4 range. The cases fail on the range and counter entries.

## 3. Passing runs

No RTL on the main line meets these rules yet, so the passing side was shown on two builds that were made for the purpose and are not committed. The RTL of commit 82f3229, before the lost part rules, gives up no part, and on it the short_lost and both record rate cases pass. The present RTL with the settled part queue moved into a memory of its own of 1,024 words passes the settled_queue case.

| Case | Build | Result |
|------|-------|--------|
| settled_queue | present RTL, 1,024-word settled part queue | REJECTED[0] 40, REJECTED[1] 256, REJECTED[7] 463, one record, 14 passed |
| short_lost | RTL of commit 82f3229 | 48 kept parts recorded, no range beyond its swath, 16 passed |
| record_rate | RTL of commit 82f3229 | 3,000 records, no cause 0x10 range, RECORDS_DROPPED 0, 14 passed |
| record_rate_full | RTL of commit 82f3229 | 3,100 records, no cause 0x10 range, RECORDS_DROPPED 0, 14 passed |

## 4. Not checked

The passing runs show that the entries accept a design that loses nothing. No design that reports a lost part of the short swath as a range of swath 1 has been run, so that path of the short_lost entries rests on expect_selftest alone. The settled_queue case asks for every part to be decided, and the present RTL gives up no part at this input. A mend that gave waiting parts up at the output and reported them in a cause 4 range would fail the case, although 7.13 allows it. Each case was run at one value of its free parameter, with one set of link skews and clock offsets. The register set that reopens while a part of its older swath waits at the output, the second case of the swath tag limit, is not covered.
