// Clocks, models and checkers around one vpu_top instance.
#pragma once

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "Vvpu_top.h"
#include "i2c_target.h"
#include "payload_check.h"
#include "probes.h"
#include "regmap.h"
#include "sdram_model.h"
#include "usb_fifo.h"
#include "verilated.h"
#include "video_decoder.h"
#include "video_source.h"
#include "vpu_ref.h"

// RASTER AND TIMING PARAMETERS

struct Params {
    int h_active = TB_H_ACTIVE, v_active = TB_V_ACTIVE;
    int h_total = TB_H_TOTAL, h_total_50 = TB_H_TOTAL_50, v_total = TB_V_TOTAL, v_start = TB_V_START;
    int init_cycles = TB_INIT_CYCLES, refresh_cycles = TB_REFRESH_CYCLES;
    int loss_cycles = TB_LOSS_CYCLES, return_cycles = TB_RETURN_CYCLES, reg_timeout = TB_REG_TIMEOUT;
    int words() const { return h_active / 2; }
    int line_stride() const { return vpu_ref::next_pow2(words()); }
    int slot_words() const { return v_active * line_stride(); }
};

enum ClockId { CAP, CORE, MEM, FAST, HOST, CLOCKS };

struct ClockGen {
    double period_ps;
    double ppm = 0;
    double next_ps;
    bool level = false;
    bool stopped = false;     // edges still counted, pin held low
    bool evaluated_low = true;
    double half() const { return 0.5 * period_ps * (1.0 + ppm * 1e-6); }
};


enum Status { OK = 0, TIMEOUT = 1, BAD_ADDRESS = 2, BAD_OPCODE = 3, PORT_CLOSED = 4, NOT_STOPPED = 5, NO_REPLY = -1 };

// CORE REGISTER MIRROR

// What the core holds: registers taken at each job start, and the layer
// RAMs, colours and graphics planes, which act at once.
struct CoreState {
    vpu_ref::DeintSettings deint;
    vpu_ref::LayerSettings layers;                // char_colour holds the colours
    vpu_ref::LayerMemories memories;
    uint32_t palette_address = 0, cell_address = 0, font_address = 0;
    std::shared_ptr<const std::vector<uint32_t>> planes[2];

    // Reset values, RAMs and planes kept
    void reset_registers() {
        deint = vpu_ref::DeintSettings();
        layers = vpu_ref::LayerSettings();
        palette_address = cell_address = font_address = 0;
    }

    static bool mirrored(int address) {
        return address == reg::CORE_DI_CORING || (address >= reg::CORE_DI_MODE && address <= reg::CORE_DI_EDGE) ||
               (address >= reg::CORE_KEY_CONTROL && address <= reg::CORE_VIDEO_ALPHA) ||
               (address >= reg::CORE_BLEND_MATTE && address <= reg::CORE_PALETTE_DATA) ||
               (address >= reg::CORE_CHAR_CONTROL && address <= reg::CORE_FONT_DATA) ||
               (address >= reg::CORE_CHAR_COLOUR && address < reg::CORE_CHAR_COLOUR + 16) || tally(address);
    }
    static bool tally(int address) {
        return address == reg::CORE_TALLY_CONTROL || (address >= reg::CORE_TALLY_THICKNESS && address <= reg::CORE_TALLY_PROGRAM + 2);
    }
    // Registers of the keyer, blender, graphics, window and border taken at
    // job start, whose writes start a loss job while the input is lost
    static bool layer_job_start(int address) {
        return (address >= reg::CORE_KEY_CONTROL && address <= reg::CORE_VIDEO_ALPHA) ||
               (address >= reg::CORE_BLEND_MATTE && address <= reg::CORE_GFX_ALPHA) ||
               (address >= reg::CORE_CHAR_CONTROL && address <= reg::CORE_CHAR_ALPHA) || tally(address);
    }
    static bool at_once(int address) {
        return address == reg::CORE_PALETTE_DATA || address == reg::CORE_CELL_DATA || address == reg::CORE_FONT_DATA ||
               (address >= reg::CORE_CHAR_COLOUR && address < reg::CORE_CHAR_COLOUR + 16);
    }

    void apply(int address, uint32_t data) {
        auto& l = layers;
        switch (address) {
        case reg::CORE_DI_CORING: deint.coring = data & 0xFFF; break;
        case reg::CORE_DI_MODE: deint.mode = data & 3; break;
        case reg::CORE_DI_WEIGHTS: deint.weights = data & 0xFFFF; break;
        case reg::CORE_DI_GAIN: deint.gain = data & 0xFF; break;
        case reg::CORE_DI_VTAP: deint.vtap = data & 0x7F; break;
        case reg::CORE_DI_EDGE: deint.edge = data & 0x3FF; break;
        case reg::CORE_KEY_CONTROL: l.key_control = data & 3; break;
        case reg::CORE_LUMA_KEY: l.luma_key = data & 0xFFFFFF; break;
        case reg::CORE_CHROMA_KEY: l.chroma_key = data & 0xFFFF; break;
        case reg::CORE_CHROMA_RADIUS: l.chroma_radius = data & 0x1FFFF; break;
        case reg::CORE_CHROMA_GAIN: l.chroma_gain = data & 0xFFF; break;
        case reg::CORE_VIDEO_ALPHA: l.video_alpha = data & 0xFF; break;
        case reg::CORE_BLEND_MATTE: l.blend_matte = data & 0xFFFFFF; break;
        case reg::CORE_GFX_CONTROL: l.gfx_control = data & 3; break;
        case reg::CORE_GFX_ALPHA: l.gfx_alpha = data & 0xFF; break;
        case reg::CORE_PALETTE_ADDRESS: palette_address = data & 0xFF; break;
        case reg::CORE_PALETTE_DATA:
            memories.palette[palette_address] = data;
            palette_address = (palette_address + 1) & 0xFF;
            break;
        case reg::CORE_CHAR_CONTROL: l.char_control = data & 1; break;
        case reg::CORE_CHAR_ORIGIN: l.char_origin = data & 0x07FF0FFF; break;
        case reg::CORE_CHAR_SIZE: l.char_size = data & 0x00FF00FF; break;
        case reg::CORE_CHAR_ALPHA: l.char_alpha = data & 0xFFFF; break;
        case reg::CORE_CELL_ADDRESS: cell_address = data & 0xFFF; break;
        case reg::CORE_CELL_DATA:
            memories.cells[cell_address] = data & 0x1FFFF;
            cell_address = (cell_address + 1) & 0xFFF;
            break;
        case reg::CORE_FONT_ADDRESS: font_address = data & 0xFFF; break;
        case reg::CORE_FONT_DATA:
            memories.font[font_address] = uint8_t(data);
            font_address = (font_address + 1) & 0xFFF;
            break;
        case reg::CORE_TALLY_CONTROL: l.tally_control = data & 3; break;
        case reg::CORE_TALLY_THICKNESS: l.tally_thickness = data & 0x07FF07FF; break;
        case reg::CORE_TALLY_PROGRAM:
        case reg::CORE_TALLY_PROGRAM + 1:
        case reg::CORE_TALLY_PROGRAM + 2: l.tally_colour[address - reg::CORE_TALLY_PROGRAM] = data & 0xFFFFFF; break;
        default:
            if (address >= reg::CORE_CHAR_COLOUR && address < reg::CORE_CHAR_COLOUR + 16)
                l.char_colour[address - reg::CORE_CHAR_COLOUR] = data & 0xFFFFFF;
        }
    }
};

// A register write or a graphics plane write that the host has sent
struct HostWrite {
    int address = 0;                              // register, or -1 for a plane write
    uint32_t data = 0;
    int plane = 0;
    uint32_t offset = 0;                          // first word within the plane
    std::vector<uint32_t> words;
    double sent_ps = 0;
    bool at_once() const { return address < 0 || CoreState::at_once(address); }
};

struct FieldRecord {
    int epoch;                // capture reset count
    vpu_ref::Field field;
    double end_ps;
};

// One set of settings that the job may have taken, with the frames that the
// writes acting at once allow in order. The job's frame is variant 0 down to
// some pair, then variant 1, and so on.
struct Outcome {
    size_t video;                                 // index into Job::videos
    CoreState start;                              // settings taken, layer data at the start
    std::vector<std::vector<uint64_t>> variants;
};

struct Job {
    double time_ps;
    double end_ps = -1;                           // last word of its frame in channel B
    bool loss = false;                            // loss job, history zero and not written
    int mode, parity, hist_valid;
    int f0_seq, f1_seq, f2_seq;
    uint32_t buf_base;
    bool known = false;       // expected frame computed
    std::vector<uint64_t> expected;               // outcome 0, variant 0
    uint64_t hash = 0;
    int shown = 0;
    std::vector<vpu_ref::Frame> videos;           // deinterlaced, dropped once the job is over
    std::vector<Outcome> outcomes;
    bool written = false;                         // last word of its frame in channel B
    int write_on_start = -1;                      // core register written on the clock that takes the settings
    size_t matched_outcome = 0;
    long matched_switch = -1;                     // first pair taken from a later variant
};

class Bench {
public:
    Params p;
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vvpu_top> top;
    ClockGen clocks[CLOCKS];
    bool aligned_level = false;
    double now_ps = 0;
    long coincident_edges = 0;    // steps in which two or more clocks rise

    std::unique_ptr<VideoSource> source;
    std::unique_ptr<vpu_ref::Capture> capture;
    vpu_ref::History history;
    SdramModel sda{"A", 0x1234}, sdb{"B", 0x5678};
    UsbFifo usb;
    I2cTarget i2c{0x2D};
    std::unique_ptr<VideoDecoder> decoder;

    // Reference capture state
    int capture_epoch = 0;
    bool capture_in_reset = true;
    std::vector<FieldRecord> fields;
    int trs_errors = 0, line_errors = 0, field_errors = 0;
    int trs_errors_kept = 0, line_errors_kept = 0, field_errors_kept = 0;  // counted before the last loss hold

    // Jobs and output frames
    std::vector<Job> jobs;
    CoreState core_now;                           // after every answered write
    std::deque<HostWrite> in_flight;              // sent, reply pending
    long write_serial = 0, job_write_serial = -1; // last write sent, and sent before the current job began
    std::vector<vpu_ref::History> history_options;
    int history_option_parity = 0;
    bool tb_hist_unknown[2] = {false, false};
    uint32_t matte = 0x108080;

    // MATTE writes seen by the link, each landing in the output domain
    // between the last byte of its request and its reply. A frame takes the
    // value in force at its start, so one that starts inside that span may
    // show either value.
    struct MatteWrite {
        double from_ps, to_ps;
        uint32_t before, after;
    };
    std::vector<MatteWrite> matte_writes;
    void matte_written(double from_ps, uint32_t value) {
        matte_writes.push_back({from_ps, now_ps, matte, value});
        if (matte_writes.size() > 64) matte_writes.erase(matte_writes.begin());
        matte = value;
    }
    bool shows_matte(const OutputFrame& f) const {
        if (matte_writes.empty()) return f.words == matte_words(matte);
        uint32_t in_force = matte_writes.front().before;
        for (const auto& w : matte_writes) {
            if (w.from_ps <= f.start_ps && f.start_ps < w.to_ps && f.words == matte_words(w.after)) return true;
            if (w.to_ps <= f.start_ps) in_force = w.after;
        }
        return f.words == matte_words(in_force);
    }
    bool loss_matte = false;
    bool tb_hist_valid[2] = {false, false};
    std::vector<double> hist_clear_at;            // pending flag clears, in time order
    double hist_ambiguous_until = -1, hist_ambiguous_from = -1;
    long last_job_index = -1;                     // last job shown since the output reset
    bool shown_since_reset = false;
    long shown = 0, repeated = 0, dropped = 0, matte_frames = 0, black_frames = 0, underflow_words = 0;
    long frames_checked = 0, frames_failed = 0;
    double allow_black_until = -1;
    long allow_matte_before_frame = -1;           // decoder frame index
    double allow_underflow_until = -1;            // frames starting earlier may carry underflows
    int previous_frame_kind = 0;                  // 0 none, 1 job, 2 matte
    double last_matte_start_ps = -1;
    std::vector<double> matte_starts;             // since the last job frame shown

