#!/usr/bin/env python3
# ============================================================================
# run_top.py  runs and checks the top-level testbench modes
# ============================================================================
import glob
import io
import json
import os
import re
import subprocess
import sys
import time

ROOT  = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "top")
MODEL = os.path.join(ROOT, "build", "model", "fdf_model")
CASES = os.path.join(ROOT, "tests", "cases")
SIM   = os.path.join(BUILD, "obj", "tb_fdf_top")
VVP   = os.path.join(BUILD, "icarus", "tb_fdf_top.vvp")
RUNS_DIRECTORY = os.environ.get("TOP_RUNS", BUILD)

SIM_TIMEOUT = 600
LINE_PS     = 8533333.3
RELOCK_MAX  = 256
LATENCY_MAX = 2048
STRIPE_CORE = 512
STROKE_KINDS = ("u_shape", "span", "join")
FRAME_BITS  = 4192

# Register names of the interface specification, section 6, with the low
# bit of the field that a directed case compares
REGISTERS = {
    "ID": (0x000, 0), "VERSION": (0x001, 0), "CONTROL": (0x002, 0), "STATUS": (0x003, 0),
    "SWATH": (0x004, 16), "MAC_HIGH": (0x010, 0), "MAC_LOW": (0x011, 0), "IP_ADDRESS": (0x012, 0),
    "FILTER_SHIFT": (0x119, 0), "CANDIDATE_THRESHOLD": (0x11A, 0),
    "REFERENCE_THRESHOLD": (0x120, 0), "MARGIN": (0x121, 0), "CLASS_DEADLINE": (0x122, 0),
    "BAR_WIDTH": (0x123, 0), "BAR_LENGTH": (0x124, 0), "SERIF_AREA": (0x125, 0),
    "SERIF_EXTENT": (0x126, 0), "LARGE_AREA": (0x127, 0), "LARGE_EXTENT": (0x128, 0),
    "THRESHOLD_BASE": (0x130, 0), "THRESHOLD_BAR": (0x131, 0), "THRESHOLD_SERIF": (0x132, 0),
    "THRESHOLD_JOG": (0x133, 0), "THRESHOLD_MAIN": (0x134, 0), "THRESHOLD_LOWEST": (0x135, 0),
    "CLIP_RATE": (0x150, 0), "CLIP_DEPTH": (0x151, 0),
    "CLIPS_DROPPED": (0x200, 0), "CLIPS_LOST": (0x201, 0), "RECORDS_DROPPED": (0x202, 0),
    "UNINSPECTED_LINES": (0x203, 0), "CRC_FAILURES_A": (0x204, 0), "CRC_FAILURES_B": (0x205, 0),
    "RELOCKS_A": (0x206, 0), "RELOCKS_B": (0x207, 0), "FRAME_ERRORS": (0x208, 0),
    "REQUESTS_DISCARDED": (0x209, 0), "RANGES_WIDENED": (0x20A, 0),
    "CANDIDATES": (0x220, 0), "FEATURES": (0x221, 0), "FEATURES_FORCED": (0x222, 0),
    "FEATURES_LARGE": (0x223, 0), "PROVISIONAL": (0x224, 0), "BLOB_PARTS": (0x225, 0),
    "BLOBS_WAITING": (0x226, 0), "STORE_FULL": (0x227, 0), "DEADLINE_EXPIRED": (0x228, 0),
    "STALE_LABELS": (0x229, 0), "FEATURE_OVERFLOWS": (0x22A, 0), "BLOB_OVERFLOWS": (0x22B, 0),
    "CROWDED_PARTS": (0x22C, 0), "STITCH_OVERFLOWS": (0x22D, 0),
}
REGISTERS.update({"FILTER_WEIGHT[%d]" % i: (0x100 + i, 0) for i in range(25)})
REGISTERS.update({"REJECTED[%d]" % i: (0x210 + i, 0) for i in range(8)})

DOMAINS = ("rx_a", "rx_b", "pix", "mem", "eth_tx", "eth_rx")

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


def directed_cases():
    """Top-level cases with host or expect entries, by name, each with the
    description of its banner."""
    found = {}
    for path in sorted(glob.glob(os.path.join(CASES, "top_*.cfg"))):
        name = os.path.basename(path)[len("top_"):-len(".cfg")]
        text, directed = None, False
        with open(path) as handle:
            for raw in handle:
                banner = re.match(r"#\s*top_%s\.cfg\s+(\S.*)$" % re.escape(name), raw.strip())
                if banner and text is None:
                    text = banner.group(1)
                words = raw.split("#", 1)[0].split()
                directed = directed or bool(words) and words[0] in ("host", "expect")
        if directed:
            found[name] = text or "no description in the banner of the case file"
    return found


