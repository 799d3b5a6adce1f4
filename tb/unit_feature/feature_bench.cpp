// ============================================================================
// feature_bench.cpp  fdf_feature against the model stripe
// ============================================================================
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <memory>
#include <optional>
#include <string>
#include <vector>

#include "Vfdf_feature.h"
#include "verilated.h"

#include "scene.h"

using namespace bench;

namespace {

constexpr int kMaxLookups  = 512;
constexpr int kDrainLines  = 64;
constexpr int kFlushCycles = 3000;
constexpr int kShownErrors = 12;

// ============================================================================
// What a case reached in the model
// ============================================================================
struct Reach {
    fdf::PipelineCounters counters;
    std::array<int, 8>    known_class{};
    int answers     = 0;
    int stale       = 0;
    int truncated   = 0;
    int provisional = 0;
    int uncertain   = 0;
    int resets      = 0;
    int sets_opened = 0;       // swath starts that took the registers
    int truncated_bar       = 0;
    int truncated_uncertain = 0;
    int truncated_main      = 0;

    // Closes that share their column with the overflow label
    int close_by_overflow_pixel  = 0;  // ordinary close, overflow pixel
    int overflow_close_by_pixel  = 0;  // overflow close, ordinary pixel
    int overflow_close_by_union  = 0;  // overflow close, union
};

using Goal = std::function<std::string(const Reach&)>;

struct Case {
    Scene scene;
    Goal  goal;
};

uint8_t answer_flags(uint8_t model_flags)
{
    return uint8_t((model_flags & fdf::kFlagTruncated ? 1 : 0) | (model_flags & fdf::kFlagProvisional ? 2 : 0) |
                   (model_flags & fdf::kFlagUncertain ? 4 : 0));
}

fdf::PipelineCounters difference(const fdf::PipelineCounters& now, const fdf::PipelineCounters& before)
{
    fdf::PipelineCounters delta;
    delta.features         = now.features - before.features;
    delta.features_forced  = now.features_forced - before.features_forced;
    delta.features_large   = now.features_large - before.features_large;
    delta.provisional      = now.provisional - before.provisional;
    delta.feature_overflow = now.feature_overflow - before.feature_overflow;
    return delta;
}

// ============================================================================
// Bench
// ============================================================================
class Bench {
public:
    Bench() : dut_(std::make_unique<Vfdf_feature>()), random_(0x5eed) {}

    bool run(const Case& test);

private:
    struct Window {
        uint64_t slot = 0;
        std::vector<fdf::FeatureRef>     requests;
        std::vector<fdf::Stripe::Lookup> answers;
    };

    struct Pending {
        uint64_t            slot = 0;
        int                 index = 0;
        fdf::FeatureRef     request;
        fdf::Stripe::Lookup answer;
    };

    struct Row {
        uint64_t slot = 0;
        std::array<uint16_t, kStripeColumns> label{};
        std::array<uint8_t, kStripeColumns>  generation{};
    };

    struct Totals {
        uint64_t features = 0, forced = 0, large = 0, provisional = 0, overflow = 0;
    };

    // cycles
    void apply_registers();
    void cycle();
    void sample();
    void drive_line(const BusLine& line, int cut = -1);
    void pix_reset(int cycles);
    void noise_inputs();
    void flush();

    // model
    void push_model(const BusLine& line);
    void plan_lookups(fdf::Stripe& stripe, const fdf::SlotHistory& history, const BusLine& line);

    // checks
    void error(const std::string& text);
    void check_row(const Row& expected, const std::vector<std::pair<uint16_t, uint8_t>>& got, bool prefix);
    void compare_counters();
    void baseline();

    std::unique_ptr<Vfdf_feature> dut_;
    std::unique_ptr<ModelStripe>  model_;
    fdf::SplitMix64               random_;
    fdf::Config                   live_;
    fdf::Config                   shadow_;

    std::deque<Row>     rows_;
    std::deque<Window>  windows_;
    std::optional<Window> window_;
    size_t              next_request_ = 0;
    bool                ready_before_ = false;
    std::deque<Pending> pending_;

    std::vector<std::pair<uint16_t, uint8_t>> row_;
    bool                collecting_ = false;

    Totals                totals_;
    Totals                totals_base_;
    fdf::PipelineCounters model_base_;
    fdf::PipelineCounters case_base_;

