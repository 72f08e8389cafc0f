// Unix socket link that lets a host program drive the bench's USB FIFO.
#pragma once

#include <sys/socket.h>
#include <sys/un.h>
#include <unistd.h>

#include <cerrno>
#include <cinttypes>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

// HOST PACKET SNOOPER

// Parses the bytes sent to the bridge and its replies as the bridge does,
// and tells the models what the helpers reg_write, mem_write and
// set_soft_reset would have told them.
class HostSnoop {
public:
    explicit HostSnoop(Bench& bench) : b_(bench) {}

    void sent(uint8_t byte) {
        if (!current_) {
            start(byte);
            return;
        }
        Request& request = *current_;
        if (request.header.size() < header_length(request.opcode)) {
            request.header.push_back(byte);
            if (request.header.size() == header_length(request.opcode)) header_done();
            return;
        }
        request.partial = (request.partial << 8) | byte;
        if (++request.partial_bytes < 4) return;
        request.words.push_back(request.partial);
        request.partial = 0;
        request.partial_bytes = 0;
        if (request.words.size() == request.count + 1u) complete();
    }

    void replied(uint8_t byte) {
        if (pending_.empty()) {
            char text[80];
            std::snprintf(text, sizeof text, "link: reply byte 0x%02x with no request outstanding", byte);
            b_.fail(text);
            return;
        }
        Request& request = *pending_.front();
        reply_.push_back(byte);
        if (reply_.size() == 1) {
            int want = request.opcode < 0 ? 0xFF : request.opcode | 0x80;
            if (byte != want) {
                char text[100];
                std::snprintf(text, sizeof text, "link: reply opcode 0x%02x to request 0x%02x, expected 0x%02x", byte,
                              request.opcode < 0 ? request.bad_byte : request.opcode, want);
                b_.fail(text);
            }
        }
        if (reply_.size() < 2 || reply_.size() < reply_length(request, reply_[1])) return;
        answered(request);
        reply_.clear();
        pending_.pop_front();
        announce_ready();
    }

    long requests = 0, replies = 0, bad_bytes = 0;

private:
    struct Request {
        int opcode = -1;                          // -1 for a byte that is no opcode
        uint8_t bad_byte = 0;
        std::vector<uint8_t> header;
        uint32_t address = 0, data = 0, target = 0, count = 0;
        std::vector<uint32_t> words;
        uint32_t partial = 0;
        int partial_bytes = 0;
        bool complete = false, announced = false, answered = false;
        bool mirrored = false, plane = false, soft_reset = false, capture_told = false;
        double complete_ps = -1;                  // last byte taken by the bridge
    };

    static size_t header_length(int opcode) {
        switch (opcode) {
        case 0x02: return 2;
        case 0x05: return 5;
        default: return 6;
        }
    }

    static size_t reply_length(const Request& request, uint8_t status) {
        switch (request.opcode) {
        case 0x02: return 6;
        case 0x04: return status == OK ? 2 + 4 * size_t(request.count + 1) : 2;
        case 0x05: return status == OK ? 2 + 9 * size_t(request.count + 1) : 2;
        default: return 2;
        }
    }

    void start(uint8_t byte) {
        auto request = std::make_shared<Request>();
        if (byte >= 0x01 && byte <= 0x05) {
            request->opcode = byte;
            current_ = request;
            return;
        }
        request->bad_byte = byte;
        request->complete = true;
        request->complete_ps = b_.now_ps;
        ++bad_bytes;
        pending_.push_back(request);
        announce_ready();
    }

    // A reply can follow once the header is in, so the request queues here
    void header_done() {
        Request& request = *current_;
        const auto& h = request.header;
        if (request.opcode == 0x01 || request.opcode == 0x02) {
            request.address = (uint32_t(h[0]) << 8) | h[1];
            if (request.opcode == 0x01)
                request.data = (uint32_t(h[2]) << 24) | (uint32_t(h[3]) << 16) | (uint32_t(h[4]) << 8) | h[5];
        } else if (request.opcode == 0x05) {
            request.count = (uint32_t(h[3]) << 8) | h[4];
        } else {
            request.target = (uint32_t(h[0]) << 24) | (uint32_t(h[1]) << 16) | (uint32_t(h[2]) << 8) | h[3];
            request.count = (uint32_t(h[4]) << 8) | h[5];
        }
        pending_.push_back(current_);
        if (request.opcode != 0x03) complete();
    }

