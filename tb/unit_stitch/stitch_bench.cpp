// ============================================================================
// stitch_bench.cpp  stitch and record builder unit testbench
// ============================================================================
#include <algorithm>
#include <array>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <optional>
#include <random>
#include <string>
#include <vector>

#include "Vfdf_stitch.h"
#include "verilated.h"

#include "fdf/labeler.h"
#include "fdf/stitch.h"

namespace {

using fdf::ClipRequest;
using fdf::LabelStatistics;
using fdf::Record;
using fdf::StitchPart;
using fdf::StitchSlot;
using fdf::StitchUnion;

// ============================================================================
// Sizes
// ============================================================================
constexpr int kStripes        = fdf::kStripes;
constexpr int kCoreFirst      = fdf::kHalo;                          // 16
constexpr int kCoreLast       = fdf::kHalo + fdf::kStripeCore - 1;   // 527
constexpr int kSwathColumns   = fdf::kSwathColumns;
constexpr int kSlotCycles     = 640;     // one line period of pix
constexpr int kCandidateDelay = 8;       // slots from a line's entry to its candidate row
constexpr int kDeadlineSlots  = 34;      // CLASS_DEADLINE + 2, the latest part release
constexpr int kQuietCycles    = 3000;
constexpr int kReportLimit    = 8;

// Message codes of the boundary and part channels
constexpr int kTypeLeft  = 1;
constexpr int kTypeUnion = 2;
constexpr int kTypeRight = 3;
constexpr int kTypePart  = 4;
constexpr int kTypeEnd   = 5;
constexpr int kTypeLost  = 6;

// ============================================================================
// Part statistics in swath lines and columns
// ============================================================================
// The swath rides along, a blob lies in one swath
enum PartField { kArea, kTop, kBottom, kLeft, kRight, kPeak, kPeakLine, kPeakColumn, kSwath };

void merge_part(LabelStatistics& into, const LabelStatistics& from)
{
    auto& a = into.field;
    const auto& b = from.field;
    a[kArea] = std::min<int64_t>(a[kArea] + b[kArea], 65535);
    a[kTop] = std::min(a[kTop], b[kTop]);
    a[kBottom] = std::max(a[kBottom], b[kBottom]);
    a[kLeft] = std::min(a[kLeft], b[kLeft]);
    a[kRight] = std::max(a[kRight], b[kRight]);
    const bool moves = b[kPeak] > a[kPeak] ||
                       (b[kPeak] == a[kPeak] &&
                        (b[kPeakLine] < a[kPeakLine] ||
                         (b[kPeakLine] == a[kPeakLine] && b[kPeakColumn] < a[kPeakColumn])));
    if (moves) {
        a[kPeak] = b[kPeak];
        a[kPeakLine] = b[kPeakLine];
        a[kPeakColumn] = b[kPeakColumn];
    }
}

fdf::LabelerSetup blob_setup()
{
    fdf::LabelerSetup setup;
    setup.first_column = kCoreFirst;
    setup.last_column = kCoreLast;
    setup.quarantine_lines = kDeadlineSlots;
    setup.merge = merge_part;
    return setup;
}

// ============================================================================
// Scene
// ============================================================================
struct Pixel {
    int      column;
    uint16_t f;
};

struct SceneSlot {
    StitchSlot         status;           // stripes left empty here
    bool               candidate = false;
    uint16_t           swath     = 0;
    uint32_t           line      = 0;    // swath line of the candidate row
    std::vector<Pixel> pixels;
};

struct Scene {
    std::vector<SceneSlot>               slots;
    std::map<std::pair<int, int64_t>, int> row_slot;   // (swath, line) to the slot of its candidate row
    size_t                               next = 0;     // slot of the next line to enter

    SceneSlot& at(size_t k)
    {
        if (slots.size() <= k)
            slots.resize(k + 1);
        return slots[k];
    }

    // One line per slot, candidate rows kCandidateDelay later
    int segment(uint16_t swath, uint32_t first_line, int lines)
    {
        const size_t base = next;
        for (int i = 0; i < lines; ++i) {
            SceneSlot& entry = at(base + size_t(i));
            entry.status.row = true;
            entry.status.swath = swath;
            entry.status.line = first_line + uint32_t(i);
            SceneSlot& row = at(base + size_t(i + kCandidateDelay));
            row.candidate = true;
            row.swath = swath;
            row.line = first_line + uint32_t(i);
            row_slot[{swath, int64_t(first_line) + i}] = int(base) + i + kCandidateDelay;
        }
        next = base + size_t(lines);
        return int(base);
    }

    // Slots with no line
    void blank(int count)
    {
        next += size_t(count);
        if (next > 0)
            at(next - 1);
    }

    void finish() { blank(int(std::max(slots.size(), next) - next) + kDeadlineSlots + 4); }

    void put(uint16_t swath, int64_t line, int column, uint16_t f)
    {
        const auto it = row_slot.find({swath, line});
        if (it == row_slot.end() || column < 0 || column >= kSwathColumns)
            return;
        std::vector<Pixel>& pixels = at(size_t(it->second)).pixels;
        for (Pixel& pixel : pixels)
            if (pixel.column == column) {
                pixel.f = f;
                return;
            }
        pixels.push_back({column, f});
    }

    // Uninspected lines carry no candidates
    void uninspect(int slot, uint8_t cause)
    {
        SceneSlot& entry = at(size_t(slot));
        entry.status.inspected = false;
        entry.status.cause = cause;
        const auto it = row_slot.find({entry.status.swath, int64_t(entry.status.line)});
        if (it != row_slot.end())
            at(size_t(it->second)).pixels.clear();
    }

    void registers(int from, uint16_t rate, uint8_t depth, bool clips)
    {
        at(next + kCandidateDelay + kDeadlineSlots);
        for (size_t k = size_t(from); k < slots.size(); ++k) {
            slots[k].status.clip_rate = rate;
            slots[k].status.clip_depth = depth;
            slots[k].status.clips = clips;
        }
    }
};

// ============================================================================
// Stripes
// ============================================================================
// Each stripe runs the labeler core on its columns and settles every closed
// part after a delay of 0 to kDeadlineSlots slots. Parts waiting in the
// store leave in store order ahead of the parts settled at their close.
struct PartPolicy {
    std::array<uint16_t, 8> threshold{52, 200, 200, 200, 52, 1023, 1023, 52};
    int                     delay_percent = 40;
    int                     uncertain_percent = 8;
    int                     lost_percent = 0;       // parts without the edge flag given up in a LOST range
    std::function<int(int stripe, const fdf::CloseEvent&)> delay;   // optional fixed delay
    std::function<int(int stripe, const fdf::CloseEvent&)> class_code;
};

class Stripes {
public:
    Stripes() { reset(); }

    void reset()
    {
        labeler_.clear();
        for (int s = 0; s < kStripes; ++s)
            labeler_.emplace_back(blob_setup());
        for (auto& store : store_)
            store.clear();
        slot_ = 0;
    }

    PartPolicy& policy() { return policy_; }
    std::mt19937& rng() { return rng_; }

    void slot(const SceneSlot& scene, StitchSlot& out)
    {
        for (int s = 0; s < kStripes; ++s) {
            std::array<uint8_t, fdf::kStripeColumns> pixel{};
            std::array<LabelStatistics, fdf::kStripeColumns> stat{};
            if (scene.candidate)
                for (const Pixel& p : scene.pixels) {
                    const int x = p.column - s * fdf::kStripeCore + fdf::kHalo;
                    if (x < kCoreFirst || x > kCoreLast)
                        continue;
                    pixel[size_t(x)] = 1;
                    auto& f = stat[size_t(x)].field;
                    f[kArea] = 1;
                    f[kTop] = f[kBottom] = f[kPeakLine] = scene.line;
                    f[kLeft] = f[kRight] = f[kPeakColumn] = p.column;
                    f[kPeak] = p.f;
                    f[kSwath] = scene.swath;
                }

            const fdf::LabelerLine& line = labeler_[size_t(s)].line(uint32_t(slot_), pixel, stat);
            fdf::StitchStripe& messages = out.stripe[size_t(s)];
            messages = fdf::StitchStripe{};
            messages.left_label = line.label[size_t(kCoreFirst)];
            messages.left_generation = labeler_[size_t(s)].generation(messages.left_label);
            for (const fdf::UnionEvent& u : line.unions)
                if (u.edge)
                    messages.unions.push_back({u.absorbed, u.absorbed_generation, u.survivor, u.survivor_generation});
            messages.right_label = line.label[size_t(kCoreLast)];
            messages.right_generation = labeler_[size_t(s)].generation(messages.right_label);
            if (!messages.left_label)
                messages.left_generation = 0;
            if (!messages.right_label)
                messages.right_generation = 0;

            // Settle, then release in store order
            std::vector<StitchPart> at_close;
            for (const fdf::CloseEvent& close : line.closes) {
                const StitchPart part = make_part(s, close);
                const int delay = pick_delay(s, close);
                if (delay == 0)
                    at_close.push_back(part);
                else
                    store_[size_t(s)].push_back({slot_ + delay, part});
            }
            auto& store = store_[size_t(s)];
            for (auto it = store.begin(); it != store.end();) {
                if (it->release == slot_) {
                    messages.parts.push_back(it->part);
                    it = store.erase(it);
                } else {
                    ++it;
                }
            }
            for (const StitchPart& part : at_close)
                messages.parts.push_back(part);
            if (policy_.lost_percent)
                lose(messages.parts);
        }
        ++slot_;
    }

    bool idle() const
    {
        for (const auto& store : store_)
            if (!store.empty())
                return false;
        return true;
    }

    fdf::Labeler& labeler(int stripe) { return labeler_[size_t(stripe)]; }

private:
    struct Waiting {
        int        release;
        StitchPart part;
    };

