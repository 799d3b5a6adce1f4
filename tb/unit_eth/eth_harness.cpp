// ============================================================================
// eth_harness.cpp  host port unit testbench through RGMII and pix ports
// ============================================================================
#include <algorithm>
#include <array>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <optional>
#include <random>
#include <string>
#include <vector>

#include "Veth_unit_top.h"
#include "verilated.h"

namespace {

using Bytes = std::vector<uint8_t>;

// ============================================================================
// Constants
// ============================================================================
constexpr uint64_t kCardMac     = 0x0245544E4100ull;
constexpr uint32_t kCardIp      = 0xC0A80A02u;
constexpr uint16_t kCardPort    = 17988;
constexpr int      kPhyReset    = 64;          // PHY_RESET_CYCLES of the wrapper
constexpr int      kLinePeriod  = 640;         // pix cycles
constexpr int      kClipWords   = 260;
constexpr int      kReportLimit = 15;

// pix cycles for a close of eth_tx to reach the record queue, and the
// longest hold of a record while eth_tx runs (about three full frames)
constexpr int      kClosedSeen  = 16;
constexpr int      kHoldLimit   = 2400;

struct Host {
    uint64_t mac;
    uint32_t ip;
    uint16_t port;
};

const Host kHostA{0x020000000001ull, 0xC0A80A01u, 50000};
const Host kHostB{0x02000000B0B0ull, 0xC0A80A33u, 40001};
const Host kHostC{0x02000000C0C0ull, 0xC0A80A44u, 1234};

// ============================================================================
// Checksums
// ============================================================================
uint32_t crc32(const uint8_t* data, size_t length)
{
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t n = 0; n < length; ++n) {
        crc ^= data[n];
        for (int bit = 0; bit < 8; ++bit)
            crc = (crc >> 1) ^ (crc & 1 ? 0xEDB88320u : 0u);
    }
    return ~crc;
}

uint16_t ip_checksum(const uint8_t* header)
{
    uint32_t sum = 0;
    for (int n = 0; n < 20; n += 2)
        sum += uint32_t(header[n]) << 8 | header[n + 1];
    while (sum >> 16)
        sum = (sum & 0xFFFF) + (sum >> 16);
    return uint16_t(~sum);
}

void put(Bytes& out, uint64_t value, int bytes)
{
    for (int n = bytes - 1; n >= 0; --n)
        out.push_back(uint8_t(value >> (8 * n)));
}

uint64_t get(const Bytes& in, size_t at, int bytes)
{
    uint64_t value = 0;
    for (int n = 0; n < bytes; ++n)
        value = value << 8 | (at + size_t(n) < in.size() ? in[at + size_t(n)] : 0);
    return value;
}

// ============================================================================
// Register map of the interface specification
// ============================================================================
enum class Kind { fixed, plain, buffered, counter, status, swath, control };

struct RegisterSpec {
    Kind     kind;
    uint32_t mask;
    uint32_t reset;
};

std::map<uint16_t, RegisterSpec> register_map()
{
    std::map<uint16_t, RegisterSpec> map;
    map[0x000] = {Kind::fixed, 0xFFFFFFFFu, 0x46444631u};
    map[0x001] = {Kind::fixed, 0xFFFFFFFFu, 0x00010000u};
    map[0x002] = {Kind::control, 0x3u, 0x3u};
    map[0x003] = {Kind::status, 0x3Fu, 0};
    map[0x004] = {Kind::swath, 0xFFFF0000u, 0};
    map[0x010] = {Kind::plain, 0xFFFFu, 0x0245u};
    map[0x011] = {Kind::plain, 0xFFFFFFFFu, 0x544E4100u};
    map[0x012] = {Kind::plain, 0xFFFFFFFFu, 0xC0A80A02u};

    const std::array<int8_t, 25> kernel{-2, -2, -2, -2, -2, -2, 1, 1, 1, -2, -2, 1, 4,
                                        1,  -2, -2, 1,  1,  1, -2, -2, -2, -2, -2, -2};
    for (int k = 0; k < 25; ++k)
        map[uint16_t(0x100 + k)] = {Kind::buffered, 0xFFu, uint8_t(kernel[size_t(k)])};
    map[0x119] = {Kind::buffered, 0xFu, 0};
    map[0x11A] = {Kind::buffered, 0x3FFu, 40};

    const std::array<std::pair<uint32_t, uint32_t>, 9> features{{
        {0xFF, 125}, {0xF, 4}, {0x3F, 32}, {0xF, 4}, {0xFF, 8}, {0xFF, 24}, {0x3F, 6}, {0xFFF, 4095}, {0xFF, 16}}};
    for (int k = 0; k < 9; ++k)
        map[uint16_t(0x120 + k)] = {Kind::buffered, features[size_t(k)].first, features[size_t(k)].second};
    const std::array<uint32_t, 6> thresholds{52, 200, 200, 200, 52, 52};
    for (int k = 0; k < 6; ++k)
        map[uint16_t(0x130 + k)] = {Kind::buffered, 0x3FFu, thresholds[size_t(k)]};

    map[0x150] = {Kind::buffered, 0xFFFFu, 0x22F3u};
    map[0x151] = {Kind::buffered, 0x3Fu, 16};

    for (int k = 0x200; k <= 0x20A; ++k)
        map[uint16_t(k)] = {Kind::counter, 0xFFFFFFFFu, 0};
    for (int k = 0x210; k <= 0x217; ++k)
        map[uint16_t(k)] = {Kind::counter, 0xFFFFFFFFu, 0};
    for (int k = 0x220; k <= 0x22D; ++k)
        map[uint16_t(k)] = {Kind::counter, 0xFFFFFFFFu, 0};
    return map;
}

// index k of config_live for a double-buffered address
int live_index(uint16_t address)
{
    if (address >= 0x100 && address <= 0x11A)
        return address - 0x100;
    if (address >= 0x120 && address <= 0x13F)
        return 27 + (address - 0x120);
    if (address == 0x150)
        return 59;
    if (address == 0x151)
        return 60;
    return -1;
}

// ============================================================================
// Items offered at the pix and mem ports
// ============================================================================
struct RecordItem {
    std::array<uint8_t, 32> bytes{};
    uint32_t line = 0;
    int      gap  = 0;       // idle pix cycles before it is offered
};

struct RangeItem {
    uint16_t swath = 0;
    uint32_t first = 0;
    uint32_t last  = 0;
    uint8_t  cause = 0;
    int      gap   = 0;
};

struct ClipItem {
    std::vector<uint32_t> words;
    int gap = 0;
};

struct Interval {
    uint64_t first = 0;      // swath << 32 | line
    uint64_t last  = 0;
};

struct WireRecord {
    uint32_t sequence = 0;
    std::array<uint8_t, 32> bytes{};
    uint64_t frame_start = 0;
};

struct AcceptedRecord {
    std::array<uint8_t, 32> bytes{};
    Interval extent;
    uint64_t pix_cycle = 0;
    uint64_t time = 0;
};

struct DroppedRecord {
    Interval extent;
    uint64_t pix_cycle = 0;
    uint8_t  type = 0;
};

struct TakenRange {
    Interval extent;
    uint8_t  cause = 0;
};

struct ExpectedResponse {
    uint32_t sequence = 0;
    Bytes    frame;                 // without FCS, padded
    std::vector<bool> care;
    bool     may_drop = false;
    bool     must_drop = false;
    std::string what;
};

struct TxFrame {
    Bytes    bytes;                 // after the SFD, FCS included
    int      preamble = 0;
    bool     sfd = false;
    uint64_t start = 0;
    bool     in_reset = false;      // eth_tx reset seen while it was sent
};

struct Entry {
    uint16_t address = 0;
    uint32_t data = 0;
};

struct RequestShape {
    int      count = -1;            // count byte, default the number of entries
    int      udp_adjust = 0;        // added to the UDP length
    int      ip_adjust = 0;         // added to the IPv4 total length only
    bool     bad_checksum = false;
    uint8_t  version_ihl = 0x45;
    uint16_t fragment = 0x4000;
    uint64_t destination_mac = 0;   // 0: the card's
    uint32_t destination_ip = 0;
    uint16_t destination_port = kCardPort;
    uint8_t  protocol = 17;
};

Interval record_extent(const std::array<uint8_t, 32>& record, uint32_t line)
{
    const uint64_t swath  = uint64_t(record[8]) << 8 | record[9];
    const uint32_t height = uint32_t(record[22]) << 8 | record[23];
    const uint32_t top =
        uint32_t(record[24]) << 24 | uint32_t(record[25]) << 16 | uint32_t(record[26]) << 8 | record[27];
    const uint32_t bottom = height == 0xFFFF ? line : height == 0 ? top : top + height - 1;
    return {swath << 32 | top, swath << 32 | bottom};
}

// ============================================================================
// Bench
// ============================================================================
class Bench {
public:
    explicit Bench(const std::string& name, uint64_t seed) : name_(name), random_(seed)
    {
        context_ = std::make_unique<VerilatedContext>();
        dut_ = std::make_unique<Veth_unit_top>(context_.get());
        map_ = register_map();
        for (const auto& [address, spec] : map_) {
            if (spec.kind == Kind::buffered)
                shadow_[address] = live_[address] = spec.reset;
            if (spec.kind == Kind::plain)
                plain_[address] = spec.reset;
        }

        // half periods and first edges in ps, RXC 250 ppm slow
        clocks_[kTx]  = {4000, 4000};
        clocks_[kTxc] = {4000, 6000};
        clocks_[kRx]  = {4001, 1300};
        clocks_[kPix] = {6667, 500};
        clocks_[kMem] = {4000, 3100};

        dut_->eth_tx_rst = dut_->eth_rx_rst = dut_->pix_rst = dut_->mem_rst = 1;
        dut_->por_pix_rst = 1;
        dut_->eth_tx_quiesce_req = dut_->eth_rx_quiesce_req = dut_->pix_quiesce_req = dut_->mem_quiesce_req = 1;
        dut_->status = 0x5;
        dut_->swath_number = 0x0003;
        dut_->eval();
    }

    ~Bench() { dut_->final(); }

    int errors() const { return errors_; }
    int checks() const { return checks_; }

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------
    void report(const char* format, va_list args)
    {
        if (errors_ < kReportLimit) {
            std::printf("  %s %.3f us: ", name_.c_str(), double(now_) / 1e6);
            std::vprintf(format, args);
            std::printf("\n");
        }
        ++errors_;
    }

    void fail(const char* format, ...)
    {
        va_list args;
        va_start(args, format);
        report(format, args);
        va_end(args);
    }

    void check(bool condition, const char* format, ...)
    {
        ++checks_;
        if (condition)
            return;
        va_list args;
        va_start(args, format);
        report(format, args);
        va_end(args);
    }

    // ========================================================================
    // Clocks and scheduling
    // ========================================================================
    enum { kTx, kTxc, kRx, kPix, kMem, kClocks };

    struct Clock {
        uint64_t half = 0;
        uint64_t next = 0;
        bool     level = false;
        uint64_t cycles = 0;
    };

    void set_clock(int index, bool level)
    {
        switch (index) {
        case kTx:  dut_->eth_tx_clk = level; break;
        case kTxc: dut_->eth_txc_clk = level; break;
        case kRx:  dut_->eth_rx_clk = level; break;
        case kPix: dut_->pix_clk = level; break;
        default:   dut_->mem_clk = level; break;
        }
    }

    void step()
    {
        uint64_t t = UINT64_MAX;
        for (const Clock& clock : clocks_)
            t = std::min(t, clock.next);
        now_ = t;

        bool rise[kClocks]{}, fall[kClocks]{};
        for (int k = 0; k < kClocks; ++k)
            if (clocks_[k].next == t) {
                rise[k] = !clocks_[k].level;
                fall[k] = clocks_[k].level;
            }

        if (rise[kPix])
            pix_before_edge();
        if (rise[kMem])
            mem_before_edge();

        for (int k = 0; k < kClocks; ++k)
            if (clocks_[k].next == t) {
                clocks_[k].level = !clocks_[k].level;
                clocks_[k].next += clocks_[k].half;
                if (clocks_[k].level)
                    ++clocks_[k].cycles;
                set_clock(k, clocks_[k].level);
            }
        dut_->eval();

        if (rise[kTx])
            tx_after_edge();
        if (rise[kTxc] || fall[kTxc])
            capture(rise[kTxc]);
        if (rise[kRx] || fall[kRx])
            phy_drive(rise[kRx]);
        if (rise[kPix])
            pix_after_edge();
        if (rise[kMem])
            mem_after_edge();
        dut_->eval();
    }

    uint64_t cycles(int clock) const { return clocks_[clock].cycles; }

    void wait_edges(int clock, uint64_t count)
    {
        const uint64_t target = clocks_[clock].cycles + count;
        while (clocks_[clock].cycles < target)
            step();
    }