    void complete() {
        current_->complete = true;
        current_->complete_ps = b_.now_ps;
        current_.reset();
        ++requests;
        announce_ready();
    }

    // Requests behind a SOFT_RESET write wait for its reply, because a core
    // reset empties the bench's list of writes in flight
    void announce_ready() {
        for (auto& request : pending_) {
            if (!request->announced) {
                if (!request->complete) return;
                announce(*request);
            }
            if (request->soft_reset && !request->capture_told && request == pending_.front()) {
                b_.soft_reset_models(request->data & 1, false);
                request->capture_told = true;
            }
            if (request->soft_reset) return;
        }
    }

    void announce(Request& request) {
        request.announced = true;
        if (request.opcode == 0x01) {
            // The output and core are taken as in reset from the sending, and
            // the capture only once the bridge has answered every earlier
            // request. A SOFT_RESET write queued behind a long request would
            // otherwise stop the reference capture before the design's.
            if (int(request.address) == reg::HOST_SOFT_RESET) {
                request.soft_reset = true;
                b_.soft_reset_models(request.data & 0xC, false);
            }
            request.mirrored = b_.mirror_register_sent(int(request.address), request.data);
        } else if (request.opcode == 0x03 && request.count <= 255) {
            request.plane = b_.mirror_plane_sent(int(request.target >> 24), request.target & 0xFFFFFF, request.words);
        }
    }

    void answered(Request& request) {
        int status = reply_[1];
        request.answered = true;
        ++replies;
        if (request.opcode < 0 && status != BAD_OPCODE) b_.fail("link: a byte that is no opcode answered with status " +
                                                                std::to_string(status));
        if (request.mirrored || request.plane) b_.host_write_answered(status == OK);
        if (request.opcode != 0x01) return;
        if (request.soft_reset) {
            uint32_t rising = request.data & ~b_.soft_reset_bits;
            b_.soft_reset_models(request.data & 0xF, true);
            // Output CONTROL and MATTE take the output reset
            if (rising & 8) {
                b_.matte_written(request.complete_ps, 0x108080);
                b_.loss_matte = false;
            }
        }
        if (status != OK) return;
        if (int(request.address) == reg::OUTPUT_CONTROL) b_.loss_matte = request.data & 1;
        if (int(request.address) == reg::OUTPUT_MATTE) b_.matte_written(request.complete_ps, request.data & 0xFFFFFF);
        if (int(request.address) == reg::OUTPUT_STANDARD) b_.standard_written(request.data, status, request.complete_ps);
    }

    Bench& b_;
    std::shared_ptr<Request> current_;            // opcode taken, bytes still due
    std::deque<std::shared_ptr<Request>> pending_;
    std::vector<uint8_t> reply_;
};

// SOCKET LINK

class Link {
public:
    explicit Link(Bench& bench) : b_(bench), snoop_(bench) {}

    void serve(const std::string& path) {
        path_ = path;
        if (!listen_on()) return;
        b_.note("link: serving %s", path_.c_str());
        while (!quit_) {
            int client = ::accept(listener_, nullptr, nullptr);
            if (client < 0 && errno == EINTR) continue;
            if (client < 0) {
                b_.fail(std::string("link: accept: ") + std::strerror(errno));
                break;
            }
            ++clients_;
            b_.note("link: client %ld connected", clients_);
            client_ = client;
            while (!quit_ && message()) {
            }
            ::close(client_);
            client_ = -1;
            if (!quit_) b_.note("link: client %ld gone", clients_);
        }
        ::close(listener_);
        ::unlink(path_.c_str());
    }

    // Host edges from power-up, and the replies taken from the FIFO model
    void attach() {
        b_.on_host_edge = [this] {
            ++host_edges_;
            if (!serving_) return;
            while (b_.usb.received()) {
                uint8_t byte = b_.usb.take();
                snoop_.replied(byte);
                replies_.push_back(byte);
            }
        };
    }
    void start_serving() { serving_ = true; }

    // Pair words of the last few jobs, as the frame writer stores them
    void keep_frame(const Job& job) {
        const Outcome& outcome = job.outcomes[0];
        vpu_ref::LayerSettings layers = outcome.start.layers;
        int plane = (layers.gfx_control >> 1) & 1;
        auto words = vpu_ref::compose(job.videos[outcome.video], layers, outcome.start.memories,
                                      *outcome.start.planes[plane]).words;
        std::vector<uint64_t> check(words.size());
        for (size_t n = 0; n < words.size(); ++n) check[n] = Bench::word10(words[n]);
        if (check != job.expected) b_.fail("link: pair words of job " + std::to_string(b_.jobs.size()) +
                                           " differ from its expected frame");
        frames_[b_.jobs.size()] = std::move(words);
        while (frames_.size() > 8) frames_.erase(frames_.begin());
    }

