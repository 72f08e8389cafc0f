// I2C target acting as the register file of an SDI chip, with a bus timing checker.
#pragma once

#include <algorithm>
#include <cstdint>
#include <functional>
#include <map>
#include <string>

// Smallest and largest value of one bus figure, in ns
struct BusFigure {
    double least = 1e300, most = -1e300;
    long count = 0;
    void add(double ns) {
        least = std::min(least, ns);
        most = std::max(most, ns);
        ++count;
    }
};

// An open-drain line with its pull-up. A pulled line falls at once. A
// released one charges from 0 V with the time constant that gives rise_ns
// from 0.3 to 0.7 VDD, so it passes 0.3 VDD 0.421 rise_ns and 0.7 VDD 1.421
// rise_ns after the release.
struct BusLine {
    static constexpr double VIL_RISES = 0.42096, VIH_RISES = 1.42096;
    bool pulled = false;
    double released_ns = -1e300;
    void drive(bool pull, double ns) {
        if (pulled && !pull) released_ns = ns;
        pulled = pull;
    }
    double vil_at(double rise_ns) const { return released_ns + VIL_RISES * rise_ns; }
    bool above_vil(double ns, double rise_ns) const { return !pulled && ns >= vil_at(rise_ns); }
    bool above_vih(double ns, double rise_ns) const { return !pulled && ns - released_ns >= VIH_RISES * rise_ns; }
};

class I2cTarget {
public:
    explicit I2cTarget(uint8_t address) : address_(address) {
        for (int n = 0; n < 256; ++n) registers[n] = uint8_t(n * 37 + 5);
    }

    uint8_t registers[256];
    uint8_t pointer = 0;
    double hold_ns = 300;                         // SDA change after SCL falls
    double rise_ns = 0;                           // 0.3 to 0.7 VDD rise time of a released line
    double vil_delay_ns() const { return BusLine::VIL_RISES * rise_ns; }
    long starts = 0, stops = 0, address_acks = 0, address_nacks = 0, bytes_written = 0, bytes_read = 0;
    std::map<std::string, BusFigure> figures;     // tLOW, tHIGH, tHD;STA, tSU;STA, tSU;DAT, tHD;DAT, tSU;STO, tBUF

    bool sda_low() const { return drive_low_; }
    bool scl_low() const { return false; }
    // The master reads each line at 0.3 VDD, the earliest the specification
    // allows it, which makes every time that starts at its reading of a rise
    // the shortest
    bool scl_to_master() const { return scl_to_master_; }
    bool sda_to_master() const { return sda_to_master_; }

    // Called after every evaluation of the design with the master's drives
    void step(bool master_scl_low, bool master_sda_low, double t_ps) {
        if (pending_at_ >= 0 && t_ps >= pending_at_) {
            drive_low_ = pending_low_;
            pending_at_ = -1;
        }
        double ns = t_ps * 1e-3;
        scl_line_.drive(master_scl_low, ns);
        sda_line_.drive(master_sda_low || drive_low_, ns);
        bool scl = scl_line_.above_vih(ns, rise_ns), sda = sda_line_.above_vih(ns, rise_ns);
        scl_to_master_ = scl_line_.above_vil(ns, rise_ns);
        sda_to_master_ = sda_line_.above_vil(ns, rise_ns);

        // The target reads at 0.7 VDD. tLOW and tSU;DAT end where SCL passes
        // 0.3 VDD and tSU;STO where SDA does, the thresholds that the I2C-bus
        // specification draws for them.

        // A data change by the master while SCL is low, where the line
        // becomes valid
        if (master_sda_low != master_sda_low_) {
            if (!scl && scl_fell_ns_ >= 0) master_moved_ = true;
            master_sda_low_ = master_sda_low;
        }
        if (sda != sda_ && !scl && master_moved_ && scl_fell_ns_ >= 0) {
            figures["tHD;DAT"].add(ns - scl_fell_ns_);
            master_change_ns_ = ns;
            master_moved_ = false;
        }

        if (scl != scl_) {
            if (scl) {
                double crossed = scl_line_.vil_at(rise_ns);
                if (scl_fell_ns_ >= 0) figures["tLOW"].add(crossed - scl_fell_ns_);
                if (master_change_ns_ >= 0) figures["tSU;DAT"].add(crossed - master_change_ns_);
                master_change_ns_ = -1;
                scl_rose_ns_ = ns;
                rise(sda);
            } else {
                if (scl_rose_ns_ >= 0) figures["tHIGH"].add(ns - scl_rose_ns_);
                if (start_ns_ >= 0) figures["tHD;STA"].add(ns - start_ns_);
                start_ns_ = -1;
                scl_fell_ns_ = ns;
                master_moved_ = false;
                fall();
            }
            scl_ = scl;
        } else if (sda != sda_ && scl) {
            if (!sda) {
                ++starts;
                if (stop_ns_ >= 0) figures["tBUF"].add(ns - stop_ns_);
                else if (scl_rose_ns_ >= 0 && seen_start_) figures["tSU;STA"].add(ns - scl_rose_ns_);
                stop_ns_ = -1;
                start_ns_ = ns;
                seen_start_ = true;
                state_ = ADDRESS;
                bits_ = 0;
                ninth_ = false;
            } else {
                ++stops;
                if (scl_rose_ns_ >= 0) figures["tSU;STO"].add(sda_line_.vil_at(rise_ns) - scl_rose_ns_);
                stop_ns_ = ns;
                state_ = IDLE;
                release();
            }
        }
        sda_ = sda;
    }