    // As the stripe gives up parts behind a slow stitch: the lines of one
    // swath gather in a LOST range, sent ahead of a part of another swath
    // and at the end of the slot
    void lose(std::vector<StitchPart>& parts)
    {
        std::vector<StitchPart> kept;
        StitchPart range;
        range.lost = false;
        for (const StitchPart& part : parts) {
            const bool give_up = !part.edge && part.label != fdf::kStitchBlindLabel &&
                                 int(rng_() % 100) < policy_.lost_percent;
            if (!give_up) {
                kept.push_back(part);
                continue;
            }
            if (range.lost && range.swath != part.swath) {
                kept.push_back(range);
                range.lost = false;
            }
            if (!range.lost) {
                range.lost = true;
                range.swath = part.swath;
                range.top = part.top;
                range.bottom = part.bottom;
            }
            range.top = std::min(range.top, part.top);
            range.bottom = std::max(range.bottom, part.bottom);
        }
        if (range.lost)
            kept.push_back(range);
        parts = kept;
    }

    int pick_delay(int stripe, const fdf::CloseEvent& close)
    {
        if (policy_.delay)
            return std::clamp(policy_.delay(stripe, close), 0, kDeadlineSlots);
        if (int(rng_() % 100) >= policy_.delay_percent)
            return 0;
        return rng_() % 4 == 0 ? kDeadlineSlots : 1 + int(rng_() % kDeadlineSlots);
    }

    StitchPart make_part(int stripe, const fdf::CloseEvent& close)
    {
        const auto& f = close.statistics.field;
        StitchPart part;
        part.label = close.label;
        part.generation = close.generation;
        part.edge = close.edge;
        part.swath = uint16_t(f[kSwath]);
        part.area = uint32_t(f[kArea]);
        part.top = uint32_t(f[kTop]);
        part.bottom = uint32_t(f[kBottom]);
        part.left = uint16_t(f[kLeft]);
        part.right = uint16_t(f[kRight]);
        part.peak = uint16_t(f[kPeak]);
        part.peak_line = uint32_t(f[kPeakLine]);
        part.peak_column = uint16_t(f[kPeakColumn]);

        int code = 0;
        if (policy_.class_code)
            code = policy_.class_code(stripe, close);
        else if (int(rng_() % 100) < policy_.uncertain_percent)
            code = 7;
        else
            code = int(rng_() % 5);
        if (close.overflow || close.label == fdf::kOverflowLabel)
            code = 7;
        part.class_code = uint8_t(code);
        part.threshold = policy_.threshold[size_t(code)];
        if (close.overflow || close.label == fdf::kOverflowLabel)
            part.flags = 0x20;
        else if (code == 7)
            part.flags = std::array<uint8_t, 3>{0x01, 0x10, 0x20}[rng_() % 3];
        if (rng_() % 16 == 0)
            part.flags |= 0x04;
        return part;
    }

    std::vector<fdf::Labeler>                      labeler_;
    std::array<std::vector<Waiting>, kStripes>     store_;
    int                                            slot_ = 0;
    PartPolicy                                     policy_;
    std::mt19937                                   rng_{7};
};

// ============================================================================
// Port access
// ============================================================================
template <typename Port>
void put_bits(Port& port, int at, int bits, uint64_t value)
{
    for (int i = 0; i < bits; ++i) {
        const Port mask = Port(1) << (at + i);
        port = (value >> i & 1) ? Port(port | mask) : Port(port & ~mask);
    }
}

template <std::size_t N>
void put_bits(VlWide<N>& port, int at, int bits, uint64_t value)
{
    for (int i = 0; i < bits; ++i) {
        const int bit = at + i;
        const uint32_t mask = 1u << (bit % 32);
        if (value >> i & 1)
            port[size_t(bit / 32)] |= mask;
        else
            port[size_t(bit / 32)] &= ~mask;
    }
}

template <std::size_t N>
uint8_t byte_of(const VlWide<N>& port, int index, int total_bytes)
{
    const int low = (total_bytes - 1 - index) * 8;
    return uint8_t(port[size_t(low / 32)] >> (low % 32));
}

uint32_t word_at(const Record& record, int at)
{
    return uint32_t(record.bytes[size_t(at)]) << 24 | uint32_t(record.bytes[size_t(at + 1)]) << 16 |
           uint32_t(record.bytes[size_t(at + 2)]) << 8 | record.bytes[size_t(at + 3)];
}

std::string hex(const Record& record)
{
    std::string text;
    char part[4];
    for (int i = 0; i < fdf::kRecordBytes; ++i) {
        std::snprintf(part, sizeof part, "%02x", record.bytes[size_t(i)]);
        text += part;
        if (i % 4 == 3 && i != fdf::kRecordBytes - 1)
            text += ' ';
    }
    return text;
}

// ============================================================================
// Bench
// ============================================================================
struct EdgeMessage {
    int      type;
    uint16_t label;
    uint8_t  generation;
    uint16_t survivor;
    uint8_t  survivor_generation;
};

struct PartMessage {
    bool       end = false;
    StitchPart part;
};

struct Observed {
    std::array<uint64_t, 8> rejected{};
    uint64_t clips_dropped  = 0;
    uint64_t overflows      = 0;
    uint64_t clips_lost     = 0;
    uint64_t records        = 0;
};

class Bench {
public:
    Bench() : context_(new VerilatedContext), dut_(new Vfdf_stitch(context_.get()))
    {
        // RTL assertions are counted per test instead of stopping the run
        context_->errorLimit(1 << 30);
        dut_->pix_clk = 0;
        dut_->pix_rst = 1;
        dut_->por_rst = 1;
        dut_->eval();
    }

    ~Bench() { dut_->final(); }

    // ------------------------------------------------------------------------
    // Test framing
    // ------------------------------------------------------------------------
    void begin(const std::string& name)
    {
        name_ = name;
        errors_ = 0;
        rtl_errors_ = context_->errorCount();
        stripes_.reset();
        stripes_.policy() = PartPolicy{};
        stripes_.rng().seed(uint32_t(std::hash<std::string>{}(name)));
        rng_.seed(uint32_t(std::hash<std::string>{}(name)) + 1);
        model_.power_on();
        clear_queues();
        expected_records_.clear();
        expected_clips_.clear();
        expected_bottoms_.clear();
        sequence_offset_ = 0;
        refusal_range_.reset();
        host_sequence_ = 0;
        observed_ = Observed{};
        max_backlog_ = 0;
        max_behind_ = 0;
        status_refused_ = 0;
        expected_lost_ = 0;
        counters_exact_ = true;
        refused_.clear();
        last_records_.clear();
        refuse_ = nullptr;
        modeled_ = true;
        expected_rtl_errors_ = 0;
        clip_ready_ = nullptr;
        stall_percent_ = 0;

        dut_->por_rst = 1;
        dut_->pix_rst = 1;
        cycles(8, true);
        dut_->por_rst = 0;
        dut_->pix_rst = 0;
        registers(StitchSlot{});
    }

    void fail(const char* format, ...)
    {
        ++errors_;
        if (errors_ > kReportLimit)
            return;
        char text[600];
        va_list args;
        va_start(args, format);
        std::vsnprintf(text, sizeof text, format, args);
        va_end(args);
        std::printf("  %s: %s\n", name_.c_str(), text);
    }

    void require(bool condition, const char* what)
    {
        if (!condition)
            fail("stimulus check failed: %s", what);
    }

    bool finish()
    {
        settle();
        if (!expected_records_.empty())
            fail("%zu records missing, next %s", expected_records_.size(), hex(expected_records_.front()).c_str());
        if (!expected_clips_.empty())
            fail("%zu clip requests missing", expected_clips_.size());
        if (refusal_range_)
            fail("no range sent for the refused record %s", hex(*refusal_range_).c_str());
        // After a reset in a busy slot the RTL never saw some of the parts
        // that the model counted
        if (counters_exact_) {
            check_counters();
            check_oldest();
        }
        const int rtl_errors = context_->errorCount() - rtl_errors_;
        if (rtl_errors != expected_rtl_errors_)
            fail("%d RTL assertions fired, %d expected", rtl_errors, expected_rtl_errors_);
        return errors_ == 0;
    }

    int errors() const { return errors_; }
    int max_backlog() const { return max_backlog_; }
    int max_behind() const { return max_behind_; }
    void clear_behind() { max_behind_ = 0; }
    uint64_t expected_lost() const { return expected_lost_; }
    uint64_t status_refused() const { return status_refused_; }
    unsigned long long now() const { return cycle_; }
    unsigned long long last_record_cycle() const { return last_record_cycle_; }
    const std::vector<Record>& records() const { return last_records_; }
    const std::vector<Record>& refused() const { return refused_; }
    const Observed& observed() const { return observed_; }
    fdf::Stitch& model() { return model_; }
    Stripes& stripes() { return stripes_; }

    void set_stall(int percent) { stall_percent_ = percent; }
    void expect_rtl_errors(int count) { expected_rtl_errors_ = count; }

    // Slots that the model never sees, for stimulus outside its reach. Their
    // records are kept for the case to judge and not compared.
    void set_unmodeled() { modeled_ = false; }
    void set_refuse(std::function<bool(uint64_t)> refuse) { refuse_ = std::move(refuse); }
    void set_clip_ready(std::function<bool(uint64_t)> ready) { clip_ready_ = std::move(ready); }

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    void play(const Scene& scene)
    {
        for (const SceneSlot& entry : scene.slots)
            play_slot(entry, kSlotCycles);
    }

    void play_slot(const SceneSlot& entry, int slot_cycles)
    {
        StitchSlot slot = entry.status;
        stripes_.slot(entry, slot);
        push(slot);
        cycles(slot_cycles);
    }

    // Every slot offered at once, so the stitch runs at its own rate.
    // Returns the cycles until the last message has been taken, and counts
    // the part messages.
    unsigned long long play_unpaced(const Scene& scene, size_t* parts = nullptr)
    {
        const unsigned long long start = cycle_;
        for (const SceneSlot& entry : scene.slots) {
            // no more than two slots ahead, so the line status queue of the
            // RTL never fills
            while (std::count_if(part_queue_[3].begin(), part_queue_[3].end(),
                                 [](const PartMessage& m) { return m.end; }) >= 2)
                cycle(false);
            StitchSlot slot = entry.status;
            stripes_.slot(entry, slot);
            for (const fdf::StitchStripe& stripe : slot.stripe)
                if (parts)
                    *parts += stripe.parts.size();
            push(slot);
        }
        while (!queues_empty())
            cycle(false);
        return cycle_ - start;
    }