    void run_for(uint64_t picoseconds)
    {
        const uint64_t end = now_ + picoseconds;
        while (now_ < end)
            step();
    }

    bool run_until(const std::function<bool()>& done, uint64_t timeout, const char* what)
    {
        const uint64_t end = now_ + timeout;
        while (!done()) {
            if (now_ >= end) {
                fail("timed out waiting for %s", what);
                return false;
            }
            step();
        }
        return true;
    }

    static constexpr uint64_t us(double value) { return uint64_t(value * 1e6); }

    // ========================================================================
    // Power-on and domain resets
    // ========================================================================
    void power_on()
    {
        wait_edges(kPix, 8);
        dut_->por_pix_rst = 0;
        const uint64_t released = cycles(kTx);
        wait_edges(kPix, 4);
        for (int domain : {kPix, kTx, kMem}) {
            wait_edges(domain, 1);
            *reset_of(domain) = 0;
        }

        // PHY reset length
        run_until([&] { return dut_->phy_reset_n != 0; }, us(5), "phy_reset_n");
        const uint64_t held = cycles(kTx) - released;
        check(held >= kPhyReset && held <= kPhyReset + 8, "phy_reset_n high after %lu eth_tx cycles, expected %d",
              (unsigned long)held, kPhyReset);
        check(dut_->mdc == 0, "MDC not held low");

        wait_edges(kRx, 4);
        dut_->eth_rx_rst = 0;
        wait_edges(kPix, 4);
        dut_->eth_tx_quiesce_req = dut_->eth_rx_quiesce_req = dut_->pix_quiesce_req = dut_->mem_quiesce_req = 0;
        run_until([&] { return acks() == 0; }, us(5), "quiesce acknowledges to fall after power-on");
        wait_edges(kPix, 20);
        up_ = true;
    }

    unsigned acks() const
    {
        return unsigned(dut_->eth_tx_quiesce_ack) | unsigned(dut_->eth_rx_quiesce_ack) << 1 |
               unsigned(dut_->pix_quiesce_ack) << 2 | unsigned(dut_->mem_quiesce_ack) << 3;
    }

    uint8_t* reset_of(int domain)
    {
        switch (domain) {
        case kTx:  return &dut_->eth_tx_rst;
        case kRx:  return &dut_->eth_rx_rst;
        case kPix: return &dut_->pix_rst;
        default:   return &dut_->mem_rst;
        }
    }

    uint8_t* quiesce_of(int domain)
    {
        switch (domain) {
        case kTx:  return &dut_->eth_tx_quiesce_req;
        case kRx:  return &dut_->eth_rx_quiesce_req;
        case kPix: return &dut_->pix_quiesce_req;
        default:   return &dut_->mem_quiesce_req;
        }
    }

    uint8_t ack_of(int domain) const
    {
        switch (domain) {
        case kTx:  return dut_->eth_tx_quiesce_ack;
        case kRx:  return dut_->eth_rx_quiesce_ack;
        case kPix: return dut_->pix_quiesce_ack;
        default:   return dut_->mem_quiesce_ack;
        }
    }

    // Close, reset on the domain clock, release and reopen, as the reset
    // sequencer does. at_release runs right after the releasing edge, so
    // whatever it drives meets the first edge after the reset.
    void reset_domain(int domain, int hold, const std::function<void()>& at_release = {},
                      const std::function<void()>& during = {})
    {
        *quiesce_of(domain) = 1;
        run_until([&] { return ack_of(domain) != 0; }, us(50), "quiesce acknowledge");
        wait_edges(domain, 3);
        *reset_of(domain) = 1;
        closed_domain_ = domain;
        wait_edges(domain, 2);
        if (during)
            during();
        wait_edges(domain, uint64_t(hold));
        *reset_of(domain) = 0;
        if (at_release)
            at_release();
        wait_edges(domain, 3);
        *quiesce_of(domain) = 0;
        closed_domain_ = -1;
        run_until([&] { return ack_of(domain) == 0; }, us(50), "quiesce acknowledge to fall");
    }

    // ========================================================================
    // PHY receive side
    // ========================================================================
    struct RxFrame {
        Bytes bytes;                  // preamble to FCS
        std::vector<uint8_t> error;   // RX_ER per byte
        int gap = 12;
        uint64_t* started = nullptr;  // eth_rx cycle of the first byte
    };

    void send_raw(const Bytes& frame, int preamble = 7, bool bad_fcs = false, int error_at = -1,
                  int gap = 12, uint64_t* started = nullptr)
    {
        RxFrame out;
        for (int n = 0; n < preamble; ++n)
            out.bytes.push_back(0x55);
        out.bytes.push_back(0xD5);
        out.bytes.insert(out.bytes.end(), frame.begin(), frame.end());
        uint32_t fcs = crc32(frame.data(), frame.size());
        if (bad_fcs)
            fcs ^= 0x00010000u;
        for (int n = 0; n < 4; ++n)
            out.bytes.push_back(uint8_t(fcs >> (8 * n)));
        out.error.assign(out.bytes.size(), 0);
        if (error_at >= 0)
            out.error[size_t(error_at)] = 1;
        out.gap = gap;
        out.started = started;
        rx_queue_.push_back(out);
    }

    // Data changes right after each RXC edge. With ideal edges this is the
    // same as data centered on RXC.
    void phy_drive(bool rising)
    {
        if (!rising) {
            // low nibble
            if (!rx_active_ && rx_idle_ == 0 && !rx_queue_.empty()) {
                rx_active_ = rx_queue_.front();
                rx_queue_.pop_front();
                rx_index_ = 0;
            }
            if (rx_idle_ > 0) {
                --rx_idle_;
                rx_ctl_low_ = 0;
                rx_byte_ = 0;
                rx_error_ = 0;
            } else if (rx_active_) {
                rx_byte_  = rx_active_->bytes[rx_index_];
                rx_error_ = rx_active_->error[rx_index_];
                rx_ctl_low_ = 1;
                if (rx_index_ == 0 && rx_active_->started)
                    *rx_active_->started = cycles(kRx) + 1;
            } else {
                rx_ctl_low_ = 0;
                rx_byte_ = 0;
                rx_error_ = 0;
            }
            dut_->rgmii_rxd = rx_byte_ & 0xF;
            dut_->rgmii_rx_ctl = rx_ctl_low_;
            return;
        }

        // high nibble
        dut_->rgmii_rxd = (rx_byte_ >> 4) & 0xF;
        dut_->rgmii_rx_ctl = rx_ctl_low_ ^ rx_error_;
        if (rx_active_ && rx_ctl_low_) {
            if (++rx_index_ == rx_active_->bytes.size()) {
                rx_idle_ = rx_active_->gap;
                rx_active_.reset();
            }
        }
    }

    bool rx_busy() const { return rx_active_ || !rx_queue_.empty() || rx_idle_ > 0; }

    // ========================================================================
    // PHY transmit side
    // ========================================================================
    void capture(bool rising)
    {
        if (!up_ && !dut_->phy_reset_n)
            return;
        if (rising) {
            check_txc(dut_->rgmii_txc == 1);
            tx_low_ = dut_->rgmii_txd;
            tx_ctl_rise_ = dut_->rgmii_tx_ctl;
            return;
        }
        check_txc(dut_->rgmii_txc == 0);
        if (dut_->rgmii_tx_ctl != tx_ctl_rise_)
            fail("TX_CTL differs between the edges of one byte (TX_ER driven)");
        const uint8_t value = uint8_t(dut_->rgmii_txd << 4 | tx_low_);

        if (tx_ctl_rise_) {
            if (dut_->eth_tx_rst && tx_reset_cycles_ > 2)
                fail("RGMII transmit active while eth_tx is in reset");
            if (!tx_in_frame_) {
                tx_in_frame_ = true;
                tx_frame_ = TxFrame{};
                tx_frame_.start = now_;
                if (tx_idle_bytes_ < 12 && tx_frames_seen_ > 0)
                    fail("inter-frame gap of %d byte times", tx_idle_bytes_);
            }
            if (dut_->eth_tx_rst)
                tx_frame_.in_reset = true;
            tx_frame_.bytes.push_back(value);
        } else {
            if (tx_in_frame_) {
                tx_in_frame_ = false;
                ++tx_frames_seen_;
                tx_idle_bytes_ = 0;
                on_tx_frame(tx_frame_);
            }
            ++tx_idle_bytes_;
        }
    }

    void check_txc(bool ok)
    {
        if (!ok && !txc_reported_) {
            fail("rgmii_txc does not follow eth_txc_clk");
            txc_reported_ = true;
        }
    }

    void tx_after_edge()
    {
        tx_reset_cycles_ = dut_->eth_tx_rst ? tx_reset_cycles_ + 1 : 0;
    }

    // ------------------------------------------------------------------------
    // Frames from the card
    // ------------------------------------------------------------------------
    void on_tx_frame(TxFrame frame)
    {
        Bytes& wire = frame.bytes;
        size_t at = 0;
        while (at < wire.size() && wire[at] == 0x55)
            ++at;
        frame.preamble = int(at);
        frame.sfd = at < wire.size() && wire[at] == 0xD5;
        const bool cut_allowed = frame.in_reset;
        if (frame.preamble != 7 || !frame.sfd) {
            if (!cut_allowed)
                fail("preamble of %d bytes, SFD %s", frame.preamble, frame.sfd ? "present" : "missing");
            return;
        }
        Bytes body(wire.begin() + long(at) + 1, wire.end());
        if (body.size() < 64 || crc32(body.data(), body.size() - 4) != uint32_t(get_le(body, body.size() - 4))) {
            if (cut_allowed)
                ++cut_frames_;
            else
                fail("frame of %zu bytes with a bad FCS or under 64 bytes", body.size());
            return;
        }
        body.resize(body.size() - 4);
        ++frames_checked_;

        const uint64_t destination = get(body, 0, 6);
        const uint64_t source = get(body, 6, 6);
        const uint16_t type = uint16_t(get(body, 12, 2));
        check(source == card_mac() || (previous_allowed_ && source == previous_mac_),
              "frame source MAC %012llx, expected %012llx", (unsigned long long)source,
              (unsigned long long)card_mac());

        if (type == 0x0806) {
            on_arp_reply(body, destination);
            return;
        }
        if (type != 0x0800) {
            fail("frame of EtherType %04x", type);
            return;
        }

        // IPv4 and UDP headers
        const uint16_t total = uint16_t(get(body, 16, 2));
        const bool ok_ip = body[14] == 0x45 && body[15] == 0 && get(body, 18, 2) == 0 && get(body, 20, 2) == 0x4000 &&
                           body[22] == 64 && body[23] == 17 && ip_checksum(&body[14]) == 0 &&
                           (get(body, 26, 4) == card_ip() ||
                            (previous_allowed_ && get(body, 26, 4) == previous_ip_));
        check(ok_ip, "IPv4 header %02x %02x id %04llx flags %04llx ttl %u proto %u source %08llx checksum %s",
              body[14], body[15], (unsigned long long)get(body, 18, 2), (unsigned long long)get(body, 20, 2), body[22],
              body[23], (unsigned long long)get(body, 26, 4), ip_checksum(&body[14]) == 0 ? "good" : "bad");
        const uint16_t udp_length = uint16_t(get(body, 38, 2));
        check(total >= 28 && size_t(14 + total) <= body.size() && udp_length == total - 20 &&
                  get(body, 34, 2) == kCardPort && get(body, 40, 2) == 0,
              "UDP fields: total %u, UDP length %u, source port %llu, checksum %04llx", total, udp_length,
              (unsigned long long)get(body, 34, 2), (unsigned long long)get(body, 40, 2));
        if (size_t(14 + total) > body.size())
            return;
        for (size_t n = size_t(14 + total); n < body.size(); ++n)
            if (body[n] != 0) {
                fail("padding byte %zu is %02x", n, body[n]);
                break;
            }
        if (body.size() > 60 && body.size() != size_t(14 + total))
            fail("frame of %zu bytes for an IPv4 total length of %u", body.size(), total);

        const Bytes payload(body.begin() + 42, body.begin() + 14 + total);
        if (payload.size() < 8) {
            fail("payload of %zu bytes", payload.size());
            return;
        }
        const uint8_t stream = payload[0];
        check(payload[1] == 1, "frame header version %u", payload[1]);
        const uint32_t destination_ip = uint32_t(get(body, 30, 4));
        const uint16_t destination_port = uint16_t(get(body, 36, 2));

        if (stream == 1) {
            on_response(body, frame);
        } else if (stream == 2 || stream == 3) {
            check(bound_ && destination == binding_.mac && destination_ip == binding_.ip &&
                      destination_port == binding_.port,
                  "stream %u frame to %012llx %08x:%u, binding %s %012llx %08x:%u", stream,
                  (unsigned long long)destination, destination_ip, destination_port, bound_ ? "is" : "not",
                  (unsigned long long)binding_.mac, binding_.ip, binding_.port);
            if (stream == 2)
                on_record_frame(payload, frame);
            else
                on_clip_frame(payload, frame);
        } else {
            fail("frame of stream %u", stream);
        }
    }