    // Figures of the next transfers only
    void clear_figures() { figures.clear(); }

private:
    enum State { IDLE, ADDRESS, POINTER, WRITE, READ, IGNORE };

    void rise(bool sda) {
        if (state_ == IDLE || state_ == IGNORE) return;
        if (bits_ < 8) {
            if (state_ != READ) shift_ = uint8_t((shift_ << 1) | sda);
            ++bits_;
            return;
        }
        // Ninth bit of a byte read: the master's ACK or NACK
        if (state_ == READ) master_nacked_ = sda;
    }

    void fall() {
        if (state_ == IDLE || state_ == IGNORE) return;
        if (bits_ < 8) {
            if (state_ == READ && bits_ > 0) later(!((out_ << bits_) & 0x80));
            return;
        }
        if (!ninth_) {
            ninth_ = true;
            switch (state_) {
            case ADDRESS:
                if ((shift_ >> 1) != address_) {
                    ++address_nacks;
                    state_ = IGNORE;
                    release();
                    return;
                }
                ++address_acks;
                reading_ = shift_ & 1;
                later(true);
                break;
            case POINTER:
                pointer = shift_;
                later(true);
                break;
            case WRITE:
                registers[pointer++] = shift_;
                ++bytes_written;
                later(true);
                break;
            default:
                later(false);
            }
            return;
        }

        // End of the ninth bit
        ninth_ = false;
        bits_ = 0;
        if (state_ == ADDRESS) state_ = reading_ ? READ : POINTER;
        else if (state_ == POINTER) state_ = WRITE;
        else if (state_ == READ && master_nacked_) {
            state_ = IGNORE;
            later(false);
            return;
        }
        if (state_ == READ) {
            out_ = registers[pointer++];
            ++bytes_read;
            later(!(out_ & 0x80));
        } else {
            later(false);
        }
    }

    void later(bool low) {
        pending_low_ = low;
        pending_at_ = scl_fell_ns_ * 1e3 + hold_ns * 1e3;
    }
    void release() {
        drive_low_ = false;
        pending_at_ = -1;
    }

    uint8_t address_;
    State state_ = IDLE;
    uint8_t shift_ = 0, out_ = 0;
    int bits_ = 0;
    bool ninth_ = false, reading_ = false, master_nacked_ = false;
    bool scl_ = true, sda_ = true, master_sda_low_ = false, drive_low_ = false, pending_low_ = false;
    bool seen_start_ = false, master_moved_ = false;
    BusLine scl_line_, sda_line_;
    bool scl_to_master_ = true, sda_to_master_ = true;
    double pending_at_ = -1;
    double scl_fell_ns_ = -1, scl_rose_ns_ = -1, start_ns_ = -1, stop_ns_ = -1, master_change_ns_ = -1;
};