    // Jobs between two shown ones that the owner dropped, each replaced by a
    // newer DONE before a frame start took it. A matte frame start takes a
    // buffer unseen, and an abandoned job never finishes.
    long drops_between(long from, long to) const {
        long count = 0;
        for (long s = from + 1; s < to; ++s) {
            if (jobs[size_t(s)].end_ps < 0) continue;
            double next = -1;
            for (long n = s + 1; n <= to && next < 0; ++n)
                if (jobs[size_t(n)].end_ps >= 0) next = jobs[size_t(n)].end_ps;
            bool taken = false;
            for (double start : matte_starts) taken |= start > jobs[size_t(s)].end_ps + 2e6 && (next < 0 || start < next);
            count += !taken;
        }
        return count;
    }
    bool loss_active = false;

    std::vector<std::string> failures;
    int assertion_errors = 0;
    bool verbose = false;
    double frame_period_out_ps = 0;

    std::function<void()> on_core_edge, on_host_edge;
    double closest_edges_ps = 1e300, last_rise_ps = -1;
    int last_rise_clock = -1;

    // Skew model of the trace units' host-side synchronizers. Each bit that
    // changes at a synchronizer input reaches the first flop after a delay
    // drawn alone for that bit, below the shorter of the two clock periods,
    // the bound the crossing check puts on delay and skew. A host edge that
    // comes before a bit's delay is up takes the bit's old value.
    struct SkewBit {
        double visible_ps = -1;
        bool old = false;
    };
    bool sync_skew = false;
    uint64_t skew_random = 0;
    long skew_changes = 0, skew_held = 0;
    uint64_t skew_input[4][8] = {};
    SkewBit skew_bits[4][8][64];

    double unit_period_ps(int unit) const {
        static const int clock[4] = {CAP, MEM, CORE, FAST};
        return clocks[clock[unit]].period_ps * (unit == 3 ? 2 : 1);
    }
    double skew_draw(double bound_ps) {
        skew_random ^= skew_random << 13;
        skew_random ^= skew_random >> 7;
        skew_random ^= skew_random << 17;
        return bound_ps * double(skew_random >> 11) / double(1ull << 53);
    }
    void skew_start() {
        for (int unit = 0; unit < 4; ++unit)
            for (int n = 0; n < probe_trace_syncs() && n < 8; ++n) skew_input[unit][n] = probe_trace_sync_input(top.get(), unit, n);
        sync_skew = true;
    }
    void skew_track() {
        for (int unit = 0; unit < 4; ++unit) {
            double bound = std::min(unit_period_ps(unit), clocks[HOST].period_ps);
            for (int n = 0; n < probe_trace_syncs() && n < 8; ++n) {
                uint64_t input = probe_trace_sync_input(top.get(), unit, n);
                uint64_t changed = input ^ skew_input[unit][n];
                for (int bit = 0; changed && bit < probe_trace_sync_width(n); ++bit)
                    if ((changed >> bit) & 1) {
                        skew_bits[unit][n][bit].old = (skew_input[unit][n] >> bit) & 1;
                        skew_bits[unit][n][bit].visible_ps = now_ps + skew_draw(bound);
                        ++skew_changes;
                    }
                skew_input[unit][n] = input;
            }
        }
    }
    void skew_apply() {
        for (int unit = 0; unit < 4; ++unit)
            for (int n = 0; n < probe_trace_syncs() && n < 8; ++n) {
                uint64_t stage = probe_trace_sync_get(top.get(), unit, n), taken = stage;
                for (int bit = 0; bit < probe_trace_sync_width(n); ++bit) {
                    const SkewBit& b = skew_bits[unit][n][bit];
                    if (b.visible_ps <= now_ps) continue;
                    taken = (taken & ~(uint64_t(1) << bit)) | (uint64_t(b.old) << bit);
                }
                if (taken != stage) {
                    skew_held += __builtin_popcountll(taken ^ stage);
                    probe_trace_sync_set(top.get(), unit, n, taken);
                }
            }
    }

    explicit Bench(int argc, char** argv, uint64_t seed) {
        context.reset(new VerilatedContext);
        context->commandArgs(argc, argv);
        context->randReset(2);
        context->randSeed(int(seed));
        skew_random = (seed + 1) * 0x9E3779B97F4A7C15ull;
        context->errorLimit(1000000);
        context->fatalOnError(false);
        top.reset(new Vvpu_top{context.get(), "vpu_top"});

        const double mhz[CLOCKS] = {74.25, 54.0, 135.0, 148.5, 60.0};
        const double offset[CLOCKS] = {1234.0, 2345.0, 777.0, 500.0, 3100.0};
        // The seed moves the clock phases, so crossings see other alignments
        for (int i = 0; i < CLOCKS; ++i) {
            clocks[i].period_ps = 1e6 / mhz[i];
            clocks[i].next_ps = offset[i] + double((seed - 1) * 7919u * (i + 3) % 6000u);
        }
        history = vpu_ref::History(p.h_active, p.v_active);
        capture.reset(new vpu_ref::Capture(p.h_active, p.v_active, p.h_total, p.h_total_50));
        vpu_ref::Raster raster{p.h_active, p.v_active, p.h_total, p.v_total, p.v_start};
        decoder.reset(new VideoDecoder(raster, p.h_total_50));
        frame_period_out_ps = frame_period_of(p.h_total);

        sda.init_cycles = sdb.init_cycles = p.init_cycles;
        sda.on_error = sdb.on_error = [this](const std::string& s) { fail(s); };
        usb.on_error = [this](const std::string& s) { fail(s); };
        decoder->on_error = [this](const std::string& s) {
            if (!output_in_reset) fail(s);
        };
        decoder->on_frame = [this](const OutputFrame& f) { output_frame(f); };
        sdb.on_write = [this](uint32_t address, uint32_t) { frame_word_written(address); };
        power_up_planes();

        for (int i = 0; i < CLOCKS; ++i) set_pin(i, false);
        top->arst_n = 0;
        top->usb_rxf_n = 1;
        top->usb_txe_n = 1;
        top->i2c_scl_in = 1;
        top->i2c_sda_in = 1;
        sda.controller_reset(true);
        sdb.controller_reset(true);

        // The model is evaluated once at time zero with arst_n low and every
        // clock low, except the aligned clock, which starts in the phase that
        // +div_phase gives the silicon divider. Built with --x-initial-edge,
        // that evaluation gives every asynchronous reset the falling edge that
        // a four-state simulator sees, so no output keeps its random power-up
        // value until the first clock edge.
        for (int i = 1; i < argc; ++i)
            if (std::strncmp(argv[i], "+div_phase=", 11) == 0) aligned_level = std::atoi(argv[i] + 11) % 2 != 0;
        top->out_clk_aligned = aligned_level;
        eval_all();
        usb.watch(top->usb_oe_n, top->usb_d_oe, 0);
    }

    ~Bench() { top->final(); }

    // LOGGING

    size_t failure_total = 0;
    bool plant_fault = false, planted = false;
    size_t failure_count() const { return failure_total; }
    std::string failure_text(size_t index) const { return index < failures.size() ? failures[index] : "(not kept)"; }

    void fail(const std::string& what) {
        ++failure_total;
        char text[64];
        std::snprintf(text, sizeof text, "%.3f us: ", now_ps * 1e-6);
        if (failures.size() < 100000) failures.push_back(text + what);
        if (verbose || failures.size() <= 20) std::fprintf(stderr, "FAIL %s%s\n", text, what.c_str());
    }

    void note(const char* format, ...) {
        char text[512];
        va_list args;
        va_start(args, format);
        std::vsnprintf(text, sizeof text, format, args);
        va_end(args);
        std::printf("[%10.3f us] %s\n", now_ps * 1e-6, text);
        std::fflush(stdout);
    }

    // PIN SERIALIZER
    // The silicon pin serializer sends one sample per out_clk_fast period.
    // It takes its phase from vout_clk, so pixel 0 leaves in the first half
    // of the pair clock. With serial_own_divider it runs its own toggle
    // instead, which is the fault the serial check must catch.

    bool serial_on = false, serial_own_divider = false;
    bool serial_toggle = false, serial_have_first = false;
    int serial_align = -1;
    uint32_t serial_first = 0, serial_window[3] = {};
    long serial_samples = 0;
    std::unique_ptr<VideoDecoder> serial_decoder;
    std::vector<uint64_t> main_frame_hashes, serial_frame_hashes;

    void serial_start() {
        vpu_ref::Raster raster{p.h_active, p.v_active, p.h_total, p.v_total, p.v_start};
        serial_decoder.reset(new VideoDecoder(raster, p.h_total_50));
        serial_decoder->on_error = [this](const std::string& s) {
            if (!output_in_reset) fail("serial stream: " + s);
        };
        serial_decoder->on_frame = [this](const OutputFrame& f) { serial_frame_hashes.push_back(hash_words(f.words)); };
        serial_on = true;
    }

    void serial_edge(bool vout_rose) {
        serial_toggle = !serial_toggle;
        bool first_half = serial_own_divider ? serial_toggle : vout_rose;
        serial_receive(first_half ? top->vout_pix0 : top->vout_pix1);
    }

    // The receiver pairs samples from the first 3FF 000 000 on Y
    void serial_receive(uint32_t sample) {
        ++serial_samples;
        if (serial_align < 0) {
            serial_window[0] = serial_window[1];
            serial_window[1] = serial_window[2];
            serial_window[2] = sample;
            if ((serial_window[0] >> 10) == 0x3FF && (serial_window[1] >> 10) == 0 && (sample >> 10) == 0) {
                serial_align = int(serial_samples % 2);
                serial_decoder->push(serial_window[0], serial_window[1], now_ps);
                serial_first = sample;
                serial_have_first = true;
            }
            return;
        }
        if (!serial_have_first) {
            serial_first = sample;
            serial_have_first = true;
        } else {
            serial_decoder->push(serial_first, sample, now_ps);
            serial_have_first = false;
        }
    }

    // SOURCE

    void set_source(const vpu_ref::SourceFormat& format, vpu_ref::Pattern pattern) {
        source.reset(new VideoSource(format, std::move(pattern)));
    }

    double field_period_ps() const {
        const auto& f = source->format();
        double frame = double(f.h_total) * f.v_total * clocks[CAP].period_ps;
        return f.interlaced ? frame / 2 : frame / 2;
    }

    // The error counters keep their counts through a loss hold and are
    // cleared by a capture SOFT_RESET
    void capture_reset_begin() {
        capture_in_reset = true;
        trs_errors_kept = trs_errors;
        line_errors_kept = line_errors;
        field_errors_kept = field_errors;
        capture.reset(new vpu_ref::Capture(p.h_active, p.v_active, p.h_total, p.h_total_50));
        input_line_track();
        ++capture_epoch;
        release_ps = -1;
        early.reset();
        release_watch = false;
    }
    void capture_errors_clear() {
        trs_errors = line_errors = field_errors = 0;
        trs_errors_kept = line_errors_kept = field_errors_kept = 0;
    }
    void capture_reset_end() { capture_in_reset = false; }

    void drive_capture() {
        auto sample = source->next();
        ++capture_edges;
        if (clocks[CAP].stopped) return;
        last_capture_edge_ps = now_ps;
        top->vin_data = (uint32_t(sample.first) << 10) | sample.second;
        ++driven_edges;
        if (driven_keep) {
            driven.push_back({top->vin_data, presence_level});
            if (driven.size() > driven_keep) driven.pop_front();
        }
        if (release_watch) watch_release();
        if (early) early_push(sample);
        if (capture_in_reset && release_ps >= 0 && now_ps >= release_ps - 1.0) {
            release_ps = -1;
            if (!(soft_reset_bits & 1)) capture_reset_end();
        }
        if (capture_in_reset) return;
        capture->push(sample.first, sample.second);
        while (capture->has_field()) {
            FieldRecord record{capture_epoch, capture->pop_field(), now_ps};
            history_events(record.field);
            if (verbose)
                note("ref field seq %d parity %d lines %d progressive %d error %d", record.field.seq,
                     record.field.parity, record.field.lines, record.field.progressive, record.field.error);
            fields.push_back(std::move(record));
            if (early) early_compare();
        }
        trs_errors = trs_errors_kept + capture->trs_errors;
        line_errors = line_errors_kept + capture->line_errors;
        field_errors = field_errors_kept + capture->field_errors;
        input_line_track();
    }

