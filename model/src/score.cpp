// ============================================================================
// score.cpp  record decoding and acceptance scoring
// ============================================================================
#include "fdf/score.h"

#include <cstdio>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace fdf {

// ============================================================================
// Records
// ============================================================================
namespace {

uint16_t get16(const Record& record, int at)
{
    return uint16_t(record.bytes[size_t(at)] << 8 | record.bytes[size_t(at + 1)]);
}

uint32_t get32(const Record& record, int at)
{
    return uint32_t(get16(record, at)) << 16 | get16(record, at + 2);
}

}  // namespace

Box DecodedRecord::box() const
{
    return {left, int(top), right, int(top + (height ? height : 1) - 1)};
}

DecodedRecord decode_record(const Record& record)
{
    DecodedRecord d;
    d.type = record.bytes[0];
    d.flags = record.bytes[1];
    d.sequence = get32(record, 4);
    d.swath = get16(record, 8);
    if (d.type == kUninspectedRecord) {
        d.first = get32(record, 12);
        d.last = get32(record, 16);
        return d;
    }
    d.class_code = record.bytes[2];
    d.stripes = record.bytes[3];
    d.peak = get16(record, 10);
    d.peak_line = get32(record, 12);
    d.peak_column = get16(record, 16);
    d.left = get16(record, 18);
    d.right = get16(record, 20);
    d.height = get16(record, 22);
    d.top = get32(record, 24);
    d.area = get32(record, 28);
    return d;
}

std::string record_hex(const Record& record)
{
    static const char digits[] = "0123456789abcdef";
    std::string text;
    for (uint8_t byte : record.bytes) {
        text += digits[byte >> 4];
        text += digits[byte & 15];
    }
    return text;
}

bool record_from_hex(const std::string& text, Record& record)
{
    if (text.size() != 2 * kRecordBytes)
        return false;
    for (int i = 0; i < kRecordBytes; ++i) {
        int value = 0;
        for (int k = 0; k < 2; ++k) {
            char c = text[size_t(2 * i + k)];
            int nibble = c >= '0' && c <= '9' ? c - '0'
                       : c >= 'a' && c <= 'f' ? c - 'a' + 10
                       : c >= 'A' && c <= 'F' ? c - 'A' + 10
                       : -1;
            if (nibble < 0)
                return false;
            value = value * 16 + nibble;
        }
        record.bytes[size_t(i)] = uint8_t(value);
    }
    return true;
}

std::vector<GapRange> read_reported_gaps(const std::string& path)
{
    std::ifstream in(path);
    if (!in)
        throw std::runtime_error("cannot open " + path);
    std::vector<GapRange> ranges;
    std::string line;
    for (int number = 1; std::getline(in, line); ++number) {
        std::istringstream words(line.substr(0, line.find('#')));
        std::string word;
        if (!(words >> word))
            continue;
        Record record;
        if (!record_from_hex(word, record) || (words >> word))
            throw std::runtime_error(path + ":" + std::to_string(number) + ": not a 32-byte record in hex");
        DecodedRecord decoded = decode_record(record);
        if (decoded.type != kUninspectedRecord)
            continue;
        if (decoded.last < decoded.first)
            throw std::runtime_error(path + ":" + std::to_string(number) + ": range ends before it starts");
        ranges.push_back({decoded.first, decoded.last, decoded.flags, decoded.swath});
    }
    return ranges;
}

// ============================================================================
// Scoring
// ============================================================================
namespace {

bool uninspected_rows(const std::vector<LineFate>& lines, const Box& box)
{
    for (int y = std::max(0, box.top); y <= box.bottom && y < int(lines.size()); ++y)
        if (!lines[size_t(y)].inspected)
            return true;
    return false;
}

std::string box_text(const Box& box)
{
    std::ostringstream text;
    text << "columns " << box.left << "-" << box.right << " lines " << box.top << "-" << box.bottom;
    return text.str();
}

std::string decision_text(const BlobDecision& decision)
{
    std::ostringstream text;
    text << (decision.kept ? "kept" : "rejected") << " blob at line " << decision.top << " column " << decision.left
         << ", area " << decision.area << ", peak " << decision.peak << ", threshold " << decision.threshold
         << ", class " << int(decision.class_code) << ", flags 0x" << std::hex << int(decision.flags) << std::dec;
    return text.str();
}

Box decision_box(const BlobDecision& decision)
{
    return {decision.left, int(decision.top), decision.right, int(decision.bottom)};
}

// What the pipeline did with the blobs over an item.
std::string blobs_over(const Box& box, const std::vector<BlobDecision>& decisions)
{
    std::string text;
    for (const BlobDecision& decision : decisions)
        if (decision_box(decision).overlaps(box))
            text += "\n      " + decision_text(decision);
    return text.empty() ? "\n      no candidate blob" : text;
}

}  // namespace

