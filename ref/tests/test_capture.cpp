#include "check.h"

using namespace vpu_ref;

namespace {

using Samples = std::vector<std::pair<uint16_t, uint16_t>>;

std::vector<Field> capture_all(Capture& capture, const Samples& samples) {
    for (const auto& s : samples) capture.push(s.first, s.second);
    std::vector<Field> fields;
    while (capture.has_field()) fields.push_back(capture.pop_field());
    return fields;
}

// Index of the first sample of a line, and of its active samples.
size_t line_start(const SourceFormat& fmt, int frame, int line) {
    return (size_t(frame) * fmt.v_total + (line - 1)) * fmt.h_total;
}

size_t active_start(const SourceFormat& fmt, int frame, int line) {
    return line_start(fmt, frame, line) + fmt.h_total - fmt.h_active;
}

// Index of the XYZ word of the EAV that opens a line
size_t eav_xyz(const SourceFormat& fmt, int frame, int line) { return line_start(fmt, frame, line) + 3; }

// Inverts P0 of an active line's EAV (0x274)
void break_eav(Samples& samples, size_t xyz) {
    CHECK_EQ(samples[xyz].first, 0x274);
    samples[xyz].first ^= 0x004;
}

// Two fields, the first ended by one TRS error with all its lines and no
// line error, the second clean
bool first_field_lost_to_trs(const Capture& capture, const std::vector<Field>& fields) {
    CHECK_EQ(fields.size(), 2);
    if (fields.size() != 2) return false;
    CHECK_EQ(capture.trs_errors, 1);
    CHECK_EQ(capture.line_errors, 0);
    CHECK_EQ(capture.field_errors, 1);
    CHECK(fields[0].error);
    CHECK_EQ(fields[0].lines, 8);
    CHECK(!fields[1].error);
    return true;
}

// Drops three samples of line 5 of frame 0 (field line 2 of field 1), which
// leaves it 61 active samples
void cut_line(const SourceFormat& fmt, Samples& samples) {
    size_t cut = active_start(fmt, 0, 5) + 61;
    samples.erase(samples.begin() + long(cut), samples.begin() + long(cut + 3));
}

// Field 0 with that line padded black from its 62nd sample
Field field_with_cut_line(const Pattern& pattern) {
    Field expected = pattern_field(pattern, 0, 0, 0, 64, 16);
    auto x60 = pattern(0, 4, 60);
    expected.words[2 * 32 + 30] = pack_pair(round10(x60.first), round10(x60.second), 0x10, 0x80);
    expected.words[2 * 32 + 31] = BLACK_PAIR;
    return expected;
}

void push_range(Capture& capture, const Samples& samples, size_t from, size_t to) {
    for (size_t n = from; n < to; ++n) capture.push(samples[n].first, samples[n].second);
}

bool same_field(const Field& a, const Field& b) {
    return a.seq == b.seq && a.parity == b.parity && a.lines == b.lines && a.words_per_line == b.words_per_line &&
           a.words == b.words;
}

}  // namespace

TEST_CASE(round10_saturates) {
    CHECK_EQ(round10(0x000), 1);
    CHECK_EQ(round10(0x003), 1);
    CHECK_EQ(round10(0x004), 1);
    CHECK_EQ(round10(0x006), 2);
    CHECK_EQ(round10(0x1FD), 127);
    CHECK_EQ(round10(0x1FE), 128);
    CHECK_EQ(round10(0x200), 128);
    CHECK_EQ(round10(0x3F8), 254);
    CHECK_EQ(round10(0x3F9), 254);
    CHECK_EQ(round10(0x3FB), 254);
    CHECK_EQ(round10(0x3FF), 254);
}

TEST_CASE(capture_short_interlaced) {
    SourceFormat fmt = source_short(true, 64, 16);
    Pattern pattern = pattern_ramp();
    Capture capture(64, 16);
    auto fields = capture_all(capture, bt1120_source(fmt, pattern, 2));
    CHECK_EQ(fields.size(), 4);
    for (size_t n = 0; n < fields.size(); ++n) {
        CHECK_EQ(fields[n].seq, n);
        CHECK_EQ(fields[n].parity, n % 2);
        CHECK_EQ(fields[n].lines, 8);
        CHECK(!fields[n].progressive);
        CHECK(!fields[n].error);
        CHECK(same_field(fields[n], pattern_field(pattern, int(n), int(n % 2), int(n), 64, 16)));
    }
    CHECK_EQ(capture.trs_errors, 0);
    CHECK_EQ(capture.line_errors, 0);
    CHECK_EQ(capture.field_errors, 0);
    CHECK_EQ(capture.fields_started, 4);
}

