#!/usr/bin/env python3
# ============================================================================
# run_top.py  runs and checks the top-level testbench modes
# ============================================================================
import json
import os
import re
import subprocess
import sys
import time

ROOT  = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "top")
MODEL = os.path.join(ROOT, "build", "model", "fdf_model")
SIM   = os.path.join(BUILD, "obj", "tb_fdf_top")
VVP   = os.path.join(BUILD, "icarus", "tb_fdf_top.vvp")
RUNS_DIRECTORY = os.environ.get("TOP_RUNS", BUILD)

SIM_TIMEOUT = 600
LINE_PS     = 8533333.3
RELOCK_MAX  = 256
LATENCY_MAX = 2048
STRIPE_CORE = 512
STROKE_KINDS = ("u_shape", "span", "join")

# ============================================================================
# Runs and modes
# ============================================================================
RUNS = {
    "short":  {"case": "tests/cases/top_short.cfg", "plusargs": []},
    "relock": {"case": "tests/cases/top_relock.cfg", "plusargs": []},
    "resets": {"case": "tests/cases/top_resets.cfg",
               "plusargs": ["+reset_plan=20:5,30:4,40:3,50:2,60:0,62:1"]},
    "icarus": {"case": "tests/cases/top_short.cfg",
               "plusargs": ["+limit_us=150", "+stop_at_limit"]},
    "stitch":        {"case": "tests/cases/top_stitch.cfg", "plusargs": []},
    "stitch_offset": {"case": "tests/cases/top_stitch_offset.cfg", "plusargs": []},
    "skew0":         {"case": "tests/cases/top_skew0.cfg", "plusargs": []},
}

MODES = {
    "host":       {"run": "short",  "status": "ci",
                   "text": "ARP, register writes and reads, frame format, RGMII timing, SDRAM pins"},
    "resets":     {"run": "resets", "status": "ci",
                   "text": "pix and eth_tx resets through CONTROL, access after release"},
    "selftest":   {"run": "short",  "status": "ci",
                   "text": "the range comparison fails on one changed expected byte"},
    "four_state": {"run": "icarus", "status": "ci",
                   "text": "150 us under Icarus, no unknown control output, host checks"},
    "ranges":     {"run": "short",  "status": "ci",
                   "text": "link lock, counters, range records against the model"},
    "relock":     {"run": "relock", "status": "ci",
                   "text": "lost lane, lost lane clock and lead, relock time, fdf_model gaps"},
    "resets_all": {"run": "resets", "status": "ci",
                   "text": "rx_a, rx_b, mem and eth_rx resets, reported ranges"},
    "regmap":     {"run": "short",  "status": "ci",
                   "text": "register reset values, unused addresses, STATUS binding bit"},
    "records":    {"run": "short",  "status": "ci",
                   "text": "every record bit for bit in order, record latency"},
    "clips":      {"run": "short",  "status": "open",
                   "text": "every clip frame bit for bit in order"},
    "crossing":   {"run": "stitch", "status": "ci",
                   "text": "blobs across boundaries, dense bars, every record, one per crossing"},
    "crossing_offset": {"run": "stitch_offset", "status": "ci",
                        "text": "the same scene with other lane skews and clock offsets"},
    "skew0":      {"run": "skew0",  "status": "ci",
                   "text": "the same scene without lane skew, counters, ranges and every record"},
}

# Testbench checks by mode, as patterns on their names
HOST_CHECKS = (r"simulation|arp_reply|register_writes|register_readback|identity|"
               r"read_after_write|bad_requests|sdram_idle|outputs_known|frame_\w+|"
               r"record_sequence|rgmii_tx_timing|time_limit")
LINK_CHECKS = r"links_locked|status_locks|crc_failures_[ab]|relocks_[ab]|time_limit"
SELECTION = {
    "host":       HOST_CHECKS,
    "four_state": HOST_CHECKS,
    "resets":     HOST_CHECKS + r"|reset_(pix|eth_tx)_\w+",
    "ranges":     LINK_CHECKS,
    "relock":     LINK_CHECKS,
    "resets_all": r"reset_(rx_a|rx_b|mem|eth_rx)_\w+|time_limit",
    "regmap":     r"reset_values|unused_addresses|status_binding",
    "crossing":   r"record_sequence|frame_sequence|time_limit",
    "crossing_offset": r"record_sequence|frame_sequence|time_limit",
    "skew0":      LINK_CHECKS + r"|record_sequence|frame_sequence",
}