    // INPUT_LINE values of the reference capture since a mark. A register
    // read samples the design at an instant the testbench does not know, so
    // it must return one of them.
    std::vector<uint32_t> input_line_values;
    void input_line_mark() { input_line_values.assign(1, capture->input_line()); }
    void input_line_track() {
        if (!input_line_values.empty() && capture->input_line() != input_line_values.back())
            input_line_values.push_back(capture->input_line());
    }

    // RELEASE OF THE REFERENCE CAPTURE AFTER A LOSS
    // The design leaves the loss hold anywhere in the specification's release
    // band, which the presence divider's phase decides. The reference leaves
    // it at the band's end, t_r + T_rel, and a second reference capture
    // released at the band's start runs beside it until both have taken
    // their first field.

    long capture_edges = 0;                       // capture edges, the stopped ones too

    // Input word and modelled presence toggle of each capture edge driven to
    // the design, the newest driven_keep of them, for the capture trace cases
    struct DrivenWord {
        uint32_t vin;
        bool presence;
    };
    size_t driven_keep = 0;
    long driven_edges = 0;                        // capture edges driven to the design
    std::deque<DrivenWord> driven;
    double last_capture_edge_ps = -1;             // last edge driven to the design
    double return_ps = -1;                        // t_r, the first capture edge after the return
    double release_ps = -1;                       // pending release of the reference
    bool release_watch = false;                   // cap_rst_n checked against the band

    double period(int id) const { return 2 * clocks[id].half(); }
    double release_earliest() const { return period(CAP) + (p.return_cycles + 2) * period(CORE); }
    double release_latest() const { return 18 * period(CAP) + (p.return_cycles + 3) * period(CORE); }

    // The loss level's bands of the specification, from the last capture
    // edge before the stop and from the first one after the return
    double detection_earliest() const {
        return -15 * clocks[CAP].period_ps + (p.loss_cycles + 2) * clocks[CORE].period_ps;
    }
    double detection_latest() const { return (p.loss_cycles + 3) * clocks[CORE].period_ps; }
    double level_clear_earliest() const { return (p.return_cycles + 2) * clocks[CORE].period_ps; }
    double level_clear_latest() const {
        return 15 * clocks[CAP].period_ps + (p.return_cycles + 3) * clocks[CORE].period_ps;
    }

    // Capture clocks from t_r to the first and last field start that the
    // first-field rule leaves undecided
    long span_first() const { return long(std::ceil(release_earliest() / period(CAP) - 1e-9)); }
    long span_last() const {
        return long(std::floor((release_latest() + source->format().h_total * period(CAP)) / period(CAP) + 1e-9));
    }

    // Band-start reference and the first fields of both
    struct EarlyCapture {
        std::unique_ptr<vpu_ref::Capture> capture;
        double release_ps;
        bool released = false;
        bool in_span = false;                     // the return was placed in the undecided span
        std::vector<FieldRecord> fields;
        size_t late_first = 0;                    // index in fields of the late reference's first
    };
    std::unique_ptr<EarlyCapture> early;
    int first_field_choice = -1;                  // in-span return: 0 band end, 1 band start

    void early_push(const std::pair<uint16_t, uint16_t>& sample) {
        if (!early->released && now_ps >= early->release_ps - 1.0) early->released = true;
        if (!early->released) return;
        early->capture->push(sample.first, sample.second);
        while (early->capture->has_field()) early->fields.push_back({capture_epoch, early->capture->pop_field(), now_ps});
    }

    static bool same_field(const vpu_ref::Field& a, const vpu_ref::Field& b) {
        return a.seq == b.seq && a.parity == b.parity && a.lines == b.lines && a.error == b.error && a.words == b.words;
    }
    const FieldRecord* late_first() const {
        if (!early || early->late_first >= fields.size()) return nullptr;
        return &fields[early->late_first];
    }

    // Outside the undecided span both references must take the same field
    void early_compare() {
        const FieldRecord* late = late_first();
        if (!late || early->fields.empty()) return;
        if (same_field(late->field, early->fields.front().field)) {
            early.reset();
            return;
        }
        if (early->in_span) return;
        fail("the references released at the start and the end of the release band took different first fields, "
             "with no field starting in the undecided span");
        early.reset();
    }

    // Returned inside the span, the field that the design wrote to channel A
    // for its first job picks the reference, and every later field follows it
    bool field_in_channel_a(const vpu_ref::Field& field) const {
        for (int slot = 0; slot < 8; ++slot) {
            bool whole = true;
            for (int line = 0; line < field.lines && whole; ++line) {
                uint32_t base = uint32_t(slot) * p.slot_words() + uint32_t(line) * p.line_stride();
                for (int k = 0; k < p.words() && whole; ++k)
                    whole = sda.written(base + k) && sda.load(base + k) == field.at(line, k);
            }
            if (whole) return true;
        }
        return false;
    }
    void choose_first_field() {
        const FieldRecord* late = late_first();
        const FieldRecord* start = early->fields.empty() ? nullptr : &early->fields.front();
        bool late_written = late && field_in_channel_a(late->field);
        bool early_written = start && field_in_channel_a(start->field);
        if (late_written == early_written) {
            fail(std::string("the first field after a return in the undecided span is ") +
                 (late_written ? "both reference fields" : "neither reference field"));
            first_field_choice = 0;
            early.reset();
            return;
        }
        first_field_choice = early_written ? 1 : 0;
        if (early_written) {
            fields.erase(fields.begin() + long(early->late_first), fields.end());
            for (auto& record : early->fields) {
                history_events(record.field);
                fields.push_back(std::move(record));
            }
            capture = std::move(early->capture);
        }
        note("first field after the return in the undecided span: %s reference, seq %d parity %d",
             early_written ? "band-start" : "band-end", fields[early->late_first].field.seq,
             fields[early->late_first].field.parity);
        early.reset();
    }

    // Capture out of reset within the band, from the edge at which cap_rst_n
    // is first seen high
    void watch_release() {
        bool up = probe_cap_rst_n(top.get());
        double after = now_ps - return_ps;
        char text[200];
        if (up) {
            release_watch = false;
            if (after >= release_earliest() - 1.0 && after <= release_latest() + 1.0) return;
            std::snprintf(text, sizeof text, "capture left the loss hold %.3f us after the return, outside the band "
                          "of %.3f to %.3f us", after * 1e-6, release_earliest() * 1e-6, release_latest() * 1e-6);
            fail(text);
        } else if (after > release_latest() + 1.0) {
            release_watch = false;
            std::snprintf(text, sizeof text, "capture still in the loss hold %.3f us after the return", after * 1e-6);
            fail(text);
        }
    }

    // Capture clock back after a loss, with the reference's release and the
    // design's release check set up. The clock stays stopped while a field's
    // first active line would begin in the undecided span, where the design
    // may take either field and the reference takes one, unless a directed
    // case places that line `field_start` capture clocks after t_r. Returns
    // the time of the return.
    double capture_clock_back(long field_start = -1, bool in_span = false) {
        auto placed = [&] {
            if (field_start >= 0) return source->to_field_start() == field_start;
            return source->to_field_start(span_first()) > span_last();
        };
        long frame = long(source->format().v_total) * source->format().h_total, held = 0;
        for (; !placed() && held <= frame; ++held) {
            long before = capture_edges;
            while (capture_edges == before) step();
        }
        if (!placed()) fail("no return instant with the field start placed as asked");
        else if (held && field_start < 0) note("capture clock held %ld clocks longer, out of the undecided span", held);

        bool hold_certain = last_capture_edge_ps >= 0 &&
                            now_ps > last_capture_edge_ps + detection_latest() && !(soft_reset_bits & 1);
        double return_at = now_ps;
        start_clock(CAP);
        const ClockGen& c = clocks[CAP];
        return_ps = c.level ? c.next_ps + c.half() : c.next_ps;
        release_ps = return_ps + release_latest();

        early.reset(new EarlyCapture);
        early->capture.reset(new vpu_ref::Capture(p.h_active, p.v_active, p.h_total, p.h_total_50));
        early->release_ps = return_ps + release_earliest();
        early->in_span = in_span;
        early->late_first = fields.size();
        first_field_choice = -1;

        release_watch = hold_certain;
        if (hold_certain && !probe_has_cap_rst_n()) {
            fail("no cap_rst_n probe to check the end of the loss hold against its band");
            release_watch = false;
        }
        if (hold_certain && probe_has_cap_rst_n() && probe_cap_rst_n(top.get()))
            fail("capture not held in reset at a return after a stop longer than loss detection");
        return return_at;
    }

    // Capture clock back after a loss, and the clocks run until the hold has
    // been released and the reference capture is out of reset
    double return_capture_clock(long field_start = -1, bool in_span = false) {
        double return_at = capture_clock_back(field_start, in_span);
        double release_delay = (p.return_cycles + 24) * clocks[CORE].period_ps + 20 * clocks[CAP].period_ps;
        run_until_ps(std::max(return_at + release_delay, release_ps + period(CAP)));
        loss_active = false;
        return return_at;
    }

    // A failed field moves the ring epoch on, and a field whose format
    // differs from the last good one's is a format change. Either clears both
    // history flags when its DONE arrives.
    int last_good_progressive = -1;
    void history_events(const vpu_ref::Field& field) {
        if (field.error) {
            clear_history_at(now_ps);
            return;
        }
        if (last_good_progressive >= 0 && int(field.progressive) != last_good_progressive) clear_history_at(now_ps);
        last_good_progressive = field.progressive;
    }

    // Counters since the last capture reset
    int ref_fields_started() const { return capture->fields_started; }

    // CLOCK LOOP

    void set_pin(int id, bool level) {
        switch (id) {
        case CAP: top->cap_clk = level; break;
        case CORE: top->core_clk = level; break;
        case MEM: top->mem_clk = level; break;
        case FAST: top->out_clk_fast = level; break;
        case HOST: top->host_clk = level; break;
        }
    }

