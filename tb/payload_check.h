// Held payloads of the register and trace crossings, checked at every clock edge.
#pragma once

#include <array>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <string>
#include <vector>

#include "Vvpu_top.h"
#include "probes.h"
#include "verilated.h"

struct PayloadEdges {
    bool capture, memory, core, host;             // rising on this step
};

// A payload is launched with its request or acknowledge and must hold still
// until the far side takes it, the far side is reset, or the bridge withdraws
// the request. The takes, from the RTL:
//  - register request: the slave's IDLE && req_seen edge, which is the edge
//    that raises its registered reg_wr or reg_rd (local_wr, local_rd)
//  - register acknowledge: the host edge on which ack_seen rises, because
//    ack_sampled taken on that edge is what P_REG_WAIT reads
//  - trace ARM or STOP: the recorder edge that moves its handshake from
//    HS_IDLE to HS_EXECUTED
//  - trace record: every host edge with take_stopped, from the recorder's edge
//    that shows STOPPED in its state code until the host shows an ARM, and the
//    single take_clock edge of a clock stop
// A request window also ends when the slave's reset is asserted or when the
// bridge times it out (pending rises), a trace request window when the unit
// withdraws it on a clock stop, and an acknowledge window when the slave has
// lowered its acknowledge and no host synchronizer stage still holds it.
class PayloadCheck {
public:
    enum Kind { REQUEST, ACKNOWLEDGE, TRACE_REQUEST, TRACE_RECORD, KINDS };
    enum End { TAKEN, RESET, WITHDRAWN, CLOCK_STOP, UNTAKEN, VIOLATED, ENDS };
    using Value = std::array<uint32_t, 7>;

    struct Window {
        bool open = false;
        double start_ps = 0;
        const char* start_clock = "";
        Value held{};
        long takes = 0;
        bool violated = false;                    // its take is not counted as late
    };

    struct Summary {
        bool reported = true;                     // false when the check is switched off
        bool pass = true;
        std::string detail;
    };

    template <class B>
    void edge(B& bench, const PayloadEdges& rose) {
        if (!started_) start(bench);
        if (off_ || !probe_payload_available()) return;
        Vvpu_top* top = bench.top.get();
        State now = read(top);
        if (first_) {
            last_ = now;
            first_ = false;
            return;
        }
        now_ps_ = bench.now_ps;
        bool out_rose = !last_.vout && now.vout;
        bool slave_rose[4] = {rose.capture, rose.memory, rose.core, out_rose};
        clocks_ = "";
        for (int d = 0; d < 4; ++d)
            if (slave_rose[d]) clocks_ += std::string(clocks_.empty() ? "" : " and ") + DOMAIN[d];
        if (rose.host) clocks_ += std::string(clocks_.empty() ? "" : " and ") + "host";

        // POWER-ON AND HOST RESET
        if (!now.arst_n || !now.host_rst_n) {
            for (auto& row : windows_)
                for (auto& w : row)
                    if (w.open) close(w, RESET, &row - windows_);
            reset_pins();
        }

        for (int d = 0; d < 4; ++d)
            if (slave_rose[d]) last_recorder_edge_ps_[d] = now_ps_;
        for (int d = 0; d < 4; ++d) {
            request(bench, now, d);
            acknowledge(bench, now, d, rose.host);
            trace_request(bench, now, d, rose.host);
            trace_record(bench, now, d, rose.host);
        }

        // PINS
        if (rose.host && now.host_rst_n) {
            if (!last_.rd_n && !top->usb_rxf_n) request_byte(top->usb_d_in);
            if (!last_.wr_n && !top->usb_txe_n) reply_byte(bench, last_.d_out);
        }
        last_ = now;
    }

    long ended(Kind kind, int index, End end) const { return ends_[kind][index][end]; }
    long late_takes(Kind kind, int index) const { return late_[kind][index]; }

