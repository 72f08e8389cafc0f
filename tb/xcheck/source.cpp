#include "vpu_ref.h"

#include <cstdio>
#include <cstdlib>

using namespace vpu_ref;

int main(int argc, char** argv) {
    if (argc != 5) {
        std::fprintf(stderr, "usage: source H_ACTIVE V_ACTIVE FRAMES OUTPUT\n");
        return 2;
    }
    int h_active = std::atoi(argv[1]);
    int v_active = std::atoi(argv[2]);
    int frames = std::atoi(argv[3]);
    if (h_active < 2 || v_active < 2 || frames < 1) {
        std::fprintf(stderr, "source: bad raster or frame count\n");
        return 2;
    }

    // Interlaced moving box, so the deinterlacer sees motion on every field
    SourceFormat format = source_short(true, h_active, v_active);
    auto samples = bt1120_source(format, pattern_moving_box(4), frames);

    FILE* out = std::fopen(argv[4], "w");
    if (!out) {
        std::fprintf(stderr, "source: cannot write %s\n", argv[4]);
        return 2;
    }
    for (const auto& sample : samples)
        std::fprintf(out, "%05x\n", (unsigned(sample.first) << 10) | sample.second);
    if (std::fclose(out) != 0) return 2;
    std::printf("%zu\n", samples.size());
    return 0;
}