    void step() {
        double t = 1e300;
        for (auto& c : clocks) t = std::min(t, c.next_ps);
        now_ps = t;

        // A drifting clock due to rise on the step of another rising edge is
        // held back by 1 ps. Its phase is arbitrary anyway, and a tie would
        // leave the order of the two edges to each wrapper set.
        int due_rising = 0;
        for (auto& c : clocks) due_rising += c.next_ps <= t + 0.01 && !c.level && !c.stopped;
        if (due_rising > 1)
            for (auto& c : clocks)
                if (c.next_ps <= t + 0.01 && !c.level && !c.stopped && c.ppm != 0) c.next_ps = t + 1.0;

        bool rise[CLOCKS] = {};
        bool aligned_rise = false, need_pre_eval = false, any_rise = false;
        for (int i = 0; i < CLOCKS; ++i) {
            ClockGen& c = clocks[i];
            if (c.next_ps > t + 0.01) continue;
            c.level = !c.level;
            c.next_ps += c.half();
            if (c.stopped) {
                if (c.level && i == CAP) drive_capture();
                continue;
            }
            if (c.level) {
                rise[i] = any_rise = true;
                if (!c.evaluated_low) need_pre_eval = true;
            } else {
                set_pin(i, false);
                c.evaluated_low = false;
            }
        }
        if (!any_rise) return;
        // Rising edges of two domains on one step, and the closest pair apart
        int rising = 0, which = -1;
        for (int i = 0; i < CLOCKS; ++i)
            if (rise[i]) ++rising, which = i;
        if (rising > 1) ++coincident_edges;
        else if (last_rise_clock >= 0 && last_rise_clock != which)
            closest_edges_ps = std::min(closest_edges_ps, t - last_rise_ps);
        last_rise_ps = t;
        last_rise_clock = rising > 1 ? -1 : which;

        if (need_pre_eval) eval_all();

        // Values the models see at this edge
        if (rise[MEM] && top->arst_n) {
            sda.edge(pins_a(), now_ps);
            sdb.edge(pins_b(), now_ps);
        }
        if (rise[HOST]) usb.edge(UsbPins{bool(top->usb_rd_n), bool(top->usb_wr_n), bool(top->usb_oe_n),
                                         bool(top->usb_d_oe), uint8_t(top->usb_d_out)});
        uint32_t pix0 = top->vout_pix0, pix1 = top->vout_pix1;
        bool vout_before = top->vout_clk;

        for (int i = 0; i < CLOCKS; ++i)
            if (rise[i]) set_pin(i, true);
        if (rise[FAST]) {
            aligned_level = !aligned_level;
            top->out_clk_aligned = aligned_level;
            aligned_rise = aligned_level;
        }
        (void)aligned_rise;
        eval_all();
        usb.watch(top->usb_oe_n, top->usb_d_oe, now_ps);
        if (sync_skew) {
            if (rise[HOST]) skew_apply();
            skew_track();
        }
        payload_check.edge(*this, PayloadEdges{rise[CAP], rise[MEM], rise[CORE], rise[HOST]});
        if (rise[HOST]) track_request_bytes(), last_host_rise_ps = now_ps;
        if (rise[CAP]) presence_edge();
        if (rise[CORE]) core_rises_seen.push_back(now_ps);
        while (!core_rises_seen.empty() && core_rises_seen.front() < now_ps - 20e9) core_rises_seen.pop_front();
        watch_loss_level(rise[CORE]);
        if (rise[HOST] && on_host_edge) on_host_edge();

        // Inputs for the next edge
        if (rise[CAP]) drive_capture();
        if (rise[MEM]) {
            top->sda_dq_in = sda.dq_in();
            top->sdb_dq_in = sdb.dq_in();
        }
        if (rise[HOST]) {
            bool rxf_n, txe_n;
            uint8_t d_in;
            usb.drive(top->usb_oe_n, rxf_n, txe_n, d_in);
            top->usb_rxf_n = rxf_n;
            top->usb_txe_n = txe_n;
            top->usb_d_in = d_in;
        }
        if (rise[FAST] && !vout_before && top->vout_clk) {
            // Planted fault: one luma bit of one active sample, to show the checks fire
            if (plant_fault && !planted && decoder->frames() == 8 && decoder->line() == p.v_start + 2) {
                pix0 ^= 0x1000;
                planted = true;
            }
            decoder->push(pix0, pix1, now_ps);
            if (decoder->line_length() != standard_line_seen && decoder->line_length() > 0) {
                standard_line_seen = decoder->line_length();
                frame_period_out_ps = frame_period_of(standard_line_seen);
            }
            if (standard_release_ps >= 0 && decoder->line_length() > 0) {
                check_standard(decoder->line_length(), standard_release_ps, "the first line after the output reset");
                standard_release_ps = -1;
            }
        }
        if (rise[FAST] && serial_on) serial_edge(!vout_before && top->vout_clk);
        if (rise[FAST]) {
            bool level = probe_frame_start(top.get()) != 0;
            if (level && !frame_start_level) {
                frame_starts.push_back(now_ps);
                if (frame_starts.size() > 8) frame_starts.pop_front();
            }
            frame_start_level = level;
        }
        if (rise[CORE]) {
            if (core_write_next) core_writes.push_back({now_ps, 0x3000 | int(core_write_next - 1)});
            core_write_next = probe_core_write(top.get());
            if (probe_job_start(top.get())) job_started();
            if (on_core_edge) on_core_edge();
        }
        i2c.step(top->i2c_scl_oe, top->i2c_sda_oe, now_ps);
        top->i2c_scl_in = i2c.scl_to_master();
        top->i2c_sda_in = i2c.sda_to_master();
    }

    void eval_all() {
        top->eval();
        for (auto& c : clocks) c.evaluated_low = true;
        int errors = context->errorCount();
        if (errors > assertion_errors) {
            fail("simulation $error (" + std::to_string(errors - assertion_errors) + " new)");
            assertion_errors = errors;
        }
        if (context->gotFinish()) {
            fail("design called $finish");
            context->gotFinish(false);
        }
    }

    SdramPins pins_a() const {
        return SdramPins{bool(top->sda_cs_n), bool(top->sda_ras_n), bool(top->sda_cas_n), bool(top->sda_we_n),
                         bool(top->sda_cke), int(top->sda_ba), int(top->sda_addr), int(top->sda_dqm),
                         uint32_t(top->sda_dq_out), bool(top->sda_dq_oe)};
    }
    SdramPins pins_b() const {
        return SdramPins{bool(top->sdb_cs_n), bool(top->sdb_ras_n), bool(top->sdb_cas_n), bool(top->sdb_we_n),
                         bool(top->sdb_cke), int(top->sdb_ba), int(top->sdb_addr), int(top->sdb_dqm),
                         uint32_t(top->sdb_dq_out), bool(top->sdb_dq_oe)};
    }

    // Core register writes at the edge that writes them, and the output
    // raster's frame starts (line 1, clock 0)
    struct CoreWrite {
        double landed_ps;
        int address;
    };
    std::vector<CoreWrite> core_writes;
    uint32_t core_write_next = 0;                 // address + 1 of the write due at the next core edge
    std::deque<double> frame_starts;
    bool frame_start_level = false;

    // First write to an address that landed after a time, or -1
    double landed_after(int address, double after_ps) const {
        double first = -1;
        for (auto it = core_writes.rbegin(); it != core_writes.rend() && it->landed_ps > after_ps; ++it)
            if (it->address == address) first = it->landed_ps;
        return first;
    }

    void run_for(double us) { run_until_ps(now_ps + us * 1e6); }
    void run_until_ps(double t) {
        while (now_ps < t) step();
    }
    // Returns false on timeout
    bool run_until(const std::function<bool()>& done, double timeout_us) {
        double limit = now_ps + timeout_us * 1e6;
        while (!done()) {
            if (now_ps > limit) return false;
            step();
        }
        return true;
    }

    void stop_clock(int id) {
        if (id == CAP && !clocks[CAP].stopped) input_stopped();
        clocks[id].stopped = true;
        set_pin(id, false);
    }
    void start_clock(int id) {
        if (id == CAP && clocks[CAP].stopped) return_pending = true;
        clocks[id].stopped = false;
    }

    void power_on(double hold_us = 0.4) {
        double asserted = now_ps;
        top->arst_n = 0;
        run_for(hold_us);
        top->arst_n = 1;
        if (standard_register != 0) standard_writes.push_back({asserted, now_ps, 0});
        standard_register = 0;
        capture_reset_end();
        output_in_reset = false;
    }

    // HOST PACKETS

    bool wait_bytes(size_t count, double timeout_us = 200) {
        return run_until([&] { return usb.received() >= count; }, timeout_us);
    }

    // The mirror's side of a register write or a graphics plane write as it
    // is sent, true when it is mirrored and its reply must be told too
    bool mirror_register_sent(int address, uint32_t data) {
        if (!CoreState::mirrored(address)) return false;
        HostWrite write;
        write.address = address;
        write.data = data;
        host_write_sent(write);
        return true;
    }
    bool mirror_plane_sent(int channel, uint32_t address, const std::vector<uint32_t>& words) {
        uint32_t base = gfx_base(), size = gfx_plane_words();
        bool plane = channel == 0 && address >= base && address + words.size() <= base + 2 * size &&
                     (address - base) / size == (address + words.size() - 1 - base) / size;
        if (!plane) return false;
        HostWrite write;
        write.address = -1;
        write.plane = int((address - base) / size);
        write.offset = (address - base) % size;
        write.words = words;
        host_write_sent(write);
        return true;
    }

    int reg_write(int address, uint32_t data) {
        bool mirrored = mirror_register_sent(address, data);
        usb.clear_received();
        usb.send({0x01, uint8_t(address >> 8), uint8_t(address), uint8_t(data >> 24), uint8_t(data >> 16),
                  uint8_t(data >> 8), uint8_t(data)});
        int status = reply_write(0x81);
        if (mirrored) host_write_answered(status == OK);
        if (address == reg::OUTPUT_STANDARD) standard_written(data, status);
        return status;
    }
    // A register write sent without waiting for its reply
    std::deque<bool> queued_mirrored;
    void queue_reg_write(int address, uint32_t data) {
        bool mirrored = mirror_register_sent(address, data);
        queued_mirrored.push_back(mirrored);
        usb.send({0x01, uint8_t(address >> 8), uint8_t(address), uint8_t(data >> 24), uint8_t(data >> 16),
                  uint8_t(data >> 8), uint8_t(data)});
    }
    int queued_reply() {
        bool mirrored = !queued_mirrored.empty() && queued_mirrored.front();
        if (!queued_mirrored.empty()) queued_mirrored.pop_front();
        int status = reply_write(0x81);
        if (mirrored) host_write_answered(status == OK);
        return status;
    }

    int reply_write(int opcode) {
        if (!wait_bytes(2)) {
            fail("no reply to a host request");
            return NO_REPLY;
        }
        int code = usb.take(), status = usb.take();
        if (code != opcode) fail("reply opcode " + std::to_string(code) + ", expected " + std::to_string(opcode));
        return status;
    }

    int reg_read(int address, uint32_t& data) {
        usb.clear_received();
        usb.send({0x02, uint8_t(address >> 8), uint8_t(address)});
        return reply_read(data);
    }
    int reply_read(uint32_t& data) {
        data = 0;
        if (!wait_bytes(6)) {
            fail("no reply to a register read");
            return NO_REPLY;
        }
        int code = usb.take(), status = usb.take();
        for (int i = 0; i < 4; ++i) data = (data << 8) | usb.take();
        if (code != 0x82) fail("register read reply opcode " + std::to_string(code));
        return status;
    }
    uint32_t read_ok(int address) {
        uint32_t data = 0;
        int status = reg_read(address, data);
        if (status != OK) {
            char text[80];
            std::snprintf(text, sizeof text, "register 0x%04x read status %d", address, status);
            fail(text);
        }
        return data;
    }
    void write_ok(int address, uint32_t data) {
        int status = reg_write(address, data);
        if (status != OK) {
            char text[80];
            std::snprintf(text, sizeof text, "register 0x%04x write status %d", address, status);
            fail(text);
        }
    }

    static std::vector<uint8_t> target_bytes(int channel, uint32_t address) {
        uint32_t target = (uint32_t(channel) << 24) | (address & 0xFFFFFF);
        return {uint8_t(target >> 24), uint8_t(target >> 16), uint8_t(target >> 8), uint8_t(target)};
    }

    int mem_write(int channel, uint32_t address, const std::vector<uint32_t>& words) {
        bool plane = mirror_plane_sent(channel, address, words);
        int status = mem_write_raw(channel, address, words);
        if (plane) host_write_answered(status == OK);
        return status;
    }
    int mem_write_raw(int channel, uint32_t address, const std::vector<uint32_t>& words) {
        usb.clear_received();
        std::vector<uint8_t> bytes{0x03};
        auto t = target_bytes(channel, address);
        bytes.insert(bytes.end(), t.begin(), t.end());
        int count = int(words.size()) - 1;
        bytes.push_back(uint8_t(count >> 8));
        bytes.push_back(uint8_t(count));
        for (uint32_t w : words) {
            bytes.push_back(uint8_t(w >> 24));
            bytes.push_back(uint8_t(w >> 16));
            bytes.push_back(uint8_t(w >> 8));
            bytes.push_back(uint8_t(w));
        }
        usb.send(bytes);
        return reply_write(0x83);
    }