TEST_CASE(capture_short_progressive) {
    SourceFormat fmt = source_short(false, 64, 16);
    Pattern pattern = pattern_noise(7);
    Capture capture(64, 16);
    auto fields = capture_all(capture, bt1120_source(fmt, pattern, 3, 10));
    CHECK_EQ(fields.size(), 3);
    for (size_t n = 0; n < fields.size(); ++n) {
        CHECK_EQ(fields[n].seq, n);
        CHECK_EQ(fields[n].parity, 0);
        CHECK_EQ(fields[n].lines, 16);
        CHECK(fields[n].progressive);
        CHECK(!fields[n].error);
        CHECK(fields[n].words == pattern_frame(pattern, 10 + int(n), 64, 16).words);
    }
    CHECK(capture.last_progressive());
}

TEST_CASE(capture_full_1080i) {
    Pattern pattern = pattern_noise(3);
    Capture capture(1920, 1080);
    auto fields = capture_all(capture, bt1120_source(source_1080i(), pattern, 1));
    CHECK_EQ(fields.size(), 2);
    for (int n = 0; n < int(fields.size()); ++n) {
        CHECK_EQ(fields[n].lines, 540);
        CHECK_EQ(fields[n].words_per_line, 960);
        CHECK(!fields[n].error);
        CHECK(same_field(fields[n], pattern_field(pattern, n, n, n, 1920, 1080)));
    }
}

TEST_CASE(capture_full_1080p) {
    Pattern pattern = pattern_bars();
    Capture capture(1920, 1080);
    auto fields = capture_all(capture, bt1120_source(source_1080p(), pattern, 1));
    CHECK_EQ(fields.size(), 1);
    if (fields.size() != 1) return;
    CHECK_EQ(fields[0].lines, 1080);
    CHECK(fields[0].progressive);
    CHECK(!fields[0].error);
    CHECK(fields[0].words == pattern_frame(pattern, 0, 1920, 1080).words);
}

TEST_CASE(capture_fifo_words) {
    SourceFormat fmt = source_short(true, 64, 16);
    Capture capture(64, 16);
    capture.keep_words = true;
    capture_all(capture, bt1120_source(fmt, pattern_ramp(), 1));
    std::vector<uint64_t> words;
    while (capture.has_word()) words.push_back(capture.pop_word());
    CHECK_EQ(words.size(), 2 * (2 + 8 * 32));
    if (words.size() != 2 * (2 + 8 * 32)) return;
    CHECK_EQ(words[0], 0x100000000ull);
    CHECK_EQ(words[1] >> 32, TAG_PIXEL);
    CHECK_EQ(words[257], 0x200800000ull);
    CHECK_EQ(words[258], 0x100010001ull);
    CHECK_EQ(words[515], 0x200800000ull);
}

TEST_CASE(capture_super_white_and_floor) {
    SourceFormat fmt = source_short(false, 64, 16);
    Capture capture(64, 16);
    auto white = capture_all(capture, bt1120_source(fmt, pattern_flat(0x3FB, 0x3FB), 1));
    auto floor = capture_all(capture, bt1120_source(fmt, pattern_flat(0x004, 0x004), 1));
    CHECK_EQ(white.size(), 1);
    CHECK_EQ(floor.size(), 1);
    if (white.size() != 1 || floor.size() != 1) return;
    for (uint32_t w : white[0].words) CHECK_EQ(w, 0xFEFEFEFEu);
    for (uint32_t w : floor[0].words) CHECK_EQ(w, 0x01010101u);
}

TEST_CASE(capture_trs_error) {
    SourceFormat fmt = source_short(true, 64, 16);
    Pattern pattern = pattern_ramp();
    auto samples = bt1120_source(fmt, pattern, 1);

    // Break the protection bits of the EAV after field line 2 of field 1
    break_eav(samples, eav_xyz(fmt, 0, 6));

    // The broken EAV closes line 5 with no line error. The next good EAV
    // only restarts the line measurement, so line 6 is no line of another
    // length.
    Capture capture(64, 16);
    auto fields = capture_all(capture, samples);
    if (!first_field_lost_to_trs(capture, fields)) return;
    CHECK(fields[0].words == pattern_field(pattern, 0, 0, 0, 64, 16).words);
}