    Summary summary() const {
        Summary s;
        if (off_) {
            s.reported = false;
            s.detail = "not checked, +payload_check=off";
            return s;
        }
        if (!probe_payload_available()) {
            s.pass = false;
            s.detail = std::string("build lacks the payload probes: ") + probe_payload_missing();
            return s;
        }
        std::string problems;
        for (int k = 0; k < KINDS; ++k) {
            long ends[ENDS] = {};
            std::string by_index;
            for (int i = 0; i < 4; ++i) {
                long count = checked(k, i);
                by_index += (i ? "/" : "") + std::to_string(count);
                for (int e = 0; e < ENDS; ++e) ends[e] += ends_[k][i][e];
                bool exercised = k < TRACE_REQUEST ? answered_[i] : trace_read_[i];
                if (exercised && count == 0)
                    problems += std::string(problems.empty() ? "" : ", ") + DOMAIN[i] + " " + KIND[k] +
                                " exercised but never checked";
            }
            s.detail += std::string(k ? "; " : "") + KIND[k] + " " + by_index;
            for (int e = 0; e < ENDS; ++e)
                if (ends[e]) s.detail += " " + std::string(END[e]) + " " + std::to_string(ends[e]);
            long open = 0;
            for (int i = 0; i < 4; ++i) open += k == TRACE_RECORD && windows_[k][i].open && windows_[k][i].takes > 0;
            if (open) s.detail += " open " + std::to_string(open);
            long late = late_[k][0] + late_[k][1] + late_[k][2] + late_[k][3];
            if (late) s.detail += " late takes " + std::to_string(late);
        }
        s.detail = "windows capture/memory/core/output: " + s.detail;
        if (violations_) problems = std::to_string(violations_) + " violations, first: " + first_violation_ +
                                    (problems.empty() ? "" : "; " + problems);
        if (!pins_error_.empty()) problems += (problems.empty() ? "" : "; ") + pins_error_;
        if (!problems.empty()) {
            s.pass = false;
            s.detail += "; " + problems;
        }
        return s;
    }

private:
    static constexpr const char* DOMAIN[4] = {"capture", "memory", "core", "output"};
    static constexpr const char* KIND[KINDS] = {"request", "acknowledge", "trace request", "trace record"};
    static constexpr const char* END[ENDS] = {"taken", "reset", "withdrawn", "clock stop", "untaken", "violated"};

    struct State {
        uint32_t req = 0, ack = 0, take = 0, slave_rst_n = 0, host_rst_n = 0, pending = 0, ack_seen = 0, ack_first = 0;
        uint64_t request[4] = {}, acknowledge[4] = {};
        TracePayloadProbe trace[4] = {};
        bool arst_n = false, vout = false, rd_n = true, wr_n = true;
        uint8_t d_out = 0;
    };

    bool started_ = false, off_ = false, silent_ = false, first_ = true;
    double now_ps_ = 0;
    double last_recorder_edge_ps_[4] = {};
    std::string clocks_;
    State last_;
    Window windows_[KINDS][4];
    long ends_[KINDS][4][ENDS] = {};
    long late_[KINDS][4] = {};
    long violations_ = 0;
    std::string first_violation_;

    template <class B>
    void start(B& bench) {
        started_ = true;
        std::string mode = bench.context->commandArgsPlusMatch("payload_check=");
        off_ = mode == "+payload_check=off";
        silent_ = mode == "+payload_check=silent";
    }

    static State read(Vvpu_top* top) {
        State s;
        s.req = probe_payload_reg_req(top);
        s.ack = probe_payload_reg_ack(top);
        s.take = probe_payload_local_wr(top) | probe_payload_local_rd(top);
        s.slave_rst_n = probe_payload_slave_rst_n(top);
        s.host_rst_n = probe_payload_host_rst_n(top);
        s.pending = probe_payload_host_pending(top);
        s.ack_seen = probe_payload_ack_seen(top);
        s.ack_first = probe_payload_ack_first(top);
        for (int d = 0; d < 4; ++d) {
            s.request[d] = probe_payload_request_payload(top, d);
            s.acknowledge[d] = probe_payload_acknowledge_payload(top, d);
            probe_payload_trace(top, d, s.trace[d]);
        }
        s.arst_n = top->arst_n;
        s.vout = top->vout_clk;
        s.rd_n = top->usb_rd_n;
        s.wr_n = top->usb_wr_n;
        s.d_out = top->usb_d_out;
        return s;
    }

    static Value word(uint64_t value) { return Value{uint32_t(value), uint32_t(value >> 32), 0, 0, 0, 0, 0}; }
    static Value settings(const TracePayloadProbe& p) {
        Value v;
        for (int n = 0; n < 7; ++n) v[size_t(n)] = p.settings[n];
        return v;
    }
    static bool bit(uint32_t bits, int n) { return (bits >> n) & 1; }
    static bool stopped_code(uint32_t code) {
        uint32_t level = (code & 4) ? ((code & 1) << 1) | ((code >> 1) & 1) : code & 3;
        return level == 2;
    }

    long checked(int kind, int index) const {
        long count = 0;
        for (int e = 0; e < ENDS; ++e) count += ends_[kind][index][e];
        const Window& w = windows_[kind][index];
        return count + (kind == TRACE_RECORD && w.open && w.takes > 0);
    }

    void open(Window& w, const Value& value, const char* clock) {
        if (silent_) return;
        w.open = true;
        w.start_ps = now_ps_;
        w.start_clock = clock;
        w.held = value;
        w.takes = 0;
        w.violated = false;
    }
    void close(Window& w, End end, long kind_index) {
        w.open = false;
        ends_[kind_index][&w - windows_[kind_index]][end]++;
    }

