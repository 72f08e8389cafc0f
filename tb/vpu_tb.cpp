// Top-level testbench of vpu_top: scenarios and their named cases.
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "bench.h"

// CASE RESULTS

struct CaseResult {
    std::string name;
    bool pass;
    std::string detail;
};

class Cases {
public:
    explicit Cases(Bench& bench) : b_(bench) {}

    void begin(const std::string& name) {
        name_ = name;
        mark_ = b_.failure_count();
        checks_.clear();
    }
    void check(bool ok, const std::string& what) {
        if (!ok) {
            b_.fail(name_ + ": " + what);
            checks_ += (checks_.empty() ? "" : "; ") + what;
        }
    }
    void end(const std::string& detail = "") {
        size_t new_failures = b_.failure_count() - mark_;
        std::string text = detail;
        if (new_failures) {
            text += (text.empty() ? "" : ", ") + std::to_string(new_failures) + " failures, first: " +
                    b_.failure_text(mark_);
        }
        results.push_back({name_, new_failures == 0, text});
        claimed_.push_back({mark_, b_.failure_count()});
        name_.clear();
    }

    // A failure outside every case, at power-up or between cases, fails the
    // scenario under a case of its own
    void close(const std::string& scenario) {
        size_t first = SIZE_MAX, count = 0;
        for (size_t n = 0; n < b_.failure_count(); ++n) {
            bool inside = false;
            for (auto& range : claimed_) inside |= n >= range.first && n < range.second;
            if (inside) continue;
            ++count;
            first = std::min(first, n);
        }
        if (count)
            results.push_back({scenario + "_outside_cases", false,
                               std::to_string(count) + " failures outside every case, first: " + b_.failure_text(first)});
    }
    bool open() const { return !name_.empty(); }

    std::vector<CaseResult> results;

private:
    Bench& b_;
    std::string name_, checks_;
    size_t mark_ = 0;
    std::vector<std::pair<size_t, size_t>> claimed_;
};

// COMMON STEPS

static const double CORE_MHZ_DEFAULT = 54.0;

// Planted bench fault: windows given in output frames restated in time at
// the 1080p60 frame period
static bool plant_time_windows = false;

struct Run {
    Bench& b;
    Cases& cases;

    bool wait(const std::function<bool()>& done, double timeout_us, const std::string& what) {
        if (b.run_until(done, timeout_us)) return true;
        b.fail("timeout waiting for " + what);
        return false;
    }
    bool wait_jobs(size_t count, double timeout_us) {
        return wait([&] { return b.jobs.size() >= count; }, timeout_us, std::to_string(count) + " jobs");
    }
    bool wait_frames(long count, double timeout_us) {
        long target = b.decoder->frames() + count;
        return wait([&] { return b.decoder->frames() >= target; }, timeout_us,
                    std::to_string(count) + " output frames");
    }
    bool wait_shown_after(long job_index, double timeout_us) {
        return wait([&] { return b.last_job_index > job_index; }, timeout_us,
                    "a frame of a job after job " + std::to_string(job_index) + " on the output");
    }
    // Middle of an active line in the middle of a field
    bool wait_source_midfield() {
        return wait([&] {
            return b.source->field_line() == b.source->field_lines() / 2 &&
                   b.source->position() == size_t(b.source->format().h_total - b.p.h_active / 2);
        }, 4 * b.field_period_ps() * 1e-6 + 10, "the middle of a source field");
    }
    bool wait_output_line(int line) {
        return wait([&] { return b.decoder->locked() && b.decoder->line() == line; },
                    2 * b.frame_period_longest_ps() * 1e-6 + 10, "output line " + std::to_string(line));
    }

    void startup() {
        b.power_on();
        wait([&] { return b.sda.initialised() && b.sdb.initialised(); }, 300 + b.p.init_cycles / 135.0 * 2,
             "SDRAM initialisation");
        uint32_t id = b.read_ok(reg::HOST_ID);
        if (id != 0x56505531) b.fail("ID register reads " + hex(id));
    }

    static std::string hex(uint32_t value) {
        char text[16];
        std::snprintf(text, sizeof text, "0x%08x", value);
        return text;
    }

    // Counters of the design against the testbench's own
    void compare_counters(bool output_counts, bool capture_counts) {
        wait_source_midfield();
        if (capture_counts) {
            uint32_t trs = b.read_ok(reg::CAPTURE_TRS_ERRORS), line = b.read_ok(reg::CAPTURE_LINE_ERRORS);
            uint32_t field = b.read_ok(reg::CAPTURE_FIELD_ERRORS), overflow = b.read_ok(reg::CAPTURE_OVERFLOWS);
            uint32_t started = b.read_ok(reg::CAPTURE_FIELDS);
            cases.check(int(trs) == b.trs_errors, "TRS_ERRORS " + std::to_string(trs) + ", counted " + std::to_string(b.trs_errors));
            cases.check(int(line) == b.line_errors, "LINE_ERRORS " + std::to_string(line) + ", counted " + std::to_string(b.line_errors));
            cases.check(int(field) == b.field_errors, "FIELD_ERRORS " + std::to_string(field) + ", counted " + std::to_string(b.field_errors));
            cases.check(overflow == 0, "OVERFLOWS " + std::to_string(overflow));
            cases.check(int(started) == b.ref_fields_started(),
                        "FIELDS " + std::to_string(started) + ", counted " + std::to_string(b.ref_fields_started()));
            check_input_line();
        }
        if (output_counts) {
            wait_output_line(b.p.v_start + b.p.v_active / 2);
            uint32_t shown = b.read_ok(reg::OUTPUT_FRAMES_SHOWN), repeated = b.read_ok(reg::OUTPUT_FRAMES_REPEATED);
            uint32_t dropped = b.read_ok(reg::OUTPUT_FRAMES_DROPPED), under = b.read_ok(reg::OUTPUT_UNDERFLOWS);
            uint32_t matte = b.read_ok(reg::OUTPUT_MATTE_FRAMES);
            // The design counts a frame at its line 1, the testbench when the frame is complete
            wait_frames(1, 2 * b.frame_period_longest_ps() * 1e-6 + 100);
            long pending = long(b.jobs.size()) - 1 - b.last_job_index;
            cases.check(long(shown) == b.shown, "FRAMES_SHOWN " + std::to_string(shown) + ", counted " + std::to_string(b.shown));
            cases.check(long(repeated) == b.repeated,
                        "FRAMES_REPEATED " + std::to_string(repeated) + ", counted " + std::to_string(b.repeated));
            cases.check(long(dropped) >= b.dropped && long(dropped) <= b.dropped + std::max(0L, pending),
                        "FRAMES_DROPPED " + std::to_string(dropped) + ", counted " + std::to_string(b.dropped) +
                            " with " + std::to_string(pending) + " not yet shown");
            cases.check(long(matte) >= b.matte_frames && long(matte) <= b.matte_frames + 1,
                        "MATTE_FRAMES " + std::to_string(matte) + ", counted " + std::to_string(b.matte_frames) +
                            " after lock");
            cases.check(long(under) == b.underflow_words,
                        "UNDERFLOWS " + std::to_string(under) + ", counted " + std::to_string(b.underflow_words));
            b.note("output counters: shown %u repeated %u dropped %u underflows %u matte %u", shown, repeated, dropped,
                   under, matte);
        }
    }

    // INPUT_LINE against the reference capture while the read was in flight
    uint32_t check_input_line() {
        b.input_line_mark();
        uint32_t value = b.read_ok(reg::CAPTURE_INPUT_LINE);
        std::string held;
        bool found = false;
        for (uint32_t v : b.input_line_values) {
            found |= v == value;
            held += (held.empty() ? "" : " or ") + hex(v);
        }
        b.input_line_values.clear();
        cases.check(found, "INPUT_LINE " + hex(value) + ", the reference capture held " + held);
        return value;
    }

    void report_rates() {
        double us = b.now_ps * 1e-6;
        b.note("jobs %zu, output frames %ld (shown %ld repeated %ld dropped %ld matte %ld) in %.1f us", b.jobs.size(),
               b.decoder->frames(), b.shown, b.repeated, b.dropped, b.matte_frames, us);
    }
};

// Output counters counted since the last output reset only when that reset
// was seen by the decoder; at power-up the first frame start is before lock.

// SCENARIOS

using Scenario = std::function<void(Run&)>;

static vpu_ref::SourceFormat format_i() {
    return vpu_ref::source_short(true, TB_H_ACTIVE, TB_V_ACTIVE);
}
static vpu_ref::SourceFormat format_p() {
    return vpu_ref::source_short(false, TB_H_ACTIVE, TB_V_ACTIVE);
}
// 50 Hz: the same raster with the longer horizontal blanking
static vpu_ref::SourceFormat fifty_hz(vpu_ref::SourceFormat format) {
    format.h_total += TB_H_TOTAL_50 - TB_H_TOTAL;
    return format;
}
static uint32_t input_line_word(int family, int length);
static double select_output_50(Run& r);

static void scenario_i60(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(3));
    b.usb.stalls(37, 5, 53, 4);
    r.startup();
    b.decoder->hash_frames(60);

    b.serial_start();

    r.cases.begin("i60_normal");
    // Slow drift of the capture clock between +100 and -100 ppm
    b.on_core_edge = [&b] { b.clocks[CAP].ppm = 100.0 * std::sin(b.now_ps * 1e-6 / 150.0); };
    r.wait_jobs(40, 8000);
    r.wait_frames(4, 400);
    bool full_seen = false, intra_seen = false;
    for (auto& j : b.jobs) {
        full_seen |= j.mode == vpu_ref::MODE_FULL && j.hist_valid;
        intra_seen |= j.mode == vpu_ref::MODE_INTRA;
    }
    r.cases.check(full_seen, "no full job with valid history ran");
    r.cases.check(b.shown >= 5, "only " + std::to_string(b.shown) + " job frames shown");
    r.compare_counters(true, true);
    r.report_rates();
    r.cases.end("jobs " + std::to_string(b.jobs.size()) + ", shown " + std::to_string(b.shown));

    r.cases.begin("host_packets");
    uint32_t value = 0;
    b.write_ok(reg::HOST_SCRATCH, 0xA5C3F00D);
    r.cases.check(b.read_ok(reg::HOST_SCRATCH) == 0xA5C3F00D, "host SCRATCH read back");
    b.write_ok(reg::OUTPUT_SCRATCH, 0x12345678);
    r.cases.check(b.read_ok(reg::OUTPUT_SCRATCH) == 0x12345678, "output SCRATCH read back");
    r.cases.check(b.reg_read(0x0FFF, value) == BAD_ADDRESS, "missing host register answers BAD_ADDRESS");
    r.cases.check(b.reg_read(0x7000, value) == BAD_ADDRESS, "missing domain answers BAD_ADDRESS");
    b.usb.clear_received();
    b.usb.send({0x5A});
    r.cases.check(b.wait_bytes(2) && b.usb.take() == 0xFF && b.usb.take() == 0x03, "bad opcode reply FF 03");
    b.write_ok(reg::HOST_ID, 0);
    r.cases.check(b.read_ok(reg::HOST_ID) == 0x56505531, "ID is read-only");

    // Host memory ports, above the regions the design uses
    for (int channel = 0; channel < 2; ++channel) {
        uint32_t base = channel ? 3u * b.p.slot_words() + 0x100 : 0xF00000;
        std::vector<uint32_t> words, back;
        for (int n = 0; n < 40; ++n) words.push_back(0x01020304u * uint32_t(n + 1) ^ uint32_t(channel << 31));
        r.cases.check(b.mem_write(channel, base, words) == OK, "memory write status");
        SdramModel& m = channel ? b.sdb : b.sda;
        bool landed = true;
        for (int n = 0; n < 40; ++n) landed &= m.load(base + n) == words[n];
        r.cases.check(landed, std::string("host write landed in SDRAM ") + (channel ? "B" : "A"));
        r.cases.check(b.mem_read(channel, base, 40, back) == OK && back == words,
                      std::string("host read back from SDRAM ") + (channel ? "B" : "A"));
    }
    std::vector<uint32_t> back;
    r.cases.check(b.mem_read(0, 0xF000F0, 32, back) == BAD_ADDRESS, "burst across a 256-word block refused");
    r.cases.end();

    r.cases.begin("refresh_and_timing");
    uint32_t ref_a = b.read_ok(reg::MEMORY_REFRESH_A);
    long model_a = b.sda.all_refreshes;
    r.cases.check(std::labs(long(ref_a) - model_a) <= 1,
                  "REFRESH_A " + std::to_string(ref_a) + ", SDRAM model saw " + std::to_string(model_a));
    r.cases.check(b.sda.max_refresh_gap <= 1054 && b.sdb.max_refresh_gap <= 1054, "refresh interval");
    b.note("largest refresh gap A %ld B %ld clocks", b.sda.max_refresh_gap, b.sdb.max_refresh_gap);
    r.cases.end("largest refresh gap " + std::to_string(std::max(b.sda.max_refresh_gap, b.sdb.max_refresh_gap)) +
                " clocks");

    r.wait([&] { return b.decoder->hash_done(); }, 600, "60 hashed output frames");

    r.cases.begin("r11_write_grant");
    r.cases.check(b.assertion_errors == 0, std::to_string(b.assertion_errors) + " $error messages");
    r.cases.end();

    // Every frame of the serial stream is one the pair decoder saw, in order
    r.cases.begin("serializer_from_vout_clk");
    r.cases.check(b.serial_align >= 0, "no 3FF 000 000 on Y in " + std::to_string(b.serial_samples) + " serial samples");
    size_t from = 0, matched = 0;
    for (uint64_t h : b.serial_frame_hashes) {
        while (from < b.main_frame_hashes.size() && b.main_frame_hashes[from] != h) ++from;
        if (from == b.main_frame_hashes.size()) break;
        ++matched;
    }
    r.cases.check(b.serial_frame_hashes.size() + 2 >= b.main_frame_hashes.size() && b.serial_frame_hashes.size() >= 40,
                  std::to_string(b.serial_frame_hashes.size()) + " serial frames against " +
                      std::to_string(b.main_frame_hashes.size()) + " pair frames");
    r.cases.check(matched == b.serial_frame_hashes.size(),
                  "serial frame " + std::to_string(matched) + " differs from the pair decoder's frames");
    r.cases.end(std::to_string(b.serial_frame_hashes.size()) + " serial frames decoded");
}

// Every shown bypass frame is a whole source picture after rounding. Each
// decoded frame is also handed to also, when given.
static void frame_whole_case(Run& r, const std::string& name, const vpu_ref::Pattern& pattern,
                             const std::function<void(const OutputFrame&)>& also = nullptr) {
    Bench& b = r.b;
    r.cases.begin(name);
    long checked = 0;
    b.on_output = [&](const OutputFrame& f, int kind, long j) {
        if (also) also(f);
        if (kind != 1) return;
        bool found = false;
        for (long n = std::max(0L, b.source->picture_count() - 12); n <= b.source->picture_count() && !found; ++n)
            found = b.frame_words(vpu_ref::pattern_frame(pattern, int(n), b.p.h_active, b.p.v_active)) == f.words;
        ++checked;
        if (!found) b.fail("output frame " + std::to_string(f.index) + " of job " + std::to_string(j) +
                           " is no whole source picture");
    };
    r.wait_frames(6, 400);
    b.on_output = nullptr;
    r.cases.check(checked >= 3, "only " + std::to_string(checked) + " frames checked");
    r.cases.end(std::to_string(checked) + " frames equal to source pictures");
}

static void scenario_p30(Run& r) {
    Bench& b = r.b;
    auto pattern = vpu_ref::pattern_ramp();
    b.set_source(format_p(), pattern);
    r.startup();

    r.cases.begin("p30_normal");
    r.wait_jobs(8, 4000);
    r.wait_frames(3, 400);
    for (auto& j : b.jobs) r.cases.check(j.mode == vpu_ref::MODE_BYPASS, "job mode " + std::to_string(j.mode));
    r.cases.check(b.shown >= 4, "only " + std::to_string(b.shown) + " job frames shown");
    r.compare_counters(true, true);
    r.cases.end("jobs " + std::to_string(b.jobs.size()) + ", shown " + std::to_string(b.shown));

    frame_whole_case(r, "p30_frame_whole", pattern);
}

static void scenario_detail(Run& r, double core_mhz) {
    Bench& b = r.b;
    b.clocks[CORE].period_ps = 1e6 / core_mhz;
    auto pattern = vpu_ref::pattern_detail();
    b.set_source(format_i(), pattern);
    r.startup();

    char name[64];
    std::snprintf(name, sizeof name, "static_detail_core%.0f", core_mhz);
    r.cases.begin(name);
    auto weave = b.frame_words(vpu_ref::pattern_frame(pattern, 0, b.p.h_active, b.p.v_active));
    long woven = 0;
    b.on_output = [&](const OutputFrame& f, int kind, long j) {
        if (kind != 1 || b.jobs[j].mode != vpu_ref::MODE_FULL) return;
        ++woven;
        if (f.words != weave) b.fail("combing in output frame " + std::to_string(f.index) + " of full job " + std::to_string(j));
    };
    r.wait_jobs(12, 4000);
    r.wait_frames(4, 400);
    b.on_output = nullptr;
    r.cases.check(woven >= 3, "only " + std::to_string(woven) + " frames of full jobs seen");
    r.report_rates();
    r.cases.end(std::to_string(woven) + " full-job frames without combing, core " + std::to_string(int(core_mhz)) + " MHz");
}

static void scenario_superwhite(Run& r) {
    Bench& b = r.b;
    // Super-white and zero samples in active video
    auto pattern = [](int n, int row, int x) -> std::pair<uint16_t, uint16_t> {
        int phase = (x / 4 + row + n) % 3;
        uint16_t y = phase == 0 ? 0x3FB : phase == 1 ? 0x000 : 0x200;
        uint16_t c = (x & 1) ? 0x3FB : 0x000;
        return {y, c};
    };
    b.set_source(format_i(), pattern);
    r.startup();

    r.cases.begin("superwhite_input");
    r.wait_jobs(8, 4000);
    r.wait_frames(3, 400);
    r.cases.check(b.decoder->reserved_codes == 0, "reserved codes in active video");
    r.cases.check(b.shown >= 3, "only " + std::to_string(b.shown) + " job frames shown");
    r.cases.end();

    r.cases.begin("extreme_matte");
    const uint32_t mattes[2] = {0xFF00FF, 0x00FF00};
    long matte_seen = 0;
    for (uint32_t m : mattes) {
        b.write_ok(reg::OUTPUT_MATTE, m);
        b.write_ok(reg::OUTPUT_CONTROL, 1);
        b.matte = m;
        b.loss_matte = true;
        b.stop_clock(CAP);
        b.capture_reset_begin();
        b.run_for(3);
        b.loss_active = true;
        long before = b.matte_frames;
        r.wait_frames(4, 200);
        matte_seen += b.matte_frames - before;
        r.cases.check(b.matte_frames - before >= 2, "matte " + Run::hex(m) + " not shown during loss");
        b.return_capture_clock();
        b.allow_matte_before_frame = b.decoder->frames() + 3;
        r.wait_shown_after(long(b.jobs.size()) - 1, 400);
    }
    r.cases.check(b.decoder->reserved_codes == 0, "reserved codes in active video");
    r.cases.end(std::to_string(matte_seen) + " matte frames checked");
}

// Reset of one domain in mid-traffic, then an access in the first cycle after
// With fifty set, the input is 1080i50 and the output 1080p50, selected at startup
static void scenario_reset(Run& r, int domain, bool fifty = false) {
    Bench& b = r.b;
    static const char* names[5] = {"", "capture", "memory", "core", "output"};
    static const int scratch[5] = {reg::HOST_SCRATCH, reg::CAPTURE_SCRATCH, reg::MEMORY_SCRATCH, reg::CORE_SCRATCH, reg::OUTPUT_SCRATCH};
    b.set_source(fifty ? fifty_hz(format_i()) : format_i(), vpu_ref::pattern_moving_box(5));
    r.startup();
    const std::string suffix = fifty ? "_50" : "";
    double standard_from = 1e300;
    long frames_50 = 0, frames_other = 0;
    if (fifty) {
        r.cases.begin("reset_" + std::string(names[domain]) + "_output_50_selected");
        standard_from = select_output_50(r);
        r.cases.end();
        b.on_output = [&](const OutputFrame& f, int, long) {
            if (f.start_ps < standard_from) return;
            if (f.h_total == b.p.h_total_50) {
                ++frames_50;
                return;
            }
            ++frames_other;
            b.fail("output frame " + std::to_string(f.index) + " has lines of " + std::to_string(f.h_total) + " samples");
        };
    }
    r.wait_jobs(6, 3000);
    r.wait_shown_after(2, 400);

    std::string name = std::string("reset_") + names[domain] + "_midtraffic" + suffix;
    r.cases.begin(name);
    uint32_t bit = 1u << (domain - 1);
    if (domain == 4) r.wait_output_line(b.p.v_start + b.p.v_active / 2);
    else r.wait_source_midfield();
    size_t jobs_before = b.jobs.size();
    long shown_before = b.last_job_index;
    uint32_t loss_before = b.read_ok(reg::CORE_LOSS_EVENTS);
    double reset_at = b.now_ps;
    b.set_soft_reset(bit);
    b.run_for(3);
    r.wait_source_midfield();

    // Release and access queued back to back, so the access reaches the
    // domain as it leaves reset
    b.usb.clear_received();
    if (bit & 1) b.capture_reset_end();
    b.usb.send({0x01, 0x00, 0x01, 0, 0, 0, 0});
    b.usb.send({0x01, uint8_t(scratch[domain] >> 8), uint8_t(scratch[domain]), 0x5E, 0xED, 0x00, uint8_t(domain)});
    b.usb.send({0x02, uint8_t(scratch[domain] >> 8), uint8_t(scratch[domain])});
    int status_address = domain == 1 ? reg::CAPTURE_INPUT_LINE : reg::OUTPUT_STATUS;
    bool status_read = fifty && (domain == 1 || domain == 4);
    if (status_read) b.usb.send({0x02, uint8_t(status_address >> 8), uint8_t(status_address)});
    int release = b.reply_write(0x81);
    if (bit & 2) b.memory_released();
    if (bit & 8) {
        b.output_in_reset = false;
        b.output_reset_done();
    }
    b.soft_reset_bits = 0;
    int write = b.reply_write(0x81);
    uint32_t data = 0;
    int read = b.reply_read(data);
    uint32_t status_data = 0;
    int status_code = status_read ? b.reply_read(status_data) : OK;
    uint32_t expected = 0x5EED0000u | uint32_t(domain);
    r.cases.check(release == OK, "release write status " + std::to_string(release));
    r.cases.check(write == OK || write == TIMEOUT, "first access status " + std::to_string(write));
    if (write == OK) r.cases.check(read == OK && data == expected, "first access took effect but reads " + Run::hex(data));
    if (write == TIMEOUT) {
        uint32_t later = 0;
        b.run_for(5);
        int status = b.reg_read(scratch[domain], later);
        r.cases.check(status == OK && later == 0, "timed-out write took effect later: " + Run::hex(later));
    }
    b.note("%s reset: first access status %d, read status %d data %s", names[domain], write, read, Run::hex(data).c_str());

    // Right after the release, the capture has measured nothing or the
    // 50 Hz line, and the output still sends 1080p50
    if (status_read && domain == 1)
        r.cases.check(status_code == OK && (status_data == 0 || status_data == input_line_word(2, b.p.h_total_50)),
                      "INPUT_LINE after the release status " + std::to_string(status_code) + " data " +
                          Run::hex(status_data));
    if (status_read && domain == 4)
        r.cases.check(status_code == OK && (status_data >> 5 & 1) == 1, "output STATUS after the release status " +
                                                                            std::to_string(status_code) + " data " +
                                                                            Run::hex(status_data));

    // Traffic resumes: new jobs shown in order, whole frames only
    r.wait_jobs(jobs_before + 4, 3000);
    r.wait_shown_after(long(jobs_before), 1000);
    if (domain == 4) {
        // The owner never shows a buffer it has not seen DONE for since the reset
        long first_after = -1;
        for (long j = 0; j < long(b.jobs.size()); ++j)
            if (b.jobs[j].shown && j > shown_before) {
                first_after = j;
                break;
            }
        r.cases.check(first_after >= long(jobs_before) - 1,
                      "first frame after the output reset is job " + std::to_string(first_after) + ", started before the reset");
    }
    if (domain == 1) {
        uint32_t loss_after = b.read_ok(reg::CORE_LOSS_EVENTS);
        r.cases.check(loss_after == loss_before, "capture reset counted as input loss");
    }
    r.wait_frames(3, 300);
    r.report_rates();
    if (fifty) {
        uint32_t standard = b.read_ok(reg::OUTPUT_STANDARD), status = b.read_ok(reg::OUTPUT_STATUS);
        r.cases.check(standard == 1 && (status >> 5 & 1) == 1,
                      "after the reset OUTPUT_STANDARD " + Run::hex(standard) + ", STATUS " + Run::hex(status));
        r.cases.check(frames_50 >= 6 && frames_other == 0, std::to_string(frames_50) + " frames in 1080p50, " +
                                                               std::to_string(frames_other) + " in another standard");
        b.on_output = nullptr;
    }
    r.cases.end("reset at " + std::to_string(int(reset_at * 1e-6)) + " us, first access status " + std::to_string(write));

    if (domain == 1) {
        // Relock after a host reset of capture alone, with fields landing in SDRAM
        r.cases.begin("soft_reset_capture_relock" + suffix);
        size_t fields_before = b.fields.size();
        r.wait_source_midfield();
        double release_at = 0;
        b.set_soft_reset(1);
        b.run_for(2);
        r.wait_source_midfield();
        b.set_soft_reset(0);
        release_at = b.now_ps;
        size_t job_mark = b.jobs.size();
        r.wait([&] {
            for (size_t j = job_mark; j < b.jobs.size(); ++j)
                if (b.jobs[j].time_ps > release_at) return true;
            return false;
        }, 200, "a job after the capture reset");
        const FieldRecord* first = nullptr;
        for (size_t n = fields_before; n < b.fields.size(); ++n)
            if (b.fields[n].epoch == b.capture_epoch && !b.fields[n].field.error) {
                first = &b.fields[n];
                break;
            }
        r.cases.check(first != nullptr, "no field captured after the release");
        double periods = first ? (first->end_ps - release_at) / b.field_period_ps() : 99;
        r.cases.check(periods <= 2.0, "first complete field after release at " + std::to_string(periods) + " field periods");
        r.cases.end("first complete field " + std::to_string(periods).substr(0, 4) + " field periods after release");
    }
}

static void scenario_reg_timeout(Run& r) {
    Bench& b = r.b;
    static const char* names[5] = {"", "capture", "memory", "core", "output"};
    static const int scratch[5] = {0, reg::CAPTURE_SCRATCH, reg::MEMORY_SCRATCH, reg::CORE_SCRATCH, reg::OUTPUT_SCRATCH};
    b.set_source(format_i(), vpu_ref::pattern_ramp());
    r.startup();
    r.wait_jobs(3, 3000);
    for (int domain = 1; domain <= 4; ++domain) {
        r.cases.begin(std::string("reg_timeout_") + names[domain]);
        uint32_t bit = 1u << (domain - 1);
        uint32_t timeouts_before = b.read_ok(reg::HOST_TIMEOUTS);
        b.set_soft_reset(bit);
        b.run_for(1);
        uint32_t data = 0;
        double t0 = b.now_ps;
        int write = b.reg_write(scratch[domain], 0xBADC0DE0u | uint32_t(domain));
        double waited = (b.now_ps - t0) * 1e-6;
        int read = b.reg_read(scratch[domain], data);
        r.cases.check(write == TIMEOUT, "write to a domain in reset status " + std::to_string(write));
        r.cases.check(read == TIMEOUT, "read of a domain in reset status " + std::to_string(read));
        b.run_for(30);
        b.set_soft_reset(0);
        b.run_for(3);
        int after = b.reg_read(scratch[domain], data);
        r.cases.check(after == OK, "read after release status " + std::to_string(after));
        r.cases.check(data == 0, "write made in reset took effect later: " + Run::hex(data));
        uint32_t timeouts = b.read_ok(reg::HOST_TIMEOUTS);
        r.cases.check(timeouts >= timeouts_before + 1 && timeouts <= timeouts_before + 2,
                      "TIMEOUTS went from " + std::to_string(timeouts_before) + " to " + std::to_string(timeouts));
        b.run_for(20);
        r.cases.end("timeout after " + std::to_string(waited).substr(0, 5) + " us");
    }
    r.cases.begin("reg_after_timeouts_traffic");
    r.wait_jobs(b.jobs.size() + 3, 3000);
    r.wait_frames(3, 300);
    r.cases.end();
}

// Capture clock stop and return, measured in field periods
// First complete field that capture writes to channel A after a clock
// return, checked against the relock limit of its format. Sets first to the
// field, or null, and landed_at to when its last line was in channel A, and
// returns the relock in field periods.
static double relock_periods(Run& r, size_t fields_before, double return_at, bool interlaced,
                             const FieldRecord*& first, double& landed_at) {
    Bench& b = r.b;
    first = nullptr;
    r.wait([&] {
        for (size_t n = fields_before; n < b.fields.size() && !first; ++n)
            if (!b.fields[n].field.error) first = &b.fields[n];
        return first != nullptr;
    }, 6 * b.field_period_ps() * 1e-6, "a field after the return");
    landed_at = -1;
    if (first) {
        const vpu_ref::Field field = first->field;
        int last = field.lines - 1;
        r.wait([&] {
            for (int slot = 0; slot < 8; ++slot) {
                uint32_t base = uint32_t(slot) * b.p.slot_words() + uint32_t(last) * b.p.line_stride();
                bool all = true;
                for (int k = 0; k < b.p.words() && all; ++k)
                    all = b.sda.written(base + k) && b.sda.load(base + k) == field.at(last, k);
                if (all) return true;
            }
            return false;
        }, 50, "the first field after the return in channel A");
        landed_at = b.now_ps;
    }
    double periods = landed_at > 0 ? (landed_at - return_at) / b.field_period_ps() : 99;
    double limit = interlaced ? 2.0 : 3.9205;
    r.cases.check(periods <= limit, "first complete field " + std::to_string(periods) + " field periods after return");
    return periods;
}

static void scenario_loss(Run& r, bool interlaced, bool midline, bool fifty = false) {
    Bench& b = r.b;
    auto format = interlaced ? format_i() : format_p();
    b.set_source(fifty ? fifty_hz(format) : format, vpu_ref::pattern_moving_box(4));
    r.startup();
    r.wait_jobs(interlaced ? 6 : 4, 3000);
    r.wait_shown_after(1, 500);

    std::string name = std::string("loss_") + (midline ? "midline_" : "midfield_") +
                       (interlaced ? (fifty ? "i50" : "i60") : (fifty ? "p25" : "p30"));
    r.cases.begin(name);
    uint32_t loss_before = b.read_ok(reg::CORE_LOSS_EVENTS), jobs_reg_before = b.read_ok(reg::CORE_JOBS);
    const auto& fm = b.source->format();
    int stop_line = midline ? fm.field1_first : fm.field1_first + b.source->field_lines() / 2;
    size_t stop_position = midline ? size_t(fm.h_total - fm.h_active / 2) : size_t(fm.h_total - fm.h_active - 10);
    r.wait([&] { return b.source->line() == stop_line && b.source->position() == stop_position; },
           3 * b.field_period_ps() * 1e-6, "the stop position");
    double stop_at = b.now_ps;
    b.stop_clock(CAP);
    b.capture_reset_begin();
    b.run_for(4);
    b.clear_history_at(stop_at + 3e6);
    b.loss_active = true;
    size_t fields_before = b.fields.size();

    // Clock returns just after the first active line of a field
    b.run_for(2 * b.field_period_ps() * 1e-6);
    int return_line = fm.field1_first + 1;
    r.wait([&] { return b.source->line() == return_line && b.source->position() == 20; },
           3 * b.field_period_ps() * 1e-6, "the return position");
    double return_at = b.return_capture_clock();

    // First complete field written to channel A after the return
    const FieldRecord* first = nullptr;
    double landed_at = -1;
    double periods = relock_periods(r, fields_before, return_at, interlaced, first, landed_at);

    r.wait_jobs(b.jobs.size() + 3, 3000);
    r.wait_shown_after(long(b.jobs.size()) - 2, 500);
    uint32_t loss_after = b.read_ok(reg::CORE_LOSS_EVENTS), jobs_reg_after = b.read_ok(reg::CORE_JOBS);
    r.cases.check(loss_after == loss_before + 1, "LOSS_EVENTS " + std::to_string(loss_before) + " to " + std::to_string(loss_after));
    r.cases.check(jobs_reg_after > jobs_reg_before, "core JOBS did not advance, core reset?");
    b.note("stop %.3f us, return %.3f us, first field landed %.3f us", stop_at * 1e-6, return_at * 1e-6, landed_at * 1e-6);
    r.cases.end("first complete " + std::string(interlaced ? "field " : "frame ") + std::to_string(periods).substr(0, 4) +
                " field periods after return");
}

// Clock returned with a field's first active line placed against the release
// band: just before the band, inside the span that the first-field rule
// leaves undecided, or just after that span
enum Placement { BEFORE_BAND, IN_SPAN, AFTER_SPAN };

// One loss from the middle of a field plus `delay` capture clocks, and its
// return. Returns the reference that the design followed, -1 when there was
// no choice.
static int loss_placed_once(Run& r, Placement place, int delay, std::string& detail) {
    Bench& b = r.b;
    uint32_t loss_before = b.read_ok(reg::CORE_LOSS_EVENTS);
    r.wait_source_midfield();
    for (long edges = b.capture_edges + delay; b.capture_edges < edges;) b.step();
    double stop_at = b.now_ps;
    b.stop_clock(CAP);
    b.capture_reset_begin();
    b.run_for(4);
    b.clear_history_at(stop_at + 3e6);
    b.loss_active = true;
    size_t fields_before = b.fields.size();
    b.run_for(b.field_period_ps() * 1e-6);

    // Field start in capture clocks after t_r. Inside the span it is one line
    // after the middle of the band, so the divider's phase decides.
    const double t_cap = b.period(CAP);
    long start = place == BEFORE_BAND ? b.span_first() - 1 : b.span_last() + 1;
    if (place == IN_SPAN)
        start = std::lround(0.5 * (b.release_earliest() + b.release_latest()) / t_cap) + b.source->format().h_total;
    double return_at = b.return_capture_clock(start, place == IN_SPAN);

    // The two-field relock bound is a full-size figure. At 96 x 26 the
    // release takes four lines, so a field missed in the span ends 2.07 field
    // periods after the return, and only the loss_mid cases time the relock.
    vpu_ref::Field first;
    r.wait([&] {
        for (size_t n = fields_before; n < b.fields.size() && first.words.empty(); ++n)
            if (!b.fields[n].field.error) first = b.fields[n].field;
        return !first.words.empty() && b.field_in_channel_a(first);
    }, 6 * b.field_period_ps() * 1e-6, "the first field after the return in channel A");
    double periods = (b.now_ps - return_at) / b.field_period_ps();

    // The placed field is missed before the band and taken after the span,
    // so the first field lands about one or two field periods after the return
    if (place == BEFORE_BAND) r.cases.check(periods > 1.4, "the field placed before the band was taken");
    if (place == AFTER_SPAN) r.cases.check(periods < 1.4, "the field placed after the span was missed");
    r.wait_jobs(b.jobs.size() + 3, 3000);
    r.wait_shown_after(long(b.jobs.size()) - 2, 500);

    // The design counts the fields it started since the hold ended
    r.wait_source_midfield();
    uint32_t started = b.read_ok(reg::CAPTURE_FIELDS), loss_after = b.read_ok(reg::CORE_LOSS_EVENTS);
    r.cases.check(int(started) == b.ref_fields_started(), "FIELDS " + std::to_string(started) + " after the return, " +
                                                             std::to_string(b.ref_fields_started()) + " expected");
    r.cases.check(loss_after == loss_before + 1, "LOSS_EVENTS " + std::to_string(loss_before) + " to " + std::to_string(loss_after));
    char text[160];
    std::snprintf(text, sizeof text, "field start %ld capture clocks after the return (span %ld to %ld), first field %.2f periods after",
                  start, b.span_first(), b.span_last(), periods);
    detail += (detail.empty() ? "" : "; ") + std::string(text);
    return b.first_field_choice;
}

static void scenario_loss_placed(Run& r, Placement place, bool fifty = false) {
    Bench& b = r.b;
    b.set_source(fifty ? fifty_hz(format_i()) : format_i(), vpu_ref::pattern_moving_box(4));
    r.startup();
    r.wait_jobs(6, 3000);
    r.wait_shown_after(1, 500);

    static const char* const names[3] = {"loss_return_before_band", "loss_return_in_band", "loss_return_after_span"};
    r.cases.begin(names[place] + std::string(fifty ? "_i50" : ""));
    std::string detail;
    if (place != IN_SPAN) {
        loss_placed_once(r, place, 0, detail);
        r.cases.end(detail);
        return;
    }

    // Stops four capture clocks apart move the divider's phase at the return
    // across the band, so both first fields come up
    std::string choices;
    for (int delay = 0; delay < 16; delay += 4) {
        std::string ignored;
        int choice = loss_placed_once(r, place, delay, delay ? ignored : detail);
        r.cases.check(choice >= 0, "both references took the same first field");
        choices += choice == 1 ? " taken" : choice == 0 ? " missed" : " none";
    }
    r.cases.end(detail + "; field in the span, at stops 0, 4, 8 and 12 clocks later:" + choices);
}

// Memory reset while a burst runs on one channel
static void scenario_mem_burst(Run& r, int channel) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(2));
    r.startup();
    r.wait_jobs(5, 3000);
    r.wait_shown_after(1, 500);

    r.cases.begin(std::string("mem_reset_burst_") + (channel ? "b" : "a"));
    SdramModel& m = channel ? b.sdb : b.sda;
    bool hit = false, hit_write = false;
    int attempts = 0;
    size_t jobs_before = 0;
    for (int delay = 0; delay < 6 && !hit; ++delay) {
        ++attempts;
        jobs_before = b.jobs.size();
        // Last byte held back until a burst starts
        b.usb.clear_received();
        b.usb.gate_after(6);
        b.usb.send({0x01, 0x00, 0x01, 0x00, 0x00, 0x00, 0x02});
        r.wait([&] { return b.usb.pending() == 1; }, 20, "the held byte");
        long column = m.last_column_cycle();
        r.wait([&] { return m.last_column_cycle() > column + 1 && m.last_column_cycle() == m.cycle(); }, 100,
               "a burst on the channel");
        for (int n = 0; n < delay * 3; ++n) b.step();
        b.usb.open_gate();
        b.clear_history_at(b.now_ps);
        b.allow_black_until = 1e300;
        b.soft_reset_bits = 2;
        int status = b.reply_write(0x81);
        b.memory_reset_at = b.now_ps;
        b.sda.controller_reset(false);
        b.sdb.controller_reset(false);
        hit = m.take_interrupted(&hit_write);
        b.sda.take_interrupted(nullptr);
        b.sdb.take_interrupted(nullptr);
        r.cases.check(status == OK, "SOFT_RESET write status " + std::to_string(status));
        b.run_for(2);

        // Release, then a host memory access at once
        b.usb.clear_received();
        b.usb.send({0x01, 0x00, 0x01, 0, 0, 0, 0});
        b.usb.send({0x04, uint8_t(channel), 0xF0, 0x00, 0x00, 0x00, 0x03});
        b.reply_write(0x81);
        b.memory_released();
        b.soft_reset_bits = 0;
        if (!b.wait_bytes(2)) b.fail("no reply to the memory read after release");
        else {
            b.usb.take();
            int read = b.usb.take();
            r.cases.check(read == OK || read == PORT_CLOSED, "memory read after release status " + std::to_string(read));
            if (read == OK) b.wait_bytes(16);
            b.note("memory read right after release: status %d", read);
        }
        b.usb.clear_received();
        r.wait_jobs(b.jobs.size() + 2, 3000);
    }
    r.cases.check(hit, "reset never landed inside a burst in " + std::to_string(attempts) + " attempts");
    r.wait_jobs(jobs_before + 4, 3000);
    r.wait_shown_after(long(jobs_before) + 1, 1000);
    r.wait_frames(3, 300);
    r.report_rates();
    r.cases.end(std::string("reset inside a ") + (hit_write ? "write" : "read") + " burst after " +
                std::to_string(attempts) + " attempts");
}

static void scenario_trs(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(3));
    const auto& fm = b.source->format();
    // Faults from source frame 3 on, in blanking and in active lines
    b.source->inject({3, 1, Fault::trs_protection});
    b.source->inject({4, fm.field1_first + 2, Fault::trs_protection});
    b.source->inject({5, fm.field2_first + 1, Fault::short_line});
    b.source->inject({6, fm.field1_first + 3, Fault::long_line});
    b.source->inject({7, fm.v_total, Fault::trs_protection});
    r.startup();

    r.cases.begin("trs_and_line_errors");
    r.wait([&] { return b.source->frame() >= 9; }, 2000, "source frame 9");
    r.wait_jobs(b.jobs.size() + 3, 3000);
    r.compare_counters(false, true);
    r.cases.check(b.trs_errors == 3 && b.line_errors >= 2,
                  "reference capture counted " + std::to_string(b.trs_errors) + " TRS and " +
                      std::to_string(b.line_errors) + " line errors");
    r.wait_frames(3, 300);
    r.cases.end("TRS " + std::to_string(b.trs_errors) + ", line " + std::to_string(b.line_errors) + ", field " +
                std::to_string(b.field_errors) + " errors");
}

// FIELDS AND FRAMES IN SDRAM

// Every complete field the reference capture returns must lie whole in one
// slot of channel A shortly after its end.
struct FieldLanding {
    Bench& b;
    size_t next = 0;
    long checked = 0, missing = 0;
    double delay_ps = 6e6;

    void start() { next = b.fields.size(); }
    bool landed(const vpu_ref::Field& field) const {
        for (int slot = 0; slot < 8; ++slot) {
            bool all = true;
            for (int line = 0; line < field.lines && all; ++line) {
                uint32_t base = uint32_t(slot) * b.p.slot_words() + uint32_t(line) * b.p.line_stride();
                for (int k = 0; k < b.p.words() && all; ++k) all = b.sda.load(base + k) == field.at(line, k);
            }
            if (all) return true;
        }
        return false;
    }
    void poll() {
        while (next < b.fields.size() && b.now_ps > b.fields[next].end_ps + delay_ps) {
            const FieldRecord& f = b.fields[next++];
            if (f.field.error) continue;
            if (landed(f.field)) {
                ++checked;
            } else {
                ++missing;
                b.fail("field seq " + std::to_string(f.field.seq) + " that ended at " +
                       std::to_string(f.end_ps * 1e-6).substr(0, 8) + " us is in no slot of channel A");
            }
        }
    }
};

// A job's frame must lie whole in its buffer of channel B when the next job
// starts. Jobs that a core or memory reset may have cut are skipped.
struct FrameLanding {
    Bench& b;
    std::vector<double> cuts;
    size_t seen = 0;
    long checked = 0, broken = 0;

    void start() { seen = b.jobs.size(); }
    void poll() {
        while (seen + 1 < b.jobs.size()) {
            size_t j = seen++;
            Job& job = b.jobs[j];
            if (!job.known) continue;
            double from = job.time_ps, to = b.jobs[j + 1].time_ps;
            bool cut = false;
            for (double t : cuts) cut |= t >= from && t <= to;
            if (cut) continue;
            std::vector<uint64_t> words;
            for (int row = 0; row < b.p.v_active; ++row)
                for (int k = 0; k < b.p.words(); ++k)
                    words.push_back(Bench::word10(b.sdb.load(job.buf_base + uint32_t(row) * b.p.line_stride() + k)));
            if (!b.job_matches(job, words, Bench::hash_words(words))) {
                int wrong = 0;
                for (size_t n = 0; n < words.size(); ++n) wrong += words[n] != job.expected[n];
                ++broken;
                b.fail("job " + std::to_string(j) + " left " + std::to_string(wrong) + " wrong words in its buffer at 0x" +
                       Run::hex(job.buf_base).substr(2));
            } else {
                ++checked;
            }
        }
    }
};

// S1: a core or output reset under channel traffic costs capture nothing
static void scenario_s1(Run& r, int domain) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(6));
    r.startup();
    r.wait_jobs(6, 3000);
    r.wait_shown_after(2, 400);

    FieldLanding landing{b};
    FrameLanding frames{b};
    landing.start();
    frames.start();
    b.on_core_edge = [&] {
        landing.poll();
        frames.poll();
    };
    uint32_t dropped_before = b.read_ok(reg::MEMORY_FW_DROPPED);
    uint32_t abandoned_before = b.read_ok(reg::CORE_JOBS_ABANDONED);

    std::string name = domain == 3 ? "s1_core_reset_capture_whole" : "s1_output_reset_writer_whole";
    r.cases.begin(name);
    // Core reset while field writer and deinterlacer share channel A, output
    // reset while the frame writer bursts on channel B
    const int half = b.source->field_lines() / 2;
    r.wait([&] {
        bool midfield = std::abs(b.source->field_line() - half) <= 2;
        if (domain == 3) return midfield && !b.sda.last_column_write && b.sda.last_column_cycle() == b.sda.cycle();
        return midfield && b.sdb.last_column_write && b.sdb.last_column_cycle() == b.sdb.cycle() &&
               b.sdb.last_column_address < uint32_t(3 * b.p.slot_words());
    }, 20 * b.field_period_ps() * 1e-6, domain == 3 ? "a read burst on channel A in mid-field" : "a frame writer burst on channel B");
    double reset_at = b.now_ps;
    b.set_soft_reset(1u << (domain - 1));
    if (domain == 3) frames.cuts.push_back(b.now_ps);
    b.run_for(2);
    b.set_soft_reset(0);
    if (domain == 3) frames.cuts.push_back(b.now_ps);
    double release_at = b.now_ps;

    size_t jobs_before = b.jobs.size();
    r.wait_jobs(jobs_before + 6, 3000);
    r.wait_shown_after(long(jobs_before) + 2, 1000);
    r.wait_frames(2, 300);
    b.on_core_edge = [&] { landing.poll(); };
    b.run_for(7);

    uint32_t dropped = b.read_ok(reg::MEMORY_FW_DROPPED) - dropped_before;
    uint32_t overflows = b.read_ok(reg::CAPTURE_OVERFLOWS);
    r.cases.check(landing.missing == 0, std::to_string(landing.missing) + " complete fields missing from channel A");
    r.cases.check(landing.checked >= 6, "only " + std::to_string(landing.checked) + " fields checked in channel A");
    r.cases.check(dropped == 0, "FW_DROPPED rose by " + std::to_string(dropped));
    r.cases.check(overflows == 0, "capture OVERFLOWS " + std::to_string(overflows));
    r.cases.check(frames.broken == 0, std::to_string(frames.broken) + " job frames broken in channel B");
    r.cases.check(frames.checked >= 4, "only " + std::to_string(frames.checked) + " job frames checked in channel B");
    if (domain == 4) {
        uint32_t abandoned = b.read_ok(reg::CORE_JOBS_ABANDONED) - abandoned_before;
        r.cases.check(abandoned == 0, "an output reset abandoned " + std::to_string(abandoned) + " jobs");
    }
    b.on_core_edge = nullptr;
    b.note("%s reset %.3f to %.3f us: %ld fields and %ld frames whole", domain == 3 ? "core" : "output",
           reset_at * 1e-6, release_at * 1e-6, landing.checked, frames.checked);
    r.cases.end(std::to_string(landing.checked) + " fields in channel A and " + std::to_string(frames.checked) +
                " frames in channel B whole");
}

// S2: core reset inside a deinterlacer read burst (channel A) or a frame
// writer write burst (channel B), timed off the SDRAM command stream
static void scenario_s2(Run& r, int channel) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(7));
    r.startup();
    r.wait_jobs(5, 3000);
    r.wait_shown_after(1, 500);

    FrameLanding frames{b};
    frames.start();
    b.on_core_edge = [&] { frames.poll(); };
    SdramModel& m = channel ? b.sdb : b.sda;
    const uint32_t slot_limit = uint32_t((channel ? 3 : 8) * b.p.slot_words());

    r.cases.begin(channel ? "s2_core_reset_in_write_burst_b" : "s2_core_reset_in_read_burst_a");
    bool hit = false;
    int attempts = 0;
    long masked = 0;
    double into_ns = 0;
    for (int delay = 0; delay < 6 && !hit; ++delay) {
        ++attempts;
        b.usb.clear_received();
        b.usb.gate_after(6);
        b.usb.send({0x01, 0x00, 0x01, 0x00, 0x00, 0x00, 0x04});
        r.wait([&] { return b.usb.pending() == 1; }, 20, "the held byte");

        // First column command of a burst of the right kind
        long previous = m.last_column_cycle();
        r.wait([&] {
            long now = m.last_column_cycle();
            bool first = now == m.cycle() && now > previous + 1;
            previous = now == m.cycle() ? now : previous;
            return first && m.last_column_write == bool(channel) && m.last_column_address < slot_limit;
        }, 200, channel ? "a frame writer burst" : "a deinterlacer read burst");
        double burst_start = b.now_ps;
        for (int n = 0; n < delay * 3; ++n) b.step();
        long masked_before = m.masked_writes;
        b.usb.open_gate();
        r.wait([&] { return !probe_core_rst_n(b.top.get()); }, 5, "the core reset");
        double reset_at = b.now_ps;
        frames.cuts.push_back(reset_at);
        into_ns = (reset_at - burst_start) * 1e-3;

        // Inside the burst: its next column command follows on the next clock
        long column = m.last_column_cycle();
        uint32_t address = m.last_column_address;
        bool active = m.cycle() - column <= 1;
        while (m.cycle() < column + 1) b.step();
        hit = active && m.last_column_cycle() == column + 1 && m.last_column_address == address + 1 &&
              m.last_column_write == bool(channel);
        int status = b.reply_write(0x81);
        r.cases.check(status == OK, "SOFT_RESET write status " + std::to_string(status));
        b.clear_history_at(reset_at);
        b.run_for(1);
        b.set_soft_reset(4);
        b.set_soft_reset(0);
        frames.cuts.push_back(b.now_ps);
        masked = m.masked_writes - masked_before;
        r.wait_jobs(b.jobs.size() + 2, 3000);
    }
    r.cases.check(hit, "core reset never landed inside a burst in " + std::to_string(attempts) + " attempts");
    if (channel) r.cases.check(masked > 0, "no masked write words after a reset inside a write burst");

    // Next jobs correct on the output and whole in channel B
    size_t jobs_before = b.jobs.size();
    long failed_before = b.frames_failed;
    r.wait_jobs(jobs_before + 5, 3000);
    r.wait_shown_after(long(jobs_before) + 2, 1000);
    r.wait_frames(3, 300);
    frames.poll();
    b.on_core_edge = nullptr;
    r.cases.check(b.frames_failed == failed_before, std::to_string(b.frames_failed - failed_before) +
                                                         " output frames matched no job after the reset");
    r.cases.check(frames.broken == 0, std::to_string(frames.broken) + " job frames broken in channel B");
    r.cases.check(frames.checked >= 3, "only " + std::to_string(frames.checked) + " job frames checked in channel B");
    char text[160];
    std::snprintf(text, sizeof text, "reset %.0f ns into a %s burst after %d attempts, %ld masked words, %ld frames whole",
                  into_ns, channel ? "write" : "read", attempts, masked, frames.checked);
    r.cases.end(text);
}

// S4: a register write to capture while its clock is stopped
static void scenario_s4(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_ramp());
    r.startup();
    r.wait_jobs(3, 3000);

    r.cases.begin("s4_write_to_stopped_capture");
    b.write_ok(reg::CAPTURE_SCRATCH, 0x0123ABCD);
    uint32_t timeouts_before = b.read_ok(reg::HOST_TIMEOUTS);

    // Loss hold puts capture in reset once its clock has stopped
    b.stop_clock(CAP);
    b.capture_reset_begin();
    b.clear_history_at(b.now_ps + 3e6);
    b.loss_active = true;
    b.run_for(4);
    r.cases.check((b.read_ok(reg::CORE_STATUS) & 1) != 0, "no input loss 4 us after the capture clock stopped");

    int write = b.reg_write(reg::CAPTURE_SCRATCH, 0xBADBAD00);
    uint32_t bus_status = b.read_ok(reg::HOST_BUS_STATUS);
    uint32_t timeouts_mid = b.read_ok(reg::HOST_TIMEOUTS);
    r.cases.check(write == TIMEOUT, "write to stopped capture status " + std::to_string(write));
    r.cases.check(timeouts_mid == timeouts_before + 1,
                  "TIMEOUTS went from " + std::to_string(timeouts_before) + " to " + std::to_string(timeouts_mid));
    r.cases.check((bus_status & 0xE) == 0, "BUS_STATUS " + Run::hex(bus_status) + " names another domain");
    uint32_t other = 0;
    r.cases.check(b.reg_read(reg::MEMORY_SCRATCH, other) == OK, "memory domain access while capture is stopped");

    // Clock back, hold released by the presence toggle
    b.return_capture_clock();
    r.cases.check((b.read_ok(reg::CORE_STATUS) & 1) == 0, "input loss still set after the clock returned");
    b.run_for(1);

    // Each access gets its own answer
    uint32_t scratch = 0xFFFFFFFF, status = 0xFFFFFFFF, again = 0;
    int first = b.reg_read(reg::CAPTURE_SCRATCH, scratch);
    int second = b.reg_read(reg::CAPTURE_STATUS, status);
    int write2 = b.reg_write(reg::CAPTURE_SCRATCH, 0x5CA77E55);
    int third = b.reg_read(reg::CAPTURE_SCRATCH, again);
    uint32_t bus_after = b.read_ok(reg::HOST_BUS_STATUS);
    uint32_t timeouts_after = b.read_ok(reg::HOST_TIMEOUTS);
    r.cases.check(first == OK && second == OK && write2 == OK && third == OK,
                  "statuses after the return " + std::to_string(first) + " " + std::to_string(second) + " " +
                      std::to_string(write2) + " " + std::to_string(third));
    // The loss hold resets capture, so SCRATCH is back at its reset value
    r.cases.check(scratch == 0, "capture SCRATCH reads " + Run::hex(scratch) + " after the return, expected 0");
    r.cases.check(status < 8, "capture STATUS read gave " + Run::hex(status));
    r.cases.check(again == 0x5CA77E55, "capture SCRATCH write after the return reads back " + Run::hex(again));
    r.cases.check(bus_after == 0, "BUS_STATUS " + Run::hex(bus_after) + " after the domain answered again");
    r.cases.check(timeouts_after == timeouts_mid,
                  "TIMEOUTS moved from " + std::to_string(timeouts_mid) + " to " + std::to_string(timeouts_after));
    r.cases.end("BUS_STATUS after timeout " + Run::hex(bus_status) + ", TIMEOUTS +" +
                std::to_string(timeouts_mid - timeouts_before));

    r.cases.begin("s4_traffic_after_return");
    r.wait_jobs(b.jobs.size() + 3, 3000);
    r.wait_frames(3, 300);
    r.cases.end();
}

// S5: output independent of SDRAM power-up contents, history after a loss
static void scenario_s5(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(3));
    r.startup();
    b.decoder->hash_frames(30);

    r.cases.begin("s5_history_after_loss");
    r.wait_jobs(8, 3000);
    r.wait_shown_after(3, 500);
    const auto& fm = b.source->format();
    r.wait([&] { return b.source->line() == fm.field1_first + 3 && b.source->position() == 10; },
           3 * b.field_period_ps() * 1e-6, "the stop position");
    b.stop_clock(CAP);
    b.capture_reset_begin();
    b.clear_history_at(b.now_ps + 3e6);
    b.loss_active = true;
    b.run_for(4);
    uint32_t during = b.read_ok(reg::CORE_STATUS);
    r.cases.check((during & 7) == 1, "CORE STATUS " + Run::hex(during) + " during loss");
    b.run_for(b.field_period_ps() * 1e-6);
    b.return_capture_clock();

    size_t mark = b.jobs.size();
    // STATUS is read until the first full job starts
    uint32_t before_full = 0;
    long first_full = -1;
    double limit = b.now_ps + 6 * b.field_period_ps();
    while (first_full < 0 && b.now_ps < limit) {
        before_full = b.read_ok(reg::CORE_STATUS);
        for (size_t j = mark; j < b.jobs.size() && first_full < 0; ++j)
            if (b.jobs[j].mode == vpu_ref::MODE_FULL) first_full = long(j);
    }
    if (first_full < 0) b.fail("timeout waiting for a full job after the loss");
    if (first_full >= 0) {
        const Job& job = b.jobs[size_t(first_full)];
        r.cases.check(job.hist_valid == 0, "first full job after the loss ran with history valid");
        r.cases.check((before_full & 6) == 0, "CORE STATUS " + Run::hex(before_full) + " before the first full job");
        r.wait([&] { return b.jobs[size_t(first_full)].shown > 0 || b.last_job_index > first_full; }, 1000,
               "the first full job's frame on the output");
        r.cases.check(b.jobs[size_t(first_full)].shown > 0,
                      "frame of the first full job (history 0) never matched on the output");
    }
    r.cases.end("first full job after the loss is job " + std::to_string(first_full));

    r.cases.begin("s5_stream_hash");
    r.wait([&] { return b.decoder->hash_done(); }, 1000, "30 hashed output frames");
    r.cases.check(b.decoder->hashed_frames() == 30, "hashed " + std::to_string(b.decoder->hashed_frames()) + " frames");
    r.cases.end();
}

// UNDERFLOW AND DEBT

// The memory clock is stopped from the last line of a frame into the first
// active line of the next, so the read FIFO is empty when that line starts.
// The restart leads (output clocks before the line) keep the debt under the
// 16 clocks of horizontal blanking that pay it at CI size, so every later
// line must start aligned.
static void scenario_underflow(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(3));
    r.startup();
    r.wait_jobs(6, 3000);
    r.wait_shown_after(2, 500);

    r.cases.begin("underflow_debt_mem_stall");
    uint32_t underflows_before = b.read_ok(reg::OUTPUT_UNDERFLOWS);
    r.cases.check(long(underflows_before) == b.underflow_words,
                  "UNDERFLOWS " + std::to_string(underflows_before) + " before the stalls");
    long counted_before = b.underflow_words, failed_before = b.frames_failed;

    // The moving box has no black pair, so every black word is an underflow
    const uint64_t black = Bench::word10(vpu_ref::BLACK_PAIR);
    std::vector<long> black_words, inserted_words;
    long counted_last = b.underflow_words;
    b.on_output = [&](const OutputFrame& f, int, long) {
        long count = 0;
        for (uint64_t w : f.words) count += w == black;
        black_words.push_back(count);
        inserted_words.push_back(b.underflow_words - counted_last);
        counted_last = b.underflow_words;
    };

    int started_line = 0;
    b.decoder->on_line_start = [&](int line) { started_line = line; };
    const double clock_ps = 2 * b.clocks[FAST].period_ps;
    const int line_clocks = b.p.h_total / 2;
    const std::vector<int> leads{6, 2, 0};
    std::vector<size_t> stalled;
    std::vector<int> read_margin;
    const int early = 80;
    const uint32_t buffers_end = uint32_t(3 * b.p.slot_words());
    b.allow_underflow_until = 1e300;
    for (int lead : leads) {
        started_line = 0;
        r.wait([&] { return started_line == b.p.v_total; }, 2 * b.frame_period_longest_ps() * 1e-6 + 10, "the last output line");
        stalled.push_back(black_words.size() + 1);
        double active_at = b.now_ps + double(b.p.v_start) * line_clocks * clock_ps;
        b.stop_clock(MEM);
        b.run_until_ps(active_at - early * clock_ps);

        // Stopped again at the first READ of the frame reader, so the time
        // to its data no longer depends on other traffic on channel B
        b.start_clock(MEM);
        r.wait([&] {
            return b.sdb.last_column_cycle() == b.sdb.cycle() && !b.sdb.last_column_write &&
                   b.sdb.last_column_address < buffers_end;
        }, early * clock_ps * 1e-6, "the first READ of the frame reader");
        b.stop_clock(MEM);
        read_margin.push_back(int((active_at - b.now_ps) / clock_ps));
        b.run_until_ps(active_at - lead * clock_ps);
        b.start_clock(MEM);
    }
    b.allow_underflow_until = b.now_ps;

    // Clock restored, whole frames again
    r.wait_frames(5, 400);
    b.decoder->on_line_start = nullptr;
    b.on_output = nullptr;
    long black_stalled = 0, inserted_stalled = 0, frames_with_underflow = 0, black_after = 0;
    std::string per_frame;
    for (size_t n = 0; n < black_words.size(); ++n) {
        bool stress = std::find(stalled.begin(), stalled.end(), n) != stalled.end();
        if (stress) {
            black_stalled += black_words[n];
            inserted_stalled += inserted_words[n];
            frames_with_underflow += black_words[n] > 0;
            per_frame += (per_frame.empty() ? "" : " ") + std::to_string(black_words[n]);
        } else if (n > stalled.back()) {
            black_after += black_words[n];
        } else {
            r.cases.check(black_words[n] == 0, "frame " + std::to_string(n) + " next to the stalls has " +
                                                   std::to_string(black_words[n]) + " black words");
        }
    }
    uint32_t underflows = b.read_ok(reg::OUTPUT_UNDERFLOWS) - underflows_before;
    r.cases.check(stalled.back() + 3 < black_words.size(), "only " + std::to_string(black_words.size()) + " frames decoded");
    for (size_t n = 0; n < leads.size(); ++n)
        r.cases.check(read_margin[n] > leads[n], "first READ of stalled frame " + std::to_string(n) + " only " +
                                                     std::to_string(read_margin[n]) + " clocks before the line");
    r.cases.check(frames_with_underflow == long(stalled.size()), std::to_string(frames_with_underflow) + " of " +
                      std::to_string(stalled.size()) + " stalled frames underflowed");
    r.cases.check(inserted_stalled == black_stalled, std::to_string(black_stalled) + " black words, " +
                      std::to_string(inserted_stalled) + " of them black inserted into aligned lines");
    r.cases.check(long(underflows) == black_stalled, "UNDERFLOWS rose by " + std::to_string(underflows) + ", decoder saw " +
                      std::to_string(black_stalled) + " black words");
    r.cases.check(black_after == 0, std::to_string(black_after) + " black words after the clock was restored");
    r.cases.check(b.frames_failed == failed_before, std::to_string(b.frames_failed - failed_before) + " frames matched no job");
    r.cases.check(b.underflow_words - counted_before == black_stalled, "testbench counted " +
                      std::to_string(b.underflow_words - counted_before) + " underflow words");
    r.compare_counters(true, true);
    r.cases.end("black words " + per_frame + ", UNDERFLOWS +" + std::to_string(underflows));
}

// OUTPUT STARVED FOR LONGER THAN A BLANKING INTERVAL

// The memory clock stops before a frame's first active line and runs again
// more than a line later, so the backlog at the next line start is far
// beyond the 16 words that the blanking can take. Each such frame must show
// black up to the restart line of the resynchronization and its own pairs
// from there, and the restart line must follow the specification's rule.
static void scenario_underflow_long(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(3));
    r.startup();
    r.wait_jobs(6, 3000);
    r.wait_shown_after(2, 500);

    r.cases.begin("underflow_resync_long_stall");
    // A matte other than black, so that a frame sent wholly black is told from it
    b.write_ok(reg::OUTPUT_MATTE, 0x4080C0);
    b.matte = 0x4080C0;
    uint32_t underflows_before = b.read_ok(reg::OUTPUT_UNDERFLOWS);
    long counted_before = b.underflow_words, failed_before = b.frames_failed;
    const uint64_t black = Bench::word10(vpu_ref::BLACK_PAIR);
    const int words = b.p.words(), rows = b.p.v_active;

    struct Seen {
        double start_ps;
        long job;
        std::vector<uint64_t> words;
    };
    std::vector<Seen> frames;
    b.on_output = [&](const OutputFrame& f, int, long job) { frames.push_back({f.start_ps, job, f.words}); };
    int line_now = 0;
    b.decoder->on_line_start = [&](int line) { line_now = line; };

    // The reader's READs on channel B, and the first one after the memory
    // clock returns that skips ahead of the line before it
    const uint32_t buffers_end = uint32_t(3 * b.p.slot_words());
    long last_read_cycle = -1;
    int last_row = -1, restart_row = -1, restart_seen_line = -1;
    bool watch_reads = false;
    b.on_core_edge = nullptr;

    const double clock_ps = 2 * b.clocks[FAST].period_ps;
    const int line_clocks = b.p.h_total / 2;
    struct Stall {
        double stop_ps, restart_ps;
        int restart_line;
        int restart_row = -1, seen_line = -1;
    };
    std::vector<Stall> stalls;
    b.allow_underflow_until = 1e300;
    for (int lines = 1; lines <= 3; ++lines) {
        line_now = 0;
        r.wait([&] { return line_now == b.p.v_total; }, 2 * b.frame_period_longest_ps() * 1e-6 + 10, "the last output line");
        Stall stall{b.now_ps, 0, 0};
        double active_at = b.now_ps + double(b.p.v_start) * line_clocks * clock_ps;
        b.stop_clock(MEM);
        b.run_until_ps(active_at + (double(lines) * line_clocks + 8) * clock_ps);
        stall.restart_ps = b.now_ps;
        stall.restart_line = line_now;
        b.start_clock(MEM);

        watch_reads = true;
        last_row = -1;
        restart_row = restart_seen_line = -1;
        r.wait([&] {
            if (b.sdb.last_column_cycle() == b.sdb.cycle() && b.sdb.last_column_cycle() != last_read_cycle &&
                !b.sdb.last_column_write && b.sdb.last_column_address < buffers_end) {
                last_read_cycle = b.sdb.last_column_cycle();
                int row = int(b.sdb.last_column_address % uint32_t(b.p.slot_words())) / b.p.line_stride();
                if (last_row >= 0 && row > last_row + 1 && restart_row < 0) {
                    restart_row = row;
                    restart_seen_line = line_now;
                }
                last_row = row;
            }
            return restart_row >= 0 || line_now == b.p.v_total;
        }, 2 * b.frame_period_longest_ps() * 1e-6, "the end of the stalled frame");
        watch_reads = false;
        if (b.verbose) b.note("stall until line %d: restart row %d fetched on line %d", stall.restart_line, restart_row,
                              restart_seen_line);
        stall.restart_row = restart_row;
        stall.seen_line = restart_seen_line;
        stalls.push_back(stall);
    }
    b.allow_underflow_until = b.now_ps;
    r.wait_frames(4, 400);
    b.decoder->on_line_start = nullptr;
    b.on_output = nullptr;
    (void)watch_reads;

    // Each stalled frame row by row against its job
    long black_total = 0;
    std::string detail;
    for (auto& stall : stalls) {
        const Seen* frame = nullptr;
        for (auto& f : frames)
            if (f.start_ps > stall.stop_ps && (!frame || f.start_ps < frame->start_ps)) frame = &f;
        if (!frame || frame->job < 0) {
            r.cases.check(false, "the frame after the stall at " + std::to_string(int(stall.stop_ps * 1e-6)) +
                                     " us matches no job with pairs black or in place");
            continue;
        }
        const auto& want = b.jobs[size_t(frame->job)].expected;
        int first_complete = rows;
        for (int row = rows - 1; row >= 0; --row) {
            bool complete = true;
            for (int k = 0; k < words; ++k) complete &= frame->words[size_t(row) * words + k] == want[size_t(row) * words + k];
            if (!complete) break;
            first_complete = row;
        }
        long black_rows = 0;
        for (int row = 0; row < first_complete; ++row) {
            bool all_black = true;
            for (int k = 0; k < words; ++k) all_black &= frame->words[size_t(row) * words + k] == black;
            black_rows += all_black;
            r.cases.check(all_black, "row " + std::to_string(row) + " before the first complete row " +
                                         std::to_string(first_complete) + " is not all black");
        }
        for (auto w : frame->words) black_total += w == black;

        // Restart at L + 1 + ceil(256 / (H_TOTAL / 2)) from the line on which
        // no requested word is left, which is at most a line before its READ
        int ahead = 1 + (256 + line_clocks - 1) / line_clocks;
        int restart_line = stall.restart_row >= 0 ? b.p.v_start + stall.restart_row : -1;
        if (stall.restart_row >= 0) {
            r.cases.check(first_complete == stall.restart_row, "first complete row " + std::to_string(first_complete) +
                                                                   ", the reader restarted at row " + std::to_string(stall.restart_row));
            r.cases.check(restart_line - stall.seen_line == ahead || restart_line - stall.seen_line == ahead - 1,
                          "restart line " + std::to_string(restart_line) + " fetched on line " + std::to_string(stall.seen_line) +
                              ", expected " + std::to_string(ahead - 1) + " or " + std::to_string(ahead) + " lines ahead");
        } else {
            r.cases.check(first_complete == rows, "no restart READ seen, yet row " + std::to_string(first_complete) + " is complete");
        }
        detail += (detail.empty() ? "" : "; ") + std::string("clock back on line ") + std::to_string(stall.restart_line) +
                  ", restart row " + std::to_string(stall.restart_row) + " fetched on line " + std::to_string(stall.seen_line) +
                  ", " + std::to_string(black_rows) + " black rows";
    }

    // The frame after each stall and every frame after the last one whole,
    // counters equal to the black pairs
    long black_after = 0;
    for (auto& stall : stalls) {
        const Seen* next = nullptr;
        for (auto& f : frames)
            if (f.start_ps > stall.restart_ps && (!next || f.start_ps < next->start_ps)) next = &f;
        bool whole = next && next->job >= 0 && next->words == b.jobs[size_t(next->job)].expected;
        r.cases.check(whole, "the frame after the stall at " + std::to_string(int(stall.stop_ps * 1e-6)) +
                                 " us is not its job's frame");
    }
    // Every frame after the first one that starts after the last restart
    double first_after = 1e300;
    for (auto& f : frames)
        if (f.start_ps > stalls.back().restart_ps) first_after = std::min(first_after, f.start_ps);
    for (auto& f : frames)
        if (f.start_ps > first_after)
            for (auto w : f.words) black_after += w == black;
    uint32_t underflows = b.read_ok(reg::OUTPUT_UNDERFLOWS) - underflows_before;
    r.cases.check(black_after == 0, std::to_string(black_after) + " black pairs after the stalls");
    r.cases.check(long(underflows) == black_total, "UNDERFLOWS rose by " + std::to_string(underflows) + ", decoder saw " +
                                                       std::to_string(black_total) + " black pairs");
    r.cases.check(b.frames_failed == failed_before, std::to_string(b.frames_failed - failed_before) + " frames matched no job");
    r.cases.check(b.underflow_words - counted_before == black_total,
                  "testbench counted " + std::to_string(b.underflow_words - counted_before) + " black pairs");

    // A frame sent wholly black shows no job, so the testbench cannot tell a
    // new frame from a repeat there, and the frame counters are not compared
    r.compare_counters(false, true);
    r.cases.end(detail + ", UNDERFLOWS +" + std::to_string(underflows));
}

// REGISTER ANSWER AFTER A CLOCK STOP

// A domain's clock stops while a register read of it is inside the slave,
// without a reset, and returns after the host has timed out. The read sent
// next, while the clock is still stopped, and the one after it must return
// their own data.
static void scenario_reg_clock_stop(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(3));
    r.startup();
    r.wait_jobs(3, 3000);

    // A memory stop starves the output, which then sends black pairs, so the
    // matte is set apart from black
    b.write_ok(reg::OUTPUT_MATTE, 0x4080C0);
    b.matte = 0x4080C0;

    const struct {
        const char* name;
        int clock, edges_per_clock;
        int scratch, other;
        uint32_t value;
    } domains[3] = {{"memory", MEM, 1, reg::MEMORY_SCRATCH, reg::MEMORY_STATUS, 0x3E3A5A5Au},
                    {"core", CORE, 1, reg::CORE_SCRATCH, reg::CORE_CONTROL, 0xC0DE5A5Au},
                    {"output", FAST, 2, reg::OUTPUT_SCRATCH, reg::OUTPUT_MATTE, 0x0A5A5A5Au}};
    for (auto& d : domains) {
        b.allow_underflow_until = d.clock == MEM ? 1e300 : -1;
        r.cases.begin(std::string("reg_") + d.name + "_clock_stop_in_access");
        if (!probe_has_reg_req()) {
            r.cases.check(false, "this build has no probe of the register requests");
            r.cases.end();
            continue;
        }
        b.write_ok(d.scratch, d.value);
        uint32_t other = b.read_ok(d.other);
        r.cases.check(other != d.value, "the two registers hold the same value");

        std::string detail;
        int timeouts = 0;
        for (int stop_after = 1; stop_after <= 6; ++stop_after) {
            // The read, and the clock stopped a number of its edges after the request rose
            b.usb.clear_received();
            b.usb.send({0x02, uint8_t(d.scratch >> 8), uint8_t(d.scratch)});
            r.wait([&] { return probe_reg_req(b.top.get()) != 0; }, 20, "the register request");
            int rises = 0;
            bool level = b.clocks[d.clock].level;
            while (rises < stop_after * d.edges_per_clock) {
                b.step();
                if (b.clocks[d.clock].level && !level) ++rises;
                level = b.clocks[d.clock].level;
            }
            b.stop_clock(d.clock);
            double stopped_at = b.now_ps;
            uint32_t first = 0;
            int status = b.reply_read(first);
            r.cases.check(status == TIMEOUT || (status == OK && first == d.value),
                          "read with the clock stopped " + std::to_string(stop_after) + " clocks in: status " +
                              std::to_string(status) + " data " + Run::hex(first));

            // Next read sent at once, the clock back 2 us later
            b.usb.clear_received();
            b.usb.send({0x02, uint8_t(d.other >> 8), uint8_t(d.other)});
            b.run_for(2);
            double stopped_us = (b.now_ps - stopped_at) * 1e-6;
            b.start_clock(d.clock);
            uint32_t second = 0, third = 0;
            int second_status = b.reply_read(second);
            int third_status = b.reg_read(d.scratch, third);
            r.cases.check(second_status == OK && second == other,
                          std::to_string(stop_after) + " clocks in: next read of " + Run::hex(uint32_t(d.other)) +
                              " status " + std::to_string(second_status) + " data " + Run::hex(second) + ", expected " +
                              Run::hex(other));
            r.cases.check(third_status == OK && third == d.value,
                          std::to_string(stop_after) + " clocks in: read after it status " + std::to_string(third_status) +
                              " data " + Run::hex(third) + ", expected " + Run::hex(d.value));
            timeouts += status == TIMEOUT;
            detail += (detail.empty() ? "" : ", ") + std::to_string(stop_after) + (status == TIMEOUT ? " timeout" : " answered") +
                      " (" + std::to_string(int(stopped_us)) + " us stopped)";
            b.run_for(5);
        }
        r.cases.check(timeouts >= 2, "only " + std::to_string(timeouts) + " reads timed out, so the stop never fell inside an access");
        r.wait_jobs(b.jobs.size() + 2, 1000);
        if (d.clock == MEM) {
            r.wait_frames(2, 100);
            b.allow_underflow_until = b.now_ps;
        }
        r.cases.end(detail);
    }
}

// CAPTURE ERROR COUNTERS AND WRITES THROUGH A STOPPED CLOCK

struct ErrorCounts {
    uint32_t trs = 0, line = 0, field = 0;
    bool operator==(const ErrorCounts& o) const { return trs == o.trs && line == o.line && field == o.field; }
    std::string text() const {
        return "TRS " + std::to_string(trs) + ", line " + std::to_string(line) + ", field " + std::to_string(field);
    }
};

static ErrorCounts read_error_counts(Bench& b) {
    ErrorCounts c;
    c.trs = b.read_ok(reg::CAPTURE_TRS_ERRORS);
    c.line = b.read_ok(reg::CAPTURE_LINE_ERRORS);
    c.field = b.read_ok(reg::CAPTURE_FIELD_ERRORS);
    return c;
}

// Counts of the reference capture since its last reset
static ErrorCounts reference_error_counts(Bench& b) {
    return {uint32_t(b.capture->trs_errors), uint32_t(b.capture->line_errors), uint32_t(b.capture->field_errors)};
}

static ErrorCounts plus(const ErrorCounts& a, const ErrorCounts& c) {
    return {a.trs + c.trs, a.line + c.line, a.field + c.field};
}

// One step of the clock loop, true when the capture clock rose in it
static bool step_capture_edge(Bench& b) {
    bool level = b.clocks[CAP].level;
    b.step();
    return !b.clocks[CAP].stopped && b.clocks[CAP].level && !level;
}

// A capture stop that the design declares a loss, with the testbench's
// models told. The span of loss_active begins after the latest detection.
static void loss_hold(Bench& b, double stop_at) {
    b.stop_clock(CAP);
    b.capture_reset_begin();
    b.run_until_ps(stop_at + b.detection_latest() + 0.5e6);
    b.clear_history_at(stop_at + 3e6);
    b.loss_active = true;
}

// Returns the capture clock just after the first active line of a field, so
// that no field starts near the release
static double loss_return(Run& r) {
    Bench& b = r.b;
    r.wait([&] { return b.source->field_line() == 1 && b.source->position() == 20; }, 3 * b.field_period_ps() * 1e-6,
           "the return position");
    return b.return_capture_clock();
}

static void scenario_capture_counters(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(3));
    const auto& fm = b.source->format();
    // A TRS fault in blanking, one in a field, which fails it, and a short and a long line
    b.source->inject({2, 1, Fault::trs_protection});
    b.source->inject({2, fm.field1_first + 2, Fault::trs_protection});
    b.source->inject({3, fm.field2_first + 1, Fault::short_line});
    b.source->inject({3, fm.field1_first + 3, Fault::long_line});
    r.startup();

    r.cases.begin("capture_counters_through_loss");
    r.wait([&] { return b.source->frame() >= 5; }, 2000, "source frame 5");
    r.wait_jobs(4, 3000);
    r.compare_counters(false, true);
    ErrorCounts before = read_error_counts(b);
    r.cases.check(before.trs >= 2 && before.line >= 2 && before.field >= 1,
                  "errors before the loss too few to tell a kept count from a cleared one: " + before.text());

    // Registers the loss hold returns to reset
    b.write_ok(reg::CAPTURE_SCRATCH, 0x5CA7C0DE);
    r.cases.check(b.read_ok(reg::CAPTURE_SCRATCH) == 0x5CA7C0DE, "capture SCRATCH read back before the loss");
    uint32_t fields_before = b.read_ok(reg::CAPTURE_FIELDS);
    uint32_t loss_before = b.read_ok(reg::CORE_LOSS_EVENTS);

    // Stop in the middle of an active line, so the stop cuts a line and a field
    r.wait_source_midfield();
    double stop_at = b.now_ps;
    loss_hold(b, stop_at);
    r.cases.check((b.read_ok(reg::CORE_STATUS) & 1) != 0, "no input loss after the latest detection");
    uint32_t during = 0;
    int during_status = b.reg_read(reg::CAPTURE_TRS_ERRORS, during);
    r.cases.check(during_status == TIMEOUT, "TRS_ERRORS read during the loss status " + std::to_string(during_status));
    b.run_for(b.field_period_ps() * 1e-6);
    double return_at = loss_return(r);

    // After relock, at mid-field where no field starts
    r.wait([&] {
        for (size_t n = 0; n < b.fields.size(); ++n)
            if (b.fields[n].epoch == b.capture_epoch && !b.fields[n].field.error) return true;
        return false;
    }, 4 * b.field_period_ps() * 1e-6, "a field after the return");
    r.wait_source_midfield();
    ErrorCounts after = read_error_counts(b);
    ErrorCounts since_return = reference_error_counts(b);
    ErrorCounts expected = plus(before, since_return);
    r.cases.check(after == expected, "after the return " + after.text() + ", expected " + expected.text());
    uint32_t fields_after = b.read_ok(reg::CAPTURE_FIELDS), overflows = b.read_ok(reg::CAPTURE_OVERFLOWS);
    uint32_t scratch = b.read_ok(reg::CAPTURE_SCRATCH), loss_after = b.read_ok(reg::CORE_LOSS_EVENTS);
    r.cases.check(int(fields_after) == b.ref_fields_started() && fields_after < fields_before,
                  "FIELDS " + std::to_string(fields_after) + " after the return, " + std::to_string(fields_before) +
                      " before, " + std::to_string(b.ref_fields_started()) + " started since the release");
    r.cases.check(overflows == 0, "OVERFLOWS " + std::to_string(overflows));
    r.cases.check(scratch == 0, "capture SCRATCH reads " + Run::hex(scratch) + " after the return, expected 0");
    r.cases.check(loss_after == loss_before + 1,
                  "LOSS_EVENTS " + std::to_string(loss_before) + " to " + std::to_string(loss_after));

    // A capture SOFT_RESET clears all three
    r.wait_source_midfield();
    b.set_soft_reset(1);
    b.run_for(2);
    b.set_soft_reset(0);
    b.run_for(1);
    ErrorCounts cleared = read_error_counts(b);
    r.cases.check(cleared == ErrorCounts(), "after SOFT_RESET " + cleared.text() + ", expected 0");
    r.wait_jobs(b.jobs.size() + 3, 3000);
    r.compare_counters(false, true);
    r.cases.end("before " + before.text() + ", after the return " + after.text() + ", stopped " +
                std::to_string(int((return_at - stop_at) * 1e-6)) + " us");
}

// Capture edges from the rise of the capture request to the write strobe
// behind the slave and to the acknowledge, with the clock running
struct WriteTiming {
    int strobe = -1, ack = -1;
};

static void send_capture_write(Bench& b, uint32_t value) {
    int address = reg::CAPTURE_SCRATCH;
    b.usb.clear_received();
    b.usb.send({0x01, uint8_t(address >> 8), uint8_t(address), uint8_t(value >> 24), uint8_t(value >> 16),
                uint8_t(value >> 8), uint8_t(value)});
}

static WriteTiming capture_write_timing(Run& r, uint32_t value) {
    Bench& b = r.b;
    WriteTiming timing;
    send_capture_write(b, value);
    r.wait([&] { return (probe_reg_req(b.top.get()) & 1) != 0; }, 20, "the capture request");
    for (int edges = 0; edges < 40 && timing.ack < 0;) {
        if (!step_capture_edge(b)) continue;
        ++edges;
        if (timing.strobe < 0 && probe_capture_write(b.top.get()) == uint32_t(reg::CAPTURE_SCRATCH & 0xFFF) + 1)
            timing.strobe = edges;
        if (probe_reg_ack(b.top.get()) & 1) timing.ack = edges;
    }
    int status = b.reply_write(0x81);
    uint32_t back = b.read_ok(reg::CAPTURE_SCRATCH);
    r.cases.check(status == OK && back == value,
                  "control write status " + std::to_string(status) + ", SCRATCH reads " + Run::hex(back));
    r.cases.check(timing.strobe > 0 && timing.ack > timing.strobe,
                  "control write strobe after " + std::to_string(timing.strobe) + " and acknowledge after " +
                      std::to_string(timing.ack) + " capture edges");
    return timing;
}

// A capture SCRATCH write with the capture clock stopped at several offsets
// from the rise of its request, for a stop shorter than the earliest loss
// detection or longer than the latest and than REG_TIMEOUT. Offset k is the
// number of capture edges from the rise of the request to the last edge, and
// -1 a request that rises only after the stop.
static void scenario_capture_write_stop(Run& r, bool long_stop) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(3));
    const auto& fm = b.source->format();
    b.source->inject({2, 1, Fault::trs_protection});
    b.source->inject({2, fm.field2_first + 2, Fault::short_line});
    // Off the host clock's grid, so no capture edge shares a step with a host edge
    b.clocks[CAP].ppm = 30;
    r.startup();
    r.wait([&] { return b.source->frame() >= 4; }, 2000, "source frame 4");
    r.wait_jobs(4, 3000);

    r.cases.begin(long_stop ? "capture_write_long_stop" : "capture_write_short_stop");
    if (!probe_has_reg_req() || !probe_has_reg_ack() || !probe_has_capture_write()) {
        r.cases.check(false, "this build has no probe of the capture request, acknowledge or write strobe");
        r.cases.end();
        return;
    }
    double host_ps = b.clocks[HOST].period_ps;
    double stop_ps = long_stop ? b.p.reg_timeout * host_ps + 3e6 : 1e6;
    if (long_stop)
        r.cases.check(stop_ps > b.detection_latest() + 2e6, "long stop not clearly past the latest detection");
    else
        r.cases.check(stop_ps < b.detection_earliest() - 1e6, "short stop not clearly before the earliest detection");

    // SCRATCH takes the write on the edge after the strobe, and the answer
    // reaches the host only if the acknowledge rose before the stop
    WriteTiming timing = capture_write_timing(r, 0x0C0A7201);
    int lands = timing.strobe + 1, answered = timing.ack;
    std::vector<int> offsets{-1, 0, 1, 2, lands - 1, lands, answered, answered + 3};
    std::sort(offsets.begin(), offsets.end());
    offsets.erase(std::unique(offsets.begin(), offsets.end()), offsets.end());

    uint32_t loss_before = b.read_ok(reg::CORE_LOSS_EVENTS);
    ErrorCounts counts = read_error_counts(b);
    r.cases.check(counts.trs >= 1 && counts.line >= 1, "no errors counted before the stops: " + counts.text());
    std::string detail = "lands at edge " + std::to_string(lands) + ", answered from edge " + std::to_string(answered) + ":";
    int timed_out_after_landing = 0, replies_after_return = 0;
    for (int k : offsets) {
        uint32_t value = 0xC0DE0100u + uint32_t(k + 1);
        std::string at = "offset " + std::to_string(k);
        uint32_t loss_at_start = long_stop ? b.read_ok(reg::CORE_LOSS_EVENTS) : 0;
        counts = read_error_counts(b);
        bool expect_landed = k >= lands, expect_answered = k >= answered;

        // Request and stop, in the middle of an active line
        r.wait_source_midfield();
        ErrorCounts reference_before = reference_error_counts(b);
        bool landed = false, acknowledged = false;
        int strobe_edge = -1, host_clocks = 0;
        if (k < 0) {
            b.usb.clear_received();
            b.usb.gate_after(6);
            send_capture_write(b, value);
            r.wait([&] { return b.usb.pending() == 1; }, 20, "the held byte");
        } else {
            send_capture_write(b, value);
            r.wait([&] { return (probe_reg_req(b.top.get()) & 1) != 0; }, 20, "the capture request");
            for (int edges = 0; edges < k;) {
                if (!step_capture_edge(b)) continue;
                ++edges;
                if (strobe_edge >= 0 && edges == strobe_edge + 1) landed = true;
                if (strobe_edge < 0 && probe_capture_write(b.top.get()) == uint32_t(reg::CAPTURE_SCRATCH & 0xFFF) + 1)
                    strobe_edge = edges;
            }
            acknowledged = (probe_reg_ack(b.top.get()) & 1) != 0;
        }
        double stop_at = b.now_ps;
        b.stop_clock(CAP);
        if (k < 0) {
            // Request raised a few host clocks after the last edge
            for (int rises = 0; rises < 3;) {
                bool level = b.clocks[HOST].level;
                b.step();
                rises += b.clocks[HOST].level && !level;
            }
            b.usb.open_gate();
            r.wait([&] { return (probe_reg_req(b.top.get()) & 1) != 0; }, 20, "the capture request");
            host_clocks = int((b.now_ps - stop_at) / host_ps + 0.5);
        }
        r.cases.check(landed == expect_landed && acknowledged == expect_answered,
                      at + ": written " + std::to_string(landed) + " and acknowledged " + std::to_string(acknowledged) +
                          " at the stop, expected " + std::to_string(expect_landed) + " and " +
                          std::to_string(expect_answered));

        int status = NO_REPLY;
        uint32_t back = 0;
        bool reply_in_stop = false;
        if (long_stop) {
            loss_hold(b, stop_at);
            status = b.reply_write(0x81);
            reply_in_stop = true;
            r.cases.check((b.read_ok(reg::CORE_STATUS) & 1) != 0, at + ": no input loss during the stop");
            b.run_until_ps(stop_at + stop_ps);
            loss_return(r);
        } else {
            b.run_until_ps(stop_at + stop_ps);
            reply_in_stop = b.usb.received() >= 2;
            b.start_clock(CAP);
            status = b.reply_write(0x81);
        }
        replies_after_return += !reply_in_stop;

        // Outcome once the clock runs again, the counters once the cut field has ended
        b.run_for(1);
        int read = b.reg_read(reg::CAPTURE_SCRATCH, back);
        r.wait_source_midfield();
        ErrorCounts now = read_error_counts(b);
        int expected_status = long_stop && !expect_answered ? TIMEOUT : OK;
        uint32_t expected_value = long_stop ? 0 : value;
        r.cases.check(status == expected_status,
                      at + ": write status " + std::to_string(status) + ", expected " + std::to_string(expected_status));
        r.cases.check(read == OK && back == expected_value,
                      at + ": SCRATCH reads " + Run::hex(back) + " (status " + std::to_string(read) + "), expected " +
                          Run::hex(expected_value));
        if (long_stop) {
            uint32_t loss_now = b.read_ok(reg::CORE_LOSS_EVENTS);
            r.cases.check(loss_now == loss_at_start + 1, at + ": LOSS_EVENTS " + std::to_string(loss_at_start) + " to " +
                                                              std::to_string(loss_now));
            ErrorCounts kept = plus(counts, reference_error_counts(b));
            r.cases.check(now == kept, at + ": error counters " + now.text() + " after the return, expected " + kept.text());
            timed_out_after_landing += landed && status == TIMEOUT;
        } else {
            r.cases.check(reply_in_stop == expect_answered, at + ": answered " +
                                                                (reply_in_stop ? "during the stop" : "after the return"));
            r.cases.check(now.trs - counts.trs <= 1 && now.line - counts.line <= 1 && now.field - counts.field <= 1 &&
                              now.trs >= counts.trs && now.line >= counts.line && now.field >= counts.field,
                          at + ": error counters went from " + counts.text() + " to " + now.text());
        }
        detail += " " + std::to_string(k) + (k < 0 ? " (+" + std::to_string(host_clocks) + " host clocks)" : "") + " " +
                  (status == OK ? "OK" : status == TIMEOUT ? "TIMEOUT" : std::to_string(status)) + " " +
                  Run::hex(back).substr(6);
        ErrorCounts reference_now = reference_error_counts(b);
        b.note("%s: written %d acknowledged %d, status %d, SCRATCH %s, errors %s, reference %s to %s", at.c_str(), landed,
               acknowledged, status, Run::hex(back).c_str(), now.text().c_str(), reference_before.text().c_str(),
               reference_now.text().c_str());
        r.wait_jobs(b.jobs.size() + 2, 3000);
    }

    uint32_t loss_after = b.read_ok(reg::CORE_LOSS_EVENTS);
    if (long_stop) {
        r.cases.check(loss_after == loss_before + offsets.size(),
                      "LOSS_EVENTS " + std::to_string(loss_before) + " to " + std::to_string(loss_after) + " over " +
                          std::to_string(offsets.size()) + " stops");
        r.cases.check(timed_out_after_landing >= 1, "no offset had the write landed and answered TIMEOUT");
    } else {
        r.cases.check(loss_after == loss_before, "LOSS_EVENTS " + std::to_string(loss_before) + " to " +
                                                     std::to_string(loss_after) + " for stops shorter than detection");
        r.cases.check(replies_after_return >= 3, "only " + std::to_string(replies_after_return) +
                                                     " replies waited for the return, so few stops fell inside the access");
        r.compare_counters(false, true);
    }
    r.wait_frames(3, 300);
    r.cases.end(detail);
}

// PAYLOAD WINDOWS ENDED BY WITHDRAWAL

// A core register read and a core trace ARM, each with the core clock stopped
// one edge after the request rose, so the request waits in the first flop of
// the core's synchronizer. The bridge withdraws each one, and the core takes
// the stale request when its clock returns, after its window has ended.
static void scenario_payload_withdraw(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(3));
    r.startup();
    r.wait_jobs(3, 3000);

    auto stop_core_after_one_edge = [&] {
        bool level = b.clocks[CORE].level;
        while (!(b.clocks[CORE].level && !level)) {
            level = b.clocks[CORE].level;
            b.step();
        }
        b.stop_clock(CORE);
    };
    auto trace_request = [&](int unit) {
        TracePayloadProbe probe;
        probe_payload_trace(b.top.get(), unit, probe);
        return probe.request != 0;
    };

    r.cases.begin("payload_register_request_withdrawn");
    if (!probe_has_reg_req() || !probe_payload_available()) {
        r.cases.check(false, "this build has no probe of the register requests and payloads");
        r.cases.end();
        return;
    }
    b.write_ok(reg::CORE_SCRATCH, 0xC0DE5A5Au);
    long withdrawn = payload_check.ended(PayloadCheck::REQUEST, 2, PayloadCheck::WITHDRAWN);
    long late = payload_check.late_takes(PayloadCheck::REQUEST, 2);
    b.usb.clear_received();
    b.usb.send({0x02, uint8_t(reg::CORE_SCRATCH >> 8), uint8_t(reg::CORE_SCRATCH)});
    r.wait([&] { return (probe_reg_req(b.top.get()) >> 2) & 1; }, 20, "the core register request");
    stop_core_after_one_edge();
    uint32_t first = 0;
    int status = b.reply_read(first);
    r.cases.check(status == TIMEOUT, "read with the core clock stopped answered " + std::to_string(status));
    b.run_for(1);
    b.start_clock(CORE);
    b.run_for(1);
    uint32_t again = 0;
    int again_status = b.reg_read(reg::CORE_SCRATCH, again);
    r.cases.check(again_status == OK && again == 0xC0DE5A5Au,
                  "read after the return status " + std::to_string(again_status) + " data " + Run::hex(again));
    long withdrawn_now = payload_check.ended(PayloadCheck::REQUEST, 2, PayloadCheck::WITHDRAWN) - withdrawn;
    long late_now = payload_check.late_takes(PayloadCheck::REQUEST, 2) - late;
    r.cases.check(withdrawn_now == 1, std::to_string(withdrawn_now) + " core request windows withdrawn, expected 1");
    r.cases.check(late_now == 1, std::to_string(late_now) + " core requests taken after their window, expected 1");
    r.wait_jobs(b.jobs.size() + 2, 1000);
    r.cases.end("withdrawn " + std::to_string(withdrawn_now) + ", taken on the return " + std::to_string(late_now));

    r.cases.begin("payload_trace_arm_withdrawn");
    const int unit = 2;
    const int control = reg::HOST_TRACE_CONTROL + reg::HOST_TRACE_CONTROL_STRIDE * unit;
    const int status_register = reg::HOST_TRACE_STATUS + reg::HOST_TRACE_STATUS_STRIDE * unit;
    withdrawn = payload_check.ended(PayloadCheck::TRACE_REQUEST, unit, PayloadCheck::WITHDRAWN);
    late = payload_check.late_takes(PayloadCheck::TRACE_REQUEST, unit);
    b.usb.clear_received();
    b.queue_reg_write(control, 1);
    r.wait([&] { return trace_request(unit); }, 20, "the core trace request");
    stop_core_after_one_edge();
    r.cases.check(b.queued_reply() == OK, "ARM not answered OK");
    b.run_for(3);
    r.cases.check(!trace_request(unit), "request still raised 3 us into the stop");
    b.start_clock(CORE);
    b.run_for(2);
    uint32_t state = b.read_ok(status_register) & 3;
    r.cases.check(state == 0, "TRACE_STATUS state " + std::to_string(state) + " after the return, expected IDLE");
    b.write_ok(control, 1);
    b.run_for(1);
    uint32_t armed = b.read_ok(status_register) & 3;
    r.cases.check(armed != 0, "an ARM after the return left the unit IDLE");
    withdrawn_now = payload_check.ended(PayloadCheck::TRACE_REQUEST, unit, PayloadCheck::WITHDRAWN) - withdrawn;
    late_now = payload_check.late_takes(PayloadCheck::TRACE_REQUEST, unit) - late;
    r.cases.check(withdrawn_now == 1, std::to_string(withdrawn_now) + " core trace request windows withdrawn, expected 1");
    r.cases.check(late_now == 1, std::to_string(late_now) + " core trace requests taken after their window, expected 1");
    r.wait_jobs(b.jobs.size() + 2, 1000);
    r.cases.end("withdrawn " + std::to_string(withdrawn_now) + ", taken on the return " + std::to_string(late_now) +
                ", state after a new ARM " + std::to_string(armed));
}

// READY FIELDS AND A MEMORY RESET

// Jobs are held off with CONTROL so that fields pile up READY, newer than the
// last job's F0. After a memory reset none of them may be taken again.
static void scenario_ready_reset(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(5));
    r.startup();
    r.wait_jobs(6, 3000);
    r.wait_shown_after(2, 500);

    r.cases.begin("mem_reset_frees_ready_fields");
    b.write_ok(reg::CORE_CONTROL, 0);
    double paused_at = b.now_ps;
    size_t jobs_paused = b.jobs.size();
    size_t fields_mark = b.fields.size();
    r.wait([&] { return b.fields.size() >= fields_mark + 3; }, 5 * b.field_period_ps() * 1e-6, "three fields with jobs held");
    b.run_for(6);
    r.cases.check(b.jobs.size() == jobs_paused, "a job started with CONTROL at 0");

    // Fields that had landed before the reset, none taken by a job
    std::vector<int> ready;
    for (const FieldRecord& f : b.fields)
        if (f.end_ps > paused_at && f.end_ps < b.now_ps - 5e6 && !f.field.error) ready.push_back(f.field.seq);
    r.cases.check(ready.size() >= 2, "only " + std::to_string(ready.size()) + " fields landed with jobs held");

    b.set_soft_reset(2);
    double reset_at = b.now_ps;
    b.run_for(2);
    b.set_soft_reset(0);
    b.write_ok(reg::CORE_CONTROL, 1);
    long checked_before = b.jobs_after_memory_reset;
    r.wait_jobs(jobs_paused + 4, 3000);
    r.wait_shown_after(long(jobs_paused) + 1, 1000);
    r.wait_frames(2, 300);

    int first_seq = -1;
    if (b.jobs.size() > jobs_paused) {
        const Job& first = b.jobs[jobs_paused];
        first_seq = first.f0_seq;
        const FieldRecord* f0 = b.find_field(first.f0_seq, -1, first.time_ps);
        r.cases.check(first.time_ps > reset_at, "first job after the pause started before the reset");
        r.cases.check(f0 && f0->end_ps > reset_at, "first job after the reset takes seq " + std::to_string(first_seq) +
                                                       " as F0, captured before the reset");
    }
    r.cases.check(b.jobs_after_memory_reset - checked_before >= 4,
                  "only " + std::to_string(b.jobs_after_memory_reset - checked_before) + " jobs checked after the reset");
    std::string seqs;
    for (int seq : ready) seqs += (seqs.empty() ? "" : " ") + std::to_string(seq);
    r.cases.end("seq " + seqs + " READY at the reset, first F0 after it seq " + std::to_string(first_seq));
}

// LAYERS

struct Layers {
    Run& r;
    Bench& b;

    static uint32_t palette_entry(int e) {
        static const uint8_t alphas[8] = {0, 255, 1, 128, 200, 64, 254, 32};
        uint32_t alpha = alphas[e & 7];
        uint32_t y = 20 + (e * 7) % 215, cb = 30 + (e * 13) % 190, cr = 40 + (e * 29) % 180;
        return (alpha << 24) | (y << 16) | (cb << 8) | cr;
    }
    static uint8_t plane_index(int g, int row, int x) { return uint8_t(x * 3 + row * 5 + g * 17 + (x >> 3) * 11); }
    static uint8_t font_row(int code, int row) { return uint8_t(((code * 0x35) ^ (row * 0x1B) ^ (0x80 >> (code & 7))) & 0xFF); }
    static uint32_t cell_word(int cell) {
        uint32_t code = uint32_t(cell * 7) & 15, bg = uint32_t(cell * 5 + 3) & 15, fg = uint32_t(cell * 3 + 1) & 15;
        return code | (bg << 8) | (fg << 12) | (uint32_t(cell % 3 == 2) << 16);
    }
    static uint32_t colour(int i) { return (uint32_t(30 + i * 13) << 16) | (uint32_t(200 - i * 9) << 8) | uint32_t(60 + i * 11); }

    std::vector<uint32_t> plane_words(const std::function<uint8_t(int, int)>& index) const {
        vpu_ref::Sizes sizes(b.p.h_active, b.p.v_active);
        std::vector<uint32_t> words(b.gfx_plane_words(), 0);
        for (int row = 0; row < b.p.v_active; ++row)
            for (int x = 0; x < b.p.h_active; ++x)
                words[size_t(row) * sizes.gfx_stride + x / 4] |= uint32_t(index(row, x)) << (8 * (x % 4));
        return words;
    }

    // Host writes of a plane in bursts inside 256-word blocks
    void write_plane(int g, const std::vector<uint32_t>& words) {
        uint32_t base = b.gfx_base() + uint32_t(g) * b.gfx_plane_words();
        size_t n = 0;
        while (n < words.size()) {
            uint32_t address = base + uint32_t(n);
            size_t count = std::min<size_t>(words.size() - n, 256 - (address & 255));
            std::vector<uint32_t> chunk(words.begin() + long(n), words.begin() + long(n + count));
            r.cases.check(b.mem_write(0, address, chunk) == OK, "graphics plane write status");
            n += count;
        }
    }

    void load_palette() {
        b.write_ok(reg::CORE_PALETTE_ADDRESS, 0);
        for (int e = 0; e < 256; ++e) b.write_ok(reg::CORE_PALETTE_DATA, palette_entry(e));
    }
    void load_characters() {
        b.write_ok(reg::CORE_FONT_ADDRESS, 0);
        for (int code = 0; code < 16; ++code)
            for (int row = 0; row < 16; ++row) b.write_ok(reg::CORE_FONT_DATA, font_row(code, row));
        b.write_ok(reg::CORE_CELL_ADDRESS, 0);
        for (int cell = 0; cell < 64; ++cell) b.write_ok(reg::CORE_CELL_DATA, cell_word(cell));
        for (int i = 0; i < 16; ++i) b.write_ok(reg::CORE_CHAR_COLOUR + i, colour(i));
    }
    void load_all() {
        load_palette();
        load_characters();
        write_plane(0, plane_words([](int row, int x) { return plane_index(0, row, x); }));
        write_plane(1, plane_words([](int row, int x) { return plane_index(1, row, x); }));
    }

    // Writes sent just after a job starts land inside it, so the job after it
    // is the first to take them. Returns the index of that job.
    size_t set_between_jobs(const std::vector<std::pair<int, uint32_t>>& writes) {
        r.wait_jobs(b.jobs.size() + 1, 400);
        for (auto& w : writes) b.write_ok(w.first, w.second);
        return b.jobs.size();
    }

    // Jobs from first on whose frames reached the output
    long shown_from(size_t first) const {
        long count = 0;
        for (size_t j = first; j < b.jobs.size(); ++j) count += b.jobs[j].shown > 0;
        return count;
    }
    bool wait_shown_from(size_t first, long count, double timeout_us) {
        return r.wait([&] { return shown_from(first) >= count; }, timeout_us,
                      std::to_string(count) + " frames of jobs from job " + std::to_string(first));
    }
    // Output frames matched to those jobs, repeats included
    long frames_from(size_t first) const {
        long count = 0;
        for (size_t j = first; j < b.jobs.size(); ++j) count += b.jobs[j].shown;
        return count;
    }
};

static const std::vector<std::pair<int, uint32_t>> all_layers_on = {
    {reg::CORE_KEY_CONTROL, 3}, {reg::CORE_LUMA_KEY, (0x40u << 16) | (58u << 8) | 45u}, {reg::CORE_CHROMA_KEY, (75u << 8) | 175u},
    {reg::CORE_CHROMA_RADIUS, 400}, {reg::CORE_CHROMA_GAIN, 131}, {reg::CORE_VIDEO_ALPHA, 230}, {reg::CORE_BLEND_MATTE, 0x5A3CB4},
    {reg::CORE_GFX_CONTROL, 1}, {reg::CORE_GFX_ALPHA, 200}, {reg::CORE_CHAR_CONTROL, 1}, {reg::CORE_CHAR_ORIGIN, (4u << 16) | 8u},
    {reg::CORE_CHAR_SIZE, (1u << 16) | 5u}, {reg::CORE_CHAR_ALPHA, 0xFF80}};

// Layer RAMs and planes loaded while every layer is off, then the layers on
// one at a time and together
static void scenario_layers(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(3));
    r.startup();
    Layers layers{r, b};
    r.wait_jobs(3, 3000);

    r.cases.begin("g1_layers_loaded_while_disabled");
    double load_from = b.now_ps;
    layers.load_all();
    double load_us = (b.now_ps - load_from) * 1e-6;
    size_t off_from = b.jobs.size();
    r.wait_jobs(off_from + 1, 400);
    size_t on_from = layers.set_between_jobs(all_layers_on);
    layers.wait_shown_from(on_from, 3, 1500);
    r.cases.check(layers.shown_from(on_from) >= 3, "only " + std::to_string(layers.shown_from(on_from)) +
                                                       " frames with every layer on after loading");
    r.cases.end("palette, font, cells, colours and both planes loaded in " + std::to_string(int(load_us)) +
                " us with the layers off, " + std::to_string(layers.shown_from(on_from)) + " frames with them on");

    r.cases.begin("layers_all_on");
    r.wait_jobs(b.jobs.size() + 3, 800);
    long all_on = layers.shown_from(on_from);
    r.cases.check(all_on >= 4, "only " + std::to_string(all_on) + " frames with every layer on");
    r.cases.end(std::to_string(all_on) + " frames");

    struct Alone {
        const char* name;
        std::vector<std::pair<int, uint32_t>> writes;
    };
    const std::vector<Alone> alone = {
        {"layer_matte_alone", {{reg::CORE_KEY_CONTROL, 0}, {reg::CORE_VIDEO_ALPHA, 0}, {reg::CORE_GFX_CONTROL, 0}, {reg::CORE_CHAR_CONTROL, 0}}},
        {"layer_keyed_video_alone", {{reg::CORE_KEY_CONTROL, 3}, {reg::CORE_VIDEO_ALPHA, 0xFF}}},
        {"layer_graphics_alone", {{reg::CORE_KEY_CONTROL, 0}, {reg::CORE_GFX_CONTROL, 3}, {reg::CORE_GFX_ALPHA, 0xFF}}},
        {"layer_characters_alone", {{reg::CORE_GFX_CONTROL, 0}, {reg::CORE_CHAR_CONTROL, 1}, {reg::CORE_CHAR_ORIGIN, 0}, {reg::CORE_CHAR_SIZE, (1u << 16) | 8u}}},
    };
    for (auto& phase : alone) {
        r.cases.begin(phase.name);
        auto writes = phase.writes;
        if (std::string(phase.name) != "layer_characters_alone") writes.push_back({reg::CORE_CHAR_CONTROL, 0});
        size_t first = layers.set_between_jobs(writes);

        // Every matte frame is the same, so the frames of later jobs match
        // the first one as repeats
        bool flat = std::string(phase.name) == "layer_matte_alone";
        auto count = [&] { return flat ? layers.frames_from(first) : layers.shown_from(first); };
        r.wait([&] { return count() >= 2; }, 1000, "two frames from job " + std::to_string(first));
        r.cases.check(count() >= 2, "only " + std::to_string(count()) + " frames shown");
        r.cases.end(std::to_string(count()) + " frames from job " + std::to_string(first));
    }
}

// Luma and chroma at set distances from the keys, the same on every row
static std::pair<uint16_t, uint16_t> key_sample(int x) {
    static const int luma[16] = {80, 120, 79, 121, 60, 40, 200, 100, 81, 119, 78, 122, 50, 16, 235, 90};
    static const int chroma[16][2] = {{0, 0}, {10, 0}, {19, 6}, {20, 0}, {20, 1}, {20, 10}, {25, 0}, {29, 7},
                                      {27, 13}, {30, 0}, {40, 0}, {-20, 0}, {0, -20}, {-27, -13}, {-20, -1}, {5, 5}};
    int q = (x >> 1) & 15;
    int c = (x & 1) ? 130 + chroma[q][1] : 120 + chroma[q][0];
    return {uint16_t(luma[x & 15] << 2), uint16_t(c << 2)};
}

static void scenario_keys(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), [](int, int, int x) { return key_sample(x); });
    r.startup();
    Layers layers{r, b};
    r.wait_jobs(3, 3000);
    layers.load_palette();
    layers.write_plane(0, layers.plane_words([](int row, int x) { return uint8_t((row + x) & 1 ? 1 : 9); }));

    // Chroma distances of the pattern against the key colour (120, 130)
    int kc_zero = 0, kc_one = 0, kc_mid = 0, kc_full = 0;
    std::vector<int> d2_seen;
    for (int q = 0; q < b.p.words(); ++q) {
        int dcb = (key_sample(2 * q).second >> 2) - 120, dcr = (key_sample(2 * q + 1).second >> 2) - 130;
        int d2 = dcb * dcb + dcr * dcr;
        int kc = std::min(255, (std::max(0, d2 - 400) * 131 + 128) >> 8);
        d2_seen.push_back(d2);
        kc_zero += kc == 0;
        kc_one += kc == 1;
        kc_mid += kc > 1 && kc < 255;
        kc_full += kc == 255;
    }

    struct Phase {
        const char* name;
        std::vector<std::pair<int, uint32_t>> writes;
    };
    const std::vector<Phase> phases = {
        {"luma_key_soft_band", {{reg::CORE_KEY_CONTROL, 1}, {reg::CORE_LUMA_KEY, (0x80u << 16) | (120u << 8) | 80u}, {reg::CORE_BLEND_MATTE, 0xC0F010}}},
        {"luma_key_hard_band", {{reg::CORE_LUMA_KEY, (0xFFu << 16) | (100u << 8) | 90u}}},
        {"chroma_key_radius", {{reg::CORE_KEY_CONTROL, 2}, {reg::CORE_CHROMA_KEY, (120u << 8) | 130u}, {reg::CORE_CHROMA_RADIUS, 400}, {reg::CORE_CHROMA_GAIN, 131}}},
        {"both_keys_video_alpha_128", {{reg::CORE_KEY_CONTROL, 3}, {reg::CORE_LUMA_KEY, (0x80u << 16) | (120u << 8) | 80u}, {reg::CORE_VIDEO_ALPHA, 128}}},
        {"video_alpha_0", {{reg::CORE_VIDEO_ALPHA, 0}}},
        {"video_alpha_255_graphics_alpha_0", {{reg::CORE_VIDEO_ALPHA, 255}, {reg::CORE_GFX_CONTROL, 1}, {reg::CORE_GFX_ALPHA, 0}}},
        {"graphics_alpha_255", {{reg::CORE_GFX_ALPHA, 255}}},
        {"character_alpha_limits", {{reg::CORE_GFX_CONTROL, 0}, {reg::CORE_CHAR_CONTROL, 1}, {reg::CORE_CHAR_SIZE, (1u << 16) | 8u}, {reg::CORE_CHAR_ALPHA, 0xFF00}}},
        {"character_alpha_swapped", {{reg::CORE_CHAR_ALPHA, 0x00FF}}},
    };
    layers.load_characters();
    for (auto& phase : phases) {
        r.cases.begin(phase.name);
        // The picture is still, so later jobs show as repeats of the first
        size_t first = layers.set_between_jobs(phase.writes);
        r.wait([&] { return layers.frames_from(first) >= 2; }, 1000, "two frames from job " + std::to_string(first));
        r.cases.check(layers.frames_from(first) >= 2, "only " + std::to_string(layers.frames_from(first)) + " frames shown");
        if (std::string(phase.name) == "chroma_key_radius") {
            bool edges = std::count(d2_seen.begin(), d2_seen.end(), 400) && std::count(d2_seen.begin(), d2_seen.end(), 401) &&
                         std::count(d2_seen.begin(), d2_seen.end(), 898);
            r.cases.check(edges && kc_zero && kc_one && kc_mid && kc_full, "pattern misses a point of the radius example");
            r.cases.end("pairs with kc 0: " + std::to_string(kc_zero) + ", 1: " + std::to_string(kc_one) + ", 2 to 254: " +
                        std::to_string(kc_mid) + ", 255: " + std::to_string(kc_full) + ", " +
                        std::to_string(layers.frames_from(first)) + " frames");
        } else {
            r.cases.end(std::to_string(layers.frames_from(first)) + " frames");
        }
    }
}

// A plane switch taken at the next job start and a palette write acting at
// once, both written while a job runs
static void scenario_layer_timing(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(2));
    r.startup();
    Layers layers{r, b};
    r.wait_jobs(3, 3000);
    layers.load_palette();
    layers.write_plane(0, layers.plane_words([](int row, int x) { return Layers::plane_index(0, row, x); }));
    layers.write_plane(1, layers.plane_words([](int, int) { return uint8_t(7); }));
    FrameLanding frames{b};
    frames.start();
    b.on_core_edge = [&] { frames.poll(); };

    r.cases.begin("gfx_plane_switch_midjob");
    size_t first = layers.set_between_jobs({{reg::CORE_GFX_CONTROL, 1}, {reg::CORE_GFX_ALPHA, 0xFF}});
    r.wait_jobs(first + 2, 400);
    r.wait_jobs(b.jobs.size() + 1, 400);
    size_t running = b.jobs.size() - 1;
    double started = b.jobs[running].time_ps;
    b.write_ok(reg::CORE_GFX_CONTROL, 3);
    double landed_by = b.now_ps;
    r.cases.check(b.jobs.size() == running + 1, "the job ended before the plane switch was answered");
    r.wait_jobs(running + 3, 400);
    r.wait_frames(2, 200);
    const Job& kept = b.jobs[running];
    const Job& next = b.jobs[running + 1];
    r.cases.check(kept.outcomes.size() == 1 && ((kept.outcomes[0].start.layers.gfx_control >> 1) & 1) == 0,
                  "the job running at the switch does not keep plane 0");
    r.cases.check(next.outcomes.size() == 1 && ((next.outcomes[0].start.layers.gfx_control >> 1) & 1) == 1,
                  "the job after the switch does not take plane 1");
    r.cases.check(frames.broken == 0 && frames.checked >= 3, std::to_string(frames.checked) + " frames checked in channel B, " +
                                                                 std::to_string(frames.broken) + " wrong");
    char text[160];
    std::snprintf(text, sizeof text, "switch answered %.2f us into job %zu, which kept plane 0; job %zu took plane 1",
                  (landed_by - started) * 1e-6, running, running + 1);
    r.cases.end(text);

    // Every pixel of plane 1 uses entry 7, so the frame of the job running
    // at the write is old above some pair and new from it on
    r.cases.begin("palette_write_midjob");
    std::vector<long> switches;
    int inside = 0;
    for (int attempt = 0; attempt < 3; ++attempt) {
        r.wait_jobs(b.jobs.size() + 1, 400);
        size_t job = b.jobs.size() - 1;
        double delay_us = 4.0 + 3.0 * attempt;
        b.run_for(delay_us);
        b.write_ok(reg::CORE_PALETTE_ADDRESS, 7);
        b.write_ok(reg::CORE_PALETTE_DATA, attempt & 1 ? 0xFF20F040u : 0xFFE01090u);
        r.wait_jobs(job + 2, 400);
        frames.poll();
        const Job& cut = b.jobs[job];
        const auto& variants = cut.outcomes[cut.matched_outcome].variants;
        long first_diff = -1;
        if (variants.size() == 2)
            for (size_t n = 0; n < variants[0].size() && first_diff < 0; ++n)
                if (variants[0][n] != variants[1][n]) first_diff = long(n);
        r.cases.check(variants.size() == 2, "job " + std::to_string(job) + " has " + std::to_string(variants.size()) +
                                                 " palette variants, not 2");
        inside += cut.matched_switch > first_diff && first_diff >= 0;
        switches.push_back(cut.matched_switch);
    }
    r.cases.check(inside >= 2, std::to_string(inside) + " of 3 frames show the old entry above the new one");
    r.wait_frames(2, 200);
    b.on_core_edge = nullptr;
    r.cases.check(frames.broken == 0, std::to_string(frames.broken) + " job frames wrong in channel B");
    std::string at;
    for (long s : switches) at += (at.empty() ? "" : ", ") + std::to_string(s / b.p.words()) + ":" + std::to_string(s % b.p.words());
    r.cases.end("new entry from row:pair " + at + " of the frames written during the palette writes");
}

// Character windows at the edges of the picture and past them
static void scenario_char_edges(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(3));
    r.startup();
    Layers layers{r, b};
    r.wait_jobs(3, 3000);
    layers.load_characters();
    const int w = b.p.h_active, h = b.p.v_active;
    struct Window {
        const char* name;
        int x0, y0, columns, rows;
    };
    const std::vector<Window> windows = {
        {"char_window_top_left", 0, 0, 3, 1},
        {"char_window_right_edge", w - 24, 2, 5, 1},
        {"char_window_bottom_edge", 6, h - 6, 2, 2},
        {"char_window_bottom_right", w - 8, h - 3, 4, 3},
        {"char_window_whole_picture", 0, 0, w / 8, h / 16},
        {"char_window_no_columns", 8, 0, 0, 1},
    };
    bool enabled = false;
    for (auto& window : windows) {
        r.cases.begin(window.name);
        std::vector<std::pair<int, uint32_t>> writes = {
            {reg::CORE_CHAR_ORIGIN, (uint32_t(window.y0) << 16) | uint32_t(window.x0)},
            {reg::CORE_CHAR_SIZE, (uint32_t(window.rows) << 16) | uint32_t(window.columns)},
            {reg::CORE_CHAR_ALPHA, 0xF040}};
        if (!enabled) writes.push_back({reg::CORE_CHAR_CONTROL, 1});
        enabled = true;
        size_t first = layers.set_between_jobs(writes);
        layers.wait_shown_from(first, 2, 1000);
        r.cases.check(layers.shown_from(first) >= 2, "only " + std::to_string(layers.shown_from(first)) + " frames shown");
        char text[120];
        std::snprintf(text, sizeof text, "origin %d,%d, %d x %d cells, %ld frames", window.x0, window.y0, window.columns,
                      window.rows, layers.shown_from(first));
        r.cases.end(text);
    }
}

// DEINTERLACER MODES AND HISTORY

static uint32_t status_history(Bench& b) { return (b.read_ok(reg::CORE_STATUS) >> 1) & 3; }

static void scenario_deint_modes(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(3));
    r.startup();
    Layers layers{r, b};
    r.wait_jobs(5, 3000);

    auto full_shown_from = [&](size_t first) {
        long count = 0;
        for (size_t j = first; j < b.jobs.size(); ++j) count += b.jobs[j].shown > 0 && b.jobs[j].mode == vpu_ref::MODE_FULL;
        return count;
    };
    struct Mode {
        const char* name;
        std::vector<std::pair<int, uint32_t>> writes;
    };
    const std::vector<Mode> modes = {
        {"di_mode_weave", {{reg::CORE_DI_MODE, 1}}},
        {"di_mode_blend_picture", {{reg::CORE_DI_MODE, 3}}},
        {"di_mode_intra", {{reg::CORE_DI_MODE, 2}}},
        {"di_mode_adaptive_registers", {{reg::CORE_DI_MODE, 0}, {reg::CORE_DI_WEIGHTS, 0x3B71}, {reg::CORE_DI_CORING, 40},
                                        {reg::CORE_DI_GAIN, 255}, {reg::CORE_DI_VTAP, 100}, {reg::CORE_DI_EDGE, 5}}},
        {"di_mode_adaptive_reset_values", {{reg::CORE_DI_WEIGHTS, 0x4424}, {reg::CORE_DI_CORING, 16}, {reg::CORE_DI_GAIN, 160},
                                           {reg::CORE_DI_VTAP, 72}, {reg::CORE_DI_EDGE, 32}}},
    };
    for (auto& mode : modes) {
        r.cases.begin(mode.name);
        size_t first = layers.set_between_jobs(mode.writes);
        r.wait([&] { return full_shown_from(first) >= 3; }, 1500, "three frames of full jobs");
        r.cases.check(full_shown_from(first) >= 3, "only " + std::to_string(full_shown_from(first)) + " frames of full jobs");
        std::string detail = std::to_string(full_shown_from(first)) + " frames of full jobs";
        if (std::string(mode.name) == "di_mode_weave" || std::string(mode.name) == "di_mode_intra") {
            uint32_t flags = status_history(b);
            r.cases.check(flags == 0, "history valid flags " + std::to_string(flags) + " after full jobs in a non-adaptive mode");
            detail += ", history flags 0";
        }
        r.cases.end(detail);
    }

    // Intra only for a while, then adaptive: the first adaptive job of each
    // parity must take its history as invalid
    r.cases.begin("g3_intra_to_adaptive_history_invalid");
    layers.set_between_jobs({{reg::CORE_DI_MODE, 2}});
    r.wait_jobs(b.jobs.size() + 4, 800);
    uint32_t flags_intra = status_history(b);
    r.cases.check(flags_intra == 0, "history flags " + std::to_string(flags_intra) + " in intra only mode");
    size_t first = layers.set_between_jobs({{reg::CORE_DI_MODE, 0}});
    r.wait_jobs(first + 4, 800);
    std::vector<int> valid;
    for (size_t j = first; j < b.jobs.size() && valid.size() < 4; ++j)
        if (b.jobs[j].mode == vpu_ref::MODE_FULL) valid.push_back(b.jobs[j].hist_valid);
    r.cases.check(valid.size() == 4, "fewer than four full jobs after the change");
    if (valid.size() == 4) {
        r.cases.check(valid[0] == 0 && valid[1] == 0, "first adaptive jobs ran with history valid");
        r.cases.check(valid[2] == 1 && valid[3] == 1, "third and fourth adaptive jobs ran with history invalid");
    }
    layers.wait_shown_from(first, 3, 1000);
    std::string list;
    for (int v : valid) list += (list.empty() ? "" : " ") + std::to_string(v);
    r.cases.end("history valid of the first adaptive full jobs: " + list);

    // A progressive frame captured with jobs held off is a format change
    r.cases.begin("history_format_change");
    r.wait_jobs(b.jobs.size() + 3, 800);
    uint32_t flags_before = status_history(b);
    uint32_t field_errors = b.read_ok(reg::CAPTURE_FIELD_ERRORS);
    b.write_ok(reg::CORE_CONTROL, 0);
    const int i_total = format_i().v_total, p_total = format_p().v_total;
    r.wait([&] { return b.source->line() == i_total; }, 2 * b.field_period_ps() * 1e-6 + 20, "the last source line");
    b.source->set_format(format_p());
    r.wait([&] { return b.source->line() == p_total; }, 4 * b.field_period_ps() * 1e-6 + 20, "the end of a progressive frame");
    b.source->set_format(format_i());
    size_t fields_mark = b.fields.size();
    r.wait([&] { return b.fields.size() >= fields_mark + 3; }, 6 * b.field_period_ps() * 1e-6, "three interlaced fields");
    b.run_for(5);
    uint32_t flags_held = status_history(b);
    uint32_t errors_after = b.read_ok(reg::CAPTURE_FIELD_ERRORS);
    size_t resumed = b.jobs.size();
    b.write_ok(reg::CORE_CONTROL, 1);
    r.wait_jobs(resumed + 3, 800);
    int first_full = -1;
    for (size_t j = resumed; j < b.jobs.size() && first_full < 0; ++j)
        if (b.jobs[j].mode == vpu_ref::MODE_FULL) first_full = int(j);
    r.cases.check(flags_before == 3, "history flags " + std::to_string(flags_before) + " before the change");
    r.cases.check(errors_after == field_errors, "the format change gave " + std::to_string(errors_after - field_errors) +
                                                    " failed fields, so it was not the change that cleared the flags");
    r.cases.check(flags_held == 0, "history flags " + std::to_string(flags_held) + " after the progressive frame");
    r.cases.check(first_full >= 0 && b.jobs[size_t(first_full)].hist_valid == 0, "first full job after the change ran with history valid");
    layers.wait_shown_from(resumed, 2, 1000);
    r.cases.end("flags " + std::to_string(flags_before) + " before, " + std::to_string(flags_held) +
                " after one progressive frame, first full job " + std::to_string(first_full));
}

// CLOCK GATES AND WRAPPER EQUIVALENCE

// Every gate switches from job to job: the deinterlacer's motion group in
// adaptive full jobs only, the graphics, character and keyer groups as their
// layers are turned on and off. Both wrapper sets must give the same stream.
static void scenario_gates(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(3));
    r.startup();
    Layers layers{r, b};
    r.wait_jobs(2, 3000);
    layers.load_all();
    b.decoder->hash_frames(36);

    r.cases.begin("gates_switch_every_job");
    size_t first = b.jobs.size();
    int changes = 0;
    while (!b.decoder->hash_done() && b.jobs.size() < first + 60) {
        int k = int(b.jobs.size());
        std::vector<std::pair<int, uint32_t>> writes = {
            {reg::CORE_DI_MODE, k % 2 ? 1u : 0u},
            {reg::CORE_KEY_CONTROL, uint32_t(k % 4)},
            {reg::CORE_GFX_CONTROL, k % 3 == 0 ? 0u : uint32_t(1 | ((k / 3) & 1) << 1)},
            {reg::CORE_CHAR_CONTROL, uint32_t((k / 2) % 2)},
            {reg::CORE_CHAR_SIZE, (1u << 16) | 6u}};
        layers.set_between_jobs(writes);
        ++changes;
    }
    r.wait([&] { return b.decoder->hash_done(); }, 1000, "36 hashed output frames");
    long adaptive = 0, weave = 0;
    for (size_t j = first; j < b.jobs.size(); ++j)
        if (b.jobs[j].mode == vpu_ref::MODE_FULL && b.jobs[j].known)
            (Bench::uses_history(b.jobs[j].outcomes[0].start.deint) ? adaptive : weave) += 1;
    r.cases.check(adaptive >= 5 && weave >= 5, std::to_string(adaptive) + " adaptive and " + std::to_string(weave) +
                                                   " weave full jobs");
    r.cases.check(b.coincident_edges == 0, std::to_string(b.coincident_edges) + " steps with coincident clock edges");
    char text[160];
    std::snprintf(text, sizeof text, "%d setting changes, %ld adaptive and %ld weave full jobs, closest edges %.1f ps",
                  changes, adaptive, weave, b.closest_edges_ps);
    r.cases.end(text);
}

// TALLY BORDER

// Bit 4 selected the half-transparent border of the architecture, which the
// design leaves out, so it must be ignored like any bit outside the fields
static const uint32_t TALLY_PROGRAM = 1, TALLY_PREVIEW = 2, TALLY_BOTH = 3, TALLY_HALF = 0x10;
static const char* const tally_state_names[4] = {"off", "program", "preview", "both"};

static bool same_tally(const vpu_ref::LayerSettings& a, const vpu_ref::LayerSettings& c) {
    return a.tally_control == c.tally_control && a.tally_thickness == c.tally_thickness && a.tally_colour[0] == c.tally_colour[0] &&
           a.tally_colour[1] == c.tally_colour[1] && a.tally_colour[2] == c.tally_colour[2];
}

// Output frames with the tally settings that their jobs took, and the
// latency of each change against the bound 2 T_job + T_out + A
struct TallyWatch {
    Run& r;
    Bench& b;
    struct Shown {
        double start_ps;
        long job;
        vpu_ref::LayerSettings taken;
        std::vector<uint64_t> words;              // with keep_words only
    };
    std::vector<Shown> frames;
    std::vector<double> starts;                   // every decoded frame
    bool keep_words = false;

    // The decoder dates a frame by the last clock of the line before its
    // line 1, which it receives 3 output clocks after the raster's frame
    // start. Every frame is held to that.
    static constexpr long DECODER_CLOCKS = 3;
    long offsets_checked = 0;
    std::string offset_fault;

    double output_clock_ps() const { return 2 * b.clocks[FAST].period_ps; }
    double allowance_ps() const { return 14 * b.clocks[CORE].period_ps + 4 * output_clock_ps(); }

    void record(const OutputFrame& f, int kind, long job) {
        double nearest = -1e300;
        for (double t : b.frame_starts)
            if (std::fabs(f.start_ps - t) < std::fabs(f.start_ps - nearest)) nearest = t;
        starts.push_back(f.start_ps);
        long clocks = std::lround((f.start_ps - nearest) / output_clock_ps());
        if (clocks != DECODER_CLOCKS && offset_fault.empty())
            offset_fault = "output frame " + std::to_string(f.index) + " reached the decoder " + std::to_string(clocks) +
                           " output clocks after its frame start, not " + std::to_string(DECODER_CLOCKS);
        ++offsets_checked;
        if (kind != 1) return;
        const Job& j = b.jobs[size_t(job)];
        frames.push_back({f.start_ps, job, j.outcomes[j.matched_outcome].start.layers, {}});
        if (keep_words) frames.back().words = f.words;
    }
    void start() {
        b.on_output = [this](const OutputFrame& f, int kind, long job) { record(f, kind, job); };
    }
    void stop() { b.on_output = nullptr; }

    // Longest spacing of the last starts of jobs on new fields
    double job_period_ps(size_t count = 6) const {
        std::vector<double> starts;
        for (auto it = b.jobs.rbegin(); it != b.jobs.rend() && starts.size() <= count; ++it)
            if (!it->loss) starts.push_back(it->time_ps);
        double longest = 0;
        for (size_t n = 1; n < starts.size(); ++n) longest = std::max(longest, starts[n - 1] - starts[n]);
        return longest;
    }

    // Longest job-start spacing from two starts before the write to the
    // start after the job shown. A loss job counts with its own run time,
    // because no job starts after it while the input is lost, and a spacing
    // that ends on a loss job or starts from one is left out.
    double longest_spacing(double landed_ps, long shown_job) const {
        long last = -1;
        for (long j = 0; j < long(b.jobs.size()) && b.jobs[size_t(j)].time_ps <= landed_ps; ++j) last = j;
        long from = std::max(0L, last - 2), to = std::min(long(b.jobs.size()) - 1, shown_job + 1);
        double longest = 0;
        for (long j = from; j <= to; ++j) {
            const Job& job = b.jobs[size_t(j)];
            if ((job.loss || j == to) && job.end_ps > job.time_ps) longest = std::max(longest, job.end_ps - job.time_ps);
            if (j > from && !job.loss && !b.jobs[size_t(j - 1)].loss)
                longest = std::max(longest, job.time_ps - b.jobs[size_t(j - 1)].time_ps);
        }
        return longest;
    }

    // The first frame after a time that shows the target, or job -1
    Shown first_showing(double after_ps, const vpu_ref::LayerSettings& target) const {
        for (auto& f : frames)
            if (f.start_ps > after_ps && same_tally(f.taken, target)) return f;
        return Shown{-1, -1, target, {}};
    }

    struct Latency {
        Shown shown;
        double latency_ps = -1, bound_ps = 0, t_job_ps = 0;
        std::string text;
    };

    // First showing of the target after the last write landed, checked
    // against the bound with T_job the longer of the figure from before the
    // write and the longest spacing in the window
    Latency measure(double landed_ps, const vpu_ref::LayerSettings& target, double t_job_ps) {
        Latency l;
        l.shown = first_showing(landed_ps, target);
        l.t_job_ps = std::max(t_job_ps, l.shown.job >= 0 ? longest_spacing(landed_ps, l.shown.job) : 0.0);
        l.latency_ps = l.shown.job >= 0 ? l.shown.start_ps - landed_ps : -1;

        // T_out is the wait for the next frame start that the decoder sees
        // after 2 T_job + A, so a change of standard in the window is counted
        // in frames. Frames not yet decoded put the bound beyond the showing.
        double due = landed_ps + 2 * l.t_job_ps + allowance_ps() + DECODER_CLOCKS * output_clock_ps();
        double bound_start = 1e300;
        for (double t : starts)
            if (t > due) bound_start = std::min(bound_start, t);
        if (plant_time_windows) bound_start = due + b.frame_period_of(b.p.h_total);
        l.bound_ps = bound_start > 1e299 ? std::max(l.latency_ps, due - landed_ps) : bound_start - landed_ps;
        long frames_after = 0;
        for (double t : starts) frames_after += t > landed_ps && t <= l.shown.start_ps;
        char text[300];
        std::snprintf(text, sizeof text,
                      "%s shown after %.2f us (%.2f T_job, frame %ld after the write), bound %.2f us with T_job %.2f us, "
                      "A %.3f us and the next frame start", tally_state_names[target.tally_control & 3],
                      l.latency_ps * 1e-6, l.latency_ps / l.t_job_ps, frames_after, l.bound_ps * 1e-6,
                      l.t_job_ps * 1e-6, allowance_ps() * 1e-6);
        l.text = l.shown.job >= 0 ? text : std::string(tally_state_names[target.tally_control & 3]) + " never shown";
        r.cases.check(probe_has_core_write() && probe_has_frame_start(),
                      "the build has no core write or frame start probe to time the latency");
        r.cases.check(landed_ps > 0, "the write never landed in the core");
        r.cases.check(l.t_job_ps > 0, "no job spacing measured");
        r.cases.check(offsets_checked > 0 && offset_fault.empty(),
                      offset_fault.empty() ? "no output frame timed against its frame start" : offset_fault);
        r.cases.check(l.shown.job >= 0, "change never shown on the output");
        r.cases.check(l.latency_ps <= l.bound_ps, "change shown after " + std::to_string(l.latency_ps * 1e-6) +
                                                      " us, bound " + std::to_string(l.bound_ps * 1e-6) + " us");
        return l;
    }

    // Writes sent together, just after a job start unless the input is
    // lost, and the first output frame that shows them all
    Shown change(const std::vector<std::pair<int, uint32_t>>& writes, double t_job_ps, std::string& detail,
                 bool after_job_start = true) {
        if (after_job_start) r.wait_jobs(b.jobs.size() + 1, 1000);
        double landed = 0;
        bool all_landed = true;
        for (auto& w : writes) {
            double sent = b.now_ps;
            b.write_ok(w.first, w.second);
            double at = b.landed_after(w.first, sent);
            all_landed &= at > 0;
            landed = std::max(landed, at);
        }
        if (!all_landed) landed = -1;
        vpu_ref::LayerSettings target = b.core_now.layers;
        double wait = 4 * std::max(t_job_ps, job_period_ps()) + 5 * b.frame_period_longest_ps();
        r.wait([&] { return first_showing(landed, target).job >= 0; }, wait * 1e-6, "the tally change on the output");
        Latency l = measure(landed, target, t_job_ps);
        detail = l.text;
        return l.shown;
    }

    // Whole case of one change, with the frames of two more jobs checked.
    // A border that fills the frame makes every job's frame the same, so
    // jobs are counted as they start.
    void change_case(const std::string& name, const std::vector<std::pair<int, uint32_t>>& writes) {
        r.cases.begin(name);
        std::string detail;
        change(writes, job_period_ps(), detail);
        r.wait_jobs(b.jobs.size() + 2, 1000);
        r.wait_frames(3, 20 * b.frame_period_longest_ps() * 1e-6);
        r.cases.end(detail);
    }
};

static const std::vector<std::pair<int, uint32_t>> tally_colours_reset = {
    {reg::CORE_TALLY_PROGRAM, 0x3F66F0}, {reg::CORE_TALLY_PROGRAM + 1, 0xAD2A1A}, {reg::CORE_TALLY_PROGRAM + 2, 0xDB108A}};

// Read-back of the tally registers: TALLY_CONTROL keeps its state bits
// only, 0x501 and 0x502 are reserved, and the thickness and colours are
// write-only
static void tally_register_case(Run& r, const std::string& name) {
    Bench& b = r.b;
    r.cases.begin(name);
    uint32_t control = b.read_ok(reg::CORE_TALLY_CONTROL);
    r.cases.check(control == 0, "TALLY_CONTROL resets to " + Run::hex(control));
    for (uint32_t value : {1u, 2u, 3u, 0xFFFFFFFEu, ~3u, 0xFFFFFFFFu}) {
        b.write_ok(reg::CORE_TALLY_CONTROL, value);
        control = b.read_ok(reg::CORE_TALLY_CONTROL);
        r.cases.check(control == (value & 3), "TALLY_CONTROL reads " + Run::hex(control) + " after " + Run::hex(value));
    }

    // Reserved and write-only registers, with the state at preview so that
    // a reserved write landing on TALLY_CONTROL would show
    b.write_ok(reg::CORE_TALLY_CONTROL, TALLY_PREVIEW);
    const uint32_t resets[6] = {0, 0, 0x100008, 0x3F66F0, 0xAD2A1A, 0xDB108A};
    for (int n = 0; n < 6; ++n) {
        int address = reg::CORE_TALLY_CONTROL + 1 + n;
        uint32_t before = 1, after = 1;
        r.cases.check(b.reg_read(address, before) == OK && before == 0,
                      "register " + Run::hex(uint32_t(address)) + " reads " + Run::hex(before) + " at reset");
        for (uint32_t value : {0xFFFFFFFFu, 0x00010001u}) {
            b.write_ok(address, value);
            r.cases.check(b.reg_read(address, after) == OK && after == 0,
                          "register " + Run::hex(uint32_t(address)) + " reads " + Run::hex(after) + " after " +
                              Run::hex(value));
            control = b.read_ok(reg::CORE_TALLY_CONTROL);
            r.cases.check(control == TALLY_PREVIEW, "TALLY_CONTROL reads " + Run::hex(control) + " after " +
                                                        Run::hex(value) + " to " + Run::hex(uint32_t(address)));
        }
        b.write_ok(address, resets[n]);
    }
    b.write_ok(reg::CORE_TALLY_CONTROL, 0);
    r.cases.end("TALLY_CONTROL reads back bits 1:0 of every write, 0x501 and 0x502 reserved and 0x503 to 0x506 "
                "write-only all read OK with 0");
}

// Reserved 0x501 and 0x502 written with the border lit: no frame may differ
// from the model, which ignores them, and no loss job may start
static void tally_reserved_case(Run& r, TallyWatch& watch, const std::string& name) {
    Bench& b = r.b;
    r.cases.begin(name);
    r.wait_jobs(b.jobs.size() + 1, 1000);
    vpu_ref::LayerSettings before = b.core_now.layers;
    long failed_before = b.frames_failed;
    size_t first_job = b.jobs.size(), first_frame = watch.frames.size();
    for (int address : {reg::CORE_TALLY_CONTROL + 1, reg::CORE_TALLY_CONTROL + 2})
        for (uint32_t value : {0xFFFFFFFFu, 0x00010001u, 0u}) b.write_ok(address, value);
    uint32_t control = b.read_ok(reg::CORE_TALLY_CONTROL);
    r.wait_jobs(first_job + 4, 1000);
    r.wait([&] { return b.last_job_index >= long(first_job) + 3; }, 20 * b.frame_period_longest_ps() * 1e-6,
           "four jobs after the reserved writes on the output");
    long frames = 0, other = 0;
    for (size_t n = first_frame; n < watch.frames.size(); ++n) {
        frames += watch.frames[n].job >= long(first_job);
        other += watch.frames[n].job >= long(first_job) && !same_tally(watch.frames[n].taken, before);
    }
    for (size_t j = first_job; j < b.jobs.size(); ++j)
        r.cases.check(!b.jobs[j].loss, "job " + std::to_string(j) + " is a loss job");
    r.cases.check(control == before.tally_control, "TALLY_CONTROL reads " + Run::hex(control));
    r.cases.check(b.frames_failed == failed_before, std::to_string(b.frames_failed - failed_before) +
                                                         " output frames matched no job after the reserved writes");
    r.cases.check(frames >= 3 && other == 0, std::to_string(frames) + " frames after the writes, " +
                                                 std::to_string(other) + " with other tally settings");
    r.cases.end(std::to_string(frames) + " frames after six writes to 0x501 and 0x502, each equal to the model");
}

// Tally changes between jobs with every layer on: each state and colour,
// opaque and half, a thinner border, then off
static void scenario_tally(Run& r, bool interlaced) {
    Bench& b = r.b;
    const std::string format = interlaced ? "i60" : "p30";
    b.set_source(interlaced ? format_i() : format_p(), vpu_ref::pattern_moving_box(3));
    r.startup();
    Layers layers{r, b};
    TallyWatch watch{r, b};
    r.wait_jobs(2, 3000);
    tally_register_case(r, "tally_" + format + "_registers");

    r.cases.begin("tally_" + format + "_layers_on");
    layers.load_all();
    size_t on_from = layers.set_between_jobs(all_layers_on);
    layers.wait_shown_from(on_from, 2, 1500);
    r.cases.end(std::to_string(layers.shown_from(on_from)) + " frames with every layer on and the border off");

    // Program on the reset thickness, whose rows fill the CI frame, then each
    // state on a thinner border, and bit 4 ignored
    watch.start();
    watch.change_case("tally_" + format + "_program_reset_geometry", {{reg::CORE_TALLY_CONTROL, TALLY_PROGRAM}});
    b.write_ok(reg::CORE_TALLY_THICKNESS, (3u << 16) | 5u);
    for (uint32_t state : {TALLY_PREVIEW, TALLY_BOTH, TALLY_PROGRAM})
        watch.change_case("tally_" + format + "_" + tally_state_names[state], {{reg::CORE_TALLY_CONTROL, state}});
    watch.change_case("tally_" + format + "_half_bit_ignored", {{reg::CORE_TALLY_CONTROL, TALLY_PREVIEW | TALLY_HALF}});

    // New colours in every lit state, then new thicknesses on both axes
    for (uint32_t state : {TALLY_PROGRAM, TALLY_PREVIEW, TALLY_BOTH}) {
        uint32_t colour = (uint32_t(40 + 50 * state) << 16) | (uint32_t(200 - 40 * state) << 8) | uint32_t(30 + 60 * state);
        watch.change_case("tally_" + format + "_colour_" + tally_state_names[state],
                          {{reg::CORE_TALLY_PROGRAM + int(state) - 1, colour}, {reg::CORE_TALLY_CONTROL, state}});
    }
    watch.change_case("tally_" + format + "_thickness",
                      {{reg::CORE_TALLY_THICKNESS, (1u << 16) | 2u}, {reg::CORE_TALLY_CONTROL, TALLY_PREVIEW}});
    tally_reserved_case(r, watch, "tally_" + format + "_reserved_writes");
    watch.change_case("tally_" + format + "_off", {{reg::CORE_TALLY_CONTROL, 0}});
    watch.stop();

    long lit = 0;
    for (auto& f : watch.frames) lit += (f.taken.tally_control & 3) != 0;
    r.cases.begin("tally_" + format + "_frames");
    r.cases.check(b.frames_failed == 0, std::to_string(b.frames_failed) + " output frames matched no job");
    r.cases.check(lit >= 20, "only " + std::to_string(lit) + " frames with the border lit");
    r.cases.end(std::to_string(watch.frames.size()) + " job frames checked, " + std::to_string(lit) + " with the border lit");
}

// Border lit on program and preview over every layer, then off, each state
// checked on the first frames that took it. No latency is timed, so the case
// also runs on the netlist, which has no core write or frame start probe.
static void scenario_tally_short(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(3));
    r.startup();
    Layers layers{r, b};
    TallyWatch watch{r, b};
    r.wait_jobs(2, 3000);
    layers.load_all();
    layers.set_between_jobs(all_layers_on);
    b.write_ok(reg::CORE_TALLY_THICKNESS, (3u << 16) | 5u);
    watch.start();

    for (uint32_t state : {TALLY_PROGRAM, TALLY_PREVIEW, 0u}) {
        r.cases.begin(std::string("tally_short_") + tally_state_names[state]);
        double sent = b.now_ps;
        b.write_ok(reg::CORE_TALLY_CONTROL, state);
        vpu_ref::LayerSettings target = b.core_now.layers;
        r.wait([&] { return watch.first_showing(sent, target).job >= 0; }, 200, "the tally change on the output");
        size_t frames_before = watch.frames.size();
        r.wait_frames(3, 100);
        long taken = 0;
        for (size_t n = frames_before; n < watch.frames.size(); ++n) taken += same_tally(watch.frames[n].taken, target);
        r.cases.check(taken >= 2, std::to_string(taken) + " of the next frames with the " +
                                      tally_state_names[state] + " state");
        r.cases.check(b.frames_failed == 0, std::to_string(b.frames_failed) + " output frames matched no job");
        r.cases.end(std::to_string(taken) + " frames with the " + tally_state_names[state] + " state after it was shown");
    }
    watch.stop();
}

// T1: a lit job whose last pair is inside the border, then the state off.
// The generator's gate closes with its last flag set, and no later frame may
// show it. Both wrapper sets hash the same stream.
static void scenario_tally_gate(Run& r, bool interlaced) {
    Bench& b = r.b;
    b.set_source(interlaced ? format_i() : format_p(), vpu_ref::pattern_moving_box(3));
    r.startup();
    TallyWatch watch{r, b};
    r.wait_jobs(2, 3000);
    b.decoder->hash_frames(24);

    r.cases.begin(interlaced ? "tally_gate_close_last_pair" : "tally_gate_close_last_pair_p30");
    b.write_ok(reg::CORE_TALLY_THICKNESS, (4u << 16) | 4u);
    watch.start();
    std::string lit_detail, off_detail;
    TallyWatch::Shown lit = watch.change({{reg::CORE_TALLY_CONTROL, TALLY_PROGRAM}}, watch.job_period_ps(), lit_detail);
    bool last_inside = lit.job >= 0 && vpu_ref::tally_border(lit.taken, b.p.words() - 1, b.p.v_active - 1, b.p.words(), b.p.v_active);
    r.cases.check(last_inside, "the last pair of the lit frame is outside the border");

    // Off during the job after the first lit one
    long lit_job = lit.job >= 0 ? lit.job : long(b.jobs.size());
    r.wait([&] { return long(b.jobs.size()) > lit_job + 1; }, 200, "the job after the lit one");
    TallyWatch::Shown off = watch.change({{reg::CORE_TALLY_CONTROL, 0}}, watch.job_period_ps(), off_detail, false);
    long off_job = off.job >= 0 ? off.job : long(b.jobs.size());
    r.wait([&] { return b.last_job_index >= off_job + 4; }, 40 * b.frame_period_longest_ps() * 1e-6,
           "four jobs after the border went off");
    long unlit = 0;
    for (auto& f : watch.frames) unlit += f.job >= off_job && (f.taken.tally_control & 3) == 0;
    watch.stop();
    r.cases.check(unlit >= 4, "only " + std::to_string(unlit) + " frames after the border went off");
    r.wait([&] { return b.decoder->hash_done(); }, 1000, "24 hashed output frames");
    r.cases.check(b.coincident_edges == 0, std::to_string(b.coincident_edges) + " steps with coincident clock edges");
    r.cases.end("lit " + lit_detail + "; " + off_detail + ", " + std::to_string(unlit) + " frames after");
}

// Thickness at the limits of each axis and of both, the state switched
// between program and preview at every step so that no two steps show the
// same frame. The first frame of each step is also counted pair by pair
// against the four bars.
static void scenario_tally_thickness(Run& r, bool interlaced) {
    Bench& b = r.b;
    const std::string name = std::string("tally_thickness_") + (interlaced ? "i60" : "p30");
    b.set_source(interlaced ? format_i() : format_p(), vpu_ref::pattern_moving_box(5));
    r.startup();
    TallyWatch watch{r, b};
    watch.keep_words = true;
    r.wait_jobs(2, 3000);
    watch.start();

    const uint32_t pairs = uint32_t(b.p.words()), rows = uint32_t(b.p.v_active);
    const uint32_t q = pairs / 2, h = rows / 2;
    std::vector<std::pair<uint32_t, uint32_t>> steps = {
        {1, 0}, {0, 0}, {q - 1, 0}, {q, 0}, {q + 1, 0}, {2047, 0},
        {0, 1}, {0, h - 1}, {0, h}, {0, h + 1}, {0, 2047},
        {1, 1}, {q - 1, h - 1}, {q, h}, {q + 1, h + 1}, {2047, 2047}};
    int filled = 0, fills = 0;
    for (size_t n = 0; n < steps.size(); ++n) {
        const uint32_t side = steps[n].first, top = steps[n].second;
        fills += side >= q || top >= h;
        const uint32_t state = n % 2 ? TALLY_PREVIEW : TALLY_PROGRAM;
        r.cases.begin(name + "_s" + std::to_string(side) + "_t" + std::to_string(top));
        std::string detail;
        TallyWatch::Shown shown = watch.change({{reg::CORE_TALLY_THICKNESS, (top << 16) | side}, {reg::CORE_TALLY_CONTROL, state}},
                                               watch.job_period_ps(), detail);

        // Pairs of the tally colour against left, right, top and bottom bars
        uint32_t colour = b.core_now.layers.tally_colour[state - 1];
        uint64_t lit = Bench::word10(vpu_ref::pack_pair(uint8_t(colour >> 16), uint8_t(colour >> 8),
                                                        uint8_t(colour >> 16), uint8_t(colour)));
        long inside = 0, coloured = 0, wrong = 0;
        r.cases.check(shown.words.size() == size_t(pairs * rows), "no frame words kept");
        for (long row = 0; row < long(rows) && shown.words.size() == size_t(pairs * rows); ++row)
            for (long pair = 0; pair < long(pairs); ++pair) {
                bool border = pair < long(side) || pair >= long(pairs) - long(side) || row < long(top) ||
                              row >= long(rows) - long(top);
                bool got = shown.words[size_t(row * pairs + pair)] == lit;
                inside += border;
                coloured += got;
                wrong += border != got;
            }
        filled += inside == long(pairs * rows);
        r.cases.check(wrong == 0, std::to_string(wrong) + " pairs differ from the four bars (" +
                                      std::to_string(coloured) + " coloured, " + std::to_string(inside) + " expected)");
        r.wait_jobs(b.jobs.size() + 2, 1000);
        r.wait_frames(3, 20 * b.frame_period_longest_ps() * 1e-6);
        r.cases.end(std::to_string(inside) + " of " + std::to_string(pairs * rows) + " pairs in the border by count; " +
                    detail);
    }
    watch.stop();

    r.cases.begin(name + "_frames");
    long lit_frames = 0;
    for (auto& f : watch.frames) lit_frames += (f.taken.tally_control & 3) != 0;
    r.cases.check(b.frames_failed == 0, std::to_string(b.frames_failed) + " output frames matched no job");
    r.cases.check(filled == fills, std::to_string(filled) + " steps filled the frame, " + std::to_string(fills) +
                                       " should");
    r.cases.end(std::to_string(watch.frames.size()) + " job frames against the model, " + std::to_string(lit_frames) +
                " lit, " + std::to_string(filled) + " steps filling the frame");
}

// TALLY_CONTROL written so that it lands on the clock of a job start. The
// packet's last byte is held and let go at a time predicted from the job
// starts before, corrected after each try. Every try also checks the rule
// for a write that lands earlier or later.
static void scenario_tally_write_job_start(Run& r, bool interlaced) {
    Bench& b = r.b;
    const std::string name = std::string("tally_write_job_start_") + (interlaced ? "i60" : "p30");
    b.set_source(interlaced ? format_i() : format_p(), vpu_ref::pattern_moving_box(6));
    r.startup();
    TallyWatch watch{r, b};
    r.wait_jobs(4, 3000);
    watch.start();
    r.cases.begin(name);
    r.cases.check(probe_has_core_write(), "the build has no core write probe");
    b.write_ok(reg::CORE_TALLY_THICKNESS, (1u << 16) | 2u);
    b.write_ok(reg::CORE_TALLY_CONTROL, TALLY_PROGRAM);
    r.wait_jobs(b.jobs.size() + 2, 1000);

    const double core_ps = b.clocks[CORE].period_ps;
    double correction = 0;
    long hit = -1, earlier = 0, later = 0;
    struct Try {
        size_t job;
        uint32_t old_state, new_state;
    };
    std::vector<Try> tries;
    for (int attempt = 0; attempt < 40 && hit < 0; ++attempt) {
        r.wait_jobs(b.jobs.size() + 1, 1000);
        const size_t n = b.jobs.size();
        const uint32_t old_state = b.core_now.layers.tally_control, new_state = old_state ^ 3;

        // Fields alternate in length, so the next spacing is the one before last
        double predicted = b.jobs[n - 1].time_ps + (b.jobs[n - 2].time_ps - b.jobs[n - 3].time_ps);
        b.usb.clear_received();
        b.usb.gate_after(6);
        b.queue_reg_write(reg::CORE_TALLY_CONTROL, new_state);
        r.wait([&] { return b.usb.pending() == 1; }, 20, "the held byte");
        double open_at = predicted + core_ps + correction;
        if (open_at > b.now_ps) b.run_until_ps(open_at);
        b.usb.open_gate();
        int status = b.queued_reply();
        r.cases.check(status == OK, "TALLY_CONTROL write status " + std::to_string(status));
        double landed = b.landed_after(reg::CORE_TALLY_CONTROL, open_at - 1);
        r.wait_jobs(n + 2, 1000);

        // The job that takes its settings nearest the landing edge
        size_t job = n;
        for (size_t j = n - 1; j < b.jobs.size(); ++j)
            if (std::fabs(b.jobs[j].time_ps + core_ps - landed) < std::fabs(b.jobs[job].time_ps + core_ps - landed)) job = j;
        double error = landed - (b.jobs[job].time_ps + core_ps);
        bool same_clock = std::fabs(error) < 0.5 * core_ps;
        r.cases.check(landed > 0, "the write never landed");
        if (landed < 0) break;
        r.cases.check(same_clock == (b.jobs[job].write_on_start == reg::CORE_TALLY_CONTROL),
                      "job " + std::to_string(job) + " and the write disagree on the clock");
        size_t first_new = same_clock || error > 0 ? job + 1 : job;
        tries.push_back({first_new, old_state, new_state});
        if (same_clock) hit = long(job);
        else (error < 0 ? earlier : later) += 1;
        correction -= error;
    }
    r.cases.check(hit >= 0, "no write landed on the clock of a job start in " + std::to_string(tries.size()) + " tries");

    // Each try: the job before first_new keeps the old state, first_new takes the new one
    r.wait([&] { return !tries.empty() && b.last_job_index > long(tries.back().job); },
           20 * b.frame_period_longest_ps() * 1e-6, "the job after the last try on the output");
    watch.stop();
    auto shown_state = [&](size_t j) {
        const Job& job = b.jobs[j];
        return job.shown > 0 && job.known ? int(job.outcomes[job.matched_outcome].start.layers.tally_control & 3) : -1;
    };
    for (auto& t : tries) {
        int before = shown_state(t.job - 1), after = shown_state(t.job);
        r.cases.check(before == int(t.old_state), "job " + std::to_string(t.job - 1) + " before the write shows state " +
                                                      std::to_string(before) + ", not " + std::to_string(t.old_state));
        r.cases.check(after == int(t.new_state), "job " + std::to_string(t.job) + " after the write shows state " +
                                                     std::to_string(after) + ", not " + std::to_string(t.new_state));
    }
    r.cases.check(b.frames_failed == 0, std::to_string(b.frames_failed) + " output frames matched no job");
    r.cases.end("write on the clock of job " + std::to_string(hit) + " after " + std::to_string(tries.size()) +
                " tries (" + std::to_string(earlier) + " landed earlier, " + std::to_string(later) +
                " later), that job kept the old state and the next took the new one");
}

// T2: the border is lit when the input is lost, is written off and then to
// preview during the loss, and the clock returns while a loss job runs
static void scenario_tally_loss(Run& r, bool interlaced) {
    Bench& b = r.b;
    const std::string name = std::string("tally_loss_") + (interlaced ? "1080i60" : "1080p30");
    b.set_source(interlaced ? format_i() : format_p(), vpu_ref::pattern_moving_box(4));
    r.startup();
    Layers layers{r, b};
    TallyWatch watch{r, b};
    r.wait_jobs(2, 3000);
    layers.load_all();
    layers.set_between_jobs(all_layers_on);
    watch.start();

    r.cases.begin(name);
    r.cases.check(probe_has_job_loss(), "the build has no job_loss probe");
    std::string detail, lit_detail;
    watch.change({{reg::CORE_TALLY_THICKNESS, (3u << 16) | 5u}, {reg::CORE_TALLY_CONTROL, TALLY_PROGRAM}}, watch.job_period_ps(),
                 lit_detail);
    r.wait_jobs(b.jobs.size() + 2, 1000);
    const double t_job = watch.job_period_ps();
    uint32_t loss_before = b.read_ok(reg::CORE_LOSS_EVENTS);

    // Loss in mid-field, declared by the core, with the last job ended
    r.wait_source_midfield();
    double stop_at = b.now_ps;
    b.stop_clock(CAP);
    b.capture_reset_begin();
    b.run_for(4);
    b.clear_history_at(stop_at + 3e6);
    b.loss_active = true;
    size_t fields_before = b.fields.size();
    r.wait([&] { return !b.jobs.empty() && b.jobs.back().written; }, 200, "the last job before the loss to end");
    r.cases.check((b.read_ok(reg::CORE_STATUS) & 1) != 0, "core STATUS does not show the input lost");

    // No job without a write
    size_t jobs_quiet = b.jobs.size();
    b.run_for(3 * t_job * 1e-6);
    r.cases.check(b.jobs.size() == jobs_quiet, std::to_string(b.jobs.size() - jobs_quiet) +
                                                   " jobs started while the input was lost and nothing was written");

    // Off, then preview, each by a loss job of its own
    for (uint32_t state : {0u, TALLY_PREVIEW}) {
        size_t jobs_before = b.jobs.size();
        uint32_t counted_before = b.read_ok(reg::CORE_JOBS);
        std::string change_detail;
        long job = watch.change({{reg::CORE_TALLY_CONTROL, state}}, t_job, change_detail, false).job;
        r.cases.check(job >= 0 && b.jobs[size_t(job)].loss, std::string("the frame that shows ") +
                                                                tally_state_names[state] + " is no loss job's");
        b.run_for(3 * t_job * 1e-6);
        uint32_t counted = b.read_ok(reg::CORE_JOBS), last_job = b.read_ok(reg::CORE_LAST_JOB);
        r.cases.check(b.jobs.size() == jobs_before + 1, std::to_string(b.jobs.size() - jobs_before) +
                                                            " jobs for one write during the loss");
        r.cases.check(counted == counted_before + 1, "JOBS went from " + std::to_string(counted_before) + " to " +
                                                         std::to_string(counted));
        r.cases.check((last_job >> 8) & 1, "LAST_JOB " + Run::hex(last_job) + " has no loss job bit");
        detail += (detail.empty() ? "" : "; ") + change_detail;
    }
    r.cases.check(b.repeated > 0, "the output never repeated a frame during the loss");
    r.cases.end("lit " + lit_detail + "; during the loss " + detail);

    // Program again, and the clock back half way through its loss job
    r.cases.begin(name + "_return");
    double loss_job_us = 0;
    for (auto it = b.jobs.rbegin(); it != b.jobs.rend() && loss_job_us == 0; ++it)
        if (it->loss && it->end_ps > 0) loss_job_us = (it->end_ps - it->time_ps) * 1e-6;
    size_t loss_job = b.jobs.size();
    b.write_ok(reg::CORE_TALLY_CONTROL, TALLY_PROGRAM);
    vpu_ref::LayerSettings program = b.core_now.layers;
    r.wait_jobs(loss_job + 1, 200);
    b.run_for(0.5 * loss_job_us);
    bool running = b.jobs.size() == loss_job + 1 && b.jobs.back().loss && !b.jobs.back().written;
    r.cases.check(running, "no loss job running when the clock returned");
    double return_at = b.return_capture_clock();

    // First complete field in channel A
    const FieldRecord* first = nullptr;
    double landed_at = -1;
    double periods = relock_periods(r, fields_before, return_at, interlaced, first, landed_at);
    int first_seq = first ? first->field.seq : -1;

    // The loss job ends before the first job on a new field, and both are shown
    long new_job = -1;
    r.wait([&] {
        for (size_t j = loss_job + 1; j < b.jobs.size() && new_job < 0; ++j)
            if (!b.jobs[j].loss && b.jobs[j].time_ps > return_at) new_job = long(j);
        return new_job >= 0 && b.last_job_index >= new_job;
    }, 8 * b.field_period_ps() * 1e-6, "the first frame of a new field on the output");
    const double lost_start = b.jobs[loss_job].time_ps, lost_end = b.jobs[loss_job].end_ps;
    r.cases.check(b.jobs[loss_job].shown > 0, "the frame of the loss job in progress at the return was never shown");
    if (new_job >= 0) {
        const Job& fresh = b.jobs[size_t(new_job)];
        r.cases.check(lost_end > 0 && lost_end < fresh.time_ps, "the first new job started before the loss job ended");
        r.cases.check(fresh.f0_seq == first_seq && fresh.time_ps > landed_at,
                      "the first new job took F0 seq " + std::to_string(fresh.f0_seq));
        r.cases.check(fresh.known && same_tally(fresh.outcomes[0].start.layers, program),
                      "the first new frame lost the program border");
    }
    uint32_t loss_after = b.read_ok(reg::CORE_LOSS_EVENTS), last_job = b.read_ok(reg::CORE_LAST_JOB);
    r.cases.check(loss_after == loss_before + 1, "LOSS_EVENTS " + std::to_string(loss_before) + " to " +
                                                     std::to_string(loss_after));
    r.cases.check(((last_job >> 8) & 1) == 0, "LAST_JOB " + Run::hex(last_job) + " still marks a loss job");
    r.wait_frames(3, 300);
    watch.stop();
    r.cases.check(b.frames_failed == 0, std::to_string(b.frames_failed) + " output frames matched no job");
    char text[240];
    std::snprintf(text, sizeof text,
                  "clock back %.1f us into a loss job of %.1f us, first complete field %.2f field periods after, "
                  "first new frame from job %ld", (return_at - lost_start) * 1e-6, loss_job_us, periods, new_job);
    r.cases.end(text);
}

// LOSS JOB CASES

// Every output frame with its kind (1 job, 2 matte, 3 job with black words)
struct OutputLog {
    struct Entry {
        double start_ps;
        int kind;
        long job;
    };
    std::vector<Entry> frames;

    // Chained behind the tally watch, which must be started first
    void attach(Bench& b) {
        auto inner = b.on_output;
        b.on_output = [this, inner](const OutputFrame& f, int kind, long job) {
            if (inner) inner(f, kind, job);
            frames.push_back({f.start_ps, kind, job});
        };
    }
    long count(int kind, double from_ps, double to_ps = 1e300) const {
        long n = 0;
        for (auto& e : frames) n += e.kind == kind && e.start_ps >= from_ps && e.start_ps < to_ps;
        return n;
    }
    const Entry* first_after(double t_ps) const {
        for (auto& e : frames)
            if (e.start_ps > t_ps) return &e;
        return nullptr;
    }
    const Entry* last_matte() const {
        for (auto it = frames.rbegin(); it != frames.rend(); ++it)
            if (it->kind == 2) return &*it;
        return nullptr;
    }
};

// LAST_JOB fields
static int last_job_mode(uint32_t word) { return int(word >> 6) & 3; }
static bool last_job_loss(uint32_t word) { return (word >> 8) & 1; }
static int last_job_seq(uint32_t word) { return int(word >> 16); }

static uint32_t status_stale(Bench& b, int address) { return (b.read_ok(address) >> 4) & 1; }

// The reset matte is the black pair, which a frame sent black for want of
// its words also gives, so these cases set a colour that no underflow can
static void distinct_matte(Bench& b) {
    b.matte = 0x2A7C9E;
    b.write_ok(reg::OUTPUT_MATTE, b.matte);
}

// Border lit on program with a thin border, the job period measured
static double tally_lit(Run& r, TallyWatch& watch, std::string& detail) {
    Bench& b = r.b;
    r.wait_jobs(3, 3000);
    watch.start();
    watch.change({{reg::CORE_TALLY_THICKNESS, (3u << 16) | 5u}, {reg::CORE_TALLY_CONTROL, TALLY_PROGRAM}}, watch.job_period_ps(),
                 detail);
    r.wait_jobs(b.jobs.size() + 2, 1000);
    return watch.job_period_ps();
}

// Capture clock stopped here, the loss declared and the last job ended.
// Returns the count of reference fields at the stop.
static size_t tally_stop_input(Run& r) {
    Bench& b = r.b;
    double stop_at = b.now_ps;
    b.stop_clock(CAP);
    b.capture_reset_begin();
    b.run_for(4);
    b.clear_history_at(stop_at + 3e6);
    b.loss_active = true;
    size_t fields_before = b.fields.size();
    r.wait([&] { return !b.jobs.empty() && b.jobs.back().written; }, 200, "the last job before the loss to end");
    return fields_before;
}

// The first job on a field captured after a time, or -1
static long first_new_job(Bench& b, double after_ps) {
    for (size_t j = 0; j < b.jobs.size(); ++j)
        if (!b.jobs[j].loss && b.jobs[j].time_ps > after_ps) return long(j);
    return -1;
}

// The input back, and the first job after it ends the matte of a stale
// held frame with the settings written during the loss
static void tally_return_ends_matte(Run& r, const OutputLog& log, const vpu_ref::LayerSettings& target) {
    Bench& b = r.b;
    double return_at = b.return_capture_clock();
    long fresh = -1;
    r.wait([&] {
        fresh = first_new_job(b, return_at);
        return fresh >= 0 && b.last_job_index >= fresh;
    }, 10 * b.field_period_ps() * 1e-6, "the first frame of a new field on the output");
    if (fresh < 0) return;
    const Job& job = b.jobs[size_t(fresh)];
    r.cases.check(job.known && same_tally(job.outcomes[job.matched_outcome].start.layers, target),
                  "the first job after the return lost the writes made during the loss");
    const OutputLog::Entry* matte = log.last_matte();
    const OutputLog::Entry* next = log.first_after(job.end_ps + 2e6);
    r.cases.check(matte && matte->start_ps < job.end_ps + 2e6, "the matte ended before the first new job's frame");
    r.cases.check(next && next->kind == 1 && next->job == fresh, "the first frame after the first new job is not its frame");
    r.wait_frames(2, 100);
    r.cases.check(status_stale(b, reg::CORE_STATUS) == 0, "core STATUS bit 4 still set after the first new frame");
    r.cases.check(status_stale(b, reg::OUTPUT_STATUS) == 0, "output STATUS bit 4 still set after the first new frame");
}

// A progressive frame's loss job is a bypass in the adaptive DI_MODE
static void scenario_tally_loss_bypass(Run& r) {
    Bench& b = r.b;
    b.set_source(format_p(), vpu_ref::pattern_moving_box(6));
    r.startup();
    TallyWatch watch{r, b};
    b.write_ok(reg::CORE_DI_MODE, 0);

    r.cases.begin("tally_loss_bypass_adaptive");
    std::string lit_detail, detail;
    const double t_job = tally_lit(r, watch, lit_detail);
    r.wait_source_midfield();
    tally_stop_input(r);
    const size_t last = b.jobs.size() - 1;
    uint32_t counted_before = b.read_ok(reg::CORE_JOBS);
    long shown = watch.change({{reg::CORE_TALLY_CONTROL, TALLY_PREVIEW}}, t_job, detail, false).job;
    b.run_for(3 * t_job * 1e-6);

    r.cases.check(b.jobs.size() == last + 2, std::to_string(b.jobs.size() - last - 1) + " jobs for one write");
    if (b.jobs.size() > last + 1) {
        const Job& before = b.jobs[last];
        const Job& loss = b.jobs[last + 1];
        r.cases.check(before.mode == vpu_ref::MODE_BYPASS, "the last job before the loss is not a bypass");
        r.cases.check(loss.loss && loss.mode == vpu_ref::MODE_BYPASS,
                      "the job after the write is " + std::string(loss.loss ? "a loss job" : "no loss job") +
                          " in mode " + std::to_string(loss.mode));
        r.cases.check(loss.f0_seq == before.f0_seq, "the loss job took F0 seq " + std::to_string(loss.f0_seq));
        r.cases.check(shown == long(last + 1), "the preview border came from job " + std::to_string(shown));
    }
    uint32_t counted = b.read_ok(reg::CORE_JOBS), last_job = b.read_ok(reg::CORE_LAST_JOB);
    r.cases.check(counted == counted_before + 1, "JOBS went from " + std::to_string(counted_before) + " to " +
                                                     std::to_string(counted));
    r.cases.check(last_job_loss(last_job) && last_job_mode(last_job) == vpu_ref::MODE_BYPASS,
                  "LAST_JOB " + Run::hex(last_job) + " is no bypass loss job");
    r.cases.check(b.frames_failed == 0, std::to_string(b.frames_failed) + " output frames matched no job");
    r.cases.end("lit " + lit_detail + "; during the loss " + detail);
}

// The input lost again one field after a return. The last job is the one on
// the first new field, which has no F-1 and F-2, so its loss job repeats it.
// Writes to the reserved 0x501 and 0x502 start none.
static void scenario_tally_loss_again(Run& r, bool interlaced) {
    Bench& b = r.b;
    const std::string name = std::string("tally_loss_again_") + (interlaced ? "i60" : "p30");
    b.set_source(interlaced ? format_i() : format_p(), vpu_ref::pattern_moving_box(7));
    r.startup();
    TallyWatch watch{r, b};

    r.cases.begin(name);
    std::string lit_detail, detail;
    const double t_job = tally_lit(r, watch, lit_detail);
    r.wait_source_midfield();
    size_t fields_before = tally_stop_input(r);
    b.run_for(b.field_period_ps() * 1e-6);
    double return_at = b.return_capture_clock();

    // Lost again as the job on the first new field starts
    long fresh = -1;
    r.wait([&] { return (fresh = first_new_job(b, return_at)) >= 0; }, 8 * b.field_period_ps() * 1e-6,
           "the first job after the return");
    if (fresh < 0) {
        r.cases.end();
        return;
    }
    tally_stop_input(r);
    long new_fields = 0;
    for (size_t n = fields_before; n < b.fields.size(); ++n) new_fields += !b.fields[n].field.error;
    const int fresh_mode = b.jobs[size_t(fresh)].mode, fresh_seq = b.jobs[size_t(fresh)].f0_seq;
    r.cases.check(new_fields == 1, std::to_string(new_fields) + " fields captured between the two losses");
    r.cases.check(fresh_mode == (interlaced ? vpu_ref::MODE_INTRA : vpu_ref::MODE_BYPASS),
                  "the job on the first new field is in mode " + std::to_string(fresh_mode));

    // Reserved registers
    size_t jobs_before = b.jobs.size();
    uint32_t counted_before = b.read_ok(reg::CORE_JOBS), last_before = b.read_ok(reg::CORE_LAST_JOB);
    b.write_ok(reg::CORE_TALLY_CONTROL + 1, 0x00100010);
    b.write_ok(reg::CORE_TALLY_CONTROL + 2, 0x00080008);
    b.run_for(3 * t_job * 1e-6);
    uint32_t counted = b.read_ok(reg::CORE_JOBS), last_job = b.read_ok(reg::CORE_LAST_JOB);
    r.cases.check(b.jobs.size() == jobs_before, "a write to 0x501 or 0x502 started " +
                                                   std::to_string(b.jobs.size() - jobs_before) + " jobs");
    r.cases.check(counted == counted_before && last_job == last_before,
                  "JOBS " + std::to_string(counted_before) + " to " + std::to_string(counted) + ", LAST_JOB " +
                      Run::hex(last_before) + " to " + Run::hex(last_job) + " after writes to 0x501 and 0x502");

    // A tally write repeats the job on the first new field
    long shown = watch.change({{reg::CORE_TALLY_CONTROL, TALLY_PREVIEW}}, t_job, detail, false).job;
    b.run_for(3 * t_job * 1e-6);
    r.cases.check(b.jobs.size() == jobs_before + 1, std::to_string(b.jobs.size() - jobs_before) + " jobs for one write");
    if (b.jobs.size() > jobs_before) {
        const Job& loss = b.jobs[jobs_before];
        r.cases.check(loss.loss && loss.mode == fresh_mode && loss.f0_seq == fresh_seq,
                      std::string(loss.loss ? "loss job" : "job") + " in mode " + std::to_string(loss.mode) +
                          " on F0 seq " + std::to_string(loss.f0_seq) + ", the last job's was mode " +
                          std::to_string(fresh_mode) + " on seq " + std::to_string(fresh_seq));
        r.cases.check(shown == long(jobs_before), "the preview border came from job " + std::to_string(shown));
    }
    last_job = b.read_ok(reg::CORE_LAST_JOB);
    r.cases.check(last_job_loss(last_job) && last_job_mode(last_job) == fresh_mode &&
                      last_job_seq(last_job) == (fresh_seq & 0xFFFF),
                  "LAST_JOB " + Run::hex(last_job));

    // Back to normal jobs
    double again_at = b.return_capture_clock();
    r.wait([&] {
        long j = first_new_job(b, again_at);
        return j >= 0 && b.last_job_index >= j + 1;
    }, 12 * b.field_period_ps() * 1e-6, "two jobs after the second return on the output");
    r.cases.check(b.frames_failed == 0, std::to_string(b.frames_failed) + " output frames matched no job");
    r.cases.end("lit " + lit_detail + "; lost again " + std::to_string((b.jobs[size_t(fresh)].time_ps - return_at) * 1e-6).substr(0, 5) +
                " us after the return, " + detail);
}

// Core reset during the loss: the registers return to reset, the held frame
// is stale, and the matte stays until the first frame after the return
static void scenario_tally_loss_core_reset(Run& r, bool interlaced) {
    Bench& b = r.b;
    const std::string name = std::string("tally_loss_core_reset_") + (interlaced ? "i60" : "p30");
    b.set_source(interlaced ? format_i() : format_p(), vpu_ref::pattern_moving_box(8));
    r.startup();
    distinct_matte(b);
    TallyWatch watch{r, b};
    OutputLog log;

    r.cases.begin(name);
    std::string lit_detail;
    const double t_job = tally_lit(r, watch, lit_detail);
    log.attach(b);
    r.wait_source_midfield();
    tally_stop_input(r);
    r.cases.check(status_stale(b, reg::CORE_STATUS) == 0, "core STATUS bit 4 set by the loss alone");

    double reset_at = b.now_ps;
    b.set_soft_reset(4);
    b.run_for(2);
    b.set_soft_reset(0);
    uint32_t control = b.read_ok(reg::CORE_TALLY_CONTROL);
    r.cases.check(control == 0, "TALLY_CONTROL " + Run::hex(control) + " after the core reset");
    b.run_for(b.p.loss_cycles * b.clocks[CORE].period_ps * 1e-6 + 2);
    uint32_t status = b.read_ok(reg::CORE_STATUS);
    r.cases.check((status & 0x11) == 0x11, "core STATUS " + Run::hex(status) + " once the loss is declared again");
    r.wait_frames(2, 100);
    r.cases.check(status_stale(b, reg::OUTPUT_STATUS) == 1, "output STATUS bit 4 clear while the held frame is stale");
    r.cases.check(log.count(2, reset_at) >= 1, "no matte frame after the core reset");

    // A write starts no loss job
    size_t jobs_before = b.jobs.size();
    uint32_t counted_before = b.read_ok(reg::CORE_JOBS);
    b.write_ok(reg::CORE_TALLY_THICKNESS, (1u << 16) | 2u);
    b.write_ok(reg::CORE_TALLY_CONTROL, TALLY_PREVIEW);
    vpu_ref::LayerSettings target = b.core_now.layers;
    b.run_for(3 * t_job * 1e-6);
    uint32_t counted = b.read_ok(reg::CORE_JOBS);
    r.cases.check(b.jobs.size() == jobs_before && counted == counted_before,
                  "a write after the core reset started " + std::to_string(b.jobs.size() - jobs_before) +
                      " jobs, JOBS " + std::to_string(counted_before) + " to " + std::to_string(counted));
    long mattes = log.count(2, reset_at);
    tally_return_ends_matte(r, log, target);
    r.compare_counters(true, false);
    r.cases.check(b.frames_failed == 0, std::to_string(b.frames_failed) + " output frames matched no job");
    r.cases.end("lit " + lit_detail + "; " + std::to_string(mattes) + " matte frames during the loss after the reset");
}

// Core reset held across output frame starts during the loss, twice. The
// output repeats the held frame while the reset is held and until the loss
// is declared again and stale (or, with LOSS_MATTE, the loss level) has
// crossed, and then shows the matte until the first frame after the return.
// The first release puts a frame start one output clock before the earliest
// opening of that window, and the second one output clock after the latest
// opening and the clock that the synchronizer may take.
static void scenario_tally_loss_core_reset_hold(Run& r, bool interlaced, bool matte) {
    Bench& b = r.b;
    const std::string name =
        std::string("tally_loss_core_reset_hold_") + (matte ? "matte_" : "") + (interlaced ? "i60" : "p30");
    b.set_source(interlaced ? format_i() : format_p(), vpu_ref::pattern_moving_box(11));
    r.startup();
    distinct_matte(b);
    TallyWatch watch{r, b};
    OutputLog log;
    if (matte) {
        b.write_ok(reg::OUTPUT_CONTROL, 1);
        b.loss_matte = true;
    }

    r.cases.begin(name);
    std::string lit_detail;
    tally_lit(r, watch, lit_detail);
    log.attach(b);
    r.wait_source_midfield();

    // The 1080p30 case stops the clock with the presence toggle high, whose
    // synchronizer then restarts the loss count once after each release
    const bool toggle = !interlaced;
    r.wait([&] { return b.presence_level == toggle; }, 5, "the presence toggle at " + std::to_string(toggle));
    tally_stop_input(r);
    r.wait_frames(2, 100);
    r.cases.check(probe_has_frame_start(), "the build has no frame start probe to place the release");
    long held = -1;
    for (long j = 0; j < long(b.jobs.size()); ++j)
        if (b.jobs[size_t(j)].end_ps >= 0) held = j;
    const OutputLog::Entry before = log.frames.empty() ? OutputLog::Entry{0, 0, -1} : log.frames.back();
    if (matte) r.cases.check(before.kind == 2, "the output does not show the matte before the reset");
    else r.cases.check(before.kind == 1 && before.job == held, "the output does not repeat the last job's frame before the reset");

    const double t_out = b.frame_period_out_ps, host_clock = b.clocks[HOST].period_ps, clock = b.output_clock();
    const double core_clock = b.clocks[CORE].period_ps;
    std::string detail;
    for (int round = 0; round < 2; ++round) {
        const bool inside = round == 1;

        // Assert on a host edge, and keep the lag from there to the write's landing span
        r.wait([&] { return b.last_host_rise_ps == b.now_ps; }, 1, "a host edge");
        const double call_at = b.now_ps;
        b.set_soft_reset(4);
        const Bench::StaleReset asserted = b.stale_resets.back();
        const double lag_from = asserted.assert_from - call_at, lag_to = asserted.assert_to - call_at;

        // Release on the first host edge, more than a frame period on, that
        // puts a frame start where this round wants it
        double call = -1, start = -1;
        for (double h = call_at + std::ceil(1.2 * t_out / host_clock) * host_clock; call < 0 && h < call_at + 4 * t_out;
             h += host_clock) {
            double early, late;
            b.set_after_release(h + lag_from, h + lag_to, toggle, !matte, early, late);
            double candidate = b.frame_start_from(inside ? late + clock : early - clock + 1);
            if (b.placed(candidate, early, late, inside)) call = h, start = candidate;
        }
        r.cases.check(call > 0, "no host edge puts a frame start against the window");
        if (call < 0) break;
        r.wait([&] { return b.last_host_rise_ps > call - 1; }, 5 * t_out * 1e-6, "the release's host edge");
        b.set_soft_reset(0);
        const Bench::StaleReset released = b.stale_resets.back();
        double early, late;
        b.set_after_release(released.release_from, released.release_to, toggle, !matte, early, late);
        r.cases.check(b.placed(start, early, late, inside), "the release landed elsewhere than its lag predicted");
        const double bound = released.release_to + (b.p.loss_cycles + 6) * core_clock + 2 * clock;
        r.cases.check(late + clock <= bound, "the testbench window opens after the stated bound");
        r.wait_frames(3, 100);

        // Frame by frame from the assertion, and the placed frame start
        long in_hold = 0, in_window = 0, wrong = 0;
        const OutputLog::Entry* first_after = nullptr;
        const OutputLog::Entry* probe = nullptr;
        std::string first_wrong;
        for (const auto& f : log.frames) {
            double s = b.frame_start_of(f.start_ps);
            if (s < asserted.assert_to + clock) continue;
            if (std::fabs(s - start) < 100) probe = &f;
            bool ok;
            if (!b.seen_by(early, s, false)) {
                ok = f.kind == 1 && f.job == held;
                (s < released.release_from ? in_hold : in_window) += 1;
            } else if (!b.seen_by(late, s, true)) {
                ok = (f.kind == 1 && f.job == held) || f.kind == 2;
            } else {
                if (!first_after) first_after = &f;
                ok = f.kind == 2;
            }
            if (!ok && first_wrong.empty())
                first_wrong = "frame start " + std::to_string((s - released.release_to) * 1e-6).substr(0, 6) +
                              " us after the release shows kind " + std::to_string(f.kind) + " job " + std::to_string(f.job);
            wrong += !ok;
        }
        const char* side = inside ? "after" : "before";
        r.cases.check(in_hold >= 1, std::to_string(in_hold) + " frame starts while the reset was held");
        r.cases.check(first_after && first_after->kind == 2, "the first frame after the window is not the plain matte");
        r.cases.check(wrong == 0, std::to_string(wrong) + " frames against the rule, " + first_wrong);
        r.cases.check(probe && probe->kind == (inside ? 2 : 1), std::string("the frame start placed one output clock ") +
                                                                    side + " the window shows " +
                                                                    (probe ? std::to_string(probe->kind) : "nothing"));
        uint32_t status = b.read_ok(reg::CORE_STATUS);
        r.cases.check((status & 0x11) == 0x11, "core STATUS " + Run::hex(status) + " after the window");
        char text[200];
        std::snprintf(text, sizeof text, "%sheld %.2f us, %ld and %ld frame starts in the hold and before the window, "
                      "window from %.3f to %.3f us after the release, frame start %.4f us %s", round ? "; " : "",
                      (released.release_to - asserted.assert_from) * 1e-6, in_hold, in_window,
                      (early - released.release_to) * 1e-6, (late + clock - released.release_to) * 1e-6,
                      (start - (inside ? late : early)) * 1e-6, side);
        detail += text;
    }

    // The matte stays until the first frame after the return
    const double must_from = log.frames.empty() ? 1e300 : b.frame_start_of(log.frames.back().start_ps);
    vpu_ref::LayerSettings target = b.core_now.layers;
    tally_return_ends_matte(r, log, target);
    const OutputLog::Entry* fresh = nullptr;
    for (const auto& f : log.frames)
        if (!fresh && f.kind == 1 && f.job > held) fresh = &f;
    long live = 0, mattes = 0;
    for (const auto& f : log.frames) {
        bool between = b.frame_start_of(f.start_ps) >= must_from && (!fresh || f.start_ps < fresh->start_ps);
        live += between && f.kind != 2;
        mattes += between && f.kind == 2;
    }
    r.cases.check(fresh != nullptr, "no frame of a new job after the return");
    r.cases.check(live == 0, std::to_string(live) + " frames other than the matte between the window and the return");
    r.cases.check(b.frames_failed == 0, std::to_string(b.frames_failed) + " output frames matched no job");
    r.cases.end("lit " + lit_detail + "; " + detail + "; then " + std::to_string(mattes) + " matte frames to the return");
}

// LOSS_MATTE window edges in 1080i60. Each loss puts a frame start one output
// clock on either side of the set of the loss level and one of its clear. A
// short stop before it shifts the presence divider by whole capture clocks,
// so that some toggle's set lands where a frame start is wanted. The short
// stops, and a last one that returns on the last capture edge whose toggle
// still comes in time, must not be declared.
static void scenario_loss_matte_edges(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(7));
    r.startup();
    distinct_matte(b);
    b.write_ok(reg::OUTPUT_CONTROL, 1);
    b.loss_matte = true;
    OutputLog log;
    log.attach(b);
    r.wait_jobs(4, 3000);
    r.wait_frames(2, 100);

    const int lose = b.p.loss_cycles, back = b.p.return_cycles;
    const double cap = b.clocks[CAP].period_ps, core = b.clocks[CORE].period_ps;
    const double clock = b.output_clock(), t_out = b.frame_period_out_ps;
    const bool probes = probe_has_loss_level() && probe_has_loss_events() && probe_has_frame_start();
    auto kind_at = [&](double start) {
        for (const auto& f : log.frames)
            if (std::fabs(b.frame_start_of(f.start_ps) - start) < 100) return f.kind;
        return -1;
    };
    auto after_toggle = [&] {
        double seen = b.presence_toggle_ps;
        r.wait([&] { return b.presence_toggle_ps != seen; }, 2, "a presence toggle");
    };
    // The capture clock back with its first edge on the generator's rise at t
    auto run_to_rise = [&](double t) { b.run_until_ps(t - cap / 2); };
    auto changed_at = [&](double t, bool level) {
        for (const auto& change : b.level_changes)
            if (change.level == level && std::fabs(change.at_ps - t) < 1) return true;
        return false;
    };
    auto live = [](int kind) { return kind == 1 || kind == 3; };

    struct Edges {
        const char* name;
        bool set_seen, clear_seen;
    };
    const Edges rounds[2] = {{"loss_matte_edges_open_outside_close_inside_i60", false, false},
                             {"loss_matte_edges_open_inside_close_outside_i60", true, true}};
    for (const auto& round : rounds) {
        r.cases.begin(round.name);
        r.cases.check(probes, "the build lacks the loss level, LOSS_EVENTS or frame start probe");
        uint32_t events_before = b.read_ok(reg::CORE_LOSS_EVENTS);

        // Short stop from a toggle, about 1 us long
        after_toggle();
        b.stop_clock(CAP);
        double first = b.next_rise(CAP) + std::ceil(1e6 / cap) * cap;
        double back_at = -1, toggle_at = -1, set_at = -1, set_start = -1;
        for (int k = 0; k < 16 && back_at < 0; ++k)
            for (int j = 8; j < 200 && back_at < 0; ++j) {
                double t = first + (k + 15 + 16 * j) * cap;
                double set = b.core_edge_after(t, lose + 3);
                double start = b.frame_start_from(round.set_seen ? set + clock : set - clock + 1);
                if (b.placed(start, set, set, round.set_seen))
                    back_at = first + k * cap, toggle_at = t, set_at = set, set_start = start;
            }
        if (back_at < 0) back_at = first;
        r.cases.check(toggle_at > 0, "no short stop puts a frame start against the set");
        run_to_rise(back_at);
        b.start_clock(CAP);

        // Stopped on the chosen toggle
        r.wait([&] { return b.presence_toggle_ps > toggle_at - 1; }, 60, "the chosen toggle");
        r.cases.check(std::fabs(b.presence_toggle_ps - toggle_at) < 1, "the divider toggled off the predicted edge");
        b.stop_clock(CAP);
        const double stop_at = b.now_ps;
        b.capture_reset_begin();
        b.run_for(4);
        b.clear_history_at(stop_at + 3e6);
        b.loss_active = true;
        r.wait([&] { return kind_at(set_start) >= 0; }, 3 * t_out * 1e-6, "the frame placed at the set");
        const int set_kind = kind_at(set_start);

        // Return on the capture edge that puts a frame start against the clear,
        // the divider's first toggle coming 15 capture clocks after it
        double from = b.next_rise(CAP) + std::ceil(t_out / cap) * cap;
        double clear_at = -1, clear_start = -1;
        back_at = -1;
        for (int k = 0; k < 4000 && back_at < 0; ++k) {
            double clear = b.core_edge_after(from + (k + 15) * cap, back + 3);
            double start = b.frame_start_from(round.clear_seen ? clear + clock : clear - clock + 1);
            if (b.placed(start, clear, clear, round.clear_seen)) back_at = from + k * cap, clear_at = clear, clear_start = start;
        }
        if (back_at < 0) back_at = from;
        r.cases.check(clear_at > 0, "no return puts a frame start against the clear");
        // The return is placed for the clear, so it is not moved out of the
        // undecided span. A field starting there may be taken or not.
        run_to_rise(back_at);
        bool in_span = b.source->to_field_start(b.span_first()) <= b.span_last();
        b.return_capture_clock(b.source->to_field_start(), in_span);
        r.wait([&] { return kind_at(clear_start) >= 0; }, 3 * t_out * 1e-6, "the frame placed at the clear");
        const int clear_kind = kind_at(clear_start);
        r.wait_jobs(b.jobs.size() + 2, 1000);
        r.wait_frames(2, 100);
        uint32_t events_after = b.read_ok(reg::CORE_LOSS_EVENTS);

        // The placed frames, the model's instants against the design's level, the count
        auto spans = b.level_spans();
        bool modelled = !spans.empty() && std::fabs(spans.back().rise_late - set_at) < 1 &&
                        std::fabs(spans.back().fall_early - clear_at) < 1;
        r.cases.check(modelled, "the loss level model moved from the placement");
        r.cases.check(round.set_seen ? set_kind == 2 : live(set_kind),
                      "the frame start " + std::string(round.set_seen ? "after" : "before") + " the set shows kind " +
                          std::to_string(set_kind));
        r.cases.check(round.clear_seen ? live(clear_kind) : clear_kind == 2,
                      "the frame start " + std::string(round.clear_seen ? "after" : "before") + " the clear shows kind " +
                          std::to_string(clear_kind));
        r.cases.check(changed_at(set_at, true) && changed_at(clear_at, false),
                      "the design's loss level did not change on the modelled core clocks");
        r.cases.check(events_after == events_before + 1, "LOSS_EVENTS " + std::to_string(events_before) + " to " +
                                                             std::to_string(events_after) + " for a short stop and a loss");
        r.cases.check(b.frames_failed == 0, std::to_string(b.frames_failed) + " output frames matched no job");
        char text[240];
        std::snprintf(text, sizeof text,
                      "set %.3f us after the stop, frame start %+.4f us from it; clear %.3f us after the return, "
                      "frame start %+.4f us from it", (set_at - stop_at) * 1e-6, (set_start - set_at) * 1e-6,
                      (clear_at - back_at) * 1e-6, (clear_start - clear_at) * 1e-6);
        r.cases.end(text);
    }

    // Returned on the last capture edge whose toggle reaches loss_detect
    // before the quiet count runs out
    r.cases.begin("loss_short_stop_i60");
    r.cases.check(probes, "the build lacks the loss level, LOSS_EVENTS or frame start probe");
    uint32_t events_before = b.read_ok(reg::CORE_LOSS_EVENTS);
    size_t changes_before = b.level_changes.size();
    after_toggle();
    b.stop_clock(CAP);
    const double stop_at = b.now_ps;
    const double limit = b.core_edge_after(stop_at, lose + 2);
    auto in_time = [&](double t_r) { return b.core_edge_after(t_r + 15 * cap, 2) <= limit; };
    double back_at = b.next_rise(CAP);
    for (int k = 0; k < 1000 && in_time(back_at + cap); ++k) back_at += cap;
    run_to_rise(back_at);
    b.start_clock(CAP);
    b.run_for(10);
    uint32_t events_after = b.read_ok(reg::CORE_LOSS_EVENTS);
    const double earliest = stop_at - 15 * cap + (lose + 2) * core;
    r.cases.check(back_at < earliest, "the return is not before the earliest detection");
    r.cases.check(b.level_changes.size() == changes_before, "the loss level moved for a short stop");
    r.cases.check(events_after == events_before,
                  "LOSS_EVENTS " + std::to_string(events_before) + " to " + std::to_string(events_after));
    r.wait_jobs(b.jobs.size() + 2, 1000);
    r.wait_frames(2, 100);
    r.cases.check(b.frames_failed == 0, std::to_string(b.frames_failed) + " output frames matched no job");
    char text[160];
    std::snprintf(text, sizeof text, "stopped %.4f us, %.4f us before the earliest detection", (back_at - stop_at) * 1e-6,
                  (earliest - back_at) * 1e-6);
    r.cases.end(text);
}

// Memory reset in the middle of a loss job: the job is abandoned, no field
// is left for another, and the writes wait for the first job after the return
static void scenario_tally_loss_memory_reset(Run& r, bool interlaced) {
    Bench& b = r.b;
    const std::string name = std::string("tally_loss_memory_reset_") + (interlaced ? "i60" : "p30");
    b.set_source(interlaced ? format_i() : format_p(), vpu_ref::pattern_moving_box(9));
    r.startup();
    distinct_matte(b);
    TallyWatch watch{r, b};
    OutputLog log;

    r.cases.begin(name);
    std::string lit_detail;
    const double t_job = tally_lit(r, watch, lit_detail);
    log.attach(b);
    r.wait_source_midfield();
    tally_stop_input(r);
    uint32_t abandoned_before = b.read_ok(reg::CORE_JOBS_ABANDONED), counted_before = b.read_ok(reg::CORE_JOBS);

    size_t loss = b.jobs.size();
    b.write_ok(reg::CORE_TALLY_CONTROL, TALLY_PREVIEW);
    r.wait_jobs(loss + 1, 3 * t_job * 1e-6);
    b.run_for(3);
    bool running = b.jobs.size() == loss + 1 && b.jobs[loss].loss && !b.jobs[loss].written;
    r.cases.check(running, "no loss job running at the memory reset");

    // The pairs that the lost port leaves black are not underflows
    uint32_t underflows_before = b.read_ok(reg::OUTPUT_UNDERFLOWS);
    double reset_at = b.now_ps;
    b.set_soft_reset(2);
    b.run_for(2);
    b.set_soft_reset(0);
    b.run_for(2 * t_job * 1e-6);
    uint32_t abandoned = b.read_ok(reg::CORE_JOBS_ABANDONED), counted = b.read_ok(reg::CORE_JOBS);
    r.cases.check(abandoned == abandoned_before + 1, "JOBS_ABANDONED " + std::to_string(abandoned_before) + " to " +
                                                         std::to_string(abandoned));
    r.cases.check(counted == counted_before, "JOBS " + std::to_string(counted_before) + " to " + std::to_string(counted));
    r.cases.check(b.jobs.size() > loss && !b.jobs[loss].written, "the loss job wrote its whole frame");
    r.cases.check(status_stale(b, reg::CORE_STATUS) == 1, "core STATUS bit 4 clear after the memory reset");
    r.wait_frames(2, 100);
    r.cases.check(status_stale(b, reg::OUTPUT_STATUS) == 1, "output STATUS bit 4 clear after the memory reset");

    // A later write starts no loss job either
    size_t jobs_before = b.jobs.size();
    b.write_ok(reg::CORE_TALLY_PROGRAM + 1, 0x51F05A);
    vpu_ref::LayerSettings target = b.core_now.layers;
    b.run_for(3 * t_job * 1e-6);
    r.cases.check(b.jobs.size() == jobs_before, "a write after the memory reset started " +
                                                   std::to_string(b.jobs.size() - jobs_before) + " jobs");
    long mattes = log.count(2, reset_at);
    r.cases.check(mattes >= 2, std::to_string(mattes) + " matte frames after the memory reset");
    tally_return_ends_matte(r, log, target);
    uint32_t underflows = b.read_ok(reg::OUTPUT_UNDERFLOWS);
    r.cases.check(underflows == underflows_before, "UNDERFLOWS " + std::to_string(underflows_before) + " to " +
                                                       std::to_string(underflows) + " across the memory reset");
    r.cases.check(b.frames_failed == 0, std::to_string(b.frames_failed) + " output frames matched no job");
    char text[200];
    std::snprintf(text, sizeof text, "lit %s; memory reset %.1f us into the loss job, %ld matte frames during the loss",
                  lit_detail.c_str(), running ? (reset_at - b.jobs[loss].time_ps) * 1e-6 : -1.0, mattes);
    r.cases.end(text);
}

// The frame a job left in its channel B buffer, or empty if it is not whole
static bool buffer_settings(Bench& b, Job& job, vpu_ref::LayerSettings& taken) {
    std::vector<uint64_t> words;
    for (int row = 0; row < b.p.v_active; ++row)
        for (int k = 0; k < b.p.words(); ++k)
            words.push_back(Bench::word10(b.sdb.load(job.buf_base + uint32_t(row) * b.p.line_stride() + k)));
    if (!b.job_matches(job, words, Bench::hash_words(words))) return false;
    taken = job.outcomes[job.matched_outcome].start.layers;
    return true;
}

// Writes while a loss job runs: it keeps its settings, and exactly one more
// loss job follows it with all of them
static void scenario_tally_loss_write_during_job(Run& r, bool interlaced) {
    Bench& b = r.b;
    const std::string name = std::string("tally_loss_write_during_job_") + (interlaced ? "i60" : "p30");
    b.set_source(interlaced ? format_i() : format_p(), vpu_ref::pattern_moving_box(10));
    r.startup();
    TallyWatch watch{r, b};

    r.cases.begin(name);
    std::string lit_detail;
    const double t_job = tally_lit(r, watch, lit_detail);
    r.wait_source_midfield();
    tally_stop_input(r);
    uint32_t counted_before = b.read_ok(reg::CORE_JOBS);

    size_t first = b.jobs.size();
    b.write_ok(reg::CORE_TALLY_CONTROL, TALLY_PREVIEW);
    vpu_ref::LayerSettings preview = b.core_now.layers;
    r.wait_jobs(first + 1, 3 * t_job * 1e-6);
    if (b.jobs.size() <= first) {
        r.cases.end();
        return;
    }
    b.write_ok(reg::CORE_TALLY_PROGRAM + 2, 0x6EC828);
    b.write_ok(reg::CORE_TALLY_CONTROL, TALLY_BOTH);
    vpu_ref::LayerSettings both = b.core_now.layers;
    double answered = b.now_ps;
    r.cases.check(b.jobs.size() == first + 1 && !b.jobs[first].written,
                  "the first loss job had ended when the writes were answered");

    // The running job's frame in channel B keeps preview
    r.wait([&] { return b.jobs[first].written; }, 200, "the first loss job to end");
    vpu_ref::LayerSettings taken;
    bool whole = buffer_settings(b, b.jobs[first], taken);
    r.cases.check(whole, "the first loss job's buffer holds no frame of it");
    r.cases.check(!whole || same_tally(taken, preview), "the first loss job took the writes made while it ran");

    b.run_for(4 * t_job * 1e-6);
    r.cases.check(b.jobs.size() == first + 2, std::to_string(b.jobs.size() - first) + " loss jobs for writes before and during one");
    if (b.jobs.size() > first + 1) {
        Job& next = b.jobs[first + 1];
        r.cases.check(next.loss && next.time_ps >= b.jobs[first].end_ps, "the second job is no loss job after the first");
        whole = buffer_settings(b, next, taken);
        r.cases.check(whole && same_tally(taken, both), "the second loss job lacks the writes made during the first");
        r.wait([&] { return next.shown > 0; }, 4 * b.frame_period_longest_ps() * 1e-6, "the second loss job on the output");
    }
    uint32_t counted = b.read_ok(reg::CORE_JOBS), last_job = b.read_ok(reg::CORE_LAST_JOB);
    r.cases.check(counted == counted_before + 2, "JOBS went from " + std::to_string(counted_before) + " to " +
                                                     std::to_string(counted));
    r.cases.check(last_job_loss(last_job), "LAST_JOB " + Run::hex(last_job) + " has no loss job bit");
    r.cases.check(b.frames_failed == 0, std::to_string(b.frames_failed) + " output frames matched no job");
    char text[160];
    std::snprintf(text, sizeof text, "writes answered %.1f us into a loss job of %.1f us",
                  (answered - b.jobs[first].time_ps) * 1e-6, (b.jobs[first].end_ps - b.jobs[first].time_ps) * 1e-6);
    r.cases.end(text);
}

// LOSS_MATTE set: the loss job's frame waits in the triple buffer behind the
// matte and is the first live frame after the return
static void scenario_tally_loss_matte(Run& r, bool interlaced) {
    Bench& b = r.b;
    const std::string name = std::string("tally_loss_matte_") + (interlaced ? "i60" : "p30");
    b.set_source(interlaced ? format_i() : format_p(), vpu_ref::pattern_moving_box(11));
    r.startup();
    distinct_matte(b);
    TallyWatch watch{r, b};
    OutputLog log;
    b.write_ok(reg::OUTPUT_CONTROL, 1);
    b.loss_matte = true;

    r.cases.begin(name);
    std::string lit_detail;
    const double t_job = tally_lit(r, watch, lit_detail);
    log.attach(b);
    r.wait_source_midfield();
    double stop_at = b.now_ps;
    tally_stop_input(r);
    uint32_t counted_before = b.read_ok(reg::CORE_JOBS);

    size_t loss = b.jobs.size();
    b.write_ok(reg::CORE_TALLY_CONTROL, TALLY_PREVIEW);
    vpu_ref::LayerSettings preview = b.core_now.layers;
    r.wait([&] { return b.jobs.size() > loss && b.jobs[loss].written; }, 3 * t_job * 1e-6, "a loss job to end");
    b.run_for(3 * t_job * 1e-6);
    uint32_t counted = b.read_ok(reg::CORE_JOBS), last_job = b.read_ok(reg::CORE_LAST_JOB);
    r.cases.check(b.jobs.size() == loss + 1 && b.jobs[loss].loss, std::to_string(b.jobs.size() - loss) +
                                                                     " jobs for one write, the first no loss job");
    r.cases.check(counted == counted_before + 1 && last_job_loss(last_job),
                  "JOBS " + std::to_string(counted_before) + " to " + std::to_string(counted) + ", LAST_JOB " + Run::hex(last_job));
    vpu_ref::LayerSettings taken;
    r.cases.check(b.jobs.size() > loss && buffer_settings(b, b.jobs[loss], taken) && same_tally(taken, preview),
                  "the loss job's buffer holds no preview frame");
    r.cases.check(status_stale(b, reg::CORE_STATUS) == 0 && status_stale(b, reg::OUTPUT_STATUS) == 0,
                  "STATUS bit 4 set by LOSS_MATTE alone");
    long mattes = log.count(2, stop_at), live = log.count(1, stop_at + 3e6) + log.count(3, stop_at + 3e6);
    r.cases.check(mattes >= 3 && live == 0, std::to_string(mattes) + " matte and " + std::to_string(live) +
                                                " live frames during the loss");

    // The first live frame after the return is the loss job's
    double return_at = b.return_capture_clock();
    r.wait([&] { return log.count(1, return_at) > 0; }, 4 * b.frame_period_longest_ps() * 1e-6, "a live frame after the return");
    const OutputLog::Entry* after = nullptr;
    for (auto& e : log.frames)
        if (e.start_ps > return_at && e.kind != 2 && !after) after = &e;
    r.cases.check(after && after->kind == 1 && after->job == long(loss),
                  "the first live frame after the return is not the loss job's");
    r.wait([&] {
        long j = first_new_job(b, return_at);
        return j >= 0 && b.last_job_index >= j;
    }, 10 * b.field_period_ps() * 1e-6, "the first frame of a new field on the output");
    r.compare_counters(true, false);
    r.cases.check(b.frames_failed == 0, std::to_string(b.frames_failed) + " output frames matched no job");
    r.cases.end("lit " + lit_detail + "; " + std::to_string(mattes) + " matte frames during the loss");
}

// Core reset in the middle of a job with the border lit. The registers
// return to reset, so the frames after it have no border until it is lit again.
static void scenario_tally_core_reset(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(5));
    r.startup();
    TallyWatch watch{r, b};
    r.wait_jobs(3, 3000);
    watch.start();

    r.cases.begin("tally_core_reset_midjob");
    std::string lit_detail, again_detail;
    watch.change({{reg::CORE_TALLY_THICKNESS, (2u << 16) | 3u}, {reg::CORE_TALLY_CONTROL, TALLY_BOTH}},
                 watch.job_period_ps(), lit_detail);
    const double t_job = watch.job_period_ps();
    r.wait_jobs(b.jobs.size() + 1, 400);
    double job_at = b.jobs.back().time_ps;
    b.run_for(4);
    bool midjob = !b.jobs.back().written;
    double reset_at = b.now_ps;
    b.set_soft_reset(4);
    b.run_for(2);
    b.set_soft_reset(0);
    r.cases.check(midjob, "the job had ended before the reset");

    uint32_t control = b.read_ok(reg::CORE_TALLY_CONTROL);
    r.cases.check(control == 0, "TALLY_CONTROL " + Run::hex(control) + " after the core reset");

    size_t after = b.jobs.size();
    r.wait([&] { return b.last_job_index >= long(after) + 2; }, 3000, "three jobs after the reset on the output");
    long unlit = 0;
    for (auto& f : watch.frames) unlit += f.job >= long(after) && (f.taken.tally_control & 3) == 0;
    r.cases.check(unlit >= 3, "only " + std::to_string(unlit) + " frames without the border after the reset");

    watch.change({{reg::CORE_TALLY_CONTROL, TALLY_PROGRAM}}, t_job, again_detail);
    r.wait_frames(2, 300);
    watch.stop();
    r.cases.check(b.frames_failed == 0, std::to_string(b.frames_failed) + " output frames matched no job");
    char text[300];
    std::snprintf(text, sizeof text, "reset %.1f us into a job; lit %s; %ld unlit frames after; again %s",
                  (reset_at - job_at) * 1e-6, lit_detail.c_str(), unlit, again_detail.c_str());
    r.cases.end(text);
}

// TRACE UNITS

struct Sample72 {
    uint8_t high = 0;
    uint64_t low = 0;
    bool bit(int n) const { return n >= 64 ? (high >> (n - 64)) & 1 : (low >> n) & 1; }
    uint32_t field(int msb, int lsb) const {
        uint32_t value = 0;
        for (int n = msb; n >= lsb; --n) value = (value << 1) | uint32_t(bit(n));
        return value;
    }
    bool operator==(const Sample72& other) const { return high == other.high && low == other.low; }
};

struct TraceStatus {
    int state, cause, trigger_index, held;
    bool triggered;
    explicit TraceStatus(uint32_t v)
        : state(int(v & 3)), cause(int((v >> 4) & 3)), trigger_index(int((v >> 8) & 0x7FF)), held(int(v >> 20)),
          triggered((v >> 2) & 1) {}
    std::string text() const {
        static const char* states[4] = {"IDLE", "ARMED", "TRIGGERED", "STOPPED"};
        char out[120];
        std::snprintf(out, sizeof out, "%s cause %d triggered %d index %d held %d", states[state], cause, int(triggered),
                      trigger_index, held);
        return out;
    }
};

enum TraceState { T_IDLE = 0, T_ARMED = 1, T_TRIGGERED = 2, T_STOPPED = 3 };

struct Trace {
    Run& r;
    Bench& b;

    static int address(int unit, int offset) { return offset + reg::HOST_TRACE_CONTROL_STRIDE * unit; }

    void settings(int unit, int pre, const Sample72& mask, const Sample72& value) {
        b.write_ok(address(unit, reg::HOST_TRACE_PRETRIGGER), uint32_t(pre));
        b.write_ok(address(unit, reg::HOST_TRACE_MASK0), uint32_t(mask.low));
        b.write_ok(address(unit, reg::HOST_TRACE_MASK0 + 1), uint32_t(mask.low >> 32));
        b.write_ok(address(unit, reg::HOST_TRACE_MASK0 + 2), mask.high);
        b.write_ok(address(unit, reg::HOST_TRACE_VALUE0), uint32_t(value.low));
        b.write_ok(address(unit, reg::HOST_TRACE_VALUE0 + 1), uint32_t(value.low >> 32));
        b.write_ok(address(unit, reg::HOST_TRACE_VALUE0 + 2), value.high);
    }
    void arm(int unit) { b.write_ok(address(unit, reg::HOST_TRACE_CONTROL), 1); }
    void stop(int unit) { b.write_ok(address(unit, reg::HOST_TRACE_CONTROL), 2); }
    TraceStatus status(int unit) { return TraceStatus(b.read_ok(address(unit, reg::HOST_TRACE_STATUS))); }

    bool wait_state(int unit, int state, double timeout_us) {
        double limit = b.now_ps + timeout_us * 1e6;
        while (b.now_ps < limit) {
            if (status(unit).state == state) return true;
            b.run_for(1);
        }
        b.fail("trace unit " + std::to_string(unit) + " never reached state " + std::to_string(state) + ", last " +
               status(unit).text());
        return false;
    }

    static std::vector<uint8_t> read_request(int unit, int start, int count) {
        return {0x05, uint8_t(unit), uint8_t(start >> 8), uint8_t(start), uint8_t((count - 1) >> 8), uint8_t(count - 1)};
    }

    // TRACE_READ reply, samples only with status OK
    int read_reply(int count, std::vector<Sample72>& samples) {
        samples.clear();
        if (!b.wait_bytes(2)) {
            b.fail("no reply to a trace read");
            return NO_REPLY;
        }
        int code = b.usb.take(), status = b.usb.take();
        if (code != 0x85) b.fail("trace read reply opcode " + std::to_string(code));
        if (status != OK) return status;
        if (!b.wait_bytes(size_t(9 * count), 400)) {
            b.fail("trace read reply short");
            return NO_REPLY;
        }
        for (int n = 0; n < count; ++n) {
            Sample72 sample;
            sample.high = b.usb.take();
            for (int i = 0; i < 8; ++i) sample.low = (sample.low << 8) | b.usb.take();
            samples.push_back(sample);
        }
        return status;
    }
    int read(int unit, int start, int count, std::vector<Sample72>& samples) {
        b.usb.clear_received();
        b.usb.send(read_request(unit, start, count));
        return read_reply(count, samples);
    }
    std::vector<Sample72> read_ok(int unit, int start, int count) {
        std::vector<Sample72> samples;
        int status = read(unit, start, count, samples);
        r.cases.check(status == OK, "TRACE_READ of unit " + std::to_string(unit) + " status " + std::to_string(status));
        return samples;
    }

    // Raster position of an output sample, one clock later each sample
    static bool output_steps(const std::vector<Sample72>& samples, const Params& p, size_t from, size_t to) {
        for (size_t n = from + 1; n < to && n < samples.size(); ++n) {
            int line = int(samples[n - 1].field(31, 21)), clock = int(samples[n - 1].field(20, 10));
            int next_clock = clock + 1 == p.h_total / 2 ? 0 : clock + 1;
            int next_line = next_clock ? line : (line == p.v_total ? 1 : line + 1);
            if (int(samples[n].field(31, 21)) != next_line || int(samples[n].field(20, 10)) != next_clock) return false;
        }
        return true;
    }
};

static const char* const trace_units[4] = {"capture", "memory", "core", "output"};

// One bit a unit that pulses once in a while: field start, refresh on
// channel A, job_start, output frame start
static const int trace_pulse_bit[4] = {9, 7, 24, 9};

// A value each unit's probe never shows while the input runs
static void never(int unit, Sample72& mask, Sample72& value) {
    mask = value = Sample72();
    if (unit == 0 || unit == 1) {
        mask.low = 1;                             // bits 3:0 are always 0
        value.low = 1;
    } else if (unit == 2) {
        mask.low = 1u << 3;                       // input lost
        value.low = 1u << 3;
    } else {
        mask.low = uint64_t(0x7FF) << 21;         // raster line 0
    }
}

static void scenario_trace(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(3));
    r.startup();
    Trace trace{r, b};
    r.wait_jobs(3, 3000);

    for (int unit = 0; unit < 4; ++unit) {
        std::string name = trace_units[unit];

        // Trigger on a pulse, record complete
        r.cases.begin("trace_" + name + "_trigger_at_pre");
        int pre = 100 + 600 * unit;
        Sample72 mask, value;
        mask.low = value.low = uint64_t(1) << trace_pulse_bit[unit];
        trace.settings(unit, pre, mask, value);
        trace.arm(unit);
        trace.wait_state(unit, T_STOPPED, 200);
        TraceStatus done = trace.status(unit);
        r.cases.check(done.state == T_STOPPED && done.triggered && done.cause == 0 && done.trigger_index == pre &&
                          done.held == 2048, "status " + done.text());
        auto around = trace.read_ok(unit, pre - 3, 7);
        if (around.size() == 7) {
            r.cases.check(around[3].bit(trace_pulse_bit[unit]), "sample at PRE does not hold the trigger bit");
            r.cases.check(!around[2].bit(trace_pulse_bit[unit]), "sample before PRE holds the one-clock trigger pulse");
            if (unit == 3) r.cases.check(Trace::output_steps(around, b.p, 0, 7), "output samples around PRE not one clock apart");
        }
        r.cases.end(done.text());

        // A zero mask triggers once PRE samples are in
        r.cases.begin("trace_" + name + "_mask_zero");
        trace.settings(unit, 5, Sample72(), Sample72());
        trace.arm(unit);
        trace.wait_state(unit, T_STOPPED, 200);
        done = trace.status(unit);
        r.cases.check(done.state == T_STOPPED && done.triggered && done.trigger_index == 5 && done.held == 2048,
                      "status " + done.text());
        auto head = trace.read_ok(unit, 0, 16);
        auto tail = trace.read_ok(unit, 2040, 8);
        if (unit == 3)
            r.cases.check(Trace::output_steps(head, b.p, 0, 16) && Trace::output_steps(tail, b.p, 0, 8),
                          "output samples not one clock apart");
        r.cases.end(done.text());

        // STOP before any trigger, and a read while armed refused
        r.cases.begin("trace_" + name + "_stop_before_trigger");
        never(unit, mask, value);
        trace.settings(unit, 100, mask, value);
        trace.arm(unit);
        b.run_for(6);
        std::vector<Sample72> refused;
        int status = trace.read(unit, 0, 4, refused);
        r.cases.check(status == NOT_STOPPED && refused.empty(), "TRACE_READ of an armed unit answers " + std::to_string(status));
        TraceStatus armed = trace.status(unit);
        r.cases.check(armed.state == T_ARMED, "unit not armed after the refused read: " + armed.text());
        trace.stop(unit);
        trace.wait_state(unit, T_STOPPED, 20);
        done = trace.status(unit);
        r.cases.check(done.cause == 1 && !done.triggered && done.held > 100 && done.held < 2048, "status " + done.text());
        if (done.held > 8 && done.held < 2048) {
            auto oldest = trace.read_ok(unit, 2048 - done.held, 8);
            auto newest = trace.read_ok(unit, 2040, 8);
            if (unit == 3)
                r.cases.check(Trace::output_steps(oldest, b.p, 0, 8) && Trace::output_steps(newest, b.p, 0, 8),
                              "output samples not one clock apart");
        }
        r.cases.end(done.text());

        // A reset of the probed domain stops the unit. The release is
        // followed at once by a read and an ARM.
        r.cases.begin("trace_" + name + "_domain_reset");
        trace.settings(unit, 100, mask, value);
        trace.arm(unit);
        b.run_for(4);
        uint32_t bit = 1u << unit;
        b.set_soft_reset(bit);
        b.run_for(2);
        TraceStatus reset = trace.status(unit);
        r.cases.check(reset.state == T_STOPPED && reset.cause == 2 && reset.held > 0, "status after the reset " + reset.text());
        auto before = trace.read_ok(unit, 2040, 8);

        if (bit & 1) b.capture_reset_end();
        b.usb.clear_received();
        b.usb.send({0x01, 0x00, 0x01, 0, 0, 0, 0});
        b.usb.send(Trace::read_request(unit, 2040, 8));
        b.usb.send({0x01, 0x01, uint8_t(0x10 * unit), 0, 0, 0, 1});
        int release = b.reply_write(0x81);
        b.soft_reset_released(bit);
        std::vector<Sample72> first;
        int read = trace.read_reply(8, first);
        int arm = b.reply_write(0x81);
        r.cases.check(release == OK && read == OK && arm == OK, "statuses of release, read and ARM " + std::to_string(release) +
                                                                  " " + std::to_string(read) + " " + std::to_string(arm));
        r.cases.check(first == before, "record read right after the release differs from the one read in reset");
        b.run_for(2);
        TraceStatus after = trace.status(unit);
        bool taken = after.state == T_ARMED || after.state == T_TRIGGERED;
        bool dropped = after.state == T_STOPPED && after.cause == reset.cause && after.held == reset.held;
        r.cases.check(taken || dropped, "ARM at the release left " + after.text());
        if (taken) trace.stop(unit);
        r.cases.end("in reset " + reset.text() + ", ARM at the release " + (taken ? "taken" : "dropped"));
        r.wait_jobs(b.jobs.size() + 2, 1000);
    }
}

// R13: the capture unit triggers on a TRS error just before the input is
// pulled, and its record is read through the loss hold and after the return
static void scenario_trace_loss(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(3));
    r.startup();
    Trace trace{r, b};
    r.wait_jobs(3, 3000);
    const auto& fm = b.source->format();

    r.cases.begin("r13_capture_trace_survives_loss");
    const int pre = 2040;
    Sample72 mask, value;
    mask.low = value.low = uint64_t(1) << 13;
    trace.settings(0, pre, mask, value);
    trace.arm(0);
    long error_frame = b.source->frame() + 2;
    b.source->inject({error_frame, fm.field1_first + 2, Fault::trs_protection});
    r.wait([&] { return b.source->frame() == error_frame && b.source->line() == fm.field1_first + 3; },
           6 * b.field_period_ps() * 1e-6, "the TRS error");
    b.run_for(1);
    b.stop_clock(CAP);
    double pulled_at = b.now_ps;
    b.capture_reset_begin();
    b.clear_history_at(b.now_ps + 3e6);
    b.loss_active = true;
    b.run_for(6);
    bool lost = (b.read_ok(reg::CORE_STATUS) & 1) != 0;
    TraceStatus during = trace.status(0);
    auto record = trace.read_ok(0, pre - 2, 5);
    r.cases.check(lost, "no input loss while the capture clock is stopped");
    r.cases.check(during.state == T_STOPPED && during.triggered && during.trigger_index == pre && during.held == 2048,
                  "status in the loss hold " + during.text());
    if (record.size() == 5) {
        r.cases.check(record[2].bit(13), "sample at PRE holds no TRS error");
        r.cases.check(!record[1].bit(13), "sample before PRE holds a TRS error");
    }

    b.return_capture_clock();
    r.wait_jobs(b.jobs.size() + 2, 1000);
    TraceStatus returned = trace.status(0);
    auto again = trace.read_ok(0, pre - 2, 5);
    r.cases.check(returned.state == T_STOPPED && returned.trigger_index == pre, "status after the return " + returned.text());
    r.cases.check(again == record, "record changed through the loss and the return");
    r.cases.end("TRS error at index " + std::to_string(during.trigger_index) + " read " +
                std::to_string(int((b.now_ps - pulled_at) * 1e-6)) + " us after the clock was pulled");

    // The TRS error from before the loss is still counted after the return
    r.cases.begin("capture_errors_kept_through_loss");
    uint32_t trs_kept = b.read_ok(reg::CAPTURE_TRS_ERRORS);
    r.cases.check(b.trs_errors >= 1, "the reference counted no TRS error before the loss");
    r.cases.check(int(trs_kept) == b.trs_errors,
                  "TRS_ERRORS " + std::to_string(trs_kept) + " after the return, counted " + std::to_string(b.trs_errors));
    r.cases.end("TRS_ERRORS " + std::to_string(trs_kept) + " after the return");

    // The clock stops while the unit records after its trigger
    r.cases.begin("trace_capture_clock_stop");
    mask.low = value.low = uint64_t(1) << 9;
    trace.settings(0, 100, mask, value);
    trace.arm(0);
    trace.wait_state(0, T_TRIGGERED, 100);
    b.run_for(3);
    b.stop_clock(CAP);
    b.capture_reset_begin();
    b.clear_history_at(b.now_ps + 3e6);
    b.loss_active = true;
    b.run_for(4);
    TraceStatus cut = trace.status(0);
    r.cases.check(cut.state == T_STOPPED && cut.cause == 3 && cut.triggered && cut.held > 200 && cut.trigger_index < 2047,
                  "status with the clock stopped " + cut.text());
    auto trigger = trace.read_ok(0, std::max(1, cut.trigger_index) - 1, 2);
    if (trigger.size() == 2) r.cases.check(trigger[1].bit(9) && !trigger[0].bit(9), "no field start at the trigger index");
    auto oldest = trace.read_ok(0, 2048 - cut.held, 16);
    b.return_capture_clock();
    r.wait_jobs(b.jobs.size() + 2, 1000);
    TraceStatus back = trace.status(0);
    auto oldest_again = trace.read_ok(0, 2048 - cut.held, 16);
    // Only indices 0 to 2 may take the samples written as the clock returns
    int changed = 0, wrong = 0;
    for (size_t n = 0; n < oldest.size() && n < oldest_again.size(); ++n) {
        bool differs = !(oldest[n] == oldest_again[n]);
        changed += differs;
        wrong += differs && 2048 - cut.held + int(n) > 2;
    }
    r.cases.check(back.state == T_STOPPED && back.trigger_index == cut.trigger_index, "status after the return " + back.text());
    r.cases.check(wrong == 0, std::to_string(wrong) + " samples above index 2 changed after the return");
    r.cases.end(cut.text() + ", " + std::to_string(changed) + " oldest samples rewritten at the return");
}

// TRACE STATUS SEQUENCE

static const char* const trace_state_names[4] = {"IDLE", "ARMED", "TRIGGERED", "STOPPED"};

// The host-side status word of every unit on every host clock, against the
// values and transitions the specification allows
struct StatusMonitor {
    Bench& b;
    bool seen[4] = {};
    uint32_t last[4] = {};
    bool arm_window[4] = {};                      // ARM sent, reply not yet in
    bool drop_allowed[4] = {};                    // the ARM may be dropped
    uint32_t before_arm[4] = {};
    std::string path[4];                          // distinct states since the last mark
    std::deque<std::pair<double, uint32_t>> history[4];
    long samples = 0, errors = 0;

    void fail(int unit, const std::string& what) {
        ++errors;
        b.fail(std::string("trace unit ") + trace_units[unit] + " status: " + what);
    }
    static std::string word(uint32_t v) { return TraceStatus(v).text(); }

    void mark(int unit) { path[unit] = trace_state_names[last[unit] & 3]; }
    void arm_sent(int unit, bool may_drop) {
        before_arm[unit] = last[unit];
        drop_allowed[unit] = may_drop;
        arm_window[unit] = true;
    }

    void sample() {
        for (int unit = 0; unit < 4; ++unit) {
            uint32_t v = probe_trace_status(b.top.get(), unit);
            ++samples;
            history[unit].emplace_back(b.now_ps, v);
            if (history[unit].size() > 4096) history[unit].pop_front();
            TraceStatus s(v);
            uint32_t low = v & 7;
            if (low != 0 && low != 1 && low != 6 && low != 3 && low != 7) fail(unit, "bits 2:0 read " + std::to_string(low));
            if (s.state != T_STOPPED && (v >> 3) != 0) fail(unit, "record fields outside STOPPED: " + word(v));
            if (v & 0x800C8u) fail(unit, "bit 3, 7:6 or 19 set: " + Run::hex(v));
            if (seen[unit] && v != last[unit]) {
                int from = int(last[unit] & 3), to = s.state;
                bool dropped = from == T_ARMED && drop_allowed[unit] && v == before_arm[unit];
                bool ok;
                if (from == to) ok = to != T_STOPPED;
                else if (to == T_ARMED) ok = arm_window[unit];
                else if (to == T_TRIGGERED) ok = from == T_ARMED;
                else if (to == T_STOPPED) ok = from == T_ARMED || (from == T_TRIGGERED && s.triggered);
                else ok = dropped;
                if (!ok)
                    fail(unit, word(last[unit]) + " then " + word(v) + (to == T_ARMED && !arm_window[unit] ? " with no ARM sent" : ""));
                if (from != to) path[unit] += std::string(" ") + trace_state_names[to];
            }
            seen[unit] = true;
            last[unit] = v;
        }
    }

    // A value read over the bus must be one the probe showed between the
    // request and the reply
    bool shown_between(int unit, uint32_t value, double from_ps, double to_ps) const {
        for (auto& h : history[unit])
            if (h.first >= from_ps && h.first <= to_ps && h.second == value) return true;
        return false;
    }
};

static void scenario_trace_status(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(3));
    r.startup();
    Trace trace{r, b};
    StatusMonitor monitor{b};
    r.wait_jobs(3, 3000);

    bool runnable = probe_trace_available() && probe_trace_syncs() > 0;
    if (runnable) {
        b.skew_start();
        b.on_host_edge = [&] { monitor.sample(); };
    }

    long reads = 0, unmatched = 0;
    auto read_status = [&](int unit) {
        double sent = b.now_ps;
        uint32_t v = b.read_ok(Trace::address(unit, reg::HOST_TRACE_STATUS));
        ++reads;
        if (runnable && !monitor.shown_between(unit, v, sent, b.now_ps)) {
            ++unmatched;
            r.cases.check(false, "TRACE_STATUS read " + TraceStatus(v).text() + " never shown by the probe during the read");
        }
        return TraceStatus(v);
    };
    auto arm = [&](int unit) {
        monitor.arm_sent(unit, false);
        trace.arm(unit);
        monitor.arm_window[unit] = false;
    };
    auto wait_for = [&](int unit, int state, double timeout_us) {
        double limit = b.now_ps + timeout_us * 1e6;
        TraceStatus s = read_status(unit);
        while (s.state != state && b.now_ps < limit) {
            b.run_for(0.5);
            s = read_status(unit);
        }
        if (s.state != state)
            r.cases.check(false, std::string("never reached ") + trace_state_names[state] + ", last " + s.text());
        return s;
    };
    auto expect_path = [&](int unit, const std::string& want) {
        r.cases.check(monitor.path[unit] == want, "states " + monitor.path[unit] + ", expected " + want);
    };

    for (int unit = 0; unit < 4; ++unit) {
        std::string name = trace_units[unit];
        r.cases.begin("trace_" + name + "_status_sequence");
        if (!runnable) {
            r.cases.check(false, "this build has no probe of the trace status word or of its synchronizers");
            r.cases.end();
            continue;
        }
        long errors_before = monitor.errors, held_before = b.skew_held, reads_before = reads, unmatched_before = unmatched;
        Sample72 mask, value;

        // Several rounds, so that many transitions meet the skew model
        for (int round = 0; round < 8; ++round) {
            // ARM, trigger on a pulse, record complete
            std::string start = trace_state_names[monitor.last[unit] & 3];
            int pre = 100;
            mask.low = value.low = uint64_t(1) << trace_pulse_bit[unit];
            trace.settings(unit, pre, mask, value);
            monitor.mark(unit);
            arm(unit);
            TraceStatus done = wait_for(unit, T_STOPPED, 200);
            expect_path(unit, start + " ARMED TRIGGERED STOPPED");
            r.cases.check(done.cause == 0 && done.triggered && done.trigger_index == pre && done.held == 2048,
                          "complete record " + done.text());

            // ARM, STOP before any trigger
            never(unit, mask, value);
            trace.settings(unit, pre, mask, value);
            monitor.mark(unit);
            arm(unit);
            b.run_for(4);
            trace.stop(unit);
            done = wait_for(unit, T_STOPPED, 20);
            expect_path(unit, "STOPPED ARMED STOPPED");
            r.cases.check(done.cause == 1 && !done.triggered, "stopped before the trigger " + done.text());

            // ARM, trigger at once, STOP while TRIGGERED
            trace.settings(unit, 0, Sample72(), Sample72());
            monitor.mark(unit);
            arm(unit);
            r.wait([&] { return (monitor.last[unit] & 3) == T_TRIGGERED; }, 20, "TRIGGERED");
            trace.stop(unit);
            done = wait_for(unit, T_STOPPED, 20);
            expect_path(unit, "STOPPED ARMED TRIGGERED STOPPED");
            r.cases.check(done.cause == 1 && done.triggered && done.held < 2048, "stopped after the trigger " + done.text());

            // A second ARM while TRIGGERED starts again and completes
            monitor.mark(unit);
            arm(unit);
            r.wait([&] { return (monitor.last[unit] & 3) == T_TRIGGERED; }, 20, "TRIGGERED");
            arm(unit);
            done = wait_for(unit, T_STOPPED, 200);
            expect_path(unit, "STOPPED ARMED TRIGGERED ARMED TRIGGERED STOPPED");
            r.cases.check(done.cause == 0 && done.triggered && done.trigger_index == 0 && done.held == 2048,
                          "record after the second ARM " + done.text());
        }

        char text[160];
        std::snprintf(text, sizeof text, "%ld status errors, %ld synchronizer bits held back, %ld reads, %ld unmatched",
                      monitor.errors - errors_before, b.skew_held - held_before, reads - reads_before,
                      unmatched - unmatched_before);
        r.cases.check(b.skew_held > held_before, "the skew model held back no synchronizer bit");
        r.cases.end(text);
    }
    b.on_host_edge = nullptr;
    b.sync_skew = false;
}

// TRACE CAPTURE CLOCK STOP SHORTER THAN LOSS DETECTION

// The sample written on capture edge e shows the signals as edge e - 2 took
// them, so the input word that the bench drove after edge e - 3
static const long TRACE_PROBE_LATE = 3;

// Capture samples at indices `first` up, against the words driven to the
// design, with index 2047 written on driven edge `newest`. Returns the
// samples that differ and describes the first of them.
static int capture_samples_differ(const Bench& b, const std::vector<Sample72>& samples, int first, long newest,
                                  std::string& detail) {
    int differ = 0;
    long oldest_kept = b.driven_edges - long(b.driven.size()) + 1;
    for (size_t n = 0; n < samples.size(); ++n) {
        int index = first + int(n);
        long edge = newest - (2047 - index) - TRACE_PROBE_LATE;
        bool kept = edge >= oldest_kept && edge <= b.driven_edges;
        const Sample72& s = samples[n];
        bool same = kept && s.field(71, 52) == b.driven[size_t(edge - oldest_kept)].vin &&
                    s.bit(8) == b.driven[size_t(edge - oldest_kept)].presence && s.field(3, 0) == 0;
        if (same) continue;
        if (!differ++) {
            char text[160];
            if (kept)
                std::snprintf(text, sizeof text, "index %d shows vin_data 0x%05x presence %d, driven 0x%05x presence %d",
                              index, s.field(71, 52), int(s.bit(8)), b.driven[size_t(edge - oldest_kept)].vin,
                              int(b.driven[size_t(edge - oldest_kept)].presence));
            else
                std::snprintf(text, sizeof text, "index %d falls on an edge no longer kept", index);
            detail = text;
        }
    }
    return differ;
}

// Driven edge on which a complete record's newest sample was written, or -1
static long capture_record_edge(const Bench& b, const std::vector<Sample72>& samples) {
    std::string unused;
    long oldest_kept = b.driven_edges - long(b.driven.size()) + 1;
    for (long newest = b.driven_edges; newest - 2047 - TRACE_PROBE_LATE >= oldest_kept; --newest)
        if (samples[2047].field(71, 52) == b.driven[size_t(newest - TRACE_PROBE_LATE - oldest_kept)].vin &&
            capture_samples_differ(b, samples, 0, newest, unused) == 0)
            return newest;
    return -1;
}

// Capture trace records across a capture clock stop that the trace host
// declares (64 host clocks without a heartbeat edge) and that ends before
// the earliest loss detection, (LOSS_CYCLES - 1) T_core - 30 T_cap
static void scenario_trace_short_stop(Run& r, double core_mhz) {
    Bench& b = r.b;
    b.clocks[CORE].period_ps = 1e6 / core_mhz;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(3));
    b.driven_keep = 1 << 19;
    r.startup();
    Trace trace{r, b};
    StatusMonitor monitor{b};
    r.wait_jobs(3, 3000);
    const std::string suffix = core_mhz == CORE_MHZ_DEFAULT ? "" : "_core74";
    const bool runnable = probe_trace_available();
    if (runnable) {
        b.skew_start();
        b.on_host_edge = [&] { monitor.sample(); };
    }

    // Stop length
    // The last heartbeat edge comes at or before t_s and takes up to three
    // host clocks to reach the quiet count, with one more for the phase.
    const double host = b.period(HOST), cap = b.period(CAP), core = b.period(CORE);
    const double declared_by = (64 + 4) * host;
    const double undeclared_below = (b.p.loss_cycles - 1) * core - 30 * cap;
    const double length = 0.5 * (declared_by + undeclared_below) - 0.5 * cap;
    char window[160];
    std::snprintf(window, sizeof window, "stop %.3f us, declared by %.3f us, no loss below %.3f us", length * 1e-6,
                  declared_by * 1e-6, undeclared_below * 1e-6);
    b.note("%s", window);

    struct Stop {
        double stop_ps = -1, return_ps = -1, declared_ps = -1;
        long last_edge = 0;
    };
    auto arm = [&](int pre, const Sample72& mask, const Sample72& value) {
        trace.settings(0, pre, mask, value);
        monitor.arm_sent(0, false);
        trace.arm(0);
        monitor.arm_window[0] = false;
    };
    auto short_stop = [&] {
        Stop s;
        b.stop_clock(CAP);
        s.stop_ps = b.last_capture_edge_ps;
        s.last_edge = b.driven_edges;
        b.run_until([&] {
            if (s.declared_ps < 0 && (monitor.last[0] & 3) == T_STOPPED) s.declared_ps = b.now_ps;
            return b.now_ps >= s.stop_ps + length;
        }, 10);
        b.start_clock(CAP);
        r.wait([&] { return b.input_stops.back().return_ps < 1e299; }, 1, "the first capture edge after the return");
        s.return_ps = b.input_stops.back().return_ps;
        double stopped = s.return_ps - s.stop_ps;
        r.cases.check(s.declared_ps > 0 && s.declared_ps < s.return_ps, "trace host showed no STOPPED during the stop");
        r.cases.check(stopped > declared_by && stopped < undeclared_below,
                      "stop of " + std::to_string(stopped * 1e-6) + " us outside its window");
        return s;
    };
    auto read_status = [&] { return b.read_ok(Trace::address(0, reg::HOST_TRACE_STATUS)); };
    auto read_record = [&](int held) {
        std::vector<Sample72> record;
        for (int start = 2048 - held; start < 2048; start += 256) {
            auto part = trace.read_ok(0, start, std::min(256, 2048 - start));
            record.insert(record.end(), part.begin(), part.end());
        }
        return record;
    };

    // Kept record after the return
    // Indices 0 to 2 may take the samples written before the unit stops.
    auto check_kept = [&](const Stop& s, uint32_t status) {
        TraceStatus kept(status);
        std::vector<uint32_t> statuses{status};
        auto record = read_record(kept.held);
        statuses.push_back(read_status());
        b.run_for(20);
        auto again = read_record(kept.held);
        statuses.push_back(read_status());
        for (uint32_t v : statuses)
            r.cases.check(v == status, "TRACE_STATUS " + TraceStatus(v).text() + " after " + kept.text());
        if (record.size() != size_t(kept.held) || again.size() != size_t(kept.held)) {
            r.cases.check(false, "record read short");
            return std::string("record read short");
        }
        int first = 2048 - kept.held, skip = std::max(0, 3 - first);
        std::vector<Sample72> checked(record.begin() + skip, record.end());
        std::string detail;
        int differ = capture_samples_differ(b, checked, first + skip, s.last_edge, detail);
        r.cases.check(differ == 0, std::to_string(differ) + " samples of indices " + std::to_string(first + skip) +
                                       " to 2047 are not the probe words before the stop, first " + detail);
        int moved = 0;
        for (size_t n = size_t(skip); n < record.size(); ++n) moved += !(record[n] == again[n]);
        r.cases.check(moved == 0, std::to_string(moved) + " samples above index 2 changed between two reads");
        return std::to_string(differ) + " of " + std::to_string(checked.size()) + " samples differ";
    };

    if (!runnable) {
        for (std::string name : {"trace_capture_short_stop", "trace_capture_short_stop_triggered"}) {
            r.cases.begin(name + suffix);
            r.cases.check(false, "this build has no probe of the trace status word");
            r.cases.end();
        }
        return;
    }
    Sample72 mask, value;

    // Never-matching trigger, record full at the stop
    r.cases.begin("trace_capture_short_stop" + suffix);
    r.cases.check(declared_by + 4 * host < undeclared_below, std::string("no room for the stop: ") + window);
    never(0, mask, value);
    arm(100, mask, value);
    b.run_for(3 * 2048 * cap * 1e-6);
    r.wait_source_midfield();
    uint32_t loss_before = b.read_ok(reg::CORE_LOSS_EVENTS);
    Stop stop = short_stop();
    b.run_for(5);
    uint32_t loss_after = b.read_ok(reg::CORE_LOSS_EVENTS);
    uint32_t status = read_status();
    TraceStatus held(status);
    r.cases.check(held.state == T_STOPPED && held.cause == 3 && !held.triggered && held.held == 2048,
                  "status after the return " + held.text());
    r.cases.check(loss_after == loss_before,
                  "LOSS_EVENTS " + std::to_string(loss_before) + " to " + std::to_string(loss_after));
    std::string kept = check_kept(stop, status);

    // A new ARM records normally
    mask = value = Sample72();
    mask.low = value.low = uint64_t(1) << 9;
    monitor.mark(0);
    arm(100, mask, value);
    r.wait([&] { return (monitor.last[0] & 3) == T_STOPPED; }, 200, "a complete record after the new ARM");
    TraceStatus fresh(read_status());
    r.cases.check(monitor.path[0] == "STOPPED ARMED TRIGGERED STOPPED", "states " + monitor.path[0] + " after the new ARM");
    r.cases.check(fresh.cause == 0 && fresh.triggered && fresh.trigger_index == 100 && fresh.held == 2048,
                  "record after the new ARM " + fresh.text());
    auto record = read_record(2048);
    long newest = record.size() == 2048 ? capture_record_edge(b, record) : -1;
    r.cases.check(newest > stop.last_edge + 2048, "record after the new ARM is no run of driven words after the return");
    if (record.size() == 2048) r.cases.check(record[100].bit(9) && !record[99].bit(9), "no field start at index 100");
    char text[300];
    std::snprintf(text, sizeof text, "%s; declared %.3f us into a stop of %.3f us; %s; %s; new ARM %s",
                  window, (stop.declared_ps - stop.stop_ps) * 1e-6, (stop.return_ps - stop.stop_ps) * 1e-6,
                  held.text().c_str(), kept.c_str(), fresh.text().c_str());
    r.cases.end(text);

    // Triggered before the stop, record incomplete
    r.cases.begin("trace_capture_short_stop_triggered" + suffix);
    monitor.mark(0);
    arm(1900, mask, value);
    r.wait([&] { return (monitor.last[0] & 3) == T_TRIGGERED; }, 200, "TRIGGERED");
    b.run_for(1);
    loss_before = b.read_ok(reg::CORE_LOSS_EVENTS);
    stop = short_stop();
    b.run_for(5);
    loss_after = b.read_ok(reg::CORE_LOSS_EVENTS);
    status = read_status();
    held = TraceStatus(status);
    r.cases.check(monitor.path[0] == "STOPPED ARMED TRIGGERED STOPPED", "states " + monitor.path[0]);
    r.cases.check(held.state == T_STOPPED && held.cause == 3 && held.triggered && held.held == 2048 &&
                      held.trigger_index > 3 && held.trigger_index < 2047,
                  "status after the return " + held.text());
    r.cases.check(loss_after == loss_before,
                  "LOSS_EVENTS " + std::to_string(loss_before) + " to " + std::to_string(loss_after));
    kept = check_kept(stop, status);
    if (held.trigger_index > 3 && held.trigger_index < 2048) {
        auto trigger = trace.read_ok(0, held.trigger_index - 1, 2);
        if (trigger.size() == 2) r.cases.check(trigger[1].bit(9) && !trigger[0].bit(9), "no field start at the trigger index");
    }
    std::snprintf(text, sizeof text, "declared %.3f us into a stop of %.3f us; %s; %s",
                  (stop.declared_ps - stop.stop_ps) * 1e-6, (stop.return_ps - stop.stop_ps) * 1e-6,
                  held.text().c_str(), kept.c_str());
    r.cases.end(text);

    b.on_host_edge = nullptr;
    b.sync_skew = false;
}

// TRACE ARM AT A DOMAIN RESET RELEASE

static bool domain_up(Bench& b, int unit) {
    switch (unit) {
    case 0: return probe_cap_rst_n(b.top.get());
    case 1: return probe_mem_rst_n(b.top.get());
    case 2: return probe_core_rst_n(b.top.get());
    default: return probe_out_rst_n(b.top.get());
    }
}

static std::vector<uint8_t> arm_packet(int unit) { return {0x01, 0x01, uint8_t(0x10 * unit), 0, 0, 0, 1}; }

static void scenario_trace_reset_arm(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(3));
    r.startup();
    Trace trace{r, b};
    StatusMonitor monitor{b};
    r.wait_jobs(3, 3000);

    bool runnable = probe_trace_available() && probe_has_cap_rst_n() && probe_has_mem_rst_n() && probe_has_soft_reset();
    long host_edges = 0, rise_edge = -1, armed_edge = -1;
    int watched = -1;
    if (runnable) {
        b.on_host_edge = [&] {
            ++host_edges;
            monitor.sample();
            if (watched < 0) return;
            if (rise_edge < 0 && domain_up(b, watched)) rise_edge = host_edges;
            if (armed_edge < 0 && (monitor.last[watched] & 7) == 1) armed_edge = host_edges;
        };
    }
    auto watch = [&](int unit) {
        watched = unit;
        rise_edge = armed_edge = -1;
    };

    // A complete record on PRE 5, which a dropped ARM must leave as it is
    auto complete = [&](int unit) {
        trace.settings(unit, 5, Sample72(), Sample72());
        monitor.arm_sent(unit, false);
        trace.arm(unit);
        monitor.arm_window[unit] = false;
        trace.wait_state(unit, T_STOPPED, 200);
        return trace.read_ok(unit, 2040, 8);
    };

    // Dropped: the old value and record again. Taken: a new complete record.
    auto outcome = [&](int unit, uint32_t old_value, const std::vector<Sample72>& old_tail, std::string& text) {
        b.run_for(3);
        monitor.arm_window[unit] = false;
        bool dropped = monitor.last[unit] == old_value;
        if (!dropped) trace.wait_state(unit, T_STOPPED, 200);
        TraceStatus s(monitor.last[unit]);
        auto tail = trace.read_ok(unit, 2040, 8);
        bool taken = !dropped && s.state == T_STOPPED && s.cause == 0 && s.triggered && s.trigger_index == 5 &&
                     s.held == 2048 && !(tail == old_tail);
        if (dropped) r.cases.check(tail == old_tail, "record changed by a dropped ARM");
        if (!dropped && !taken) r.cases.check(false, "ARM neither dropped nor taken, status " + s.text());
        text = dropped ? "dropped" : taken ? "taken" : "neither";
        return dropped ? 0 : taken ? 1 : -1;
    };

    for (int unit = 0; unit < 4; ++unit) {
        std::string name = trace_units[unit];
        r.cases.begin("trace_" + name + "_arm_at_reset_release");
        if (!runnable) {
            r.cases.check(false, "this build has no probe of the trace status word or of the domain resets");
            r.cases.end();
            continue;
        }
        uint32_t bit = 1u << unit;
        auto tail = complete(unit);
        uint32_t old_value = monitor.last[unit];

        // An ARM in reset is dropped
        b.set_soft_reset(bit);
        b.run_for(1);
        monitor.mark(unit);
        monitor.arm_sent(unit, true);
        trace.arm(unit);
        std::string in_reset;
        int first = outcome(unit, old_value, tail, in_reset);
        r.cases.check(first == 0, "ARM with the domain in reset " + in_reset);
        r.cases.check(monitor.path[unit] == "STOPPED ARMED STOPPED", "states " + monitor.path[unit] + " for the ARM in reset");

        // The release, and an ARM right behind it: the first write the
        // bridge can take after it
        watch(unit);
        if (bit & 1) b.capture_reset_end();
        monitor.mark(unit);
        monitor.arm_sent(unit, false);
        b.usb.clear_received();
        b.usb.send({0x01, 0x00, 0x01, 0, 0, 0, 0});
        b.usb.send(arm_packet(unit));
        int release = b.reply_write(0x81);
        b.soft_reset_released(bit);
        int arm = b.reply_write(0x81);
        std::string after;
        int second = outcome(unit, old_value, tail, after);
        long edges = rise_edge >= 0 && armed_edge >= 0 ? armed_edge - rise_edge : -99;
        r.cases.check(release == OK && arm == OK, "statuses of release and ARM " + std::to_string(release) + " " + std::to_string(arm));
        r.cases.check(rise_edge >= 0 && armed_edge > rise_edge, "ARM not written after the domain reset ended");
        r.cases.check(second == 1, "ARM written " + std::to_string(edges) + " host clocks after the reset ended " + after);
        r.cases.check(monitor.path[unit] == "STOPPED ARMED TRIGGERED STOPPED", "states " + monitor.path[unit] + " after the release");
        watched = -1;
        r.cases.end("in reset " + in_reset + ", ARM written " + std::to_string(edges) + " host clocks after the release " + after);
        r.wait_jobs(b.jobs.size() + 2, 1000);
    }

    // The capture domain also leaves reset at the end of the loss hold, at a
    // time no host write sets, so an ARM can be placed on any host clock
    // around it. The hold ends a fixed time after the first presence toggle
    // that follows the return, and the ARM lands a fixed number of host
    // clocks after its last byte is let through. Both are measured first.
    r.cases.begin("trace_capture_arm_first_clock_after_loss_hold");
    if (!runnable || !probe_has_presence_toggle()) {
        r.cases.check(false, "this build has no probe of the trace status word, the domain resets or the presence toggle");
        r.cases.end();
        return;
    }
    auto lose = [&] {
        b.stop_clock(CAP);
        b.capture_reset_begin();
        b.clear_history_at(b.now_ps + 3e6);
        b.loss_active = true;
        b.run_for(5);
    };
    // Returns the time of the first presence toggle after the clock returns
    auto regain = [&](const std::function<void(double)>& at_toggle) {
        uint32_t toggle = probe_presence_toggle(b.top.get());
        b.capture_clock_back();
        r.wait([&] { return probe_presence_toggle(b.top.get()) != toggle; }, 5, "the presence toggle");
        double toggled = b.now_ps;
        if (at_toggle) at_toggle(toggled);
        r.wait([&] { return domain_up(b, 0); }, 50, "the end of the loss hold");
        b.loss_active = false;
        return toggled;
    };
    auto tail = complete(0);
    lose();
    double toggled = regain(nullptr);
    double hold_ps = b.now_ps - toggled;

    watch(0);
    trace.settings(0, 5, Sample72(), Sample72());
    b.usb.clear_received();
    b.usb.gate_after(6);
    monitor.arm_sent(0, false);
    b.usb.send(arm_packet(0));
    r.wait([&] { return b.usb.pending() == 1; }, 20, "the held byte");
    long opened = host_edges;
    b.usb.open_gate();
    b.reply_write(0x81);
    r.wait([&] { return armed_edge >= 0; }, 5, "ARMED");
    long gate_edges = armed_edge - opened;
    monitor.arm_window[0] = false;
    trace.wait_state(0, T_STOPPED, 200);
    watched = -1;

    const double host_ps = b.clocks[HOST].period_ps;
    std::map<long, std::string> seen;
    for (int offset = -4; offset <= 6; ++offset) {
        tail = complete(0);
        uint32_t old_value = monitor.last[0];
        lose();
        b.usb.clear_received();
        b.usb.gate_after(6);
        b.usb.send(arm_packet(0));
        r.wait([&] { return b.usb.pending() == 1; }, 20, "the held byte");
        watch(0);
        monitor.mark(0);
        monitor.arm_sent(0, true);
        regain([&](double at) {
            b.run_until_ps(at + hold_ps - double(gate_edges - 1 - offset) * host_ps);
            b.usb.open_gate();
        });
        int status = b.reply_write(0x81);
        std::string text;
        int result = outcome(0, old_value, tail, text);
        long edges = rise_edge >= 0 && armed_edge >= 0 ? armed_edge - rise_edge : -99;
        r.cases.check(status == OK, "ARM status " + std::to_string(status));
        if (edges >= 1)
            r.cases.check(result == 1, "ARM written " + std::to_string(edges) + " host clocks after the hold ended " + text);
        seen[edges] += (seen[edges].empty() ? "" : "/") + text;
        watched = -1;
        r.wait_jobs(b.jobs.size() + 1, 1000);
    }
    std::string summary;
    for (auto& s : seen) summary += (summary.empty() ? "" : ", ") + std::to_string(s.first) + " " + s.second;
    r.cases.check(seen.count(1) != 0, "no ARM was written on the first host clock after the hold ended");
    r.cases.end("host clocks from the release to ARMED: " + summary);
    b.on_host_edge = nullptr;
    b.sync_skew = false;
}

// I2C MASTER

struct I2c {
    Run& r;
    Bench& b;
    enum { START = 1 << 8, WRITE = 1 << 9, READ = 1 << 10, NACK = 1 << 11, STOP = 1 << 12 };

    // One command, then I2C_STATUS once it is no longer busy
    uint32_t command(uint32_t bits, double timeout_us = 400) {
        b.write_ok(reg::CORE_I2C_COMMAND, bits);
        uint32_t status = 0;
        double limit = b.now_ps + timeout_us * 1e6;
        do {
            b.run_for(2);
            status = b.read_ok(reg::CORE_I2C_STATUS);
        } while ((status & 1) && b.now_ps < limit);
        if (status & 1) b.fail("I2C command " + Run::hex(bits) + " still busy after " + std::to_string(int(timeout_us)) + " us");
        return status;
    }

    // Register write and read of the SDI chip, ACK on every byte
    bool write_register(uint8_t chip, uint8_t index, uint8_t data) {
        bool acked = command(START | WRITE | uint32_t(chip << 1)) & 4;
        acked &= (command(WRITE | index) & 4) != 0;
        acked &= (command(WRITE | STOP | data) & 4) != 0;
        return acked;
    }
    bool read_register(uint8_t chip, uint8_t index, uint8_t& data) {
        bool acked = command(START | WRITE | uint32_t(chip << 1)) & 4;
        acked &= (command(WRITE | index) & 4) != 0;
        acked &= (command(START | WRITE | uint32_t(chip << 1) | 1) & 4) != 0;
        command(READ | NACK | STOP);
        data = uint8_t(b.read_ok(reg::CORE_I2C_READ_DATA));
        return acked;
    }

    // Bus figures against the divider and the I2C-bus limits, in ns. The
    // master reads SCL high 7 core clocks after it passes 0.3 VDD. A released
    // line passes 0.3 VDD vil and 0.7 VDD vil + rise after its release, and
    // each time is offset by where its ends cross.
    void check_timing(int divider, bool fast) {
        double t = b.clocks[CORE].period_ps * 1e-3, d = divider * t, seen = 7 * t;
        double rise = b.i2c.rise_ns, vil = b.i2c.vil_delay_ns(), vih = vil + rise;
        struct Expect {
            const char* name;
            double least, most, limit_low, limit_high;
            bool exact_least, exact_most;
        };
        const double low_limit = fast ? 1300 : 4700, high_limit = fast ? 600 : 4000, su_dat = fast ? 100 : 250;
        const double hd_dat_max = fast ? 900 : 3450, hd_sta = fast ? 600 : 4000, su_sta = fast ? 600 : 4700;
        const double su_sto = fast ? 600 : 4000, buf = fast ? 1300 : 4700;
        const std::vector<Expect> expects = {
            {"tLOW", 5 * d + vil, 0, low_limit, 1e300, true, false},
            {"tHIGH", 5 * d + seen - rise, 0, high_limit, 1e300, true, false},
            {"tHD;STA", 5 * d, 5 * d, hd_sta, 1e300, true, true},
            {"tSU;STA", 5 * d + seen - rise, 5 * d + seen - rise, su_sta, 1e300, true, true},
            {"tSU;DAT", 4 * d - rise, 0, su_dat, 1e300, true, false},
            {"tHD;DAT", d, d + vih, 0, hd_dat_max, true, true},
            {"tSU;STO", 5 * d + seen + vil - rise, 5 * d + seen + vil - rise, su_sto, 1e300, true, true},
            {"tBUF", 15 * d - vih, 0, buf, 1e300, false, false},
        };
        for (auto& e : expects) {
            auto it = b.i2c.figures.find(e.name);
            if (it == b.i2c.figures.end() || !it->second.count) {
                r.cases.check(false, std::string("no ") + e.name + " measured");
                continue;
            }
            const BusFigure& f = it->second;
            char text[220];
            std::snprintf(text, sizeof text, "%s %.1f to %.1f ns over %ld, expected from %.1f, limit %s %.0f, rise time %.0f ns",
                          e.name, f.least, f.most, f.count, e.least, e.limit_high < 1e300 ? "at most" : "at least",
                          e.limit_high < 1e300 ? e.limit_high : e.limit_low, b.i2c.rise_ns);
            bool ok = f.least >= e.limit_low && f.most <= e.limit_high && f.least >= e.least - 1.5 * t;
            if (e.exact_least) ok &= f.least <= e.least + 1.5 * t;
            if (e.exact_most) ok &= f.most <= e.most + 1.5 * t && f.most >= e.most - 1.5 * t;
            r.cases.check(ok, text);
            if (b.verbose) b.note("%s", text);
        }
    }
};

static void scenario_i2c(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(3));
    r.startup();
    I2c i2c{r, b};
    r.wait_jobs(2, 3000);
    const uint8_t chip = 0x2D;

    const struct {
        const char* name;
        int divider;
        bool fast;
    } speeds[2] = {{"i2c_write_read_standard", 71, false}, {"i2c_write_read_fast", 19, true}};
    // Largest rise time of each mode, from the I2C-bus specification and user
    // manual, table of characteristics of the SDA and SCL bus lines
    for (auto& speed : speeds) {
        r.cases.begin(speed.name);
        b.i2c.rise_ns = speed.fast ? 300 : 1000;
        b.write_ok(reg::CORE_I2C_DIVIDER, uint32_t(speed.divider));
        b.i2c.clear_figures();
        uint8_t value = speed.fast ? 0xA5 : 0x3C, back = 0;
        bool wrote = i2c.write_register(chip, 0x21, value);
        bool read = i2c.read_register(chip, 0x21, back);
        r.cases.check(wrote && read, "a byte was not acknowledged");
        r.cases.check(b.i2c.registers[0x21] == value, "chip register holds " + Run::hex(b.i2c.registers[0x21]));
        r.cases.check(back == value, "I2C_READ_DATA " + Run::hex(back) + " after reading " + Run::hex(value));
        r.cases.check(!b.top->i2c_scl_oe && !b.top->i2c_sda_oe, "a line still pulled after the STOP");
        i2c.check_timing(speed.divider, speed.fast);
        char text[300];
        std::snprintf(text, sizeof text, "divider %d, rise time %.0f ns, tLOW %.0f ns, tHIGH %.0f ns, tSU;DAT %.0f ns, "
                      "tHD;DAT %.0f ns, tSU;STO %.0f ns, tBUF %.0f ns", speed.divider, b.i2c.rise_ns,
                      b.i2c.figures["tLOW"].least, b.i2c.figures["tHIGH"].least, b.i2c.figures["tSU;DAT"].least,
                      b.i2c.figures["tHD;DAT"].most, b.i2c.figures["tSU;STO"].least, b.i2c.figures["tBUF"].least);
        r.cases.end(text);
    }

    r.cases.begin("i2c_address_nack");
    uint32_t errors_before = b.read_ok(reg::CORE_I2C_ERRORS);
    long nacks_before = b.i2c.address_nacks;
    uint32_t status = i2c.command(I2c::START | I2c::WRITE | I2c::STOP | uint32_t(0x11 << 1));
    uint32_t errors = b.read_ok(reg::CORE_I2C_ERRORS) - errors_before;
    r.cases.check(!(status & 4), "ACK received from an absent chip, status " + Run::hex(status));
    r.cases.check(errors == 1, "I2C_ERRORS rose by " + std::to_string(errors));
    r.cases.check(b.i2c.address_nacks == nacks_before + 1, "target saw no foreign address");
    r.cases.check(!(status & 2) && !b.top->i2c_scl_oe && !b.top->i2c_sda_oe, "bus still held after the STOP");
    r.cases.end("status " + Run::hex(status) + ", I2C_ERRORS +" + std::to_string(errors));

    // Core reset while the chip sends a 0, then a command in the first
    // cycle after the release recovers the bus
    r.cases.begin("i2c_core_reset_midtransfer");
    b.write_ok(reg::CORE_I2C_DIVIDER, 19);
    b.i2c.registers[0x40] = 0x00;
    i2c.command(I2c::START | I2c::WRITE | uint32_t(chip << 1));
    i2c.command(I2c::WRITE | 0x40);
    i2c.command(I2c::START | I2c::WRITE | uint32_t(chip << 1) | 1);
    b.write_ok(reg::CORE_I2C_COMMAND, I2c::READ);
    r.wait([&] { return b.i2c.sda_low() && b.top->i2c_scl_oe; }, 20, "the chip driving a 0");
    b.run_for(0.2);
    b.usb.clear_received();
    b.usb.send({0x01, 0x00, 0x01, 0, 0, 0, 4});
    bool released_at_once = true;
    r.wait([&] { return !probe_core_rst_n(b.top.get()); }, 10, "the core reset");
    released_at_once = !b.top->i2c_scl_oe && !b.top->i2c_sda_oe;
    b.clear_history_at(b.now_ps);
    b.core_registers_reset();
    int reset = b.reply_write(0x81);
    b.soft_reset_bits = 4;
    b.run_for(2);
    bool chip_holds = b.i2c.sda_low();
    bool lines_free = !b.top->i2c_scl_oe && !b.top->i2c_sda_oe;

    b.usb.clear_received();
    b.usb.send({0x01, 0x00, 0x01, 0, 0, 0, 0});
    b.queue_reg_write(reg::CORE_I2C_COMMAND, I2c::START | I2c::WRITE | uint32_t(chip << 1));
    int release = b.reply_write(0x81);
    b.soft_reset_released(4);
    int first = b.queued_reply();
    if (first == TIMEOUT) {
        b.run_for(3);
        first = b.reg_write(reg::CORE_I2C_COMMAND, I2c::START | I2c::WRITE | uint32_t(chip << 1));
    }
    uint32_t after = 0;
    double limit = b.now_ps + 400e6;
    do {
        b.run_for(2);
        after = b.read_ok(reg::CORE_I2C_STATUS);
    } while ((after & 1) && b.now_ps < limit);
    i2c.command(I2c::STOP);
    bool later_ok = i2c.write_register(chip, 0x41, 0x77) && b.i2c.registers[0x41] == 0x77;
    r.cases.check(reset == OK && release == OK && (first == OK || first == TIMEOUT), "statuses " + std::to_string(reset) + " " +
                                                                                      std::to_string(release) + " " + std::to_string(first));
    r.cases.check(released_at_once, "a line still pulled as the core reset landed");
    r.cases.check(lines_free, "a line pulled during the core reset");
    r.cases.check(chip_holds, "the chip did not keep SDA low through the reset");
    r.cases.check(after == 0x46, "I2C_STATUS " + Run::hex(after) + " after the START, expected 0x46 (bus held, ACK, recovered)");
    r.cases.check(later_ok, "register write after the recovery failed");
    r.cases.end("first command after the release status " + std::to_string(first) + ", I2C_STATUS " + Run::hex(after));
}

// Core reset in the SCL high phase of a read bit in which the chip holds a 0,
// at the reset divider, then a START that must recover the bus
static void scenario_i2c_recovery(Run& r, double core_mhz) {
    Bench& b = r.b;
    b.clocks[CORE].period_ps = 1e6 / core_mhz;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(3));
    r.startup();
    I2c i2c{r, b};
    r.wait_jobs(2, 3000);
    const uint8_t chip = 0x2D;

    r.cases.begin(std::string("i2c_core_reset_in_read") + (core_mhz == CORE_MHZ_DEFAULT ? "" : "_core74"));
    b.i2c.rise_ns = 1000;
    uint32_t divider = b.read_ok(reg::CORE_I2C_DIVIDER);
    r.cases.check(divider == 91, "I2C_DIVIDER " + std::to_string(divider) + " at reset");
    b.i2c.registers[b.i2c.pointer] = 0xAA;
    uint32_t status = i2c.command(I2c::START | I2c::WRITE | uint32_t(chip << 1) | 1, 1000);
    r.cases.check((status & 4) != 0, "read address not acknowledged, I2C_STATUS " + Run::hex(status));

    // SCL releases by the master since the READ, and the bus as the core
    // reset lands
    int releases = 0;
    bool scl_pulled = b.top->i2c_scl_oe, reset_seen = false, scl_free_at_reset = false, chip_low_at_reset = false;
    int releases_at_reset = -1;
    b.on_core_edge = [&] {
        if (scl_pulled && !b.top->i2c_scl_oe) ++releases;
        scl_pulled = b.top->i2c_scl_oe;
        if (!reset_seen && !probe_core_rst_n(b.top.get())) {
            reset_seen = true;
            releases_at_reset = releases;
            scl_free_at_reset = !scl_pulled && b.i2c.scl_to_master();
            chip_low_at_reset = b.i2c.sda_low();
        }
    };
    b.write_ok(reg::CORE_I2C_COMMAND, I2c::READ);

    // Second bit, a 0 from the chip. At a 1000 ns rise time SCL passes 0.7 VDD
    // 1.42 us after its release, and the high phase lasts at least 5.2 us, so
    // a reset sent 1.6 us after the release lands inside it.
    double bit_us = (10.0 * 91 + 7) / core_mhz;
    r.wait([&] { return releases == 2; }, 4 * bit_us, "the SCL release of the second bit");
    b.run_for(1.6);
    int reset = b.set_soft_reset(4);
    b.run_for(2);
    bool chip_holds = b.i2c.sda_low();
    int release = b.set_soft_reset(0);
    r.cases.check(reset == OK && release == OK, "SOFT_RESET statuses " + std::to_string(reset) + " " +
                                                    std::to_string(release));
    r.cases.check(reset_seen && releases_at_reset == 2 && scl_free_at_reset && chip_low_at_reset,
                  "the core reset did not land in the SCL high phase of the second bit with the chip holding "
                  "SDA low (releases " + std::to_string(releases_at_reset) + ")");
    r.cases.check(chip_holds, "the chip did not keep SDA low through the reset");
    b.on_core_edge = nullptr;

    // Recovery, then the address
    uint32_t errors_before = b.read_ok(reg::CORE_I2C_ERRORS);
    long starts = b.i2c.starts, stops = b.i2c.stops, acks = b.i2c.address_acks, stops_at_start = -1;
    b.on_core_edge = [&] {
        if (stops_at_start < 0 && b.i2c.starts > starts) stops_at_start = b.i2c.stops;
    };
    b.i2c.clear_figures();
    uint32_t after = i2c.command(I2c::START | I2c::WRITE | uint32_t(chip << 1), 1000);
    b.on_core_edge = nullptr;
    long recovery_stops = b.i2c.stops - stops;
    auto figures = b.i2c.figures;
    uint32_t errors = b.read_ok(reg::CORE_I2C_ERRORS);
    r.cases.check(after == 0x46, "I2C_STATUS " + Run::hex(after) + " after the START, expected 0x46 (bus held, ACK, "
                                 "recovered)");
    r.cases.check(errors == errors_before, "I2C_ERRORS went from " + std::to_string(errors_before) + " to " +
                                               std::to_string(errors));
    r.cases.check(b.i2c.address_acks == acks + 1, "the chip acknowledged " + std::to_string(b.i2c.address_acks - acks) +
                                                      " addresses");
    r.cases.check(b.i2c.starts == starts + 1 && recovery_stops == 1 && stops_at_start == stops + 1,
                  "the chip saw " + std::to_string(recovery_stops) + " STOPs and " +
                      std::to_string(b.i2c.starts - starts) + " STARTs, " +
                      std::to_string(stops_at_start < 0 ? 0 : stops_at_start - stops) + " STOPs before the START");

    // The STOP attempt and the START after it keep the standard-mode limits
    const std::pair<const char*, double> least[] = {
        {"tLOW", 4700}, {"tHIGH", 4000}, {"tSU;STO", 4000}, {"tBUF", 4700}, {"tHD;STA", 4000}};
    for (auto& limit : least) {
        auto it = figures.find(limit.first);
        bool measured = it != figures.end() && it->second.count > 0;
        r.cases.check(measured && it->second.least >= limit.second,
                      std::string(limit.first) + (measured ? " " + std::to_string(int(it->second.least)) + " ns" :
                                                             " not measured") + ", limit " +
                          std::to_string(int(limit.second)) + " ns");
    }

    // The chip answers normally afterwards
    i2c.command(I2c::STOP, 1000);
    bool later_ok = i2c.write_register(chip, 0x41, 0x77) && b.i2c.registers[0x41] == 0x77;
    r.cases.check(later_ok, "register write after the recovery failed");
    uint32_t errors_end = b.read_ok(reg::CORE_I2C_ERRORS);
    r.cases.check(errors_end == errors_before, "I2C_ERRORS " + std::to_string(errors_end) + " after the later write");
    auto shown = [&](const char* name) {
        const BusFigure& figure = figures[name];
        return std::string(name) + " " + (figure.count ? std::to_string(int(figure.least)) + " ns" : "none");
    };
    r.cases.end("core " + std::string(core_mhz == CORE_MHZ_DEFAULT ? "54" : "74.25") + " MHz, I2C_STATUS " +
                Run::hex(after) + " after the START, I2C_ERRORS " + std::to_string(errors) + ", " +
                std::to_string(recovery_stops) + " STOP seen by the chip, " + shown("tSU;STO") + ", " + shown("tBUF"));
}

// PORT A4

// Core and memory resets in the middle of a graphics plane fetch, with an
// access queued behind each release
static void scenario_port_a4(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(4));
    r.startup();
    Layers layers{r, b};
    r.wait_jobs(3, 3000);
    layers.load_palette();
    layers.write_plane(0, layers.plane_words([](int row, int x) { return Layers::plane_index(0, row, x); }));
    layers.set_between_jobs({{reg::CORE_GFX_CONTROL, 1}, {reg::CORE_GFX_ALPHA, 0xE0}});
    r.wait_jobs(b.jobs.size() + 2, 800);
    FrameLanding frames{b};
    frames.start();
    b.on_core_edge = [&] { frames.poll(); };
    const uint32_t plane_from = b.gfx_base(), plane_to = b.gfx_base() + 2 * b.gfx_plane_words();
    auto plane_burst = [&] {
        return b.sda.last_column_cycle() == b.sda.cycle() && !b.sda.last_column_write &&
               b.sda.last_column_address >= plane_from && b.sda.last_column_address < plane_to;
    };

    for (int domain : {3, 2}) {
        uint32_t bit = 1u << (domain - 1);
        r.cases.begin(domain == 3 ? "port_a4_core_reset_midfetch" : "port_a4_memory_reset_midfetch");
        b.usb.clear_received();
        b.usb.gate_after(6);
        b.usb.send({0x01, 0x00, 0x01, 0x00, 0x00, 0x00, uint8_t(bit)});
        r.wait([&] { return b.usb.pending() == 1; }, 20, "the held byte");
        r.wait(plane_burst, 100, "a graphics plane read on channel A");
        double burst_at = b.now_ps;
        b.usb.open_gate();
        bool in_fetch = false;
        double reset_at = 0;
        int status = NO_REPLY;
        if (domain == 3) {
            // The burst goes on after the port has closed under it
            r.wait([&] { return !probe_core_rst_n(b.top.get()); }, 10, "the core reset");
            reset_at = b.now_ps;
            for (int n = 0; n < 40 && !in_fetch; ++n) {
                b.step();
                in_fetch |= plane_burst();
            }
            status = b.reply_write(0x81);
            b.core_registers_reset();
        } else {
            status = b.reply_write(0x81);
            reset_at = b.now_ps;
            b.sda.controller_reset(false);
            b.sdb.controller_reset(false);
            bool write = false;
            in_fetch = b.sda.take_interrupted(&write) && !write;
            b.sdb.take_interrupted(nullptr);
            b.memory_reset_at = b.now_ps;
            b.allow_black_until = 1e300;
        }
        b.soft_reset_bits = bit;
        frames.cuts.push_back(b.now_ps);
        b.clear_history_at(b.now_ps);
        b.run_for(2);

        // Release, then at once the graphics registers (core) or a host
        // read of the plane on channel A (memory)
        b.usb.clear_received();
        b.usb.send({0x01, 0x00, 0x01, 0, 0, 0, 0});
        if (domain == 3) {
            b.queue_reg_write(reg::CORE_GFX_CONTROL, 1);
            b.queue_reg_write(reg::CORE_GFX_ALPHA, 0xE0);
        } else {
            auto target = Bench::target_bytes(0, plane_from);
            b.usb.send({0x04, target[0], target[1], target[2], target[3], 0x00, 0x07});
        }
        int release = b.reply_write(0x81);
        b.soft_reset_released(bit);
        frames.cuts.push_back(b.now_ps);
        std::string detail;
        if (domain == 3) {
            int first = b.queued_reply(), second = b.queued_reply();
            r.cases.check(first == OK || first == TIMEOUT, "GFX_CONTROL write after the release status " + std::to_string(first));
            if (first == TIMEOUT || second == TIMEOUT) {
                b.write_ok(reg::CORE_GFX_CONTROL, 1);
                b.write_ok(reg::CORE_GFX_ALPHA, 0xE0);
            }
            detail = "first access status " + std::to_string(first);
        } else {
            int read = NO_REPLY;
            if (b.wait_bytes(2)) {
                b.usb.take();
                read = b.usb.take();
                if (read == OK && b.wait_bytes(32)) {
                    bool same = true;
                    for (int n = 0; n < 8; ++n) {
                        uint32_t w = 0;
                        for (int i = 0; i < 4; ++i) w = (w << 8) | b.usb.take();
                        same &= w == (*b.core_now.planes[0])[size_t(n)];
                    }
                    r.cases.check(same, "plane words read at the release differ from those written");
                }
            }
            r.cases.check(read == OK || read == PORT_CLOSED, "plane read after the release status " + std::to_string(read));
            detail = "host read of the plane at the release status " + std::to_string(read);
        }
        r.cases.check(status == OK && release == OK, "reset and release statuses " + std::to_string(status) + " " +
                                                          std::to_string(release));
        r.cases.check(in_fetch, "the reset did not land during the plane fetch");

        // Graphics again on the output and in channel B
        size_t from = b.jobs.size();
        long checked_before = frames.checked;
        r.wait_jobs(from + 4, 3000);
        layers.wait_shown_from(from + 1, 2, 1000);
        frames.poll();
        long with_gfx = 0;
        for (size_t j = from; j < b.jobs.size(); ++j)
            with_gfx += b.jobs[j].known && (b.jobs[j].outcomes.back().start.layers.gfx_control & 1) && b.jobs[j].shown;
        r.cases.check(with_gfx >= 2, "only " + std::to_string(with_gfx) + " graphics frames shown after the reset");
        r.cases.check(frames.broken == 0 && frames.checked > checked_before, std::to_string(frames.checked - checked_before) +
                                                                                 " frames checked in channel B, " +
                                                                                 std::to_string(frames.broken) + " wrong");
        char text[200];
        std::snprintf(text, sizeof text, "reset %.0f ns after a plane read began, %s, %ld graphics frames after",
                      (reset_at - burst_at) * 1e-3, detail.c_str(), with_gfx);
        r.cases.end(text);
    }
    b.on_core_edge = nullptr;
}

// USB FLAG TIMING
// The bridge registers TXE# and RXF# and acts on them a clock late. Stall
// periods of 2 to 13 clocks, most of them odd so that they slide against the
// two-clock write, make TXE# rise on the edge of a write and RXF# on the edge
// of a read at many phases of a request and its reply. Every byte must still
// arrive once and in order.
static void scenario_usb_flags(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_ramp());
    r.startup();

    r.cases.begin("usb_flag_phases");
    static const int patterns[][4] = {{3, 1, 3, 1}, {4, 1, 5, 1}, {5, 2, 7, 2}, {7, 3, 4, 1},
                                      {2, 1, 9, 4}, {11, 1, 6, 2}, {13, 6, 11, 5}};
    uint32_t n = 0;
    for (auto& p : patterns) {
        b.usb.stalls(p[0], p[1], p[2], p[3]);
        ++n;
        std::string label = " with stalls " + std::to_string(p[0]) + "/" + std::to_string(p[1]) + " and " +
                            std::to_string(p[2]) + "/" + std::to_string(p[3]);
        uint32_t value = 0x9E3779B9u * n;
        b.write_ok(reg::HOST_SCRATCH, value);
        r.cases.check(b.read_ok(reg::HOST_SCRATCH) == value, "SCRATCH read back" + label);

        std::vector<uint32_t> words, back;
        for (uint32_t k = 0; k < 24; ++k) words.push_back(value ^ (0x01020408u * (k + 1)));
        uint32_t address = 0xF00000 + 32 * n;
        r.cases.check(b.mem_write(0, address, words) == OK, "memory write status" + label);
        r.cases.check(b.mem_read(0, address, 24, back) == OK && back == words, "memory read back" + label);
    }
    b.usb.stalls(0, 0, 0, 0);

    const UsbFifo& u = b.usb;
    r.cases.check(u.refused_writes > 0 && u.refused_first_writes > 0 && u.refused_retries > 0,
                  "TXE# never rose on a write at some phase");
    r.cases.check(u.dropped_reads > 0 && u.dropped_first_reads > 0 && u.reads_after_drop > 0,
                  "RXF# never rose on a read at some phase");
    r.cases.end("writes refused " + std::to_string(u.refused_writes) + " (first " +
                std::to_string(u.refused_first_writes) + ", retries " + std::to_string(u.refused_retries) +
                "), reads dropped " + std::to_string(u.dropped_reads) + " (first " +
                std::to_string(u.dropped_first_reads) + "), reads right after a drop " +
                std::to_string(u.reads_after_drop));
}

// 1080I50 TO 1080P50 SMOKE
// Short 50 Hz pairing for the netlist smoke test and coverage. The standard
// is written before the first field lands, and from output STATUS bit 5 on
// every frame must have 50 Hz lines and match a job.
static void scenario_i50_p50_smoke(Run& r) {
    Bench& b = r.b;
    b.set_source(fifty_hz(format_i()), vpu_ref::pattern_moving_box(3));
    b.frame_period_out_ps = b.frame_period_of(b.p.h_total_50);
    r.startup();

    r.cases.begin("i50_p50_smoke");
    b.write_ok(reg::OUTPUT_STANDARD, 1);
    r.cases.check(b.jobs.empty(), "a job started before the standard was written");
    double standard_at = -1;
    long in_standard = 0, other_length = 0;
    b.decoder->on_frame = [&](const OutputFrame& f) {
        if (standard_at >= 0 && f.start_ps > standard_at) {
            ++in_standard;
            if (f.h_total != b.p.h_total_50) ++other_length;
        }
        b.output_frame(f);
    };
    uint32_t status = 0;
    r.wait([&] {
        status = b.read_ok(reg::OUTPUT_STATUS);
        return ((status >> 5) & 1) != 0;
    }, 3 * b.frame_period_out_ps * 1e-6 + 100, "output STATUS bit 5");
    standard_at = b.now_ps;

    r.wait_jobs(12, 4000);
    r.wait_frames(6, 400);
    uint32_t input_line = b.read_ok(reg::CAPTURE_INPUT_LINE);
    uint32_t under = b.read_ok(reg::OUTPUT_UNDERFLOWS), overflow = b.read_ok(reg::CAPTURE_OVERFLOWS);
    r.cases.check((input_line & 0xFFF) == uint32_t(b.p.h_total_50) && ((input_line >> 16) & 3) == 2,
                  "INPUT_LINE reads " + Run::hex(input_line));
    r.cases.check(in_standard >= 5 && other_length == 0, std::to_string(other_length) + " of " +
                                                             std::to_string(in_standard) +
                                                             " frames after STATUS bit 5 not in 1080p50");
    r.cases.check(b.shown >= 4, "only " + std::to_string(b.shown) + " job frames shown");
    r.cases.check(under == 0 && overflow == 0, "underflows " + std::to_string(under) + ", capture overflows " +
                                                   std::to_string(overflow));
    r.compare_counters(true, true);
    b.decoder->on_frame = [&b](const OutputFrame& f) { b.output_frame(f); };
    r.cases.end("jobs " + std::to_string(b.jobs.size()) + ", shown " + std::to_string(b.shown) + ", " +
                std::to_string(in_standard - other_length) + " frames of " + std::to_string(b.p.h_total_50) +
                "-sample lines");
}

// FULL SIZE

static int full_field_periods = 0;            // +fields=, source field periods; 0 for one second

static int one_second(const Bench& b) {
    return full_field_periods > 0 ? full_field_periods : int(std::lround(1e12 / b.field_period_ps()));
}

// One pairing of input and output standard at full size
struct FullPairing {
    const char* name;
    bool progressive, fifty_in, fifty_out;
};

// Full-size run of one pairing for one second of its input, every layer on.
// The rate counts the job starts after the first, so the start-up latency
// does not dilute it. Channel B's load, the counters and the fields left
// unprocessed are taken from the first job shown to the end of the run.
static void scenario_full(Run& r, const FullPairing& pairing) {
    Bench& b = r.b;
    b.verbose = true;
    b.keep_old_jobs = false;
    vpu_ref::SourceFormat format = pairing.progressive ? vpu_ref::source_1080p() : vpu_ref::source_1080i();
    b.set_source(pairing.fifty_in ? fifty_hz(format) : format, vpu_ref::pattern_moving_box(8));
    const int line_out = pairing.fifty_out ? b.p.h_total_50 : b.p.h_total;
    b.frame_period_out_ps = b.frame_period_of(line_out);
    r.startup();
    r.cases.begin(pairing.name);

    // Output standard and every layer on before the first field lands. The
    // plane goes straight into the SDRAM model, because at USB rates it would
    // take 35 ms.
    if (pairing.fifty_out) b.write_ok(reg::OUTPUT_STANDARD, 1);
    Layers layers{r, b};
    layers.load_palette();
    b.write_ok(reg::CORE_FONT_ADDRESS, 0);
    for (int code = 0; code < 16; ++code)
        for (int row = 0; row < 16; ++row) b.write_ok(reg::CORE_FONT_DATA, Layers::font_row(code, row));
    b.write_ok(reg::CORE_CELL_ADDRESS, 0);
    for (int cell = 0; cell < 160; ++cell) b.write_ok(reg::CORE_CELL_DATA, Layers::cell_word(cell));
    for (int i = 0; i < 16; ++i) b.write_ok(reg::CORE_CHAR_COLOUR + i, Layers::colour(i));
    b.preload_plane(0, layers.plane_words([](int row, int x) { return Layers::plane_index(0, row, x); }));
    for (auto& w : all_layers_on) b.write_ok(w.first, w.second);
    b.write_ok(reg::CORE_CHAR_ORIGIN, (100u << 16) | 200u);
    b.write_ok(reg::CORE_CHAR_SIZE, (4u << 16) | 40u);
    b.write_ok(reg::CORE_TALLY_CONTROL, pairing.progressive ? TALLY_PREVIEW : TALLY_PROGRAM);
    double layers_at = b.now_ps;
    b.note("layers on at %.1f us with the border on %s, first job %s", layers_at * 1e-6,
           pairing.progressive ? "preview" : "program", b.jobs.empty() ? "still to come" : "already started");
    r.cases.check(b.jobs.empty(), "a job started before the layers were on");

    // Every frame from the standard's arrival on has its line length
    double standard_at = pairing.fifty_out ? -1 : 0;
    long standard_frames = 0, other_length = 0;
    b.decoder->on_frame = [&](const OutputFrame& f) {
        if (standard_at >= 0 && f.start_ps > standard_at) {
            ++standard_frames;
            if (f.h_total != line_out && ++other_length <= 5)
                b.fail("output frame " + std::to_string(f.index) + " has " + std::to_string(f.h_total) +
                       "-sample lines");
        }
        b.output_frame(f);
    };
    if (pairing.fifty_out) {
        uint32_t status = 0;
        r.wait([&] {
            status = b.read_ok(reg::OUTPUT_STATUS);
            return ((status >> 5) & 1) != 0;
        }, 3 * b.frame_period_out_ps * 1e-6, "output STATUS bit 5");
        standard_at = b.now_ps;
        b.note("output STATUS %s, 1080p50 in use", Run::hex(status).c_str());
    }

    // Steady state from the first job shown
    r.wait([&] { return b.last_job_index >= 0; }, 8 * b.field_period_ps() * 1e-6, "the first job on the output");
    r.wait_output_line(1);
    double steady_at = b.now_ps;
    size_t steady_job = b.jobs.size();
    long lines_before = b.decoder->lines_checked(), errors_before = b.decoder->errors;
    long b_words_before = b.sdb.writes + b.sdb.read_count, a_words_before = b.sda.writes + b.sda.read_count;
    const int counters[] = {reg::CAPTURE_TRS_ERRORS, reg::CAPTURE_LINE_ERRORS, reg::CAPTURE_FIELD_ERRORS,
                            reg::MEMORY_FW_DROPPED, reg::OUTPUT_FRAMES_DROPPED, reg::OUTPUT_FRAMES_SHOWN,
                            reg::OUTPUT_FRAMES_REPEATED};
    const char* counter_names[] = {"TRS_ERRORS", "LINE_ERRORS", "FIELD_ERRORS", "FW_DROPPED", "FRAMES_DROPPED",
                                   "FRAMES_SHOWN", "FRAMES_REPEATED"};
    uint32_t before[7], after[7];
    for (int n = 0; n < 7; ++n) before[n] = b.read_ok(counters[n]);

    b.run_until_ps(layers_at + one_second(b) * b.field_period_ps());
    r.wait_output_line(1);
    double span_s = (b.now_ps - steady_at) * 1e-12;
    long lines = b.decoder->lines_checked() - lines_before, line_errors = b.decoder->errors - errors_before;
    long expected_lines = std::lround((b.now_ps - steady_at) / (b.frame_period_out_ps / b.p.v_total));
    long b_words = b.sdb.writes + b.sdb.read_count - b_words_before;
    long a_words = b.sda.writes + b.sda.read_count - a_words_before;
    for (int n = 0; n < 7; ++n) after[n] = b.read_ok(counters[n]);
    uint32_t under = b.read_ok(reg::OUTPUT_UNDERFLOWS), overflow = b.read_ok(reg::CAPTURE_OVERFLOWS);
    uint32_t matte = b.read_ok(reg::OUTPUT_MATTE_FRAMES);
    b.decoder->on_frame = [&b](const OutputFrame& f) { b.output_frame(f); };

    double rate = 0;
    if (b.jobs.size() >= 3) {
        double span = (b.jobs.back().time_ps - b.jobs[1].time_ps) * 1e-12;
        rate = double(b.jobs.size() - 2) / span;
    }

    // Fields left unprocessed, from the gaps between the F0 sequence numbers
    // of consecutive jobs (frames for a progressive input)
    long skipped = 0, repeated_f0 = 0, loss_jobs = 0;
    for (size_t j = steady_job; j < b.jobs.size(); ++j) {
        if (b.jobs[j].loss) {
            ++loss_jobs;
            continue;
        }
        int step = (b.jobs[j].f0_seq - b.jobs[j - 1].f0_seq) & 0xFFFF;
        if (step == 0) ++repeated_f0;
        else skipped += step - 1;
    }
    long processed = long(b.jobs.size() - steady_job);
    long spanned = processed + skipped;

    uint32_t shown = after[5] - before[5], repeated = after[6] - before[6], dropped = after[4] - before[4];
    double frame_bytes = double(b.p.h_active) * b.p.v_active * 2;
    double load_b = b_words * 4.0 / span_s * 1e-6, load_a = a_words * 4.0 / span_s * 1e-6;
    double load_frames = (shown + repeated + processed) * frame_bytes / span_s * 1e-6;
    const char* unit = pairing.progressive ? "frames" : "fields";
    b.note("field periods %d, jobs %zu, processed frames per second %.2f", one_second(b), b.jobs.size(), rate);
    b.note("steady state %.3f s from %.3f us: %ld jobs, %s unprocessed %ld of %ld (%.2f a second), F0 repeated %ld, "
           "loss jobs %ld", span_s, steady_at * 1e-6, processed, unit, skipped, spanned, skipped / span_s,
           repeated_f0, loss_jobs);
    b.note("channel B %.1f MB/s from the SDRAM model's READ and WRITE commands (%.1f MB/s from frames shown, "
           "repeated and written), channel A %.1f MB/s", load_b, load_frames, load_a);
    b.note("output frames shown %u, repeated %u, dropped %u (from power-on %u), matte %u, underflows %u, "
           "capture overflows %u", shown, repeated, dropped, after[4], matte, under, overflow);
    b.note("output lines %ld of %ld, line errors %ld, %ld frames in the output standard, %ld of another length",
           lines, expected_lines, line_errors, standard_frames, other_length);
    r.cases.check(rate >= 20.0, "core rate " + std::to_string(rate) + " frames a second");
    r.cases.check(under == 0, "output underflows " + std::to_string(under));
    r.cases.check(overflow == 0, "capture overflows " + std::to_string(overflow));
    for (int n = 0; n < 5; ++n)
        r.cases.check(after[n] == before[n], std::string(counter_names[n]) + " rose by " +
                                                 std::to_string(after[n] - before[n]) + " in steady state");
    r.cases.check(lines == expected_lines && line_errors == 0,
                  "output lines " + std::to_string(lines) + " of " + std::to_string(expected_lines) + ", " +
                      std::to_string(line_errors) + " line errors");
    r.cases.check(standard_frames > 10 && other_length == 0,
                  std::to_string(standard_frames) + " output frames in the standard, " + std::to_string(other_length) +
                      " of them not " + std::to_string(line_out) + " samples a line");
    r.cases.check(repeated_f0 == 0 && loss_jobs == 0, std::to_string(repeated_f0) + " jobs on the last job's F0, " +
                                                          std::to_string(loss_jobs) + " loss jobs");
    r.cases.check(b.frames_checked > 10 && b.frames_failed == 0,
                  std::to_string(b.frames_checked) + " output frames checked, " + std::to_string(b.frames_failed) +
                      " of them matched no job");
    char text[400];
    std::snprintf(text, sizeof text,
                  "core %.2f frames/s over %zu jobs, channel B %.1f MB/s, %s unprocessed %ld of %ld, shown %u, "
                  "repeated %u, dropped %u, underflows %u, overflows %u, lines %ld of %ld",
                  rate, b.jobs.size(), load_b, unit, skipped, spanned, shown, repeated, dropped, under, overflow,
                  lines, expected_lines);
    r.cases.end(text);
}

// FULL-SIZE INPUT LOSS

// The capture clock stops in the middle of a 1080i60 or 1080i50 field and
// returns eight field periods later, also in mid-field. The output must keep every line
// with no underflow, and the case reports the relock in field periods from
// the return to the first complete field in channel A and to the first output
// frame whose job takes that field as F0. The border, lit on program, is
// written to preview 3.5 field periods into the loss, when no field is left
// for a normal job, and a loss job must bring it to the output within
// 2 T_job + T_out of the write. With after_first_line the clock returns
// 8 capture clocks after the SAV of a field 2's first active line instead,
// which loses that field and gives the longest relock of the standard.
static void scenario_full_loss(Run& r, bool fifty, bool after_first_line = false) {
    Bench& b = r.b;
    b.keep_old_jobs = false;
    b.set_source(fifty ? fifty_hz(vpu_ref::source_1080i()) : vpu_ref::source_1080i(), vpu_ref::pattern_moving_box(8));
    r.startup();
    TallyWatch watch{r, b};
    b.write_ok(reg::CORE_TALLY_CONTROL, TALLY_PROGRAM);
    const double field_us = b.field_period_ps() * 1e-6;
    r.wait_jobs(4, 10 * field_us);
    r.wait_shown_after(1, 4 * field_us);

    r.cases.begin(std::string(fifty ? "full_loss_1080i50" : "full_loss_1080i60") +
                  (after_first_line ? "_after_first_line" : ""));
    uint32_t under_before = b.read_ok(reg::OUTPUT_UNDERFLOWS), loss_before = b.read_ok(reg::CORE_LOSS_EVENTS);
    uint32_t jobs_reg_before = b.read_ok(reg::CORE_JOBS);
    long failed_before = b.frames_failed, errors_before = b.decoder->errors;
    long counted_before = b.underflow_words;
    r.wait_output_line(1);
    double lines_from = b.now_ps;
    long lines_before = b.decoder->lines_checked();

    // Output frames from here on, with the job each one showed
    std::vector<std::pair<double, long>> shown_frames;
    b.on_output = [&](const OutputFrame& f, int kind, long job) {
        if (kind == 1 || kind == 3) shown_frames.push_back({f.start_ps, job});
        watch.record(f, kind, job);
    };
    const double t_job = watch.job_period_ps();

    // Stop
    r.wait_source_midfield();
    double stop_at = b.now_ps;
    b.stop_clock(CAP);
    b.capture_reset_begin();
    b.run_for(4);
    b.clear_history_at(stop_at + 3e6);
    b.loss_active = true;
    size_t fields_before = b.fields.size();

    // Border to preview during the loss, once the jobs on fields from before
    // it have ended, so that only a loss job can take the write
    b.run_until_ps(stop_at + 3.5 * b.field_period_ps());
    double preview_at = b.now_ps;
    b.write_ok(reg::CORE_TALLY_CONTROL, TALLY_PREVIEW);
    double preview_landed = b.landed_after(reg::CORE_TALLY_CONTROL, preview_at);
    vpu_ref::LayerSettings preview = b.core_now.layers;

    // Return eight field periods after the stop, with writes to the last
    // word of a field's last line recorded from then on
    b.run_until_ps(stop_at + 8 * b.field_period_ps());
    const uint32_t last_line_word =
        uint32_t(b.source->field_lines() - 1) * b.p.line_stride() + uint32_t(b.p.words() - 1);
    std::vector<std::pair<double, uint32_t>> last_writes;
    b.sda.on_write = [&](uint32_t address, uint32_t) {
        if (address % b.p.slot_words() == last_line_word) last_writes.push_back({b.now_ps, address / b.p.slot_words()});
    };
    // Field 1 begins 562 lines after field 2's first active line
    long field_start = after_first_line ? 562L * b.source->format().h_total - 8 : -1;
    double return_at = b.return_capture_clock(field_start);

    // First complete field in channel A
    const FieldRecord* first = nullptr;
    r.wait([&] {
        for (size_t n = fields_before; n < b.fields.size() && !first; ++n)
            if (!b.fields[n].field.error) first = &b.fields[n];
        return first != nullptr;
    }, 4 * field_us, "a field after the return");
    double landed_at = -1;
    int first_seq = -1;
    if (first) {
        const vpu_ref::Field field = first->field;
        first_seq = field.seq;
        auto whole = [&](uint32_t slot) {
            for (int line = 0; line < field.lines; ++line)
                for (int k = 0; k < b.p.words(); ++k)
                    if (b.sda.load(slot * b.p.slot_words() + uint32_t(line) * b.p.line_stride() + k) != field.at(line, k))
                        return false;
            return true;
        };
        size_t tried = 0;
        r.wait([&] {
            for (; tried < last_writes.size(); ++tried)
                if (whole(last_writes[tried].second)) {
                    landed_at = last_writes[tried].first;
                    return true;
                }
            return false;
        }, 100, "the first field after the return in channel A");
    }
    b.sda.on_write = nullptr;

    // First output frame of a job on that field. Fields that were READY
    // before the loss stay valid, so a job is matched by time and sequence.
    long first_job = -1;
    double shown_at = -1;
    size_t job_scan = 0, frame_scan = 0;
    r.wait([&] {
        for (; job_scan < b.jobs.size() && first_job < 0; ++job_scan) {
            const Job& job = b.jobs[job_scan];
            if (job.time_ps > landed_at && job.f0_seq >= first_seq && job.f0_seq < first_seq + 4)
                first_job = long(job_scan);
        }
        for (; first_job >= 0 && frame_scan < shown_frames.size(); ++frame_scan)
            if (shown_frames[frame_scan].second >= first_job) {
                shown_at = shown_frames[frame_scan].first;
                return true;
            }
        return false;
    }, 6 * field_us, "an output frame made from the first field after the return");
    int job_seq = first_job >= 0 ? b.jobs[size_t(first_job)].f0_seq : -1;

    // Four more output frames, then the counters
    r.wait_frames(4, 6 * field_us);
    r.wait_output_line(1);
    double lines_to = b.now_ps;
    long lines = b.decoder->lines_checked() - lines_before;
    long expected_lines = std::lround((lines_to - lines_from) / (b.frame_period_out_ps / b.p.v_total));
    long dropped_lines = expected_lines - lines;
    long line_errors = b.decoder->errors - errors_before;
    uint32_t under = b.read_ok(reg::OUTPUT_UNDERFLOWS) - under_before;
    uint32_t loss_after = b.read_ok(reg::CORE_LOSS_EVENTS), jobs_reg_after = b.read_ok(reg::CORE_JOBS);
    b.on_output = nullptr;

    // The preview border within 2 T_job + T_out + A of its write
    TallyWatch::Latency preview_latency = watch.measure(preview_landed, preview, t_job);
    const TallyWatch::Shown& preview_shown = preview_latency.shown;
    double tally_latency = preview_latency.latency_ps;
    bool by_loss_job = preview_shown.job >= 0 && b.jobs[size_t(preview_shown.job)].loss;
    b.note("tally preview written %.3f us into the loss by %s job %ld: %s", (preview_at - stop_at) * 1e-6,
           by_loss_job ? "loss" : "normal", preview_shown.job, preview_latency.text.c_str());
    r.cases.check(preview_shown.job < 0 || by_loss_job, "the preview border came from a normal job, not a loss job");

    double to_field = landed_at > 0 ? (landed_at - return_at) / b.field_period_ps() : 99;
    double to_output = shown_at > 0 ? (shown_at - return_at) / b.field_period_ps() : 99;
    b.note("stop %.3f us, return %.3f us, field seq %d in channel A %.3f us, first output frame of job %ld (F0 seq %d) "
           "at %.3f us", stop_at * 1e-6, return_at * 1e-6, first_seq, landed_at * 1e-6, first_job, job_seq,
           shown_at * 1e-6);
    b.note("output lines %ld of %ld, dropped %ld, line errors %ld, UNDERFLOWS +%u, frames matching no job %ld",
           lines, expected_lines, dropped_lines, line_errors, under, b.frames_failed - failed_before);
    r.cases.check(dropped_lines == 0, std::to_string(dropped_lines) + " output lines dropped");
    r.cases.check(line_errors == 0, std::to_string(line_errors) + " TRS, line number or CRC errors on the output");
    r.cases.check(under == 0 && b.underflow_words == counted_before, "UNDERFLOWS rose by " + std::to_string(under));
    r.cases.check(b.frames_failed == failed_before, std::to_string(b.frames_failed - failed_before) +
                                                         " output frames matched no job");
    r.cases.check(loss_after == loss_before + 1, "LOSS_EVENTS " + std::to_string(loss_before) + " to " +
                                                     std::to_string(loss_after));
    r.cases.check(jobs_reg_after > jobs_reg_before, "core JOBS did not advance, core reset?");
    r.cases.check(to_field <= 2.0, "first complete field " + std::to_string(to_field) + " field periods after return");
    if (after_first_line)
        r.cases.check(to_field > 1.9, "first complete field only " + std::to_string(to_field) +
                                          " field periods after a return in a field's first active line");
    r.cases.check(job_seq == first_seq, "first job after the return took F0 seq " + std::to_string(job_seq) +
                                            ", not the first field " + std::to_string(first_seq));
    char text[360];
    std::snprintf(text, sizeof text,
                  "relock %.3f field periods to the first complete field in channel A, %.3f to the first output "
                  "frame from it; %ld lines, 0 dropped is %s, UNDERFLOWS +%u, %ld line errors; tally preview "
                  "shown %.1f ms after its write",
                  to_field, to_output, lines, dropped_lines == 0 ? "met" : "missed", under, line_errors,
                  tally_latency * 1e-9);
    r.cases.end(text);
}

// FULL-SIZE OUTPUT STARVATION

// The memory clock is stopped only while the input is in its vertical
// blanking, so that capture has nothing to write and the output alone
// starves. A mid-frame stop comes at the frame reader's READ of pair 512 of a
// row, and a stop across a frame start at output line 1125, once the last
// word of the frame has been taken. The clock returns a set number of clocks
// after a given pair is due.
struct StarveStall {
    const char* name;
    bool frame_start;
    int rows_after;           // row of the return, after the stalled row or from row 0
    int clocks_after;         // clocks after pair 512 (mid-frame) or pair 0 of that row is due
    bool resync;
    bool hold_jobs;           // channel B left to the frame reader
};

struct StarveFrame {
    double start_ps, done_ps;
    long job;                 // -1 when no job's frame matches with black pairs
    bool exact;
    std::vector<int> first_black;   // first pair sent black for want of its word, -1 in a whole row
    std::vector<char> black_tail;   // every pair from first_black on is black
    long inserted = 0;
};

struct StarveRestart {
    int row = -1, line = -1, clock = -1;
};

static void scenario_full_starve(Run& r, bool frame_start) {
    Bench& b = r.b;
    if (b.p.v_active != 1080 || b.p.h_total != 2200) {
        b.fail("the starvation cases need the full-size build");
        return;
    }
    b.keep_old_jobs = false;

    // Input line 561 opens the 23-line blanking after field 1 and lands on
    // output line 2 (560 - N) + 1 when the source starts N lines into its
    // frame. N = 325 puts it on line 471, and N = 1124 on line 1123, where
    // the blanking after field 2 (22 lines, on line 1124) still holds every
    // stall across a frame start.
    b.set_source(vpu_ref::source_1080i(), vpu_ref::pattern_noise(7));
    const long skip_lines = frame_start ? 1124 : 325;
    for (long n = 0; n < skip_lines * b.source->format().h_total; ++n) b.source->next();

    r.startup();
    const double field_us = b.field_period_ps() * 1e-6;
    r.wait_jobs(4, 10 * field_us);
    r.wait_shown_after(1, 4 * field_us);

    const double clock_ps = 2 * b.clocks[FAST].period_ps;
    const int line_clocks = b.p.h_total / 2, words = b.p.words(), rows = b.p.v_active, stride = b.p.line_stride();
    const double line_ps = line_clocks * clock_ps, frame_us = b.frame_period_longest_ps() * 1e-6;
    const uint32_t buffers_end = uint32_t(3 * b.p.slot_words());
    const uint64_t black = Bench::word10(vpu_ref::BLACK_PAIR);
    const int lead_lines = 1 + (256 + line_clocks - 1) / line_clocks;

    // Output position, from the decoder
    int line_now = 0;
    long line_starts = 0;
    double line_start_ps = 0;
    b.decoder->on_line_start = [&](int line) {
        line_now = line;
        line_start_ps = b.now_ps;
        ++line_starts;
    };
    auto pair_due_ps = [&](int line, int pair) {
        int ahead = (line - line_now + b.p.v_total) % b.p.v_total;
        return line_start_ps + double(ahead) * line_ps + double(pair + 1) * clock_ps;
    };
    auto clock_in_line = [&] { return int((b.now_ps - line_start_ps) / clock_ps) - 1; };

    // Time to the input's next active sample
    auto quiet_ps = [&] {
        const auto& f = b.source->format();
        int half = f.v_active / 2, lead = f.h_total - f.h_active;
        auto active = [&](int line) {
            return (line >= f.field1_first && line < f.field1_first + half) ||
                   (line >= f.field2_first && line < f.field2_first + half);
        };
        int line = b.source->line();
        long position = long(b.source->position()), samples = 0;
        if (active(line)) {
            if (position >= lead) return 0.0;
            samples = lead - position;
        } else {
            samples = f.h_total - position;
            for (line = line % f.v_total + 1; !active(line); line = line % f.v_total + 1) samples += f.h_total;
            samples += lead;
        }
        return double(samples) * b.clocks[CAP].period_ps;
    };

    // Every READ of the frame reader on channel B. A READ that does not
    // follow the one before it, other than the first of a frame, is a restart.
    long read_cycle = -1, previous_read = -1;
    bool watching = false;
    StarveRestart restart;
    auto poll_reads = [&] {
        if (b.sdb.last_column_cycle() != b.sdb.cycle() || b.sdb.cycle() == read_cycle) return;
        read_cycle = b.sdb.cycle();
        if (b.sdb.last_column_write || b.sdb.last_column_address >= buffers_end) return;
        long address = long(b.sdb.last_column_address);
        int column = int(address % stride), row = int(address % b.p.slot_words()) / stride;
        long next = previous_read % stride == words - 1 ? previous_read - (words - 1) + stride : previous_read + 1;
        bool first_of_frame = row == 0 && column == 0;
        if (watching && previous_read >= 0 && address != next && !first_of_frame && restart.row < 0)
            restart = {row, line_now, clock_in_line()};
        previous_read = address;
    };
    auto wait_for = [&](const std::function<bool()>& done, double timeout_us, const std::string& what) {
        return r.wait([&] {
            poll_reads();
            return done();
        }, timeout_us, what);
    };

    // Each output frame row by row against the job it matched
    std::vector<StarveFrame> seen;
    b.on_output = [&](const OutputFrame& f, int kind, long job) {
        StarveFrame frame{f.start_ps, b.now_ps, (kind == 1 || kind == 3) ? job : -1, kind == 1, {}, {}, 0};
        if (frame.job >= 0) {
            const auto& want = b.jobs[size_t(job)].expected;
            frame.first_black.assign(size_t(rows), -1);
            frame.black_tail.assign(size_t(rows), 1);
            for (int row = 0; row < rows; ++row)
                for (int k = 0; k < words; ++k) {
                    size_t n = size_t(row) * words + k;
                    if (f.words[n] != want[n]) {
                        ++frame.inserted;
                        if (frame.first_black[row] < 0) frame.first_black[row] = k;
                    }
                    if (frame.first_black[row] >= 0 && f.words[n] != black) frame.black_tail[row] = 0;
                }
        }
        seen.push_back(std::move(frame));
    };
    auto frame_at = [&](double ps) {
        for (size_t n = 0; n < seen.size(); ++n)
            if (seen[n].start_ps <= ps && ps < seen[n].done_ps) return long(n);
        return -1L;
    };

    r.wait_output_line(1);
    const double lines_from = line_start_ps;
    const long lines_before = b.decoder->lines_checked(), errors_before = b.decoder->errors;
    const long failed_before = b.frames_failed;
    const size_t seen_from = seen.size();
    std::vector<long> stalled_frames;

    const std::vector<StarveStall> plan = frame_start
        ? std::vector<StarveStall>{{"full_starve_frame_start_short", true, 0, 40, false, true},
                                   {"full_starve_frame_start_backlog", true, 0, 300, true, false},
                                   {"full_starve_frame_start_row_1", true, 1, 8, true, false}}
        : std::vector<StarveStall>{{"full_starve_midline_short", false, 0, 40, false, true},
                                   {"full_starve_midline_backlog", false, 0, 400, true, false},
                                   {"full_starve_midframe_lines", false, 3, 0, true, false}};
    for (const auto& stall : plan) {
        r.cases.begin(stall.name);

        // A frame writer burst granted between two reader bursts holds the
        // reader off for up to 274 memory clocks and can push a short backlog
        // past the blanking, so a short stall runs once the last job is written.
        if (stall.hold_jobs) {
            b.write_ok(reg::CORE_CONTROL, 0);
            r.wait([&] { return b.jobs.back().written; }, 3 * frame_us, "the last job's frame in channel B");
        }
        uint32_t under_before = b.read_ok(reg::OUTPUT_UNDERFLOWS);
        long counted_before = b.underflow_words;
        double read_before = b.now_ps;
        b.allow_underflow_until = 1e300;

        // A stop whose whole stall lies in the input's blanking
        double stop_ps = -1, back_ps = -1, quiet_at_stop = 0;
        int stop_line = -1, stalled_row = -1;
        for (int tries = 0; tries < 4 && stop_ps < 0; ++tries) {
            if (stall.frame_start) {
                long mark = line_starts;
                if (!wait_for([&] { return line_starts > mark && line_now == b.p.v_total; }, 2 * frame_us,
                              "output line 1125"))
                    break;
                double back = pair_due_ps(b.p.v_start + stall.rows_after, 0) + stall.clocks_after * clock_ps;
                if (quiet_ps() < back - b.now_ps + 1e6) continue;
                back_ps = back;
                stalled_row = 0;
            } else {
                double need = (2 + stall.rows_after) * line_ps + stall.clocks_after * clock_ps + 1e6;
                if (!wait_for([&] {
                        int row = line_now - b.p.v_start;
                        return row >= 16 && row < rows - 64 && quiet_ps() >= need;
                    }, 2 * frame_us, "the input's vertical blanking in mid-frame"))
                    break;
                long armed_cycle = b.sdb.cycle();
                if (!wait_for([&] {
                        return read_cycle > armed_cycle && read_cycle == b.sdb.cycle() && !b.sdb.last_column_write &&
                               b.sdb.last_column_address == uint32_t(previous_read) && previous_read % stride == 512;
                    }, 2 * line_ps * 1e-6, "a READ of pair 512"))
                    break;
                stalled_row = int(previous_read % b.p.slot_words()) / stride;
                back_ps = pair_due_ps(b.p.v_start + stalled_row + stall.rows_after, 512) + stall.clocks_after * clock_ps;
            }
            b.stop_clock(MEM);
            stop_ps = b.now_ps;
            stop_line = line_now;
            quiet_at_stop = quiet_ps();
        }
        if (stop_ps < 0) {
            r.cases.check(false, "no stop point with the stall inside the input's vertical blanking");
            if (stall.hold_jobs) b.write_ok(reg::CORE_CONTROL, 1);
            r.cases.end();
            continue;
        }
        r.cases.check(quiet_at_stop >= back_ps - stop_ps, "the input leaves its blanking " +
                      std::to_string((back_ps - stop_ps - quiet_at_stop) * 1e-6) + " us before the clock returns");

        // Stall, then watch the READs to the end of the stalled frame
        watching = true;
        restart = StarveRestart();
        wait_for([&] { return b.now_ps >= back_ps; }, (back_ps - b.now_ps) * 1e-6 + 1, "the return time");
        b.start_clock(MEM);
        int back_line = line_now, back_clock = clock_in_line();
        long mark = line_starts;
        wait_for([&] { return line_starts > mark && line_now == 1; }, 2 * frame_us, "the end of the stalled frame");
        watching = false;
        r.wait_frames(1, 2 * frame_us);
        b.allow_underflow_until = b.now_ps;
        uint32_t underflows = b.read_ok(reg::OUTPUT_UNDERFLOWS) - under_before;
        double read_after = b.now_ps;
        if (stall.hold_jobs) b.write_ok(reg::CORE_CONTROL, 1);

        // The stalled frame: whole rows, the row that ran dry, black rows up
        // to the restart row and whole rows from there
        long stalled = frame_at(back_ps);
        if (stalled < 0 || seen[size_t(stalled)].job < 0) {
            r.cases.check(false, "the stalled frame matches no job with its pairs in place or black");
            r.cases.end();
            continue;
        }
        stalled_frames.push_back(stalled);
        const StarveFrame* frame = &seen[size_t(stalled)];
        int dry = 0;
        while (dry < rows && frame->first_black[dry] < 0) ++dry;
        int from = dry < rows ? frame->first_black[dry] : -1;
        int complete = dry + 1;
        while (complete < rows && frame->first_black[complete] >= 0) ++complete;
        int black_rows = 0;
        for (int row = dry + 1; row < complete; ++row) {
            bool all_black = frame->first_black[row] == 0 && frame->black_tail[row];
            black_rows += all_black;
            r.cases.check(all_black, "row " + std::to_string(row) + " between the dry row and the first complete row is not all black");
        }
        for (int row = complete; row < rows; ++row)
            r.cases.check(frame->first_black[row] < 0, "row " + std::to_string(row) + " after the first complete row " +
                                                           std::to_string(complete) + " is not whole");
        r.cases.check(dry < rows, "no pair of the stalled frame was sent black");
        if (dry < rows) r.cases.check(frame->black_tail[dry], "row " + std::to_string(dry) + " has an own pair after a black one");
        if (stall.frame_start)
            r.cases.check(dry == 0 && from == 0, "the first black pair is row " + std::to_string(dry) + " pair " +
                                                     std::to_string(from) + ", not the first pair of the frame");
        else
            r.cases.check(dry == stalled_row && from <= 512, "the first black pair is row " + std::to_string(dry) + " pair " +
                          std::to_string(from) + ", expected row " + std::to_string(stalled_row) + " up to pair 512");

        // The READ of the restart follows the restart clock by at most 161
        // output clocks (Real-time FIFOs), and the pins follow the raster by a
        // few more, so near a line start it may name the line after L.
        const int read_window = 171;
        int restart_line = restart.row >= 0 ? b.p.v_start + restart.row : -1;
        bool near_start = restart.clock < read_window;
        if (stall.resync) {
            r.cases.check(restart.row >= 0, "no restart READ in the stalled frame");
            if (restart.row >= 0) {
                r.cases.check(restart.row == complete, "the reader restarted at row " + std::to_string(restart.row) +
                                                           ", the first complete row is " + std::to_string(complete));
                r.cases.check(restart_line == restart.line + lead_lines ||
                                  (near_start && restart_line == restart.line - 1 + lead_lines),
                              "restart line " + std::to_string(restart_line) + " fetched on line " +
                                  std::to_string(restart.line) + " clock " + std::to_string(restart.clock) +
                                  ", expected L + " + std::to_string(lead_lines));
            }
        } else {
            r.cases.check(restart.row < 0, "a restart READ of row " + std::to_string(restart.row) + " after a short stall");
            r.cases.check(complete == dry + 1, "the row after the dry row " + std::to_string(dry) + " is not whole");
        }

        // UNDERFLOWS counts the black pairs of the frames completed meanwhile
        long inserted = 0;
        for (auto& f : seen)
            if (f.done_ps > read_before && f.done_ps <= read_after) inserted += f.inserted;
        r.cases.check(long(underflows) == inserted, "UNDERFLOWS rose by " + std::to_string(underflows) + ", decoder saw " +
                                                        std::to_string(inserted) + " black pairs");
        r.cases.check(b.underflow_words - counted_before == inserted,
                      "testbench counted " + std::to_string(b.underflow_words - counted_before) + " black pairs");

        char text[400];
        std::snprintf(text, sizeof text,
                      "stop on line %d, %.3f us, back on line %d clock %d after %.2f us; black from row %d pair %d, "
                      "%d black rows, first complete row %d; restart READ row %d on line %d clock %d; UNDERFLOWS +%u",
                      stop_line, stop_ps * 1e-6, back_line, back_clock, (back_ps - stop_ps) * 1e-6, dry, from,
                      black_rows, complete, restart.row, restart.line, restart.clock, underflows);
        b.note("%s: %s", stall.name, text);
        r.cases.end(text);
    }

    // Every other frame whole, every line in place, counters
    r.cases.begin(frame_start ? "full_starve_frame_start_frames" : "full_starve_midframe_frames");
    r.wait_frames(1, 2 * frame_us);
    r.wait_output_line(1);
    long lines = b.decoder->lines_checked() - lines_before;
    long expected_lines = std::lround((line_start_ps - lines_from) / line_ps);
    long whole = 0, other = 0;
    for (size_t n = seen_from; n < seen.size(); ++n) {
        if (std::find(stalled_frames.begin(), stalled_frames.end(), long(n)) != stalled_frames.end()) continue;
        (seen[n].exact && seen[n].inserted == 0 ? whole : other) += 1;
    }
    r.cases.check(stalled_frames.size() == plan.size(), std::to_string(stalled_frames.size()) + " stalled frames found");
    r.cases.check(other == 0, std::to_string(other) + " frames outside the stalls not whole");
    r.cases.check(lines == expected_lines, std::to_string(lines) + " output lines checked of " + std::to_string(expected_lines));
    r.cases.check(b.decoder->errors == errors_before, std::to_string(b.decoder->errors - errors_before) + " output line errors");
    r.cases.check(b.frames_failed == failed_before, std::to_string(b.frames_failed - failed_before) + " frames matched no job");
    b.decoder->on_line_start = nullptr;
    b.on_output = nullptr;
    r.compare_counters(true, true);
    r.cases.end(std::to_string(whole) + " whole frames beside " + std::to_string(stalled_frames.size()) + " stalled, " +
                std::to_string(lines) + " of " + std::to_string(expected_lines) + " lines");
}

// OLD WORDS AT A FRAME START

// The memory clock stops while a frame is fetched and starts again in the
// vertical blanking of the next frame, so words of the old frame are still
// outstanding at the frame start. They must be dropped, never sent as the
// first rows of the new frame. Every row of the noise pattern differs, so an
// old row in a new place matches no job.
static void scenario_old_words(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_noise(7));
    r.startup();
    r.wait_jobs(6, 3000);
    r.wait_shown_after(2, 500);

    r.cases.begin("underflow_old_words_at_frame_start");

    // A frame that comes out all black must not pass for the matte
    b.write_ok(reg::OUTPUT_MATTE, 0x40A060);
    b.matte = 0x40A060;
    r.wait_frames(2, 100);
    uint32_t under_before = b.read_ok(reg::OUTPUT_UNDERFLOWS);
    long counted_before = b.underflow_words, failed_before = b.frames_failed;
    const uint64_t black = Bench::word10(vpu_ref::BLACK_PAIR);
    std::vector<long> black_words;
    b.on_output = [&](const OutputFrame& f, int, long) {
        long count = 0;
        for (uint64_t w : f.words) count += w == black;
        black_words.push_back(count);
    };
    int started_line = 0;
    b.decoder->on_line_start = [&](int line) { started_line = line; };

    const double frame_us = b.frame_period_longest_ps() * 1e-6;
    r.wait([&] { return started_line == 3; }, 2 * frame_us + 10, "output line 3");
    size_t stalled = black_words.size();
    b.allow_underflow_until = 1e300;
    b.stop_clock(MEM);
    started_line = 0;
    r.wait([&] { return started_line == 2; }, 2 * frame_us + 10, "output line 2 of the next frame");
    b.start_clock(MEM);
    b.allow_underflow_until = b.now_ps;

    r.wait_frames(5, 400);
    b.decoder->on_line_start = nullptr;
    b.on_output = nullptr;
    long black_stalled = 0, black_after = 0;
    for (size_t n = stalled; n < black_words.size(); ++n) (n <= stalled + 1 ? black_stalled : black_after) += black_words[n];
    uint32_t under = b.read_ok(reg::OUTPUT_UNDERFLOWS) - under_before;
    r.cases.check(black_words.size() > stalled + 4, "only " + std::to_string(black_words.size() - stalled) +
                                                        " frames decoded from the stall on");
    r.cases.check(black_words.size() > stalled && black_words[stalled] > 0,
                  "the stalled frame had no black word, so no word was outstanding at the next frame start");
    r.cases.check(black_after == 0, std::to_string(black_after) + " black words after the two stalled frames");
    r.cases.check(b.frames_failed == failed_before, std::to_string(b.frames_failed - failed_before) +
                                                         " frames matched no job");
    r.cases.check(long(under) == black_stalled && b.underflow_words - counted_before == black_stalled,
                  "UNDERFLOWS rose by " + std::to_string(under) + ", decoder saw " + std::to_string(black_stalled) +
                      " black words");
    r.compare_counters(true, true);
    r.cases.end("black words " + std::to_string(black_words.size() > stalled ? black_words[stalled] : -1) + " and " +
                std::to_string(black_words.size() > stalled + 1 ? black_words[stalled + 1] : -1) +
                ", UNDERFLOWS +" + std::to_string(under));
}

// OUTPUT STANDARD

static const char* const standard_names[2] = {"1080p60", "1080p50"};

// Decoded frames with their standard, chained behind any other watcher
struct StandardLog {
    struct Entry {
        long index;
        double start_ps;
        int h_total, kind;
        long job;
    };
    std::vector<Entry> frames;
    void attach(Bench& b) {
        auto inner = b.on_output;
        b.on_output = [this, inner](const OutputFrame& f, int kind, long job) {
            if (inner) inner(f, kind, job);
            frames.push_back({f.index, f.start_ps, f.h_total, kind, job});
        };
    }
    const Entry* at(long index) const {
        for (auto& e : frames)
            if (e.index == index) return &e;
        return nullptr;
    }
    const Entry* first_after(double t_ps) const {
        for (auto& e : frames)
            if (e.start_ps > t_ps) return &e;
        return nullptr;
    }
    // Frames from an index on with lines of another length than h_total
    long others_from(long index, int h_total) const {
        long n = 0;
        for (auto& e : frames) n += e.index >= index && e.h_total != h_total;
        return n;
    }
};

static uint32_t status_standard(Bench& b) { return (b.read_ok(reg::OUTPUT_STATUS) >> 5) & 1; }

// Output clocks between the last two raster frame starts
static long last_frame_clocks(Bench& b) {
    if (b.frame_starts.size() < 2) return -1;
    return std::lround((b.frame_starts.back() - b.frame_starts[b.frame_starts.size() - 2]) / b.output_clock());
}

// A write of STANDARD in mid-frame. The frame in progress keeps its
// standard, the next one takes the code, and STATUS bit 5 follows.
static void standard_midframe(Run& r, const StandardLog& log, int code, std::string& detail) {
    Bench& b = r.b;
    const int before = b.standard_register;
    r.wait_output_line(b.p.v_start + b.p.v_active / 2);
    const long frame = b.decoder->frames();
    const double last_start = b.frame_starts.empty() ? -1 : b.frame_starts.back();
    int status = b.reg_write(reg::OUTPUT_STANDARD, uint32_t(code));
    r.cases.check(status == OK, "STANDARD write status " + std::to_string(status));
    uint32_t bit = status_standard(b);
    bool same_frame = b.decoder->frames() == frame && !b.frame_starts.empty() && b.frame_starts.back() == last_start;
    r.cases.check(same_frame, "the write and the STATUS read did not fit in the frame they began in");
    if (same_frame) r.cases.check(int(bit) == before, "STATUS bit 5 changed inside the frame of the write");

    r.wait_frames(3, 4 * b.frame_period_longest_ps() * 1e-6);
    const StandardLog::Entry *written = log.at(frame), *next = log.at(frame + 1);
    r.cases.check(written && written->h_total == b.standard_h_total(before),
                  "the frame of the write is not whole in " + std::string(standard_names[before]));
    r.cases.check(next && next->h_total == b.standard_h_total(code),
                  "the frame after the write is not in " + std::string(standard_names[code]));
    r.cases.check(log.others_from(frame + 1, b.standard_h_total(code)) == 0, "a later frame went back");
    long clocks = last_frame_clocks(b), expected = b.standard_h_total(code) / 2 * b.p.v_total;
    r.cases.check(clocks == expected, "frame of " + std::to_string(clocks) + " output clocks, expected " +
                                          std::to_string(expected));
    r.wait_output_line(b.p.v_start + b.p.v_active / 2);
    uint32_t read = b.read_ok(reg::OUTPUT_STANDARD);
    bit = status_standard(b);
    r.cases.check(read == uint32_t(code), "STANDARD reads " + Run::hex(read));
    r.cases.check(int(bit) == code, "STATUS bit 5 reads " + std::to_string(bit) + " in a frame of " + standard_names[code]);
    detail += (detail.empty() ? "" : "; ") + std::string(standard_names[before]) + " to " + standard_names[code] +
              " written in frame " + std::to_string(frame) + ", frames of " + std::to_string(clocks) + " clocks after";
}

// Codes 2 and 3 are answered OK and change nothing
static void standard_unused_codes(Run& r, const StandardLog& log, std::string& detail) {
    Bench& b = r.b;
    const int kept = b.standard_register;
    for (uint32_t code : {2u, 3u}) {
        r.wait_output_line(b.p.v_start + b.p.v_active / 2);
        const long frame = b.decoder->frames();
        int status = b.reg_write(reg::OUTPUT_STANDARD, code);
        r.cases.check(status == OK, "code " + std::to_string(code) + " answered " + std::to_string(status));
        uint32_t read = b.read_ok(reg::OUTPUT_STANDARD);
        r.cases.check(read == uint32_t(kept), "code " + std::to_string(code) + " written, STANDARD reads " + Run::hex(read));
        r.wait_frames(3, 4 * b.frame_period_longest_ps() * 1e-6);
        r.cases.check(log.others_from(frame, b.standard_h_total(kept)) == 0,
                      "code " + std::to_string(code) + " changed the output from " + standard_names[kept]);
        r.wait_output_line(b.p.v_start + b.p.v_active / 2);
        r.cases.check(int(status_standard(b)) == kept, "code " + std::to_string(code) + " changed STATUS bit 5");
    }
    detail += (detail.empty() ? "" : "; ") + std::string("codes 2 and 3 ignored in ") + standard_names[kept];
}

static void scenario_standard_switch(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(7));
    r.startup();
    r.wait_jobs(6, 3000);
    r.wait_shown_after(2, 400);
    StandardLog log;
    log.attach(b);

    r.cases.begin("standard_midframe_60_to_50");
    std::string detail;
    r.cases.check(int(status_standard(b)) == 0 && b.read_ok(reg::OUTPUT_STANDARD) == 0,
                  "STANDARD or STATUS bit 5 not 1080p60 after power-on");
    standard_midframe(r, log, 1, detail);
    r.wait_shown_after(b.last_job_index, 1000);
    r.cases.check(b.frames_failed == 0, std::to_string(b.frames_failed) + " output frames matched no job");
    r.compare_counters(true, true);
    r.cases.end(detail);

    r.cases.begin("standard_unused_codes");
    detail.clear();
    standard_unused_codes(r, log, detail);
    standard_midframe(r, log, 0, detail);
    standard_unused_codes(r, log, detail);
    r.cases.end(detail);

    r.cases.begin("standard_midframe_50_to_60");
    detail.clear();
    standard_midframe(r, log, 1, detail);
    standard_midframe(r, log, 0, detail);
    r.wait_shown_after(b.last_job_index, 1000);
    r.cases.check(b.frames_failed == 0, std::to_string(b.frames_failed) + " output frames matched no job");
    r.compare_counters(true, true);
    r.cases.end(detail + ", " + std::to_string(b.standard_frames) + " frames checked against the register");
}

// Output released with reads of STATUS and STANDARD queued behind the
// release, so they reach the domain as it leaves reset. A read that still
// meets the reset times out and is sent again.
static void standard_release_output(Run& r, int expected, std::string& detail) {
    Bench& b = r.b;
    b.usb.clear_received();
    b.usb.send({0x01, 0x00, 0x01, 0, 0, 0, 0});
    b.usb.send({0x02, uint8_t(reg::OUTPUT_STATUS >> 8), uint8_t(reg::OUTPUT_STATUS)});
    b.usb.send({0x02, uint8_t(reg::OUTPUT_STANDARD >> 8), uint8_t(reg::OUTPUT_STANDARD)});
    int release = b.reply_write(0x81);
    const double released_at = b.now_ps;
    b.output_in_reset = false;
    b.output_reset_done();
    b.soft_reset_bits = 0;
    uint32_t status = 0, standard = 0;
    int status_read = b.reply_read(status), standard_read = b.reply_read(standard);
    r.cases.check(release == OK, "release write status " + std::to_string(release));
    for (int pass = 0; pass < 2; ++pass) {
        int code = pass ? standard_read : status_read;
        uint32_t value = pass ? standard : (status >> 5) & 1;
        const char* name = pass ? "STANDARD" : "STATUS bit 5";
        if (code == TIMEOUT) {
            value = pass ? b.read_ok(reg::OUTPUT_STANDARD) : status_standard(b);
            detail += std::string(", ") + name + " read timed out at the release";
        } else {
            r.cases.check(code == OK, std::string(name) + " read status " + std::to_string(code));
        }
        r.cases.check(value == uint32_t(expected), std::string(name) + " reads " + std::to_string(value) +
                                                       " after the release, expected " + std::to_string(expected));
    }
    b.note("output released at %.3f us, STATUS %s (%d), STANDARD %s (%d)", released_at * 1e-6, Run::hex(status).c_str(),
           status_read, Run::hex(standard).c_str(), standard_read);
}

// The first frame after the release is in the expected standard, and so is
// every frame after it
static void standard_after_release(Run& r, const StandardLog& log, double released_at, int expected) {
    Bench& b = r.b;
    r.wait([&] { return log.first_after(released_at) != nullptr; }, 4 * b.frame_period_longest_ps() * 1e-6,
           "a frame after the release");
    r.wait_frames(2, 4 * b.frame_period_longest_ps() * 1e-6);
    const StandardLog::Entry* first = log.first_after(released_at);
    r.cases.check(first && first->h_total == b.standard_h_total(expected),
                  "the first frame after the release is not in " + std::string(standard_names[expected]));
    if (first) r.cases.check(log.others_from(first->index, b.standard_h_total(expected)) == 0, "a later frame went back");
}

static void scenario_standard_output_reset(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(9));
    r.startup();
    r.wait_jobs(6, 3000);
    r.wait_shown_after(2, 400);
    StandardLog log;
    log.attach(b);
    std::string detail;

    // Reset while 1080p50 is in use
    r.cases.begin("standard_output_reset_keeps_50");
    standard_midframe(r, log, 1, detail);
    detail.clear();
    r.wait_output_line(b.p.v_start + b.p.v_active / 2);
    b.set_soft_reset(8);
    b.run_for(3);
    double released_at = b.now_ps;
    standard_release_output(r, 1, detail);
    standard_after_release(r, log, released_at, 1);
    size_t jobs_before = b.jobs.size();
    r.wait_jobs(jobs_before + 3, 3000);
    r.wait_shown_after(long(jobs_before), 1000);
    r.cases.check(b.frames_failed == 0, std::to_string(b.frames_failed) + " output frames matched no job");
    r.compare_counters(true, true);
    r.cases.end("1080p50 kept through the reset" + detail);

    // A write answered just before the reset, with no frame start between
    r.cases.begin("standard_write_before_output_reset");
    detail.clear();
    r.wait_output_line(2);
    const double frame_at = b.frame_starts.empty() ? -1 : b.frame_starts.back();
    const long frame = b.decoder->frames();
    // The reset holds frame_start high, which the probe sees as a start
    b.write_ok(reg::OUTPUT_STANDARD, 0);
    b.set_soft_reset(8);
    r.cases.check(!b.frame_starts.empty() && (b.frame_starts.back() == frame_at || b.frame_starts.back() >= b.request_last_ps),
                  "a frame start fell between the write and the reset");
    const StandardLog::Entry* last = log.at(frame - 1);
    r.cases.check(last && last->h_total == b.standard_h_total(1), "the last frame before the write is not 1080p50");
    b.run_for(3);
    released_at = b.now_ps;
    standard_release_output(r, 0, detail);
    standard_after_release(r, log, released_at, 0);
    r.cases.check(log.others_from(frame, b.standard_h_total(0)) == 0, "a 1080p50 frame after the write");
    r.cases.end("1080p60 pending at the reset, first frame after the release 1080p60" + detail);

    // A write while the output is held in reset meets a closed port
    r.cases.begin("standard_write_in_output_reset");
    detail.clear();
    r.wait_output_line(b.p.v_start + b.p.v_active / 2);
    b.set_soft_reset(8);
    b.run_for(1);
    int status = b.reg_write(reg::OUTPUT_STANDARD, 1);
    r.cases.check(status == TIMEOUT, "STANDARD written in reset answered " + std::to_string(status));
    released_at = b.now_ps;
    standard_release_output(r, 0, detail);
    standard_after_release(r, log, released_at, 0);
    standard_midframe(r, log, 1, detail);
    r.wait_shown_after(b.last_job_index, 1000);
    r.cases.check(b.frames_failed == 0, std::to_string(b.frames_failed) + " output frames matched no job");
    r.compare_counters(true, true);
    r.cases.end("write refused in reset, " + detail);
}

// The review's case: 1080p50 written in frame k of 1080p60 and the capture
// clock stopped shortly before frame k ends, with LOSS_MATTE set. Detection
// completes in frame k + 1, the first 1080p50 frame, so the matte begins at
// frame k + 2, more than a 1080p60 period after the detection bound.
static void scenario_standard_loss_matte(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(11));
    r.startup();
    distinct_matte(b);
    b.write_ok(reg::OUTPUT_CONTROL, 1);
    b.loss_matte = true;
    r.wait_jobs(6, 3000);
    r.wait_shown_after(2, 400);
    StandardLog log;
    log.attach(b);

    r.cases.begin("standard_loss_matte_pending");
    r.wait_output_line(b.p.v_start + b.p.v_active / 2);
    const long frame = b.decoder->frames();
    b.write_ok(reg::OUTPUT_STANDARD, 1);
    r.cases.check(b.decoder->frames() == frame, "the write was answered after its frame ended");

    // Last capture edge half the earliest detection before frame k ends
    const double end_k = b.frame_start_from(b.now_ps + b.output_clock());
    const double lead = 0.5 * b.detection_earliest();
    r.wait([&] { return b.next_rise(CAP) > end_k - lead; }, 20, "the stop instant");
    b.stop_clock(CAP);
    const double stop_ps = b.input_stops.back().stop_ps;
    b.capture_reset_begin();
    b.clear_history_at(stop_ps + 3e6);
    b.loss_active = true;
    r.wait_frames(4, 6 * b.frame_period_longest_ps() * 1e-6);

    // The matte window in decoder frames: the first frame that starts after
    // the latest detection is matte, and none before the earliest
    const StandardLog::Entry *next = log.at(frame + 1), *matte = nullptr;
    for (auto& e : log.frames)
        if (e.index > frame && e.kind == 2 && !matte) matte = &e;
    const double detected_by = stop_ps + b.detection_latest() + b.output_clock();
    double bound = 1e300;
    for (auto& e : log.frames)
        if (b.frame_start_of(e.start_ps) > detected_by) bound = std::min(bound, e.start_ps);
    if (plant_time_windows) bound = detected_by + b.frame_period_of(b.p.h_total) + 3 * b.output_clock();
    r.cases.check(end_k - stop_ps < b.detection_earliest(), "the stop is not within the earliest detection of the frame end");
    r.cases.check(next && next->h_total == b.standard_h_total(1), "frame k + 1 is not 1080p50");
    r.cases.check(next && next->kind != 2, "frame k + 1 shows the matte before the loss can be declared");
    r.cases.check(matte && matte->start_ps <= bound, matte ? "the matte began after the first frame start past the "
                                                             "detection bound" : "no matte frame after the stop");
    r.cases.check(matte && matte->h_total == b.standard_h_total(1), "the matte frame is not 1080p50");
    char text[240];
    std::snprintf(text, sizeof text, "stop %.2f us before frame k ends, matte from frame k + %ld at %.2f us after the "
                  "stop, the detection bound %.2f us", (end_k - stop_ps) * 1e-6, matte ? matte->index - frame : -1,
                  matte ? (matte->start_ps - stop_ps) * 1e-6 : -1.0, b.detection_latest() * 1e-6);

    double return_at = b.return_capture_clock();
    r.wait([&] {
        long j = first_new_job(b, return_at);
        return j >= 0 && b.last_job_index >= j;
    }, 10 * b.field_period_ps() * 1e-6, "the first frame of a new field on the output");
    r.cases.check(log.others_from(frame + 1, b.standard_h_total(1)) == 0, "a frame went back to 1080p60");
    r.cases.check(b.frames_failed == 0, std::to_string(b.frames_failed) + " output frames matched no job");
    r.compare_counters(true, false);
    r.cases.end(text);
}

// A tally change whose latency window holds a change of standard, each way
static void scenario_standard_tally(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(13));
    r.startup();
    TallyWatch watch{r, b};
    StandardLog log;

    const uint32_t states[2] = {TALLY_PREVIEW, TALLY_BOTH};
    for (int code = 1; code >= 0; --code) {
        r.cases.begin(code ? "standard_tally_60_to_50" : "standard_tally_50_to_60");
        if (code) {
            std::string lit_detail;
            tally_lit(r, watch, lit_detail);
            log.attach(b);
        }
        r.wait_jobs(b.jobs.size() + 1, 1000);
        b.write_ok(reg::OUTPUT_STANDARD, uint32_t(code));
        const long frame = b.decoder->frames();
        std::string detail;
        watch.change({{reg::CORE_TALLY_CONTROL, states[code]}}, watch.job_period_ps(), detail, false);
        r.wait_frames(2, 4 * b.frame_period_longest_ps() * 1e-6);
        r.cases.check(log.others_from(frame + 1, b.standard_h_total(code)) == 0,
                      std::string("a frame after the one of the write is not ") + standard_names[code]);
        r.cases.check(b.frames_failed == 0, std::to_string(b.frames_failed) + " output frames matched no job");
        r.cases.end(detail);
        if (!code) break;

        // Tally writes at 1080p50 stepped across a job period, each held to
        // the bound counted in frames
        r.cases.begin("standard_tally_50_phases");
        const double period = watch.job_period_ps();
        long shown = 0;
        for (int step = 0; step < 10; ++step) {
            r.wait_jobs(b.jobs.size() + 1, 1000);
            b.run_for(period * 1e-6 * step / 10);
            std::string text;
            const uint32_t state = step % 2 ? TALLY_PROGRAM : TALLY_PREVIEW;
            shown += watch.change({{reg::CORE_TALLY_CONTROL, state}}, period, text, false).job >= 0;
        }
        r.cases.check(log.others_from(frame + 1, b.standard_h_total(1)) == 0, "a frame left 1080p50");
        char text[120];
        std::snprintf(text, sizeof text, "%ld of 10 writes stepped by %.2f us shown within the bound", shown,
                      period * 1e-7);
        r.cases.end(text);
    }
    watch.stop();
}

// A memory reset that restarts the frame reader, with 1080p50 written just
// before it
static void scenario_standard_memory_reset(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(15));
    r.startup();
    r.wait_jobs(6, 3000);
    r.wait_shown_after(2, 400);
    StandardLog log;
    log.attach(b);

    r.cases.begin("standard_memory_reset_pending");
    r.wait_output_line(b.p.v_start + b.p.v_active / 2);
    const long frame = b.decoder->frames();
    b.write_ok(reg::OUTPUT_STANDARD, 1);
    b.set_soft_reset(2);
    b.run_for(3);
    b.set_soft_reset(0);
    const double released_at = b.now_ps;
    size_t jobs_before = b.jobs.size();
    r.wait_jobs(jobs_before + 3, 3000);
    r.wait_shown_after(long(jobs_before), 1000);
    r.wait_frames(2, 4 * b.frame_period_longest_ps() * 1e-6);
    const StandardLog::Entry *written = log.at(frame), *next = log.at(frame + 1);
    r.cases.check(written && written->h_total == b.standard_h_total(0), "the frame of the write is not 1080p60");
    r.cases.check(next && next->h_total == b.standard_h_total(1), "the frame after the write is not 1080p50");
    r.cases.check(log.others_from(frame + 1, b.standard_h_total(1)) == 0, "a later frame went back to 1080p60");
    long black = 0, live = 0;
    for (auto& e : log.frames) {
        black += e.index > frame && e.kind == 3;
        live += e.start_ps > released_at && e.kind == 1;
    }
    r.cases.check(live > 0, "no job frame after the release");
    r.cases.check(b.frames_failed == 0, std::to_string(b.frames_failed) + " output frames matched no job");
    r.compare_counters(true, true);
    r.cases.end(std::to_string(black) + " black frames after the reset, " + std::to_string(live) + " job frames in 1080p50");
}

#include "link.h"

// 50 HZ INPUT AND OUTPUT

static uint32_t input_line_word(int family, int length) { return uint32_t(family) << 16 | uint32_t(length); }
static uint32_t input_line_60() { return input_line_word(1, TB_H_TOTAL); }
static uint32_t input_line_50() { return input_line_word(2, TB_H_TOTAL_50); }

// Output frames whose line 1 comes after from_ps must have lines of h_total
struct StandardWatch {
    Bench& b;
    int h_total;
    double from_ps = 0;
    long checked = 0, wrong = 0;

    void see(const OutputFrame& f) {
        if (f.start_ps < from_ps) return;
        ++checked;
        if (f.h_total == h_total) return;
        ++wrong;
        b.fail("output frame " + std::to_string(f.index) + " has lines of " + std::to_string(f.h_total) +
               " samples, expected " + std::to_string(h_total));
    }
    std::string text() const { return std::to_string(checked) + " frames of " + std::to_string(h_total) + " samples"; }
};

// OUTPUT_STANDARD set to 1080p50 and the testbench's output period with it,
// once STATUS shows the standard in use. Returns the time of the write's
// reply, after which every frame starts in 1080p50.
static double select_output_50(Run& r) {
    Bench& b = r.b;
    b.write_ok(reg::OUTPUT_STANDARD, 1);
    double written = b.now_ps;
    bool in_use = false;
    for (int n = 0; n < 40 && !in_use; ++n) {
        in_use = status_standard(b) != 0;
        if (!in_use) b.run_for(b.frame_period_out_ps * 0.25e-6);
    }
    r.cases.check(in_use, "output STATUS bit 5 still 0 ten frames after OUTPUT_STANDARD was set to 1");
    uint32_t standard = b.read_ok(reg::OUTPUT_STANDARD);
    r.cases.check(standard == 1, "OUTPUT_STANDARD reads " + Run::hex(standard));
    b.frame_period_out_ps = b.frame_period_of(b.p.h_total_50);
    return written;
}

static const char* standard_name(bool interlaced, bool fifty) {
    return interlaced ? (fifty ? "i50" : "i60") : (fifty ? "p25" : "p30");
}

// 1080i50 or 1080p25 to 1080p60
static void scenario_in50(Run& r, bool interlaced) {
    Bench& b = r.b;
    auto pattern = interlaced ? vpu_ref::pattern_moving_box(3) : vpu_ref::pattern_ramp();
    b.set_source(fifty_hz(interlaced ? format_i() : format_p()), pattern);
    r.startup();
    b.decoder->hash_frames(10);
    StandardWatch watch{b, b.p.h_total};
    std::string name = standard_name(interlaced, true);

    r.cases.begin(name + "_normal");
    b.on_output = [&](const OutputFrame& f, int, long) { watch.see(f); };
    r.wait_jobs(interlaced ? 30 : 8, 8000);
    r.wait_frames(4, 400);
    bool full_seen = false;
    for (auto& j : b.jobs) {
        full_seen |= j.mode == vpu_ref::MODE_FULL && j.hist_valid;
        if (!interlaced) r.cases.check(j.mode == vpu_ref::MODE_BYPASS, "job mode " + std::to_string(j.mode));
    }
    if (interlaced) r.cases.check(full_seen, "no full job with valid history ran");
    r.cases.check(b.shown >= 4, "only " + std::to_string(b.shown) + " job frames shown");
    r.compare_counters(true, true);
    uint32_t line = r.check_input_line();
    r.cases.check(line == input_line_50(), "INPUT_LINE " + Run::hex(line) + ", expected " + Run::hex(input_line_50()));
    r.cases.check(b.frames_failed == 0, std::to_string(b.frames_failed) + " output frames matched no job");
    r.report_rates();
    r.cases.end("jobs " + std::to_string(b.jobs.size()) + ", shown " + std::to_string(b.shown) + ", " + watch.text());
    b.on_output = nullptr;
    if (interlaced) return;

    frame_whole_case(r, "p25_frame_whole", pattern, [&](const OutputFrame& f) { watch.see(f); });
}

// Any input to 1080p50, selected before the first job frame reaches the
// output. At CI size and 54 MHz the core takes every 1080i60 field, 16.8 us
// apart, and a 1080p50 frame lasts 18.75 us, so that pairing must drop
// frames. At 30 MHz a job outlasts a field, the core leaves fields
// unprocessed as it does at full size, and no frame may be dropped.
static void scenario_out50(Run& r, bool interlaced, bool fifty, double core_mhz = CORE_MHZ_DEFAULT) {
    Bench& b = r.b;
    b.clocks[CORE].period_ps = 1e6 / core_mhz;
    bool core_faster = interlaced && !fifty && core_mhz == CORE_MHZ_DEFAULT;
    auto format = interlaced ? format_i() : format_p();
    b.set_source(fifty ? fifty_hz(format) : format, vpu_ref::pattern_moving_box(3));
    r.startup();
    StandardWatch watch{b, b.p.h_total_50};

    r.cases.begin(std::string("out50_from_") + standard_name(interlaced, fifty) +
                  (core_mhz == CORE_MHZ_DEFAULT ? "" : "_core" + std::to_string(int(core_mhz))));
    watch.from_ps = select_output_50(r);
    b.decoder->hash_frames(10);
    r.cases.check(b.shown == 0 && b.repeated == 0, "a job frame reached the output before 1080p50 was in use");
    b.on_output = [&](const OutputFrame& f, int, long) { watch.see(f); };
    r.wait_jobs(interlaced ? 24 : 8, 8000);
    r.wait_frames(4, 400);
    bool full_seen = false;
    for (auto& j : b.jobs) {
        full_seen |= j.mode == vpu_ref::MODE_FULL && j.hist_valid;
        if (!interlaced) r.cases.check(j.mode == vpu_ref::MODE_BYPASS, "job mode " + std::to_string(j.mode));
    }
    if (interlaced) r.cases.check(full_seen, "no full job with valid history ran");
    r.cases.check(b.shown >= 4, "only " + std::to_string(b.shown) + " job frames shown");
    r.compare_counters(true, true);
    uint32_t line = r.check_input_line(), expected = fifty ? input_line_50() : input_line_60();
    r.cases.check(line == expected, "INPUT_LINE " + Run::hex(line) + ", expected " + Run::hex(expected));

    r.cases.check(b.frames_failed == 0, std::to_string(b.frames_failed) + " output frames matched no job");
    r.cases.check(watch.checked >= 8 && watch.wrong == 0, watch.text() + ", " + std::to_string(watch.wrong) + " wrong");
    b.on_output = nullptr;
    r.report_rates();

    // Job spacing in the second half of the run
    double spacing = 0, length = 0;
    size_t from = b.jobs.size() / 2, count = 0;
    for (size_t j = from; j + 1 < b.jobs.size(); ++j, ++count) {
        spacing += b.jobs[j + 1].time_ps - b.jobs[j].time_ps;
        length += b.jobs[j].end_ps - b.jobs[j].time_ps;
    }
    if (count) spacing /= count;
    uint32_t dropped = b.read_ok(reg::OUTPUT_FRAMES_DROPPED);
    if (core_faster) {
        r.cases.check(spacing < b.frame_period_out_ps, "jobs " + std::to_string(spacing * 1e-6) + " us apart");
        r.cases.check(long(dropped) == b.dropped && dropped > 0,
                      "FRAMES_DROPPED " + std::to_string(dropped) + ", counted " + std::to_string(b.dropped));
    } else {
        r.cases.check(spacing > b.frame_period_out_ps, "jobs " + std::to_string(spacing * 1e-6) + " us apart");
        r.cases.check(dropped == 0 && b.dropped == 0,
                      "FRAMES_DROPPED " + std::to_string(dropped) + ", counted " + std::to_string(b.dropped));
    }
    char rates[160];
    std::snprintf(rates, sizeof rates, ", job every %.2f us lasting %.2f us, output frame %.2f us, %u dropped",
                  spacing * 1e-6, count ? length / count * 1e-6 : 0, b.frame_period_out_ps * 1e-6, dropped);
    r.cases.end("jobs " + std::to_string(b.jobs.size()) + ", shown " + std::to_string(b.shown) + ", repeated " +
                std::to_string(b.repeated) + ", " + watch.text() + rates);
}

// Source line length changed from 60 Hz to 50 Hz in the vertical interval
// and back, or at an active line in the middle of a field
static void scenario_input_change(Run& r, bool interlaced, bool in_field) {
    Bench& b = r.b;
    b.set_source(interlaced ? format_i() : format_p(), vpu_ref::pattern_moving_box(3));
    r.startup();
    r.wait_jobs(4, 3000);
    r.wait_shown_after(1, 500);
    FieldLanding landing{b};
    b.on_core_edge = [&] { landing.poll(); };

    std::string name = std::string("input_change_") + (in_field ? "in_field_" : "vblank_") +
                       standard_name(interlaced, false) + "_" + standard_name(interlaced, true);
    r.cases.begin(name);
    r.compare_counters(false, true);
    ErrorCounts before = read_error_counts(b);
    int ref_line_before = b.line_errors, ref_field_before = b.field_errors;
    const int h_50 = fifty_hz(b.source->format()).h_total, h_60 = b.source->format().h_total;
    const auto fm = b.source->format();
    landing.start();
    size_t mark = b.fields.size();

    // Middle active line of the second field, or of the frame
    long frame = b.source->frame() + 1;
    int field_line = b.source->field_lines() / 2;
    int line = in_field ? (interlaced ? fm.field2_first : fm.field1_first) + field_line : 1;
    b.source->change_line({frame, line, h_50});
    long back = frame + (interlaced ? 2 : 4);
    if (!in_field) b.source->change_line({back, interlaced ? fm.field2_first - 1 : fm.v_total, h_60});
    r.wait([&] { return b.source->frame() > frame; }, 4 * b.field_period_ps() * 1e-6, "the source frame after the change");

    // The changed field and the next one
    size_t changed = b.fields.size();
    r.wait([&] { return b.fields.size() >= changed + 2; }, 4 * b.field_period_ps() * 1e-6, "two fields after the change");
    if (in_field) {
        int lost = 0;
        for (size_t n = mark; n < b.fields.size(); ++n) lost += b.fields[n].field.error;
        r.cases.check(lost == 1, "the reference capture ended " + std::to_string(lost) + " fields in error, expected 1");
    }
    r.compare_counters(false, true);
    uint32_t line_50 = r.check_input_line();
    r.cases.check(line_50 == input_line_50(), "INPUT_LINE " + Run::hex(line_50) + " after the change, expected " +
                                                  Run::hex(input_line_50()));
    if (!in_field) {
        r.wait([&] { return b.source->frame() > back && !b.source->change_pending(); },
               10 * b.field_period_ps() * 1e-6, "the change back");
        r.wait_jobs(b.jobs.size() + 2, 3000);
        r.compare_counters(false, true);
        uint32_t line_60 = r.check_input_line();
        r.cases.check(line_60 == input_line_60(), "INPUT_LINE " + Run::hex(line_60) + " after the change back, expected " +
                                                      Run::hex(input_line_60()));
    }

    // Fields go on landing in channel A, the one cut by the change apart
    r.wait_jobs(b.jobs.size() + 3, 3000);
    r.wait_frames(3, 300);
    landing.poll();
    ErrorCounts after = read_error_counts(b);
    int lines = in_field ? b.source->field_lines() - field_line : 0, fields = in_field ? 1 : 0;
    ErrorCounts expected{before.trs, before.line + uint32_t(lines), before.field + uint32_t(fields)};
    r.cases.check(after == expected, after.text() + ", expected " + expected.text());
    r.cases.check(b.line_errors - ref_line_before == lines && b.field_errors - ref_field_before == fields,
                  "the reference capture counted " + std::to_string(b.line_errors - ref_line_before) + " line and " +
                      std::to_string(b.field_errors - ref_field_before) + " field errors");
    r.cases.check(landing.checked >= 4 && landing.missing == 0,
                  std::to_string(landing.checked) + " fields landed, " + std::to_string(landing.missing) + " missing");
    r.cases.check(b.frames_failed == 0, std::to_string(b.frames_failed) + " output frames matched no job");
    b.on_core_edge = nullptr;
    r.cases.end("at line " + std::to_string(line) + ", " + after.text() + ", " + std::to_string(landing.checked) +
                " fields landed");
}

// Y-channel EAV with a broken protection bit at the end of an active line
// inside a field, the C-channel EAV intact
static void scenario_trs_bad_eav(Run& r) {
    Bench& b = r.b;
    b.set_source(format_i(), vpu_ref::pattern_moving_box(3));
    const auto fm = b.source->format();
    r.startup();
    r.wait_jobs(4, 3000);
    r.wait_shown_after(1, 500);
    FieldLanding landing{b};
    b.on_core_edge = [&] { landing.poll(); };

    r.cases.begin("trs_bad_eav_in_field");
    r.compare_counters(false, true);
    ErrorCounts before = read_error_counts(b), reference_before = reference_error_counts(b);
    landing.start();

    // Third active line of field 1 ends in the bad EAV
    long frame = b.source->frame() + 1;
    int line = fm.field1_first + 3;
    b.source->inject({frame, line, Fault::eav_protection_y});
    r.wait([&] { return b.source->frame() == frame && b.source->line() > line; }, 4 * b.field_period_ps() * 1e-6,
           "the line after the bad EAV");
    size_t first = b.fields.size();
    long job_at_fault = long(b.jobs.size()) - 1;
    if (!r.wait([&] { return b.fields.size() >= first + 3; }, 6 * b.field_period_ps() * 1e-6,
                "three fields after the fault")) {
        b.on_core_edge = nullptr;
        r.cases.end();
        return;
    }

    // The field with the bad EAV is the only one in error
    int lost = 0, lost_seq = -1;
    for (size_t n = first; n < b.fields.size(); ++n)
        if (b.fields[n].field.error) ++lost, lost_seq = b.fields[n].field.seq;
    r.cases.check(lost == 1 && b.fields[first].field.error, "the reference capture ended " + std::to_string(lost) +
                                                                 " fields in error, expected the first after the fault");
    r.cases.check(b.fields[first].field.lines == b.source->field_lines(),
                  "the field with the bad EAV has " + std::to_string(b.fields[first].field.lines) + " lines");

    r.wait_jobs(b.jobs.size() + 3, 3000);
    r.wait_shown_after(job_at_fault + 2, 1000);
    r.wait_frames(3, 300);
    landing.poll();
    r.compare_counters(false, true);
    ErrorCounts after = read_error_counts(b), reference_after = reference_error_counts(b);
    ErrorCounts expected{before.trs + 1, before.line, before.field + 1};
    ErrorCounts reference_expected{reference_before.trs + 1, reference_before.line, reference_before.field + 1};
    r.cases.check(after == expected, after.text() + ", expected " + expected.text());
    r.cases.check(reference_after == reference_expected,
                  "reference capture " + reference_after.text() + ", expected " + reference_expected.text());

    // Later fields are taken and shown, the lost one never
    bool lost_taken = false;
    for (long j = job_at_fault + 1; j < long(b.jobs.size()); ++j)
        lost_taken |= b.jobs[size_t(j)].f0_seq == lost_seq;
    r.cases.check(!lost_taken, "a job took the field in error, seq " + std::to_string(lost_seq));
    r.cases.check(landing.checked >= 2 && landing.missing == 0,
                  std::to_string(landing.checked) + " fields landed, " + std::to_string(landing.missing) + " missing");
    r.cases.check(b.frames_failed == 0, std::to_string(b.frames_failed) + " output frames matched no job");
    b.on_core_edge = nullptr;
    r.report_rates();
    r.cases.end(after.text() + " after " + before.text() + ", " + std::to_string(landing.checked) + " fields landed");
}

// MAIN

int main(int argc, char** argv) {
    std::string scenario, hash_file, frames_file;
    uint64_t seed = 1;
    bool verbose = false, plant = false, own_divider = false;
    uint64_t sdram_seed = 0;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg.rfind("+scenario=", 0) == 0) scenario = arg.substr(10);
        else if (arg.rfind("+seed=", 0) == 0) seed = std::strtoull(arg.c_str() + 6, nullptr, 0);
        else if (arg.rfind("+hash=", 0) == 0) hash_file = arg.substr(6);
        else if (arg.rfind("+frames=", 0) == 0) frames_file = arg.substr(8);
        else if (arg == "+verbose") verbose = true;
        else if (arg == "+plant_decoder_fault") plant = true;
        else if (arg == "+plant_time_windows") plant_time_windows = true;
        else if (arg.rfind("+sdram_seed=", 0) == 0) sdram_seed = std::strtoull(arg.c_str() + 12, nullptr, 0);
        else if (arg == "+serial_own_divider") own_divider = true;
        else if (arg.rfind("+fields=", 0) == 0) full_field_periods = std::atoi(arg.c_str() + 8);
    }

    std::map<std::string, Scenario> scenarios{
        {"i60", scenario_i60},
        {"p30", scenario_p30},
        {"detail40", [](Run& r) { scenario_detail(r, 40.0); }},
        {"detail54", [](Run& r) { scenario_detail(r, 54.0); }},
        {"detail74", [](Run& r) { scenario_detail(r, 74.25); }},
        {"superwhite", scenario_superwhite},
        {"reset_capture", [](Run& r) { scenario_reset(r, 1); }},
        {"reset_memory", [](Run& r) { scenario_reset(r, 2); }},
        {"reset_core", [](Run& r) { scenario_reset(r, 3); }},
        {"reset_output", [](Run& r) { scenario_reset(r, 4); }},
        {"reg_timeout", scenario_reg_timeout},
        {"loss_midline_i60", [](Run& r) { scenario_loss(r, true, true); }},
        {"loss_midfield_i60", [](Run& r) { scenario_loss(r, true, false); }},
        {"loss_midline_p30", [](Run& r) { scenario_loss(r, false, true); }},
        {"loss_midfield_p30", [](Run& r) { scenario_loss(r, false, false); }},
        {"loss_return_before_band", [](Run& r) { scenario_loss_placed(r, BEFORE_BAND); }},
        {"loss_return_in_band", [](Run& r) { scenario_loss_placed(r, IN_SPAN); }},
        {"loss_return_after_span", [](Run& r) { scenario_loss_placed(r, AFTER_SPAN); }},
        {"mem_burst_a", [](Run& r) { scenario_mem_burst(r, 0); }},
        {"mem_burst_b", [](Run& r) { scenario_mem_burst(r, 1); }},
        {"trs", scenario_trs},
        {"trs_bad_eav", scenario_trs_bad_eav},
        {"s1_core", [](Run& r) { scenario_s1(r, 3); }},
        {"s1_output", [](Run& r) { scenario_s1(r, 4); }},
        {"s2_burst_a", [](Run& r) { scenario_s2(r, 0); }},
        {"s2_burst_b", [](Run& r) { scenario_s2(r, 1); }},
        {"s4_stopped_capture", scenario_s4},
        {"capture_counters", scenario_capture_counters},
        {"capture_write_short_stop", [](Run& r) { scenario_capture_write_stop(r, false); }},
        {"capture_write_long_stop", [](Run& r) { scenario_capture_write_stop(r, true); }},
        {"s5_powerup", scenario_s5},
        {"underflow", scenario_underflow},
        {"underflow_long", scenario_underflow_long},
        {"reg_clock_stop", scenario_reg_clock_stop},
        {"ready_reset", scenario_ready_reset},
        {"payload_withdraw", scenario_payload_withdraw},
        {"layers", scenario_layers},
        {"keys", scenario_keys},
        {"layer_timing", scenario_layer_timing},
        {"char_edges", scenario_char_edges},
        {"deint_modes", scenario_deint_modes},
        {"gates", scenario_gates},
        {"tally_i60", [](Run& r) { scenario_tally(r, true); }},
        {"tally_p30", [](Run& r) { scenario_tally(r, false); }},
        {"tally_short", scenario_tally_short},
        {"tally_gate_close", [](Run& r) { scenario_tally_gate(r, true); }},
        {"tally_gate_close_p30", [](Run& r) { scenario_tally_gate(r, false); }},
        {"tally_thickness_i60", [](Run& r) { scenario_tally_thickness(r, true); }},
        {"tally_thickness_p30", [](Run& r) { scenario_tally_thickness(r, false); }},
        {"tally_write_job_start_i60", [](Run& r) { scenario_tally_write_job_start(r, true); }},
        {"tally_write_job_start_p30", [](Run& r) { scenario_tally_write_job_start(r, false); }},
        {"tally_loss_i60", [](Run& r) { scenario_tally_loss(r, true); }},
        {"tally_loss_p30", [](Run& r) { scenario_tally_loss(r, false); }},
        {"tally_loss_bypass_adaptive", scenario_tally_loss_bypass},
        {"tally_loss_again_i60", [](Run& r) { scenario_tally_loss_again(r, true); }},
        {"tally_loss_again_p30", [](Run& r) { scenario_tally_loss_again(r, false); }},
        {"tally_loss_core_reset_i60", [](Run& r) { scenario_tally_loss_core_reset(r, true); }},
        {"tally_loss_core_reset_p30", [](Run& r) { scenario_tally_loss_core_reset(r, false); }},
        {"tally_loss_core_reset_hold_i60", [](Run& r) { scenario_tally_loss_core_reset_hold(r, true, false); }},
        {"tally_loss_core_reset_hold_p30", [](Run& r) { scenario_tally_loss_core_reset_hold(r, false, false); }},
        {"tally_loss_core_reset_hold_matte_i60", [](Run& r) { scenario_tally_loss_core_reset_hold(r, true, true); }},
        {"loss_matte_edges_i60", scenario_loss_matte_edges},
        {"tally_loss_memory_reset_i60", [](Run& r) { scenario_tally_loss_memory_reset(r, true); }},
        {"tally_loss_memory_reset_p30", [](Run& r) { scenario_tally_loss_memory_reset(r, false); }},
        {"tally_loss_write_during_job_i60", [](Run& r) { scenario_tally_loss_write_during_job(r, true); }},
        {"tally_loss_write_during_job_p30", [](Run& r) { scenario_tally_loss_write_during_job(r, false); }},
        {"tally_loss_matte_i60", [](Run& r) { scenario_tally_loss_matte(r, true); }},
        {"tally_loss_matte_p30", [](Run& r) { scenario_tally_loss_matte(r, false); }},
        {"tally_core_reset", scenario_tally_core_reset},
        {"trace", scenario_trace},
        {"trace_loss", scenario_trace_loss},
        {"trace_status", scenario_trace_status},
        {"trace_reset_arm", scenario_trace_reset_arm},
        {"trace_short_stop", [](Run& r) { scenario_trace_short_stop(r, CORE_MHZ_DEFAULT); }},
        {"trace_short_stop_core74", [](Run& r) { scenario_trace_short_stop(r, 74.25); }},
        {"i2c", scenario_i2c},
        {"i2c_recovery", [](Run& r) { scenario_i2c_recovery(r, CORE_MHZ_DEFAULT); }},
        {"i2c_recovery_core74", [](Run& r) { scenario_i2c_recovery(r, 74.25); }},
        {"port_a4", scenario_port_a4},
        {"usb_flags", scenario_usb_flags},
        {"i50_p50_smoke", scenario_i50_p50_smoke},
        {"full", [](Run& r) { scenario_full(r, {"full_1080i60", false, false, false}); }},
        {"full_p30", [](Run& r) { scenario_full(r, {"full_1080p30", true, false, false}); }},
        {"full_i60_p50", [](Run& r) { scenario_full(r, {"full_1080i60_1080p50", false, false, true}); }},
        {"full_p30_p50", [](Run& r) { scenario_full(r, {"full_1080p30_1080p50", true, false, true}); }},
        {"full_i50_p60", [](Run& r) { scenario_full(r, {"full_1080i50_1080p60", false, true, false}); }},
        {"full_i50_p50", [](Run& r) { scenario_full(r, {"full_1080i50_1080p50", false, true, true}); }},
        {"full_p25_p60", [](Run& r) { scenario_full(r, {"full_1080p25_1080p60", true, true, false}); }},
        {"full_p25_p50", [](Run& r) { scenario_full(r, {"full_1080p25_1080p50", true, true, true}); }},
        {"old_words", scenario_old_words},
        {"full_loss", [](Run& r) { scenario_full_loss(r, false); }},
        {"full_loss_i50", [](Run& r) { scenario_full_loss(r, true); }},
        {"full_loss_i50_first_line", [](Run& r) { scenario_full_loss(r, true, true); }},
        {"full_starve_midframe", [](Run& r) { scenario_full_starve(r, false); }},
        {"full_starve_frame_start", [](Run& r) { scenario_full_starve(r, true); }},
        {"standard_switch", scenario_standard_switch},
        {"standard_output_reset", scenario_standard_output_reset},
        {"standard_loss_matte", scenario_standard_loss_matte},
        {"standard_tally", scenario_standard_tally},
        {"standard_memory_reset", scenario_standard_memory_reset},
        {"link", scenario_link},
        {"i50", [](Run& r) { scenario_in50(r, true); }},
        {"p25", [](Run& r) { scenario_in50(r, false); }},
        {"out50_from_i60", [](Run& r) { scenario_out50(r, true, false); }},
        {"out50_from_i60_core30", [](Run& r) { scenario_out50(r, true, false, 30.0); }},
        {"out50_from_p30", [](Run& r) { scenario_out50(r, false, false); }},
        {"out50_from_i50", [](Run& r) { scenario_out50(r, true, true); }},
        {"out50_from_p25", [](Run& r) { scenario_out50(r, false, true); }},
        {"input_change_vblank_i", [](Run& r) { scenario_input_change(r, true, false); }},
        {"input_change_vblank_p", [](Run& r) { scenario_input_change(r, false, false); }},
        {"input_change_in_field_i", [](Run& r) { scenario_input_change(r, true, true); }},
        {"input_change_in_field_p", [](Run& r) { scenario_input_change(r, false, true); }},
        {"loss_midline_i50", [](Run& r) { scenario_loss(r, true, true, true); }},
        {"loss_midfield_i50", [](Run& r) { scenario_loss(r, true, false, true); }},
        {"loss_midline_p25", [](Run& r) { scenario_loss(r, false, true, true); }},
        {"loss_midfield_p25", [](Run& r) { scenario_loss(r, false, false, true); }},
        {"loss_return_before_band_i50", [](Run& r) { scenario_loss_placed(r, BEFORE_BAND, true); }},
        {"loss_return_in_band_i50", [](Run& r) { scenario_loss_placed(r, IN_SPAN, true); }},
        {"loss_return_after_span_i50", [](Run& r) { scenario_loss_placed(r, AFTER_SPAN, true); }},
        {"reset_capture_50", [](Run& r) { scenario_reset(r, 1, true); }},
        {"reset_memory_50", [](Run& r) { scenario_reset(r, 2, true); }},
        {"reset_core_50", [](Run& r) { scenario_reset(r, 3, true); }},
        {"reset_output_50", [](Run& r) { scenario_reset(r, 4, true); }},
    };
    if (scenario == "list") {
        for (auto& s : scenarios)
            if (s.first.rfind("full", 0) != 0 && s.first != "link") std::printf("%s\n", s.first.c_str());
        return 0;
    }
    auto it = scenarios.find(scenario);
    if (it == scenarios.end()) {
        std::fprintf(stderr, "unknown scenario '%s'\n", scenario.c_str());
        return 2;
    }

    Bench bench(argc, argv, seed);
    bench.verbose = verbose;
    bench.decoder->dump = verbose;
    bench.plant_fault = plant;
    bench.serial_own_divider = own_divider;
    if (sdram_seed) {
        bench.sda.reseed(uint32_t(sdram_seed * 0x9E3779B9u));
        bench.sdb.reseed(uint32_t(sdram_seed * 0x85EBCA6Bu));
    }
    Cases cases(bench);
    Run run{bench, cases};
    it->second(run);
    bench.check_loss_level(true);
    if (cases.open()) cases.end();
    bench.usb.finish(bench.now_ps);
    cases.close(scenario);
    auto payload = payload_check.summary();
    if (payload.reported) cases.results.push_back({scenario + "_payload_windows", payload.pass, payload.detail});
    else std::printf("payload windows %s\n", payload.detail.c_str());

    bool all = true;
    for (auto& c : cases.results) {
        std::printf("CASE %s %s%s%s\n", c.name.c_str(), c.pass ? "PASS" : "FAIL", c.detail.empty() ? "" : " ",
                    c.detail.c_str());
        all &= c.pass;
    }
    if (!hash_file.empty()) {
        std::ofstream out(hash_file);
        out << std::hex << bench.decoder->stream_hash() << " " << std::dec << bench.decoder->hashed_frames() << " "
            << bench.coincident_edges << "\n";
    }
    if (!frames_file.empty()) {
        std::ofstream out(frames_file);
        for (auto& shown : bench.first_shown)
            out << shown.job << " " << shown.f0_seq << " " << shown.mode << " " << std::hex << shown.hash << std::dec
                << "\n";
    }
    std::printf("clock steps with coincident rising edges: %ld\n", bench.coincident_edges);
    std::printf("simulated %.1f us, %zu jobs, %ld output frames\n", bench.now_ps * 1e-6, bench.jobs.size(),
                bench.decoder->frames());
    return all ? 0 : 1;
}
