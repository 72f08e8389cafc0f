#include "check.h"

#include <cstdio>
#include <fstream>

using namespace vpu_ref;

TEST_CASE(sizes_full_and_ci) {
    Sizes full(1920, 1080);
    CHECK_EQ(full.words, 960);
    CHECK_EQ(full.line_stride, 1024);
    CHECK_EQ(full.slot_words, 1105920);
    CHECK_EQ(full.hist_stride, 256);
    CHECK_EQ(full.hist_plane_words, 138240);
    CHECK_EQ(full.gfx_stride, 512);
    Sizes ci(64, 16);
    CHECK_EQ(ci.line_stride, 32);
    CHECK_EQ(ci.slot_words, 512);
    CHECK_EQ(ci.hist_stride, 8);
}

TEST_CASE(plan_job_choice) {
    CHECK(!plan_job({}, -1).start);

    std::vector<ReadyField> ready = {
        {0, 10, 0, false, 4, 1}, {3, 11, 1, false, 5, 1}, {5, 12, 0, false, 6, 1}};
    JobPlan plan = plan_job(ready, -1);
    CHECK(plan.start);
    CHECK_EQ(plan.mode, MODE_FULL);
    CHECK_EQ(plan.f0, 5);
    CHECK_EQ(plan.f1, 3);
    CHECK_EQ(plan.f2, 0);
    CHECK(!plan_job(ready, 6).start);

    // F-2 from an older epoch
    ready[0].epoch = 0;
    CHECK_EQ(plan_job(ready, 5).mode, MODE_INTRA);

    // Progressive F0
    ready[2].progressive = true;
    plan = plan_job(ready, 5);
    CHECK_EQ(plan.mode, MODE_BYPASS);
    CHECK_EQ(plan.f0, 5);

    // ord wraps at 16 bits
    std::vector<ReadyField> wrap = {{1, 100, 0, false, 0xFFFF, 2}, {2, 101, 1, false, 0x0000, 2}};
    plan = plan_job(wrap, 0xFFFE);
    CHECK_EQ(plan.f0, 2);
    CHECK_EQ(plan.mode, MODE_INTRA);
}

TEST_CASE(chain_static_interlaced_weaves) {
    Pattern pattern = pattern_detail();
    Capture capture(64, 16);
    for (const auto& s : bt1120_source(source_short(true, 64, 16), pattern, 2)) capture.push(s.first, s.second);
    std::vector<Field> fields;
    while (capture.has_field()) fields.push_back(capture.pop_field());
    CHECK_EQ(fields.size(), 4);
    if (fields.size() != 4) return;

    History hist(64, 16);
    Frame expected = pattern_frame(pattern, 0, 64, 16);
    for (int n = 2; n < 4; ++n) {
        Frame out = deinterlace(MODE_FULL, fields[n], &fields[n - 1], &fields[n - 2], hist, DeintSettings());
        CHECK(out == expected);
    }
    Frame intra = deinterlace(MODE_INTRA, fields[3], nullptr, nullptr, hist, DeintSettings());
    CHECK(intra != expected);
}

TEST_CASE(chain_progressive_bypass) {
    Pattern pattern = pattern_moving_box(3);
    Capture capture(64, 16);
    for (const auto& s : bt1120_source(source_short(false, 64, 16), pattern, 2)) capture.push(s.first, s.second);
    History hist(64, 16);
    for (int n = 0; n < 2; ++n) {
        CHECK(capture.has_field());
        if (!capture.has_field()) return;
        Field f = capture.pop_field();
        CHECK(deinterlace(MODE_BYPASS, f, nullptr, nullptr, hist, DeintSettings()) == pattern_frame(pattern, n, 64, 16));
    }
}

TEST_CASE(frame_files_round_trip) {
    Frame frame = pattern_frame(pattern_ramp(), 2, 64, 16);
    std::string path = "vpu_ref_test_frame.txt";
    CHECK(write_frame(path, frame));
    Frame back;
    CHECK(read_frame(path, back));
    CHECK(back == frame);

    Field field = pattern_field(pattern_ramp(), 1, 1, 77, 64, 16);
    field.error = true;
    CHECK(write_field(path, field));
    Field field_back;
    CHECK(read_field(path, field_back));
    CHECK(field_back.words == field.words && field_back.seq == 77 && field_back.parity == 1 && field_back.error);

    // A truncated file must not read
    {
        std::ofstream file(path);
        file << "vpuframe 2 2\n00000001 00000002\n00000003\n";
    }
    CHECK(!read_frame(path, back));
    std::remove(path.c_str());
}