USAGE = """usage: run_top.py sim RUN | check MODE... | list
a diagnostic run takes extra plusargs from TOP_PLUSARGS and its directory from TOP_RUNS"""


# ============================================================================
# Support functions
# ============================================================================
def case_settings(path):
    """Plain settings and fault entries of a case file."""
    settings, faults = {}, []
    with open(path) as handle:
        for raw in handle:
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            if "=" in line.split()[0] or (len(line.split()) > 1 and line.split()[1] == "="):
                key, value = [part.strip() for part in line.split("=", 1)]
                settings[key] = value
            else:
                words = line.split()
                fields = dict(word.split("=", 1) for word in words[1:])
                faults.append((words[0], fields))
    return settings, faults


def counter_plusargs(faults):
    """Expected CRC and relock counters, where the case makes them exact.
    The training after power-on is the first relock of each link."""
    relocks = {"a": 1, "b": 1}
    crc = {"a": 0, "b": 0}
    for kind, fields in faults:
        if kind == "crc_fault":
            crc[fields["link"]] += 1
        elif kind in ("lane_fault", "clock_fault"):
            if int(fields["last"], 0) > int(fields["first"], 0):
                relocks[fields["link"]] += 1
    arguments = ["+relocks_a=%d" % relocks["a"], "+relocks_b=%d" % relocks["b"]]
    if relocks["a"] == 1 and relocks["b"] == 1:
        arguments += ["+crc_a=%d" % crc["a"], "+crc_b=%d" % crc["b"]]
    return arguments


def read_hex_records(path):
    records = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                records.append(bytes.fromhex(line))
    return records


def field(record, first, width):
    return int.from_bytes(record[first:first + width], "big")


def describe(record):
    if record[0] == 2:
        return "range seq %d cause 0x%02x swath %d..%d lines %d..%d" % (
            field(record, 4, 4), record[1], field(record, 8, 2), field(record, 10, 2),
            field(record, 12, 4), field(record, 16, 4))
    if record[0] == 1:
        return "defect seq %d flags 0x%02x class %d top %d height %d left %d peak %d" % (
            field(record, 4, 4), record[1], record[2], field(record, 24, 4),
            field(record, 22, 2), field(record, 18, 2), field(record, 10, 2))
    return "record of type %d" % record[0]


def line_times(path):
    table = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            words = line.split()
            table.append({"start": (float(words[1]), float(words[4])),
                          "end": (float(words[2]), float(words[5])),
                          "faulted": (words[3] == "1", words[6] == "1")})
    return table


def events(path):
    result = []
    with open(path) as handle:
        for line in handle:
            if not line.startswith("#"):
                words = line.split()
                result.append((float(words[0]), words[1], words[2]))
    return result


def line_at(table, link, when):
    """Line of a link that started last at or before a time."""
    line = -1
    for index, entry in enumerate(table):
        if 0 < entry["start"][link] <= when:
            line = index
    if line == len(table) - 1 and table:
        line += int((when - table[-1]["start"][link]) / LINE_PS)
    return line


class Log:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, ok, name, detail):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# ============================================================================
# Simulation of one run
# ============================================================================
def simulate(run):
    settings = RUNS[run]
    directory = os.path.join(RUNS_DIRECTORY, run)
    expected = os.path.join(directory, "expected")
    os.makedirs(expected, exist_ok=True)
    case = os.path.join(ROOT, settings["case"])
    status = {"run": run, "exit": None, "seconds": 0.0, "note": ""}

    generate = subprocess.run([MODEL, "gen", case, expected], capture_output=True, text=True)
    if generate.returncode != 0:
        status["note"] = "fdf_model gen failed: " + generate.stderr.strip()
    else:
        values, faults = case_settings(case)
        arguments = ["vvp", "-n", VVP] if run == "icarus" else [SIM]
        arguments += ["+link_a=" + os.path.join(expected, "link_a.hex"),
                     "+link_b=" + os.path.join(expected, "link_b.hex"),
                     "+ppm_a=" + values.get("ppm_a", "0"),
                     "+ppm_b=" + values.get("ppm_b", "0"),
                     "+registers=" + os.path.join(expected, "registers.hex"),
                     "+out=" + directory] + counter_plusargs(faults) + settings["plusargs"]
        arguments += os.environ.get("TOP_PLUSARGS", "").split()
        start = time.time()
        with open(os.path.join(directory, "sim.log"), "w") as log:
            try:
                result = subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=SIM_TIMEOUT)
                status["exit"] = result.returncode
            except subprocess.TimeoutExpired:
                status["note"] = "time-out after %d s" % SIM_TIMEOUT
            except OSError as error:
                status["note"] = "cannot start the simulation: %s" % error
        status["seconds"] = round(time.time() - start, 1)

    with open(os.path.join(directory, "status.json"), "w") as handle:
        json.dump(status, handle)
    print("run %s: exit %s in %.1f s %s" % (run, status["exit"], status["seconds"], status["note"]))
    return 0


