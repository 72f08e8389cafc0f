#include <string>
#include <unistd.h>

#include "verilated.h"
#include "verilated_cov.h"
#include "Vvpu_top__Dpi.h"

// Every run of one build shares a folder, so each file takes the process id.
void coverage_flush_write() {
    VerilatedContext* context = Verilated::threadContextp();
    std::string name = context->coverageFilename();
    std::string::size_type dot = name.rfind(".dat");
    std::string tag = "_" + std::to_string(getpid());
    if (dot == std::string::npos) name += tag + ".dat";
    else name.insert(dot, tag);
    context->coveragep()->write(name);
}