# Directed runs, each with a mode of its own name
DIRECTED = directed_cases()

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
    "expect_selftest": {"run": None, "status": "ci",
                        "text": "every expect kind fails on a bad input and passes on a good one"},
}
# A directed case named like a run or mode would hide it, so it stops the
# script.
for name, text in DIRECTED.items():
    if name in RUNS or name in MODES:
        sys.exit("run_top.py: case top_%s.cfg takes the name of a run or mode" % name)
    RUNS[name] = {"case": "tests/cases/top_%s.cfg" % name, "plusargs": [], "directed": True}
    MODES[name] = {"run": name, "status": "ci", "text": text}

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
DIRECTED_CHECKS = (r"host_plan|frame_\w+|record_sequence|time_limit|"
                   r"reset_(rx_a|rx_b|pix|mem|eth_tx|eth_rx)_\w+")

USAGE = """usage: run_top.py sim RUN | check MODE... | list | directed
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
            if not line or line.split()[0] in ("host", "expect"):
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
# Directed cases
# ============================================================================
class CaseError(Exception):
    pass


def directed_entries(path, key):
    """The host or expect entries of a case file, with their line numbers."""
    found = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.split("#", 1)[0].split()
            if words and words[0] == key:
                found.append((number, words[1:]))
    return found


def split_fields(number, words, allowed, required=()):
    fields = {}
    for word in words:
        if "=" not in word:
            raise CaseError("line %d: unparsed word '%s'" % (number, word))
        name, value = word.split("=", 1)
        if name not in allowed:
            raise CaseError("line %d: unknown field '%s'" % (number, name))
        fields[name] = value
    for name in required:
        if name not in fields:
            raise CaseError("line %d: field '%s' missing" % (number, name))
    return fields


def number(text, where):
    try:
        return int(text, 0)
    except ValueError:
        raise CaseError("%s: '%s' is not an integer" % (where, text))


def span(text, where):
    """A..B or a single value, as a pair."""
    low, _, high = text.partition("..")
    return number(low, where), number(high if high else low, where)


def register(name, where):
    key = name.upper()
    if key not in REGISTERS:
        raise CaseError("%s: unknown register '%s'" % (where, name))
    return REGISTERS[key]


def slot_starts(path):
    """Start of the first data bit of every slot of lane 0, in bit times."""
    starts, position = [], 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or len(line) < 12 or line[2] != "0":
                continue
            position += int(line[4:12], 16)
            if line[0] != "4":
                starts.append(position)
                position += FRAME_BITS
    return starts


def host_plan(case, expected):
    """Plan file lines of the host entries, the timed ones in the order of
    their nominal times, and the reads after the drain last."""
    values, _ = case_settings(case)
    starts = {link: slot_starts(os.path.join(expected, "link_%s.hex" % link)) for link in "ab"}
    units = {link: 1.0e6 / (520.0 * (1.0 + int(values.get("ppm_" + link, "0"), 0) * 1.0e-6))
             for link in "ab"}
    timed, stops, reads = [], [], []
    resets = 0
    for line, words in directed_entries(case, "host"):
        where = "line %d" % line
        if not words:
            raise CaseError("%s: host entry without a kind" % where)
        kind, rest = words[0], words[1:]
        if kind == "read":
            if not rest:
                raise CaseError("%s: read names no register" % where)
            reads += [register(name, where)[0] for name in rest]
            continue
        if kind == "clock_stop":
            fields = split_fields(line, rest, ("link", "from", "line", "offset_ns", "duration_ns"),
                                  ("link", "offset_ns", "duration_ns"))
            link = fields["link"]
            origin = fields.get("from", "line")
            if link not in "ab" or len(link) != 1 or origin not in ("line", "reset"):
                raise CaseError("%s: link must be a or b, from must be line or reset" % where)
            offset = number(fields["offset_ns"], where)
            length = number(fields["duration_ns"], where)
            if origin == "reset":
                if resets == 0:
                    raise CaseError("%s: clock stop from a reset that no earlier entry sends" % where)
                stops.append(("X", "ab".index(link), resets - 1, offset, length))
            else:
                slot = number(fields.get("line", "x"), where)
                stops.append(("S", "ab".index(link), slot, offset, length))
            continue
        if kind not in ("write", "reset"):
            raise CaseError("%s: unknown host entry '%s'" % (where, kind))

        common = ("link", "line", "phase", "after", "domain")
        fields, pairs = {}, []
        for word in rest:
            name, equals, value = word.partition("=")
            if not equals:
                raise CaseError("%s: unparsed word '%s'" % (where, word))
            if name in common:
                fields[name] = value
            elif kind == "write":
                pairs.append((register(name, where)[0], number(value, where) & 0xFFFFFFFF))
            else:
                raise CaseError("%s: unknown field '%s'" % (where, name))
        link = fields.get("link", "a")
        phase = fields.get("phase", "start")
        if link not in ("a", "b") or phase not in ("start", "end") or "line" not in fields:
            raise CaseError("%s: needs line=, link a or b and phase start or end" % where)
        slot = number(fields["line"], where)
        try:
            after = float(fields.get("after", "0"))
        except ValueError:
            raise CaseError("%s: after must be a number of line periods" % where)
        if slot >= len(starts[link]):
            raise CaseError("%s: link %s has no slot %d" % (where, link, slot))
        start = 1000.0 + (starts[link][slot] + (FRAME_BITS if phase == "end" else 0)) * units[link]
        at = start + after * LINE_PS
        head = "%d %d %d %d" % ("ab".index(link), slot, phase == "end", round(after * LINE_PS / 1000.0))
        if kind == "write":
            if not 1 <= len(pairs) <= 32:
                raise CaseError("%s: a write needs 1 to 32 registers" % where)
            timed.append((at, "W %s %d %s" % (head, len(pairs), " ".join(
                "%03x %08x" % pair for pair in pairs)), None))
        else:
            if fields.get("domain") not in DOMAINS:
                raise CaseError("%s: domain must be one of %s" % (where, ", ".join(DOMAINS)))
            timed.append((at, "R %s %d" % (head, DOMAINS.index(fields["domain"])), resets))
            resets += 1

    # A stop counted from a reset follows the last reset before it in the
    # file, and the testbench numbers resets in the order it sends them.
    timed.sort(key=lambda entry: entry[0])
    order = [entry[2] for entry in timed if entry[2] is not None]
    lines = [entry[1] for entry in timed]
    lines += ["%s %d %d %d %d" % (kind, link, order.index(at) if kind == "X" else at, offset, length)
              for kind, link, at, offset, length in stops]
    for line, words in directed_entries(case, "expect"):
        for word in words[1:] if words and words[0] == "register" else []:
            name = word.partition("=")[0].upper()
            if name in REGISTERS and REGISTERS[name][0] not in reads:
                reads.append(REGISTERS[name][0])
    lines += ["Q %03x" % address for address in reads]
    return lines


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
    for stale in ("sim.log", "results.txt", "received_records.hex"):
        if os.path.exists(os.path.join(directory, stale)):
            os.remove(os.path.join(directory, stale))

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
                     "+out=" + directory] + settings["plusargs"]
        if settings.get("directed"):
            plan = os.path.join(directory, "plan.txt")
            try:
                lines = host_plan(case, expected)
                with open(plan, "w") as handle:
                    handle.write("# host plan of %s\n" % os.path.basename(case))
                    handle.write("".join(line + "\n" for line in lines))
                arguments.append("+plan=" + plan)
            except (CaseError, OSError) as error:
                status["note"] = "host plan not built: %s" % error
                arguments = None
        else:
            arguments += counter_plusargs(faults)
    if status["note"] == "" and arguments:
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
    except OSError:
        log.report(False, "simulation", "run %s has not been simulated" % run)
        return False
    try:
        with open(os.path.join(directory, "sim.log")) as handle:
            text = handle.read()
    except OSError:
        log.report(False, "simulation", "run %s has no log, %s" % (run, status["note"] or "no note"))
        return False

    finished = re.search(r"^tb_fdf_top: \d+ passed, \d+ failed", text, re.M) is not None
    error = re.search(r"^.*%Error: .*$", text, re.M)
    log.report(status["exit"] == 0 and finished, "simulation",
               "run %s, exit %s after %.1f s%s%s%s" % (
                   run, status["exit"], status["seconds"], "" if finished else ", no closing line",
                   ", " + error.group(0).strip() if error else "",
                   ", " + status["note"] if status["note"] else ""))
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
    """Both lists in order, every byte. An expected defect record that lies
    inside a received range with cause bit 2 or 4 may be missing, and from
    such a range or missing record on the sequence number is not compared."""
    def timing(record):
        return record[0] == 2 and record[1] & 0x14

    losses = [r for r in received if timing(r)]

    def excused(record):
        if record[0] != 1:
            return False
        swath = field(record, 8, 2)
        first, last = record_lines(record)
        return any((field(r, 8, 2), field(r, 12, 4)) <= (swath, first) and
                   (swath, last) <= (field(r, 10, 2), field(r, 16, 4)) for r in losses)

    def same(got, want, relaxed):
        return got == want or (relaxed and got[:4] + got[8:] == want[:4] + want[8:])

    want = [r for r in expected if not timing(r)]
    position, skipped, relaxed = 0, 0, False
    for index, record in enumerate(received):
        if timing(record):
            relaxed = True
            continue
        while position < len(want) and not same(record, want[position], relaxed) \
                and excused(want[position]):
            position, skipped, relaxed = position + 1, skipped + 1, True
        if position == len(want) or not same(record, want[position], relaxed):
            log.report(False, "records_exact", "received record %d differs: received %s, expected %s" % (
                index, describe(record),
                describe(want[position]) if position < len(want) else "none"))
            return
        position += 1
    missing = [r for r in want[position:] if not excused(r)]
    if missing:
        log.report(False, "records_exact", "%d expected records missing after the last received "
                   "record, first: %s" % (len(missing), describe(missing[0])))
        return
    skipped += len(want) - position
    log.report(len(want) > 0, "records_exact", "%d of %d expected records match%s%s" % (
        len(want) - skipped, len(want),
        ", %d missing inside reported losses" % skipped if skipped else "",
        ", sequence compared up to the first loss" if relaxed else ""))


def check_records_selftest(log, expected):
    """records_exact on the model's records changed around one defect record:
    lost inside a reported cause 4 range or delivered after one must pass, a
    changed byte, a missing record and an extra record must fail."""
    defects = [i for i, r in enumerate(expected) if r[0] == 1]
    if not defects:
        log.report(False, "records_selftest", "no expected defect record to build the test from")
        return
    index = defects[len(defects) // 2]
    target = expected[index]
    swath = field(target, 8, 2)
    first, last = record_lines(target)
    before, after = expected[:index], expected[index + 1:]

    def loss(low, high):
        return bytes([2, 0x10, 0, 0]) + bytes(4) + swath.to_bytes(2, "big") * 2 + \
            low.to_bytes(4, "big") + high.to_bytes(4, "big") + bytes(12)

    def numbered(records):
        base = field(expected[0], 4, 4)
        return [r[:4] + (base + n).to_bytes(4, "big") + r[8:] for n, r in enumerate(records)]

    changed = bytearray(target)
    changed[10] ^= 0x01
    trials = [("a copy", list(expected), True),
              ("the record lost in a cause 4 range", numbered(before + [loss(first, last)] + after), True),
              ("the record after a cause 4 range of its lines",
               numbered(before + [loss(first, last), target] + after), True),
              ("a changed byte", before + [bytes(changed)] + after, False),
              ("the record missing", numbered(before + after), False),
              ("the record missing beside a cause 4 range",
               numbered(before + [loss(last + 1, last + 1)] + after), False),
              ("the record doubled", numbered(before + [target, target] + after), False),
              ("an extra record at the end", numbered(expected + [target]), False)]
    wrong = [text for text, received, good in trials if records_agree(received, expected)[0] != good]
    log.report(not wrong, "records_selftest",
               "wrong outcome on " + ", ".join(wrong) if wrong else
               "defect record %d: %d variants pass, %d fail as they must" % (
                   index, sum(t[2] for t in trials), sum(not t[2] for t in trials)))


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


# ============================================================================
# Expect entries of a directed case
# ============================================================================
# Every kind returns (passed, detail) and raises CaseError when the entry
# cannot be evaluated, which the caller reports as a failure.
def record_lines(record):
    if record[0] == 2:
        return field(record, 12, 4), field(record, 16, 4)
    top = field(record, 24, 4)
    return top, top + max(field(record, 22, 2), 1) - 1


def range_spans(records, swath, cause_bits=0):
    """Lines of one swath that range records cover, as merged spans. A
    range across a swath start covers the end of its first swath and the
    start of its last."""
    spans = []
    for record in records:
        if record[0] != 2 or record[1] & cause_bits != cause_bits:
            continue
        first_swath, last_swath = field(record, 8, 2), field(record, 10, 2)
        first, last = record_lines(record)
        if first_swath == last_swath == swath:
            spans.append((first, last))
        elif first_swath == swath:
            spans.append((first, 0xFFFFFFFF))
        elif last_swath == swath:
            spans.append((0, last))
    return merge(spans)


def merge(spans):
    merged = []
    for first, last in sorted(spans):
        if merged and first <= merged[-1][1] + 1:
            merged[-1] = (merged[-1][0], max(merged[-1][1], last))
        else:
            merged.append((first, last))
    return merged


def first_outside(spans, low, high):
    """First line of low..high that no span holds, or None."""
    line = low
    for first, last in spans:
        if first > line:
            break
        if last >= line:
            line = last + 1
        if line > high:
            return None
    return line if line <= high else None


def expect_register(fields, results):
    failures = []
    for name, value in fields.items():
        address, shift = register(name, "register")
        low, high = span(value, name)
        if address not in results:
            raise CaseError("%s was not read" % name)
        if results[address] is None:
            raise CaseError("the read of %s was not answered" % name)
        got = results[address] >> shift
        if not low <= got <= high:
            failures.append("%s reads %d, %s expected" % (name, got, value))
    if failures:
        return False, "; ".join(failures)
    return True, ", ".join("%s reads %s" % (name, value) for name, value in fields.items())


def counted(chosen, count, kind):
    detail = "%d %s records match, %d expected" % (len(chosen), kind, count)
    if chosen and len(chosen) != count:
        detail += ", first: " + describe(chosen[0])
    return len(chosen) == count, detail


def expect_records(fields, records):
    count = number(fields["count"], "count")
    low, high = span(fields.get("lines", "0..0xFFFFFFFF"), "lines")
    left, right = span(fields.get("columns", "0..2047"), "columns")
    chosen = [r for r in records if r[0] == 1
              and ("swath" not in fields or field(r, 8, 2) == number(fields["swath"], "swath"))
              and low <= record_lines(r)[0] and record_lines(r)[1] <= high
              and left <= field(r, 18, 2) and field(r, 20, 2) <= right
              and ("class" not in fields or r[2] == number(fields["class"], "class"))
              and ("flags" not in fields or r[1] == number(fields["flags"], "flags"))]
    return counted(chosen, count, "defect")


def expect_range(fields, records):
    swath = number(fields["swath"], "swath")
    first, last = span(fields["lines"], "lines")
    cause = number(fields["cause"], "cause")
    ranges = [r for r in records if r[0] == 2]
    found = [r for r in ranges if field(r, 8, 2) == swath and field(r, 10, 2) == swath
             and record_lines(r) == (first, last) and r[1] == cause]
    near = [r for r in ranges if field(r, 8, 2) <= swath <= field(r, 10, 2)
            and record_lines(r)[0] <= last and first <= record_lines(r)[1]]
    if found:
        return True, "received: " + describe(found[0])
    return False, "not received, %s" % ("overlapping: " + describe(near[0]) if near else
                                        "no range of swath %d overlaps it" % swath)


def expect_covered(fields, records, or_record):
    swaths = [number(fields["swath"], "swath")] if "swath" in fields else sorted(
        {field(r, 8, 2) for r in records} | {field(r, 10, 2) for r in records if r[0] == 2})
    low, high = span(fields["lines"], "lines")
    cause = number(fields.get("cause", "0"), "cause")

    # With columns, a defect record covers only the columns of its box
    columns = [None]
    if "columns" in fields:
        left, right = span(fields["columns"], "columns")
        step = number(fields.get("column_step", "1"), "column_step")
        if step < 1 or left > right:
            raise CaseError("columns must rise and column_step be 1 or more")
        columns = list(range(left, right + 1, step))
    elif "column_step" in fields:
        raise CaseError("column_step without columns")

    best = None
    for swath in swaths:
        missing = None
        for column in columns:
            spans = range_spans(records, swath, cause)
            if or_record:
                spans = merge(spans + [record_lines(r) for r in records
                                       if r[0] == 1 and field(r, 8, 2) == swath and
                                       (column is None or field(r, 18, 2) <= column <= field(r, 20, 2))])
            line = first_outside(spans, low, high)
            if line is not None:
                missing = (line, column)
                break
        if missing is None:
            return True, "swath %d lines %d..%d covered%s" % (
                swath, low, high, " in %d columns" % len(columns) if columns[0] is not None else "")
        if best is None or missing[0] > best[1]:
            best = (swath,) + missing
    if best is None:
        return False, "no record received"
    place = "line %d%s" % (best[1], " column %d" % best[2] if best[2] is not None else "")
    if "swath" not in fields and best[1] == low:
        return False, "%s is not covered in any swath" % place
    return False, "swath %d %s is not covered%s" % (
        best[0], place, " by a range with cause bits 0x%02x" % cause if cause else "")


def expect_uncovered(fields, records):
    swath = number(fields["swath"], "swath")
    low, high = span(fields["lines"], "lines")
    hits = [r for r in records if r[0] == 2 and any(
        first <= high and low <= last for first, last in range_spans([r], swath))]
    return not hits, "%d ranges overlap swath %d lines %d..%d%s" % (
        len(hits), swath, low, high, ", first: " + describe(hits[0]) if hits else "")


def expect_ranges(fields, records):
    count = number(fields["count"], "count")
    cause = number(fields.get("cause", "0"), "cause")
    chosen = [r for r in records if r[0] == 2 and r[1] & cause == cause and
              ("swath" not in fields or
               field(r, 8, 2) <= number(fields["swath"], "swath") <= field(r, 10, 2))]
    return counted(chosen, count, "range")


def expect_ranges_inside(fields, records):
    swath = number(fields["swath"], "swath")
    low, high = span(fields["lines"], "lines")
    ends = [(r, line) for r in records if r[0] == 2
            for end, line in ((8, field(r, 12, 4)), (10, field(r, 16, 4))) if field(r, end, 2) == swath]
    outside = [r for r, line in ends if not low <= line <= high]
    return not outside, "%d range ends in swath %d, %d outside lines %d..%d%s" % (
        len(ends), swath, len(outside), low, high, ", first: " + describe(outside[0]) if outside else "")


def loss_end(changes, table, link):
    """End of the last lane clock stop or faulted slot of a link, in ps."""
    ends = [float(value) for when, kind, value in changes if kind == "clock_stop_" + link]
    ends += [entry["end"]["ab".index(link)] for entry in table
             if entry["faulted"]["ab".index(link)]]
    return max(ends) if ends else None


def expect_relock(fields, changes, table):
    link = fields["link"]
    if link not in ("a", "b"):
        raise CaseError("link must be a or b")
    within = number(fields["within"], "within")
    end = loss_end(changes, table, link)
    if end is None:
        raise CaseError("the run has no loss on link %s" % link)
    lock = sorted((when, value) for when, kind, value in changes if kind == "lock_" + link)
    finish = [when for when, kind, value in changes if kind == "run_end"]
    if not finish:
        raise CaseError("the end of the run is not in the event log")
    if not lock or lock[-1][1] != "1":
        return False, "lock LED of link %s dark from %.1f line periods after the last loss to the end" % (
            link.upper(), (finish[0] - end) / LINE_PS)
    if lock[-1][0] <= end:
        return False, "lock LED of link %s never dropped after the loss ending at %.3f us" % (
            link.upper(), end / 1.0e6)
    lines = (lock[-1][0] - end) / LINE_PS
    return lines <= within, "link %s locked again %.1f line periods after the last loss, %d allowed" % (
        link.upper(), lines, within)


EXPECT_FIELDS = {
    "register": None,
    "records": (("swath", "lines", "columns", "count", "class", "flags"), ("count",)),
    "range": (("swath", "lines", "cause"), ("swath", "lines", "cause")),
    "covered": (("swath", "lines", "cause"), ("swath", "lines")),
    "covered_or_record": (("swath", "lines", "cause", "columns", "column_step"), ("lines",)),
    "uncovered": (("swath", "lines"), ("swath", "lines")),
    "ranges": (("swath", "cause", "count"), ("count",)),
    "ranges_inside": (("swath", "lines"), ("swath", "lines")),
    "model": ((), ()),
    "relock": (("link", "within"), ("link", "within")),
}


def evaluate_expect(words, number_of_line, data):
    """One expect entry on the data of a run, as (passed, detail)."""
    if not words or words[0] not in EXPECT_FIELDS:
        raise CaseError("unknown expect kind '%s'" % (words[0] if words else ""))
    kind = words[0]
    if kind == "register":
        if len(words) < 2:
            raise CaseError("register entry names no register")
        fields = split_fields(number_of_line, words[1:], [w.partition("=")[0] for w in words[1:]])
        return expect_register(fields, data["results"]())
    allowed, required = EXPECT_FIELDS[kind]
    fields = split_fields(number_of_line, words[1:], allowed, required)
    if kind == "records":
        return expect_records(fields, data["records"]())
    if kind == "range":
        return expect_range(fields, data["records"]())
    if kind in ("covered", "covered_or_record"):
        return expect_covered(fields, data["records"](), kind == "covered_or_record")
    if kind == "uncovered":
        return expect_uncovered(fields, data["records"]())
    if kind == "ranges":
        return expect_ranges(fields, data["records"]())
    if kind == "ranges_inside":
        return expect_ranges_inside(fields, data["records"]())
    if kind == "relock":
        return expect_relock(fields, data["events"](), data["times"]())
    return data["model"]()


def records_agree(received, expected):
    """The records_exact comparison, without its PASS or FAIL line."""
    quiet = Log()
    stdout, sys.stdout = sys.stdout, open(os.devnull, "w")
    try:
        check_records(quiet, None, received, expected)
    finally:
        sys.stdout.close()
        sys.stdout = stdout
    return quiet.failed == 0, "records_exact %s on %d received records" % (
        "passes" if quiet.failed == 0 else "fails", len(received))


def read_results(path):
    results = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and not line.startswith("#"):
                results[int(words[0], 16)] = None if words[1] == "unanswered" else int(words[1], 16)
    return results


def check_expects(log, run, finished):
    """Every expect entry of a directed case as one PASS or FAIL line."""
    directory = os.path.join(RUNS_DIRECTORY, run)
    case = os.path.join(ROOT, RUNS[run]["case"])
    received = os.path.join(directory, "received_records.hex")

    def model():
        stdout, sys.stdout = sys.stdout, io.StringIO()
        try:
            predicted = predict(Log(), run, case, received, False)
        finally:
            printed, sys.stdout = sys.stdout.getvalue().strip(), stdout
        if predicted is None or not os.path.exists(os.path.join(predicted, "records.hex")):
            raise CaseError("no prediction, " + printed)
        passed, detail = records_agree(read_hex_records(received),
                                       read_hex_records(os.path.join(predicted, "records.hex")))
        return passed, detail + ", " + printed.split(": ", 1)[-1]

    data = {"records": lambda: read_hex_records(received),
            "results": lambda: read_results(os.path.join(directory, "results.txt")),
            "events": lambda: events(os.path.join(directory, "events.txt")),
            "times": lambda: line_times(os.path.join(directory, "line_times.txt")),
            "model": model}
    entries = directed_entries(case, "expect")
    if not entries:
        log.report(False, "expect", "the case has no expect entry")
    for line, words in entries:
        name = "expect_" + (words[0] if words and words[0] in EXPECT_FIELDS else "entry")
        if not finished:
            log.report(False, name, "case line %d, the run did not finish" % line)
            continue
        try:
            passed, detail = evaluate_expect(words, line, data)
        except (CaseError, OSError, KeyError, ValueError) as error:
            passed, detail = False, "cannot be evaluated: %s" % error
        log.report(passed, name, "case line %d, %s" % (line, detail))


def check_expect_selftest(log):
    """Each expect kind passes on a good entry and fails on a bad one."""
    def defect(swath, top, height, left, right, kind=0, flags=0):
        return bytes([1, flags, kind, 1]) + bytes(4) + swath.to_bytes(2, "big") + bytes(6) + \
            left.to_bytes(2, "big") + left.to_bytes(2, "big") + right.to_bytes(2, "big") + \
            height.to_bytes(2, "big") + top.to_bytes(4, "big") + bytes(4)

    def uninspected(swath, first, last, cause, last_swath=None):
        return bytes([2, cause, 0, 0]) + bytes(4) + swath.to_bytes(2, "big") + \
            (swath if last_swath is None else last_swath).to_bytes(2, "big") + \
            first.to_bytes(4, "big") + last.to_bytes(4, "big") + bytes(12)

    records = [uninspected(1, 0, 0, 0x43), defect(1, 5, 2, 100, 101, 4, 0x04),
               uninspected(1, 33, 33, 0x01), uninspected(1, 34, 2, 0x10, 2),
               defect(2, 3, 1, 200, 201), uninspected(2, 4, 9, 0x03)]
    # the model predicts no cause 4 range
    plain = records[:3] + records[4:]
    changed = bytearray(plain[1])
    changed[10] ^= 1
    times = [{"start": (1.0e6, 1.0e6), "end": (2.0e6, 2.0e6), "faulted": (False, True)}]
    lock = [(0.5e6, "lock_b", "1"), (2.1e6, "lock_b", "0"), (2.0e6 + 100 * LINE_PS, "lock_b", "1"),
            (1.0e9, "run_end", "1")]
    late = lock[:2] + [(2.0e6 + 300 * LINE_PS, "lock_b", "1"), (1.0e9, "run_end", "1")]
    dark = lock[:2] + [(1.0e9, "run_end", "1")]

    def data(events=lock, results=None, model=plain):
        return {"records": lambda: records,
                "results": lambda: results if results is not None else {0x004: 2 << 16, 0x206: 1},
                "events": lambda: events, "times": lambda: times,
                "model": lambda: records_agree(plain, model)}

    trials = {
        "register":  [("register SWATH=2 relocks_a=1", data()), ("register SWATH=1..2", data()),
                      ("register SWATH=3", data()), ("register SWATH=2 RELOCKS_B=1", data()),
                      ("register NO_SUCH=1", data()), ("register SWATH=2", data(results={0x004: None}))],
        "records":   [("records swath=1 lines=0..10 count=1 class=4 flags=4", data()),
                      ("records count=2 columns=100..201", data()),
                      ("records swath=1 count=2", data()), ("records swath=1 count=1 flags=0", data())],
        "range":     [("range swath=1 lines=33 cause=0x01", data()),
                      ("range swath=1 lines=33 cause=0x03", data()),
                      ("range swath=1 lines=33..34 cause=0x01", data())],
        "covered":   [("covered swath=1 lines=33..70000", data()),
                      ("covered swath=2 lines=4..9 cause=0x03", data()),
                      ("covered swath=1 lines=32..33", data()),
                      ("covered swath=2 lines=0..9", data()),
                      ("covered swath=2 lines=4..9 cause=0x20", data())],
        "covered_or_record": [("covered_or_record swath=2 lines=0..9", data()),
                              ("covered_or_record lines=0..6", data()),
                              ("covered_or_record swath=2 lines=3..5 columns=200..201", data()),
                              ("covered_or_record swath=1 lines=5..6 columns=100..101 column_step=1",
                               data()),
                              ("covered_or_record swath=2 lines=0..10", data()),
                              ("covered_or_record swath=1 lines=0..9", data()),
                              ("covered_or_record swath=2 lines=3 columns=199..201", data()),
                              ("covered_or_record swath=1 lines=5..6 columns=96..104 column_step=4",
                               data()),
                              ("covered_or_record swath=2 lines=3 column_step=2", data())],
        "uncovered": [("uncovered swath=1 lines=1..32", data()),
                      ("uncovered swath=1 lines=30..33", data()),
                      ("uncovered swath=2 lines=0..3", data())],
        "ranges":    [("ranges cause=0x10 count=1", data()), ("ranges swath=2 count=2", data()),
                      ("ranges swath=1 cause=0x01 count=2", data()),
                      ("ranges cause=0x10 count=0", data()), ("ranges swath=2 cause=0x01 count=2", data()),
                      ("ranges swath=3 count=1", data()), ("ranges cause=0x10", data())],
        "ranges_inside": [("ranges_inside swath=1 lines=0..34", data()),
                          ("ranges_inside swath=2 lines=2..9", data()),
                          ("ranges_inside swath=1 lines=0..33", data()),
                          ("ranges_inside swath=2 lines=3..9", data()),
                          ("ranges_inside swath=2 lines=2..8", data()),
                          ("ranges_inside swath=2", data())],
        "model":     [("model", data()), ("model", data(model=plain[:1] + [bytes(changed)] + plain[2:])),
                      ("model", data(model=plain + plain[:1]))],
        "relock":    [("relock link=b within=256", data()), ("relock link=b within=99", data()),
                      ("relock link=b within=256", data(events=late)),
                      ("relock link=b within=256", data(events=dark)),
                      ("relock link=a within=256", data())],
        "entry":     [("covered swath=1 lines=33", data()), ("covered swath=1", data()),
                      ("covered swath=1 line=33", data()), ("uncovers swath=1 lines=0", data()),
                      ("records swath=1 count=x", data())],
    }
    # the first entries of a kind pass, the rest fail (the unparsed
    # entries of the last row pass only in their first, well-formed form)
    good = {"register": 2, "records": 2, "range": 1, "covered": 2, "covered_or_record": 4,
            "uncovered": 1, "ranges": 3, "ranges_inside": 2, "model": 1, "relock": 1, "entry": 1}
    for kind, entries in trials.items():
        wrong = []
        for index, (text, inputs) in enumerate(entries):
            try:
                passed = evaluate_expect(text.split(), 0, inputs)[0]
            except (CaseError, KeyError, ValueError):
                passed = False
            if passed != (index < good[kind]):
                wrong.append("'%s' %s" % (text, "passes" if passed else "fails"))
        log.report(not wrong, "expect_selftest_" + kind, "; ".join(wrong) or
                   "%d good entries pass, %d bad entries fail" % (good[kind], len(entries) - good[kind]))


def check_mode(log, mode):
    if mode == "expect_selftest":
        print("---- mode %s (%s)" % (mode, MODES[mode]["status"]))
        check_expect_selftest(log)
        return
    run = MODES[mode]["run"]
    directory = os.path.join(RUNS_DIRECTORY, run)
    expected_directory = os.path.join(directory, "expected")
    case = os.path.join(ROOT, RUNS[run]["case"])
    print("---- mode %s (%s, run %s)" % (mode, MODES[mode]["status"], run))

    if RUNS[run].get("directed"):
        pattern = re.compile("(%s)$" % DIRECTED_CHECKS)
        finished = simulation_checks(log, run, lambda name: pattern.match(name) is not None)
        check_expects(log, run, finished)
        return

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
        check_records_selftest(log, expected)
        check_latency(log, directory, received)
    elif mode in ("crossing", "crossing_offset"):
        check_records(log, directory, received, expected)
        check_records_selftest(log, expected)
        check_latency(log, directory, received)
        check_crossing(log, received, expected, expected_directory)
    elif mode == "clips":
        check_clips(log, directory, expected_directory)


def main(arguments):
    if len(arguments) == 2 and arguments[0] == "sim" and arguments[1] in RUNS:
        return simulate(arguments[1])
    if len(arguments) == 1 and arguments[0] == "directed":
        print(" ".join(DIRECTED))
        return 0
    if len(arguments) == 1 and arguments[0] == "list":
        for mode, entry in MODES.items():
            print("%-16s %-5s %-16s %s" % (mode, entry["status"], entry["run"] or "none", entry["text"]))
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