    int mem_read(int channel, uint32_t address, int count, std::vector<uint32_t>& words) {
        usb.clear_received();
        std::vector<uint8_t> bytes{0x04};
        auto t = target_bytes(channel, address);
        bytes.insert(bytes.end(), t.begin(), t.end());
        bytes.push_back(uint8_t((count - 1) >> 8));
        bytes.push_back(uint8_t(count - 1));
        usb.send(bytes);
        words.clear();
        if (!wait_bytes(2)) {
            fail("no reply to a memory read");
            return NO_REPLY;
        }
        int code = usb.take(), status = usb.take();
        if (code != 0x84) fail("memory read reply opcode " + std::to_string(code));
        if (status != OK) return status;
        if (!wait_bytes(size_t(4 * count))) {
            fail("memory read reply short");
            return NO_REPLY;
        }
        for (int n = 0; n < count; ++n) {
            uint32_t w = 0;
            for (int i = 0; i < 4; ++i) w = (w << 8) | usb.take();
            words.push_back(w);
        }
        return status;
    }

    // Soft reset of domains by SOFT_RESET bits, with the tb models told
    uint32_t soft_reset_bits = 0;
    bool output_in_reset = false;
    double memory_reset_at = -1;

    int set_soft_reset(uint32_t bits) {
        soft_reset_models(bits, false);
        int status = reg_write(reg::HOST_SOFT_RESET, bits);
        soft_reset_models(bits, true);
        return status;
    }

    // The models' side of a SOFT_RESET write, called as it is sent and again
    // once its reply has come
    void soft_reset_models(uint32_t bits, bool answered) {
        uint32_t rising = bits & ~soft_reset_bits, falling = soft_reset_bits & ~bits;
        if (!answered) {
            if (rising & 4) core_reset_sending = true;
            if (rising & 1) {
                capture_reset_begin();
                capture_errors_clear();
            }
            if (rising & 8) {
                output_in_reset = true;
                decoder->relock();
            }
            return;
        }
        core_reset_sending = false;
        for (int bit : {2, 4})
            if (rising & bit) {
                StaleReset reset{now_ps, 1e300, bit == 4, -1};
                reset.assert_from = request_last_ps + clocks[HOST].period_ps;
                reset.assert_to = reply_first_ps;
                stale_resets.push_back(reset);
            }
        for (int bit : {2, 4})
            if (falling & bit) stale_released(bit == 4, reply_first_ps);
        if (rising & 2) {
            sda.controller_reset(false);
            sdb.controller_reset(false);
            memory_reset_at = now_ps;
            clear_history_at(now_ps);
            allow_black_until = 1e300;
        }
        if (rising & 4) {
            clear_history_at(now_ps);
            core_registers_reset();
        }
        if (falling & 1) capture_reset_end();
        if (falling & 2) memory_released();
        if (falling & 8) {
            output_in_reset = false;
            output_reset_done();
        }
        soft_reset_bits = bits;
    }

    // The testbench's side of a release whose write was sent by hand
    void soft_reset_released(uint32_t bits) {
        for (int bit : {2, 4})
            if (bits & soft_reset_bits & bit) stale_released(bit == 4, now_ps);
        if (bits & 1) capture_reset_end();
        if (bits & 2) memory_released();
        if (bits & 8) {
            output_in_reset = false;
            output_reset_done();
        }
        soft_reset_bits &= ~bits;
    }

    // Frames that start while the memory domain is in reset may be black
    void memory_released() { allow_black_until = now_ps + 0.05 * frame_period_out_ps; }

    // OUTPUT STANDARD

    // The register as the bench wrote it, and every write that stored a code
    // with the span in which it landed (last request byte to first reply
    // byte). A frame takes the register at its start, so one that starts
    // inside a span may have either standard, but the frames never go back.
    struct StandardWrite {
        double from_ps, to_ps;
        int code;
    };
    int standard_register = 0;
    std::vector<StandardWrite> standard_writes;
    size_t standard_taken = 0;                    // writes that a frame has shown
    long standard_frames = 0;                     // frames checked
    int standard_line_seen = 0;
    double standard_release_ps = -1;              // output released, its first line not yet decoded

    int standard_h_total(int code) const { return code ? p.h_total_50 : p.h_total; }
    double frame_period_of(int h_total) const { return double(h_total) / 2 * p.v_total * output_clock(); }
    double frame_period_longest_ps() const { return frame_period_of(std::max(p.h_total, p.h_total_50)); }
    int standard_after(size_t writes) const { return writes == 0 ? 0 : standard_writes[writes - 1].code; }

    // Codes 2 and 3 are ignored, and a refused write stores nothing. The
    // link gives the time its request was complete, and the reply is now.
    void standard_written(uint32_t data, int status, double from_ps = -1) {
        if (status != OK || (data & 3) > 1) return;
        if (from_ps >= 0) standard_writes.push_back({from_ps, now_ps, int(data & 1)});
        else standard_writes.push_back({request_last_ps, reply_first_ps, int(data & 1)});
        standard_register = int(data & 1);
    }

    // The formatter takes the register in the clock of the frame start, a
    // clock after a write that landed by then. The first frame after an
    // output reset starts at the release, and the decoder locks inside its
    // line 1, so that line is checked alone.
    void check_standard(const OutputFrame& f) {
        char what[80];
        std::snprintf(what, sizeof what, "output frame %ld (line 1 at %.3f us)", f.index, f.start_ps * 1e-6);
        check_standard(f.h_total, frame_start_of(f.start_ps), what);
    }
    void check_standard(int h_total, double start, const char* what) {
        double slack = 2 * output_clock();
        size_t sure = standard_taken, maybe = standard_taken;
        for (size_t n = standard_taken; n < standard_writes.size(); ++n) {
            if (standard_writes[n].to_ps + slack <= start) sure = n + 1;
            if (standard_writes[n].from_ps <= start) maybe = n + 1;
        }
        ++standard_frames;
        for (size_t k = sure; k <= maybe; ++k)
            if (standard_h_total(standard_after(k)) == h_total) {
                standard_taken = k;
                return;
            }
        char text[200];
        std::snprintf(text, sizeof text, "%s has %d-sample lines, the register held %s", what, h_total,
                      sure == maybe ? (standard_after(sure) ? "1080p50" : "1080p60") : "each standard in turn");
        fail(text);
        standard_taken = sure;
    }

    // HISTORY FLAGS

    void clear_history_at(double t) { hist_clear_at.push_back(t); }

    // OUTPUT FRAMES

    static uint64_t word10(uint32_t w) {
        using namespace vpu_ref;
        uint32_t pix0 = (uint32_t(extend8(pair_y0(w))) << 10) | extend8(pair_cb(w));
        uint32_t pix1 = (uint32_t(extend8(pair_y1(w))) << 10) | extend8(pair_cr(w));
        return (uint64_t(pix0) << 20) | pix1;
    }
    static uint64_t hash_words(const std::vector<uint64_t>& words) {
        uint64_t h = 0xCBF29CE484222325ull;
        for (uint64_t w : words) {
            h ^= w;
            h *= 0x100000001B3ull;
            h ^= h >> 29;
        }
        return h;
    }
    std::vector<uint64_t> frame_words(const vpu_ref::Frame& f) const {
        std::vector<uint64_t> words(f.words.size());
        for (size_t n = 0; n < f.words.size(); ++n) words[n] = word10(f.words[n]);
        return words;
    }
    std::vector<uint64_t> matte_words(uint32_t value) const {
        uint32_t pair = vpu_ref::pack_pair(uint8_t(value >> 16), uint8_t(value >> 8), uint8_t(value >> 16), uint8_t(value));
        return std::vector<uint64_t>(size_t(p.v_active) * p.words(), word10(pair));
    }

    void output_reset_done() {
        standard_release_ps = now_ps;
        last_job_index_at_reset = last_job_index;
        shown_since_reset = false;
        previous_frame_kind = 0;
        shown = repeated = dropped = matte_frames = black_frames = underflow_words = 0;
        counting_since_reset = true;
    }
    long last_job_index_at_reset = -1;
    bool counting_since_reset = true;

    const FieldRecord* find_field(int seq, int epoch_hint, double before_ps) const {
        for (auto it = fields.rbegin(); it != fields.rend(); ++it) {
            if (it->end_ps > before_ps) continue;
            if (it->field.seq != (seq & 0xFFFF)) continue;
            if (epoch_hint >= 0 && it->epoch != epoch_hint) continue;
            return &*it;
        }
        return nullptr;
    }

    // CORE REGISTER MIRROR

    uint32_t gfx_base() const {
        vpu_ref::Sizes sizes(p.h_active, p.v_active);
        return uint32_t(8 * sizes.slot_words + 2 * sizes.hist_plane_words);
    }
    uint32_t gfx_plane_words() const {
        return uint32_t(p.v_active * vpu_ref::Sizes(p.h_active, p.v_active).gfx_stride);
    }

    // A plane the host never wrote holds what the SDRAM held at power-up
    void power_up_planes() {
        for (int g = 0; g < 2; ++g) {
            auto words = std::make_shared<std::vector<uint32_t>>(gfx_plane_words());
            for (uint32_t n = 0; n < words->size(); ++n) (*words)[n] = sda.power_up(gfx_base() + g * gfx_plane_words() + n);
            core_now.planes[g] = words;
        }
    }

    // A plane loaded straight into the SDRAM model, for full-size runs
    void preload_plane(int g, const std::vector<uint32_t>& words) {
        auto plane = std::make_shared<std::vector<uint32_t>>(words);
        plane->resize(gfx_plane_words());
        for (uint32_t n = 0; n < plane->size(); ++n) sda.preload(gfx_base() + g * gfx_plane_words() + n, (*plane)[n]);
        core_now.planes[g] = plane;
    }

    static void apply_write(CoreState& state, const HostWrite& write) {
        if (write.address >= 0) {
            state.apply(write.address, write.data);
            return;
        }
        auto plane = std::make_shared<std::vector<uint32_t>>(*state.planes[write.plane]);
        for (size_t n = 0; n < write.words.size(); ++n) (*plane)[write.offset + n] = write.words[n];
        state.planes[write.plane] = plane;
    }

    void host_write_sent(HostWrite write) {
        write.sent_ps = now_ps;
        if (write.address >= 0 && CoreState::layer_job_start(write.address)) ++layer_writes_sent;
        in_flight.push_back(write);
        ++write_serial;
    }

    // The write landed somewhere between its sending and its reply. One that
    // acts at once gives the running job another variant.
    void host_write_answered(bool ok) {
        if (in_flight.empty()) return;
        HostWrite write = in_flight.front();
        in_flight.pop_front();
        if (write.address >= 0 && CoreState::layer_job_start(write.address)) ++layer_writes_answered;
        long serial = write_serial - long(in_flight.size());
        if (!ok) return;
        apply_write(core_now, write);
        if (!write.at_once() || jobs.empty() || serial <= job_write_serial) return;
        Job& job = jobs.back();
        if (job.written && write.sent_ps > job_written_ps) return;
        for (auto& outcome : job.outcomes) {
            if (job.videos.empty()) break;
            auto words = compose_words(job, outcome, core_now);
            if (words != outcome.variants.back()) outcome.variants.push_back(std::move(words));
        }
    }

    // A core reset returns every register to its reset value
    void core_registers_reset() {
        core_now.reset_registers();
        for (const HostWrite& write : in_flight)
            if (write.address >= 0 && CoreState::layer_job_start(write.address)) ++layer_writes_answered;
        in_flight.clear();
        layer_answered_at_job = layer_writes_answered;
        last_core_reset_ps = now_ps;
    }

    std::vector<uint64_t> compose_words(const Job& job, const Outcome& outcome, const CoreState& data) const {
        vpu_ref::LayerSettings layers = outcome.start.layers;
        for (int i = 0; i < 16; ++i) layers.char_colour[i] = data.layers.char_colour[i];
        int g = (layers.gfx_control >> 1) & 1;
        return frame_words(vpu_ref::compose(job.videos[outcome.video], layers, data.memories, *data.planes[g]));
    }

