// ============================================================================
// labeler_bench.cpp  labeler core unit testbench against the C++ core
// ============================================================================
#include <algorithm>
#include <array>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vfdf_labeler.h"
#include "verilated.h"

#include "fdf/labeler.h"

namespace {

using fdf::CloseEvent;
using fdf::LabelStatistics;
using fdf::UnionEvent;

// ============================================================================
// Instance
// ============================================================================
#ifdef INSTANCE_BLOB
constexpr char kInstance[]  = "blob";
constexpr int  kFirst       = 16;
constexpr int  kLast        = 527;
constexpr int  kQuarantine  = 42;
constexpr bool kStatistics  = true;
#else
constexpr char kInstance[]  = "feature";
constexpr int  kFirst       = 4;
constexpr int  kLast        = 539;
constexpr int  kQuarantine  = 48;
constexpr bool kStatistics  = false;
#endif

constexpr int      kSlots        = fdf::kStripeColumns;     // 544
constexpr int      kEndOfLine    = fdf::kEndOfLineSlots;    // 32
constexpr int      kActive       = kLast - kFirst + 1;
constexpr uint16_t kOverflow     = fdf::kOverflowLabel;
constexpr int      kOrdinary     = 1022;
constexpr int      kReportLimit  = 8;
constexpr int      kDrainCycles  = 400;

// ============================================================================
// Blob record
// ============================================================================
// Table order, packed upward from bit 0
enum BlobField {
    kArea, kTop, kBottom, kLeft, kRight, kPeak, kPeakLine, kPeakColumn,
    kFirstRef, kSecondRef, kCrowded, kSetTag, kBlobFields
};

struct FieldSlice {
    const char* name;
    int         low;
    int         bits;
};

constexpr FieldSlice kSlice[kBlobFields] = {
    {"area",        0,   16},
    {"top",         16,  16},
    {"bottom",      32,  16},
    {"left",        48,  9},
    {"right",       57,  9},
    {"peak",        66,  10},
    {"peak line",   76,  16},
    {"peak column", 92,  9},
    {"first ref",   101, 17},
    {"second ref",  118, 17},
    {"crowded",     135, 1},
    {"set tag",     136, 1}};

constexpr int64_t kRefValid = int64_t(1) << 16;

static_assert(kBlobFields <= fdf::kStatisticsFields, "blob record does not fit the core record");

// a before b, lines modulo 65,536
bool earlier(int64_t a, int64_t b)
{
    const int64_t step = (b - a) & 0xFFFF;
    return step != 0 && step < 0x8000;
}

void merge_blob(LabelStatistics& into, const LabelStatistics& from)
{
    auto& a = into.field;
    const auto& b = from.field;

    a[kArea] = std::min<int64_t>(a[kArea] + b[kArea], 65535);
    if (earlier(b[kTop], a[kTop]))
        a[kTop] = b[kTop];
    if (earlier(a[kBottom], b[kBottom]))
        a[kBottom] = b[kBottom];
    a[kLeft] = std::min(a[kLeft], b[kLeft]);
    a[kRight] = std::max(a[kRight], b[kRight]);

    const bool peak_moves = b[kPeak] > a[kPeak] ||
                            (b[kPeak] == a[kPeak] &&
                             (earlier(b[kPeakLine], a[kPeakLine]) ||
                              (b[kPeakLine] == a[kPeakLine] && b[kPeakColumn] < a[kPeakColumn])));
    if (peak_moves) {
        a[kPeak] = b[kPeak];
        a[kPeakLine] = b[kPeakLine];
        a[kPeakColumn] = b[kPeakColumn];
    }

    for (int field : {kFirstRef, kSecondRef}) {
        const int64_t ref = b[field];
        if (!(ref & kRefValid) || ref == a[kFirstRef] || ref == a[kSecondRef])
            continue;
        if (!(a[kFirstRef] & kRefValid))
            a[kFirstRef] = ref;
        else if (!(a[kSecondRef] & kRefValid))
            a[kSecondRef] = ref;
        else
            a[kCrowded] = 1;
    }
    a[kCrowded] |= b[kCrowded];
    a[kSetTag] |= b[kSetTag];
}

// ============================================================================
// Stimulus
// ============================================================================
using Row = std::array<uint8_t, kSlots>;

struct Image {
    std::vector<Row> rows;

    explicit Image(int lines = 0) : rows(size_t(lines)) {}

    int  lines() const { return int(rows.size()); }
    void set(int y, int x)
    {
        if (y >= 0 && y < lines() && x >= 0 && x < kSlots)
            rows[size_t(y)][size_t(x)] = 1;
    }
    bool at(int y, int x) const
    {
        return y >= 0 && y < lines() && x >= 0 && x < kSlots && rows[size_t(y)][size_t(x)];
    }
    void blank(int count) { rows.resize(rows.size() + size_t(count)); }
};

// Text pattern at column x0
void draw(Image& image, int y0, int x0, const std::vector<std::string>& pattern)
{
    if (image.lines() < y0 + int(pattern.size()))
        image.rows.resize(size_t(y0) + pattern.size());
    for (size_t y = 0; y < pattern.size(); ++y)
        for (size_t x = 0; x < pattern[y].size(); ++x)
            if (pattern[y][x] == '#')
                image.set(y0 + int(y), x0 + int(x));
}

int count_set(const std::vector<std::string>& pattern)
{
    int count = 0;
    for (const std::string& row : pattern)
        count += int(std::count(row.begin(), row.end(), '#'));
    return count;
}

// Per-pixel blob contribution
struct Contributions {
    std::mt19937 rng{1};
    int          peak_low   = 40;
    int          peak_span  = 8;
    int          set_tag    = 0;
    int          refs       = 6;      // pool of distinct feature references
    int          crowd_rate = 64;     // one crowded pixel in this many

