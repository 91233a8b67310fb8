// ============================================================================
// power_trace.cpp
// Bench main that writes a SAIF over one window
// ============================================================================

#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vtof_depth_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

// Value of +NAME=VALUE, or an empty string
static std::string plusarg(VerilatedContext& context, const std::string& name) {
    const std::string match = context.commandArgsPlusMatch((name + "=").c_str());
    return match.empty() ? "" : match.substr(name.size() + 2);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vtof_depth_tb>(context.get(), "");

    // Window in ns, and the simulation time unit of 1 ps
    const std::string file = plusarg(*context, "trace_file");
    const std::string from = plusarg(*context, "trace_from_ns");
    const std::string to   = plusarg(*context, "trace_to_ns");
    const uint64_t start   = from.empty() ? 0 : std::stoull(from) * 1000;
    const uint64_t end     = to.empty() ? 0 : std::stoull(to) * 1000;
    if (!file.empty() && end <= start) {
        std::fprintf(stderr, "power_trace: the window %s to %s ns is empty\n", from.c_str(), to.c_str());
        return 2;
    }

    auto saif = std::make_unique<VerilatedSaifC>();
    bench->trace(saif.get(), 99);
    bool tracing = false;
    bool traced  = false;

    // The trace counts time from the window's start, because the SAIF
    // writer takes every signal as low from time 0 to its first dump. It
    // opens on the state that holds at the start.
    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        if (!file.empty() && !traced && !tracing && now >= start) {
            saif->open(file.c_str());
            tracing = true;
        }
        if (tracing) saif->dump(now - start);
        if (!bench->eventsPending()) break;

        const uint64_t next = bench->nextTimeSlot();
        if (!file.empty() && !traced && !tracing && next > start) {
            saif->open(file.c_str());
            saif->dump(0);
            tracing = true;
        }
        if (tracing && next >= end) {
            saif->dump(end - start);
            saif->close();
            tracing = false;
            traced  = true;
        }
        context->time(next);
    }

    if (tracing) saif->close();
    bench->final();
    if (!file.empty() && !traced) {
        std::fprintf(stderr, "power_trace: the run ended before the window closed\n");
        return 2;
    }
    return 0;
}