    static bool same_taken(const CoreState& a, const CoreState& b) {
        const auto &x = a.deint, &y = b.deint;
        const auto &l = a.layers, &m = b.layers;
        return x.mode == y.mode && x.weights == y.weights && x.coring == y.coring && x.gain == y.gain &&
               x.vtap == y.vtap && x.edge == y.edge && l.key_control == m.key_control && l.luma_key == m.luma_key &&
               l.chroma_key == m.chroma_key && l.chroma_radius == m.chroma_radius && l.chroma_gain == m.chroma_gain &&
               l.video_alpha == m.video_alpha && l.blend_matte == m.blend_matte && l.gfx_control == m.gfx_control &&
               l.gfx_alpha == m.gfx_alpha && l.char_control == m.char_control && l.char_origin == m.char_origin &&
               l.char_size == m.char_size && l.char_alpha == m.char_alpha && l.tally_control == m.tally_control &&
               l.tally_thickness == m.tally_thickness && l.tally_colour[0] == m.tally_colour[0] &&
               l.tally_colour[1] == m.tally_colour[1] && l.tally_colour[2] == m.tally_colour[2];
    }
    static bool same_deint(const vpu_ref::DeintSettings& x, const vpu_ref::DeintSettings& y) {
        return x.mode == y.mode && x.weights == y.weights && x.coring == y.coring && x.gain == y.gain &&
               x.vtap == y.vtap && x.edge == y.edge;
    }
    static bool uses_history(const vpu_ref::DeintSettings& d) {
        return d.mode == vpu_ref::DI_ADAPTIVE || d.mode == vpu_ref::DI_BLEND;
    }

    double job_written_ps = -1;

    // Loss job bookkeeping
    long layer_writes_sent = 0, layer_writes_answered = 0;
    long layer_answered_at_job = 0;               // answered when the last job started
    double last_core_reset_ps = -1;

    void frame_word_written(uint32_t address) {
        if (jobs.empty() || jobs.back().written) return;
        Job& job = jobs.back();
        if (address != job.buf_base + uint32_t(p.v_active - 1) * p.line_stride() + uint32_t(p.words() - 1)) return;
        job.written = true;
        job.end_ps = now_ps;
        job_written_ps = now_ps;
        for (auto& reset : stale_resets)
            if (reset.cleared_ps < 0 && job.time_ps > reset.reset_ps) reset.cleared_ps = now_ps;
    }

    // INPUT LOSS AND THE STALE HELD FRAME

    // The presence divider is modelled from the power-on reset. Its reset
    // synchronizer lets it count from the third capture edge with arst_n
    // high, so it toggles on the 18th edge that reaches the design and on
    // every 16th after, and a stop freezes its count. The last toggle before
    // a stop and the first after a return are then known to the edge, and
    // with them the core clock on which the loss level is set and cleared.
    long presence_edges = 0;
    bool presence_level = false;
    double presence_toggle_ps = -1;
    double last_capture_rise_ps = -1;
    bool return_pending = false, presence_mismatch = false;

    // A stop of the capture clock from t_s (its last edge) to t_r (its first
    // edge after the return)
    struct InputStop {
        double stop_ps, return_ps;
        double toggle_ps;                         // last toggle before the stop
        bool toggle_level;
        double first_toggle_ps = 1e300;           // first toggle after the return
    };
    std::vector<InputStop> input_stops;

    void input_stopped() { input_stops.push_back({last_capture_rise_ps, 1e300, presence_toggle_ps, presence_level}); }

    void presence_edge() {
        last_capture_rise_ps = now_ps;
        if (return_pending && !input_stops.empty()) input_stops.back().return_ps = now_ps;
        return_pending = false;
        presence_edges = top->arst_n ? presence_edges + 1 : 0;
        if (!top->arst_n) presence_level = false;
        if (presence_edges >= 18 && (presence_edges - 2) % 16 == 0) {
            presence_level = !presence_level;
            presence_toggle_ps = now_ps;
            if (!input_stops.empty() && input_stops.back().return_ps <= now_ps &&
                input_stops.back().first_toggle_ps > 1e299)
                input_stops.back().first_toggle_ps = now_ps;
        }
        if (probe_has_presence_toggle() && !presence_mismatch &&
            (probe_presence_toggle(top.get()) != 0) != presence_level) {
            presence_mismatch = true;
            fail("presence toggle differs from the divider model at capture edge " + std::to_string(presence_edges));
        }
    }

    // The nth core clock edge after t, from the edges seen and, past the
    // last of them, from the clock's period
    std::deque<double> core_rises_seen;
    double core_edge_after(double t, int n) const {
        if (t > 1e299) return 1e300;
        const double period = 2 * clocks[CORE].half();
        // The core clock never drifts, so an edge older than the kept ones
        // follows from the oldest kept edge and the period.
        if (core_rises_seen.empty()) return t + n * period;
        if (t < core_rises_seen.front())
            return core_rises_seen.front() + (std::floor((t - core_rises_seen.front()) / period) + n) * period;
        if (t >= core_rises_seen.back())
            return core_rises_seen.back() + (std::floor((t - core_rises_seen.back()) / period) + n) * period;
        size_t first = size_t(std::upper_bound(core_rises_seen.begin(), core_rises_seen.end(), t) - core_rises_seen.begin());
        size_t index = first + size_t(n - 1);
        if (index < core_rises_seen.size()) return core_rises_seen[index];
        return core_rises_seen.back() + double(index + 1 - core_rises_seen.size()) * period;
    }

    // Host edges on which the last byte of a request was taken and the first
    // byte of its reply was given, which bound the landing of a write
    double last_host_rise_ps = 0;
    uint64_t request_bytes_seen = 0;
    size_t reply_bytes_seen = 0;
    double request_last_ps = 0, reply_first_ps = 0;
    void track_request_bytes() {
        if (usb.consumed() != request_bytes_seen) request_last_ps = now_ps;
        request_bytes_seen = usb.consumed();
        if (usb.received() > 0 && reply_bytes_seen == 0) reply_first_ps = now_ps;
        reply_bytes_seen = usb.received();
    }

    // A core or memory reset sets stale_reset, and the DONE of the first job
    // that finishes after it clears it. Its SOFT_RESET writes land somewhere
    // in the spans kept here.
    struct StaleReset {
        double reset_ps, release_ps;
        bool core;
        double cleared_ps;
        double assert_from = 0, assert_to = 0;
        double release_from = 1e300, release_to = 1e300;
    };
    std::vector<StaleReset> stale_resets;
    void stale_released(bool core, double landed_by) {
        for (auto& reset : stale_resets)
            if (reset.core == core && reset.release_ps > 1e299) {
                reset.release_ps = now_ps;
                reset.release_from = request_last_ps + clocks[HOST].period_ps;
                reset.release_to = landed_by;
            }
    }

    // The core's loss level, set and cleared each between an earliest and a
    // latest instant. They are equal except after a core reset, whose write
    // lands somewhere between the last byte of its request and its reply.
    struct LevelSpan {
        double rise_early, rise_late, fall_early = 1e300, fall_late = 1e300;
        bool certain = true;                      // false when the return may have come in time
        size_t stop;
        bool after_reset = false;
    };
    std::vector<LevelSpan> level_spans() const {
        std::vector<LevelSpan> spans;
        const int lose = p.loss_cycles, back = p.return_cycles;
        for (size_t n = 0; n < input_stops.size(); ++n) {
            const InputStop& stop = input_stops[n];
            if (stop.toggle_ps < 0) continue;

            // Declared LOSS_CYCLES + 3 core clocks after the last toggle, two
            // for its synchronizer and one to restart the quiet count
            double set = core_edge_after(stop.toggle_ps, lose + 3);
            LevelSpan span{set, set};
            span.stop = n;

            // The toggle after the return reaches loss_detect two core clocks
            // later, and a loss not declared by then never is
            double toggle_seen = core_edge_after(stop.first_toggle_ps, 2);
            double next_stop = n + 1 < input_stops.size() ? input_stops[n + 1].stop_ps : 1e300;

            // A core reset clears the level, and loss_detect counts from 0 once
            // core_rst_n rises on the second core clock after the release. A
            // stopped toggle that is high makes one more edge in its synchronizer.
            for (const auto& reset : stale_resets) {
                if (!reset.core || reset.release_to < stop.stop_ps || reset.assert_from > std::min(toggle_seen, next_stop))
                    continue;
                if (reset.assert_from >= span.rise_late) {
                    LevelSpan closed = span;
                    closed.fall_early = reset.assert_from;
                    closed.fall_late = reset.assert_to;
                    spans.push_back(closed);
                }
                int count = stop.toggle_level ? lose + 3 : lose;
                span.rise_early = core_edge_after(core_edge_after(reset.release_from, 2), count);
                span.rise_late = core_edge_after(core_edge_after(reset.release_to, 2), count);
                span.after_reset = true;
            }
            if (toggle_seen < span.rise_early) continue;
            span.certain = toggle_seen >= span.rise_late;

            // Released RETURN_CYCLES + 3 core clocks after the first toggle
            span.fall_early = span.fall_late = core_edge_after(stop.first_toggle_ps, back + 3);
            spans.push_back(span);
        }
        return spans;
    }

    // A change at t reaches the output through two flops, and the frame is
    // decided one output clock after its start. A frame start therefore sees
    // the change if it came before the start, and for certain if it came
    // one output clock before it.
    double output_clock() const { return 2 * clocks[FAST].period_ps; }
    bool seen_by(double change_ps, double start, bool certain) const {
        return certain ? change_ps + output_clock() <= start : change_ps < start;
    }

    // The raster's frame start of a frame dated by the decoder, which receives
    // its line 1 three output clocks later
    double frame_start_of(double line_one_ps) const { return line_one_ps - 3 * 2 * clocks[FAST].period_ps; }

    bool level_at(double t, bool certain) const {
        double start = frame_start_of(t);
        for (const auto& span : level_spans()) {
            if (certain && span.certain && seen_by(span.rise_late, start, true) && !seen_by(span.fall_early, start, false))
                return true;
            if (!certain && seen_by(span.rise_early, start, false) && !seen_by(span.fall_late, start, true)) return true;
        }
        return false;
    }

    // Whether the held frame is stale at a frame start, for certain or
    // possibly. stale is set one core clock after the first loss level that
    // meets stale_reset. After a core reset that is the first level set after
    // its release. A memory reset sets stale_reset by the ring port's far
    // reset at a time that the testbench does not model, so its window is
    // taken from the reset's assertion and from 1 us after its release. The
    // GRANT that clears stale follows the clearing job's last word within
    // 2 us, and a later core reset clears it at once.
    bool stale_at(double t, bool certain) const {
        double start = frame_start_of(t);
        auto spans = level_spans();
        for (size_t n = 0; n < stale_resets.size(); ++n) {
            const auto& reset = stale_resets[n];
            double cleared = reset.cleared_ps < 0 ? 1e300 : reset.cleared_ps;
            double end_early = 1e300, end_late = 1e300;
            for (size_t k = n + 1; k < stale_resets.size() && end_early > 1e299; ++k)
                if (stale_resets[k].core) {
                    end_early = stale_resets[k].assert_from;
                    end_late = stale_resets[k].assert_to;
                }
            for (const auto& span : spans) {
                double on_early = core_edge_after(span.rise_early, 1), on_late = core_edge_after(span.rise_late, 1);
                bool sure = span.certain;
                if (reset.core) {
                    if (span.rise_early < reset.release_from) continue;
                } else {
                    if (span.fall_late <= reset.assert_from) continue;
                    on_early = std::max(on_early, reset.assert_from);
                    on_late = std::max(on_late, reset.release_ps + 1e6);
                    sure = sure && span.fall_early > on_late;
                }
                if (on_early >= cleared) continue;
                if (certain && sure && seen_by(on_late, start, true) && start < cleared && !seen_by(end_early, start, false))
                    return true;
                if (!certain && seen_by(on_early, start, false) && start <= cleared + 2e6 && !seen_by(end_late, start, true))
                    return true;
            }
        }
        return false;
    }
    // Where the level or stale is set after a core reset's release, for a
    // write that lands between from and to
    void set_after_release(double from, double to, bool toggle_level, bool stale, double& early, double& late) const {
        int count = (toggle_level ? p.loss_cycles + 3 : p.loss_cycles) + (stale ? 1 : 0);
        early = core_edge_after(core_edge_after(from, 2), count);
        late = core_edge_after(core_edge_after(to, 2), count);
    }