    void push(const StitchSlot& slot)
    {
        const auto behind = std::count_if(part_queue_[3].begin(), part_queue_[3].end(),
                                          [](const PartMessage& m) { return m.end; });
        max_behind_ = std::max(max_behind_, int(behind));
        status_queue_.push_back(slot);
        for (int s = 0; s < kStripes; ++s) {
            const fdf::StitchStripe& in = slot.stripe[size_t(s)];
            edge_queue_[size_t(s)].push_back({kTypeLeft, in.left_label, in.left_generation, 0, 0});
            for (const StitchUnion& u : in.unions)
                edge_queue_[size_t(s)].push_back(
                    {kTypeUnion, u.absorbed, u.absorbed_generation, u.survivor, u.survivor_generation});
            edge_queue_[size_t(s)].push_back({kTypeRight, in.right_label, in.right_generation, 0, 0});
            for (const StitchPart& part : in.parts)
                part_queue_[size_t(s)].push_back({false, part});
            part_queue_[size_t(s)].push_back({true, StitchPart{}});
        }

        if (!modeled_)
            return;
        model_.slot(slot);
        for (const Record& record : model_.take_records())
            expected_records_.push_back(record);
        for (const ClipRequest& clip : model_.take_clips())
            expected_clips_.push_back(clip);
        for (const fdf::StitchDecision& decision : model_.take_decisions())
            if (decision.kept)
                expected_bottoms_.push_back(decision.bottom);
    }

    // Drain, then quiet outputs
    void settle(int limit = 400000)
    {
        int quiet = 0, waited = 0;
        while (quiet < kQuietCycles) {
            const bool busy = !queues_empty() || dut_->rec_valid || dut_->clip_valid;
            cycles(1);
            quiet = busy ? 0 : quiet + 1;
            if (++waited > limit) {
                fail("stitch did not drain within %d cycles", limit);
                clear_queues();
                return;
            }
        }
    }

    void check_oldest()
    {
        uint16_t swath = 0;
        uint32_t line = 0;
        const bool valid = model_.oldest_unfinished(swath, line);
        if (bool(dut_->oldest_open_valid) != valid ||
            (valid && (dut_->oldest_open_swath != swath || dut_->oldest_open_line != line)))
            fail("oldest unfinished line %d %u/%u, expected %d %u/%u", dut_->oldest_open_valid,
                 dut_->oldest_open_swath, dut_->oldest_open_line, valid, swath, line);
    }

    void check_counters()
    {
        const fdf::StitchCounters& want = model_.counters();
        for (int k = 0; k < 8; ++k)
            if (observed_.rejected[size_t(k)] != want.rejected[size_t(k)])
                fail("REJECTED[%d] %llu, expected %u", k, (unsigned long long)observed_.rejected[size_t(k)],
                     want.rejected[size_t(k)]);
        if (observed_.clips_dropped != want.clips_dropped)
            fail("CLIPS_DROPPED %llu, expected %u", (unsigned long long)observed_.clips_dropped, want.clips_dropped);
        if (observed_.overflows != want.node_overflows)
            fail("STITCH_OVERFLOWS %llu, expected %u", (unsigned long long)observed_.overflows, want.node_overflows);
    }

    // The model takes the reset at the same point, which is exact only once
    // the RTL has drained. Queued messages are lost with the stripes.
    void pix_reset(int length, bool drained)
    {
        if (!drained) {
            // Records already pushed to the model but never given by the RTL
            // are lost, so later sequence numbers shift by their count.
            sequence_offset_ += uint32_t(expected_records_.size());
            expected_records_.clear();
            expected_clips_.clear();
            expected_bottoms_.clear();
            counters_exact_ = false;
        }
        dut_->pix_rst = 1;
        cycles(length, true);
        dut_->pix_rst = 0;
        clear_queues();
        stripes_.reset();
        model_.reset();
    }

    void cycles(int count, bool in_reset = false)
    {
        for (int i = 0; i < count; ++i)
            cycle(in_reset);
    }

private:
    // ------------------------------------------------------------------------
    // One pix cycle
    // ------------------------------------------------------------------------
    void cycle(bool in_reset)
    {
        // Answer to the last record taken
        dut_->rec_kept = answer_pending_ && answer_kept_;
        dut_->rec_sequence = answer_sequence_;
        answer_pending_ = false;
        dut_->rec_ready = !dut_->pix_rst;
        const bool clip_ready = clip_ready_ ? clip_ready_(cycle_) : true;
        dut_->clip_ready = clip_ready;

        // Channel heads
        const bool status_offer = !status_queue_.empty() && status_spacing_ == 0 && !stall();
        dut_->status_valid = status_offer;
        if (status_offer) {
            const StitchSlot& slot = status_queue_.front();
            dut_->status_row = slot.row;
            dut_->status_swath = slot.swath;
            dut_->status_line = slot.line;
            dut_->status_inspected = slot.inspected;
            dut_->status_cause = slot.cause;
            registers(slot);
        }

        dut_->edge_valid = 0;
        dut_->part_valid = 0;
        std::array<bool, kStripes> edge_offer{}, part_offer{};
        for (int s = 0; s < kStripes; ++s) {
            if (!edge_queue_[size_t(s)].empty() && !stall()) {
                edge_offer[size_t(s)] = true;
                const EdgeMessage& m = edge_queue_[size_t(s)].front();
                dut_->edge_valid |= uint8_t(1u << s);
                put_bits(dut_->edge_type, 3 * s, 3, uint64_t(m.type));
                put_bits(dut_->edge_label, 10 * s, 10, m.label);
                put_bits(dut_->edge_generation, 6 * s, 6, m.generation);
                put_bits(dut_->edge_survivor, 10 * s, 10, m.survivor);
                put_bits(dut_->edge_survivor_generation, 6 * s, 6, m.survivor_generation);
            }
            if (!part_queue_[size_t(s)].empty() && !stall()) {
                part_offer[size_t(s)] = true;
                const PartMessage& m = part_queue_[size_t(s)].front();
                const StitchPart& p = m.part;
                dut_->part_valid |= uint8_t(1u << s);
                put_bits(dut_->part_type, 3 * s, 3, uint64_t(m.end ? kTypeEnd : p.lost ? kTypeLost : kTypePart));
                put_bits(dut_->part_label, 10 * s, 10, p.label);
                put_bits(dut_->part_generation, 6 * s, 6, p.generation);
                put_bits(dut_->part_edge, s, 1, p.edge);
                put_bits(dut_->part_swath, 16 * s, 16, p.swath);
                put_bits(dut_->part_area, 16 * s, 16, p.area);
                put_bits(dut_->part_top, 32 * s, 32, p.top);
                put_bits(dut_->part_bottom, 32 * s, 32, p.bottom);
                put_bits(dut_->part_left, 11 * s, 11, p.left);
                put_bits(dut_->part_right, 11 * s, 11, p.right);
                put_bits(dut_->part_peak, 10 * s, 10, p.peak);
                put_bits(dut_->part_peak_line, 32 * s, 32, p.peak_line);
                put_bits(dut_->part_peak_column, 11 * s, 11, p.peak_column);
                put_bits(dut_->part_threshold, 10 * s, 10, p.threshold);
                put_bits(dut_->part_class, 3 * s, 3, p.class_code);
                put_bits(dut_->part_flags, 8 * s, 8, p.flags);
            }
        }

        dut_->pix_clk = 0;
        dut_->eval();

        // Handshakes and outputs seen ahead of the edge
        if (in_reset) {
            if (dut_->status_ready || dut_->edge_ready || dut_->part_ready)
                fail("a channel is ready during pix reset (status %d edge %x part %x)", dut_->status_ready,
                     dut_->edge_ready, dut_->part_ready);
            if (dut_->rec_valid && cycles_in_reset_ > 0)
                fail("record offered during pix reset");
        }
        const bool status_taken = status_offer && dut_->status_ready;
        if (status_offer && !dut_->status_ready && !in_reset)
            ++status_refused_;
        std::array<bool, kStripes> edge_taken{}, part_taken{};
        for (int s = 0; s < kStripes; ++s) {
            edge_taken[size_t(s)] = edge_offer[size_t(s)] && (dut_->edge_ready >> s & 1);
            part_taken[size_t(s)] = part_offer[size_t(s)] && (dut_->part_ready >> s & 1);
        }
        const bool record_taken = dut_->rec_valid && dut_->rec_ready;
        if (record_taken)
            take_record();
        if (dut_->clip_valid) {
            if (clip_ready)
                compare_clip(clip_now());
            else
                lost_clip();
        }
        take_events();

        dut_->pix_clk = 1;
        dut_->eval();
        ++cycle_;
        cycles_in_reset_ = in_reset ? cycles_in_reset_ + 1 : 0;

        if (status_taken) {
            status_queue_.pop_front();
            status_spacing_ = 2;
        } else if (status_spacing_ > 0) {
            --status_spacing_;
        }
        for (int s = 0; s < kStripes; ++s) {
            if (edge_taken[size_t(s)])
                edge_queue_[size_t(s)].pop_front();
            if (part_taken[size_t(s)])
                part_queue_[size_t(s)].pop_front();
        }
        max_backlog_ = std::max(max_backlog_, int(status_queue_.size()));
    }

    bool stall() { return stall_percent_ && int(rng_() % 100) < stall_percent_; }