# ============================================================================
# Checks
# ============================================================================
def simulation_checks(log, run, selection):
    """The testbench's own checks, taken from the simulation log."""
    directory = os.path.join(RUNS_DIRECTORY, run)
    try:
        with open(os.path.join(directory, "status.json")) as handle:
            status = json.load(handle)
        with open(os.path.join(directory, "sim.log")) as handle:
            text = handle.read()
    except OSError:
        log.report(False, "simulation", "run %s has not been simulated" % run)
        return False

    finished = re.search(r"^tb_fdf_top: \d+ passed, \d+ failed", text, re.M) is not None
    log.report(status["exit"] == 0 and finished, "simulation",
               "run %s, exit %s after %.1f s%s" % (run, status["exit"], status["seconds"],
                                                   "" if finished else ", no closing line"))
    for match in re.finditer(r"^(PASS|FAIL) (\w+): (.*)$", text, re.M):
        if selection(match.group(2)):
            log.report(match.group(1) == "PASS", match.group(2), match.group(3))
    return finished


def compare_ranges(log, name, received, expected):
    """Range records in order, all bytes but the record sequence number.
    Ranges with cause bit 2 or 4 depend on rates and are left out."""
    def plain(records):
        return [r[:4] + b"\0\0\0\0" + r[8:] for r in records
                if r[0] == 2 and not r[1] & 0x14]

    got, want = plain(received), plain(expected)
    for index in range(max(len(got), len(want))):
        if index >= len(got) or index >= len(want) or got[index] != want[index]:
            log.report(False, name, "range %d differs: received %s, expected %s" % (
                index,
                describe(got[index]) if index < len(got) else "none",
                describe(want[index]) if index < len(want) else "none"))
            return False
    log.report(len(want) > 0, name, "%d range records match" % len(want)
               if want else "the case expects no range record, so nothing was compared")
    return len(want) > 0


def predict(log, run, case, received, gaps):
    """Model files for the power-on fate that the design reported, and with
    gaps for its relock times too. None when the model refuses the ranges."""
    directory = os.path.join(RUNS_DIRECTORY, run, "predicted")
    os.makedirs(directory, exist_ok=True)
    arguments = [MODEL, "gen", case, directory, "--power-on", received]
    if gaps:
        arguments += ["--gaps", received]
    result = subprocess.run(arguments, capture_output=True, text=True)
    if result.returncode != 0:
        log.report(False, "prediction", "fdf_model gen exit %d, %s" % (
            result.returncode, " ".join(result.stderr.strip().splitlines()[-2:])))
        return None
    taken = [line.split(", ", 1)[1] for line in result.stdout.splitlines() if "power-on taken" in line]
    log.report(bool(taken), "prediction", taken[0] if taken else "no power-on fate printed")
    return directory if taken else None


def run_gaps(log, case, received):
    result = subprocess.run([MODEL, "gaps", case, received], capture_output=True, text=True)
    message = (result.stdout + result.stderr).strip().splitlines()
    log.report(result.returncode == 0, "model_gaps",
               "fdf_model gaps exit %d%s" % (result.returncode,
                                              ", " + message[-1] if message else ""))
    return result.returncode == 0


