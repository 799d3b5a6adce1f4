// ============================================================================
// types.h  shared types of the etna-fdf reference model
// ============================================================================
#pragma once

#include <array>
#include <cstdint>
#include <vector>

namespace fdf {

// ----------------------------------------------------------------------------
// Geometry
// ----------------------------------------------------------------------------
constexpr int kSwathColumns  = 2048;
constexpr int kStripes       = 4;
constexpr int kStripeCore    = 512;
constexpr int kHalo          = 16;
constexpr int kStripeColumns = kStripeCore + 2 * kHalo;   // 544
constexpr int kRecordBytes   = 32;
constexpr int kClipSize      = 64;

// ----------------------------------------------------------------------------
// Register values that affect records
// ----------------------------------------------------------------------------
// Defaults are the register reset values.
struct Config {
    std::array<int8_t, 25> filter_weight{
        -2, -2, -2, -2, -2,
        -2,  1,  1,  1, -2,
        -2,  1,  4,  1, -2,
        -2,  1,  1,  1, -2,
        -2, -2, -2, -2, -2};                  // row major, row 0 oldest
    uint8_t  filter_shift        = 0;
    uint16_t candidate_threshold = 40;

    uint8_t  reference_threshold = 125;       // B = reference >= threshold
    uint8_t  margin              = 4;         // 0 to 12
    uint8_t  class_deadline      = 32;        // lines, 1 to 32

    // feature classes
    uint8_t  bar_width    = 4;                // widest assist bar
    uint8_t  bar_length   = 8;                // shortest assist bar
    uint8_t  serif_area   = 24;
    uint8_t  serif_extent = 6;
    uint16_t large_area   = 4095;
    uint8_t  large_extent = 16;

    // blob peak thresholds
    uint16_t threshold_base   = 52;
    uint16_t threshold_bar    = 200;
    uint16_t threshold_serif  = 200;
    uint16_t threshold_jog    = 200;
    uint16_t threshold_main   = 52;
    uint16_t threshold_lowest = 52;

    uint16_t clip_rate  = 0x22F3;             // tokens per line, 1/65,536
    uint16_t clip_depth = 16;
    bool     inspect    = true;
    bool     clips      = true;
};

// ----------------------------------------------------------------------------
// One line as the aligner hands it to the stripes
// ----------------------------------------------------------------------------
// Uninspected lines that no row slot carries (pushed lines and the rest of a
// gap) reach the host from the aligner's ranges, not from the record builder.
struct UninspectedRange {
    uint16_t swath = 0;
    uint32_t first = 0;
    uint32_t last  = 0;
    uint8_t  cause = 0;
};

struct AlignedLine {
    uint16_t swath       = 0;
    uint32_t line        = 0;       // 32-bit swath line
    bool     swath_start = false;
    bool     swath_end   = false;
    bool     inspected   = true;    // false: difference and reference forced to zero
    uint8_t  cause       = 0;       // uninspected cause bits, record type 0x02
    bool     blank       = false;   // pushed by the aligner while both links are silent
    std::vector<UninspectedRange> direct_ranges;   // sent ahead of this slot's records
    std::array<uint8_t, kSwathColumns> scan{};
    std::array<uint8_t, kSwathColumns> reference{};
};

// ----------------------------------------------------------------------------
// Outputs
// ----------------------------------------------------------------------------
struct Record {
    std::array<uint8_t, kRecordBytes> bytes{};
};

struct ClipRequest {
    uint32_t sequence = 0;          // record sequence number
    uint16_t swath    = 0;
    uint32_t top      = 0;          // swath line of clip row 0
    uint16_t left     = 0;          // multiple of 4, clamped to the swath
};

}  // namespace fdf