    // Registers in force are held from the status handshake until the next
    // status is offered, at least two cycles later
    void registers(const StitchSlot& slot)
    {
        dut_->clip_rate = slot.clip_rate;
        dut_->clip_depth = slot.clip_depth & 63;
        dut_->control_clips = slot.clips;
    }

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    void take_record()
    {
        Record got;
        for (int i = 0; i < fdf::kRecordBytes; ++i)
            got.bytes[size_t(i)] = byte_of(dut_->rec_data, i, fdf::kRecordBytes);
        const uint32_t rec_line = dut_->rec_line;
        last_record_cycle_ = cycle_;

        // The host port numbers what it accepts, and drops every lost record
        const bool kept = got.bytes[0] != 0x04 && !(refuse_ && refuse_(observed_.records));
        ++observed_.records;
        answer_pending_ = true;
        answer_kept_ = kept;
        answer_sequence_ = host_sequence_;
        if (!kept) {
            refuse(got);
            return;
        }
        for (int i = 0; i < 4; ++i)
            got.bytes[size_t(4 + i)] = uint8_t(host_sequence_ >> (24 - 8 * i));
        ++host_sequence_;
        last_records_.push_back(got);
        if (!modeled_)
            return;

        // Dropped records are reported by the host port, never here
        if (got.bytes[0] == 0x02 && (got.bytes[1] & 0x10))
            fail("record builder sent a cause 4 range %s", hex(got).c_str());
        if (refusal_range_) {
            if (got.bytes[0] == 0x02 && (got.bytes[1] & 0x10)) {
                Record want = *refusal_range_;
                std::copy(got.bytes.begin() + 4, got.bytes.begin() + 8, want.bytes.begin() + 4);
                if (got.bytes != want.bytes)
                    fail("range for the refused record\n      got      %s\n      expected %s", hex(got).c_str(),
                         hex(want).c_str());
                refusal_range_.reset();
                --sequence_offset_;
                return;
            }
            if (got.bytes[0] == 0x01) {
                fail("defect record sent with no range ahead of it for the refused record %s",
                     hex(*refusal_range_).c_str());
                refusal_range_.reset();
            }
        }

        if (expected_records_.empty()) {
            fail("unexpected record %s", hex(got).c_str());
            return;
        }
        Record want = expected_records_.front();
        expected_records_.pop_front();
        const uint32_t sequence = word_at(want, 4) - sequence_offset_;
        for (int i = 0; i < 4; ++i)
            want.bytes[size_t(4 + i)] = uint8_t(sequence >> (24 - 8 * i));
        if (got.bytes != want.bytes)
            fail("record %u\n      got      %s\n      expected %s", sequence, hex(got).c_str(), hex(want).c_str());
        if (want.bytes[0] == 0x01) {
            const uint32_t bottom = expected_bottoms_.empty() ? 0 : expected_bottoms_.front();
            if (!expected_bottoms_.empty())
                expected_bottoms_.pop_front();
            if (rec_line != bottom)
                fail("record %u: rec_line %u, expected the bottom line %u", sequence, rec_line, bottom);
        }
    }

    // The model does not know of refusals. The refused record's number and
    // clip request are taken out of the expected streams.
    void refuse(const Record& got)
    {
        refused_.push_back(got);
        if (expected_records_.empty()) {
            fail("unexpected refused record %s", hex(got).c_str());
            return;
        }
        const Record want = expected_records_.front();
        expected_records_.pop_front();
        const uint32_t model_sequence = word_at(want, 4);
        Record masked = got;
        std::copy(want.bytes.begin() + 4, want.bytes.begin() + 8, masked.bytes.begin() + 4);
        if (masked.bytes != want.bytes)
            fail("refused record\n      got      %s\n      expected %s", hex(got).c_str(), hex(want).c_str());
        if (want.bytes[0] != 0x01)
            return;
        if (!expected_bottoms_.empty())
            expected_bottoms_.pop_front();
        for (auto it = expected_clips_.begin(); it != expected_clips_.end(); ++it)
            if (it->sequence == model_sequence) {
                expected_clips_.erase(it);
                break;
            }
        ++sequence_offset_;
    }

    ClipRequest clip_now() const
    {
        ClipRequest clip;
        clip.sequence = dut_->clip_sequence;
        clip.swath = dut_->clip_swath;
        clip.top = dut_->clip_top;
        clip.left = dut_->clip_left;
        return clip;
    }

    void lost_clip()
    {
        ++expected_lost_;
        compare_clip(clip_now());
    }

    void compare_clip(const ClipRequest& got)
    {
        if (expected_clips_.empty()) {
            fail("unexpected clip request %u", got.sequence);
            return;
        }
        ClipRequest want = expected_clips_.front();
        expected_clips_.pop_front();
        want.sequence -= sequence_offset_;
        if (got.sequence != want.sequence || got.swath != want.swath || got.top != want.top || got.left != want.left)
            fail("clip request seq %u swath %u top %u left %u, expected seq %u swath %u top %u left %u", got.sequence,
                 got.swath, got.top, got.left, want.sequence, want.swath, want.top, want.left);
    }

    void take_events()
    {
        for (int k = 0; k < 8; ++k)
            observed_.rejected[size_t(k)] += dut_->event_rejected >> k & 1;
        observed_.clips_dropped += dut_->event_clips_dropped;
        observed_.overflows += dut_->event_overflow;
        observed_.clips_lost += dut_->event_clip_lost;
    }

    bool queues_empty() const
    {
        if (!status_queue_.empty())
            return false;
        for (int s = 0; s < kStripes; ++s)
            if (!edge_queue_[size_t(s)].empty() || !part_queue_[size_t(s)].empty())
                return false;
        return true;
    }

    void clear_queues()
    {
        status_queue_.clear();
        for (int s = 0; s < kStripes; ++s) {
            edge_queue_[size_t(s)].clear();
            part_queue_[size_t(s)].clear();
        }
    }

    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vfdf_stitch>      dut_;
    fdf::Stitch                       model_;
    Stripes                           stripes_;
    std::mt19937                      rng_{11};

    std::string name_;
    int         errors_     = 0;
    int         rtl_errors_ = 0;

    std::deque<StitchSlot>                      status_queue_;
    std::array<std::deque<EdgeMessage>, kStripes> edge_queue_;
    std::array<std::deque<PartMessage>, kStripes> part_queue_;
    int                                         status_spacing_ = 0;
    int                                         stall_percent_  = 0;

    std::deque<Record>      expected_records_;
    std::deque<ClipRequest> expected_clips_;
    std::deque<uint32_t>    expected_bottoms_;
    uint32_t                sequence_offset_ = 0;
    std::optional<Record>   refusal_range_;

    bool     answer_pending_  = false;
    bool     answer_kept_     = false;
    uint32_t answer_sequence_ = 0;
    uint32_t host_sequence_   = 0;
    std::function<bool(uint64_t)> refuse_;
    std::function<bool(uint64_t)> clip_ready_;

    Observed            observed_;
    bool                counters_exact_  = true;
    bool                modeled_         = true;
    int                 expected_rtl_errors_ = 0;
    uint64_t            expected_lost_   = 0;
    unsigned long long  cycle_           = 0;
    int                 cycles_in_reset_ = 0;
    int                 max_backlog_     = 0;
    int                 max_behind_      = 0;
    uint64_t            status_refused_  = 0;
    unsigned long long  last_record_cycle_ = 0;
    std::vector<Record> refused_;
    std::vector<Record> last_records_;
};

// ============================================================================
// Scenes
// ============================================================================
void cells(Scene& scene, uint16_t swath, int64_t line0, const std::vector<std::pair<int, int>>& points, uint16_t f)
{
    for (const auto& [row, column] : points)
        scene.put(swath, line0 + row, column, f);
}

// Random candidates, denser at the boundaries
void random_candidates(Scene& scene, uint16_t swath, uint32_t first, int lines, double density, double boundary,
                       std::mt19937& rng)
{
    std::uniform_real_distribution<double> unit(0.0, 1.0);
    for (int y = 0; y < lines; ++y)
        for (int x = 0; x < kSwathColumns; ++x) {
            const int to_boundary = std::min({std::abs(x - 511), std::abs(x - 1023), std::abs(x - 1535)});
            const double p = to_boundary < 12 ? boundary : density;
            if (unit(rng) < p)
                scene.put(swath, first + uint32_t(y), x, uint16_t(30 + rng() % 200));
        }
}

int count_type(const std::vector<Record>& records, uint8_t type)
{
    return int(std::count_if(records.begin(), records.end(), [type](const Record& r) { return r.bytes[0] == type; }));
}

// Defect records of one area and stripe set
int count_defects(const std::vector<Record>& records, uint32_t area, uint8_t stripes)
{
    return int(std::count_if(records.begin(), records.end(), [&](const Record& r) {
        return r.bytes[0] == 0x01 && word_at(r, 28) == area && r.bytes[3] == stripes;
    }));
}

// ============================================================================
// Late parts
// ============================================================================
// Hand-made parts handed to the stitch in a chosen slot, long after their
// lines entered, as a part held back in a waiting store is. The model
// decides every part within 51 lines and cannot follow, so the near gap flag
// is judged by its definition.
struct LatePart {
    uint16_t swath;
    uint32_t top;
    uint32_t bottom;
    uint16_t swath_at;    // the part is taken in the slot of this line
    uint32_t line_at;
};

class LateScene {
public:
    void lines(uint16_t swath, uint32_t first, int count)
    {
        for (int i = 0; i < count; ++i) {
            StitchSlot slot;
            slot.row = true;
            slot.swath = swath;
            slot.line = first + uint32_t(i);
            slot.clips = false;
            slot_of_[{swath, slot.line}] = slots_.size();
            slots_.push_back(slot);
        }
    }

    void blank(int count)
    {
        for (int i = 0; i < count; ++i) {
            StitchSlot slot;
            slot.clips = false;
            slots_.push_back(slot);
        }
    }

    void uninspect(uint16_t swath, uint32_t first, uint32_t last, uint32_t step = 1)
    {
        for (uint32_t line = first; line <= last; line += step) {
            StitchSlot& slot = slots_.at(slot_of_.at({swath, line}));
            slot.inspected = false;
            slot.cause = 0x01;
            uninspected_.push_back({swath, line});
        }
    }

    // A line of the blob's swath from top - 2 to bottom + 2 was seen uninspected
    bool near(const LatePart& part) const
    {
        return std::any_of(uninspected_.begin(), uninspected_.end(), [&](const auto& line) {
            return line.first == part.swath && int64_t(line.second) >= int64_t(part.top) - 2 &&
                   int64_t(line.second) <= int64_t(part.bottom) + 2;
        });
    }