    static uint64_t get_le(const Bytes& in, size_t at)
    {
        return uint64_t(in[at]) | uint64_t(in[at + 1]) << 8 | uint64_t(in[at + 2]) << 16 | uint64_t(in[at + 3]) << 24;
    }

    // A frame sequence may skip only the frames cut by an eth_tx reset.
    void check_frame_sequence(int stream, uint32_t sequence)
    {
        uint32_t& next = next_frame_sequence_[stream];
        if (sequence != next) {
            const uint32_t gap = sequence - next;
            if (gap > uint32_t(cut_frames_ - cut_frames_used_) || gap > 0x7FFFFFFF)
                fail("stream %d frame sequence %u, expected %u", stream, sequence, next);
            else
                cut_frames_used_ += int(gap);
        }
        next = sequence + 1;
    }

    // ========================================================================
    // ARP
    // ========================================================================
    Bytes arp_request(const Host& from, uint32_t target_ip, uint64_t destination = 0xFFFFFFFFFFFFull,
                      uint16_t operation = 1)
    {
        Bytes f;
        put(f, destination, 6);
        put(f, from.mac, 6);
        put(f, 0x0806, 2);
        put(f, 0x0001, 2);
        put(f, 0x0800, 2);
        put(f, 0x06, 1);
        put(f, 0x04, 1);
        put(f, operation, 2);
        put(f, from.mac, 6);
        put(f, from.ip, 4);
        put(f, 0, 6);
        put(f, target_ip, 4);
        while (f.size() < 60)
            f.push_back(0);
        return f;
    }

    void expect_arp_reply(const Host& to)
    {
        Bytes f;
        put(f, to.mac, 6);
        put(f, card_mac(), 6);
        put(f, 0x0806, 2);
        put(f, 0x0001, 2);
        put(f, 0x0800, 2);
        put(f, 0x06, 1);
        put(f, 0x04, 1);
        put(f, 0x0002, 2);
        put(f, card_mac(), 6);
        put(f, card_ip(), 4);
        put(f, to.mac, 6);
        put(f, to.ip, 4);
        while (f.size() < 60)
            f.push_back(0);
        arp_expected_.push_back(f);
    }

    void on_arp_reply(const Bytes& body, uint64_t)
    {
        if (arp_expected_.empty()) {
            fail("ARP frame that no request asked for");
            return;
        }
        const Bytes want = arp_expected_.front();
        arp_expected_.pop_front();
        check(body == want, "ARP reply differs from the expected reply");
        ++arp_replies_;
    }

    // ========================================================================
    // Register requests
    // ========================================================================
    Bytes request_frame(const Host& from, uint8_t op, const std::vector<Entry>& entries, uint32_t sequence,
                        const RequestShape& shape)
    {
        const int count = shape.count >= 0 ? shape.count : int(entries.size());
        const int udp_length = 16 + 8 * int(entries.size()) + shape.udp_adjust;
        const int total = udp_length + 20 + shape.ip_adjust;
        Bytes f;
        put(f, shape.destination_mac ? shape.destination_mac : card_mac(), 6);
        put(f, from.mac, 6);
        put(f, 0x0800, 2);
        put(f, shape.version_ihl, 1);
        put(f, 0, 1);
        put(f, uint64_t(total), 2);
        put(f, 0x1234, 2);
        put(f, shape.fragment, 2);
        put(f, 64, 1);
        put(f, shape.protocol, 1);
        put(f, 0, 2);
        put(f, from.ip, 4);
        put(f, shape.destination_ip ? shape.destination_ip : card_ip(), 4);
        const uint16_t sum = ip_checksum(&f[14]);
        f[24] = uint8_t(sum >> 8);
        f[25] = uint8_t(sum ^ (shape.bad_checksum ? 0x01 : 0x00));
        put(f, from.port, 2);
        put(f, shape.destination_port, 2);
        put(f, uint64_t(udp_length), 2);
        put(f, 0, 2);
        put(f, op, 1);
        put(f, uint64_t(count), 1);
        put(f, 0, 2);
        put(f, sequence, 4);
        for (const Entry& entry : entries) {
            put(f, entry.address, 2);
            put(f, 0, 2);
            put(f, entry.data, 4);
        }
        while (f.size() < 60)
            f.push_back(0);
        return f;
    }

    bool is_register(uint16_t address) const { return map_.count(address) != 0; }

    uint32_t read_model(uint16_t address, bool& care)
    {
        care = true;
        const RegisterSpec& spec = map_.at(address);
        switch (spec.kind) {
        case Kind::fixed:    return spec.reset;
        case Kind::plain:    return plain_.at(address);
        case Kind::buffered: return shadow_.at(address);
        case Kind::control:  return control_;
        case Kind::status:
            return uint32_t(dut_->status & 0xF) | (pending_ ? 0x10u : 0u) | (bound_model_ ? 0x20u : 0u);
        case Kind::swath:    return uint32_t(dut_->swath_number) << 16;
        case Kind::counter: {
            const auto found = counter_expect_.find(address);
            if (found == counter_expect_.end()) {
                care = false;
                return 0;
            }
            return found->second;
        }
        }
        return 0;
    }

    void write_model(uint16_t address, uint32_t data)
    {
        const RegisterSpec& spec = map_.at(address);
        switch (spec.kind) {
        case Kind::plain:    plain_[address] = data & spec.mask; break;
        case Kind::buffered: shadow_[address] = data & spec.mask; pending_ = true; break;
        case Kind::control:  control_ = data & 0x3; reset_armed_ |= (data >> 8) & 0x3F; break;
        case Kind::counter:  counter_expect_[address] = 0; break;
        default: break;
        }
    }

    // request and predicted response
    uint32_t request(const Host& from, uint8_t op, const std::vector<Entry>& entries, const RequestShape& shape = {},
                     const char* what = "request", bool may_drop = false, bool must_drop = false,
                     uint64_t* started = nullptr)
    {
        // The port holds one request at a time, so the host waits for the
        // answer to the last one before it sends the next.
        if (!no_wait_)
            run_until([&] { return !rx_busy() && responses_done(); }, us(200), "the previous response");

        const uint32_t sequence = next_request_++;
        const Bytes frame = request_frame(from, op, entries, sequence, shape);
        send_raw(frame, 7, false, -1, 12, started);

        ExpectedResponse expect;
        expect.sequence = sequence;
        expect.may_drop = may_drop || must_drop;
        expect.must_drop = must_drop;
        expect.what = what;

        const int count = shape.count >= 0 ? shape.count : int(entries.size());
        const int udp_length = 16 + 8 * int(entries.size()) + shape.udp_adjust;
        uint8_t status = 0;
        if (count == 0 || count > 32 || udp_length != 16 + 8 * count)
            status = 2;
        else
            for (const Entry& entry : entries)
                if (!is_register(entry.address))
                    status = 1;

        std::vector<Entry> answered;
        std::vector<bool> care_data;
        if (status != 2) {
            for (const Entry& entry : entries) {
                Entry out = entry;
                bool care = true;
                if (status == 0) {
                    if (op == 1)
                        out.data = read_model(entry.address, care);
                    else
                        write_model(entry.address, entry.data);
                }
                answered.push_back(out);
                care_data.push_back(care);
            }
        }
        if (status == 0 && op == 2 && !must_drop) {
            bound_model_ = true;
            bound_next_ = true;
            binding_next_ = from;
        }

        Bytes f;
        put(f, from.mac, 6);
        put(f, card_mac(), 6);
        put(f, 0x0800, 2);
        const size_t payload = 16 + 8 * answered.size();
        put(f, 0x4500, 2);
        put(f, 28 + payload, 2);
        put(f, 0, 2);
        put(f, 0x4000, 2);
        put(f, 0x4011, 2);
        put(f, 0, 2);
        put(f, card_ip(), 4);
        put(f, from.ip, 4);
        const uint16_t sum = ip_checksum(&f[14]);
        f[24] = uint8_t(sum >> 8);
        f[25] = uint8_t(sum);
        put(f, kCardPort, 2);
        put(f, from.port, 2);
        put(f, 8 + payload, 2);
        put(f, 0, 2);
        put(f, 1, 1);
        put(f, 1, 1);
        put(f, answered.size(), 2);
        put(f, sequence, 4);
        put(f, op | 0x80, 1);
        put(f, uint64_t(count & 0xFF), 1);
        put(f, status, 1);
        put(f, 0, 1);
        put(f, sequence, 4);
        expect.care.assign(f.size(), true);
        for (size_t n = 0; n < answered.size(); ++n) {
            put(f, answered[n].address, 2);
            put(f, 0, 2);
            put(f, answered[n].data, 4);
            for (int k = 0; k < 8; ++k)
                expect.care.push_back(k < 4 || care_data[n]);
        }
        while (f.size() < 60) {
            f.push_back(0);
            expect.care.push_back(true);
        }
        expect.frame = f;
        responses_expected_.push_back(expect);
        return sequence;
    }

    void on_response(const Bytes& body, const TxFrame&)
    {
        const uint32_t sequence = uint32_t(get(body, 46, 4));
        while (!responses_expected_.empty() && responses_expected_.front().sequence != sequence &&
               responses_expected_.front().may_drop)
            responses_expected_.pop_front();
        if (responses_expected_.empty() || responses_expected_.front().sequence != sequence) {
            fail("response with sequence %u that was not expected next", sequence);
            return;
        }
        const ExpectedResponse want = responses_expected_.front();
        responses_expected_.pop_front();
        if (want.must_drop) {
            fail("%s (sequence %u) answered, expected no response", want.what.c_str(), sequence);
            return;
        }

        // whole frame against the prediction
        if (body.size() != want.frame.size()) {
            fail("%s response of %zu bytes, expected %zu", want.what.c_str(), body.size(), want.frame.size());
            return;
        }
        int shown = 0;
        for (size_t n = 0; n < body.size(); ++n)
            if (want.care[n] && body[n] != want.frame[n]) {
                if (shown++ < 4)
                    fail("%s response byte %zu is %02x, expected %02x", want.what.c_str(), n, body[n], want.frame[n]);
                else
                    ++errors_;
            }
        if (bound_next_) {
            bound_ = true;
            binding_ = binding_next_;
            bound_next_ = false;
        }
    }

    bool responses_done() const
    {
        for (const ExpectedResponse& r : responses_expected_)
            if (!r.may_drop)
                return false;
        return true;
    }

    void wait_responses(uint64_t timeout = us(200))
    {
        run_until([&] { return !rx_busy() && responses_done(); }, timeout, "register responses");
        run_for(us(3));
    }

    void finish()
    {
        settle_responses();
        if (range_field_cases_)
            fail("range record with last swath (bytes 10-11) unequal to its swath: %d cases, first %s",
                 range_field_cases_, range_field_first_.c_str());
    }

    // unanswered requests
    void settle_responses()
    {
        for (const ExpectedResponse& r : responses_expected_)
            if (!r.may_drop)
                fail("no response to %s (sequence %u)", r.what.c_str(), r.sequence);
        responses_expected_.clear();
    }

    // ========================================================================
    // pix side
    // ========================================================================
    void pix_before_edge()
    {
        record_taken_ = dut_->rec_valid && dut_->rec_ready;
        range_taken_ = dut_->range_valid && dut_->range_ready;
        if (dut_->line_pulse)
            line_pulses_.push_back(now_);
        check_record_hold();
        if (dut_->pix_rst && (dut_->rec_ready || dut_->range_ready))
            fail("pix port ready while pix is in reset");
        if (dut_->pix_rst) {
            ++pix_reset_cycles_;
            ready_in_reset_ += dut_->rec_ready;
        }
        if (record_taken_)
            taken_record_ = *record_active_;
        if (range_taken_)
            taken_range_ = range_active_;
        if (dut_->swath_start_pulse) {
            for (auto& [address, value] : shadow_)
                live_[address] = value;
            // a write in the pulse cycle stays pending
            pending_ = false;
            if (dut_->bus_strobe && dut_->bus_write && live_index(dut_->bus_address) >= 0)
                pending_ = true;
        }
    }