    LabelStatistics make(int column, int64_t line)
    {
        LabelStatistics stat;
        if (!kStatistics)
            return stat;
        auto& f = stat.field;
        const int64_t line16 = line & 0xFFFF;
        f[kArea] = 1;
        f[kTop] = f[kBottom] = f[kPeakLine] = line16;
        f[kLeft] = f[kRight] = f[kPeakColumn] = column - kFirst;
        f[kPeak] = peak_low + int(rng() % uint32_t(peak_span));
        f[kSetTag] = set_tag;
        const int draw_refs = int(rng() % 4);
        if (draw_refs >= 1) {
            const int64_t first = kRefValid | (int64_t(rng() % uint32_t(refs)) * 67 + 5);
            f[kFirstRef] = first;
            if (draw_refs >= 2) {
                const int64_t second = kRefValid | (int64_t(rng() % uint32_t(refs)) * 67 + 5);
                if (second != first)
                    f[kSecondRef] = second;
            }
        }
        f[kCrowded] = rng() % uint32_t(crowd_rate) == 0;
        return stat;
    }
};

// ============================================================================
// Expected results of one line
// ============================================================================
struct Event {
    bool       is_union = false;
    UnionEvent join;
    CloseEvent close;
};

struct Expected {
    uint32_t                         stamp = 0;
    std::array<uint16_t, kSlots>     label{};
    std::array<uint8_t, kSlots>      generation{};
    std::vector<Event>               events;
    int                              next_slot  = 0;
    size_t                           next_event = 0;

    bool labels_done() const { return next_slot == kSlots; }
    bool events_done() const { return next_event == events.size(); }
};

// Stimulus tallies
struct Seen {
    int unions          = 0;
    int edge_unions     = 0;
    int closes          = 0;
    int overflow_closes = 0;
    int overflow_pixels = 0;
};

// ============================================================================
// Bench
// ============================================================================
class Bench {
public:
    Bench() : model_(make_setup()), context_(new VerilatedContext), dut_(new Vfdf_labeler(context_.get()))
    {
        // RTL assertions are counted per test instead of stopping the run
        context_->errorLimit(1 << 30);
        dut_->pix_clk = 0;
        dut_->pix_rst = 1;
        dut_->pixel_valid = 0;
        dut_->eval();
    }

    ~Bench() { dut_->final(); }

    static fdf::LabelerSetup make_setup()
    {
        fdf::LabelerSetup setup;
        setup.first_column = kFirst;
        setup.last_column = kLast;
        setup.quarantine_lines = kQuarantine;
        setup.merge = kStatistics ? merge_blob : nullptr;
        return setup;
    }

    // ------------------------------------------------------------------------
    // Test framing
    // ------------------------------------------------------------------------
    void begin(const std::string& name)
    {
        name_ = name;
        errors_ = 0;
        rtl_errors_ = context_->errorCount();
        seen_ = Seen{};
        labels_checked_ = 0;
        events_checked_ = 0;
        contributions_ = Contributions{};
        contributions_.rng.seed(uint32_t(std::hash<std::string>{}(name)));
        next_stamp_ = 1000;
        stamp_step_ = 1;
        reset(8, nullptr);
        idle(kEndOfLine);
    }

    void fail(const char* format, ...)
    {
        ++errors_;
        if (errors_ > kReportLimit)
            return;
        char text[512];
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
        idle(kDrainCycles);
        for (const Expected& line : expected_) {
            if (!line.labels_done())
                fail("line %u: labels missing from slot %d on", line.stamp, line.next_slot);
            if (!line.events_done())
                fail("line %u: %zu of %zu events missing", line.stamp, line.events.size() - line.next_event,
                     line.events.size());
        }
        expected_.clear();
        const int rtl_errors = context_->errorCount() - rtl_errors_;
        if (rtl_errors)
            fail("%d RTL assertions fired", rtl_errors);
        return errors_ == 0;
    }

    int errors() const { return errors_; }
    int lines() const { return lines_; }
    long labels_checked() const { return labels_checked_; }
    long events_checked() const { return events_checked_; }
    const Seen& seen() const { return seen_; }
    fdf::Labeler& model() { return model_; }
    Contributions& contributions() { return contributions_; }

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    const fdf::LabelerLine& line(const Row& row, int gap = kEndOfLine)
    {
        const uint32_t stamp = next_stamp_;
        next_stamp_ += stamp_step_;
        std::array<LabelStatistics, kSlots> stat{};
        for (int x = 0; x < kSlots; ++x)
            if (row[size_t(x)])
                stat[size_t(x)] = contributions_.make(x, stat_line_);
        ++stat_line_;

        const fdf::LabelerLine& out = model_.line(stamp, row, stat);
        expect(stamp, out);
        for (int x = 0; x < kSlots; ++x)
            drive(true, x == 0, stamp, row[size_t(x)], stat[size_t(x)]);
        idle(gap);
        ++lines_;
        return out;
    }

    void image(const Image& picture, int gap = kEndOfLine)
    {
        for (const Row& row : picture.rows)
            line(row, gap);
    }

    void blank_lines(int count)
    {
        for (int i = 0; i < count; ++i)
            line(Row{});
    }

    void idle(int cycles)
    {
        for (int i = 0; i < cycles; ++i)
            drive(false, false, 0, false, LabelStatistics{});
    }