    static std::string text(int kind, const Value& v) {
        char buffer[96];
        if (kind == TRACE_REQUEST)
            std::snprintf(buffer, sizeof buffer, "command %u PRE %u mask %02x%08x%08x value %02x%08x%08x", v[0] & 3,
                          v[0] >> 2, v[3], v[2], v[1], v[6], v[5], v[4]);
        else
            std::snprintf(buffer, sizeof buffer, "0x%llx", (unsigned long long)(uint64_t(v[1]) << 32 | v[0]));
        return buffer;
    }

    // A change inside the window fails the running case and ends the window
    template <class B>
    void compare(B& bench, int kind, int index, const Value& value, const char* register_name) {
        Window& w = windows_[kind][index];
        if (!w.open || value == w.held) return;
        violation(bench, kind, index, register_name, w, value);
        close(w, VIOLATED, kind);
        w.violated = true;
    }
    template <class B>
    void violation(B& bench, int kind, int index, const char* register_name, const Window& w, const Value& value) {
        char head[240];
        std::snprintf(head, sizeof head, "payload: %s %s (%s) changed on the %s edge at %.3f us, in the window "
                      "launched on the %s edge at %.3f us and not yet ended: ",
                      DOMAIN[index], KIND[kind], register_name, clocks_.c_str(), now_ps_ * 1e-6, w.start_clock,
                      w.start_ps * 1e-6);
        std::string message = head + text(kind, w.held) + " became " + text(kind, value);
        bench.fail(message);
        if (!violations_++) first_violation_ = message;
    }

    // REGISTER REQUEST
    template <class B>
    void request(B& bench, const State& now, int d) {
        Window& w = windows_[REQUEST][d];
        Value value = word(now.request[d]);
        if (w.open && !bit(now.slave_rst_n, d)) close(w, RESET, REQUEST);
        if (w.open && bit(now.pending, d) && !bit(last_.pending, d)) close(w, WITHDRAWN, REQUEST);
        compare(bench, REQUEST, d, value, "host_top payload");

        if (bit(now.take, d) && !bit(last_.take, d)) {
            if (w.open) close(w, TAKEN, REQUEST);
            else if (!silent_ && !w.violated) ++late_[REQUEST][d];
            w.violated = false;
        }
        if (bit(now.req, d) && !bit(last_.req, d) && !w.open) open(w, value, "host");
    }

    // REGISTER ACKNOWLEDGE
    template <class B>
    void acknowledge(B& bench, const State& now, int d, bool host_rose) {
        Window& w = windows_[ACKNOWLEDGE][d];
        Value value = word(now.acknowledge[d]);
        compare(bench, ACKNOWLEDGE, d, value, "vpu_reg_slave ack_payload");

        if (host_rose && bit(now.ack_seen, d) && !bit(last_.ack_seen, d)) {
            if (w.open) close(w, TAKEN, ACKNOWLEDGE);
            else if (!silent_ && !w.violated) ++late_[ACKNOWLEDGE][d];
            w.violated = false;
        }
        if (w.open && !bit(now.ack, d) && !bit(now.ack_first, d) && !bit(now.ack_seen, d))
            close(w, WITHDRAWN, ACKNOWLEDGE);
        if (bit(now.ack, d) && !bit(last_.ack, d) && !w.open) open(w, value, DOMAIN[d]);
    }

    // TRACE ARM AND STOP
    template <class B>
    void trace_request(B& bench, const State& now, int u, bool host_rose) {
        Window& w = windows_[TRACE_REQUEST][u];
        const TracePayloadProbe& p = now.trace[u];
        Value value = settings(p);

        // The withdrawing edge also clears the command
        if (w.open && host_rose && last_.trace[u].withdraw) close(w, WITHDRAWN, TRACE_REQUEST);
        compare(bench, TRACE_REQUEST, u, value, "trace_request payload");

        if (p.handshake == 1 && last_.trace[u].handshake == 0) {
            if (w.open) close(w, TAKEN, TRACE_REQUEST);
            else if (!silent_ && !w.violated) ++late_[TRACE_REQUEST][u];
            w.violated = false;
        }
        if (p.request && !last_.trace[u].request && !w.open) open(w, value, "host");
    }