    // Outside a pix reset the port holds a record back only while a binding
    // exists and eth_tx is open, and only until eth_tx frees queue space.
    // Once eth_tx is seen closed, records must be dropped instead.
    void check_record_hold()
    {
        const bool held = dut_->rec_valid && !dut_->rec_ready && !dut_->pix_rst;
        const bool closed = dut_->eth_tx_rst || dut_->eth_tx_quiesce_req;
        closed_cycles_ = closed ? closed_cycles_ + 1 : 0;
        held_cycles_ = held ? held_cycles_ + 1 : 0;
        held_total_ += held;
        if (!held) {
            hold_reported_ = false;
            return;
        }
        if (hold_reported_)
            return;
        if (!bound_model_) {
            fail("rec_ready low outside a pix reset before any binding");
            hold_reported_ = true;
        } else if (closed_cycles_ > kClosedSeen) {
            fail("record held back %d pix cycles after eth_tx closed", closed_cycles_);
            hold_reported_ = true;
        } else if (held_cycles_ > kHoldLimit) {
            fail("record held back for more than %d pix cycles with eth_tx open", kHoldLimit);
            hold_reported_ = true;
        }
    }

    void pix_after_edge()
    {
        const uint64_t cycle = cycles(kPix);

        if (record_taken_) {
            if (dut_->rec_kept) {
                AcceptedRecord a;
                a.bytes = taken_record_.bytes;
                a.extent = record_extent(taken_record_.bytes, taken_record_.line);
                a.pix_cycle = cycle;
                a.time = now_;
                const uint32_t sequence = dut_->rec_sequence;
                for (int k = 0; k < 4; ++k)
                    a.bytes[size_t(4 + k)] = uint8_t(sequence >> (24 - 8 * k));
                if (accepted_.count(sequence))
                    fail("record sequence %u given twice", sequence);
                accepted_[sequence] = a;
                kept_order_.push_back(sequence);
            } else {
                dropped_.push_back(
                    {record_extent(taken_record_.bytes, taken_record_.line), cycle, taken_record_.bytes[0]});
            }
            record_active_.reset();
        } else if (dut_->rec_kept) {
            fail("rec_kept without a record taken");
        }
        if (range_taken_) {
            taken_ranges_.push_back({{uint64_t(taken_range_->swath) << 32 | taken_range_->first,
                                      uint64_t(taken_range_->swath) << 32 | taken_range_->last},
                                     taken_range_->cause});
            range_active_.reset();
        }

        if (dut_->request_release)
            ++releases_;
        if (dut_->reset_request != 0)
            reset_request_cycles_[dut_->reset_request] += 1;

        // line pulses
        dut_->line_pulse = 0;
        if (lines_on_ && !dut_->pix_rst && ++line_phase_ >= kLinePeriod) {
            line_phase_ = 0;
            dut_->line_pulse = 1;
        }

        // records
        if (!record_active_ && !records_.empty()) {
            if (record_wait_ > 0) {
                --record_wait_;
            } else {
                record_active_ = records_.front();
                records_.pop_front();
                record_wait_ = records_.empty() ? 0 : records_.front().gap;
            }
        }
        present_record();

        // ranges
        if (!range_active_ && !ranges_.empty()) {
            if (range_wait_ > 0) {
                --range_wait_;
            } else {
                range_active_ = ranges_.front();
                ranges_.pop_front();
                range_wait_ = ranges_.empty() ? 0 : ranges_.front().gap;
            }
        }
        present_range();

        dut_->swath_start_pulse = 0;
        if (swath_pulse_on_bus_write_ && dut_->bus_strobe && dut_->bus_write && live_index(dut_->bus_address) >= 0) {
            dut_->swath_start_pulse = 1;
            swath_pulse_on_bus_write_ = false;
        }
        if (swath_pulse_now_) {
            dut_->swath_start_pulse = 1;
            swath_pulse_now_ = false;
        }

        dut_->other_events = 0;
        if (!event_plan_.empty()) {
            dut_->other_events = event_plan_.front();
            event_plan_.pop_front();
        }
        if (event_on_clear_ && dut_->bus_strobe && dut_->bus_write && dut_->bus_address == event_on_clear_) {
            dut_->other_events |= uint64_t(1) << (event_on_clear_ - 0x200);
            event_on_clear_ = 0;
        }
    }

    void present_record()
    {
        dut_->rec_valid = record_active_.has_value();
        if (!record_active_)
            return;
        for (int w = 0; w < 8; ++w) {
            uint32_t word = 0;
            for (int k = 0; k < 4; ++k)
                word = word << 8 | record_active_->bytes[size_t(31 - (4 * w + 3) + k)];
            dut_->rec_data[w] = word;
        }
        dut_->rec_line = record_active_->line;
    }

    void present_range()
    {
        dut_->range_valid = range_active_.has_value();
        if (!range_active_)
            return;
        dut_->range_first = range_active_->first;
        dut_->range_last = range_active_->last;
        dut_->range_swath = range_active_->swath;
        dut_->range_cause = range_active_->cause;
    }

    std::array<uint8_t, 32> make_record(uint16_t swath, uint32_t top, uint16_t height)
    {
        std::array<uint8_t, 32> r{};
        r[0] = 0x01;
        r[1] = uint8_t(random_() & 0x3F);
        r[2] = uint8_t(random_() % 5);
        r[3] = uint8_t(1u << (random_() % 4));
        for (int k = 4; k < 8; ++k)
            r[size_t(k)] = 0xEE;
        r[8] = uint8_t(swath >> 8);
        r[9] = uint8_t(swath);
        r[10] = uint8_t(random_() & 0x3);
        r[11] = uint8_t(random_());
        const uint32_t peak_line = top + (height ? uint32_t(random_() % height) : 0);
        for (int k = 0; k < 4; ++k)
            r[size_t(12 + k)] = uint8_t(peak_line >> (24 - 8 * k));
        for (int k = 16; k < 22; ++k)
            r[size_t(k)] = uint8_t(random_());
        r[22] = uint8_t(height >> 8);
        r[23] = uint8_t(height);
        for (int k = 0; k < 4; ++k)
            r[size_t(24 + k)] = uint8_t(top >> (24 - 8 * k));
        for (int k = 28; k < 32; ++k)
            r[size_t(k)] = uint8_t(random_());
        return r;
    }

    void offer_record(uint16_t swath, uint32_t top, uint16_t height, int gap, uint32_t line = 0)
    {
        RecordItem item;
        item.bytes = make_record(swath, top, height);
        item.line = line ? line : top + height + 2;
        item.gap = gap;
        if (records_.empty() && !record_active_)
            record_wait_ = gap;
        records_.push_back(item);
    }

    void offer_range(uint16_t swath, uint32_t first, uint32_t last, uint8_t cause, int gap = 0)
    {
        if (ranges_.empty() && !range_active_)
            range_wait_ = gap;
        ranges_.push_back({swath, first, last, cause, gap});
    }

    bool pix_idle() const { return records_.empty() && !record_active_ && ranges_.empty() && !range_active_; }

    // ========================================================================
    // Records on the wire
    // ========================================================================
    void on_record_frame(const Bytes& payload, const TxFrame& frame)
    {
        const uint16_t count = uint16_t(get(payload, 2, 2));
        const uint32_t sequence = uint32_t(get(payload, 4, 4));
        check_frame_sequence(2, sequence);
        check(count >= 1 && count <= 32, "record frame with %u records", count);
        check(payload.size() == 8 + 32 * size_t(count), "record frame payload of %zu bytes for %u records",
              payload.size(), count);
        ++record_frames_;
        record_frame_sizes_.push_back(count);
        for (size_t n = 0; n < count && 8 + 32 * (n + 1) <= payload.size(); ++n) {
            WireRecord w;
            std::copy(payload.begin() + long(8 + 32 * n), payload.begin() + long(8 + 32 * (n + 1)), w.bytes.begin());
            w.sequence = uint32_t(get(payload, 8 + 32 * n + 4, 4));
            w.frame_start = frame.start;
            if (wire_.count(w.sequence))
                fail("record sequence %u on the wire twice", w.sequence);
            if (have_wire_sequence_ && w.sequence <= last_wire_sequence_)
                fail("record sequence %u after %u", w.sequence, last_wire_sequence_);
            have_wire_sequence_ = true;
            last_wire_sequence_ = w.sequence;
            wire_[w.sequence] = w;
            if (w.bytes[0] == 0x02)
                check_range_record(w);
            else if (w.bytes[0] != 0x01)
                fail("record of type %02x", w.bytes[0]);
        }
    }

    void check_range_record(const WireRecord& w)
    {
        const Bytes bytes(w.bytes.begin(), w.bytes.end());
        bool reserved = bytes[2] == 0 && bytes[3] == 0;
        for (size_t k = 20; k < 32; ++k)
            reserved = reserved && bytes[k] == 0;
        check(reserved, "range record %u has nonzero reserved bytes", w.sequence);
        check(bytes[1] != 0 && (bytes[1] & 0x80) == 0, "range record %u cause %02x", w.sequence, bytes[1]);
        const uint32_t swath = uint32_t(get(bytes, 8, 2));
        const uint32_t last_swath = uint32_t(get(bytes, 10, 2));
        const uint32_t first = uint32_t(get(bytes, 12, 4));
        const uint32_t last = uint32_t(get(bytes, 16, 4));
        if (last_swath != swath && range_field_cases_++ == 0)
            range_field_first_ = "record " + std::to_string(w.sequence) + ", swath " + std::to_string(swath) +
                                 ", last swath " + std::to_string(last_swath) + ", lines " + std::to_string(first) +
                                 " to " + std::to_string(last);
        check(last_swath != swath || first <= last, "range record %u runs from line %u to %u", w.sequence, first, last);
    }

    // ranges on the wire
    struct WireRange {
        Interval extent;
        uint8_t  cause;
        uint32_t sequence;
    };

    std::vector<WireRange> wire_ranges() const
    {
        std::vector<WireRange> out;
        for (const auto& [sequence, w] : wire_)
            if (w.bytes[0] == 0x02) {
                const Bytes bytes(w.bytes.begin(), w.bytes.end());
                const uint64_t swath = get(bytes, 8, 2);
                uint64_t last_swath = get(bytes, 10, 2);
                if (last_swath < swath)
                    last_swath = swath;   // reported separately
                out.push_back({{swath << 32 | get(bytes, 12, 4), last_swath << 32 | get(bytes, 16, 4)}, w.bytes[1],
                               sequence});
            }
        return out;
    }

    // coverage by ranges with the cause bits, numbered below before
    bool covered(const Interval& want, uint8_t cause, uint32_t before = UINT32_MAX) const
    {
        std::vector<Interval> pieces;
        for (const WireRange& r : wire_ranges())
            if ((r.cause & cause) == cause && r.sequence < before)
                pieces.push_back(r.extent);
        std::sort(pieces.begin(), pieces.end(),
                  [](const Interval& left, const Interval& right) { return left.first < right.first; });
        uint64_t reach = want.first;
        for (const Interval& p : pieces) {
            if (p.first > reach)
                break;
            if (p.last >= reach) {
                if (p.last >= want.last)
                    return true;
                reach = p.last + 1;
            }
        }
        return false;
    }

    // first covering range of a line
    const WireRange* range_holding(uint64_t line, uint8_t cause) const
    {
        static WireRange found;
        for (const WireRange& r : wire_ranges())
            if ((r.cause & cause) == cause && r.extent.first <= line && line <= r.extent.last) {
                found = r;
                return &found;
            }
        return nullptr;
    }

    // Every accepted record must reach the wire once and unchanged, or be
    // lost to an eth_tx flush inside a cause 4 range. A dropped record must
    // lie in a cause 4 range numbered ahead of the next accepted defect
    // record. Each rule fails once per test, with its first case in full.
    void check_records(bool flush_allowed)
    {
        std::map<std::string, int> cases;
        std::map<std::string, std::string> first;
        char text[400];
        auto note = [&](const std::string& rule, const char* detail) {
            if (cases[rule]++ == 0)
                first[rule] = detail;
        };
        auto lines = [](const Interval& i) {
            static char out[80];
            std::snprintf(out, sizeof out, "lines %llu-%llu of swath %llu", (unsigned long long)(i.first & 0xFFFFFFFF),
                          (unsigned long long)(i.last & 0xFFFFFFFF), (unsigned long long)(i.first >> 32));
            return std::string(out);
        };

        for (const auto& [sequence, a] : accepted_) {
            ++checks_;
            const auto found = wire_.find(sequence);
            if (found == wire_.end()) {
                std::snprintf(text, sizeof text, "record %u, %s", sequence, lines(a.extent).c_str());
                if (!flush_allowed)
                    note("accepted record never sent", text);
                else if (!covered(a.extent, 0x10))
                    note("record lost in the eth_tx flush and in no cause 4 range", text);
                continue;
            }
            if (found->second.bytes != a.bytes) {
                std::snprintf(text, sizeof text, "record %u", sequence);
                note("record changed on the wire", text);
            }
        }
        for (const auto& [sequence, w] : wire_)
            if (w.bytes[0] == 0x01 && !accepted_.count(sequence)) {
                std::snprintf(text, sizeof text, "record %u", sequence);
                note("defect record on the wire that was never accepted", text);
            }

        size_t next_kept = 0;
        for (const DroppedRecord& d : dropped_) {
            ++checks_;
            while (next_kept < kept_order_.size() && accepted_.at(kept_order_[next_kept]).pix_cycle <= d.pix_cycle)
                ++next_kept;
            const uint32_t before = next_kept < kept_order_.size() ? kept_order_[next_kept] : UINT32_MAX;
            if (!covered(d.extent, 0x10)) {
                std::snprintf(text, sizeof text, "%s dropped at pix cycle %llu", lines(d.extent).c_str(),
                              (unsigned long long)d.pix_cycle);
                note("dropped record in no cause 4 range", text);
            } else if (!covered(d.extent, 0x10, before)) {
                const WireRange* r = range_holding(d.extent.first, 0x10);
                std::snprintf(text, sizeof text,
                              "%s dropped at pix cycle %llu, defect record %u accepted at pix cycle %llu, "
                              "covering range record %u", lines(d.extent).c_str(), (unsigned long long)d.pix_cycle,
                              before, (unsigned long long)accepted_.at(before).pix_cycle, r ? r->sequence : 0);
                note("cause 4 range not ahead of the next accepted defect record", text);
            }
        }
        for (const TakenRange& r : taken_ranges_) {
            ++checks_;
            if (!covered(r.extent, r.cause)) {
                std::snprintf(text, sizeof text, "%s cause %02x", lines(r.extent).c_str(), r.cause);
                note("aligner range not sent", text);
            }
        }

        for (const auto& [rule, count] : cases)
            fail("%s: %d cases, first %s", rule.c_str(), count, first[rule].c_str());
    }

