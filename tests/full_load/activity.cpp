// ============================================================================
// activity.cpp : testbench main with a windowed toggle count
// ============================================================================
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vjiuhua_rx_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static uint64_t plusarg_ns(VerilatedContext* context, const char* name, uint64_t fallback) {
    const std::string match = context->commandArgsPlusMatch(name);
    const std::string prefix = std::string("+") + name;
    if (match.empty() || match.size() <= prefix.size()) return fallback;
    return std::strtoull(match.c_str() + prefix.size(), nullptr, 10);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vjiuhua_rx_tb>(context.get());

    // Window and file
    const std::string path_arg = context->commandArgsPlusMatch("activity=");
    const std::string path = path_arg.empty() ? "activity.saif" : path_arg.substr(10);
    const uint64_t from_ps = plusarg_ns(context.get(), "activity_from_ns=", 0) * 1000;
    const uint64_t to_ps = plusarg_ns(context.get(), "activity_to_ns=", 0) * 1000;

    // Every level below the design is counted, because the trace takes the
    // dots in the netlist's escaped names for levels. The cell models are
    // built with tracing off, so each cell pin takes the toggles of its net.
    VerilatedSaifC saif;
    bench->trace(&saif, 99);
    saif.dumpvars(0, "TOP.jiuhua_rx_tb.dut");

    bool counted = false;
    uint64_t opened = 0;
    uint64_t closed = 0;
    uint64_t dumped = 0;
    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        if (!counted && !saif.isOpen() && now >= from_ps) {
            saif.open(path);
            opened = now;
        }
        if (saif.isOpen()) {
            saif.dump(now);
            dumped = now;
            if (to_ps && now >= to_ps) {
                saif.close();
                closed = now;
                counted = true;
            }
        }
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    // The file's duration ends at its last dump, which $finish can leave
    // behind the context's time
    if (saif.isOpen()) {
        saif.close();
        closed = dumped;
        counted = true;
    }
    bench->final();

    // The writer counts the time before the window as low, so the window is
    // kept beside the file for the conversion to duty.
    if (!counted) {
        std::fprintf(stderr, "activity: the run ended before %llu ps, nothing counted\n",
                     static_cast<unsigned long long>(from_ps));
        return 1;
    }
    FILE* window = std::fopen((path + ".window").c_str(), "w");
    if (!window) return 1;
    std::fprintf(window, "%llu %llu\n", static_cast<unsigned long long>(opened),
                 static_cast<unsigned long long>(closed));
    std::fclose(window);
    std::printf("ACTIVITY %s from %llu to %llu ps\n", path.c_str(),
                static_cast<unsigned long long>(opened), static_cast<unsigned long long>(closed));
    return 0;
}