    uint16_t last_swath_   = 0;
    uint32_t last_line_    = 0;
    bool     in_reset_     = false;
    bool     cutting_      = false;    // a line that the reset will cut, unknown to the model
    int      reset_cycles_ = 0;
    int      errors_       = 0;
    int      deep_         = 0;
    uint64_t cycles_       = 0;
    Reach    reach_;
};

// ----------------------------------------------------------------------------
// Cycles
// ----------------------------------------------------------------------------
void Bench::apply_registers()
{
    dut_->reference_threshold = live_.reference_threshold;
    dut_->class_deadline      = live_.class_deadline & 63;
    dut_->bar_width           = live_.bar_width & 15;
    dut_->bar_length          = live_.bar_length;
    dut_->serif_area          = live_.serif_area;
    dut_->serif_extent        = live_.serif_extent & 63;
    dut_->large_area          = live_.large_area & 4095;
    dut_->large_extent        = live_.large_extent;
}

void Bench::noise_inputs()
{
    const uint64_t bits = random_.next();
    dut_->stripe_ref        = uint8_t(bits);
    dut_->lookup_label      = uint16_t(bits >> 8) & 1023;
    dut_->lookup_generation = uint8_t(bits >> 18) & 63;
}

void Bench::cycle()
{
    apply_registers();
    dut_->pix_clk = 0;
    dut_->eval();

    // Look-up window of the next slot opens when lookup_ready rises
    const bool ready = dut_->lookup_ready;
    if (!in_reset_ && ready && !ready_before_) {
        if (window_ && next_request_ < window_->requests.size())
            error("slot " + std::to_string(window_->slot) + ": look-up window closed after " +
                  std::to_string(next_request_) + " of " + std::to_string(window_->requests.size()) + " look-ups");
        window_.reset();
        if (windows_.empty()) {
            if (!cutting_)
                error("look-up window opened with no slot to serve");
        } else {
            window_ = windows_.front();
            windows_.pop_front();
        }
        next_request_ = 0;
    }
    ready_before_ = ready;

    const bool offer = !in_reset_ && window_ && next_request_ < window_->requests.size();
    dut_->lookup_valid = offer;
    if (offer) {
        dut_->lookup_label = window_->requests[next_request_].label;
        dut_->lookup_generation = window_->requests[next_request_].generation;
    }
    dut_->eval();
    if (offer && ready) {
        Pending pending;
        pending.slot = window_->slot;
        pending.index = int(next_request_);
        pending.request = window_->requests[next_request_];
        pending.answer = window_->answers[next_request_];
        pending_.push_back(pending);
        ++next_request_;
    }

    sample();

    dut_->pix_clk = 1;
    dut_->eval();
    ++cycles_;
}

void Bench::sample()
{
    if (in_reset_) {
        // outputs settle in the first reset cycle
        if (reset_cycles_++ > 0 &&
            (dut_->feature_valid || dut_->answer_valid || dut_->lookup_ready || dut_->count_features ||
             dut_->count_forced || dut_->count_large || dut_->count_provisional || dut_->count_overflow))
            error("output active during pix reset");
        return;
    }

    if (dut_->feature_fault)
        error("feature_fault asserted");

    totals_.features    += dut_->count_features;
    totals_.forced      += dut_->count_forced;
    totals_.large       += dut_->count_large;
    totals_.provisional += dut_->count_provisional;
    totals_.overflow    += dut_->count_overflow;

    // Feature rows
    if (dut_->feature_valid) {
        if (dut_->feature_first) {
            if (collecting_)
                error("feature row of " + std::to_string(row_.size()) + " columns");
            row_.clear();
            collecting_ = true;
        }
        if (!collecting_) {
            error("feature column outside a row");
        } else {
            row_.push_back({dut_->feature_label, dut_->feature_generation});
            if (row_.size() == size_t(kStripeColumns)) {
                collecting_ = false;
                if (rows_.empty()) {
                    if (!cutting_)
                        error("feature row with no slot to serve");
                } else {
                    check_row(rows_.front(), row_, false);
                    rows_.pop_front();
                }
            }
        }
    }

    // Look-up answers, in request order
    if (dut_->answer_valid) {
        if (pending_.empty()) {
            error("look-up answer without a request");
            return;
        }
        const Pending pending = pending_.front();
        pending_.pop_front();
        deep_ += dut_->answer_deep;
        const bool want_stale = pending.answer.stale;
        const bool got_stale = dut_->answer_stale || dut_->answer_deep;
        bool same = want_stale == got_stale;
        if (same && !want_stale) {
            same = bool(dut_->answer_known) == pending.answer.known;
            if (same && pending.answer.known)
                same = dut_->answer_class == pending.answer.class_code &&
                       (dut_->answer_truncated | dut_->answer_provisional << 1 | dut_->answer_uncertain << 2) ==
                           answer_flags(pending.answer.flags);
        }
        if (!same) {
            char text[320];
            std::snprintf(text, sizeof text,
                          "slot %llu look-up %d label %u gen %u: model %s class %u flags %u, "
                          "rtl stale %u deep %u known %u class %u flags t%u p%u u%u",
                          (unsigned long long)pending.slot, pending.index, pending.request.label, pending.request.generation,
                          want_stale ? "stale" : pending.answer.known ? "known" : "unknown", pending.answer.class_code,
                          answer_flags(pending.answer.flags), dut_->answer_stale, dut_->answer_deep, dut_->answer_known,
                          dut_->answer_class, dut_->answer_truncated, dut_->answer_provisional,
                          dut_->answer_uncertain);
            error(text);
        }
    }
}

void Bench::check_row(const Row& expected, const std::vector<std::pair<uint16_t, uint8_t>>& got, bool prefix)
{
    for (size_t c = 0; c < got.size() && c < size_t(kStripeColumns); ++c) {
        const uint16_t label = expected.label[c];
        const uint8_t generation = label ? expected.generation[c] : 0;
        if (got[c].first != label || (label && got[c].second != generation)) {
            char text[200];
            std::snprintf(text, sizeof text, "slot %llu%s column %zu: model label %u gen %u, rtl label %u gen %u",
                          (unsigned long long)expected.slot, prefix ? " (cut)" : "", c, label, generation,
                          got[c].first, got[c].second);
            error(text);
            return;
        }
    }
}

// ----------------------------------------------------------------------------
// Model and look-up plan
// ----------------------------------------------------------------------------
// Look-ups go just before and just after every union, close and pixel of
// the row, so that each one sees the label and class tables on either side
// of a change. The rest are every live label, some of them with a wrong
// generation, the background label and the overflow label.
void Bench::plan_lookups(fdf::Stripe& stripe, const fdf::SlotHistory& history, const BusLine& line)
{
    const fdf::PipelineCounters saved = stripe.counters_;
    fdf::Stripe trial(stripe);
    trial.process(history, line.scan, line.reference);
    stripe.counters_ = saved;
    const fdf::LabelerLine& events = trial.feature_labeler_.out_;

    for (const fdf::CloseEvent& event : events.closes) {
        const uint16_t pixel = trial.feature_label_[event.slot];
        const bool joined = std::any_of(events.unions.begin(), events.unions.end(),
                                        [&](const fdf::UnionEvent& u) { return u.slot == event.slot; });
        if (event.label != fdf::kOverflowLabel)
            reach_.close_by_overflow_pixel += pixel == fdf::kOverflowLabel;
        else if (joined)
            ++reach_.overflow_close_by_union;
        else
            reach_.overflow_close_by_pixel += pixel != 0 && pixel != fdf::kOverflowLabel;
    }

    // A label handed out in this row is looked up only once it exists,
    // because no consumer can hold it earlier.
    std::array<int, fdf::kLabels> first_seen;
    first_seen.fill(fdf::kStripeColumns);
    for (int c = fdf::kStripeColumns - 1; c >= 0; --c)
        first_seen[trial.feature_label_[size_t(c)]] = c;
    for (const fdf::UnionEvent& event : events.unions)
        for (uint16_t label : {event.absorbed, event.survivor})
            first_seen[label] = std::min<int>(first_seen[label], event.slot);

    const int count = random_.chance(75) ? kMaxLookups : random_.uniform(0, kMaxLookups);
    std::vector<std::optional<fdf::FeatureRef>> plan(static_cast<size_t>(count));
    auto place = [&](int k, uint16_t label, uint8_t generation) {
        const bool known = stripe.feature_[label].live || k + 3 >= first_seen[label];
        if (label && known && k >= 0 && k < count && !plan[size_t(k)])
            plan[size_t(k)] = fdf::FeatureRef{label, generation};
    };

    for (const fdf::UnionEvent& event : events.unions) {
        place(event.slot - 5, event.absorbed, event.absorbed_generation);
        place(event.slot - 4, event.survivor, event.survivor_generation);
        place(event.slot - 3, event.absorbed, event.absorbed_generation);
        place(event.slot - 2, event.survivor, event.survivor_generation);
    }
    for (const fdf::CloseEvent& event : events.closes)
        for (int offset = -5; offset <= -2; ++offset)
            place(event.slot + offset, event.label, event.generation);
    for (int c = fdf::kFeatureFirst; c <= fdf::kFeatureLast; ++c)
        if (trial.feature_label_[size_t(c)] && random_.chance(60)) {
            const int k = c - 4 + random_.uniform(-1, 0);
            place(k, trial.feature_label_[size_t(c)], trial.feature_generation_[size_t(c)]);
        }

    std::vector<fdf::FeatureRef> pool;
    for (uint16_t label = 1; label < fdf::kOverflowLabel; ++label) {
        const fdf::FeatureEntry& entry = stripe.feature_[label];
        if (entry.live)
            pool.push_back({label, entry.generation});
    }
    for (size_t i = pool.size(); i > 1; --i)
        std::swap(pool[i - 1], pool[size_t(random_.uniform(0, int(i) - 1))]);

    size_t next = 0;
    for (auto& slot : plan) {
        if (slot)
            continue;
        const uint8_t generation = uint8_t(random_.uniform(0, 63));
        if (pool.empty() || random_.chance(4)) {
            slot = fdf::FeatureRef{uint16_t(random_.chance(50) ? 0 : fdf::kOverflowLabel), generation};
        } else {
            fdf::FeatureRef ref = pool[next++ % pool.size()];
            if (random_.chance(6))
                ref.generation = generation;
            slot = ref;
        }
    }

    stripe.waiting_.clear();
    const auto& settings = history.at(int64_t(history.newest())).settings;
    for (size_t k = 0; k < plan.size(); k += 2) {
        fdf::WaitingPart waiting;
        waiting.count = k + 1 < plan.size() ? 2 : 1;
        waiting.ref[0] = *plan[k];
        if (waiting.count == 2)
            waiting.ref[1] = *plan[k + 1];
        waiting.closed = history.newest();
        waiting.settings = settings;
        stripe.waiting_.push_back(waiting);
    }
}

void Bench::push_model(const BusLine& line)
{
    const auto records = model_->push(line, [this](fdf::Stripe& stripe, const fdf::SlotHistory& history,
                                                   const BusLine& bus) { plan_lookups(stripe, history, bus); });
    for (const SlotRecord& record : records) {
        Row row;
        row.slot = record.number;
        row.label = record.feature_label;
        row.generation = record.feature_generation;
        rows_.push_back(row);

        Window window;
        window.slot = record.number;
        window.requests = record.requests;
        window.answers = record.answers;
        if (window.answers.size() != window.requests.size())
            error("model look-up count differs from its plan");
        for (const fdf::Stripe::Lookup& answer : window.answers) {
            ++reach_.answers;
            reach_.stale += answer.stale;
            if (answer.known && !answer.stale) {
                ++reach_.known_class[answer.class_code & 7];
                reach_.truncated += (answer.flags & fdf::kFlagTruncated) != 0;
                reach_.provisional += (answer.flags & fdf::kFlagProvisional) != 0;
                reach_.uncertain += (answer.flags & fdf::kFlagUncertain) != 0;
                if (answer.flags & fdf::kFlagTruncated) {
                    reach_.truncated_bar += answer.class_code == fdf::kClassBar;
                    reach_.truncated_uncertain += answer.class_code == fdf::kClassUncertain;
                    reach_.truncated_main += answer.class_code == fdf::kClassMain;
                }
            }
        }
        windows_.push_back(std::move(window));
    }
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
    dut_->stripe_line        = line.line;
    dut_->stripe_swath       = line.swath;
    dut_->stripe_swath_start = line.swath_start;
    dut_->stripe_swath_end   = line.swath_end;
    dut_->stripe_inspected   = line.inspected;
    dut_->stripe_pushed      = line.pushed;

    cutting_ = cut >= 0;
    const int columns = cut < 0 ? kStripeColumns : cut;
    for (int c = 0; c < columns; ++c) {
        dut_->pix_rst      = 0;
        dut_->stripe_valid = 1;
        dut_->stripe_first = c == 0;
        dut_->stripe_ref   = line.reference[size_t(c)];
        cycle();
        if (c == 0 && line.swath_start && cut < 0 && model_->opened_set()) {
            live_ = shadow_;
            ++reach_.sets_opened;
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

// Every result in flight is lost. A row cut by the reset must agree as far
// as it came.
void Bench::pix_reset(int cycles)
{
    if (collecting_ && !rows_.empty())
        check_row(rows_.front(), row_, true);
    collecting_ = false;
    rows_.clear();
    windows_.clear();
    window_.reset();
    pending_.clear();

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
        dut_->lookup_valid       = bits >> 5 & 1;
        dut_->stripe_line        = uint32_t(bits >> 32);
        noise_inputs();
        cycle();
    }
    in_reset_ = false;
    cutting_ = false;
    ready_before_ = false;
    dut_->pix_rst = 0;
    dut_->stripe_valid = 0;
    dut_->stripe_first = 0;

    model_->reset();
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
    if (!rows_.empty())
        error(std::to_string(rows_.size()) + " feature rows missing, first of slot " +
              std::to_string(rows_.front().slot));
    if (!windows_.empty())
        error(std::to_string(windows_.size()) + " look-up windows never opened");
    if (window_ && next_request_ < window_->requests.size())
        error("last look-up window closed early");
    if (!pending_.empty())
        error(std::to_string(pending_.size()) + " look-up answers missing");
}

// ----------------------------------------------------------------------------
// Counters
// ----------------------------------------------------------------------------
void Bench::baseline()
{
    totals_base_ = totals_;
    model_base_ = model_->counters();
}

void Bench::compare_counters()
{
    const fdf::PipelineCounters model = difference(model_->counters(), model_base_);
    const Totals& rtl = totals_;
    const Totals& base = totals_base_;
    const std::pair<const char*, std::pair<uint64_t, uint64_t>> pairs[] = {
        {"FEATURES", {model.features, rtl.features - base.features}},
        {"FEATURES_FORCED", {model.features_forced, rtl.forced - base.forced}},
        {"FEATURES_LARGE", {model.features_large, rtl.large - base.large}},
        {"PROVISIONAL", {model.provisional, rtl.provisional - base.provisional}},
        {"FEATURE_OVERFLOWS", {model.feature_overflow, rtl.overflow - base.overflow}},
    };
    for (const auto& [name, values] : pairs)
        if (values.first != values.second)
            error(std::string(name) + ": model " + std::to_string(values.first) + ", rtl " +
                  std::to_string(values.second));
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
    deep_ = 0;
    reach_ = Reach{};
    live_ = scene.config;
    shadow_ = scene.config;
    model_ = std::make_unique<ModelStripe>(scene.stripe, scene.config);
    case_base_ = model_->counters();
    const uint64_t start_cycles = cycles_;

    std::printf("%s\n", scene.name.c_str());
    pix_reset(4);
    reach_.resets = 0;

    for (const Step& step : scene.steps) {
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
    compare_counters();

    reach_.counters = difference(model_->counters(), case_base_);
    std::string missed = test.goal ? test.goal(reach_) : std::string();
    if (!missed.empty())
        error("case did not reach its condition: " + missed);

    std::printf("    %llu cycles, %d look-ups (%d stale, %d of them deep, known bar %d serif %d jog %d main %d "
                "uncertain %d), features %llu: %s\n",
                (unsigned long long)(cycles_ - start_cycles), reach_.answers, reach_.stale, deep_, reach_.known_class[1],
                reach_.known_class[2], reach_.known_class[3], reach_.known_class[4], reach_.known_class[7],
                (unsigned long long)reach_.counters.features, errors_ ? "FAIL" : "pass");
    if (errors_ > kShownErrors)
        std::printf("    %d more errors\n", errors_ - kShownErrors);
    return errors_ == 0;
}

// ============================================================================
// Scenes
// ============================================================================
Scene make_scene(const std::string& name, int stripe, uint64_t seed = 1)
{
    Scene scene;
    scene.name = name;
    scene.stripe = stripe;
    scene.seed = seed;
    add_blanks(scene, 2);
    return scene;
}

Goal need(const char* what, std::function<bool(const Reach&)> test)
{
    return [what, test](const Reach& reach) { return test(reach) ? std::string() : std::string(what); };
}

std::vector<Case> build_cases()
{
    std::vector<Case> cases;
    const int interior = 1;
    auto x = [](int stripe, int c) { return column(stripe, c); };

    // Assist bars
    {
        Scene scene = make_scene("assist bars, horizontal and vertical", interior);
        Picture picture(0, 90);
        for (int w = 2; w <= 5; ++w) {
            picture.box(5, x(interior, 30 + 20 * w), 5 + 15 * w, x(interior, 30 + 20 * w) + w - 1);
            picture.box(10 + 12 * w, x(interior, 200), 10 + 12 * w + w - 1, x(interior, 200) + 20 * w);
        }
        picture.box(60, x(interior, 300), 67, x(interior, 302));
        picture.box(70, x(interior, 300), 72, x(interior, 306));
        add_swath(scene, picture);
        cases.push_back({scene, need("bar class", [](const Reach& reach) { return reach.known_class[1] > 0; })});
    }

    // Truncation columns
    {
        Scene scene = make_scene("bars across truncation columns 4 and 539", interior);
        Picture picture(0, 110);
        picture.box(4, x(interior, 2), 44, x(interior, 5));
        picture.box(4, x(interior, 20), 44, x(interior, 22));
        picture.box(6, x(interior, 3), 46, x(interior, 4) - 0);
        picture.box(10, x(interior, 537), 50, x(interior, 540));
        picture.box(12, x(interior, 538), 40, x(interior, 539));
        picture.box(55, x(interior, -10), 57, x(interior, 60));
        picture.box(62, x(interior, 480), 64, x(interior, 560));
        picture.box(72, x(interior, 2), 76, x(interior, 4));
        picture.box(80, x(interior, 539), 82, x(interior, 541));
        picture.box(90, x(interior, 3), 93, x(interior, 8));
        add_swath(scene, picture);
        cases.push_back({scene, need("truncated bar and truncated uncertain class", [](const Reach& reach) {
                             return reach.truncated_bar > 0 && reach.truncated_uncertain > 0;
                         })});
    }

    // Serifs
    {
        Scene scene = make_scene("serifs on pad corners", 2);
        Picture picture(0, 100);
        for (int size = 2; size <= 4; ++size) {
            const int left = x(2, 40 + 120 * (size - 2));
            const int top = 10 + 25 * (size - 2);
            picture.box(top, left, top + 29, left + 29);
            const int half = size / 2;
            for (const auto [y, c] : {std::pair{top, left}, std::pair{top, left + 29}, std::pair{top + 29, left},
                                      std::pair{top + 29, left + 29}})
                picture.box(y - half, c - half, y - half + size - 1, c - half + size - 1);
        }
        add_swath(scene, picture);
        cases.push_back({scene, need("serif class", [](const Reach& reach) { return reach.known_class[2] > 0; })});
    }

    // Jogs
    {
        Scene scene = make_scene("wide and narrow jogs", interior);
        Picture picture(0, 120);
        picture.box(10, x(interior, 100), 49, x(interior, 139));
        picture.box(7, x(interior, 120), 9, x(interior, 139));
        picture.box(10, x(interior, 200), 49, x(interior, 229));
        picture.box(30, x(interior, 230), 49, x(interior, 232));
        picture.box(10, x(interior, 300), 49, x(interior, 329));
        picture.box(10, x(interior, 296), 29, x(interior, 299));
        picture.box(60, x(interior, 100), 99, x(interior, 139));
        picture.box(100, x(interior, 100), 101, x(interior, 119));
        for (int h = 1; h <= 4; ++h) {
            const int left = x(interior, 150 + 50 * h);
            picture.box(60, left, 99, left + 39);
            picture.box(60 - h, left + 10, 59, left + 9 + 4 * h);
        }
        add_swath(scene, picture);
        cases.push_back({scene, need("jog class", [](const Reach& reach) { return reach.known_class[3] > 0; })});
    }

    // Swath edges
    {
        Scene scene = make_scene("main pads and a bar at the left swath edge", 0);
        Picture picture(0, 180);
        picture.box(5, 0, 60, 30);
        picture.box(70, 3, 120, 40);
        picture.box(130, 0, 170, 2);
        picture.box(130, 10, 170, 12);
        add_swath(scene, picture);
        cases.push_back({scene, need("answers", [](const Reach& reach) { return reach.answers > 0; })});
    }
    {
        Scene scene = make_scene("main pads and a bar at the right swath edge", 3);
        Picture picture(0, 180);
        picture.box(5, 2017, 60, 2047);
        picture.box(70, 2007, 120, 2044);
        picture.box(130, 2045, 170, 2047);
        picture.box(130, 2035, 170, 2037);
        add_swath(scene, picture);
        cases.push_back({scene, need("answers", [](const Reach& reach) { return reach.answers > 0; })});
    }

    // Halo positions
    {
        Scene scene = make_scene("main edges in each halo position", interior);
        Picture picture(0, 16 * 11 + 4);
        for (int k = 0; k < 16; ++k) {
            const int top = 2 + 11 * k;
            picture.box(top, x(interior, k), top + 7, x(interior, k + 40));
            picture.box(top, x(interior, 488 + k), top + 7, x(interior, 528 + k));
        }
        add_swath(scene, picture);
        cases.push_back({scene, need("no feature", [](const Reach& reach) { return reach.counters.features == 0; })});
    }

    // Close bursts
    {
        Scene scene = make_scene("dense array of squares at the worst close rate", interior);
        Picture picture(0, 40);
        for (int row = 0; row < 4; ++row)
            for (int c = 4; c + 1 <= 539; c += 3)
                picture.box(5 + 6 * row, x(interior, c), 6 + 6 * row, x(interior, c + 1));
        add_swath(scene, picture);
        cases.push_back({scene, need("provisional classes", [](const Reach& reach) {
                             return reach.counters.provisional > 0 && reach.provisional > 0;
                         })});
    }

    // Deadline and size
    {
        Scene scene = make_scene("class deadline and large features", interior);
        Picture picture(0, 130);
        picture.box(2, x(interior, 40), 110, x(interior, 42));
        picture.box(2, x(interior, 60), 50, x(interior, 61));
        for (int k = 0; k < 60; ++k)
            picture.box(10 + k, x(interior, 100 + k), 11 + k, x(interior, 101 + k));
        for (int k = 0; k <= 40; k += 8) {
            picture.box(10 + k, x(interior, 300), 11 + k, x(interior, 340));
            picture.box(10, x(interior, 300 + k), 50, x(interior, 301 + k));
        }
        add_swath(scene, picture);
        cases.push_back({scene, need("forced and large features", [](const Reach& reach) {
                             return reach.counters.features_forced > 0 && reach.counters.features_large > 0;
                         })});
    }

    // Large by size across a truncation column. Corners, arms and U shapes
    // place the size check on a loaded pixel, a continuing pixel, a union
    // and the pixel after a union. Nothing here is long and not thin, so a
    // truncated main edge can only come from the size check.
    {
        Scene scene = make_scene("large features across truncation columns", interior);
        Picture picture(0, 200);
        picture.box(2, x(interior, 3), 30, x(interior, 5));
        picture.box(2, x(interior, 3), 4, x(interior, 30));
        picture.box(40, x(interior, 3), 70, x(interior, 5));
        picture.box(68, x(interior, 3), 70, x(interior, 30));
        picture.box(2, x(interior, 537), 30, x(interior, 540));
        picture.box(28, x(interior, 510), 30, x(interior, 540));
        picture.box(2, x(interior, 510), 30, x(interior, 512));
        for (int k = 0; k < 4; ++k) {
            const int top = 80 + 28 * k;
            picture.box(top, x(interior, 3), top + 20, x(interior, 5));
            picture.box(top, x(interior, 20 + k), top + 20, x(interior, 22 + k));
            picture.box(top + 18, x(interior, 3), top + 20, x(interior, 22 + k));
            picture.box(top, x(interior, 517 - k), top + 20, x(interior, 519 - k));
            picture.box(top, x(interior, 537), top + 20, x(interior, 540));
            picture.box(top + 18 - k % 2, x(interior, 517 - k), top + 20, x(interior, 540));
        }
        add_swath(scene, picture);

        // A small area limit, so that U shapes of one-pixel arms cross it
        // at their union or at the pixel after it
        fdf::Config changed = scene.config;
        changed.large_area = 40;
        changed.large_extent = 255;
        add_config(scene, changed);
        add_blanks(scene, 1);
        Picture small(1, 200);
        for (int k = 0; k < 8; ++k) {
            const int top = 2 + 24 * k;
            const int right = 20 + k;
            small.box(top, x(interior, 4), top + 10, x(interior, 4));
            small.box(top, x(interior, right), top + 10, x(interior, right));
            small.box(top + 11, x(interior, 4), top + 11, x(interior, right + 2));
            small.box(top, x(interior, 539), top + 10, x(interior, 539));
            small.box(top, x(interior, 539 - right + 4), top + 10, x(interior, 539 - right + 4));
            small.box(top + 11, x(interior, 539 - right + 2), top + 11, x(interior, 539));
        }
        add_swath(scene, small);
        cases.push_back({scene, need("truncated main edge by size", [](const Reach& reach) {
                             return reach.truncated_main > 0 && reach.counters.features_large > 0;
                         })});
    }

    // Classed apart, then joined
    {
        Scene scene = make_scene("features classed apart, then joined, and deep label chains", interior);
        Picture picture(0, 110);
        picture.box(0, x(interior, 100), 86, x(interior, 102));
        picture.box(0, x(interior, 140), 86, x(interior, 142));
        picture.box(85, x(interior, 100), 86, x(interior, 142));
        picture.box(0, x(interior, 360), 86, x(interior, 362));
        picture.box(0, x(interior, 314), 86, x(interior, 316));
        for (int arm = 5; arm <= 75; arm += 10)
            picture.box(arm, x(interior, 300), arm + 2, x(interior, 330));
        picture.box(85, x(interior, 315), 86, x(interior, 361));
        add_swath(scene, picture);
        cases.push_back({scene, need("uncertain joins and stale or deep look-ups", [](const Reach& reach) {
                             return reach.known_class[7] > 0 && reach.uncertain > 0 && reach.stale > 0;
                         })});
    }

    // Label exhaustion
    {
        Scene scene = make_scene("feature labels exhausted by rows of dots", interior);
        Picture picture(0, 30);
        for (int line = 4; line <= 18; line += 2)
            for (int c = 4; c <= 538; c += 2)
                picture.box(line, x(interior, c), line, x(interior, c));
        add_swath(scene, picture);
        cases.push_back({scene, need("overflow label", [](const Reach& reach) { return reach.counters.feature_overflow > 0; })});
    }

    // Bars take their labels on line 2 and rows of dots take the rest by
    // line 12. No label is free again before line 54, so every run that
    // starts in between takes the overflow label.
    {
        Scene scene = make_scene("closes beside the overflow label", interior);
        Picture picture(0, 60);
        for (int line = 4; line <= 12; line += 2)
            for (int c = 100; c <= 538; c += 2)
                picture.box(line, x(interior, c), line, x(interior, c));

        // Truncated bar, classified at its deadline, closed beside an
        // overflow pixel
        picture.box(2, x(interior, 4), 2, x(interior, 8));
        picture.box(2, x(interior, 8), 44, x(interior, 8));
        picture.box(45, x(interior, 5), 45, x(interior, 12));

        // Open bar closed beside an overflow pixel
        picture.box(2, x(interior, 20), 30, x(interior, 20));
        picture.box(31, x(interior, 16), 31, x(interior, 24));

        // Overflow run closed beside an ordinary pixel
        picture.box(2, x(interior, 42), 50, x(interior, 42));
        picture.box(39, x(interior, 32), 39, x(interior, 40));
        picture.box(40, x(interior, 41), 40, x(interior, 41));

        // Overflow run closed beside a union
        picture.box(2, x(interior, 60), 25, x(interior, 60));
        picture.box(2, x(interior, 70), 24, x(interior, 70));
        picture.box(24, x(interior, 62), 24, x(interior, 68));
        picture.box(25, x(interior, 60), 25, x(interior, 69));
        add_swath(scene, picture);
        cases.push_back({scene, need("each close beside the overflow label, a truncated class 7 answered",
                                     [](const Reach& reach) {
                                         return reach.close_by_overflow_pixel >= 2 &&
                                                reach.overflow_close_by_pixel > 0 &&
                                                reach.overflow_close_by_union > 0 && reach.truncated_uncertain > 0;
                                     })});
    }

    // Random bars from line 2, the rest of the labels used up by dots, and
    // runs below that take the overflow label
    for (const int seed : {34, 36}) {
        Scene scene = make_scene("random bars and overflow runs, seed " + std::to_string(seed), interior,
                                 uint64_t(seed));
        fdf::SplitMix64 random{uint64_t(seed)};
        Picture picture(0, 60);
        std::vector<bool> near(kStripeColumns, false);
        for (int k = 0; k < 40; ++k) {
            const int c = random.uniform(4, 539);
            picture.box(2, x(interior, c), random.uniform(14, 52), x(interior, c));
            for (int d = std::max(c - 2, 0); d <= c + 2; ++d)
                near[size_t(d)] = true;
        }
        for (int line = 4; line <= 12; line += 2)
            for (int c = 4; c <= 538; c += 2)
                if (!near[size_t(c)])
                    picture.box(line, x(interior, c), line, x(interior, c));
        for (int k = 0; k < 160; ++k) {
            const int line = random.uniform(14, 53);
            const int c = random.uniform(0, 539);
            picture.box(line, x(interior, c), line, x(interior, c + random.uniform(0, 20)));
        }
        add_swath(scene, picture);
        cases.push_back({scene, need("ordinary closes beside overflow pixels", [](const Reach& reach) {
                             return reach.close_by_overflow_pixel >= 4;
                         })});
    }

    // Register sets
    {
        Scene scene = make_scene("register sets over two swaths", interior);
        Picture first(0, 51);
        first.box(21, x(interior, 40), 50, x(interior, 42));
        first.box(31, x(interior, 80), 50, x(interior, 81));
        first.box(41, x(interior, 120), 44, x(interior, 123));
        add_swath(scene, first);
        fdf::Config changed = scene.config;
        changed.bar_width = 2;
        changed.bar_length = 12;
        changed.serif_area = 8;
        changed.serif_extent = 3;
        changed.class_deadline = 6;
        changed.reference_threshold = 100;
        changed.large_area = 60;
        changed.large_extent = 10;
        add_config(scene, changed);
        add_blanks(scene, 1);
        Picture second(1, 60);
        second.box(0, x(interior, 40), 40, x(interior, 42));
        second.box(5, x(interior, 200), 30, x(interior, 201));
        second.box(10, x(interior, 240), 12, x(interior, 242));
        second.box(10, x(interior, 300), 30, x(interior, 330), 110);
        second.box(9, x(interior, 310), 9, x(interior, 311), 110);
        add_swath(scene, second);
        cases.push_back({scene, need("answers and two register sets", [](const Reach& reach) {
                             return reach.answers > 0 && reach.sets_opened == 2;
                         })});
    }

    // Uninspected and pushed lines
    {
        Scene scene = make_scene("uninspected lines and pushed slots with noise", interior, 7);
        Picture picture(0, 70);
        picture.box(5, x(interior, 40), 60, x(interior, 42));
        picture.box(20, x(interior, 100), 22, x(interior, 160));
        picture.box(30, x(interior, 200), 33, x(interior, 203));
        picture.uninspected(0);
        picture.uninspected(21);
        picture.uninspected(32);
        picture.uninspected(33);
        add_swath(scene, picture, true, false);
        add_blanks(scene, 3);
        Picture resumed(0, 40, 73);
        resumed.box(0, x(interior, 40), 30, x(interior, 42));
        resumed.uninspected(39);
        add_swath(scene, resumed, false, true);
        cases.push_back({scene, need("answers", [](const Reach& reach) { return reach.answers > 0; })});
    }

    // Resets
    {
        Scene scene = make_scene("pix resets mid-line, each followed by a line at once", interior, 11);
        Picture opening(0, 40);
        opening.box(5, x(interior, 40), 39, x(interior, 42));
        opening.box(20, x(interior, 100), 22, x(interior, 160));
        add_swath(scene, opening, true, false);
        add_reset(scene, 100, 3);
        Picture second(0, 30, 41);
        second.box(0, x(interior, 40), 29, x(interior, 42));
        second.box(10, x(interior, 300), 12, x(interior, 303));
        add_swath(scene, second, false, false);
        add_reset(scene, 0, 1);
        Picture third(0, 30, 72);
        third.box(0, x(interior, 60), 25, x(interior, 62));
        add_swath(scene, third, false, false);
        add_reset(scene, 543, 12);
        Picture fourth(0, 30, 103);
        fourth.box(2, x(interior, 80), 20, x(interior, 81));
        add_swath(scene, fourth, false, false);
        add_reset(scene, -1, 5);
        Picture closing(1, 40);
        closing.box(2, x(interior, 80), 38, x(interior, 81));
        add_swath(scene, closing);
        cases.push_back({scene, need("resets", [](const Reach& reach) { return reach.resets == 4; })});
    }

    // Register limits and long gaps
    {
        Scene scene = make_scene("class deadline 0 and 63, limits at full scale, long gaps", interior, 5);
        scene.config.class_deadline = 0;
        Picture picture(0, 51);
        picture.box(2, x(interior, 40), 25, x(interior, 42));
        picture.box(10, x(interior, 100), 11, x(interior, 101));
        add_swath(scene, picture, true, true, 3000);
        fdf::Config changed = scene.config;
        changed.class_deadline = 63;
        changed.bar_width = 15;
        changed.bar_length = 255;
        changed.serif_area = 255;
        changed.serif_extent = 63;
        changed.large_area = 4095;
        changed.large_extent = 255;
        changed.reference_threshold = 255;
        add_config(scene, changed);
        add_blanks(scene, 1);
        Picture second(1, 60);
        second.box(2, x(interior, 40), 55, x(interior, 43));
        second.box(10, x(interior, 100), 14, x(interior, 104), 255);
        second.box(10, x(interior, 200), 14, x(interior, 204), 254);
        add_swath(scene, second);
        cases.push_back({scene, need("answers and two register sets", [](const Reach& reach) {
                             return reach.answers > 0 && reach.sets_opened == 2;
                         })});
    }

    // Random and generated scenes
    for (const auto [seed, stripe] : {std::pair{21, 1}, std::pair{22, 0}, std::pair{23, 3}}) {
        Scene scene = make_scene("random rectangles, seed " + std::to_string(seed) + ", stripe " +
                                     std::to_string(stripe),
                                 stripe, uint64_t(seed));
        add_swath(scene, random_picture(0, 120, stripe, uint64_t(seed), 140, 0));
        cases.push_back({scene, need("answers", [](const Reach& reach) { return reach.answers > 0; })});
    }
    {
        Scene scene = make_scene("random rectangles with pix resets and varied line gaps, seed 24", 2, 24);
        scene.idle_spread = 200;
        add_swath_with_resets(scene, random_picture(0, 150, 2, 24, 160, 0), 4);
        cases.push_back({scene, need("resets", [](const Reach& reach) { return reach.resets == 4; })});
    }
    for (const auto [seed, stripe] : {std::pair{0x1111, 1}, std::pair{0x2222, 2}}) {
        fdf::SwathParams params;
        params.seed = uint64_t(seed);
        params.lines = 140;
        Scene scene = make_scene("generated swath, seed " + std::to_string(seed) + ", stripe " +
                                     std::to_string(stripe),
                                 stripe, uint64_t(seed));
        add_swath(scene, picture_from(fdf::generate_swath(params), 0));
        cases.push_back({scene, need("bar class", [](const Reach& reach) { return reach.known_class[1] > 0; })});
    }

    // Back-to-back swaths, last so that a slip cannot spoil other cases. The
    // aligner leaves one empty slot between them (section 2.7).
    {
        Scene scene = make_scene("back-to-back swaths with the aligner's empty slot", interior);
        Picture first(0, 30);
        first.box(5, x(interior, 40), 29, x(interior, 42));
        add_swath(scene, first);
        add_blanks(scene, 1);
        Picture second(1, 30);
        second.box(0, x(interior, 40), 20, x(interior, 42));
        add_swath(scene, second);
        cases.push_back({scene, need("answers", [](const Reach& reach) { return reach.answers > 0; })});
    }
    return cases;
}

// Random registers, shapes, resets and line gaps, one swath or two
Case random_case(uint64_t seed)
{
    fdf::SplitMix64 random(seed * 0x9E3779B97F4A7C15ull + 1);
    const int stripe = random.uniform(0, 3);
    Scene scene = make_scene("random registers and scene, seed " + std::to_string(seed), stripe, seed);
    auto registers = [&random](fdf::Config config) {
        config.reference_threshold = uint8_t(random.chance(70) ? 125 : random.uniform(41, 210));
        config.class_deadline = uint8_t(random.uniform(0, 40));
        config.bar_width = uint8_t(random.uniform(1, 6));
        config.bar_length = uint8_t(random.uniform(3, 24));
        config.serif_area = uint8_t(random.uniform(4, 40));
        config.serif_extent = uint8_t(random.uniform(2, 8));
        config.large_area = uint16_t(random.uniform(40, 4095));
        config.large_extent = uint8_t(random.uniform(6, 40));
        return config;
    };
    scene.config = registers(scene.config);
    scene.idle_spread = random.chance(50) ? random.uniform(1, 400) : 0;
    const int lines = random.uniform(50, 140);
    add_swath_with_resets(scene, random_picture(0, lines, stripe, seed, lines + random.uniform(0, 120), 0),
                          random.uniform(0, 3));
    if (random.chance(50)) {
        add_config(scene, registers(scene.config));
        add_blanks(scene, random.uniform(1, 3));
        add_swath(scene, random_picture(1, 60, stripe, seed + 1, 80, 0));
    }
    return {scene, need("answers", [](const Reach& reach) { return reach.answers > 0; })};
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