    // Partial line, then a pix reset with noise on the port
    void cut_line(const Row& row, int slots, int reset_cycles, std::mt19937& noise)
    {
        const uint32_t stamp = next_stamp_;
        std::array<LabelStatistics, kSlots> stat{};
        for (int x = 0; x < kSlots; ++x)
            if (row[size_t(x)])
                stat[size_t(x)] = contributions_.make(x, stat_line_);

        // Decisions of slot c depend on the pixels up to c and the line
        // before, so the full model line gives the prefix that may leave.
        const fdf::LabelerLine& out = model_.line(stamp, row, stat);
        expect(stamp, out);
        for (int x = 0; x < slots; ++x)
            drive(true, x == 0, stamp, row[size_t(x)], stat[size_t(x)]);
        reset(reset_cycles, &noise);
    }

    void reset(int cycles, std::mt19937* noise)
    {
        dut_->pix_rst = 1;
        for (int i = 0; i < cycles; ++i) {
            const bool valid = noise && (*noise)() % 2;
            const bool first = noise && (*noise)() % 3 == 0;
            const bool set = noise && (*noise)() % 2;
            drive(valid, first, 0xDEAD0000u + uint32_t(i), set, LabelStatistics{}, true);
        }
        dut_->pix_rst = 0;
        expected_.clear();
        label_index_ = 0;
        event_index_ = 0;
        started_labels_ = false;
        lines_ = 0;
        model_.reset();
        overflow_live_ = false;
        overflow_generation_ = 0;
        stat_line_ = 0;
    }

    void set_stamp(uint32_t stamp, uint32_t step = 1)
    {
        next_stamp_ = stamp;
        stamp_step_ = step;
    }

    void set_stat_line(int64_t line) { stat_line_ = line; }

private:
    // ------------------------------------------------------------------------
    // One pix cycle
    // ------------------------------------------------------------------------
    void drive(bool valid, bool first, uint32_t stamp, bool set, const LabelStatistics& stat,
               bool in_reset = false)
    {
        dut_->pixel_valid = valid;
        dut_->pixel_first = first;
        dut_->pixel_line = stamp;
        dut_->pixel_set = set;
        put_stat(stat);
        dut_->pix_clk = 0;
        dut_->eval();
        dut_->pix_clk = 1;
        dut_->eval();
        ++cycle_;
        if (in_reset) {
            if (dut_->label_valid || dut_->union_valid || dut_->close_valid)
                fail("output valid during pix reset at cycle %llu", (unsigned long long)cycle_);
            return;
        }
        observe();
    }

#ifdef INSTANCE_BLOB
    void put_stat(const LabelStatistics& stat)
    {
        for (int word = 0; word < 5; ++word)
            dut_->pixel_stat[word] = 0;
        for (int field = 0; field < kBlobFields; ++field)
            for (int bit = 0; bit < kSlice[field].bits; ++bit)
                if (stat.field[size_t(field)] >> bit & 1) {
                    const int at = kSlice[field].low + bit;
                    dut_->pixel_stat[at / 32] |= 1u << (at % 32);
                }
    }

    LabelStatistics get_stat() const
    {
        LabelStatistics stat;
        for (int field = 0; field < kBlobFields; ++field)
            for (int bit = 0; bit < kSlice[field].bits; ++bit) {
                const int at = kSlice[field].low + bit;
                if (dut_->close_stat[at / 32] >> (at % 32) & 1)
                    stat.field[size_t(field)] |= int64_t(1) << bit;
            }
        return stat;
    }
#else
    // Feature core carries no record
    void put_stat(const LabelStatistics&) { dut_->pixel_stat = 0; }
    LabelStatistics get_stat() const { return LabelStatistics{}; }
#endif

    // ------------------------------------------------------------------------
    // Expected results
    // ------------------------------------------------------------------------
    void expect(uint32_t stamp, const fdf::LabelerLine& out)
    {
        Expected line;
        line.stamp = stamp;
        line.label = out.label;

        // Events in slot order, union first
        size_t u = 0, c = 0;
        while (u < out.unions.size() || c < out.closes.size()) {
            Event event;
            if (u < out.unions.size() && (c == out.closes.size() || out.unions[u].slot <= out.closes[c].slot)) {
                event.is_union = true;
                event.join = out.unions[u++];
            } else {
                event.close = out.closes[c++];
            }
            line.events.push_back(event);
        }

        // Generation of every pixel's root. The overflow label can close and
        // start again within one line, so it is followed slot by slot.
        c = 0;
        for (int x = 0; x < kSlots; ++x) {
            const uint16_t label = out.label[size_t(x)];
            if (label == kOverflow) {
                if (!overflow_live_) {
                    overflow_live_ = true;
                    overflow_generation_ = uint8_t((overflow_generation_ + 1) % fdf::kGenerations);
                }
                line.generation[size_t(x)] = overflow_generation_;
            } else if (label) {
                line.generation[size_t(x)] = model_.generation(label);
            }
            for (; c < out.closes.size() && out.closes[c].slot == x; ++c)
                if (out.closes[c].label == kOverflow)
                    overflow_live_ = false;
        }
        if (overflow_generation_ != model_.generation(kOverflow))
            fail("bench lost track of the overflow generation at line %u", stamp);

        for (const Event& event : line.events) {
            if (event.is_union) {
                ++seen_.unions;
                seen_.edge_unions += event.join.edge;
            } else {
                ++seen_.closes;
                seen_.overflow_closes += event.close.overflow;
            }
        }
        seen_.overflow_pixels += int(std::count(out.label.begin(), out.label.end(), kOverflow));
        expected_.push_back(line);
    }

    // ------------------------------------------------------------------------
    // Observed results
    // ------------------------------------------------------------------------
    Expected* line_at(size_t index) { return index < expected_.size() ? &expected_[index] : nullptr; }

    void retire()
    {
        while (!expected_.empty() && label_index_ > 0 && event_index_ > 0 && expected_.front().labels_done() &&
               expected_.front().events_done()) {
            expected_.pop_front();
            --label_index_;
            --event_index_;
        }
    }

