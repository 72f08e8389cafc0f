// 245-style synchronous USB FIFO bridge, seen from the board side.
#pragma once

#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <string>
#include <vector>

struct UsbPins {
    bool rd_n, wr_n, oe_n, d_oe;
    uint8_t d_out;
};

class UsbFifo {
public:
    // Sampled before the rising edge of host_clk
    void edge(const UsbPins& pins) {
        ++cycle_;
        bool read = !pins.rd_n, write = !pins.wr_n, bridge_drives = !pins.oe_n;

        if (read && !last_oe_) error("rd_n low without oe_n low on the clock before");
        if (bridge_drives && pins.d_oe) error("both sides drive the data pins");
        if (pins.d_oe && last_oe_) error("no idle clock from bridge to FPGA drive");
        if (bridge_drives && last_d_oe_) error("no idle clock from FPGA to bridge drive");
        if (write && !pins.d_oe) error("wr_n low without usb_d_oe");
        if (write && !last_d_oe_) error("wr_n low without usb_d_oe on the clock before");

        if (read && !rxf_n_) {
            to_dut_.pop_front();
            ++consumed_;
        }
        if (write && !txe_n_) from_dut_.push_back(pins.d_out);

        // Flag edges that the bridge answers one clock late
        if (write && txe_n_) {
            ++refused_writes;
            if (!wrote_since_d_oe_) ++refused_first_writes;
            if (last_write_refused_) ++refused_retries;
        }
        if (read && rxf_n_) {
            ++dropped_reads;
            if (!read_since_oe_) ++dropped_first_reads;
        }
        if (read && !rxf_n_ && last_read_dropped_) ++reads_after_drop;
        if (write) last_write_refused_ = txe_n_;
        last_read_dropped_ = read && rxf_n_;
        wrote_since_d_oe_ = pins.d_oe && (wrote_since_d_oe_ || write);
        read_since_oe_ = bridge_drives && (read_since_oe_ || read);

        last_oe_ = bridge_drives;
        last_d_oe_ = pins.d_oe;
    }

    // Writes refused by TXE# high, also as the first of a burst and as the
    // retry of a refused byte. Reads dropped by RXF# high, also as the first
    // after OE#, and reads taken on the clock right after a dropped one.
    long refused_writes = 0, refused_first_writes = 0, refused_retries = 0;
    long dropped_reads = 0, dropped_first_reads = 0, reads_after_drop = 0;

    // Pins after every evaluation from time zero, so a drive fight between
    // clock edges counts too
    void watch(bool oe_n, bool d_oe, double time_ps) {
        bool fight = !oe_n && d_oe;
        if (fight && fight_from_ < 0) fight_from_ = time_ps;
        if (!fight && fight_from_ >= 0) {
            double length = time_ps - fight_from_;
            contention_ps += length;
            char text[120];
            std::snprintf(text, sizeof text, "both sides drive the data pins for %.1f ns from %.1f ns", length * 1e-3,
                          fight_from_ * 1e-3);
            fight_from_ = -1;
            error(text);
        }
    }
    double contention_ps = 0;

    // A fight still going at the end of the run
    void finish(double time_ps) {
        if (fight_from_ >= 0) watch(true, false, time_ps);
    }

    // Driven after the rising edge
    void drive(bool oe_n, bool& rxf_n, bool& txe_n, uint8_t& d_in) {
        bool stall_rx = rx_stall_period_ && (cycle_ % rx_stall_period_) < rx_stall_length_;
        bool stall_tx = tx_stall_period_ && (cycle_ % tx_stall_period_) < tx_stall_length_;
        rxf_n_ = to_dut_.empty() || consumed_ >= gate_ || stall_rx;
        txe_n_ = stall_tx;
        rxf_n = rxf_n_;
        txe_n = txe_n_;
        d_in = (!oe_n && !to_dut_.empty()) ? to_dut_.front() : uint8_t(0xA5 ^ (cycle_ & 0xFF));
    }

    void send(const std::vector<uint8_t>& bytes) { to_dut_.insert(to_dut_.end(), bytes.begin(), bytes.end()); }
    size_t pending() const { return to_dut_.size(); }
    size_t received() const { return from_dut_.size(); }
    uint8_t take() {
        uint8_t byte = from_dut_.front();
        from_dut_.pop_front();
        return byte;
    }
    void clear_received() { from_dut_.clear(); }

    // Hold back every byte after the first count bytes sent so far
    void gate_after(uint64_t count) { gate_ = consumed_ + count; }
    void open_gate() { gate_ = UINT64_MAX; }
    uint64_t consumed() const { return consumed_; }

    void stalls(int rx_period, int rx_length, int tx_period, int tx_length) {
        rx_stall_period_ = rx_period;
        rx_stall_length_ = rx_length;
        tx_stall_period_ = tx_period;
        tx_stall_length_ = tx_length;
    }

    std::function<void(const std::string&)> on_error;
    int errors = 0;

private:
    void error(const std::string& what) {
        ++errors;
        if (on_error) on_error("USB: " + what);
    }

    std::deque<uint8_t> to_dut_, from_dut_;
    uint64_t consumed_ = 0, gate_ = UINT64_MAX;
    long cycle_ = 0;
    double fight_from_ = -1;
    bool rxf_n_ = true, txe_n_ = true, last_oe_ = false, last_d_oe_ = false;
    bool wrote_since_d_oe_ = false, read_since_oe_ = false, last_write_refused_ = false, last_read_dropped_ = false;
    int rx_stall_period_ = 0, rx_stall_length_ = 0, tx_stall_period_ = 0, tx_stall_length_ = 0;
};