    // ========================================================================
    // mem side and clips
    // ========================================================================
    void mem_before_edge()
    {
        clip_taken_ = dut_->clip_valid && dut_->clip_ready;
        if (dut_->mem_rst && dut_->clip_ready)
            fail("clip_ready high while mem is in reset");
        if (clip_taken_ && closed_domain_ == kMem)
            fail("clip word taken before the clip crossing reopened");
    }

    void mem_after_edge()
    {
        if (clip_taken_) {
            ++clip_index_;
            if (clip_index_ == clip_active_->words.size()) {
                clip_active_.reset();
                ++clips_delivered_;
            }
        }
        if (!clip_active_ && !clips_.empty()) {
            if (clip_wait_ > 0) {
                --clip_wait_;
            } else {
                clip_active_ = clips_.front();
                clips_.pop_front();
                clip_index_ = 0;
                clip_wait_ = clips_.empty() ? 0 : clips_.front().gap;
            }
        }
        present_clip();
    }

    void present_clip()
    {
        dut_->clip_valid = clip_active_.has_value();
        if (clip_active_) {
            dut_->clip_data = clip_active_->words[clip_index_];
            dut_->clip_last = clip_index_ + 1 == clip_active_->words.size();
        }
    }

    // clip frame and its expected image
    void offer_clip(size_t words, int gap, bool expect = true, bool may_lose = false)
    {
        ClipItem item;
        item.gap = gap;
        for (size_t n = 0; n < words; ++n)
            item.words.push_back(n == 0 ? 0x03000000u | uint32_t(clip_serial_ & 0xFFFF) : uint32_t(random_()));
        ++clip_serial_;
        if (clips_.empty() && !clip_active_)
            clip_wait_ = gap;
        clips_.push_back(item);
        if (expect) {
            std::vector<uint32_t> sent(item.words.begin(),
                                       item.words.begin() + long(std::min<size_t>(words, kClipWords)));
            sent.resize(kClipWords, 0);
            clip_expected_.push_back({sent, may_lose});
        }
    }

    void on_clip_frame(const Bytes& payload, const TxFrame&)
    {
        check_frame_sequence(3, uint32_t(get(payload, 4, 4)));
        check(get(payload, 2, 2) == 1, "clip frame count %llu", (unsigned long long)get(payload, 2, 2));
        check(payload.size() == 8 + 4 * kClipWords, "clip frame payload of %zu bytes", payload.size());
        std::vector<uint32_t> words;
        for (size_t n = 8; n + 4 <= payload.size(); n += 4)
            words.push_back(uint32_t(get(payload, n, 4)));
        ++clip_frames_;
        while (!clip_expected_.empty() && clip_expected_.front().first != words && clip_expected_.front().second) {
            clip_expected_.pop_front();
            ++clips_skipped_;
        }
        if (clip_expected_.empty()) {
            fail("clip frame %08x that was not expected", words.empty() ? 0 : words[0]);
            return;
        }
        if (clip_expected_.front().first != words)
            fail("clip frame %08x differs from the expected frame %08x", words.empty() ? 0 : words[0],
                 clip_expected_.front().first[0]);
        clip_expected_.pop_front();
    }

    // ========================================================================
    // Accessors
    // ========================================================================
    uint64_t card_mac() const { return uint64_t(plain_.at(0x010)) << 32 | plain_.at(0x011); }
    uint32_t card_ip() const { return plain_.at(0x012); }

    // Frames other than responses may carry the addresses in force before
    // the next change, because eth_tx copies them between frames.
    void allow_previous_addresses()
    {
        previous_allowed_ = true;
        previous_mac_ = card_mac();
        previous_ip_ = card_ip();
    }

    uint32_t live_value(uint16_t address) const
    {
        const int k = live_index(address);
        return dut_->config_live[k];
    }

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    std::string name_;
    std::mt19937_64 random_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Veth_unit_top> dut_;
    Clock clocks_[kClocks];
    uint64_t now_ = 0;
    int errors_ = 0;
    int checks_ = 0;
    bool up_ = false;
    bool no_wait_ = false;
    bool previous_allowed_ = false;
    uint64_t previous_mac_ = 0;
    uint32_t previous_ip_ = 0;
    int closed_domain_ = -1;


    // register model
    std::map<uint16_t, RegisterSpec> map_;
    std::map<uint16_t, uint32_t> shadow_, live_, plain_;
    std::map<uint16_t, uint32_t> counter_expect_;
    uint32_t control_ = 3;
    uint32_t reset_armed_ = 0;
    bool pending_ = false;
    bool bound_ = false, bound_next_ = false, bound_model_ = false;
    Host binding_{}, binding_next_{};
    uint32_t next_request_ = 0x100;
    std::deque<ExpectedResponse> responses_expected_;
    std::deque<Bytes> arp_expected_;
    int arp_replies_ = 0;

    // PHY
    std::deque<RxFrame> rx_queue_;
    std::optional<RxFrame> rx_active_;
    size_t rx_index_ = 0;
    int rx_idle_ = 0;
    uint8_t rx_byte_ = 0, rx_error_ = 0, rx_ctl_low_ = 0;

    TxFrame tx_frame_;
    bool tx_in_frame_ = false;
    uint8_t tx_low_ = 0, tx_ctl_rise_ = 0;
    int tx_idle_bytes_ = 0;
    int tx_frames_seen_ = 0;
    int tx_reset_cycles_ = 0;
    bool txc_reported_ = false;
    int frames_checked_ = 0;
    int cut_frames_ = 0, cut_frames_used_ = 0;
    std::map<int, uint32_t> next_frame_sequence_;

    // pix ports
    bool lines_on_ = false;
    int line_phase_ = 0;
    std::vector<uint64_t> line_pulses_;
    std::deque<RecordItem> records_;
    std::optional<RecordItem> record_active_;
    RecordItem taken_record_;
    int record_wait_ = 0;
    bool record_taken_ = false;
    int closed_cycles_ = 0;
    int held_cycles_ = 0;
    uint64_t held_total_ = 0;
    bool hold_reported_ = false;
    std::deque<RangeItem> ranges_;
    std::optional<RangeItem> range_active_, taken_range_;
    int range_wait_ = 0;
    bool range_taken_ = false;
    bool swath_pulse_now_ = false;
    bool swath_pulse_on_bus_write_ = false;
    std::deque<uint64_t> event_plan_;
    uint16_t event_on_clear_ = 0;
    int releases_ = 0;
    std::map<unsigned, int> reset_request_cycles_;

    uint64_t pix_reset_cycles_ = 0;
    uint64_t ready_in_reset_ = 0;

    std::map<uint32_t, AcceptedRecord> accepted_;
    std::vector<uint32_t> kept_order_;
    std::vector<DroppedRecord> dropped_;
    std::vector<TakenRange> taken_ranges_;
    std::map<uint32_t, WireRecord> wire_;
    bool have_wire_sequence_ = false;
    uint32_t last_wire_sequence_ = 0;
    int record_frames_ = 0;
    std::vector<int> record_frame_sizes_;
    int range_field_cases_ = 0;
    std::string range_field_first_;

    // clips
    std::deque<ClipItem> clips_;
    std::optional<ClipItem> clip_active_;
    size_t clip_index_ = 0;
    int clip_wait_ = 0;
    bool clip_taken_ = false;
    int clips_delivered_ = 0;
    uint32_t clip_serial_ = 0;
    std::deque<std::pair<std::vector<uint32_t>, bool>> clip_expected_;
    int clip_frames_ = 0;
    int clips_skipped_ = 0;
};

// ============================================================================
// Shared steps
// ============================================================================

void bind_host(Bench& bench, const Host& host)
{
    bench.request(host, 2, {{0x150, 0x22F3}}, {}, "binding write");
    bench.wait_responses();
}

// counter read after the scan period
void expect_counters(Bench& bench, const std::map<uint16_t, uint32_t>& values, const char* what)
{
    bench.wait_edges(Bench::kPix, 200);
    std::vector<Entry> entries;
    for (const auto& [address, value] : values) {
        entries.push_back({address, 0});
        bench.counter_expect_[address] = value;
    }
    bench.request(kHostA, 1, entries, {}, what);
    bench.wait_responses();
    for (const auto& [address, value] : values)
        bench.counter_expect_.erase(address);
}

void clear_counters(Bench& bench, const std::vector<uint16_t>& addresses)
{
    std::vector<Entry> entries;
    for (uint16_t address : addresses)
        entries.push_back({address, 0});
    bench.request(kHostA, 2, entries, {}, "counter clear");
    bench.wait_responses();
    for (uint16_t address : addresses)
        bench.counter_expect_.erase(address);
}

// Records lost to a flush never arrive, so the wait for the wire ends
// after a time limit without a failure.
void drain(Bench& bench, uint64_t timeout = Bench::us(400))
{
    bench.run_until([&] { return bench.pix_idle() && bench.clips_.empty() && !bench.clip_active_ && !bench.rx_busy(); },
                    timeout, "the ports to drain");
    bench.lines_on_ = true;
    const uint64_t end = bench.now_ + Bench::us(1000);
    auto sent = [&] {
        for (const auto& entry : bench.accepted_)
            if (!bench.wire_.count(entry.first))
                return false;
        for (const DroppedRecord& d : bench.dropped_)
            if (!bench.covered(d.extent, 0x10))
                return false;
        for (const TakenRange& r : bench.taken_ranges_)
            if (!bench.covered(r.extent, r.cause))
                return false;
        return bench.clip_expected_.empty();
    };
    while (!sent() && bench.now_ < end)
        bench.run_for(Bench::us(2));
    bench.run_for(Bench::us(40));
}

// ============================================================================
// Tests
// ============================================================================
void test_bring_up(Bench& bench)
{
    bench.power_on();

    // ARP
    // One ARP request is held at a time, so the host waits for each reply.
    bench.send_raw(bench.arp_request(kHostA, kCardIp));
    bench.expect_arp_reply(kHostA);
    bench.run_until([&] { return bench.arp_expected_.empty(); }, Bench::us(20), "ARP reply to a broadcast");
    bench.send_raw(bench.arp_request(kHostB, kCardIp, kCardMac));
    bench.expect_arp_reply(kHostB);
    bench.run_until([&] { return bench.arp_expected_.empty(); }, Bench::us(20), "ARP reply to a unicast request");
    bench.send_raw(bench.arp_request(kHostC, kCardIp + 1));
    bench.send_raw(bench.arp_request(kHostC, kCardIp, 0x020000000099ull));
    bench.send_raw(bench.arp_request(kHostC, kCardIp, 0xFFFFFFFFFFFFull, 2));
    bench.run_until([&] { return !bench.rx_busy(); }, Bench::us(50), "ARP requests");
    bench.run_for(Bench::us(10));
    bench.check(bench.arp_replies_ == 2 && bench.arp_expected_.empty(), "%d ARP replies, expected 2",
                bench.arp_replies_);

    // identity and reset values
    std::vector<Entry> card;
    for (uint16_t address : {0x000, 0x001, 0x002, 0x003, 0x004, 0x010, 0x011, 0x012})
        card.push_back({address, 0});
    bench.request(kHostA, 1, card, {}, "identity read");
    std::vector<Entry> filter, features;
    for (uint16_t address = 0x100; address <= 0x11A; ++address)
        filter.push_back({address, 0});
    for (uint16_t address : {0x120, 0x121, 0x122, 0x123, 0x124, 0x125, 0x126, 0x127, 0x128, 0x130, 0x131, 0x132, 0x133,
                             0x134, 0x135, 0x150, 0x151})
        features.push_back({address, 0});
    bench.request(kHostA, 1, filter, {}, "filter reset values");
    bench.request(kHostA, 1, features, {}, "feature reset values");
    bench.wait_responses();

    // live copies
    for (const auto& [address, value] : bench.live_)
        bench.check(bench.live_value(address) == value, "config_live of %03x is %08x, expected %08x", address,
                    bench.live_value(address), value);
}