    // Next rising edge of a clock's generator, which runs on through a stop
    double next_rise(int id) const {
        const ClockGen& c = clocks[id];
        return c.level ? c.next_ps + c.half() : c.next_ps;
    }
    // The first raster frame start at or after t, from the last one seen.
    // The frame in progress has the decoded line length once its line 1 has
    // ended, and every later frame the standard in the register.
    double frame_start_from(double t) const {
        double last = frame_starts.empty() ? 0 : frame_starts.back();
        double later = frame_period_of(standard_h_total(standard_register)), period = frame_period_out_ps;
        if (now_ps < last + frame_period_longest_ps() / p.v_total + 6 * output_clock()) period = later;
        if (t <= last + period) return last + std::ceil((t - last) / period - 1e-9) * period;
        last += period;
        return last + std::ceil((t - last) / later - 1e-9) * later;
    }
    // A frame start one output clock on either side of a change that lands
    // between early and late: the first that sees it for certain, or the
    // last that cannot see it
    bool placed(double start, double early, double late, bool seen) const {
        double clock = output_clock();
        return seen ? start >= late + clock && start < late + 2 * clock : start <= early && start > early - clock;
    }

    bool matte_due(double t, bool certain) const {
        return stale_at(t, certain) || (loss_matte && level_at(t, certain));
    }

    // The core's loss level and LOSS_EVENTS, where the build carries them.
    // Each change of the level is held against the model and the
    // specification's bands once the writes that place it have been answered.
    struct LevelChange {
        double at_ps;
        bool level;
    };
    std::vector<LevelChange> level_changes;
    size_t level_changes_checked = 0;
    bool level_seen = false, core_reset_sending = false;
    uint32_t loss_events_seen = 0;
    int edges_since_rise = -1;
    long loss_levels_checked = 0;
    void watch_loss_level(bool core_edge) {
        if (!probe_has_loss_level()) return;
        if (core_edge && edges_since_rise >= 0) ++edges_since_rise;
        bool level = probe_loss_level(top.get()) != 0;
        if (level != level_seen) {
            level_changes.push_back({now_ps, level});
            if (level) edges_since_rise = 0;
            level_seen = level;
        }
        if (!core_edge) return;
        uint32_t events = probe_loss_events(top.get());
        bool in_reset = core_reset_sending || (soft_reset_bits & 4);
        if (events != loss_events_seen && !(events == 0 && in_reset) &&
            !(events == loss_events_seen + 1 && edges_since_rise == 2))
            fail("LOSS_EVENTS went from " + std::to_string(loss_events_seen) + " to " + std::to_string(events) +
                 (edges_since_rise < 0 ? " with no loss declared"
                                       : " " + std::to_string(edges_since_rise) + " core clocks after the loss level was set"));
        if (edges_since_rise == 2 && events == loss_events_seen && !in_reset)
            fail("LOSS_EVENTS did not move two core clocks after the loss level was set");
        if (edges_since_rise >= 2) edges_since_rise = -1;
        loss_events_seen = events;
    }

    // Level changes older than a few microseconds, or all of them at the end
    void check_loss_level(bool all) {
        auto spans = level_spans();
        char text[300];
        for (; level_changes_checked < level_changes.size(); ++level_changes_checked) {
            const LevelChange& change = level_changes[level_changes_checked];
            if (!all && change.at_ps > now_ps - 5e6) break;
            ++loss_levels_checked;
            double t = change.at_ps;
            const LevelSpan* match = nullptr;
            for (const auto& span : spans) {
                double from = change.level ? span.rise_early : span.fall_early;
                double to = change.level ? span.rise_late : span.fall_late;
                if (t >= from - 1 && t <= to + 1) match = &span;
            }
            if (!match) {
                std::snprintf(text, sizeof text, "loss level %s at %.4f us, where the testbench has no %s",
                              change.level ? "set" : "cleared", t * 1e-6, change.level ? "loss declared" : "release");
                fail(text);
                continue;
            }
            const InputStop& stop = input_stops[match->stop];
            double band_from, band_to;
            if (change.level && !match->after_reset) {
                band_from = stop.stop_ps + detection_earliest();
                band_to = stop.stop_ps + detection_latest();
            } else if (!change.level && match->fall_late >= stop.return_ps) {
                band_from = stop.return_ps + level_clear_earliest();
                band_to = stop.return_ps + level_clear_latest();
            } else {
                continue;
            }
            if (t < band_from - 1 || t > band_to + 1) {
                std::snprintf(text, sizeof text, "loss level %s at %.4f us, outside the band %.4f to %.4f us",
                              change.level ? "set" : "cleared", t * 1e-6, band_from * 1e-6, band_to * 1e-6);
                fail(text);
            }
        }
    }
    // A field other than the job's own F0 whose DONE may have come after the job started
    bool other_field_ended(const Job& job, double to_ps) const {
        for (auto it = fields.rbegin(); it != fields.rend() && it->end_ps > job.time_ps - 5e6; ++it)
            if (it->end_ps <= to_ps && it->field.seq != job.f0_seq) return true;
        return false;
    }

    // A history plane that two candidate settings would have left differently
    // is settled by what the design wrote to channel A
    void settle_history() {
        if (history_options.empty()) return;
        vpu_ref::Sizes sizes(p.h_active, p.v_active);
        uint32_t base = uint32_t(8 * sizes.slot_words + history_option_parity * sizes.hist_plane_words);
        int used = (p.h_active + 7) / 8;
        long chosen = -1;
        for (size_t n = 0; n < history_options.size() && chosen < 0; ++n) {
            auto packed = vpu_ref::pack_history(history_options[n], history_option_parity, p.h_active, p.v_active);
            bool same = true;
            for (int line = 0; line < p.v_active / 2 && same; ++line)
                for (int k = 0; k < used && same; ++k)
                    same = sda.load(base + line * sizes.hist_stride + k) == packed[size_t(line) * sizes.hist_stride + k];
            if (same) chosen = long(n);
        }
        if (chosen < 0 && tb_hist_valid[history_option_parity] && !tb_hist_unknown[history_option_parity])
            fail("history plane " + std::to_string(history_option_parity) + " in channel A matches no candidate job");
        history = history_options[size_t(std::max(0L, chosen))];
        history_options.clear();
    }

    void job_started() {
        Job job;
        job.time_ps = now_ps;
        job.mode = probe_job_mode(top.get());
        job.parity = probe_job_parity(top.get());
        job.hist_valid = probe_job_hist_valid(top.get());
        job.f0_seq = probe_job_f0_seq(top.get());
        job.f1_seq = probe_job_f1_seq(top.get());
        job.f2_seq = probe_job_f2_seq(top.get());
        job.buf_base = probe_job_buf_base(top.get());
        job.loss = probe_job_loss(top.get()) != 0;
        if (early && early->in_span && !job.loss) choose_first_field();
        if (core_write_next) job.write_on_start = 0x3000 | int(core_write_next - 1);
        const Job* previous = jobs.empty() ? nullptr : &jobs.back();
        bool layer_written = layer_writes_sent > layer_answered_at_job;
        layer_answered_at_job = layer_writes_answered;
        settle_history();
        if (!jobs.empty()) jobs.back().videos.clear();

        // Flag clears due before this job
        bool ambiguous = false;
        for (double t : hist_clear_at) {
            if (t <= now_ps) {
                tb_hist_valid[0] = tb_hist_valid[1] = false;
                tb_hist_unknown[0] = tb_hist_unknown[1] = false;
            }
            if (std::fabs(t - now_ps) < 3e6) ambiguous = true;
        }
        std::vector<double> later;
        for (double t : hist_clear_at)
            if (t > now_ps) later.push_back(t);
        hist_clear_at = later;

        // Settings the job may have taken: the answered writes, then each
        // write still in flight in turn
        std::vector<CoreState> states{core_now};
        for (const HostWrite& write : in_flight) {
            CoreState next = states.back();
            apply_write(next, write);
            states.push_back(std::move(next));
        }
        job_write_serial = write_serial;

        char text[200];
        std::snprintf(text, sizeof text, "job %zu%s mode %d parity %d hist %d seq %d %d %d buffer 0x%06x",
                      jobs.size(), job.loss ? " (loss)" : "", job.mode, job.parity, job.hist_valid, job.f0_seq,
                      job.f1_seq, job.f2_seq, job.buf_base);
        if (verbose) note("%s", text);

        const FieldRecord* f0 = find_field(job.f0_seq, -1, now_ps);
        const FieldRecord *f1 = nullptr, *f2 = nullptr;
        if (f0) {
            if (job.mode == vpu_ref::MODE_FULL) {
                f1 = find_field(job.f1_seq, f0->epoch, now_ps);
                f2 = find_field(job.f2_seq, f0->epoch, now_ps);
            }
            // A new capture epoch in F0 means the ring epoch moved on
            if (f0->epoch != last_f0_epoch && last_f0_epoch >= 0) {
                tb_hist_valid[0] = tb_hist_valid[1] = false;
                tb_hist_unknown[0] = tb_hist_unknown[1] = false;
                if (f0->end_ps > now_ps - 3e6) ambiguous = true;
            }
            last_f0_epoch = f0->epoch;
        }

        // A memory reset frees every READY slot, so no later job may take a
        // field that had ended before it
        if (f0 && memory_reset_at >= 0) {
            const FieldRecord* held[3] = {f0, f1, f2};
            static const char* const names[3] = {"F0", "F-1", "F-2"};
            for (int n = 0; n < 3; ++n) {
                if (!held[n] || held[n]->end_ps >= memory_reset_at) continue;
                char detail[160];
                std::snprintf(detail, sizeof detail, ": %s is seq %d, which ended at %.3f us, before the memory reset at %.3f us",
                              names[n], held[n]->field.seq, held[n]->end_ps * 1e-6, memory_reset_at * 1e-6);
                fail(text + std::string(detail));
            }
            ++jobs_after_memory_reset;
        }

        std::string unexplained = job.loss ? loss_job_fault(job, previous, layer_written) : "";
        if (!unexplained.empty()) {
            fail(std::string(text) + ": loss job " + unexplained);
        } else if (!f0) {
            fail(std::string(text) + ": F0 is no field the testbench sent");
        } else if (f0->field.error) {
            fail(std::string(text) + ": F0 is a field captured with an error");
        } else if (job.mode == vpu_ref::MODE_BYPASS && !f0->field.progressive) {
            fail(std::string(text) + ": bypass job on an interlaced field");
        } else if (job.mode != vpu_ref::MODE_BYPASS && f0->field.progressive) {
            fail(std::string(text) + ": deinterlace job on a progressive frame");
        } else if (job.parity != f0->field.parity && job.mode != vpu_ref::MODE_BYPASS) {
            fail(std::string(text) + ": job parity differs from F0's");
        } else if (job.mode == vpu_ref::MODE_FULL && (!f1 || !f2)) {
            fail(std::string(text) + ": full job on fields the testbench did not capture");
        } else if (job.mode == vpu_ref::MODE_FULL &&
                   (((job.f0_seq - job.f1_seq) & 0xFFFF) != 1 || ((job.f0_seq - job.f2_seq) & 0xFFFF) != 2 ||
                    f1->field.parity == f0->field.parity || f2->field.parity != f0->field.parity)) {
            fail(std::string(text) + ": full job fields out of sequence");
        } else {
            // History flag by the specification's rules against the design's
            // A job in weave or intra mode reads no history and shows it as invalid
            int parity = job.parity;
            bool full = job.mode == vpu_ref::MODE_FULL;
            bool adaptive = uses_history(states[0].deint), mixed = false;
            for (auto& state : states) mixed |= uses_history(state.deint) != adaptive;
            bool expect_valid = adaptive && tb_hist_valid[parity];
            if (job.loss && job.hist_valid)
                fail(std::string(text) + ": loss job takes the history as valid");
            else if (!job.loss && full && !mixed && bool(job.hist_valid) != expect_valid && !ambiguous &&
                     !tb_hist_unknown[parity])
                fail(std::string(text) + ": history valid flag differs from the testbench's (" +
                     std::to_string(expect_valid) + ")");
            if (!job.loss) history.valid[parity] = full && job.hist_valid;

            // One deinterlaced frame for each distinct set of DI_ registers
            std::vector<vpu_ref::History> histories;
            for (size_t c = 0; c < states.size(); ++c) {
                if (c > 0 && same_taken(states[c], states[c - 1])) continue;
                size_t video = job.videos.size();
                for (size_t v = 0; v < job.videos.size(); ++v)
                    if (same_deint(job.outcomes[v].start.deint, states[c].deint)) video = v;
                if (video == job.videos.size() && job.loss) {
                    job.videos.push_back(vpu_ref::deinterlace_loss(job.mode, f0->field, f1 ? &f1->field : nullptr,
                                                                   f2 ? &f2->field : nullptr, states[c].deint));
                } else if (video == job.videos.size()) {
                    vpu_ref::History copy = history;
                    job.videos.push_back(vpu_ref::deinterlace(job.mode, f0->field, f1 ? &f1->field : nullptr,
                                                              f2 ? &f2->field : nullptr, copy, states[c].deint));
                    histories.push_back(std::move(copy));
                }
                Outcome outcome;
                outcome.video = video;
                outcome.start = states[c];
                for (size_t d = c; d < states.size(); ++d) {
                    auto words = compose_words(job, outcome, states[d]);
                    if (outcome.variants.empty() || words != outcome.variants.back())
                        outcome.variants.push_back(std::move(words));
                }
                job.outcomes.push_back(std::move(outcome));
            }
            // A loss job leaves the history model and its flags alone
            bool one_history = true;
            for (auto& h : histories)
                one_history &= h.plane[parity] == histories[0].plane[parity] && h.valid[0] == histories[0].valid[0] &&
                               h.valid[1] == histories[0].valid[1];
            if (!job.loss && one_history) {
                history = histories[0];
            } else if (!job.loss) {
                history_options = histories;
                history_option_parity = parity;
            }

            // Flags after the job
            if (!job.loss && (job.mode == vpu_ref::MODE_BYPASS || (full && !adaptive))) {
                tb_hist_valid[0] = tb_hist_valid[1] = false;
                tb_hist_unknown[0] = tb_hist_unknown[1] = mixed;
            } else if (!job.loss && full) {
                tb_hist_valid[parity] = true;
                tb_hist_unknown[parity] = mixed;
                if (mixed) tb_hist_unknown[1 - parity] = true;
            }

            job.expected = job.outcomes[0].variants[0];
            job.hash = hash_words(job.expected);
            job.known = true;
            if (on_job_frame) on_job_frame(job);
        }
        jobs.push_back(std::move(job));
    }