    bool quit() const { return quit_; }
    long clients() const { return clients_; }
    long requests() const { return snoop_.requests; }

private:
    bool listen_on() {
        sockaddr_un address{};
        if (path_.size() >= sizeof address.sun_path) {
            b_.fail("link: socket path longer than " + std::to_string(sizeof address.sun_path - 1) + " bytes");
            return false;
        }
        address.sun_family = AF_UNIX;
        std::strcpy(address.sun_path, path_.c_str());
        ::unlink(path_.c_str());
        listener_ = ::socket(AF_UNIX, SOCK_STREAM, 0);
        if (listener_ < 0 || ::bind(listener_, reinterpret_cast<sockaddr*>(&address), sizeof address) != 0 ||
            ::listen(listener_, 1) != 0) {
            b_.fail("link: cannot listen on " + path_ + ": " + std::strerror(errno));
            return false;
        }
        return true;
    }

    bool receive(void* data, size_t length) {
        auto* bytes = static_cast<uint8_t*>(data);
        while (length) {
            ssize_t got = ::recv(client_, bytes, length, 0);
            if (got < 0 && errno == EINTR) continue;
            if (got <= 0) return false;
            bytes += got;
            length -= size_t(got);
        }
        return true;
    }

    bool reply(char kind, const std::string& payload) {
        std::string message(5, '\0');
        message[0] = kind;
        for (int i = 0; i < 4; ++i) message[1 + i] = char(payload.size() >> (24 - 8 * i));
        message += payload;
        size_t done = 0;
        while (done < message.size()) {
            ssize_t put = ::send(client_, message.data() + done, message.size() - done, MSG_NOSIGNAL);
            if (put < 0 && errno == EINTR) continue;
            if (put <= 0) return false;
            done += size_t(put);
        }
        return true;
    }

    static uint64_t big_endian(const uint8_t* bytes, int count) {
        uint64_t value = 0;
        for (int i = 0; i < count; ++i) value = (value << 8) | bytes[i];
        return value;
    }

    // One message from the client, false when the client is gone or broke the framing
    bool message() {
        uint8_t head[5];
        if (!receive(head, 5)) return false;
        uint64_t length = big_endian(head + 1, 4);
        if (length > (16u << 20)) {
            b_.note("link: message of %" PRIu64 " bytes refused, client dropped", length);
            return false;
        }
        std::vector<uint8_t> payload(length);
        if (length && !receive(payload.data(), length)) return false;

        switch (head[0]) {
        case 'W':
            for (uint8_t byte : payload) snoop_.sent(byte);
            b_.usb.send(payload);
            return true;
        case 'R': {
            if (length != 12) {
                b_.note("link: read request of %" PRIu64 " bytes, client dropped", length);
                return false;
            }
            size_t count = size_t(big_endian(payload.data(), 4));
            double limit_ps = b_.now_ps + double(big_endian(payload.data() + 4, 8)) * 1e3;
            if (count == 0) advance_until(limit_ps);
            while (replies_.size() < count && b_.now_ps < limit_ps) advance();
            size_t taken = std::min(count, replies_.size());
            std::string bytes(replies_.begin(), replies_.begin() + long(taken));
            replies_.erase(replies_.begin(), replies_.begin() + long(taken));
            return reply('D', bytes);
        }
        case 'C':
            return reply('C', command(std::string(payload.begin(), payload.end())));
        default:
            b_.note("link: message kind 0x%02x, client dropped", head[0]);
            return false;
        }
    }

    // CLOCKS

    void advance() {
        b_.step();
        if (loss_due_ps_ >= 0 && b_.now_ps >= loss_due_ps_) {
            b_.loss_active = true;
            loss_due_ps_ = -1;
        }
    }
    void advance_until(double t_ps) {
        while (b_.now_ps < t_ps) advance();
    }

    // COMMANDS