Score score_swath(const Swath& swath, const std::vector<LineFate>& lines, const std::vector<Record>& records,
                  const std::vector<BlobDecision>& decisions)
{
    Score score;
    std::vector<Box> kept;
    for (const Record& record : records) {
        DecodedRecord decoded = decode_record(record);
        if (decoded.type == kDefectRecord) {
            kept.push_back(decoded.box());
            ++score.defect_records;
        } else if (decoded.type == kUninspectedRecord) {
            ++score.range_records;
        }
    }
    auto covered = [&](const Box& box) {
        for (const Box& record : kept)
            if (record.overlaps(box))
                return true;
        return false;
    };

    // defects
    for (const Defect& defect : swath.defects) {
        if (uninspected_rows(lines, defect.box)) {
            ++score.not_inspected;
            continue;
        }
        bool survived = covered(defect.box);
        bool large = defect.pixels >= kScoredPixels;
        Figure& figure = large ? score.defects : score.small_defects;
        ++figure.total;
        figure.good += survived;
        if (large && defect.near_small) {
            ++score.near_defects.total;
            score.near_defects.good += survived;
        }
        if (large && !survived) {
            std::ostringstream text;
            text << "missed defect " << defect.id << ": " << kind_name(defect.kind) << ", " << defect.pixels
                 << " pixels, contrast " << defect.contrast << ", " << box_text(defect.box)
                 << (defect.near_small ? ", near a small feature" : "") << blobs_over(defect.box, decisions);
            score.misses.push_back(text.str());
        }
    }

    // residuals
    for (const Residual& residual : swath.residuals) {
        if (uninspected_rows(lines, residual.box)) {
            ++score.not_inspected;
            continue;
        }
        bool rejected = !covered(residual.box);
        Figure* figures[2] = {nullptr, nullptr};
        if (residual.kind == FeatureKind::bar) {
            figures[0] = &score.bar_residuals;
            figures[1] = residual.crossing ? &score.crossing_residuals : &score.inner_residuals;
        } else {
            figures[0] = residual.kind == FeatureKind::serif ? &score.serif_residuals : &score.jog_residuals;
        }
        for (Figure* figure : figures)
            if (figure) {
                ++figure->total;
                figure->good += rejected;
            }
        if (residual.kind == FeatureKind::bar && !rejected) {
            std::ostringstream text;
            text << "kept bar residual " << residual.id << ": bar " << residual.feature
                 << (residual.crossing ? " (crosses a stripe boundary)" : "") << ", amplitude " << residual.amplitude
                 << ", " << box_text(residual.box) << blobs_over(residual.box, decisions);
            score.misses.push_back(text.str());
        }
    }

    // defect records over no planted item
    for (const Box& record : kept) {
        bool matched = false;
        for (const Defect& defect : swath.defects)
            matched |= record.overlaps(defect.box);
        for (const Residual& residual : swath.residuals)
            matched |= record.overlaps(residual.box);
        score.unmatched_records += !matched;
    }
    return score;
}

bool meets_targets(const Score& score)
{
    return score.defects.meets(kDefectTarget) && score.bar_residuals.meets(kResidualTarget) &&
           score.crossing_residuals.meets(kResidualTarget);
}

void print_score(std::ostream& out, const Score& score)
{
    auto row = [&](const char* name, const Figure& figure, double target) {
        char text[160];
        if (target > 0)
            std::snprintf(text, sizeof text, "%-40s %7d %7d %7.1f %%  %5.1f %%  %s\n", name, figure.total, figure.good,
                          figure.percent(), target, figure.meets(target) ? "met" : "NOT MET");
        else
            std::snprintf(text, sizeof text, "%-40s %7d %7d %7.1f %%\n", name, figure.total, figure.good,
                          figure.percent());
        out << text;
    };

    char head[160];
    std::snprintf(head, sizeof head, "%-40s %7s %7s %9s  %7s\n", "figure", "items", "good", "percent", "target");
    out << head;
    row("planted defects of 3+ pixels kept", score.defects, kDefectTarget);
    row("bar-edge residuals rejected", score.bar_residuals, kResidualTarget);
    row("  bars crossing a stripe boundary", score.crossing_residuals, kResidualTarget);
    row("  bars within one stripe", score.inner_residuals, 0);
    row("defects of 3+ pixels near small features", score.near_defects, 0);
    row("defects of 1 or 2 pixels kept", score.small_defects, 0);
    row("serif residuals rejected", score.serif_residuals, 0);
    row("jog residuals rejected", score.jog_residuals, 0);
    out << "defect records " << score.defect_records << ", uninspected range records " << score.range_records
        << ", defect records over no planted item " << score.unmatched_records << ", items on uninspected lines "
        << score.not_inspected << "\n";
    out << "misses " << score.misses.size() << "\n";
    for (const std::string& miss : score.misses)
        out << "  " << miss << "\n";
}

}  // namespace fdf