    // Part k in stripe 0, told apart by its left column
    void place(const std::vector<LatePart>& parts)
    {
        for (size_t k = 0; k < parts.size(); ++k) {
            const LatePart& late = parts[k];
            StitchPart part;
            part.label = uint16_t(1 + k);
            part.swath = late.swath;
            part.area = late.bottom - late.top + 1;
            part.top = late.top;
            part.bottom = late.bottom;
            part.left = part.right = part.peak_column = column(k);
            part.peak = 400;
            part.peak_line = late.top;
            part.threshold = 100;
            slots_.at(slot_of_.at({late.swath_at, late.line_at})).stripe[0].parts.push_back(part);
        }
    }

    static uint16_t column(size_t k) { return uint16_t(20 + 8 * k); }

    void play(Bench& bench) const
    {
        for (const StitchSlot& slot : slots_) {
            bench.push(slot);
            bench.cycles(kSlotCycles);
        }
        bench.settle();
    }

private:
    std::vector<StitchSlot>                               slots_;
    std::map<std::pair<uint16_t, uint32_t>, size_t>       slot_of_;
    std::vector<std::pair<uint16_t, uint32_t>>            uninspected_;
};

// Every part gives one defect record with its lines and the expected near
// gap flag, which is the definition's unless the part is listed as flagged
void check_late(Bench& bench, const LateScene& scene, const std::vector<LatePart>& parts,
                const std::vector<size_t>& flagged = {})
{
    std::vector<int> seen(parts.size(), 0);
    for (const Record& record : bench.records()) {
        if (record.bytes[0] != 0x01)
            continue;
        const uint16_t left = uint16_t(record.bytes[20] << 8 | record.bytes[21]);
        size_t k = 0;
        while (k < parts.size() && LateScene::column(k) != left)
            ++k;
        if (k == parts.size()) {
            bench.fail("record of unknown left column %u", left);
            continue;
        }
        ++seen[k];
        const LatePart& part = parts[k];
        const uint16_t swath = uint16_t(record.bytes[8] << 8 | record.bytes[9]);
        const uint32_t height = uint32_t(record.bytes[22] << 8 | record.bytes[23]);
        const uint32_t top = word_at(record, 24);
        const bool near = record.bytes[1] & 0x02;
        const bool want = scene.near(part) ||
                          std::find(flagged.begin(), flagged.end(), k) != flagged.end();
        if (swath != part.swath || top != part.top || height != part.bottom - part.top + 1)
            bench.fail("part %zu: record of swath %u lines %u to %u, expected swath %u lines %u to %u", k, swath,
                       top, top + height - 1, part.swath, part.top, part.bottom);
        if (near != want)
            bench.fail("part %zu, swath %u lines %u to %u taken at line %u: near gap %d, expected %d", k,
                       part.swath, part.top, part.bottom, part.line_at, near, want);
    }
    for (size_t k = 0; k < parts.size(); ++k)
        if (seen[k] != 1)
            bench.fail("part %zu gave %d records", k, seen[k]);
}

// ============================================================================
// Rate scenes
// ============================================================================
constexpr int kRecordsPerLine = 62;   // twice the 31 records of the link

// Lines of one-pixel blobs, parts per line spread over the four stripes
// and clear of the boundary columns, or blobs of two pixels across the
// first parts boundaries on every other line. Gaps puts an uninspected
// line every gaps lines, and bars runs a blob down every boundary.
Scene rate_scene(uint16_t swath, int lines, int parts, int gaps, bool edge = false, bool bars = false)
{
    Scene scene;
    scene.segment(swath, 0, lines);
    scene.blank(1);
    for (int y = 0; y < lines; ++y) {
        if (edge) {
            for (int boundary = 1; boundary <= parts && y % 2 == 0; ++boundary)
                for (int x = 512 * boundary - 1; x <= 512 * boundary; ++x)
                    scene.put(swath, y, x, 120);
            continue;
        }
        for (int k = 0; k < parts; ++k) {
            const int column = 8 + (k % 4) * 512 + (k / 4) * 496 / ((parts + 3) / 4) + 2 * (y % 4);
            scene.put(swath, y, column, uint16_t(100 + k));
        }
    }
    if (bars)
        for (int y = 0; y < lines; ++y)
            for (int boundary = 1; boundary < 4; ++boundary)
                for (int x = 512 * boundary - 1; x <= 512 * boundary; ++x)
                    scene.put(swath, y, x, 60);
    if (gaps)
        for (int y = 3; y < lines; y += gaps)
            scene.uninspect(y, 1);
    scene.finish();
    return scene;
}

// Cycles of one part message of a kind, over the fixed work of its slots
double rate_cycles(Bench& bench, const Scene& scene, double empty, const char* kind)
{
    size_t parts = 0;
    const double total = double(bench.play_unpaced(scene, &parts));
    const double each = (total - empty * double(scene.slots.size())) / double(parts);
    std::printf("  rate: %-26s %6.1f cycles, %6.1f per line period\n", kind, each, (kSlotCycles - empty) / each);
    return each;
}

// ============================================================================
// Tests
// ============================================================================
using Test = std::function<void(Bench&)>;

struct Case {
    std::string name;
    Test        run;
};

// Every part kept, class 0
void keep_all(Bench& bench)
{
    bench.stripes().policy().class_code = [](int, const fdf::CloseEvent&) { return 0; };
    bench.stripes().policy().threshold[0] = 1;
}

// Hand-drawn blob giving exactly one record
void single_blob(Bench& bench, const std::vector<std::pair<int, int>>& points, uint8_t stripes, int delay = -1)
{
    keep_all(bench);
    if (delay >= 0)
        bench.stripes().policy().delay = [delay](int, const fdf::CloseEvent&) { return delay; };
    Scene scene;
    scene.segment(1, 100, 12);
    scene.blank(1);
    cells(scene, 1, 100, points, 90);
    scene.finish();
    bench.play(scene);
    bench.settle();
    const auto& records = bench.records();
    if (count_type(records, 0x01) != 1 || count_defects(records, uint32_t(points.size()), stripes) != 1)
        bench.fail("expected one record of area %zu over stripes %x, got %d records", points.size(), stripes,
                   count_type(records, 0x01));
}

std::vector<std::pair<int, int>> f1_points(int boundary, bool mirror)
{
    // c at (0,511); a at (0,512..515), (1,516), (2,517), (3,518), (4,519);
    // b at (2..4,513), (5,513..518)
    std::vector<std::pair<int, int>> points = {{0, 511}};
    for (int x = 512; x <= 515; ++x)
        points.push_back({0, x});
    for (int y = 1; y <= 4; ++y)
        points.push_back({y, 515 + y});
    for (int y = 2; y <= 4; ++y)
        points.push_back({y, 513});
    for (int x = 513; x <= 518; ++x)
        points.push_back({5, x});
    for (auto& point : points) {
        const int offset = point.second - 511;
        point.second = mirror ? boundary + 1 - offset : boundary + offset;
    }
    return points;
}

std::vector<Case> cases()
{
    std::vector<Case> list;

    // ------------------------------------------------------------------------
    // Model findings
    // ------------------------------------------------------------------------
    list.push_back({"F1 U-shaped blob, union of an absorbed edge label", [](Bench& bench) {
        single_blob(bench, f1_points(511, false), 0x3);
    }});

    list.push_back({"F2 only roots close, same pattern with late parts", [](Bench& bench) {
        single_blob(bench, f1_points(511, false), 0x3, kDeadlineSlots);
    }});

    list.push_back({"F3 union inside one set lowers the open count", [](Bench& bench) {
        std::vector<std::pair<int, int>> points = {{0, 512}, {1, 512}, {2, 512},
                                                   {0, 510}, {0, 511}, {1, 509}, {2, 508}, {3, 508},
                                                   {2, 511}, {3, 510},
                                                   {4, 508}, {4, 509}, {4, 510}};
        single_blob(bench, points, 0x3);
    }});

    list.push_back({"F4 every part after the contacts", [](Bench& bench) {
        single_blob(bench, {{0, 511}, {1, 512}}, 0x3);
    }});

    list.push_back({"F6 previous row kept as node numbers", [](Bench& bench) {
        std::vector<std::pair<int, int>> points;
        for (int x = 512; x <= 520; ++x)
            points.push_back({0, x});
        for (int y = 1; y <= 2; ++y) {
            points.push_back({y, 512});
            points.push_back({y, 520});
        }
        for (int x = 516; x <= 518; ++x)
            points.push_back({2, x});
        for (int x = 515; x <= 517; ++x)
            points.push_back({3, x});
        points.push_back({3, 519});
        points.push_back({3, 511});
        single_blob(bench, points, 0x3);
    }});

    list.push_back({"F5 label reissued right after its late part", [](Bench& bench) {
        // Stripe 0 takes 1,021 labels in four rows of dots, c takes the last
        // one in row 8, and the rows that free labels back are matched by
        // rows of dots that take them, so c's label is the head of the free
        // list when it leaves quarantine in row 44.
        Bench& b = bench;
        b.stripes().policy().threshold = {200, 200, 200, 200, 200, 1023, 1023, 200};
        b.stripes().policy().class_code = [](int, const fdf::CloseEvent&) { return 0; };
        static int c_label = -1;
        c_label = -1;
        b.stripes().policy().delay = [](int stripe, const fdf::CloseEvent& close) {
            if (stripe == 0 && close.statistics.field[kLeft] == 511 && close.statistics.field[kTop] == 108) {
                c_label = close.label;
                return kDeadlineSlots;
            }
            return 0;
        };
        Scene scene;
        scene.segment(2, 100, 50);
        scene.blank(1);
        auto dots = [&](int row, int count) {
            for (int i = 0; i < count; ++i)
                scene.put(2, 100 + row, 2 * i, 60);
        };
        dots(0, 256);
        dots(2, 256);
        dots(4, 256);
        dots(6, 253);
        scene.put(2, 108, 511, 250);
        dots(36, 256);
        dots(38, 256);
        dots(40, 256);
        dots(42, 253);
        scene.put(2, 144, 511, 250);
        scene.put(2, 144, 512, 250);
        scene.finish();
        b.play(scene);
        b.settle();
        b.require(c_label == 1022, "c did not take the last free label");
        b.require(c_label > 0 && b.stripes().labeler(0).generation(uint16_t(c_label)) == 2,
                  "c's label was not reissued");
        const auto& records = b.records();
        if (count_defects(records, 1, 0x1) != 1 || count_defects(records, 2, 0x3) != 1)
            b.fail("expected c alone (area 1, stripe 0) and the new blob (area 2, stripes 0 and 1)");
    }});

    list.push_back({"F1 at every boundary and mirrored", [](Bench& bench) {
        keep_all(bench);
        Scene scene;
        scene.segment(3, 0, 40);
        scene.blank(1);
        int y = 0;
        for (int boundary : {511, 1023, 1535})
            for (bool mirror : {false, true}) {
                for (const auto& [row, column] : f1_points(boundary, mirror))
                    scene.put(3, y + row, column, uint16_t(80 + row));
                y += 2;
            }
        scene.finish();
        bench.play(scene);
    }});

    // ------------------------------------------------------------------------
    // Structured boundary crossings
    // ------------------------------------------------------------------------
    list.push_back({"bars across one, two and three boundaries", [](Bench& bench) {
        Scene scene;
        scene.segment(4, 7, 60);
        scene.blank(1);
        std::mt19937 rng(3);
        const int spans[][2] = {{500, 530}, {1000, 1540}, {300, 1800}, {0, 2047}, {1530, 2047}, {0, 520}};
        int y = 0;
        for (const auto& span : spans) {
            for (int x = span[0]; x <= span[1]; ++x)
                scene.put(4, 7 + y, x, uint16_t(40 + rng() % 30));
            y += 3;
        }
        // vertical bars on every boundary column pair
        for (int boundary : {511, 1023, 1535})
            for (int row = 20; row < 50; ++row) {
                scene.put(4, 7 + row, boundary - (row % 7 == 0), uint16_t(60 + row));
                scene.put(4, 7 + row, boundary + 1 + (row % 5 == 0), uint16_t(60 + row));
            }
        scene.finish();
        bench.play(scene);
    }});

    list.push_back({"diagonal and checkerboard contacts", [](Bench& bench) {
        Scene scene;
        scene.segment(5, 1000, 80);
        scene.blank(1);
        for (int boundary : {511, 1023, 1535}) {
            for (int k = 0; k < 12; ++k) {
                scene.put(5, 1000 + 2 * k, boundary, 70);
                scene.put(5, 1000 + 2 * k + 1, boundary + 1, 70);
            }
            for (int row = 30; row < 60; ++row)
                for (int x = boundary - 3; x <= boundary + 4; ++x)
                    if ((row + x) % 2 == 0)
                        scene.put(5, 1000 + row, x, uint16_t(50 + (row * 7 + x) % 150));
        }
        scene.finish();
        bench.play(scene);
    }});

    list.push_back({"spirals and U shapes over boundaries", [](Bench& bench) {
        Scene scene;
        scene.segment(6, 50, 120);
        scene.blank(1);
        auto spiral = [&](int64_t y0, int x0, int size, bool mirror) {
            int y = 0, x = 0, direction = 0, length = size - 1, legs = 0;
            const int dy[4] = {0, 1, 0, -1}, dx[4] = {1, 0, -1, 0};
            scene.put(6, 50 + y0, mirror ? x0 + size - 1 : x0, 90);
            while (length > 0) {
                for (int i = 0; i < length; ++i) {
                    y += dy[direction];
                    x += dx[direction];
                    scene.put(6, 50 + y0 + y, mirror ? x0 + size - 1 - x : x0 + x, uint16_t(60 + (x * 13 + y) % 120));
                }
                direction = (direction + 1) % 4;
                if (++legs >= 3 && legs % 2 == 1)
                    length -= 2;
            }
        };
        spiral(0, 480, 61, false);
        spiral(10, 1000, 41, true);
        spiral(60, 1500, 57, false);
        for (int boundary : {511, 1023, 1535})
            for (int k = 0; k < 3; ++k) {
                const int64_t y0 = 62 + 18 * k;
                const int width = 4 + 6 * k;
                const int left = boundary - width / 2 + k;
                for (int y = 0; y < 10; ++y) {
                    scene.put(6, 50 + y0 + y, left, 80);
                    scene.put(6, 50 + y0 + y, left + width, 80);
                }
                for (int x = left; x <= left + width; ++x)
                    scene.put(6, 50 + y0 + 10, x, 85);
            }
        scene.finish();
        bench.play(scene);
    }});

    // ------------------------------------------------------------------------
    // Random boundary-crossing images
    // ------------------------------------------------------------------------
    const double densities[][2] = {{0.002, 0.05}, {0.01, 0.2}, {0.02, 0.35}, {0.03, 0.45}};
    for (size_t i = 0; i < std::size(densities); ++i) {
        const double density = densities[i][0], boundary = densities[i][1];
        list.push_back({"random candidates " + std::to_string(int(boundary * 100)) + "% at the boundaries",
                        [density, boundary, i](Bench& bench) {
                            std::mt19937 rng(200 + uint32_t(i));
                            Scene scene;
                            scene.segment(7, 500, 150);
                            scene.blank(2);
                            scene.segment(8, 0, 60);
                            scene.blank(1);
                            random_candidates(scene, 7, 500, 150, density, boundary, rng);
                            random_candidates(scene, 8, 0, 60, density, boundary, rng);
                            scene.finish();
                            bench.play(scene);
                        }});
    }

    list.push_back({"random candidates with stalls on every channel", [](Bench& bench) {
        std::mt19937 rng(301);
        bench.set_stall(30);
        Scene scene;
        scene.segment(9, 4000, 120);
        scene.blank(1);
        random_candidates(scene, 9, 4000, 120, 0.02, 0.35, rng);
        scene.finish();
        bench.play(scene);
        bench.settle();
        bench.set_stall(0);
    }});

    list.push_back({"worst line, one-pixel blob on every other column", [](Bench& bench) {
        // 1,024 kept records in one line period, the worst line of the record
        // burst budget. The stitch may fall behind, but the line status of
        // every slot must still be taken, since the pipeline is never stalled.
        keep_all(bench);
        bench.stripes().policy().delay = [](int, const fdf::CloseEvent&) { return 0; };
        Scene scene;
        scene.segment(21, 0, 40);
        scene.blank(1);
        for (int x = 0; x < kSwathColumns; x += 2)
            scene.put(21, 5, x, uint16_t(100 + x % 50));
        for (int y = 20; y < 40; ++y)
            scene.put(21, y, 700 + 9 * y, 90);
        scene.finish();
        const unsigned long long start = bench.now();
        bench.play(scene);
        bench.settle();
        const double periods = double(bench.last_record_cycle() - start) / kSlotCycles;
        std::printf("  worst line: last record after %.1f line periods, line status refused in %llu cycles\n",
                    periods, (unsigned long long)bench.status_refused());
        if (bench.status_refused())
            bench.fail("line status refused in %llu cycles, the stitch held up the pipeline",
                       (unsigned long long)bench.status_refused());
    }});

    // ------------------------------------------------------------------------
    // Record rate
    // ------------------------------------------------------------------------
    list.push_back({"record rate of every kind of slot work", [](Bench& bench) {
        // Each scene is fed without slot pacing and compared with empty rows
        // of the same length, which gives the fixed work of a slot and the
        // cycles of each part.
        keep_all(bench);
        bench.stripes().policy().delay = [](int, const fdf::CloseEvent&) { return 0; };
        const int lines = 200;
        const Scene rows = rate_scene(30, lines, 0, 0);
        const double empty = double(bench.play_unpaced(rows)) / double(rows.slots.size());
        const Scene tall = rate_scene(31, lines, 0, 0, false, true);
        const double busy = double(bench.play_unpaced(tall)) / double(tall.slots.size());
        std::printf("  rate: fixed work %.1f cycles per slot, %.1f with a blob down every boundary\n", empty, busy);
        rate_cycles(bench, rate_scene(32, lines, 32, 0, false, true), busy, "kept part beside bars");
        const double kept = rate_cycles(bench, rate_scene(33, lines, 32, 0), empty, "kept part");
        rate_cycles(bench, rate_scene(34, lines, 32, 8), empty, "kept part, gaps, at close");
        rate_cycles(bench, rate_scene(35, lines, 3, 0, true), empty, "edge part, two per blob");
        bench.stripes().policy().threshold[0] = 1023;
        rate_cycles(bench, rate_scene(36, lines, 32, 0), empty, "rejected part");
        bench.stripes().policy().threshold[0] = 1;
        bench.stripes().policy().delay = [](int, const fdf::CloseEvent& close) { return 8 + close.label % 24; };
        rate_cycles(bench, rate_scene(38, lines, 32, 8), empty, "kept part, gaps, late parts");
        bench.settle();
        const double per_line = (kSlotCycles - empty) / kept;
        if (per_line < kRecordsPerLine)
            bench.fail("%.1f kept parts per line period, below %d", per_line, kRecordsPerLine);
    }});

    list.push_back({"record burst at twice the link rate", [](Bench& bench) {
        // 62 kept parts per line for 100 lines in line periods of 640
        // cycles. The stitch keeps up when every slot is done before the
        // slot after the next is offered.
        keep_all(bench);
        bench.stripes().policy().delay = [](int, const fdf::CloseEvent&) { return 0; };
        Scene clear;
        clear.blank(4);
        bench.play(clear);
        bench.clear_behind();
        bench.play(rate_scene(37, 100, kRecordsPerLine, 0));
        bench.settle();
        std::printf("  burst: the stitch ran at most %d slots behind\n", bench.max_behind());
        if (bench.max_behind() > 1)
            bench.fail("the stitch ran %d slots behind", bench.max_behind());
        bench.require(count_type(bench.records(), 0x01) == 100 * kRecordsPerLine, "burst records missing");
    }});

    // ------------------------------------------------------------------------
    // Node table
    // ------------------------------------------------------------------------
    list.push_back({"node table full, victims and recovery", [](Bench& bench) {
        // Diagonals start on both sides of every boundary every third row and
        // stay open for 200 rows, so open boundary labels outgrow 256 nodes
        keep_all(bench);
        Scene scene;
        scene.segment(10, 0, 330);
        scene.blank(1);
        for (int start = 0; start < 300; start += 3)
            for (int k = 0; k < 200 && start + k < 330; ++k)
                for (int boundary : {511, 1023, 1535}) {
                    scene.put(10, start + k, boundary - k, uint16_t(50 + k % 90));
                    scene.put(10, start + k, boundary + 1 + k, uint16_t(50 + k % 70));
                }
        // blobs that join inside a stripe while their labels are victims
        std::mt19937 rng(901);
        for (int y = 120; y < 300; ++y)
            for (int boundary : {511, 1023, 1535})
                for (int x = boundary - 40; x <= boundary + 40; ++x)
                    if (rng() % 100 < 30 && std::abs(x - boundary) > 2)
                        scene.put(10, y, x, uint16_t(40 + rng() % 150));

        // a plain blob across a boundary once the table has emptied
        scene.segment(10, 330, 12);
        for (int y = 2; y < 6; ++y)
            for (int x = 1020; x < 1028; ++x)
                scene.put(10, 330 + y, x, 99);
        scene.finish();
        bench.play(scene);
        bench.settle();
        bench.require(bench.observed().overflows > 0, "the node table never filled");
        int uncertain = 0;
        for (const Record& record : bench.records())
            uncertain += record.bytes[0] == 0x01 && (record.bytes[1] & 0x20);
        bench.require(uncertain > 0, "no record met a victim");
        if (bench.model().nodes_in_use() != 0)
            bench.fail("model holds %d nodes at the end", bench.model().nodes_in_use());
    }});

    // ------------------------------------------------------------------------
    // Record builder
    // ------------------------------------------------------------------------
    list.push_back({"uninspected ranges, causes and near gap", [](Bench& bench) {
        std::mt19937 rng(401);
        keep_all(bench);
        Scene scene;
        const int first = scene.segment(11, 200, 360);
        const int second = scene.segment(12, 0, 40);
        scene.blank(1);
        auto slot_of = [first](int line) { return first + line - 200; };

        // one-pixel blobs 1 to 3 lines above and below single uninspected lines
        int column = 20;
        for (int line : {220, 240, 260}) {
            scene.uninspect(slot_of(line), 0x01);
            for (int offset : {-3, -2, -1, 1, 2, 3}) {
                scene.put(11, line + offset, column, 90);
                column += 37;
            }
        }

        // runs of equal and changing causes
        const uint8_t causes[] = {0x01, 0x01, 0x02, 0x40, 0x41, 0x08, 0x20};
        int line = 280;
        for (uint8_t cause : causes) {
            const int length = 1 + int(rng() % 4);
            for (int i = 0; i < length; ++i)
                scene.uninspect(slot_of(line + i), cause);
            line += length + (cause == 0x01 ? 0 : 6 + int(rng() % 8));
        }
        for (int64_t y = 285; y < 340; ++y)
            scene.put(11, y, 1500, 95);

        // tall bars decided after line 400 has left the newest 64 lines,
        // one with that line at top - 1 and one at top - 3
        scene.uninspect(slot_of(400), 0x02);
        for (int64_t y = 401; y <= 480; ++y)
            scene.put(11, y, 1000, 95);
        for (int64_t y = 403; y <= 482; ++y)
            scene.put(11, y, 1200, 95);

        // a range across the swath start, and one into the blank slot at the end
        for (int i = 350; i < 360; ++i)
            scene.uninspect(first + i, 0x20);
        for (int i = 0; i < 3; ++i)
            scene.uninspect(second + i, 0x20);
        for (int i = 36; i < 40; ++i)
            scene.uninspect(second + i, 0x04);

        scene.finish();
        bench.play(scene);
        bench.settle();
        int near = 0;
        for (const Record& record : bench.records())
            near += record.bytes[0] == 0x01 && (record.bytes[1] & 0x02);
        bench.require(near == 3 * 4 + 1 + 1, "near gap flags differ from the drawing");
        bench.require(count_type(bench.records(), 0x02) >= 12, "too few range records");
    }});

    // More uninspected lines than the record builder's ring of 64 holds, and
    // more than its 7-bit count, so that lines must drop out of the ring
    list.push_back({"uninspected run longer than the window", [](Bench& bench) {
        keep_all(bench);
        Scene scene;
        const int first = scene.segment(14, 0, 400);
        scene.blank(1);
        for (int line = 20; line < 200; ++line)
            scene.uninspect(first + line, 0x01);

        // one line past the run, beyond its reach, and well after it
        scene.put(14, 201, 40, 90);
        scene.put(14, 210, 80, 90);
        scene.put(14, 320, 120, 90);

        // bars decided long after the run, reaching its last line and missing it by one
        for (int64_t y = 200; y <= 280; ++y)
            scene.put(14, y, 600, 95);
        for (int64_t y = 203; y <= 280; ++y)
            scene.put(14, y, 700, 95);

        scene.finish();
        bench.play(scene);
        bench.settle();
        int near = 0;
        for (const Record& record : bench.records())
            near += record.bytes[0] == 0x01 && (record.bytes[1] & 0x02);
        bench.require(near == 2, "near gap flags differ from the drawing");
        bench.require(count_type(bench.records(), 0x01) == 5, "five defect records expected");
    }});

    // Pieces of 20 lines with forward jumps of the line number. A blob at
    // the bottom of a piece is decided after lines of the next piece have
    // entered, far ahead in line number but few in count.
    list.push_back({"forward line jumps between pieces", [](Bench& bench) {
        std::mt19937 rng(451);
        keep_all(bench);
        Scene scene;
        uint32_t first = 0;
        int column = 30;
        for (int piece = 0; piece < 8; ++piece) {
            const int slot = scene.segment(15, first, 20);
            scene.blank(2);
            for (uint32_t y = first + 16; y < first + 20; ++y)
                scene.put(15, y, column, 90);
            scene.put(15, first + 19, column + 400, 90);
            scene.put(15, first + 5, column + 800, 90);
            if (piece % 3 == 1)
                scene.uninspect(slot + 17, 0x01);
            column += 97;
            first += 20 + 70 + uint32_t(rng() % 931);
        }
        scene.finish();
        bench.play(scene);
        bench.settle();
        int near = 0;
        for (const Record& record : bench.records())
            near += record.bytes[0] == 0x01 && (record.bytes[1] & 0x02);
        bench.require(count_type(bench.records(), 0x01) == 27, "27 defect records expected");
        bench.require(near == 9, "near gap flags differ from the drawing");
    }});

    // Parts taken long after their lines left the newest 64, with dropped
    // runs on both sides of their reach, one of them inside it, and up to
    // 22 dropped runs between a part's reach and its decision
    list.push_back({"late parts and the runs that left the window", [](Bench& bench) {
        bench.set_unmodeled();
        LateScene scene;
        scene.lines(39, 0, 50);
        scene.uninspect(39, 45, 46);
        scene.blank(2);
        scene.lines(40, 0, 300);
        scene.blank(2);
        scene.uninspect(40, 60, 63);
        scene.uninspect(40, 90, 93);
        scene.uninspect(40, 102, 103);
        scene.uninspect(40, 105, 107);
        scene.uninspect(40, 115, 117);
        scene.uninspect(40, 125, 126);
        scene.uninspect(40, 130, 160, 2);
        scene.uninspect(40, 200, 205);
        scene.uninspect(40, 240, 240);
        const std::vector<LatePart> parts = {
            {40, 96, 100, 40, 250},   // the run from bottom + 2, dropped
            {40, 95, 98, 40, 250},    // the run to top - 2
            {40, 96, 99, 40, 250},    // between two runs, each one line out of reach
            {40, 119, 122, 40, 250},
            {40, 120, 122, 40, 250},
            {40, 70, 80, 40, 250},    // below 21 runs that start above its reach
            {40, 10, 20, 40, 250},    // below every run
            {40, 236, 238, 40, 250},  // inside the window
            {40, 190, 195, 40, 250},  // above the older line
            {39, 40, 43, 40, 250},    // the swath before
            {39, 30, 35, 40, 250},
            {40, 190, 198, 40, 280},  // its bound inside the newest dropped run
            {40, 40, 44, 40, 120},
        };
        scene.place(parts);
        scene.play(bench);
        check_late(bench, scene, parts);
    }});

    // More runs between reach and decision than the list keeps: the flag is
    // set, and the simulation reports that it is not exact
    list.push_back({"late part beyond the runs kept", [](Bench& bench) {
        bench.set_unmodeled();
        bench.expect_rtl_errors(1);
        LateScene scene;
        scene.lines(41, 0, 200);
        scene.blank(2);
        scene.uninspect(41, 20, 98, 2);
        const std::vector<LatePart> parts = {
            {41, 10, 12, 41, 199},
            {41, 93, 93, 41, 199},
            {41, 150, 152, 41, 199},
        };
        scene.place(parts);
        scene.play(bench);
        check_late(bench, scene, parts, {0});
    }});

    list.push_back({"token bucket, depths, rates and clips off", [](Bench& bench) {
        std::mt19937 rng(501);
        keep_all(bench);
        Scene scene;
        const struct {
            uint16_t rate;
            uint8_t  depth;
            bool     clips;
        } settings[] = {{0x22F3, 16, true}, {0, 1, true},    {0xFFFF, 40, true}, {0x4000, 0, true},
                        {0x22F3, 63, true}, {0x22F3, 16, false}, {0x1000, 33, true}};
        for (const auto& setting : settings) {
            const int base = scene.segment(13, uint32_t(scene.next), 40);
            scene.blank(1);
            scene.registers(base, setting.rate, setting.depth, setting.clips);
            for (int y = 0; y < 40; ++y)
                for (int k = 0; k < 1 + int(rng() % 6); ++k)
                    scene.put(13, base + y, int(rng() % kSwathColumns), uint16_t(60 + rng() % 100));
        }
        scene.finish();
        bench.play(scene);
        bench.settle();
        bench.require(bench.observed().clips_dropped > 0, "no clip was dropped");
    }});

    list.push_back({"clip windows at the swath edges", [](Bench& bench) {
        keep_all(bench);
        Scene scene;
        scene.segment(14, 0, 80);
        scene.blank(1);
        const int columns[] = {0, 1, 3, 31, 32, 33, 35, 36, 511, 512, 1984, 2014, 2015, 2016, 2017, 2019, 2047};
        int row = 0;
        for (int column : columns) {
            scene.put(14, row % 70, column, 300);
            row += 4;
        }
        scene.registers(0, 0xFFFF, 32, true);
        scene.finish();
        bench.play(scene);
    }});

    list.push_back({"peak and threshold ties across stripes", [](Bench& bench) {
        // Every blob crosses a boundary with equal peaks in both parts, and
        // the parts of one blob take different classes with equal thresholds
        bench.stripes().policy().threshold = {80, 80, 80, 70, 70, 1023, 1023, 70};
        Scene scene;
        scene.segment(15, 300, 60);
        scene.blank(1);
        for (int k = 0; k < 16; ++k) {
            const int boundary = 511 + 512 * (k % 3);
            const int64_t line = 300 + 3 * k;
            const uint16_t f = uint16_t(70 + 3 * (k % 5));
            if (k % 2 == 0) {
                scene.put(15, line, boundary - 2 - k % 3, f);
                scene.put(15, line, boundary - 1, 40);
                scene.put(15, line, boundary, 40);
                scene.put(15, line, boundary + 1, 40);
                scene.put(15, line, boundary + 2 + k % 2, f);
            } else {
                scene.put(15, line, boundary, f);
                scene.put(15, line + 1, boundary + 1, f);
                scene.put(15, line + 1, boundary - 1, f);
            }
        }
        scene.finish();
        bench.play(scene);
    }});

    list.push_back({"rejections of every class", [](Bench& bench) {
        std::mt19937 rng(601);
        bench.stripes().policy().uncertain_percent = 25;
        bench.stripes().policy().threshold = {100, 120, 140, 160, 180, 1023, 1023, 90};
        Scene scene;
        scene.segment(16, 0, 100);
        scene.blank(1);
        random_candidates(scene, 16, 0, 100, 0.004, 0.08, rng);
        scene.finish();
        bench.play(scene);
        bench.settle();
        for (int k : {0, 1, 2, 3, 4, 7})
            bench.require(bench.observed().rejected[size_t(k)] > 0, "a class saw no rejection");
    }});

    list.push_back({"record fields from hand-made parts", [](Bench& bench) {
        std::mt19937 rng(801);
        const uint8_t classes[] = {0, 1, 2, 3, 4, 7};
        int saturated = 0;
        for (int k = 0; k < 150; ++k) {
            StitchSlot slot;
            slot.clip_rate = 0x8000;
            slot.clip_depth = 4;
            slot.clips = k % 7 != 0;
            for (int s = 0; s < kStripes; ++s) {
                const int parts = int(rng() % 4);
                for (int i = 0; i < parts; ++i) {
                    StitchPart p;
                    p.edge = (s == 0 || s == kStripes - 1) && rng() % 3 == 0;
                    p.label = rng() % 5 == 0 ? fdf::kOverflowLabel : uint16_t(1 + rng() % 1022);
                    if (p.label == fdf::kOverflowLabel)
                        p.edge = rng() % 2;
                    p.generation = uint8_t(rng() % 64);
                    p.swath = uint16_t(rng());
                    p.area = rng() % 6 == 0 ? 65535 : 1 + rng() % 65535;
                    p.top = rng() % 4 == 0 ? rng() % 40 : rng() % 0xF0000000u;
                    const uint32_t height = rng() % 5 == 0 ? 65530 + rng() % 20 : rng() % 300;
                    saturated += height >= 65535;
                    p.bottom = p.top + height;
                    p.left = uint16_t(rng() % 2048);
                    p.right = uint16_t(std::min<uint32_t>(2047, p.left + rng() % 400));
                    p.peak = uint16_t(rng() % 1024);
                    p.peak_line = p.top + (height ? rng() % (height + 1) : 0);
                    p.peak_column = uint16_t(p.left + rng() % (p.right - p.left + 1u));
                    p.class_code = classes[rng() % 6];
                    p.threshold = uint16_t(rng() % 2 ? p.peak - std::min<uint32_t>(p.peak, rng() % 40)
                                                     : std::min<uint32_t>(1023, p.peak + 1 + rng() % 40));
                    p.flags = uint8_t(rng() & 0x35);
                    slot.stripe[size_t(s)].parts.push_back(p);
                }
            }
            bench.push(slot);
            bench.cycles(kSlotCycles);
        }
        bench.require(saturated > 0, "no height reached 65,535");
    }});

    list.push_back({"clip requests refused by the clip queue", [](Bench& bench) {
        std::mt19937 rng(611);
        keep_all(bench);
        bench.set_clip_ready([](uint64_t cycle) { return (cycle / 700) % 3 != 0; });
        Scene scene;
        scene.segment(17, 0, 60);
        scene.blank(1);
        for (int y = 0; y < 60; ++y)
            scene.put(17, y, int(rng() % kSwathColumns), 120);
        scene.registers(0, 0xFFFF, 32, true);
        scene.finish();
        bench.play(scene);
        bench.settle();
        if (bench.observed().clips_lost != bench.expected_lost())
            bench.fail("%llu clip losses counted, %llu requests offered while not ready",
                       (unsigned long long)bench.observed().clips_lost, (unsigned long long)bench.expected_lost());
        bench.require(bench.expected_lost() > 0, "no request met a full clip queue");
        bench.set_clip_ready(nullptr);
    }});

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    list.push_back({"pix reset with open sets and a pending range", [](Bench& bench) {
        std::mt19937 rng(701);
        Scene before;
        before.segment(18, 1000, 40);
        random_candidates(before, 18, 1000, 40, 0.01, 0.3, rng);
        for (int i = 36; i < 40; ++i)
            before.uninspect(i, 0x01);
        bench.play(before);
        bench.settle();
        bench.check_oldest();

        // Reset with blobs open across boundaries and a range still open.
        // The first slot after it is offered in the first cycle after release.
        bench.pix_reset(5, true);
        bench.check_oldest();
        Scene after;
        const int first = after.segment(18, 1040, 60);
        after.blank(1);
        for (int i = 0; i < 3; ++i)
            after.uninspect(first + i, 0x20);
        random_candidates(after, 18, 1040, 60, 0.01, 0.3, rng);
        after.finish();
        bench.play(after);
        bench.settle();
        bench.check_oldest();
        bench.require(count_type(bench.records(), 0x02) >= 1, "no range record");
    }});

    list.push_back({"pix reset in the middle of busy slots", [](Bench& bench) {
        std::mt19937 rng(711);
        for (int round = 0; round < 5; ++round) {
            Scene scene;
            scene.segment(19, uint32_t(100 * round), 30);
            random_candidates(scene, 19, uint32_t(100 * round), 30, 0.05, 0.5, rng);
            for (size_t k = 0; k + 1 < scene.slots.size(); ++k)
                bench.play_slot(scene.slots[k], kSlotCycles);
            bench.play_slot(scene.slots.back(), int(rng() % 300));
            bench.pix_reset(1 + int(rng() % 20), false);
        }
        Scene tail;
        tail.segment(19, 900, 40);
        tail.blank(1);
        random_candidates(tail, 19, 900, 40, 0.02, 0.3, rng);
        tail.finish();
        bench.play(tail);
    }});

    // ------------------------------------------------------------------------
    // Lost ranges
    // ------------------------------------------------------------------------
    list.push_back({"lost ranges among parts and stitched blobs", [](Bench& bench) {
        std::mt19937 rng(733);
        keep_all(bench);
        bench.stripes().policy().lost_percent = 35;
        Scene scene;
        scene.segment(21, 0, 120);
        scene.segment(22, 0, 40);
        scene.blank(1);
        for (int k = 0; k < 160; ++k) {
            const uint16_t swath = k < 130 ? 21 : 22;
            const int64_t line = swath == 21 ? 2 + int64_t(rng() % 110) : 2 + int64_t(rng() % 30);
            const int column = int(rng() % 2040);
            const int height = 1 + int(rng() % 4);
            for (int64_t y = line; y < line + height; ++y)
                for (int c = column; c < column + 1 + int(rng() % 6) && c < 2048; ++c)
                    scene.put(swath, y, c, uint16_t(60 + rng() % 100));
        }
        for (int boundary = 1; boundary < 4; ++boundary)
            for (int64_t y = 40; y < 52; ++y)
                scene.put(21, y, 512 * boundary - 1 + int(y % 2), 120);
        scene.finish();
        bench.play(scene);
        bench.settle();
        bench.require(count_type(bench.refused(), 0x04) >= 10, "too few lost records");
        bench.require(count_type(bench.records(), 0x01) >= 40, "too few defect records");
    }});

    // ------------------------------------------------------------------------
    // Refused defect record
    // ------------------------------------------------------------------------
    list.push_back({"refused record left to the host port", [](Bench& bench) {
        keep_all(bench);
        bench.set_refuse([](uint64_t index) { return index == 2; });
        Scene scene;
        scene.segment(20, 0, 30);
        scene.blank(1);
        for (int k = 0; k < 6; ++k)
            scene.put(20, 2 + 4 * k, 100 + 300 * k, 150);
        scene.finish();
        bench.play(scene);
        bench.settle();
        bench.set_refuse(nullptr);
        bench.require(bench.refused().size() == 1, "no record was refused");
    }});

    return list;
}

}  // namespace

// ============================================================================
// Main
// ============================================================================
int main(int argc, char** argv)
{
    std::string only;
    for (int i = 1; i < argc; ++i)
        if (std::string(argv[i]).rfind("+case=", 0) == 0)
            only = std::string(argv[i]).substr(6);

    Bench bench;
    int passed = 0, failed = 0;
    for (const Case& test : cases()) {
        if (!only.empty() && test.name.find(only) == std::string::npos)
            continue;
        bench.begin(test.name);
        test.run(bench);
        const bool ok = bench.finish();
        std::printf("%s  %s (%d errors, %llu records, status backlog %d)\n", ok ? "PASS" : "FAIL", test.name.c_str(),
                    bench.errors(), (unsigned long long)bench.observed().records, bench.max_backlog());
        std::fflush(stdout);
        (ok ? passed : failed)++;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