    std::string command(const std::string& line) {
        std::istringstream in(line);
        std::vector<std::string> words;
        for (std::string word; in >> word;) words.push_back(word);
        if (words.empty()) return "error unknown command";
        const std::string& name = words[0];
        size_t args = words.size() - 1;

        if (name == "time" && args == 0) {
            char text[80];
            std::snprintf(text, sizeof text, "ok %lld %ld", (long long)(b_.now_ps * 1e-3), host_edges_);
            return text;
        }
        if (name == "run" && args == 1) {
            char* end = nullptr;
            double us = std::strtod(words[1].c_str(), &end);
            if (*end || !(us >= 0) || us > 1e9) return "error bad time " + words[1];
            advance_until(b_.now_ps + us * 1e6);
            return "ok";
        }
        if (name == "input" && args == 1 && words[1] == "stop") return input_stop();
        if (name == "input" && args == 1 && words[1] == "return") return input_return();
        if (name == "trs_error" && args == 0) return trs_error();
        if (name == "status" && args == 0) return status();
        if (name == "expected" && args == 1) return expected(words[1]);
        if (name == "peek" && args == 3) return peek(words[1], words[2], words[3]);
        if (name == "i2c" && args <= 1) return i2c(args ? words[1] : "");
        if (name == "raster" && args == 0) {
            char text[80];
            std::snprintf(text, sizeof text, "ok %d %d %d %d %d", b_.p.h_active, b_.p.v_active, b_.p.h_total, b_.p.v_total,
                          b_.p.h_total_50);
            return text;
        }
        if (name == "quit" && args == 0) {
            quit_ = true;
            return "ok";
        }
        return "error unknown command";
    }

    static bool number(const std::string& text, long long low, long long high, long long& value) {
        char* end = nullptr;
        errno = 0;
        bool hex = text.size() > 2 && text[0] == '0' && (text[1] == 'x' || text[1] == 'X');
        value = std::strtoll(text.c_str() + (hex ? 2 : 0), &end, hex ? 16 : 10);
        return !text.empty() && !*end && errno == 0 && value >= low && value <= high;
    }

    // The loss is declared after LOSS_CYCLES, so the bench counts the input
    // as lost 4 us after the stop, as the loss scenarios do
    std::string input_stop() {
        if (b_.clocks[CAP].stopped) return "error input already stopped";
        double stop_ps = b_.now_ps;
        b_.stop_clock(CAP);
        b_.capture_reset_begin();
        b_.clear_history_at(stop_ps + 3e6);
        loss_due_ps_ = stop_ps + 4e6;
        return "ok";
    }

    // return_capture_clock runs the clocks until the hold is released
    std::string input_return() {
        if (!b_.clocks[CAP].stopped) return "error input not stopped";
        if (loss_due_ps_ >= 0) b_.loss_active = true;
        loss_due_ps_ = -1;
        b_.return_capture_clock();
        if (b_.soft_reset_bits & 1) b_.capture_in_reset = true;
        return "ok";
    }

    // The source builds a line at its first sample, so the next line's SAV is
    // the first TRS that can still be changed
    std::string trs_error() {
        if (b_.clocks[CAP].stopped) return "error input stopped";
        const auto& format = b_.source->format();
        long frame = b_.source->frame();
        int line = b_.source->line() + 1;
        if (line > format.v_total) {
            line = 1;
            ++frame;
        }
        b_.source->inject({frame, line, Fault::trs_protection});
        return "ok";
    }

    std::string status() {
        char text[300];
        std::snprintf(text, sizeof text,
                      "ok failures=%zu frames_checked=%ld frames_failed=%ld jobs=%zu output_frames=%ld shown=%ld "
                      "repeated=%ld dropped=%ld matte=%ld line_length=%d",
                      b_.failure_count(), b_.frames_checked, b_.frames_failed, b_.jobs.size(), b_.decoder->frames(),
                      b_.shown, b_.repeated, b_.dropped, b_.matte_frames, b_.decoder->line_length());
        std::string answer = text;
        size_t total = b_.failure_count();
        for (size_t n = failures_reported_; n < total && n < failures_reported_ + 10; ++n)
            answer += "\nfailure: " + b_.failure_text(n);
        failures_reported_ = total;
        return answer;
    }

    std::string expected(const std::string& argument) {
        long long seq = 0;
        if (!number(argument, 0, 0xFFFF, seq)) return "error bad F0 sequence number " + argument;
        long found = -1;
        for (long j = long(b_.jobs.size()) - 1; j >= 0 && found < 0; --j)
            if (b_.jobs[size_t(j)].written && (b_.jobs[size_t(j)].f0_seq & 0xFFFF) == seq) found = j;
        if (found < 0) return "error no finished job on F0 sequence number " + std::to_string(seq);
        const Job& job = b_.jobs[size_t(found)];
        std::string name = "job " + std::to_string(found);
        if (!job.known) return "error no expected frame for " + name;
        size_t variants = 0;
        for (auto& outcome : job.outcomes) variants += outcome.variants.size();
        if (variants > 1) return "error " + name + " has " + std::to_string(variants) + " possible frames";
        auto it = frames_.find(size_t(found));
        if (it == frames_.end()) return "error frame of " + name + " no longer kept";
        std::string answer = "ok";
        char word[12];
        for (uint32_t w : it->second) {
            std::snprintf(word, sizeof word, " %08x", w);
            answer += word;
        }
        return answer;
    }