def check_relock(log, directory, received):
    table = line_times(os.path.join(directory, "line_times.txt"))
    changes = events(os.path.join(directory, "events.txt"))
    # adjacent ranges form one block, whatever their causes
    blocks = []
    for record in sorted((r for r in received if r[0] == 2), key=lambda r: field(r, 12, 4)):
        if blocks and field(record, 12, 4) <= field(blocks[-1], 16, 4) + 1:
            merged = bytearray(blocks[-1])
            merged[16:20] = max(field(record, 16, 4), field(merged, 16, 4)).to_bytes(4, "big")
            blocks[-1] = bytes(merged)
        else:
            blocks.append(record)
    losses = []
    for link in (0, 1):
        index = 0
        while index < len(table):
            if table[index]["faulted"][link]:
                first = index
                while index + 1 < len(table) and table[index + 1]["faulted"][link]:
                    index += 1
                if index > first:
                    losses.append((link, first, index))
            index += 1
    if not losses:
        log.report(False, "relock", "the case has no loss of two or more lines")
        return

    for link, first, last in losses:
        name = "relock_%s_line_%d" % ("ab"[link], first)
        lock = "lock_" + "ab"[link]
        end = table[last]["end"][link]
        rise = [when for when, kind, value in changes if kind == lock and value == "1" and when > end]
        fell = [when for when, kind, value in changes if kind == lock and value == "0"
                and table[first]["start"][link] - 3 * LINE_PS <= when <= end + LINE_PS]
        block = [r for r in blocks if field(r, 12, 4) <= last <= field(r, 16, 4)]
        by_lock = (rise[0] - end) / LINE_PS if rise and fell else None
        by_range = field(block[0], 16, 4) - last if block else None
        detail = "loss at lines %d..%d, %s, reported block ends %s" % (
            first, last,
            "lock back %.1f lines after it" % by_lock if by_lock is not None else
            "lock indicator %s" % ("did not fall" if not fell else "did not return"),
            "%d lines after it" % by_range if block else "nowhere")
        log.report(by_lock is not None and by_lock <= RELOCK_MAX and
                   by_range is not None and by_range <= RELOCK_MAX, name, detail)


def check_reset_ranges(log, directory, received, expected):
    """Every predicted uninspected line is reported, and every other reported
    line lies between a reset request and 256 lines after its release."""
    table = line_times(os.path.join(directory, "line_times.txt"))
    changes = events(os.path.join(directory, "events.txt"))
    windows = []
    requests = [when for when, kind, value in changes if kind == "reset_request"]
    for when in requests:
        windows.append((line_at(table, 0, when) - 2, line_at(table, 0, when) + RELOCK_MAX + 2))

    def lines(records):
        covered = set()
        for record in records:
            if record[0] == 2:
                covered.update(range(field(record, 12, 4), field(record, 16, 4) + 1))
        return covered

    got, want = lines(received), lines(expected)
    missing = sorted(want - got)
    extra = sorted(line for line in got - want
                   if not any(low <= line <= high for low, high in windows))
    log.report(not missing, "reset_predicted_ranges",
               "%d predicted uninspected lines, %d not reported%s" % (
                   len(want), len(missing), " (first %d)" % missing[0] if missing else ""))
    log.report(bool(requests) and not extra, "reset_extra_ranges",
               "%d resets requested, %d reported lines outside their windows%s" % (
                   len(requests), len(extra), " (first %d)" % extra[0] if extra else ""))


def check_records(log, directory, received, expected):
    """Every record bit for bit, sequence number included. A defect record
    may be missing only inside a reported range with cause bit 2 or 4."""
    timing = [r for r in received if r[0] == 2 and r[1] & 0x14]

    def excused(record):
        top = field(record, 24, 4)
        bottom = top + field(record, 22, 2) - 1
        return record[0] == 1 and any(field(r, 12, 4) <= top and bottom <= field(r, 16, 4)
                                      for r in timing)

    if not any(r[0] == 1 for r in received) and any(r[0] == 1 for r in expected):
        log.report(False, "records_exact",
                   "no defect record received, %d expected: the stripe pipeline and record "
                   "builder are not in the top yet" % sum(r[0] == 1 for r in expected))
        return
    got = [r for r in received if not (r[0] == 2 and r[1] & 0x14)]
    want = [r for r in expected if not excused(r)]
    relaxed = bool(timing)
    for index in range(max(len(got), len(want))):
        a = got[index] if index < len(got) else None
        b = want[index] if index < len(want) else None
        same = a is not None and b is not None and (
            a == b or (relaxed and a[:4] + a[8:] == b[:4] + b[8:]))
        if not same:
            log.report(False, "records_exact", "record %d differs: received %s, expected %s" % (
                index, describe(a) if a else "none", describe(b) if b else "none"))
            return
    log.report(len(want) > 0, "records_exact", "%d records match%s" % (
        len(want), ", sequence compared up to the first timing range" if relaxed else ""))


