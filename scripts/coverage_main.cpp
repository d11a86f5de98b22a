#include <memory>
#include "verilated.h"
#include "verilated_cov.h"
#include "Vbench.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->threads(1);
    context->commandArgs(argc, argv);

    // Keep one count per instance, so the three carriers and the scanner's mixer stay apart.
    context->coveragep()->forcePerInstance(true);

    const std::unique_ptr<Vbench> bench{new Vbench{context.get(), ""}};
    while (!context->gotFinish()) {
        bench->eval();
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    bench->final();
    context->coveragep()->write();
    return 0;
}