    std::string peek(const std::string& channel, const std::string& start, const std::string& count) {
        long long address = 0, words = 0;
        if (channel != "A" && channel != "B") return "error channel must be A or B";
        if (!number(start, 0, 0xFFFFFF, address)) return "error bad word address " + start;
        if (!number(count, 1, 65536, words) || address + words > 0x1000000) return "error bad count " + count;
        const SdramModel& memory = channel == "A" ? b_.sda : b_.sdb;
        std::string answer = "ok";
        char word[12];
        for (long long n = 0; n < words; ++n) {
            std::snprintf(word, sizeof word, " %08x", memory.load(uint32_t(address + n)));
            answer += word;
        }
        return answer;
    }

    std::string i2c(const std::string& argument) {
        char text[200];
        const I2cTarget& target = b_.i2c;
        if (argument.empty()) {
            std::snprintf(text, sizeof text,
                          "ok address=0x2d starts=%ld stops=%ld address_acks=%ld address_nacks=%ld bytes_written=%ld "
                          "bytes_read=%ld",
                          target.starts, target.stops, target.address_acks, target.address_nacks, target.bytes_written,
                          target.bytes_read);
            return text;
        }
        long long index = 0;
        if (!number(argument, 0, 255, index)) return "error bad register " + argument;
        std::snprintf(text, sizeof text, "ok 0x%02x", target.registers[index]);
        return text;
    }

    Bench& b_;
    HostSnoop snoop_;
    std::string path_;
    int listener_ = -1, client_ = -1;
    long clients_ = 0, host_edges_ = 0;
    bool serving_ = false, quit_ = false;
    double loss_due_ps_ = -1;
    std::deque<uint8_t> replies_;
    size_t failures_reported_ = 0;
    std::map<size_t, std::vector<uint32_t>> frames_;
};

// SCENARIO

static std::string plusarg(Bench& b, const char* name, const std::string& fallback) {
    std::string prefix = std::string(name) + "=";
    std::string match = b.context->commandArgsPlusMatch(prefix.c_str());
    return match.empty() ? fallback : match.substr(prefix.size() + 1);
}

static void scenario_link(Run& r) {
    Bench& b = r.b;
    std::string path = plusarg(b, "link", ""), format = plusarg(b, "link_format", "i");
    std::string pattern = plusarg(b, "link_pattern", "box");
    std::map<std::string, vpu_ref::Pattern> patterns{{"bars", vpu_ref::pattern_bars()},
                                                     {"ramp", vpu_ref::pattern_ramp()},
                                                     {"box", vpu_ref::pattern_moving_box(3)},
                                                     {"detail", vpu_ref::pattern_detail()},
                                                     {"noise", vpu_ref::pattern_noise(1)}};

    r.cases.begin("link_bench");
    if (path.empty() || (format != "i" && format != "p") || !patterns.count(pattern)) {
        b.fail("link: needs +link=PATH, +link_format=i|p and +link_pattern=bars|ramp|box|detail|noise");
        r.cases.end();
        return;
    }
    // A full-size frame is 8 MB in the bench, so only the last few are kept
    b.keep_old_jobs = b.p.h_active * b.p.v_active <= 256 * 256;
    b.set_source(format == "i" ? format_i() : format_p(), patterns[pattern]);

    Link link(b);
    link.attach();
    b.on_job_frame = [&](const Job& job) { link.keep_frame(job); };
    r.startup();
    link.start_serving();
    link.serve(path);
    b.on_host_edge = nullptr;
    b.on_job_frame = nullptr;

    char text[200];
    std::snprintf(text, sizeof text, "%s%ld clients, %ld requests, frames checked %ld, failed %ld, jobs %zu",
                  link.quit() ? "" : "no quit, ", link.clients(), link.requests(), b.frames_checked, b.frames_failed,
                  b.jobs.size());
    r.cases.check(link.quit(), "the link ended without a quit command");
    r.cases.end(text);
}
