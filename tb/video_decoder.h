// BT.1120 output decoder: raster, TRS, line numbers and CRC, and frame extraction.
#pragma once

#include <algorithm>
#include <cstdint>
#include <functional>
#include <string>
#include <vector>

#include "vpu_ref.h"

struct OutputFrame {
    long index;               // frame count since the decoder locked
    double start_ps;          // time of line 1
    int h_total;              // samples a line, the standard of the frame
    std::vector<uint64_t> words;  // {pix0[19:0], pix1[19:0]} for each active pixel pair
};

class VideoDecoder {
public:
    // A line ends at the SAV of either standard, and every line of a frame
    // must have the length of its line 1.
    VideoDecoder(const vpu_ref::Raster& raster, int h_total_50) : r_(raster) {
        lengths_[0] = r_.h_total_out;
        lengths_[1] = h_total_50;
        int longest = std::max(lengths_[0], lengths_[1]);
        y_.resize(longest);
        c_.resize(longest);
    }

    // One vout_clk cycle
    void push(uint32_t pix0, uint32_t pix1, double time_ps) {
        now_ps_ = time_ps;
        ++clocks_;
        if (hash_frames_left_ > 0 || hashing_) hash_sample(pix0, pix1);

        if (!locked_) {
            // EAV: pix0 = 3FF on Y and C, then 000, 000, XYZ with H = 1
            if (look_eav_ && ((pix0 >> 10) & 0x3FF) == 0 && ((pix1 >> 10) & 0x3FF) != 0 && (pix1 >> 10 & 0x40)) {
                locked_ = true;
                hpos_ = r_.h_active / 2 + 2;
                partial_ = true;
                return;
            }
            look_eav_ = ((pix0 >> 10) & 0x3FF) == 0x3FF && ((pix1 >> 10) & 0x3FF) == 0;
            return;
        }

        y_[2 * hpos_] = uint16_t(pix0 >> 10);
        y_[2 * hpos_ + 1] = uint16_t(pix1 >> 10);
        c_[2 * hpos_] = uint16_t(pix0 & 0x3FF);
        c_[2 * hpos_ + 1] = uint16_t(pix1 & 0x3FF);
        if (hpos_ < r_.h_active / 2) active_[hpos_] = (uint64_t(pix0) << 20) | pix1;
        ++hpos_;
        int length = 0;
        for (int h : lengths_)
            if (2 * hpos_ == h && sav_at(h)) length = h;
        if (length == 0 && 2 * hpos_ >= std::max(lengths_[0], lengths_[1])) {
            hpos_ = 0;
            error("no SAV at the end of a line of either standard, lock lost");
            ++lock_losses;
            relock();
            return;
        }
        if (length == 0) return;
        hpos_ = 0;
        line_length_ = length;
        if (partial_) {
            partial_ = false;
            check_sav_only();
        } else {
            end_line();
        }
    }

    // Drop lock, for a reset of the output domain
    void relock() {
        locked_ = false;
        look_eav_ = false;
        frame_open_ = false;
        line_ = -1;
        line_length_ = 0;
        dumped_ = false;
    }

    // Hash the sample stream of the next frames, from line 1
    void hash_frames(int count) { hash_request_ = count; }
    uint64_t stream_hash() const { return hash_done_ ? final_hash_ : 0; }
    bool hash_done() const { return hash_done_; }
    int hashed_frames() const { return hashed_frames_; }

    bool locked() const { return locked_; }
    int line_length() const { return line_length_; }     // samples, last line ended
    int frame_h_total() const { return frame_open_ ? frame_.h_total : 0; }
    int line() const { return line_; }
    long frames() const { return frames_; }
    long lines_checked() const { return lines_checked_; }

    std::function<void(const OutputFrame&)> on_frame;
    std::function<void(const std::string&)> on_error;
    std::function<void(int)> on_line_start;
    int errors = 0;
    long reserved_codes = 0;
    bool dump = false;
    long lock_losses = 0;

private:
    void error(const std::string& what) {
        if (dump && !dumped_) {
            dumped_ = true;
            std::string text = "line dump Y:";
            char hex[8];
            for (uint16_t v : y_) {
                std::snprintf(hex, sizeof hex, " %03x", v);
                text += hex;
            }
            if (on_error) on_error(text);
        }
        ++errors;
        if (on_error) on_error("output line " + std::to_string(line_) + ": " + what);
    }

    void hash_sample(uint32_t pix0, uint32_t pix1) {
        uint64_t value = (uint64_t(pix0) << 20) | pix1;
        for (int i = 0; i < 5; ++i) {
            hash_ ^= (value >> (8 * i)) & 0xFF;
            hash_ *= 0x100000001B3ull;
        }
    }

    bool active_line(int line) const { return line >= r_.v_start_out && line < r_.v_start_out + r_.v_active; }

    bool sav_at(int h) const {
        return y_[h - 4] == 0x3FF && y_[h - 3] == 0 && y_[h - 2] == 0 && (y_[h - 1] & 0x240) == 0x200;
    }

