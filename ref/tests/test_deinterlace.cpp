#include "check.h"

#include <stdexcept>

using namespace vpu_ref;

namespace {

// Field of one pixel pair a line, luma of both pixels equal unless given.
Field small_field(int parity, std::vector<uint32_t> lines) {
    Field f;
    f.parity = parity;
    f.lines = int(lines.size());
    f.words_per_line = 1;
    f.words = std::move(lines);
    return f;
}

uint32_t grey(uint8_t y) { return pack_pair(y, 128, y, 128); }

Field field_of(const Frame& frame, int parity) {
    Field f;
    f.parity = parity;
    f.lines = frame.rows / 2;
    f.words_per_line = frame.words_per_line;
    for (int i = 0; i < f.lines; ++i)
        for (int k = 0; k < frame.words_per_line; ++k) f.words.push_back(frame.at(2 * i + parity, k));
    return f;
}

}  // namespace

TEST_CASE(deinterlace_static_gives_weave) {
    Frame picture = pattern_frame(pattern_noise(11), 0, 16, 6);
    for (int p = 0; p < 2; ++p) {
        Field f0 = field_of(picture, p), f1 = field_of(picture, 1 - p), f2 = field_of(picture, p);
        History hist(16, 6);
        Frame out = deinterlace(MODE_FULL, f0, &f1, &f2, hist, 8);
        CHECK(out == picture);
        CHECK(hist.valid[p]);
        CHECK(!hist.valid[1 - p]);
    }
}

TEST_CASE(deinterlace_motion_gives_interpolation) {
    Field f0 = small_field(0, {grey(50), grey(90)});
    Field f1 = small_field(1, {grey(10), grey(10)});
    Field f2 = small_field(0, {grey(200), grey(200)});
    History hist(2, 4);
    Frame out = deinterlace(MODE_FULL, f0, &f1, &f2, hist, 8);
    CHECK_EQ(out.at(0, 0), grey(50));
    CHECK_EQ(out.at(1, 0), grey(70));
    CHECK_EQ(out.at(2, 0), grey(90));
    CHECK_EQ(out.at(3, 0), grey(90));
    CHECK_EQ(hist.plane[0][0], 15);
    CHECK_EQ(hist.plane[0][3], 15);
}

TEST_CASE(deinterlace_threshold) {
    // m = 20 on row 1, a = 60, b = 81, w = 100, intra = 71
    Field f0 = small_field(0, {grey(60), grey(81)});
    Field f1 = small_field(1, {grey(100), grey(100)});
    struct Case {
        int thresh, a2, row1;
    } cases[] = {
        {8, 40, 89},    // m4 = 6
        {19, 40, 100},  // m - thresh = 1, m4 = 0
        {18, 40, 98},   // m4 = 1
        {30, 40, 100},  // negative clamps to 0
        {8, 24, 75},    // m = 36, m4 = 14, k = 14
        {8, 22, 71},    // m = 38, m4 = 15, k = 16
    };
    for (const auto& c : cases) {
        Field f2 = small_field(0, {grey(uint8_t(c.a2)), grey(81)});
        History hist(2, 4);
        Frame out = deinterlace(MODE_FULL, f0, &f1, &f2, hist, c.thresh);
        CHECK_EQ(pair_y0(out.at(1, 0)), c.row1);
        CHECK_EQ(pair_y1(out.at(1, 0)), c.row1);
        CHECK_EQ(out.at(3, 0), grey(100));
    }
}

TEST_CASE(deinterlace_history_decay) {
    Field f0 = small_field(0, {grey(60), grey(81)});
    Field f1 = small_field(1, {grey(100), grey(100)});
    Field moving = small_field(0, {grey(40), grey(81)});
    History hist(2, 4);
    deinterlace(MODE_FULL, f0, &f1, &moving, hist, 8);
    CHECK_EQ(hist.plane[0][0], 6);
    CHECK_EQ(hist.plane[0][2], 0);

    // Static from here on, so k follows the stored value down by one a job
    int expected_luma[] = {91, 93};
    int expected_history[] = {5, 4};
    for (int job = 0; job < 2; ++job) {
        Frame out = deinterlace(MODE_FULL, f0, &f1, &f0, hist, 8);
        CHECK_EQ(pair_y0(out.at(1, 0)), expected_luma[job]);
        CHECK_EQ(hist.plane[0][0], expected_history[job]);
        CHECK_EQ(hist.plane[0][1], expected_history[job]);
    }
}

TEST_CASE(deinterlace_invalid_history_reads_zero) {
    Field f0 = small_field(0, {grey(60), grey(81)});
    Field f1 = small_field(1, {grey(100), grey(100)});
    History hist(2, 4);
    for (auto& value : hist.plane[0]) value = 12;
    Frame out = deinterlace(MODE_FULL, f0, &f1, &f0, hist, 8);
    CHECK_EQ(out.at(1, 0), grey(100));
    for (auto value : hist.plane[0]) CHECK_EQ(value, 0);
    CHECK(hist.valid[0]);

    // The same plane read while valid
    for (auto& value : hist.plane[0]) value = 12;
    out = deinterlace(MODE_FULL, f0, &f1, &f0, hist, 8);
    CHECK_EQ(pair_y0(out.at(1, 0)), (100 * 5 + 71 * 11 + 8) >> 4);
}