    void observe()
    {
        if (dut_->label_valid)
            take_label();
        if (dut_->union_valid) {
            Event event;
            event.is_union = true;
            event.join.line = dut_->union_line;
            event.join.slot = dut_->union_slot;
            event.join.absorbed = dut_->union_absorbed;
            event.join.absorbed_generation = dut_->union_absorbed_generation;
            event.join.survivor = dut_->union_survivor;
            event.join.survivor_generation = dut_->union_survivor_generation;
            event.join.edge = dut_->union_edge;
            take_event(event);
        }
        if (dut_->close_valid) {
            Event event;
            event.close.line = dut_->close_line;
            event.close.slot = dut_->close_slot;
            event.close.label = dut_->close_label;
            event.close.generation = dut_->close_generation;
            event.close.edge = dut_->close_edge;
            event.close.overflow = dut_->close_overflow;
            event.close.statistics = get_stat();
            take_event(event);
        }
        retire();
    }

    void take_label()
    {
        const int slot = dut_->label_slot;
        if (dut_->label_first) {
            if (slot != 0)
                fail("label_first with slot %d", slot);
            if (started_labels_) {
                Expected* current = line_at(label_index_);
                if (current && !current->labels_done())
                    fail("line %u: new line of labels after slot %d", current->stamp, current->next_slot - 1);
                ++label_index_;
            }
            started_labels_ = true;
        }
        Expected* line = started_labels_ ? line_at(label_index_) : nullptr;
        if (!line) {
            fail("label for slot %d with no line expected", slot);
            return;
        }
        if (slot != line->next_slot) {
            fail("line %u: label slot %d, expected slot %d", line->stamp, slot, line->next_slot);
            if (slot < kSlots)
                line->next_slot = slot;
            else
                return;
        }
        const uint16_t want = line->label[size_t(slot)];
        const uint8_t want_generation = line->generation[size_t(slot)];
        if (dut_->label_root != want || (want && dut_->label_generation != want_generation))
            fail("line %u slot %d: label %u gen %u, expected %u gen %u", line->stamp, slot, dut_->label_root,
                 dut_->label_generation, want, want_generation);
        ++line->next_slot;
        ++labels_checked_;
    }

    void take_event(const Event& got)
    {
        Expected* line = line_at(event_index_);
        while (line && line->events_done() && line_at(event_index_ + 1)) {
            ++event_index_;
            line = line_at(event_index_);
        }
        if (!line || line->events_done()) {
            fail("unexpected %s event line %u slot %u", got.is_union ? "union" : "close",
                 got.is_union ? got.join.line : got.close.line, got.is_union ? got.join.slot : got.close.slot);
            return;
        }
        const Event& want = line->events[line->next_event++];
        ++events_checked_;
        if (want.is_union != got.is_union) {
            fail("line %u: %s event at slot %u, expected %s at slot %u", line->stamp,
                 got.is_union ? "union" : "close", got.is_union ? got.join.slot : got.close.slot,
                 want.is_union ? "union" : "close", want.is_union ? want.join.slot : want.close.slot);
            return;
        }
        if (got.is_union) {
            const UnionEvent& a = want.join;
            const UnionEvent& b = got.join;
            if (a.line != b.line || a.slot != b.slot || a.absorbed != b.absorbed ||
                a.absorbed_generation != b.absorbed_generation || a.survivor != b.survivor ||
                a.survivor_generation != b.survivor_generation || a.edge != b.edge)
                fail("union: got line %u slot %u %u/%u into %u/%u edge %d, expected line %u slot %u %u/%u into "
                     "%u/%u edge %d",
                     b.line, b.slot, b.absorbed, b.absorbed_generation, b.survivor, b.survivor_generation, b.edge,
                     a.line, a.slot, a.absorbed, a.absorbed_generation, a.survivor, a.survivor_generation, a.edge);
            return;
        }
        const CloseEvent& a = want.close;
        const CloseEvent& b = got.close;
        if (a.line != b.line || a.slot != b.slot || a.label != b.label || a.generation != b.generation ||
            a.edge != b.edge || a.overflow != b.overflow)
            fail("close: got line %u slot %u label %u/%u edge %d overflow %d, expected line %u slot %u label "
                 "%u/%u edge %d overflow %d",
                 b.line, b.slot, b.label, b.generation, b.edge, b.overflow, a.line, a.slot, a.label, a.generation,
                 a.edge, a.overflow);
        if (kStatistics)
            for (int field = 0; field < kBlobFields; ++field)
                if (a.statistics.field[size_t(field)] != b.statistics.field[size_t(field)])
                    fail("close line %u slot %u label %u: %s %lld, expected %lld", a.line, a.slot, a.label,
                         kSlice[field].name, (long long)b.statistics.field[size_t(field)],
                         (long long)a.statistics.field[size_t(field)]);
    }

    fdf::Labeler                      model_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vfdf_labeler>     dut_;
    Contributions                 contributions_;

    std::string          name_;
    long                 labels_checked_ = 0;
    long                 events_checked_ = 0;
    int                  errors_     = 0;
    int                  rtl_errors_ = 0;
    Seen                 seen_;
    unsigned long long   cycle_ = 0;

    std::deque<Expected> expected_;
    size_t               label_index_    = 0;
    size_t               event_index_    = 0;
    bool                 started_labels_ = false;

