// ============================================================================
// blob_bench.cpp  filter, feature and blob paths against the model stripe
// ============================================================================
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <optional>
#include <string>
#include <vector>

#include "Vblob_unit_top.h"
#include "Vblob_unit_top___024root.h"
#include "verilated.h"

#include "scene.h"

using namespace bench;

#ifndef BLOB_STRIPE
#define BLOB_STRIPE 3
#endif

namespace {

constexpr int kStripe      = BLOB_STRIPE;
constexpr int kDrainLines  = 64;
constexpr int kFlushCycles = 3000;
constexpr int kShownErrors = 12;

constexpr int kTypeLeft  = 1;
constexpr int kTypeUnion = 2;
constexpr int kTypeRight = 3;
constexpr int kTypePart  = 4;
constexpr int kTypeEnd   = 5;
constexpr int kTypeLost  = 6;

constexpr uint16_t kOverflowLabel = 1023;

bool verbose = false;

// ============================================================================
// What a case reached in the model
// ============================================================================
struct Reach {
    fdf::PipelineCounters counters;
    std::array<int, 8>    part_class{};
    int parts       = 0;
    int provisional = 0;
    int truncated   = 0;
    int store_full  = 0;
    int uncertain   = 0;
    int unions      = 0;
    int edge_parts  = 0;
    int overflow_parts = 0;
    int lost_ranges    = 0;    // LOST messages of the RTL
    int lost_parts     = 0;    // model parts that a LOST range covers
    int lost_last_line = 0;    // of them, parts of the last line of an ended swath
    int two_labels  = 0;
    int wrapped     = 0;
    int swath_mask  = 0;       // bit s for a part of swath s modulo 32
    int sets_opened = 0;       // swath starts that took the registers
    int sets_held   = 0;       // swath starts that the model opened a set at and the RTL held
    int threshold_top = 0;     // parts with the threshold 1,023
    int resets      = 0;
    int lookups     = 0;
    int known       = 0;
    int oldest      = 0;       // oldest lines compared
    int oldest_open = 0;       // of them, lines of an open blob or a waiting part
    int oldest_dropped = 0;    // lines dropped while an older one waited
    int held        = 0;       // settled parts that the RTL kept in its store
    int held_slots  = 0;       // slots in which the RTL kept a settled part in its store
    int behind_held = 0;       // look-ups that the RTL made after a held part in the same window
    int full_ends   = 0;       // slots whose end word found the settled part queue full
    int later_parts = 0;       // parts compared after the RTL left the model
    int safer_parts = 0;       // of them, parts given the lowest threshold instead of the model's
    int waiting_rows = 0;      // most rows of inspected slots waiting as an END is taken
};

using Goal = std::function<std::string(const Reach&)>;

// The part port can also be held low while the lines from hold_first to
// hold_last are driven, each given by line_key.
int64_t line_key(uint16_t swath, uint32_t line) { return int64_t(swath) << 32 | line; }

struct Case {
    Scene    scene;
    Goal     goal;
    int64_t  hold_first = -1;
    int64_t  hold_last  = -1;
    bool     exact_later = false;   // parts sent after the RTL left the model keep the model's decision
};

struct EdgeMessage {
    int      type = 0;
    uint16_t label = 0;
    uint8_t  generation = 0;
    uint16_t survivor = 0;
    uint8_t  survivor_generation = 0;
};

struct OldestLine {
    uint64_t slot  = 0;
    bool     valid = false;
    uint16_t swath = 0;
    uint32_t line  = 0;
};

std::string describe(const OldestLine& value)
{
    if (!value.valid)
        return "none";
    char text[40];
    std::snprintf(text, sizeof text, "swath %u line %u", value.swath, value.line);
    return text;
}

struct Answer {
    bool    stale = false;
    bool    known = false;
    uint8_t class_code = 0;
    uint8_t flags = 0;          // truncated, provisional, uncertain in bits 0 to 2
};

uint8_t answer_flags(uint8_t model_flags)
{
    return uint8_t((model_flags & fdf::kFlagTruncated ? 1 : 0) | (model_flags & fdf::kFlagProvisional ? 2 : 0) |
                   (model_flags & fdf::kFlagUncertain ? 4 : 0));
}

std::string describe(const fdf::BlobPart& part)
{
    char text[300];
    std::snprintf(text, sizeof text,
                  "label %u gen %u edge %d swath %u area %u top %u bottom %u left %u right %u peak %u at %u,%u "
                  "threshold %u class %u flags 0x%02x",
                  part.label, part.generation, part.edge, part.swath, part.area, part.top, part.bottom, part.left,
                  part.right, part.peak, part.peak_line, part.peak_column, part.threshold, part.class_code, part.flags);
    return text;
}

std::string describe(const EdgeMessage& message)
{
    static const char* names[] = {"?", "LEFT", "UNION", "RIGHT", "PART", "END", "?", "?"};
    char text[120];
    if (message.type == kTypeUnion)
        std::snprintf(text, sizeof text, "UNION %u/%u into %u/%u", message.label, message.generation, message.survivor,
                      message.survivor_generation);
    else
        std::snprintf(text, sizeof text, "%s %u/%u", names[message.type & 7], message.label, message.generation);
    return text;
}

bool same_blob(const fdf::BlobPart& a, const fdf::BlobPart& b)
{
    return a.label == b.label && a.generation == b.generation && a.edge == b.edge && a.swath == b.swath &&
           a.area == b.area && a.top == b.top && a.bottom == b.bottom && a.left == b.left && a.right == b.right &&
           a.peak == b.peak && a.peak_line == b.peak_line && a.peak_column == b.peak_column;
}

bool same_part(const fdf::BlobPart& a, const fdf::BlobPart& b)
{
    return same_blob(a, b) && a.threshold == b.threshold && a.class_code == b.class_code && a.flags == b.flags;
}

// A part that found its store full behind a full settled part queue, or
// whose waiting labels were looked up later than in the model, may take the
// lowest threshold instead
bool same_or_safer(const fdf::BlobPart& model, const fdf::BlobPart& rtl)
{
    constexpr uint8_t kSafeFlags = fdf::kFlagProvisional | fdf::kFlagStoreFull | fdf::kFlagUncertain;
    return same_part(model, rtl) || (same_blob(model, rtl) && rtl.class_code == 7 && (rtl.flags & kSafeFlags) &&
                                     rtl.threshold <= model.threshold);
}

bool same_edge(const EdgeMessage& a, const EdgeMessage& b)
{
    if (a.type != b.type || a.label != b.label)
        return false;
    if (a.label && a.generation != b.generation)
        return false;
    return a.type != kTypeUnion || (a.survivor == b.survivor && a.survivor_generation == b.survivor_generation);
}

// ============================================================================
// Bench
// ============================================================================
class Bench {
public:
    Bench() : dut_(std::make_unique<Vblob_unit_top>()), random_(0xb10b) {}

    bool run(const Case& test);

private:
    struct Expected {
        uint64_t slot = 0;
        bool     counted = true;   // slot without an uninspected line
        std::vector<EdgeMessage>     edges;
        std::vector<fdf::BlobPart>   parts;
        std::vector<fdf::FeatureRef> requests;
        std::vector<Answer>          answers;
    };

    // Messages of one slot as they arrive, with the slot they must match
    template <class Item>
    struct Group {
        bool              open   = false;
        bool              served = false;
        Expected          expected;
        std::vector<Item> items;
    };

    struct Lookup {
        fdf::FeatureRef request;
        Answer          answer;
    };

    struct LostRange {
        uint16_t swath = 0;
        uint32_t top = 0;
        uint32_t bottom = 0;
    };

    bool covered(const fdf::BlobPart& part) const;
    void follow_store();
    void match_later(bool final);
    void check_lost_lines();
    uint32_t last_line_of(uint16_t swath) const;

    void apply_registers();
    void cycle();
    void sample();
    void drive_line(const BusLine& line, int cut = -1);
    void pix_reset(int cycles);
    void noise_inputs();
    void flush();

    void push_model(const BusLine& line);
    void model_oldest(fdf::Stripe& stripe, const fdf::SlotHistory& history, bool before_slot);
    void check_oldest();
    void close_edges(bool prefix);
    void close_parts(bool prefix);
    void close_window(bool prefix);

    void error(const std::string& text);
    void compare_counters();
    void baseline();

    std::unique_ptr<Vblob_unit_top> dut_;
    std::unique_ptr<ModelStripe>    model_;
    fdf::SplitMix64                 random_;
    fdf::Config                     live_;
    fdf::Config                     shadow_;
    int                             ready_percent_ = 100;
    int64_t                         hold_first_ = -1;
    int64_t                         hold_last_  = -1;
    bool                            holding_ = false;
    bool                            exact_later_ = false;

    std::deque<Expected> edge_queue_;
    std::deque<Expected> part_queue_;
    std::deque<Expected> window_queue_;
    std::deque<OldestLine> oldest_queue_;
    uint8_t              oldest_given_ = 0;
    const fdf::SlotHistory* last_history_ = nullptr;
    int64_t              oldest_computed_ = -1;

    Group<EdgeMessage>   edges_;
    Group<fdf::BlobPart> parts_;
    std::vector<LostRange> lost_;
    Group<fdf::FeatureRef> window_;
    std::vector<Answer>  window_answers_;
    bool                 ready_before_ = false;

    // Once the RTL holds a settled part back or sends an end word full, its
    // look-ups, store and part order leave the model until the next reset,
    // and parts are matched in any order against the model's.
    bool                 later_ = false;
    bool                 later_counters_ = false;
    uint16_t             held_seen_ = 0;
    uint16_t             full_seen_ = 0;
    uint16_t             held_window_ = 0;
    uint16_t             behind_seen_ = 0;
    std::vector<fdf::BlobPart> model_later_;
    std::vector<fdf::BlobPart> rtl_later_;

