// 16M x 32 SDR SDRAM with sparse storage and timing checks, in memory clocks.
#pragma once

#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <string>
#include <unordered_map>
#include <vector>

#ifndef TB_SDRAM_READ_DELAY
#define TB_SDRAM_READ_DELAY 4
#endif

struct SdramPins {
    bool cs_n, ras_n, cas_n, we_n, cke;
    int ba, addr, dqm;
    uint32_t dq_out;
    bool dq_oe;
};

struct SdramWrite {
    double time_ps;
    uint32_t address;
    uint32_t data;
};

class SdramModel {
public:
    // Timing in clocks at 135 MHz
    int t_rcd = 3, t_rp = 3, t_ras = 6, t_rc = 9, t_wr = 2, t_rfc = 9, t_mrd = 2, cas_latency = 3;
    int refresh_limit = 1054;                     // 7.8 us
    int init_cycles = 13500;
    int read_delay = TB_SDRAM_READ_DELAY;         // READ at the pins to the controller's capture edge

    SdramModel(const char* name, uint32_t seed) : name_(name), seed_(seed) {}

    // Sampled before the rising edge: the pins the DUT presents at this edge
    void edge(const SdramPins& pins, double time_ps) {
        ++cycle_;
        now_ps_ = time_ps;
        if (pins.dq_oe && read_data_due(cycle_)) error("DQ driven while read data is due");
        if (!pins.cke) {
            // CKE falls only in a controller reset, which must initialise again
            if (initialised_) controller_reset(false);
            return;
        }
        if (pins.cs_n) return;
        int command = (pins.ras_n << 2) | (pins.cas_n << 1) | pins.we_n;
        if (command == 7) return;

        if (cycle_ < busy_until_) error(std::string("command inside tRFC or tMRD: ") + name_of(command));
        if (!seen_command_since_start_) {
            seen_command_since_start_ = true;
            if (power_up_ && cycle_ < init_cycles) error("first command before the power-up wait");
        }

        Bank& bank = banks_[pins.ba & 3];
        switch (command) {
        case 3: {                                   // ACTIVE
            if (!initialised_) error("ACTIVE before initialisation");
            if (bank.open) error("ACTIVE to an open bank");
            if (cycle_ - bank.precharged < t_rp) error("tRP");
            if (cycle_ - bank.activated < t_rc) error("tRC");
            bank.open = true;
            bank.row = pins.addr & 0x1FFF;
            bank.activated = cycle_;
            bank.column_last = false;
            break;
        }
        case 5:                                     // READ
        case 4: {                                   // WRITE
            bool write = command == 4;
            if (!bank.open) {
                error(write ? "WRITE to a closed bank" : "READ to a closed bank");
                break;
            }
            if (cycle_ - bank.activated < t_rcd) error("tRCD");
            uint32_t address = (uint32_t(bank.row) << 11) | (uint32_t(pins.ba & 3) << 9) | (pins.addr & 0x1FF);
            last_column_ = cycle_;
            last_column_write = write;
            last_column_address = address;
            bank.column_last = true;
            bank.last_write = write;
            if (write) {
                if (!pins.dq_oe) error("WRITE without DQ driven");
                store(address, pins.dq_out, pins.dqm);
                bank.written = cycle_;
                ++writes;
            } else {
                reads_.push_back({cycle_ + cas_latency, load(address)});
                ++read_count;
            }
            if (pins.addr & 0x400) close(bank, true);
            break;
        }
        case 2: {                                   // PRECHARGE
            bool all = pins.addr & 0x400;
            for (int b = 0; b < 4; ++b)
                if (all || b == (pins.ba & 3)) close(banks_[b], banks_[b].open);
            if (all && !initialised_) init_step_ = std::max(init_step_, 1);
            break;
        }
        case 1: {                                   // AUTO REFRESH
            for (auto& b : banks_) {
                if (b.open) error("AUTO REFRESH with a bank open");
                if (cycle_ - b.precharged < t_rp) error("tRP before AUTO REFRESH");
            }
            busy_until_ = cycle_ + t_rfc;
            ++all_refreshes;
            if (initialised_) {
                ++refreshes;
                if (last_refresh_ >= 0) {
                    long gap = cycle_ - last_refresh_;
                    if (gap > max_refresh_gap) max_refresh_gap = gap;
                    if (gap > refresh_limit) error("refresh interval " + std::to_string(gap) + " clocks");
                }
                last_refresh_ = cycle_;
            } else if (init_step_ >= 1) {
                ++init_refreshes_;
            }
            break;
        }
        case 0: {                                   // LOAD MODE
            for (auto& b : banks_)
                if (b.open) error("LOAD MODE with a bank open");
            if (pins.addr != 0x030 || (pins.ba & 3) != 0) error("mode register value");
            if (init_step_ < 1 || init_refreshes_ < 8) error("LOAD MODE before PRECHARGE ALL and 8 refreshes");
            busy_until_ = cycle_ + t_mrd;
            initialised_ = true;
            ++inits;
            last_refresh_ = cycle_;
            break;
        }
        default:
            error("BURST TERMINATE");
        }
    }