    // Why the design may not have started this loss job, or empty. It must
    // run on the fields of the job before it, in the mode that the rules of
    // loss jobs allow, while the input is lost and after a layer write.
    std::string loss_job_fault(const Job& job, const Job* previous, bool layer_written) const {
        if (!clocks[CAP].stopped && !loss_active) return "while the input runs";
        if (!previous || previous->time_ps < last_core_reset_ps) return "with no job since the core reset";
        if (!layer_written) return "with no layer register written since the last job started";
        if (job.f0_seq != previous->f0_seq)
            return "on F0 seq " + std::to_string(job.f0_seq) + ", the last job's is " + std::to_string(previous->f0_seq);
        bool same_refs = job.f1_seq == previous->f1_seq && job.f2_seq == previous->f2_seq;
        switch (previous->mode) {
        case vpu_ref::MODE_FULL:
            // F-1 and F-2 leave READY only by a GRANT, which answers a field's DONE
            if (job.mode == vpu_ref::MODE_FULL && same_refs) return "";
            if (job.mode == vpu_ref::MODE_INTRA && other_field_ended(*previous, now_ps)) return "";
            if (job.mode == vpu_ref::MODE_INTRA) return "is an intra job after a full job, with no field ended since";
            return "in mode " + std::to_string(job.mode) + " after a full job";
        default:
            if (job.mode == previous->mode) return "";
            return "in mode " + std::to_string(job.mode) + " after a job in mode " + std::to_string(previous->mode);
        }
    }

    // The frame of a job, or its variants switched once each in raster order
    bool job_matches(Job& job, const std::vector<uint64_t>& words, uint64_t hash) {
        if (!job.known) return false;
        if (job.hash == hash && job.expected == words) {
            job.matched_outcome = 0;
            job.matched_switch = -1;
            return true;
        }
        for (size_t o = 0; o < job.outcomes.size(); ++o) {
            const auto& variants = job.outcomes[o].variants;
            size_t c = 0;
            long first_switch = -1;
            bool ok = true;
            for (size_t n = 0; n < words.size() && ok; ++n) {
                size_t before = c;
                while (c < variants.size() && variants[c][n] != words[n]) ++c;
                if (c == variants.size()) ok = false;
                else if (c != before && first_switch < 0) first_switch = long(n);
            }
            if (ok) {
                job.matched_outcome = o;
                job.matched_switch = first_switch;
                return true;
            }
        }
        return false;
    }
    int last_f0_epoch = -1;
    long jobs_after_memory_reset = 0;
    std::function<void(const Job&)> on_job_frame;
    std::function<void(const OutputFrame&, int kind, long job)> on_output;

    // Full-size runs keep the frames of the last few jobs shown only
    bool keep_old_jobs = true;
    void drop_old_jobs() {
        for (long n = last_job_index - 4; n >= 0 && jobs[size_t(n)].known; --n) {
            Job& old = jobs[size_t(n)];
            old.known = false;
            std::vector<uint64_t>().swap(old.expected);
            std::vector<Outcome>().swap(old.outcomes);
        }
    }

    // Underflow: every word is its own or black, never shifted
    bool matches_with_underflow(const std::vector<uint64_t>& got, const std::vector<uint64_t>& want, long& inserted) {
        uint64_t black = word10(vpu_ref::BLACK_PAIR);
        inserted = 0;
        for (size_t k = 0; k < got.size(); ++k) {
            if (got[k] == want[k]) continue;
            if (got[k] != black) return false;
            ++inserted;
        }
        return true;
    }

    // Each job frame at its first showing, for the comparison with release 1.0
    struct ShownJob {
        long job;
        int f0_seq, mode;
        uint64_t hash;
    };
    std::vector<ShownJob> first_shown;

    void output_frame(const OutputFrame& f) {
        check_loss_level(false);
        if (serial_on) main_frame_hashes.push_back(hash_words(f.words));
        if (output_in_reset) return;
        check_standard(f);
        if (verbose) {
            long j = -1;
            uint64_t hash = hash_words(f.words);
            for (long n = 0; n < long(jobs.size()); ++n)
                if (jobs[n].known && jobs[n].hash == hash) j = n;
            note("output frame %ld from %.3f us: %s %ld, hash %016llx, stream %016llx", f.index, f.start_ps * 1e-6,
                 f.words == matte_words(matte) ? "matte" : j >= 0 ? "job" : "other", j, (unsigned long long)hash,
                 (unsigned long long)decoder->stream_hash());
        }
        ++frames_checked;
        uint64_t h = hash_words(f.words);
        bool is_matte = shows_matte(f);
        if (!is_matte && matte_due(f.start_ps, true)) {
            char text[160];
            std::snprintf(text, sizeof text, "output frame %ld (line 1 at %.3f us) is not the plain matte, which %s",
                          f.index, f.start_ps * 1e-6,
                          stale_at(f.start_ps, true) ? "the stale held frame requires" : "LOSS_MATTE requires");
            fail(text);
        }

        // Shown jobs, in order from the last one shown
        long first = std::max<long>(0, last_job_index);
        for (long j = first; j < long(jobs.size()); ++j) {
            if (!job_matches(jobs[j], f.words, h)) continue;
            // A buffer finished before a matte frame started became SHOWING
            // unseen at that frame start, so it shows now as a repeat
            bool taken_by_matte = previous_frame_kind == 2 && jobs[j].end_ps >= 0 &&
                                  jobs[j].end_ps + 2e6 < last_matte_start_ps;
            if (last_job_index >= 0 && shown_since_reset) dropped += drops_between(last_job_index, j);
            matte_starts.clear();
            if ((j == last_job_index && previous_frame_kind == 1) || taken_by_matte) ++repeated;
            else ++shown;
            last_job_index = j;
            shown_since_reset = true;
            previous_frame_kind = 1;
            if (++jobs[j].shown == 1) first_shown.push_back({j, jobs[j].f0_seq, jobs[j].mode, h});
            if (!keep_old_jobs) drop_old_jobs();
            if (on_output) on_output(f, 1, j);
            return;
        }

        bool black = true;
        for (uint64_t w : f.words) black &= w == word10(vpu_ref::BLACK_PAIR);
        if (black && f.start_ps < allow_black_until) {
            ++black_frames;
            previous_frame_kind = 3;
            if (on_output) on_output(f, 3, -1);
            return;
        }

        if (is_matte) {
            ++matte_frames;
            bool allowed = !shown_since_reset || matte_due(f.start_ps, false) || f.index < allow_matte_before_frame;
            if (!allowed) fail("output frame " + std::to_string(f.index) + " shows the matte");
            previous_frame_kind = 2;
            last_matte_start_ps = f.start_ps;
            matte_starts.push_back(f.start_ps);
            if (on_output) on_output(f, 2, -1);
            return;
        }

        // Underflow, or black for the rest of a frame after a memory reset
        for (long j = std::max<long>(0, last_job_index); j < long(jobs.size()); ++j) {
            if (!jobs[j].known) continue;
            long inserted = 0;
            if (matches_with_underflow(f.words, jobs[j].expected, inserted)) {
                if (f.start_ps < allow_black_until) {
                    ++black_frames;
                } else if (f.start_ps < allow_underflow_until) {
                    underflow_words += inserted;
                } else {
                    underflow_words += inserted;
                    fail("output frame " + std::to_string(f.index) + " is job " + std::to_string(j) + " with " +
                         std::to_string(inserted) + " words sent black");
                }
                if (j != last_job_index) ++shown;
                else ++repeated;
                last_job_index = j;
                shown_since_reset = true;
                previous_frame_kind = 1;
                if (on_output) on_output(f, 3, j);
                return;
            }
        }

        ++frames_failed;
        describe_mismatch(f);
        previous_frame_kind = 0;
        if (on_output) on_output(f, 0, -1);
    }

    void describe_mismatch(const OutputFrame& f) {
        // Closest job frame by differing words
        long best = -1;
        size_t best_diff = SIZE_MAX;
        for (long j = 0; j < long(jobs.size()); ++j) {
            if (!jobs[j].known) continue;
            size_t diff = 0;
            for (size_t n = 0; n < f.words.size(); ++n) diff += f.words[n] != jobs[j].expected[n];
            if (diff < best_diff) {
                best_diff = diff;
                best = j;
            }
        }
        char text[300];
        if (best < 0) {
            std::snprintf(text, sizeof text, "output frame %ld (line 1 at %.3f us) matches no job, none known",
                          f.index, f.start_ps * 1e-6);
        } else {
            size_t first = 0;
            while (first < f.words.size() && f.words[first] == jobs[best].expected[first]) ++first;
            int words = p.words();
            std::snprintf(text, sizeof text,
                          "output frame %ld (line 1 at %.3f us) matches no job in order; closest job %ld "
                          "(last shown %ld) differs in %zu words, first row %zu word %zu: got %010llx want %010llx",
                          f.index, f.start_ps * 1e-6, best, last_job_index, best_diff, first / words, first % words,
                          (unsigned long long)f.words[first], (unsigned long long)jobs[best].expected[first]);
        }
        fail(text);
    }
};
