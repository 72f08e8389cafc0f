#include "check.h"

using namespace vpu_ref;

namespace {

// Fields of ord 40, 41 and 42 in slots 6, 1 and 4, F0 in slot 4
std::vector<ReadyField> held_fields() {
    return {{6, 300, 0, false, 40, 2}, {1, 301, 1, false, 41, 2}, {4, 302, 0, false, 42, 2}};
}

JobPlan last_job(int mode, int f0, int f1 = -1, int f2 = -1) {
    JobPlan plan;
    plan.start = true;
    plan.mode = mode;
    plan.f0 = f0;
    plan.f1 = f1;
    plan.f2 = f2;
    return plan;
}

bool same_plan(const JobPlan& plan, int mode, int f0, int f1, int f2) {
    bool same = plan.start && plan.mode == mode && plan.f0 == f0 && plan.f1 == f1 && plan.f2 == f2;
    if (!same)
        std::printf("  plan start %d mode %d slots %d %d %d, expected mode %d slots %d %d %d\n", int(plan.start),
                    plan.mode, plan.f0, plan.f1, plan.f2, mode, f0, f1, f2);
    return same;
}

std::vector<ReadyField> without_slot(std::vector<ReadyField> ready, int slot) {
    std::vector<ReadyField> kept;
    for (const auto& f : ready)
        if (f.slot != slot) kept.push_back(f);
    return kept;
}

}  // namespace

// JOB CHOICE

TEST_CASE(loss_job_plan_full) {
    JobPlan full = last_job(MODE_FULL, 4, 1, 6);
    auto ready = held_fields();
    CHECK(same_plan(plan_loss_job(ready, full, 42), MODE_FULL, 4, 1, 6));

    // The same fields in another order, and another field beside them
    std::vector<ReadyField> shuffled = {ready[2], {7, 250, 1, false, 30, 1}, ready[0], ready[1]};
    CHECK(same_plan(plan_loss_job(shuffled, full, 42), MODE_FULL, 4, 1, 6));

    // A reference gone, or its slot holding another field, gives intra on F0
    CHECK(same_plan(plan_loss_job(without_slot(ready, 1), full, 42), MODE_INTRA, 4, -1, -1));
    CHECK(same_plan(plan_loss_job(without_slot(ready, 6), full, 42), MODE_INTRA, 4, -1, -1));
    CHECK(same_plan(plan_loss_job(without_slot(without_slot(ready, 1), 6), full, 42), MODE_INTRA, 4, -1, -1));
    auto reused = ready;
    reused[1].ord = 43;
    CHECK(same_plan(plan_loss_job(reused, full, 42), MODE_INTRA, 4, -1, -1));
    reused = ready;
    reused[0].ord = 39;
    CHECK(same_plan(plan_loss_job(reused, full, 42), MODE_INTRA, 4, -1, -1));

    // The references are the last job's slots, not any READY field of the right ord
    auto moved = ready;
    moved[1].slot = 2;
    CHECK(same_plan(plan_loss_job(moved, full, 42), MODE_INTRA, 4, -1, -1));

    // ord wraps at 16 bits
    std::vector<ReadyField> wrap = {{6, 10, 0, false, 0xFFFE, 3}, {1, 11, 1, false, 0xFFFF, 3}, {4, 12, 0, false, 0, 3}};
    CHECK(same_plan(plan_loss_job(wrap, full, 0), MODE_FULL, 4, 1, 6));
}

TEST_CASE(loss_job_plan_f0_gone) {
    auto ready = held_fields();
    for (int mode : {MODE_FULL, MODE_INTRA, MODE_BYPASS}) {
        JobPlan last = mode == MODE_FULL ? last_job(mode, 4, 1, 6) : last_job(mode, 4);
        CHECK(!plan_loss_job(without_slot(ready, 4), last, 42).start);
        CHECK(!plan_loss_job({}, last, 42).start);

        // The slot holds a newer field now
        auto reused = ready;
        reused[2].ord = 45;
        CHECK(!plan_loss_job(reused, last, 42).start);
    }

    // No job since reset
    CHECK(!plan_loss_job(ready, JobPlan(), -1).start);
    CHECK(!plan_loss_job(ready, JobPlan(), 42).start);
}