    // TRACE RECORD
    template <class B>
    void trace_record(B& bench, const State& now, int u, bool host_rose) {
        Window& w = windows_[TRACE_RECORD][u];
        const TracePayloadProbe& p = now.trace[u];
        const TracePayloadProbe& before = last_.trace[u];
        Value value = word(p.record);

        // A record taken again after a dropped ARM, with no new launch
        if (host_rose && before.take_stopped && !w.open && !silent_) {
            open(w, word(before.record), "host");
            w.start_clock = "host take";
        }
        if (host_rose && before.take_stopped && w.open) ++w.takes;
        compare(bench, TRACE_RECORD, u, value, "recorder record");

        // The clock-stop take holds values that no recorder edge may move on
        // the same step
        if (host_rose && before.take_clock && !silent_) {
            Window stop;
            stop.start_ps = last_recorder_edge_ps_[u];
            stop.start_clock = "last recorder";
            stop.held = word(before.record);
            if (value != stop.held) {
                violation(bench, TRACE_RECORD, u, "recorder record at a clock stop", stop, value);
                ends_[TRACE_RECORD][u][VIOLATED]++;
            } else {
                ends_[TRACE_RECORD][u][CLOCK_STOP]++;
            }
        }

        if (w.open && p.arm_shown) close(w, w.takes ? TAKEN : UNTAKEN, TRACE_RECORD);
        if (stopped_code(p.state_code) && !stopped_code(before.state_code) && !w.open && !p.arm_shown)
            open(w, value, DOMAIN[u]);
    }

    // PINS
    // The packets at the USB pins tell which kinds a run exercises: a
    // register access to a domain answered OK or BAD_ADDRESS was taken and
    // acknowledged by its slave, and a TRACE_READ answered OK read a record
    // that the host took from a stopped unit armed through its handshake.
    struct Packet {
        uint8_t opcode = 0;
        uint32_t address = 0, count = 0;
    };
    std::vector<uint8_t> packet_;
    size_t packet_length_ = 0;
    std::deque<Packet> sent_;
    Packet answering_;
    size_t reply_position_ = 0, reply_length_ = 0;
    bool answered_[4] = {}, trace_read_[4] = {};
    std::string pins_error_;

    void reset_pins() {
        packet_.clear();
        sent_.clear();
        reply_position_ = reply_length_ = 0;
    }

    void request_byte(uint8_t byte) {
        packet_.push_back(byte);
        uint8_t opcode = packet_[0];
        if (packet_.size() == 1) packet_length_ = opcode == 0x02 ? 3 : opcode == 0x05 ? 6 : opcode >= 1 && opcode <= 4 ? 7 : 1;
        if (packet_.size() < packet_length_) return;
        if (opcode == 0x03 && packet_length_ == 7) {
            packet_length_ += 4 * ((size_t(packet_[5]) << 8 | packet_[6]) + 1);
            return;
        }
        Packet p;
        p.opcode = opcode;
        if (opcode == 0x01 || opcode == 0x02) p.address = uint32_t(packet_[1]) << 8 | packet_[2];
        if (opcode == 0x04) p.count = uint32_t(packet_[5]) << 8 | packet_[6];
        if (opcode == 0x05) {
            p.address = packet_[1];
            p.count = uint32_t(packet_[4]) << 8 | packet_[5];
        }
        sent_.push_back(p);
        packet_.clear();
    }

    template <class B>
    void reply_byte(B& bench, uint8_t byte) {
        if (!pins_error_.empty()) return;
        char text[120];
        if (reply_position_ == 0) {
            if (sent_.empty()) {
                std::snprintf(text, sizeof text, "pins: reply byte 0x%02x with no request outstanding", byte);
                pins_error_ = text;
                bench.fail(pins_error_);
                return;
            }
            answering_ = sent_.front();
            sent_.pop_front();
            uint8_t expected = answering_.opcode >= 1 && answering_.opcode <= 5 ? answering_.opcode | 0x80 : 0xFF;
            if (byte != expected) {
                std::snprintf(text, sizeof text, "pins: reply opcode 0x%02x to a request with opcode 0x%02x", byte,
                              answering_.opcode);
                pins_error_ = text;
                bench.fail(pins_error_);
                return;
            }
            reply_length_ = 2;
        } else if (reply_position_ == 1) {
            bool ok = byte == 0x00;
            int domain = int(answering_.address >> 12);
            if ((answering_.opcode == 0x01 || answering_.opcode == 0x02) && domain >= 1 && domain <= 4 &&
                (ok || byte == 0x02))
                answered_[domain - 1] = true;
            if (answering_.opcode == 0x05 && answering_.address < 4 && ok) trace_read_[answering_.address] = true;
            if (answering_.opcode == 0x02) reply_length_ = 6;
            if (answering_.opcode == 0x04 && ok) reply_length_ = 2 + 4 * ((answering_.count & 0xFF) + 1);
            if (answering_.opcode == 0x05 && ok) reply_length_ = 2 + 9 * ((answering_.count & 0x7FF) + 1);
        }
        if (++reply_position_ == reply_length_) reply_position_ = 0;
    }
};

inline PayloadCheck payload_check;