TEST_CASE(capture_trs_error_pads_short_line) {
    SourceFormat fmt = source_short(true, 64, 16);
    Pattern pattern = pattern_ramp();
    auto samples = bt1120_source(fmt, pattern, 1);
    cut_line(fmt, samples);
    break_eav(samples, eav_xyz(fmt, 0, 6) - 3);  // three samples earlier after the cut

    Capture capture(64, 16);
    auto fields = capture_all(capture, samples);
    if (!first_field_lost_to_trs(capture, fields)) return;

    CHECK(fields[0].words == field_with_cut_line(pattern).words);
}

TEST_CASE(capture_field_ends_at_valid_eav) {
    SourceFormat fmt = source_short(true, 64, 16);
    auto samples = bt1120_source(fmt, pattern_ramp(), 1);

    // First blanking line after field 0, its EAV broken
    int line = 2;
    while (line < fmt.v_total &&
           !(samples[eav_xyz(fmt, 0, line - 1)].first == 0x274 && samples[eav_xyz(fmt, 0, line)].first == 0x2D8))
        ++line;
    CHECK(line < fmt.v_total);
    if (line >= fmt.v_total) return;
    samples[eav_xyz(fmt, 0, line)].first ^= 0x004;

    // That line's SAV has V = 1 and leaves the field open, the next EAV ends it
    Capture capture(64, 16);
    size_t next_eav = eav_xyz(fmt, 0, line + 1);
    push_range(capture, samples, 0, next_eav);
    CHECK(!capture.has_field());
    push_range(capture, samples, next_eav, next_eav + 1);
    CHECK(capture.has_field());
    if (!capture.has_field()) return;
    Field field = capture.pop_field();
    CHECK(field.error);
    CHECK_EQ(field.lines, 8);
    CHECK_EQ(capture.trs_errors, 1);
    CHECK_EQ(capture.line_errors, 0);
}

TEST_CASE(capture_short_line) {
    SourceFormat fmt = source_short(true, 64, 16);
    Pattern pattern = pattern_ramp();
    auto samples = bt1120_source(fmt, pattern, 1);
    cut_line(fmt, samples);

    Capture capture(64, 16);
    auto fields = capture_all(capture, samples);
    CHECK_EQ(fields.size(), 2);
    if (fields.size() != 2) return;
    CHECK_EQ(capture.line_errors, 1);
    CHECK(fields[0].error);
    CHECK(!fields[1].error);

    CHECK(fields[0].words == field_with_cut_line(pattern).words);
}

TEST_CASE(capture_long_line) {
    SourceFormat fmt = source_short(true, 64, 16);
    Pattern pattern = pattern_ramp();
    auto samples = bt1120_source(fmt, pattern, 1);
    size_t end = active_start(fmt, 0, 16) + 64;
    samples.insert(samples.begin() + end, 5, std::make_pair(uint16_t(0x300), uint16_t(0x100)));

    Capture capture(64, 16);
    auto fields = capture_all(capture, samples);
    CHECK_EQ(fields.size(), 2);
    if (fields.size() != 2) return;
    CHECK_EQ(capture.line_errors, 1);
    CHECK(!fields[0].error);
    CHECK(fields[1].error);
    CHECK(fields[1].words == pattern_field(pattern, 1, 1, 1, 64, 16).words);
}

TEST_CASE(capture_missing_line_is_field_error) {
    SourceFormat fmt = source_short(true, 64, 16);
    auto samples = bt1120_source(fmt, pattern_ramp(), 1);
    size_t start = line_start(fmt, 0, 5);
    samples.erase(samples.begin() + start, samples.begin() + start + fmt.h_total);

    Capture capture(64, 16);
    auto fields = capture_all(capture, samples);
    CHECK_EQ(fields.size(), 2);
    if (fields.size() != 2) return;
    CHECK_EQ(fields[0].lines, 7);
    CHECK(fields[0].error);
    CHECK_EQ(capture.line_errors, 0);
    CHECK_EQ(capture.field_errors, 1);
}

