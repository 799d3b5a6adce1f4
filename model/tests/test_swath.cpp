// ============================================================================
// test_swath.cpp  stroke defects of the swath generator
// ============================================================================
#include <algorithm>
#include <array>
#include <cstdint>
#include <fstream>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "check.h"
#include "fdf/labeler.h"
#include "fdf/pipeline.h"
#include "fdf/score.h"
#include "fdf/swath.h"

using namespace fdf;

namespace {

const char kStitchCase[] = "../tests/cases/top_stitch.cfg";
const char kShortCase[]  = "../tests/cases/ci_short.cfg";

using Points = std::vector<std::pair<int, int>>;

std::string file_text(const char* path)
{
    std::ifstream in(path);
    std::stringstream text;
    text << in.rdbuf();
    return text.str();
}

Swath generate(const std::string& text)
{
    return generate_swath(swath_params(CaseFile::parse(text, "inline")));
}

std::vector<Defect> of_kind(const Swath& swath, DefectKind kind)
{
    std::vector<Defect> found;
    for (const Defect& defect : swath.defects)
        if (defect.kind == kind)
            found.push_back(defect);
    return found;
}

uint8_t stripes_of(const Box& box)
{
    uint8_t stripes = 0;
    for (int stripe = 0; stripe < kStripes; ++stripe)
        if (box.left < (stripe + 1) * kStripeCore && box.right >= stripe * kStripeCore)
            stripes |= uint8_t(1 << stripe);
    return stripes;
}

int boundaries_crossed(const Box& box)
{
    int count = 0;
    for (int boundary = kStripeCore; boundary < kSwathColumns; boundary += kStripeCore)
        count += box.left < boundary && box.right >= boundary;
    return count;
}

// ============================================================================
// Model runs
// ============================================================================
// Every line inspected, then the drain lines.
std::vector<DecodedRecord> defect_records(const Swath& swath)
{
    Pipeline pipeline{Config{}};
    std::vector<DecodedRecord> records;
    auto collect = [&]() {
        for (const Record& record : pipeline.take_records()) {
            DecodedRecord decoded = decode_record(record);
            if (decoded.type == kDefectRecord)
                records.push_back(decoded);
        }
    };

    AlignedLine line;
    line.swath = 1;
    for (int n = 0; n < swath.lines; ++n) {
        line.line = uint32_t(n);
        line.swath_start = n == 0;
        line.swath_end = n + 1 == swath.lines;
        std::copy_n(swath.scan_line(n), kSwathColumns, line.scan.begin());
        std::copy_n(swath.reference_line(n), kSwathColumns, line.reference.begin());
        pipeline.push_line(line);
        collect();
    }

    line.blank = true;
    line.inspected = false;
    line.swath_start = line.swath_end = false;
    line.scan.fill(0);
    line.reference.fill(0);
    for (int k = 0; k < pipeline.drain_lines(); ++k) {
        pipeline.push_line(line);
        collect();
    }
    return records;
}

// Exactly one record over the defect, over its stripes and covering its box.
bool one_record(const Defect& defect, const std::vector<DecodedRecord>& records)
{
    const DecodedRecord* found = nullptr;
    int count = 0;
    for (const DecodedRecord& record : records)
        if (record.box().overlaps(defect.box)) {
            found = &record;
            ++count;
        }
    if (count != 1)
        return false;
    const Box cover = found->box();
    return found->stripes == stripes_of(defect.box) && cover.left <= defect.box.left &&
           cover.top <= defect.box.top && cover.right >= defect.box.right && cover.bottom >= defect.box.bottom;
}

// Union events of the blob labeler over the stroke pixels in one stripe.
std::vector<UnionEvent> unions(const Points& points, int stripe)
{
    LabelerSetup setup;
    setup.first_column = kHalo;
    setup.last_column = kHalo + kStripeCore - 1;
    Labeler labeler(setup);

    int top = points[0].second, bottom = points[0].second;
    for (const auto& point : points) {
        top = std::min(top, point.second);
        bottom = std::max(bottom, point.second);
    }

    const std::array<LabelStatistics, kStripeColumns> contribution{};
    std::vector<UnionEvent> events;
    for (int y = top; y <= bottom + 2; ++y) {
        std::array<uint8_t, kStripeColumns> pixels{};
        for (const auto& point : points) {
            const int column = point.first - stripe * kStripeCore + kHalo;
            if (point.second == y && column >= kHalo && column < kHalo + kStripeCore)
                pixels[size_t(column)] = 1;
        }
        const LabelerLine& out = labeler.line(uint32_t(y), pixels, contribution);
        events.insert(events.end(), out.unions.begin(), out.unions.end());
    }
    return events;
}

// First line on which the two boundary columns hold pixels that touch.
int contact_line(const Points& points, int boundary)
{
    int contact = -1;
    for (const auto& left : points)
        for (const auto& right : points)
            if (left.first == boundary - 1 && right.first == boundary && std::abs(left.second - right.second) <= 1) {
                const int line = std::max(left.second, right.second);
                if (contact < 0 || line < contact)
                    contact = line;
            }
    return contact;
}

// ============================================================================
// Tests
// ============================================================================
void defaults_unchanged()
{
    check::context("stroke settings at zero");
    const std::string text = file_text(kShortCase);
    CHECK(!text.empty());
    Swath plain = generate(text);
    Swath zero = generate(text + "\nboundary_defects = 0\nspanning_defects = 0\njoining_defects = 0\n"
                                 "join_depth = 6 16\nboundary_contrast = 185 195\n");
    CHECK(plain.scan == zero.scan);
    CHECK(plain.reference == zero.reference);
    CHECK_EQ(plain.defects.size(), zero.defects.size());
    for (const Defect& defect : plain.defects)
        CHECK(defect.points.empty());

    // one U shape changes the swath
    Swath one = generate(text + "\nboundary_defects = 1\n");
    CHECK(one.scan != plain.scan);
    CHECK_EQ(of_kind(one, DefectKind::u_shape).size(), 1u);
}

void placement(const Swath& swath, const SwathParams& params)
{
    check::context("stroke defects of top_stitch.cfg");
    CHECK(swath.shortfalls.empty());
    const auto shapes = of_kind(swath, DefectKind::u_shape);
    const auto spans = of_kind(swath, DefectKind::span);
    const auto joins = of_kind(swath, DefectKind::join);
    CHECK_EQ(shapes.size(), 6u);
    CHECK_EQ(spans.size(), 3u);
    CHECK_EQ(joins.size(), 6u);

    // paths are 8-connected, one pixel each, inside the box, and bright
    for (const auto* list : {&shapes, &spans, &joins})
        for (const Defect& defect : *list) {
            const Points& points = defect.points;
            bool connected = true, inside = true;
            for (size_t i = 1; i < points.size(); ++i)
                connected = connected && std::max(std::abs(points[i].first - points[i - 1].first),
                                                  std::abs(points[i].second - points[i - 1].second)) == 1;
            for (const auto& point : points)
                inside = inside && point.first >= defect.box.left && point.first <= defect.box.right &&
                         point.second >= defect.box.top && point.second <= defect.box.bottom;
            CHECK(connected);
            CHECK(inside);
            const std::set<std::pair<int, int>> distinct(points.begin(), points.end());
            CHECK_EQ(distinct.size(), points.size());
            CHECK_EQ(defect.pixels, int(points.size()));
            CHECK(defect.contrast >= params.boundary_contrast.low && defect.contrast <= params.boundary_contrast.high);
            CHECK(!defect.near_small);
        }

    // U shapes at 512, 1024 and 1536, in the left stripe and then the right
    for (size_t i = 0; i < shapes.size(); ++i) {
        const int boundary = kStripeCore * (1 + int(i % 3));
        CHECK_EQ(boundaries_crossed(shapes[i].box), 1);
        CHECK(shapes[i].box.left < boundary && shapes[i].box.right >= boundary);
        const int beside = i / 3 == 0 ? boundary - shapes[i].box.left : shapes[i].box.right - boundary;
        CHECK(beside >= 7);
    }

    std::set<int> crossed;
    for (const Defect& defect : spans) {
        CHECK_EQ(defect.box.height(), 1);
        crossed.insert(boundaries_crossed(defect.box));
    }
    CHECK(crossed == std::set<int>({1, 2, 3}));

    for (size_t i = 0; i < joins.size(); ++i) {
        const int boundary = kStripeCore * (1 + int(i % 3));
        const int contact = contact_line(joins[i].points, boundary);
        CHECK(contact - joins[i].box.top >= params.join_depth.low);
        CHECK(contact - joins[i].box.top <= params.join_depth.high + 2);
    }
}

// In the stripe that holds the U, the arm on the boundary column carries the
// edge flag and is the one absorbed, as in finding R5.
void absorbed_arm(const Swath& swath)
{
    check::context("U shapes, boundary arm absorbed");
    const auto shapes = of_kind(swath, DefectKind::u_shape);
    for (size_t i = 0; i < shapes.size(); ++i) {
        const int boundary = kStripeCore * (1 + int(i % 3));
        const int stripe = boundary / kStripeCore - (i / 3 == 0 ? 1 : 0);
        const auto events = unions(shapes[i].points, stripe);
        CHECK_EQ(events.size(), 1u);
        CHECK(!events.empty() && events[0].edge);
    }

    // The same check fails on a left-stripe U mirrored into the next stripe,
    // whose inner arm is absorbed instead.
    check::context("mirrored U, inner arm absorbed");
    CHECK(!shapes.empty());
    if (!shapes.empty()) {
        Points mirrored = shapes[0].points;
        for (auto& point : mirrored)
            point.first = 2 * kStripeCore - 1 - point.first;
        const auto events = unions(mirrored, 1);
        CHECK_EQ(events.size(), 1u);
        CHECK(!events.empty() && !events[0].edge);
    }
}

void one_record_each(const Swath& swath)
{
    check::context("one record per stroke defect");
    const auto records = defect_records(swath);
    int strokes = 0;
    for (const Defect& defect : swath.defects)
        if (!defect.points.empty()) {
            ++strokes;
            CHECK(one_record(defect, records));
        }
    CHECK_EQ(strokes, 15);

    // the check fails on a doubled record and on a changed stripe field
    check::context("one record per stroke defect, bad inputs");
    const Defect* first = nullptr;
    for (const Defect& defect : swath.defects)
        if (!defect.points.empty() && !first)
            first = &defect;
    CHECK(first != nullptr);
    if (first) {
        auto doubled = records;
        auto changed = records;
        for (size_t i = 0; i < records.size(); ++i)
            if (records[i].box().overlaps(first->box)) {
                doubled.push_back(records[i]);
                changed[i].stripes ^= 0x01;
            }
        CHECK(!one_record(*first, doubled));
        CHECK(!one_record(*first, changed));
    }
}

void repeatable(const SwathParams& params, const Swath& swath)
{
    check::context("stroke defects from the seed");
    Swath again = generate_swath(params);
    CHECK(again.scan == swath.scan);
    CHECK_EQ(again.defects.size(), swath.defects.size());
    bool same = again.defects.size() == swath.defects.size();
    for (size_t i = 0; same && i < swath.defects.size(); ++i)
        same = again.defects[i].points == swath.defects[i].points;
    CHECK(same);

    SwathParams reseeded = params;
    reseeded.seed += 1;
    Swath other = generate_swath(reseeded);
    bool moved = false;
    for (size_t i = 0; i < std::min(other.defects.size(), swath.defects.size()); ++i)
        moved = moved || other.defects[i].points != swath.defects[i].points;
    CHECK(moved);
}

}  // namespace

int main()
{
    defaults_unchanged();

    const std::string text = file_text(kStitchCase);
    CHECK(!text.empty());
    const SwathParams params = swath_params(CaseFile::parse(text, kStitchCase));
    const Swath swath = generate_swath(params);
    placement(swath, params);
    absorbed_arm(swath);
    one_record_each(swath);
    repeatable(params, swath);

    return check::summary("test_swath");
}