void test_register_access(Bench& bench)
{
    bench.power_on();

    // several entries in one request
    const std::vector<Entry> writes{{0x100, 0x7F},  {0x118, 0x80}, {0x119, 0x5},  {0x11A, 0x3FF}, {0x121, 0xC},
                                    {0x127, 0x123}, {0x135, 0x40}, {0x151, 0x20}, {0x002, 0x1}};
    bench.request(kHostA, 2, writes, {}, "write of nine registers");
    std::vector<Entry> reads;
    for (const Entry& w : writes)
        reads.push_back({w.address, 0});
    bench.request(kHostA, 1, reads, {}, "read back");
    bench.wait_responses();

    // repeated write, later wins
    bench.request(kHostA, 2, {{0x130, 0x11}, {0x130, 0x22}, {0x131, 0x33}}, {}, "repeated write");
    bench.request(kHostA, 1, {{0x130, 0}, {0x131, 0}}, {}, "read after repeated write");
    bench.wait_responses();

    // field widths and read-only registers
    std::vector<Entry> wide;
    for (uint16_t address : {0x101, 0x119, 0x11A, 0x120, 0x121, 0x122, 0x126, 0x127, 0x130, 0x150, 0x151, 0x010})
        wide.push_back({address, 0xFFFFFFFFu});
    wide.push_back({0x000, 0x12345678});
    wide.push_back({0x001, 0x12345678});
    wide.push_back({0x003, 0xFFFFFFFF});
    wide.push_back({0x004, 0xFFFFFFFF});
    bench.request(kHostA, 2, wide, {}, "write of all ones");
    bench.wait_responses();
    std::vector<Entry> wide_reads;
    for (const Entry& w : wide)
        wide_reads.push_back({w.address, 0});
    bench.request(kHostA, 1, wide_reads, {}, "read of field widths");
    bench.wait_responses();
    bench.request(kHostA, 2, {{0x010, 0x0245}}, {}, "MAC_HIGH restore");
    bench.wait_responses();

    // status 1
    bench.request(kHostA, 2, {{0x119, 0x3}, {0x013, 0x1}}, {}, "write with an unused address");
    bench.request(kHostA, 1, {{0x119, 0}}, {}, "read after refused write");
    bench.request(kHostA, 1, {{0x000, 0}, {0x11B, 0}}, {}, "read of 0x11B");
    bench.request(kHostA, 1, {{0x129, 0}}, {}, "read of unused feature address 0x129");
    bench.request(kHostA, 1, {{0x13F, 0}}, {}, "read of unused feature address 0x13F");
    bench.request(kHostA, 1, {{0x152, 0}}, {}, "read of 0x152");
    bench.request(kHostA, 1, {{0x20B, 0}}, {}, "read of unused counter address 0x20B");
    bench.request(kHostA, 1, {{0x22E, 0}}, {}, "read of unused counter address 0x22E");
    bench.request(kHostA, 2, {{0x218, 0}}, {}, "write to unused counter address 0x218");
    bench.wait_responses();

    // status 2
    RequestShape short_count;
    short_count.count = 3;
    bench.request(kHostA, 2, {{0x119, 0x1}, {0x11A, 0x2}}, short_count, "count 3 with two entries");
    RequestShape zero_count;
    zero_count.count = 0;
    bench.request(kHostA, 1, {}, zero_count, "count 0");
    std::vector<Entry> many(33, Entry{0x000, 0});
    bench.request(kHostA, 1, many, {}, "count 33");
    bench.request(kHostA, 1, {{0x119, 0}, {0x11A, 0}}, {}, "read after status 2");
    bench.wait_responses();

    // largest request
    std::vector<Entry> full;
    for (int k = 0; k < 32; ++k)
        full.push_back({uint16_t(k < 25 ? 0x100 + k : 0x130 + (k - 25) % 6), uint32_t(k * 7)});
    bench.request(kHostA, 2, full, {}, "write of 32 entries");
    for (Entry& e : full)
        e.data = 0;
    bench.request(kHostA, 1, full, {}, "read of 32 entries");
    bench.wait_responses();

    // discarded candidates
    clear_counters(bench, {0x209});
    const Bytes unknown_op = bench.request_frame(kHostA, 3, {{0x000, 0}}, 0x77, {});
    bench.send_raw(unknown_op);
    RequestShape bad_lengths;
    bad_lengths.ip_adjust = 8;
    bench.send_raw(bench.request_frame(kHostA, 1, {{0x000, 0}}, 0x78, bad_lengths));
    RequestShape short_udp;
    short_udp.udp_adjust = -8;
    short_udp.ip_adjust = 0;
    bench.send_raw(bench.request_frame(kHostA, 1, {}, 0x79, short_udp));
    bench.run_until([&] { return !bench.rx_busy(); }, Bench::us(50), "discarded requests");
    expect_counters(bench, {{0x209, 3}}, "REQUESTS_DISCARDED after three bad candidates");

    // reset request release
    bench.request(kHostA, 2, {{0x002, 0x3 | (1u << 11)}}, {}, "CONTROL reset request for mem");
    bench.wait_responses();
    bench.wait_edges(Bench::kPix, 40);
    bench.check(bench.releases_ > 0, "request_release never pulsed");
    bench.check(bench.reset_request_cycles_[1u << 3] == 16, "reset_request for mem high for %d pix cycles, expected 16",
                bench.reset_request_cycles_[1u << 3]);
    bench.request(kHostA, 1, {{0x002, 0}}, {}, "CONTROL read after a reset request");
    bench.wait_responses();
}

void test_frame_errors(Bench& bench)
{
    bench.power_on();
    clear_counters(bench, {0x208, 0x209});

    const Bytes good = bench.request_frame(kHostA, 1, {{0x000, 0}}, 0x55, {});
    bench.send_raw(good, 7, true);       // bad FCS
    bench.send_raw(good, 7, false, 30);  // RX_ER inside the frame
    Bytes runt(good.begin(), good.begin() + 40);
    bench.send_raw(runt);  // 44 bytes with FCS
    bench.run_until([&] { return !bench.rx_busy(); }, Bench::us(50), "bad frames");
    expect_counters(bench, {{0x208, 3}, {0x209, 0}}, "FRAME_ERRORS after three bad frames");

    // preamble lengths
    bench.request(kHostA, 1, {{0x001, 0}}, {}, "request with 7 preamble bytes");
    bench.wait_responses();
    for (int preamble : {0, 1, 15}) {
        const uint32_t sequence = bench.next_request_;
        bench.request(kHostA, 1, {{0x001, 0}}, {}, "request with another preamble");
        bench.rx_queue_.back().bytes.erase(bench.rx_queue_.back().bytes.begin(),
                                           bench.rx_queue_.back().bytes.begin() + 7);
        bench.rx_queue_.back().bytes.insert(bench.rx_queue_.back().bytes.begin(), size_t(preamble), uint8_t(0x55));
        bench.rx_queue_.back().error.assign(bench.rx_queue_.back().bytes.size(), 0);
        (void)sequence;
        bench.wait_responses();
    }

    // RX_ER in the preamble
    bench.send_raw(good, 7, false, 2);
    bench.send_raw(good, 7, false, 0);
    // frames that are no candidates
    RequestShape shape;
    shape.destination_mac = 0x02000000DEADull;
    bench.send_raw(bench.request_frame(kHostA, 1, {{0x000, 0}}, 0x60, shape));
    shape = {};
    shape.destination_ip = 0xC0A80AFEu;
    bench.send_raw(bench.request_frame(kHostA, 1, {{0x000, 0}}, 0x61, shape));
    shape = {};
    shape.destination_port = 17989;
    bench.send_raw(bench.request_frame(kHostA, 1, {{0x000, 0}}, 0x62, shape));
    shape = {};
    shape.bad_checksum = true;
    bench.send_raw(bench.request_frame(kHostA, 1, {{0x000, 0}}, 0x63, shape));
    shape = {};
    shape.fragment = 0x2000;
    bench.send_raw(bench.request_frame(kHostA, 1, {{0x000, 0}}, 0x64, shape));
    shape = {};
    shape.version_ihl = 0x46;
    bench.send_raw(bench.request_frame(kHostA, 1, {{0x000, 0}}, 0x65, shape));
    shape = {};
    shape.protocol = 6;
    bench.send_raw(bench.request_frame(kHostA, 1, {{0x000, 0}}, 0x66, shape));
    bench.run_until([&] { return !bench.rx_busy(); }, Bench::us(50), "dropped frames");

    // DF and reserved flag ignored
    shape = {};
    shape.fragment = 0x8000;
    bench.request(kHostA, 1, {{0x000, 0}}, shape, "request with the reserved flag set and DF clear");
    bench.wait_responses();
    expect_counters(bench, {{0x208, 3}, {0x209, 0}}, "counters after silently dropped frames");
}

void test_binding(Bench& bench)
{
    // Every write binds, so the counters keep their power-on zero here.
    bench.power_on();

    // before any binding
    bench.offer_record(7, 100, 3, 10);
    bench.offer_record(7, 120, 0, 10);
    bench.offer_record(7, 140, 0xFFFF, 10, 150);
    bench.offer_clip(kClipWords, 10, false);
    bench.run_until([&] { return bench.pix_idle() && !bench.clip_active_ && bench.clips_.empty(); }, Bench::us(40),
                    "records before binding");
    bench.run_for(Bench::us(20));
    bench.check(bench.dropped_.size() == 3 && bench.accepted_.empty(),
                "%zu records dropped and %zu accepted before binding", bench.dropped_.size(), bench.accepted_.size());
    bench.check(bench.clip_frames_ == 0 && bench.record_frames_ == 0, "frames sent before any binding");

    // Records back to back before any binding are dropped without a hold,
    // while their ranges wait in the queue
    for (int k = 0; k < 20; ++k)
        bench.offer_record(7, 200 + 2 * uint32_t(k), 1, 0);
    bench.run_until([&] { return bench.pix_idle(); }, Bench::us(40), "a record burst before binding");
    bench.run_for(Bench::us(5));
    bench.check(bench.dropped_.size() == 23 && bench.accepted_.empty(),
                "%zu records dropped and %zu accepted before binding, expected 23 and 0", bench.dropped_.size(),
                bench.accepted_.size());

    // no binding by reads or refusals
    bench.request(kHostB, 1, {{0x003, 0}}, {}, "STATUS read before binding");
    bench.request(kHostC, 2, {{0x119, 1}, {0x014, 1}}, {}, "refused write");
    bench.request(kHostA, 1, {{0x003, 0}}, {}, "STATUS still unbound");
    bench.wait_responses();
    expect_counters(bench, {{0x201, 0}, {0x202, 23}}, "drops counted before binding");

    // binding to host A
    bench.request(kHostA, 2, {{0x11A, 41}}, {}, "binding write from host A");
    bench.request(kHostB, 1, {{0x003, 0}}, {}, "STATUS bound, read from host B");
    bench.wait_responses();
    bench.lines_on_ = true;
    for (int k = 0; k < 6; ++k)
        bench.offer_record(7, 200 + 10 * uint32_t(k), 2, 30);
    bench.offer_clip(kClipWords, 20);
    drain(bench);

    // binding moves to host B
    bench.request(kHostB, 2, {{0x11A, 42}}, {}, "binding write from host B");
    bench.wait_responses();
    for (int k = 0; k < 6; ++k)
        bench.offer_record(7, 300 + 10 * uint32_t(k), 2, 30);
    bench.offer_clip(kClipWords, 20);
    drain(bench);
    bench.check(bench.clip_frames_ == 2, "%d clip frames, expected 2", bench.clip_frames_);
    bench.check_records(false);
}