TEST_CASE(capture_reset_mid_field) {
    SourceFormat fmt = source_short(true, 64, 16);
    Pattern pattern = pattern_ramp();
    auto samples = bt1120_source(fmt, pattern, 2);
    size_t split = active_start(fmt, 0, 5) + 20;

    Capture capture(64, 16);
    for (size_t n = 0; n < split; ++n) capture.push(samples[n].first, samples[n].second);
    capture.reset();
    CHECK(!capture.locked());
    for (size_t n = split; n < samples.size(); ++n) capture.push(samples[n].first, samples[n].second);

    std::vector<Field> fields;
    while (capture.has_field()) fields.push_back(capture.pop_field());
    CHECK_EQ(fields.size(), 3);
    if (fields.size() != 3) return;
    CHECK(same_field(fields[0], pattern_field(pattern, 1, 1, 0, 64, 16)));
    CHECK(same_field(fields[2], pattern_field(pattern, 3, 1, 2, 64, 16)));
}

// LINE LENGTH

namespace {

SourceFormat with_line(SourceFormat fmt, int h_total) {
    fmt.h_total = h_total;
    return fmt;
}

// Samples of a up to line `line` of frame `frame`, then those of b from the
// same line on
Samples splice(const Samples& a, const SourceFormat& fa, const Samples& b, const SourceFormat& fb, int frame, int line) {
    Samples out(a.begin(), a.begin() + long(line_start(fa, frame, line)));
    out.insert(out.end(), b.begin() + long(line_start(fb, frame, line)), b.end());
    return out;
}

}  // namespace

TEST_CASE(capture_line_length_first_eav) {
    SourceFormat fmt = source_short(true, 64, 16);
    auto samples = bt1120_source(fmt, pattern_ramp(), 1);
    Capture capture(64, 16, 96, 116);
    push_range(capture, samples, 0, 4);
    CHECK_EQ(capture.input_line(), 0);
    push_range(capture, samples, 4, eav_xyz(fmt, 0, 2));
    CHECK_EQ(capture.input_line(), 0);
    push_range(capture, samples, eav_xyz(fmt, 0, 2), eav_xyz(fmt, 0, 2) + 1);
    CHECK_EQ(capture.line_length(), 96);
    CHECK_EQ(capture.input_line(), 0x10060);
}

TEST_CASE(capture_line_families) {
    Pattern pattern = pattern_ramp();
    for (int h_total : {96, 116, 100, 98}) {
        SourceFormat fmt = with_line(source_short(true, 64, 16), h_total);
        Capture capture(64, 16, 96, 116);
        auto fields = capture_all(capture, bt1120_source(fmt, pattern, 2));
        int family = h_total == 96 ? 1 : h_total == 116 ? 2 : 0;
        CHECK_EQ(capture.line_length(), h_total);
        CHECK_EQ(capture.line_family(), family);
        CHECK_EQ(capture.input_line(), uint32_t(family) << 16 | uint32_t(h_total));
        CHECK_EQ(fields.size(), 4);
        for (size_t n = 0; n < fields.size(); ++n) {
            CHECK(!fields[n].error);
            CHECK(same_field(fields[n], pattern_field(pattern, int(n), int(n % 2), int(n), 64, 16)));
        }
        CHECK_EQ(capture.line_errors + capture.field_errors + capture.trs_errors, 0);
    }
}

TEST_CASE(capture_line_length_saturates) {
    SourceFormat fmt = source_short(false, 64, 16);
    auto samples = bt1120_source(fmt, pattern_ramp(), 2);
    size_t blank = line_start(fmt, 1, 2) + 8;
    samples.insert(samples.begin() + long(blank), 5000, std::make_pair(uint16_t(0x040), uint16_t(0x200)));
    Capture capture(64, 16, 96, 116);
    size_t closing = line_start(fmt, 1, 3) + 5000 + 4;
    push_range(capture, samples, 0, closing);
    CHECK_EQ(capture.input_line(), 4095);
    push_range(capture, samples, closing, samples.size());
    CHECK_EQ(capture.input_line(), 0x10060);
    CHECK_EQ(capture.line_errors + capture.field_errors, 0);
}

