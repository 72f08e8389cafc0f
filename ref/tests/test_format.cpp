#include "check.h"

using namespace vpu_ref;

namespace {

// Remainder of the transmitted bit string times x^18 by x^18 + x^5 + x^4 + 1,
// bits in transmission order, by long division. Returns it as C[17:0] with
// the coefficient of x^17 in C[0], the bit that is sent first.
uint32_t crc_by_division(const std::vector<uint16_t>& words) {
    std::vector<int> bits;
    for (uint16_t w : words)
        for (int b = 0; b < 10; ++b) bits.push_back((w >> b) & 1);
    bits.resize(bits.size() + 18, 0);
    for (size_t n = 0; n + 18 < bits.size(); ++n) {
        if (!bits[n]) continue;
        bits[n] ^= 1;
        bits[n + 18 - 5] ^= 1;
        bits[n + 18 - 4] ^= 1;
        bits[n + 18] ^= 1;
    }
    uint32_t crc = 0;
    for (int degree = 17; degree >= 0; --degree) crc |= uint32_t(bits[bits.size() - 1 - degree]) << (17 - degree);
    return crc;
}

}  // namespace

TEST_CASE(format_trs_words) {
    CHECK_EQ(xyz_word(0, 0, 1), 0x274);
    CHECK_EQ(xyz_word(0, 0, 0), 0x200);
    CHECK_EQ(xyz_word(0, 1, 1), 0x2D8);
    CHECK_EQ(xyz_word(0, 1, 0), 0x2AC);
    CHECK_EQ(xyz_word(1, 0, 1), 0x368);
    CHECK_EQ(xyz_word(1, 1, 0), 0x3B0);
}

TEST_CASE(format_line_numbers) {
    CHECK_EQ(ln0_word(1), 0x204);
    CHECK_EQ(ln1_word(1), 0x200);
    CHECK_EQ(ln0_word(42), 0x2A8);
    CHECK_EQ(ln1_word(42), 0x200);
    CHECK_EQ(ln0_word(1125), 0x194);
    CHECK_EQ(ln1_word(1125), 0x220);
}

TEST_CASE(format_crc_hand_values) {
    CHECK_EQ(crc18_update(0, 0x001), 0x00118);
    CHECK_EQ(crc18_update(0, 0x200), 0x23000);
    CHECK_EQ(cr0_word(0x00118), 0x118);
    CHECK_EQ(cr1_word(0x00118), 0x200);
    CHECK_EQ(cr0_word(0x23000), 0x200);
    CHECK_EQ(cr1_word(0x23000), 0x118);
    CHECK_EQ(crc18_update(0, 0x000), 0);

    std::vector<uint16_t> words = {0x3FF, 0x000, 0x000, 0x274, 0x2A8, 0x200, 0x123, 0x3FB, 0x004};
    uint32_t crc = 0;
    for (uint16_t w : words) crc = crc18_update(crc, w);
    CHECK_EQ(crc, crc_by_division(words));
}