    int      lines_        = 0;      // lines since the last reset
    uint32_t next_stamp_   = 1000;
    uint32_t stamp_step_   = 1;
    int64_t  stat_line_    = 0;
    bool     overflow_live_       = false;
    uint8_t  overflow_generation_ = 0;

};

// ============================================================================
// Images
// ============================================================================
Row random_row(std::mt19937& rng, double density, bool outside = false)
{
    Row row{};
    std::bernoulli_distribution pick(density);
    for (int x = 0; x < kSlots; ++x)
        if ((x >= kFirst && x <= kLast) || outside)
            row[size_t(x)] = pick(rng);
    return row;
}

// Isolated dots on every other column
Row dot_row(int count, int offset = 0)
{
    Row row{};
    for (int i = 0, x = kFirst + offset; i < count && x <= kLast; ++i, x += 2)
        row[size_t(x)] = 1;
    return row;
}

constexpr int kDotsPerRow = (kActive + 1) / 2;

// Comb with an island per gap, each met by a short run below
Image comb(int teeth)
{
    Image image(6);
    const int x0 = kFirst + 1;
    for (int x = x0; x <= x0 + 4 * teeth; ++x)
        image.set(0, x);
    for (int k = 0; k <= teeth; ++k)
        for (int y = 1; y <= 2; ++y)
            image.set(y, x0 + 4 * k);
    for (int k = 0; k < teeth; ++k) {
        image.set(2, x0 + 4 * k + 2);
        image.set(3, x0 + 4 * k + 2);
        image.set(3, x0 + 4 * k + 3);
    }
    return image;
}

// Nested arches, neighbours joined under their legs
int nested_arches(Image& image, int x0, int depth)
{
    const int width = 8 * depth + 4;
    const int height = 2 * depth + 2;
    if (image.lines() < height + 2)
        image.rows.resize(size_t(height + 2));
    for (int k = 0; k < depth; ++k) {
        const int left = x0 + 4 * k, right = x0 + width - 1 - 4 * k;
        for (int x = left; x <= right; ++x)
            image.set(2 * k, x);
        for (int y = 2 * k; y < height; ++y) {
            image.set(y, left);
            image.set(y, right);
        }
    }
    for (int k = 1; k < depth; ++k) {
        const int left = x0 + 4 * k, right = x0 + width - 1 - 4 * k;
        for (int x = left - 3; x <= left - 1; ++x)
            image.set(height, x);
        for (int x = right + 1; x <= right + 3; ++x)
            image.set(height, x);
    }
    return width;
}

// Square spiral of a one-pixel path with one-pixel gaps
void spiral(Image& image, int y0, int x0, int size, bool mirror)
{
    int y = 0, x = 0, direction = 0;
    int length = size - 1;
    const int dy[4] = {0, 1, 0, -1};
    const int dx[4] = {1, 0, -1, 0};
    int legs = 0;
    image.set(y0, mirror ? x0 + size - 1 : x0);
    while (length > 0) {
        for (int i = 0; i < length; ++i) {
            y += dy[direction];
            x += dx[direction];
            image.set(y0 + y, mirror ? x0 + size - 1 - x : x0 + x);
        }
        direction = (direction + 1) % 4;
        if (++legs >= 3 && legs % 2 == 1)
            length -= 2;
    }
}

// U shapes, some nested
void u_shapes(Image& image, int y0, std::mt19937& rng)
{
    int x = kFirst + 2;
    while (x < kLast - 30) {
        const int width = 3 + int(rng() % 20);
        const int depth = 2 + int(rng() % 12);
        const int arms = 2 + int(rng() % 3);
        for (int k = 0; k < arms; ++k) {
            const int arm_x = x + k * width / (arms - 1);
            for (int y = 0; y < depth - int(rng() % 2) * k; ++y)
                image.set(y0 + y, arm_x);
        }
        for (int xx = x; xx <= x + width; ++xx)
            image.set(y0 + depth, xx);
        if (rng() % 2 && width > 8) {
            for (int y = 2; y < depth - 1; ++y) {
                image.set(y0 + y, x + 3);
                image.set(y0 + y, x + width - 3);
            }
            for (int xx = x + 3; xx <= x + width - 3; ++xx)
                image.set(y0 + depth - 1, xx);
        }
        x += width + 3;
    }
}

// Random walks
void worms(Image& image, int count, int steps, std::mt19937& rng)
{
    for (int k = 0; k < count; ++k) {
        int y = int(rng() % uint32_t(image.lines()));
        int x = kFirst + int(rng() % uint32_t(kActive));
        for (int i = 0; i < steps; ++i) {
            image.set(y, x);
            y = std::clamp(y + int(rng() % 3) - 1, 0, image.lines() - 1);
            x = std::clamp(x + int(rng() % 3) - 1, kFirst - 2, kLast + 2);
        }
    }
}

// ============================================================================
// Tests
// ============================================================================
using Test = std::function<void(Bench&)>;

struct Case {
    std::string name;
    Test        run;
};

// Dot rows until count labels are taken
void take_labels(Bench& bench, int count)
{
    while (count > 0) {
        const int dots = std::min(count, kDotsPerRow);
        bench.line(dot_row(dots));
        bench.line(Row{});
        count -= dots;
    }
}

// Finding pattern at an offset from the first active column
std::vector<CloseEvent> run_pattern(Bench& bench, const std::vector<std::string>& pattern, int offset = 0)
{
    std::vector<CloseEvent> closes;
    Image image;
    draw(image, 0, kFirst + offset, pattern);
    image.blank(2);
    for (const Row& row : image.rows) {
        const fdf::LabelerLine& out = bench.line(row);
        for (const CloseEvent& close : out.closes)
            closes.push_back(close);
    }
    return closes;
}

void random_images(Bench& bench, double density, int lines, uint32_t seed)
{
    std::mt19937 rng(seed);
    for (int y = 0; y < lines; ++y)
        bench.line(random_row(rng, density));
    bench.blank_lines(2);
    bench.require(bench.seen().closes > 0, "no region closed");
}

std::vector<Case> cases()
{
    std::vector<Case> list;

    // ------------------------------------------------------------------------
    // Random images of several densities
    // ------------------------------------------------------------------------
    const double densities[] = {0.03, 0.15, 0.35, 0.5, 0.65, 0.85, 0.97};
    for (size_t i = 0; i < std::size(densities); ++i) {
        const double density = densities[i];
        list.push_back({"random density " + std::to_string(int(density * 100 + 0.5)) + "%",
                        [density, i](Bench& bench) {
                            random_images(bench, density, 400, 101 + uint32_t(i));
                            bench.require(bench.seen().unions > 0 || density < 0.05, "no union");
                        }});
    }

    list.push_back({"random lines, mixed densities, gaps and stamps", [](Bench& bench) {
        std::mt19937 rng(77);
        bench.set_stamp(0xFFFFFF00u, 3);
        for (int y = 0; y < 240; ++y) {
            const double density = std::uniform_real_distribution<double>(0.0, 0.9)(rng);
            const int gap = y % 7 == 0 ? kEndOfLine + int(rng() % 3000) : kEndOfLine + int(rng() % 40);
            bench.line(random_row(rng, density, true), gap);
        }
        bench.blank_lines(2);
    }});

    // ------------------------------------------------------------------------
    // Structured images
    // ------------------------------------------------------------------------
    list.push_back({"combs", [](Bench& bench) {
        for (int teeth : {1, 2, 5, 17, (kActive - 2) / 4 - 1})
            bench.image(comb(teeth));
        bench.blank_lines(1);
        bench.require(bench.seen().unions >= 20, "combs made too few unions");
    }});

    list.push_back({"nested arches", [](Bench& bench) {
        Image image;
        int x0 = kFirst;
        for (int depth : {1, 2, 3, 5, 8, 12, 14})
            x0 += nested_arches(image, x0, depth) + 2;
        bench.require(x0 <= kLast + 3, "arches wider than the active range");
        bench.image(image);
        bench.blank_lines(2);
    }});

    list.push_back({"spirals", [](Bench& bench) {
        Image image(64);
        spiral(image, 0, kFirst, 61, false);
        spiral(image, 0, kFirst + 64, 61, true);
        spiral(image, 2, kFirst + 130, 37, false);
        spiral(image, 5, kFirst + 170, 53, true);
        spiral(image, 0, kLast - 60, 61, false);
        bench.image(image);
        bench.blank_lines(2);
        bench.require(bench.seen().unions >= 40, "spirals made too few unions");
    }});

    list.push_back({"U shapes", [](Bench& bench) {
        std::mt19937 rng(5);
        for (int k = 0; k < 4; ++k) {
            Image image(20);
            u_shapes(image, 0, rng);
            bench.image(image);
        }
        bench.blank_lines(2);
    }});

    list.push_back({"random walks", [](Bench& bench) {
        std::mt19937 rng(9);
        Image image(200);
        worms(image, 60, 600, rng);
        bench.image(image);
        bench.blank_lines(2);
    }});

    list.push_back({"edge columns and columns outside the range", [](Bench& bench) {
        std::mt19937 rng(21);
        Image image(80);
        for (int y = 0; y < 80; ++y) {
            for (int x = 0; x < kFirst + 3; ++x)
                if (rng() % 2)
                    image.set(y, x);
            for (int x = kLast - 2; x < kSlots; ++x)
                if (rng() % 2)
                    image.set(y, x);
            if (y % 9 < 4)
                for (int x = kFirst; x < kFirst + 12; ++x)
                    image.set(y, x);
            if (y % 11 < 3)
                for (int x = kLast - 12; x <= kLast; ++x)
                    image.set(y, x);
        }
        bench.image(image);
        bench.blank_lines(2);
        bench.require(bench.seen().edge_unions > 0, "no union with the edge flag");
    }});

    // ------------------------------------------------------------------------
    // Model findings
    // ------------------------------------------------------------------------
    list.push_back({"finding 1, nested arches closed one by one", [](Bench& bench) {
        const std::vector<std::string> pattern = {
            "####################",
            "#..................#",
            "#...############...#",
            "#...#..........#...#",
            "#...#...####...#...#",
            "#...#...#..#...#...#",
            "..#....##...###.###.",
            "...#####............"};
        const auto closes = run_pattern(bench, pattern);
        bench.require(count_set(pattern) == 68, "pattern area is not 68");
        if (closes.size() != 1)
            bench.fail("%zu closes, expected one region closed once", closes.size());
        else if (kStatistics && closes[0].statistics.field[kArea] != 68)
            bench.fail("area %lld, expected 68", (long long)closes[0].statistics.field[kArea]);
    }});

    list.push_back({"finding 2, comb with one region per gap", [](Bench& bench) {
        const Image image = comb(40);
        int area = 0;
        for (const Row& row : image.rows)
            area += int(std::count(row.begin(), row.end(), 1));
        std::vector<CloseEvent> closes;
        for (const Row& row : image.rows)
            for (const CloseEvent& close : bench.line(row).closes)
                closes.push_back(close);
        for (const CloseEvent& close : bench.line(Row{}).closes)
            closes.push_back(close);
        if (closes.size() != 1)
            bench.fail("%zu closes, expected one", closes.size());
        else if (kStatistics && closes[0].statistics.field[kArea] != area)
            bench.fail("area %lld, expected %d", (long long)closes[0].statistics.field[kArea], area);
        bench.require(bench.seen().unions >= 40, "comb made too few unions");
    }});

    list.push_back({"finding 3, forward F2", [](Bench& bench) {
        const auto closes = run_pattern(bench, {"..##", "##.."});
        if (closes.size() != 1)
            bench.fail("%zu closes, expected one region", closes.size());
        else if (kStatistics && closes[0].statistics.field[kArea] != 4)
            bench.fail("area %lld, expected 4", (long long)closes[0].statistics.field[kArea]);
    }});

    list.push_back({"finding 4, forward F1", [](Bench& bench) {
        const auto closes = run_pattern(bench, {"..###", "##..."});
        if (closes.size() != 1)
            bench.fail("%zu closes, expected one region", closes.size());
        else if (kStatistics && closes[0].statistics.field[kArea] != 5)
            bench.fail("area %lld, expected 5", (long long)closes[0].statistics.field[kArea]);
    }});

    list.push_back({"finding 5, overflow flag forward", [](Bench& bench) {
        // Leave exactly three free labels, so the third pattern line overflows
        take_labels(bench, kOrdinary - 3);
        bench.require(bench.model().free_labels() == 3, "free list not at three labels");
        const auto closes = run_pattern(bench, {"#...#", "..##.", "##..#", "#..#.", "..#.."});
        bool single = false, region = false, overflow = false;
        for (const CloseEvent& close : closes) {
            const int64_t area = close.statistics.field[kArea];
            if (close.label == kOverflow) {
                overflow = close.overflow && (!kStatistics || area == 3);
            } else if (close.slot == kFirst + 1) {
                single = !close.overflow && (!kStatistics || area == 1);
            } else {
                region = close.overflow && (!kStatistics || area == 6);
            }
        }
        if (closes.size() != 3 || !single || !region || !overflow)
            bench.fail("expected the top-left pixel unflagged (area 1), A flagged (area 6) and the overflow "
                       "region (area 3), got %zu closes", closes.size());
    }});

    // The trace's columns 1 to 5 are placed at the offset, so the last
    // offset puts column 5 on the last active column and the close on the
    // last close slot. The run that ends at trace slot 2 is written back in
    // the cycle that reads the record of above pixel 5.
    list.push_back({"statistics read without the take of A, six offsets", [](Bench& bench) {
        const std::vector<std::string> pattern = {".#.#.", ".##.#", "#...#", "....."};
        bench.require(count_set(pattern) == 7, "pattern area is not 7");
        for (int offset : {0, 1, 2, 3, kActive / 2, kActive - 5}) {
            const int unions = bench.seen().unions;
            const auto closes = run_pattern(bench, pattern, offset);
            bench.require(bench.seen().unions == unions + 1, "pattern made other than one union");
            if (closes.size() != 1)
                bench.fail("offset %d: %zu closes, expected one region", offset, closes.size());
            else if (closes[0].slot != kFirst + offset + 5)
                bench.fail("offset %d: close at slot %u, expected %d", offset, closes[0].slot, kFirst + offset + 5);
            else if (kStatistics && closes[0].statistics.field[kArea] != 7)
                bench.fail("offset %d: area %lld, expected 7", offset,
                           (long long)closes[0].statistics.field[kArea]);
        }
    }});

    // The trace's columns 1 to 7 are placed at the offset. The union at
    // trace column 2 absorbs the region above, and its equivalence word is
    // written in the cycle that reads the word of above pixel 7, so only P
    // gives that pixel its root.
    list.push_back({"equivalence read in the cycle of the delayed write, seven offsets", [](Bench& bench) {
        const std::vector<std::string> pattern = {"..#####", "##....."};
        bench.require(count_set(pattern) == 7, "pattern area is not 7");
        for (int offset : {0, 1, 2, 3, kActive / 2, kActive - 8, kActive - 7}) {
            const int x0 = kFirst + offset;
            Image image;
            draw(image, 0, x0, pattern);
            image.blank(2);

            uint16_t above = 0;
            std::vector<UnionEvent> unions;
            std::vector<CloseEvent> closes;
            for (int y = 0; y < image.lines(); ++y) {
                const fdf::LabelerLine& out = bench.line(image.rows[size_t(y)]);
                if (y == 0)
                    above = out.label[size_t(x0 + 6)];
                unions.insert(unions.end(), out.unions.begin(), out.unions.end());
                closes.insert(closes.end(), out.closes.begin(), out.closes.end());
            }

            bench.require(unions.size() == 1 && unions[0].slot == x0 + 1 && unions[0].absorbed == above,
                          "the region above was not absorbed at trace column 2");
            if (closes.size() != 1)
                bench.fail("offset %d: %zu closes, expected one region", offset, closes.size());
            else if (closes[0].slot != x0 + 2)
                bench.fail("offset %d: close at slot %u, expected %d", offset, closes[0].slot, x0 + 2);
            else if (kStatistics && closes[0].statistics.field[kArea] != 7)
                bench.fail("offset %d: area %lld, expected 7", offset,
                           (long long)closes[0].statistics.field[kArea]);
        }
    }});

    // The findings are drawn for the pipeline of the model check, so the
    // same hazards are also swept over every distance to the next read.
    list.push_back({"absorbed region read in flight, distances 0 to 12", [](Bench& bench) {
        for (int distance = 0; distance <= 12; ++distance)
            for (int a_survives = 0; a_survives < 2; ++a_survives)
                for (int shift : {0, 1, 2, 3}) {
                    std::string above, below;
                    if (a_survives) {
                        above = "###." + std::string(size_t(distance) + 1, '#');
                        below = "#..##";
                    } else {
                        above = ".." + std::string(size_t(distance) + 1, '#');
                        below = "##";
                    }
                    const std::vector<std::string> pattern = {std::string(size_t(shift), '.') + above,
                                                              std::string(size_t(shift), '.') + below};
                    const auto closes = run_pattern(bench, pattern);
                    if (closes.size() != 1)
                        bench.fail("distance %d shift %d: %zu closes, expected one", distance, shift,
                                   closes.size());
                    else if (kStatistics && closes[0].statistics.field[kArea] != count_set(pattern))
                        bench.fail("distance %d shift %d: area %lld, expected %d", distance, shift,
                                   (long long)closes[0].statistics.field[kArea], count_set(pattern));
                }
    }});

    list.push_back({"overflow flag written in flight, distances 1 to 9", [](Bench& bench) {
        std::mt19937 noise(61);
        for (int width = 1; width <= 9; ++width)
            for (int join = 3; join <= 2 + width; ++join) {
                // One free label left for A
                bench.reset(4, &noise);
                take_labels(bench, kOrdinary - 1);
                std::string below = "##" + std::string(size_t(join - 2), '.') + "#";
                const auto closes = run_pattern(bench, {".." + std::string(size_t(width), '#'), below});
                bool region = false, overflow = false;
                for (const CloseEvent& close : closes) {
                    const int64_t area = close.statistics.field[kArea];
                    if (close.label == kOverflow)
                        overflow = close.overflow && (!kStatistics || area == 2);
                    else
                        region = close.overflow && (!kStatistics || area == width + 1);
                }
                if (closes.size() != 2 || !region || !overflow)
                    bench.fail("width %d join %d: expected A flagged (area %d) and the overflow region (area 2), "
                               "got %zu closes", width, join, width + 1, closes.size());
            }
    }});

    // ------------------------------------------------------------------------
    // Free list, quarantine and overflow
    // ------------------------------------------------------------------------
    list.push_back({"quarantine reuse at exactly Q+1 lines", [](Bench& bench) {
        // Line 0 takes labels 1 to 268 (256 in the blob core) and line 1
        // closes them, so they are freed in line 1 and may return in line
        // Q + 2. The other labels are taken before that.
        bench.line(dot_row(kDotsPerRow));
        bench.line(Row{});
        take_labels(bench, kOrdinary - kDotsPerRow);
        bench.require(bench.model().free_labels() == 0, "free list not empty");

        const int freed = 1;
        while (bench.lines() <= freed + kQuarantine + 1) {
            const int line = bench.lines();
            const int column = kFirst + 10 + 4 * (line % 2);
            Row row{};
            row[size_t(column)] = 1;
            const uint16_t label = bench.line(row).label[size_t(column)];
            if (line <= freed + kQuarantine && label != kOverflow)
                bench.fail("line %d took label %u, expected the overflow label", line, label);
            if (line == freed + kQuarantine + 1 && label != 1)
                bench.fail("line %d took label %u, expected label 1 back from quarantine", line, label);
        }
        bench.blank_lines(1);
        bench.require(bench.model().generation(1) == 2, "label 1 was not reissued");
    }});

    list.push_back({"overflow with all labels in use", [](Bench& bench) {
        std::mt19937 rng(31);
        take_labels(bench, kOrdinary);
        for (int y = 0; y < 120; ++y) {
            Row row = y % 3 == 2 ? dot_row(kDotsPerRow, int(rng() % 2)) : random_row(rng, 0.3);
            bench.line(row);
        }
        bench.blank_lines(kQuarantine + 2);
        for (int y = 0; y < 60; ++y)
            bench.line(random_row(rng, 0.4));
        bench.blank_lines(2);
        bench.require(bench.seen().overflow_pixels > 1000, "too few pixels in the overflow region");
        bench.require(bench.seen().overflow_closes > 20, "too few closes with the overflow flag");
    }});

    // ------------------------------------------------------------------------
    // Line time
    // ------------------------------------------------------------------------
    list.push_back({"long gaps between lines", [](Bench& bench) {
        std::mt19937 rng(41);
        bench.set_stamp(17, 1000);
        for (int y = 0; y < 40; ++y)
            bench.line(random_row(rng, 0.4), y % 2 ? 6000 : kEndOfLine);
        bench.blank_lines(2);
    }});

    list.push_back({"statistics across line 65,535", [](Bench& bench) {
        std::mt19937 rng(43);
        bench.set_stamp(0xFFFFFFF0u);
        bench.set_stat_line(65536 - 20);
        bench.contributions().peak_span = 2;
        for (int y = 0; y < 60; ++y)
            bench.line(random_row(rng, 0.55));
        bench.blank_lines(2);
    }});

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    list.push_back({"pix reset mid-line, line in the first cycle after", [](Bench& bench) {
        std::mt19937 rng(51);
        for (int round = 0; round < 12; ++round) {
            for (int y = 0; y < 10 + int(rng() % 20); ++y)
                bench.line(random_row(rng, 0.45));
            const int slots = round == 0 ? 1 : int(rng() % kSlots);
            bench.cut_line(random_row(rng, 0.45), slots, 1 + int(rng() % 12), rng);

            // First line after release
            Row row = random_row(rng, 0.45);
            for (int x = kFirst; x < kFirst + 6; ++x)
                row[size_t(x)] = 1;
            bench.line(row);
        }
        for (int y = 0; y < 20; ++y)
            bench.line(random_row(rng, 0.45));
        bench.blank_lines(2);
    }});

    list.push_back({"pix reset between lines and at a line start", [](Bench& bench) {
        std::mt19937 rng(53);
        for (int round = 0; round < 8; ++round) {
            for (int y = 0; y < 8; ++y)
                bench.line(random_row(rng, 0.5), kEndOfLine + int(rng() % 8));
            bench.cut_line(random_row(rng, 0.5), round % 2, 1 + int(rng() % 3), rng);
            Row row = random_row(rng, 0.5);
            row[size_t(kFirst)] = 1;
            bench.line(row);
        }
        bench.blank_lines(2);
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
        std::printf("%s  %s %s (%d errors, %ld labels, %ld events)\n", ok ? "PASS" : "FAIL", kInstance,
                    test.name.c_str(), bench.errors(), bench.labels_checked(), bench.events_checked());
        std::fflush(stdout);
        (ok ? passed : failed)++;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