    void check_sav_only() {
        int h = line_length_;
        if (y_[h - 4] != 0x3FF || y_[h - 3] != 0 || y_[h - 2] != 0) error("no SAV after lock");
        int xyz = y_[h - 1];
        expect_next_v_ = (xyz >> 7) & 1;
        line_ = -1;
    }

    void end_line() {
        using namespace vpu_ref;
        int h = line_length_, a = r_.h_active;
        ++lines_checked_;

        // A missing EAV loses lock, and the decoder searches again
        if (y_[a] != 0x3FF || y_[a + 1] != 0 || y_[a + 2] != 0) {
            error("no EAV where the raster puts it, lock lost");
            ++lock_losses;
            relock();
            return;
        }

        // Line number
        int ln0 = y_[a + 4], ln1 = y_[a + 5];
        int number = ((ln0 >> 2) & 0x7F) | (((ln1 >> 2) & 0xF) << 7);
        if (line_ > 0) {
            int expected = line_ == r_.v_total_out ? 1 : line_ + 1;
            if (number != expected)
                error("line number " + std::to_string(number) + ", expected " + std::to_string(expected));
        }
        line_ = number;
        if (number < 1 || number > r_.v_total_out) {
            error("line number out of range");
            line_ = 1;
        }

        bool active = active_line(line_);
        for (int channel = 0; channel < 2; ++channel) {
            const std::vector<uint16_t>& s = channel ? c_ : y_;
            const char* name = channel ? "C" : "Y";
            uint16_t blank = channel ? 0x200 : 0x040;
            if (s[a] != 0x3FF || s[a + 1] != 0 || s[a + 2] != 0 || s[a + 3] != xyz_word(0, active ? 0 : 1, 1))
                error(std::string("EAV on ") + name);
            if (s[a + 4] != ln0_word(line_) || s[a + 5] != ln1_word(line_)) error(std::string("LN on ") + name);
            uint32_t crc = 0;
            for (int i = 0; i < a + 6; ++i) crc = crc18_update(crc, s[i]);
            if (s[a + 6] != cr0_word(crc) || s[a + 7] != cr1_word(crc)) error(std::string("CRC on ") + name);
            for (int i = a + 8; i < h - 4; ++i)
                if (s[i] != blank) {
                    error(std::string("horizontal blanking on ") + name);
                    break;
                }
            int next = line_ == r_.v_total_out ? 1 : line_ + 1;
            if (s[h - 4] != 0x3FF || s[h - 3] != 0 || s[h - 2] != 0 || s[h - 1] != xyz_word(0, active_line(next) ? 0 : 1, 0))
                error(std::string("SAV on ") + name);
            for (int i = 0; i < a; ++i) {
                if (!active && s[i] != blank) {
                    error(std::string("vertical blanking sample on ") + name);
                    break;
                }
                if (active && (s[i] < 0x004 || s[i] > 0x3FB)) {
                    ++reserved_codes;
                    error(std::string("reserved code in active video on ") + name);
                    break;
                }
            }
        }

        // Frames, from line 1 to V_TOTAL
        if (line_ == 1) {
            frame_open_ = true;
            frame_.index = frames_;
            frame_.start_ps = line_start_ps_;
            frame_.h_total = h;
            frame_.words.assign(size_t(r_.v_active) * (a / 2), 0);
            if (hash_request_ > 0) {
                hash_frames_left_ = hash_request_;
                hash_request_ = 0;
            }
        }
        if (frame_open_ && h != frame_.h_total)
            error("line of " + std::to_string(h) + " samples in a frame of " + std::to_string(frame_.h_total));
        if (frame_open_ && active) {
            int row = line_ - r_.v_start_out;
            for (int k = 0; k < a / 2; ++k) frame_.words[size_t(row) * (a / 2) + k] = active_[k];
        }
        if (line_ == r_.v_total_out && frame_open_) {
            frame_open_ = false;
            ++frames_;
            if (on_frame) on_frame(frame_);
            if (hash_frames_left_ > 0 && --hash_frames_left_ == 0) hashing_done();
            else if (hash_frames_left_ > 0) ++hashed_frames_;
        }
        line_start_ps_ = now_ps_;
        if (on_line_start) on_line_start(line_ == r_.v_total_out ? 1 : line_ + 1);
    }

    void hashing_done() {
        ++hashed_frames_;
        hashing_ = false;
        hash_done_ = true;
        final_hash_ = hash_;
    }

    vpu_ref::Raster r_;
    int lengths_[2];
    int line_length_ = 0;
    std::vector<uint16_t> y_, c_;
    uint64_t active_[4096];
    bool dumped_ = false;
    bool locked_ = false, look_eav_ = false, partial_ = false, frame_open_ = false, hashing_ = false;
    int hpos_ = 0, line_ = -1, expect_next_v_ = 0;
    long clocks_ = 0, frames_ = 0, lines_checked_ = 0;
    double now_ps_ = 0, line_start_ps_ = 0;
    OutputFrame frame_;
    uint64_t hash_ = 0xCBF29CE484222325ull, final_hash_ = 0;
    bool hash_done_ = false;
    int hash_request_ = 0, hash_frames_left_ = 0, hashed_frames_ = 0;
};
