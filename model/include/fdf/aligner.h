// ============================================================================
// aligner.h  receive side and line aligner in line time
// ============================================================================
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "fdf/link.h"

namespace fdf {

// ----------------------------------------------------------------------------
// Constants
// ----------------------------------------------------------------------------
constexpr int kLineStoreLines = 11;
constexpr int kMaximumLead    = 8;
constexpr int kSilentPeriods  = 4;
constexpr int kPushLimit      = 64;
constexpr int kRelockLimit    = 256;

// uninspected cause bits, record type 0x02
constexpr uint8_t kCauseScan      = 0x01;
constexpr uint8_t kCauseReference = 0x02;
constexpr uint8_t kCauseNoSlot    = 0x04;
constexpr uint8_t kCauseLead      = 0x08;
constexpr uint8_t kCauseQueue     = 0x10;
constexpr uint8_t kCauseReset     = 0x20;
constexpr uint8_t kCauseRetrain   = 0x40;

// ----------------------------------------------------------------------------
// Line numbers
// ----------------------------------------------------------------------------
// The 16-bit header line is taken as the 32-bit line nearest to the last
// one accepted on that stream, within -32,768 to +32,767.
uint32_t extend_line(uint32_t last, uint16_t header_line);

// ----------------------------------------------------------------------------
// Line fates
// ----------------------------------------------------------------------------
enum class LineSlot : uint8_t {
    row,        // a slot of its own, blank when uninspected
    pushed,     // a blank slot pushed while both links were silent
    skipped,    // the rest of a gap, in no slot
};

struct LineFate {
    bool     inspected          = true;
    uint8_t  cause              = 0;
    bool     put_out            = true;    // false: never reached the stripes or the range port
    LineSlot slot               = LineSlot::row;
    bool     relock             = false;   // fate rests on a predicted relock time
    bool     scan_received      = true;    // written to the ring
    bool     reference_received = true;
};

struct GapRange {
    uint32_t first = 0;
    uint32_t last  = 0;
    uint8_t  cause = 0;
    uint16_t swath = 0;        // read from a range record, 0 in a prediction
};

// A loss that retrains a link: a lane lost for two lines or more, two failed
// lines in a row, or a stopped lane clock.
struct LossEvent {
    int      link     = kScanLink;
    uint32_t first    = 0;       // first lost line
    uint32_t last     = 0;       // last faulted line, the lane returns after it
    uint32_t relocked = 0;       // first line delivered again, predicted
};

// A range as the aligner's range holder offers it. Its lines
// that no row slot carries leave ahead of the slot of line 'ahead_of'.
constexpr uint32_t kAfterSwath = UINT32_MAX;

struct PortRange {
    uint32_t first    = 0;
    uint32_t last     = 0;
    uint8_t  cause    = 0;
    uint32_t ahead_of = kAfterSwath;
};

// The link of a loss delivers again from line 'delivered' in place of the
// sweep timing. The loss is named by its link and last faulted line.
struct RelockLine {
    int      link      = kScanLink;
    uint32_t last      = 0;
    uint32_t delivered = 0;
};

struct AlignerSettings {
    // 0: relock from the sweep timing. Otherwise the link delivers again
    // relock_lines + 1 lines after the last faulted line.
    int relock_lines = 0;
    std::vector<RelockLine> relocks;

    // First line that each link delivers after power-on. Line 0 is the frame
    // of word alignment at 1, and is framed with its start flag at 0.
    std::array<uint32_t, 2> power_on_first = {1, 1};
};

struct Alignment {
    std::vector<LineFate>    lines;
    uint16_t                 swath = 0;    // 1 when the first head held line 0 and its start flag
    std::vector<PortRange>   port_ranges;
    std::vector<LossEvent>   losses;
    std::vector<std::string> warnings;     // timing-dependent decisions
};

Alignment align_lines(const LinkPlan& scan, const LinkPlan& reference, const AlignerSettings& settings);

// Consecutive uninspected lines with the same cause form one range. Lines
// that were never put out are left out.
std::vector<GapRange> gap_ranges(const std::vector<LineFate>& lines);

// Runs of consecutive lines of each port range that no row slot carries,
// in the order in which they reach the host.
struct DirectRange {
    GapRange range;
    uint32_t ahead_of = kAfterSwath;
};

std::vector<DirectRange> direct_ranges(const Alignment& alignment);

// Lines lost to a reset of the pixel domain alone, up to the line before
// the first one that reaches the aligner again.
GapRange pix_reset_range(uint32_t oldest_open_line, uint32_t first_new_line);

// ----------------------------------------------------------------------------
// Ranges reported by the design after a forced link loss
// ----------------------------------------------------------------------------
// Returns one line of text per violation, none when the ranges pass.
std::vector<std::string> check_reported_gaps(const Alignment& alignment, const std::vector<GapRange>& reported);

// Lines around each loss take the reported fate instead of the predicted one.
// Every line of those windows is then taken as a row.
void apply_reported_gaps(Alignment& alignment, const std::vector<GapRange>& reported);

// Runs the aligner again with the relock of each loss moved to the line
// that gives the reported fates, so that pushed and skipped lines and the
// port ranges follow them. False, with the alignment unchanged, when no
// relock line gives every reported fate.
bool align_to_reported(Alignment& alignment, const std::vector<GapRange>& reported, const LinkPlan& scan,
                       const LinkPlan& reference, const AlignerSettings& settings);

// ----------------------------------------------------------------------------
// Power-on fate reported by the design
// ----------------------------------------------------------------------------
// Each link either loses line 0 to word alignment or frames it. The first
// setting whose lines up to the first inspected line, and swath, equal the
// reported ones is stored in 'settings' and the alignment is run again with
// it. Returns one line of text per violation, with the alignment unchanged.
std::vector<std::string> align_to_power_on(Alignment& alignment, const std::vector<GapRange>& reported,
                                           const LinkPlan& scan, const LinkPlan& reference,
                                           AlignerSettings& settings);

// "link A frames line 0, link B loses it to word alignment" and the like
std::string power_on_text(const AlignerSettings& settings);

}  // namespace fdf