def check_latency(log, directory, received):
    table = line_times(os.path.join(directory, "line_times.txt"))
    arrivals = {}
    with open(os.path.join(directory, "received_arrivals.txt")) as handle:
        for line in handle:
            if not line.startswith("#"):
                sequence, when = line.split()
                arrivals[int(sequence)] = float(when)
    worst = None
    for record in received:
        if record[0] != 1:
            continue
        bottom = field(record, 24, 4) + field(record, 22, 2) - 1
        latency = line_at(table, 0, arrivals[field(record, 4, 4)]) - bottom
        if worst is None or latency > worst[0]:
            worst = (latency, field(record, 4, 4))
    if worst is None:
        log.report(False, "record_latency", "no defect record received, nothing to measure")
    else:
        log.report(worst[0] <= LATENCY_MAX, "record_latency",
                   "worst %d lines after the last line of its blob (record %d)" % worst)


def check_clips(log, directory, expected_directory):
    received = read_hex_records(os.path.join(directory, "received_clips.hex"))
    expected = read_hex_records(os.path.join(expected_directory, "clips.hex"))
    if not received and expected:
        log.report(False, "clips_exact", "no clip frame received, %d expected: the SDRAM ring "
                   "and clip cutter are not in the top yet" % len(expected))
        return
    for index in range(max(len(received), len(expected))):
        a = received[index] if index < len(received) else None
        b = expected[index] if index < len(expected) else None
        if a != b:
            log.report(False, "clips_exact", "clip frame %d differs" % index)
            return
    log.report(len(expected) > 0, "clips_exact", "%d clip frames match" % len(expected))


def stroke_defects(path):
    """Planted defects across stripe boundaries, from the model's truth file."""
    found = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 8 and words[0] == "defect" and words[2] in STROKE_KINDS:
                found.append((int(words[1]), words[2], tuple(int(word) for word in words[4:8])))
    return found


def record_box(record):
    top = field(record, 24, 4)
    return (field(record, 18, 2), top, field(record, 20, 2), top + max(field(record, 22, 2), 1) - 1)


def overlaps(first, second):
    return (first[0] <= second[2] and second[0] <= first[2] and
            first[1] <= second[3] and second[1] <= first[3])


def crossing_fault(defects, records):
    """The first planted defect that is not reported by exactly one defect
    record, or whose record misses one of its stripes or pixels."""
    for number, kind, box in defects:
        where = "%s %d at columns %d..%d, lines %d..%d" % (kind, number, box[0], box[2], box[1], box[3])
        over = [r for r in records if r[0] == 1 and overlaps(record_box(r), box)]
        if len(over) != 1:
            return "%s lies under %d defect records" % (where, len(over))
        stripes = sum(1 << stripe for stripe in range(4)
                      if box[0] < (stripe + 1) * STRIPE_CORE and box[2] >= stripe * STRIPE_CORE)
        if over[0][3] != stripes:
            return "%s has stripe field 0x%x, expected 0x%x" % (where, over[0][3], stripes)
        cover = record_box(over[0])
        if cover[0] > box[0] or cover[1] > box[1] or cover[2] < box[2] or cover[3] < box[3]:
            return "%s is not covered by the box of %s" % (where, describe(over[0]))
    return None


def check_crossing(log, received, expected, expected_directory):
    try:
        defects = stroke_defects(os.path.join(expected_directory, "truth.txt"))
    except OSError as error:
        log.report(False, "crossing_records", "missing file: %s" % error)
        return
    if not defects:
        log.report(False, "crossing_records", "the case plants no defect across a stripe boundary")
        return

    fault = crossing_fault(defects, received)
    kinds = ", ".join("%d %s" % (sum(d[1] == kind for d in defects), kind) for kind in STROKE_KINDS)
    log.report(fault is None, "crossing_records", fault or
               "%d planted defects (%s), each in exactly one record over its stripes" % (len(defects), kinds))

    # The check passes on the model's records and fails on a second copy of
    # one of them or on a changed stripe field.
    first = next((i for i, r in enumerate(expected)
                  if r[0] == 1 and overlaps(record_box(r), defects[0][2])), None)
    if first is None:
        log.report(False, "crossing_selftest", "no expected record over %s %d" % defects[0][:2])
        return
    changed = bytearray(expected[first])
    changed[3] ^= 0x01
    baseline = crossing_fault(defects, expected) is None
    doubled = crossing_fault(defects, expected + [expected[first]]) is not None
    stripes = crossing_fault(defects, expected[:first] + [bytes(changed)] + expected[first + 1:]) is not None
    log.report(baseline and doubled and stripes, "crossing_selftest",
               "expected records %s, a doubled record %s, a changed stripe field %s" % (
                   "pass" if baseline else "FAIL", "fails" if doubled else "PASSES",
                   "fails" if stripes else "PASSES"))


