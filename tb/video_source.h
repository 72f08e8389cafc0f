// BT.1120 source model, one sample a capture clock.
#pragma once

#include <cstdint>
#include <deque>
#include <vector>

#include "vpu_ref.h"

// eav_protection_y flips P0 of the Y EAV at the start of the given line, which
// ends the active part of the line before it. The C EAV is left intact.
enum class Fault { none, trs_protection, short_line, long_line, eav_protection_y };

struct Injection {
    long frame;               // source frame count m
    int line;                 // raster line, from 1
    Fault fault;
};

// Line length from raster line `line` of frame `frame` on, with the active
// samples, line numbers and F and V bits kept
struct LineChange {
    long frame;
    int line;
    int h_total;
};

class VideoSource {
public:
    VideoSource(const vpu_ref::SourceFormat& format, vpu_ref::Pattern pattern)
        : format_(format), pattern_(std::move(pattern)) {
        build_line();
    }

    void set_pattern(vpu_ref::Pattern pattern) { pattern_ = std::move(pattern); }
    void set_format(const vpu_ref::SourceFormat& format) { format_ = format; }
    void inject(const Injection& injection) { injections_.push_back(injection); }
    void change_line(const LineChange& change) { changes_.push_back(change); }
    bool change_pending() const { return !changes_.empty(); }

    std::pair<uint16_t, uint16_t> next() {
        auto sample = line_samples_[position_++];
        if (position_ == line_samples_.size()) advance_line();
        return sample;
    }

    const vpu_ref::SourceFormat& format() const { return format_; }
    long frame() const { return frame_; }
    int line() const { return line_; }
    size_t position() const { return position_; }
    long picture_count() const { return frame_ * (format_.interlaced ? 2 : 1); }

    // Active-line index of the current line inside its field, or -1
    int field_line() const {
        int half = format_.v_active / 2;
        if (!format_.interlaced)
            return line_ >= format_.field1_first && line_ < format_.field1_first + format_.v_active
                       ? line_ - format_.field1_first : -1;
        if (line_ >= format_.field1_first && line_ < format_.field1_first + half) return line_ - format_.field1_first;
        if (line_ >= format_.field2_first && line_ < format_.field2_first + half) return line_ - format_.field2_first;
        return -1;
    }
    int field_lines() const { return format_.interlaced ? format_.v_active / 2 : format_.v_active; }

    // Samples from the next one out to the first word of the SAV that begins
    // a field's first active line, for the first such SAV at least `after`
    // samples on. Lines are taken at their nominal length.
    long to_field_start(long after = 0) const {
        const auto& fm = format_;
        long frame = long(fm.v_total) * fm.h_total;
        long here = long(line_ - 1) * fm.h_total + long(position_);
        long sav = fm.h_total - fm.h_active - 4;
        long nearest = -1;
        for (int first : {fm.field1_first, fm.field2_first}) {
            if (first == fm.field2_first && !fm.interlaced) continue;
            long distance = long(first - 1) * fm.h_total + sav - here;
            if (distance < after) distance += (after - distance + frame - 1) / frame * frame;
            if (nearest < 0 || distance < nearest) nearest = distance;
        }
        return nearest;
    }

    int injected_trs = 0, injected_short = 0, injected_long = 0;

private:
    void advance_line() {
        position_ = 0;
        if (++line_ > format_.v_total) {
            line_ = 1;
            ++frame_;
        }
        build_line();
    }

    Fault fault_here() {
        for (auto it = injections_.begin(); it != injections_.end(); ++it)
            if (it->frame == frame_ && it->line == line_) {
                Fault fault = it->fault;
                injections_.erase(it);
                return fault;
            }
        return Fault::none;
    }

    void take_line_change() {
        for (auto it = changes_.begin(); it != changes_.end(); ++it)
            if (it->frame == frame_ && it->line == line_) {
                format_.h_total = it->h_total;
                changes_.erase(it);
                return;
            }
    }

    void build_line() {
        using namespace vpu_ref;
        take_line_change();
        const SourceFormat& fm = format_;
        int half = fm.v_active / 2;
        int f = 0, v = 1, row = -1;
        long picture = frame_;
        if (!fm.interlaced) {
            if (line_ >= fm.field1_first && line_ < fm.field1_first + fm.v_active) {
                v = 0;
                row = line_ - fm.field1_first;
            }
        } else {
            f = line_ >= fm.field2_f_line ? 1 : 0;
            if (line_ >= fm.field1_first && line_ < fm.field1_first + half) {
                v = 0;
                row = 2 * (line_ - fm.field1_first);
                picture = 2 * frame_;
            } else if (line_ >= fm.field2_first && line_ < fm.field2_first + half) {
                v = 0;
                row = 2 * (line_ - fm.field2_first) + 1;
                picture = 2 * frame_ + 1;
            }
        }

        Fault fault = fault_here();
        line_samples_.clear();
        auto put = [&](uint16_t y, uint16_t c, bool crc) {
            line_samples_.emplace_back(y, c);
            if (crc) {
                crc_y_ = crc18_update(crc_y_, y);
                crc_c_ = crc18_update(crc_c_, c);
            }
        };

        // EAV, LN and CRC closing the previous active part
        uint16_t eav = xyz_word(f, v, 1), eav_y = eav;
        if (fault == Fault::eav_protection_y) {
            eav_y ^= 0x004;
            ++injected_trs;
        }
        put(0x3FF, 0x3FF, true);
        put(0, 0, true);
        put(0, 0, true);
        put(eav_y, eav, true);
        put(ln0_word(line_), ln0_word(line_), true);
        put(ln1_word(line_), ln1_word(line_), true);
        line_samples_.emplace_back(cr0_word(crc_y_), cr0_word(crc_c_));
        line_samples_.emplace_back(cr1_word(crc_y_), cr1_word(crc_c_));
        for (int n = 0; n < fm.h_total - fm.h_active - 12; ++n) line_samples_.emplace_back(0x040, 0x200);

        // Protection bit P0 flipped on the SAV
        uint16_t sav = xyz_word(f, v, 0);
        if (fault == Fault::trs_protection) {
            sav ^= 0x004;
            ++injected_trs;
        }
        line_samples_.emplace_back(0x3FF, 0x3FF);
        line_samples_.emplace_back(0, 0);
        line_samples_.emplace_back(0, 0);
        line_samples_.emplace_back(sav, sav);

        int count = fm.h_active;
        if (fault == Fault::short_line) {
            count -= 8;
            ++injected_short;
        } else if (fault == Fault::long_line) {
            count += 8;
            ++injected_long;
        }
        crc_y_ = crc_c_ = 0;
        for (int x = 0; x < count; ++x) {
            if (row < 0 || x >= fm.h_active) {
                put(row < 0 ? 0x040 : 0x200 + (x & 1) * 0x20, 0x200, true);
            } else {
                auto sample = pattern_(int(picture), row, x);
                put(sample.first, sample.second, true);
            }
        }
    }

    vpu_ref::SourceFormat format_;
    vpu_ref::Pattern pattern_;
    std::vector<std::pair<uint16_t, uint16_t>> line_samples_;
    std::deque<Injection> injections_;
    std::deque<LineChange> changes_;
    size_t position_ = 0;
    int line_ = 1;
    long frame_ = 0;
    uint32_t crc_y_ = 0, crc_c_ = 0;
};