void test_address_change(Bench& bench)
{
    bench.power_on();
    bind_host(bench, kHostA);

    // new card addresses
    bench.request(kHostA, 2, {{0x011, 0x11223344}, {0x012, 0xC0A80A77}}, {}, "new card MAC and IPv4 address");
    bench.wait_responses();
    bench.request(kHostA, 1, {{0x011, 0}, {0x012, 0}}, {}, "read at the new address");
    bench.wait_responses();

    // old addresses ignored
    RequestShape old_mac;
    old_mac.destination_mac = kCardMac;
    bench.request(kHostA, 1, {{0x000, 0}}, old_mac, "request to the old MAC", false, true);
    bench.send_raw(bench.arp_request(kHostA, kCardIp));
    bench.send_raw(bench.arp_request(kHostA, 0xC0A80A77));
    bench.expect_arp_reply(kHostA);
    bench.run_until([&] { return !bench.rx_busy(); }, Bench::us(50), "address requests");
    bench.run_for(Bench::us(10));
    bench.check(bench.arp_expected_.empty() && bench.arp_replies_ == 1,
                "%d ARP replies for the new address, expected 1", bench.arp_replies_);

    // records from the new addresses
    bench.lines_on_ = true;
    for (int k = 0; k < 3; ++k)
        bench.offer_record(2, 40 + uint32_t(k), 1, 50);
    drain(bench);

    bench.request(kHostA, 2, {{0x011, 0x544E4100}, {0x012, kCardIp}}, {}, "address restore");
    bench.wait_responses();
    bench.settle_responses();
    bench.check_records(false);
}

void burst(Bench& bench, uint16_t swath, uint32_t top, int records);

// Record frames back to back leave eth_tx idle for a few cycles between
// frames only. The response to an address write must still carry the new
// address.
void test_address_under_records(Bench& bench)
{
    bench.power_on();
    bind_host(bench, kHostA);
    bench.lines_on_ = true;
    burst(bench, 5, 100, 700);
    bench.run_until([&] { return bench.record_frames_ >= 2; }, Bench::us(100), "two record frames");

    bench.allow_previous_addresses();
    int frames_before = bench.record_frames_;
    bench.request(kHostA, 2, {{0x012, 0x0A0B0C0D}}, {}, "new IPv4 address under record traffic");
    bench.wait_responses();
    bench.check(bench.record_frames_ > frames_before, "%d record frames around the response, expected 1 or more",
                bench.record_frames_ - frames_before);

    // The ARP request follows once the next write has been carried out,
    // so its reply leaves ahead of the response.
    bench.allow_previous_addresses();
    frames_before = bench.record_frames_;
    bench.request(kHostA, 2, {{0x012, 0x0A0B0C0E}}, {}, "second IPv4 address under record traffic");
    bench.run_for(Bench::us(2));
    bench.send_raw(bench.arp_request(kHostA, 0x0A0B0C0E));
    bench.expect_arp_reply(kHostA);
    bench.wait_responses();
    bench.run_until([&] { return bench.arp_expected_.empty(); }, Bench::us(50), "ARP reply for the new address");
    bench.check(bench.arp_replies_ == 1, "%d ARP replies for the new address, expected 1", bench.arp_replies_);
    bench.check(bench.record_frames_ > frames_before, "%d record frames around the ARP reply, expected 1 or more",
                bench.record_frames_ - frames_before);
    drain(bench, Bench::us(2000));

    bench.request(kHostA, 2, {{0x012, kCardIp}}, {}, "address restore");
    bench.wait_responses();
    bench.settle_responses();
    bench.check_records(false);
}

void test_record_batching(Bench& bench)
{
    bench.power_on();
    bind_host(bench, kHostA);

    // full frame without line pulses
    for (int k = 0; k < 32; ++k)
        bench.offer_record(4, 1000 + uint32_t(k), 1, 6);
    bench.run_until([&] { return bench.record_frames_ >= 1; }, Bench::us(30),
                    "a frame of 32 records without line pulses");
    bench.check(!bench.record_frame_sizes_.empty() && bench.record_frame_sizes_[0] == 32,
                "first frame holds %d records, expected 32",
                bench.record_frame_sizes_.empty() ? 0 : bench.record_frame_sizes_[0]);

    // four-line limit
    bench.lines_on_ = true;
    const size_t before = bench.kept_order_.size();
    for (int k = 0; k < 40; ++k)
        bench.offer_record(4, 2000 + 3 * uint32_t(k), 2, int(bench.random_() % 1500) + 5);
    drain(bench, Bench::us(2000));
    const uint64_t allowance = Bench::us(2);
    for (size_t n = before; n < bench.kept_order_.size(); ++n) {
        const uint32_t sequence = bench.kept_order_[n];
        const AcceptedRecord& a = bench.accepted_.at(sequence);
        const auto pulse = std::upper_bound(bench.line_pulses_.begin(), bench.line_pulses_.end(), a.time);
        if (bench.line_pulses_.end() - pulse < 4) {
            bench.fail("record %u: fewer than four line pulses after it", sequence);
            continue;
        }
        const auto sent = bench.wire_.find(sequence);
        if (sent == bench.wire_.end())
            continue;
        bench.check(sent->second.frame_start <= pulse[3] + allowance,
                    "record %u sent %.2f us after its fourth line pulse", sequence,
                    (double(sent->second.frame_start) - double(pulse[3])) / 1e6);
    }
    bench.check_records(false);
}

void test_record_burst(Bench& bench)
{
    bench.power_on();
    bind_host(bench, kHostA);
    clear_counters(bench, {0x202});
    bench.lines_on_ = true;

    // Records are offered at about four per microsecond, and the link
    // carries about three. With a binding the port holds them back rather
    // than drop them, and only the lost records are dropped.
    uint32_t top = 10;
    int lost = 0;
    for (int k = 0; k < 3000; ++k) {
        const uint16_t height = uint16_t(bench.random_() % 4);
        bench.offer_record(9, top, height, int(bench.random_() % 5) + 15);
        if (k % 700 == 400) {
            bench.records_.back().bytes[0] = 0x04;
            ++lost;
        }
        top += 1 + uint32_t(bench.random_() % 3);
        if (k % 300 == 150)
            bench.offer_range(9, top + 1, top + 2, 0x01, 3);
    }
    drain(bench, Bench::us(4000));
    bench.check(bench.held_total_ > 0, "no record held back in the burst");
    bench.check(bench.dropped_.size() == size_t(lost) && bench.accepted_.size() == size_t(3000 - lost),
                "%zu records accepted and %zu dropped, expected %d and the %d lost records",
                bench.accepted_.size(), bench.dropped_.size(), 3000 - lost, lost);
    std::printf("  %s: %zu records accepted, %zu dropped, held back for %llu pix cycles, %d record frames\n",
                bench.name_.c_str(), bench.accepted_.size(), bench.dropped_.size(),
                (unsigned long long)bench.held_total_, bench.record_frames_);
    bench.check_records(false);
    expect_counters(bench, {{0x202, uint32_t(lost)}}, "RECORDS_DROPPED after the burst");
}

// ----------------------------------------------------------------------------
// Records held back while a host binding exists
// ----------------------------------------------------------------------------
// A lost record holds only the swath, the top line and the height, with the
// bottom line on rec_line
RecordItem lost_item(Bench& bench, uint16_t swath, uint32_t top, uint16_t height)
{
    const std::array<uint8_t, 32> source = bench.make_record(swath, top, height);
    RecordItem item;
    item.bytes[0] = 0x04;
    for (const size_t k : {8, 9, 22, 23, 24, 25, 26, 27})
        item.bytes[k] = source[k];
    item.line = height ? top + height - 1 : top;
    return item;
}

bool same_but_sequence(const std::array<uint8_t, 32>& a, const std::array<uint8_t, 32>& b)
{
    return std::equal(a.begin(), a.begin() + 4, b.begin()) && std::equal(a.begin() + 8, a.end(), b.begin() + 8);
}

void test_record_hold(Bench& bench)
{
    bench.power_on();
    bind_host(bench, kHostA);
    clear_counters(bench, {0x202});
    bench.lines_on_ = true;

    // A record in every pix cycle, about twenty times the rate at which the
    // link drains the queue, with a lost record among every 200
    std::vector<std::array<uint8_t, 32>> defects;
    int lost = 0;
    uint32_t top = 10;
    for (int k = 0; k < 800; ++k) {
        const uint16_t height = uint16_t(bench.random_() % 4);
        bench.offer_record(9, top, height, 0);
        if (k % 200 == 120) {
            bench.records_.back() = lost_item(bench, 9, top, height);
            ++lost;
        } else {
            defects.push_back(bench.records_.back().bytes);
        }
        top += 1 + uint32_t(bench.random_() % 3);
    }

    // pix resets while the queue has room and while a record is held back
    auto pix_reset = [&](const char* when) {
        const uint64_t reset_before = bench.pix_reset_cycles_;
        const uint64_t ready_before = bench.ready_in_reset_;
        bench.reset_domain(Bench::kPix, 40);
        bench.check(bench.pix_reset_cycles_ > reset_before && bench.ready_in_reset_ == ready_before,
                    "rec_ready high in %llu of %llu cycles of the pix reset %s",
                    (unsigned long long)(bench.ready_in_reset_ - ready_before),
                    (unsigned long long)(bench.pix_reset_cycles_ - reset_before), when);
    };
    bench.run_until([&] { return bench.accepted_.size() >= 50; }, Bench::us(50), "50 records accepted");
    pix_reset("with room in the queue");
    bench.run_until([&] { return bench.held_total_ >= 2000; }, Bench::us(300), "rec_ready held low for 2,000 cycles");
    pix_reset("with a record held back");

    drain(bench, Bench::us(3000));
    bench.check(bench.held_total_ > 0, "rec_ready never held a record back");

    // every defect record accepted once, in the order offered
    std::vector<std::array<uint8_t, 32>> kept;
    int lost_kept = 0, defects_dropped = 0, lost_dropped = 0;
    for (const auto& [sequence, a] : bench.accepted_) {
        if (a.bytes[0] == 0x04)
            ++lost_kept;
        else
            kept.push_back(a.bytes);
    }
    for (const DroppedRecord& d : bench.dropped_)
        (d.type == 0x04 ? lost_dropped : defects_dropped)++;
    size_t order = 0;
    while (order < kept.size() && order < defects.size() && same_but_sequence(kept[order], defects[order]))
        ++order;
    bench.check(defects_dropped == 0, "%d defect records dropped with a binding", defects_dropped);
    bench.check(kept.size() == defects.size() && order == defects.size(),
                "%zu of %zu defect records accepted, the first %zu in the order offered", kept.size(), defects.size(),
                order);
    bench.check(lost_kept == 0 && lost_dropped == lost, "%d of %d lost records dropped, %d accepted", lost_dropped,
                lost, lost_kept);

    // one sequence from zero without a gap, ranges included
    uint32_t next = 0;
    for (const auto& entry : bench.wire_) {
        if (entry.first != next) {
            bench.fail("record sequence %u on the wire where %u was next", entry.first, next);
            break;
        }
        ++next;
    }
    std::printf("  %s: %zu records accepted, %zu dropped, rec_ready held low in %llu cycles\n", bench.name_.c_str(),
                bench.accepted_.size(), bench.dropped_.size(), (unsigned long long)bench.held_total_);
    bench.check_records(false);
    expect_counters(bench, {{0x202, uint32_t(lost)}}, "RECORDS_DROPPED, the lost records alone");
}

void test_record_unbound(Bench& bench)
{
    bench.power_on();

    // a record in every pix cycle before any binding
    for (int k = 0; k < 60; ++k)
        bench.offer_record(3, 100 + 2 * uint32_t(k), 1, 0);
    bench.run_until([&] { return bench.pix_idle(); }, Bench::us(20), "records without a binding");
    bench.check(bench.dropped_.size() == 60 && bench.accepted_.empty(),
                "%zu records dropped and %zu accepted without a binding", bench.dropped_.size(),
                bench.accepted_.size());
    bench.check(bench.held_total_ == 0, "rec_ready low in %llu cycles without a binding",
                (unsigned long long)bench.held_total_);
    expect_counters(bench, {{0x202, 60}}, "RECORDS_DROPPED without a binding");
}

void test_aligner_ranges(Bench& bench)
{
    bench.power_on();

    // Before any binding the ranges wait in the queue until it is full.
    for (int k = 0; k < 256; ++k)
        bench.offer_range(5, 10 * uint32_t(k), 10 * uint32_t(k) + 1, 0x02, 9);
    bench.run_until([&] { return bench.pix_idle(); }, Bench::us(200), "ranges into the queue");

    // merge, load and widen
    bench.offer_range(6, 100, 104, 0x01, 20);
    bench.offer_range(6, 105, 107, 0x01, 20);  // adjacent, merges
    bench.offer_range(6, 103, 110, 0x01, 20);  // overlapping, merges
    bench.offer_range(6, 111, 111, 0x08, 20);  // other cause, new slot
    bench.offer_range(6, 200, 210, 0x40, 20);
    bench.offer_range(6, 300, 301, 0x04, 20);  // fourth slot
    bench.offer_range(7, 5, 6, 0x20, 20);      // widens slot 3 across a swath
    bench.offer_range(8, 0, 1, 0x01, 20);      // widens again
    bench.run_until([&] { return bench.pix_idle(); }, Bench::us(200), "ranges into the store");
    expect_counters(bench, {{0x20A, 2}}, "RANGES_WIDENED with every slot in use");

    bind_host(bench, kHostA);
    drain(bench);
    bench.check_records(false);
}