    // Driven after the rising edge: the DQ value the DUT samples at the next edge.
    // A read delay beyond CL + 1 holds the data back by whole clocks, as the
    // FPGA DQ input delay does, while the bus itself keeps the SDRAM timing.
    uint32_t dq_in() {
        long seen = cycle_ + 1 - (read_delay - cas_latency - 1);
        while (!reads_.empty() && reads_.front().due < seen) reads_.pop_front();
        if (!reads_.empty() && reads_.front().due == seen) return reads_.front().data;
        return junk(uint32_t(cycle_) * 2654435761u);
    }

    // The controller was reset: a new initialisation sequence must follow
    void controller_reset(bool power_up) {
        if (!initialised_ && !power_up) return;
        initialised_ = false;
        init_step_ = 0;
        init_refreshes_ = 0;
        last_refresh_ = -1;
        power_up_ = power_up;
        if (power_up) cycle_ = 0;
        seen_command_since_start_ = false;
        reads_.clear();
        // A burst cut by the reset leaves its row open after a column command
        for (auto& b : banks_)
            if (b.open && b.column_last) {
                interrupted_ = true;
                interrupted_write_ = b.last_write;
            }
    }

    uint32_t load(uint32_t address) const {
        auto it = memory_.find(address);
        return it == memory_.end() ? junk(address) : it->second;
    }
    bool written(uint32_t address) const { return memory_.count(address) != 0; }
    uint32_t power_up(uint32_t address) const { return junk(address); }
    void preload(uint32_t address, uint32_t data) { memory_[address] = data; }

    bool initialised() const { return initialised_; }
    bool row_open() const {
        for (auto& b : banks_)
            if (b.open) return true;
        return false;
    }
    long cycle() const { return cycle_; }
    long last_column_cycle() const { return last_column_; }
    bool take_interrupted(bool* write) {
        bool value = interrupted_;
        if (write) *write = interrupted_write_;
        interrupted_ = false;
        return value;
    }

    std::function<void(const std::string&)> on_error;
    std::function<void(uint32_t, uint32_t)> on_write;
    std::vector<SdramWrite>* write_log = nullptr;

    void reseed(uint32_t seed) { seed_ = seed; }
    bool last_column_write = false;
    uint32_t last_column_address = 0;
    long masked_writes = 0;                       // column writes with all four DQM bits high

    long refreshes = 0, all_refreshes = 0, writes = 0, read_count = 0, inits = 0, max_refresh_gap = 0;
    int errors = 0;

private:
    struct Bank {
        bool open = false;
        int row = 0;
        long activated = -1000, precharged = -1000, written = -1000;
        bool column_last = false, last_write = false;
    };
    struct PendingRead {
        long due;
        uint32_t data;
    };

    static const char* name_of(int command) {
        static const char* names[8] = {"LOAD MODE", "AUTO REFRESH", "PRECHARGE", "ACTIVE", "WRITE", "READ", "BURST TERMINATE", "NOP"};
        return names[command & 7];
    }

    void close(Bank& bank, bool was_open) {
        if (was_open) {
            if (cycle_ - bank.activated < t_ras) error("tRAS");
            if (cycle_ - bank.written < t_wr) error("tWR");
        }
        bank.precharged = cycle_;
        bank.open = false;
    }

    bool read_data_due(long cycle) const {
        for (auto& r : reads_)
            if (r.due == cycle) return true;
        return false;
    }

    void store(uint32_t address, uint32_t data, int dqm) {
        uint32_t old = load(address);
        uint32_t mask = 0;
        for (int b = 0; b < 4; ++b)
            if (!(dqm >> b & 1)) mask |= 0xFFu << (8 * b);
        if (!mask) {
            ++masked_writes;
            return;
        }
        uint32_t value = (old & ~mask) | (data & mask);
        memory_[address] = value;
        if (write_log) write_log->push_back({now_ps_, address, value});
        if (on_write) on_write(address, value);
    }

    uint32_t junk(uint32_t x) const {
        x ^= seed_ * 0x9E3779B1u;
        x ^= x >> 16;
        x *= 0x7feb352dU;
        x ^= x >> 15;
        x *= 0x846ca68bU;
        x ^= x >> 16;
        return x;
    }

    void error(const std::string& what) {
        ++errors;
        if (on_error) on_error(std::string("SDRAM ") + name_ + ": " + what);
    }

    std::string name_;
    uint32_t seed_;
    std::unordered_map<uint32_t, uint32_t> memory_;
    Bank banks_[4];
    std::deque<PendingRead> reads_;
    long cycle_ = 0, busy_until_ = 0, last_refresh_ = -1, last_column_ = -1;
    double now_ps_ = 0;
    bool initialised_ = false, power_up_ = true, seen_command_since_start_ = false, interrupted_ = false;
    bool interrupted_write_ = false;
    int init_step_ = 0, init_refreshes_ = 0;
};