TEST_CASE(format_ci_raster) {
    Raster r = raster_ci();
    Frame frame = pattern_frame(pattern_noise(5), 0, 64, 16);
    uint32_t matte = 0x108080;
    auto y = format_frame_y(&frame, r, matte);
    auto c = format_frame_c(&frame, r, matte);
    CHECK_EQ(y.size(), 96 * 24);
    CHECK_EQ(c.size(), 96 * 24);
    if (y.size() != 96 * 24 || c.size() != 96 * 24) return;

    auto at = [&](const std::vector<uint16_t>& s, int line, int sample) { return s[size_t(line - 1) * 96 + sample]; };

    // Blanking line 1 and the SAV before the first active line
    CHECK_EQ(at(y, 1, 0), 0x040);
    CHECK_EQ(at(c, 1, 0), 0x200);
    CHECK_EQ(at(y, 1, 64), 0x3FF);
    CHECK_EQ(at(y, 1, 65), 0x000);
    CHECK_EQ(at(y, 1, 67), 0x2D8);
    CHECK_EQ(at(y, 1, 68), 0x204);
    CHECK_EQ(at(y, 1, 69), 0x200);
    CHECK_EQ(at(y, 1, 75), 0x040);
    CHECK_EQ(at(y, 1, 95), 0x2AC);
    CHECK_EQ(at(y, 4, 95), 0x200);
    CHECK_EQ(at(c, 4, 95), 0x200);

    // First active line is frame row 0, last is row 15 at line 20
    CHECK_EQ(at(y, 5, 0), extend8(pair_y0(frame.at(0, 0))));
    CHECK_EQ(at(y, 5, 1), extend8(pair_y1(frame.at(0, 0))));
    CHECK_EQ(at(c, 5, 0), extend8(pair_cb(frame.at(0, 0))));
    CHECK_EQ(at(c, 5, 1), extend8(pair_cr(frame.at(0, 0))));
    CHECK_EQ(at(y, 20, 63), extend8(pair_y1(frame.at(15, 31))));
    CHECK_EQ(at(y, 5, 67), 0x274);
    CHECK_EQ(at(y, 20, 67), 0x274);
    CHECK_EQ(at(y, 20, 95), 0x2AC);
    CHECK_EQ(at(y, 21, 67), 0x2D8);
    CHECK_EQ(at(y, 24, 95), 0x2AC);

    // CRC of each line from sample 0 through LN1, own channel
    for (int line = 1; line <= 24; ++line)
        for (const auto* s : {&y, &c}) {
            std::vector<uint16_t> words(s->begin() + (line - 1) * 96, s->begin() + (line - 1) * 96 + 70);
            uint32_t crc = crc_by_division(words);
            CHECK_EQ(at(*s, line, 70), cr0_word(crc));
            CHECK_EQ(at(*s, line, 71), cr1_word(crc));
        }

    // Port words, pixel 0 in vout_pix0
    auto ports = format_frame(&frame, r, matte);
    CHECK_EQ(ports.size(), 48 * 24);
    CHECK_EQ(ports[4 * 48].first, (uint32_t(at(y, 5, 0)) << 10) | at(c, 5, 0));
    CHECK_EQ(ports[4 * 48].second, (uint32_t(at(y, 5, 1)) << 10) | at(c, 5, 1));
}

TEST_CASE(format_full_raster_positions) {
    Raster r = raster_full();
    auto y = format_frame_y(nullptr, r, 0x108080);
    CHECK_EQ(y.size(), size_t(2200) * 1125);
    if (y.size() != size_t(2200) * 1125) return;
    auto at = [&](int line, int sample) { return y[size_t(line - 1) * 2200 + sample]; };
    CHECK_EQ(at(41, 2199), 0x200);
    CHECK_EQ(at(42, 0), 0x040);
    CHECK_EQ(at(42, 1923), 0x274);
    CHECK_EQ(at(42, 1924), 0x2A8);
    CHECK_EQ(at(1121, 2199), 0x2AC);
    CHECK_EQ(at(1122, 1923), 0x2D8);
    CHECK_EQ(at(1125, 1924), 0x194);
    CHECK_EQ(at(1125, 1925), 0x220);
}

TEST_CASE(format_output_clamp) {
    Raster r = raster_ci();
    CHECK_EQ(extend8(0x00), 0x004);
    CHECK_EQ(extend8(0x01), 0x004);
    CHECK_EQ(extend8(0x02), 0x008);
    CHECK_EQ(extend8(0xFE), 0x3F8);
    CHECK_EQ(extend8(0xFF), 0x3FB);

    auto white_y = format_frame_y(nullptr, r, 0xFFFFFF);
    auto white_c = format_frame_c(nullptr, r, 0xFFFFFF);
    auto black_y = format_frame_y(nullptr, r, 0x000000);
    auto black_c = format_frame_c(nullptr, r, 0x000000);
    for (int x = 0; x < 64; ++x) {
        CHECK_EQ(white_y[4 * 96 + x], 0x3FB);
        CHECK_EQ(white_c[4 * 96 + x], 0x3FB);
        CHECK_EQ(black_y[4 * 96 + x], 0x004);
        CHECK_EQ(black_c[4 * 96 + x], 0x004);
    }

    // Matte fields are Y in 23:16, Cb in 15:8 and Cr in 7:0
    auto matte_c = format_frame_c(nullptr, r, 0x10A0C0);
    auto matte_y = format_frame_y(nullptr, r, 0x10A0C0);
    CHECK_EQ(matte_y[4 * 96], 0x040);
    CHECK_EQ(matte_c[4 * 96], 0x280);
    CHECK_EQ(matte_c[4 * 96 + 1], 0x300);

    // No reserved code anywhere in active video of a frame at the extremes
    Frame extremes(16, 32, 0xFF00FF00u);
    auto y = format_frame_y(&extremes, r, 0);
    for (int line = 5; line <= 20; ++line)
        for (int x = 0; x < 64; ++x) {
            uint16_t s = y[size_t(line - 1) * 96 + x];
            CHECK(s >= 0x004 && s <= 0x3FB);
        }
}