TEST_CASE(capture_change_in_blanking) {
    Pattern pattern = pattern_moving_box(3);
    SourceFormat f60 = source_short(true, 64, 16), f50 = with_line(f60, 116);
    auto a = bt1120_source(f60, pattern, 3), b = bt1120_source(f50, pattern, 3);

    // 60 Hz, 50 Hz from line 1 of frame 1, 60 Hz again from line 12 of
    // frame 2, between the fields
    auto samples = splice(a, f60, b, f50, 1, 1);
    size_t switch_back = line_start(f60, 1, 1) + size_t(f50.v_total) * 116 + size_t(11) * 116;
    samples.erase(samples.begin() + long(switch_back), samples.end());
    samples.insert(samples.end(), a.begin() + long(line_start(f60, 2, 12)), a.end());

    Capture capture(64, 16, 96, 116);
    size_t in_50 = line_start(f60, 1, 1) + size_t(5) * 116;
    push_range(capture, samples, 0, in_50);
    CHECK_EQ(capture.input_line(), 0x20074);
    push_range(capture, samples, in_50, samples.size());
    CHECK_EQ(capture.input_line(), 0x10060);
    std::vector<Field> fields;
    while (capture.has_field()) fields.push_back(capture.pop_field());
    CHECK_EQ(fields.size(), 6);
    for (size_t n = 0; n < fields.size(); ++n) {
        CHECK(!fields[n].error);
        CHECK(same_field(fields[n], pattern_field(pattern, int(n), int(n % 2), int(n), 64, 16)));
    }
    CHECK_EQ(capture.line_errors + capture.field_errors + capture.trs_errors, 0);
}

TEST_CASE(capture_change_in_field) {
    Pattern pattern = pattern_moving_box(3);
    SourceFormat f60 = source_short(true, 64, 16), f50 = with_line(f60, 116);
    auto a = bt1120_source(f60, pattern, 2), b = bt1120_source(f50, pattern, 2);

    // 50 Hz from field line 4 of the first field on
    auto samples = splice(a, f60, b, f50, 0, f60.field1_first + 4);
    Capture capture(64, 16, 96, 116);
    auto fields = capture_all(capture, samples);
    CHECK_EQ(fields.size(), 4);
    if (fields.size() != 4) return;
    CHECK(fields[0].error);
    CHECK_EQ(fields[0].lines, 8);
    CHECK(same_field(fields[0], pattern_field(pattern, 0, 0, 0, 64, 16)));
    for (size_t n = 1; n < 4; ++n) {
        CHECK(!fields[n].error);
        CHECK(same_field(fields[n], pattern_field(pattern, int(n), int(n % 2), int(n), 64, 16)));
    }
    CHECK_EQ(capture.line_errors, 4);
    CHECK_EQ(capture.field_errors, 1);
    CHECK_EQ(capture.trs_errors, 0);
    CHECK_EQ(capture.input_line(), 0x20074);
}

TEST_CASE(capture_first_line_sets_field_length) {
    SourceFormat fmt = source_short(false, 64, 16);
    Pattern pattern = pattern_ramp();
    auto samples = bt1120_source(fmt, pattern, 2);

    // First active line of frame 0 longer by 20 blanking samples
    size_t blank = line_start(fmt, 0, fmt.field1_first) + 8;
    samples.insert(samples.begin() + long(blank), 20, std::make_pair(uint16_t(0x040), uint16_t(0x200)));
    Capture capture(64, 16, 96, 116);
    auto fields = capture_all(capture, samples);
    CHECK_EQ(fields.size(), 2);
    if (fields.size() != 2) return;
    CHECK(fields[0].error);
    CHECK(!fields[1].error);
    CHECK(fields[0].words == pattern_frame(pattern, 0, 64, 16).words);
    CHECK_EQ(capture.line_errors, 15);
    CHECK_EQ(capture.field_errors, 1);
}

TEST_CASE(capture_reset_clears_line_length) {
    SourceFormat fmt = source_short(true, 64, 16);
    auto samples = bt1120_source(fmt, pattern_ramp(), 1);
    Capture capture(64, 16, 96, 116);
    push_range(capture, samples, 0, line_start(fmt, 0, 8));
    CHECK_EQ(capture.input_line(), 0x10060);
    capture.reset();
    CHECK_EQ(capture.input_line(), 0);
    push_range(capture, samples, line_start(fmt, 0, 8), eav_xyz(fmt, 0, 9));
    CHECK_EQ(capture.input_line(), 0);
    push_range(capture, samples, eav_xyz(fmt, 0, 9), eav_xyz(fmt, 0, 10) + 1);
    CHECK_EQ(capture.input_line(), 0x10060);
}