    std::array<uint64_t, 8> blob_totals_{};
    std::array<uint64_t, 5> feature_totals_{};
    std::array<uint64_t, 8> blob_base_{};
    std::array<uint64_t, 5> feature_base_{};
    fdf::PipelineCounters   model_base_;
    fdf::PipelineCounters   case_base_;

    uint16_t last_swath_   = 0;
    uint32_t last_line_    = 0;
    std::map<uint16_t, uint32_t> swath_ends_;
    bool     in_reset_     = false;
    bool     cutting_      = false;    // a line that the reset will cut, unknown to the model
    int      reset_cycles_ = 0;
    int      errors_       = 0;
    uint64_t cycles_       = 0;
    Reach    reach_;
};

// ----------------------------------------------------------------------------
// Cycles
// ----------------------------------------------------------------------------
void Bench::apply_registers()
{
    for (int w = 0; w < 7; ++w)
        dut_->filter_weight[w] = 0;
    for (int k = 0; k < 25; ++k)
        dut_->filter_weight[k / 4] |= uint32_t(uint8_t(live_.filter_weight[size_t(k)])) << (8 * (k % 4));
    dut_->filter_shift        = live_.filter_shift & 15;
    dut_->candidate_threshold = live_.candidate_threshold & 1023;
    dut_->reference_threshold = live_.reference_threshold;
    dut_->margin              = live_.margin & 15;
    dut_->class_deadline      = live_.class_deadline & 63;
    dut_->bar_width           = live_.bar_width & 15;
    dut_->bar_length          = live_.bar_length;
    dut_->serif_area          = live_.serif_area;
    dut_->serif_extent        = live_.serif_extent & 63;
    dut_->large_area          = live_.large_area & 4095;
    dut_->large_extent        = live_.large_extent;
    dut_->threshold_base      = live_.threshold_base & 1023;
    dut_->threshold_bar       = live_.threshold_bar & 1023;
    dut_->threshold_serif     = live_.threshold_serif & 1023;
    dut_->threshold_jog       = live_.threshold_jog & 1023;
    dut_->threshold_main      = live_.threshold_main & 1023;
    dut_->threshold_lowest    = live_.threshold_lowest & 1023;
}

void Bench::noise_inputs()
{
    const uint64_t bits = random_.next();
    dut_->stripe_scan = uint8_t(bits);
    dut_->stripe_ref  = uint8_t(bits >> 8);
}

void Bench::cycle()
{
    apply_registers();
    dut_->edge_ready = int(random_.next() % 100) < ready_percent_;
    dut_->part_ready = int(random_.next() % 100) < ready_percent_ && !holding_;
    dut_->pix_clk = 0;
    dut_->eval();
    sample();
    dut_->pix_clk = 1;
    dut_->eval();
    ++cycles_;
    if (Verilated::gotFinish()) {
        error("simulation stopped by an RTL assertion");
        Verilated::gotFinish(false);
    }
}

void Bench::sample()
{
    if (in_reset_) {
        if (reset_cycles_++ > 0 && (dut_->edge_valid || dut_->part_valid || dut_->lookup_ready ||
                                    dut_->lookup_valid || dut_->answer_valid || dut_->blob_events ||
                                    dut_->feature_events || dut_->oldest_open_valid))
            error("output active during pix reset");
        return;
    }
    if (dut_->feature_fault)
        error("feature_fault asserted");
    follow_store();
    check_oldest();

    for (int i = 0; i < 8; ++i)
        blob_totals_[size_t(i)] += dut_->blob_events >> i & 1;
    for (int i = 0; i < 5; ++i)
        feature_totals_[size_t(i)] += dut_->feature_events >> i & 1;

    // Look-up windows, one per slot
    const bool ready = dut_->lookup_ready;
    if (ready && !ready_before_) {
        reach_.held_slots += held_seen_ != held_window_;
        held_window_ = held_seen_;
        close_window(false);
        window_.open = true;
        window_.items.clear();
        window_answers_.clear();
        window_.served = !window_queue_.empty();
        if (window_.served) {
            window_.expected = window_queue_.front();
            window_queue_.pop_front();
        } else if (!cutting_) {
            error("look-up window opened with no slot to serve");
        }
    }
    ready_before_ = ready;
    if (dut_->lookup_valid && ready) {
        if (!window_.open)
            error("look-up outside a window");
        window_.items.push_back({dut_->lookup_label, dut_->lookup_generation});
    }
    if (dut_->answer_valid) {
        Answer answer;
        answer.stale = dut_->answer_stale || dut_->answer_deep;
        answer.known = dut_->answer_known;
        answer.class_code = dut_->answer_class;
        answer.flags = dut_->answer_flags;
        window_answers_.push_back(answer);
    }

    // LEFT, UNION and RIGHT
    if (dut_->edge_valid && dut_->edge_ready) {
        EdgeMessage message;
        message.type = dut_->edge_type;
        message.label = dut_->edge_label;
        message.generation = dut_->edge_generation;
        message.survivor = dut_->edge_survivor;
        message.survivor_generation = dut_->edge_survivor_generation;
        if (message.type == kTypeLeft) {
            if (edges_.open)
                error("LEFT before the RIGHT of the slot before");
            edges_.open = true;
            edges_.items.clear();
            edges_.served = !edge_queue_.empty();
            if (edges_.served) {
                edges_.expected = edge_queue_.front();
                edge_queue_.pop_front();
            } else if (!cutting_) {
                error("LEFT with no slot to serve");
            }
        }
        if (!edges_.open)
            error(describe(message) + " outside a slot");
        else
            edges_.items.push_back(message);
        if (message.type == kTypeRight)
            close_edges(false);
        if (message.type != kTypeLeft && message.type != kTypeUnion && message.type != kTypeRight)
            error("edge message of type " + std::to_string(message.type));
    }

    // PART and END
    if (dut_->part_valid && dut_->part_ready) {
        if (!parts_.open) {
            parts_.open = true;
            parts_.items.clear();
            parts_.served = !part_queue_.empty();
            if (parts_.served) {
                parts_.expected = part_queue_.front();
                part_queue_.pop_front();
            } else if (!cutting_) {
                error("part message with no slot to serve");
            }
        }
        if (dut_->part_type == kTypePart) {
            fdf::BlobPart part;
            part.label = dut_->part_label;
            part.generation = dut_->part_generation;
            part.edge = dut_->part_edge;
            part.swath = dut_->part_swath;
            part.area = dut_->part_area;
            part.top = dut_->part_top;
            part.bottom = dut_->part_bottom;
            part.left = dut_->part_left;
            part.right = dut_->part_right;
            part.peak = dut_->part_peak;
            part.peak_line = dut_->part_peak_line;
            part.peak_column = dut_->part_peak_column;
            part.threshold = dut_->part_threshold;
            part.class_code = dut_->part_class;
            part.flags = dut_->part_flags;
            parts_.items.push_back(part);
        } else if (dut_->part_type == kTypeEnd) {
            int waiting = 0;
            for (const Expected& row : part_queue_)
                waiting += row.counted;
            reach_.waiting_rows = std::max(reach_.waiting_rows, waiting);
            close_parts(false);
        } else if (dut_->part_type == kTypeLost) {
            lost_.push_back({uint16_t(dut_->part_swath), dut_->part_top, dut_->part_bottom});
            ++reach_.lost_ranges;
            if (verbose)
                std::printf("      rtl LOST swath %u lines %u to %u\n", unsigned(dut_->part_swath), dut_->part_top,
                            dut_->part_bottom);
            if (dut_->part_top > dut_->part_bottom)
                error("LOST range with top " + std::to_string(dut_->part_top) + " below bottom " +
                      std::to_string(dut_->part_bottom));
        } else {
            error("part message of type " + std::to_string(dut_->part_type));
        }
    }
}

// ----------------------------------------------------------------------------
// Comparison of one slot
// ----------------------------------------------------------------------------
void Bench::close_edges(bool prefix)
{
    if (!edges_.open)
        return;
    edges_.open = false;
    if (!edges_.served)
        return;
    const auto& want = edges_.expected.edges;
    const auto& got = edges_.items;
    const std::string where = "slot " + std::to_string(edges_.expected.slot) + (prefix ? " (cut)" : "");
    for (size_t i = 0; i < std::max(want.size(), got.size()); ++i) {
        if (prefix && i >= got.size())
            break;
        if (i >= got.size()) {
            error(where + ": missing " + describe(want[i]));
            return;
        }
        if (i >= want.size()) {
            error(where + ": extra " + describe(got[i]));
            return;
        }
        if (!same_edge(want[i], got[i])) {
            error(where + ": model " + describe(want[i]) + ", rtl " + describe(got[i]));
            return;
        }
    }
}

// A part that the RTL lost must lie inside a LOST range given so far
bool Bench::covered(const fdf::BlobPart& part) const
{
    for (const LostRange& range : lost_)
        if (range.swath == part.swath && range.top <= part.top && part.bottom <= range.bottom)
            return true;
    return false;
}

// Every LOST range must lie within the lines of its own swath
void Bench::check_lost_lines()
{
    for (const LostRange& range : lost_) {
        const uint32_t last = last_line_of(range.swath);
        if (last != UINT32_MAX && range.bottom > last)
            error("LOST range of swath " + std::to_string(range.swath) + " ends on line " +
                  std::to_string(range.bottom) + " after the swath's last line " + std::to_string(last));
    }
}

// The RTL's counts of parts held back and of full end words
void Bench::follow_store()
{
    const uint16_t behind = dut_->rootp->blob_unit_top__DOT__blob__DOT__wait_store__DOT__lookups_behind_held;
    reach_.behind_held += uint16_t(behind - behind_seen_);
    behind_seen_ = behind;
    const uint16_t held = dut_->rootp->blob_unit_top__DOT__blob__DOT__wait_store__DOT__parts_held;
    const uint16_t full = dut_->rootp->blob_unit_top__DOT__blob__DOT__wait_store__DOT__ends_sent_full;
    if (held == held_seen_ && full == full_seen_)
        return;
    reach_.held += uint16_t(held - held_seen_);
    reach_.full_ends += uint16_t(full - full_seen_);
    held_seen_ = held;
    full_seen_ = full;
    if (!later_ && verbose)
        std::printf("      rtl leaves the model at cycle %llu\n", (unsigned long long)cycles_);
    later_ = true;
    later_counters_ = true;
}

// Every RTL part must match a model part, and at the end every model part
// must have been sent or lie inside a LOST range
void Bench::match_later(bool final)
{
    for (auto rtl = rtl_later_.begin(); rtl != rtl_later_.end();) {
        auto model = std::find_if(model_later_.begin(), model_later_.end(), [&](const fdf::BlobPart& part) {
            return exact_later_ ? same_part(part, *rtl) : same_or_safer(part, *rtl);
        });
        if (model == model_later_.end()) {
            ++rtl;
            continue;
        }
        reach_.safer_parts += !same_part(*model, *rtl);
        model_later_.erase(model);
        rtl = rtl_later_.erase(rtl);
        ++reach_.later_parts;
    }
    if (!final)
        return;
    for (const fdf::BlobPart& part : model_later_) {
        if (covered(part))
            ++reach_.lost_parts;
        else
            error("missing PART after the RTL left the model: " + describe(part));
    }
    for (const fdf::BlobPart& part : rtl_later_)
        error("PART after the RTL left the model matches no model part: " + describe(part));
    model_later_.clear();
    rtl_later_.clear();
}

uint32_t Bench::last_line_of(uint16_t swath) const
{
    const auto end = swath_ends_.find(swath);
    return end == swath_ends_.end() ? UINT32_MAX : end->second;
}

void Bench::close_parts(bool prefix)
{
    if (!parts_.open)
        return;
    parts_.open = false;
    if (!parts_.served)
        return;
    const auto& want = parts_.expected.parts;
    const auto& got = parts_.items;
    if (later_) {
        model_later_.insert(model_later_.end(), want.begin(), want.end());
        rtl_later_.insert(rtl_later_.end(), got.begin(), got.end());
        match_later(false);
        return;
    }
    const std::string where = "slot " + std::to_string(parts_.expected.slot) + (prefix ? " (cut)" : "");
    size_t next = 0;
    for (size_t i = 0; i < want.size(); ++i) {
        if (next < got.size() && same_part(want[i], got[next])) {
            ++next;
            continue;
        }
        if (covered(want[i])) {
            ++reach_.lost_parts;
            reach_.lost_last_line += want[i].bottom == last_line_of(want[i].swath);
            continue;
        }
        if (prefix && next >= got.size())
            return;
        if (next >= got.size())
            error(where + ": missing PART " + describe(want[i]));
        else
            error(where + " PART " + std::to_string(next) + "\n      model " + describe(want[i]) + "\n      rtl   " +
                  describe(got[next]));
        return;
    }
    if (next < got.size())
        error(where + ": extra PART " + describe(got[next]));
}

void Bench::close_window(bool prefix)
{
    if (!window_.open)
        return;
    window_.open = false;
    if (!window_.served || later_)
        return;
    const Expected& expected = window_.expected;
    const std::string where = "slot " + std::to_string(expected.slot) + (prefix ? " (cut)" : "");
    const auto& got = window_.items;
    if (!prefix && (got.size() != expected.requests.size() || window_answers_.size() != expected.answers.size())) {
        error(where + ": " + std::to_string(got.size()) + " look-ups and " + std::to_string(window_answers_.size()) +
              " answers, model " + std::to_string(expected.requests.size()));
    }
    for (size_t k = 0; k < got.size() && k < expected.requests.size(); ++k)
        if (!(got[k] == expected.requests[k])) {
            error(where + " look-up " + std::to_string(k) + ": model " + std::to_string(expected.requests[k].label) + "/" +
                  std::to_string(expected.requests[k].generation) + ", rtl " + std::to_string(got[k].label) + "/" +
                  std::to_string(got[k].generation));
            return;
        }
    for (size_t k = 0; k < window_answers_.size() && k < expected.answers.size(); ++k) {
        const Answer& want = expected.answers[k];
        const Answer& have = window_answers_[k];
        bool same = want.stale == have.stale;
        if (same && !want.stale)
            same = want.known == have.known && (!want.known || (want.class_code == have.class_code &&
                                                               want.flags == have.flags));
        if (!same) {
            char text[200];
            std::snprintf(text, sizeof text,
                          "%s answer %zu: model stale %d known %d class %u flags %u, rtl stale %d known %d class %u "
                          "flags %u",
                          where.c_str(), k, want.stale, want.known, want.class_code, want.flags, have.stale,
                          have.known, have.class_code, have.flags);
            error(text);
            return;
        }
    }
}

// ----------------------------------------------------------------------------
// Model
// ----------------------------------------------------------------------------
// The hook runs before the stripe takes slot n, so the stripe still holds
// its state after slot n - 1, and the history is cut back to that slot.
// This covers the empty slot that the model inserts ahead of a segment.
void Bench::model_oldest(fdf::Stripe& stripe, const fdf::SlotHistory& history, bool before_slot)
{
    last_history_ = &history;
    const int64_t slot = int64_t(history.newest()) - (before_slot ? 1 : 0);
    if (slot <= oldest_computed_)
        return;
    oldest_computed_ = slot;
    fdf::SlotHistory before = history;
    before.newest_ = uint64_t(slot);
    OldestLine value;
    value.slot = uint64_t(slot);
    const int64_t key = stripe.oldest_unfinished(before);
    value.valid = key >= 0;
    if (value.valid) {
        value.swath = before.segment(uint64_t(key) >> 32).swath;
        value.line = uint32_t(key & 0xFFFFFFFF);
        bool open = false;
        for (int64_t top : stripe.open_top_)
            open = open || top == key;
        for (const fdf::WaitingPart& waiting : stripe.waiting_)
            open = open || waiting.top_key == key;
        reach_.oldest_open += open;
        if (verbose)
            std::printf("      slot %llu model oldest %s (%s)\n", (unsigned long long)value.slot,
                        describe(value).c_str(), open ? "blob" : "row");
    }
    oldest_queue_.push_back(value);
}

// Each slot's oldest line is given once, in slot order, after its END
void Bench::check_oldest()
{
    const uint8_t given = dut_->rootp->blob_unit_top__DOT__blob__DOT__oldest_given;
    if (given == oldest_given_)
        return;
    if (uint8_t(given - oldest_given_) != 1)
        error("oldest line given " + std::to_string(uint8_t(given - oldest_given_)) + " times in a cycle");
    oldest_given_ = given;
    const unsigned slot = dut_->rootp->blob_unit_top__DOT__blob__DOT__oldest_slot;
    if (oldest_queue_.empty()) {
        if (!cutting_)
            error("oldest line of slot " + std::to_string(slot) + " given with no slot to serve");
        return;
    }
    // A line formed while the line before still waits for its END is
    // dropped, and the older line stays on the outputs. Behind a stitch held
    // for more than 64 slots the slot number repeats in the queue, and the
    // newest slot with that number is the one given.
    size_t match = 0;
    for (size_t i = 0; i < oldest_queue_.size(); ++i)
        if ((oldest_queue_[i].slot & 63) == slot)
            match = i;
    for (; match > 0; --match) {
        oldest_queue_.pop_front();
        ++reach_.oldest_dropped;
    }
    const OldestLine want = oldest_queue_.front();
    oldest_queue_.pop_front();
    ++reach_.oldest;
    OldestLine got;
    got.valid = dut_->oldest_open_valid;
    got.swath = dut_->oldest_open_swath;
    got.line = dut_->oldest_open_line;
    if (slot != (want.slot & 63))
        error("oldest line of slot " + std::to_string(slot) + " given, model slot " + std::to_string(want.slot));
    else if (!later_ && (got.valid != want.valid || (want.valid && (got.swath != want.swath || got.line != want.line))))
        error("slot " + std::to_string(want.slot) + " oldest line: model " + describe(want) + ", rtl " +
              describe(got));
}

void Bench::push_model(const BusLine& line)
{
    const SlotHook hook = [this](fdf::Stripe& stripe, const fdf::SlotHistory& history, const BusLine&) {
        model_oldest(stripe, history, true);
    };
    for (const SlotRecord& record : model_->push(line, hook)) {
        Expected expected;
        expected.slot = record.number;
        expected.counted = record.inserted || line.pushed || line.inspected;
        const fdf::StripeOutput& out = record.output;
        expected.edges.push_back({kTypeLeft, out.left_label, out.left_generation, 0, 0});
        for (const fdf::BlobUnion& join : out.unions)
            expected.edges.push_back(
                {kTypeUnion, join.absorbed, join.absorbed_generation, join.survivor, join.survivor_generation});
        expected.edges.push_back({kTypeRight, out.right_label, out.right_generation, 0, 0});
        expected.parts = out.parts;
        expected.requests = record.requests;
        for (const fdf::Stripe::Lookup& lookup : record.answers)
            expected.answers.push_back({lookup.stale, lookup.known, lookup.class_code, answer_flags(lookup.flags)});

        reach_.unions += int(out.unions.size());
        reach_.lookups += int(record.answers.size());
        for (const fdf::Stripe::Lookup& lookup : record.answers)
            reach_.known += lookup.known && !lookup.stale;
        for (const fdf::BlobPart& part : out.parts) {
            if (verbose)
                std::printf("      slot %llu model %s\n", (unsigned long long)record.number, describe(part).c_str());
            ++reach_.parts;
            ++reach_.part_class[part.class_code & 7];
            reach_.provisional += (part.flags & fdf::kFlagProvisional) != 0;
            reach_.truncated += (part.flags & fdf::kFlagTruncated) != 0;
            reach_.store_full += (part.flags & fdf::kFlagStoreFull) != 0;
            reach_.uncertain += (part.flags & fdf::kFlagUncertain) != 0;
            reach_.edge_parts += part.edge;
            reach_.overflow_parts += part.label == kOverflowLabel;
            reach_.wrapped += (part.top >> 16) != (part.bottom >> 16);
            reach_.swath_mask |= 1 << (part.swath & 31);
            reach_.threshold_top += part.threshold == 1023;
        }
        for (const fdf::WaitingPart& waiting : model_->stripe().waiting_) {
            if (verbose && waiting.closed == record.number)
                std::printf("      slot %llu waiting label %u refs %d: %u/%u %u/%u\n", (unsigned long long)record.number,
                            waiting.part.label, waiting.count, waiting.ref[0].label, waiting.ref[0].generation,
                            waiting.ref[1].label, waiting.ref[1].generation);
            reach_.two_labels += waiting.count == 2 && waiting.closed == record.number;
        }

        edge_queue_.push_back(expected);
        part_queue_.push_back(expected);
        window_queue_.push_back(expected);
    }

    // The store can be read for the next slot before the next line comes
    model_oldest(model_->stripe(), *last_history_, false);
}

// ----------------------------------------------------------------------------
// Stripe bus
// ----------------------------------------------------------------------------
void Bench::drive_line(const BusLine& line, int cut)
{
    if (cut < 0)
        push_model(line);

    last_swath_ = line.swath;
    last_line_ = line.line;
    if (line.swath_end && !line.pushed && cut < 0)
        swath_ends_[line.swath] = line.line;
    const int64_t key = line_key(line.swath, line.line);
    holding_ = key >= hold_first_ && key <= hold_last_;
    dut_->stripe_line        = line.line;
    dut_->stripe_swath       = line.swath;
    dut_->stripe_swath_start = line.swath_start;
    dut_->stripe_swath_end   = line.swath_end;
    dut_->stripe_inspected   = line.inspected;
    dut_->stripe_pushed      = line.pushed;

    // The RTL takes the hold of the cycle before the line as fdf_top does
    const bool held = dut_->set_hold;
    cutting_ = cut >= 0;
    const int columns = cut < 0 ? kStripeColumns : cut;
    for (int c = 0; c < columns; ++c) {
        dut_->pix_rst      = 0;
        dut_->stripe_valid = 1;
        dut_->stripe_first = c == 0;
        dut_->stripe_scan  = line.scan[size_t(c)];
        dut_->stripe_ref   = line.reference[size_t(c)];
        cycle();
        if (c == 0 && line.swath_start && cut < 0 && model_->opened_set()) {
            if (held) {
                ++reach_.sets_held;
            } else {
                live_ = shadow_;
                ++reach_.sets_opened;
            }
        }
    }
    if (cut >= 0)
        return;
    dut_->stripe_valid = 0;
    dut_->stripe_first = 0;
    for (int i = 0; i < line.idle; ++i) {
        noise_inputs();
        cycle();
    }
}

// Every result in flight is lost. Messages of a slot cut by the reset must
// agree as far as they came.
void Bench::pix_reset(int cycles)
{
    close_edges(true);
    close_parts(true);
    close_window(true);
    if (later_) {
        model_later_.clear();
        rtl_later_.clear();
    }
    edge_queue_.clear();
    part_queue_.clear();
    window_queue_.clear();
    oldest_queue_.clear();

    in_reset_ = true;
    reset_cycles_ = 0;
    for (int i = 0; i < cycles; ++i) {
        const uint64_t bits = random_.next();
        dut_->pix_rst            = 1;
        dut_->stripe_valid       = bits & 1;
        dut_->stripe_first       = bits >> 1 & 1;
        dut_->stripe_swath_start = bits >> 2 & 1;
        dut_->stripe_pushed      = bits >> 3 & 1;
        dut_->stripe_inspected   = bits >> 4 & 1;
        dut_->stripe_line        = uint32_t(bits >> 32);
        noise_inputs();
        cycle();
    }
    in_reset_ = false;
    cutting_ = false;
    ready_before_ = false;
    oldest_given_ = dut_->rootp->blob_unit_top__DOT__blob__DOT__oldest_given;
    held_seen_ = dut_->rootp->blob_unit_top__DOT__blob__DOT__wait_store__DOT__parts_held;
    full_seen_ = dut_->rootp->blob_unit_top__DOT__blob__DOT__wait_store__DOT__ends_sent_full;
    held_window_ = held_seen_;
    behind_seen_ = dut_->rootp->blob_unit_top__DOT__blob__DOT__wait_store__DOT__lookups_behind_held;
    later_ = false;
    dut_->pix_rst = 0;
    dut_->stripe_valid = 0;
    dut_->stripe_first = 0;

    model_->reset();
    last_history_ = nullptr;
    oldest_computed_ = -1;
    ++reach_.resets;
    baseline();
}

void Bench::flush()
{
    dut_->stripe_valid = 0;
    dut_->stripe_first = 0;
    for (int i = 0; i < kFlushCycles; ++i) {
        noise_inputs();
        cycle();
    }
    close_window(false);
    if (edges_.open)
        error("slot " + std::to_string(edges_.expected.slot) + ": RIGHT missing");
    if (parts_.open)
        error("slot " + std::to_string(parts_.expected.slot) + ": END missing");
    if (!edge_queue_.empty())
        error(std::to_string(edge_queue_.size()) + " slots without LEFT and RIGHT, first " +
              std::to_string(edge_queue_.front().slot));
    if (!part_queue_.empty())
        error(std::to_string(part_queue_.size()) + " slots without END, first " +
              std::to_string(part_queue_.front().slot));
    if (!window_queue_.empty())
        error(std::to_string(window_queue_.size()) + " look-up windows never opened");
    if (!oldest_queue_.empty())
        error(std::to_string(oldest_queue_.size()) + " oldest lines never given, first of slot " +
              std::to_string(oldest_queue_.front().slot));
}

// ----------------------------------------------------------------------------
// Counters
// ----------------------------------------------------------------------------
void Bench::baseline()
{
    later_counters_ = false;
    blob_base_ = blob_totals_;
    feature_base_ = feature_totals_;
    model_base_ = model_->counters();
}

void Bench::compare_counters()
{
    const fdf::PipelineCounters& model = model_->counters();
    const fdf::PipelineCounters& base = model_base_;
    auto blob = [&](int i) { return blob_totals_[size_t(i)] - blob_base_[size_t(i)]; };
    auto feature = [&](int i) { return feature_totals_[size_t(i)] - feature_base_[size_t(i)]; };
    const std::pair<const char*, std::pair<uint64_t, uint64_t>> pairs[] = {
        {"CANDIDATES", {model.candidates - base.candidates, blob(0)}},
        {"BLOB_PARTS", {model.blob_parts - base.blob_parts, blob(1)}},
        {"BLOBS_WAITING", {model.blobs_waiting - base.blobs_waiting, blob(2)}},
        {"STORE_FULL", {model.store_full - base.store_full, blob(3)}},
        {"DEADLINE_EXPIRED", {model.deadline_expired - base.deadline_expired, blob(4)}},
        {"STALE_LABELS", {model.stale_label - base.stale_label, blob(5)}},
        {"BLOB_OVERFLOWS", {model.blob_overflow - base.blob_overflow, blob(6)}},
        {"CROWDED_PARTS", {model.near_overflow - base.near_overflow, blob(7)}},
        {"FEATURES", {model.features - base.features, feature(0)}},
        {"FEATURES_FORCED", {model.features_forced - base.features_forced, feature(1)}},
        {"FEATURES_LARGE", {model.features_large - base.features_large, feature(2)}},
        {"PROVISIONAL", {model.provisional - base.provisional, feature(3)}},
        {"FEATURE_OVERFLOWS", {model.feature_overflow - base.feature_overflow, feature(4)}},
    };
    // A part held back can be settled by another rule, and one that found
    // its store full behind a full queue counts as full and not as waiting
    const std::string loose[] = {"BLOBS_WAITING", "STORE_FULL", "DEADLINE_EXPIRED", "STALE_LABELS"};
    for (const auto& [name, values] : pairs)
        if (values.first != values.second &&
            !(later_counters_ && std::find(std::begin(loose), std::end(loose), name) != std::end(loose)))
            error(std::string(name) + ": model " + std::to_string(values.first) + ", rtl " +
                  std::to_string(values.second));
    if (later_counters_ && model.blobs_waiting - base.blobs_waiting + model.store_full - base.store_full !=
                               blob(2) + blob(3))
        error("BLOBS_WAITING and STORE_FULL: model " +
              std::to_string(model.blobs_waiting - base.blobs_waiting + model.store_full - base.store_full) +
              ", rtl " + std::to_string(blob(2) + blob(3)));
}

void Bench::error(const std::string& text)
{
    if (errors_ < kShownErrors)
        std::printf("    %s\n", text.c_str());
    ++errors_;
}

// ----------------------------------------------------------------------------
// One case
// ----------------------------------------------------------------------------
bool Bench::run(const Case& test)
{
    const Scene& scene = test.scene;
    errors_ = 0;
    reach_ = Reach{};
    lost_.clear();
    swath_ends_.clear();
    live_ = scene.config;
    shadow_ = scene.config;
    ready_percent_ = scene.ready_percent;
    hold_first_ = test.hold_first;
    hold_last_ = test.hold_last;
    holding_ = false;
    exact_later_ = test.exact_later;
    later_ = false;
    model_later_.clear();
    rtl_later_.clear();
    model_ = std::make_unique<ModelStripe>(kStripe, scene.config);
    const fdf::PipelineCounters start_counters = model_->counters();
    const uint64_t start_cycles = cycles_;

    std::printf("%s\n", scene.name.c_str());
    pix_reset(4);
    reach_.resets = 0;

    for (const Step& step : scene.steps) {
        if (verbose)
            std::printf("      step %d line %u swath %u start %d end %d pushed %d cut %d\n", int(step.kind),
                        step.line.line, step.line.swath, step.line.swath_start, step.line.swath_end,
                        step.line.pushed, step.cut);
        switch (step.kind) {
        case Step::Kind::line:
            drive_line(step.line);
            break;
        case Step::Kind::config:
            shadow_ = step.config;
            model_->write_config(step.config);
            break;
        case Step::Kind::reset: {
            BusLine cut_line;
            cut_line.swath = last_swath_;
            cut_line.line = last_line_ + 1;
            fill_noise(cut_line.scan, random_);
            fill_noise(cut_line.reference, random_);
            if (step.cut >= 0)
                drive_line(cut_line, step.cut);
            pix_reset(step.cycles);
            break;
        }
        }
    }

    Scene drain = scene;
    drain.steps.clear();
    add_blanks(drain, kDrainLines);
    for (const Step& step : drain.steps)
        drive_line(step.line);
    flush();
    match_later(true);
    check_lost_lines();
    compare_counters();

    const fdf::PipelineCounters& now = model_->counters();
    reach_.counters.candidates = now.candidates - start_counters.candidates;
    reach_.counters.blob_parts = now.blob_parts - start_counters.blob_parts;
    reach_.counters.blobs_waiting = now.blobs_waiting - start_counters.blobs_waiting;
    reach_.counters.store_full = now.store_full - start_counters.store_full;
    reach_.counters.deadline_expired = now.deadline_expired - start_counters.deadline_expired;
    reach_.counters.stale_label = now.stale_label - start_counters.stale_label;
    reach_.counters.blob_overflow = now.blob_overflow - start_counters.blob_overflow;
    reach_.counters.near_overflow = now.near_overflow - start_counters.near_overflow;
    reach_.counters.provisional = now.provisional - start_counters.provisional;

    const std::string missed = test.goal ? test.goal(reach_) : std::string();
    if (!missed.empty())
        error("case did not reach its condition: " + missed);

    std::printf("    %llu cycles, %d parts (none %d bar %d serif %d jog %d main %d uncertain %d), %d unions, "
                "%d look-ups, %d oldest lines (%d of a blob, %d dropped): %s\n",
                (unsigned long long)(cycles_ - start_cycles), reach_.parts, reach_.part_class[0],
                reach_.part_class[1], reach_.part_class[2], reach_.part_class[3], reach_.part_class[4],
                reach_.part_class[7], reach_.unions, reach_.lookups, reach_.oldest, reach_.oldest_open,
                reach_.oldest_dropped, errors_ ? "FAIL" : "pass");
    if (reach_.lost_ranges)
        std::printf("    %d model parts inside %d LOST ranges\n", reach_.lost_parts, reach_.lost_ranges);
    if (reach_.held || reach_.full_ends)
        std::printf("    %d parts held back in %d slots, %d look-ups behind them, %d end words sent full, %d parts "
                    "matched after (%d safer)\n",
                    reach_.held, reach_.held_slots, reach_.behind_held, reach_.full_ends, reach_.later_parts,
                    reach_.safer_parts);
    if (errors_ > kShownErrors)
        std::printf("    %d more errors\n", errors_ - kShownErrors);
    return errors_ == 0;
}

// ============================================================================
// Scenes
// ============================================================================
Scene make_scene(const std::string& name, uint64_t seed = 1)
{
    Scene scene;
    scene.name = name;
    scene.stripe = kStripe;
    scene.seed = seed;
    add_blanks(scene, 2);
    return scene;
}

Goal need(const char* what, std::function<bool(const Reach&)> test)
{
    return [what, test](const Reach& reach) { return test(reach) ? std::string() : std::string(what); };
}

int x(int c) { return column(kStripe, c); }

// f equals the difference, so that candidates are exactly the drawn residuals
std::array<int8_t, 25> identity_kernel()
{
    std::array<int8_t, 25> weight{};
    weight[12] = 1;
    return weight;
}

// Swath 0, then swath 1 with the registers written on its line 4, then a
// flat swath 2 of 12 lines, one blank slot apart
void add_reopening(Scene& scene, const Picture& first, int second_lines, const fdf::Config& written)
{
    add_swath(scene, first);
    add_blanks(scene, 1);
    const Picture second(1, second_lines);
    add_lines(scene, second, 0, 4, true, false, 32);
    add_config(scene, written);
    add_lines(scene, second, 4, second_lines - 4, false, true, 32);
    add_blanks(scene, 1);
    add_swath(scene, Picture(2, 12));
}

// f equal to the difference, and a bar threshold above the dots beside the
// bars of add_dots_beside_bars
void held_stitch_config(fdf::Config& config)
{
    config.filter_weight = identity_kernel();
    config.candidate_threshold = 20;
    config.threshold_base = 100;
    config.threshold_bar = 240;
    config.threshold_serif = 100;
    config.threshold_jog = 100;
    config.threshold_main = 100;
    config.threshold_lowest = 100;
}

// 18 bars on lines row - 10 to row + 4 and 258 dots between them on lines
// row - 4, row - 2 and row, which wait for the bar class
void add_dots_beside_bars(Picture& picture, int row)
{
    for (int left = 20; left <= 190; left += 10)
        picture.box(row - 10, x(left), row + 4, x(left + 2));
    for (int line = 0; line < 3; ++line)
        for (int c = 18 + line % 2; c <= 189; c += 2)
            picture.residual(row - 4 + 2 * line, x(c), row - 4 + 2 * line, x(c), 40);
}

// Vertical bar with residual spots beside it, every pitch lines
void bar_with_residuals(Picture& picture, int top, int left, int width, int length, int pitch, int distance, int amplitude)
{
    picture.box(top, x(left), top + length - 1, x(left + width - 1));
    for (int y = top + 2, side = 0; y < top + length - 2; y += pitch, side ^= 1) {
        const int c = side ? left + width - 1 + distance : left - distance;
        picture.residual(y, x(c), y + 1, x(c), amplitude);
    }
}

std::vector<Case> build_cases()
{
    std::vector<Case> cases;

    // Bar-edge residuals
    {
        Scene scene = make_scene("residuals beside assist bars");
        Picture picture(0, 100);
        for (int i = 0; i < 6; ++i)
            bar_with_residuals(picture, 5 + 3 * i, 40 + 50 * i, 2 + i % 3, 40 + 5 * i, 7, 1 + i % 3, 24 + 6 * i);
        for (int i = 0; i < 3; ++i) {
            const int top = 70 + 8 * i;
            picture.box(top, x(350), top + 2 + i % 2, x(420));
            picture.residual(top - 1 - i, x(360 + 10 * i), top - 1 - i, x(362 + 10 * i), 40);
            picture.residual(top + 4 + i, x(400), top + 4 + i, x(401), -40);
        }
        add_swath(scene, picture);
        cases.push_back({scene, need("parts of the bar class", [](const Reach& reach) { return reach.part_class[1] > 0; })});
    }

    // Serifs and short bars
    {
        Scene scene = make_scene("serifs and short bars with residuals beside them");
        Picture picture(0, 110);
        for (int i = 0; i < 4; ++i) {
            const int left = x(40 + 110 * i);
            const int top = 10 + 15 * i;
            picture.box(top, left, top + 29, left + 29);
            const int size = 2 + i % 3;
            picture.box(top - size / 2, left + 29 - size / 2, top - size / 2 + size - 1, left + 29 - size / 2 + size - 1);
            picture.residual(top - 3, left + 31, top - 2, left + 32, 45);
            picture.box(top + 35, left, top + 44, left + 2);
            picture.residual(top + 46, left, top + 46, left + 1, 50);
            picture.box(top + 50, left + 10, top + 53, left + 13);
            picture.residual(top + 51, left + 15, top + 52, left + 15, 35);
        }
        add_swath(scene, picture);
        cases.push_back({scene, need("parts of the serif class", [](const Reach& reach) {
                             return reach.part_class[2] > 0 && reach.counters.blobs_waiting > 0;
                         })});
    }

    // Several features near
    {
        Scene scene = make_scene("blobs near two and three features of different classes");
        Picture picture(0, 90);
        picture.box(10, x(100), 60, x(102));
        picture.box(20, x(108), 49, x(137));
        picture.box(19, x(107), 21, x(109));
        picture.residual(22, x(104), 23, x(105), 40);
        picture.box(10, x(200), 60, x(202));
        picture.box(10, x(208), 60, x(210));
        picture.residual(30, x(204), 31, x(206), 30);
        picture.box(10, x(300), 60, x(301));
        picture.box(10, x(303), 60, x(304));
        picture.box(10, x(306), 60, x(307));
        picture.residual(62, x(303), 63, x(304), 30);
        for (int k = 0; k < 3; ++k)
            picture.box(66, x(400 + 12 * k), 68, x(402 + 12 * k));
        picture.residual(70, x(398), 70, x(428), 30);
        add_swath(scene, picture);
        cases.push_back({scene, need("parts with two labels and crowded parts", [](const Reach& reach) {
                             return reach.two_labels > 0 && reach.counters.near_overflow > 0;
                         })});
    }

    // Waiting store
    {
        Scene scene = make_scene("dense bar array at the worst close rate");
        Picture picture(0, 80);
        for (int left = 18; left + 1 <= 525; left += 8)
            bar_with_residuals(picture, 4, left, 2, 70, 4, 2, 35);
        add_swath(scene, picture);
        cases.push_back({scene, need("full waiting store", [](const Reach& reach) {
                             return reach.counters.store_full > 0 && reach.store_full > 0;
                         })});
    }

    // A full store settled while the part port is held, so that the settled
    // part queue must hold parts back and end slots full. Parts beside the
    // lower bars close while the queue is full.
    {
        Scene scene = make_scene("full store settled behind a held stitch, identity kernel");
        held_stitch_config(scene.config);
        constexpr int kRow = 30;
        Picture picture(0, 80);
        add_dots_beside_bars(picture, kRow);
        for (int left = 20; left <= 60; left += 10)
            picture.box(kRow + 8, x(left), kRow + 20, x(left + 2));
        for (int c = 18; c <= 63; c += 2)
            picture.residual(kRow + 12, x(c), kRow + 12, x(c), 40);
        add_swath(scene, picture);
        Case test{scene, need("parts held back and end words sent full", [](const Reach& reach) {
                      return reach.counters.store_full > 0 && reach.held > 0 && reach.full_ends > 0;
                  })};
        test.hold_first = line_key(0, kRow + 2);
        test.hold_last = line_key(0, kRow + 30);
        cases.push_back(test);
    }

    // Class 0 and large features
    {
        Scene scene = make_scene("defects away from features and beside large features");
        Picture picture(0, 90);
        for (int i = 0; i < 8; ++i)
            picture.residual(5 + 9 * i, x(30 + 55 * i), 5 + 9 * i + i % 3, x(30 + 55 * i + i % 4), 20 + 15 * i);
        for (int k = 0; k <= 40; k += 8) {
            picture.box(30 + k, x(300), 31 + k, x(340));
            picture.box(30, x(300 + k), 70, x(301 + k));
        }
        picture.residual(50, x(304), 51, x(305), 60);
        picture.box(20, x(100), 60, x(140));
        picture.residual(40, x(141), 42, x(142), 40);
        add_swath(scene, picture);
        cases.push_back({scene, need("parts of classes 0 and 4", [](const Reach& reach) {
                             return reach.part_class[0] > 0 && reach.part_class[4] > 0;
                         })});
    }

    // Truncated features
    {
        Scene scene = make_scene("residuals beside truncated features, margin 12");
        scene.config.margin = 12;
        Picture picture(0, 90);
        picture.box(5, x(2), 7, x(50));
        picture.residual(9, x(20), 10, x(21), 40);
        picture.box(25, x(2), 28, x(6));
        picture.residual(26, x(16), 27, x(17), 40);
        picture.box(45, x(536), 48, x(541));
        picture.residual(46, x(526), 47, x(527), 40);
        picture.box(60, x(500), 62, x(543));
        picture.residual(64, x(510), 65, x(511), 40);
        add_swath(scene, picture);
        cases.push_back({scene, need("truncated flag", [](const Reach& reach) { return reach.truncated > 0; })});
    }

    // Boundary columns
    {
        Scene scene = make_scene("blobs at core columns 16 and 527, U shapes and unions, identity kernel");
        scene.config.filter_weight = identity_kernel();
        Picture picture(0, 110);
        auto u_shape = [&](int top, int left, int width, int left_top, int right_top) {
            picture.residual(top + left_top, x(left), top + 15, x(left), 40);
            picture.residual(top + right_top, x(left + width), top + 15, x(left + width), 40);
            picture.residual(top + 16, x(left), top + 16, x(left + width), 40);
        };
        u_shape(4, 16, 6, 0, 0);
        u_shape(24, 16, 6, 4, 0);
        u_shape(44, 16, 6, 0, 4);
        u_shape(4, 521, 6, 0, 0);
        u_shape(24, 521, 6, 4, 0);
        u_shape(44, 521, 6, 0, 4);
        picture.residual(66, x(8), 66, x(24), 40);
        picture.residual(70, x(520), 70, x(536), 40);
        picture.residual(76, x(16), 90, x(16), 40);
        picture.residual(76, x(527), 90, x(527), 40);
        picture.residual(95, x(17), 100, x(17), 40);
        picture.residual(95, x(526), 100, x(526), 40);
        add_swath(scene, picture);
        cases.push_back({scene, need("unions and boundary parts", [](const Reach& reach) {
                             return reach.unions > 0 && reach.edge_parts > 0;
                         })});
    }

    // Margins
    {
        Scene scene = make_scene("margins 12 and 0 carried over segments");
        scene.config.margin = 12;
        Picture first(0, 50);
        first.box(15, x(100), 49, x(102));
        first.residual(46, x(110), 48, x(111), 40);
        first.residual(48, x(200), 49, x(201), 40);
        add_swath(scene, first);
        fdf::Config changed = scene.config;
        changed.margin = 0;
        add_config(scene, changed);
        add_blanks(scene, 2);
        Picture second(1, 46);
        second.box(0, x(100), 25, x(102));
        second.residual(1, x(103), 2, x(104), 40);
        second.residual(0, x(200), 1, x(201), 40);
        add_swath(scene, second);
        fdf::Config back = changed;
        back.margin = 15;
        add_config(scene, back);
        add_blanks(scene, 6);
        Picture third(2, 30);
        third.box(0, x(100), 25, x(102));
        third.residual(10, x(110), 11, x(111), 40);
        add_swath(scene, third);
        cases.push_back({scene, need("parts and three register sets", [](const Reach& reach) {
                             return reach.parts > 0 && reach.sets_opened == 3;
                         })});
    }

    // Register sets
    {
        Scene scene = make_scene("register sets over two swaths");
        Picture first(0, 51);
        first.box(21, x(100), 50, x(102));
        first.residual(47, x(104), 49, x(105), 40);
        first.box(41, x(200), 50, x(229));
        first.box(40, x(228), 42, x(230));
        first.residual(38, x(232), 39, x(233), 40);
        add_swath(scene, first);
        fdf::Config changed = scene.config;
        changed.threshold_base = 70;
        changed.threshold_bar = 150;
        changed.threshold_serif = 120;
        changed.threshold_jog = 110;
        changed.threshold_main = 90;
        changed.threshold_lowest = 30;
        changed.class_deadline = 8;
        changed.candidate_threshold = 30;
        changed.filter_weight = {-1, -1, -2, -1, -1, -1, 1, 2, 1, -1, -2, 2, 5, 2, -2,
                                 -1, 1, 2, 1, -1, -1, -1, -2, -1, -2};
        changed.filter_shift = 1;
        add_config(scene, changed);
        add_blanks(scene, 1);
        Picture second(1, 50);
        second.box(0, x(100), 40, x(102));
        second.residual(5, x(104), 6, x(105), 60);
        second.residual(20, x(300), 21, x(301), 60);
        add_swath(scene, second);
        cases.push_back({scene, need("parts and two register sets", [](const Reach& reach) {
                             return reach.parts > 0 && reach.sets_opened == 2;
                         })});
    }

    // Deadline expiry
    {
        Scene scene = make_scene("class deadline 1 and margin 0 behind a long classifier queue");
        scene.config.class_deadline = 1;
        scene.config.margin = 0;
        Picture picture(0, 40);
        for (int row = 0; row < 3; ++row)
            for (int c = 18; c + 1 <= 525; c += 3)
                picture.box(5 + 4 * row, x(c), 6 + 4 * row, x(c + 1));
        for (const int dot : {20, 60, 100, 120, 140})
            picture.residual(5, x(18 + 3 * dot), 6, x(19 + 3 * dot), 40);
        add_swath(scene, picture);
        cases.push_back({scene, need("expired deadline", [](const Reach& reach) {
                             return reach.counters.deadline_expired > 0 && reach.provisional > 0;
                         })});
    }

    // Stale label
    {
        Scene scene = make_scene("tall blob beside a serif that closed at its top");
        Picture picture(0, 90);
        picture.box(5, x(100), 8, x(103));
        picture.residual(6, x(106), 70, x(106), 40);
        add_swath(scene, picture);
        cases.push_back({scene, need("stale label", [](const Reach& reach) { return reach.counters.stale_label > 0; })});
    }

    // Blob label overflow
    {
        Scene scene = make_scene("blob labels exhausted by rows of dots");
        Picture picture(0, 40);
        for (int row = 0; row < 9; ++row)
            for (int c = 18; c <= 525; c += 4)
                picture.residual(4 + 3 * row, x(c), 4 + 3 * row, x(c), 45);
        add_swath(scene, picture);
        cases.push_back({scene, need("overflow label", [](const Reach& reach) { return reach.counters.blob_overflow > 0; })});
    }
    {
        Scene scene = make_scene("overflow parts queued behind a slow stitch");
        scene.ready_percent = 8;
        Picture picture(0, 68);
        for (int row = 0; row < 21; ++row)
            for (int c = 18; c <= 525; c += 4)
                picture.residual(4 + 3 * row, x(c), 4 + 3 * row, x(c), 45);
        add_swath(scene, picture);
        cases.push_back({scene, need("four overflow parts", [](const Reach& reach) {
                             return reach.overflow_parts >= 4; })});
    }
    {
        Scene scene = make_scene("dense closes behind a slow stitch, identity kernel");
        scene.config.filter_weight = identity_kernel();
        scene.ready_percent = 10;
        Picture picture(0, 40);
        for (int row = 0; row < 6; ++row)
            for (int c = 18 + row % 2; c <= 525; c += 2)
                picture.residual(4 + 2 * row, x(c), 4 + 2 * row, x(c), 45);
        add_swath(scene, picture);
        cases.push_back({scene, need("a hundred lost parts", [](const Reach& reach) { return reach.lost_parts >= 100; })});
    }
    {
        Scene scene = make_scene("closes behind a stitch held for 20 lines");
        scene.ready_percent = 30;
        Picture picture(0, 80);
        for (int row = 0; row < 20; ++row)
            for (int c = 18 + 2 * (row % 2); c <= 525; c += 4)
                picture.residual(4 + 3 * row, x(c), 4 + 3 * row, x(c), 45);
        add_swath(scene, picture);
        Case test{scene, need("a hundred lost parts", [](const Reach& reach) { return reach.lost_parts >= 100; })};
        test.hold_first = line_key(0, 16);
        test.hold_last = line_key(0, 35);
        cases.push_back(test);
    }
    {
        // The stitch waits for the range of a link loss from line 43 to the
        // swath end. Parts of line 38 are settled by the bar class while
        // rows of line 40 lie behind them, and none may be given up.
        Scene scene = make_scene("parts settled behind a stitch held for the range of a link loss, identity kernel");
        held_stitch_config(scene.config);
        scene.config.threshold_bar = 60;
        constexpr int kLine = 41;
        constexpr int kLoss = kLine + 2;
        Picture picture(0, 104);
        for (int left = 20; left <= 500; left += 10)
            picture.box(kLine - 10, x(left), kLine + 1, x(left + 2));
        for (int c = 444, k = 0; c <= 522; c += 2, ++k)
            picture.residual(kLine - 1, x(c), kLine - 1, x(c), k % 8 == 3 || c >= 506 ? 110 : 40);
        for (int c = 104; c <= 122; c += 2)
            picture.residual(kLine - 3, x(c), kLine - 3, x(c), 110);
        for (int y = kLoss; y < picture.lines(); ++y)
            picture.uninspected(y);
        add_swath(scene, picture);
        Case test{scene, need("parts of the bar class and no part lost", [](const Reach& reach) {
                      return reach.part_class[1] >= 40 && reach.lost_ranges == 0;
                  })};
        test.hold_first = line_key(0, kLoss);
        test.hold_last = line_key(0, uint32_t(picture.lines() - 1));
        cases.push_back(test);
    }
    {
        // The stitch waits for the range of a loss of 30 lines and then
        // takes parts at about 31 a line period, the link rate. With margin
        // 12 the 408 parts of the 17 lines before the loss close in its
        // first rows, and the close queue keeps them whole below 448 words.
        // The first 16 rows after the loss label candidate rows of lost
        // lines, so they must not count toward the 6 rows of the output
        // rule. Counted from the end of the loss, rows of inspected slots
        // pile up beyond 6 before the stitch has taken the parts.
        Scene scene = make_scene("parts of the first rows of a loss behind a stitch at the link rate, margin 12, "
                                 "identity kernel");
        held_stitch_config(scene.config);
        scene.config.margin = 12;
        scene.ready_percent = 7;
        constexpr int kLoss = 40;
        constexpr int kLossLines = 30;
        Picture picture(0, 110);
        for (int y = kLoss - 17; y < kLoss; ++y)
            for (int c = 24 + 10 * (y % 2); c <= 494; c += 20)
                picture.residual(y, x(c), y, x(c), 110);
        for (int y = kLoss; y < kLoss + kLossLines; ++y)
            picture.uninspected(y);
        add_swath(scene, picture);
        const Goal goal = [](const Reach& reach) {
            if (reach.parts == 408 && reach.lost_ranges == 0 && reach.waiting_rows > 6 && reach.waiting_rows < 22)
                return std::string();
            return "408 parts, none lost, with 7 to 21 rows of inspected slots waiting (" +
                   std::to_string(reach.parts) + " parts, " + std::to_string(reach.lost_parts) + " in " +
                   std::to_string(reach.lost_ranges) + " LOST ranges, " + std::to_string(reach.waiting_rows) +
                   " rows)";
        };
        Case test{scene, goal};
        test.hold_first = line_key(0, kLoss);
        test.hold_last = line_key(0, kLoss + kLossLines - 1);
        cases.push_back(test);
    }
    {
        Scene scene = make_scene("parts of one to three lines lost behind a slow stitch, identity kernel");
        scene.config.filter_weight = identity_kernel();
        scene.ready_percent = 3;
        Picture picture(0, 110);
        for (int row = 0; row < 24; ++row) {
            const int bottom = 6 + 4 * row;
            for (int k = 0; k < 90; ++k) {
                const int height = 1 + (7 * k + row) % 3;
                picture.residual(bottom - height + 1, x(20 + 5 * k + row % 2), bottom, x(20 + 5 * k + row % 2), 45);
            }
        }
        add_swath(scene, picture);
        cases.push_back({scene, need("a hundred lost parts", [](const Reach& reach) { return reach.lost_parts >= 100; })});
    }
    {
        Scene scene = make_scene("parts lost at their close in a short swath that shares its register set, "
                                 "identity kernel");
        scene.config.filter_weight = identity_kernel();
        scene.ready_percent = 5;
        const int lines = 24;
        Picture first(0, lines);
        for (const int y : {lines - 5, lines - 3, lines - 1})
            for (int c = 20 + (y == lines - 3); c <= 520; c += 2)
                first.residual(y, x(c), y, x(c), c % 32 == 0 ? 110 : 40);
        add_swath(scene, first);
        add_blanks(scene, 1);
        add_swath(scene, Picture(1, 40));
        cases.push_back({scene, need("parts of the last line lost at their close", [](const Reach& reach) {
                             return reach.lost_last_line > 0;
                         })});
    }
    {
        // Swath 1 opens the second set and swath 2 would open the first
        // again, while the part of swath 0 still waits behind the held port.
        // The model has no stitch and opens the set at swath 2, so swath 2
        // is kept free of candidates.
        Scene scene = make_scene("set reopened while a part of its older swath waits behind a held stitch");
        Picture first(0, 56);
        first.residual(54, x(300), 55, x(301), 120);
        fdf::Config written = scene.config;
        written.threshold_base = 300;
        written.threshold_lowest = 300;
        add_reopening(scene, first, 54, written);
        Case test{scene, need("a part of swath 0 and a set held", [](const Reach& reach) {
                      return reach.swath_mask == 1 && reach.sets_held == 1;
                  })};
        test.hold_first = line_key(1, 0);
        test.hold_last = line_key(2, 1);
        cases.push_back(test);
    }

    // Parts of swath 0 held back in the store by a full settled part queue
    // past slot o + 50 of the opening at swath 1. Swath 2 would open the set
    // of swath 0 again with higher thresholds, which the held parts must not
    // take. Swath 2 is kept free of candidates, as above.
    for (const int release : {50, 51, 52}) {
        Scene scene = make_scene("set reopened while parts of its older swath are held back in the store, release " +
                                 std::to_string(release));
        held_stitch_config(scene.config);
        constexpr int kRow = 66;
        Picture first(0, 72);
        add_dots_beside_bars(first, kRow);
        fdf::Config written = scene.config;
        written.threshold_base = 300;
        written.threshold_bar = 300;
        written.threshold_lowest = 300;
        add_reopening(scene, first, 57, written);
        Case test{scene, need("parts held back and a set held", [](const Reach& reach) {
                      return reach.held > 0 && reach.sets_held == 1;
                  })};
        test.hold_first = line_key(0, kRow + 2);
        test.hold_last = line_key(1, release);
        cases.push_back(test);
    }

    // Parts beside the bars decided at once and held back in the store for
    // more than 64 slots, across the start of a flat swath 1. Each must
    // leave with its own decision, swath and lines.
    {
        Scene scene = make_scene("parts held back in the store for 70 slots across a swath start, identity kernel");
        held_stitch_config(scene.config);
        constexpr int kRow = 66;
        Picture first(0, 80);
        add_dots_beside_bars(first, kRow);
        add_swath(scene, first);
        add_blanks(scene, 1);
        add_swath(scene, Picture(1, 100));
        Case test{scene, need("parts of swath 0 alone, held back in 64 slots or more", [](const Reach& reach) {
                      return reach.swath_mask == 1 && reach.held_slots >= 64;
                  })};
        test.hold_first = line_key(0, kRow + 2);
        test.hold_last = line_key(1, 70);
        test.exact_later = true;
        cases.push_back(test);
    }

    // Parts beside short bars are decided while the queue is full and held
    // back ahead of parts beside two tall bars on their left, which close
    // later in each row and still wait for their class, so that held parts
    // and look-ups share the windows of the following slots
    {
        Scene scene = make_scene("held parts ahead of waiting parts in the store, identity kernel");
        held_stitch_config(scene.config);
        constexpr int kRow = 66;
        Picture first(0, 100);
        for (int left = 40; left <= 240; left += 10)
            first.box(kRow - 10, x(left), kRow + 4, x(left + 2));
        for (const int left : {20, 30})
            first.box(kRow - 10, x(left), kRow + 16, x(left + 2));
        for (int line = 0; line < 2; ++line)
            for (int c = 18 + line; c <= 249; c += 2)
                first.residual(kRow - 4 + 2 * line, x(c), kRow - 4 + 2 * line, x(c), 40);
        add_swath(scene, first);
        Case test{scene, need("look-ups behind held parts", [](const Reach& reach) {
                      return reach.held > 0 && reach.behind_held > 0;
                  })};
        test.hold_first = line_key(0, 5);
        test.hold_last = line_key(0, 95);
        cases.push_back(test);
    }

    // Candidate threshold 0
    {
        Scene scene = make_scene("candidate threshold 0");
        scene.config.candidate_threshold = 0;
        Picture picture(0, 12);
        picture.box(3, x(100), 10, x(102));
        add_swath(scene, picture);
        cases.push_back({scene, need("parts", [](const Reach& reach) { return reach.parts > 0; })});
    }

    // Uninspected lines
    {
        Scene scene = make_scene("uninspected lines across blobs and bars", 9);
        Picture picture(0, 60);
        bar_with_residuals(picture, 5, 100, 3, 40, 5, 1, 40);
        picture.residual(10, x(300), 30, x(302), 40);
        picture.uninspected(0);
        picture.uninspected(20);
        picture.uninspected(21);
        picture.uninspected(59);
        add_swath(scene, picture);
        cases.push_back({scene, need("parts", [](const Reach& reach) { return reach.parts > 0; })});
    }

    // Swath edge
    {
        Scene scene = make_scene("main pad and bar at the right end of the stripe with residuals");
        Picture picture(0, 100);
        picture.box(5, x(497), 60, x(530));
        picture.residual(20, x(494), 21, x(495), 40);
        picture.box(70, x(525), 95, x(527));
        picture.residual(80, x(522), 81, x(523), 40);
        picture.box(70, x(515), 95, x(517));
        add_swath(scene, picture);
        cases.push_back({scene, need("parts", [](const Reach& reach) { return reach.parts > 0; })});
    }

    // Line numbers past 65,535
    {
        Scene scene = make_scene("blob across line 65,536 in a segment after a reset");
        add_reset(scene, -1, 2);
        Picture picture(4, 40, 65520);
        picture.residual(5, x(200), 30, x(201), 40);
        picture.box(10, x(300), 30, x(302));
        picture.residual(14, x(304), 15, x(305), 40);
        add_swath(scene, picture, false, true);
        cases.push_back({scene, need("part across the wrap", [](const Reach& reach) { return reach.wrapped > 0; })});
    }

    // Resets
    {
        Scene scene = make_scene("pix resets with blobs waiting, each followed by a line at once", 13);
        Picture opening(0, 40);
        bar_with_residuals(opening, 2, 100, 3, 38, 4, 1, 40);
        bar_with_residuals(opening, 2, 300, 2, 38, 5, 2, 40);
        add_swath(scene, opening, true, false);
        add_reset(scene, 300, 3);
        Picture second(0, 30, 41);
        bar_with_residuals(second, 0, 100, 3, 29, 4, 1, 40);
        add_swath(scene, second, false, false);
        add_reset(scene, 0, 1);
        Picture third(0, 30, 72);
        bar_with_residuals(third, 0, 200, 3, 29, 4, 1, 40);
        add_swath(scene, third, false, false);
        add_reset(scene, 543, 12);
        Picture fourth(0, 30, 103);
        bar_with_residuals(fourth, 0, 200, 3, 20, 4, 1, 40);
        add_swath(scene, fourth, false, false);
        add_reset(scene, -1, 5);
        Picture closing(1, 40);
        bar_with_residuals(closing, 0, 200, 3, 35, 4, 1, 40);
        add_swath(scene, closing);
        cases.push_back({scene, need("resets", [](const Reach& reach) { return reach.resets == 4; })});
    }

    // Random and generated scenes
    for (const int seed : {31, 32}) {
        Scene scene = make_scene("random features and residuals, seed " + std::to_string(seed), uint64_t(seed));
        add_swath(scene, random_picture(0, 120, kStripe, uint64_t(seed), 80, 120));
        cases.push_back({scene, need("parts", [](const Reach& reach) { return reach.parts > 0; })});
    }
    for (const int seed : {34, 35}) {
        Scene scene = make_scene("random blob shapes beside random features, identity kernel, seed " +
                                     std::to_string(seed),
                                 uint64_t(seed));
        scene.config.filter_weight = identity_kernel();
        scene.config.margin = uint8_t(seed == 34 ? 4 : 9);
        Picture picture = random_picture(0, 110, kStripe, uint64_t(seed), 60, 200);
        fdf::SplitMix64 random(uint64_t(seed) * 31);
        for (int walk = 0; walk < 40; ++walk) {
            int y = random.uniform(0, 100);
            int c = walk % 2 ? random.uniform(12, 24) : random.uniform(519, 531);
            if (walk % 5 == 4)
                c = random.uniform(16, 527);
            for (int step = 0; step < 60; ++step) {
                picture.residual(y, x(c), y, x(c), 70);
                y = std::clamp(y + random.uniform(-1, 1), 0, 109);
                c = std::clamp(c + random.uniform(-1, 1), 8, 535);
            }
        }
        add_swath(scene, picture);
        cases.push_back({scene, need("boundary unions", [](const Reach& reach) { return reach.unions > 0; })});
    }
    {
        Scene scene = make_scene("random scene with pix resets and varied line gaps, seed 36", 36);
        scene.idle_spread = 300;
        add_swath_with_resets(scene, random_picture(0, 150, kStripe, 36, 80, 200), 4);
        cases.push_back({scene, need("resets", [](const Reach& reach) { return reach.resets == 4 && reach.parts > 0; })});
    }
    {
        Scene scene = make_scene("random scene with the stitch ports stalled", 33);
        scene.ready_percent = 35;
        add_swath(scene, random_picture(0, 100, kStripe, 33, 60, 150));
        cases.push_back({scene, need("parts", [](const Reach& reach) { return reach.parts > 0; })});
    }
    for (const int seed : {0x1111, 0x3333}) {
        fdf::SwathParams params;
        params.seed = uint64_t(seed);
        params.lines = 160;
        Scene scene = make_scene("generated swath, seed " + std::to_string(seed), uint64_t(seed));
        add_swath(scene, picture_from(fdf::generate_swath(params), 0));
        cases.push_back({scene, need("parts settled by a class", [](const Reach& reach) { return reach.known > 0; })});
    }

    // Swaths far shorter than the time a part takes to reach the stitch,
    // with thresholds and the serif limit written while swath 5 runs
    {
        Scene scene = make_scene("ten short swaths with registers written in the fifth");
        for (uint16_t swath = 1; swath <= 10; ++swath) {
            const int lines = 4 + swath % 3;
            Picture picture(swath, lines);
            picture.residual(lines - 1, x(300), lines - 1, x(302), 180);
            if (swath % 2 == 0) {
                picture.box(0, x(200), 2, x(202));
                picture.residual(1, x(205), 1, x(206), 120);
            }
            if (swath == 5) {
                add_lines(scene, picture, 0, 2, true, false, 32);
                fdf::Config written = scene.config;
                written.threshold_base = 1023;
                written.threshold_lowest = 1023;
                written.serif_area = 4;
                add_config(scene, written);
                add_lines(scene, picture, 2, lines - 2, false, true, 32);
            } else {
                add_swath(scene, picture);
            }
            add_blanks(scene, 1);
        }
        cases.push_back({scene, need("parts of all ten swaths, two register sets and the written thresholds",
                                     [](const Reach& reach) {
                                         return reach.swath_mask == 0x7FE && reach.sets_opened == 2 &&
                                                reach.threshold_top > 0;
                                     })});
    }

    // Back-to-back swaths, last so that a slip cannot spoil other cases. The
    // aligner leaves one empty slot between them (section 2.7).
    {
        Scene scene = make_scene("back-to-back swaths with the aligner's empty slot");
        Picture first(0, 30);
        bar_with_residuals(first, 5, 100, 3, 25, 5, 1, 40);
        add_swath(scene, first);
        add_blanks(scene, 1);
        Picture second(1, 30);
        bar_with_residuals(second, 0, 100, 3, 25, 5, 1, 40);
        add_swath(scene, second);
        cases.push_back({scene, need("parts", [](const Reach& reach) { return reach.parts > 0; })});
    }
    return cases;
}

// Random registers, features, residuals, resets, line gaps and stalls
Case random_case(uint64_t seed)
{
    fdf::SplitMix64 random(seed * 0x9E3779B97F4A7C15ull + 2);
    Scene scene = make_scene("random registers and scene, seed " + std::to_string(seed), seed);
    auto registers = [&random](fdf::Config config) {
        if (random.chance(30))
            config.filter_weight = identity_kernel();
        config.candidate_threshold = uint16_t(random.uniform(20, 80));
        config.margin = uint8_t(random.uniform(0, 15));
        config.class_deadline = uint8_t(random.uniform(0, 40));
        config.bar_width = uint8_t(random.uniform(2, 5));
        config.bar_length = uint8_t(random.uniform(6, 16));
        config.threshold_lowest = uint16_t(random.uniform(0, 120));
        for (uint16_t* threshold : {&config.threshold_base, &config.threshold_bar, &config.threshold_serif,
                                    &config.threshold_jog, &config.threshold_main})
            *threshold = uint16_t(random.uniform(config.threshold_lowest, 1023));
        return config;
    };
    scene.config = registers(scene.config);
    // A slow stitch comes with dense residuals, so that some cases give parts up
    const bool slow = !random.chance(50) && random.chance(40);
    scene.ready_percent = slow ? random.uniform(1, 4) : random.chance(50) ? 100 : random.uniform(25, 99);
    scene.idle_spread = random.chance(50) ? random.uniform(1, 400) : 0;
    const int lines = random.uniform(50, 140);
    add_swath_with_resets(scene, random_picture(0, lines, kStripe, seed, random.uniform(20, 120),
                                                slow ? random.uniform(4000, 9000) : random.uniform(50, 300)),
                          random.uniform(0, 3));
    if (random.chance(50)) {
        add_config(scene, registers(scene.config));
        add_blanks(scene, random.uniform(1, 14));
        add_swath(scene, random_picture(1, 60, kStripe, seed + 1, 60, 120));
    }
    return {scene, need("parts", [](const Reach& reach) { return reach.parts > 0; })};
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    std::string only;
    int extra = 0;
    uint64_t first_seed = 100;
    for (int i = 1; i < argc; ++i) {
        const std::string argument = argv[i];
        if (argument.rfind("--case=", 0) == 0)
            only = argument.substr(7);
        else if (argument.rfind("--random=", 0) == 0)
            extra = std::atoi(argument.c_str() + 9);
        else if (argument.rfind("--seed=", 0) == 0)
            first_seed = std::strtoull(argument.c_str() + 7, nullptr, 0);
        else if (argument == "--verbose")
            verbose = true;
    }

    std::vector<Case> cases = build_cases();
    for (int i = 0; i < extra; ++i)
        cases.push_back(random_case(first_seed + uint64_t(i)));

    Bench bench;
    int passed = 0, failed = 0;
    for (const Case& test : cases) {
        if (!only.empty() && test.scene.name.find(only) == std::string::npos)
            continue;
        if (bench.run(test))
            ++passed;
        else
            ++failed;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