void test_swath_start_copy(Bench& bench)
{
    bench.power_on();

    // shadow write
    bench.request(kHostA, 2, {{0x105, 0x33}, {0x122, 0x10}, {0x150, 0x1111}}, {}, "shadow write");
    bench.request(kHostA, 1, {{0x003, 0}}, {}, "STATUS pending after a shadow write");
    bench.wait_responses();
    bench.check(bench.live_value(0x105) == 0xFE && bench.live_value(0x122) == 32 && bench.live_value(0x150) == 0x22F3,
                "live copy changed before the swath start");
    bench.swath_pulse_now_ = true;
    bench.wait_edges(Bench::kPix, 3);
    bench.check(bench.live_value(0x105) == 0x33 && bench.live_value(0x122) == 0x10 && bench.live_value(0x150) == 0x1111,
                "live copy not taken at the swath start pulse");
    bench.request(kHostA, 1, {{0x003, 0}}, {}, "STATUS after the swath start");
    bench.wait_responses();

    // write in the pulse cycle
    bench.swath_pulse_on_bus_write_ = true;
    bench.request(kHostA, 2, {{0x105, 0x44}}, {}, "write in the swath start cycle");
    bench.wait_responses();
    bench.check(!bench.swath_pulse_on_bus_write_, "swath start pulse not placed on the bus write");
    bench.check(bench.live_value(0x105) == 0x33, "write in the pulse cycle reached the live copy (%02x)",
                bench.live_value(0x105));
    bench.request(kHostA, 1, {{0x105, 0}, {0x003, 0}}, {}, "shadow and STATUS after a write in the pulse cycle");
    bench.wait_responses();

    // two writes, one swath start
    bench.request(kHostA, 2, {{0x105, 0x55}}, {}, "first of two writes");
    bench.request(kHostA, 2, {{0x105, 0x66}}, {}, "second of two writes");
    bench.wait_responses();
    bench.swath_pulse_now_ = true;
    bench.wait_edges(Bench::kPix, 3);
    bench.check(bench.live_value(0x105) == 0x66, "live copy %02x after two writes, expected 66",
                bench.live_value(0x105));
}

void test_counters(Bench& bench)
{
    bench.power_on();
    clear_counters(bench, {0x203, 0x204, 0x220});

    // event bursts
    for (int k = 0; k < 300; ++k)
        bench.event_plan_.push_back((k % 3 == 0 ? uint64_t(1) << 3 : 0) | (k < 200 ? uint64_t(1) << 4 : 0) |
                                    (k % 7 == 0 ? uint64_t(1) << 0x20 : 0));
    bench.run_until([&] { return bench.event_plan_.empty(); }, Bench::us(20), "counter events");
    expect_counters(bench, {{0x203, 100}, {0x204, 200}, {0x220, 43}}, "counter totals");

    // The event is placed in the strobe cycle of the clear, in which the
    // write takes effect.
    bench.event_on_clear_ = 0x203;
    clear_counters(bench, {0x203});
    bench.check(bench.event_on_clear_ == 0, "event not placed on the clear");
    expect_counters(bench, {{0x203, 1}, {0x204, 200}}, "counter after a clear that met an event");
}

void test_clips(Bench& bench)
{
    bench.power_on();
    bind_host(bench, kHostA);
    clear_counters(bench, {0x201});

    bench.offer_clip(kClipWords, 5);
    bench.offer_clip(100, 5);  // early last flag, padded
    bench.offer_clip(300, 5);  // long, truncated
    bench.offer_clip(1, 5);
    for (int k = 0; k < 12; ++k)  // more than the FIFO holds
        bench.offer_clip(kClipWords, 0);
    drain(bench, Bench::us(1000));
    bench.check(bench.clip_frames_ == 16, "%d clip frames, expected 16", bench.clip_frames_);
    bench.check(bench.clip_expected_.empty(), "%zu clip frames missing", bench.clip_expected_.size());
    expect_counters(bench, {{0x201, 0}}, "CLIPS_LOST without a reset");
}

// ----------------------------------------------------------------------------
// Resets of one domain alone
// ----------------------------------------------------------------------------
void traffic(Bench& bench, uint16_t swath, uint32_t top, int records, int clips)
{
    for (int k = 0; k < records; ++k)
        bench.offer_record(swath, top + 4 * uint32_t(k), uint16_t(1 + bench.random_() % 3),
                           int(bench.random_() % 40) + 5);
    for (int k = 0; k < clips; ++k)
        bench.offer_clip(kClipWords, int(bench.random_() % 200));
    bench.offer_range(swath, top + 4 * uint32_t(records) + 10, top + 4 * uint32_t(records) + 12, 0x02, 50);
}

// A record burst keeps the link busy with record frames, so clip frames
// stay in their FIFO.
void burst(Bench& bench, uint16_t swath, uint32_t top, int records)
{
    for (int k = 0; k < records; ++k)
        bench.offer_record(swath, top + 2 * uint32_t(k), uint16_t(bench.random_() % 3), int(bench.random_() % 4) + 5);
}

void test_reset_eth_tx(Bench& bench)
{
    bench.power_on();
    bind_host(bench, kHostA);
    clear_counters(bench, {0x201});
    bench.lines_on_ = true;

    burst(bench, 11, 100, 1500);
    bench.run_until([&] { return bench.accepted_.size() >= 300; }, Bench::us(200), "the record queue to fill");
    for (int k = 0; k < 3; ++k)
        bench.offer_clip(kClipWords, 0, true, true);
    bench.run_until([&] { return bench.clips_delivered_ >= 3; }, Bench::us(60), "clips into the FIFO");

    // reset request answered first
    bench.request(kHostA, 2, {{0x002, 0x3 | (1u << 12)}}, {}, "CONTROL eth_tx reset request");
    bench.wait_responses();
    bench.check(bench.reset_request_cycles_[1u << 4] == 16, "reset_request for eth_tx high for %d pix cycles",
                bench.reset_request_cycles_[1u << 4]);
    bench.check(bench.clip_frames_ == 0, "clip frames sent during the record burst");

    // reset with records arriving
    bench.reset_domain(Bench::kTx, 10);

    traffic(bench, 11, 5000, 10, 2);
    drain(bench, Bench::us(2000));
    bench.check_records(true);
    bench.check(bench.clips_skipped_ == 3, "%d clip frames lost in the eth_tx reset, expected 3", bench.clips_skipped_);
    expect_counters(bench, {{0x201, 3}}, "CLIPS_LOST after the eth_tx reset");
    bench.request(kHostA, 1, {{0x003, 0}, {0x150, 0}}, {}, "register read after the eth_tx reset");
    bench.wait_responses();
}

void test_reset_eth_rx(Bench& bench)
{
    bench.power_on();
    bind_host(bench, kHostA);
    bench.lines_on_ = true;
    traffic(bench, 12, 100, 30, 2);

    // request during the reset, then at release
    bench.run_until([&] { return bench.cycles(Bench::kRx) > 0; }, Bench::us(1), "eth_rx");
    uint64_t first_byte = 0;
    uint64_t release_edge = 0;
    bench.reset_domain(
        Bench::kRx, 150,
        [&] {
            bench.no_wait_ = true;
            release_edge = bench.cycles(Bench::kRx);
            bench.request(kHostA, 2, {{0x11A, 77}}, {}, "request starting in the first cycle after release", false,
                          false, &first_byte);
            bench.no_wait_ = false;
        },
        [&] {
            bench.no_wait_ = true;
            bench.request(kHostA, 1, {{0x000, 0}}, {}, "request during the eth_rx reset", false, true);
            bench.no_wait_ = false;
            bench.check(bench.dut_->eth_rx_rst, "eth_rx not in reset");
        });
    bench.wait_responses();
    bench.settle_responses();
    bench.check(first_byte == release_edge + 1,
                "first byte of the request at eth_rx edge %llu, reset released at edge %llu",
                (unsigned long long)first_byte, (unsigned long long)release_edge);
    bench.request(kHostA, 1, {{0x11A, 0}}, {}, "read back after the eth_rx reset");
    drain(bench);
    bench.settle_responses();
    bench.check_records(false);
}

void test_reset_pix(Bench& bench)
{
    bench.power_on();
    bind_host(bench, kHostA);
    bench.lines_on_ = true;
    bench.request(kHostA, 2, {{0x107, 0x21}}, {}, "shadow write before the pix reset");
    bench.wait_responses();
    traffic(bench, 13, 100, 40, 2);
    bench.run_until([&] { return bench.kept_order_.size() >= 10; }, Bench::us(100), "records before the reset");

    // request during the reset
    bench.reset_domain(
        Bench::kPix, 200,
        [&] {
            // record and range at release
            bench.record_active_ = RecordItem{bench.make_record(13, 900, 2), 905, 0};
            bench.present_record();
            bench.range_active_ = RangeItem{13, 950, 951, 0x20, 0};
            bench.present_range();
        },
        [&] {
            bench.no_wait_ = true;
            bench.request(kHostA, 2, {{0x108, 0x5}}, {}, "write during the pix reset", false, true);
            bench.no_wait_ = false;
        });
    bench.wait_edges(Bench::kPix, 1);
    bench.check(!bench.record_active_ && !bench.range_active_,
                "record or range in the first cycle after release not taken");

    // repeat and read back
    bench.request(kHostA, 2, {{0x108, 0x5}}, {}, "repeated write after the pix reset");
    bench.request(kHostA, 1, {{0x107, 0}, {0x108, 0}, {0x003, 0}}, {}, "registers after the pix reset");
    drain(bench, Bench::us(800));
    bench.settle_responses();
    bench.check(bench.live_value(0x107) == 0x01, "live copy changed by the pix reset");
    bench.check_records(false);
}

void test_reset_mem(Bench& bench)
{
    bench.power_on();
    bind_host(bench, kHostA);
    clear_counters(bench, {0x201});
    bench.lines_on_ = true;

    // three whole frames and a cut one
    burst(bench, 14, 100, 1500);
    bench.run_until([&] { return bench.accepted_.size() >= 300; }, Bench::us(200), "the record queue to fill");
    for (int k = 0; k < 4; ++k)
        bench.offer_clip(kClipWords, 0, true, true);
    bench.run_until([&] { return bench.clips_delivered_ >= 3 && bench.clip_index_ > 100; }, Bench::us(80),
                    "clips into the FIFO");
    bench.run_for(Bench::us(2));

    bench.reset_domain(Bench::kMem, 10, [&] {
        // new clip at release
        bench.clip_active_.reset();
        bench.clips_.clear();
        bench.offer_clip(kClipWords, 0);
        bench.clip_active_ = bench.clips_.front();
        bench.clips_.pop_front();
        bench.clip_index_ = 0;
        bench.present_clip();
    });
    bench.offer_clip(kClipWords, 10);
    drain(bench, Bench::us(2000));
    bench.check(bench.clip_expected_.empty(), "%zu clip frames after the mem reset not sent",
                bench.clip_expected_.size());
    bench.check(bench.clips_skipped_ == 4, "%d clip frames lost in the mem reset, expected 4", bench.clips_skipped_);
    expect_counters(bench, {{0x201, 3}}, "CLIPS_LOST after the mem reset, the three whole frames");
    bench.check_records(false);
}

}  // namespace

// ============================================================================
// Main
// ============================================================================
int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);

    struct Test {
        const char* name;
        void (*run)(Bench&);
    };
    const std::vector<Test> tests{
        {"bring_up", test_bring_up},
        {"register_access", test_register_access},
        {"frame_errors", test_frame_errors},
        {"binding", test_binding},
        {"address_change", test_address_change},
        {"address_under_records", test_address_under_records},
        {"record_batching", test_record_batching},
        {"record_burst", test_record_burst},
        {"record_hold", test_record_hold},
        {"record_unbound", test_record_unbound},
        {"aligner_ranges", test_aligner_ranges},
        {"swath_start_copy", test_swath_start_copy},
        {"counters", test_counters},
        {"clips", test_clips},
        {"reset_eth_tx", test_reset_eth_tx},
        {"reset_eth_rx", test_reset_eth_rx},
        {"reset_pix", test_reset_pix},
        {"reset_mem", test_reset_mem},
    };

    const char* only = std::getenv("ETH_TEST");
    int passed = 0, failed = 0;
    uint64_t seed = 0xE7400;
    for (const Test& test : tests) {
        ++seed;
        if (only && std::strcmp(only, test.name) != 0)
            continue;
        Bench bench(test.name, seed);
        test.run(bench);
        bench.finish();
        const bool ok = bench.errors() == 0 && bench.checks() > 0;
        std::printf("%s %-18s %4d checks  %3d frames  %d errors\n", ok ? "PASS" : "FAIL", test.name, bench.checks(),
                    bench.frames_checked_, bench.errors());
        (ok ? passed : failed)++;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