def check_selftest(log, received, expected):
    """The comparison passes on a copy of the received ranges and fails
    when one byte of one expected range is changed."""
    if not any(r[0] == 2 and not r[1] & 0x14 for r in received):
        log.report(False, "selftest", "no range record received to build the test from")
        return
    quiet = Log()
    good = list(received)
    bad = list(received)
    index = next(i for i, r in enumerate(bad) if r[0] == 2 and not r[1] & 0x14)
    damaged = bytearray(bad[index])
    damaged[15] ^= 0x01
    bad[index] = bytes(damaged)
    stdout = sys.stdout
    sys.stdout = open(os.devnull, "w")
    try:
        baseline = compare_ranges(quiet, "copy", received, good)
        caught = not compare_ranges(quiet, "damaged", received, bad)
    finally:
        sys.stdout.close()
        sys.stdout = stdout
    log.report(baseline and caught, "selftest",
               "identical ranges %s, first line of range %d changed by one %s" % (
                   "pass" if baseline else "FAIL", index, "fails" if caught else "PASSES"))


def check_mode(log, mode):
    run = MODES[mode]["run"]
    directory = os.path.join(RUNS_DIRECTORY, run)
    expected_directory = os.path.join(directory, "expected")
    case = os.path.join(ROOT, RUNS[run]["case"])
    print("---- mode %s (%s, run %s)" % (mode, MODES[mode]["status"], run))

    if mode in SELECTION:
        pattern = re.compile("(%s)$" % SELECTION[mode])
        if not simulation_checks(log, run, lambda name: pattern.match(name) is not None):
            return
    if mode in ("host", "regmap", "four_state"):
        return

    received_path = os.path.join(directory, "received_records.hex")
    try:
        received = read_hex_records(received_path)
    except OSError as error:
        log.report(False, mode, "missing file: %s" % error)
        return
    if mode == "relock":
        run_gaps(log, case, received_path)
        check_relock(log, directory, received)
    if mode != "selftest":
        expected_directory = predict(log, run, case, received_path, mode == "relock")
        if expected_directory is None:
            return
    try:
        expected = read_hex_records(os.path.join(expected_directory, "records.hex"))
    except OSError as error:
        log.report(False, mode, "missing file: %s" % error)
        return

    if mode in ("ranges", "relock", "skew0"):
        compare_ranges(log, "range_records", received, expected)
    if mode == "resets_all":
        check_reset_ranges(log, directory, received, expected)
    elif mode == "selftest":
        check_selftest(log, received, expected)
    elif mode in ("records", "skew0"):
        check_records(log, directory, received, expected)
        check_latency(log, directory, received)
    elif mode in ("crossing", "crossing_offset"):
        check_records(log, directory, received, expected)
        check_latency(log, directory, received)
        check_crossing(log, received, expected, expected_directory)
    elif mode == "clips":
        check_clips(log, directory, expected_directory)


def main(arguments):
    if len(arguments) == 2 and arguments[0] == "sim" and arguments[1] in RUNS:
        return simulate(arguments[1])
    if len(arguments) == 1 and arguments[0] == "list":
        for mode, entry in MODES.items():
            print("%-15s %-5s %-13s %s" % (mode, entry["status"], entry["run"], entry["text"]))
        return 0
    if len(arguments) >= 2 and arguments[0] == "check" and all(m in MODES for m in arguments[1:]):
        log = Log()
        for mode in arguments[1:]:
            check_mode(log, mode)
        print("%d passed, %d failed" % (log.passed, log.failed))
        return 1 if log.failed else 0
    print(USAGE, file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