TEST_CASE(deinterlace_edge_repeat) {
    Field f1_top = small_field(1, {grey(10), grey(10)});
    Field f1_bottom = small_field(0, {grey(10), grey(10)});
    Field f2 = small_field(0, {grey(200), grey(200)});
    Field f2_bottom = small_field(1, {grey(200), grey(200)});

    // Parity 0, last missing row repeats the last field line
    Field top = small_field(0, {grey(60), grey(81)});
    History hist(2, 4);
    Frame out = deinterlace(MODE_FULL, top, &f1_top, &f2, hist, 8);
    CHECK_EQ(out.at(1, 0), grey(71));
    CHECK_EQ(out.at(3, 0), grey(81));

    // Parity 1, first missing row repeats the first field line
    Field bottom = small_field(1, {grey(60), grey(81)});
    out = deinterlace(MODE_FULL, bottom, &f1_bottom, &f2_bottom, hist, 8);
    CHECK_EQ(out.at(0, 0), grey(60));
    CHECK_EQ(out.at(1, 0), grey(60));
    CHECK_EQ(out.at(2, 0), grey(71));
    CHECK_EQ(out.at(3, 0), grey(81));

    // Intra jobs use the same edges
    out = deinterlace(MODE_INTRA, bottom, nullptr, nullptr, hist, 8);
    CHECK_EQ(out.at(0, 0), grey(60));
    out = deinterlace(MODE_INTRA, top, nullptr, nullptr, hist, 8);
    CHECK_EQ(out.at(3, 0), grey(81));
}

TEST_CASE(deinterlace_chroma_takes_larger_k) {
    Field f0 = small_field(0, {pack_pair(60, 100, 60, 150), pack_pair(80, 120, 80, 170)});
    Field f1 = small_field(1, {pack_pair(30, 40, 50, 60), pack_pair(30, 40, 50, 60)});

    // Y0 moving hard, Y1 static
    Field f2 = small_field(0, {pack_pair(200, 1, 60, 1), pack_pair(200, 1, 80, 1)});
    History hist(2, 4);
    Frame out = deinterlace(MODE_FULL, f0, &f1, &f2, hist, 8);
    CHECK_EQ(out.at(1, 0), pack_pair(70, 110, 50, 160));

    // Y0 at k = 6, Y1 static
    f2 = small_field(0, {pack_pair(40, 1, 60, 1), pack_pair(80, 1, 80, 1)});
    History fresh(2, 4);
    out = deinterlace(MODE_FULL, f0, &f1, &f2, fresh, 8);
    CHECK_EQ(out.at(1, 0), pack_pair(45, 66, 50, 98));

    // Same with the lanes swapped
    Field f0_swapped = small_field(0, {pack_pair(60, 100, 60, 150), pack_pair(80, 120, 80, 170)});
    f2 = small_field(0, {pack_pair(60, 1, 40, 1), pack_pair(80, 1, 80, 1)});
    History again(2, 4);
    out = deinterlace(MODE_FULL, f0_swapped, &f1, &f2, again, 8);
    CHECK_EQ(pair_cb(out.at(1, 0)), 66);
    CHECK_EQ(pair_cr(out.at(1, 0)), 98);
}

TEST_CASE(deinterlace_intra_and_bypass_history) {
    Field f0 = small_field(1, {grey(60), grey(81)});
    History hist(2, 4);
    hist.valid[0] = hist.valid[1] = true;
    for (auto& value : hist.plane[1]) value = 7;
    Frame out = deinterlace(MODE_INTRA, f0, nullptr, nullptr, hist, 8);
    CHECK_EQ(out.at(2, 0), grey(71));
    CHECK(hist.valid[0] && hist.valid[1]);
    for (auto value : hist.plane[1]) CHECK_EQ(value, 7);

    Field progressive = small_field(0, {grey(1), grey(2), grey(3), grey(4)});
    progressive.progressive = true;
    out = deinterlace(MODE_BYPASS, progressive, nullptr, nullptr, hist, 8);
    CHECK_EQ(out.rows, 4);
    CHECK(out.words == progressive.words);
    CHECK(!hist.valid[0] && !hist.valid[1]);
}

TEST_CASE(deinterlace_writes_own_plane_only) {
    Field f0 = small_field(1, {grey(60), grey(81)});
    Field f1 = small_field(0, {grey(100), grey(100)});
    Field f2 = small_field(1, {grey(1), grey(1)});
    History hist(2, 4);
    for (auto& value : hist.plane[0]) value = 9;
    deinterlace(MODE_FULL, f0, &f1, &f2, hist, 8);
    for (auto value : hist.plane[0]) CHECK_EQ(value, 9);
    CHECK_EQ(hist.plane[1][0], 15);
    CHECK(hist.valid[1] && !hist.valid[0]);
}

TEST_CASE(history_packing) {
    History hist(16, 4);
    for (int i = 0; i < 2; ++i)
        for (int x = 0; x < 16; ++x) hist.plane[0][size_t(i) * 16 + x] = uint8_t((x + i) & 0xF);
    auto packed = pack_history(hist, 0, 16, 4);
    CHECK_EQ(packed.size(), 4);
    if (packed.size() != 4) return;
    CHECK_EQ(packed[0], 0x76543210u);
    CHECK_EQ(packed[1], 0xFEDCBA98u);
    CHECK_EQ(packed[2], 0x87654321u);
    CHECK_EQ(packed[3], 0x0FEDCBA9u);
}

TEST_CASE(deinterlace_rejects_bad_fields) {
    Field f0 = small_field(0, {grey(60), grey(81)});
    Field short_field = small_field(1, {grey(100)});
    History hist(2, 4);
    bool thrown = false;
    try {
        deinterlace(MODE_FULL, f0, nullptr, nullptr, hist, 8);
    } catch (const std::invalid_argument&) {
        thrown = true;
    }
    CHECK(thrown);
    thrown = false;
    try {
        deinterlace(MODE_FULL, f0, &short_field, &f0, hist, 8);
    } catch (const std::invalid_argument&) {
        thrown = true;
    }
    CHECK(thrown);
}
