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
    size_t eav = line_start(fmt, 0, 6) + 3;
    CHECK_EQ(samples[eav].first, 0x274);
    samples[eav].first ^= 0x004;

    Capture capture(64, 16);
    auto fields = capture_all(capture, samples);
    CHECK_EQ(fields.size(), 2);
    if (fields.size() != 2) return;
    CHECK_EQ(capture.trs_errors, 1);
    CHECK_EQ(capture.line_errors, 1);
    CHECK_EQ(capture.field_errors, 1);
    CHECK(fields[0].error);
    CHECK_EQ(fields[0].lines, 8);
    CHECK(fields[0].words == pattern_field(pattern, 0, 0, 0, 64, 16).words);
    CHECK(!fields[1].error);
}

TEST_CASE(capture_short_line) {
    SourceFormat fmt = source_short(true, 64, 16);
    Pattern pattern = pattern_ramp();
    auto samples = bt1120_source(fmt, pattern, 1);
    size_t cut = active_start(fmt, 0, 5) + 61;
    samples.erase(samples.begin() + cut, samples.begin() + cut + 3);

    Capture capture(64, 16);
    auto fields = capture_all(capture, samples);
    CHECK_EQ(fields.size(), 2);
    if (fields.size() != 2) return;
    CHECK_EQ(capture.line_errors, 1);
    CHECK(!fields[0].error);

    Field expected = pattern_field(pattern, 0, 0, 0, 64, 16);
    auto x60 = pattern(0, 4, 60);
    expected.words[2 * 32 + 30] = pack_pair(round10(x60.first), round10(x60.second), 0x10, 0x80);
    expected.words[2 * 32 + 31] = BLACK_PAIR;
    CHECK(fields[0].words == expected.words);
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
    CHECK(!fields[1].error);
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