TEST_CASE(loss_job_plan_keeps_intra_and_bypass) {
    auto ready = held_fields();

    // Intra stays intra although F-1 and F-2 are READY with the right ords
    CHECK(same_plan(plan_loss_job(ready, last_job(MODE_INTRA, 4), 42), MODE_INTRA, 4, -1, -1));
    CHECK(same_plan(plan_loss_job(ready, last_job(MODE_INTRA, 4, 1, 6), 42), MODE_INTRA, 4, -1, -1));

    // Bypass stays bypass on F0 alone
    std::vector<ReadyField> progressive = {{3, 77, 0, true, 90, 1}, {5, 78, 0, true, 91, 1}};
    CHECK(same_plan(plan_loss_job(progressive, last_job(MODE_BYPASS, 5), 91), MODE_BYPASS, 5, -1, -1));
    CHECK(!plan_loss_job(progressive, last_job(MODE_BYPASS, 5), 90).start);

    // A loss job that fell back to intra is followed by intra
    JobPlan after = plan_loss_job(without_slot(ready, 1), last_job(MODE_FULL, 4, 1, 6), 42);
    CHECK(same_plan(plan_loss_job(ready, after, 42), MODE_INTRA, 4, -1, -1));
}

// FRAME OF A LOSS JOB

TEST_CASE(loss_job_frame_takes_history_as_zero) {
    const int h = 64, v = 16;
    Pattern moving = pattern_moving_box(6);
    Field f2 = pattern_field(moving, 0, 0, 0, h, v);
    Field f1 = pattern_field(moving, 1, 1, 1, h, v);
    Field f0 = pattern_field(moving, 2, 0, 2, h, v);

    for (int job : {MODE_FULL, MODE_INTRA, MODE_BYPASS})
        for (int di_mode : {DI_ADAPTIVE, DI_WEAVE, DI_INTRA, DI_BLEND}) {
            DeintSettings settings;
            settings.mode = uint32_t(di_mode);
            const Field* r1 = job == MODE_FULL ? &f1 : nullptr;
            const Field* r2 = job == MODE_FULL ? &f2 : nullptr;
            Field field = job == MODE_BYPASS ? pattern_field(moving, 2, 0, 2, h, 2 * v) : f0;
            if (job == MODE_BYPASS) field.progressive = true;

            History invalid(h, v);
            Frame fresh = deinterlace(job, field, r1, r2, invalid, settings);
            Frame loss = deinterlace_loss(job, field, r1, r2, settings);
            if (loss != fresh) std::printf("  job %d DI_MODE %d differs from a job on an invalid plane\n", job, di_mode);
            CHECK(loss == fresh);

            // Nothing left behind from one loss job to the next
            CHECK(deinterlace_loss(job, field, r1, r2, settings) == loss);
        }

    // A full history would change the adaptive frame of a still picture with
    // fine vertical detail, so the loss frame shows it was not read
    Pattern detail = pattern_detail();
    f2 = pattern_field(detail, 0, 0, 0, h, v);
    f1 = pattern_field(detail, 1, 1, 1, h, v);
    f0 = pattern_field(detail, 2, 0, 2, h, v);
    History full(h, v);
    for (auto& plane : full.plane) std::fill(plane.begin(), plane.end(), uint8_t(15));
    full.valid[0] = full.valid[1] = true;
    DeintSettings adaptive;
    Frame with_history = deinterlace(MODE_FULL, f0, &f1, &f2, full, adaptive);
    Frame loss = deinterlace_loss(MODE_FULL, f0, &f1, &f2, adaptive);
    CHECK(loss != with_history);
    History invalid(h, v);
    CHECK(loss == deinterlace(MODE_FULL, f0, &f1, &f2, invalid, adaptive));

    // The loss job gives the F0 rows unchanged
    for (int i = 0; i < v / 2; ++i)
        for (int k = 0; k < h / 2; ++k) CHECK(loss.at(2 * i, k) == f0.at(i, k));
}
